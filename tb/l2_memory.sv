// L2 memory model with an AXI4 slave port
package l2_memory_pkg;
  import bench_pkg::*;
  import raster_model_pkg::*;

  class l2_memory;
    virtual raster_bench_if vif;

    // Core cycles that the master may take to raise its ready outputs after a reset
    localparam int READY_RISE_LIMIT = 16;

    // Behaviour, set by the bench
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int ar_ready_percent = 100;
    int r_valid_percent = 100;
    int b_latency_min = 2;
    int b_latency_max = 4;
    int r_latency_min = 3;
    int r_latency_max = 6;
    int b_error_percent = 0;
    int r_error_percent = 0;
    int exokay_percent = 0;

    // Contents
    bit [255:0] memory [longint];

    // Statistics since the bench last cleared them
    longint cycle = 0;
    longint first_w_cycle = -1;
    longint last_w_cycle = -1;
    int w_beats = 0;
    int error_responses = 0;

    // Transaction state
    longint     aw_queue [$];
    bit [255:0] w_beat_queue [$];
    int         w_partial = 0;
    int         w_bursts = 0;
    longint     b_due [$];
    bit [1:0]   b_code [$];
    longint     ar_queue [$];
    longint     ar_due [$];
    int         ar_error_beat [$];
    int         r_beat = 0;
    int         writes_open = 0;
    int         write_data_open = 0;
    int         reads_open = 0;
    int         reset_cycles = 0;
    int         run_cycles = 0;

    // Previous cycle, for the stability checks
    bit         aw_waiting = 0;
    bit [39:0]  aw_held_addr = 0;
    bit         w_waiting = 0;
    bit [255:0] w_held_data = 0;
    bit         w_held_last = 0;
    bit         ar_waiting = 0;
    bit [39:0]  ar_held_addr = 0;

    function new(virtual raster_bench_if bench_vif);
      vif = bench_vif;
      vif.l2_awready = 0;
      vif.l2_wready = 0;
      vif.l2_arready = 0;
      vif.l2_bvalid = 0;
      vif.l2_bresp = 0;
      vif.l2_rvalid = 0;
      vif.l2_rdata = 0;
      vif.l2_rresp = 0;
      vif.l2_rlast = 0;
    endfunction

    // Read one 32-byte line, unwritten lines holding the default pattern
    function bit [255:0] read_line(longint line);
      if (memory.exists(line))
        return memory[line];
      return l2_default_line(line);
    endfunction

    function void clear_statistics();
      first_w_cycle = -1;
      last_w_cycle = -1;
      w_beats = 0;
      error_responses = 0;
    endfunction

    // Draw a write response: an error, EXOKAY or OKAY
    function bit [1:0] pick_response(int error_percent);
      if (chance(error_percent)) begin
        error_responses++;
        return chance(50) ? 2'b10 : 2'b11;
      end
      return chance(exokay_percent) ? 2'b01 : 2'b00;
    endfunction

    // Check and answer the master at one core edge
    function void observe_edge();
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      bit b_fire;
      bit r_fire;
      cycle++;

      // Drop every transaction in reset
      if (!vif.rst_n) begin
        reset_cycles++;
        run_cycles = 0;
        if (reset_cycles > 1) begin
          check(!vif.l2_awvalid && !vif.l2_wvalid && !vif.l2_arvalid, "reset.l2_valid_low_in_reset",
                $sformatf("awvalid %b wvalid %b arvalid %b", vif.l2_awvalid, vif.l2_wvalid, vif.l2_arvalid));
          check(!vif.l2_bready && !vif.l2_rready, "reset.l2_ready_low_in_reset",
                $sformatf("bready %b rready %b", vif.l2_bready, vif.l2_rready));
        end
        aw_queue.delete();
        w_beat_queue.delete();
        w_partial = 0;
        w_bursts = 0;
        b_due.delete();
        b_code.delete();
        ar_queue.delete();
        ar_due.delete();
        ar_error_beat.delete();
        r_beat = 0;
        writes_open = 0;
        write_data_open = 0;
        reads_open = 0;
        aw_waiting = 0;
        w_waiting = 0;
        ar_waiting = 0;
        vif.l2_awready <= 0;
        vif.l2_wready <= 0;
        vif.l2_arready <= 0;
        vif.l2_bvalid <= 0;
        vif.l2_rvalid <= 0;
        vif.l2_rlast <= 0;
      end else begin
        reset_cycles = 0;
        run_cycles++;
        aw_fire = vif.l2_awvalid && vif.l2_awready;
        w_fire = vif.l2_wvalid && vif.l2_wready;
        ar_fire = vif.l2_arvalid && vif.l2_arready;
        b_fire = vif.l2_bvalid && vif.l2_bready;
        r_fire = vif.l2_rvalid && vif.l2_rready;

        // Check that the master holds what it offers
        if (aw_waiting)
          check(vif.l2_awvalid && vif.l2_awaddr == aw_held_addr, "l2.aw_held_until_ready",
                $sformatf("awvalid %b awaddr %h, offered %h", vif.l2_awvalid, vif.l2_awaddr, aw_held_addr));
        if (w_waiting)
          check(vif.l2_wvalid && vif.l2_wdata == w_held_data && vif.l2_wlast == w_held_last, "l2.w_held_until_ready",
                $sformatf("wvalid %b wlast %b", vif.l2_wvalid, vif.l2_wlast));
        if (ar_waiting)
          check(vif.l2_arvalid && vif.l2_araddr == ar_held_addr, "l2.ar_held_until_ready",
                $sformatf("arvalid %b araddr %h, offered %h", vif.l2_arvalid, vif.l2_araddr, ar_held_addr));
        aw_waiting = vif.l2_awvalid && !vif.l2_awready;
        aw_held_addr = vif.l2_awaddr;
        w_waiting = vif.l2_wvalid && !vif.l2_wready;
        w_held_data = vif.l2_wdata;
        w_held_last = vif.l2_wlast;
        ar_waiting = vif.l2_arvalid && !vif.l2_arready;
        ar_held_addr = vif.l2_araddr;

        // Check the ready outputs of the master
        if (run_cycles > READY_RISE_LIMIT) begin
          check(vif.l2_bready, "l2.bready_high", "l2_bready low out of reset");
          check(vif.l2_rready, "l2.rready_high", "l2_rready low out of reset");
        end

        // Take write addresses
        if (aw_fire) begin
          check(vif.l2_awlen == 8'd7, "l2.awlen_is_7", $sformatf("awlen %0d", vif.l2_awlen));
          check(vif.l2_awaddr[7:0] == 8'h00, "l2.aw_row_aligned", $sformatf("awaddr %h", vif.l2_awaddr));
          aw_queue.push_back(longint'(vif.l2_awaddr));
          writes_open++;
          check(writes_open <= 8, "l2.write_bursts_outstanding", $sformatf("%0d write addresses open", writes_open));
        end

        // Take write data
        if (w_fire) begin
          check(vif.l2_wlast == (w_partial == 7), "l2.wlast_on_eighth_beat",
                $sformatf("wlast %b on beat %0d of a burst", vif.l2_wlast, w_partial));
          w_beat_queue.push_back(vif.l2_wdata);
          w_partial = (w_partial == 7) ? 0 : w_partial + 1;
          if (w_partial == 0) begin
            w_bursts++;
            write_data_open++;
            check(write_data_open <= 8, "l2.write_bursts_outstanding",
                  $sformatf("%0d write bursts of data open", write_data_open));
          end
          if (first_w_cycle < 0)
            first_w_cycle = cycle;
          last_w_cycle = cycle;
          w_beats++;
        end

        // Join addresses with whole bursts and store them
        while (aw_queue.size() > 0 && w_bursts > 0) begin
          longint address;
          address = aw_queue.pop_front();
          for (int beat = 0; beat < 8; beat++)
            memory[(address >> 5) + beat] = w_beat_queue.pop_front();
          w_bursts--;
          b_due.push_back(cycle + random_range(b_latency_min, b_latency_max));
          b_code.push_back(pick_response(b_error_percent));
        end

        // Write responses in order
        if (b_fire) begin
          void'(b_due.pop_front());
          void'(b_code.pop_front());
          writes_open--;
          write_data_open--;
        end
        if (b_due.size() > 0 && b_due[0] <= cycle) begin
          vif.l2_bvalid <= 1;
          vif.l2_bresp <= b_code[0];
        end else begin
          vif.l2_bvalid <= 0;
        end

        // Take read addresses
        if (ar_fire) begin
          check(vif.l2_arlen == 8'd7, "l2.arlen_is_7", $sformatf("arlen %0d", vif.l2_arlen));
          check(vif.l2_araddr[7:0] == 8'h00, "l2.ar_row_aligned", $sformatf("araddr %h", vif.l2_araddr));
          ar_queue.push_back(longint'(vif.l2_araddr));
          ar_due.push_back(cycle + random_range(r_latency_min, r_latency_max));
          ar_error_beat.push_back(chance(r_error_percent) ? random_range(0, 7) : -1);
          reads_open++;
          check(reads_open <= 8, "l2.read_bursts_outstanding", $sformatf("%0d read bursts open", reads_open));
        end

        // Read data in order, held while the master waits
        if (r_fire) begin
          if (r_beat == 7) begin
            void'(ar_queue.pop_front());
            void'(ar_due.pop_front());
            void'(ar_error_beat.pop_front());
            reads_open--;
            r_beat = 0;
          end else begin
            r_beat++;
          end
        end
        if (!(vif.l2_rvalid && !r_fire)) begin
          if (ar_queue.size() > 0 && ar_due[0] <= cycle && chance(r_valid_percent)) begin
            vif.l2_rvalid <= 1;
            vif.l2_rdata <= read_line((ar_queue[0] >> 5) + r_beat);
            vif.l2_rlast <= (r_beat == 7);
            if (ar_error_beat[0] == r_beat) begin
              vif.l2_rresp <= chance(50) ? 2'b10 : 2'b11;
              error_responses++;
            end else begin
              vif.l2_rresp <= chance(exokay_percent) ? 2'b01 : 2'b00;
            end
          end else begin
            vif.l2_rvalid <= 0;
            vif.l2_rlast <= 0;
          end
        end

        // Ready for the next cycle
        vif.l2_awready <= chance(aw_ready_percent);
        vif.l2_wready <= chance(w_ready_percent);
        vif.l2_arready <= chance(ar_ready_percent);
      end
    endfunction


    task run();
      forever begin
        @(posedge vif.clk);
        observe_edge();
      end
    endtask

  endclass

endpackage
