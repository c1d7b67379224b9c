Spare clusters in the base, and their flops' clock
===================================================

The first placement with spare clusters (``flow/spares.tcl``, grid of 200 um
in the middle third and 400 um elsewhere) gave 60 clusters and 1,080 cells,
with six grid points dropped in the job memory stack. The placement check
passed once three faults of its own were mended: the scan enable reaches a
spare through a tree of buffers and inverter pairs, the keep-out of the job
memory stack must cover the channels between its memories, and cells between
those memories or in the gaps between the north banks stand where no cluster
may, so they are reported apart. Setup after routing was +1.05 ns in the
flow, and the base's sign-off on that layout passed every check but
``record``, equivalence included (the spare flops are registers that the RTL
lacks; sign-off compared them in functional mode with no setting).

Routed ``aclk`` alignment
-------------------------

The first routed base stopped in the ``aclk`` alignment: a buffer could not go
in after a dont_touch alignment cell, and once it could, the routed gap swung
between -55 and +48 ps, since one buffer moves it about 95 ps and the band was
40 ps. The insertion now lifts the driver's dont_touch for itself, the cell
removed is the one that leaves the smallest gap, and the band is 50 ps, half
a step. The routed gap then ended at 37 to 48 ps in every build.

Spare flops' clock
------------------

The tree builder put most clusters' two spare flops on a leaf of their own.
On the routed layout those flops arrived up to 170 ps before the median of
the other ``clk`` registers outside the banks, and 9 to 18 of them before every
one of those registers, so the own clock check, which holds every spare
``clk`` flop in the nominal band as an ECO flop must be, failed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spare flops outside the band (slow, fast)
     - Why
   * - None
     - 9, 9 (early by up to 41 ps)
     - spare-only leaves carry little load
   * - One ``buf_2`` in front of every spare-only leaf, after the tree
     - 13, 24 (both sides, 2.937 to 3.318 ns against 2.971 to 3.305)
     - one fixed step for leaves that were early by different amounts
   * - Spare flops moved onto the nearest loaded leaf with room, empty tree
       cells removed
     - 37 in all; the band itself stretched to 4.17 ns
     - the long clock wires to the fixed spares made those leaves late
   * - Buffers one at a time after the tree, on estimated wires, to within
       half a step of the median
     - 19, 19 (early, 2.87 to 2.94 ns)
     - routing moved the spare-only leaves about 0.25 ns against the estimate
   * - The same on the routed, extracted layout (``flow/spare_clock.tcl``),
       rerouting after each round, any leaf's spare flops
     - 0, 0
     -

The routed step added 99 buffers in three rounds (56, 37 and 6 leaves) and
left every spare ``clk`` flop inside the band at both corners.

ECO B on the spares
-------------------

The metal-only script (``flow/eco_spares.tcl``) needed four layouts of the
base to close ECO B. ECO B's slave decode lies with the register file in the
gap between the north banks, where no cluster may stand, and the mapped logic
needs 31 ``nand2``, 25 ``nor2`` and 12 ``o21ai`` at two, two and one a cluster.

.. list-table::
   :header-rows: 1

   * - Base
     - Metal-only result
   * - Grid alone, reach 600 um
     - stopped: no free ``o21ai`` within 600 um of (2,138, 1,616) um
   * - One row of seven clusters above the stack, reach 1,000 um
     - stopped: no free ``nor2`` within 1,000 um of the decode at (2,212, 2,029) um
   * - The same, reach 1,400 um, spare buffers on long nets
     - routed; setup -0.720 ns from ``u_regs.request_write`` to a spare flop,
       whose path crossed eight clusters with up to 196 fF on ``nand2_1``
   * - The same, with moves and swaps that shorten the nets
     - setup -0.339 ns, and five pins over the slew limit (2.68 ns)
   * - Two rows of six clusters above the stack
     - setup +0.206 ns, hold +0.062 ns, slew and load clean, frozen clean
