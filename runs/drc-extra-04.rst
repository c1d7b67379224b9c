The kit's extra DRC rules on the base of release 1.2
====================================================

The kit's extra rules ran once on their own on the base's GDS of release 1.2,
through ``signoff/icu_drc_extra.toml``, on a copy of the final DEF, GDS and
netlist, so that the run could go on while the clean build ran::

   signoff run signoff/icu_drc_extra.toml --only drc -j 4 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from the last base layout before the clean ``make signoff`` of
``995d16f``. Its DEF and netlist are byte for byte those of the clean
rebuild in ``signoff-11``, and ``strmcmp`` found no difference between its
GDS and the released one, which ``make handoff`` copied.

With four jobs the command split the extra rules into the six parts of
``drc-extra-01``. The run ended after 1 h 44 min 37 s (6,277 s in the
check), with no marker::

   PASS  drc          3 of 3 items passed, 6277 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

The SRAMs are the kit's black boxes and were not checked inside. Density
rules were not run: the block has no metal fill.
