--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -173,6 +173,8 @@
   endfunction
 
   int     latency_max      = -1;
+  int     conflict_count   = 0;
+  int     conflict_max     = -1;
   int     latency_count    = 0;
   longint window_events    = 0;
   longint window_event_first = -1;
@@ -191,6 +193,9 @@
       $display("NOTE event_to_put measured over %0d events", latency_count);
       $display("FIGURE event_to_put_cycles %0d", latency_max);
     end
+    if (conflict_count > 0) begin
+      $display("NOTE event_to_put over %0d true conflicts: worst %0d cycles", conflict_count, conflict_max);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2192,7 +2197,11 @@
   // own put sent and no install of the successor. The link write holds the
   // walker for the first of three fires that fall due together, and the
   // entry under test is picked last, two cycles later, because the pointer
-  // stands just past it after its head's fire.
+  // stands just past it after its head's fire. A link write holds only the
+  // SRAM that it addresses, so the relinked descriptor shares the SRAM of
+  // the first fire's successor.
+  localparam int RELINKED_FIRST = 1960;
+
   task automatic held_walk_check();
     int shared = new_counter(3);
     int lead   = new_counter(4);
@@ -2205,7 +2214,7 @@
       int          first_next  = new_descriptor();
       int          second_next = new_descriptor();
       int          dropped     = new_descriptor();
-      int          relinked    = new_descriptor();
+      int          relinked    = RELINKED_FIRST + first_next % 8;
       int          borrowed    = 0;
       logic [47:0] limit       = next_value(shared);
       logic [47:0] lead_limit  = next_value(lead);
@@ -3202,6 +3211,427 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Walker reads against descriptor commands
+  // ---------------------------------------------------------------------------
+
+  localparam int HOLD_COUNTER = 940;
+  localparam int HOLD_PAIR    = 950;
+  localparam int HOLD_HELPER  = 951;
+  localparam int HOLD_SECOND  = 952;
+  localparam int HOLD_FIRST   = 1304;
+  localparam int HOLD_SPARE   = 1880;
+  localparam int HOLD_PER_RAM = 72;
+  localparam int HOLD_EVENTS  = 150;
+
+  // A walk held by a command on its own SRAM, with the walker otherwise
+  // idle, is read at most two cycles late. Its install can then miss the
+  // completing update, which the probe sets instead, so its bound is that of
+  // a true conflict, and its latency stays out of the figure.
+  localparam int HOLD_CONFLICT_BOUND = 16;
+
+  int           hold_used           [0:7];
+  int           hold_ram            [0:HOLD_EVENTS-1];
+  longint       hold_event_edge     [$];
+  int           hold_event_counter  [$];
+  int           hold_event_port     [$];
+  longint       hold_command_edge   [$];
+  logic [143:0] hold_command_word   [$];
+  int           hold_command_next   [$];
+  int           hold_put_descriptor [$];
+  int           hold_put_event      [$];
+  int           hold_put_bound      [$];
+
+  // Descriptor d lives in trigger-word SRAM d[2:0]
+  function automatic int hold_descriptor(int ram);
+    if (hold_used[ram] >= HOLD_PER_RAM) begin
+      fail($sformatf("walker holds: no descriptor left in SRAM %0d", ram));
+      return HOLD_FIRST + ram;
+    end
+    return HOLD_FIRST + 8 * hold_used[ram]++ + ram;
+  endfunction
+
+  function automatic void hold_clear();
+    for (int ram = 0; ram < 8; ram++) begin
+      hold_used[ram] = 0;
+    end
+    hold_event_edge.delete();
+    hold_event_counter.delete();
+    hold_event_port.delete();
+    hold_command_edge.delete();
+    hold_command_word.delete();
+    hold_command_next.delete();
+    hold_put_descriptor.delete();
+    hold_put_event.delete();
+    hold_put_bound.delete();
+  endfunction
+
+  function automatic void hold_event(longint planned, int port, int counter);
+    hold_event_edge.push_back(planned);
+    hold_event_port.push_back(port);
+    hold_event_counter.push_back(counter);
+  endfunction
+
+  // A DISARM of the spare descriptor follows a command whose wait is under
+  // test, and its transfer shows the cycle in which the command left.
+  function automatic void hold_command(longint planned, int opcode, int index, logic [127:0] payload, int next);
+    hold_command_edge.push_back(planned);
+    hold_command_word.push_back(command_word(opcode, index, payload));
+    hold_command_next.push_back(next);
+  endfunction
+
+  function automatic void hold_expect(int descriptor, int event_index, int bound);
+    hold_put_descriptor.push_back(descriptor);
+    hold_put_event.push_back(event_index);
+    hold_put_bound.push_back(bound);
+  endfunction
+
+  function automatic void hold_write(int descriptor, logic [127:0] word);
+    send_command(WRITE_TRIGGER, descriptor, word);
+    send_command(WRITE_PUT, descriptor, directed_fields(descriptor));
+  endfunction
+
+  // A word pushed a quarter period after the falling edge two edges ahead
+  // is presented at the next falling edge and taken at the planned edge.
+  task automatic hold_wait_edge(longint planned);
+    while (directed_cycle < planned - 2 || clk) begin
+      @(negedge clk);
+      #(clk_period / 4.0);
+    end
+    if (directed_cycle != planned - 2) begin
+      fail($sformatf("walker holds: stimulus for cycle %0d pushed at cycle %0d", planned, directed_cycle));
+    end
+  endtask
+
+  task automatic hold_run();
+    int event_at   = 0;
+    int command_at = 0;
+    while (event_at < hold_event_edge.size() || command_at < hold_command_edge.size()) begin
+      if (command_at >= hold_command_edge.size()
+          || (event_at < hold_event_edge.size() && hold_event_edge[event_at] <= hold_command_edge[command_at])) begin
+        hold_wait_edge(hold_event_edge[event_at]);
+        send_event(hold_event_port[event_at], hold_event_counter[event_at], 1);
+        event_at++;
+      end else begin
+        hold_wait_edge(hold_command_edge[command_at]);
+        queue_command(hold_command_word[command_at], 0);
+        if (hold_command_next[command_at] > 0) begin
+          send_command(DISARM, SPARE_DESCRIPTOR, '0);
+        end
+        command_at++;
+      end
+    end
+    wait_ports(400);
+    for (int waited = 0; waited < 1000 && seen_put_word.size() < hold_put_descriptor.size(); waited++) begin
+      @(posedge clk);
+    end
+    repeat (40) @(posedge clk);
+  endtask
+
+  // Latencies are all taken into the figure before any of them is judged.
+  // Each kind of miss is reported once a trial, at its first case, with a
+  // count. The stimulus must also have landed on its planned edges, or the
+  // trial did not test what it claims.
+  task automatic hold_check(string name, output int worst);
+    int     over       = 0;
+    int     first_over = -1;
+    int     lost       = 0;
+    int     first_lost = -1;
+    int     missed     = 0;
+    int     position   = 0;
+    string  first_miss = "";
+    int     latency    [$];
+    longint appear     [$];
+
+    // Puts
+    worst = -1;
+    foreach (hold_put_descriptor[index]) begin
+      int descriptor = hold_put_descriptor[index];
+      appear.push_back(put_seen(descriptor, 0));
+      latency.push_back(int'(appear[index] - 1 - hold_event_edge[hold_put_event[index]]));
+      if (appear[index] < 0 || puts_of(descriptor, 0) != 1) begin
+        lost++;
+        first_lost = first_lost < 0 ? index : first_lost;
+        continue;
+      end
+      if (hold_put_bound[index] == HOLD_CONFLICT_BOUND) begin
+        conflict_count++;
+        conflict_max = latency[index] > conflict_max ? latency[index] : conflict_max;
+      end else begin
+        latency_count++;
+        latency_max = latency[index] > latency_max ? latency[index] : latency_max;
+      end
+      worst = latency[index] > worst ? latency[index] : worst;
+      if (latency[index] > hold_put_bound[index]) begin
+        over++;
+        first_over = first_over < 0 ? index : first_over;
+      end
+    end
+    if (over > 0) begin
+      string times = $sformatf("event at cycle %0d, put at %0d; %0d of %0d puts over",
+                               hold_event_edge[hold_put_event[first_over]], appear[first_over] - 1, over,
+                               hold_put_descriptor.size());
+      fail($sformatf("%s: descriptor %0d: event to put took %0d cycles, bound %0d (%s)", name,
+                     hold_put_descriptor[first_over], latency[first_over], hold_put_bound[first_over], times));
+    end
+    if (lost > 0) begin
+      fail($sformatf("%s: descriptor %0d launched %0d times, not once (%0d of %0d descriptors)", name,
+                     hold_put_descriptor[first_lost], puts_of(hold_put_descriptor[first_lost], 0), lost,
+                     hold_put_descriptor.size()));
+    end
+    if (seen_put_word.size() != hold_put_descriptor.size()) begin
+      fail($sformatf("%s: %0d puts left the port, %0d expected", name, seen_put_word.size(),
+                     hold_put_descriptor.size()));
+    end
+    foreach (seen_put_word[place]) begin
+      if (seen_put_word[place][127:0] != directed_fields(int'(seen_put_word[place][138:128]))) begin
+        fail($sformatf("%s: put of descriptor %0d carries fields %h", name, seen_put_word[place][138:128],
+                       seen_put_word[place][127:0]));
+        break;
+      end
+    end
+
+    // Events on their edges, with no bank conflict
+    foreach (hold_event_edge[index]) begin
+      bit found = 1'b0;
+      foreach (seen_event_cycle[place]) begin
+        found = found || (seen_event_cycle[place] == hold_event_edge[index]
+                          && seen_event_port[place] == hold_event_port[index]
+                          && seen_event_word[place][31:22] == 10'(hold_event_counter[index]));
+      end
+      if (!found || conflict_seen(hold_event_port[index], hold_event_edge[index])) begin
+        missed++;
+        if (missed == 1) begin
+          first_miss = $sformatf("the event on counter %0d planned for cycle %0d %s", hold_event_counter[index],
+                                 hold_event_edge[index], found ? "met a bank conflict" : "was not taken then");
+        end
+      end
+    end
+    if (seen_event_cycle.size() != hold_event_edge.size()) begin
+      missed++;
+      first_miss = first_miss.len() > 0 ? first_miss
+                 : $sformatf("%0d events taken, %0d planned", seen_event_cycle.size(), hold_event_edge.size());
+    end
+
+    // Commands on their edges, and forced where planned
+    foreach (hold_command_edge[index]) begin
+      int opcode = int'(hold_command_word[index][143:140]);
+      int target = int'(hold_command_word[index][138:128]);
+      while (position < seen_cmd_cycle.size() && seen_cmd_cycle[position] < hold_command_edge[index]) begin
+        position++;
+      end
+      if (position >= seen_cmd_cycle.size() || seen_cmd_cycle[position] != hold_command_edge[index]
+          || seen_cmd_word[position] != hold_command_word[index]) begin
+        missed++;
+        if (missed == 1) begin
+          first_miss = $sformatf("command %0d to descriptor %0d was not taken at its planned cycle %0d", opcode, target,
+                                 hold_command_edge[index]);
+        end
+      end else if (hold_command_next[index] > 0) begin
+        longint gap = -1;
+        if (position + 1 < seen_cmd_cycle.size()) begin
+          gap = seen_cmd_cycle[position + 1] - seen_cmd_cycle[position];
+        end
+        if (gap != hold_command_next[index]) begin
+          missed++;
+          if (missed == 1) begin
+            first_miss = $sformatf("the DISARM behind command %0d to descriptor %0d (cycle %0d)", opcode, target,
+                                   seen_cmd_cycle[position]);
+            first_miss = $sformatf("%s came %0d cycles after it, not %0d", first_miss, gap, hold_command_next[index]);
+          end
+        end
+      end
+    end
+    if (missed > 0) begin
+      fail($sformatf("%s: %s (%0d stimulus misses)", name, first_miss, missed));
+    end
+  endtask
+
+  // Two chains take turns, one event a cycle, so a fire is picked and a
+  // successor read in every cycle. The event at edge E + n completes
+  // descriptor X(n), and its pick at edge E + n + 5 reads X(n + 2), so X(m)
+  // is placed in the SRAM that the walker is to read at edge E + m + 3.
+  // Kind 0 runs a stream of WRITE_LINKs, each to an SRAM that the walker
+  // reads in neither its read nor its write cycle. Kind 1 forces
+  // WRITE_TRIGGERs and WRITE_LINKs in turn: the walker reads their SRAM in
+  // each of their WRITE_WAIT cycles and other SRAMs when they are forced.
+  task automatic hold_stream(int trial, int kind, int wait_bound);
+    int     chain [0:HOLD_EVENTS-1];
+    int     number = 0;
+    int     worst;
+    longint start;
+    string  name;
+
+    section = 2600 + trial;
+    name    = kind == 0 ? "WRITE_LINK stream" : $sformatf("forced commands, WRITE_WAIT %0d", wait_bound);
+    directed_reset();
+    hold_clear();
+    if (wait_bound != write_wait) begin
+      ring_expect(1'b1, REG_CONFIG, config_value(0, wait_bound), 0);
+    end
+    for (int step = 0; step < HOLD_EVENTS; step++) begin
+      hold_ram[step] = random_below(8);
+    end
+
+    // Commands, in edges from E
+    if (kind == 0) begin
+      for (int planned = 6; planned <= HOLD_EVENTS; planned += 3) begin
+        int ram = random_below(8);
+        while (ram == hold_ram[planned - 2] || ram == hold_ram[planned - 1]) begin
+          ram = (ram + 1) % 8;
+        end
+        hold_command(planned, WRITE_LINK, HOLD_SPARE + ram + 8 * (number % 2), 128'(number % 4096), 0);
+        number++;
+      end
+    end else begin
+      for (int planned = 8; planned + wait_bound <= HOLD_EVENTS; planned += wait_bound + 8) begin
+        int ram  = number % 8;
+        bit link = number % 2 == 1;
+        for (int at = planned + 1; at <= planned + wait_bound; at++) begin
+          hold_ram[at - 3] = ram;
+        end
+        for (int at = planned + wait_bound + 1; at <= planned + wait_bound + 2; at++) begin
+          if (hold_ram[at - 3] == ram) begin
+            hold_ram[at - 3] = (ram + 1 + random_below(7)) % 8;
+          end
+        end
+        if (link) begin
+          hold_command(planned, WRITE_LINK, HOLD_SPARE + ram, 128'(number), wait_bound + 3);
+        end else begin
+          hold_command(planned, WRITE_TRIGGER, HOLD_SPARE + ram,
+                       linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, 48'd1, 48'd1), wait_bound + 2);
+        end
+        number++;
+      end
+    end
+
+    // Chains, one counter each
+    for (int step = 0; step < HOLD_EVENTS; step++) begin
+      chain[step] = hold_descriptor(hold_ram[step]);
+    end
+    for (int step = 0; step < HOLD_EVENTS; step++) begin
+      logic [47:0] limit = 48'(step / 2 + 1);
+      int          next  = step + 2 < HOLD_EVENTS ? chain[step + 2] : 0;
+      int          lane  = HOLD_COUNTER + step % 2;
+      hold_write(chain[step], linked_word(step + 2 < HOLD_EVENTS, next, lane, lane, limit, limit));
+    end
+    wait_commands(4000);
+    send_command(ARM, chain[0], '0);
+    send_command(ARM, chain[1], '0);
+    wait_commands(200);
+    repeat (40) @(posedge clk);
+
+    clear_seen();
+    start = directed_cycle + 8;
+    for (int step = 0; step < HOLD_EVENTS; step++) begin
+      hold_event(start + step, 0, HOLD_COUNTER + step % 2);
+      hold_expect(chain[step], step, 8);
+    end
+    foreach (hold_command_edge[index]) begin
+      hold_command_edge[index] += start;
+    end
+    hold_run();
+    hold_check(name, worst);
+    $display("NOTE %s: %0d puts, %0d commands, event to put at most %0d cycles", name, hold_put_descriptor.size(),
+             hold_command_edge.size(), worst);
+  endtask
+
+  // Each case is one chain alone in the table. Head P completes at edge p by
+  // a transmit event, its successor S by a receive event at p + offset, and
+  // S's successor long after. A command holds its SRAM when P's pick reads S
+  // at edge p + 5: kind 0 with the write cycle of a WRITE_LINK, kind 1 a
+  // forced WRITE_TRIGGER, kind 2 the read cycle and kind 3 the write cycle
+  // of a forced WRITE_LINK. With WRITE_WAIT at 1, a forced command waits
+  // one cycle, against the read of a helper chain's successor in the same
+  // SRAM. S lies in the command's SRAM (a true conflict) or in another one
+  // (bound 8).
+  task automatic hold_pairs(int trial);
+    string kind_name [4] = '{"WRITE_LINK write", "forced WRITE_TRIGGER", "forced WRITE_LINK read",
+                             "forced WRITE_LINK write"};
+
+    section = 2600 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, 1), 0);
+    for (int same = 0; same < 2; same++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        string place = same == 1 ? "same" : "other";
+        string sweep = "";
+        string name  = $sformatf("%s SRAM hold, %s", place, kind_name[kind]);
+        for (int offset = 0; offset <= 3; offset++) begin
+          int          command_ram   = (4 * kind + offset + same) % 8;
+          int          successor_ram = same == 1 ? command_ram : (command_ram + 4) % 8;
+          int          head          = 0;
+          int          successor     = 0;
+          int          last          = 0;
+          int          helper        = 0;
+          int          helper_next   = 0;
+          int          worst;
+          logic [47:0] base          = counter_value[HOLD_PAIR];
+          logic [47:0] second_base   = counter_value[HOLD_SECOND];
+          logic [47:0] helper_base   = counter_value[HOLD_HELPER];
+          longint      pick;
+          longint      helper_at;
+
+          hold_clear();
+          head        = hold_descriptor((command_ram + 3) % 8);
+          successor   = hold_descriptor(successor_ram);
+          last        = hold_descriptor((command_ram + 5) % 8);
+          helper      = hold_descriptor((command_ram + 2) % 8);
+          helper_next = hold_descriptor(command_ram);
+          hold_write(last, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 2, base + 2));
+          hold_write(successor, linked_word(1'b1, last, HOLD_SECOND, HOLD_SECOND, second_base + 1, second_base + 1));
+          hold_write(head, linked_word(1'b1, successor, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+          hold_write(helper_next, linked_word(1'b0, 0, HOLD_HELPER, HOLD_HELPER, helper_base + 2, helper_base + 2));
+          hold_write(helper, linked_word(1'b1, helper_next, HOLD_HELPER, HOLD_HELPER, helper_base + 1,
+                                         helper_base + 1));
+          send_command(ARM, head, '0);
+          if (kind > 0) begin
+            send_command(ARM, helper, '0);
+          end
+          wait_commands(400);
+          repeat (40) @(posedge clk);
+
+          // Events in order of their edges
+          clear_seen();
+          pick      = directed_cycle + 12;
+          helper_at = kind == 3 ? pick - 2 : pick - 1;
+          if (kind > 0) begin
+            hold_event(helper_at, 0, HOLD_HELPER);
+            hold_expect(helper, hold_event_edge.size() - 1, 8);
+          end
+          hold_event(pick, 0, HOLD_PAIR);
+          hold_expect(head, hold_event_edge.size() - 1, 8);
+          hold_event(pick + offset, 1, HOLD_SECOND);
+          hold_expect(successor, hold_event_edge.size() - 1, same == 1 ? HOLD_CONFLICT_BOUND : 8);
+          if (kind > 0) begin
+            hold_event(helper_at + 24, 0, HOLD_HELPER);
+            hold_expect(helper_next, hold_event_edge.size() - 1, 8);
+          end
+          hold_event(pick + offset + 24, 0, HOLD_PAIR);
+          hold_expect(last, hold_event_edge.size() - 1, 8);
+          case (kind)
+            0:       hold_command(pick + 3, WRITE_LINK, HOLD_SPARE + command_ram, 128'(trial), 3);
+            1:       hold_command(pick + 3, WRITE_TRIGGER, HOLD_SPARE + command_ram,
+                                  linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, 48'd1, 48'd1), 3);
+            2:       hold_command(pick + 3, WRITE_LINK, HOLD_SPARE + command_ram, 128'(trial), 4);
+            default: hold_command(pick + 2, WRITE_LINK, HOLD_SPARE + command_ram, 128'(trial), 4);
+          endcase
+          hold_run();
+          hold_check($sformatf("%s, offset %0d", name, offset), worst);
+          sweep = {sweep, $sformatf(" %0d", worst)};
+        end
+        $display("NOTE %s: event to put at most%s cycles at successor offsets 0 to 3", name, sweep);
+      end
+    end
+  endtask
+
+  task automatic walker_holds();
+    hold_stream(0, 0, 16);
+    hold_stream(1, 1, 2);
+    hold_stream(2, 1, 5);
+    hold_pairs(3);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Register write and update in one cycle
   // ---------------------------------------------------------------------------
 
@@ -3444,7 +3874,10 @@
         wait_bound_change(0);
       end
       "probes": wait_bound_change(1);
-      "chains": arm_under_picks();
+      "chains": begin
+        arm_under_picks();
+        walker_holds();
+      end
       "ring":   register_meets();
       "table":  round_robin();
       default: ;
