// The input unit takes image pixels and reference packets. Pixels go to the
// correlator and, eight at a time, into the image delay in a slot-0 cycle.
// Reference beats pass a two-beat skid buffer and are written to the template
// strip (slots 4 to 7), the tolerance memory or the statistics memory. After
// reset each kind is dropped until a packet marked as a frame's first, and every
// packet taken is reported to line control.
//
// Outside a frame img_tready follows line control like at any line start, so
// pixels are dropped only while line 0 could start. The interface specification
// has it high there, which would take a frame's first pixel with no room for it.
module stream_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [2:0]  slot,

    // image port
    input  wire [7:0]  img_tdata,
    input  wire        img_tvalid,
    output reg         img_tready,
    input  wire        img_tlast,
    input  wire        img_tuser,

    // reference port
    input  wire [63:0] ref_tdata,
    input  wire        ref_tvalid,
    output reg         ref_tready,
    input  wire        ref_tlast,
    input  wire [2:0]  ref_tuser,
    output reg  [2:0]  ref_room,

    // line control
    input  wire        img_go,
    input  wire        img_cont,
    input  wire [3:0]  img_dline,
    input  wire [2:0]  room_ok,
    output wire        line_take,
    output wire        frame_take,
    output reg         img_line_end,
    output wire        tmpl_start,
    output wire        tol_start,
    output wire        stats_start,
    output reg         tmpl_done,
    output reg         tol_done,
    output reg         stats_row_done,

    // pixels to the correlator
    output reg         pix_valid,
    output reg  [7:0]  pix_data,
    output reg  [8:0]  pix_x,

    // image delay write
    output reg  [1:0]  imgd_wr_en,
    output reg  [8:0]  imgd_wr_addr,
    output reg  [63:0] imgd_wr_data,

    // reference writes
    output reg  [2:0]  ref_wr_en,
    output reg         tol_wr_en,
    output reg         stats_wr_en,
    output reg  [8:0]  wr_addr,
    output reg  [63:0] wr_data,

    output reg         st_framing,
    output reg         st_aligned
);

    // Image port

    reg [8:0] img_x;

    wire img_take = img_tvalid && img_tready;
    wire at_line_start = (img_x == 9'd0);
    wire pixel_take = img_take && (!at_line_start || img_cont || img_tuser);
    wire [8:0] img_x_next = pixel_take ? img_x + 9'd1 : img_x;

    assign line_take = pixel_take && at_line_start;
    assign frame_take = line_take && !img_cont;

    wire tlast_wrong = (img_tlast != (img_x == 9'd511));
    wire tuser_inside = img_tuser && !frame_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            img_x <= 9'd0;
            img_tready <= 1'b0;
            img_line_end <= 1'b0;
            st_framing <= 1'b0;
            pix_valid <= 1'b0;
            pix_data <= 8'd0;
            pix_x <= 9'd0;
        end else begin
            img_x <= img_x_next;
            img_tready <= (img_x_next != 9'd0) || img_go;
            img_line_end <= pixel_take && img_x == 9'd511;
            if (pixel_take && (tlast_wrong || tuser_inside))
                st_framing <= 1'b1;
            pix_valid <= pixel_take;
            if (pixel_take) begin
                pix_data <= img_tdata;
                pix_x <= img_x;
            end
        end
    end

    // Image delay word assembly. The write request registers hold the word
    // until the next slot 0, which comes before the next word is complete.
    reg  [55:0] assembly;
    reg         imgd_pending;
    reg         imgd_macro;

    wire group_done = pix_valid && pix_x[2:0] == 3'd7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= 56'd0;
            imgd_pending <= 1'b0;
            imgd_wr_en <= 2'b00;
        end else begin
            if (pix_valid)
                assembly <= {pix_data, assembly[55:8]};

            if (slot == 3'd7) begin
                if (group_done) begin
                    imgd_wr_en <= img_dline[3] ? 2'b10 : 2'b01;
                end else if (imgd_pending) begin
                    imgd_wr_en <= imgd_macro ? 2'b10 : 2'b01;
                end
                imgd_pending <= 1'b0;
            end else begin
                imgd_wr_en <= 2'b00;
                if (group_done)
                    imgd_pending <= 1'b1;
            end
        end
    end

    // Image delay word, loaded every eighth pixel
    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (group_done),
        .test_enable (test_mode),
        .gclk        (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            imgd_macro <= 1'b0;
            imgd_wr_addr <= 9'd0;
            imgd_wr_data <= 64'd0;
        end else if (group_done) begin
            imgd_wr_data <= {pix_data, assembly};
            imgd_wr_addr <= {img_dline[2:0], pix_x[8:3]};
            imgd_macro <= img_dline[3];
        end
    end

    // Reference port and reset alignment

    reg        synced;
    reg        in_packet;
    reg        keep_packet;
    reg [1:0]  packet_kind;
    reg [2:0]  aligned;

    wire       ref_take = ref_tvalid && ref_tready;
    wire       first_beat = synced && !in_packet;
    wire [1:0] beat_kind = first_beat ? ref_tuser[1:0] : packet_kind;

    reg        kind_aligned;
    always @(*) begin
        case (ref_tuser[1:0])
            2'd0: kind_aligned = aligned[0];
            2'd1: kind_aligned = aligned[1];
            2'd2: kind_aligned = aligned[2];
            default: kind_aligned = 1'b0;
        endcase
    end

    wire       keep_first = ref_tuser[1:0] != 2'd3 && (kind_aligned || ref_tuser[2]);
    wire       packet_start = ref_take && first_beat && keep_first;
    wire       keep_beat = ref_take && synced && (first_beat ? keep_first : keep_packet);

    assign tmpl_start = packet_start && ref_tuser[1:0] == 2'd0;
    assign tol_start = packet_start && ref_tuser[1:0] == 2'd1;
    assign stats_start = packet_start && ref_tuser[1:0] == 2'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
            in_packet <= 1'b0;
            keep_packet <= 1'b0;
            packet_kind <= 2'd0;
            aligned <= 3'b000;
            ref_room <= 3'b000;
            st_aligned <= 1'b0;
        end else begin
            if (ref_take) begin
                if (!synced) begin
                    synced <= ref_tlast;
                end else begin
                    in_packet <= !ref_tlast;
                    if (first_beat) begin
                        keep_packet <= keep_first;
                        packet_kind <= ref_tuser[1:0];
                    end
                end
            end

            if (tmpl_start)
                aligned[0] <= 1'b1;
            if (tol_start)
                aligned[1] <= 1'b1;
            if (stats_start)
                aligned[2] <= 1'b1;

            ref_room[0] <= !tmpl_start && (!aligned[0] || room_ok[0]);
            ref_room[1] <= !tol_start && (!aligned[1] || room_ok[1]);
            ref_room[2] <= !stats_start && (!aligned[2] || room_ok[2]);
            st_aligned <= &aligned;
        end
    end

    // Skid buffer, two entries of {kind, last, data}

    reg [66:0] entry0;
    reg [66:0] entry1;
    reg [1:0]  fill;

    wire        head_valid = (fill != 2'd0);
    wire [1:0]  head_kind = entry0[66:65];
    wire        head_last = entry0[64];
    wire [63:0] head_data = entry0[63:0];
    wire [66:0] beat_in = {beat_kind, ref_tlast, ref_tdata};

    wire        pop;
    wire        push = keep_beat;
    wire [1:0]  fill_next = fill + {1'b0, push} - {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 2'd0;
            ref_tready <= 1'b0;
        end else begin
            fill <= fill_next;
            ref_tready <= (fill_next != 2'd2);
        end
    end

    // Queue entries, each on a gate that opens for every push or pop that
    // can load it
    wire entry0_clk;
    wire entry1_clk;

    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push || pop),
        .test_enable (test_mode),
        .gclk        (entry0_clk)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_mode),
        .gclk        (entry1_clk)
    );

    always @(posedge entry0_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 67'd0;
        end else if (pop) begin
            entry0 <= (fill == 2'd2) ? entry1 : beat_in;
        end else if (push && fill == 2'd0) begin
            entry0 <= beat_in;
        end
    end

    always @(posedge entry1_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry1 <= 67'd0;
        end else begin
            if (pop) begin
                if (push && fill == 2'd2)
                    entry1 <= beat_in;
            end else if (push && fill != 2'd0) begin
                entry1 <= beat_in;
            end
        end
    end

    // Memory writer

    // Template words are placed by (64L + w) div 3 and mod 3, kept as a
    // quotient and remainder so no divider is needed.
    reg [4:0]  strip_line;
    reg [8:0]  line_quotient;
    reg [1:0]  line_remainder;
    reg [8:0]  word_quotient;
    reg [1:0]  word_remainder;
    reg [7:0]  beat;
    reg        tol_half;
    reg        tol_parity;
    reg [2:0]  stats_packet;

    wire [7:0] beat_next = (beat == 8'hFF) ? beat : beat + 8'd1;

    wire writer_slot = (slot >= 3'd3) && (slot <= 3'd6);
    wire head_tmpl = head_valid && head_kind == 2'd0;
    wire head_tol = head_valid && head_kind == 2'd1;
    wire head_stats = head_valid && head_kind == 2'd2;

    wire tmpl_pop = head_tmpl && writer_slot;
    wire tol_pop = head_tol && tol_half;
    assign pop = tmpl_pop || tol_pop || head_stats;

    wire [8:0] next_line_quotient = line_quotient + ((line_remainder == 2'd2) ? 9'd22 : 9'd21);
    wire [1:0] next_line_remainder = (line_remainder == 2'd2) ? 2'd0 : line_remainder + 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strip_line <= 5'd0;
            line_quotient <= 9'd0;
            line_remainder <= 2'd0;
            word_quotient <= 9'd0;
            word_remainder <= 2'd0;
            beat <= 8'd0;
            tol_half <= 1'b0;
            tol_parity <= 1'b0;
            stats_packet <= 3'd0;
            ref_wr_en <= 3'b000;
            tol_wr_en <= 1'b0;
            stats_wr_en <= 1'b0;
            tmpl_done <= 1'b0;
            tol_done <= 1'b0;
            stats_row_done <= 1'b0;
        end else begin
            ref_wr_en <= 3'b000;
            tol_wr_en <= 1'b0;
            stats_wr_en <= 1'b0;
            tmpl_done <= 1'b0;
            tol_done <= 1'b0;
            stats_row_done <= 1'b0;

            // template beat, one per writer slot
            if (tmpl_pop) begin
                if (beat < 8'd64) begin
                    ref_wr_en <= (word_remainder == 2'd0) ? 3'b001 : (word_remainder == 2'd1) ? 3'b010 : 3'b100;
                end
                if (word_remainder == 2'd2) begin
                    word_quotient <= word_quotient + 9'd1;
                    word_remainder <= 2'd0;
                end else begin
                    word_remainder <= word_remainder + 2'd1;
                end
                beat <= beat_next;
                if (head_last) begin
                    tmpl_done <= 1'b1;
                    beat <= 8'd0;
                    if (strip_line == 5'd23) begin
                        strip_line <= 5'd0;
                        line_quotient <= 9'd0;
                        line_remainder <= 2'd0;
                        word_quotient <= 9'd0;
                        word_remainder <= 2'd0;
                    end else begin
                        strip_line <= strip_line + 5'd1;
                        line_quotient <= next_line_quotient;
                        line_remainder <= next_line_remainder;
                        word_quotient <= next_line_quotient;
                        word_remainder <= next_line_remainder;
                    end
                end
            end

            // tolerance beat, two words on port B
            if (head_tol) begin
                tol_half <= !tol_half;
                if (beat < 8'd128) begin
                    tol_wr_en <= 1'b1;
                end
                if (tol_half) begin
                    beat <= beat_next;
                    if (head_last) begin
                        tol_done <= 1'b1;
                        tol_parity <= !tol_parity;
                        beat <= 8'd0;
                    end
                end
            end

            // statistics beat, one a cycle
            if (head_stats) begin
                if (beat < 8'd64) begin
                    stats_wr_en <= 1'b1;
                end
                beat <= beat_next;
                if (head_last) begin
                    beat <= 8'd0;
                    stats_packet <= stats_packet + 3'd1;
                    stats_row_done <= (stats_packet == 3'd7);
                end
            end
        end
    end

    // Memory write word, on a gate that opens for every beat at the head
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (tmpl_pop || head_tol || head_stats),
        .test_enable (test_mode),
        .gclk        (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr <= 9'd0;
            wr_data <= 64'd0;
        end else begin
            if (tmpl_pop && beat < 8'd64) begin
                wr_addr <= word_quotient;
                wr_data <= head_data;
            end
            if (head_tol && beat < 8'd128) begin
                wr_addr <= {tol_parity, beat[6:0], tol_half};
                wr_data <= tol_half ? {32'd0, head_data[63:32]} : head_data;
            end
            if (head_stats && beat < 8'd64) begin
                wr_addr <= {stats_packet, beat[5:0]};
                wr_data <= head_data;
            end
        end
    end

endmodule
