========
rfp flow
========

The block is built from its RTL to the hand-off views by one flow that make drives: a technology set-up,
synthesis, eleven place-and-route stages, a GDS merge and the views. The scripts of the flow hold no name, size
or measured value of a block. Those come from the block's own folder, which the Makefile names with ``BLOCK``
(``block`` by default) and includes as ``$(BLOCK)/block.mk``, so that another block runs the same scripts with a
folder of its own. The flow is written for the ASAP7 kit. Which program runs each step, and how it is called, is
given in the tools document (*Tools*, Programs by step).

Block inputs
============

A block supplies the files below. Those outside the block folder stay where other parts of the project expect
them, and ``block.mk`` names them.

==============================  ===================================================================================
File                            Contents
==============================  ===================================================================================
``block/block.mk``              make variables of the block, listed below
``block/settings.tcl``          clock and scan names, the frozen outline, the floorplan targets and the bump pads,
                                as Tcl variables
``block/macro_placement.tcl``   the floorplan's macro groups, found by instance name, and their placement
``block/pin_order.tcl``         the generator of the pin order (``tclsh block/pin_order.tcl [FILE]``)
``block/margins.tcl``           hold, slew and capacitance margins of the repairs, the setup margins, and the
                                measured lag of the ``clk_reg`` tree's routed mean arrival
``block/setup_margins.tcl``     setup margins of the stages, written by ``make margins-write``
``block/layer_rc.tcl``          unit resistance and capacitance of each layer, written by ``make layer-rc-write``
``design.json``                 the top, the RTL files in reading order, the clocks, resets and macros, which the
                                sign-off command reads as well
``constraints/*.sdc``           the constraints of the two modes, ``func.sdc`` and ``shift.sdc``
``doc/pin_order.csv``           the pin order, a hand-off file
==============================  ===================================================================================

``block.mk`` reads the top (``DESIGN``), the RTL list (``RTL``), the resets (``RESETS``) and the macros
(``MACROS``) from ``design.json``, which stays their only source. It sets:

==========================================  ==================================  ================================
Variable                                    rfp                                 Read by
==========================================  ==================================  ================================
``ENTRIES``                                 32, a parameter of the top          synthesis, simulations,
                                            (``make ENTRIES=48``)               equivalence
``FUNC_SDC``                                ``constraints/func.sdc``            synthesis, every later stage
``SHIFT_SDC``                               ``constraints/shift.sdc``           stages from the clock tree on,
                                                                                views
``PIN_ORDER``                               ``doc/pin_order.csv``               floorplan and its check
``PIN_ORDER_SCRIPT``                        ``block/pin_order.tcl``             ``make check-pin-order``
``BLOCK_SETTINGS``                          ``block/settings.tcl``              every place-and-route session
``MACRO_PLACEMENT``                         ``block/macro_placement.tcl``       floorplan
``MARGINS``                                 ``block/margins.tcl``               placement, clock tree, both
                                                                                routes
``LAYER_RC``                                ``block/layer_rc.tcl``              every place-and-route session
``EMPTY_CELLS``                             the macros                          GDS merge, which leaves them
                                                                                empty
``SLVT_LIMIT_PCT``                          32                                  threshold check
``SCAN_BENCH``, ``XPROP_BENCH``             the testbenches of ``scan-sim``     the simulations
                                            and ``xprop-sim``
``PIN_ORDER_BAD``                           a pin order with two pins swapped   ``check-floorplan-bad``
``XPROP_BAD_FILE``, ``XPROP_BAD_EDIT``      an RTL file and a ``sed`` edit      ``xprop-sim-bad``
                                            that takes a reset away
``EQUIV_BAD_OUTPUT``                        the output whose buffer becomes     ``equiv-bad``
                                            an inverter
``GATE_MONITOR``                            the monitors bound into the         ``gate-enable-sim`` and its
                                            design: every clock gate's          bad inputs
                                            enable, and the LQ-record rows
                                            between their D1 and D4 writes
``GATE_BAD_FILE``, ``GATE_BAD_EDIT``        an RTL file and a ``sed`` edit      ``gate-enable-sim-bad``
                                            that leaves LQ-record gates open
``MONITOR_BAD_FILE``, ``MONITOR_BAD_EDIT``  an RTL file and a ``sed`` edit      ``monitor-sim-bad``
                                            that leaves a row's context low
                                            bits non-zero after its D1 write
``MONITOR_BAD_MESSAGE``                     the monitor's words for that fault  ``monitor-sim-bad``
==========================================  ==================================  ================================

``settings.tcl`` sets:

====================================  =====================  ==================================================
Variable                              rfp                    Use
====================================  =====================  ==================================================
``core_clock``                        ``clk``                the clock of most registers and of the macros
``register_port_clock``               ``clk_reg``            a small second domain: the clock tree delays its
                                                             root to the core clock's mean arrival as routed,
                                                             and its flops close one scan chain behind a
                                                             lock-up latch
``scan_enable_port``                  ``scan_en``            the scan enable, freed from case analysis during
                                                             repair
``scan_in_port``, ``scan_out_port``   ``scan_in``,           the chain ports, one bit per chain
                                      ``scan_out``
``scan_chains``                       16                     chains, balanced to one flop
``core_margin``                       1.08                   inset of the core in the die on every side, um
``core_sites``, ``core_rows``         2282, 921              the core frozen at RTL freeze, in sites of
                                                             0.054 um and rows of 0.27 um (*Register-file
                                                             prefetch unit (rfp)*, Floorplan)
``aspect_ratio``                      2.0                    height over width, held to within 0.02 by the
                                                             floorplan check
``start_utilization``                 62.0                   starting utilization in percent at RTL freeze,
                                                             from which the outline was derived; the floorplan
                                                             check allows at most 2 points over it at the
                                                             frozen outline
``planned_gate_lead``                 40, 110                the clock lead of a clock gate at placement, ps:
                                                             40 for a gate over at most ``gate_drive_limit``
                                                             registers, else 110
``gate_drive_limit``,                 8, 45                  a clock gate over at most this many registers
``gate_slew_limit``                                          drives them without a tree of its own, sized up to
                                                             ``ICGx5`` for a clock slew at them of at most the
                                                             limit (ps, slow corner, placement estimate), or
                                                             else given one tree buffer amid them
``macro_clock_lead``                  2                      tree stages above the nearest leaf buffer at which
                                                             each macro clock pin hangs
``input_delay_cell``                  ``HB4xp67`` (RVT)      the buffer of an input port whose loads are
                                                             register data pins alone
``scan_link_budget``,                 10, 10.0               a scan link off the leaf net meets hold by its
``scan_safe_reach``                                          clocks if the capturing flop's late clock, less the
                                                             launching flop's early clock and the common path's
                                                             pessimism, is at most the budget (ps, fast
                                                             corner); the walk takes it if it is at most the
                                                             reach (um) longer than the link to the nearest flop
``macro_count``                       18                     macros that the floorplan check expects
``late_net_slack``,                   150, 15.0              nets of at least this length (um) on paths within
``late_net_length``                                          this setup slack (ps) at the slow corner of
                                                             ``func`` on a first global route get twice the
                                                             spacing on M2 to M7, which the second route, its
                                                             estimate and the detailed router then keep
``bump_size``, ``bump_pitch``         16.0, 50.0             bump pads over the block and their pitch, um, for
                                                             the feed points of the drop analysis
                                                             (``make power-sources``)
====================================  =====================  ==================================================

The macro placement script runs inside the floorplan stage after the outline, tracks and routing layers are set,
and must fix every macro. It finds ``macros`` (the macro instances), ``pin_rows`` (the rows of the pin order),
``core_lx``, ``core_ly``, ``core_ux``, ``core_uy``, ``core_width``, ``core_height``, ``die_width`` and
``die_height`` in um, and the procedures ``um`` (database units to um), ``snap`` (a value to a step, up or down)
and ``place_macro_at`` (origin in um, orientation R0, status FIRM). The floorplan stage then adds the keep-outs,
taps and pins around whatever it placed.

The pin order has a comment line, the header ``pin,edge,group,layer,offset_um`` and one row for each pin bit.
Pins on the ``west`` edge are placed by their distance below the north-west corner, pins on the ``north`` edge by
their distance east of it. The ``group`` column is free for the block's own use, and the rfp placement puts each
load pipe's buffer macros level with the pins of its group.

Stages
======

Each stage reads the checkpoint of the stage before it and writes its own, together with a log in
``build/<design>/logs/`` and reports in ``build/<design>/reports/``. Every place-and-route session first runs
``flow/common.tcl``, which reads the technology lists, the block's settings and layer values, the libraries of
both corners, the checkpoint, and sets the wire estimates and routing layers. The paths below are relative to
``build/<design>/``.

=============  ============================  ================================  ============================  ============
Stage          Script                        Reads besides the checkpoint      Checkpoint and reports        Target
=============  ============================  ================================  ============================  ============
tech           ``flow/tech_setup.tcl``,      kit Liberty and LEF, RTL list     ``tech/``                     ``tech``
               ``flow/macro_lib.tcl``        (for its clock gates), macros
synth          ``tools/synth.tcl``           ``tech/``, RTL, ``FUNC_SDC``,     ``1_synth.v``,                ``synth``
                                             ``ENTRIES``, resets               ``synth_*.txt``
floorplan      ``flow/floorplan.tcl``        settings, pin order, macro        ``2_1_floorplan.odb``,
                                             placement                         ``floorplan.txt``
pdn            ``flow/pdn.tcl``              macro list                        ``2_2_pdn.odb``
scan_swap      ``flow/scan_swap.tcl``        scan enable, which it gives to    ``2_3_scan.odb``              ``floorplan``
                                             every clock gate
place_global   ``flow/place_global.tcl``     ``FUNC_SDC``                      ``3_1_gpl.odb``
scan_stitch    ``flow/scan_stitch.tcl``      clocks, scan ports and chains     ``3_2_stitch.odb``,
                                                                               ``scan_chains.txt``
place_detail   ``flow/place_detail.tcl``     ``FUNC_SDC``, margins             ``3_3_place.odb``,            ``place``
                                                                               ``3_3_place.def``,
                                                                               ``place_timing.txt``
cts            ``flow/cts.tcl``              both modes, clocks, margins       ``4_cts.odb``,                ``cts``
                                                                               ``cts_*.txt``
route_global   ``flow/route_global.tcl``     both modes, margins               ``5_1_grt.odb``,
                                                                               ``grt_timing.txt``,
                                                                               ``grt_congestion_map.txt``
route_detail   ``flow/route_detail.tcl``     both modes                        ``5_2_route.odb``,
                                                                               ``5_2_route.spef``,
                                                                               ``route_timing.txt``
route_eco      ``flow/route_eco.tcl``        both modes, margins, repair hook  ``5_3_eco.odb``,              ``route``
                                                                               ``5_3_eco.spef``,
                                                                               ``eco_timing.txt``
finish         ``flow/finish.tcl``           fill and tap lists                ``6_final.odb``,
                                                                               ``6_final.def``,
                                                                               ``6_final.v``, ``final.txt``
gds            ``flow/merge_gds.py``         ``6_final.def``, kit GDS,         ``6_final.gds``               ``finish``
                                             ``EMPTY_CELLS``
views          ``flow/views.tcl``            ``6_final.gds``, both modes       ``views/``                    ``views``
=============  ============================  ================================  ============================  ============

Placement times ideal clocks, with each clock gate's clock pin at its planned lead (``planned_gate_lead``), and
buffers every input port whose loads are register data pins alone with ``input_delay_cell``, whose delay covers
most of the hold that the inputs' minimum delay of zero asks for. The tied pins of each macro share one tie cell
of each kind. The clock-tree stage holds the clock nets of small gates out of the tree builder, walks the scan
chains again by the clocks of their flops, and hangs the macro clock pins. The routed repair reads both modes'
constraints after the extraction, since their port budgets count from the register nearest the mean clock
arrival, which the timing in force at that moment decides. ``make power-breakdown`` groups the
last sign-off run's power and area by kind of cell and by threshold voltage into
``reports/power_breakdown.txt``.

A target runs every stage up to the one in its row. ``make check`` and ``make check-route`` hold the placed and
the routed design to the settings (outline, utilization, macros, pins, chains), ``make check-pin-order`` holds
``PIN_ORDER`` to its generator, and ``make clean`` removes ``build/<design>/``.

The views stage writes each corner's Liberty model and SPEF in a session that loads that corner alone, and in the
slow session the abstract, the netlist, the GDS and the constraints of both modes. Each mode's constraints are
written out with every value as a number. A port budget keeps the clock pin of the register nearest the mean
clock arrival as its reference, so that it follows the clock tree at every corner. ``make views-sdc-check`` reads
each written file alone, with the kit's and the macros' Liberty and ``views/6_final.v``, in an open static timer
(tools document) and fails when the file reads another file, when a port has no delay, or when any command
differs from the project's own constraints read the same way (reference pins aside). ``make views-sdc-check-bad``
shows it failing on a copy without one input delay and on a copy that sources the project's constraints.

Technology set-up
=================

The set-up writes the lists below into ``build/<design>/tech/``, and every later stage reads them. Synthesis bars
the cells of ``dont_use_synth.txt``, and every place-and-route session bars those of ``dont_use.txt`` from every
repair.

=========================  ===============================================  =======================================
List                       Cells                                            What it removes or tightens
=========================  ===============================================  =======================================
``*_libs.txt``             SS and FF Liberty: flops, latches and clock      sequential cells come from LVT alone;
                           gates of LVT only, then the INVBUF, SIMPLE, AO   LVT comes first and sets the units;
                           and OA groups of LVT, SLVT and RVT, the macro    the macro copies come last, because
                           copies last                                      their Liberty is in ns
``lef.txt``                technology LEF, the cell LEF of the three        nothing
                           thresholds, the macros' LEF
``dont_use.txt``           fractional drives (``*x1p*``, ``*xp*``),         fractional drives crowd the M1 pins;
                           ``DFFHQx4``, falling-edge flops, flops with      flops without a scan twin and cells the
                           set and reset, latches, the ``HB`` delay         scan swap cannot map never enter;
                           cells, and every ``ICG`` that the RTL does not   delay cells serve hold repair and the
                           instantiate                                      input port buffers; clock gates are
                                                                            the RTL's own cell, which synthesis
                                                                            also puts on register enables
``dont_use_synth.txt``     the don't-use list and every scan flop           synthesis leaves scan flops to the scan
                                                                            swap
``cts_cells.txt``          ``BUFx4``, ``BUFx8``, ``BUFx12``,                the tree takes these buffers and no
                           ``BUFx16f`` (LVT)                                inverters; the first is the root of
                                                                            every clock and gated net and forms
                                                                            the root delay, the third feeds the
                                                                            macro clock pins
``hold_cells.txt``         ``HB1xp67`` to ``HB4xp67`` and ``BUFx2`` (RVT)   freed only while hold is repaired, in
                                                                            the clock-tree, global-route and
                                                                            routed repairs
``tie_cells.txt``          ``TIEHIx1``, ``TIELOx1`` (LVT), each with its    constants in synthesis
                           pin
``fill_cells.txt``         ``FILLER`` and ``FILLERxp5`` of every            fill after routing, largest first;
                           threshold                                        decaps are left out
``tap_cells.txt``          ``TAPCELL_ASAP7_75t_L``                          taps and end caps, left out of the
                                                                            final netlist
``<macro>.lib``            a copy of each macro's Liberty                   every ``internal_power`` group removed
                                                                            and the leakage set to 0, timing and
                                                                            area unchanged
=========================  ===============================================  =======================================

The set-up fails when the kit lacks a file or a named cell, or when a don't-use pattern matches no cell.

Redoing a stage
===============

Each stage has an input stamp, ``build/<design>/stamps/<stage>.in``, that holds a hash of the content of
everything the stage reads: its script, the shared flow scripts, the block files it reads, the constraints, the
technology lists, the estimate hook and the checkpoint before it, with the thread count, the program version and
the block variables it uses. The stamp is rewritten only when the hash changes, and the stage is redone only then.
Because the next stage hashes the new checkpoint, a change that moves the layout redoes every stage after it, and
one that leaves a checkpoint as it was stops there. The thread count enters the stamps of synthesis and of every
place-and-route stage.

================================================  ==========================================================
Block input                                       Stages that it redoes
================================================  ==========================================================
RTL files                                         tech, synth
``ENTRIES``, resets, top                          synth
macros                                            tech, every place-and-route stage, views
``FUNC_SDC``                                      synth, every place-and-route stage, views
``SHIFT_SDC``, settings, layer values             every place-and-route stage, views
pin order, macro placement                        floorplan
margins                                           place_detail, cts, route_global, route_eco
``EMPTY_CELLS``                                   gds
================================================  ==========================================================

Measured values of a block
==========================

Two files of the block hold values measured on its own routed layout, and each has a check that holds it to a new
layout. They depend on the layout they were measured on, so a new block measures them again. A new block starts
from copies of another block's files and runs the flow through ``make route``.

Unit RC of the layers
---------------------

``make layer-rc`` extracts ``5_3_eco.odb``, fits the unit resistance and capacitance of M2 to M7 to the
routed signal nets by least squares, and compares the fit with the values of ``LAYER_RC``. Each layer must lie
within 5% of the fit. The table goes to ``reports/layer_rc.txt``. ``make layer-rc-write`` writes the fit into
``LAYER_RC`` instead, with the other layers and the vias as they were, and the signal and clock wire values as
length-weighted means. The file is then committed, every place-and-route stage is redone, and ``make layer-rc``
must pass on the new routing. How much the layer values weigh in the estimates depends on the place-and-route
program (*Tools*, Wire estimates).

``make slack-correlation`` times the 2,000 worst endpoints of the global-route estimate (``5_1_grt.odb``) again
on extraction of the routed design, and passes when 95% of them lie within 25 ps. Its table goes to
``reports/slack_correlation.txt`` and the endpoints to ``slack_correlation/``.

The detailed router widens the spacing of late nets by itself, which the global-route estimate cannot see. The
global-route stage therefore routes once, gives the long nets of the paths within ``late_net_slack`` a rule of
twice the spacing, and routes again, so that the estimate, the repair and the detailed router work with the same
spacing. On a new block the threshold is found by comparing the estimated and extracted wire capacitance of the
nets on the worst paths, in bands of setup slack: the router's spacing shows as extraction coming out lower
than the estimate in the late bands only.

Stage margins
-------------

``make stage-drift`` records the setup slack of every endpoint at the slow corner after placement (ideal clocks
with the planned clock gate arrivals of the placement stage),
after the clock tree and after global route, each on its own estimate, and on extraction of ``5_2_route.odb``,
the routing before the routed repair, whose lift of every path under 50 ps would hide a loss. On
the 2,000 worst extracted endpoints, of those that end within 15% of the period, it gives each stage's loss of
slack to extraction. A stage passes when its
setup margin in ``MARGINS`` is at least its 95th-percentile loss and at least 95% of the endpoints are matched by
name. The table goes to ``reports/stage_drift.txt`` and the slacks to ``stage_drift/``. The margins of rfp are
derived in the specification (*Register-file prefetch unit (rfp)*, Wire estimates and stage margins).
``make margins-write`` writes the setup margins into ``SETUP_MARGINS`` from that table: each is the stage's
95th-percentile loss plus 10%, rounded up to 5 ps, and at least its floor in ``SETUP_MARGIN_FLOORS``. On a new
block the margins are written from a first routed run, the file is committed, the flow is run again from
placement, and the check must pass on the new routing. The hold, slew and capacitance margins stay in
``MARGINS`` and are not measured by the check. Both generated files name in their first line the run that they
came from, which ``FIT_SOURCE`` gives to ``make layer-rc-write`` and ``make margins-write`` (for example
``FIT_SOURCE=", run 10 at commit aebbe37"``).

The bad cases ``layer-rc-bad``, ``slack-correlation-bad`` and ``stage-drift-bad`` must fail on a scaled layer, on
estimates without the extraction rules and on zero margins.

Functional ECOs
===============

A late functional change to a released layout is made as an ECO on that layout's routed database. The release's
RTL, bench, constraints and flow scripts stay as they are, so that make still rebuilds the release, and the change
is a set of files under ``eco/NAME/``, which ``ECO=NAME`` selects (``eco1`` by default):

======================  ==========================================================================
File                    Contents
======================  ==========================================================================
``rtl.patch``           the RTL change, against ``rtl/``, for ``patch -p1`` from the folder above it
``tb.patch``            the bench change, against ``tb/``, in the same form
``mutants.txt``         hand mutants of the changed lines: a name, a file and a sed expression each
======================  ==========================================================================

The ECO has its own sign-off configuration, ``signoff/<design>_NAME.toml``, which includes a copy of the block's
limits under its own name, reads the patched sources through the design description that ``make eco-src``
writes, and holds a ``[frozen]`` table that starts from the release's ``6_final.def``, with its own goals. Its
``files.synth`` is the synthesized patched RTL, so that the equivalence check proves the ECO's netlist against it.

=======  ========================  ================================  ============================  ============
Stage    Script                    Reads                             Writes in ``build/NAME/``     Target
=======  ========================  ================================  ============================  ============
src      ``eco/eco.mk``            ``rtl/``, ``tb/``, the patches    ``src/``, with its            ``eco-src``
                                                                     ``design.json``
synth    ``tools/synth.tcl``       ``src/rtl``, the release's        ``<design>/1_synth.v``        ``eco-synth``
                                   ``tech/``
patch    ``flow/eco/patch.tcl``    the release's ``1_synth.v`` and   ``<design>/eco_patch.txt``    ``eco-patch``
                                   the patched one
apply    ``flow/eco/apply.tcl``    the release's ``6_final.odb``,    ``6_eco_patch.odb``,          ``eco``
                                   the patch, the release's chains   ``6_final.odb``, ``.def``,
                                                                     ``.v``, ``eco_timing.txt``,
                                                                     ``eco_cells.txt``,
                                                                     ``scan_chains.txt``
gds,     as the block's            ``6_final.def``                   ``6_final.gds``, ``views/``   ``eco``,
views                                                                                              ``eco-views``
=======  ========================  ================================  ============================  ============

The patch stage loads the release's synthesized netlist and has it take on the logic of the patched one through
the comparison hook (``ECO_NETLIST_HOOK``, tools document), which keeps every cell that still serves. It writes
the difference: cells removed, cells added with their connections, pins of kept cells that change nets, the driver
of every net of the release that the patch reads or drives, and the fan-in of those nets up to six gates deep.

The apply stage finds each of those nets in the layout by its driver's pin, whatever the repairs named it, and
adds a copy of a driver from the fan-in where a repair took the driver away. A new register becomes the scan
flop of its drive, takes the clock leaf and scan enable of its neighbour (the register of the release with the
nearest name on the same clock), and joins the neighbour's chain just ahead of it. The fill cells are taken out,
every cell of the release is locked in place, and the new cells are placed from the middle of the pins they
connect to into the nearest free sites. The wires of every net whose pins changed are removed and those nets are
routed again, first globally and then in detail. The routed result is extracted and repaired with every cell of
the release held unchanged: the setup repair can size the new cells, rebuild their logic and buffer nets, and the
hold repair works on the touched nets alone, so the release's own paths stay as signed off. A second incremental
route follows when the repair changed anything. Each fill cell that no new cell covers is put back with its name
and place, and the remaining gaps are filled.

``reports/eco_timing.txt`` gives the slack of every scene after the patch and after the repair, the router,
antenna and unrouted counts in the form that ``make check-route`` reads, and the worst paths through the new
cells. ``reports/eco_cells.txt`` lists the cells added, removed and moved, the cells swept as dead, and the
nets routed again.

``make eco-checks`` runs the block's own checks on the ECO: the floorplan, pin-order and route checks on its
database, the scan shift through the updated chains, the four-state run, the clock-gate and LQ-record monitors
with the patched bench, their bad cases, every run of the patched bench on the ECO's final netlist with 100 ps
on each flop output (``make eco-bench-netlist-sim``), which the 1.1 netlist must fail, the equivalence of the
ECO's netlist with the patched RTL, the risk paths, and the hand mutants (``make eco-mutants``), which ``make eco-mutants-bad`` shows failing on a change
that no run can see. ``make signoff`` builds the release, then the ECO, and runs the own checks and the sign-off
command on both.

A new ECO of this block, or an ECO of another block, writes its two patches and its mutant list, copies the
sign-off configuration under its own name with the locked limits, names in ``[frozen] except`` the new registers
(new sinks of the clock tree) and any removed cell, and runs ``make eco eco-checks ECO=NAME``. Where the repair
cannot meet the goals with the release held, the patch's logic is what limits it: the comparison puts the change
where the netlists first differ, which may lie on a late path.

Assumptions of the scripts
==========================

The scripts assume the ASAP7 kit, its scan flops (``SDFH``) and clock gates (``ICG``), a core clock and a
register-port clock, scan chains from ``<scan_in_port>[i]`` to ``<scan_out_port>[i]``, and pins on the west and
north edges. A synchronizer stage is recognized by ``sync`` in its instance name. A block with one clock would
need the root delay and the lock-up latch of the clock-tree and scan-stitch stages made optional.
