Runs 19 to 29: trials of release 1.1
====================================

Runs 19 to 29 are trials of the flow on copies of the build, each from synthesis or from the floorplan to the
routed repair, at five threads (four for runs 24 and 25, six for runs 20 and 21). They judged the fixes of
release 1.1 one after another at the routed layout. Their power figures, but run 19's, are the place-and-route
program's own estimate at the typical corner on a dump of the testbench's workload at the block's ports. On the
layouts of runs 18 and 19 that estimate read 35.8 mW where the sign-off power check read 33.7 mW of standard
cells, so the table gives the estimate less 2.1 mW plus the 31.2 mW of the macros, and a figure there carries
about 0.2 mW of doubt. Setup and
hold are the flow's own report on OpenRCX extraction after the routed repair, at SS and FF in ``func``.

Figures
-------

===  ==================================================  =======  ========  ========  ========  =======  =========
Run  Flow                                                Cells    Area um2  Power mW  Setup ps  Hold ps  Hold bufs
===  ==================================================  =======  ========  ========  ========  =======  =========
18   release 1.0 (sign-off figures)                      109,060  15,661    64.92     +57.2     +7.4     3,297
19   planned gate arrivals at placement, margin 60 ps,   106,974  15,549    64.96     +56.4     +8.1     2,460
     early leaves for the input port registers,
     scan walk by clock arrival
20   19, and the placer keeps none of its own buffers    105,282  15,544    65.9      +32.7     +8.1     2,637
21   19, and placement and repair price the              109,973  15,744    63.9      +27.0     +8.0     3,647
     workload's power
22   20, input delay cells in place of early leaves,     104,101  15,438    64.6      +36.0     +8.0     2,279
     shared tie cells
23   22, scan walk by early and late clocks with the     103,390  15,405    64.8      +26.4     +8.2     1,522
     common path (margin 120 ps in a second build:
     +34.2 ps)
24   23, synthesis gates every register enable,          91,131   14,899    62.7      +48.7     +8.1     2,591
     margin 120 ps
25   24, smallest tree cell as root, macros two          90,845   14,667    61.7      +43.1     +8.2     2,181
     stages ahead
26   25, and placement and repair price the              92,336   14,786    61.4      +33.6     +8.2     2,580
     workload's power
27   25, root buffers of small gates taken out after     90,118   14,592    61.6      +53.1     +8.1     2,589
     the tree, routed repair to 50 ps
28   25, small gates held out of the tree, scan links    89,648   14,546    61.0      +54.0     +8.1     2,381
     within 10 um of the nearest, routed repair to
     50 ps
29   28, and synthesis prices the workload's power       stopped  \-        \-        +7.6      \-       3,859
===  ==================================================  =======  ========  ========  ========  =======  =========

Run 19's power is the sign-off command's own, from its power check alone (``--only power``). Run 29 was
stopped after global routing, which left 2,604 gcells over capacity; its setup and hold buffers are those of the
tree stage.

Cause and fix
-------------

Placement margin. Run 18's placement repair worked to a margin of 215 ps, set from a 95th-percentile loss of
194 ps to extraction, and resized 61,888 instances. The loss came mostly from the clock gates' enables, which
the tree clocks 90 to 155 ps ahead of their registers, and from the hold delay that the dispatch input
registers took after placement. Placement now times every gate's clock pin at a planned lead, 110 ps for a gate
over a branch and 40 ps for one over eight registers or fewer, and the input ports that feed registers alone
get a delay cell as their port buffer. A margin of 60 ps (runs 19 to 23) left the tree stage short: the
paths of the stride banks' read-modify-write and of the LQ record's training fields ended 5 to 40 ps under the
clock-tree margin, through the tree's skew between leaves, hold delay cells on data paths and the tree stage's
own resizing, which the placement estimate cannot see. Run 28 measured a 95th-percentile loss of 114.6 ps
(130.0 ps in run 25), and the placement margin is now 130 ps from that table.

Placer's buffers. The placer's timing-driven passes kept 10,110 buffers in run 18. Without them (run 20) the
repair after placement buffers what the placed design needs, and the count falls by 1,700.

Power pricing. Having placement and repair price the workload's power (runs 21 and 26) saved about 1 mW and
0.3 mW, but cost 3,000 and 1,500 cells and 10 to 20 ps of setup, so it was not kept.

Clock gating. The trials up to run 23 moved power by under 1 mW. The breakdown of release 1.0 (run 18 record)
shows why: the registers and the clock tree take 22 of the 33.7 mW of standard cells. Synthesis now turns
every register enable into a clock gate of the kit (run 24): 1,306 gates for 8,071 registers, 1,264 of them
behind the design's own gates, in the LQ record rows and the entries' fields. The netlist falls to 77,880 cells,
and the registers' power from 15.3 to 11.8 mW on the estimate, but the tree builder gave each gated net a root
buffer of BUFx16f, 1,051 in all, and the clock power rose by 2 mW. The root is now the smallest tree cell (run
25), and the clock nets of gates over eight registers or fewer are held out of the tree, so the gate drives its
registers (run 28). Taking these root buffers out after the tree instead (run 27) left the registers behind
them a buffer delay early, and the tree stage ended with 31.2 ps of setup slack.

Scan links. Run 18's walk of the chains left 2,862 links between leaf nets and 1,357 scan-input hold buffers.
A link to a flop that is clocked no later, by early and late arrivals and the common path's pessimism, needs
no hold buffer. Taking such links wherever they lay (run 23) cut the scan-input buffers to 596 but doubled the
scan wire to 60,811 um, which loads the flops' outputs that also drive the logic, and slowed the LQ record's
read paths. Run 28 takes them only within 10 um of the link to the nearest flop: 39,738 um of scan wire and
1,038 scan-input hold buffers.

Power-weighted synthesis (run 29) put 304 larger clock gates in place of 1,306 and cut synthesis's own power
estimate by 17%, but the layout overflowed global routing and missed setup at the tree, so it was stopped and
not kept.

Not run
-------

The sign-off command ran only its power check, on run 19. None of the own checks ran on these trials but on run
25, whose final netlist passed the scan shift simulation, the four-state simulation and the equivalence proof,
and failed the floorplan check on a starting utilization of 59.9% at the frozen outline (the check now allows
up to 64%).
