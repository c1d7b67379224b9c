Lane prefetch held back by job writes
=====================================

A lane asks the decision SRAM for its next DPDCH word after every change of
word, also at the last change of a user-slot, when the word will never be
used. A job write wins that SRAM's port, so fifteen decision writes can hold
the fetch back while the lane sends its last few chips. The lane of 97fe555
then finished without waiting for the answer. The late answer either left
its prefetch busy for good, so that every later user-slot on it took job word
3 for all its DPDCH symbols, or it was taken as the next user-slot's header.
HEAD's lane ends a user-slot only once no read of its own is outstanding. We
added two runs, written from Interface, Regeneration and Interface, Where
requests meet. Each checks every east word of the slots it uses against the
model, and ``USERSLOTS``, ``JOB_ERRORS`` and ``INPUT_ERRORS`` at the end.

``prefetch_wait`` is the case as it was seen, at S = 2560. The last words of
user 1 (SF = 8), user 2 and user 3 (SF = 4), all of parity 0 and slot 0,
transfer at edges t, t + 5,150 and t + 5,428, where t = T0 + 71,680 + 1,000.
The generator presents each in the cycle before its edge. ``prefetch_sweep``
uses S = 513 with every user at SF = 4, so each lane changes word at chip 511
with five chips left. It sends 24 pairs over four slots. The second job of a
pair ends 1,045 to 1,068 cycles after the first, one cycle later in each
pair, and a last slot holds one more job. Every first job of a pair has the
same delay and the same phase, so its lane keeps the same timing in each pair.
We checked that with a probe bound into the lane in a scratch build, which is
not kept.

Verdicts
--------

The bench was built as ``tb/bench.mk`` builds it, against copies of
``rtl/icu.sv`` with only the LANES default changed. The faulty lane is
``git show 97fe555:rtl/icu_lane.sv``, and the mended one is HEAD's (6069870,
with these runs in the working tree). The counts are the bench's own.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Lane of 97fe555
     - Lane of HEAD
   * - ``prefetch_wait``
     - 3, 4, 5
     - BENCH FAIL, 5153 mismatches at each
     - BENCH PASS at each
   * - ``prefetch_sweep``
     - 3, 4, 5
     - BENCH FAIL, 1949 mismatches at each
     - BENCH PASS at each

The first lines of the failing logs were the same at every lane count::

    prefetch_wait
    mismatch: cycle 144059: chip 14 antenna 0: expected [-15 -2 2 -4] to [-15 -2 2 -4], seen [-15 -2 5 -4]
    mismatch: cycle 144060: chip 14 antenna 1: expected [-11 10 5 12] to [-11 10 5 12], seen [-11 10 8 6]
    BENCH FAIL: 5153 mismatches in run prefetch_wait

    prefetch_sweep
    mismatch: cycle 51155: chip 790 antenna 0: expected [-11 -11 -7 -2] to [-11 -11 -7 -2], seen [-11 -11 -23 -11]
    mismatch: cycle 51156: chip 790 antenna 1: expected [-4 3 -5 -4] to [-4 3 -5 -4], seen [-4 3 -15 -14]
    BENCH FAIL: 1949 mismatches in run prefetch_sweep

In ``prefetch_wait`` the wrong words are those of user 3. The first one lies
at chip 14, six chips before user 3's first word, so its header was most
likely the late answer. In ``prefetch_sweep`` the first wrong
word is chip 277 of slot 1 in a user-slot that starts at chip 21, that is
from its chip 256 on, as a lane that keeps job word 3 would give.

``make sim THREADS=8`` on HEAD passed all 14 runs in 11.0 s, with
``prefetch_wait`` in 2.66 s and ``prefetch_sweep`` in 1.01 s. On the scratch
benches they took 1.9 to 2.5 s and 0.9 to 1.5 s. ``make eco-bench THREADS=8``
passed both runs on ``eco_a`` and ``eco_ab`` at 3 and 5 lanes, in up to 3.6 s
and 1.4 s. ``python3 -m pytest -q tests/test_model.py`` passed 18 tests, and
the function sign-off (lock, design, bench, coverage and mutants) passed with
the two runs in the extra bench.

Commands
--------

For N in 3, 4 and 5, and for each lane copy, from the repository's root::

    D=build/scratch/prefetch/faulty/lanesN
    git show 97fe555:rtl/icu_lane.sv > $D/icu_lane.sv
    sed -E 's/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1N/' rtl/icu.sv > $D/icu.sv
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module icu_bench -j 4 --Mdir $D/obj -o icu_bench <memory and cell models> \
      <design.json's files, with $D/icu.sv and $D/icu_lane.sv in place of rtl/icu.sv and rtl/icu_lane.sv> \
      tb/icu_tb.sv tb/icu_east_idle.sv tb/icu_bench.sv
    $D/obj/icu_bench +test=prefetch_wait +period_ns=9.3
    $D/obj/icu_bench +test=prefetch_sweep +period_ns=9.3

The mended copies took ``rtl/icu_lane.sv`` in place of the ``git show``.

Timing and what went unchecked
------------------------------

Both runs depend on this design's lane timing. At S = 513 an idle lane asks
for its last word about 1,040 cycles after its job's last word and sends its
own last word 15 cycles later. The fault shows only when the fifteen writes
cover the request and go on until a cycle or less before that last word
leaves. On the faulty lane we moved the second and third jobs of
``prefetch_wait`` by single cycles. At 3, 4 and 5 lanes it failed for second
jobs at t + 5,148 to t + 5,152, and passed from t + 5,144 to t + 5,147 and at
t + 5,153 and t + 5,154. So it catches the fault only while the lane keeps
its timing within two cycles. We moved every offset of ``prefetch_sweep`` the
same way, which stands for a lane that is faster or slower. It still failed
at every lane count with the offsets moved by -12 to +12 cycles, and passed
at -13, +13, -14 and +14. The mended lane passed the sixteen moved copies
that we ran on it at 3 lanes. Neither run can catch the fault on a lane whose
last word leaves 18 cycles or more after it raises its last fetch, since one
job's fifteen writes cannot then cover both. We worked that out from the
probe's timing and did not try it.

We did not run the faulty lane on the ECO copies, nor either run on a
netlist or in the team's simulator.

Place in the bench's list
-------------------------

The sign-off design check allows twelve runs in ``design.json``. A copy with
both runs added to the twelve failed it with ``bench/runs: 14 runs (at most
12)``, so at first ``make sim`` and the sign-off extra bench ran them. The
extra bench does not count at a release, so ``saturation`` and
``odd_offset``, both at S = 256 and started the same way, were merged into
one run named ``saturation``. Its slots 0 and 1 hold the saturation users as
before, with the same full-range west words. Slot 2 holds the six odd-offset
users with the same jobs, embedded in slot 2 and sent in slot 3, over their
signal and noise of sigma 4. The run checks 1,612 east words, where the two
former runs checked 588 each. The 436 more are the chips from S + 38 to
2S - 1, which neither checked before, so the saturation users of slot 1 are
now checked in full.

That frees one place, and ``prefetch_sweep`` takes it, since it catches the
fault over 25 cycles of lane timing and ``prefetch_wait`` over 5. With
``prefetch_sweep`` the list would hold 13 runs, which the design check
fails with ``bench/runs: 13 runs (at most 12)``. So ``prefetch_wait`` stays
in the extra bench and in ``make sim`` after the twelve, and the gate-level
runs of sign-off run ``prefetch_sweep`` alone of the two.

``make sim THREADS=8`` passed all 13 runs. The function sign-off (design,
bench, coverage and mutants) passed with the same figures as on 6069870,
before the two runs. Coverage reached 831 of 831 lines and 309 of 327
branches, and the mutant check caught 29 of 30 mutants drawn over all
modules, with 2 more proved equivalent, and 20 of 20 in control logic. The
design's own bench alone caught 28 of 30 and 19 of 20, as on 6069870, and
``e2_write`` stayed the only survivor.
