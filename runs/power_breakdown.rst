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
