Release 1.0
===========

Release 1.0 is commit ``7ba0352``. It was built by one run from a clean
checkout::

  make release THREADS=8 SIGNOFF_FLAGS="-j 8"

The run rebuilt the tile and then the top to GDS, ran sign-off at both levels
with ``--release``, the project's own checks with their cases that must fail,
flat timing, the view check, the power breakdown, the hand-off and the
pictures. Every step passed, and the run ended with
``release: every step passed`` after 104 minutes on 15 cores.

=========================================  ======================================================
step                                       result
=========================================  ======================================================
layout, tile and top                       GDS of both levels, no router violation
sign-off, tile, ``--release``              SIGNOFF PASS, 27 checks passed
sign-off, top, ``--release``               SIGNOFF PASS, 30 checks passed
``make checks checks-must-fail``           every check passed, and every case failed as it must
``make check-flat check-flat-late-tile``   PASS at SS and FF in both modes; the late tile failed as it must
``make check-views check-views-must-fail`` every difference below 2 ps; both cases failed as they must
``make power-breakdown``                   456.2 mW split by group
``make handoff pictures``                  both levels' views in ``build/handoff/``
=========================================  ======================================================

Sign-off
--------

The verdicts, with the notes that say what each level's run left out::

  SIGNOFF PASS raster_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS raster_partition: 30 passed; not applicable: lock, frozen, antenna, faults
  note: the deck ran on 36 of the die's 126 windows; --seed draws others            (tile, drc)
  note: the deck ran on 418 of the die's 2090 windows; --seed draws others          (top, drc)
  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  note: activity comes from a run without cell delays, so glitch power is left out
  note: survivor 93 (control): rtl/tile/plane_interp.sv:181 ...                    (tile, mutants)
  note: survivor 5 (all): rtl/top/perf_counters.sv:109 ...                         (top, mutants)
  note: survivor 11 (all): rtl/top/reg_block.sv:225 ...                            (top, mutants)
  note: survivor 102 (control): rtl/tile/buffer_port.sv:52 ...                     (top, mutants)

The lock check found no locked copy beside the clean checkout, so it compared
nothing there. CI runs ``signoff lock`` at every landing, and it passed on the
commits of this release.

=====================================  ==============  ==============
figure                                 tile            top
=====================================  ==============  ==============
setup slack, SS                        +32.3 ps        +43.6 ps
hold slack, FF                         +11.6 ps        +11.2 ps
cell area                              6,768 um2       6,183 um2
die area (goal 10,758 and 200,670)     10,758 um2      200,670 um2
wire length                            210,198 um      1,072,936 um
static drop, VDD and VSS               0.12%, 0.13%    1.87%, 1.68%
power at TT                            10.26 mW        456.2 mW
mutants caught, all and control        30, 19          28, 19
=====================================  ==============  ==============

Flat timing
-----------

Flat timing reads the tile's netlist and parasitics into every copy::

  FLAT SS func  setup_wns             26.20 ps  pass  register paths of the whole design
  FLAT SS func  boundary_setup       172.38 ps  pass  tiles 5->6
  FLAT SS func  tile_skew             83.53 ps  pass  limit 100 ps, early min 399.30 ps, late max 482.83 ps
  FLAT SS func  tile_insertion       440.69 ps  info  midway mean over 95220 register clock pins
  FLAT FF func  hold_wns              11.24 ps  pass  register paths of the whole design
  FLAT FF func  boundary_hold         54.74 ps  pass  tiles 5->6
  FLAT FF func  tile_skew             57.81 ps  pass  limit 100 ps, early min 258.91 ps, late max 316.72 ps

Before this run
---------------

The same command on a clean checkout of commit ``c41395c`` passed every step
but one. The view check of the top ran before the hand-off had written the
top's views, and stopped on a missing file. Commit ``7ba0352`` builds the views
before the check. During that run the top's record was renewed by a sign-off
run of the placement, routing, power, slack, constrained and exceptions checks
with ``--record`` on the same layout, because the clock tree changes of
``runs/route_sixth.rst`` had moved the top's cell area by 7.7%. Commit
``aee3884`` holds that record, and the release run compared its figures with
it.

What was not checked
--------------------

* DRC ran on the sampled windows above, not on the whole die.
* The SRAMs have no layout, so they are empty cells in the GDS, and their
  timing and power rest on the kit's typical-only placeholder view.
* LVS traced metal to the cells' pins without device extraction.
* Flat timing has no crosstalk, and sign-off's power leaves out glitches.
