--- a/tb/pimseq_tb.sv
+++ b/tb/pimseq_tb.sv
@@ -3,7 +3,7 @@
 module pimseq_tb;
   import pimseq_model_pkg::*;
 
-  localparam bit [31:0] ID_VALUE      = 32'h5053_0001;
+  localparam bit [31:0] ID_VALUE      = 32'h5053_0002;
   localparam bit [31:0] TIMING_RESET  = 32'h0000_110C;
   localparam bit [31:0] TIMING_MASK   = 32'h0000_331F;
   localparam bit [31:0] PACK_RESET    = 32'h0020_0100;
@@ -703,7 +703,7 @@
       fail($sformatf("write of register %h not acknowledged", address));
     case (address[11:2])
       10'h001: expected_timing = timing_after_write(data);
-      10'h002: expected_pack = data & PACK_MASK;
+      10'h002: expected_pack = (data & PACK_MASK) == 0 ? 32'h0020_0000 : data & PACK_MASK;
       default: ;
     endcase
   endtask
@@ -1418,6 +1418,8 @@
     bit        done;
     longint    commands;
     longint    start;
+    longint    latency;
+    int        owed;
 
     // Reset values and access types
     csr_expect(12'h000, ID_VALUE, "ID");
@@ -1452,13 +1454,59 @@
     drain();
     set_timing(12, 1, 1);
 
-    // Groups never close with both PACK fields at zero
+    // PACK guard in mid-traffic, ending on a partly filled group
+    queue_requests(400, PATTERN_MIXED, 3);
+    wait_queue_below(300);
+    set_pack(0, 0);
+    if (req_queue.size() == 0)
+      fail("traffic ended before the PACK write with both fields 0");
+    csr_expect(12'h008, 32'h0020_0000, "PACK after writing both fields 0");
+    wait_queue_below(1);
+    queue_banks(0, '{0, 1, 2, 3}, 16'h0777);
+    wait_queue_below(1);
+    start = cycle;
+    owed = model.outstanding();
+
+    // With idle_close at 32 the head group answers within 77 cycles of the last request, and the
+    // rest follow at one a cycle on the response link
+    while (model.outstanding() != 0 && cycle - start <= 77 + owed)
+      @(posedge clk_core);
+    if (model.outstanding() != 0) begin
+      fail($sformatf("%0d of %0d requests unanswered %0d cycles after the last request, with PACK written as 0",
+                     model.outstanding(), owed, cycle - start));
+      set_pack(256, 32);
+      drain();
+    end
+    csr_expect(12'h000, ID_VALUE, "ID");
+
+    // Guard from the first cycle after a core reset and after a register-port reset
+    core_reset(32, 0, 0);
+    set_pack(0, 0);
+    csr_expect(12'h008, 32'h0020_0000, "PACK written with both fields 0 after a core reset");
+    set_pack(7, 0);
+    csr_port_reset(8);
     set_pack(0, 0);
+    csr_expect(12'h008, 32'h0020_0000, "PACK written with both fields 0 after rst_csr_n");
+
+    // One field 0 reads back as written and closes as in 1.1
+    set_pack(0, 5);
+    csr_expect(12'h008, 32'h0005_0000, "PACK with close_timeout 0");
+    close_latency(0, 0, 9, 16'h077A, latency);
+    if (latency < 5 || latency > 25)
+      fail($sformatf("command %0d cycles after a request with idle_close 5", latency));
+    set_pack(7, 0);
+    csr_expect(12'h008, 32'h0000_0007, "PACK with idle_close 0");
+    close_latency(1, 0, 9, 16'h077A, latency);
+    if (latency < 7 || latency > 27)
+      fail($sformatf("command %0d cycles after a request with close_timeout 7", latency));
+
+    // A group held open for the idle close below
+    set_pack(0, 255);
     commands = model.commands[0];
     queue_banks(0, '{0, 1, 2, 3}, 16'h0777);
-    core_cycles(600);
+    core_cycles(100);
     if (model.commands[0] != commands || model.outstanding() != 4)
-      fail("a group closed with close_timeout and idle_close at 0");
+      fail("a group closed within 100 cycles with close_timeout 0 and idle_close 255");
     set_pack(0, 8);
     core_cycles(150);
     if (model.outstanding() != 0)
