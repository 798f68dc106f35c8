Release 1.1 patches
===================

Release 1.1 is release 1.0 with the transmit ports realigning by themselves after a core clock stop of any length
(section Core clock stops of the interface specification). The release 1.0 sources stay as they are, so that
``make`` still rebuilds the release 1.0 database with the records of its stages. Release 1.1 is built from a copy of
the sources in ``build/eco/src`` with the patches below applied, and its layout is an ECO on the routed release 1.0
database (``flow/eco_patch.mk``).

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - ``rtl.patch``
     - ``rtl/adm_frame.sv``
     - each column request gets a number (its count modulo 4), and the strobes count the same numbers, so that the
       number due at each strobe is known
   * -
     - ``rtl/adm_read.sv``
     - the number travels with the position through the five read stages to the transmit FIFO
   * -
     - ``rtl/adm_gray_fifo.sv``
     - the write and read indices are brought out, so that a port can keep tags beside the entries without renaming
       the FIFO's storage registers
   * -
     - ``rtl/adm_tx_port.sv``
     - a tag beside each FIFO entry holds the number and the position; a port sends a column only at the strobe of
       its number and position and drops stale ones, a column-time without its column is sent as 0x00, and a missed
       column is reported to the core side by a request and acknowledge pair
   * -
     - ``rtl/adm_regs.sv``
     - registers ``TX_EVENT`` (0x1E, write 1 to clear) and ``TX_IRQ_MASK`` (0x1F), and ``irq_n`` from both event
       registers
   * -
     - ``rtl/adm_core.sv``
     - wiring of the numbers and of the transmit ports' reports
   * - ``bench.patch``
     - ``tb/lena_adm_tb.sv``, ``model/``
     - the reference model of the new behaviour and the testbench runs of long clock stops

``eco/design.json`` is the design description of release 1.1 for the sign-off (``signoff/lena_adm_1v1.toml``). It
names the patched copy and adds the new bench runs. Every other module, test and script is the same in both releases.

Release 1.2 patches
===================

Release 1.2 is release 1.1 with register ``REVISION`` (section Release identification of the interface
specification), made in metal alone from release 1.1's spare cells. Its patches in ``eco/1v2`` are applied to a copy
of release 1.1's patched sources in ``build/metal/src`` (``flow/metal_patch.mk``), so that releases 1.0 and 1.1 are
still built from their own sources. ``eco/1v2/design.json`` names that copy for the sign-off
(``signoff/lena_adm_1v2.toml``), and ``eco/1v2/design_1v1.json`` names release 1.1's RTL with release 1.2's bench, so
that the new bench runs also judge release 1.1
(``signoff run signoff/lena_adm_1v1.toml -D description=eco/1v2/design_1v1.json --only bench,gatesim``).

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - ``1v2/rtl.patch``
     - ``rtl/adm_spi.sv``
     - bits [3:0] of the answer loaded into the transmit register take the metal revision (2) while the held address
       is 0x70 to 0x7F
   * - ``1v2/bench.patch``
     - ``tb/lena_adm_tb.sv``, ``model/``, ``tests/cases/``
     - reads of ``REVISION`` and the release identification against the define ``EXPECT_REVISION``; several
       ``fsync`` steps a run, with clock stops and ports released just before (findings E1, E2 and E11); SPI commands
       given during a clock stop (the SPI half of E3); a late transmit release and short clock stops that catch two
       mutants; the transmit release window of the model one ``ref_clk`` edge earlier

.. list-table:: What differs between the releases
   :header-rows: 1

   * - Releases
     - Modules
     - Tests
   * - 1.0 and 1.1
     - ``adm_frame``, ``adm_read``, ``adm_gray_fifo``, ``adm_tx_port``, ``adm_regs``, ``adm_core``
     - ``test=pages`` folded into ``test=workload``; ``test=clock_stop_long`` added; ``TX_EVENT`` read at the end of
       every other run
   * - 1.1 and 1.2
     - ``adm_spi``
     - ``test=spi``, ``test=commit``, ``test=commit_switch``, ``test=clock_stop_long`` and ``test=port_reset`` extended;
       the same twelve runs
   * - 1.0 and 1.2
     - both of the above: ``adm_frame``, ``adm_read``, ``adm_gray_fifo``, ``adm_tx_port``, ``adm_regs``, ``adm_core``
       and ``adm_spi``
     - both of the above

Release 1.2's layout is release 1.1's routed database with eight spare cells rewired in metal
(``flow/metal_rewire.tcl``, ``flow/metal_route.tcl``), and every other module, test and script is the same in both.
