Run 41: release 1.2
===================

The run
-------

``make release THREADS=8`` ran on a clean clone of commit 2026095, in an empty build folder with the locked
limits beside the checkout, from 12:25 to 14:19 (114 minutes, the first 23 beside a dry run of the CI command).
Commit 2026095 holds the design, constraints and flow of run 40 and changes only the ECO's bench patch, two hand
mutants and a new own check of the ECO. The target found no change in the checkout and no open item in
``signoff/pending``, and ran ``make signoff`` with the release bars: the 1.1 flow to the GDS and the views (12:25
to 12:33), every own check of the block, ``signoff run signoff/rfp.toml --release -j 8`` (to 13:25), the ECO
stage and its views (to 13:28), every own check of the ECO, and ``signoff run signoff/rfp_eco1.toml --release -j
8`` (to 14:19). The verdicts::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. The record check found the 22 figures of ``rfp`` (run 37) and the 23
of ``rfp_eco1`` (run 39) again, the bench figures among them. Some lines of the report of ``rfp_eco1``::

   PASS  bench        16 of 16 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  gatesim      24 of 24 items passed, 1229 s
   PASS  clocks       13 of 13 items passed, 2826 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s

   cells_added  12 (at most 200)
   nets_rerouted  132 (at most 1000)
   setup_slack_func_SS_ns  0.069917 (at least 0.045)
   hold_slack_func_FF_ns  0.009212 (at least 0.007)
   power_mw  61.345, recorded as 61.345 (within 1.23)
   bench_single_probe_probes_per_cycle  1, recorded as 1 (within 0.02)

The frozen figures are those of runs 39 and 40: 12 cells added, 1 removed, none resized or moved, and 132 nets
routed again. Every own check of the block and of the ECO passed, and every bad case failed as it must.

The final DEF of the block has the SHA-256 of runs 37, 38 and 40 (886a4987...), and that of the ECO the SHA-256
of runs 39 and 40 (bc00bcec...): the bench patch changes no input of the layout, so every figure of the run 37
and run 39 records holds for this run.

The ECO's bench
---------------

The bench of runs 39 and 40 predicted a CTRL write's access edge as the third core edge after the ``clk_reg``
edge that takes the request. The specification allows the fourth, when the first core edge comes too soon after
the take for the synchronizer to sample it. On a netlist with 100 ps on every flop output that is what happens,
and the first bench failed run ``registers`` there. The bench now accepts either edge where the first core edge
lies within 0.2 ns of the take, judges the one S1 that depends on it against both values of the bit and follows
the one that the probes show, and stays exact elsewhere::

   cycle 14828: bit 3 set with both banks, two free slots: first clk edge within 0.2 ns of the take, the probes show the third edge, ending cycle 14823
   cycle 15141: bit 3 cleared with both banks, two free slots: first clk edge within 0.2 ns of the take, the probes show the fourth edge, ending cycle 15137

Run ``registers`` also directs both cases of review finding R23, each with the request in an even and in an odd
``clk_reg`` cycle: a one-slot contest in the cycle that the access edge ends, which flips the turn bit at that
edge, and a staged entry killed by an invalidate at the access edge, which leaves the other bank to issue alone
without a flip. Two hand mutants stand for the faults that these cases find. Run by ``eco/mutants.sh`` on the patched RTL with
the first bench, both survive every run (``mutant turn_before_write: FAIL, every run passes``).

The new own check ``make eco-bench-netlist-sim`` runs every bench run on the ECO's final netlist with the kit's
cell models and 100 ps on every flop and latch output. On the ECO's netlist of run 40, before this run:

=====================================  ===========================================
Bench and netlist                      Result
=====================================  ===========================================
new bench, ECO netlist                 12 of 12 runs pass, 62 s
first bench, ECO netlist               ``registers`` fails
new bench, 1.1 netlist (the bad case)  4 of 12 runs fail (no CTRL bit 3)
=====================================  ===========================================

In this run the check and its bad case passed as above, and the hand mutants were caught as follows:

==================================  ===========================
Hand mutant                         Caught by run
==================================  ===========================
new term removed                    ``random`` seed 2
bit inverted in ``rfp_probe``       ``workload``
CTRL bit 3 resets to 1              ``workload``
bit 3 not written                   ``random`` seed 2
bit 3 not read back                 ``resets``
CTRL bit 2 used for bit 3           ``workload``
bit acts one cycle late             ``registers``
turn bit of before the write        ``registers``
contest on WAIT entries, not on     ``registers``
valid candidates
==================================  ===========================

Not checked
-----------

The random runs write bit 3 during traffic and check at most one probe a cycle, but do not follow the turn bit.
The rows of ``rfp_eco1`` in ``runs/signoff.csv`` come
from run 39, a sign-off of the same layout with the first bench by the sign-off command itself, not by ``make
signoff``. The rebuild of release 1.0 from commit 55d6fe4 was not part of this run (run 42 made it), and the views were checked by the
own constraint check of the views, not loaded into a top.
