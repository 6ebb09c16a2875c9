--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -4235,12 +4235,197 @@
              name, turn_latency, ahead, held_writes, PUT_TURN_BOUND + held_writes, other_latency);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Two forced writes in one wait
+  // ---------------------------------------------------------------------------
+
+  // Forced writes are at least WRITE_WAIT + 2 cycles apart, so at WRITE_WAIT
+  // 1 two of them fit in the wait of a fire that has two picks ahead of it.
+  localparam int PUT_TWICE_BOUND = 10;
+
+  // Fires first, second and last fall due in entries 0 to 2 of an otherwise
+  // empty table at the event at edge e, all three in SRAM k. A helper in
+  // entry 3, also in SRAM k, is picked at e + 4 and leaves the pointer past
+  // entry 3. The first WRITE_PUT to SRAM k is taken at e + 3, waits against
+  // the helper's pick and is forced at e + 5, where all three fires are held
+  // and nothing is picked. The first and second fires are picked at e + 6
+  // and e + 7. The second WRITE_PUT, taken at e + 6, waits against the pick
+  // of e + 7 and is forced at e + 8, where the last fire is held again. It
+  // leaves from the pick at e + 9, at the bound. In about half of the trials
+  // the first fire lies in another SRAM and falls due at e + 6 instead. The
+  // writes rewrite the second and last fires, each picked just after it.
+  task automatic put_two_writes(int trial);
+    string sweep = "";
+    int    reached = -1;
+
+    section = 2700 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, 1), 0);
+    for (int ram = 0; ram < 8; ram++) begin
+      bit          late        = random_below(2) == 1;
+      int          first       = 0;
+      int          second      = 0;
+      int          last        = 0;
+      int          helper      = 0;
+      int          free_worst;
+      int          held_worst;
+      int          worst;
+      logic [47:0] base        = counter_value[HOLD_PAIR];
+      logic [47:0] late_base   = counter_value[HOLD_SECOND];
+      logic [47:0] helper_base = counter_value[HOLD_HELPER];
+      longint      due;
+      string       name        = $sformatf("held pick behind two forced writes, SRAM %0d", ram);
+
+      hold_clear();
+      first  = hold_descriptor(late ? (ram + 1 + random_below(7)) % 8 : ram);
+      second = hold_descriptor(ram);
+      last   = hold_descriptor(ram);
+      helper = hold_descriptor(ram);
+      if (late) begin
+        hold_write(first, linked_word(1'b0, 0, HOLD_SECOND, HOLD_SECOND, late_base + 1, late_base + 1));
+      end else begin
+        hold_write(first, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      end
+      hold_write(second, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(last, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(helper, linked_word(1'b0, 0, HOLD_HELPER, HOLD_HELPER, helper_base + 1, helper_base + 1));
+      send_command(ARM, first, '0);
+      send_command(ARM, second, '0);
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
+      put_expect(second, 1, 1'b1, 1'b1);
+      hold_expect(last, 1, PUT_TWICE_BOUND);
+      hold_put_held[hold_put_held.size() - 1] = 1'b1;
+      if (late) begin
+        hold_event(due + 1, 0, HOLD_SECOND);
+        put_expect(first, 2, 1'b1, 1'b0);
+      end else begin
+        put_expect(first, 1, 1'b1, 1'b1);
+      end
+
+      // Writes, the second one 3 cycles behind the first and then a DISARM
+      hold_fields[second] = put_new_fields(second, 2 * ram);
+      hold_fields[last]   = put_new_fields(last, 2 * ram + 1);
+      hold_command(due + 3, WRITE_PUT, second, hold_fields[second], 3);
+      hold_command_disarm[hold_command_disarm.size() - 1] = 1'b0;
+      hold_command(due + 6, WRITE_PUT, last, hold_fields[last], 3);
+      hold_run();
+      hold_check(name, worst);
+      put_worst(free_worst, held_worst);
+
+      // A put of the last fire before the bound means that the trial did not
+      // hold it twice.
+      if (held_worst >= 0 && held_worst < PUT_TWICE_BOUND) begin
+        fail($sformatf("%s: descriptor %0d left %0d cycles after its event, short of the bound %0d (1 stimulus miss)",
+                       name, last, held_worst, PUT_TWICE_BOUND));
+      end
+      reached = held_worst > reached ? held_worst : reached;
+      sweep   = {sweep, $sformatf(" %0d/%0d", free_worst, held_worst)};
+    end
+    $display("NOTE held pick behind two forced writes: event to put at most%s cycles (others/held) in SRAMs 0 to 7",
+             sweep);
+    $display("NOTE held pick behind two forced writes: worst %0d cycles, bound %0d", reached, PUT_TWICE_BOUND);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Turn of a fire beside a held pick
+  // ---------------------------------------------------------------------------
+
+  // Fires in entries 0 to 3 of an otherwise empty table fall due together
+  // at the event at edge e: two fires ahead, the second of them in SRAM k,
+  // then the turn fire T in another SRAM and the held fire H in SRAM k, in
+  // either order. A helper in entry 5 is picked at e + 4 and leaves the
+  // pointer past entry 5. A WRITE_PUT to SRAM k, with WRITE_WAIT at 1, is
+  // taken at e + 5, waits against the pick of e + 6 and is forced at e + 7,
+  // which is the turn of T, or of H just ahead of it. T is not held there
+  // and leaves at the 8-cycle bound. H keeps its turn and is picked at
+  // e + 8, one held cycle late, ahead of a fire in entry 4 that falls due
+  // there in another SRAM. A block that holds every pick leaves T a cycle
+  // late or more, and a pointer that moves past T leaves H behind entry 4.
+  // The write rewrites H.
+  task automatic put_turn_beside(int trial);
+    string sweep = "";
+    bit    flip  = random_below(2) == 1;
+
+    section = 2700 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, 1), 0);
+    for (int ram = 0; ram < 8; ram++) begin
+      bit          held_ahead  = ((ram % 2) == 1) ^ flip;
+      int          ahead       = 0;
+      int          wait_fire   = 0;
+      int          turn        = 0;
+      int          held        = 0;
+      int          behind      = 0;
+      int          helper      = 0;
+      int          worst;
+      logic [47:0] base        = counter_value[HOLD_PAIR];
+      logic [47:0] behind_base = counter_value[HOLD_SECOND];
+      logic [47:0] helper_base = counter_value[HOLD_HELPER];
+      longint      due;
+      string       name        = $sformatf("fire at its turn beside a held pick, SRAM %0d written", ram);
+
+      hold_clear();
+      ahead     = hold_descriptor(random_below(8));
+      wait_fire = hold_descriptor(ram);
+      turn      = hold_descriptor((ram + 1 + random_below(7)) % 8);
+      held      = hold_descriptor(ram);
+      behind    = hold_descriptor((ram + 1 + random_below(7)) % 8);
+      helper    = hold_descriptor(random_below(8));
+      hold_write(ahead, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(wait_fire, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(turn, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(held, linked_word(1'b0, 0, HOLD_PAIR, HOLD_PAIR, base + 1, base + 1));
+      hold_write(behind, linked_word(1'b0, 0, HOLD_SECOND, HOLD_SECOND, behind_base + 1, behind_base + 1));
+      hold_write(helper, linked_word(1'b0, 0, HOLD_HELPER, HOLD_HELPER, helper_base + 1, helper_base + 1));
+      send_command(ARM, ahead, '0);
+      send_command(ARM, wait_fire, '0);
+      send_command(ARM, held_ahead ? held : turn, '0);
+      send_command(ARM, held_ahead ? turn : held, '0);
+      send_command(ARM, behind, '0);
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
+      put_expect(ahead, 1, 1'b1, 1'b0);
+      put_expect(wait_fire, 1, 1'b1, 1'b0);
+      put_expect(turn, 1, 1'b1, 1'b0);
+      put_expect(held, 1, 1'b1, 1'b1);
+      hold_event(due + 3, 0, HOLD_SECOND);
+      put_expect(behind, 2, 1'b1, 1'b0);
+      hold_fields[held] = put_new_fields(held, ram);
+      hold_command(due + 5, WRITE_PUT, held, hold_fields[held], 3);
+      hold_run();
+      hold_check(name, worst);
+      sweep = {sweep, $sformatf(" %0d/%0d", int'(put_seen(turn, 0) - 1 - due), int'(put_seen(held, 0) - 1 - due))};
+    end
+    $display("NOTE fire at its turn beside a held pick: event to put%s cycles (turn/held) in SRAMs 0 to 7, bounds 8/%0d",
+             sweep, PUT_HELD_BOUND);
+  endtask
+
   task automatic put_holds();
     put_stream(0, 2, 1'b0);
     put_stream(1, 5, 1'b0);
     put_stream(2, 2, 1'b1);
     put_together(3);
     put_turn(4);
+    put_two_writes(5);
+    put_turn_beside(6);
   endtask
 
   // ---------------------------------------------------------------------------
