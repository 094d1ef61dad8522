Integration notes
=================

The raster partition is delivered as a hardened block of 1099.4 x 182.5 um for
the chip's integration. It holds twelve copies of a hardened raster tile, 48
SRAMs of the kit's 64x64 register file and the top's own logic, on one supply
pair and two clocks.

The current release is 2.0, which gates the clocks of the 48 SRAMs by their
accesses and lays out the partition's top again with spare cells. The next
section says what changed for you, and the section after it what release 1.1
changed. Figures in the later sections come from the release run of release
2.0, commit ``51c3f87`` (``make release``). The power breakdown and the view
check are steps of that run. The breakdown writes its tables to
``build/power/power_breakdown.rst``, so that they can be copied here after
each release run.


Release 2.0
-----------

Each SRAM's read clock and write clock now pass through a clock gate of their
own, enabled by the SRAM's read or write enable, so a clock pin sees an edge
only in a cycle in which the SRAM reads or writes. The function at every port
and register is unchanged. The partition's power on sign-off's workload falls
from 456.3 mW to 275.0 mW (see Power). The tile is release 1.0's, byte for
byte. The top was synthesized, placed, clocked and routed again, with the
outline, pins, pin order and SRAM placement of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - view
     - release 2.0
     - note
   * - partition LEF
     - unchanged
     - the abstract written from the new layout equals release 1.1's byte for byte
   * - pin order (``.pins``)
     - unchanged
     -
   * - partition GDS, DEF, netlist, SPEF
     - new
     - a new layout of the top, with 96 SRAM clock gates and 144 spare cells
   * - partition Liberty at SS, TT and FF
     - new
     - new insertion delays (see Clocks), held to the layout by ``make check-views``
   * - partition SDC of both modes
     - same budgets
     - written again from the new database
   * - scan chains
     - unchanged
     - the same 24 chains and lengths as release 1.1 (see Scan)
   * - every tile file
     - unchanged
     - release 1.0's tile, byte for byte

Budget 275.0 mW for the partition in place of 456.3 mW. The SRAMs' share
rests on the kit's placeholder view, as before, so it is an estimate, but with
gated clocks it now follows the accesses: 85.5 mW for the 48 SRAMs at the
workload's duties of 21.2% reads and 40.1% writes.

The SRAMs in scan: the gates' test enable is ``scan_en``, so in scan shift
every SRAM clock runs, and the SRAMs take whatever the shifting port registers
present, as in release 1.1. In capture each gate passes the edge that the
captured enable allows. The SRAMs hold no scan state, and the scan chains do
not observe the gates, so a stuck-at fault on a gate's enable or output is not
testable by the chain patterns. Test the SRAMs and their gates with the
memory test that the chip uses for them.

The partition holds twelve sets of spare cells for later metal changes, one
set above each tile in the band between the tiles and the SRAMs (see Spare
cells). They drive nothing and do not change the function, equivalence or
test patterns.

``make handoff`` writes the 2.0 hand-off to ``build/handoff/release_2.0/``,
with ``_2.0`` in every file name (``raster_partition_2.0.gds``,
``raster_partition_2.0_slow.lib`` and so on). Cell, macro, pin and library
names stay those of release 1.0.


Release 1.1
-----------

Release 1.1 adds the interrupt cause ``dropped``, bit 3 of ``IRQ_ENABLE`` and
``IRQ_STATUS``, which is set whenever ``DROP_COUNT`` counts. The interface
specification gives its timing and marks the change. In release 1.0 the bit
read 0 in both registers and ignored writes, so software that never writes it
sees no difference. No port, no other register and no other behaviour
changed.

The change was made as an ECO on release 1.0's routed top, with the outline,
the pins and their order, the placement of every cell of release 1.0 but 13
removed gates, and the clock tree kept. The tile is release 1.0's, byte for
byte. Sign-off's frozen check holds the ECO's top to these
(``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - view
     - release 1.1
     - note
   * - partition LEF
     - unchanged
     - the abstract written from the ECO's layout equals release 1.0's byte for byte
   * - pin order (``.pins``)
     - unchanged
     -
   * - partition GDS, DEF, netlist, SPEF
     - new
     - 234 cells added in free sites among release 1.0's cells, and 13 removed
   * - partition Liberty at SS, TT and FF
     - new
     - rewritten from the ECO's layout, and held to it by ``make check-views``
   * - partition SDC of both modes
     - same budgets
     - written again from the ECO's database, where the register ports' reference pin is now ``u_reg_block.clear_color[8]`` in place of ``u_reg_block.w_data[21]``, another register of the block near the register clock's mean arrival
   * - scan chains 20 and 23
     - longer by 1 and 2 flops
     - chain 20 is no longer inverted (see Scan)
   * - every tile file
     - unchanged
     - release 1.0's tile, byte for byte

Release 1.1's hand-off is rebuilt on a checkout of its commit, ``27de53b``,
where ``make handoff-eco`` writes it to ``build/handoff/release_1.1/``. Every
file name carries the release (``raster_partition_1.1.gds``,
``raster_partition_1.1_slow.lib`` and so on), so that you can keep releases
side by side. Cell, macro, pin and library names stay those of release 1.0, so
the 1.1 views replace the 1.0 views in the chip's database without any other
change.


Hand-off files
--------------

``make handoff`` copies the views of both levels into
``build/handoff/release_2.0/``, one folder for each level, with the release in
every file name, shown here without it. You need the partition's files to place, route and time
the block in the chip. The tile's files are only needed if you analyse the
partition flat, with the tile's netlist and parasitics in each of its copies,
because the partition's views already contain the tiles.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - partition file (``raster_partition/``)
     - use
   * - ``raster_partition.gds``
     - layout for the chip's GDS merge, with the kit's standard cells and the
       tile's layout merged in. The SRAMs are empty cells (see below).
   * - ``raster_partition.lef``
     - abstract for placement and routing at the chip level: outline, pins and
       routing obstructions, written from the slow corner
   * - ``raster_partition_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF for chip timing, with the insertion delays
       of both clocks (see Clocks)
   * - ``raster_partition.v``
     - final netlist, for flat timing, gate-level simulation, equivalence and
       test pattern generation
   * - ``raster_partition.spef``
     - parasitics of the final layout, from one extraction that serves every
       corner
   * - ``raster_partition.def``
     - final placed and routed layout, for flat extraction or IR analysis at the
       chip level
   * - ``raster_partition_func.sdc``, ``raster_partition_shift.sdc``
     - constraints of the functional and the scan shift mode, for timing the
       routed netlist with its parasitics (see Constraints)
   * - ``raster_partition.pins``
     - pin order along the edges, for the chip's floorplan

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - tile file (``raster_tile/``)
     - use
   * - ``raster_tile.gds``
     - the tile's layout, already merged into the partition's GDS
   * - ``raster_tile.lef``
     - the tile's abstract, which the top's layout used
   * - ``raster_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the tile's timing views, which the partition's views were built on
   * - ``raster_tile.v``, ``raster_tile.spef``, ``raster_tile.def``
     - netlist, parasitics and layout of the tile, for flat analysis of the
       partition (read the SPEF once for each copy, ``gen_tile[0].u_tile`` to
       ``gen_tile[11].u_tile``)
   * - ``raster_tile_func.sdc``, ``raster_tile_shift.sdc``
     - the tile's constraints of each mode
   * - ``raster_tile.pins``
     - the tile's pin order, whose chain pins sit at identical west and east
       offsets so that neighbouring copies connect in a straight line

The SRAMs are not in the GDS. The kit's register file has an abstract and a
typical timing view but no layout, so each of the 48 SRAMs stands in the GDS as
an empty cell named ``fakeregfile_64x64``. You must replace these cells with
the layout of the memory that the chip uses, and check that it fits the
abstract's outline and pins. The GDS therefore cannot pass a full-chip DRC or
LVS as delivered.

The SRAM's timing view is typical only. Sign-off uses it at every corner under
a 10% derate, so every path into or out of an SRAM is an estimate at every
corner, and so are the arcs of the partition's views that pass through one.
Each view carries a comment at its head that says so. The SRAMs' power is an
estimate too (see Power).


Constraints
-----------

Each level's constraints are handed off as one file for each mode, written by
the timer from the routed level, so they need nothing but the netlist. Times
are in ps and loads in fF, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - mode
     - what it times
   * - ``func``
     - functional operation: ``clk`` at 1 ns, ``reg_clk`` at 2 ns, ``scan_en``
       held at 0
   * - ``shift``
     - scan shift: both clocks at 10 ns (100 MHz), ``scan_en`` held at 1, so
       that only the chains are timed

Clocks are propagated. Every port budget is set against a reference pin, a
register clock pin of the level whose clock arrives at the mean of all its
registers, so that the budget counts from the mean arrival as the
specification asks. Each input port is driven by ``BUFx2_ASAP7_75t_R`` and each
port is loaded with 5 fF.

The project's own SDC files, from which these are written, also hold the layout
mode, in which ``scan_en`` is free at the functional clocks with five cycles to
settle, and they take the port budgets from a helper of the sign-off
environment. The timing views were written in that layout mode, from the same
constraints without port drivers, so they carry the scan arcs as well.


Timing views against the layout
-------------------------------

``make check-views`` times each level's port paths twice at SS and FF, once
with the level's Liberty view in a small wrapper and once with its routed
netlist and SPEF, and compares the worst setup and hold slack of each port
group and the first and last clock sink. Both sessions count the budgets from
the clock edge at the port, so the slacks are not sign-off's. Any difference above 10 ps fails. In release 2.0's release run every
difference was below 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - level
     - port group
     - ports
     - largest difference, view against routed
   * - partition
     - ``prim_*``
     - 260
     - 0.77 ps (``prim_ready`` setup, SS)
   * - partition
     - ``l2_*``
     - 624
     - 1.12 ps (``l2_wdata[249]`` setup, SS)
   * - partition
     - ``cfg_*``
     - 103
     - 1.42 ps (``cfg_rdata[29]`` setup, SS)
   * - partition
     - resets
     - 2
     - 0.34 ps (``reg_rst_n`` hold, FF)
   * - partition
     - scan
     - 49
     - 1.08 ps (``scan_out[23]`` setup, FF)
   * - partition
     - clock insertion
     - 2
     - 0.28 ps at ``clk``, 0.26 ps at ``reg_clk``
   * - tile
     - chain
     - 520
     - 0.48 ps (``chain_out_data[165]`` hold, SS)
   * - tile
     - tile buffer
     - 560
     - 0.36 ps (``buf_col_wdata[90]`` hold, SS)
   * - tile
     - status and reset
     - 10
     - 0.22 ps
   * - tile
     - scan
     - 41
     - 1.73 ps (``scan_en`` setup, FF)
   * - tile
     - clock insertion
     - 1
     - 0.19 ps

41 of the partition's ports have no timed path in either session. Of the
outputs, the low eight bits of ``l2_araddr`` and ``l2_awaddr``, every bit of
``l2_arlen`` and ``l2_awlen``, and bit 0 of ``cfg_bresp`` and ``cfg_rresp`` are
constant. Of the inputs, the low two bits of ``cfg_araddr`` and
``cfg_awaddr``, ``l2_rlast`` and bit 0 of ``l2_bresp`` and ``l2_rresp`` are not
read.


Clocks
------

The chip's clock controller delivers ``clk`` (1.0 GHz) and ``reg_clk`` (500
MHz, divided from ``clk``) with aligned rising edges. The two ports are about
500 um apart, on the north edge (``clk``) and the west edge (``reg_clk``), so
each is reached through its own branch of the chip's tree. The partition's
crossings between the two domains are register to register inside the block and
are timed against aligned edges plus an allowance, so chip timing cannot see
them.

The rising edges of ``clk`` and ``reg_clk`` must arrive at the partition's
ports within 20 ps of each other, at every corner and including on-chip
variation on the unshared branches. The partition's constraints add these 20 ps
to the setup and hold uncertainty of every path between the two clocks, in both
directions.

The timing views in the hand-off of commit ``51c3f87`` state the insertion
delay from each clock port to the registers as a minimum and a maximum clock
tree path, rising edge, for a transition at the port from 0 ps to the largest
that the view accepts. For ``clk`` these include the registers inside the
tiles. Balance the chip's tree against them.

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - view
     - corner
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``reg_clk`` min (ps)
     - ``reg_clk`` max (ps)
   * - partition
     - SS
     - 331.0 to 350.8
     - 429.5 to 449.3
     - 353.9 to 372.3
     - 373.3 to 396.9
   * - partition
     - TT
     - 261.5 to 274.8
     - 339.5 to 352.5
     - 284.6 to 296.6
     - 314.5 to 335.8
   * - partition
     - FF
     - 225.1 to 234.7
     - 292.9 to 302.4
     - 249.3 to 257.3
     - 286.7 to 303.1
   * - tile
     - SS
     - 147.2 to 167.0
     - 170.8 to 190.6
     -
     -
   * - tile
     - TT
     - 114.9 to 128.2
     - 134.6 to 147.8
     -
     -
   * - tile
     - FF
     - 97.0 to 106.6
     - 115.7 to 125.2
     -
     -

The largest transition that the partition's views accept is 316 to 317 ps at
``clk`` and 312 to 313 ps at ``reg_clk``, at every corner, and the tile's is
319 ps at its ``clk``. The pin capacitance is 5.4 to 5.9 fF at ``clk`` and
12.0 to 13.0 fF at ``reg_clk`` (SS to FF). The ``reg_clk`` port also drives the first buffer of the arm that
clocks the register chain's lockup latch at the east edge. Sign-off timed the block with a ``BUFx2_ASAP7_75t_R``
driving every input port and 5 fF on every port.


Resets
------

``rst_n`` and ``reg_rst_n`` are synchronous to their own clocks and active low,
and must arrive within the budgets of their interfaces (450 ps after ``clk``
for ``rst_n``, 1.0 ns after ``reg_clk`` for ``reg_rst_n``). Either may be
asserted alone. The interface specification's reset table says what each reset
alone does.

Each reset is registered at the boundary, and the core reset then passes
through a pipelined tree before it reaches the tiles and the top's groups. The
table gives the edge at which each group of registers is reset, counting the
first edge of the reset's own clock that samples the port low as edge 1. When
the core reset ends, counting the first edge that samples the port high as
edge 1, the counters count again from edge 3 and edge 9, and ``l2_bready`` and
``l2_rready`` rise at edge 5, with the bin engine.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - registers
     - edge
     - reset through
   * - ``prim_ready``, ``l2_bready``, ``l2_rready`` and every ``l2_*valid``
     - 1
     - the port itself
   * - primitive input
     - 2
     - boundary register
   * - tiles, bin engine, bin buses, buffer select
     - 5
     - boundary register, two tree stages and the block's own register
   * - ``TRIANGLES``, ``DROP_COUNT``, ``STALL_CYCLES``
     - 3
     - boundary register and one counter stage
   * - ``FRAGMENTS``, ``QUADS``, ``BUSY_CYCLES``, ``WRITE_SPAN``, ``RESOLVE_CYCLES``
     - 9
     - boundary register, two tree stages and five counter stages
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready`` (``reg_clk`` edges)
     - 1
     - the port itself
   * - register block (``reg_clk`` edges)
     - 2
     - boundary register

Hold each reset low for at least eight cycles of its own clock, that is eight
``clk`` cycles for ``rst_n`` and eight ``reg_clk`` cycles for ``reg_rst_n``, as
the interface specification requires. The testbench's shortest resets are
exactly these lengths, and shorter resets are not verified. After ``rst_n``
rises, a command written in the first 8 ``reg_clk`` cycles may be refused with
SLVERR, and from the ninth cycle on a command to an idle partition is accepted.


Primitive sender
----------------

The set-up unit that drives ``prim_*`` must send one transfer with
``prim_abort`` high after its own reset, before its next triangle. Without it a
triangle that the reset cut short joins the next one, and a bin command written
meanwhile waits for a triangle boundary that never comes.


Memory map
----------

The colour and depth surfaces in the L2 must start on 256-byte boundaries and
have row pitches that are multiples of 256 bytes. The registers enforce this by
ignoring the low eight address bits, so every bin row is one burst that never
crosses a 4 KB boundary.


Power
-----

Budget 275.0 mW for the partition at TT and 1.0 GHz, on the workload that
sign-off simulates (a clear, full-bin and mesh drawing, and a colour and a
depth resolve, 2,911 cycles). This is sign-off's figure of the release run of
commit ``51c3f87``. It is an estimate, because 143.1 mW of it rests on the
SRAMs.

Sign-off adds two figures for each SRAM. It computes the SRAM's power from the
kit's timing view at the workload's activity (85.5 mW for the 48), and then
adds the specification's 1.2 mW for each SRAM (57.6 mW). The view gives each
of the SRAM's two clock pins 1.345 pJ for every rising and every falling
transition. Each pin now passes through a gate that opens only in the cycles
of its access, so an SRAM takes 2.69 pJ for each enabled pin in a cycle. On
the workload the depth and stencil SRAMs are read and written in 40.1% of the
cycles and the colour SRAMs read in 2.2% and written in 40.1%. In release 1.1
both pins were tied to ``clk`` and every SRAM took 5.38 pJ a cycle, 264.6 mW
in all. The view is the kit's placeholder for a register file
(``fakeregfile_64x64``), not a model of the chip's memory, so neither figure
describes that memory. To budget the chip's own memory, add 48 times its
power at these duties. With each SRAM at the specification's 1.2 mW alone,
the partition takes 189.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of sign-off's figure
     - power (mW)
   * - top's cells, Liberty at the partition's workload
     - 8.7
   * - SRAMs, Liberty view at the partition's workload
     - 85.5
   * - tiles, 12 x 10.26 mW from the tile's sign-off
     - 123.1
   * - SRAMs, 48 x 1.2 mW, the specification's figure
     - 57.6
   * - total
     - 275.0

The tile's own sign-off runs the same partition workload with the tile's
netlist in every copy, and gives one mean activity for each of its pins. The
input activity of the twelve copies differs by less than 3%, so the mean stands
for each copy. The breakdown below reads both levels' final netlists and
parasitics together, with the tile's activity in every copy and the partition's
activity for the rest. Every pin of both levels has the workload's activity, so
no part rests on a default toggle rate. Each tile copy comes to 10.32 mW,
against 10.26 mW in the tile's sign-off. The 96 SRAM clock gates take 0.17 mW,
and the top's clock network 4.1 mW, against 6.4 mW in release 1.0, since its
leaf buffers now drive a gate's 2.4 fF in place of an SRAM pin's 25 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 24

   * - group
     - cells
     - dynamic (mW)
     - leakage (mW)
     - total (mW)
     - activity
   * - tiles, clock network
     - 8460
     - 46.14
     - 0.40
     - 46.54
     - the tile's sign-off workload
   * - tiles, registers
     - 95220
     - 58.63
     - 0.10
     - 58.73
     - the tile's sign-off workload
   * - tiles, logic
     - 422340
     - 17.53
     - 1.03
     - 18.56
     - the tile's sign-off workload
   * - SRAMs, Liberty view
     - 48
     - 79.32
     - 6.19
     - 85.51
     - the partition's sign-off workload
   * - SRAM clock gates
     - 96
     - 0.16
     - 0.00
     - 0.17
     - the partition's sign-off workload
   * - top, clock network
     - 636
     - 4.08
     - 0.03
     - 4.11
     - the partition's sign-off workload
   * - top, registers
     - 4837
     - 1.57
     - 0.00
     - 1.58
     - the partition's sign-off workload
   * - top, logic
     - 47078
     - 2.84
     - 0.14
     - 2.98
     - the partition's sign-off workload
   * - all cells
     - 578715
     - 210.27
     - 7.90
     - 218.18
     -

The flat total of 218.2 mW leaves out the specification's 1.2 mW for each SRAM,
which sign-off adds. Logic includes the fill and decap cells and the spare
cells, and the tap cells, which have no timing view, are left out. Registers
include the scan lockup latches.

The partition has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh of
2 um straps at an 8 um pitch for each rail. It expects the package's bumps on a
50 um grid for each rail, each a 16 um pad on M9, placed relative to the
partition's lower-left corner with ``VDD`` bumps at x = 25 + 50i um and
y = 45 + 50j um and ``VSS`` bumps at x = 50 + 50i um and y = 20 + 50j um. These
put a row of each rail's bumps over the band between the tiles and the SRAMs,
which draws the most current. The static drop that sign-off reports (1.48% on
``VDD`` and 1.56% on ``VSS``, against the specification's 2.25% for the top) is
computed with exactly these feed points and with the SRAMs' estimated power, so
it is an estimate as well. If the chip's bump grid sits elsewhere, the
partition's drop must be analysed again.


Scan
----

The partition has 24 scan chains, which share ``scan_en``. Chains 0 to 19 run
through the tile row, entering tile 0 on the west edge and passing each tile's
own chain of the same number to tile 11. Chains 20 to 22 hold the top's
registers on ``clk``, and chain 23 those on ``reg_clk``. Lengths come from the scan chain trace of release 2.0's layout and equal
release 1.1's. Release 1.1 added one flop to chain 20 (1,509 flops in release
1.0, inverted) and two to chain 23 (277 in release 1.0), so test patterns of
release 1.0 must be generated again for these two chains. Release 2.0's top
is a new layout, so generate its patterns from its own netlist. The 24 spare
flops are on no chain, and the SRAMs and their clock gates are not observed by
the chains (see Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - chains
     - flops
     - tiles passed
     - clock
     - ``scan_out`` inverted
   * - 0, 4, 8, 12, 16
     - 4,740
     - 12
     - ``clk``
     - no
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15, 17 to 19
     - 4,752
     - 12
     - ``clk``
     - no
   * - 20, 21, 22
     - 1,510
     - 0
     - ``clk``
     - no
   * - 23
     - 279
     - 0
     - ``reg_clk``
     - yes

Shift at 100 MHz, with both clocks running at a 10 ns period and aligned rising
edges, which makes 4,752 shift cycles (47.5 us) for each load. Change
``scan_en`` only while both clocks run at the shift period, and hold it at 0 in
functional operation. The shift mode gives ``scan_in`` and ``scan_out`` a
quarter of the period (2.5 ns) each way. Every chain ends on a lockup latch
that is transparent while its clock is low, so ``scan_out`` changes after the
falling edge of the chain's clock rather than the rising one. A chain marked
inverted delivers the complement of the value shifted in.


Spare cells
-----------

Twelve sets of spare cells stand in the band between the tiles and the SRAMs,
one set above the middle of each tile, for later changes in metal. Each set
holds two scan flops (``SDFHx1``), a ``NAND2x1``, a ``NOR2x1``, an
``AOI22x1``, an ``OAI22x1``, two ``INVx1`` and two ``BUFx2``, all RVT, and two
``TIELOx1`` cells that hold every input at 0, the flops' clocks too. Every
output is open. The cells are marked do-not-touch, so no repair of the flow
sizes, buffers or removes them, and the project's cell check counts every set
in the final layout. Sign-off's equivalence and RTL checks pass with them,
since they drive nothing, and coverage and mutants run on the RTL, which does
not hold them. To use a spare, disconnect its inputs from the tie net, connect
them and its output, and route the changed nets.

.. include:: spare_cells.rst
