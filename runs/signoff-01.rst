First whole sign-off of the ICU
===============================

The routed layout of ``runs/route-01.rst`` (the fourth route, rebuilt
identically from a clean clone of commit ``a1492fd``) went into one whole
sign-off run at 00:30::

   signoff run signoff/icu.toml -j 8 --out build/signoff/full1 > build/signoff-full1.log

The only change to the configuration that the layout needed was the entry
for the two constant response bits, ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, which a structure run on the placed netlist had shown.
Supplies are fed over every TopMetal1 strap of the block, as the drop check
does by default, since the chip top's TopMetal2 grid is not drawn yet. No
SRAM pin needed a ``[[timing.macro_pin]]`` entry.

The command prints each check's verdict as the check ends. By 06:20 every
check but ``drc`` and the project checks after it had ended, all passed::

   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  gatesim      24 of 24 items passed, 261 s
   PASS  antenna      1 of 1 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  placement    3 of 3 items passed, 425 s
   PASS  crossings    4 of 4 items passed, 651 s
   PASS  power        4 of 4 items passed, 663 s
   PASS  grid         7 of 7 items passed, 726 s
   PASS  electrical   19 of 19 items passed, 798 s
   PASS  slack        39 of 39 items passed, 805 s
   PASS  corners      12 of 12 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 919 s
   PASS  macros       11 of 11 items passed, 1176 s
   PASS  constrained  19 of 19 items passed, 1180 s
   PASS  clocks       16 of 16 items passed, 1180 s
   PASS  exceptions   3 of 3 items passed, 1181 s
   PASS  sdc          21 of 21 items passed, 1182 s
   PASS  routing      6 of 6 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1374 s
   PASS  lvs          11 of 11 items passed, 2651 s

``lock``, ``design``, ``size``, ``bench`` and ``coverage`` passed too, and
``frozen`` and ``rebuilt`` had nothing to judge. Notes worth keeping: ``rtl``
rests 9 of 24,435 compare points on random cycles, ``lvs`` takes the SRAMs as
the kit's black boxes, and the extraction's maximum and minimum RC are the
nominal rules' capacitance times 1.12 and 0.88.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, slow corner (ns)
     - +1.072
   * - Hold slack, functional mode, slow, typical and fast (ns)
     - +0.127, +0.121, +0.067
   * - Hold slack, shift mode, fast corner (ns)
     - +0.067
   * - Clock slew at the registers, typical corner (ps)
     - 64
   * - Power at the typical corner (mW)
     - 50.7
   * - Static drop, VDD and VSS (%)
     - 0.12 and 0.15

The slack figures are those of the ``--only slack,electrical,clocks`` run on
the same layout just before (``build/signoff/route4-timing``), since this
run writes its figures only at the end. Power and drop are from the tools'
own logs under ``build/signoff/full1``.

DRC had not ended. The kit's main rules (front end, back end and wells) and
four of the six tiles of its extra rules finished with no marker (M1.b, which
fill cells placed after routing could break, among them). The other two
tiles, with the well rules from NW.a on and the latch-up rules LU.c and
LU.c1, had run for 5 h 28 min each at 06:20 on the 9.1 mm2 die with its 1.2
million fill cells. Their time-out is 12 hours at this patience.

Still open, in ``signoff/pending``: ``drc``, whose verdict is not known, and
``record``, which needs a whole run with ``--record`` to write
``runs/signoff.csv``. The next whole run should leave out the kit's extra
rules, as a release run of a block of over 10,000 cells does
(``[decks] extra_rules = false``), and run them once in a run of their own,
with the fill kept to what the density rules need, since the fill cells drive
the deck's time.
