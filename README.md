# Raster partition

The raster partition is the GPU's raster and pixel back end for one 64x48-pixel
screen bin, on ASAP7 at 1.0 GHz. Twelve copies of a hardened raster tile scan
set-up triangles into quads, test depth and stencil, blend, and write 48
fragments a cycle into 48 SRAMs at the top, which a bin engine clears, loads
and resolves over a 256-bit AXI4 master. Registers are on a 32-bit AXI4-Lite
slave at half the core clock. The specification is in `doc/` (the plan in
`doc/plan.rst`, ports and registers in `doc/interface.rst`), and the notes for
chip integration are in `doc/integration.rst`.

![Routed partition of release 2.0: 12 tiles along the south edge, SRAM groups along the north edge, the top's cells in the band between](doc/images/raster_partition_2_0_routed.png)

The picture is drawn by `scripts/draw_layout.py` (`make pictures`) from the
routed top of release 2.0.

This is release 2.0. Each of the 96 SRAM clock pins is gated by its own
access, which takes the partition's power on sign-off's workload from
456.3 mW to 275.0 mW, and the top is laid out again with twelve sets of spare
cells. The tile is release 1.0's, byte for byte. Commit `77486c9` adds an
elaboration error for any tile count but twelve, a 58% floor on the placed
tile's utilization check, two corrected scan-chain comments and the
specification's command-end timing. Its layout is release 2.0's byte for byte
at both levels, and `make release` ran end to end on a clean checkout of it:
both levels gave SIGNOFF PASS with `--release`, and the project's checks,
flat timing, the view checks, the power breakdown and the hand-off passed
(`runs/release_2_0_resign.rst`).

| release | commit | what | how to rebuild it |
|---|---|---|---|
| 1.0 | `7ba0352` | both levels from the RTL | `make signoff` on a checkout of that commit |
| 1.1 | `27de53b` | 1.0 and the dropped-triangle interrupt, as an ECO on 1.0's routed top | `make signoff` on a checkout of that commit (it builds 1.0 and applies the ECO) |
| 2.0 | `51c3f87` | 1.1 with gated SRAM clocks and spare cells, the top laid out again | `make release` on a checkout of that commit |
| 2.0 | `77486c9` | the same layout, with tile counts other than 12 refused by the RTL | `make release` on a checkout of that commit |

## Targets and results

Every figure comes from the release run of commit `77486c9` (`make release`
on a clean checkout, `runs/release_2_0_resign.rst`), whose figures equal
release 2.0's, except the mutant proofs, which ran at commit `e567d81` on the
RTL before the tile-count refusal, and the placed tile utilization, from the
CI run of `77486c9`.

| target | specification | result | status |
|---|---|---|---|
| power (release 2.0) | at most 300 mW at TT on sign-off's workload; goal 285 mW from the plan's 277.2 mW | 274.96 mW (sign-off `power`, goal met) | met |
| SRAM clock gating | one gate for each SRAM clock pin, an edge only in a cycle of its access | 96 gates; every edge matches an access in the workload, bin and reset runs (`make check-sram-gates`), and the count fails on the ungated clock | met |
| spare cells | one set every 90 um of the band, kept through every stage | 12 sets of 12 cells (18.2 um2), counted in the final layout by the cell check, which fails with one removed | met |
| tile kept | release 1.0's tile, byte for byte | GDS, DEF, netlist, SPEF and all four views equal release 1.0's | met |
| partition LEF kept | release 1.1's outline, pins and pin order | the LEF written from the new layout equals release 1.1's byte for byte | met |
| fill rate, full-bin opaque triangles | at least 46 fragments a cycle (48 peak) | 47.49 | met |
| colour resolve | at most 384 cycles of write data | 384 | met |
| small triangles accepted | the port's rate, one every 3 cycles | 0.333 a cycle | met |
| setup at SS, 1.0 GHz | no negative slack | tile +32.3 ps, top +19.7 ps (sign-off); flat +26.2 ps | met |
| hold at SS and FF | no negative slack | tile +11.6 ps, top +11.3 ps (sign-off, FF); flat +11.4 ps at FF | met |
| tile-to-tile boundaries, flat timing | setup and hold met at all 11, SS and FF | met at all 11 (`make check-flat`) | met |
| clock skew across all tiles | 100 ps; release 2.0 asks at most release 1.1's 83.5 ps | 84.0 ps at SS, 60.7 ps at FF (derates counted) | 100 ps met; 83.5 ps missed by 0.5 ps |
| register clock's lockup latch, port skew | 100 ps; release 2.0 asks at most 93.9 ps at FF | 63.3 ps at FF, 40.5 ps at SS | met |
| hold buffers | under 8% of tile cell area; release 2.0 asks at most 4.58% of the top's | tile 4.05%; top 5.00% | 8% met; 4.58% missed |
| tile utilization | 58% | 58% set, 60.5% placed (floorplan check, 58% to 62%), 64.6% routed (sign-off) | met |
| tile count | 10 to 16 accepted by the requirements; the tile serves 12 | `NUM_TILES` 12 built; 10 and 16 refused at elaboration by the simulator and synthesis (`make check-tile-count`) | met |
| channels between tiles | at most 10 um | 8.64 um | met |
| outline | about 6:1, goals 10,758 um2 (tile) and 200,670 um2 (partition) | 6.02:1 (1099.4 x 182.5 um); 10,758 and 200,670 um2 | met |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as required; 0 router violations at both levels | met |
| static IR drop | 0.75% tile, 2.25% top | tile 0.12% and 0.13%; top 1.48% and 1.56% (VDD and VSS) | met |
| SLVT share | at most 35% of cells | tile 18.3%, top 18.4%, partition 18.4% | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | both levels pass `equiv` and `rtl`; the spare cells drive nothing and do not enter them | met |
| testbench, mutants, coverage | all runs pass; 85% of 30 and 70% of 20 mutants; 90% of lines and branches | every run; tile 30 and 19 caught, top 28 and 19 caught; lines and branches 100% tile, 99.8% and 99.8% top | met |
| scan chains | about 5,000 flops a chain | 4,740 to 4,752 in each of the 20 chains through the tile row, top chains up to 1,510; spare flops on none | met |
| cells | tile about 28,000, top about 14,000 | tile 37,254, top 17,910, partition 464,958 (synthesis) | planned size corrected |
| sign-off | SIGNOFF PASS at every level | tile and top SIGNOFF PASS with `--release` (27 and 30 checks; lock reads N/A in a clone) | met |

## What is closed

* Twelve is the only tile count built, because the tile's quad lattice and
  local address serve twelve tiles. The RTL refuses any other `NUM_TILES` at
  elaboration (`make check-tile-count`). The placed tile's utilization check
  holds the 58% floor that it reports. The interface specification gives the
  core edge at which each command ends, when `busy`, `done`, `error` and
  `aborted` change, when a command takes its triangle boundary and how the
  last transfer before it delays the command, the reset timing of the L2
  readies and the counters, the row order of loads and resolves, and that
  unnamed register bits read 0.
* Release 2.0 gates every SRAM clock pin by its own access. The plan derives
  the gates' budgets, their behaviour in scan and in each reset and the
  expected power from the counted duties (21.2% reads and 40.1% writes on
  average), and design review rows 27 to 34 give the faults found in that
  plan before the RTL, with their fixes. The SRAMs' view power is 85.5 mW,
  against 264.6 mW ungated, as the plan expected, and the gates take 0.17 mW.
* The top has twelve spare sets, listed with their locations in the
  integration notes, marked do-not-touch, kept off the scan chains and out of
  an ECO's sweep.
* Release 1.1's RTL and bench are part of the sources, and `tb/` equals the
  locked bench. The ECO stages stay in `flow/` for the next ECO.
* The register clock's lockup latch passes its port skew by 36.7 ps at FF,
  since its arm runs on its pin's row.
* `make mutant-proofs` passes on release 2.0's RTL.

Releases 1.0 and 1.1 closed the rest: the clock tree's split gates, SRAM lead
and latch arm (`runs/route_sixth.rst`), the view checks, and the ECO of the
dropped-triangle interrupt (`runs/release_1_1.rst`).

## What is open or was not checked

* `make signoff` was not run on its own for release 2.0 or for `77486c9`. Its
  steps are those of `make release` without the release bars, which passed.
* The specification gives a command's start and a clear's end only for
  tiles with no triangle left to draw. With triangles still drawing, the
  command waits for them, and no bound is given. Its command timing was
  measured in the simulator with scratch benches that were not kept, and no
  test of the project holds the design to those figures.
* The four-state reset check (`scripts/reset_x_tb.sv`) raises the register
  clock at the core clock's falling edge, although its comment says that the
  rising edges are aligned. It checks that no control output is unknown after
  reset under that clocking only, not under the aligned clocks that the
  specification gives.
* Two margins that release 2.0 was to keep moved, with their causes in
  `runs/release_2_0.rst`: the skew across the tiles rose from 83.5 to 84.0 ps
  (limit 100 ps), and hold buffers from 4.57% to 5.00% of the top's cell
  area. Setup at SS fell from +43.5 to +19.7 ps. The requirements' limits are
  all met.
* The leaf cluster bound of the top's tree (40 um) is the best of five trials,
  not a derived value, because the tree builder's latency did not follow the
  bound monotonically. A later change to the top may move the tree again.
* Scan cannot observe the SRAM clock gates, so their stuck-at faults are not
  testable by the chains. `make check-sram-gates` checks the gating in the
  simulator on the RTL, not on the netlist.
* Mutants 93 (tile) and 102 (top) still survive. Each changes a read or a
  register load that no port sees, and neither is proved equivalent
  (`runs/mutants.rst`). Mutants 5 and 11 are equivalent only under the reset
  rule, and fail their proofs when any reset length is allowed.
* Sign-off's DRC runs the kit's deck on a sample of the die's windows (36 of
  the tile's 126, 418 of the top's 2,090). The SRAMs stand in the GDS as empty
  cells, and LVS traces metal to pins without device extraction, as the kit
  has no LVS deck.
* The SRAM's timing view is typical only, so every path that touches an SRAM
  is an estimate at every corner (10% derate in the SDC). The SRAMs' power is
  an estimate too, and sign-off counts it twice, once from the view (85.5 mW)
  and once as the specification's 1.2 mW each. Flat timing has no crosstalk,
  and sign-off's power leaves out glitches.
* The tile (37,254 cells) and the partition (464,958 cells) are a third above
  the requirements' estimates. Twelve tiles stay nearer 350,000 cells than
  sixteen, and twelve is the only count that the tile serves. The sign-off
  configurations carry the specification's locked planned sizes, 56,000 cells
  for the tile and 28,000 for the top.
* The diagonal split reaches 41.87 fragments a cycle, where the review
  expected about 44, because the row look-ahead costs one cycle for every row
  that holds no covered quad.

## Hand-off

`make handoff` writes the views of both levels to `build/handoff/release_2.0/`,
with the release in every file name, and the integration notes say what each
file is for and what changed between releases:

* `raster_partition/`: GDS with the tile merged in, LEF, Liberty at SS, TT and
  FF, netlist, SPEF, DEF, SDC of the functional and scan shift modes, and the
  pin order
* `raster_tile/`: the same set for the tile, for flat analysis of the
  partition

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: lock, design, bench, mutant and coverage checks at both levels, the tile and top flows to legalized placement, equivalence of the placed tile netlist with the RTL, the early sign-off at both levels, the floorplan, tile-count, scan, reset and cell checks, and the SRAM gate count (about 10 minutes) |
| `make layout` | both levels to GDS, the top on the routed tile's views |
| `make signoff` | every level from a clean checkout to GDS, sign-off of the tile and the top, and the project's own checks on the top's layout |
| `make release` | `make signoff` with the release bars, then the view checks, the power breakdown, the hand-off and the pictures (95 minutes with 8 threads) |
| `make check-tile-count` | the top elaborated with 12, 10 and 16 tiles: only 12 may elaborate |
| `make check-sram-gates` | every SRAM clock pin's edges against its accesses, in the bench's workload, bin and reset runs |
| `make spare-list` | the table of spare cells in the integration notes, from the final layout |
| `make eco` | a functional ECO on a routed top, as release 1.1 was made: patches named in `ECO_PATCHES` applied to a copy, the patched top synthesized, and the ECO's stages to GDS (outside sign-off) |
| `make check-flat` | flat timing of the partition with every tile copy, at SS and FF in both modes, with the 11 boundaries and the skew across the tiles |
| `make check-views` | each level's Liberty views against its routed netlist and parasitics, at SS and FF |
| `make power-breakdown` | the partition's power at TT by group, from both levels' final layouts |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, DEF, SDC and pin order of both levels into `build/handoff/release_2.0/` |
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
(`scripts/reset_x_tb.sv`), the threshold-voltage, hold-buffer and spare cell
count (`scripts/check_cells.tcl`), the SRAM clock gate count
(`scripts/sram_gate_monitor.sv`), the floorplan check
(`scripts/check_floorplan.tcl`) and the view check
(`scripts/check_views.tcl`). Each has a case on which it must fail, in `tests/cases/` or as a
make target (`make checks-must-fail`). `scripts/power_breakdown.tcl` splits the power figure, and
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
