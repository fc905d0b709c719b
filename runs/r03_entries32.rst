Run 3: 32 entries, placement
============================

The workload run of the testbench missed its own bar at 24 entries: the steady loops hit 84.8% of their loads,
against 93.9% at 64. Traces showed no second fault. Two loops share the allocation pointer's groups, two
predictions a cycle alternate between two entry groups, and an entry lives about 14 cycles from allocation to A2,
so a group needs seven entries where 24 give it six. A group with no free entry drops the prediction, as the
specification states, and 473 of 1,901 predictions of one loop were dropped.

==========  ===============  ==================  =====================
ENTRIES     Dropped          Steady-loop hits    Bench runs passing
==========  ===============  ==================  =====================
24          473              84.8%               8 of 9
28          322              90.9%               9 of 9
32          0                93.9%               9 of 9
64          0                93.9%               9 of 9
==========  ===============  ==================  =====================

``ENTRIES`` is set to 32, the smallest size at which the workload drops nothing. The same traces found a real
fault at 24 entries: a fill at the pins one cycle after the AGU address, in the cycle of ``inv_all``, was
forwarded from F1 although it could carry the new translation's word (random run, seed 2). The match pipes no
longer forward the F1 word while ``inv_all`` is in I1 (commit daa0ca9).

The flow then ran through placement at 32 entries (``make place check image``, 4 threads, commit daa0ca9).

.. image:: r03_place.png
   :width: 240

==============================  ===========================================
Figure                          Value
==============================  ===========================================
synthesized cells               89,645 (17,380 registers)
die                             125.12 x 250.29 um
starting utilization            62.0%
placed cells (no taps)          101,160 (6,395 taps besides)
utilization after placement     65.6%
SLVT share                      6.8%
worst setup slack, SS           +39.4 ps, ideal clocks
total negative slack            0
worst hold slack, FF            -5.9 ps, before the clock tree
==============================  ===========================================

All nine bench runs pass at 32 entries, and the workload gives 4, 2 and 3 lookups, probes and completions a
cycle. The clock tree and later stages were not run in this record.
