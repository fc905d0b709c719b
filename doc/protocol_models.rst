Protocol models
===============

The entry protocol (allocation, probe, fill, invalidate, AGU match and LQ-ID reuse) is checked in two Murphi models
in ``models/protocol``. ``make model`` generates each verifier with Rumur, compiles it with ``-O2 -mcx16``, and runs
it on four threads (``MODEL_THREADS``) with a limit of five minutes (``MODEL_LIMIT``). A run fails when a check
fails, a cover is not reached or the limit is reached. The logs are written to ``MODEL_BUILD``, which defaults to
``build/model``. The target is not part of CI.

Both models have two entries and two LQ IDs, which is the smallest size at which an allocation, a late fill and an
LQ-ID reuse can meet on one entry. The cache and store queue follow the interface rules of the specification. A store
sends its invalidate when its address is generated and writes the cache later. The cache clears ``fill_ok`` while a
store to the probed line is pending, and on a miss. A fill returns the physical line of the probed word.

Message model
-------------

``entry_messages.m`` treats every event as one atomic step: dispatch with or without allocation (with its LQ-ID
kill), load flush, probe issue, cache read, fill with ``fill_ok`` set or clear, store invalidate, store write,
translation change with ``inv_all``, and AGU match with completion. Each entry has its own channel, which holds either
its probe or its fill, and fills are delivered in any order. A fill to an entry that is not PROBED or DEAD is an
error. Lines have two pages and two line offsets, so the page-offset compare before the fill and the full compare
after it give different results.

Pipeline model
--------------

``entry_pipeline.m`` has one rule per clock cycle, with every pin input of that cycle chosen freely. It contains the
D4 allocation and LQ-ID kill, the staged probe candidates and the S1 slot steering with the turn bit, the probe
output registers, the F1 and F2 fill registers, the I1 invalidate register with its kill vector, and the A1 and A2
stages of one load pipe. Every entry is updated by the next-state table of the specification. The only bypasses are
the ones that the specification states: the F1 tag taken into the A1 source, the F1 and F2 words selected in A2, and
the I1 kill bit registered at A1. The buffer macro is written at the edge ending F1 and read at the edge ending A1. A
read of a row that is written at the same edge returns an undefined word, and a hit on such a word is an error.

The LQ IDs are a scalarset, so that states which differ only by a renaming of the LQ IDs are stored once. A register
whose value can no longer change the outcome is undefined or set to a fixed value at the edge that loads it, so that
equivalent states merge. This applies to the following registers:

* A staged probe candidate is cleared when its entry leaves WAIT.
* The registered free-slot count is limited to the number of staged candidates, and the slot input is limited to
  the number of WAIT entries.
* The F2 copy is held only when the load in A2 takes the F2 bypass.
* The AGU offset is held only while the load has a live entry. The A2 word source, owner and offset are held only
  when the address equals the prediction and the entry was not killed in A1, since otherwise the load misses.

None of these removes a behaviour, because a merged register is not read again before it is reloaded.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A fill only lands in the owner that sent its probe (a ghost owner bit travels with the probe and fill). At
       most one live entry matches an LQ ID.
   * - Data
     - A hit never returns a word older than a store to its line whose invalidate reached the pins in the AGU
       cycle or earlier. The word is of the load's physical line.
   * - Unexpected message
     - A fill to a FREE, WAIT or FILLED entry, and a probe of an entry whose fill is still due, are errors.
   * - Allocation beside an A2 free
     - Pipeline model only. An entry allocated in D4 is WAIT with the new LQ ID at the next edge, also when A2 frees
       the same entry in that cycle. A cover shows that an entry killed at the end of A1 is allocated in the cycle of
       its A2 free.
   * - No lost entry
     - Every PROBED or DEAD entry has its probe or fill in flight, and from every reachable state each entry can
       reach FREE (Rumur liveness).
   * - Fill and invalidate offsets
     - Pipeline model only. With the fill at the pins in cycle x and the AGU address in cycle y, the load hits
       exactly when x is at most y + 1, the fill has ``fill_ok`` set, the address matches the prediction and no
       matching invalidate reached the pins by cycle y.

One completion for each AGU address follows from the fixed A pipeline and is not checked separately.

Decisions made in the models
----------------------------

The models rest on the following readings of the specification:

* A load sends its AGU address no earlier than the cycle in which its dispatch is in D4.
* An LQ ID is dispatched again only after the AGU of its previous load has left A2.
* The free at A2 applies only to a live entry. An entry that was killed at the end of A1 is FREE in A2 and may be
  allocated in that cycle, and the allocation then takes effect. The RTL must not let the A2 free override it, and
  the pipeline model checks this case.
* An entry that A2 frees while the probe stage issues it becomes DEAD (P with K).

Limits
------

The pipeline model leaves out the following, to stay within the time limit:

* Each bank holds one entry, so a bank never chooses between two WAIT candidates, and the entry-group pointer of
  the allocation is not modelled (the lowest FREE entry is taken).
* There is one load pipe, one invalidate lane and at most one fill at the pins in a cycle.
* Every prediction has the same line offset, and every invalidate carries the predicted line on page 0. The
  translation does not change. Pages and other line offsets are covered by the message model. A store to another
  line would match no entry and no word in this model, and would only hold the store queue for a while, so it is
  left out.
* The store queue holds one store. Snoops behave like stores and are not modelled apart.
* Word addresses within a line, loads that cross their 8-byte word, and the shift and extension of the data are
  left out.

The pipeline model predates R17 of the design review (*Design review*). Its A2 still takes the F1 word while
``inv_all`` is in I1, so its offset check expects a hit where the RTL replays. The translation does not change in
this model and the message model has no pipeline, so neither model covers R17.

Results
-------

The runs below used four threads. The pipeline model spends about 10 s on the search and the rest on the liveness
proof, which Rumur runs on one thread after the search. A whole ``make model`` run, with generation and compilation,
takes under a minute.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - Message model
     - 77,288
     - 768,976
     - 1 s
     - no error
   * - Pipeline model
     - 48,958
     - 2,338,686
     - 39 to 41 s
     - no error, liveness proved
   * - Pipeline model before the reductions above
     - 1,001,616
     - 82,134,816
     - 268 s for the search alone
     - no error, liveness not proved (1,506,645 constraints left at 300 s)

No counterexample to the protocol has been found. To confirm that the checks work, each model was run with one fault
put into a copy of it. Every faulty copy failed, with the message in the table below.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Message
     - States
   * - Message model
     - PROBED with K goes to FREE instead of DEAD
     - a probed or dead entry has its probe or fill in flight
     - 121
   * - Pipeline model
     - PROBED with K goes to FREE instead of DEAD
     - a probed or dead entry has its probe or fill in flight
     - 1,276
   * - Pipeline model
     - the A2 free wins over the allocation of the same entry
     - allocation lost to a free of the entry in the same cycle
     - 648
   * - Pipeline model
     - I1 never kills a FILLED entry
     - hit on a word older than a store invalidated by the AGU cycle
     - 30,220
   * - Pipeline model
     - A2 does not take the F1 word of a pending fill
     - completion differs from the stated fill and invalidate outcome
     - 13,141
   * - Pipeline model
     - a DEAD entry stays DEAD on a fill with ``fill_ok`` clear
     - a probed or dead entry has its probe or fill in flight
     - 6,331
   * - Pipeline model without the invariant
     - a DEAD entry stays DEAD on a fill with ``fill_ok`` clear
     - liveness property "every entry can be freed" violated (after 103 s)
     - 53,866

The PROBED, I1, F1 word and DEAD faults were also put into the pipeline model before the reductions, and each failed
with the same message.
