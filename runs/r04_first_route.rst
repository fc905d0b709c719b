Run 4: first clock tree and detailed routing
============================================

The flow ran from the technology set-up through detailed routing (``make finish``, 8 threads, 6 minutes of wall
time) on commit 8d77acf with the routing stage scripts as they stood then, which are not committed yet. It
stopped in the detailed-routing stage, at extraction, because the routed layout still held router violations.

====================================  ==================================================
Figure                                Value
====================================  ==================================================
clock tree, clk mean arrival          310.8 ps (SS), 191.8 ps (FF)
port registers against the mean       within +13.5 ps (limit 5% of the period or 30 ps)
macro clock pins against the mean     +5.7 to +20.1 ps (SS)
largest clock slew                    51.6 ps at register and macro pins, SS
hold buffers                          6,884, of which 885 on paths into 2,580 macro inputs
worst hold slack at a macro input     +6.0 ps (FF)
after clock-tree repair               +12.7 ps setup (SS), +5.0 ps hold (FF)
after global route, before repair     -34.9 ps setup, TNS -271.1 ps (SS)
after global-route repair             +16.4 ps setup (SS), +5.8 ps hold (FF)
global-route overflow                 none left (GRT-9010: one gcell edge one track over
                                      its adjusted capacity, with free tracks)
router violations after 5 rounds      4,106
====================================  ==================================================

Nearly every router violation lies on M4 and M5 at the west edges of the twelve predictor macros (x of about
75, 95 and 116 um, about 1,200 at each column): 2,100 M4 spacing, 906 M4 shorts and 789 end-of-line keep-outs
on M4 and M5. The buffer macros, whose pins lie on the same M4 track step, show almost none. The predictor
macros' M4 supply stripes start 48 nm inside the pin edge, against 96 nm in the buffer macros, and their pins
stand three M4 tracks apart; the pin escapes are the next thing to study, by their shapes in the layout. The
router's log reads::

   [WARNING DRT-9910] 4106 violations are left after 5 rounds; this layout does not close.
   [ERROR RCX-0577] 1018 faults of the layout; no parasitics are kept.

Nothing after detailed routing (fill, the final netlist, GDS, extraction, sign-off) ran in this record.
