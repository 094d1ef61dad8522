diff -ruN a/rtl/top/raster_partition.sv b/rtl/top/raster_partition.sv
--- a/rtl/top/raster_partition.sv
+++ b/rtl/top/raster_partition.sv
@@ -417,6 +417,7 @@
     .engine_active   (engine_active),
     .engine_error    (engine_error),
     .engine_mark     (engine_mark),
+    .drop_event      (drop_event),
     .triangles       (triangles),
     .drop_count      (drop_count),
     .fragments       (fragments),
diff -ruN a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -41,6 +41,7 @@
   input  logic        engine_active,
   input  logic        engine_error,
   input  logic        engine_mark,
+  input  logic        drop_event,
   input  logic [31:0] triangles,
   input  logic [31:0] drop_count,
   input  logic [31:0] fragments,
@@ -135,13 +136,15 @@
   logic        done_cause;
   logic        error_cause;
   logic        abort_cause;
+  logic        drop_prev;
+  logic        drop_cause;
   logic        status_error;
   logic        status_aborted;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_clear;
 
   // Hold the write address and data
   assign write_fire = aw_held & w_held & !cfg_bvalid & rst_n_port;
@@ -224,6 +227,17 @@
 
   assign core_reset_recent = core_reset_count != 4'd0;
 
+  // Widen the drop event
+  // The register clock sees every second core edge, so the one-cycle event is repeated a
+  // cycle later. The copy has no reset: a reset that cleared it could lose the second half
+  // of a drop that the counter has already counted, and it follows the event, which is low
+  // in a core reset.
+  always_ff @(posedge clk) begin
+    drop_prev <= drop_event;
+  end
+
+  assign drop_cause = drop_event | drop_prev;
+
   // Decode the command handshake
   // engine_mark is set by a core reset and stays set until mark_ack answers it, and commands
   // are refused until mark_ack has fallen again, so that a core reset is never missed.
@@ -327,18 +341,18 @@
   // Compute the interrupt registers
   // A cause set in the cycle of a write of 1 to it stays set.
   always_comb begin
-    irq_clear = 3'd0;
+    irq_clear = 4'd0;
     irq_enable_next = irq_enable;
     if (write_fire && aw_index == INDEX_IRQ_STATUS) begin
-      irq_clear = w_data[2:0];
+      irq_clear = w_data[3:0];
     end
     if (write_fire && aw_index == INDEX_IRQ_ENABLE) begin
-      irq_enable_next = w_data[2:0];
+      irq_enable_next = w_data[3:0];
     end
-    irq_status_next = (irq_status & ~irq_clear) | {abort_cause, error_cause, done_cause};
+    irq_status_next = (irq_status & ~irq_clear) | {drop_cause, abort_cause, error_cause, done_cause};
     if (!rst_n) begin
-      irq_enable_next = 3'd0;
-      irq_status_next = 3'd0;
+      irq_enable_next = 4'd0;
+      irq_status_next = 4'd0;
     end
   end
 
@@ -413,8 +427,8 @@
       INDEX_CLEAR_DEPTH: read_value = clear_depth;
       INDEX_COMMAND: read_value = {26'd0, command_value[3:2], 2'd0, command_value[1:0]};
       INDEX_STATUS: read_value = {29'd0, status_aborted, status_error, busy};
-      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
-      INDEX_IRQ_STATUS: read_value = {29'd0, irq_status};
+      INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
       INDEX_PERF_CLEAR: read_value = 32'd0;
       INDEX_TRIANGLES: read_value = triangles;
       INDEX_DROP_COUNT: read_value = drop_count;
