Run 6: power grid through M7, second sign-off, first correlation tables
=======================================================================

The flow ran from the power grid to the GDS at 8 threads on commit df00d7e, with the grid and feed points that
run 5 called for. The whole sign-off command ran on the result (``-j 8``) and was stopped after its last judged
check but before the audit of the constraints, which had passed on run 5 with the same constraint files, so the
verdict line and ``report.json`` were not written. The figures below are read from its per-check lines and
reports.

======================================  ===========================  ===========================
Figure                                  Run 5 (sign-off)             Run 6 (sign-off)
======================================  ===========================  ===========================
structure, crossings                    FAIL, FAIL                   pass (7 of 7), pass (7 of 7)
drc                                     236 M6.W.2, 43 V7.M7.EN.1    pass (3 of 3)
static drop VDD / VSS                   within 3% / 3.18%            0.84% / 1.62% (5.9 / 11.4 mV)
feed points VDD / VSS                   35 / 16                      50 / 28
setup func SS / shift SS                +22.1 / +525.5 ps            +21.1 / +528.9 ps
hold func FF / shift FF                 +1.6 / +1.6 ps               +8.8 / +8.8 ps
slew                                    5 pins over (scan_en, ICG)   11 pins over (scan_en tree)
port buffers                            15 scan outputs without one  pass
router violations                       0                            0
======================================  ===========================  ===========================

The one failing check is electrical::

   FAIL  electrical   11 of 13 items passed, 1302 s
           fail slew/func/SS: 11 pins over; worst rebuffer35/A 0.3261 ns (at most 0.32), rebuffer33/A 0.3257 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst rebuffer35/A 0.3261 ns (at most 0.32), rebuffer33/A 0.3257 ns (at most 0.32)

The eleven pins are the loads of one INVx2 in the scan_en buffer tree, four levels below the port. Both modes
hold scan_en by case analysis, so the flow's timer gave that net no slew (62 ps read at global route, against
326 ps in sign-off) and no repair touched it. The flow now frees scan_en after reading the constraints (run 7).

The routed design of run 6 is in ``r06_route.png``: signal layers M2 to M7, with the supply layers hidden.

Layer RC (requirement 5)
------------------------

The fit solves, over every routed signal net, the extracted resistance and capacitance (ground and coupling
together) against the net's length on each layer and its vias, each net weighted by the inverse of its length.
M2 to M6 agree within 1.5%. M7 now runs beside the new power straps, and its capacitance is 7.2% above the value
that the flow uses, so the check fails until the values are fitted again (``make layer-rc-write``) and the flow
rerun::

   layer rc of the flow against a fit to extraction, 5_3_eco.odb, 112737 routed signal nets
   layer      length       flow_r     fitted_r    error       flow_c     fitted_c    error
                  um      kohm/um      kohm/um        %        fF/um        fF/um        %
   M2         117602  2.96055e-02  2.96173e-02     -0.0  2.23658e-01  2.23982e-01     -0.1
   M3         227819  3.12623e-02  3.12606e-02     +0.0  1.79703e-01  1.81407e-01     -0.9
   M4         177503  1.80276e-02  1.80230e-02     +0.0  2.02348e-01  2.03683e-01     -0.7
   M5         217981  1.89817e-02  1.89787e-02     +0.0  1.99065e-01  1.98831e-01     +0.1
   M6          95085  1.18535e-02  1.18505e-02     +0.0  1.81069e-01  1.83745e-01     -1.5
   M7          94186  1.25087e-02  1.25091e-02     -0.0  1.72045e-01  1.85461e-01     -7.2
   signal     930177  2.17803e-02  2.17657e-02     +0.1  1.93556e-01  1.95773e-01     -1.1  (mean of M2, M3, M4, M5, M6, M7, not judged)
   clock       24504  1.34589e-02  1.33844e-02     +0.6  1.80812e-01  1.87126e-01     -3.4  (mean of M5, M6, M7, not judged)
   
   vias: the extraction takes their resistance from the flow's values, which the fit only returns
   via         count       flow_r     fitted_r
                              ohm          ohm
   V1         424653        17.20        17.12
   V2         502788        17.20        17.06
   V3         180025        17.20        17.05
   V4          85250        11.80        11.68
   V5          40291        11.80        11.82
   V6          18927         8.20         7.98
   
   rms relative residual of the fit per net: resistance 0.3%, capacitance 21.4%
   flow values on the routed lengths against extraction, all nets: resistance +0.4%, capacitance -1.2%
   limit 5% per layer on M2 to M7: FAIL (M7 capacitance -7.2%)

Against the kit's own values, the fit of run 5 had found M2 resistance 36% lower and capacitance 21% higher, and
the clock-wire resistance a quarter of the kit's.

Global-route against extracted slack
------------------------------------

The global-route estimate is pessimistic by 24 ps on average, so only 63.4% of the 2,000 worst endpoints fall
within 25 ps of their extracted slack (95% needed). With the kit's unit RC in run 5, the share was 91.1%. The
estimate now uses unit values that match extraction, but it still prices each global route at its gcell
centres, which run longer than the routed wires::

   setup slack on extraction against the global-route estimate, worst 2000 endpoints of the estimate
   global route: 5_1_grt.odb (time 1798127492), global-route estimate, slow corner, func
   extracted: 5_3_eco.odb, extracted, slow corner, func
   endpoints missing on extraction: 0
   extracted minus estimated slack: mean +23.8 ps, median +21.6 ps, from -30.3 to +78.9 ps
   
   difference, ps        endpoints    share
   -50 or less                   0     0.0%
   -50 to -25                    1     0.1%
   -25 to 0                     13     0.7%
   0 to +25                   1255    62.8%
   +25 to +50                  640    32.0%
   over +50                     91     4.5%
   
   within 25 ps: 1268 of 2000 (63.4%), limit 95% with none missing: FAIL

Stage drift (requirement 6)
---------------------------

Loss is a stage's setup slack less the extracted slack, on the 2,000 worst extracted endpoints. Placement is
timed with ideal clocks, so its loss holds the skew and insertion spread of the tree that comes after it, and a
margin of 137 ps there would ask the placer's repair for a sixth of the period. The clock-tree stage loses 46 ps
at the 95th percentile against its 10 ps margin. Global route gains on extraction, so its 5 ps margin covers it::

   setup slack lost from each stage to extraction of 5_3_eco.odb, on its 2000 worst endpoints there, slow corner, func
   Loss is a stage's slack less the extracted slack, in ps, over the endpoints matched by name. A stage passes
   when its setup margin is at least its 95th-percentile loss and 95% of the endpoints or more are matched.
   
   stage         database       parasitics                              matched    mean     p95   worst  margin  result
   placement     3_3_place.odb  placement estimate, ideal clocks           2000   +49.2  +136.8  +229.1       0  FAIL
   clock tree    4_cts.odb      placement estimate, propagated clocks      2000    +7.2   +45.9   +60.3      10  FAIL
   global route  5_1_grt.odb    global-route estimate                      2000   -21.1    -5.9   +55.8       5  PASS
   
   margins from flow/margins.tcl: FAIL (placement margin 0 ps below 136.8 ps, clock tree margin 10 ps below 45.9 ps)

All three checks stand in the pending list with these figures. Each was also run on a bad input and failed
there: an M4 capacitance 10% over the fit, estimate capacitance 60% high, and margins of zero.
