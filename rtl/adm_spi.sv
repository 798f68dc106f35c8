module adm_spi (
    input  logic        sclk,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    input  logic        chip_rst_n,
    input  logic        rst_n,
    input  logic        test_mode,
    output logic        request_toggle,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [15:0] request_data,
    input  logic        response_toggle,
    input  logic [15:0] response_data
);

    // shift logic is held in reset while cs_n is high, so no sclk edge is lost to a synchronizer and
    // the release is timed as recovery, cs_n enters the gate once and cannot glitch it
    logic shift_rst_n;

    assign shift_rst_n = chip_rst_n && (test_mode || !cs_n);

    // frame decode
    logic [4:0]  bit_count;
    logic [22:0] receive_shift;
    logic        address_done;
    logic        frame_done;
    logic        read_request;
    logic        write_request;

    assign address_done = bit_count == 5'd7;
    assign frame_done = bit_count == 5'd23;
    assign read_request = address_done && receive_shift[6];
    assign write_request = frame_done && !receive_shift[22];

    // response handshake
    logic response_sync;
    logic response_in_step;
    logic read_in_step;
    logic response_ready;

    adm_sync u_response_sync (
        .clk(sclk),
        .rst_n(rst_n),
        .d(response_toggle),
        .q(response_sync)
    );

    assign response_in_step = response_sync == request_toggle;

    // a read is answered only if the core had also taken the request before it, because after an odd
    // number of lost requests the toggles would match with no new answer
    assign response_ready = read_in_step && response_in_step && (bit_count == 5'd16);

    // shift in
    always_ff @(posedge sclk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            bit_count <= '0;
            receive_shift <= '0;
            read_in_step <= 1'b0;
        end else begin
            if (bit_count != 5'd24) begin
                bit_count <= bit_count + 5'd1;
            end
            receive_shift <= {receive_shift[21:0], mosi};
            if (address_done) begin
                read_in_step <= receive_shift[6] && response_in_step;
            end
        end
    end

    // command hold, cleared by the chip reset alone
    always_ff @(posedge sclk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else begin
            if (read_request || write_request) begin
                request_toggle <= !request_toggle;
                request_write <= write_request;
            end
            if (read_request) begin
                request_address <= {receive_shift[5:0], mosi};
            end
            if (write_request) begin
                request_address <= receive_shift[21:15];
                request_data <= {receive_shift[14:0], mosi};
            end
        end
    end

    // release revision: register REVISION (0x70 to 0x7F) is answered here from the held address, where the core
    // answers 0x0000. The metal revision comes from tie cells of its own, so that a release that changes only metal
    // can change it.
    localparam logic [3:0] BASE_REVISION = 4'd4;
    localparam logic [3:0] METAL_REVISION = 4'd0;

    logic [3:0]  metal_revision;
    logic        revision_hit;
    logic [15:0] answer;

    adm_revision_tie #(
        .VALUE(METAL_REVISION)
    ) u_metal_revision (
        .value(metal_revision)
    );

    assign revision_hit = request_address[6:4] == 3'b111;
    assign answer = {response_data[15:8], revision_hit ? {BASE_REVISION, metal_revision} : response_data[7:0]};

    // shift out
    logic [15:0] transmit_shift;

    always_ff @(negedge sclk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            transmit_shift <= '0;
        end else if (response_ready) begin
            transmit_shift <= answer;
        end else begin
            transmit_shift <= {transmit_shift[14:0], 1'b0};
        end
    end

    assign miso = transmit_shift[15];

endmodule
