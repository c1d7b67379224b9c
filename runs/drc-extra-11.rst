The kit's extra DRC rules on eco_ab of release 1.4
==================================================

The kit's extra rules ran once on their own on the GDS of the metal-only
``eco_ab``, through ``signoff/icu_drc_extra.toml``, on a copy of its final
DEF, GDS and netlist and its netlist from synthesis::

   signoff run signoff/icu_drc_extra.toml --only drc -j 3 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from a trial build of the metal-only step of ``f5a0a57`` on
the ``eco_a`` of the first clean build, so that the run could start before
the second clean build had ended. Its DEF equals the ``eco_ab`` DEF of the
clean builds of ``f5a0a57`` and ``f3cdc21`` byte for byte, and ``strmcmp``
found no difference between the GDS files.

With three jobs the command split the extra rules into the six parts of
``drc-extra-01``. It ran beside the release runs and the second clean build,
and ended after 1 h 17 min 4 s (4,621 s in the check), with no marker::

   PASS  drc          3 of 3 items passed, 4621 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

A first run on the same copy lost its controlling process when a command
meant for the release runs stopped every sign-off process whose command
line began with ``signoff/icu``; it gave no verdict and is not counted. An
earlier run on the ``eco_ab`` of trial D was stopped when the metal-only
step changed. The SRAMs are the kit's black boxes and were not checked
inside. Density rules were not run: the block has no metal fill. ``eco_a``'s
GDS was not run: its base layers are those of ``eco_ab``, which the frozen
check holds cell for cell, and ECO B changes only Metal1 to Metal5 and
their vias.
