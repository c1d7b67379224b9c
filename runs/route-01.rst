First routing of the ICU
========================

The clocked design was routed on Metal2 to Metal5 with the layer adjustments
of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and the tracks on the cells'
grid. The global route step repairs slew, load and timing on its own wires
and puts diodes on the nets that break the antenna rules. The detailed route
repairs the antennas that remain, and the flow's fill step then fills the
rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since decap cells
break M1.b. The final step writes the database, DEF, netlist and parasitics, and
KLayout merges the cells' and the SRAMs' GDS into ``build/icu/final/icu.gds``.
Run::

   make route route-report picture THREADS=8
   signoff run signoff/icu.toml --only slack,electrical,clocks -j 8 --out build/signoff/route4-timing

From the tree to the GDS took under three minutes, and the detailed route
itself 9 s. Four layouts were routed. The first two showed the scan enable's
slew, an inverter's load and the hold of the scan chain inputs at sign-off,
and the third tried a shift hold margin of 0.3 ns, which put 5,609 cells on
8,444 shift paths and was dropped. The causes and fixes are in the record of
the clock tree. The figures below are those of the fourth.

Global route, after its repairs (``5_1_grt.log``)::

   [INFO RSZ-0038] Inserted 135 buffers in 135 nets.
   [INFO RSZ-0046] Found 653 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1007 hold buffers.
   [INFO GRT-9010] 685 gcell edges exceed the adjusted capacity by 944 tracks; all have free tracks.
   [INFO GRT-0015] Inserted 35 diodes.

No gcell edge is over its real capacity, so there is no overflow. The
global route's estimate gave +1.49 ns of setup slack, and the repairs held
hold at the 0.1 ns margin, so detailed routing went ahead.

Detailed route and fill (``5_2_route.log``, ``5_3_fillcell.log``)::

   [INFO GRT-0012] Found 363 antenna violations.
   [INFO GRT-0302] Inserted 363 jumpers for 363 nets.
   [INFO GRT-0015] Inserted 17 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 4476290 um.
   Total number of vias = 344986.
   [INFO DPL-0001] Placed 1246251 filler instances.

Wire by layer: Metal2 0.67 m, Metal3 1.37 m, Metal4 0.96 m, Metal5 1.48 m, and
nothing above Metal5.

After routing, on the flow's own extraction (``6_final_paths``)::

   path: SRAM read            slow max slack   1.459 ns
   path: lane to bank address slow max slack   2.432 ns
   path: write pins hold      slow min slack   0.162 ns
   path: write pins hold      fast min slack   0.076 ns
   path: job SRAM pins hold   fast min slack   0.079 ns
   hold: fast, 14 of 1488 SRAM input pins under the margin of 0.1 ns

Sign-off's timing, with its own extraction (maximum RC at the slow corner,
minimum at the fast one), on the same layout::

   PASS  electrical   19 of 19 items passed, 412 s
   PASS  slack        39 of 39 items passed, 412 s
   PASS  clocks       16 of 16 items passed, 600 s
   figures: period_ns=9.3 setup_slack_ns=1.0721 hold_slack_ns=0.066708

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Fourth route
   * - Setup slack at sign-off, worst mode and corner (ns)
     - +1.32
     - +1.07
   * - Hold slack at sign-off, functional mode (ns)
     - +0.062
     - +0.067
   * - Hold slack at sign-off, shift mode (ns)
     - -0.479
     - +0.067
   * - Electrical items failed at sign-off
     - 4
     - 0
   * - Router violations
     - 0
     - 0
   * - Cells with macros, without fill
     - 46,419
     - 45,903
   * - Design area (um2)
     - 4,238,332
     - 4,233,671

Setup at sign-off fell by 0.24 ns from the first layout to the fourth, whose
placement was redone with the 10% slew and load margins, and the worst path
still has 1.07 ns to spare. Which of the changes took the 0.24 ns was not
looked into. The 1.2 million fill cells make the DEF 153 MB and the GDS 136 MB. Hold at
the fast corner is the thinnest figure: the routing took up to 0.04 ns of the
0.1 ns margin at 14 SRAM input pins. The typical corner and the drop are
judged only by sign-off, and the flow's own drop figures (0.62% on VDD and
0.72% on VSS, fed over every TopMetal1 strap) are no better than that
assumption.
