Runs
====

Each row of ``runs.csv`` is a run of the flow that decided something, and the record named in it gives the
cause, the fix and the report lines. Setup slack is at the slow corner and hold slack at the fast corner, both
in ``func``. Cells count placed standard cells without taps or fill, and area is the placer's movable cell area (run 1:
synthesized cells and the standard-cell share of the synthesized area).

.. csv-table::
   :file: runs.csv
   :header-rows: 1
