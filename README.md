# Raster partition

The raster partition is the GPU's raster and pixel back end for one 64x48-pixel
screen bin, on ASAP7 at 1.0 GHz. Twelve copies of a hardened raster tile scan
set-up triangles into quads, test depth and stencil, blend, and write 48
fragments a cycle into 48 SRAMs at the top, which a bin engine clears, loads
and resolves over a 256-bit AXI4 master. Registers are on a 32-bit AXI4-Lite
slave at half the core clock. The specification is in `doc/` (the plan in
`doc/plan.rst`, ports and registers in `doc/interface.rst`).

![Routed partition: 12 tiles along the south edge, SRAM groups along the north edge, the top's wires in the band between](doc/images/raster_partition_routed.png)

The picture is drawn by `scripts/draw_layout.py` (`make pictures`) from the
routed top of commit `53a5034`.

Both levels are signed off. One `make signoff` from a clean checkout of
commit `53a5034` rebuilt the tile and the top to GDS, with no router
violation, and gave SIGNOFF PASS for each. The project's own checks on the
final layouts passed too, so no target is pending. Both levels then passed
`signoff run --release` on the same build. The skew across the tiles passes
by 11.3 ps. The RTL was frozen at commit `31b23c0`, and has changed once
since then, at commit `c18f541`, for 20 scan chains a tile.

## Targets and results

Figures come from the release run of `runs/route_fifth.rst`:
`make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"` from a clean checkout
of commit `53a5034`, with both levels' sign-off, `make checks` and
`make check-flat` on the final layouts.

| target | specification | result | status |
|---|---|---|---|
| fill rate, full-bin opaque triangles | at least 46 fragments a cycle (48 peak) | 47.49 | met |
| colour resolve | at most 384 cycles of write data | 384 | met |
| small triangles accepted | the port's rate, one every 3 cycles | 0.333 a cycle | met |
| setup at SS, 1.0 GHz | no negative slack | tile +32.3 ps, top +17.1 ps (sign-off); flat +23.2 ps | met |
| hold at SS and FF | no negative slack | tile +11.6 ps, top +11.3 ps (sign-off); flat +11.4 ps at FF | met |
| tile-to-tile boundaries, flat timing | setup and hold met at all 11, SS and FF | worst setup +162.0 ps (SS), worst hold +53.2 ps (FF) | met |
| clock skew across all tiles | 100 ps | 88.7 ps at SS, 62.4 ps at FF (derates counted) | met |
| tile utilization | 58% | 58% set, 60.5% placed, 64.1% routed | met |
| channels between tiles | at most 10 um | 8.64 um | met |
| outline | about 6:1 | 6.02:1 (1099.4 x 182.5 um) | met |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as required; 0 router violations at both levels | met |
| static IR drop | 0.75% tile, 2.25% top | tile 0.12% and 0.13%; top 1.87% and 1.69% (VDD and VSS) | met |
| SLVT share | at most 35% of cells | tile 18.3%, top 18.0%, partition 18.3% | met |
| hold buffers | under 8% of tile cell area | 4.05% | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | tile and top pass `equiv` and `rtl` | met |
| testbench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 12 of 12 runs; tile 30 and 19, top 28 and 18 caught; coverage of lines and branches 100% tile, 99.8% top | met |
| scan chains | about 5,000 flops a chain | 4,740 to 4,752 in each of the 20 chains through the tile row, top chains up to 1,510 | met |
| cells | tile about 28,000, top about 14,000 | tile 37,254, top 17,694, partition 464,742 (synthesis) | planned size corrected |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (26 checks), top SIGNOFF PASS (30 checks); with `--release` 27 and 31 checks | met |

## What is open

* The skew across the tiles' registers passes by 11.3 ps (88.7 ps against
  100 ps at SS). The insertion delay at the tiles' registers is still about
  480 ps, on which the 5% derates part each register's early and late
  arrivals by some 70 ps. The top's tree holds its registers there whatever
  the tile's own tree takes, likely because of the primitive input's gated
  port registers at the west edge (`runs/route_fifth.rst`; not proven). Any
  change to either level's clock tree needs `make check-flat` before it lands.
* Hold buffers take 10.9% of the top's cell area (the specification's 8% bar
  is for the tile, at 4.05%), up from 7.9% with the tile's former tree.
  Half of them end in the bin engine.
* The tile (37,254 cells) and the partition (464,742 cells) are a third above
  the requirements' estimates. Twelve tiles stay nearer 350,000 cells than
  sixteen (611,755). The sign-off configurations carry the specification's
  locked planned sizes, 56,000 cells for the tile and 28,000 for the top.
* The tile's 20 scan chains replace the plan's first count of 16, which rested
  on the estimated tile size. That changed the ports of both levels after the
  RTL freeze, for the reason given in `runs/route_fourth.rst`.
* Five mutants survive the sign-off draws (one in the tile's, four in the
  top's), none of which changed a port in the directed and random runs tried
  (simulation only, no proof): the enable of the colour interpolation's output
  register, the colour-read enable of a blended quad, the reset of one stage of
  the pipelined quad count, one bit of the command guard after a core reset,
  and the early end of an empty command.
* The diagonal split reaches 41.87 fragments a cycle, where the review
  expected about 44; the row look-ahead costs one cycle for every row that
  holds no covered quad.
* Sign-off's DRC runs the kit's deck on a sample of the die's windows (36 of
  the tile's 126), and the SRAM's timing view is typical only, so paths that
  touch the SRAMs are estimates at every corner (10% derate in the SDC). Flat
  timing has no crosstalk.

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: lock, design, bench, mutant and coverage checks at both levels, the tile and top flows to legalized placement, equivalence of the placed tile netlist with the RTL, the early sign-off at both levels, and the floorplan, scan, reset and cell checks |
| `make layout` | both levels to GDS, the top on the routed tile's views |
| `make signoff` | every level from a clean checkout to GDS, sign-off of the tile and then the top, and the project's own checks on the final layouts |
| `make check-flat` | flat timing of the partition with every tile copy, at SS and FF in both modes, with the 11 boundaries and the skew across the tiles |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF, DEF, SDC and pin order of both levels into `build/handoff/` |
| `make model` | the Murphi models of ordering and hand-over (needs the `rumur` package) |
| `make pictures` | pictures of both routed levels |

`make signoff SIGNOFF_FLAGS=--record` writes both levels' figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars,
which hold the figures to that record and allow no open item.

The build needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, where all that names them is kept. Results go to
`build/`. The project's own checks, which the command does not make, are
flat timing (`scripts/flat_timing.tcl`), the scan chain trace with its limit
of 5,000 flops a chain (`scripts/scan_chains.tcl`), the scan shift simulation
through every chain (`scripts/scan_shift_tb.sv`), the four-state reset check
(`scripts/reset_x_tb.sv`), the threshold-voltage and hold-buffer count
(`scripts/check_cells.tcl`) and the floorplan check
(`scripts/check_floorplan.tcl`). Each has a case in `tests/cases/` on which
it must fail.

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
