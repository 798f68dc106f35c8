include = ["signoff/lena_adm.limits.toml", "signoff/lena_adm.shared.toml", "signoff/lena_adm_1v2.frozen.toml"]
name = "lena_adm-1v2"
design = "eco/1v2/design.json"
patience = 8

[files]
synth = "build/metal/synth.v"
odb = "build/metal/release/final.odb"
gds = "build/metal/release/final.gds"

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

# metal-only targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
