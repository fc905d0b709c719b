Run 1: trial synthesis and the choice of ENTRIES
================================================

The first complete RTL was synthesized at the slow corner with scan-ready flops (``make synth``) at several
values of ``ENTRIES``. The block came out well above the planned 80,000 cells at every size, because the LQ
record (128 rows of 43 bits in flops, with four write lanes at D1, four at D4 and three read ports) took about
47,500 cells against the plan's 17,000 for the record and the in-flight counts.

================  =======  ==========================================
ENTRIES           Cells    Note
================  =======  ==========================================
64                114,539  first RTL
48                106,081  RTL before the record was banked
32                99,831   RTL before the record was banked
24                94,757   RTL before the record was banked
24                85,468   record banked by LQ ID, commit 05fcf74
================  =======  ==========================================

The load queue hands out up to four consecutive LQ IDs a cycle, so the lanes of one dispatch cycle carry LQ IDs
with distinct low bits. With that interface rule the record is four banks of 32 rows, each with one writer a
cycle, and each bank selects its write data once instead of every row doing it. The dispatch unit fell from
47,564 to 37,671 cells when synthesized alone, and a side-by-side simulation of the old and new units on 200,000
random cycles gave equal outputs in every cycle.

About 550 cells scale with each entry, so no value in the accepted range reaches 80,000. ``ENTRIES`` is set to
24, the value nearest the estimate. Synthesis at 24 gives 85,468 cells, 16,540 registers and 16,931 um\ :sup:`2`
with the macros (about 12,150 um\ :sup:`2` of standard cells). The placed design of run 2 holds 20,873 inverters,
many of them because the scan flops have only an inverted output, and 1,153 tie cells.

Run 3 later raised ``ENTRIES`` to 32, because 24 entries drop predictions of the workload's steady loops.
