--- a/rtl/command_intake.sv
+++ b/rtl/command_intake.sv
@@ -22,7 +22,7 @@
   output logic          put_write_valid,
   input  logic          put_granted,
   output logic [7:0]    trigger_hold,
-  output logic          put_hold,
+  output logic [7:0]    put_hold,
 
   output logic          write_valid,
   output logic          write_forced,
@@ -137,14 +137,16 @@
 
   assign write_forced = forced;
   assign arm_forced   = forced;
-  assign put_hold     = put_write_valid & forced;
 
   // A command holds the walker only from the trigger-word SRAM that it
   // addresses, and the hold comes from the command register alone.
   assign hold_command = ((trigger_write_valid | link_read_valid) & forced) | link_write_valid;
 
+  // A forced put-field write holds the pick only of the descriptors in its
+  // own put-field SRAM.
   for (genvar ram = 0; ram < 8; ram++) begin : g_hold
     assign trigger_hold[ram] = hold_command & (command_descriptor[2:0] == ram);
+    assign put_hold[ram]     = put_write_valid & forced & (command_descriptor[2:0] == ram);
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/fire_picker.sv
+++ b/rtl/fire_picker.sv
@@ -13,7 +13,7 @@
   input  logic [ENTRIES-1:0]        entry_next_valid,
   input  logic [ENTRIES-1:0][10:0]  entry_next_descriptor,
   input  logic                      credit_available,
-  input  logic                      pick_blocked,
+  input  logic [7:0]                pick_hold,
 
   output logic                      pick_valid,
   output logic [ENTRIES-1:0]        pick_select,
@@ -26,6 +26,7 @@
 );
 
   logic               pick_possible;
+  logic [ENTRIES-1:0] held;
   logic [ENTRIES-1:0] requests;
   logic [ENTRIES-1:0] ahead;
   logic [ENTRIES-1:0] candidates;
@@ -35,17 +36,25 @@
   // Round-robin arbiter
   // ---------------------------------------------------------------------------
 
-  assign pick_possible = (|entry_fired) & credit_available & ~pick_blocked;
-  assign requests      = pick_possible ? entry_fired : '0;
+  // A held entry's put read would meet a forced write to its put-field
+  // SRAM, so it waits and the entries of the other SRAMs go on.
+  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_held
+    assign held[entry] = pick_hold[entry_descriptor[entry][2:0]];
+  end
+
+  assign pick_possible = (|entry_fired) & credit_available;
+  assign requests      = pick_possible ? entry_fired & ~held : '0;
   assign ahead         = requests & priority_mask;
   assign candidates    = (|ahead) ? ahead : requests;
   assign pick_select   = candidates & (~candidates + 1'b1);
   assign pick_valid    = |requests;
 
+  // The pointer stays in a cycle of a forced put-field write, so that a held
+  // entry keeps its turn rather than wait for every entry after the pick.
   always_ff @(posedge clk) begin
     if (reset) begin
       priority_mask <= '1;
-    end else if (pick_valid) begin
+    end else if (pick_valid && !(|pick_hold)) begin
       priority_mask <= ~(pick_select | (pick_select - 1'b1));
     end
   end
--- a/rtl/trigger_engine.sv
+++ b/rtl/trigger_engine.sv
@@ -86,7 +86,7 @@
   logic                      put_write_valid;
   logic                      put_granted;
   logic [7:0]                trigger_hold;
-  logic                      put_hold;
+  logic [7:0]                put_hold;
   logic                      write_valid;
   logic                      write_forced;
   logic [9:0]                write_counter;
@@ -504,7 +504,7 @@
     .entry_next_valid      (entry_next_valid),
     .entry_next_descriptor (entry_next_descriptor),
     .credit_available      (credit_available),
-    .pick_blocked          (put_hold),
+    .pick_hold             (put_hold),
     .pick_valid            (pick_valid),
     .pick_select           (pick_select),
     .pick_descriptor       (pick_descriptor),
