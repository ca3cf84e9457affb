--- a/rtl/tile/kiosk_metric.sv
+++ b/rtl/tile/kiosk_metric.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
   input  logic start,
   input  logic beat,
   input  logic last,
@@ -32,7 +33,18 @@
   logic pending;
   logic pending_last;
 
-  always_ff @(posedge clk) begin
+  // The slot sums are read only in the cycle after a metric beat (pending), so they load on a beat
+  // alone.
+  logic sum_clk;
+
+  kiosk_clock_gate u_sum_gate (
+    .clk(clk),
+    .enable(beat),
+    .test_enable(scan_en),
+    .gated_clk(sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     slot_sum_q <= slot_sum;
   end
 
@@ -47,18 +59,32 @@
     if (rst) begin
       pending <= 1'b0;
       pending_last <= 1'b0;
-      metric <= '0;
-      valid <= 1'b0;
     end else begin
       pending <= beat;
       pending_last <= last;
-      if (start) begin
-        metric <= '0;
-        valid <= 1'b0;
-      end else if (pending) begin
-        metric <= metric + METRIC_BITS'(beat_sum);
-        valid <= pending_last;
-      end
+    end
+  end
+
+  // The sum and its valid flag change only on a reset, a start or a pending beat.
+  logic metric_clk;
+
+  kiosk_clock_gate u_metric_gate (
+    .clk(clk),
+    .enable(rst || start || pending),
+    .test_enable(scan_en),
+    .gated_clk(metric_clk)
+  );
+
+  always_ff @(posedge metric_clk) begin
+    if (rst) begin
+      metric <= '0;
+      valid <= 1'b0;
+    end else if (start) begin
+      metric <= '0;
+      valid <= 1'b0;
+    end else if (pending) begin
+      metric <= metric + METRIC_BITS'(beat_sum);
+      valid <= pending_last;
     end
   end
 
--- a/rtl/tile/kiosk_tile.sv
+++ b/rtl/tile/kiosk_tile.sv
@@ -47,13 +47,28 @@
     rst_q <= rst;
     tile_id_q <= tile_id;
     bc_valid_q <= bc_valid;
-    bc_data_q <= bc_data;
     command_q <= command_t'(ctl_cmd);
     bf_iterations_q <= ctl_bf_iterations;
     ms_iterations_q <= ctl_ms_iterations;
     halt_q <= ctl_halt;
   end
 
+  // The broadcast pin register takes a beat only when one is valid. Its value is read only in the
+  // cycle after a valid beat (load writes, the metric's beat and its slot sums), so holding it
+  // between beats changes nothing at the pins, and its 256 clock pins idle between broadcasts.
+  logic broadcast_clk;
+
+  kiosk_clock_gate u_broadcast_gate (
+    .clk(clk),
+    .enable(bc_valid),
+    .test_enable(scan_en),
+    .gated_clk(broadcast_clk)
+  );
+
+  always_ff @(posedge broadcast_clk) begin
+    bc_data_q <= bc_data;
+  end
+
   // control
   logic syndrome_zero;
   logic load_mode;
@@ -279,6 +294,7 @@
   kiosk_metric u_metric (
     .clk(clk),
     .rst(rst_q),
+    .scan_en(scan_en),
     .start(metric_start),
     .beat(metric_beat),
     .last(metric_last),
@@ -307,6 +323,20 @@
     st_metric <= metric;
     st_metric_valid <= metric_valid && !metric_start;
     rd_valid <= read_out;
+  end
+
+  // The read-out register loads zero in every cycle without read-out, so it changes only in a
+  // read-out cycle and the cycle after one (rd_valid); the reset clears it as before.
+  logic readout_clk;
+
+  kiosk_clock_gate u_readout_gate (
+    .clk(clk),
+    .enable(read_out || rd_valid || rst_q),
+    .test_enable(scan_en),
+    .gated_clk(readout_clk)
+  );
+
+  always_ff @(posedge readout_clk) begin
     rd_data <= read_out ? beat_decision : '0;
   end
 
