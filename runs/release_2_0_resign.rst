Release 2.0 signed off again after the tile-count refusal
=========================================================

This run lays out and signs off release 2.0's design after four changes: the
partition and the bin engine refuse at elaboration any ``NUM_TILES`` but 12,
the tile's floorplan check holds the placed utilization to 58% to 62% (it
passed from 56% before), two scan-chain comments in the top's constraints and
layout settings are corrected, and the interface specification states when a
command ends. The run built both levels from a clean checkout of commit
``77486c9`` and signed them off with the release bars::

  git clone <repository> rel && cd rel
  make release THREADS=8 SIGNOFF_FLAGS="-j 8"

It took 95 minutes and ended with ``release: every step passed``::

  SIGNOFF PASS raster_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS raster_partition: 30 passed; not applicable: lock, frozen, antenna, faults
  PASS  record       23 of 23 items passed
  FLAT SS func  tile_skew             84.00 ps  pass  limit 100 ps
  FLAT FF func  boundary_hold         56.31 ps  pass  tiles 6->7
  check-flat: PASS
  check-views-tile: PASS
  check-views-top: PASS
  POWER SRAMs, Liberty view           48 cells  dynamic    79.32 mW  leakage    6.19 mW  total    85.51 mW
  PASS  goals        4 of 4 items passed

Lock reads N/A because a clone has no locked files beside it. The record
check compares with the figures that release 2.0 wrote to
``runs/signoff.csv``, and every figure is equal: setup +19.7 ps and hold
+11.3 ps at the top, +32.3 and +11.6 ps at the tile, 274.96 mW, 17,910 top
cells after synthesis, 6,153.9 um2 of top cell area.

Same layout as release 2.0
--------------------------

The refusal is a generate branch that twelve tiles never take, and the other
changes are comments, checks and documents, so the layout was expected to be
unchanged. To show it, the layout of release 2.0 (commit ``51c3f87``) was
built again with ``make layout THREADS=8`` in a scratch checkout, beside this
run's. These files are equal byte for byte between the two (sha256, first 16
digits):

=================================================  ================
file                                               sha256
=================================================  ================
``raster_tile/final/raster_tile.gds``              a541a3e17b4a1ae6
``raster_tile/final/raster_tile.def``              48482a5c3f7936d7
``raster_tile/final/raster_tile.v``                773570f13d5667f6
``raster_partition/synth/raster_partition.v``      3247533469c4f772
``raster_partition/final/raster_partition.def``    2e40bf8014000dfe
``raster_partition/final/raster_partition.v``      8eb569090a3deb1d
``raster_partition/final/raster_partition.gds``    263d182c647bf20c
``raster_partition/final/raster_partition.spef``   572e429f3a9902bb
=================================================  ================

The layout picture that this run drew equals the committed picture of
release 2.0, so the hand-off in ``build/handoff/release_2.0`` is release
2.0's.

The tile count
--------------

A top built with ``NUM_TILES = 16`` drew quad row q into the words of quad row
q - floor(q / 4), since the tile's lattice and local address serve three rows
of four tiles, and a full-bin triangle counted 3,968 fragments against 3,072.
``make check-tile-count`` (in CI) elaborates the top in the simulator with 12,
10 and 16 tiles and synthesizes it with 16. On the RTL before the refusal it
failed: 10 and 16 elaborated with exit 0, and synthesis of 16 ran through. On
this commit, 12 elaborates and 10 and 16 stop with the RTL's error in both
tools.

Placed utilization of the tile
------------------------------

The placed tile reads 60.5% (6,390 of 10,557 um2), inside the 58% to 62%
band. The new must-fail case, ``make check-floorplan-underfilled`` (in CI),
adds 22 rows below the placed tile's core and moves the die's south edge with
them, which brings the utilization to 57.9% with every pin on its edge. The
check as it stood passed that layout with every item met; it now fails it on
the utilization alone.

When a command ends
-------------------

The interface specification's new figures (Bin commands, Resets, Registers)
were read off the RTL and measured with a scratch bench in the simulator, which
was not kept. It ran each command on an idle partition and swept a core reset
over the ten core edges after the last read beat, write response or clear
write, at both phases of the register clock. W is the register clock edge at
which the command's write response rises, E the last read beat, write
response or clear write:

=====================  ===========  =====================  ===========  ===========
command                E on a       aborted for a reset    busy falls   done set
                       reg. edge    first sampled at
=====================  ===========  =====================  ===========  ===========
colour resolve         no           E + 1 to E + 6         E + 11       E + 13
colour resolve         yes          E + 1 to E + 7         E + 12       E + 14
colour load            no           E + 1 to E + 6         E + 11       E + 13
clear, both surfaces   yes          E + 1 to E + 5         E + 10       E + 12
no-op (0x01)           (W)          W + 1 to W + 5         W + 10       W + 12
=====================  ===========  =====================  ===========  ===========

``aborted`` was set 7 or 8 core cycles after the reset's first edge, by the
phase of the register clock. ``prim_ready`` fell at W + 4 and rose again at
W + 86 for the clear; the clear's 64 writes ran from W + 13 to W + 76 and
``BUSY_CYCLES`` counted 83. A load's or resolve's first address valid rose at
W + 13. A failed load set ``error`` with ``done``. After a core reset,
``l2_bready`` and ``l2_rready`` rose at the fifth edge that sampled ``rst_n``
high, ``TRIANGLES`` read 0 from the third edge of the reset, and the counters'
own resets were released at the second and eighth edges after it.

What failed or went unchecked
-----------------------------

* The report behind this work gave ``prim_ready`` falling 6 core cycles after
  the write response, and 100 cycles low for a clear; the bench here measured
  4 and 82 from the register clock edge at which ``cfg_bvalid`` rises. The
  specification gives the measured figures and the rule in the RTL.
* The clear's end is given for idle tiles only; with triangles still drawing,
  the specification says that the writes wait for them, but gives no bound.
* The counters' clearing at edge 9 and their counting again from edges 3 and 9
  were read off the RTL's reset pipelines; the bench saw the reset release of
  those pipelines and ``TRIANGLES`` clearing at edge 3, not every counter.
* ``make signoff`` was not run on its own; ``make release`` contains its steps.
