// Frame-end status of release 2.2, bound into the judge and the ring of a block under 1.2's bench
`timescale 1ns / 1ps

`ifndef STATUS_WAIT
`define STATUS_WAIT st_end_wait
`endif

module judge_status_check (
    input logic        clk,
    input logic        rst_n,
    input logic        end_arm,
    input logic        end_drop,
    input logic        end_wait_record,
    input logic        end_wait_tile,
    input logic        queue_full,
    input logic        queue_push,
    input logic [32:0] queue_data,
    input logic [7:0]  st_frames,
    input logic        wait_bit
);

    int cycle = 0;
    int errors = 0;
    int made = 0;
    int entered = 0;
    int dropped = 0;
    int wait_cycles = 0;
    int held_cycles = 0;
    int tile_cycles = 0;
    int room_cycles = 0;
    int long_waits = 0;
    int longest_wait = 0;

    // Records made and not yet entered or dropped, as of this edge
    int outstanding = 0;
    int wait_length = 0;
    bit have_last = 1'b0;
    logic [7:0] frames_last;
    logic made_last;

    task automatic report(input string text);
        errors++;
        if (errors <= 10)
            $display("JUDGE STATUS FAIL cycle %0d: %s", cycle, text);
    endtask

    // The frame-end record is the only queue entry with tlast set
    wire end_enters = queue_push && queue_data[32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_last   = 1'b0;
            outstanding = 0;
            wait_length = 0;
        end else begin
            cycle++;

            if (have_last && st_frames !== frames_last + 8'(made_last))
                report($sformatf("FRAMES reads %0d, %0d a cycle before with %0s frame-end record made",
                                 st_frames, frames_last, made_last ? "a" : "no"));

            if (wait_bit !== (outstanding > 0))
                report($sformatf("bit 5 is %b with %0d frame-end records made and not yet entered or dropped",
                                 wait_bit, outstanding));

            // Coverage of the waits
            if (outstanding > 0) begin
                wait_cycles++;
                wait_length++;
            end
            if (end_wait_record) held_cycles++;
            if (outstanding > 0 && end_wait_tile) tile_cycles++;
            if (outstanding > 0 && !end_wait_tile && queue_full) room_cycles++;
            if (end_enters || end_drop) begin
                if (wait_length > 1) long_waits++;
                if (wait_length > longest_wait) longest_wait = wait_length;
                wait_length = 0;
            end

            made += end_arm;
            entered += end_enters;
            dropped += end_drop;
            outstanding = outstanding + end_arm - end_enters - end_drop;
            if (outstanding < 0 || outstanding > 1)
                report($sformatf("%0d frame-end records outstanding", outstanding));

            frames_last = st_frames;
            made_last   = end_arm;
            have_last   = 1'b1;
        end
    end

    final
        $display("JUDGE STATUS: %0d made, %0d entered, %0d dropped, %0d cycles waiting (%0d for a tile row, %0d for room), %0d waits longer than a cycle (longest %0d), %0d cycles behind a defect record, %0d errors",
                 made, entered, dropped, wait_cycles, tile_cycles, room_cycles, long_waits, longest_wait, held_cycles, errors);

endmodule

bind judge judge_status_check u_status_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .end_arm        (end_arm),
    .end_drop       (end_drop),
    .end_wait_record(end_wait_record),
    .end_wait_tile  (end_wait_tile),
    .queue_full     (queue_full),
    .queue_push     (queue_push),
    .queue_data     (queue_data),
    .st_frames      (st_frames),
    .wait_bit       (`STATUS_WAIT)
);

// Bit 5's two flops must load with the snapshot, so that every copy pairs a
// FRAMES value with the wait bit of the same core cycle
`ifndef NO_RING_WAIT
module ring_status_check (
    input logic       clk,
    input logic       rst_n,
    input logic       ring_clk,
    input logic       ring_rst_n,
    input logic       status_load,
    input logic       status_take,
    input logic [7:0] st_frames,
    input logic       st_end_wait,
    input logic [7:0] hold_frames,
    input logic       hold_wait,
    input logic [7:0] copy_frames,
    input logic       copy_wait
);

    int cycle = 0;
    int errors = 0;
    int loads = 0;
    int takes = 0;
    int wait_copies = 0;
    bit hold_known = 1'b0;
    bit copy_known = 1'b0;
    logic [8:0] hold_expected;
    logic [8:0] copy_expected;

    task automatic report(input string text);
        errors++;
        if (errors <= 10)
            $display("RING STATUS FAIL clk cycle %0d: %s", cycle, text);
    endtask

    // The hold keeps its value through a core reset, and is unknown until
    // its first load
    always @(posedge clk) begin
        cycle++;
        if (hold_known && !$isunknown(hold_expected) && {hold_frames, hold_wait} !== hold_expected)
            report($sformatf("hold has FRAMES %0d and bit 5 %b, expected %0d and %b",
                             hold_frames, hold_wait, hold_expected[8:1], hold_expected[0]));
        hold_expected = (rst_n && status_load) ? {st_frames, st_end_wait} : {hold_frames, hold_wait};
        hold_known = 1'b1;
        loads += rst_n && status_load;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            copy_known = 1'b0;
        end else begin
            if (copy_known && !$isunknown(copy_expected) && {copy_frames, copy_wait} !== copy_expected)
                report($sformatf("copy has FRAMES %0d and bit 5 %b, expected %0d and %b",
                                 copy_frames, copy_wait, copy_expected[8:1], copy_expected[0]));
            copy_expected = status_take ? {hold_frames, hold_wait} : {copy_frames, copy_wait};
            copy_known = 1'b1;
            takes += status_take;
            wait_copies += status_take && hold_wait;
        end
    end

    final
        $display("RING STATUS: %0d loads, %0d copies, %0d copies with bit 5 high, %0d errors",
                 loads, takes, wait_copies, errors);

endmodule

bind ring ring_status_check u_status_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .status_load(status_load),
    .status_take(status_take),
    .st_frames  (st_frames),
    .st_end_wait(st_end_wait),
    .hold_frames(status_hold[12:5]),
    .hold_wait  (status_wait_hold),
    .copy_frames(status_copy[12:5]),
    .copy_wait  (status_wait_copy)
);
`endif
