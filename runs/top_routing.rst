..
   ===========================================================================
   top_routing.rst : routing short and slew misses of the top
   ===========================================================================

===============================
Routing short and slew of top
===============================

1. Runs
=======

The top was taken again from its placed database of the first full pass
(``3_4_dplace.odb``) through the clock tree, global and detailed routing,
the new routed repair stage and the finish, with 4 threads, reading the
partition views, GDS and sign-off records of that pass. The stage scripts
were run as ``mk/route.mk`` runs them. The netlist is the one before the
change that holds ``scan_out[19:0]`` at 0 outside test mode, and the flow
constraints are the committed ones. Three routed runs were made.

- Run 1 placed the band repeaters at the centre of each channel.
- Run 2 placed them in the channel column farthest from the grid's M7
  straps.
- Run 3 repeated run 2 with the repeater cells renamed, and is the one that
  ``signoff`` judged.

``signoff run signoff/qfm_top.toml --only routing,lvs,electrical,slack`` ran
on run 3 with the build folder pointed at it. The other checks were not run.

2. Short at u_bank0's edge
==========================

The router of the first full pass ended its 20 passes on two markers, both
from one shape.

::

  violation type: Short
          srcs: net:cand_pair\[1204\] net:cand_pair\[1242\]
          bbox = (97.4610, 60.3520) - (97.6670, 60.3840) on Layer M6

``cand_pair[1204]`` leaves ``u_bank0/cand_pair[244]`` at y = 54.416 um. Its
route went up a via onto the M7 track at x = 97.488 um, which lies 24 nm
inside u_bank0's east edge at 97.512 um, ran 6 um north over the column of
edge pins and came down to M6 at y = 60.368 um. That point is the centre
of the M6 pin of ``u_bank0/cand_pair[282]``, which is ``cand_pair[1242]``.

::

  PATH M7 (97488,54416) (97488,60368)
  PATH M6 (97488,60368) (97836,60368)

The partition pins sit on the top's tracks, since the partitions stand at
y = 14.016 um, a multiple of both the M4 and the M6 pitch, so pin pitch was
not the cause. The partition's LEF obstructs M1 to M6 but not
M7, and the top routes to M7, so nothing kept the top's M7 off the pin
column. The fix is a keep-out on M7, 0.32 um deep, over the pins of every
partition side edge (``partition_edge_keepouts`` in
``flow/pnr/qfm_top.route.tcl``). It is made from the pin boxes at the first
routing stage, six keep-outs on this floorplan, and every pin on those edges
is reached on its own layer from the channel.

3. Slew on the long candidate links
===================================

Sign-off read 9 pins over the 320 ps limit at SS.

::

  wire7799/A                              0.320000    0.421923   -0.101923 (VIOLATED)
  wire7664/A                              0.320000    0.386090   -0.066090 (VIOLATED)

Every one is a buffer that ``repair_design`` put in a channel, at the input
end of a link to the next channel. The link from ``wire9023`` at x = 106 um
to ``wire9022`` at x = 205 um, for example, has to pass u_bank1, so it ran
down the channel to the south band, along it and up again: 202.7 um routed
against 103.6 um of half perimeter, 92 um of it on M6 and 48 um on M7. The
bank's outputs drive about 10 fF within the limit, and repair had answered
with up to four BUFx3 in the first 20 um of the channel. At the clock tree
stage ``repair_design`` inserted 3,815 buffers in 910 nets, 1,168 cells
stood in the channel beside u_bank0's pins, and the repair at global route
still found 181 slew violations.

The fix is in ``flow/pnr/top_cts.tcl`` before ``repair_design``. Every
two-pin net between partition pins with a partition between them, 646 nets
on this floorplan, is given its path: across the channel, up or down it to
the band that makes the path shorter, along the band and through the far
channel. A repeater stands in front of the driving pin, one at each corner
of the path in the band, and more along any piece longer than 110 um. The
step follows from M2, the most resistive layer, on which 110 um gives about
150 ps at SS from a BUFx6f. Each piece is then a straight run whose
estimate is its route. The global route also derates M2 to 0.5 and M4 and
M6 to 0.1, because it had put 40% of the band links on M2.

A corner column at the channel centre, run 1, met an M7 strap pair whose
via stacks fill M3 to M6 at every row, and the router kept one spacing
marker there between ``VSS`` and ``scan_en_tree_0_18``. The repeaters now
stand in the column farthest from the straps, which is found from the grid.

4. Routed repair stage
======================

``flow/pnr/top_eco.tcl`` (``5_3_eco``) reads the routed database and its
SPEF, and buffers every net with a pin above 90% of the limit at SS by
``repair_design``, sized at the resistance of M2. The nets at new or moved
cells lose their wires and are routed again, and the stage saves
``5_3_eco.odb``, which the finish reads. On runs 2 and 3 no pin was above
the target, so the stage passed the routed database on unchanged in 16 s.

Its first version, run on run 1, set the wire model after reading the SPEF.
``repair_design`` then changed nothing although 3 pins stood above its
target of that time (256 ps), and the stage routed the unchanged design
again, which turned 1 marker into 2 and took 25 minutes. The wire model is
now set first, and the stage stops before routing when no net changed.

The present version was run once more on the routed database of the first
full pass, and was stopped when it reached the router. It found the
14 pins above 288 ps, worst ``wire7799/A`` at 421.9 ps, and inserted 13
buffers, but ``detailed_placement`` then moved 791 cells, so 1,354 nets
were to be routed again. That route and its result were not seen.

5. Results
==========

The figures of the first full pass and of the runs are listed below. Slew
and timing are at SS from the flow's own extraction unless marked.

=============================== ================== ========== ========== ==========
Figure                          First full pass    Run 1      Run 2      Run 3
=============================== ================== ========== ========== ==========
Router markers at the end       2 (M6 short)       1 (M3)     0          0
Router passes                   20                 20         10         10
Pins over 320 ps                9                  0          0          0
Worst slew                      421.9 ps           274.2 ps   272.5 ps   272.5 ps
Worst slew, band repeaters      -                  -          180.7 ps   180.7 ps
Slew violations at global route 181                1          3          3
Band repeaters                  -                  1,938      2,261      2,261
Cells in u_bank0's channel      1,168              -          -          355
Flow setup after routing        -83.8 ps           -29.6 ps   -47.5 ps   -47.5 ps
Flow hold SS, FF (ps)           24.6, 6.0          18.6, 4.7  23.9, 6.8  23.9, 6.8
=============================== ================== ========== ========== ==========

The flow's worst setup path in every run is the chain end of u_bank3 to
``scan_out[18]`` against its 500 ps budget in func, which the held
``scan_out`` of the new netlist removes. The figures of run 1 and the band
figures of run 2 were read with the repeater cells named as their output
nets, which made the SPEF reader drop those nets' inner nodes
(STA-1652). Run 2's figures above come from the same routing extracted
again with the cells renamed, and run 3 names them apart from the start.

Run 3 has 2,261 repeaters against 1,938 in run 1, because the columns
clear of the straps lie near the channel edges, and u_bank3's corners are
114 um apart, so its links take one more. No top M7 wire or via lies in a
keep-out.

The sign-off checks of run 3 are listed below. Each failing check fails
only on its row in ``signoff/pending``, which no longer has a miss under it.

============ ======== ======================================================
Check        Result   Items
============ ======== ======================================================
routing      6 of 7   0 violations, 0 shorts, 0 of 9,543 nets open
lvs          7 of 8   0 shorts, 0 of 9,545 nets open, 520 port labels
electrical   13 of 14 0 pins over, worst ``wire6762/A`` 272.5 ps at SS
slack        29 of 30 -47.3 ps on ``u_bank3/scan_out[2]`` to ``scan_out[18]``
============ ======== ======================================================

The slack miss is the open item already listed for the func scan output of
u_bank3, down from -81.8 ps. Every other slack item passes, with setup
+30.3 ps at SS in func and hold +6.8 ps at FF.

6. Band repeaters on the scan output links
==========================================

The two slew pins left on the closure top (``wire6079/A`` at 350.1 ps and
``wire6076/A`` at 330 ps) sit on links of u_bank2's scan outputs that
placement buffered in the channels on both sides of u_merge. The band
repeater step took only nets between two partition pins, so these links,
which run from a top buffer to a top buffer, kept their straight-line
buffering and climbed to a band at about twice the estimated length. With
``scan_out[19:0]`` held at 0 outside test mode the links carry no func path,
so the band repeaters now also take any two-pin link with a partition
between its ends whose driver leads back through top buffers to a
partition's ``scan_out`` pin. Such a link gets no repeater at its launch,
since its driver already stands in the channel. A first version that took
every two-pin link, scan inputs too, added 2,351 repeaters on 680 nets and
left the flow's setup at -117.8 ps on ``u_bank3/scan_in[1]`` after the tree,
so the scan input links were left out again.

The top was routed again in a scratch folder from the closure top's placed
database (commit 19375e3) with this step, on the closure partitions, and
``signoff run signoff/qfm_top.toml --only timing`` ran on it (run
``so_topt``). The figures are listed below.

============================= ============================ ===============
Figure                        Closure top (19375e3)        Scan-out links
============================= ============================ ===============
Nets with band repeaters      646                          665
Band repeaters                2,261                        2,310
Flow setup at global route    -23.7 ps                     +11.5 ps
Router markers                0                            0
Pins over 288 ps, flow        3                            0
Worst slew, flow              350.1 ps                     272.1 ps
electrical (sign-off)         FAIL, 2 pins                 PASS, 13 of 13
Setup, func SS (sign-off)     +26.6 ps                     +2.6 ps
Hold, func FF (sign-off)      +3.4 ps                      +3.6 ps
============================= ============================ ===============

The worst func setup of that run is ``scan_in[13]`` to ``u_bank2/scan_in[1]``,
the path that the gated scan inputs (the record of the top's scan outputs,
section 4) remove in func. That RTL change came after this run, so its
effect on the worst func path is seen only in the release run.

7. Not run or open
==================

- The other sign-off checks, among them drc, ir, clocks and the levels,
  were not run on these runs.
- The runs of sections 1 to 5 read the partition views of the first full
  pass and its outline. The keep-outs, corner columns and band choice are
  found by query.
- The repair stage has not yet finished a route of changed nets. Its
  legalizer moved 791 cells for 13 buffers in the test above, which makes
  such a repair nearly a full reroute.
- ``repair_design`` sizes its buffering by the straight-line estimate, so it
  does not see the detour that made a pin slow. The band repeaters on the
  scan output links (section 6) removed the two pins that it left, and a
  route-aware insertion in the repair stage has not been tried.
- Section 6 ran on the closure partitions at the new outline.
