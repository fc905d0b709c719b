Runs
====

Each row of ``runs.csv`` is a run of the flow that decided something, and the record named in it gives the
cause, the fix and the report lines. Setup slack is at the slow corner and hold slack at the fast corner, both
in ``func``; from run 5 on, a figure marked sign-off is the sign-off command's, on its own extraction, and one
marked extracted is the flow's own report on OpenRCX extraction. DRC counts router violations, and for run 5 the
sign-off deck's markers in the windows it drew. Cells count placed standard cells without taps or fill, and area
is the placer's movable cell area (run 1: synthesized cells and the standard-cell share of the synthesized area).

The RTL is frozen at commit a157ee0, the last RTL change, from run 5 on. The die outline that the starting
utilization of 62% gave at RTL freeze is 125.388 x 250.830 um (core 123.228 x 248.670 um, inset 1.08 um), and
the block's settings state it from run 10 on. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` holds the main figures of the last whole sign-off run, written by the sign-off command with
``--record`` (run 37 for the block ``rfp`` of release 1.1, run 39 for ``rfp_eco1``, ECO 1 of release 1.2, both
written again unchanged by run 44; run 16
had renewed the record of run 13 for release 1.0), against which a release run of the same layout compares its
figures. Run 39 is the sign-off of ECO 1 on the layout of run 38 (``r39_eco1_signoff.rst``), and
``r39_eco_floorplan.png`` is drawn by ``make eco-picture`` from its final DEF, with the twelve new cells marked.
Run 40 is the release run of commit cd0edda, with the ECO's first bench, and run 41 the release run of 1.2,
commit 2026095, whose bench directs the cases of review finding R23 and also runs on a netlist with delays
(``r40_release.rst``, ``r41_release.rst``); both built the DEF files of runs 38 and 39 again byte for byte.
Run 42 rebuilt release 1.0 from commit 55d6fe4 and ran the sign-off command's slack, size and power groups on it
(``r42_rebuild_1_0.rst``). Run 43 is the release run of commit 607802b, whose sign-off configurations allow
constant outputs on six named bits of ``probe_tag`` instead of the whole bus (``r43_release.rst``); it built the
same DEF files again. Run 44 is ``make signoff SIGNOFF_ARGS=--record`` in the build of run 43
(``r44_record.rst``), which wrote ``signoff.csv`` unchanged.
The release of run 14 found those of run 13 again, and the release
of run 17 those of run 16. ``r17_floorplan.png``, ``r14_floorplan.png``, ``r13_floorplan.png`` and
``r12_floorplan.png`` are drawn by ``make floorplan-picture`` from the final DEF of runs 17, 14, 13 and 12, and
``r17_route.png``, ``r14_route.png``, ``r13_route.png`` and ``r12_route.png`` by ``make image-route``, reduced to
half size. ``r17_correlation.rst``, ``r14_correlation.rst``, ``r13_correlation.rst`` and ``r12_correlation.rst``
are written by ``make correlation-record RUN=17`` (and ``RUN=14``, ``RUN=13``, ``RUN=12``) from those runs' own
checks. The drop maps ``r17_ir_*.png``, ``r14_ir_*.png``, ``r13_ir_*.png``, ``r12_ir_*.png`` and
``r09_ir_*.png`` are drawn by ``make ir-map`` from the node voltages of runs 17, 14, 13, 12 and 9.
Runs 19 to 29 are trials of release 1.1 on copies of the build (``r19_trials.rst``), and
``r18_breakdown.rst`` breaks the layout of release 1.0 down by group of cells from run 18's power check, as ``make
power-breakdown`` does. Run 30 is the first build of the 1.1 flow at eight threads, run 31 its whole sign-off run,
which failed on the clock slew behind the gates of synthesis, and run 32 a trial of the fix, which ran the clock and
power checks alone (all three in ``r31_signoff.rst``). Run 33 is the whole sign-off run of the fixed layout, which
missed the hold goal in ``shift`` at FF (``r33_signoff.rst``), and run 34 the whole sign-off run with the larger
hold margin, whose ``--record`` renewed ``signoff.csv`` (``r34_signoff.rst``). Run 35 is the release run of that
layout (``r35_release.rst``), which passed; run 36 the whole sign-off run of the layout with the ``clk_reg`` root
delay aimed at the routed mean and a 10 ps hold margin, which missed the hold goal in ``shift`` at FF
(``r36_signoff.rst``); run 37 the whole sign-off run of its fix, whose ``--record`` renewed ``signoff.csv``
(``r37_signoff.rst``); and run 38 the release run of 1.1 (``r38_release.rst``). ``r37_floorplan.png``,
``r37_route.png`` and ``r37_ir_*.png`` are drawn from run 37 in the same way as those of run 34 below, and ``r38_correlation.rst`` is written by
``make correlation-record RUN=38`` from the release run's own checks. ``r33_floorplan.png``, ``r33_route.png``, ``r34_floorplan.png`` and ``r34_route.png`` are drawn from the
final DEF of runs 33 and 34, ``r34_ir_*.png`` by ``make ir-map`` from run 34, and ``r34_correlation.rst`` by ``make
correlation-record RUN=34`` from run 34's own checks.
Run 18 is ``make release`` on commit 19c3d97, which has that monitor; its layout and figures are those of run 17, so
it drew no pictures or tables of its own. ``lq_record_monitor.rst`` records the monitor that the own clock-gate check binds into the LQ record for surviving
mutant 20, and the simulations that show it catches the mutant's change; it changes no layout. ``r15_hold_margin.rst`` records a trial of the routed repair's hold margin on a copy of run 14's build, which ran
only the slack and electrical groups of the sign-off command.
