Second whole sign-off run
=========================

The first whole run (``runs/signoff-01.rst``) never ended, because two tiles
of the kit's extra DRC rules ran for more than five hours on the 9.1 mm2 die
with its 1.2 million fill cells. For this run the configuration leaves the
extra rules out (``[decks] extra_rules = false``), as a release run of a block
of over 10,000 cells does. Nothing else changed. The layout was rebuilt from
a clean work tree of commit ``3ca3b58`` into an empty build folder, and came
out identical to the routed layout of ``runs/route-01.rst`` (same DEF and
netlist digests). Run::

   make route own-checks THREADS=8
   signoff run signoff/icu.toml -j 8 --record --out build/signoff/full2

The own checks (scan shift through all 16 chains, four-state reset, latencies,
layout figures) passed first. The command took 32 minutes. Every check passed
on the design; the two failures are the pending rows of the first run, which
name checks that no longer fail::

   FAIL  drc          3 of 4 items passed, 1922 s
           fail pending/*: nothing fails under the pending row icu:drc: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row icu:record: remove the row
   SIGNOFF FAIL icu (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

The DRC deck ran 590 rules with no marker, and the GDS matched the database
in every cell and wire. The run wrote ``runs/signoff.csv`` for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, slow corner (ns)
     - +1.072
   * - Hold slack, worst mode and corner (fast) (ns)
     - +0.067
   * - Clock slew at the registers, typical corner (ps)
     - 64
   * - Power, workload run, typical corner (mW)
     - 50.7
   * - Static drop, VDD and VSS (%)
     - 0.118 and 0.152
   * - DRC markers, main rules
     - 0
   * - LVS items
     - 11 of 11
   * - Mutants caught, all and control (%)
     - 96.7 and 100
   * - Coverage, lines and branches (%)
     - 100 and 98.4

What this run did not check: the kit's extra DRC rules (wells from NW.a on,
latch-up), and the density rules, since the block carries no metal fill and
leaves fill to the chip top. The extra rules need a run of their own of more
than five hours at this die size, which has not been made. The drop figure is
fed over every TopMetal1 strap, since the top's TopMetal2 grid is not known.
``rtl`` rests 9 of 24,435 compare points on random cycles, and ``lvs`` takes
the SRAMs as the kit's black boxes.

Next: the pending rows are removed. The reset and clock-skew changes that
follow this run change the RTL and constraints, so the next whole run is on a
new layout.
