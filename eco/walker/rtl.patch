--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -27,7 +27,7 @@
   input  logic                      pick_next_valid,
   input  logic [10:0]               pick_next_descriptor,
 
-  input  logic                      read_hold,
+  input  logic [7:0]                read_hold,
   input  logic                      arm_valid,
   input  logic                      arm_forced,
   input  logic [10:0]               arm_descriptor,
@@ -35,7 +35,7 @@
   input  logic                      disarm_valid,
   input  logic [10:0]               disarm_descriptor,
 
-  output logic                      trigger_read_valid,
+  output logic                      trigger_read_request,
   output logic [10:0]               trigger_read_descriptor,
   input  logic [7:0][127:0]         trigger_read_data,
 
@@ -88,7 +88,11 @@
   logic [ENTRIES-1:0]        pending_ahead;
   logic [ENTRIES-1:0]        pending_candidates;
   logic [10:0]               pending_next;
+  logic                      trigger_read_valid;
+  logic                      pending_request;
+  logic                      read_held;
   logic                      pending_read;
+  logic                      direct_request;
   logic                      direct_read;
   logic                      arm_first;
   logic                      arm_read;
@@ -175,17 +179,26 @@
     end
   end
 
-  assign arm_first    = arm_valid & arm_forced;
-  assign pending_read = any_pending & ~read_hold & ~arm_first;
-  assign direct_read  = ~any_pending & ~read_hold & ~arm_first & pick_valid & pick_next_valid;
-  assign arm_read     = arm_valid & ~read_hold & (arm_first | (~any_pending & ~(pick_valid & pick_next_valid)));
+  // The read is chosen as if no command held the walker, so the SRAM
+  // address and select stay off the hold. A command holds only the reads of
+  // its own SRAM: the SRAMs take the hold per SRAM, and a held read is not
+  // issued. A held pick joins the queue, and a held queued walk stays next.
+  // An ARM never shares the command register with a held command.
+  assign arm_first       = arm_valid & arm_forced;
+  assign pending_request = any_pending & ~arm_first;
+  assign direct_request  = ~any_pending & ~arm_first & pick_valid & pick_next_valid;
+  assign read_held       = read_hold[trigger_read_descriptor[2:0]];
+  assign pending_read    = pending_request & ~read_held;
+  assign direct_read     = direct_request & ~read_held;
+  assign arm_read        = arm_valid & ~(|read_hold) & (arm_first | (~any_pending & ~(pick_valid & pick_next_valid)));
 
-  assign trigger_read_valid = pending_read | direct_read | arm_read;
+  assign trigger_read_request = pending_request | direct_request | arm_read;
+  assign trigger_read_valid   = pending_read | direct_read | arm_read;
 
   always_comb begin
-    if (pending_read) begin
+    if (pending_request) begin
       trigger_read_descriptor = pending_next;
-    end else if (direct_read) begin
+    end else if (direct_request) begin
       trigger_read_descriptor = pick_next_descriptor;
     end else begin
       trigger_read_descriptor = arm_descriptor;
@@ -208,10 +221,12 @@
     end
   end
 
+  // The staged fields load on a held request too, which stage_valid
+  // leaves unread.
   always_ff @(posedge clk) begin
-    if (trigger_read_valid) begin
+    if (trigger_read_request) begin
       stage_arm        <= arm_read;
-      stage_select     <= pending_read ? pending_select : pick_select;
+      stage_select     <= pending_request ? pending_select : pick_select;
       stage_descriptor <= trigger_read_descriptor;
     end
   end
--- a/rtl/command_intake.sv
+++ b/rtl/command_intake.sv
@@ -21,7 +21,7 @@
   input  logic          trigger_granted,
   output logic          put_write_valid,
   input  logic          put_granted,
-  output logic          trigger_hold,
+  output logic [7:0]    trigger_hold,
   output logic          put_hold,
 
   output logic          write_valid,
@@ -63,6 +63,7 @@
   logic          descriptor_opcode;
   logic          good;
   logic          forced;
+  logic          hold_command;
 
   // ---------------------------------------------------------------------------
   // Command register
@@ -136,9 +137,16 @@
 
   assign write_forced = forced;
   assign arm_forced   = forced;
-  assign trigger_hold = ((trigger_write_valid | link_read_valid) & forced) | link_write_valid;
   assign put_hold     = put_write_valid & forced;
 
+  // A command holds the walker only from the trigger-word SRAM that it
+  // addresses, and the hold comes from the command register alone.
+  assign hold_command = ((trigger_write_valid | link_read_valid) & forced) | link_write_valid;
+
+  for (genvar ram = 0; ram < 8; ram++) begin : g_hold
+    assign trigger_hold[ram] = hold_command & (command_descriptor[2:0] == ram);
+  end
+
   always_ff @(posedge clk) begin
     if (accept) begin
       wait_count <= 6'd0;
--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -6,7 +6,8 @@
   input  logic               clk,
   input  logic               test_enable,
 
-  input  logic               trigger_read_valid,
+  input  logic               trigger_read_request,
+  input  logic [7:0]         trigger_read_hold,
   input  logic [10:0]        trigger_read_descriptor,
   input  logic               put_read_valid,
   input  logic [10:0]        put_read_descriptor,
@@ -25,6 +26,8 @@
 );
 
   logic               trigger_command;
+  logic [7:0]         trigger_read_here;
+  logic [7:0]         command_select;
   logic               trigger_conflict;
   logic               put_conflict;
   logic [115:0]       link_word;
@@ -34,10 +37,16 @@
   // Command access
   // ---------------------------------------------------------------------------
 
-  // Reads win the SRAM. A command that has waited its bound holds the reader
-  // off upstream, so it finds no conflict here.
+  // Reads win the SRAM. A command that holds the walker from its SRAM finds
+  // no read there, so it finds no conflict.
+  for (genvar ram = 0; ram < 8; ram++) begin : g_select
+    assign trigger_read_here[ram] = trigger_read_request & ~trigger_read_hold[ram]
+                                  & (trigger_read_descriptor[2:0] == ram);
+    assign command_select[ram]    = command_descriptor[2:0] == ram;
+  end
+
   assign trigger_command  = trigger_write_valid | link_read_valid | link_write_valid;
-  assign trigger_conflict = trigger_read_valid & (trigger_read_descriptor[2:0] == command_descriptor[2:0]);
+  assign trigger_conflict = |(trigger_read_here & command_select);
   assign put_conflict     = put_read_valid & (put_read_descriptor[2:0] == command_descriptor[2:0]);
   assign trigger_granted  = trigger_command & ~trigger_conflict;
   assign put_granted      = put_write_valid & ~put_conflict;
@@ -51,21 +60,19 @@
   // ---------------------------------------------------------------------------
 
   for (genvar ram = 0; ram < 8; ram++) begin : g_ram
-    logic       trigger_read_here;
     logic       trigger_command_here;
     logic       put_read_here;
     logic       put_write_here;
     logic [7:0] trigger_address;
     logic [7:0] put_address;
 
-    assign trigger_read_here    = trigger_read_valid & (trigger_read_descriptor[2:0] == ram);
-    assign trigger_command_here = trigger_granted & (command_descriptor[2:0] == ram);
-    assign trigger_address      = trigger_read_here ? trigger_read_descriptor[10:3] : command_descriptor[10:3];
+    assign trigger_command_here = trigger_granted & command_select[ram];
+    assign trigger_address      = trigger_read_here[ram] ? trigger_read_descriptor[10:3] : command_descriptor[10:3];
 
     descriptor_ram u_trigger_ram (
       .clk          (clk),
       .test_enable  (test_enable),
-      .enable       (trigger_read_here | trigger_command_here),
+      .enable       (trigger_read_here[ram] | trigger_command_here),
       .write_enable (trigger_command_here & ~link_read_valid),
       .address      (trigger_address),
       .write_data   (trigger_write_data),
--- a/rtl/trigger_engine.sv
+++ b/rtl/trigger_engine.sv
@@ -85,7 +85,7 @@
   logic                      trigger_granted;
   logic                      put_write_valid;
   logic                      put_granted;
-  logic                      trigger_hold;
+  logic [7:0]                trigger_hold;
   logic                      put_hold;
   logic                      write_valid;
   logic                      write_forced;
@@ -180,7 +180,7 @@
   logic [10:0]               picked_descriptor;
   logic                      credit_available;
 
-  logic                      trigger_read_valid;
+  logic                      trigger_read_request;
   logic [10:0]               trigger_read_descriptor;
   logic [7:0][127:0]         trigger_read_data;
   logic [7:0][127:0]         put_read_data;
@@ -543,7 +543,7 @@
     .arm_taken                (arm_taken),
     .disarm_valid             (disarm_valid),
     .disarm_descriptor        (disarm_descriptor),
-    .trigger_read_valid       (trigger_read_valid),
+    .trigger_read_request     (trigger_read_request),
     .trigger_read_descriptor  (trigger_read_descriptor),
     .trigger_read_data        (trigger_read_data),
     .picked_read              (picked_read),
@@ -593,7 +593,8 @@
   descriptor_store u_descriptor_store (
     .clk                     (clk),
     .test_enable             (scan_en),
-    .trigger_read_valid      (trigger_read_valid),
+    .trigger_read_request    (trigger_read_request),
+    .trigger_read_hold       (trigger_hold),
     .trigger_read_descriptor (trigger_read_descriptor),
     .put_read_valid          (pick_valid),
     .put_read_descriptor     (pick_descriptor),
