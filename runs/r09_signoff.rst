Run 9: the whole sign-off from an empty build
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads on a clean checkout of commit 24d83c0, in an empty build
folder. It rebuilt the technology set-up, synthesis and every stage to the GDS, and the layout came out identical
to run 8 (the same stage reports, and the same figures in every own check). Every own check passed, and each bad
case failed as it must:

==========================  ==================================================================================
Own check                   Result on run 9
==========================  ==================================================================================
check                       SLVT 9.8% of the placed cells, outline, utilization 62.6%, macros, pin order and
                            scan chains: pass, and the swapped pin order fails
xprop-sim                   no control output unknown after reset: pass, and the unreset arbiter fails
check-route                 no router, antenna or unrouted-net fault, no negative slack: pass, and the bad
                            summary fails
power-sources               50 VDD and 28 VSS feed points equal to the configuration: pass
layer-rc                    M2 to M7 within 2.9% of the fit: pass, and M4 at 1.1 times the fit fails (+9.0%)
slack-correlation           97.5% of the 2,000 worst endpoints within 25 ps: pass, and the estimate without the
                            rules at 1.6 times the layer capacitance fails (0.0%)
stage-drift                 every margin over its 95th-percentile loss: pass, and margins of 0 fail
scan-sim                    a shift through all 16 chains of the final netlist: pass, and a broken chain fails
equiv                       the final netlist equal to the RTL, proved in 34 s: pass (its bad case runs in CI)
==========================  ==================================================================================

The tables for requirements 5 and 6 from this run::

   layer      length       flow_r     fitted_r    error       flow_c     fitted_c    error
                  um      kohm/um      kohm/um        %        fF/um        fF/um        %
   M2         118452  2.96159e-02  2.96207e-02     -0.0  2.23296e-01  2.22328e-01     +0.4
   M3         232639  3.12600e-02  3.12594e-02     +0.0  1.81223e-01  1.84382e-01     -1.7
   M4         174127  1.80219e-02  1.80218e-02     +0.0  2.00875e-01  2.02678e-01     -0.9
   M5         210028  1.89791e-02  1.89771e-02     +0.0  1.94889e-01  1.94940e-01     -0.0
   M6          87623  1.18509e-02  1.18464e-02     +0.0  1.87125e-01  1.82307e-01     +2.6
   M7          87026  1.25096e-02  1.25087e-02     +0.0  1.97165e-01  1.91651e-01     +2.9

   extracted minus estimated slack: mean +1.2 ps, median -0.5 ps, from -40.6 to +42.6 ps
   within 25 ps: 1951 of 2000 (97.5%), limit 95% with none missing: PASS

   stage         database       parasitics                              matched    mean     p95   worst  margin  result
   placement     3_3_place.odb  placement estimate, ideal clocks           2000   +52.4  +149.8  +238.1     165  PASS
   clock tree    4_cts.odb      placement estimate, propagated clocks      2000    -0.7   +15.8   +60.2      50  PASS
   global route  5_1_grt.odb    global-route estimate                      2000    +1.0   +15.6   +59.8      20  PASS

The layer values no longer enter the router's estimates (run 8 record), so the layer-rc table holds the values
that a router without the extraction rules would use.

Sign-off
--------

The first sign-off command of the run (``signoff run signoff/rfp.toml --record``) was stopped when its mutant check
could not start one bench (``prlimit: failed to execute ... test=registers.sh: Text file busy``), an error in
starting the bench rather than a test result, which run 7 did not show. The own checks had all passed by then, and
``make signoff`` was stopped with it. The command was started again on the same build with ``-j 8 --record``, as in
run 7. That run failed four checks, sdc, exceptions, constrained and clocks, all with ``openroad had not finished
after 60 minutes``: the constraint audit of func at SS had done 1,149 of its 1,186 ports when its time ran out. The
audit had taken 55 minutes in run 7, and this time the machine also ran the CI flow. Every other check passed, with
the same figures as the third run below. The configuration now sets ``patience = 6``, which doubles every time-out
of the command, and the command ran a third time on the same build at commit 088132f.

It gave ``SIGNOFF PASS rfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and
wrote ``runs/signoff.csv``. The constraint audit of func at SS took about 67 minutes, and the run 87 minutes.

======================================  ==========================  ==========================
Sign-off figure                         Run 7                       Run 9
======================================  ==========================  ==========================
setup func SS / func FF                 +68.5 / +255.6 ps           +57.9 / +245.9 ps
setup shift SS / shift FF               +538.6 / +690.4 ps          +506.6 / +676.1 ps
hold SS / FF, both modes                +25.2 / +7.3 ps             +25.5 / +8.5 ps
TNS, every mode and corner              0                           0
port registers against the mean, SS     13.4 ps                     10.7 ps (limit 45.5)
clock-pin slew, TT                      41.2 ps                     41.7 ps (limit 60)
slew and capacitance                    pass                        pass, 0 pins over
static drop VDD / VSS                   0.90% / 1.61%               0.87% / 1.60%
power, of it macros                     62.59 / 31.24 mW            62.53 / 31.24 mW
router violations, opens, shorts        0, 0, 0                     0, 0, 0
drc, lvs                                pass                        pass
mutants (all, control)                  29 of 30, 18 of 20          29 of 30, 18 of 20
======================================  ==========================  ==========================

The worst setup path at SS runs from ``u_regport.drop_q[0]`` to ``u_regport.counter[4][31]``, and the worst hold
at FF from ``u_context.d3_entry[33]`` into the scan input of ``u_context.ctx_addr[167]``. The DRC deck ran on 68 of
the die's 338 windows; its 70,904 markers lie in 15 rules that stock blocks break too. LVS on this kit traces the
GDS's metal and vias to the cells' pins and extracts no device.

The static drop of each rail, drawn by ``make ir-map IR_MAP=runs/r09_ir`` from the sign-off node voltages, is in
``r09_ir_VDD.png`` and ``r09_ir_VSS.png`` (north at the top, 2 um bins, white for no drop and red for the rail's
worst, grey for the macros). The worst VDD drop, 6.09 mV, lies at (71.3, 104.5) um among the standard cells in the
middle of the die, and the worst VSS drop, 11.19 mV, at (111.5, 247.9) um at the north end of the predictor
macro columns. The routed layout is in ``r09_route.png``.

The three surviving mutants cannot be caught within the interface. Mutants 92 and 95 only enable an LQ-record
clock gate more often and change no register value. Mutant 20 changes the context low bits that row 57 holds
between its D1 and D4 writes, which only an AGU address earlier than the interface allows (four cycles after
dispatch) can read. A directed bench sequence that sends the AGU address one cycle too early catches it, and was
not kept, since the interface leaves the outcome of such a load undefined.
