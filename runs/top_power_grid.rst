..
   ===========================================================================
   top_power_grid.rst : top power grid, static IR drop and grid DRC
   ===========================================================================

============================
Top power grid and IR drop
============================

1. Cause
========

The sign-off of the previous pass read 4.06% on VDD and 3.56% on VSS at the
top, against the top's 1.5%, and 18,837 V6 spacing markers in the grid.

::

   FAIL drop/VDD   4.062 % (at most 1.5), 28.4 mV at u_bank3 (482.94, 65.54)
   FAIL drop/VSS   3.5619 % (at most 1.5), 24.9 mV at u_bank2 (376.812, 65.156)
   FAIL rule/V6.S.1-2-3   18837 of 'Min. spacing between V6 : 45nm' at (187.51, 132.57) ...

The drop was split by layer from the solver's own resistor network, which
``write_pg_spice`` wrote after a rerun of the sign-off's ir script on the
same database. The network was solved again with ngspice, with the same
instance powers and feed points. The re-solve reads 1 to 9% above the tool's
worst figure, so its split is a close guide, not the sign-off figure. The
table below gives the drop on the nodes of each layer over the worst
partition of each rail, before (previous pass) and after (the routed run
on the previous pass's partitions in section 4), as mean and worst in mV.
The worst partitions are the same in both runs.

======================= =========== =========== =========== ===========
Node                    VDD u_bank3 VDD u_bank3 VSS u_bank2 VSS u_bank2
                        before      after       before      after
======================= =========== =========== =========== ===========
M9 straps               7.2 / 18.3  2.2 / 5.5   6.1 / 14.2  1.6 / 4.2
M8 straps               8.8 / 19.2  2.2 / 5.5   8.8 / 16.9  1.7 / 4.5
M7 straps               10.7 / 23.3 2.3 / 6.1   9.8 / 20.7  1.7 / 5.2
M6 pins, centre point   13.0 / 28.8 2.3 / 6.6   12.1 / 27.2 1.8 / 5.6
Tool's figure           28.4        6.39        24.9        5.15
M6 to M7 via arrays     171         323         171         323
======================= =========== =========== =========== ===========

Two thirds of the drop lay in M8 and M9. Their 1.6 um straps on 24 and 25 um
pitches filled 6.5% of each layer for each rail, and each bump fed a single
M9 strap, so every second M9 strap of a rail was reached only through M8.
The rest lay in the last few microns before the partitions. The solver draws
a partition's whole current (48 mA for a bank) through one point of each
supply pin, the point nearest the partition's centre: the network joins one
node per partition by 1 mOhm to those 19 points. M7 straps near the centre
therefore carried most of the current, which added 4 mV in M7, and the M6
pin between the nearest M7 strap and the centre (0.3 to 5.5 um, by
partition) added up to 5.5 mV.
Each bank met M7 through about 171 via arrays per rail, which carried 48.5
mA, up to 6.3 mA in one array.

The V6 markers were in the stacked vias from the M2 rails to the M7 straps,
whose connection had no cut pitch. A cut pitch on a connection applies to
every via of its stack, as the database showed (``VIA23_1_7_78_78`` up to
``via6_7_544_36_1_7_78_78``).

2. Fix
======

The grid was redesigned from those figures.

- M8 and M9 carry no signals, so their straps take two thirds of each layer:
  M9 of 2.0 um at 3.0 um, M8 of 1.7 um on the partitions' 5.4 um pitch, both
  at the 1.0 um spacing of long wide straps and within the 2.0 um width
  limit.
- The M8 gaps lie over the partitions' VSS and VDD pin pairs, so that each
  rail reaches its pins through about 0.3 um of M7.
- Over the partitions M7 follows their 5.4 um M6 pitch (about 320 via arrays
  per rail and bank), with one VSS and VDD pair straddling each partition's
  centre. The top routes almost no signal on M7 over the partitions (2 to 14
  segments per partition in the previous pass, all within 5.4 um of an
  edge). The bands and channels keep M7 at 10.8 um.
- The partition grids keep one row clear at the partitions' north and south
  edges instead of the 1.08 um placement halo. With the halo the first two
  band rows over each partition got no via to M7 and reached the grid only
  through the channels, 14.6 to 27.6 mV down in the estimates below.
- The connection from the M2 rails to M7 has a cut pitch of 0.078 um, like
  the M6 to M7 and M7 to M8 connections.
- The feed points follow the bump pads as drawn: 16 um pads, 50 um apart
  for each rail, VSS offset by 25 um both ways, the lattice centred on the
  die. Each pad feeds every M9 strap of its rail that lies wholly under it,
  at three points 6 um apart (156 VDD and 207 VSS points). The list in
  ``signoff/qfm_top.toml`` is for the 530.28 by 132.57 um die. Because the
  M9 straps are placed from the core's corner, the same points lie on the
  straps of the previous 532.44 by 133.11 um die.

The M8 offset and the partition M7 offsets are derived in ``top_grid`` from
the partitions' masters and placement, so the grid follows the new outline.

3. Attempts
===========

Each estimate stripped the grid from the previous pass's routed top
(``6_final.odb``), rebuilt it with pdngen and ran the sign-off's own ir
script on it, with the instance powers of that sign-off run (151.4 mW). The
calibration run rebuilt the old grid and gave the sign-off's 4.06% again.
The results are listed below.

=============== ============================================== ======= =======
Run             Grid                                           VDD     VSS
=============== ============================================== ======= =======
calibration     previous grid, previous feed points            4.06%   3.56%
A               M8, M9 2.0 um at 6.0 um, M7 5.4 um over the    3.94%   1.20%
                partitions, 1.08 um grid halo
B               as A, one M7 stripe of 5.4 um over the die     2.08%   1.20%
B2              as B, one-row grid halo                        1.35%   1.20%
A2              as A, one-row grid halo                        1.35%   not run
C               as A2, centre pair of M7, M8 on the pin pitch  0.89%   0.78%
C, new feeds    as C, feed points of the new die               0.93%   0.78%
=============== ============================================== ======= =======

In A and B the worst point was a band row next to a partition (27.6 and
14.6 mV on VDD), which the halo had cut off from M7. In B2 and A2 the worst
was the centre of u_bank0 or u_bank1 (9.5 and 8.4 mV), 2.0 to 3.4 um from
the nearest M7 strap of its rail. C was taken.

4. Routed confirmation
======================

The grid of attempt C was routed with the rest of the closure pass's top
(commit 19375e3: the top at the new outline on the closure partitions, with
the partition-edge keep-outs and the bus repeaters), in a scratch build
whose stages were run as ``mk/route.mk`` runs them. The detailed router
ended at 0 markers. ``signoff run signoff/qfm_top.toml --only
timing,layout,decks`` on that build read:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   Total power      : 1.54e-01 W
   Percentage drop  : 0.91 %      (VDD, 6.40 mV)
   Percentage drop  : 0.76 %      (VSS, 5.32 mV)
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

With the bank's own 1.20% the sum over the levels is 2.11% (VDD), within
3%.

The grid was also routed on the previous pass's partitions (96.12 by 105.03
um, die 532.44 by 133.11 um), with the rest of the flow as it stood at
commit e3d0e31, from the macro stage onward. The detailed router ended at 2
markers, both M3 shorts of signal nets (``_0485_``, ``net9906``) with a VSS
stack from the M2 rails to M7 in the north band at (197.7, 125.3 um), where
the ring logic fills the rows under the strap pair. ``signoff run
signoff/qfm_top.toml --only power,ir,drc,routing`` read the lines below
(the pending rows for ir and drc, since removed, still stood then).
The partitions counted with the power of their own sign-off runs (33.54 and
13.6 mW), and the split by layer in section 1 comes from this run.

.. code-block:: text

   PASS  drop/VDD     0.91271 % (at most 1.5), 6.39 mV at u_bank3 (482.94, 65.54)
   PASS  drop/VSS     0.73543 % (at most 1.5), 5.15 mV at u_bank2 (376.812, 65.156)
   fail pending/rule/V6.S.1-2-3: nothing fails under the pending row qfm_top:drc:rule/V6.S.1-2-3: remove the row
   note: 214372 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  rules/Short/M3: 2, VSS and _0485_ at 197.757 125.280 um, VSS and net9906 at 197.649 125.280 um

The table below gives the grid DRC before and after.

=================== ======================= ============================
Run                 V6.S.1-2-3 markers      Other judged rules
=================== ======================= ============================
Previous pass       18,837                  none
Previous partitions 0                       none
Closure top         0                       none
=================== ======================= ============================

5. Not checked
==============

Each drc check ran on 152 of the die's 756 windows, as sign-off samples a
die of this size, and no other seed was drawn. The split by layer was made
on the previous partitions' routed run only, not on the closure top. The
estimates of section 3 rest on the first pass's database and instance
powers. The sign-off's solver draws each partition's current at one point
of every pin, so the top's figure overstates the drop that a spread load
would give, and the grid is shaped for that model (section 2). The M3
shorts of the previous partitions' run did not recur on the closure top,
but the stacks from the M2 rails under the band's M7 straps stay a place
where the router can leave markers among dense rows.

6. Single-cut rail stacks (release 1.2)
=======================================

The stacks from the M2 rails to the M7 straps of the bands and channels now
take one cut on each layer (``add_pdn_connect -grid core -layers {M2 M7}
-max_columns 1`` in ``top_grid``). The arrays of section 2 (7, 7, 7, 1 and 7
cuts on V2 to V6) left a 0.51 um M3 pad on every rail under a strap, which
closed 16 M3 tracks over the dense logic of the north band, and the router
met markers there in every run on that grid (the router markers record).
The single-cut stack is the kit's VIA23, VIA34 and VIA45 with a single V5
and V6 (``scripts/via_cuts.tcl`` on release run 5's top: 3,093 VDD stacks,
one cut each on V2 to V6; the other arrays as before).

The rail stacks feed only the band and channel rows. The most loaded stack
at the workload, from the solver's edge currents of the top's ir item of
release run 5 (``scripts/rail_stacks.py build/signoff/qfm_top``):

====== ====================== ========== =================== =============================
Rail   Most loaded stack      Current    Stacks of the rail  Next
====== ====================== ========== =================== =============================
VDD    (252.414, 125.550) um  60.3 uA    3,093               44.8, 38.3, 37.9, 35.5 uA
VSS    (251.550, 125.280) um  47.5 uA    3,051               43.8, 39.4, 36.4, 36.1 uA
====== ====================== ========== =================== =============================

Both lie in the north band under the strap pair at 251 to 253 um, beside
the clock spine's buffers. With the via resistances that sign-off gives
(17.2 ohm a cut on V2 and V3, 11.8 on V4 and V5, 8.2 on V6), a single-cut
stack has 66.2 ohm, against 19.6 ohm for the arrays (7 cuts on V2, V3, V4
and V6 and one on V5), so each stack adds 46.6 ohm. At 60.3 uA the stack
takes 3.99 mV (1.18 mV with the arrays), 0.57% of the 0.70 V at TT.

The kit's technology LEF gives no current limit for any via or layer (no
``DCCURRENTDENSITY``), and its design rule manual gives none either (its
text was searched for electromigration and current density). No
electromigration check is run on any level: the 60.3 uA of the most loaded
stack is not compared with a limit.

The drop of each rail, from the ir item of each sign-off run of release run
5, and the sums over the levels:

=================== ======= ========== ========== ===========================
Level               Limit   VDD        VSS        Worst point
=================== ======= ========== ========== ===========================
qfm_top             1.5%    0.966%     0.761%     VDD: ``clkbuf_spine_clk_3_1``
                                                  (249.804, 125.55) um, 6.76
                                                  mV; VSS: u_bank2, 5.33 mV
qfm_bank            1.5%    1.201%     1.189%     u_tag01
Top and bank        3%      2.167%     1.950%
=================== ======= ========== ========== ===========================

Against release run 4's grid (0.915% and 0.761%), the top's VDD drop rose
by 0.05 points and moved from the partitions' pins to the clock spine's
buffer above the most loaded stack; VSS read the same. Work run top-4,
with the release 1.1 views and flow, had read 0.990% and 0.964%.
