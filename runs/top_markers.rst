..
   ===========================================================================
   top_markers.rst : router markers at the north band's rail via stacks
   ===========================================================================

======================================
Router markers at the rail via stacks
======================================

1. Markers
==========

The detailed route of the release run's top (build of commit f07d5b0) ended
its 20 passes on two markers, both on M3 between a signal net and VSS in the
north band.

.. code-block:: text

   violation type: Short
           srcs: net:_2851_ net:VSS
           bbox = (197.8200, 124.1830) - (197.8380, 124.2170) on Layer M3
   violation type: Metal Spacing
           srcs: net:VSS net:scan_en_tree_0_62
           bbox = (510.9120, 120.4370) - (510.9300, 120.4510) on Layer M3

The repair stage (5_3_eco) routed the two nets again, which took 27
minutes. Releases 1 and 2 ended on the same two markers. The router's
intermediate reports of the same run held 31, 21, 7 and 2 markers after
passes 5, 10, 15 and 20. Every M3 marker among them (24, 21, 7 and 2) lies
inside the M3 pad of a via stack from a rail to an M7 strap in the north
band, at five strap pairs (x = 186.6, 197.4, 240.6, 305.4 and 510.6 um).
No marker was in the south band. The grid's first routed run and the first
run of the band repeaters had left markers of the same kind at the same
strap pairs (the records of the top power grid, section 4, and of the top's
routing, section 3).

2. Cause
========

The grid of the bands and channels joins every M2 rail to each M7 strap of
its own net by one stack of V2 to V6. In the release run each stack had an
array of 7 cuts across the 0.544 um strap at the 0.078 um cut pitch (V5
alone had one cut). The stack at the first marker is listed below, from
``5_2_route.odb``.

============================= ====================================== =======
Shape                         Box (um)                               Cuts
============================= ====================================== =======
M7 strap, VSS                 197.368 to 197.912, 119.853 to 131.787 \-
M2 rail, VSS                  0.540 to 529.740, 124.191 to 124.209   \-
VIA34_1_7_78_78, M3 pad       197.386 to 197.894, 124.183 to 124.217 7
VIA23_1_7_78_78, M3 pad       197.397 to 197.883, 124.186 to 124.214 7
VIA45_1_7_78_78               197.383 to 197.897, 124.177 to 124.223 7
via6_7_544_36_1_7_78_78       197.368 to 197.912, 124.173 to 124.227 7
============================= ====================================== =======

M3 is vertical, with 18 nm wires on a 36 nm pitch at x = 0.009 + 0.036k um.
The 0.508 by 0.034 um M3 pad covers the 14 tracks from 197.397 to 197.865 um,
overlaps the wire of track 197.901 by 2 nm and stands 16 nm from the wire of
track 197.361, against a spacing of 18 nm. Each stack therefore closes 16 M3
tracks where it crosses its rail, and a strap meets a rail of its own net
every 0.54 um, so no M3 wire can cross a row boundary under a strap. The M2
tracks nearest the rails lie 45 nm from their centre. A V2 on such a track
has its M3 landing from 31 to 59 nm off the rail, 14 nm from the pad. The
straps stand on a 10.8 um pitch, exactly 300 M3 tracks, so every stack of
the grid sits the same way on the tracks.

Both markers are these two cases. Net ``_2851_`` (16 pins) reaches
``_5407_/B``, an M1 pin at x = 197.775 um and y = 124.000 to 124.094 um,
under the VSS strap and below the VSS rail at 124.2 um. Its route went up
to M3 on track 197.829 at y = 124.011 um and ran north across the rail to
124.389 um, through the pad (the short is the 18 nm wire by the 34 nm pad).
``scan_en_tree_0_62`` dropped a V2 on track 510.921 um onto the M2 track at
120.465 um, 45 nm above the VSS rail at 120.42 um, and its landing ends 14
nm from the pad of the stack under the strap at 510.568 um.

The grid of both bands is the same. The core grid's straps run over both
bands at the same x (VSS at 2.968 + 10.8k um, VDD 0.864 um east), and each
band has a stack at every rail crossing (1,137 VSS and 1,185 VDD in the
north band, 1,138 and 1,136 in the south band). In both bands the rail next
to the partitions' halo is VDD (119.61 and 12.69 um). The partition grid's
0.27 um halo gives no stack in the band either, since its M7 straps stop at
the partitions' edges and join only M6 and M8. No marker lay in the rows
next to the partitions, so none of these explains the north band.

What differs is the logic under the straps. The north band holds the
input, hash, issue, order, ring and export logic, and the south band
mostly repeaters. The cells under each band strap of the routed database
are summarized below.

=============================== ============= =============
Cells under a band M7 strap     North band    South band
=============================== ============= =============
Straps                          93            93
Signal pins, mean               19.1          1.0
Signal pins, most               127           9
Cell area under the strap, mean 12.8%         0.6%
Cell area under the strap, most 63%           4.4%
=============================== ============= =============

The five strap pairs with markers are among the densest (52 to 127 pins
under a strap, 33 to 60% of the area). Dense pairs at 219.0, 229.8 and
251.4 um carry the same stacks and ended clean, so the stacks block
routing under every strap, and the router fails where the most pins under
them need M3.

3. Proposed fix
===============

The change below was built and checked as a grid only. It is not in the
flow. The band logic draws a few milliamperes, so the rail stacks need no arrays.
The connection from the rails to M7 would take one cut on each layer
(``add_pdn_connect -max_columns 1`` in ``top_grid``). The stack would become the
kit's own VIA23, VIA34 and VIA45 at the strap's centre, a single-cut V5 and
V6, and an 84 nm M4 piece that pdngen adds for the minimum area. The cut
pitch of the connection would no longer apply. The strap
widths, pitches, offsets, the partition grids and every other connection
would stay as they were, and the partitions would not change.

The grid was built by the top's pdn stage on a copy of the release run's
``2_2_macros.odb``, with the stage script unchanged and with the patch. The
unpatched rebuild equals the release run's ``2_3_pdn.odb`` shape for shape.
With the patch only the 6,144 rail stacks change, and the figures are
listed below.

=============================== ======================= =======================
Figure                          Release grid            Patched grid
=============================== ======================= =======================
M3 pad of a rail stack          0.508 by 0.034 um       0.018 by 0.034 um
M3 tracks closed at each stack  16                      2
Cuts V2, V3, V4, V5, V6         7, 7, 7, 1, 7           1, 1, 1, 1, 1
Rail stacks, VSS and VDD        3,051 and 3,093         3,051 and 3,093
Straps, followpins, other vias  \-                      unchanged
pdngen check (PSM-0040)         VDD and VSS connected   VDD and VSS connected
=============================== ======================= =======================

At the first marker the new pad is 197.631 to 197.649 um. It covers track
197.649 and closes 197.613 by spacing, and leaves the 14 other tracks under
the strap free. A V2 on the M2 track 45 nm from the rail is now blocked only
within these two tracks.

4. Route
========

Two earlier detailed routes of the patched grid, on a copy of the release
run's database, were stopped by the machine's out-of-memory killer (12 GB
each, beside two full routes) and gave no result.

Work run top-4 then built the top with the patch from the floorplan on,
with the synthesised netlist of work run top-3 (design and flow of commit
364da6e, the release grid) and the partitions of release run 3, at 4
threads. Its grid passed pdngen's connection check (PSM-0040 on VDD and
VSS). The router's marker counts after each pass are listed below beside
those of top-3 (8 threads) and of release run 4 (commit 3c9d25c, 4 threads,
a clean clone), both on the release grid.

================ ========================================== ====== =========
Run              Markers after each pass                    Time   Peak
================ ========================================== ====== =========
top-3, 8 threads 6878, 1471, 826, 67, 33, 12, 12, then 1    46.7   14.2 GB
                 from pass 8 to pass 18                     min
release run 4,   6934, 1391, 828, 73, 26, 22, 22, 4, 3, 3,  54.6   13.4 GB
4 threads        3, 1, 1, 0                                 min
top-4, 4 threads 5499, 1213, 774, 43, 1, 1, 0               35.2   15.9 GB
                 (patched grid)                             min
================ ========================================== ====== =========

In release run 4 the router's report after pass 5 held 22 markers, every
one on M3 and 16 of them against VSS and 6 against VDD, at the rail
stacks; after pass 10 it held 3 (M3, two VSS and one VDD), and the route
ended clean at pass 14. In top-4 the report after pass 5 held one marker,
a short on M6 between ``clknet_leaf_11_clknet_tap_clk_1`` and u_bank1's
obstruction at (202.04, 115.26) um, and none at a rail stack. The route
ended clean at pass 7 and the repair stage read ``FLW-0197 0 signal nets at
router markers``. With the release grid the ending depends on the run: one
marker left at 8 threads, none at 4.

The top's sign-off on top-4 (``signoff run signoff/qfm_top.toml --only
placement,macros,grid,routing,power,ir,drc,lvs,parasitics,electrical,slack,clocks``,
and ``--only power,ir`` again with the partitions' runs of release run 3
beside it, since the first run had no partition power) passed every check
it ran. Its figures beside top-3's are below.

=============================== ================ ================
Figure                          top-3            top-4
=============================== ================ ================
Func setup, SS                  +179.3 ps        +179.0 ps
Func hold, FF                   +6.8 ps          +7.4 ps
Static IR drop VDD              0.915%           0.990%
                                (u_bank3)        (clkbuf_pad_27)
Static IR drop VSS              0.761%           0.964%
                                (u_bank2)        (clkbuf_pad_2)
Routing (opens, shorts, rules)  0, 0, 0          0, 0, 0
DRC deck, sampled windows       pass             pass (152 of 756)
LVS                             pass             pass
=============================== ================ ================

The single cuts raise the top's worst drop by 0.07 points on VDD and 0.20
on VSS, and move it from the partitions' pins to the clock buffers under
the north band's straps, near (245.5, 125.6) and (212.9, 125.3) um. With
the bank's 1.20% and 1.19% the sum would be 2.19% and 2.15%, against 3%.

5. Not done in release 1.1
==========================

The patch was not in the flow of release 1.1. It was measured on one work
run only; the clean release run of release 1.1 (release run 4) was already
running on the release grid, which relied on the repair stage to reroute
any net at a marker. The own target checks (``make targets``) and flat
timing were not run on top-4.

6. In the flow (release 1.2)
============================

The top's grid script (``top_grid`` in ``flow/pnr/qfm_top.tcl``) now joins
the rails to M7 with ``add_pdn_connect -max_columns 1``, with the reason in
its comment. Release run 5 (commit e13b89e, a clean clone, 4 threads) built
it with the partition views' pin limits (the view limits record), and work
run top-6 built the same top from the same commit on the partitions of
release run 3, whose views read the same. The router's markers after each
pass:

================ ========================================== ====== =========
Run              Markers after each pass                    Time   Peak
================ ========================================== ====== =========
release run 4,   6934, 1391, 828, 73, 26, 22, 22, 4, 3, 3,  54.6   13.4 GB
release grid     3, 1, 1, 0                                 min
top-4            5499, 1213, 774, 43, 1, 1, 0               35.2   15.9 GB
                                                            min
release run 5    5825, 1249, 928, 49, 2, 2, 0               36.3   14.9 GB
                                                            min
================ ========================================== ====== =========

After pass 5 two markers were left, neither at a rail stack's M3 pad: an M5
spacing between VSS and ``net1218`` at (392.06, 123.63) um and a V5 cut
spacing on ``u_bank0_cand_pair_271_band_2`` at (187.58, 126.50) um. The
route ended clean at pass 7. The repair stage read ``FLW-0197 0 signal nets
at router markers`` and ``FLW-0191 0 pins above 288 ps at SS before the
repair``, so it rerouted nothing and passed the routed database on
unchanged. The drop of each rail and its sum with the bank are in the
record of the top power grid, section 6.
