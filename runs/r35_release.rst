Run 35: release run of the run 34 layout
========================================

The run
-------

``make release THREADS=8`` ran on a clean clone of commit 9761bd0, in an empty build folder with the locked
limits beside the checkout, from 03:05 to 04:13 (68 minutes). Commit 9761bd0 holds the layout of run 34 (commit
8ba4107) and adds only run records, pictures, documents and the ``runs/signoff.csv`` that run 34 wrote. The
target found no change in the checkout and no open item in ``signoff/pending``. It rebuilt the technology
set-up, synthesis and every stage to the GDS and the views, ran every own check and then ``signoff run
signoff/rfp.toml --release -j 8``, which compared its figures with ``runs/signoff.csv`` of run 34. The verdict::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. The record check found all 22 figures of ``runs/signoff.csv`` again.
Some lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  power        4 of 4 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  clocks       13 of 13 items passed, 3142 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

   setup/func/SS  0.076063 ns (at least 0), g_match[0].u_match.a1_lqid[4]$_DFF_P_/QN to u_dispatch.tr_key[8]$_DFF_P_/D
   hold/func/FF  0.012592 ns (at least 0), u_context.g_bank[1].queue_entry[59]$_DFFE_PP_/QN to u_context.g_bank[1].u_sram.u_macro/wdata_in[1]
   hold/shift/FF  0.010064 ns (at least 0), reg_wdata[28] to u_regport.hold_wdata[28]$_DFFE_PP_/D
   power_mw  61.409 (at most 61.5)
   cell_area_um2  14805 (at most 15000)
   placed_cells  93180 (at most 1.02e+05)

Every own check passed and every bad case failed as it must. The final DEF is byte for byte that of run 34, and
the risk-path table and the routed repair's report are the same files, so every figure of the run 34 record
holds for this run.

What it left
------------

Run 35 is a whole release of the layout of run 34, with its 17 ps routed hold margin and 5,423 cells placed by
the hold repair. The layout that followed it aims the ``clk_reg`` root delay at the routed mean arrival and
returns the margin to 10 ps (runs 36 to 38 records), so no correlation record or pictures were drawn from this
run.
