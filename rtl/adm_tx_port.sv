module adm_tx_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        column_valid,
    input  logic        column_enable,
    input  logic [95:0] column_data,
    input  logic [9:0]  column_position,
    input  logic [3:0]  column_sequence,
    input  logic [15:0] k_bytes,
    input  logic        ref_clk,
    input  logic        ref_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        tx_column_start,
    input  logic [3:0]  tx_column_sequence,
    input  logic        tx_frame_start,
    input  logic [9:0]  tx_position,
    input  logic [3:0]  tx_byte,
    output logic        request_enable,
    output logic        column_missed,
    output logic        line_clk,
    output logic [7:0]  line_data,
    output logic        line_fp
);

    localparam logic [9:0] B2_POSITION = 10'd360;
    localparam logic [9:0] K1_POSITION = 10'd361;
    localparam logic [9:0] K2_POSITION = 10'd362;

    // the ref_clk side stops while the port is in reset, so that a standby card with its transmitters in reset draws
    // little power. The reset synchronizer's output opens it, and the first edge it passes is the first one at which
    // the released flops could change anyway
    logic ref_gated_clk;

    adm_clock_gate u_cg_ref (
        .clk(ref_clk),
        .enable(ref_rst_n),
        .scan_en(scan_en),
        .gated_clk(ref_gated_clk)
    );

    // fifo entry: position 0 flag and the column with K1 and K2 in place
    logic        column_write;
    logic [7:0]  first_byte;
    logic [96:0] write_entry;
    logic        write_full;
    logic [1:0]  write_index;
    logic        pop;
    logic        drop;
    logic [96:0] read_entry;
    logic        read_empty;
    logic [1:0]  read_index;

    assign column_write = column_valid && column_enable;
    assign first_byte = (column_position == K1_POSITION) ? k_bytes[15:8] :
                        (column_position == K2_POSITION) ? k_bytes[7:0] : column_data[7:0];
    assign write_entry = {column_position == 10'd0, column_data[95:8], first_byte};

    adm_gray_fifo #(
        .WIDTH(97),
        .DEPTH_LOG2(2),
        .ENTRY_GATES(1'b1)
    ) u_fifo (
        .wr_clk(clk),
        .wr_rst_n(rst_n),
        .scan_en(scan_en),
        .wr_en(column_write),
        .wr_data(write_entry),
        .wr_full(write_full),
        .wr_index(write_index),
        .rd_clk(ref_gated_clk),
        .rd_rst_n(ref_rst_n),
        .rd_en(pop || drop),
        .rd_data(read_entry),
        .rd_empty(read_empty),
        .rd_index(read_index),
        .rd_sync_clk(ref_gated_clk),
        .rd_sync_rst_n(ref_rst_n)
    );

    // Each entry keeps the number of its request and whether it is the column of position 0 beside it. Against the
    // number due at the next strobe, the head is due, early (one ahead) or stale (behind: read late or twice after a
    // core clock stop)
    logic [4:0] tag_q [4];
    logic [4:0] head_tag_q;
    logic [3:0] head_lag;
    logic       head_due;
    logic       head_stale;
    logic       head_early;

    for (genvar entry = 0; entry < 4; entry++) begin : g_tag
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_q[entry] <= '0;
            end else if (column_write && !write_full && write_index == 2'(entry)) begin
                tag_q[entry] <= {column_position == 10'd0, column_sequence};
            end
        end
    end

    // The head's tag is taken into a register of this side, from the entry that is the head after this cycle's pop
    // or drop. A tag is written with its entry, two synchronizer stages before the entry shows in the FIFO, so the
    // register holds it whenever the FIFO is not empty, and the decisions below start from flops of this side.
    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            head_tag_q <= '0;
        end else begin
            head_tag_q <= tag_q[read_index + 2'(pop || drop)];
        end
    end

    assign head_lag = tx_column_sequence - head_tag_q[3:0];
    assign head_due = !read_empty && head_lag == 4'd0;
    assign head_early = !read_empty && head_lag == 4'd15;
    assign head_stale = !read_empty && !head_due && !head_early;

    // The port enable is the forwarded clock gate's enable, so it changes only at a rising ref_clk edge, half a cycle
    // before the gate's latch closes, and the high phase of the cycle in which the port enters reset is sent whole.
    // It samples the reset on the free ref_clk, as the port's own clock stops at once. In test mode it is cleared
    // straight from rst_n, as every reset there
    logic port_enable_q;
    logic enable_clear_n;

    assign enable_clear_n = !test_mode || ref_rst_n;

    always_ff @(posedge ref_clk or negedge enable_clear_n) begin
        if (!enable_clear_n) begin
            port_enable_q <= 1'b0;
        end else begin
            port_enable_q <= ref_rst_n;
        end
    end

    assign request_enable = port_enable_q;

    // forwarded clock, inverted so that the receiver samples mid-window, low while the port is in reset
    logic ref_clk_inverted;

    assign ref_clk_inverted = ~ref_clk;

    adm_clock_gate u_cg_line (
        .clk(ref_clk_inverted),
        .enable(port_enable_q),
        .scan_en(scan_en),
        .gated_clk(line_clk)
    );

    // column shift register
    logic        running_q;
    logic [87:0] column_q;
    logic [7:0]  data_byte;
    logic [7:0]  line_byte;
    logic [7:0]  b2_q [12];

    // An aligned port sends each column at the strobe whose number it carries and drops a stale one at once. A port
    // that is not aligned (before it first runs, or after fifteen strobes in a row without its column, when a
    // number can have come round again) waits for the column of position 0 at a frame start, and drops every other
    // column as it comes due or early. Until a port runs, column_q and the B2 registers hold zeros, so the line
    // stays low
    logic aligned_q;
    logic sending_q;
    logic missed;
    logic [3:0] misses_q;

    assign pop = tx_column_start && head_due && (aligned_q || (tx_frame_start && head_tag_q[4]));
    assign drop = head_stale || (tx_column_start && head_due && !pop) || (!aligned_q && head_early && !head_tag_q[4]);
    assign missed = tx_column_start && running_q && !pop;

    // a column-time without its column is sent as 0x00, whatever is left in column_q
    assign data_byte = pop ? read_entry[7:0] : (sending_q && !tx_column_start) ? column_q[7:0] : 8'h00;
    assign line_byte = (tx_position == B2_POSITION) ? b2_q[tx_byte] : data_byte;

    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            running_q <= 1'b0;
            column_q <= '0;
        end else begin
            running_q <= running_q || pop;
            column_q <= pop ? read_entry[95:8] : {8'h00, column_q[87:8]};
        end
    end

    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            aligned_q <= 1'b0;
            sending_q <= 1'b0;
            misses_q <= '0;
        end else begin
            if (pop) begin
                aligned_q <= 1'b1;
            end else if (missed && misses_q == 4'd14) begin
                aligned_q <= 1'b0;
            end
            if (tx_column_start) begin
                sending_q <= pop;
            end
            if (pop) begin
                misses_q <= '0;
            end else if (missed && misses_q != 4'd15) begin
                misses_q <= misses_q + 4'd1;
            end
        end
    end

    // The first miss after a column sent in its place is reported to the core side by a request and acknowledge
    // pair, so that misses while the core clock is stopped are all reported once it runs again
    logic missing_q;
    logic report_pending_q;
    logic missed_report_q;
    logic missed_ack_synced;
    logic missed_report_synced;
    logic missed_ack_q;
    logic report_send;

    assign report_send = report_pending_q && !missed_report_q && !missed_ack_synced;

    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            missing_q <= 1'b0;
            report_pending_q <= 1'b0;
            missed_report_q <= 1'b0;
        end else begin
            missing_q <= missed || (missing_q && !pop);
            report_pending_q <= (report_pending_q && !report_send) || (missed && !missing_q);
            if (report_send) begin
                missed_report_q <= 1'b1;
            end else if (missed_ack_synced) begin
                missed_report_q <= 1'b0;
            end
        end
    end

    adm_sync u_sync_missed_ack (
        .clk(ref_gated_clk),
        .rst_n(ref_rst_n),
        .d(missed_ack_q),
        .q(missed_ack_synced)
    );

    adm_sync u_sync_missed (
        .clk(clk),
        .rst_n(rst_n),
        .d(missed_report_q),
        .q(missed_report_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missed_ack_q <= 1'b0;
        end else begin
            missed_ack_q <= missed_report_synced;
        end
    end

    assign column_missed = missed_report_synced && !missed_ack_q;

    // B2 per STS-1 over the transmitted bytes outside section overhead
    logic       section_overhead;
    logic [7:0] parity_q [12];

    assign section_overhead = (tx_position <= 10'd2) ||
                              (tx_position >= 10'd90 && tx_position <= 10'd92) ||
                              (tx_position >= 10'd180 && tx_position <= 10'd182);

    for (genvar sts = 0; sts < 12; sts++) begin : g_b2
        always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
            if (!ref_rst_n) begin
                parity_q[sts] <= '0;
            end else if (tx_frame_start) begin
                parity_q[sts] <= '0;
            end else if (tx_byte == 4'(sts) && !section_overhead) begin
                parity_q[sts] <= parity_q[sts] ^ line_byte;
            end
        end
    end

    // finished B2 bytes, loaded once a frame behind a gate of their own
    logic b2_clk;

    adm_clock_gate u_cg_b2 (
        .clk(ref_gated_clk),
        .enable(tx_frame_start),
        .scan_en(scan_en),
        .gated_clk(b2_clk)
    );

    for (genvar sts = 0; sts < 12; sts++) begin : g_b2_load
        always_ff @(posedge b2_clk or negedge ref_rst_n) begin
            if (!ref_rst_n) begin
                b2_q[sts] <= '0;
            end else begin
                b2_q[sts] <= parity_q[sts];
            end
        end
    end

    // line outputs, flops at the pads
    logic [7:0] line_data_q;
    logic       line_fp_q;

    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            line_data_q <= '0;
            line_fp_q <= 1'b0;
        end else begin
            line_data_q <= line_byte;
            line_fp_q <= tx_frame_start && (running_q || pop);
        end
    end

    assign line_data = line_data_q;
    assign line_fp = line_fp_q;

    // every column is sent in frame order; a column is missing only after a core clock stop
    assert property (@(posedge ref_clk) pop |-> read_entry[96] == tx_frame_start);
    assert property (@(posedge ref_clk) pop && !aligned_q |-> tx_frame_start);
    assert property (@(posedge clk) column_write |-> !write_full);

endmodule
