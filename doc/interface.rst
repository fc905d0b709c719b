=============
rfp interface
=============

The ``rfp`` block talks to the load-store unit and the data cache over buses
on its west edge, all synchronous to ``clk``, and to the core's configuration
bus over a request and acknowledge register port on its north edge, in
``clk_reg``. No west-edge bus has back-pressure. Every transfer is taken in
the cycle in which its valid bit is at the pins, and the unit's answers come at
fixed distances from it, except fills, which the cache returns when it has
them.

A cycle is named by the value at the pins during it, and that value is
captured at the rising edge of ``clk`` that ends the cycle. Each lane of a bus
has its own bits of one vector port: lane i of a field w bits wide is
``[w*i +: w]``, lane 0 in the low bits. The mechanisms behind the outcomes
below are described in the specification (*Register-file prefetch unit*).

Ports
=====

The budget is the delay outside the block, as an input or output delay
against the port's clock (the requirements, I/O delays). The scan ports have
budgets of 40% of the period in both modes, the project's own. Every port has a ``BUFx4_ASAP7_75t_L`` driver and a
2 fF load.

===================  =====  ===  =======  ======  ==================================================
Port                 Width  Dir  Clock    Budget  Meaning
===================  =====  ===  =======  ======  ==================================================
``clk``              1      in                    core clock, 909 ps
``clk_reg``          1      in                    register-port clock, 5 ns, asynchronous to ``clk``
``rst_n``            1      in   async            core reset, active low
``rst_reg_n``        1      in   async            register-port reset, active low
``scan_en``          1      in            shift   scan enable, 1 throughout ``shift``, 0 in ``func``
``scan_in``          16     in            shift   scan chain inputs
``scan_out``         16     out           shift   scan chain outputs, 0 outside ``shift``
``disp_valid``       4      in   clk      500 ps  dispatch lane valid
``disp_pc``          192    in   clk      500 ps  48-bit PC of the load on each lane
``disp_lqid``        28     in   clk      500 ps  7-bit LQ ID on each lane
``agu_valid``        3      in   clk      410 ps  AGU address valid, one bit for each load pipe
``agu_lqid``         21     in   clk      410 ps  7-bit LQ ID on each pipe
``agu_addr``         144    in   clk      410 ps  48-bit virtual byte address on each pipe
``agu_size``         6      in   clk      410 ps  load size on each pipe: 0, 1, 2, 3 for 1, 2, 4, 8
                                                  bytes
``agu_signed``       3      in   clk      410 ps  sign-extend a load shorter than 8 bytes
``inv_valid``        3      in   clk      360 ps  invalidate lane valid
``inv_line``         126    in   clk      360 ps  42-bit physical line address on each lane
``inv_all``          1      in   clk      360 ps  kill every live entry (translation change)
``probe_slot_free``  3      in   clk      360 ps  load-port slots 0 to 2 free for probes two cycles
                                                  later
``probe_valid``      2      out  clk      410 ps  probe lane valid, lane k carries bank k entries
                                                  only
``probe_slot``       4      out  clk      410 ps  2-bit slot number, 0 to 2, on each lane
``probe_addr``       96     out  clk      410 ps  48-bit predicted byte address on each lane
``probe_tag``        14     out  clk      410 ps  7-bit entry number on each lane
``fill_valid``       2      in   clk      360 ps  fill lane valid, lane k answers probe lane k
``fill_ok``          2      in   clk      360 ps  the fill carries current data
``fill_tag``         14     in   clk      360 ps  7-bit ``probe_tag`` of the probe answered
``fill_data``        128    in   clk      360 ps  aligned 8-byte word that holds the probe address
``fill_line``        84     in   clk      360 ps  42-bit physical line of the probed word on each
                                                  lane
``cmpl_valid``       3      out  clk      455 ps  completion valid, one bit for each load pipe
``cmpl_hit``         3      out  clk      455 ps  the load completes from the buffer, else it
                                                  replays
``cmpl_lqid``        21     out  clk      455 ps  LQ ID of the completed load
``cmpl_data``        192    out  clk      455 ps  64-bit register value of a completion, 0 when
                                                  ``cmpl_hit`` is clear
``reg_req``          1      in   clk_reg  2 ns    register request
``reg_write``        1      in   clk_reg  2 ns    1 for a write, 0 for a read
``reg_addr``         8      in   clk_reg  2 ns    register word address
``reg_wdata``        32     in   clk_reg  2 ns    write data
``reg_ack``          1      out  clk_reg  2 ns    acknowledge
``reg_rdata``        32     out  clk_reg  2 ns    read data, valid while ``reg_ack`` is high
===================  =====  ===  =======  ======  ==================================================

Transfers
=========

Dispatch
--------

Each lane with ``disp_valid`` set in a cycle dispatches one load, with its PC
and LQ ID. The unit looks it up and may allocate an entry for it. Nothing is
returned at the dispatch port.

AGU address and completion
--------------------------

An AGU address on load pipe p in cycle y is answered by exactly one
completion on pipe p in cycle y+3, with ``cmpl_valid`` set and ``cmpl_lqid``
equal to ``agu_lqid``. ``cmpl_valid`` is clear in every other cycle. With
``cmpl_hit`` set, ``cmpl_data`` is the final register value: the bytes of the
load taken from the buffered word, shifted down by ``agu_addr[2:0]`` bytes and
zero- or sign-extended to 64 bits. With ``cmpl_hit`` clear the load must
replay through the cache, and ``cmpl_data`` is 0.

A load hits when the live entry of its LQ ID has the same word address
(``addr[47:3]``), the load does not cross its 8-byte word, the entry was not
killed by an invalidate that reached the pins in cycle y or earlier, and the
fill of the entry with ``fill_ok`` set reached the pins in cycle y or earlier,
or in cycle y+1 without ``inv_all``. A load whose bytes cross its 8-byte word
(``agu_addr[2:0]`` plus the size exceeds 8) always replays. An AGU address
whose LQ ID has no live entry one cycle after it was at the pins completes
without a hit. Every AGU address frees the entry that it matched, whatever
the outcome, so a repeated AGU address of a load finds no entry when it
reaches the pins two or more cycles after the one that matched. One cycle
after, it matches the same entry.

Probe and fill
--------------

Bit s of ``probe_slot_free`` in cycle t offers load-port slot s for a probe at
the pins in cycle t+2. The unit sends a probe in slot s in cycle t+2 only if
bit s was set in cycle t, and two probes of one cycle use different slots.
Probe lane k carries only entries of bank k (even tags on lane 0, odd tags on
lane 1). A load dispatched in cycle d has its probe at the pins in cycle d+7
at the earliest, and each bank probes its waiting entries in the order that
the staging rule of the specification (*Probe*) gives.

Every probe is answered by exactly one fill on the fill lane of the same
number, with ``fill_tag`` equal to ``probe_tag``, in a later cycle. There is
no upper bound on the delay, and fills may return in any order. A fill with
``fill_ok`` set carries in ``fill_data`` the aligned 8-byte word that holds
``probe_addr`` and in ``fill_line`` its physical line. ``fill_ok`` is clear
when the cache has no current data (a miss, or a pending store to the line),
and the unit then ignores ``fill_data`` and ``fill_line``.

Invalidate
----------

Each valid invalidate lane carries a physical line address from a store or a
snoop. It kills a live entry that may hold the line: a filled entry whose
physical line is equal, or an entry not yet filled whose predicted address has
the same line bits within the page (``inv_line[5:0]`` equal to ``addr[11:6]``).
``inv_all`` kills every live entry.

Rules for the neighbor
======================

The unit relies on the following. A breach is outside this specification,
and the outcome is undefined.

#. An LQ ID appears at most once among the valid dispatch lanes of a cycle,
   and the low two bits of those LQ IDs differ (as those of up to four
   consecutive LQ IDs do), and at most once among the valid AGU pipes of a
   cycle.
#. A load's AGU address reaches the pins no earlier than four cycles after its
   dispatch, the cycle in which the dispatch is in D4.
#. An LQ ID is not dispatched again while its previous load can still send an
   AGU address, that is, only after that load has retired or been flushed.
   The new dispatch reaches the pins no earlier than the cycle in which the
   previous load's last AGU address was at the pins.
#. Every probe gets exactly one fill, on the fill lane of the same number,
   with the probe's tag, in a later cycle. No fill is sent without a probe.
#. If bit s of ``probe_slot_free`` is set in cycle t, the cache accepts a
   probe in slot s in cycle t+2.
#. A store sends its invalidate when its address is generated, before it
   writes the cache.
#. The cache clears ``fill_ok`` whenever a store to the probed physical line
   has sent its invalidate and has not yet written the cache when the fill
   data is read.
#. Invalidates and fills carry physical lines, and snoops are sent as
   invalidates.
#. ``inv_all`` is asserted in the cycle in which a translation changes:
   probes at the pins after that cycle read the new translation, and AGU
   addresses after it use it. A fill that reaches the pins in the cycle of
   that ``inv_all`` or later may carry the word of the new translation, and an
   earlier fill carries the word of the old one.
#. Every completion is accepted. A completion without a hit is replayed
   through the cache.
#. The fills of probes sent before a core reset reach the pins within 128
   cycles after ``rst_n`` rises, or are not sent.

Where requests meet
===================

In the tables below, y is the cycle of the load's AGU address at the pins and
x the cycle of the other request at the pins. Unless a row says otherwise,
the load's entry is PROBED with equal word addresses, the load does not cross
its word, and ``fill_ok`` is set.

Fill against AGU address
------------------------

==========  =======  ===============================================================================
x - y       Outcome  Path
==========  =======  ===============================================================================
-2 or less  hit      the entry is FILLED before A1, the word comes from the buffer
-1          hit      as above, the buffer write precedes the read by one edge
0           hit      the fill is in F1 during A1, the word comes from the F2 register
+1          hit      the fill is in F1 during A2, the word comes from the F1 register
+2 or more  replay   A2 frees the entry while its probe is out, so it becomes DEAD, and the fill
                     frees it
==========  =======  ===============================================================================

With ``fill_ok`` clear the load replays at every offset, and the fill frees
the entry. An entry that is still WAIT when the AGU address reaches A1 always
replays. It becomes FREE, or DEAD if its probe issues before the end of A2.

Invalidate against AGU address
------------------------------

For an invalidate that matches the entry (by the rules in `Invalidate`_) or
``inv_all``:

==========  ==========  ============================================================================
x - y       Outcome     Path
==========  ==========  ============================================================================
-2 or less  replay      the entry is killed before A1, so the load finds no live entry
-1          replay      as above
0           replay      the kill in I1 meets A1, and the registered kill bit stops the hit
+1          unaffected  the kill in I1 meets A2, the load completes as if there were no invalidate,
                        and the entry is freed (with ``inv_all``, only if the fill reached the pins
                        in cycle y or earlier)
+1          replay      ``inv_all`` with the fill at y+1, because A2 takes no F1 word while
                        ``inv_all`` is in I1
+2 or more  unaffected  the entry was already freed by the load
==========  ==========  ============================================================================

With ``inv_all`` at +1, a fill at y+1 may carry the word of the new
translation (rule 9), which the load, ordered before the change, must not
see. A lane invalidate at +1 needs no replay, because rules 6 and 7 keep the
store's data out of the fill. A load that completes with a hit before the
invalidate is ordered before the store that sent it. An older store whose
address is generated after the load is caught by the load queue's own
ordering check, as for a load served by the cache.

Invalidate against fill
-----------------------

Here x is the invalidate and f the fill of the same entry. Whether the
invalidate matches depends on the entry's state in I1, the cycle x+1.

==========  ===========================  ===========================================================
x - f       Compared with                Result
==========  ===========================  ===========================================================
-1 or less  line bits in the page        PROBED becomes DEAD, and the fill frees it
0           line bits in the page        the kill and the fill meet in one edge, and the entry is
                                         freed. A load whose AGU address was at the pins in cycle
                                         f-1 and takes the F1 word replays after ``inv_all`` and
                                         hits after a lane invalidate
+1 or more  physical line from the fill  a match frees the FILLED entry
==========  ===========================  ===========================================================

Invalidate against allocation
-----------------------------

An invalidate is compared only with entries live at the start of I1, so it
never kills an entry allocated at the end of that cycle or later. Such an
entry's data is kept current by rules 6 and 7, because its probe reads the
cache after the store's invalidate was sent. An invalidate that meets the
probe issue of a WAIT entry in the same edge makes it DEAD, and its fill then
frees it.

LQ-ID reuse at dispatch
-----------------------

A dispatch of LQ ID q in cycle d kills, at the end of cycle d+4, the live
entry that still holds q (it becomes FREE, or DEAD if its probe is out),
whether or not the new load allocates. By rules 2 and 3 such an entry belongs
to a load that was flushed before it sent its AGU address. A new entry for q
is allocated at the same edge and is not killed by it, and the new load's AGU
address, at the pins from cycle d+4, is matched against it.

Allocation and a full buffer
----------------------------

The lanes with a usable prediction in a cycle are packed in lane order and
handed to entry groups (entry number modulo 4) from a pointer that advances
by their number each cycle. Each group allocates its lowest-numbered FREE
entry. A group without a FREE entry drops the prediction and counts it in
DROPS, even when other groups have FREE entries. Dispatch never stalls.

Probe slots
-----------

When both banks have a candidate and one slot is free, the banks take it in
turn, starting with bank 0 after a core reset. The turn flips only in cycles
that use it. With two or more free slots, lane 0 takes the lowest free slot
and lane 1 the next. A bank with the only candidate takes the lowest free
slot, on lane 1 as well. ``probe_slot``, ``probe_addr`` and ``probe_tag``
mean something only with ``probe_valid``.

From release 1.2, CTRL bit 3 selects single-probe mode, in which at most one
probe is at the pins in a cycle. When both banks have a staged candidate (see
the specification, *Probe*) and at least one slot is free, the banks take the lowest free slot in turn, as with one
free slot, and the turn flips. A bank with the only candidate still takes the
lowest free slot. A write of the bit whose access edge ends cycle t governs the
probes at the pins from cycle t+2 on, which are those that the free-slot bits
of cycle t offer slots for. The turn is not reset by the write. The rules for
the neighbor below hold unchanged in both modes: the cache must still accept a
probe in every slot that it offers, so it cannot give an offered slot to a
demand load because the mode is set. A cache that wants fewer probes offers
fewer slots.

Bank conflicts
--------------

==================================================  ================================================
Resource                                            Outcome
==================================================  ================================================
stride bank (``pc[4:2]``)                           the lowest lane wins, the others have no stride
                                                    prediction and are counted in CONFLICTS
stride bank and training                            a starved training request takes the read
                                                    port unless the lane reads its row, and the
                                                    lane has no stride prediction and is counted
context bank                                        the lowest lane wins, the others have no context
                                                    prediction
predictor row read and training write in one cycle  the lookup takes the written word
buffer bank                                         at most one fill a bank a cycle by the lane
                                                    rule, and each load pipe reads its own copy, so
                                                    loads never conflict
fill in F1 during the load's A1                     the load takes the fill word from the F2
                                                    register
==================================================  ================================================

Full training queue
-------------------

A training request that its bank's queue cannot take, by the admission rule
of the specification (*Training*), is dropped and counted in TRAIN_DROPS, and
so is every training request during the sweep. The requests of one cycle are
taken in load-pipe order, so the highest pipes are dropped first. Lookups and
completions are not affected.

Counter write and count
-----------------------

Each counter counts its events in the cycle that the specification gives
(*Registers*) and adds them at the edge that ends the next cycle. With the
core's access at edge a, a read returns every event of the cycles that end at
edge a-2 or earlier. A write loads exactly the written value at edge a. The
events of the cycle that ends at edge a-1 are lost, and those of the cycles
that end at edge a and later are added to the written value.

Register port
=============

Handshake
---------

The port uses a four-phase handshake in ``clk_reg``:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all of them stable while ``reg_req`` is high.
#. The unit raises ``reg_ack``, and ``reg_rdata`` is valid from then until
   ``reg_ack`` falls.
#. The requester lowers ``reg_req``.
#. The unit lowers ``reg_ack``. The next request may start in the cycle after
   ``reg_ack`` is seen low.

The unit takes a request at the ``clk_reg`` edge that first samples
``reg_req`` high while it is idle and the acknowledge of the previous request
is low. With both domains out of reset, ``reg_ack`` rises at the third
``clk_reg`` edge after that edge, and falls at the third edge after the edge
that first samples ``reg_req`` low. A requester that answers at the next edge
completes a transfer in 8 ``clk_reg`` cycles (40 ns).

The core reads or writes the register at its access edge, the third ``clk``
edge after the edge that takes the request, or the fourth when the first
``clk`` edge comes too soon after it to sample the new request. A write's new
value applies from the cycle after the access edge. ``reg_rdata`` holds the
register's value from just before the access edge, so after a write it holds
the old value.

Register map
------------

Addresses are word addresses. Other addresses read 0, and writes to them and
to read-only registers are ignored. Reset values apply at the core reset.

====  ===========  ======  ===========  ============================================================
Addr  Name         Access  Reset        Fields
====  ===========  ======  ===========  ============================================================
0x00  CTRL         RW      0x7          [0] prefetch enable, [1] stride enable, [2] context enable,
                                        [3] single-probe mode (from release 1.2, reads 0 in 1.1)
0x01  THRESH       RW      0x0302       [1:0] stride confidence threshold, [9:8] context confidence
                                        threshold
0x02  STATUS       RO      none         [0] sweep in progress
0x03  CONFIG       RO      ``ENTRIES``  [7:0] number of entries
0x10  LOOKUPS      RW      0            valid dispatch lanes
0x11  CONFLICTS    RW      0            lookups that lost their stride bank
0x12  PREDICTIONS  RW      0            lanes with a usable prediction
0x13  ALLOCATIONS  RW      0            entries allocated
0x14  DROPS        RW      0            predictions dropped for want of a FREE entry
0x15  PROBES       RW      0            probes issued
0x16  FILLS        RW      0            fills received, with ``fill_ok`` set or clear
0x17  HITS         RW      0            completions with ``cmpl_hit`` set
0x18  REPLAYS      RW      0            completions with ``cmpl_hit`` clear
0x19  INVALIDATES  RW      0            valid invalidate lanes, plus one for ``inv_all``
0x1A  TRAIN_DROPS  RW      0            training requests dropped, in each predictor
====  ===========  ======  ===========  ============================================================

Counters are 32 bits wide, wrap, and are not cleared by a read. The unused
bits of the other registers read 0 and are ignored on a write. They are
reserved and must be written as 0, because a later release may give them a
function, as release 1.2 does to CTRL bit 3: software written for 1.1 that
writes ones to the unused bits of CTRL selects single-probe mode on 1.2.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Each reset
must last at least the minimum length that the specification gives
(*Resets*). With t and u the cycles in which the core synchronizer first
samples ``rst_n`` low and high, as defined there, the core is in reset from
cycle t+3 to cycle u+2.

At power-up every register holds an unknown value. Both resets must start
together, and ``rst_n`` must stay low until the register-port reset has acted,
at least four ``clk_reg`` cycles (20 ns) after ``rst_reg_n`` falls. A request
that the register port's power-up state holds is otherwise carried out by the
core when its reset ends, with held address and data that nobody wrote, as the
first case of the table in `Register access across a reset`_ says.

Core reset and the west edge
----------------------------

=================================  =================================================================
Transfer                           Outcome
=================================  =================================================================
AGU address in cycle t or earlier  completes normally three cycles later
AGU address in cycles t+1 to u+2   no completion
AGU address in cycle u+3 or later  completes normally, without a hit until entries are allocated
                                   again
probe                              probes at the pins up to cycle t+3 are valid and expect fills,
                                   and no probe appears from cycle t+4 until after the sweep
fill                               ignored in cycles t+3 to u+2, and ignored afterwards while its
                                   entry is FREE (rule 11)
dispatch, invalidate               ignored in cycles t+3 to u+2, and loads dispatched before the
                                   reset are forgotten
lookup after the reset             a dispatch at the pins in cycles u+3 to u+129 has its D1 in the
                                   sweep and predicts nothing
=================================  =================================================================

Register access across a reset
------------------------------

Here the access edge is the core's access of the interrupted request (see
`Handshake`_). The request level falls at the first ``clk_reg`` edge that
samples ``reg_req`` low after ``reg_ack`` has risen, or at the first edge of
``rst_reg``, and the core sees it two or three ``clk`` edges later.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - core reset before the access edge
     - The access is carried out at the edge that ends the first cycle with
       ``rst`` low, and a read returns the value after the reset.
   * - core reset after the access edge
     - The transfer completes. A read returns the value from before the
       reset or the one after it, never a mixture. If the core still sees
       the request level when ``rst`` falls, the access is carried out again
       at the edge that ends the first cycle with ``rst`` low, and a written
       register keeps the written value. Otherwise it holds its reset value.
   * - register-port reset in any phase
     - ``reg_ack`` is 0 from the first edge of ``rst_reg``, and the transfer
       is abandoned without read data. A write takes effect only if its
       access edge came before the core saw the request level fall.
   * - ``reg_req`` still high when ``rst_reg`` ends
     - taken as a new request once the acknowledge of the old one is low
   * - request in the first cycle after either reset ends
     - carried out normally
