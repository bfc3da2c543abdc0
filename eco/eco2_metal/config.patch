The configuration of pdaf_eco2_metal in RTL form: ECO 2's configuration as
the metal-only stage built it on the spare cells. The set's clock gate keeps
pdaf_eco1_metal's enable, which leaves out the limit's address, and the
iteration limit runs on the free clock in spare registers that load where
ECO 2's wider gate would open. The routed netlist of pdaf_eco2_metal is
proved equal to ECO 2's RTL with this file in place of ECO 2's configuration,
and this configuration equal to ECO 2's (eco/metal_proof.mk).

--- a/rtl/pdaf_config.sv
+++ b/rtl/pdaf_config.sv
@@ -252,10 +252,15 @@
       assign slope_b[b][w] = slope_b_q;
     end
 
+    logic set_write;
     logic global_write;
+    logic limit_load;
     logic global_clk;
 
-    assign global_write = bank_write && write_address[7:2] == 6'b010000;
+    assign set_write = bank_write && write_address[7:2] == 6'b010000;
+    assign global_write = set_write && write_address[1:0] != 2'd3;
+    // The spare registers of the limit load where ECO 2's gate would open.
+    assign limit_load = copy | set_write | ~rst_n;
 
     pdaf_clock_gate u_global_gate (
       .clk(clk),
@@ -274,20 +279,36 @@
         defocus_q <= 16'd256;
         settle_q <= 8'd16;
         width_q <= 12'd256;
-        limit_q <= 3'd4;
       end else if (copy) begin
         defocus_q <= defocus[1-b];
         settle_q <= settle[1-b];
         width_q <= width[1-b];
-        limit_q <= limit[1-b];
       end else if (write_address[1:0] == 2'd0) begin
         defocus_q <= write_data;
       end else if (write_address[1:0] == 2'd1) begin
         settle_q <= write_data[7:0];
-      end else if (write_address[1:0] == 2'd2) begin
-        width_q <= write_data[11:0];
       end else begin
-        limit_q <= write_data[2:0];
+        width_q <= write_data[11:0];
+      end
+    end
+
+    // the limit on the free clock, in spare registers with a hold multiplexer
+    logic [2:0] limit_d;
+
+    always_comb begin
+      limit_d = limit_q;
+      if (copy) begin
+        limit_d = limit[1-b];
+      end else if (write_address[1:0] == 2'd3) begin
+        limit_d = write_data[2:0];
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        limit_q <= 3'd4;
+      end else if (limit_load) begin
+        limit_q <= limit_d;
       end
     end
 
