`timescale 1ns / 1ps

module idle_power_tb;

    localparam real REF_HALF = 6.43;
    localparam int FRAME_BYTES = 9720;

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
    logic rx_running = 1'b0;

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

    // clocks
    int ref_count = -1;

    // core clock at the grade's period
    real clk_half = 0.0;

    initial begin
        real period;
        if (!$value$plusargs("period_ns=%f", period)) begin
            $display("RESULT FAIL usage: +period_ns=CORE_PERIOD");
            $finish;
        end
        clk_half = period / 2.0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #(REF_HALF);
        forever begin
            ref_count++;
            ref_clk = 1'b1;
            #(REF_HALF);
            ref_clk = 1'b0;
            #(REF_HALF);
        end
    end

    // system frame start two edges after the edge that samples fsync, then every frame
    int system_edge = 1 << 30;

    task automatic frame_sync();
        @(negedge ref_clk);
        system_edge = ref_count + 3;
        forever begin
            #4.0 fsync = 1'b1;
            #60.0 fsync = 1'b0;
            wait (ref_count == system_edge - 3 + FRAME_BYTES);
            system_edge += FRAME_BYTES;
            @(negedge ref_clk);
        end
    endtask

    // receive streams with scrambled payload, framed on the system frame, clocks stopped until started
    task automatic receive_stream(input int port, input real phase);
        int edge_index;
        int u;
        logic [31:0] scrambler;
        scrambler = 32'h1234_5678 + 32'(port);
        edge_index = 0;
        rx_clk[port] = 1'b0;
        rx_data[port] = 8'h00;
        rx_fp[port] = 1'b0;
        wait (rx_running);
        #(phase);
        forever begin
            rx_clk[port] = 1'b1;
            #(REF_HALF);
            rx_clk[port] = 1'b0;
            edge_index++;
            scrambler = scrambler ^ (scrambler << 13);
            scrambler = scrambler ^ (scrambler >> 17);
            scrambler = scrambler ^ (scrambler << 5);
            u = ((ref_count + 1 - system_edge) % FRAME_BYTES + FRAME_BYTES) % FRAME_BYTES;
            rx_data[port] = scrambler[7:0];
            rx_fp[port] = ref_count + 1 >= system_edge && u == 0;
            #(REF_HALF);
        end
    endtask

    initial begin
        fork
            receive_stream(0, 1.0);
            receive_stream(1, 2.5);
            receive_stream(2, 4.0);
        join_none
    end

    // host writes, SPI mode 0
    task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
        logic [23:0] word;
        word = {1'b0, address, data};
        spi_cs_n = 1'b0;
        spi_mosi = word[23];
        for (int i = 0; i < 24; i++) begin
            #25.0 spi_sclk = 1'b1;
            #25.0 spi_sclk = 1'b0;
            if (i < 23) begin
                spi_mosi = word[22 - i];
            end
        end
        #1.0 spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #100.0;
    endtask

    // transmit activity in the window, sampled in the middle of each byte
    bit measuring = 1'b0;
    int data_bytes [3] = '{0, 0, 0};
    int line_clock_edges [3] = '{0, 0, 0};

    always @(negedge ref_clk) begin
        for (int port = 0; port < 3; port++) begin
            if (measuring && tx_data[port] !== 8'h00 && tx_data[port] !== 8'hFF) begin
                data_bytes[port]++;
            end
        end
    end

    always @(posedge tx_clk[0]) line_clock_edges[0] += measuring;
    always @(posedge tx_clk[1]) line_clock_edges[1] += measuring;
    always @(posedge tx_clk[2]) line_clock_edges[2] += measuring;

    // the window holds the ports of every cell, which is where the power tool looks for activity
    task automatic measure(input string vcd, input int cycles);
        real start;
        @(posedge clk);
        #1.0;
        start = $realtime;
        $dumpfile(vcd);
        $dumpvars(2, dut);
        measuring = 1'b1;
        repeat (cycles) begin
            @(posedge clk);
        end
        #1.0;
        measuring = 1'b0;
        $dumpflush;
        $display("window %0.1f to %0.1f ns, %0d clk cycles", start, $realtime, cycles);
        $display("transmit data bytes %0d %0d %0d, forwarded clock edges %0d %0d %0d", data_bytes[0], data_bytes[1],
                 data_bytes[2], line_clock_edges[0], line_clock_edges[1], line_clock_edges[2]);
    endtask

    initial begin
        string state;
        string vcd;
        int cycles;

        if (!$value$plusargs("state=%s", state) || !$value$plusargs("vcd=%s", vcd)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $display("RESULT FAIL usage: +state=load|idle +vcd=FILE +cycles=N");
            $finish;
        end

        // a falling edge, because asynchronous resets act on the edge in simulation
        #5.0 rst_n = 1'b0;
        #200.0 rst_n = 1'b1;
        #500.0;

        if (state == "load") begin
            // identity page committed while the transmitters are in reset, then every port carries traffic
            rx_running = 1'b1;
            spi_write(7'h01, 16'h0070);
            spi_write(7'h04, 16'h0000);
            for (int i = 0; i < 18; i++) begin
                spi_write(7'h20 + 7'(i), {2'b00, 6'(2 * i + 1), 2'b00, 6'(2 * i)});
            end
            spi_write(7'h0D, 16'h0010);
            spi_write(7'h01, 16'h0000);
            #1000.0;
            fork
                frame_sync();
            join_none

            // first transmit frame, 128 column-times after the system frame start, with every slot carrying data
            wait (ref_count == system_edge + 12 * 128 + 120);
            $display("traffic on all ports from ref edge %0d", ref_count);
        end else if (state == "idle") begin
            // standby: receive clocks stopped, transmitters in soft reset, clk, ref_clk and fsync running
            spi_write(7'h01, 16'h0070);
            fork
                frame_sync();
            join_none
            #3000.0;
            $display("standby from ref edge %0d", ref_count);
        end else begin
            $display("RESULT FAIL unknown state %s", state);
            $finish;
        end

        measure(vcd, cycles);

        // the state must be the one named: every port sending data, or every port silent
        for (int port = 0; port < 3; port++) begin
            if (state == "load" && (data_bytes[port] < cycles / 4 || line_clock_edges[port] == 0)) begin
                $display("RESULT FAIL transmit port %0d carries no traffic under load", port);
                $finish;
            end
            if (state == "idle" && (data_bytes[port] != 0 || line_clock_edges[port] != 0)) begin
                $display("RESULT FAIL transmit port %0d is active in standby", port);
                $finish;
            end
        end
        $display("RESULT PASS");
        $finish;
    end

endmodule
