Sixth pass: the top's clock insertion delay and hold buffers
============================================================

The fifth pass left the skew across the tiles at 88.66 ps against 100 ps, the
tile registers at about 480 ps of insertion delay, and hold buffers at 10.89%
of the top's cell area. These runs found what held the top's tree at its
latency, changed the tree stage at that cause, and judged each change after
routing by flat timing, the hold buffers and sign-off's clock checks. Trials
reran the top from its tree stage in worktrees of their own on the routed tile
of commit ``53a5034``, which this pass leaves unchanged.

What set the latency
--------------------

A walk of the routed top's core clock tree of commit ``53a5034`` (SS, extracted
parasitics) counted the tree levels above each kind of sink and traced the
latest register back to the root::

  kind tile: 12 sinks, depth 9 to 11
  kind sram: 96 sinks, depth 12 to 15
  kind reg: 4529 sinks, depth 15 to 21
  reg: 4529 arrivals 445.75 .. 531.5, mean 479.2
  Path to gen_group\[0\].u_bin_bus_out.group_data\[201\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R, arr 531.5):
     clkbuf_0_clk BUFx12f_ASAP7_75t_SL d0 (545,145) fo3 arr 76.2
     ...
     clkbuf_leaf_69_clk BUFx12f_ASAP7_75t_SL d13 (343,173) fo6 arr 373.9
     gen_group\[0\].u_bin_bus_out.u_data_gate.u_icg ICGx3_ASAP7_75t_SL d14 (331,152) fo2 arr 396.3
     clkbuf_0__14952_ BUFx12f_ASAP7_75t_SL d15 (332,156) fo5 arr 418.5
     clkbuf_2_3__f__14952_ BUFx12f_ASAP7_75t_SL d16 (422,160) fo8 arr 483.5
     clkbuf_leaf_27__14952_ BUFx12f_ASAP7_75t_SL d17 (454,160) fo10 arr 531.0

The latest registers sat behind the bin engine's clock gates. Each of them
enables 256 registers of one 256-bit stage, and the placer spreads those along
the band to the SRAM groups that they serve. The tree below such a gate took 90
to 135 ps, and the builder balanced every other register and tile pin to that
branch, which is what the 15 to 21 levels above the registers are::

  gate                                          registers  x span (um)  CLK    GCLK   registers (ps)
  gen_group[0].u_bin_bus_out.u_data_gate        256        226 to 460   377.0  396.3  486.0 to 531.5
  gen_group[2].u_bin_bus_return.u_data_gate     257        489 to 1098  273.8  291.6  456.2 to 483.2
  u_bin_engine.gen_fifo[3].u_fifo_gate          256        429 to 634   375.2  394.8  493.5 to 525.9
  u_prim_input.u_head_gate                      258        16 to 17     376.1  393.6  446.0 to 452.6

The primitive input's gated port registers, which the fifth pass suspected,
came at 446 to 453 ps, early as asked, and did not set the latency. The
register clock's tree had a bound of its own. Its 277 registers lie 100 to
400 um from its port at the west edge, but its chain's lockup latch sits
beside ``scan_out[23]`` at the east edge, and the builder took the tree 650 um
further for that one sink and balanced the registers to it (489 to 496 ps).
The register clock must match the core clock, so the core clock could not come
earlier than that either.

Trials
------

Each row is one top rebuilt from its tree stage and routed, with the flow's own
figures at SS on the extracted parasitics. Skew is that of ``make check-flat``.

=====  ==================================================  =========  =============  ============  =========  ========
trial  tree stage                                          clk mean   tile pins      hold buffers  setup      skew
=====  ==================================================  =========  =============  ============  =========  ========
base   commit ``53a5034``                                  478.4 ps   316.4-322.7    10.89%        +23.2 ps   88.66 ps
A      split gates (90 um)                                 445.0 ps   303.9-307.5    9.23%         -10.9 ps
B      A, lockup latch beside the chain's last flop        460.9 ps   300.9-305.1    11.22%        -140.4 ps
C      B, trunk of 12 taps along the band                  see below  280.1-303.8    7.13% (1)     stopped
D      A, latch on an arm of its own, SRAMs 80 ps early    442.3 ps   294.2-297.4    9.31%         +20.9 ps
E      D, SRAMs 60 ps early                                439.3 ps   276.0-280.4    7.05%         +25.1 ps   82.27 ps
F      D, SRAMs 40 ps early                                448.3 ps   292.0-299.2    8.55%         +20.8 ps
G      E, no hold repair on the global routes              438.2 ps   274.6-280.4    4.58%         +31.2 ps   83.53 ps
H      G, the arm fed behind the register clock's delay    439.6 ps   283.3-289.3    4.72%         +28.8 ps   84.42 ps
I      G, the arm built from the port before the delay     438.2 ps   274.6-280.4    4.58%         +31.2 ps   83.53 ps
J      I, arm buffers every 100 um                         438.2 ps   277.2-282.8    4.54%         +11.2 ps
=====  ==================================================  =========  =============  ============  =========  ========

(1) at global routing; C stopped at the timing ECO, see below. Row I is the
release run of commit ``7ba0352`` (``runs/release_first.rst``).

* **Split gates (A).** The tree stage now splits every core clock gate whose
  registers span more than 90 um, one tile's width, into copies, one for each
  90 um of registers, at their middle: 14 gates and 33 copies. The copies have
  the gate's clock and enables, which sign-off's equivalence checks prove as
  enables. The core clock came 33 ps earlier, but the register clock's tree,
  still bound by its latch, then came 45 ps after it, and setup failed on the
  crossings.
* **Latch beside the last flop (B).** Placing the register clock's lockup latch
  beside its chain's last register freed that tree, but the latch output then
  had 700 um to the east edge, and ``scan_out[23]`` missed its budget by 140 ps.
  Dropped.
* **Trunk (C).** A binary trunk of BUFx24 on double-width wires, from a root
  over the middle of the row to one tap over each tile's clock pin, with the
  builder below the taps, gave tile pins at 257 to 265 ps on placement
  estimates. After global routing the taps came 40 ps later and the registers
  100 ps later (528 ps), the register clock did not follow, and setup missed by
  87 ps. After detailed routing the tile pins lay at 280 to 304 ps, the middle
  tap of each group of three 12 ps before the others, and the timing ECO found
  no buffer that served a tile pin alone to even them out. The routed wires
  take 37 to 55 ps for each 100 um, so the trunk reached the far tiles no
  sooner than the builder's own tree does once the gates are split, and it was
  not kept.
* **Latch on an arm of its own (D to I).** The latch is taken off the register
  clock while the trees are built and then hung on a chain of BUFx24 on
  double-width wires along the row, one every 150 um. The first readings of
  sign-off's clock check on trials G and H were wrong, because the arm's nets
  carried the names of its buffers, and the check followed the wrong objects.
  G, fed from the port, seemed to fail with the latch 186 ps early, and H, fed
  from behind the root's delay, seemed to pass. With the nets named apart, H
  read the latch 200 to 250 ps late, and failed at every corner::

    port_skew/func/SS/reg_clk: latch at 699 ps, register mean 447 ps
    port_skew/func/TT/reg_clk: latch at 569 ps, register mean 348 ps
    port_skew/func/FF/reg_clk: latch at 500 ps, register mean 296 ps

  Routed, the arm takes about as long as the register clock's tree with its
  root delay, so trial I (commit ``c41395c``) starts it at the port, before
  the delay is added, and passes. Its flow figures equal those of G.
* **Arm buffers every 100 um (J).** Trial I with a BUFx24 every 100 um instead
  of every 150 um, to bring the latch sooner, brought it later. Each added
  buffer cost more than its shorter wire saved, and sign-off's clock check
  failed at SS and TT::

    fail port_skew/func/SS/reg_clk: 0.10258 ns (at most 0.1), scan_lockup_23/CLK at 0.5386, mean 0.4361
    fail port_skew/func/TT/reg_clk: 0.10143 ns (at most 0.1), scan_lockup_23/CLK at 0.4386, mean 0.3372

  The flow's setup slack at SS fell to +11.2 ps, so J was dropped. An earlier
  try of the same spacing was cut off when its machine was shut down.

* **SRAM lead (D, E, F).** See the hold buffers below. 60 ps left the fewest.
* **No hold repair on the global routes (G).** See below.

Hold buffers at the top
-----------------------

On the routed top of commit ``53a5034``, each hold buffer was followed to the
register or SRAM that it feeds. The top ten groups of endpoints::

  hold buffers 8776
    1714  u_bin_engine.gen_fifo[*].entry[*]
     979  u_bin_engine.l2_wdata[*]
     743  gen_group[*].u_bin_bus_return.return_data[*]
     496  gen_group[*].u_bin_bus_out.group_data[*]
     372  u_bin_engine.bus_data[*]
     297  u_prim_input.skid_beat[*]
     222  u_bin_engine.request_address[*]
     202  u_perf_counters.moved_fragments[*][*][*]
     138  u_bin_engine.address_value[*]
     107  gen_tile[*].gen_ram[*].u_tile_ram.u_sram

Three causes showed in the paths:

* Register-to-register paths between the bin engine's gated stages, whose
  clocks differed by up to 60 ps (at the tree stage, ``bus_data`` launched at
  271 ps and ``group_data`` captured at 334 ps at FF). The split gates bring
  each stage's registers within one level of their gate.
* The SRAMs' early clock. Asked 80 ps ahead so that their inputs meet 50 ps of
  hold, the SRAMs also launched their read data 80 ps early into the return
  stage, which took 743 buffers, seven times the 107 at the SRAM inputs.
  At 60 ps the two sides are nearer balance (trials D, E, F above).
* Hold repaired on the global routes' estimate. That estimate read the core
  clock's tree 70 ps later than extraction did and the register clock's 35 ps
  later (trial E: 511 ps and 471 ps at global routing, 439 ps and 434 ps
  routed), so the crossings from the register clock got buffers for a skew
  that the routed layout does not have. On trial E a path from the register
  block into the bin engine kept 13 hold buffers and 121.5 ps of hold slack at
  FF. The top's global-route stage now repairs setup only, and the routed
  repair adds what extraction shows is needed: 432 buffers on trial G.

On trial H, the same count::

  hold buffers 3637
     739  u_bin_engine.gen_fifo[*].entry[*]
     472  u_bin_engine.bus_data[*]
     407  u_prim_input.skid_beat[*]
     251  gen_group[*].u_bin_bus_return.return_data[*]
     177  u_bin_engine.color_base_q[*]
     173  u_bin_engine.depth_base_q[*]

The rest are mostly input ports, whose minimum delay of 0 ps counts from the
mean arrival, into gated port registers, and crossings from the register
clock with their 28 ps of hold uncertainty.

Result
------

Row I was kept. The release run of commit ``7ba0352`` rebuilt both levels from
a clean checkout, and both passed sign-off with ``--release``. Figures of the
base are those of the release run of commit ``53a5034``.

================================================  ===============  ===============
figure                                            base             release (I)
================================================  ===============  ===============
skew across the tiles, flat, SS                   88.66 ps         83.53 ps
skew across the tiles, flat, FF                   62.4 ps          57.81 ps
tile register insertion, flat, SS (mean)          481.5 ps         440.69 ps
top core clock mean at SS (flow)                  478.4 ps         438.2 ps
tile clock pins at SS (flow)                      316.4-322.7 ps   274.6-280.4 ps
hold buffers, share of the top's cell area        10.89%           4.58%
top cell area                                     6,699 um2        6,183 um2
top setup slack at SS (sign-off)                  +17.1 ps         +43.6 ps
top hold slack at FF (sign-off)                   +11.3 ps         +11.2 ps
partition power at TT (sign-off)                  455.9 mW         456.2 mW
================================================  ===============  ===============

The skew across the tiles now passes by 16.5 ps, against 11.3 ps before. That
is better but not a wide margin. The derates still part early and late
arrivals by about 44 ps on 440 ps of insertion delay, and the row's length
keeps the tile pins near 280 ps (see the plan's clocking section). The top's
tree power did not move the partition's figure, which the SRAMs' view sets.

Sign-off's clock check on row I, register clock and its lockup latch::

  port_skew/func/SS/reg_clk pass 0.071956 ns (at most 0.1), scan_lockup_23/CLK at 0.5053, mean 0.4333
  port_skew/func/TT/reg_clk pass 0.088266 ns (at most 0.1), scan_lockup_23/CLK at 0.4231, mean 0.3348
  port_skew/func/FF/reg_clk pass 0.093929 ns (at most 0.1), scan_lockup_23/CLK at 0.3776, mean 0.2837

The latch passes, but by only 6.1 ps at FF. Fed from the port, the arm still
reaches it 72 to 94 ps after the register clock's mean, because the arm's
wires along the whole row take about as long as the register clock's tree and
its root delay together. The core clock's port registers pass with 21 to 25 ps
to spare (``port_skew/func/*/clk``, at most 50 ps).
