# Release 1.2 is a metal-only change on the routed release 1.1 database: the same cells in the same places, fill
# included, with only wiring changed.
[frozen]
start = "build/eco/release/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
