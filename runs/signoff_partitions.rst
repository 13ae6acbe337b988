..
   ===========================================================================
   signoff_partitions.rst : full sign-off runs of the two partitions
   ===========================================================================

================================
Full sign-off of the partitions
================================

1. Runs
=======

Both partitions were rebuilt from synthesis to GDS with ``make views-bank``
and ``make views-merge`` (4 threads each, side by side), and ``signoff run``
then ran every check of ``signoff/qfm_bank.toml`` and
``signoff/qfm_merge.toml`` in both modes, with ``--record``. Four rounds were
needed. Each finding below stopped a round and decided a change to the flow
or the configuration.

2. Findings
===========

- ``electrical:port_buffers`` failed in the merge partition on ``disp_ready``
  and ``rst``. The rule is that a port meets buffers only, and the bank had
  passed only because hold repair had put a delay cell on every input.
  ``repair.tcl`` now buffers every port that meets a flop or a gate (181 in
  the bank, 1,331 in the merge partition).
- ``lvs:gds/cells`` found 150,920 of the bank's cells off their place in the
  GDS. The platform's KLayout technology file names only the technology LEF,
  so KLayout placed every cell from its GDS origin and each flipped row was
  drawn one row off (``Macro not found`` warnings, which the stream-out had
  let pass). ``finish.tcl`` now writes a technology file that lists every LEF,
  and stops on a missing macro. lvs and drc then passed.
- ``parasitics`` found 356 bank nets with partial parasitics, every one at a
  port buffer whose name held the port's brackets (``in_quad[55]_port_buffer``),
  which the SPEF escapes and the netlist does not. The names now drop the
  brackets.
- ``electrical:slew`` found 73 pins over the 320 ps limit at SS (worst
  422 ps) after routing, on a net of 109 loads that repair had left to one
  BUFx10. The global-route estimate had kept it under the limit. The
  repairs now keep a 25% slew margin and split nets past 24 loads. The next
  round still had 13 pins at 323 ps, the one after it none.
- ``mutants`` caught 20 of 30 in the bank with the workload run alone, which
  was all that the partitions' benches listed. With all twelve runs it caught
  24 of 30, and on the final netlist's draw 29 of 30.
- The benches failed to build in the first round, because the partitions'
  configurations gave models only for their own memories while the bench
  runs the whole block.

- ``gatesim`` of the merge partition failed in every run from a random
  start state. The bank queue's credit assertion fired at the first clock
  edge, before the synchronized reset had reached the bank, on flop values
  that no reset had set. The assertions of every module now start at the
  first cycle of reset. Synthesis changed with it (bank 21,932 cells from
  22,601, merge 24,049 from 23,838), and both partitions were rebuilt in a
  second build folder while the first served the top's first run.

3. Results
==========

The figures below come from the last round of each partition, on the frozen
RTL (84f769a) with the flow and configuration of 46410ae. Both partitions
give SIGNOFF PASS in both modes at every corner. runs/signoff.csv holds the
recorded figures.

=================== ============== ============== ============================
Figure              qfm_bank       qfm_merge      Limit
=================== ============== ============== ============================
Setup, func SS      +23.7 ps       +21.9 ps       0
Hold, FF            +7.2 ps        +3.9 ps        0
Clock skew          41.2 ps        46.4 ps        100 ps (specification)
Clock insertion     247.3 ps       249.3 ps       350 ps (specification)
Clock slew, TT      59.98 ps       42.0 ps        60 ps
Static IR drop      1.21%          0.63%          1.5%
Power, workload TT  33.5 mW        13.6 mW
Cells synthesized   21,932         24,049
Cells placed        25,775         37,034
Utilization, final  59.7%          66.5%
DRC beyond stock    0              0              0
Mutants, all        29 of 30       30 of 30       85%
Mutants, control    19 of 20       18 of 20       70%
=================== ============== ============== ============================

4. Not run or open
==================

The drc check ran its deck on a sample of each die's windows, as the
command draws them. The memories are black boxes taken as their LEF pins,
so power and IR drop near them are estimates, and their paths rest on
typical-only views. The bank's clock slew at TT is 0.02 ps inside its limit.
The merge partition's utilization after scan stitching is 53.02%, 0.02
points outside the project's one-point band around 52%.
