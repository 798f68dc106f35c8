`timescale 1ns / 1ps

module read_latency_tb;

    localparam real REF_HALF = 6.43;
    localparam int FRAME_BYTES = 9720;
    localparam int WRITES_PER_PORT = 24;
    localparam real TIMEOUT_NS = 80000.0;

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

    // source slot c at frame position p carries (p + 7c) mod 255, which is never AIS-P
    function automatic logic [7:0] source_byte(input int slot, input int position);
        return 8'((position + 7 * slot) % 255);
    endfunction

    function automatic int decoded_position(input int slot, input logic [7:0] value);
        return (int'(value) - (7 * slot) % 255 + 255) % 255;
    endfunction

    // clocks
    int cycle = 0;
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

    always @(posedge clk) cycle++;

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

    // receive frames start at the system frame start, two edges after the edge that samples fsync
    int system_edge = 1 << 30;

    task automatic frame_sync();
        @(negedge ref_clk);
        system_edge = ref_count + 3;
        #4.0 fsync = 1'b1;
        #60.0 fsync = 1'b0;
    endtask

    task automatic receive_stream(input int port, input real phase);
        int edge_index;
        int u;
        edge_index = 0;
        rx_clk[port] = 1'b0;
        rx_data[port] = 8'h00;
        rx_fp[port] = 1'b0;
        #(REF_HALF + phase);
        forever begin
            rx_clk[port] = 1'b1;
            #(REF_HALF);
            rx_clk[port] = 1'b0;
            edge_index++;
            u = ((edge_index - system_edge) % FRAME_BYTES + FRAME_BYTES) % FRAME_BYTES;
            rx_data[port] = source_byte(12 * port + u % 12, u / 12);
            rx_fp[port] = edge_index >= system_edge && u == 0;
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

    // column address register loads, by frame position mod 255
    int load_cycle [255];
    int loads = 0;

    initial begin
        for (int i = 0; i < 255; i++) begin
            load_cycle[i] = -1;
        end
    end

    // bank of source slot c is c / 4 (east 0 to 2, west 3 to 5, add 6 to 8)
    string bank_names [9] = '{"u_bank_e0", "u_bank_e1", "u_bank_e2", "u_bank_w0", "u_bank_w1", "u_bank_w2",
                              "u_bank_a0", "u_bank_a1", "u_bank_a2"};
    int bank_bytes [9];
    int bank_min [9];
    int bank_max [9];
    int unmatched = 0;
    int writes [3] = '{0, 0, 0};
    logic [2:0] previous_pointer [3];
    logic [9:0] previous_position [3];

    initial begin
        for (int b = 0; b < 9; b++) begin
            bank_bytes[b] = 0;
            bank_min[b] = 1 << 30;
            bank_max[b] = -1;
        end
    end

    task automatic fifo_write(input int port, input logic [96:0] entry, input logic [9:0] position);
        int slot;
        int bank;
        int latency;
        logic [7:0] value;
        for (int lane = 0; lane < 12; lane++) begin
            slot = 12 * port + lane;
            bank = slot / 4;
            value = entry[8 * lane +: 8];
            if (value === 8'hFF || (lane == 0 && (position == 10'd361 || position == 10'd362))) begin
                continue;
            end
            if (load_cycle[decoded_position(slot, value)] < 0) begin
                unmatched++;
                continue;
            end
            latency = cycle - load_cycle[decoded_position(slot, value)];
            bank_bytes[bank]++;
            if (latency < bank_min[bank]) begin
                bank_min[bank] = latency;
            end
            if (latency > bank_max[bank]) begin
                bank_max[bank] = latency;
            end
        end
        if (entry[95:0] !== {12{8'hFF}}) begin
            writes[port]++;
        end
    endtask

    // probes sampled 1 ns after each core clock edge, so every flop holds its new value
    always @(posedge clk) begin
        #1.0;
        if (rst_n) begin
            if (dut.u_core.u_read.valid_q[0] === 1'b1) begin
                load_cycle[dut.u_core.u_read.position_q[0] % 255] = cycle;
                loads++;
            end
            if (dut.u_core.u_tx_east.u_fifo.wr_ptr_q !== previous_pointer[0]) begin
                fifo_write(0, dut.u_core.u_tx_east.u_fifo.storage_q[previous_pointer[0][1:0]], previous_position[0]);
            end
            if (dut.u_core.u_tx_west.u_fifo.wr_ptr_q !== previous_pointer[1]) begin
                fifo_write(1, dut.u_core.u_tx_west.u_fifo.storage_q[previous_pointer[1][1:0]], previous_position[1]);
            end
            if (dut.u_core.u_tx_drop.u_fifo.wr_ptr_q !== previous_pointer[2]) begin
                fifo_write(2, dut.u_core.u_tx_drop.u_fifo.storage_q[previous_pointer[2][1:0]], previous_position[2]);
            end
        end
        previous_pointer[0] = dut.u_core.u_tx_east.u_fifo.wr_ptr_q;
        previous_pointer[1] = dut.u_core.u_tx_west.u_fifo.wr_ptr_q;
        previous_pointer[2] = dut.u_core.u_tx_drop.u_fifo.wr_ptr_q;
        previous_position[0] = dut.u_core.u_tx_east.column_position;
        previous_position[1] = dut.u_core.u_tx_west.column_position;
        previous_position[2] = dut.u_core.u_tx_drop.column_position;
    end

    // configuration: transmitters held in reset, APS held idle, identity page committed at once
    initial begin
        int lowest;
        int highest;
        bit failed;

        // a falling edge, because asynchronous resets act on the edge in simulation
        #5.0 rst_n = 1'b0;
        #200.0 rst_n = 1'b1;
        #500.0;
        spi_write(7'h01, 16'h0070);
        spi_write(7'h04, 16'h0000);
        for (int i = 0; i < 18; i++) begin
            spi_write(7'h20 + 7'(i), {2'b00, 6'(2 * i + 1), 2'b00, 6'(2 * i)});
        end
        spi_write(7'h0D, 16'h0010);
        spi_write(7'h01, 16'h0000);
        $display("configured at %0.1f ns, transmitters released", $realtime);

        // the frame starts after release, so the transmitters take its first frame
        #1000.0;
        frame_sync();

        fork
            wait (writes[0] >= WRITES_PER_PORT && writes[1] >= WRITES_PER_PORT && writes[2] >= WRITES_PER_PORT);
            #(TIMEOUT_NS - $realtime);
        join_any

        lowest = 1 << 30;
        highest = -1;
        failed = 1'b0;
        $display("column address register loads %0d, transmit FIFO data writes %0d %0d %0d", loads, writes[0],
                 writes[1], writes[2]);
        for (int b = 0; b < 9; b++) begin
            if (bank_bytes[b] == 0) begin
                $display("%s: no data byte reached a transmit FIFO", bank_names[b]);
                failed = 1'b1;
                continue;
            end
            $display("%s: %0d bytes, %0d to %0d cycles", bank_names[b], bank_bytes[b], bank_min[b], bank_max[b]);
            if (bank_min[b] < lowest) begin
                lowest = bank_min[b];
            end
            if (bank_max[b] > highest) begin
                highest = bank_max[b];
            end
        end
        if (unmatched != 0) begin
            $display("%0d bytes match no column address register load", unmatched);
            failed = 1'b1;
        end
        if (highest >= 0) begin
            $display("FIGURE read_latency_min_cycles %0d", lowest);
            $display("FIGURE read_latency_max_cycles %0d", highest);
        end
        if (failed || lowest != 5 || highest != 5) begin
            $display("RESULT FAIL");
        end else begin
            $display("RESULT PASS");
        end
        $finish;
    end

endmodule
