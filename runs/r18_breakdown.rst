Release 1.0 by group of cells
=============================

The layout of release 1.0 (run 17, built again by run 18 at commit 19c3d97 with the same final DEF) is broken
down here by group of cells, by threshold voltage and by the stage that added the cells. The power figures are
those of the sign-off command's power check of run 18, on the testbench's workload at the typical corner; its
table of instances is grouped by ``make power-breakdown`` (``scripts/power_breakdown.py``), which names a cell's
group by its kind and by the name that the flow gave it. The register files carry the fixed 31.2 mW of the
specification on top of the table, so the block's 64.92 mW are 33.72 mW of standard cells and 31.20 mW of macros.

Power and area
--------------

===================  =======  =========  ===========  ============  ==========  ========
Group                Cells    Area um2   Internal mW  Switching mW  Leakage mW  Total mW
===================  =======  =========  ===========  ============  ==========  ========
registers             17,381    6,355.6       13.851         0.921      0.0483    14.820
clock gates               93       24.4        0.067         0.025      0.0003     0.093
clock tree buffers     1,078      215.1        2.331         4.868      0.0043     7.203
hold buffers           3,297      239.3        0.076         0.077      0.0001     0.154
port buffers           1,192       88.6        0.122         0.383      0.0005     0.506
repair buffers        11,661      773.7        0.608         4.354      0.0482     5.010
tie cells              1,193       52.2        0.000         0.000      0.0000     0.000
combinational logic   73,165    7,912.1        2.615         3.203      0.0737     5.891
all standard cells   109,060   15,661.0       19.670        13.831      0.1753    33.676
===================  =======  =========  ===========  ============  ==========  ========

The switching power of a cell is that of the net it drives. The registers' internal power is mostly the power of
their clock pins: a register that is clocked in every cycle takes about 1.8 uW, one behind a clock gate of the
LQ record or the entry array 0.16 to 0.5 uW. The table does not split the clock pins from the rest of a
register's internal power.

=========  =======  =========  ===========  ============  ==========  ========
Threshold  Cells    Area um2   Internal mW  Switching mW  Leakage mW  Total mW
=========  =======  =========  ===========  ============  ==========  ========
LVT         33,187    7,969.5       16.938         8.279      0.0673    25.285
RVT         67,278    6,890.4        2.126         3.500      0.0063     5.632
SLVT         8,595      801.1        0.606         2.052      0.1018     2.759
=========  =======  =========  ===========  ============  ==========  ========

Leakage is 0.18 mW at the typical corner, so moving cells to a higher threshold gains almost nothing in this
figure.

Cells by stage
--------------

Counted on each stage's database of run 18 (placed standard cells without taps and fillers).

======================  =======  =========  ==============================================================
Database                Cells    Area um2   Added by the stage
======================  =======  =========  ==============================================================
scan flops (2_3_scan)    90,523   14,227    synthesized netlist, flops swapped for scan flops
global placement        100,043   14,943    10,110 buffers of the placer's timing-driven repair passes
placement repair        104,833   15,213    1,176 port buffers, 1,188 tie cells (one for each tied macro
                                            pin), 1,711 more repair buffers and 2,434 rebuilt cells; the
                                            repair resized 61,888 instances to meet the 215 ps margin
clock tree              109,021   15,659    1,078 tree buffers and 3,247 hold buffers
routed repair           109,060   15,661    39 hold buffers
======================  =======  =========  ==============================================================

Causes
------

* The clock of the registers and of the tree takes 22 mW of the 33.7. Synthesis finds 8,071 registers whose
  enables are multiplexers, nearly all of them in rows of the LQ record and fields of the entries behind the
  design's own clock gates, so that they are clocked in every cycle in which any row of their group is
  written.
* The placer's own repair passes buffer every net that is late under ideal clocks and its wire estimate. Their
  10,110 buffers stay, and the later repairs add to them.
* The placement margin of 215 ps comes from losses that the placement estimate does not see: the clock gates'
  early clocks and the hold delay at the input port registers.
* Every tied macro pin has a tie cell of its own.
* Hold buffers serve scan links between leaf nets (1,357 at the tree stage), input port registers (963) and
  macro inputs (649).
