// Register ring node with the shadow registers and the crossings to and from the core.
// Bytes leave one ring_clk cycle after they arrive, and a request with hop zero is carried out and
// leaves as a reply. A COMMIT write raises commit_request, the core captures the shadow set, takes it
// once the request has stayed high three more cycles and acknowledges. Status crosses back the same
// way, with the ring asking and the core loading status_hold.
// A core reset that comes after the core has taken a commit clears the committed set like any other
// core reset. Only a commit the core has not taken yet is repeated after the reset.
module ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output wire        cfg_warp_en,
    output wire        cfg_tile_en,
    output wire [8:0]  cfg_height,
    output wire [15:0] cfg_contrast,
    output wire [7:0]  cfg_margin,
    output wire [7:0]  cfg_min_run,
    input  wire        st_img_active,
    input  wire        st_jdg_active,
    input  wire        st_aligned,
    input  wire        st_framing,
    input  wire        st_lost_flag,
    input  wire [7:0]  st_frames,
    input  wire [15:0] st_lost,
    input  wire [7:0]  st_end_lost
);

    // Register set layout: [1:0] CTRL, [10:2] height, [26:11] contrast, [34:27] margin, [42:35] min run
    localparam [42:0] SET_RESET  = {8'h01, 8'h00, 16'h0010, 9'h040, 2'b11};
    localparam [79:0] COPY_RESET = {8'd0, SET_RESET, 29'd0};
    localparam [7:0]  CHANNEL_ID = 8'h4E;

    // Crossings
    reg         commit_request;
    reg         commit_ack;
    reg         status_request;
    reg         status_ack;
    wire        commit_ack_ring;
    wire        status_ack_ring;
    wire        commit_request_core;
    wire        status_request_core;

    sync_cell u_commit_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (commit_ack),
        .q    (commit_ack_ring)
    );

    sync_cell u_status_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (status_ack),
        .q    (status_ack_ring)
    );

    sync_cell u_commit_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (commit_request),
        .q    (commit_request_core)
    );

    sync_cell u_status_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (status_request),
        .q    (status_request_core)
    );

    // Message position
    reg  [1:0]  byte_index;
    reg         request_here;
    reg         request_write;
    reg  [7:0]  address;

    wire [1:0]  op = ring_in_data[7:6];
    wire [5:0]  hop = ring_in_data[5:0];
    wire        header_byte = ring_in_valid & (byte_index == 2'd0);
    wire        address_byte = ring_in_valid & (byte_index == 2'd1);
    wire        data_byte = ring_in_valid & (byte_index == 2'd2);

    // Register access
    reg  [42:0] shadow;
    reg  [79:0] status_copy;
    reg  [79:0] status_hold;
    wire [42:0] committed_copy = status_copy[71:29];
    wire        busy = commit_request | commit_ack_ring;
    wire        writable = (address >= 8'h01) & (address <= 8'h08);
    wire        write_accept = data_byte & request_here & request_write & writable & ~busy;

    reg  [7:0]  read_value;
    always @(*) begin
        case (address)
            8'h00:   read_value = CHANNEL_ID;
            8'h01:   read_value = {6'd0, shadow[1:0]};
            8'h02:   read_value = shadow[9:2];
            8'h03:   read_value = {7'd0, shadow[10]};
            8'h04:   read_value = shadow[18:11];
            8'h05:   read_value = shadow[26:19];
            8'h06:   read_value = shadow[34:27];
            8'h07:   read_value = shadow[42:35];
            8'h08:   read_value = {7'd0, busy};
            8'h10:   read_value = {3'd0, status_copy[4:0]};
            8'h11:   read_value = status_copy[12:5];
            8'h12:   read_value = status_copy[20:13];
            8'h13:   read_value = status_copy[28:21];
            8'h14:   read_value = status_copy[79:72];
            8'h19:   read_value = {6'd0, committed_copy[1:0]};
            8'h1A:   read_value = committed_copy[9:2];
            8'h1B:   read_value = {7'd0, committed_copy[10]};
            8'h1C:   read_value = committed_copy[18:11];
            8'h1D:   read_value = committed_copy[26:19];
            8'h1E:   read_value = committed_copy[34:27];
            8'h1F:   read_value = committed_copy[42:35];
            default: read_value = 8'd0;
        endcase
    end

    reg  [7:0]  written_value;
    always @(*) begin
        case (address)
            8'h01:   written_value = {6'd0, ring_in_data[1:0]};
            8'h03:   written_value = {7'd0, ring_in_data[0]};
            8'h08:   written_value = 8'h01;
            default: written_value = ring_in_data;
        endcase
    end

    // Outgoing byte
    reg  [7:0]  outgoing;
    always @(*) begin
        outgoing = ring_in_data;
        if (header_byte & ~op[1]) begin
            if (hop == 6'd0)
                outgoing = {1'b1, op[0], 6'd0};
            else
                outgoing = {op, hop - 6'd1};
        end else if (data_byte & request_here) begin
            outgoing = write_accept ? written_value : read_value;
        end
    end

    // Ring node
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
            byte_index     <= 2'd0;
            request_here   <= 1'b0;
            request_write  <= 1'b0;
            address        <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data  <= outgoing;

            if (!ring_in_valid || byte_index == 2'd2)
                byte_index <= 2'd0;
            else
                byte_index <= byte_index + 2'd1;

            if (header_byte) begin
                request_here  <= ~op[1] & (hop == 6'd0);
                request_write <= (op == 2'b00);
            end

            if (address_byte)
                address <= ring_in_data;
        end
    end

    // Shadow set and commit request
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shadow         <= SET_RESET;
            commit_request <= 1'b0;
        end else if (write_accept) begin
            case (address)
                8'h01:   shadow[1:0]   <= ring_in_data[1:0];
                8'h02:   shadow[9:2]   <= ring_in_data;
                8'h03:   shadow[10]    <= ring_in_data[0];
                8'h04:   shadow[18:11] <= ring_in_data;
                8'h05:   shadow[26:19] <= ring_in_data;
                8'h06:   shadow[34:27] <= ring_in_data;
                8'h07:   shadow[42:35] <= ring_in_data;
                default: commit_request <= 1'b1;
            endcase
        end else if (commit_ack_ring) begin
            commit_request <= 1'b0;
        end
    end

    // Status copy
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_request <= 1'b0;
            status_copy    <= COPY_RESET;
        end else if (status_request & status_ack_ring) begin
            status_request <= 1'b0;
            status_copy    <= status_hold;
        end else if (!status_request & !status_ack_ring) begin
            status_request <= 1'b1;
        end
    end

    // Commit handshake, core side
    reg  [1:0]  commit_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_count <= 2'd0;
            commit_ack   <= 1'b0;
        end else if (!commit_request_core) begin
            commit_count <= 2'd0;
            commit_ack   <= 1'b0;
        end else if (!commit_ack) begin
            if (commit_count == 2'd3)
                commit_ack <= 1'b1;
            else
                commit_count <= commit_count + 2'd1;
        end
    end

    // Capture and committed set
    wire        commit_step = commit_request_core & ~commit_ack;
    wire        commit_load = commit_step & ((commit_count == 2'd0) | (commit_count == 2'd3));
    wire        commit_clk;
    reg  [42:0] commit_capture;
    reg  [42:0] committed;
    wire [8:0]  captured_height = commit_capture[10:2];
    wire [8:0]  taken_height = (captured_height < 9'd2) ? 9'd2 : captured_height;

    clock_gate u_commit_gate (
        .clk        (clk),
        .enable     (commit_load),
        .test_enable(test_mode),
        .gclk       (commit_clk)
    );

    // The loads below are qualified by the count alone. With the gate held open in test mode
    // they repeat harmlessly, because the count stays at 0 or 3 until the handshake moves on.
    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_capture <= 43'd0;
            committed      <= SET_RESET;
        end else begin
            if (commit_count == 2'd0)
                commit_capture <= shadow;
            if (commit_count == 2'd3)
                committed <= {commit_capture[42:11], taken_height, commit_capture[1:0]};
        end
    end

    assign cfg_warp_en  = committed[0];
    assign cfg_tile_en  = committed[1];
    assign cfg_height   = committed[10:2];
    assign cfg_contrast = committed[26:11];
    assign cfg_margin   = committed[34:27];
    assign cfg_min_run  = committed[42:35];

    // Status handshake, core side
    reg  [2:0]  status_count;
    wire        status_load = status_request_core & ~status_ack & (status_count == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_count <= 3'd0;
            status_ack   <= 1'b0;
        end else if (!status_request_core) begin
            status_count <= 3'd0;
            status_ack   <= 1'b0;
        end else if (!status_ack) begin
            if (status_count == 3'd7)
                status_ack <= 1'b1;
            else
                status_count <= status_count + 3'd1;
        end
    end

    // status_hold has no reset, so a core reset cannot change it under a copy the ring has already
    // decided to take. The eight-cycle wait keeps the acknowledge low for more than two ring_clk
    // cycles after a core reset, so the ring sees it fall before the hold is reloaded.
    always @(posedge clk) begin
        if (status_load)
            status_hold <= {st_end_lost, committed, st_lost, st_frames, st_lost_flag, st_framing, st_aligned,
                            st_jdg_active, st_img_active};
    end

endmodule
