..
   ===========================================================================
   interface.rst : ports, registers and conflicts of qfm_top
   ===========================================================================

=========================
Hawksbill-QFM interface
=========================

1. Design
=========

Hawksbill-QFM takes partial quads from one rasterizer, merges pairs at one
quad position into fuller quads and hands them to shader dispatch, one quad
in and at most one quad out per cycle. An export requester reads the owner
word of every dispatched quad by its quad tag. Configuration and status are
reached over an 8-bit register ring. This document gives what is seen at the
ports and registers of ``qfm_top``. Formats, merge rules and the register
table are given in the Hawksbill-QFM specification and are cited here by
section.

The block has two clock domains. The core domain runs on ``clk`` (1.25 ns)
and holds the rasterizer, dispatch and export ports. The ring domain runs on
``ring_clk`` (5.0 ns, asynchronous to ``clk``) and holds the ring ports. Each
domain has its own reset pin.

2. Ports
========

2.1 Transfers
-------------

Every link of the block uses valid and ready. A transfer happens at a rising
edge of the link's clock at which valid and ready are both high. A sender
must hold valid high and its data stable from the cycle it raises valid until
that edge. Every ready and valid output of the block comes from a flop, so
no output depends on an input in the same cycle. Data outputs are undefined
while their valid is low. The external delays and die edges of every port
are given in Hawksbill-QFM specification, section 7.1.

2.2 Rasterizer
--------------

The rasterizer ports are listed below. They are on ``clk``.

============== ===== ====== =====================================================
Port           Dir   Width  Use
============== ===== ====== =====================================================
rast_valid     in    1      fragment offered
rast_quad      in    160    fragment, laid out as in the specification, section
                            2.1
rast_ready     out   1      the block takes a fragment at this edge
============== ===== ====== =====================================================

``rast_ready`` comes from a flop in front of a two-entry skid buffer, so it
can be high in every cycle and a fragment can be taken at every edge. It
falls when the skid buffer fills, which happens when the bank that the head
fragment hashes to has no credit, during a hash-change drain, and while the
core has no loaded configuration word. The issue is in order, so one bank
without credit stops the input for every bank. A fragment with zero coverage
is legal and leaves as a quad with zero coverage.

2.3 Dispatch
------------

The dispatch ports are listed below. They are on ``clk``.

============== ===== ====== =====================================================
Port           Dir   Width  Use
============== ===== ====== =====================================================
disp_valid     out   1      quad offered
disp_quad      out   208    output quad, laid out as in the specification,
                            section 2.4
disp_ready     in    1      dispatch takes the quad at this edge
============== ===== ====== =====================================================

Once ``disp_valid`` is high, it stays high with ``disp_quad`` unchanged until
the edge at which ``disp_ready`` is high. ``disp_ready`` may stay low for any
number of cycles. Back-pressure then fills the merge partition, the banks and
the input in turn, and no fragment is lost (section 4.4).

2.4 Export
----------

The export ports are listed below. They are on ``clk``.

=============== ===== ====== ====================================================
Port            Dir   Width  Use
=============== ===== ====== ====================================================
exp_req_valid   in    1      owner read request
exp_req_tag     in    7      quad tag, from bits 50:44 of a dispatched quad
exp_req_ready   out   1      the block takes the request at this edge
exp_rsp_valid   out   1      owner word valid, one cycle per request
exp_rsp_owner   out   64     owner word, laid out as in the specification,
                             section 2.5
=============== ===== ====== ====================================================

``exp_req_ready`` is high in every cycle while the core is out of reset, so
a request can be taken at every edge. The owner lookup has a fixed latency:
a request taken at edge k has ``exp_rsp_valid`` and its word sampled at edge
k+5. The response has no ready and must be taken when it is offered.
Responses come in request order, one for every request taken.

Every dispatched quad must be read exactly once. The read releases the tag,
which can then be given to a new quad. A response always carries the word
of the quad that was read, even when its tag is given out again at once. A
quad that is never read keeps its tag, and with 128 tags outstanding no
further quad is packed, so the input stops.

2.5 Ring
--------

The ring ports are listed below. They are on ``ring_clk``.

=============== ===== ====== ====================================================
Port            Dir   Width  Use
=============== ===== ====== ====================================================
ring_in_valid   in    1      byte offered by the upstream node
ring_in_data    in    8      byte
ring_in_ready   out   1      the node takes the byte at this edge
ring_out_valid  out   1      byte offered to the downstream node
ring_out_data   out   8      byte
ring_out_ready  in    1      the downstream node takes the byte at this edge
=============== ===== ====== ====================================================

A packet is three bytes in order: a header ``{op[1:0], hop[5:0]}``, an
address and a data byte. The node stores and forwards whole packets. It
takes all three bytes, acts on the packet in the next cycle and then offers
three bytes. It holds one packet at a time, so ``ring_in_ready`` falls at
the edge that takes the third byte and rises at the edge after the one that
takes the last outgoing byte. Packets leave in the order they came, at most
one in 8 cycles of ``ring_clk``. The ops and hop handling are given in the
specification, section 8.1. A packet with op 0 or 1 and a hop other than 0
is passed on with its hop less one. Ops 2 and 3 are passed on unchanged
whatever their hop. A response that the node generates carries hop 0.

2.6 Clocks, resets and test
---------------------------

The remaining ports are listed below.

============== ===== ====== =====================================================
Port           Dir   Width  Use
============== ===== ====== =====================================================
clk            in    1      core clock, 1.25 ns, 10 ns in shift
ring_clk       in    1      ring clock, 5.0 ns, 10 ns in shift
rst_n          in    1      core reset, asynchronous, active low
ring_rst_n     in    1      ring reset, asynchronous, active low
scan_en        in    1      scan shift enable, 0 in function
test_mode      in    1      test mode, 0 in function
scan_in        in    23     scan chain inputs (section 7)
scan_out       out   23     scan chain outputs (section 7)
============== ===== ====== =====================================================

The ``ring_clk`` period must be longer than three ``clk`` periods and at
most seven (8.75 ns). The 5.0 ns and 1.25 ns clocks meet both bounds. The
lower bound holds each crossing word stable while it is sampled. The upper
bound keeps the ring from capturing a status word that the core reloads
after a core reset, which would give a torn ``STATUS`` read (specification,
section 8.3).

3. Ordering
===========

Every quad position maps to one bank and one set under a given hash fold.
At one position, the fragments taken on ``rast_`` leave on ``disp_`` in the
order in which they were taken, and this holds across a hash-change drain.
Each fragment leaves in exactly one quad. The order of quads from positions
that lie in different banks is free. Between positions in one bank the order
follows the bank's lookups and evictions, and a testbench should check order
per position only.

A pair is formed when a fragment finds a resident at its position, and the
resident is the older fragment. A pair that merges leaves as one quad whose
fields are given in the specification, sections 2.4 and 2.5: the coverage
is the OR of both, the plane, sequence number, facing and ``attr_old`` come
from the older fragment, ``offset`` is the sequence distance, ``attr_new``
is the newer fragment's pointer and ``source`` marks the pixels that only
the newer fragment covers. A pair that fails any merge rule of the
specification, section 4, leaves as two quads, the older first. They are
consecutive on ``disp_``, with no other quad between them, and each carries
its own fragment with ``offset``, ``source`` and ``attr_new`` at 0. Every quad
carries its own tag.

A single leaves when a resident is evicted from a full set, when it expires
in the age evictor, when a drain removes it, and when a fragment with full
coverage (0xFFFF) misses. A full-coverage fragment that finds a resident
forms a pair.

4. Conflicts
============

4.1 Bank pipeline
-----------------

Requests that meet in one bank are listed below with their outcome. In every
case the outcome seen at the ports is the outcome of the same lookups made
one at a time in the order taken, which the reference model in Reference and
protocol models, section 1, gives.

=========================================== ====================================
Case                                        Outcome
=========================================== ====================================
Two lookups of one set 1 cycle apart        The later one sees the earlier
                                            one's insert, hit or eviction.
Two lookups of one set 2 cycles apart       The later one sees the earlier
                                            one's insert, hit or eviction.
A lookup held in B2 by a full-set miss or   The held lookup sees every
a queue stall                               operation ahead of it, including
                                            one that leaves B4 during the
                                            stall.
The age evictor and a lookup of the same    Whichever decides first in B2 takes
resident                                    the resident, and which one that is
                                            is free. The resident leaves
                                            exactly once, as a single or in a
                                            pair.
Candidate queue full                        B2 stalls. Nothing is lost.
=========================================== ====================================

4.2 Owner tags
--------------

Tags are allocated lowest free first when a quad is packed, and the first tag
after a reset is 0. The tag list chooses the next tag a cycle ahead of its
allocation. Reads that meet an allocation have the outcomes below.

=========================================== ====================================
Case                                        Outcome
=========================================== ====================================
Read of a tag that is not allocated         All-zero word. Nothing is
                                            released.
Read of the tag chosen as the next tag but  All-zero word. Nothing is
not yet allocated                           released.
Read and allocation of one tag in the same  The read counts the tag as not
cycle                                       allocated: all-zero word, nothing
                                            released.
Read of an allocated tag whose quad has not Undefined word. No requester can
yet been offered on ``disp_``               know the tag yet.
Second read of a tag                        Outside the protocol. It returns
                                            zero, or the word of a later quad
                                            that has the tag again.
=========================================== ====================================

An owner read never meets an owner write on an allocated tag. The owner word
is written no later than the edge at which dispatch can first take the
quad. The requester learns the tag only from that transfer, and its request
reaches the macro at least one edge after the write.

4.3 Configuration
-----------------

A write that changes the hash fold starts a hash-change drain once the core
loads the word. The issue stops in the cycle after the load, and
``rast_ready`` falls once the skid buffer holds two fragments. Every resident
is drained as a single before the first fragment is issued with the new
fold, so no pair joins fragments issued under different folds. The fragments
still in the skid buffer at the load are issued with the new fold. The new
fold is applied, and ``rast_ready`` rises, when every credit has been home
for 8 cycles and the empty flags of all five partitions, sampled after that,
read empty. The time taken depends on the residents and on dispatch.
``STATUS.hash_drain`` is 1 throughout. When the block is empty the fold is
applied with no drain.

A write of any other field during traffic takes effect within 4 cycles of
``clk`` after the core loads the word. The core loads it at most 12 cycles of
``ring_clk`` after the node acts on the write, which is the edge at which
``ring_out_valid`` rises for its write-done packet. A pair whose newer
fragment is taken on ``rast_`` after those 12 ring cycles and 4 core cycles
is judged by the new tolerances and merge enable, and a pair dispatched
before the write by the old ones. For the pairs in between, which values are
used is free.

A ring write during a core reset is acknowledged on the ring as usual. After
its reset the core asks for the word and loads the ring's current word, so
the write is never lost.

4.4 Back-pressure and credits
-----------------------------

With ``disp_ready`` low the two-entry skid buffer fills, packing stops, the
candidate FIFOs of the merge partition fill, and the banks run out of merge
credits. Their candidate queues fill, B2 stalls, the bank input FIFOs fill,
the top runs out of bank credits and ``rast_ready`` falls. No fragment,
candidate or quad is dropped, and the flow resumes when ``disp_ready`` rises.

After a reset every credit counter is zero. Each receiver of a credit link
returns its full count, one pulse a cycle, starting 4 cycles after its own
reset ends. All five partitions and the top's core units leave reset on one
edge, so every pulse reaches a sender that is already out of reset and none
is lost. The input opens only when every bank credit is home (section 5.2).

4.5 Status snapshots
--------------------

The status registers hold a snapshot of the core's status word, which the
core sends over its own handshake whenever the previous one has ended. A
read returns a snapshot that the core took no more than 10 cycles of
``ring_clk`` before the node acted on the read. The snapshot is never torn.
The counters include a transfer on ``disp_`` 2 cycles of ``clk`` after it.
``MERGED`` counts a merged quad when it is packed, which can be up to two
quads ahead of its dispatch.

5. Resets
=========

5.1 Minimum lengths
-------------------

``rst_n`` must stay low for at least 8 cycles of ``clk``, and ``ring_rst_n``
for at least 4 cycles of ``ring_clk``, with both clocks running. Each pin
passes a two-flop synchronizer and a pipelined synchronous reset. Edge counts
below number the edges of the domain's clock, with edge 1 the first edge
that samples the pin's new level, in function mode. An asynchronous change
that misses setup at edge 1 moves every count by one.

5.2 Port edges
--------------

The ports in reset are listed below with the edges at which they change. No
port accepts a transfer while the logic behind it is in reset.

================ ============ ================== ================================
Port             Domain       Low from edge      High again
================ ============ ================== ================================
rast_ready       core         4 after fall       when the word is loaded and every
                                                 credit is home, at the earliest
                                                 after edge 21 after the rise
exp_req_ready    core         4 after fall       after edge 4 after the rise
exp_rsp_valid    core         4 after fall       with the next response
disp_valid       core         5 after fall       with the next quad
ring_in_ready    ring         4 after fall       after edge 5 after the rise
ring_out_valid   ring         4 after fall       with the next packet
================ ============ ================== ================================

The rasterizer, dispatch and the export requester share ``rst_n``. They
ignore ``rast_ready``, ``disp_valid``, ``exp_req_ready`` and ``exp_rsp_valid``
from the fall of ``rst_n`` on, and any transfer at an edge after the fall is
void.

5.3 Core reset alone
--------------------

A core reset clears every fragment, candidate, quad and owner request in
flight, every resident, every credit counter and the free list of tags.
Fragments taken before the reset that have not been dispatched are dropped,
a quad offered on ``disp_`` at reset entry is dropped, and a request taken
whose response has not been given gets none. Every quad tag is void, and the
export requester, which shares ``rst_n``, drops its outstanding reads.

A request can be taken at the fifth edge after ``rst_n`` rises at the
earliest, and a read before the first quad returns an all-zero word. The core's
configuration reverts to the defaults, and the core asks the ring for its
current word. ``rast_ready`` stays low until that word is loaded and every
bank credit is home. If the word's fold is not 0, a short hash-change drain
runs before the first fragment is issued.

The ring domain is not affected and goes on passing packets. ``STATUS.loaded``
reads 0 until the word is loaded. The ring's snapshot is updated by the first
status transfer after the reset, which the core starts no earlier than 15
cycles after its reset ends. Until then a read returns the last snapshot
taken before the reset.

5.4 Ring reset alone
--------------------

A ring reset returns every register to its default and drops the packet
inside the node, including bytes of a packet partly taken or partly sent.
The node starts a new packet with the first byte that it takes after the
reset, so the neighbouring nodes must also restart at a packet boundary.
The status registers read 0 until the next status transfer. After the reset
the ring sends its default word to the core. The core loads it within 12
cycles of ``ring_clk`` counted from edge 4 after ``ring_rst_n`` rises, as for
a write (section 4.3), and fields other than the fold take effect 4 cycles of
``clk`` later. If the fold was not 0, the core runs a hash-change drain.
Core traffic goes on throughout, with ``rast_ready`` falling only for that
drain.

5.5 Both resets
---------------

When both resets are applied, in either order and with any overlap, the
block ends as after a core reset that follows a ring reset. The core holds
the default word, and every tag is void. When the core leaves reset before
the ring reset has reached the ring's registers, the core can first load the
word held before the ring reset, and fragments can be taken under it. The
default word then follows as after a ring reset alone (section 5.4).

6. Configuration and status registers
=====================================

The registers, their addresses, defaults and fields are given in the
specification, section 8.2, and the configuration word in the same section.
The access rules at the ring are listed below.

============================== ==============================================
Packet at the node (hop 0)     Response and effect
============================== ==============================================
write to 0x00 to 0x07          op 3 with the same address and data. The
                               register is written, and a configuration
                               transfer to the core starts, even when the
                               value is unchanged.
write to a status or unused    op 3 with the same address and data. Nothing
address                        changes and no transfer starts.
read of 0x00 to 0x07, 0x10 to  op 2 with the address and the register value.
0x14 or 0x1F                   Unused bits read 0.
read of an unused address      op 2 with the address and data 0
============================== ==============================================

Bits written to unused register bits are dropped. A write is applied to the
register at the edge at which ``ring_out_valid`` rises for its write-done
packet. The core uses the new word as section 4.3 gives. Several writes in a
row are carried as whole words, so the core ends with the last word written.

The age limit L and shift s of ``AGE`` set how long a resident waits for a
partner. Without a drain, it expires at the L-th epoch advance after its
insert, at least (L - 1) x 2^(8+s) and less than L x 2^(8+s) cycles after
it, and leaves as a single when the sweep next reaches its set
(specification, section 5.2). At the reset value (limit 2, shift 2) it
expires 1,024 to 2,048 cycles after its insert.
With the age evictor on, the 4-bit stamp lets a resident that the sweep
misses read as young again and survive a drain that starts 16 epochs after
its insert (weakness W2). The programming rule and the bounds that follow
from the sweep are listed below. They hold while dispatch takes quads, so
that no bank waits for candidate queue space.

=================================== ==========================================
Case                                Rule or bound
=================================== ==========================================
no alias under sustained input to   (16 - L) x 2^(8+s) >= 11,842 cycles, that
one bank                            is shift 2 with limit 4 or less, shift 3
                                    with 10, shift 4 with 13, shift 5 with 14,
                                    shift 6 or 7 with any limit. The reset
                                    value (limit 2, shift 2) lies inside.
stay after a drain that it          L x 2^(8+s) + 964 cycles without input,
survived, in the region             L x 2^(8+s) + 11,844 cycles under
                                    sustained input (3,012 and 13,892 cycles
                                    at the reset value)
stay after a drain that it          no bound from the evictor under sustained
survived, outside the region        input. It leaves with a lookup that hits
                                    it or evicts it from its full set, or at
                                    the next drain whose epoch is not its
                                    stamp.
=================================== ==========================================

7. Test pins
============

The block has full mux-D scan. Every flop except the reset and crossing
synchronizers is an SDFH scan flop on a chain of one clock domain, and every
clock gate is opened by ``scan_en``. In the shift mode both clocks run at
10 ns, and ``scan_en`` and ``test_mode`` are 1. In the function mode both
are 0. ``test_mode`` takes ``rst_n`` and ``ring_rst_n`` around their
synchronizers into the reset pipelines, so the tester controls reset in
capture cycles. The reset edge counts of section 5.2 are then two edges
shorter.

The chains are listed below. Each uses the bit of ``scan_in`` and
``scan_out`` with the same number.

=========== ========== ==========================================================
Bits        Clock      Flops
=========== ========== ==========================================================
3:0         clk        u_bank0
7:4         clk        u_bank1
11:8        clk        u_merge
15:12       clk        u_bank2
19:16       clk        u_bank3
20, 21      clk        top core units
22          ring_clk   ring node, registers and ring side of the crossings
=========== ========== ==========================================================

The SDFH flop has only a QN output, so each flop in a chain inverts the data
that it passes on. A bit shifted in therefore reaches ``scan_out`` inverted
when the chain has an odd number of flops, and unchanged when it has an even
number. The chains are stitched in
the netlist by placement, and the stitching report gives each chain's
length. In the RTL the chains do not exist and ``scan_out`` is 0.

8. ECO variant
==============

The ECO variant is the frozen design with the merge partition replaced by
its ECO database. The top and the four banks are unchanged. The variant adds
one merge rule: two fragments of opposite facing never merge. In the frozen
design facing is not a merge rule. The rule and its place among the other
rules are given in the specification, section on the ECO variant.

The outcomes of a pair that meets every other merge rule of the
specification, section 4, are listed below for both variants.

=================== ================================ ==============================
Facing of the pair  Frozen design                    ECO variant
=================== ================================ ==============================
equal               one merged quad                  one merged quad
opposite            one merged quad, with the older  two quads, older first
                    facing in ``disp_quad`` and
                    each sample's own facing in the
                    owner word
=================== ================================ ==============================

A pair split by facing leaves like any pair that fails a rule (section 3).
Its two quads are consecutive on ``disp_``, each carries its own fragment
with ``offset``, ``source`` and ``attr_new`` at 0 and has its own tag, and
``MERGED`` does not count them. In the ECO variant bit 3 of every covered
sample's owner code in a merged quad therefore equals the quad's facing bit.

The ports, registers, ordering rules, reset behaviour and owner lookup
latency are those of the frozen design. More quads leave when neighbouring
fragments of opposite facing no longer merge, but every fragment still
leaves in at most one quad, so the input keeps its rate of one fragment a
cycle.
