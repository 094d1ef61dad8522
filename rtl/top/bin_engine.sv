// Bin engine
module bin_engine #(
  parameter int NUM_TILES = 12,
  parameter int NUM_GROUPS = NUM_TILES / 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_port,
  input  logic                      scan_en,
  // command from the register block
  input  logic                      command_request,
  input  logic [3:0]                command_value,
  input  logic [31:0]               color_base,
  input  logic [31:0]               depth_base,
  input  logic [15:0]               color_pitch,
  input  logic [15:0]               depth_pitch,
  input  logic [31:0]               clear_color,
  input  logic [31:0]               clear_depth,
  input  logic                      mark_ack,
  output logic                      engine_active,
  output logic                      engine_error,
  output logic                      engine_mark,
  // primitive input and tiles
  output logic                      hold_request,
  input  logic                      input_held,
  input  logic                      input_empty,
  input  logic [NUM_TILES-1:0]      tile_idle,
  output logic                      tiles_idle,
  // bus to the tile groups
  output logic                      bus_owner,
  output logic [NUM_GROUPS-1:0]     bus_group,
  output logic [3:0]                bus_wen,
  output logic [3:0]                bus_ren,
  output logic                      bus_clear,
  output logic [5:0]                bus_addr,
  output logic [255:0]              bus_data,
  input  logic [NUM_GROUPS-1:0]     return_valid,
  input  logic [256*NUM_GROUPS-1:0] return_data,
  // L2 master
  output logic                      l2_awvalid,
  input  logic                      l2_awready,
  output logic [39:0]               l2_awaddr,
  output logic [7:0]                l2_awlen,
  output logic                      l2_wvalid,
  input  logic                      l2_wready,
  output logic [255:0]              l2_wdata,
  output logic                      l2_wlast,
  input  logic                      l2_bvalid,
  output logic                      l2_bready,
  input  logic [1:0]                l2_bresp,
  output logic                      l2_arvalid,
  input  logic                      l2_arready,
  output logic [39:0]               l2_araddr,
  output logic [7:0]                l2_arlen,
  input  logic                      l2_rvalid,
  output logic                      l2_rready,
  input  logic [255:0]              l2_rdata,
  input  logic [1:0]                l2_rresp,
  // performance events
  output logic                      write_beat,
  output logic                      write_first
);

  // The walk's groups and words match the tiles' lattice and local addresses for twelve tiles only
  if (NUM_TILES != 12 || NUM_GROUPS != 3) begin : gen_tile_count_refused
    $error("bin_engine: NUM_TILES = %0d, NUM_GROUPS = %0d is refused; the raster tile serves 12 tiles in 3 groups only",
           NUM_TILES, NUM_GROUPS);
  end

  localparam int ROWS = 48;
  localparam int OUTSTANDING = 8;
  localparam int CREDITS = 5;
  localparam int FIFO_DEPTH = CREDITS - 1;
  localparam int GROUP_BITS = (NUM_GROUPS > 1) ? $clog2(NUM_GROUPS) : 1;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam logic [FIFO_BITS-1:0] FIFO_LAST = FIFO_BITS'(FIFO_DEPTH - 1);

  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd2;
  localparam logic [1:0] OP_RESOLVE = 2'd3;

  localparam logic [2:0] OWNER_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd2;
  localparam logic [2:0] RELEASE_CYCLES = 3'd4;
  localparam logic [2:0] ACTIVE_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT_INPUT,
    STATE_TAKE_BUFFER,
    STATE_RUN,
    STATE_DRAIN,
    STATE_RELEASE,
    STATE_FINISH
  } state_t;

  logic                  reset_n;
  state_t                state;
  logic [2:0]            timer;

  // arrival registers
  logic                  request_seen;
  logic                  ack_seen;
  logic                  held_stage;
  logic                  held_seen;
  logic                  empty_stage;
  logic                  empty_seen;
  logic [NUM_GROUPS-1:0] group_idle;

  // latched command
  logic                  param_clk;
  logic [1:0]            command_op;
  logic                  select_depth;
  logic                  select_color;
  logic [31:0]           color_base_q;
  logic [31:0]           depth_base_q;
  logic [15:0]           color_pitch_q;
  logic [15:0]           depth_pitch_q;
  logic [31:0]           clear_color_q;
  logic [31:0]           clear_depth_q;
  logic [6:0]            total_rows;

  // buffer walk
  logic                  walk_surface;
  logic [5:0]            walk_row;
  logic [6:0]            walk_index;
  logic [2:0]            walk_beat;
  logic                  walk_half;
  logic [GROUP_BITS-1:0] walk_group;
  logic [2:0]            walk_lattice;
  logic                  walk_done;
  logic                  next_surface;
  logic [5:0]            next_row;
  logic [6:0]            next_index;
  logic                  next_half;
  logic [GROUP_BITS-1:0] next_group;
  logic [2:0]            next_lattice;
  logic                  next_done;
  logic [5:0]            clear_address;

  // L2 address walk
  logic                  address_surface;
  logic [5:0]            address_row;
  logic [31:0]           address_value;
  logic [6:0]            address_rows;
  logic [6:0]            responses;
  logic [31:0]           request_address;

  // write data
  logic [2:0]            credit_count;
  logic [2:0]            fifo_count;
  logic [FIFO_BITS-1:0] fifo_read;
  logic [FIFO_BITS-1:0] fifo_write;
  logic [255:0]          fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [2:0]            write_index;
  logic                  write_started;
  logic                  write_clk;
  logic                  bus_data_clk;

  // decoded conditions
  logic                  take;
  logic                  command_empty;
  logic                  input_drained;
  logic                  run_clear;
  logic                  run_load;
  logic                  run_resolve;
  logic                  is_clear;
  logic                  is_load;
  logic                  is_resolve;
  logic                  read_window_ok;
  logic                  read_ready;
  logic                  read_issue;
  logic                  read_beat;
  logic                  load_write;
  logic                  walk_step;
  logic                  address_window_ok;
  logic                  address_more;
  logic                  aw_load;
  logic                  ar_load;
  logic                  address_step;
  logic                  write_response;
  logic                  response_step;
  logic                  response_error;
  logic                  run_done;
  logic                  start_walk;
  logic                  write_pop;
  logic                  write_free;
  logic                  fifo_has;
  logic                  take_fifo;
  logic                  take_arrival;
  logic                  fifo_push;
  logic                  write_load;
  logic                  arrival_valid;
  logic [255:0]          arrival_data;
  logic [3:0]            walk_sram;
  logic [NUM_GROUPS-1:0] walk_group_select;
  logic [15:0]           address_pitch;
  logic                  bus_data_load;

  reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Register arriving levels
  // The primitive input's levels take two registers, as the tile idle levels do, so that
  // the drained check never sees a beat between the input and tile 0 as absent.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      ack_seen <= 1'b0;
      held_stage <= 1'b0;
      held_seen <= 1'b0;
      empty_stage <= 1'b0;
      empty_seen <= 1'b0;
      group_idle <= '1;
      tiles_idle <= 1'b1;
    end else begin
      request_seen <= command_request;
      ack_seen <= mark_ack;
      held_stage <= input_held;
      held_seen <= held_stage;
      empty_stage <= input_empty;
      empty_seen <= empty_stage;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_idle[g] <= &tile_idle[4*g +: 4];
      end
      tiles_idle <= &group_idle;
    end
  end

  // Decode the command state
  assign take = (state == STATE_IDLE) & request_seen & !engine_mark;
  assign command_empty = (command_value[1:0] == 2'd0) | (command_value[3:2] == 2'd0);
  assign input_drained = held_seen & empty_seen & tiles_idle;
  assign is_clear = command_op == OP_CLEAR;
  assign is_load = command_op == OP_LOAD;
  assign is_resolve = command_op == OP_RESOLVE;
  assign start_walk = (state == STATE_WAIT_INPUT) & input_drained;

  // Latch the parameters at the start
  clock_gate u_param_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    command_op <= command_value[1:0];
    select_depth <= command_value[2];
    select_color <= command_value[3];
    color_base_q <= color_base;
    depth_base_q <= depth_base;
    color_pitch_q <= color_pitch;
    depth_pitch_q <= depth_pitch;
    clear_color_q <= clear_color;
    clear_depth_q <= clear_depth;
  end

  assign total_rows = (select_depth & select_color) ? 7'(2 * ROWS) : 7'(ROWS);

  // Decode the buffer reads of a resolve
  // A row's reads start only while fewer than eight write bursts wait for their response, and
  // every read holds a credit for its slot in the write data FIFO until its beat leaves.
  // l2_wready arrives late, so it only selects between two decisions made from registers.
  assign write_pop = l2_wvalid & l2_wready;
  assign read_window_ok = (walk_beat != 3'd0) | ((walk_index - responses) < 7'(OUTSTANDING));
  assign read_ready = run_resolve & !walk_done & read_window_ok;
  assign read_issue = read_ready & ((credit_count != 3'(CREDITS)) | write_pop);

  // Decode the buffer writes of a load
  assign read_beat = l2_rvalid & l2_rready;
  assign load_write = run_load & read_beat;
  assign walk_step = read_issue | load_write;
  assign walk_sram = 4'b0001 << {walk_surface, walk_half};

  always_comb begin
    walk_group_select = '0;
    walk_group_select[walk_group] = 1'b1;
  end

  // Decode the L2 address channels
  assign address_more = address_rows != total_rows;
  assign address_window_ok = (address_rows - responses) < 7'(OUTSTANDING);
  assign aw_load = run_resolve & (!l2_awvalid | l2_awready) & address_more & address_window_ok;
  assign ar_load = run_load & (!l2_arvalid | l2_arready) & address_more & address_window_ok;
  assign address_step = aw_load | ar_load;
  assign address_pitch = address_surface ? color_pitch_q : depth_pitch_q;

  // Decode the responses
  assign write_response = l2_bvalid & l2_bready;
  assign response_step = (run_resolve & write_response) | (load_write & (walk_beat == 3'd7));
  assign response_error = (run_resolve & write_response & l2_bresp[1]) | (load_write & l2_rresp[1]);
  assign run_done = is_clear ? (clear_address == 6'd63) : (responses == total_rows);

  // Run the command sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      timer <= 3'd0;
      engine_active <= 1'b0;
      engine_error <= 1'b0;
      engine_mark <= 1'b1;
      hold_request <= 1'b0;
      bus_owner <= 1'b0;
      run_clear <= 1'b0;
      run_load <= 1'b0;
      run_resolve <= 1'b0;
    end else begin
      if (ack_seen) begin
        engine_mark <= 1'b0;
      end
      if (response_error) begin
        engine_error <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (take) begin
            engine_active <= 1'b1;
            engine_error <= 1'b0;
            timer <= ACTIVE_CYCLES;
            if (command_empty) begin
              state <= STATE_FINISH;
            end else begin
              hold_request <= 1'b1;
              state <= STATE_WAIT_INPUT;
            end
          end
        end
        STATE_WAIT_INPUT: begin
          if (input_drained) begin
            bus_owner <= 1'b1;
            timer <= OWNER_CYCLES;
            state <= STATE_TAKE_BUFFER;
          end
        end
        STATE_TAKE_BUFFER: begin
          if (timer == 3'd0) begin
            run_clear <= is_clear;
            run_load <= is_load;
            run_resolve <= is_resolve;
            state <= STATE_RUN;
          end else begin
            timer <= timer - 3'd1;
          end
        end
        STATE_RUN: begin
          if (run_done) begin
            run_clear <= 1'b0;
            run_load <= 1'b0;
            run_resolve <= 1'b0;
            timer <= DRAIN_CYCLES;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (timer == 3'd0) begin
            bus_owner <= 1'b0;
            timer <= RELEASE_CYCLES;
            state <= STATE_RELEASE;
          end else begin
            timer <= timer - 3'd1;
          end
        end
        STATE_RELEASE: begin
          if (timer == 3'd0) begin
            hold_request <= 1'b0;
            state <= STATE_FINISH;
          end else begin
            timer <= timer - 3'd1;
          end
        end
        STATE_FINISH: begin
          if (timer != 3'd0) begin
            timer <= timer - 3'd1;
          end else if (!request_seen) begin
            engine_active <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Count bursts and credits
  always_ff @(posedge clk) begin
    if (!reset_n || take) begin
      address_rows <= 7'd0;
      responses <= 7'd0;
      credit_count <= 3'd0;
      clear_address <= 6'd0;
    end else begin
      if (address_step) begin
        address_rows <= address_rows + 7'd1;
      end
      if (response_step) begin
        responses <= responses + 7'd1;
      end
      credit_count <= credit_count + 3'(read_issue) - 3'(write_pop);
      if (run_clear) begin
        clear_address <= clear_address + 6'd1;
      end
    end
  end

  // Step the buffer walk
  // Row y goes to group (y / 2) mod NUM_GROUPS, the upper SRAM when y is even, and word
  // (y / 2 / NUM_GROUPS) * 8 + beat. The next position is computed ahead of the step, which
  // arrives late from the L2 ports.
  always_comb begin
    next_surface = walk_surface;
    next_row = walk_row;
    next_index = walk_index;
    next_half = walk_half;
    next_group = walk_group;
    next_lattice = walk_lattice;
    next_done = walk_done;
    if (walk_beat == 3'd7) begin
      next_index = walk_index + 7'd1;
      if (walk_row == 6'(ROWS - 1)) begin
        next_surface = 1'b1;
        next_row = 6'd0;
        next_half = 1'b0;
        next_group = '0;
        next_lattice = 3'd0;
        next_done = walk_surface | !select_color;
      end else begin
        next_row = walk_row + 6'd1;
        next_half = !walk_half;
        if (walk_half && walk_group == GROUP_BITS'(NUM_GROUPS - 1)) begin
          next_group = '0;
          next_lattice = walk_lattice + 3'd1;
        end else if (walk_half) begin
          next_group = walk_group + 1'b1;
        end
      end
    end
  end

  // Walk the buffer rows
  always_ff @(posedge clk) begin
    if (start_walk) begin
      walk_surface <= !select_depth;
      walk_row <= 6'd0;
      walk_index <= 7'd0;
      walk_beat <= 3'd0;
      walk_half <= 1'b0;
      walk_group <= '0;
      walk_lattice <= 3'd0;
      walk_done <= 1'b0;
    end else if (walk_step) begin
      walk_surface <= next_surface;
      walk_row <= next_row;
      walk_index <= next_index;
      walk_beat <= walk_beat + 3'd1;
      walk_half <= next_half;
      walk_group <= next_group;
      walk_lattice <= next_lattice;
      walk_done <= next_done;
    end
  end

  // Drive the bus enables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_group <= '0;
      bus_wen <= 4'd0;
      bus_ren <= 4'd0;
    end else if (run_clear) begin
      bus_group <= '1;
      bus_wen <= {select_color, select_color, select_depth, select_depth};
      bus_ren <= 4'd0;
    end else if (read_issue) begin
      bus_group <= walk_group_select;
      bus_wen <= 4'd0;
      bus_ren <= walk_sram;
    end else if (load_write) begin
      bus_group <= walk_group_select;
      bus_wen <= walk_sram;
      bus_ren <= 4'd0;
    end else begin
      bus_group <= '0;
      bus_wen <= 4'd0;
      bus_ren <= 4'd0;
    end
  end

  // Drive the bus address
  always_ff @(posedge clk) begin
    bus_clear <= run_clear;
    bus_addr <= run_clear ? clear_address : {walk_lattice, walk_beat};
  end

  // Load the bus data
  // The clear pattern is loaded once, when the buffer is taken; load data is each R beat.
  assign bus_data_load = (start_walk & is_clear) | load_write;

  clock_gate u_bus_data_gate (
    .clk         (clk),
    .enable      (bus_data_load),
    .test_enable (scan_en),
    .gated_clk   (bus_data_clk)
  );

  always_ff @(posedge bus_data_clk) begin
    bus_data <= is_clear ? {4{clear_color_q, clear_depth_q}} : l2_rdata;
  end

  // Walk the L2 rows
  always_ff @(posedge clk) begin
    if (start_walk) begin
      address_surface <= !select_depth;
      address_row <= 6'd0;
      address_value <= select_depth ? depth_base_q : color_base_q;
    end else if (address_step) begin
      if (address_row == 6'(ROWS - 1)) begin
        address_surface <= 1'b1;
        address_row <= 6'd0;
        address_value <= color_base_q;
      end else begin
        address_row <= address_row + 6'd1;
        address_value <= address_value + {16'd0, address_pitch};
      end
    end
  end

  // Drive the address channels
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_awvalid <= 1'b0;
      l2_arvalid <= 1'b0;
      request_address <= 32'd0;
    end else begin
      if (aw_load) begin
        l2_awvalid <= 1'b1;
      end else if (l2_awready) begin
        l2_awvalid <= 1'b0;
      end
      if (ar_load) begin
        l2_arvalid <= 1'b1;
      end else if (l2_arready) begin
        l2_arvalid <= 1'b0;
      end
      if (address_step) begin
        request_address <= address_value;
      end
    end
    if (!rst_n_port) begin
      l2_awvalid <= 1'b0;
      l2_arvalid <= 1'b0;
    end
  end

  assign l2_awaddr = {request_address, 8'd0};
  assign l2_araddr = {request_address, 8'd0};
  assign l2_awlen = 8'd7;
  assign l2_arlen = 8'd7;

  // Hold the response channels ready
  // The port handshake registers also take the reset pin itself, so that they fall in the
  // first cycle of a core reset; no handshake completes until the engine's own reset follows.
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n_port) begin
      l2_bready <= 1'b0;
      l2_rready <= 1'b0;
    end else begin
      l2_bready <= 1'b1;
      l2_rready <= 1'b1;
    end
  end

  // Merge the group returns
  always_comb begin
    arrival_data = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      arrival_data = arrival_data | (return_data[256*g +: 256] & {256{return_valid[g]}});
    end
  end

  assign arrival_valid = |return_valid;

  // Steer arriving beats to the write register or the FIFO
  assign write_free = !l2_wvalid | write_pop;
  assign fifo_has = fifo_count != 3'd0;
  assign take_fifo = write_free & fifo_has;
  assign take_arrival = write_free & !fifo_has & arrival_valid;
  assign fifo_push = arrival_valid & !take_arrival;
  assign write_load = take_fifo | take_arrival;

  // Track the FIFO and the write channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= 3'd0;
      fifo_read <= '0;
      fifo_write <= '0;
      l2_wvalid <= 1'b0;
      l2_wlast <= 1'b0;
      write_index <= 3'd0;
      write_started <= 1'b0;
      write_beat <= 1'b0;
      write_first <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(take_fifo);
      if (fifo_push) begin
        fifo_write <= (fifo_write == FIFO_LAST) ? '0 : fifo_write + 1'b1;
      end
      if (take_fifo) begin
        fifo_read <= (fifo_read == FIFO_LAST) ? '0 : fifo_read + 1'b1;
      end
      if (write_load) begin
        l2_wvalid <= 1'b1;
        l2_wlast <= write_index == 3'd7;
        write_index <= write_index + 3'd1;
      end else if (write_pop) begin
        l2_wvalid <= 1'b0;
      end
      if (take) begin
        write_started <= 1'b0;
      end else if (write_pop) begin
        write_started <= 1'b1;
      end
      write_beat <= write_pop;
      write_first <= write_pop & !write_started;
    end
    if (!rst_n_port) begin
      l2_wvalid <= 1'b0;
    end
  end

  // Store FIFO entries
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_fifo
    logic [255:0] entry;

    clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == FIFO_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      entry <= arrival_data;
    end

    assign fifo_data[i] = entry;
  end

  // Load the write data register
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    l2_wdata <= fifo_has ? fifo_data[fifo_read] : arrival_data;
  end

endmodule
