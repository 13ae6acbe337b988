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

4. The top's flow and sign-off
==============================

The top's flow reads the partitions' views at every stage, so its repairs
now see the limits of the partition pins. In a first try (work run top-5,
commit 702fd8e) the timing-driven placer and the placement repair buffered
the nets into partition pins on the straight-line estimate: 1,188 more
placement buffers than in release run 4 and 910 repair buffers (538 slew
violations against 233), which put 4.4% on the routed wire length (312,740
against 299,553 um), took the flow's setup at global route from +21.7 to
-3.9 ps, and left 59 pins over the routed repair stage's target of 288 ps,
where its route then stopped on a pin without access point (DRT-1231).

The top now keeps the nets without a port whose loads are all partition
pins out of those two early repairs (``partition_nets`` in
``flow/pnr/qfm_top.tcl``; 1,497 nets at global placement and 1,509 at the
repair stage in release run 5), as in release 1.1, where no limit lay on
them. The band repeaters go on the links between partitions, and
``repair_design`` after the clock tree holds them by the views' limits: it
found 324 slew violations and inserted 1,290 buffers in 325 nets, against
312 and 720 in release run 4. The routed repair stage then found no pin
over 288 ps and no marker, and left the routed database as it was.

``make pin-limits-top`` loads the routed top as the flow does, with the
flow's constraints, which set no slew limit, and lists the partition input
pins with the highest slew at SS, each with its view's limit. On release
run 4's database with the new views it named ``u_bank0/in_quad[155]``,
275.01 ps against the view's 320 ps, the same pin and slew that release run
4's sign-off had held by the design-wide limit. On release run 5's build
(``scripts/report_pin_limits.tcl``, the script of that target) it read:

.. code-block:: text

   Partition input pins with the highest slew at slow (limits from the views):
     u_merge/cand0_pair[153]      slew  157.74 ps  view limit 320.0000 ps
     u_merge/cand0_pair[156]      slew  157.55 ps  view limit 320.0000 ps
     u_merge/cand0_pair[154]      slew  157.31 ps  view limit 320.0000 ps
     u_merge/cand0_pair[147]      slew  155.83 ps  view limit 320.0000 ps
     u_merge/cand0_pair[144]      slew  155.44 ps  view limit 320.0000 ps
   PIN LIMITS REPORTED 2069 partition input pins

The sign-off command's electrical item reports only its worst pin, which is
now a cell of the top (``wire1348/A``, 249.6 ps at SS). To see that it holds
the partition pins by the views, its electrical item ran on a copy of the
routed top in which one pin's limit in the merge partition's slow view was
lowered from 320 to 150 ps (``signoff run signoff/qfm_top.toml --only
electrical -D build=COPY``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 92 s
           fail slew/func/SS: 1 pins over; worst u_merge/cand0_pair[153] 0.1577 ns (at most 0.15)
           fail slew/shift/SS: 1 pins over; worst u_merge/cand0_pair[153] 0.1577 ns (at most 0.15)

5. The design-wide limit
========================

Release 1.1 set ``set_max_transition 320`` on the design in the top's func
and shift constraints, and the flow's mode left it out. It is removed. Every
pin of the top now has its own limit in Liberty: the kit's 320 ps on every
cell pin and, on the partition pins, the limits of the views, which are
also 320 ps since every cell that a partition pin drives has the kit's
limit. A design limit of the same value would hold nothing more, and it
would hide in the reports whether the views hold the partition pins. A chip
that reads the views alone gets the same limits. The routed repair stage
still sets 320 ps on the design for its own target and margin
(``flow/pnr/top_eco.tcl``).

6. Hand-off
===========

``make handoff`` copies each level's views into ``build/handoff`` and runs
the check on the copies, with the partitions' copies as the top's macros,
and on the ECO partition's views. The release run's own checks and hand-off
results are in the release record.

7. Not checked
==============

- The limits are those of the first cell pins; a chip's own rules, such as
  a tighter transition at its partition edges, are not written.
- The check reads the kit's Liberty list of its own, written to match the
  flow's; a Liberty file that the flow reads and the check does not would
  show as a missing cell and fail.
- The views carry no ``max_fanout``; the kit's Liberty sets none either.
- The wire capacitance is that of the one extraction that the kit's rules
  give; the fast and typical views subtract the same wire load as the slow.
