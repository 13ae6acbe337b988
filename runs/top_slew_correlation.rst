..
   ===========================================================================
   top_slew_correlation.rst : slew at a partition input, flow against sign-off
   ===========================================================================

=========================================
Slew at a partition input of the top
=========================================

1. Finding
==========

The top's repair stage of release run 3 (commit f07d5b0) listed one pin
above its 288 ps target at SS, before and after the repair:

.. code-block:: text

   [INFO FLW-0191] 1 pins above 288 ps at SS before the repair
     u_bank0/scan_in[1]                        370.8 ps
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       final |     +0.0% |       0 |       0 |             0 |         0

The top's sign-off of the same run reads a worst slew of 270.2 ps, on
``wire6117/A``, in both modes at SS. The pin is driven by the gate
``_4004_`` (AND2x2) on the net ``partition_scan_in[1]``, which runs 108 um
of M3 beside ``partition_scan_in[2]`` and ``partition_scan_in[3]``.

2. Cause
========

The two extractions are the same. The flow's ``6_final.spef`` and the
sign-off's ``SS.spef`` differ only in their date line, and the record of
this net in ``5_2_route.spef``, which the repair stage reads, matches the
sign-off's line for line. Both read the kit's one rule set, the same via
resistance (17.2 ohm a cut on V1 to V3, 11.8 on V4) and the same bank view
(``qfm_bank_slow.lib``, 0.9112 fF on the pin). A session laid out as the
sign-off's timing (one corner, SS views, ``SS.spef``, the func or shift
SDC) reads the same 370.8 ps at the pin as the flow's two-corner session.
The fast corner reads 280.6 ps, so the flow's figure is the slow one. The
driver's input slew adds about 1 ps (369.9 ps with the ``test_mode`` arc
disabled).

The difference is in which pins are checked. The partitions' timing views
carry no ``max_transition``, and the top's SDC sets no design limit, so the
pin has no slew limit in any session. The sign-off's electrical item holds
only Liberty and SDC limits, and ``repair_design`` only repairs pins that
have one, while the repair stage's own list counts every input pin. The
slew is real: flat timing over the three levels puts it on the first cell
inside the bank, which has the kit's 320 ps limit.

.. code-block:: text

   Pin                                      Limit      Slew     Slack
   u_bank0/hold2949/A                    320.0000  370.9203  -50.9203 (VIOLATED)

Neither level's sign-off sees this pin. The top's reads no limit on the
view, and the bank's own run assumes a BUFx4 at its port. The sign-off
command works as its help describes, so this is no fault of the command.

3. Figures
==========

The net's parasitics are the same in both extractions (release run 3,
commit f07d5b0, ``5_2_route.spef`` and sign-off ``SS.spef``). Coupling is
grounded by the timer in both, and 20.5 fF of it is to the two neighbouring
scan nets.

=========  ===========  =======  =============  ===============
Layer      Length (um)  R (ohm)  Ground C (fF)  Coupling C (fF)
=========  ===========  =======  =============  ===============
M2         0.09         2.7
M3         107.89       3375.5   2.48           20.67
M4         29.31        528.6    0.98           5.46
M5         0.25         4.7
V1 to V3   7 cuts       120.4
V4         1 cut        11.8
Pins                             0.02
Total                   4043.7   3.48           26.13
=========  ===========  =======  =============  ===============

The slews below are at SS, rising, for release run 3 (commit f07d5b0).

=====================================================  ===========  ==========
Session                                                Pin (ps)     Limit
=====================================================  ===========  ==========
Repair stage, two corners, ``5_2_route.spef``          370.8        none
Sign-off layout, one corner, ``SS.spef``, func/shift   370.8        none
Sign-off ``max_slew.rpt``                              not listed   none
Flat timing, shift, first bank cell                    370.9        320
Driver output ``_4004_/Y`` (both)                      259.2        320
=====================================================  ===========  ==========

4. Fix
======

The limit belongs to the design, so the top's constraints now set
``set_max_transition 320`` on the design in the func and shift modes, and
sign-off holds every partition pin to the kit's value. The repair stage of
the routed top sets the same limit itself (``eco_slew_limit``), so
``repair_design`` sees the pins that the stage lists.

The first try set the limit in the flow's mode too. The flow's placement
repair then buffered the partition links at their pins, and the band
repeater step of the clock tree stage, which takes only nets that run
straight from one partition to another, found 15 such nets instead of 661.
The links were left with the placement buffers in the channels, and the
routed top read 53 pins above the 288 ps target, up to 363.3 ps, which
``repair_design`` then left in place (work run "top-2", commit 0eea2c8, on
the partitions of release run 3).

.. code-block:: text

   [INFO FLW-0177] 15 nets pass a partition, 36 band repeaters added
   [INFO FLW-0191] 53 pins above 288 ps at SS before the repair
     wire7957/A                                363.3 ps
   [INFO FLW-0194] 53 pins above 288 ps at SS after the repair

The flow's mode is therefore left without the design limit, as before, and
the limit is set only where the links are already routed.

With the limit set only in the sign-off modes and in the repair stage, the
work run top-3 (commit 364da6e, on the partitions of release run 3) placed
658 partition links on band repeaters, and its repair stage buffered the
two partition pins above the target:

.. code-block:: text

   [INFO FLW-0191] 2 pins above 288 ps at SS before the repair
     u_bank0/scan_in[3]                        354.5 ps
     u_bank0/scan_in[0]                        352.8 ps
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO FLW-0192] 2 cells added, 2 moved, 10 nets routed again

The top's sign-off of the same run held every pin, the partition pins
included, to 320 ps and passed, with the worst pin a partition input.

=====================================  =================  =================
Figure at SS                           Release run 3      Work run top-3
=====================================  =================  =================
Pins above 288 ps, repair stage        1 before, 1 after  2 before, 0 after
Worst pin, repair stage                370.8 ps           263.6 ps after
Sign-off slew check on partition pins  no limit           320 ps, passes
Sign-off worst slew                    270.2 ps           263.6 ps
                                       (``wire6117/A``)   (``u_bank0/in_quad[155]``)
=====================================  =================  =================

5. Not run
==========

The work run is not a clean ``make signoff``: its partitions and their
sign-off runs come from release run 3, and it routed at 8 threads where
``make signoff`` routes at 4, so its figures may differ from the next
release run's. Flat timing checks no slew. The partitions' own views still
carry no limit, so a chip that reads them outside the top's constraints
must set one.

6. Release run 4
================

In the clean ``make signoff`` of commit 3c9d25c (release run 4, 4 threads)
the top's repair stage read the same two partition pins over 288 ps at SS,
``u_bank0/scan_in[3]`` at 354.5 ps and ``u_bank0/scan_in[0]`` at 352.8 ps,
inserted two buffers (``RSZ-0038``) and left none over (``FLW-0194``). The
top's sign-off then read 0 pins over 320 ps at SS, TT and FF in both modes,
the worst 275.0 ps at SS on ``u_bank0/in_quad[155]``, and the ECO top the
same. The partitions' own views still carry no limit.

