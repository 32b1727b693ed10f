Protocol model
==============

The miss-handling protocol of Hohoe-PTW, between the miss queue, the walkers, the
fill unit and the invalidation engine, is checked by two Murphi models in
``model/protocol``. ``messages.m`` treats each unit as a state machine that
exchanges messages, with free delays between the units, so it checks that the
protocol does not depend on a timing the specification does not promise. ``pipeline.m``
follows the lookup pipeline one core_clk edge at a time, so it checks the
timing that the specification does promise, in which the decisions of the fourth edge
are taken on the queue state before that edge while walks end, replays are
granted and entries drain at the same edge. Both are run by ``make model`` with Rumur, the
Debian package ``rumur``, outside CI.

Size
----

Both models are built at the smallest size at which requests collide. The
three pages give two pages that merge and share a 64 KB leaf, and one page that
never merges with them.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - model
   * - L1 ports
     - 4
     - 2, with queue shares of 2 and 1
   * - walkers
     - WALKERS (16)
     - 2
   * - miss-queue entries
     - 2 x WALKERS
     - 3
   * - contexts
     - 16
     - 2
   * - pages
     - 2^36
     - 3, pages 0 and 1 in one 64 KB block, page 2 in another
   * - TLB
     - 3 classes, 2 ways, 256 sets
     - 4 KB and 64 KB classes, 1 way, 2 sets
   * - walk cache (pipeline model)
     - 2 ways, 128 sets
     - 1 entry for each context
   * - page-table levels
     - 1 to 4
     - a directory level and a leaf level (one level in the message model)
   * - requests in one run
     - unbounded
     - 3, or 2 with an invalidation
   * - invalidations in one run
     - unbounded
     - 0, or 1

The port shares add up to the queue size, as the four shares of
2 x WALKERS / 4 do in the block, so the queue never overflows and no stall is added for
it. Contexts, walkers and queue entries are scalarsets, so states that differ
only by their numbering are explored once. Fields that have no meaning in a
state (the request of a free entry, the page of an idle walker) are left
undefined, so that they do not split states.

The requests, the page contents and the software are free. An L1 port sends a
request when it has a free tag, a walker's read returns a table line, a 4 KB
leaf, a 64 KB leaf (pages 0 and 1 only) or an invalid entry or bus error, and
software may rewrite one context's tables, disabled or not, then write
INVALIDATE and, after the acknowledge, enable the context again. Each
context has a page-table generation that software increments when it rewrites
the tables, and every walk, TLB entry, walk-cache entry and answer carries the
generation that it was read from.

Message model
-------------

``messages.m`` holds the miss queue with its record of each walker, the
walkers, the fill unit, the TLB, the invalidation engine, the L1 ports and
software. Every rule is one step of one unit. A lookup reads the TLB and the
context's enable when it is granted, and its result travels to the queue in an
in-order pipe of three places, where the queue takes it at a later step (the
fourth edge). The messages and the states that expect them are listed below.
A message that arrives in any other state stops the run with an error.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - expected in
   * - lookup result (hit, miss, disabled)
     - pipeline, queue
     - any queue state, in order
   * - replay result
     - pipeline, queue
     - the entry replaying. An entry answered meanwhile drops it and releases the held walker
   * - merge
     - queue, walker
     - a walk that has not ended
   * - leaf
     - walker, fill unit
     - an empty fill unit. A walker with a leaf waits for it
   * - marks cleared
     - queue, invalidation engine
     - a sweep or its end, after walks were marked
   * - INVALIDATE, acknowledge
     - software, invalidation engine
     - an idle engine, and a software write waiting for it

Walk starts, leaf capture and walk ends act on the walker and the queue in one
step, as they do at one edge in the block. The invalidation mark reaches every
walker in one step as well, and flags the answered entries of the context then
in the queue, which with the answers of marked walks hold the acknowledge. A
replay that misses merges with an open walk of its block as a new miss does. A
walk whose context is disabled when it starts or when its line returns ends
with a fault and takes no merge.

Pipeline model
--------------

``pipeline.m`` has one rule for a core_clk edge, and environment rules that act
between edges (an L1 request into its ingress register, read data returning for
a walker, a software register write). The stages are those of the specification's lookup
pipeline. The request is in its ingress register after the end of cycle 0. The
arbiter grants it in cycle 1 and the macros read at the end of cycle 1. At the
end of cycle 2 the way results are registered together with the lookup check,
which reads the context's enable and compares the request with the open walks.
The end of cycle 3 answers the lookup or allocates its miss. At each edge every
decision is taken on the state before the edge and the results are merged with
fixed priorities, in this order:

#. Walks end. A walk whose leaf is in the fill unit ends at the edge at which
   the arbiter writes that fill, and any other walk one edge after its walk
   step. An unmarked walk with a leaf answers every entry of its context in
   range, except an entry whose replay is at its fourth edge at this edge, which
   keeps its replay's result. A marked walk answers its own entries that its
   leaf covers, and a walk ending in a fault or bus error answers its owner if
   it still has one. Merged entries that are not answered return to waiting.
#. Walks in their walk step move on. A leaf of an unmarked walk goes to the
   fill unit when it is empty, one walk at an edge.
#. The operation in the last pipeline register reaches the fourth edge. A
   lookup whose check found the context disabled, or a hit, is answered through
   the port's response register. A miss merges with the walk that its check
   registered, otherwise takes a free walker if no entry was waiting, and waits
   otherwise. A replay is dropped if its entry is no longer replaying. It
   answers on a hit or a disabled context, merges with the walk that its check
   registered and releases its walker, or starts a walk on the walker it holds.
#. The lookup check of the operation in the first pipeline register is
   registered. The compare covers the walks open before the edge and also the
   walk that the operation at its fourth edge starts at this same edge (the
   specification's compare with the lookup one stage ahead).
#. The arbiter grants one operation for the cycle that the edge ends. Fills
   come first, then invalidation sweep steps, then the replay of the oldest
   waiting entry with a free walker, then the ports' lookups. A port with an
   answered entry or at its share is not granted, and neither is a replay of its
   entry. The granted lookup or replay reads the TLB at this edge.
#. Each port without a response from the pipeline sends its oldest answered
   entry.
#. Walkers capture returned lines. A beat of a disabled context is dropped and
   ends the walk with a fault. A table line sets the walk's generation and fills
   the walk cache unless the walk is marked. A line that ends the walk closes it
   to merges and starts its walk step.
#. Walks started at the fourth edge probe the walk cache. A walk that starts
   after its context was disabled aborts at once, closed to merges, and ends
   with a fault.
#. The invalidation engine starts on INVALIDATE, stops lookups and replays,
   marks the context's walks at the edge at which both pipeline registers are
   empty, and flags the answered entries of the context then in the queue. It
   sweeps the two TLB sets through the arbiter and then the walk cache, and
   acknowledges when no marked walk and no flagged answer is left. Answers of
   marked walks are flagged as well.

The model holds the ingress registers, both pipeline registers with their read
results and registered checks, the miss queue, the walkers with their read in
flight, the fill unit, both TLB classes, the walk cache, the context enables,
the invalidation engine and the L1 tags in flight. It has no stall or bypass
besides those above.

Properties
----------

.. list-table::
   :header-rows: 1

   * - group
     - property
     - models
   * - ownership
     - a walking entry owns a busy walker that names it as owner, and a busy walker with an owner has that walking entry
     - both
   * - ownership
     - a merged entry waits on a busy walk of its context and 64 KB block
     - both
   * - ownership
     - a replaying entry holds a walker, and a held walker walks nothing
     - both
   * - ownership
     - a held walker has exactly one replay in the pipeline, and that replay refers to its own entry, never to a reused one
     - pipeline
   * - ownership
     - an answer goes to an outstanding request, the request it was made for, and covers its page, and no entry is answered twice, ownerless walks included
     - both
   * - ownership
     - no walk starts for an answered entry
     - pipeline
   * - ownership
     - at most one open walk exists for a context and 64 KB block
     - both
   * - ownership
     - a miss whose registered check found no open walk meets none at its allocation edge, and the fill unit holds the leaf of exactly one walk
     - pipeline
   * - data
     - no TLB or walk-cache entry, and no answer sent after an acknowledge, is older than the generation that the acknowledged invalidation was written for
     - both (the walk cache in the pipeline model)
   * - order
     - a replay goes to the oldest waiting entry, and a new miss takes a walker only when no entry is waiting
     - both
   * - progress
     - from every state every request can be answered and every invalidation acknowledged (Rumur liveness)
     - both
   * - progress
     - no state is stuck with work left (Rumur's check in the message model, an explicit check of an edge that changes nothing in the pipeline model)
     - both
   * - progress
     - an entry that waits while a walker is free and replays are allowed is replayed within 2 edges
     - pipeline
   * - share
     - a port never holds more than its share, counting its lookups in the pipeline
     - pipeline

Results
-------

Each model is run at two sizes. The collision size has three requests and no
invalidation. The invalidation size has two requests and one invalidation. The
figures below are from ``make model`` with Rumur 2025.02.02, four threads, and
the verifier compiled with ``cc -O2 -mcx16``, as recorded in
``build/model/summary.txt``. Times are wall-clock seconds of the verifier on a
machine shared with other jobs, and include Rumur's liveness proof. The whole
target took 20 minutes, of which the verifiers ran for 12 and the rest went to
generating and compiling them.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (s)
     - result
   * - messages_collisions
     - 671,943
     - 34
     - no error found
   * - messages_invalidation
     - 346,574
     - 18
     - no error found
   * - pipeline_collisions
     - 968,184
     - 138
     - no error found
   * - pipeline_invalidation
     - 1,242,855
     - 134
     - no error found

Three requests together with an invalidation exceed five minutes with the
liveness proof. ``make model-long`` runs that size without the liveness proof,
still with every invariant and the deadlock checks, and is not part of
``make model``. The figures below are from that target, with a limit of 30
minutes for each run.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (s)
     - result
   * - messages_combined
     - 23,896,240
     - 333
     - no error found
   * - pipeline_combined
     - 34,897,868
     - 810
     - no error found

Faulty rules
------------

Each faulty rule of the specification that the design review found (R1, R2 and R4, and
the fault that an ownerless walk sent in the second review) can be restored by
a constant at the top of each model. ``make model`` runs each restored rule and
fails unless the verifier reports the expected error. These runs use one
thread, so that the shortest counterexample is found and is the same on every
run. States and times are those explored until the error, from the same
``make model`` run. Pages are numbered as in the size table, and "port 0" and
"port 1" are the model's two ports.

.. list-table::
   :header-rows: 1

   * - constant
     - run
     - states
     - time (s)
     - error reported
     - counterexample
   * - restore_r1_wake_at_walk_end
     - pipeline_r1
     - 150,192
     - 9
     - deadlock
     - Two misses to page 0 on port 0, one cycle apart. The second merges through the compare with the lookup ahead, at the edge at which the first starts its walk. The walk's directory read ends in a bus error, and its end answers the first miss and returns the second to waiting. In the next cycle port 0 still holds the answered entry, so the single wake-up grants no replay and is lost. Both walkers stay free.
   * - restore_r1_wake_at_walk_end
     - messages_r1
     - 334,566
     - 18
     - deadlock
     - A merged miss returns to waiting when its walk faults while an invalidation stops replays. The wake-up is lost and the entry still waits after the acknowledge.
   * - restore_r2_replay_kept
     - pipeline_r2
     - 851,781
     - 68
     - walk started for an answered request
     - Two misses to page 0 on port 0, the second merged, and a later one on port 1. The first walk reads a table line and then an invalid entry, so it answers its owner with a fault and returns the merged miss to waiting. The port 1 miss, compared after that walk had closed, takes the second walker, which reads a 4 KB leaf. The waiting miss is replayed and misses, the second walk answers it while the replay is in the pipeline, and the replay still starts a walk.
   * - restore_r2_replay_kept
     - messages_r2
     - 688,905
     - 34
     - second answer to one request
     - Three misses to page 0. The second walk faults, the third miss waits and is replayed, the first walk's leaf answers it and the answer is sent. The replay result then starts a walk that faults and sends a second answer.
   * - restore_r4_merge_until_end
     - pipeline_r4
     - 35,425
     - 2
     - merged entry waits on a walk of its block
     - Two misses to page 0 on port 0, two cycles apart. The first walk's directory read returns an invalid entry, the walk stays open, and the second miss's registered compare takes it. The walk ends at the second miss's allocation edge, so the miss merges into a finished walk and is never answered.
   * - restore_r4_merge_until_end
     - messages_r4
     - 12,327
     - 0
     - merge reached a walk that has ended
     - Two misses to page 0. The second merges, and the walk captures its leaf and ends before the merge reaches it.
   * - restore_ownerless_fault_sent
     - pipeline_ownerless
     - 904,610
     - 69
     - second answer to one request
     - Walks for pages 0 and 2 from port 0. A miss to page 2 on port 1 is compared after the page 2 walk has captured its leaf, and takes the walker that the page 0 walk has just freed. The page 2 walk's range answer covers it, and its own walk then reads an invalid entry and sends a fault to it as well.
   * - restore_ownerless_fault_sent
     - messages_ownerless
     - 31,976
     - 1
     - second answer to one request
     - The same collision, with both misses to page 0 on port 0.

The rules that the modelling added to the specification (see Decisions) can be switched
off the same way, and each then fails.

.. list-table::
   :header-rows: 1

   * - constant set false
     - run
     - states
     - time (s)
     - error reported
     - counterexample
   * - fill_before_sweep
     - pipeline_fill_sweep
     - 983,078
     - 61
     - no installed entry older than an acknowledged invalidation
     - A walk for page 0 captures its leaf. Software rewrites the tables and writes INVALIDATE, and the leaf enters the fill unit at the marking edge. Both sweep steps go before the fill, which writes the old leaf after set 0 was swept. The marked walk ends at that write and the invalidation is acknowledged with the old entry in the TLB.
   * - sweep_waits_for_fill
     - messages_fill_sweep
     - 239,499
     - 9
     - no installed entry older than an acknowledged invalidation
     - A walk that ended before the invalidation leaves its old leaf in the fill unit, which is written between the two sweep steps.
   * - ack_waits_for_answers
     - pipeline_ack_drain
     - 1,100,695
     - 77
     - answer older than an acknowledged invalidation
     - Two misses to page 0 on port 0 share one walk, which the invalidation marks and which ends with a 4 KB leaf from the old tables. Both entries are answered. One is sent at the edge of the acknowledge and the other one cycle later.
   * - ack_waits_for_answers
     - messages_ack_drain
     - 227,382
     - 7
     - answer older than an acknowledged invalidation
     - A walk that ended before the invalidation leaves its answer in the queue, and the answer is sent after the acknowledge.
   * - replay_wins_at_answer_edge
     - pipeline_replay_edge
     - 781,631
     - 54
     - walk answered an entry at its replay's fourth edge
     - The pipeline_r2 collision on ports 0 and 1, timed so that the second walk writes its fill and ends at the replay's fourth edge. The walk answers the entry while the replay acts on it.
   * - merge_compare_bypass
     - pipeline_bypass
     - 1,839
     - 0
     - miss missed an open walk of its block
     - Misses to page 0 from both ports in consecutive cycles. The first starts its walk at the edge that registers the second's check, which without the compare against the lookup ahead finds no open walk and lets the second start a walk of its own.

Decisions
---------

The models needed the following rules. The specification has since taken in the first
four in its sections Allocation, Replay and Invalidation, and the models check
them as the specification words them. The others are proposed for the specification.

#. The merge compare is registered a cycle before the allocation edge, so a
   walk must close at least two edges before it ends, or a miss registered
   against a walk that then ends at its allocation edge is lost (the shape of
   the pipeline_r4 counterexample). The model closes a walk at the capture of
   the line that ends it, fault and bus error included, and ends it two edges
   later. The specification closes one edge after the capture and ends three edges
   after closing.
#. The compare must also cover the walk that the operation one stage ahead
   starts at the registering edge (pipeline_bypass). Replays need the same
   registered compare and bypass, which the model gives them.
#. When a walk end meets a replay at its fourth edge, one of the two must give
   way (pipeline_replay_edge). The specification lets the replay keep its own result.
   When a walk end answers an entry at the edge at which its replay is granted,
   the answer wins and the replay is dropped at its fourth edge.
#. Fills take priority over invalidation sweep steps, so that a leaf handed to
   the fill unit before or at the marking edge is written before the sweep
   passes its set (pipeline_fill_sweep, messages_fill_sweep).
#. The acknowledge waits for the answers read from the old tables to leave the
   queue (pipeline_ack_drain, messages_ack_drain). The specification waits for every
   done entry of the context, which a series of new answers can hold off
   without bound. The models flag only the answered entries of the context
   that are in the queue at the marking edge and the answers of marked walks,
   and wait for those. That wait is bounded by the marked walks and the
   done-entry drain, and both models pass with it.
#. When several walks end at one edge, an entry that more than one of them
   would answer takes the installing walk's range answer, then a marked walk's
   own answer, then its walk's fault. The walk that loses ends as if it were
   ownerless. An answer always wins over returning a merged entry to waiting.
#. One walk hands a leaf to the fill unit at an edge. Another walk with a leaf
   waits in its walk step, where it can still be marked, and a marked walk then
   installs nothing. A leaf already in the fill unit when its walk is marked is
   written, and the walk then answers only its own entries.
#. The engine marks walks at one edge, as a broadcast that every walker samples
   at the edge at which the pipeline is seen empty. A first version of the
   message model that sent the mark to each walker as a command found a walk
   that ended unmarked after the sweep had started and installed an old leaf.
#. The order rule is judged on the queue state before the edge. A merged entry
   that returns to waiting at the edge at which a new miss takes a free walker
   does not stop that miss.
#. A replay of the oldest waiting entry whose port holds an answered entry
   waits, and no younger entry is replayed in its place. The pipeline model
   shows waits of at most 2 edges at its size.

Left out
--------

The models leave the following to the testbench and the reference model:

* the two-entry skid buffer (each port has one ingress register), and the AR
  and R handshakes with their back-pressure (read data returns at any edge
  from one cycle after the walk starts or moves on),
* more than two levels of page table, the walk cache's sets and ways, the
  probe's own cycle and its arbitration among walkers (the model probes at the
  start edge), and TLB replacement beyond one way for each class and set,
* the queue's division into port shares (the model shares three entries with
  limits of 2 and 1 and sends a port's oldest answered entry, where the specification
  gives each port its own entries and sends the lowest index), and the
  registered replay pick (the model picks at the grant edge),
* the 2 MB class and fragment sizes other than 4 KB and 64 KB, and leaves with
  no permissions (answered but not installed),
* the register port, its clock crossing and resets of either domain,
* in the message model, the walk cache, the done-entry grant rule and the
  response register, and in both models any size above the one in the table,
* page-table contents held in memory. Each read returns any line that the
  environment chooses, so the models check which request an answer goes to,
  the page range it covers and the generation it was read from, but not its
  PPN or permissions, which the reference model checks.

A walk's generation is that of its directory read (or of the walk-cache entry
it used), even when the leaf is read later, which is the older of the two.

Running
-------

``make model`` generates each run's model from ``model/protocol`` into
``build/model``, translates it with Rumur, compiles it with ``cc -O2 -mcx16``,
runs it and writes one line for each run to ``build/model/summary.txt``. It
fails when Rumur is missing, when a run with the specification's rules reports an error,
does not report ``No error found`` or runs past five minutes, and when a run
with a restored faulty rule finds no error or a different one. The verifier's
log, with the full counterexample, is ``build/model/RUN.log``. ``make
model-long`` runs the combined size in the same way, with a limit of 30
minutes.
