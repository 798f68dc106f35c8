Hand-off reports and views of run 10
====================================

``make views``, ``make reports`` and ``make clock-report`` (with each corner's own extraction) were run at commit
6665d99 on run 10's final database, with the parasitics that ``make views`` extracts for each corner. The reports are
the flow's own timing and power, not a sign-off. Their slacks lie up to 0.11 ns below the sign-off's (worst core setup
+0.255 ns against +0.366 ns, worst hold +0.037 ns against +0.054 ns). The cause is the standard-cell Liberty: the flow
reads the kit's ``libs.ref`` copy, revision 0.1.4, and the sign-off the flow platform's copy, revision 0.1.3. With
the platform's copy and either parasitics file (the hand-off SPEF or the sign-off's own extraction), the same timing
session gives +0.366 ns and +0.054 ns exactly, and with the kit's copy +0.255 ns and +0.037 ns for both. This was
measured with ``report_worst_slack`` in scratch sessions on run 10's database, outside the make targets. The full reports stay in ``build/reports``. ``make reports`` took 6.5 minutes with ``-j2``.

Timing
------

.. list-table:: Worst slack of each mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, core clock
     - Hold, any clock
     - Worst bounded crossing
   * - func
     - slow
     - +0.255
     - +0.096
     - +0.900 (``spi_sclk`` to ``clk``)
   * - func
     - typical
     - +3.130
     - +0.181
     - +3.655
   * - func
     - fast
     - +4.742
     - +0.037
     - +5.109
   * - shift
     - slow
     - +28.253
     - +0.096
     - +0.900
   * - shift
     - typical
     - +28.876
     - +0.152
     - +3.655
   * - shift
     - fast
     - +29.212
     - +0.037
     - +5.109

.. list-table:: Port budgets in ``func``, worst over the three corners (ns)
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
   * - ``rx?_data``, ``rx?_fp``
     - +5.922 (slow)
     - +0.478 (slow), +0.750 (fast)
   * - ``tx?_data``, ``tx?_fp``
     - +1.073 (fast), +1.198 (slow)
     - +1.544 (slow)
   * - ``spi_cs_n`` (recovery), ``spi_mosi``
     - +0.542, +1.785 (slow)
     - +0.294 (fast)
   * - ``spi_miso``
     - +0.387 (slow)
     - more than 20

Slew, capacitance and fan-out have no violation apart from the 32 board-facing pad pins, whose board load lies above
their Liberty limits. Two clock buffers drive 10 pins against a fan-out of 8 when the antenna diodes on their nets
are counted, and 4 and 7 without them, as the sign-off counts. In ``shift`` the ``spi_cs_n`` input has no timed path. With
``test_mode`` high the SPI shift logic takes its reset from ``rst_n``, which ``shift`` holds high, and not from
``spi_cs_n``, since in test mode every reset follows ``rst_n`` directly, and the reports found no other endpoint
behind it.

The worst core-clock path at the slow corner, as ``build/reports/timing_func_slow_paths.txt`` gives it (cell names
cut at 118 characters):

.. code-block:: text

   == setup, captured by clk
   Startpoint: u_core/u_rx_east/u_frame/sts_q[0]$_DFFE_PN1P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_core/u_rx_east/u_write/first_address_q[2]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock clk (rise edge)
                               0.000    0.000   clock source latency
        2    0.244    0.398    0.297    0.297 ^ clk (in)
                      0.531    0.000    0.297 ^ u_pad_clk/pad (sg13g2_IOPadIn)
        1    0.022    0.102    0.134    0.431 ^ u_pad_clk/p2c (sg13g2_IOPadIn)
                      0.077    0.002    0.433 ^ clk_trunk_buffer_2/A (sg13g2_buf_16)
        1    0.067    0.047    0.140    0.573 ^ clk_trunk_buffer_2/X (sg13g2_buf_16)
                      0.050    0.011    0.584 ^ clk_trunk_buffer_1/A (sg13g2_buf_16)
        1    0.106    0.059    0.130    0.714 ^ clk_trunk_buffer_1/X (sg13g2_buf_16)
                      0.075    0.025    0.739 ^ clk_trunk_buffer_0/A (sg13g2_buf_16)
        3    0.033    0.036    0.131    0.870 ^ clk_trunk_buffer_0/X (sg13g2_buf_16)
                      0.036    0.001    0.871 ^ clk_split_buffer_1/A (sg13g2_buf_8)
        3    0.030    0.043    0.116    0.986 ^ clk_split_buffer_1/X (sg13g2_buf_8)
                      0.044    0.003    0.989 ^ u_core/u_cg_rx_east/u_cell/CLK (sg13g2_slgcp_1)
        1    0.004    0.046    0.146    1.135 ^ u_core/u_cg_rx_east/u_cell/GCLK (sg13g2_slgcp_1)
                      0.046    0.000    1.135 ^ clk_balance_buffer_rx_east_0/A (sg13g2_buf_2)
        1    0.009    0.048    0.126    1.261 ^ clk_balance_buffer_rx_east_0/X (sg13g2_buf_2)
                      0.048    0.000    1.261 ^ clk_local_rx_east/A (sg13g2_buf_8)
        2    0.184    0.165    0.180    1.441 ^ clk_local_rx_east/X (sg13g2_buf_8)
                      0.188    0.049    1.490 ^ clkbuf_regs_2_/A (sg13g2_buf_16)
        1    0.019    0.037    0.179    1.669 ^ clkbuf_regs_2_/X (sg13g2_buf_16)
                      0.037    0.002    1.670 ^ clkbuf_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        2    0.113    0.063    0.126    1.797 ^ clkbuf_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.069    0.015    1.812 ^ clkbuf_1_0_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        2    0.118    0.066    0.147    1.959 ^ clkbuf_1_0_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.071    0.015    1.974 ^ clkbuf_2_0_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        4    0.179    0.091    0.161    2.135 ^ clkbuf_2_0_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.099    0.022    2.157 ^ clkbuf_4_0_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        5    0.373    0.167    0.204    2.361 ^ clkbuf_4_0_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.200    0.058    2.419 ^ clkbuf_leaf_64_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        6    0.027    0.040    0.186    2.605 ^ clkbuf_leaf_64_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.040    0.001    2.606 ^ u_core/u_rx_east/u_frame/sts_q[0]$_DFFE_PN1P_/CLK (sg13g2_sdfrbpq_1)
        4    0.018    0.140    0.394    3.000 ^ u_core/u_rx_east/u_frame/sts_q[0]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
                      0.140    0.001    3.001 ^ _56639_/A (sg13g2_inv_1)
        4    0.023    0.143    0.191    3.192 v _56639_/Y (sg13g2_inv_1)
                      0.143    0.001    3.193 v _56640_/A (sg13g2_nor4_2)
        1    0.114    1.518    1.313    4.506 ^ _56640_/Y (sg13g2_nor4_2)
                      1.520    0.041    4.547 ^ place22967/A (sg13g2_buf_1)
        2    0.090    0.576    0.798    5.345 ^ place22967/X (sg13g2_buf_1)
                      0.577    0.019    5.363 ^ _56643_/A (sg13g2_nand3_1)
        2    0.011    0.263    0.355    5.719 v _56643_/Y (sg13g2_nand3_1)
                      0.263    0.001    5.720 v _56644_/B (sg13g2_nor2_2)
        1    0.076    0.565    0.525    6.244 ^ _56644_/Y (sg13g2_nor2_2)
                      0.565    0.013    6.257 ^ place22264/A (sg13g2_buf_1)
        3    0.017    0.129    0.329    6.586 ^ place22264/X (sg13g2_buf_1)
                      0.129    0.001    6.588 ^ _56646_/A1 (sg13g2_a21oi_1)
        2    0.013    0.222    0.208    6.796 v _56646_/Y (sg13g2_a21oi_1)
                      0.222    0.001    6.796 v _56748_/B (sg13g2_nor2_1)
        2    0.017    0.357    0.297    7.094 ^ _56748_/Y (sg13g2_nor2_1)
                      0.357    0.001    7.095 ^ _56749_/A (sg13g2_inv_1)
        2    0.008    0.108    0.164    7.259 v _56749_/Y (sg13g2_inv_1)
                      0.108    0.000    7.259 v _57762_/C1 (sg13g2_a221oi_1)
        1    0.004    0.212    0.176    7.435 ^ _57762_/Y (sg13g2_a221oi_1)
                      0.212    0.000    7.435 ^ place20999/A (sg13g2_buf_1)
        1    0.026    0.172    0.281    7.716 ^ place20999/X (sg13g2_buf_1)
                      0.172    0.004    7.720 ^ _57763_/A (sg13g2_inv_2)
        2    0.132    0.347    0.368    8.088 v _57763_/Y (sg13g2_inv_2)
                      0.350    0.028    8.116 v _57790_/C (sg13g2_nor3_1)
        1    0.011    0.307    0.351    8.467 ^ _57790_/Y (sg13g2_nor3_1)
                      0.307    0.001    8.468 ^ place20996/A (sg13g2_buf_4)
        8    0.058    0.121    0.335    8.802 ^ place20996/X (sg13g2_buf_4)
                      0.121    0.005    8.808 ^ place20995/A (sg13g2_buf_8)
        5    0.025    0.044    0.161    8.968 ^ place20995/X (sg13g2_buf_8)
                      0.044    0.001    8.969 ^ _57857_/A (sg13g2_nand2_1)
        1    0.005    0.123    0.090    9.059 v _57857_/Y (sg13g2_nand2_1)
                      0.123    0.000    9.059 v _57858_/B1 (sg13g2_o21ai_1)
        1    0.005    0.123    0.101    9.161 ^ _57858_/Y (sg13g2_o21ai_1)
                      0.123    0.000    9.161 ^ u_core/u_rx_east/u_write/first_address_q[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq
                                        9.161   data arrival time

                               7.518    7.518   clock clk (rise edge)
                               0.000    7.518   clock source latency
        2    0.195    0.321    0.218    7.736 ^ clk (in)
                      0.429    0.000    7.736 ^ u_pad_clk/pad (sg13g2_IOPadIn)
        1    0.020    0.094    0.118    7.855 ^ u_pad_clk/p2c (sg13g2_IOPadIn)
                      0.071    0.001    7.856 ^ clk_trunk_buffer_2/A (sg13g2_buf_16)
        1    0.065    0.046    0.123    7.979 ^ clk_trunk_buffer_2/X (sg13g2_buf_16)
                      0.049    0.010    7.989 ^ clk_trunk_buffer_1/A (sg13g2_buf_16)
        1    0.104    0.058    0.117    8.105 ^ clk_trunk_buffer_1/X (sg13g2_buf_16)
                      0.073    0.022    8.127 ^ clk_trunk_buffer_0/A (sg13g2_buf_16)
        3    0.030    0.035    0.117    8.243 ^ clk_trunk_buffer_0/X (sg13g2_buf_16)
                      0.035    0.001    8.244 ^ clk_split_buffer_1/A (sg13g2_buf_8)
        3    0.027    0.041    0.102    8.347 ^ clk_split_buffer_1/X (sg13g2_buf_8)
                      0.042    0.003    8.349 ^ u_core/u_cg_rx_east/u_cell/CLK (sg13g2_slgcp_1)
        1    0.004    0.044    0.130    8.479 ^ u_core/u_cg_rx_east/u_cell/GCLK (sg13g2_slgcp_1)
                      0.044    0.000    8.479 ^ clk_balance_buffer_rx_east_0/A (sg13g2_buf_2)
        1    0.008    0.045    0.110    8.589 ^ clk_balance_buffer_rx_east_0/X (sg13g2_buf_2)
                      0.045    0.000    8.589 ^ clk_local_rx_east/A (sg13g2_buf_8)
        2    0.180    0.161    0.160    8.749 ^ clk_local_rx_east/X (sg13g2_buf_8)
                      0.183    0.043    8.792 ^ clkbuf_regs_2_/A (sg13g2_buf_16)
        1    0.017    0.036    0.160    8.952 ^ clkbuf_regs_2_/X (sg13g2_buf_16)
                      0.036    0.001    8.953 ^ clkbuf_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        2    0.109    0.062    0.113    9.066 ^ clkbuf_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.067    0.013    9.079 ^ clkbuf_1_0_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        2    0.113    0.064    0.131    9.210 ^ clkbuf_1_0_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.069    0.013    9.223 ^ clkbuf_2_0_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        4    0.169    0.087    0.143    9.366 ^ clkbuf_2_0_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.094    0.018    9.384 ^ clkbuf_4_1_0_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        5    0.182    0.086    0.147    9.531 ^ clkbuf_4_1_0_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.136    0.050    9.581 ^ clkbuf_leaf_1_clk_tap_rx_east_regs/A (sg13g2_buf_16)
        7    0.030    0.038    0.145    9.726 ^ clkbuf_leaf_1_clk_tap_rx_east_regs/X (sg13g2_buf_16)
                      0.038    0.002    9.728 ^ u_core/u_rx_east/u_write/first_address_q[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrb
                              -0.250    9.478   clock uncertainty
                               0.288    9.766   clock reconvergence pessimism
                              -0.350    9.416   library setup time
                                        9.416   data required time
   ---------------------------------------------------------------------------------
                                        9.416   data required time
                                       -9.161   data arrival time
   ---------------------------------------------------------------------------------
                                        0.255   slack (MET)

   == hold, captured by clk

Power
-----

Activity comes from the gate-level simulation of the idle-power check (``tests/idle_power_tb.sv``), full load and
idle, on the routed netlist with typical-corner parasitics. Pad power is the output pads driving the board loads. The
unit split is approximate, because the flat netlist keeps unit names only on registers, and each other cell is shared
among the units that its fan-out reaches. The sign-off's own power figure, 117.4 mW, comes from the bench's workload
run and the sign-off's extraction.

.. code-block:: text

   power, typ corner, func, workload (load) and standby (idle) activity
   idle-power check on the same activity: PASS idle-power, idle standard cells 9.52% of full load
   by group (mW)                  load       idle  idle %
     total                       137.763      6.187     4.49
     sequential                   27.523      2.453     8.91
     combinational                 5.141      0.207     4.03
     clock                        32.047      3.499    10.92
     macro                         1.162      0.001     0.12
     pad                          71.891      0.027     0.04
     standard cells               64.711      6.159     9.52

   by unit (mW)                   load       idle  idle %
     receive east                  7.853      0.156     1.98
     receive west                  7.510      0.217     2.88
     receive add                   7.293      0.174     2.39
     transmit east                 6.197      0.216     3.48
     transmit west                 6.201      0.212     3.42
     transmit drop                 6.741      0.265     3.94
     read and crossbar            11.872      0.123     1.03
     aps                           2.629      2.630   100.04
     registers and spi             1.509      1.447    95.88
     banks                         7.249      0.002     0.03
     frame and core resets         0.724      0.719    99.28
     pads                         71.891      0.027     0.04
     (reaches no unit)             0.000      0.000   100.00
     total                       137.764      6.187     4.49

Views
-----

``make views`` wrote the GDS, the LEF, both netlists, the SDC of both modes, and a Liberty model and SPEF for each
corner, each timing view in a session with one corner loaded. None of them is committed.

Clock report
------------

.. code-block:: text

   PASS clk: insertion delay at most 2.785 ns, limit 3.5 ns                  (slow, slow extraction)
   PASS clk: setup slack between branches at least 0.366 ns at the slow corner
   PASS clk: insertion delay at most 1.278 ns, limit 3.5 ns                  (fast, fast extraction)
   PASS clk: hold slack between branches at least 0.069 ns at the fast corner
