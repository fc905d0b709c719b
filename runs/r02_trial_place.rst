Run 2: first placement at full size
===================================

The flow ran from the technology set-up through detailed placement (``make place check image``, 4 threads) on
the RTL of commit e4793a2 with ``ENTRIES`` at 24. Every stage to the placed database took under two minutes.

.. image:: r02_place.png
   :width: 240

The die is 122.90 x 245.70 um and the core 120.74 x 243.54 um, sized for 62.0% starting utilization from the
synthesized cell area at scan-flop size and the 18 macros (62.6% once the taps are in). The twelve predictor
macros stand in three columns over the full height of the east half, stride banks to the north. The six buffer
macros stand in two columns, one row per load pipe beside its pins. Every port is on its edge in the committed
order, and the floorplan check passes on the scan and the placed databases.

============================  ===========================================
Figure                        Value
============================  ===========================================
placed cells (no taps)        96,506 (6,214 taps besides)
utilization after placement   65.7%
SLVT share                    6.4% (limit 32%)
worst setup slack, SS         +41.3 ps, ideal clocks, 25 ps uncertainty
total negative slack          0
worst hold slack, FF          -1.5 ps, before the clock tree
scan chains                   16, balanced to within one flop
============================  ===========================================

The worst setup path is the stride prediction in D3 (``u_stride.d3_word`` to ``u_stride.str_addr``), 23 logic
levels of the multiply and 48-bit add, with wire playing little part. Utilization by region of the plan (cells
and taps over the free area, macros left out) is even, which answers the review's finding on the crowded centre:

====================  ============  ====================
Region                Area (um2)    Cells over free area
====================  ============  ====================
west, north quarter   3,676         67.6%
west, rest            11,027        59.1%
east half             14,703        55.8%
====================  ============  ====================

The picture was drawn by the layout viewer at 0.2 um a pixel and reduced to half size with 16 colours. Global
routing, the congestion map and every later stage were not run in this record.
