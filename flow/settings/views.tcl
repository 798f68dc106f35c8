# The extraction rules are nominal, so the slow and fast views take the wire capacitance 12% up and down.
array set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
