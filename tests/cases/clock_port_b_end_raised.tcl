# port B's own lower lead end at the slow corner raised to just below the common upper end, at every grade: the report
# must then name port B pins against that end, which shows that port B is judged by its own window (the built leads
# lie near 0.85 ns, inside the common window)
foreach key [array names bank_lead_window_port_b *,slow] {
    lset bank_lead_window_port_b($key) 0 1.24
}
