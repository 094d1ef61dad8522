First runs of CI from a clean checkout
======================================

These runs took fresh clones of the repository through ``.ci/run``: the lock,
design, bench and mutant checks at both levels, the tile and top flows to
legalized placement, the equivalence of the placed tile netlist with its RTL,
the early sign-off at both levels and the project's floorplan, scan and reset
checks.

Views at every corner
---------------------

The first run stopped at the top's early sign-off::

  ERROR sdc          0 of 1 items passed, 0 s
          error run: a macro's lib has no entry for TT, typical or typical

The flow wrote only a slow view of the placed tile. It now writes the slow,
typical and fast views, each in a session of its own, since a session with
several corners loaded gives the fast view the slow clock-to-output.

Top synthesized twice
---------------------

The second run placed the top twice. Its synthesis read the tile's slow view
only if the view already existed, so the first pass of a clean build
synthesized the top with a bare black box and a later make call synthesized it
again once the view had appeared. The top is now always synthesized after the
tile's placement, with its view.

Scan output of the register clock's chain
-----------------------------------------

With the tile's view in place, the top missed by 58 ps on one path::

  scan_lockup_19/Q (raster_partition)  scan_out[19] (output)   -58.0

The lockup latch at the end of each chain was placed beside the chain's last
flop, and the register clock's chain ends near the register block about
1,000 um from its pin on the east edge. The latch output had only the port's
quarter period to cross the die, while the last flop has half a period to
reach the open latch. The stitch stage now places each latch beside its
``scan_out`` pin. The same commit buffers every switching port of both levels
in the legalization stage, which the routed tile's sign-off asked for.

Results
-------

=============================  ==================  ==================
figure                         second run          third run
=============================  ==================  ==================
tile setup WNS, legalized      +42.3 ps            +44.2 ps
top setup WNS, legalized       -58.0 ps            +73.0 ps
tile cells, SLVT share         38,668, 23.8%       39,775, 19.5%
top cells, SLVT share          38,180, 10.3%       37,845, 5.9%
tile placed utilization        59.7%               60.4%
placed tile netlist            EQUIVALENT          EQUIVALENT
CI time                        15 min 24 s         about 11 min
=============================  ==================  ==================

Timing is at SS with ideal clocks, the SDC's 30 ps uncertainty and 5% derate.
Both CI times were taken on a machine that was running other layouts at the same
time. The third run (commit ``8f6e451``, the flow scripts as committed there) first
stopped at the floorplan check, whose placed-utilization item allowed only 58% plus
or minus 2 points while the port buffers had brought the placed tile to 60.4%. The
core is sized at 58% of the synthesized area by the floorplan, so the item now
allows up to 4 points above it, and the checks then passed.
