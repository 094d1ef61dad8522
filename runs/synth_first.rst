First full-size synthesis
=========================

This run synthesized the raster tile and the partition top from the complete RTL
(``make synth-tile synth-top``), each level on its own at the slow corner (SS, 0.63 V,
100 C) from LVT, RVT and SLVT cells, at high effort on 8 threads, under its own SDC in
the flow mode. The top was synthesized with ``raster_tile`` as a black box timed by the
slow view that the layout flow had written from a placed tile, and with the 48 SRAMs as
macros. A second top was synthesized with ``TOP_PARAMETERS=NUM_TILES=16`` into
``build/raster_partition/synth_16`` to size the other tile count. The tile netlist has
sha256 ``0f036529`` and the top netlist ``c796e3ab``.

Cell counts
-----------

Counts are standard cells. Macros and tile instances are counted apart, and the SLVT
share is of standard cells.

===================  ============  ==============  ==============
figure               raster_tile   top, 12 tiles   top, 16 tiles
===================  ============  ==============  ==============
cells                36,931        17,536          20,859
flip-flops           7,124         4,806           5,401
clock gates          331           19              21
SLVT share           14.7%         0.7%            0.7%
cell area            5,268 um2     2,615 um2       not derived
===================  ============  ==============  ==============

The sizing rule sets ``NUM_TILES`` to whichever of 12 and 16 brings the partition nearest
350,000 cells. The tile does not change with the count, so the partition holds:

===========  ===================================  ===========  ====================
NUM_TILES    tiles x tile + top                   cells        distance to 350,000
===========  ===================================  ===========  ====================
12           12 x 36,931 + 17,536                 460,708      110,708
16           16 x 36,931 + 20,859                 611,755      261,755
===========  ===================================  ===========  ====================

So ``NUM_TILES`` stays at 12. The partition then has 90,294 flip-flops and an SLVT share
of 14.2% (65,409 cells), under the limit of 35%. Both levels are about a third above
the plan's estimates of 28,000 cells a tile and 350,000 for the partition. The figure
moved with the RTL during the day: the first tile netlist had 38,253 cells and 6,873
flip-flops, and later ones between 36,025 and 36,961.

Timing
------

Synthesis meets the core clock by its estimate of the layout with no time to spare, so
every path is sized just to fit and none has margin for what placement loses::

  [FLOW-040] 36931 cells, 7124 of them registers, area 5267.6; the clock of 1000 ps is met with 0 ps to spare
  [FLOW-040] 17596 cells, 4806 of them registers, area 84801.4; the clock of 1000 ps is met with 1 ps to spare

With ideal clocks, wires by fan-out and the nets that synthesis leaves to the layout
unbuffered, the worst setup slacks are these, by start and end point:

=====  ================================  ==================================  =========
level  start                             end                                 slack
=====  ================================  ==================================  =========
tile   ``u_test.test_dst_color``         ``u_blend.stage1_dst_term``         -95.3 ps
tile   ``u_test.test_src_color``         ``u_blend.stage1_src_term``         -81.3 ps
tile   ``u_test.test_src_color``         ``u_blend.stage1_dst_term``         -75.7 ps
tile   ``u_test.test_dst_color``         ``u_blend.stage1_src_term``         -73.1 ps
top    ``l2_wready`` (port)              ``u_bin_engine.walk_index``         -198.7 ps
top    ``u_bin_engine.state``            ``u_bin_engine.address_value``      -192.4 ps
top    ``u_perf_counters.clear_seen``    ``u_perf_counters.resolve_cycles``  -170.7 ps
top    ``l2_wready`` (port)              ``u_bin_engine.walk_surface``       -160.6 ps
top    ``l2_wready`` (port)              ``u_bin_engine.walk_row``           -158.5 ps
=====  ================================  ==================================  =========

In the tile these are the products x*y/255 of the first blend stage, fed from the test
stage. At the top, ``l2_wready`` arrives 400 ps into the cycle and then passes eleven gates
and nets of 19 and 13 pins to the bin engine's walk counters. The bin engine's address
sum and the clear of the performance counters, which reaches ``resolve_cycles`` through
nets that synthesis leaves to the layout to buffer, follow. OpenSTA with the sign-off
SDC in the functional mode, at SS, with ideal clocks and no wire load, finds both levels
met, the tile by 53.1 ps at ``u_blend.stage1_dst_term[102]`` and the top by 22.2 ps at
``u_bin_engine.walk_index[3]``, and ``check_setup`` clean.

On the earlier tile netlists the longest paths ran from ``u_scan.q1_slot`` to
``u_scan.out_valid`` (about 30 gates, -157.9 ps by fan-out wires) and from
``u_interp.p1_slot`` to ``u_interp.quad_depth``. Both are gone from the list above.

Scan enable in the flow mode
----------------------------

The flow mode leaves ``scan_en`` free so that the chains get their hold repair. Timed in
one core cycle, with 750 ps of the cycle given to the top's wire, the tile's own tree to
its 7,124 scan enable pins did not fit in the 220 ps left (2,519 of the pins miss even
without wire load, and 8,014 endpoints missed after placement). The placement repair
judged the target out of reach and stopped early, so the blend paths were left
unrepaired. Both SDCs now give
``scan_en`` five core cycles in the flow mode, since the tester changes it only while
the clocks run at the 10 ns shift period. The legalized tile, with ideal clocks and
wires from the placement, then met:

========================  ====================  ====================
legalized tile            one cycle             five cycles
========================  ====================  ====================
WNS                       -203.8 ps             +33.4 ps
TNS                       -480,079 ps           0
cells after repair        39,223 (SLVT 10.0%)   38,344 (SLVT 23.7%)
========================  ====================  ====================

The sign-off modes hold ``scan_en`` by case analysis and are not changed by this.

Equivalence
-----------

``make equiv-tile`` proved the tile netlist equal to the RTL, with ``scan_en`` held low
and the scan outputs taken off both designs::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

A netlist written from the legalized placement of the same tile netlist, with its scan
flops swapped, its 16 chains stitched and their lockup latches, was proved equal the same
way (``TILE_EQ_NETLIST=``). The job was also seen to fail: with one AND2 of the
synthesized netlist changed to an OR2 it ended ``NOT-EQUIVALENT (exit 1)``.

Not checked
-----------

Hold is not timed by synthesis. The top's figures across the tile pins rest on the
slow view of a placed tile from an earlier netlist, and the SRAM paths on its
typical-only view with a 10% derate, so both are estimates. Ports count from the clock
source in synthesis, which takes the estimated tree depth of about 150 ps off every
output budget and adds it to every input. The sign-off command's early run on this
tile netlist passed lock, constrained and exceptions in both modes, and failed sdc,
because the tile's sign-off configuration gives no port budgets yet against which to
hold the SDC's delays, drivers and loads.
