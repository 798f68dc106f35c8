module adm_frame (
    input  logic       ref_clk,
    input  logic       ref_rst_n,
    input  logic       fsync,
    input  logic [9:0] tx_offset,
    input  logic       tx_offset_toggle,
    input  logic [2:0] tx_request_enable,
    output logic       request_toggle,
    output logic [3:0] request_sequence,
    output logic [9:0] request_position,
    output logic [2:0] request_enable,
    output logic       tx_column_start,
    output logic [3:0] tx_column_sequence,
    output logic       tx_frame_start,
    output logic [9:0] tx_position,
    output logic [3:0] tx_byte
);

    localparam logic [13:0] LAST_FRAME_BYTE = 14'd9719;
    localparam logic [9:0]  LAST_POSITION = 10'd809;
    localparam logic [3:0]  LAST_BYTE = 4'd11;
    localparam logic [9:0]  MAX_OFFSET = 10'd809;
    localparam logic [3:0]  REQUEST_BYTE = 4'd5;
    localparam int          STROBE_DELAY = 18;
    // counters leave reset as if a system frame had just started with TX_OFFSET at 128
    localparam logic [9:0]  RESET_START = 10'd684;
    localparam logic [9:0]  RESET_TX_POSITION = 10'd682;
    localparam logic [3:0]  RESET_TX_BYTE = 4'd1;

    function automatic logic [9:0] following_position(input logic [9:0] position);
        following_position = (position == LAST_POSITION) ? 10'd0 : position + 10'd1;
    endfunction

    // fsync rising edge
    logic fsync_synced;
    logic fsync_last_q;

    adm_sync u_sync_fsync (
        .clk(ref_clk),
        .rst_n(ref_rst_n),
        .d(fsync),
        .q(fsync_synced)
    );

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            fsync_last_q <= 1'b0;
        end else begin
            fsync_last_q <= fsync_synced;
        end
    end

    // system frame counter
    logic [13:0] system_count_q;
    logic        frame_restart;

    assign frame_restart = (fsync_synced && !fsync_last_q) || (system_count_q == LAST_FRAME_BYTE);

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            system_count_q <= '0;
        end else if (frame_restart) begin
            system_count_q <= '0;
        end else begin
            system_count_q <= system_count_q + 14'd1;
        end
    end

    // offset from the register file, held with a toggle
    logic       offset_toggle_synced;
    logic       offset_toggle_seen_q;
    logic [9:0] offset_clipped;
    logic [9:0] offset_start;
    logic [9:0] next_start_q;

    adm_sync u_sync_offset (
        .clk(ref_clk),
        .rst_n(ref_rst_n),
        .d(tx_offset_toggle),
        .q(offset_toggle_synced)
    );

    // the request counter restarts at position 2 - TX_OFFSET (mod 810), two columns ahead of the pins
    assign offset_clipped = (tx_offset > MAX_OFFSET) ? MAX_OFFSET : tx_offset;
    assign offset_start = (offset_clipped <= 10'd2) ? 10'd2 - offset_clipped : 10'd812 - offset_clipped;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            offset_toggle_seen_q <= 1'b0;
            next_start_q <= RESET_START;
        end else begin
            offset_toggle_seen_q <= offset_toggle_synced;
            if (offset_toggle_synced != offset_toggle_seen_q) begin
                next_start_q <= offset_start;
            end
        end
    end

    // request counter, 24 cycles ahead of the pins
    logic [9:0] lead_position_q;
    logic [3:0] lead_byte_q;
    logic       request_due;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            lead_position_q <= RESET_START;
            lead_byte_q <= '0;
        end else if (frame_restart) begin
            lead_position_q <= next_start_q;
            lead_byte_q <= '0;
        end else if (lead_byte_q == LAST_BYTE) begin
            lead_position_q <= following_position(lead_position_q);
            lead_byte_q <= '0;
        end else begin
            lead_byte_q <= lead_byte_q + 4'd1;
        end
    end

    // read requests, toggled as byte 6 of column q-2 reaches the pins
    logic       request_toggle_q;
    logic [3:0] request_sequence_q;
    logic [9:0] request_position_q;
    logic [2:0] request_enable_q;

    assign request_due = (lead_byte_q == REQUEST_BYTE);

    // a port joins at a read of position 0, so its FIFO only ever holds columns in frame order
    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            request_toggle_q <= 1'b0;
            request_sequence_q <= '0;
            request_position_q <= '0;
            request_enable_q <= '0;
        end else if (request_due) begin
            request_toggle_q <= !request_toggle_q;
            request_sequence_q <= request_sequence_q + 4'd1;
            request_position_q <= lead_position_q;
            request_enable_q <= tx_request_enable & (request_enable_q | {3{lead_position_q == 10'd0}});
        end
    end

    assign request_toggle = request_toggle_q;
    assign request_sequence = request_sequence_q;
    assign request_position = request_position_q;
    assign request_enable = request_enable_q;

    // column strobe in the cycle that loads byte 0 of a requested column. It is the request delayed by a fixed
    // count, not a decode of the transmit counter, so a restart never pops a column that was not requested
    logic [STROBE_DELAY-1:0] strobe_q;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            strobe_q <= '0;
        end else begin
            strobe_q <= {strobe_q[STROBE_DELAY-2:0], request_due};
        end
    end

    assign tx_column_start = strobe_q[STROBE_DELAY-1];

    // Each request is numbered, and its column carries the number to the transmit FIFO. Strobes are the requests
    // delayed, so they count the same numbers, and the column due is the one numbered one past the last strobe
    logic [3:0] strobe_sequence_q;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            strobe_sequence_q <= '0;
        end else if (tx_column_start) begin
            strobe_sequence_q <= strobe_sequence_q + 4'd1;
        end
    end

    assign tx_column_sequence = strobe_sequence_q + 4'd1;

    // Requested positions by request number, for the transmit counter. Requests are at least 6 cycles apart, so no
    // more than three are between a request and its strobe
    logic [9:0] position_store_q [4];
    logic [9:0] strobe_position;

    for (genvar entry = 0; entry < 4; entry++) begin : g_position_store
        always_ff @(posedge ref_clk or negedge ref_rst_n) begin
            if (!ref_rst_n) begin
                position_store_q[entry] <= '0;
            end else if (request_due && request_sequence_q[1:0] + 2'd1 == 2'(entry)) begin
                position_store_q[entry] <= lead_position_q;
            end
        end
    end

    assign strobe_position = position_store_q[tx_column_sequence[1:0]];

    // transmit counter, one cycle ahead of the pins. It takes byte 0 of the requested position in the cycle before
    // each strobe, so every restart whose column was requested reaches the pins, also when the next restart comes
    // before it has
    logic [9:0] tx_position_q;
    logic [3:0] tx_byte_q;
    logic       tx_frame_start_q;
    logic       tx_restart;
    logic [9:0] tx_next_position;
    logic [3:0] tx_next_byte;

    assign tx_restart = strobe_q[STROBE_DELAY-2];
    assign tx_next_position = tx_restart ? strobe_position :
                              (tx_byte_q == LAST_BYTE) ? following_position(tx_position_q) : tx_position_q;
    assign tx_next_byte = (tx_restart || tx_byte_q == LAST_BYTE) ? 4'd0 : tx_byte_q + 4'd1;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            tx_position_q <= RESET_TX_POSITION;
            tx_byte_q <= RESET_TX_BYTE;
            tx_frame_start_q <= 1'b0;
        end else begin
            tx_position_q <= tx_next_position;
            tx_byte_q <= tx_next_byte;
            tx_frame_start_q <= (tx_next_position == 10'd0) && (tx_next_byte == 4'd0);
        end
    end

    assign tx_position = tx_position_q;
    assign tx_byte = tx_byte_q;
    assign tx_frame_start = tx_frame_start_q;

    assert property (@(posedge ref_clk) tx_column_start |-> tx_byte_q == 4'd0);

endmodule
