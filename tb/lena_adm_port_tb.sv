`timescale 1ns / 1ps

module lena_adm_port_tb;

    localparam real REF_HALF = 6.43;
    localparam real REF_PERIOD = 12.86;
    localparam int FRAME_BYTES = 9720;
    localparam int FRAME_COLUMNS = 810;
    localparam int REPORT_LIMIT = 40;
    localparam int MAX_RESTARTS = 256;
    localparam int MAX_WRITES = 160;

    // register addresses
    localparam logic [6:0] PORT_RESET = 7'h01;
    localparam logic [6:0] TX_OFFSET = 7'h02;
    localparam logic [6:0] NODE = 7'h03;
    localparam logic [6:0] APS_CONTROL = 7'h04;
    localparam logic [6:0] COMMIT = 7'h0D;
    localparam logic [6:0] STATUS = 7'h10;
    localparam logic [6:0] TX_EVENT = 7'h1E;
    localparam logic [6:0] STAGE_PAGE = 7'h20;

    // expected stream flags
    localparam byte ZERO_ALLOWED = 8'h01;
    localparam byte BLANK = 8'h02;
    localparam byte PAGE_LIVE = 8'h04;
    localparam byte K_LIVE = 8'h08;
    localparam byte AIS_EAST = 8'h10;
    localparam byte AIS_WEST = 8'h20;
    localparam byte AIS_ADD = 8'h40;

    // pins
    logic clk = 1'b0;
    logic ref_clk = 1'b0;
    logic fsync = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic rx_clk [3];
    logic [7:0] rx_data [3];
    logic rx_fp [3];
    wire spi_miso;
    wire irq_n;
    wire [7:0] tx_data [3];
    wire tx_fp [3];
    wire tx_clk [3];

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
    int errors = 0;
    int ref_count = -1;
    real ref_rise_ns = -100.0;
    real ref_fall_ns = -100.0;
    int system_start = 12;
    int end_edge = 0;

    function automatic real edge_ns(input int edge_index);
        return REF_HALF + REF_PERIOD * edge_index;
    endfunction

    function automatic int edge_after(input real time_ns);
        return int'($ceil((time_ns - REF_HALF) / REF_PERIOD));
    endfunction

    function automatic int wrap(input int value, input int size);
        return ((value % size) + size) % size;
    endfunction

    function automatic bit overhead(input int position);
        return position == 0 || position == 1 || position == 2 || position == 90 || position == 91
            || position == 92 || position == 180 || position == 181 || position == 182;
    endfunction

    // failed check, printed up to the limit
    function automatic bit failure();
        errors++;
        return errors <= REPORT_LIMIT;
    endfunction

    function automatic void report(input string text);
        $display("FAIL %0.3f ns (ref edge %0d): %s", $realtime, ref_count, text);
    endfunction

    // clocks

    real clk_period = 7.518;
    real clk_first_ns = 3.759;
    real hold_from_ns = 1.0e12;
    real hold_to_ns = 1.0e12;

    // no rising edge of clk whose high phase reaches into the hold, and the first one after it at its end
    task automatic core_clock();
        real next;
        next = clk_first_ns;
        forever begin
            if (next + clk_period / 2.0 > hold_from_ns && next < hold_to_ns) begin
                next = hold_to_ns;
            end
            #(next - $realtime);
            clk = 1'b1;
            #(clk_period / 2.0);
            clk = 1'b0;
            next = next + clk_period;
        end
    endtask

    task automatic reference_clock();
        #(REF_HALF);
        forever begin
            ref_count++;
            ref_rise_ns = $realtime;
            ref_clk = 1'b1;
            #(REF_HALF);
            ref_fall_ns = $realtime;
            ref_clk = 1'b0;
            #(REF_HALF);
        end
    endtask

    task automatic wait_edge(input int edge_index);
        while (ref_count < edge_index) begin
            @(posedge ref_clk);
        end
    endtask

    // receive lines

    // the line clocks rise with the samples of the transmit pins, 1 ns after ref_clk, which keeps the number of
    // distinct event times, and so the run time, low
    localparam real RX_PHASE = 1.0;
    int rx_start [3];

    // never 0x00 or 0xFF, so a slot byte is told apart from a missed column and from AIS-P
    function automatic logic [7:0] payload(input int port, input int sts, input int position);
        return 8'((37 * position + 11 * sts + 101 * port) % 254 + 1);
    endfunction

    // byte 0 of a frame at edge rx_start and data changing with the falling edge of the line clock; B2 is sent
    // correct, K1 and K2 as 0x00
    task automatic receive_stream(input int port);
        int edge_index;
        int byte_index;
        int position;
        int sts;
        logic [7:0] value;
        logic [7:0] parity [12];
        logic [7:0] parity_last [12];

        for (int s = 0; s < 12; s++) begin
            parity[s] = 8'h00;
            parity_last[s] = 8'h00;
        end
        edge_index = 1;
        #(edge_ns(1) + RX_PHASE - REF_HALF);
        forever begin
            byte_index = wrap(edge_index - rx_start[port], FRAME_BYTES);
            position = byte_index / 12;
            sts = byte_index % 12;
            if (byte_index == 0) begin
                parity_last = parity;
                for (int s = 0; s < 12; s++) begin
                    parity[s] = 8'h00;
                end
            end
            if (position == 360) begin
                value = parity_last[sts];
            end else if (sts == 0 && (position == 361 || position == 362)) begin
                value = 8'h00;
            end else begin
                value = payload(port, sts, position);
            end
            if (!overhead(position)) begin
                parity[sts] ^= value;
            end
            rx_clk[port] = 1'b0;
            rx_data[port] = value;
            rx_fp[port] = byte_index == 0;
            #(REF_HALF);
            rx_clk[port] = 1'b1;
            #(REF_HALF);
            edge_index++;
        end
    endtask

    // page and K-bytes

    // output slot t takes source code page_code[t]: the east line through to the west and dropped, the west line
    // through to the east, the add bus to the drop bus, with one unequipped and one AIS-P slot
    int page_code [36];

    function automatic void set_page();
        for (int s = 0; s < 12; s++) begin
            page_code[s] = s < 10 ? 12 + s : (s == 10 ? 10 : 62);
            page_code[12 + s] = s < 11 ? s : 35;
            page_code[24 + s] = s < 6 ? 24 + s : (s < 11 ? s : 63);
        end
    endfunction

    // NODE 5 is missing from the ring map, so both neighbours are the node itself: NR to 5, from 5, short, idle
    function automatic logic [7:0] k_byte(input int port, input int position, input bit live);
        if (port == 2 || !live) begin
            return 8'h00;
        end
        return position == 361 ? 8'h05 : 8'h50;
    endfunction

    // expected stream, by ref_clk edge: byte of the frame in force, or -1 before frame 0
    int pin_byte [];
    byte edge_flags [];

    function automatic logic [7:0] slot_byte(input int port, input int sts, input int position, input byte flags,
                                             output bit ais_allowed);
        int code;
        ais_allowed = 1'b0;
        code = (flags & PAGE_LIVE) != 0 ? page_code[12 * port + sts] : 63;
        if (code == 62) begin
            return position == 270 ? 8'h62 : (position == 271 ? 8'h0A : 8'h00);
        end
        if (code > 35) begin
            return 8'hFF;
        end
        ais_allowed = (flags & (AIS_EAST << (code / 12))) != 0;
        return payload(code / 12, code % 12, position);
    endfunction

    // transmit pins

    int bytes_checked [3];
    logic [7:0] parity [3][12];
    logic [7:0] b2 [3][12];

    // B2 is taken from the bytes seen between the last two frame pulses of the timing in force
    function automatic void check_byte(input int port, input int byte_index, input byte flags);
        int position;
        int sts;
        bit ais_allowed;
        bit fp_expected;
        logic [7:0] expected;
        logic [7:0] seen;

        seen = tx_data[port];
        if (byte_index < 0) begin
            if ((seen !== 8'h00 || tx_fp[port] !== 1'b0) && failure()) begin
                report($sformatf("port %0d before its first frame: data %02h fp %0d, expected 00 fp 0", port, seen,
                                 tx_fp[port]));
            end
            return;
        end
        position = byte_index / 12;
        sts = byte_index % 12;
        fp_expected = byte_index == 0;
        ais_allowed = 1'b0;
        if (byte_index == 0) begin
            b2[port] = parity[port];
            for (int s = 0; s < 12; s++) begin
                parity[port][s] = 8'h00;
            end
        end
        if (position == 360) begin
            expected = b2[port][sts];
        end else if ((flags & BLANK) != 0) begin
            expected = 8'h00;
        end else if (sts == 0 && (position == 361 || position == 362)) begin
            expected = k_byte(port, position, (flags & K_LIVE) != 0);
        end else begin
            expected = slot_byte(port, sts, position, flags, ais_allowed);
        end
        bytes_checked[port]++;
        if (tx_fp[port] !== fp_expected && failure()) begin
            report($sformatf("port %0d frame pulse %0d at position %0d byte %0d, expected %0d", port, tx_fp[port],
                             position, sts, fp_expected));
        end
        if (seen !== expected && !(ais_allowed && seen === 8'hFF)
                && !((flags & ZERO_ALLOWED) != 0 && seen === 8'h00) && failure()) begin
            report($sformatf("port %0d data %02h at position %0d byte %0d, expected %02h%s%s", port, seen, position,
                             sts, expected, ais_allowed ? string'(" or FF") : string'(""),
                             (flags & ZERO_ALLOWED) != 0 ? string'(" or 00") : string'("")));
        end
        if (!overhead(position)) begin
            parity[port][sts] ^= seen;
        end
    endfunction

    // Every byte and frame pulse 1 ns after the ref_clk edge that launches it, and the forwarded clock after both
    // edges of ref_clk. The pins are judged once the transmit ports have left the reset from rst_n, since a flop
    // behind a closed clock gate can hold its start value while rst_n is low.
    int clock_check_from = 1 << 30;

    task automatic transmit_check();
        for (int port = 0; port < 3; port++) begin
            bytes_checked[port] = 0;
            for (int s = 0; s < 12; s++) begin
                parity[port][s] = 8'h00;
                b2[port][s] = 8'h00;
            end
        end
        forever begin
            @(posedge ref_clk);
            #1.0;
            if (ref_count >= system_start + 4 && ref_count < pin_byte.size()) begin
                for (int port = 0; port < 3; port++) begin
                    check_byte(port, pin_byte[ref_count], edge_flags[ref_count]);
                end
            end
            for (int port = 0; port < 3; port++) begin
                if (ref_count >= clock_check_from && ref_count < end_edge && tx_clk[port] !== 1'b0 && failure()) begin
                    report($sformatf("port %0d forwarded clock %0d after the rising ref_clk edge", port,
                                     tx_clk[port]));
                end
            end
            #(REF_HALF);
            for (int port = 0; port < 3; port++) begin
                if (ref_count >= clock_check_from && ref_count < end_edge && tx_clk[port] !== 1'b1 && failure()) begin
                    report($sformatf("port %0d forwarded clock %0d after the falling ref_clk edge", port,
                                     tx_clk[port]));
                end
            end
        end
    endtask

    // forwarded clock edges against ref_clk
    real tx_rise_ns [3];
    int tx_rises [3];
    real tx_fall_ns [3];

    task automatic forwarded_edges(input int port);
        real high_ns;
        tx_rise_ns[port] = -1.0;
        tx_rises[port] = 0;
        tx_fall_ns[port] = -1.0;
        forever begin
            @(tx_clk[port]);
            if (tx_clk[port] === 1'b1) begin
                if (($realtime - ref_fall_ns > 0.0005 || ref_clk !== 1'b0) && failure()) begin
                    report($sformatf("port %0d forwarded clock rises %0.3f ns after the falling ref_clk edge", port,
                                     $realtime - ref_fall_ns));
                end
                tx_rise_ns[port] = $realtime;
                tx_rises[port]++;
            end else if (tx_rise_ns[port] >= 0.0) begin
                high_ns = $realtime - tx_rise_ns[port];
                if (($realtime - ref_rise_ns > 0.0005 || ref_clk !== 1'b1) && failure()) begin
                    report($sformatf("port %0d forwarded clock falls %0.3f ns after the rising ref_clk edge", port,
                                     $realtime - ref_rise_ns));
                end
                if ((high_ns < REF_HALF - 0.0005 || high_ns > REF_HALF + 0.0005) && failure()) begin
                    report($sformatf("port %0d forwarded clock high for %0.3f ns", port, high_ns));
                end
                tx_fall_ns[port] = $realtime;
            end
        end
    endtask

    // host

    localparam real SPI_WRITE_NS = 24 * 50.0 + 51.0;

    task automatic spi_frame(input int bits, input logic [31:0] word, output logic [15:0] data);
        data = 16'h0000;
        spi_cs_n = 1'b0;
        spi_mosi = word[bits - 1];
        for (int i = 0; i < bits; i++) begin
            #25.0;
            spi_sclk = 1'b1;
            if (i >= 16) begin
                data[31 - i] = spi_miso;
            end
            #25.0;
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

    task automatic spi_check(input logic [6:0] address, input logic [15:0] expected, input string name);
        logic [15:0] value;
        spi_frame(32, {1'b1, address, 24'h000000}, value);
        if (value !== expected && failure()) begin
            report($sformatf("%s reads %04h, expected %04h", name, value, expected));
        end
    endtask

    // APS held IDLE, then the page of page_code committed at the next read of position 0
    task automatic configure();
        spi_write(APS_CONTROL, 16'h0000);
        spi_write(NODE, 16'h0005);
        for (int i = 0; i < 18; i++) begin
            spi_write(STAGE_PAGE + 7'(i), {2'b00, 6'(page_code[2 * i + 1]), 2'b00, 6'(page_code[2 * i])});
        end
        spi_write(COMMIT, 16'h0010);
    endtask

    // rst_n rises 5 ns after the edge two before the first system frame start, and configure begins 200 ns later
    int node_written;
    int commit_written;

    function automatic void plan_configure();
        real start_ns;
        start_ns = edge_ns(system_start - 2) + 5.0 + 200.0;
        node_written = edge_after(start_ns + 2 * SPI_WRITE_NS) + 2;
        commit_written = edge_after(start_ns + 21 * SPI_WRITE_NS) + 2;
    endfunction

    // rst_n is high over the first ref_clk edges and three spi_sclk pulses with spi_cs_n high, so that every reset
    // synchronizer drives its reset high before rst_n falls and each flop behind one sees the edge that resets it
    task automatic power_up();
        for (int i = 0; i < 3; i++) begin
            #10.0;
            spi_sclk = 1'b1;
            #10.0;
            spi_sclk = 1'b0;
        end
        wait_edge(4);
        #2.0;
        rst_n = 1'b0;
    endtask

    task automatic release_reset(input int edge_index);
        wait_edge(edge_index);
        #5.0;
        rst_n = 1'b1;
    endtask

    // planned host writes
    int write_count = 0;
    int write_edge [MAX_WRITES];
    logic [6:0] write_address [MAX_WRITES];
    logic [15:0] write_value [MAX_WRITES];

    function automatic void add_write(input int edge_index, input logic [6:0] address, input logic [15:0] value);
        write_edge[write_count] = edge_index;
        write_address[write_count] = address;
        write_value[write_count] = value;
        write_count++;
    endfunction

    task automatic planned_writes();
        for (int i = 0; i < write_count; i++) begin
            if (ref_count >= write_edge[i] && failure()) begin
                report($sformatf("host write %0d cannot start at edge %0d", i, write_edge[i]));
            end
            wait_edge(write_edge[i]);
            #2.0;
            spi_write(write_address[i], write_value[i]);
        end
    endtask

    // system frame timing

    // A timing (S, X) puts byte 0 of a frame at the pins at edge S + 12 X. Restart 0 is the free-running timing
    // from rst_n, whose frame 0 is the first that the transmit ports send.
    int restart_count = 0;
    int restart_edge [MAX_RESTARTS];
    int restart_offset [MAX_RESTARTS];
    bit restart_fsync [MAX_RESTARTS];

    function automatic void add_restart(input int edge_index, input int offset, input bit by_fsync);
        restart_edge[restart_count] = edge_index;
        restart_offset[restart_count] = offset;
        restart_fsync[restart_count] = by_fsync;
        restart_count++;
    endfunction

    // A restart reaches the pins 24 edges after it unless another follows within 5 edges, and the bytes at the 5
    // edges before may be 0x00.
    function automatic void fill_timing();
        int current;
        int first_sent;
        pin_byte = new[end_edge + 64];
        edge_flags = new[end_edge + 64];
        current = 0;
        first_sent = restart_edge[0] + 12 * restart_offset[0];
        for (int e = 0; e < pin_byte.size(); e++) begin
            for (int k = current + 1; k < restart_count && restart_edge[k] + 24 <= e; k++) begin
                if (k + 1 == restart_count || restart_edge[k + 1] - restart_edge[k] > 5) begin
                    current = k;
                end
            end
            pin_byte[e] = e < first_sent ? -1
                : wrap(e - restart_edge[current] - 12 * restart_offset[current], FRAME_BYTES);
            edge_flags[e] = 8'h00;
        end
        for (int k = 1; k < restart_count; k++) begin
            for (int e = restart_edge[k] + 19; e <= restart_edge[k] + 23 && e < pin_byte.size(); e++) begin
                edge_flags[e] |= ZERO_ALLOWED;
            end
        end
    endfunction

    // First request of position q after edge after. Requests follow each restart from the edge after it, and a
    // request that the old timing makes at the restart edge itself is still made. A column requested at edge r
    // reaches the pins at r + 18.
    function automatic int request_edge(input int q, input int after);
        int first;
        int last;
        int e;
        for (int k = 0; k < restart_count; k++) begin
            first = restart_edge[k] + 1 > after + 1 ? restart_edge[k] + 1 : after + 1;
            last = k + 1 < restart_count ? restart_edge[k + 1] : 1 << 30;
            e = restart_edge[k] + 6 + 12 * wrap(q - 2 + restart_offset[k], FRAME_COLUMNS);
            if (e < first) begin
                e += FRAME_BYTES * ((first - e + FRAME_BYTES - 1) / FRAME_BYTES);
            end
            if (e <= last) begin
                return e;
            end
        end
        return 1 << 30;
    endfunction

    function automatic void set_flags(input int from, input int to, input byte flags);
        for (int e = from < 0 ? 0 : from; e < to && e < edge_flags.size(); e++) begin
            edge_flags[e] |= flags;
        end
    endfunction

    // the page from the first column of position 0 read after the commit, K1 and K2 of NODE from the first column
    // of position 361 read after the next evaluation
    function automatic void set_live_flags();
        set_flags(request_edge(0, commit_written) + 18, end_edge + 64, PAGE_LIVE);
        set_flags(request_edge(361, request_edge(684, node_written)) + 18, end_edge + 64, K_LIVE);
    endfunction

    // fsync pulses, each first sampled high at S - 2 and low again at an edge before the next one
    task automatic frame_sync();
        real width;
        for (int k = 1; k < restart_count; k++) begin
            if (!restart_fsync[k]) begin
                continue;
            end
            width = 60.0;
            if (k + 1 < restart_count && restart_fsync[k + 1]
                    && (restart_edge[k + 1] - restart_edge[k]) * REF_PERIOD - 10.0 < width) begin
                width = (restart_edge[k + 1] - restart_edge[k]) * REF_PERIOD - 10.0;
            end
            wait_edge(restart_edge[k] - 3);
            #(REF_PERIOD - 5.0);
            fsync = 1'b1;
            #(width);
            fsync = 1'b0;
        end
    endtask

    // clock_stop_write

    // The three receive frames trail the system frame by 97.5 column-times, so their columns are written 28
    // addresses ahead of the read, and a stop of 4 us loses about 25 columns of their bytes. clk samples the request
    // of position 399 once before the stop, and the request of 425 comes 3.3 ns after the first edge after it, so
    // 425 is read at three edges in a row at addresses A, A + 1 and A + 2. Each receive port completes 427 with the
    // first of those reads and writes it at A + 2, in the cycle of the third. The transmit ports lose their
    // alignment in the stop and send 0x00 up to the next frame start, so no column read in the recovery is sent.
    localparam real STOP_CLK_PERIOD = 7.0;
    localparam real STOP_HOLD = 4000.0;
    localparam real STOP_AFTER_REQUEST = 9.0;
    localparam real SAMPLE_AFTER_REQUEST = 2.5;

    function automatic void plan_clock_stop_write();
        int request;

        clk_period = STOP_CLK_PERIOD;
        for (int port = 0; port < 3; port++) begin
            rx_start[port] = system_start + 12 * 97 + 6;
        end

        add_restart(system_start, 128, 1'b0);
        end_edge = system_start + 3 * FRAME_BYTES + 12 * 128 + 12 * 364;
        fill_timing();
        plan_configure();
        set_live_flags();

        request = request_edge(399, system_start + FRAME_BYTES);
        hold_from_ns = edge_ns(request) + STOP_AFTER_REQUEST;
        hold_to_ns = hold_from_ns + STOP_HOLD;
        clk_first_ns = edge_ns(request) + SAMPLE_AFTER_REQUEST;
        while (clk_first_ns > STOP_CLK_PERIOD) begin
            clk_first_ns -= STOP_CLK_PERIOD;
        end

        // columns from 399 of frame 1 are missed
        set_flags(request + 18, system_start + 2 * FRAME_BYTES + 12 * 128, BLANK);
        clock_check_from = system_start + 2;
    endfunction

    task automatic clock_stop_write();
        release_reset(system_start - 2);
        #200.0;
        configure();
        wait_edge(system_start + FRAME_BYTES + 12 * 200);
        spi_check(TX_EVENT, 16'h0000, "TX_EVENT before the stop");
        wait_edge(system_start + 2 * FRAME_BYTES + 12 * 100);
        spi_check(TX_EVENT, 16'h0007, "TX_EVENT after the stop");
        wait_edge(system_start + 2 * FRAME_BYTES + 12 * 300);
        spi_check(STATUS, 16'h0000, "STATUS after the realignment");
        wait_edge(end_edge);
    endtask

    // restart_pair

    localparam int FREE_STEPS = 9;
    localparam int SETUP_SPACING = 120;
    localparam int SETUP_STEP = 10;
    localparam int SWEEP_SPACING = 150;

    // Each of these restarts to TX_OFFSET 128 at the free-running frame start one frame after the restart before,
    // so that the old timing at TX_OFFSET 2 or 3 has a frame start at S1 + 24 or S1 + 36. The pair of fsync restarts
    // that sets the old offset comes 120 edges after the one before, which moves the system frame little against
    // the receive frames.
    int free_old [FREE_STEPS] = '{2, 2, 2, 2, 2, 3, 3, 3, 3};
    int free_step [FREE_STEPS] = '{5, 6, 10, 22, 23, 12, 13, 22, 23};

    // columns by which the writes of a receive port are ahead of the read in timing k
    function automatic int write_ahead(input int port, input int k);
        return wrap((restart_edge[k] - rx_start[port]) / 12 + restart_offset[k] - 2, FRAME_COLUMNS);
    endfunction

    // first column that a receive port writes after the read at jump_edge, and its edge at the pins in timing k
    function automatic int recovered_edge(input int port, input int jump_edge, input int k);
        int position;
        position = wrap((jump_edge - 2 - rx_start[port]) / 12, FRAME_COLUMNS);
        return restart_edge[k] + 12 * wrap(restart_offset[k] + position, FRAME_COLUMNS);
    endfunction

    // restarts to TX_OFFSET offset at s1 and step edges later, the first a free-running frame start or from fsync
    function automatic void restart_step(input int s1, input int offset, input int step, input bit free_running,
                                         input bit in_window);
        int ahead;
        add_restart(s1, offset, !free_running);
        add_restart(s1 + step, offset, 1'b1);
        for (int port = 0; port < 3 && in_window; port++) begin
            ahead = write_ahead(port, restart_count - 1);
            if (ahead < 4 || ahead > 250) begin
                $display("BENCH ERROR port %0d writes %0d columns ahead after the restart at edge %0d", port, ahead,
                         s1 + step);
                errors++;
            end
        end
    endfunction

    function automatic void plan_restart_pair();
        int s2;
        int sweep_from;
        int offsets [4] = '{2, 128, 3, 128};

        rx_start[0] = system_start - 12 * 8;
        rx_start[1] = system_start - 12 * 9 - 5;
        rx_start[2] = system_start - 12 * 10 - 7;
        add_restart(system_start, 128, 1'b0);

        // TX_OFFSET 2 applied at the first free-running frame start S1, fsync first sampled high at S1 + 8
        add_write(system_start + 5000, TX_OFFSET, 16'd2);
        restart_step(system_start + FRAME_BYTES, 2, 10, 1'b1, 1'b1);
        s2 = restart_edge[restart_count - 1];
        for (int i = 0; i < FREE_STEPS; i++) begin
            if (restart_offset[restart_count - 1] != free_old[i]) begin
                add_write(s2 + 2, TX_OFFSET, 16'(free_old[i]));
                restart_step(s2 + SETUP_SPACING, free_old[i], SETUP_STEP, 1'b0, 1'b1);
                s2 = restart_edge[restart_count - 1];
            end
            add_write(s2 + 3000, TX_OFFSET, 16'd128);
            restart_step(s2 + FRAME_BYTES, 128, free_step[i], 1'b1, 1'b1);
            s2 = restart_edge[restart_count - 1];
        end

        // once the last timing carries data, every step of 4 to 24 edges with both restarts from fsync
        sweep_from = s2 + 12 * (write_ahead(0, restart_count - 1) + 50);
        s2 = sweep_from - SWEEP_SPACING;
        for (int step = 4; step <= 24; step++) begin
            for (int i = 0; i < 4; i++) begin
                add_write(s2 + 3, TX_OFFSET, 16'(offsets[i]));
                restart_step(s2 + SWEEP_SPACING, offsets[i], step, 1'b0, 1'b0);
                s2 = restart_edge[restart_count - 1];
            end
        end
        end_edge = s2 + 400;
        fill_timing();
        plan_configure();
        set_live_flags();

        // AIS-P is allowed from the first column of the new timing to two columns after the first one written after
        // the last jump, the read 3 edges after the request at S2 + 6. The sweep moves the system frame too far
        // against the receive frames for their slips to be followed, so it allows AIS-P throughout.
        for (int k = 1; restart_edge[k] < sweep_from; k += 2) begin
            for (int port = 0; port < 3; port++) begin
                set_flags(restart_edge[k] + 24, recovered_edge(port, restart_edge[k + 1] + 9, k + 1) + 24,
                          AIS_EAST << port);
            end
        end
        set_flags(sweep_from + 24, end_edge + 64, AIS_EAST | AIS_WEST | AIS_ADD);
        clock_check_from = system_start + 2;
    endfunction

    task automatic restart_pair();
        fork
            frame_sync();
        join_none
        release_reset(system_start - 2);
        #200.0;
        configure();
        planned_writes();
        wait_edge(end_edge - 200);
        spi_check(TX_EVENT, 16'h0000, "TX_EVENT after the restarts");
        wait_edge(end_edge);
    endtask

    // reset_entry

    localparam int ENTRY_STEPS = 26;
    localparam int ENTRY_SPACING = 40;
    localparam int WRITE_SPACING = 320;

    // rst_n falls phase_ns after edge E, in the cycle from E to E + 1
    task automatic reset_at_phase(input int edge_index, input real phase_ns);
        real fall_ns;
        int rises [3];
        int expected;

        wait_edge(edge_index);
        #(phase_ns);
        fall_ns = $realtime;
        for (int port = 0; port < 3; port++) begin
            rises[port] = tx_rises[port];
        end
        rst_n = 1'b0;

        // the high phase of that cycle whole, then no rising edge
        expected = phase_ns < REF_HALF ? 1 : 0;
        wait_edge(edge_index + 5);
        for (int port = 0; port < 3; port++) begin
            if ((tx_rises[port] - rises[port] != expected || tx_fall_ns[port] < edge_ns(edge_index + 1) - 0.0005
                    || tx_fall_ns[port] > edge_ns(edge_index + 1) + 0.0005) && failure()) begin
                report($sformatf("port %0d: rst_n fell %0.2f ns after edge %0d, then %0d rising edges and %s", port,
                                 phase_ns, edge_index, tx_rises[port] - rises[port],
                                 $sformatf("the last falling one at +%0.2f ns, expected %0d and +%0.2f ns",
                                           tx_fall_ns[port] - edge_ns(edge_index), expected, REF_PERIOD)));
            end
        end

        // R is the third edge after rst_n rises or the one after it, and the clock rises half a cycle after R
        for (int port = 0; port < 3; port++) begin
            rises[port] = tx_rises[port];
        end
        release_reset(edge_index + 5);
        wait_edge(edge_index + 12);
        for (int port = 0; port < 3; port++) begin
            if (tx_rises[port] - rises[port] != 3 && tx_rises[port] - rises[port] != 4 && failure()) begin
                report($sformatf("port %0d: %0d rising edges in the 7 cycles after rst_n rose, expected 3 or 4", port,
                                 tx_rises[port] - rises[port]));
            end
        end
    endtask

    // data and frame pulse low in every reset after the first
    bit outputs_low = 1'b0;

    task automatic held_low_check();
        wait_edge(system_start + 4);
        forever begin
            @(posedge ref_clk);
            #1.0;
            for (int port = 0; port < 3; port++) begin
                if ((outputs_low || !rst_n) && (tx_data[port] !== 8'h00 || tx_fp[port] !== 1'b0) && failure()) begin
                    report($sformatf("port %0d in reset: data %02h fp %0d", port, tx_data[port], tx_fp[port]));
                end
            end
        end
    endtask

    // reset by PORT_RESET, whose edge in the core is not seen, so only whole high phases (forwarded_edges) and a
    // held clock are checked
    task automatic port_reset_write(input int edge_index, input real phase_ns);
        int rises [3];

        wait_edge(edge_index);
        #(phase_ns);
        spi_write(PORT_RESET, 16'h0070);
        #300.0;
        for (int port = 0; port < 3; port++) begin
            rises[port] = tx_rises[port];
            if ((tx_clk[port] !== 1'b0 || $realtime - tx_fall_ns[port] < REF_PERIOD) && failure()) begin
                report($sformatf("port %0d forwarded clock still running 300 ns after the PORT_RESET write", port));
            end
        end
        outputs_low = 1'b1;
        #500.0;
        outputs_low = 1'b0;
        for (int port = 0; port < 3; port++) begin
            if (tx_rises[port] != rises[port] && failure()) begin
                report($sformatf("port %0d forwarded clock rises in reset", port));
            end
        end
        spi_write(PORT_RESET, 16'h0000);
        #500.0;
        for (int port = 0; port < 3; port++) begin
            if (tx_rises[port] == rises[port] && failure()) begin
                report($sformatf("port %0d forwarded clock not running after the release", port));
            end
        end
    endtask

    function automatic void plan_reset_entry();
        for (int port = 0; port < 3; port++) begin
            rx_start[port] = system_start;
        end
        end_edge = system_start + ENTRY_SPACING * (ENTRY_STEPS + 1) + WRITE_SPACING * ENTRY_STEPS + 40;
    endfunction

    task automatic reset_entry();
        int edge_index;

        fork
            held_low_check();
        join_none

        // 26 phases 0.5 ns apart, 0.18 ns or more from either ref_clk edge
        release_reset(system_start - 2);
        edge_index = system_start + 10;
        for (int step = 0; step < ENTRY_STEPS; step++) begin
            reset_at_phase(edge_index, 0.25 + 0.5 * step);
            edge_index += ENTRY_SPACING;
        end

        // the last write bit 0.37 ns later a step against ref_clk, and 2.9 ns later against clk at 7.518 ns
        edge_index += 20;
        for (int step = 0; step < ENTRY_STEPS; step++) begin
            port_reset_write(edge_index + WRITE_SPACING * step, 2.0 + 0.37 * step);
        end
        wait_edge(end_edge);
    endtask

    // run

    initial begin
        real period;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "clock_stop_write";
        end
        if ($value$plusargs("period_ns=%f", period)) begin
            clk_period = period;
        end
        clk_first_ns = clk_period / 2.0;
        for (int port = 0; port < 3; port++) begin
            rx_clk[port] = 1'b0;
            rx_data[port] = 8'h00;
            rx_fp[port] = 1'b0;
            bytes_checked[port] = 0;
            tx_rises[port] = 0;
        end
        set_page();
        $display("run %s", test_name);

        if (test_name == "clock_stop_write") begin
            plan_clock_stop_write();
        end else if (test_name == "restart_pair") begin
            plan_restart_pair();
        end else if (test_name == "reset_entry") begin
            plan_reset_entry();
        end else if (failure()) begin
            report($sformatf("no run %s", test_name));
        end

        fork
            power_up();
            reference_clock();
            core_clock();
            receive_stream(0);
            receive_stream(1);
            receive_stream(2);
        join_none
        if (test_name == "reset_entry") begin
            fork
                forwarded_edges(0);
                forwarded_edges(1);
                forwarded_edges(2);
            join_none
        end else begin
            fork
                transmit_check();
            join_none
        end

        if (test_name == "clock_stop_write") begin
            clock_stop_write();
        end else if (test_name == "restart_pair") begin
            restart_pair();
        end else if (test_name == "reset_entry") begin
            reset_entry();
        end

        for (int port = 0; port < 3; port++) begin
            if (test_name == "reset_entry") begin
                $display("transmit port %0d: %0d forwarded clock cycles", port, tx_rises[port]);
            end else begin
                $display("transmit port %0d: %0d bytes checked", port, bytes_checked[port]);
            end
        end
        if (errors != 0) begin
            $display("%0d failed checks", errors);
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // watchdog
    initial begin
        #1.0;
        #(edge_ns(end_edge) + 50000.0);
        $display("FAIL watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
