The kit's extra DRC rules on the base of release 1.1
====================================================

The kit's extra rules ran once on their own on the handed-off GDS of the base
of release 1.1, through ``signoff/icu_drc_extra.toml``, on a copy of the final
DEF, GDS and netlist so that the run could go on while the build folder was
rebuilt::

   signoff run signoff/icu_drc_extra.toml --only drc -j 2 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from the last base layout before the clean ``make signoff`` of
``38ba42c`` (``signoff-08``, layout 7). Its DEF and netlist are byte for byte
those of the clean rebuild in ``signoff-09``, and ``strmcmp`` found no
difference between its GDS and the released one (the files differ only in
their time stamps).

With two jobs, the sign-off command ran the extra rules as one process with
the kit's whole deck, not in the six parts of ``drc-extra-01`` (four jobs).
The run ended after 3 h 25 min (12,290 s from start to end), with no
marker::

   PASS  drc          3 of 3 items passed, 12287 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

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
   * - Extra rules, one process
     - 272
     - 0

Density rules were not run: the block has no metal fill.
