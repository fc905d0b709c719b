=============
Design review
=============

The design review of the plan worked concrete cases through the implementation
plan, with the requirements as its only reference, and each finding below was
fixed in the plan without easing a requirement. R14 to R16 come from a second
review of the corrected plan, and R17 was found in the RTL by the testbench's
random run with seed 2. R18 to R21 come from the clocking and the flow of
release 1.1, whose synthesis puts clock gates on register enables; R19 to R21
from a separate review of the 1.1 changes, and R22 from the sign-off of run
36. R23 to R26 come from a review of release 1.2's single-probe mode (CTRL
bit 3) against the requirements and the changed specification. Every fix is built in the RTL or stated in the
interface rules. The last column says which test or run covers each case
and its result. The testbench runs named there are the twelve runs of the
sign-off command's bench check, which passed in run 13, the whole sign-off
run of commit df4b428 from an empty build, in run 14, the release run of
commit b8356aa, in run 16, the whole sign-off run of commit 8c4d66d, in
run 17, the release run of commit 55d6fe4, in run 18, the release run of
commit 19c3d97, in run 34, the whole sign-off run of commit 8ba4107, in
run 35, the release run of commit 9761bd0, in run 37, the whole sign-off run
of commit b14edab, in run 38, the release run of commit 148f2d5, and in
CI. The runs named against R23 to R26 are those of the ECO's patched bench,
which passed in run 39, the sign-off of ECO 1 at commit 74cccfc, and in run 41, the
release run of commit 2026095, whose bench adds the directed cases of R23. The protocol models
ran with ``make model`` at commit d78ffff: the message model reached 82,664
states and the pipeline model 72,706, with no error.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - Entry 8's load replays and the entry is freed while its probe is out.
       The entry is allocated to another load, the old fill (tag 8) marks it
       filled, and the new load completes with the old word.
     - An entry freed or killed with its probe out becomes DEAD, and only its
       fill frees it. A staged candidate of a freed or killed entry is
       dropped, and A1 matches live entries only. Built in ``rfp_entries``,
       ``rfp_probe`` and ``rfp_match``.
     - Message model of the entry protocol: no error. Collisions run (AGU
       before fill, reallocation, late fill): passes.
   * - R2
     - serious
     - A loop load at one PC is looked up every cycle, so its stride bank's
       read port is never free and every training request is dropped. The
       row never gains confidence. Context training would need up to seven
       reads a cycle from four ports.
     - Stride training requests wait in a queue for each bank. The head takes
       the read data of a lookup of its own row, or a free port, or the port
       after 8 cycles of waiting at the head (that lookup predicts nothing and
       is counted). Context training writes only, from fields kept in the LQ
       record. Built in ``rfp_dispatch``, ``rfp_stride_pred`` and
       ``rfp_context_pred``.
     - Workload run: two probes a cycle, and TRAIN_DROPS is read and
       checked. Passes.
   * - R3
     - serious
     - A loop with stride 8 has ten instances in flight. The last trained
       address belongs to the instance ten back, so a prediction of that
       address plus 8 misses on every instance while confidence still rises.
     - The prediction is the last trained address plus the stride times one
       plus the number of earlier instances of the row in flight, counted
       from the LQ records, plus the training requests of the row not yet
       written. Built in ``rfp_dispatch`` and ``rfp_stride_pred``.
     - Workload run with dispatch-to-AGU distances of 10 cycles and more
       (three completions a cycle), and strides run, in which every load of
       ten steady loops at distances of 9 to 14 must hit. Both pass.
   * - R4
     - serious
     - A fill and an invalidate reach entry 8 in one cycle while its probe
       is out. If the kill wins, the entry stays DEAD for good, and sixteen
       such meetings empty one lane's entries. If the fill wins, a stale word
       is kept.
     - One next-state table covers every set of events that can meet on an
       entry in one cycle. A kill or free together with the fill frees the
       entry. Built in ``rfp_entries``.
     - Pipeline model of the entry protocol: no error. Collisions run
       sweeping every pair of events on one entry at offsets of -2 to +2
       cycles: passes.
   * - R5
     - serious
     - ``rst_n`` falls just after the core raises the acknowledge of a
       counter read. The register side has caught the acknowledge and loads
       ``reg_rdata`` from a held register that the reset has cleared, or is
       changing.
     - The held data registers of the crossing have no reset, and only the
       handshake flops reset. The minimum ``rst_n`` length keeps a repeated
       access from reloading the held data while the register side loads it.
       Built in ``rfp_regport``.
     - Resets and reset_transfer runs, each reset alone in each cycle of a
       register-port transfer: pass. Sign-off crossing check with the held
       data as a qualified crossing: passes (7 of 7, run 6).
   * - R6
     - serious
     - About 12,000 flops in 16 chains is 750 a chain. If the 150 ``clk_reg``
       flops may not share a chain, one chain holds 150 and the others about
       790, and the balance check can never pass.
     - In ``shift`` both clocks come from one tester clock. The ``clk_reg``
       flops join one chain behind a lock-up latch, and the chains are
       balanced to within one flop.
     - Scan shift simulation through every chain (``make scan-sim``) and
       the floorplan and scan check, both in CI: pass.
   * - R7
     - serious
     - The kit's register-file Liberty charges 1.345 pJ on each clock edge,
       about 6 mW an instance at 909 ps, on top of the stated macro power.
       The analysis would see about 140 mW of macro power against 31 mW.
     - The flow and sign-off read a copy of each macro Liberty made at build
       time with the internal power removed and the timing unchanged.
     - Sign-off power check: passes, with a macro power of 31.25 mW of
       62.85 mW in all (run 5), and 31.24 mW of 62.53 mW (run 9).
   * - R8
     - serious
     - With one feed point a bump on a 50 um pitch and the twelve predictor
       macros packed in the north two thirds of the east half, the SRAM alone
       gives about 3 W/mm\ :sup:`2` there and about 5% drop.
     - A feed point on every M9 strap under each 16 um pad, and the predictor
       macros spread over the full east height with logic between them.
     - Sign-off IR check: VSS 3.18% at the north edge on the first full pass
       (run 5), then 0.84% on VDD and 1.62% on VSS once three M9 straps of
       each net lie under every pad (run 6), and 0.87% and 1.60% with the
       drop map of each rail in the run record (run 9).
   * - R9
     - serious
     - The south half of the centre was given 38,000 cells and six macros,
       6,250 um\ :sup:`2` in at most 6,050 um\ :sup:`2`, while the north of
       the west half held 18% utilization.
     - The west half below the dispatch and LQ-record region holds the entry
       array, comparators, probe queue, match pipes and buffer macros. The
       east half holds the predictors and their logic.
     - First placed run: utilization by region in the run record (run 2),
       59% to 68% of the free area in every region. Global-route congestion:
       no overflow, and M2 to M7 at 43% to 72% of capacity (run 6).
   * - R10
     - minor
     - A fill and its load's AGU address reach the pins in the same cycle.
       The macro is written and read at one edge and the F1 register already
       holds the next fill, so the load replays although its data came in
       time.
     - The F1 registers hold the fill, and an F2 register holds its word one
       cycle longer. A1 chooses the data source from the F1 registers, and A2
       selects among the macro, F1 and F2 words. Built in ``rfp_buffer`` and
       ``rfp_match``.
     - Collisions and entries runs with the fill at offsets of -2 to +2
       cycles from the AGU address on every load pipe, checked against the
       interface document: pass.
   * - R11
     - minor
     - One load a cycle in lane 0, with entries tied to lane k modulo 4, uses
       only 16 of 64 entries and one probe lane, and one prediction in five
       is dropped.
     - The lanes that allocate are packed and handed to the entry groups
       from a rotating pointer. Built in ``rfp_alloc`` and ``rfp_entries``.
     - One_lane run, all dispatch in one lane: every loop load hits after
       warm-up. Passes.
   * - R12
     - minor
     - A lookup reads a row at the edge at which training writes it and takes
       an undefined word. Training during the sweep writes random data into a
       swept row.
     - A lookup takes the written word on a same-row write, and training
       starts after the sweep. Built in ``rfp_stride_pred`` and
       ``rfp_context_pred``.
     - Four-state simulation from reset with traffic (``make xprop-sim``):
       no unknown on ``probe_valid`` or any other control output. Passes.
   * - R13
     - minor
     - The 2,580 macro inputs need 50 ps of hold at every corner, about five
       buffers each, which the cell estimate and the macro-input budgets
       left out.
     - The estimate carries the hold buffers, and the registers that drive
       macro pins sit beside the macros with room for about 150 ps of
       buffering.
     - First clock-tree run at 32 entries: 6,884 hold buffers, 885 of them
       on paths into the 2,580 macro inputs, worst hold slack at a macro
       input +6.0 ps (run 4). With the tree margin from the stage drift,
       6,308 hold buffers, 779 at macro inputs, worst +10.3 ps (run 7), and
       6,295 hold buffers, 932 at macro inputs, worst +8.8 ps (run 9).
       With the scan chains walked again by leaf net and the macro clocks
       a stage early, 2,879 after the tree, 601 at macro inputs, worst
       +19.1 ps (run 10), and 3,791 in the final layout against 8,308
       (run 10 record). Run 13: 3,258 after the tree and 3,268 in the
       final layout, 649 of them at macro inputs (run 13 record). Run 16:
       3,258 after the tree and 3,297 in the final layout, with the hold
       margin of the routed repair at 8 ps (run 16 record).
   * - R14
     - serious
     - A store has generated its address and waits in the store queue. A
       younger load to the same line is predicted and probed meanwhile, the
       cache returns the line without the store's data, and the load
       completes with a value older than the store.
     - Stores send their invalidate when the address is generated, and the
       cache clears ``fill_ok`` while a store to the probed line has sent its
       invalidate and not yet written the cache. Both are rules for the
       neighbor in the interface document.
     - Message model with the store queue: no error. Random and collisions
       runs with the testbench's cache model keeping both rules: pass.
   * - R15
     - serious
     - Invalidates compared virtual lines. A store through another virtual
       alias of the page, or a snoop that carries only the physical address,
       misses an entry that holds the stale line.
     - Invalidates carry physical lines. Each fill returns the physical line,
       which the entry keeps. Before the fill the compare uses the line bits
       within the page, and ``inv_all`` kills every live entry when a
       translation changes. Built in ``rfp_entries``.
     - Random and collisions runs with aliased pages, snoops and
       ``inv_all``: pass.
   * - R16
     - serious
     - No unit aligned or extended a load shorter than 8 bytes, so a byte or
       half-word load would write the whole buffered word, unshifted, to its
       register.
     - ``agu_signed`` is added, and A2 shifts the word by ``addr[2:0]`` bytes
       and zero- or sign-extends it from the load size. A load that crosses
       its word replays. Built in ``rfp_match``.
     - Sizes run over every size, offset and sign: passes.
   * - R17
     - serious
     - A load's AGU address is at the pins in cycle y, and its entry's fill
       and an ``inv_all`` for a translation change both reach the pins in
       cycle y+1. The cache read the probe under the new translation, so the
       fill carries the new translation's word, and the load, which is
       ordered before the change, completes with it from the F1 register.
     - The match pipes take no F1 word while ``inv_all`` is in I1, and the
       load replays. A fill that reaches the pins in the cycle of ``inv_all``
       or later may carry the new translation's word, which is a rule for the
       neighbor in the interface document. Lane invalidates are unchanged,
       because the cache's ``fill_ok`` rule keeps a store's data out of the
       fill. Built in ``rfp_entries``, which gives its I1 ``inv_all``
       register to the match pipes, and ``rfp_match``.
     - Random run with seed 2: wrong data before the fix, passes after it.
       Directed case in the collisions run on every load pipe, and the
       pipeline model with the translation change: pass.
   * - R18
     - serious
     - Synthesis puts a clock gate of the kit on every register enable, 1,306
       gates for 8,071 registers, and ties their test enable low. In
       ``shift`` every register behind them then holds its value, and the
       scan chains break at every LQ-record row and entry field.
     - The scan step of the flow gives every clock gate that does not take
       ``scan_en`` the scan enable, and removes the tie cells left without
       loads. The equivalence proof holds ``scan_en`` at 0, so it still
       covers the gates' enables.
     - Scan shift simulation through all 16 chains on the final netlist, and
       the equivalence proof of the final netlist: pass in run 25 and in
       run 34, the sign-off run of the 1.1 layout.
   * - R19
     - serious
     - A gate over at most eight registers is held out of the tree and
       drives them itself. ``clockgate$_18`` drives seven flops over 80 um of
       wire, about 140 ps of slew at TT, where sign-off allows 60 ps at
       the register pins, and nothing repaired these nets. The clock report of
       run 30 read 241.8 ps at SS.
     - The clock-tree stage sizes each such gate, up to ``ICGx5``, whose clock
       pin loads the tree as the smallest gate does, until the slew at its
       registers is at most 45 ps at SS on the placement estimate.
     - Sign-off clock check of run 34 (runs 31 and 34 records).
   * - R20
     - serious
     - The stage-drift check measured the loss against the routing after the
       routed repair, which lifts every path under 50 ps. A path that placement
       left at its 130 ps margin and that lost 177 ps would be lifted to 50 ps
       and counted as a loss of 80 ps, which passes.
     - The check measures against the extracted routing before the routed
       repair (``5_2_route.odb``).
     - Stage drift of run 34.
   * - R21
     - minor
     - The planned lead of a design gate with gates of synthesis behind it is
       110 ps, where run 30's tree clocked ``u_dispatch.g_group[6]``'s gate
       about 210 ps ahead of the mean register arrival, and placement took
       the small lead for gates over up to 16 registers while the tree holds
       out gates over up to eight.
     - The small lead now applies to exactly the gates that the tree holds
       out. The nested lead is not modelled: the enables of those gates lose
       85 to 113 ps from placement to extraction, within the 130 ps margin,
       and the stage drift counts them.
     - Stage drift of run 34.
   * - R22
     - serious
     - The routed repair read the constraints before the extraction, so the
       port budgets counted from the register nearest the mean clock arrival
       on the estimate. On the extraction that register arrived 6.6 ps later
       at FF than the one that sign-off takes, and the repair read the
       register port's inputs in ``shift`` at 10.1 ps of hold slack where
       sign-off read 5.5 ps (run 36), and 10.0 ps where it read 3.2 ps
       (run 33).
     - The routed repair reads the constraints after the extraction; the
       register it counts from then arrives within 1 ps of sign-off's in
       both modes.
     - Sign-off of run 37: hold at FF +9.2 ps in both modes, and the
       register port's inputs no longer among the worst paths.
   * - R23
     - minor
     - A CTRL write whose access edge ends a cycle with a one-slot contest
       flips the turn bit at that edge, so the first S1 in single-probe mode
       issues bank 1, where "the turn bit keeps its value" predicts bank 0. A
       staged entry killed by an invalidate at the access edge is no longer a
       candidate, so bank 1 issues alone without a flip, where "both banks
       hold candidates" predicts a contest.
     - The specification says that the write loads neither the turn bit nor
       the stages, which the cycle ending at the access edge updates by its
       own rules, and that the first S1 under the new value applies the new
       rule to the candidates valid in it.
     - Bench run ``registers`` of the ECO's patched bench: the bit set and
       cleared in the seven S1 situations, checked at the stated cycle, and
       both cases above as directed cases, each with the request in an even
       and an odd ``clk_reg`` cycle. The hand mutants ``turn_before_write``
       and ``contest_on_waiting`` (``make eco-mutants``) keep the turn bit
       of before the write and a killed candidate, and ``registers``
       catches them (run 41). The random runs, which write bit 3 during traffic, do
       not follow the turn bit.
   * - R24
     - minor
     - With CTRL = 0xF the workload probes at most once a cycle, so the
       unconditional "two probes a cycle" and the sizing of the entries for
       the steady loop do not hold.
     - Throughput is stated with bit 3 clear, its reset value, and the
       limitations name the replays and drops of single-probe mode.
     - Bench run ``workload`` with the bit clear (4, 2 and 3 a cycle) and run
       ``one_lane``'s second workload with the bit set
       (``FIGURE single_probe_probes_per_cycle``, 1.0).
   * - R25
     - minor
     - "Leaves the slots to demand loads" contradicts the cache's rule that
       every offered slot accepts a probe: a cache that gives offered slots
       to demand loads on a software copy of the mode collides with a second
       probe when the bit is cleared.
     - The purpose clause is replaced, and the interface document states
       that the cache's rules hold unchanged in both modes.
     - None in the unit's bench, since the rule binds the cache.
   * - R26
     - serious
     - Release 1.1 ignores writes to CTRL's unused bits, so software that
       writes 0xFFFFFFFF to CTRL selects single-probe mode on 1.2 without a
       sign at the ports.
     - The interface document marks unused bits reserved and written as 0,
       and the specification says that software written for 1.1 must write
       bit 3 as 0.
     - Bench run ``registers``: CTRL reads 0xF after a write of all ones.

