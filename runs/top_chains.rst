..
   ===========================================================================
   top_chains.rst : order and func hold of the top's own scan chains
   ===========================================================================

================================
The top's own scan chains
================================

1. Finding
==========

The worst func setup path of the block in release run 3 (commit f07d5b0)
was a scan path. Chain 20 was stitched from its scan pin at the west end in
nearest-neighbour order, so it ended at ``exp_rsp_owner[18]`` at the east
end, and its last flop drove ``scan_out[20]`` across the whole die through
17 repeaters against the 500 ps func budget of the scan ports.

.. code-block:: text

   top sign-off, func SS:  exp_rsp_owner[18]$_DFF_P_ to scan_out[20]   +38.3 ps
   flat timing, func SS:   exp_rsp_owner[18]$_DFF_P_ to scan_out[20]   +40.5 ps

Nothing outside samples a scan output in func, as for the partition chains
(the record of the scan outputs in func).

2. Change
=========

The stitching of the top now runs each of its chains out along one half of
its slice, sorted across the die, and back along the other, each half in
nearest-neighbour order from the scan pin. Both ends of a chain then lie at
the flops nearest the west end. The stitching ends every top chain in an
AND2 with ``test_mode`` (``scan_out_gate_20`` to ``scan_out_gate_22``), so
in func, where sign-off holds ``test_mode`` at 0, the scan outputs are
constant and carry no path, without a timing exception. The chain trace of
``make scan-shift`` and ``make chip-scan`` follows a chain through such a
gate. The flow's mode, where ``test_mode`` is free, asks every scan output
to arrive within one cycle of its clock, as it did for the partition
chains.

Chain 22 runs on ``ring_clk`` and takes the same gate. ``test_mode`` changes
only while both clocks run at the 10 ns shift period (integration notes,
section 7.2), so the gate adds no crossing, and every scan output is then 0
in func.

The chain lengths are unchanged, since the slices are the same: 388, 388
and 162 flops. On the placed top the chains start and end between 177 and
188 um from the west edge, where the top's nearest flops lie, and reach
514 um at their far end.

3. Result
=========

The work run top-3 rebuilt the top from synthesis with these changes and
the partitions' slew limit (design, flow and constraints of commit 364da6e,
at 8 threads), on the bank and merge partitions of release run 3. Its worst
func setup paths, from the top's sign-off and from flat timing, are listed
below with those of release run 3.

============================ ============================================ ============================================
Check, func SS setup         Release run 3 (f07d5b0)                      Work run top-3 (364da6e)
============================ ============================================ ============================================
Top sign-off                 +38.3 ps, ``exp_rsp_owner[18]`` to           +179.3 ps, ``disp_ready`` to
                             ``scan_out[20]``                             ``u_merge/disp_ready``
Top sign-off, outputs        +38.3 ps, the same path                      +236.1 ps, ``exp_req_ready`` flop to its port
Flat timing                  +40.5 ps, ``exp_rsp_owner[18]`` to           +82.1 ps, ``u_bank0/_37458_`` to
                             ``scan_out[20]``                             ``u_bank0/u_pipeline.b2_old[2]``
============================ ============================================ ============================================

The worst func path of the block is now a functional path inside the bank,
in the B2 stage of ``u_bank0``'s pipeline (19 cells, 586.5 ps of data), and
the top's worst is the dispatch port into the merge partition. Hold, shift
and the ring clock passed in both sign-off and flat timing (hold +6.8 ps at
FF in the top's sign-off, +5.4 ps in flat timing). Flat timing with the ECO
merge partition read the same worst setup path, +82.1 ps, and the ECO top's
sign-off +179.2 ps. The chip scan
simulation (``make chip-scan``) held all 23 scan outputs at 0 while
``test_mode`` was 0, and ``make scan-shift`` passed the three top chains at
388, 388 and 162 flops.

The top's sign-off of the work run passed every check but two. Its levels
check failed because the partitions' runs of release run 3 predate the
``AGE`` reset change in the RTL, and its record check failed because the
func setup slack moved from +38.4 to +179.3 ps, beyond the 25 ps that the
record allows. Both close only in a clean ``make signoff``, which rebuilds
the partitions' runs, with ``--record``. That run was not made.

4. Release run 4
================

The clean ``make signoff`` of commit 3c9d25c (release run 4, release 1.1,
4 threads) rebuilt every level from the RTL and read the figures below. Its
top's synthesis gave 3,674 cells, against 3,642 in the work run, so its
layout is not the work run's.

============================ ============================================
Check, func SS setup         Release run 4 (3c9d25c)
============================ ============================================
Top sign-off                 +179.5 ps, ``disp_ready`` to ``u_merge``
ECO top sign-off             +179.4 ps
Flat timing                  +82.1 ps, ``u_bank0/_37458_`` to
                             ``u_bank0/u_pipeline.b2_old[2]``
Flat timing, ECO             +82.1 ps
============================ ============================================

The worst func path of the block is again the bank's B2 stage path (19
cells), and the top's worst is the dispatch port into the merge partition. Hold at
FF read +6.3 ps in the top's sign-off (a ring clock scan hop) and +5.4 ps in
flat timing. Every configuration read SIGNOFF PASS with ``--release``,
levels and record included, since runs/signoff.csv carries the top's
figures recorded from the work run (+179.3 ps, within 25 ps of +179.5).
``make scan-shift`` passed chains 20 to 22 at 388, 388 and 162 flops, and
``make chip-scan`` held all 23 outputs at 0 while ``test_mode`` was 0
(the release record, section 5).

