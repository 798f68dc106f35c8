module adm_regs #(
    parameter int N_PAGES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   regs_clk,
    output logic                   regs_clock_enable,
    input  logic                   spi_request_toggle,
    input  logic                   spi_request_write,
    input  logic [6:0]             spi_request_address,
    input  logic [15:0]            spi_request_data,
    output logic                   spi_response_toggle,
    output logic [15:0]            spi_response_data,
    input  logic                   frame_commit,
    input  logic                   read_side_running,
    output logic [6:0]             port_reset,
    output logic [2:0]             tx_clock_enable,
    output logic [9:0]             tx_offset,
    output logic                   tx_offset_toggle,
    output logic [3:0]             node_id,
    output logic [3:0]             ring_size_minus_one,
    output logic                   aps_enable,
    output logic [23:0]            wtr_frames,
    output logic [7:0]             window_frames,
    output logic [15:0]            sd_set,
    output logic [15:0]            sd_clear,
    output logic [15:0]            sf_set,
    output logic [15:0]            sf_clear,
    output logic [15:0]            page_map,
    output logic [N_PAGES*216-1:0] pages,
    output logic [63:0]            ring_map,
    output logic [323:0]           squelch_table,
    input  logic [2:0]             page_select,
    input  logic [35:0]            mask,
    input  logic [1:0]             aps_state,
    input  logic                   aps_tail_end,
    input  logic                   aps_wtr_running,
    input  logic [1:0]             side_sf,
    input  logic [1:0]             side_sd,
    input  logic [2:0]             rx_loc,
    input  logic [2:0]             rx_lof,
    input  logic [2:0]             rx_line_ais,
    input  logic [2:0]             rx_line_rdi,
    input  logic [2:0]             rx_slip,
    input  logic [1:0]             rx_k_changed,
    input  logic [15:0]            k_rx_east,
    input  logic [15:0]            k_rx_west,
    input  logic [15:0]            k_tx_east,
    input  logic [15:0]            k_tx_west,
    input  logic [6:0]             b2_errors_east,
    input  logic [6:0]             b2_errors_west,
    input  logic [6:0]             b2_errors_add,
    input  logic [2:0]             b2_valid,
    input  logic [2:0]             tx_column_missed,
    output logic                   irq_n
);

    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_PORT_RESET = 7'h01;
    localparam logic [6:0] ADDR_TX_OFFSET = 7'h02;
    localparam logic [6:0] ADDR_NODE = 7'h03;
    localparam logic [6:0] ADDR_APS_CONTROL = 7'h04;
    localparam logic [6:0] ADDR_WTR_LOW = 7'h05;
    localparam logic [6:0] ADDR_WTR_HIGH = 7'h06;
    localparam logic [6:0] ADDR_WINDOW = 7'h07;
    localparam logic [6:0] ADDR_SD_SET = 7'h08;
    localparam logic [6:0] ADDR_SD_CLEAR = 7'h09;
    localparam logic [6:0] ADDR_SF_SET = 7'h0A;
    localparam logic [6:0] ADDR_SF_CLEAR = 7'h0B;
    localparam logic [6:0] ADDR_PAGE_MAP = 7'h0C;
    localparam logic [6:0] ADDR_COMMIT = 7'h0D;
    localparam logic [6:0] ADDR_ACTIVE = 7'h0E;
    localparam logic [6:0] ADDR_PAGES = 7'h0F;
    localparam logic [6:0] ADDR_STATUS = 7'h10;
    localparam logic [6:0] ADDR_EVENT = 7'h11;
    localparam logic [6:0] ADDR_IRQ_MASK = 7'h12;
    localparam logic [6:0] ADDR_SIDE_STATUS = 7'h13;
    localparam logic [6:0] ADDR_K_RX_EAST = 7'h14;
    localparam logic [6:0] ADDR_K_RX_WEST = 7'h15;
    localparam logic [6:0] ADDR_K_TX_EAST = 7'h16;
    localparam logic [6:0] ADDR_K_TX_WEST = 7'h17;
    localparam logic [6:0] ADDR_B2_COUNT = 7'h18;
    localparam logic [6:0] ADDR_MASK_0 = 7'h1B;
    localparam logic [6:0] ADDR_MASK_1 = 7'h1C;
    localparam logic [6:0] ADDR_MASK_2 = 7'h1D;
    localparam logic [6:0] ADDR_TX_EVENT = 7'h1E;
    localparam logic [6:0] ADDR_TX_IRQ_MASK = 7'h1F;
    localparam logic [6:0] ADDR_STAGE_PAGE = 7'h20;
    localparam logic [6:0] ADDR_STAGE_RING = 7'h38;
    localparam logic [6:0] ADDR_STAGE_SQUELCH = 7'h40;
    localparam int PAGE_BITS = 216;

    // request crossing from the spi clock
    logic request_sync;
    logic request_seen;
    logic request_new;
    logic host_write;

    adm_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_request_toggle),
        .q(request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    // command, address and data are held by the spi side from before its toggle until the next
    // request, so they are used directly in the cycle the synchronized toggle changes
    assign request_new = request_sync != request_seen;
    assign host_write = request_new && spi_request_write;

    // the answer is loaded at the edge that also copies the toggle back
    assign spi_response_toggle = request_seen;

    // staging writes and commit control
    logic [2:0] rx_reset;
    logic [2:0] tx_reset;
    logic       commit_page;
    logic       commit_ring;
    logic       commit_squelch;
    logic [2:0] commit_target;
    logic       commit_pending;
    logic       commit_transfer;
    logic       stage_page_hit;
    logic       stage_ring_hit;
    logic       stage_squelch_hit;
    logic       stage_hit;
    logic       stage_write;
    logic       write_rejected;

    assign stage_page_hit = spi_request_address >= ADDR_STAGE_PAGE && spi_request_address < ADDR_STAGE_PAGE + 7'd18;
    assign stage_ring_hit = spi_request_address >= ADDR_STAGE_RING && spi_request_address < ADDR_STAGE_RING + 7'd4;
    assign stage_squelch_hit = spi_request_address >= ADDR_STAGE_SQUELCH
                            && spi_request_address < ADDR_STAGE_SQUELCH + 7'd36;
    assign stage_hit = stage_page_hit || stage_ring_hit || stage_squelch_hit || spi_request_address == ADDR_COMMIT;
    assign commit_pending = commit_page || commit_ring || commit_squelch;
    assign stage_write = host_write && !commit_pending;
    assign write_rejected = host_write && commit_pending && stage_hit;

    // with the read side stopped no frame boundary comes, so the transfer is made at once, and the
    // same while every transmitter is in reset, since no column is then sent
    assign commit_transfer = commit_pending && (frame_commit || !read_side_running || tx_reset == 3'b111);

    // the register file clock runs for host accesses and transfers, and also during reset so that a
    // simulation starting with the reset already low still loads the reset values
    assign regs_clock_enable = request_new || commit_transfer || !rst_n;

    // configuration
    logic [15:0] irq_mask;
    logic [2:0]  tx_irq_mask;
    logic [11:0] page_map_field;

    always_ff @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_reset <= '0;
            tx_reset <= '0;
            tx_offset <= 10'd128;
            tx_offset_toggle <= 1'b0;
            node_id <= '0;
            ring_size_minus_one <= '0;
            aps_enable <= 1'b1;
            wtr_frames <= 24'h249F00;
            window_frames <= 8'd8;
            sd_set <= 16'd8;
            sd_clear <= 16'd2;
            sf_set <= 16'd64;
            sf_clear <= 16'd16;
            page_map_field <= {3'd3, 3'd2, 3'd1, 3'd0};
            irq_mask <= '0;
            tx_irq_mask <= '0;
        end else begin
            if (host_write && spi_request_address == ADDR_PORT_RESET) begin
                rx_reset <= spi_request_data[2:0];
                tx_reset <= spi_request_data[6:4];
            end
            if (host_write && spi_request_address == ADDR_TX_OFFSET) begin
                tx_offset <= spi_request_data[9:0];
                tx_offset_toggle <= !tx_offset_toggle;
            end
            if (host_write && spi_request_address == ADDR_NODE) begin
                node_id <= spi_request_data[3:0];
                ring_size_minus_one <= spi_request_data[7:4];
            end
            if (host_write && spi_request_address == ADDR_APS_CONTROL) begin
                aps_enable <= spi_request_data[0];
            end
            if (host_write && spi_request_address == ADDR_WTR_LOW) begin
                wtr_frames[15:0] <= spi_request_data;
            end
            if (host_write && spi_request_address == ADDR_WTR_HIGH) begin
                wtr_frames[23:16] <= spi_request_data[7:0];
            end
            if (host_write && spi_request_address == ADDR_WINDOW) begin
                window_frames <= spi_request_data[7:0];
            end
            if (host_write && spi_request_address == ADDR_SD_SET) begin
                sd_set <= spi_request_data;
            end
            if (host_write && spi_request_address == ADDR_SD_CLEAR) begin
                sd_clear <= spi_request_data;
            end
            if (host_write && spi_request_address == ADDR_SF_SET) begin
                sf_set <= spi_request_data;
            end
            if (host_write && spi_request_address == ADDR_SF_CLEAR) begin
                sf_clear <= spi_request_data;
            end
            if (host_write && spi_request_address == ADDR_PAGE_MAP) begin
                page_map_field[11:9] <= spi_request_data[14:12];
                page_map_field[8:6] <= spi_request_data[10:8];
                page_map_field[5:3] <= spi_request_data[6:4];
                page_map_field[2:0] <= spi_request_data[2:0];
            end
            if (host_write && spi_request_address == ADDR_IRQ_MASK) begin
                irq_mask <= spi_request_data;
            end
            if (host_write && spi_request_address == ADDR_TX_IRQ_MASK) begin
                tx_irq_mask <= spi_request_data[2:0];
            end
        end
    end

    assign port_reset = {tx_reset, 1'b0, rx_reset};
    assign tx_clock_enable = ~tx_reset;
    assign page_map = {1'b0, page_map_field[11:9], 1'b0, page_map_field[8:6],
                       1'b0, page_map_field[5:3], 1'b0, page_map_field[2:0]};

    // commit register
    always_ff @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_page <= 1'b0;
            commit_ring <= 1'b0;
            commit_squelch <= 1'b0;
            commit_target <= '0;
        end else if (stage_write && spi_request_address == ADDR_COMMIT) begin
            commit_page <= spi_request_data[4];
            commit_ring <= spi_request_data[5];
            commit_squelch <= spi_request_data[6];
            commit_target <= spi_request_data[2:0];
        end else if (commit_transfer) begin
            commit_page <= 1'b0;
            commit_ring <= 1'b0;
            commit_squelch <= 1'b0;
        end
    end

    // staging and live copies
    logic [PAGE_BITS-1:0] stage_page;
    logic [63:0]          stage_ring;
    logic [323:0]         stage_squelch;

    for (genvar entry = 0; entry < 18; entry++) begin : g_stage_page
        always_ff @(posedge regs_clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_page[12*entry +: 12] <= {2{6'd63}};
            end else if (stage_write && spi_request_address == ADDR_STAGE_PAGE + 7'(entry)) begin
                stage_page[12*entry +: 12] <= {spi_request_data[13:8], spi_request_data[5:0]};
            end
        end
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_stage_ring
        always_ff @(posedge regs_clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_ring[16*entry +: 16] <= '0;
            end else if (stage_write && spi_request_address == ADDR_STAGE_RING + 7'(entry)) begin
                stage_ring[16*entry +: 16] <= spi_request_data;
            end
        end
    end

    for (genvar entry = 0; entry < 36; entry++) begin : g_stage_squelch
        always_ff @(posedge regs_clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_squelch[9*entry +: 9] <= '0;
            end else if (stage_write && spi_request_address == ADDR_STAGE_SQUELCH + 7'(entry)) begin
                stage_squelch[9*entry +: 9] <= spi_request_data[8:0];
            end
        end
    end

    // a target page of N_PAGES or more goes to the last page, as in PAGE_MAP
    for (genvar page = 0; page < N_PAGES; page++) begin : g_live_page
        logic target_hit;

        if (page == N_PAGES - 1) begin : g_last
            assign target_hit = commit_target >= 3'(page);
        end else begin : g_other
            assign target_hit = commit_target == 3'(page);
        end

        always_ff @(posedge regs_clk or negedge rst_n) begin
            if (!rst_n) begin
                pages[PAGE_BITS*page +: PAGE_BITS] <= {36{6'd63}};
            end else if (commit_transfer && commit_page && target_hit) begin
                pages[PAGE_BITS*page +: PAGE_BITS] <= stage_page;
            end
        end
    end

    always_ff @(posedge regs_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_map <= '0;
            squelch_table <= '0;
        end else begin
            if (commit_transfer && commit_ring) begin
                ring_map <= stage_ring;
            end
            if (commit_transfer && commit_squelch) begin
                squelch_table <= stage_squelch;
            end
        end
    end

    // status and events
    logic [11:0] status;
    logic [11:0] status_seen;
    logic [1:0]  aps_state_seen;
    logic [15:0] event_flags;
    logic [15:0] event_set;
    logic [15:0] event_clear;

    for (genvar port = 0; port < 3; port++) begin : g_status
        assign status[4*port +: 4] = {rx_slip[port], rx_line_ais[port], rx_lof[port], rx_loc[port]};
    end

    assign event_set[11:0] = status & ~status_seen;
    assign event_set[12] = aps_state != aps_state_seen;
    assign event_set[13] = |rx_k_changed;
    assign event_set[14] = commit_transfer;
    assign event_set[15] = write_rejected;
    assign event_clear = (host_write && spi_request_address == ADDR_EVENT) ? spi_request_data : 16'h0000;

    // transmit ports that missed a column, as after a long core clock stop; cleared as EVENT is
    logic [2:0] tx_event_flags;
    logic [2:0] tx_event_clear;

    assign tx_event_clear = (host_write && spi_request_address == ADDR_TX_EVENT) ? spi_request_data[2:0] : 3'b000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_seen <= '0;
            aps_state_seen <= '0;
            event_flags <= '0;
            tx_event_flags <= '0;
            irq_n <= 1'b1;
        end else begin
            status_seen <= status;
            aps_state_seen <= aps_state;
            event_flags <= (event_flags & ~event_clear) | event_set;
            tx_event_flags <= (tx_event_flags & ~tx_event_clear) | tx_column_missed;
            irq_n <= ((event_flags & irq_mask) == 16'h0000) && ((tx_event_flags & tx_irq_mask) == 3'b000);
        end
    end

    // b2 counters
    logic [6:0]  b2_errors [3];
    logic [15:0] b2_count [3];

    assign b2_errors[0] = b2_errors_east;
    assign b2_errors[1] = b2_errors_west;
    assign b2_errors[2] = b2_errors_add;

    for (genvar port = 0; port < 3; port++) begin : g_b2
        logic [16:0] sum;
        logic        clear;

        assign sum = {1'b0, b2_count[port]} + {10'd0, b2_errors[port]};
        assign clear = host_write && spi_request_address == ADDR_B2_COUNT + 7'(port);

        // a write in the cycle of a checked frame restarts the count from that frame's errors
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                b2_count[port] <= '0;
            end else if (clear && b2_valid[port]) begin
                b2_count[port] <= {9'd0, b2_errors[port]};
            end else if (clear) begin
                b2_count[port] <= '0;
            end else if (b2_valid[port]) begin
                b2_count[port] <= sum[16] ? 16'hFFFF : sum[15:0];
            end
        end
    end

    // read data
    logic [5:0]  side_status;
    logic [15:0] register_value;
    logic [15:0] stage_page_value;
    logic [15:0] stage_ring_value;
    logic [15:0] stage_squelch_value;
    logic        page_hit;
    logic        ring_hit;
    logic        squelch_hit;

    assign side_status = {rx_line_rdi[1:0], side_sd[1], side_sf[1], side_sd[0], side_sf[0]};

    always_comb begin
        case (spi_request_address)
            ADDR_ID: register_value = 16'hAD12;
            ADDR_PORT_RESET: register_value = {9'd0, port_reset};
            ADDR_TX_OFFSET: register_value = {6'd0, tx_offset};
            ADDR_NODE: register_value = {8'd0, ring_size_minus_one, node_id};
            ADDR_APS_CONTROL: register_value = {15'd0, aps_enable};
            ADDR_WTR_LOW: register_value = wtr_frames[15:0];
            ADDR_WTR_HIGH: register_value = {8'd0, wtr_frames[23:16]};
            ADDR_WINDOW: register_value = {8'd0, window_frames};
            ADDR_SD_SET: register_value = sd_set;
            ADDR_SD_CLEAR: register_value = sd_clear;
            ADDR_SF_SET: register_value = sf_set;
            ADDR_SF_CLEAR: register_value = sf_clear;
            ADDR_PAGE_MAP: register_value = page_map;
            ADDR_COMMIT: register_value = {7'd0, commit_pending, 5'd0, commit_target};
            ADDR_ACTIVE: register_value = {8'd0, aps_tail_end, aps_wtr_running, aps_state, 1'b0, page_select};
            ADDR_PAGES: register_value = 16'(N_PAGES);
            ADDR_STATUS: register_value = {4'd0, status};
            ADDR_EVENT: register_value = event_flags;
            ADDR_IRQ_MASK: register_value = irq_mask;
            ADDR_SIDE_STATUS: register_value = {10'd0, side_status};
            ADDR_K_RX_EAST: register_value = k_rx_east;
            ADDR_K_RX_WEST: register_value = k_rx_west;
            ADDR_K_TX_EAST: register_value = k_tx_east;
            ADDR_K_TX_WEST: register_value = k_tx_west;
            ADDR_B2_COUNT: register_value = b2_count[0];
            ADDR_B2_COUNT + 7'd1: register_value = b2_count[1];
            ADDR_B2_COUNT + 7'd2: register_value = b2_count[2];
            ADDR_MASK_0: register_value = mask[15:0];
            ADDR_MASK_1: register_value = mask[31:16];
            ADDR_MASK_2: register_value = {12'd0, mask[35:32]};
            ADDR_TX_EVENT: register_value = {13'd0, tx_event_flags};
            ADDR_TX_IRQ_MASK: register_value = {13'd0, tx_irq_mask};
            default: register_value = 16'h0000;
        endcase
    end

    // staging read back as an and-or tree, so the select stays shallow
    always_comb begin
        stage_page_value = '0;
        for (int entry = 0; entry < 18; entry++) begin
            page_hit = spi_request_address == ADDR_STAGE_PAGE + 7'(entry);
            stage_page_value[13:8] = stage_page_value[13:8] | ({6{page_hit}} & stage_page[12*entry+6 +: 6]);
            stage_page_value[5:0] = stage_page_value[5:0] | ({6{page_hit}} & stage_page[12*entry +: 6]);
        end
    end

    always_comb begin
        stage_ring_value = '0;
        for (int entry = 0; entry < 4; entry++) begin
            ring_hit = spi_request_address == ADDR_STAGE_RING + 7'(entry);
            stage_ring_value = stage_ring_value | ({16{ring_hit}} & stage_ring[16*entry +: 16]);
        end
    end

    always_comb begin
        stage_squelch_value = '0;
        for (int entry = 0; entry < 36; entry++) begin
            squelch_hit = spi_request_address == ADDR_STAGE_SQUELCH + 7'(entry);
            stage_squelch_value = stage_squelch_value | ({16{squelch_hit}} & {7'd0, stage_squelch[9*entry +: 9]});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_response_data <= '0;
        end else if (request_new && !spi_request_write) begin
            spi_response_data <= register_value | stage_page_value | stage_ring_value | stage_squelch_value;
        end
    end

endmodule
