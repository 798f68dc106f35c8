Runs 21 to 23: setup at the slow corner back above release 1.0's
================================================================

Run 19 signed off release 2.0 as OPEN with +0.088 ns of setup at the slow corner, where release 1.0 kept +0.255 ns
with the same Liberty revision. Its two worst paths were a root gate's enable behind a ``sg13g2_nand3_1`` driving
123 fF (``u_read/position_q[43]`` to ``u_cg_regs``, +0.088 ns) and ``spi_miso`` (+0.100 ns), whose register drove
its pad directly. In release 1.0 a ``sg13g2_buf_16`` from the repair stood between them and the path kept +0.397 ns:

.. code-block:: text

   run 19   transmit_shift[15]/Q  111.0 fF  slew 0.373  0.647 ns   u_pad_spi_miso/pad  4.545 ns   slack 0.100
   run 17   transmit_shift[15]/Q   18.2 fF  slew 0.100  0.420 ns   rebuffer31019 (buf_16)  0.164 ns
                                                                   u_pad_spi_miso/pad  4.358 ns   slack 0.397

Each of the three runs changed the ECO rounds only. Each ran ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_ARGS=--record`` in a new clone whose ``build/flow/`` was a copy of run 19's, so every stage up to the repair
round kept its record (the inputs are equal in content) and the ECO rounds, the GDS, the views and the sign-off ran.

Run 21 (commit ``5be5c48``) gave the slow functional round a setup margin of 0.30 ns. The repair reached only +0.092 ns
in its own view, with ``spi_miso`` worst and ``makeBufferedNet failed`` (RSZ-0075) on that register's output, so the
run was stopped after the ECO rounds. Run 22 (``29bb005``) puts a ``sg13g2_buf_16`` of its own ahead of the pad, held
``dont_touch`` against the repair's unbuffering. Its sign-off gave ``spi_miso`` +0.301 ns, and the crossbar's path
from run 18 came back as the worst at +0.222 ns, behind a chain of fan-out buffers that the repair had not touched:

.. code-block:: text

   u_read/u_xbar/source_q[274]/Q     98.5 fF  slew 0.628  0.806 ns
   fanout29022 (sg13g2_buf_1)       147.9 fF  slew 0.936  0.924 ns
   place25891  (sg13g2_buf_1)       152.8 fF  slew 0.968  0.992 ns
   fanout30221 (sg13g2_buf_2)       198.7 fF  slew 0.638  0.785 ns
   ...                                                              slack 0.222 (u_xbar/column_q[274])

The repair found four endpoints under its margin (RSZ-0094), sized five cells and stopped with ``spi_miso`` as its
worst endpoint, whose buffer it may not change (RSZ-0062), so the crossbar's chain kept its ``sg13g2_buf_1`` cells. Run 23 (``9d00301``) sizes up
to ``sg13g2_buf_4`` every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` whose output slew passes 0.30 ns on the paths under
the margin, after the repair. On run 22's database before its round, that alone took ``clk`` from -0.275 to +0.30 ns
in a scratch session. In run 23 it sized four buffers.

.. list-table:: Sign-off figures (func, slow, unless named)
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 22
     - Run 23
   * - Verdict
     - SIGNOFF OPEN, only the ``tool:`` row
     - SIGNOFF OPEN, only the ``tool:`` row
     - SIGNOFF OPEN, only the ``tool:`` row
   * - Worst setup
     - +0.088 (``u_cg_regs`` enable)
     - +0.222 (crossbar)
     - +0.320 (``spi_miso``; core clock +0.360, crossbar)
   * - ``spi_miso`` output setup
     - +0.100
     - +0.301
     - +0.320
   * - Worst hold (shift, fast)
     - +0.062
     - +0.062 (shift, fast)
     - +0.062
   * - Power
     - 106.30 mW
     - 106.30 mW
     - 106.30 mW
   * - Placed cells, standard-cell area
     - 54,160, 943,893 um2
     - 54,159, 943,938 um2
     - 54,161, 943,976 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The project's own checks passed on runs 22 and 23 as on run 19 (reset-x, read-latency, die-rule, idle-power,
signal-layers, fill-rules, scan-shift on all 24 chains, clock-report, spare-check, revision-ties). The clock report's
slowest path between branches went from +0.088 ns (run 19) to +0.358 (run 22) and +0.362 ns (run 23). ``make reports``
and ``make picture-routed`` ran on run 23's database, whose picture is ``lena_adm_route.png``. ``runs/signoff.csv`` is
run 23's. No run from an empty ``build/`` has been made at commit ``9d00301``.

Note that the ECO rounds scale the extraction's resistance by 1.12 and 0.88 as well as its capacitance
(``flow/eco_extract.tcl``), while the sign-off scales the capacitance alone, so the rounds see the slow corner a
little worse than the sign-off does. It was left so, since it errs on the safe side and a change would alter the
stage's inputs after run 23.
