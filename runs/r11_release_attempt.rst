Run 11: the margins of run 10, and a release that could not start
=================================================================

Run 11 is ``make release`` at 8 threads on a clean checkout of commit 0a70941, in an empty build folder, with the
stage margins (215, 50 and 30 ps) and layer values that run 10 measured. The flow reached the GDS and the views,
and every own check ran.

Own checks
----------

Every own check passed except the slack correlation, and every bad case failed as it must. The stage drift now
passes on the new margins::

   stage         database       parasitics                              matched    mean     p95   worst  margin  result
   placement     3_3_place.odb  placement estimate, ideal clocks           2000   +68.0  +196.6  +255.4     215  PASS
   clock tree    4_cts.odb      placement estimate, propagated clocks      2000    -5.3   +10.0   +53.0      50  PASS
   global route  5_1_grt.odb    global-route estimate                      2000    -0.8   +13.2   +68.3      30  PASS

   limit 5% per layer on M2 to M7: PASS                      (largest error M5 capacitance -1.7%)

   extracted minus estimated slack: mean +3.2 ps, median +2.0 ps, from -41.6 to +61.9 ps
   within 25 ps: 1870 of 2000 (93.5%), limit 95% with none missing: FAIL

The slack correlation had passed at 97.5% in run 9 and 95.5% in run 10. Of the 130 endpoints outside 25 ps, 114
are better on extraction than on the estimate, most of them the completion data of the match pipes (43) and the
LQ-record fields read for training (``u_dispatch.tr_key`` and ``tr_ctx``, 41). On the worst of them
(``tr_key[31]``, +61.9 ps) the same path has 10 to 25% more capacitance on its longer nets in the global-route
estimate than on extraction, so each stage is slower there. Timed against the routing before the routed repair,
on the same netlist as the estimate, 94.2% lie within 25 ps, so the 922 hold buffers and 114 resized cells of the
repair are not the cause. The global routes of these nets are longer than their detailed routes, which the
estimate follows::

   net       driver          global route   detailed route
   net198    rebuffer198     106.59 um      90.57 um
   net21130  rebuffer22118    79.80 um      73.69 um
   net12952  rebuffer12952    54.15 um      43.29 um
   _091803_  _164831_         44.46 um      39.35 um

Why the global router takes the longer paths was not found. Its layer adjustments are not the cause: a global
route of run 12's clock-tree database with every adjustment halved (M2 0.15, M3 0.12, M4 0.10, M5 0.05, M7
0.05) gave these nets 107.73, 82.08, 53.58 and 40.47 um, within 3% of the lengths above and still longer than
their detailed routes. Nor are the bars over the macro pin columns: without them the lengths were 108.87, 80.37,
54.15 and 41.04 um. Both trials left the routes as long, which points at the global router's own measure of a
net on its grid of gcells rather than at congestion; its gcell size is what is left to try, judged on this
table. The check is listed in ``signoff/pending`` with its figure.

Run 13's record corrects this diagnosis. The lengths above are those of the global router's own length report,
which reads longer than the guides that the estimate follows. The guides and the detailed routes of these nets
are within a few percent of each other, and the difference lies in the spacing that the detailed router gives
late nets.

Sign-off
--------

The sign-off command stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so that file must come from an earlier
``make signoff SIGNOFF_ARGS=--record`` on the same layout. ``make release`` no longer passes ``--record``, and the
closure run comes first (run 12).

Figures
-------

=================================  ================  ================
Figure                             Run 10            Run 11
=================================  ================  ================
setup, ``func`` SS, extracted      +51.4 ps          +54.7 ps
hold, FF, extracted                +9.8 ps           +9.6 ps
placed cells                       109,290           109,937
hold buffers, final                3,791             4,174
global-route overflow              0                 1 gcell (M3)
router violations                  0                 0
SLVT share of the final cells      6.3%              7.8%
=================================  ================  ================

Worst setup slack by risk class (``make risk-paths``)::

   class                     slack ps  depth  wire %  endpoints
   AGU match                    121.1     18     8.7        219
   probe issue                  245.8     13     6.7          6
   invalidate broadcast         102.9     14     3.3        128
   dispatch lookup              148.5     12     8.9         96
   macro read data               65.0     18     0.4        768
   fill into buffer             262.3      4     5.2        426
   register port, clk           229.7      8     2.5        393
   register port, clk_reg       700.9      2     0.4         76
   whole block                   54.7     33     4.1      36606

No class lies under 45 ps (5% of the period). The macro read data class is the closest, at 65.0 ps through 16 to
18 stages of the stride bank's write path.
