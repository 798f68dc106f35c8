Run 17: releases 1.0 to 1.2 rebuilt from commit b5f2f5f, two sign-offs at a time
=================================================================================

Run 17 is ``make signoff THREADS=4 ROUTE_THREADS=8`` of commit ``b5f2f5f`` in a new clone with an empty ``build/``,
the first run of that commit's sign-off order end to end: the sign-offs of releases 1.0 and 1.1 side by side, and
release 1.2's when release 1.0's ends. It ran beside the development of release 2.0 on the same machine.

Every stage of the three releases was rebuilt, and each final database came out equal to the byte to run 16's:
release 1.0's GDS after 1 h 19 min, release 1.1's after 1 h 57 min and release 1.2's after 2 h 06 min. The sign-offs
of releases 1.0 and 1.1 started at 09:17 and together held 39 of the machine's 47 GiB during DRC, the sign-off
process itself taking 6 to 8 GiB and each DRC deck about 3.5 GiB. Release 2.0's sign-off was due to start within the
hour, and three sign-offs had outgrown the memory in run 16, so release 1.1's sign-off was stopped by hand after
27 minutes, in DRC. The order itself worked: release 1.2's sign-off started when release 1.0's ended.

.. code-block:: text

   release 1.0: SIGNOFF FAIL lena_adm (not signed off): 28 passed; failed: lock; open: routing
     fail files: 16 of 16 locked files are missing or changed: model/adm_model.py, model/make_cases.py,
     signoff/lena_adm.limits.toml, tb/lena_adm_tb.sv, tests/cases/ais_loc.hex and 11 more
   figures: power_mw=117.42 setup_slack_ns=0.36565 hold_slack_ns=0.05356 synth_cells=40614 (run 10's)
   release 1.1: stopped in DRC, no verdict
   release 1.2: SIGNOFF FAIL lena_adm-1v2 (not signed off): 29 passed; failed: lock; open: routing
   figures: power_mw=129.57 setup_slack_ns=0.19422 (run 16's)

The lock check fails because the lock now holds release 1.2's bench and the power goal of release 2.0, which commit
``b5f2f5f``'s own copies predate, so no configuration of that commit can pass it any more. Apart from the lock, release
1.0 passed every group but the ``tool:`` row, with run 10's figures, and release 1.2 every group but the ``tool:``
row, with run 16's.
