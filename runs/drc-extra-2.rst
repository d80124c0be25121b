Run drc-extra-2: the kit's extra DRC rules on release 1.1's layout
==================================================================

Sign-off's DRC ran once with the kit's extra rules on the GDS of run
release-6, the release run of release 1.1 (commit 9991d70), from the second
configuration ``signoff/rotator_extra.toml``, which includes the same limits
and sets ``extra_rules = true``::

  signoff run signoff/rotator_extra.toml --only drc -j 8 --out <own folder>

It ran in run release-6's clone and build folder after that run's
``make signoff`` had ended, from 01:17 to 03:07, with no sign-off run beside
it. The hand-off targets of run release-6, one CI run and the kit's antenna
deck without its diode credit ran beside it. It took 6,547 s, most of it in
the largest flat extra deck (5,853 s and 6.2 GB). The verdict and each deck's
count are in runs/drc-extra-2/::

  PASS  drc          3 of 3 items passed, 6547 s
        note: not counted: 1081 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

=========================================  ==========  =========================================
Deck                                       Markers     Note
=========================================  ==========  =========================================
Main rules, with recommended rules         1,081       all ``Pad.fR_*``, inside the kit's cells
Front end, wells, density                  0
Six extra decks (latch-up, Metal1, rest)   0
=========================================  ==========  =========================================

The counts equal run drc-extra-1's on release 1.0's layout. The 1,081 markers
are the kit's recommended exit length of metal from a bond pad (7 µm), where
the kit's ``bondpad_70x70`` meets the kit's I/O cell, on every one of the 80
pads. Sign-off does not count them, since they lie inside the kit's cells, and
this design draws nothing there. The release 1.1 changes to the layout, the
pad strap jumpers on TopMetal1, the spare clusters and the new clock tree, gave
no marker under the extra rules, and no rule needs a listing in the README.
