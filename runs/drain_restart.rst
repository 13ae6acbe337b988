..
   ===========================================================================
   drain_restart.rst : drain start with an eviction operation in flight
   ===========================================================================

=======================================
Drain start with an operation in flight
=======================================

1. Cause
========

The evictor records a drain in the cycle after the bank's registered
``ord_drain`` (``drain_started``), which sets ``draining``, the drain epoch
and the count of 64 move-ons. The stamp mask ``keep_stamps`` shows the drain
one cycle after that, and an eviction operation takes its old-way flags from
the mask as it leaves B1. An operation that was in B1 or B2 in those cycles,
or was issued in the first of them, had been judged with the previous mask:
no drain at all, or the drain that a second pulse restarts. When it found
nothing, its move-on still counted as one of the new drain's 64, so its set
was never judged by the drain and the drain ended after the other 63.

With the age evictor off nothing else removes a resident left so. At the top
a resident could stay after an idle drain restart until later input, and a
fold change with 200 residents and the evictor on stopped the input for
about 1,150 cycles, because the flags stayed low until the hash-change
pulse was repeated 1,024 cycles later.

2. Fix
======

``qfm_bank_evictor`` keeps one flag, ``op_stale``, for the single eviction
operation in flight. It is set in the cycle of ``drain_started`` when an
operation is in B1 or B2 and not leaving, or is issued, and cleared when that
operation decides. The drain counts a move-on only while the flag is clear,
so the sweep visits the stale operation's set again before the drain ends.
An operation issued later reaches B1 once the mask shows the drain. The
flag is conservative for an operation held in B1 past the mask update,
which then costs one extra visit of 3 cycles. Specification, section 5.2,
states the count.

The sweep time of 962 cycles without input still bounds the drain. The stale
operation decides by the fourth cycle after the pulse, and at most 319
operations of 3 cycles follow it before the last resident is evicted.

3. Tests
========

Three tests were written from the specification and run on the evictor
before and after the fix (scratch builds of the bank bench and of the top
bench, ``make age-bench`` and ``make bench``). The bank cases find the end
of a drain from the evictor's ``draining`` flag, as the other cases of that
bench do.

- ``drain_restart`` (bank bench): two residents in every set, a drain, a
  third resident in every set after 10 singles, and a second pulse 0 to 9
  cycles after the single that clears a set. Every resident present at the
  second pulse must leave within 964 cycles of it.
- ``drain_sweep`` (bank bench): age limit 15, one resident in every set, a
  first drain pulsed at 24 successive timings while the evictor sweeps.
- Run ``idle`` (top bench): for each bank, a first idle drain, 64 residents
  in that bank (one a set), and a second idle drain 93 to 96 cycles after the
  first, when the first cannot have moved on 64 times. All 64 must leave.

The results are listed below.

=================== ============================ ============================
Test                Before the fix               After the fix
=================== ============================ ============================
``drain_restart``   2 of 10 trials fail          10 of 10 pass, worst 719
                                                 cycles (bound 964)
``drain_sweep``     16 of 24 trials fail, one    24 of 24 pass, worst 389
                    resident left in each        cycles
run ``idle``        3 of 4 banks fail            4 of 4 pass, 410 to 412
                                                 cycles after the last
                                                 fragment
=================== ============================ ============================

Lines from the runs before the fix:

.. code-block:: text

   drain_restart  E 256 L 15  AGE FAIL: 2 errors in case drain_restart
   ERROR cycle 4097: drain_restart trial 3: resident 736 (x 737 y 0 set 32 way 2 stamp 7 sent 3312) still resident after the drain ended
   drain_sweep    E 256 L 15  AGE FAIL: 16 errors in case drain_sweep
   ERROR 13885.000 ns, cycle 11108: bank 0: restarted idle drain left 1 of the residents present at its start

The earlier top task of the same name placed 16 residents a bank and passed
on the old RTL, because every bank's first drain had ended before the
second pulse. It is kept as ``drain_inserts``.

4. Not covered
==============

- A restart by the hash-change drain at the top. Its pulse reaches the bank
  on the same ``ord_drain`` pin as the idle drain's, which the bank cases
  drive directly.
- A restart that holds first-drain residents in every set of all four
  banks at once: at one fragment a cycle the 256 inserts outlast a bank's
  64 move-ons, so the top test fills one bank per restart.
- The specification gives no completion time of a drain at the ports. The
  bank cases use the sweep time plus 2 cycles, and the top case adds the
  bench's 40-cycle allowance for the path to ``disp_``.
