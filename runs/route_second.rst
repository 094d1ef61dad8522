Second pass to GDS at both levels
=================================

These runs took the current netlists of both levels from synthesis to GDS
(``make layout`` on 8 threads, the tile first and the top on the routed tile's
views), timed the partition flat with every tile copy (``make check-flat``),
and ran sign-off on each level. The tile netlist is that of the RTL frozen at
commit ``31b23c0``, which is also the RTL of the top. The figures in the last
column of each table come from the layout of commit ``94b6f75``; later commits
change no input of the layout. Each stage took under two minutes, and both
levels reached GDS in about 12 minutes, the top's GDS merge included.

Top routes
----------

The tile of three queue slots is 81.6 x 131.5 um, 2.2 um wider and 3.5 um taller
than the one of the first routed top, so the die grew to 1099.4 um and the band
between the tiles and the SRAMs, which the top's utilization sets, fell from
16.7 to 15.4 um. On that band the repair on the global routes buffered long
nets of the bin bus with chains of up to 40 small buffers, and setup after it
read -226.0 ps (run 1) and -1,057.5 ps (run 2, with the settings of the first
routed top). The clock trees reached the farthest registers 400 ps later than
after the tree, since the clock nets took detours round the crowded band.
Held to at least 21.6 um, the band took the same netlist to -2.1 ps after that
repair and to 0 router violations (run 3)::

  Die 1099.440 x 182.520 um (6.02:1), band 21.87 um, tiles 81.648 x 131.490 um at a pitch of 90.288 um

Run 3 ended with -14.4 ps of setup at SS in the bin engine's address arithmetic
and -1.6 ps of hold at FF into its FIFO. A new stage, ``eco``, repairs the routed
database on extracted parasitics and lets the router take each round's changes
(``flow/eco.tcl``). It took run 3 to +31.1 ps and +5.1 ps with no router
violation.

Skew across the tiles
---------------------

Flat timing reads the clock arrival at all 95,172 register clock pins of the 12
tile copies. The skew across the tiles is taken as the latest late arrival less
the earliest early one, so it counts the 5% derates, as the plan's budget does.
Three layouts were tried against the limit of 100 ps at SS:

=============================  =============  =============  =============
figure, SS                     LVT clock      SLVT clock     and tile skew
                               buffers        buffers        bound 10 ps
=============================  =============  =============  =============
skew across the tiles          133.6 ps       115.8 ps       112.4 ps
spread of midway arrivals      38.8 ps        41.5 ps        33.9 ps
insertion delay (mean)         634.7 ps       507.1 ps       524.3 ps
skew at FF                     82.8 ps        79.1 ps        76.8 ps
top registers' mean arrival    656.3 ps       520.4 ps       537.2 ps
=============================  =============  =============  =============

The spread of the registers' own arrivals is a third of the limit. The rest is
the derates on the insertion delay: the top's tree reaches the tile clock pins
about 300 ps after the ``clk`` port and is balanced against the top's
registers, and each tile adds about 220 ps. The plan's budget assumed 500 ps of
insertion and 50 ps of derate. The third column is the layout of commit
``94b6f75``. The SRAM row grid of commit ``fd67fda`` (below) shortened the top's
trees and brought the skew to 106.1 ps. The target stays open with that figure
(``signoff/pending``).
A fourth trial asked the tiles' clock pins for 120 ps ahead of the top's
registers, so that the tiles' insertion would shrink. The tree builder made the
top's registers later instead (597 ps of mean arrival at SS against 537), and
hold after the tree missed by 49 ps at FF, so the run was stopped there. A
shorter top tree, with fewer levels below the bin bus's clock gates, is the next
attempt.

RTL change
----------

The register block's four parameter clock gates took the write strobe with the
``reg_rst_n`` pin in it. Their clock comes about 250 ps before the registers'
mean arrival, which the pin's budget of 1.0 ns counts from, so the path read
-179.7 ps on the global routes of run 1 and -36.9 ps at SS on the routed top
with SLVT clock buffers. Commit ``31b23c0`` takes the pin off their enable. A
write held in the cycle in which ``reg_rst_n`` falls still loads, and the
registered reset clears it a cycle later, before the slave accepts a read. The
12 bench runs, coverage and the mutants pass on it.

Results
-------

Both levels were then signed off whole, the tile first, on the layout of
commit ``94b6f75``::

  SIGNOFF PASS raster_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL raster_partition (not signed off): 28 passed; failed: ir, levels; not applicable: frozen, antenna, faults, record

The top's levels check ran while the tile's run was still going and found no
passed run of the tile; run again on its own once the tile's run had passed, it
passed (``--only levels``). For the same reason the top's whole run counted the
tiles with no power of their own (334.0 mW in all); the later runs of power and
drop count each tile at its run's 11.16 mW, 467.8 mW in all. The top's one real
miss is the static drop::

  FAIL  ir           0 of 2 items passed, 2256 s
          fail drop/VDD: 7.5609 % (at most 2.25), 52.9 mV at gen_tile[4].gen_ram[2].u_tile_ram.u_sram (427.844, 167.28)
          fail drop/VSS: 5.591 % (at most 2.25), 39.1 mV at gen_tile[11].gen_ram[3].u_tile_ram.u_sram (1075.13, 167.28)

==============================  ====================  ====================
figure (sign-off's)             tile                  top
==============================  ====================  ====================
setup WNS at SS                 +35.4 ps              +38.9 ps
hold at FF                      +11.7 ps              +10.6 ps
port register skew at SS        5.4 ps                35.5 ps (clk), 9.1 ps (reg_clk)
clock slew at TT                26.0 ps               20.2 ps
power at TT, workload           11.16 mW              467.8 mW (see below)
static drop, VDD / VSS          0.124% / 0.123%       7.56% / 5.59%
router and DRC markers judged   0 / 0                 0 / 0
cells, SLVT share (flow)        44,782, 20.0%         61,748, 16.7%
cell area, utilization (flow)   6,898 um2, 65.5%      7,127 um2
hold buffers (flow)             4,211, 4.87%          11,715, 13.5%
wire length                     213,270 um            1,079,480 um
==============================  ====================  ====================

DRC ran the kit's deck on 36 of the tile's 126 windows (sign-off's sample) and
left 17,759 markers in 9 rules that stock blocks also break, which it does not
judge. The tile's own drop is fed over its M5 strap pins; the top's drop counts
the tiles with their own run's power and each SRAM at 1.2 mW.

Flat timing (``make check-flat``) on the same layout::

  FLAT SS func  setup_wns             28.46 ps  pass  register paths of the whole design
  FLAT SS func  boundary_setup       134.62 ps  pass  tiles 5->6
  FLAT SS func  tile_skew            112.38 ps  MISS  limit 100 ps, early min 471.17 ps, late max 583.54 ps, midway spread 33.94 ps
  FLAT FF func  hold_wns               9.21 ps  pass  register paths of the whole design
  FLAT FF func  boundary_hold         49.07 ps  pass  tiles 3->4
  FLAT FF func  tile_skew             76.77 ps  pass  limit 100 ps

Paths from or to the partition's ports read up to 7.5 ps worse in flat timing
than at the top alone (hold -7.54 ps at FF from ``l2_rdata[120]``), since the
SDC counts their budgets from the mean clock arrival over every register it
sees, the tiles' included. The top's own sign-off judges them and passes.

The project's own checks on the final layouts all passed: the scan shift
through the tile's 16 chains (four states) and the partition's 20 (compiled,
longest chain 5,940 flops), the four-state reset check on the RTL, the
synthesized and the final netlists, and the cell check (SLVT 19.6% of the
partition's 599,132 cells, hold buffers 4.87% of the tile's cell area).

Static drop at the top
----------------------

The worst points of both rails are the SRAMs, whose 1.2 mW enters their M4 bars
at one corner, and the cells beside them at the north edge (44 mV of VDD drop at
y = 179 um, against 12 mV at y = 140 um). With the bumps at the first grid
origins the nearest ``VDD`` row lay at y = 125 um, 55 um below the SRAMs, and
the row at y = 175 um did not fit on the die. Moving the grids so that each
rail has a row over the band (``VDD`` at y = 145 um, ``VSS`` at 170 um) took the
average VDD drop from 15.1 to 7.4 mV and the worst from 7.56% to 5.63%, with
VSS at 5.33% (sign-off ``--only power,ir`` on the same layout with the moved
feed points). A denser grid over the SRAMs (M5 straps 0.216 um wide and M6
straps at a 3.6 um pitch there) left 24 via spacing markers on V6 after
detailed routing, where its M6 to M7 vias met those of the core grid, so it
was not signed off. Doubling the M7 straps everywhere cost so many routing tracks
that setup fell to -636 ps after the repair on global routes. Moving the SRAMs'
first M5 strap from 0.6 to 0.15 um inside their pins' west end, where sign-off
feeds each SRAM's power into its lowest M4 bar, read 7.71% on VDD with the first
bump grids (against 7.56%), so the path up from that corner is not where the
drop lies; the M6 and M7 straps above the SRAM row carry the SRAMs' and the
band's current together. The fourth attempt gave the SRAM row M6 straps every 3.6 um and M7
straps every 4.18 um of its own, inside the SRAMs' halo, joined from M5 up to
the M8 mesh (commit ``fd67fda``). It routed with no violation and took the drop
to 3.04% on VDD and 2.28% on VSS in a trial layout. The layout of commit
``fd67fda`` is the one signed off below as the final top.

SRAM row grid
-------------

With the SRAM row's own straps the top's clock trees also came out shorter: the
registers' mean arrival at SS fell from 537 to 473 ps, and the tiles' insertion
in flat timing from 524 to 466 ps, which took the skew across the tiles from
112.4 to 106.1 ps at SS. Flat timing on this layout::

  FLAT SS func  setup_wns             10.72 ps  pass  register paths of the whole design
  FLAT SS func  boundary_setup       156.56 ps  pass  tiles 4->5
  FLAT SS func  tile_skew            106.12 ps  MISS  limit 100 ps, early min 415.07 ps, late max 521.19 ps, midway spread 35.29 ps
  FLAT FF func  hold_wns              12.23 ps  pass  register paths of the whole design
  FLAT FF func  boundary_hold         49.43 ps  pass  tiles 2->3
  FLAT FF func  tile_skew             74.98 ps  pass  limit 100 ps

The whole sign-off of the top on this layout, with the tile's passed run::

  SIGNOFF OPEN raster_partition (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
          fail drop/VDD: 3.038 % (at most 2.25), 21.3 mV at clkbuf_leaf_109_clk (1042.15, 179.01)
          fail drop/VSS: 2.2776 % (at most 2.25), 15.9 mV at gen_tile[11].gen_ram[3].u_tile_ram.u_sram (1075.13, 167.28)

==============================  ============================  ============================
figure (sign-off's), top        layout of commit 94b6f75      layout of commit fd67fda
==============================  ============================  ============================
setup WNS at SS                 +38.9 ps                      +24.7 ps
hold at FF                      +10.6 ps                      +12.6 ps
port register skew at SS, clk   35.5 ps                       28.0 ps
clock slew at TT                20.2 ps                       22.2 ps
power at TT, workload           467.8 mW                      466.8 mW
static drop, VDD / VSS          5.63% / 5.33%                 3.04% / 2.28%
cells, SLVT share (flow)        61,748, 16.7%                 58,619, 15.1%
hold buffers (flow)             11,715, 13.5%                 8,708, 11.0%
wire length                     1,079,480 um                  1,075,170 um
==============================  ============================  ============================

The worst VDD point is now a clock buffer at the north-east corner, where the
nearest ``VDD`` bump column stands 17 um to the west, and the worst VSS point the
easternmost SRAM. The project's checks passed again on this layout (scan shift
through all 20 chains of the partition, the reset check, SLVT 19.5% of the
partition's 596,003 cells).


Areas and outline
-----------------

The outline that the tile's 58% utilization gives, for the locked limits at the
freeze:

===========================  ======================  ==========================
figure                       tile                    partition
===========================  ======================  ==========================
cell area, scan size         6,112.4 um2 (synthesis)
core at 58%                  80.784 x 130.410 um
die                          81.648 x 131.490 um     1099.440 x 182.520 um
placed cell area             6,366 um2 (60.4%)       4,948 um2 of top cells
routed cell area             6,898 um2 (65.5%)       7,127 um2 of top cells
===========================  ======================  ==========================

The partition's die holds the 12 tiles at a pitch of 90.288 um (channels of
8.64 um), the 48 SRAMs along the north edge and a band of 21.87 um between them.

Not checked
-----------

The top's partition views (``make views-top``) were not compared with flat
timing, and nothing checks the current density, which the kit does not limit.
