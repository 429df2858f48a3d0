// Start of a frame's first tail judged line (the first judged line after the
// start of the frame's last image line), bound into the block under 2.3's
// bench. The interface specification (Line timing) starts it 528 cycles after
// the frame's last image line started and no earlier than 2 cycles after the
// frame's last image pixel is taken, or together with the next frame's line 0
// if that starts first, which it can in the cycle after the last pixel.
`timescale 1ns / 1ps

module tail_start_check (
    input logic       clk,
    input logic       rst_n,
    input logic       pixel_take,
    input logic       line_take,
    input logic       frame_take,
    input logic       image_last,
    input logic       judged_take,
    input logic       timer_fire,
    input logic [4:0] lag
);

    int cycle = 0;
    int last_pixel = -1;
    bit armed = 1'b0;
    // Pixels taken of the frame's last image line, and the cycle of its last
    int line_pixels = 0;
    int frame_pixel = -1;
    int frame_starts = 0;
    int next_cycle_starts = 0;
    int shared_starts = 0;
    int timer_starts = 0;
    int earliest = -1;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            if (line_take && frame_take) begin
                frame_starts <= frame_starts + 1;
                // A frame whose line 0 starts in the cycle after the previous
                // pixel, while the ending frame's tail lines are all to start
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

            // The first judged line after the frame's last image line started,
            // when no image line starts with it: on its timer
            if (armed && judged_take) begin
                armed <= 1'b0;
                if (!line_take) begin
                    timer_starts <= timer_starts + 1;
                    if (line_pixels < 512) begin
                        errors <= errors + 1;
                        $display("TAIL START FAIL cycle %0d: the first tail line started on its timer before the frame's last pixel, %0d of 512 taken",
                                 cycle, line_pixels);
                    end else begin
                        if (earliest < 0 || cycle - frame_pixel < earliest) earliest <= cycle - frame_pixel;
                        if (cycle - frame_pixel < 2) begin
                            errors <= errors + 1;
                            $display("TAIL START FAIL cycle %0d: the first tail line started on its timer %0d cycles after the frame's last pixel",
                                     cycle, cycle - frame_pixel);
                        end
                    end
                end
            end
            if (image_last) begin
                // Pixel 0 of the last line is taken in the cycle it starts
                armed <= 1'b1;
                line_pixels <= 1;
                if (!pixel_take) begin
                    errors <= errors + 1;
                    $display("TAIL START FAIL cycle %0d: the frame's last image line started without a pixel taken", cycle);
                end
            end else if (armed && pixel_take && line_pixels < 512) begin
                line_pixels <= line_pixels + 1;
                if (line_pixels == 511) frame_pixel <= cycle;
            end
            if (pixel_take) last_pixel <= cycle;
        end
    end

    final
        $display("TAIL START: %0d frame starts, %0d in the cycle after the previous pixel with the ending frame's tail lines all to start, %0d with the first tail line in the same cycle, %0d first tail lines on the timer, the earliest %0d cycles after the frame's last pixel, %0d errors",
                 frame_starts, next_cycle_starts, shared_starts, timer_starts, earliest, errors);

endmodule

bind nootka_gtc tail_start_check u_tail_start_check (
    .clk        (clk),
    .rst_n      (u_line_control.rst_n),
    .pixel_take (img_tvalid && img_tready),
    .line_take  (u_line_control.line_take),
    .frame_take (u_line_control.frame_take),
    .image_last (u_line_control.image_last),
    .judged_take(u_line_control.judged_take),
    .timer_fire (u_line_control.timer_fire),
    .lag        (u_line_control.lag)
);
