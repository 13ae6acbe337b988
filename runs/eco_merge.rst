..
   ===========================================================================
   eco_merge.rst : physical ECO of the merge partition, facing rule
   ===========================================================================

====================================
Merge partition ECO: the facing rule
====================================

1. Run
======

``make eco-merge`` ran the ECO stages of ``flow/eco`` on the frozen routed
merge partition of the previous full pass (outline 105.084 x 105.03 um),
with the patched synthesis of ``make eco-synth`` as the netlist to reach.
The frozen ``6_final.odb`` was only read. Every stage wrote a database of its
own in ``build/eco/qfm_merge``, and the frozen finish and view scripts then
filled, streamed, extracted and wrote the views of the ECO database.
``make eco-top-gds`` streamed the frozen top's DEF again with the ECO
partition's GDS. ``signoff`` then ran ``signoff/qfm_merge_eco.toml`` on that build, and
``signoff/qfm_top_eco.toml`` in part. The figures below come from
these runs, named in each section.

2. Patch
========

The patch stage matched the 10,926 registers, clock gates and the macro of
the patched netlist to the frozen database by name, numbered every net by
its structure on both sides, and compared the fan-in of each of the 11,356
endpoints. 558 endpoints differ in structure, because synthesis maps
unchanged logic differently after the change. Yosys proved 557 of them
equal and left one changed. The stage report
(``reports/eco_1_patch.rpt``) reads:

.. code-block:: text

   endpoints compared: 11356, of different structure: 558
   endpoints proven unchanged: 557, changed: 1
     changed decided_merge$_DFF_P_/D
     decided_merge$_DFF_P_/D: frozen function AND g, g = 1001 over 2 new leaves
     decided_merge$_DFF_P_/D moved from u_decide.merge to eco_net_2_Y
   cells added: 2
     added eco_cell_1 XNOR2x2_ASAP7_75t_R
     added eco_cell_2 AND2x2_ASAP7_75t_R
   cells removed: 0
   changed endpoints proven equal to the patched netlist: 1
   nets touched: 5

The new function of the merge decision is the frozen one ANDed with the
equality of the two facing bits, which the frozen cone did not read
(``compared_pair[132]`` and ``compared_pair[292]``). The stage found this by
proving each cofactor of the patched function over those two bits, so the
frozen cone stays, and an XNOR2 and an AND2 sit in front of the register's D
pin. An earlier version of the stage, without this step, copied the patched
cone with every net that it could prove in the frozen cone, and added 108
cells and removed 120.

The stage was run twice on bad inputs, and stopped both times as it must:

- with the frozen synthesized netlist as the patched one, no endpoint
  differed and the stage stopped with FLW-0203 ("the patched netlist
  computes what the frozen database does"),
- with one register renamed in the patched netlist, it stopped with FLW-0201
  ("registers differ by name: 1 only in the patched netlist").

3. Instance count
=================

The share is counted over the frozen database's instances without fill and
tap cells: 37,034 standard cells and the owner macro. Every cell added,
removed, resized or moved counts once. The sign-off goal
``eco_instance_share`` computes the same share from the frozen check's
figures, over the standard cells alone (``placed_cells`` of the ECO run less
the added and plus the removed cells), and must stay below 3%.

The count is given below, from the patch stage and the frozen check of run
``so_4``.

=================== ========
Item                Cells
=================== ========
Frozen instances    37,035
Added               2
Removed             0
Resized             0
Moved               0
Share               0.005%
=================== ========

4. Place and route
==================

Both cells started at the mean of their nets' placed pins and were
legalized with every frozen cell locked. The fillers were removed for the
placer and placed again by the frozen finish stage. The XNOR2 moved 0.56 um
and the AND2 0.69 um from their starting points.

The five touched nets (the two new nets, the frozen D net, which now drives
the AND2, and the two facing bits' register outputs) were routed globally
alone (72 um). In the detailed route, 967 signal nets with a shape in the
touched nets' global route boxes were left to the router, and every other
routed net was held as fixed shapes. The router finished with no violation
and changed 27 of those neighbours, so 32 nets were written back
(``reports/eco_3_route_rerouted.txt``). The detailed route took 6 minutes
and 8.6 GB.

5. Timing
=========

The worst paths through the new cells, from the repair stage's own
extraction, are listed below. They meet the frozen flow's repair margins
(5 ps setup, 10 ps hold), so the repair stage changed nothing.

======================== ===========
Check                    Worst slack
======================== ===========
Setup, slow corner       414.3 ps
Hold, slow corner        120.1 ps
Hold, fast corner        48.4 ps
======================== ===========

Sign-off timing of the partition before and after the ECO is listed below,
from the frozen partition's run of the previous full pass and from run
``so_4``.

========================= ============ ============
Figure                    Frozen       ECO
========================= ============ ============
Setup, func, SS           +21.9 ps     +21.9 ps
Hold, func, SS            +13.1 ps     +13.1 ps
Setup, func, FF           +215.7 ps    +215.7 ps
Hold, func, FF            +3.9 ps      +3.9 ps
Setup, shift, SS          +3084.4 ps   +3084.4 ps
Hold, shift, FF           +3.9 ps      +3.9 ps
Clock skew                46.4 ps      46.6 ps
Power (workload, TT)      13.60 mW     13.60 mW
Wire length               252,417 um   252,455 um
Router markers            0            6
DRC markers               0            1
========================= ============ ============

The merge decision path is not the worst path at any corner, so the worst
slacks are the frozen ones.

6. Route trouble
================

Three faults were met on the way and each decided a change to the route
stage.

- A plain ``detailed_route`` on the routed partition reworks the
  neighbours of every change and took over 13 GB in its first iteration.
  Both attempts were ended by the kernel's out-of-memory killer, with the
  closure runs of the other levels on the machine (``Out of memory: Killed
  process ... (openroad.bin) total-vm:13753392kB``). The route stage now
  makes every other routed net special for the session, with its wire copied
  to special wires, so the router keeps them as fixed shapes and routes the
  touched nets alone: 1 minute and 3.2 GB. Those routes are written back
  with the wire encoder into a fresh copy of the placed database, whose
  frozen wires were never touched.
- With every other net held, the first ECO database passed the router but
  failed sign-off's routing check with 5 markers on M3
  (``Lef58EolKeepOut/M3: eco_net_1_Y and net1531 at 59.697 60.014 um``,
  ``Corner Spacing/M3: _01284_ and u_compare.sequence_near``), because the
  router checks those rules only between wires that it routes. The nets
  that cross a box of the touched nets' global route on its layer are now
  left to the router, which mends them where it must.
- With the frozen nets special, the router stopped on their old guides
  (``[ERROR DRT-0218] Guide is not connected to design for net ...``). Their
  guides are cleared in the scratch session.
- The router then crashed writing pin access points back
  (``Signal 11 ... odb::dbITerm::setAccessPoint``), because the frozen
  cells' access points and the new cells' missing ones do not form one
  catalog. The scratch session clears the catalog, and the router builds it
  afresh.

The DEF that carries the routes back held points with an explicit
extension (``M2 ( 60129 56583 0 ) ( 60237 * )``), which the encoder now
writes too. The incremental mode of the global router found no net to route
(``[INFO GRT-0009] rerouting 0 nets.``), since the patch was made in an
earlier session. The touched nets are now named to the router with
``grt::add_net_to_route``.

A first version of the repair stage saved its database after extraction,
which drops the router's patches. The fault was found from the size of the
final database (105 MB against 84 MB) before any sign-off ran on it.
Extraction now runs in a session of its own.

7. Sign-off
===========

Runs ``so_1`` and ``so_2`` were ended by the kernel's out-of-memory killer
while the closure runs of the other levels shared the machine. Run ``so_3``
(``-j 2``), on the database whose touched nets had been routed against every
other net held, failed routing with five M3 markers at the new nets
(``Lef58EolKeepOut/M3: eco_net_1_Y and net1531``, ``Corner Spacing/M3:
_01284_ and u_compare.sequence_near``) and record, and passed the other 28
checks. That decided the neighbours of section 4. The verdicts below come
from run ``so_4`` (``signoff run signoff/qfm_merge_eco.toml -D build=...
-j 4 --record``) on the present database.

======================= ======== =============================================
Checks                  Verdict  Note
======================= ======== =============================================
lock, design, size      pass
bench, coverage         pass     15 runs, input rate 100%, owner latency 5
mutants, gatesim, rtl   pass
equiv, structure        pass     ECO netlist equal to the patched synthesis
crossings               pass
frozen                  pass     ports, pins, pin order, outline, placement,
                                 clock tree: 0 changes
placement, macros, grid pass
power, ir               pass     IR drop 0.63%
lvs, corners            pass
parasitics, slack       pass
clocks, electrical      pass
sdc, constrained        pass
exceptions, goals       pass     eco_instance_share 0.0054 (at most 3)
routing                 fail     6 corner spacing markers
drc                     fail     1 marker, M3.S.6 at (52.80, 64.70)
antenna, rebuilt,       n/a
levels, faults, record
======================= ======== =============================================

The verdict is ``SIGNOFF FAIL qfm_merge_eco (not signed off): 27 passed;
failed: routing, drc``. The frozen check's figures are cells_added 2,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 32. The
run wrote the ECO's figures to runs/signoff.csv of the copy it ran in.

All six router markers are corner spacing, five on M3 and one on M4, and
each lies between a net that the router changed and a net that it held
(``Corner Spacing/M3: _04657_ and net1416 at 52.803 64.703 um``,
``Corner Spacing/M4: clknet_1_1__leaf_u_arbiter.gated_clock and
eco_net_1_Y at 59.449 59.892 um``). The DRC marker is the first of them.
The router does not apply the corner rule against special wires, so leaving
more neighbours to it moved the markers outward rather than removing them.
The next step is one ordinary detailed route on the ECO database with every
net routable, which needs about 13 GB and reworks the neighbours (section
6), or a route stage that holds the frozen wires by another means. Neither
has been run.

8. Top with the ECO partition
=============================

Flat timing over the frozen top, the frozen bank and the ECO merge
partition (run ``flat``: the flat-timing target with the ECO runs as its
levels) gives the figures below, next to the frozen pass's own flat run.
They are equal at every mode and corner, so the ECO moves no path across the
levels. The func SS setup miss is the frozen top's (``rst_n`` into
``u_reset.u_core_sync.sync_first``).

============== ============ ============ ============ ============
Mode, corner   Setup frozen Setup ECO    Hold frozen  Hold ECO
============== ============ ============ ============ ============
func, SS       -79.0 ps     -79.0 ps     +16.1 ps     +16.1 ps
func, FF       +142.2 ps    +142.2 ps    +3.9 ps      +3.9 ps
shift, SS      +1030.0 ps   +1030.0 ps   +16.1 ps     +16.1 ps
shift, FF      +1141.0 ps   +1141.0 ps   +3.9 ps      +3.9 ps
============== ============ ============ ============ ============

Every session of that run also failed its staleness check
(``.../qfm_merge_eco/report.json names no database``), because the ECO run
was made with ``-D build`` set to a folder outside the project, and the
sign-off report then lists no database among its inputs. With the default
``build`` folder, as ``make eco-signoff`` runs it, the database is listed.

The partial top run ``so_top1`` passed lock, size, structure, placement and
macros. levels failed (``qfm_merge: no run of its own has judged this
GDS``), because the ECO partition's own run failed, and goals could not
judge the bench figures that the partial run did not measure. Its frozen
check stopped (``frozen.start is the final layout itself``), because the
top's final database is the frozen one, and design failed on a 13th bench
run that the configuration added. Both were corrected afterwards, the start
now being the frozen top's DEF and the bench list the frozen one, and have
not been run again.

9. Mending route on the closure database
========================================

The markers of section 7 lie between nets that the router changed and nets
that it held, and the router does not apply the corner rule against special
wires. A stage of its own (``eco_5_mend``, ``flow/eco/mend.tcl``) now runs
the detailed router once more on the written database, with the touched
nets' wires removed and every net an ordinary one, so that the router
starts from the frozen wires and checks every rule between all of them. It
needs the memory of a plain route and runs after the partitions' own
routes.

The whole ECO chain, with this stage, ran in a scratch folder on the
closure pass's merge database (the clean build of commit 19375e3, whose
routed merge partition equals the closure build's in its SPEF), 4 threads.
The log lines below are from that run.

.. code-block:: text

   [INFO FLW-0227] 30459 routed nets held as fixed shapes, 281 neighbours left to the router
   [INFO FLW-0233] 34 neighbours rerouted
   [INFO FLW-0230] 39 touched nets written to eco_3_route.odb
   [INFO FLW-0244] 5 touched nets routed again
   [INFO DRT-0199]   Number of violations = 116.     (pass 0)
   [INFO DRT-0199]   Number of violations = 0.       (last pass)

The stage took 28.5 minutes and 13.8 GB. A comparison of the wire shapes
of every 30th net before and after it found 1,022 of 1,024 unchanged. The
count that the stage itself wrote at that run compared the encoded wires,
which the router always rewrites, and read every net as changed; the stage
now compares shapes, and its count comes from the release run.

``signoff run signoff/qfm_merge_eco.toml --only frozen,placement,macros,
grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,
power,ir,goals`` on that scratch build (run ``so_ecot``) gave the lines
below. macros, power and ir stopped on the patched RTL, which the scratch
folder did not hold (``there is no file build/eco/rtl/qfm_rf_2c_64x64.sv``),
so they were not judged there.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        1 of 1 items passed
   figures: setup_slack_ns=0.012882 hold_slack_ns=0.005433 eco_instance_share=0.0066567

The deck ran on 36 of the die's 121 windows. The ECO adds 2 cells, 0.0067%
of the frozen instances. The verdict of the whole configuration comes from
the release run in the README.

10. Release run
===============

The release run (``make signoff`` on a clean clone of commit f07d5b0, whose
design, flow and constraints are those of release 1.0 at 936a281) built the
whole ECO chain from the RTL on its own frozen merge partition and gave the
ECO's result below. The frozen database is that run's
``build/qfm_merge/6_final.odb``, the merge partition of the closure outline.

The patch stage wrote the same patch as in section 2: an XNOR2 and an AND2
in front of ``decided_merge$_DFF_P_/D``, five nets touched, and its final
proof of the one changed endpoint passed. The instance count is listed
below, from the frozen check and the goal of the ECO's sign-off run
(``signoff run signoff/qfm_merge_eco.toml --release``). The base is the
frozen database's standard cells without fill and tap cells (30,045 of its
178,543 instances, beside 1,473 taps, 147,024 fillers and the owner
macro), which is what the goal ``eco_instance_share`` divides by. Section 3
gave 0.005% over the 37,035 instances of the first pass's database.

=================== ========
Item                Cells
=================== ========
Frozen instances    30,045
Added               2
Removed             0
Resized             0
Moved               0
Share               0.0067%
=================== ========

The frozen check read 148 nets rerouted between the frozen and the ECO
database. The route stage wrote back 39 of them (the 5 touched nets and 34
neighbours that the router changed, ``reports/eco_3_route_rerouted.txt``),
the repair stage changed none, and the mending stage found 88 by its shape
comparison (``reports/eco_5_mend_rerouted.txt``), 5 of which the route stage
had also written. A comparison of the two DEFs of the frozen check, net by
net, placed the other 26 as below. The same comparison between DEFs written
from the repair and the mending stages' databases found all 26 changed by
the mending stage (114 nets in all). Both kinds are changes that the
mending stage's own count leaves out, since it compares wire shapes only.

- 17 clock nets with a non-default rule kept every segment, but their
  segments at the pins lost the TAPER mark, which in DEF gives those
  segments the rule's width in place of the default width (``clk``,
  ``u_skid.output_clock`` and 15 ``clknet_`` and ``gated_clock`` nets).
- 9 nets gained a patch rectangle from the router and kept every other
  shape (``_04347_``, ``net3108`` and 7 more).

The mending stage ran on 4 threads. Its detailed route went from 116
violations in the first pass to 0 in the last, in 27.5 minutes and a peak of
13.6 GB, and the whole stage took 31.8 minutes.

.. code-block:: text

   [INFO FLW-0244] 5 touched nets routed again
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:41:28, elapsed time = 00:27:32, memory = 12071.58 (MB), peak = 13615.74 (MB)
   [INFO FLW-0242] mending route: 0 markers, 88 nets with a changed wire

Sign-off timing of the frozen partition and of the ECO partition, both from
the release run, is listed below. The worst setup path is the same in both
(``cand1_pair[161]`` to ``g_bank[1].u_fifo.input_candidate[161]``), and
the 0.9 ps between them comes from the clock arrival at the reference
register, 1.1 ps later in the ECO database, against which the input delay
counts. The worst hold paths at FF are the same register pair, with the
same slack.

========================= ============ ============
Figure                    Frozen       ECO
========================= ============ ============
Setup, func, SS           +13.8 ps     +12.9 ps
Hold, func, SS            +22.1 ps     +20.9 ps
Setup, func, FF           +175.5 ps    +175.2 ps
Hold, func, FF            +5.4 ps      +5.4 ps
Setup, shift, SS          +3076.2 ps   +3075.4 ps
Hold, shift, FF           +5.4 ps      +5.4 ps
Clock skew                47.0 ps      47.0 ps
Power (workload, TT)      13.62 mW     13.62 mW
Wire length               264,010 um   264,022 um
Placed cells              30,045       30,047
Router markers            0            0
DRC markers               0            0
========================= ============ ============

The ECO's own paths, from the repair stage's extraction, have 443.5 ps of
setup slack at the slow corner, and 117.7 ps (slow) and 49.7 ps (fast) of
hold slack, so the repair stage changed nothing. The verdicts of the run
are ``SIGNOFF PASS qfm_merge_eco: 30 passed`` and, for the top with the ECO
partition, the line in the README.

The final check of the patch stage was run once on a bad patch: the
target ``make eco-patch-fault`` ran the patch stage on the release run's
frozen database and ECO netlist (in a scratch build folder linking them)
with the first added cell swapped for its complement just before the
final proof. The stage stopped as it must:

.. code-block:: text

   FAULT eco_cell_1 XNOR2x2_ASAP7_75t_R -> XOR2x2_ASAP7_75t_R
   [ERROR FLW-0205] 1 patched endpoints do not compute the patched function

11. Not run
===========

The repair branch of the repair stage (sizing and buffering of the touched
cone with the rest held by dont_touch) was not needed and has not run.
Sections 1 to 8 describe the ECO on the frozen database of the previous
full pass, section 9 a scratch run on the closure database, and section 10
the release run.
