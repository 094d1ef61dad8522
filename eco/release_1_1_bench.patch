diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -4,6 +4,7 @@
   int unsigned failures = 0;
   longint unsigned evaluations = 0;
   int rule_evaluations [string];
+  int rule_failures [string];
 
   // Record one named check
   function automatic void check(bit ok, string rule, string detail);
@@ -14,6 +15,10 @@
       rule_evaluations[rule] = 1;
     if (!ok) begin
       failures++;
+      if (rule_failures.exists(rule))
+        rule_failures[rule]++;
+      else
+        rule_failures[rule] = 1;
       if (failures <= 30)
         $display("BENCH FAIL %s: %s", rule, detail);
     end
diff -ruN a/tb/raster_partition_tb.sv b/tb/raster_partition_tb.sv
--- a/tb/raster_partition_tb.sv
+++ b/tb/raster_partition_tb.sv
@@ -132,8 +132,10 @@
 
     raster_model model;
     string test_name = "workload";
+    string test_list = "workload";
     int num_tiles = 12;
     longint watchdog_cycles = 40000;
+    longint watchdog_deadline = 40000;
 
     // Port bookkeeping
     int           beats_in_triangle = 0;
@@ -197,6 +199,51 @@
     int          stream_pause_beats = 0;
     int          stream_pause_cycles = 0;
 
+    // Drop stream control
+    // These are members and not locals of the test, because a process forked with join_none must see the
+    // test's later writes, and some simulators hand such a process a copy of the locals.
+    bit          drop_stream_enable = 0;
+    bit          drop_stream_done = 0;
+
+    // Dropped-cause model
+    // The model settles each register edge one register cycle late. A write takes effect at the edge at
+    // which cfg_bvalid rises, and the bench sees that rise only at the next register edge.
+    bit          register_model_known = 0;
+    bit          dropped_value = 0;
+    bit          dropped_before = 0;
+    logic [3:0]  enable_value = 0;
+    logic [3:0]  enable_before = 0;
+    bit          other_causes_clear = 0;
+    longint      pending_drops [$];
+    int          register_edge_parity = 1;
+
+    // Register-edge samples one and two register cycles back
+    bit          sample_reg_rst_n = 0;
+    bit          sample_reg_rst_n_before = 0;
+    bit          sample_bvalid = 0;
+    bit          sample_bready = 0;
+    bit          sample_rvalid = 0;
+    bit          sample_rready = 0;
+    bit          sample_irq = 0;
+
+    // Register handshakes and the edges that the tests measure
+    logic [11:0] write_address = 0;
+    logic [31:0] write_data = 0;
+    longint      address_taken_edge = -1;
+    longint      data_taken_edge = -1;
+    logic [11:0] read_address = 0;
+    longint      read_taken_edge = -1;
+    longint      write_effect_edge = -1;
+    longint      read_effect_edge = -1;
+    longint      irq_rise_edge = -1;
+    longint      register_release_edge = -1;
+    longint      last_drop_edge = -1;
+    longint      last_transfer_edge = -1;
+    int          consecutive_drop_pairs = 0;
+    int          transfers_at_core_reset_edge = 0;
+    longint      observed_cycle = -1;
+    int          drops_at_core_reset_edge = 0;
+
     // Print a progress line
     string last_note = "";
 
@@ -291,6 +338,123 @@
       command_state = COMMAND_IDLE;
     endfunction
 
+    // Settle the register edge one register cycle back and check cfg_irq and any read that it answered
+    function void observe_register_edge();
+      longint settled;
+      bit response_rose;
+      bit read_rose;
+      bit set;
+      bit clear;
+      settled = vif.cycle - 2;
+      register_edge_parity = int'(vif.cycle % 2);
+      response_rose = vif.cfg_bvalid && (!sample_bvalid || sample_bready);
+      read_rose = vif.cfg_rvalid && (!sample_rvalid || sample_rready);
+      dropped_before = dropped_value;
+      enable_before = enable_value;
+
+      // Apply the register reset, which records no drop accepted before the edge that leaves it
+      // The reset is registered once at the boundary, so the registers take their reset values at the second
+      // register edge at which reg_rst_n is sampled low and hold them to the edge at which it is first sampled
+      // high. The first edge sampled low is an ordinary register edge, except that the slave answers nothing.
+      // Start the model at the end of the first reset, because the flops are unknown until then.
+      if (!sample_reg_rst_n_before) begin
+        if (sample_reg_rst_n && settled > 0)
+          register_model_known = 1;
+        dropped_value = 0;
+        enable_value = 0;
+        while (pending_drops.size() > 0 && pending_drops[0] < settled)
+          void'(pending_drops.pop_front());
+      end else begin
+
+        // Take the drops accepted since the register edge before
+        set = 0;
+        while (pending_drops.size() > 0 && pending_drops[0] < settled) begin
+          void'(pending_drops.pop_front());
+          set = 1;
+        end
+
+        // Apply the write whose response rose at the settled edge
+        clear = 0;
+        if (response_rose) begin
+          write_effect_edge = settled;
+          if (write_address[11:2] == REG_IRQ_STATUS[11:2])
+            clear = write_data[3];
+          if (write_address[11:2] == REG_IRQ_ENABLE[11:2])
+            enable_value = write_data[3:0];
+        end
+        dropped_value = (dropped_value && !clear) || set;
+      end
+
+      // Compare the pin, which follows the settled edge and falls at the second edge of a register reset
+      // After the first edge of a register reset the pin may hold the value that an ordinary edge gives or be low
+      // already, since the specification leaves that edge free; from the second edge to the end it is low.
+      if (register_model_known && (enable_value[2:0] == 0 || other_causes_clear)) begin
+        if (!sample_reg_rst_n && sample_reg_rst_n_before)
+          check(vif.cfg_irq === 1'b0 || vif.cfg_irq === (dropped_value && enable_value[3]),
+                "reset.register_irq_first_edge",
+                $sformatf("cfg_irq %b after register edge %0d, the first of a register reset, expected 0 or %b",
+                          vif.cfg_irq, settled, dropped_value && enable_value[3]));
+        else
+          check(vif.cfg_irq === (dropped_value && enable_value[3]),
+                (!sample_reg_rst_n && !sample_reg_rst_n_before) ? "reset.register_irq_low_from_second_edge"
+                                                                : "irq.dropped_pin_model",
+                $sformatf("cfg_irq %b after register edge %0d, expected %b (dropped %b, IRQ_ENABLE %h)", vif.cfg_irq,
+                          settled, dropped_value && enable_value[3], dropped_value, enable_value));
+      end
+      if (vif.cfg_irq === 1'b1 && sample_irq !== 1'b1)
+        irq_rise_edge = settled;
+
+      // Compare a read of IRQ_STATUS or IRQ_ENABLE with the values held just before its edge
+      // The order of a read and a write of one register taken in the same cycle is free, so skip that read.
+      if (read_rose) begin
+        read_effect_edge = settled;
+        if (register_model_known &&
+            !(read_address[11:2] == write_address[11:2] &&
+              (read_taken_edge == address_taken_edge || read_taken_edge == data_taken_edge))) begin
+          if (read_address[11:2] == REG_IRQ_STATUS[11:2]) begin
+            check(vif.cfg_rdata[31:4] == 0, "reg.irq_upper_bits_read_zero",
+                  $sformatf("IRQ_STATUS reads %h at register edge %0d", vif.cfg_rdata, settled));
+            check(vif.cfg_rdata[3] === dropped_before, "irq.dropped_read_model",
+                  $sformatf("IRQ_STATUS reads %h at register edge %0d, expected dropped %b", vif.cfg_rdata, settled,
+                            dropped_before));
+            if (other_causes_clear)
+              check(vif.cfg_rdata[2:0] == 0, "irq.other_causes_clear",
+                    $sformatf("IRQ_STATUS reads %h in a test without commands", vif.cfg_rdata));
+          end
+          if (read_address[11:2] == REG_IRQ_ENABLE[11:2]) begin
+            check(vif.cfg_rdata[31:4] == 0, "reg.irq_upper_bits_read_zero",
+                  $sformatf("IRQ_ENABLE reads %h at register edge %0d", vif.cfg_rdata, settled));
+            check(vif.cfg_rdata[3:0] === enable_before, "irq.enable_read_model",
+                  $sformatf("IRQ_ENABLE reads %h at register edge %0d, expected %h", vif.cfg_rdata, settled,
+                            enable_before));
+          end
+        end
+      end
+
+      // Record this edge's handshakes and samples
+      if (vif.cfg_awvalid && vif.cfg_awready) begin
+        write_address = vif.cfg_awaddr;
+        address_taken_edge = vif.cycle;
+      end
+      if (vif.cfg_wvalid && vif.cfg_wready) begin
+        write_data = vif.cfg_wdata;
+        data_taken_edge = vif.cycle;
+      end
+      if (vif.cfg_arvalid && vif.cfg_arready) begin
+        read_address = vif.cfg_araddr;
+        read_taken_edge = vif.cycle;
+      end
+      if (vif.reg_rst_n && !sample_reg_rst_n)
+        register_release_edge = vif.cycle;
+      sample_reg_rst_n_before = sample_reg_rst_n;
+      sample_reg_rst_n = vif.reg_rst_n;
+      sample_bvalid = vif.cfg_bvalid;
+      sample_bready = vif.cfg_bready;
+      sample_rvalid = vif.cfg_rvalid;
+      sample_rready = vif.cfg_rready;
+      sample_irq = vif.cfg_irq;
+    endfunction
+
     // Account for one core edge
     function void observe_edge();
       bit transfer;
@@ -299,6 +463,7 @@
       bit ar_fire;
       bit b_fire;
       bit r_fire;
+      bit drop;
       transfer = vif.prim_valid && vif.prim_ready;
       aw_fire = vif.l2_awvalid && vif.l2_awready;
       w_fire = vif.l2_wvalid && vif.l2_wready;
@@ -306,6 +471,26 @@
       b_fire = vif.l2_bvalid && vif.l2_bready;
       r_fire = vif.l2_rvalid && vif.l2_rready;
 
+      // Settle the dropped cause at register edges
+      if (vif.reg_clk)
+        observe_register_edge();
+
+      // Note a transfer that drops a triangle
+      drop = transfer && (vif.prim_abort ? beats_in_triangle > 0 : vif.prim_last && beats_in_triangle != 2);
+      if (transfer) begin
+        if (!vif.rst_n && core_reset_cycles == 0)
+          transfers_at_core_reset_edge++;
+        last_transfer_edge = vif.cycle;
+      end
+      if (drop) begin
+        if (last_drop_edge == vif.cycle - 1)
+          consecutive_drop_pairs++;
+        if (!vif.rst_n && core_reset_cycles == 0)
+          drops_at_core_reset_edge++;
+        pending_drops.push_back(vif.cycle);
+        last_drop_edge = vif.cycle;
+      end
+
       if (!vif.rst_n) begin
         core_reset_cycles++;
         core_run_cycles = 0;
@@ -418,11 +603,13 @@
     // Print the verdict and end the run
     function void finish_bench();
       $display("checks: %0d rules, %0d evaluations, %0d failed", rule_evaluations.num(), evaluations, failures);
+      foreach (rule_failures[rule])
+        $display("failed rule %s: %0d of %0d evaluations", rule, rule_failures[rule], rule_evaluations[rule]);
       $display("FIGURE cycles %0d", vif.cycle);
       if (failures == 0)
         $display("BENCH PASS");
       else
-        $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
+        $display("BENCH FAIL %0d checks failed in test %s", failures, test_list);
       $finish;
     endfunction
 
@@ -430,6 +617,13 @@
       repeat (count) @(posedge vif.clk);
     endtask
 
+    // Wait for the monitor to account for the current core edge
+    // A test process woken by the same edge may run before the monitor or after it, so a test waits here before it
+    // reads an edge that the monitor records at that edge.
+    task settle_edge();
+      wait (observed_cycle == vif.cycle);
+    endtask
+
     // Register access
     task reg_write(input logic [11:0] address, input logic [31:0] data,
                    input logic [1:0] expected = RESP_OKAY, input string rule = "reg.write_response");
@@ -1040,12 +1234,14 @@
       return vertex_triangle(vx, vy, st, chance(80));
     endfunction
 
-    // Start of every run
+    // Start of every test
+    // The resets are scheduled rather than forced, so that a restart after a core edge does not race the partition's
+    // flops at that edge. At time 0 both forms give the same waveform.
     task start_bench();
       logic [31:0] id;
       note($sformatf("test %s, period %0.3f ns", test_name, period_ns));
-      vif.rst_n = 0;
-      vif.reg_rst_n = 0;
+      vif.rst_n <= 0;
+      vif.reg_rst_n <= 0;
       wait_cycles(16);
       @(posedge vif.reg_clk);
       vif.rst_n <= 1;
@@ -1683,7 +1879,7 @@
       expect_register(REG_DEPTH_PITCH, 32'hFFFF_FFFF, 32'h00FF_FF00, "reg.pitch_other_bits_read_zero");
       expect_register(REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "reg.read_back");
       expect_register(REG_CLEAR_DEPTH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "reg.read_back");
-      expect_register(REG_IRQ_ENABLE, 32'h0000_0007, 32'h0000_0007, "reg.read_back");
+      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000F, "reg.read_back");
       for (int i = 0; i < 4; i++) begin
         logic [31:0] pattern;
         pattern = random32();
@@ -2383,11 +2579,15 @@
       vif.reg_rst_n <= 0;
       for (int i = 0; i < length; i++) begin
         @(posedge vif.reg_clk);
+        // Pass i sees the outputs after the i-th edge of the reset: the slave's readies and valids are low from
+        // the first, cfg_irq from the second, when the registers take their reset values.
         if (check_silence && i >= 1) begin
           check(!vif.cfg_awready && !vif.cfg_wready && !vif.cfg_arready, "reset.register_slave_silent",
                 $sformatf("awready %b wready %b arready %b in register reset", vif.cfg_awready, vif.cfg_wready,
                           vif.cfg_arready));
-          check(!vif.cfg_irq, "reset.register_irq_low", "cfg_irq high in register reset");
+          if (i >= 2)
+            check(!vif.cfg_irq, "reset.register_irq_low",
+                  $sformatf("cfg_irq high after register reset edge %0d", i));
         check(!vif.cfg_bvalid && !vif.cfg_rvalid, "reset.register_slave_silent",
               $sformatf("bvalid %b rvalid %b in register reset", vif.cfg_bvalid, vif.cfg_rvalid));
         end
@@ -2633,6 +2833,575 @@
       compare_surfaces(1, 1, "framing.image");
     endtask
 
+    // First register edge after a core edge, at which a drop there sets the cause
+    function longint setting_edge(longint drop_edge);
+      return (int'((drop_edge + 1) % 2) == register_edge_parity) ? drop_edge + 1 : drop_edge + 2;
+    endfunction
+
+    // Send the beats that come before the dropping transfer of each kind
+    // Kinds are 0 one beat with prim_last, 1 one beat then an abort, 2 two beats with prim_last,
+    // 3 four beats with prim_last and 4 two beats then an abort.
+    task prepare_drop(int kind);
+      int beats;
+      case (kind)
+        1: beats = 1;
+        2: beats = 1;
+        3: beats = 3;
+        4: beats = 2;
+        default: beats = 0;
+      endcase
+      for (int b = 0; b < beats; b++)
+        send_transfer({8{random32()}}, 0, 0);
+    endtask
+
+    task finish_drop(int kind);
+      if (kind == 1 || kind == 4)
+        send_abort();
+      else
+        send_transfer({8{random32()}}, 1, 0);
+    endtask
+
+    task send_drop(int kind);
+      prepare_drop(kind);
+      finish_drop(kind);
+    endtask
+
+    // Read the dropped cause
+    task read_dropped(output bit value);
+      logic [31:0] data;
+      reg_read(REG_IRQ_STATUS, data);
+      value = data[3];
+    endtask
+
+    // Clear the dropped cause and check that it reads 0
+    task clear_dropped();
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.dropped_write_one_clears");
+    endtask
+
+    // A small triangle that draws a few pixels
+    function triangle_t small_triangle();
+      triangle_t t;
+      t = box_triangle(random_range(0, 60), 63, random_range(0, 44), 47, base_state());
+      t.state.xmax = t.state.xmin + 2;
+      t.state.ymax = t.state.ymin + 2;
+      return flat_color(t, random32());
+    endfunction
+
+    // Dropped-triangle interrupt cause
+    task test_irq_drop();
+      logic [31:0] value;
+      bit dropped;
+      int reached [string];
+      program_random_surfaces();
+      set_clear_values(32'h00FF_FFFF, 32'h0000_0000);
+      run_command(OP_CLEAR, 1, 1);
+      other_causes_clear = 1;
+      cfg.skew_percent = 0;
+      cfg.response_stall_percent = 0;
+      reached["rise on a register edge"] = 0;
+      reached["rise on a core edge alone"] = 0;
+      reached["read at the setting edge"] = 0;
+      reached["read after the setting edge"] = 0;
+      reached["write before the setting edge"] = 0;
+      reached["write at the setting edge"] = 0;
+      reached["write after the setting edge"] = 0;
+      reached["drop at the clearing edge"] = 0;
+      reached["drop before register release"] = 0;
+      reached["drop at register release"] = 0;
+
+      // Check the register bits
+      note("irq_drop: IRQ_ENABLE and IRQ_STATUS bits");
+      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.dropped_clear_after_reset");
+      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000F, "reg.irq_enable_read_back");
+      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
+      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0008, "reg.irq_enable_read_back");
+      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.write_one_to_clear_sets_nothing");
+      check(!vif.cfg_irq, "irq.dropped_pin_follows_status", "cfg_irq high with no cause set");
+
+      // Set the cause by each kind of drop, and not by an abort of nothing or a whole triangle
+      note("irq_drop: framing drops and abort drops set the cause");
+      clear_counters();
+      for (int kind = 0; kind < 5; kind++) begin
+        send_drop(kind);
+        wait_cycles(4);
+        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8,
+                        (kind == 1 || kind == 4) ? "irq.dropped_on_abort_drop" : "irq.dropped_on_framing_drop");
+        check(vif.cfg_irq, "irq.dropped_pin_follows_status", $sformatf("cfg_irq low after drop kind %0d", kind));
+        reg_write(REG_IRQ_STATUS, 32'h7);
+        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_other_bits");
+        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFF7);
+        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_other_bits");
+        clear_dropped();
+        check(!vif.cfg_irq, "irq.dropped_pin_follows_status", "cfg_irq high after the cause was cleared");
+      end
+      send_abort();
+      send_triangle(small_triangle());
+      send_abort();
+      wait_cycles(6);
+      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "irq.no_cause_without_drop");
+      wait_idle("irq_drop.drains");
+      check_counters("irq_drop kinds");
+
+      // Mask and unmask the cause while it is set
+      note("irq_drop: cfg_irq masked and unmasked");
+      send_drop(0);
+      wait_cycles(4);
+      for (int i = 0; i < 6; i++) begin
+        logic [31:0] masks [6];
+        logic [31:0] enable;
+        masks = '{32'h1, 32'h2, 32'h4, 32'h8, 32'h17, 32'hFFFF_FFF7};
+        enable = masks[i];
+        reg_write(REG_IRQ_ENABLE, enable);
+        wait_cycles(4);
+        check(vif.cfg_irq == enable[3], enable[3] ? "irq.dropped_pin_unmasked" : "irq.dropped_pin_masked",
+              $sformatf("cfg_irq %b with dropped set and IRQ_ENABLE %h", vif.cfg_irq, enable));
+      end
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      wait_cycles(4);
+      check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low with dropped set and enabled");
+      clear_dropped();
+      check(!vif.cfg_irq, "irq.dropped_pin_follows_status", "cfg_irq high after the cause was cleared");
+
+      // Find the edge at which cfg_irq rises, for drops on both phases of the register clock
+      note("irq_drop: edge at which the cause and cfg_irq rise");
+      for (int phase = 0; phase < 2; phase++)
+        for (int kind = 0; kind < 5; kind++) begin
+          longint expected_edge;
+          irq_rise_edge = -1;
+          prepare_drop(kind);
+          @(posedge vif.reg_clk);
+          wait_cycles(phase);
+          finish_drop(kind);
+          wait_cycles(6);
+          expected_edge = setting_edge(last_drop_edge);
+          if (int'(last_drop_edge % 2) == register_edge_parity)
+            reached["rise on a register edge"]++;
+          else
+            reached["rise on a core edge alone"]++;
+          check(irq_rise_edge == expected_edge, "irq.dropped_pin_rise_edge",
+                $sformatf("drop at core edge %0d, cfg_irq rose at edge %0d, expected %0d", last_drop_edge,
+                          irq_rise_edge, expected_edge));
+          clear_dropped();
+        end
+
+      // Read IRQ_STATUS at offsets around the setting edge, with the pin masked
+      reg_write(REG_IRQ_ENABLE, 32'h7);
+      for (int offset = 0; offset < 12; offset++) begin
+        longint set_edge;
+        int kind;
+        kind = offset % 2;
+        prepare_drop(kind);
+        @(posedge vif.reg_clk);
+        fork
+          begin
+            wait_cycles(4);
+            reg_read(REG_IRQ_STATUS, value);
+          end
+          begin
+            wait_cycles(offset);
+            finish_drop(kind);
+          end
+        join
+        settle_edge();
+        set_edge = setting_edge(last_drop_edge);
+        if (read_effect_edge == set_edge)
+          reached["read at the setting edge"]++;
+        if (read_effect_edge == set_edge + 2)
+          reached["read after the setting edge"]++;
+        check(value[3] == (read_effect_edge > set_edge), "irq.dropped_bit_rise_edge",
+              $sformatf("drop at core edge %0d sets at %0d, read at edge %0d returned %h", last_drop_edge, set_edge,
+                        read_effect_edge, value));
+        check(!vif.cfg_irq, "irq.dropped_pin_masked", "cfg_irq high with dropped masked");
+        wait_cycles(4);
+        clear_dropped();
+      end
+
+      // Sweep a write of 1 to bit 3 across the edge at which a drop sets the cause
+      note("irq_drop: IRQ_STATUS write swept across the setting edge");
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      for (int preset = 0; preset < 2; preset++)
+        for (int offset = 0; offset < 14; offset++) begin
+          longint set_edge;
+          longint write_edge;
+          int kind;
+          string rule;
+          kind = (offset + preset) % 2;
+          if (preset) begin
+            send_drop(0);
+            wait_cycles(4);
+          end
+          prepare_drop(kind);
+          @(posedge vif.reg_clk);
+          fork
+            begin
+              wait_cycles(4);
+              reg_write(REG_IRQ_STATUS, 32'h8);
+            end
+            begin
+              wait_cycles(offset);
+              finish_drop(kind);
+            end
+          join
+          settle_edge();
+          write_edge = write_effect_edge;
+          set_edge = setting_edge(last_drop_edge);
+          wait_cycles(4);
+          read_dropped(dropped);
+          if (set_edge < write_edge) begin
+            rule = "irq.dropped_before_write_cleared";
+            reached["write after the setting edge"]++;
+          end else if (set_edge == write_edge) begin
+            rule = "irq.dropped_same_edge_write_keeps";
+            reached["write at the setting edge"]++;
+          end else begin
+            rule = "irq.dropped_after_write_sets";
+            reached["write before the setting edge"]++;
+          end
+          check(dropped == (set_edge >= write_edge), rule,
+                $sformatf("cause %s, drop at core edge %0d sets at %0d, write takes effect at %0d, dropped reads %b",
+                          preset ? "set" : "clear", last_drop_edge, set_edge, write_edge, dropped));
+          check(vif.cfg_irq == dropped, "irq.dropped_pin_follows_status",
+                $sformatf("cfg_irq %b with dropped %b", vif.cfg_irq, dropped));
+          if (dropped)
+            clear_dropped();
+        end
+
+      // Drops at consecutive core edges, with a write of 1 swept across them
+      note("irq_drop: drops at consecutive core edges");
+      wait_idle("irq_drop.drains");
+      clear_counters();
+      for (int round = 0; round < 12; round++) begin
+        longint set_edge;
+        longint write_edge;
+        fork
+          begin
+            @(posedge vif.reg_clk);
+            wait_cycles(round % 2);
+            case (round % 3)
+              0: begin
+                send_drop(0);
+                send_drop(0);
+                send_drop(0);
+              end
+              1: begin
+                send_drop(1);
+                send_drop(0);
+                send_drop(0);
+              end
+              default: begin
+                send_drop(0);
+                send_drop(1);
+                send_drop(0);
+              end
+            endcase
+          end
+          begin
+            @(posedge vif.reg_clk);
+            wait_cycles(2 * (round / 2));
+            reg_write(REG_IRQ_STATUS, 32'h8);
+          end
+        join
+        settle_edge();
+        write_edge = write_effect_edge;
+        set_edge = setting_edge(last_drop_edge);
+        wait_cycles(4);
+        read_dropped(dropped);
+        check(dropped == (set_edge >= write_edge), "irq.dropped_consecutive_none_lost",
+              $sformatf("last drop at core edge %0d sets at %0d, write takes effect at %0d, dropped reads %b",
+                        last_drop_edge, set_edge, write_edge, dropped));
+        clear_dropped();
+        send_drop(round % 2);
+        wait_cycles(4);
+        read_dropped(dropped);
+        check(dropped, "irq.dropped_consecutive_sets_again", "a drop after the clear did not set the cause");
+        clear_dropped();
+      end
+      check(consecutive_drop_pairs >= 12, "bench.consecutive_drops_reached",
+            $sformatf("%0d drops at the edge after another drop", consecutive_drop_pairs));
+      check_counters("irq_drop consecutive");
+
+      // PERF_CLEAR swept across a drop
+      note("irq_drop: PERF_CLEAR swept across a drop");
+      for (int offset = 0; offset < 12; offset++) begin
+        longint clear_edge;
+        logic [31:0] drops;
+        string rule;
+        @(posedge vif.reg_clk);
+        fork
+          begin
+            wait_cycles(4);
+            reg_write(REG_PERF_CLEAR, 32'h1);
+          end
+          begin
+            wait_cycles(offset);
+            send_drop(0);
+          end
+        join
+        settle_edge();
+        clear_edge = write_effect_edge;
+        wait_cycles(4);
+        reg_read(REG_DROP_COUNT, drops);
+        read_dropped(dropped);
+        if (last_drop_edge == clear_edge + 1) begin
+          reached["drop at the clearing edge"]++;
+          rule = "counter.drop_lost_at_perf_clear";
+        end else begin
+          rule = "counter.drop_count_around_perf_clear";
+        end
+        check(drops == ((last_drop_edge >= clear_edge + 2) ? 1 : 0), rule,
+              $sformatf("drop at core edge %0d, PERF_CLEAR takes effect at %0d, DROP_COUNT %0d", last_drop_edge,
+                        clear_edge, drops));
+        check(dropped, "irq.dropped_set_with_perf_clear",
+              $sformatf("drop at core edge %0d, PERF_CLEAR at %0d, dropped not set", last_drop_edge, clear_edge));
+        clear_dropped();
+      end
+      clear_counters();
+
+      // Core reset alone keeps the cause
+      note("irq_drop: core reset keeps the cause");
+      send_drop(1);
+      wait_cycles(4);
+      check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low with dropped set and enabled");
+      fork
+        pulse_core_reset(12);
+        begin
+          for (int i = 0; i < 12; i++) begin
+            @(posedge vif.clk);
+            check(vif.cfg_irq, "irq.dropped_kept_by_core_reset", $sformatf("cfg_irq low in core reset cycle %0d", i));
+          end
+        end
+        begin
+          wait_cycles(2);
+          expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_core_reset");
+        end
+      join
+      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_kept_by_core_reset");
+      clear_dropped();
+
+      // Accesses in the first cycle after a core reset, with a drop held through it, ending on each phase
+      note("irq_drop: accesses in the first cycle after a core reset");
+      for (int phase = 0; phase < 2; phase++) begin
+        fork
+          begin
+            pulse_core_reset(10 + phase);
+            fork
+              reg_read(REG_IRQ_STATUS, value);
+              reg_write(REG_IRQ_ENABLE, 32'hC);
+            join
+          end
+          begin
+            wait_cycles(2);
+            send_drop(phase);
+          end
+        join
+        wait_cycles(4);
+        note($sformatf("irq_drop: drop held through the core reset taken %0d cycles after it ended",
+                       last_transfer_edge - core_release_cycle));
+        check(last_transfer_edge - core_release_cycle <= READY_RISE_LIMIT, "reset.core_access_after_reset",
+              $sformatf("the held drop was taken %0d cycles after the core reset ended",
+                        last_transfer_edge - core_release_cycle));
+        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hC, "irq.enable_write_after_core_reset");
+        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_first_transfer_after_core_reset");
+        check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low after the drop that followed the core reset");
+        expect_register(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h1, "counter.drop_count_after_core_reset");
+        reg_write(REG_IRQ_ENABLE, 32'h8);
+        clear_dropped();
+      end
+
+      // Transfers taken at the edge at which the core reset is first sampled low
+      note("irq_drop: transfers at the first edge of a core reset");
+      for (int kind = 0; kind < 6; kind++) begin
+        int taken_before;
+        int dropped_before_reset;
+        taken_before = transfers_at_core_reset_edge;
+        dropped_before_reset = drops_at_core_reset_edge;
+        if (kind < 5)
+          prepare_drop(kind);
+        else begin
+          send_transfer({8{random32()}}, 0, 0);
+          send_transfer({8{random32()}}, 0, 0);
+        end
+        fork
+          pulse_core_reset(8);
+          if (kind < 5)
+            finish_drop(kind);
+          else
+            send_transfer({8{random32()}}, 1, 0);
+        join
+        wait_cycles(8);
+        check(transfers_at_core_reset_edge == taken_before + 1 &&
+              drops_at_core_reset_edge == dropped_before_reset + (kind < 5 ? 1 : 0),
+              "bench.transfer_at_core_reset_edge",
+              $sformatf("no transfer of kind %0d at the first edge of the core reset", kind));
+        read_dropped(dropped);
+        if (kind < 5)
+          check(dropped, "irq.dropped_by_transfer_at_core_reset_edge",
+                $sformatf("drop kind %0d at the first reset edge did not set the cause", kind));
+        else
+          check(!dropped, "irq.no_cause_for_triangle_lost_in_core_reset",
+                "a whole triangle taken at the first reset edge set the cause");
+        expect_register(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "counter.drop_cleared_by_core_reset");
+        if (dropped)
+          clear_dropped();
+      end
+
+      // Drops offered around the core reset edge are all recorded
+      note("irq_drop: drops around a core reset edge");
+      for (int lead = -3; lead < 4; lead++) begin
+        fork
+          begin
+            wait_cycles(lead > 0 ? lead : 0);
+            pulse_core_reset(8);
+          end
+          begin
+            wait_cycles(lead < 0 ? -lead : 0);
+            send_drop(0);
+          end
+        join
+        wait_cycles(4);
+        read_dropped(dropped);
+        check(dropped, "irq.dropped_around_core_reset_recorded",
+              $sformatf("drop at core edge %0d, core reset from %0d to %0d, dropped not set", last_drop_edge,
+                        core_release_cycle - 8, core_release_cycle));
+        clear_dropped();
+      end
+
+      // A triangle cut by the core reset, with and without an abort after it
+      note("irq_drop: triangles cut by a core reset");
+      for (int beats = 1; beats <= 2; beats++)
+        for (int abort_first = 0; abort_first < 2; abort_first++) begin
+          triangle_t t;
+          logic [767:0] word;
+          t = small_triangle();
+          word = t;
+          for (int b = 0; b < beats; b++)
+            send_transfer(word[256*b +: 256], 0, 0);
+          wait_cycles(2);
+          pulse_core_reset(8);
+          wait_cycles(4);
+          read_dropped(dropped);
+          check(!dropped, "irq.dropped_not_set_by_cut_triangle",
+                $sformatf("cause set by a triangle cut after %0d beats", beats));
+          if (abort_first) begin
+            send_abort();
+            send_triangle(t);
+          end else begin
+            for (int b = beats; b < 3; b++)
+              send_transfer(word[256*b +: 256], b == 2, 0);
+          end
+          wait_cycles(4);
+          read_dropped(dropped);
+          check(dropped == !abort_first, abort_first ? "irq.no_cause_after_abort_following_core_reset"
+                                                     : "irq.dropped_by_rest_of_cut_triangle",
+                $sformatf("dropped reads %b after the rest of a triangle cut after %0d beats", dropped, beats));
+          wait_idle("irq_drop.drains");
+          check_counters($sformatf("irq_drop cut after %0d beats", beats), 0);
+          if (dropped)
+            clear_dropped();
+        end
+
+      // Register reset alone with drops streaming
+      note("irq_drop: register reset with drops streaming");
+      clear_counters();
+      send_drop(0);
+      wait_cycles(4);
+      check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low with dropped set and enabled");
+      begin
+        drop_stream_enable = 1;
+        drop_stream_done = 0;
+        fork
+          begin
+            while (drop_stream_enable) begin
+              send_drop(random_range(0, 4));
+              wait_cycles(random_range(0, 5));
+            end
+            drop_stream_done = 1;
+          end
+        join_none
+        wait_cycles(10);
+        pulse_register_reset(8, 1);
+        fork
+          begin
+            logic [1:0] response;
+            bit completed;
+            cfg.read(REG_IRQ_STATUS, value, response, completed);
+            note($sformatf("irq_drop: first IRQ_STATUS read after the register reset taken %0d register cycles late",
+                           cfg.last_accept_delay));
+            check(completed && response == RESP_OKAY && cfg.last_accept_delay <= READY_RISE_LIMIT / 2,
+                  "reset.register_access_after_reset",
+                  $sformatf("IRQ_STATUS read after the register reset answered %b after %0d register cycles",
+                            response, cfg.last_accept_delay));
+          end
+          begin
+            logic [1:0] response;
+            bit completed;
+            cfg.write(REG_IRQ_ENABLE, 32'h8, response, completed);
+            note($sformatf("irq_drop: first IRQ_ENABLE write after the register reset taken %0d register cycles late",
+                           (address_taken_edge - register_release_edge) / 2));
+            check(completed && response == RESP_OKAY &&
+                  address_taken_edge - register_release_edge <= READY_RISE_LIMIT, "reset.register_write_after_reset",
+                  $sformatf("IRQ_ENABLE write after the register reset answered %b, address taken %0d cycles late",
+                            response, address_taken_edge - register_release_edge));
+          end
+        join
+        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h8, "irq.enable_write_after_register_reset");
+        wait_cycles(40);
+        drop_stream_enable = 0;
+        wait (drop_stream_done);
+        wait_cycles(6);
+        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "irq.dropped_after_register_reset_recorded");
+        check(vif.cfg_irq, "irq.dropped_pin_unmasked", "cfg_irq low after drops that followed the register reset");
+      end
+      wait_idle("irq_drop.drains");
+      check_counters("irq_drop register reset");
+      program_random_surfaces();
+
+      // Drops swept across the edge that ends the register reset
+      note("irq_drop: drops around the end of a register reset");
+      for (int round = 0; round < 16; round++) begin
+        string rule;
+        @(posedge vif.reg_clk);
+        fork
+          pulse_register_reset(8, 1);
+          begin
+            wait_cycles(15 + round / 2);
+            send_drop(round % 2);
+          end
+        join
+        wait_cycles(4);
+        read_dropped(dropped);
+        if (last_drop_edge < register_release_edge) begin
+          rule = "irq.dropped_before_register_release_not_recorded";
+          if (last_drop_edge >= register_release_edge - 2)
+            reached["drop before register release"]++;
+        end else begin
+          rule = "irq.dropped_after_register_release_recorded";
+          if (last_drop_edge == register_release_edge)
+            reached["drop at register release"]++;
+        end
+        check(dropped == (last_drop_edge >= register_release_edge), rule,
+              $sformatf("drop at core edge %0d, register reset first sampled high at %0d, dropped reads %b",
+                        last_drop_edge, register_release_edge, dropped));
+        check(!vif.cfg_irq, "irq.dropped_pin_masked", "cfg_irq high with IRQ_ENABLE reset to 0");
+        reg_write(REG_IRQ_STATUS, 32'h8);
+      end
+
+      // Check that every planned case was reached
+      foreach (reached[name])
+        check(reached[name] > 0, "bench.irq_drop_case_reached", $sformatf("no case with %s", name));
+      foreach (reached[name])
+        note($sformatf("irq_drop: %0d cases with %s", reached[name], name));
+      wait_idle("irq_drop.drains");
+      program_random_surfaces();
+      check_counters("irq_drop end");
+      cfg.skew_percent = 30;
+      cfg.response_stall_percent = 20;
+      other_causes_clear = 0;
+    endtask
+
     function new(virtual raster_bench_if bench_vif);
       vif = bench_vif;
       model = new();
@@ -2640,21 +3409,88 @@
       cfg = new(bench_vif);
     endfunction
 
-    // Choose and run the test
-    task run();
-      int seed;
-      seed = 1;
-      void'($value$plusargs("test=%s", test_name));
-      void'($value$plusargs("seed=%d", seed));
-      void'($value$plusargs("watchdog=%d", watchdog_cycles));
-      seed_random(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
-      fork
-        l2.run();
-        cfg.monitor();
-        monitor();
-      join_none
+    // Seed one test from the run seed and its own name
+    function longint test_seed(int seed, string name);
+      return longint'(seed) * 1000 + longint'(name.len()) * 7 + longint'(name.getc(0));
+    endfunction
+
+    // Split a comma-separated list of test names
+    function void split_names(string list, ref string names [$]);
+      int start;
+      start = 0;
+      for (int i = 0; i <= list.len(); i++)
+        if (i == list.len() || list.getc(i) == ",") begin
+          names.push_back(list.substr(start, i - 1));
+          start = i + 1;
+        end
+    endfunction
+
+    function bit known_test(string name);
+      case (name)
+        "workload", "diagonal", "random", "functions", "hazard", "bin", "streamcmd", "throughput",
+        "core_reset", "reg_reset", "framing", "irq_drop":
+          return 1;
+        default:
+          return 0;
+      endcase
+    endfunction
+
+    // Return the bench's own records of past handshakes, edges and tallies to their values at time 0
+    // Tallies such as consecutive_drop_pairs feed coverage checks, so a test must not inherit them from the one before.
+    function void clear_records();
+      accepted_log.delete();
+      accepted_count = 0;
+      settled_count = 0;
+      first_beat_cycle = -1;
+      last_beat_cycle = -1;
+      commands_started = 0;
+      commands_ended = 0;
+      other_causes_clear = 0;
+      write_address = 0;
+      write_data = 0;
+      read_address = 0;
+      address_taken_edge = -1;
+      data_taken_edge = -1;
+      read_taken_edge = -1;
+      write_effect_edge = -1;
+      read_effect_edge = -1;
+      irq_rise_edge = -1;
+      last_drop_edge = -1;
+      last_transfer_edge = -1;
+      consecutive_drop_pairs = 0;
+      transfers_at_core_reset_edge = 0;
+      drops_at_core_reset_edge = 0;
+      l2.clear_statistics();
+    endfunction
+
+    // Follow the register reset in the register shadows, which all reset to 0
+    function void clear_register_shadows();
+      color_base = 0;
+      color_pitch = 0;
+      depth_base = 0;
+      depth_pitch = 0;
+      clear_color_value = 0;
+      clear_depth_value = 0;
+    endfunction
+
+    // Bring the partition back to the start state between two tests of one run
+    // Assert the resets after a core edge that is not a register edge, so that the first edge that samples them is a
+    // register edge as at time 0. The next test then sees the same reset, clock phase and random numbers as in a run
+    // of its own. The monitors and port models follow the resets, and the model keeps the tile buffer and the L2.
+    task restart_bench(int seed);
+      note($sformatf("restart: both resets before test %s", test_name));
+      @(posedge vif.reg_clk);
+      @(posedge vif.clk);
+      watchdog_deadline = vif.cycle + watchdog_cycles;
+      seed_random(test_seed(seed, test_name));
+      clear_register_shadows();
+      clear_records();
       start_bench();
-      case (test_name)
+    endtask
+
+    // Run one test by name
+    task run_test(string name);
+      case (name)
         "workload":   test_workload();
         "diagonal":   test_diagonal();
         "random":     test_random();
@@ -2666,8 +3502,53 @@
         "core_reset": test_core_reset();
         "reg_reset":  test_reg_reset();
         "framing":    test_framing();
-        default:      check(0, "bench.known_test", $sformatf("no test named %s", test_name));
+        "irq_drop":   test_irq_drop();
+        default:      check(0, "bench.known_test", $sformatf("no test named %s", name));
       endcase
+    endtask
+
+    // Choose and run the tests
+    // A list such as +test=framing,irq_drop runs its tests in order, with both resets before each test after the first.
+    task run();
+      string names [$];
+      int seed;
+      int failures_before;
+      bit all_known;
+      seed = 1;
+      void'($value$plusargs("test=%s", test_list));
+      void'($value$plusargs("seed=%d", seed));
+      void'($value$plusargs("watchdog=%d", watchdog_cycles));
+      split_names(test_list, names);
+      test_name = names[0];
+      watchdog_deadline = watchdog_cycles;
+      seed_random(test_seed(seed, test_name));
+      fork
+        l2.run();
+        cfg.monitor();
+        monitor();
+      join_none
+      start_bench();
+
+      // Refuse the whole list if one name is unknown
+      all_known = 1;
+      foreach (names[i])
+        if (!known_test(names[i])) begin
+          check(0, "bench.known_test", $sformatf("no test named %s", names[i]));
+          all_known = 0;
+        end
+
+      // Run the tests in order
+      if (all_known)
+        foreach (names[i]) begin
+          if (i > 0) begin
+            test_name = names[i];
+            restart_bench(seed);
+          end
+          failures_before = failures;
+          run_test(test_name);
+          if (names.size() > 1)
+            note($sformatf("test %s ended, %0d checks failed", test_name, failures - failures_before));
+        end
       finish_bench();
     endtask
 
@@ -2676,6 +3557,7 @@
       forever begin
         @(posedge vif.clk);
         observe_edge();
+        observed_cycle = vif.cycle;
       end
     endtask
 
@@ -2690,8 +3572,8 @@
 
   // Stop a run that hangs
   always @(posedge bus.clk) begin
-    if (bench != null && bus.cycle == bench.watchdog_cycles) begin
-      check(0, "bench.watchdog", $sformatf("run still going after %0d cycles", bench.watchdog_cycles));
+    if (bench != null && bus.cycle == bench.watchdog_deadline) begin
+      check(0, "bench.watchdog", $sformatf("run still going after %0d cycles", bench.watchdog_deadline));
       bench.finish_bench();
     end
   end
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,4 +9,4 @@
 +test=throughput
 +test=core_reset
 +test=reg_reset
-+test=framing
++test=framing,irq_drop
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=throughput",
       "+test=core_reset",
       "+test=reg_reset",
-      "+test=framing"
+      "+test=framing,irq_drop"
     ]
   },
   "spec": "doc/interface.rst",
