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
