..
   ===========================================================================
   release.rst : clean sign-off runs of the release
   ===========================================================================

=====================
Release sign-off runs
=====================

1. Runs
=======

Each run cloned main at one commit into a fresh folder, linked an empty
build folder to it and ran ``make signoff`` with an empty HOME. That target
builds every level and the ECO from the RTL, runs ``signoff run --release``
on the five configurations, the scan shift simulation on the final
databases, the own target checks, flat timing of the frozen and of the ECO
design, and ``make handoff``. The two runs are listed below.

========= ======== ============= ==============================================
Run       Commit   Time          Result
========= ======== ============= ==============================================
release 1 cec62a0  188 minutes   bank and merge PASS; top FAIL (routing, lvs,
                                 record); merge ECO FAIL (record); top ECO and
                                 ECO flat timing not run
release 2 936a281  221 minutes   every configuration SIGNOFF PASS with
                                 --release; own checks pass (section 3)
release 3 f07d5b0  264 minutes   release 2 again, with the locked limits beside
                                 the clone; every configuration SIGNOFF PASS;
                                 own checks pass (section 4)
release 4 3c9d25c  282 minutes   release 1.1: the top rebuilt with its own chains
                                 ordered and gated, AGE reset 0x22 and the
                                 partition-pin slew limit; every configuration
                                 SIGNOFF PASS; own checks and chip-level scan
                                 pass (section 5)
release 5 e13b89e  270 minutes   release 1.2: pin limits in every view, the top's
                                 single-cut rail stacks and its early repairs
                                 without the partition nets; every
                                 configuration SIGNOFF PASS; own checks,
                                 view limits and hand-off pass (section 6)
release 6 f32fa87  174 minutes   release 1.3: the bank's drain count, hold
                                 repair on the routed bank and top, four-state
                                 simulation in make signoff; built in one
                                 build folder over three starts (section 7);
                                 every configuration SIGNOFF PASS; own
                                 checks and hand-off pass
========= ======== ============= ==============================================

2. Release 1 and what it changed
================================

The top's detailed route ended with two markers, each between a signal net
and a VSS via stack from the M2 rails to an M7 strap in the north band. The
router had left the same kind of marker near the same strap pair in the
grid's first routed run (the record of the top power grid).

.. code-block:: text

   Short/M3: VSS and _2851_ at 197.829 124.200 um
   Metal Spacing/M3: VSS and scan_en_tree_0_62 at 510.921 120.444 um
   lvs: fail shorts: 1 shorts: VSS to _2851_

The repair stage of the top (5_3_eco) now reads the route's marker report,
removes the wires of the signal nets named in it, and routes them again
with every other net in place. On release 1's routed database the markers
went from 59 after the router's first pass over the die to 0 at its
last pass, and
``signoff run signoff/qfm_top.toml --only routing,lvs,electrical,slack``
passed all four checks on the result (scratch run ``so_topfix``).

The record check failed on the top, whose rows in runs/signoff.csv were the
first full pass's, and on the merge ECO, which had none. Both, and the top
with the ECO partition, were recorded with ``--record`` from release 1's
build (checks named with ``--only``; the top ECO's power and ir in a second
session, once the merge ECO's run existed). The make target runs the top
ECO only when the merge ECO passes, so release 1 made no top ECO run and
its ECO flat timing stopped on the missing netlist.

Every other check of release 1 passed: 27 checks on each partition, 26 on
the top and 28 on the merge ECO, the scan shift of every chain on the final
databases, the own target checks, flat timing of the frozen design at SS and
FF in both modes, and every hand-off view. Flat timing read the figures
below.

.. code-block:: text

   PASS flat_timing qfm_top func SS setup: worst slack 0.0410 ns
   PASS flat_timing qfm_top func SS hold: worst slack 0.0252 ns
   PASS flat_timing qfm_top func FF setup: worst slack 0.2421 ns
   PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns
   PASS flat_timing qfm_top shift SS setup: worst slack 1.0176 ns
   PASS flat_timing qfm_top shift FF hold: worst slack 0.0054 ns

3. Release 2
============

Release 2 ran on the repair stage and the records above. Its top ended the
detailed route with the same two markers as release 1, and the repair
stage then logged the lines below.

.. code-block:: text

   [INFO FLW-0197] 2 signal nets at router markers: _2851_ scan_en_tree_0_62
   [INFO FLW-0192] 0 cells added, 0 moved, 2 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The verdicts of ``signoff run --release`` are listed below.

.. code-block:: text

   SIGNOFF PASS qfm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS qfm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS qfm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

lock reads N/A because the clean clone has no locked limits beside it;
``signoff lock`` in the working copy read LOCK PASS. The top's worst func
setup at SS is +38.3 ps and its worst hold at FF +7.5 ps, and the top reads
0.915% (VDD) and 0.761% (VSS) of static drop at 154.3 mW, 2.116% and
1.949% in sum with the bank (``make targets``).

``make signoff`` ended with exit code 0. The scan shift simulation passed
through every chain of the three levels' final databases, every own target
check passed, and flat timing passed at every mode and corner for the frozen
design and for the ECO, as listed below. ``make handoff`` wrote every view.

.. code-block:: text

   PASS flat_timing qfm_top func SS setup: worst slack 0.0405 ns
   PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns
   PASS flat_timing qfm_top shift SS setup: worst slack 1.0175 ns
   ECO: PASS flat_timing qfm_top func SS setup: worst slack 0.0406 ns
   ECO: PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns

4. Release 3
============

Release 3 built commit f07d5b0, whose design, flow and constraints are
those of release 2, in a clone that had the locked limits beside it, so
that the lock check was judged. Release 1.0.1 takes its figures from this
run. ``make signoff`` ended with exit code 0 after 264 minutes, and the
verdicts were as below.

.. code-block:: text

   SIGNOFF PASS qfm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qfm_merge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qfm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every slack, IR drop, power, cell count and outline of the five runs equals
that of release 2, and so do the flat timing, the scan shift and the own
target checks. The ECO's frozen check read cells_added 2, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 148 (the run record Merge
partition ECO, section 10).

4.1 Worst paths
---------------

The worst setup path at SS and the worst hold path at FF in func of each
level are listed below, from the timing reports of the release 3 sign-off
runs (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``) and of
flat timing. Clock arrivals count from the level's clock pin.

========= ====== ========= ===============================================================
Level     Check  Slack     Start and end
========= ====== ========= ===============================================================
qfm_bank  setup  +20.0 ps  ``in_valid`` (input port) to ``u_input.held_quad[144]``
qfm_bank  hold   +6.1 ps   ``u_state.stamp_table[41][15]`` to ``[41][14]`` (SI pin)
qfm_merge setup  +13.8 ps  ``cand1_pair[161]`` (input port) to
                           ``g_bank[1].u_fifo.input_candidate[161]``
qfm_merge hold   +5.4 ps   ``g_bank[3].u_fifo.g_entry[4].data[55]`` to ``data[60]`` (SI pin)
qfm_top   setup  +38.3 ps  ``exp_rsp_owner[18]`` to ``scan_out[20]`` (output port)
qfm_top   hold   +7.5 ps   ``head_quad[135]`` to ``in_quad[135]``
flat      setup  +40.5 ps  ``exp_rsp_owner[18]`` to ``scan_out[20]`` (output port)
flat      hold   +5.4 ps   ``u_merge/g_bank[3].u_fifo.g_entry[4].data[55]`` to
                           ``data[60]`` (SI pin)
========= ====== ========= ===============================================================

The bank's setup path starts at ``in_valid``, whose input delay of
812.5 ps counts from the mean clock arrival at the bank's registers
(256.6 ps at the reference register). The port fans out through four
buffers to the input staging flops: 317.0 ps of data, 141 ps of it in two
BUFx2 fanout buffers driving 24 loads each, against 1466.7 ps of capture
clock, 40 ps of uncertainty and 20.6 ps of setup time.

The bank's hold path is a scan shift between two neighbouring stamp flops,
the QN to SI hop of 28.2 ps. Launch and capture arrive at 132.6 and
160.8 ps, and 18.7 ps of reconvergence pessimism come back.

The merge partition's setup path starts at its ``cand1_`` input, with the
812.5 ps input delay counted from 275.3 ps. Of its 326.5 ps of data, 264.8
ps lie in two HB4 hold buffers that the hold repair put in front of the
candidate FIFO's input register, beside 54.6 ps in the port buffer.

The merge partition's hold path is again a scan hop, QN to SI between two
FIFO data flops (31.1 ps), with launch at 127.7 ps and capture at 158.3 ps.

The top's setup path is its own scan chain 20 in func: the chain's last
flop, ``exp_rsp_owner[18]``, lies at the east end, and ``scan_out[20]``
at the west end has a 500 ps output budget. Launched at 497.7 ps, the data
crosses the die through 17 repeaters in 593.2 ps after the flop's 66.4 ps,
the longest single stage being 137.5 ps (``wire6117``).

The top's hold path runs from ``head_quad[135]`` to ``in_quad[135]``
through the flop and one inverter (45.0 ps). Launch from one spine tap
arrives at 251.2 ps and capture from the next at 289.8 ps, so 38.6 ps of
the data delay are taken up by the spine's skew, and 12.8 ps of
reconvergence pessimism come back.

Flat timing (``make flat-timing``, ``build/targets/flat``) finds the top's
setup path again, 2.2 ps better, because the output delay counts from the
mean arrival over all registers of the block (1737.8 ps of capture clock
against the top's 1735.6 ps). Its worst hold path is the merge partition's
scan hop inside the block, at the same +5.4 ps as in the partition's own
run. Launch and capture arrive at 244.0 and 291.2 ps through the top's
spine, and 34.9 ps of reconvergence pessimism come back. The ring clock's
worst paths in the top's run are +2361.4 ps of setup (``ring_in_valid`` to
``ring_out_data[0]``) and +10.4 ps of hold (between two status word
flops).

4.2 Hand-off targets of release 1.0.1
-------------------------------------

Release 1.0.1 changes the hand-off target of the ECO, which now also
copies the routed ECO database and the top's GDS with the ECO partition.
The clone of release 3 was moved to the 1.0.1 scripts after the run, and
``make handoff`` ran once more on its build folder with an empty HOME. It
ended with exit code 0 after 217 seconds, built no stage again (every
stage's input hash was unchanged), and wrote the four folders afresh. The
ECO's folders held the files below.

.. code-block:: text

   build/handoff/eco/qfm_merge: qfm_merge.budgets.txt qfm_merge.def
     qfm_merge.func.sdc qfm_merge.gds qfm_merge.lef qfm_merge.odb
     qfm_merge.shift.sdc qfm_merge.spef qfm_merge.v qfm_merge_fast.lib
     qfm_merge_slow.lib qfm_merge_typical.lib
   build/handoff/eco/qfm_top: qfm_top.gds

5. Release 4 (release 1.1)
==========================

Release 4 built commit 3c9d25c in a fresh clone with an empty build folder,
an empty HOME and the locked limits beside the clone, at the flow's default
thread count. Against release 3 it changes the top only: its own scan
chains run out and back and end in an AND with ``test_mode``, ``AGE``
resets to limit 2, shift 2, the top's func and shift constraints and its
repair stage set a 320 ps slew limit on the design, ``make signoff`` runs
the chip-level scan simulation and the floorplan check of the merge
partition and the top, and runs/signoff.csv holds the top's func setup and
hold recorded from work run top-3 with ``--record``. ``make signoff`` ended
with exit code 0 after 282 minutes, and the verdicts were as below.

.. code-block:: text

   SIGNOFF PASS qfm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qfm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The bank, the merge partition and the merge ECO read every slack, IR drop,
power, cell count and outline of release 3. Their layouts come from the
same RTL, flow and thread count; their bench and coverage items ran again
on the top's new RTL. The top's figures moved as listed below.

=============================== ======================= =======================
Figure (top sign-off)           Release 3               Release 4
=============================== ======================= =======================
Func setup, SS                  +38.3 ps                +179.5 ps
Func hold, FF                   +7.5 ps                 +6.3 ps
Func hold, SS                   +28.3 ps                +29.2 ps
Shift setup, SS                 +1017.5 ps              +1022.8 ps
Cells synthesized / placed      3,642 / 7,890           3,674 / 7,914
Clock slew, TT                  21.06 ps                21.49 ps
Mean clk arrival, SS            453.1 ps                451.2 ps
IR drop VDD / VSS               0.915% / 0.761%         0.915% / 0.761%
Power, workload                 154.3 mW                154.3 mW
Worst slew, SS                  270.2 ps (wire6117/A)   275.0 ps
                                                        (u_bank0/in_quad[155])
ECO top func setup, SS          +38.3 ps                +179.4 ps
=============================== ======================= =======================

The top's detailed route (4 threads) held 22 markers after its fifth pass,
all on M3 at the north band's rail via stacks, 3 after the tenth, and ended
clean at pass 14. The repair stage then read ``FLW-0197 0 signal nets at
router markers``, and added 2 buffers for 2 partition pins above 288 ps at
SS (``FLW-0191``, ``FLW-0192``). The router markers record gives the grid
change that removes the stack markers and its work run.

Own checks of the same run, from ``build/signoff_logs/own.log``:

.. code-block:: text

   SCAN PASS (scan-shift, every chain of the three levels' final databases;
     its protocol check fails as intended on a 1250 ps clock)
   SCAN PASS chip frozen: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN frozen netlists 0:08.38 wall, 0.69 GB; build 0:11.50 wall, 1.12 GB; run 7:02.25 wall, 0.55 GB
   SCAN PASS chip eco: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN eco netlists 0:11.10 wall, 0.69 GB; build 0:10.95 wall, 1.12 GB; run 7:17.45 wall, 0.55 GB
   SCAN fault chain  5 u_bank1 chain 1 length  1342 arrival  1342 inversions  1342 FAIL (260 of 1894 bits wrong)
   SCAN PASS chip fault: chain 5 fails alone with u_bank1/scan_in[1] on the net of u_bank1/scan_in[0]
   PASS slvt_share qfm_top: 8.15% SLVT (645 of 7914 cells), at most 25%
   PASS clock_tree qfm_top skew: 68.8 ps over 33167 clock pins (at most 100 ps)
   PASS clock_tree qfm_top insertion: 454.2 ps over 33167 clock pins (at most 600 ps)
   PASS ir_drop VDD: 2.116% (at most 3%), top 0.915%, partition 1.201%
   PASS ir_drop VSS: 1.949% (at most 3%), top 0.761%, partition 1.189%
   PASS flat_timing qfm_top func SS setup: worst slack 0.0821 ns
   PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns
   PASS flat_timing qfm_top shift SS setup: worst slack 1.0228 ns
   ECO: PASS flat_timing qfm_top func SS setup: worst slack 0.0821 ns
   ECO: PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns

The bank's and merge partition's SLVT shares (16.50%, 3.58%), utilization
after scan (54.42%, 52.83%), clock trees and the widest channel (10.014 um)
read as in release 3. ``make handoff`` wrote the ten views of each level
and of the ECO partition, the ECO partition's routed database (ODB and
DEF) and the top GDS with the ECO partition.

5.1 Worst paths
---------------

From the release 4 sign-off runs and flat timing (func; clock arrivals from
the level's clock pin). The partitions' paths are those of release 3
(section 4.1).

========= ====== ========= ===============================================================
Level     Check  Slack     Start and end
========= ====== ========= ===============================================================
qfm_top   setup  +179.5 ps ``disp_ready`` (input port) to ``u_merge`` (partition pin)
qfm_top   hold   +6.3 ps   ``ring_cfg_word[29]`` to ``ring_status_word[2]`` (SI pin,
                           ring_clk)
flat      setup  +82.1 ps  ``u_bank0/_37458_`` to ``u_bank0/u_pipeline.b2_old[2]``
flat      hold   +5.4 ps   ``u_merge/g_bank[3].u_fifo.g_entry[4].data[55]`` to
                           ``data[60]`` (SI pin)
========= ====== ========= ===============================================================

The top's setup path is now functional: ``disp_ready`` arrives with its
560 ps budget, crosses the port buffer (34.9 ps) and meets the merge
partition's pin, whose view asks 156.8 ps of setup, against 1457.4 ps of
capture clock. The flat setup path lies inside u_bank0's B2 stage: 19
cells, the largest two BUFx2 fanout buffers of 101.8 and 93.9 ps, launched at 492.0 ps and captured at 1672.1 ps with 47.5 ps of
reconvergence pessimism back. The scan path to ``scan_out[20]`` of release
3 no longer exists in func, since the chain's output is gated and the chain
ends near the west end. The top's hold path is a scan hop on the ring
clock (QN to SI, 29.6 ps).


6. Release 5 (release 1.2)
==========================

Release 5 built commit e13b89e in a fresh clone with an empty build folder,
an empty HOME and the locked limits beside the clone, at the flow's default
of 4 threads. Against release 4 it writes the pin limits into every view
(``flow/pnr/pin_limits.tcl``) and checks them (``make check-view-limits`` in
the own checks, and in ``make handoff``), removes the top's design-wide slew
limit, keeps the nets whose loads are all partition pins out of the top's
global placement and placement repair, retries the routed repair stage's
route after a DRT-1231, and gives the top's rail via stacks one cut on each
layer. Two earlier starts of this release (commits 702fd8e and ba728ef, then
6e6d4b9) were stopped during the partitions' stages, when work run top-5
showed the repair route's DRT-1231 and the placement buffers on the
partition nets (the view limits record, section 4). ``make signoff``
ended with exit code 0 after 270 minutes, and the verdicts were as below.

.. code-block:: text

   SIGNOFF PASS qfm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qfm_merge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qfm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The bank, the merge partition and the merge ECO read every figure of
release 4: the same slacks, drops, power, cells and outlines, and the
bank's slow view written by the release equals that of work run top-6's
build (``cmp``). The top's routed database equals that of
work run top-6 byte for byte. The top's figures moved as below; each stayed
within the record check's bars, and ``signoff run signoff/qfm_top.toml
--only placement,routing,power,slack,constrained,exceptions,size --record``
on the release build then renewed its rows of runs/signoff.csv
and ``signoff run signoff/qfm_top_eco.toml`` with the same checks and
``-D build=build`` renewed the ECO top's (func setup +175.4 ps, hold
+7.1 ps, 154.3 mW, the rest as the top's).

=============================== ======================= =======================
Figure (top sign-off)           Release 4               Release 5
=============================== ======================= =======================
Func setup, SS                  +179.5 ps               +175.5 ps
Func hold, FF                   +6.3 ps                 +7.1 ps
Func hold, SS                   +29.2 ps                +26.4 ps
Shift setup, SS                 +1022.8 ps              +998.7 ps
ring_clk setup, SS              not read (+2354.8 ps    +2343.4 ps
                                read afterwards)
ring_clk hold, FF               +6.3 ps                 +11.9 ps
Cells synthesized / placed      3,674 / 7,914           3,674 / 8,424
Cell area                       1,327.7 um2             1,353.5 um2
Wire length                     299,577 um              299,978 um
Clock slew, TT                  21.49 ps                23.85 ps
Mean clk arrival, SS/TT/FF      451.2/335.1/270.9 ps    455.4/338.9/274.4 ps
IR drop VDD / VSS               0.915% / 0.761%         0.966% / 0.761%
Power, workload                 154.3 mW                154.3 mW
Worst slew, SS                  275.0 ps                249.6 ps (wire1348/A)
                                (u_bank0/in_quad[155])
DRC deck windows                152 of 756              152 of 756
=============================== ======================= =======================

The top's detailed route held 2 markers after its fifth pass, neither at a
rail stack, and ended clean at pass 7 (36.3 minutes, 14.9 GB at 4 threads).
The repair stage read ``FLW-0197 0 signal nets at router markers`` and
``FLW-0191 0 pins above 288 ps at SS before the repair`` and passed the
routed database on unchanged.

Own checks of the same run, from ``build/signoff_logs/own.log`` and the
run's log:

.. code-block:: text

   VIEW LIMITS PASS on the slow, typical and fast views of qfm_bank (512 of 512 ports),
     qfm_merge and the ECO qfm_merge (1618 of 1618) and qfm_top (518 of 518),
     in make check-view-limits and again on the copies in make handoff
   SCAN PASS (scan-shift, every chain of the three levels' final databases;
     its protocol check fails as intended on a 1250 ps clock)
   SCAN PASS chip frozen: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN frozen netlists 0:10.03 wall, 0.69 GB; build 0:09.22 wall, 1.12 GB; run 6:50.67 wall, 0.56 GB
   SCAN PASS chip eco: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN fault chain  5 u_bank1 chain 1 length  1342 arrival  1342 inversions  1342 FAIL (260 of 1894 bits wrong)
   SCAN PASS chip fault: chain 5 fails alone with u_bank1/scan_in[1] on the net of u_bank1/scan_in[0]
   PASS slvt_share qfm_top: 7.83% SLVT (660 of 8424 cells), at most 25%
   PASS clock_tree qfm_top skew: 62.8 ps over 33167 clock pins (at most 100 ps)
   PASS clock_tree qfm_top insertion: 453.7 ps over 33167 clock pins (at most 600 ps)
   PASS ir_drop VDD: 2.167% (at most 3%), top 0.966%, partition 1.201%
   PASS ir_drop VSS: 1.950% (at most 3%), top 0.761%, partition 1.189%
   PASS flat_timing qfm_top func SS setup: worst slack 0.0821 ns
   PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns
   PASS flat_timing qfm_top shift SS setup: worst slack 0.9987 ns
   ECO: PASS flat_timing qfm_top func SS setup: worst slack 0.0821 ns
   ECO: PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns

The bank's and merge partition's SLVT shares (16.50%, 3.58%), utilization
after scan (54.42%, 52.83%), clock trees and the widest channel (10.014 um)
read as in release 4. ``make handoff`` wrote the views of each level and of
the ECO partition (budget tables of 17, 34, 27 and 34 rows), the ECO
partition's routed database (ODB and DEF) and the top GDS with the ECO
partition.

After the run, on its build: ``make clock-tree-corners`` read the flat
``clk`` insertion at 341.5 ps (skew 57.5 ps) at TT and 279.6 ps (skew 54.5
ps) at FF, against 341.8 and 279.9 ps on release 4's build; and
``scripts/group_slack.py`` on the top's func SS setup report read the
ring_clk group at +2343.4 ps (``ring_in_valid`` to ``ring_out_data[0]``),
against +2354.8 ps in release 4. The scripts of ``make power-breakdown`` ran on the
three levels' sign-off runs (the power breakdown record).


7. Release 6 (release 1.3)
==========================

Release 6 signs off commit f32fa87. Unlike the earlier releases it is not
one start in an empty build folder. The machine of release 5 was replaced,
and the bank's RTL changed, so every level was built again in one build
folder of a fresh clone (with the locked limits beside it, an empty HOME
and the flow's default of 4 threads), over three starts of ``make``. Each
later start reused the stage databases whose inputs' content was unchanged,
as the stage hashes (``build/LEVEL/STAGE.inputs``) decide, and reran every
sign-off run and own check. The starts are listed below.

========= ======== ==========================================================
Start     Commit   What it ran and found
========= ======== ==========================================================
flow      d5b82fe  synthesis, placement and routing of both partitions; the
                   make was stopped during their detailed routes, which ran
                   to their end (the merge partition's and the bank's route
                   inputs are those of every later commit)
1         51af701  ``make signoff``: bank and merge partition sign-off; the
                   bank failed slack, hold at FF -4.1 ps on two scan hops
                   (``u_queue.entries[0].word[111]`` QN to ``word[26]`` SI),
                   as the flow's own extracted figure after the detailed
                   route had read (-4.1 ps); stopped during the top's route
2         cbcc242  ``make signoff`` with the bank's routed repair stage:
                   bank SIGNOFF PASS, merge partition SIGNOFF PASS; the top
                   failed slack, hold at FF -3.1 ps on ``rast_valid`` to
                   ``accepted`` (the flow read +0.2 ps); stopped
3         f32fa87  ``make signoff`` with the top's hold repair: exit
                   code 0 after 174 minutes, every configuration
                   SIGNOFF PASS, own checks and hand-off pass
========= ======== ==========================================================

The bank's repair stage found 51 endpoints under its 10 ps hold margin,
added 50 HB4xp67 delay cells, moved 21 cells, routed 155 nets again (router
markers per pass 311, 83, 80, 1, 1, 0; 22.9 minutes) and read +29.5 ps at
SS and +9.9 ps at FF after extraction. The top's stage found 4 endpoints
under its 8 ps margin, added 4 hold buffers, routed 11 nets again (28, 25,
25, 1, 1, 0; 23.1 minutes) and read +30.7 and +8.1 ps. The top's detailed
route before it ended clean at pass 7 (4352, 944, 705, 17, 2, 2, 0; 37.2
minutes).

The third start ended as below. Its verdicts were these.

.. code-block:: text

   SIGNOFF PASS qfm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qfm_merge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qfm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The merge partition and the merge ECO read every figure of release 5. The
record check passed on all five against the rows of runs/signoff.csv that
release 5 left, the bank's synthesized cells at 22,333 against 21,932
(within 439). The figures that moved are listed below.

=============================== ======================= =======================
Figure                          Release 5               Release 6
=============================== ======================= =======================
Bank func setup, SS             +20.0 ps                +11.1 ps
Bank func hold, FF / SS         +6.1 / +27.0 ps         +9.9 / +29.5 ps
Bank cells synthesized / placed 21,932 / 23,406         22,333 / 23,718
Bank clock slew, TT             34.04 ps                54.05 ps
Bank power, workload            34.29 mW                34.31 mW
Top func setup, SS              +175.5 ps               +172.8 ps
Top func hold, FF / SS          +7.1 / +26.4 ps         +7.7 / +30.7 ps
Top shift setup, SS             +998.7 ps               +1024.4 ps
Top ring_clk setup / hold       +2343.4 / +11.9 ps      +2346.2 / +9.1 ps
Top cells placed, cell area     8,424, 1,353.5 um2      8,438, 1,356.7 um2
Top wire length                 299,978 um              297,643 um
Top clock slew, TT              23.85 ps                22.74 ps
Top mean clk arrival, SS/TT/FF  455.4/338.9/274.4 ps    450.5/335.8/272.5 ps
Top IR drop VDD / VSS           0.966% / 0.761%         0.939% / 0.916%
Top power, workload             154.3 mW                154.5 mW
Top worst slew, SS              249.6 ps                283.3 ps (wire1259/A)
Most loaded rail stack          60.3 uA (VDD)           66.8 uA (VSS)
Flat clk insertion, TT / FF     341.5 / 279.6 ps        343.2 / 281.7 ps
=============================== ======================= =======================

Own checks of the same start, from ``build/signoff_logs/own.log``:

.. code-block:: text

   XCHECK PASS (frozen sources), XCHECK PASS (patched ECO sources)
   VIEW LIMITS PASS on the slow, typical and fast views of qfm_bank (512 of 512 ports),
     qfm_merge and the ECO qfm_merge (1618 of 1618) and qfm_top (518 of 518)
   SCAN PASS (scan-shift, every chain of the three levels' final databases;
     its protocol check fails as intended on a 1250 ps clock)
   SCAN PASS chip frozen: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN PASS chip eco: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN PASS chip fault: chain 5 fails alone with u_bank1/scan_in[1] on the net of u_bank1/scan_in[0]
   CHECK PASS floorplan qfm_merge (utilization 52.8%, plan 51 to 53%) and qfm_top
   PASS slvt_share qfm_bank: 15.60%, qfm_merge: 3.58%, qfm_top: 7.68% SLVT (at most 25%)
   PASS utilization qfm_bank: 54.95%, qfm_merge: 52.83% (target 55% and 52%, within 1 point)
   PASS clock_tree qfm_top skew: 60.3 ps, insertion: 454.2 ps over 33171 clock pins at SS
   PASS ir_drop VDD: 2.140% (top 0.939%, partition 1.201%); VSS: 2.105% (top 0.916%, partition 1.189%)
   PASS flat_timing qfm_top func SS setup: worst slack 0.0111 ns (u_bank0 forward_b4[2] to stamp_table[47][7])
   PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns
   PASS flat_timing qfm_top shift SS setup: worst slack 1.0244 ns
   ECO: PASS flat_timing qfm_top func SS setup: worst slack 0.0111 ns
   ECO: PASS flat_timing qfm_top func FF hold: worst slack 0.0054 ns

After the run, on its build: ``make clock-tree-corners`` read the flat
``clk`` insertion at 343.2 ps (skew 52.9 ps) at TT and 281.7 ps (skew 50.0
ps) at FF; ``scripts/group_slack.py`` read the ring_clk group at +2346.2 ps
setup at SS and +9.1 ps hold at FF; ``scripts/rail_stacks.py`` read the most
loaded single-cut stack at 66.8 uA (VSS) and 50.9 uA (VDD); and ``make
power-breakdown`` added up to each level's power item (whole top 154.473
mW: memories 75.9%, clock network 18.7%, combinational logic 4.0%).

``make handoff`` wrote the views of each level and of the ECO partition
(budget tables of 17, 34, 27 and 34 rows), checked the pin limits of the
12 copied views, and copied the ECO partition's routed database (ODB and
DEF) and the top GDS with the ECO partition.
