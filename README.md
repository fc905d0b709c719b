# rfp: register-file prefetch unit

`rfp` predicts the addresses of loads at dispatch, fetches their data through the data-cache load-port slots that
demand loads leave free, and completes a load from its prefetch buffer when the load's AGU address matches the
prediction. One unit serves each performance core of a phone SoC. It is one flat block on ASAP7 at 1.1 GHz, with
18 register-file macros (twelve for the stride and context predictors, six for the buffer) and `ENTRIES` = 32
buffer entries, and it is closed with the project's own Tcl flow driven by make. Release 1.2 is release 1.1 with
ECO 1, which adds CTRL bit 3, single-probe mode, as a functional change on the routed 1.1 layout.

<img src="runs/r39_eco_floorplan.png" width="160" alt="floorplan of rfp, the 1.2 layout of run 39: cell density in grey, buffer macros in red, stride and context macros in blue and orange, west-edge pins coloured by interface, the twelve cells of ECO 1 in magenta">

The picture is the final layout of run 39, the sign-off of ECO 1 on the 1.1 layout, whose final DEF runs 40 and 41
built again byte for byte: standard-cell density in
grey, the six buffer macros (red) in two columns in the west half, the eight stride (blue) and four context
(orange) predictor macros in the east half, the pins of the west and north edges coloured by interface, and the
twelve cells that ECO 1 adds in magenta, from the register port in the north-east to the probe queue in the west
half.

The specification is [doc/spec.rst](doc/spec.rst), the ports and collision rules are in
[doc/interface.rst](doc/interface.rst), the hand-off is described in [doc/integration.rst](doc/integration.rst),
the flow and what a block supplies to it in [doc/flow.rst](doc/flow.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

Release 1.2 adds one control bit to the function of 1.1 and keeps its layout: every 1.1 cell stays where it
was, one gate goes, and the CTRL flop and eleven gates come, placed in free sites and routed
incrementally (the flow manual, Functional ECOs). Its figures come from run 39, the sign-off of ECO 1 with
`--record` ([runs/r39_eco1_signoff.rst](runs/r39_eco1_signoff.rst)), which run 41, `make release` on a clean
checkout of commit 2026095 in an empty build folder, found again with the release bars
([runs/r41_release.rst](runs/r41_release.rst)). Release 1.1 gives back power and area that
the closure of release 1.0 spent, at the same outline, pins, pin order, macro placement, clocks, budgets and
function. Its figures come from run 38, `make release` on a clean
checkout of commit 148f2d5 in an empty build folder ([runs/r38_release.rst](runs/r38_release.rst)), which found
again the figures of run 37, `make signoff SIGNOFF_ARGS=--record` of the same layout (commit b14edab,
[runs/r37_signoff.rst](runs/r37_signoff.rst)). Those of 1.0 come from run 17, `make release` of commit 55d6fe4
([runs/r17_release.rst](runs/r17_release.rst)). Every figure is the sign-off command's unless the row says
otherwise.

| Target | Specification or goal | 1.0, run 17 (55d6fe4) | 1.1, run 38 (148f2d5) | 1.2, runs 39 (74cccfc) and 41 (2026095) |
|---|---|---|---|---|
| Power on the workload, TT | at most 61.5 mW (1.1 goal) | 64.92 mW | 61.34 mW | 61.35 mW |
| Cell area | at most 15,000 um2 (1.1 goal) | 15,661 um2 | 14,647 um2 | 14,648 um2 |
| Placed standard cells | at most 102,000 (1.1 goal); about 80,000 estimated | 109,060 | 90,485 | 90,496 |
| Hold buffers in the final layout | | 3,297 | 2,730 (own count, run 37) | 2,730, no hold cell added (apply stage's cell list) |
| Core clock, SS 0.63 V 100 C, `func` | 909 ps, at least +45 ps kept (1.1 goal) | +57.2 ps, TNS 0 | +78.0 ps, TNS 0 | +69.9 ps, TNS 0 |
| Scan shift, `shift` | 10 ns | +501.2 ps at SS | +391.4 ps at SS | +391.9 ps at SS |
| Hold, both modes | met at SS and FF, at least +7 ps at FF (1.1 goal) | +16.8 ps SS, +7.4 ps FF | +13.9 ps SS, +9.2 ps FF, both modes | +14.0 ps SS, +9.2 ps FF, both modes |
| Setup / hold uncertainty | 25 / 8 ps | in both SDC files | in both SDC files | in both SDC files |
| Port registers against the mean arrival | within 5% of the period (45.5 ps) | 18.3 ps | 26.9 ps | 27.0 ps |
| Clock slew at the register pins, TT | at most 60 ps (sign-off) | 43.9 ps | 36.2 ps | 36.2 ps |
| Outline | 2:1, at most 31,452 um2 (frozen at RTL freeze) | 125.388 x 250.830 um | the same | the same |
| Starting utilization | 62% at RTL freeze | 62.6% | 59.9% at the frozen outline (own check) | as 1.1 |
| SLVT share | at most 32% of cells | 7.9% of the final cells | 6.5% of the final cells (own check) | 6.5% of the final cells (own check) |
| Throughput | 4 lookups, 2 probes, 3 completions a cycle | 4, 2, 3 | 4, 2, 3 | 4, 2, 3 with bit 3 clear; 1 probe a cycle with it set |
| Static IR drop | 3% per rail | VDD 0.76%, VSS 1.62% (estimate) | VDD 0.87%, VSS 1.53% (estimate) | VDD 0.87%, VSS 1.53% (estimate) |
| SRAM power for analysis | 31.2 mW | 31.24 mW (estimate) | 31.24 mW (estimate) | 31.25 mW (estimate) |
| Layer RC against extraction | within 5% per layer | within 4.5% | within 2.8% (own check) | the 1.1 values |
| Global-route against extracted slack | 95% of 2,000 endpoints within 25 ps | 99.7% | 99.5% (own check) | the 1.1 routing |
| Stage margins from the drift | each at least its 95th-percentile loss | placement 215 / 193.7 ps | placement 130 / 89.4 ps (own check, endpoints that end within 15% of the period) | the 1.1 margins |
| Detailed route | no router violation | 0 | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass | pass, pass |
| Sign-off | SIGNOFF PASS, both modes, both corners | **SIGNOFF PASS**, 29 passed, release bars | **SIGNOFF PASS**, 29 passed, release bars | **SIGNOFF PASS**, 29 passed (`rfp_eco1`) |
| ECO 1: cells added, removed, moved, resized | at most 200 added; every 1.1 cell kept in place | | | 12, 1, 0, 0 |
| ECO 1: nets routed again | at most 1,000 | | | 132 |

## Status

Release 1.2 is commit 2026095, release 1.1 with ECO 1. Run 41, `make release` on a clean checkout of it in an
empty build folder, rebuilt the 1.1 layout (its final DEF byte for byte that of runs 37 and 38) and the ECO on
it, ran every own check of both, and gave, with the release bars and the record check against
`runs/signoff.csv`:

    SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rows of `rfp_eco1` in that file come from run 39, the sign-off of the same ECO layout with `--record`, and
those of `rfp` from run 37. Run 44, `make signoff SIGNOFF_ARGS=--record` of commit 607802b with the present bench,
wrote the file again unchanged ([runs/r44_record.rst](runs/r44_record.rst)). The frozen table of the 1.1 layout held (ports, pins, pin order, outline, placement
and clock tree kept), with the ECO goals (12 cells added, 132 nets routed again) and every goal of 1.1. The ECO's
own checks passed: the scan shift through all 16 chains, one of them a flop longer, the four-state run, the
clock-gate and LQ-record monitors with the patched bench, every bench run on the ECO's final netlist with 100 ps
on each flop output, the floorplan, pin-order, routed-design and Vt checks, the risk paths, the equivalence of
the ECO's netlist with the patched RTL, and nine hand mutants of the new lines, all caught. Run 40, the release
run of commit cd0edda with the ECO's first bench and seven hand mutants, had passed both sign-offs and its own
checks on the same layouts
([runs/r40_release.rst](runs/r40_release.rst)).

Commit 607802b keeps the design and layouts of release 1.2. Its sign-off configurations allow constant outputs on
the six constant bits of `probe_tag` (0, 5, 6, 7, 12 and 13) where they named the whole bus, so the structure
check no longer allows an entry-row bit of the tag that is tied to a constant, and the interface document, the
specification and the integration notes correct five statements to what the RTL does (LQ IDs of one dispatch
cycle, the power-up reset order, the translation change, `cmpl_data` outside a completion, and a limitation of
`a_fill_state` that does not arise). Run 43, `make release` on a clean checkout of it in an empty build folder,
gave both verdicts above again with the same final DEF files ([runs/r43_release.rst](runs/r43_release.rst)).

What changes for the integrator is in the integration notes (Release 1.2): the register map gains CTRL bit 3,
reset 0, and the netlist, GDS and views are written again, while pins, outline, port budgets and the clock
insertion at the ports stay those of 1.1. Software written for 1.1 must write CTRL bit 3 as 0. The ECO's netlist
comparison put the change on the S1 path into the entry states, which now reads +69.9 ps at SS, the worst path
of the block, against +78.0 ps in 1.1. The ECO's bench accepts a CTRL write at the third or the fourth core edge
after its take where the first core edge comes within 0.2 ns after the take, as the specification allows, and directs both
cases of review finding R23; the first bench of run 39 and run 40 did neither. A known weakness remains: the
random runs, which write bit 3 during traffic, check at most one probe a cycle but do not follow the turn bit.

Release 1.1 is commit 148f2d5. Run 38, `make release` on a clean checkout of it in an empty build folder,
rebuilt the block, passed every own check and gave `SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` with the release bars, the goals of 1.1 and the record check against run 37's
`runs/signoff.csv`. Nothing stands in [signoff/pending](signoff/pending). Release 1.1 replaces release 1.0
(commit 55d6fe4, run 17) at the same outline, pins and budgets. On the way, run 31 failed the clock check, runs
33 and 36 the hold goal in `shift` at FF, and run 35, the release run of the run 34 layout, passed, but that
layout kept 5,423 hold-repair cells and was replaced (records of runs 31 to 38).

Signed off: function on the RTL and on the synthesized and final netlists (bench, coverage, mutants,
equivalence), clock-domain crossings, setup and hold in `func` and `shift` at SS and FF on extracted wires with
5% OCV, the port budgets and the skew at the port registers, the clock slew, slew and capacitance, placement,
routing, the supply grid and its static drop, DRC and LVS as far as the kit's decks go, the outline frozen at RTL
freeze, and the goals of 1.1 on power, cell area, placed cells, setup at SS and hold at FF. The own checks add the
scan shift through all 16 chains, the four-state run from reset, the clock-gate enables, the LQ-record rows between
their D1 and D4 writes, the floorplan and pin-order rules, the Vt share, the layer RC against extraction, the
global-route slack correlation and the stage margins (tables of the release run 38 in
[runs/r38_correlation.rst](runs/r38_correlation.rst)).

Estimates: the register files have a typical-only Liberty view, so their timing with its 10% derate, the power
(31.24 mW are the register files, as the specification states for analysis) and the static drop rest on that
model. The register files are empty cells in the GDS and black boxes to DRC and LVS. The power on the workload
leaves 0.16 mW to the 61.5 mW goal, and comes from a run without cell delays, so glitch power is left
out.

Open weaknesses, none of them a miss of a limit or a goal: the placement margin is 130 ps, where a model that
saw everything would need about 60; the enables of the design's own clock gates, behind which the gates of
synthesis sit, still lose 85 to 113 ps from placement to routing, since placement plans them 110 ps ahead where
the tree puts them up to about 210 ps ahead. The stage drift counts only the endpoints that end within 15% of the
period. Hold at FF is 9.2 ps in both modes, 2.2 ps over the goal and 0.8 ps under the routed repair's
10 ps margin. The `clk_reg` root delay is aimed at the core clock's routed mean with a lag of 16.8 ps that run 34
measured, which a changed tree would have to measure again. The block places 90,485 cells against the
estimate of about 80,000 at the smallest `ENTRIES` that keeps the workload's predictions (run 3 record).

The sign-off mutant check catches 29 of 30 mutants and 18 of 20 in control logic. Survivors 92 and 95 only open
an LQ-record clock gate more often than needed, and survivor 20 changes an LQ-record row between its D1 and D4
writes, which no AGU address read at the pins can see; the own check `make gate-enable-sim` runs the bench with a
monitor on every clock gate and on the LQ record, which catches all three
([runs/lq_record_monitor.rst](runs/lq_record_monitor.rst)).

The 1.1 changes, each judged on trial layouts (runs 19 to 29, [runs/r19_trials.rst](runs/r19_trials.rst)) and
broken down against the 1.0 layout ([runs/r18_breakdown.rst](runs/r18_breakdown.rst)):

- Synthesis turns every register enable into a clock gate of the kit, 1,306 gates for 8,071 registers, mostly
  rows of the LQ record and fields of the entries behind the design's own gates. This gives most of the power and
  of the cells.
- A gate over at most eight registers drives them without a tree buffer, sized up for the clock slew at them.
- Placement times each clock gate at its planned clock lead, and input ports that feed registers alone get a delay
  cell as their port buffer. The placement margin falls from 215 to 130 ps.
- The placer keeps none of its own repair buffers, and the tied pins of each macro share one tie cell.
- The scan chains are walked by the early and late clocks of their flops.
- The `clk_reg` root delay is aimed at the core clock's mean arrival as routed, at the fast corner, and the routed
  repair reads the constraints after the extraction, so that the port budgets count from the register that
  sign-off takes. Its hold margin stays at 10 ps, and the hold-repair cells fall from 5,423 (run 34) to 2,730.

Rebuilding 1.1: the 1.1 RTL, bench, constraints and flow scripts are unchanged in release 1.2, so `make finish
views` of a 1.2 commit builds the 1.1 layout and views; runs 40 and 41 and CI's dry run of 2026095 built a final
DEF with the same SHA-256 as runs 37 and 38. `make eco eco-views` then builds ECO 1 on it.

Rebuilding 1.0: `git checkout 55d6fe4` and `make finish views` rebuild the layout and views of release 1.0 in an
empty build folder; run 42 did so and found run 17's setup and hold slack on the same paths, its power and its
cell counts ([runs/r42_rebuild_1_0.rst](runs/r42_rebuild_1_0.rst)). Its sign-off record is `runs/signoff.csv` of that commit; the sign-off
configuration of today's lock also holds the bench files locked after 55d6fe4, so its `lock` check would judge
that commit against files that it predates.

## Building

```
make synth | floorplan | place | cts | route | finish   # each stage up to that point, in build/
make check check-route                                # own floorplan, scan, Vt, pin-order and routed checks
make layer-rc slack-correlation stage-drift           # unit RC, slack correlation and stage margins
make layer-rc-write margins-write FIT_SOURCE=...      # write the block's layer values and setup margins
make risk-paths                                       # worst setup path of each risk class, final layout
make views views-sdc-check                            # hand-off views: LEF, Liberty, SPEF, SDC, netlist, GDS
make floorplan-picture image-route                    # small floorplan picture, routed picture
make ir-map IR_MAP=runs/r37_ir                        # drop maps of the last sign-off run
make power-breakdown                                  # power and area by kind of cell, last sign-off run
make scan-sim xprop-sim gate-enable-sim               # scan shift, four-state run, clock gates and LQ record
make model                                            # Murphi models of the entry protocol (outside CI)
make eco eco-views                                    # ECO 1 on the routed 1.1 database, its GDS and views
make eco-checks eco-picture                           # own checks on the ECO, floorplan with its cells marked
make signoff SIGNOFF_ARGS=--record                    # the whole flow and ECO, every own check and both sign-off runs
make correlation-record RUN=N                         # correlation tables of this build into runs/
make release                                          # clean build, own checks, sign-off with the release bars
```

`ENTRIES` and `THREADS` (default 8) are make variables. A stage is redone when the content of its inputs
changes, and the thread count is one of them, since results repeat exactly only at a fixed count. `build/` may be
a link to a folder elsewhere; it is never committed. A release compares its figures with `runs/signoff.csv`, so a
`make signoff SIGNOFF_ARGS=--record` of the same layout comes first, and `make release` refuses a checkout with
changes or an open item in `signoff/pending`. This block's own inputs are in `block/`, and the flow manual says
what another block supplies.

## Tests

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the sign-off command's lock,
design, bench, coverage and mutant checks, the flow at full size through fill and the GDS, the early sign-off
check on the placed design, the floorplan, scan and routed-design checks, the scan shift simulation and the
equivalence check of the final netlist, and the bench with the clock-gate and LQ-record monitors, each own check
also on a bad input. CI then builds ECO 1: the sign-off command's lock, design and bench checks of
`signoff/rfp_eco1.toml` on the patched sources, the ECO stage, and its routed-design check, scan shift, the
bench on its final netlist with delays on the flop outputs, and equivalence check. The dry run of 607802b took
34 minutes beside a release run, and that of ccea541 20 minutes alone. `make signoff` runs every own check
and then the whole sign-off command, and fails on any miss that [signoff/pending](signoff/pending) does not list.

## Tools

Sign-off is the machine's `signoff` command, configured in [signoff/rfp.toml](signoff/rfp.toml) with the locked
limits in `signoff/rfp.limits.toml`, and for ECO 1 in [signoff/rfp_eco1.toml](signoff/rfp_eco1.toml) with the
same limits in `signoff/rfp_eco1.limits.toml`. Only SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence programs and the way each is called are listed in [tools/README.rst](tools/README.rst).
The open tools used besides are OpenROAD (pictures), OpenSTA (the views' constraint check), KLayout (GDS
merge), Verilator and rumur.
