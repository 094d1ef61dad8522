First placement of the tile and the partition
=============================================

This run took the first synthesized netlists of both levels through the layout flow
as far as legalized placement (``make legalize-top``, which builds the tile and its
abstract first). The tile netlist had 36,961 cells and 7,121 registers (sha256
``eee2118a``), and the partition netlist 17,578 cells and 4,806 registers around 12
tile instances and 48 SRAMs (sha256 ``26084f9a``), under the constraints with sha256
``757f4a60`` (tile) and ``3f2d5f10`` (partition). Timing is at the slow corner
(0.63 V, 100 C) with ideal clocks, the SDC's 30 ps setup uncertainty and 5% derate,
and wires estimated from the placement. At the top the tile is timed by the slow view
that the flow writes from the placed tile, so every figure across a tile pin is an
estimate.

Results
-------

========================  =========================  ===========================
figure                    raster_tile                raster_partition
========================  =========================  ===========================
outline                   79.488 x 127.980 um        1073.520 x 173.880 um (6.17:1)
utilization               58.0% at the floorplan,    top cells 9.7% of the core
                          59.4% placed               outside the macros
cells after repair        38,656 (SLVT 19.6%)        38,494 (SLVT 5.5%)
WNS after global place    -18.3 ps                   -290.2 ps
WNS legalized             +14.4 ps                   -157.1 ps
TNS legalized             0                          -459.8 ps
global route usage        23.3%, no overflow left    9.1%, no overflow left
scan chains               16 chains of 445 or 446    16 through the tiles, 3 of
                          flops                      1,510 (clk), 1 of 277 (reg_clk)
========================  =========================  ===========================

Each stage took 0 to 8 s on 8 threads, and both levels together about a minute, of
which the global placements took 4 s (tile) and 8 s (top).

Tile
----

The tile closes at placement. Its worst paths run from the test stage into the first
blend stage, with 14 ps to spare::

  u_test.test_src_color[56]$_DFF_P_/QN  u_blend.stage1_dst_term[60]$_DFF_P_/D   14.4
  u_test.test_dst_color[61]$_DFF_P_/QN  u_blend.stage1_src_term[41]$_DFF_P_/D   17.5
  u_test.test_dst_color[17]$_DFF_P_/QN  u_blend.stage1_src_term[22]$_DFF_P_/D   17.5

The global router's tightest spot is at (67, 79) um, at 96% of what detailed routing
can fill, and nothing in the tile is above it.

On a netlist synthesized earlier in the day (sha256 ``e410e5e8``) the legalized tile
missed by 51.7 ps at ``chain_out_data[119]``. The beat register sat 8 um from the west
edge, next to the triangle queue that it also feeds, and its output crossed 72 um to
the east pin through BUFx2 repeaters that the placement repair had put in every 60 um.
The output budget leaves 220 ps for that wire. With the wire limit raised to 200 um,
longer than any wire inside the tile, or with no limit, the same checkpoint met with
16.8 ps and 17.1 ps, and the flow now uses 150 um. On a later netlist (sha256
``9c765c92``) both limits met (13.4 ps with 60 um, 12.2 ps with 150 um), so the gain
depends on where the beat registers land.

======================  ====================  ==========================
tile netlist e410e5e8   wire limit 60 um      wire limit 200 um
======================  ====================  ==========================
WNS legalized           -51.7 ps              +16.8 ps
worst endpoint          chain_out_data[119]   u_blend.stage1_dst_term[122]
======================  ====================  ==========================

Partition
---------

The top misses only on scan_en, and two port paths come close::

  scan_en (input)     gen_tile[11].u_tile/scan_en (raster_tile)          -157.1
  scan_en (input)     gen_tile[10].u_tile/scan_en (raster_tile)          -126.6
  scan_en (input)     gen_tile[9].u_tile/scan_en (raster_tile)            -83.0
  scan_en (input)     gen_tile[8].u_tile/scan_en (raster_tile)            -42.9
  prim_valid (input)  u_prim_input.drop_event$_SDFF_PP0_/D                  9.3
  rst_n (input)       u_bin_engine.l2_awvalid$_SDFFE_PP0P_/D               22.4

In the flow mode, scan_en is timed at the core clock from the west edge. The tile's
view asks for it 381 ps before the edge, and its constraints leave the top 500 ps for
the buffer tree, while the placed tree reaches tile 11, about 1,000 um away, after
746 ps. The estimate prices every wire at the average of the signal layers, so a
trunk on M6 and M7 would be faster than this, but not by the 157 ps missing. Either
the flow-mode budget of scan_en is shared out again in the constraints of both levels,
or the trunk gets a layer rule in the later stages. In the functional mode scan_en is
held, and in the shift mode the period is 10 ns, so neither sign-off mode sees this
path.

The core reset reaches ``u_bin_engine.l2_awvalid``, ``l2_arvalid``, ``l2_rready`` and
``l2_bready`` from the ``rst_n`` port through a chain of buffers and one gate, with no
register at the boundary, and meets by 22 ps after its 450 ps port budget. A boundary
register in front of that gate would remove the risk.

Global routing ended without overflow, but 2.0% of the die is above what detailed
routing can fill. The tightest spot, at 120%, is at (593, 169) um, over an SRAM group
under the L2 pins, where only M5 to M7 are free and the SRAMs' own M5 straps stand
2.1 um apart.

Checks
------

``scripts/check_floorplan.tcl`` passed on both placed levels. On a copy of the tile DEF
with ``chain_out_data[100]`` moved two M4 tracks north
(``make check-floorplan-moved-pin``) it reported one miss and exited 1::

  MISS pins chain_in_* level with chain_out_*       260 pairs, 1 apart {chain_in_data[100]}

The sign-off command's early run on the tile DEF of netlist ``9c765c92``, with a
scratch design file, passed taps, constraint coverage and exceptions. Its port checks
failed because the tile's limits give no port budgets, which is not a layout matter.

Not checked in this run: hold (the clocks are ideal), static IR drop at either level,
routing, and the early run at the top, which needs the tile's sign-off views. A chain
through the tile row holds 12 x 446 = 5,352 flops, above the plan's figure of about
5,000 for one partition chain.
