# Raster partition

The raster partition is the GPU's raster and pixel back end for one 64x48-pixel
screen bin, on ASAP7 at 1.0 GHz. Twelve copies of a hardened raster tile scan
set-up triangles into quads, test depth and stencil, blend, and write 48
fragments a cycle into 48 SRAMs at the top, which a bin engine clears, loads
and resolves over a 256-bit AXI4 master. Registers are on a 32-bit AXI4-Lite
slave at half the core clock. The specification is in `doc/` (the plan in
`doc/plan.rst`, ports and registers in `doc/interface.rst`), and the notes for
chip integration are in `doc/integration.rst`.

![Routed partition of release 1.1: 12 tiles along the south edge, SRAM groups along the north edge, the top's cells in the band between](doc/images/raster_partition_1_1_routed.png)

The picture is drawn by `scripts/draw_layout.py` (`make picture-eco`) from the
routed top of release 1.1. Its 234 new cells are too few to see at this scale.

This is release 1.1, from commit `27de53b`. It adds the interrupt cause
`dropped` (bit 3 of `IRQ_ENABLE` and `IRQ_STATUS`) to release 1.0, made as an
ECO on release 1.0's routed top, which gave SIGNOFF PASS with `--release`
(`runs/release_1_1.rst`). The sources now hold release 1.1's RTL and bench
themselves, and release 2.0 (the SRAM clock gates and spare cells, described
in the plan) is in work on them.

| release | commit | what | how to rebuild it |
|---|---|---|---|
| 1.0 | `7ba0352` | both levels from the RTL | `make signoff` on a checkout of that commit |
| 1.1 | `27de53b` | 1.0 and the dropped-triangle interrupt, as an ECO on 1.0's routed top | `make signoff` on a checkout of that commit (it builds 1.0 and applies the ECO) |

A check run of `make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"` on a clean
checkout of `e9ca499` (release 1.1 with documents only added) took 152
minutes and exited 0: the tile, release 1.0's top and the ECO's top gave
SIGNOFF PASS (28, 31 and 32 checks), and scan shift, the reset and cell checks
and flat timing of both tops passed with the figures below. `make release` was
not run for release 1.1.

## Targets and results

Figures of the tile come from release 1.0's release run of commit `7ba0352`.
Figures of the partition's top come from release 1.1's sign-off of the ECO's
top with `--release` and its checks, run at commit `27de53b` (the run
and its commands are in `runs/release_1_1.rst`).

| target | specification | result | status |
|---|---|---|---|
| dropped-triangle interrupt (release 1.1) | bit 3 set by every drop, W1C, each reset as specified | `test=framing,irq_drop` passes on the RTL and on the synthesized and final netlists | met |
| ECO: cells moved, resized | none | 0 and 0 (sign-off `frozen`) | met |
| ECO: cells added, nets rerouted | goals of at most 260 and 650, set before sign-off | 234 added, 13 removed, 618 nets rerouted | met |
| ECO: pins, pin order, outline, placement, clock tree kept | `[frozen]` of release 1.0's routed top | all kept; 13 removed gates and 3 new clock sinks listed | met |
| fill rate, full-bin opaque triangles | at least 46 fragments a cycle (48 peak) | 47.49 | met |
| colour resolve | at most 384 cycles of write data | 384 | met |
| small triangles accepted | the port's rate, one every 3 cycles | 0.333 a cycle | met |
| setup at SS, 1.0 GHz | no negative slack | tile +32.3 ps, top +43.5 ps (sign-off); flat +26.2 ps | met |
| hold at SS and FF | no negative slack | tile +11.6 ps, top +11.2 ps (sign-off, FF); flat +11.2 ps at FF | met |
| tile-to-tile boundaries, flat timing | setup and hold met at all 11, SS and FF | worst setup +172.4 ps (SS), worst hold +54.7 ps (FF) | met |
| clock skew across all tiles | 100 ps | 83.5 ps at SS, 57.8 ps at FF (derates counted) | met |
| tile utilization | 58% | 58% set, 64.6% routed (sign-off) | met |
| channels between tiles | at most 10 um | 8.64 um | met |
| outline | about 6:1, goals 10,758 um2 (tile) and 200,670 um2 (partition) | 6.02:1 (1099.4 x 182.5 um); 10,758 and 200,670 um2 | met |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as required; 0 router violations at both levels | met |
| static IR drop | 0.75% tile, 2.25% top | tile 0.12% and 0.13%; top 1.87% and 1.68% (VDD and VSS) | met |
| SLVT share | at most 35% of cells | tile 18.3%, top 16.9%, partition 18.2% | met |
| hold buffers | under 8% of tile cell area | tile 4.05%, top 4.57% | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | tile and the ECO's top pass `equiv` and `rtl`, the top against the patched RTL | met |
| testbench, mutants, coverage | all runs pass; 85% of 30 and 70% of 20 mutants; 90% of lines and branches | every run; tile 30 and 19 caught, the patched top 28 and 19 caught; lines and branches 100% tile, 99.8% and 99.8% the patched top | met |
| scan chains | about 5,000 flops a chain | 4,740 to 4,752 in each of the 20 chains through the tile row, top chains up to 1,510 | met |
| cells | tile about 28,000, top about 14,000 | tile 37,254, top 17,818, partition 464,866 (synthesis) | planned size corrected |
| sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS (27 checks, release 1.0), the ECO's top SIGNOFF PASS (32 checks), both with `--release` | met |

## What is closed

* Release 1.1 adds the interrupt cause `dropped`, specified in the interface
  specification (marked as new in 1.1) and reviewed before the RTL change
  (review rows 18 to 26). The change was made as an ECO on release 1.0's
  routed top with its own sign-off configuration, which holds the outline,
  pins, pin order, placement and clock tree with sign-off's frozen check, and
  the change's size with goals. The integration notes say which views changed
  (the LEF and the tile did not) and give the new lengths of scan chains 20
  and 23.
* The ECO finds the changed cones by comparing the two synthesized tops by
  function, not structure, since synthesis restructured thousands of
  unchanged cones. It found exactly the five registers of the change, which
  sign-off's `equiv` check confirms.

Release 1.0 closed these:

* The top's clock tree splits each clock gate whose registers span more than
  one tile's width, clocks the SRAMs 60 ps ahead of the registers, and feeds
  the register clock's lockup latch at the east edge through an arm of its own
  from the clock port. The tile registers' insertion delay fell from 481.5 ps
  to 440.7 ps, and the skew across the tiles from 88.7 ps to 83.5 ps
  (`runs/route_sixth.rst`, where the trials, including a trunk along the band,
  are recorded).
* The top's hold buffers fell from 10.9% to 4.58% of its cell area. The global
  route stage no longer repairs hold on its estimate, which read the clocks
  70 ps late, and the SRAMs' clock lead is 60 ps instead of 80 ps.
* Of the five mutants that survived the sign-off draws, 91 is caught by a
  sharper test, and 5 and 11 are proved equivalent under the specification's
  rule that every reset lasts at least eight cycles (`make mutant-proofs`,
  `runs/mutants.rst`).
* The partition's and the tile's timing views are held to the routed netlists
  and parasitics by `make check-views`; every difference was below 2 ps.
* The power of 456.2 mW is broken down by group in the integration notes
  (`make power-breakdown`).

## What is open or was not checked

* `make release` was not run end to end for release 1.1; `make signoff` was
  (above).
* The ECO's router took up 272 neighbouring nets of release 1.0 besides the
  346 nets that the change made, removed or reconnected. Holding the other
  wiring fixed was not tried.
* The base has no spare cells, so the change could not have been made in
  metal alone. `runs/release_1_1.rst` estimates what a set of spare cells
  would cost for later metal-only ECOs; none were added to release 1.0's base.
* The new test first passed in the simulator and failed in sign-off's
  Verilator, which ordered two bench processes at one clock edge the other
  way. The bench now waits for its monitor, but a new test should always be
  run under sign-off before it is trusted.

* Mutants 93 (tile) and 102 (top) still survive. Each changes a read or a
  register load that no port sees, and neither is proved equivalent
  (`runs/mutants.rst`). Mutants 5 and 11 are equivalent only under the reset
  rule, and fail their proofs when any reset length is allowed.
* The skew across the tiles passes by 16.5 ps, a better but still narrow
  margin, because the derates act on about 440 ps of insertion delay that the
  row's length sets. Any change to either level's clock tree needs
  `make check-flat` before it lands.
* The register clock's lockup latch passes sign-off's port skew check by
  6.1 ps at FF (93.9 ps against 100 ps). An arm with buffers every 100 um
  instead of 150 um made it later and failed.
* Sign-off's DRC runs the kit's deck on a sample of the die's windows (36 of
  the tile's 126, 418 of the top's 2,090). The SRAMs stand in the GDS as empty
  cells, and LVS traces metal to pins without device extraction, as the kit
  has no LVS deck.
* The SRAM's timing view is typical only, so every path that touches an SRAM
  is an estimate at every corner (10% derate in the SDC). The SRAMs' power is
  an estimate too, and sign-off counts it twice, once from the view (5.51 mW
  each) and once as the specification's 1.2 mW each. Flat timing has no
  crosstalk, and sign-off's power leaves out glitches.
* The tile (37,254 cells) and the partition (464,742 cells) are a third above
  the requirements' estimates. Twelve tiles stay nearer 350,000 cells than
  sixteen (611,755). The sign-off configurations carry the specification's
  locked planned sizes, 56,000 cells for the tile and 28,000 for the top.
* The diagonal split reaches 41.87 fragments a cycle, where the review
  expected about 44, because the row look-ahead costs one cycle for every row
  that holds no covered quad.

## Hand-off

`make handoff` writes the views of both levels to `build/handoff/`, and the
integration notes say what each file is for and what changed between
releases:

* `raster_partition/`: GDS with the tile merged in, LEF, Liberty at SS, TT and
  FF, netlist, SPEF, DEF, SDC of the functional and scan shift modes, and the
  pin order
* `raster_tile/`: the same set for the tile, for flat analysis of the
  partition

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: lock, design, bench, mutant and coverage checks at both levels, the tile and top flows to legalized placement, equivalence of the placed tile netlist with the RTL, the early sign-off at both levels, and the floorplan, scan, reset and cell checks |
| `make layout` | both levels to GDS, the top on the routed tile's views |
| `make signoff` | every level from a clean checkout to GDS, sign-off of the tile and the top, and the project's own checks on the top's layout |
| `make release` | `make signoff` with the release bars, then the view checks, the power breakdown, the hand-off and the pictures |
| `make eco` | a functional ECO on a routed top, as release 1.1 was made: patches named in `ECO_PATCHES` applied to a copy, the patched top synthesized, and the ECO's stages to GDS (outside sign-off) |
| `make check-flat` | flat timing of the partition with every tile copy, at SS and FF in both modes, with the 11 boundaries and the skew across the tiles |
| `make check-views` | each level's Liberty views against its routed netlist and parasitics, at SS and FF |
| `make power-breakdown` | the partition's power at TT by group, from both levels' final layouts |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, DEF, SDC and pin order of both levels into `build/handoff/` |
| `make model` | the Murphi models of ordering and hand-over (needs the `rumur` package) |
| `make mutant-proofs` | the equivalence proofs of mutants 5 and 11 (about 35 minutes) |
| `make pictures` | pictures of both routed levels |

`make signoff SIGNOFF_FLAGS=--record` writes every level's figures to
`runs/signoff.csv`. The release bars of `make release` hold the figures to
that record and allow no open item.

The build needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, where all that names them is kept. Results go to
`build/`. The project's own checks, which the command does not make, are
flat timing (`scripts/flat_timing.tcl`), the scan chain trace with its limit
of 5,000 flops a chain (`scripts/scan_chains.tcl`), the scan shift simulation
through every chain (`scripts/scan_shift_tb.sv`), the four-state reset check
(`scripts/reset_x_tb.sv`), the threshold-voltage and hold-buffer count
(`scripts/check_cells.tcl`), the floorplan check
(`scripts/check_floorplan.tcl`) and the view check
(`scripts/check_views.tcl`). Each has a case in `tests/cases/` on which it
must fail. `scripts/power_breakdown.tcl` splits the power figure, and
`scripts/draw_layout.py` draws the pictures.

| folder | contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/`, `common/` (wrappers) and `model/` (the SRAM's simulation model) |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models |
| `constraints/` | SDC of both levels, for every mode, and for the timing views |
| `flow/` | layout scripts, one per stage, and the pin-order files |
| `signoff/` | sign-off configurations, locked limits and the top's bump feed points |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of decisive runs |
| `doc/` | specification, integration notes and the design review |
