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
  register period to reach the pin. Balanced with the block's registers, it pulled the root
  of the whole ``reg_clk`` tree to the middle of the die, and ``reg_clk`` reached the
  registers 82 ps after ``clk`` at SS. The latch is now asked 50 ps late, which keeps the
  tree in the register block, and the tree's root is then delayed one BUFx12f at a time
  until its mean arrival at SS is within 10 ps of the core clock's. The lag alone, in one
  run, left ``reg_clk`` 150 ps early.

Results
-------

===========================  ===================  ===================  ===================
figure                       run 1                run 2                run 3
===========================  ===================  ===================  ===================
changes                      first pass           port nets kept,      register clock
                                                  20 um leaves         matched
setup WNS at SS (sign-off)   -37.2 ps             -19.3 ps             see below
endpoints missing setup      8 (-117.7 ps)        17 (-158.4 ps)
hold at FF (sign-off)        -4.2 ps              +1.2 ps
hold at SS (sign-off)        not kept             +21.1 ps
electrical                   3 ports unbuffered   PASS
clock slew at TT             68.9 ps (FAIL)       29.4 ps
port register skew at SS     not kept             65.2 ps (FAIL, 50)
clock latency, skew          not kept             646 ps, 96.8 ps
reg_clk against clk at SS    not kept             +82 ps               -18 ps (flow)
cells, SLVT share            63,505, 19.6%        59,536, 16.5%        62,740, 19.4%
hold buffers, share of area  13,078, 15.5%        10,622, 12.5%        14,998, 16.9%
global route overflow        none over tracks     none over tracks     none over tracks
router violations            0                    0                    0
===========================  ===================  ===================  ===================

The global router ends each run with some 3,000 tracks over the capacity left after the
25 to 30% that the flow keeps back, all within the layers' real tracks, and with 0.2% of
the die above what detailed routing can fill. Most of the excess is on M6 (2,352 of 3,174
tracks in run 3), the lowest layer that is free over the tiles, and the tightest spot of
run 3 lies among the SRAMs, at 110% at (490, 166) um. Detailed routing ended with no violations in 16 to 45 s.

Weak points
-----------

The estimate of the global routes reads the clock trees of the top about 15% late (754 ps
of mean arrival at SS at global route against 641 ps once extracted in run 3), and the
repair on it adds most of the hold buffers: the share of the top's cell area rose from
8.7% after the tree to 16.9% after global routing. A run that left out the hold repair on
the global routes ended 47 ps short of hold at FF, so the repair stays.

The registers behind the bin engine's clock gates (``u_bus_data_gate``, ``u_write_gate``)
sit at the mean after the tree but 60 to 70 ps after it once routed, which fails sign-off's
port register skew on ``l2_`` registers in run 2. The tree is balanced on placement
estimates and not again after routing.

The top's registers are clocked about 600 ps after the core clock port, so 5% of derate on
the branches that part at the first levels of the tree costs each path between distant
registers some 60 ps of setup or hold; this is where the top's hold buffers go (about
3,200 of the chains in run 1 end at a register's D or SI pin).

Not checked: flat timing of the top with the tiles' netlists and parasitics, so neither
the skew across all tiles nor the tile-to-tile boundaries; power, IR drop, DRC and LVS;
the levels check, which needs a whole sign-off run of the tile. Sign-off notes that paths
through the SRAMs rest on their typical view.
