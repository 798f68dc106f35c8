# port A's own upper lead end brought down to just above the common lower end: the report must then name a port A pin
# against that end, which shows that the end is applied to port A's pins (the built leads lie near 0.85 ns)
set bank_lead_high_port_a(slow) 0.61
