# rfp: register-file prefetch unit

`rfp` predicts the addresses of loads at dispatch, fetches their data through the data-cache load-port slots that
demand loads leave free, and completes a load from its prefetch buffer when the load's AGU address matches the
prediction. One unit serves each performance core of a phone SoC. It is one flat block on ASAP7 at 1.1 GHz, with
18 register-file macros (twelve for the stride and context predictors, six for the buffer) and `ENTRIES` = 32
buffer entries, and it is closed with the project's own Tcl flow driven by make.

<img src="runs/r09_route.png" width="160" alt="routed layout of rfp, signal layers M2 to M7">

The specification is [doc/spec.rst](doc/spec.rst), the ports and collision rules are in
[doc/interface.rst](doc/interface.rst), the hand-off is described in [doc/integration.rst](doc/integration.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is signed off on run 9. `make signoff` rebuilt it from an empty build folder at commit 24d83c0, and
every own check of the project passed, including the unit RC against extraction, global-route against extracted
slack and the stage margins. The sign-off command then gave SIGNOFF PASS on that build, both modes at both
corners, at commit 088132f, whose only change is its longer time-outs. Its first start was stopped by an error in
starting a bench, and its second ran out of time in the constraint audit (run 9 record). The RTL is frozen at commit a157ee0. CI runs the flow at full size through fill and the GDS, and a clean
build at commit 7aea736 gave the same final DEF. The die is 125.388 x 250.830 um, and the hand-off views are
built by `make views`. No item is pending. The placed cell count stays above the estimate of 80,000 at the
smallest `ENTRIES` that keeps the workload's predictions (run 3 record).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 909 ps | +57.9 ps setup, +8.5 ps hold (FF), TNS 0, sign-off | run 9 |
| Scan shift, `shift` | 10 ns | +506.6 ps setup, +8.5 ps hold (FF), sign-off | run 9 |
| Setup / hold uncertainty | 25 / 8 ps | in both SDC files | |
| Port registers against the mean arrival | 5% of the period or 30 ps | within 10.7 ps, sign-off | run 9 |
| Starting utilization | 62% | 62.6% | run 9 |
| SLVT share | at most 32% of cells | 9.8% of the placed cells, 8.9% of the final ones | run 9 |
| Cell count | about 80,000 placed | 114,005 placed at ENTRIES = 32, 90,523 synthesized | run 9 |
| Throughput | 4 lookups, 2 probes, 3 completions a cycle | 4, 2, 3 in the workload run | sign-off bench, run 9 |
| Static IR drop | 3% per rail | VDD 0.87%, VSS 1.60% (estimate: typical-only SRAM model) | run 9 |
| SRAM power for analysis | 31.2 mW | 31.24 mW of 62.53 mW | run 9 |
| Layer RC against extraction | within 5% per layer | M2 to M7 within 2.9% | run 9 |
| Global-route against extracted slack | 95% of 2,000 endpoints within 25 ps | 97.5% | run 9 |
| Stage margins from the drift | each at least its 95th-percentile loss | placement 165 / 150 ps, clock tree 50 / 16 ps, global route 20 / 16 ps | run 9 |
| Detailed route | no router violation | 0, and 0 antenna violations | run 9 |
| DRC, LVS | no class beyond a stock block's | pass, pass | run 9 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF PASS (28 passed) | run 9 |

Timing of paths through the register files rests on their typical-only Liberty and is an estimate, and so do the
power and drop figures.

## Building

```
make synth | floorplan | place | cts | route | finish   # each stage up to that point, in build/
make check check-route                                # own floorplan, scan, Vt, pin-order and routed checks
make layer-rc slack-correlation stage-drift           # unit RC, slack correlation and stage margins
make views                                            # hand-off views: LEF, Liberty, SPEF, SDC, netlist, GDS
make ir-map IR_MAP=runs/r09_ir                        # drop maps of the last sign-off run
make scan-sim xprop-sim                               # scan shift through every chain, four-state run
make model                                            # Murphi models of the entry protocol (outside CI)
make signoff                                          # the whole flow and the sign-off run
```

`ENTRIES` and `THREADS` (default 8) are make variables. A stage is redone when the content of its inputs changes, and the thread count is one of them, since results repeat exactly only at a fixed count.
`build/` may be a link to a folder elsewhere; it is never committed.

## Tests

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the sign-off command's lock,
design, bench, coverage and mutant checks, the flow at full size through fill and the GDS, the early sign-off
check on the placed design, the floorplan, scan and routed-design checks, the scan shift simulation and the
equivalence check of the final netlist, each own check also on a bad input. `make signoff` runs every own check
and then the whole sign-off command, and fails on any miss that [signoff/pending](signoff/pending) does not list.

## Tools

Sign-off is the machine's `signoff` command, configured in [signoff/rfp.toml](signoff/rfp.toml) with the locked
limits in `signoff/rfp.limits.toml`. Only SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence programs and the way each is called are listed in [tools/README.rst](tools/README.rst).
The open tools used besides are OpenROAD (pictures), KLayout (GDS merge), Verilator and rumur.
