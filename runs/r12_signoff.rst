Run 12: the whole sign-off of one commit from an empty build
============================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at 8 threads on a clean checkout of commit fdf9570, in an
empty build folder, and took 102 minutes. It rebuilt the technology set-up, synthesis and every stage to the GDS
and the views, with the same layout as run 11 (the final DEF is byte for byte the same), ran every own check and
then the sign-off command. The verdict::

   SIGNOFF FAIL rfp (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

and ``make signoff`` failed on the gate-level check and on the slack correlation, which ``signoff/pending``
lists.

Gate-level simulation
---------------------

Twenty-two of the 24 gate-level runs passed. Both misses are on the final netlist from the third random start::

   fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR cycle 3400: training drops 1244205928
   exceed the 15600 training requests of 7800 AGU addresses
   fail final/test=registers: fails from seed3: BENCH FAIL, after: ERROR cycle 873 (794888): counter reset
   value: register 0x1a reads 0x4a2910dc, expected 0x00000000

A copy of the gate-level bench with a probe on the 32 flops of the training-drop counter showed the counter
cleared by the core reset (cycle 5 of the probe) and written with 0x4a2910dc in the first cycle after the reset
ended (cycle 14). The testbench starts both resets together but released ``rst_n`` after 8 cycles, 7.3 ns, while
``rst_reg`` acts only at the third ``clk_reg`` edge, 15 ns after ``rst_reg_n`` falls. The register port's
power-up state of this start held a request with address 0x1a, and the core carried it out with the held data
when its reset ended, as the interface's table for a core reset before the access edge says. The fault is the
order in which the testbench released the resets, which the interface document did not state for power-up.

The interface document now requires ``rst_n`` to stay low at power-up until the register-port reset has acted,
at least four ``clk_reg`` cycles after ``rst_reg_n`` falls, and the testbench holds it for 26 cycles (commit
3eadea9). The sign-off command's bench and gate-level checks then ran again on run 12's build with that
testbench, from a checkout of commit 5a1845f (``signoff run signoff/rfp.toml --only bench,gatesim -j 8``)::

   PASS  bench        16 of 16 items passed, 111 s
   PASS  gatesim      24 of 24 items passed, 468 s
   figures: ... bench_train_drops=622 bench_train_drop_percent=3.987 bench_cycles=3450

The longer power-up reset moves the workload's figures: 622 training drops (3.987%) in 3,450 cycles against 652
(4.179%) in 3,400, more than the 2% that a release allows against ``runs/signoff.csv``, so the next whole sign-off
run must record again before a release.

Figures
-------

===============================================  ====================  ====================
Figure                                           Run 9                 Run 12
===============================================  ====================  ====================
setup, ``func`` SS / FF                          +57.9 / +245.9 ps     +59.2 / +225.1 ps
setup, ``shift`` SS / FF                         +506.6 / +676.1 ps    +502.1 / +669.9 ps
hold, both modes, SS / FF                        +25.5 / +8.5 ps       +24.0 / +9.3 ps
port registers against the mean arrival, SS      10.7 ps               18.0 ps
clock-pin slew, TT                               41.7 ps               43.4 ps
static drop, VDD / VSS                           0.87% / 1.60%         0.76% / 1.63%
power, workload at TT                            62.53 mW              65.01 mW
register files                                   31.24 mW              31.24 mW
synthesized / placed cells                       90,523 / 114,005      90,523 / 109,937
cell area                                        15,977 um2            15,711 um2
wire length                                      958,705 um            970,154 um
router violations, DRC, LVS                      0, pass, pass         0, pass, pass
===============================================  ====================  ====================

The drop maps of both rails are ``r12_ir_VDD.png`` and ``r12_ir_VSS.png``. The power rose because the testbench now drives random fields on idle dispatch lanes and AGU pipes, so the
workload toggles more of the input registers; the register files stay at the stated 31.2 mW. ``runs/signoff.csv``
holds this run's figures.

Own checks
----------

Every own check passed and every bad case failed as it must, except the slack correlation (93.5% of the 2,000
worst endpoints within 25 ps against 95%, the same as run 11, whose record gives the cause). The correlation
tables of this run are in ``r12_correlation.rst``. The risk-path table is that of run 11, since the layout is the
same, and no class lies under 45 ps.

Not run
-------

No release run: a release needs ``signoff/pending`` empty. No whole sign-off run has been made with the new
testbench.
