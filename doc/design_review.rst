Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone. Each review worked concrete cases through the plan and reported
only faults that it could show with a failing case. The table keeps each
case, its severity, the fix that the plan and the specification now carry, and
the bench run, model check or sign-off run that covers it. Bench runs are named
by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A scan that walks every own quad of the bounding box spends half its cycles on empty quads. Two triangles that split the bin on its diagonal took 128 cycles a tile for 256 pixels, 24 fragments a cycle against 48.
     - high
     - Row look-ahead: each edge is tested at the best corner of all eight quads of a lattice row at once, and only quads that no edge rejects are issued.
     - ``diagonal`` (prints ``diagonal_fragments_per_cycle``)
   * - 2
     - Forwarding from the test, blend and write registers alone: a quad five or six cycles behind an older one at the same address read the SRAM before the older write landed, so LESS passed against a stale depth and a stencil increment was lost.
     - high
     - Forwarding covers every older quad not yet written before the younger quad's read edge. The five deeper sources, one of them a write-history register, are selected a cycle before the test. The design does not rely on the SRAM's read-during-write behaviour.
     - ``make model`` (ordering model, distances 1 to 7); ``hazard`` (distances 1 to 8, LESS and INCR)
   * - 3
     - The scoreboard counted writes in flight, but a quad that fails its depth test wrote nothing, so its bucket never emptied and the next blended quad of that bucket waited for ever.
     - high
     - A quad is written when the SRAM captures its write slot, with or without enabled bytes; the count runs from the order stage to that capture.
     - ``make model`` (deadlock check); ``hazard`` (a blended quad behind a failing quad of the same hash)
   * - 4
     - A command that took effect between two beats of a triangle lowered ``prim_ready``, so the last beat never came, the triangle's slot never freed, and the command waited for ever.
     - high
     - A command takes effect only at a triangle boundary.
     - ``make model`` (hand-over model); ``streamcmd`` (commands at every beat phase)
   * - 5
     - Credits returned through the 12-tile chain formed a loop of about 31 cycles, so a queue of two let two triangles through in 31 cycles, a fifth of the port's rate.
     - high
     - An elastic chain with a registered ready and a second beat register in each tile.
     - ``throughput`` (accepted triangles a cycle against one every three)
   * - 6
     - Counters on the register clock sampled core events on every second core edge only, so fragment and resolve counts read half.
     - high
     - Counters and status live in the core domain and are read as stable values; no event crosses as a single core-cycle pulse.
     - ``workload`` (every counter against the bench's own count)
   * - 7
     - A toggle carried commands across. A core reset alone replayed the last command, a register reset alone started the default command, and two commands written during a run cancelled each other.
     - high
     - A request level set by the register write and cleared by the core's acknowledge, busy set at the write, SLVERR for a command written while busy, and both sides cleared by either reset.
     - ``make model`` (hand-over model); ``core_reset``, ``reg_reset`` (command pending and running, writes while busy)
   * - 8
     - Tiles counted beats from reset, so after either side reset in the middle of a triangle every later triangle was assembled from parts of two.
     - high
     - ``prim_last`` marks the third beat and restarts assembly; a short or long triangle is dropped and counted.
     - ``framing``, ``core_reset``
   * - 9
     - With one feed point a bump, 50 um apart on thin M9, the top alone dropped 2.5 to 2.9% at 1.5 W/mm2, above its share, and more than 3% with the tile's own drop.
     - high
     - Feed points where each 16 um pad meets the M9 straps beneath it, and the limit shared as 0.75% in the tile and 2.25% at the top.
     - sign-off ``ir`` at both levels: 0.12% and 0.17% in the tile, 1.87% and 1.69% at the top (``runs/route_fourth.rst``)

Two budgets were found tight but not shown to fail, and are watched from the
first placement: hold buffers at about 6 to 7.5% of tile cell area against 8%,
and flat clock skew at about 80 of 100 ps.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - The ``clk`` and ``reg_clk`` ports are reached through separate chip branches about 500 um apart. With 300 ps of unshared delay on each and 5% variation their edges can differ by 30 ps, so a crossing closed at zero hold slack fails in silicon while every sign-off run is clean.
     - high
     - The integration notes bound the arrival difference at the two ports to 20 ps, and the constraints add 20 ps to the setup and hold uncertainty between the two clocks in both directions.
     - sign-off ``slack`` at both corners, passed at both levels (``runs/route_fourth.rst``)
   * - 11
     - A sender reset alone after the first beat of a triangle leaves the primitive input inside an unfinished triangle. A bin command then never finds a triangle boundary, and the next triangle is assembled from parts of two.
     - high
     - A ``prim_abort`` transfer, which a reset sender must send, discards the unfinished triangle in order through the chain and counts it as dropped.
     - ``framing`` (sender reset, abort, then a clear)
   * - 12
     - The plan did not say where the edge constants apply. With constants at the bin's corner and a half-pixel shift inside, a right edge A = -2561, B = 0, C = 1281 and its neighbour A = 2561, C = -1281 both miss the pixel on their shared edge.
     - medium
     - Every plane constant applies at the centre of pixel (0, 0), so each evaluation is an exact sum of whole-pixel steps.
     - ``diagonal`` (the shared-edge case, both sides)
   * - 13
     - A register reset alone during a resolve cleared busy while the engine ran on, so software could read a half-written surface, start a clear that should have been refused, and see the old command's completion stand for the new one.
     - high
     - An engine-active level in the core domain that a register reset does not clear; busy reads 1 and commands are refused until the command's own end.
     - ``reg_reset``
   * - 14
     - Bases and pitches had no alignment rule, so with a 4,000-byte pitch a row burst crossed a 4 KB boundary, which AXI4 forbids.
     - high
     - Bases and pitches are multiples of 256 bytes; their low eight register bits read 0 and ignore writes.
     - ``bin`` (low bits read 0); every run (the L2 model checks that each burst address is 256-byte aligned, so no burst crosses 4 KB)

Closure review
--------------

A reading of the signed-off layouts and their scripts found three weak points
that no check failed on. Each was worked through with its figures, and the
plan and the flow now carry the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The top's tree held every register near 480 ps, so the 5% derates took about 48 ps of the 100 ps of skew across the tiles, which passed by 11 ps. The latency came from the bin engine's clock gates, each of which enabled 256 registers across up to 600 um of the band, and from the register clock's lockup latch at the east edge, to which that clock's tree was balanced.
     - medium
     - The tree stage splits each core clock gate into one copy for every 90 um of its registers, and feeds the register clock's lockup latch through an arm of its own from the clock port. A trunk along the band was built and measured, and reached the far tiles no sooner once routed.
     - ``make check-flat`` (skew across the tiles, 83.5 ps at SS) and sign-off ``clocks`` at the top, in the release run of ``runs/release_first.rst``
   * - 16
     - Hold buffers took 10.9% of the top's cell area. The SRAMs' 80 ps clock lead sent their read data early into the return stage (743 buffers, seven times those at the SRAM inputs), and hold repaired on the global routes' estimate, which read the core clock 70 ps late, left buffers on crossings that had over 100 ps of hold slack once routed.
     - medium
     - The SRAMs are clocked 60 ps early, the split gates bring each stage's registers within one level of their gate, and the top's global-route stage repairs setup only, leaving hold to the tree stage and the routed repair.
     - the top's hold-buffer share, 4.58%, in the release run of ``runs/release_first.rst`` (``make checks``, check-cells)
   * - 17
     - Five mutants survived the sign-off draws, judged unobservable from simulation alone. One of them (91) drops the command request a register cycle early, so ``STATUS.busy`` reads 0 for one register cycle after the write response, which the bench read one cycle too late to see.
     - low
     - ``test=bin`` reads ``STATUS`` in the cycle of the ``COMMAND`` write response. Mutants 5 and 11 are proved equivalent under the rule that every reset lasts at least eight cycles, and fail as they must without it. Mutants 93 and 102 reach only write data under a disabled write and reads that nothing uses, and stay listed as survivors.
     - sign-off ``mutants`` (91 caught), ``make mutant-proofs`` (``runs/mutants.rst``)

Release 1.1 review
------------------

The interface specification and the ECO plan of release 1.1 were reviewed
before the RTL change was written, from the requirements and those two
documents alone. The review worked the core-to-register-clock crossing edge by
edge and found the widening register and the cause register correct. It found
the faults below in the ECO stages and in cases that the specification left
open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The ECO clocked each new flop from the nearest leaf buffer of its clock. Behind the primitive input's gate, which opens only on a transfer, the widening register misses a drop with no transfer after it. A bit of a gated register bank clocked every cycle loses its value one edge after it is set.
     - high
     - Each new flop takes the clock net of its nearest sibling in the database, a register that the new netlist clocks from the same source, so it sits behind the same gate as its bank and never on a tile-pin buffer or the lockup latch's arm.
     - sign-off ``equiv`` and ``frozen`` of the ECO, ``test=framing,irq_drop`` on the final netlist (``gatesim``)
   * - 19
     - Beats 0 and 1 are accepted, then a core reset, then beat 2 with ``prim_last`` is accepted after it. That beat is a one-beat triangle, dropped and counted, and sets the cause, while the specification said that a cut triangle sets nothing.
     - medium
     - The specification says that beats after a core reset are framed anew, so the rest of a cut triangle is dropped and sets the cause, and that an abort first avoids it.
     - ``test=framing,irq_drop``
   * - 20
     - A drop at the edge at which ``rst_n`` is first sampled low. ``prim_ready`` is high before that edge, so the transfer takes place, and the specification did not say whether the surviving cause is set.
     - medium
     - The specification says that the transfer takes place and that its drop is counted and sets the cause.
     - ``test=framing,irq_drop``
   * - 21
     - A write of 1 to bit 3 and a drop meet. The specification did not say at which edge a write takes effect or which edge's value a read returns, so a same-cycle case could not be told from the ports.
     - medium
     - A write takes effect at the edge at which ``cfg_bvalid`` rises, and a read returns the values held just before the edge at which ``cfg_rvalid`` rises.
     - ``test=framing,irq_drop`` (offset sweep of the write against the drop)
   * - 22
     - ``PERF_CLEAR`` against drops at three consecutive core edges. The specification did not give the core edge at which the counters clear, so ``DROP_COUNT`` could read 0, 1 or 2.
     - medium
     - The counters clear at the second core edge after the edge at which the ``PERF_CLEAR`` write takes effect, and an event that would count at that edge is lost.
     - ``test=framing,irq_drop``
   * - 23
     - The ECO named only GDS, netlist and parasitics as its outputs, and said nothing of scan. A new flop on a tile-row chain would lengthen a chain of 4,750 flops, and the chip's test patterns would fail on it.
     - medium
     - Every hand-off view is written again from the ECO's database. The new flops go on the top's own chains, and the integration notes give the new lengths.
     - ``make release`` hand-off, ``make checks`` (scan shift through every chain of the ECO's layout)
   * - 24
     - The plan did not list what the ECO keeps. A new sink on tile 0's pin buffer would move a tile clock pin that release 1.0 evened out to within 2 ps.
     - low
     - The frozen table keeps the outline, pins and their order, the placement of every cell but the removed gates and the fill, and the clock tree with the new flops as its only new sinks. The tile pin spread is checked again.
     - sign-off ``frozen`` of the ECO, ``make check-flat`` on the ECO's layout
   * - 25
     - Buffers from the timing ECO were added after the incremental route, and nothing routed them before fill.
     - low
     - The timing ECO places its buffers in free sites and routes their nets before fill.
     - sign-off ``routing`` and ``lvs`` of the ECO
   * - 26
     - Found by the bench after the review: the cause set and enabled, then a register reset. The specification did not say at which edge ``cfg_irq`` falls, and the bench expected the first edge at which ``reg_rst_n`` is sampled low, while release 1.0 and 1.1 lower it at the second, because the reset is registered once at the boundary.
     - low
     - The specification now gives the second edge, as release 1.0 behaves, and the bench checks it, with a looser check at the first edge.
     - ``test=framing,irq_drop``

Review of release 2.0
---------------------

Before the RTL change, the release 2.0 section of the plan was reviewed from
the requirements, the plan and the interface specification alone, with the
cases that the release names: a bin engine clear, load and resolve through the
gated clocks, a read in the first cycle after each reset, scan shift into
capture, hold and glitches at the gates' enables, and the skew across the
tiles and the register clock's lockup latch after the top's tree is built
again.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The lockup latch on the register clock's chain passed sign-off's port skew check by 6.1 ps at FF, and its arm does not follow the register clock's root delay. A rebuilt tree whose register clock lands 7 ps earlier, still within the root delay's 10 ps window, fails the check.
     - high
     - The tree stage reports the latch against the register clock's mean at SS and FF, and the arm, the root delay and the tile pin evening run again on the new top. The run record gives the latch's port skew before and after.
     - sign-off ``clocks`` (port skew of ``reg_clk``), ``make check-flat``
   * - 28
     - The gates' power was given as 1.5 pJ a cycle each, which is 144 mW for 96 gates, not 0.5 mW, and the goal's allowance counted the gates again.
     - medium
     - The unit is fJ: about 0.7 fJ a transition at each gate's clock pin, 0.14 mW for 96 gates. The expected figure is 277.2 mW with the gates counted once, and the goal of 285 mW allows 7.8 mW for the new top's cells.
     - sign-off ``power`` and the goal on ``power_mw``, ``make power-breakdown``
   * - 29
     - The plan did not say whether the 60 ps lead is held at the SRAM pin or at the gate's clock pin. At the gate, the SRAM pin would lead by only 30 ps at SS, and its inputs would lose 30 ps of hold.
     - medium
     - The lead is asked for at the SRAM pin and built through the gate, and the tree stage reports the SRAM pins' lead at SS and FF.
     - tree stage report (``SRAM clock at SS``, ``at FF``), sign-off ``slack`` (hold at the SRAM inputs)
   * - 30
     - With the SRAM keeping ``rdata`` while ``ren`` is 0, a mutant that enables a gate always, or enables the write gate on a read, gives release 1.1's behaviour at every port, so no run of the bench can catch it.
     - medium
     - A monitor bound into every SRAM wrapper counts each clock pin's edges against the accesses of each cycle, and fails on the ungated clock. Such mutants are listed where sign-off draws them.
     - ``make check-sram-gates`` (runs ``workload``, ``bin``, ``core_reset``, ``reg_reset``), ``make check-sram-gates-ungated``
   * - 31
     - The release 1.1 ECO sweeps every gate that is left driving nothing, and every spare drives nothing, so the next ECO could remove the spares before any change uses them. The spare flops carried no do-not-touch mark.
     - medium
     - The spare flops are marked once the tree is built, the ECO's sweep skips marked cells and spares, and its repair restores every mark that it lifts.
     - cell check (``make checks``, spare sets), ``make check-cells-spare-removed``
   * - 32
     - The requirements ask that every cell serves the function, and the 144 spare cells (120 with 24 tie cells) drive nothing.
     - medium
     - No change. The release asks for spare cells so that a later change can be made in metal, which release 1.1 could not be. Their count, place and cost (18.2 um2) are given in the plan and the integration notes.
     - cell check
   * - 33
     - Scan cannot observe a stuck-at fault on a gate's enable or output, since the gates clock only the SRAMs, which are on no chain.
     - low
     - No observe flops are added. The faults are listed as untestable by scan in the plan and the integration notes, and the gating is covered functionally.
     - ``make check-sram-gates``
   * - 34
     - The plan gave the tile-buffer round trip as 8 cycles, where its budget table gives 7 of the 8 allowed.
     - low
     - Corrected to 7 cycles of 8.
     - ``test=hazard``, ``test=throughput``
