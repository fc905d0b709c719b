Run 44: record run of release 1.2
=================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran from 03:08 to 05:28 (140 minutes) in the checkout and build
of run 43, commit 607802b, after that run's release had ended. Every stage was up to date, so the target ran
every own check of the block, ``signoff run signoff/rfp.toml --record`` (to 04:17), every own check of ECO 1 and
``signoff run signoff/rfp_eco1.toml --record`` (04:24 to 05:27). The verdicts::

   SIGNOFF PASS rfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with status 0. Each run wrote its figures to ``runs/signoff.csv`` (20 of ``rfp``, 21
of ``rfp_eco1``), and the file came out byte for byte as committed, which held the rows of run 37 for ``rfp``
and of run 39 for ``rfp_eco1``. The rows of ``rfp_eco1`` therefore now stand for a record run by ``make
signoff`` with the ECO's present bench as well, and not only for the sign-off command run by hand with the first
bench of run 39.

===========================  ==========  ============
Figure                       ``rfp``     ``rfp_eco1``
===========================  ==========  ============
setup, ``func``, SS          +78.0 ps    +69.9 ps
hold, FF                     +9.2 ps     +9.2 ps
power on the workload, TT    61.342 mW   61.345 mW
===========================  ==========  ============

Every own check of the block and of the ECO passed, and every bad case failed as it must. Nothing was rebuilt,
so the layouts are those of run 43.
