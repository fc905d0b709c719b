Protocol models
===============

The entry protocol (allocation, probe, fill, invalidate, AGU match and LQ-ID reuse) is checked in two Murphi models
in ``models/protocol``. ``make model`` generates each verifier with Rumur, compiles it with ``-O2 -mcx16``, and runs
it with a limit of five minutes. A run fails when a check fails or the limit is reached. The verifiers and logs are
written to ``$(BUILD)``, which defaults to ``build/model``. The target is not part of CI.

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
  allocated in that cycle, and the allocation then takes effect. The RTL must not let the A2 free override it.
* An entry that A2 frees while the probe stage issues it becomes DEAD (P with K).

Limits
------

The pipeline model leaves out the following, to stay within the time limit:

* Each bank holds one entry, so a bank never chooses between two WAIT candidates, and the entry-group pointer of
  the allocation is not modelled (the lowest FREE entry is taken).
* There is one load pipe, one invalidate lane and at most one fill at the pins in a cycle.
* Every prediction has the same line offset, invalidates carry page 0 only and the translation does not change.
  These cases are covered by the message model.
* The store queue holds one store. Snoops behave like stores and are not modelled apart.
* Word addresses within a line, loads that cross their 8-byte word, and the shift and extension of the data are
  left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (4 threads)
     - Result
   * - Message model
     - 77,288
     - 768,976
     - 1 s
     - no error
   * - Pipeline model
     - about 1,000,000
     - about 20,600,000
     - over 300 s
     - time limit reached

The pipeline model explored its whole state space in about 280 s without a failed assertion or invariant, but the
liveness step that follows had proved only about 20,000 of 1,500,000 constraints when the limit was reached. Its
``make model`` run therefore fails, and the no-lost-entry check of the pipeline model is open. The liveness property
must be taken out of this model, or the model cut further, before the run can pass.

No counterexample to the protocol has been found. To confirm that the checks work, the message model was run with
PROBED plus K going to FREE instead of DEAD. It failed within a second on the trace: allocate entry 1, probe it, the
cache misses, a store to the same line offset kills the entry, and the late fill reaches a FREE entry.
