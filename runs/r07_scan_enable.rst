Run 7: scan_en free in the flow, unit RC fitted again, clock-tree margin from the drift
=======================================================================================

The flow ran from the technology set-up to the GDS at 8 threads on commit ee45ccc, in a build folder of its own.
It carries three changes that run 6 called for:

- Both modes hold scan_en by case analysis, which left its buffer tree without slews in the flow's timer, so the
  flow now frees scan_en after reading the constraints. The placement repair then found 22 slew violations and
  resized 34 cells, the clock-tree repair one, and the global-route repair seven. The routed repair works to the
  same 10% slew and capacitance margins.
- The unit RC of ``flow/layer_rc.tcl`` is fitted again on run 6, whose M7 signal wires run beside the new M7
  power straps.
- The clock-tree setup margin is 50 ps, above the 46 ps 95th-percentile loss that run 6 measured.

==========================================  ===================  ===================
Figure (flow's own, extracted wires)        Run 6                Run 7
==========================================  ===================  ===================
setup after the clock tree, func SS         +10.4 ps             +34.3 ps
setup after routed repair, func SS          +18.2 ps             +63.3 ps
hold after routed repair, FF                +9.2 ps              +7.9 ps
hold buffers from the tree stage            6,537 (765 at        6,308 (779 at
                                            macro inputs)        macro inputs)
worst hold at a macro input, tree stage     +7.7 ps              +10.3 ps
port registers against the mean, SS         within +13.6 ps      within +18.0 ps
cells added or changed by routed repair     2,184                2,204
router and antenna violations               0, 0                 0, 0
placed cells (final, without fill)          111,483              112,365
==========================================  ===================  ===================

The own checks on run 7::

   layer rc:  M7 capacitance -5.9% against the fit (limit 5%), M2 to M6 within 2.0%: FAIL
   slack correlation: within 25 ps: 937 of 2000 (46.9%), limit 95% with none missing: FAIL
   stage drift: placement p95 loss +160.8 ps against a margin of 0: FAIL
                clock tree p95 loss +24.6 ps against 50 ps: PASS
                global route p95 loss -6.8 ps against 5 ps: PASS
   floorplan and scan check on the placed and final design, routed-design check: PASS

The M7 fit moved from 7.2% to 5.9% in one round, because M7 now carries more signal wire (108,000 um against
94,000) and its capacitance follows how much of it runs beside the straps. The global-route estimate is now 29 ps
pessimistic on average, against 24 ps in run 6.

The clock-tree report found 1,300 port registers in run 7 against 1,933 in run 6. The count follows the paths
that the timer traces from the ports, and run 7 no longer holds scan_en constant there; the cause was not read
further in this run.

Sign-off
--------

The whole sign-off command ran on this layout (``signoff run signoff/rfp.toml -j 8 --record``, 82 minutes) and
gave ``SIGNOFF PASS rfp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The
lock check was not applicable only because that run's folder had no lock beside it. It wrote
``runs/signoff.csv``. Power 62.59 mW, macros 31.24 mW, port registers within 13.4 ps of the mean arrival, clock
skew 22.4 ps, largest clock-pin slew 41.2 ps. The block is not signed off as a whole, because three of the
project's own checks still miss (above).

======================================  ==========================  ==========================
Sign-off figure                         Run 6                       Run 7
======================================  ==========================  ==========================
setup func SS / shift SS                +21.1 / +528.9 ps           +68.5 / +538.6 ps
hold func FF / shift FF                 +8.8 / +8.8 ps              +7.3 / +7.3 ps
slew                                    11 pins over                pass
static drop VDD / VSS                   0.84% / 1.62%               0.90% / 1.61%
drc, lvs, routing                       pass                        pass
======================================  ==========================  ==========================
