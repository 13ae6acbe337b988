..
   ===========================================================================
   chip_scan.rst : scan shift of the whole block from the top's ports
   ===========================================================================

=============================
Scan shift of the whole block
=============================

1. Bench
========

The level runs of ``make scan-shift`` simulate each level alone, with the
partitions as empty modules at the top. The links between the west end and
the partition chains (the ``test_mode`` gates at both ends and the band
repeaters) were therefore never shifted through. ``make chip-scan`` now
simulates the top's final netlist with the final netlists of the bank
partition, placed four times, and of the merge partition, in Icarus without
delays. ``make chip-scan-eco`` does the same with the merge partition after
the ECO, since the ECO top is the frozen top with that partition's views.

``scripts/chip_scan.tcl`` reads the top's final database and follows every
``scan_in`` bit through buffers, inverters and AND2 gates whose other input
``test_mode`` drives, to either a partition's scan input or the first flop
of a top chain. From the partition's matching scan output it follows the
link back to the same ``scan_out`` bit. The expected length and inversion
count of each chain are the partition's or the top's own chain trace as
``make scan-shift`` wrote it, plus the inverters on the two links. The
target stops when a trace is missing or older than its database, when a
partition chain is on no top chain, or when a link ends anywhere else. The
merge partition after the ECO has no trace of its own in ``make
scan-shift``, so the target traces its final database with the same script
into its own folder.

The testbench (``tb/qfm_chip_scan_tb.sv``) runs both clocks at the 10 ns
shift period. It first holds ``test_mode`` at 0 with ``scan_en`` at 1 for
the longest chain plus 64 cycles, toggles every ``scan_in`` bit in each
cycle, and counts every change of a held ``scan_out`` bit away from 0. The
held bits are the parameter ``CHIP_SCAN_HELD``, all 23 by default. Then
``test_mode`` rises, every chain is flushed with 0, and a 512-bit random
pattern led by a 1 on every chain is shifted in and shifted out in full. A
chain passes when the leading 1 arrives after exactly its length and every
bit returns, inverted when the inversion count is odd.

2. Runs on the release build
============================

The runs below were made on the build of release run 3, commit f07d5b0,
read through links from a scratch build folder, with ``CHIP_SCAN_HELD=0fffff``
because that top does not gate its own chains. The ``-o`` options keep make
from rebuilding the release's databases and netlists:

.. code-block:: text

   make BUILD=<scratch> CHIP_SCAN_HELD=0fffff -j3 -O -o <scratch>/qfm_top/6_final.odb \
     -o <scratch>/qfm_bank/qfm_bank.v -o <scratch>/qfm_merge/qfm_merge.v \
     -o <scratch>/eco/qfm_merge/qfm_merge.v -o <scratch>/eco/qfm_merge/6_final.odb \
     chip-scan chip-scan-eco chip-scan-fault

No link of the top holds an inverter (``inversions in 0 out 0`` on all 40),
so every chain keeps the parity of its level's trace. The trace of the
merge partition after the ECO gives the frozen lengths. The chains as the
frozen and the ECO run read them are listed below.

=========== ======== ===================== ========== ========= =========
Bits        Clock    Chains                Length     Frozen    ECO
=========== ======== ===================== ========== ========= =========
3:0         clk      u_bank0 chains 0 to 3 1341, 1342 pass      pass
7:4         clk      u_bank1 chains 0 to 3 1341, 1342 pass      pass
11:8        clk      u_merge chains 0 to 3 2723, 2724 pass      pass
15:12       clk      u_bank2 chains 0 to 3 1341, 1342 pass      pass
19:16       clk      u_bank3 chains 0 to 3 1341, 1342 pass      pass
20, 21      clk      top                   388        pass      pass
22          ring_clk top                   162        pass      pass
=========== ======== ===================== ========== ========= =========

In every chain the leading 1 arrived at its length and no bit was wrong.
The lines of the frozen run for the longest chain and the end of the run
follow:

.. code-block:: text

   SCAN frozen chain 11 u_merge chain 3 length  2724 arrival  2724 inversions  2724 PASS (0 of 512 bits wrong)
   SCAN frozen held scan_out bits 0fffff at test_mode 0 over 2788 cycles PASS (0 changes)
   SCAN frozen protocol scan_en changes 1 test_mode changes 2 PASS
   SCAN PASS
   SCAN PASS chip frozen: 23 chains from the top's ports, scan_out bits 0fffff held at test_mode 0
   SCAN PASS chip eco: 23 chains from the top's ports, scan_out bits 0fffff held at test_mode 0

The wall time and peak memory of each step are given below. The three runs
shared one machine, one vvp process each, and the whole command took 7
minutes 16 seconds.

=========================== ================ ================ ================
Step                        Frozen           ECO              Fault
=========================== ================ ================ ================
netlists and chain list     7.5 s, 0.69 GB   11.4 s, 0.69 GB  9.2 s, 0.69 GB
build (iverilog)            9.9 s, 1.12 GB   8.3 s, 1.12 GB   8.9 s, 1.12 GB
run (vvp, 8,818 cycles)     419 s, 0.55 GB   394 s, 0.55 GB   402 s, 0.55 GB
=========================== ================ ================ ================

3. Bad inputs
=============

``make chip-scan-fault`` builds the frozen design again with
``u_bank1/scan_in[1]`` moved onto the net of ``u_bank1/scan_in[0]`` in the
top's netlist, and passes only when chain 5 fails alone and the run ends in
SCAN FAIL. On the same build it printed:

.. code-block:: text

   SCAN PASS chip fault: chain 5 fails alone with u_bank1/scan_in[1] on the net of u_bank1/scan_in[0]
     SCAN fault chain  5 u_bank1 chain 1 length  1342 arrival  1342 inversions  1342 FAIL (260 of 1894 bits wrong)

The held check was seen to fail once by hand, with all 23 bits held on the
same build, whose top chains are not gated:

.. code-block:: text

   SCAN held held scan_out bits 7fffff at test_mode 0 over 2788 cycles FAIL (6239 changes)

A scratch build without the top's trace stopped with ``SCAN FAIL chip: no
chain trace .../qfm_top/scan/chains.txt``, and a 40 s limit on the run
stopped it with ``SCAN FAIL chip frozen: no result within 40 s``.

4. Run on the rebuilt top
=========================

The work run top-3 rebuilt the top from the design, flow and constraints of
commit 364da6e (at 8 threads), with its own chains
ordered out and back and gated with ``test_mode``, on the partitions of
release run 3. ``make chip-scan chip-scan-eco chip-scan-fault`` ran on it
with the default of all 23 outputs held, and every chain passed at the
lengths above in both designs.

.. code-block:: text

   SCAN frozen held scan_out bits 7fffff at test_mode 0 over 2788 cycles PASS (0 changes)
   SCAN PASS chip frozen: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN eco held scan_out bits 7fffff at test_mode 0 over 2788 cycles PASS (0 changes)
   SCAN PASS chip eco: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN PASS chip fault: chain 5 fails alone with u_bank1/scan_in[1] on the net of u_bank1/scan_in[0]

The steps took 7.0, 7.5 and 371 s for the frozen design (netlists, build
and run) at 0.69, 1.12 and 0.55 GB, and 7.4, 7.8 and 373 s for the ECO.
The three runs again shared the machine with the top's sign-off runs.

5. Release run 4
================

The clean ``make signoff`` of commit 3c9d25c (release run 4) ran the three
targets on its own build, from ``build/signoff_logs/own.log``:

.. code-block:: text

   SCAN PASS chip frozen: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN frozen netlists 0:08.38 wall, 0.69 GB; build 0:11.50 wall, 1.12 GB; run 7:02.25 wall, 0.55 GB
   SCAN PASS chip eco: 23 chains from the top's ports, scan_out bits 7fffff held at test_mode 0
   SCAN eco netlists 0:11.10 wall, 0.69 GB; build 0:10.95 wall, 1.12 GB; run 7:17.45 wall, 0.55 GB
   SCAN fault chain  5 u_bank1 chain 1 length  1342 arrival  1342 inversions  1342 FAIL (260 of 1894 bits wrong)
   SCAN PASS chip fault: chain 5 fails alone with u_bank1/scan_in[1] on the net of u_bank1/scan_in[0]
   SCAN fault netlists 0:10.42 wall, 0.69 GB; build 0:12.00 wall, 1.12 GB; run 7:37.09 wall, 0.55 GB

The three ran side by side (``make -j 3``).

6. Not simulated
================

The simulation has no delays, so the links' timing is left to the shift
mode of sign-off and to flat timing. Cells of every Vt run on the kit's RVT
models, and every scan flop on the testbench's model. The functional inputs
are open, both resets are held inactive, and no capture is compared, so the
run shows shift alone.
