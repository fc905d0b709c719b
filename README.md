# rfp: register-file prefetch unit

`rfp` predicts the addresses of loads at dispatch, fetches their data through the data-cache load-port slots that
demand loads leave free, and completes a load from its prefetch buffer when the load's AGU address matches the
prediction. One unit serves each performance core of a phone SoC. It is one flat block on ASAP7 at 1.1 GHz, with
18 register-file macros (twelve for the stride and context predictors, six for the buffer) and `ENTRIES` = 32
buffer entries, and it is closed with the project's own Tcl flow driven by make.

<img src="runs/r03_place.png" width="160" alt="placed layout of rfp: buffer macros in the west half, predictor macros in three columns in the east half">

The specification is [doc/spec.rst](doc/spec.rst), the ports and collision rules are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. CI runs the flow at full size through detailed placement. The clock tree and
global route close timing (run 4), but detailed routing leaves 4,106 violations at the predictor macros' pin edges,
so fill, GDS and the whole sign-off run are not done yet. The bench, coverage and mutant checks pass (29 of 30 and
18 of 20 mutants caught). Open items stand in [signoff/pending](signoff/pending) and in the run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 909 ps | +39.4 ps setup slack after placement, ideal clocks | run 3 (daa0ca9) |
| Setup / hold uncertainty | 25 / 8 ps | in both SDC files | |
| Starting utilization | 62% | 62.0% | run 3 |
| SLVT share | at most 32% of cells | 6.8% | run 3 |
| Cell count | about 80,000 placed | 101,160 placed at ENTRIES = 32 (89,645 synthesized) | run 3 |
| Throughput | 4 lookups, 2 probes, 3 completions a cycle | 4.0, 2.0, 3.0 in the workload run | bench, daa0ca9 |
| Static IR drop | 3% per rail | not measured | |
| Layer RC against extraction | within 5% per layer | not measured | |
| Global-route against extracted slack | 95% of 2,000 endpoints within 25 ps | not measured | |
| Global-route timing | | +16.4 ps setup (SS), +5.8 ps hold (FF), no overflow | run 4 (8d77acf) |
| Detailed route | no router violation | 4,106 violations | run 4 |
| Sign-off | SIGNOFF PASS, both modes, both corners | not run | |

## Building

```
make synth | floorplan | place | cts | route | finish   # each stage up to that point, in build/
make check                                            # own floorplan, scan, Vt and pin-order checks
make scan-sim xprop-sim                               # scan shift through every chain, four-state run
make model                                            # Murphi models of the entry protocol (outside CI)
make signoff                                          # the whole flow and the sign-off run
```

`ENTRIES` and `THREADS` (default 8) are make variables. A stage is redone when the content of its inputs changes.
`build/` may be a link to a folder elsewhere; it is never committed.

## Tests

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the sign-off command's lock,
design and bench checks, the flow at full size as far as it goes, the early sign-off check on the placed design
and the project's own checks.

## Tools

Sign-off is the machine's `signoff` command, configured in [signoff/rfp.toml](signoff/rfp.toml) with the locked
limits in `signoff/rfp.limits.toml`. Only SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence programs and the way each is called are listed in [tools/README.rst](tools/README.rst).
The open tools used besides are OpenROAD (pictures), KLayout (GDS merge), Verilator and rumur.
