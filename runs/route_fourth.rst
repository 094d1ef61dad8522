Fourth pass: skew across the tiles and 20 scan chains a tile
============================================================

These runs went after the two targets that the third pass left open: the skew
across the tiles' registers in flat timing (109.7 ps against 100 ps) and the
length of the scan chains through the tile row (5,940 flops against about
5,000). The first trial reran the timing ECO, fill and final stages of the
routed top of commit ``d169a06`` in a worktree of its own, on 4 threads, and
judged it with ``make check-flat``. The second rebuilt both levels from
synthesis with 20 chains a tile. The release run at the end rebuilt both
levels from a clean checkout and ran the whole of ``make signoff``.

Tile clock balance over shared buffers
--------------------------------------

In flat timing of the layout of commit ``d169a06``, the registers of tile 0
alone reached from 499.8 ps (early) to 596.1 ps (late), since the 5% derates
on about 540 ps of insertion part the early and late arrivals by some 80 ps.
The skew across the tiles, 109.7 ps, was that and the 14.9 ps between the tile
clock pins. The ECO could only change the flavour of the buffers that drive
one tile pin alone, mostly one leaf buffer a pin, so the latest pins (SLVT)
and the earliest (RVT) were left 14.9 ps apart.

The tree shares a run of up to seven buffers between two neighbouring tiles
(tiles 0 and 1, 5 and 6, 7 and 8, 10 and 11) that drives no other register.
The ECO now takes every buffer whose loads are tile pins or such buffers,
groups them under their topmost buffer, and measures each group's pins under
every mix of flavours (the first buffers of a run RVT, the next LVT and the
rest SLVT). It then picks each group's mix nearest a common target, with the
target that leaves the least spread (commit ``d348587``). No top register
moves, and no wire, since a swap of flavour keeps the footprint.

===============================  ==================  ==================
layout of commit ``d169a06``     ECO of ``e16d8df``  shared buffers
===============================  ==================  ==================
tile pins' spread, SS (ECO)      14.9 ps             2.7 ps
skew across the tiles, SS        109.7 ps            98.7 ps
midway spread of the registers   30.5 ps             18.4 ps
insertion delay (mean)           536.9 ps            544.6 ps
skew across the tiles, FF        77.6 ps            75.2 ps
flat setup at SS                 +30.7 ps            +30.7 ps
flat hold at FF                  +5.2 ps             +5.0 ps
===============================  ==================  ==================

What is left is the spread within one tile and the derates: a tile by itself
spans 96.2 ps from its earliest early arrival to its latest late one.

Twenty scan chains a tile
-------------------------

The tile holds 7,920 scan flops, a third more than the plan's estimate, so its
16 chains gave 495 flops each and 5,940 through the row. With 20 chains a
tile (commit ``c18f541``, an RTL change after the freeze for this reason) the
chains through the row hold 4,740 to 4,752 flops. The tile's 20 pairs of scan
pins sit at identical west and east offsets with 13 bits of the beat between
them, and the partition's scan ports grew from 20 to 24: 0 to 19 through the
row, 20 to 22 on ``clk`` (1,509 to 1,510 flops) and 23 on ``reg_clk``
(277 flops). The scan trace fails a chain over 5,000 flops, and
``check-scan-chain-long`` shows it failing on tile chains of 495 flops.

The new tile's layout differs from the last one only through the new pins and
chains, but its own tree came out longer and a little wider:

===============================  ==================  ==================
tile, final stage                16 chains           20 chains
===============================  ==================  ==================
cells                            44,782              45,436
register clock latency, SS       193.3 to 247.5 ps   210.3 to 267.4 ps
setup at SS, hold at FF          +30.6, +12.2 ps     +25.5, +11.4 ps
hold buffers, share of area      4.87%               5.17%
===============================  ==================  ==================

At the top the router stopped with 60 violations in one knot at
(520, 155) um, mostly on M6, where the SRAM read data of tile 5's group and
the bin bus data stages cross between the SRAM row and the tiles. The global
route had no overflow. The detailed routing stage now destroys the wires of the
nets that its report names and routes them again on their guides, around the
finished wiring, up to two rounds (commit ``088b9c9``). One round left none.

With the longer tile tree the top's tree reached the tile pins 70 to 80 ps
sooner (258.6 to 279.8 ps at SS), and the insertion delay at the tiles'
registers fell from 545 to 480 ps. In this tree every tile pin has a leaf
buffer of its own under buffers that also drive top registers, so the ECO's
reach was one buffer a pin, and the pins' spread fell from 21.2 to 9.6 ps:

===============================  ==================
top with 20 chains a tile        flat timing
===============================  ==================
skew across the tiles, SS        98.4 ps
midway spread of the registers   26.6 ps
insertion delay (mean)           479.7 ps
skew across the tiles, FF        66.4 ps
setup at SS, hold at FF          +12.1 ps, +6.9 ps
===============================  ==================

The scan trace, the shift simulation of all 24 chains, the reset checks and
the cell checks passed on the final layouts, and each check's failing case
failed as it must.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran to its end in
88 minutes from a clean checkout of commit ``c18f541``, beside the
specification's lock folder. It rebuilt both levels to GDS with the same
figures as the trials above, signed off both, and ran the project's checks and
flat timing on the final layouts. ``signoff.csv`` holds both levels' figures
from this run::

  SIGNOFF PASS raster_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS raster_partition: 30 passed; not applicable: frozen, antenna, faults, record
  scan shift: PASS, 20 chains of raster_tile
  scan shift: PASS, 24 chains of raster_partition
  FLAT SS func  tile_skew  98.39 ps  pass  limit 100 ps, early min 433.14 ps, late max 531.52 ps, midway spread 26.58 ps
  check-flat: PASS
  check-flat-late-tile: the flat timing check failed, as it must

==============================  ==================  ==================
sign-off                        tile                top
==============================  ==================  ==================
setup at SS                     +29.4 ps            +24.4 ps
hold at FF                      +11.0 ps            +6.8 ps
static drop, VDD and VSS        0.12%, 0.17%        1.87%, 1.69%
power                           11.71 mW            473.6 mW
cell area                       6,950 um2           6,472 um2
==============================  ==================  ==================

The top's setup margin grew from +5.5 to +24.4 ps, with the shorter top tree,
and its hold margin from +4.5 to +6.8 ps. The skew across the tiles passes by
1.6 ps, so any change to either level's clock tree needs ``make check-flat``
before it lands.

Areas and outline
-----------------

The tile of 20 chains synthesizes to 6,126.5 um2 at scan size, 14 um2 more
than before, which adds one row to its core at 58% utilization. This is the
outline for the locked limits, in place of the one in ``route_second.rst``:

===========================  ======================  ==========================
figure                       tile                    partition
===========================  ======================  ==========================
cell area, scan size         6,126.5 um2 (synthesis)
core at 58%                  80.784 x 130.680 um
die                          81.648 x 131.760 um     1099.440 x 182.520 um
placed cell area             6,390 um2 (60.5%)       4,928 um2 of top cells
routed cell area             6,950 um2 (65.8%)       6,472 um2 of top cells
===========================  ======================  ==========================

The partition's die is unchanged. It holds the 12 tiles at a pitch of
90.288 um (channels of 8.64 um), the 48 SRAMs along the north edge and a band
of 21.60 um between them.
