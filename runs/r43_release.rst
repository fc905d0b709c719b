Run 43: release check of the narrowed constant-output allowance
===============================================================

The change
----------

Both sign-off configurations allowed constant outputs on ``probe_tag``, and the sign-off command reads a bus
name as every bit. At 32 entries each lane's tag is ``{2'b00, row[3:0], bank}``, so only ``probe_tag[0]``,
``[5]``, ``[6]``, ``[7]``, ``[12]`` and ``[13]`` are constant. Bits 1 to 4 and 8 to 11 carry the entry row,
which the cache returns in ``fill_tag`` and which chooses the entry and the buffer row that each fill writes. A
row bit tied by synthesis, a repair or an ECO would have passed the structure check. Commit 607802b names the
six bits in ``signoff/rfp.toml`` and ``signoff/rfp_eco1.toml`` and changes nothing else of the sign-off or the
layout. Commit 3f2365d before it corrects five statements of the documents and changes no RTL, bench or flow
input.

On the rebuilt layouts of commit ccea541, ``signoff run --only structure`` of each configuration passed with
the six bits named::

   pass constant_output: 0 unlisted constant outputs
   pass listed: 0 [[allow]] names that match no finding
   note: constant outputs that are listed: 6

The run
-------

``make release THREADS=8`` ran on a clean clone of commit 607802b, in an empty build folder with the locked
limits beside the checkout, from 00:30 to 03:08 (158 minutes, the first 34 beside a dry run of the CI command of
the same commit, which passed). The 1.1 flow reached the GDS and views at 00:41. The sign-off of ``rfp`` ran from
about 00:49 to 01:59, the ECO stage and its views to 02:02, and the sign-off of ``rfp_eco1`` from about 02:09 to
03:07. The verdicts::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. Some lines of the two reports::

   rfp       PASS  structure    7 of 7 items passed, 100 s
   rfp       PASS  record       22 of 22 items passed, 0 s
   rfp_eco1  PASS  structure    7 of 7 items passed, 98 s
   rfp_eco1  PASS  frozen       7 of 7 items passed, 423 s
   rfp_eco1  PASS  goals        12 of 12 items passed, 0 s
   rfp_eco1  PASS  record       23 of 23 items passed, 0 s

=========================  ==========  ==========
Figure                     ``rfp``     ``rfp_eco1``
=========================  ==========  ==========
setup, ``func``, SS        +78.0 ps    +69.9 ps
hold, FF                   +9.2 ps     +9.2 ps
power on the workload, TT  61.342 mW   61.345 mW
cells added, ECO                       12
nets routed again, ECO                 132
=========================  ==========  ==========

Every own check of the block and of the ECO passed, and every bad case failed as it must. The final DEF of the
block has the SHA-256 of runs 37, 38, 40 and 41 (886a4987...), and that of the ECO the SHA-256 of runs 39 to 41
(bc00bcec...), so every figure of the run 37 and run 39 records holds for this run.

Not checked
-----------

The random runs of the ECO's bench write CTRL bit 3 during traffic and check at most one probe a cycle, but do
not follow the turn bit. The views were checked by the own constraint check of the views, not loaded into a top.
