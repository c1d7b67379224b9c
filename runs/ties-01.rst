Shared tie cells on the SRAM pins
=================================

Release 1.0 placed 3,741 tie cells that each held one tied SRAM pin, beside
about 470 shared ones that the tie step had made. The plan took the cause to
be the grouping: the step sorted an SRAM's tied pins by the macro's origin,
so a group of eight spanned the whole 685 um pin edge, and the repair after
global placement split those nets for their length.

We changed the tie step to group the pins by their own position along the
edge, eight neighbours of one kind to a tie cell placed just outside the
macro, and placed the 1.0 RTL three ways with the rest of the flow as in
``cc1a8c7`` (``make place-report``, 4 threads). The figures are from the
placed DEF and the first global route of ``flow/report_place.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 grouping (``cc1a8c7``)
     - By pin position, repair on those nets
     - By pin position, nets kept whole
   * - Tie cells made by the tie step (on SRAM pins)
     - 1,256 (477)
     - 1,256 (477)
     - 1,256 (477)
   * - Tie cells added by the repair after placement
     - 3,342
     - 3,320
     - 56
   * - Tie cells placed
     - 4,569
     - 4,565
     - 1,301
   * - Placed cells, macros aside
     - 41,818
     - 41,804
     - 38,540
   * - Global route overflow
     - 949 tracks on 510 edges
     - 86 tracks on 73 edges
     - 8 tracks on 8 edges
   * - SRAM read, lane to bank address (ns, slack)
     - +0.780, +3.004
     - +0.761, +2.935
     - +0.763, +2.951

Grouping by position alone changed nothing in the count: the repair split
every shared SRAM tie net again, down to one pin a tie cell. So the length
was not the cause. We probed the repair on the placed database of the
second column, merging the single SRAM ties again in a scratch session and
running the same repair:

* groups of 4 and of 2 neighbours: all split again (2,858 and 1,925 added);
* pairs of pins 2 to 15 um apart with the tie cell 1 um from the pins: all
  1,869 split;
* groups of eight with the tie cell 1 um and 20 um from the pins: all split;
* the same with no slew or load margin, with a loose slew limit, and with
  the repair's settings for keeping tie cells and port buffers: all split.

The shared tie nets of the flops' reset pins, up to 1.07 mm long in the same
placement, were left alone. The repair's rule is thus one tie cell for every
input of a macro, whatever the wire; its own log line is in
``tools/README.rst``. No wire or load limit of the specification asks for it.
The tie nets have no timing arcs, and the eight pins of a group load a tie
cell with about 18 to 29 fF against its 0.3 pF limit.

The tie step now marks the shared SRAM tie nets ``dont_touch``, and a check
in the placement and tree steps (``icu_check_ties``) holds each to at most 8
loads, every pin within 150 um of its tie cell and the tie cell outside the
macro. On the gated design it found 477 such nets, the farthest pin 113.6 um
away, and it stopped on purpose with a reach of 10 um (``make place-check``).
The sign-off ``electrical`` check still judges their fanout and load. This
is a deviation from the plan, which asked the repair to keep its limits on
these nets: the repair itself no longer sees them.

On the gated RTL of release 1.1 the same step gave 1,296 tie cells and
38,909 placed cells at placement, with 99 tracks of overflow on 80 edges.
