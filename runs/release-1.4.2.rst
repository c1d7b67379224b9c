Release 1.4.2
=============

Release 1.4.2 is the design of commit ``571296d`` with its records: the
release commit ``9444c5d`` adds the ``runs/signoff.csv`` that ``571296d``'s
clean build wrote, with the layout picture, clock tree map and spare map of
that layout. It keeps release 1.4.1's RTL, netlist, placement, pins,
outline, macros, spare clusters, ECO patches and ``clk`` tree, and changes
two steps behind the tree (``relayout-03``; specification, Clock
distribution and Hold cells by cause): u_regs' length gate, the capture gate
of the ``slot_length`` crossings, takes its clock two tree stages higher,
and the repair on the global routes pads hold to the routed repair's margin
of 0.05 ns. The clock targets count the length gate's registers as a group
of their own. The pending rows of the ``aclk`` crossings and of the cause
"other" are gone, so the hold count passes without them.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once from a clean
checkout of ``571296d`` into an empty build folder and passed in
92 min 1 s::

   SIGNOFF PASS icu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS icu_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record
   eco bench: 0 failed
   eco sustained: 0 failures

Every own check passed on each revision, the power targets, clock targets
and hold count among them, with the two misses that ``tb/pending`` lists:
the ``clk`` wire and the clock tree group. Its base and ``eco_ab`` DEFs and
synthesized netlists equal those of the trial layout H3 byte for byte, and
``strmcmp`` found no difference between their GDS files.

Sign-off's figures (setup and hold at the worst corner and mode):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup
     - Hold
     - Power
     - Static IR drop
     - Clock slew, worst
     - ``clk`` port registers from their mean, slow
     - Disturbance
   * - base
     - +1.3921 ns
     - +0.0457 ns
     - 32.601 mW
     - 0.097% (1.168 mV)
     - 110.0 ps
     - 0.312 ns (at most 0.5)
     -
   * - ``eco_a``
     - +1.0693 ns
     - +0.0457 ns
     - 32.662 mW
     - 0.098% (1.174 mV)
     - 110.0 ps
     - 0.312 ns
     - 16
   * - ``eco_ab``
     - +0.6940 ns
     - +0.0457 ns
     - 32.669 mW
     - 0.098% (1.174 mV)
     - 110.0 ps
     - 0.313 ns
     - 0, metal only

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - base
     - ``eco_a``
     - ``eco_ab``
     - Release 1.4.1 base
   * - Workload power (``make power-targets``)
     - 33.5 mW
     - 32.60 mW
     - 32.66 mW
     - 32.67 mW
     - 33.06 mW
   * - Clock tree group
     - 6.2 mW (listed at 6.90)
     - 6.27 mW
     - 6.28 mW
     - 6.29 mW
     - 6.71 mW
   * - ``clk`` wire
     - 200 mm (listed at 285.5)
     - 272.4 mm
     - 272.5 mm
     - 272.5 mm
     - 273.1 mm
   * - Mean arrival, spread of the nominal registers
     - 2.4 ns, 150 ps
     - 1.962 ns, 137.1 ps
     - 1.962 ns, 136.5 ps
     - 1.965 ns, 139.1 ps
     - 1.979 ns, 132.3 ps
   * - Capture gate registers (``slot_length``), slow corner
     -
     - 1.541 to 1.545 ns
     - 1.541 to 1.544 ns
     - 1.546 to 1.548 ns
     - among the nominal registers
   * - Clock slew, typical corner
     - 130 ps
     - 112.2 ps
     - 112.2 ps
     - 112.2 ps
     - 112.7 ps
   * - Hold cells; ``aclk`` domain; other
     - 17 (12 on ``eco_ab``); 16
     - 714; 8; 0
     - 731; 8; 0
     - 731; 8; 0
     - 856; 18; 17
   * - Placed cells, fill and SRAMs aside
     - plan 43,700
     - 43,266
     - 43,336
     - 43,336
     - 43,477
   * - ``aclk`` beside ``clk`` at the port registers, slow and fast
     - 100 ps
     - 23.9, -48.8 ps
     - 24.1, -48.7 ps
     - 20.4, -50.3 ps
     - 33.2, 43.7 ps

Hold cells by cause on the base (``eco_a`` and ``eco_ab`` differ in
``scan nominal to bank``, 3, and ``port registers and ports``, 200): nominal
to nominal 0, into bank registers 282, bank to nominal 0, bank SRAM inputs
18, job SRAM inputs 111, scan nominal to nominal 43, scan nominal to bank 0,
scan bank to nominal 0, scan bank to bank 4, scan other 62, port registers
and ports 186, ``aclk`` domain 8, other 0. The ``aclk`` cells are on
``core_error``, ``core_rdata[0]``, ``counter_clear``, ``enable``, two on
``acknowledge``, and two on ``slot_length[2]`` and ``slot_length[6]``.

The metal-only change of ``eco_ab`` put spare delay cells in front of four
endpoints (``core_rdata[2]``, ``core_rdata[3]``, ``core_error`` and a spare
flip-flop), which its added gates reach from ``aclk`` with under 0.3 ns of
estimated hold slack; the one at ``core_rdata[3]`` sets ``eco_ab``'s worst
setup. It uses 116 spares (111 in release 1.4.1).

Weak points
-----------

* Sign-off's worst hold is +0.046 ns on every revision, where release
  1.4.1 had +0.079 ns on the base: the repair on the global routes leaves
  the SRAM inputs to the routed repair's margin of 0.05 ns, and sign-off
  reads ``u_input.io_read_row[9]`` into bank 1's SRAM a few picoseconds
  under it.
* The ``slot_length`` registers launch 0.42 ns before the nominal mean at the
  slow corner; their paths into ``u_input.slot_errors[11]`` and
  ``u_scheduler.userslots_dropped[2]`` keep +0.061 and +0.063 ns of hold
  slack at sign-off.
* ``eco_ab``'s worst setup fell from +1.133 ns to +0.694 ns on one spare
  delay cell; its bound is release 1.2's +0.552 ns.
* The counts still move with small changes: the first try of the capture
  gate (a lead of 0.15 ns) went a stage further, onto a net 0.56 mm away,
  and took the cause "other" back to 19 and the balance to 293 buffers
  (``relayout-03``, H2).

Release runs, views and extra rules
-----------------------------------

``signoff run --release`` ran on each configuration in the clean build's
folder at the release commit ``9444c5d``, one after the other, from 01:44 to
02:48::

   SIGNOFF PASS icu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS icu_eco_a: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS icu_eco_ab: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` ran in the same folder and wrote the views of the base,
``eco_a`` and ``eco_ab``; each passed the corner order check (fast < typical
< slow in all 376 tables). Its model sessions read the constraints without
the ports' driving cells, and printed a worst hold slack of -0.01 ns at the
fast corner on the base and 0.00 ns on the ECO revisions. A separate
session on the base's routed database and hand-off SPEF, with the functional
constraints less their driving cells, read its worst hold path at -0.035 ns,
from the input port ``job_data[63]`` into ``u_job_rx.job_data_q[63]`` with an
ideal edge at the port; the two figures were not reconciled. Sign-off, with
the driving cells, reads +0.046 ns.

The kit's extra DRC rules ran on copies of the base's and ``eco_ab``'s final
folders from the trial layout H3, which equal the clean build's, with no
marker (``drc-extra-12``). CI (``.ci/run`` with an empty HOME, under
``env -i`` with the machine's PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE)
passed on ``571296d`` in 11 min 20 s, 13 steps, 0 failed.

Not run: ``make sustained``, since the RTL is release 1.4's; the density
rules (no metal fill); the drop with the chip top's supply grid.
