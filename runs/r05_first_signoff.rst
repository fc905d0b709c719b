Run 5: clean detailed route and the first whole sign-off
=========================================================

The flow ran from the technology set-up to the GDS at 8 threads on commit bf313dd with the routing, fill and GDS
scripts of commit 70bbf8d as they stood before their commit (no routed repair stage, kit unit RC, fill of LVT
fillers only). The whole sign-off command then ran once on that layout (``signoff run signoff/rfp.toml -j 6``,
65 minutes).

Routing
-------

Run 4 had stopped with 4,106 router violations at the west pin edges of the twelve predictor macros. Each macro
pin is a 24 nm square on M4 beside the macro's M4 supply stripes, and the router reached most pins with a via
from M5, whose landing pad then touched a stripe or the next pin. Global routing now puts a routing obstruction
on M5 (supply nets excepted) over the pin column of every macro, so each pin escapes west on M4, and the
obstructions are removed after detailed routing.

==================================  ===================  =======================
Figure                              Run 4                Run 5
==================================  ===================  =======================
router violations                   4,106                0 (5 rounds, 0.8 min)
antenna violations                  not run              0
setup, func, SS (sign-off)          not run              +22.1 ps
hold, func, FF (sign-off)           not run              +1.6 ps
placed cells                        101,160 (placement)  110,787 (final)
==================================  ===================  =======================

The flow's own report after detailed routing read -31 ps of hold at the buffer macro inputs, against +1.6 ps in
sign-off. The timer had not taken the extraction, which it reads only from a SPEF file, so the report mixed
extracted and estimated wires. Every routed report now writes and reads the SPEF.

Sign-off
--------

Verdict SIGNOFF FAIL (22 passed). Passed: design, size, bench, placement, coverage, grid, lvs, equiv, rtl,
gatesim, parasitics, slack (36 of 36 items), corners, macros, routing (6 of 6), power, mutants, exceptions,
constrained, clocks, sdc and goals. The record check stopped with an error, because ``runs/signoff.csv`` had no
row yet (a run with ``--record`` writes it). Failed::

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_10
           fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": probe_tag[0], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 3891 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_rst_sync.meta (clk), ...
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 5 pins over; worst u_entries.g_entry[2].u_line_gate.u_icg/SE 0.3203 ns (at most 0.32), ...
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.1789 % (at most 3), 22.3 mV at clk_macro_24 (111.51, 247.86)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 236 of 'Max. vertical width of M6 : 640nm' at (20.28, 213.68) in rfp, ...
           fail rule/V7.M7.EN.1: 43 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

==================================  ==========================================
Sign-off figure                     Run 5
==================================  ==========================================
power                               62.85 mW, of which macros 31.25 mW (R7:
                                    12 x 2.0 + 6 x 1.2 = 31.2 mW) and clock
                                    8.33 mW
static drop                         VSS 3.18% (22.3 mV), VDD within 3%
clock                               latency 304 ps (SS), skew 20.1 ps, largest
                                    clock-pin slew 34.7 ps
port registers                      within 12.6 ps of the mean arrival
==================================  ==========================================

Causes and fixes:

- The lock-up latch and the constant probe-tag bits are as designed (probe lane k carries only bank k entries,
  and tags stay below 32): both are listed under ``[[allow]]`` with their reasons.
- The register-port handshake, its held request and read data, and the two reset synchronizers had no
  ``[[crossing]]`` entries: they are listed as synchronizer, qualified and reset crossings.
- The scan_en leaves at the entry clock gates ended 0.3 ps over the 320 ps slew limit: every repair before
  routing now keeps a 10% slew and capacitance margin.
- Each scan output was driven straight by its AND gate, which the port buffering passes by, because the gate's
  output is constant in ``func``: scan stitching now adds a port buffer beside each scan_out pin.
- The power grid climbed from the M5 straps straight to M8. The stacked vias left M6 pads 1.6 um tall, over the
  640 nm width limit, and M7 pads too narrow to enclose V7. The grid now has M7 straps, which M6 and M8 meet.
- The VSS drop peaks at the north edge, 47 um from the nearest VSS pad. The M8 and M9 mesh now repeats every
  5.4 um, so three straps of each net lie under every pad and carry the feed points.

The three surviving mutants are the ones argued unreachable in the bench records (20, 92 and 95).
