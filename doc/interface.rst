Interface specification
=======================

The raster partition takes set-up triangles on a 256-bit stream, draws them into
one 64x48-pixel screen bin held in its tile buffer, and moves the bin to and
from the L2 over a 256-bit AXI4 master. Software controls it through AXI4-Lite
registers. This document gives everything that can be seen at the ports and
registers, and is the reference for the testbench and the reference model.

Pixel ``(x, y)`` has ``x`` from 0 to 63, increasing to the east, and ``y``
from 0 to 47, increasing downwards. Quad ``(qx, qy)`` holds the four pixels
``(2qx + i, 2qy + j)`` with ``i, j`` in 0 and 1, and the bin holds 32x24 quads.
Pixel ``p = 2j + i`` is the quad's pixel number.


Ports
-----

Every input is sampled and every output is driven at the rising edge of its
clock. No output depends combinationally on an input.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 1.0 GHz
   * - ``reg_clk``
     - in
     - 
     - register clock, 500 MHz, divided from ``clk`` with aligned rising edges
   * - ``rst_n``
     - in
     - ``clk``
     - core reset, synchronous, active low
   * - ``reg_rst_n``
     - in
     - ``reg_clk``
     - register reset, synchronous, active low
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - ``clk``
     - primitive beat handshake
   * - ``prim_data[255:0]``
     - in
     - ``clk``
     - primitive beat
   * - ``prim_last``
     - in
     - ``clk``
     - marks the third beat of a triangle
   * - ``prim_abort``
     - in
     - ``clk``
     - marks a transfer that discards an unfinished triangle
   * - ``l2_*``
     - 
     - ``clk``
     - AXI4 master to the L2, see below
   * - ``cfg_*``
     - 
     - ``reg_clk``
     - AXI4-Lite slave, see below
   * - ``cfg_irq``
     - out
     - ``reg_clk``
     - interrupt, active high
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 
     - scan chains, see the plan: 0 to 19 through the tile row, 20 to 22 on
       ``clk``, 23 on ``reg_clk``

Scan outputs are driven low in the RTL and connected when the chains are
stitched. ``scan_en`` must be 0 in functional operation.


Primitive input
---------------

A transfer takes place at a rising edge of ``clk`` where ``prim_valid`` and
``prim_ready`` are both high. A triangle is three transfers. The triangle word
``T[767:0]`` is sent as beat 0 (``T[255:0]``), beat 1 (``T[511:256]``) and beat
2 (``T[767:512]``), and the sender sets ``prim_last`` on beat 2 only.
``prim_ready`` may fall in any cycle, and a sender must hold the beat while
``prim_valid`` is high and ``prim_ready`` is low. Whenever the tiles keep up,
the partition accepts one beat every cycle.

Framing follows ``prim_last``. The beats since the last transfer that carried
``prim_last`` or ``prim_abort`` (or since reset) form the current triangle.
A transfer with ``prim_last`` that ends exactly three beats completes a
triangle, which is drawn. One that ends fewer or more than three beats drops
the whole triangle, and the drop counter (``DROP_COUNT``) counts one. A
transfer with ``prim_abort`` high carries no triangle data, ignores
``prim_last`` and ``prim_data``, and discards the current triangle; if that
triangle had at least one beat, ``DROP_COUNT`` counts one. A sender that has
been reset alone must send one abort transfer before its next triangle, so
that a triangle that it cut short cannot join the next one.

Triangles are drawn in the order in which they were accepted.

Triangle word
~~~~~~~~~~~~~

All coefficients are two's complement. Each plane ``P`` is evaluated at the
centre of pixel ``(x, y)`` as ``P(x, y) = C + A·x + B·y``, where ``C`` is the
value at the centre of pixel ``(0, 0)`` of the bin and ``x`` and ``y`` are
integers. Every evaluation is therefore an exact sum of whole-pixel steps.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - bits of ``T``
     - field
     - format
   * - ``[31:0]``, ``[63:32]``, ``[95:64]``
     - edge 0 A, B, C
     - 32 bits, 8 fraction bits (units of 1/256)
   * - ``[127:96]`` to ``[191:160]``
     - edge 1 A, B, C
     - as edge 0
   * - ``[223:192]`` to ``[287:256]``
     - edge 2 A, B, C
     - as edge 0
   * - ``[319:288]``, ``[351:320]``, ``[383:352]``
     - depth A, B, C
     - 32 bits, 4 fraction bits (units of 1/16 of a depth step)
   * - ``[384 + 72k + 23 : 384 + 72k]``
     - colour channel k, A
     - 24 bits, 12 fraction bits; k = 0 red, 1 green, 2 blue, 3 alpha
   * - ``[384 + 72k + 47 : 384 + 72k + 24]``
     - colour channel k, B
     - as above
   * - ``[384 + 72k + 71 : 384 + 72k + 48]``
     - colour channel k, C
     - as above
   * - ``[767:672]``
     - draw state ``S[95:0]``
     - see below

.. list-table:: Draw state
   :header-rows: 1
   :widths: 20 25 55

   * - bits of ``S``
     - field
     - meaning
   * - ``[5:0]``, ``[11:6]``
     - ``xmin``, ``xmax``
     - bounding box in pixels, inclusive
   * - ``[17:12]``, ``[23:18]``
     - ``ymin``, ``ymax``
     - bounding box in pixels, inclusive; rows above 47 do not exist
   * - ``[26:24]``
     - ``depth_func``
     - comparison function, see below
   * - ``[27]``
     - ``depth_write``
     - depth write enable
   * - ``[30:28]``
     - ``stencil_func``
     - comparison function
   * - ``[38:31]``
     - ``stencil_ref``
     - reference value
   * - ``[46:39]``
     - ``stencil_read_mask``
     - mask applied to both sides of the stencil test
   * - ``[54:47]``
     - ``stencil_write_mask``
     - bits of the stencil value that may change
   * - ``[57:55]``, ``[60:58]``, ``[63:61]``
     - ``sfail_op``, ``zfail_op``, ``zpass_op``
     - stencil operations, see below
   * - ``[64]``
     - ``blend_enable``
     - blending on
   * - ``[68:65]``, ``[72:69]``
     - ``src_factor``, ``dst_factor``
     - blend factors, see below
   * - ``[76:73]``
     - ``color_mask``
     - colour write mask: bit 0 red, 1 green, 2 blue, 3 alpha
   * - ``[95:77]``
     - 
     - reserved, ignored

Coverage
~~~~~~~~

A pixel is covered when it lies inside the bounding box and, for each edge
``i``, ``E_i(x, y) > 0``, or ``E_i(x, y) = 0`` and the edge is a top or left
edge. An edge is a left edge when ``A > 0``, and a top edge when ``A = 0`` and
``B > 0``. Inside a triangle every edge function is positive. Two triangles
that share an edge with opposite coefficients therefore never both cover a
pixel on it, and together cover every such pixel once. Edge sums are exact:
the partition evaluates them with enough bits that no sum overflows.

Pixel values
~~~~~~~~~~~~

At a covered pixel, the fragment depth is ``clamp(floor(Z(x, y) / 16), 0,
2^24 - 1)`` and each colour channel is ``clamp(floor(P_k(x, y) / 4096), 0,
255)``.

Per-pixel operations
--------------------

Each covered pixel of a triangle is processed in this order. ``Zold`` and
``Sold`` are the depth and stencil stored for the pixel, with the effects of
every earlier triangle applied.

1. Stencil test: ``(stencil_ref & stencil_read_mask) FUNC (Sold & stencil_read_mask)``.
   If it fails, the stencil value becomes ``sfail_op`` applied to ``Sold``, and
   nothing else changes.
2. Depth test: ``Znew FUNC Zold``. If it fails, the stencil value becomes
   ``zfail_op`` applied to ``Sold``, and nothing else changes.
3. Both pass: the stencil value becomes ``zpass_op`` applied to ``Sold``, the
   depth becomes ``Znew`` if ``depth_write`` is set, and every channel enabled
   in ``color_mask`` takes the blended colour.

A stencil value written by an operation ``OP`` is ``(Sold & ~stencil_write_mask)
| (OP(Sold) & stencil_write_mask)``. A pixel that is not covered is unchanged.

.. list-table:: Comparison functions (depth and stencil)
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - passes when
     - never
     - ``<``
     - ``=``
     - ``<=``
     - ``>``
     - ``!=``
     - ``>=``
     - always

For the depth test the left operand is ``Znew`` and the right ``Zold``; for the
stencil test the left is the masked reference and the right the masked stored
value. All compares are unsigned.

.. list-table:: Stencil operations
   :header-rows: 1

   * - code
     - operation
   * - 0
     - keep ``Sold``
   * - 1
     - zero
   * - 2
     - replace with ``stencil_ref``
   * - 3
     - increment, saturating at 255
   * - 4
     - decrement, saturating at 0
   * - 5
     - bitwise invert
   * - 6
     - increment, wrapping
   * - 7
     - decrement, wrapping

Blending
~~~~~~~~

The source colour ``s`` is the fragment colour, and the destination ``d`` is
the stored colour. With ``blend_enable`` clear the result is ``s``. With it set,
each channel ``c`` is ``min(255, m(s_c, F_c) + m(d_c, G_c))``, where ``F`` is
the source factor, ``G`` the destination factor, and ``m(x, y)`` is ``x·y/255``
rounded to the nearest integer (``floor((x·y + 127) / 255)``; there are no
ties). Both factors take any code of the table.

.. list-table:: Blend factors, for red, green and blue and for alpha
   :header-rows: 1

   * - code
     - name
     - colour channels
     - alpha
   * - 0
     - zero
     - 0
     - 0
   * - 1
     - one
     - 255
     - 255
   * - 2
     - source colour
     - ``s_c``
     - ``s_a``
   * - 3
     - one minus source colour
     - ``255 - s_c``
     - ``255 - s_a``
   * - 4
     - destination colour
     - ``d_c``
     - ``d_a``
   * - 5
     - one minus destination colour
     - ``255 - d_c``
     - ``255 - d_a``
   * - 6
     - source alpha
     - ``s_a``
     - ``s_a``
   * - 7
     - one minus source alpha
     - ``255 - s_a``
     - ``255 - s_a``
   * - 8
     - destination alpha
     - ``d_a``
     - ``d_a``
   * - 9
     - one minus destination alpha
     - ``255 - d_a``
     - ``255 - d_a``
   * - 10
     - source alpha saturate
     - ``min(s_a, 255 - d_a)``
     - 255
   * - 11 to 15
     - reserved
     - 0
     - 0

Ordering
~~~~~~~~

The result in the tile buffer is exactly that of processing triangles one
after another in acceptance order, and the pixels of one triangle in any
order. Overlapping triangles, repeated triangles and blended triangles over
one another all follow this rule; a blended triangle may be accepted at a
lower rate than an opaque one.


Tile buffer and L2 layout
-------------------------

The bin holds a depth and stencil word (D24S8: depth in bits 23:0, stencil in
bits 31:24) and a colour word (RGBA8: red in bits 7:0, green 15:8, blue 23:16,
alpha 31:24) for each pixel. After reset the contents are unknown until a
clear or a load.

In the L2, pixel ``(x, y)`` of the colour surface lies at ``COLOR_BASE + y ·
COLOR_PITCH + 4x``, and of the depth surface at ``DEPTH_BASE + y · DEPTH_PITCH
+ 4x``, both little-endian. The bases and pitches are multiples of 256 bytes,
so every bin row is one aligned 256-byte block that never crosses a 4 KB
boundary. On the data bus, byte lane ``4i`` to ``4i + 3`` of a beat holds
pixel ``8b + i`` of the row, where ``b`` is the beat's number in its burst.


AXI4 master (L2)
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - signals
     - dir
     - notes
   * - ``l2_awvalid``, ``l2_awready``, ``l2_awaddr[39:0]``, ``l2_awlen[7:0]``
     - out, in, out, out
     - write address; ``l2_awlen`` is always 7
   * - ``l2_wvalid``, ``l2_wready``, ``l2_wdata[255:0]``, ``l2_wlast``
     - out, in, out, out
     - write data
   * - ``l2_bvalid``, ``l2_bready``, ``l2_bresp[1:0]``
     - in, out, in
     - write response
   * - ``l2_arvalid``, ``l2_arready``, ``l2_araddr[39:0]``, ``l2_arlen[7:0]``
     - out, in, out, out
     - read address; ``l2_arlen`` is always 7
   * - ``l2_rvalid``, ``l2_rready``, ``l2_rdata[255:0]``, ``l2_rresp[1:0]``, ``l2_rlast``
     - in, out, in, in, in
     - read data

The master has no ID signals, so every transaction has ID 0 and responses
return in order. Signals that are absent take their AXI4 defaults: every burst
is incrementing and of the full bus width (32 bytes a beat), and every write
strobe is high. Every burst moves
one bin row of 8 beats. At most 8 read bursts and 8 write bursts are
outstanding. Write data may run ahead of its address. A response other than
OKAY (``00``) or EXOKAY (``01``) marks the command as failed (``STATUS.error``,
interrupt cause ``error``, both set when the command ends), and the command
still runs to its end. Read data of a failed burst is written into the tile
buffer as received. The master holds ``l2_bready`` and ``l2_rready`` high
except in reset: they are low from the first core edge that samples ``rst_n``
low, and high from the fifth core edge after ``rst_n`` rises, counting the
first edge that samples it high as the first.


AXI4-Lite slave (registers)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - signals
     - dir
     - notes
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``
     - in, out, in
     - write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``
     - in, out, in
     - write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     - out, in, out
     - write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``
     - in, out, in
     - read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - out, in, out, out
     - read data

All ``cfg_*`` signals are on ``reg_clk``. The slave has no byte strobes and no
protection signals, so every write writes a whole register. Address bits 1:0
are ignored.


Bin commands
------------

A command is written to ``COMMAND``. It clears, loads or resolves depth,
colour or both:

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - clear
     - every pixel of each selected surface takes ``CLEAR_DEPTH`` or ``CLEAR_COLOR``; the writes take 64 cycles
   * - load
     - each selected surface is read from the L2 into the tile buffer, 48 row bursts each, depth first, rows 0 to 47 in ascending order
   * - resolve
     - each selected surface is written from the tile buffer to the L2, 48 row bursts each, depth first, rows 0 to 47 in ascending order

Below, W is the register clock edge at which a command's write response rises
(``cfg_bvalid``), and core edges are counted from W. A command takes effect at
a triangle boundary, which is a cycle in which no beat of an unfinished
triangle has been accepted: the first boundary at or after core edge W + 4.
``prim_ready`` falls at that edge B, so the beats accepted up to B go ahead of
the command, and it stays low until the command ends. Every triangle accepted
before the boundary is drawn before the command reads or writes the tile
buffer, and every triangle accepted after the command is drawn after it ends.
Every transfer, an abort included, passes along the tile row before the
command can start. Let T be the core edge of the last transfer (a beat or an
abort) accepted up to B. With no triangle left to draw, a load's or resolve's
first address valid rises at the later of B + 9 and T + 22. A colour resolve
sends its 384 write beats in 384 consecutive cycles when the L2 accepts every
cycle.

A command ends at a core edge X that carries a register clock edge:

* a load or a resolve: the first such edge at or after E + 7, where E is the
  core edge at which its last read beat or its last write response is
  accepted;
* a clear: the first such edge at or after E + 6, where E is the edge of its
  last clear write. With no triangle left to draw, X is the first such edge
  at or after the later of B + 78 and T + 91. Tiles that are still drawing
  earlier triangles at B delay the writes, and X, until they are done;
* a command with no surface selected, or with an operation code of 0, takes no
  boundary and ends at X = W + 6.

``STATUS.busy`` falls at X + 4, and the interrupt cause ``done`` (and the cause
``error`` and ``STATUS.error`` if a response failed) is set at X + 6, the
second and third register clock edges after X. A core reset first sampled low
before X ends the command as aborted instead (see Resets); one first sampled
low at X or later leaves it done.


Registers
---------

The slave has a 12-bit byte address and 32-bit data. It accepts one read and
one write at a time, and the two proceed independently. An address that is not in
the table answers SLVERR, and its writes change nothing. Writes to read-only
registers answer OKAY and change nothing. A write takes effect at the
register clock edge at which ``cfg_bvalid`` rises. A read returns the values
held just before the register clock edge at which ``cfg_rvalid`` rises, so it
returns a write's new value only if its ``cfg_rvalid`` rises after that write's
``cfg_bvalid``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - offset
     - name
     - access
     - contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5241_0000 | NUM_TILES``, ``0x5241_000C`` with the twelve tiles built
   * - ``0x010``
     - ``COLOR_BASE_LO``
     - RW
     - colour surface address bits 31:8; bits 7:0 read 0
   * - ``0x014``
     - ``COLOR_BASE_HI``
     - RW
     - colour surface address bits 39:32 in bits 7:0
   * - ``0x018``
     - ``DEPTH_BASE_LO``
     - RW
     - depth surface address bits 31:8; bits 7:0 read 0
   * - ``0x01C``
     - ``DEPTH_BASE_HI``
     - RW
     - depth surface address bits 39:32 in bits 7:0
   * - ``0x020``
     - ``COLOR_PITCH``
     - RW
     - colour row pitch in bytes, bits 23:8; other bits read 0
   * - ``0x024``
     - ``DEPTH_PITCH``
     - RW
     - depth row pitch in bytes, bits 23:8; other bits read 0
   * - ``0x028``
     - ``CLEAR_COLOR``
     - RW
     - RGBA8 clear value
   * - ``0x02C``
     - ``CLEAR_DEPTH``
     - RW
     - D24S8 clear value
   * - ``0x030``
     - ``COMMAND``
     - RW
     - bits 1:0 operation (1 clear, 2 load, 3 resolve), bit 4 depth, bit 5 colour; a write starts a command
   * - ``0x034``
     - ``STATUS``
     - RO
     - bit 0 ``busy``, bit 1 ``error`` (the last command had a failed response; set when it ends), bit 2 ``aborted`` (the last command was ended by a core reset)
   * - ``0x038``
     - ``IRQ_ENABLE``
     - RW
     - bit 0 ``done``, bit 1 ``error``, bit 2 ``aborted``, bit 3 ``dropped`` (from release 1.1)
   * - ``0x03C``
     - ``IRQ_STATUS``
     - W1C
     - the same causes; writing 1 clears a bit
   * - ``0x040``
     - ``PERF_CLEAR``
     - WO
     - writing bit 0 as 1 clears every counter below; reads 0
   * - ``0x044``
     - ``TRIANGLES``
     - RO
     - triangles accepted complete
   * - ``0x048``
     - ``DROP_COUNT``
     - RO
     - triangles dropped by framing or abort
   * - ``0x04C``
     - ``FRAGMENTS``
     - RO
     - covered pixels that passed the stencil and depth tests
   * - ``0x050``
     - ``QUADS``
     - RO
     - quads with at least one covered pixel
   * - ``0x054``
     - ``WRITE_SPAN``
     - RO
     - cycles from the first cycle with a fragment written to the last, inclusive
   * - ``0x058``
     - ``BUSY_CYCLES``
     - RO
     - cycles in which a tile holds work or a command runs
   * - ``0x05C``
     - ``STALL_CYCLES``
     - RO
     - cycles with ``prim_valid`` high and ``prim_ready`` low
   * - ``0x060``
     - ``RESOLVE_CYCLES``
     - RO
     - cycles from the first to the last write beat of the latest resolve, inclusive

Bits that the table does not name read 0 and ignore writes. The register reset
sets every register to 0 except ``ID``, ``STATUS.busy`` and the counters. The
counters are 32 bits and wrap. ``PERF_CLEAR`` clears them at the second core
edge after the register clock edge at which its write takes effect. An event
that would count at that core edge is lost, and every later one is counted.
They count core cycles, live in the core domain, and reset with the core
reset. Counting the first core edge that samples ``rst_n`` low as edge 1,
``TRIANGLES``, ``DROP_COUNT`` and ``STALL_CYCLES`` read 0 from edge 3, and
``FRAGMENTS``, ``QUADS``, ``BUSY_CYCLES``, ``WRITE_SPAN`` and
``RESOLVE_CYCLES`` from edge 9. After the reset, counting the first edge that
samples ``rst_n`` high as edge 1, the first group counts again from edge 3 and
the second from edge 9; events before then are not counted. A value read is
the counter's value at a core edge that coincides with a register clock edge
during the read, so a counter read while it is counting is accurate to a few
cycles.

``cfg_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is
registered, so it changes at the same register clock edge as the bits that
drive it. Bits 31:4 of ``IRQ_ENABLE`` and ``IRQ_STATUS`` read 0.

Dropped-triangle cause
~~~~~~~~~~~~~~~~~~~~~~

The cause ``dropped`` (bit 3, from release 1.1) records that the primitive
input dropped a triangle, by framing or by an abort of a started triangle. It
is set for every drop that ``DROP_COUNT`` counts. Take a drop whose transfer
(the beat with ``prim_last``, or the abort) is accepted at core edge ``t``:

* ``DROP_COUNT`` counts at edge ``t + 1``.
* ``IRQ_STATUS.dropped`` is set at the first ``reg_clk`` rising edge after
  ``t``, which is edge ``t + 1`` or ``t + 2``, whichever carries a register
  clock edge. ``cfg_irq`` rises at the same edge if ``IRQ_ENABLE.dropped`` is 1.
* No drop is lost. A drop in a core cycle that has no register clock edge is
  held for the next one, and drops at consecutive core edges set the same bit.
  The cause records that at least one drop happened since it was last cleared,
  not how many; ``DROP_COUNT`` gives the number.
* A write of 1 to bit 3 of ``IRQ_STATUS`` clears it. If a drop sets the cause at
  the register clock edge at which that write takes effect, the cause stays
  set, as for the other causes.
* A drop that would count at the core edge at which ``PERF_CLEAR`` clears the
  counters is lost to ``DROP_COUNT`` but still sets the cause.

The cause is a register on ``reg_clk`` and resets with the register reset only:

* ``reg_rst_n`` alone clears the cause, and ``cfg_irq`` falls, as the Resets
  section gives. Drops whose transfer is accepted before the register clock
  edge at which ``reg_rst_n`` is first sampled high are not recorded, and those
  accepted at that edge or later are.
* ``rst_n`` alone keeps the cause. A transfer at the edge at which ``rst_n``
  is first sampled low still takes place, because ``prim_ready`` was high
  before it, so a drop that it makes is counted and sets the cause (the count
  then clears with the other counters). The beats of a triangle cut short by
  the reset are lost without a count and do not set the cause. Beats sent
  after the reset are framed anew, so the rest of a cut triangle that ends
  with ``prim_last`` is dropped and counted, and sets the cause. A sender
  avoids that by sending an abort first.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the cause ``dropped`` as bit 3 of ``IRQ_ENABLE`` and
``IRQ_STATUS``. In release 1.0 that bit of both registers read 0, and a write of
1 to it had no effect. No port, no other register and no other behaviour
changed. The three new registers are scan flops on two of the top's own scan
chains, whose lengths change, as the integration notes give.

Command handshake
~~~~~~~~~~~~~~~~~

A write to ``COMMAND`` is accepted with OKAY when ``STATUS.busy`` is 0 and the
core is out of reset. ``STATUS.busy`` rises with the write response and
``STATUS.error`` and ``STATUS.aborted`` clear. A write to ``COMMAND`` while
``busy`` is 1 or while the core is in reset answers SLVERR and changes nothing.
The core leaves reset through a short pipeline, so a write in the first 8
register clock cycles after ``rst_n`` rises may also be refused; from the ninth
cycle on, a write to an idle partition is accepted. The order between a
command and a core reset that meet in one register cycle is free: the command
is either refused, or accepted and then ended as aborted. ``busy`` stays 1 until the command's own end, even across a register
reset.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two quads of one pixel in flight
     - processed in triangle order; see Ordering
   * - a command written while triangles stream
     - takes effect at the next triangle boundary; see Bin commands
   * - a command written while one runs
     - SLVERR, no effect
   * - a read and a write of one register accepted in the same cycle
     - the order is free; the read returns the old or the new value
   * - an ``IRQ_STATUS`` write of 1 in the cycle in which its cause is set
     - the cause stays set
   * - ``PERF_CLEAR`` in a cycle in which a counter counts
     - the counter is cleared, and that event is lost
   * - ``PERF_CLEAR`` clearing at the edge at which a drop would count (release 1.1)
     - ``DROP_COUNT`` loses the drop, and ``IRQ_STATUS.dropped`` is set
   * - reading and writing one word of a tile SRAM in one cycle
     - never happens between drawing and a command; inside drawing, forwarding gives the newer value


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``rst_n`` alone
     - the primitive input, the tiles and the bin engine return to idle; any triangle in flight is lost without a count; an L2 transfer in flight is abandoned (the L2 port shares this reset); the counters clear. The tile buffer and the registers keep their contents. A command that was pending or running and whose end X (see Bin commands) comes after the first edge that samples ``rst_n`` low ends with ``STATUS.aborted`` and the interrupt cause ``aborted``, set at the first register clock edge at or after the seventh core edge after that edge, and sets no ``done``. ``IRQ_STATUS.dropped`` keeps its value. ``prim_ready``, ``l2_bready``, ``l2_rready`` and every ``l2_*valid`` are low in reset.
   * - ``reg_rst_n`` alone
     - the registers return to their reset values (``IRQ_STATUS.dropped`` too, which records no drop before the edge at which ``reg_rst_n`` is first sampled high), and ``cfg_irq`` falls, at the second register clock edge at which ``reg_rst_n`` is sampled low, because the reset is registered once at the boundary, and the slave answers nothing while in reset (``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low). A command in flight runs to its end with the parameters that it took when it was written (the core takes them at the second core edge after the register clock edge at which the write takes effect, before it waits for a triangle boundary); ``STATUS.busy`` reads 1 until it ends, and its end then sets ``done``.
   * - both
     - as each alone

A port's ready and valid outputs are low from the first rising edge at which
its reset is sampled low. After the reset ends, each port may accept a
transfer in the first cycle, and a transfer that it accepts is processed
normally. Hold each reset for at least eight cycles of its clock.
