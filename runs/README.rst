Run records
===========

Each row is one run of the flow that decided something. Timing is setup at the slow corner (1.08 V, 125 C) with 5%
derate and 0.25 ns uncertainty, with ideal clocks before the clock tree. Hold is not timed before the clock tree.

``signoff.csv`` is written by ``signoff run signoff/lena_adm.toml --record`` and holds the main figures of run 8,
against which the sign-off's record check compares later runs. Run 10 rebuilt every stage from a new checkout and gave
the same figures, so the file was not renewed. Run 14's ``make signoff SIGNOFF_ARGS=--record`` wrote release 1.0's
figures again, equal to those held, and added release 1.1's rows (``lena_adm-1v1``), which
``signoff/lena_adm_1v1.toml`` compares against from then on. Run 16 wrote release 1.0's rows equal again and added
release 1.2's (``lena_adm-1v2``). From release 2.0 on the ``lena_adm`` rows are release 2.0's, written by run 19 and
again by run 23, and from release 3.0 on the ``lena_adm`` and ``lena_adm_155`` rows are release 3.0's at its two
grades, written by run 26, which emptied the file first. The ``lena_adm-1v1`` and ``lena_adm-1v2`` rows of runs 14
and 16 went with it, since their configurations stand only in commit ``b5f2f5f``, which holds its own copy. From
release 3.1 on the two rows are release 3.1's, written by run 33, and from release 4.0 on release 4.0's, written by
run 36 and, for the layout with the SRAMs' antenna diodes, by run 37.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 673,531 (logic, no buffers)
     - First synthesis and the number of map pages
   * - 2
     - pad ring trial
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the ring, 12 inside kit pad cells
     - n/a
     - Pad ring trial
   * - 3
     - detailed placement
     - +2.681
     - 0
     - not timed
     - not routed
     - not run
     - 875,470
     - First placement
   * - 4
     - detailed placement, idle power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Idle power
   * - 5
     - detailed route, GDS, sign-off timing
     - -1.649 (sign-off, func, slow)
     - -14.64
     - -0.005 (fast)
     - 0
     - 0 router violations, chip DRC not run
     - 953,378
     - First routed chip
   * - 6
     - GDS, whole sign-off
     - +0.359 (sign-off, func, slow)
     - 0
     - -0.034 (sign-off, shift, slow)
     - 0
     - 27,595 markers (bank rails, fill, pad-feed vias)
     - 956,858
     - First full sign-off
   * - 7
     - GDS, whole sign-off
     - +0.365 (sign-off, func, slow)
     - 0
     - +0.054 (sign-off, fast)
     - 0
     - 24 fill markers on tile lines (extra rules), main rules clean
     - 962,024
     - Second full sign-off
   * - 8
     - ECO, GDS, whole sign-off
     - +0.366 (sign-off, func, slow)
     - 0
     - +0.054 (sign-off, fast)
     - 0
     - 24 fill markers on tile lines (extra rules), main rules clean
     - 962,064
     - ECO for the clock-pin slew, third full sign-off
   * - 9
     - GDS
     - as run 8
     - 0
     - as run 8
     - 0
     - no marker in every rule set that finished; one extra set still running
     - 962,064
     - Fill clear of the tile lines
   * - 10
     - ``make signoff`` from a new checkout, whole sign-off, own checks
     - +0.366 (sign-off, func, slow)
     - 0
     - +0.054 (sign-off, fast)
     - 0
     - 0, every rule set run to its end
     - 962,064
     - Clean sign-off from a new checkout (SIGNOFF OPEN, only the ``tool:`` row)
   * - 11
     - views, reports and clock report on run 10's database
     - +0.255 (reports, func, slow)
     - 0
     - +0.037 (reports, fast)
     - n/a
     - n/a
     - 962,064
     - Hand-off reports and views of run 10
   * - 12
     - release 1.0 again from an empty build (same database as run 10), release 1.1 ECO to GDS, both sign-offs
     - 1.0 +0.366, 1.1 -0.453 (sign-off, func, slow)
     - 1.1 -1.613
     - 1.0 +0.054, 1.1 -0.089 (shift, fast)
     - 0
     - 0 on both; 1.1 has 9 open nets
     - 962,064 and 1,000,589
     - Release 1.1 ECO (1.0 SIGNOFF OPEN, 1.1 SIGNOFF FAIL)
   * - 13
     - release 1.0 again on a new machine (sign-off as run 10); release 1.1 ECO stages mended, partial sign-off
     - 1.0 +0.366, 1.1 -0.368, then -0.337 (sign-off, func, slow)
     - 1.1 -3.416, then -0.860
     - 1.0 +0.054, 1.1 +0.063
     - 0
     - 1.0: 0; 1.1: not run; no open net
     - 1.1: 1,003,900 (sign-off)
     - Release 1.1 ECO fixes (1.0 SIGNOFF OPEN, 1.1 partial: slack fails)
   * - 14
     - release 1.0 again on a new machine; re-timed patch tried and withdrawn; long patch nets buffered in the ECO place
       stage; ``make signoff`` for both releases
     - 1.0 +0.366, 1.1 +0.194 (sign-off, func, slow)
     - 0
     - 1.0 +0.054, 1.1 +0.059 (fast)
     - 0
     - 0 on both
     - 1.0: 964,880; 1.1: 1,023,340 (sign-off)
     - Release 1.1 closed (both SIGNOFF OPEN, only the ``tool:`` row)
   * - 15
     - one uninterrupted ``make signoff`` of commit ``9ba2d1b`` from a new checkout, both releases
     - 1.0 +0.366, 1.1 +0.194 (sign-off, func, slow)
     - 0
     - 1.0 +0.054, 1.1 +0.059 (fast)
     - 0
     - 0 on both
     - as run 14 (release 1.1 database equal to the byte)
     - Run 14's record, section Run 15 (both SIGNOFF OPEN, only the ``tool:`` row)
   * - 16
     - ``make signoff`` of commit ``e3c9ed1`` from a new checkout, three releases; release 1.2 as a metal-only ECO on
       release 1.1 (8 spares rewired); release 1.1's sign-off stopped for memory and run again alone
     - 1.0 +0.366, 1.2 +0.194 (sign-off, func, slow)
     - 0
     - 1.0 +0.054, 1.2 +0.059 (fast)
     - 0
     - 0 on both
     - 1.2: 1,023,338 (sign-off), release 1.1's cells
     - Release 1.2 (1.0 and 1.2 SIGNOFF OPEN, only the ``tool:`` row)
   * - 17
     - ``make signoff`` of commit ``b5f2f5f`` from a new checkout, three releases, two sign-offs at a time; release
       1.1's sign-off stopped by hand for memory
     - 1.0 +0.366, 1.2 +0.194 (sign-off, func, slow)
     - 0
     - 1.0 +0.054, 1.2 +0.059 (fast)
     - 0
     - 0 on both
     - databases equal to run 16's
     - Releases 1.0 to 1.2 rebuilt (SIGNOFF FAIL on the lock alone, and the ``tool:`` row)
   * - 18
     - ``make signoff`` of commit ``a2f06fe`` from a new checkout, release 2.0 (third start)
     - -0.278 (sign-off, func, slow)
     - -0.278
     - +0.056 (fast)
     - 0
     - 2 rules (gate poly, Metal1 window)
     - 943,864 (sign-off)
     - Release 2.0 (SIGNOFF FAIL: crossings, slack, DRC; power 106.30 mW)
   * - 19
     - ``make signoff`` from a new checkout, release 2.0: first start at ``8f51a9b`` stopped in the ECO rounds' final
       route (DRT-1010), second at ``9f4d835`` in the same clone from the ECO rounds on
     - +0.088 (sign-off, func, slow)
     - 0
     - +0.062 (shift, fast)
     - 0
     - 0
     - 943,893 (sign-off)
     - Release 2.0 sign-off (SIGNOFF OPEN, only the ``tool:`` row; power 106.30 mW)
   * - 20
     - prerequisites of ``make signoff`` of ``b5f2f5f`` from a new checkout (three releases' databases); sign-off part
       not started
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - databases equal to run 16's
     - Releases document, section Releases 1.0 to 1.2
   * - 21
     - ECO rounds of ``5be5c48`` on run 19's stages (setup margin 0.30 ns); stopped after the rounds
     - +0.092 (the round's own view)
     - 0
     - not timed
     - 0
     - not routed
     - not measured
     - Setup closure
   * - 22
     - ECO rounds to sign-off of ``29bb005`` on run 19's stages (buffer ahead of the ``spi_miso`` pad)
     - +0.222 (sign-off, func, slow)
     - 0
     - +0.062 (shift, fast)
     - 0
     - 0
     - 943,938 (sign-off)
     - Setup closure (SIGNOFF OPEN, only the ``tool:`` row)
   * - 23
     - ECO rounds to sign-off of ``9d00301`` on run 19's stages (slow fan-out buffers sized up)
     - +0.320 (sign-off, func, slow, ``spi_miso``; core clock +0.360)
     - 0
     - +0.062 (shift, fast)
     - 0
     - 0
     - 943,976 (sign-off)
     - Setup closure (SIGNOFF OPEN, only the ``tool:`` row)
   * - 24
     - ``make signoff`` of ``2ae5caf`` from a new checkout: release 2.0 with the fast grade's configuration
     - +0.226 (sign-off, func, slow, ``spi_miso``; core clock +0.357); -0.731 at 6.430 ns (263 endpoints)
     - 0; -55.13 at 6.430 ns
     - +0.070 (shift, slow)
     - 0
     - 0
     - 943,501 (sign-off)
     - Release 2.0 from an empty build, and the fast grade's starting figures (SIGNOFF FAIL: one slew pin)
   * - 25
     - trial of the fast grade's flow to GDS (period 6.430 ns, lead target 0.85 ns); sign-off's timing checks only
     - -0.792 at 6.430 ns (crossbar select, 11 endpoints)
     - -3.631
     - not timed
     - 0
     - 0
     - 944,348 (flow)
     - Closing the fast grade, attempt 1
   * - 26
     - ``make signoff`` of ``afe8fa8`` from a new checkout: release 3.0, repairs without ``sg13g2_buf_1``
     - +0.168 (sign-off, func, slow, ``spi_miso``; core clock +0.994); -0.094 at 6.430 ns (1 endpoint)
     - 0; -0.094 at 6.430 ns
     - +0.047 (func, fast)
     - 0
     - 0
     - 963,775 (sign-off)
     - Closing the fast grade, attempt 2 (SIGNOFF FAIL at both grades: electrical, parasitics)
   * - 27
     - attempt 3 (``4ec7039``, commit compare registered) to GDS; the fast grade's ``slack``, ``electrical`` and
       ``parasitics`` checks only
     - -0.020 at 6.430 ns (root gate enable)
     - -0.020
     - +0.062
     - 0
     - 0
     - not measured
     - Closing the fast grade, attempt 3
   * - 28
     - trial of attempt 4 (root gate enable buffers, limits round) on attempt 3's repair round; the sign-off's
       ``slack``, ``electrical``, ``parasitics`` and ``clocks`` checks of both grades
     - +0.186 (func, slow); +0.167 at 6.430 ns (crossbar select)
     - 0
     - +0.062
     - 0
     - not run
     - 965,239 (flow)
     - Release 3.0's sign-off, trials
   * - 29
     - ``make signoff`` of ``e30d371`` from a new checkout: release 3.0 with the limits round
     - -0.089 at both grades (recovery, ``spi_cs_n`` to the SPI flops, 28 endpoints)
     - -1.629
     - +0.054 (shift, fast)
     - 0
     - 0
     - 968,968 (sign-off)
     - Release 3.0's sign-off (SIGNOFF FAIL at both grades: slack)
   * - 30
     - ``make signoff`` of ``442ec07`` from a new checkout: release 3.0 with the limits round's setup guard
     - +0.184 (func, slow, ``spi_miso``); +0.171 at 6.430 ns (core clock)
     - 0
     - +0.048 (shift, fast)
     - 0
     - 0
     - 967,839 (sign-off)
     - Release 3.0's sign-off (SIGNOFF OPEN at both grades)
   * - 31
     - ``make signoff`` of ``960fac8`` from a new checkout: release 3.0 with port A's lead end and its self-test case
     - +0.200 (recovery, slow, ``spi_cs_n``); +0.058 at 6.430 ns (``lof_q``)
     - 0
     - +0.054 (shift, fast)
     - 0
     - 0
     - 968,966 (sign-off)
     - Release 3.0's sign-off (SIGNOFF OPEN at both grades; every own check passed)
   * - 32
     - ``make gds`` of ``9d36078`` (traced): the repeatable tree stage and ``REVISION`` 0x0031, before the closing gate
     - -0.621 at 6.430 ns (``first_address_q[1]``, east receive, limits round's check)
     - not read
     - +0.058 (fast)
     - 0
     - 0
     - 962,543 (flow)
     - Runs 32 to 34 (reached the GDS with the miss that the gate now stops)
   * - 33
     - ``make signoff`` of ``8481633`` from a new checkout, traced: release 3.1
     - +0.195 (``spi_miso``) at both grades
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 965,558 (sign-off)
     - Release 3.1's sign-off (SIGNOFF OPEN at both grades; every own check passed)
   * - 34
     - the same command in a second new checkout, beside run 33
     - equal to run 33
     - 0
     - equal to run 33
     - 0
     - 0
     - equal to run 33
     - Every stage database and the GDS equal to run 33's to the byte
   * - 35
     - ``make gds`` of ``5d64ed3`` from an empty folder: release 4.0's RTL; the ECO stage again at ``adaca84`` and
       both sign-offs, cut short when the machine was replaced
     - -0.225 at 6.430 ns (``column_q[242]``, closing gate); +0.163 at ``adaca84``
     - not read
     - +0.061 (fast)
     - 0
     - not read
     - not read
     - Runs 35 and 36 (the gate stopped the first build; grid and IR failed on one guard buffer without supplies)
   * - 36
     - ``make signoff`` of ``9ad6bb9`` from a new checkout with an empty ``build/`` on a new machine: release 4.0
     - +0.217 (``spi_miso``) at 7.518 ns; +0.163 at 6.430 ns (``column_q[242]``)
     - 0
     - +0.061 (fast)
     - 0
     - 0
     - 971,147 (sign-off)
     - Release 4.0's sign-off (SIGNOFF OPEN at both grades; every own check passed)
   * - 37
     - ``make gds views`` from an empty ``build/`` on a new machine (ECO stage again at ``9717460``), then ``make
       signoff`` at ``5927e1c``: release 4.0 with the SRAMs' antenna diodes
     - +0.259 (``spi_miso``) at 7.518 and 6.430 ns; first build stopped by the gate on one clock pin's slew at the
       typical corner
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 986,302 (sign-off)
     - Run 37: antenna diodes at the SRAMs (SIGNOFF OPEN at both grades; every own check passed)
