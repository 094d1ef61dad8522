// Scan shift bench
`timescale 1ps/1ps
module scan_shift_tb;
  `include "chains.svh"

  localparam int SHIFT_PS = 10000;
  localparam int CORE_PS = 1000;
  localparam int REGISTER_PS = 2000;
  localparam int PATTERN_BITS = 256;

  logic              clk = 0;
  logic              reg_clk = 0;
  logic              rst_n = 0;
  logic              reg_rst_n = 0;
  logic              scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int core_period = SHIFT_PS;
  int register_period = SHIFT_PS;

  // Design under test, with every other input left floating
  if (DESIGN == "raster_tile") begin : level
    raster_tile dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : level
    raster_partition dut (
      .clk       (clk),
      .reg_clk   (reg_clk),
      .rst_n     (rst_n),
      .reg_rst_n (reg_rst_n),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // Clocks with aligned rising edges
  // A new period takes effect at the next rising edge, so the bench changes it in a low phase.
  always begin
    clk = 1;
    #(core_period / 2);
    clk = 0;
    #(core_period - core_period / 2);
  end

  always begin
    reg_clk = 1;
    #(register_period / 2);
    reg_clk = 0;
    #(register_period - register_period / 2);
  end

  // Scan enable timing
  // The flow times scan_en as a five-cycle path at the core clock, which holds only if scan_en changes
  // while both clocks run at the shift period and until their next edges.
  int core_rise = -1;
  int register_rise = -1;
  int core_seen = 0;
  int register_seen = 0;
  bit core_after_change = 0;
  bit register_after_change = 0;
  int scan_en_changes = 0;
  int timing_errors = 0;

  always @(posedge clk) begin
    core_seen = (core_rise < 0) ? 0 : int'($time) - core_rise;
    core_rise = int'($time);
    if (core_after_change) begin
      assert (core_seen == SHIFT_PS)
      else begin
        timing_errors++;
        $error("clk edge %0d ps after the last came before scan_en had settled", core_seen);
      end
      core_after_change = 0;
    end
  end

  always @(posedge reg_clk) begin
    register_seen = (register_rise < 0) ? 0 : int'($time) - register_rise;
    register_rise = int'($time);
    if (register_after_change) begin
      assert (register_seen == SHIFT_PS)
      else begin
        timing_errors++;
        $error("reg_clk edge %0d ps after the last came before scan_en had settled", register_seen);
      end
      register_after_change = 0;
    end
  end

  // Skip the initial value at time 0, which is no change
  always @(scan_en) if ($time > 0) begin
    scan_en_changes++;
    assert (core_seen == SHIFT_PS && register_seen == SHIFT_PS
            && int'($time) - core_rise < SHIFT_PS && int'($time) - register_rise < SHIFT_PS)
    else begin
      timing_errors++;
      $error("scan_en changed to %b at %0t ps with clk at %0d ps and reg_clk at %0d ps, not both at the shift period",
             scan_en, $time, core_seen, register_seen);
    end
    core_after_change = 1;
    register_after_change = 1;
  end

  // Shift and check
  logic [CHAINS-1:0] sent [];
  int longest;
  int errors = 0;
  int checked [CHAINS];
  bit at_speed_change;

  initial begin
    at_speed_change = $test$plusargs("scan_en_at_speed");
    longest = 0;
    foreach (CHAIN_FLOPS[chain]) longest = (CHAIN_FLOPS[chain] > longest) ? CHAIN_FLOPS[chain] : longest;
    sent = new[longest + PATTERN_BITS + 1];
    $display("scan shift: %s, %0d chains, longest %0d flops, %0d pattern bits, shift period %0d ps",
             DESIGN, CHAINS, longest, PATTERN_BITS, SHIFT_PS);

    // Enable the chains while the clocks run at the shift period
    repeat (3) @(posedge clk);
    #(SHIFT_PS * 3 / 4);
    scan_en = 1;

    // Send random bits, each captured at the next edge; after edge s, chain c shows the bit sent
    // for edge s - length + 1, inverted once for each inverter and flop on the way
    for (int step = 1; step <= longest + PATTERN_BITS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) sent[step][chain] = 1'($urandom);
      scan_in = sent[step];
      @(posedge clk);
      #(SHIFT_PS * 3 / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = step - CHAIN_FLOPS[chain] + 1;
        if (first < 1 || first > PATTERN_BITS) continue;
        expected = sent[first][chain] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("scan shift: MISMATCH chain %0d, step %0d: scan_out %b, expected %b (bit %0d)",
                      chain, step, scan_out[chain], expected, first);
        end
      end
      if (step % 1000 == 0) $display("scan shift: step %0d of %0d, %0d mismatches", step, longest + PATTERN_BITS, errors);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %2d, %5d flops, %s, %0d bits checked", chain, CHAIN_FLOPS[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain]);

    // Capture at speed: scan_en falls at the shift period, the clocks run two register cycles at speed,
    // return to the shift period, and scan_en rises again. The plusarg scan_en_at_speed instead lowers
    // scan_en once the clocks already run at speed, which the timing check must refuse.
    if (at_speed_change) begin
      #(SHIFT_PS / 20);
      core_period = CORE_PS;
      register_period = REGISTER_PS;
      repeat (2) @(posedge reg_clk);
      #(CORE_PS / 4);
      scan_en = 0;
    end else begin
      scan_en = 0;
      @(posedge clk);
      #(SHIFT_PS * 3 / 4);
      core_period = CORE_PS;
      register_period = REGISTER_PS;
      @(posedge reg_clk);
    end
    repeat (2) @(posedge reg_clk);
    #(REGISTER_PS * 9 / 10);
    core_period = SHIFT_PS;
    register_period = SHIFT_PS;
    repeat (3) @(posedge clk);
    #(SHIFT_PS * 3 / 4);
    scan_en = 1;
    repeat (3) @(posedge clk);

    $display("scan shift: scan_en changed %0d times, each checked against both clocks", scan_en_changes);
    if (errors == 0 && timing_errors == 0 && scan_en_changes == 3)
      $display("scan shift: PASS, %0d chains of %s", CHAINS, DESIGN);
    else
      $error("scan shift: FAIL, %0d mismatches, %0d scan_en timing errors, %0d scan_en changes seen of 3",
             errors, timing_errors, scan_en_changes);
    $finish;
  end

endmodule
