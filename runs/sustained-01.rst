Sustained load at 3, 4 and 5 lanes
==================================

The interface promises that sixteen jobs a slot complete in time at 3, 4 and
5 lanes when each job arrives at most half a slot after its slot ends. We ran
``make sustained`` on commit 0db5323 with the new testbench, generator and
bench make include in the working tree. For each lane count the target built
the testbench against a copy of ``rtl/icu.sv`` with only the LANES default
changed, then ran the committed ``workload`` (S = 256) and the generated
``sustained`` vectors (S = 2560, three checked slots and one more). In
``sustained`` the sixteen jobs of each slot end in the fifteen chips just
before the half-slot limit, so all lanes start together.

Results
-------

Every run ended in ``BENCH PASS`` and the target exited with 0.

.. list-table::
   :header-rows: 1

   * - LANES
     - workload users_per_slot
     - workload latency_error_cycles
     - sustained users_per_slot
     - sustained latency_error_cycles
     - Lane use in sustained
   * - 3
     - 16
     - 0
     - 16
     - 0
     - 88.9%
   * - 4
     - 16
     - 0
     - 16
     - 0
     - 100.0%
   * - 5
     - 16
     - 0
     - 16
     - 0
     - 80.0%

The lane use is the mean number of busy lanes in the ``STATUS`` samples that
had any lane busy, over the most lanes seen busy at once. Sixteen jobs on L
lanes take ceil(16 / L) rounds, so the use to expect is 16 / (L x ceil(16 / L)),
and all three lane counts show exactly that. The lanes therefore stayed busy
from the first job of a slot to its last. The report of the 3-lane run reads::

    run sustained: 15432 east words checked, 15432 samples timed, 0 late words seen applied, 0 dropped, 0 either
    slot 0: 16 user-slots sent, 16 cancelled in every word, USERSLOTS.CLEAN rose by 16
    slot 1: 16 user-slots sent, 16 cancelled in every word, USERSLOTS.CLEAN rose by 16
    slot 2: 16 user-slots sent, 16 cancelled in every word, USERSLOTS.CLEAN rose by 16
    slot 0: lanes busy in 48 of 56 STATUS samples, 2.67 lanes on average over those, at most 3
    slot 1: lanes busy in 48 of 56 STATUS samples, 2.67 lanes on average over those, at most 3
    slot 2: lanes busy in 48 of 56 STATUS samples, 2.67 lanes on average over those, at most 3
    lane use 88.9% of 3 lanes over 144 samples with a lane busy
    FIGURE users_per_slot 16
    FIGURE latency_error_cycles 0

At three lanes the samples (every 643 cycles) show the lanes busy for about
30,900 cycles a slot, close to six rounds of 2(S + 4) + 20 = 5,148 cycles.
From the first job to the ``USERSLOTS`` record eight chips before the readout
there are about 36,000 cycles, so three lanes keep about 5,000 cycles
(180 chips) in hand at S = 2560.

Run times
---------

The machine was busy with other work, so the times vary by about a third
from one run to the next.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Verilator build, each lane count
     - 10.3 to 12.4 s
   * - Generating the S = 2560 vectors
     - 10.2 to 15.0 s
   * - ``workload`` run, each lane count
     - 0.39 to 0.81 s
   * - ``sustained`` run (359,708 cycles), each lane count
     - 2.5 to 7.0 s
   * - ``make sustained`` with builds and vectors
     - 53 to 65 s
   * - ``make sustained`` with nothing to rebuild
     - 15 s

The larger vector tables leave the eleven committed runs as fast as before.
Over eleven alternating passes on the same machine the runs took 3.1 to 5.3 s
of CPU together with the old testbench and 3.1 to 5.1 s with the new one.
``make sim`` took 3.3 to 4.8 s for the eleven runs, and the sign-off bench
check passed all 15 items in 17 s.

Other checks
------------

To see that the target can fail, the S = 2560 vectors were also run against a
2-lane copy, which is below the supported range. All east words still matched,
because a lane writes far faster than the readout moves, but ``USERSLOTS`` fell
short of the expected count in every slot. The run reported
``FIGURE users_per_slot 13`` and ``BENCH FAIL``, and the target failed::

    mismatch: cycle 143450: read of 0x018: expected 0x00000010 under mask 0xffffffff, seen 0x0000000d

So at S = 2560 the count of completed user-slots before the readout binds
first, not the drop limit.

The same generator at S = 256 (three checked slots, jobs again at the limit)
passed at 3, 4 and 5 lanes with 16 users a slot, no latency error and a lane
use of 89.1%, 97.5% and 80.0%. This was run by hand and is not part of the
target. The team's simulator gave the same figures for that run at four lanes.

Not checked
-----------

Only one seed of the sustained vectors was run. The committed ``workload`` has
no ``STATUS`` samples, so its lane use is not reported. The lane counts were
set in copies of the top, and no netlist was simulated.
