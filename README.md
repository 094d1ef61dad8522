# Raster partition

The raster partition is the GPU's raster and pixel back end for one 64x48-pixel
screen bin, on ASAP7 at 1.0 GHz. Twelve copies of a hardened raster tile scan
set-up triangles into quads, test depth and stencil, blend, and write 48
fragments a cycle into 48 SRAMs at the top, which a bin engine clears, loads
and resolves over a 256-bit AXI4 master. Registers are on a 32-bit AXI4-Lite
slave at half the core clock. The specification is in `doc/` (the plan in
`doc/plan.rst`, ports and registers in `doc/interface.rst`).

![Placed partition: 12 tiles along the south edge, SRAM groups above them](doc/images/raster_partition_placed.png)

The picture is drawn by `make pictures` (`scripts/draw_layout.tcl`) from the legalized top of commit `8f6e451`.

The design is **not signed off**. It has reached legalized placement at both
levels; clock trees, routing, GDS and the full sign-off run are still open.

## Targets and results

Figures come from commit `8f6e451` (the CI run recorded in `runs/ci_first.rst`), unless the last column names another run.

| target | specification | result | status | run |
|---|---|---|---|---|
| fill rate, full-bin opaque triangles | at least 46 fragments a cycle (48 peak) | 47.49 | met | bench `workload` |
| colour resolve | at most 384 cycles of write data | 384 | met | bench `workload` |
| small triangles accepted | the port's rate, one every 3 cycles | 0.333 a cycle | met | bench `throughput` |
| setup at SS, 1.0 GHz | no negative slack | tile +44.2 ps, top +73.0 ps at legalized placement, ideal clocks | not signed off | CI, `runs/ci_first.rst` |
| hold at SS and FF | no negative slack | not timed on this commit's layout | open | |
| tile utilization | 58% | 58% set, 60.4% placed | met at placement | `check-floorplan-tile` |
| channels between tiles | at most 10 um | 8.64 um | met | `check-floorplan-top` |
| outline | about 6:1 | 6.25:1 (1099.4 x 176.0 um) | met | `check-floorplan-top` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | held by the settings and the pin check | met at placement | `check-floorplan-*` |
| clock skew across all tiles | 100 ps | not measured: no clock tree on this commit | open | |
| static IR drop | 0.75% tile, 2.25% top | not run | open | |
| SLVT share | at most 35% of cells | tile 19.5%, top 5.9%, partition about 18.5% | met at placement | CI legalize logs |
| hold buffers | under 8% of tile cell area | 5.4% on the earlier routed tile; none before the clock tree | open | `runs/route_tile_first.rst` |
| equivalence | placed tile netlist equal to its RTL | EQUIVALENT | met | CI `eqcheck-tile` |
| testbench and mutants | all runs pass; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs; tile 30 and 19, top 28 and 18 caught | met | CI |
| cells | tile about 28,000, top about 14,000 | tile 37,078, top 17,807, partition 462,743 (synthesis) | planned size corrected | `runs/synth_first.rst` |
| sign-off | SIGNOFF PASS at both levels | not run in full | open | |

## What is open

* Clock trees, routing, GDS and hand-off views of the current netlists. The
  flow has these stages (`make final-tile`, `make views-tile`,
  `make final-top`). On an earlier tile netlist, before the third queue slot,
  the tile reached GDS and passed sign-off's slack, clocks, electrical,
  routing, placement and grid checks (setup +35.0 ps at SS, hold +12.5 ps at
  FF, hold buffers 5.4% of cell area, skew 17.3 ps; `runs/route_tile_first.rst`).
  The current tile has not been routed, and the top's routing is not finished.
* The full sign-off run of both levels, and with it hold, clock skew across
  the tiles in flat timing, static IR drop, power, DRC and LVS.
* Coverage of 90% of lines and branches, which joins CI at RTL freeze. RTL
  freeze has not been declared.
* The tile (37,078 cells) and the partition (462,743 cells) are a third above
  the requirements' estimates. Twelve tiles stay nearer 350,000 cells than
  sixteen (611,755). The sign-off configurations carry the specification's
  locked planned sizes, 56,000 cells for the tile and 28,000 for the top.
* The 16 scan chains through the tile row hold up to 5,352 flops each, above
  the plan's figure of about 5,000 (`signoff/pending`).
* Five mutants survive the CI draws, none of which changed a port in the
  directed and random runs tried (simulation only, no proof): the enable of
  the colour interpolation's output register, the colour-read enable of a
  blended quad, the reset of one stage of the pipelined quad count, one bit of
  the command guard after a core reset, and the early end of an empty command.
* The diagonal split reaches 41.87 fragments a cycle, where the review
  expected about 44; the row look-ahead costs one cycle for every row that
  holds no covered quad.

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: lock, design and bench checks at both levels, the tile and top flows to legalized placement, equivalence of the placed tile netlist with the RTL, the early sign-off at both levels and the floorplan check |
| `make legalize-top` | synthesis and placement of both levels |
| `make model` | the Murphi models of ordering and hand-over (needs the `rumur` package) |
| `make pictures` | layout pictures of both placed levels |

The build needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, where all that names them is kept. Results go to
`build/`.

| folder | contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/`, `common/` (wrappers) and `model/` (the SRAM's simulation model) |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models |
| `constraints/` | SDC of both levels, for every mode |
| `flow/` | layout scripts, one per stage, and the pin-order files |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of decisive runs |
| `doc/` | specification, integration notes and the design review |
