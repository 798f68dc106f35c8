module adm_gray_fifo #(
    parameter int WIDTH = 9,
    parameter int DEPTH_LOG2 = 3,
    parameter bit ENTRY_GATES = 1'b0
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             scan_en,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic [DEPTH_LOG2-1:0] wr_index,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty,
    output logic [DEPTH_LOG2-1:0] rd_index,

    // free-running read-side clock for the write pointer synchronizer
    input  logic             rd_sync_clk,
    input  logic             rd_sync_rst_n,
    output logic             rd_sync_empty
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0] storage_q [DEPTH];

    logic [DEPTH_LOG2:0] wr_ptr_q;
    logic [DEPTH_LOG2:0] wr_ptr_gray_q;
    logic [DEPTH_LOG2:0] rd_ptr_q;
    logic [DEPTH_LOG2:0] rd_ptr_gray_q;
    logic [DEPTH_LOG2:0] wr_ptr_next;
    logic [DEPTH_LOG2:0] rd_ptr_next;
    logic [DEPTH_LOG2:0] rd_ptr_gray_synced;
    logic [DEPTH_LOG2:0] wr_ptr_gray_synced;
    logic [DEPTH_LOG2:0] rd_ptr_gray_next;
    logic [DEPTH_LOG2:0] wr_ptr_gray_next;
    logic [DEPTH_LOG2:0] full_pattern;

    // write side
    assign wr_ptr_next = wr_ptr_q + 1'b1;
    assign wr_ptr_gray_next = wr_ptr_next ^ (wr_ptr_next >> 1);
    assign full_pattern = {~rd_ptr_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], rd_ptr_gray_synced[DEPTH_LOG2-2:0]};
    assign wr_full = (wr_ptr_gray_q == full_pattern);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr_q <= '0;
            wr_ptr_gray_q <= '0;
        end else if (wr_en && !wr_full) begin
            wr_ptr_q <= wr_ptr_next;
            wr_ptr_gray_q <= wr_ptr_gray_next;
        end
    end

    // An entry of a wide FIFO takes one write in DEPTH, so its registers get a clock gate of their own, which opens
    // on the cycle that writes the entry.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_write;

        assign entry_write = wr_en && !wr_full && wr_ptr_q[DEPTH_LOG2-1:0] == entry;

        if (ENTRY_GATES) begin : g_gated
            logic entry_clk;

            adm_clock_gate u_cg_entry (
                .clk(wr_clk),
                .enable(entry_write),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always_ff @(posedge entry_clk or negedge wr_rst_n) begin
                if (!wr_rst_n) begin
                    storage_q[entry] <= '0;
                end else begin
                    storage_q[entry] <= wr_data;
                end
            end
        end else begin : g_plain
            always_ff @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n) begin
                    storage_q[entry] <= '0;
                end else if (entry_write) begin
                    storage_q[entry] <= wr_data;
                end
            end
        end
    end

    adm_sync #(
        .WIDTH(DEPTH_LOG2 + 1)
    ) u_sync_rd_ptr (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(rd_ptr_gray_q),
        .q(rd_ptr_gray_synced)
    );

    // read side
    assign rd_ptr_next = rd_ptr_q + 1'b1;
    assign rd_ptr_gray_next = rd_ptr_next ^ (rd_ptr_next >> 1);
    assign rd_empty = (rd_ptr_gray_q == wr_ptr_gray_synced);
    assign rd_data = storage_q[rd_ptr_q[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr_q <= '0;
            rd_ptr_gray_q <= '0;
        end else if (rd_en && !rd_empty) begin
            rd_ptr_q <= rd_ptr_next;
            rd_ptr_gray_q <= rd_ptr_gray_next;
        end
    end

    adm_sync #(
        .WIDTH(DEPTH_LOG2 + 1)
    ) u_sync_wr_ptr (
        .clk(rd_sync_clk),
        .rst_n(rd_sync_rst_n),
        .d(wr_ptr_gray_q),
        .q(wr_ptr_gray_synced)
    );

    assign rd_sync_empty = rd_empty;
    assign wr_index = wr_ptr_q[DEPTH_LOG2-1:0];
    assign rd_index = rd_ptr_q[DEPTH_LOG2-1:0];

endmodule
