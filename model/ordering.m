-- Tile ordering pipeline

-- Sizes of the check
-- One small counter per quad address stands for its D24S8 and RGBA8 words,
-- and every quad that passes its test adds one to it (a stencil INCR), so a
-- stale read shows as a lost increment. The front end sends at most WINDOW
-- quads into the span from the order stage to H2, which keeps the run under
-- five minutes. So no quad ever has more than two older quads in flight, and
-- the scoreboard never counts above three. The pixel lanes, the byte lanes
-- of the two SRAM words, the colour and depth arithmetic and the front end
-- are left out.
const
  WINDOW: 3;
  VALUES: 4;
  COUNT_MAX: 7;
  WAIT_MAX: 7;

type
  address: enum { ADDR_A, ADDR_B, ADDR_C };
  bucket: 0 .. 1;
  quad_kind: enum { OPAQUE, FAILING, BLENDED };
  value: 0 .. VALUES - 1;
  sequence: 0 .. 7;
  source: enum { FROM_B1, FROM_B2, FROM_W, FROM_H1, FROM_H2 };

  quad: record
    valid: boolean;
    addr: address;
    kind: quad_kind;
    expect: value;
    seq: sequence;
  end;

  read_quad: record
    valid: boolean;
    addr: address;
    kind: quad_kind;
    expect: value;
    seq: sequence;
    data: value;
  end;

  result: record
    valid: boolean;
    addr: address;
    enable: boolean;
    data: value;
    seq: sequence;
  end;

  history: record
    valid: boolean;
    addr: address;
    data: value;
  end;

  preselect: record
    valid: boolean;
    data: value;
    src: source;
  end;

var
  -- order stage with its skid register
  order_head: quad;
  order_skid: quad;
  quad_ready: boolean;
  scoreboard: array [bucket] of 0 .. COUNT_MAX;

  -- Back end, one register per stage. A quad loads read_addr at its edge 0,
  -- the SRAM captures the read at edge 1 (sram_out), then come input_reg at
  -- edge 2, T at 3, B1 at 4, B2 at 5 and W at 6, and the SRAM captures the
  -- write at edge 7, when the quad also enters H1.
  read_addr: quad;
  sram_out: read_quad;
  input_reg: read_quad;
  forward_reg: preselect;
  test_reg: result;
  blend1_reg: result;
  blend2_reg: result;
  write_reg: result;
  history1: history;
  history2: history;

  -- tile buffer words
  sram: array [address] of value;

  -- sequential reference
  reference: array [address] of value;
  accept_seq: sequence;
  write_seq: sequence;
  head_wait: 0 .. WAIT_MAX;

-- Hash A and B into one bucket and C into the other
function hash(a: address): bucket;
begin
  if a = ADDR_C then
    return 1;
  end;
  return 0;
end;

function bump(v: value): value;
begin
  return (v + 1) % VALUES;
end;

procedure clear_quad(var q: quad);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_read(var q: read_quad);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_result(var r: result);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_history(var h: history);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_preselect(var p: preselect);
begin
  undefine p;
  p.valid := false;
end;

function same_addr_result(r: result; a: address): boolean;
begin
  if r.valid then
    return r.addr = a;
  end;
  return false;
end;

function same_addr_history(h: history; a: address): boolean;
begin
  if h.valid then
    return h.addr = a;
  end;
  return false;
end;

function quads_in_window(): 0 .. 16;
var n: 0 .. 16;
begin
  n := 0;
  if order_head.valid then n := n + 1; end;
  if order_skid.valid then n := n + 1; end;
  if read_addr.valid then n := n + 1; end;
  if sram_out.valid then n := n + 1; end;
  if input_reg.valid then n := n + 1; end;
  if test_reg.valid then n := n + 1; end;
  if blend1_reg.valid then n := n + 1; end;
  if blend2_reg.valid then n := n + 1; end;
  if write_reg.valid then n := n + 1; end;
  if history1.valid then n := n + 1; end;
  if history2.valid then n := n + 1; end;
  return n;
end;

function back_end_empty(): boolean;
begin
  return !order_head.valid & !order_skid.valid & !read_addr.valid
       & !sram_out.valid & !input_reg.valid & !test_reg.valid
       & !blend1_reg.valid & !blend2_reg.valid & !write_reg.valid;
end;

-- Count the quads of one bucket from the read register to W
function in_flight(b: bucket): 0 .. 16;
var n: 0 .. 16;
begin
  n := 0;
  if read_addr.valid then if hash(read_addr.addr) = b then n := n + 1; end; end;
  if sram_out.valid then if hash(sram_out.addr) = b then n := n + 1; end; end;
  if input_reg.valid then if hash(input_reg.addr) = b then n := n + 1; end; end;
  if test_reg.valid then if hash(test_reg.addr) = b then n := n + 1; end; end;
  if blend1_reg.valid then if hash(blend1_reg.addr) = b then n := n + 1; end; end;
  if blend2_reg.valid then if hash(blend2_reg.addr) = b then n := n + 1; end; end;
  if write_reg.valid then if hash(write_reg.addr) = b then n := n + 1; end; end;
  return n;
end;

function addr_in_back_end(a: address): boolean;
begin
  if read_addr.valid then if read_addr.addr = a then return true; end; end;
  if sram_out.valid then if sram_out.addr = a then return true; end; end;
  if input_reg.valid then if input_reg.addr = a then return true; end; end;
  return same_addr_result(test_reg, a) | same_addr_result(blend1_reg, a)
       | same_addr_result(blend2_reg, a) | same_addr_result(write_reg, a);
end;

function addr_in_flight(a: address): boolean;
begin
  if order_head.valid then if order_head.addr = a then return true; end; end;
  if order_skid.valid then if order_skid.addr = a then return true; end; end;
  return addr_in_back_end(a);
end;

-- Decide whether the order stage issues its head
function head_goes(): boolean;
begin
  if !order_head.valid then
    return false;
  end;
  if order_head.kind = BLENDED then
    return scoreboard[hash(order_head.addr)] = 0;
  end;
  return true;
end;

startstate "reset"
begin
  clear_quad(order_head);
  clear_quad(order_skid);
  quad_ready := true;
  for b: bucket do scoreboard[b] := 0; end;
  clear_quad(read_addr);
  clear_read(sram_out);
  clear_read(input_reg);
  clear_preselect(forward_reg);
  clear_result(test_reg);
  clear_result(blend1_reg);
  clear_result(blend2_reg);
  clear_result(write_reg);
  clear_history(history1);
  clear_history(history2);
  for a: address do
    sram[a] := 0;
    reference[a] := 0;
  end;
  accept_seq := 0;
  write_seq := 0;
  head_wait := 0;
end;

ruleset send: boolean; a: address; k: quad_kind do
  rule "clk edge"
    (send & quad_ready & quads_in_window() < WINDOW)
    | (!send & a = ADDR_A & k = OPAQUE)
  ==>
  var
    incoming: quad;
    goes: boolean;
    next_head: quad;
    next_skid: quad;
    next_read: quad;
    next_sram_out: read_quad;
    next_forward: preselect;
    next_test: result;
    seen: value;
    b: bucket;
  begin
    -- Accept a quad from the front end
    clear_quad(incoming);
    if send then
      incoming.valid := true;
      incoming.addr := a;
      incoming.kind := k;
      incoming.expect := reference[a];
      incoming.seq := accept_seq;
      if k != FAILING then
        reference[a] := bump(reference[a]);
      end;
      accept_seq := (accept_seq + 1) % 8;
    end;

    -- Issue from the order stage, holding a blended quad until its bucket drains
    goes := head_goes();
    if goes then
      cover "blended quad issued" order_head.kind = BLENDED;
      next_read := order_head;
    else
      clear_quad(next_read);
      if order_head.valid then
        cover "blended quad held by a hash collision"
          !addr_in_back_end(order_head.addr);
      end;
    end;

    -- Bound the wait at the order stage
    if order_head.valid & !goes then
      assert "quad held at the order stage for good" head_wait < WAIT_MAX;
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    end;

    -- Shift the skid register
    next_head := order_head;
    next_skid := order_skid;
    if goes | !order_head.valid then
      cover "order stage skid register drained" order_skid.valid;
      if order_skid.valid then
        next_head := order_skid;
        next_skid := incoming;
      else
        next_head := incoming;
        clear_quad(next_skid);
      end;
    else
      if incoming.valid then
        assert "quad sent into a full order stage" !order_skid.valid;
        next_skid := incoming;
      end;
    end;

    -- Capture the read (edge 1), which returns the old word beside a same-edge write
    clear_read(next_sram_out);
    if read_addr.valid then
      next_sram_out.valid := true;
      next_sram_out.addr := read_addr.addr;
      next_sram_out.kind := read_addr.kind;
      next_sram_out.expect := read_addr.expect;
      next_sram_out.seq := read_addr.seq;
      next_sram_out.data := sram[read_addr.addr];
      if history1.valid then
        if history1.addr = read_addr.addr
           & !same_addr_result(write_reg, read_addr.addr)
           & !same_addr_result(blend2_reg, read_addr.addr)
           & !same_addr_result(blend1_reg, read_addr.addr)
           & !same_addr_result(test_reg, read_addr.addr)
           & !(input_reg.valid & input_reg.addr = read_addr.addr)
           & !(sram_out.valid & sram_out.addr = read_addr.addr) then
          cover "distance 7 read from the SRAM" true;
        end;
      end;
      if write_reg.valid then
        cover "read and write of one word at one edge" write_reg.addr = read_addr.addr;
      end;
    end;

    -- Preselect the deeper forward sources, newest first (edge 2)
    clear_preselect(next_forward);
    if sram_out.valid then
      if same_addr_result(test_reg, sram_out.addr) then
        next_forward.valid := true;
        next_forward.data := test_reg.data;
        next_forward.src := FROM_B1;
      elsif same_addr_result(blend1_reg, sram_out.addr) then
        next_forward.valid := true;
        next_forward.data := blend1_reg.data;
        next_forward.src := FROM_B2;
      elsif same_addr_result(blend2_reg, sram_out.addr) then
        next_forward.valid := true;
        next_forward.data := blend2_reg.data;
        next_forward.src := FROM_W;
      elsif same_addr_result(write_reg, sram_out.addr) then
        next_forward.valid := true;
        next_forward.data := write_reg.data;
        next_forward.src := FROM_H1;
      elsif same_addr_history(history1, sram_out.addr) then
        next_forward.valid := true;
        next_forward.data := history1.data;
        next_forward.src := FROM_H2;
      end;
    end;

    -- Test (edge 3) with T first, then the preselect, then the SRAM
    clear_result(next_test);
    if input_reg.valid then
      if same_addr_result(test_reg, input_reg.addr) then
        seen := test_reg.data;
        cover "distance 1 forwarded from T" true;
        cover "newest of two older quads chosen" forward_reg.valid;
      elsif forward_reg.valid then
        seen := forward_reg.data;
        cover "distance 2 forwarded from B1" forward_reg.src = FROM_B1;
        cover "distance 3 forwarded from B2" forward_reg.src = FROM_B2;
        cover "distance 4 forwarded from W" forward_reg.src = FROM_W;
        cover "distance 5 forwarded from H1" forward_reg.src = FROM_H1;
        cover "distance 6 forwarded from H2" forward_reg.src = FROM_H2;
      else
        seen := input_reg.data;
      end;
      assert "depth and stencil differ from sequential order" seen = input_reg.expect;
      if input_reg.kind = BLENDED then
        assert "blended quad read a stale colour" input_reg.data = input_reg.expect;
      end;
      cover "failing quad tested" input_reg.kind = FAILING;
      next_test.valid := true;
      next_test.addr := input_reg.addr;
      next_test.seq := input_reg.seq;
      if input_reg.kind = FAILING then
        next_test.enable := false;
        next_test.data := seen;
      else
        next_test.enable := true;
        next_test.data := bump(seen);
      end;
    end;

    -- Count in at issue and out at the write capture
    if goes then
      b := hash(order_head.addr);
      assert "scoreboard overflow" scoreboard[b] < COUNT_MAX;
      scoreboard[b] := scoreboard[b] + 1;
    end;
    if write_reg.valid then
      b := hash(write_reg.addr);
      assert "scoreboard underflow" scoreboard[b] > 0;
      scoreboard[b] := scoreboard[b] - 1;
    end;

    -- Capture the write (edge 7) and load the write history
    history2 := history1;
    if write_reg.valid then
      assert "quads written out of order" write_reg.seq = write_seq;
      write_seq := (write_seq + 1) % 8;
      if write_reg.enable then
        sram[write_reg.addr] := write_reg.data;
      end;
      history1.valid := true;
      history1.addr := write_reg.addr;
      history1.data := write_reg.data;
    else
      clear_history(history1);
    end;

    -- Advance the fixed back end
    write_reg := blend2_reg;
    blend2_reg := blend1_reg;
    blend1_reg := test_reg;
    test_reg := next_test;
    input_reg := sram_out;
    forward_reg := next_forward;
    sram_out := next_sram_out;
    read_addr := next_read;
    order_head := next_head;
    order_skid := next_skid;

    -- Hold quad_ready low while the skid register is full
    quad_ready := !next_skid.valid;
  end;
end;

-- Properties

invariant "scoreboard counts the quads from issue to write"
  forall b: bucket do scoreboard[b] = in_flight(b) end;

invariant "tile buffer matches sequential order when quiet"
  forall a: address do addr_in_flight(a) | sram[a] = reference[a] end;

invariant "preselect belongs to the quad in the input register"
  forward_reg.valid -> input_reg.valid;


cover "two quads of one address one cycle apart"
  test_reg.valid & input_reg.valid & test_reg.addr = input_reg.addr;
