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
routed top of commit `d169a06`.

The design is **not signed off**, although both levels pass sign-off. The
tile's run and the top's run give SIGNOFF PASS, and both levels reach GDS with
no router violation. Two of the project's own targets miss. The skew across
the tiles' registers in flat timing is 109.7 ps against 100 ps, and the
partition's scan chains are longer than planned (`signoff/pending`). The RTL is
frozen at commit `31b23c0`.

## Targets and results

Figures come from the release run of `runs/route_third.rst`. `make signoff`
(8 threads) rebuilt both levels from a clean checkout of commit `498c357` and
signed off the tile. The top of commit `d169a06`, whose only change is its
clock tree's lead for gated port registers, was then rebuilt in the same
checkout on the unchanged tile and signed off, followed by `make checks` and
`make check-flat`. The bench figures come from the bench of the frozen RTL.

| target | specification | result | status |
|---|---|---|---|
| fill rate, full-bin opaque triangles | at least 46 fragments a cycle (48 peak) | 47.49 | met |
| colour resolve | at most 384 cycles of write data | 384 | met |
| small triangles accepted | the port's rate, one every 3 cycles | 0.333 a cycle | met |
| setup at SS, 1.0 GHz | no negative slack | tile +35.4 ps, top +5.5 ps (sign-off); flat +30.7 ps | met |
| hold at SS and FF | no negative slack | tile +11.7 ps, top +4.5 ps (sign-off); flat +5.2 ps at FF | met |
| tile-to-tile boundaries, flat timing | setup and hold met at all 11, SS and FF | worst setup +148.8 ps (SS), worst hold +49.2 ps (FF) | met |
| clock skew across all tiles | 100 ps | 109.7 ps at SS, 77.6 ps at FF (derates counted) | **missed** |
| tile utilization | 58% | 58% set, 60.4% placed, 65.5% routed | met |
| channels between tiles | at most 10 um | 8.64 um | met |
| outline | about 6:1 | 6.02:1 (1099.4 x 182.5 um) | met |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as required; 0 router violations at both levels | met |
| static IR drop | 0.75% tile, 2.25% top | tile 0.12% per rail; top 1.90% per rail (3.04% and 2.28% before the denser M5 and wider M8 and M9 straps) | met |
| SLVT share | at most 35% of cells | tile 20.0%, top 15.6%, partition 19.5% | met |
| hold buffers | under 8% of tile cell area | 4.87% | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | tile and top pass `equiv` and `rtl` | met |
| testbench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 12 of 12 runs; tile 30 and 19, top 28 and 18 caught; coverage of lines and branches 100% tile, 99.8% top | met |
| scan chains | about 5,000 flops a chain | 5,940 in each of the 16 chains through the tile row | **missed** |
| cells | tile about 28,000, top about 14,000 | tile 37,078, top 17,776, partition 462,712 (synthesis) | planned size corrected |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (25 checks), top SIGNOFF PASS (29 checks) | met |

## What is open

* The skew across the registers of all 12 tiles reads 109.7 ps at SS in flat
  timing against 100 ps. The registers' own arrivals spread by 30.5 ps, and
  the rest is the 5% derates on 537 ps of insertion delay. The timing ECO now
  evens out the 12 tile clock pins by the flavours of the buffers that serve one
  pin alone (24.3 to 14.9 ps here). On the former power grid that gave
  94.8 ps, but the denser grid that the static drop needed lengthened the top's
  tree by 50 to 60 ps. Eight approaches were tried, from LVT and SLVT clock
  buffers to padding the tile pins after the tree (`runs/route_second.rst`,
  `runs/route_third.rst`).
* Each of the 16 scan chains through the tile row holds 5,940 flops (12 tiles
  of 495), against the plan's figure of about 5,000. Two trials split the chains
  at the middle of the row, with new ports on the north edge and then at the
  foot of the middle channel. Both met the length (2,970 flops) and missed setup
  at the top (-35.4 and -14.0 ps), so neither is in the design. More chains
  per tile, which needs new scan ports on both levels, is the next attempt.
* Sign-off passed at both levels in the same checkout, but not in one
  unbroken `make signoff`. The run from the clean checkout of commit `498c357`
  failed the top's port register skew (54.2 ps against 50 ps), and the top of
  commit `d169a06` was rebuilt and signed off after it. The tile's inputs did
  not change between the two. Neither run had the specification's lock folder
  beside its checkout, so their lock check read not applicable, and
  `signoff run --only lock` in the project's checkout passed at both levels.
* The top's sign-off margins are thin: +5.5 ps of setup at SS and +4.5 ps of
  hold.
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
