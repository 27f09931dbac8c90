Overlap rule change
===================

The ECO build drops a whole datagram when one of its fragments overlaps data
already received, and reports the drop with code 7 (``overlap_datagram``).
The frozen build keeps today's rule, which discards the overlapping fragment
alone as ``overlap``. The rule, the fragments it covers and its place in the
order of the fragment rules are given in *dryas-reasm design plan*, Fragment
rules, Overlap rule of the ECO build. The context engine makes the decision
from the hole list that it already reads for every fragment, with no new pin.

What the merge compares
-----------------------

The merge stage already holds the fragment's first and last unit in
registers (the lookup stage computes the last unit from the offset and
length) and the chosen record with its hole list. For every hole ``i`` in
use, the hole merge tests ``hole_first[i] <= first`` and ``last <=
hole_last[i]``. The fragment lies inside one hole when any test passes, and
holes never overlap, so at most one does. For a fragment that has found an
open context of its key, that single test is the whole overlap decision. A
fragment that passes no test holds a received unit or a unit past the end,
for the reason the plan gives, so nothing is read from the descriptor chain.

For example, take a record with ``holes`` at 2, hole 0 covering units 185 to
369 and hole 1 covering units 555 to 2,047. Units 0 to 184 and 370 to 554
have arrived, both with MF set. A fragment at units 300 to 484 passes the
first half of hole 0's test (185 <= 300) and fails the second (484 > 369),
and fails hole 1's test (555 > 300), so it overlaps units 370 to 484 and
drops the datagram. A fragment at units 185 to 369 passes hole 0's test and
closes that hole. After that the list holds hole 1 alone, and a later
fragment at units 200 to 300 passes no test, although the record has kept
nothing of the fragment that closed the hole.

The test must not be used for any other fragment. A fragment without a way
(the ``table_full`` case) reaches the merge stage with an all-zero record whose
``holes`` is 0, and a frame flagged bad can carry any offset and length, so
both fail every hole test. The datagram drop is therefore gated exactly like
that of ``too_many_holes``, by a fragment that is not bad and has a way. Left
ungated, the fifth key of a full set would write the zero record with
``queued`` set over the live context in way 0 and queue it, while the drop
port still reported ``table_full``.

Outcome in the merge stage
--------------------------

In the frozen build the hole merge gives one flag for rules 1 and 2, a
fragment in no hole or a fragment with MF clear outside the final hole. The
ECO build keeps the two halves apart.

.. list-table::
   :header-rows: 1

   * - decision
     - condition
     - outcome
     - code
   * - overlap rule
     - not bad, an open context of the key found, and in no hole
     - datagram drop request and one-fragment drop job
     - 7 (``overlap_datagram``)
   * - rule 1
     - inside a hole, MF clear, and the hole does not end at unit 2,047
     - one-fragment drop job
     - 1 (``overlap``)

Both conditions exist already inside the hole merge, as the hole that holds
the fragment and the final-hole test. The datagram drop request is the one
that ``too_many_holes`` and the aging scanner use. The record is written back
as it was with ``queued`` set, its set and way go to the completion queue,
the fragment goes to the drop queue, and the code goes to the drop port in
the write stage. The tests for ``too_many_holes`` and ``no_resource`` stay
gated by both halves, so a fragment gets exactly one outcome. The code
priority becomes ``table_full``, ``overlap_datagram``, ``overlap``,
``too_many_holes`` and ``no_resource``.

No port of ``reasm_ctx`` changes. ``drop_code`` is already 3 bits wide, and
code 7 is the spare code of ``reasm_pkg``. The top already counts code 7 in
``DROPS_7``. The outline, the SRAMs and every block outside the merge
pipeline and the hole merge stay as they are. The rest of the engine needs
no change for these reasons:

* a fragment issues only while the drop queue has a free entry, which covers
  the triggering fragment's own drop job;
* a context is queued once while it is valid, so the completion queue still
  cannot overflow;
* the dropped context is open, so it has a hole left and the job engine gives
  its job kind 1 from the record;
* an overlapping fragment never opens a context, so the job has a chain.

The drop request reaches the write stage at the same cycle as that of
``too_many_holes``, so forwarding and the SRAM schedule of *Context engine*
are unchanged. A false last fragment in a hole touches no received data and
stays a one-fragment drop with code 1, as *Context engine*, Fragment rules,
now also states (*dryas-reasm design review*, case T1).

Choices made in the rule
------------------------

The statement of the late change leaves some cases open. The plan decides
them as below, and these are the points to confirm before the ECO is
signed off.

* The overlap rule is checked before rule 1. A copy of the last fragment (MF
  clear, in no hole) therefore drops its datagram as ``overlap_datagram``
  rather than being discarded alone as a false last fragment.
* A false last fragment that lies in a hole (MF clear, outside the final hole,
  or a second last fragment at another end) is discarded alone as
  ``overlap``, as in the frozen build. The genuine datagram can still
  complete.
* A fragment that reaches past a received last fragment drops the datagram,
  even when it touches no received data, because the hole test cannot tell it
  apart and the frozen build already calls it an overlap.
* An exact duplicate drops the datagram. Telling a duplicate apart would
  need the bounds of every merged fragment, which the record does not keep.
* A fragment for a queued context is not an overlap. It opens a new
  context, so the rest of a datagram dropped for an overlap, and a late copy
  of a fragment of a completed datagram, end up dropped as ``aged`` unless
  the whole datagram is sent again.

Cases in the ECO build
----------------------

Units are 8 bytes, every fragment is of one datagram key, and "drained" means
that the egress has sent everything and ``out_ready`` is high. A is units 0
to 184 with MF set and C units 370 to 554 with MF clear, so A and C leave one
hole, units 185 to 369, and a total of 4,440 bytes. The cases run with
``AGE_TICK`` 64 and ``AGE_LIMIT`` 3, because at the reset values a context
ages only after more than 200 steps of 2\ :sup:`27` cycles. No other context
is open in the set of the key, and the completed datagrams that fill the
walker's job queue in the last case lie in other sets.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected outcome
   * - partial overlap
     - A, C, then units 300 to 484 with MF set
     - ``DROPS_7`` is 1 and nothing leaves. When drained every bank reads
       256 free cells and no context is in use.
   * - exact duplicate
     - A, A again, then units 185 to 369 with MF clear
     - ``DROPS_7`` is 1 at the copy. The last fragment opens a new context,
       which is dropped as ``aged`` (``DROPS_5`` is 1) once older than
       ``AGE_LIMIT``. Nothing leaves, and when drained every bank reads 256
       free cells.
   * - overlap after a closed inner hole
     - A, units 370 to 554 with MF set, units 185 to 369 with MF set, then
       units 200 to 300 with MF set
     - ``DROPS_7`` is 1 and nothing leaves.
   * - copy of the last fragment
     - A, C, C again
     - ``DROPS_7`` is 1, ``DROPS_1`` is 0, and nothing leaves.
   * - data past the end
     - A, C, then units 555 to 739 with MF set
     - ``DROPS_7`` is 1 and nothing leaves.
   * - false last fragment in a hole
     - A, C, units 185 to 369 with MF clear, then units 185 to 369 with MF
       set
     - ``DROPS_1`` is 1 and ``DROPS_7`` is 0. The datagram leaves once with a
       payload length of 4,440 bytes.
   * - four copies
     - A four times
     - ``DROPS_7`` is 2 and no other counter moves. The first and third
       copies open a context, and the second and fourth drop it. Nothing
       leaves, and when drained every bank reads 256 free cells and no
       context is in use.
   * - drop queue full
     - With ``out_ready`` low and the walker's job queue full, as in the drop
       queue full case of *Reassembly models*, send A twice, then twelve
       frames that end short, then units 185 to 369 with MF clear. Then
       raise ``out_ready``.
     - ``in_ready`` falls while the drops wait and no beat is lost.
       ``DROPS_7`` is 1 and ``DROPS_0`` is 12. The last fragment opens a
       context beside the queued one, which is dropped as ``aged``
       (``DROPS_5`` is 1). The completed datagrams leave in order and
       nothing else does. When drained every bank reads 256 free cells and
       no context is in use.

The cases that verification runs today expect an overlapping fragment to be
discarded alone, and in the ECO build their outcomes change. These are the
unit case ``duplicate`` of *Context engine*, Unit testbench, the duplicates,
straddling fragments, duplicate last fragment and data past the end of the
``drops`` run of *dryas-reasm verification* with the eight copies of a held
first fragment at its end, and the "drop queue full" case of *Reassembly
models*. The top bench's reference model decides today's rule and must take
the ECO build's for that build. In the ECO build every second copy of a
fragment drops the context that the copy before it opened, and each queued
context holds its way until the job engine frees it, so a stalled walker can
turn later copies into ``table_full``. The outcome of ten copies behind a
stalled walker thus depends on when the job engine frees the queued ways,
which the specification leaves free, so the ECO build replaces the model's
drop queue full case with the one above. The same holds for the eight copies
of the held first fragment behind the long chain in the ``drops`` run. In the
ECO build they become one copy and seven frames that end short, followed by
the second fragment and the first once more, so that the datagram completes
in a new context. The false last fragment cases of the unit case
``false_last`` keep their outcomes, because each of those fragments lies in a
hole.

The ECO build
-------------

The frozen RTL, testbench and scripts stay as they are, so that ``make``
still rebuilds the frozen databases. The change is kept as three patches in
``eco/``, which ``make eco-src`` applies, without fuzz, to a copy under
``build/eco/src``:

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``eco/rtl.patch``
     - The hole merge gives its in-no-hole result (``outside``) on its own.
       The merge stage drops the datagram on it for a checked fragment of an
       existing context, ahead of rule 1, and reports code 7. The write
       stage's registers carry the drop as they carry ``too_many_holes``, so
       no register is added and no pin of ``reasm_ctx`` changes.
   * - ``eco/unit.patch``
     - The context engine's unit testbench: the ``duplicate`` case takes the
       new outcome, and seven cases check each kind of overlap, the four-hole
       record, four copies, the gating on a bad frame and a missing way, a
       queued context, the drop queue full and a fragment with no
       descriptor left.
   * - ``eco/tb.patch``
     - The top testbench and its reference model. The model takes the
       ECO rule when ``REASM_ECO_OVERLAP`` is defined, which only
       ``designs/reasm_top_eco.json`` does, and the frozen bench is
       unchanged without it.

The top testbench adds, in its ``drops`` run, the five kinds of overlap in
the first, an inner and the final hole of a record with four holes, every
case of the table above, copies that end short or are malformed, a copy after
completion and a copy refused for lack of cells, each followed by a drain
check of the eight ``DROPS_n`` counters, the free cells of every bank and the
contexts in use. The ``aging`` run sends a copy 100 to 640 cycles after its
original, so that an overlap meets the aging scan of the same context in
both orders, and the ``rst_reset`` run asserts ``rst_n`` 1 to 120 cycles
after a copy. Three of today's cases also change their outcome in the ECO
build and are not in the list above: the ``registers`` run sends duplicates,
the ``order`` run sends a second copy of the true last fragment, and the
``random`` runs insert duplicates. Their stimulus is unchanged and the model
gives the ECO outcome.

The ``drops`` run also sends units 768 down to 1 of one datagram as 8-byte
fragments, which have no predecessor and fill descriptor quarters 0 to 2, and
then units 770 and 771. Unit 771 finds free descriptors only in quarter 3,
its predecessor's, so it is dropped as ``no_resource`` (``DROPS_3``) while 255
cells are free, and a copy of unit 770 then drops the datagram with code 7.
For this the reference model of the ECO build follows the quarter rule of
*Context engine*, Fragment rules.

``make eco-lint eco-unit eco-function`` runs in CI. On the patched RTL the
unit testbench passes, and ``signoff run signoff/reasm_top_eco.toml --only
lock,design,bench,mutants,coverage`` passes all 15 bench runs, catches 30 of
30 mutants over all modules and 20 of 20 in control logic, and covers 1,715
of 1,715 lines and 666 of 668 branches. The throughput is unchanged from the
frozen build: ``in_rate`` 1.000, ``out_rate`` 0.9957, ``fragment_cycles``
4.000. Run on the frozen RTL, the ECO unit testbench fails (2,503 errors)
and so do the ``drops``, ``aging``, ``registers``, ``order`` and both
``random`` runs of the ECO top testbench, each reading ``DROPS_1`` where
``DROPS_7`` is expected.

Known gaps:

* The merge keeps a new context out of the rule (the term
  ``!merge_create``). No legal fragment reaches that case from the top, so
  a mutant of that term would survive, and no test covers it.
* Review case T3 (the aging scan and an overlap on one context in the same
  cycle) is reached only by the sweep in the ``aging`` run, which sees both
  orders but cannot show that the two requests met within one cycle. The
  unit testbench does not test it.
* An overlap with no descriptor left can only be reached in the unit
  testbench, because at the top 1,024 held descriptors also hold every cell.
* The unit testbench table of *Context engine* still lists the frozen cases.
* The reset of the fragment port register ``frag_valid_q`` is not tested. A
  mutant that removes it changes the engine only when ``frag_valid`` is high
  at the last edge of the engine's reset, which the top never drives, so it
  is equivalent at every legal input, as *dryas-reasm verification*, Context
  engine cases, explains for the frozen build.
