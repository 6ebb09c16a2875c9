--- a/rtl/command_intake.sv
+++ b/rtl/command_intake.sv
@@ -142,11 +142,13 @@
   // addresses, and the hold comes from the command register alone.
   assign hold_command = ((trigger_write_valid | link_read_valid) & forced) | link_write_valid;
 
-  // A forced put-field write holds the pick only of the descriptors in its
-  // own put-field SRAM.
+  // Held branch of the release 1.3 ECO: the put-field hold with its
+  // condition put_write_valid & forced taken as true. This copy is never a
+  // design; its netlist gives the picker's function in the cycles of a
+  // forced put-field write only (Shannon cofactor).
   for (genvar ram = 0; ram < 8; ram++) begin : g_hold
     assign trigger_hold[ram] = hold_command & (command_descriptor[2:0] == ram);
-    assign put_hold[ram]     = put_write_valid & forced & (command_descriptor[2:0] == ram);
+    assign put_hold[ram]     = command_descriptor[2:0] == ram;
   end
 
   always_ff @(posedge clk) begin
