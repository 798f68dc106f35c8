# what both grades share: corners, banks, scan, pad loads and crossings

# Standard cells are timed from the kit's own Liberty (revision 0.1.4), as the flow times them, so that the flow's
# reports and the sign-off agree; pads from the kit's I/O Liberty at each corner.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# scan chains and the transmit pins' test multiplexers come with the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan stage after global placement stitches every register's scan input into 24 chains from the receive data pins, and replaces the gate that holds each transmit data pin low in test mode by a multiplexer onto a chain end; with scan_en and test_mode low the layout does what the RTL does"

# output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_tx*/pad", "g_pad_tx*/pad"]
reason = "the output pads' Liberty capacitance limits lie below the board's 8 pF and 10 pF, which their delay tables cover"

# data synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["fsync"]
to = ["*meta_q"]
reason = "system frame sync from the timing module, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_ptr_gray_q", "*rd_ptr_gray_q"]
to = ["*meta_q"]
reason = "Gray-coded pointers of the dual-clock FIFOs, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi/request_toggle", "*u_regs/request_seen", "*u_frame/request_toggle_q", "*u_regs/tx_offset_toggle"]
to = ["*meta_q"]
reason = "toggle handshakes: SPI request and its response, column request, transmit offset update"

# held data behind the synchronizers
[[crossing]]
scheme = "qualified"
from = ["*storage_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["*u_spi/request_write", "*u_spi/request_address", "*u_spi/request_data", "*u_regs/spi_response_data"]
reason = "SPI command and read data, held from before their toggle until the other side has taken them"

[[crossing]]
scheme = "qualified"
from = ["*u_frame/request_position_q", "*u_frame/request_enable_q", "*u_regs/tx_offset"]
reason = "column position and enables, and the transmit offset, held from before their toggle until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tx_*/missed_report_q", "*u_tx_*/missed_ack_q"]
to = ["*meta_q"]
reason = "report of a missed column from each transmit port's ref_clk side to its core side, and its acknowledge back"

[[crossing]]
scheme = "qualified"
from = ["*u_tx_*/tag_q"]
reason = "request numbers beside the transmit FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["*u_frame/request_sequence_q"]
reason = "request number, held with the column position from before its toggle until the next one"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "*u_regs/rx_reset", "*u_regs/tx_reset"]
to = ["*meta_q", "*sync_q"]
modes = ["func"]
reason = "chip reset and port soft resets assert asynchronously and leave reset through each domain's adm_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_spi/*"]
modes = ["func"]
reason = "the SPI shift logic is also held in reset by spi_cs_n high; the host keeps spi_cs_n high while rst_n rises, so the logic leaves reset on the falling spi_cs_n, which is timed as recovery against spi_sclk"
