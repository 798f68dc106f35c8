# release 1.2: metal-only change on the routed release 1.1 chip

# register REVISION: its four bits and the held SPI address bits that select it (0x70 to 0x7F)
set metal_revision 2
set revision_bits 4
set revision_address {6 5 4}

# reach of a spare cell: its centre lies within this Manhattan distance of every cell centre that it is wired to
# (um), the spare placement's own reach
set metal_reach 150.0

# the kit's fanout limit, for every net that gains an input, ties included
set metal_fanout 8
