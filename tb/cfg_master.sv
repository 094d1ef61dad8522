// AXI4-Lite register master
package cfg_master_pkg;
  import bench_pkg::*;

  class cfg_master;
    virtual raster_bench_if vif;

    // Behaviour, set by the bench
    int skew_percent = 30;
    int response_stall_percent = 20;
    int timeout_cycles = 400;

    // Register cycles from the request to the address handshake of the last read
    int last_accept_delay = 0;

    bit write_active = 0;
    bit read_active = 0;

    // Slave handshake state at the last edge
    bit         b_waiting = 0;
    bit [1:0]   b_held = 0;
    bit         r_waiting = 0;
    bit [31:0]  r_held_data = 0;
    bit [1:0]   r_held_response = 0;
    int         addresses_taken = 0;
    int         data_taken = 0;
    int         responses_taken = 0;
    int         reads_taken = 0;
    int         read_data_taken = 0;

    function new(virtual raster_bench_if bench_vif);
      vif = bench_vif;
      vif.cfg_awvalid = 0;
      vif.cfg_awaddr = 0;
      vif.cfg_wvalid = 0;
      vif.cfg_wdata = 0;
      vif.cfg_bready = 0;
      vif.cfg_arvalid = 0;
      vif.cfg_araddr = 0;
      vif.cfg_rready = 0;
    endfunction

    // Write one register
    task write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
               output bit completed);
      bit address_done;
      bit data_done;
      int address_delay;
      int data_delay;
      int waited;
      address_done = 0;
      data_done = 0;
      address_delay = 0;
      data_delay = 0;
      waited = 0;
      completed = 0;
      response = 2'bxx;
      while (write_active)
        @(posedge vif.reg_clk);
      write_active = 1;

      // Offer address and data apart now and then
      if (chance(skew_percent)) begin
        if (chance(50))
          address_delay = random_range(1, 3);
        else
          data_delay = random_range(1, 3);
      end
      vif.cfg_awaddr <= address;
      vif.cfg_wdata <= data;
      vif.cfg_awvalid <= (address_delay == 0);
      vif.cfg_wvalid <= (data_delay == 0);
      vif.cfg_bready <= !chance(response_stall_percent);

      // Hold each channel until it is taken, then wait for the response
      forever begin
        @(posedge vif.reg_clk);
        if (!vif.reg_rst_n) begin
          vif.cfg_awvalid <= 0;
          vif.cfg_wvalid <= 0;
          vif.cfg_bready <= 0;
          write_active = 0;
          return;
        end
        if (vif.cfg_awvalid && vif.cfg_awready) begin
          address_done = 1;
          vif.cfg_awvalid <= 0;
        end else if (!address_done && address_delay > 0) begin
          address_delay--;
          if (address_delay == 0)
            vif.cfg_awvalid <= 1;
        end
        if (vif.cfg_wvalid && vif.cfg_wready) begin
          data_done = 1;
          vif.cfg_wvalid <= 0;
        end else if (!data_done && data_delay > 0) begin
          data_delay--;
          if (data_delay == 0)
            vif.cfg_wvalid <= 1;
        end
        if (vif.cfg_bvalid && vif.cfg_bready) begin
          response = vif.cfg_bresp;
          completed = 1;
          vif.cfg_bready <= 0;
          break;
        end
        if (!vif.cfg_bready)
          vif.cfg_bready <= !chance(response_stall_percent);
        waited++;
        if (waited > timeout_cycles) begin
          check(0, "cfg.write_completes", $sformatf("no write response at %h after %0d cycles", address, waited));
          vif.cfg_awvalid <= 0;
          vif.cfg_wvalid <= 0;
          vif.cfg_bready <= 0;
          break;
        end
      end
      write_active = 0;
    endtask

    // Read one register
    task read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
              output bit completed);
      bit address_done;
      int waited;
      int accept_delay;
      address_done = 0;
      waited = 0;
      accept_delay = 0;
      completed = 0;
      data = 'x;
      response = 2'bxx;
      while (read_active)
        @(posedge vif.reg_clk);
      read_active = 1;
      vif.cfg_araddr <= address;
      vif.cfg_arvalid <= 1;
      vif.cfg_rready <= !chance(response_stall_percent);

      // Hold the address until it is taken, then wait for the data
      forever begin
        @(posedge vif.reg_clk);
        if (!vif.reg_rst_n) begin
          vif.cfg_arvalid <= 0;
          vif.cfg_rready <= 0;
          read_active = 0;
          return;
        end
        if (vif.cfg_arvalid && vif.cfg_arready) begin
          address_done = 1;
          accept_delay = waited;
          vif.cfg_arvalid <= 0;
        end
        if (vif.cfg_rvalid && vif.cfg_rready) begin
          data = vif.cfg_rdata;
          response = vif.cfg_rresp;
          completed = 1;
          vif.cfg_rready <= 0;
          break;
        end
        if (!vif.cfg_rready)
          vif.cfg_rready <= !chance(response_stall_percent);
        waited++;
        if (waited > timeout_cycles) begin
          check(0, "cfg.read_completes", $sformatf("no read data at %h after %0d cycles", address, waited));
          vif.cfg_arvalid <= 0;
          vif.cfg_rready <= 0;
          break;
        end
      end
      last_accept_delay = accept_delay;
      read_active = 0;
    endtask

    // Check the slave's side of each handshake
    function void observe_edge();
      if (!vif.reg_rst_n) begin
        b_waiting = 0;
        r_waiting = 0;
        addresses_taken = 0;
        data_taken = 0;
        responses_taken = 0;
        reads_taken = 0;
        read_data_taken = 0;
        return;
      end
      if (b_waiting)
        check(vif.cfg_bvalid && vif.cfg_bresp == b_held, "cfg.b_held_until_ready",
              $sformatf("bvalid %b bresp %b", vif.cfg_bvalid, vif.cfg_bresp));
      if (r_waiting)
        check(vif.cfg_rvalid && vif.cfg_rdata == r_held_data && vif.cfg_rresp == r_held_response,
              "cfg.r_held_until_ready", $sformatf("rvalid %b rdata %h", vif.cfg_rvalid, vif.cfg_rdata));
      if (vif.cfg_bvalid)
        check(addresses_taken > responses_taken && data_taken > responses_taken, "cfg.response_follows_request",
              "cfg_bvalid before the address and data were taken");
      if (vif.cfg_rvalid)
        check(reads_taken > read_data_taken, "cfg.response_follows_request",
              "cfg_rvalid before the address was taken");
      if (vif.cfg_awvalid && vif.cfg_awready)
        addresses_taken++;
      if (vif.cfg_wvalid && vif.cfg_wready)
        data_taken++;
      if (vif.cfg_bvalid && vif.cfg_bready)
        responses_taken++;
      if (vif.cfg_arvalid && vif.cfg_arready)
        reads_taken++;
      if (vif.cfg_rvalid && vif.cfg_rready)
        read_data_taken++;
      b_waiting = vif.cfg_bvalid && !vif.cfg_bready;
      b_held = vif.cfg_bresp;
      r_waiting = vif.cfg_rvalid && !vif.cfg_rready;
      r_held_data = vif.cfg_rdata;
      r_held_response = vif.cfg_rresp;
    endfunction

    task monitor();
      forever begin
        @(posedge vif.reg_clk);
        observe_edge();
      end
    endtask

  endclass

endpackage
