Lena-ADM verification
=====================

The chip is verified at its pins by one self-checking testbench, ``tb/lena_adm_tb.sv``, against a reference model of
the specification, ``model/adm_model.py``. For each run the model generates the stimulus and the expected bytes at every
transmit pin, the expected interrupts and the expected SPI answers into ``tests/cases/NAME.hex`` (``make_cases.py``
writes them, and ``--check`` compares them with the files in the repository). The bench drives the stimulus, compares
every transmit byte, frame pulse and SPI answer, and ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together take
about 25 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - full cross-connect at line rate over five frames, carried rate and slips (``FIGURE`` lines)
   * - ``test=pages``
     - map pages, B2 error counts and the error window
   * - ``test=kbytes``
     - K-byte reception, APS requests and switching, and the moment a ``TX_OFFSET`` write applies
   * - ``test=sfsd``
     - signal fail and signal degrade thresholds, set and clear, with missing frame syncs
   * - ``test=ais_loc``
     - AIS-L, loss of clock and recovery, and the interrupt mask
   * - ``test=port_reset``
     - soft resets of each receive and transmit port, and the release edge of each transmitter
   * - ``test=spi``
     - SPI frames, register access rules and lost requests
   * - ``test=commit_switch``
     - commit of a new page during a switch, and a frame-sync restart that empties a transmit FIFO
   * - ``test=both_sides``
     - ring switch on both sides
   * - ``test=slip_window``
     - receive phases at both edges of the slip window, LOF and AIS-P
   * - ``test=commit``
     - commit rules while transmit ports are in reset, and pending commits
   * - ``test=idle``
     - stopped receive clocks, restart and recovery

Coverage and mutants
--------------------

At commit ``c135d1e`` the sign-off's coverage check reaches 99.75% of lines (797 of 799) and 97.69% of branches (422 of
432) over all runs, and its mutant check catches 27 of 30 mutants drawn over all modules and 19 of 20 in control logic.
Four mutants survive. None of them can change a pin in operation,
for the reasons below, so no test taken from the specification can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``adm_rx_frame``, ``in_fp`` stuck at 0 in ``in_fp || overhead`` (``byte_overhead_q``)
     - The term matters only for a frame-pulse byte counted at a non-overhead position, and that byte affects one B2
       parity lane. A B2 result reaches a pin only with a frame start that is not a restart, which follows a full count
       of positions 0 to 809 with the port aligned. All twelve lanes are reloaded at position 3 on the way, so the
       changed lane is overwritten before it is used.
   * - ``adm_rx_write``, ``!aligned`` stuck at 0 in ``!aligned || loc`` (``source_ais``)
     - An unaligned port is always also recovering with no first write pending, so AIS-P is forced already. This holds
       from reset, and ``aligned`` falls only on loss of clock, which starts a recovery in the same cycle.
   * - ``adm_sync`` in the west receive FIFO's read-pointer synchronizer, ``sync_q[0]`` inverted
     - The synchronized read pointer feeds only the full flag, and the mutant moves full from 8 entries to 7 or 9. At
       most 3 entries are in use in any run. Reaching 7 needs ``clk`` to stop for at least four line-clock cycles while
       the line clock runs, which the specification does not define.
   * - ``adm_reset_sync``, ``test_rst_n`` inverted in ``test_mode ? test_rst_n : sync_q``
     - With ``test_mode`` at 0 the multiplexer passes the synchronizer, and ``test_rst_n`` reaches nothing else. Test
       mode is exercised by the scan shift simulation on the layout's netlist, not by the bench.

The two redundant terms (the first two rows) are left as written in the RTL, and the sign-off's equivalence proof of a
mutant runs out of time on them.
