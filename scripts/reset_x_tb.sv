// Control outputs after reset
`timescale 1ps/1ps
module reset_x_tb;

  localparam int CORE_PS = 1000;
  localparam int REGISTER_PS = 2000;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam logic [31:0] EXPECTED_ID = 32'h5241_000C;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;

  // Idle inputs: every valid low, every ready high, and every payload unknown while its valid is low
  logic         prim_valid = 0;
  logic [255:0] prim_data = 'x;
  logic         prim_last = 'x;
  logic         prim_abort = 'x;
  logic         l2_awready = 1;
  logic         l2_wready = 1;
  logic         l2_bvalid = 0;
  logic [1:0]   l2_bresp = 'x;
  logic         l2_arready = 1;
  logic         l2_rvalid = 0;
  logic [255:0] l2_rdata = 'x;
  logic [1:0]   l2_rresp = 'x;
  logic         l2_rlast = 'x;
  logic         cfg_awvalid = 0;
  logic [11:0]  cfg_awaddr = 'x;
  logic         cfg_wvalid = 0;
  logic [31:0]  cfg_wdata = 'x;
  logic         cfg_bready = 1;
  logic         cfg_arvalid = 0;
  logic [11:0]  cfg_araddr = 'x;
  logic         cfg_rready = 1;
  logic         scan_en = 0;
  logic [23:0]  scan_in = '0;

  wire          prim_ready;
  wire          l2_awvalid;
  wire [39:0]   l2_awaddr;
  wire [7:0]    l2_awlen;
  wire          l2_wvalid;
  wire [255:0]  l2_wdata;
  wire          l2_wlast;
  wire          l2_bready;
  wire          l2_arvalid;
  wire [39:0]   l2_araddr;
  wire [7:0]    l2_arlen;
  wire          l2_rready;
  wire          cfg_awready;
  wire          cfg_wready;
  wire          cfg_bvalid;
  wire [1:0]    cfg_bresp;
  wire          cfg_arready;
  wire          cfg_rvalid;
  wire [31:0]   cfg_rdata;
  wire [1:0]    cfg_rresp;
  wire          cfg_irq;
  wire [23:0]   scan_out;

  raster_partition dut (.*);

  // Clocks with aligned rising edges
  always #(CORE_PS / 2) clk = !clk;
  always #(REGISTER_PS / 2) reg_clk = !reg_clk;

  // Control outputs, checked at every falling core edge
  localparam int CONTROLS = 17;
  wire [CONTROLS-1:0] control = {
    prim_ready,
    l2_awvalid, l2_wvalid, l2_arvalid, l2_bready, l2_rready, l2_wlast,
    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid,
    cfg_bresp, cfg_rresp, cfg_irq
  };
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "prim_ready",
    "l2_awvalid", "l2_wvalid", "l2_arvalid", "l2_bready", "l2_rready", "l2_wlast",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid",
    "cfg_bresp[1]", "cfg_bresp[0]", "cfg_rresp[1]", "cfg_rresp[0]", "cfg_irq"
  };

  bit checking = 0;
  int cycle = 0;
  int core_reset_cycles = 0;
  int register_reset_cycles = 0;
  int known_from = -1;
  int checked_cycles = 0;
  int unknown_cycles = 0;

  always @(posedge clk) if (!rst_n) core_reset_cycles++;
  always @(posedge reg_clk) if (!reg_rst_n) register_reset_cycles++;

  always @(negedge clk) begin
    cycle++;
    if (known_from < 0 && !$isunknown(control)) known_from = cycle;
    if (known_from >= 0 && $isunknown(control)) known_from = -1;
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
            if ($isunknown(control[CONTROLS-1-bit_index]))
              $error("core cycle %0d: %s is %b", cycle, CONTROL_NAMES[bit_index], control[CONTROLS-1-bit_index]);
      end
    end
  end

  // Register responses, taken at the register clock's edges
  logic [1:0]  write_responses [$];
  logic [33:0] read_responses [$];

  always @(posedge reg_clk) begin
    if (cfg_bvalid === 1'b1 && cfg_bready) write_responses.push_back(cfg_bresp);
    if (cfg_rvalid === 1'b1 && cfg_rready) read_responses.push_back({cfg_rresp, cfg_rdata});
  end

  // Write one register and return its response
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge reg_clk);
    cfg_awvalid = 1;
    cfg_awaddr = address;
    cfg_wvalid = 1;
    cfg_wdata = data;
    fork
      begin
        do @(posedge reg_clk); while (cfg_awready !== 1'b1);
        @(negedge reg_clk);
        cfg_awvalid = 0;
        cfg_awaddr = 'x;
      end
      begin
        do @(posedge reg_clk); while (cfg_wready !== 1'b1);
        @(negedge reg_clk);
        cfg_wvalid = 0;
        cfg_wdata = 'x;
      end
    join
    wait (write_responses.size() > 0);
    response = write_responses.pop_front();
    $display("reset check: write 0x%03h = 0x%08h, response %b", address, data, response);
  endtask

  // Read one register and return its response and data
  task automatic read_register(input logic [11:0] address, output logic [1:0] response, output logic [31:0] data);
    @(negedge reg_clk);
    cfg_arvalid = 1;
    cfg_araddr = address;
    do @(posedge reg_clk); while (cfg_arready !== 1'b1);
    @(negedge reg_clk);
    cfg_arvalid = 0;
    cfg_araddr = 'x;
    wait (read_responses.size() > 0);
    {response, data} = read_responses.pop_front();
    $display("reset check: read 0x%03h = 0x%08h, response %b", address, data, response);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIMEOUT_CYCLES * CORE_PS);
    $error("reset check: FAIL, no end after %0d core cycles", TIMEOUT_CYCLES);
    $finish;
  end

  // Reset, then idle with a few register accesses
  int errors = 0;
  logic [1:0] response;
  logic [31:0] data;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $error("reset check: %s is 0x%08h, expected 0x%08h", what, seen, expected);
    end
  endtask

  initial begin
    $display("reset check: both resets low for %0d core cycles, then %0d idle cycles with register accesses",
             RESET_CYCLES, IDLE_CYCLES);

    // Hold both resets; the plusarg no_register_reset leaves reg_rst_n high throughout, which the
    // check must refuse
    if ($test$plusargs("no_register_reset")) reg_rst_n = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge reg_clk);
    rst_n = 1;
    reg_rst_n = 1;
    checking = 1;
    $display("reset check: rst_n held for %0d core cycles, reg_rst_n for %0d register cycles, control outputs known from core cycle %0d",
             core_reset_cycles, register_reset_cycles, known_from);

    // Wait out the command guard after rst_n rises
    repeat (24) @(posedge reg_clk);

    // Read the identification and an unmapped address
    read_register(12'h000, response, data);
    expect_equal("ID", data, EXPECTED_ID);
    expect_equal("ID response", response, 2'b00);
    read_register(12'h100, response, data);
    expect_equal("unmapped read response", response, 2'b10);

    // Set the clear value and the interrupt enable, and read them back
    write_register(12'h02C, 32'h00AB_CDEF, response);
    expect_equal("CLEAR_DEPTH write response", response, 2'b00);
    read_register(12'h02C, response, data);
    expect_equal("CLEAR_DEPTH", data, 32'h00AB_CDEF);
    write_register(12'h038, 32'h0000_0001, response);
    expect_equal("IRQ_ENABLE write response", response, 2'b00);

    // Clear both surfaces and wait for the interrupt
    write_register(12'h030, 32'h0000_0031, response);
    expect_equal("COMMAND write response", response, 2'b00);
    fork
      wait (cfg_irq === 1'b1);
      repeat (400) @(posedge clk);
    join_any
    disable fork;
    expect_equal("cfg_irq after the clear", 32'(cfg_irq), 32'd1);
    read_register(12'h034, response, data);
    expect_equal("STATUS after the clear", data, 32'd0);
    read_register(12'h03C, response, data);
    expect_equal("IRQ_STATUS after the clear", data, 32'd1);
    write_register(12'h03C, 32'h0000_0001, response);
    repeat (4) @(posedge reg_clk);
    expect_equal("cfg_irq after its clear", 32'(cfg_irq), 32'd0);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("reset check: %0d core cycles checked after reset, %0d with an unknown control output",
             checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && errors == 0 && checked_cycles > IDLE_CYCLES)
      $display("reset check: PASS, %0d control outputs known in every cycle after reset", CONTROLS);
    else
      $error("reset check: FAIL, %0d cycles with an unknown control output, %0d other errors", unknown_cycles, errors);
    $finish;
  end

endmodule
