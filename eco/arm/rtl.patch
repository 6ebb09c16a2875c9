--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -35,8 +35,8 @@
   input  logic                      disarm_valid,
   input  logic [10:0]               disarm_descriptor,
 
-  output logic                      trigger_read_request,
-  output logic [10:0]               trigger_read_descriptor,
+  output logic [7:0]                trigger_read_enable,
+  output logic [7:0][7:0]           trigger_read_address,
   input  logic [7:0][127:0]         trigger_read_data,
 
   output logic                      picked_read,
@@ -46,6 +46,11 @@
   output logic [127:0]              install_word,
   output logic                      install_send_reached,
   output logic                      install_recv_reached,
+  output logic [ENTRIES-1:0]        queue_install_select,
+  output logic [10:0]               queue_install_descriptor,
+  output logic [127:0]              queue_install_word,
+  output logic                      queue_install_send_reached,
+  output logic                      queue_install_recv_reached,
   output logic                      refused_arm,
 
   input  logic                      bus0_valid,
@@ -88,23 +93,29 @@
   logic [ENTRIES-1:0]        pending_ahead;
   logic [ENTRIES-1:0]        pending_candidates;
   logic [10:0]               pending_next;
-  logic                      trigger_read_valid;
-  logic                      pending_request;
-  logic                      read_held;
-  logic                      pending_read;
   logic                      direct_request;
   logic                      direct_read;
+  logic [2:0]                direct_ram;
   logic                      arm_first;
   logic                      arm_read;
+  logic [2:0]                arm_ram;
+  logic                      queue_request;
+  logic                      queue_read;
+  logic                      queue_arm;
+  logic [10:0]               queue_descriptor;
+  logic [2:0]                queue_ram;
+  logic [7:0]                direct_owns;
 
   logic                      stage_valid;
-  logic                      stage_arm;
   logic [ENTRIES-1:0]        stage_select;
   logic [10:0]               stage_descriptor;
+  logic                      queue_stage_valid;
+  logic                      queue_stage_arm;
+  logic [ENTRIES-1:0]        queue_stage_select;
+  logic [10:0]               queue_stage_descriptor;
 
   logic                      kill;
-  logic                      chain_install;
-  logic                      arm_install;
+  logic                      queue_kill;
   logic [ENTRIES-1:0]        free_select;
 
   logic                      bus0_delay1_valid;
@@ -123,12 +134,9 @@
   logic [5:0]                history_valid;
   logic [5:0][9:0]           history_counter;
   logic [5:0][47:0]          history_value;
-  logic [9:0]                word_send_counter;
-  logic [9:0]                word_recv_counter;
-  logic [47:0]               word_send_limit;
-  logic [47:0]               word_recv_limit;
-  logic [5:0]                send_history_hit;
-  logic [5:0]                recv_history_hit;
+  logic [1:0][127:0]         compare_word;
+  logic [1:0]                compare_send_reached;
+  logic [1:0]                compare_recv_reached;
 
   logic [1:0][ENTRIES-1:0]        probe_owed;
   logic [1:0][ENTRIES-1:0]        probe_forced;
@@ -153,12 +161,15 @@
   // Read selection
   // ---------------------------------------------------------------------------
 
-  // Walks queued behind a held cycle go first, then a pick's own successor,
-  // then a head arm in a cycle with no successor read. An arm that has
-  // waited WRITE_WAIT cycles goes first instead, and the entry picked in its
-  // cycle joins the queue. While picks keep coming, the queue never empties
-  // and every later pick's walk joins it, so queued walks are read
-  // round-robin: a fixed order let low entries that refire starve the rest.
+  // The walker reads two trigger words a cycle from two different SRAMs. The
+  // direct read takes the successor of the pick in its own cycle. The queue
+  // read takes the queued walks round-robin, else a head arm. A queued walk
+  // has its SRAM ahead of the direct read, so it waits only for commands; the
+  // direct walk of that SRAM then joins the queue. A head arm yields its SRAM
+  // to the direct read until it is forced after WRITE_WAIT cycles. It then
+  // goes ahead of the queue and holds the direct read of its own SRAM (the
+  // command intake adds that SRAM to the hold), so it delays no direct read
+  // of another SRAM.
   assign any_pending        = |entry_pending;
   assign pending_ahead      = entry_pending & pending_mask;
   assign pending_candidates = (|pending_ahead) ? pending_ahead : entry_pending;
@@ -167,7 +178,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       pending_mask <= '1;
-    end else if (pending_read) begin
+    end else if (queue_read) begin
       pending_mask <= ~(pending_select | (pending_select - 1'b1));
     end
   end
@@ -179,80 +190,93 @@
     end
   end
 
-  // The read is chosen as if no command held the walker, so the SRAM
-  // address and select stay off the hold. A command holds only the reads of
-  // its own SRAM: the SRAMs take the hold per SRAM, and a held read is not
-  // issued. A held pick joins the queue, and a held queued walk stays next.
-  // An ARM never shares the command register with a held command.
-  assign arm_first       = arm_valid & arm_forced;
-  assign pending_request = any_pending & ~arm_first;
-  assign direct_request  = ~any_pending & ~arm_first & pick_valid & pick_next_valid;
-  assign read_held       = read_hold[trigger_read_descriptor[2:0]];
-  assign pending_read    = pending_request & ~read_held;
-  assign direct_read     = direct_request & ~read_held;
-  assign arm_read        = arm_valid & ~(|read_hold) & (arm_first | (~any_pending & ~(pick_valid & pick_next_valid)));
-
-  assign trigger_read_request = pending_request | direct_request | arm_read;
-  assign trigger_read_valid   = pending_read | direct_read | arm_read;
-
-  always_comb begin
-    if (pending_request) begin
-      trigger_read_descriptor = pending_next;
-    end else if (direct_request) begin
-      trigger_read_descriptor = pick_next_descriptor;
-    end else begin
-      trigger_read_descriptor = arm_descriptor;
-    end
+  assign direct_request = pick_valid & pick_next_valid;
+  assign direct_ram     = pick_next_descriptor[2:0];
+  assign direct_read    = direct_request & ~read_hold[direct_ram] & ~(queue_read & (queue_ram == direct_ram));
+
+  // The queue's choice comes from registers, so it is settled before the pick.
+  assign arm_first        = arm_valid & arm_forced;
+  assign arm_ram          = arm_descriptor[2:0];
+  assign queue_arm        = arm_first | ~any_pending;
+  assign queue_descriptor = queue_arm ? arm_descriptor : pending_next;
+  assign queue_ram        = queue_descriptor[2:0];
+  assign queue_request    = any_pending & ~arm_first;
+  assign queue_read       = queue_request & ~read_hold[queue_ram];
+  assign arm_read         = arm_valid & (arm_first | (~any_pending & ~(direct_request & (direct_ram == arm_ram))));
+
+  // An SRAM takes the direct read's address unless a queued walk or a forced
+  // arm takes it.
+  for (genvar ram = 0; ram < 8; ram++) begin : g_read
+    assign direct_owns[ram]          = direct_request & (direct_ram == ram) & ~(arm_first & (arm_ram == ram))
+                                     & ~(queue_read & (queue_ram == ram));
+    assign trigger_read_enable[ram]  = (direct_read & (direct_ram == ram))
+                                     | (queue_read & (queue_ram == ram))
+                                     | (arm_read & (arm_ram == ram));
+    assign trigger_read_address[ram] = direct_owns[ram] ? pick_next_descriptor[10:3] : queue_descriptor[10:3];
   end
 
   assign picked_read = direct_read;
-  assign read_issued = pending_read ? pending_select : '0;
+  assign read_issued = queue_read ? pending_select : '0;
   assign arm_taken   = arm_read;
 
   // ---------------------------------------------------------------------------
-  // Read stage
+  // Read stages
   // ---------------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      stage_valid <= 1'b0;
+      stage_valid       <= 1'b0;
+      queue_stage_valid <= 1'b0;
     end else begin
-      stage_valid <= trigger_read_valid;
+      stage_valid       <= direct_read;
+      queue_stage_valid <= queue_read | arm_read;
     end
   end
 
-  // The staged fields load on a held request too, which stage_valid
-  // leaves unread.
+  // The staged fields load on a held request too, which the valid flags
+  // leave unread.
   always_ff @(posedge clk) begin
-    if (trigger_read_request) begin
-      stage_arm        <= arm_read;
-      stage_select     <= pending_request ? pending_select : pick_select;
-      stage_descriptor <= trigger_read_descriptor;
+    if (direct_request) begin
+      stage_select     <= pick_select;
+      stage_descriptor <= pick_next_descriptor;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (any_pending || arm_valid) begin
+      queue_stage_arm        <= arm_read;
+      queue_stage_select     <= pending_select;
+      queue_stage_descriptor <= queue_descriptor;
     end
   end
 
   // ---------------------------------------------------------------------------
-  // Install
+  // Installs
   // ---------------------------------------------------------------------------
 
-  // The install is cancelled by a disarm of its descriptor in the same cycle,
-  // and a successor is dropped if its entry has left the walk meanwhile.
-  assign install_word       = trigger_read_data[stage_descriptor[2:0]];
-  assign install_descriptor = stage_descriptor;
-
-  assign kill          = disarm_valid & (stage_descriptor == disarm_descriptor);
-  assign chain_install = stage_valid & ~stage_arm & ~kill;
-  assign arm_install   = stage_valid & stage_arm & ~kill;
-  assign free_select   = entry_free & (~entry_free + 1'b1);
-  assign refused_arm   = arm_install & ~(|entry_free);
+  // Each install is cancelled by a disarm of its descriptor in the same
+  // cycle, and a successor is dropped if its entry has left the walk
+  // meanwhile. The two installs of one edge never share an entry, because an
+  // arm takes a free entry and a walk its own.
+  assign install_word             = trigger_read_data[stage_descriptor[2:0]];
+  assign install_descriptor       = stage_descriptor;
+  assign queue_install_word       = trigger_read_data[queue_stage_descriptor[2:0]];
+  assign queue_install_descriptor = queue_stage_descriptor;
+
+  assign kill        = disarm_valid & (stage_descriptor == disarm_descriptor);
+  assign queue_kill  = disarm_valid & (queue_stage_descriptor == disarm_descriptor);
+  assign free_select = entry_free & (~entry_free + 1'b1);
+  assign refused_arm = queue_stage_valid & queue_stage_arm & ~queue_kill & ~(|entry_free);
+
+  assign install_select = (stage_valid & ~kill) ? (stage_select & entry_reading) : '0;
 
   always_comb begin
-    if (chain_install) begin
-      install_select = stage_select & entry_reading;
-    end else if (arm_install) begin
-      install_select = free_select;
+    if (!queue_stage_valid || queue_kill) begin
+      queue_install_select = '0;
+    end else if (queue_stage_arm) begin
+      queue_install_select = free_select;
     end else begin
-      install_select = '0;
+      queue_install_select = queue_stage_select & entry_reading;
     end
   end
 
@@ -294,22 +318,39 @@
   assign history_value   = {bus1_delay2_value, bus1_delay1_value, bus1_value,
                             bus0_delay2_value, bus0_delay1_value, bus0_value};
 
-  assign word_send_counter = install_word[115:106];
-  assign word_recv_counter = install_word[105:96];
-  assign word_send_limit   = install_word[95:48];
-  assign word_recv_limit   = install_word[47:0];
-
-  for (genvar slot = 0; slot < 6; slot++) begin : g_history
-    assign send_history_hit[slot] = history_valid[slot]
-                                  & (history_counter[slot] == word_send_counter)
-                                  & (history_value[slot] >= word_send_limit);
-    assign recv_history_hit[slot] = history_valid[slot]
-                                  & (history_counter[slot] == word_recv_counter)
-                                  & (history_value[slot] >= word_recv_limit);
+  // Both installs compare their words with the same history.
+  assign compare_word = {queue_install_word, install_word};
+
+  for (genvar port = 0; port < 2; port++) begin : g_compare
+    logic [9:0]  send_counter;
+    logic [9:0]  recv_counter;
+    logic [47:0] send_limit;
+    logic [47:0] recv_limit;
+    logic [5:0]  send_hit;
+    logic [5:0]  recv_hit;
+
+    assign send_counter = compare_word[port][115:106];
+    assign recv_counter = compare_word[port][105:96];
+    assign send_limit   = compare_word[port][95:48];
+    assign recv_limit   = compare_word[port][47:0];
+
+    for (genvar slot = 0; slot < 6; slot++) begin : g_history
+      assign send_hit[slot] = history_valid[slot]
+                            & (history_counter[slot] == send_counter)
+                            & (history_value[slot] >= send_limit);
+      assign recv_hit[slot] = history_valid[slot]
+                            & (history_counter[slot] == recv_counter)
+                            & (history_value[slot] >= recv_limit);
+    end
+
+    assign compare_send_reached[port] = |send_hit;
+    assign compare_recv_reached[port] = |recv_hit;
   end
 
-  assign install_send_reached = |send_history_hit;
-  assign install_recv_reached = |recv_history_hit;
+  assign install_send_reached       = compare_send_reached[0];
+  assign install_recv_reached       = compare_recv_reached[0];
+  assign queue_install_send_reached = compare_send_reached[1];
+  assign queue_install_recv_reached = compare_recv_reached[1];
 
   // ---------------------------------------------------------------------------
   // Probe issue (0 send, 1 receive)
--- a/rtl/command_intake.sv
+++ b/rtl/command_intake.sv
@@ -139,8 +139,9 @@
   assign arm_forced   = forced;
 
   // A command holds the walker only from the trigger-word SRAM that it
-  // addresses, and the hold comes from the command register alone.
-  assign hold_command = ((trigger_write_valid | link_read_valid) & forced) | link_write_valid;
+  // addresses, and the hold comes from the command register alone. A forced
+  // arm holds the direct read of its own SRAM, which its read then takes.
+  assign hold_command = ((trigger_write_valid | link_read_valid | arm_valid) & forced) | link_write_valid;
 
   // A forced put-field write holds the pick only of the descriptors in its
   // own put-field SRAM.
--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -6,9 +6,8 @@
   input  logic               clk,
   input  logic               test_enable,
 
-  input  logic               trigger_read_request,
-  input  logic [7:0]         trigger_read_hold,
-  input  logic [10:0]        trigger_read_descriptor,
+  input  logic [7:0]         trigger_read_enable,
+  input  logic [7:0][7:0]    trigger_read_address,
   input  logic               put_read_valid,
   input  logic [10:0]        put_read_descriptor,
 
@@ -26,7 +25,6 @@
 );
 
   logic               trigger_command;
-  logic [7:0]         trigger_read_here;
   logic [7:0]         command_select;
   logic               trigger_conflict;
   logic               put_conflict;
@@ -40,13 +38,11 @@
   // Reads win the SRAM. A command that holds the walker from its SRAM finds
   // no read there, so it finds no conflict.
   for (genvar ram = 0; ram < 8; ram++) begin : g_select
-    assign trigger_read_here[ram] = trigger_read_request & ~trigger_read_hold[ram]
-                                  & (trigger_read_descriptor[2:0] == ram);
-    assign command_select[ram]    = command_descriptor[2:0] == ram;
+    assign command_select[ram] = command_descriptor[2:0] == ram;
   end
 
   assign trigger_command  = trigger_write_valid | link_read_valid | link_write_valid;
-  assign trigger_conflict = |(trigger_read_here & command_select);
+  assign trigger_conflict = |(trigger_read_enable & command_select);
   assign put_conflict     = put_read_valid & (put_read_descriptor[2:0] == command_descriptor[2:0]);
   assign trigger_granted  = trigger_command & ~trigger_conflict;
   assign put_granted      = put_write_valid & ~put_conflict;
@@ -67,12 +63,12 @@
     logic [7:0] put_address;
 
     assign trigger_command_here = trigger_granted & command_select[ram];
-    assign trigger_address      = trigger_read_here[ram] ? trigger_read_descriptor[10:3] : command_descriptor[10:3];
+    assign trigger_address      = trigger_read_enable[ram] ? trigger_read_address[ram] : command_descriptor[10:3];
 
     descriptor_ram u_trigger_ram (
       .clk          (clk),
       .test_enable  (test_enable),
-      .enable       (trigger_read_here[ram] | trigger_command_here),
+      .enable       (trigger_read_enable[ram] | trigger_command_here),
       .write_enable (trigger_command_here & ~link_read_valid),
       .address      (trigger_address),
       .write_data   (trigger_write_data),
--- a/rtl/trigger_engine.sv
+++ b/rtl/trigger_engine.sv
@@ -180,8 +180,8 @@
   logic [10:0]               picked_descriptor;
   logic                      credit_available;
 
-  logic                      trigger_read_request;
-  logic [10:0]               trigger_read_descriptor;
+  logic [7:0]                trigger_read_enable;
+  logic [7:0][7:0]           trigger_read_address;
   logic [7:0][127:0]         trigger_read_data;
   logic [7:0][127:0]         put_read_data;
   logic                      picked_read;
@@ -191,6 +191,11 @@
   logic [127:0]              install_word;
   logic                      install_send_reached;
   logic                      install_recv_reached;
+  logic [ENTRIES-1:0]        queue_install_select;
+  logic [10:0]               queue_install_descriptor;
+  logic [127:0]              queue_install_word;
+  logic                      queue_install_send_reached;
+  logic                      queue_install_recv_reached;
 
   // ---------------------------------------------------------------------------
   // Resets
@@ -461,6 +466,11 @@
     .install_word          (install_word),
     .install_send_reached  (install_send_reached),
     .install_recv_reached  (install_recv_reached),
+    .queue_install_select       (queue_install_select),
+    .queue_install_descriptor   (queue_install_descriptor),
+    .queue_install_word         (queue_install_word),
+    .queue_install_send_reached (queue_install_send_reached),
+    .queue_install_recv_reached (queue_install_recv_reached),
     .probe_wait            (probe_wait),
     .pick_select           (pick_select),
     .picked_read           (picked_read),
@@ -543,8 +553,8 @@
     .arm_taken                (arm_taken),
     .disarm_valid             (disarm_valid),
     .disarm_descriptor        (disarm_descriptor),
-    .trigger_read_request     (trigger_read_request),
-    .trigger_read_descriptor  (trigger_read_descriptor),
+    .trigger_read_enable      (trigger_read_enable),
+    .trigger_read_address     (trigger_read_address),
     .trigger_read_data        (trigger_read_data),
     .picked_read              (picked_read),
     .read_issued              (read_issued),
@@ -553,6 +563,11 @@
     .install_word             (install_word),
     .install_send_reached     (install_send_reached),
     .install_recv_reached     (install_recv_reached),
+    .queue_install_select       (queue_install_select),
+    .queue_install_descriptor   (queue_install_descriptor),
+    .queue_install_word         (queue_install_word),
+    .queue_install_send_reached (queue_install_send_reached),
+    .queue_install_recv_reached (queue_install_recv_reached),
     .refused_arm              (refused_arm),
     .bus0_valid               (bus0_valid),
     .bus0_counter             (bus0_counter),
@@ -593,9 +608,8 @@
   descriptor_store u_descriptor_store (
     .clk                     (clk),
     .test_enable             (scan_en),
-    .trigger_read_request    (trigger_read_request),
-    .trigger_read_hold       (trigger_hold),
-    .trigger_read_descriptor (trigger_read_descriptor),
+    .trigger_read_enable     (trigger_read_enable),
+    .trigger_read_address    (trigger_read_address),
     .put_read_valid          (pick_valid),
     .put_read_descriptor     (pick_descriptor),
     .command_descriptor      (command_descriptor),
--- a/rtl/trigger_table.sv
+++ b/rtl/trigger_table.sv
@@ -21,6 +21,11 @@
   input  logic [127:0]              install_word,
   input  logic                      install_send_reached,
   input  logic                      install_recv_reached,
+  input  logic [ENTRIES-1:0]        queue_install_select,
+  input  logic [10:0]               queue_install_descriptor,
+  input  logic [127:0]              queue_install_word,
+  input  logic                      queue_install_send_reached,
+  input  logic                      queue_install_recv_reached,
   input  logic [6:0]                probe_wait,
 
   input  logic [ENTRIES-1:0]        pick_select,
@@ -69,7 +74,21 @@
   // Entries
   // ---------------------------------------------------------------------------
 
+  // Each entry takes its install from the direct read or the queue read,
+  // which never install one entry at the same edge.
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
+    logic         install;
+    logic [10:0]  descriptor;
+    logic [127:0] word;
+    logic         send_reached;
+    logic         recv_reached;
+
+    assign install      = install_select[entry] | queue_install_select[entry];
+    assign descriptor   = queue_install_select[entry] ? queue_install_descriptor : install_descriptor;
+    assign word         = queue_install_select[entry] ? queue_install_word : install_word;
+    assign send_reached = queue_install_select[entry] ? queue_install_send_reached : install_send_reached;
+    assign recv_reached = queue_install_select[entry] ? queue_install_recv_reached : install_recv_reached;
+
     trigger_entry u_entry (
       .clk                   (clk),
       .reset                 (reset),
@@ -80,11 +99,11 @@
       .bus1_valid            (bus1_valid),
       .bus1_counter          (bus1_counter),
       .bus1_value            (bus1_value),
-      .install               (install_select[entry]),
-      .install_descriptor    (install_descriptor),
-      .install_word          (install_word),
-      .install_send_reached  (install_send_reached),
-      .install_recv_reached  (install_recv_reached),
+      .install               (install),
+      .install_descriptor    (descriptor),
+      .install_word          (word),
+      .install_send_reached  (send_reached),
+      .install_recv_reached  (recv_reached),
       .probe_limit           (probe_limit),
       .picked                (pick_select[entry]),
       .picked_read           (picked_read),
