..
   ===========================================================================
   models.rst : reference model and Murphi models
   ===========================================================================

=============================
Reference and protocol models
=============================

1. Reference model
==================

``model/qfm_model.py`` gives, for a fragment stream and a configuration, the
candidate of every lookup, the merge decision of every pair, the packed output
quads and their owner words. It has no timing. Each fragment is hashed with
the fold in use (specification section 3) and looked up in its bank of 64 sets
by 4 ways (specification section 5.1). A hit pairs the resident with the
incoming fragment and frees the way. A miss with full coverage leaves as a
single without being inserted. Any other miss fills the lowest free way, or,
in a full set, evicts the way named by the set's replacement pointer, which
then advances. Pairs go through the five merge rules of specification section
4 and are packed as in its sections 2.4 and 2.5. The age evictor is not
modelled. A write of a new fold drains every bank before the fold is applied,
as the hash-change drain does.

1.1 Stream files
----------------

A stream file holds one item a line, and ``#`` starts a comment. The items are
listed below.

=========================== ===================================================
Line                        Meaning
=========================== ===================================================
nine hex fields             fragment: x, y, cov, z0, dzdx, dzdy, seq, facing,
                            attr, with signed fields in two's complement
register name and hex value write of a register of specification section 8.2
                            (for example ``DEPTH_TOL_LO 20``)
``drain``                   evict every resident, bank by bank in set and way
                            order
=========================== ===================================================

``python3 model/qfm_model.py FILE`` prints the lines below, and ``--drain``
adds a drain at the end of the stream. Every line starts with its kind and the
candidate number.

====== ========================================================================
Kind   Content
====== ========================================================================
cand   pair or single, bank, set and way, the 160-bit fragments in hex, and for
       a single its cause (evict, full or drain)
rules  ``merge``, or ``fail`` and the rules that failed (disabled, disjoint,
       adjacent, distance, depth, slope)
quad   the 208-bit quad and its 64-bit owner word, in hex
====== ========================================================================

The quad tag field is left at zero (decision 14 of section 5), and a testbench
compares quads with bits 50:44 masked. The streams in ``tests/cases``
(``*.qfm``) cover parallel planes, sequence distance, full coverage, a shared
pixel and the fill of one set.

1.2 Self-test
-------------

``python3 model/qfm_model.py --self-test`` runs hand-worked cases and is run
by ``make model-check``. The cases include the design review's parallel
planes with z0 0x400000 and 0x800000 (R4), depth at and one past the
tolerance, sequence distances 1023, 1024 and 2001 and a pair across the 2^24
wrap (R8), a full-coverage fragment with and without a resident (R19), and a
pixel covered by both fragments, whose quad and owner word
(0x00000000BBBB00F1) were worked out by hand from the field tables.

``make model-check`` also builds a copy of the model with the distance limit
moved to 1024 and requires the self-test to fail on it. It does, with
``FAIL self-test stopped: ValueError('offset = 0x400 does not fit 10 bits')``.

2. Message model
================

``model/qfm_messages.m`` models the messages between the rasterizer, the top
(in-stage, hash, issue with a credit counter per bank, order unit), the
banks, the merge partition and dispatch. Each link is an ordered channel. A
fragment or candidate that reaches a full FIFO, a credit that reaches a full
counter, and any message to a partition in reset are errors. The idle drain,
the hash-change drain of specification section 7.3 and the release from
reset with the credit return of specification section 9.6 are included.

Two banks are enough because order is kept per position. A position maps to
exactly one bank under a fold, and a fold change moves it from one bank to
another. Two banks therefore give both the race between banks at the merge
partition and the move across a fold change, and further banks only add
traffic that is independent of it.

2.1 Size and result
-------------------

The model's size is listed below.

============================== ======= =====================================
Item                           Value   Specification
============================== ======= =====================================
Fragments from the rasterizer  3       unbounded
Quad positions                 2       2^28
Banks                          2       4
Bank credits and B0 depth      2       8
Candidate queue                2       EVQ_DEPTH, 4 to 12
Merge FIFO and merge credits   1       6
Fold changes                   1       unbounded
============================== ======= =====================================

The checks are that every fragment is in exactly one place (in the top, on a
link, in a FIFO, in the bank, in a candidate or dispatched), that each
fragment leaves with its own position, that fragments at one position leave
in arrival order, that both credit counts are conserved, and, as a liveness
property, that from every state the input can be taken and every message
delivered. Liveness stands in for deadlock detection, which is switched off
because the model ends in a state with nothing left to do. A completed fold
change with every fragment dispatched, both merge FIFOs full at once and a
repeated drain pulse were each shown reachable by a run with the opposite
invariant.

``make model`` explored 710,920 states in 13 s with 4 threads and found no
error. A run with 4 fragments explored 7,674,436 states in 209 s and found no
error. It is not part of ``make model``.

2.2 What it leaves out
----------------------

The bank is one operation stage, a resident table with a slot per position and
a candidate queue. It never misses to a full set, and the age evictor is off
(``cfg_age_limit`` 0), which is the hardest case for the drains. The merge
rules, quad tags, owner words, the export port and the ring are not modelled,
and a fold change is one event in the core. The first pulse of the
hash-change drain comes at the fold change, not after every credit has been
home for 8 cycles (decision 2 of section 5). There are no age stamps. A drain
marks every resident present at its pulse, and the evictor takes only marked
residents. Resets are modelled only from power-up, not in mid-traffic. The
empty flags of all five partitions are sampled as one snapshot.

3. Bank pipeline model
======================

``model/qfm_bank_pipeline.m`` models one bank cycle by cycle, with one rule
per clock cycle and the inputs of that cycle (a lookup, an age eviction
operation, a pop of the candidate queue, an epoch advance) chosen freely. It
holds B1, B2, B3, the second cycle of a full-set miss, B4 and the candidate
queue, with the tag macro, payload macro, valid, replacement pointer and age
stamp tables. The stalls are those of specification sections 5.1 and 5.2. A
full-set miss holds B3 for two cycles and stalls B1 and B2 for one. B2 stalls
unless the queue can take every candidate in B3, in the second cycle and in
B4, plus its own when it forms one (decision 9 of section 5).

The model writes every table as an operation leaves B3 (decision 6 of section
5). B2 therefore forwards the tag word, valid bit and replacement pointer from
B3, from the second cycle of a full-set miss and from B4. The forwarding of
the valid bit and pointer is the model's own, and the design forwards only the
tag word (specification section 5.1). A tag read that meets a write on one
edge returns the old word. A lookup held in B2 takes the forwarded values
again in every stall cycle.

3.1 Size and result
-------------------

One set of two ways with three positions is the smallest bank in which a
lookup can hit, miss to a free way and miss to a full set. The model's size
is listed below.

============================== ======= =====================================
Item                           Value   Specification
============================== ======= =====================================
Sets                           1       64
Ways                           2       4
Positions                      3       2^28
Fragments                      3       unbounded
Candidate queue                2       EVQ_DEPTH, 4 to 12
Epoch                          1 bit   4 bits, age limit 1
============================== ======= =====================================

The checks are that a position is never resident twice, that every write finds
the way in the state that its B2 decision assumed (a free way free, a hit or
victim way still holding that fragment), that the tag word and payload of a
candidate belong to one fragment, that every fragment leaves once, that
fragments at one position leave in order, and, as a liveness property, that
every fragment can still leave from every state. A hit, a full-coverage
single, an eviction, the second cycle of a full-set miss, a full queue and a
queue stall were each shown reachable by a run with the opposite invariant.

``make model`` explored 404,240 states in 17 s with 4 threads and found no
error. A run with 4 fragments explored 3,817,016 states in 203 s and found no
error. It is not part of ``make model``, because it leaves too little margin
below the limit of 300 s.

3.2 What it leaves out
----------------------

With one set the set compare always matches, so a lookup on another set and
the sweep of the evictor over 64 sets are not covered. The epoch is one bit,
so an age limit of 1 stands for every limit, and a drain is an epoch advance.
B0 and its credits, the merge partition and reset are left out. The queue is
popped whenever the free input says so.

The model checks the arrangement of section 3, in which every table is written
in B3 and the valid bit and replacement pointer are forwarded. The design's
writes in B2 (decision 6 of section 5), and the rule that a way written by the
operation leaving B2 counts as fresh, are therefore not model-checked. Nor are
the full-set miss of the design, which passes the victim's candidate to B4 in
its first B3 cycle, and its queue check over B3 and B4 only.

4. Counterexamples
==================

Each fault switch is a constant in its model, false in the checked model.
``make model-faults`` sets one at a time and requires an error. The traces
below come from those runs, which use one thread so that the search order and
the trace are the same on every run. In the pipeline tables a row gives the stage
contents after the clock edge of that number, and a letter names a fragment by
arrival (A first). All fragments below fall in one set of one bank, which
starts empty.

4.1 No forwarding from B4
-------------------------

``FAULT_NO_B4_FORWARD`` removes the B4 forwarding (design review R1). Two
lookups of one position with one bubble between them are enough, as listed
below.

==== ========== =============== =============== ============== =============================
Edge B1         B2              B3              B4             Event
==== ========== =============== =============== ============== =============================
1    A (P0)
2               A, both free
3    B (P0)                     A, miss way 0
4               B, both free                    A              A writes way 0 on this edge,
                                                               B reads the old word
5                               B, miss way 0
6                                                              B writes way 0 over A
==== ========== =============== =============== ============== =============================

The model reports ``miss wrote over a resident``, and A is lost. With B4
forwarding, B sees A in way 0 and hits. Directed run: A, one idle cycle, B at
the same position in an empty set, which must leave as the pair (A, B).

4.2 Forwarding only in the last stall cycle
-------------------------------------------

``FAULT_FORWARD_LAST`` lets the held lookup keep the tag words that it read on
entry to B2 and apply the forwarding of its last B2 cycle only. The trace is
listed below. E is an age eviction operation, and the epoch advances at edge
4, so A has expired when E decides.

==== ============ ============= ============== ============ =============================
Edge B1           B2            B3             B4           Event
==== ============ ============= ============== ============ =============================
1    A (P0)
2    B (P1 full)  A
3    E            B             A, miss way 0
4                 E             B, full single A            A written to way 0, epoch
                                                            advances
5    C (P0 full)                E, evict way 0 B, single
6                 C, way 0 = A                 E, single A  E clears way 0 on this edge
                                                            and C reads the old word.
                                                            The queue holds B, so C
                                                            stalls for space
7                 C                                         queue pops B and takes A,
                                                            C decides a hit on its
                                                            entry read
8                               C, hit way 0
9                                                           way 0 is no longer valid
==== ============ ============= ============== ============ =============================

The model reports ``hit way changed``. C would pair with A, which has already
left as E's single, so A would leave twice. In the design E clears the valid
bit of way 0 as it leaves B2 at edge 5, and C reads that bit from the flops in
B1, so C misses and leaves as a full-coverage single. Directed run at
EVQ_DEPTH 4: a resident expires while the candidate queue is one short of
full, and a lookup at its position enters B2 while the eviction is in B4.

``FAULT_KEEP_FIRST`` lets the held lookup keep its first forwarded values for
the whole stall. The model finds no error with it, because
every operation ahead of a lookup is in the forwarding window in the lookup's
first B2 cycle and no later operation can pass it. It explored 404,240 states
in 17 s. Refreshing in every stall
cycle and keeping the first forwarded values are therefore both correct, and
only forwarding onto the entry read in a later cycle fails.

4.3 Age stamp not forwarded
---------------------------

``CHECK_STAMPS`` adds the check that the age evictor takes only a resident
that has expired by its own stamp. It fails on the model's forwarding, in
which the stamp is written as the inserting operation leaves B3 and is not
forwarded, as listed below.

==== ====== ============== ============== ====================================
Edge B1     B2             B3             Event
==== ====== ============== ============== ====================================
1    A (P0)
2    E      A
3           E              A, miss way 0  epoch advances. E sees way 0 valid by
                                          forwarding but reads the stamp flop
                                          of the way's earlier content
4                          E, evict way 0 A is written with the new epoch on
                                          this edge, yet E evicts it
==== ====== ============== ============== ====================================

Ownership and order still hold, because the eviction is an operation in
lookup order, and the cost in the model is a merge chance lost. In the design
a way written by the operation leaving B2 counts as fresh (specification
section 5.1), so E finds way 0 fresh and does not evict A.

4.4 Hash change with stale empty flags
--------------------------------------

``FAULT_EARLY_FLAGS`` accepts empty flags sampled before the last credit came
home (design review R9). The steps are listed below. Fragments 0 and 1 are at
one position, which is in bank 0 under the old fold and in bank 1 under the
new one.

==== ==================================================================
Step Event
==== ==================================================================
1    Fragment 0 is issued to bank 0 and is on the link. Fragment 1 is
     taken into the in-stage.
2    The fold change stops the issue and pulses ord_drain.
3    The flags are sampled, and all read empty.
4    Fragment 0 enters B0 and is popped, and its credit comes home.
5    The drain completes on the old sample, and the new fold is applied.
6    Fragment 1 is issued to bank 1. Both fragments are inserted.
7    An idle drain evicts both. The merge partition takes bank 1 first.
8    Fragment 1 is dispatched before fragment 0.
==== ==================================================================

The model reports ``fragments at one position left out of order``.

4.5 Hash change with a single drain pulse
-----------------------------------------

``FAULT_SINGLE_PULSE`` gives a hash-change drain with one pulse of
``ord_drain``, which specification section 7.3 repeats. The model finds a
state from which the input can never be taken again, as listed below.

==== ==================================================================
Step Event
==== ==================================================================
1    Fragment 1 is issued to bank 1 and popped from B0. Its lookup has
     not yet decided.
2    The fold change stops the issue and pulses ord_drain. Bank 1 has
     no resident to mark.
3    The lookup of fragment 1 misses and inserts it with the new epoch.
4    Every credit is home, but bank 1 never reads empty, because the
     drain does not cover fragment 1 and the age evictor is off.
==== ==================================================================

The same happens to every fragment inserted after the pulse. In the model it
can be any fragment still on the link, in B0 or in the operation stage at the
fold change. In the design, whose first pulse waits until every credit has
been home for 8 cycles, it can only be a lookup that a full candidate queue
holds in B1 or B2. With the age evictor on, the drain ends only when they
expire. The checked model repeats the pulse whenever the credits are home and
a fresh sample of the flags reads not empty (decision 2 of section 5).

4.6 Reset release with a skew
-----------------------------

``FAULT_RESET_SKEW`` lets the five partitions leave reset one at a time in any
order. The merge partition leaves reset before bank 0 and returns bank 0's
credit while bank 0 is still in reset, so the pulse is lost. Bank 0 then never holds
a merge credit, and its first candidate never leaves. The model reports the
liveness property as violated. Specification section 9.6 avoids this by
releasing senders
and receivers in one cycle, and the model confirms that this is needed.

5. Decisions
============

Each point below was decided for the models or found while writing them. The
specification states points 3, 5, 7, 8, 12 and 13. In points 2, 6, 9, 10, 11
and 14 the model and the design differ, and the specification states what the
design does. The specification implies points 1 and 4 without stating them,
except the restart case of point 4, in which the design and the drain model
differ and which the specification states.
Point 1 follows from specification section 7.3, in which the issue stops until
the new fold is applied. Point 4 follows from specification section 5.2, in
which a resident stamped with the drain epoch stays and the epoch advances
only at drains while the age evictor is off, and from its section 7.3, in
which the idle drain pulses once and not again until a fragment is accepted.
Point 5 follows from the 4-bit stamp, which neither model has (sections 2.2
and 3.2).

1. A fragment is hashed with the fold in use when it is issued, so a fragment
   still in the in-stage at a fold change goes by the new fold.
2. The hash-change drain needs more than one pulse of ``ord_drain``, because
   one pulse cannot drain a fragment that was issued before the stop but
   looked up after the pulse (see 4.5). The model pulses at the fold change
   and again whenever every credit is home and a fresh sample of the empty
   flags reads not empty. The design pulses when every credit has been home
   for 8 cycles and repeats the pulse every 1024 cycles while the flags read
   not empty (specification section 7.3).
3. A pulse of ``ord_drain`` during a drain restarts the sweep, and the drain
   then covers every resident present at the new pulse.
4. With the age evictor off, fragments inserted after an idle drain pulse
   stay in their bank until later input or the next drain removes them. In
   the design, one exception applies when the pulse restarts a drain: the
   eviction operation left out of the drain's count can evict, as a single, a
   fragment inserted with the new drain epoch in the first two cycles after
   the pulse (specification section 5.2). The drain model has no stamps and
   the pipeline model no drain, so neither shows it.
5. A drain evicts every resident whose stamp is not the drain epoch. With
   the age evictor off the epoch advances only at drains, so no stamp can
   alias. With it on, a resident that the sweep missed while it read as
   expired survives a drain that starts 16 epochs after its insert, because
   its stamp then equals the drain epoch (design review W2, specification
   section 5.2).
6. In the model the tag word, valid bit, replacement pointer and age stamp
   of an operation are written on the clock edge at which it leaves B3. For
   a full-set miss that is the end of its second cycle, and the victim's
   candidate enters B4 only then. The first cycle reads the victim's payload.
   The design writes the valid bits, replacement pointer and age stamps as
   the operation leaves B2, and only the tag word and payload in B3
   (specification section 5.1). Its full-set miss writes the tag word and
   reads the victim's payload in the first B3 cycle, passes the victim's
   candidate to B4 at once and writes the incoming payload in the second.
7. Forwarding applies B4 first, then the second cycle of a full-set miss,
   then B3, so the newest operation wins.
8. The full-set miss stalls B1 and B2 in its first B3 cycle even when B2 is
   empty.
9. The queue check counts one candidate for each hit, full-set miss,
   full-coverage miss and eviction ahead of the lookup, and does not count a
   pop in the same cycle. The model counts those in B3, in the second cycle
   of a full-set miss and in B4, and adds the lookup's own only when it forms
   a candidate. The design counts only B3 and B4 (specification section
   5.1), because its victim's candidate is already in B4 during the second
   cycle, and always reserves one slot for the operation in B2.
10. In the model a lookup held in B2 keeps the tag words that it read on
    entry and applies the forwarding of every stall cycle to them. The design
    reads the set from the tag macros again in every stall cycle and
    forwards onto that read (specification section 5.1). Both keep every
    operation ahead of the held lookup in view (see 4.2).
11. The model does not forward the age stamp, so its age evictor can evict
    a resident inserted one or two cycles before it. The design keeps such a
    resident (see 4.3).
12. A full-coverage lookup that hits forms a pair. The full-coverage single is
    decided only on a miss.
13. The merge partition's credit pulses to a bank and the bank's pulses to the
    top are lost if the receiver of the pulse is still in reset, so the
    release of senders and receivers in one cycle (specification section 9.6)
    is required,
    not just preferred.
14. The model's quad tag field is zero, because the model has neither timing
    nor an export port. The design allocates the lowest free tag
    (specification section 6.2), and which tags are free depends on when the
    export port reads them.

6. Running
==========

The targets are listed below. ``make model`` runs outside CI.

================= ============================================================
Target            Action
================= ============================================================
make model        Both Murphi models, each within 300 s, fail on any error
make model-faults Each fault switch in turn, fail unless the model reports an
                  error
make model-check  Reference model self-test, its faulty copy and the streams
================= ============================================================

rumur comes from the Debian package of that name. Its C output is compiled
with ``gcc -O2 -mcx16``.
