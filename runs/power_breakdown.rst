..
   ===========================================================================
   power_breakdown.rst : power of every level by part
   ===========================================================================

=====================================
Power breakdown of every level
=====================================

1. Method
=========

``make power-breakdown`` runs ``scripts/power_breakdown.tcl`` on each level's
sign-off run folder (``build/signoff/LEVEL``) and ``scripts/power_table.py``
on the three tables. The analysis changes no design file. It reads what the
sign-off run's power item computed its figure from: the final database
(``layout/final.odb``), the extracted SPEF at TT (``parasitics/TT.spef``),
the kit's Liberty files at TT with the run's memory views
(``power/macro*.lib``), the port loads (``power/ports.sdc``) and the
activity of the workload bench (``activity/activity.tcl``, test
``workload``, seed 1, 4,842.5 ns). The timing engine's power of each leaf
instance is then put in one part:

================================ ===========================================================
Part                             Instances
================================ ===========================================================
Clock tree buffers               buffers and inverters that drive a clock net (signal type
                                 CLOCK in the database); their switching power charges the
                                 clock wires and the clock pins of the registers and gates
Clock gates                      ICG cells
Register clock pins (internal)   the internal power of the flip-flops and latches with every
                                 pin but the clock pin at zero activity (a second pass)
Registers (rest)                 the rest of the registers' power: data, scan and output
                                 internal power, switching of their outputs, leakage
Combinational logic              every other logic cell, repair, hold and port buffers too
Memory macros (Liberty)          the memories' own Liberty power
Memory macros (stated)           the ``macro_mw`` that the specification's limits state for
                                 each memory (4 mW for each single-port memory, 3 mW for
                                 each two-clock memory), which sign-off adds
Fill and tap cells               no Liberty view, no power
================================ ===========================================================

The leakage of the standard cells is split by threshold voltage class (R,
L, SL, from the cell name), with the cell count of each. The memories'
leakage is in their own row. The top's sign-off counts each partition with
the power of its own run, so the whole top is its own cells, four banks and
the merge partition.

Each level's table adds up to the power item of its sign-off run (section
2). ``power_table.py`` fails on a missing row and on a part whose columns do
not add up to its total. It was seen to fail on two broken copies of the
bank's table from release run 4's sign-off:

.. code-block:: text

   POWER TABLE FAIL bank_bad.tsv: no row combinational
   POWER TABLE FAIL bank_bad2.tsv: clock_gate parts do not add up to 0.0037

2. Tables of release run 5
==========================

``scripts/power_breakdown.tcl`` on each sign-off run of release run 5 (commit
e13b89e) and ``scripts/power_table.py`` on their tables, as ``make
power-breakdown`` runs them, printed the tables below (copied here). Each level's total equals the
power item of its sign-off run: 34.29 mW for the bank, 13.62 mW for the
merge partition and 154.3 mW for the top. The bank's and merge partition's
tables equal those that the same analysis gave on release run 4's sign-off
runs, whose layouts are the same; the top's own cells read 3.558 mW against
3.564 mW in release run 4. A cell count in the register rows counts each
register once in each of the two rows.

**qfm_bank**

===============================  ======  ===========  ============  ==========  ========  =====
Part                             Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
===============================  ======  ===========  ============  ==========  ========  =====
Clock tree buffers               697     1.646        1.327         0.004       2.977     8.7% 
Clock gates                      12      0.004        0.000         0.000       0.004     0.0% 
Register clock pins (internal)   5366    2.536        0.000         0.000       2.536     7.4% 
Registers (rest)                 5366    0.291        0.045         0.015       0.350     1.0% 
Combinational logic              17331   0.302        0.622         0.048       0.971     2.8% 
Memory macros (Liberty)          4       12.932       0.005         0.516       13.453    39.2%
Memory macros (stated macro_mw)  4       14.000       0.000         0.000       14.000    40.8%
Fill and tap cells               127510  0.000        0.000         0.000       0.000     0.0% 
Total                                                                           34.291    100% 
===============================  ======  ===========  ============  ==========  ========  =====

**qfm_bank: standard cell leakage by threshold voltage class**

=====  =====  ==========  =====
Class  Cells  Leakage mW  Share
=====  =====  ==========  =====
R      11272  0.0010      1.5% 
L      8272   0.0231      34.7%
SL     3862   0.0424      63.8%
=====  =====  ==========  =====

Largest parts: Memory macros (stated macro_mw) 14.000 mW (40.8%); Memory macros (Liberty) 13.453 mW (39.2%); Clock tree buffers 2.977 mW (8.7%)

**qfm_merge**

===============================  ======  ===========  ============  ==========  ========  =====
Part                             Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
===============================  ======  ===========  ============  ==========  ========  =====
Clock tree buffers               909     0.947        1.141         0.006       2.094     15.4%
Clock gates                      30      0.012        0.003         0.000       0.015     0.1% 
Register clock pins (internal)   10895   2.266        0.000         0.000       2.266     16.6%
Registers (rest)                 10895   0.497        0.158         0.031       0.686     5.0% 
Combinational logic              18211   0.427        0.663         0.020       1.110     8.2% 
Memory macros (Liberty)          1       4.310        0.009         0.129       4.448     32.7%
Memory macros (stated macro_mw)  1       3.000        0.000         0.000       3.000     22.0%
Fill and tap cells               148497  0.000        0.000         0.000       0.000     0.0% 
Total                                                                           13.619    100% 
===============================  ======  ===========  ============  ==========  ========  =====

**qfm_merge: standard cell leakage by threshold voltage class**

=====  =====  ==========  =====
Class  Cells  Leakage mW  Share
=====  =====  ==========  =====
R      13912  0.0011      1.9% 
L      15057  0.0444      77.6%
SL     1076   0.0117      20.5%
=====  =====  ==========  =====

Largest parts: Memory macros (Liberty) 4.448 mW (32.7%); Memory macros (stated macro_mw) 3.000 mW (22.0%); Register clock pins (internal) 2.266 mW (16.6%)

**qfm_top, own cells**

===============================  ======  ===========  ============  ==========  ========  =====
Part                             Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
===============================  ======  ===========  ============  ==========  ========  =====
Clock tree buffers               227     0.920        0.628         0.001       1.550     43.6%
Clock gates                      0       0.000        0.000         0.000       0.000     0.0% 
Register clock pins (internal)   952     0.747        0.000         0.000       0.747     21.0%
Registers (rest)                 952     0.114        0.040         0.002       0.156     4.4% 
Combinational logic              7245    0.379        0.711         0.016       1.106     31.1%
Memory macros (Liberty)          0       0.000        0.000         0.000       0.000     0.0% 
Memory macros (stated macro_mw)  0       0.000        0.000         0.000       0.000     0.0% 
Fill and tap cells               515775  0.000        0.000         0.000       0.000     0.0% 
Total                                                                           3.558     100% 
===============================  ======  ===========  ============  ==========  ========  =====

**qfm_top, own cells: standard cell leakage by threshold voltage class**

=====  =====  ==========  =====
Class  Cells  Leakage mW  Share
=====  =====  ==========  =====
R      4791   0.0012      6.3% 
L      2973   0.0077      40.7%
SL     660    0.0100      52.9%
=====  =====  ==========  =====

Largest parts: Clock tree buffers 1.550 mW (43.6%); Combinational logic 1.106 mW (31.1%); Register clock pins (internal) 0.747 mW (21.0%)

**qfm_top, whole (own cells, four banks, merge partition)**

===============================  =======  ===========  ============  ==========  ========  =====
Part                             Cells    Internal mW  Switching mW  Leakage mW  Total mW  Share
===============================  =======  ===========  ============  ==========  ========  =====
Clock tree buffers               3924     8.452        7.076         0.024       15.551    10.1%
Clock gates                      78       0.026        0.004         0.000       0.030     0.0% 
Register clock pins (internal)   33311    13.157       0.000         0.000       13.157    8.5% 
Registers (rest)                 33311    1.775        0.377         0.093       2.244     1.5% 
Combinational logic              94780    2.013        3.861         0.226       6.099     4.0% 
Memory macros (Liberty)          17       56.039       0.030         2.191       58.261    37.7%
Memory macros (stated macro_mw)  17       59.000       0.000         0.000       59.000    38.2%
Fill and tap cells               1174312  0.000        0.000         0.000       0.000     0.0% 
Total                                                                            154.342   100% 
===============================  =======  ===========  ============  ==========  ========  =====

**qfm_top, whole (own cells, four banks, merge partition): standard cell leakage by threshold voltage class**

=====  =====  ==========  =====
Class  Cells  Leakage mW  Share
=====  =====  ==========  =====
R      63791  0.0063      1.8% 
L      51118  0.1445      42.2%
SL     17184  0.1913      55.9%
=====  =====  ==========  =====

Largest parts: Memory macros (stated macro_mw) 59.000 mW (38.2%); Memory macros (Liberty) 58.261 mW (37.7%); Clock tree buffers 15.551 mW (10.1%)


3. What a power recovery could reduce
=====================================

For the whole top the three largest parts are the memories (117.3 mW,
75.9%: 58.3 mW of their own Liberty power and 59.0 mW stated by the
specification), the clock network (28.7 mW, 18.6%: tree buffers 15.6 mW,
register clock pins 13.2 mW, gates 0.03 mW) and combinational logic
(6.1 mW, 4.0%). The integration notes, section 5.3, say what would reduce
each. In the bank the memories are 80.0% and the clock network 16.1%; in
the merge partition the memories are 54.7% and the clock network 32.1%; in
the top's own cells the clock network is 64.6% and combinational logic
31.1%.

The stated memory power is a constant of the specification, not a result
of the design: a recovery can only lower the memories' access power, which
their typical Liberty views give. Leakage at TT is 2.53 mW in the whole top,
2.19 mW of it in the memories; the sign-off power is at TT, where the
standard cells' 0.34 mW is small.

4. Not done
===========

- Glitch power is left out, since the activity comes from a run without
  cell delays, as the sign-off's power item notes.
- The split of the registers' power at the clock pin is the timing engine's
  power with every other pin of the register at zero activity; the clock
  pin's share of the output transitions' internal power is in the rest.
- No leakage at SS or FF was computed.
- The breakdown ran on the frozen design, not on the ECO partition, whose
  power item read the same 13.62 mW.
