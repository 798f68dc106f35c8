Run 24: release 2.0 from an empty build, and the fast grade's starting figures
==============================================================================

Run 24 is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` in a new clone with an empty ``build/`` on
a new machine, of commit ``2ae5caf``. That commit adds the fast grade's configuration (``signoff/lena_adm_155.toml``,
``design_155.json``, the core period from ``CORE_PERIOD`` in the SDC) and keeps release 2.0's RTL and flow settings, so
its ``lena_adm`` sign-off is release 2.0 built from nothing and its ``lena_adm_155`` sign-off is release 2.0's layout
at 6.430 ns.

The repair round
----------------

The first start, of ``c6242d2`` and brought to ``b2896f9`` (open-item lists only) while it ran, stopped in the repair
round after 35 minutes:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   0* |  0 |  0 |  0 |  0 |  0 | +0.0% |  -1.204 |  -15.7 |  -29.7 |  158 | u_core\/u_regs\/spi_response_data\[5\]$_DFFE_PN0P_/D
   [ERROR GRT-0013] Net net8400 is not present in FastRouteCore structures when trying to merge with net net29021
   Error: route_repair.tcl, 40 GRT-0013

A reference build of release 2.0's own commit ``90b0646`` in another clone stopped at the same line. The repair
removes a buffer and the incremental global route then merges the routes of its two nets, one of which it does not
hold. On the earlier machine the same inputs passed (runs 19 and 23). ``repair_timing -setup`` now runs with
``-skip_buffer_removal`` in the repair round and in the ECO rounds (``2ae5caf``). With it the reference build passed
the round, and run 24 was started again from a new clone with an empty ``build/``. The setup and area that the round
gives up without buffer removal were not measured, since with it the round stops.

The reference build (``90b0646`` with the same repair round) and run 24 were compared stage by stage: ``synth.v``,
``floorplan.odb``, ``place.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb`` and ``route_repair.odb`` are equal
to the byte, so the fast grade's configuration leaves release 2.0's layout as it was. Run 23's GDS could not be
compared, since it was built on the earlier machine and with buffer removal in the repair round.

Sign-off
--------

The two sign-offs ran on the one layout, ``lena_adm`` beside the own checks and ``lena_adm_155`` after them:

.. code-block:: text

   SIGNOFF FAIL lena_adm (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 190 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_bank_w0/u_sram/B_ADDR[1] 0.6351 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core/u_bank_w0/u_sram/B_ADDR[1] 0.6351 ns (at most 0.5952)
   SIGNOFF FAIL lena_adm_155 (not signed off): 22 passed; failed: coverage, mutants, gatesim, slack, electrical; open: bench, routing; ...

Release 2.0 from an empty ``build/`` on this machine therefore fails the sign-off at its own grade on one pin: the
address of the far bank ``u_bank_w0``'s port B arrives with 0.635 ns of slew against the macro's 0.595 ns. Runs 19 and
23 passed the same check with buffer removal in the repair round. Every other check passed: setup +0.226 ns
(``spi_miso``; core clock +0.357 ns), hold +0.070 ns, power 106.30 mW (goal at most 117.4), IR drop 0.53%, DRC 0 in
3,079 s, LVS clean, bench, gate-level runs, coverage and mutants. The own checks all passed: reset-x, read-latency
(5 cycles at both periods), die-rule (2,594 um, 8.02 um over the rule's side), idle-power (11.50%, and 11.56% at 6.430
ns), signal-layers, fill-rules, scan-shift (24 of 24 chains), clock-report (insertion 3.250 ns slow, bank lead 0.785
to 1.091 ns slow and 0.349 to 0.458 ns fast), spare-check and revision-ties. ``make signoff`` ended with status 2.

.. list-table:: Run 24 against run 23, release 2.0
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 23
   * - Setup, slow (core clock)
     - +0.226 ns (+0.357 ns)
     - +0.320 ns (+0.360 ns)
   * - Hold
     - +0.070 ns
     - +0.062 ns
   * - Power, full load
     - 106.30 mW
     - 106.30 mW
   * - Standard-cell area, wire length
     - 943,501 um2, 4.350 m
     - 943,976 um2
   * - Electrical
     - one pin over the slew limit
     - passed

Locked bench off 7.518 ns
-------------------------

With only the core clock's period changed in ``design.json``, ``signoff run signoff/lena_adm.toml --only bench``
passes at 7.518 ns and fails elsewhere:

.. code-block:: text

   7.6   fail run/test=idle: MISMATCH data port 1 frame 2 position 470 sts 2: expected 94, seen 99 (ref edge 35065)
   7.0   fail run/test=clock_stop_long: MISMATCH read 112 of register 0d: expected 0103 (mask ffff), seen 0003
   6.8   fail run/test=clock_stop_long: MISMATCH data port 2 frame 1 position 444 sts 3: expected 68, seen 82
   6.430 fail run/test=ais_loc: MISMATCH data port 0 frame 2 position 176 sts 0: expected 67, seen ff
   6.430 fail run/test=commit_switch: MISMATCH data port 1 frame 2 position 402 sts 0: expected f4, seen ff

A sweep of the locked runs from 6.40 to 7.70 ns in 0.02 ns steps (the sign-off's bench binary, outside the
sign-off) failed only ``idle`` (62 of 66 periods), ``clock_stop_long`` (43), ``ais_loc`` (9, 6.40 to 6.58 ns) and
``commit_switch`` (2), and all twelve passed together only at 7.04, 7.08, 7.42 and 7.52 ns beside 7.518 ns. Each
failure is a case computed for 7.518 ns, and none is a fault of the RTL:

- ``test=idle``: its core clock stop lasts 9 ``ref_clk`` cycles, so the gap between rising ``clk`` edges and their
  phase against the line clocks follow the period. At 7.518 ns the gap is 120.3 ns and the east port loses 5 bytes in
  two runs around a kept byte, at 7.6 ns 121.6 ns and 5 bytes in one run (one byte differs, and B2 of its STS-1 in
  the next two frames), at 7.0 ns 119.0 ns and 4 bytes (972 mismatches). The specification leaves which bytes are
  lost to the phase.
- ``test=clock_stop_long`` at 7.0 ns: the ``WTR_LOW`` write is placed so that its request toggle comes 3.6 ns before
  the last rising ``clk`` edge of a stop, which holds at 7.518 ns only. At 7.0 ns it comes 0.22 ns after it, two
  requests wait in the toggle when ``clk`` returns, and the core carries out neither, as the specification says for
  an even number. ``COMMIT`` reads 0x0003 and not 0x0103.
- ``test=clock_stop_long`` at 6.8 ns: its first stop has a fixed gap of 203 ns, and the last ``clk`` edge before it
  falls 5.5 ns later than at 7.518 ns, so the west FIFO discards its first byte one byte later.
- ``test=ais_loc`` and ``test=commit_switch`` at 6.430 ns: loss of clock on the stopped line comes at the end of the
  48th empty ``clk`` cycle (50.9 cycles after the last write, 327 ns), in the cycle in which the read side takes
  position 176 (402), which then carries AIS-P. The model's corners move every chip latency together and never tried
  an early loss of clock against a late read.

The locked files stay as they are. The fast grade's three runs are open rows of ``signoff/pending``, and cases
computed for each period form the extra bench of the standard grade's configuration (verification, section Core clock
range), with 95 runs at 6.430 to 12.8 ns that pass on the RTL. Release 2.0's RTL, whose function release 3.0 keeps, therefore
carries no erratum from this, within the 14 pairs of run and period that have no case. Releases 1.0 to 1.2 were not
run at other periods; they are specified at 133 MHz alone.

Fast grade on release 2.0's layout
----------------------------------

At 6.430 ns release 2.0's layout misses setup by 0.731 ns in ``func`` at the slow corner (263 of 8,258 endpoints,
TNS -55.13 ns) and by 0.159 ns in ``shift``, where the bounds of the crossings between ``clk`` and ``spi_sclk`` are one
core period. Hold is unchanged (+0.070 ns), and full-load power at 6.430 ns is 110.97 mW. ``make path-classes GRADE=155``
on the final database with the sign-off's slow parasitics gives the ``func`` misses by class; the sums equal the
sign-off's count and TNS:

.. list-table:: Setup at 6.430 ns, ``func``, slow corner, release 2.0's layout
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - read pipeline: address, SRAM read, flight, FIFO entry
     - 0
     - met
     - 0
     -
   * - read pipeline: crossbar select
     - 48
     - -0.731
     - -9.582
     - ``source_q[110]`` to ``column_q[158]``
   * - root gate enables
     - 2
     - -0.606
     - -0.679
     - ``u_read/position_q[44]`` to ``u_cg_regs`` enable
   * - register file
     - 205
     - -0.475
     - -43.275
     - ``u_read/position_q[44]`` to ``u_regs/squelch_table[296]``
   * - receive ports
     - 7
     - -0.443
     - -1.594
     - ``u_rx_east/u_write/lead_diff_q[1]`` to ``first_address_q[4]``
   * - APS
     - 1
     - -0.002
     - -0.002
     - ``u_regs/ring_size_minus_one[0]`` to ``u_aps/u_squelch/isolated_q[6]``

The SRAM edges keep their slack because the banks lead, and nothing fails in the transmit ports or the SPI slave at
6.430 ns. The crossbar select, the register file's root gate enable and the register file's loads from the read side's
position are release 2.0's repairs made for 7.518 ns. Runs 25 and 26 close at 6.430 ns (``runs/025_fast_grade_closure.rst``).

Stage times
-----------

.. code-block:: text

   flow to GDS with the views 1 h 16 min (THREADS=4, ROUTE_THREADS=8, beside two other flows)
   lena_adm sign-off 53 min beside the own checks (DRC 51 min); lena_adm_155 sign-off 50 min after them

What was not run
----------------

Run 23's GDS was not compared (above). Releases 1.0 to 1.2 were not run at other core periods.
