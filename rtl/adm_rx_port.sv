module adm_rx_port (
    input  logic        line_clk,
    input  logic        line_rst_n,
    input  logic [7:0]  line_data,
    input  logic        line_fp,

    input  logic        free_clk,
    input  logic        free_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        clock_enable,

    input  logic        read_valid,
    input  logic [9:0]  read_position,
    input  logic [7:0]  read_address,
    output logic        source_ais,

    output logic        bank_write_en,
    output logic [7:0]  bank_write_addr,
    output logic [95:0] bank_write_data,

    output logic        loc,
    output logic        lof,
    output logic        line_ais,
    output logic        line_rdi,
    output logic        slip,
    output logic [15:0] k_accepted,
    output logic        k_changed,
    output logic [6:0]  b2_errors,
    output logic        b2_valid
);

    // line capture
    logic [7:0] capture_data_q;
    logic       capture_fp_q;

    always_ff @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            capture_data_q <= '0;
            capture_fp_q <= 1'b0;
        end else begin
            capture_data_q <= line_data;
            capture_fp_q <= line_fp;
        end
    end

    // crossing into the core
    logic [8:0] fifo_data;
    logic       fifo_empty;
    logic       fifo_sync_empty;

    adm_gray_fifo #(
        .WIDTH(9),
        .DEPTH_LOG2(3)
    ) u_fifo (
        .wr_clk(line_clk),
        .wr_rst_n(line_rst_n),
        .scan_en(1'b0),
        .wr_en(1'b1),
        .wr_data({capture_fp_q, capture_data_q}),
        .wr_full(),
        .rd_clk(clk),
        .rd_rst_n(rst_n),
        .rd_en(1'b1),
        .rd_data(fifo_data),
        .rd_empty(fifo_empty),
        .rd_sync_clk(free_clk),
        .rd_sync_rst_n(free_rst_n),
        .rd_sync_empty(fifo_sync_empty)
    );

    // input register
    logic       in_valid_q;
    logic [7:0] in_data_q;
    logic       in_fp_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_data_q <= '0;
            in_fp_q <= 1'b0;
        end else begin
            in_valid_q <= !fifo_empty;
            if (!fifo_empty) begin
                in_data_q <= fifo_data[7:0];
                in_fp_q <= fifo_data[8];
            end
        end
    end

    // loss of clock after 48 empty cycles
    logic [5:0] empty_run_q;
    logic       loc_q;
    logic       loss;

    assign loss = fifo_empty && !loc_q && (empty_run_q == 6'd47);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            empty_run_q <= '0;
            loc_q <= 1'b0;
        end else begin
            if (!fifo_empty) begin
                empty_run_q <= '0;
            end else if (empty_run_q != 6'd47) begin
                empty_run_q <= empty_run_q + 6'd1;
            end

            if (!fifo_empty) begin
                loc_q <= 1'b0;
            end else if (loss) begin
                loc_q <= 1'b1;
            end
        end
    end

    // the gate reopens from the free-running empty flag when bytes return
    assign clock_enable = !(loc_q && fifo_sync_empty);
    assign loc = loc_q;

    // alignment, B2 and K-bytes
    logic       restart;
    logic [9:0] position;
    logic       byte_valid;
    logic [7:0] byte_data;
    logic       column_end;
    logic       aligned;

    adm_rx_frame u_frame (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid_q),
        .in_data(in_data_q),
        .in_fp(in_fp_q),
        .loss(loss),
        .aligned(aligned),
        .lof(lof),
        .restart(restart),
        .position(position),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .column_end(column_end),
        .k_accepted(k_accepted),
        .k_changed(k_changed),
        .line_ais(line_ais),
        .line_rdi(line_rdi),
        .b2_errors(b2_errors),
        .b2_valid(b2_valid)
    );

    // switch memory writes, slip and recovery
    adm_rx_write u_write (
        .clk(clk),
        .rst_n(rst_n),
        .aligned(aligned),
        .loc(loc_q),
        .loss(loss),
        .restart(restart),
        .position(position),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .column_end(column_end),
        .read_valid(read_valid),
        .read_position(read_position),
        .read_address(read_address),
        .source_ais(source_ais),
        .slip(slip),
        .bank_write_en(bank_write_en),
        .bank_write_addr(bank_write_addr),
        .bank_write_data(bank_write_data)
    );

endmodule
