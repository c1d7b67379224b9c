The kit's extra DRC rules on the base
=====================================

The kit's extra rules (wells from NW.a on, latch-up and the rest that a
release run of a block over 10,000 cells leaves out) ran once on their own,
on the refilled base layout of ``e31cc04``, through a configuration that
differs from ``signoff/icu.toml`` only in ``[decks] extra_rules = true``::

   signoff run signoff/icu_drc_extra.toml --only drc -j 4 -D layout=COPY --out OUT

``COPY`` was a copy of the final DEF, GDS and netlist, so that the run could
go on while the build folder was rebuilt. That GDS and the one of the clean
rebuild in ``signoff-06`` were compared record by record: of 7,739,611
records, 354 differ, all of them the time stamps of the library and its
structures. The DEF and the netlist are the same files byte for byte.

The run ended after 1 h 36 min (5,762 s from start to end, on 4 threads
for the main rules; the extra rules run one process a part), with no marker::

   PASS  drc          3 of 3 items passed, 5758 s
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
   * - Extra rules, six parts
     - 272
     - 0

The earlier attempt, on the layout filled with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` alone (1,244,925 fill cells), had not ended after 5 h 28 min
(``signoff-02``). With the wide fill cells (334,922) the same rules ended in
under a third of that. The ECO revisions' layouts were not run with the extra
rules; their fill and cells differ from the base only near the added cells.
Density rules were not run: the block has no metal fill.
