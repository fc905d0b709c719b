Run 18: release run of the current main, with the LQ-record monitor
====================================================================

The run
-------

``make release THREADS=8`` ran on a clean checkout of commit 19c3d97, in an empty build folder with the locked
limits beside the checkout, from 18:17 to 19:14 (56 minutes). Commit 19c3d97 differs from the release commit
55d6fe4 in run records, documents and the own checks: the bench now counts what an LQ-record monitor sees, and
``make signoff`` runs ``monitor-sim-bad`` among its own checks (``lq_record_monitor.rst``). It changes no RTL and
no input of synthesis or of a layout stage. The target found no change in the checkout and no open item in
``signoff/pending``, rebuilt everything to the GDS and the views, ran every own check and then
``signoff run signoff/rfp.toml --release -j 8``, which compared its figures with ``runs/signoff.csv`` of run 16.
The verdict::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. Some lines of the report::

   PASS  bench        16 of 16 items passed, 140 s
   PASS  slack        36 of 36 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  sdc          23 of 23 items passed, 2445 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

   setup/func/SS  0.057199 ns (at least 0), u_dispatch.d3_count_q[4]$_DFF_P_/QN to u_stride.str_addr[84]$_DFF_P_/D
   hold/func/FF   0.007396 ns (at least 0), u_context.g_bank[1].queue_row[1]$_DFFE_PP_/QN to u_dispatch.tr_addr_q[66]$_DFF_P_/SI
   drop/VSS  1.6226 % (at most 3), 11.4 mV at clk_macro_24 (111.51, 247.86)
   die_area_um2  31451 (at most 31452)

The own checks printed, among the rest::

   gate-enable-sim: PASS, 12 runs with the monitors of tb/rfp_gate_monitor.sv tb/rfp_record_monitor.sv
   gate-enable-sim-bad: PASS, the gates left open were caught
   monitor-sim-bad: PASS, the edit was caught by the monitor

Against run 17
--------------

The final DEF and the final netlist are byte for byte those of run 17, and so is the risk-path table. Of the 106
figures in the sign-off report, all but one are equal to run 17's; the one that differs is the wall time of the
RTL simulation (2.96 s against 3.87 s). The figures, pictures, drop maps and correlation tables of run 17 therefore
stand for this layout, and no new ones were drawn.

Wall times
----------

From the times at which the build wrote its files: flow from the technology set-up to the GDS, 9 minutes (to
18:26); views and own checks, 7 minutes (to 18:33); the sign-off command, 41 minutes (to 19:14); whole run, 56
minutes.

Failed or not checked
---------------------

Nothing failed. The CI script (``bash .ci/run``) ran on a clean clone of commit 19c3d97 with an empty HOME and
``CI=true`` and passed in 23 minutes. Not checked, as in every run: the inside of the register files, whose timing,
power and drop rest on their typical-only Liberty and are estimates, and metal density fill, which the flow does
not add.
