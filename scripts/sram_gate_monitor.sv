// SRAM clock gate monitor

// Totals over every SRAM
package sram_gate_totals;

  int unsigned srams;
  longint unsigned cycles;
  longint unsigned reads;
  longint unsigned writes;
  longint unsigned misses;

  function automatic void add(int unsigned sram_cycles, int unsigned sram_reads, int unsigned sram_writes,
                              int unsigned sram_misses);
    srams++;
    cycles += sram_cycles;
    reads += sram_reads;
    writes += sram_writes;
    misses += sram_misses;
    if (srams == 48) begin
      $display("sram gates: %0d SRAMs, %0d cycles each, read duty %.1f%%, write duty %.1f%%, %0d cycles missed",
               srams, cycles / srams, 100.0 * reads / cycles, 100.0 * writes / cycles, misses);
      if (misses == 0 && reads > 0 && writes > 0) begin
        $display("sram gates: PASS");
      end else begin
        $display("sram gates: FAIL");
      end
    end
  endfunction

endpackage

module sram_gate_monitor (
  input logic clk,
  input logic ren,
  input logic wen,
  input logic read_clk,
  input logic write_clk
);

  int unsigned read_accesses;
  int unsigned write_accesses;
  int unsigned read_edges;
  int unsigned write_edges;
  int unsigned cycles;
  int unsigned misses;

  // Count the accesses that each core edge takes
  always @(posedge clk) begin
    cycles++;
    if (ren === 1'b1) read_accesses++;
    if (wen === 1'b1) write_accesses++;
  end

  // Count the edges that reach the SRAM
  always @(posedge read_clk) read_edges++;
  always @(posedge write_clk) write_edges++;

  // Compare at every falling edge, once both counts of the cycle are settled
  always @(negedge clk) begin
    if (read_edges != read_accesses || write_edges != write_accesses) begin
      misses++;
      if (misses <= 3) begin
        $display("sram gates: MISS %m at %0t ns, read edges %0d for %0d reads, write edges %0d for %0d writes",
                 $time, read_edges, read_accesses, write_edges, write_accesses);
      end
      read_edges = read_accesses;
      write_edges = write_accesses;
    end
  end

  // Add this SRAM to the totals
  final begin
    sram_gate_totals::add(cycles, read_accesses, write_accesses, misses);
  end

endmodule

// Watch every SRAM wrapper; the case SRAM_GATE_CASE_UNGATED watches the ungated clock instead
`ifdef SRAM_GATE_CASE_UNGATED
bind tile_ram sram_gate_monitor u_sram_gate_monitor (
  .clk       (clk),
  .ren       (ren),
  .wen       (wen),
  .read_clk  (clk),
  .write_clk (clk)
);
`else
bind tile_ram sram_gate_monitor u_sram_gate_monitor (
  .clk       (clk),
  .ren       (ren),
  .wen       (wen),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);
`endif
