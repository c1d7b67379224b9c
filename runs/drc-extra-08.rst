The kit's extra DRC rules on the base of release 1.3.1
======================================================

The kit's extra rules ran once on their own on the base's GDS, through
``signoff/icu_drc_extra.toml``, on a copy of its final DEF, GDS and netlist
and its netlist from synthesis::

   signoff run signoff/icu_drc_extra.toml --only drc -j 3 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from trial F3 of ``hold-repair-01``, whose flow is that of
``0acabc9``, the design of release 1.3.1, so that the run could start
before the clean build had ended. ``strmcmp`` found no difference between
the copy's GDS and the final GDS of the clean build of ``0acabc9``, nor the
one that ``make handoff`` copied for the base.

With three jobs the command split the extra rules into the six parts of
``drc-extra-01``. It ran beside the clean build, the release runs and the
hand-off, and a second run of the same kind on ``eco_ab``. The run ended after 3 h 3 min 54 s (11,030 s in the check), with no
marker::

   PASS  drc          3 of 3 items passed, 11030 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

The SRAMs are the kit's black boxes and were not checked inside. Density
rules were not run: the block has no metal fill.
