..
   ===========================================================================
   specification.rst : Hawksbill-QFM specification
   ===========================================================================

=============================
Hawksbill-QFM specification
=============================

1. Design
=========

Hawksbill-QFM merges partial quads from one raster engine into fuller quads
ahead of shader dispatch. A quad is a 2 by 2 block of pixels with 4x MSAA, so
it carries 16 coverage samples. Two partial quads of adjacent triangles that
land on the same quad position, cover disjoint samples and lie on nearly the
same depth plane are shaded as one quad. The chip carries twelve copies, one
per raster engine, each a strip between rasterizer and shader dispatch.

The block runs from one core clock ``clk`` at 800 MHz on ASAP7 and takes one
partial quad per cycle. Configuration and status use an 8-bit register ring
on its own clock ``ring_clk``. The block is built as three levels.

The levels are listed below with their instances and planned sizes. The
cell counts are the standard cells of each instance from synthesis, before
scan, repair and the clock tree, of the frozen RTL (84f769a) for the top and
the merge partition and of the current RTL for the bank (section 14.1). They
replace the first estimates of 10,000 cells for the top and 20,000 for the
bank. The top is smaller because its units are small and the candidate
buses pass through it. No logic is added to reach a size.

========== ==================== ========= ======================================
Level      Instances            Cells     Macros per instance
========== ==================== ========= ======================================
qfm_top    one                  3,661     none of its own
qfm_bank   u_bank0 to u_bank3   22,333    2 fakeregfile_64x64, 2 fakeram_256x64
qfm_merge  u_merge              24,049    1 fakeregfile_128x64
Block      every instance       117,042   17
========== ==================== ========= ======================================

1.1 Data flow
-------------

A fragment enters on the rasterizer link and is registered in a two-entry
skid buffer. The hash maps its position to one of four banks and one of 64
sets. The issue unit sends it to that bank on a broadcast bus when the bank
has a credit. The bank looks the position up in four ways. A hit reads the
resident and sends the pair (resident, incoming) to the merge partition, and
the way is freed. A miss writes the incoming fragment into a free way, or,
when the set is full, evicts a victim as a single candidate and writes the
incoming fragment in its place. The merge partition takes one candidate a
cycle from the four banks, applies the merge rules to a pair, packs one quad
(merged) or two quads (older, then newer), gives each quad a tag, sends the
quad to dispatch and writes the owner word of its samples at that tag.

1.2 Ordering
------------

Fragments at one quad position retire in API order. Every position maps to
exactly one bank and one set under a given hash fold. Within a bank every
candidate leaves in the order of its lookup, and a pair carries the older
fragment first. The merge partition keeps each bank's order. The order of
quads from different banks is free. A change of hash fold is applied only
after every bank and the merge partition are empty (section 7.3).

2. Formats
==========

2.1 Fragment
------------

The 160-bit fragment on ``rast_quad``, ``in_quad`` and in candidates is laid
out as below. Coverage bit 4p+s is sample s of pixel p. Pixels are numbered
in raster order within the quad, so pixel 0 is top left, 1 top right, 2 bottom
left and 3 bottom right.

========= ======== ======= ====================================================
Field     Bits     Width   Meaning
========= ======== ======= ====================================================
x         13:0     14      quad column
y         27:14    14      quad row
cov       43:28    16      sample coverage
z0        67:44    24      unsigned depth at the quad origin
dzdx      87:68    20      signed depth change for one pixel in x
dzdy      107:88   20      signed depth change for one pixel in y
seq       131:108  24      primitive sequence number, modulo 2^24
facing    132      1       1 for a back-facing primitive
attr      159:133  27      attribute pointer
========= ======== ======= ====================================================

A fragment with zero coverage is legal. It is carried like any other fragment
and leaves as a quad with zero coverage.

2.2 Storage split
-----------------

A resident fragment is split between the tag and payload macros. The tag word
of a way is fragment bits 31:0, which hold the position and coverage bits 3:0.
The payload is fragment bits 159:32. The low payload macro holds bits 95:32
and the high payload macro bits 159:96, both at address {set, way}.

2.3 Candidate
-------------

A candidate is 321 bits: ``cand_single`` and ``cand_pair[319:0]``. The older
fragment, or the only fragment of a single, is ``cand_pair[159:0]``. The
newer fragment of a pair is ``cand_pair[319:160]``, and is all zero in a
single.

2.4 Output quad
---------------

The 208-bit output quad on ``disp_quad`` is laid out as below.

============ ========= ======= =================================================
Field        Bits      Width   Value
============ ========= ======= =================================================
x, y         27:0      28      position
cov          43:28     16      merged coverage, else the fragment's own
tag          50:44     7       quad tag
facing       51        1       facing of the older or only fragment
source       55:52     4       bit p is 1 when pixel p is shaded by the newer
                               fragment
z0           79:56     24      plane of the older or only fragment
dzdx         99:80     20
dzdy         119:100   20
seq          143:120   24      sequence number of the older or only fragment
offset       153:144   10      newer seq minus older seq, 0 when not merged
attr_old     180:154   27      attribute pointer of the older or only fragment
attr_new     207:181   27      attribute pointer of the newer fragment, 0 when
                               not merged
============ ========= ======= =================================================

A pixel is shaded by exactly one fragment. Source bit p is 1 when the newer
fragment covers a sample of pixel p and the older covers none. A pixel that
both fragments cover is shaded by the older fragment, whose plane the quad
carries. The owner word records which fragment covered each sample, so that
the resolve can tell the samples of the other fragment apart.

2.5 Owner word
--------------

The owner word has a 4-bit code for each sample i, at bits 4i+3 to 4i.

==== ========== ===============================================================
Bit  Name       Value
==== ========== ===============================================================
0    covered    the sample is covered in the quad
1    newer      the sample belongs to the newer fragment of a merged quad
2    other      the sample's pixel is shaded by the other fragment
3    facing     the facing bit of the fragment that covers the sample
==== ========== ===============================================================

An uncovered sample has code 0000. In a quad that was not merged, bits 1 and
2 are 0.

3. Hash
=======

The hash folds the low position bits into an 8-bit key with a fold chosen by
``HASH[1:0]``::

   key  = x[7:0] ^ rotate_left8(y[7:0], 2 * fold)
   bank = key[1:0]
   set  = key[7:2]

For a fixed y the fold is a bijection on x[7:0], so neighbouring quads of one
row spread over all four banks. The tag word keeps the full position, so the
compare never relies on the fold.

4. Merge rules
==============

A pair (older o, newer n) merges when ``CTRL.merge_en`` is 1 and every rule
below holds. Otherwise it leaves as two quads, older first.

1. Disjoint: ``o.cov & n.cov`` is zero.
2. Adjacent: some pixel p in which o covers a sample and some pixel q in which
   n covers a sample are the same pixel or share an edge. The pixel pairs
   that share an edge are (0,1), (2,3), (0,2) and (1,3).
3. Sequence distance: ``d = (n.seq - o.seq) mod 2^24`` lies from 1 to 1023.
4. Depth: the depths at the quad centre differ by at most ``DEPTH_TOL``. The
   quad centre lies one pixel from the origin in x and in y, so the centre
   depth is ``z0 + dzdx + dzdy``, formed in 26-bit signed arithmetic.
5. Slopes: ``|o.dzdx - n.dzdx|`` and ``|o.dzdy - n.dzdy|`` are each at most
   ``SLOPE_TOL``, formed in 21-bit signed arithmetic.

Facing is not a merge rule. A merged quad carries the older facing in its
quad and each sample's own facing in the owner word.

The merge rules assume that the attribute pointer identifies the shader
program, so two fragments of different programs never share a pointer.

5. Bank partition
=================

5.1 Pipeline
------------

The bank runs the lookup, insert and evict loop below.

====== =========================================================================
Stage  Work
====== =========================================================================
B0     Input register, then an input FIFO of 8 entries. A pop returns one
       credit on ``in_credit``.
B1     Set index registered into the read port of both tag macros. Valid bits,
       replacement pointer and age stamps are kept in flops.
B2     Position compare on the four ways, gated by the valid bits. Set-conflict
       forwarding, hit or miss, victim way and queue space are decided here.
B3     Tag write. Payload access: a hit reads the resident, a miss to a free
       way writes the incoming fragment, a miss to a full set reads the victim
       and writes the incoming fragment in the next cycle.
B4     Candidate formed and pushed into the candidate queue.
====== =========================================================================

A lookup in B2 compares its set with the operations in B3, in B4 and in the
second cycle of a full-set miss, and takes for each way the newest tag word
among them and the word read in B1. Valid bits, the replacement pointer and
the age stamps of the B1 set are read in B1 and registered into B2. Only the
operation leaving B2 writes them, on the same edge, and a following
operation on that set takes the new values from it, so the copy held in B2
stays current through a stall. While B2 is stalled, the held lookup reads its
set from the tag macros again in every cycle of the stall and is forwarded
from whatever is in B3 and B4 at that moment, so an operation that leaves B4
during the stall is never lost. Expired and drained ways are also found in B1
and registered into B2, and a way written by the operation leaving B2 counts
as fresh.

A hit frees the way. A miss with full coverage (0xFFFF) is not inserted and
leaves at once as a single. A miss to a set with a free way writes the lowest
free way. A miss to a full set evicts the way that the set's 2-bit replacement
pointer names, and the pointer then advances by one. Every pointer is 0 after
reset, and only a full-set miss moves it. The full-set miss holds
B3 for two cycles and stalls B1 and B2 for one, even when B2 is empty. Its
first B3 cycle reads the victim's payload and writes the tag, and its
candidate moves to B4 at once. The second cycle writes the incoming payload.
A hit by a full-coverage fragment gives a pair.

When the input FIFO is empty, the input register passes a fragment straight
to B1. For a hit, ``cand_valid`` rises 6 cycles after the edge that samples
``in_valid``. The bank registers ``rst`` once more at its pin, so its logic
enters and leaves reset one cycle after ``rst``.

An operation in B2 stalls unless the free entries of the candidate queue
number at least one more than the candidates in B3 and B4. The one entry is
reserved for the operation in B2 whether or not its decision forms a
candidate. A pop in the same cycle is not counted.

5.2 Age evictor and drain
-------------------------

Every way carries a 4-bit age stamp, written at insert with the current epoch
``ord_epoch``. A resident has expired when ``(ord_epoch - stamp) mod 16`` is at
least ``cfg_age_limit`` (1 to 15; 0 turns the age evictor off).

The evictor sweeps the sets in order. It puts an eviction operation for the
swept set into B1 in a cycle in which B0 offers no lookup, and in any case
after 16 cycles in which it was kept out. The operation decides in B2, with
the forwarded state, like a lookup. If the set holds an expired resident, or
during a drain a resident to be drained, it evicts the lowest such way as a
single and the sweep stays on the set. Otherwise it leaves nothing and the
sweep moves to the next set. Only one eviction operation is in B1 or B2 at a
time, so at most one is issued every 3 cycles, and exactly one every 3
cycles while no lookup is offered. The evictor runs only while
``cfg_age_limit`` is not 0 or a drain is running. When ``cfg_age_limit`` is
written from 0 to a limit, the first epoch
advance follows within one epoch (256 cycles at the shortest setting).

A drain starts on a pulse of ``ord_drain``. qfm_order advances the epoch with
the pulse, and the bank records as the drain epoch the value of ``ord_epoch``
in the cycle after the pulse. The drain evicts every resident whose stamp is
not the drain epoch, which are the residents present at its start. It ends
after 64 move-ons of the sweep, not counting the move-on of an eviction
operation that is in B1 or B2, or is issued, in the second cycle after the
pulse, when the bank records the drain. That operation was judged with the
previous stamp mask, and the sweep visits its set again before the drain
ends. A second pulse during a drain restarts it, and the drain then covers
every resident present at the new pulse. On a restart, the operation left out
of the count judges with the mask of the drain being restarted, which keeps
only that drain's epoch. It can therefore also evict a resident that a lookup
inserted with the new drain epoch in the first two cycles after the pulse.
That resident leaves as a single, and nothing is lost, doubled or reordered.
A drain that starts while no drain runs evicts no such resident, because the
mask before it keeps every young stamp. Apart from that case, residents inserted during the drain stay
while their stamp is the drain epoch.

The 4-bit stamp can alias a resident that is 16 or more epochs old with the
drain epoch. While the age evictor is off, the epoch advances only at drains,
so every resident is at most one drain old and never aliases. While it is on,
a resident reads as expired for the 16 - L epochs from the L-th to the 16th
epoch advance after its insert, where L is ``cfg_age_limit``. The evictor
removes it only if the sweep reaches its set within that window. A resident
that the sweep misses reads as young again, and if a drain starts exactly 16
epochs after its insert, its stamp equals the drain epoch and it survives the
drain. This is weakness W2 of the 4-bit stamp. It is not fixed, and the
bounds below limit it.

An eviction operation takes 3 cycles when no lookup is offered. Under a
lookup offered in every cycle, 18 lookups are taken between two operations,
two while the operation is in B1 and B2 and 16 while it is kept out, so an
operation takes 19 cycles. Each of those lookups that misses to a full set
stalls B1 and B2 for one cycle, which gives at most 37 cycles. The sweep
reaches a resident within 320 operations of its expiry. These are the
operation in flight, the 63 other sets with at most four evictions and one
move-on each, and at most three lower ways of its own set before it. Two
more cycles pass before the registered epoch and stamp mask show the
expiry. The sweep times are listed below. They hold while the candidate
queue has room, because a B2 stall for queue space also stops the sweep
while the epoch timer runs on.

=============================== ================ ================
Input to the bank               Operation        Sweep time
=============================== ================ ================
none                            3 cycles         962 cycles
every cycle, no full-set miss   19 cycles        6,082 cycles
every cycle, full-set misses    at most 37       11,842 cycles
=============================== ================ ================

The alias cannot arise while the sweep time fits in the expired window,
that is while (16 - L) x 2^(8+s) is at least the sweep time, with s the
``AGE.shift`` field. Under sustained input to one bank the programming rule
is therefore (16 - L) x 2^(8+s) >= 11,842 cycles. Under sustained input
there is no drain, since the idle drain needs a quiet input and the
hash-change drain stops it. The largest age limit for each shift is listed
below.

=========== =========== ================== ============================ ========
AGE.shift   Epoch       Sustained input    Sustained input, no          No input
                                           full-set miss
=========== =========== ================== ============================ ========
0           256         none               none                         12
1           512         none               4                            14
2           1,024       4                  10                           15
3           2,048       10                 13                           15
4           4,096       13                 14                           15
5           8,192       14                 15                           15
6, 7        16,384 and  15                 15                           15
            32,768
=========== =========== ================== ============================ ========

The reset value of AGE is limit 2 with shift 2, which lies inside the region,
so a driver that never writes AGE gets no alias under sustained input. With
no drain in between, a resident expires at the L-th epoch advance after its
insert. The epoch timer runs freely, so that advance comes at least
(L - 1) x 2^(8+s) and less than L x 2^(8+s) cycles after the insert. The
region needs a shift of 2 or more. At shift 2, limit 1 gives 0 to 1,024
cycles, so a resident inserted in the cycle of an advance expires at once
and can leave as a single before its partner arrives. Limits 2, 3 and 4 give
1,024 to 2,048, 2,048 to 3,072 and 3,072 to 4,096 cycles, and every larger
shift gives longer times at every limit above 1. Limit 2 with shift 2 is
therefore the setting in the region with the shortest expiry time that is
never zero. Its shortest time equals the longest at limit 4 with shift 0
(768 to 1,024 cycles), a setting outside the region.

A resident that survives a drain through the alias has the drain epoch as
its stamp. It reads 0 epochs old at the drain and expires at the L-th epoch
advance after it, at most L x 2^(8+s) cycles after the ``ord_drain``
pulse. A later drain before then removes it, since that drain's epoch is not
its stamp. Once expired, it leaves as a single on ``cand_`` within the
sweep time and 2 cycles more, while its setting lies in the region of the
input that follows. The bound on its stay after the drain is then as
listed below.

================================== ===========================================
Input after the drain              Stay after the ``ord_drain`` pulse
================================== ===========================================
none, L and s in the no-input      L x 2^(8+s) + 964 cycles (3,012 cycles at
region                             the reset value of AGE)
none, shift 0 with limit 13, 14    8,388, 12,740 and 53,956 cycles, and
or 15, and shift 1 with limit 15   25,028 cycles
sustained, in the region           L x 2^(8+s) + 11,844 cycles (13,892
                                   cycles at the reset value of AGE)
sustained, outside the region      no bound from the evictor
================================== ===========================================

Without input, nothing is inserted, and a sweep lap that overruns a window
of W cycles must make at least W/3 - 66 evictions. At most 255 other
residents can be evicted, so at shift 0 with limit 13 to 15 and at shift 1
with limit 15 the resident wraps at most 1, 2, 12 and 2 more times, each
adding 16 epochs. Under sustained input outside the region, lookups can fill
the sets ahead of the sweep with residents that expire before it arrives,
so every lap can overrun the window. The resident then leaves when a lookup
hits it, when a miss to its full set evicts it, or at the next drain whose
epoch is not its stamp, which is every drain except one that starts a
multiple of 16 epochs after its insert.

A per-way mark, set on every way at a drain's start and cleared at insert,
would remove the alias for drains. It needs 256 flops and their select and
write logic in each bank, about 160 um2 or 3% of the bank's synthesized area
by estimate, which would move the die past the 71,000 um2 that the outline
allows at freeze, or the bank's utilization past its one-point band. Inside
the region of the programming rule, no alias arises without it under
sustained input to one bank. Input that stops and starts can bring drains,
each of which also advances the epoch and can shorten the window, and that
case is not bounded here.

5.3 Candidate queue
-------------------

The candidate queue holds ``EVQ_DEPTH`` candidates of 321 bits, 4 by default
and 4 to 12 allowed. It sends one candidate a cycle on ``cand_`` when the
bank holds a credit of the merge partition.

5.4 Ports
---------

The bank's ports are listed below. Every input is registered on the bank side
with at most two gate levels between pin and flop, and every output comes
from a flop.

================== ====== ======= ================================================
Port               Dir    Width   Use
================== ====== ======= ================================================
clk                in     1       core clock
rst                in     1       synchronous reset, active high
in_valid           in     1       fragment for this bank
in_set             in     6       its set
in_quad            in     160     fragment
in_credit          out    1       one pulse per B0 pop
cand_valid         out    1       candidate
cand_single        out    1       single, else pair
cand_pair          out    320     fragments
cand_credit        in     1       one pulse per pop in the merge partition
cfg_age_limit      in     4       age limit, 0 for off
ord_epoch          in     4       current epoch
ord_drain          in     1       drain start, one-cycle pulse
stat_empty         out    1       no resident, no operation and no candidate,
                                  every merge credit home
scan_en            in     1       scan shift enable
scan_in            in     4       scan chain inputs
scan_out           out    4       scan chain outputs
================== ====== ======= ================================================

6. Merge partition
==================

6.1 Pipeline
------------

The merge partition processes one candidate a cycle.

======== =======================================================================
Stage    Work
======== =======================================================================
M0       Input register per bank, then a candidate FIFO of 6 entries per bank.
M1       Round-robin choice of one non-empty FIFO, pop, credit return.
M2a      Disjointness, adjacency, sequence distance, centre depths.
M2b      Depth and slope tolerances, merge decision.
M3       Packing of the merged quad, or of the older then the newer fragment
         when the pair fails. Quad tag allocation. Owner word formation.
M4       Two-entry skid buffer to dispatch. Owner macro write at the tag.
======== =======================================================================

A failed pair needs two output cycles, so M3 stalls M1 to M2b for one cycle.
M3 also stalls when no tag is free or the skid buffer is full.

The round robin in M1 grants the next non-empty FIFO upward from the one
granted last, and starts at bank 0 after reset. A bank whose FIFO holds a
candidate is therefore granted within four grants.

The timing of one candidate is listed below, for a candidate at the pins in
cycle c. The latency from ``candN_valid`` to ``disp_valid`` is 6 cycles, and the
newer quad of a failed pair follows one cycle later.

======= ======================================================================
Cycle   Work
======= ======================================================================
c       candidate at the pins, captured by the input register
c+1     FIFO entry written
c+2     M1 round robin and pop
c+3     ``candN_credit`` high, M2a
c+4     M2b
c+5     M3 packs, allocates the tag, loads the skid buffer
c+6     ``disp_valid`` high from a flop; owner word written at the cycle's end
======= ======================================================================

Counting the first cycle with ``rst`` low as cycle 0, the initial credits on
``candN_credit`` are high in cycles 4 to 9. A credit for a pop that meets the
initial credits is delayed, never lost. ``stat_empty`` shows one cycle late
that the input registers, FIFOs, stages, skid buffer and pending owner write
are empty. ``stat_merged`` pulses in the cycle after a merged quad is packed,
and ``stat_quad`` in the cycle after each transfer on ``disp_``.

6.2 Quad tags
-------------

Tags come from a free list of 128 entries in flops. A tag is allocated when
its quad is packed in M3, and released by the owner read of that tag. Every
dispatched quad must be read exactly once on the export port. A read of a tag
that is not allocated returns an all-zero owner word and releases nothing. A
read and an allocation of one tag in the same cycle count the tag as not
allocated for the read. An allocated tag is written at the edge at which
dispatch can first take its quad, so a read can never meet a write on an
allocated tag. Tags are allocated lowest free first, and the first tag after
reset is 0. The next tag is chosen a cycle ahead, and a read of that chosen
but unallocated tag returns zero and releases nothing.

A read of a tag that is allocated but whose quad has not yet been offered to
dispatch is outside the protocol and returns an undefined word, because no
requester can know that tag yet.

An owner request at the pins in cycle t is registered at the end of t. In
t+1 the allocation is checked and released and the macro registers the
address. The read word is registered at the end of t+2, and ``own_rsp`` is at
the pins in t+3.

6.3 Ports
---------

The merge partition's ports are listed below. Inputs are registered on the
partition side and outputs come from flops, except ``disp_ready``, which
reaches the skid buffer's control through at most two gate levels.

==================== ====== ======= ==============================================
Port                 Dir    Width   Use
==================== ====== ======= ==============================================
clk                  in     1       core clock
rst                  in     1       synchronous reset, active high
cand0_valid .. 3     in     1       candidate from u_bank0 .. u_bank3
cand0_single .. 3    in     1
cand0_pair .. 3      in     320
cand0_credit .. 3    out    1       one pulse per FIFO pop
disp_valid           out    1       output quad valid
disp_ready           in     1       dispatch takes the quad
disp_quad            out    208     output quad
own_req_valid        in     1       owner read
own_req_tag          in     7       its tag
own_rsp_valid        out    1       owner word valid
own_rsp_owner        out    64      owner word
cfg_depth_tol        in     16      depth tolerance
cfg_slope_tol        in     12      slope tolerance
cfg_merge_en         in     1       merge enable
stat_empty           out    1       no candidate, quad or operation inside
stat_merged          out    1       pulse per merged pair
stat_quad            out    1       pulse per dispatched quad
scan_en              in     1       scan shift enable
scan_in              in     4       scan chain inputs
scan_out             out    4       scan chain outputs
==================== ====== ======= ==============================================

7. Top
======

7.1 Ports
---------

The top's ports are listed below with their external delays.

================ ===== ====== ======= ========= ===============================
Port             Dir   Width  Edge    Clock     External delay
================ ===== ====== ======= ========= ===============================
rast_valid       in    1      north   clk       500 ps
rast_quad        in    160    north   clk       500 ps
rast_ready       out   1      north   clk       500 ps
disp_valid       out   1      south   clk       560 ps
disp_quad        out   208    south   clk       560 ps
disp_ready       in    1      south   clk       560 ps
exp_req_valid    in    1      east    clk       680 ps
exp_req_tag      in    7      east    clk       680 ps
exp_req_ready    out   1      east    clk       680 ps
exp_rsp_valid    out   1      east    clk       680 ps
exp_rsp_owner    out   64     east    clk       680 ps
ring_in_valid    in    1      west    ring_clk  2.0 ns
ring_in_data     in    8      west    ring_clk  2.0 ns
ring_in_ready    out   1      west    ring_clk  2.0 ns
ring_out_valid   out   1      west    ring_clk  2.0 ns
ring_out_data    out   8      west    ring_clk  2.0 ns
ring_out_ready   in    1      west    ring_clk  2.0 ns
clk              in    1      north             core clock, 1.25 ns
ring_clk         in    1      west              ring clock, 5.0 ns
rst_n            in    1      west              asynchronous, active low
ring_rst_n       in    1      west              asynchronous, active low
scan_en          in    1      west              scan shift enable
test_mode        in    1      west              test mode
scan_in          in    23     west              2.0 ns in shift
scan_out         out   23     west              2.0 ns in shift
================ ===== ====== ======= ========= ===============================

All links use valid and ready: a transfer happens at a rising edge of its
clock where both are high. A sender keeps valid and data stable until the
transfer.

7.2 Units
---------

The top holds the units below.

============== ================================================================
Unit           Function
============== ================================================================
qfm_in_stage   Two-entry skid buffer on the rasterizer link. rast_ready comes
               from a flop.
qfm_hash       Key, bank and set of section 3 for the fold in use.
qfm_issue      One fragment a cycle on the broadcast bus, with a valid per
               bank. A credit counter of 8 per bank, stall without a credit.
qfm_order      Epoch, idle drain, hash-change drain, empty flags, status.
qfm_ring       Ring node with the configuration and status registers.
qfm_cfg_sync   Request and acknowledge handshakes for the configuration word
               (ring to core) and the status word (core to ring).
qfm_export     Owner requests at the east end and the owner response.
qfm_reset      Reset synchronizers and the pipelined synchronous resets.
============== ================================================================

7.3 Epoch and drains
--------------------

The epoch ``ord_epoch`` is a 4-bit count that advances every 2^(8+s) cycles,
where s is ``AGE.shift``, while the age limit is not 0, and at the start of
every drain.

The idle drain raises ``ord_drain`` at the edge that follows 16 x ``IDLE`` + 1
edges of ``clk`` in a row at which no fragment is taken on ``rast_`` (``IDLE``
of 0 turns it off). At ``IDLE`` 2, a fragment taken 33 edges after the last
one prevents the drain, and one taken 34 edges after it does not. The idle
drain pulses once, never holds the input, and is not started again until a
fragment has been accepted.

A hash-change drain starts when the core loads a configuration word whose fold
differs from the fold in use. The issue stops, so ``rast_ready`` falls once the
skid buffer is full. When every credit counter of the issue unit has been full
for 8 cycles, ``ord_drain`` is pulsed, so every fragment issued before the stop
has left B0 and is stamped before the epoch advances. The drain is complete
only when the empty flags of all five partitions, sampled at least 8 cycles
after the last credit came home, read empty. The new fold is then applied and
the issue resumes. If the flags already read empty, the fold is applied with
no pulse. A lookup that a full candidate queue holds in B1 or B2 can still
insert after the pulse, so the pulse is repeated every 1024 cycles until the
flags read empty. A fragment issued before the stop therefore leaves before
any fragment hashed by the new fold is looked up.

The fold in use resets to 0. A loaded word with another fold therefore runs a
short hash-change drain before the first fragment is issued.

The epoch timer runs freely and is not restarted by a drain. When the timer
and a drain start fall in one cycle, the epoch advances once. ``ord_drain`` is
high in the first cycle in which ``ord_epoch`` shows the advanced value.

The idle drain is armed by the first accepted fragment after reset.

Fields other than the fold take effect within 4 cycles of the load. Which
fragments in flight are judged by the old or the new tolerances is free.

8. Configuration and status
===========================

8.1 Ring protocol
-----------------

The ring is a daisy chain of nodes joined by 8-bit valid and ready links. A
packet is three bytes: a header ``{op[1:0], hop[5:0]}``, an address and a data
byte. The node takes packets in order and passes each on in order.

==== =============== ==========================================================
op   Name            Action at the node
==== =============== ==========================================================
0    write           hop 0: write the register, send op 3 with the same
                     address and data. Else send it on with hop less one.
1    read            hop 0: send op 2 with the address and the read data.
                     Else send it on with hop less one.
2    read response   sent on unchanged
3    write done      sent on unchanged
==== =============== ==========================================================

8.2 Registers
-------------

The registers are listed below. A write to a status or unused address is
acknowledged and changes nothing. A read of an unused address returns 0.

======= ============= ========= ======== =====================================
Addr    Name          Access    Default  Fields
======= ============= ========= ======== =====================================
0x00    HASH          rw        0x00     [1:0] fold
0x01    DEPTH_TOL_LO  rw        0x40     depth tolerance bits 7:0
0x02    DEPTH_TOL_HI  rw        0x00     depth tolerance bits 15:8
0x03    SLOPE_TOL_LO  rw        0x10     slope tolerance bits 7:0
0x04    SLOPE_TOL_HI  rw        0x00     [3:0] slope tolerance bits 11:8
0x05    AGE           rw        0x22     [3:0] age limit, [6:4] shift s
0x06    IDLE          rw        0x10     idle time in units of 16 cycles
0x07    CTRL          rw        0x01     [0] merge_en
0x10    STATUS        r         0x00     [0] loaded, [1] all empty,
                                         [2] hash drain, [3] idle drain
0x11    MERGED_LO     r         0x00     merged pairs, bits 7:0
0x12    MERGED_HI     r         0x00     merged pairs, bits 15:8
0x13    QUADS_LO      r         0x00     dispatched quads, bits 7:0
0x14    QUADS_HI      r         0x00     dispatched quads, bits 15:8
0x1F    ID            r         0x51     block identifier
======= ============= ========= ======== =====================================

Unused register bits read 0. The configuration word is the 46 bits of
registers 0x00 to 0x07, laid out as ``{merge_en, IDLE, AGE.shift, AGE.limit,
SLOPE_TOL, DEPTH_TOL, fold}`` from bit 45 down to bit 0. Before its first load
the core's copy holds the register defaults. The status word is the 36 bits
``{QUADS, MERGED, STATUS[3:0]}``. Status is a snapshot taken in the core domain
and is refreshed about every 8 ring clock cycles. The counters wrap.

STATUS.all_empty is the AND of the five registered empty flags. STATUS.hash_drain
is 1 while the issue is stopped for a fold change. STATUS.idle_drain is set by
the idle drain's pulse and cleared by an accepted fragment or when all
partitions read empty.

The node stores and forwards whole packets. It takes three bytes, acts in one
cycle and sends three bytes. ``ring_in_ready`` rises at the edge after the one
that takes the last outgoing byte, so the node passes at most one packet in 8
ring clock cycles. A response that the node generates (op 2 or 3) carries hop 0.
``ring_out_data`` is undefined while ``ring_out_valid`` is low. Only a write to
0x00 to 0x07 starts a configuration transfer.

8.3 Crossings
-------------

The configuration word crosses from the ring domain to the core by a four-phase
request and acknowledge handshake: the ring holds the word and raises its
request, the core captures the word and raises its acknowledge, the ring drops
the request, the core drops the acknowledge. The ring starts a transfer after
every register write, after its own reset, and when the core asks, and only
when it sees the acknowledge low. The core asks by holding a need signal high
from the end of its reset until it has loaded a word. The status word crosses
the other way by the same handshake, started by the core whenever the last
transfer has ended. Every control signal crosses through a two-flop
synchronizer, and the data words are stable while they are sampled.

The ``ring_clk`` period must be longer than three ``clk`` periods and at most
seven (8.75 ns), which the 5.0 ns and 1.25 ns clocks meet. The lower bound
keeps the held words stable while they are sampled. The synchronizer flops
and the held words have no reset, so a reset never changes a word that the
other side may be sampling. After a core reset the core holds its status
request low for 15 cycles, so that a request that the reset cut short is
never taken by the ring as a new one. With the minimum reset of 8 cycles, such
a request is covered for 23 ``clk`` cycles (28.75 ns), which must hold three
ring cycles and the 1.25 ns bound of the crossing. That allows a ring period
of up to 9.17 ns, and the upper bound is set at seven ``clk`` periods. Above
9.17 ns the ring can capture the held status word while the core reloads it,
and a read of ``STATUS`` returns a torn word.

9. Resets
=========

9.1 Reset structure
-------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each enters
a two-flop synchronizer and is then distributed as a pipelined synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. Every
partition gets its ``rst`` through the same number of stages, so all five
partitions and the top's core units see ``rst`` fall on one edge. Credit
pulses that reach a counter still in reset are lost, so this common release,
together with the 4-cycle delay of section 9.6, is required. In test mode
(``test_mode`` high) the synchronizers are bypassed.

9.2 Minimum lengths
-------------------

The core reset pipeline has two synchronizer stages, a port stage and one
flop for each destination, so every partition and the top's core units take
``rst`` on the fourth edge after ``rst_n`` changes. The port flops
(``rast_ready``, ``exp_req_ready``, ``exp_rsp_valid``) take reset from the port
stage, so they are low one edge before the partitions enter reset. The ring pipeline has two synchronizer stages, a port
stage and one more stage.

``rst_n`` must stay low for at least 8 cycles of ``clk``, and ``ring_rst_n`` for
at least 4 cycles of ``ring_clk``, with both clocks running. These cover the
synchronizer, the reset pipeline and one clear cycle of every flop. Neither
handshake needs a longer reset, because each side waits for the other's level
(section 8.3).

9.3 Core reset alone
--------------------

A reset of the core domain clears every fragment, candidate, quad and owner
request in flight, every resident, every credit counter and the free list.
All quad tags that were outstanding are void. ``rst_n`` is shared with the
rasterizer, dispatch and the export requester, which drop what they hold, so
no owner read of a quad dispatched before the reset is made after it. While
the core is in reset ``rast_ready``, ``exp_req_ready``, ``disp_valid`` and
``exp_rsp_valid`` are low, and a quad offered on ``disp_`` at reset entry is
dropped. Because ``rst_n`` passes the synchronizer and the reset pipeline, the
port flops go low on the fourth edge and ``disp_valid`` on the fifth edge after
``rst_n`` falls; dispatch, which shares ``rst_n``, ignores ``disp_valid`` from
the fall of ``rst_n`` on. After the reset the core asks the ring for the configuration word.
``rast_ready`` rises once the word is loaded and every credit is home.
``exp_req_ready`` rises in the first cycle after the reset pipeline ends. The
ring domain is not affected. Its status copy keeps the last snapshot from
before the reset until the first transfer after it, which starts at least 15
cycles after the reset ends.

9.4 Ring reset alone
--------------------

A reset of the ring domain returns every register to its default and drops
any packet inside the node. ``ring_in_ready`` and ``ring_out_valid`` are low
while the ring domain is in reset. After the reset the ring sends its default
word to the core. The core loads it at most 12 cycles of ``ring_clk`` after the
fourth edge after ``ring_rst_n`` rises, as for a register write, and fields
other than the fold take effect 4 cycles of ``clk`` later. A change of fold
then starts a hash-change drain. Core traffic goes on throughout.

9.5 Both resets
---------------

When both resets are applied, in either order and with any overlap, the
block ends as after a core reset that follows a ring reset. When the core
leaves reset before the ring reset has reached the ring's registers, the core
can first load the word held before the ring reset. The default word then
follows as after a ring reset alone (section 9.4).

9.6 Credits at reset
--------------------

Credit counters reset to zero. Each receiver returns its full credit count,
one pulse a cycle, starting 4 cycles after its own reset ends. The senders
leave reset in the same cycle as the receivers, so no pulse is lost.

10. Owner lookup
================

The owner lookup has a fixed latency of 5 cycles. A request accepted at
clock edge k has its response sampled at edge k+5. The path holds five
registers: the east-end input flop, the merge input flop, the owner macro's
address register, the merge output flop and the east-end output flop.
``exp_req_ready`` is high whenever the core is out of reset, so a request can
be accepted every cycle.

11. Memories
============

Every macro sits behind a wrapper with its own behavioural model.

=================== ================== ====== =================================
Macro               Wrapper            Count  Use
=================== ================== ====== =================================
fakeregfile_64x64   qfm_rf_2c_64x64    8      tags, ways 0 and 1 and ways 2
                                              and 3, 32 bits a way
fakeram_256x64      qfm_ram_sp_256x64  8      payload, low and high halves
fakeregfile_128x64  qfm_rf_2c_128x64   1      owner words by quad tag
=================== ================== ====== =================================

The two-clock register files have both clock pins on ``clk``. A read and a
write at one address on one edge return the old word. Read data is valid in
the cycle after the read address is registered. The single-port RAM does one
read or one write a cycle.

12. Timing budgets
==================

12.1 Clocks
-----------

The clocks are listed below. Setup uncertainty is 40 ps and hold uncertainty
8 ps in every mode, with 5% on-chip variation early and late on cells and
nets, and 10% on the memory macros, which have only a typical view.

========== ========== ========== ===================================================
Clock      func       shift      Source
========== ========== ========== ===================================================
clk        1.25 ns    10 ns      ``clk`` pin, north edge at the centre
ring_clk   5.0 ns     10 ns      ``ring_clk`` pin, west end; asynchronous to ``clk``
========== ========== ========== ===================================================

Setup is signed off at SS, 0.63 V, 100 C and hold at SS and FF. In the func
mode ``scan_en`` and ``test_mode`` are 0, and in the shift mode both are 1.
Every path between the two clocks is bounded by a maximum delay of 1.25 ns
without clock latency and has no hold check, because every crossing is a
synchronized control level or a word held stable while it is sampled.

12.2 Port budgets
-----------------

Every partition port is registered inside the partition. A pin-to-flop or
flop-to-pin path inside a partition gets 35% of the period (437.5 ps), and the
outside, which is the other partition's 35% and the top's wire, gets the
remaining 65% (812.5 ps). One bank constraint set therefore holds in every
placement, because no budget depends on the bank's position in the strip.
The top's wire between two partitions has 375 ps, which covers the 200 um
from u_bank0 to u_merge through the south band with repeaters.

The merge partition's ``disp_`` ports face the die edge through the south
band. Their outside budget is the top's 560 ps plus 60 ps for the top's port
buffer (47 to 54 ps at SS into 14 fF, 57 ps with the 5% derate) and about
14 um of wire, so 620 ps (2.06 ns in shift).

The top's port budgets are listed below. They count from the mean clock
arrival at the registers.

================================== ========= ==========================================
Ports                              func      Budget holder
================================== ========= ==========================================
rast_*                             500 ps    rasterizer, north edge
disp_*                             560 ps    dispatch, south edge
exp_*                              680 ps    export path, east end
ring_in_*, ring_out_*              2.0 ns    ring, west end, on ring_clk
scan_*, scan_en, test_mode         500 ps    tester, west end (2.0 ns in shift)
================================== ========= ==========================================

Every scan output (``scan_out[22:0]``) and the partition chains' scan
inputs (``scan_in[19:0]``) are held at 0 inside the top while ``test_mode``
is 0, so in func they carry no path. The 500 ps budget binds only the
inputs of the top's own chains on ``clk`` (``scan_in[21:20]``), and
``scan_in[22]`` keeps the ring budget. Section 12.4 gives the reason.

12.3 Set-conflict check
-----------------------

The longest planned single-cycle path is the set-conflict check in B2. It
starts at the tag macro's clock-to-output of 218 ps, 240 ps with the 10%
derate for a typical-only view. After 40 ps of uncertainty, about 35 ps of
setup and the 5% derates, about 860 ps are left for the way compare, the
forwarding from B3 and B4 and the victim choice. This is an estimate,
because the macro has only a typical view.

12.4 Test protocol
------------------

``scan_en`` and ``test_mode`` change only while both clocks run at the shift
period of 10 ns, and never within a rising edge of ``clk``. Sign-off holds
them by case analysis in each mode. The implementation flow leaves them
free, so that the shift paths get hold repair, and times their changes over
8 periods of ``clk`` and 2 of ``ring_clk`` with hold on the launch edge.
The scan shift testbench checks the protocol at every change of
``scan_en``: the rising edges of ``clk`` before and after it must lie at
least 10 ns apart.

The partitions' chains end at their own scan pins, up to 550 um from the
scan ports at the west end. That wire alone takes about 500 ps, which is
the whole func budget of the scan ports, and the first full sign-off of the
top missed it by 81.8 ps on ``u_bank3``. Nothing outside samples a scan
output in func, so the top gates each partition chain's output with
``test_mode`` (``scan_out[19:0] = partition_scan_out & test_mode``). In func,
where ``test_mode`` is 0, those outputs are constant 0, and sign-off's case
analysis removes their paths without an exception. The testbench asserts in
every run that ``scan_out[19:0]`` reads 0 while ``test_mode`` is 0.

The chain inputs have the same length. A scan flop's SI pin is timed in func
whatever its enable, and flat timing of the closure top read -19.4 ps at SS
from ``scan_in[13]`` to a flop of ``u_bank2`` against the 500 ps budget,
where the top's sign-off with the partitions' views read the path as met.
In func every scan enable is 0, so no flop takes SI, and the top also gates
each partition chain's input with ``test_mode``
(``partition_scan_in = scan_in[19:0] & test_mode``): in func those inputs are
constant 0 and carry no path. In shift the gates pass both ends of the
chains, and the paths are timed against the 2.0 ns shift budget.

The top's own chains are stitched after placement, and their flops lie
about 180 to 515 um from the scan ports. Each chain runs out along one
half of its flops and back along the other, so that it starts and ends at
the flops nearest the west end. Its output is an AND of the last flop with
``test_mode``, added by the stitching, so ``scan_out[22:20]`` are constant
0 in func like the partition chains' outputs. Without the gate the end of
chain 20 was the worst func path of the block. Chain 22 runs on
``ring_clk`` and takes the same gate, because ``test_mode`` changes only
while both clocks run at the shift period, so the gate adds no crossing
and makes every scan output 0 in func. The inputs of the top's own chains
reach only SI pins, which no flop takes in func, and keep their 500 ps
budget.

12.5 Clock trees
----------------

Each level has its own tree on ``clk`` from its clock pin. The top's tree
runs from the ``clk`` pin at the north edge centre to the top's own
registers and to the five partition clock pins, and is balanced so that
the partitions' registers are clocked with the top's. The ring clock has a
tree of its own in the top. The memories' clock pins hang on the register
tree at the depth of the registers.

The limits below hold at SS with extracted parasitics. Skew is the spread
of the clock arrivals over a level's registers and memory clock pins, and
insertion delay is the mean arrival from the level's clock pin.

====================== ========= ==============================================
Figure                 Limit     Reason
====================== ========= ==============================================
Skew, each level       100 ps    8% of the period, within the path budgets
Insertion, partition   350 ps    leaves the top's tree room to balance them
Insertion, top         600 ps    the partitions' delay and the top's strip
====================== ========= ==============================================

13. Credits
===========

13.1 Top to bank
----------------

The round trip of a top-to-bank credit is 5 cycles, so the 8 credits cover it
with room for a full-set stall. The cycles are listed below, from the edge k
at which qfm_issue loads ``in_valid``.

====== ====================================================================
Edge   Event
====== ====================================================================
k      ``in_valid``, ``in_set`` and ``in_quad`` loaded at the top
k+1    bank input register
k+2    B0 pop into B1, ``in_credit`` loaded
k+3    ``in_credit`` registered at the top
k+4    credit counter updated
k+5    next ``in_valid`` on that credit
====== ====================================================================

13.2 Bank to merge partition
----------------------------

The round trip of a bank-to-merge credit is 5 cycles against 6 credits and 6
FIFO entries per bank. The cycles are listed below, from the cycle c in which
``cand_valid`` is high.

======= ====================================================================
Cycle   Event
======= ====================================================================
c       ``cand_valid`` high from the bank's output flop
c+1     merge input register holds the candidate
c+2     FIFO entry holds it, M1 pops it
c+3     ``candN_credit`` high from a flop
c+4     bank's credit register holds it
c+5     ``cand_valid`` high for a candidate sent on that credit
======= ====================================================================

14. Floorplan
=============

14.1 Outline
------------

The strip is four times as long as it is tall, with the partitions in one row
from west to east: u_bank0, u_bank1, u_merge, u_bank2, u_bank3. All five have
one height. u_bank2 and u_bank3 are mirrored about the vertical axis, so every
bank has its candidate pins on the edge that faces the merge partition. Bands
of 14.04 um along the north and south edges carry the top's logic and the
candidate buses of u_bank0 and u_bank3.

The outline is derived from the synthesized netlists by the plan's rules: 55%
utilization in the bank and 52% in the merge partition, counting cells with
scan, taps and macros over the core, channels of 10 um (at most 12 um), and a
die four times as long as it is tall. The outline below was derived by
``make outline`` from the netlists of the frozen RTL and is kept as the
outline of the design.

The partitions' RTL is frozen at the commit that starts the assertions at the
first reset (84f769a). A later change to the RTL needs a reason from a report,
a review or a failing test. Two changes followed. The top gates the
partitions' scan outputs with ``test_mode`` (section 12.4), which moves no
partition's netlist. The bank's evictor leaves out of a drain's count the
move-on of an operation judged with the previous stamp mask (section 5.2),
which moves the bank's synthesized netlist by 401 cells, to 22,333. At the
kept outline the bank reads 54.95% after scan, inside its one-point band, so
the outline stands. ``make outline`` on the current netlists gives 96.12 by
104.76 um (bank), 105.732 by 104.76 um (merge partition) and 531.36 by 132.84
um (die), which is not used. An earlier outline of 96.12 by 105.03 um (bank),
105.084 by 105.03 um (merge partition) and 532.44 by 133.11 um (die), derived
before the freeze, placed the merge partition at 53.02% after scan, outside
the one-point band that the project's utilization check allows, and was
replaced by the outline below.

The outline is given in the table below.

=========== =================== =========== =============================
Level       Width by height     Area        Utilization target
=========== =================== =========== =============================
qfm_bank    95.688 by 104.49 um  9,998 um2  55%
qfm_merge   106.002 by 104.49   11,076 um2  52%
qfm_top     530.28 by 132.57    70,300 um2  ratio 4.000
=========== =================== =========== =============================

The height is 387 rows of 0.27 um. The bank's width is a multiple of the
site (0.054 um) and an odd multiple of half the M5 pitch (0.024 um), so that
the mirrored banks keep their north-edge pins on M5 tracks. The partition
row (four banks, the merge partition and four channels of 10.048 um) is
528.946 um long, within the die's 530.28 um.

The plan's first estimate of 79 by 95 um for the merge partition could not be
placed by the first netlist, whose cells alone exceeded the core.

14.2 Macros
-----------

In each bank the four macros stand at the west edge of u_bank0's own frame,
away from the merge partition, in two columns. The payload pair is stacked in
the outer column from the south edge. The tag pair stands in a second column
toward the north, near the input pins, with a channel of 5.04 um between the
columns that is kept free of rows. The south part of the second column is
left to logic, so the lower payload macro faces open logic. Every macro's
pins, on its west side in M4, face east, so the macros are mirrored. The
owner macro sits at the north-east of the merge partition, 4.32 um back from
the east edge, between the packer and the export path, with its pins facing
the logic.

14.3 Pins
---------

The pin sides of each level are listed below. Each bus is spread evenly,
in bit order, over its span.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Pins
   * - qfm_bank
     - North: ``in_``, ``clk``, ``rst``, ``cfg_``, ``ord_``, ``stat_``,
       ``scan_``. East, lower half: ``cand_``.
   * - qfm_merge
     - West: ``cand0_``, ``cand1_``. East: ``cand2_``, ``cand3_``. North:
       ``own_``, ``cfg_``, ``stat_``, ``clk``, ``rst``, ``scan_``. South:
       ``disp_``. ``cand1_`` and ``cand2_`` are on the lower halves, level
       with the banks' ``cand_`` pins, and ``cand0_`` and ``cand3_`` on the
       upper halves.
   * - qfm_top
     - North centre: ``clk``, ``rast_``. South centre: ``disp_``. East:
       ``exp_``. West: ``ring_``, resets, ``scan_en`` and ``test_mode`` in
       the north band, ``scan_in`` and ``scan_out`` in the south band.

14.4 Power grid
---------------

The rails are VDD and VSS. Each partition has M1 and M2 followpins and
vertical M5 and horizontal M6 straps on a 5.4 um pitch, with its supply pins
on its M6 straps (0.288 um, one VSS and VDD pair 0.384 um apart in every
pitch). The top's grid is built on top of them and carries no signal on M8
and M9. Its straps are listed below.

======= ========== ======== ================ ====================================
Layer   Direction  Width    Pitch per rail   Extent
======= ========== ======== ================ ====================================
M1, M2  horizontal 0.018    0.54 (rows)      followpins of the bands and channels
M7      vertical   0.544    10.8             bands and channels
M7      vertical   0.544    5.4              over each partition, one VSS and VDD
                                             pair straddling its centre
M8      horizontal 1.7      5.4              whole core, gap over each partition
                                             pin pair
M9      vertical   2.0      6.0              whole core, the supply pins
======= ========== ======== ================ ====================================

The strap sizes follow from the layers' rules. Long straps on M8 and M9 need
1.0 um of spacing, and neither layer takes a strap wider than 2.0 um. M9
therefore carries 2.0 um straps at 3.0 um, which fill two thirds of the
layer. M8 keeps the partitions' 5.4 um pitch, so that each pitch holds
two 1.7 um straps and two 1.0 um gaps (63% of the layer). Each gap lies over
one VSS and VDD pin pair of the partitions, so that both rails reach their
pins through M7 runs of about 0.3 um. M7 over the partitions follows their
M6 pitch, which doubles the M6 to M7 via arrays to about 320 per rail and
bank. The top routes almost no signal on M7 over the partitions. In the bands
and channels, where it routes its signals, M7 keeps a 10.8 um pitch.

The static IR analysis draws the whole current of a partition through one
point of each supply pin, the point nearest the partition's centre. A bank
draws about 34 mW, about 48 mA per rail, and all of it converges on that column.
One VSS and VDD pair of M7 straps therefore straddles the centre of each
partition, 0.308 um either side of it. Both the M7 offsets and the M8 offset
are derived from the partitions' masters and placement when the grid is
built.

Every via array of the grid has a cut pitch (0.078 um from V2 to V7, 0.114
um on V8), which keeps the cuts at the deck's spacing of 45 and 57 nm. The
partition grids keep one row (0.27 um) clear at the partitions' north and
south edges, so that the first band rows get their vias to M7.

The chip's bump pads are modelled as feed points on M9. The pads are 16 um
squares, 50 um apart for each rail, with the VSS lattice offset from the VDD
lattice by 25 um both ways and centred on the die. Each pad feeds every M9
strap of its rail that lies wholly under it, at the pad's centre and 6 um
above and below it. The feed points stand in the sign-off configuration of
the top and must be derived again when the outline or the M9 pitch changes.

Static IR drop is limited to 3% per rail in total, shared as 1.5% at the top
and 1.5% in each partition, at 4 mW for each single-port and 3 mW for each
two-clock macro. The measured drops, per layer and in sum with each partition, are in the
record of the top power grid in runs/, each with the run that made it.

14.5 Routing layers
-------------------

The partitions route signals and supplies up to M6. The top routes signals up
to M7, which is vertical, so it cannot cross a partition from east to west,
and its long buses use the two bands. M8 and M9 carry only power.

15. ECO variant
===============

The ECO variant of the merge partition adds one merge rule, under which
fragments of opposite facing never merge. It is made on the routed database
of the frozen merge partition and keeps that partition's outline, pins and
macros. The bank partition and the top are not changed.

15.1 Facing rule
----------------

The ECO variant adds a sixth rule to the five of section 4.

6. Facing: ``o.facing`` equals ``n.facing``.

A pair merges when ``CTRL.merge_en`` is 1 and all six rules hold. The
statement in section 4 that facing is not a merge rule applies to the frozen
design only. The rule is evaluated in M2b together with the depth and slope
tolerances, from the facing bits that the pair carries out of M2a. The
latency, stalls and credits of section 6.1 are therefore unchanged. A pair
that fails only the facing rule leaves as two quads, older first, like any
other failed pair, and is not counted by ``stat_merged`` or ``MERGED``.

In the RTL the rule is one more term of the merge decision in
qfm_merge_decide. No register is added or renamed, and the merge flag of M2b
(``u_decide.out_merge``) is the only register whose next state changes.

15.2 Output quad and owner word
-------------------------------

The layouts of sections 2.4 and 2.5 are unchanged. Because both fragments of
a merged quad now have the same facing, bit 3 of every covered sample in its
owner word equals the facing bit of the quad (bit 51). An unmerged quad carries its
own fragment's facing in both places, as before. In the ECO variant the
facing bit of a covered sample therefore always equals the facing bit of its
quad, while in the frozen design a merged quad can hold samples of both
facings. Uncovered samples keep the code 0000.

15.3 Output rate
----------------

The input rate stays at one partial quad per cycle, with at most one quad out
per cycle, because every fragment still leaves in exactly one quad. What
changes is the number of quads. Every pair that meets rules 1 to 5 but has
opposite facing now leaves as two quads instead of one. Each extra quad also
takes a quad tag and an owner read on the export port.

If each primitive is back-facing with probability b, independently of its
neighbours, a share 2b(1 - b) of the pairs that merge in the frozen design
fail the facing rule. The workload run of the testbench makes each triangle
back-facing with b = 0.06, which gives 11.3% for a large number of
primitives.

The workload run (``+test=workload +seed=1``, 3,000 fragments in 4 draws)
gave the figures below. The frozen figures come from the bench check of the
frozen merge partition's sign-off run, and the ECO figures from the bench
check run on the ECO design description (designs/qfm_merge_eco.json).

===================== ============ ============
Figure                Frozen       ECO variant
===================== ============ ============
Merged pairs          922          765
Quads dispatched      2,079        2,236
Quads per fragment    0.693        0.745
Input rate            100.00%      100.00%
Owner lookup          5 cycles     5 cycles
===================== ============ ============

The run lost 157 of 922 merges (17.0%) and dispatched 7.6% more quads.

15.4 Build
----------

The frozen RTL, testbench, reference model and scripts stay as they are, so
make still rebuilds the frozen databases. The changes of the ECO variant are
patches in eco/ for ``patch -p1``, which make applies to copies under
build/eco. The RTL change is qfm_merge_facing.patch, and the testbench and
reference model take the rule from qfm_tb_facing.patch.

The make targets of the patched RTL are listed below.

============== ===============================================================
Target         Work
============== ===============================================================
eco-rtl        copies rtl/ to build/eco/rtl and applies the RTL patch there
eco-synth      synthesizes the patched merge partition with the frozen
               partition's synthesis settings into
               build/eco/qfm_merge/1_synth.v
============== ===============================================================

Each target runs again only when the hash of its inputs changes. The ECO
design description names the patched copies, which must be built before the
sign-off command reads it. The physical ECO changes the frozen routed
database of the merge partition to match the patched netlist, and must change
fewer than 3% of its instances.
