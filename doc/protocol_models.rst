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
store to the probed line is pending, and on a miss. A fill returns the physical line of the probed word. A translation
change moves every line to the other page and asserts ``inv_all``, and a fill that reaches the pins with ``inv_all`` or
later may carry the word of the new translation.

Message model
-------------

``entry_messages.m`` treats every event as one atomic step: dispatch with or without allocation (with its LQ-ID
kill), load flush, probe issue, cache read, fill with ``fill_ok`` set or clear, store invalidate, store write,
translation change with ``inv_all``, and AGU match with completion. Each entry has its own channel, which holds either
its probe or its fill, and fills are delivered in any order. A fill to an entry that is not PROBED or DEAD is an
error. Lines have two pages and two line offsets, so the page-offset compare before the fill and the full compare
after it give different results. A translation change can give a fill in flight the word of the new translation, as a
free choice.

The message model needs no counterpart of the rule that the match pipes take no F1 word while ``inv_all`` is in I1.
Its AGU step completes a load only from an entry that is FILLED at that step, and the translation change kills every
live entry in its own step. A load is therefore ordered wholly before or wholly after the change, and it never takes a
fill that arrives after the change. The hazard exists only where a load completes from a fill that reaches the pins
after its AGU address, which is the F1 bypass of the pipeline.

Pipeline model
--------------

``entry_pipeline.m`` has one rule per clock cycle, with every pin input of that cycle chosen freely. It contains the
D4 allocation and LQ-ID kill, the staged probe candidates and the S1 slot steering with the turn bit, the probe
output registers, the F1 and F2 fill registers, the I1 invalidate register with its kill vector, and the A1 and A2
stages of one load pipe. Every entry is updated by the next-state table of the specification. The only bypasses are
the ones that the specification states: the F1 tag taken into the A1 source, the F1 and F2 words selected in A2, and
the I1 kill bit registered at A1. The buffer macro is written at the edge ending F1 and read at the edge ending A1. A
read of a row that is written at the same edge returns an undefined word, and a hit on such a word is an error.

The A2 stage takes the F1 word of a pending fill only while ``inv_all`` is not in I1, as the RTL does. The translation
changes in the cycle in which ``inv_all`` is at the pins. A probe at the pins in a later cycle reads the line of the new
translation, and every fill with ``fill_ok`` set that reaches the pins in that cycle or later carries the new
translation's word. Each load records the translation of its AGU cycle, and a hit on a word of the other translation
fails the data check. A load whose fill reaches the pins one cycle after its AGU address, together with ``inv_all``,
therefore completes with the wrong word if A2 takes the F1 word. A cover shows that the model reaches this case.

The LQ IDs and the pages are scalarsets, so that states which differ only by a renaming of the LQ IDs or of the pages
are stored once. A register whose value can no longer change the outcome is undefined or set to a fixed value at the
edge that loads it, so that equivalent states merge. This applies to the following registers:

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
       cycle or earlier. The word is of the load's physical line under the translation of its AGU cycle.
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
       matching invalidate or ``inv_all`` reached the pins by cycle y. A fill at y + 1 hits only without ``inv_all``
       in that cycle.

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
* An AGU address at the pins in the cycle of ``inv_all`` uses the old translation. Its load replays either way,
  because the I1 kill bit is set in its A1.
* The pipeline model gives the new translation's word to every fill that reaches the pins with ``inv_all`` or later.
  Such a fill belongs to an entry allocated before the change, whose load expects the old word, so the new word is
  the case that can break the data check. A copy of the pipeline model in which each fill lane chooses freely
  between the two words found no error in the search (130,142 states on one thread in 310 s), but its liveness
  proof was not run.

Limits
------

The pipeline model leaves out the following, to stay within the time limit:

* Each bank holds one entry, so a bank never chooses between two WAIT candidates, and the entry-group pointer of
  the allocation is not modelled (the lowest FREE entry is taken).
* There is one load pipe, one invalidate lane and at most one fill at the pins in a cycle.
* Every prediction has the same line offset, and every invalidate carries the predicted line under the current
  translation. Other line offsets are covered by the message model. A store to another line would match no entry
  and no word in this model, and would only hold the store queue for a while, so it is left out.
* The store queue holds one store. Snoops behave like stores and are not modelled apart.
* Word addresses within a line, loads that cross their 8-byte word, and the shift and extension of the data are
  left out.

Results
-------

The runs below used four threads. The pipeline model spends about 15 s on the search and the rest on the liveness
proof, which Rumur runs on one thread after the search. A whole ``make model`` run, with generation and compilation,
takes under a minute and a half.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - Message model
     - 82,664
     - 900,792
     - 1 s
     - no error
   * - Pipeline model
     - 72,706
     - 3,518,038
     - 66 to 69 s
     - no error, liveness proved, both covers hit
   * - Pipeline model before the reductions above, without the translation change
     - 1,001,616
     - 82,134,816
     - 268 s for the search alone
     - no error, liveness not proved (1,506,645 constraints left at 300 s)

No counterexample to the protocol has been found. To confirm that the checks work, each model was run with one fault
put into a copy of it. Every faulty copy failed, with the message in the table below. The state count at a failure
varies from run to run on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Message
     - States
   * - Message model
     - PROBED with K goes to FREE instead of DEAD
     - a probed or dead entry has its probe or fill in flight
     - 85
   * - Pipeline model
     - PROBED with K goes to FREE instead of DEAD
     - a probed or dead entry has its probe or fill in flight
     - 1,332
   * - Pipeline model
     - the A2 free wins over the allocation of the same entry
     - allocation lost to a free of the entry in the same cycle
     - 887
   * - Pipeline model
     - I1 never kills a FILLED entry on a line match
     - hit on a word older than a store invalidated by the AGU cycle
     - 31,564
   * - Pipeline model
     - A2 does not take the F1 word of a pending fill
     - completion differs from the stated fill and invalidate outcome
     - 6,536
   * - Pipeline model
     - A2 takes the F1 word while ``inv_all`` is in I1, and a fill at y + 1 is expected to hit with ``inv_all``
     - hit on a word of another line
     - 12,449
   * - Pipeline model
     - A2 takes the F1 word while ``inv_all`` is in I1
     - hit on a word of another line
     - 6,692
   * - Pipeline model
     - a fill at y + 1 is expected to hit with ``inv_all``
     - completion differs from the stated fill and invalidate outcome
     - 9,651
   * - Pipeline model
     - a DEAD entry stays DEAD on a fill with ``fill_ok`` clear
     - a probed or dead entry has its probe or fill in flight
     - 8,452
   * - Pipeline model without the invariant
     - a DEAD entry stays DEAD on a fill with ``fill_ok`` clear
     - liveness property "every entry can be freed" violated (after 146 s)
     - 79,798

The first of the three ``inv_all`` faults is the rule of the RTL before R17 of the design review (*Design review*).
Its trace takes seven cycles. A dispatch allocates entry 0, the probe issues and reaches the pins in the cycle of the
AGU address (y), and in cycle y + 1 the fill with ``fill_ok`` set and ``inv_all`` reach the pins together. The fill
carries the word of the new translation, A2 takes it from F1 in cycle y + 2, and the data check fails because the load
used the old translation.

The PROBED, I1, F1 word and DEAD faults were also put into the pipeline model before the reductions, without the
translation change, and each failed with the same message.
