==================================
Register-file prefetch unit (rfp)
==================================

The register-file prefetch unit predicts the address of a load when the load is
dispatched, fetches the data through load-port slots that demand loads leave
free, and holds it in a prefetch buffer. When the load's real address arrives
from its AGU and equals the prediction, the unit completes the load from the
buffer and the value goes straight to register-file writeback. Otherwise the
load replays through the data cache. One unit serves each performance core. It
is one flat block, ``rfp``, on ASAP7 at 1.1 GHz (909 ps), with 18
register-file macros.

The ports, the register map and the outcome of every meeting of requests are
given in the interface document (*rfp interface*).

Operation
=========

Up to four loads are dispatched in a cycle. Each lane looks up its PC in a
stride predictor and in a context predictor keyed on the recent history of load
addresses. A lane whose prediction is confident allocates a prefetch-buffer
entry, tagged with the load's LQ ID, which holds the predicted byte address.
The probe queue sends up to two predicted addresses a cycle into free
load-port slots, and the cache answers every probe with one fill. The fill
word is written into the buffer. When the AGU address of the load arrives, the
unit looks up the entry by LQ ID, compares the addresses and completes the load
three cycles after its address reached the pins, with or without a hit. Every
AGU address also trains both predictors. Store and snoop invalidates kill
entries whose line they may hold.

In the steady state the unit sustains four lookups, two probes and three
completions a cycle, with CTRL bit 3 clear as it is after reset. The
testbench's workload run measures each over its steady-state window and prints
``FIGURE lookups_per_cycle``, ``FIGURE probes_per_cycle`` and
``FIGURE completions_per_cycle``, which must be at least 4, 2 and 3.

Addresses and numbering
-----------------------

Addresses are 48-bit virtual byte addresses. The word address is
``addr[47:3]`` and the line address ``addr[47:6]`` (42 bits, 64-byte lines).
Pages are 4 KB, so ``addr[11:0]`` is the same in the virtual and the physical
address. Invalidates and fills carry physical line addresses.

An LQ ID has 7 bits. Entries are numbered from 0 to ``ENTRIES``-1, and the
entry number is the probe and fill tag. The buffer bank of an entry is
``entry[0]`` (bank 0 holds the even entries) and its buffer row is
``entry[6:1]``. The entry group of an entry is its number modulo 4.

``ENTRIES`` is the sizing parameter of the block. It may be set from 24 to
96, always a multiple of 4, and is 32. In a steady loop an entry lives about
14 cycles from its allocation to the A2 stage of its load. The loop's two
allocations of a cycle go to two entry groups and those of the next cycle to
the other two, so each group allocates every second cycle and needs 7
entries. In the testbench's workload run, 24 and 28 entries dropped 25% and
17% of one steady loop's predictions for want of a FREE entry in its group,
and 32 is the smallest size at which the loop loses none. Synthesis gives
about 90,000 cells at 32 entries and 85,468 at 24.

Units and storage
=================

====================  ======================================  ======================================
Unit                  Function                                Storage
====================  ======================================  ======================================
``rfp_dispatch``      dispatch registers, LQ record,          LQ record, 128 x 43 bits in flops
                      in-flight counts, training requests
``rfp_stride_pred``   stride lookup, bank crossbar, training  8 x ``rfp_sram_128x64`` (1,024
                      queues and read-modify-write, sweep     entries), training queues
``rfp_context_pred``  address history, context lookup,        4 x ``rfp_sram_128x64`` (512
                      write-only training, sweep              entries), training queues
``rfp_alloc``         thresholds, choice of predictor,        group pointer
                      packing of lanes onto entry groups
``rfp_entries``       entry states, allocation, LQ-ID kill,   ``ENTRIES`` x 101 bits in flops
                      invalidate compare, fill update
``rfp_probe``         one staged candidate for each bank,     2 staged candidates with their
                      slot assignment, probe registers        addresses, turn bit
``rfp_buffer``        fill registers, buffer data, two        6 x ``rfp_sram_64x64``
                      banks, one copy for each load pipe
``rfp_match`` (x3)    AGU registers, LQ-ID match, compare,
                      fill bypass, alignment, completion
``rfp_regport``       register-port handshake and crossing,   11 counters
                      configuration, counters
wrappers              ``rfp_sram_128x64``,
                      ``rfp_sram_64x64``,
                      ``rfp_clock_gate``, ``rfp_sync``
====================  ======================================  ======================================

The top module ``rfp`` makes the core reset ``rst`` and the register-port
reset ``rst_reg`` and wires the units. The wrappers hold the macros
(``fakeregfile_128x64`` and ``fakeregfile_64x64``), the kit's clock-gating
cell and the two-flop synchronizer. Both macro clock pins take ``clk``. A
macro returns read data after the edge that captured the read address and
holds it until the next read. A read and a write of one row at the same edge
return an undefined word, and the design never uses such a word.

Pipeline
========

Every flow is named by its letter and counts cycles from the cycle in which a
value is at the pins (stage 0). The value is captured at the edge that ends
stage 0, so a register loaded at the end of stage n is read in stage n+1.
All state changes of a stage take effect at the edge that ends it. Training
counts on from A1, so T2 is the cycle after A1.

=====  =================================================  ==========================================
Stage  Work                                               Loaded at the edge ending the stage
=====  =================================================  ==========================================
D0     dispatch lanes at the pins                         dispatch registers
D1     stride and context bank steering, training read,   bank read addresses (macros), LQ record,
       in-flight match, pending training count            match vector, pending count
D2     bank read, crossbar to the lanes, in-flight        lane read data, count
       popcount
D3     tag check, step count, predicted address           stride and context predictions
D4     thresholds, choice, allocation, LQ-ID kill         entries, context fields of the LQ record
S0     ``probe_slot_free`` at the pins                    free-slot register
S1     staged candidates steered into free slots, next    probe registers, staged candidates, entry
       candidate of each bank picked                      becomes PROBED
S2     ``probe_*`` at the pins
F0     fill at the pins                                   F1 registers
F1     buffer write presented, entry update               buffer macros, entry state and line, F2
                                                          word
F2     F2 word for the bypass
A0     AGU address at the pins                            A1 registers
A1     LQ-ID match, data source, buffer read address,     buffer read, A2 registers, in-flight bit
       LQ record read                                     cleared, training request
A2     predicted word select, address compare, data       completion registers, entry freed
       select, alignment and extension
A3     ``cmpl_*`` at the pins
I0     invalidate lines at the pins                       I1 registers
I1     compare with every live entry                      entries killed
T2     training requests offered to their bank queues     training queues, drop count
T3     drop count presented to the counters
=====  =================================================  ==========================================

A completion is at the pins exactly three cycles after its AGU address. A
probe is at the pins two cycles after the free-slot bits that allowed it.

Lookup
======

Stride predictor
----------------

The stride predictor has 1,024 entries in eight banks of 128 rows. A lane
uses bank ``pc[4:2]``, row ``pc[11:5]`` and a 5-bit tag that folds every PC
bit above the row into ``pc[16:12]``::

   tag = pc[16:12] ^ pc[21:17] ^ pc[26:22] ^ pc[31:27] ^ pc[36:32]
       ^ pc[41:37] ^ pc[46:42] ^ {2'b00, pc[47], pc[1:0]}

.. table:: Stride predictor entry

   =======  ======  ==============================================
   Bits     Field   Meaning
   =======  ======  ==============================================
   [63:62]  conf    confidence, 0 to 3
   [61:57]  tag     tag of the load that trained the row          
   [56:48]  stride  signed byte stride, -256 to 255
   [47:0]   last    last trained address
   =======  ======  ==============================================

In D1 each valid lane is steered to its bank, and the lowest lane that wants
a bank wins its read port. The head of the bank's training queue shares that
read when it is for the same row, and a starved head takes the port from the
lane when it is not (see `Stride training`_). A lane that loses its bank to
a lower lane or to training has no stride prediction, and both cases count as
bank conflicts. In D2 the banks are read and the data is crossed to the
lanes. In D3 a lane that kept its bank has a stride prediction when its tag
matches. The predicted address is

   ``last + stride * steps``

in 48-bit arithmetic, with ``steps = 1 + count + pending``. ``count`` is the
number of earlier instances of the same stride row in flight (see
`In-flight count`_). ``pending`` is the number of training requests for the
row that the word read in D1 does not yet contain: the bank's requests for
that row in T2 in the D1 cycle, whether or not its queue takes them, the
requests for the row in the bank's queue, and the request in the update
stage. ``steps`` is at most 24. The prediction, its confidence and its valid
bit are registered for D4.

Context predictor
-----------------

The context predictor has 512 entries in four banks of 128 rows. A 12-bit
global history ``h`` of load addresses is updated by every valid AGU address
in A1, in the order of load pipes 0, 1 and 2:

   ``h = {h[8:0], 3'b000} ^ addr[14:3]``

The history is also updated during the sweep. A lookup in D1 uses the
history held in that cycle, which contains every AGU address that was in A1
before it. Its 9-bit index is ``pc[10:2] ^ h[8:0]``, with bank ``index[1:0]``
and row ``index[8:2]``. Its tag is ``c ^ {h[11:9], 5'b00000}``, where ``c``
folds the PC bits above the index into ``pc[18:11]``, as
``pc[18:11] ^ pc[26:19] ^ pc[34:27] ^ pc[42:35] ^ {1'b0, pc[47:43], pc[1:0]}``.
Where lanes want one context bank,
the lowest lane wins and the others have no context prediction, which is not
counted. A tag match in D3 gives a context prediction whose address is the
entry's address.

.. table:: Context predictor entry

   =======  =====  ==================================
   Bits     Field  Meaning
   =======  =====  ==================================
   [63:62]  conf   confidence, 0 to 3
   [61:54]  tag    context tag
   [53:48]         zero
   [47:0]   addr   address that followed this context
   =======  =====  ==================================

LQ record
---------

The LQ record keeps what training needs from each dispatched load, indexed by
LQ ID. At the edge ending D1 each valid lane writes its row: the in-flight
bit is set, the stride and context fields are written, and the context low
bits and confidence are cleared. At the edge ending D4 each valid lane writes
the context low bits and confidence from its lookup. In A1 each valid AGU
address reads the row of its LQ ID as it was before that edge and clears the
in-flight bit at the edge. Where these meet on one row at one edge, the D1
write wins over the D4 write and over the A1 clear.

.. table:: LQ record

   ==================  ====  ===============================================================
   Field               Bits  Meaning
   ==================  ====  ===============================================================
   inflight            1     set at dispatch, cleared when the AGU address reads the record
   stride bank, row    3, 7  ``pc[4:2]``, ``pc[11:5]``
   stride tag          5     the folded stride tag
   context index       9     index used at lookup
   context tag         8     tag used at lookup
   context low bits    8     ``addr[10:3]`` of the context prediction, 0 without one
   context confidence  2     confidence of the context prediction, 0 without one
   ==================  ====  ===============================================================

A lane has a context prediction when it won its context bank, outside the
sweep, and the tag matched, whether or not the prediction is used.

In-flight count
---------------

In D1 each lane compares its stride bank and row with every record in flight,
leaving out the rows that are written at the end of that D1, and the match
vector is registered. Lanes of the same cycle are therefore not counted. In
D2 a popcount, saturating at 15, is registered for D3. An instance is counted
from the cycle after its D1 until its AGU address clears the record in A1.
From T2 on it is counted in ``pending`` until its training word is in the row
or is bypassed to the lookup's read.

Allocation
==========

In D4 each valid lane is judged by ``rfp_alloc``. The stride prediction is
usable when stride prediction is enabled, the lane has a stride prediction
and its confidence is at least the stride threshold. Otherwise the context
prediction is usable under the same rules with the context enable and
threshold. Stride wins when both are usable. When prefetch is disabled, or
while the sweep runs, no lane has a usable prediction.

The lanes with a usable prediction are packed in lane order, and the i-th of
them goes to entry group ``(ptr + i) % 4``. The pointer ``ptr`` advances every
cycle by the number of such lanes, modulo 4, whether or not they allocate.
Each group allocates its lowest-numbered entry that is FREE at the start of
the cycle. A group with no FREE entry drops the prediction, which is counted,
even when other groups have free entries. The new entry is WAIT from the next cycle, with the lane's LQ ID and
predicted address.

Every valid lane in D4, whether it allocates or not, kills the live entry that
holds its LQ ID (the LQ-ID kill). The kill and the allocation take effect at
the same edge, and the new entry is not killed by its own dispatch. There is
therefore at most one live entry for each LQ ID.

Probe
=====

Probe lane k carries only entries of bank k, so each buffer bank takes at most
one fill a cycle. For each bank, ``rfp_probe`` keeps one staged candidate: a
one-hot register over the entries of the bank, empty after the core reset,
loaded together with the entry's predicted address and row. The candidate is
valid while its entry is WAIT. In a cycle in which the candidate issues or is
not valid, the stage is loaded at the end of the cycle with the
lowest-numbered WAIT entry of the bank other than the staged one, or left
empty when there is none. An entry allocated at the end of D4 can therefore
be staged at the end of the next cycle and issue in the cycle after that, and
a candidate that stops being WAIT before it issues costs its bank one cycle.

In S1 the registered free-slot bits steer the valid candidates. Slots are
numbered 0 to 2.

- With candidates in both banks and at least two free slots, lane 0 takes the
  lowest free slot and lane 1 the next.
- With candidates in both banks and one free slot, a turn bit chooses the
  bank. It is bank 0 after the core reset and flips in every such cycle, and
  only then.
- With a candidate in one bank only, that bank takes the lowest free slot.
- With no free slot, nothing issues.

CTRL bit 3 selects single-probe mode, which limits probes, and so fills, to
one a cycle. While the bit is set, a cycle with
candidates in both banks and at least one free slot is handled as the case of
one free slot: the turn bit chooses the bank, that bank takes the lowest free
slot, and the turn bit flips. At most one probe then issues in a cycle, and
the banks issue in turn while both have candidates. A candidate in one bank
only takes the lowest free slot as before. Staging, the turn bit's reset and
the other rules do not change.

S1 reads the bit from CTRL directly. A write loads CTRL at its access edge
(*Crossing*), and the bit first acts on S1 in the cycle that begins at that
edge, whose free-slot bits were captured at it. The write loads neither the
turn bit nor the staged candidates. At the access edge they are updated by the
rules of the cycle that the edge ends, so a contest in that cycle flips the
turn bit and a staged entry that stops being WAIT there is no longer a valid
candidate. The first S1 under the new value applies the new rule to the
candidates that are valid in it and to the turn bit as it stands. If both
banks have valid candidates and two or more slots are free in that S1, setting
the bit issues only the bank that the turn bit names, in the lowest free slot,
and flips the turn bit, and clearing it issues both banks, lane 0 in the
lowest free slot and lane 1 in the next, with the turn bit unchanged.

With the bit set, at most one probe issues a cycle, so a workload that
allocates two entries a cycle leaves some of them WAIT until their AGU address
frees them, and those loads replay. The cache's rules do not change with the
mode (*Probe and fill* in the interface document).

The probe registers are loaded at the edge ending S1, and the entry becomes
PROBED at the same edge. ``probe_slot``, ``probe_addr`` and ``probe_tag`` are
loaded in every cycle and mean something only with ``probe_valid``, which can
be set on lane 1 while it is clear on lane 0.

Fill
====

The F1 registers capture each fill lane in F0. In F1, a fill on lane k with
``fill_ok`` set and a tag of bank k writes its word into the three copies of
bank k at row ``tag[6:1]``, with every mask bit set, whatever the state of
the entry. A fill with ``fill_ok`` clear, or with a tag of the other bank,
writes nothing. The entry state is updated at the edge ending F1 by the
next-state table, and an entry that goes from PROBED to FILLED takes
``fill_line`` as its physical line. The F2 register of each lane holds the F1
word for one more cycle, for the bypass. F2 has no valid, ``fill_ok`` or tag
registers, because the match pipes choose the F2 source in A1 from the F1
registers.

AGU match
=========

Each load pipe p has its own ``rfp_match``. The A1 registers capture the AGU
lane. In A1 the LQ ID is compared with every entry that is live at the start
of A1, and at most one matches. The one-hot match, the entry number, the data
source and the entry's bit of the I1 kill vector of that cycle are registered
for A2. Only when the entry is FILLED is a macro read: copy p of the entry's
bank, at its row, with the address captured at the edge ending A1. The
predicted word ``addr[47:3]`` is selected in A2 from the registered match.
This is safe because a live entry is not allocated again before the end of
A2.

.. table:: Data source chosen in A1

   =======  ==========================================  ============================================
   Source   Entry in A1                                 Word used in A2
   =======  ==========================================  ============================================
   MACRO    FILLED                                      buffer read data of bank ``entry[0]``
   F2       PROBED, and F1 holds its fill with          F2 word of that fill lane
            ``fill_ok`` set
   F1       PROBED, and F1 holds no fill for it         F1 word of lane ``entry[0]``, if F1 holds
                                                        its fill with ``fill_ok`` set in A2 and
                                                        ``inv_all`` is not in I1
   none     WAIT, PROBED with its fill in F1 and        none
            ``fill_ok`` clear, or no match
   =======  ==========================================  ============================================

The F2 source exists because the fill writes the buffer at the edge that ends
A1, too late for a read in A1. The F1 word is not taken while ``inv_all`` is
in I1, because that fill reached the pins in the cycle of a translation change
and may carry the word of the new translation, which the load, ordered before
the change, must not see. Lane invalidates need no such rule, because the
cache clears ``fill_ok`` while a store to the line is pending. In A2 the load
hits when all of the following hold:

- an entry matched in A1,
- ``agu_addr[47:3]`` equals the predicted ``addr[47:3]``,
- the load does not cross its 8-byte word (``addr[2:0]`` plus the size in
  bytes is at most 8),
- the registered kill bit is clear,
- the source supplies a word.

The chosen word is shifted right by ``addr[2:0]`` bytes. The bytes of the
load size that ``agu_size`` gives are kept, and the bytes above them are
copies of bit 7 of the load's last byte when ``agu_signed`` is set, and 0
otherwise. The completion registers are loaded at the edge ending A2 with the
valid bit, the hit bit, the LQ ID and the data, which is 0 without a hit. The
matched entry receives a K event at the same edge in every outcome. An AGU
address whose LQ ID matches no live entry completes without a hit.

Invalidate
==========

The I1 registers capture the three invalidate lanes and ``inv_all``. In I1
each valid lane is compared with every live entry:

- A FILLED entry matches when ``inv_line`` equals its physical line (42 bits).
- A WAIT or PROBED entry has no physical line yet, so it matches when
  ``inv_line[5:0]`` equals ``addr[11:6]``, the line bits within the page.
- ``inv_all`` matches every live entry.

Every match is a K event at the edge ending I1. The OR of the lanes, the I1
kill vector, also goes to the match pipes, and so does the I1 ``inv_all``
register (``i1_all``). DEAD and FREE entries are not compared.

Entry states
============

Each entry holds a state, an LQ ID (7 bits), a predicted byte address (48
bits) and a physical line (42 bits). The state is kept in one flop for each of
WAIT, PROBED, FILLED and DEAD, and FREE is the state with none of them set.
WAIT, PROBED and FILLED are live. DEAD is not live, so A1 never matches it and
invalidates and LQ-ID kills ignore it.

.. table:: Entry states

   ======  ======================================================
   State   Meaning
   ======  ======================================================
   FREE    can be allocated
   WAIT    allocated, probe not issued
   PROBED  probe issued, fill awaited
   FILLED  buffer word and physical line valid
   DEAD    freed or killed with its probe out, waits for its fill
   ======  ======================================================

The events that can meet on one entry in one cycle all take effect at the same
edge:

- A, allocation (only into an entry FREE at the start of the cycle),
- P, probe issue (only from WAIT),
- F+ and F-, the entry's fill in F1 with ``fill_ok`` set or clear,
- K, kill: an invalidate match in I1, ``inv_all`` in I1, an LQ-ID kill in D4,
  or the free in A2 by any load pipe.

.. table:: Next state

   ======  ======  ====  =======  ======  ====  =======  =============  =============  =============
   State   none    A     A and K  P       K     P and K  F+             F-             F and K
   ======  ======  ====  =======  ======  ====  =======  =============  =============  =============
   FREE    FREE    WAIT  WAIT     x       FREE  x        FREE           FREE           FREE
                                                         (ignored)      (ignored)      (ignored)
   WAIT    WAIT    x     x        PROBED  FREE  DEAD     WAIT (error)   WAIT (error)   FREE (error)
   PROBED  PROBED  x     x        x       DEAD  x        FILLED         FREE           FREE
   FILLED  FILLED  x     x        x       FREE  x        FILLED         FILLED         FREE (error)
                                                         (error)        (error)
   DEAD    DEAD    x     x        x       DEAD  x        FREE           FREE           FREE
   ======  ======  ====  =======  ======  ====  =======  =============  =============  =============

An x marks a set of events that cannot occur. A K on a FREE or DEAD entry has
no effect, so an allocation wins over an A2 free or a kill aimed at an entry
that is no longer live. A kill that meets the fill frees the entry, so a late
fill can never land in a new owner and a stale word is never kept.

A fill for a FREE entry changes nothing. It is expected for a probe sent
before a core reset. A fill for a WAIT or FILLED entry, or one on the fill
lane of the other bank, breaks the interface rules. It changes neither the
state nor the physical line, but with ``fill_ok`` set on the right lane it
still writes the entry's buffer row (see `Fill`_), so a later completion from
a FILLED entry is undefined.

Training
========

In A1 every valid AGU address reads the LQ record of its LQ ID and clears the
in-flight bit. If the record was in flight, a training request for both
predictors is registered at the edge ending A1 and is offered in T2. Where two
pipes carry one LQ ID in one cycle, only the lowest trains. Lookups never wait
for training.

Each predictor bank has a queue of training requests. The requests of a T2
cycle enter the queues of their banks at the edge ending T2, in load-pipe
order. A request is taken when its rank among that cycle's requests for the
bank, plus the occupancy of the queue at the start of the cycle, is below the
limit in the table. Every request that is not taken, and every request in T2
during the sweep, is dropped and counted in T3.

=========  =====  ===============================  ====================================
Predictor  Depth  Limit                            Request leaves the queue
=========  =====  ===============================  ====================================
stride     4      4                                when its read is served
context    2      2, or 3 when the queue holds     at its write, one every cycle
                  a request
=========  =====  ===============================  ====================================

Stride training
---------------

Stride training is a read-modify-write of the row in the record, in the order
of the queue. The head of a bank's queue is served in D1 alongside the
lookups (see `Stride predictor`_): it shares the read of the winning lane when
that lane reads the same row, and it takes the read port when no lane wants
the bank. An age counter counts the cycles in which the head is waiting, from
0 when a request reaches the head, and saturates at 8. A head whose age is 8
is starved and takes the port from the winning lane when the rows differ. The
lane then has no stride prediction and is counted in CONFLICTS.

A served request passes three stages: read, in which the macro captures the
row at the end of the cycle, update, in which the word arrives and the new
word is registered, and write, in which the new word is written at the end of
the cycle. Two bypasses keep the word current:

- A read, by a lookup or by training, that the macro captures at the edge
  where a write lands takes the written word instead of the macro's.
- An update whose previous-cycle update was for the same row takes the word
  in the write stage instead of the word read.

The row is then written with:

=================================================  =================================================
Condition                                          New row
=================================================  =================================================
tag differs                                        conf 0, the record's tag, stride 0, last =
                                                   address
tag matches, ``address - last`` equals the stride  conf = min(conf + 1, 3), stride kept, last =
                                                   address
tag matches, difference differs, conf > 0          conf - 1, stride kept, last = address
tag matches, difference differs, conf = 0          conf 0, stride = difference, last = address
=================================================  =================================================

A difference outside -256 to 255 does not fit the stride field. It counts as
a difference that differs, and where the table would store it the stride
becomes 0.

Context training
----------------

Context training is write-only, from the fields in the LQ record. In T2 the
new confidence ``conf'`` is min(confidence + 1, 3) if the recorded low bits
equal ``address[10:3]``, and 0 otherwise. The head of a bank's queue is
written in every cycle in which the queue holds a request, at the record's
context index, with ``{conf', tag, 6'b000000, address}``. A lookup read that
the macro captures at the edge where such a write lands takes the written
entry.

Sweep
=====

The macros power up with random contents. The core reset sets the sweep flag
and clears the sweep row, so row 0 of every predictor bank is also written
with zero during the reset. In the 128 cycles after ``rst`` falls, rows 0 to 127 of every predictor
bank are written with zero, one a cycle in order, and the flag clears at the
end of the last of them. STATUS reports the flag. A lane in D1 while the flag
is set reads nothing, has no prediction and is not counted as a conflict, and
no lane in D4 has a usable prediction while it is set. Training requests in
T2 while it is set are dropped and counted. A swept row reads as tag 0 with
confidence 0, so with a threshold of 0 a PC whose tag bits are 0 predicts
address 0. The buffer macros are not swept, because no entry is FILLED before
its fill has written its row.

Register port
=============

Configuration and counters are in the ``clk`` domain, and the port logic in
``clk_reg``. Addresses, access types, fields and reset values are in the
register map of the interface document, with the handshake and its timing.

Crossing
--------

The register side takes a request at the ``clk_reg`` edge that first sees
``reg_req`` high while it is idle and the returned acknowledge is low. At that
edge it loads ``reg_write``, ``reg_addr`` and ``reg_wdata`` into held
registers and raises the request level. The level crosses into ``clk``
through ``rfp_sync``, and the core carries out the access at the next edge
(the access edge). A write loads its register at the access edge, and the held
read register takes the addressed register's value from before that edge, for
a write as well. The core raises its acknowledge at the same edge. The
acknowledge crosses back through ``rfp_sync``, and the register side loads
``reg_rdata`` from the held read register at the edge that raises ``reg_ack``.
After ``reg_req`` falls, the level drops, the core drops its acknowledge, and
``reg_ack`` falls when the register side sees it low. The register side's four
states are coded in two flops, the request level and ``reg_ack``, so that both
leave flops directly.

Registers
---------

- CTRL bit 0 enables prefetch. With it clear no lane predicts, and entries
  already allocated still probe, fill and complete. Bits 1 and 2 enable the
  stride and the context prediction. Bit 3 selects single-probe mode (*Probe*)
  and is clear after the core reset, so CTRL resets to 0x7. The bit exists
  from release 1.2. In release 1.1 it reads 0 and a write to it is ignored,
  so software written for 1.1 must write it as 0 to keep the 1.1 behavior.
- THRESH holds the confidence threshold of each predictor. A prediction is
  usable when its confidence is at least the threshold.
- STATUS bit 0 is the sweep flag at the access edge. CONFIG returns
  ``ENTRIES``.

Each unit presents the number of events of a cycle in the cycle given below,
and the counter registers it before adding it. The interface document gives
the resulting timing of reads and writes against events.

===========  =====  ================================================================
Counter      Cycle  Counts
===========  =====  ================================================================
LOOKUPS      D4     valid dispatch lanes
CONFLICTS    D4     lanes that lost their stride bank in D1 to a lower lane or to
                    training, outside the sweep
PREDICTIONS  D4     lanes with a usable prediction
ALLOCATIONS  D4     entry groups that allocated
DROPS        D4     entry groups that had a usable prediction and no FREE entry
PROBES       S1     probes issued
FILLS        F1     valid fill lanes, with ``fill_ok`` set or clear
HITS         A2     completions with a hit
REPLAYS      A2     completions without a hit
INVALIDATES  I1     valid invalidate lanes, plus one for ``inv_all``
TRAIN_DROPS  T3     training requests dropped in T2, counted in each predictor that drops
                    them
===========  =====  ================================================================

Resets
======

Each domain has its own reset, active low at the pin and synchronized inside.
``rst_n`` passes through ``rfp_sync`` (two flops on ``clk``) and one more flop
that inverts it into ``rst``. ``rst_reg_n`` makes ``rst_reg`` the same way on
``clk_reg``. Every flop that has a reset takes it synchronously while the
reset is high, and a reset clears only its own domain. Each clock gate in
front of a flop with a reset opens while ``rst`` is high.

Let t be the cycle at whose closing edge the synchronizer first samples
``rst_n`` low, and u the cycle at whose closing edge it first samples it high.
``rst`` is then high from cycle t+3 to cycle u+2, and every core register with
a reset is cleared at the edges ending those cycles. Inputs at the pins in
cycles t+3 to u+2 are ignored, and an input at the pins in cycle u+3 is taken.
The interface document gives what this means for transfers in flight.

Registers with a reset
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Registers
     - Reset value
   * - ``rfp_dispatch``
     - D1 to D4 lane valid bits, in-flight bits of the LQ record, training
       request valid bits
     - 0
   * - ``rfp_stride_pred``
     - sweep flag and row, queue head, count and age, update and write valid
       bits, D2 to D4 lane valid bits and conflict counts, drop count
     - flag 1, others 0
   * - ``rfp_context_pred``
     - sweep flag and row, address history, queue head and count, D2 to D4
       lane valid bits, drop count
     - flag 1, others 0
   * - ``rfp_alloc``
     - group pointer
     - 0
   * - ``rfp_entries``
     - state flops, I1 valid bits and ``inv_all``
     - 0 (FREE)
   * - ``rfp_probe``
     - S1 free-slot bits, staged candidates, turn bit, ``probe_valid``
     - 0
   * - ``rfp_buffer``
     - F1 valid bits
     - 0
   * - ``rfp_match``
     - A1 and A2 valid bits, ``cmpl_valid``, ``cmpl_hit``
     - 0
   * - ``rfp_regport`` (``rst``)
     - core acknowledge, event registers, counters, CTRL, THRESH
     - 0, CTRL and THRESH as in the register map
   * - ``rfp_regport`` (``rst_reg``)
     - request level, ``reg_ack``
     - 0 (idle)

Nothing else has a reset: not the data registers behind the valid bits, the
entries' LQ IDs, addresses and lines, the other fields of the LQ record, the
contents of the training queues, the staged addresses, the held registers of
the register port, ``reg_rdata``, the synchronizers or the macros.

Core reset
----------

A core reset forgets every load and entry in flight, stops the probes,
restores the configuration and clears the counters, and the sweep follows it.
While ``rst`` is high the core raises no acknowledge and makes no access, so a
register request waits and is carried out at the edge ending the first cycle
with ``rst`` low. If the core has acknowledged a request before the reset and
the request level is still high when ``rst`` falls, the access is carried out
again at that edge.

Register-port reset
-------------------

``rst_reg`` returns the register side to idle, which drops the request level
and ``reg_ack``. The held registers and ``reg_rdata`` are not reset, so a reset
of either domain cannot clear or upset a word that the other side is about to
load. A transfer in flight is abandoned. Its write takes effect only if the
core's access edge came before the fall of the request level reached the core.
After the reset, a request waits until the acknowledge of the old one is seen
low. Configuration and counters keep their values.

Minimum lengths
---------------

The pipelines set no length of their own, because every register with a reset
is cleared at the first edge of ``rst``, and the sweep runs after the reset.
The lengths come from the handshake between the domains. A reset pin held low
for n periods of its clock is sampled low at n-1 edges or more, whatever its
phase, and the synchronized reset is then high at as many edges.

``rst_n`` must be low for at least 13 cycles of ``clk`` (11.8 ns), so that
``rst`` is high at 12 edges or more. A core reset can clear the acknowledge
just after the register side has sampled it high, and the register side then
loads ``reg_rdata`` from the held read register up to two ``clk_reg`` periods
(10 ns) later. If the request level is still high, the core repeats the access
at the first edge with ``rst`` low and reloads the held read register. Eleven
core cycles (9.999 ns) are shorter than two ``clk_reg`` periods, so ``rst``
must be high at 12 edges for the reload to come after the register side's
load.

``rst_reg_n`` must be low for at least 3 cycles of ``clk_reg`` (15 ns), so that
``rst_reg`` is high at 2 edges or more. The core can raise its acknowledge of
the old request just before the first edge of ``rst_reg``. It sees the level
fall and drops the acknowledge within four core cycles (3.6 ns), less than one
``clk_reg`` period, but the acknowledge synchronizer can still show it high at
the second edge after the first edge of ``rst_reg``. With ``rst_reg`` high at
one edge only, a new request can be taken at the next edge and is then
completed by that stale acknowledge with the old read data. With two, the idle
state sees the stale acknowledge at that edge and waits.

When both resets are asserted together, each clears its own domain as above
and, except at power-up (the interface document, Resets at the ports), they
may end in either order. A request made after ``rst_reg`` ends while
``rst`` is still high waits for the core.

Assertions
==========

The RTL carries concurrent assertions of the interface rules and the entry
protocol, each disabled while ``rst`` is high or unknown.

=================  ================  ==============================================================
Assertion          Module            Fails when
=================  ================  ==============================================================
``a_lqid_bank``    ``rfp_dispatch``  two valid lanes in the dispatch registers carry LQ IDs with
                                     equal low two bits
``a_fill_bank``    ``rfp_buffer``    fill lane k in F1 carries a tag of the other bank
``a_fill_state``   ``rfp_entries``   a fill in F1 names an entry that does not exist, or one that is
                                     WAIT or FILLED (a FREE entry is allowed after a core reset)
``a_probe_state``  ``rfp_entries``   a probe issues for an entry that is not WAIT
``a_lqid_unique``  ``rfp_entries``   two live entries hold one LQ ID
=================  ================  ==============================================================

Limitations
===========

This version has the following known weaknesses:

- The LQ record of a load that is flushed without sending its AGU address
  stays in flight until its LQ ID is dispatched again. Until then it adds to
  the in-flight count of its stride row, so predictions of that row are ahead
  by one stride for each such record.
- A stride queue takes requests against its occupancy at the start of the
  cycle, so a request that leaves the queue in the same cycle makes no room.
  The third of three requests for one bank in one cycle is taken only when
  the queue held at most one request, so with three pipes training one bank
  it is almost always dropped.
- A dropped training request is counted nowhere after its T2 cycle, so
  predictions of its row fall one stride short until a later request of the
  row is written, and that request sees a stride mismatch.
- The context predictor cannot predict a repeating pattern of fewer than about
  eight instances.
- In single-probe mode the probe rate is at most one a cycle, and the staging
  rule still takes the lowest-numbered WAIT entry of each bank, so under a
  sustained two allocations a cycle the higher-numbered entries wait longest,
  more loads replay and more predictions are dropped.

Floorplan
=========

Size
----

The size is counted as placed standard cells without fill, tap or decap
cells. The macros take 4,775 um\ :sup:`2`:

======================  =====  ===========  ===================
Macro                   Count  Size (um)    Area (um\ :sup:`2`)
======================  =====  ===========  ===================
``fakeregfile_128x64``  12     8.36 x 33.6  3,370.8
``fakeregfile_64x64``   6      8.36 x 28.0  1,404.5
======================  =====  ===========  ===================

At ``ENTRIES`` = 32 the 1.1 design synthesizes to 77,880 cells and places as
90,485 cells (14,647 um\ :sup:`2`) in run 37 and its release run 38. Release 1.0 synthesized to
90,523 cells and placed 109,060 (15,661 um\ :sup:`2`, run 16). The 1.1 design
reached its size by these changes, each judged on a trial layout (runs 19 to
29 record):

* synthesis puts a clock gate on every register enable in place of its
  multiplexer, 12,643 cells fewer in the netlist,
* the placer keeps none of the buffers of its own repair passes, where 1.0
  kept 10,110,
* the tied pins of each macro share one tie cell of each kind, where 1.0 had
  1,188 tie cells,
* placement repairs to a margin of 130 ps, where 1.0 repaired to 215 ps,
* the gates over a few registers drive them without a tree buffer of their own.

The growth from synthesis is the clock trees, the port and repair buffers, the
scan-out gates and the hold buffers that the hold-buffer section breaks down.
The count stays above the estimate of 80,000 placed cells, because 32 is the
smallest size that keeps the workload's predictions (*Addresses and
numbering*).

The outline was derived from the synthesized netlist and frozen at RTL
freeze. The core area is the standard-cell area, with every flop counted at
the size of its scan flop, plus the macro area, divided by the starting
utilization of 62%. The die is twice as tall as wide, and the core is inset
by 1.08 um (four rows) on every side, so the die width w solves
(w - 2.16)(2w - 2.16) = core area. The core is then rounded to whole sites
of 0.054 um and rows of 0.27 um.

At RTL freeze the cells and macros came to about 19,000 um\ :sup:`2`,
which gives the frozen outline:

=============  ====================  ===========================
Item           Size (um)             Area (um\ :sup:`2`)
=============  ====================  ===========================
core           123.228 x 248.670     30,643 (2,282 sites x 921 rows)
die            125.388 x 250.830     31,451
=============  ====================  ===========================

The block settings of the flow state these figures rather than deriving them again,
so that a later synthesis or ECO cannot move the die. The specification's
limit on the die area is 31,452 um\ :sup:`2`. The floorplan check holds the
placed design to the outline and reports the starting utilization that it
gives, which must not exceed 64%. A netlist that needs less area than the one
at RTL freeze starts below 62% at the frozen outline.

Regions
-------

The outline stands with its long west edge against the load-store unit and
the data cache, so that the buses run straight from the pins into the units
that use them.

================  ==================================================================================
Region            Contents
================  ==================================================================================
west half, north  dispatch pins and registers, LQ record, in-flight counts
west half, south  invalidate, probe, free-slot, fill, AGU and completion pins with their port
                  registers, entry array, invalidate comparators, probe queue, match pipes, the six
                  buffer macros in two columns (bank 0 and bank 1)
east half         the twelve predictor macros in columns over the full height, stride banks to the
                  north near dispatch and context banks to the south, with their crossbars, training
                  and allocation between them
north edge        register port, clocks, resets and scan pins, with the register-port logic in the
                  north-east corner
================  ==================================================================================

The regions have no fences. The macros and pins anchor them, and placement
fills each with the logic of its units, which may carry the entry array into
the south end of the east half. The run records give the utilization of each
region.

The twelve predictor macros stack to 403 um, so they need at least two
columns. They stand in three columns of four, 25 um of the east half's width,
with the east column and the north and south rows flush with the core. For a
core height H the logic between the macros of a column is (H - 134.4 um) / 3
high, which keeps the SRAM power spread for the grid.

Macros
------

All macros are 1R1W register files with a write mask. Their pins are on the
west side of the macro on M4, and M1 to M4 are blocked over them. They are
placed R0 or MY only, so that the M4 pins stay on a vertical edge, and they
face west toward the registers that use them (the completion registers for
the buffer). Soft blockages keep logic out of the channels that pins need.
Each macro input pin needs 50 ps of hold at every corner, so the register
that drives it is placed beside the macro, and paths that end at macro pins
leave room for about 150 ps of hold buffering at the slow corner. Their
Liberty has a typical view only, so the macros carry a 10% derate and every
figure that rests on it is an estimate.

Pins
----

The west edge carries 1,099 pins: dispatch 224, AGU 177, invalidate 130,
probe 116, free slots 3, fill 230 and completion 219. From north to south
they are in the order dispatch, invalidate, probe and free slots, fill, then
AGU and completion of load pipe 0, 1 and 2. The block owns this order and
writes it, bus by bus, into the pin-order table of the hand-off, from which
the neighbor takes it. They
use M4 (0.048 um pitch) and M6 (0.064 um pitch) in turn, 0.18 um apart from
2 um below the north-west corner, with 0.72 um between buses. Each layer then
has a pin every 0.36 um (7.5 M4 or 5.6 M6 tracks), and each pin is moved to
the nearest track of its layer. The last pin lies 202.9 um down the edge, so
the die must be at least 203.9 um tall. The north edge carries the 75
register-port pins and the 37 clock, reset and scan pins. Port registers are
placed within a few microns of their pins.

Power
-----

Signals route on M2 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 and M6 straps over the rows and over every macro (reaching
the macros' M4 power pins), M7 straps every 10.8 um that carry M6 up to the
mesh, and an M8 and M9 mesh whose strap pairs repeat every 5.4 um, so three or
four straps of each net lie under each bump pad. A via stack straight from M5 to
M8 is not used, because its M6 pads break the 640 nm width limit of M6. The
IR analysis feeds each
rail only at the SoC's bumps over the block, which are 16 um pads on a 50 um
pitch with VDD and VSS offset by half a pitch, and it has a feed point on
every M9 strap under each pad. The static drop is at most 3% of 0.63 V (18.9 mV) on each rail.

The SRAM power for analysis is 2.0 mW for each 128x64 and 1.2 mW for each
64x64, 31.2 mW in all. The kit's macro Liberty also charges 1.345 pJ on every
edge of both clock pins, about 6 mW an instance at 909 ps, so the flow and
sign-off read a copy made at build time with the internal power removed, the
leakage set to zero and the timing unchanged.

The block's power is the sign-off figure at the typical corner on the
testbench's workload. The 1.1 layout takes 61.34 mW, of which the register
files take 31.2 mW, against 64.92 mW in release 1.0. ``make power-breakdown``
groups the standard cells' share by kind of cell (run 16's layout in the run
18 record, run 37's in the run 37 record):

===================  ================  ================  =============================================
Group                1.0, run 18 (mW)  1.1, run 37 (mW)  Change
===================  ================  ================  =============================================
registers            14.82             11.41             most register enables are clock gates
clock gates          0.09              0.82              1,306 gates from synthesis
clock tree buffers   7.20              7.02
repair buffers       5.01              1.91              none kept from the placer's passes
hold buffers         0.15              0.13              2,730 cells, against 3,297
port buffers         0.51              0.22              delay cells at the inputs
other logic          5.89              8.60              drives the loads of the buffers that are gone
all standard cells   33.68             30.14
===================  ================  ================  =============================================

The switching power of a net counts at its driver, so the repair buffers and
the other logic are best read together: 10.90 mW in 1.0, 10.51 mW in 1.1.

Leakage is under 0.2 mW at the typical corner in both releases, so the choice
of threshold voltage hardly moves this figure.

Clocking and timing
===================

Clocks
------

===========  ======  ==========================================================
Clock        Period  Use
===========  ======  ==========================================================
``clk``      909 ps  core, every west-edge port, both clock pins of every macro
``clk_reg``  5 ns    register port, asynchronous to ``clk``, 80 flops
===========  ======  ==========================================================

In ``shift`` both clocks come from one tester clock at 10 ns. Setup and hold
uncertainty are 25 ps and 8 ps in every mode. The timing corner for setup is
SS, 0.63 V, 100 C.

The macro clock pins join the register tree rather than a tree of their own.
Each pin hangs on its own buffer, fed from the net two stages above the
nearest leaf buffer, so that the macros are clocked ahead of the registers.
Every macro input needs 50 ps of hold, which the early clock partly meets
without hold buffers, and the read paths gain the same time. The tree holds
the skew at the port registers near the mean arrival, because the port
budgets count from there. Each clock gate that synthesis puts on a register
enable drives its registers itself where they are eight or fewer, without a
tree of its own, and the tree is balanced with the gate's delay. Such a gate is
sized up to ``ICGx5``, whose clock pin loads the tree as the smallest one does,
until the slew at its registers is at most 45 ps at the slow corner on the
placement estimate. Every other
gated net, and each clock, has the smallest tree cell as its root.
``clk_reg`` has its own small tree.

Clock gates
-----------

``clk`` is gated by ``rfp_clock_gate`` cells, the kit's ICG with its test
enable on ``scan_en``:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Gate
     - Registers
     - Enable
   * - one for each stride bank
     - training queue, update and write stages
     - a request taken, a training read, or a valid update or write stage
   * - one for each context bank
     - training queue, last written entry
     - a request taken, or a request in the queue
   * - one for each 8 rows of the LQ record
     - the rows of the group
     - a D1 write, D4 write or A1 clear in the group, or ``rst``
   * - ``u_addr_gate`` of each entry
     - LQ ID and predicted address
     - allocation of the entry
   * - ``u_line_gate`` of each entry
     - physical line
     - a fill with ``fill_ok`` set for the entry while it is PROBED
   * - one for the counters
     - counters
     - a registered event, a counter write, or ``rst``

With ``scan_en`` low, an LQ-record gate is open in the cycles in which
``rst`` is high and in those whose closing edge writes a row of its group, and
in no others. A dispatch writes its row in D1 if ``rst`` was low in its D0
cycle, and again in D4 if ``rst`` was low in its D0 to D3 cycles. An AGU
address clears its row in A1 if ``rst`` was low in its A0 cycle, whether or
not the record is in flight.

Synthesis adds a gate of the same cell for every register enable that it
finds, also behind these gates, in place of the enable's multiplexer, and the
flow gives each one ``scan_en`` as its test enable. Most of them stop the
fields of one LQ-record row or of one entry, five to eight registers, in the
cycles in which that row or entry is not written, where the group's gate is
open for every row of the group. In the 1.1 netlist 1,306 such gates
stop 8,071 registers (synthesis report of run 34). They are no part of the RTL
and of the clock-gate monitor, and the equivalence proof of the final netlist
covers their enables.

Port budgets
------------

Every input and output is registered at the edge, so a budget is met by one
register and its wire. Inside the block each port is left the period less the
delay outside (the requirements, I/O delays) and the setup uncertainty of
25 ps (the requirements, Targets):

=============================================  ============  ===========  ===========
Ports                                          Outside (ps)  Period (ps)  Inside (ps)
=============================================  ============  ===========  ===========
``disp_*`` in                                  500           909          384
``agu_*`` in                                   410           909          474
``inv_*``, ``fill_*``, ``probe_slot_free`` in  360           909          524
``probe_*`` out                                410           909          474
``cmpl_*`` out                                 455           909          429
``reg_*`` in and out (40%)                     2,000         5,000        2,975
=============================================  ============  ===========  ===========

``probe_slot_free`` comes from the same cache pipeline as the fills and takes
their budget. Every port sees a ``BUFx4_ASAP7_75t_L`` driver and a 2 fF load.
The scan ports have budgets of their own in ``shift``, set in the block's
sign-off configuration.

Internal paths
--------------

Inside the block each stage has 884 ps, the period less the setup
uncertainty. The paths that bind are:

=====  =============================================================================================
Stage  Path
=====  =============================================================================================
A2     macro read (218 ps typical, 240 ps with the derate), select among the macro, F1 and F2 words,
       shift, extension, completion register, 644 ps after the macro, with the select of the
       predicted word over every entry and its 45-bit compare beside it
A1     7-bit LQ-ID match over every entry, encoded into the buffer read address
I1     42-bit compares behind a fan-out of ``ENTRIES`` on each invalidate bus
D2     macro read and the stride crossbar to the four lanes
S1     registered free-slot bits to the probe valid and slot registers and to the load enable of
       the staged candidates
=====  =============================================================================================

Long paths are fixed in the RTL until placed timing at the slow corner, with
scan flops, clock gates, 5% OCV and the uncertainty, is within 5% of the
period.

Wire estimates and stage margins
--------------------------------

Before extraction the flow estimates wires from the kit's extraction rules
where the place-and-route program can forecast extraction from them (Tools,
Wire estimates). Per-layer unit resistance and capacitance, fitted to
OpenRCX extraction of this block's routed signal nets, stand in for a program
that cannot, and each layer must lie within 5% of the fit. The
global-route estimate must lie within 25 ps of extracted setup slack on 95%
of the 2,000 worst endpoints. The detailed router widens the spacing of the
nets of late paths by itself, which the estimate cannot see, so in runs 11
and 12 those paths came out up to 62 ps faster on extraction and only 93.5%
of the endpoints lay within 25 ps. The global-route stage therefore routes
once, gives every net of 15 um or more on a path within 150 ps of setup slack
twice the spacing on M2 to M7, and routes again. The estimate then carries the
spacing, and run 13 has 99.7% of the endpoints within 25 ps (run 13 record).

Each stage before extraction repairs setup to a margin that covers the
95th-percentile loss of slack from that stage to extracted routing. The routing
is taken before the routed repair, which lifts every path under 50 ps and so
would hide a loss. The loss is counted over the 2,000 worst endpoints after
routing that end within 15% of the period (136.3 ps): an endpoint that ends with
more slack never needed a margin, and its loss is mostly slack that the later
repairs, which size all cells together for slack and area, gave back. Each
margin is that loss plus 10%, rounded up to 5 ps, and the clock-tree margin is
at least 50 ps.

Placement times ideal clocks, with each clock gate's clock pin at its planned
lead over its registers: 110 ps for a gate over a branch of the tree and 40 ps
for one over at most eight registers, which it drives itself. Run 18's tree
clocked its 93 gates 90 to 155 ps ahead of the mean register arrival. Each
input port that feeds registers alone is buffered by a delay cell, so the hold
delay that the inputs' minimum delay of zero needs is in the placement from
the start. Release 1.0 had neither, and placement lost 193.7 ps at the 95th
percentile, mostly at the gates' enables and at the dispatch input registers,
whose hold buffers came after placement.

==============  ===================  ============  ===========  ============
Stage           Timed with           Loss, 1.0     Margin, 1.1  Loss, run 37
                                     (run 16, ps)  (ps)         (ps)
==============  ===================  ============  ===========  ============
placement       planned gate clocks  193.7         130          89.4
clock tree      propagated clocks    9.1           50           2.0
global route    propagated clocks    13.6          30           16.6
==============  ===================  ============  ===========  ============

Release 1.0's losses count all 2,000 endpoints, with ideal clocks at placement.
The 1.1 margins come from run 28, a trial of the gated design, whose placement
lost 114.6 ps over all 2,000 endpoints. Counted over all 2,000, the loss grows
with the placement margin itself, because the tree and global-route repairs
give back for area whatever slack a path has over their own margins: run 30,
at a placement margin of 130 ps, lost 147.1 ps over all 2,000, while its 120
endpoints that ended under 70 ps lost 80.4 ps (runs 19 to 29 record and the
run 31 record, which also holds run 30). The floor of the clock-tree margin is the 50 ps set over the
46 ps that run 6 measured before the estimates took the extraction rules.

Repair on the extracted routing keeps a hold margin of 10 ps, the hold
uncertainty and 2 ps for sign-off's own extraction and mean clock arrival
(8 ps in release 1.0), and lifts every path under 50 ps of setup slack, 5 ps
over the 5% of the period that the release keeps. A top that times the block flat, with
its own clock tree and extraction, reads the inner hold paths a few
picoseconds apart from the block's own analysis, and with a margin of 3 ps
the release of run 14 had only 4.4 ps of hold slack at FF (run 15 record).

Hold buffers
------------

Hold repair runs at the fast corner in both modes, with the scan enable
free, after the clock tree, after global route and on the extracted routing.
A buffer counts for the first pin that it reaches. The counts are those of
the tree stage; the routed repair adds the rest:

======================  ======  ======  ==============  ===============================================
Pin served              Run 9   Run 16  Run 37 (1.1)    Cause
======================  ======  ======  ==============  ===============================================
scan input (``shift``)  6,266   1,357   1,171           skew between the leaf nets of successive flops
input port register     920     963     562             minimum input delay of 0 at the mean arrival
macro input             944     649     553             50 ps of hold on every macro input
register data           57      55      69              skew between gated and free branches
other                   121     234     147             buffers that also feed logic
all                     8,308   3,258   2,502
======================  ======  ======  ==============  ===============================================

Run 9 stitched the chains before the tree, so successive flops of a chain
mostly hung on different leaf nets, and at the fast corner the clock-to-output
of a scan flop does not cover the skew between two leaves. The chains are now
walked again after the tree (*Scan*). The macro clocks run ahead of the
registers (*Clocks*), which meets much of the macros' 50 ps hold. The input
port registers take the specification's minimum input delay of 0 at the mean
clock arrival, so the hold time, the 8 ps uncertainty, the on-chip variation
of the tree and the lateness of a port register behind the mean must all be
covered inside the block. In 1.1 the port buffer of each input that
feeds registers alone is a delay cell (``HB4xp67``), which covers most of it.
The gates that synthesis adds clock most registers of the LQ record and the
entries through one more cell, which moves hold between classes: the macro
inputs' registers are among them. The final layout of run 37 holds
2,730 cells placed by the hold repair, against 3,297 in release 1.0 and
5,423 in run 34, whose routed repair kept 17 ps of hold margin after run 33
had missed the hold goal at the register port's inputs in ``shift``. That
miss came from the routed repair's reading of the port budgets: it chose the
register that they count from on the estimate, before the extraction, one
that arrived about 6 ps later at FF than the one that sign-off takes (runs 33
and 36 records). The routed repair now reads the constraints on the
extraction and keeps 10 ps.

Crossings
---------

Only the register port crosses between ``clk`` and ``clk_reg``. The request
level and the acknowledge cross through ``rfp_sync``, and the address, write
data and read data cross as held data qualified by them. Every path between
the two domains must settle within one core period (909 ps), so that held data
is stable before the synchronized qualifier can use it.

Scan
----

Every flop is a scan flop, in 16 chains balanced to within one flop. The
chains are stitched by placement after global placement, and each chain is
walked again once the clock tree is built, so that a flop is followed by a
near flop on its own leaf clock net wherever there is one. A scan path within
a leaf needs no hold buffer at the fast corner. Where the walk must leave the
leaf, it goes on to a flop whose late clock, less the launching flop's early
clock and the pessimism that their common tree path takes back, stays within
10 ps, the clock-to-output of about 33 ps less the 8 ps uncertainty, the scan
input's hold of about 7 ps and the routed repair's 8 ps margin, if that flop is
at most 10 um farther than the nearest. Such a link needs no hold buffer
either. The scan wire loads the outputs that also drive the logic, so longer
links are not taken. Every clock gate takes ``scan_en`` as its test enable,
those that synthesis adds as well, so that shift clocks every register. The ``clk_reg`` flops join one
chain behind a lock-up latch, the only place where a chain crosses domains. No
chain ends on the first stage of a synchronizer. ``scan_out`` is held low
outside ``shift``.

Releases and ECOs
=================

Release 1.2 is release 1.1 with ECO 1, which adds CTRL bit 3 and single-probe
mode (*Probe*, *Registers*). An ECO changes a released layout in place. The
release's RTL, bench, constraints and flow stay as they are, so that the
release can still be rebuilt, and the change is a patch of the RTL and of the
bench that the flow applies to a copy (the flow manual, Functional ECOs).

ECO 1 keeps the ports, pin shapes, pin order, outline, the place of every cell
of release 1.1 and its clock tree. Its new CTRL flop is a new sink of the leaf
clock net of CTRL bit 2 and sits in bit 2's scan chain just ahead of it, so
that chain has one flop more and the chains stay balanced to within one flop.
ECO 1 must add at most 200 cells, route at most 1,000 nets again, and keep
every goal of release 1.1: at most 61.5 mW on the workload, 15,000
um\ :sup:`2` of cell area and 102,000 placed cells, at least +45 ps of setup
slack at SS in ``func`` and +7 ps of hold slack at FF in both modes.

