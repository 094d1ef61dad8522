Integration notes
=================

The raster partition is delivered as a hardened block for the chip's
integration, with a hardened raster tile inside it. This document lists what
the chip must provide and what you receive.


Clocks
------

The chip's clock controller delivers ``clk`` (1.0 GHz) and ``reg_clk``
(500 MHz, divided from ``clk``) with aligned rising edges. The two ports are
about 500 um apart, on the north edge (``clk``) and the west edge
(``reg_clk``), so each is reached through its own branch of the chip's tree.
The partition's crossings between the two domains are register to register
inside the block and are timed against aligned edges plus an allowance, so
chip timing cannot see them.

The rising edges of ``clk`` and ``reg_clk`` must arrive at the partition's
ports within 20 ps of each other, at every corner and including on-chip
variation on the unshared branches. The partition's constraints add these
20 ps to the setup and hold uncertainty of every path between the two clocks,
in both directions.


Resets
------

``rst_n`` and ``reg_rst_n`` are synchronous to their own clocks and active low.
Either may be asserted alone. The partition registers each at its boundary, so
it acts one cycle after the port sees it. Hold a reset for at least eight
cycles of its clock. The reset table of the interface specification says what
each reset alone does.


Primitive sender
----------------

The set-up unit that drives ``prim_*`` must send one transfer with
``prim_abort`` high after its own reset, before its next triangle. Without it a
triangle that the reset cut short joins the next one, and a bin command
written meanwhile waits for a triangle boundary that never comes.


Power
-----

The partition has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh of
2 um straps at an 8 um pitch for each rail. It expects the package's bumps
on a 50 um grid for each rail, each a 16 um pad on M9, placed relative to the
partition's lower-left corner with ``VDD`` bumps at x = 25 + 50i um and
y = 45 + 50j um and ``VSS`` bumps at x = 50 + 50i um and y = 20 + 50j um.
These put a row of each rail's bumps over the band between the tiles and the
SRAMs, which draws the most current. The drop that sign-off reports is
computed with exactly these feed points (``signoff/raster_partition.power.toml``).
If the chip's bump grid sits elsewhere, the partition's drop must be
analysed again.


Memory map
----------

The colour and depth surfaces in the L2 must start on 256-byte boundaries and
have row pitches that are multiples of 256 bytes. The registers enforce this by
ignoring the low eight address bits, so every bin row is one burst that never
crosses a 4 KB boundary.


Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - notes
   * - GDS
     - tile and partition, merged with the kit's cells and the SRAM abstracts
   * - LEF
     - tile and partition abstracts
   * - Liberty
     - tile and partition timing views at the slow, typical and fast corners, each written in a session of its own from constraints without a driving cell
   * - netlist
     - final netlists of both levels
   * - SPEF
     - parasitics of both levels, from one extraction that serves every corner
   * - SDC
     - the constraints of both levels, by mode
   * - pin order
     - the pin orders of both levels; the tile's places its chain pins at identical west and east offsets

The SRAM model is the kit's abstract with a typical-only timing view. Figures
that depend on it, such as the SRAMs' own power (1.2 mW each, as the
specification counts it) and the static IR drop, are estimates.
