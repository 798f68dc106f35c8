diff --git a/rtl/adm_core.sv b/rtl/adm_core.sv
index 2a5e75a..6a478c5 100644
--- a/rtl/adm_core.sv
+++ b/rtl/adm_core.sv
@@ -204,6 +204,7 @@ module adm_core #(
 
     // read side
     logic        request_toggle;
+    logic [3:0]  request_sequence;
     logic [9:0]  request_position;
     logic [2:0]  request_enable;
     logic        read_valid;
@@ -224,6 +225,7 @@ module adm_core #(
     logic        column_valid;
     logic [287:0] column_data;
     logic [9:0]  column_position;
+    logic [3:0]  column_sequence;
     logic [2:0]  column_enable;
     logic        read_side_running;
 
@@ -233,6 +235,7 @@ module adm_core #(
         .clk(read_clk),
         .rst_n(core_rst_n),
         .request_toggle(request_toggle),
+        .request_sequence(request_sequence),
         .request_position(request_position),
         .request_enable(request_enable),
         .page_select_next(page_select_next),
@@ -253,6 +256,7 @@ module adm_core #(
         .column_valid(column_valid),
         .column_data(column_data),
         .column_position(column_position),
+        .column_sequence(column_sequence),
         .column_enable(column_enable)
     );
 
@@ -474,10 +478,12 @@ module adm_core #(
 
     // transmit ports
     logic        tx_column_start;
+    logic [3:0]  tx_column_sequence;
     logic        tx_frame_start;
     logic [9:0]  tx_position;
     logic [3:0]  tx_byte;
     logic [2:0]  tx_request_enable;
+    logic [2:0]  tx_column_missed;
     logic [15:0] k_tx [3];
 
     assign k_tx[2] = 16'h0000;
@@ -489,15 +495,18 @@ module adm_core #(
         .column_enable(column_enable[0]),
         .column_data(column_data[95:0]),
         .column_position(column_position),
+        .column_sequence(column_sequence),
         .k_bytes(k_tx[0]),
         .ref_clk(ref_clk),
         .ref_rst_n(tx_ref_rst_n[0]),
         .scan_en(scan_en),
         .tx_column_start(tx_column_start),
+        .tx_column_sequence(tx_column_sequence),
         .tx_frame_start(tx_frame_start),
         .tx_position(tx_position),
         .tx_byte(tx_byte),
         .request_enable(tx_request_enable[0]),
+        .column_missed(tx_column_missed[0]),
         .line_clk(line_tx_clk[0]),
         .line_data(line_tx_data[0]),
         .line_fp(line_tx_fp[0])
@@ -510,15 +519,18 @@ module adm_core #(
         .column_enable(column_enable[1]),
         .column_data(column_data[191:96]),
         .column_position(column_position),
+        .column_sequence(column_sequence),
         .k_bytes(k_tx[1]),
         .ref_clk(ref_clk),
         .ref_rst_n(tx_ref_rst_n[1]),
         .scan_en(scan_en),
         .tx_column_start(tx_column_start),
+        .tx_column_sequence(tx_column_sequence),
         .tx_frame_start(tx_frame_start),
         .tx_position(tx_position),
         .tx_byte(tx_byte),
         .request_enable(tx_request_enable[1]),
+        .column_missed(tx_column_missed[1]),
         .line_clk(line_tx_clk[1]),
         .line_data(line_tx_data[1]),
         .line_fp(line_tx_fp[1])
@@ -531,15 +543,18 @@ module adm_core #(
         .column_enable(column_enable[2]),
         .column_data(column_data[287:192]),
         .column_position(column_position),
+        .column_sequence(column_sequence),
         .k_bytes(k_tx[2]),
         .ref_clk(ref_clk),
         .ref_rst_n(tx_ref_rst_n[2]),
         .scan_en(scan_en),
         .tx_column_start(tx_column_start),
+        .tx_column_sequence(tx_column_sequence),
         .tx_frame_start(tx_frame_start),
         .tx_position(tx_position),
         .tx_byte(tx_byte),
         .request_enable(tx_request_enable[2]),
+        .column_missed(tx_column_missed[2]),
         .line_clk(line_tx_clk[2]),
         .line_data(line_tx_data[2]),
         .line_fp(line_tx_fp[2])
@@ -557,9 +572,11 @@ module adm_core #(
         .tx_offset_toggle(tx_offset_toggle),
         .tx_request_enable(tx_request_enable),
         .request_toggle(request_toggle),
+        .request_sequence(request_sequence),
         .request_position(request_position),
         .request_enable(request_enable),
         .tx_column_start(tx_column_start),
+        .tx_column_sequence(tx_column_sequence),
         .tx_frame_start(tx_frame_start),
         .tx_position(tx_position),
         .tx_byte(tx_byte)
@@ -703,6 +720,7 @@ module adm_core #(
         .b2_errors_west(rx_b2_errors[1]),
         .b2_errors_add(rx_b2_errors[2]),
         .b2_valid(rx_b2_valid),
+        .tx_column_missed(tx_column_missed),
         .irq_n(irq_n)
     );
 
diff --git a/rtl/adm_frame.sv b/rtl/adm_frame.sv
index 0d503f1..affc755 100644
--- a/rtl/adm_frame.sv
+++ b/rtl/adm_frame.sv
@@ -6,9 +6,11 @@ module adm_frame (
     input  logic       tx_offset_toggle,
     input  logic [2:0] tx_request_enable,
     output logic       request_toggle,
+    output logic [3:0] request_sequence,
     output logic [9:0] request_position,
     output logic [2:0] request_enable,
     output logic       tx_column_start,
+    output logic [3:0] tx_column_sequence,
     output logic       tx_frame_start,
     output logic [9:0] tx_position,
     output logic [3:0] tx_byte
@@ -126,6 +128,7 @@ module adm_frame (
 
     // read requests, toggled as byte 6 of column q-2 reaches the pins
     logic       request_toggle_q;
+    logic [3:0] request_sequence_q;
     logic [9:0] request_position_q;
     logic [2:0] request_enable_q;
 
@@ -135,16 +138,19 @@ module adm_frame (
     always_ff @(posedge ref_clk or negedge ref_rst_n) begin
         if (!ref_rst_n) begin
             request_toggle_q <= 1'b0;
+            request_sequence_q <= '0;
             request_position_q <= '0;
             request_enable_q <= '0;
         end else if (request_due) begin
             request_toggle_q <= !request_toggle_q;
+            request_sequence_q <= request_sequence_q + 4'd1;
             request_position_q <= lead_position_q;
             request_enable_q <= tx_request_enable & (request_enable_q | {3{lead_position_q == 10'd0}});
         end
     end
 
     assign request_toggle = request_toggle_q;
+    assign request_sequence = request_sequence_q;
     assign request_position = request_position_q;
     assign request_enable = request_enable_q;
 
@@ -162,6 +168,20 @@ module adm_frame (
 
     assign tx_column_start = strobe_q[STROBE_DELAY-1];
 
+    // Each request is numbered, and its column carries the number to the transmit FIFO. Strobes are the requests
+    // delayed, so they count the same numbers, and the column due is the one numbered one past the last strobe
+    logic [3:0] strobe_sequence_q;
+
+    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
+        if (!ref_rst_n) begin
+            strobe_sequence_q <= '0;
+        end else if (tx_column_start) begin
+            strobe_sequence_q <= strobe_sequence_q + 4'd1;
+        end
+    end
+
+    assign tx_column_sequence = strobe_sequence_q + 4'd1;
+
     // transmit counter, one cycle ahead of the pins
     logic [9:0] tx_position_q;
     logic [3:0] tx_byte_q;
diff --git a/rtl/adm_gray_fifo.sv b/rtl/adm_gray_fifo.sv
index eb410e1..a17ed57 100644
--- a/rtl/adm_gray_fifo.sv
+++ b/rtl/adm_gray_fifo.sv
@@ -7,12 +7,14 @@ module adm_gray_fifo #(
     input  logic             wr_en,
     input  logic [WIDTH-1:0] wr_data,
     output logic             wr_full,
+    output logic [DEPTH_LOG2-1:0] wr_index,
 
     input  logic             rd_clk,
     input  logic             rd_rst_n,
     input  logic             rd_en,
     output logic [WIDTH-1:0] rd_data,
     output logic             rd_empty,
+    output logic [DEPTH_LOG2-1:0] rd_index,
 
     // free-running read-side clock for the write pointer synchronizer
     input  logic             rd_sync_clk,
@@ -97,5 +99,7 @@ module adm_gray_fifo #(
     );
 
     assign rd_sync_empty = rd_empty;
+    assign wr_index = wr_ptr_q[DEPTH_LOG2-1:0];
+    assign rd_index = rd_ptr_q[DEPTH_LOG2-1:0];
 
 endmodule
diff --git a/rtl/adm_read.sv b/rtl/adm_read.sv
index 8cdbb43..c70ed0f 100644
--- a/rtl/adm_read.sv
+++ b/rtl/adm_read.sv
@@ -6,6 +6,7 @@ module adm_read #(
     input  logic                   clk,
     input  logic                   rst_n,
     input  logic                   request_toggle,
+    input  logic [3:0]             request_sequence,
     input  logic [9:0]             request_position,
     input  logic [2:0]             request_enable,
     input  logic [2:0]             page_select_next,
@@ -26,6 +27,7 @@ module adm_read #(
     output logic                   column_valid,
     output logic [287:0]           column_data,
     output logic [9:0]             column_position,
+    output logic [3:0]             column_sequence,
     output logic [2:0]             column_enable
 );
 
@@ -42,6 +44,7 @@ module adm_read #(
     logic [4:0]  valid_q;
     logic [9:0]  position_q [5];
     logic [2:0]  enable_q [5];
+    logic [3:0]  sequence_q [5];
     logic [7:0]  address_q;
     logic [2:0]  page_select_q;
     logic [35:0] mask_q;
@@ -84,11 +87,13 @@ module adm_read #(
             valid_q[0] <= 1'b0;
             position_q[0] <= '0;
             enable_q[0] <= '0;
+            sequence_q[0] <= '0;
             address_q <= '0;
         end else begin
             valid_q[0] <= request_seen;
             if (request_seen) begin
                 position_q[0] <= request_position;
+                sequence_q[0] <= request_sequence;
                 enable_q[0] <= request_enable;
                 address_q <= address_q + 8'd1;
             end
@@ -151,9 +156,11 @@ module adm_read #(
             if (!rst_n) begin
                 position_q[stage] <= '0;
                 enable_q[stage] <= '0;
+                sequence_q[stage] <= '0;
             end else begin
                 position_q[stage] <= position_q[stage-1];
                 enable_q[stage] <= enable_q[stage-1];
+                sequence_q[stage] <= sequence_q[stage-1];
             end
         end
     end
@@ -177,6 +184,7 @@ module adm_read #(
     assign column_valid = valid_q[4];
     assign column_position = position_q[4];
     assign column_enable = enable_q[4];
+    assign column_sequence = sequence_q[4];
 
     // five edges from the column address register to the transmit FIFO write, for every bank
     a_read_latency : assert property (@(posedge clk) disable iff (!rst_n)
diff --git a/rtl/adm_regs.sv b/rtl/adm_regs.sv
index 3ba0111..f7bf1ce 100644
--- a/rtl/adm_regs.sv
+++ b/rtl/adm_regs.sv
@@ -51,6 +51,7 @@ module adm_regs #(
     input  logic [6:0]             b2_errors_west,
     input  logic [6:0]             b2_errors_add,
     input  logic [2:0]             b2_valid,
+    input  logic [2:0]             tx_column_missed,
     output logic                   irq_n
 );
 
@@ -82,6 +83,8 @@ module adm_regs #(
     localparam logic [6:0] ADDR_MASK_0 = 7'h1B;
     localparam logic [6:0] ADDR_MASK_1 = 7'h1C;
     localparam logic [6:0] ADDR_MASK_2 = 7'h1D;
+    localparam logic [6:0] ADDR_TX_EVENT = 7'h1E;
+    localparam logic [6:0] ADDR_TX_IRQ_MASK = 7'h1F;
     localparam logic [6:0] ADDR_STAGE_PAGE = 7'h20;
     localparam logic [6:0] ADDR_STAGE_RING = 7'h38;
     localparam logic [6:0] ADDR_STAGE_SQUELCH = 7'h40;
@@ -151,6 +154,7 @@ module adm_regs #(
 
     // configuration
     logic [15:0] irq_mask;
+    logic [2:0]  tx_irq_mask;
     logic [11:0] page_map_field;
 
     always_ff @(posedge regs_clk or negedge rst_n) begin
@@ -170,6 +174,7 @@ module adm_regs #(
             sf_clear <= 16'd16;
             page_map_field <= {3'd3, 3'd2, 3'd1, 3'd0};
             irq_mask <= '0;
+            tx_irq_mask <= '0;
         end else begin
             if (host_write && spi_request_address == ADDR_PORT_RESET) begin
                 rx_reset <= spi_request_data[2:0];
@@ -216,6 +221,9 @@ module adm_regs #(
             if (host_write && spi_request_address == ADDR_IRQ_MASK) begin
                 irq_mask <= spi_request_data;
             end
+            if (host_write && spi_request_address == ADDR_TX_IRQ_MASK) begin
+                tx_irq_mask <= spi_request_data[2:0];
+            end
         end
     end
 
@@ -330,17 +338,25 @@ module adm_regs #(
     assign event_set[15] = write_rejected;
     assign event_clear = (host_write && spi_request_address == ADDR_EVENT) ? spi_request_data : 16'h0000;
 
+    // transmit ports that missed a column, as after a long core clock stop; cleared as EVENT is
+    logic [2:0] tx_event_flags;
+    logic [2:0] tx_event_clear;
+
+    assign tx_event_clear = (host_write && spi_request_address == ADDR_TX_EVENT) ? spi_request_data[2:0] : 3'b000;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             status_seen <= '0;
             aps_state_seen <= '0;
             event_flags <= '0;
+            tx_event_flags <= '0;
             irq_n <= 1'b1;
         end else begin
             status_seen <= status;
             aps_state_seen <= aps_state;
             event_flags <= (event_flags & ~event_clear) | event_set;
-            irq_n <= (event_flags & irq_mask) == 16'h0000;
+            tx_event_flags <= (tx_event_flags & ~tx_event_clear) | tx_column_missed;
+            irq_n <= ((event_flags & irq_mask) == 16'h0000) && ((tx_event_flags & tx_irq_mask) == 3'b000);
         end
     end
 
@@ -417,6 +433,8 @@ module adm_regs #(
             ADDR_MASK_0: register_value = mask[15:0];
             ADDR_MASK_1: register_value = mask[31:16];
             ADDR_MASK_2: register_value = {12'd0, mask[35:32]};
+            ADDR_TX_EVENT: register_value = {13'd0, tx_event_flags};
+            ADDR_TX_IRQ_MASK: register_value = {13'd0, tx_irq_mask};
             default: register_value = 16'h0000;
         endcase
     end
diff --git a/rtl/adm_tx_port.sv b/rtl/adm_tx_port.sv
index fcbbc12..c9f7f5a 100644
--- a/rtl/adm_tx_port.sv
+++ b/rtl/adm_tx_port.sv
@@ -5,15 +5,18 @@ module adm_tx_port (
     input  logic        column_enable,
     input  logic [95:0] column_data,
     input  logic [9:0]  column_position,
+    input  logic [3:0]  column_sequence,
     input  logic [15:0] k_bytes,
     input  logic        ref_clk,
     input  logic        ref_rst_n,
     input  logic        scan_en,
     input  logic        tx_column_start,
+    input  logic [3:0]  tx_column_sequence,
     input  logic        tx_frame_start,
     input  logic [9:0]  tx_position,
     input  logic [3:0]  tx_byte,
     output logic        request_enable,
+    output logic        column_missed,
     output logic        line_clk,
     output logic [7:0]  line_data,
     output logic        line_fp
@@ -40,9 +43,12 @@ module adm_tx_port (
     logic [7:0]  first_byte;
     logic [96:0] write_entry;
     logic        write_full;
+    logic [1:0]  write_index;
     logic        pop;
+    logic        drop;
     logic [96:0] read_entry;
     logic        read_empty;
+    logic [1:0]  read_index;
 
     assign column_write = column_valid && column_enable;
     assign first_byte = (column_position == K1_POSITION) ? k_bytes[15:8] :
@@ -58,15 +64,53 @@ module adm_tx_port (
         .wr_en(column_write),
         .wr_data(write_entry),
         .wr_full(write_full),
+        .wr_index(write_index),
         .rd_clk(ref_gated_clk),
         .rd_rst_n(ref_rst_n),
-        .rd_en(pop),
+        .rd_en(pop || drop),
         .rd_data(read_entry),
         .rd_empty(read_empty),
+        .rd_index(read_index),
         .rd_sync_clk(ref_gated_clk),
         .rd_sync_rst_n(ref_rst_n)
     );
 
+    // Each entry keeps the number of its request and whether it is the column of position 0 beside it. Against the
+    // number due at the next strobe, the head is due, early (one ahead) or stale (behind: read late or twice after a
+    // core clock stop)
+    logic [4:0] tag_q [4];
+    logic [4:0] head_tag_q;
+    logic [3:0] head_lag;
+    logic       head_due;
+    logic       head_stale;
+    logic       head_early;
+
+    for (genvar entry = 0; entry < 4; entry++) begin : g_tag
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                tag_q[entry] <= '0;
+            end else if (column_write && !write_full && write_index == 2'(entry)) begin
+                tag_q[entry] <= {column_position == 10'd0, column_sequence};
+            end
+        end
+    end
+
+    // The head's tag is taken into a register of this side, from the entry that is the head after this cycle's pop
+    // or drop. A tag is written with its entry, two synchronizer stages before the entry shows in the FIFO, so the
+    // register holds it whenever the FIFO is not empty, and the decisions below start from flops of this side.
+    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
+        if (!ref_rst_n) begin
+            head_tag_q <= '0;
+        end else begin
+            head_tag_q <= tag_q[read_index + 2'(pop || drop)];
+        end
+    end
+
+    assign head_lag = tx_column_sequence - head_tag_q[3:0];
+    assign head_due = !read_empty && head_lag == 4'd0;
+    assign head_early = !read_empty && head_lag == 4'd15;
+    assign head_stale = !read_empty && !head_due && !head_early;
+
     // port enable
     logic port_enable_q;
 
@@ -99,10 +143,22 @@ module adm_tx_port (
     logic [7:0]  line_byte;
     logic [7:0]  b2_q [12];
 
-    // before it runs, the port pops only at a frame start, because the column of position 0 can already be in the
-    // FIFO at the strobe of position 809. Until then column_q and the B2 registers hold zeros, so the line stays low
-    assign pop = tx_column_start && !read_empty && (running_q || tx_frame_start);
-    assign data_byte = pop ? read_entry[7:0] : column_q[7:0];
+    // An aligned port sends each column at the strobe whose number it carries and drops a stale one at once. A port
+    // that is not aligned (before it first runs, or after fifteen strobes in a row without its column, when a
+    // number can have come round again) waits for the column of position 0 at a frame start, and drops every other
+    // column as it comes due or early. Until a port runs, column_q and the B2 registers hold zeros, so the line
+    // stays low
+    logic aligned_q;
+    logic sending_q;
+    logic missed;
+    logic [3:0] misses_q;
+
+    assign pop = tx_column_start && head_due && (aligned_q || (tx_frame_start && head_tag_q[4]));
+    assign drop = head_stale || (tx_column_start && head_due && !pop) || (!aligned_q && head_early && !head_tag_q[4]);
+    assign missed = tx_column_start && running_q && !pop;
+
+    // a column-time without its column is sent as 0x00, whatever is left in column_q
+    assign data_byte = pop ? read_entry[7:0] : (sending_q && !tx_column_start) ? column_q[7:0] : 8'h00;
     assign line_byte = (tx_position == B2_POSITION) ? b2_q[tx_byte] : data_byte;
 
     always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
@@ -115,6 +171,80 @@ module adm_tx_port (
         end
     end
 
+    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
+        if (!ref_rst_n) begin
+            aligned_q <= 1'b0;
+            sending_q <= 1'b0;
+            misses_q <= '0;
+        end else begin
+            if (pop) begin
+                aligned_q <= 1'b1;
+            end else if (missed && misses_q == 4'd14) begin
+                aligned_q <= 1'b0;
+            end
+            if (tx_column_start) begin
+                sending_q <= pop;
+            end
+            if (pop) begin
+                misses_q <= '0;
+            end else if (missed && misses_q != 4'd15) begin
+                misses_q <= misses_q + 4'd1;
+            end
+        end
+    end
+
+    // The first miss after a column sent in its place is reported to the core side by a request and acknowledge
+    // pair, so that misses while the core clock is stopped are all reported once it runs again
+    logic missing_q;
+    logic report_pending_q;
+    logic missed_report_q;
+    logic missed_ack_synced;
+    logic missed_report_synced;
+    logic missed_ack_q;
+    logic report_send;
+
+    assign report_send = report_pending_q && !missed_report_q && !missed_ack_synced;
+
+    always_ff @(posedge ref_gated_clk or negedge ref_rst_n) begin
+        if (!ref_rst_n) begin
+            missing_q <= 1'b0;
+            report_pending_q <= 1'b0;
+            missed_report_q <= 1'b0;
+        end else begin
+            missing_q <= missed || (missing_q && !pop);
+            report_pending_q <= (report_pending_q && !report_send) || (missed && !missing_q);
+            if (report_send) begin
+                missed_report_q <= 1'b1;
+            end else if (missed_ack_synced) begin
+                missed_report_q <= 1'b0;
+            end
+        end
+    end
+
+    adm_sync u_sync_missed_ack (
+        .clk(ref_gated_clk),
+        .rst_n(ref_rst_n),
+        .d(missed_ack_q),
+        .q(missed_ack_synced)
+    );
+
+    adm_sync u_sync_missed (
+        .clk(clk),
+        .rst_n(rst_n),
+        .d(missed_report_q),
+        .q(missed_report_synced)
+    );
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            missed_ack_q <= 1'b0;
+        end else begin
+            missed_ack_q <= missed_report_synced;
+        end
+    end
+
+    assign column_missed = missed_report_synced && !missed_ack_q;
+
     // B2 per STS-1 over the transmitted bytes outside section overhead
     logic       section_overhead;
     logic [7:0] parity_q [12];
@@ -154,9 +284,9 @@ module adm_tx_port (
     assign line_data = line_data_q;
     assign line_fp = line_fp_q;
 
-    // every column is answered in time and in frame order
+    // every column is sent in frame order; a column is missing only after a core clock stop
     assert property (@(posedge ref_clk) pop |-> read_entry[96] == tx_frame_start);
-    assert property (@(posedge ref_clk) running_q && tx_column_start |-> !read_empty);
+    assert property (@(posedge ref_clk) pop && !aligned_q |-> tx_frame_start);
     assert property (@(posedge clk) column_write |-> !write_full);
 
 endmodule
