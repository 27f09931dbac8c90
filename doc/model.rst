Reassembly models
=================

The reassembly rules are model-checked in Murphi with rumur before the
context engine's RTL is written. There are two models. The message model
(``model/murphi/messages.m``) treats every step of the context engine, the
job engine, the chain reader and the walker as one atomic message, and checks
the rules of *dryas-reasm design plan* (Fragment rules, Aging, Drop codes and
Partition interfaces) at the smallest size at which requests collide. The
pipeline model (``model/murphi/pipeline.m``) follows the merge pipeline of
*Context engine* (Schedule, Forwarding, Queues and credits) cycle by cycle,
with the SRAMs, the descriptor bitmap and every queue. It checks that every
operation sees the table as an engine taking one operation at a time would
show it, and that cells, descriptors, data and drain come out as in the
message model. Both models also hold the overlap rule of the ECO build
(*dryas-reasm design plan*, Fragment rules, Overlap rule of the ECO build)
behind the constant ``ECO_OVERLAP``, which is false in the model files, so
that the frozen build and the ECO build are each checked.

Running the models
------------------

``make model`` at the top of the repository, or ``make -C model``, translates
every ``model/murphi/*.m`` with ``rumur --threads 2``, compiles the verifier
with ``cc -O2 -mcx16`` and runs it. It then does the same for a copy of each
model with ``ECO_OVERLAP`` set to true, written to ``MODEL_BUILD`` as
``messages-eco.m`` and ``pipeline-eco.m``, so one run checks both builds.
``THREADS`` sets another thread count. A run fails on any error, on a
``cover`` that is never reached and on a run of more than five minutes. Build
products and logs go to ``MODEL_BUILD``
(``/var/cache/dryas-reasm/scratch/model`` by default). ``make -C model
counterexamples`` turns each rule switch of both models off in turn and fails
unless each one gives its counterexample. rumur is the Debian package
``rumur``, and ``make -C model tools`` installs it. These runs are not part of
CI. Translating and compiling the pipeline model take about two minutes before
its run starts.

What the message model contains
-------------------------------

A fragment enters from the distribution with its cells already written, waits
in the fragment queue and is merged by the context engine in one step. The
merge applies the fragment rules to the set's contexts, takes a descriptor
from the bitmap and links it into the chain behind the ``hole_pred`` of its
hole. A completed or dropped context sets ``queued`` and pushes its way to the
completion queue. A fragment that is discarded alone pushes its cell to the
drop queue. The aging scanner may drop any valid context that is not queued,
at any time. The job engine takes an entry from either queue, reads and frees
the context, sends the job to the walker's job queue and puts the chain (or
the single fragment) in the chain queue. In the ECO build a fragment that lies
in no hole is decided before rule 1. It sets ``queued`` on its context, pushes
the way to the completion queue as a datagram drop and pushes its own cell to
the drop queue, exactly as ``too_many_holes`` does. The chain reader sends one
descriptor at a time to the walker's descriptor FIFO and frees it in the
bitmap as it goes. The walker takes one job, then its descriptors, checks them
and frees their cells.

Every cell and descriptor is an owned resource. A cell is owned by exactly one
of the free list, a fragment in the fragment queue, a descriptor, a drop queue
entry, a single-fragment entry of the chain queue and an entry of the
descriptor FIFO. A descriptor is free or on exactly one chain, which starts at
a context's ``head`` or at the chain queue's next descriptor.

A message that its receiver does not expect is an error of the model. These
are a job for a context that is not queued, a chain that reaches a free
descriptor, a predecessor descriptor that is free, a descriptor that reaches
the walker without a job, a job whose descriptors are of another datagram or
of another kind, a cell freed twice, a push to a full queue and a read of a
field that was never written.

Message model sizes
-------------------

The model has one set and keys from three datagrams, so two contexts are
enough for a third key to find the set full. Two descriptors and three cells
are the least at which both kinds of exhaustion occur. Two chains hold both
descriptors while a third fragment waits with the third cell. A datagram
needs at least two fragments to complete, because a fragment with MF clear at
offset 0 is ``malformed``. With two holes, three holes need five units (hole,
fragment, hole, fragment, hole), so the last unit is 4.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - sets
     - 64
     - 1
   * - ways
     - 4
     - 2
   * - datagram keys
     - any
     - 3
   * - holes in a context
     - 4
     - 2
   * - last unit
     - 2,047
     - 4
   * - fragment length
     - 1 to 185 units
     - 1 or 2 units
   * - cells
     - 1,024
     - 3, one for all the cells of a fragment
   * - descriptors
     - 1,024
     - 2
   * - completion queue
     - 256
     - 2, one for each context
   * - fragment, drop and chain queues
     - 4 each
     - 2 each
   * - ``JOB_DEPTH``, ``DESC_DEPTH``
     - 4 each
     - 2 each

A fifth hole in the design corresponds to a third hole in the model. What
matters is a fragment that splits a hole while every hole is in use, which is
the same at any size. With four cells and three descriptors and queues of one
entry, the model had explored 8.9 million states after five minutes. With
four cells and two descriptors and queues of two it had explored 10.5
million. Neither run finished, so the model was cut down to the sizes above.

Message model properties
------------------------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - cell ownership
     - invariant, every cell has exactly one owner
   * - descriptor ownership
     - invariant, every used descriptor is on exactly one chain, and no chain
       reaches a free descriptor or loops
   * - context contents
     - invariant, the chain and the holes of every valid context tile units
       0 to its end in offset order, every ``hole_pred`` is the descriptor
       before its hole, and every descriptor on the chain is of the
       context's datagram
   * - queuing
     - invariant, a queued context has exactly one completion queue entry and
       any other context none. At most one context of a key is open.
   * - data
     - walker, a complete datagram's descriptors start at unit 0, follow each
       other without gap or overlap and end at the total. A datagram drop's
       descriptors are in offset order, and a fragment drop has exactly one.
   * - order
     - walker, a context job never overtakes a context job queued before it
       (each entry carries the number of context jobs ahead of it)
   * - job kind
     - job engine, the kind read from the record (no hole left means
       complete) equals the decision that queued it
   * - completion
     - merge, no hole is left only after the last fragment
   * - hole test
     - merge, a fragment lies in no hole exactly when it touches a unit held
       by a descriptor on the context's chain or reaches past a received
       total, so the hole list alone decides the overlap rule
   * - drain
     - liveness, from every reachable state a state with every queue empty,
       every context invalid and every cell and descriptor free can be
       reached
   * - deadlock
     - rumur's default check, some rule changes the state in every state

A ``cover`` on every outcome of a merge (short frame, ``table_full``,
``overlap`` and its false last fragment case, ``too_many_holes``,
``no_resource``, completion), on aging, on a streamed complete datagram, on
every cell in use, on both job queues holding work, on a descriptor taken
while a freed descriptor's cell is still on its way to the walker, and on a
last fragment that splits a hole of a full list, shows that each check was
exercised. Five more covers sort the fragments that lie in no hole, whatever
the build does with them: a partial overlap, an exact duplicate, a fragment
over one that closed a hole (a descriptor field ``closer``, kept only for
this cover, marks such a fragment), a fragment over the last fragment, and
a fragment wholly past a received total.

Message model results
---------------------

The figures come from ``make -C model`` and ``make -C model counterexamples``
on two threads with an empty build folder. The model uses symmetry reduction
on keys, cells and descriptors.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 1,087,754
     - 3,850,771
     - 135 s
     - no error, every cover reached
   * - ``FIX_FALSE_LAST`` off
     - 10,028
     - 17,681
     - under 1 s
     - context contents invariant fails
   * - ``FIX_TRIGGER_DROP`` off
     - 832
     - 2,045
     - under 1 s
     - cell ownership invariant fails
   * - ``FIX_QUEUED`` off
     - 1,656
     - 3,425
     - under 1 s
     - queuing invariant fails
   * - ``FIX_DROP_ROOM`` off
     - 141,984
     - 392,617
     - 6 s
     - drop queue overflow

The threads search in parallel, so the counts of a failing run, and the
trace that it prints, change a little from run to run. With queues of one
entry the model needs 673,474 states. At that size it passed 16 million
states in five minutes without symmetry reduction, and the liveness check
took about two thirds of the run time (50 s against 16 s without it).

The rules of the plan that come from the earlier reading are all needed, and
together with the drop queue's room rule they are sufficient at this size.
Each one has a constant switch at the top of the model.

Decisions
---------

The plan leaves some choices open, and the model takes these.

* The part of a hole after a last fragment is removed before the holes are
  counted, so a last fragment never makes a fifth hole. With four holes in use
  a last fragment inside the final hole, not at its start, is accepted.
* A fragment is decided in this order: bad frame, ``table_full``, rules 1 and
  2 (``overlap``), rule 3 (``too_many_holes``), then ``no_resource`` for lack
  of a descriptor. A fragment that would make a fifth hole drops its datagram
  even when no descriptor is free. A new context is written only when the
  fragment gets a descriptor, so ``no_resource`` leaves no empty context.
* In the ECO build a fragment in no hole drops its datagram before rule 1 is
  tried, so rule 1 sees only fragments that lie in a hole and rule 2 never
  fires.
* A datagram drop leaves the record as it was, without the triggering
  fragment, and queues it. The drop job walks the chain like a completion.
* One-fragment drops wait in a drop queue of their own, and the completion
  queue holds only contexts. The context engine takes a fragment only while
  the drop queue has a free entry. The order between a fragment drop job and
  the context jobs around it is free. Context jobs keep their order.
* The job engine of the context engine reads and frees the context as it
  builds the job. From then on the chain is owned by the chain queue entry,
  and the way can take a new context at once.
* The job's kind comes from the record. A queued context with no hole left
  was always queued by completion, because aging and ``too_many_holes`` act
  only on contexts that still have holes.
* A one-fragment drop takes no descriptor from the bitmap. Its one descriptor
  is made from the fragment's first cell and length, because ``no_resource``
  happens exactly when no descriptor is free.
* Only a fragment with MF clear can close the final hole. The classifier
  rules keep the last unit of a fragment with MF set at 2,046 or below, since
  its length is a multiple of 8 and it ends by byte 16,383. The model relies
  on this. A one-off run at three descriptors, with fragments that have MF set
  allowed to reach the last unit, completed a datagram with no last fragment
  and no total.

Counterexamples as testbench cases
----------------------------------

Each case below is a counterexample of the model turned into a stimulus at the
design's size, with the outcome the specification requires. Units are 8
bytes, every fragment is of one datagram key unless stated, and "drained"
means that the egress has sent everything and ``out_ready`` is high.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected outcome
   * - false last fragment
     - Units 0 to 184 with MF set, units 370 to 554 with MF clear, then a
       false last fragment at units 185 to 369 with MF clear. Then units 185
       to 369 with MF set.
     - The false last fragment is dropped as ``overlap`` (``DROPS_1`` is 1).
       The datagram leaves once, with a payload length of 4,440 bytes and the
       data of the three genuine fragments. When drained every bank reads 256
       free cells.
   * - false last fragment before its predecessor
     - Units 370 to 554 with MF clear, then units 185 to 369 with MF clear.
     - The second fragment is dropped as ``overlap``, and the context keeps
       its total of 4,440 bytes.
   * - fragment that makes a fifth hole
     - Fragments of 8 bytes with MF set at units 1, 3 and 5, then at unit 7.
     - The fourth fragment drops the datagram as ``too_many_holes``
       (``DROPS_4`` is 1) and nothing leaves. When drained every bank reads
       256 free cells and ``STATUS`` shows no context in use, so the fourth
       fragment's cell was freed too.
   * - last fragment in a full hole list
     - Fragments of 8 bytes with MF set at units 1, 3 and 5, then units 10 to
       11 with MF clear, then units 0, 2, 4 and 6 to 9.
     - No drop. The datagram leaves with a payload length of 96 bytes.
   * - aged context visited again
     - Hold ``out_ready`` low and complete enough datagrams to fill the egress
       buffer and the walker's job queue. Then set ``AGE_TICK`` to 1 and
       ``AGE_LIMIT`` to 1, send one fragment of a datagram A and wait 1,000
       cycles, so that the scanner visits A's set several times while its drop
       waits in the completion queue. Then raise ``out_ready``.
     - ``DROPS_5`` is exactly 1. Every completed datagram leaves once, none
       of them is aged, and when drained every bank reads 256 free cells and
       no context is in use.
   * - drop queue full
     - With ``out_ready`` low and the walker's job queue full as above, send
       ten copies of units 0 to 184 with MF set, four frames that end short
       and units 185 to 369 with MF clear. Then raise ``out_ready``.
     - ``in_ready`` falls while the drops wait. No beat is lost, ``DROPS_1``
       is 9, ``DROPS_0`` is 4, the datagram leaves once with a payload length
       of 2,960 bytes, and when drained every bank reads 256 free cells.
   * - fragment with MF set reaching the last unit
     - Units 0 to 2,039 in fragments with MF set, then 64 bytes with MF set at
       unit 2,040.
     - The last fragment is dropped as ``malformed`` (``DROPS_0`` is 1). The
       datagram never completes and is dropped as ``aged`` once its stamp is
       older than ``AGE_LIMIT``.

The "drop queue full" case holds for the frozen build only. In the ECO build
the second copy drops the context that the first one opened, and
*Overlap rule change* gives the cases of that build.

With its rule removed, each case fails in the model as follows. Without rule
1 the false last fragment completes the datagram with a total of 370 units
while its chain holds 555, so the egress would send data past the stated
length. Before its predecessor, the false last fragment cuts the total below
data already linked. Without the triggering fragment's own drop job its cell
is owned by nothing and never returns to a free list. Without ``queued`` the
scanner queues the dropped context a second time, so the job engine frees the
way twice. Without the room rule the drop queue overflows and a fragment's
cells are lost.

What the message model leaves out
---------------------------------

* Cycles, the SRAM schedule, forwarding and the descriptor quarters, which
  the pipeline model covers.
* Stamps, ``AGE_TICK`` and ``AGE_LIMIT``. The scanner may drop any open
  context at any time, which includes every timing that the stamps allow.
* The set hash and every set but one.
* Bytes. Lengths are whole units, and the partial last unit of a datagram is
  not modeled. Payload data is represented by the datagram key that each
  descriptor carries.
* Banks, striping, link entries and the grant queues. One model cell stands
  for all the cells of a fragment. A fragment that the distribution refuses
  for lack of cells never owns anything, so it is not a step of the model.
* The header queue, the translator and the session lookup. A ``no_session``
  drop frees its cells like any job that the walker takes.
* Credits and port registers, which appear only as queue depths.
* Resets and initialization and the drop counters. A datagram drop is
  reported when its context is queued, and the queuing invariant lets that
  happen once, which stands in for the rule that a datagram dropped for an
  overlap counts once.
* Four cells and three descriptors, which need more than five minutes. The
  false last fragment at the egress and the fragment with MF set reaching the
  last unit need three descriptors, and were seen only in one-off runs at
  that size. At the default size the context contents invariant catches the
  first of them earlier.
* Progress under load. The drain property shows that everything can drain
  once fragments stop arriving, not that a datagram completes while others
  keep arriving.

What the pipeline model contains
--------------------------------

One rule of the pipeline model is one clock cycle of ``reasm_ctx``. The model
keeps the two-cycle beat and the issue rule of *Context engine*, Schedule. A
fragment issues in an even cycle at least four cycles after the fragment
before it and only while the drop queue has room, and every other even cycle
issues a scan of the next set. An operation then passes the issue, lookup,
merge, write, link and link write stages of that section. Each SRAM is an
array with a read register and is written at the end of its cycle, so the
lookup stage takes a record from the write stage exactly where the forwarding
rule says so. The model also contains the descriptor bitmap with one ready
register for each quarter, the fragment, drop, completion and chain queues,
the job engine with its single read-and-free access, the chain reader and the
job and descriptor credits. It adds no stall or bypass of its own. Like the
RTL, it marks a new descriptor used in the write stage and decides rule 1 for
a fragment with MF clear from its hole alone. In the ECO build a fragment in
no hole takes the datagram drop path of ``too_many_holes``, and the model
checks that such a fragment has found an existing context. A read register
holds data only in the cycle after its access, so a stage that used an SRAM
output later would read an undefined value, which rumur reports as an error.

The top sends the fragments of one of ten fixed sequences, each in any cycle
in which it holds a fragment credit and a free cell. The walker may take a
job or a descriptor in any cycle or stall, and the age counter may step at
the end of any even cycle. At any point of the sequence the model may stop
sending and drain, in steps of eight cycles in which the walker takes in
every cycle and the counter steps twice. Draining ends when every context,
cell and descriptor is free and every credit is back, and then the sequence
starts again.

Each sequence sets up one collision. Units run from 0 to 4, "last" means MF
clear, and a fragment is of key 0 unless stated. Keys 0 to 2 fall in set 0
and key 3 in set 1.

.. list-table::
   :header-rows: 1

   * - sequence
     - fragments
     - what collides
   * - 1
     - 0-1, 2-4 last
     - in order, the second links behind the first across quarters
   * - 2
     - 2-4 last, 0-1
     - last fragment first, the new head takes the old head as its ``next``
   * - 3
     - 1-1, 3-3, 0-1
     - the second makes a third hole (``too_many_holes``) while the scanner
       may age the same context, then a new context
   * - 4
     - key 1 1-4 last, key 2 1-4 last, 0-1
     - both ways of set 0 in use (``table_full``), and a way freed just after
       the read
   * - 5
     - 0-1, 1-1, 2-4 last
     - ``overlap``, then completion (in the ECO build the overlap drops the
       datagram and the last fragment opens a new context)
   * - 6
     - bad frame, 0-1, 2-4 last
     - a fragment drop job ahead of a datagram
   * - 7
     - 0-1, 0-1, 2-4 last
     - a duplicate (in the ECO build as in sequence 5)
   * - 8
     - key 1 1-4 last, key 1 0-0, 0-1, 2-4 last
     - quarter 0 is held by a queued chain, so only the predecessor's quarter
       has a free descriptor (``no_resource``)
   * - 9
     - 0-1, key 3 1-4 last, 2-4 last
     - a context of set 1 in the way that the job engine frees in set 0
   * - 10
     - four bad frames
     - drops arrive faster than a stalled walker takes jobs, so the full drop
       queue holds issue back

Pipeline model checks
---------------------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - lookup
     - every way that the lookup stage sees, from the SRAM or forwarded,
       equals the record in a sequential copy of the table that the merge
       stage updates and the job engine's free clears
   * - SRAM ports
     - at most one access to each context SRAM and each descriptor SRAM in a
       cycle, and record writes only in odd cycles
   * - descriptors
     - the merge never takes a descriptor in use, the chain reader never
       sends a free one, the job engine reads only queued contexts that
       have a head, and a hole has no predecessor exactly when it starts at
       unit 0
   * - queues and credits
     - no queue overflows, and no job or descriptor leaves without a credit
   * - cell ownership
     - invariant, a held cell is referenced exactly once (queue, stage,
       descriptor, drop job or the walker's FIFO) and a free cell nowhere
   * - data
     - walker, every descriptor belongs to the job's datagram and matches
       its fragment's units and cell. A complete datagram starts at unit 0
       with the job's head cell, has no gap and ends at the total. A
       datagram drop is in offset order, and a fragment drop has its one
       descriptor.
   * - drain
     - from every reachable state the engine drains. A drain step that
       changes nothing is a deadlock in rumur's default check.

The covers show that the collisions happen. A fragment looks up the set that
the fragment four cycles ahead of it wrote, a record is forwarded to a
fragment and to a scan, a fragment finds its context queued by the scan ahead
and starts a new one, and a scan ages the record that the fragment ahead has
just merged. The job engine waits for a record write on its way, a
``table_full`` decision is taken in a set whose way is freed one cycle after
the read, and the chain reader yields a quarter to the job engine's head
read. Every outcome of the merge, both job kinds, a fragment held back by the
full drop queue and a fragment that opens a context beside a queued one of
its key are covered too.

Pipeline model sizes
--------------------

Two sets let the scanner alternate and let the job engine free a way of one
set while the pipeline writes the same way of the other. Two quarters of two
descriptors are the fewest at which the quarter rule can leave free
descriptors only in the predecessor's quarter. Four cells let sequence 8 hold
four fragments at once, one cell for all the cells of a fragment.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - sets
     - 64
     - 2
   * - ways
     - 4
     - 2
   * - datagram keys
     - any
     - 4
   * - holes in a context
     - 4
     - 2
   * - last unit
     - 2,047
     - 4
   * - descriptors
     - 4 quarters of 256
     - 2 quarters of 2
   * - cells
     - 1,024
     - 4
   * - fragment queue (``FRAG_DEPTH``)
     - 4
     - 2
   * - drop queue
     - 4
     - 1
   * - completion queue
     - 256
     - 4, one for each context
   * - chain queue and ``JOB_DEPTH``
     - 4 each
     - 2 each
   * - ``DESC_DEPTH``
     - 4
     - 1
   * - age
     - 8-bit stamp, any ``AGE_LIMIT``
     - age since the last merge, ``AGE_LIMIT`` 0

Cutting the pipeline model down
-------------------------------

The first version kept a 2-bit stamp in every record and a counter, with a
limit of 1. Run by hand without a time limit, it explored 11,608,854 states
and fired 30,304,312 rules in 524 s on two threads, without error, so ``make
model`` stopped it at five minutes. Only the comparison with the limit
matters to the scanner, while the counter value multiplied the states. A
record now holds its age since the last merge, held at one past the limit,
and a step of the counter raises the age of every record in the SRAMs, the
read registers and the stages. Sizes and sequences stayed as they were.

The limit is 0, which is a legal ``AGE_LIMIT``. Because the counter steps
freely, the aged contexts at any time are those merged before some step, so
a larger limit gives no order of aging that the limit of 0 misses. The limit
of 0 adds one case, a scan right behind a merge that finds the forwarded
record aged. At a limit of 1 that cover is never reached.

The first version drained only after the last fragment of a sequence, so an
engine that lost a fragment credit would have stopped the sequence without
an error. Draining may now start in any state and must return every credit.
A copy of the model that returns no credit for a fragment issued straight
from the port register stops with a deadlock after 996 states, while the
model itself grew by 5%. Every run below used two threads.

.. list-table::
   :header-rows: 1

   * - pipeline model
     - states
     - rules fired
     - time
   * - stamps, limit 1
     - 11,608,854
     - 30,304,312
     - 524 s
   * - ages, limit 1
     - 1,169,451
     - 3,080,864
     - 61 s
   * - ages, limit 0
     - 957,767
     - 2,531,084
     - 43 s
   * - ages, limit 0, drain from any state
     - 1,005,256
     - 2,626,062
     - 50 s

Pipeline model results
----------------------

``make -C model MODEL_BUILD=DIR`` with an empty ``DIR`` ran both models on two
threads in 438 s, translation and compiling included. The message model took
135 s and the pipeline model 49 s, with no error and every cover reached.
Other jobs shared the machine, and an earlier run of the message model took
106 s on a quieter one. The check that a hole has no predecessor exactly when
it starts at unit 0 was added after that run. The pipeline model alone then
gave the same 1,005,256 states in 43 s, and a copy that gives the part of a
hole before a fragment the new descriptor as predecessor fails that check.
``make -C model counterexamples`` gave the results below for the pipeline
model's rule switches, and a second run with the new check gave the same
errors.

.. list-table::
   :header-rows: 1

   * - switch off
     - states
     - rules fired
     - time
     - result
   * - ``FIX_FORWARD``
     - 237
     - 571
     - under 1 s
     - lookup check fails, a scan two cycles behind the fragment that
       completes a datagram reads the set without that fragment's write
       (sequence 2)
   * - ``FIX_JOB_WAIT``
     - 793
     - 1,796
     - under 1 s
     - two accesses to one context SRAM, the job engine's free meets a
       record write to the same way (sequence 9)
   * - ``FIX_OTHER_QUARTER``
     - 7,755
     - 19,100
     - 1 s
     - two accesses to one descriptor SRAM, a new descriptor in its
       predecessor's quarter (sequence 8)
   * - ``FIX_DROP_ROOM``
     - 30,562
     - 73,475
     - 2 s
     - drop queue overflow (sequence 10)

The whole counterexample target, both models included, took 762 s. No run
found an error in the design of *Context engine*, so no rule was added to it.

The first two counterexamples become one testbench case at the design's
size, listed below. The drop queue's case is the message model's "drop queue
full". The quarter case needs at least 768 descriptors in use and a chain
whose predecessor sits in the only quarter with free descriptors, and it is
checked in the model only.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected outcome
   * - scans and frees against merges
     - ``AGE_TICK`` 1 and ``AGE_LIMIT`` 0. N datagrams of two 4-beat
       fragments, alternating between two sets, the second fragment 4 to 20
       cycles after the first. The gap between datagrams changes by 2 cycles
       from one to the next, so that scans and frees meet every stage of the
       merges.
     - A context holds one fragment when aged and two when complete, so
       ``DROPS_5`` plus twice the datagrams that leave equals 2N. Every
       datagram that leaves is whole and leaves once. When drained every
       bank reads 256 free cells and no context is in use.

What the pipeline model leaves out
----------------------------------

* Fragments outside the ten sequences. The fragment rules with a free choice
  of fragments are checked by the message model.
* The wrap of the 8-bit stamp difference. A context that the scanner misses
  while its age is between ``AGE_LIMIT`` + 1 and 255 looks young again after
  the wrap. The scanner visits a set at least once in 256 cycles, so aging is
  certain only while (255 - ``AGE_LIMIT``) times ``AGE_TICK`` is at least 256.
  With ``AGE_TICK`` at 1 and ``AGE_LIMIT`` at 254 a context can stay open under
  a full load.
* Steps of the age counter in odd cycles. Such a step acts on the scanner
  like a step one cycle earlier or later, depending on whether a fragment or
  a scan issued in the even cycle before it.
* The set hash, 62 of the sets, two of the ways and two of the quarters.
* The ``more`` bit of a descriptor. The model ends a chain and marks a hole
  without a predecessor with a value of its own, and checks at every merge
  that a hole has no predecessor exactly when it starts at unit 0 and that
  only hole 0 can, which is the test the RTL makes instead.
* Bytes, banks, initialization, resets, drop codes and their counters.
* Progress under load, as in the message model.

Overlap rule of the ECO build
-----------------------------

Both models take the overlap rule of the ECO build from the constant
``ECO_OVERLAP``. The message model also checks at every merge, in both
builds, that the hole test agrees with the data on the chain (the hole test
property above), which is what lets the engine decide the rule from the hole
list alone. ``taskset -c 0-3 make model MODEL_BUILD=DIR`` with an empty
``DIR`` ran the four runs on two threads in 452 s, translation and compiling
included, and a second time, after comments were edited, in 444 s with the
same counts. The same command on the models as they were before the change
ran the two runs in 234 s and gave the counts in the first and fourth rows.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``, before the change
     - 1,087,754
     - 3,850,771
     - 94 s
     - no error, every cover reached
   * - ``messages``, frozen build
     - 1,090,586
     - 3,859,733
     - 86 s
     - no error, every cover reached
   * - ``messages-eco``
     - 1,090,586
     - 3,859,733
     - 87 s
     - no error, every cover reached
   * - ``pipeline``, before the change
     - 1,005,256
     - 2,626,062
     - 37 s
     - no error, every cover reached
   * - ``pipeline``, frozen build
     - 1,005,256
     - 2,626,062
     - 35 s
     - no error, every cover reached
   * - ``pipeline-eco``
     - 1,000,056
     - 2,613,156
     - 37 s
     - no error, every cover reached

The ``closer`` field adds 2,832 states to the message model. The ECO build
adds none, and the two builds give the same counts. Its outcome is today's
``overlap`` drop followed at once by an aging drop of the same context, which
the scanner of the message model may make in any state. Today's outcome is
reached in the ECO build too, by a short frame in the same cell. The covers
show that the rule is taken. In the ECO build the ``overlap`` cover is hit
13,308 times, exactly as often as the false last fragment cover, so every
fragment in no hole went the datagram's way. The pipeline model loses 5,200
states, because after the overlap in sequences 5 and 7 the last fragment
opens a new context instead of completing one.

``taskset -c 0-3 make -C model counterexamples MODEL_BUILD=DIR`` then ran in
389 s, and every switch of both models, turned off in the frozen build, still
gave its error.

.. list-table::
   :header-rows: 1

   * - switch off
     - states
     - rules fired
     - result
   * - ``FIX_FALSE_LAST``
     - 9,756
     - 17,434
     - context contents invariant fails
   * - ``FIX_TRIGGER_DROP``
     - 6,112
     - 11,909
     - cell ownership invariant fails
   * - ``FIX_QUEUED``
     - 1,683
     - 3,479
     - queuing invariant fails
   * - ``FIX_DROP_ROOM`` (message model)
     - 139,384
     - 387,807
     - drop queue overflow
   * - ``FIX_FORWARD``
     - 244
     - 582
     - lookup check fails
   * - ``FIX_JOB_WAIT``
     - 740
     - 1,674
     - two accesses to one context SRAM
   * - ``FIX_OTHER_QUARTER``
     - 7,552
     - 18,607
     - two accesses to one descriptor SRAM
   * - ``FIX_DROP_ROOM`` (pipeline model)
     - 37,059
     - 89,086
     - drop queue overflow

``FIX_TRIGGER_DROP`` took 6,112 states against 832 in the table above. Its
trace still goes through ``too_many_holes`` (units 1 and 3). Three more runs
of the model as it was before the change gave 848, 6,007 and 6,112 states,
and three of the changed model 7,319 to 7,434, so most of the spread comes
from the threads' race.

No property failed in either build, so the models found nothing to add to
the rule. The trigger's own drop job (*dryas-reasm design review*, case S2)
is needed under the new rule as well. A one-off copy of the message model
with ``ECO_OVERLAP`` true and ``FIX_TRIGGER_DROP`` false fails the cell
ownership invariant after 376 states and 1,155 rules. Units 1 to 1 of a key
open a context, units 0 to 1 overlap them and drop the datagram, and the
cell of the second fragment is left with no owner.
