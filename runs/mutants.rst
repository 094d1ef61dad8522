Surviving mutants of the sign-off draws
=======================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every bench run on each of them. The
tile's draw is placed in ``gen_tile[0]`` and runs the partition's bench, so
both levels are judged at the partition's ports. The release run (Fifth
pass, section Release run) left five survivors, one in the tile's draw and
four in the top's. This record gives the cause of each, what was done about
it, and the evidence. Nothing in ``rtl/``,
in the sign-off configuration or in the draw was changed.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - level
     - mutant
     - change
     - outcome
   * - tile
     - 93
     - ``plane_interp.sv:181``: ``scan_valid`` stuck at 1 in the enable of ``quad_color``
     - survives; not visible at the partition's ports, no proof
   * - top
     - 5
     - ``perf_counters.sv:109``: the reset of ``moved_quads[3][g]`` inverted, so that stage loses its reset
     - proved equivalent under the specification's reset rule
   * - top
     - 11
     - ``reg_block.sv:225``: ``core_reset_count[2]`` stuck at 0 in ``core_reset_recent``
     - proved equivalent under the specification's reset rule
   * - top
     - 91
     - ``reg_block.sv:380``: ``active_seen`` stuck at 1 in the clear of ``command_request``
     - caught by ``test=bin``
   * - top
     - 102
     - ``buffer_port.sv:52``: ``issue_valid & issue_blend`` stuck at 1 in ``buf_col_ren`` of tile 1
     - survives; not visible at the partition's ports, no proof

Command request dropped early (91)
----------------------------------

With ``active_seen`` stuck at 1, the register block drops ``command_request``
one register cycle after it accepts a command, before the engine's
``engine_active`` has come back through ``active_seen``. ``STATUS.busy`` then
reads 0 for that one register cycle. The bench only read ``STATUS`` after the
write response had been taken, which is one cycle too late. The Command
handshake section of the Interface specification says that ``STATUS.busy``
rises with the write response, so the end of ``test=bin`` now reads
``STATUS`` with its address taken in the cycle that offers the response of a
``COMMAND`` write, once for an empty command and once for a depth clear, and
expects ``busy``. Under the mutant both reads return 0 (``mutants/runs/91.log``
of the top's run below)::

  BENCH FAIL status.busy_with_write_response: STATUS 00000000 read in the response cycle of empty command
  BENCH FAIL status.busy_with_write_response: STATUS 00000000 read in the response cycle of clear command

The run takes 154 more core cycles (8,507 to 8,661 in Verilator), and every
run still passes in Verilator and in the four-state simulator.

Quad count stage without reset (5)
----------------------------------

The mutant keeps stage 3 of one group's pipelined quad count through a reset
instead of clearing it. After the reset that value reaches ``quad_total`` for
one cycle, but ``QUADS`` is held at 0 by the counters' own reset, which ends
four cycles after the pipeline's. Only a core reset of one or two cycles lets
the value into ``QUADS``, and the Resets section asks for at least eight.

Command guard after a core reset (11)
-------------------------------------

The mutant opens the guard for one core cycle, when ``core_reset_count`` is 4,
four cycles after ``rst_n`` rises. The bin engine's reset marker comes four
registers behind ``rst_n``, is set throughout the engine's reset, and is
answered only after the engine has left it, so ``mark_seen`` or ``mark_ack``
still refuses the command in that cycle. Only a core reset of a few cycles
lets a command through the hole.

Proofs of 5 and 11
------------------

The equivalence checker was asked first. In its reset mode it holds the reset
for the first cycles and then leaves every input free, so for mutant 5 it
answered not equivalent, with a trace whose core reset falls again for one
cycle after the first reset, which the specification forbids. It has no way to
state that every reset lasts at least eight cycles (its job and answer are in
``tools/mutant_equivalence.rst``), so the proofs use SymbiYosys, whose miters
assume that rule.

``tb/formal/mutant_proofs.sh`` copies ``perf_counters.sv`` and
``reg_block.sv`` into its output folder, applies each mutation there, and
proves each copy against the original with SymbiYosys. Each miter
(``tb/formal/quad_count_reset_miter.sv``, ``tb/formal/command_guard_miter.sv``)
feeds both copies the same free inputs, holds both resets for the first eight
cycles of their clocks and then every reset for at least eight cycles, and
compares every output in every cycle after the first reset. The command guard
miter runs ``clk`` and ``reg_clk`` at 2:1 with rising edges together, holds
``scan_en`` at 0, and gives each register block a bin engine of its own for
the reset marker. The engine's other outputs and the counters are inputs shared
by both copies, which covers whatever the rest of the partition does. The
quad count is proved for the stage of each of the three groups, since the draw
names the array and not the group.

Each miter is proved from a start of zeros, as sign-off's own mutant proofs
start, with abc's ``pdr``, and again from any start state with abc's
``dprove`` on the model that SymbiYosys builds. Each is also run with every
reset pulse allowed, and must then fail. Run from the project's root::

  tb/formal/mutant_proofs.sh

It took 34 minutes on one thread and printed ``mutant proofs: PASS``:

===================================  ========  ===============  ==========
job                                  expected  answer           time
===================================  ========  ===============  ==========
``quad_count_reset_g0`` to ``_g2``   PASS      PASS (pdr)       27 to 28 s
``quad_count_reset_any_start_g0``    PASS      PASS (dprove)    482 s
``quad_count_reset_any_start_g1``    PASS      PASS (dprove)    427 s
``quad_count_reset_any_start_g2``    PASS      PASS (dprove)    500 s
``quad_count_short_reset``           FAIL      FAIL, frame 17   3 s
``command_guard``                    PASS      PASS (pdr)       156 s
``command_guard_any_start``          PASS      PASS (dprove)    356 s
``command_guard_short_reset``        FAIL      FAIL, frame 53   43 s
===================================  ========  ===============  ==========

Lines from the logs of the quad count's and the command guard's proofs, in the
order of the table::

  engine_0: Proved output 0 in frame 103.
  Networks are equivalent.  Time =   479.09 sec
  engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 17. Time =     0.06 sec
  engine_0: Proved output 0 in frame 2 (converged).
  Networks are equivalent.  Time =   354.05 sec
  engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 53. Time =    38.23 sec

In the command guard's failing trace, a core reset of one cycle is followed
four core cycles later by a ``COMMAND`` write, which the mutant accepts and
the original answers with SLVERR. The quad count's failing case leaves no
trace, because this sby release stops with an AssertionError when it converts
abc's trace of that miter. The script then takes the engine's own report of
the failing frame.

Sign-off's own proof has no reset rule, so both mutants still count as
survivors in its figures. The script is not part of ``make ci``.

Reads and colours that no port sees (93, 102)
---------------------------------------------

Mutant 93 loads the colour output register of the interpolation in cycles
with no quad. Such a value reaches the order stage's head register only while
``head_valid`` is 0, and then follows the test and blend pipeline as the data
of an empty slot. It arrives at the tile's ``buf_col_wdata`` while
``buf_col_wen`` is 0, and the SRAM ignores it. Mutant 102 reads tile 1's
colour SRAMs in every cycle in which the tile owns its buffer, and loads
``read_color`` each time. The test stage uses ``read_color`` for a blended
quad in the cycle after the read issued for that quad, which both designs
make alike, and otherwise the value again ends as write data with the write
enable low. The bin engine's returns are loaded only after its own reads.

By this reading of the RTL, which no tool has checked, neither mutant can
change a port of the partition, so no test at the ports can catch it. Mutant
93 does change the tile's own ``buf_col_wdata`` port while its enable is low,
so no proof at the tile's ports can hold. A proof at the partition's ports
needs the tile's back end, its four SRAMs and an invariant that ties each
colour register to its valid bit, which was not attempted. Sign-off sets a
survivor aside when all it changes is a RAM's pins while idle or reads that no
output uses, but the tile's draw has no RAM in it, and on the top it did not
set mutant 102 aside. Both stay survivors.

Sign-off figures
----------------

Both levels were run again with the new bench, with
``signoff run signoff/raster_tile.toml --only bench,mutants -j 4`` and the
same for ``signoff/raster_partition.toml``. All 12 runs pass at both levels.

=====================  ==============================  ==============================
draw                   release run                     with the new bench
=====================  ==============================  ==============================
tile, all modules      30 of 30 caught                 30 of 30 caught
tile, control          19 of 20 caught                 19 of 20 caught
top, all modules       28 of 30 caught                 28 of 30 caught
top, control           18 of 20 caught, 2 proved       19 of 20 caught, 2 proved
                       equivalent                      equivalent
=====================  ==============================  ==============================

The line of mutant 91 in the top's ``mutants.csv``, before and after::

  91,control,survived,,"rtl/top/reg_block.sv:380: u_reg_block.active_seen stuck at 1 in 'mark_seen || active_seen', in the logic of u_reg_block.command_request"
  91,control,caught,test=bin,"rtl/top/reg_block.sv:380: u_reg_block.active_seen stuck at 1 in 'mark_seen || active_seen', in the logic of u_reg_block.command_request"

Mutants 5, 11 and 102 of the top's draw and 93 of the tile's are still listed
as survivors, with the same text as in the release run. The bars (26 of 30
and 14 of 20) are met at both levels, as they were before.

Release 2.0
-----------

The top's draw on release 2.0's RTL catches 28 of 30 and 19 of 20 mutants,
with the same survivors 5, 11 and 102. ``make mutant-proofs`` was run again on
this RTL. Its first run failed the two proofs of mutant 11, because the
command guard miter left the register block's ``drop_event`` input, new in
release 1.1, undriven in each copy, so the two copies saw different free
values. With the input shared by both copies, every job gave its expected
answer::

  mutant proofs: command_guard PASS in 74 s, as expected
  mutant proofs: command_guard_any_start PASS in 261 s, as expected
  mutant proofs: command_guard_short_reset FAIL in 25 s, as expected
  mutant proofs: PASS

No mutant of the draw touches the SRAM wrapper's gates. A mutant that held a
gate open would change nothing at the ports, since an SRAM keeps its read data
while its read enable is low, so the bench could not catch it.
``make check-sram-gates`` counts the gated edges of every SRAM instead, and
fails on the ungated clock.
