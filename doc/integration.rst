..
   ===========================================================================
   integration.rst : integration notes for the chip
   ===========================================================================

===============================
Hawksbill-QFM integration notes
===============================

1. Design
=========

Hawksbill-QFM is a strip with the rasterizer along its north edge and shader
dispatch along its south edge. The chip carries twelve, one per raster
engine. Each strip is one hard block, ``qfm_top``, that holds five hardened
partitions in one row from west to east: u_bank0, u_bank1, u_merge, u_bank2
and u_bank3. The four banks are one partition (``qfm_bank``), and u_bank2
and u_bank3 are its mirror image about the vertical axis. u_merge is the
merge partition (``qfm_merge``). The chip sees only the top's ports, which
the Hawksbill-QFM interface document specifies.

The figures below come from the closure pass, which moved every level to
the outline that ``make outline`` gives for the frozen RTL. Each table names
its run, and the runs are listed below.

====================== ==========================================================
Run                    What was run
====================== ==========================================================
bank closure           ``qfm_bank`` built with the flow of commit c5b648b from the
                       frozen netlist, then ``signoff run signoff/qfm_bank.toml
                       --release`` (SIGNOFF PASS)
merge closure          ``qfm_merge`` built and signed off in the same way
                       (SIGNOFF PASS)
closure top            ``qfm_top`` built from commit 19375e3 on the views of the
                       two partition runs above, in a scratch build folder
closure top sign-off   ``signoff run signoff/qfm_top.toml --only
                       timing,layout,decks`` on the closure top
flat check             the project's clock tree check and flat timing
                       (``scripts/targets/clock_tree.tcl``,
                       ``scripts/flat_timing.tcl``) on the three sign-off runs
                       above
====================== ==========================================================

The closure top predates two later changes of the top, the gating of the
partition chains' scan inputs (section 7.1) and the band repeaters on the
partitions' scan output links (section 10). Both enter with the release
run of ``make signoff``, whose verdict is given in the README.

2. Outline and pins
===================

2.1 Outline
-----------

The outline of each level is listed below. The partitions share one height,
and the die is four times as long as it is tall.

=========== ======================= =========== ==============================
Level       Width by height         Area        Run
=========== ======================= =========== ==============================
qfm_top     530.28 by 132.57 um     70,300 um2  ``make outline``, closure top
qfm_bank    95.688 by 104.49 um     9,998 um2   ``make outline``, bank closure
qfm_merge   106.002 by 104.49 um    11,076 um2  ``make outline``, merge closure
=========== ======================= =========== ==============================

The first full pass used the outline derived before RTL freeze (532.44 by
133.11 um, bank 96.12 by 105.03 um, merge partition 105.084 by 105.03 um).
No view of the closure pass keeps it.

The partitions stand in the closure top database as listed below. Every one
spans y = 14.016 to 118.506 um, which leaves a band of 14.016 um along the
south edge and 14.064 um along the north edge for the top's logic and long
buses.

=========== =========== ============ ===============================
Instance    Master      Orientation  x (um)
=========== =========== ============ ===============================
u_bank0     qfm_bank    R0           0.720 to 96.408
u_bank1     qfm_bank    R0           106.416 to 202.104
u_merge     qfm_merge   R0           212.112 to 318.114
u_bank2     qfm_bank    MY           328.128 to 423.816
u_bank3     qfm_bank    MY           433.824 to 529.512
=========== =========== ============ ===============================

The widest channel between partitions is 10.014 um (u_merge to u_bank2),
within the 12 um of the specification, by the project's channel check
on the closure top.

2.2 Pins
--------

Every signal pin of the top is on the die edge, 0.24 um long. Pins on the
north and south edges are on M5. Pins on the east and west edges alternate
between M4 and M6. Each bus is spread evenly, in bit order, over its span.
The spans follow the die and the partitions, so they move with the outline.
The pins of the closure top database are listed below by interface, with
the span of their centres.

=============== ============================ ====== ===== ==================== ======
Interface       Pins                         Edge   Count Span (closure top)   Layers
=============== ============================ ====== ===== ==================== ======
rasterizer      ``clk``, ``rast_*``          north  163   x 212.460 to 317.772 M5
dispatch        ``disp_*``                   south  210   x 212.364 to 317.868 M5
export          ``exp_*``                    east   74    y 118.620 to 131.152 M4, M6
ring and test   ``ring_clk``, ``ring_in_*``, west   25    y 118.764 to 131.004 M4, M6
                ``ring_out_*``,
                ``ring_rst_n``, ``rst_n``,
                ``scan_en``, ``test_mode``
scan chains     ``scan_in``, ``scan_out``    west   46    y 1.452 to 13.904    M4, M6
=============== ============================ ====== ===== ==================== ======

The north and south spans lie over u_merge, and ``clk`` is the westmost pin
of the north span (x 212.460 um). The east and west pins of the ring,
resets, test controls and export port lie in the north band, and the scan
pins in the south band. The top's only supply pins are VDD and VSS on its
M9 straps (section 5).

The partition pins are listed below from the partitions' LEFs of the bank
and merge closure runs, in each partition's own frame. Every pin is
0.24 um long. The mirrored banks u_bank2 and u_bank3 therefore have their
``cand_`` pins on the west edge, which faces u_merge.

========= ================= ============================ ===== =================== ======
Level     Edge              Pins                         Count Span                Layers
========= ================= ============================ ===== =================== ======
qfm_bank  north             ``cfg_``, ``clk``, ``ord_``, 189   x 2.556 to 93.564   M5
                            ``rst``, ``scan_``,
                            ``stat_``, ``in_``
qfm_bank  east, lower half  ``cand_``                    323   y 2.172 to 52.188   M4, M6
qfm_merge west, upper half  ``cand0_``                   323   y 52.332 to 102.300 M4, M6
qfm_merge west, lower half  ``cand1_``                   323   y 2.172 to 52.188   M4, M6
qfm_merge east, lower half  ``cand2_``                   323   y 2.172 to 52.188   M4, M6
qfm_merge east, upper half  ``cand3_``                   323   y 52.332 to 102.300 M4, M6
qfm_merge north             ``cfg_``, ``clk``, ``rst``,  116   x 2.796 to 103.548  M5
                            ``scan_``, ``stat_``,
                            ``own_``
qfm_merge south             ``disp_``                    210   x 10.812 to 95.196  M5
========= ================= ============================ ===== =================== ======

The partitions' supply pins are their M6 straps (section 5.1).

2.3 Routing layers
------------------

The top routes signals on M2 to M7 and the partitions on M2 to M6, with
clocks from M4 up. M8 and M9 carry only the top's power grid, whose M9
straps take the chip's bumps (section 5). The top keeps M7 0.32 um clear
over the pin columns of every partition side edge, because the partitions'
LEFs do not obstruct M7.

3. Clocks
=========

3.1 Clock pins
--------------

The clocks are listed below. They are asynchronous to each other.

========== ============ ======== ========== ==================================
Clock      Pin          func     shift      Note
========== ============ ======== ========== ==================================
clk        north edge   1.25 ns  10 ns      core clock, over u_merge
ring_clk   west end     5.0 ns   10 ns      ring clock, longer than three clk
                                            periods
========== ============ ======== ========== ==================================

Each level builds its own tree from its own clock pin. The top's tree runs a
spine along the north band to the five partition clock pins and to the top's
registers, and balances the partitions' registers with its own. The ring
clock has a separate tree in the top.

3.2 Insertion delays
--------------------

The insertion delays are listed below. Each is the mean clock arrival at the
registers from the level's own clock pin, with extracted parasitics.

========== ================================ ========== ========== ========== =====================
Clock      Registers                        SS         TT         FF         Run
========== ================================ ========== ========== ========== =====================
clk        top's own                        454.5 ps   337.4 ps   272.8 ps   closure top sign-off
ring_clk   top's own                        240.2 ps   182.9 ps   151.3 ps   closure top sign-off
clk        bank, from the bank's pin        235.3 ps   173.2 ps   139.1 ps   bank closure
clk        merge, from the merge pin        253.0 ps   184.7 ps   147.5 ps   merge closure
clk        every register and memory of     454.5 ps   341.9 ps   279.8 ps   flat check
           the block, flat (33,167 clock
           pins)
========== ================================ ========== ========== ========== =====================

The first four rows are the clocks items of the sign-off runs. The flat SS
figure is that of the clock tree check. The flat TT and FF figures were read
with the project's flat loader (``scripts/targets/load_levels.tcl``) on the
same runs, over the registers alone (33,158 clock pins). The flat skew is
64.1 ps at SS against the specification's 100 ps. In the flat block the
registers of u_bank0, u_bank1, u_bank2 and u_merge average 450.6 to
454.0 ps at SS, and those of u_bank3, the farthest bank from ``clk``,
465.8 ps.

The chip's tree should balance ``clk`` against about 455 ps at SS, the flat
figure. The top's clock stage balanced the tree to a target of 450.3 ps at
SS (``FLW-0173`` in ``build/qfm_top/logs/4_1_cts.log`` of the closure top).
After that stage the flow's own estimate puts the arrival at the partition
clock pins between 219.6 ps (u_merge) and 239.6 ps (u_bank3) at SS
(``reports/4_1_cts_summary.txt``). The top's Liberty views of the closure
top give a minimum and maximum clock tree path on ``clk`` of 206.0 and
248.8 ps at SS. These lie near the arrival at the partitions' clock pins
and leave out the partitions' own trees, so they are not a measure of the
registers' insertion.

4. Resets
=========

The top has one reset for each clock domain. Both are asynchronous and active
low, and each enters a two-flop synchronizer and a pipelined synchronous
reset inside the block. The rules that the chip must keep are listed below.

=============== ================================================================
Reset           Rules
=============== ================================================================
``rst_n``       Low for at least 8 cycles of ``clk``, with both clocks running.
                Shared with the rasterizer, dispatch and the export requester,
                which drop what they hold and ignore ``rast_ready``,
                ``disp_valid``, ``exp_req_ready`` and ``exp_rsp_valid`` from
                the fall of ``rst_n`` on. The export requester must drop its
                outstanding reads, because a core reset voids every quad tag.
                Its arrival at the block is bounded to 1.25 ns in func.
``ring_rst_n``  Low for at least 4 cycles of ``ring_clk``, with both clocks
                running. The node drops the packet it holds, so the
                neighbouring nodes must restart at a packet boundary. Its
                arrival is bounded to 1.25 ns in func.
=============== ================================================================

The resets may be applied alone or together, in either order. The outcome of
each, and the edges at which every port falls and rises, are given in the
interface document, section 5. In test mode (``test_mode`` high) both resets
bypass their synchronizers and are driven by the tester, with 2.0 ns
budgets in the shift mode.

5. Power
========

5.1 Supply hookup
-----------------

The rails are VDD (0.63 V at SS) and VSS, with one voltage domain. The grid
layers of each level are listed below, as the specification, section 14.4,
gives them. Pitches are per rail.

=========== ======== ============ ============ ====================================
Level       Layer    Width        Pitch        Use
=========== ======== ============ ============ ====================================
partitions  M1, M2   0.018 um     0.54 um      followpins on every row
partitions  M5       0.12 um      5.4 um       vertical straps
partitions  M6       0.288 um     5.4 um       horizontal straps, supply pins
qfm_top     M1, M2   0.018 um     0.54 um      followpins in the bands and channels
qfm_top     M7       0.544 um     10.8 um      vertical straps in the bands and
                                               channels
qfm_top     M7       0.544 um     5.4 um       vertical straps over each partition,
                                               joined to its M6 straps, with one
                                               VSS and VDD pair straddling its
                                               centre
qfm_top     M8       1.7 um       5.4 um       horizontal straps over the whole
                                               core, each gap over a partition
                                               pin pair
qfm_top     M9       2.0 um       6.0 um       vertical straps over the whole core
                                               (one every 3.0 um), supply pins
=========== ======== ============ ============ ====================================

The closure top has 88 M9 straps of each rail, each running the height of
the core. Every via array of the top's grid has a cut pitch (0.078 um up to
V7, 0.114 um on V8).

The chip's bumps are the feed points. They are modelled as 16 um pads on
M9, 50 um apart for each rail, with the VSS lattice offset from the VDD
lattice by 25 um both ways and the lattice centred on the die. On the
530.28 by 132.57 um die the feed points are listed below.

====== ============================== ===================== ====== ======
Rail   Pad centres, x (um)            Pad centres, y (um)   Pads   Points
====== ============================== ===================== ====== ======
VDD    265.14 + 50k, 15.14 to 515.14  41.285, 91.285        22     156
VSS    290.14 + 50k, 40.14 to 490.14  16.285, 66.285,       30     207
                                      116.285
====== ============================== ===================== ====== ======

Each pad feeds every M9 strap of its rail that lies wholly under it, at the
pad's centre and 6 um above and below it. The points are listed in the
``[power]`` table of the top's sign-off configuration
(``signoff/qfm_top.toml``) and must be derived again when the outline or
the M9 pitch changes.

5.2 IR drop share
-----------------

Static IR drop is limited to 3% of the supply over both levels, shared as
1.5% at the top and 1.5% in each partition, because the drops of the levels
add. The figures are listed below, from the ir check of each level's
sign-off run with the workload's power at TT, as a share of the 0.70 V of
that corner.

=================== ======= ========== ========== ==================== ======================
Level               Limit   VDD        VSS        Power, workload, TT  Run
=================== ======= ========== ========== ==================== ======================
qfm_bank            1.5%    1.201%     1.189%     34.3 mW each         bank closure
qfm_merge           1.5%    0.624%     0.625%     13.6 mW              merge closure
qfm_top             1.5%    0.915%     0.761%     154.3 mW, whole      closure top sign-off
                                                  strip
Top and bank        3%      2.116%     1.950%                          sum of the rows above
Top and merge       3%      1.539%     1.386%                          sum of the rows above
=================== ======= ========== ========== ==================== ======================

Every level meets its share and both sums meet the 3%. The top's worst
points lie at the centres of u_bank3 (VDD, 6.41 mV) and u_bank2 (VSS,
5.32 mV), and the bank's and merge partition's at their memories. The top's
run counts each bank with the 34.29 mW and the merge partition with the
13.62 mW of its own run. The memories are taken as their LEF pins at 4 mW
for each single-port and 3 mW for each two-clock macro, so the drop near
them is an estimate.

The top's solver draws the whole current of a partition through one point
of each supply pin, the point nearest the partition's centre. The top's
figure therefore overstates the drop that the spread load of a partition
gives, and its grid is shaped for that model (the run record Top power
grid and IR drop, section 2).

6. Port budgets
===============

Every external delay counts from the mean clock arrival at the block's
registers. The constraints place it on the register clock pin nearest that
mean, which each hand-off SDC names with ``-reference_pin``. The
constraints drive every input with a BUFx4_ASAP7_75t_R and load every
output with 10 fF. The top's budgets are listed below. In the shift mode
every port gets 2.0 ns.

====================================== ========= ========= ================================
Ports                                  Clock     func      Holder
====================================== ========= ========= ================================
``rast_*``                             clk       500 ps    rasterizer, north edge
``disp_*``                             clk       560 ps    dispatch, south edge
``exp_*``                              clk       680 ps    export requester, east end
``ring_in_*``, ``ring_out_*``          ring_clk  2.0 ns    neighbouring ring nodes
``scan_in[19:0]``, ``scan_out[19:0]``  clk       500 ps    tester, west end, no path in
                                                           func
``scan_in[21:20]``,                    clk       500 ps    tester, west end
``scan_out[21:20]``
``scan_in[22]``, ``scan_out[22]``      ring_clk  2.0 ns    tester, west end
``rst_n``, ``ring_rst_n``              own       1.25 ns   maximum delay, no hold check
``scan_en``, ``test_mode``             both      held      held at 0 in func, 1 in shift
====================================== ========= ========= ================================

Every minimum delay is 0. The top ANDs both ends of the partition chains
with ``test_mode`` (section 7.1), so while ``test_mode`` is 0
``scan_out[19:0]`` read 0 and ``scan_in[19:0]`` reach no flop. In func their
budget therefore carries no path, and it binds only the top's own chains.
Inside the block each partition port gets 35% of the period (437.5 ps in
func) and the outside 65%, so one bank constraint set holds in all four
placements. The merge partition's ``disp_`` ports face the die edge and get
the top's 560 ps plus 60 ps for the top's port buffer and wire. ``make
handoff`` writes each level's budgets as a table (section 9).

7. Scan and test
================

7.1 Chains
----------

The block has full mux-D scan of 23 chains, each on its own pair of
``scan_in`` and ``scan_out`` bits. Every flop except the reset and crossing
synchronizers is on a chain. The chain lengths are listed below, from the
scan stitching of the bank and merge closure runs and of the closure top.

=========== ========== ============================ =========================
Bits        Clock      Flops                        Length
=========== ========== ============================ =========================
3:0         clk        u_bank0                      1341, 1342, 1341, 1342
7:4         clk        u_bank1                      as u_bank0
11:8        clk        u_merge                      2723, 2724, 2724, 2724
15:12       clk        u_bank2                      as u_bank0
19:16       clk        u_bank3                      as u_bank0
20, 21      clk        top core units               388, 388
22          ring_clk   ring node and ring side      162
=========== ========== ============================ =========================

The SDFH flop has only a QN output, so a chain of odd length returns its
pattern inverted and one of even length returns it unchanged.

The top's RTL gates both ends of the partition chains with ``test_mode``
(specification, sections 12.2 and 12.4):

- ``scan_out[19:0] = partition_scan_out & test_mode``
- ``partition_scan_in = scan_in[19:0] & test_mode``

The partition chains therefore reach the west end only while ``test_mode``
is high, and in func they are constant 0 at both ends without a timing
exception. The top's own chains (bits 22 to 20) are not gated and keep the
func budget of section 6. The closure top carries the output gates only,
because the input gates came after it.

7.2 Test protocol
-----------------

In the shift mode both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are 1. In function both are 0. ``scan_en`` and ``test_mode``
may change only while both clocks run at the 10 ns shift period, and never
within a rising edge of ``clk``. While ``test_mode`` is 1 the tester
drives both resets past their synchronizers, so it controls reset in the
capture cycles, in which ``scan_en`` is 0. The scan shift testbench (``make
scan-shift``) shifts a pattern through every chain and checks the protocol
at every change of ``scan_en``.

8. Configuration ring
=====================

Each block is one node of the chip's configuration ring. ``ring_out_*`` of
one block is joined to ``ring_in_*`` of the next, and the links are 8-bit
valid and ready on ``ring_clk``. Neighbouring nodes must share ``ring_clk``,
because the links are synchronous with 2.0 ns on each side. A packet is
three bytes. A node takes a write or read whose hop count is 0, passes
one with another hop count on with the count less one, and passes
responses unchanged. A node passes at most one packet in 7 cycles of
``ring_clk``. The packet format, the registers and the block identifier
(0x51 at address 0x1F) are given in the specification, section 8, and the
access rules in the interface document, section 6.

The core loads a written configuration at most 12 cycles of ``ring_clk``
after the node acts on the write, and applies it within 4 cycles of
``clk``. After a core reset the core asks the ring for the configuration,
so a write during a core reset is never lost.

9. Hand-off views
=================

9.1 Contents
------------

``make handoff`` writes one folder for each level of the frozen design,
``build/handoff/LEVEL``, and one for the merge partition after the ECO,
``build/handoff/eco/qfm_merge``. None of these files is committed. Each
folder holds the files below.

============================== ==============================================
File                           Content
============================== ==============================================
``LEVEL.gds``                  layout, with the partitions merged at the top
``LEVEL.lef``                  abstract with pins and bloated blockages
``LEVEL_slow.lib``             timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``          timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``             timing model at FF, 0.77 V, 0 C
``LEVEL.v``                    final netlist, without fillers
``LEVEL.spef``                 extracted parasitics, for every corner
``LEVEL.func.sdc``             constraints of the function mode
``LEVEL.shift.sdc``            constraints of the scan shift mode
``LEVEL.budgets.txt``          table of port budgets in both modes
============================== ==============================================

The Liberty views are written from the routed database, one corner in each
session, because a session with several corners gives every view the slow
clock-to-output. They are written from the implementation flow's constraints
with ``set_driving_cell`` ignored, since the timing model would otherwise
count the clock port's driver into every arc. Clocks are propagated through
the routed tree with the extracted wiring.

ASAP7 has one RC rule set for extraction, so each level has one SPEF, and the
same file serves SS, TT and FF. The sign-off command also uses that one set
at every corner.

The committed constraints compute their delays in Tcl from the layout and
source the sign-off command's SDC helper. ``make handoff`` therefore reads
each mode's constraints on the final netlist with its SPEF and the routed
clock tree, and writes them back as one plain SDC file for each mode. The
written files name their source, and the reasons for every exception stay
in the committed constraints. The budget table is read from the written
files and says so.

The memories have no layout. Their cells are empty in the GDS, their LEF
gives pins and blockages, and their Liberty is a typical view only, which
the constraints derate by 10%.

9.2 Building
------------

``make handoff`` runs the targets below. ``BUILD=FOLDER`` points every target
at another build folder.

==================== ===================================================
Target               Work
==================== ===================================================
``handoff-bank``     views of the bank partition
``handoff-merge``    views of the merge partition
``handoff-top``      views of the top
``handoff-eco``      views of the merge partition after the ECO
==================== ===================================================

Each target first builds its level to GDS and its timing views if they are
not up to date, which takes from about 45 minutes for a bank to about
70 minutes for the merge partition from synthesis. ``handoff-eco`` depends
on ``eco-merge``, which builds the ECO database and its views in
``build/eco/qfm_merge``. The hand-off files themselves take a few minutes.
``make signoff`` runs ``make handoff`` after the sign-off runs and the
project's own checks, so the release run writes the views of the databases
that it signs off.

``make handoff`` has not been run on the closure databases. On the routed
databases of the first full pass, with 2 threads, it wrote the three levels
in about 3 minutes, and the SDC files written there were read back on the
same netlists and gave the same worst setup and hold slack at SS and FF as
the committed constraints, in both modes.

The ECO partition keeps the frozen one's cell name, outline, pins and
macros, so it takes the place of the ``qfm_merge`` cell in the top's GDS.
``make handoff`` writes no top GDS with the ECO partition merged.

10. Known misses and weaknesses
===============================

The design is not signed off. The partitions passed ``signoff run
--release`` in the bank and merge closure runs. The closure top sign-off
passed 15 checks (among them slack, ir, routing, lvs and drc, with setup
+26.6 ps at SS in func and hold +3.4 ps at FF) and failed electrical. Its
function, logic and project checks were not run on that build. The misses
of the closure pass are listed below.

==================== ======================================== ====== ====================
Item                 Figure                                   Limit  Run
==================== ======================================== ====== ====================
Top slew             2 pins over at SS, worst 350.1 ps on     320 ps closure top sign-off
                     ``wire6079/A``, then 330.1 ps on
                     ``wire6076/A``
Flat timing, func SS -19.4 ps, ``scan_in[13]`` to the SI pin  0      flat check
                     of ``u_bank2/u_input.held_quad[39]``
==================== ======================================== ====== ====================

Both slow pins are on links of u_bank2's scan output chain, which placement
buffered in the channels on both sides of u_merge. The top's clock stage
(``flow/pnr/top_cts.tcl``) now places band repeaters on every two-pin link
of a partition scan output that passes another partition, as on the
candidate buses. Its result comes from the release run. See the README for
the release run's verdict.

The flat miss is on the func budget of a partition chain's scan input, on
an SI pin whose setup check does not depend on the scan enable. The top's
own sign-off, which times the partitions by their Liberty views, read the
path as met. The scan input gates of section 7.1 make those inputs constant
in func (the run record Scan outputs of the partition chains, section 4),
and the flat timing of the release run shows their effect.

The misses of the first full pass are listed below with their closure
figures. Every one but the top slew is now met.

=============================== ================ ============= ======================
Item                            First full pass  Closure pass  Run
=============================== ================ ============= ======================
Top setup, func SS              -81.8 ps         +26.6 ps      closure top sign-off
Top slew, pins over 320 ps      9                2             closure top sign-off
Top routing and LVS             one M6 short     clean         closure top sign-off
Top DRC, V6 spacing markers     18,837           0             closure top sign-off
Top IR drop, VDD                4.06%            0.915%        closure top sign-off
IR drop over levels, VDD        5.27%            2.116%        section 5.2
Merge utilization after scan    53.02%           52.83%        utilization check on
                                                               the merge closure's
                                                               scan stage
Bank clock slew at TT           59.98 ps         34.04 ps      bank closure
=============================== ================ ============= ======================

The ECO of the merge partition and its state are described in the run
record Merge partition ECO: the facing rule, and what it changes at the
ports in the interface document, section 8. Its last recorded sign-off ran
on the merge database of the first full pass and failed routing and drc on
corner spacing markers beside the new cells. The top with the ECO partition
has no verdict.

The weaknesses below stay in the design and concern the chip.

- A requester that breaks the shared-reset rule of the export port (section
  4) and reads an old tag after a core reset releases the tag of a new quad.
  The block has no guard against it (Design review of the plan, section 3,
  S3).
- With the age evictor on and sustained input to one bank, a resident can
  outlive the 4-bit age stamp and survive a drain. It leaves with later
  input or a later drain (Design review of the plan, section 4, W2, and the
  specification, section 5.2).
- The memories are models with a typical view and no layout, so timing and
  IR drop near them are estimates, and the GDS needs their layouts before
  tape-out.
- The top's Liberty views understate the insertion delay of ``clk``
  (section 3.2).
- The top's IR figure rests on a solver that draws each partition's current
  at one point of each supply pin (section 5.2).
- The scan shift simulation has not been run on the closure databases, and
  the closure top was signed off only in part. The release run of ``make
  signoff`` covers both.
- The drc check of the sign-off command runs its deck on a sample of each
  die's windows (152 of the closure top's 756).
