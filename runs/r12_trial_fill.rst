r12: trial fill and the kit's density rules
===========================================

The block is handed over unfilled, and the integration notes (section Metal
fill and density) leave fill and density to the chip. To show that the chip
can fill the block, we drew a trial fill into a copy of the release 1.1 GDS
and ran the kit's density rules on it through sign-off. The copy lives in
``build/eco/fill/`` and is never handed over.

Fill
----

The kit's filler script fills only the holes of a seal ring, and the block has
none, so on this GDS it would place nothing. We wrote our own fill instead,
``scripts/trial_fill.py``, with KLayout's ``fill_region``. It draws plain boxes
on the filler datatype into the top cell, in up to three passes of shrinking
squares. Activ keeps 1.1 µm off every cell's bounding box, since sign-off
allows no device layer over a cell. Metal1 to Metal4 keep off the six SRAMs,
whose LEFs obstruct those layers. Every other spacing is the kit's least fill
space to drawn shapes. GatPoly was not filled, as it already meets its
minimum.

A first pass with the square sizes and spacing of the kit's script left
Metal1 to Metal5 at 27.7% to 31.7% and Activ at 35.0%, against 35%. We
therefore packed the squares closer (4.5 µm at a 5.1 µm pitch, then 2.4 µm and
1 µm), within the kit's limits of 1 to 5 µm width and 0.42 µm space. The
chip's fill will need a similar packing inside the outline.

::

   $PYTHON_EXE scripts/trial_fill.py build/eco/pnr/final.gds build/eco/fill/siaya_cr_filled.gds
   signoff validate signoff/siaya_cr_fill.toml
   signoff run signoff/siaya_cr_fill.toml --only drc --out build/signoff_fill -j 6

The fill script took 348 s. Reading and filling took 171 s, most of it on
Metal1 (64 s) and Metal2 (52 s), and the density table the rest. It placed
650,000 boxes and the GDS grew from 54 to 95 MB.

Sign-off
--------

The variant ``siaya_cr-fill`` is the release 1.1 configuration with the filled
copy as its GDS and the kit's density rules turned on. The drc check took
429 s, of which the density deck took 287 s::

   PASS  drc          3 of 3 items passed, 429 s
   SIGNOFF PARTIAL siaya_cr-fill (not signed off): 1 passed; not run: lock, design, ...

Its items read "0 shapes of the database are missing from the GDS", "0 cells
differ between the GDS and the database" and "ran 590 KLayout rules,
density". Every marker database is empty, the density deck's included, so
the filler spacing rules (AFil, GFil, M1Fil to M5Fil, TM1Fil, TM2Fil) passed
as well.

Density
-------

Our figures come from the fill script, with windows of 800 µm at a 400 µm
step as the deck places them (eight on this die). The deck's own log gives the
same global figures to within 0.05 points.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 12 16 16

   * - layer
     - before
     - windows before
     - after
     - windows after
     - kit's global limit
     - kit's window limit
   * - Activ
     - 31.8%
     - 30.9% to 33.7%
     - 37.6%
     - 36.3% to 39.5%
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - 21.6%
     - 19.8% to 22.4%
     - 21.6%
     - 19.8% to 22.4%
     - 15% or more
     -
   * - Metal1
     - 25.3%
     - 25.0% to 27.0%
     - 38.3%
     - 37.5% to 40.5%
     - 35% to 60%
     - 25% to 75%
   * - Metal2
     - 15.0%
     - 12.6% to 20.8%
     - 37.7%
     - 30.9% to 40.9%
     - 35% to 60%
     - 25% to 75%
   * - Metal3
     - 18.2%
     - 15.9% to 23.8%
     - 38.8%
     - 31.9% to 43.3%
     - 35% to 60%
     - 25% to 75%
   * - Metal4
     - 15.4%
     - 12.2% to 23.7%
     - 46.0%
     - 39.1% to 49.3%
     - 35% to 60%
     - 25% to 75%
   * - Metal5
     - 10.7%
     - 10.7% to 13.3%
     - 46.4%
     - 35.2% to 49.8%
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1
     - 7.7%
     - 7.9% to 7.9%
     - 40.7%
     - 40.6% to 41.5%
     - 25% to 70%
     -
   * - TopMetal2
     - 0.0%
     - 0.0%
     - 47.0%
     - 46.9% to 47.5%
     - 25% to 70%
     -

Metal2 is the tightest layer, at 2.7 points above its minimum. Its many short
landing pads break up the free space, and the SRAMs, a quarter of the die,
take no fill on it.

Not checked
-----------

Nothing failed. The kit's extra rules were not run, as in the main
configuration. Our own check of the fill boxes found none narrower than 1 µm
(5 µm on the top metals), none wider than 5 µm (10 µm) and none closer than
0.42 µm (3 µm), which are the extra rules' limits for fill. The SRAMs are
black boxes to sign-off. LVS did not run on the filled copy, and the block's
timing was not extracted again with fill. The integration notes already ask
the chip to repeat the hold check after its fill, and that stands. Windows
that cross the block's edge are the chip's to check.
