The kit's extra DRC rules on the base of release 1.4
====================================================

The kit's extra rules ran once on their own on the base's GDS, through
``signoff/icu_drc_extra.toml``, on a copy of its final DEF, GDS and netlist
and its netlist from synthesis::

   signoff run signoff/icu_drc_extra.toml --only drc -j 3 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from trial D of ``relayout-01``, whose flow is that of
``1870feb``, so that the run could start before the clean build had ended.
The clean build of ``f5a0a57`` changed only the metal-only step after it,
and its base DEF equals the copy's byte for byte; ``strmcmp`` found no
difference between the two GDS files, and it does tell ``eco_ab``'s GDS
from the base's.

With three jobs the command split the extra rules into the six parts of
``drc-extra-01``. It ran beside the layout trials and the clean build, and
ended after 1 h 19 min 47 s (4,784 s in the check), with no marker::

   PASS  drc          3 of 3 items passed, 4784 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

An earlier run of the same kind on the copy of trial C was stopped when D
replaced it. The SRAMs are the kit's black boxes and were not checked
inside. Density rules were not run: the block has no metal fill.
