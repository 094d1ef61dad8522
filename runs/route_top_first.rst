First routed partition top
==========================

These runs took the partition top from its placement to GDS for the first time
(``make final-top``), on the routed tile's timing views and abstract from
``build/raster_tile/views/`` (see the record of the first routed tile), and judged each
result with ``signoff run signoff/raster_partition.toml --only slack,electrical,clocks,routing,antenna,placement,grid``.
The top was synthesized against the routed tile's slow view (netlist sha256 ``fc5c91ff``
in the last run). The stages after placement run at SS and FF in one session, as in the
tile. The SRAMs are timed by their typical view under the SDC's 10% derate, and the tiles
by their views, so every figure across a tile or SRAM pin is an estimate, and nothing
here is flat timing.

Run 4 also used changes to ``flow/top_cts.tcl`` and ``flow/settings_raster_partition.tcl``
(the register clock's root delay) that are not committed yet.
All top runs used a copy of ``constraints/raster_partition.sdc`` in which the hold
multicycle path from ``scan_en`` carries ``-end``. With the committed file, the setup
multiplier of 5 counts register clock periods at ``reg_clk`` endpoints and the hold
multiplier of 4 counts core clock periods, so the flow mode's hold check from ``scan_en``
to ``u_reg_block.aw_index[9]`` sits 4 ns after the launch and reads -3,782.7 ps after the
tree. Sign-off's modes hold ``scan_en`` constant and do not see it, but the flow's hold
repair would try to pad it.

Clock trees
-----------

The core clock enters at the middle of the north edge. The tree builder balances the top's
registers against the tiles' registers by the insertion delay in the tile views (about
250 ps at SS), so the tiles' clock pins are reached at about 320 ps and the top's
registers at 570 to 660 ps at SS, through up to 20 levels of BUFx12f.

Three settings came out of these runs:

- The SRAMs are asked for 80 ps ahead of the registers, which the builder makes as skew
  on purpose (``-latency_as_skew``). Taken off the tree and hung on it afterwards, each
  with a clock buffer of its own beside its pins, the SRAMs came 60 to 100 ps after the
  registers, and that run's hold repair after the tree stopped at its cap of 20%
  (RSZ-0508, 10,301 buffers) with hold still 44 ps short at FF. Asked 80 ps ahead, the
  next run met hold after the tree with 7,459 buffers. In run 3 the SRAMs' clock pins
  arrive 65 to 86 ps before the register mean at SS.
- Leaf clusters are held to 20 um (``-sink_clustering_max_diameter``). Without it, leaves
  among the SRAMs spanned 60 um and sign-off read 68.9 ps of clock slew at TT on 6 register
  clock pins, against 60.
- The register clock's lockup latch (chain 19) stands beside ``scan_out[19]`` at the east
  edge, 1,000 um from the register block, because its output has only a quarter of the
  register period to reach the pin. Balanced with the block's registers, it takes the root
  of the ``reg_clk`` tree to the middle of the die, and in run 2 ``reg_clk`` reached the
  registers 82 ps after ``clk`` at SS. Run 3 asked for the latch 50 ps late, which kept the
  tree in the register block, but the latch then came 145 ps after the register clock's
  mean once routed, against sign-off's 100 ps for port registers. Run 4 balances the latch
  again and delays the register clock's root one BUFx12f at a time until its mean arrival
  at SS is no more than 10 ps ahead of the core clock's (3 buffers). The match is made on
  placement estimates: once routed, sign-off reads ``reg_clk`` 29 ps ahead of ``clk`` at SS
  and 2 ps at FF.

Results
-------

=========================  ================  ================  ================  ================
figure                     run 1             run 2             run 3             run 4
=========================  ================  ================  ================  ================
changes                    first pass        port nets kept,   latch asked       latch balanced,
                                             20 um leaves      late, root delay  root delay
setup WNS at SS            -37.2 ps          -19.3 ps          -4.8 ps           +6.3 ps
setup misses (TNS)         8 (-117.7 ps)     17 (-158.4 ps)    7 (-14.1 ps)      none
hold at FF                 -4.2 ps           +1.2 ps           +3.8 ps           -4.3 ps
hold misses at FF (TNS)    8 (-11.3 ps)      none              none              5 (-10.3 ps)
hold at SS                 not kept          +21.1 ps          +27.2 ps          +25.2 ps
electrical                 3 ports fail      PASS              PASS              PASS
clock slew at TT           68.9 ps, FAIL     29.4 ps           19.3 ps           20.5 ps
clk port skew at SS        not kept          65.2 ps, FAIL     36.8 ps           53.2 ps, FAIL
reg_clk port skew at SS    not kept          within 100 ps     145.1 ps, FAIL    16.0 ps
clock latency, skew        not kept          646 ps, 96.8 ps   653 ps, 161 ps    659 ps, 97.4 ps
reg_clk against clk, SS    not kept          +82 ps            -23 ps            -29 ps
cells, SLVT share          63,505, 19.6%     59,536, 16.5%     62,740, 19.4%     59,018, 21.0%
hold buffers, share        13,078, 15.5%     10,622, 12.5%     14,998, 16.9%     11,519, 14.0%
router violations          0                 0                 0                 0
wire length (um)           not kept          1,012,509         1,030,617         1,023,139
=========================  ================  ================  ================  ================

All figures but the cell counts and hold buffers are sign-off's, from its own extraction.
Port skew is the largest distance of a register on a port path from its clock's mean
arrival, against 5% of the period. Runs 3 and 4 are the same placement (netlist sha256
``fc5c91ff``, legalized at +84.3 ps with ideal clocks), so they differ only in the trees.
The last run ended::

  PASS  grid         7 of 7 items passed, 257 s
  PASS  placement    4 of 4 items passed, 314 s
  PASS  electrical   13 of 13 items passed, 451 s
  FAIL  slack        34 of 36 items passed, 451 s
          fail hold/func/FF: -0.00427 ns (at least 0), gen_group[1].u_bin_bus_return.return_data[83]$_DFF_P_/QN
          to u_bin_engine.gen_fifo[0].entry[83]$_DFF_P_/D; 5 of 22846 endpoints miss, by 0.0103 ns in all
  FAIL  clocks       15 of 16 items passed, 859 s
          fail port_skew/func/SS/clk: 0.053248 ns (at most 0.05), u_bin_engine.l2_wdata[217]$_DFF_P_/CLK
          at 0.7123, mean 0.659; 62 of 1190 port registers over
  PASS  routing      6 of 6 items passed, 962 s
  N/A   antenna      the kit has no antenna rules

The global router ends each run with some 3,000 tracks over the capacity left after the
25 to 30% that the flow keeps back, all within the layers' real tracks, and with 0.2% of
the die above what detailed routing can fill. Most of the excess is on M6 (2,352 of 3,174
tracks in run 3), the lowest layer that is free over the tiles, and the tightest spots lie
among the SRAMs, at 110% of what detailed routing can fill at (490, 166) um in run 3.
Detailed routing ended with no violations in 14 to 45 s. Run 4 took 3.5 minutes from
floorplan to GDS on 8 threads, GDS merge included, and the sign-off subset 17 minutes.

Weak points
-----------

The estimate of the global routes reads the clock trees of the top about 15% late (754 ps
of mean arrival at SS at global route against 641 ps once extracted in run 3), and the
repair on it adds most of the hold buffers: in run 3 their share of the top's cell area
rose from 8.7% after the tree to 16.9% after global routing. A run that left out the hold repair on
the global routes ended 47 ps short of hold at FF, so the repair stays.

The registers behind the bin engine's clock gates (``u_bus_data_gate``, ``u_write_gate``)
sit at the mean after the tree but 50 to 70 ps after it once routed, which fails sign-off's
port register skew on ``l2_`` registers in runs 2 and 4. The trees are balanced on
placement estimates and not again after routing, and the same holds for the match of
``reg_clk`` to ``clk``. The 4.3 ps of hold at FF in run 4 is on paths from the bin bus
return stage into the bin engine's FIFO, which the top's 10 ps hold margin did not cover
once extracted.

The top's registers are clocked about 600 ps after the core clock port, so 5% of derate on
the branches that part at the first levels of the tree costs each path between distant
registers some 60 ps of setup or hold; this is where the top's hold buffers go (about
3,200 of the chains in run 1 end at a register's D or SI pin).

Not checked: flat timing of the top with the tiles' netlists and parasitics, so neither
the skew across all tiles nor the tile-to-tile boundaries; power, IR drop, DRC and LVS;
the levels check, which needs a whole sign-off run of the tile. In run 2 the flow's
extraction had the twelve tile clock pins within 24 ps of each other at SS (314 to 338 ps),
and the tile's own skew is 18 ps, so the skew across all tiles is likely within its 100 ps,
but it was not measured. Sign-off notes that paths through the SRAMs rest on their
typical view.
