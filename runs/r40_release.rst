Run 40: release run of the 1.1 layout and ECO 1
===============================================

The run
-------

``make release THREADS=8`` ran on a clean clone of commit cd0edda, in an empty build folder with the locked
limits beside the checkout, from 10:32 to 12:24 (112 minutes) on a newly installed machine. Commit cd0edda holds
the RTL, bench, constraints, flow and ECO patches of commit 74cccfc (run 39) and adds only run records, documents
and the rows of ``rfp_eco1`` that run 39 wrote into ``runs/signoff.csv``. The target found no change in the
checkout and no open item in ``signoff/pending``, and ran ``make signoff`` with the release bars: the 1.1 flow to
the GDS and the views (10:32 to 10:39), every own check of the block, ``signoff run signoff/rfp.toml --release
-j 8`` (to 11:33), the ECO stage and its views (to 11:35), every own check of the ECO, and ``signoff run
signoff/rfp_eco1.toml --release -j 8`` (to 12:24). The verdicts::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. The record check found the 22 figures of ``rfp`` (run 37) and the 23
of ``rfp_eco1`` (run 39) again. Some lines of the report of ``rfp_eco1``::

   PASS  frozen       7 of 7 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1325 s
   PASS  gatesim      24 of 24 items passed, 1345 s
   PASS  clocks       13 of 13 items passed, 2808 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s

   setup/func/SS  0.069917 ns (at least 0), u_entries.st_wait[22]$_SDFF_PP0_/QN to u_entries.st_dead[5]$_SDFF_PP0_/D
   hold/func/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   cells_added  12 (at most 200)
   nets_rerouted  132 (at most 1000)
   power_mw  61.345, recorded as 61.345 (within 1.23)

The frozen figures are those of run 39: 12 cells added, 1 removed, none resized or moved, and 132 nets routed
again. The final DEF of the block has the SHA-256 of runs 37 and 38 (886a4987...), and that of the ECO the
SHA-256 of the build that run 39 judged (bc00bcec...), so every figure of the run 37 and run 39 records holds
for this run.

Every own check passed and every bad case failed as it must, for the block and for the ECO. Among them, for the
ECO: the scan shift through the 16 chains, the four-state run, the clock-gate and LQ-record monitors with the
patched bench, and the seven hand mutants of the new lines (``eco-mutants: PASS, 7 of 7 mutants caught``).

Not checked
-----------

This run judged the ECO's first bench, with the two weaknesses that the run 39 record names: the exact access
edge of a CTRL write, which fails on a netlist with delays on its flop outputs, and the two cases of review
finding R23, which are not directed cases. Run 41 is the release run of the bench that mends both. The rebuild
of release 1.0 from commit 55d6fe4 was not part of this run (run 42 made it), and the views were checked by the own constraint check of
the views, not loaded into a top.
