First whole sign-off of the ICU
===============================

The routed layout of ``runs/route-01.rst`` (the fourth route, rebuilt
identically from a clean clone of commit ``a1492fd``) went into one whole
sign-off run at 00:30::

   signoff run signoff/icu.toml -j 8 --out build/signoff/full1

The only change to the configuration that the layout needed was the entry
for the two constant response bits, ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, which a structure run on the placed netlist had shown.
Supplies are fed over every TopMetal1 strap of the block, as the drop check
does by default, since the chip top's TopMetal2 grid is not drawn yet.

The run had not finished when this record was written, at 04:05. Every tool
had ended except two of the six tiles of the kit's extra DRC rules, which had
then run for 3 h 10 min each on the 9.1 mm2 die with its 1.2 million fill
cells; the main DRC rules and the other four extra tiles had finished. The
command writes its verdicts only at the end, so no verdict of this run was
read. What the finished tools' own logs show:

* ``ir``: worst static drop 1.42 mV (0.12%) on VDD and 1.82 mV (0.15%) on
  VSS at the typical corner, at the workload's power.
* ``antenna``: ``Found 0 net violations``, ``Found 0 pin violations``.
* ``routing``: the checker's ``violations.txt`` is empty; the markers that
  two tiles report lie on tile edges, which the check leaves out.
* ``grid``: ``All shapes on net VDD are connected`` (and VSS).

The timing checks had been run on the same layout just before
(``--only slack,electrical,clocks``, ``build/signoff/route4-timing``): slack
39 of 39, electrical 19 of 19 and clocks 16 of 16 items passed, with setup
+1.072 ns and hold +0.067 ns at the worst mode and corner.

Before the routed layout, these checks were run on their own and passed:
``gatesim`` (every run on the synthesized and the placed netlist from three
random starts and all ones), ``equiv`` and ``rtl`` on the placed netlist (9 of
24,435 compare points rest on random cycles), ``structure`` after the entry
above, ``crossings``, ``size`` (31,283 of the 64,000 cells allowed), and
``coverage`` (lines 100%, branches 98.4%).

Not yet known: the verdicts of drc, lvs, power, placement, macros and the
project checks of this layout, and ``record``, which needs a whole run with
``--record`` to write ``runs/signoff.csv``. The next whole run should leave
out the kit's extra rules, as a release run of a block of over 10,000 cells
does (``[decks] extra_rules = false``), and run them once in a run of their
own, with the fill kept to what the density rules need, since the fill cells
drive the deck's time.
