Runs
====

Each row of ``runs.csv`` is a run of the flow that decided something, and the record named in it gives the
cause, the fix and the report lines. Setup slack is at the slow corner and hold slack at the fast corner, both
in ``func``; from run 5 on, a figure marked sign-off is the sign-off command's, on its own extraction, and one
marked extracted is the flow's own report on OpenRCX extraction. DRC counts router violations, and for run 5 the
sign-off deck's markers in the windows it drew. Cells count placed standard cells without taps or fill, and area
is the placer's movable cell area (run 1: synthesized cells and the standard-cell share of the synthesized area).

The RTL is frozen at commit a157ee0, the last RTL change, from run 5 on. The die outline that the starting
utilization of 62% gave at RTL freeze is 125.388 x 250.830 um (core 123.228 x 248.670 um, inset 1.08 um), and
the block's settings state it from run 10 on. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` holds the main figures of the last whole sign-off run, written by the sign-off command with
``--record`` (run 12), against which a release run of the same layout compares its figures. ``r12_floorplan.png``
is drawn by ``make floorplan-picture`` from run 12's final DEF, and ``r12_route.png`` by ``make image-route``,
reduced to half size. ``r12_correlation.rst`` is written by ``make correlation-record RUN=12`` from run 12's
own checks. ``r12_ir_VDD.png`` and ``r12_ir_VSS.png`` are drawn by ``make ir-map IR_MAP=runs/r12_ir`` from run 12's node
voltages, and ``r09_ir_VDD.png`` and ``r09_ir_VSS.png`` in the same way from run 9's.
