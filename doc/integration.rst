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

The figures in these notes come from the release run of release 1.3
(release run 6, commit f32fa87), one ``make signoff`` in a fresh clone at
the Makefile's 4 threads. Its build folder had served earlier starts on the
commits before f32fa87, and ``make`` reused every stage database whose
inputs were unchanged, as the stage hashes (``build/LEVEL/STAGE.inputs``)
decide. Every sign-off run and own check ran again. The starts are listed
in the run record Release sign-off runs, section 7. Each figure names the
part of the release run that made it, and a figure that release run 6 did
not measure again names the run that did. The parts are listed below.

==================== ==============================================================
Part                 What was run
==================== ==============================================================
release databases    the flow of ``make signoff`` from the RTL to the routed
                     databases (``build/LEVEL/6_final.odb``), their LEFs and the
                     flow's logs and reports, for ``qfm_bank``, ``qfm_merge`` and
                     ``qfm_top``
bank sign-off        ``signoff run signoff/qfm_bank.toml --release``
merge sign-off       ``signoff run signoff/qfm_merge.toml --release``
top sign-off         ``signoff run signoff/qfm_top.toml --release``, which reads
                     the two partition runs above
merge ECO sign-off   ``signoff run signoff/qfm_merge_eco.toml --release`` on the
                     ECO database that ``make eco-merge`` built
top ECO sign-off     ``signoff run signoff/qfm_top_eco.toml --release`` on the top
                     with the ECO partition
own checks           ``make xcheck`` and ``xcheck-eco`` (four-state simulation of
                     the frozen and the patched ECO sources),
                     ``make check-view-limits``, ``make scan-shift`` on the final
                     databases, ``make chip-scan``, ``chip-scan-eco`` and
                     ``chip-scan-fault``, ``make check-floorplan-merge`` and
                     ``check-floorplan-top``, ``make targets``,
                     ``make flat-timing`` and ``make eco-flat-timing``
hand-off             ``make handoff``
==================== ==============================================================

2. Outline and pins
===================

2.1 Outline
-----------

The outline of each level is listed below, from the release databases of
release run 6. It is the outline that the specification, section 14.1,
derives. The partitions share one height, and the die is four times as
long as it is tall. The floorplan check holds the utilization after scan
within one point of the 55% (bank) and 52% (merge partition) from which
the outline is derived. CI runs it on the bank (``check-floorplan-bank``),
and ``make signoff`` on the merge partition and the top
(``check-floorplan-merge`` and ``check-floorplan-top``).

=========== ======================= =========== ================================
Level       Width by height         Area        Database
=========== ======================= =========== ================================
qfm_top     530.28 by 132.57 um     70,299 um2  ``build/qfm_top/6_final.odb``
qfm_bank    95.688 by 104.49 um     9,998 um2   ``build/qfm_bank/6_final.odb``
qfm_merge   106.002 by 104.49 um    11,076 um2  ``build/qfm_merge/6_final.odb``
=========== ======================= =========== ================================

The partitions stand in release run 6's top database as listed below.
Every one spans y = 14.016 to 118.506 um, which leaves a band of 14.016 um
along the south edge and 14.064 um along the north edge for the top's logic
and long buses.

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
and the other three are 10.008 um, within the 12 um of the specification.
The channels check of ``make targets`` holds that limit (section 10.1).

2.2 Pins
--------

Every signal pin of the top is on the die edge, 0.24 um long. Pins on the
north and south edges are on M5. Pins on the east and west edges alternate
between M4 and M6. Each bus is spread evenly, in bit order, over its span.
The spans follow the die and the partitions, so they move with the outline.
The pins of release run 6's top database are listed below by interface,
with the span of their centres.

=============== ============================ ====== ===== ==================== ======
Interface       Pins                         Edge   Count Span (um)            Layers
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

The partition pins are listed below from release run 6's LEFs
(``build/qfm_bank/qfm_bank.lef`` and ``build/qfm_merge/qfm_merge.lef``), in
each partition's own frame. Every pin is 0.24 um long. The mirrored banks
u_bank2 and u_bank3 therefore have their ``cand_`` pins on the west edge,
which faces u_merge.

========= ================= ============================ ===== =================== ======
Level     Edge              Pins                         Count Span (um)           Layers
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

The partitions' supply pins are their M6 straps, 19 of each rail in both
LEFs (section 5.1). The ECO partition has the same outline and pins as the
frozen merge partition, which the frozen item of the merge ECO sign-off
checks (section 10.3).

2.3 Routing layers
------------------

The top routes signals on M2 to M7 and the partitions on M2 to M6, with
clocks from M4 up. M8 and M9 carry only the top's power grid, whose M9
straps take the chip's bumps (section 5). The top keeps M7 0.32 um clear
over the pin columns of every partition side edge, because the partitions'
LEFs do not obstruct M7. Release run 6's top route made six such
keep-outs (``FLW-0181`` in ``build/qfm_top/logs/5_1_groute.log``).

3. Clocks
=========

3.1 Clock pins
--------------

The clocks are listed below. They are asynchronous to each other.

========== ============ ======== ========== ==================================
Clock      Pin          func     shift      Note
========== ============ ======== ========== ==================================
clk        north edge   1.25 ns  10 ns      core clock, over u_merge
ring_clk   west end     5.0 ns   10 ns      ring clock, longer than three and
                                            at most seven clk periods
                                            (8.75 ns)
========== ============ ======== ========== ==================================

Each level builds its own tree from its own clock pin. The top's tree runs a
spine along the north band to the five partition clock pins and to the top's
registers, and balances the partitions' registers with its own. The ring
clock has a separate tree in the top.

3.2 Insertion delays
--------------------

The insertion delays are listed below. Each is the mean clock arrival at the
registers from the level's own clock pin, with extracted parasitics, from
the release run of release 1.3 (release run 6, commit f32fa87).

========== ================================ ========== ========== ========== =======================
Clock      Registers                        SS         TT         FF         Source
========== ================================ ========== ========== ========== =======================
clk        top's own                        450.5 ps   335.8 ps   272.5 ps   clocks item, top
                                                                             sign-off
ring_clk   top's own                        241.6 ps   183.7 ps   151.5 ps   clocks item, top
                                                                             sign-off
clk        bank, from the bank's pin        241.9 ps   177.4 ps   142.2 ps   clocks item, bank
                                                                             sign-off
clk        merge, from the merge pin        253.0 ps   184.7 ps   147.5 ps   clocks item, merge
                                                                             sign-off
clk        ECO merge, from the merge pin    253.4 ps   184.9 ps   147.7 ps   clocks item, merge
                                                                             ECO sign-off
clk        every register and memory of     454.2 ps   343.2 ps   281.7 ps   clock tree check of
           the block, flat (33,171 clock                                     ``make targets`` (SS),
           pins)                                                             ``make
                                                                             clock-tree-corners``
========== ================================ ========== ========== ========== =======================

The rows of the sign-off runs are the mean arrivals that their clocks items
give at each corner. The flat figures come from the project's flat loader
(``scripts/targets/load_levels.tcl``) on the release run's sign-off runs:
at SS the clock tree check of ``make targets`` (skew 60.3 ps), and at TT
and FF the same check run by ``make clock-tree-corners`` on the release
build after the run (skew 52.9 and 50.0 ps), each
over 33,171 clock pins; the specification's skew limit of 100 ps is set at
SS.

The chip's tree should balance ``clk`` against the flat figure at SS. In
release run 6 the top's clock stage balanced the tree to a target of
447.0 ps at SS, and to 450.4 ps after detailed placement, where it added no
stage (``FLW-0173`` in ``build/qfm_top/logs/4_1_cts.log``). After that stage
the flow's own estimate puts the arrival at the partition clock pins
between 220.4 ps (u_merge) and 240.6 ps (u_bank3) at SS
(``build/qfm_top/reports/4_1_cts_summary.txt``). The top's Liberty view at
SS (``build/qfm_top/qfm_top_slow.lib``) gives a minimum and maximum clock
tree path on ``clk`` of 225.7 and 240.2 ps for the rising edge. These lie near the arrival at the partitions' clock pins and leave
out the partitions' own trees, so they are not a measure of the registers'
insertion.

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
gives them and the release databases hold them. Pitches are per rail.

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

Release run 6's top database has 88 M9 straps of each rail, each running
the height of the core, and 24 M8 straps of each rail. Each rail has 19 M6
straps in both partitions, and 18 M5 straps in the bank and 20 in the merge
partition. Every via array of the top's grid has a cut pitch (0.078 um up to
V7, 0.114 um on V8), as the specification, section 14.4, gives it, except
the stacks from the M2 rails to the M7 straps of the bands and channels
(3,093 of VDD and 3,051 of VSS), which take one cut on each layer from V2
to V6. An array there leaves a 0.51 um M3 pad on every rail under a strap,
where the router meets markers. A single-cut stack has 66.2 ohm, 46.6 ohm
more than an array (the record of the top power grid, section 6). In
release run 6 the most loaded stack, on VSS in the north band over
u_merge, carried 66.8 uA at the workload, 4.4 mV across the stack. The kit
gives no current limit for its vias, and no electromigration check is
run.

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
the M9 pitch changes. The ir item of release run 6's top sign-off fed VDD
at its 156 points and VSS at its 207 points.

5.2 IR drop share
-----------------

Static IR drop is limited to 3% of the supply over both levels, shared as
1.5% at the top and 1.5% in each partition, because the drops of the levels
add. The figures are listed below, from the ir item of each sign-off run of
release run 6, with the workload's power at TT (power item of the same
run), as a share of the 0.70 V of that corner.

=================== ======= ========== ========== ==================== ========================
Level               Limit   VDD        VSS        Power, workload, TT  Source
=================== ======= ========== ========== ==================== ========================
qfm_bank            1.5%    1.201%     1.189%     34.3 mW each         bank sign-off
qfm_merge           1.5%    0.624%     0.625%     13.6 mW              merge sign-off
qfm_top             1.5%    0.939%     0.916%     154.5 mW, whole      top sign-off
                                                  strip
qfm_merge_eco       1.5%    0.624%     0.625%     13.6 mW              merge ECO sign-off
qfm_top_eco         1.5%    0.938%     0.915%     154.5 mW, whole      top ECO sign-off
                                                  strip
Top and bank        3%      2.140%     2.105%                          ir_drop check of
                                                                       ``make targets``
Top and merge       3%      1.563%     1.541%                          sum of the rows above
ECO top and bank    3%      2.139%     2.104%                          sum of the rows above
ECO top and merge   3%      1.562%     1.540%                          sum of the rows above
=================== ======= ========== ========== ==================== ========================

Every level meets its share and every sum meets the 3%. The top's worst
points lie at clock tree buffers in the north band: ``clkbuf_pad_83`` over
u_bank3 (VDD, 6.57 mV) and ``clkbuf_pad_84`` over u_merge (VSS, 6.42 mV),
beside the most loaded rail stack. The bank's and merge partition's worst
points lie at their memories (u_tag01 in the bank, 8.40 mV on VDD, and the
owner memory in the merge partition, 4.37 mV on VDD). The top's power item
counts each bank with the 34.31 mW and the merge partition with the
13.62 mW of its own run. The memories are taken as their LEF pins at 4 mW
for each single-port and 3 mW for each two-clock macro, so the drop near
them is an estimate.

The top's solver draws the whole current of a partition through one point
of each supply pin, the point nearest the partition's centre. The top's
figure therefore overstates the drop that the spread load of a partition
gives, and its grid is shaped for that model (the run record Top power
grid and IR drop, section 2).

5.3 Power by part
-----------------

The power of each level is broken down below on the same final database,
parasitics and workload activity as the power item of its sign-off run in
release run 6 (``make power-breakdown``; method and full tables in the run
record Power breakdown of every level). Figures are in mW at TT. The clock
network is the clock tree buffers (whose switching includes the clock
wires and the clock pin capacitance of registers and gates), the clock
gates, and the registers' internal power at their clock pins. The whole
top counts its own cells, four banks and the merge partition, as sign-off
does.

=========================== ========== ========== ========== ============
Part                        qfm_bank   qfm_merge  top, own   Whole top
                                                  cells
=========================== ========== ========== ========== ============
Clock tree buffers          2.979      2.094      1.621      15.630
Clock gates                 0.004      0.015      0.000      0.029
Register clock pins         2.537      2.266      0.747      13.161
Registers, rest             0.349      0.686      0.155      2.237
Combinational logic         0.992      1.110      1.081      6.159
Memories, Liberty           13.452     4.448      \-         58.256
Memories, stated macro_mw   14.000     3.000      \-         59.000
Total                       34.312     13.619     3.604      154.473
=========================== ========== ========== ========== ============

The standard cells' leakage at TT is small beside the memories' (2.19 mW in
the whole top). By threshold voltage class it is listed below, with the
cell counts.

=========== ======================= ======================= ======================= =======================
Class       qfm_bank                qfm_merge               top, own cells          Whole top
=========== ======================= ======================= ======================= =======================
R           11,393 cells, 0.0010    13,912 cells, 0.0011    4,810 cells, 0.0012     64,294 cells, 0.0063
L           8,625 cells, 0.0234     15,057 cells, 0.0444    2,980 cells, 0.0077     52,537 cells, 0.1457
SL          3,700 cells, 0.0433     1,076 cells, 0.0117     648 cells, 0.0090       16,524 cells, 0.1939
=========== ======================= ======================= ======================= =======================

The three largest parts that a power recovery could reduce, for the whole
top:

1. The memories, 117.3 mW (75.9%). Their Liberty power, 58.3 mW (37.7%), is
   almost all internal power per access at the workload's activity on the
   chip enables and clocks; gating the chip enable of the tag and payload
   memories in cycles without a read or write, and a memory with a
   low-power mode, would reduce it. The stated 59.0 mW (38.2%) is the
   specification's estimate for memories with no power model, a constant
   that only real memory views can replace.
2. The clock network, 28.8 mW (18.7%): tree buffers 15.6 mW, register clock
   pins 13.2 mW. The 33,315 registers have 78 clock gates, and registers
   with an enable recirculate through a mux instead. Gating the wide
   pipeline and candidate registers by their enables would remove both the
   tree's switching below the gates and the clock pin power of idle
   registers.
3. Combinational logic, 6.2 mW (4.0%), mostly switching (3.9 mW). Holding
   the wide candidate and quad buses still while their valid is low would
   reduce it. Leakage is not a target at TT; at SS it is about seven times
   larger, and 56% of the standard cells' leakage lies in the 12% of cells
   that are SL.

6. Port budgets
===============

Every external delay counts from the mean clock arrival at the block's
registers. The constraints place it on the register clock pin nearest that
mean, which each hand-off SDC names with ``-reference_pin``. The
constraints drive every input with a BUFx4_ASAP7_75t_R and load every
output with 10 fF. The top's budgets are listed below, from the budget
table of release run 6 (``build/handoff/qfm_top/qfm_top.budgets.txt``) and
the committed constraints. In the shift mode every port gets 2.0 ns.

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
func and 3.5 ns in shift) and the outside 65%, so one bank constraint set
holds in all four placements. The merge partition's ``disp_`` ports face the
die edge and get the top's 560 ps plus 60 ps for the top's port buffer and
wire (620 ps in func and 2.06 ns in shift). These partition figures are
those of release run 6's budget tables of the bank and the merge partition
(section 9).

7. Scan and test
================

7.1 Chains
----------

The block has full mux-D scan of 23 chains, each on its own pair of
``scan_in`` and ``scan_out`` bits. Every flop except the reset and crossing
synchronizers is on a chain. The chain lengths are listed below, from the
scan stitching of release run 6 (``FLW-0323`` in
``build/LEVEL/logs/3_2_scan.log`` of the bank, the merge partition and the
top).

=========== ========== ============================ =========================
Bits        Clock      Flops                        Length
=========== ========== ============================ =========================
3:0         clk        u_bank0                      1341, 1342, 1342, 1342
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
exception. The top's own chains (bits 22 to 20) are stitched after
placement. Each runs out along one half of its flops and back along the
other, so that both ends lie at the flops nearest the west end, and the
stitching ends it in an AND with ``test_mode`` (``scan_out_gate_20`` to
``scan_out_gate_22``). Every scan output is therefore 0 in func, and only
``scan_in[22:20]`` keep the func budget of section 6.

Two scan shift simulations run in ``make signoff``. ``make scan-shift``
shifts a pattern through the chains of each level on its own final
database, with the partitions as empty modules at the top.
``make chip-scan`` simulates the whole block at gate level: the top's final
netlist with the netlists of the four bank instances and of the merge
partition (``make chip-scan-eco`` with the ECO merge partition). It shifts a
pattern through all 23 chains from the top's ports at the lengths above and
checks that every held ``scan_out`` bit stays 0 while ``test_mode`` is 0 and
every ``scan_in`` bit toggles. ``make chip-scan-fault`` runs it again with
one partition link moved to another net and passes only when that chain
fails. In release run 6 both designs passed with all 23 outputs held (about
8.5 minutes of simulation each at 0.56 GB), and the broken link failed chain 5
alone: ``SCAN fault chain 5 u_bank1 chain 1 ... FAIL (260 of 1894 bits
wrong)``.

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
responses unchanged. A node passes at most one packet in 8 cycles of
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

The ECO is handed over with its routed database and with a top layout that
contains it. ``make handoff`` adds the files below, in ``build/handoff/eco``.

============================= ========================================= ======================
File                          Content                                   Built by
============================= ========================================= ======================
``qfm_merge/qfm_merge.odb``   routed ECO database after fill            ``make eco-merge``
``qfm_merge/qfm_merge.def``   the same database as DEF, as the finish   ``make eco-merge``
                              stage wrote it for the stream-out
``qfm_top/qfm_top.gds``       the frozen top's layout with the ECO      ``make eco-top-gds``
                              partition in place of ``qfm_merge``
============================= ========================================= ======================

The ECO partition keeps the frozen one's cell name, outline, pins and
macros, so it takes the place of the ``qfm_merge`` cell in the top's GDS.
The top database itself is not changed by the ECO. ``make eco-top-gds``
streams the frozen top's DEF again with the ECO partition's layout.

The Liberty views are written from the routed database, one corner in each
session, because a session with several corners gives every view the slow
clock-to-output. They are written from the implementation flow's constraints
with ``set_driving_cell`` ignored, since the timing model would otherwise
count the clock port's driver into every arc. Clocks are propagated through
the routed tree with the extracted wiring.

Every view carries the limits of its pins, as an abstract generator writes
them (``flow/pnr/pin_limits.tcl``, in the same session as the view): each
input a ``max_transition``, the smallest limit of the cell pins that it
drives inside the level (320 ps on every input of every level, since all
those pins are the kit's), and each output a ``max_capacitance``, the limit
of its driving cell pin less the level's own extracted wire and pin load on
that net. In the partition views of release run 6 at SS the output limits
read 38.95 to 91.48 fF in the bank and 40.70 to 92.10 fF in the merge
partition. A chip that reads the views alone therefore holds the
partition pins. ``scripts/check_view_limits.py`` recomputes every limit from
the written netlist, the SPEF and the kit's Liberty text; ``make handoff``
runs it on every view that it copies, and fails on a missing or differing
limit (the run record Pin limits in the timing views).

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

==================== =============================================================
Target               Work
==================== =============================================================
``handoff-bank``     views of the bank partition, after ``gds-bank`` and
                     ``views-bank``
``handoff-merge``    views of the merge partition, after ``gds-merge`` and
                     ``views-merge``
``handoff-top``      views of the top, after ``gds-top`` and ``views-top``
``handoff-eco``      views, database and DEF of the merge partition after the
                     ECO, after ``eco-merge``, and the top's GDS with the ECO
                     partition, after ``eco-top-gds``
==================== =============================================================

Each target first builds what it needs if that is not up to date, so ``make
handoff`` in a fresh clone builds every level from the RTL. ``make signoff``
runs ``make handoff`` after the sign-off runs and the project's own checks,
so a release run writes the views of the databases that it signs off.

In release run 6, ``make handoff`` wrote the ten files of section 9.1 in
each of ``build/handoff/qfm_bank``, ``build/handoff/qfm_merge``,
``build/handoff/qfm_top`` and ``build/handoff/eco/qfm_merge``, checked the
pin limits of the three views in each folder (12 views, every one passing),
and copied the ECO database, its DEF and the top's GDS with the ECO
partition into ``build/handoff/eco``. The budget tables hold 17, 34, 27 and
34 rows.

10. Sign-off state and weaknesses
=================================

10.1 Verdicts
-------------

The verdicts of the release run of release 1.3 (release run 6, commit
f32fa87) are listed below, from the last line of each log in
``build/signoff_logs``, with the worst func slacks of the slack item of the
same run. Every configuration ran with ``--release``, and the bank, the
merge partition, the top and the merge ECO gave SIGNOFF PASS.

================= ============= ========== ========= ===========================================
Configuration     Verdict       Setup, SS  Hold, FF  Checks
================= ============= ========== ========= ===========================================
``qfm_bank``      SIGNOFF PASS  +11.1 ps   +9.9 ps   28 passed; not applicable: frozen, antenna,
                                                     rebuilt, levels, goals, faults
``qfm_merge``     SIGNOFF PASS  +13.8 ps   +5.4 ps   28 passed; not applicable: frozen, antenna,
                                                     rebuilt, levels, goals, faults
``qfm_top``       SIGNOFF PASS  +172.8 ps  +7.7 ps   30 passed; not applicable: frozen, antenna,
                                                     rebuilt, faults
``qfm_merge_eco`` SIGNOFF PASS  +12.9 ps   +5.4 ps   30 passed; not applicable: antenna, rebuilt,
                                                     levels, faults
``qfm_top_eco``   SIGNOFF PASS  +175.4 ps  +7.1 ps   31 passed; not applicable: antenna, rebuilt,
                                                     faults
================= ============= ========== ========= ===========================================

The lock check, which compares the project with locked limits kept outside
the repository, passed in every configuration. The top's slack item times
the partitions by their Liberty views, and its levels item found the whole
runs of the partitions that it holds passing.

The project's own checks of release run 6 are listed below, from
``build/signoff_logs/own.log``.

========================= ==============================================================
Check                     Result
========================= ==============================================================
``make scan-shift``       SCAN PASS on every chain of the final databases (the bank's
                          four, the merge partition's four and the top's own three), no
                          bit wrong, and the protocol check failed on a 1250 ps clock as
                          it must
``make chip-scan``,       SCAN PASS on the frozen and the ECO design, all 23 chains from
``chip-scan-eco``,        the top's ports and every scan output held at 0 while
``chip-scan-fault``       ``test_mode`` is 0; the broken link failed chain 5 alone
                          (section 7.1)
``make xcheck``,          XCHECK PASS on the frozen and on the patched ECO sources
``xcheck-eco``
view limits               every view of every level and corner passed (512, 1,618 and
                          518 ports), ``make check-view-limits``
floorplan                 CHECK PASS on the merge partition (utilization 52.8%, plan 51
                          to 53%) and on the top, ``make check-floorplan-merge`` and
                          ``check-floorplan-top``
``make targets``          every check PASS: SLVT 15.60% (bank), 3.58% (merge) and 7.68%
                          (top), utilization after scan 54.95% and 52.83%, widest
                          channel 10.014 um, clock trees (section 3.2), IR drop in sum
                          2.140% (VDD) and 2.105% (VSS)
``make flat-timing``      8 of 8 items PASS, setup and hold at SS and FF in func and
                          shift, worst setup +11.1 ps (func, SS, inside u_bank0,
                          ``forward_b4[2]`` to ``stamp_table[47][7]``), worst hold
                          +5.4 ps (func and shift, FF)
``make eco-flat-timing``  8 of 8 items PASS on the ECO design, worst setup +11.1 ps
                          (func, SS), worst hold +5.4 ps (func and shift, FF)
``make handoff``          ten views of each level and of the ECO partition in
                          ``build/handoff`` (section 9.2)
========================= ==============================================================

10.2 Changes since the closure pass
-----------------------------------

The misses of the closure pass, and the router markers that failed the top
of release 1, were closed by the band repeaters on the partitions' scan
output links, the gates on the partition chains' scan inputs (section 7.1)
and the top's routed repair stage, which reroutes the nets at any router
marker. Release 1.1 then ordered and gated the top's own chains and set the
slew limit on the partition pins in the top's constraints. The figures are
listed below: the closure pass, release run 3 (release 1.0.1) and release
run 4 (release 1.1).

=============== ================================ ================================ ================================
Item            Closure pass                     Release run 3                    Release run 4
=============== ================================ ================================ ================================
Top slew at SS  2 pins over 320 ps, worst        0 pins over, worst 270.2 ps on   0 pins over 320 ps, partition
                350.1 ps on ``wire6079/A``       ``wire6117/A``; partition pins   pins included, worst 275.0 ps
                                                 not held (370.8 ps on            on ``u_bank0/in_quad[155]``
                                                 ``u_bank0/scan_in[1]``)
Flat timing,    -19.4 ps, ``scan_in[13]`` to     +40.5 ps,                        +82.1 ps, ``u_bank0/_37458_``
func SS         the SI pin of                    ``exp_rsp_owner[18]`` to         to ``b2_old[2]`` of
                ``held_quad[39]`` in u_bank2     ``scan_out[20]``, a chain of     u_bank0's pipeline, a
                                                 the top                          functional path
Top router      \-                               2 at the end of the detailed     22 after pass 5, 0 at the end
markers                                          route, 0 after the repair        of the detailed route (pass
                                                 stage rerouted their 2 nets      14); the repair stage
                                                                                  rerouted none
=============== ================================ ================================ ================================

In release run 3 the repair stage found two markers between VSS via stacks
and the nets ``_2851_`` and ``scan_en_tree_0_62`` in the north band, and
routed both nets again. In release run 4 the router's markers lay at the
same stacks after its fifth pass, and the route ended clean; the repair
stage read no marker and added two buffers for the partition pins
``u_bank0/scan_in[3]`` and ``[0]`` (``FLW-0191`` to ``FLW-0197`` in
``build/qfm_top/logs/5_3_eco.log``).

Release 1.2 put the pin limits into every view, removed the top's
design-wide slew limit, kept the nets whose loads are all partition pins
out of the top's two early repairs, and gave the top's rail via stacks one
cut on each layer. The figures that moved are listed below, release run 4
(release 1.1) against release run 5 (release 1.2).

=============================== ================================ ================================
Item                            Release run 4                    Release run 5
=============================== ================================ ================================
Partition pins held by          the top's design-wide 320 ps     the views' own limits (320 ps on
                                                                 every input)
Top slew at SS                  0 pins over 320 ps, worst        0 pins over, worst 249.6 ps on
                                275.0 ps on                      ``wire1348/A``; partition pins
                                ``u_bank0/in_quad[155]``         at most 157.7 ps
                                                                 (``u_merge/cand0_pair[153]``)
Top router markers              22 after pass 5, 0 at pass 14;   2 after pass 5, none at a
                                the repair stage buffered 2      stack, 0 at pass 7; the repair
                                pins                             stage changed nothing
Top drop VDD / VSS              0.915% / 0.761%                  0.966% / 0.761%
Top cells placed, area          7,914, 1,327.7 um2               8,424, 1,353.5 um2
Top wire length                 299,577 um                       299,977 um
Top func setup, SS              +179.5 ps                        +175.5 ps
=============================== ================================ ================================

Release 1.3 changed the bank's evictor. A drain no longer counts the
move-on of an eviction operation judged with the previous stamp mask, and
it covers every resident present at its start (specification, section 5.2,
and Design review of the plan, section 4, W11). The bank's synthesized
netlist grew by 401 cells, and the outline of section 2.1 was kept (54.95%
after scan). The first sign-off of the bank in release run 6 read -4.1 ps
of hold at FF on two scan hops (``u_queue.entries[0].word[111]`` QN to
``word[26]`` SI) after the detailed route. The bank therefore repairs hold
and slew on its routed database in a stage of its own (``5_3_eco``,
``flow/pnr/routed_repair.tcl`` with ``flow/pnr/qfm_bank.eco.tcl``), to a
hold margin of 10 ps. The top's first sign-off then failed hold at FF on
``rast_valid`` to ``accepted`` (section 10.4), and the top's routed repair
stage now repairs hold as well, to 8 ps (``flow/pnr/qfm_top.eco.tcl``).
``make signoff`` also runs the four-state simulation on the frozen and the
patched ECO sources, and the floorplan check narrows its utilization band
to one point and reads the merge partition on its scan database (section
2.1). The figures that moved are listed below, release run 5 (release 1.2)
against release run 6 (release 1.3).

=============================== ================================ ================================
Item                            Release run 5                    Release run 6
=============================== ================================ ================================
Bank cells, synthesized         21,932                           22,333
Bank scan chains                1341, 1342, 1341, 1342           1341, 1342, 1342, 1342
Bank func setup, SS             +20.0 ps                         +11.1 ps
Bank func hold, FF              +6.1 ps                          +9.9 ps
Bank clk insertion, SS          235.3 ps                         241.9 ps
Bank routed repair              no such stage                    50 HB4xp67 delay cells for 51
                                                                 endpoints under 10 ps, 21 cells
                                                                 moved, 155 nets routed again,
                                                                 route clean at pass 6
Bank power, workload, TT        34.29 mW                         34.31 mW
Top routed repair               no marker and no pin to repair,  4 hold buffers for 4 endpoints
                                nothing changed                  under 8 ps, 11 nets routed
                                                                 again, markers 28, 25, 25, 1,
                                                                 1 and 0 after each pass
Top func setup, SS              +175.5 ps                        +172.8 ps
Top func hold, FF               +7.1 ps                          +7.7 ps
Top insertion, SS               ``clk`` 455.4 ps, ``ring_clk``   ``clk`` 450.5 ps, ``ring_clk``
                                255.0 ps                         241.6 ps
Top slew at SS                  0 pins over, worst 249.6 ps on   0 pins over, worst 283.3 ps on
                                ``wire1348/A``                   ``wire1259/A``
Top drop VDD / VSS              0.966% / 0.761%                  0.939% / 0.916%
Most loaded rail stack          60.3 uA (VDD)                    66.8 uA (VSS)
Top cells placed, area          8,424, 1,353.5 um2               8,438, 1,356.7 um2
Top wire length                 299,977 um                       297,643 um
Whole top power, workload, TT   154.3 mW                         154.5 mW
=============================== ================================ ================================

10.3 ECO
--------

The ECO of the merge partition (the facing rule, specification, section 15,
and interface document, section 8) is signed off at the partition and at the
top. In release run 6 the merge ECO sign-off passed its frozen item
(ports, pins, pin order, outline, placement and clock tree unchanged) and
its goal of fewer than 3% changed instances, at 0.0067% (30,047 placed
cells against 30,045 in the frozen partition). The top ECO sign-off ran on
the frozen top with the ECO partition, and its frozen item found the top's
netlist, placement, clock tree and pins unchanged. ``make eco-flat-timing``
timed the whole block with the ECO partition (section 10.1).

10.4 Weaknesses
---------------

The weaknesses below stay in the design and concern the chip.

- A requester that breaks the shared-reset rule of the export port (section
  4) and reads an old tag after a core reset releases the tag of a new quad.
  The block has no guard against it (Design review of the plan, section 3,
  S3).
- With the age evictor on, the 4-bit age stamp can alias, so a resident
  that the sweep misses outlives its age limit and survives a drain that
  starts 16 epochs after its insert (Design review of the plan, section 4,
  W2). Under sustained input to one bank it cannot arise when (16 - limit)
  x 2^(8 + shift) is at least 11,842 cycles (``AGE``: shift 2 with limit 4
  or less, shift 3 with 10, shift 4 with 13, shift 5 with 14, shift 6 or 7
  with any limit). A resident that survived a drain then leaves within
  limit x 2^(8 + shift) + 11,844 cycles under sustained input, and within
  limit x 2^(8 + shift) + 964 cycles without input. The reset value of
  ``AGE`` (limit 2, shift 2) lies inside the region, so a driver that never
  writes ``AGE`` gets no alias under sustained input. A driver that writes
  it must stay inside the region where the bound matters. The derivation of
  the rule, of the reset value and of the bounds outside the region is in
  the specification, section 5.2. The bank testbench ``make age-bench``
  shows the alias and the bounds on the RTL, also at the reset value. The
  bounds assume that dispatch takes quads, and input that stops and starts,
  with drains, is not bounded.
- The memories are models with a typical view and no layout, so timing,
  power and IR drop near them are estimates, and the GDS needs their layouts
  before tape-out. The partitions' sign-off runs of release run 6 note
  this in their slack and power items.
- The top's Liberty views understate the insertion delay of ``clk``
  (section 3.2).
- The top's IR figure rests on a solver that draws each partition's current
  at one point of each supply pin (section 5.2).
- The drc check of the sign-off command runs its deck on a sample of each
  die's windows. In release run 6 it ran on 152 of the top's 756 windows,
  36 of the bank's 110 and 36 of the merge partition's 121.
- The top's rail via stacks take one cut on each layer, which keeps the
  router markers away from them (section 10.2). Each adds 46.6 ohm, and in
  release run 6 the most loaded carried 66.8 uA at the workload. The kit
  gives no current limit for its vias or wires, and no electromigration
  check is run on any level.
- The views' pin limits are the first cell pins' own limits; a chip that
  wants tighter transitions at the partition edges must set them. The
  views carry no fanout limit (the kit sets none).
- The flow's hold figures on the routed database can read above the
  sign-off command's. Before the top repaired hold, its two-corner session
  in release run 6 read +0.2 ps on ``rast_valid`` to ``accepted`` where
  sign-off read -3.1 ps at FF. The routed repair stages therefore repair
  hold to a margin of 10 ps in the bank and 8 ps in the top, and release
  run 6 ended at +9.9 and +7.7 ps in sign-off (section 10.1).
- The routed repair stage routes again after a pin without access point
  (DRT-1231). The retry was seen only on work run top-5, whose route then
  ended on 97 markers on its newly buffered nets. In release run 6 neither
  the bank's stage (155 nets) nor the top's (11 nets) met DRT-1231, and
  both routes ended clean.
- The power breakdown (section 5.3) rests on the memories' typical views
  and on the specification's stated 4 and 3 mW for each memory, which were
  38% of the block's power in release run 6. The activity comes from a run
  without cell delays, so glitch power is left out.
