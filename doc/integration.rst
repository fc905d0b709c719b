=======================
rfp integration notes
=======================

The ``rfp`` block is delivered as one hardened macro of 125.388 x 250.830 um, twice as tall as wide, with its west
edge against the load-store unit and the data cache and its north edge toward the configuration bus. It has one
supply pair, VDD and VSS, and two clocks, ``clk`` at 909 ps and ``clk_reg`` at 5 ns, which are asynchronous to
each other. It is signed off in two modes, ``func`` and ``shift`` for the scan chains. What the ports carry and
when is in the interface document (*rfp interface*), and the floorplan and timing plan are in the specification
(*Register-file prefetch unit*, Floorplan and Clocking and timing).

The measured figures that these notes rely on are collected in `Run figures`_, which names the run that made each
of them.

Release 1.2
===========

Release 1.2 (commit 2026095) is release 1.1 with ECO 1, a functional change made in place on the routed 1.1
layout. ECO 1 adds CTRL bit 3, single-probe mode, which limits probe issue to one probe a cycle (the interface
document, Probe slots and Register map). The bit is clear after the core reset, so the block behaves as 1.1 until
software sets it. The release run, run 41, rebuilt the 1.1 layout and the ECO on it from an empty build folder,
wrote the views of the hand-off and passed sign-off for both with the release bars.
Software written for 1.1 must write the bit as 0, because 1.1 ignored writes to it. What changes for the
integrator:

- Register map: CTRL has bit 3, and the unused bits of every register are reserved and written as 0.
- Netlist, GDS and views: every hand-off view is written again from the ECO's layout. The patch adds 11 logic
  cells and the CTRL flop, removes one gate and leaves every other cell of 1.1 where it was, so the Liberty
  models, SPEF, netlist and GDS are new, while the abstract's outline, pins and supply pins are those of 1.1.
- Scan: the new flop sits in the chain of CTRL bit 2, whose length grows by one; the chains stay balanced to
  within one flop.

The outline, pin shapes, pin order, port budgets, constraints and clock tree do not change, and the clock
insertion at the port registers is that of 1.1 (`Run figures`_). Release 1.1 stays buildable from the same
commit: ``make finish`` builds it, and ``make eco`` builds the ECO on it.

Release 1.1
===========

Release 1.1 (commit 148f2d5) replaces release 1.0 (commit 55d6fe4) with a layout that takes less power and area
at the same outline, pins, pin order, macro placement, port budgets, clocks and function. Its release run, run 38,
rebuilt it from an empty build folder, wrote the views of the hand-off and passed sign-off with the release bars.
What changes for the integrator:

- Views: every hand-off view is written again from the 1.1 layout. The abstract keeps the 1.0 outline, pins and
  supply pins; the Liberty models carry the 1.1 arcs and clock insertion, and the SPEF, netlist and GDS are new.
- Clock insertion: the mean clock arrival at the block's registers, which the top must allow for, moves from
  323.2 to 359.3 ps at SS and from 195.5 to 208.0 ps at FF (`Run figures`_), because most registers of
  the LQ record and the entries are now clocked through one more clock gate and the tree is rebalanced.
- Power: 61.34 mW on the workload at the typical corner, against 64.92 mW, of which the register files take
  the same 31.2 mW. The static drop is stated again in `Run figures`_.
- Scan: the chains keep their ports, count and lengths; their order inside the block is new.

The netlist holds about 1,300 clock gates that synthesis put on register enables; they take ``scan_en`` as test
enable like the design's own, and the equivalence proof covers them. The port budgets, the interface and the
constraints are unchanged.

Views
=====

``make views`` writes the hand-off into ``build/rfp/views`` from the final layout. Each corner's Liberty and SPEF
are written in a session that loads that corner alone, so that no value of the other corner can enter them.

.. list-table::
   :header-rows: 1
   :widths: 17 15 9 30 29

   * - File
     - Corner
     - Mode
     - Contents
     - Left out
   * - ``6_final.gds``
     - none
     - none
     - layout of the cells, filler and tap cells, signal routing and supply grid, merged with the kit's cell
       layouts
     - The 18 register files are empty cells, because the kit has no layout for them, so the chip's merge must
       supply it. No metal density fill is added.
   * - ``rfp.lef``
     - none
     - none
     - abstract with the outline, the 1,211 signal pins and the VDD and VSS straps on M9 as supply pins
     - M1 to M9 are obstructed over the whole die, so the top routes nothing across the block and meets the
       supplies only at the M9 straps.
   * - ``rfp_slow.lib``
     - SS, 0.63 V, 100 C
     - ``func``
     - timing model of the ports with the clock insertion of both clock pins, extracted from the final layout
       with the block's extracted wires at this corner
     - power, the ``shift`` mode, the input driving cell, and path exceptions given with ``-through`` or ``-to``
       (see `Timing models`_). The register files inside have a typical view only.
   * - ``rfp_fast.lib``
     - FF, 0.77 V, 0 C
     - ``func``
     - the same at FF
     - as for SS
   * - ``rfp_slow.spef``, ``rfp_fast.spef``
     - SS, FF
     - any
     - parasitics of the signal nets, with coupling, from the place-and-route program's extraction with the
       kit's rules
     - The kit's rules have one corner, so both files hold the same values. Supply nets and the inside of the
       register files are not extracted.
   * - ``rfp_func.sdc``
     - any
     - ``func``
     - the functional constraints, stand-alone, with every value written as a number
     - The port delays are written against the mean clock arrival of this layout, so the file holds for this
       layout only. It has no source latency for the top's clocks and no budget for the reset pins.
   * - ``rfp_shift.sdc``
     - any
     - ``shift``
     - the scan-shift constraints, stand-alone in the same way
     - as for ``func``. No capture mode is constrained. OpenSTA passes no clock through a clock-gating cell
       whose test enable is held at 1, so read by it the file leaves 14,184 endpoints behind clock gates
       unconstrained, as the project's own constraints do (``make views-sdc-check`` in runs 13 and 14). The sign-off
       command times them.
   * - ``6_final.v``
     - any
     - any
     - netlist of the final layout with the scan chains stitched, and the register files as instances of
       ``fakeregfile_128x64`` and ``fakeregfile_64x64``
     - filler and tap cells. The project simulates it with the models of the register files and of the
       clock-gating cell in ``models/``.

Timing models
-------------

The Liberty models are written from the functional constraints with the input driving cells removed, so that the
user's driver is not counted twice. The place-and-route program leaves path exceptions given with ``-through`` or
``-to`` out of the models and warns that they may be too tight. Those exceptions are the bounds on the
register-port crossing, between registers inside the block. Every port is registered, so no port arc passes through
a register file. For test-mode timing at the top, the netlist, the SPEF and ``rfp_shift.sdc`` stand in for a model.

Pins
====

The block owns the pin order. ``doc/pin_order.csv`` is generated from the ports of the RTL by the block's pin-order
generator, and the floorplan places the pins from it. ``make check-pin-order`` generates the table again and fails
on any difference from the committed copy. The neighbor reads the table and orders its pins to match. For each pin
it gives the edge, the group, the layer and the offset in um, measured south from the north-west corner on the west
edge and east from it on the north edge. The place-and-route program moves each pin to the nearest track of its
layer, so the abstract gives the exact rectangle.

West edge
---------

The west edge carries 1,099 pins on M4 and M6 in turn, 0.18 um apart, so that each layer has a pin every 0.36 um.
Groups are 0.72 um apart. Within a group the pins run lane by lane, each lane's fields in the order of the table,
and ports that belong to no lane follow the lanes.

==========  ================================================================================  =====  ===============
Group       Ports, in order                                                                   Pins   Offset (um)
==========  ================================================================================  =====  ===============
dispatch    ``disp_valid``, ``disp_lqid``, ``disp_pc``                                        224    2.000 to 42.140
invalidate  ``inv_valid``, ``inv_line``, then ``inv_all``                                     130    42.860 to
                                                                                                     66.080
probe       ``probe_valid``, ``probe_slot``, ``probe_tag``, ``probe_addr``, then              119    66.800 to
            ``probe_slot_free``                                                                      88.040
fill        ``fill_valid``, ``fill_ok``, ``fill_tag``, ``fill_data``, ``fill_line``           230    88.760 to
                                                                                                     129.980
pipe0       ``agu_valid``, ``agu_lqid``, ``agu_size``, ``agu_signed``, ``agu_addr``,          132    130.700 to
            ``cmpl_valid``, ``cmpl_hit``, ``cmpl_lqid``, ``cmpl_data`` of load pipe 0                154.280
pipe1       the same for load pipe 1                                                          132    155.000 to
                                                                                                     178.580
pipe2       the same for load pipe 2                                                          132    179.300 to
                                                                                                     202.880
==========  ================================================================================  =====  ===============

North edge
----------

The north edge carries 112 pins on the vertical layers M5 and M7.

========  ====================================================================  =====  =====  ================
Group     Ports, west to east                                                   Layer  Pins   Offset (um)
========  ====================================================================  =====  =====  ================
scan      ``scan_in[i]`` and ``scan_out[i]`` 0.32 um either side of             M7     32     2.880 to 99.520
          (i + 0.5) x 6.4 um
core      ``clk``, ``rst_n``, ``scan_en``, 0.96 um apart                        M5     3      48.000 to 49.920
register  ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``,               M5     77     62.000 to 98.480
          ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, 0.48 um
          apart
========  ====================================================================  =====  =====  ================

Timing
======

Port budgets
------------

A budget is the delay outside the block, given as an input or output delay against the port's clock. It counts
from the mean clock arrival at the block's port registers, not from the clock pin (see `Clock insertion`_). The
minimum delays are 0. The constraints put a ``BUFx4_ASAP7_75t_L`` driver and a 2 fF load on each port, with setup
and hold uncertainty of 25 ps and 8 ps, an on-chip variation derate of 0.95 and 1.05, and 0.90 and 1.10 on the
register files. Inside the block, the repair on the extracted routing keeps 10 ps of hold slack at FF beyond
these constraints in the 1.1 layout (8 ps in release 1.0), for a top that times the block flat with its own clock
tree and extraction and reads the inner hold paths a few picoseconds apart from the block's own analysis; the
sign-off gives the figures in `Run figures`_.

==============================================  =======  ===========  ==============  =========
Ports                                           Dir      Clock        Outside (ps)    Mode
==============================================  =======  ===========  ==============  =========
``disp_*``                                      in       ``clk``      500             ``func``
``agu_*``                                       in       ``clk``      410             ``func``
``inv_*``, ``fill_*``, ``probe_slot_free``      in       ``clk``      360             ``func``
``probe_*`` outputs                             out      ``clk``      410             ``func``
``cmpl_*``                                      out      ``clk``      455             ``func``
``reg_*``                                       in, out  ``clk_reg``  2,000 (40% of   ``func``
                                                                      5 ns)
``scan_in``, ``scan_out``                       in, out  ``clk``      364 (40% of     ``func``
                                                                      909 ps)
every port but the resets                       in, out  tester       4,000 (40% of   ``shift``
                                                                      10 ns)
==============================================  =======  ===========  ==============  =========

What each budget leaves inside the block is given in the specification (Clocking and timing, Port budgets).
``probe_slot_free`` comes from the same cache pipeline as the fills and takes their budget. The scan ports carry
nothing in ``func``, and their budget there only keeps their endpoints constrained. The reset pins have no
budget (see `Resets`_).

Clock insertion
---------------

Because the budgets count from the mean arrival at the port registers, a top-level tree that balances ``clk`` at
the block's pin against its own registers leaves the neighbor short by the block's insertion delay. The top must
deliver the edge to the block's clock pins earlier by that mean arrival, so that the neighbor's registers and the
block's port registers are clocked together. The Liberty models carry the insertion of each clock pin for the
clock-tree tools of the top.

The figure to allow for is the mean arrival at the registers of the final layout that sign-off measured, at SS and
FF (`Run figures`_), with the port registers close to it. The clock report of the clock-tree stage gives the mean
arrival before routing and before the repairs on extracted wires. It is higher at both corners, and the port
budgets do not count from it.

``clk`` and ``clk_reg`` need no phase relation in ``func``. The only paths between them are the register-port
crossing, bounded inside the block by one core period (909 ps). In ``shift`` they must be one clock (see
`Scan`_).

Power
=====

Signals route on M2 to M7, and M8 and M9 carry power alone. The supply grid is:

========  ==========  ==========  ===================================================================
Layer     Width (um)  Pitch (um)  Use
========  ==========  ==========  ===================================================================
M1, M2    0.018       rows        rails along the cell rows
M5        0.12        5.4         straps over rows and macros, reaching the register files' M4 pins
M6        0.288       5.4         straps over rows and macros
M7        0.544       10.8        straps that carry M6 up to the mesh
M8        1.6         5.4         mesh
M9        1.6         5.4         mesh, and the supply pins of the abstract
========  ==========  ==========  ===================================================================

The pitch is the repeat of each net, and on M9 the VDD and VSS straps alternate 2.7 um apart, running north to
south.

Bumps
-----

The static drop analysis fed each rail only at the SoC's bumps over the block. They are 16 um pads on a 50 um
pitch, with the VDD array centred on the die and the VSS array offset from it by half a pitch in both directions,
and only pads that lie wholly over the die count. Each pad feeds every M9 strap of its net that runs under it, at
the pad's centre, which is three or four straps a pad. The feed points are listed in
``signoff/power_sources.toml``, which the block's feed-point script generates from the final DEF, and
``make power-sources`` generates them again and fails if they differ from that file. The drop figures hold only
for bumps placed this way. A different pitch or offset feeds other straps, and the drop must then be analyzed
again.

Drop
----

The analysis is static, with ideal supplies at the feed points and the workload's power at the typical corner,
which includes the register files' power for analysis (see `Estimates`_). Sign-off states the drop as a share of
the typical supply of 0.7 V, while the specification states its limit of 3% a rail as 18.9 mV, 3% of 0.63 V. In a
hierarchy the drop limit is shared between the levels, because their drops add. The drop of the package, the bumps
and the top's metal down to the block's M9 straps adds to the block's drop, and the sum must stay within the SoC's
limit for each rail.

Resets
======

Each clock domain has its own reset, active low and asynchronous at the pin. It passes a two-flop synchronizer
and one more flop on its own clock, and the flops with a reset take it synchronously, so the clock must run
while the reset pin is low. A pin held low for n periods of its clock is sampled low at n - 1 edges or more.

=============  ===========  ===========  ===============================  ===================================
Pin            Clock        Inside       Minimum low time                 Reason (specification, Resets)
=============  ===========  ===========  ===============================  ===================================
``rst_n``      ``clk``      ``rst``      13 cycles of ``clk`` (11.8 ns)   ``rst`` high at 12 edges or more, so
                                                                          that a repeated register access comes
                                                                          after the register side's load
``rst_reg_n``  ``clk_reg``  ``rst_reg``  3 cycles of ``clk_reg`` (15 ns)  ``rst_reg`` high at 2 edges or more,
                                                                          so that a stale acknowledge cannot
                                                                          complete a new request
=============  ===========  ===========  ===============================  ===================================

With t the cycle at whose closing edge the core synchronizer first samples ``rst_n`` low, and u the cycle at whose
closing edge it first samples it high, ``rst`` is high from cycle t+3 to cycle u+2. Inputs at the pins in those
cycles are ignored, and an input in cycle u+3 is taken. The two resets may be asserted together and may end in
either order, except at power-up, where ``rst_n`` must stay low until the register-port reset has acted (the
interface document, Resets at the ports). After a core reset, the fills of probes sent before it must reach the pins
within 128 cycles after ``rst_n`` rises, or not be sent (the interface document, Rules for the neighbor).

The reset pins have no input budget. The constraints bound the wire from each pin to its synchronizer by one core
period (909 ps) and give it no hold relation, so the top needs no timing relation between a reset and either
clock.

Scan
====

============  =====  ===  ==================================================================
Port          Width  Dir  Use
============  =====  ===  ==================================================================
``scan_en``   1      in   1 throughout ``shift``, 0 in ``func``
``scan_in``   16     in   chain inputs, ``scan_in[i]`` starts chain i
``scan_out``  16     out  chain outputs, ``scan_out[i]`` ends chain i, low while ``scan_en``
                          is 0
============  =====  ===  ==================================================================

Every flop is a scan flop, in 16 chains balanced to within one flop, whose lengths are given in `Run figures`_.
Each flop passes its inverted output to the next, so a chain of odd length delivers its pattern inverted. The
``clk_reg`` flops end one chain behind a lock-up latch, a ``DLLx1_ASAP7_75t_L`` clocked with the last core-clock
flop of the chain. It passes that flop's new bit only at the falling edge, so that the first ``clk_reg`` flop
cannot take it at the same rising edge. This is the only place where a chain crosses between the two clocks, and no
chain ends on a synchronizer stage.

In ``shift`` both clock pins must be driven from one tester clock at 10 ns with one waveform. The shift constraints
define one clock on both pins, so the two are timed as one synchronous clock with the same delay up to the pins.
The ``clk_reg`` tree is delayed at its root by a chain of tree buffers until its mean arrival meets that of
``clk`` at the fast corner, where hold binds. The chain is set in the clock-tree stage, whose estimate runs
further above the routed wires on the long ``clk`` tree than on the short ``clk_reg`` one, so it aims 16.8 ps
below the estimated mean of ``clk``, the difference measured from the tree stage to sign-off in run 34; in run 37
the ``clk_reg`` registers' mean arrival at FF came within 2 ps of that of all registers. ``scan_en`` is held at 1
throughout ``shift``, where it also holds the clock gates open through its test enable, and it is 0 in ``func``. It is a constant in both modes, so no path from it is timed, and a change of it
must settle before the next clock edge. Outside ``shift``, ``scan_out[i]`` is forced low by an AND of ``scan_en``
and the end of the chain, and a buffer beside each pin drives it.

Estimates
=========

The register files, ``fakeregfile_128x64`` and ``fakeregfile_64x64``, have a typical Liberty view only (0.7 V,
25 C), which the flow and sign-off read at every corner. The figures that rest on it are estimates:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - How the typical view enters
   * - timing of paths into and out of the register files, at SS and FF
     - The typical delays carry a 10% derate (0.90 early, 1.10 late) in both modes. The macro read is 218 ps
       typical and 240 ps with the derate (the specification, Internal paths), and each macro input needs 50 ps
       of hold at every corner.
   * - register-file power
     - fixed at 2.0 mW for each ``fakeregfile_128x64`` and 1.2 mW for each ``fakeregfile_64x64``, 31.2 mW for
       the 18 instances, and not derived from activity. The copy of their Liberty that the flow and sign-off read
       has the internal power removed and the leakage set to zero.
   * - total power and the static drop of both rails
     - both include the register-file power above

Not measured
============

The following figures are not in any report of the block:

- power at SS or FF, and glitch power, since the activity comes from a run without cell delays,
- dynamic supply drop, since only the static drop is analyzed,
- any difference of the wires between SS and FF, since the extraction rules have one corner,
- register-file timing at SS or FF other than the derated typical view,
- timing of a capture cycle at the tester clock, which is not a mode of the sign-off,
- DRC outside the windows that the sign-off deck drew, and LVS of devices, since the kit has no LVS deck and the
  check traces metal and vias to the cells' pins,
- DRC and LVS inside the register files, which both checks take as black boxes given by their LEF pins,
- the accuracy of the Liberty models against the netlist with its SPEF.

Run figures
===========

The figures below come from run 38, the release run of 1.1, ``make release`` on a clean checkout of commit
148f2d5 in an empty build folder (the record of run 38), which found again those of run 37, the whole sign-off
run of the same layout, from run 39, the sign-off of ECO 1 on that layout for release 1.2 (the record of run
39), which run 41, the release run of 1.2 (commit 2026095), found again (the record of run 41), and those of release 1.0 from run 17, its release (the record of run 17). A later sign-off run replaces
this table, and the sections above refer to it rather than repeat its figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 22 8

   * - Figure
     - Run 17 (1.0)
     - Run 38 (1.1)
     - Run 39 (1.2)
     - Source
   * - setup slack, ``func`` at SS
     - +57.2 ps
     - +78.0 ps, total negative slack 0
     - +69.9 ps, total negative slack 0
     - sign-off
   * - setup slack, ``shift`` at SS
     - +501.2 ps
     - +391.4 ps
     - +391.9 ps
     - sign-off
   * - hold slack at FF, ``func`` / ``shift``
     - +7.4 / +7.4 ps
     - +9.2 ps / +9.2 ps
     - +9.2 ps / +9.2 ps
     - sign-off
   * - mean clock arrival at the registers, final layout, SS / FF
     - ``clk`` 323.2 / 195.5 ps
     - ``clk`` 359.3 / 208.0 ps
     - ``clk`` 359.3 / 208.0 ps
     - sign-off
   * - port registers against that mean, both modes
     - within 18.3 ps
     - within 26.9 ps
     - within 27.0 ps
     - sign-off
   * - clock-pin slew at the registers, TT
     - 43.9 ps
     - 36.2 ps
     - 36.2 ps
     - sign-off
   * - power at TT on the workload run, ``func``
     - 64.92 mW (estimate)
     - 61.34 mW, of which the register files 31.24 mW (estimate)
     - 61.35 mW, of which the register files 31.25 mW (estimate)
     - sign-off
   * - static drop, VDD / VSS
     - 0.76% / 1.62% (estimate)
     - 0.87% / 1.53% (estimate)
     - 0.87% / 1.53% (estimate)
     - sign-off
   * - placed cells, cell area
     - 109,060, 15,661 um2
     - 90,485, 14,647 um2
     - 90,496, 14,648 um2
     - sign-off
   * - scan flops and chains
     - 17,380 in 16 chains of 1,086 to 1,087
     - 17,380 in 16 chains of 1,086 to 1,087
     - 17,381 in 16 chains of 1,086 to 1,087
     - scan chain report, ``make cts``; ``make eco`` for 1.2
   * - DRC and LVS
     - pass
     - pass
     - pass
     - sign-off
