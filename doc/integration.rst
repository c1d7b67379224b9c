Integration notes
=================

The ICU is delivered as one hardened block, ``icu``, with its GDS, LEF, Liberty
views at the slow, typical and fast corners, the final netlist, SPEF and the
SDC of each mode. This page lists what the chip top must provide and what it
can rely on.

``make handoff`` writes the views of the base revision to
``build/icu/handoff/base``, those of revision ``eco_a`` to
``build/icu/handoff/eco_a`` and those of revision ``eco_ab``, with both ECOs,
to ``build/icu/handoff/eco_ab`` (see Revisions below). Each folder holds ``icu.gds``,
``icu.lef`` (abstract), ``icu.v`` (final netlist), ``icu.def``, ``icu.spef``
(extracted with the platform's nominal rules), ``icu_func.sdc`` and
``icu_shift.sdc``, a Liberty model at each corner (``icu_slow.lib``,
``icu_typ.lib``, ``icu_fast.lib``, each written in a session of its own, from
the functional constraints without their driving cells), ``icu_pins.csv``
(name, direction, layer and centre of every pin) and ``icu_pin_order.csv``.
The models leave out the exceptions on the reset and scan ports, so they are
slightly tight there. ``make handoff`` checks the corner order of the three
models: every clock-to-output delay and clock tree path must fall from the
slow to the typical to the fast model (``scripts/lib_corners.py``), which a
fast model written with the slow corner loaded would fail. On the release
1.3 base the fast model's first clock-to-output value is 1.215 ns against
2.807 ns in the slow one (``in_ready``).

The project's own constraints count the port budgets from the mean clock
arrival at the port registers, through a Tcl procedure of the sign-off command
that chip integration does not have. The hand-off constraints stand alone
instead. They were written by the layout tool from the final database, and each
port delay holds that arrival as a plain number, taken at the slow corner with
the extracted parasitics. ``make handoff`` checks that every port then keeps
the setup and hold slack that the project's constraints give it. The numbers
hold for the slow corner only. At the fast corner the clock reaches the port
registers about 1.5 ns earlier, so hold at the ports should be judged there
with ``icu_fast.lib``, which carries that corner's insertion delay.

Clocks
------

``clk`` (107.52 MHz) and ``aclk`` (53.76 MHz) come from the receiver's
synthesizer. The block's constraints time every path between them as
synchronous, with each rising edge of ``aclk`` on a rising edge of ``clk``. The
top must therefore deliver both clocks to the block's ports with matched
insertion delay: the rising edge of ``aclk`` must arrive within 300 ps of the
``clk`` edge that it coincides with, at every corner and in both modes. The
block's constraints add these 300 ps to the uncertainty of every path between
the two clocks, for setup and for hold, so the block's own figures already
hold at that skew. The AXI4-Lite port's own timing counts from ``aclk`` at the
port.

Port budgets count from the mean arrival of the clock at the block's port
registers, as the limits state: 3.7 ns for the west and east sample streams,
4.7 ns for the job stream and 10.2 ns for AXI4-Lite, both ways. Each port has
its register next to its pin, and the insertion delay of the block's tree is
in its Liberty views.

In scan shift both clock ports are driven by the tester at 25 MHz. ``clk`` and
``aclk`` flip-flops are on separate chains, so the two may be pulsed together.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active low, and may change at any
time. Each is sampled by a two-flop synchronizer inside the block, for
assertion as well as release, so a reset takes effect only while its clock
runs. A pulse of ``rst_n`` that one edge samples is a whole reset of the core.
Every pulse of ``aresetn`` must be sampled low by at least two ``aclk`` edges,
so it must be held low for three ``aclk`` cycles or more. After a pulse that
only one edge samples, an AXI4-Lite request presented in the next cycle can be
accepted and never answered (interface, Resets). The port registers enter
reset one cycle before the rest of the domain (see the interface page).
The top may reset either domain alone. A reset of the AXI4-Lite domain never
disturbs the sample streams, and a reset of the core answers AXI4-Lite accesses
to core registers with SLVERR until it ends (see the interface page).

Streams
-------

The front end must present one word per antenna in every 28-cycle chip period,
on the grid that the first slot mark after enabling fixes: antenna 0 in the
cycle of the chip, antenna 1 in the next. ``in_ready`` is high whenever the
core is out of reset, so the front end needs no back-pressure. The rake must
take every east word in the cycle in which ``out_valid`` is high, because the
east stream has no ready.

Pins and power
--------------

The west sample pins are centred on the west edge and the east sample pins on
the east edge, on Metal3. All other pins are over the gap in the middle of the
north bank row, on Metal2 and Metal4. No pin is on the south edge. The
floorplan script in ``flow/`` places the pins. Their order is committed as
``constraints/icu_pin_order.csv`` (edge, place along the edge from the
south-west corner, layer and name), which the placement check and
``make handoff`` hold the layout to, and ``make pin-order`` writes it afresh
from the placed DEF after a deliberate change.

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``). TopMetal2 over the block is free for the top, which joins the block
from TopMetal2 with vias onto those straps. The block's own static drop budget
is half of the 2% allowed for each rail, leaving the other half to the top's
grid.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects
shift and ``test_mode`` bypasses the reset synchronizers. The chain lengths
are listed with the hand-off views.

Revisions
---------

The base revision is the signed-off frozen design. Revision ``eco_ab`` adds
two functional changes, made as scripted changes of the routed database, so
its outline, pins, pin order, macros and clock tree are those of the base.
Revision ``eco_a`` carries the first of them, the bank arbitration aging,
alone, and is handed off as well from release 1.2 (see Release 1.2 below).
For the chip top the differences between the base and ``eco_ab`` are:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ``eco_ab``
   * - Bank arbitration
     - input and readout first, then the lowest lane
     - a lane refused in four cycles in a row wins next over lanes that are not
       aged, never over input or readout (interface, Bank arbitration aging).
       At the three lanes delivered no lane is ever aged, so the streams are
       unchanged
   * - Register 0x028
     - unmapped, answered SLVERR
     - ``LATE_CANCEL``: sticky late-cancel flag and the first dropped user,
       write one to clear (interface, Registers)
   * - Pins and pin order
     - ``constraints/icu_pin_order.csv``
     - the same, checked by ``make handoff``
   * - Port timing in the views
     - worst setup 1.958 ns (``job_data[19]``), worst hold 0.263 ns
       (``in_slot_start``), slow corner with the SPEF
     - worst setup 1.964 ns (``job_data[19]``), worst hold 0.322 ns
       (``s_axi_rready``), where the ECOs' repairs and rerouting touched the
       paths

The port figures are those that ``make handoff`` measured with the project's
constraints in each folder's ``checks``, on the views of release 1.1 (run
``signoff-09``).

Release 1.1
-----------

Release 1.1 gates the clock of the banks and of every other group of
registers that holds its value in most cycles (specification, Clock gating),
and shares the SRAMs' tie cells. For the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Power on the workload (base, typical corner)
     - 52.0 mW
     - 34.8 mW
   * - Pins, pin order, outline, macros, supply straps
     - as above
     - unchanged; ``make handoff`` checks the pin order
   * - ``clk`` arrival at the port registers, slow corner (mean)
     - 2.80 ns
     - 3.42 ns, with a tree that now balances the gated branches and a buffer in front of the port registers
   * - Port timing in the views (base)
     - worst setup 2.381 ns, worst hold 0.318 ns
     - worst setup 1.958 ns (``job_data[19]``), worst hold 0.263 ns
       (``in_slot_start``)
   * - Test
     - ``scan_en`` shifts every chain
     - ``scan_en`` also opens every clock gate, so shift still clocks every
       flip-flop

The Liberty views of release 1.1 must replace those of 1.0: the clock now
reaches the port registers later, through gates and the buffers in front of
the port registers, and every port's timing arc moves with it. Nothing
changes at the pins.

Release 1.2
-----------

Release 1.2 adds 69 clusters of spare cells to the base layout
(specification, Spare cells) and makes ``eco_ab`` from ``eco_a`` in metal
alone, by rewiring spares that are already placed. For the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Pins, pin order, outline, macros, supply straps
     - as above
     - unchanged
   * - Scan chains of the base
     - one ``aclk`` chain of 151 flip-flops and 15 ``clk`` chains of 424 to
       425
     - one ``aclk`` chain of 155 flip-flops and 15 ``clk`` chains of 433 to
       435, the 138 spare flip-flops included
   * - Revisions handed off
     - the base and ``eco_ab``
     - the base, ``eco_a`` and ``eco_ab``
   * - ``eco_ab`` against ``eco_a``
     - ECO B adds and places cells, so the base layers differ
     - every base layer is the same, and ECO B changes only Metal1 to Metal5
       and the vias between them

The chain figures are those of the placement of release 1.2. The longest
chain of the base is 10 flip-flops longer than in release 1.1, so a full
shift takes 435 cycles. The flip-flops that ECO A adds make a few chains of
``eco_a`` and ``eco_ab`` a little longer. The clock tree and the hold cells
of the base changed, so the Liberty views and the SPEF of release 1.2 replace
those of release 1.1 for every revision.

The chip's stepping takes ``eco_a`` with all layers before ECO B is
approved, so its views are handed off too. All layers below the changed
metal of ``eco_ab`` are those of ``eco_a``, so a chip that has committed
``eco_a``'s base layers can take ECO B as a metal change. The spare cells
add about 1.2 mW by the estimate in the specification.

Release 1.3
-----------

Release 1.3 rebuilds the ``clk`` tree (specification, Clock distribution).
The pins, pin order, outline, macros, supply straps, spare clusters and the
ECO patches stay as in release 1.2. For the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` insertion delay at the nominal registers, slow corner
     - 2.94 to 3.30 ns
     - 1.84 to 1.96 ns
   * - ``clk`` insertion delay at the nominal registers, fast corner
     - 1.28 to 1.40 ns
     - 0.81 to 0.90 ns
   * - ``aclk`` insertion delay at its registers, slow corner
     - 3.22 to 3.24 ns
     - 1.96 to 1.99 ns
   * - Cells from ``clk`` to a register
     - 25 to 35
     - 11 to 16
   * - Scan chains of the base
     - one ``aclk`` chain of 155 flip-flops and 15 ``clk`` chains of 433 to
       435
     - unchanged (the stitch order is the same)

The figures are from the project's clock check on the routed base of each
release (release 1.2's build of ``signoff-11``, release 1.3's development
build of ``a89a474``). The top
sees the block's clocks about 1.2 ns earlier, and the two ports' arrivals
still match within the block's own 100 ps, so the 300 ps that the top may
leave between the ports is unchanged. The Liberty views, the SPEF and the
abstract of release 1.3 replace those of release 1.2 for every revision,
since the tree and the hold cells changed.

Release 1.3.1
-------------

Release 1.3.1 keeps release 1.3's tree and changes three steps behind it
(specification, Hold cells by cause, Scan and Routed balance): the hold
repairs before routing pad only the ends that miss the margin, each ``clk``
scan chain is ordered from the latest clock to the earliest on the built
tree, and the routed balance foretells its buffers' delays from their
routed shifts. The pins, pin order, outline, macros, supply straps, spare
clusters, the ECO patches and the clock ports' timing stay. For the chip
top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.3.1
   * - ``clk`` insertion delay at the nominal registers, slow corner
     - 1.84 to 1.96 ns
     - 1.87 to 2.02 ns
   * - ``clk`` insertion delay at the nominal registers, fast corner
     - 0.81 to 0.90 ns
     - 0.82 to 0.91 ns
   * - ``aclk`` insertion delay at its registers, slow corner
     - 1.96 to 1.99 ns
     - 1.98 to 2.00 ns
   * - Scan chains of the base
     - stitched by location
     - the same flip-flops, lengths and ports; each ``clk`` chain in a new
       order (its bank flip-flops first, then its ``clk`` port registers,
       then the rest), so its first and last flip-flops change

Test patterns of the chip top must be made again from the netlist of
release 1.3.1, since the order of every ``clk`` chain changed; the ``aclk``
chain is unchanged. The chains still shift in at most 435 cycles. The
Liberty views, the SPEF and the abstract of release 1.3.1 replace those of
release 1.3 for every revision, since the hold cells, the balance buffers
and the scan wiring changed. The figures are from the project's clock check
on the routed base of the clean build of release 1.3.1.

Release 1.4
-----------

Release 1.4 mends the lane. A lane now ends its user-slot only once the
DPDCH fetch that it raised at its last change of word has been answered, so
a user-slot can end a few cycles later when a job's decision writes hold
that fetch back. The fetch waits at most 15 cycles behind them, and its
answer comes 2 cycles after the grant (specification, Job memories). Before, the late answer could
spoil every later user-slot of that lane. The layout is made again from the
mended netlist, with three changes in the steps behind the tree: the routed
balance puts no buffer in front of an SRAM clock pin, the nominal
flip-flops of each ``clk`` chain are sorted by clock arrival in windows of
eight (specification, Scan), and ECO A's flip-flops take no spare leaf
that the spare clock step has lifted. The pins, pin order, outline, macros,
supply straps, spare clusters and ECO patches stay. Every ``aresetn`` pulse
must now be sampled by two ``aclk`` edges (see Resets). For the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.1
     - Release 1.4
   * - ``clk`` insertion delay at the nominal registers, slow corner
     - 1.87 to 2.02 ns
     - 1.78 to 1.91 ns
   * - ``clk`` insertion delay at the nominal registers, fast corner
     - 0.82 to 0.91 ns
     - 0.82 to 0.92 ns
   * - ``aclk`` insertion delay at its registers, slow corner
     - 1.98 to 2.00 ns
     - 1.89 to 1.92 ns
   * - Scan chains of the base
     - 15 ``clk`` chains of 433 to 435 flip-flops and one ``aclk`` chain of
       155
     - 15 ``clk`` chains of 433 or 434 flip-flops and one ``aclk`` chain of
       155, on the same ports, stitched again on the new placement, so each
       chain's flip-flops and order change

Test patterns of the chip top must be made again from the netlist of
release 1.4. The chains still shift in at most 435 cycles. The Liberty
views, the SPEF and the abstract of release 1.4 replace those of release
1.3.1 for every revision. The figures are from the project's clock check on
the routed base of the clean build of release 1.4.

Release 1.4.1
-------------

Release 1.4.1 keeps release 1.4's RTL, netlist, placement, pins, pin order,
outline, macros, supply straps, spare clusters and ECO patches, and builds
the ``clk`` tree and the steps behind it again: the tree's leaves aim at a
slower clock edge (140 ps at the slow corner), the ``aclk`` registers of
``u_regs`` that launch into ``clk`` take a delay cell in front of their
clock, and the routed repairs pad only the ends under their hold margin
(specification, Clock distribution). The ports' timing is unchanged in
kind: the port registers keep their alignment, and the port budgets still
count from the mean clock arrival. For the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.4.1
   * - ``clk`` insertion delay at the nominal registers, slow corner
     - 1.78 to 1.91 ns
     - 1.92 to 2.06 ns
   * - ``clk`` insertion delay at the nominal registers, fast corner
     - 0.82 to 0.92 ns
     - 0.85 to 0.95 ns
   * - ``aclk`` insertion delay at its registers, slow corner
     - 1.89 to 1.92 ns
     - 2.03 to 2.28 ns, the 43 registers behind the new delay cells latest
   * - Scan chains of the base
     - 15 ``clk`` chains of 433 or 434 flip-flops and one ``aclk`` chain of
       155
     - the same chains on the same ports, with the ``clk`` chains ordered
       again on the new tree, so their order changes

Test patterns of the chip top must be made again from the netlist of
release 1.4.1. The chains still shift in at most 435 cycles. The Liberty
views, the SPEF and the abstract of release 1.4.1 replace those of release
1.4 for every revision. The figures are from the project's clock check on
the routed base of the clean build of release 1.4.1.

Release 1.4.2
-------------

Release 1.4.2 keeps release 1.4.1's RTL, netlist, placement, pins, pin
order, outline, macros, supply straps, spare clusters, ECO patches and
``clk`` tree. u_regs' length gate takes its clock two tree stages higher, so
the 12 ``slot_length`` registers behind it clock earlier than the nominal
registers, and the repair on the global routes pads hold to 0.05 ns
(specification, Clock distribution and Hold cells by cause). No port
register moves: the port registers keep their alignment, and the port
budgets still count from the mean clock arrival. For the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4.1
     - Release 1.4.2
   * - ``clk`` insertion delay at the nominal registers, slow corner
     - 1.92 to 2.06 ns
     - 1.90 to 2.04 ns
   * - ``clk`` insertion delay at the nominal registers, fast corner
     - 0.85 to 0.95 ns
     - 0.85 to 0.95 ns
   * - ``clk`` insertion delay at the ``slot_length`` registers
     - among the nominal registers
     - 1.54 ns at the slow corner, 0.73 ns at the fast corner
   * - ``aclk`` insertion delay at its registers, slow corner
     - 2.03 to 2.28 ns, the 43 registers behind the delay cells latest
     - the same
   * - Scan chains of the base
     - 15 ``clk`` chains of 433 or 434 flip-flops and one ``aclk`` chain of
       155
     - the same chains on the same ports; 6 of the ``clk`` chains (4 to 9)
       change their order in 3 to 20 places

Test patterns of the chip top must be made again from the netlist of
release 1.4.2. The chains still shift in at most 435 cycles. The Liberty
views, the SPEF and the abstract of release 1.4.2 replace those of release
1.4.1 for every revision. The figures are from the project's clock check on
the routed base of the clean build of release 1.4.2.
