--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -114,6 +114,9 @@
   logic [ENTRIES-1:0]        queue_stage_select;
   logic [10:0]               queue_stage_descriptor;
 
+  logic [1:0][2:0]           install_ram;
+  logic [1:0][127:0]         install_read_word;
+
   logic                      kill;
   logic                      queue_kill;
   logic [ENTRIES-1:0]        free_select;
@@ -254,13 +257,36 @@
   // Installs
   // ---------------------------------------------------------------------------
 
+  // Reduce each read by SRAM pair first (bit 0), then by row within a column
+  // (bit 2), then by column (bit 1). The first level can then be placed in the
+  // pin channel of its own pair, because a flat choice of all eight SRAMs
+  // overflows the router between the west SRAM rows. The levels are kept as
+  // nets, since synthesis otherwise merges about half of the tree back into a
+  // flat choice.
+  assign install_ram = {queue_stage_descriptor[2:0], stage_descriptor[2:0]};
+
+  for (genvar port = 0; port < 2; port++) begin : g_install_read
+    (* keep *) logic [3:0][127:0] pair_word;
+    (* keep *) logic [1:0][127:0] column_word;
+
+    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
+      assign pair_word[pair] = install_ram[port][0] ? trigger_read_data[2*pair+1] : trigger_read_data[2*pair];
+    end
+
+    for (genvar column = 0; column < 2; column++) begin : g_column
+      assign column_word[column] = install_ram[port][2] ? pair_word[column+2] : pair_word[column];
+    end
+
+    assign install_read_word[port] = install_ram[port][1] ? column_word[1] : column_word[0];
+  end
+
   // Each install is cancelled by a disarm of its descriptor in the same
   // cycle, and a successor is dropped if its entry has left the walk
   // meanwhile. The two installs of one edge never share an entry, because an
   // arm takes a free entry and a walk its own.
-  assign install_word             = trigger_read_data[stage_descriptor[2:0]];
+  assign install_word             = install_read_word[0];
   assign install_descriptor       = stage_descriptor;
-  assign queue_install_word       = trigger_read_data[queue_stage_descriptor[2:0]];
+  assign queue_install_word       = install_read_word[1];
   assign queue_install_descriptor = queue_stage_descriptor;
 
   assign kill        = disarm_valid & (stage_descriptor == disarm_descriptor);
--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -28,6 +28,10 @@
   logic [7:0]         command_select;
   logic               trigger_conflict;
   logic               put_conflict;
+  (* keep *)
+  logic [3:0][115:0]  link_pair_word;
+  (* keep *)
+  logic [1:0][115:0]  link_column_word;
   logic [115:0]       link_word;
   logic [127:0]       trigger_write_data;
 
@@ -47,8 +51,21 @@
   assign trigger_granted  = trigger_command & ~trigger_conflict;
   assign put_granted      = put_write_valid & ~put_conflict;
 
-  // The link write keeps the rest of the word read in the cycle before.
-  assign link_word          = trigger_read_data[command_descriptor[2:0]][115:0];
+  // The link write keeps the rest of the word read in the cycle before. That
+  // word is reduced by SRAM pair first (bit 0), then by row (bit 2), then by
+  // column (bit 1), as the walker's reads are, so the first level can be
+  // placed in the pin channel of its own pair. The levels are kept as nets,
+  // since synthesis otherwise merges part of the tree back into a flat choice.
+  for (genvar pair = 0; pair < 4; pair++) begin : g_link_pair
+    assign link_pair_word[pair] = command_descriptor[0] ? trigger_read_data[2*pair+1][115:0]
+                                                        : trigger_read_data[2*pair][115:0];
+  end
+
+  for (genvar column = 0; column < 2; column++) begin : g_link_column
+    assign link_column_word[column] = command_descriptor[2] ? link_pair_word[column+2] : link_pair_word[column];
+  end
+
+  assign link_word          = command_descriptor[1] ? link_column_word[1] : link_column_word[0];
   assign trigger_write_data = link_write_valid ? {command_payload[11:0], link_word} : command_payload;
 
   // ---------------------------------------------------------------------------
