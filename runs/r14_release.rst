Run 14: release 1.0
===================

The run
-------

``make release`` ran at 8 threads on a clean checkout of commit b8356aa, in an empty build folder with the locked
limits beside the checkout, and took 65 minutes. The target found no change in the checkout and no open item in
``signoff/pending``. It rebuilt the technology set-up, synthesis and every stage to the GDS and the views, ran
every own check and then ``signoff run signoff/rfp.toml --release -j 8``, which compared its figures with
``runs/signoff.csv`` of run 13. The verdict::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. The lock check compared the locked limits with
``signoff/rfp.limits.toml``, and the record check, which run 13 did not make because it wrote the record, found
all 22 figures of ``runs/signoff.csv`` again. Some lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  sdc          23 of 23 items passed, 2975 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

   setup/func/SS  0.057191 ns (at least 0), u_dispatch.d3_count_q[4]$_DFF_P_/QN to u_stride.str_addr[84]$_DFF_P_/D
   hold/func/FF   0.004441 ns (at least 0), u_dispatch.d1_pc[154]$_DFF_P_/QN to u_dispatch.g_group[14].g_row[1].key[1]$_DFFE_PP_/SI
   drop/VSS       1.6226 % (at most 3), 11.4 mV at clk_macro_24 (111.51, 247.86)
   die_area_um2   31451 (at most 31452)

Every own check passed and every bad case failed as it must. The correlation and drift tables of this run are
in ``r14_correlation.rst``, written by ``make correlation-record RUN=14`` from the run's own reports. They equal
those of run 13 line for line, except for the time stamp of the global-route database.

Figures
-------

The release gave the same figures as run 13. The floorplan picture drawn from its final DEF is byte for byte
that of run 13, and the drop maps are the same files.

===============================================  ====================  ====================
Figure                                           Run 13                Run 14 (release)
===============================================  ====================  ====================
setup, ``func`` SS / FF                          +57.2 / +238.0 ps     +57.2 / +238.0 ps
setup, ``shift`` SS / FF                         +502.1 / +669.2 ps    +502.1 / +669.2 ps
hold, both modes, SS / FF                        +12.3 / +4.4 ps       +12.3 / +4.4 ps
port registers against the mean arrival, SS      18.3 ps               18.3 ps
clock-pin slew, TT                               43.9 ps               43.9 ps
static drop, VDD / VSS                           0.76% / 1.62%         0.76% / 1.62%
power, workload at TT                            64.92 mW              64.92 mW
synthesized / placed cells                       90,523 / 109,031      90,523 / 109,031
SLVT share, placed / final                       10.1% / 7.9%          10.1% / 7.9%
cell area                                        15,659 um2            15,659 um2
wire length                                      970,523 um            970,523 um
hold buffers inserted by the clock tree stage    3,258                 3,258
late nets with twice the spacing                 1,021                 1,021
global-route overflow                            3 gcells              3 gcells
router violations, DRC, LVS                      0, pass, pass         0, pass, pass
slack correlation, within 25 ps                  99.7%                 99.7%
largest layer RC error                           M7 C -4.5%            M7 C -4.5%
worst risk class (macro read data)               65.0 ps               65.0 ps
===============================================  ====================  ====================

The three gcells of global-route overflow are the same as in run 13 (one on M2 at (38.8, 60.4) um, two on M4
at (33.1, 155.0) um), and the detailed route cleared them with no violation.

Wall times
----------

Taken from the times at which each stage wrote its database:

==========================================================  ===========
Step                                                        Minutes
==========================================================  ===========
technology set-up and synthesis                             0.3
floorplan, power grid and scan insertion                    0.1
placement and scan stitching                                0.8
clock tree with hold repair                                 4.6
global route, twice                                         0.9
detailed route                                              0.8
routed repair, fill, final DEF, netlist and GDS             1.0
views                                                       0.5
own checks                                                  6.9
sign-off command                                            49.6
whole run                                                   65
==========================================================  ===========

Run 13, the same commands on the machine of that time, took 111 minutes, 84 of them in the sign-off command.
The constraint checks (``sdc``, ``constrained``, ``clocks``, ``exceptions``) take about half of the sign-off
command's time.

Failed or not checked
---------------------

A first start of the same target, in a clone that had no locked limits beside it, was stopped after 45 minutes,
when its report gave the lock check as not applicable. Every check that it had reached by then had passed. The
run above is a new start from an empty build folder.

The CI script (``bash .ci/run``) ran on a clean clone of commit b8356aa with an empty HOME and ``CI=true`` and
passed in 1,056 seconds, beside the first start. Not checked, as in every run: the inside of the register
files, which every check takes from its abstract and its typical-only Liberty, so their timing with the 10%
derate, the power and the drop are estimates; metal density fill, which the flow does not add.
