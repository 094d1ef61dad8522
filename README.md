# Raster partition

The raster partition is the GPU's raster and pixel back end for one 64x48-pixel
screen bin, on ASAP7 at 1.0 GHz. Twelve copies of a hardened raster tile scan
set-up triangles into quads, test depth and stencil, blend, and write 48
fragments a cycle into 48 SRAMs at the top, which a bin engine clears, loads
and resolves over a 256-bit AXI4 master. Registers are on a 32-bit AXI4-Lite
slave at half the core clock. The specification is in `doc/` (the plan in
`doc/plan.rst`, ports and registers in `doc/interface.rst`).

![Routed partition: 12 tiles along the south edge, SRAM groups along the north edge, the top's wires in the band between](doc/images/raster_partition_routed.png)

The picture is drawn by `scripts/draw_layout.tcl` (`make pictures`) from the
routed top of commit `fd67fda`.

The design is **not signed off**. Both levels reach GDS with no router
violation, and the tile's sign-off run gives SIGNOFF PASS. The top's run
passes every check but the static IR drop. The skew across the tiles'
registers in flat timing misses its limit, and the partition's scan chains are
longer than planned (`signoff/pending`). The RTL is frozen at commit `31b23c0`.

## Targets and results

Figures come from the layout of commit `fd67fda` (`make layout`, 8 threads;
the tile's layout is unchanged since commit `94b6f75`), its sign-off runs,
`make check-flat` and `make checks`, recorded in `runs/route_second.rst`. The
bench figures come from the bench of the frozen RTL.

| target | specification | result | status |
|---|---|---|---|
| fill rate, full-bin opaque triangles | at least 46 fragments a cycle (48 peak) | 47.49 | met |
| colour resolve | at most 384 cycles of write data | 384 | met |
| small triangles accepted | the port's rate, one every 3 cycles | 0.333 a cycle | met |
| setup at SS, 1.0 GHz | no negative slack | tile +35.4 ps, top +24.7 ps (sign-off); flat +10.7 ps | met |
| hold at SS and FF | no negative slack | tile +11.7 ps, top +12.6 ps at FF (sign-off); flat +12.2 ps | met |
| tile-to-tile boundaries, flat timing | setup and hold met at all 11, SS and FF | worst setup +156.6 ps (SS), worst hold +49.4 ps (FF) | met |
| clock skew across all tiles | 100 ps | 106.1 ps at SS, 75.0 ps at FF (derates counted) | **missed** |
| tile utilization | 58% | 58% set, 60.4% placed, 65.5% routed | met |
| channels between tiles | at most 10 um | 8.64 um | met |
| outline | about 6:1 | 6.02:1 (1099.4 x 182.5 um) | met |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as required; 0 router violations at both levels | met |
| static IR drop | 0.75% tile, 2.25% top | tile 0.12% per rail; top 3.04% VDD, 2.28% VSS (7.56% and 5.59% before the bump grids and the SRAM row's straps) | **missed** at the top |
| SLVT share | at most 35% of cells | tile 20.0%, top 15.1%, partition 19.5% | met |
| hold buffers | under 8% of tile cell area | 4.87% | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | tile and top pass `equiv` and `rtl` | met |
| testbench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 12 of 12 runs; tile 30 and 19, top 28 and 18 caught; coverage of lines and branches 100% tile, 99.8% top | met |
| scan chains | about 5,000 flops a chain | 5,940 in each of the 16 chains through the tile row | **missed** |
| cells | tile about 28,000, top about 14,000 | tile 37,078, top 17,776, partition 462,712 (synthesis) | planned size corrected |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF OPEN (29 checks pass, `ir` pending) | open |

## What is open

* The skew across the registers of all 12 tiles reads 106.1 ps at SS in flat
  timing against 100 ps. The registers' own arrivals spread by 35.3 ps; the
  rest is the 5% derates on 466 ps of insertion delay, which the plan put at
  about 500 ps and 50 ps. Three layouts were tried (LVT clock buffers, SLVT
  ones, and a tighter tile tree, 133.6 to 112.4 ps), a fourth, with the tiles'
  clock pins asked early, was stopped after its tree, and the SRAM row grid,
  which shortened the top's trees, brought it to 106.1 ps; see
  `runs/route_second.rst`.
* Each of the 16 scan chains through the tile row holds 5,940 flops (12 tiles
  of 495), against the plan's figure of about 5,000. More chains per tile
  would need new scan ports on the tile and the partition.
* The top's static drop is 3.04% on VDD and 2.28% on VSS against its share of
  2.25%, worst at the north-east corner, by the SRAM row. The bump grids were
  moved so that each rail has a row over the band (7.56% and 5.59% to 5.63% and
  5.33%), and the SRAM row got M6 and M7 straps of its own (to 3.04% and 2.28%);
  a denser SRAM grid that left via markers and an M5 strap at the SRAMs' bars
  were tried too (`runs/route_second.rst`). A bump row nearer the north-east
  corner, or wider M8 and M9 straps there, is the next step.
* `make signoff` has not run to its end as one command. Started from a clean
  checkout of commit `683a3ea`, it reproduced the layout of both levels exactly
  (the same slack at both corners), passed 22 of the tile's sign-off checks
  with 21 figures equal to the recorded ones, and was stopped in the tile's
  power check to free the machine for the SRAM row grid. Its
  steps were run one at a time on the layout above: `make layout`, the whole
  sign-off of the tile and then of the top, `make checks` on the final layouts
  and `make check-flat`.
* The tile (37,078 cells) and the partition (462,712 cells) are a third above
  the requirements' estimates. Twelve tiles stay nearer 350,000 cells than
  sixteen (611,755). The sign-off configurations carry the specification's
  locked planned sizes, 56,000 cells for the tile and 28,000 for the top.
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

The build needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, where all that names them is kept. Results go to
`build/`. The project's own checks, which the command does not make, are
flat timing (`scripts/flat_timing.tcl`), the scan shift simulation through
every chain (`scripts/scan_shift_tb.sv`), the four-state reset check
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
| `signoff/` | sign-off configurations, locked limits, the top's bump feed points and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of decisive runs |
| `doc/` | specification, integration notes and the design review |
