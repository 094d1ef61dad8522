First routed tile
=================

This run took the raster tile from its legalized placement to GDS for the first time
(``make final-tile``, then ``make views-tile``) and judged the result with
``signoff run signoff/raster_tile.toml --only slack,electrical,clocks,routing,antenna,placement,grid``.
The tile netlist has sha256 ``0f036529``. The stages after placement run at SS and FF in
one session, with the SDC's 30 ps setup and 8 ps hold uncertainty and 5% derate. The clock
tree is built from the ``clk`` pin on the north edge with BUFx12f (LVT) cells and its wires
priced on M5, under a skew limit of 25 ps. After the tree the SDC is read again with
propagated clocks, setup is repaired with a 10 ps margin and hold with a margin at both
corners. Global routing uses M2 to M5 with 25 to 30% of each layer kept back, and repairs
again on the routes. The stages after legalization took 35 to 55 s on 8 threads, the GDS
merge about a minute and the three timing views half a minute.

Port buffers
------------

The first sign-off run passed timing, clocks, routing, placement and the grid, but failed
the electrical check on 39 ports::

  FAIL  electrical   12 of 13 items passed, 179 s
        fail port_buffers: 39 ports meet logic with no buffer or pad between: chain_in_data[14],
        chain_in_data[15], chain_in_data[170], chain_in_data[180], chain_in_data[181] and 34 more

Synthesis and the placement repair had buffered most ports, but 23 chain inputs fed AO32
and NAND2 gates directly, and 16 outputs shared their net with gates inside the
tile (``buf_waddr``, ``buf_*_ren``, ``chain_out_last``, ``chain_out_valid`` and a few data
bits). The legalization stage now runs ``buffer_ports`` before its repair, at both levels.
The same run showed 6.7 ps of hold at FF after extraction against the 10 ps margin of the
repair, which leaves little for flat timing at the top, where hold inside a block reads a
few ps worse than in the block alone, so the tile's hold margin was raised to 15 ps.

The lockup latch at the end of each chain is now placed beside its ``scan_out`` pin rather
than beside the chain's last flop (a fault seen at the top, where the register clock's chain
ends 1,000 um from its pin). In the tile both places are at the east edge.

Results
-------

==========================  ========================  ========================
figure                      first run                 after the fixes
==========================  ========================  ========================
setup WNS at SS (sign-off)  +36.0 ps                  +38.4 ps
hold at FF (sign-off)       +6.7 ps                   +11.5 ps
hold at SS / TT (sign-off)  +23.0 / +14.1 ps          +26.7 / +20.6 ps
TNS setup and hold          0                         0
cells, SLVT share           42,515, 17.0%             44,484, 18.8%
cell area, utilization      6,379 um2, 64.4%          6,528 um2, 65.9%
hold buffers                3,449, 4.4% of area       4,378, 5.4% of area
clock latency, skew         255 ps, 16.1 ps           252 ps, 17.8 ps
port register skew          6.9 ps                    8.5 ps
clock slew at TT            32.5 ps                   30.9 ps
global route overflow       none (34.6% used)         none (34.8% used)
router violations           0                         0
wire, vias                  192,350 um, 351,563       194,003 um, 362,525
electrical                  FAIL (port buffers)       PASS
==========================  ========================  ========================

Setup, hold and skew are sign-off's figures from its own extraction. Hold buffers are the
cells that hold repair added (named ``hold*``), against the standard-cell area without taps
and fillers; the limit is 8%. The flow's own extraction read +30.3 ps of setup at SS and
+12.1 ps of hold at FF. The clock tree builder reported 242 to 258 ps of latency and
15.6 ps of skew without derates; the flow reads 222 to 284 ps at SS with the 5% derate
on both sides. The tightest spot of the global routes, at (19, 105) um, is at 91% of what
detailed routing can fill. Between the two runs the nets between the ports and their
buffers were also marked dont_touch, after a top-level run lost three port buffers to the
later repairs. Two runs of the clock tree stage on the same checkpoint gave identical
results.

The sign-off run after the fixes ended::

  PASS  placement    4 of 4 items passed, 23 s
  PASS  grid         7 of 7 items passed, 65 s
  PASS  electrical   13 of 13 items passed, 176 s
  PASS  slack        30 of 30 items passed, 177 s
  PASS  routing      6 of 6 items passed, 278 s
  PASS  clocks       10 of 10 items passed, 663 s
  N/A   antenna      the kit has no antenna rules
  SIGNOFF PARTIAL raster_tile (not signed off): 6 passed; not applicable: antenna

Its worst setup path runs from ``u_test.test_dst_color[127]`` into
``u_blend.stage1_src_term[110]``, and its worst hold path at FF from the chain's skid register
into a scan input of ``u_scan.step_edge[0][5]``.

Not checked
-----------

This run did not check power, IR drop, DRC or LVS on the GDS, equivalence of the routed
netlist, or the tile inside the top in flat timing. ASAP7's LEF has no antenna rules, so the
flow's antenna check and sign-off's read nothing. Sign-off notes that neither Liberty nor the
SDC limits fanout, and that nets with a non-default rule were held to the LEF's spacing.
