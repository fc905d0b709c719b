# rfp: register-file prefetch unit

`rfp` predicts the addresses of loads at dispatch, fetches their data through the data-cache load-port slots that
demand loads leave free, and completes a load from its prefetch buffer when the load's AGU address matches the
prediction. One unit serves each performance core of a phone SoC. It is one flat block on ASAP7 at 1.1 GHz, with
18 register-file macros (twelve for the stride and context predictors, six for the buffer) and `ENTRIES` = 32
buffer entries, and it is closed with the project's own Tcl flow driven by make.

<img src="runs/r17_floorplan.png" width="160" alt="floorplan of rfp in run 17, the release: cell density in grey, buffer macros in red, stride and context macros in blue and orange, west-edge pins coloured by interface">

The picture is the final layout of run 17, the release: standard-cell density in grey, the six buffer macros (red) in two columns
in the west half, the eight stride (blue) and four context (orange) predictor macros in the east half, and the
pins of the west and north edges coloured by interface.

The specification is [doc/spec.rst](doc/spec.rst), the ports and collision rules are in
[doc/interface.rst](doc/interface.rst), the hand-off is described in [doc/integration.rst](doc/integration.rst),
the flow and what a block supplies to it in [doc/flow.rst](doc/flow.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

All figures below come from run 17, the release: `make release` on a clean checkout of commit 55d6fe4 in an
empty build folder (record in [runs/r17_release.rst](runs/r17_release.rst)). They equal those of run 16, the
whole sign-off run of commit 8c4d66d ([runs/r16_signoff.rst](runs/r16_signoff.rst)); the commits between the
two add run records and the figures that run 16 recorded. Run 16 differs from the closure run 13 (commit
df4b428, [runs/r13_signoff.rst](runs/r13_signoff.rst)) and the first release, run 14 (commit b8356aa), in the
hold margin of the routed repair, 8 ps instead of 3 ps (run 15 record).

| Target | Specification | Measured, run 17 (release, 55d6fe4) |
|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 909 ps | +57.2 ps setup, TNS 0; +238.0 ps at FF; sign-off |
| Scan shift, `shift` | 10 ns | +501.2 ps setup at SS; sign-off |
| Hold, both modes | met at SS and FF | +16.8 ps at SS, +7.4 ps at FF; sign-off |
| Setup / hold uncertainty | 25 / 8 ps | in both SDC files |
| Port registers against the mean arrival | within 5% of the period (45.5 ps) | within 18.3 ps at SS; sign-off |
| Outline | 2:1, at most 31,452 um2 (frozen at RTL freeze) | 125.388 x 250.830 um, 31,451 um2; sign-off |
| Starting utilization | 62% | 62.6% |
| SLVT share | at most 32% of cells | 10.1% of the placed cells, 7.9% of the final ones |
| Cell count | about 80,000 placed | 109,060 placed at `ENTRIES` = 32, 90,523 synthesized |
| Throughput | 4 lookups, 2 probes, 3 completions a cycle | 4, 2, 3 in the workload run; sign-off bench |
| Static IR drop | 3% per rail | VDD 0.76%, VSS 1.62% (estimate, typical-only SRAM model); sign-off |
| SRAM power for analysis | 31.2 mW | 31.24 mW of 64.92 mW (estimate); sign-off |
| Layer RC against extraction | within 5% per layer | M2 to M7 within 4.5% (M7 capacitance) |
| Global-route against extracted slack | 95% of 2,000 endpoints within 25 ps | 99.7% |
| Stage margins from the drift | each at least its 95th-percentile loss | placement 215 / 193.7 ps, clock tree 50 / 9.1 ps, global route 30 / 13.6 ps |
| Detailed route | no router violation | 0, and 0 antenna violations |
| DRC, LVS | no class beyond a stock block's | pass, pass; sign-off |
| Sign-off | SIGNOFF PASS, both modes, both corners | **SIGNOFF PASS** with the release bars, 29 passed |

## Status

Released as 1.0 at commit 55d6fe4. Run 17 rebuilt the block by `make release` from an empty build folder, every
own check passed, and the sign-off command, run with `--release` against the locked limits and the record of
run 16, gave `SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Nothing
stands in [signoff/pending](signoff/pending). The commits after 55d6fe4 add run records, documents and the
LQ-record monitor of the own checks, and change no RTL and no input of synthesis or of a layout stage. Run 18
repeated `make release` on commit 19c3d97, with the monitor among the own checks: the same verdict, the same final
DEF and netlist, and every sign-off figure the same but the simulation's wall time
([runs/r18_release.rst](runs/r18_release.rst)).

Signed off: function on the RTL and on the synthesized and final netlists (bench, coverage, mutants,
equivalence), clock-domain crossings, setup and hold in `func` and `shift` at SS and FF on extracted wires with
5% OCV, the port budgets and the skew at the port registers, slew and capacitance, placement, routing, the supply grid and its
static drop, DRC and LVS as far as the kit's decks go, and the outline frozen at RTL freeze. The own checks add
the scan shift through all 16 chains, the four-state run from reset, the clock-gate enables, the LQ-record rows
between their D1 and D4 writes, the floorplan and
pin-order rules, the Vt share, the layer RC against extraction, the global-route slack correlation and the
stage margins (tables in [runs/r17_correlation.rst](runs/r17_correlation.rst)).

Estimates: the register files have a typical-only Liberty view, so their timing with its 10% derate, the power
(31.24 mW of the 64.92 mW are the register files, as the specification states for analysis) and the static drop
rest on that model. The register files are empty cells in the GDS and black boxes to DRC and LVS.

Open weaknesses, none of them a miss of a limit: hold at FF has 7.4 ps of slack, 0.6 ps less than the 8 ps
that the routed repair keeps, since the sign-off extraction reads the worst hold path 0.7 ps below the flow's; the M7 capacitance of the
fitted layer values lies 4.5% from extraction against the 5% limit, the global route leaves three gcells one
track over capacity, which the detailed router clears with no violation, and the block places 109,060 cells
against the estimate of about 80,000 at the smallest `ENTRIES` that keeps the workload's predictions (run 3
record).

The global-route estimate had missed its correlation target in runs 11 and 12 (93.5% within 25 ps), because the
detailed router widens the spacing of late nets by itself. The global-route stage now gives the long nets of
late paths twice the spacing as a rule between two routes, so that the estimate sees it (run 13 record).

The sign-off mutant check catches 29 of 30 mutants and 18 of 20 in control logic. Survivors 92 and 95 only open
an LQ-record clock gate more often than needed, and the sign-off bench may not reach inside the design, so the
own check `make gate-enable-sim` runs the bench with a monitor on every clock gate, which fails every run with
the gates left open. Survivor 20 leaves 8 instead of 0 in the context low bits of LQ-record row 57 between its D1
and D4 writes, which no AGU address read at the pins can see, since the interface puts the AGU address four or
more cycles after dispatch, after the D4 write, and the testbench asserts that rule on its own stimulus. The same
own check therefore also binds a monitor into the dispatch unit that compares each row between its D1 and D4
writes with zero, as the specification states (LQ record); `make monitor-sim-bad` makes survivor 20's change and
fails all 12 runs, where the bench without the monitors passes all 12 (record in
[runs/lq_record_monitor.rst](runs/lq_record_monitor.rst)). The sign-off command's mutant figures stay as they are,
since its bench runs without the monitors.

Hold repair leaves 3,297 hold buffers in the final layout (run 16 record), against 8,308 in run 9. The
specification breaks them down by cause and states the size at 32 entries (Floorplan, Size, and Clocking and
timing, Hold buffers).

## Building

```
make synth | floorplan | place | cts | route | finish   # each stage up to that point, in build/
make check check-route                                # own floorplan, scan, Vt, pin-order and routed checks
make layer-rc slack-correlation stage-drift           # unit RC, slack correlation and stage margins
make layer-rc-write margins-write FIT_SOURCE=...      # write the block's layer values and setup margins
make risk-paths                                       # worst setup path of each risk class, final layout
make views views-sdc-check                            # hand-off views: LEF, Liberty, SPEF, SDC, netlist, GDS
make floorplan-picture image-route                    # small floorplan picture, routed picture
make ir-map IR_MAP=runs/r17_ir                        # drop maps of the last sign-off run
make scan-sim xprop-sim gate-enable-sim               # scan shift, four-state run, clock gates and LQ record
make model                                            # Murphi models of the entry protocol (outside CI)
make signoff SIGNOFF_ARGS=--record                    # the whole flow, every own check and the sign-off run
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
also on a bad input. `make signoff` runs every own check
and then the whole sign-off command, and fails on any miss that [signoff/pending](signoff/pending) does not list.

## Tools

Sign-off is the machine's `signoff` command, configured in [signoff/rfp.toml](signoff/rfp.toml) with the locked
limits in `signoff/rfp.limits.toml`. Only SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence programs and the way each is called are listed in [tools/README.rst](tools/README.rst).
The open tools used besides are OpenROAD (pictures), OpenSTA (the views' constraint check), KLayout (GDS
merge), Verilator and rumur.
