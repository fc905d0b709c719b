# rfp: register-file prefetch unit

`rfp` predicts the addresses of loads at dispatch, fetches their data through the data-cache load-port slots that
demand loads leave free, and completes a load from its prefetch buffer when the load's AGU address matches the
prediction. One unit serves each performance core of a phone SoC. It is one flat block on ASAP7 at 1.1 GHz, with
18 register-file macros (twelve for the stride and context predictors, six for the buffer) and `ENTRIES` = 32
buffer entries, and it is closed with the project's own Tcl flow driven by make.

<img src="runs/r06_route.png" width="160" alt="routed layout of rfp, signal layers M2 to M7">

The specification is [doc/spec.rst](doc/spec.rst), the ports and collision rules are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL is frozen at commit a157ee0. The flow runs at full size from synthesis to
the GDS, and CI runs all of it through fill and the GDS. The whole sign-off command has run on three layouts. On
run 7 (commit ee45ccc) it gave SIGNOFF PASS, with timing in both modes at both corners, electrical, IR, DRC and
LVS. The block is still not signed off, because three of
the project's own checks miss their targets and stand in [signoff/pending](signoff/pending): the M7 unit
capacitance (5.9% off), global-route against extracted slack (46.9% within 25 ps), and the placement-stage margin.
The die outline that 62% starting utilization gives is 125.388 x 250.830 um.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 909 ps | +68.5 ps setup, +7.3 ps hold (FF), TNS 0, sign-off | run 7 (ee45ccc) |
| Scan shift, `shift` | 10 ns | +538.6 ps setup, +7.3 ps hold (FF), sign-off | run 7 |
| Setup / hold uncertainty | 25 / 8 ps | in both SDC files | |
| Port registers against the mean arrival | 5% of the period or 30 ps | within 12.6 ps, sign-off | run 5 (bf313dd) |
| Starting utilization | 62% | 62.0% | run 6 |
| SLVT share | at most 32% of cells | 5.4% of the routed cells (7.1% in run 7) | run 6 |
| Cell count | about 80,000 placed | 112,365 placed at ENTRIES = 32, 90,541 synthesized | run 7 |
| Throughput | 4 lookups, 2 probes, 3 completions a cycle | 4, 2, 3 in the workload run | sign-off bench, run 5 |
| Static IR drop | 3% per rail | VDD 0.90%, VSS 1.61% (estimate: typical-only SRAM model) | run 7 |
| SRAM power for analysis | 31.2 mW | 31.25 mW of 62.85 mW | run 5 |
| Layer RC against extraction | within 5% per layer | M2 to M6 within 2.0%, M7 5.9% | run 7 |
| Global-route against extracted slack | 95% of 2,000 endpoints within 25 ps | 46.9% | run 7 |
| Detailed route | no router violation | 0, and 0 antenna violations | runs 5 to 7 |
| DRC, LVS | no class beyond a stock block's | pass, pass | run 7 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF PASS (27 passed) | run 7 |

Timing of paths through the register files rests on their typical-only Liberty and is an estimate.

## Building

```
make synth | floorplan | place | cts | route | finish   # each stage up to that point, in build/
make check check-route                                # own floorplan, scan, Vt, pin-order and routed checks
make layer-rc slack-correlation stage-drift           # unit RC, slack correlation and stage margins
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
