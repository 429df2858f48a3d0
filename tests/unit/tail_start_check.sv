// Start of a frame's first tail judged line when the next frame's line 0
// starts in the cycle after the last pixel, bound into the block under
// 2.3's bench (interface specification, Line timing): that judged line
// starts in the same cycle as line 0, one cycle before its timer would fire.
`timescale 1ns / 1ps

module tail_start_check (
    input logic clk,
    input logic rst_n,
    input logic pixel_take,
    input logic line_take,
    input logic frame_take,
    input logic judged_take,
    input logic timer_fire,
    input logic [4:0] lag
);

    int cycle = 0;
    int last_pixel = -1;
    int frame_starts = 0;
    int next_cycle_starts = 0;
    int shared_starts = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && line_take && frame_take) begin
            frame_starts <= frame_starts + 1;
            // A frame whose line 0 starts in the cycle after the previous
            // pixel, while the ending frame's last 16 judged lines are all
            // still to start (the image side 16 lines ahead)
            if (last_pixel >= 0 && cycle - last_pixel == 1 && lag == 5'd16) begin
                next_cycle_starts <= next_cycle_starts + 1;
                if (judged_take && !timer_fire) begin
                    shared_starts <= shared_starts + 1;
                end else begin
                    errors <= errors + 1;
                    $display("TAIL START FAIL cycle %0d: line 0 started in the cycle after the last pixel, judged_take %b, timer_fire %b",
                             cycle, judged_take, timer_fire);
                end
            end
        end
        if (rst_n && pixel_take) last_pixel <= cycle;
    end

    final
        $display("TAIL START: %0d frame starts, %0d in the cycle after the previous pixel with the ending frame's tail lines all to start, %0d with the first tail line in the same cycle, %0d errors",
                 frame_starts, next_cycle_starts, shared_starts, errors);

endmodule

bind nootka_gtc tail_start_check u_tail_start_check (
    .clk        (clk),
    .rst_n      (u_line_control.rst_n),
    .pixel_take (img_tvalid && img_tready),
    .line_take  (u_line_control.line_take),
    .frame_take (u_line_control.frame_take),
    .judged_take(u_line_control.judged_take),
    .timer_fire (u_line_control.timer_fire),
    .lag        (u_line_control.lag)
);
