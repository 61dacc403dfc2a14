--- a/rtl/csr_port.sv
+++ b/rtl/csr_port.sv
@@ -30,7 +30,7 @@
   localparam logic [9:0] ADDR_PACK   = 10'h002;
   localparam logic [9:0] ADDR_STATUS = 10'h003;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5053_0002;
 
   // clk_csr side
   logic        port_req;
@@ -198,13 +198,20 @@
     end
   end
 
+  // A PACK write with both fields 0 would leave the last open group open for good,
+  // so idle_close takes its reset value instead
+  logic [7:0] idle_written;
+
+  assign idle_written = core_wdata[9:0] == 10'd0 && core_wdata[23:16] == 8'd0 ? 8'd32
+                      : core_wdata[23:16];
+
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       close_timeout <= 10'd256;
       idle_close    <= 8'd32;
     end else if (write_access && core_addr == ADDR_PACK) begin
       close_timeout <= core_wdata[9:0];
-      idle_close    <= core_wdata[23:16];
+      idle_close    <= idle_written;
     end
   end
 
