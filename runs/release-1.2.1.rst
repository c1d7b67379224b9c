Release 1.2.1: the ECO compare-point list decided on any machine
==============================================================

Failure
-------

A clean ``make signoff`` of ``de5477e`` on a second machine with the same tool
versions built and signed off the base with release 1.2's figures, then
stopped at ``eco_a``'s compare-point list::

   eco diff: the run left 24391 points undecided
   make: *** [flow/eco.mk:143: build/icu/eco_a/diff/points.txt] Error 1

The equivalence run of the previous and the patched netlist ended as
expected (not equivalent, exit 1), but its diagnosis after the first
difference had decided only 305 of the 24,696 compare points, in 4.4 s of a
1,800 s budget. Three more runs of the step found 303 to 314 points and left
24,382 to 24,393 undecided, on 8 threads and on 1.

Cause
-----

The step took its list from the run's diagnosis, which follows the first
difference that the comparison finds. How many points the diagnosis decides
depends on thread timing, not on the budget. Here, with ``de5477e``'s
netlists, it decided every point on 4 and 8 threads (315 found) but on 1
thread left 24,382 and 24,385 undecided, with 314 and 311 found. The
diagnosis reports no reason and no budget reached, so no setting makes it
finish.

The checker also has a search that sweeps every compare point once and
lists each as differing or open (``search: points``). It ends as
inconclusive (exit 2) with the list as its reason, and it decided all 24,696
points, 315 of them differing, on 1, 2, 4 and 8 threads, with the same list
each time (the same digest of the sorted names in six runs).

Fix
---

``tools/eco_diff.py`` (commit ``4ea316c``) now runs the sweep and takes its
list only when every point is decided:

* the run must end with the sweep's reason alone; the count of points not
  decided must be 0, and every listed point must be one that differs;
* both netlists are simulated on the same random values, as before, and the
  simulation must find exactly the points of the sweep, no more and no fewer
  (before, it had to find as many as the diagnosis counted);
* netlists that are equivalent stop the step, since the patch would change
  nothing.

``make eco_a-diff-check`` and ``make eco_ab-diff-check`` (commit ``7fd6fcb``)
repeat the list on one thread and compare it byte for byte, and must see the
step fail on two bad inputs: the patched netlist given as its own previous
one, and a step budget of 10 that leaves points open. Both ran in the ECO
checks of the clean build below and in CI::

   eco diff: the two netlists are equivalent, so the patch changes nothing
   eco diff: the run left 2310 points undecided, such as ['open g_bank[0].u_bank.u_sram.u_macro.A_ADDR[9]', ...]

The lists are unchanged: 315 points for ``eco_a`` (120 SRAM input pins, 6
clock-gate enables, 189 register inputs, 9 registers added) and 92 for
``eco_ab`` (1 clock-gate enable, 91 register inputs, 5 registers added),
line for line those of release 1.2's build.

The other equivalence job in ``tools/``, of the placed netlist against the
RTL, passes only on a proof (exit 0) and takes nothing from a diagnosis. Its
job from this build's placement ran on 1 and on 8 threads and ended
equivalent both times. The job on the synthesized netlist was not run again.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once from a clean
checkout of ``7fd6fcb`` into an empty build folder and passed in 67 min 24 s::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision. The recorded figures
(``runs/signoff.csv``) are identical to release 1.2's (``signoff-11``): base
setup +1.1371 ns, hold +0.0897 ns, power 34.287 mW; ``eco_a`` +0.5521 ns,
+0.0886 ns, 34.346 mW; ``eco_ab`` +0.5515 ns, +0.0886 ns, 34.356 mW.

The layouts did not change. The final DEF and netlist of each revision are
byte for byte those of ``signoff-11``'s build. The GDS files differ in their
header dates, and ``strmcmp`` compared their geometry (below).
``strmcmp`` found no difference between each revision's GDS and that of
``signoff-11``'s build (exit 0 on the base, ``eco_a`` and ``eco_ab``).

Release 1.2.1 is ``7fd6fcb``. The next commit, ``0feb002``, adds the clock
targets and the hold cells by cause to the project's own checks, and does
not change the layouts.
