include = ["signoff/lena_adm.limits.toml", "signoff/lena_adm.shared.toml", "signoff/lena_adm_1v1.frozen.toml"]
name = "lena_adm-1v1"
design = "$description"
patience = 8

# the release 1.2 bench runs on this release with -D description=eco/1v2/design_1v1.json
[vars]
description = "eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/release/final.odb"
gds = "build/eco/release/final.gds"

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

# ECO targets: no release 1.0 cell moved; no cell removed but the 339 that the netlist stage lists; cells added at
# most the netlist stage's 1,041, the 1,344 spare cells and ties, the place stage's 2,427 buffers on the patch's long
# nets (its report, run 14: every net with a new cell buffered to 100 um), and 36% of the patch (377) for its clock
# leaves, repair buffers and antenna diodes, the share that release 1.0's implementation added to its synthesis
# netlist (55,318 placed cells against 40,614 synthesized, run 10)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 339

[[goal]]
figure = "cells_added"
max = 5189
