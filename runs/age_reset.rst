..
   ===========================================================================
   age_reset.rst : reset value of AGE moved into the W2 region
   ===========================================================================

==================
Reset value of AGE
==================

1. Cause and fix
================

``AGE`` reset to limit 4 with shift 0. Its expired window of (16 - 4) x 256 =
3,072 cycles is shorter than the 11,842-cycle sweep under full-set misses,
so this setting lies outside the region of the programming rule of weakness
W2 (specification, section 5.2). A driver that never writes ``AGE`` ran with
the stamp alias open under sustained input. The bank testbench shows it at
that setting:

.. code-block:: text

   region_miss  E 256  L 4   AGE FAIL: 185 errors in case region_miss
   FIGURE region_expired_max 9247
   FIGURE region_window 3072
   FIGURE region_wrapped 185
   ERROR cycle 4376: resident 1 (x 2 y 0 set 1 way 0 stamp 0 sent 49) survived a stamp wrap, 16 epochs after insertion at cycle 4359

The reset value is now limit 2 with shift 2 (``0x22``), in the ring
registers (``qfm_ring``) and in the core's default word (``qfm_cfg_sync``).
Its window is (16 - 2) x 1,024 = 14,336 cycles.

2. Choice
=========

The region needs a shift of 2 or more. With the epoch timer running freely
and no drain in between, a resident expires at the L-th epoch advance after
its insert, from (L - 1) x 2^(8+s) to just under L x 2^(8+s) cycles after it.
The candidates are listed below.

============== ================= ==========================================
Setting        Expiry (cycles)   Outcome
============== ================= ==========================================
limit 4, s 0   768 to 1,024      outside the region, the old reset value
limit 1, s 2   0 to 1,024        inside, but a resident inserted at an
                                 advance expires at once
limit 2, s 2   1,024 to 2,048    inside, chosen
limit 3, s 2   2,048 to 3,072    inside, longer
limit 4, s 2   3,072 to 4,096    inside, longer
limit 2, s 3   2,048 to 4,096    inside, longer
============== ================= ==========================================

Limit 2 with shift 2 is the setting in the region with the shortest expiry
time that is never zero, and its shortest time equals the longest of the old
value. Every limit of 2 or more at a larger shift waits at least 2,048
cycles.

3. Runs
=======

``make age-bench`` now holds two more runs at the reset value,
``bound_idle`` and ``region_miss`` at E 1024, L 2. Every run gave its
expected verdict:

.. code-block:: text

   bound_idle     E 256   L 4    0.02 s  AGE PASS
   FIGURE bound_idle_worst 1216
   FIGURE bound_idle_limit 1988
   bound_idle     E 1024  L 2    0.02 s  AGE PASS
   FIGURE bound_idle_worst 2248
   FIGURE bound_idle_limit 3012
   region_miss    E 1024  L 4    0.18 s  AGE PASS
   FIGURE region_expired_max 11648
   FIGURE region_window 12288
   region_miss    E 1024  L 2    0.25 s  AGE PASS
   FIGURE region_expired_max 11661
   FIGURE region_window 14336
   FIGURE region_wrapped 0
   age-bench: region_miss at E 1024, L 5 fails on the stamp wrap check as intended
   age-bench: region at E 256, L 15 fails on the stamp wrap check as intended

The runs not shown gave the same figures as in the run record "Age stamp
alias on one bank". The two runs at the old value, ``region_miss`` (above) and
``region`` (127 of 256 residents wrap), were run once by hand with
``+case=NAME +epoch=256 +limit=4`` on the same build and are not in the
target.

The top-level testbench takes the new default in ``REG_DEFAULT``. Against
the new RTL with the old default of ``0x04``, its ``ring`` and
``reset_ring`` runs failed on the read-back after a ring reset:

.. code-block:: text

   ERROR 299.430 ns, cycle 239: register 05 reads 22 after ring reset, default 04

The ``idle`` run gained a phase at the reset value of ``AGE``, in which eight
residents inserted 128 cycles apart must leave more than 1,024 and at most
2,548 cycles after their insert. They left 1,307 to 2,191 cycles after it.
On a copy of the RTL whose epoch timer ignored bit 1 of the shift, that
phase alone failed, with departures 412 to 668 cycles after insert. The
four-state check now runs 1,200 cycles, so that it passes the first epoch
advance at the reset value, and gave ``XCHECK PASS``.

The workload run was taken at the old reset value on a copy of commit
9c74c79 (``git archive``) and at the new one on the RTL of commit 599fd2b
with this testbench, each with ``make bench BUILD=FOLDER``. It writes
``AGE`` to 0 before its traffic, so that residency follows the model, and
both runs were the same cycle for cycle (3,874 cycles).

======================== ============= ==================== ==================
Figure                   Limit         limit 4, shift 0     limit 2, shift 2
======================== ============= ==================== ==================
input rate               at least 99%  100.00%              100.00%
owner lookup             at most 6     5 cycles             5 cycles
accepting cycles                       2,899 of 2,899       2,899 of 2,899
merged pairs, quads                    922, 2,079           922, 2,079
expiry after insert                    768 to 1,024         1,024 to 2,048
``region_miss`` at reset               185 wraps, fail      no wrap, pass
``bound_idle`` at reset                1,216 of 1,988       2,248 of 3,012
======================== ============= ==================== ==================

4. Function checks
==================

``signoff run signoff/qfm_top.toml --only lock,design,bench,coverage,mutants``
(the checks of ``make ci-function``) on the working tree gave the lines
below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 993 s
   SIGNOFF PARTIAL qfm_top (not signed off): 5 passed; not run: gatesim, ...

Coverage is unchanged from the release run, with 756 of 756 lines and 337 of
338 branches, and the missed branch is the same one in qfm_bank_pipeline.
The mutants are also unchanged, with 28 of 30 caught in all modules and 20
of 20 in control logic, and the two survivors are those of the design
review, section 5. ``make eco-bench`` passed all thirteen runs with the ECO
testbench patch applied to the changed testbench.

5. Release run 4
================

The clean ``make signoff`` of commit 3c9d25c (release run 4) built the top's
netlist, layout and views from the RTL with the new reset value. Its bench
and coverage items passed at every level, and the workload bench read an
input rate of 100% and an owner lookup of 5 cycles in the sign-off runs of
the bank and the top (``bench_input_rate_pct`` and
``bench_owner_latency_cycles``), as before the change. ``make age-bench``
is in CI and was not part of that run.

6. Not run
==========

Gate-level simulation of the register default was not run on its own; the
sign-off's gatesim and equiv items ran on the release run's top. The
reference model has no ``AGE`` state, because it models no time, and is
unchanged.
