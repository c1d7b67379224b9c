Fill with the wide fill cells
=============================

The fill step placed only ``sg13g2_fill_1`` and ``sg13g2_fill_2``. The kit's
``sg13g2_fill_4`` and ``sg13g2_fill_8`` carry no decap either, so the reason
for leaving decap out (rule M1.b) does not apply to them. ``FILL_CELLS`` now
lists the widest first, and the filler placement fills each gap with the
fewest cells. Nothing else in the layout changed: the rebuilt DEF of
``e31cc04`` differs from that of ``b76a0f2`` only in its fill, and its
netlist is the same file byte for byte.

Counts are the fill instances in the final DEF (``grep -c sg13g2_fill``),
and the DRC time is when the ``drc`` check ended in the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fill_1`` and ``fill_2`` (``signoff-05``)
     - Widest first (``signoff-06``)
   * - Fill instances
     - 1,244,925 (13,241 of 1, 1,231,684 of 2)
     - 334,922 (299,904 of 8, 10,291 of 4, 11,486 of 2, 13,241 of 1)
   * - Final DEF
     - 152.4 MB
     - 77.3 MB
   * - Final GDS
     - 135.0 MB
     - 74.3 MB
   * - ``drc`` (590 main rules) ended after
     - 1,706 s
     - 886 s
   * - Main rule markers
     - 0
     - 0

No wider fill cell broke a rule: the main rules are clean, and the router
and the database check in the same run saw nothing. The kit's extra rules
on this layout are recorded in ``drc-extra-01``.
