--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -175,6 +175,8 @@
   int     latency_max      = -1;
   int     conflict_count   = 0;
   int     conflict_max     = -1;
+  int     held_count       = 0;
+  int     held_max         = -1;
   int     latency_count    = 0;
   longint window_events    = 0;
   longint window_event_first = -1;
@@ -196,6 +198,9 @@
     if (conflict_count > 0) begin
       $display("NOTE event_to_put over %0d true conflicts: worst %0d cycles", conflict_count, conflict_max);
     end
+    if (held_count > 0) begin
+      $display("NOTE event_to_put over %0d picks held by a put-field write: worst %0d cycles", held_count, held_max);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -3237,9 +3242,14 @@
   longint       hold_command_edge   [$];
   logic [143:0] hold_command_word   [$];
   int           hold_command_next   [$];
+  bit           hold_command_disarm [$];
+  longint       hold_ready_edge     [$];
+  bit           hold_ready_level    [$];
   int           hold_put_descriptor [$];
   int           hold_put_event      [$];
   int           hold_put_bound      [$];
+  bit           hold_put_held       [$];
+  logic [127:0] hold_fields         [int];
 
   // Descriptor d lives in trigger-word SRAM d[2:0]
   function automatic int hold_descriptor(int ram);
@@ -3260,9 +3270,14 @@
     hold_command_edge.delete();
     hold_command_word.delete();
     hold_command_next.delete();
+    hold_command_disarm.delete();
+    hold_ready_edge.delete();
+    hold_ready_level.delete();
     hold_put_descriptor.delete();
     hold_put_event.delete();
     hold_put_bound.delete();
+    hold_put_held.delete();
+    hold_fields.delete();
   endfunction
 
   function automatic void hold_event(longint planned, int port, int counter);
@@ -3277,12 +3292,14 @@
     hold_command_edge.push_back(planned);
     hold_command_word.push_back(command_word(opcode, index, payload));
     hold_command_next.push_back(next);
+    hold_command_disarm.push_back(next > 0);
   endfunction
 
   function automatic void hold_expect(int descriptor, int event_index, int bound);
     hold_put_descriptor.push_back(descriptor);
     hold_put_event.push_back(event_index);
     hold_put_bound.push_back(bound);
+    hold_put_held.push_back(1'b0);
   endfunction
 
   function automatic void hold_write(int descriptor, logic [127:0] word);
@@ -3302,24 +3319,37 @@
     end
   endtask
 
+  // A launch_ready level set at its planned edge holds from that edge on.
   task automatic hold_run();
     int event_at   = 0;
     int command_at = 0;
-    while (event_at < hold_event_edge.size() || command_at < hold_command_edge.size()) begin
-      if (command_at >= hold_command_edge.size()
-          || (event_at < hold_event_edge.size() && hold_event_edge[event_at] <= hold_command_edge[command_at])) begin
-        hold_wait_edge(hold_event_edge[event_at]);
+    int ready_at   = 0;
+    while (event_at < hold_event_edge.size() || command_at < hold_command_edge.size()
+           || ready_at < hold_ready_edge.size()) begin
+      longint next_edge = ready_at < hold_ready_edge.size() ? hold_ready_edge[ready_at] : 64'h7FFF_FFFF_FFFF_FFFF;
+      if (event_at < hold_event_edge.size() && hold_event_edge[event_at] < next_edge) begin
+        next_edge = hold_event_edge[event_at];
+      end
+      if (command_at < hold_command_edge.size() && hold_command_edge[command_at] < next_edge) begin
+        next_edge = hold_command_edge[command_at];
+      end
+      hold_wait_edge(next_edge);
+      if (ready_at < hold_ready_edge.size() && hold_ready_edge[ready_at] == next_edge) begin
+        ready_mode = hold_ready_level[ready_at] ? 0 : 2;
+        ready_at++;
+      end else if (command_at >= hold_command_edge.size()
+                   || (event_at < hold_event_edge.size() && hold_event_edge[event_at] <= hold_command_edge[command_at])) begin
         send_event(hold_event_port[event_at], hold_event_counter[event_at], 1);
         event_at++;
       end else begin
-        hold_wait_edge(hold_command_edge[command_at]);
         queue_command(hold_command_word[command_at], 0);
-        if (hold_command_next[command_at] > 0) begin
+        if (hold_command_disarm[command_at]) begin
           send_command(DISARM, SPARE_DESCRIPTOR, '0);
         end
         command_at++;
       end
     end
+    ready_mode = 0;
     wait_ports(400);
     for (int waited = 0; waited < 1000 && seen_put_word.size() < hold_put_descriptor.size(); waited++) begin
       @(posedge clk);
@@ -3327,10 +3357,12 @@
     repeat (40) @(posedge clk);
   endtask
 
-  // Latencies are all taken into the figure before any of them is judged.
-  // Each kind of miss is reported once a trial, at its first case, with a
-  // count. The stimulus must also have landed on its planned edges, or the
-  // trial did not test what it claims.
+  // Latencies are all taken into the figure, or into the counts of true
+  // conflicts and held picks, before any of them is judged. A put with bound
+  // 0 came under a launch_ready stall and is not timed. Each kind of miss is
+  // reported once a trial, at its first case, with a count. The stimulus
+  // must also have landed on its planned edges, or the trial did not test
+  // what it claims.
   task automatic hold_check(string name, output int worst);
     int     over       = 0;
     int     first_over = -1;
@@ -3353,9 +3385,14 @@
         first_lost = first_lost < 0 ? index : first_lost;
         continue;
       end
-      if (hold_put_bound[index] == HOLD_CONFLICT_BOUND) begin
+      if (hold_put_bound[index] == 0) begin
+        continue;
+      end else if (hold_put_bound[index] == HOLD_CONFLICT_BOUND) begin
         conflict_count++;
         conflict_max = latency[index] > conflict_max ? latency[index] : conflict_max;
+      end else if (hold_put_held[index]) begin
+        held_count++;
+        held_max = latency[index] > held_max ? latency[index] : held_max;
       end else begin
         latency_count++;
         latency_max = latency[index] > latency_max ? latency[index] : latency_max;
@@ -3383,7 +3420,14 @@
                      hold_put_descriptor.size()));
     end
     foreach (seen_put_word[place]) begin
-      if (seen_put_word[place][127:0] != directed_fields(int'(seen_put_word[place][138:128]))) begin
+      int           descriptor;
+      logic [127:0] fields;
+      descriptor = int'(seen_put_word[place][138:128]);
+      fields     = directed_fields(descriptor);
+      if (hold_fields.exists(descriptor)) begin
+        fields = hold_fields[descriptor];
+      end
+      if (seen_put_word[place][127:0] != fields) begin
         fail($sformatf("%s: put of descriptor %0d carries fields %h", name, seen_put_word[place][138:128],
                        seen_put_word[place][127:0]));
         break;
@@ -3632,6 +3676,574 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Fire pick against put-field writes
+  // ---------------------------------------------------------------------------
+
+  localparam int PUT_EDGES   = 160;
+  localparam int PUT_MARGIN  = 2;
+  localparam int PUT_STALL   = 12;
+  localparam int PUT_PASS    = 0;
+  localparam int PUT_PAIR    = 1;
+  localparam int PUT_HELD    = 2;
+  localparam int PUT_STALLED = 3;
+
+  // A forced put-field write holds only the picks of its own SRAM, for one
+  // cycle. A held fire that has at most two fires picked ahead of it, as the
+  // 8-cycle bound assumes, therefore leaves at most one cycle later for each
+  // forced write to its SRAM in its wait. These trials hold a fire once, and
+  // always when it is next in round-robin order. The pointer stays in the
+  // cycle of the write, so the held fire keeps its turn (section 2704).
+  localparam int PUT_HELD_BOUND = 9;
+
+  int  put_want  [0:PUT_EDGES-1];
+  int  put_avoid [0:PUT_EDGES-1];
+  bit  put_quiet [0:PUT_EDGES-1];
+  bit  put_held  [0:PUT_EDGES-1];
+  bit  put_timed [0:PUT_EDGES-1];
+  int  put_step  [0:PUT_EDGES-1];
+
+  // Plans are kept by pick edge. The fire completed by the event at edge t
+  // is picked at edge t + 5, and the pick reads its put fields there.
+  function automatic void put_plan_clear();
+    for (int pick = 0; pick < PUT_EDGES; pick++) begin
+      put_want[pick]  = -1;
+      put_avoid[pick] = -1;
+      put_quiet[pick] = 1'b0;
+      put_held[pick]  = 1'b0;
+      put_timed[pick] = 1'b1;
+      put_step[pick]  = -1;
+    end
+  endfunction
+
+  // A write taken at edge c waits at edges c + 1 to c + WRITE_WAIT and is
+  // forced at the next edge, so the picks of those edges read its SRAM. The
+  // window starts PUT_MARGIN edges early, so that on a block that pauses
+  // every pick for a forced write, the picks that it delayed still read the
+  // SRAM and force the next write too. Without a hold, the forced edge picks
+  // another SRAM. With one, it picks the write's SRAM, and no event is
+  // planned for the next edge, so the held pick leaves there.
+  function automatic void put_window(longint command, int ram, int wait_bound, bit held);
+    longint forced = command + wait_bound + 1;
+    for (longint pick = command + 1 - PUT_MARGIN; pick < forced; pick++) begin
+      put_want[pick] = ram;
+    end
+    if (held) begin
+      put_want[forced]      = ram;
+      put_held[forced]      = 1'b1;
+      put_quiet[forced + 1] = 1'b1;
+    end else begin
+      put_avoid[forced] = ram;
+    end
+  endfunction
+
+  function automatic void put_expect(int descriptor, int event_index, bit timed, bit held);
+    hold_expect(descriptor, event_index, !timed ? 0 : held ? PUT_HELD_BOUND : 8);
+    hold_put_held[hold_put_held.size() - 1] = held;
+  endfunction
+
+  function automatic logic [127:0] put_new_fields(int descriptor, int number);
+    return {16'h0F1D, 16'(descriptor), 32'(number), 32'(descriptor) * 32'h85EB_CA6B, 32'(~descriptor)};
+  endfunction
+
+  // Latencies of one trial: the worst of the timed puts that no write held,
+  // and the worst of the held ones
+  function automatic void put_worst(output int free_worst, output int held_worst);
+    free_worst = -1;
+    held_worst = -1;
+    foreach (hold_put_descriptor[index]) begin
+      longint appear  = put_seen(hold_put_descriptor[index], 0);
+      int     latency = int'(appear - 1 - hold_event_edge[hold_put_event[index]]);
+      if (appear < 0 || hold_put_bound[index] == 0) begin
+        continue;
+      end
+      if (hold_put_held[index]) begin
+        held_worst = latency > held_worst ? latency : held_worst;
+      end else begin
+        free_worst = latency > free_worst ? latency : free_worst;
+      end
+    end
+  endfunction
+
+  // Two chains take turns on one transmit event a cycle, so a fire is picked
+  // in every cycle. Forced WRITE_PUTs to SRAM k come in groups: one write
+  // whose forced edge picks another SRAM, two back to back on two SRAMs, and
+  // one whose forced edge holds a pick of SRAM k. A trial with a stall drops
+  // launch_ready so that the last two credits go to the picks of the wait
+  // and the forced edge has no credit. Each write rewrites the put fields of
+  // a descriptor of its SRAM that is picked after the write.
+  task automatic put_stream(int trial, int wait_bound, bit stalled);
+    longint command_edge [$];
+    int     command_ram  [$];
+    longint target_edge  [$];
+    bit     command_last [$];
+    int     step_edge    [$];
+    int     chain        [$];
+    int     kind   = stalled ? PUT_STALLED : PUT_PASS;
+    int     number = 0;
+    longint at     = 8;
+    longint start;
+    int     free_worst;
+    int     held_worst;
+    int     worst;
+    string  name;
+
+    section = 2700 + trial;
+    name    = stalled ? "forced WRITE_PUT without launch credit"
+                      : $sformatf("forced WRITE_PUT stream, WRITE_WAIT %0d", wait_bound);
+    directed_reset();
+    hold_clear();
+    put_plan_clear();
+    if (wait_bound != write_wait) begin
+      ring_expect(1'b1, REG_CONFIG, config_value(0, wait_bound), 0);
+    end
+
+    // Writes, in edges from the first event
+    while (at + 40 < PUT_EDGES) begin
+      int     ram    = number % 8;
+      int     other  = (ram + 1 + random_below(7)) % 8;
+      longint forced = at + wait_bound + 1;
+      case (kind)
+        PUT_PASS: begin
+          put_window(at, ram, wait_bound, 1'b0);
+          command_edge.push_back(at);
+          command_ram.push_back(ram);
+          target_edge.push_back(forced + 2);
+          command_last.push_back(1'b1);
+          at = forced + 6;
+        end
+        PUT_PAIR: begin
+          longint second        = forced + 1;
+          longint second_forced = second + wait_bound + 1;
+          put_window(at, ram, wait_bound, 1'b0);
+          put_window(second, other, wait_bound, 1'b0);
+          command_edge.push_back(at);
+          command_ram.push_back(ram);
+          target_edge.push_back(second_forced + 2);
+          command_last.push_back(1'b0);
+          command_edge.push_back(second);
+          command_ram.push_back(other);
+          target_edge.push_back(second_forced + 3);
+          command_last.push_back(1'b1);
+          number++;
+          at = second_forced + 7;
+        end
+        PUT_HELD: begin
+          put_window(at, ram, wait_bound, 1'b1);
+          command_edge.push_back(at);
+          command_ram.push_back(ram);
+          target_edge.push_back(forced + 3);
+          command_last.push_back(1'b1);
+          at = forced + 7;
+        end
+        default: begin
+          // With launch_ready high, two puts are in flight, so the credits
+          // run out two picks after launch_ready falls.
+          longint low  = forced - 2;
+          longint high = low + PUT_STALL;
+          put_window(at, ram, wait_bound, 1'b0);
+          put_want[forced]      = ram;
+          put_avoid[forced]     = -1;
+          put_avoid[forced + 1] = ram;
+          for (longint pick = forced + 2; pick <= high + 12; pick++) begin
+            put_quiet[pick] = 1'b1;
+          end
+          for (longint pick = low - 1; pick <= high + 12; pick++) begin
+            put_timed[pick] = 1'b0;
+          end
+          hold_ready_edge.push_back(low);
+          hold_ready_level.push_back(1'b0);
+          hold_ready_edge.push_back(high);
+          hold_ready_level.push_back(1'b1);
+          command_edge.push_back(at);
+          command_ram.push_back(ram);
+          target_edge.push_back(high + 15);
+          command_last.push_back(1'b1);
+          at = high + 19;
+        end
+      endcase
+      number++;
+      kind = kind == PUT_PASS ? PUT_PAIR : kind == PUT_PAIR ? PUT_HELD : PUT_PASS;
+    end
+    foreach (target_edge[index]) begin
+      put_want[target_edge[index]] = command_ram[index];
+    end
+
+    // Chains, one counter each, with a step at every pick edge not kept quiet
+    for (int pick = 5; pick < PUT_EDGES; pick++) begin
+      int ram = put_want[pick];
+      if (put_quiet[pick]) begin
+        continue;
+      end
+      if (ram < 0) begin
+        ram = random_below(8);
+        if (ram == put_avoid[pick]) begin
+          ram = (ram + 1 + random_below(7)) % 8;
+        end
+      end
+      put_step[pick] = chain.size();
+      chain.push_back(hold_descriptor(ram));
+      step_edge.push_back(pick);
+    end
+    foreach (chain[step]) begin
+      logic [47:0] limit = 48'(step / 2 + 1);
+      int          next  = step + 2 < chain.size() ? chain[step + 2] : 0;
+      int          lane  = HOLD_COUNTER + step % 2;
+      hold_write(chain[step], linked_word(step + 2 < chain.size(), next, lane, lane, limit, limit));
+    end
+    wait_commands(4000);
+    send_command(ARM, chain[0], '0);
+    send_command(ARM, chain[1], '0);
+    wait_commands(200);
+    repeat (40) @(posedge clk);
+
+    // Stimulus
+    clear_seen();
+    start = directed_cycle + 8;
+    foreach (chain[step]) begin
+      int pick = step_edge[step];
+      hold_event(start + pick - 5, 0, HOLD_COUNTER + step % 2);
+      put_expect(chain[step], step, put_timed[pick], put_held[pick]);
+    end
+    foreach (command_edge[index]) begin
+      int target = put_step[target_edge[index]];
+      if (target < 0) begin
+        fail($sformatf("%s: no step to rewrite at pick %0d", name, target_edge[index]));
+        continue;
+      end
+      hold_fields[chain[target]] = put_new_fields(chain[target], index);
+      hold_command(start + command_edge[index], WRITE_PUT, chain[target], hold_fields[chain[target]],
+                   wait_bound + 2);
+      hold_command_disarm[hold_command_disarm.size() - 1] = command_last[index];
+    end
+    foreach (hold_ready_edge[index]) begin
+      hold_ready_edge[index] += start;
+    end
+    hold_run();
+    hold_check(name, worst);
+    put_worst(free_worst, held_worst);
+    $display("NOTE %s: %0d puts, %0d writes, event to put at most %0d cycles, %0d for held picks", name,
+             hold_put_descriptor.size(), hold_command_edge.size(), free_worst, held_worst);
+  endtask
+
+  // Three fires fall due in entries 0 to 2 of an otherwise empty table:
+  // first and last in SRAM k at the event at edge e, the middle one in
+  // another SRAM two edges later. A WRITE_PUT to SRAM k, with WRITE_WAIT at
+  // 1, waits at edge e + 4 against the pick of a helper in entry 3 and is
+  // forced at e + 5, where both SRAM k fires are held and nothing is picked.
+  // The pointer stands past entry 3, so the picks go to entries 0, 1 and 2,
+  // and the entry 2 fire leaves two picks and one held cycle late, at the
+  // bound. A hold that lasted a second cycle would leave it a cycle later.
+  // The write rewrites the helper's successor, picked later.
+  task automatic put_together(int trial);
+    string sweep = "";
+
+    section = 2700 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, 1), 0);
+    for (int ram = 0; ram < 8; ram++) begin
+      int          first       = 0;
+      int          middle      = 0;
+      int          last        = 0;
+      int          helper      = 0;
+      int          helper_next = 0;
+      int          free_worst;
+      int          held_worst;
+      int          worst;
+      logic [47:0] base        = counter_value[HOLD_PAIR];
+      logic [47:0] second_base = counter_value[HOLD_SECOND];
+      logic [47:0] helper_base = counter_value[HOLD_HELPER];
+      longint      due;
+      string       name        = $sformatf("held pick behind fires due together, SRAM %0d", ram);
+
+      hold_clear();
+      first       = hold_descriptor(ram);
+      middle      = hold_descriptor((ram + 1 + random_below(7)) % 8);
+      last        = hold_descriptor(ram);
+      helper      = hold_descriptor(ram);
+      helper_next = hold_descriptor(ram);
+      hold_write(first, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(middle, linked_word(1'b0, 0, HOLD_SECOND, HOLD_SECOND, second_base + 1, second_base + 1));
+      hold_write(last, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(helper_next, linked_word(1'b0, 0, HOLD_HELPER, HOLD_HELPER, helper_base + 2, helper_base + 2));
+      hold_write(helper, linked_word(1'b1, helper_next, HOLD_HELPER, HOLD_HELPER, helper_base + 1, helper_base + 1));
+      send_command(ARM, first, '0);
+      send_command(ARM, middle, '0);
+      send_command(ARM, last, '0);
+      send_command(ARM, helper, '0);
+      wait_commands(400);
+      repeat (40) @(posedge clk);
+
+      // Events in order of their edges
+      clear_seen();
+      due = directed_cycle + 12;
+      hold_event(due - 1, 0, HOLD_HELPER);
+      put_expect(helper, 0, 1'b1, 1'b0);
+      hold_event(due, 0, HOLD_PAIR);
+      put_expect(first, 1, 1'b1, 1'b1);
+      put_expect(last, 1, 1'b1, 1'b1);
+      hold_event(due + 2, 0, HOLD_SECOND);
+      put_expect(middle, 2, 1'b1, 1'b0);
+      hold_event(due + 20, 0, HOLD_HELPER);
+      put_expect(helper_next, 3, 1'b1, 1'b0);
+      hold_fields[helper_next] = put_new_fields(helper_next, ram);
+      hold_command(due + 3, WRITE_PUT, helper_next, hold_fields[helper_next], 3);
+      hold_run();
+      hold_check(name, worst);
+      put_worst(free_worst, held_worst);
+      sweep = {sweep, $sformatf(" %0d/%0d", free_worst, held_worst)};
+    end
+    $display("NOTE held pick behind fires due together: event to put at most%s cycles (others/held) in SRAMs 0 to 7",
+             sweep);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Round-robin turn of a held fire
+  // ---------------------------------------------------------------------------
+
+  localparam int PUT_LOOP_COUNTER  = 960;
+  localparam int PUT_TURN_COUNTER  = 962;
+  localparam int PUT_OTHER_COUNTER = 963;
+  localparam int PUT_TURN_ENTRY    = 16;
+  localparam int PUT_SYNC_ENTRY    = 20;
+  localparam int PUT_TURN_WRITES   = 4;
+  localparam int PUT_LOOPS         = TABLE_ENTRIES - 2;
+  localparam int PUT_TURN_EVENTS   = 16 * PUT_LOOPS;
+
+  // The pointer does not move in the cycle of a forced put-field write, so a
+  // fire held at its turn is picked next. A fire therefore waits at most
+  // ENTRIES - 1 picks, and one cycle more for each forced write to its own
+  // SRAM in its wait. A pick falls in every cycle here, and the 8-cycle bound
+  // already allows for two picks.
+  localparam int PUT_TURN_BOUND = 8 + TABLE_ENTRIES - 1 - 2;
+
+  task automatic put_wait(int descriptor, longint after, int timeout, output longint appear);
+    appear = put_seen(descriptor, after);
+    for (int waited = 0; waited < timeout && appear < 0; waited++) begin
+      @(posedge clk);
+      appear = put_seen(descriptor, after);
+    end
+  endtask
+
+  // Self-linked loops stand in every entry but 16 and 17, those of entries 0
+  // to 15 in put-field SRAM 0 and of 18 to 31 in SRAM 1. They watch one
+  // counter that the transmit port raises in every cycle, so each fires at
+  // its install and one loop is picked in every cycle, in order of entries.
+  // Entry 16 holds a single fire T in SRAM 0 and entry 17 a single fire V in
+  // SRAM 1, each completed by a receive event. T falls due at the pick of
+  // entry 19, just after its turn. In each of the next rounds a WRITE_PUT to
+  // SRAM 0 is taken at the pick of entry 31, waits through the picks of
+  // entries 0 to 15 with WRITE_WAIT at 16, and is forced at the turn of entry
+  // 16. V falls due one pick before the first forced cycle and is picked in
+  // it, and T in the next cycle. A pointer that moves on past T makes it wait
+  // another round for every write. A block that pauses every pick in the
+  // forced cycle picks T first, so V leaves at 9 cycles.
+  //
+  // Edges are planned from the port: a pick at edge p stands on the launch
+  // port from edge p + 2, and the fire completed by the event at edge t is
+  // picked at edge t + 5 at the earliest.
+  task automatic put_turn(int trial);
+    int          entry_descriptor [0:TABLE_ENTRIES-1];
+    longint      write_edge  [$];
+    longint      forced_edge [$];
+    int          turn;
+    int          other;
+    int          target;
+    logic [47:0] loop_base;
+    logic [47:0] turn_base;
+    logic [47:0] other_base;
+    longint      appear;
+    longint      round;
+    longint      turn_event;
+    longint      other_event;
+    longint      turn_appear;
+    longint      other_appear;
+    int          turn_latency;
+    int          other_latency;
+    int          held_writes = 0;
+    int          ahead       = 0;
+    int          missed      = 0;
+    string       first_miss  = "";
+    string       name        = "fire held at its turn by forced WRITE_PUTs";
+
+    section = 2700 + trial;
+    directed_reset();
+    hold_clear();
+    if (write_wait != PUT_TURN_ENTRY) begin
+      ring_expect(1'b1, REG_CONFIG, config_value(0, PUT_TURN_ENTRY), 0);
+    end
+    loop_base  = counter_value[PUT_LOOP_COUNTER];
+    turn_base  = counter_value[PUT_TURN_COUNTER];
+    other_base = counter_value[PUT_OTHER_COUNTER];
+
+    // Table, one ARM per entry from entry 0
+    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
+      entry_descriptor[entry] = hold_descriptor(entry <= PUT_TURN_ENTRY ? 0 : 1);
+    end
+    turn   = entry_descriptor[PUT_TURN_ENTRY];
+    other  = entry_descriptor[PUT_TURN_ENTRY + 1];
+    target = hold_descriptor(0);
+    foreach (entry_descriptor[entry]) begin
+      int descriptor = entry_descriptor[entry];
+      if (descriptor == turn) begin
+        hold_write(descriptor, linked_word(1'b0, 0, PUT_TURN_COUNTER, PUT_TURN_COUNTER, turn_base + 1, turn_base + 1));
+      end else if (descriptor == other) begin
+        hold_write(descriptor, linked_word(1'b0, 0, PUT_OTHER_COUNTER, PUT_OTHER_COUNTER, other_base + 1,
+                                           other_base + 1));
+      end else begin
+        hold_write(descriptor, linked_word(1'b1, descriptor, PUT_LOOP_COUNTER, PUT_LOOP_COUNTER, loop_base + 1,
+                                           loop_base + 1));
+      end
+    end
+    wait_commands(4000);
+    foreach (entry_descriptor[entry]) begin
+      send_command(ARM, entry_descriptor[entry], '0);
+    end
+    wait_commands(400);
+    repeat (40) @(posedge clk);
+
+    // Rotation, timed from the third put of the sync entry
+    clear_seen();
+    for (int number = 0; number < PUT_TURN_EVENTS; number++) begin
+      send_event(0, PUT_LOOP_COUNTER, 1);
+    end
+    appear = 0;
+    for (int seen = 0; seen < 3 && appear >= 0; seen++) begin
+      put_wait(entry_descriptor[PUT_SYNC_ENTRY], appear, 4 * TABLE_ENTRIES, appear);
+    end
+    if (appear < 0) begin
+      fail($sformatf("%s: the loops do not take turns", name));
+      stop_streams();
+      return;
+    end
+    round      = appear - 2 + PUT_LOOPS;
+    turn_event = round + (PUT_TURN_ENTRY + 3 - PUT_SYNC_ENTRY) - 5;
+    hold_wait_edge(turn_event);
+    send_event(1, PUT_TURN_COUNTER, 1);
+
+    // Writes, each timed from the put of the sync entry in its round
+    for (int number = 0; number < PUT_TURN_WRITES; number++) begin
+      longint after = number == 0 ? round : write_edge[number - 1];
+      put_wait(entry_descriptor[PUT_SYNC_ENTRY], after, 4 * TABLE_ENTRIES, appear);
+      if (number == 0 && appear != round + 2) begin
+        missed++;
+        first_miss = $sformatf("the sync entry stood on the port at cycle %0d, not %0d", appear, round + 2);
+      end
+      if (appear < 0) begin
+        break;
+      end
+      write_edge.push_back(appear - 2 + TABLE_ENTRIES - 1 - PUT_SYNC_ENTRY);
+      forced_edge.push_back(write_edge[number] + PUT_TURN_ENTRY + 1);
+      hold_wait_edge(write_edge[number]);
+      send_command(WRITE_PUT, target, put_new_fields(target, number));
+      send_command(DISARM, SPARE_DESCRIPTOR, '0);
+      if (number == 0) begin
+        other_event = forced_edge[0] - 1 - 5;
+        hold_wait_edge(other_event);
+        send_event(1, PUT_OTHER_COUNTER, 1);
+      end
+    end
+    put_wait(turn, turn_event, 12 * TABLE_ENTRIES, turn_appear);
+    repeat (TABLE_ENTRIES) @(posedge clk);
+    stop_streams();
+    foreach (entry_descriptor[entry]) begin
+      send_command(DISARM, entry_descriptor[entry], '0);
+    end
+    wait_commands(400);
+    repeat (40) @(posedge clk);
+
+    // Bounds
+    other_appear  = put_seen(other, 0);
+    turn_latency  = int'(turn_appear - 1 - turn_event);
+    other_latency = int'(other_appear - 1 - other_event);
+    foreach (forced_edge[number]) begin
+      held_writes += forced_edge[number] > turn_event && forced_edge[number] < turn_appear;
+    end
+    foreach (seen_put_appear[place]) begin
+      ahead += seen_put_appear[place] > turn_event + 6 && seen_put_appear[place] < turn_appear;
+    end
+    if (turn_appear < 0) begin
+      fail($sformatf("%s: descriptor %0d (entry %0d) did not launch within %0d cycles of its event", name, turn,
+                     PUT_TURN_ENTRY, 12 * TABLE_ENTRIES));
+    end else if (turn_latency > PUT_TURN_BOUND + held_writes) begin
+      string times = $sformatf("event at cycle %0d, put at %0d; %0d puts and %0d forced writes to its SRAM in its wait",
+                               turn_event, turn_appear - 1, ahead, held_writes);
+      fail($sformatf("%s: descriptor %0d (entry %0d): event to put took %0d cycles, bound %0d (%s)", name, turn,
+                     PUT_TURN_ENTRY, turn_latency, PUT_TURN_BOUND + held_writes, times));
+    end
+    if (other_appear >= 0) begin
+      latency_count++;
+      latency_max = other_latency > latency_max ? other_latency : latency_max;
+    end
+    if (other_appear < 0) begin
+      fail($sformatf("%s: descriptor %0d (entry %0d) did not launch", name, other, PUT_TURN_ENTRY + 1));
+    end else if (other_latency > 8) begin
+      fail($sformatf("%s: descriptor %0d (entry %0d, SRAM 1): event to put took %0d cycles, bound 8 (event at cycle %0d)",
+                     name, other, PUT_TURN_ENTRY + 1, other_latency, other_event));
+    end
+    foreach (entry_descriptor[entry]) begin
+      int descriptor = entry_descriptor[entry];
+      if ((descriptor == turn || descriptor == other) && puts_of(descriptor, 0) != 1) begin
+        fail($sformatf("%s: descriptor %0d launched %0d times, not once", name, descriptor, puts_of(descriptor, 0)));
+      end
+    end
+    foreach (seen_put_word[place]) begin
+      if (seen_put_word[place][127:0] != directed_fields(int'(seen_put_word[place][138:128]))) begin
+        fail($sformatf("%s: put of descriptor %0d carries fields %h", name, seen_put_word[place][138:128],
+                       seen_put_word[place][127:0]));
+        break;
+      end
+    end
+
+    // Stimulus: events on their edges with no stall of either event port,
+    // writes on theirs and forced, and T still waiting at the first forced edge
+    foreach (seen_tx_low[place]) begin
+      if (seen_tx_low[place] < turn_appear) begin
+        missed++;
+        first_miss = first_miss.len() > 0 ? first_miss
+                   : $sformatf("the transmit port stalled at cycle %0d", seen_tx_low[place]);
+      end
+    end
+    if (event_seen(1, PUT_TURN_COUNTER, 0) != turn_event || event_seen(1, PUT_OTHER_COUNTER, 0) != other_event
+        || seen_rx_low.size() > 0) begin
+      missed++;
+      first_miss = first_miss.len() > 0 ? first_miss
+                 : $sformatf("the receive events came at cycles %0d and %0d, not %0d and %0d, or met a conflict",
+                             event_seen(1, PUT_TURN_COUNTER, 0), event_seen(1, PUT_OTHER_COUNTER, 0), turn_event,
+                             other_event);
+    end
+    foreach (write_edge[number]) begin
+      longint taken = command_seen(WRITE_PUT, target, write_edge[number] - 1);
+      longint next  = command_seen(DISARM, SPARE_DESCRIPTOR, write_edge[number]);
+      if (taken != write_edge[number] || next != forced_edge[number] + 1) begin
+        missed++;
+        first_miss = first_miss.len() > 0 ? first_miss
+                   : $sformatf("WRITE_PUT %0d and the DISARM behind it were taken at cycles %0d and %0d, not %0d and %0d",
+                               number, taken, next, write_edge[number], forced_edge[number] + 1);
+      end
+    end
+    if (write_edge.size() != PUT_TURN_WRITES || (turn_appear >= 0 && turn_appear <= forced_edge[0] + 2)) begin
+      missed++;
+      first_miss = first_miss.len() > 0 ? first_miss
+                 : $sformatf("%0d writes, and T stood on the port at cycle %0d, before the first forced edge %0d",
+                             write_edge.size(), turn_appear, forced_edge[0]);
+    end
+    if (missed > 0) begin
+      fail($sformatf("%s: %s (%0d stimulus misses)", name, first_miss, missed));
+    end
+
+    $display("NOTE %s: event to put %0d cycles over %0d puts and %0d forced writes to its SRAM, bound %0d; %0d cycles in SRAM 1",
+             name, turn_latency, ahead, held_writes, PUT_TURN_BOUND + held_writes, other_latency);
+  endtask
+
+  task automatic put_holds();
+    put_stream(0, 2, 1'b0);
+    put_stream(1, 5, 1'b0);
+    put_stream(2, 2, 1'b1);
+    put_together(3);
+    put_turn(4);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Register write and update in one cycle
   // ---------------------------------------------------------------------------
 
@@ -3877,6 +4489,7 @@
       "chains": begin
         arm_under_picks();
         walker_holds();
+        put_holds();
       end
       "ring":   register_meets();
       "table":  round_robin();
