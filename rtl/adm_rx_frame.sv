module adm_rx_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [7:0]  in_data,
    input  logic        in_fp,
    input  logic        loss,

    output logic        aligned,
    output logic        lof,
    output logic        restart,
    output logic [9:0]  position,
    output logic        byte_valid,
    output logic [7:0]  byte_data,
    output logic        column_end,

    output logic [15:0] k_accepted,
    output logic        k_changed,
    output logic        line_ais,
    output logic        line_rdi,
    output logic [6:0]  b2_errors,
    output logic        b2_valid
);

    // byte count, STS-1 and position of the next byte
    logic [3:0] sts_q;
    logic [9:0] position_q;
    logic       aligned_q;
    logic       lof_q;
    logic       last_bad_q;
    logic       expected_start;
    logic       good_event;
    logic       bad_event;
    logic       accept;

    assign expected_start = (sts_q == 4'd0) && (position_q == 10'd0);
    assign accept = in_valid && (aligned_q || in_fp);
    assign good_event = in_valid && in_fp && aligned_q && expected_start;
    assign restart = in_valid && in_fp && !(aligned_q && expected_start);

    // an unaligned port keeps counting, so a stream without pulses also raises LOF
    assign bad_event = in_valid && (aligned_q ? (in_fp != expected_start) : (!in_fp && expected_start));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_q <= 4'd1;
            position_q <= '0;
        end else if (loss || (in_valid && in_fp)) begin
            sts_q <= 4'd1;
            position_q <= '0;
        end else if (in_valid) begin
            if (sts_q == 4'd11) begin
                sts_q <= '0;
                position_q <= (position_q == 10'd809) ? 10'd0 : position_q + 10'd1;
            end else begin
                sts_q <= sts_q + 4'd1;
            end
        end
    end

    // alignment and loss of frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_q <= 1'b0;
            lof_q <= 1'b0;
            last_bad_q <= 1'b0;
        end else begin
            if (loss) begin
                aligned_q <= 1'b0;
            end else if (in_valid && in_fp) begin
                aligned_q <= 1'b1;
            end

            if (bad_event) begin
                last_bad_q <= 1'b1;
                if (last_bad_q) begin
                    lof_q <= 1'b1;
                end
            end else if (good_event) begin
                last_bad_q <= 1'b0;
                if (!last_bad_q) begin
                    lof_q <= 1'b0;
                end
            end
        end
    end

    assign aligned = aligned_q;
    assign lof = lof_q;
    assign position = position_q;

    // accepted byte with its place in the frame
    logic       byte_valid_q;
    logic [7:0] byte_data_q;
    logic       byte_start_q;
    logic       byte_restart_q;
    logic       byte_overhead_q;
    logic       byte_fresh_q;
    logic [3:0] byte_sts_q;
    logic       byte_b2_q;
    logic       byte_k1_q;
    logic       byte_k2_q;
    logic       overhead;

    assign overhead = (position_q == 10'd0) || (position_q == 10'd1) || (position_q == 10'd2)
                   || (position_q == 10'd90) || (position_q == 10'd91) || (position_q == 10'd92)
                   || (position_q == 10'd180) || (position_q == 10'd181) || (position_q == 10'd182);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid_q <= 1'b0;
            byte_data_q <= '0;
            byte_start_q <= 1'b0;
            byte_restart_q <= 1'b0;
            byte_overhead_q <= 1'b0;
            byte_fresh_q <= 1'b0;
            byte_sts_q <= '0;
            byte_b2_q <= 1'b0;
            byte_k1_q <= 1'b0;
            byte_k2_q <= 1'b0;
        end else begin
            byte_valid_q <= accept;
            byte_data_q <= in_data;
            byte_start_q <= in_fp || expected_start;
            byte_restart_q <= restart;
            byte_overhead_q <= in_fp || overhead;
            byte_fresh_q <= !in_fp && (position_q == 10'd3);
            byte_sts_q <= in_fp ? 4'd0 : sts_q;
            byte_b2_q <= !in_fp && (position_q == 10'd360);
            byte_k1_q <= !in_fp && (position_q == 10'd361) && (sts_q == 4'd0);
            byte_k2_q <= !in_fp && (position_q == 10'd362) && (sts_q == 4'd0);
        end
    end

    assign byte_valid = byte_valid_q;
    assign byte_data = byte_data_q;
    assign column_end = byte_valid_q && (byte_sts_q == 4'd11);

    // B2, one BIP-8 lane per STS-1, rotated so that the head byte is the current STS-1
    // Each lane restarts at position 3, its first byte after the section overhead, so the frame start only
    // has to copy the finished parity.
    logic [95:0] parity_q;
    logic [95:0] parity_last_q;
    logic        check_q;
    logic [3:0]  error_weight_q;
    logic        error_add_q;
    logic        error_end_q;
    logic [6:0]  error_count_q;
    logic        b2_valid_q;
    logic [7:0]  parity_head;
    logic [7:0]  error_bits;
    logic [3:0]  error_weight;

    assign parity_head = byte_fresh_q ? byte_data_q : byte_overhead_q ? parity_q[7:0] : parity_q[7:0] ^ byte_data_q;
    assign error_bits = byte_data_q ^ parity_last_q[8 * byte_sts_q +: 8];
    assign error_weight = 4'(error_bits[0]) + 4'(error_bits[1]) + 4'(error_bits[2]) + 4'(error_bits[3])
                        + 4'(error_bits[4]) + 4'(error_bits[5]) + 4'(error_bits[6]) + 4'(error_bits[7]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_q <= '0;
            check_q <= 1'b0;
            error_weight_q <= '0;
            error_add_q <= 1'b0;
            error_end_q <= 1'b0;
            error_count_q <= '0;
            b2_valid_q <= 1'b0;
        end else begin
            error_weight_q <= error_weight;
            error_add_q <= byte_valid_q && byte_b2_q;
            error_end_q <= column_end && byte_b2_q && check_q;
            b2_valid_q <= error_end_q;

            if (byte_valid_q) begin
                parity_q <= {parity_head, parity_q[95:8]};
                if (byte_start_q) begin
                    check_q <= !byte_restart_q;
                end
            end

            if (byte_valid_q && byte_start_q) begin
                error_count_q <= '0;
            end else if (error_add_q) begin
                error_count_q <= error_count_q + 7'(error_weight_q);
            end
        end
    end

    // the finished parity loads once a frame, behind a gate of its own
    logic parity_clk;

    adm_clock_gate u_cg_parity (
        .clk(clk),
        .enable(byte_valid_q && byte_start_q),
        .scan_en(scan_en),
        .gated_clk(parity_clk)
    );

    always_ff @(posedge parity_clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_last_q <= '0;
        end else begin
            parity_last_q <= parity_q;
        end
    end

    assign b2_errors = error_count_q;
    assign b2_valid = b2_valid_q;

    // K1/K2 accepted after three identical frames
    logic [15:0] k_last_q;
    logic        k1_match_q;
    logic [1:0]  k_repeat_q;
    logic [15:0] k_accepted_q;
    logic        k_changed_q;
    logic        k_same;
    logic [1:0]  k_repeat_next;

    assign k_same = k1_match_q && (byte_data_q == k_last_q[7:0]) && (k_repeat_q != 2'd0);
    assign k_repeat_next = !k_same ? 2'd1 : (k_repeat_q == 2'd3) ? 2'd3 : k_repeat_q + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_last_q <= '0;
            k1_match_q <= 1'b0;
            k_repeat_q <= '0;
            k_accepted_q <= '0;
            k_changed_q <= 1'b0;
        end else begin
            k_changed_q <= 1'b0;
            if (byte_valid_q && byte_k1_q) begin
                k1_match_q <= (byte_data_q == k_last_q[15:8]);
                k_last_q[15:8] <= byte_data_q;
            end else if (byte_valid_q && byte_k2_q) begin
                k_last_q[7:0] <= byte_data_q;
                k_repeat_q <= k_repeat_next;
                if (k_repeat_next == 2'd3 && {k_last_q[15:8], byte_data_q} != k_accepted_q) begin
                    k_accepted_q <= {k_last_q[15:8], byte_data_q};
                    k_changed_q <= 1'b1;
                end
            end

            // a new alignment starts the filter again
            if (loss || restart) begin
                k_repeat_q <= '0;
            end
        end
    end

    assign k_accepted = k_accepted_q;
    assign k_changed = k_changed_q;
    assign line_ais = (k_accepted_q[2:0] == 3'b111);
    assign line_rdi = (k_accepted_q[2:0] == 3'b110);

endmodule
