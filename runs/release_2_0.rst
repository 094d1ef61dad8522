Release 2.0
===========

Release 2.0 gates each of the 96 SRAM clock pins by its own access and lays
out the partition's top again, with twelve sets of spare cells in the band.
The tile is release 1.0's. The release run built both levels from a clean
checkout of commit ``51c3f87`` and signed them off with the release bars::

  git clone <repository> rel20 && cd rel20
  make release THREADS=8 SIGNOFF_FLAGS="-j 8"

The run took 113 minutes and ended with ``release: every step passed``::

  SIGNOFF PASS raster_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS raster_partition: 30 passed; not applicable: lock, frozen, antenna, faults
  PASS  record       23 of 23 items passed
  check-flat: PASS
  check views: raster_partition SS PASS, every difference within 10 ps
  check views: raster_partition FF PASS, every difference within 10 ps

Lock reads N/A because a clone has no locked files beside it. The tile came
out byte for byte as in release 1.0's run (GDS, DEF, netlist, SPEF and all
four views), and the partition's LEF byte for byte as release 1.1's. The top
came out byte for byte as in the development run of the same flow, whose
``--record`` run wrote ``runs/signoff.csv``, and the power breakdown equals
that run's.

Power
-----

In release 1.1 each SRAM's ``rclk`` and ``wclk`` were tied to ``clk``, and the
SRAM's view charges 1.345 pJ for every transition of either pin. The enables
are high in these shares of the 2,911 cycles of sign-off's workload, equal in
every tile, counted from the activity that sign-off's power check annotates:

=====================  =========  ==========
SRAMs (24 of each)     read       write
=====================  =========  ==========
depth, upper, lower    40.1%      40.1%
colour, upper, lower   2.2%       40.1%
mean of 48             21.2%      40.1%
=====================  =========  ==========

The plan expected the SRAMs' view power to fall from 264.6 to 85.5 mW and
the partition to 277.2 mW. Sign-off's figure is 274.96 mW, against the goal of
285 mW that was set before the first run (``make power-breakdown``)::

  POWER SRAMs, Liberty view           48 cells  dynamic    79.32 mW  leakage    6.19 mW  total    85.51 mW
  POWER SRAM clock gates              96 cells  dynamic     0.16 mW  leakage    0.00 mW  total     0.17 mW
  POWER top, clock network           636 cells  dynamic     4.08 mW  leakage    0.03 mW  total     4.11 mW
  PASS  goals        4 of 4 items passed
        power_mw 274.96 (at most 285)

=====================================================  ===========  ===========
part of sign-off's figure (mW)                         release 1.1  release 2.0
=====================================================  ===========  ===========
SRAMs, Liberty view                                    264.6        85.5
SRAM clock gates                                       none         0.2
top's other cells                                      10.9         8.6
tiles, 12 x 10.26 mW from the tile's sign-off          123.1        123.1
SRAMs, 48 x 1.2 mW, the specification's figure         57.6         57.6
total                                                  456.2        275.0
=====================================================  ===========  ===========

The top's clock network fell from 6.4 to 4.1 mW, because its leaf buffers now
drive a gate's 2.4 fF in place of an SRAM pin's 25 fF.

Layout
------

The first layout of the gated RTL on release 1.1's tree settings came out
late: the tile clock pins at 324.5 to 331.1 ps at SS against 274.6 to
280.4 ps in release 1.1, the top's registers at 487.7 ps against 438.2 ps,
and hold buffers at 7.19% of the top's cell area. The same flow on the folded
release 1.1 RTL without gates gave the same late tree: registers at 496.4 ps
after the tree stage, against 489.7 ps with the gates and 462.8 ps in release
1.0's run. The gates therefore did not cause it. The paths to the farthest
tile pins showed the builder's trunk, with two or three more levels of
BUFx12f than in release 1.0, some of them 8 to 20 um apart.

Trials of the bound on the leaf clusters' diameter put the registers' mean at
the tree stage at 489.7 ps (20 um), 495.1 ps (30 um), 469.2 ps (40 um),
477.6 ps (60 um) and 482.8 ps (80 um). A longer buffer distance changed
nothing, and clusters of at most 40 sinks were later (520.9 ps). The response
is not monotonic, so the bound of 40 um is the best of these trials rather
than a derived value. It routed to tile pins at 284.3 to 289.3 ps, registers
at 446.4 ps and hold buffers at 4.79%.

Sign-off then failed the register clock's port skew: the lockup latch on
``scan_out[23]`` came 129 ps (SS) to 146 ps (FF) after the register clock's
mean, against 100 ps. Placement had moved the latch 15 um down the east
strip, and its arm along that row took 70 ps longer once routed
(``scan_lockup_23/CLK`` at 558.1 ps at SS in the flow's extraction, against
487.7 ps in release 1.1). The tree stage now puts the latch back on its pin's
row before the arm is built, and the latch came 63.3 ps after the mean at FF.

A first sign-off run also stopped in ``gatesim``, because each spare set's
tie net had the name of its tie cell, which the netlist reader refuses. The
nets are now named ``spare_N_low_0`` and ``spare_N_low_1``.

Figures
-------

Sign-off of the top, release 1.1's ECO against release 2.0. Flat timing is
``make check-flat`` on both levels' final layouts.

=====================================================  ===================  ===================
figure                                                 release 1.1          release 2.0
=====================================================  ===================  ===================
power at TT, sign-off's workload                       456.25 mW            274.96 mW
setup, func, SS / TT / FF                              +43.5 / +132.6 /     +19.7 / +123.7 /
                                                       +154.1 ps            +147.1 ps
hold, func, SS / TT / FF                               +27.6 / +17.5 /      +28.3 / +17.2 /
                                                       +11.2 ps             +11.3 ps
flat setup SS, flat hold FF                            +26.2 ps, +11.2 ps   +26.2 ps, +11.4 ps
skew across the tiles, flat, SS / FF                   83.5 / 57.8 ps       84.0 / 60.7 ps
``reg_clk`` port skew (lockup latch), SS / FF          71.7 / 93.8 ps       40.5 / 63.3 ps
``clk`` port skew, FF                                  25.0 ps              24.9 ps
hold buffers, share of the top's cell area             4.57%                5.00% (3,778)
top cell area, sign-off                                6,200.3 um2          6,153.9 um2
top cells synthesized                                  17,818               17,910
static IR drop, VDD / VSS                              1.87% / 1.68%        1.48% / 1.56%
spare cells                                            none                 144 in 12 sets, 18.2 um2
=====================================================  ===================  ===================

Two margins that the release was to keep, and setup, moved:

* Setup at SS fell from +43.5 to +19.7 ps. The worst path is now ``l2_wready``
  into the enable of a bin engine FIFO gate, whose clock pin leads its
  registers. The port's budget counts from the registers' mean, and the new
  tree brings the gate earlier against that mean than release 1.1's did. The
  same kind of path was already the worst at TT in release 1.1.
* The skew across the tiles rose from 83.5 to 84.0 ps at SS (limit 100 ps),
  because the tile pins come 12 to 16 ps later (292.1 to 296.5 ps) and the
  derates act on the longer insertion delay.
* Hold buffers rose from 4.57% to 5.00% of the top's cell area. The SRAM
  inputs now take 82 chains of hold buffers, against 6 before, and the bin
  engine's bus data register 258 against 155, while the FIFO and the primitive
  input's head register take fewer. At the tree stage the SRAM pins lead the
  registers by 42 to 58 ps at SS and 27 to 41 ps at FF, as in release 1.0
  (27 to 43 ps at FF), so the lead alone does not explain the SRAM inputs'
  buffers. The cause was not traced further.

The register clock's port skew improved by 30 ps at FF, and IR drop fell with
the power.

What failed or went unchecked
-----------------------------

* ``make signoff`` was not run on its own. Its steps are those of
  ``make release`` without the release bars.
* The leaf cluster bound was found by trials, listed above, and the builder's
  latency moved by up to 26 ps between them. A later change to the top may
  move it again, so ``make check-flat`` and sign-off's clock checks must run
  on every new top.
* Two of the release's margin targets are missed by small amounts: the skew
  across the tiles is 0.5 ps higher than release 1.1's and hold buffers are
  0.43 points higher. Setup at SS is 23.8 ps lower. All stay within the
  requirements' limits.
* Scan does not observe the SRAM clock gates, so a stuck-at fault on a gate is
  untestable by the chains. ``make check-sram-gates`` covers the gating
  functionally in the simulator, on the RTL, not on the netlist.
* The first full sign-off runs on the development layouts were stopped once
  they had failed (``gatesim``, port skew), so their later checks did not
  run.
