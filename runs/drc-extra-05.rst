The kit's extra DRC rules on eco_ab of release 1.2
==================================================

The kit's extra rules ran once on their own on the GDS of the metal-only
``eco_ab`` of release 1.2, through ``signoff/icu_drc_extra.toml``, on a copy
of its final folder::

   signoff run signoff/icu_drc_extra.toml --only drc -j 4 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from the ``eco_ab`` layout built, after the ECO leaf fix of
``signoff-10``, on the last base layout before the clean ``make signoff`` of
``995d16f``. Its DEF and netlist are byte for byte those of the clean rebuild
in ``signoff-11``, and ``strmcmp`` found no difference between its GDS and the
handed-off one. A first run on the ``eco_ab`` of the layout before that fix
was stopped after 33 minutes, when that fix changed ``eco_a`` and so
``eco_ab``.

With four jobs the command split the extra rules into six parts. The run
ended after 1 h 40 min 43 s (6,040 s in the check), with no marker::

   PASS  drc          3 of 3 items passed, 6040 s

The SRAMs are the kit's black boxes and were not checked inside. Density
rules were not run: the block has no metal fill. ``eco_a``'s GDS was not
run: its base layers are those of ``eco_ab``, which the frozen check holds
cell for cell, and ECO B changes only Metal1 to Metal5 and their vias.
