Run 38: release 1.1
===================

The run
-------

``make release THREADS=8`` ran on a clean clone of commit 148f2d5, in an empty build folder with the locked
limits beside the checkout, from 06:11 to 07:25 (74 minutes, 23 of them beside a dry run of the CI
command). Commit 148f2d5 holds the layout of run 37 (commit b14edab) and adds only run records, documents and the
``runs/signoff.csv`` that run 37 wrote. The target found no change in the checkout and no open item in
``signoff/pending``. It rebuilt the technology set-up, synthesis and every stage to the GDS and the views, ran
every own check and then ``signoff run signoff/rfp.toml --release -j 8``, which compared its figures with
``runs/signoff.csv`` of run 37. The verdict::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. The record check found all 22 figures of ``runs/signoff.csv`` again.
Some lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 572 s
   PASS  slack        36 of 36 items passed, 810 s
   PASS  power        4 of 4 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  clocks       13 of 13 items passed, 3409 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

   setup/func/SS  0.077955 ns (at least 0), g_match[0].u_match.a1_lqid[4]$_DFF_P_/QN to u_dispatch.tr_key[8]$_DFF_P_/D
   hold/func/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   hold/shift/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   power_mw  61.342 (at most 61.5)
   cell_area_um2  14647 (at most 15000)
   placed_cells  90485 (at most 1.02e+05)
   power_mw  61.342, recorded as 61.342 (within 1.23)

Every own check passed and every bad case failed as it must. The final DEF is byte for byte that of run 37, and
the risk-path table and the routed repair's report are the same files, so every figure of the run 37 record holds
for this run. The correlation and drift tables of this run are in ``r38_correlation.rst``, written by ``make
correlation-record RUN=38`` from the run's own reports.

Release 1.1 against release 1.0
-------------------------------

==============================================  ====================  ====================
Figure                                          Run 17 (release 1.0)  Run 38 (release 1.1)
==============================================  ====================  ====================
power, workload at TT                           64.92 mW              61.34 mW
cell area                                       15,661 um2            14,647 um2
placed cells                                    109,060               90,485
cells placed by the hold repair, final          3,297                 2,730 (run 37)
setup, ``func`` SS                              +57.2 ps              +78.0 ps
hold, ``func`` / ``shift`` FF                   +7.4 / +7.4 ps        +9.2 / +9.2 ps
stage drift, placement p95 / margin             193.7 / 215 ps        89.4 / 130 ps
==============================================  ====================  ====================

The hold-repair count is the own count of ``make power-breakdown`` on run 37's power check, whose layout this is.

Not checked
-----------

The rebuild of release 1.0 from commit 55d6fe4 was not run again. The views written by this run were checked by
the own constraint check of the views, not loaded into a top.
