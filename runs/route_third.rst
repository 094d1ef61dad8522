Third pass: static drop, skew across the tiles and scan chains
===============================================================

These runs went after the three misses that the second pass left open: the
top's static drop (3.04% on VDD and 2.28% on VSS against 2.25%), the skew across
the tiles' registers in flat timing (106.1 ps against 100 ps) and the length of
the scan chains through the tile row (5,940 flops against about 5,000). The
tile's layout is unchanged. The trials below started from the layout of commit
``fd67fda`` (``make final-top`` on 4 threads, each trial in a worktree of its
own), and were judged with sign-off's ``--only power,ir`` and with
``make check-flat``. The release run at the end rebuilt both levels from a clean
checkout.

Static drop at the top
----------------------

Sign-off's voltage map of the layout of commit ``fd67fda`` put the worst ``VDD``
points in the 6.9 um channels between the mirrored SRAM pairs. At y = 172 um the
drop read 0.9 to 1.0% over the cells west of tile 11's SRAM group and 1.9 to
3.0% in its channels, 10 um further east. Each channel held one M5 strap of
each rail, since the core's straps repeated every 10.8 um, and the cells beside
the SRAMs' clock pins, mostly large clock buffers, drew their current up to
5 um along 18 nm rails to it. The rest of the drop lay on the M9 straps that
carry the supply from the ``VDD`` bump row at y = 145 um up into the SRAM row.
Sign-off gives M8 and M9 0.4 ohm a square, so a 1.6 um strap has 0.25 ohm a
micrometre.

Three changes were tried, each on the same placement and netlist:

==========================================  ==============  ===============
grid of the top (trial)                     drop, VDD       drop, VSS
==========================================  ==============  ===============
commit ``fd67fda``                          3.04%           2.28%
M5 straps every 2.592 um                    2.40%           2.28%
and M8 and M9 straps 2 um wide              2.04%           not run
and SRAM M5 straps every 1.044 um           1.92%           1.75%
and M6 and M7 straps at twice the density   not signed off: 141 router violations
==========================================  ==============  ===============

The M5 pitch is the tile's own. Two micrometres is the widest M8 and M9 shape
that the deck allows (rules M8.W.5 and M9.W.5), with 2 um of space between the
straps of the two rails. The third row became commit ``2cd0ea2``. Its grid,
routing and DRC checks passed in the same trial, and the tiles counted with
their run's 11.16 mW each (467.97 mW in all). That trial was the grid alone, on
the placement flow of commit ``b1c709c``; the message of commit ``2cd0ea2``
says it carried the tile clock balance too, which it did not.

Skew across the tiles
---------------------

The registers of one tile follow its clock pin, and the top's tree reached the
12 tile clock pins 19.3 ps apart at SS (271.6 ps at tile 10 to 290.9 ps at tile
3). Each tile's own tree spreads its registers by 15.8 ps, so the midway spread
of 35.3 ps in flat timing was half the top's doing. Asking the top's tree for a
skew bound of 10 ps in place of 25 gave the same netlist, bit for bit, so the
builder already met the tighter bound on its own estimates.

The timing ECO now balances the pins on the routed top's extracted parasitics.
Every buffer that drives only one tile pin, directly or through other such
buffers, can take any of the kit's three flavours without a new footprint or
wire, and the ECO picks the mix on each pin that brings it nearest a common
target (commits ``174de4d`` and ``e16d8df``). A first version, which changed
only the last buffer of each pin, took the pins' spread from 19.3 to 7.3 ps on
the grid of commit ``fd67fda``:

==============================  ==============  ==============  ==============
flat timing at SS               commit          leaf buffer     leaf buffer,
                                ``fd67fda``     one pass        three passes
==============================  ==============  ==============  ==============
skew across the tiles           106.1 ps        98.4 ps         94.8 ps
midway spread                   35.3 ps         26.1 ps         23.1 ps
insertion delay (mean)          466 ps          475 ps          472 ps
setup WNS                       +10.7 ps        +7.0 ps         +7.1 ps
==============================  ==============  ==============  ==============

With the new power grid the top's tree came out 50 to 60 ps longer at SS before
routing (mean register arrival 557 ps against 505 ps), from a placement that
differs only through the grid's blockages, and the tile pins arrived at 336 to
354 ps. The insertion delay at the tiles' registers rose to 536 ps, and the 5%
derates on it outweighed what the balance gained:

==================================  ==============  ==============================
flat timing at SS, new grid         ECO balance     tree stage padding and ECO
==================================  ==============  ==============================
skew across the tiles               101.3 ps        102.5 ps
midway spread                       22.8 ps         22.6 ps
insertion delay (mean)              536 ps          545 ps
spread at the tile pins (routed)    7.4 ps          7.3 ps
==================================  ==============  ==============================

The second column also put one to two LVT clock buffers ahead of each early tile
pin after the tree (13.7 to 16 ps each on placement estimates). Routing moved
the pins by up to 8 ps from those estimates, so the padding only added insertion
delay, and it was dropped. What is left of the spread is the reach of the
flavours: the latest pins already have SLVT buffers and the earliest RVT ones.
The skew stays open with the release run's figure below.

Scan chains through the tile row
--------------------------------

Two trials split the 16 chains at the middle of the row. Chains entering on
the west edge left tile 5 on 16 new ports, and 16 more new ports fed tile 6;
chains leaving tile 11 kept ``scan_out[0:15]``. The scan trace and the shift
simulation passed through all 36 chains in both trials (longest 2,970 flops,
all 4,806 top flops on a chain), as did the bench, coverage (99.8% of lines)
and the mutants (28 of 30, 18 of 20). Neither met setup at SS in sign-off's
slack check on the routed top:

========================================  ========================  ========================
trial                                     ports at the middle of    ports at the foot of
                                          the north edge            the channel, south edge
========================================  ========================  ========================
grid and ECO of                           commit ``b1c709c``        commit ``498c357``
setup at SS, sign-off                     -35.4 ps, 19 endpoints    -14.0 ps, 4 endpoints
worst paths                               bin engine data stages    ``rst_n`` to ``l2_*valid``
hold at FF, sign-off                      +10.2 ps                  +10.5 ps
new ports' worst budget, functional mode  ``scan_out[20]`` +7.2 ps  ``scan_in[21]`` hold +15.0 ps
tile skew in flat timing at SS            not run                   106.4 ps
========================================  ========================  ========================

In the first trial the new ports' buffers and the ``clk`` root buffer crowded
the bin engine's port logic at the middle of the north edge. The second trial
kept the 32 nets unbuffered inside the channel (6 to 125 um each, no wire above
y = 119 um), since the channels have no rows and the port buffers had landed
above the tiles, and the bin engine's data stages met. Its four misses are
reset and handshake paths into the L2 port whose cause was not found; no new
wire comes near them, and the ECO's own extraction read them as met. Neither
trial is part of the design, so the RTL stays as frozen at commit ``31b23c0``
and the chains stay at 5,940 flops. More chains in each tile is the third
attempt; it changes the tile's ports.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran to its end from
a clean checkout of commit ``498c357``. It rebuilt both levels to GDS, gave the
tile the same layout and the same sign-off figures as before, and judged the
top on the new grid. ``signoff.csv`` holds the tile's figures from this run and
the top's from the next::

  SIGNOFF PASS raster_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL raster_partition (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, faults, record
          fail port_skew/func/SS/clk: 0.054224 ns (at most 0.05), u_bin_engine.l2_wdata[130]$_DFF_P_/CLK at 0.6153, mean 0.561; 9 of 1190 port registers over

The drop passed at 1.92% on VDD and 1.75% on VSS, and flat timing gave
101.3 ps of skew across the tiles. With the longer tree of the new grid, the
L2 write-data registers behind their clock gate came 54 ps after the mean.
They are asked for ahead of the other registers when the tree is built, since
gated branches come out later once routed. Asked 40 ps ahead (trial), they came
within 22 ps, but their gate came so early that ``l2_rvalid`` missed setup into
it by 36 ps. Commit ``d169a06`` asks for 30 ps. In the same checkout, on the
unchanged tile and its passed run, the top was rebuilt from its floorplan and
signed off again, and ``make checks`` and ``make check-flat`` ran on the new
final layouts::

  SIGNOFF PASS raster_partition: 29 passed; not applicable: lock, frozen, antenna, faults, record

Flat timing on those layouts (``make check-flat``)::

  FLAT SS func  setup_wns             30.65 ps  pass  register paths of the whole design
  FLAT SS func  boundary_setup       148.78 ps  pass  tiles 4->5
  FLAT SS func  tile_skew            109.67 ps  MISS  limit 100 ps, early min 486.38 ps, late max 596.06 ps, midway spread 30.45 ps
  FLAT SS func  tile_insertion       536.91 ps  info  midway mean over 95172 register clock pins
  FLAT FF func  hold_wns               5.24 ps  pass  register paths of the whole design
  FLAT FF func  boundary_hold         49.23 ps  pass  tiles 4->5
  FLAT FF func  tile_skew             77.56 ps  pass  limit 100 ps

The new tree reached the tile pins 24.3 ps apart, and the ECO's flavours took
that to 14.9 ps, so the skew across the tiles read 109.7 ps, against 101.3 ps on
the layout of commit ``498c357``. It stays open (``signoff/pending``).

=================================  ==========================  ==========================
figure, top                        commit ``498c357``          commit ``d169a06``
=================================  ==========================  ==========================
setup WNS at SS                    +15.3 ps                    +5.5 ps
hold, worst corner                 +5.3 ps                     +4.5 ps
port register skew at SS, clk      54.2 ps (fail)              within 50 ps
static drop, VDD / VSS             1.92% / 1.75%               1.90% / 1.90%
power at TT, workload              467.96 mW                   468.03 mW
cells, SLVT share (flow)           59,970, 17.2%               62,595, 15.6%
hold buffers (flow)                8,829, 10.5%                11,616, 13.6%
wire length                        1,104,400 um                1,106,000 um
skew across the tiles, flat, SS    101.3 ps                    109.7 ps
=================================  ==========================  ==========================

The project's own checks on the final layouts: the scan shift through the tile's 16
chains (four states) and the partition's 20 (compiled, longest chain 5,940
flops), the four-state reset check on the RTL, the synthesized and the final
netlists, and the cell check (SLVT 20.0% of the tile's cells, 19.5% of the
partition's 599,979, hold buffers 4.87% of the tile's cell area) all passed.
``make check-flat-late-tile`` failed on its slowed clock net, as it must.

Neither run had the specification's lock folder beside its checkout, so
sign-off's lock check read not applicable there. ``signoff run --only lock`` in
the project's own checkout passed at both levels.
