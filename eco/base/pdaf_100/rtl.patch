--- a/rtl/pdaf_config.sv
+++ b/rtl/pdaf_config.sv
@@ -57,14 +57,8 @@
   assign open_present = present[open_bank];
   assign next_bank_free = ~bank_in_flight[next_bank];
 
-  // The loop releases a frame that its end lets leave in the cycle after the
-  // end, and the release takes effect at the edge after that. Both stores
-  // count as bound in the cycle after a frame end, so that a table load right
-  // behind it waits one cycle and sees the frame gone.
-  logic end_before;
-
   for (genvar s = 0; s < 2; s++) begin : g_store
-    assign store_bound[s] = end_before || (bank_in_flight[0] && store[0] == s) || (bank_in_flight[1] && store[1] == s);
+    assign store_bound[s] = (bank_in_flight[0] && store[0] == s) || (bank_in_flight[1] && store[1] == s);
   end
 
   logic dropped_now;
@@ -76,12 +70,10 @@
       next_bank <= 1'b0;
       oldest_bank <= 1'b0;
       operand_bank <= 1'b0;
-      end_before <= 1'b0;
     end else begin
       next_bank <= next_bank ^ frame_start;
       oldest_bank <= oldest_bank ^ bank_release;
       operand_bank <= operand_bank ^ bank_release;
-      end_before <= frame_end;
     end
   end
 
