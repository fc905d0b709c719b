Run 15: hold margin of the routed repair
========================================

Cause
-----

The release of run 14 met hold at FF by 4.4 ps, on a scan input between two dispatch registers
(``u_dispatch.d1_pc[154]`` to ``u_dispatch.g_group[14].g_row[1].key[1]``, SI). The repair on extracted routing
kept a hold margin of 3 ps, and the worst paths ended just above it. A top that times the block flat, with its
own clock tree and extraction, reads these inner paths a few picoseconds apart from the block's own analysis,
so 4.4 ps leaves the top little to work with. The routed repair now keeps 8 ps, the hold uncertainty of the
constraints (``block/margins.tcl``, commit e74bf17).

The trial
---------

A clone of commit 21c3baa with the margin set to 8 ps ran ``make finish`` at 8 threads on a copy of run 14's
build. The stages from detailed placement to detailed route ran again, because the margins file is one of their
inputs, and wrote run 14's routed database and timing report again byte for byte. The routed repair then
reported::

   routed, before the change
     func_fast   setup   243.7 ps  tns       0.0 ps  hold     4.5 ps  tns       0.0 ps
     shift_fast  setup   672.8 ps  tns       0.0 ps  hold     1.3 ps  tns       0.0 ps
   after the change
     func_fast   setup   243.7 ps  tns       0.0 ps  hold     8.1 ps  tns       0.0 ps
     shift_fast  setup   672.8 ps  tns       0.0 ps  hold     8.1 ps  tns       0.0 ps
   cells added, resized or moved 43
   router violations 0

It added 29 delay cells (``HB1xp67``) and changed 12 buffers (``BUFx2``) into delay cells (``HB2xp67``). The
whole ``make finish`` took 6 minutes. ``signoff run signoff/rfp.toml --only slack,electrical -j 8`` on the trial's
layout passed both groups (6 minutes)::

   hold/func/FF   0.007396 ns (at least 0), u_context.g_bank[1].queue_row[1]$_DFFE_PP_/QN to u_dispatch.tr_addr_q[66]$_DFF_P_/SI
   hold/func/SS   0.016799 ns (at least 0), u_dispatch.tr_key[34]$_DFF_P_/QN to u_dispatch.g_group[8].g_row[0].key[1]$_DFFE_PP_/SI
   setup/func/SS  0.057199 ns (at least 0), u_dispatch.d3_count_q[4]$_DFF_P_/QN to u_stride.str_addr[84]$_DFF_P_/D

============================  ===================  ===================
Figure                        Run 14 (release)     Run 15 (trial)
============================  ===================  ===================
hold, both modes, SS / FF     +12.3 / +4.4 ps      +16.8 / +7.4 ps
setup, ``func`` SS / FF       +57.2 / +238.0 ps    +57.2 / +238.0 ps
setup, ``shift`` SS / FF      +502.1 / +669.2 ps   +501.2 / +669.2 ps
placed cells                  109,031              109,060
============================  ===================  ===================

The sign-off extraction reads the worst hold path 0.7 ps below the flow's own. The margin was not raised again
for it.

Not checked
-----------

The trial ran only the two sign-off groups above and none of the own checks. The whole sign-off of the new
margin is run 16, from an empty build of a clean checkout of the commit that records this trial.
