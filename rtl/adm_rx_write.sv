module adm_rx_write (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        aligned,
    input  logic        loc,
    input  logic        loss,
    input  logic        restart,
    input  logic [9:0]  position,
    input  logic        byte_valid,
    input  logic [7:0]  byte_data,
    input  logic        column_end,

    input  logic        read_valid,
    input  logic [9:0]  read_position,
    input  logic [7:0]  read_address,
    output logic        source_ais,
    output logic        slip,

    output logic        bank_write_en,
    output logic [7:0]  bank_write_addr,
    output logic [95:0] bank_write_data
);

    // column assembly, STS-1 s ends in bits 8s+7:8s
    logic [95:0] column_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_q <= '0;
        end else if (byte_valid) begin
            column_q <= {byte_data, column_q[95:8]};
        end
    end

    // lead against the read side
    // Position and address are taken in the same cycle, so the pair stays consistent even when the read side
    // advances while the write is on its way.
    logic [10:0] lead_diff_q;
    logic [7:0]  lead_base_q;
    logic [9:0]  lead;
    logic [7:0]  write_address;
    logic        in_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_diff_q <= '0;
            lead_base_q <= '0;
        end else begin
            lead_diff_q <= {1'b0, position} - {1'b0, read_position};
            lead_base_q <= read_address;
        end
    end

    assign lead = lead_diff_q[10] ? lead_diff_q[9:0] + 10'd810 : lead_diff_q[9:0];
    assign in_window = (lead[9:8] == 2'd0) && (lead[7:1] != 7'd0);
    assign write_address = lead_base_q + lead[7:0];

    // slip, left after 810 positions in a row inside the window
    logic       slip_q;
    logic [9:0] slip_run_q;
    logic       write_next;

    assign write_next = column_end && in_window && !slip_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_q <= 1'b0;
            slip_run_q <= '0;
        end else if (column_end) begin
            if (!in_window) begin
                slip_q <= 1'b1;
                slip_run_q <= '0;
            end else if (slip_q) begin
                slip_run_q <= slip_run_q + 10'd1;
                if (slip_run_q == 10'd809) begin
                    slip_q <= 1'b0;
                end
            end
        end
    end

    assign slip = slip_q;

    // bank write
    logic       bank_write_en_q;
    logic [7:0] bank_write_addr_q;
    logic       write_dropped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_en_q <= 1'b0;
            bank_write_addr_q <= '0;
        end else begin
            bank_write_en_q <= write_next;
            bank_write_addr_q <= write_address;
        end
    end

    // After a core clock stop the read side can read at consecutive edges and so reach the address of a write on its
    // way. The banks take no write and read of one address in a cycle, so that write is dropped. Of two reads at
    // consecutive edges the second repeats a position unless the first skipped one, so the read that meets the write
    // is a jump or lies in the recovery that a jump has just started, and the address is not read as data.
    assign write_dropped = bank_write_en_q && read_valid && (bank_write_addr_q == read_address);

    assign bank_write_en = bank_write_en_q && !write_dropped;
    assign bank_write_addr = bank_write_addr_q;
    assign bank_write_data = column_q;

    assert property (@(posedge clk) !(bank_write_en && read_valid && bank_write_addr == read_address));

    // read side jumps (offset change, frame resync, restart)
    // Columns written before a jump sit at addresses of the old pairing, so a jump is a recovery event.
    logic [9:0] read_next_q;
    logic       read_jump;

    assign read_jump = read_valid && (read_position != read_next_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_next_q <= '0;
        end else if (read_valid) begin
            read_next_q <= (read_position == 10'd809) ? 10'd0 : read_position + 10'd1;
        end
    end

    // recovery, AIS-P until the first address written after the event is read
    logic       recovering_q;
    logic       first_valid_q;
    logic [7:0] first_address_q;
    logic       first_read;
    logic       recovery_event;

    assign recovery_event = loss || restart || read_jump || (column_end && !in_window);
    assign first_read = first_valid_q && (read_address == first_address_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recovering_q <= 1'b1;
            first_valid_q <= 1'b0;
            first_address_q <= '0;
        end else if (recovery_event) begin
            recovering_q <= 1'b1;
            first_valid_q <= 1'b0;
        end else begin
            if (write_next && !first_valid_q) begin
                first_valid_q <= 1'b1;
                first_address_q <= write_address;
            end

            if (first_read) begin
                recovering_q <= 1'b0;
            end
        end
    end

    assign source_ais = !aligned || loc || slip_q || read_jump || (recovering_q && !first_read);

    a_drop_recovers : assert property (@(posedge clk) write_dropped |-> read_jump || (recovering_q && !first_valid_q));

endmodule
