The kit's extra DRC rules on eco_ab of release 1.1
===================================================

The kit's extra rules ran once on their own on the handed-off GDS of revision
``eco_ab`` of release 1.1, through ``signoff/icu_drc_extra.toml``, on a copy
of its final folder::

   signoff run signoff/icu_drc_extra.toml --only drc -j 6 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from the ``eco_ab`` layout built on the last base layout before
the clean ``make signoff`` of ``38ba42c``. Its DEF and netlist are byte for
byte those of the clean rebuild in ``signoff-09``, and ``strmcmp`` found no
difference between its GDS and the released one.

A first run with two jobs ran the extra rules as one process and was stopped
after 1 h 21 min, since the base's run of that kind (``drc-extra-02``) was
still going after more than two hours. With six jobs the command split them
into the six parts of ``drc-extra-01``, and the run ended after 1 h 40 min
(5,994 s from start to end), with no marker::

   PASS  drc          3 of 3 items passed, 5992 s

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Rule categories
     - Markers
   * - Front end
     - 41
     - 0
   * - Back end
     - 540
     - 0
   * - Wells
     - 9
     - 0
   * - Extra rules, six parts
     - 272
     - 0

The database check in the same run found no shape of the database missing
from the GDS and no cell differing. Density rules were not run: the block
has no metal fill.
