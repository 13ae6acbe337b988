..
   ===========================================================================
   route_top.rst : clock trees, routing and sign-off of the top
   ===========================================================================

==============================
Clock trees and route of top
==============================

1. Runs
=======

``make gds-top`` took the top from synthesis to GDS twice, with 4 threads.
The first run read the partition views of the RTL before the assertion
change and served to find the top's own faults. The second read the views
of the frozen partitions, with the fixes below. ``signoff`` ran every check
of ``signoff/qfm_top.toml`` on the second.

2. Findings of the first run
============================

- The stock tree builder on the 4:1 strip placed branch buffers outside the
  die and left about 120 ps between neighbouring flops. ``top_cts.tcl``
  builds a spine of BUFx12f along the north band for each clock instead,
  with a chain to each partition clock pin and taps for the top's registers,
  and pads each branch to the latest one. A partition counts as its pin
  arrival plus the midpoint of ``min_clock_tree_path`` and
  ``max_clock_tree_path`` of its view.
- u_bank3's scan paths missed by 145 ps at global route. A
  resistance-aware first global route took them to +12 ps.
- After detailed routing the flow read -94.3 ps, all on ``scan_en`` and
  ``test_mode``: their second input delay, on the other clock, was taken as
  a crossing into the 1.25 ns bound. The flow constraints now make the test
  ports false between the clocks. Sign-off holds them constant.
- Sign-off failed slack on u_bank3's chain ends to ``scan_out[16..19]``
  (-103 ps against 500 ps in func, 550 um of wire) and on hold from
  ``rst_n`` in shift (-48 ps), which the flow had declared false. The scan
  ports now keep their 2.0 ns budget in func, since nothing samples
  ``scan_out`` there, and the flow keeps the reset hold check.
- Sign-off's ir read 4.06% on VDD and 3.56% on VSS against 1.5%. The
  partitions draw 147.8 of 151.5 mW through about 170 M6 to M7 vias each,
  and the drop lies in the top's M7 to M9 mesh (M7 straps of 0.544 um at
  10.8 um, M8 and M9 of 1.6 um at 24 and 25 um). No grid change was tried.
- The router spent 57 minutes on 64 passes that ended at 2 markers. The
  second run stops after 20.

3. Results of the second run
============================

The second run took about 30 minutes to GDS, most of it in detailed routing,
which stopped at 2 markers. ``signoff`` gave SIGNOFF FAIL with 23 checks
passed, among them levels (both partitions' whole runs pass on this GDS and
RTL), goals (die aspect 4.00, owner lookup 5 cycles), clocks, crossings,
bench, gatesim, coverage and mutants. The misses, each in signoff/pending,
are listed below.

==================== ================================================ ===========
Check                Figure                                           Limit
==================== ================================================ ===========
slack                -81.8 ps, u_bank3/scan_out[2] to scan_out[18]    0
electrical           9 pins over, worst 421.9 ps on wire7799/A        320 ps
routing, lvs         1 M6 short, cand_pair[1204] to cand_pair[1242]   0
ir                   4.06% VDD, 3.56% VSS                             1.5%
drc                  18,837 V6.S.1-2-3 markers in grid vias           0
==================== ================================================ ===========

Other figures of the run: setup +39.0 ps on every other path at SS, hold
+7.6 ps at FF, clock skew 18.0 ps and insertion 454.5 ps over the top's own
registers, power 151.4 mW on the workload at TT, 9,078 cells placed.

4. Not run or open
==================

No grid change for the IR drop, no cut pitch on the M2 to M7 via arrays and
no ECO reroute of the short were tried in this pass.
