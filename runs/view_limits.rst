..
   ===========================================================================
   view_limits.rst : pin limits in the partition and top timing views
   ===========================================================================

=====================================
Pin limits in the timing views
=====================================

1. What the views lacked
========================

``write_timing_model`` wrote the views of every level (``flow/pnr/views.tcl``,
one corner a session) with a capacitance on each pin and no limit: no
``max_transition`` on an input and no ``max_capacitance`` on an output, and
no ``default_max_transition`` in the library header. A tool that reads a view
alone therefore holds nothing at the level's edge. Release 1.1 held the
partition pins at the top by a design-wide ``set_max_transition 320`` in the
top's func and shift constraints (Design review of the plan, section 4, W6),
which a chip that reads the hand-off views does not have.

2. Generator
============

``flow/pnr/pin_limits.tcl`` adds the limits in the same session that writes
each view, from the routed database, the extracted SPEF and the Liberty
files that the session read (the kit's cells and memories and, at the top,
the partitions' views of the same corner):

- an input pin's ``max_transition`` is the smallest ``max_transition`` of the
  cell pins that its net drives inside the level, a pin without one taking
  its library's ``default_max_transition`` (the memories' 227 ps), and the
  kit's 320 ps when the net drives no cell pin;
- an output pin's ``max_capacitance`` is the ``max_capacitance`` of the cell
  pin that drives its net, less the net's extracted wire capacitance and the
  pin capacitance of the level's own loads on it. The constraints'
  ``set_load`` is not part of the level's load and is left out.

A port whose net has no driving cell, more than one, or a driver without a
limit stops the stage (``FLW-0321`` to ``FLW-0328``). The view's header says
that it is generated and by what, and its ``comment`` names the script.

``write_timing_model`` leaves no parasitics behind it, so the session reads
the SPEF again before it takes the limits. Taken before
``write_timing_model`` instead, in a first try on the bank, the query changed
the view's arcs: the clock-to-output of ``cand_single`` rose from 378.3 to
405.8 ps at the first load index. With the order in the script, the bank's
slow view equals release run 4's in every line but the added limits and the
header (``diff`` of the two files with those lines taken out).

All limits of the kit's cells are 320 ps and their output limits differ by
drive, so in the bank's slow view every input reads 320 ps and the outputs
read 44.59 to 92.01 fF (``cand_pair[0]``: 46.08 fF of its INVx1 less 0.1282 fF
of wire). In release run 4's databases the views took 512 limits in the bank,
1,618 in the merge partition and 518 at the top.

3. Check
========

``scripts/check_view_limits.py`` reads each written view, the level's Verilog
netlist, its SPEF and the kit's Liberty text of the corner (its own list of
the same groups and classes that the flow reads, and the memories), and
recomputes every limit without the flow's database. It fails on a port of
the netlist missing from the view, a port pin without its limit, a limit
that differs by more than 0.005 (ps or fF), a view pin that is neither a
port nor a supply, and any file that it cannot read or parse. It prints one
``VIEW LIMIT FAIL`` line for each miss and ends on ``VIEW LIMITS PASS`` or
``VIEW LIMITS FAIL``.

It runs in ``make check-view-limits`` (every view of the bank, the merge
partition, the ECO merge partition and the top, at all three corners; part
of the own checks of ``make signoff``) and in ``make handoff`` on the copies
in each hand-off folder. ``make view-limits-selftest`` (in CI) runs it on a
small hand-written view in ``tests/view_limits`` that passes, and on two
copies that must fail: one with the output limit removed and one with it
changed.

It was seen to fail on copies of the bank's slow view written from release
run 4's database:

.. code-block:: text

   # in_valid's max_transition line removed
   VIEW LIMIT FAIL qfm_bank_slow.lib in_valid: no max_transition (netlist gives 320.0000)
   VIEW LIMITS FAIL qfm_bank_slow.lib: 1 misses, 511 of 512 ports match

   # cand_pair[0]'s max_capacitance set to its driver's 46.0800
   VIEW LIMIT FAIL qfm_bank_slow.lib cand_pair[0]: max_capacitance 46.0800 but netlist gives 45.9518
   VIEW LIMIT FAIL qfm_bank_slow.lib cand_pair[177]: max_capacitance 46.0800 but netlist gives 45.9518
   VIEW LIMITS FAIL qfm_bank_slow.lib: 2 misses, 510 of 512 ports match

(The second copy changed both pins whose limit read 45.9518.) On the
unchanged views of release run 4's databases it passed the bank at all three
corners (512 of 512 ports), the merge partition at SS (1,618 of 1,618) and
the top at SS (518 of 518).

The check and the generator share the definition of a limit, so an error in
that definition would pass both. They share no code: the check reads the
netlist and the SPEF text, the generator the database and the timing
engine's parasitics.
