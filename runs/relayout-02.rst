Clock tree power, hold cells and placed cells of release 1.4.1
===============================================================

Release 1.4 laid the mended netlist out with release 1.3.1's flow and missed
figures that 1.3.1 had met or listed: the workload's power (33.76 mW on the
base against the project's own 33.5 mW), the clock tree group (7.35 mW
against 6.90 mW in 1.3.1), the ``clk`` wire (288.0 mm against 285.5 mm), the
hold cells on the ``aclk`` crossings (33 against 17) and the placed cells
(43,922 against the plan of 43,700). This record gives the layouts that led
to release 1.4.1. Every layout starts from release 1.4's netlist and
placement, which no change here touches, and was built at 8 threads (4 or 6
where two ran side by side; the flow's results do not depend on it). Each
was judged by the project's clock check and hold count (``make
clock-targets hold-causes``), and most by sign-off's ``power`` and ``slack``
checks run alone (``signoff run ... --only slack,power``). The release's
clean build repeats the chosen one (``runs/release-1.4.1.rst``).

The release 1.4 flow on this machine gave release 1.4's figures again: 1,899
``clk`` and 44 ``aclk`` tree buffers, 288.0 mm, 1,216 hold cells (33 on the
``aclk`` crossings), 33.76 mW with 7.35 mW in the clock tree group.

Why the tree cost more
----------------------

By group (``scripts/power_groups.py``) the clock tree's 7.35 mW were 3.46 mW
in the levels above the leaves, 3.04 mW in the leaf drivers and their nets,
0.48 mW in the 115 balance buffers and 0.36 mW in the spare-leaf buffers.
The tree builder had aimed the leaves at 83.6 ps of slew at the slow corner
(its message LPN-0154: "the libraries' pace"), and 265 of its 1,115 leaves
drove four sinks or fewer; 454 of its 1,943 cells drove a single cell. The
routed layout had 56.1 ps of worst clock slew at the typical corner on the
nominal registers, against the bound of 130 ps. The flip-flops' clock-pin
energy in the kit's tables changes by under 1% between 20 and 170 ps of
input slew, so a slower leaf costs the flip-flops nothing.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against release 1.4's flow
     - ``clk`` buffers
     - ``clk`` wire
     - Hold cells (``aclk``)
     - Power, tree group
     - Outcome
   * - T1
     - leaf slew aim 120 ps (slow corner)
     - 1,694
     - 289.2 mm
     - 1,348 (64)
     - 32.87, 6.51 mW
     - scan nominal to nominal 238 against 141; not kept
   * - T2
     - leaf slew aim 140 ps
     - 1,650
     - 273.0 mm
     - 998 (27)
     - 32.82, 6.50 mW
     - every clock target met, 42,799 placed cells
   * - T3
     - T1 with placement density 0.60 (0.50)
     - 1,701
     - 246 mm on estimated wires (267 for T1)
     - 
     - 
     - stopped at the routed ``aclk`` alignment: ``aclk`` 84.5 ps late, and
       no alignment cell quick enough to take out
   * - T4
     - skew bound 0.2 ns (0.1), tree alone
     - 1,763
     - 
     - 
     - 
     - 281 ps of skew on estimated wires; not routed
   * - A1
     - T2, with a delay cell in front of u_regs' request gate on ``aclk``
     - 1,650
     - 272.2 mm
     - 1,051 (19)
     - 32.66, 6.35 mW
     - the request registers' crossings need fewer cells
   * - A2
     - A1, the repairs at the tree without hold uncertainty from ``aclk`` to
       ``clk``
     - 1,650
     - 272.3 mm
     - 1,024 (20)
     - 32.52, 6.18 mW
     - nominal spread 152.6 ps, over its bound
   * - A3
     - A2, a delay cell behind the leaf of every ``aclk`` register that
       launches into ``clk``
     - 1,650
     - 
     - 1,056 (37)
     - 
     - typical clock slew 137.0 ps at the request registers; not kept
   * - A4
     - A2, the request gate and the two other launching registers (the
       request toggle and ``axi_up``) each behind one delay cell
     - 1,650
     - 272.9 mm
     - 1,060 (19)
     - 32.90, 6.55 mW
     - sign-off setup +0.844 ns, under the own target of +1.137 ns;
       ``eco_a``: port registers 392 against 348
   * - A5
     - A4, the repairs of the shift step and of the global routes also
       without hold uncertainty from ``aclk`` to ``clk``
     - 1,650
     - 273.5 mm
     - 1,036 (26)
     - 
     - the routed repair padded the crossings in ``sg13g2_buf_1`` steps
   * - A6
     - A5, the routed repair padding only the ends under its margin, and
       aiming setup at 1.8 ns
     - 1,650
     - 273.5 mm
     - 810 (6)
     - 
     - sign-off hold -0.094 ns on 17 ``aclk`` crossings and -0.132 ns at
       ``scan_out[0]`` in shift; not kept
   * - A7
     - A4, the routed repair padding only the ends under its margin
     - 1,650
     - 272.9 mm
     - 840 (19)
     - 
     - sign-off setup +0.844 ns, hold +0.074 ns
   * - F1
     - A4 without A2's change, the routed repair aiming setup at 1.8 ns
     - 1,650
     - 272.6 mm
     - 1,031 (19)
     - 32.81, 6.47 mW
     - sign-off setup +1.340 ns, hold +0.092 ns; ``eco_a`` 43,750 placed
       cells
   * - F2
     - F1, the routed repairs of the base and of the ECOs padding only the
       ends under their margin
     - 1,650
     - 272.6 mm
     - 860 (19)
     - 32.80 mW
     - sign-off setup +1.345 ns, hold +0.061 ns; but chain 7 ended on
       ``u_core_reset``'s first stage, which the floorplan check refuses
   * - F3
     - F2, a first stage that the scan sort put last swapped with the flop
       before it
     - 1,650
     - 273.1 mm
     - 856 (18)
     - 33.06, 6.71 mW
     - the release's layout (``runs/release-1.4.1.rst``); the cause "other"
       at 17 against 16

T1 and T2 differ in the leaf aim alone, yet their hold cells differ by 350:
the tree's new arrivals move every hold repair after it, and neither count
is a trend. T2's aim keeps the typical slew at the nominal registers under
about 95 ps, so 140 ps was kept and not tuned further. A2's and A4's
figures of the tree group (6.18 and 6.55 mW) differ by the routed balance
and the repairs alone: 140 and 156 balance buffers, and the cells that
routing and repair put on the ``clk`` nets.

``aclk`` crossings
------------------

In release 1.4 the 33 cells sat on 27 paths from u_regs' request registers,
request toggle and ``axi_up`` into ``clk`` registers of u_regs. At the fast
corner the ``aclk`` registers arrived at 0.80 to 0.81 ns and the capture
flip-flops at 0.86 to 0.90 ns, and every such path carries 0.35 ns of hold
uncertainty. Without their cells the ``slot_length`` paths lacked up to
0.09 ns and ``acknowledge`` 0.26 ns on the routed wires. Three attempts:

* **Launch later (A1, A4).** The request registers load from ``aclk``
  registers straight, with 0.23 ns or more of hold slack at the fast corner.
  One ``sg13g2_dlygate4sd1_1`` in front of the request gate moved them about
  0.11 ns later; the paths that load them kept 0.13 ns or more. The count
  fell from 27 (T2) to 19, and stays there on ``eco_a`` and 18 or 19 on
  ``eco_ab``. The sum of the two hops' margins, about 0.2 ns at sign-off,
  is less than the two hold margins and sign-off's reading need, so the
  ``slot_length`` paths keep one cell each. Kept.
* **Crossings left to the routed repair (A2, A5).** Routing moves ``aclk``
  35 to 131 ps against ``clk``, and the routed alignment sets it again, so
  the repairs before routing were run without the inter-clock hold
  uncertainty and the routed repair, after the alignment, padded the
  crossings. It padded them in ``sg13g2_buf_1`` steps, two to four cells a
  path: 26 cells. Not kept.
* **Routed repair to the margin alone (A6).** With the routed repair padding
  only ends under 0.05 ns, the crossings took 6 cells, but sign-off read 17
  of them 0.07 to 0.09 ns short of hold, and ``scan_out[0]`` 0.13 ns short
  in shift: sign-off reads these paths about 0.17 ns shorter than the flow's
  extraction, since launch and capture share no clock cell and each clock
  path takes 5% OCV. The crossings keep the margin of the repairs before
  routing. Not kept; F2 keeps the routed repair's change for every other
  path, where sign-off read hold at +0.061 ns.

The cause stays over its bound (18 against 17 on the base and ``eco_a`` and
against 12 on ``eco_ab`` in the release's layout) and stands in
``tb/pending``.

The cause "other" (bound 16) moved between 11 and 17 over these layouts, on
the direct paths from the job port registers ``job_data_q`` into
``u_job_rx.write_data``: one ``sg13g2_buf_1`` each from the repair on the
global routes, where the routed wires leave 0.14 ns or more without it. It
is 17 in the release's layout, and no change was aimed at it.

Setup
-----

A4's worst setup path at sign-off, ``g_lane[1].u_lane.running`` into
``req_valid``, had +0.844 ns, where the flow's extraction read at least
1.418 ns. Its gates ``_27303_`` (``sg13g2_nor2_1``, 133 fF), ``_29056_``
(``sg13g2_nand2_2``, 183 fF) and ``_52260_`` (``sg13g2_nor2_1``, 83 fF)
switch at 1.1 to 1.7 ns of slew, where sign-off's 1.12 times the
capacitance and 5% OCV cost most, and the new tree launches it 0.18 ns after
its capture. The routed repair now aims setup at 1.8 ns on its own
extraction (``ROUTED_SETUP_MARGIN``); it resized 4 to 61 cells, and sign-off
read +1.340 ns (F1), +1.345 ns (F2) and +1.379 ns (F3).

What was not run
----------------

No seed or other settings were drawn. T3 and T4 were not carried on to a
routed layout; the leaf aim was tried at 120 and 140 ps only. Sign-off's
``slack`` check ran on A4, A6, A7, F1 and F2, and its ``power`` check on T1, T2,
A1, A2, A4, F1 and F2, and the whole sign-off on F3 in the release build; the other layouts were judged by the project's checks
alone. The ECO revisions were built on A4, F1 and F2.
