# one bank's read port taken off the core clock, which the report must name
set pin [get_pins u_core/u_bank_a2/u_sram/B_CLK]
disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
