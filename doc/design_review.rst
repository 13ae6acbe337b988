..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their cover
   ===========================================================================

==========================
Design review of the plan
==========================

1. Scope
========

The plan was reviewed before design work against the requirements, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan and the
requirements added the cases S1 to S4. Each finding below gives the failing
case, its severity, the fix now in the specification, and the bench run
(``+test=NAME`` of the top-level testbench), model or flow run that covers
it. A run marked open has not yet been shown to pass.

Every run of the testbench uses EVQ_DEPTH 4, the default of qfm_bank. This
holds for the twelve runs of ``make bench`` and for the bench, gate-level
and mutant runs of all three sign-off configurations, because the top
instantiates the banks with no parameter override and the bench has no
parameter of its own. Depths 8 and 12 were synthesized once, to size the
queue, and never simulated.

2. Findings
===========

The findings of the first review are listed below.

===== ========= ============================================ ============================================ ==========================================
ID    Severity  Failing case                                 Fix                                          Covered by
===== ========= ============================================ ============================================ ==========================================
R1    serious   Forwarding from B3 alone. Lookups a, b, a    Forward tag word, valid bit and              Bank pipeline model. Run ``hazards``.
                in one set: the third reads the old tag      replacement pointer from B3, B4 and the
                word, misses and installs the position       second cycle of a full-set miss. Tag
                twice or overwrites it.                      wrappers return the old word on a meet.
R2    serious   The age evictor reads resident A while a     Age stamps in flops. The evictor is an       Bank pipeline model. Run ``hazards``.
                lookup of A sits in B2. A leaves twice.      operation in the pipeline with the same
                                                             forwarding and queue check.
R3    serious   Tags ran free modulo 128, so quad 0 and      Free list of 128 tags in flops, released by  Run ``tags``.
                quad 128 shared a tag. Unwritten tags read   the export read. M3 stalls without a free
                unknown.                                     tag. A read of a free tag returns zero.
R4    serious   Parallel planes with different z0 and        Depth at the quad centre within the depth    Reference model self-test. Run
                equal slopes merged.                         tolerance and each slope within the slope    ``merge_rules``.
                                                             tolerance.
R5    serious   A 4-entry input FIFO equalled the credit     B0 and the credit counters at 8, round trip  Run ``workload`` (input rate), run
                round trip, so same-bank bursts cut the      written out in the specification.            ``backpressure``.
                rate to 90 to 94%.
R6    serious   Configuration crossed as a word with a       Four-phase handshake. The ring re-sends      Run ``reset_core``.
                toggle. A core reset after an even number    after its reset and when the core asks.
                of writes kept the defaults for good.
R7    serious   Transfers around rst_n were taken and        exp_req_ready, ring_in_ready and             Runs ``reset_core``, ``reset_ring``.
                dropped.                                     ring_out_ready. Nothing accepted in reset.
R8    serious   A sequence distance of 2001 did not fit the  Distance 1 to 1023 modulo 2^24, else two     Reference model self-test. Run
                10-bit offset. Compares failed at the wrap.  quads.                                       ``merge_rules``.
R9    serious   A fragment issued just before a fold change  Drain complete only when the issue is        Message model. Run ``config``.
                sat in a bank while the flags read empty.    stopped, every credit is home and the flags
                                                             are sampled 8 cycles later.
R10   serious   Four bank macros in one column are 140 um,   Payload pair in the outer column, tag pair   Bank placement run and its picture. CI
                taller than the bank.                        in a second column toward the north.         floorplan check.
R11   medium    A full-set miss had no source for the        The chosen way's tag word is carried from    Run ``hazards``.
                victim's position.                           B2 to B4.
R12   medium    With dispatch stopped, the candidate queue   B2 stalls unless the queue can take every    Run ``backpressure``, at the default
                overflowed on the next hit.                  candidate in B3 and B4 plus its own.         EVQ_DEPTH of 4. No other depth is run,
                                                                                                          because the bench cannot override
                                                                                                          EVQ_DEPTH.
R13   medium    Input during an idle drain either waited or  The idle drain sweeps only the residents     Run ``idle``.
                stopped the drain from ending.               present at its start.
R14   minor     The top's credit counters could leave reset  Counters reset to zero. Receivers return     Runs ``reset_core``, ``reset_min``.
                before a distant bank.                       credits 4 cycles after their reset.
R15   minor     Tag words are read before they are written.  Every use of tag data gated by its valid     Four-state Icarus simulation.
                                                             bit.
R16   minor     Status crossed without acknowledge and       Four-phase handshake for status.             Run ``reset_ring``.
                could be torn.
R17   minor     The set-conflict budget is about 860 ps,     Corrected, marked as an estimate.            Placement runs of the bank, runs/.
                not 900.
R18   minor     The area sums were about 2% low.             8,860 um2 per bank, 7,460 um2 for merge.     Outline at RTL freeze.
R19   minor     Full-coverage fragments filled sets.         A full-coverage miss leaves as a single.     Reference model self-test. Run
                                                                                                          ``hazards``.
R20   minor     The plan said failed pairs limit the rate.   Corrected: every fragment gives at most one  Run ``workload`` (input rate).
                                                             quad.
===== ========= ============================================ ============================================ ==========================================

3. Second reading
=================

The cases of the second reading are listed below with their outcome.

===== ========= ============================================ ============================================ ==========================================
ID    Severity  Failing case                                 Fix                                          Covered by
===== ========= ============================================ ============================================ ==========================================
S1    serious   A lookup held in B2 by a full-set miss or a  The held lookup takes the forwarded values   Bank pipeline model. Run ``hazards``.
                queue stall sees an insert to its position   again in every stall cycle.
                through B4, which then leaves. It misses
                and installs the position twice.
S2    serious   Initial credits sent to a partition still    All partitions leave reset in one cycle,     Runs ``reset_core``, ``reset_min``.
                in reset are lost.                           and receivers start returning credits 4
                                                             cycles after their reset ends.
S3    serious   After a core reset, export reads of old      A core reset voids every tag. rst_n is       Run ``reset_core``.
                quads release the tags of new quads.         shared with the export requester, which
                                                             drops its outstanding reads.
S4    medium    One source bit cannot name both fragments    The older fragment shades a pixel that both  Reference model self-test. Run
                of a pixel that both cover.                  cover. The owner word marks each sample's    ``merge_rules``.
                                                             fragment and whether its pixel is shaded
                                                             by the other.
===== ========= ============================================ ============================================ ==========================================

The review also recorded one assumption: the attribute pointer identifies
the shader program, so fragments of different programs never share one.

4. Known weaknesses
===================

The weaknesses below were found after the reviews by the bench, the models,
flat timing and the comparison of the flow's figures with sign-off's. Each
is written into the specification or the integration notes.

===== ========= ============================================ ============================================ ==========================================
ID    Severity  Failing case                                 Fix or reason for none                       Covered by
===== ========= ============================================ ============================================ ==========================================
W1    medium    With the age evictor off, residents 16       While the age evictor is off the epoch       Run ``idle``, which failed before the fix.
                epochs old alias the drain epoch through     advances only at drains, so stamps age
                the 4-bit stamp and survive an idle drain.   only by drains.
W2    minor     With the age evictor on and sustained input  Not fixed, because a per-way drain mark      Bank bench ``make age-bench``. Run
                to one bank, the sweep can miss the 16 - L   would add about 3% to each bank and move     ``alias`` (limit 15, shift 0): 6 of 8
                epochs in which a resident reads as          the die past the outline goal set at         residents survive a drain. Runs
                expired. The resident then reads as young    freeze. Bounded instead (specification       ``bound_idle`` and ``bound_input``: worst
                again and survives a drain that starts 16    5.2). An operation takes at most 37          stay 1,216 and 5,361 cycles against
                epochs after its insert.                     cycles under input, a sweep at most          bounds of 1,988 and 15,940. Runs
                                                             11,842 cycles, so the programming rule       ``region`` and ``region_miss`` at limit 4,
                                                             (16 - L) x 2^(8+s) >= 11,842 removes the     shift 2: no wrap. ``region_miss`` at
                                                             alias under sustained input. A survivor      limit 5, shift 2 and ``region`` at limit
                                                             leaves within L x 2^(8+s) + 964 cycles       15, shift 0 fail on stamp wraps as
                                                             without input and + 11,844 under input.      intended. W2 stays open outside the
                                                                                                          region, and the reset value of AGE lies
                                                                                                          inside it (W4).
W3    minor     The hash-change drain with one pulse of      The pulse is repeated every 1024 cycles      Message model (``make model-faults``).
                ``ord_drain`` never ends when a lookup       until the empty flags read empty.            Run ``config``.
                inserts after the pulse.
W4    minor     At the reset value of AGE, limit 4 with      Reset value limit 2 with shift 2, in the     Bank bench ``make age-bench``, runs at
                shift 0, a driver that never writes AGE      ring registers and in the core's default     limit 2, shift 2: ``bound_idle`` worst
                runs outside the region of the W2 rule, and  word. It is the setting in the region with   stay 2,248 of 3,012 cycles,
                under sustained input residents survive      the shortest expiry time that is never zero  ``region_miss`` longest expired 11,661 of
                stamp wraps.                                 (specification 5.2).                         a 14,336 window, no wrap. ``region_miss``
                                                                                                          at limit 4, shift 0 fails: 185 of 256
                                                                                                          residents wrap. Runs ``ring`` and
                                                                                                          ``reset_ring`` read 0x22 after a ring
                                                                                                          reset, and failed on this RTL while the
                                                                                                          testbench expected 0x04. Run ``idle``:
                                                                                                          departures 1,307 to 2,191 cycles after
                                                                                                          insert at the reset value.
W5    minor     The top's own chains were stitched from the  Each top chain runs out along one half of    Flat timing and the top's sign-off of
                west pins in nearest-neighbour order, so     its flops and back along the other, and the  release run 4: worst func setup +82.1 ps
                chain 20 ended at ``exp_rsp_owner[18]`` at   stitching ends it in an AND with             flat and +179.5 ps at the top, both
                the east end and ran the die to              ``test_mode``, so ``scan_out[22:20]`` are 0  functional (runs/top_chains.rst). Chip
                ``scan_out[20]``: the worst func path of     in func (specification 12.4). No timing      scan simulation (``make chip-scan``)
                the block (+40.5 ps flat, release run 3).    exception.                                   with all 23 outputs held at 0 while
                                                                                                          ``test_mode`` is 0.
W6    minor     The partitions' timing views carry no slew   Each view of every level and corner now      Release run 5: ``make check-view-limits``
                limit, so neither the top's sign-off nor     carries a ``max_transition`` on each input   and the hand-off's check pass on every
                ``repair_design`` held the partition pins.   and a ``max_capacitance`` on each output     view; seen to fail on a view with one
                ``u_bank0/scan_in[1]`` read 370.8 ps at SS   (flow/pnr/pin_limits.tcl), checked against   limit removed and one changed
                in both extractions, unchecked. Release      the netlist by check_view_limits.py. The     (runs/view_limits.rst). Top sign-off
                1.1 held them by a design-wide limit in the  top's design-wide limit is removed. Top      with one view limit lowered to 150 ps
                top's constraints, which a chip that reads   sign-off and the flow's repairs read the     fails on that partition pin. Release run
                the views alone does not have.               limits from the views.                       5: 0 pins over, worst 249.6 ps.
W7    minor     The top's gates on the partition chains,     Gate-level shift of the whole block from     ``make chip-scan``, ``chip-scan-eco`` and
                the band repeaters on their links and the    the top's ports, frozen and with the ECO     ``chip-scan-fault`` (runs/chip_scan.rst).
                partition chains seen from the west end      merge partition, in ``make signoff``.
                were never simulated together.                                                            Release run 4: both pass, fault fails
                                                                                                          chain 5 alone.
W8    minor     Each rail via stack under a band M7 strap    One cut on each layer from the rails to M7   Release run 5: route clean at pass 7, 2
                had 7 cuts on V2 to V4 and V6, whose 0.51    (``add_pdn_connect -max_columns 1``). Each   markers after pass 5, none at a stack;
                um M3 pad closed 16 M3 tracks over the       stack adds 46.6 ohm; the most loaded one     repair stage reroutes nothing; drop
                north band's logic. The router met markers   carries 60.3 uA at the workload. The kit     0.966% VDD, 0.761% VSS, 2.167% and
                there in every run on that grid (22 after    gives no current limit, so no                1.950% with the bank
                pass 5 in release run 4).                    electromigration check is run.               (runs/top_markers.rst,
                                                                                                          runs/top_power_grid.rst).
W9    minor     With the views' limits, the top's placer     Nets without a port whose loads are all      Release run 5: 1,290 buffers in 325
                and placement repair buffered the nets       partition pins stay out of the two early     nets after the tree, no pin over 288 ps
                into partition pins on the straight-line     repairs, as in release 1.1; the repair       after routing, partition pins at most
                estimate (work run top-5): +4.4% wire,       after the tree holds them. A DRT-1231 in     157.7 ps (``make pin-limits-top``). The
                59 pins over 288 ps after routing, and the   the repair route takes the pin's net off     retry: work run top-5 routed in round 2
                repair route stopped on a pin without        and routes again (at most four rounds).      but left 97 markers on its new nets.
                access point (DRT-1231).
W10   minor     The integration notes gave one power figure  Power of every level by part on its          ``make power-breakdown`` on release run
                per level, with nothing to plan a power      sign-off run's inputs and activity, with     5's sign-off runs; each level's parts add
                recovery on.                                 leakage by threshold voltage class.          up to its power item
                                                                                                          (runs/power_breakdown.rst).
W11   medium    A drain pulse that met an eviction           The move-on of an operation that is in B1 or Bank bench ``make age-bench``, cases
                operation in B1 or B2 skipped that           B2, or is issued, when the bank records the  ``drain_restart`` (10 pulse timings of a
                operation's set. Judged with the previous    drain is not counted, so the sweep visits    restart) and ``drain_sweep`` (24 timings
                stamp mask, its move-on counted as one of    that set again before the drain ends         of a first drain while the evictor
                the drain's 64. A resident could then stay   (specification 5.2). Open: on a restart,     sweeps), and run ``idle`` (a restart in
                after an idle drain or a restart until       that operation judges with the mask of the   each bank). On the earlier RTL they fail
                later input, and a fold change with the      drain being restarted and can evict, as a    in 2 of 10, 16 of 24 and 3 of 4; now
                evictor on waited for the 1024-cycle         single, a resident inserted with the new     all pass, the residents gone 719 and 389
                repeat of its pulse.                         drain epoch in the first two cycles after    cycles after the pulse at worst (bound
                                                             the pulse. Nothing is lost, doubled or       964) (runs/drain_restart.rst).
                                                             reordered, and specification 5.2 states the
                                                             case. No bench case checks it.
W12   minor     The pipeline model writes valid bits,        Not changed. The models document states      Run ``hazards`` and the bank bench, at
                pointer and stamps as an operation leaves    the limit (section 3.2).                     the ports only.
                B3 and forwards them. The design writes
                them as it leaves B2, so its own
                arrangement is not model-checked.
===== ========= ============================================ ============================================ ==========================================

5. Surviving mutants
====================

The mutant check draws 30 mutants over all modules and 20 in control logic,
for each level with its own bench. Every survivor got a check in the bench
where the ports can show it. The survivors that remain are listed below with
the reason that no port shows them when the block is used as specified. Each
was read in the RTL and, where the table says so, tried as a copy of the RTL
in the bench. None is proved equivalent by a tool.

The figures of the last runs are listed below.

=========== ================ ================ ===========================================
Level       All              Control          Run
=========== ================ ================ ===========================================
qfm_top     28 of 30         20 of 20         ``signoff --only bench,coverage,mutants``
qfm_bank    29 of 30         19 of 20         bank partition mutants after the age checks
qfm_merge   30 of 30         18 of 20         merge partition mutants after the status and
                                              round-robin checks
=========== ================ ================ ===========================================

The bank's first runs caught 20 of 30 with the workload run alone and 24 of
30 with all twelve runs. The config run then gained bounds on each
resident's life at age limits 1, 2 and 15 and on forced evictions under
sustained input, and the idle run a check that residents inserted during a
drain stay. The merge partition's two survivors in the all set (the empty
status forced to 1, and the round-robin pointer) are caught by a status read
in the tags run and a fairness check in the backpressure run.

======================================== ===================================================================
Mutant                                   Reason that no legal port sequence shows it
======================================== ===================================================================
Tag read enable of u_bank0's first tag   Every cycle in which B2 uses tag data was preceded by an enabled
macro stuck at 1 (top)                   read of the same address, so the extra reads are never consumed.
Pending owner write not cleared by       The extra write lands during reset. A read after reset of a tag not
reset in the packer (top)                yet allocated returns zero whatever the macro holds, and an
                                         allocated tag is written again before its quad is offered.
Stamp table clear address bit 2          The mutated port is the reset clear of one set. An uncleared set
(bank)                                   keeps stale stamps only on ways whose valid bits are clear, and a
                                         way is stamped again when it is next inserted.
b3_candidate not reset (bank, control)   It is loaded from B2, which the reset has cleared, so it is 0
                                         within two cycles of a reset of at least 8 cycles.
FIFO idle term of stat_empty stuck at    stat_empty reaches the ports only through the AND with the banks'
1 (merge, control)                       empty flags, and a bank is not empty while a FIFO entry holds one
                                         of its credits. Tried as an RTL copy: all runs pass.
Reset value of bank 2's candidate        The extra pulse leaves while u_bank2 is still in reset, one cycle
credit flop inverted (merge, control)    behind rst, and credits met in reset are dropped (9.1, 9.6). Tried
                                         as an RTL copy: all runs pass and the bank's credit assertion
                                         never fires.
======================================== ===================================================================
