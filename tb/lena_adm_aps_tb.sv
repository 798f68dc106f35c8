`timescale 1ns / 1ps

module lena_adm_aps_tb;

    localparam real REF_HALF = 6.43;
    localparam real REF_PERIOD = 12.86;
    localparam real FRAME_NS = 125000.0;
    localparam real SPI_HALF = 25.0;
    localparam int FRAME_BYTES = 9720;
    localparam int B2_LAST_BYTE = 360 * 12 + 11;
    localparam int K1_BYTE = 361 * 12;
    localparam int K2_BYTE = 362 * 12;
    localparam int STRETCH_BYTE = 6000;
    localparam int MAX_FRAMES = 80;
    localparam int NO_FRAMING = 32'h7FFFFFFF;

    // position 684 is requested as byte 6 of transmit column 682 is at the pins
    localparam int REQUEST_BYTE = 682 * 12 + 6;

    // the K-bytes of an evaluation are final within 100 clk cycles, read them 10 later
    localparam int FINAL_CYCLES = 110;

    // sweeps
    localparam int NODE_STEPS = 20;
    localparam int NODE_EARLY = 3;
    localparam int SIDE_STEPS = 24;
    localparam real SIDE_FIRST = 36.0;
    localparam real SIDE_STEP = 2.0;
    localparam int EVALUATION_STEPS = 10;
    localparam int EVALUATION_LEAD = 6;

    localparam logic [6:0] ADDR_NODE = 7'h03;
    localparam logic [6:0] ADDR_APS_CONTROL = 7'h04;
    localparam logic [6:0] ADDR_WTR_LOW = 7'h05;
    localparam logic [6:0] ADDR_WTR_HIGH = 7'h06;
    localparam logic [6:0] ADDR_WINDOW = 7'h07;
    localparam logic [6:0] ADDR_SD_SET = 7'h08;
    localparam logic [6:0] ADDR_SD_CLEAR = 7'h09;
    localparam logic [6:0] ADDR_SF_SET = 7'h0A;
    localparam logic [6:0] ADDR_SF_CLEAR = 7'h0B;
    localparam logic [6:0] ADDR_COMMIT = 7'h0D;
    localparam logic [6:0] ADDR_STATUS = 7'h10;
    localparam logic [6:0] ADDR_SIDE_STATUS = 7'h13;
    localparam logic [6:0] ADDR_K_TX_EAST = 7'h16;
    localparam logic [6:0] ADDR_K_TX_WEST = 7'h17;
    localparam logic [6:0] ADDR_STAGE_RING = 7'h38;

    // pins
    logic clk = 1'b0;
    logic ref_clk = 1'b0;
    logic fsync = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b0;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic irq_n;
    logic rx_clk [3];
    logic [7:0] rx_data [3];
    logic rx_fp [3];
    logic [7:0] tx_data [3];
    logic tx_fp [3];
    logic tx_clk [3];

    lena_adm dut (
        .clk(clk),
        .ref_clk(ref_clk),
        .fsync(fsync),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq_n(irq_n),
        .rxe_clk(rx_clk[0]),
        .rxe_data(rx_data[0]),
        .rxe_fp(rx_fp[0]),
        .rxw_clk(rx_clk[1]),
        .rxw_data(rx_data[1]),
        .rxw_fp(rx_fp[1]),
        .rxa_clk(rx_clk[2]),
        .rxa_data(rx_data[2]),
        .rxa_fp(rx_fp[2]),
        .txe_clk(tx_clk[0]),
        .txe_data(tx_data[0]),
        .txe_fp(tx_fp[0]),
        .txw_clk(tx_clk[1]),
        .txw_data(tx_data[1]),
        .txw_fp(tx_fp[1]),
        .txd_clk(tx_clk[2]),
        .txd_data(tx_data[2]),
        .txd_fp(tx_fp[2])
    );

    string test_name;
    real clk_half;
    real clk_period;
    int ref_count = -1;
    int errors = 0;
    int checks = 0;

    // receive lines, index 0 east, 1 west
    int line_first [2];
    bit line_errors [2];
    real line_stretch [2];
    int line_frame [2];
    real line_start [2];

    // transmit frames, index 0 east, 1 west
    int tx_frames [2];
    int tx_frame_edge [2][MAX_FRAMES];
    logic [15:0] tx_k [2][MAX_FRAMES];
    bit tx_k_seen [2][MAX_FRAMES];

    function automatic bit overhead(input int position);
        return position == 0 || position == 1 || position == 2 || position == 90 || position == 91
            || position == 92 || position == 180 || position == 181 || position == 182;
    endfunction

    function automatic real edge_time(input int edge_index);
        return REF_HALF + REF_PERIOD * edge_index;
    endfunction

    // first rising edge of clk at or after t
    function automatic real clk_rise_after(input real t);
        real cycles;
        cycles = $ceil((t - clk_half) / clk_period - 1.0e-6);
        return clk_half + cycles * clk_period;
    endfunction

    function automatic string pair(input logic [15:0] east, input logic [15:0] west);
        return $sformatf("east %02h/%02h west %02h/%02h", east[15:8], east[7:0], west[15:8], west[7:0]);
    endfunction

    function automatic void fail(input string what);
        errors++;
        $display("MISMATCH %s (%0.3f ns, ref edge %0d)", what, $realtime, ref_count);
    endfunction

    task automatic wait_until(input real t);
        if (t < $realtime) begin
            errors++;
            $display("BENCH ERROR access due at %0.3f ns, now %0.3f ns", t, $realtime);
        end else begin
            #(t - $realtime);
        end
    endtask

    // clocks

    task automatic core_clock();
        forever begin
            #(clk_half);
            clk = ~clk;
        end
    endtask

    task automatic reference_clock();
        #(REF_HALF);
        forever begin
            ref_count = ref_count + 1;
            ref_clk = 1'b1;
            #(REF_HALF);
            ref_clk = 1'b0;
            #(REF_HALF);
        end
    endtask

    // Receive line on the phase of ref_clk, zero bytes with B2 correct or, in even frames when line_errors is set,
    // inverted in all 12 STS-1s. Data changes on the falling edge, so it shares the time steps of ref_clk.
    task automatic line(input int side);
        int edge_index;
        int count;
        int frame;
        int byte_index;
        int position;
        int sts;
        bit framed;
        logic [7:0] value;
        logic [7:0] bip_run [12];
        logic [7:0] bip_last [12];

        for (int s = 0; s < 12; s++) begin
            bip_run[s] = 8'h00;
            bip_last[s] = 8'h00;
        end
        rx_clk[side] = 1'b0;
        rx_data[side] = 8'h00;
        rx_fp[side] = 1'b0;
        edge_index = 0;
        framed = 1'b0;
        byte_index = -1;
        frame = -1;
        #(REF_HALF);
        forever begin
            rx_clk[side] = 1'b1;
            if (framed && byte_index == 0) begin
                line_frame[side] = frame;
                line_start[side] = $realtime;
            end
            #(REF_HALF);

            rx_clk[side] = 1'b0;
            edge_index++;
            framed = line_first[side] != NO_FRAMING && edge_index >= line_first[side];
            value = 8'h00;
            if (framed) begin
                count = edge_index - line_first[side];
                frame = count / FRAME_BYTES;
                byte_index = count % FRAME_BYTES;
                position = byte_index / 12;
                sts = byte_index % 12;
                if (byte_index == 0) begin
                    for (int s = 0; s < 12; s++) begin
                        bip_last[s] = bip_run[s];
                        bip_run[s] = 8'h00;
                    end
                end
                if (position == 360) begin
                    value = bip_last[sts] ^ ((line_errors[side] && frame % 2 == 0) ? 8'hFF : 8'h00);
                end
                if (!overhead(position)) begin
                    bip_run[sts] = bip_run[sts] ^ value;
                end
            end
            rx_data[side] = value;
            rx_fp[side] = framed && byte_index == 0;
            #(REF_HALF);

            // phase step of the line clock, in a low phase away from B2
            if (line_stretch[side] != 0.0 && framed && byte_index == STRETCH_BYTE) begin
                #(line_stretch[side]);
                line_stretch[side] = 0.0;
            end
        end
    endtask

    // K-bytes of every transmit frame, taken as the far end samples them, at the falling edge of ref_clk
    task automatic transmit_monitor(input int side);
        int pulse_edge;
        int frame;
        logic [7:0] k1;

        pulse_edge = -1;
        wait (rst_n === 1'b1);
        forever begin
            @(posedge tx_fp[side]);
            if (pulse_edge >= 0 && ref_count != pulse_edge + FRAME_BYTES) begin
                fail($sformatf("port %0d frame pulse %0d edges after the last one", side, ref_count - pulse_edge));
            end
            pulse_edge = ref_count;
            frame = tx_frames[side];
            if (frame < MAX_FRAMES) begin
                tx_frame_edge[side][frame] = ref_count;
            end
            tx_frames[side]++;
            #(REF_HALF + REF_PERIOD * K1_BYTE);
            k1 = tx_data[side];
            #(REF_PERIOD * (K2_BYTE - K1_BYTE));
            if (frame < MAX_FRAMES) begin
                tx_k[side][frame] = {k1, tx_data[side]};
                tx_k_seen[side][frame] = 1'b1;
            end
        end
    endtask

    task automatic wait_transmit_frame(input int frame);
        wait (tx_frames[0] > frame && tx_frames[1] > frame);
    endtask

    task automatic wait_transmit_k(input int frame);
        wait (tx_k_seen[0][frame] && tx_k_seen[1][frame]);
    endtask

    // host

    task automatic spi_frame(input int bits, input logic [31:0] word, output logic [15:0] data);
        data = 16'h0000;
        spi_cs_n = 1'b0;
        spi_mosi = word[bits - 1];
        for (int i = 0; i < bits; i++) begin
            #(SPI_HALF);
            spi_sclk = 1'b1;
            if (i >= 16 && i < 32) begin
                data[31 - i] = spi_miso;
            end
            #(SPI_HALF);
            spi_sclk = 1'b0;
            if (i < bits - 1) begin
                spi_mosi = word[bits - 2 - i];
            end
        end
        #1.0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #50.0;
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] unused;
        spi_frame(24, {8'h00, 1'b0, address, value}, unused);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
        spi_frame(32, {1'b1, address, 24'h000000}, value);
    endtask

    // write whose 24th rising edge of spi_sclk is at t
    task automatic spi_write_at(input logic [6:0] address, input logic [15:0] value, input real t);
        wait_until(t - 47.0 * SPI_HALF);
        spi_write(address, value);
    endtask

    // read whose 8th rising edge, which takes the address, is at t
    task automatic spi_read_at(input logic [6:0] address, output logic [15:0] value, input real t);
        wait_until(t - 15.0 * SPI_HALF);
        spi_read(address, value);
    endtask

    // runs

    task automatic configure_window();
        spi_write(ADDR_WINDOW, 16'd1);
        spi_write(ADDR_SD_SET, 16'd8);
        spi_write(ADDR_SF_SET, 16'd40);
        spi_write(ADDR_SD_CLEAR, 16'd0);
        spi_write(ADDR_SF_CLEAR, 16'd0);
    endtask

    // K_TX_EAST and K_TX_WEST once the evaluation requested at the given time is final
    task automatic read_k_tx(input real request, output logic [15:0] east, output logic [15:0] west);
        real address_edge;
        address_edge = request + FINAL_CYCLES * clk_period;
        if (address_edge < $realtime + 15.0 * SPI_HALF) begin
            address_edge = $realtime + 15.0 * SPI_HALF;
        end
        spi_read_at(ADDR_K_TX_EAST, east, address_edge);
        spi_read(ADDR_K_TX_WEST, west);
    endtask

    // NODE written across the ring walk of one evaluation, and restored before the next
    task automatic node_change();
        localparam logic [15:0] OLD_EAST = 16'h0210;
        localparam logic [15:0] OLD_WEST = 16'h0810;
        localparam logic [15:0] NEW_EAST = 16'h0770;
        localparam logic [15:0] NEW_WEST = 16'h0770;
        localparam string ALLOWED = "east 02/10 west 08/10 or east 07/70 west 07/70";
        int frame;
        int cycle;
        int old_steps;
        int new_steps;
        real request;
        logic [15:0] east;
        logic [15:0] west;
        logic [15:0] sent_east;
        logic [15:0] sent_west;

        // lines trail the system frame by 10 and 40 column-times
        line_first[0] = 129;
        line_first[1] = 489;
        spi_write(ADDR_STAGE_RING, 16'h4321);
        spi_write(ADDR_STAGE_RING + 7'd1, 16'h8765);
        spi_write(ADDR_COMMIT, 16'h0020);
        spi_write(ADDR_NODE, 16'h0071);
        spi_write(ADDR_APS_CONTROL, 16'h0001);

        // idle as node 1 in a ring of 8
        wait_transmit_frame(0);
        request = edge_time(tx_frame_edge[0][0] + REQUEST_BYTE);
        read_k_tx(request, east, west);
        wait_transmit_k(1);
        checks++;
        if (east !== OLD_EAST || west !== OLD_WEST || tx_k[0][1] !== OLD_EAST || tx_k[1][1] !== OLD_WEST) begin
            fail($sformatf("idle before the sweep: K_TX %s, transmit frame 1 %s, expected east 02/10 west 08/10",
                           pair(east, west), pair(tx_k[0][1], tx_k[1][1])));
        end

        old_steps = 0;
        new_steps = 0;
        for (int step = 0; step < NODE_STEPS; step++) begin
            frame = 1 + 2 * step;
            cycle = step - NODE_EARLY;
            wait_transmit_frame(frame);
            request = edge_time(tx_frame_edge[0][frame] + REQUEST_BYTE);

            // 24th edge in the middle of a clk cycle, the given number of cycles from the first one after the request
            spi_write_at(ADDR_NODE, 16'h0037, clk_rise_after(request) + (cycle - 0.5) * clk_period);
            read_k_tx(request, east, west);
            spi_write(ADDR_NODE, 16'h0071);

            wait_transmit_k(frame + 1);
            sent_east = tx_k[0][frame + 1];
            sent_west = tx_k[1][frame + 1];
            checks++;
            if (east === OLD_EAST && west === OLD_WEST) begin
                old_steps++;
            end else if (east === NEW_EAST && west === NEW_WEST) begin
                new_steps++;
            end else begin
                fail($sformatf("NODE written %0d cycles after the request: K_TX %s, expected %s", cycle,
                               pair(east, west), ALLOWED));
            end
            if (!((sent_east === OLD_EAST && sent_west === OLD_WEST)
                  || (sent_east === NEW_EAST && sent_west === NEW_WEST))) begin
                fail($sformatf("NODE written %0d cycles after the request: transmit frame %0d %s, expected %s",
                               cycle, frame + 1, pair(sent_east, sent_west), ALLOWED));
            end else if (sent_east !== east || sent_west !== west) begin
                fail($sformatf("NODE written %0d cycles after the request: transmit frame %0d %s, K_TX %s", cycle,
                               frame + 1, pair(sent_east, sent_west), pair(east, west)));
            end

            // evaluation after the restore
            wait_transmit_k(frame + 2);
            checks++;
            if (tx_k[0][frame + 2] !== OLD_EAST || tx_k[1][frame + 2] !== OLD_WEST) begin
                fail($sformatf("NODE restored after the write at %0d cycles: transmit frame %0d %s, expected %s", cycle,
                               frame + 2, pair(tx_k[0][frame + 2], tx_k[1][frame + 2]), "east 02/10 west 08/10"));
            end
        end
        $display("sweep: %0d evaluations with the old NODE, %0d with the new one", old_steps, new_steps);
        if (old_steps == 0 || new_steps == 0) begin
            errors++;
            $display("BENCH ERROR the sweep did not cross the evaluation");
        end
    endtask

    // SIDE_STATUS sampled across the B2 check of each side, 2 ns later at every checked frame
    task automatic window_end();
        localparam logic [15:0] SIDE_BITS [2] = '{16'h0003, 16'h000C};
        localparam string SIDE_NAME [2] = '{"east", "west"};
        int frame;
        int old_reads [2];
        int new_reads [2];
        real offset;
        logic [15:0] value;
        logic [15:0] own;
        logic [15:0] other;
        logic [15:0] other_expected;

        // east trails the system frame by 10 column-times, west by 100
        line_first[0] = 129;
        line_first[1] = 1209;
        line_errors[0] = 1'b1;
        line_errors[1] = 1'b1;
        configure_window();

        // frame 0 aligns, frame 1 is checked clean, even frames from 2 on declare SD and SF
        for (int side = 0; side < 2; side++) begin
            old_reads[side] = 0;
            new_reads[side] = 0;
        end
        for (int step = 0; step < SIDE_STEPS; step++) begin
            frame = 2 + step;
            offset = SIDE_FIRST + SIDE_STEP * step;
            for (int side = 0; side < 2; side++) begin
                wait (line_frame[side] >= frame);
                if (line_frame[side] != frame) begin
                    errors++;
                    $display("BENCH ERROR %s frame %0d passed before its read", SIDE_NAME[side], frame);
                end
                spi_read_at(ADDR_SIDE_STATUS, value, line_start[side] + REF_PERIOD * B2_LAST_BYTE + offset);
                checks++;
                own = value & SIDE_BITS[side];
                other = value & SIDE_BITS[1 - side];
                // west checks after east in each frame
                other_expected = (side == 0 ? frame - 1 : frame) % 2 == 0 ? SIDE_BITS[1 - side] : 16'h0000;
                if (own != 16'h0000 && own != SIDE_BITS[side]) begin
                    fail($sformatf("%s B2 check of frame %0d, address taken %0.1f ns after B2: SIDE_STATUS %04h, %s",
                                   SIDE_NAME[side], frame, offset, value, "SF and SD of that side differ"));
                end else if (other != other_expected || (value & 16'hFFF0) != 16'h0000) begin
                    fail($sformatf("%s B2 check of frame %0d: SIDE_STATUS %04h, expected %04h for %s and no RDI-L",
                                   SIDE_NAME[side], frame, value, other_expected, SIDE_NAME[1 - side]));
                end
                if (own == (frame % 2 == 0 ? SIDE_BITS[side] : 16'h0000)) begin
                    new_reads[side]++;
                end else if (own == (frame % 2 == 0 ? 16'h0000 : SIDE_BITS[side])) begin
                    old_reads[side]++;
                end
            end

            // both sides settled
            wait_until(line_start[1] + REF_PERIOD * B2_LAST_BYTE + 10000.0);
            spi_read(ADDR_SIDE_STATUS, value);
            checks++;
            if (value !== (frame % 2 == 0 ? 16'h000F : 16'h0000)) begin
                fail($sformatf("SIDE_STATUS between the checks of frames %0d and %0d: %04h, expected %04h", frame,
                               frame + 1, value, frame % 2 == 0 ? 16'h000F : 16'h0000));
            end
        end
        for (int side = 0; side < 2; side++) begin
            $display("%s sweep: %0d reads before the change, %0d after", SIDE_NAME[side], old_reads[side],
                     new_reads[side]);
            if (old_reads[side] == 0 || new_reads[side] == 0) begin
                errors++;
                $display("BENCH ERROR the %s sweep did not cross the change", SIDE_NAME[side]);
            end
        end
    endtask

    // east B2 check moved across the evaluation one clk cycle at a time, with a declare and a clear at each phase
    task automatic window_evaluation();
        localparam logic [15:0] IDLE_EAST = 16'h0530;
        localparam logic [15:0] IDLE_WEST = 16'h0130;
        localparam logic [15:0] SF_EAST = 16'hB532;
        localparam logic [15:0] SF_WEST = 16'hB53A;
        localparam string ALLOWED = "east 05/30 west 01/30 or east B5/32 west B5/3A";
        int frame;
        int idle_frames;
        int switch_frames;
        real request;
        logic [15:0] east;
        logic [15:0] west;
        logic [15:0] sent_east;
        logic [15:0] sent_west;
        logic [15:0] status;

        // west trails the system frame by 10 column-times
        line_first[1] = 129;
        spi_write(ADDR_STAGE_RING, 16'h7531);
        spi_write(ADDR_COMMIT, 16'h0020);
        spi_write(ADDR_NODE, 16'h0033);
        spi_write(ADDR_WTR_LOW, 16'h0000);
        spi_write(ADDR_WTR_HIGH, 16'h0000);
        configure_window();

        // East frame j has its last B2 byte EVALUATION_LEAD edges before the request of evaluation j, so it leads
        // the system frame by 361 column-times and slips.
        wait_transmit_frame(0);
        line_errors[0] = 1'b1;
        line_first[0] = tx_frame_edge[0][0] + REQUEST_BYTE - B2_LAST_BYTE - EVALUATION_LEAD;

        idle_frames = 0;
        switch_frames = 0;
        for (int evaluation = 0; evaluation < 2 * EVALUATION_STEPS + 2; evaluation++) begin
            // one clk cycle later after each clear
            if (evaluation % 2 == 1 && evaluation > 1) begin
                wait (line_frame[0] >= evaluation);
                if (line_frame[0] != evaluation) begin
                    errors++;
                    $display("BENCH ERROR east frame %0d passed before its clock step", evaluation);
                end
                line_stretch[0] = clk_period;
            end
            wait_transmit_frame(evaluation);
            request = edge_time(tx_frame_edge[0][evaluation] + REQUEST_BYTE);
            read_k_tx(request, east, west);
            if (evaluation == 1) begin
                spi_read(ADDR_STATUS, status);
                checks++;
                if ((status & 16'h00FF) !== 16'h0008) begin
                    fail($sformatf("STATUS %04h, expected SLIP east alone in bits 7 to 0", status));
                end
            end

            frame = evaluation + 1;
            wait_transmit_k(frame);
            sent_east = tx_k[0][frame];
            sent_west = tx_k[1][frame];
            checks++;
            if (sent_east[15:12] == 4'b1000 || sent_west[15:12] == 4'b1000) begin
                fail($sformatf("transmit frame %0d sends SD-R: %s, expected %s", frame, pair(sent_east, sent_west),
                               ALLOWED));
            end else if (sent_east === IDLE_EAST && sent_west === IDLE_WEST) begin
                idle_frames++;
            end else if (sent_east === SF_EAST && sent_west === SF_WEST) begin
                switch_frames++;
            end else begin
                fail($sformatf("transmit frame %0d: %s, expected %s", frame, pair(sent_east, sent_west), ALLOWED));
            end
            if (sent_east !== east || sent_west !== west) begin
                fail($sformatf("transmit frame %0d: %s, K_TX %s", frame, pair(sent_east, sent_west),
                               pair(east, west)));
            end
        end
        $display("sweep: %0d frames idle, %0d switched east on SF", idle_frames, switch_frames);
        if (idle_frames == 0 || switch_frames == 0) begin
            errors++;
            $display("BENCH ERROR the sweep did not give both states");
        end
    endtask

    task automatic watchdog(input int frames);
        #(FRAME_NS * frames);
        $display("BENCH ERROR watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        real period;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "node_change";
        end
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 7.518;
        end
        // whole picoseconds, so the edges of clk can be computed ahead
        clk_half = $floor(period * 500.0 + 0.5) / 1000.0;
        clk_period = 2.0 * clk_half;
        rx_clk[2] = 1'b0;
        rx_data[2] = 8'h00;
        rx_fp[2] = 1'b0;
        for (int side = 0; side < 2; side++) begin
            line_first[side] = NO_FRAMING;
            line_errors[side] = 1'b0;
            line_stretch[side] = 0.0;
            line_frame[side] = -1;
            line_start[side] = 0.0;
            tx_frames[side] = 0;
            for (int f = 0; f < MAX_FRAMES; f++) begin
                tx_k_seen[side][f] = 1'b0;
            end
        end
        $display("run %s", test_name);

        fork
            core_clock();
            reference_clock();
            line(0);
            line(1);
            transmit_monitor(0);
            transmit_monitor(1);
            watchdog(2 * NODE_STEPS + 8);
        join_none

        // Both pins fall at 1 ns so that the asynchronous resets act on every register whatever its start value, the
        // SPI shift logic included.
        #1.0;
        rst_n = 1'b0;
        spi_cs_n = 1'b1;
        #99.0;
        rst_n = 1'b1;

        case (test_name)
            "node_change": node_change();
            "window_end": window_end();
            "window_evaluation": window_evaluation();
            default: begin
                errors++;
                $display("BENCH ERROR no run named %s", test_name);
            end
        endcase

        $display("%0d checks", checks);
        if (errors != 0) begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
