..
   ===========================================================================
   top_scan_outputs.rst : scan outputs of the partition chains in func
   ===========================================================================

====================================
Scan outputs of the partition chains
====================================

1. Finding
==========

The first whole sign-off run of the top (``signoff run
signoff/qfm_top.toml``, build of commit 7589465) failed its func setup on
two endpoints only:

.. code-block:: text

   output_setup/func/SS fail -0.0818 ns (at least 0),
       u_bank3/scan_out[2] to scan_out[18]

Flat timing (``make flat-timing``) read the same path at -79.0 ps. The chain
of ``u_bank3`` ends at the bank's north-west scan pins, and the top's scan
ports sit in the south band of the west edge, about 550 um away. The wire
alone takes about 500 ps at SS, which is the whole func budget that the
specification gave every scan port.

2. Choice
=========

Two designs were open: a pipeline flop for each partition chain near the
west end, or a rule that the scan outputs carry nothing in func. A pipeline
flop adds one bit to each of 20 chains and a stage that the tester must
count, and it still needs a clock-tree branch and a flop placed at the far
end of the strip. Nothing outside samples a scan output in func, so the
second design was taken, in the design itself rather than as a timing
exception: the top now drives ``scan_out[19:0]`` with
``partition_scan_out & test_mode``. In func, where sign-off holds
``test_mode`` at 0 by case analysis, the outputs are constant and carry no
path, and no false path is written. The implementation flow, which leaves
``test_mode`` free and runs at the func period, asks only that the gated
outputs arrive within one core cycle, which meets the 2.0 ns shift budget of
the only mode in which they are live by far. A first top run that wrote the
2.0 ns budget itself into the flow's 1.25 ns period read -1639.3 ps on these
outputs in the flow's own report, and its repair spent buffers on them. The top's own chains
(``scan_out[22:20]``) are not gated and keep the 500 ps func budget.

The rule is in the specification (Timing budgets, port budgets and test
protocol), and the testbench asserts in every run that ``scan_out[19:0]``
reads 0 while ``test_mode`` is 0. Synthesis of the top maps the gating to
20 AND2 cells (``make synth-top``).

3. Results
==========

The figures after the change come from the closure runs and are given in
the record of the top's sign-off.

4. Scan inputs in func
======================

Flat timing of the closure top (``scripts/flat_timing.tcl`` on the top's
sign-off run of commit 19375e3 and the partitions' closure sign-off runs,
func mode, SS) read one setup miss, on the same kind of path at the other
end of a chain:

.. code-block:: text

   Startpoint: scan_in[13] (input port clocked by clk)
   Endpoint: u_bank2/u_input.held_quad[39]$_DFFE_PP_
     0.9886 v input external delay
     1.3226 v place5979/Y (BUFx12f_ASAP7_75t_SL)
     1.4744 v u_bank2/hold2949/Y (HB4xp67_ASAP7_75t_R)
     1.5861 v u_bank2/hold2313/Y (HB4xp67_ASAP7_75t_R)
     1.6306 v u_bank2/u_input.held_quad[39]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    -0.0194   slack (VIOLATED)

The SI pin's setup check does not depend on the scan enable in the
library, so case analysis on ``scan_en`` does not remove it. The top's own
sign-off on the partitions' timing views read the path as met (its func SS
setup was +26.6 ps); flat timing starts the 500 ps budget from the mean
clock arrival over every register of the three levels, which lies later.
In func no flop takes SI, so the input needs no budget there. The top now
gates each partition chain's input as it gates the output
(``partition_scan_in = scan_in[19:0] & test_mode``), and in func the chain
inputs are constant 0, without a timing exception. The change is in the
RTL of the top alone, and its effect is judged by the flat timing of the
release run, not by a run of its own.
