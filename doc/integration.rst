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
     - parasitics of both levels at each corner
   * - SDC
     - the constraints of both levels, by mode
   * - pin order
     - the tile's pin order, which places its chain pins at identical west and east offsets

The SRAM model is the kit's abstract with a typical-only timing view. Figures
that depend on it, such as the SRAMs' own power (1.2 mW each, as the
specification counts it) and the static IR drop, are estimates.
