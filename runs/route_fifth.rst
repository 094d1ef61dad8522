Fifth pass: clock insertion, tile pin balance and the top's setup aim
=====================================================================

The fourth pass met the skew across the tiles by 1.6 ps (98.39 ps against
100 ps at SS), which left no room for any later change to either clock tree.
These runs went after the three parts of that skew: the spread of the tile
clock pins, the spread of the registers inside one tile, and the 5% derates
on the insertion delay. Trials reran single stages in worktrees of their
own, on 2 to 8 threads, and were judged by ``make check-flat`` and by sign-off's timing
group (``signoff run ... --only timing``). The release run at the end rebuilt
both levels from a clean checkout.

Tile pins that no flavour reaches
---------------------------------

On the routed top of commit ``c18f541``, the timing ECO measured each tile
pin under every flavour of the buffers that serve it alone::

  Tile clock group clkbuf_leaf_2_clk: pins gen_tile[10].u_tile, 1 buffers, 3 options, 258.6 to 270.2 ps
  Tile clock group clkbuf_leaf_6_clk: pins gen_tile[4].u_tile, 1 buffers, 3 options, 279.8 to 292.3 ps

Tile 10's pin at RVT still came 9.6 ps before tile 4's at SLVT, so every plan
left that spread. The ECO now gives each pin whose slowest option stays more
than 2 ps ahead of the latest pin's fastest a BUFx2 of its own, places and
routes it, extracts again and measures anew (commit ``ec9c537``). On the same
top, tile 10 then reached 277.4 to 298.7 ps:

===============================  ==================  ==================
top of commit ``c18f541``        flavours only       with delay buffer
===============================  ==================  ==================
tile pins' spread, SS            9.6 ps              4.9 ps
skew across the tiles, SS        98.39 ps            94.37 ps
midway spread of the registers   26.58 ps            22.12 ps
flat setup at SS, hold at FF     +12.1 ps, +6.9 ps   +12.1 ps, +6.9 ps
===============================  ==================  ==================

The rest of the pins' spread is the step between flavours, 4 to 7 ps.

Clock gates that could not drive their registers
------------------------------------------------

The tile's tree was 8 to 10 buffers deep. 295 of its 358 clock gates enable
six registers each, and synthesis maps every gate to ICGx1 RVT, which the tree
builder did not let drive even those: it put a buffer behind most gates, and
the gated branches set the latency of the whole tree. Trials of the tile's
tree on the placed tile, at SS with placement parasitics:

====================================  ==============  ==============  ===========
tile tree                             register mean   clock buffers   depth
====================================  ==============  ==============  ===========
as built (ICGx1 RVT)                  247.9 ps        739             8 to 10
BUFx16f and BUFx24 allowed            228.7 ps        654             7 to 9
ICGx1 SLVT                            225.0 ps        658             8 to 9
ICGx2 SLVT                            214.5 ps        365             7
ICGx3 SLVT                            211.2 ps        350             7 to 8
====================================  ==============  ==============  ===========

Each tree stage now swaps every clock gate to ICGx3 SLVT before the tree is
built (commit ``eae8c1c``). The cell is 0.108 um wider than ICGx1, and its
function is the same, which the equivalence checks confirm. The routed tile:

===============================  ==================  ==================
routed tile, flow figures        ICGx1 RVT           ICGx3 SLVT
===============================  ==================  ==================
register clock mean, SS          238.5 ps            194.8 ps
register latency, SS (derated)   210.3 to 267.4 ps   172.5 to 217.4 ps
cells                            45,436              43,835
cell area                        6,949 um2           6,768 um2
hold buffers, share of area      5.17%               4.05%
SLVT share of cells              20.3%               18.3%
setup at SS, hold at FF          +25.5, +11.4 ps     +26.2, +12.3 ps
===============================  ==================  ==================

Insertion delay at the top
--------------------------

The shorter tile tree did not shorten the insertion delay at the tiles'
registers. The top's tree builder aimed the top's registers at about 500 ps
either way and placed the tile pins later instead, at 316 to 323 ps where
they had been at 270 to 280 ps. Trials of the top's tree at the clock tree
stage looked for what holds it there:

* A separate net for the 12 tile pins, built first with BUFx16f and BUFx24
  allowed, reached them 231 to 246 ps after its own root, and the tree on top
  of it was no earlier. Dropped.
* ``-clone_clock_gates`` made no copy of any gate. Moving the register block's
  cells to the west end, or letting the register clock's lockup latch come
  late, left the core clock's mean at 500 to 510 ps. Dropped.
* Sizing the top's 19 clock gates to ICGx3 SLVT moved the mean from 499.9 to
  492.7 ps and left fewer hold misses, so the top's tree stage now does the
  same as the tile's.

The likely bound, from the arrivals of this tree and not proven, is the
primitive input's gated port registers at the west edge, about 650 um from
the clock root, which the tree is asked to reach 30 ps ahead of the mean.

With the gates sized, the top's repair stopped at its 5 ps aim, and sign-off
read +3.6 ps on the ``prim_last`` input path, behind seven hold buffers left
from earlier stages that the routed tree no longer needed (87 ps of hold
slack through them). The top's routed repair now aims at 20 ps of setup
(commit ``53a5034``):

===============================  ==================  ==================  ==================
top, flow and trial sign-off     commit ``c18f541``  gates sized, 5 ps   gates sized, 20 ps
===============================  ==================  ==================  ==================
register clock mean, SS          482.7 ps            478.6 ps            478.4 ps
tile pins, SS                    270.2 to 279.8 ps   316.4 to 322.9 ps   316.4 to 322.7 ps
hold buffers, share of area      7.94%               10.89%              10.89%
cell area                        6,472 um2           6,699 um2           6,699 um2
sign-off setup at SS             +24.4 ps            +3.6 ps             +17.1 ps
sign-off hold at FF              +6.8 ps             +11.3 ps            +11.3 ps
skew across the tiles, SS        98.39 ps            88.83 ps            88.66 ps
flat setup at SS, hold at FF     +12.1, +6.9 ps      +6.9, +11.4 ps      +23.2, +11.4 ps
===============================  ==================  ==================  ==================

A trial with the tile's gates sized and the top's not gave 91.60 ps of skew
and 11,020 hold buffers at the top (13.18% of its cell area).

The skew across the tiles now has 11 ps of margin, from the tile's own
spread and the balanced pins. The insertion delay is unchanged, so the
derates still part each register's early and late arrivals by some 70 ps.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` rebuilt both levels
from a clean checkout of commit ``53a5034`` beside the specification's lock
folder, signed off both and ran the project's checks and flat timing on the
final layouts, with the same figures as the trials. It ended on
``check-flat-late-tile``, whose worst hold miss into the slowed tile 6 now
came from tile 7's ready rather than tile 5's beat (-13.82 ps, tiles 7->6).
Flat timing failed there as it must, but the case expected the west
neighbour. Commit ``ae13128`` accepts either neighbour, and the case run again
on the same layout failed as it must. ``make checks-must-fail`` on the final
layouts failed in every case as it must. ``signoff.csv`` holds both levels'
figures from this run::

  SIGNOFF PASS raster_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS raster_partition: 30 passed; not applicable: frozen, antenna, faults, record
  scan shift: PASS, 20 chains of raster_tile
  scan shift: PASS, 24 chains of raster_partition
  FLAT SS func  tile_skew  88.66 ps  pass  limit 100 ps, early min 438.07 ps, late max 526.74 ps, midway spread 21.05 ps
  check-flat: PASS

==============================  ==================  ==================
sign-off                        tile                top
==============================  ==================  ==================
setup at SS                     +32.3 ps            +17.1 ps
hold at FF                      +11.6 ps            +11.3 ps
static drop, VDD and VSS        0.12%, 0.13%        1.87%, 1.69%
power                           10.26 mW            455.9 mW
cell area                       6,768 um2           6,699 um2
==============================  ==================  ==================

Against the release run of commit ``c18f541``, the tile's power fell from
11.71 to 10.26 mW and the partition's from 473.6 to 455.9 mW. The top's
setup margin fell from +24.4 to +17.1 ps and its hold margin rose from +6.8
to +11.3 ps. In flat timing, setup went from +12.1 to +23.2 ps, hold at FF
from +6.9 to +11.4 ps, and the skew across the tiles from 98.39 to 88.66 ps.

Both levels were then run again with ``signoff run --release``, which holds
the figures to this record and allows no open item, each into a folder of its
own. Both passed, with the record check among the passed ones::

  SIGNOFF PASS raster_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS raster_partition: 31 passed; not applicable: frozen, antenna, faults

The same release bars had passed on the layout of commit ``c18f541`` earlier
in this pass (27 and 31 checks).
