-- Tile buffer hand-over, command handshake and primitive chain

-- Sizes of the check
-- One rule is one edge of clk, and every second edge is also an edge of
-- reg_clk. The sender, each tile's drawing time, the length of a bin
-- command, software's COMMAND writes and both reset pins are free at every
-- edge, except that rst_n is held low for at least two clk cycles. Left out
-- are the triangle data (a beat carries only prim_last, prim_abort and
-- reference tags), the scan (the head of a tile's queue is the triangle
-- being drawn, for an unknown number of cycles), the bin engine's L2
-- traffic, parameters and error responses (a command is one run of unknown
-- length, and an empty command runs like any other), the counters, register
-- reads, IRQ_ENABLE and cfg_irq, the AXI4-Lite channel handshakes (a COMMAND
-- write is answered at the edge at which it is made), tiles beyond two, the
-- reset pipelines (each reset pin has one register), and the sender's own
-- reset. The sender sends no abort between triangles and no fifth beat
-- without prim_last, because both only repeat framing states that are
-- covered.
const
  TILES: 2;
  QUEUE_DEPTH: 2;
  UNDRAWN_MAX: 15;
  SETTLE_EDGES: 48;

type
  tile_index: 0 .. TILES - 1;
  queue_index: 0 .. QUEUE_DEPTH - 1;
  queue_count: 0 .. QUEUE_DEPTH;
  beat_count: 0 .. 3;
  sequence: 0 .. 3;
  send_kind: enum { SEND_NONE, SEND_BEAT, SEND_LAST, SEND_ABORT };
  reg_action: enum { REG_IDLE, REG_WRITE, REG_RESET };
  engine_state: enum { ENGINE_IDLE, ENGINE_PENDING, ENGINE_HOLD, ENGINE_RUN };
  owner: enum { OWNER_TILES, OWNER_ENGINE };
  command_life: enum { CMD_NONE, CMD_WRITTEN, CMD_TAKEN, CMD_ENDED, CMD_KILLED };

  beat: record
    valid: boolean;
    last: boolean;
    abort: boolean;
    seq: sequence;
    epoch: boolean;
    completes: boolean;
  end;

  triangle: record
    valid: boolean;
    epoch: boolean;
  end;

  chain_stage: record
    main: beat;
    skid: beat;
    ready: boolean;
    took_east: boolean;
    took_queue: boolean;
  end;

  tile: record
    chain: chain_stage;
    assembled: beat_count;
    assembly_epoch: boolean;
    queue: array [queue_index] of triangle;
    queued: queue_count;
    queue_seq: sequence;
    chain_seq: sequence;
  end;

  system: record
    -- clocks and resets
    reg_edge: boolean;
    core_in_reset: boolean;
    core_reset_cycles: 0 .. 2;
    reg_in_reset: boolean;

    -- register block (reg_clk)
    request: boolean;
    active_seen: boolean;

    -- command control (clk)
    acknowledge: boolean;
    ended_ok: boolean;
    engine: engine_state;
    buffer_owner: owner;

    -- primitive input and tiles (clk)
    port: chain_stage;
    framed: beat_count;
    tiles: array [tile_index] of tile;

    -- reference
    command: command_life;
    accept_seq: sequence;
    accept_epoch: boolean;
    draw_epoch: boolean;
    undrawn: 0 .. UNDRAWN_MAX;
  end;

var
  sys: system;

procedure clear_beat(var b: beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_triangle(var t: triangle);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_stage(var c: chain_stage);
begin
  clear_beat(c.main);
  clear_beat(c.skid);
  c.ready := false;
  c.took_east := false;
  c.took_queue := false;
end;

procedure clear_tile(var t: tile);
begin
  clear_stage(t.chain);
  t.assembled := 0;
  undefine t.assembly_epoch;
  for q: queue_index do clear_triangle(t.queue[q]); end;
  t.queued := 0;
  t.queue_seq := 0;
  t.chain_seq := 0;
end;

-- Idle as a tile reports it, with no beat held and nothing assembled, queued or drawn
function tile_idle(t: tile): boolean;
begin
  return !t.chain.main.valid & !t.chain.skid.valid & t.assembled = 0 & t.queued = 0;
end;

function engine_active(s: system): boolean;
begin
  return s.engine != ENGINE_IDLE;
end;

function busy(s: system): boolean;
begin
  return s.request | engine_active(s);
end;

function chain_empty(s: system): boolean;
begin
  return !s.port.main.valid & !s.port.skid.valid
       & forall i: tile_index do tile_idle(s.tiles[i]) end;
end;

function quiet(s: system): boolean;
begin
  return s.command = CMD_NONE & s.engine = ENGINE_IDLE & !s.request & !s.acknowledge
       & !s.core_in_reset & !s.reg_in_reset & s.framed = 0 & chain_empty(s) & s.port.ready;
end;

-- Move one elastic stage. A taken beat leaves, and an arriving beat fills
-- the main register or, while the main beat stays, the skid register
procedure advance_stage(var c: chain_stage; leaves: boolean; arriving: beat);
begin
  if leaves | !c.main.valid then
    if c.skid.valid then
      c.main := c.skid;
      c.skid := arriving;
    else
      c.main := arriving;
      clear_beat(c.skid);
    end;
  else
    if arriving.valid then
      assert "beat sent into a full chain stage" !c.skid.valid;
      cover "skid register used" true;
      c.skid := arriving;
    end;
  end;
end;

-- Reset every unit of the core domain except ended_ok
procedure reset_core(var s: system);
begin
  s.acknowledge := false;
  s.engine := ENGINE_IDLE;
  s.buffer_owner := OWNER_TILES;
  clear_stage(s.port);
  s.framed := 0;
  for i: tile_index do clear_tile(s.tiles[i]); end;
  s.accept_seq := 0;
  s.draw_epoch := s.accept_epoch;
  s.undrawn := 0;
end;

-- Choices that the environment may make at this edge, the rarest first
function allowed(s: system; send: send_kind; draw_west: boolean; draw_east: boolean;
                 run_done: boolean; core_reset: boolean; reg: reg_action): boolean;
begin
  if run_done then
    if s.engine != ENGINE_RUN then return false; end;
  end;
  if draw_west then
    if s.tiles[0].queued = 0 then return false; end;
  end;
  if draw_east then
    if s.tiles[1].queued = 0 then return false; end;
  end;
  if s.reg_edge then
    if reg = REG_WRITE & s.reg_in_reset then return false; end;
  else
    if reg = REG_WRITE then return false; end;
    if (reg = REG_RESET) != s.reg_in_reset then return false; end;
  end;
  if !core_reset & s.core_reset_cycles = 1 then
    return false;
  end;
  switch send
    case SEND_NONE: return true;
    case SEND_BEAT: return s.port.ready & s.framed < 3;
    case SEND_LAST: return s.port.ready;
    case SEND_ABORT: return s.port.ready & s.framed > 0;
  end;
  return false;
end;

procedure clock_edge(var s: system; send: send_kind; draw_west: boolean; draw_east: boolean;
                     run_done: boolean; core_reset: boolean; reg: reg_action);
var
  draw_done: array [tile_index] of boolean;
  active_now: boolean;
  request_now: boolean;
  reg_reset_now: boolean;
  engine_before: engine_state;
  incoming: beat;
  framed_next: beat_count;
  tile_in: array [tile_index] of beat;
  port_leaves: boolean;
  east_ready: boolean;
  east_take: boolean;
  queue_take: boolean;
  leaves: array [tile_index] of boolean;
  b: beat;
  engine_starts: boolean;
begin
  draw_done[0] := draw_west;
  draw_done[1] := draw_east;

  -- Mark a command pending or running at a core reset as lost
  if s.core_in_reset & (s.command = CMD_WRITTEN | s.command = CMD_TAKEN) then
    s.command := CMD_KILLED;
  end;

  -- Sample the other domain before this edge
  active_now := engine_active(s);
  request_now := s.request;
  reg_reset_now := s.reg_in_reset;

  -- Register block on reg_clk edges
  if s.reg_edge then
    if s.reg_in_reset then
      cover "register reset while the bin engine runs" s.engine = ENGINE_RUN;
      cover "register reset with a command taken" s.command = CMD_TAKEN;
      -- Withdraw a pending request. An end that falls in reset goes unreported.
      s.request := false;
      if s.command = CMD_WRITTEN then
        s.command := CMD_NONE;
      end;
      if (s.command = CMD_ENDED | s.command = CMD_KILLED) & !active_now then
        s.command := CMD_NONE;
      end;
      s.active_seen := active_now;
    else
      -- Report the end of a command that the register block saw running
      if s.active_seen & !active_now then
        cover "done reported" s.ended_ok;
        cover "aborted reported for a running command" !s.ended_ok;
        if s.ended_ok then
          assert "done reported for a command that did not end" s.command = CMD_ENDED;
        else
          assert "aborted reported for a command that was not reset" s.command = CMD_KILLED;
        end;
        s.command := CMD_NONE;
      end;

      -- Drop the request on a core reset or an acknowledge
      if s.core_in_reset & s.request then
        cover "aborted reported for a pending command" true;
        assert "aborted reported for a command that was not reset" s.command = CMD_KILLED;
        s.command := CMD_NONE;
        s.request := false;
        s.active_seen := false;
      else
        if s.request & s.acknowledge then
          s.request := false;
        end;
        s.active_seen := active_now;
      end;

      -- Answer a COMMAND write, with SLVERR while busy or while the core is in reset
      cover "SLVERR while busy" reg = REG_WRITE & (request_now | active_now);
      cover "SLVERR while the core is in reset" reg = REG_WRITE & s.core_in_reset;
      if reg = REG_WRITE & !(request_now | active_now | s.core_in_reset) then
        assert "command written while another is outstanding" s.command = CMD_NONE;
        s.command := CMD_WRITTEN;
        s.request := true;
      end;
    end;
    s.reg_in_reset := reg = REG_RESET;
  end;

  -- Core domain
  if s.core_in_reset then
    cover "core reset while the bin engine runs" s.engine = ENGINE_RUN;
    cover "core reset in mid-triangle" s.framed != 0;
    reset_core(s);
    s.port.ready := !core_reset;
    for i: tile_index do s.tiles[i].chain.ready := !core_reset; end;
  else
    engine_before := s.engine;

    -- Command handshake
    if s.acknowledge & (!request_now | reg_reset_now) then
      s.acknowledge := false;
    elsif request_now & !s.acknowledge & !reg_reset_now then
      assert "request while a command is active" s.engine = ENGINE_IDLE;
      assert "core took a command that was not written" s.command = CMD_WRITTEN;
      s.command := CMD_TAKEN;
      s.acknowledge := true;
      s.ended_ok := false;
      s.engine := ENGINE_PENDING;
    end;

    -- Accept a beat at the port and follow the framing
    clear_beat(incoming);
    framed_next := s.framed;
    if send != SEND_NONE then
      incoming.valid := true;
      incoming.seq := s.accept_seq;
      incoming.epoch := s.accept_epoch;
      incoming.abort := send = SEND_ABORT;
      incoming.last := send = SEND_LAST;
      incoming.completes := send = SEND_LAST & s.framed = 2;
      s.accept_seq := (s.accept_seq + 1) % 4;
      if send = SEND_BEAT then
        if s.framed < 3 then framed_next := s.framed + 1; end;
      else
        framed_next := 0;
      end;
      if incoming.completes then
        assert "too many undrawn triangles" s.undrawn + TILES <= UNDRAWN_MAX;
        s.undrawn := s.undrawn + TILES;
      end;
    end;
    s.framed := framed_next;

    -- Take effect at a triangle boundary
    if engine_before = ENGINE_PENDING & framed_next = 0 then
      cover "command takes effect behind triangles in the chain" !chain_empty(s);
      s.engine := ENGINE_HOLD;
      s.accept_epoch := !s.accept_epoch;
    end;

    -- Run once the chain is empty and every tile is idle
    engine_starts := false;
    if engine_before = ENGINE_HOLD & chain_empty(s) then
      assert "command runs before earlier triangles are drawn" s.undrawn = 0;
      cover "command runs" true;
      engine_starts := true;
    end;
    if run_done then
      assert "command ended that was not taken" s.command = CMD_TAKEN;
      assert "command ends before its acknowledge falls" !s.acknowledge;
      s.command := CMD_ENDED;
      s.engine := ENGINE_IDLE;
      s.buffer_owner := OWNER_TILES;
      s.ended_ok := true;
      s.draw_epoch := !s.draw_epoch;
    end;

    -- Present each stage's main beat to the next unit
    port_leaves := s.port.main.valid & s.tiles[0].chain.ready;
    tile_in[0] := s.port.main;
    for i: tile_index do
      if i + 1 < TILES then
        if s.tiles[i].chain.main.valid & !s.tiles[i].chain.took_east then
          tile_in[i + 1] := s.tiles[i].chain.main;
        else
          clear_beat(tile_in[i + 1]);
        end;
      end;
    end;

    -- Step each tile
    for i: tile_index do
      if i + 1 < TILES then
        east_ready := s.tiles[i + 1].chain.ready;
      else
        east_ready := true;
      end;

      -- Finish drawing the queue head
      if draw_done[i] then
        assert "tile draws while the bin engine owns the buffer" s.buffer_owner = OWNER_TILES;
        assert "triangle drawn on the wrong side of a command" s.tiles[i].queue[0].epoch = s.draw_epoch;
        assert "undrawn count underflow" s.undrawn > 0;
        s.undrawn := s.undrawn - 1;
        for q: queue_index do
          if q + 1 < QUEUE_DEPTH then
            s.tiles[i].queue[q] := s.tiles[i].queue[q + 1];
          else
            clear_triangle(s.tiles[i].queue[q]);
          end;
        end;
        s.tiles[i].queued := s.tiles[i].queued - 1;
      end;

      -- A beat leaves when the east neighbour and the own queue both have it
      b := s.tiles[i].chain.main;
      east_take := false;
      queue_take := false;
      if b.valid then
        east_take := !s.tiles[i].chain.took_east & east_ready;
        queue_take := !s.tiles[i].chain.took_queue & s.tiles[i].queued < QUEUE_DEPTH;
      end;
      leaves[i] := b.valid
                 & (s.tiles[i].chain.took_east | east_take)
                 & (s.tiles[i].chain.took_queue | queue_take);
      cover "beat taken east before its own queue" b.valid & !leaves[i] & (s.tiles[i].chain.took_east | east_take);
      cover "beat taken by its own queue before the east" b.valid & !leaves[i] & (s.tiles[i].chain.took_queue | queue_take);
      if leaves[i] then
        s.tiles[i].chain.took_east := false;
        s.tiles[i].chain.took_queue := false;
      else
        s.tiles[i].chain.took_east := s.tiles[i].chain.took_east | east_take;
        s.tiles[i].chain.took_queue := s.tiles[i].chain.took_queue | queue_take;
      end;

      -- Assemble the triangle from the taken beat
      if queue_take then
        assert "beat lost or repeated on its way to a queue" b.seq = s.tiles[i].queue_seq;
        s.tiles[i].queue_seq := (s.tiles[i].queue_seq + 1) % 4;
        if b.abort then
          cover "abort discards a partial triangle" s.tiles[i].assembled != 0;
          s.tiles[i].assembled := 0;
          undefine s.tiles[i].assembly_epoch;
        elsif b.last then
          if s.tiles[i].assembled = 2 then
            assert "tile framed a triangle that the port dropped" b.completes;
            assert "triangle split by a command" b.epoch = s.tiles[i].assembly_epoch;
            s.tiles[i].queue[s.tiles[i].queued].valid := true;
            s.tiles[i].queue[s.tiles[i].queued].epoch := b.epoch;
            s.tiles[i].queued := s.tiles[i].queued + 1;
          else
            cover "short or long triangle dropped" true;
            assert "tile dropped a triangle that the port framed" !b.completes;
          end;
          s.tiles[i].assembled := 0;
          undefine s.tiles[i].assembly_epoch;
        else
          if s.tiles[i].assembled = 0 then
            s.tiles[i].assembly_epoch := b.epoch;
          else
            assert "triangle split by a command" b.epoch = s.tiles[i].assembly_epoch;
          end;
          if s.tiles[i].assembled < 3 then
            s.tiles[i].assembled := s.tiles[i].assembled + 1;
          end;
        end;
      end;

      -- Take the beat from the west while ready
      if tile_in[i].valid & s.tiles[i].chain.ready then
        assert "beat lost or repeated in the chain" tile_in[i].seq = s.tiles[i].chain_seq;
        s.tiles[i].chain_seq := (s.tiles[i].chain_seq + 1) % 4;
      else
        clear_beat(tile_in[i]);
      end;
    end;

    -- Advance the stages and load the registered readies
    advance_stage(s.port, port_leaves, incoming);
    for i: tile_index do
      advance_stage(s.tiles[i].chain, leaves[i], tile_in[i]);
    end;
    s.port.ready := !core_reset & !s.port.skid.valid
                  & (s.engine = ENGINE_IDLE | s.engine = ENGINE_PENDING);
    for i: tile_index do
      s.tiles[i].chain.ready := !core_reset & !s.tiles[i].chain.skid.valid;
    end;

    -- Hand the buffer to the bin engine
    if engine_starts then
      s.engine := ENGINE_RUN;
      s.buffer_owner := OWNER_ENGINE;
    end;
  end;

  -- Register the reset pins
  s.core_in_reset := core_reset;
  if core_reset then
    if s.core_reset_cycles < 2 then s.core_reset_cycles := s.core_reset_cycles + 1; end;
  else
    s.core_reset_cycles := 0;
  end;
  s.reg_edge := !s.reg_edge;
end;

-- Drive the edges with a cooperative environment that finishes the open
-- triangle, sends nothing more, draws at once, ends the command as soon as
-- it runs, writes nothing and releases both resets
function settles(start: system): boolean;
var
  s: system;
  send: send_kind;
  n: 0 .. SETTLE_EDGES;
begin
  s := start;
  n := 0;
  while !quiet(s) & n < SETTLE_EDGES do
    send := SEND_NONE;
    if s.port.ready & !s.core_in_reset then
      if s.framed = 1 then
        send := SEND_BEAT;
      elsif s.framed >= 2 then
        send := SEND_LAST;
      end;
    end;
    clock_edge(s, send, s.tiles[0].queued > 0, s.tiles[1].queued > 0,
               s.engine = ENGINE_RUN & !s.core_in_reset,
               s.core_reset_cycles = 1, REG_IDLE);
    n := n + 1;
  end;
  return quiet(s);
end;

startstate "power up"
begin
  sys.reg_edge := true;
  sys.core_in_reset := true;
  sys.core_reset_cycles := 2;
  sys.reg_in_reset := true;
  sys.request := false;
  undefine sys.active_seen;
  undefine sys.ended_ok;
  sys.command := CMD_NONE;
  sys.accept_epoch := false;
  reset_core(sys);
end;

ruleset send: send_kind; draw_west: boolean; draw_east: boolean; run_done: boolean;
        core_reset: boolean; reg: reg_action do
  rule "clk edge"
    allowed(sys, send, draw_west, draw_east, run_done, core_reset, reg)
  ==>
  begin
    clock_edge(sys, send, draw_west, draw_east, run_done, core_reset, reg);
  end;
end;

-- Properties

invariant "tiles and bin engine never share the buffer"
  sys.engine = ENGINE_RUN -> forall i: tile_index do sys.tiles[i].queued = 0 end;

invariant "buffer owner follows the engine"
  (sys.buffer_owner = OWNER_ENGINE) = (sys.engine = ENGINE_RUN);

invariant "no transfer into logic in reset"
  sys.core_in_reset -> (!sys.port.ready & forall i: tile_index do !sys.tiles[i].chain.ready end);

invariant "busy while a command is outstanding"
  (sys.command = CMD_WRITTEN | sys.command = CMD_TAKEN) & !sys.reg_in_reset -> busy(sys);

invariant "input held while a command has taken effect"
  (sys.engine = ENGINE_HOLD | sys.engine = ENGINE_RUN) -> !sys.port.ready;

-- The cooperative environment's first step from a clk-only edge is a
-- reachable state on a reg_clk edge, so checking those states covers all.
invariant "every command ends and is reported, and the chain drains"
  sys.reg_edge -> settles(sys);
