The kit's extra DRC rules on the base and eco_ab of release 1.4.2
=================================================================

The kit's extra rules ran on their own on the GDS of the base and of the
metal-only ``eco_ab``, through ``signoff/icu_drc_extra.toml``, each on a copy
of its final DEF, GDS and netlist and its netlist from synthesis::

   signoff run signoff/icu_drc_extra.toml --only drc -j 3 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copies came from the trial layout H3 of ``relayout-03`` and its ECO
revisions, so that the runs could start beside the clean build of
``571296d``. Both DEFs and both netlists from synthesis equal those of the
clean build byte for byte, and ``strmcmp`` found no difference between the
GDS files of either revision.

The two runs went side by side, three jobs each, beside the clean build (8
threads), the CI run (4) and the first ``--release`` run (8), so they took
longer than the 1 h 17 min of ``drc-extra-11``. Both passed with no marker
in any part (front end, back end, wells and the six parts of the extra
rules)::

   base:   PASS  drc          3 of 3 items passed, 8449 s
   eco_ab: PASS  drc          3 of 3 items passed, 8783 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

The SRAMs are the kit's black boxes and were not checked inside. Density
rules were not run: the block has no metal fill. ``eco_a``'s GDS was not
run: its base layers are those of ``eco_ab``, which the frozen check holds
cell for cell, and ECO B changes only Metal1 to Metal5 and their vias.
