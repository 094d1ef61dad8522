// Raster partition top-level testbench
`timescale 1ns/1ps
module raster_partition_tb;
  import bench_pkg::*;
  import raster_model_pkg::*;
  import l2_memory_pkg::*;
  import cfg_master_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_COLOR_BASE_LO  = 12'h010;
  localparam logic [11:0] REG_COLOR_BASE_HI  = 12'h014;
  localparam logic [11:0] REG_DEPTH_BASE_LO  = 12'h018;
  localparam logic [11:0] REG_DEPTH_BASE_HI  = 12'h01C;
  localparam logic [11:0] REG_COLOR_PITCH    = 12'h020;
  localparam logic [11:0] REG_DEPTH_PITCH    = 12'h024;
  localparam logic [11:0] REG_CLEAR_COLOR    = 12'h028;
  localparam logic [11:0] REG_CLEAR_DEPTH    = 12'h02C;
  localparam logic [11:0] REG_COMMAND        = 12'h030;
  localparam logic [11:0] REG_STATUS         = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h038;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h03C;
  localparam logic [11:0] REG_PERF_CLEAR     = 12'h040;
  localparam logic [11:0] REG_TRIANGLES      = 12'h044;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h048;
  localparam logic [11:0] REG_FRAGMENTS      = 12'h04C;
  localparam logic [11:0] REG_QUADS          = 12'h050;
  localparam logic [11:0] REG_WRITE_SPAN     = 12'h054;
  localparam logic [11:0] REG_BUSY_CYCLES    = 12'h058;
  localparam logic [11:0] REG_STALL_CYCLES   = 12'h05C;
  localparam logic [11:0] REG_RESOLVE_CYCLES = 12'h060;

  localparam int OP_CLEAR = 1;
  localparam int OP_LOAD = 2;
  localparam int OP_RESOLVE = 3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Core cycles that the bench waits for a port to take a transfer after a reset, and during which
  // COMMAND may still answer SLVERR after a core reset (eight register cycles and some margin)
  localparam int READY_RISE_LIMIT = 32;
  localparam int COMMAND_GUARD_CYCLES = 20;
  localparam int COMMAND_GUARD_REGISTER_CYCLES = 8;

  raster_bench_if bus ();

  raster_partition dut (
    .clk         (bus.clk),
    .reg_clk     (bus.reg_clk),
    .rst_n       (bus.rst_n),
    .reg_rst_n   (bus.reg_rst_n),
    .prim_valid  (bus.prim_valid),
    .prim_ready  (bus.prim_ready),
    .prim_data   (bus.prim_data),
    .prim_last   (bus.prim_last),
    .prim_abort  (bus.prim_abort),
    .l2_awvalid  (bus.l2_awvalid),
    .l2_awready  (bus.l2_awready),
    .l2_awaddr   (bus.l2_awaddr),
    .l2_awlen    (bus.l2_awlen),
    .l2_wvalid   (bus.l2_wvalid),
    .l2_wready   (bus.l2_wready),
    .l2_wdata    (bus.l2_wdata),
    .l2_wlast    (bus.l2_wlast),
    .l2_bvalid   (bus.l2_bvalid),
    .l2_bready   (bus.l2_bready),
    .l2_bresp    (bus.l2_bresp),
    .l2_arvalid  (bus.l2_arvalid),
    .l2_arready  (bus.l2_arready),
    .l2_araddr   (bus.l2_araddr),
    .l2_arlen    (bus.l2_arlen),
    .l2_rvalid   (bus.l2_rvalid),
    .l2_rready   (bus.l2_rready),
    .l2_rdata    (bus.l2_rdata),
    .l2_rresp    (bus.l2_rresp),
    .l2_rlast    (bus.l2_rlast),
    .cfg_awvalid (bus.cfg_awvalid),
    .cfg_awready (bus.cfg_awready),
    .cfg_awaddr  (bus.cfg_awaddr),
    .cfg_wvalid  (bus.cfg_wvalid),
    .cfg_wready  (bus.cfg_wready),
    .cfg_wdata   (bus.cfg_wdata),
    .cfg_bvalid  (bus.cfg_bvalid),
    .cfg_bready  (bus.cfg_bready),
    .cfg_bresp   (bus.cfg_bresp),
    .cfg_arvalid (bus.cfg_arvalid),
    .cfg_arready (bus.cfg_arready),
    .cfg_araddr  (bus.cfg_araddr),
    .cfg_rvalid  (bus.cfg_rvalid),
    .cfg_rready  (bus.cfg_rready),
    .cfg_rdata   (bus.cfg_rdata),
    .cfg_rresp   (bus.cfg_rresp),
    .cfg_irq     (bus.cfg_irq),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  // Generate both clocks from one process so that their rising edges coincide
  real period_ns = 1.0;

  initial begin
    real half;
    bus.cycle = 0;
    bus.clk = 0;
    bus.reg_clk = 0;
    bus.rst_n = 0;
    bus.reg_rst_n = 0;
    bus.prim_valid = 0;
    bus.prim_data = '0;
    bus.prim_last = 0;
    bus.prim_abort = 0;
    bus.scan_en = 0;
    bus.scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half = period_ns / 2.0;
    forever begin
      #(half);
      bus.cycle = bus.cycle + 1;
      bus.clk = 1;
      bus.reg_clk = !bus.reg_clk;
      #(half);
      bus.clk = 0;
    end
  end

  class raster_bench;
    virtual raster_bench_if vif;
    l2_memory l2;
    cfg_master cfg;

    raster_model model;
    string test_name = "workload";
    string test_list = "workload";
    int num_tiles = 12;
    longint watchdog_cycles = 40000;
    longint watchdog_deadline = 40000;

    // Port bookkeeping
    int           beats_in_triangle = 0;
    logic [255:0] assembly [3];
    int           accepted_count = 0;
    int           settled_count = 0;
    triangle_t    accepted_log [$];
    longint       first_beat_cycle = -1;
    longint       last_beat_cycle = -1;
    int           core_reset_cycles = 0;
    int           core_run_cycles = 0;
    int           command_write_phase = 0;
    longint       core_release_edge = 0;
    longint       last_write_edge = 0;

    // Counter shadows since PERF_CLEAR or the core reset
    longint shadow_triangles = 0;
    longint shadow_drops = 0;
    longint shadow_stalls = 0;
    longint shadow_resolve_cycles = 0;
    longint fragments_base = 0;
    longint quads_base = 0;
    longint window_start_cycle = 0;

    // Register shadows
    longint      color_base = 0;
    longint      color_pitch = 0;
    longint      depth_base = 0;
    longint      depth_pitch = 0;
    logic [31:0] clear_color_value = 0;
    logic [31:0] clear_depth_value = 0;

    // Command tracker
    typedef enum int {COMMAND_IDLE, COMMAND_WAITING, COMMAND_RUNNING} command_state_e;
    command_state_e command_state = COMMAND_IDLE;
    int          command_op = 0;
    bit          command_depth = 0;
    bit          command_color = 0;
    longint      command_depth_base = 0;
    longint      command_depth_pitch = 0;
    longint      command_color_base = 0;
    longint      command_color_pitch = 0;
    logic [31:0] command_clear_depth = 0;
    logic [31:0] command_clear_color = 0;
    int          command_expected = 0;
    int          command_bursts = 0;
    int          command_responses = 0;
    int          command_w_beats = 0;
    int          command_errors = 0;
    bit          command_color_seen = 0;
    bit          command_rows [2][BIN_HEIGHT];
    longint      command_first_w = -1;
    longint      command_last_w = -1;
    int          commands_started = 0;
    int          commands_ended = 0;
    int          ready_low_run = 0;

    // Sender control for streaming runs
    bit          stream_enable = 0;
    bit          stream_running = 0;
    int          stream_pause_beats = 0;
    int          stream_pause_cycles = 0;

    // Drop stream control
    // These are members and not locals of the test, because a process forked with join_none must see the
    // test's later writes, and some simulators hand such a process a copy of the locals.
    bit          drop_stream_enable = 0;
    bit          drop_stream_done = 0;

    // Dropped-cause model
    // The model settles each register edge one register cycle late. A write takes effect at the edge at
    // which cfg_bvalid rises, and the bench sees that rise only at the next register edge.
    bit          register_model_known = 0;
    bit          dropped_value = 0;
    bit          dropped_before = 0;
    logic [3:0]  enable_value = 0;
    logic [3:0]  enable_before = 0;
    bit          other_causes_clear = 0;
    longint      pending_drops [$];
    int          register_edge_parity = 1;

    // Register-edge samples one and two register cycles back
    bit          sample_reg_rst_n = 0;
    bit          sample_reg_rst_n_before = 0;
    bit          sample_bvalid = 0;
    bit          sample_bready = 0;
    bit          sample_rvalid = 0;
    bit          sample_rready = 0;
    bit          sample_irq = 0;

    // Register handshakes and the edges that the tests measure
    logic [11:0] write_address = 0;
    logic [31:0] write_data = 0;
    longint      address_taken_edge = -1;
    longint      data_taken_edge = -1;
    logic [11:0] read_address = 0;
    longint      read_taken_edge = -1;
    longint      write_effect_edge = -1;
    longint      read_effect_edge = -1;
    longint      irq_rise_edge = -1;
    longint      register_release_edge = -1;
    longint      last_drop_edge = -1;
    longint      last_transfer_edge = -1;
    int          consecutive_drop_pairs = 0;
    int          transfers_at_core_reset_edge = 0;
    longint      observed_cycle = -1;
    int          drops_at_core_reset_edge = 0;

    // Print a progress line
    string last_note = "";

    function void note(string text);
      $display("cycle %0d: %s", vif.cycle, text);
      last_note = text;
    endfunction

    // Find the bin row that a burst address belongs to
    function int burst_row(longint address, longint base, longint pitch);
      for (int y = 0; y < bin_rows; y++)
        if (row_address(base, pitch, y, 0) == address)
          return y;
      return -1;
    endfunction

    // Start a command in the model at the point where the partition took it
    function void start_command();
      command_state = COMMAND_RUNNING;
      commands_started++;
      check(beats_in_triangle == 0, "cmd.starts_at_triangle_boundary",
            $sformatf("command started with %0d beats of a triangle accepted", beats_in_triangle));
      settled_count = accepted_count;
      case (command_op)
        OP_CLEAR:
          model.clear(command_depth, command_color, command_clear_depth, command_clear_color);
        OP_LOAD:
          model.load(command_depth, command_color, command_depth_base, command_depth_pitch,
                     command_color_base, command_color_pitch);
        default:
          model.resolve(command_depth, command_color, command_depth_base, command_depth_pitch,
                        command_color_base, command_color_pitch);
      endcase
    endfunction

    function void end_command();
      command_state = COMMAND_IDLE;
      commands_ended++;
      if (command_op != OP_CLEAR)
        check(command_bursts == command_expected, "l2.every_row_once",
              $sformatf("%0d bursts, expected %0d", command_bursts, command_expected));
      if (command_op == OP_RESOLVE) begin
        check(command_w_beats == 8 * command_expected, "l2.eight_beats_per_row",
              $sformatf("%0d write beats for %0d rows", command_w_beats, command_expected));
        shadow_resolve_cycles = command_last_w - command_first_w + 1;
      end
    endfunction

    // Check one burst address against the command's surfaces
    function void note_burst(longint address, bit is_write);
      int depth_row;
      int color_row;
      check(is_write == (command_op == OP_RESOLVE) && command_op != OP_CLEAR, "l2.burst_matches_command",
            $sformatf("%s burst at %h during command %0d", is_write ? string'("write") : string'("read"), address,
                      command_op));
      depth_row = command_depth ? burst_row(address, command_depth_base, command_depth_pitch) : -1;
      color_row = command_color ? burst_row(address, command_color_base, command_color_pitch) : -1;
      check(depth_row >= 0 || color_row >= 0, "l2.burst_address_in_surface", $sformatf("burst address %h", address));
      if (depth_row >= 0) begin
        check(!command_color_seen, "l2.depth_before_color", $sformatf("depth row %0d after a colour row", depth_row));
        check(!command_rows[0][depth_row], "l2.every_row_once", $sformatf("depth row %0d twice", depth_row));
        command_rows[0][depth_row] = 1;
      end else if (color_row >= 0) begin
        command_color_seen = 1;
        check(!command_rows[1][color_row], "l2.every_row_once", $sformatf("colour row %0d twice", color_row));
        command_rows[1][color_row] = 1;
      end
      command_bursts++;
    endfunction

    // Account for a triangle that the port accepted complete
    function void accept_triangle(triangle_t t);
      accepted_log.push_back(t);
      model.draw(t, accepted_count);
      accepted_count++;
      shadow_triangles++;
    endfunction

    // Forget everything that a core reset may have cut short
    function void core_reset_started();
      for (int i = settled_count; i < accepted_count; i++)
        model.forget_triangle(accepted_log[i]);
      settled_count = accepted_count;
      if (command_state == COMMAND_RUNNING || (command_state == COMMAND_WAITING && command_op == OP_CLEAR &&
                                               ready_low_run > 0)) begin
        if (command_op == OP_RESOLVE)
          model.forget_rows(command_depth, command_color, command_depth_base, command_depth_pitch,
                            command_color_base, command_color_pitch);
        else
          model.forget_surfaces(command_depth, command_color);
      end
      command_state = COMMAND_IDLE;
    endfunction

    // Settle the register edge one register cycle back and check cfg_irq and any read that it answered
    function void observe_register_edge();
      longint settled;
      bit response_rose;
      bit read_rose;
      bit set;
      bit clear;
      settled = vif.cycle - 2;
      register_edge_parity = int'(vif.cycle % 2);
      response_rose = vif.cfg_bvalid && (!sample_bvalid || sample_bready);
      read_rose = vif.cfg_rvalid && (!sample_rvalid || sample_rready);
      dropped_before = dropped_value;
      enable_before = enable_value;

      // Apply the register reset, which records no drop accepted before the edge that leaves it
      // The reset is registered once at the boundary, so the registers take their reset values at the second
      // register edge at which reg_rst_n is sampled low and hold them to the edge at which it is first sampled
      // high. The first edge sampled low is an ordinary register edge, except that the slave answers nothing.
      // Start the model at the end of the first reset, because the flops are unknown until then.
      if (!sample_reg_rst_n_before) begin
        if (sample_reg_rst_n && settled > 0)
          register_model_known = 1;
        dropped_value = 0;
        enable_value = 0;
        while (pending_drops.size() > 0 && pending_drops[0] < settled)
          void'(pending_drops.pop_front());
      end else begin

        // Take the drops accepted since the register edge before
        set = 0;
        while (pending_drops.size() > 0 && pending_drops[0] < settled) begin
          void'(pending_drops.pop_front());
          set = 1;
        end

        // Apply the write whose response rose at the settled edge
        clear = 0;
        if (response_rose) begin
          write_effect_edge = settled;
          if (write_address[11:2] == REG_IRQ_STATUS[11:2])
            clear = write_data[3];
          if (write_address[11:2] == REG_IRQ_ENABLE[11:2])
            enable_value = write_data[3:0];
        end
        dropped_value = (dropped_value && !clear) || set;
      end

      // Compare the pin, which follows the settled edge and falls at the second edge of a register reset
      // After the first edge of a register reset the pin may hold the value that an ordinary edge gives or be low
      // already, since the specification leaves that edge free; from the second edge to the end it is low.
      if (register_model_known && (enable_value[2:0] == 0 || other_causes_clear)) begin
        if (!sample_reg_rst_n && sample_reg_rst_n_before)
          check(vif.cfg_irq === 1'b0 || vif.cfg_irq === (dropped_value && enable_value[3]),
                "reset.register_irq_first_edge",
                $sformatf("cfg_irq %b after register edge %0d, the first of a register reset, expected 0 or %b",
                          vif.cfg_irq, settled, dropped_value && enable_value[3]));
        else
          check(vif.cfg_irq === (dropped_value && enable_value[3]),
                (!sample_reg_rst_n && !sample_reg_rst_n_before) ? "reset.register_irq_low_from_second_edge"
                                                                : "irq.dropped_pin_model",
                $sformatf("cfg_irq %b after register edge %0d, expected %b (dropped %b, IRQ_ENABLE %h)", vif.cfg_irq,
                          settled, dropped_value && enable_value[3], dropped_value, enable_value));
      end
      if (vif.cfg_irq === 1'b1 && sample_irq !== 1'b1)
        irq_rise_edge = settled;

      // Compare a read of IRQ_STATUS or IRQ_ENABLE with the values held just before its edge
      // The order of a read and a write of one register taken in the same cycle is free, so skip that read.
      if (read_rose) begin
        read_effect_edge = settled;
        if (register_model_known &&
            !(read_address[11:2] == write_address[11:2] &&
              (read_taken_edge == address_taken_edge || read_taken_edge == data_taken_edge))) begin
          if (read_address[11:2] == REG_IRQ_STATUS[11:2]) begin
            check(vif.cfg_rdata[31:4] == 0, "reg.irq_upper_bits_read_zero",
                  $sformatf("IRQ_STATUS reads %h at register edge %0d", vif.cfg_rdata, settled));
            check(vif.cfg_rdata[3] === dropped_before, "irq.dropped_read_model",
                  $sformatf("IRQ_STATUS reads %h at register edge %0d, expected dropped %b", vif.cfg_rdata, settled,
                            dropped_before));
            if (other_causes_clear)
              check(vif.cfg_rdata[2:0] == 0, "irq.other_causes_clear",
                    $sformatf("IRQ_STATUS reads %h in a test without commands", vif.cfg_rdata));
          end
          if (read_address[11:2] == REG_IRQ_ENABLE[11:2]) begin
            check(vif.cfg_rdata[31:4] == 0, "reg.irq_upper_bits_read_zero",
                  $sformatf("IRQ_ENABLE reads %h at register edge %0d", vif.cfg_rdata, settled));
            check(vif.cfg_rdata[3:0] === enable_before, "irq.enable_read_model",
                  $sformatf("IRQ_ENABLE reads %h at register edge %0d, expected %h", vif.cfg_rdata, settled,
                            enable_before));
          end
        end
      end

      // Record this edge's handshakes and samples
      if (vif.cfg_awvalid && vif.cfg_awready) begin
        write_address = vif.cfg_awaddr;
        address_taken_edge = vif.cycle;
      end
      if (vif.cfg_wvalid && vif.cfg_wready) begin
        write_data = vif.cfg_wdata;
        data_taken_edge = vif.cycle;
      end
      if (vif.cfg_arvalid && vif.cfg_arready) begin
        read_address = vif.cfg_araddr;
        read_taken_edge = vif.cycle;
      end
      if (vif.reg_rst_n && !sample_reg_rst_n)
        register_release_edge = vif.cycle;
      sample_reg_rst_n_before = sample_reg_rst_n;
      sample_reg_rst_n = vif.reg_rst_n;
      sample_bvalid = vif.cfg_bvalid;
      sample_bready = vif.cfg_bready;
      sample_rvalid = vif.cfg_rvalid;
      sample_rready = vif.cfg_rready;
      sample_irq = vif.cfg_irq;
    endfunction

    // Account for one core edge
    function void observe_edge();
      bit transfer;
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      bit b_fire;
      bit r_fire;
      bit drop;
      transfer = vif.prim_valid && vif.prim_ready;
      aw_fire = vif.l2_awvalid && vif.l2_awready;
      w_fire = vif.l2_wvalid && vif.l2_wready;
      ar_fire = vif.l2_arvalid && vif.l2_arready;
      b_fire = vif.l2_bvalid && vif.l2_bready;
      r_fire = vif.l2_rvalid && vif.l2_rready;

      // Settle the dropped cause at register edges
      if (vif.reg_clk)
        observe_register_edge();

      // Note a transfer that drops a triangle
      drop = transfer && (vif.prim_abort ? beats_in_triangle > 0 : vif.prim_last && beats_in_triangle != 2);
      if (transfer) begin
        if (!vif.rst_n && core_reset_cycles == 0)
          transfers_at_core_reset_edge++;
        last_transfer_edge = vif.cycle;
      end
      if (drop) begin
        if (last_drop_edge == vif.cycle - 1)
          consecutive_drop_pairs++;
        if (!vif.rst_n && core_reset_cycles == 0)
          drops_at_core_reset_edge++;
        pending_drops.push_back(vif.cycle);
        last_drop_edge = vif.cycle;
      end

      if (!vif.rst_n) begin
        core_reset_cycles++;
        core_run_cycles = 0;
        if (core_reset_cycles == 1)
          core_reset_started();
        if (core_reset_cycles > 1)
          check(!vif.prim_ready, "reset.prim_ready_low_in_reset",
                "prim_ready high after the first edge of a core reset");

        // A transfer taken while the reset reaches the input is lost
        if (transfer && !vif.prim_abort) begin
          if (beats_in_triangle < 3)
            assembly[beats_in_triangle] = vif.prim_data;
          beats_in_triangle++;
          if (vif.prim_last && beats_in_triangle == 3)
            model.forget_triangle(triangle_t'({assembly[2], assembly[1], assembly[0]}));
        end
        beats_in_triangle = 0;
        shadow_triangles = 0;
        shadow_drops = 0;
        shadow_stalls = 0;
        shadow_resolve_cycles = 0;
        fragments_base = model.fragments;
        quads_base = model.quads;
        model.counts_exact = 1;
        window_start_cycle = vif.cycle;
        ready_low_run = 0;
      end else begin
        core_reset_cycles = 0;
        core_run_cycles++;
        if (core_run_cycles == 1)
          core_release_edge = vif.cycle;
        if (vif.reg_clk && vif.cfg_wvalid && vif.cfg_wready) begin
          command_write_phase = beats_in_triangle;
          last_write_edge = vif.cycle;
        end
        ready_low_run = vif.prim_ready ? 0 : ready_low_run + 1;
        if (vif.prim_valid && !vif.prim_ready)
          shadow_stalls++;

        // Bin command start
        if (command_state == COMMAND_IDLE && (aw_fire || w_fire || ar_fire))
          check(0, "l2.traffic_only_for_commands",
                $sformatf("L2 handshake with no command running (aw %b w %b ar %b)",
                                                             aw_fire, w_fire, ar_fire));
        if (command_state == COMMAND_WAITING) begin
          if (command_op == OP_CLEAR && ready_low_run >= 64)
            start_command();
          else if (command_op != OP_CLEAR && (aw_fire || w_fire || ar_fire))
            start_command();
        end

        // Bin command progress
        if (command_state == COMMAND_RUNNING) begin
          if (command_op == OP_CLEAR && vif.prim_ready)
            end_command();
        end
        if (command_state == COMMAND_RUNNING) begin
          check(!transfer, "cmd.input_held_while_running", "a beat was accepted while a command ran");
          if (aw_fire)
            note_burst(longint'(vif.l2_awaddr), 1);
          if (ar_fire)
            note_burst(longint'(vif.l2_araddr), 0);
          if (w_fire) begin
            if (command_first_w < 0)
              command_first_w = vif.cycle;
            command_last_w = vif.cycle;
            command_w_beats++;
          end
          if (b_fire) begin
            command_responses++;
            if (vif.l2_bresp[1])
              command_errors++;
          end
          if (r_fire) begin
            if (vif.l2_rresp[1])
              command_errors++;
            if (vif.l2_rlast)
              command_responses++;
          end
          if (command_op != OP_CLEAR && command_responses == command_expected)
            end_command();
        end

        // Primitive framing
        if (transfer) begin
          if (first_beat_cycle < 0)
            first_beat_cycle = vif.cycle;
          last_beat_cycle = vif.cycle;
          if (vif.prim_abort) begin
            if (beats_in_triangle > 0)
              shadow_drops++;
            beats_in_triangle = 0;
          end else begin
            if (beats_in_triangle < 3)
              assembly[beats_in_triangle] = vif.prim_data;
            beats_in_triangle++;
            if (vif.prim_last) begin
              if (beats_in_triangle == 3)
                accept_triangle(triangle_t'({assembly[2], assembly[1], assembly[0]}));
              else
                shadow_drops++;
              beats_in_triangle = 0;
            end
          end
        end
      end
    endfunction

    // Print the verdict and end the run
    function void finish_bench();
      $display("checks: %0d rules, %0d evaluations, %0d failed", rule_evaluations.num(), evaluations, failures);
      foreach (rule_failures[rule])
        $display("failed rule %s: %0d of %0d evaluations", rule, rule_failures[rule], rule_evaluations[rule]);
      $display("FIGURE cycles %0d", vif.cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed in test %s", failures, test_list);
      $finish;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // Wait for the monitor to account for the current core edge
    // A test process woken by the same edge may run before the monitor or after it, so a test waits here before it
    // reads an edge that the monitor records at that edge.
    task settle_edge();
      wait (observed_cycle == vif.cycle);
    endtask

    // Register access
    task reg_write(input logic [11:0] address, input logic [31:0] data,
                   input logic [1:0] expected = RESP_OKAY, input string rule = "reg.write_response");
      logic [1:0] response;
      bit completed;
      cfg.write(address, data, response, completed);
      check(completed && response == expected, rule,
            $sformatf("write %h to %03h answered %b, expected %b", data, address, response, expected));
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data,
                  input logic [1:0] expected = RESP_OKAY, input string rule = "reg.read_response");
      logic [1:0] response;
      bit completed;
      cfg.read(address, data, response, completed);
      check(completed && response == expected, rule,
            $sformatf("read of %03h answered %b, expected %b", address, response, expected));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                         input string rule);
      logic [31:0] value;
      reg_read(address, value);
      check((value & mask) == (expected & mask), rule,
            $sformatf("register %03h reads %h, expected %h under mask %h", address, value, expected, mask));
    endtask

    // Program the surface addresses
    task program_surfaces(longint new_color_base, longint new_color_pitch, longint new_depth_base,
                          longint new_depth_pitch);
      reg_write(REG_COLOR_BASE_LO, new_color_base[31:0]);
      reg_write(REG_COLOR_BASE_HI, {24'h0, new_color_base[39:32]});
      reg_write(REG_DEPTH_BASE_LO, new_depth_base[31:0]);
      reg_write(REG_DEPTH_BASE_HI, {24'h0, new_depth_base[39:32]});
      reg_write(REG_COLOR_PITCH, new_color_pitch[31:0]);
      reg_write(REG_DEPTH_PITCH, new_depth_pitch[31:0]);
      color_base = new_color_base & 40'hFF_FFFF_FF00;
      depth_base = new_depth_base & 40'hFF_FFFF_FF00;
      color_pitch = new_color_pitch & 32'h00FF_FF00;
      depth_pitch = new_depth_pitch & 32'h00FF_FF00;
    endtask

    // Find y such that x*y/255 lies just above (side 0) or just below (side 1) a rounding boundary
    function int boundary_partner(int x, int side);
      for (int y = 0; y < 256; y++)
        if ((x * y + 127) % 255 == (side == 0 ? 0 : 254))
          return y;
      return -1;
    endfunction

    // Pick two separate surfaces at random
    task program_random_surfaces();
      longint base_a;
      longint base_b;
      longint pitch_a;
      longint pitch_b;
      base_a = (longint'(random32()) << 8) & 40'h7F_FFFF_FF00;
      pitch_a = 256 * random_range(1, 64);
      base_b = base_a + pitch_a * 48 + 256 * random_range(0, 1000);
      pitch_b = 256 * random_range(1, 64);
      if (chance(50))
        program_surfaces(base_a, pitch_a, base_b, pitch_b);
      else
        program_surfaces(base_b, pitch_b, base_a, pitch_a);
      note($sformatf("surfaces: colour %h pitch %0d, depth %h pitch %0d", color_base, color_pitch, depth_base,
                     depth_pitch));
    endtask

    task set_clear_values(logic [31:0] depth_value, logic [31:0] color_value);
      reg_write(REG_CLEAR_DEPTH, depth_value);
      reg_write(REG_CLEAR_COLOR, color_value);
      clear_depth_value = depth_value;
      clear_color_value = color_value;
    endtask

    // Arm the command tracker for a command with work to do
    function bit arm_command(int op, bit depth_select, bit color_select);
      if (op >= 1 && op <= 3 && (depth_select || color_select)) begin
        command_op = op;
        command_depth = depth_select;
        command_color = color_select;
        command_depth_base = depth_base;
        command_depth_pitch = depth_pitch;
        command_color_base = color_base;
        command_color_pitch = color_pitch;
        command_clear_depth = clear_depth_value;
        command_clear_color = clear_color_value;
        command_expected = 48 * (int'(depth_select) + int'(color_select));
        command_bursts = 0;
        command_responses = 0;
        command_w_beats = 0;
        command_errors = 0;
        command_color_seen = 0;
        command_first_w = -1;
        command_last_w = -1;
        for (int s = 0; s < 2; s++)
          for (int y = 0; y < bin_rows; y++)
            command_rows[s][y] = 0;
        command_state = COMMAND_WAITING;
        return 1;
      end
      return 0;
    endfunction

    // Write COMMAND with the tracker armed
    task issue_command(input int op, input bit depth_select, input bit color_select,
                       input logic [1:0] expected = RESP_OKAY, input string rule = "cmd.accepted");
      logic [1:0] response;
      bit completed;
      bit armed;
      armed = (expected == RESP_OKAY) ? arm_command(op, depth_select, color_select) : 0;
      l2.clear_statistics();
      cfg.write(REG_COMMAND, {26'h0, color_select, depth_select, 2'b00, op[1:0]}, response, completed);
      check(completed && response == expected, rule,
            $sformatf("COMMAND op %0d depth %b colour %b answered %b, expected %b", op, depth_select, color_select,
                      response, expected));
      if (armed && response != RESP_OKAY && command_state == COMMAND_WAITING)
        command_state = COMMAND_IDLE;
    endtask

    // Poll STATUS until busy falls
    task wait_not_busy(input string rule, output logic [31:0] status, input int limit = 6000);
      longint start;
      start = vif.cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if (vif.cycle - start > limit) begin
          check(0, rule, $sformatf("STATUS.busy still set after %0d cycles", vif.cycle - start));
          break;
        end
        wait_cycles(16);
      end
    endtask

    // Run one command to its end and check its status and interrupt
    task run_command(input int op, input bit depth_select, input bit color_select, input bit may_fail = 0);
      logic [31:0] status;
      logic [31:0] irq_status;
      bit has_work;
      bit failed;
      has_work = op >= 1 && op <= 3 && (depth_select || color_select);
      note($sformatf("command: %s depth %b colour %b", command_name(op), depth_select, color_select));
      issue_command(op, depth_select, color_select);
      reg_read(REG_STATUS, status);
      if (has_work)
        check(status[0], "status.busy_after_command_write", $sformatf("STATUS %h right after the command", status));
      wait_not_busy("cmd.completes", status);
      check(command_state == COMMAND_IDLE, "cmd.busy_until_end",
            $sformatf("STATUS.busy fell while the command was still %s at the ports",
                      command_state == COMMAND_WAITING ? "waiting" : "running"));
      failed = has_work && op != OP_CLEAR && command_errors > 0;
      if (!may_fail)
        check(!failed, "bench.no_unplanned_error", "the L2 answered with an error that the test did not plan");
      check(status[1] == failed, "status.error_reports_failed_response",
            $sformatf("STATUS %h after a command with %0d failed responses", status, command_errors));
      check(!status[2], "status.aborted_clear_without_reset", $sformatf("STATUS %h", status));
      reg_read(REG_IRQ_STATUS, irq_status);
      check(irq_status[0], "irq.done_on_command_end", $sformatf("IRQ_STATUS %h", irq_status));
      check(irq_status[1] == failed, "irq.error_on_failed_response", $sformatf("IRQ_STATUS %h", irq_status));
      reg_write(REG_IRQ_STATUS, 32'h7);
      expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "irq.write_one_clears");
    endtask

    function string command_name(int op);
      case (op)
        OP_CLEAR: return "clear";
        OP_LOAD: return "load";
        OP_RESOLVE: return "resolve";
        default: return "empty";
      endcase
    endfunction

    // Compare the L2 with the model's expected rows of one resolve
    task compare_surfaces(input bit depth_select, input bit color_select, input string rule,
                          input longint depth_at = -1, input longint depth_row_pitch = -1,
                          input longint color_at = -1, input longint color_row_pitch = -1);
      for (int surface = 0; surface < 2; surface++) begin
        int mismatches;
        int unknown;
        int compared;
        longint base;
        longint pitch;
        string surface_name;
        if ((surface == 0 && !depth_select) || (surface == 1 && !color_select))
          continue;
        surface_name = (surface == 0) ? "depth" : "colour";
        mismatches = 0;
        unknown = 0;
        compared = 0;
        base = (surface == 0) ? (depth_at >= 0 ? depth_at : depth_base) : (color_at >= 0 ? color_at : color_base);
        pitch = (surface == 0) ? (depth_row_pitch >= 0 ? depth_row_pitch : depth_pitch)
                               : (color_row_pitch >= 0 ? color_row_pitch : color_pitch);
        for (int y = 0; y < bin_rows; y++)
          for (int beat = 0; beat < 8; beat++) begin
            longint line;
            bit [255:0] expected;
            bit [255:0] actual;
            bit [7:0] unknown_mask;
            line = row_address(base, pitch, y, beat) >> 5;
            expected = model.expected_line(line);
            unknown_mask = model.expected_unknown(line);
            actual = l2.read_line(line);
            for (int i = 0; i < 8; i++) begin
              int x;
              x = 8 * beat + i;
              if (unknown_mask[i]) begin
                unknown++;
              end else begin
                compared++;
                if (expected[32*i +: 32] != actual[32*i +: 32]) begin
                  mismatches++;
                  if (mismatches <= 6)
                    $display("  %s pixel (%0d, %0d): expected %h, L2 holds %h, last drawn by triangle %0d",
                             surface_name, x, y, expected[32*i +: 32], actual[32*i +: 32],
                             model.last_writer[y][x]);
                end
              end
            end
          end
        check(mismatches == 0, {rule, surface == 0 ? ".depth" : ".color"},
              $sformatf("%0d of %0d pixels differ from the model", mismatches, compared));
        note($sformatf("compared %s: %0d pixels, %0d unknown, %0d differ", surface_name,
                       compared, unknown, mismatches));
      end
    endtask

    // Wait until BUSY_CYCLES stops counting
    task wait_idle(input string rule);
      logic [31:0] busy_before;
      logic [31:0] busy_after;
      int tries;
      tries = 0;
      wait_cycles(48);
      reg_read(REG_BUSY_CYCLES, busy_before);
      forever begin
        wait_cycles(48);
        reg_read(REG_BUSY_CYCLES, busy_after);
        if (busy_after == busy_before)
          break;
        busy_before = busy_after;
        tries++;
        if (tries > 150) begin
          check(0, rule, "BUSY_CYCLES kept counting");
          break;
        end
      end
      settled_count = accepted_count;
    endtask

    // Clear the counters while the ports are quiet
    task clear_counters();
      window_start_cycle = vif.cycle;
      reg_write(REG_PERF_CLEAR, 32'h1);
      shadow_triangles = 0;
      shadow_drops = 0;
      shadow_stalls = 0;
      shadow_resolve_cycles = 0;
      fragments_base = model.fragments;
      quads_base = model.quads;
      model.counts_exact = 1;
    endtask

    // Compare every counter with the bench's own count
    task check_counters(input string phase, input bit exact_stalls = 1);
      logic [31:0] triangles;
      logic [31:0] drops;
      logic [31:0] fragments;
      logic [31:0] quads;
      logic [31:0] write_span;
      logic [31:0] busy;
      logic [31:0] stalls;
      logic [31:0] resolve;
      longint elapsed;
      longint expected_fragments;
      longint expected_quads;
      elapsed = vif.cycle - window_start_cycle;
      expected_fragments = model.fragments - fragments_base;
      expected_quads = model.quads - quads_base;
      reg_read(REG_TRIANGLES, triangles);
      reg_read(REG_DROP_COUNT, drops);
      reg_read(REG_FRAGMENTS, fragments);
      reg_read(REG_QUADS, quads);
      reg_read(REG_WRITE_SPAN, write_span);
      reg_read(REG_BUSY_CYCLES, busy);
      reg_read(REG_STALL_CYCLES, stalls);
      reg_read(REG_RESOLVE_CYCLES, resolve);
      note($sformatf("%s counters: triangles %0d drops %0d fragments %0d quads %0d", phase, triangles, drops,
                     fragments, quads));
      note($sformatf("%s counters: span %0d busy %0d stalls %0d resolve %0d", phase, write_span, busy, stalls,
                     resolve));
      check(triangles == shadow_triangles, "counter.triangles",
            $sformatf("%s: TRIANGLES %0d, bench counted %0d", phase, triangles, shadow_triangles));
      check(drops == shadow_drops, "counter.drop_count",
            $sformatf("%s: DROP_COUNT %0d, bench counted %0d", phase, drops, shadow_drops));
      if (model.counts_exact) begin
        check(fragments == expected_fragments, "counter.fragments",
              $sformatf("%s: FRAGMENTS %0d, model counted %0d", phase, fragments, expected_fragments));
        check(quads == expected_quads, "counter.quads",
              $sformatf("%s: QUADS %0d, model counted %0d", phase, quads, expected_quads));
      end
      if (fragments == 0)
        check(write_span == 0, "counter.write_span",
              $sformatf("%s: WRITE_SPAN %0d with no fragment", phase, write_span));
      else
        check(longint'(write_span) * 4 * num_tiles >= fragments && write_span <= elapsed, "counter.write_span",
              $sformatf("%s: WRITE_SPAN %0d for %0d fragments in a window of %0d cycles", phase, write_span,
                        fragments, elapsed));
      check(longint'(busy) * 4 * num_tiles >= fragments && busy <= elapsed, "counter.busy_cycles",
            $sformatf("%s: BUSY_CYCLES %0d for %0d fragments in a window of %0d cycles", phase, busy, fragments,
                      elapsed));
      if (exact_stalls)
        check(stalls == shadow_stalls, "counter.stall_cycles",
              $sformatf("%s: STALL_CYCLES %0d, bench counted %0d", phase, stalls, shadow_stalls));
      else
        check(stalls <= shadow_stalls && stalls + READY_RISE_LIMIT >= shadow_stalls, "counter.stall_cycles",
              $sformatf("%s: STALL_CYCLES %0d, bench counted %0d across a reset", phase, stalls, shadow_stalls));
      check(resolve == shadow_resolve_cycles, "counter.resolve_cycles",
            $sformatf("%s: RESOLVE_CYCLES %0d, L2 port saw %0d", phase, resolve, shadow_resolve_cycles));
    endtask

    // Primitive sender
    task send_transfer(input logic [255:0] data, input bit last, input bit abort);
      int waited;
      waited = 0;
      vif.prim_valid <= 1;
      vif.prim_data <= data;
      vif.prim_last <= last;
      vif.prim_abort <= abort;
      forever begin
        @(posedge vif.clk);
        if (vif.prim_ready)
          break;
        waited++;
        if (waited == 20000)
          check(0, "prim.beat_accepted", {"a beat waited 20000 cycles, in step: ", last_note});
      end
      vif.prim_valid <= 0;
      vif.prim_last <= 0;
      vif.prim_abort <= 0;
    endtask

    task send_triangle(input triangle_t t);
      logic [767:0] word;
      word = t;
      send_transfer(word[255:0], 0, 0);
      send_transfer(word[511:256], 0, 0);
      send_transfer(word[767:512], 1, 0);
    endtask

    task send_abort();
      send_transfer({8{random32()}}, random32() % 2, 1);
    endtask

    // Stream triangles from a queue until told to stop
    triangle_t stream_queue [$];

    task stream_sender();
      stream_running = 1;
      while (stream_enable) begin
        triangle_t t;
        logic [767:0] word;
        if (stream_queue.size() == 0) begin
          @(posedge vif.clk);
          continue;
        end
        t = stream_queue.pop_front();
        word = t;
        for (int beat = 0; beat < 3; beat++) begin
          if (stream_pause_beats == beat && beat > 0 && stream_pause_cycles > 0) begin
            repeat (stream_pause_cycles) @(posedge vif.clk);
            stream_pause_cycles = 0;
          end
          send_transfer(word[256*beat +: 256], beat == 2, 0);
        end
      end
      stream_running = 0;
    endtask

    // Triangle builders
    function draw_state_t base_state();
      draw_state_t st;
      st = '0;
      st.xmin = 0;
      st.xmax = 63;
      st.ymin = 0;
      st.ymax = 47;
      st.depth_func = FUNC_ALWAYS;
      st.stencil_func = FUNC_ALWAYS;
      st.stencil_read_mask = 8'hFF;
      st.stencil_write_mask = 8'hFF;
      st.src_factor = FACTOR_ONE;
      st.dst_factor = FACTOR_ZERO;
      st.color_mask = 4'hF;
      return st;
    endfunction

    function plane_t make_edge(int a, int b, int c);
      plane_t e;
      e.a = a;
      e.b = b;
      e.c = c;
      return e;
    endfunction

    // Rectangle of pixels, with edges that pass everywhere
    function triangle_t box_triangle(int x0, int x1, int y0, int y1, draw_state_t st);
      triangle_t t;
      t = '0;
      st.xmin = x0;
      st.xmax = x1;
      st.ymin = y0;
      st.ymax = y1;
      t.state = st;
      for (int i = 0; i < 3; i++)
        t.edges[i] = make_edge(0, 0, 1);
      return t;
    endfunction

    // Triangle whose edges contain the whole bin
    function triangle_t full_bin_triangle(draw_state_t st);
      triangle_t t;
      int margin;
      t = '0;
      t.state = st;
      margin = random_range(1, 40);
      t.edges[0] = make_edge(256, 0, 256 * margin);
      t.edges[1] = make_edge(0, 256, 256 * random_range(1, 40));
      t.edges[2] = make_edge(-256, -256, 256 * (110 + random_range(1, 40)));
      return t;
    endfunction

    // Triangle from vertices in sixteenths of a pixel, measured from the centre of pixel (0, 0)
    function triangle_t vertex_triangle(int vx [3], int vy [3], draw_state_t st, bit tight_box);
      triangle_t t;
      longint centre;
      int lo_x;
      int hi_x;
      int lo_y;
      int hi_y;
      t = '0;
      for (int i = 0; i < 3; i++) begin
        int j;
        longint dx;
        longint dy;
        j = (i + 1) % 3;
        dx = vx[j] - vx[i];
        dy = vy[j] - vy[i];
        t.edges[i].a = 32'(-16 * dy);
        t.edges[i].b = 32'(16 * dx);
        t.edges[i].c = 32'(dy * vx[i] - dx * vy[i]);
      end
      centre = longint'(vx[1] - vx[0]) * (vy[0] + vy[1] + vy[2] - 3 * vy[0])
             - longint'(vy[1] - vy[0]) * (vx[0] + vx[1] + vx[2] - 3 * vx[0]);
      if (centre < 0)
        for (int i = 0; i < 3; i++) begin
          t.edges[i].a = -t.edges[i].a;
          t.edges[i].b = -t.edges[i].b;
          t.edges[i].c = -t.edges[i].c;
        end
      if (tight_box) begin
        lo_x = vx[0];
        hi_x = vx[0];
        lo_y = vy[0];
        hi_y = vy[0];
        for (int i = 1; i < 3; i++) begin
          if (vx[i] < lo_x) lo_x = vx[i];
          if (vx[i] > hi_x) hi_x = vx[i];
          if (vy[i] < lo_y) lo_y = vy[i];
          if (vy[i] > hi_y) hi_y = vy[i];
        end
        lo_x = (lo_x >>> 4);
        hi_x = (hi_x >>> 4) + 1;
        lo_y = (lo_y >>> 4);
        hi_y = (hi_y >>> 4) + 1;
        st.xmin = (lo_x < 0) ? 0 : (lo_x > 63 ? 63 : lo_x);
        st.xmax = (hi_x < 0) ? 0 : (hi_x > 63 ? 63 : hi_x);
        st.ymin = (lo_y < 0) ? 0 : (lo_y > 63 ? 63 : lo_y);
        st.ymax = (hi_y < 0) ? 0 : (hi_y > 63 ? 63 : hi_y);
      end
      t.state = st;
      return t;
    endfunction

    // Triangle with a top, a left and a bottom edge that each have one coefficient bit set and zeros on
    // pixel centres. The rows and column move in where C would not fit in 32 bits.
    function triangle_t one_bit_triangle(int bit_index, int slot, int group, int index);
      draw_state_t st;
      triangle_t t;
      longint step;
      longint reach;
      int top_row;
      int bottom_row;
      int left_column;
      step = longint'(1) << bit_index;
      reach = (longint'(1) << 31) / step;
      top_row = 6 * ((bit_index + slot) % 7) + 2 * group + (bit_index + group) % 2;
      while (top_row > reach && top_row >= 6)
        top_row -= 6;
      if (top_row > reach)
        top_row = int'(reach);
      left_column = 8 * ((bit_index + group) % 7) + 2 * ((bit_index + slot + group) % 4) + (bit_index + slot) % 2;
      while (left_column > reach && left_column >= 8)
        left_column -= 8;
      if (left_column > reach)
        left_column = int'(reach);
      bottom_row = top_row + 5;
      st = base_state();
      st.zpass_op = OP_INCR_WRAP;
      t = '0;
      t.state = st;
      t.state.xmin = (left_column > 0) ? left_column - 1 : 0;
      t.state.xmax = (left_column + 9 < 63) ? left_column + 9 : 63;
      t.state.ymin = (top_row > 0) ? top_row - 1 : 0;
      t.state.ymax = (bottom_row + 1 < 47) ? bottom_row + 1 : 47;
      t.edges[slot] = make_edge(0, int'(step), int'(-step * top_row));
      t.edges[(slot + 1) % 3] = make_edge(int'(step), 0, int'(-step * left_column));
      if (bottom_row < reach)
        t.edges[(slot + 2) % 3] = make_edge(0, int'(-step), int'(step * bottom_row));
      else
        t.edges[(slot + 2) % 3] = make_edge(0, -256, 256 * bottom_row);

      // Check that the zeros fall on the corner pixel and the row below the region
      check(pixel_covered(t, left_column, top_row) && !pixel_covered(t, left_column, bottom_row) &&
            (left_column == 0 || !pixel_covered(t, left_column - 1, top_row)) &&
            (top_row == 0 || !pixel_covered(t, left_column, top_row - 1)),
            "edges.model_one_bit_edges", $sformatf("bit %0d slot %0d: corner (%0d, %0d)", bit_index, slot,
                                                   left_column, top_row));
      return flat_color(t, 32'(index * 32'h0103_0507));
    endfunction

    function triangle_t flat_depth(triangle_t t, int depth);
      t.depth.a = 0;
      t.depth.b = 0;
      t.depth.c = 32'(16 * depth + 8);
      return t;
    endfunction

    function triangle_t flat_color(triangle_t t, logic [31:0] rgba);
      for (int k = 0; k < 4; k++) begin
        t.color[k].a = 0;
        t.color[k].b = 0;
        t.color[k].c = 24'(4096 * int'(rgba[8*k +: 8]) + 2048);
      end
      return t;
    endfunction

    function triangle_t random_color(triangle_t t, int slope);
      for (int k = 0; k < 4; k++) begin
        t.color[k].a = 24'(random_range(-slope, slope));
        t.color[k].b = 24'(random_range(-slope, slope));
        t.color[k].c = 24'(random_range(-40 * 4096, 300 * 4096));
      end
      return t;
    endfunction

    function triangle_t random_depth(triangle_t t, int centre, int spread, int slope);
      t.depth.a = 32'(random_range(-slope, slope));
      t.depth.b = 32'(random_range(-slope, slope));
      t.depth.c = 32'(16 * (centre + random_range(-spread, spread)) + random_range(0, 15));
      return t;
    endfunction

    // Draw state with every field at random
    function draw_state_t random_state();
      draw_state_t st;
      st = {random32(), random32(), random32()};
      if (chance(40))
        st.depth_func = chance(50) ? FUNC_LESS : FUNC_LEQUAL;
      if (chance(50))
        st.stencil_func = FUNC_ALWAYS;
      if (chance(50))
        st.stencil_read_mask = 8'hFF;
      if (chance(50))
        st.stencil_write_mask = 8'hFF;
      if (chance(40))
        st.blend_enable = 0;
      if (chance(80))
        st.src_factor = random_range(0, 10);
      if (chance(80))
        st.dst_factor = random_range(0, 10);
      if (chance(50))
        st.color_mask = 4'hF;
      st.xmin = 0;
      st.xmax = 63;
      st.ymin = 0;
      st.ymax = 47;
      return st;
    endfunction

    // Random triangle of a given size in pixels, placed around the bin
    function triangle_t random_triangle(int size, draw_state_t st);
      int vx [3];
      int vy [3];
      int cx;
      int cy;
      longint area;
      cx = random_range(-8, 71) * 16;
      cy = random_range(-8, 55) * 16;
      do begin
        for (int i = 0; i < 3; i++) begin
          vx[i] = cx + random_range(-8 * size, 8 * size);
          vy[i] = cy + random_range(-8 * size, 8 * size);
        end
        area = longint'(vx[1] - vx[0]) * (vy[2] - vy[0]) - longint'(vy[1] - vy[0]) * (vx[2] - vx[0]);
      end while (area == 0);
      return vertex_triangle(vx, vy, st, chance(80));
    endfunction

    // Start of every test
    // The resets are scheduled rather than forced, so that a restart after a core edge does not race the partition's
    // flops at that edge. At time 0 both forms give the same waveform.
    task start_bench();
      logic [31:0] id;
      note($sformatf("test %s, period %0.3f ns", test_name, period_ns));
      vif.rst_n <= 0;
      vif.reg_rst_n <= 0;
      wait_cycles(16);
      @(posedge vif.reg_clk);
      vif.rst_n <= 1;
      vif.reg_rst_n <= 1;
      wait_cycles(COMMAND_GUARD_CYCLES);
      reg_read(REG_ID, id);
      check(id[31:16] == 16'h5241 && (id[15:0] == 12 || id[15:0] == 16), "reg.id", $sformatf("ID reads %h", id));
      if (id[15:0] == 16)
        num_tiles = 16;
      note($sformatf("ID %h", id));
      reg_write(REG_IRQ_ENABLE, 32'h7);
    endtask

    // Sustained fill rate, mesh and colour resolve
    task test_workload();
      logic [31:0] fragments;
      logic [31:0] span;
      real rate;
      longint resolve_cycles;
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'hFF20_2020);
      run_command(OP_CLEAR, 1, 1);
      clear_counters();

      // Draw opaque triangles that cover the bin, each in front of the last
      note("workload: 16 triangles over the whole bin");
      for (int i = 0; i < 16; i++) begin
        draw_state_t st;
        triangle_t t;
        st = base_state();
        st.depth_func = FUNC_LESS;
        st.depth_write = 1;
        t = full_bin_triangle(st);
        t.depth.a = 32'(16 * random_range(0, 8));
        t.depth.b = 32'(16 * random_range(0, 8));
        t.depth.c = 32'(16 * (24'hF0_0000 - 24'h8000 * i) + random_range(0, 15));
        t = random_color(t, 4096 * 4);
        send_triangle(t);
      end
      wait_idle("workload.drains");
      check_counters("full-bin");
      reg_read(REG_FRAGMENTS, fragments);
      reg_read(REG_WRITE_SPAN, span);
      rate = (span == 0) ? 0.0 : real'(fragments) / real'(span);
      $display("FIGURE fragments_per_cycle %0.2f", rate);
      check(rate >= 46.0, "goal.fragments_per_cycle", $sformatf("%0.2f fragments a cycle, goal 46", rate));

      // Draw a mesh of small triangles, two to each 8x8 region
      clear_counters();
      note("workload: mesh of 96 triangles");
      for (int region = 0; region < 48; region++) begin
        int x0;
        int y0;
        int vx [3];
        int vy [3];
        draw_state_t st;
        triangle_t t;
        x0 = 16 * (8 * (region % 8)) - 8;
        y0 = 16 * (8 * (region / 8)) - 8;
        st = base_state();
        st.depth_func = FUNC_LESS;
        st.depth_write = 1;
        for (int half = 0; half < 2; half++) begin
          if (region % 2 == 0) begin
            vx = half == 0 ? '{x0, x0 + 128, x0} : '{x0 + 128, x0 + 128, x0};
            vy = half == 0 ? '{y0, y0, y0 + 128} : '{y0, y0 + 128, y0 + 128};
          end else begin
            vx = half == 0 ? '{x0, x0 + 128, x0 + 128} : '{x0, x0 + 128, x0};
            vy = half == 0 ? '{y0, y0, y0 + 128} : '{y0, y0 + 128, y0 + 128};
          end
          t = vertex_triangle(vx, vy, st, 1);
          t = random_depth(t, 24'h10_0000, 4096, 256);
          t = random_color(t, 4096 * 8);
          send_triangle(t);
        end
      end
      wait_idle("workload.drains");
      check_counters("mesh");
      reg_read(REG_FRAGMENTS, fragments);
      reg_read(REG_WRITE_SPAN, span);
      rate = (span == 0) ? 0.0 : real'(fragments) / real'(span);
      $display("FIGURE mesh_fragments_per_cycle %0.2f", rate);

      // Resolve colour into an L2 that takes every beat
      clear_counters();
      run_command(OP_RESOLVE, 0, 1);
      resolve_cycles = l2.last_w_cycle - l2.first_w_cycle + 1;
      $display("FIGURE resolve_cycles %0d", resolve_cycles);
      check(l2.w_beats == 384, "l2.resolve_beats", $sformatf("%0d write beats", l2.w_beats));
      check(resolve_cycles <= 384, "goal.resolve_cycles", $sformatf("%0d cycles, goal 384", resolve_cycles));
      check_counters("resolve");
      compare_surfaces(0, 1, "workload.image");
      run_command(OP_RESOLVE, 1, 0);
      compare_surfaces(1, 0, "workload.image");
    endtask

    // A bin split on its diagonal, and edges at pixel centres
    task test_diagonal();
      logic [31:0] fragments;
      logic [31:0] span;
      real rate;
      int pairs;
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      clear_counters();
      note("diagonal: 8 pairs of triangles that split the bin on its diagonal");
      for (int i = 0; i < 8; i++)
        for (int half = 0; half < 2; half++) begin
          draw_state_t st;
          triangle_t t;
          int sign;
          st = base_state();
          st.depth_func = FUNC_LESS;
          st.depth_write = 1;
          sign = (half == 0) ? 1 : -1;
          t = '0;
          t.state = st;
          t.edges[0] = make_edge(sign * 768, -sign * 1024, -sign * 128);
          t.edges[1] = make_edge(0, 0, 1);
          t.edges[2] = make_edge(0, 0, 1);
          t = flat_depth(t, 24'hF0_0000 - 24'h1000 * i);
          t = random_color(t, 4096 * 4);
          send_triangle(t);
        end
      wait_idle("diagonal.drains");
      check_counters("diagonal");
      reg_read(REG_FRAGMENTS, fragments);
      reg_read(REG_WRITE_SPAN, span);
      rate = (span == 0) ? 0.0 : real'(fragments) / real'(span);
      $display("FIGURE diagonal_fragments_per_cycle %0.2f", rate);
      check(fragments == 8 * 3072, "diagonal.pairs_cover_bin_once", $sformatf("%0d fragments", fragments));
      check(rate >= 40.0, "diagonal.fill_rate",
            $sformatf("%0.2f fragments a cycle, about 44 expected", rate));

      // Count the triangles at each pixel in stencil, and which side in red or green
      set_clear_values(32'h0000_0000, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      clear_counters();
      note("diagonal: pairs of triangles that share an edge");
      pairs = 0;
      for (int i = 0; i < 26; i++) begin
        int a;
        int b;
        int c;
        int x0;
        int x1;
        int y0;
        int y1;
        x0 = 0;
        x1 = 63;
        y0 = 0;
        y1 = 47;
        case (i)
          0: begin a = -2561; b = 0; c = 1281; end
          1: begin a = 2561; b = 0; c = -1281 - 2561 * 20; end
          2: begin a = 256; b = 0; c = -256 * 10; end
          3: begin a = 0; b = 256; c = -256 * 5; end
          4: begin a = 256; b = -256; c = 0; end
          5: begin a = -256; b = 512; c = 128; end
          6: begin a = 32'h7FFF_FFFF; b = -32'h7FFF_FFFF; c = -32'h7FFF_FFFF; end
          7: begin a = 32'h4000_0000; b = 32'h3FFF_FFFF; c = -32'h7FFF_FFFF; end
          8: begin a = -32'h7FFF_FFFF; b = -32'h7FFF_FFFF; c = 32'h7FFF_FFFF; end
          9: begin a = 0; b = -32'h7FFF_FFFF; c = 32'h7FFF_FFFF; end
          10: begin a = 1; b = -1; c = 0; x0 = 20; x1 = 43; end
          11: begin a = 0; b = 0; c = 1; end
          12: begin a = 768; b = -1024; c = -128; y0 = 5; y1 = 63; end
          13: begin a = 256; b = 256; c = -256 * 40; x0 = 30; x1 = 29; end
          default: begin
            a = 256 * random_range(-6, 6);
            b = 256 * random_range(-6, 6);
            c = 128 * random_range(-200, 200);
            if (chance(30)) begin
              a = a + random_range(-3, 3);
              b = b + random_range(-3, 3);
            end
            x0 = random_range(0, 20);
            x1 = random_range(40, 63);
            y0 = random_range(0, 15);
            y1 = random_range(30, 63);
          end
        endcase
        for (int half = 0; half < 2; half++) begin
          draw_state_t st;
          triangle_t t;
          st = base_state();
          st.zpass_op = OP_INCR_SAT;
          st.blend_enable = 1;
          st.src_factor = FACTOR_ONE;
          st.dst_factor = FACTOR_ONE;
          t = box_triangle(x0, x1, y0, y1, st);
          t.edges[0] = (half == 0) ? make_edge(a, b, c) : make_edge(-a, -b, -c);
          if (i == 1 && half == 0)
            t.edges[0] = make_edge(-2561, 0, 1281 + 2561 * 20);
          if (i == 1 && half == 1)
            t.edges[0] = make_edge(2561, 0, -1281 - 2561 * 20);
          t = flat_color(t, half == 0 ? 32'h0000_0001 : 32'h0000_0100);
          send_triangle(t);
        end
        pairs++;
      end

      // Check in the model that exactly one of the pair covers each pixel of the shared edge
      begin
        triangle_t left;
        triangle_t right;
        int both;
        int neither;
        left = box_triangle(0, 63, 0, 47, base_state());
        right = left;
        left.edges[0] = make_edge(-2561, 0, 1281);
        right.edges[0] = make_edge(2561, 0, -1281);
        both = 0;
        neither = 0;
        for (int y = 0; y < bin_rows; y++)
          for (int x = 0; x < bin_columns; x++) begin
            if (pixel_covered(left, x, y) && pixel_covered(right, x, y))
              both++;
            if (!pixel_covered(left, x, y) && !pixel_covered(right, x, y))
              neither++;
          end
        check(both == 0 && neither == 0, "edges.model_shared_edge_exclusive",
              $sformatf("%0d pixels drawn twice, %0d never", both, neither));
      end

      // Put one coefficient bit of a top, left and bottom edge in every edge slot and quad-row group
      note("diagonal: 279 triangles whose edges have one coefficient bit set");
      for (int bit_index = 0; bit_index < 31; bit_index++)
        for (int slot = 0; slot < 3; slot++)
          for (int group = 0; group < 3; group++)
            send_triangle(one_bit_triangle(bit_index, slot, group, 9 * bit_index + 3 * slot + group));

      // Boxes at the edges of the bin
      begin
        draw_state_t st;
        st = base_state();
        st.zpass_op = OP_INCR_WRAP;
        send_triangle(flat_color(box_triangle(0, 63, 40, 63, st), 32'h0001_0000));
        send_triangle(flat_color(box_triangle(9, 8, 0, 47, st), 32'h0001_0000));
        send_triangle(flat_color(box_triangle(5, 5, 7, 7, st), 32'h0001_0000));
        send_triangle(flat_color(box_triangle(63, 63, 47, 47, st), 32'h0001_0000));
        send_triangle(flat_color(box_triangle(0, 0, 0, 0, st), 32'h0001_0000));
        send_triangle(flat_color(box_triangle(10, 20, 50, 60, st), 32'h0001_0000));
      end
      wait_idle("diagonal.drains");
      check_counters("shared edges");
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "edges.image");
    endtask

    // Random triangles and draw state against the model
    task test_random();
      int count;
      program_random_surfaces();
      l2.aw_ready_percent = 70;
      l2.w_ready_percent = 80;
      l2.ar_ready_percent = 70;
      l2.r_valid_percent = 80;
      run_command(OP_LOAD, 1, 1);
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      l2.ar_ready_percent = 100;
      l2.r_valid_percent = 100;
      clear_counters();
      count = 200;
      note($sformatf("random: %0d triangles", count));
      for (int i = 0; i < count; i++) begin
        triangle_t t;
        int size;
        size = chance(55) ? random_range(1, 10) : (chance(70) ? random_range(10, 32) : random_range(32, 90));
        if (i > 4 && chance(8)) begin
          t = accepted_log[accepted_log.size() - 1 - random_range(0, 4)];
        end else begin
          t = random_triangle(size, random_state());
          t = random_depth(t, random_range(0, 24'hFF_FFFF), 1 << 20, 16 * 4096);
          t = random_color(t, 4096 * random_range(1, 40));
        end
        send_triangle(t);
        if (chance(15))
          wait_cycles(random_range(1, 6));
        if (i % 35 == 34)
          note($sformatf("random: %0d triangles sent", i + 1));
      end
      wait_idle("random.drains");
      check_counters("random");
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "random.image");
    endtask

    // Every depth and stencil function, stencil operation, blend factor and colour mask
    task test_functions();
      int depth_of [48];
      logic [7:0] ref_one [48];
      logic [7:0] ref_two [48];
      program_random_surfaces();
      for (int round = 0; round < 2; round++) begin
        set_clear_values(random32(), random32());
        run_command(OP_CLEAR, 1, 1);
        note($sformatf("functions: round %0d, preparing 48 cells", round));

        // Give each region two depths, two stencil values and a colour ramp
        for (int region = 0; region < 48; region++) begin
          int x0;
          int y0;
          draw_state_t st;
          triangle_t t;
          int vx [3];
          int vy [3];
          x0 = 8 * (region % 8);
          y0 = 8 * (region / 8);
          depth_of[region] = random_range(16, 24'hFF_FF00);
          case (region % 4)
            0: ref_one[region] = 8'hFF;
            1: ref_one[region] = 8'h00;
            default: ref_one[region] = random32();
          endcase
          do
            ref_two[region] = random32();
          while (ref_two[region] == ref_one[region]);
          st = base_state();
          st.depth_write = 1;
          st.zpass_op = OP_REPLACE;
          st.stencil_ref = ref_one[region];
          t = box_triangle(x0, x0 + 7, y0, y0 + 7, st);
          t = flat_depth(t, depth_of[region]);
          t = random_color(t, 4096 * 24);
          send_triangle(t);
          st.stencil_ref = ref_two[region];
          vx = '{16 * x0 - 8, 16 * x0 + 120, 16 * x0 - 8};
          vy = '{16 * y0 - 8, 16 * y0 + 120, 16 * y0 + 120};
          t = vertex_triangle(vx, vy, st, 0);
          t.state.xmin = x0;
          t.state.xmax = x0 + 7;
          t.state.ymin = y0;
          t.state.ymax = y0 + 7;
          t = flat_depth(t, depth_of[region] + 2);
          t = random_color(t, 4096 * 24);
          send_triangle(t);
        end

        // Test each region with one field set and the rest at random
        note($sformatf("functions: round %0d, testing 48 cells", round));
        for (int region = 0; region < 48; region++) begin
          int x0;
          int y0;
          draw_state_t st;
          triangle_t t;
          x0 = 8 * (region % 8);
          y0 = 8 * (region / 8);
          st = random_state();
          st.stencil_ref = chance(60) ? ref_one[region] : (chance(50) ? ref_two[region] : random32());
          if (round == 0) begin
            if (region < 16) begin
              st.depth_func = region % 8;
              st.depth_write = region / 8;
              st.stencil_func = FUNC_ALWAYS;
            end else if (region < 32) begin
              st.stencil_func = region % 8;
              if ((region < 24) == (ref_one[region] > ref_two[region]))
                st.stencil_ref = ref_one[region];
              else
                st.stencil_ref = ref_two[region];
              st.stencil_read_mask = 8'hFF;
              st.depth_func = FUNC_ALWAYS;
            end else if (region < 40) begin
              st.sfail_op = region - 32;
              st.stencil_write_mask = 8'hFF;
              st.stencil_func = FUNC_EQUAL;
              st.stencil_ref = ref_one[region];
              st.stencil_read_mask = 8'hFF;
            end else begin
              st.zfail_op = region - 40;
              st.stencil_write_mask = 8'hFF;
              st.stencil_func = FUNC_ALWAYS;
              st.depth_func = FUNC_LESS;
            end
          end else begin
            if (region < 8) begin
              st.zpass_op = region;
              st.stencil_write_mask = 8'hFF;
              st.stencil_func = FUNC_ALWAYS;
              st.depth_func = FUNC_ALWAYS;
            end else if (region < 24) begin
              st.blend_enable = 1;
              st.src_factor = region - 8;
              st.stencil_func = FUNC_ALWAYS;
              st.depth_func = FUNC_ALWAYS;
              st.color_mask = 4'hF;
            end else if (region < 40) begin
              st.blend_enable = 1;
              st.dst_factor = region - 24;
              st.stencil_func = FUNC_ALWAYS;
              st.depth_func = FUNC_ALWAYS;
              st.color_mask = 4'hF;
            end else begin
              int masks [8];
              masks = '{0, 1, 2, 4, 8, 5, 10, 15};
              st.color_mask = masks[region - 40];
              st.stencil_func = FUNC_ALWAYS;
              st.depth_func = FUNC_ALWAYS;
            end
          end
          t = box_triangle(x0, x0 + 7, y0, y0 + 7, st);
          t.depth.a = 16;
          t.depth.b = 0;
          t.depth.c = 32'(16 * (depth_of[region] - x0 - 3) + 8);
          t = random_color(t, 4096 * 24);
          send_triangle(t);
        end
        wait_idle("functions.drains");
        run_command(OP_RESOLVE, 1, 1);
        compare_surfaces(1, 1, $sformatf("functions.round%0d", round));
      end

      // Load destination colours that sit just on either side of the rounding boundary of x*y/255
      // against the source value at each pixel, then blend one triangle over the bin with the
      // destination term alone and with the source term alone. The source plane is an unusual value,
      // chosen so that every tile, pixel position and channel meets many such pairs.
      for (int pass = 0; pass < 2; pass++) begin
        draw_state_t st;
        triangle_t t;
        note($sformatf("functions: rounding of the %s term on boundary pairs",
                       pass == 0 ? string'("destination") : string'("source")));
        st = base_state();
        st.blend_enable = 1;
        st.src_factor = (pass == 0) ? FACTOR_ZERO : FACTOR_DST_COLOR;
        st.dst_factor = (pass == 0) ? FACTOR_SRC_ALPHA : FACTOR_ZERO;
        t = box_triangle(0, 63, 0, 47, st);
        for (int k = 0; k < 4; k++) begin
          t.color[k].a = 24'd11973;
          t.color[k].b = 24'd5905;
          t.color[k].c = 24'd58049;
        end
        for (int y = 0; y < bin_rows; y++)
          for (int beat = 0; beat < 8; beat++) begin
            longint line;
            bit [255:0] data;
            for (int i = 0; i < 8; i++) begin
              int x;
              bit [31:0] source;
              x = 8 * beat + i;
              source = pixel_color(t, x, y);
              for (int c = 0; c < 4; c++) begin
                int partner;
                partner = boundary_partner(int'(pass == 0 ? source[31:24] : source[8*c +: 8]),
                                           ((x >> 1) + (y >> 1) + c) % 2);
                data[32*i + 8*c +: 8] = (partner >= 0) ? 8'(partner) : 8'(random32());
              end
            end
            line = row_address(color_base, color_pitch, y, beat) >> 5;
            l2.memory[line] = data;
            model.l2_line[line] = data;
            model.l2_unknown[line] = 8'h00;
          end
        run_command(OP_LOAD, 0, 1);
        send_triangle(t);
        wait_idle("functions.drains");
        run_command(OP_RESOLVE, 0, 1);
        compare_surfaces(0, 1, pass == 0 ? "functions.rounding_destination_term" : "functions.rounding_source_term");
      end

      // Check that the stimulus reached every function
      for (int f = 0; f < 8; f++) begin
        if (f != FUNC_NEVER) begin
          check(model.depth_outcome[f][1] > 0, "functions.reached_depth_pass", $sformatf("depth function %0d", f));
          check(model.stencil_outcome[f][1] > 0, "functions.reached_stencil_pass",
                $sformatf("stencil function %0d", f));
        end
        if (f != FUNC_ALWAYS) begin
          check(model.depth_outcome[f][0] > 0, "functions.reached_depth_fail", $sformatf("depth function %0d", f));
          check(model.stencil_outcome[f][0] > 0, "functions.reached_stencil_fail",
                $sformatf("stencil function %0d", f));
        end
        for (int slot = 0; slot < 3; slot++)
          check(f == OP_KEEP ? model.operation_applied[slot][f] > 0 : model.operation_changed[slot][f] > 0,
                "functions.reached_stencil_operation", $sformatf("operation %0d in slot %0d", f, slot));
      end
      for (int code = 0; code < 16; code++) begin
        check(model.src_factor_used[code] > 0, "functions.reached_blend_factor",
              $sformatf("source factor %0d", code));
        check(model.dst_factor_used[code] > 0, "functions.reached_blend_factor",
              $sformatf("destination factor %0d", code));
      end
      check(model.depth_write_used[0] > 0 && model.depth_write_used[1] > 0, "functions.reached_depth_write", "");
      for (int m = 0; m < 16; m++)
        if (m == 0 || m == 1 || m == 2 || m == 4 || m == 8 || m == 5 || m == 10 || m == 15)
          check(model.mask_used[m] > 0, "functions.reached_color_mask", $sformatf("mask %h", m));
    endtask

    // Quads of one address close together, and blended quads behind failing ones
    task test_hazard();
      int depth;
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h8080_8080);
      run_command(OP_CLEAR, 1, 1);
      clear_counters();

      // Repeat one quad address at distances from 1 to 8 quads of its tile
      depth = 24'hF0_0000;
      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("hazard: repeated quad address, LESS depth and INCR stencil, pass %0d", phase));
        for (int i = 0; i < 96; i++) begin
          draw_state_t st;
          triangle_t t;
          int left;
          int right;
          left = random_range(0, 3);
          right = random_range(0, 4);
          st = base_state();
          st.depth_func = FUNC_LESS;
          st.depth_write = 1;
          st.zpass_op = OP_INCR_SAT;
          st.zfail_op = (phase == 0) ? OP_INCR_SAT : OP_KEEP;
          if (chance(15)) begin
            st.blend_enable = 1;
            st.src_factor = FACTOR_SRC_ALPHA;
            st.dst_factor = FACTOR_ONE_MINUS_SRC_ALPHA;
          end
          t = box_triangle(24 - 8 * left, 25 + 8 * right, 0, chance(25) ? 7 : 1, st);
          depth = depth - random_range(0, 40);
          t = flat_depth(t, depth + random_range(-30, 30));
          t = random_color(t, 4096 * 8);
          send_triangle(t);
        end
        for (int i = 0; i < 16; i++) begin
          draw_state_t st;
          triangle_t t;
          st = base_state();
          st.depth_func = FUNC_LESS;
          st.depth_write = 1;
          st.zpass_op = OP_INCR_SAT;
          st.zfail_op = OP_INCR_WRAP;
          t = box_triangle(24, 25, 0, 1, st);
          depth = depth - random_range(0, 10);
          t = flat_depth(t, depth + random_range(-8, 8));
          t = random_color(t, 4096 * 8);
          send_triangle(t);
        end
      end
      wait_idle("hazard.repeated_address_drains");

      // Put a blended quad behind a failing quad of the same address, with 0 to 7 quads between
      note("hazard: blended quads behind failing quads of the same address");
      for (int gap = 0; gap < 8; gap++)
        for (int kind = 0; kind < 3; kind++) begin
          draw_state_t st;
          triangle_t t;
          int qx;
          qx = 16 + 8 * (kind % 2);
          st = base_state();
          case (kind)
            0: st.depth_func = FUNC_NEVER;
            1: begin
              st.stencil_func = FUNC_NEVER;
              st.sfail_op = OP_INCR_WRAP;
            end
            default: begin
              st.depth_func = FUNC_GREATER;
              st.zfail_op = OP_INVERT;
            end
          endcase
          t = flat_depth(box_triangle(qx, qx + 1, 6, 7, st), 24'h80_0000);
          t = random_color(t, 4096 * 8);
          send_triangle(t);
          for (int j = 0; j < gap; j++) begin
            draw_state_t filler;
            int fx;
            filler = base_state();
            fx = 8 * random_range(0, 7);
            send_triangle(random_color(box_triangle(fx, fx + 1, 6, 7, filler), 4096 * 8));
          end
          st = base_state();
          st.blend_enable = 1;
          st.src_factor = FACTOR_SRC_ALPHA;
          st.dst_factor = FACTOR_ONE_MINUS_SRC_ALPHA;
          t = random_color(box_triangle(qx, qx + 1, 6, 7, st), 4096 * 8);
          send_triangle(t);
        end

      // Mix blended and opaque quads over the quads of one tile row. Only a blended quad needs the stored
      // colour. An opaque quad that reads it anyway uses none of the data, so a colour read enable that is
      // stuck on changes no port and is accepted as unobservable, costing only power.
      for (int i = 0; i < 48; i++) begin
        draw_state_t st;
        triangle_t t;
        int fx;
        st = base_state();
        if (chance(60)) begin
          st.blend_enable = 1;
          st.src_factor = random_range(0, 10);
          st.dst_factor = random_range(0, 10);
        end else if (chance(50)) begin
          st.depth_func = FUNC_NEVER;
          st.zfail_op = OP_INCR_WRAP;
        end
        fx = 8 * random_range(0, 7);
        t = box_triangle(fx, fx + 1 + 8 * random_range(0, 1), 12, 13, st);
        t = random_color(t, 4096 * 16);
        send_triangle(t);
      end
      wait_idle("hazard.blend_after_failing_quad_drains");
      check_counters("hazard");
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "hazard.image");
    endtask

    // Registers, and clear, load and resolve with backpressure and error responses
    task test_bin();
      logic [31:0] value;
      logic [31:0] value_before;
      logic [31:0] status;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [10];
      longint old_color_base;
      longint old_color_pitch;
      longint old_depth_base;
      longint old_depth_pitch;

      // Read-write registers and their reserved bits
      note("bin: register map");
      reg_write(REG_COLOR_BASE_LO, 32'hFFFF_FFFF);
      reg_write(REG_DEPTH_BASE_LO, 32'hFFFF_FFFF);
      reg_write(REG_COLOR_BASE_HI, 32'hFFFF_FFFF);
      reg_write(REG_DEPTH_BASE_HI, 32'hFFFF_FFFF);
      reg_write(REG_COLOR_PITCH, 32'hFFFF_FFFF);
      reg_write(REG_DEPTH_PITCH, 32'hFFFF_FFFF);
      reg_write(REG_CLEAR_COLOR, 32'hFFFF_FFFF);
      reg_write(REG_CLEAR_DEPTH, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(REG_COLOR_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FF00, "reg.base_low_bits_read_zero");
      expect_register(REG_DEPTH_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FF00, "reg.base_low_bits_read_zero");
      expect_register(REG_COLOR_BASE_HI, 32'h0000_00FF, 32'h0000_00FF, "reg.read_back");
      expect_register(REG_DEPTH_BASE_HI, 32'h0000_00FF, 32'h0000_00FF, "reg.read_back");
      expect_register(REG_COLOR_PITCH, 32'hFFFF_FFFF, 32'h00FF_FF00, "reg.pitch_other_bits_read_zero");
      expect_register(REG_DEPTH_PITCH, 32'hFFFF_FFFF, 32'h00FF_FF00, "reg.pitch_other_bits_read_zero");
      expect_register(REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "reg.read_back");
      expect_register(REG_CLEAR_DEPTH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "reg.read_back");
      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000F, "reg.read_back");
      for (int i = 0; i < 4; i++) begin
        logic [31:0] pattern;
        pattern = random32();
        reg_write(REG_COLOR_BASE_LO, pattern);
        reg_write(REG_DEPTH_PITCH, ~pattern);
        reg_write(REG_CLEAR_DEPTH, pattern ^ 32'h1234_5678);
        expect_register(REG_COLOR_BASE_LO, 32'hFFFF_FFFF, pattern & 32'hFFFF_FF00, "reg.base_low_bits_read_zero");
        expect_register(REG_DEPTH_PITCH, 32'hFFFF_FFFF, ~pattern & 32'h00FF_FF00, "reg.pitch_other_bits_read_zero");
        expect_register(REG_CLEAR_DEPTH, 32'hFFFF_FFFF, pattern ^ 32'h1234_5678, "reg.read_back");
      end
      expect_register(REG_PERF_CLEAR, 32'hFFFF_FFFF, 32'h0, "reg.perf_clear_reads_zero");

      // Address bits 1:0 are ignored
      reg_write(12'h02B, 32'hA5C3_0F96);
      expect_register(12'h029, 32'hFFFF_FFFF, 32'hA5C3_0F96, "reg.low_address_bits_ignored");
      expect_register(REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'hA5C3_0F96, "reg.low_address_bits_ignored");

      // Reads and writes proceed side by side
      for (int i = 0; i < 6; i++) begin
        logic [31:0] pattern;
        logic [31:0] id;
        pattern = random32();
        fork
          reg_write(REG_CLEAR_DEPTH, pattern);
          begin
            reg_read(REG_ID, id);
            check(id[31:16] == 16'h5241, "reg.read_beside_write", $sformatf("ID reads %h beside a write", id));
          end
        join
        expect_register(REG_CLEAR_DEPTH, 32'hFFFF_FFFF, pattern, "reg.read_back");
      end

      // Unmapped addresses answer SLVERR and change nothing
      unmapped = '{12'h004, 12'h008, 12'h00C, 12'h064, 12'h068, 12'h100, 12'h7FC, 12'hFFC};
      for (int i = 0; i < 8; i++) begin
        reg_read(unmapped[i], value, RESP_SLVERR, "reg.unmapped_read_slverr");
        reg_write(unmapped[i], 32'h0000_0031, RESP_SLVERR, "reg.unmapped_write_slverr");
      end
      expect_register(REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'hA5C3_0F96, "reg.unmapped_write_no_effect");
      expect_register(REG_STATUS, 32'h0000_0001, 32'h0, "reg.unmapped_write_no_effect");

      // Read-only registers answer OKAY and keep their value
      read_only = '{REG_ID, REG_STATUS, REG_TRIANGLES, REG_DROP_COUNT, REG_FRAGMENTS, REG_QUADS, REG_WRITE_SPAN,
                    REG_BUSY_CYCLES, REG_STALL_CYCLES, REG_RESOLVE_CYCLES};
      for (int i = 0; i < 10; i++) begin
        reg_read(read_only[i], value_before);
        reg_write(read_only[i], ~value_before, RESP_OKAY, "reg.read_only_write_okay");
        if (read_only[i] != REG_BUSY_CYCLES)
          expect_register(read_only[i], 32'hFFFF_FFFF, value_before, "reg.read_only_write_no_effect");
      end

      // Interrupt pin and masks
      note("bin: interrupt and empty commands");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      run_command(OP_CLEAR, 0, 0);
      issue_command(0, 1, 1);
      wait_cycles(16);
      expect_register(REG_STATUS, 32'h7, 32'h0, "cmd.empty_command_ends_at_once");
      expect_register(REG_IRQ_STATUS, 32'h7, 32'h1, "cmd.empty_command_sets_done");
      check(!vif.cfg_irq, "irq.pin_masked", "cfg_irq high with IRQ_ENABLE 0");
      reg_write(REG_IRQ_ENABLE, 32'h2);
      wait_cycles(8);
      check(!vif.cfg_irq, "irq.pin_masked", "cfg_irq high for done with only error enabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_cycles(8);
      check(vif.cfg_irq, "irq.pin_follows_status", "cfg_irq low with done set and enabled");
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_cycles(8);
      check(!vif.cfg_irq, "irq.pin_follows_status", "cfg_irq high after done was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h7);

      // Load and resolve through a slow L2
      note("bin: load and resolve with backpressure");
      program_random_surfaces();
      l2.aw_ready_percent = 60;
      l2.w_ready_percent = 70;
      l2.ar_ready_percent = 60;
      l2.r_valid_percent = 70;
      l2.b_latency_min = 3;
      l2.b_latency_max = 30;
      l2.r_latency_min = 3;
      l2.r_latency_max = 30;
      run_command(OP_LOAD, 1, 1);
      old_color_base = color_base;
      old_color_pitch = color_pitch;
      old_depth_base = depth_base;
      old_depth_pitch = depth_pitch;
      program_random_surfaces();
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "bin.load_then_resolve");
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      l2.ar_ready_percent = 100;
      l2.r_valid_percent = 100;
      l2.b_latency_max = 6;
      l2.r_latency_max = 8;

      // Clear depth alone, then resolve colour with failed and EXOKAY write responses
      note("bin: clear depth alone, resolve colour with error responses");
      set_clear_values(random32(), random32());
      run_command(OP_CLEAR, 1, 0);
      l2.b_error_percent = 25;
      l2.exokay_percent = 30;
      run_command(OP_RESOLVE, 0, 1, 1);
      check(command_errors > 0, "bench.error_injected", "no write error was sent");
      compare_surfaces(0, 1, "bin.clear_depth_alone");
      expect_register(REG_STATUS, 32'h2, 32'h2, "status.error_reports_failed_response");
      l2.b_error_percent = 0;

      // Load depth with failed read responses, whose data still counts, then clear colour alone
      note("bin: load depth with error responses, clear colour alone");
      program_surfaces(old_color_base, old_color_pitch, old_depth_base, old_depth_pitch);
      l2.r_error_percent = 30;
      run_command(OP_LOAD, 1, 0, 1);
      check(command_errors > 0, "bench.error_injected", "no read error was sent");
      l2.r_error_percent = 0;
      set_clear_values(random32(), random32());
      run_command(OP_CLEAR, 0, 1);

      // EXOKAY is a success, and the next command clears STATUS.error
      program_random_surfaces();
      l2.exokay_percent = 100;
      clear_counters();
      run_command(OP_RESOLVE, 1, 1);
      l2.exokay_percent = 0;
      compare_surfaces(1, 1, "bin.clear_color_alone");
      check_counters("bin");

      // PERF_CLEAR with bit 0 low clears nothing
      reg_write(REG_PERF_CLEAR, 32'hFFFF_FFFE);
      expect_register(REG_RESOLVE_CYCLES, 32'hFFFF_FFFF, 32'(shadow_resolve_cycles),
                      "counter.perf_clear_needs_bit_0");

      // A command written while one runs answers SLVERR and changes nothing
      note("bin: commands written while busy");
      l2.aw_ready_percent = 70;
      l2.w_ready_percent = 70;
      issue_command(OP_RESOLVE, 1, 0);
      wait_cycles(30);
      issue_command(OP_LOAD, 0, 1, RESP_SLVERR, "cmd.write_while_busy_slverr");
      expect_register(REG_COMMAND, 32'h33, 32'h13, "cmd.write_while_busy_no_effect");
      issue_command(OP_CLEAR, 1, 1, RESP_SLVERR, "cmd.write_while_busy_slverr");
      wait_not_busy("cmd.completes", status);
      check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the last response");
      compare_surfaces(1, 0, "bin.resolve_during_refused_commands");
      reg_write(REG_IRQ_STATUS, 32'h7);

      // Offer a colour clear again and again while a depth clear or an empty command runs, so that the
      // first one taken falls in the first register cycles after the other ends. An empty command ends a
      // register cycle or two sooner if the register block drops its request before the core answers,
      // which the specification leaves free. That fault also lets STATUS.busy fall for one register cycle
      // after the write response, which the last step of this test reads.
      note("bin: colour clears offered until the running command ends");
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      cfg.skew_percent = 0;
      cfg.response_stall_percent = 0;
      for (int round = 0; round < 9; round++) begin
        logic [1:0] response;
        bit completed;
        int refused;
        longint refused_edge;
        set_clear_values(random32(), random32());
        if (round < 3)
          issue_command(OP_CLEAR, 1, 0);
        else
          issue_command(round % 2 == 0 ? 0 : OP_CLEAR, round % 2 == 0, 0);
        refused_edge = last_write_edge;
        refused = 0;
        forever begin
          repeat (round < 3 ? round : round - 3) @(posedge vif.reg_clk);
          cfg.write(REG_COMMAND, {26'h0, 1'b1, 1'(round % 2), 4'h1}, response, completed);
          if (!completed || response != RESP_SLVERR || refused == 100)
            break;
          refused++;
          refused_edge = last_write_edge;
        end
        check(completed && response == RESP_OKAY, "handshake.command_after_end_okay",
              $sformatf("COMMAND answered %b after %0d refusals", response, refused));
        note($sformatf("bin: clear taken after %0d refusals, %0d register cycles after the last", refused,
                       int'(last_write_edge - refused_edge) / 2));
        void'(arm_command(OP_CLEAR, round % 2, 1));
        wait_not_busy("handshake.command_after_end_completes", status, 600);
        check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the clear ended");
        expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "irq.done_on_command_end");
        reg_write(REG_IRQ_STATUS, 32'h7);
      end
      cfg.response_stall_percent = 20;
      cfg.skew_percent = 30;
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "bin.back_to_back_commands");

      // Read STATUS with its address taken in the cycle that offers the COMMAND response
      // The register block holds its request until the core answers, so busy has no gap there.
      note("bin: STATUS read while the command's write response is offered");
      cfg.skew_percent = 0;
      cfg.response_stall_percent = 0;
      for (int round = 0; round < 2; round++) begin
        bit response_offered;
        fork
          issue_command(round == 0 ? 0 : OP_CLEAR, round == 1, 0);
          begin
            do
              @(posedge vif.reg_clk);
            while (!(vif.cfg_awvalid && vif.cfg_awready));
            @(posedge vif.reg_clk);
            fork
              reg_read(REG_STATUS, status);
              begin
                do
                  @(posedge vif.reg_clk);
                while (!(vif.cfg_arvalid && vif.cfg_arready));
                response_offered = vif.cfg_bvalid;
              end
            join
          end
        join
        check(response_offered, "bench.read_taken_with_response",
              "the STATUS read was not taken in the cycle of the COMMAND response");
        check(status[0], "status.busy_with_write_response",
              $sformatf("STATUS %h read in the response cycle of %s command", status,
                        command_name(round == 0 ? 0 : OP_CLEAR)));
        wait_not_busy("cmd.completes", status);
        check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the command ended");
        reg_write(REG_IRQ_STATUS, 32'h7);
      end
      cfg.response_stall_percent = 20;
      cfg.skew_percent = 30;
    endtask

    // Commands written while triangles stream, at every beat phase
    task test_streamcmd();
      int phase_seen [3];
      logic [31:0] status;
      phase_seen = '{0, 0, 0};
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      stream_enable = 1;
      fork
        stream_sender();
      join_none
      for (int i = 0; i < 9 || ((phase_seen[0] == 0 || phase_seen[1] == 0 || phase_seen[2] == 0) && i < 18);
           i++) begin
        int op;
        bit depth_select;
        bit color_select;
        int phase;
        for (int j = 0; j < 40; j++) begin
          draw_state_t st;
          triangle_t t;
          int qx;
          int qy;
          st = base_state();
          if (chance(50)) begin
            st.depth_func = FUNC_LESS;
            st.depth_write = 1;
          end
          st.zpass_op = OP_INCR_WRAP;
          qx = random_range(0, 30);
          qy = random_range(0, 22);
          t = box_triangle(2 * qx, 2 * qx + random_range(1, 3), 2 * qy, 2 * qy + random_range(1, 3), st);
          t = random_depth(t, 24'h80_0000, 1 << 22, 0);
          t = random_color(t, 4096 * 8);
          stream_queue.push_back(t);
        end
        wait_cycles(12 + i);
        case (i % 6)
          0: begin op = OP_RESOLVE; depth_select = 0; color_select = 1; end
          1: begin op = OP_CLEAR; depth_select = 0; color_select = 1; end
          2: begin op = OP_LOAD; depth_select = 1; color_select = 0; end
          3: begin op = OP_RESOLVE; depth_select = 1; color_select = 0; end
          4: begin op = OP_CLEAR; depth_select = 1; color_select = 1; end
          default: begin op = OP_LOAD; depth_select = 0; color_select = 1; end
        endcase
        if (op == OP_CLEAR)
          set_clear_values(chance(50) ? 32'h00FF_FFFF : random32(), random32());

        // Hold the sender inside a triangle now and then, so that the command waits for its last beat
        if (i % 4 == 3) begin
          stream_pause_beats = 1 + (i / 4) % 2;
          stream_pause_cycles = 80;
        end
        issue_command(op, depth_select, color_select);
        phase = command_write_phase;
        phase_seen[phase]++;
        note($sformatf("streamcmd: command %0d written at beat phase %0d", i, phase));
        if (i == 5)
          issue_command(OP_CLEAR, 1, 1, RESP_SLVERR, "handshake.command_while_busy_slverr");
        wait_not_busy("streamcmd.command_completes", status);
        check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the command ended");
        reg_write(REG_IRQ_STATUS, 32'h7);
        if (op == OP_RESOLVE)
          compare_surfaces(depth_select, color_select, "streamcmd.snapshot_at_boundary");
      end
      stream_enable = 0;
      wait (!stream_running);
      for (int p = 0; p < 3; p++)
        check(phase_seen[p] > 0, "streamcmd.every_beat_phase", $sformatf("no command written at beat phase %0d", p));
      wait_idle("streamcmd.drains");

      // Give each tile in turn a backlog of tall one-column triangles right before a depth clear. They
      // cover only the tile's last quad row and three of them cover nothing, so the tile's back end
      // drains while its scan still holds triangles. The clear must wait for the whole backlog, and the
      // depth function alternates with the clear value so that a triangle drawn after it fails its test.
      note("streamcmd: depth clears behind a backlog of triangles that one tile draws");
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 0);
      for (int tile = 0; tile < num_tiles; tile++) begin
        int rows_per_tile;
        int qx;
        int qy;
        logic [31:0] status;
        rows_per_tile = num_tiles / 4;
        qx = 28 + tile % 4;
        qy = (24 / rows_per_tile - 1) * rows_per_tile + tile / 4;
        for (int i = 0; i < 6; i++) begin
          draw_state_t st;
          triangle_t t;
          st = base_state();
          st.depth_func = (tile % 2 == 0) ? FUNC_LESS : FUNC_GREATER;
          st.zpass_op = OP_INCR_WRAP;
          t = box_triangle(2 * qx, 2 * qx + 1, 0, 47, st);
          t.edges[0] = make_edge(0, 256, 128 - 512 * qy);
          t.edges[1] = make_edge(0, -256, 512 * qy + 384);
          if (i >= 2 && i < 5)
            t.edges[2] = make_edge(0, 0, -1);
          t = flat_color(flat_depth(t, 24'h80_0000), random32());
          send_triangle(t);
        end
        set_clear_values((tile % 2 == 0) ? 32'h0000_0000 : 32'h00FF_FFFF, 32'h0000_0000);
        issue_command(OP_CLEAR, 1, 0);
        wait_not_busy("streamcmd.command_completes", status);
        check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the command ended");
        reg_write(REG_IRQ_STATUS, 32'h7);
      end
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "streamcmd.image");
    endtask

    // Small triangles against the port's rate of one every three cycles
    task test_throughput();
      real rate;
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      for (int pass = 0; pass < 3; pass++) begin
        int count;
        clear_counters();
        first_beat_cycle = -1;
        count = (pass == 0) ? 240 : 120;
        case (pass)
          0: note($sformatf("throughput: %0d one-quad triangles over the bin", count));
          1: note($sformatf("throughput: %0d one-quad triangles in one tile", count));
          default: note($sformatf("throughput: %0d triangles that cover nothing", count));
        endcase
        for (int i = 0; i < count; i++) begin
          draw_state_t st;
          triangle_t t;
          int qx;
          int qy;
          st = base_state();
          st.zpass_op = OP_INCR_WRAP;
          if (pass == 0) begin
            qx = random_range(0, 31);
            qy = random_range(0, 23);
          end else begin
            qx = 4 * random_range(0, 7);
            qy = 3 * random_range(0, 7);
          end
          t = box_triangle(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, st);
          if (pass == 2) begin
            if (i % 2 == 0)
              t.state.xmin = 2 * qx + 2;
            else
              t.edges[1] = make_edge(0, 0, -1);
          end
          t = random_color(t, 4096 * 8);
          send_triangle(t);
        end
        wait_cycles(1);
        rate = real'(count) / real'(last_beat_cycle - first_beat_cycle + 1);
        if (pass == 0)
          $display("FIGURE triangles_per_cycle %0.3f", rate);
        else if (pass == 1)
          $display("FIGURE one_tile_triangles_per_cycle %0.3f", rate);
        else
          $display("FIGURE empty_triangles_per_cycle %0.3f", rate);
        check(rate >= 0.95 / 3.0, "throughput.triangle_rate",
              $sformatf("%0.3f triangles a cycle against the port's 0.333", rate));
        wait_idle("throughput.drains");
        check_counters("throughput");
      end

      // Send one-quad triangles along the bin's edges, one column class or quad-row group at a time, so
      // that every other tile of that class or group must pass them by on its bounding-box test alone
      clear_counters();
      note("throughput: one-quad triangles along the edges of the bin, 7 lanes of 30");
      for (int lane = 0; lane < 7; lane++) begin
        first_beat_cycle = -1;
        for (int i = 0; i < 30; i++) begin
          draw_state_t st;
          int qx;
          int qy;
          st = base_state();
          st.zpass_op = OP_INCR_WRAP;
          if (lane < 4) begin
            qx = 4 * random_range(0, 7) + lane;
            qy = (i % 2 == 0) ? 0 : 23;
          end else begin
            qx = (i % 2 == 0) ? 0 : 31;
            qy = 3 * random_range(0, 7) + lane - 4;
          end
          send_triangle(random_color(box_triangle(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, st), 4096 * 8));
        end
        rate = 30.0 / real'(last_beat_cycle - first_beat_cycle + 1);
        note($sformatf("throughput: lane %0d took %0.3f triangles a cycle", lane, rate));
        check(rate >= 0.95 / 3.0, "throughput.edge_triangle_rate",
              $sformatf("lane %0d: %0.3f triangles a cycle against the port's 0.333", lane, rate));
      end
      wait_idle("throughput.drains");
      check_counters("edge lanes");

      // Keep the four tiles of one quad-row group busy with an eight-quad strip while two one-quad
      // triangles of the other groups pass; tiles that queue triangles their lattice misses fall behind
      clear_counters();
      first_beat_cycle = -1;
      note("throughput: 40 eight-quad strips, each followed by two one-quad triangles of other rows");
      for (int i = 0; i < 40; i++) begin
        draw_state_t st;
        int group;
        int qy;
        group = i % 3;
        qy = 3 * random_range(0, 7) + group;
        st = base_state();
        st.zpass_op = OP_INCR_WRAP;
        send_triangle(random_color(box_triangle(0, 63, 2 * qy, 2 * qy + 1, st), 4096 * 8));
        for (int j = 1; j <= 2; j++) begin
          int qx;
          qx = random_range(0, 31);
          qy = 3 * random_range(0, 7) + (group + j) % 3;
          send_triangle(random_color(box_triangle(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, st), 4096 * 8));
        end
      end
      rate = 120.0 / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("FIGURE busy_tile_triangles_per_cycle %0.3f", rate);
      check(rate >= 0.95 / 3.0, "throughput.busy_tile_rate",
            $sformatf("%0.3f triangles a cycle against the port's 0.333", rate));
      wait_idle("throughput.drains");
      check_counters("busy tiles");
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "throughput.image");
    endtask

    // Hold the core in reset for some cycles, starting at a core edge
    longint core_release_cycle = 0;

    task pulse_core_reset(int length);
      note($sformatf("core reset for %0d cycles", length));
      vif.rst_n <= 0;
      wait_cycles(length);
      vif.rst_n <= 1;
      core_release_cycle = vif.cycle + 1;
    endtask

    // Reset the core from a register edge, wait some register cycles and write a colour clear, which
    // may answer SLVERR in the guard after the reset and otherwise must run to its end
    task command_after_core_reset(int length, int delay);
      logic [1:0] response;
      logic [31:0] status;
      bit completed;
      int offset;
      @(posedge vif.reg_clk);
      pulse_core_reset(length);
      repeat (delay) @(posedge vif.reg_clk);
      void'(arm_command(OP_CLEAR, 0, 1));
      cfg.write(REG_COMMAND, 32'h21, response, completed);
      offset = int'(last_write_edge - core_release_edge) / 2 + 1;
      note($sformatf("COMMAND taken in register cycle %0d after the core reset answered %b", offset, response));
      // Inside the guard the core may still be leaving reset, so either answer is allowed
      if (offset <= COMMAND_GUARD_REGISTER_CYCLES)
        check(completed && (response == RESP_SLVERR || response == RESP_OKAY),
              "handshake.command_guard_after_core_reset",
              $sformatf("COMMAND in register cycle %0d after the core reset answered %b", offset, response));
      else
        check(completed && response == RESP_OKAY, "handshake.command_after_guard_okay",
              $sformatf("COMMAND in register cycle %0d after the core reset answered %b", offset, response));
      if (response != RESP_OKAY) begin
        command_state = COMMAND_IDLE;
        expect_register(REG_STATUS, 32'h1, 32'h0, "handshake.refused_command_no_effect");
        return;
      end
      wait_not_busy("handshake.command_after_core_reset_completes", status, 600);
      check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the clear ended");
      expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "irq.done_on_command_end");
      reg_write(REG_IRQ_STATUS, 32'h7);
    endtask

    // Write a colour clear and start a core reset some core cycles after the write is offered. A clear
    // that is taken must end aborted, and one that is refused must leave no trace.
    task command_around_core_reset(int lead);
      logic [1:0] response;
      logic [31:0] status;
      logic [31:0] irq_status;
      bit completed;
      @(posedge vif.reg_clk);
      void'(arm_command(OP_CLEAR, 0, 1));
      fork
        cfg.write(REG_COMMAND, 32'h21, response, completed);
        begin
          wait_cycles(lead);
          pulse_core_reset(8);
        end
      join
      if (response != RESP_OKAY)
        command_state = COMMAND_IDLE;
      wait_cycles(COMMAND_GUARD_CYCLES);
      wait_not_busy("handshake.command_around_core_reset_ends", status, 600);
      reg_read(REG_IRQ_STATUS, irq_status);
      note($sformatf("COMMAND offered %0d cycles before a core reset answered %b, IRQ_STATUS %h", lead, response,
                     irq_status));
      check(completed && (response == RESP_OKAY || response == RESP_SLVERR), "handshake.command_around_core_reset",
            $sformatf("COMMAND answered %b", response));
      check(irq_status[2] == (response == RESP_OKAY) && !irq_status[0], "handshake.command_around_core_reset",
            $sformatf("COMMAND answered %b, IRQ_STATUS %h", response, irq_status));
      reg_write(REG_IRQ_STATUS, 32'h7);
    endtask

    // Core reset alone in mid-triangle and mid-command
    task test_core_reset();
      logic [31:0] status;
      int delay;
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      for (int i = 0; i < 6; i++) begin
        triangle_t t;
        t = random_triangle(14, random_state());
        t.state.ymin = 0;
        t.state.ymax = 15;
        send_triangle(random_color(random_depth(t, 24'h80_0000, 1 << 22, 4096), 4096 * 8));
      end
      wait_idle("reset.drains");

      // Cut a triangle after one and after two beats, with the sender holding the next beat
      for (int beats = 1; beats <= 2; beats++) begin
        triangle_t cut;
        logic [767:0] word;
        cut = box_triangle(0, 63, 16, 31, base_state());
        cut = flat_color(cut, 32'hDEAD_BEEF);
        word = cut;
        for (int b = 0; b < beats; b++)
          send_transfer(word[256*b +: 256], 0, 0);

        // Offer the next beat once the port is in reset, and hold it until taken
        fork
          pulse_core_reset(30);
          begin
            wait_cycles(1);
            send_transfer(word[256*beats +: 256], beats == 2, 0);
          end
          begin
            wait_cycles(2);
            issue_command(OP_CLEAR, 1, 1, RESP_SLVERR, "reset.command_in_core_reset_slverr");
            expect_register(REG_CLEAR_DEPTH, 32'hFFFF_FFFF, clear_depth_value, "reset.core_keeps_registers");
          end
        join
        wait_cycles(1);
        delay = int'(last_beat_cycle - core_release_cycle);
        note($sformatf("beat offered through the core reset taken %0d cycles after it ended", delay));
        check(delay <= READY_RISE_LIMIT, "reset.core_access_after_reset",
              $sformatf("the held beat was taken %0d cycles after the core reset ended", delay));
        wait_cycles(COMMAND_GUARD_CYCLES);
        for (int b = beats + 1; b < 3; b++)
          send_transfer(word[256*b +: 256], b == 2, 0);
        for (int i = 0; i < 3; i++) begin
          triangle_t t;
          draw_state_t st;
          st = base_state();
          st.depth_write = 1;
          st.zpass_op = OP_INCR_WRAP;
          t = random_triangle(16, st);
          t.state.ymin = 16;
          t.state.ymax = 31;
          send_triangle(random_color(random_depth(t, 24'h80_0000, 1 << 22, 4096), 4096 * 8));
        end
        wait_idle("reset.drains");
        check_counters($sformatf("after a core reset at beat %0d", beats), 0);
        check(shadow_drops == 1 && shadow_triangles == 3, "framing.after_core_reset",
              $sformatf("bench counted %0d drops and %0d triangles", shadow_drops, shadow_triangles));
      end

      // Reset the core while every tile writes quads, so that no partial count survives the reset
      note("reset: core reset with every tile writing quads");
      for (int i = 0; i < 3; i++) begin
        draw_state_t st;
        st = base_state();
        st.zpass_op = OP_INCR_WRAP;
        send_triangle(random_color(full_bin_triangle(st), 4096 * 8));
      end
      wait_cycles(40);
      pulse_core_reset(8);
      wait_cycles(COMMAND_GUARD_CYCLES);
      check_counters("after a core reset in mid-draw", 0);

      // Cut triangles in flight, then clear
      note("reset: core reset with triangles in flight");
      for (int i = 0; i < 6; i++) begin
        triangle_t t;
        t = random_triangle(20, random_state());
        t.state.ymin = 32;
        t.state.ymax = 47;
        send_triangle(random_color(random_depth(t, 24'h80_0000, 1 << 22, 4096), 4096 * 8));
      end
      pulse_core_reset(8);
      issue_command(OP_CLEAR, 1, 1, RESP_SLVERR, "reset.command_guard_after_core_reset");
      wait_cycles(COMMAND_GUARD_CYCLES);
      run_command(OP_CLEAR, 1, 1);

      // Write COMMAND in each register cycle after a core reset, the reset ending on either clock phase
      note("reset: COMMAND written in each register cycle after a core reset");
      cfg.skew_percent = 0;
      for (int phase = 0; phase < 2; phase++)
        for (int delay = 0; delay < 11; delay++)
          command_after_core_reset(8 + phase, delay);
      for (int lead = 0; lead < 8; lead++)
        command_around_core_reset(lead);
      cfg.skew_percent = 30;

      // Command pending behind an unfinished triangle
      note("reset: core reset with a command pending");
      begin
        triangle_t t;
        logic [767:0] word;
        t = flat_color(box_triangle(8, 40, 16, 40, base_state()), 32'h1234_5678);
        word = t;
        send_transfer(word[255:0], 0, 0);
        send_transfer(word[511:256], 0, 0);
        set_clear_values(32'h0012_3456, 32'h8765_4321);
        issue_command(OP_CLEAR, 1, 1);
        expect_register(REG_STATUS, 32'h1, 32'h1, "status.busy_after_command_write");
        wait_cycles(40);
        check(command_state == COMMAND_WAITING, "cmd.waits_for_triangle_boundary", "the clear did not wait");
        pulse_core_reset(10);
        wait_cycles(COMMAND_GUARD_CYCLES);
        reg_read(REG_STATUS, status);
        check(status[2:0] == 3'b100, "handshake.core_reset_aborts_pending_command", $sformatf("STATUS %h", status));
        expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "irq.aborted_on_core_reset");
        check(vif.cfg_irq, "irq.pin_follows_status", "cfg_irq low with aborted set and enabled");
        reg_write(REG_IRQ_STATUS, 32'h7);
        send_transfer(word[767:512], 1, 0);
        wait_idle("reset.drains");
        check(shadow_drops == 1, "framing.after_core_reset", "the rest of the cut triangle was not dropped");
        check_counters("after a core reset with a command pending", 0);
      end

      // Command running
      note("reset: core reset with a resolve running");
      l2.aw_ready_percent = 30;
      l2.w_ready_percent = 40;
      issue_command(OP_RESOLVE, 1, 1);
      wait (l2.w_beats >= 100);
      pulse_core_reset(10);
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      wait_cycles(COMMAND_GUARD_CYCLES);
      reg_read(REG_STATUS, status);
      check(status[2:0] == 3'b100, "handshake.core_reset_aborts_running_command", $sformatf("STATUS %h", status));
      expect_register(REG_IRQ_STATUS, 32'h5, 32'h4, "irq.aborted_on_core_reset");
      reg_write(REG_IRQ_STATUS, 32'h7);
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "reset.resolve_after_core_reset");

      // Load cut short, then loaded again
      note("reset: core reset with a load running");
      l2.r_valid_percent = 30;
      issue_command(OP_LOAD, 0, 1);
      wait (commands_started > 0 && command_state == COMMAND_RUNNING && command_responses >= 10);
      pulse_core_reset(8);
      l2.r_valid_percent = 100;
      wait_cycles(COMMAND_GUARD_CYCLES);
      expect_register(REG_STATUS, 32'h7, 32'h4, "handshake.core_reset_aborts_running_command");
      reg_write(REG_IRQ_STATUS, 32'h7);
      run_command(OP_LOAD, 0, 1);
      for (int i = 0; i < 4; i++)
        send_triangle(random_color(random_triangle(12, random_state()), 4096 * 8));
      wait_idle("reset.drains");
      program_random_surfaces();
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "reset.core_image");
    endtask

    // Hold the registers in reset for some register cycles, starting at a register edge
    task pulse_register_reset(int length, bit check_silence);
      note($sformatf("register reset for %0d register cycles", length));
      @(posedge vif.reg_clk);
      vif.reg_rst_n <= 0;
      for (int i = 0; i < length; i++) begin
        @(posedge vif.reg_clk);
        // Pass i sees the outputs after the i-th edge of the reset: the slave's readies and valids are low from
        // the first, cfg_irq from the second, when the registers take their reset values.
        if (check_silence && i >= 1) begin
          check(!vif.cfg_awready && !vif.cfg_wready && !vif.cfg_arready, "reset.register_slave_silent",
                $sformatf("awready %b wready %b arready %b in register reset", vif.cfg_awready, vif.cfg_wready,
                          vif.cfg_arready));
          if (i >= 2)
            check(!vif.cfg_irq, "reset.register_irq_low",
                  $sformatf("cfg_irq high after register reset edge %0d", i));
        check(!vif.cfg_bvalid && !vif.cfg_rvalid, "reset.register_slave_silent",
              $sformatf("bvalid %b rvalid %b in register reset", vif.cfg_bvalid, vif.cfg_rvalid));
        end
      end
      vif.reg_rst_n <= 1;
      color_base = 0;
      color_pitch = 0;
      depth_base = 0;
      depth_pitch = 0;
      clear_color_value = 0;
      clear_depth_value = 0;
    endtask

    // Read STATUS with the request offered in the first register cycle after the reset
    task first_status_after_register_reset(output logic [31:0] status);
      logic [1:0] response;
      bit completed;
      longint released;
      wait (vif.reg_rst_n === 1'b1);
      released = vif.cycle;
      cfg.read(REG_STATUS, status, response, completed);
      note($sformatf("first read after the register reset taken %0d register cycles after it ended",
                     cfg.last_accept_delay));
      check(completed && response == RESP_OKAY, "reset.register_access_after_reset", "the first read failed");
      check(cfg.last_accept_delay <= READY_RISE_LIMIT / 2, "reset.register_access_after_reset",
            $sformatf("cfg_arready rose %0d register cycles after the reset ended", cfg.last_accept_delay));
    endtask

    // Register reset alone in mid-command
    task test_reg_reset();
      logic [31:0] status;
      longint old_color_base;
      longint old_color_pitch;
      longint old_depth_base;
      longint old_depth_pitch;
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      for (int i = 0; i < 8; i++)
        send_triangle(random_color(random_depth(random_triangle(16, random_state()), 24'h80_0000, 1 << 22, 4096),
                                   4096 * 8));
      wait_idle("reset.drains");

      // Resolve running through a slow L2
      note("reset: register reset with a resolve running");
      old_color_base = color_base;
      old_color_pitch = color_pitch;
      l2.aw_ready_percent = 30;
      l2.w_ready_percent = 40;
      issue_command(OP_RESOLVE, 0, 1);
      wait (l2.w_beats >= 64);
      pulse_register_reset(8, 1);
      first_status_after_register_reset(status);
      check(status[0], "handshake.register_reset_keeps_running_command",
            $sformatf("STATUS %h after the reset", status));
      expect_register(REG_COLOR_BASE_LO, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_CLEAR_DEPTH, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_COLOR_BASE_HI, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_DEPTH_BASE_LO, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_DEPTH_BASE_HI, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_COLOR_PITCH, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_DEPTH_PITCH, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
      issue_command(OP_CLEAR, 1, 1, RESP_SLVERR, "handshake.command_while_busy_slverr");
      l2.aw_ready_percent = 100;
      l2.w_ready_percent = 100;
      wait_not_busy("handshake.register_reset_command_completes", status);
      check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the command ended");
      expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "handshake.register_reset_command_sets_done");
      check(!vif.cfg_irq, "irq.pin_masked", "cfg_irq high with IRQ_ENABLE reset to 0");
      compare_surfaces(0, 1, "handshake.register_reset_resolve_keeps_parameters", -1, -1, old_color_base,
                       old_color_pitch);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      program_random_surfaces();

      // Clear pending behind an unfinished triangle
      note("reset: register reset with a clear pending");
      begin
        triangle_t t;
        logic [767:0] word;
        t = flat_color(box_triangle(4, 50, 2, 44, base_state()), 32'h0F0F_0F0F);
        word = t;
        send_transfer(word[255:0], 0, 0);
        set_clear_values(32'h0055_5555, 32'hC0FF_EE11);
        issue_command(OP_CLEAR, 1, 1);
        wait_cycles(20);
        pulse_register_reset(9, 1);
        first_status_after_register_reset(status);
        check(status[0], "handshake.register_reset_keeps_pending_command",
              $sformatf("STATUS %h after the reset", status));
        expect_register(REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'h0, "reset.register_defaults");
        check(command_state == COMMAND_WAITING, "cmd.waits_for_triangle_boundary", "the clear did not wait");
        send_transfer(word[511:256], 0, 0);
        send_transfer(word[767:512], 1, 0);
        wait_not_busy("handshake.register_reset_command_completes", status);
        check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the command ended");
        expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "handshake.register_reset_command_sets_done");
        reg_write(REG_IRQ_STATUS, 32'h7);
      end

      // Register reset in the cycle after the command's write response
      note("reset: register reset right after a command write");
      program_random_surfaces();
      old_depth_base = depth_base;
      old_depth_pitch = depth_pitch;
      issue_command(OP_RESOLVE, 1, 0);
      vif.reg_rst_n <= 0;
      repeat (8) @(posedge vif.reg_clk);
      vif.reg_rst_n <= 1;
      color_base = 0;
      depth_base = 0;
      color_pitch = 0;
      depth_pitch = 0;
      clear_color_value = 0;
      clear_depth_value = 0;
      first_status_after_register_reset(status);
      check(status[0], "handshake.register_reset_keeps_new_command", $sformatf("STATUS %h after the reset", status));
      wait_not_busy("handshake.register_reset_command_completes", status);
      check(command_state == COMMAND_IDLE && commands_ended > 0, "cmd.busy_until_end",
            "STATUS.busy fell before the command ended");
      expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "handshake.register_reset_command_sets_done");
      compare_surfaces(1, 0, "handshake.register_reset_resolve_keeps_parameters", old_depth_base, old_depth_pitch);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_ENABLE, 32'h7);

      // Drawing goes on after the register resets
      for (int i = 0; i < 6; i++)
        send_triangle(random_color(random_triangle(16, random_state()), 4096 * 8));
      wait_idle("reset.drains");
      program_random_surfaces();
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "reset.register_image");
    endtask

    // Framing by prim_last and prim_abort
    task test_framing();
      logic [31:0] status;
      program_random_surfaces();
      set_clear_values(32'h0000_0000, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      clear_counters();
      for (int i = 0; i < 16; i++) begin
        triangle_t t;
        logic [767:0] word;
        draw_state_t st;
        st = base_state();
        st.zpass_op = OP_INCR_WRAP;
        st.blend_enable = 1;
        st.dst_factor = FACTOR_ONE;
        t = random_color(random_triangle(30, st), 4096 * 4);
        word = t;
        case (i)
          0: begin
            note("framing: sender reset after one beat, then abort");
            send_transfer(word[255:0], 0, 0);
            send_abort();
          end
          1: begin
            note("framing: sender reset after two beats, then abort");
            send_transfer(word[255:0], 0, 0);
            send_transfer(word[511:256], 0, 0);
            send_abort();
          end
          2: begin
            note("framing: abort with no beat pending");
            send_abort();
            send_abort();
          end
          3: begin
            note("framing: two beats with prim_last");
            send_transfer(word[255:0], 0, 0);
            send_transfer(word[511:256], 1, 0);
          end
          4: begin
            note("framing: one beat with prim_last");
            send_transfer(word[255:0], 1, 0);
          end
          5: begin
            note("framing: four beats before prim_last");
            send_transfer(word[255:0], 0, 0);
            send_transfer(word[511:256], 0, 0);
            send_transfer(word[767:512], 0, 0);
            send_transfer(word[767:512], 1, 0);
          end
          6: begin
            note("framing: five beats before prim_last");
            for (int b = 0; b < 4; b++)
              send_transfer(word[256*(b % 3) +: 256], 0, 0);
            send_transfer(word[767:512], 1, 0);
          end
          7: begin
            note("framing: abort carrying prim_last after two beats");
            send_transfer(word[255:0], 0, 0);
            send_transfer(word[511:256], 0, 0);
            send_transfer(word[767:512], 1, 1);
          end
          8: begin
            note("framing: three beats without prim_last, then abort");
            send_transfer(word[255:0], 0, 0);
            send_transfer(word[511:256], 0, 0);
            send_transfer(word[767:512], 0, 0);
            send_abort();
          end
          9: begin
            note("framing: sender reset after one beat, abort, then a clear");
            send_transfer(word[255:0], 0, 0);
            send_abort();
            wait_idle("framing.drains");
            check_counters("framing");
            set_clear_values(32'h0000_0000, 32'h0102_0304);
            run_command(OP_CLEAR, 0, 1);
          end
          10: begin
            note("framing: command pending mid-triangle, then abort");
            send_transfer(word[255:0], 0, 0);
            send_transfer(word[511:256], 0, 0);
            set_clear_values(32'h0000_0000, 32'h0A0B_0C0D);
            issue_command(OP_CLEAR, 0, 1);
            wait_cycles(30);
            check(command_state == COMMAND_WAITING, "cmd.waits_for_triangle_boundary", "the clear did not wait");
            send_abort();
            wait_not_busy("framing.abort_gives_boundary", status);
            check(command_state == COMMAND_IDLE, "cmd.busy_until_end", "STATUS.busy fell before the command ended");
            reg_write(REG_IRQ_STATUS, 32'h7);
          end
          default: begin
            send_triangle(t);
          end
        endcase
        if (i != 9 && i != 10 && i != 2)
          send_triangle(random_color(random_triangle(30, st), 4096 * 4));
      end
      wait_idle("framing.drains");
      check_counters("framing");
      check(shadow_drops == 10 && shadow_triangles == 18, "framing.bench_framing_count",
            $sformatf("bench counted %0d drops and %0d triangles, the test sent 10 and 18", shadow_drops,
                      shadow_triangles));
      run_command(OP_RESOLVE, 1, 1);
      compare_surfaces(1, 1, "framing.image");
    endtask

    // First register edge after a core edge, at which a drop there sets the cause
    function longint setting_edge(longint drop_edge);
      return (int'((drop_edge + 1) % 2) == register_edge_parity) ? drop_edge + 1 : drop_edge + 2;
    endfunction

    // Send the beats that come before the dropping transfer of each kind
    // Kinds are 0 one beat with prim_last, 1 one beat then an abort, 2 two beats with prim_last,
    // 3 four beats with prim_last and 4 two beats then an abort.
    task prepare_drop(int kind);
      int beats;
      case (kind)
        1: beats = 1;
        2: beats = 1;
        3: beats = 3;
        4: beats = 2;
        default: beats = 0;
      endcase
      for (int b = 0; b < beats; b++)
        send_transfer({8{random32()}}, 0, 0);
    endtask

    task finish_drop(int kind);
      if (kind == 1 || kind == 4)
        send_abort();
      else
        send_transfer({8{random32()}}, 1, 0);
    endtask

    task send_drop(int kind);
      prepare_drop(kind);
      finish_drop(kind);
    endtask

    // Read the dropped cause
    task read_dropped(output bit value);
      logic [31:0] data;
      reg_read(REG_IRQ_STATUS, data);
      value = data[3];
    endtask

    // Clear the dropped cause and check that it reads 0
    task clear_dropped();
      reg_write(REG_IRQ_STATUS, 32'h8);
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.dropped_write_one_clears");
    endtask

    // A small triangle that draws a few pixels
    function triangle_t small_triangle();
      triangle_t t;
      t = box_triangle(random_range(0, 60), 63, random_range(0, 44), 47, base_state());
      t.state.xmax = t.state.xmin + 2;
      t.state.ymax = t.state.ymin + 2;
      return flat_color(t, random32());
    endfunction

    // Dropped-triangle interrupt cause
    task test_irq_drop();
      logic [31:0] value;
      bit dropped;
      int reached [string];
      program_random_surfaces();
      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
      run_command(OP_CLEAR, 1, 1);
      other_causes_clear = 1;
      cfg.skew_percent = 0;
      cfg.response_stall_percent = 0;
      reached["rise on a register edge"] = 0;
      reached["rise on a core edge alone"] = 0;
      reached["read at the setting edge"] = 0;
      reached["read after the setting edge"] = 0;
      reached["write before the setting edge"] = 0;
      reached["write at the setting edge"] = 0;
      reached["write after the setting edge"] = 0;
      reached["drop at the clearing edge"] = 0;
      reached["drop before register release"] = 0;
      reached["drop at register release"] = 0;

      // Check the register bits
      note("irq_drop: IRQ_ENABLE and IRQ_STATUS bits");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.dropped_clear_after_reset");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000F, "reg.irq_enable_read_back");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0008, "reg.irq_enable_read_back");
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.write_one_to_clear_sets_nothing");
      check(!vif.cfg_irq, "irq.dropped_pin_follows_status", "cfg_irq high with no cause set");

      // Set the cause by each kind of drop, and not by an abort of nothing or a whole triangle
      note("irq_drop: framing drops and abort drops set the cause");
      clear_counters();
      for (int kind = 0; kind < 5; kind++) begin
        send_drop(kind);
        wait_cycles(4);
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8,
                        (kind == 1 || kind == 4) ? "irq.dropped_on_abort_drop" : "irq.dropped_on_framing_drop");
        check(vif.cfg_irq, "irq.dropped_pin_follows_status", $sformatf("cfg_irq low after drop kind %0d", kind));
        reg_write(REG_IRQ_STATUS, 32'h7);
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_other_bits");
        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFF7);
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_other_bits");
        clear_dropped();
        check(!vif.cfg_irq, "irq.dropped_pin_follows_status", "cfg_irq high after the cause was cleared");
      end
      send_abort();
      send_triangle(small_triangle());
      send_abort();
      wait_cycles(6);
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.no_cause_without_drop");
      wait_idle("irq_drop.drains");
      check_counters("irq_drop kinds");

      // Mask and unmask the cause while it is set
      note("irq_drop: cfg_irq masked and unmasked");
      send_drop(0);
      wait_cycles(4);
      for (int i = 0; i < 6; i++) begin
        logic [31:0] masks [6];
        logic [31:0] enable;
        masks = '{32'h1, 32'h2, 32'h4, 32'h8, 32'h17, 32'hFFFF_FFF7};
        enable = masks[i];
        reg_write(REG_IRQ_ENABLE, enable);
        wait_cycles(4);
        check(vif.cfg_irq == enable[3], enable[3] ? "irq.dropped_pin_unmasked" : "irq.dropped_pin_masked",
              $sformatf("cfg_irq %b with dropped set and IRQ_ENABLE %h", vif.cfg_irq, enable));
      end
      reg_write(REG_IRQ_ENABLE, 32'h8);
      wait_cycles(4);
      check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low with dropped set and enabled");
      clear_dropped();
      check(!vif.cfg_irq, "irq.dropped_pin_follows_status", "cfg_irq high after the cause was cleared");

      // Find the edge at which cfg_irq rises, for drops on both phases of the register clock
      note("irq_drop: edge at which the cause and cfg_irq rise");
      for (int phase = 0; phase < 2; phase++)
        for (int kind = 0; kind < 5; kind++) begin
          longint expected_edge;
          irq_rise_edge = -1;
          prepare_drop(kind);
          @(posedge vif.reg_clk);
          wait_cycles(phase);
          finish_drop(kind);
          wait_cycles(6);
          expected_edge = setting_edge(last_drop_edge);
          if (int'(last_drop_edge % 2) == register_edge_parity)
            reached["rise on a register edge"]++;
          else
            reached["rise on a core edge alone"]++;
          check(irq_rise_edge == expected_edge, "irq.dropped_pin_rise_edge",
                $sformatf("drop at core edge %0d, cfg_irq rose at edge %0d, expected %0d", last_drop_edge,
                          irq_rise_edge, expected_edge));
          clear_dropped();
        end

      // Read IRQ_STATUS at offsets around the setting edge, with the pin masked
      reg_write(REG_IRQ_ENABLE, 32'h7);
      for (int offset = 0; offset < 12; offset++) begin
        longint set_edge;
        int kind;
        kind = offset % 2;
        prepare_drop(kind);
        @(posedge vif.reg_clk);
        fork
          begin
            wait_cycles(4);
            reg_read(REG_IRQ_STATUS, value);
          end
          begin
            wait_cycles(offset);
            finish_drop(kind);
          end
        join
        settle_edge();
        set_edge = setting_edge(last_drop_edge);
        if (read_effect_edge == set_edge)
          reached["read at the setting edge"]++;
        if (read_effect_edge == set_edge + 2)
          reached["read after the setting edge"]++;
        check(value[3] == (read_effect_edge > set_edge), "irq.dropped_bit_rise_edge",
              $sformatf("drop at core edge %0d sets at %0d, read at edge %0d returned %h", last_drop_edge, set_edge,
                        read_effect_edge, value));
        check(!vif.cfg_irq, "irq.dropped_pin_masked", "cfg_irq high with dropped masked");
        wait_cycles(4);
        clear_dropped();
      end

      // Sweep a write of 1 to bit 3 across the edge at which a drop sets the cause
      note("irq_drop: IRQ_STATUS write swept across the setting edge");
      reg_write(REG_IRQ_ENABLE, 32'h8);
      for (int preset = 0; preset < 2; preset++)
        for (int offset = 0; offset < 14; offset++) begin
          longint set_edge;
          longint write_edge;
          int kind;
          string rule;
          kind = (offset + preset) % 2;
          if (preset) begin
            send_drop(0);
            wait_cycles(4);
          end
          prepare_drop(kind);
          @(posedge vif.reg_clk);
          fork
            begin
              wait_cycles(4);
              reg_write(REG_IRQ_STATUS, 32'h8);
            end
            begin
              wait_cycles(offset);
              finish_drop(kind);
            end
          join
          settle_edge();
          write_edge = write_effect_edge;
          set_edge = setting_edge(last_drop_edge);
          wait_cycles(4);
          read_dropped(dropped);
          if (set_edge < write_edge) begin
            rule = "irq.dropped_before_write_cleared";
            reached["write after the setting edge"]++;
          end else if (set_edge == write_edge) begin
            rule = "irq.dropped_same_edge_write_keeps";
            reached["write at the setting edge"]++;
          end else begin
            rule = "irq.dropped_after_write_sets";
            reached["write before the setting edge"]++;
          end
          check(dropped == (set_edge >= write_edge), rule,
                $sformatf("cause %s, drop at core edge %0d sets at %0d, write takes effect at %0d, dropped reads %b",
                          preset ? "set" : "clear", last_drop_edge, set_edge, write_edge, dropped));
          check(vif.cfg_irq == dropped, "irq.dropped_pin_follows_status",
                $sformatf("cfg_irq %b with dropped %b", vif.cfg_irq, dropped));
          if (dropped)
            clear_dropped();
        end

      // Drops at consecutive core edges, with a write of 1 swept across them
      note("irq_drop: drops at consecutive core edges");
      wait_idle("irq_drop.drains");
      clear_counters();
      for (int round = 0; round < 12; round++) begin
        longint set_edge;
        longint write_edge;
        fork
          begin
            @(posedge vif.reg_clk);
            wait_cycles(round % 2);
            case (round % 3)
              0: begin
                send_drop(0);
                send_drop(0);
                send_drop(0);
              end
              1: begin
                send_drop(1);
                send_drop(0);
                send_drop(0);
              end
              default: begin
                send_drop(0);
                send_drop(1);
                send_drop(0);
              end
            endcase
          end
          begin
            @(posedge vif.reg_clk);
            wait_cycles(2 * (round / 2));
            reg_write(REG_IRQ_STATUS, 32'h8);
          end
        join
        settle_edge();
        write_edge = write_effect_edge;
        set_edge = setting_edge(last_drop_edge);
        wait_cycles(4);
        read_dropped(dropped);
        check(dropped == (set_edge >= write_edge), "irq.dropped_consecutive_none_lost",
              $sformatf("last drop at core edge %0d sets at %0d, write takes effect at %0d, dropped reads %b",
                        last_drop_edge, set_edge, write_edge, dropped));
        clear_dropped();
        send_drop(round % 2);
        wait_cycles(4);
        read_dropped(dropped);
        check(dropped, "irq.dropped_consecutive_sets_again", "a drop after the clear did not set the cause");
        clear_dropped();
      end
      check(consecutive_drop_pairs >= 12, "bench.consecutive_drops_reached",
            $sformatf("%0d drops at the edge after another drop", consecutive_drop_pairs));
      check_counters("irq_drop consecutive");

      // PERF_CLEAR swept across a drop
      note("irq_drop: PERF_CLEAR swept across a drop");
      for (int offset = 0; offset < 12; offset++) begin
        longint clear_edge;
        logic [31:0] drops;
        string rule;
        @(posedge vif.reg_clk);
        fork
          begin
            wait_cycles(4);
            reg_write(REG_PERF_CLEAR, 32'h1);
          end
          begin
            wait_cycles(offset);
            send_drop(0);
          end
        join
        settle_edge();
        clear_edge = write_effect_edge;
        wait_cycles(4);
        reg_read(REG_DROP_COUNT, drops);
        read_dropped(dropped);
        if (last_drop_edge == clear_edge + 1) begin
          reached["drop at the clearing edge"]++;
          rule = "counter.drop_lost_at_perf_clear";
        end else begin
          rule = "counter.drop_count_around_perf_clear";
        end
        check(drops == ((last_drop_edge >= clear_edge + 2) ? 1 : 0), rule,
              $sformatf("drop at core edge %0d, PERF_CLEAR takes effect at %0d, DROP_COUNT %0d", last_drop_edge,
                        clear_edge, drops));
        check(dropped, "irq.dropped_set_with_perf_clear",
              $sformatf("drop at core edge %0d, PERF_CLEAR at %0d, dropped not set", last_drop_edge, clear_edge));
        clear_dropped();
      end
      clear_counters();

      // Core reset alone keeps the cause
      note("irq_drop: core reset keeps the cause");
      send_drop(1);
      wait_cycles(4);
      check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low with dropped set and enabled");
      fork
        pulse_core_reset(12);
        begin
          for (int i = 0; i < 12; i++) begin
            @(posedge vif.clk);
            check(vif.cfg_irq, "irq.dropped_kept_by_core_reset", $sformatf("cfg_irq low in core reset cycle %0d", i));
          end
        end
        begin
          wait_cycles(2);
          expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_core_reset");
        end
      join
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_core_reset");
      clear_dropped();

      // Accesses in the first cycle after a core reset, with a drop held through it, ending on each phase
      note("irq_drop: accesses in the first cycle after a core reset");
      for (int phase = 0; phase < 2; phase++) begin
        fork
          begin
            pulse_core_reset(10 + phase);
            fork
              reg_read(REG_IRQ_STATUS, value);
              reg_write(REG_IRQ_ENABLE, 32'hC);
            join
          end
          begin
            wait_cycles(2);
            send_drop(phase);
          end
        join
        wait_cycles(4);
        note($sformatf("irq_drop: drop held through the core reset taken %0d cycles after it ended",
                       last_transfer_edge - core_release_cycle));
        check(last_transfer_edge - core_release_cycle <= READY_RISE_LIMIT, "reset.core_access_after_reset",
              $sformatf("the held drop was taken %0d cycles after the core reset ended",
                        last_transfer_edge - core_release_cycle));
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hC, "irq.enable_write_after_core_reset");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_first_transfer_after_core_reset");
        check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low after the drop that followed the core reset");
        expect_register(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h1, "counter.drop_count_after_core_reset");
        reg_write(REG_IRQ_ENABLE, 32'h8);
        clear_dropped();
      end

      // Transfers taken at the edge at which the core reset is first sampled low
      note("irq_drop: transfers at the first edge of a core reset");
      for (int kind = 0; kind < 6; kind++) begin
        int taken_before;
        int dropped_before_reset;
        taken_before = transfers_at_core_reset_edge;
        dropped_before_reset = drops_at_core_reset_edge;
        if (kind < 5)
          prepare_drop(kind);
        else begin
          send_transfer({8{random32()}}, 0, 0);
          send_transfer({8{random32()}}, 0, 0);
        end
        fork
          pulse_core_reset(8);
          if (kind < 5)
            finish_drop(kind);
          else
            send_transfer({8{random32()}}, 1, 0);
        join
        wait_cycles(8);
        check(transfers_at_core_reset_edge == taken_before + 1 &&
              drops_at_core_reset_edge == dropped_before_reset + (kind < 5 ? 1 : 0),
              "bench.transfer_at_core_reset_edge",
              $sformatf("no transfer of kind %0d at the first edge of the core reset", kind));
        read_dropped(dropped);
        if (kind < 5)
          check(dropped, "irq.dropped_by_transfer_at_core_reset_edge",
                $sformatf("drop kind %0d at the first reset edge did not set the cause", kind));
        else
          check(!dropped, "irq.no_cause_for_triangle_lost_in_core_reset",
                "a whole triangle taken at the first reset edge set the cause");
        expect_register(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "counter.drop_cleared_by_core_reset");
        if (dropped)
          clear_dropped();
      end

      // Drops offered around the core reset edge are all recorded
      note("irq_drop: drops around a core reset edge");
      for (int lead = -3; lead < 4; lead++) begin
        fork
          begin
            wait_cycles(lead > 0 ? lead : 0);
            pulse_core_reset(8);
          end
          begin
            wait_cycles(lead < 0 ? -lead : 0);
            send_drop(0);
          end
        join
        wait_cycles(4);
        read_dropped(dropped);
        check(dropped, "irq.dropped_around_core_reset_recorded",
              $sformatf("drop at core edge %0d, core reset from %0d to %0d, dropped not set", last_drop_edge,
                        core_release_cycle - 8, core_release_cycle));
        clear_dropped();
      end

      // A triangle cut by the core reset, with and without an abort after it
      note("irq_drop: triangles cut by a core reset");
      for (int beats = 1; beats <= 2; beats++)
        for (int abort_first = 0; abort_first < 2; abort_first++) begin
          triangle_t t;
          logic [767:0] word;
          t = small_triangle();
          word = t;
          for (int b = 0; b < beats; b++)
            send_transfer(word[256*b +: 256], 0, 0);
          wait_cycles(2);
          pulse_core_reset(8);
          wait_cycles(4);
          read_dropped(dropped);
          check(!dropped, "irq.dropped_not_set_by_cut_triangle",
                $sformatf("cause set by a triangle cut after %0d beats", beats));
          if (abort_first) begin
            send_abort();
            send_triangle(t);
          end else begin
            for (int b = beats; b < 3; b++)
              send_transfer(word[256*b +: 256], b == 2, 0);
          end
          wait_cycles(4);
          read_dropped(dropped);
          check(dropped == !abort_first, abort_first ? "irq.no_cause_after_abort_following_core_reset"
                                                     : "irq.dropped_by_rest_of_cut_triangle",
                $sformatf("dropped reads %b after the rest of a triangle cut after %0d beats", dropped, beats));
          wait_idle("irq_drop.drains");
          check_counters($sformatf("irq_drop cut after %0d beats", beats), 0);
          if (dropped)
            clear_dropped();
        end

      // Register reset alone with drops streaming
      note("irq_drop: register reset with drops streaming");
      clear_counters();
      send_drop(0);
      wait_cycles(4);
      check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low with dropped set and enabled");
      begin
        drop_stream_enable = 1;
        drop_stream_done = 0;
        fork
          begin
            while (drop_stream_enable) begin
              send_drop(random_range(0, 4));
              wait_cycles(random_range(0, 5));
            end
            drop_stream_done = 1;
          end
        join_none
        wait_cycles(10);
        pulse_register_reset(8, 1);
        fork
          begin
            logic [1:0] response;
            bit completed;
            cfg.read(REG_IRQ_STATUS, value, response, completed);
            note($sformatf("irq_drop: first IRQ_STATUS read after the register reset taken %0d register cycles late",
                           cfg.last_accept_delay));
            check(completed && response == RESP_OKAY && cfg.last_accept_delay <= READY_RISE_LIMIT / 2,
                  "reset.register_access_after_reset",
                  $sformatf("IRQ_STATUS read after the register reset answered %b after %0d register cycles",
                            response, cfg.last_accept_delay));
          end
          begin
            logic [1:0] response;
            bit completed;
            cfg.write(REG_IRQ_ENABLE, 32'h8, response, completed);
            note($sformatf("irq_drop: first IRQ_ENABLE write after the register reset taken %0d register cycles late",
                           (address_taken_edge - register_release_edge) / 2));
            check(completed && response == RESP_OKAY &&
                  address_taken_edge - register_release_edge <= READY_RISE_LIMIT, "reset.register_write_after_reset",
                  $sformatf("IRQ_ENABLE write after the register reset answered %b, address taken %0d cycles late",
                            response, address_taken_edge - register_release_edge));
          end
        join
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h8, "irq.enable_write_after_register_reset");
        wait_cycles(40);
        drop_stream_enable = 0;
        wait (drop_stream_done);
        wait_cycles(6);
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_after_register_reset_recorded");
        check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low after drops that followed the register reset");
      end
      wait_idle("irq_drop.drains");
      check_counters("irq_drop register reset");
      program_random_surfaces();

      // Drops swept across the edge that ends the register reset
      note("irq_drop: drops around the end of a register reset");
      for (int round = 0; round < 16; round++) begin
        string rule;
        @(posedge vif.reg_clk);
        fork
          pulse_register_reset(8, 1);
          begin
            wait_cycles(15 + round / 2);
            send_drop(round % 2);
          end
        join
        wait_cycles(4);
        read_dropped(dropped);
        if (last_drop_edge < register_release_edge) begin
          rule = "irq.dropped_before_register_release_not_recorded";
          if (last_drop_edge >= register_release_edge - 2)
            reached["drop before register release"]++;
        end else begin
          rule = "irq.dropped_after_register_release_recorded";
          if (last_drop_edge == register_release_edge)
            reached["drop at register release"]++;
        end
        check(dropped == (last_drop_edge >= register_release_edge), rule,
              $sformatf("drop at core edge %0d, register reset first sampled high at %0d, dropped reads %b",
                        last_drop_edge, register_release_edge, dropped));
        check(!vif.cfg_irq, "irq.dropped_pin_masked", "cfg_irq high with IRQ_ENABLE reset to 0");
        reg_write(REG_IRQ_STATUS, 32'h8);
      end

      // Check that every planned case was reached
      foreach (reached[name])
        check(reached[name] > 0, "bench.irq_drop_case_reached", $sformatf("no case with %s", name));
      foreach (reached[name])
        note($sformatf("irq_drop: %0d cases with %s", reached[name], name));
      wait_idle("irq_drop.drains");
      program_random_surfaces();
      check_counters("irq_drop end");
      cfg.skew_percent = 30;
      cfg.response_stall_percent = 20;
      other_causes_clear = 0;
    endtask

    function new(virtual raster_bench_if bench_vif);
      vif = bench_vif;
      model = new();
      l2 = new(bench_vif);
      cfg = new(bench_vif);
    endfunction

    // Seed one test from the run seed and its own name
    function longint test_seed(int seed, string name);
      return longint'(seed) * 1000 + longint'(name.len()) * 7 + longint'(name.getc(0));
    endfunction

    // Split a comma-separated list of test names
    function void split_names(string list, ref string names [$]);
      int start;
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list.getc(i) == ",") begin
          names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    function bit known_test(string name);
      case (name)
        "workload", "diagonal", "random", "functions", "hazard", "bin", "streamcmd", "throughput",
        "core_reset", "reg_reset", "framing", "irq_drop":
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // Return the bench's own records of past handshakes, edges and tallies to their values at time 0
    // Tallies such as consecutive_drop_pairs feed coverage checks, so a test must not inherit them from the one before.
    function void clear_records();
      accepted_log.delete();
      accepted_count = 0;
      settled_count = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      commands_started = 0;
      commands_ended = 0;
      other_causes_clear = 0;
      write_address = 0;
      write_data = 0;
      read_address = 0;
      address_taken_edge = -1;
      data_taken_edge = -1;
      read_taken_edge = -1;
      write_effect_edge = -1;
      read_effect_edge = -1;
      irq_rise_edge = -1;
      last_drop_edge = -1;
      last_transfer_edge = -1;
      consecutive_drop_pairs = 0;
      transfers_at_core_reset_edge = 0;
      drops_at_core_reset_edge = 0;
      l2.clear_statistics();
    endfunction

    // Follow the register reset in the register shadows, which all reset to 0
    function void clear_register_shadows();
      color_base = 0;
      color_pitch = 0;
      depth_base = 0;
      depth_pitch = 0;
      clear_color_value = 0;
      clear_depth_value = 0;
    endfunction

    // Bring the partition back to the start state between two tests of one run
    // Assert the resets after a core edge that is not a register edge, so that the first edge that samples them is a
    // register edge as at time 0. The next test then sees the same reset, clock phase and random numbers as in a run
    // of its own. The monitors and port models follow the resets, and the model keeps the tile buffer and the L2.
    task restart_bench(int seed);
      note($sformatf("restart: both resets before test %s", test_name));
      @(posedge vif.reg_clk);
      @(posedge vif.clk);
      watchdog_deadline = vif.cycle + watchdog_cycles;
      seed_random(test_seed(seed, test_name));
      clear_register_shadows();
      clear_records();
      start_bench();
    endtask

    // Run one test by name
    task run_test(string name);
      case (name)
        "workload":   test_workload();
        "diagonal":   test_diagonal();
        "random":     test_random();
        "functions":  test_functions();
        "hazard":     test_hazard();
        "bin":        test_bin();
        "streamcmd":  test_streamcmd();
        "throughput": test_throughput();
        "core_reset": test_core_reset();
        "reg_reset":  test_reg_reset();
        "framing":    test_framing();
        "irq_drop":   test_irq_drop();
        default:      check(0, "bench.known_test", $sformatf("no test named %s", name));
      endcase
    endtask

    // Choose and run the tests
    // A list such as +test=framing,irq_drop runs its tests in order, with both resets before each test after the first.
    task run();
      string names [$];
      int seed;
      int failures_before;
      bit all_known;
      seed = 1;
      void'($value$plusargs("test=%s", test_list));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      split_names(test_list, names);
      test_name = names[0];
      watchdog_deadline = watchdog_cycles;
      seed_random(test_seed(seed, test_name));
      fork
        l2.run();
        cfg.monitor();
        monitor();
      join_none
      start_bench();

      // Refuse the whole list if one name is unknown
      all_known = 1;
      foreach (names[i])
        if (!known_test(names[i])) begin
          check(0, "bench.known_test", $sformatf("no test named %s", names[i]));
          all_known = 0;
        end

      // Run the tests in order
      if (all_known)
        foreach (names[i]) begin
          if (i > 0) begin
            test_name = names[i];
            restart_bench(seed);
          end
          failures_before = failures;
          run_test(test_name);
          if (names.size() > 1)
            note($sformatf("test %s ended, %0d checks failed", test_name, failures - failures_before));
        end
      finish_bench();
    endtask

    // Watch the ports at every core edge
    task monitor();
      forever begin
        @(posedge vif.clk);
        observe_edge();
        observed_cycle = vif.cycle;
      end
    endtask

  endclass

  raster_bench bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

  // Stop a run that hangs
  always @(posedge bus.clk) begin
    if (bench != null && bus.cycle == bench.watchdog_deadline) begin
      check(0, "bench.watchdog", $sformatf("run still going after %0d cycles", bench.watchdog_deadline));
      bench.finish_bench();
    end
  end

endmodule
