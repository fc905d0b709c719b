Run 42: rebuild of release 1.0
==============================

``make finish views THREADS=8`` ran on a clean clone of commit 55d6fe4, release 1.0, in an empty build folder,
from 14:28 to 14:35 (7 minutes), with the tools of release 1.2. The sign-off command then judged the slack, size
and power of the rebuilt layout, ``signoff run signoff/rfp.toml --only slack,size,power -j 8`` in that checkout,
from 14:35 to 14:47::

   PASS  size         2 of 2 items passed, 28 s
   PASS  power        4 of 4 items passed, 743 s
   setup/func/SS  0.057199 ns (at least 0), u_dispatch.d3_count_q[4]$_DFF_P_/QN to u_stride.str_addr[84]$_DFF_P_/D
   hold/func/FF  0.007396 ns (at least 0), u_context.g_bank[1].queue_row[1]$_DFFE_PP_/QN to u_dispatch.tr_addr_q[66]$_DFF_P_/SI
   figures: synth_cells=90523 power_mw=64.92 period_ns=0.909 setup_slack_ns=0.057199 hold_slack_ns=0.007396

==============================  ====================  ====================
Figure                          Run 17 (release)      Run 42 (rebuild)
==============================  ====================  ====================
setup, ``func`` SS              +57.2 ps              +57.2 ps, same path
hold, ``func`` / ``shift`` FF   +7.4 / +7.4 ps        +7.4 / +7.4 ps, same path
power, workload at TT           64.92 mW              64.92 mW
synthesized cells               90,523                90,523
placed cells                    109,060               109,060 (own count of the DEF)
==============================  ====================  ====================

The placed cells are the DEF's components less taps, fill, decap and the register files, the count that gives
the sign-off command's 90,485 for the 1.1 layout of run 41.

Not checked
-----------

Only the slack, size and power groups ran, so the verdict is partial (``SIGNOFF PARTIAL rfp``), and no release
check of 1.0 was made: the lock of today names bench files that 55d6fe4 predates. Run 17 recorded no SHA-256 of
its DEF, so the rebuild is compared by these figures alone.
