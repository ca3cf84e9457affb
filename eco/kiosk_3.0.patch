--- a/rtl/tile/kiosk_tile.sv
+++ b/rtl/tile/kiosk_tile.sv
@@ -342,8 +342,10 @@
 
   // no decoding state may change at the edge after the halt register is seen high
   // the reset overrides the halt, so a cycle with the reset register high starts no check
+  // The property holds in functional mode. In shift mode scan_en opens every clock gate through its test
+  // enable, so the decoding state loads while the halt register is high, and scan_en disables the check.
   property halt_freezes_decoding;
-    @(posedge clk) disable iff (rst_q)
+    @(posedge clk) disable iff (rst_q || scan_en)
     halt_q && !rst_q |=> $stable({
       decision,
       magnitude,
--- a/rtl/top/kiosk_top.sv
+++ b/rtl/top/kiosk_top.sv
@@ -250,6 +250,8 @@
   assign unused_scan = ^scan_in[TILE_CHAINS +: AXI_CHAINS];
 
   // a flag during bit flipping or min-sum reaches every tile's halt input one cycle later
+  // The halt registers and the flags' pin registers sit behind no clock gate, so the property holds in
+  // shift mode as well, where scan_en opens the gates.
   halt_follows_flag: assert property (
     @(posedge clk) disable iff (core_reset)
     (decoding && |st_converged) |=> &ctl_halt
