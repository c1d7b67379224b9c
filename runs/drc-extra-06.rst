The kit's extra DRC rules on the base of release 1.3
====================================================

The kit's extra rules ran once on their own on the base's GDS of release 1.3,
through ``signoff/icu_drc_extra.toml``, on a copy of the final DEF, GDS and
netlist, so that the run could go on beside the other runs::

   signoff run signoff/icu_drc_extra.toml --only drc -j 3 -D layout=COPY -D synth=COPY/synth.v --out OUT

The copy came from the clean build of ``a89a474`` on this machine (the
design of release 1.3). The clean build of the release commit ``5a42fb2``
gave the same DEF and netlist byte for byte, and ``strmcmp`` found no
difference between the copy's GDS and that build's GDS, nor the one that
``make handoff`` copied for the base.

With three jobs the command split the extra rules into the six parts of
``drc-extra-01``. It ran beside the clean build of
``5a42fb2``, the release runs and the scan order trials, and two of its
parts ran for over two and a half hours each. The run ended after 3 h 5 min
7 s (11,104 s in the check), with no marker::

   PASS  drc          3 of 3 items passed, 11104 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc

The SRAMs are the kit's black boxes and were not checked inside. Density
rules were not run: the block has no metal fill. ``eco_a``'s GDS was not
run: its base layers are those of ``eco_ab``, which the
frozen check holds cell for cell.
