module adm_read #(
    parameter int N_PAGES = 4
) (
    input  logic                   free_clk,
    input  logic                   free_rst_n,
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   request_toggle,
    input  logic [3:0]             request_sequence,
    input  logic [9:0]             request_position,
    input  logic [2:0]             request_enable,
    input  logic [2:0]             page_select_next,
    input  logic [35:0]            mask_next,
    input  logic [2:0]             source_ais,
    output logic                   read_valid,
    output logic [9:0]             read_position,
    output logic [7:0]             read_address,
    output logic                   frame_commit,
    output logic                   frame_tick,
    output logic [2:0]             page_select,
    output logic [35:0]            mask,
    output logic                   bank_read_en,
    output logic [7:0]             bank_read_addr,
    output logic                   bank_capture_en,
    input  logic [287:0]           bank_read_data,
    input  logic [N_PAGES*216-1:0] pages,
    output logic                   column_valid,
    output logic [287:0]           column_data,
    output logic [9:0]             column_position,
    output logic [3:0]             column_sequence,
    output logic [2:0]             column_enable
);

    // position 684 is requested 128 column-times ahead of the transmit frame, at the system frame start for the
    // reset TX_OFFSET, so the APS engine always has the same time to settle before the commit at position 0
    localparam logic [9:0] FRAME_TICK_POSITION = 10'd684;

    logic        request_toggle_synced;
    logic        request_toggle_seen_q;
    logic        request_seen;
    logic        request_taken_q;
    logic        frame_request_q;

    logic [4:0]  valid_q;
    logic [9:0]  position_q [5];
    logic        position_zero_q;
    logic [2:0]  enable_q [5];
    logic [3:0]  sequence_q [5];
    logic [7:0]  address_q;
    logic [2:0]  page_select_q;
    logic [35:0] mask_q;
    logic [2:0]  source_ais_q;
    logic [N_PAGES-1:0] page_hot;
    logic [N_PAGES-1:0] page_hot_q;
    logic [35:0] mask_travel_q;
    logic [2:0]  source_ais_travel_q;

    // request crossing from the reference clock
    adm_sync u_sync_request (
        .clk(free_clk),
        .rst_n(free_rst_n),
        .d(request_toggle),
        .q(request_toggle_synced)
    );

    assign request_seen = request_toggle_synced ^ request_toggle_seen_q;

    // frame tick, kept on the free clock so that the APS engine sees it while the read side sleeps
    always_ff @(posedge free_clk or negedge free_rst_n) begin
        if (!free_rst_n) begin
            request_toggle_seen_q <= 1'b0;
            request_taken_q <= 1'b0;
            frame_request_q <= 1'b0;
        end else begin
            request_toggle_seen_q <= request_toggle_synced;
            request_taken_q <= request_seen;
            if (request_seen) begin
                frame_request_q <= (request_position == FRAME_TICK_POSITION);
            end
        end
    end

    assign frame_tick = request_taken_q && frame_request_q;

    // column address register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q[0] <= 1'b0;
            position_q[0] <= '0;
            position_zero_q <= 1'b1;
            enable_q[0] <= '0;
            sequence_q[0] <= '0;
            address_q <= '0;
        end else begin
            valid_q[0] <= request_seen;
            if (request_seen) begin
                position_q[0] <= request_position;
                position_zero_q <= (request_position == 10'd0);
                sequence_q[0] <= request_sequence;
                enable_q[0] <= request_enable;
                address_q <= address_q + 8'd1;
            end
        end
    end

    assign read_valid = valid_q[0];
    assign read_position = position_q[0];
    assign read_address = address_q;
    assign bank_read_en = valid_q[0];
    assign bank_read_addr = address_q;

    // page and mask commit at the read of position 0, when the live pages are transferred too. The compare is
    // registered beside the position, because the commit opens the register file's root clock gate, whose enable
    // is timed against the gate's early clock
    assign frame_commit = valid_q[0] && position_zero_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_select_q <= '0;
            mask_q <= '0;
            source_ais_q <= '0;
        end else begin
            if (frame_commit) begin
                page_select_q <= page_select_next;
                mask_q <= mask_next;
            end
            if (valid_q[0]) begin
                source_ais_q <= source_ais;
            end
        end
    end

    assign page_select = page_select_q;
    assign mask = mask_q;

    // one-hot page select, because it fans out to every code bit of every page
    for (genvar page = 0; page < N_PAGES - 1; page++) begin : g_page_hot
        assign page_hot[page] = (page_select_q == 3'(page));
    end

    // page numbers past the last page take the last
    assign page_hot[N_PAGES-1] = (page_select_q >= 3'(N_PAGES - 1));

    // pipeline valid and travelling flags, edges 1 to 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q[4:1] <= '0;
            page_hot_q <= '0;
            mask_travel_q <= '0;
            source_ais_travel_q <= '0;
        end else begin
            valid_q[4:1] <= valid_q[3:0];
            page_hot_q <= page_hot;
            mask_travel_q <= mask_q;
            source_ais_travel_q <= source_ais_q;
        end
    end

    for (genvar stage = 1; stage < 5; stage++) begin : g_stage
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                position_q[stage] <= '0;
                enable_q[stage] <= '0;
                sequence_q[stage] <= '0;
            end else begin
                position_q[stage] <= position_q[stage-1];
                enable_q[stage] <= enable_q[stage-1];
                sequence_q[stage] <= sequence_q[stage-1];
            end
        end
    end

    assign bank_capture_en = valid_q[1];

    adm_xbar #(
        .N_PAGES(N_PAGES)
    ) u_xbar (
        .clk(clk),
        .rst_n(rst_n),
        .bank_read_data(bank_read_data),
        .pages(pages),
        .page_hot(page_hot_q),
        .mask(mask_travel_q),
        .source_ais(source_ais_travel_q),
        .position(position_q[2]),
        .column_data(column_data)
    );

    assign column_valid = valid_q[4];
    assign column_position = position_q[4];
    assign column_enable = enable_q[4];
    assign column_sequence = sequence_q[4];

    // five edges from the column address register to the transmit FIFO write, for every bank
    a_read_latency : assert property (@(posedge clk) disable iff (!rst_n)
        (bank_capture_en == $past(read_valid)) && (column_valid == $past(read_valid, 4)));

    a_column_origin : assert property (@(posedge clk) disable iff (!rst_n)
        column_valid |-> (column_position == $past(read_position, 4)) && (column_enable == $past(enable_q[0], 4)));

endmodule
