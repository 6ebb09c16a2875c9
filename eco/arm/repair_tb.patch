--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -5920,6 +5920,658 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // DISARM around the pick of its descriptor
+  // ---------------------------------------------------------------------------
+
+  localparam int CANCEL_SEND_COUNTER = 640;
+  localparam int CANCEL_NEXT_COUNTER = 641;
+  localparam int CANCEL_ZERO_COUNTER = 642;
+  localparam int CANCEL_FILL_COUNTER = 643;
+  localparam int CANCEL_FIRST_OFFSET = -1;
+  localparam int CANCEL_LAST_OFFSET  = 9;
+  localparam int CANCEL_PICK_OFFSET  = 4;
+  localparam int CANCEL_NONE         = 100;
+
+  // A waits on its send counter alone, because its receive threshold of 0
+  // is reached by its probe before the trial. The event at edge E sets its
+  // fire flag at E + 4, its pick is at E + 5, its put stands at E + 6 and
+  // its successor B is installed at E + 6. A DISARM of A taken at E + d
+  // acts at E + d + 1, so A must launch only for d >= 5 and B must be
+  // installed only for d >= 6. B is then shown by STATUS and by an event
+  // that completes it.
+  task automatic disarm_pick_trial(int entry, int offset, int fillers, inout int wrong_put, inout int wrong_entry,
+                                   inout int wrong_next, inout int missed, inout string detail, inout string first_miss,
+                                   output int launched, output int completed);
+    string       name      = offset == CANCEL_NONE ? $sformatf("no DISARM, entry %0d", entry)
+                           : $sformatf("DISARM at E%s%0d, entry %0d", offset < 0 ? "" : "+", offset, entry);
+    logic [47:0] send_base = counter_value[CANCEL_SEND_COUNTER];
+    logic [47:0] next_base = counter_value[CANCEL_NEXT_COUNTER];
+    int          leaves    = offset >= CANCEL_PICK_OFFSET + 1;
+    int          installed = offset >= CANCEL_PICK_OFFSET + 2;
+    int          head;
+    int          successor;
+    int          status;
+    logic [31:0] data;
+    longint      event_edge;
+    longint      disarmed;
+
+    hold_clear();
+    head      = hold_descriptor(4);
+    successor = hold_descriptor(5);
+    hold_write(successor, linked_word(1'b0, 0, CANCEL_NEXT_COUNTER, CANCEL_ZERO_COUNTER, next_base + 1, 48'd0));
+    hold_write(head, linked_word(1'b1, successor, CANCEL_SEND_COUNTER, CANCEL_ZERO_COUNTER, send_base + 1, 48'd0));
+    send_command(ARM, head, '0);
+    wait_commands(400);
+    repeat (40) @(posedge clk);
+
+    // Event at E, DISARM at E + d
+    clear_seen();
+    event_edge = directed_cycle + 24;
+    hold_event(event_edge, 0, CANCEL_SEND_COUNTER);
+    if (offset != CANCEL_NONE) begin
+      hold_command(event_edge + offset, DISARM, head, '0, 0);
+    end
+    hold_run();
+
+    // Stimulus on its edges
+    disarmed = command_seen(DISARM, head, 0);
+    if (event_seen(0, CANCEL_SEND_COUNTER, 0) != event_edge || conflict_seen(0, event_edge)
+        || (offset != CANCEL_NONE && disarmed != event_edge + offset)) begin
+      missed++;
+      first_miss = first_miss.len() > 0 ? first_miss
+                 : $sformatf("%s: event at cycle %0d and DISARM at %0d, planned %0d and %0d", name,
+                             event_seen(0, CANCEL_SEND_COUNTER, 0), disarmed, event_edge, event_edge + offset);
+    end
+    if (offset == CANCEL_NONE && put_seen(head, 0) - 1 - event_edge != 6) begin
+      missed++;
+      first_miss = first_miss.len() > 0 ? first_miss
+                 : $sformatf("%s: A put %0d cycles after its event, not 6", name, put_seen(head, 0) - 1 - event_edge);
+    end
+
+    // Put of A
+    launched = puts_of(head, 0);
+    if (launched != leaves) begin
+      wrong_put++;
+      detail = detail.len() > 0 ? detail
+             : $sformatf("%s: A (descriptor %0d) launched %0d times, expected %0d", name, head, launched, leaves);
+    end
+
+    // B in the table
+    ring_access(1'b0, REG_STATUS, 0, status, data);
+    if (status != STATUS_OK || int'(data[13:8]) != fillers + installed) begin
+      wrong_entry++;
+      detail = detail.len() > 0 ? detail
+             : $sformatf("%s: STATUS shows %0d entries in use, expected %0d (B %s)", name, data[13:8],
+                         fillers + installed, installed ? "installed" : "not installed");
+    end
+
+    // B completed
+    send_event(0, CANCEL_NEXT_COUNTER, 1);
+    wait_ports(100);
+    repeat (40) @(posedge clk);
+    completed = puts_of(successor, 0);
+    if (completed != installed) begin
+      wrong_next++;
+      detail = detail.len() > 0 ? detail
+             : $sformatf("%s: B (descriptor %0d) launched %0d times when completed, expected %0d", name, successor,
+                         completed, installed);
+    end
+
+    send_command(DISARM, head, '0);
+    send_command(DISARM, successor, '0);
+    wait_commands(400);
+    repeat (8) @(posedge clk);
+  endtask
+
+  // Offsets -1 to 9 in entry 0, then the pick edge in every other entry,
+  // with fillers that never fire in the entries below
+  task automatic disarm_at_pick(int trial);
+    int    fillers     [$];
+    int    wrong_put   = 0;
+    int    wrong_entry = 0;
+    int    wrong_next  = 0;
+    int    missed      = 0;
+    int    trials      = 0;
+    string detail      = "";
+    string first_miss  = "";
+    string sweep       = "";
+    string edges       = "";
+
+    section = 2900 + trial;
+    directed_reset();
+    for (int offset = CANCEL_FIRST_OFFSET - 1; offset <= CANCEL_LAST_OFFSET; offset++) begin
+      int launched;
+      int completed;
+      disarm_pick_trial(0, offset < CANCEL_FIRST_OFFSET ? CANCEL_NONE : offset, 0, wrong_put, wrong_entry,
+                        wrong_next, missed, detail, first_miss, launched, completed);
+      trials++;
+      if (offset >= CANCEL_FIRST_OFFSET) begin
+        sweep = {sweep, $sformatf(" %0d/%0d", launched, completed)};
+      end
+    end
+    for (int entry = 1; entry < TABLE_ENTRIES; entry++) begin
+      int filler = new_descriptor();
+      int launched;
+      int completed;
+      send_command(WRITE_TRIGGER, filler, linked_word(1'b0, 0, CANCEL_FILL_COUNTER, CANCEL_FILL_COUNTER, 48'd1, 48'd1));
+      send_command(ARM, filler, '0);
+      fillers.push_back(filler);
+      wait_commands(100);
+      disarm_pick_trial(entry, CANCEL_PICK_OFFSET, fillers.size(), wrong_put, wrong_entry, wrong_next, missed,
+                        detail, first_miss, launched, completed);
+      trials++;
+      edges = {edges, $sformatf(" %0d", launched)};
+    end
+    foreach (fillers[index]) begin
+      send_command(DISARM, fillers[index], '0);
+    end
+    wait_commands(400);
+    repeat (20) @(posedge clk);
+
+    $display("NOTE DISARM around the pick: puts of A / puts of B for DISARM at E-1 to E+9 in entry 0:%s; puts of A for DISARM at E+4 in entries 1 to 31:%s",
+             sweep, edges);
+    if (missed > 0) begin
+      fail($sformatf("DISARM around the pick: %s (%0d stimulus misses)", first_miss, missed));
+    end
+    if (wrong_put + wrong_entry + wrong_next > 0) begin
+      fail($sformatf("DISARM around the pick: %s (%0d wrong puts of A, %0d wrong STATUS, %0d wrong puts of B in %0d trials)",
+                     detail, wrong_put, wrong_entry, wrong_next, trials));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Forced put-field write beside loops of its own SRAM
+  // ---------------------------------------------------------------------------
+
+  localparam int HELD_LOOP_COUNTER = 600;
+  localparam int HELD_SETTLE       = 60;
+  localparam int HELD_BEFORE       = 30;
+  localparam int HELD_AFTER        = 40;
+
+  // ENTRIES self loops in put-field SRAM 5, each with both counters on one
+  // counter of its own and thresholds of 0, put one a cycle. Every fired
+  // entry is then in SRAM 5, so a forced WRITE_PUT to SRAM 5 costs exactly
+  // one pick. Each write is shown forced by the DISARM behind it, taken
+  // WRITE_WAIT + 2 cycles after the write.
+  task automatic held_pick_loops(int trial);
+    int    wait_bounds [4] = '{1, 3, 10, 0};
+    int    loops       [$];
+    int    missed      = 0;
+    int    over        = 0;
+    int    stale       = 0;
+    string first_miss  = "";
+    string first_over  = "";
+    string first_stale = "";
+    string sweep       = "";
+    string name        = "forced WRITE_PUT beside loops of its SRAM";
+    int    status;
+    logic [31:0] data;
+
+    section = 2900 + trial;
+    directed_reset();
+    hold_clear();
+    for (int loop = 0; loop < TABLE_ENTRIES; loop++) begin
+      loops.push_back(hold_descriptor(5));
+      hold_write(loops[loop], linked_word(1'b1, loops[loop], HELD_LOOP_COUNTER + loop, HELD_LOOP_COUNTER + loop,
+                                          48'd0, 48'd0));
+    end
+    wait_commands(4000);
+    foreach (loops[loop]) begin
+      send_command(ARM, loops[loop], '0);
+    end
+    wait_commands(2000);
+
+    foreach (wait_bounds[number]) begin
+      int           wait_bound = wait_bounds[number] == 0 ? 32 : wait_bounds[number];
+      int           target     = loops[number];
+      logic [127:0] fields     = put_new_fields(target, number);
+      int           lost       = 0;
+      int           gaps       = 0;
+      int           changed    = 0;
+      int           wrong      = 0;
+      longint       taken;
+      longint       next;
+
+      ring_expect(1'b1, REG_CONFIG, {19'd0, 5'(wait_bounds[number]), 1'b0, 7'd64}, 0);
+      repeat (HELD_SETTLE) @(posedge clk);
+      clear_seen();
+      repeat (HELD_BEFORE + 2) @(posedge clk);
+      send_command(WRITE_PUT, target, fields);
+      send_command(DISARM, SPARE_DESCRIPTOR, '0);
+      wait_commands(400);
+      repeat (wait_bound + HELD_AFTER + 40) @(posedge clk);
+
+      // Forced, with one put a cycle before it
+      taken = command_seen(WRITE_PUT, target, 0);
+      next  = command_seen(DISARM, SPARE_DESCRIPTOR, taken);
+      for (longint at = taken - HELD_BEFORE; at <= taken; at++) begin
+        gaps += put_at(at) < 0;
+      end
+      if (taken < 0 || next - taken != wait_bound + 2 || gaps > 0) begin
+        missed++;
+        first_miss = first_miss.len() > 0 ? first_miss
+                   : $sformatf("WRITE_WAIT %0d: the DISARM behind the write came %0d cycles after it, not %0d, and %0d of the %0d cycles before it had no put",
+                               wait_bound, next - taken, wait_bound + 2, gaps, HELD_BEFORE + 1);
+      end
+
+      // Picks lost from the write on
+      for (longint at = taken + 1; at <= taken + wait_bound + HELD_AFTER; at++) begin
+        lost += put_at(at) < 0;
+      end
+      sweep = {sweep, $sformatf(" %0d", lost)};
+      if (lost != 1) begin
+        over++;
+        first_over = first_over.len() > 0 ? first_over
+                   : $sformatf("WRITE_WAIT %0d: %0d of the %0d cycles after the write had no put, expected 1 lost pick",
+                               wait_bound, lost, wait_bound + HELD_AFTER);
+      end
+
+      // Old fields before the write, new ones once it has reached the SRAM
+      foreach (seen_put_word[place]) begin
+        if (seen_put_word[place][138:128] != 11'(target)) begin
+          continue;
+        end
+        if (seen_put_appear[place] > taken + wait_bound + 4) begin
+          changed++;
+          wrong += seen_put_word[place][127:0] != fields;
+        end else if (seen_put_appear[place] <= taken) begin
+          wrong += seen_put_word[place][127:0] != directed_fields(target);
+        end
+      end
+      if (changed == 0 || wrong > 0) begin
+        stale++;
+        first_stale = first_stale.len() > 0 ? first_stale
+                    : $sformatf("WRITE_WAIT %0d: descriptor %0d put %0d times after the write reached its SRAM, %0d puts with the wrong fields",
+                                wait_bound, target, changed, wrong);
+      end
+    end
+
+    foreach (loops[loop]) begin
+      send_command(DISARM, loops[loop], '0);
+    end
+    wait_commands(400);
+    repeat (40) @(posedge clk);
+    ring_access(1'b0, REG_STATUS, 0, status, data);
+    if (status != STATUS_OK || data[13:8] != 0) begin
+      fail($sformatf("%s: STATUS reads %h at the end, with entries still in use", name, data));
+    end
+    $display("NOTE %s: picks lost at WRITE_WAIT 1, 3, 10 and 32:%s (expected 1)", name, sweep);
+    if (missed > 0) begin
+      fail($sformatf("%s: %s (%0d stimulus misses)", name, first_miss, missed));
+    end
+    if (over > 0) begin
+      fail($sformatf("%s: %s (%0d of 4 writes over)", name, first_over, over));
+    end
+    if (stale > 0) begin
+      fail($sformatf("%s: %s (%0d of 4 writes)", name, first_stale, stale));
+    end
+    ring_expect(1'b1, REG_CONFIG, CONFIG_RESET, 0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Event rate beside loops that owe probes
+  // ---------------------------------------------------------------------------
+
+  localparam int REG_BANK_CONFLICTS = 8'h07;
+  localparam int RATE_SEND_COUNTER  = 800;
+  localparam int RATE_RECV_COUNTER  = 900;
+  localparam int RATE_EVENT_COUNTER = 512;
+  localparam int RATE_EVENT_ROWS    = 32;
+  localparam int RATE_WARM          = 300;
+  localparam int RATE_EVENTS        = 2000;
+  localparam int RATE_STEADY        = 100;
+
+  // ENTRIES self loops with thresholds of 0 put one a cycle, and each
+  // install owes a probe in bank i and one in bank i - 1. One event a cycle
+  // on each port, to two different banks and to counters that no loop
+  // watches, leaves every bank idle about half the time, so every probe
+  // finds an idle cycle of its bank. The events must then pass at two a
+  // cycle with no bank conflict.
+  task automatic event_rate_loops(int trial);
+    int          loops       [$];
+    int          missed      = 0;
+    int          puts        = 0;
+    longint      first       [2] = '{-1, -1};
+    longint      last        [2] = '{-1, -1};
+    longint      start;
+    longint      span;
+    int          status;
+    logic [31:0] conflicts;
+    logic [31:0] data;
+    string       name        = $sformatf("%0d loops owing probes beside two events a cycle", TABLE_ENTRIES);
+
+    section = 2900 + trial;
+    directed_reset();
+    hold_clear();
+    for (int loop = 0; loop < TABLE_ENTRIES; loop++) begin
+      int send = RATE_SEND_COUNTER + loop;
+      int recv = RATE_RECV_COUNTER + 8 * (loop / 8) + (loop + 3) % 8;
+      loops.push_back(hold_descriptor(loop % 8));
+      hold_write(loops[loop], linked_word(1'b1, loops[loop], send, recv, 48'd0, 48'd0));
+    end
+    wait_commands(4000);
+    clear_seen();
+    foreach (loops[loop]) begin
+      send_command(ARM, loops[loop], '0);
+    end
+    wait_commands(2000);
+    repeat (RATE_WARM) @(posedge clk);
+    ring_expect(1'b1, REG_BANK_CONFLICTS, 0, 0);
+
+    // Loops at one put a cycle before the events
+    start = directed_cycle;
+    for (longint at = start - RATE_STEADY + 1; at <= start; at++) begin
+      missed += put_at(at) < 0;
+    end
+
+    // Two events a cycle, to two banks
+    for (int number = 0; number < RATE_EVENTS; number++) begin
+      int tx_bank = random_below(8);
+      int rx_bank = (tx_bank + 1 + random_below(7)) % 8;
+      send_event(0, RATE_EVENT_COUNTER + 8 * random_below(RATE_EVENT_ROWS) + tx_bank, 1);
+      send_event(1, RATE_EVENT_COUNTER + 8 * random_below(RATE_EVENT_ROWS) + rx_bank, 1);
+    end
+    wait_ports(4 * RATE_EVENTS);
+    repeat (20) @(posedge clk);
+    ring_access(1'b0, REG_BANK_CONFLICTS, 0, status, conflicts);
+
+    foreach (seen_event_cycle[place]) begin
+      int port = seen_event_port[place];
+      if (seen_event_cycle[place] > start) begin
+        first[port] = first[port] < 0 ? seen_event_cycle[place] : first[port];
+        last[port]  = seen_event_cycle[place];
+      end
+    end
+    span = (last[0] > last[1] ? last[0] : last[1]) - (first[0] < first[1] ? first[0] : first[1]) + 1;
+    foreach (seen_put_appear[place]) begin
+      puts += seen_put_appear[place] >= first[0] && seen_put_appear[place] <= last[0];
+    end
+
+    foreach (loops[loop]) begin
+      send_command(DISARM, loops[loop], '0);
+    end
+    wait_commands(400);
+    repeat (40) @(posedge clk);
+    ring_access(1'b0, REG_STATUS, 0, status, data);
+    if (status != STATUS_OK || data[13:8] != 0) begin
+      fail($sformatf("%s: STATUS reads %h at the end, with entries still in use", name, data));
+    end
+
+    $display("NOTE %s: %0d event pairs in %0d cycles (transmit %0d, receive %0d), BANK_CONFLICTS %0d, %0d puts in the transmit events' %0d cycles",
+             name, RATE_EVENTS, span, last[0] - first[0] + 1, last[1] - first[1] + 1, conflicts, puts,
+             last[0] - first[0] + 1);
+    if (missed > 0) begin
+      fail($sformatf("%s: %0d of the %0d cycles before the events had no put, so the loops did not run at one put a cycle",
+                     name, missed, RATE_STEADY));
+    end
+    if (span != RATE_EVENTS || last[0] - first[0] + 1 != RATE_EVENTS || last[1] - first[1] + 1 != RATE_EVENTS) begin
+      fail($sformatf("%s: %0d event pairs took %0d cycles (transmit %0d, receive %0d), expected %0d", name,
+                     RATE_EVENTS, span, last[0] - first[0] + 1, last[1] - first[1] + 1, RATE_EVENTS));
+    end
+    if (status != STATUS_OK || conflicts != 0) begin
+      fail($sformatf("%s: BANK_CONFLICTS reads %0d after the events, expected 0", name, conflicts));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Forced probes of many installs on one bank
+  // ---------------------------------------------------------------------------
+
+  localparam int STORM_HEAD_COUNTER   = 705;
+  localparam int STORM_SEND_COUNTER   = 708;
+  localparam int STORM_RECV_COUNTER   = 716;
+  localparam int STORM_STREAM_COUNTER = 724;
+  localparam int STORM_STREAM_EVENTS  = 500;
+  localparam int STORM_TIMEOUT        = 500;
+
+  // Heads wait on one quiet counter of bank 1, and each head's successor has
+  // both counters in bank 4 with thresholds of 0. A transmit stream to bank
+  // 4 keeps it busy, so every probe of a successor is forced PROBE_WAIT
+  // cycles after its install. One receive event completes every head, the
+  // heads put one a cycle, and each successor installs at the edge at which
+  // its head's put stands on the port. Forced probes go one a cycle on a
+  // bank, oldest first, and the send probe of an install before its receive
+  // probe. The receive probe of the k-th successor then issues at most
+  // PROBE_WAIT + 2 + 2k cycles after its install, its flag is set within 4
+  // cycles of that, and its put stands 2 cycles after the flag, so within
+  // PROBE_WAIT + 8 + 2k. A head alone gives the case k = 0, and its pick
+  // leaves the pick pointer at entry 1. The storm's heads then put from
+  // entry 1 round to entry 0, so the oldest successor is not in the lowest
+  // entry and the successor in entry 0 is the youngest.
+  task automatic forced_probe_storm(int trial);
+    int probe_wait = TABLE_ENTRIES + 16;
+
+    section = 2900 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, {19'd0, 5'd16, 1'b0, 7'(probe_wait)}, 0);
+    for (int pass = 0; pass < 2; pass++) begin
+      int          count      = pass == 0 ? 1 : TABLE_ENTRIES;
+      string       name       = $sformatf("forced probes of %0d successors on one bank, PROBE_WAIT %0d", count,
+                                          probe_wait);
+      logic [47:0] head_base  = counter_value[STORM_HEAD_COUNTER];
+      int          heads      [$];
+      int          successors [$];
+      int          order      [$];
+      int          missed     = 0;
+      int          over       = 0;
+      int          lost       = 0;
+      string       first_miss = "";
+      string       first_over = "";
+      string       first_lost = "";
+      string       sweep      = "";
+      int          waited;
+      bit          done;
+
+      hold_clear();
+      for (int number = 0; number < count; number++) begin
+        heads.push_back(hold_descriptor(number % 8));
+        successors.push_back(hold_descriptor((number + 4) % 8));
+        hold_write(successors[number], linked_word(1'b0, 0, STORM_SEND_COUNTER, STORM_RECV_COUNTER, 48'd0, 48'd0));
+        hold_write(heads[number], linked_word(1'b1, successors[number], STORM_HEAD_COUNTER, STORM_HEAD_COUNTER,
+                                              head_base + 1, head_base + 1));
+      end
+      wait_commands(4000);
+      foreach (heads[number]) begin
+        send_command(ARM, heads[number], '0);
+      end
+      wait_commands(2000);
+      repeat (60) @(posedge clk);
+
+      // Busy bank, then the event that completes every head
+      clear_seen();
+      for (int number = 0; number < STORM_STREAM_EVENTS; number++) begin
+        send_event(0, STORM_STREAM_COUNTER, 1);
+      end
+      repeat (16) @(posedge clk);
+      send_event(1, STORM_HEAD_COUNTER, 1);
+      waited = 0;
+      done   = 1'b0;
+      while (!done && waited < STORM_TIMEOUT) begin
+        @(posedge clk);
+        waited++;
+        done = 1'b1;
+        foreach (successors[number]) begin
+          done = done && put_seen(successors[number], 0) >= 0;
+        end
+      end
+      stop_streams();
+      wait_ports(100);
+      repeat (20) @(posedge clk);
+
+      // Successors in the order of their installs
+      foreach (seen_put_word[place]) begin
+        foreach (heads[number]) begin
+          if (seen_put_word[place][138:128] == 11'(heads[number])) begin
+            order.push_back(number);
+          end
+        end
+      end
+      if (order.size() != count) begin
+        missed++;
+        first_miss = $sformatf("%0d puts of %0d heads", order.size(), count);
+      end
+
+      foreach (order[position]) begin
+        int     number  = order[position];
+        longint install = put_seen(heads[number], 0);
+        longint appear  = put_seen(successors[number], 0);
+        int     bound   = probe_wait + 8 + 2 * position;
+        int     latency = int'(appear - install);
+        if (appear < 0 || puts_of(successors[number], 0) != 1) begin
+          lost++;
+          first_lost = first_lost.len() > 0 ? first_lost
+                     : $sformatf("successor k = %0d (descriptor %0d, entry %0d) launched %0d times, not once", position,
+                                 successors[number], number, puts_of(successors[number], 0));
+          continue;
+        end
+        sweep = {sweep, $sformatf(" %0d", latency)};
+        if (latency < probe_wait) begin
+          missed++;
+          first_miss = first_miss.len() > 0 ? first_miss
+                     : $sformatf("successor k = %0d put %0d cycles after its install, before its probes could be forced",
+                                 position, latency);
+        end else if (latency > bound) begin
+          over++;
+          first_over = first_over.len() > 0 ? first_over
+                     : $sformatf("successor k = %0d (descriptor %0d, entry %0d) put %0d cycles after its install, bound %0d",
+                                 position, successors[number], number, latency, bound);
+        end
+      end
+
+      foreach (successors[number]) begin
+        send_command(DISARM, successors[number], '0);
+      end
+      wait_commands(400);
+      repeat (20) @(posedge clk);
+      $display("NOTE %s: successors put%s cycles after their installs, k = 0 up (bound %0d + 2k)", name, sweep,
+               probe_wait + 8);
+      if (missed > 0) begin
+        fail($sformatf("%s: %s (%0d stimulus misses)", name, first_miss, missed));
+      end
+      if (lost > 0) begin
+        fail($sformatf("%s: %s (%0d of %0d successors)", name, first_lost, lost, count));
+      end
+      if (over > 0) begin
+        fail($sformatf("%s: %s (%0d of %0d successors over)", name, first_over, over, count));
+      end
+    end
+    ring_expect(1'b1, REG_CONFIG, CONFIG_RESET, 0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Loops at a short PROBE_WAIT
+  // ---------------------------------------------------------------------------
+
+  localparam int SHORT_SEND_COUNTER      = 730;
+  localparam int SHORT_RECV_COUNTER      = 733;
+  localparam int SHORT_LATE_SEND_COUNTER = 741;
+  localparam int SHORT_LATE_RECV_COUNTER = 738;
+  localparam int SHORT_RUN               = 6 * TABLE_ENTRIES;
+  localparam int SHORT_BOUND             = 4 * TABLE_ENTRIES;
+
+  // ENTRIES - 1 self loops with thresholds of 0, loop i in entry i, each
+  // with its send counter in bank 2 and its receive counter in bank 5. At
+  // PROBE_WAIT 1 every probe is forced at its install. Oldest first, a send
+  // probe waits only for the older send probes, at most one per loop, and a
+  // receive probe also for its own send probe. A loop's put then comes well
+  // within 4 x ENTRIES cycles of its last one, round-robin pick included. A
+  // descriptor armed afterwards into the last entry has its receive probe in
+  // bank 2 and its send probe in bank 5, against the loops' probes on both
+  // banks and both sides, and must put within 4 x ENTRIES cycles of its ARM.
+  task automatic short_wait_loops(int trial);
+    int probe_waits [2] = '{1, 4};
+
+    section = 2900 + trial;
+    foreach (probe_waits[pass]) begin
+      int     probe_wait = probe_waits[pass];
+      string  name       = $sformatf("%0d loops at PROBE_WAIT %0d", TABLE_ENTRIES - 1, probe_wait);
+      int     loops      [$];
+      int     late;
+      int     over       = 0;
+      int     worst      = 0;
+      int     fewest     = -1;
+      int     most       = 0;
+      string  first_over = "";
+      longint last_arm;
+      longint late_arm;
+      longint late_put;
+      longint stop;
+
+      directed_reset();
+      ring_expect(1'b1, REG_CONFIG, {19'd0, 5'd16, 1'b0, 7'(probe_wait)}, 0);
+      hold_clear();
+      for (int loop = 0; loop < TABLE_ENTRIES - 1; loop++) begin
+        loops.push_back(hold_descriptor(loop % 7));
+        hold_write(loops[loop], linked_word(1'b1, loops[loop], SHORT_SEND_COUNTER, SHORT_RECV_COUNTER, 48'd0, 48'd0));
+      end
+      late = hold_descriptor(7);
+      hold_write(late, linked_word(1'b0, 0, SHORT_LATE_SEND_COUNTER, SHORT_LATE_RECV_COUNTER, 48'd0, 48'd0));
+      wait_commands(4000);
+
+      // Loops one after the other, then the late descriptor
+      clear_seen();
+      foreach (loops[loop]) begin
+        send_command(ARM, loops[loop], '0);
+      end
+      wait_commands(2000);
+      last_arm = command_seen(ARM, loops[loops.size() - 1], 0);
+      repeat (SHORT_RUN) @(posedge clk);
+      send_command(ARM, late, '0);
+      wait_commands(400);
+      late_arm = command_seen(ARM, late, last_arm);
+      repeat (SHORT_BOUND + 16) @(posedge clk);
+      stop = directed_cycle;
+      foreach (loops[loop]) begin
+        send_command(DISARM, loops[loop], '0);
+      end
+      send_command(DISARM, late, '0);
+      wait_commands(400);
+      repeat (40) @(posedge clk);
+
+      // Every loop launches within the bound of its last put
+      foreach (loops[loop]) begin
+        longint previous = last_arm;
+        longint next     = put_seen(loops[loop], previous);
+        int     count    = 0;
+        while (previous < stop) begin
+          longint ending = next < 0 || next > stop ? stop : next;
+          int     gap    = int'(ending - previous);
+          worst = gap > worst ? gap : worst;
+          if (gap > SHORT_BOUND) begin
+            over++;
+            if (over == 1) begin
+              first_over = $sformatf("the loop in entry %0d (descriptor %0d) launched nothing for %0d cycles from cycle %0d",
+                                     loop, loops[loop], gap, previous);
+            end
+            break;
+          end
+          count   += next >= 0 && next <= stop;
+          previous = ending;
+          next     = put_seen(loops[loop], previous);
+        end
+        fewest = fewest < 0 || count < fewest ? count : fewest;
+        most   = count > most ? count : most;
+      end
+
+      // The late descriptor
+      late_put = put_seen(late, late_arm);
+      $display("NOTE %s: each loop put %0d to %0d times in the %0d cycles after the last ARM, the longest wait %0d cycles; the descriptor armed into entry %0d put %0d cycles after its ARM",
+               name, fewest, most, stop - last_arm, worst, TABLE_ENTRIES - 1, late_put < 0 ? -1 : late_put - late_arm);
+      if (over > 0) begin
+        fail($sformatf("%s: %s (bound %0d, %0d of %0d loops over)", name, first_over, SHORT_BOUND, over,
+                       loops.size()));
+      end
+      if (last_arm < 0 || late_arm < 0 || late_put < 0 || late_put - late_arm > SHORT_BOUND
+          || puts_of(late, late_arm) != 1) begin
+        fail($sformatf("%s: the descriptor armed into entry %0d (descriptor %0d) put %0d times, first %0d cycles after its ARM, expected once within %0d",
+                       name, TABLE_ENTRIES - 1, late, puts_of(late, late_arm), late_put < 0 ? -1 : late_put - late_arm,
+                       SHORT_BOUND));
+      end
+    end
+    ring_expect(1'b1, REG_CONFIG, CONFIG_RESET, 0);
+  endtask
+
   task automatic directed_checks();
     directed_active = 1'b1;
     case (test_name)
@@ -5930,6 +6582,9 @@
       "probes": begin
         wait_bound_change(1);
         probe_past_wait(14);
+        event_rate_loops(2);
+        forced_probe_storm(3);
+        short_wait_loops(4);
       end
       "chains": begin
         arm_under_picks();
@@ -5938,6 +6593,8 @@
         arm_holds();
         arm_queue_holds();
         disarm_at_queued_walk(15);
+        disarm_at_pick(0);
+        held_pick_loops(1);
       end
       "ring":   register_meets();
       "table":  round_robin();
