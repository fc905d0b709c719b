Runs 30 to 32: first builds of the 1.1 flow
===========================================

Run 30 built commit 86e765a at eight threads in an empty build folder, through the routed repair. Run 31 was
``make signoff SIGNOFF_ARGS=--record`` on the same build after the two fixes that run 30 called for (commit
6864a75). Run 32 was a trial of the fix for run 31's clock slew on a copy of the build, which ran the sign-off
command's clock and power checks alone (``--only clocks,power``).

Run 30
------

Two own checks failed::

   placement     3_3_place.odb  placement estimate, planned clocks  2000  +74.7  +147.1  +241.0  130  FAIL
   limit 5% per layer on M2 to M7: FAIL (M7 capacitance -5.2%)

The stage drift counted every one of the 2,000 worst extracted endpoints, and its loss grew with the placement
margin itself, because the tree and global-route repairs size all cells together for slack and area and give back
whatever slack a path has over their own margins. The 120 endpoints that ended under 70 ps lost 80.4 ps at the
95th percentile. The check now counts the endpoints that end within 15% of the period, and it measures against
the routing before the routed repair (commits 807ea49 and 40a18cf). The layer values were fitted again to run
30's routing (commit 6864a75). The sign-off power check alone gave 61.40 mW.

Run 31
------

``SIGNOFF FAIL rfp (not signed off): 26 passed; failed: clocks, goals``, in 54 minutes with the own checks, all of
which passed::

   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 141.21 ps (at most 60), u_probe.g_bank[0].stage_addr[16]$_DFFE_PP_/CLK; 1220 of 17381 pins over
   FAIL  goals        8 of 10 items passed
           fail hold_slack_func_FF_ns: 0.006565 (at least 0.007)

Every gate that synthesis puts on a register enable and that drives eight registers or fewer was held out of the
tree, so that it drives them itself. Nothing sized these gates or their nets, and an ``ICGx1`` that drives seven
flops over 80 um of wire gives 141 ps of slew at TT. The clock-tree stage now sizes each such gate up to
``ICGx5``, whose clock pin loads the tree as the smallest gate does, until the slew at its registers is at most
45 ps at SS on the placement estimate (commit e882ed1), and one that the largest size leaves over it gets a tree
buffer amid its registers (commit f23ec34). Sign-off read the worst hold path at FF 1.5 ps below the flow's own
extraction, so the routed repair now keeps 10 ps of hold slack instead of 8 (commit cec2a58).

The other figures of run 31 met their goals: 61.31 mW, 14,589 um2 of cells, 89,824 placed cells, setup +70.6 ps at
SS in ``func`` and +386.8 ps in ``shift``, port skew 33.7 ps, static drop 1.53%, DRC and LVS pass. Its
``--record`` wrote ``runs/signoff.csv``, which was not kept, since the layout changed.

Run 32
------

The trial of the gate sizing (commit e882ed1 without the tree buffers of f23ec34, which that commit added for the
16 gates that stayed over the limit) sized 1,201 gates. Its clock report read 71.7 ps at the worst register pin at
SS, and the sign-off power check gave 61.35 mW, with 90,210 placed cells and 14,640 um2. The clock check passed,
13 of 13 items, with 46.7 ps of slew at the register pins at TT and the port registers within 33.5 ps of the
mean arrival at SS.
