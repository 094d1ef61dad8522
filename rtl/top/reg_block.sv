// Register block
module reg_block #(
  parameter int NUM_TILES = 12
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        rst_n_port,
  input  logic        core_rst_n_port,
  input  logic        scan_en,
  // AXI4-Lite slave
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,
  // command and parameters to the bin engine
  output logic        command_request,
  output logic [3:0]  command_value,
  output logic [31:0] color_base,
  output logic [31:0] depth_base,
  output logic [15:0] color_pitch,
  output logic [15:0] depth_pitch,
  output logic [31:0] clear_color,
  output logic [31:0] clear_depth,
  output logic        perf_clear,
  output logic        mark_ack,
  // core state
  input  logic        engine_active,
  input  logic        engine_error,
  input  logic        engine_mark,
  input  logic        drop_event,
  input  logic [31:0] triangles,
  input  logic [31:0] drop_count,
  input  logic [31:0] fragments,
  input  logic [31:0] quads,
  input  logic [31:0] write_span,
  input  logic [31:0] busy_cycles,
  input  logic [31:0] stall_cycles,
  input  logic [31:0] resolve_cycles
);

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_COLOR_BASE_LO = 10'h004;
  localparam logic [9:0] INDEX_COLOR_BASE_HI = 10'h005;
  localparam logic [9:0] INDEX_DEPTH_BASE_LO = 10'h006;
  localparam logic [9:0] INDEX_DEPTH_BASE_HI = 10'h007;
  localparam logic [9:0] INDEX_COLOR_PITCH = 10'h008;
  localparam logic [9:0] INDEX_DEPTH_PITCH = 10'h009;
  localparam logic [9:0] INDEX_CLEAR_COLOR = 10'h00A;
  localparam logic [9:0] INDEX_CLEAR_DEPTH = 10'h00B;
  localparam logic [9:0] INDEX_COMMAND = 10'h00C;
  localparam logic [9:0] INDEX_STATUS = 10'h00D;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h00E;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h00F;
  localparam logic [9:0] INDEX_PERF_CLEAR = 10'h010;
  localparam logic [9:0] INDEX_TRIANGLES = 10'h011;
  localparam logic [9:0] INDEX_DROP_COUNT = 10'h012;
  localparam logic [9:0] INDEX_FRAGMENTS = 10'h013;
  localparam logic [9:0] INDEX_QUADS = 10'h014;
  localparam logic [9:0] INDEX_WRITE_SPAN = 10'h015;
  localparam logic [9:0] INDEX_BUSY_CYCLES = 10'h016;
  localparam logic [9:0] INDEX_STALL_CYCLES = 10'h017;
  localparam logic [9:0] INDEX_RESOLVE_CYCLES = 10'h018;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h5241_0000 | 32'(NUM_TILES);
  localparam logic [3:0] CORE_RESET_WINDOW = 4'd8;

  // write channel
  logic        aw_held;
  logic        aw_held_next;
  logic [9:0]  aw_index;
  logic        w_held;
  logic        w_held_next;
  logic [31:0] w_data;
  logic        write_fire;
  logic        write_update;
  logic        bvalid_next;
  logic        write_error;
  logic        write_refused;
  logic        read_refused;
  logic        write_mapped;

  // read channel
  logic        ar_held;
  logic        ar_held_next;
  logic [9:0]  ar_index;
  logic        read_fire;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;

  // register writes
  logic        write_color_base_lo;
  logic        write_depth_base_lo;
  logic        write_clear_color;
  logic        write_clear_depth;
  logic [23:0] color_base_low;
  logic [7:0]  color_base_high;
  logic [23:0] depth_base_low;
  logic [7:0]  depth_base_high;
  logic        color_base_clk;
  logic        depth_base_clk;
  logic        clear_color_clk;
  logic        clear_depth_clk;

  // command handshake
  logic [3:0]  core_reset_count;
  logic        core_reset_recent;
  logic        active_seen;
  logic        active_prev;
  logic        error_seen;
  logic        mark_seen;
  logic        end_pending;
  logic        error_pending;
  logic        busy;
  logic        core_ready;
  logic        command_write;
  logic        command_accept;
  logic        end_event;
  logic        done_cause;
  logic        error_cause;
  logic        abort_cause;
  logic        drop_prev;
  logic        drop_cause;
  logic        status_error;
  logic        status_aborted;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_clear;

  // Hold the write address and data
  assign write_fire = aw_held & w_held & !cfg_bvalid & rst_n_port;

  always_comb begin
    aw_held_next = (cfg_awvalid & cfg_awready) | (aw_held & !write_fire);
    w_held_next = (cfg_wvalid & cfg_wready) | (w_held & !write_fire);
    bvalid_next = write_fire | (cfg_bvalid & !cfg_bready);
    if (!rst_n || !rst_n_port) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b0;
    end
  end

  // Hold the read address
  // A read is taken only once the previous response has gone, so that cfg_rready does not
  // reach the read data register.
  assign read_fire = ar_held & !cfg_rvalid & rst_n_port;

  always_comb begin
    ar_held_next = (cfg_arvalid & cfg_arready) | (ar_held & !read_fire);
    rvalid_next = read_fire | (cfg_rvalid & !cfg_rready);
    if (!rst_n || !rst_n_port) begin
      ar_held_next = 1'b0;
      rvalid_next = 1'b0;
    end
  end

  // Update the channel state
  // The handshake registers take the reset pin itself, so that the slave answers nothing in
  // every cycle after an edge with reg_rst_n low and accepts in the first cycle after it rises.
  always_ff @(posedge reg_clk) begin
    cfg_awready <= rst_n_port & !aw_held_next;
    cfg_wready <= rst_n_port & !w_held_next;
    cfg_arready <= rst_n_port & !ar_held_next;
    aw_held <= aw_held_next;
    w_held <= w_held_next;
    ar_held <= ar_held_next;
    cfg_bvalid <= bvalid_next;
    cfg_rvalid <= rvalid_next;
  end

  // Capture addresses and data
  always_ff @(posedge reg_clk) begin
    if (cfg_awvalid && cfg_awready) begin
      aw_index <= cfg_awaddr[11:2];
    end
    if (cfg_wvalid && cfg_wready) begin
      w_data <= cfg_wdata;
    end
    if (cfg_arvalid && cfg_arready) begin
      ar_index <= cfg_araddr[11:2];
    end
  end

  // Register the core state
  // These follow the core through a register reset; end_pending and error_pending keep a
  // command end seen during a register reset, so that it still sets done afterwards.
  always_ff @(posedge reg_clk) begin
    active_seen <= engine_active;
    active_prev <= active_seen;
    error_seen <= engine_error;
    mark_seen <= engine_mark;
    end_pending <= !mark_seen & !rst_n & (end_pending | end_event);
    error_pending <= !mark_seen & !rst_n & (error_pending | (end_event & error_seen));
  end

  // Time the core reset seen at the pin
  // The bin engine's marker of a core reset reaches this block about seven core cycles after
  // rst_n falls, so commands are refused from the pin until then; a command accepted in that
  // gap would be ended by a reset that came before it.
  always_ff @(posedge clk) begin
    if (!core_rst_n_port) begin
      core_reset_count <= CORE_RESET_WINDOW;
    end else if (core_reset_count != 4'd0) begin
      core_reset_count <= core_reset_count - 4'd1;
    end
  end

  assign core_reset_recent = core_reset_count != 4'd0;

  // Widen the drop event
  // The register clock sees every second core edge, so the one-cycle event is repeated a
  // cycle later. The copy has no reset: a reset that cleared it could lose the second half
  // of a drop that the counter has already counted, and it follows the event, which is low
  // in a core reset.
  always_ff @(posedge clk) begin
    drop_prev <= drop_event;
  end

  assign drop_cause = drop_event | drop_prev;

  // Decode the command handshake
  // engine_mark is set by a core reset and stays set until mark_ack answers it, and commands
  // are refused until mark_ack has fallen again, so that a core reset is never missed.
  assign busy = command_request | active_seen;
  assign core_ready = !mark_seen & !mark_ack & !core_reset_recent;
  assign command_write = write_fire & (aw_index == INDEX_COMMAND);
  assign command_accept = command_write & !busy & core_ready;
  assign end_event = active_prev & !active_seen & !mark_seen;
  assign done_cause = end_event | end_pending;
  assign error_cause = (end_event & error_seen) | error_pending;
  assign abort_cause = mark_seen & (command_request | active_prev | active_seen);

  // Decode the written register
  always_comb begin
    case (aw_index)
      INDEX_ID,
      INDEX_COLOR_BASE_LO,
      INDEX_COLOR_BASE_HI,
      INDEX_DEPTH_BASE_LO,
      INDEX_DEPTH_BASE_HI,
      INDEX_COLOR_PITCH,
      INDEX_DEPTH_PITCH,
      INDEX_CLEAR_COLOR,
      INDEX_CLEAR_DEPTH,
      INDEX_COMMAND,
      INDEX_STATUS,
      INDEX_IRQ_ENABLE,
      INDEX_IRQ_STATUS,
      INDEX_PERF_CLEAR,
      INDEX_TRIANGLES,
      INDEX_DROP_COUNT,
      INDEX_FRAGMENTS,
      INDEX_QUADS,
      INDEX_WRITE_SPAN,
      INDEX_BUSY_CYCLES,
      INDEX_STALL_CYCLES,
      INDEX_RESOLVE_CYCLES: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_error = !write_mapped | (command_write & !command_accept);

  // Gate the wide parameter registers
  // The gates take a held write without the reset pin, whose budget their early clock does not leave. A write
  // held in the cycle that reg_rst_n falls still loads, and the registered reset clears it before any read.
  assign write_update = aw_held & w_held & !cfg_bvalid;
  assign write_color_base_lo = write_update & (aw_index == INDEX_COLOR_BASE_LO);
  assign write_depth_base_lo = write_update & (aw_index == INDEX_DEPTH_BASE_LO);
  assign write_clear_color = write_update & (aw_index == INDEX_CLEAR_COLOR);
  assign write_clear_depth = write_update & (aw_index == INDEX_CLEAR_DEPTH);

  clock_gate u_color_base_gate (
    .clk         (reg_clk),
    .enable      (write_color_base_lo | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (color_base_clk)
  );

  clock_gate u_depth_base_gate (
    .clk         (reg_clk),
    .enable      (write_depth_base_lo | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (depth_base_clk)
  );

  clock_gate u_clear_color_gate (
    .clk         (reg_clk),
    .enable      (write_clear_color | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_color_clk)
  );

  clock_gate u_clear_depth_gate (
    .clk         (reg_clk),
    .enable      (write_clear_depth | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_depth_clk)
  );

  // Write the wide parameter registers
  always_ff @(posedge color_base_clk) begin
    color_base_low <= rst_n ? w_data[31:8] : 24'd0;
  end

  always_ff @(posedge depth_base_clk) begin
    depth_base_low <= rst_n ? w_data[31:8] : 24'd0;
  end

  always_ff @(posedge clear_color_clk) begin
    clear_color <= rst_n ? w_data : 32'd0;
  end

  always_ff @(posedge clear_depth_clk) begin
    clear_depth <= rst_n ? w_data : 32'd0;
  end

  assign color_base = {color_base_high, color_base_low};
  assign depth_base = {depth_base_high, depth_base_low};

  // Compute the interrupt registers
  // A cause set in the cycle of a write of 1 to it stays set.
  always_comb begin
    irq_clear = 4'd0;
    irq_enable_next = irq_enable;
    if (write_fire && aw_index == INDEX_IRQ_STATUS) begin
      irq_clear = w_data[3:0];
    end
    if (write_fire && aw_index == INDEX_IRQ_ENABLE) begin
      irq_enable_next = w_data[3:0];
    end
    irq_status_next = (irq_status & ~irq_clear) | {drop_cause, abort_cause, error_cause, done_cause};
    if (!rst_n) begin
      irq_enable_next = 4'd0;
      irq_status_next = 4'd0;
    end
  end

  // Write the control registers
  always_ff @(posedge reg_clk) begin
    irq_enable <= irq_enable_next;
    irq_status <= irq_status_next;
    cfg_irq <= |(irq_status_next & irq_enable_next);
    if (!rst_n) begin
      color_base_high <= 8'd0;
      depth_base_high <= 8'd0;
      color_pitch <= 16'd0;
      depth_pitch <= 16'd0;
      command_value <= 4'd0;
      command_request <= 1'b0;
      mark_ack <= 1'b0;
      perf_clear <= 1'b0;
      status_error <= 1'b0;
      status_aborted <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      if (write_fire && aw_index == INDEX_COLOR_BASE_HI) begin
        color_base_high <= w_data[7:0];
      end
      if (write_fire && aw_index == INDEX_DEPTH_BASE_HI) begin
        depth_base_high <= w_data[7:0];
      end
      if (write_fire && aw_index == INDEX_COLOR_PITCH) begin
        color_pitch <= w_data[23:8];
      end
      if (write_fire && aw_index == INDEX_DEPTH_PITCH) begin
        depth_pitch <= w_data[23:8];
      end
      if (command_accept) begin
        command_value <= {w_data[5:4], w_data[1:0]};
      end
      if (command_accept) begin
        command_request <= 1'b1;
      end else if (mark_seen || active_seen) begin
        command_request <= 1'b0;
      end
      mark_ack <= mark_seen;
      perf_clear <= write_fire & (aw_index == INDEX_PERF_CLEAR) & w_data[0];
      if (command_accept) begin
        status_error <= 1'b0;
      end else if (done_cause) begin
        status_error <= error_cause;
      end
      if (command_accept) begin
        status_aborted <= 1'b0;
      end else if (abort_cause) begin
        status_aborted <= 1'b1;
      end
      if (write_fire) begin
        write_refused <= write_error;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_mapped = 1'b1;
    case (ar_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_COLOR_BASE_LO: read_value = {color_base_low, 8'd0};
      INDEX_COLOR_BASE_HI: read_value = {24'd0, color_base_high};
      INDEX_DEPTH_BASE_LO: read_value = {depth_base_low, 8'd0};
      INDEX_DEPTH_BASE_HI: read_value = {24'd0, depth_base_high};
      INDEX_COLOR_PITCH: read_value = {8'd0, color_pitch, 8'd0};
      INDEX_DEPTH_PITCH: read_value = {8'd0, depth_pitch, 8'd0};
      INDEX_CLEAR_COLOR: read_value = clear_color;
      INDEX_CLEAR_DEPTH: read_value = clear_depth;
      INDEX_COMMAND: read_value = {26'd0, command_value[3:2], 2'd0, command_value[1:0]};
      INDEX_STATUS: read_value = {29'd0, status_aborted, status_error, busy};
      INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
      INDEX_PERF_CLEAR: read_value = 32'd0;
      INDEX_TRIANGLES: read_value = triangles;
      INDEX_DROP_COUNT: read_value = drop_count;
      INDEX_FRAGMENTS: read_value = fragments;
      INDEX_QUADS: read_value = quads;
      INDEX_WRITE_SPAN: read_value = write_span;
      INDEX_BUSY_CYCLES: read_value = busy_cycles;
      INDEX_STALL_CYCLES: read_value = stall_cycles;
      INDEX_RESOLVE_CYCLES: read_value = resolve_cycles;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Register the read response
  // The counters are core registers, so the value taken here is the one of the core edge
  // that coincides with this register clock edge.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
      read_refused <= 1'b0;
    end else if (read_fire) begin
      cfg_rdata <= read_value;
      read_refused <= !read_mapped;
    end
  end

  assign cfg_bresp = write_refused ? RESP_SLVERR : RESP_OKAY;
  assign cfg_rresp = read_refused ? RESP_SLVERR : RESP_OKAY;

endmodule
