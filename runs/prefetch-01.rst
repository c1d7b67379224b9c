Lane prefetch held back by job writes
=====================================

A lane asks the decision SRAM for its next DPDCH word after every change of
word, also at the last change of a user-slot, when the word will never be
used. A job write wins that SRAM's port, so fifteen decision writes can hold
the fetch back while the lane sends its last few chips. The lane of 97fe555
then finished without waiting for the answer. The late answer either left
its prefetch busy for good, so that every later user-slot on it took job word
3 for all its DPDCH symbols, or it was taken as the next user-slot's header.
The lane of f7684a9 ends a user-slot only once no read of its own is outstanding. We
added one run to the bench's list, ``prefetch``, written from Interface,
Regeneration and Interface, Where requests meet. It first held two runs of
its own, ``prefetch_wait`` and ``prefetch_sweep``, which it now does in turn.
It checks every east word of both parts against the model, and ``USERSLOTS``,
``JOB_ERRORS`` and ``INPUT_ERRORS`` at the end of each.

The first part is the case as it was seen, at S = 2560. The last words of
user 1 (SF = 8), user 2 and user 3 (SF = 4), all of parity 0 and slot 0,
transfer at edges t, t + 5,150 and t + 5,428, where t = T0 + 71,680 + 1,000.
The generator presents each in the cycle before its edge. Once slot 0 has
been read out in full and the three counters read, the run disables the
unit, writes 513 to ``SLOT_LENGTH``, reads it back and enables the unit
again, as Interface, Disabling allows. The unit aligns on the next slot mark
and fills 2S chips anew. The second part is the sweep at S = 513 with every
user at SF = 4, so each lane changes word at chip 511 with five chips left.
It sends 24 pairs over four slots. The second job of a pair ends 1,045 to
1,068 cycles after the first, one cycle later in each pair, and a last slot
holds one more job. Every first job of a pair has the same delay and the same
phase, so its lane keeps the same timing in each pair. We checked that with a
probe bound into the lane in a scratch build, which is not kept.

The second part draws its jobs and noise as the separate sweep did. Its job
words and expected east words are those of that run moved by 216,496 cycles,
which is 7,732 chips, and the first part's are those of ``prefetch_wait``.

Verdicts
--------

The bench was built as ``tb/bench.mk`` builds it, against copies of
``rtl/icu.sv`` with only the LANES default changed. The faulty lane is
``git show 97fe555:rtl/icu_lane.sv``, and the mended one that of f7684a9. The
counts are the bench's own.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Lane of 97fe555
     - Lane of f7684a9
   * - ``prefetch``
     - 3, 4, 5
     - BENCH FAIL, 7102 mismatches at each, 5153 in the part at S = 2560
       and 1949 in the sweep
     - BENCH PASS at each

The bench shows only the first eight mismatches, so we split the count by
cycle with a copy of the vectors whose end was set to the disable, at cycle
216,320. On the faulty lane that copy failed with 5157 mismatches at each
lane count. Four of them are the bench's own count of east words, job words,
west words and register operations left undone at the end, which the mended
lane's copy gave alone. That leaves 5153 before the disable and 1949 after
it, the counts of the two separate runs. The first lines of the failing logs
were the same at every lane count, and the same as those of
``prefetch_wait``::

    mismatch: cycle 144059: chip 14 antenna 0: expected [-15 -2 2 -4] to [-15 -2 2 -4], seen [-15 -2 5 -4]
    mismatch: cycle 144060: chip 14 antenna 1: expected [-11 10 5 12] to [-11 10 5 12], seen [-11 10 8 6]
    BENCH FAIL: 7102 mismatches in run prefetch

In the first part the wrong words are those of user 3. The first one lies
at chip 14, six chips before user 3's first word, so its header was most
likely the late answer. The separate sweep's first wrong word was chip 277
of slot 1 in a user-slot that starts at chip 21, that is from its chip 256
on, as a lane that keeps job word 3 would give.

The two separate runs had failed on the faulty lane at 3, 4 and 5 lanes with
5153 and 1949 mismatches, and passed on the mended one. ``make sim
THREADS=8`` had taken 2.66 s for ``prefetch_wait`` and 1.01 s for
``prefetch_sweep``.

``make sim THREADS=8`` passed all 12 runs in 9.3 s, with ``prefetch`` in
2.94 s. On the scratch benches it took 2.9 to 4.4 s, six at a time.
``make eco-bench THREADS=8`` passed it on ``eco_a`` and ``eco_ab`` at 3 and 5
lanes, in 3.3 to 5.8 s. ``python3 -m pytest -q tests/test_model.py`` passed
18 tests, and ``python3 -m model.icu_model --self-test`` passed.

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
    $D/obj/icu_bench +test=prefetch +period_ns=9.3

The mended copies took ``rtl/icu_lane.sv`` in place of the ``git show``. The
benches were built on 6069870 for the separate runs. The RTL and the bench
have not changed since, so the merged run used the same builds. The copy for
the split took ``+cases=`` with the folder that holds it.

Timing and what went unchecked
------------------------------

Both parts depend on this design's lane timing. At S = 513 an idle lane asks
for its last word about 1,040 cycles after its job's last word and sends its
own last word 15 cycles later. The fault shows only when the fifteen writes
cover the request and go on until a cycle or less before that last word
leaves. On the faulty lane we moved the second and third jobs of
``prefetch_wait`` by single cycles. At 3, 4 and 5 lanes it failed for second
jobs at t + 5,148 to t + 5,152, and passed from t + 5,144 to t + 5,147 and at
t + 5,153 and t + 5,154. So the first part catches the fault only while the
lane keeps its timing within two cycles. We moved every offset of
``prefetch_sweep`` the same way, which stands for a lane that is faster or
slower. It still failed at every lane count with the offsets moved by -12 to
+12 cycles, and passed at -13, +13, -14 and +14. The mended lane passed the
sixteen moved copies that we ran on it at 3 lanes. Neither part can catch the
fault on a lane whose last word leaves 18 cycles or more after it raises its
last fetch, since one job's fifteen writes cannot then cover both. We worked
that out from the probe's timing and did not try it. These moves were made
on the separate runs, not repeated on the merged one.

We did not run the faulty lane on the ECO copies, nor the run on a netlist
or in the team's simulator.

Place in the bench's list
-------------------------

The sign-off design check allows twelve runs in ``design.json``. A copy with
both separate runs added to the twelve failed it with ``bench/runs: 14 runs
(at most 12)``, so at first ``make sim`` and the sign-off extra bench ran
them. Merging the two into ``prefetch`` puts both cases in the twelve, so
both count at a release and in the gate-level runs of sign-off. The merged
run checks 10,398 east words, the 10,394 of the two separate runs and four
optional ones while the disable takes effect.

To find a place for it, ``saturation`` and ``odd_offset`` had been merged
into one run for a while. We undid that merge, because the vectors of both
runs are part of the project's fixed set and must stay as they are. The
generator writes them again byte for byte as at 97fe555, and still checks
that no job of either run counts as a job error. That left thirteen runs for
twelve places, so one of the twelve older runs had to leave ``design.json``
for the sign-off extra bench and ``make sim``, with its vectors unchanged.

The extra bench counts for coverage and mutants but not at a release. So for
each of the twelve we ran the function sign-off (design, bench, coverage and
mutants, 8 threads) with the other eleven and ``prefetch`` in
``design.json`` and that run beside ``second_copy`` and ``length_hold`` in
the extra bench. One more run had the twelve of 6069870 and no ``prefetch``.
Every configuration passed the design and bench checks. With all benches
together each one reached 831 of 831 lines and 309 of 327 branches, and
caught 29 of 30 mutants drawn over all modules, with 2 more proved
equivalent, and 20 of 20 in control logic. The table gives what the design's
own bench caught alone, which is what binds at a release. Mutant 25 (bit 13
of bank 3's second copy) falls to ``second_copy`` and mutant 107 (the
``SLOT_LENGTH`` load) to ``length_hold`` in every row, and ``e2_write``
survives in every row. The last column names the other mutants that only the
run in the extra bench caught.

.. list-table::
   :header-rows: 1

   * - Out of ``design.json``
     - Lines alone
     - Branches alone
     - Mutants alone
     - Control alone
     - Caught only by the moved run
   * - none (6069870's twelve)
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``odd_offset``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``saturation``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``s768``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``contention``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``slot_length``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``long_slot``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``reset_core``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``reset_axi``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``workload``
     - 100%
     - 94.5%
     - 28 of 30
     - 19 of 20
     -
   * - ``west_gaps``
     - 99.8%
     - 93.9%
     - 28 of 30
     - 18 of 20
     - 98, the count of slot mark errors
   * - ``late``
     - 99.8%
     - 93.3%
     - 27 of 30
     - 17 of 20
     - 1, bit 1 of the input's drop limit; 90, the count of discarded
       user-slots; 96, the job receiver's queued flag
   * - ``registers``
     - 99.6%
     - 93.6%
     - 27 of 30
     - 17 of 20
     - 9, the read error flag; 100, the held write data; 103, the job
       receiver's overrun flag

Nine runs cost nothing at a release. Since the twelve of ``design.json`` also
run on the netlists in sign-off's gate-level check, we took the one whose
function has least to do with a netlist. ``workload`` gives the activity for
power. ``reset_core`` and ``reset_axi`` check the resets, which the gate-level
runs apply from random starts. ``slot_length`` disables the unit and enables
it again with another S, ``long_slot`` runs the longest slot, and ``s768`` and
``contention`` load the SRAM ports and the bank arbitration. That leaves
``saturation`` and ``odd_offset``, which check the arithmetic of the banks and
lanes, and the ``rtl`` check proves that arithmetic on the final netlist.
``odd_offset`` has the same S, register accesses and start as ``saturation``,
byte for byte, and differs in its jobs, west words and east words alone. On a
netlist it would repeat ``saturation``'s reset and alignment, so we moved
``odd_offset``. It runs in the extra bench of all three sign-off
configurations, in ``make sim`` after the twelve and in ``make eco-bench``.
In the extra bench its top is ``icu_tb``, so the east port's idle check does
not watch it there, while ``make sim`` runs it under ``icu_bench``.

The function sign-off of the committed configuration gave the ``odd_offset``
row again, with all 12 runs of the bench check passing. On the ECO revisions
it gave the same figures with ``odd_offset`` in the extra bench as with the
twelve of 6069870 in their copies of ``design.json``. ``eco_a`` reached 862 of
862 lines and 321 of 339 branches, ``eco_ab`` 881 of 881 and 329 of 347, and
each caught 29 of 30 mutants with 2 proved equivalent and 19 of 20 in control
logic, where ``refused_count`` survives with either list. The design's own
bench alone gave 99.8% of lines, 94.1% and 94.2% of branches, 28 of 30 and 18
of 20 with either list. ``make sim THREADS=8`` passed all 13 runs in 11.5 s, with
``odd_offset`` in 0.26 s. ``make eco-bench THREADS=8`` passed every run on
``eco_a`` and ``eco_ab`` at 3 and 5 lanes, ``odd_offset`` among them.
``python3 -m pytest -q tests/test_model.py`` passed 18 tests.
