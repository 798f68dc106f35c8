module adm_core #(
    parameter int N_PAGES = 4
) (
    input  logic       clk,
    input  logic       ref_clk,
    input  logic       fsync,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n,
    input  logic       rxe_clk,
    input  logic [7:0] rxe_data,
    input  logic       rxe_fp,
    input  logic       rxw_clk,
    input  logic [7:0] rxw_data,
    input  logic       rxw_fp,
    input  logic       rxa_clk,
    input  logic [7:0] rxa_data,
    input  logic       rxa_fp,
    output logic       txe_clk,
    output logic [7:0] txe_data,
    output logic       txe_fp,
    output logic       txw_clk,
    output logic [7:0] txw_data,
    output logic       txw_fp,
    output logic       txd_clk,
    output logic [7:0] txd_data,
    output logic       txd_fp
);

    localparam int PAGE_BITS = 36 * 6;

    // receive and transmit lines as arrays, port 0 east, 1 west, 2 add or drop
    logic [2:0]       line_rx_clk;
    logic [7:0]       line_rx_data [3];
    logic [2:0]       line_rx_fp;
    logic [2:0]       line_tx_clk;
    logic [7:0]       line_tx_data [3];
    logic [2:0]       line_tx_fp;

    assign line_rx_clk = {rxa_clk, rxw_clk, rxe_clk};
    assign line_rx_data[0] = rxe_data;
    assign line_rx_data[1] = rxw_data;
    assign line_rx_data[2] = rxa_data;
    assign line_rx_fp = {rxa_fp, rxw_fp, rxe_fp};

    // scan chains are stitched in the layout, so their outputs are tied low here
    logic [23:0] scan_out;

    assign scan_out = '0;
    assign txe_clk = line_tx_clk[0];
    assign txw_clk = line_tx_clk[1];
    assign txd_clk = line_tx_clk[2];
    assign txe_data = test_mode ? scan_out[7:0] : line_tx_data[0];
    assign txw_data = test_mode ? scan_out[15:8] : line_tx_data[1];
    assign txd_data = test_mode ? scan_out[23:16] : line_tx_data[2];
    assign txe_fp = line_tx_fp[0];
    assign txw_fp = line_tx_fp[1];
    assign txd_fp = line_tx_fp[2];

    // resets
    logic       core_rst_n;
    logic       ref_rst_n;
    logic       spi_rst_n;
    logic [6:0] port_reset;
    logic [2:0] rx_core_rst_n;
    logic [2:0] rx_line_rst_n;
    logic [2:0] tx_core_rst_n;
    logic [2:0] tx_ref_rst_n;
    logic [2:0] rx_arst_n;
    logic [2:0] tx_arst_n;

    adm_reset_sync u_rst_core (
        .clk(clk),
        .arst_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(core_rst_n)
    );

    adm_reset_sync u_rst_ref (
        .clk(ref_clk),
        .arst_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(ref_rst_n)
    );

    adm_reset_sync u_rst_spi (
        .clk(spi_sclk),
        .arst_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(spi_rst_n)
    );

    for (genvar port = 0; port < 3; port++) begin : g_port_reset
        // soft reset bits are scan flops, so test mode takes the pin alone
        assign rx_arst_n[port] = test_mode ? rst_n : (rst_n && !port_reset[port]);
        assign tx_arst_n[port] = test_mode ? rst_n : (rst_n && !port_reset[port + 4]);

        adm_reset_sync u_rst_rx_core (
            .clk(clk),
            .arst_n(rx_arst_n[port]),
            .test_mode(test_mode),
            .test_rst_n(rst_n),
            .rst_n(rx_core_rst_n[port])
        );

        adm_reset_sync u_rst_rx_line (
            .clk(line_rx_clk[port]),
            .arst_n(rx_arst_n[port]),
            .test_mode(test_mode),
            .test_rst_n(rst_n),
            .rst_n(rx_line_rst_n[port])
        );

        adm_reset_sync u_rst_tx_core (
            .clk(clk),
            .arst_n(tx_arst_n[port]),
            .test_mode(test_mode),
            .test_rst_n(rst_n),
            .rst_n(tx_core_rst_n[port])
        );

        adm_reset_sync u_rst_tx_ref (
            .clk(ref_clk),
            .arst_n(tx_arst_n[port]),
            .test_mode(test_mode),
            .test_rst_n(rst_n),
            .rst_n(tx_ref_rst_n[port])
        );
    end

    // root clock gates at the die centre
    logic [2:0] rx_clock_enable;
    logic [2:0] rx_gated_clk;
    logic       read_clock_enable;
    logic       read_clk;
    logic [2:0] tx_clock_enable;
    logic [2:0] tx_gated_clk;
    logic       regs_clock_enable;
    logic       regs_clk;

    adm_clock_gate u_cg_rx_east (
        .clk(clk),
        .enable(rx_clock_enable[0]),
        .scan_en(scan_en),
        .gated_clk(rx_gated_clk[0])
    );

    adm_clock_gate u_cg_rx_west (
        .clk(clk),
        .enable(rx_clock_enable[1]),
        .scan_en(scan_en),
        .gated_clk(rx_gated_clk[1])
    );

    adm_clock_gate u_cg_rx_add (
        .clk(clk),
        .enable(rx_clock_enable[2]),
        .scan_en(scan_en),
        .gated_clk(rx_gated_clk[2])
    );

    adm_clock_gate u_cg_read (
        .clk(clk),
        .enable(read_clock_enable),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    adm_clock_gate u_cg_tx_east (
        .clk(clk),
        .enable(tx_clock_enable[0]),
        .scan_en(scan_en),
        .gated_clk(tx_gated_clk[0])
    );

    adm_clock_gate u_cg_tx_west (
        .clk(clk),
        .enable(tx_clock_enable[1]),
        .scan_en(scan_en),
        .gated_clk(tx_gated_clk[1])
    );

    adm_clock_gate u_cg_tx_drop (
        .clk(clk),
        .enable(tx_clock_enable[2]),
        .scan_en(scan_en),
        .gated_clk(tx_gated_clk[2])
    );

    adm_clock_gate u_cg_regs (
        .clk(clk),
        .enable(regs_clock_enable),
        .scan_en(scan_en),
        .gated_clk(regs_clk)
    );

    // read side
    logic        request_toggle;
    logic [3:0]  request_sequence;
    logic [9:0]  request_position;
    logic [2:0]  request_enable;
    logic        read_valid;
    logic [9:0]  read_position;
    logic [7:0]  read_address;
    logic        frame_commit;
    logic        frame_tick;
    logic        bank_read_en;
    logic [7:0]  bank_read_addr;
    logic        bank_capture_en;
    logic [287:0] bank_read_data;
    logic [2:0]  source_ais;
    logic [2:0]  page_select_next;
    logic [35:0] mask_next;
    logic [2:0]  page_select;
    logic [35:0] mask;
    logic [N_PAGES*PAGE_BITS-1:0] pages;
    logic        column_valid;
    logic [287:0] column_data;
    logic [9:0]  column_position;
    logic [3:0]  column_sequence;
    logic [2:0]  column_enable;
    logic        read_side_running;

    adm_read u_read (
        .free_clk(clk),
        .free_rst_n(core_rst_n),
        .clk(read_clk),
        .rst_n(core_rst_n),
        .request_toggle(request_toggle),
        .request_sequence(request_sequence),
        .request_position(request_position),
        .request_enable(request_enable),
        .page_select_next(page_select_next),
        .mask_next(mask_next),
        .source_ais(source_ais),
        .read_valid(read_valid),
        .read_position(read_position),
        .read_address(read_address),
        .frame_commit(frame_commit),
        .frame_tick(frame_tick),
        .page_select(page_select),
        .mask(mask),
        .bank_read_en(bank_read_en),
        .bank_read_addr(bank_read_addr),
        .bank_capture_en(bank_capture_en),
        .bank_read_data(bank_read_data),
        .pages(pages),
        .column_valid(column_valid),
        .column_data(column_data),
        .column_position(column_position),
        .column_sequence(column_sequence),
        .column_enable(column_enable)
    );

    // receive ports and their banks
    logic [2:0]  rx_bank_write_en;
    logic [7:0]  rx_bank_write_addr [3];
    logic [95:0] rx_bank_write_data [3];
    logic [2:0]  rx_loc;
    logic [2:0]  rx_lof;
    logic [2:0]  rx_line_ais;
    logic [2:0]  rx_line_rdi;
    logic [2:0]  rx_slip;
    logic [15:0] rx_k_accepted [3];
    logic [2:0]  rx_k_changed;
    logic [6:0]  rx_b2_errors [3];
    logic [2:0]  rx_b2_valid;

    adm_rx_port u_rx_east (
        .line_clk(line_rx_clk[0]),
        .line_rst_n(rx_line_rst_n[0]),
        .line_data(line_rx_data[0]),
        .line_fp(line_rx_fp[0]),
        .free_clk(clk),
        .free_rst_n(rx_core_rst_n[0]),
        .scan_en(scan_en),
        .clk(rx_gated_clk[0]),
        .rst_n(rx_core_rst_n[0]),
        .clock_enable(rx_clock_enable[0]),
        .read_valid(read_valid),
        .read_position(read_position),
        .read_address(read_address),
        .source_ais(source_ais[0]),
        .bank_write_en(rx_bank_write_en[0]),
        .bank_write_addr(rx_bank_write_addr[0]),
        .bank_write_data(rx_bank_write_data[0]),
        .loc(rx_loc[0]),
        .lof(rx_lof[0]),
        .line_ais(rx_line_ais[0]),
        .line_rdi(rx_line_rdi[0]),
        .slip(rx_slip[0]),
        .k_accepted(rx_k_accepted[0]),
        .k_changed(rx_k_changed[0]),
        .b2_errors(rx_b2_errors[0]),
        .b2_valid(rx_b2_valid[0])
    );

    adm_rx_port u_rx_west (
        .line_clk(line_rx_clk[1]),
        .line_rst_n(rx_line_rst_n[1]),
        .line_data(line_rx_data[1]),
        .line_fp(line_rx_fp[1]),
        .free_clk(clk),
        .free_rst_n(rx_core_rst_n[1]),
        .scan_en(scan_en),
        .clk(rx_gated_clk[1]),
        .rst_n(rx_core_rst_n[1]),
        .clock_enable(rx_clock_enable[1]),
        .read_valid(read_valid),
        .read_position(read_position),
        .read_address(read_address),
        .source_ais(source_ais[1]),
        .bank_write_en(rx_bank_write_en[1]),
        .bank_write_addr(rx_bank_write_addr[1]),
        .bank_write_data(rx_bank_write_data[1]),
        .loc(rx_loc[1]),
        .lof(rx_lof[1]),
        .line_ais(rx_line_ais[1]),
        .line_rdi(rx_line_rdi[1]),
        .slip(rx_slip[1]),
        .k_accepted(rx_k_accepted[1]),
        .k_changed(rx_k_changed[1]),
        .b2_errors(rx_b2_errors[1]),
        .b2_valid(rx_b2_valid[1])
    );

    adm_rx_port u_rx_add (
        .line_clk(line_rx_clk[2]),
        .line_rst_n(rx_line_rst_n[2]),
        .line_data(line_rx_data[2]),
        .line_fp(line_rx_fp[2]),
        .free_clk(clk),
        .free_rst_n(rx_core_rst_n[2]),
        .scan_en(scan_en),
        .clk(rx_gated_clk[2]),
        .rst_n(rx_core_rst_n[2]),
        .clock_enable(rx_clock_enable[2]),
        .read_valid(read_valid),
        .read_position(read_position),
        .read_address(read_address),
        .source_ais(source_ais[2]),
        .bank_write_en(rx_bank_write_en[2]),
        .bank_write_addr(rx_bank_write_addr[2]),
        .bank_write_data(rx_bank_write_data[2]),
        .loc(rx_loc[2]),
        .lof(rx_lof[2]),
        .line_ais(rx_line_ais[2]),
        .line_rdi(rx_line_rdi[2]),
        .slip(rx_slip[2]),
        .k_accepted(rx_k_accepted[2]),
        .k_changed(rx_k_changed[2]),
        .b2_errors(rx_b2_errors[2]),
        .b2_valid(rx_b2_valid[2])
    );

    // banks, three a receive port, one STS-1 a byte lane
    adm_bank u_bank_e0 (
        .write_clk(rx_gated_clk[0]),
        .write_en(rx_bank_write_en[0]),
        .write_addr(rx_bank_write_addr[0]),
        .write_data(rx_bank_write_data[0][31:0]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[31:0])
    );

    adm_bank u_bank_e1 (
        .write_clk(rx_gated_clk[0]),
        .write_en(rx_bank_write_en[0]),
        .write_addr(rx_bank_write_addr[0]),
        .write_data(rx_bank_write_data[0][63:32]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[63:32])
    );

    adm_bank u_bank_e2 (
        .write_clk(rx_gated_clk[0]),
        .write_en(rx_bank_write_en[0]),
        .write_addr(rx_bank_write_addr[0]),
        .write_data(rx_bank_write_data[0][95:64]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[95:64])
    );

    adm_bank u_bank_w0 (
        .write_clk(rx_gated_clk[1]),
        .write_en(rx_bank_write_en[1]),
        .write_addr(rx_bank_write_addr[1]),
        .write_data(rx_bank_write_data[1][31:0]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[127:96])
    );

    adm_bank u_bank_w1 (
        .write_clk(rx_gated_clk[1]),
        .write_en(rx_bank_write_en[1]),
        .write_addr(rx_bank_write_addr[1]),
        .write_data(rx_bank_write_data[1][63:32]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[159:128])
    );

    adm_bank u_bank_w2 (
        .write_clk(rx_gated_clk[1]),
        .write_en(rx_bank_write_en[1]),
        .write_addr(rx_bank_write_addr[1]),
        .write_data(rx_bank_write_data[1][95:64]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[191:160])
    );

    adm_bank u_bank_a0 (
        .write_clk(rx_gated_clk[2]),
        .write_en(rx_bank_write_en[2]),
        .write_addr(rx_bank_write_addr[2]),
        .write_data(rx_bank_write_data[2][31:0]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[223:192])
    );

    adm_bank u_bank_a1 (
        .write_clk(rx_gated_clk[2]),
        .write_en(rx_bank_write_en[2]),
        .write_addr(rx_bank_write_addr[2]),
        .write_data(rx_bank_write_data[2][63:32]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[255:224])
    );

    adm_bank u_bank_a2 (
        .write_clk(rx_gated_clk[2]),
        .write_en(rx_bank_write_en[2]),
        .write_addr(rx_bank_write_addr[2]),
        .write_data(rx_bank_write_data[2][95:64]),
        .read_clk(read_clk),
        .read_rst_n(core_rst_n),
        .read_en(bank_read_en),
        .read_addr(bank_read_addr),
        .capture_en(bank_capture_en),
        .read_data(bank_read_data[287:256])
    );

    // transmit ports
    logic        tx_column_start;
    logic [3:0]  tx_column_sequence;
    logic        tx_frame_start;
    logic [9:0]  tx_position;
    logic [3:0]  tx_byte;
    logic [2:0]  tx_request_enable;
    logic [2:0]  tx_column_missed;
    logic [15:0] k_tx [3];

    assign k_tx[2] = 16'h0000;

    adm_tx_port u_tx_east (
        .clk(tx_gated_clk[0]),
        .rst_n(tx_core_rst_n[0]),
        .column_valid(column_valid),
        .column_enable(column_enable[0]),
        .column_data(column_data[95:0]),
        .column_position(column_position),
        .column_sequence(column_sequence),
        .k_bytes(k_tx[0]),
        .ref_clk(ref_clk),
        .ref_rst_n(tx_ref_rst_n[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .tx_column_start(tx_column_start),
        .tx_column_sequence(tx_column_sequence),
        .tx_frame_start(tx_frame_start),
        .tx_position(tx_position),
        .tx_byte(tx_byte),
        .request_enable(tx_request_enable[0]),
        .column_missed(tx_column_missed[0]),
        .line_clk(line_tx_clk[0]),
        .line_data(line_tx_data[0]),
        .line_fp(line_tx_fp[0])
    );

    adm_tx_port u_tx_west (
        .clk(tx_gated_clk[1]),
        .rst_n(tx_core_rst_n[1]),
        .column_valid(column_valid),
        .column_enable(column_enable[1]),
        .column_data(column_data[191:96]),
        .column_position(column_position),
        .column_sequence(column_sequence),
        .k_bytes(k_tx[1]),
        .ref_clk(ref_clk),
        .ref_rst_n(tx_ref_rst_n[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .tx_column_start(tx_column_start),
        .tx_column_sequence(tx_column_sequence),
        .tx_frame_start(tx_frame_start),
        .tx_position(tx_position),
        .tx_byte(tx_byte),
        .request_enable(tx_request_enable[1]),
        .column_missed(tx_column_missed[1]),
        .line_clk(line_tx_clk[1]),
        .line_data(line_tx_data[1]),
        .line_fp(line_tx_fp[1])
    );

    adm_tx_port u_tx_drop (
        .clk(tx_gated_clk[2]),
        .rst_n(tx_core_rst_n[2]),
        .column_valid(column_valid),
        .column_enable(column_enable[2]),
        .column_data(column_data[287:192]),
        .column_position(column_position),
        .column_sequence(column_sequence),
        .k_bytes(k_tx[2]),
        .ref_clk(ref_clk),
        .ref_rst_n(tx_ref_rst_n[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .tx_column_start(tx_column_start),
        .tx_column_sequence(tx_column_sequence),
        .tx_frame_start(tx_frame_start),
        .tx_position(tx_position),
        .tx_byte(tx_byte),
        .request_enable(tx_request_enable[2]),
        .column_missed(tx_column_missed[2]),
        .line_clk(line_tx_clk[2]),
        .line_data(line_tx_data[2]),
        .line_fp(line_tx_fp[2])
    );

    // system frame timing
    logic [9:0] tx_offset;
    logic       tx_offset_toggle;

    adm_frame u_frame (
        .ref_clk(ref_clk),
        .ref_rst_n(ref_rst_n),
        .fsync(fsync),
        .tx_offset(tx_offset),
        .tx_offset_toggle(tx_offset_toggle),
        .tx_request_enable(tx_request_enable),
        .request_toggle(request_toggle),
        .request_sequence(request_sequence),
        .request_position(request_position),
        .request_enable(request_enable),
        .tx_column_start(tx_column_start),
        .tx_column_sequence(tx_column_sequence),
        .tx_frame_start(tx_frame_start),
        .tx_position(tx_position),
        .tx_byte(tx_byte)
    );

    // APS engine
    logic [3:0]   node_id;
    logic [3:0]   ring_size_minus_one;
    logic         aps_enable;
    logic [23:0]  wtr_frames;
    logic [7:0]   window_frames;
    logic [15:0]  sd_set;
    logic [15:0]  sd_clear;
    logic [15:0]  sf_set;
    logic [15:0]  sf_clear;
    logic [15:0]  page_map;
    logic [63:0]  ring_map;
    logic [323:0] squelch_table;
    logic [1:0]   aps_state;
    logic         aps_tail_end;
    logic         aps_wtr_running;
    logic [1:0]   side_sf;
    logic [1:0]   side_sd;

    adm_aps #(
        .N_PAGES(N_PAGES)
    ) u_aps (
        .clk(clk),
        .rst_n(core_rst_n),
        .frame_tick(frame_tick),
        .port_in_reset(port_reset[1:0]),
        .loc(rx_loc[1:0]),
        .lof(rx_lof[1:0]),
        .line_ais(rx_line_ais[1:0]),
        .b2_errors_east(rx_b2_errors[0]),
        .b2_errors_west(rx_b2_errors[1]),
        .b2_valid(rx_b2_valid[1:0]),
        .k_east(rx_k_accepted[0]),
        .k_west(rx_k_accepted[1]),
        .node_id(node_id),
        .ring_size_minus_one(ring_size_minus_one),
        .aps_enable(aps_enable),
        .wtr_frames(wtr_frames),
        .window_frames(window_frames),
        .sd_set(sd_set),
        .sd_clear(sd_clear),
        .sf_set(sf_set),
        .sf_clear(sf_clear),
        .page_map(page_map),
        .ring_map(ring_map),
        .squelch_table(squelch_table),
        .state(aps_state),
        .tail_end(aps_tail_end),
        .wtr_running(aps_wtr_running),
        .side_sf(side_sf),
        .side_sd(side_sd),
        .k_tx_east(k_tx[0]),
        .k_tx_west(k_tx[1]),
        .page_select_next(page_select_next),
        .mask_next(mask_next)
    );

    // host interface
    logic        spi_request_toggle;
    logic        spi_request_write;
    logic [6:0]  spi_request_address;
    logic [15:0] spi_request_data;
    logic        spi_response_toggle;
    logic [15:0] spi_response_data;

    adm_spi u_spi (
        .sclk(spi_sclk),
        .cs_n(spi_cs_n),
        .mosi(spi_mosi),
        .miso(spi_miso),
        .chip_rst_n(rst_n),
        .rst_n(spi_rst_n),
        .test_mode(test_mode),
        .request_toggle(spi_request_toggle),
        .request_write(spi_request_write),
        .request_address(spi_request_address),
        .request_data(spi_request_data),
        .response_toggle(spi_response_toggle),
        .response_data(spi_response_data)
    );

    // the read side runs while any port may use it
    assign read_side_running = (port_reset[6:4] != 3'b111) || ((~port_reset[2:0] & ~rx_loc) != 3'b000);
    assign read_clock_enable = read_side_running;

    adm_regs #(
        .N_PAGES(N_PAGES)
    ) u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .regs_clk(regs_clk),
        .regs_clock_enable(regs_clock_enable),
        .spi_request_toggle(spi_request_toggle),
        .spi_request_write(spi_request_write),
        .spi_request_address(spi_request_address),
        .spi_request_data(spi_request_data),
        .spi_response_toggle(spi_response_toggle),
        .spi_response_data(spi_response_data),
        .frame_commit(frame_commit),
        .read_side_running(read_side_running),
        .port_reset(port_reset),
        .tx_clock_enable(tx_clock_enable),
        .tx_offset(tx_offset),
        .tx_offset_toggle(tx_offset_toggle),
        .node_id(node_id),
        .ring_size_minus_one(ring_size_minus_one),
        .aps_enable(aps_enable),
        .wtr_frames(wtr_frames),
        .window_frames(window_frames),
        .sd_set(sd_set),
        .sd_clear(sd_clear),
        .sf_set(sf_set),
        .sf_clear(sf_clear),
        .page_map(page_map),
        .pages(pages),
        .ring_map(ring_map),
        .squelch_table(squelch_table),
        .page_select(page_select),
        .mask(mask),
        .aps_state(aps_state),
        .aps_tail_end(aps_tail_end),
        .aps_wtr_running(aps_wtr_running),
        .side_sf(side_sf),
        .side_sd(side_sd),
        .rx_loc(rx_loc),
        .rx_lof(rx_lof),
        .rx_line_ais(rx_line_ais),
        .rx_line_rdi(rx_line_rdi),
        .rx_slip(rx_slip),
        .rx_k_changed(rx_k_changed[1:0]),
        .k_rx_east(rx_k_accepted[0]),
        .k_rx_west(rx_k_accepted[1]),
        .k_tx_east(k_tx[0]),
        .k_tx_west(k_tx[1]),
        .b2_errors_east(rx_b2_errors[0]),
        .b2_errors_west(rx_b2_errors[1]),
        .b2_errors_add(rx_b2_errors[2]),
        .b2_valid(rx_b2_valid),
        .tx_column_missed(tx_column_missed),
        .irq_n(irq_n)
    );

endmodule
