module adm_aps #(
    parameter int N_PAGES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         frame_tick,
    input  logic [1:0]   port_in_reset,
    input  logic [1:0]   loc,
    input  logic [1:0]   lof,
    input  logic [1:0]   line_ais,
    input  logic [6:0]   b2_errors_east,
    input  logic [6:0]   b2_errors_west,
    input  logic [1:0]   b2_valid,
    input  logic [15:0]  k_east,
    input  logic [15:0]  k_west,
    input  logic [3:0]   node_id,
    input  logic [3:0]   ring_size_minus_one,
    input  logic         aps_enable,
    input  logic [23:0]  wtr_frames,
    input  logic [7:0]   window_frames,
    input  logic [15:0]  sd_set,
    input  logic [15:0]  sd_clear,
    input  logic [15:0]  sf_set,
    input  logic [15:0]  sf_clear,
    input  logic [15:0]  page_map,
    input  logic [63:0]  ring_map,
    input  logic [323:0] squelch_table,
    output logic [1:0]   state,
    output logic         tail_end,
    output logic         wtr_running,
    output logic [1:0]   side_sf,
    output logic [1:0]   side_sd,
    output logic [15:0]  k_tx_east,
    output logic [15:0]  k_tx_west,
    output logic [2:0]   page_select_next,
    output logic [35:0]  mask_next
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] SWITCH_EAST = 2'd1;
    localparam logic [1:0] SWITCH_WEST = 2'd2;
    localparam logic [1:0] PASS = 2'd3;

    localparam logic [3:0] REQUEST_SF = 4'b1011;
    localparam logic [3:0] REQUEST_SD = 4'b1000;
    localparam logic [3:0] REQUEST_WTR = 4'b0011;
    localparam logic [3:0] REQUEST_NR = 4'b0000;

    localparam logic [2:0] STATUS_IDLE = 3'b000;
    localparam logic [2:0] STATUS_SWITCHED = 3'b010;

    logic [1:0]  state_q;
    logic        tail_q;
    logic        wtr_running_q;
    logic [23:0] wtr_timer_q;
    logic [3:0]  code_q;
    logic        far_known_q;
    logic [3:0]  far_end_q;
    logic [15:0] k_tx_east_q;
    logic [15:0] k_tx_west_q;
    logic [2:0]  page_q;

    // B2 windows, index 0 east, 1 west
    logic [1:0] window_sf;
    logic [1:0] window_sd;

    adm_aps_monitor u_monitor_east (
        .clk(clk),
        .rst_n(rst_n),
        .restart(port_in_reset[0]),
        .b2_errors(b2_errors_east),
        .b2_valid(b2_valid[0]),
        .window_frames(window_frames),
        .sd_set(sd_set),
        .sd_clear(sd_clear),
        .sf_set(sf_set),
        .sf_clear(sf_clear),
        .sf(window_sf[0]),
        .sd(window_sd[0])
    );

    adm_aps_monitor u_monitor_west (
        .clk(clk),
        .rst_n(rst_n),
        .restart(port_in_reset[1]),
        .b2_errors(b2_errors_west),
        .b2_valid(b2_valid[1]),
        .window_frames(window_frames),
        .sd_set(sd_set),
        .sd_clear(sd_clear),
        .sf_set(sf_set),
        .sf_clear(sf_clear),
        .sf(window_sf[1]),
        .sd(window_sd[1])
    );

    // local requests, SF over SD, east wins a tie
    logic [1:0] local_sf;
    logic [1:0] local_sd;
    logic       local_request;
    logic       local_west;
    logic [3:0] local_code;

    assign local_sf = window_sf | port_in_reset | loc | lof | line_ais;
    assign local_sd = window_sd;
    assign local_request = |(local_sf | local_sd);
    assign local_west = (local_sf[1] && !local_sf[0]) || (local_sd[1] && !local_sf[0] && !local_sd[0]);
    assign local_code = (local_west ? local_sf[1] : local_sf[0]) ? REQUEST_SF : REQUEST_SD;

    // received ring requests
    logic [15:0] k_received [2];
    logic [3:0]  rx_request [2];
    logic [3:0]  rx_destination [2];
    logic [3:0]  rx_source [2];
    logic [1:0]  rx_priority [2];
    logic [1:0]  rx_long;
    logic [1:0]  ring_code;
    logic [1:0]  ring_request;
    logic [1:0]  to_node;
    logic [1:0]  followable;
    logic [1:0]  for_other_node;

    assign k_received[0] = k_east;
    assign k_received[1] = k_west;

    for (genvar side = 0; side < 2; side++) begin : g_side
        assign rx_request[side] = k_received[side][15:12];
        assign rx_source[side] = k_received[side][7:4];
        assign rx_long[side] = k_received[side][3];
        assign rx_destination[side] = k_received[side][11:8];
        assign ring_code[side] = (rx_request[side] == REQUEST_SF) || (rx_request[side] == REQUEST_SD)
            || (rx_request[side] == REQUEST_WTR);
        // own requests back from around the ring are dropped, so pass-through nodes cannot keep them alive
        assign ring_request[side] = ring_code[side] && (rx_source[side] != node_id);
        assign to_node[side] = ring_request[side] && (rx_destination[side] == node_id);
        assign for_other_node[side] = ring_request[side] && !to_node[side];
        // SF-R 3, SD-R 2, WTR 1
        assign rx_priority[side] = {rx_request[side][3], rx_request[side][0]};
        // a WTR only keeps a tail end in place, so a tail end's echo of it never starts a switch
        assign followable[side] = to_node[side] && (rx_request[side] != REQUEST_WTR || tail_q);
    end

    // tail end follows the higher request, then the short path, then east
    logic west_first;
    logic follow_west;
    logic tail_toward_west;

    assign west_first = (rx_priority[1] > rx_priority[0])
        || (rx_priority[1] == rx_priority[0] && !rx_long[1] && rx_long[0]);
    assign follow_west = followable[1] && (!followable[0] || west_first);
    assign tail_toward_west = follow_west ^ rx_long[follow_west];

    // head end: far end from a long-path request on the other side, for any destination
    logic switching;
    logic toward_west;
    logic head_switched;
    logic head_west;
    logic head_far_known;
    logic wtr_expired;
    logic wtr_rule;

    assign head_switched = switching && !tail_q;
    assign switching = state_q[0] ^ state_q[1];
    assign toward_west = state_q[1];
    assign head_west = local_request ? local_west : state_q[1];
    assign head_far_known = ring_request[!head_west] && rx_long[!head_west];
    assign wtr_expired = wtr_running_q ? (wtr_timer_q[23:1] == '0) : (wtr_frames == '0);
    assign wtr_rule = aps_enable && !local_request && head_switched;

    // state rules, first that applies
    logic [1:0] state_next;
    logic       tail_next;
    logic       wtr_running_next;
    logic [3:0] code_next;
    logic       far_known_next;
    logic [3:0] far_end_next;

    always_comb begin
        state_next = IDLE;
        tail_next = 1'b0;
        wtr_running_next = 1'b0;
        code_next = REQUEST_NR;
        far_known_next = head_far_known;
        far_end_next = rx_source[!head_west];
        if (!aps_enable) begin
            state_next = IDLE;
        end else if (local_request) begin
            state_next = local_west ? SWITCH_WEST : SWITCH_EAST;
            code_next = local_code;
        end else if (head_switched) begin
            if (!wtr_expired) begin
                state_next = state_q;
                wtr_running_next = 1'b1;
                code_next = REQUEST_WTR;
            end
        end else if (|followable) begin
            state_next = tail_toward_west ? SWITCH_WEST : SWITCH_EAST;
            tail_next = 1'b1;
            code_next = rx_request[follow_west];
            far_known_next = 1'b1;
            far_end_next = rx_source[follow_west];
        end else if (|for_other_node) begin
            state_next = PASS;
        end
    end

    // NODE as taken at the evaluation, for the walk and the K-bytes that follow it
    logic [3:0] node_held_q;
    logic [3:0] ring_size_held_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            node_held_q <= '0;
            ring_size_held_q <= '0;
        end else if (frame_tick) begin
            node_held_q <= node_id;
            ring_size_held_q <= ring_size_minus_one;
        end
    end

    // ring walk and squelch mask
    logic [3:0] east_neighbour;
    logic [3:0] west_neighbour;
    logic       neighbours_ready;

    adm_aps_squelch u_squelch (
        .clk(clk),
        .rst_n(rst_n),
        .start(frame_tick),
        .node_id(node_held_q),
        .ring_size_minus_one(ring_size_held_q),
        .ring_map(ring_map),
        .squelch_table(squelch_table),
        .switching(switching),
        .toward_west(toward_west),
        .far_end_known(far_known_q),
        .far_end(far_end_q),
        .east_neighbour(east_neighbour),
        .west_neighbour(west_neighbour),
        .neighbours_ready(neighbours_ready),
        .mask(mask_next)
    );

    // K-bytes sent once the neighbours are known
    logic [3:0]  switch_destination;
    logic [3:0]  east_destination;
    logic [3:0]  west_destination;
    logic [2:0]  status_next;
    logic [15:0] k_east_next;
    logic [15:0] k_west_next;

    assign switch_destination = tail_q ? far_end_q : (toward_west ? west_neighbour : east_neighbour);
    assign east_destination = switching ? switch_destination : east_neighbour;
    assign west_destination = switching ? switch_destination : west_neighbour;
    assign status_next = switching ? STATUS_SWITCHED : STATUS_IDLE;
    assign k_east_next = {code_q, east_destination, node_held_q, switching && toward_west, status_next};
    assign k_west_next = {code_q, west_destination, node_held_q, switching && !toward_west, status_next};

    // page of the state, clipped to the last page
    logic [2:0] page_field;
    logic [2:0] page_clipped;

    assign page_field = page_map[4 * state_q +: 3];
    assign page_clipped = ({1'b0, page_field} >= 4'(N_PAGES)) ? 3'(N_PAGES - 1) : page_field;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            tail_q <= 1'b0;
            wtr_running_q <= 1'b0;
            wtr_timer_q <= '0;
            code_q <= REQUEST_NR;
            far_known_q <= 1'b0;
            far_end_q <= '0;
            k_tx_east_q <= '0;
            k_tx_west_q <= '0;
            page_q <= '0;
        end else begin
            if (frame_tick) begin
                state_q <= state_next;
                tail_q <= tail_next;
                wtr_running_q <= wtr_running_next;
                code_q <= code_next;
                far_known_q <= far_known_next;
                far_end_q <= far_end_next;
            end

            if (frame_tick && wtr_rule) begin
                wtr_timer_q <= wtr_running_q ? wtr_timer_q - 24'd1 : wtr_frames;
            end

            // pass-through copies the pairs accepted at the evaluation
            if (frame_tick && state_next == PASS) begin
                k_tx_east_q <= k_west;
                k_tx_west_q <= k_east;
            end else if (neighbours_ready && state_q != PASS) begin
                k_tx_east_q <= k_east_next;
                k_tx_west_q <= k_west_next;
            end

            if (neighbours_ready) begin
                page_q <= page_clipped;
            end
        end
    end

    assign state = state_q;
    assign tail_end = tail_q;
    assign wtr_running = wtr_running_q;
    assign side_sf = local_sf;
    assign side_sd = local_sd;
    assign k_tx_east = k_tx_east_q;
    assign k_tx_west = k_tx_west_q;
    assign page_select_next = page_q;

endmodule
