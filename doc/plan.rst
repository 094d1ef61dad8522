Raster partition plan
=====================

The raster partition is the GPU's raster and pixel back end for one 64x48-pixel
screen bin. It takes set-up triangles from the shader array, scans them into
2x2 quads, interpolates depth and colour, runs the depth and stencil tests and
blending, and keeps the bin in 48 on-chip SRAMs, which it clears, loads from
and resolves to the L2. The chip carries four partitions. Each writes 48
fragments a cycle at 1.0 GHz, which gives the chip's fill rate of 192 Gpixel/s.

The partition is built on ASAP7 as twelve copies of one hardened raster tile
(``raster_tile``) and a top level (``raster_partition``) that holds the SRAMs,
the primitive input, the bin engine and the register block. What is seen at the
ports and registers is specified in the interface specification. This document
gives the structure, the clocking, the floorplan and the budgets, and derives the
main sizes and margins.


Data flow
---------

A triangle arrives as three 256-bit beats at the west edge. The primitive input
registers each beat and sends it down a chain of tiles, one cycle per tile,
from tile 0 at the west end to tile 11 at the east end. Every tile keeps the
triangles that it may draw and passes every beat on.

Tile ``t`` owns the quads whose x index modulo 4 is ``t mod 4`` and whose y index
modulo 3 is ``t div 4``, so it owns 64 of the bin's 768 quads and neighbouring
quads belong to different tiles. A tile's quads form an 8x8 lattice with a step
of 8 pixels in x and 6 in y. Its local quad address is ``(qy div 3) · 8 + (qx
div 4)``, which fills a 64-word SRAM exactly. With 16 tiles a tile would own 48
quads, and no other count from 10 to 16 divides the bin evenly within 64 words.
The tile is built for twelve: its lattice period of three quad rows and its local
address are fixed, and the RTL refuses any other ``NUM_TILES`` at elaboration.

Each tile writes one quad a cycle into four SRAMs at the top: depth and stencil
for the upper and the lower pixel pair of each quad, and colour for the same
pairs. A word holds two 32-bit pixels.

The bin engine at the middle of the north edge moves the bin between the SRAMs
and the L2, one 256-bit beat (eight pixels of one row) a cycle. Such a beat maps
onto four neighbouring tiles, which sit next to one another in the row.


Raster tile
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - work
   * - ``chain_stage``
     - two beat registers and a registered ready; a beat leaves when the east neighbour and the own queue have taken it
   * - ``triangle_queue``
     - assembles beats by ``prim_last`` framing and holds three triangles, each third of a slot freed after its last reader
   * - ``quad_scan``
     - derives the triangle's lattice constants while the previous triangle scans; tests a whole lattice row of eight quads a cycle at each edge's best corner (24 adds) and issues only the quads that no edge rejects, one a cycle; exact coverage with the top-left rule
   * - ``plane_interp``
     - 24-bit depth and four RGBA8 channels at the four pixels
   * - ``order_scoreboard``
     - counts quads in flight for each hash bucket of the quad address; holds a blended quad until its bucket is empty
   * - ``buffer_port``
     - read address and read data registers, write register and write history
   * - ``depth_stencil_test``
     - stencil test and operations, eight depth functions, forwarding
   * - ``blend_unit``
     - source and destination factors, products ``x·y/255`` rounded to nearest, clamped sums, byte enables

Tile buffer round trip
~~~~~~~~~~~~~~~~~~~~~~

The read address leaves the tile from a register at edge 0. The SRAM captures
it at edge 1, and the read data is registered at the tile's input at edge 2.
The test stage registers its result at edge 3, the two blend stages at edges 4
and 5, and the write register at edge 6. The SRAM captures the write at edge 7,
seven cycles after the address left the tile, against the bound of eight.
Neither the SRAM access nor the wires across the tile edge can be pipelined
further, so the read and write paths across the edge each close in one cycle.

Ordering and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

Quads of one tile keep primitive order through the pipeline. An older quad is
in flight for a younger one until its write is captured at an edge before the
younger quad's read edge. With the stages above that window covers the six
quads ahead. The deeper five are selected in the cycle before the younger
quad's test, when they sit in the test, blend and write registers and in one
write-history register that holds the quad whose write was captured at the
younger quad's own read edge. The SRAM model returns the old word when a read
and a write of one word meet at one edge, and the design does not rely on
this.

A quad whose colour does not depend on the destination takes depth and stencil
from the youngest older quad in flight with the same address, newest first, and
otherwise from the SRAM. The source one quad ahead is the tile's one-cycle loop
(a 24-bit compare, the stencil combine and the forward select between two
registers of the test stage); the deeper sources are selected a cycle earlier
into a register. A quad with blending on reads the destination colour, so the
scoreboard holds it until every older quad in its hash bucket has been written.
A quad counts as written when the SRAM captures its write slot, with or without
enabled bytes, so a quad that fails its tests still empties its bucket.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - work
   * - ``reset_pipe``
     - registers each reset at the boundary and pipelines it to its loads
   * - ``prim_input``
     - port registers, framing, triangle and drop counts, holds the input at a triangle boundary for a command
   * - ``tile_ram``
     - wrapper of one ``fakeregfile_64x64``, expands byte enables to the bit mask
   * - ``buffer_select``
     - selects the tile or the bin engine in front of a tile's four SRAMs
   * - ``bin_engine``
     - command control, clear, load and resolve, AXI4 master
   * - ``reg_block``
     - AXI4-Lite slave on ``reg_clk``, command handshake, interrupt
   * - ``perf_counters``
     - core-domain counters read by the register block
   * - ``clock_gate``
     - wrapper of the kit's integrated clock gate, with its test enable on ``scan_en``

The buffer select is a register that changes only while the tiles are idle and
no command runs, so it adds a gate to the round trip and needs no timing
exception.

A bin command takes effect only at a triangle boundary. The primitive input
then holds ``prim_ready`` low, and the command waits for the chain to drain and
every tile to go idle before it takes the tile buffer. Clear writes all SRAMs
at once, one word a cycle, in 64 cycles. Load and resolve move the bin row by
row as 48 bursts of eight 32-byte beats. A colour resolve is 64 x 48 x 4 bytes,
or 384 beats, and takes 384 cycles of write data when the L2 accepts every
cycle. The bin engine's 256-bit path runs east and west from its port logic at
the middle of the north edge, with a register stage about every 200 um and the
same latency to every tile group, and reaches each SRAM through its select.


Clocks and resets
-----------------

Both clocks come from the chip's clock controller, which divides the 500 MHz
register clock ``reg_clk`` from the 1.0 GHz core clock ``clk`` and delivers the
two with aligned rising edges. Both are defined on their ports with aligned
waveforms and are timed together, so the crossings between them are ordinary
synchronous paths. The two ports are about 500 um apart on the chip, so the
arrival difference between them is an integration requirement (see the
integration notes), and the constraints add it to the uncertainty between the
two clocks.

The core clock enters at the middle of the north edge and feeds one balanced
tree to the 12 tile clock pins, the 48 SRAMs and the top's registers. Every
register of a tile follows its tile's clock pin, so the spread of the pins adds
directly to the skew across the tiles. The timing ECO therefore evens out the
pins on the routed top by the threshold-voltage flavour of the buffers that
serve tile pins alone, which changes no footprint or wire and moves no top
register. A pin that no flavour brings within 2 ps of the others gets a
buffer of its own ahead of it.

The tree's latency follows from the row's length. The far tiles' pins lie
490 um from the clock port and the primitive input's registers 535 um. Routed
clock wires with their buffers take 37 to 55 ps for each 100 um at SS, so after
about 75 ps from the port to the root, the tile pins cannot be reached much
before 280 ps. The tile's own tree adds about 165 ps, so the tile registers see
about 450 ps, and the top's registers are balanced to them. The 5% derates,
early and late, then take about 45 ps of the 100 ps of skew across the tiles,
and the spread of the tile pins (about 6 ps) and of the registers inside a tile
(about 15 ps) take most of the rest. A trunk of large buffers along the band,
with one tap over each tile, reached the far tiles no sooner once routed
(``runs/route_sixth.rst``), so the tree is the builder's own, with the three
provisions below.

* A clock gate drives at most 90 um of registers, the width of one tile, which
  one buffer level below the gate reaches. The bin engine's 256-bit stages
  spread their registers along the band to the SRAM groups that they serve, so
  the tree stage splits each such gate into copies with the same clock and
  enables, one for each 90 um of its registers. Unsplit, the branch below one
  gate took 90 to 135 ps, and the builder balanced every other register to it.
* The SRAMs are clocked 60 ps ahead of the registers. Their inputs need 50 ps
  of hold at every corner, which an early clock meets with few hold buffers,
  but the read data then leaves early too and needs hold buffers on its way
  into the bin engine's return stage. At 80 ps the read data took seven times
  the buffers of the SRAM inputs, and 60 ps left the fewest on the whole top.
* The register clock serves the register block at the west end, and its root is
  delayed until its mean arrival at the registers is within 10 ps of the core
  clock's. Its scan chain ends on a lockup latch beside ``scan_out[23]`` at the
  east edge, which the tree builder would reach with the whole tree. The latch
  is therefore fed through an arm of its own, a BUFx24 every 150 um on
  double-width wires along the row. Routed, the arm takes about as long as the
  register clock's tree with its root delay, so it starts at the port, ahead of
  that delay. Sign-off allows the latch 100 ps from the register clock's mean
  (5% of its period). From the port it comes 72 to 94 ps after the mean, so the
  margin is 6 ps at FF. Fed behind the delay, it came 200 to 250 ps late, and
  with a buffer every 100 um it came later than with one every 150 um.

Synthesis maps every clock gate to ICGx1 RVT, which is too weak to drive its
registers without a buffer behind it. The clock tree stage of each level
therefore sizes every gate to ICGx3 SLVT before it builds the tree, which
shortens the tile's tree by about 45 ps and halves its clock buffers.

Core events never cross as single-cycle pulses, because the register clock sees
only every second core edge. Counters and status live in the core domain and
are read as stable values.

Each reset is synchronous to its own clock, is registered at the boundary, and
fans out through a pipelined tree to the tiles, the bin engine and the register
block. The handshake registers of each port also take the reset pin itself,
so that no port accepts a transfer from the first edge at which its reset is
sampled. The primitive input comes out of reset before the tiles and buffers
up to two beats until tile 0 is ready.


Test
----

Every register is a scan flop. ASAP7's scan flops have no asynchronous reset
and an inverting output, so resets stay synchronous and a chain flush allows
for the inversion. Each tile has 20 chains that enter on its west edge and
leave on its east edge at the same offsets, with a lockup latch on each chain
output. At the top the tile chains are joined through the row into 20 chains
of 12 tile segments, about 4,750 flops each, and the top's own registers form
chains of their own, three on ``clk`` and one on ``reg_clk``. The plan's first
count of 16 chains a tile rested on the estimated tile size, and gave 5,940
flops a chain at the tile's real size. In the ``shift`` mode both clocks run at 100 MHz and
``scan_en`` is 1.


Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - south
     - 12 tiles in one row, tile 0 at the west, channels of at most 10 um
   * - north strip
     - 12 groups of four SRAMs, each above its own tile, upright, in pairs mirrored so that each pair's pins face a shared channel
   * - between the SRAMs and the tiles
     - the bin engine's data stages and the SRAM selects
   * - north edge, middle
     - ``l2_`` pins, ``clk`` and the bin engine's port logic
   * - west end
     - the primitive input and the register block, with the ``prim_`` and ``cfg_`` pins

The sizes follow from synthesis. The tile synthesizes to 37,254 cells with
7,915 flops, or 6,127 um2 with every flop at the size of its scan twin. At 58%
utilization its core is 80.8 x 130.7 um, close to the plan's first estimate of
73 x 118 um. Twelve such tiles with 8.64 um channels, a west strip for the
primitive input and the register block, and a north strip of 28 um SRAMs with
a band of at least 21.6 um for the bin engine's stages below them give a
partition of 1099.4 x 182.5 um, or 6.02:1. A band of 15.4 um, which the top's
cell area alone would call for, crowded the routes between the tiles and the
SRAMs so much that the repair on them missed setup by about 1 ns. The
partition holds 464,742 cells after synthesis (12 x 37,254 + 17,694), a third
above the estimate of 350,000. A synthesis of the top at sixteen tiles, on the
twelve-tile raster tile, gave 611,755, so ``NUM_TILES`` is 12, the count built.

The tile's chain pins (``chain_`` and ``scan_``) sit on its west and east edges
at identical offsets on one layer, so that each channel carries straight wires
with no buffer. Its buffer interface (``buf_``), status outputs, clock pin and
``tile_id`` input are on its north edge below its SRAMs. Tiles route on M1 to
M5 and carry their supply pins on M5 straps. The top routes signals on M1 to M7
and uses M8 and M9 for power only. The SRAMs block M1 to M4 and bring power on
M4.

.. figure:: images/raster_tile_routed.png
   :alt: The routed raster tile and, enlarged, its north-west corner

   The routed tile, 81.6 x 131.8 um, drawn by ``make pictures`` from the layout
   of the release run that the README names. On the left the whole tile, with
   its M2 to M5 wires dimmed over the cells, the VDD and VSS straps on M5 and
   the pins along the north, east and west edges. On the right its north-west
   corner, 6.2 x 9.9 um, with single cells, wires, straps and pins.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - fill rate
     - 12 tiles x 4 fragments = 48 fragments a cycle, of which at least 46 sustained
   * - tile buffer
     - 64 x 48 pixels x 8 bytes = 24 KB = 48 SRAMs of 64 words of 64 bits
   * - colour resolve
     - 64 x 48 x 4 / 32 = 384 beats, at most 384 cycles of write data
   * - clear
     - 64 cycles, every SRAM at once
   * - round trip
     - 7 cycles from read address to write capture, of 8 allowed
   * - forwarding window
     - 6 older quads, one of them in a write-history register
   * - setup
     - SS, 0.63 V, 100 C, 30 ps uncertainty, 5% derate
   * - hold
     - SS and FF, 8 ps uncertainty
   * - port budgets
     - ``prim_`` 450 ps, ``l2_`` 400 ps, ``cfg_`` 1.0 ns of 2 ns, counted from the mean clock arrival
   * - port drive and load
     - ``BUFx2_ASAP7_75t_R`` and 5 fF on every port, in both modes
   * - SLVT
     - at most 35% of cells
   * - hold buffers
     - under 8% of tile cell area
   * - clock skew
     - 100 ps across all tiles in flat timing
   * - static IR drop
     - 3% per rail, shared as 0.75% in the tile and 2.25% at the top, with 1.2 mW for each SRAM
   * - scan chains
     - at most about 5,000 flops a chain


Model checking
--------------

Two Murphi models are checked with ``make model`` (outside CI; it needs the
``rumur`` package). Each runs in under five minutes.

The ordering model clocks the tile's back end edge by edge: the order stage
and its skid register, the scoreboard counts, the read-address register, the
SRAM's read and write capture, the input register, the preselect register, the
test, blend and write registers and the write history. It uses two addresses
that share a hash bucket and one that does not, and opaque, failing and blended
quads, and checks each quad's depth, stencil and colour against a sequential
reference, the write order, the scoreboard counts and a wait bound of seven
cycles at the order stage (six fails). It leaves out pixel and byte lanes, the
test and blend arithmetic, blended quads that fail, and resets, and it holds at
most three quads between the order stage and the write history, so a full
scoreboard is not reached.

The hand-over model clocks the register block, the command handshake, the bin
engine's hold and run, the primitive input's framing and a chain of two tiles,
with ``reg_clk`` on every second core edge. It checks that the engine and the
tiles never own the buffer together, that triangles keep their side of a
command boundary, that each command is reported exactly once as done or
aborted, that no beat is lost, repeated or reordered in the chain, and that a
cooperative environment always reaches an idle state within 48 edges. It
leaves out triangle data, the scan, L2 traffic, counters, tiles beyond two and
reset pipelines longer than one register.

The models settled these rules, which the RTL follows:

* A quad counts in its bucket from the edge at which it leaves the order stage
  to the edge at which the SRAM captures its write slot. A blended quad issues
  when its bucket's registered count is zero.
* The forwarded value is the D24S8 word pair that the SRAM holds after the
  write, so a quad that enables no byte carries the old word that it read.
* The preselect register takes the deeper sources newest first.
* The register block keeps sampling the core's engine-active level and the bin
  engine's core-reset marker through a register reset. Every core reset sets
  the marker, and it stays set until the register block has acknowledged it.
  A fall of the active level that the register block samples while the marker
  reads clear ends the command as done; a marker sampled at or before that
  fall, with a command pending or active, ends it as aborted.
* ``rst_n`` is held low for at least two core cycles, so that a register clock
  edge sees it. A command written in the register cycle in which ``rst_n`` is
  first sampled low is answered OKAY and then ends as aborted.
* ``tile_idle`` is registered from the tile's next state, so that the engine
  never starts while a beat moves between tiles.


Release 1.1
-----------

Release 1.1 adds the interrupt cause ``dropped`` (bit 3 of ``IRQ_ENABLE`` and
``IRQ_STATUS``), as the interface specification states. The change is made
as an ECO on release 1.0's routed top. The tile and the top's floorplan, pins
and clock tree are kept, so that the chip keeps its floorplan and takes only
new views of the top.

The primitive input's drop event is a one-cycle core pulse, and the register
clock sees only every second core edge. The register block therefore widens it
with one core register that repeats the event a cycle later, and the cause
samples the two together at each register clock edge. The widening register
has no reset, because a reset that cleared it could drop the second half of an
event that the counter had already counted. It follows the event, which is
low in a core reset, so it is 0 one cycle into any core reset. The cause
register on ``reg_clk`` takes the same write-one-to-clear and reset logic as
the other causes. The path from the core register to the cause is an ordinary
synchronous path of one core cycle, as for the counters.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - register
     - clock
     - change
   * - ``u_reg_block.drop_prev``
     - ``clk``
     - new, the drop event one core cycle later
   * - ``u_reg_block.irq_enable[3]``
     - ``reg_clk``
     - new
   * - ``u_reg_block.irq_status[3]``
     - ``reg_clk``
     - new
   * - ``u_reg_block.cfg_irq``
     - ``reg_clk``
     - takes the fourth cause
   * - ``u_reg_block.cfg_rdata[3]``
     - ``reg_clk``
     - reads bit 3 of both registers

The ECO starts from the routed and filled top of release 1.0 and runs as
scripted stages, each with its database:

#. The patched RTL is synthesized with release 1.0's script and settings.
#. The fan-in cones of the five registers above, back to registers, ports and
   macro pins, are copied from the new netlist into the database, the five
   registers take the new cones, and the gates that are left driving nothing
   are removed. Each new flop takes its clock from the clock net that drives
   its nearest sibling in the database, a register that the new netlist clocks
   from the same source (the same clock gate, or the ungated clock). A new flop
   therefore sits behind the same gate as the rest of its bank, and never on a
   buffer that serves tile pins or the lockup latch's arm. The three new flops
   are scan flops, stitched into the top's own chain of their clock next to
   their nearest register on it, so the chains of the tile row are not touched.
#. The fill is removed, and the new cells are placed in free sites near their
   pins, with every other cell fixed.
#. The nets whose pins changed are routed again incrementally.
#. A timing ECO on the routed database repairs what the new paths need, with
   new buffers only, placed in free sites and routed incrementally.
#. Fill is inserted again, and the GDS, netlist and parasitics are written.

About 150 cells were expected to be added and 80 removed, on about 300 nets,
as the new cones repeat some decode logic that stays in use elsewhere. The
ECO's first complete run copied 120 cone cells, removed only 13 gates, since
most of the old interrupt logic still feeds the other causes, and added 115
buffers for slew, wire length and one hold path, and the final layout holds 234 new cells. The
router took up 371 nets of release 1.0 again, 272 of them neighbours of the
changed nets. No cell of release 1.0 moves. The ECO's sign-off configuration holds these figures as
goals, and timing, power, IR drop and layers to release 1.0's limits. Its
frozen table keeps the outline, the pins and their order, the placement of
every cell of release 1.0 but the removed gates and the fill, and the clock
tree with the three new flops as its only new sinks. The spread of the tile
clock pins, which the flat timing across the tiles reads, is checked again on
the ECO's layout. Every hand-off view is written again from the ECO's
database, and the integration notes give the new chain lengths.

Release 2.0
-----------

Release 2.0 gates the clock pins of the 48 tile-buffer SRAMs by their own
accesses, and lays out the partition's top again with spare cells. The tile,
the outline, the pins, their order and the SRAM placement are release 1.1's,
so the chip keeps the partition's LEF.

In release 1.1 each SRAM's read clock (``rclk``) and write clock (``wclk``) is
tied to ``clk``. The SRAM's view charges 1.345 pJ for every transition of
either pin, so each SRAM takes 5.38 pJ every cycle whether it is read, written
or idle, and the 48 SRAMs take 264.6 mW of the partition's 456.3 mW.

Clocking
~~~~~~~~

The SRAM wrapper ``tile_ram`` holds two instances of the clock gate wrapper,
one ahead of ``rclk`` enabled by the read enable and one ahead of ``wclk``
enabled by the write enable. The enables are those that the SRAM samples
today, so a pin sees a rising edge exactly in the cycles in which the SRAM
reads or writes. No two SRAMs share a gate. In the tile's mode the two depth
SRAMs of a tile have equal enables, and so have the two colour SRAMs, but the
bin engine's resolve and load walk one SRAM of a group at a time
(``walk_sram`` is one-hot), so the enables differ in the engine's mode. The
partition therefore has 96 gates. Each gate is placed beside its SRAM's clock
pin, in the channel that the pair's pins face, before the clock tree is built.
The tree stage sizes every gate to ICGx3 SLVT, the SRAM gates too, since an
SRAM clock pin loads its gate with 25 fF.

The SRAM clock pins keep their 60 ps lead on the registers, so the hold of
their inputs and of their read data is unchanged. The lead is asked for at the
SRAM pin, as a latency request that the tree builder builds as skew through
the gate, so the gate's clock pin leads the registers by 60 ps plus the gate's
delay (about 30 ps at SS into 25 fF). The tree stage reports the SRAM pins'
lead at SS and FF. The enables keep their registers and paths: a tile's
enable leaves the tile's port register, crosses the tile's north edge and
passes the owner select in ``buffer_select``, and the bin engine's enable
leaves the group bus stage. No stage is added, so the tile-buffer round trip
keeps its 7 cycles of the 8 allowed, and the bin engine its fixed latency.

The enable's budget at SS, from release 1.1's routed top: the worst read
enable into an SRAM (from the group bus stage of group 1, along the band)
met setup with 159.7 ps, and the worst write enable with 186.3 ps, against
the SRAM's 50 ps setup. At the gate the enable loses the gate's delay, since
the gate's clock pin leads the SRAM's, and meets the gate's latch setup in
place of the SRAM's 50 ps. Both are about 30 ps at SS, so about 150 ps of
setup is expected on the enables. Hold at the gate gains the same delay: the
enable is launched 60 ps plus the gate's delay after the gate's clock, and the
latch needs a few picoseconds, so hold there is met with about 100 ps at SS
and about 40 ps at FF, where the tree's delays are about half. The SRAMs' own
50 ps input hold at every corner is met as before, at the SRAM pin, with the
same lead.

The gate's latch is transparent while ``clk`` is low and holds the enable
through the high phase, so a change of the enable after the rising edge, or a
glitch on it from the owner select, cannot cut or add a pulse on the SRAM
clock.

Test and reset
~~~~~~~~~~~~~~

The gates' test enable is ``scan_en``, as for every other gate. In scan shift
every SRAM clock runs, as in release 1.1, and the SRAMs take whatever the
shifting port registers present, which no test reads. In capture
(``scan_en`` 0) each gate passes the edge that the captured enable allows, as
in the functional mode, so the SRAMs see exactly the accesses of the capture
cycle. The SRAMs are not on a chain and hold no reset.

A core reset clears the tile's port registers and the bin engine through the
pipelined reset tree, so both enables are 0 and every SRAM clock stops from the first low phase after the
reset reaches them until the first access after the reset. The SRAM keeps
its last read word on ``rdata`` while ``ren`` is 0, with or without a clock
edge, so gating changes nothing that the tile or the engine reads. A read in
the first cycle after a reset is enabled in the cycle before, through the
latch's transparent low phase, exactly as the SRAM samples ``ren`` today. A register reset touches neither enable. The gate's latch powers up unknown,
and holds an unknown enable until the reset tree clears the port registers,
which the reset's length of at least eight cycles covers. The words that such
an edge can write are unknown until a clear or a load anyway.

Scan does not observe the gates. Their clocks feed only the SRAMs, which are on
no chain, so a stuck-at fault on a gate's enable or output is untestable by
the scan patterns, as the SRAMs' own inputs are. The gating is covered by a
functional check instead: a monitor bound into every SRAM wrapper counts each
clock pin's edges against the accesses of each cycle, in the bench's workload,
bin engine and reset runs (``make check-sram-gates``).

Power
~~~~~

A gated pin takes 2.69 pJ (two transitions) in each cycle of its access and
nothing otherwise. In sign-off's workload (the activity that sign-off's power
check annotates) the enables are high in these shares of the 2,911 cycles,
equal for every tile:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - SRAMs
     - read
     - write
     - clock pins (pJ a cycle)
     - 24 SRAMs (mW)
   * - depth and stencil, upper and lower
     - 40.1%
     - 40.1%
     - 2.16
     - 51.8
   * - colour, upper and lower
     - 2.2%
     - 40.1%
     - 1.14
     - 27.3

The clock pins of the 48 SRAMs therefore take 79.1 mW in place of 258.2 mW.
The rest of the SRAMs' view power, their data pins and leakage, is 6.4 mW and
does not change, so the SRAM views take 85.5 mW. Each gate's clock pin takes
about 0.7 fJ a transition at TT, so the 96 gates take about 0.14 mW, while the
tree's leaf buffers now drive a gate's 2.4 fF in place of an SRAM's 25 fF.
With the top's cells at 10.9 mW, the tiles at 123.1 mW and the specification's
1.2 mW for each SRAM (57.6 mW), the partition is expected at 277.2 mW. The
sign-off goal on ``power_mw`` is 285 mW: the expected figure with 7.8 mW, about
70% of the top's own cells, for a top that is placed, clocked and repaired
again.

Spare cells
~~~~~~~~~~~

The top's band gets one set of spare cells every 90 um, one above each tile,
twelve in all, so that a later change that needs a few gates can be made in
metal. A set holds two scan flops (SDFHx1), a NAND2, a NOR2, an AOI22 and an
OAI22 (each x1), two inverters and two buffers, all RVT, with two tie-low
cells that hold every input at 0, the flops' clocks too. The sets are placed after global placement
and scan stitching, at the middle of the band's height above each tile's
centre, and legalized with the tree stage's placement. Every spare gate and
tie net is marked do-not-touch, so that no repair sizes, buffers or removes
them. The flops get the mark once the tree is built, since the tree builder
stops on a marked flop; their clocks are tied, so the tree never reaches them,
and they are on no scan chain. The ECO stages never sweep a marked cell or a
spare, and restore every mark after their repair. The scan trace counts them apart from the chains, and
the cell check counts every set in the final layout. A set takes 1.52 um2, so
the twelve take 18.2 um2, 0.3% of the top's cell area.

The spare cells are not in the RTL or in the synthesized netlist. Their outputs
drive nothing, so sign-off's equivalence of the final netlist with the
synthesized one and with the RTL sees no difference at any output, and
coverage and mutants, which run on the RTL, do not see them.

RTL freeze
----------

The RTL is frozen at commit ``31b23c0``, the last one that changed ``rtl/``.
From then on an RTL change needs a reason from a sign-off report, a review or
a failing test, given in its commit and in the run records, and the coverage
check runs at every landing. At the freeze the testbench reaches 99.8% of the
partition's lines and branches and all of the tile's. One change came after
it, at commit ``c18f541``: 20 scan chains a tile in place of 16, with the scan
ports of both levels, since the scan trace found 5,940 flops in each chain
through the tile row.
