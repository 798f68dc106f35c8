# a root gate pattern that misses five of the eight gates
set root_gate_pattern u_core/u_cg_rx_*/u_cell
