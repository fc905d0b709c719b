LQ-record monitor: a test for surviving mutant 20
=================================================

Cause
-----

The sign-off command's mutant check lets mutant 20 survive: ``rtl/rfp_dispatch.sv`` line 286, bit 3 of the
constant that the D1 write puts into the context low bits of LQ-record row 57, so the row holds 8 instead of 0
between its D1 and D4 writes. The specification states that the D1 write clears those bits and the confidence,
and that the D4 write sets them from the lookup (LQ record). The only reader is an AGU address, which the
interface puts four or more cycles after the dispatch (rfp interface, Rules for the neighbor), after the D4
write, and which the testbench checks on its own stimulus. No stimulus within the interface can therefore show the fault at the pins,
and the sign-off bench may not reach inside the design.

The test
--------

Commit 33e0867 adds ``tb/rfp_record_monitor.sv`` to the monitors of ``make gate-enable-sim``. It is bound into the
dispatch unit, and at every edge it compares with zero the context low bits and confidence of each row that the
bench expects cleared. The bench derives those rows from the pins: a dispatch in cycle t whose cycle t had ``rst``
low writes its row at the edge closing cycle t + 1, so the edges closing cycles t + 2 to t + 4 must see the row
cleared. A row that another dispatch of the same LQ ID writes in between is not judged, nor is any row after a
cycle whose lanes were unknown or shared a bank. A run with ``+gate_monitor`` fails when the monitor is missing,
was found more than once, compared no row, or saw a row that is not zero.

``make monitor-sim-bad`` makes mutant 20's change (``MONITOR_BAD_EDIT`` in ``block/block.mk``) on a copy of the
file and must fail with the monitor's message.

What was run
------------

All on commit 33e0867, with the simulator at one thread per run:

- ``make gate-enable-sim``: all 12 bench runs pass with both monitors (13 s wall time).
- ``make monitor-sim-bad``: all 12 runs fail, each on row 57; the target passes.
- ``make gate-enable-sim-bad`` (mutant 95's change): all 12 runs fail; the target passes.
- The 12 bench runs with mutant 20's change and without the monitors, as the sign-off bench runs them: all 12
  end in ``BENCH PASS``.
- Mutant 92's change (``d1_valid[1]`` held at 1 in the group enables), by hand with both monitors: all 12 runs
  fail on the clock-gate monitor.
- One run (``+test=context``) with ``+gate_monitor`` and the clock-gate monitor only: it fails with "+gate_monitor
  given, but no dispatch unit carries the record monitor".
- ``signoff run signoff/rfp.toml --only lock,design,bench,coverage,mutants -j 8``: the five groups pass (5 minutes),
  with survivors 20, 92 and 95 as before, since the sign-off bench runs without the monitors.

==========================  ===========================  ==============================  ===========================
Bench run                   Row-cycles compared, clean   Messages on row 57, mutant 20   First message, cycle
==========================  ===========================  ==============================  ===========================
``workload``                31,200                       20                              248
``random``, seed 1          21,963                       20                              257
``random``, seed 2          22,365                       20                              261
``collisions``              1,221                        6                               2,492
``one_lane``                5,400                        20                              291
``resets``                  16,507                       20                              354
``reset_transfer``          1,296                        9                               5,454
``registers``               1,800                        12                              6,524
``sizes``                   8,832                        20                              261
``strides``                 2,700                        20                              1,510
``context``                 504                          3                               1,179
``entries``                 954                          6                               322
==========================  ===========================  ==============================  ===========================

The monitor prints at most 20 messages a run; each run's error count stands in its summary line. The layout,
the RTL and every input of synthesis and of the layout stages are those of the release, run 17: the commit changes
the bench, the own checks and the flow manual only.
