==================================
Register-file prefetch unit (rfp)
==================================

The register-file prefetch unit predicts the address of a load when the load is
dispatched, fetches the data through load-port slots that demand loads leave
free, and holds it in a prefetch buffer. When the load's real address arrives
from its AGU and equals the prediction, the unit completes the load from the
buffer and the value goes straight to register-file writeback. Otherwise the
load replays through the data cache. One unit serves each performance core. It
is one flat block, ``rfp``, on ASAP7 at 1.1 GHz (909 ps), with about 80,000
placed standard cells and 18 register-file macros.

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
completions a cycle. The testbench's workload run measures each over its
steady-state window and prints ``FIGURE lookups_per_cycle``,
``FIGURE probes_per_cycle`` and ``FIGURE completions_per_cycle``, which must be
at least 4, 2 and 3.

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

``ENTRIES`` is the sizing parameter of the block. It is 64 as planned and may
be set from 24 to 96, always a multiple of 4. The first synthesis sets it to
the value that comes nearest 80,000 placed cells.

Units and storage
=================

====================  ======================================  ======================================
Unit                  Function                                Storage
====================  ======================================  ======================================
``rfp_dispatch``      dispatch registers, LQ record,          LQ record, 128 x 43 bits in flops
                      in-flight counts, training requests
``rfp_stride_pred``   stride lookup, bank crossbar, training  8 x ``rfp_sram_128x64`` (1,024
                      read-modify-write, sweep                entries)
``rfp_context_pred``  address history, context lookup,        4 x ``rfp_sram_128x64`` (512 entries)
                      write-only training, sweep
``rfp_alloc``         thresholds, choice of predictor,        group pointer
                      packing of lanes onto entry groups
``rfp_entries``       entry states, allocation, LQ-ID kill,   ``ENTRIES`` x 100 bits in flops
                      invalidate compare, fill update
``rfp_probe``         one staged candidate for each bank,     2 candidates, turn bit
                      slot assignment, probe registers
``rfp_buffer``        fill registers, buffer data, two        6 x ``rfp_sram_64x64``
                      banks, one copy for each load pipe
``rfp_match`` (x3)    AGU registers, LQ-ID match, compare,
                      fill bypass, alignment, completion
``rfp_regport``       register-port handshake and crossing,   11 counters of 32 bits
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
All state changes of a stage take effect at the edge that ends it.

=====  =================================================  ==========================================
Stage  Work                                               Loaded at the edge ending the stage
=====  =================================================  ==========================================
D0     dispatch lanes at the pins                         dispatch registers
D1     stride and context bank steering, in-flight match  bank read addresses (macros), LQ record,
                                                          match vector
D2     bank read, crossbar to the lanes, in-flight        lane read data, count
       popcount
D3     tag check, predicted address                       stride and context predictions
D4     thresholds, choice, allocation, LQ-ID kill         entries, context fields of the LQ record
S0     ``probe_slot_free`` at the pins                    free-slot register
S1     staged candidates steered into free slots          probe registers, entry becomes PROBED
S2     ``probe_*`` at the pins
F0     fill at the pins                                   F1 registers
F1     buffer write presented, entry update               buffer macros, entry state and line, F2
                                                          registers
F2     F2 copy of the word, tag and ``fill_ok`` for the
       bypass
A0     AGU address at the pins                            A1 registers
A1     LQ-ID match, data source, buffer read address      buffer read, A2 registers, training
                                                          request
A2     address compare, data select, alignment and        completion registers, entry freed
       extension
A3     ``cmpl_*`` at the pins
I0     invalidate lines at the pins                       I1 registers
I1     compare with every live entry                      entries killed
=====  =================================================  ==========================================

A completion is at the pins exactly three cycles after its AGU address. A
probe is at the pins two cycles after the free-slot bits that allowed it.

Lookup
======

Stride predictor
----------------

The stride predictor has 1,024 entries in eight banks of 128 rows. A lane
uses bank ``pc[4:2]``, row ``pc[11:5]`` and tag ``pc[16:12]``.

.. table:: Stride predictor entry

   =======  ======  ==============================================
   Bits     Field   Meaning
   =======  ======  ==============================================
   [63:62]  conf    confidence, 0 to 3
   [61:57]  tag     ``pc[16:12]`` of the load that trained the row
   [56:48]  stride  signed byte stride, -256 to 255
   [47:0]   last    last trained address
   =======  ======  ==============================================

In D1 each valid lane is steered to its bank. Where lanes want one bank, the
lowest lane wins and the others have no stride prediction. A training request
that has waited 8 cycles takes the bank's read port instead, and the lane that
wanted the bank has no stride prediction. Both cases count as bank conflicts. In D2 the banks
are read and the data is crossed to the lanes. In D3 a lane has a stride
prediction when its tag matches. The predicted address is

   ``last + stride * (1 + count)``

in 48-bit arithmetic, where ``count`` is the number of earlier instances of the
same stride row that are in flight (see `In-flight count`_). The prediction,
its confidence and its valid bit are registered for D4.

Context predictor
-----------------

The context predictor has 512 entries in four banks of 128 rows. A 12-bit
global history ``h`` of load addresses is updated by every valid AGU address
in A1, in the order of load pipes 0, 1 and 2:

   ``h = {h[8:0], 3'b000} ^ addr[14:3]``

A lookup in D1 uses the history at that cycle. Its 9-bit index is
``pc[10:2] ^ h[8:0]``, with bank ``index[1:0]`` and row ``index[8:2]``, and its
tag is ``pc[18:11] ^ {h[11:9], 5'b00000}``. Where lanes want one context bank,
the lowest lane wins and the others have no context prediction. A tag match in
D3 gives a context prediction whose address is the entry's address.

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
LQ ID. Dispatch writes it at the edge ending D1, except the two context
prediction fields, which are written at the edge ending D4 when the lookup
result is known. Until then they read as confidence 0.

.. table:: LQ record

   ==================  ====  ===============================================================
   Field               Bits  Meaning
   ==================  ====  ===============================================================
   inflight            1     set at dispatch, cleared when the AGU address reads the record
   stride bank, row    3, 7  ``pc[4:2]``, ``pc[11:5]``
   stride tag          5     ``pc[16:12]``
   context index       9     index used at lookup
   context tag         8     tag used at lookup
   context low bits    8     ``addr[10:3]`` of the context prediction, 0 without a tag match
   context confidence  2     confidence of the context prediction, 0 without a tag match
   ==================  ====  ===============================================================

A load queue that flushes a load without sending its AGU address leaves its
record in flight until the LQ ID is dispatched again. Such a record adds to the
in-flight count of its row in the meantime.

In-flight count
---------------

In D1 each lane compares its stride bank and row with every record in flight,
and the match vector is registered. In D2 a popcount, saturating at 15, is
registered for D3. The count includes instances of the same row that have not
yet sent their AGU address. An instance whose AGU address has cleared its
record but whose training write has not yet reached the row is counted in
neither, so a lookup in that window predicts one stride short.

Allocation
==========

In D4 each valid lane is judged by ``rfp_alloc``. The stride prediction is
usable when stride prediction is enabled, the tag matched and its confidence
is at least the stride threshold. Otherwise the context prediction is usable
under the same rules with the context enable and threshold. Stride wins when
both are usable. When prefetch is disabled, or while the sweep runs, no lane
has a usable prediction.

The lanes with a usable prediction are packed in lane order, and the i-th of
them goes to entry group ``(ptr + i) % 4``. The pointer ``ptr`` advances every
cycle by the number of such lanes, modulo 4, whether or not they allocate.
Each group allocates its lowest-numbered entry that is FREE at the start of
the cycle. A group with no FREE entry drops the prediction, which is counted,
even when other groups have free entries. The new entry is WAIT from the next
cycle, with the lane's LQ ID and predicted address.

Every valid lane in D4, whether it allocates or not, kills the live entry that
holds its LQ ID (the LQ-ID kill). The kill and the allocation take effect at
the same edge, and the new entry is not killed by its own dispatch. There is
therefore at most one live entry for each LQ ID.

Probe
=====

Probe lane k carries only entries of bank k, so each buffer bank takes at most
one fill a cycle. For each bank, ``rfp_probe`` keeps one staged candidate (a
valid bit and an entry number). A new candidate is staged when the stage is
empty, when its candidate issues, or when it is dropped, and it is the
lowest-numbered WAIT entry of the bank other than the staged one. A staged
candidate whose entry is no longer WAIT is dropped. The candidate's address
is read from the entry array in S1.

In S1 the registered free-slot bits steer the candidates:

- With candidates in both banks and at least two free slots, lane 0 takes the
  lowest free slot and lane 1 the next.
- With candidates in both banks and one free slot, a turn bit chooses the
  bank. It starts at bank 0 after reset and flips each time it is used.
- With a candidate in one bank only, that bank takes the lowest free slot.
- With no free slot, nothing issues.

The probe registers are loaded at the edge ending S1, and the entry becomes
PROBED at the same edge. ``probe_valid[1]`` can be set while
``probe_valid[0]`` is clear.

Fill
====

The fill registers capture each fill lane in F0. In F1, a fill with
``fill_ok`` set writes its word into the three copies of bank k at row
``tag[6:1]``, with every mask bit set. A fill with ``fill_ok`` clear writes
nothing. The entry state is updated at the edge ending F1 by the next-state
table, and an entry that becomes FILLED takes ``fill_line`` as its physical
line. The F2 registers hold the F1 word, tag, ``fill_ok`` and valid bit for
one more cycle, for the bypass.

AGU match
=========

Each load pipe p has its own ``rfp_match``. The A1 registers capture the AGU
lane. In A1 the LQ ID is compared with every entry that is live at the start
of A1, and at most one matches. For a match, the entry number, the predicted
address and the data source are registered for A2, with the entry's bit of
the I1 kill vector of that cycle. The buffer read address (the entry's row in
copy p of both banks) is driven in A1 and captured by the macros at the edge
ending A1.

.. table:: Data source chosen in A1

   =======  ==========================================  ============================================
   Source   Entry in A1                                 Word used in A2
   =======  ==========================================  ============================================
   MACRO    FILLED                                      buffer read data of bank ``entry[0]``
   F2       PROBED, and F1 holds its fill with          F2 word of that fill lane
            ``fill_ok`` set
   PENDING  PROBED, and F1 holds no fill for it         F1 word, if F1 holds its fill with
                                                        ``fill_ok`` set in A2
   none     WAIT, or no match                           none
   =======  ==========================================  ============================================

The F2 source exists because the macro is written at the same edge at which
the load reads it. In A2 the load hits when all of the following hold:

- an entry matched in A1,
- ``agu_addr[47:3]`` equals the predicted ``addr[47:3]``,
- the load does not cross its 8-byte word (``addr[2:0]`` plus the size in
  bytes is at most 8),
- the registered kill bit is clear,
- the source supplies a word.

The chosen word is shifted right by ``addr[2:0]`` bytes and zero- or
sign-extended (``agu_signed``) from the load size (``agu_size``: 1, 2, 4 or 8
bytes). The completion registers are loaded at the edge ending A2 with the
valid bit, the hit bit, the LQ ID and the data, which is 0 without a hit. The
matched entry receives a K event at the same edge in every outcome. An AGU
address whose LQ ID matches no live entry completes without a hit.

The A2 path is the critical path of the block: the macro read, the 48-bit
compare of registered addresses, the select among the macro word and the F1
and F2 words, the shift and the extension, into the completion register.

Invalidate
==========

The I1 registers capture the three invalidate lanes and ``inv_all``. In I1
each valid lane is compared with every live entry:

- A FILLED entry matches when ``inv_line`` equals its physical line (42 bits).
- A WAIT or PROBED entry has no physical line yet, so it matches when
  ``inv_line[5:0]`` equals ``addr[11:6]``, the line bits within the page.
- ``inv_all`` matches every live entry.

Every match is a K event at the edge ending I1. The OR of the lanes, the I1
kill vector, also goes to the match pipes. DEAD and FREE entries are not
compared.

Entry states
============

Each entry holds a state, an LQ ID (7 bits), a predicted byte address (48
bits) and a physical line (42 bits). WAIT, PROBED and FILLED are live. DEAD is
not live, so A1 never matches it and invalidates and LQ-ID kills ignore it.

.. table:: Entry states

   ======  ====  ======================================================
   State   Code  Meaning
   ======  ====  ======================================================
   FREE    0     can be allocated
   WAIT    1     allocated, probe not issued
   PROBED  2     probe issued, fill awaited
   FILLED  3     buffer word and physical line valid
   DEAD    4     freed or killed with its probe out, waits for its fill
   ======  ====  ======================================================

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
no effect, since only live entries are compared or matched, so an allocation
that meets a kill of the same entry number still gives WAIT. A kill that meets
the fill frees the entry, so a late fill can never land in a new owner and a
stale word is never kept.

A fill for a FREE entry is ignored. It is expected for a probe sent before a
core reset. A fill for a WAIT or FILLED entry breaks the interface rules. It
leaves the state as shown, but with ``fill_ok`` set it still writes the
entry's buffer row, so a later completion from that entry is undefined.

Training
========

In A1 every valid AGU address reads the LQ record of its LQ ID. If the record
is in flight, the in-flight bit is cleared at the edge ending A1 and a training
request for both predictors is registered for the next cycle (T2). Lookups
never wait for training, and training starts only after the sweep. A request
made during the sweep is discarded and not counted.

Each predictor bank has a small queue of training requests. The requests of
one cycle enter in load-pipe order. A full queue drops the newest request (the
highest load pipe of that cycle), and every dropped request is counted.

Stride training
---------------

Stride training is a read-modify-write of the row in the record. The request
takes its read data from a lookup of its own row in the same cycle, or from a
read port that lookups leave free. A request that has waited 8 cycles takes
its bank's read port (see `Stride predictor`_). The row is then written with:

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
becomes 0. A lookup that reads a row in the cycle in which training writes it
takes the written word, and a read-modify-write of one row in consecutive
cycles takes the previous result instead of the stale read.

Context training
----------------

Context training is write-only, from the fields in the LQ record. At the
record's context index it writes ``{conf', tag, 6'b000000, address}``, where
``conf'`` is min(confidence + 1, 3) if the recorded low bits equal
``address[10:3]``, and 0 otherwise. A lookup that reads a row in the cycle in
which training writes it takes the written word.

Sweep
=====

The macros power up with random contents. In the 128 cycles that follow the
end of the core reset, row r of every predictor bank is written with zero in
the r-th cycle. STATUS reports the sweep while it runs. Lookups predict
nothing during the sweep, and training requests made during it are discarded.
A swept row reads as tag 0 with confidence 0, so with a threshold of 0 a PC
whose tag bits are 0 predicts address 0. The buffer macros are not swept,
because no entry is FILLED before its fill has written its row.

Registers
=========

Configuration and counters are in the ``clk`` domain, and the port logic in
``clk_reg``. Addresses, access types, fields and reset values are in the
register map of the interface document, with the handshake and its timing.

- CTRL bit 0 enables prefetch. With it clear no lane predicts, and entries
  already allocated still probe, fill and complete. Bits 1 and 2 enable the
  stride and the context prediction.
- THRESH holds the confidence threshold of each predictor. A prediction is
  usable when its confidence is at least the threshold.
- STATUS bit 0 is set while the sweep runs. CONFIG returns ``ENTRIES``.

Every counter is 32 bits wide, wraps, and is not cleared by a read. A write
loads the written value, and the events of that cycle are not added. Each
counter adds the events of one cycle:

===========  ============  ================================================================
Counter      Cycle         Counts
===========  ============  ================================================================
LOOKUPS      D4            valid dispatch lanes
CONFLICTS    D4            lanes that lost their stride bank to a lower lane or to training
PREDICTIONS  D4            lanes with a usable prediction
ALLOCATIONS  D4            entries allocated
DROPS        D4            usable predictions whose group had no FREE entry
PROBES       S1            probes issued
FILLS        F1            valid fill lanes, with ``fill_ok`` set or clear
HITS         A2            completions with a hit
REPLAYS      A2            completions without a hit
INVALIDATES  I1            valid invalidate lanes, with ``inv_all`` counting as one
TRAIN_DROPS  T2 and later  training requests dropped by a full queue, in either predictor
===========  ============  ================================================================

Resets
======

Each domain has its own reset, active low at the pin and synchronized inside.
``rst_n`` passes through ``rfp_sync`` (two flops on ``clk``) and one more flop
that inverts it into ``rst``. ``rst_reg_n`` makes ``rst_reg`` the same way on
``clk_reg``. Every flop that has a reset takes it synchronously while the
reset is high, and a reset clears only its own domain.

Let t be the cycle at whose closing edge the synchronizer first samples
``rst_n`` low, and u the cycle at whose closing edge it first samples it high.
``rst`` is then high from cycle t+3 to cycle u+2, and every core register with
a reset is cleared at the edges ending those cycles. Inputs at the pins in
cycles t+3 to u+2 are ignored, and an input at the pins in cycle u+3 is taken.
The interface document gives what this means for transfers in flight.

Core reset
----------

``rst`` returns every entry to FREE, clears the LQ records' in-flight bits,
every stage valid bit of the D, S, F, A, I and T flows, the training queues,
the staged probe candidates, the allocation pointer, the probe turn bit (bank
0 first), the address history, the counters, and CTRL and THRESH to their
reset values. Data registers behind a valid bit, the predictor and buffer
macros and the held read-data register of the register port are not reset.
The sweep starts in the first cycle after ``rst`` falls. While ``rst`` is
high, the core side raises no acknowledge, so a register request waits and is
carried out after the reset ends.

Register-port reset
-------------------

``rst_reg`` returns the port state machine to IDLE and clears ``reg_ack`` and
the request level that crosses to the core. The held address, write data and
read data registers of the crossing are not reset, so a reset that meets a
transfer in flight cannot change data that the other side is about to load.
Configuration and counters are in the core domain and keep their values.

Minimum lengths
---------------

The pipelines set no length of their own, because every stage valid bit is
cleared at the first edge of ``rst``. The sweep runs after the reset and sets no length
either. The lengths come from the synchronizers and the handshake between the
domains.

``rst_n`` must be low for at least 24 cycles of ``clk`` (21.8 ns). The core
raises the acknowledge at the same edge at which it loads the held read data.
The register side can sample the acknowledge at the first ``clk_reg`` edge
after it rises, or at the second if the first sample resolves low, and it
loads ``reg_rdata`` two edges later. The held data must therefore stay
unchanged for 4 periods of ``clk_reg`` (20 ns, 22 core cycles) after the
acknowledge rises. A core reset that clears the acknowledge in that window
makes the core repeat the access, and reload the held data, at the earliest in
the first cycle after ``rst`` falls. The 22 cycles, one more for the
synchronizer's sampling of ``rst_n`` and one for the setup of ``reg_rdata``
make 24.

``rst_reg_n`` must be low for at least 4 cycles of ``clk_reg`` (20 ns). The
first edge of ``rst_reg`` drops the request level. The core sees it fall
within three core cycles (2.7 ns, less than one ``clk_reg`` period) and drops
the acknowledge, and the two-flop acknowledge synchronizer needs two more
``clk_reg`` edges to show it low. With ``rst_reg`` high for three edges, a new
request after the reset cannot take the acknowledge of the old one for its
own. One more cycle allows for the synchronizer's sampling of ``rst_reg_n``.

When both resets are asserted together, each clears its own domain as above
and they may end in either order. A request made after ``rst_reg`` ends while
``rst`` is still high waits for the core.

Floorplan
=========

Size
----

The size is counted as placed standard cells without fill, tap or decap
cells. At 80,000 cells, about 12,000 of them flops, the cells take about
10,200 um\ :sup:`2`, an average of 0.128 um\ :sup:`2` or 8.7 sites of
0.054 x 0.27 um. The macros take 4,775 um\ :sup:`2`:

======================  =====  ===========  ===================
Macro                   Count  Size (um)    Area (um\ :sup:`2`)
======================  =====  ===========  ===================
``fakeregfile_128x64``  12     8.36 x 33.6  3,370.8
``fakeregfile_64x64``   6      8.36 x 28.0  1,404.5
======================  =====  ===========  ===================

At the starting utilization of 62%, counted with cells and macros over the
core, the core needs (10,200 + 4,775) / 0.62 = 24,150 um\ :sup:`2`. A 2:1
outline of that area is 109.9 x 219.8 um, so the core is 110 x 220 um
(24,200 um\ :sup:`2`, 61.9% utilization). It holds 814 rows of 0.27 um with
2,037 sites each. The macros cover 19.7% of it.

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

Region heights follow from each unit's cell estimate at 62% over a 55 um
half width. At 64 entries the estimate is 87,000 cells:

===========  ======  ==========================  ===========
Region       Cells   Area at 62% (um\ :sup:`2`)  Height (um)
===========  ======  ==========================  ===========
west, north  17,000  3,500                       64
west, south  41,000  10,700 (with macros)        195
east         29,000  11,400 (with macros)        207
total        87,000  25,600
===========  ======  ==========================  ===========

The west half leaves 156 um below the dispatch region for 195 um of content,
so the entry array reaches into the south end of the east half. The total is
6% over the core, and ``ENTRIES`` is set from the first synthesis to bring the
count to 80,000, mostly out of the entry array. The estimate does not include
the physical line of each entry (42 flops an entry, 2,688 at 64 entries).

The twelve predictor macros stack to 403 um, so they need at least two
columns. Three columns of four, for example, take 25 um of the east half's
55 um width and leave about 17 um of logic between macros in a column, which
keeps the SRAM power spread for the grid.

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
AGU and completion of load pipe 0, 1 and 2, and within each bus in the
neighbor's pin order, which the pin-order table of the hand-off records. They
use M4 (0.048 um pitch) and M6 (0.064 um pitch). At 220 um the pins average
0.2 um apart, and split over the two layers each layer has a pin every
0.4 um, that is every 8th M4 track and every 6th M6 track. The north edge
carries the 75 register-port pins and the 37 clock, reset and scan pins.
Port registers are placed within a few microns of their pins.

Power
-----

Signals route on M2 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 and M6 straps over the rows and over every macro (reaching
the macros' M4 power pins), and an M8 and M9 mesh. The IR analysis feeds each
rail only at the SoC's bumps over the block, which are 16 um pads on a 50 um
pitch with VDD and VSS offset by half a pitch, and it has a feed point on
every M9 strap under each pad. The static drop is at most 3% of 0.63 V (18.9 mV) on each rail.

The SRAM power for analysis is 2.0 mW for each 128x64 and 1.2 mW for each
64x64, 31.2 mW in all (1.29 W/mm\ :sup:`2` over the core). The kit's macro
Liberty also charges 1.345 pJ on every edge of both clock pins, about 6 mW an
instance at 909 ps, so the flow and sign-off read a copy made at build time
with the internal power removed and the timing unchanged.

Clocking and timing
===================

Clocks
------

===========  ======  ==========================================================
Clock        Period  Use
===========  ======  ==========================================================
``clk``      909 ps  core, every west-edge port, both clock pins of every macro
``clk_reg``  5 ns    register port, asynchronous to ``clk``, about 150 sinks
===========  ======  ==========================================================

In ``shift`` both clocks come from one tester clock at 10 ns. Setup and hold
uncertainty are 25 ps and 8 ps in every mode. The timing corner for setup is
SS, 0.63 V, 100 C.

``clk`` is gated by ``rfp_clock_gate`` cells, the kit's ICG with its test
enable on ``scan_en``, for each predictor bank, each row group of the LQ
record, each entry's address register and the counters. The macro clock pins
join the register tree rather than a tree of their own. The tree holds the
skew at the port registers near the mean arrival, because the port budgets
count from there. ``clk_reg`` has its own small tree.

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
       shift, extension, completion register, 644 ps after the macro
A1     7-bit LQ-ID match over every entry and a 48-bit one-hot select
I1     42-bit compares behind a fan-out of ``ENTRIES`` on each invalidate bus
D2     macro read and the stride crossbar to the four lanes
S1     registered free-slot bits to the registered probe address
=====  =============================================================================================

Long paths are fixed in the RTL until placed timing at the slow corner, with
scan flops, clock gates, 5% OCV and the uncertainty, is within 5% of the
period.

Crossings
---------

Only the register port crosses between ``clk`` and ``clk_reg``. The request
level and the acknowledge cross through ``rfp_sync``, and the address, write
data and read data cross as held data qualified by them. Every path between
the two domains must settle within one core period (909 ps), so that held data
is stable before the synchronized qualifier can use it.

Scan
----

Every flop is a scan flop, in 16 chains balanced to within one flop and
stitched by placement after global placement, about 750 flops a chain at
12,000 flops. The ``clk_reg`` flops join one chain behind a lock-up latch,
the only place where a chain crosses domains. No chain ends on the first
stage of a synchronizer. ``scan_out`` is held low outside ``shift``.
