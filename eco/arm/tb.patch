--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -4428,6 +4428,455 @@
     put_turn_beside(6);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Forced ARM beside fire picks
+  // ---------------------------------------------------------------------------
+
+  localparam int ARM_BUSY_COUNTER  = 970;
+  localparam int ARM_PAIR_COUNTER  = 971;
+  localparam int ARM_HEAD_COUNTER  = 972;
+  localparam int ARM_IDLE_COUNTER  = 973;
+  localparam int ARM_STEP_COUNTER  = 976;
+  localparam int ARM_STEP_COUNTERS = 16;
+  localparam int ARM_STREAM_PICKS  = 300;
+  localparam int ARM_STREAM_ARMS   = 24;
+  localparam int ARM_REPORTED      = 8;
+
+  // A forced ARM takes the walker but holds only the reads of its own
+  // trigger-word SRAM, which no walk here addresses in the forced cycle, so
+  // every put is held to the 8-cycle bound.
+  localparam int ARM_BOUND = 8;
+
+  int     arm_bound [$];
+  int     arm_step  [$];
+  int     arm_want  [0:ARM_STREAM_PICKS-1];
+  int     arm_avoid [0:ARM_STREAM_PICKS-1];
+  longint arm_edge  [$];
+  int     arm_ram   [$];
+  bit     arm_mixed [$];
+  int     arm_armed [$];
+
+  function automatic void arm_clear();
+    hold_clear();
+    arm_bound.delete();
+    arm_step.delete();
+    arm_edge.delete();
+    arm_ram.delete();
+    arm_mixed.delete();
+    arm_armed.delete();
+    for (int pick = 0; pick < ARM_STREAM_PICKS; pick++) begin
+      arm_want[pick]  = -1;
+      arm_avoid[pick] = -1;
+    end
+  endfunction
+
+  // The bound is kept apart, so that hold_check checks only the puts and
+  // the stimulus, and arm_timing judges the latencies.
+  function automatic void arm_expect(int descriptor, int event_index, int bound, int step = -1);
+    hold_expect(descriptor, event_index, 0);
+    arm_bound.push_back(bound);
+    arm_step.push_back(step);
+  endfunction
+
+  function automatic int arm_latency(int index);
+    longint appear;
+    if (index < 0) begin
+      return -1;
+    end
+    appear = put_seen(hold_put_descriptor[index], 0);
+    return appear < 0 ? -1 : int'(appear - 1 - hold_event_edge[hold_put_event[index]]);
+  endfunction
+
+  function automatic int arm_index(int step);
+    foreach (arm_step[index]) begin
+      if (arm_step[index] == step) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A step of a stream is named by its walk's read against the forced edge
+  // of the last ARM taken before it.
+  function automatic string arm_context(int index, longint start, int wait_bound);
+    int     step = arm_step[index];
+    longint read = start + step - 2;
+    string  text = $sformatf("head %0d", step);
+    if (step >= 2) begin
+      text = $sformatf("step %0d in SRAM %0d, read before the first ARM", step, hold_put_descriptor[index] % 8);
+    end
+    foreach (arm_edge[number]) begin
+      if (step >= 2 && arm_edge[number] < read) begin
+        text = $sformatf("step %0d in SRAM %0d, read at offset %0d from the forced edge of ARM %0d in SRAM %0d", step,
+                         hold_put_descriptor[index] % 8, read - (arm_edge[number] + wait_bound + 1), number,
+                         arm_ram[number]);
+      end
+    end
+    return text;
+  endfunction
+
+  // Every timed put enters the figure before any is judged. The first
+  // ARM_REPORTED puts over the bound are listed.
+  function automatic void arm_timing(string detail, longint start, int wait_bound, inout int worst, inout int over,
+                                     inout int timed, inout string misses);
+    foreach (arm_bound[index]) begin
+      int latency = arm_latency(index);
+      if (arm_bound[index] == 0 || latency < 0) begin
+        continue;
+      end
+      timed++;
+      latency_count++;
+      latency_max = latency > latency_max ? latency : latency_max;
+      worst       = latency > worst ? latency : worst;
+      if (latency > arm_bound[index]) begin
+        if (over < ARM_REPORTED) begin
+          misses = {misses, $sformatf("; %s, descriptor %0d: %0d cycles (event at cycle %0d)",
+                                      arm_step[index] >= 0 ? arm_context(index, start, wait_bound) : detail,
+                                      hold_put_descriptor[index], latency, hold_event_edge[hold_put_event[index]])};
+        end
+        over++;
+      end
+    end
+  endfunction
+
+  function automatic void arm_verdict(string name, int over, int timed, int worst, string misses);
+    if (over > ARM_REPORTED) begin
+      misses = {misses, "; ..."};
+    end
+    if (over > 0) begin
+      fail($sformatf("%s: %0d of %0d puts over the bound %0d, worst %0d cycles%s", name, over, timed, ARM_BOUND,
+                     worst, misses));
+    end
+  endfunction
+
+  // The DISARM behind an ARM is taken once the ARM is installed. An ARM
+  // forced at c + W + 1 lets it in at c + W + 3, and one taken earlier in
+  // its wait at least a cycle sooner. A fire picked on its planned edge reads
+  // its successor there, so an ARM whose wait has such a pick in every
+  // cycle, each reading the ARM's own SRAM, must wait its whole bound. One
+  // whose busy picks also read other SRAMs may be taken beside such a read.
+  function automatic void arm_forcing(string name, int number, int wait_bound, bit on_plan, inout int forced);
+    longint taken = command_seen(ARM, arm_armed[number], hold_command_edge[number] - 1);
+    longint next  = command_seen(DISARM, SPARE_DESCRIPTOR, taken);
+    int     gap   = taken < 0 || next < 0 ? -1 : int'(next - taken);
+    if (gap >= wait_bound + 3) begin
+      forced++;
+    end else if (on_plan && !arm_mixed[number]) begin
+      fail($sformatf("%s: ARM %0d of descriptor %0d (SRAM %0d) let the next command in %0d cycles after it, before its bound %0d",
+                     name, number, arm_armed[number], arm_ram[number], gap, wait_bound + 3));
+    end
+    if (gap < 0 || gap > wait_bound + 10) begin
+      fail($sformatf("%s: the command after ARM %0d was taken %0d cycles after it (bound %0d)", name, number, gap,
+                     wait_bound + 10));
+    end
+  endfunction
+
+  // Head P completes at the event at edge e, and its successor S watches
+  // the same counter with the same threshold. S is then complete at its
+  // install only while the install still holds the update loaded at e + 3
+  // in its three edges of history, which it does when P's pick at e + 5
+  // reads S at once (Trigger Engine Specification, section 5). S leaves at
+  // the bound exactly. An ARM of SRAM a is taken at edge c, waits against
+  // the picks of busy fires at c + 1 to c + W, each reading a successor in
+  // SRAM a, and is forced at c + W + 1. P is picked there, or one or two
+  // edges later with no pick between, and S lies in another SRAM. In the
+  // mixed kind every other busy pick, from the first, reads another SRAM
+  // than a. The busy successors fire together later and are not timed.
+  task automatic arm_beside_pick(int trial, int wait_bound, bit mixed);
+    string name   = $sformatf("forced ARM beside a pick, WRITE_WAIT %0d, busy reads in the ARM's SRAM", wait_bound);
+    string sweep  = "";
+    string misses = "";
+    int    worst  = -1;
+    int    over   = 0;
+    int    timed  = 0;
+    int    forced = 0;
+
+    section = 2800 + trial;
+    if (mixed) begin
+      name = {name, " and others"};
+    end
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, wait_bound), 0);
+    for (int ram = 0; ram < 8; ram++) begin
+      for (int offset = 0; offset <= 2; offset++) begin
+        int          busy      [$] = {};
+        int          busy_next [$] = {};
+        int          ram_armed = (ram + 1 + random_below(7)) % 8;
+        int          head;
+        int          successor;
+        int          armed;
+        int          unused;
+        bit          on_plan   = 1'b1;
+        logic [47:0] busy_base = counter_value[ARM_BUSY_COUNTER];
+        logic [47:0] pair_base = counter_value[ARM_PAIR_COUNTER];
+        logic [47:0] head_base = counter_value[ARM_HEAD_COUNTER];
+        logic [47:0] idle_base = counter_value[ARM_IDLE_COUNTER];
+        longint      due;
+        longint      forced_edge;
+        string       detail    = $sformatf("walk in SRAM %0d, ARM in SRAM %0d, pick %0d cycles after the forced edge",
+                                           ram, ram_armed, offset);
+
+        // Descriptors
+        arm_clear();
+        for (int step = 0; step < wait_bound; step++) begin
+          busy.push_back(hold_descriptor(random_below(8)));
+          busy_next.push_back(hold_descriptor(mixed && step % 2 == 0 ? (ram_armed + 1 + random_below(7)) % 8
+                                                                       : ram_armed));
+        end
+        head      = hold_descriptor(random_below(8));
+        successor = hold_descriptor(ram);
+        armed     = hold_descriptor(ram_armed);
+        foreach (busy[step]) begin
+          hold_write(busy_next[step], linked_word(1'b0, 0, ARM_IDLE_COUNTER, ARM_IDLE_COUNTER, idle_base + 1,
+                                                  idle_base + 1));
+          hold_write(busy[step], linked_word(1'b1, busy_next[step], ARM_BUSY_COUNTER, ARM_BUSY_COUNTER,
+                                             busy_base + 48'(step) + 1, busy_base + 48'(step) + 1));
+        end
+        hold_write(successor, linked_word(1'b0, 0, ARM_PAIR_COUNTER, ARM_PAIR_COUNTER, pair_base + 1, pair_base + 1));
+        hold_write(head, linked_word(1'b1, successor, ARM_PAIR_COUNTER, ARM_PAIR_COUNTER, pair_base + 1,
+                                     pair_base + 1));
+        hold_write(armed, linked_word(1'b0, 0, ARM_HEAD_COUNTER, ARM_HEAD_COUNTER, head_base + 1, head_base + 1));
+        foreach (busy[step]) begin
+          send_command(ARM, busy[step], '0);
+        end
+        send_command(ARM, head, '0);
+        wait_commands(4000);
+        repeat (40) @(posedge clk);
+
+        // Events in order of their edges, and the ARM at due + 4
+        clear_seen();
+        due         = directed_cycle + 12;
+        forced_edge = due + 4 + wait_bound + 1;
+        foreach (busy[step]) begin
+          hold_event(due + step, 0, ARM_BUSY_COUNTER);
+          arm_expect(busy[step], step, ARM_BOUND);
+        end
+        hold_event(forced_edge + offset - 5, 0, ARM_PAIR_COUNTER);
+        arm_expect(head, wait_bound, ARM_BOUND);
+        arm_expect(successor, wait_bound, ARM_BOUND);
+        hold_event(forced_edge + 16, 0, ARM_HEAD_COUNTER);
+        arm_expect(armed, wait_bound + 1, ARM_BOUND);
+        hold_event(forced_edge + 32, 0, ARM_IDLE_COUNTER);
+        foreach (busy_next[step]) begin
+          arm_expect(busy_next[step], wait_bound + 2, 0);
+        end
+        hold_command(due + 4, ARM, armed, '0, 0);
+        hold_command_disarm[0] = 1'b1;
+        arm_ram.push_back(ram_armed);
+        arm_mixed.push_back(mixed);
+        arm_armed.push_back(armed);
+        hold_run();
+        hold_check($sformatf("%s, %s", name, detail), unused);
+
+        // Bound, and the ARM's wait
+        arm_timing(detail, 0, wait_bound, worst, over, timed, misses);
+        foreach (busy[step]) begin
+          on_plan = on_plan && arm_latency(step) == 6;
+        end
+        arm_forcing($sformatf("%s, %s", name, detail), 0, wait_bound, on_plan, forced);
+        sweep = {sweep, $sformatf("%s%0d", offset == 0 ? " " : "/", arm_latency(wait_bound + 1))};
+      end
+    end
+    $display("NOTE %s: successor event to put%s cycles (pick 0/1/2 cycles after the forced edge) in SRAMs 0 to 7",
+             name, sweep);
+    $display("NOTE %s: %0d puts timed, worst %0d cycles, %0d of 24 ARMs waited their whole bound", name, timed,
+             worst, forced);
+    arm_verdict(name, over, timed, worst, misses);
+  endtask
+
+  // Two chains take turns, so a fire is picked and a successor read in
+  // every cycle. The event at edge p - 7 completes the step picked at p. Its
+  // update, loaded at p - 4, is the oldest of the three edges of history at
+  // the step's install at p - 1, when the pick at p - 2 reads it at once, so
+  // every step leaves at the bound exactly. A walk read a cycle late misses
+  // the update and waits for a probe. The steps take turns over
+  // ARM_STEP_COUNTERS counters, so no later update of a step's counter comes
+  // within 16 cycles of its own. The heads are completed by receive events
+  // at p - 5, on the edges of the events of the steps two behind them.
+  //
+  // An ARM of SRAM a taken at pick edge t waits against the reads planned at
+  // t + 1 to t + W, all in SRAM a, or in the mixed kind in SRAM a and other
+  // SRAMs in turn, and is forced at t + W + 1. The reads from there to
+  // t + W + 3 avoid SRAM a, so no walk is read in the SRAM of a forced ARM.
+  // The armed descriptors fire together after the stream and are not timed.
+  function automatic void arm_window(int at, int ram, int wait_bound, bit mixed);
+    for (int pick = at + 1; pick <= at + wait_bound; pick++) begin
+      arm_want[pick] = mixed && (pick - at) % 2 == 1 ? (ram + 1 + random_below(7)) % 8 : ram;
+    end
+    for (int pick = at + wait_bound + 1; pick <= at + wait_bound + 3; pick++) begin
+      arm_avoid[pick] = ram;
+    end
+    arm_edge.push_back(at);
+    arm_ram.push_back(ram);
+    arm_mixed.push_back(mixed);
+  endfunction
+
+  // The ARMs' pick edges in arm_edge are made absolute.
+  task automatic arm_stream(string name, int wait_bound, int picks, output longint start);
+    int          chain [$] = {};
+    int          unused;
+    logic [47:0] base  [0:ARM_STEP_COUNTERS-1];
+    logic [47:0] idle_base = counter_value[ARM_IDLE_COUNTER];
+
+    for (int lane = 0; lane < ARM_STEP_COUNTERS; lane++) begin
+      base[lane] = counter_value[ARM_STEP_COUNTER + lane];
+    end
+
+    // Steps, each in the SRAM that its predecessor's pick is to read
+    for (int step = 0; step < picks; step++) begin
+      int ram = step < 2 ? random_below(8) : arm_want[step - 2];
+      if (ram < 0) begin
+        ram = random_below(8);
+        if (ram == arm_avoid[step - 2]) begin
+          ram = (ram + 1 + random_below(7)) % 8;
+        end
+      end
+      chain.push_back(hold_descriptor(ram));
+    end
+    foreach (chain[step]) begin
+      int          counter = ARM_STEP_COUNTER + step % ARM_STEP_COUNTERS;
+      logic [47:0] limit   = base[step % ARM_STEP_COUNTERS] + 48'(step / ARM_STEP_COUNTERS) + 1;
+      hold_write(chain[step], linked_word(step + 2 < picks, step + 2 < picks ? chain[step + 2] : 0, counter,
+                                          counter, limit, limit));
+    end
+    foreach (arm_ram[number]) begin
+      arm_armed.push_back(hold_descriptor(arm_ram[number]));
+      hold_write(arm_armed[number], linked_word(1'b0, 0, ARM_IDLE_COUNTER, ARM_IDLE_COUNTER, idle_base + 1,
+                                                idle_base + 1));
+    end
+    wait_commands(8000);
+    send_command(ARM, chain[0], '0);
+    send_command(ARM, chain[1], '0);
+    wait_commands(200);
+    repeat (40) @(posedge clk);
+
+    // Events in order of their edges, and the ARMs
+    clear_seen();
+    start = directed_cycle + 16;
+    for (int place = 0; place < picks; place++) begin
+      int step    = place >= 4 ? place : place % 2 == 0 ? place / 2 : place / 2 + 2;
+      int counter = ARM_STEP_COUNTER + step % ARM_STEP_COUNTERS;
+      if (step < 2) begin
+        hold_event(start + step - 5, 1, counter);
+      end else begin
+        hold_event(start + step - 7, 0, counter);
+      end
+      arm_expect(chain[step], place, ARM_BOUND, step);
+    end
+    hold_event(start + picks + 8, 0, ARM_IDLE_COUNTER);
+    foreach (arm_armed[number]) begin
+      arm_expect(arm_armed[number], picks, 0);
+      arm_edge[number] += start;
+      hold_command(arm_edge[number], ARM, arm_armed[number], '0, 0);
+      hold_command_disarm[number] = 1'b1;
+    end
+    hold_run();
+    for (int waited = 0; waited < 4000 && seen_put_word.size() < hold_put_descriptor.size(); waited++) begin
+      @(posedge clk);
+    end
+    hold_check(name, unused);
+  endtask
+
+  // Bound of every step, and the wait of each ARM whose busy picks all came
+  // on their planned edges
+  function automatic void arm_stream_check(string name, longint start, int wait_bound, inout int worst,
+                                           inout int over, inout int timed, inout string misses,
+                                           inout int forced);
+    arm_timing(name, start, wait_bound, worst, over, timed, misses);
+    foreach (arm_edge[number]) begin
+      bit on_plan = 1'b1;
+      for (longint pick = arm_edge[number] + 1; pick <= arm_edge[number] + wait_bound; pick++) begin
+        on_plan = on_plan && arm_latency(arm_index(int'(pick - start))) == ARM_BOUND;
+      end
+      arm_forcing(name, number, wait_bound, on_plan, forced);
+    end
+  endfunction
+
+  // One ARM, of each SRAM in turn, taken at pick edge 3 of a short stream.
+  // The pick in its forced cycle and the picks after it read other SRAMs.
+  // If the ARM delays the first of these walks, each later one is queued
+  // behind it. The steps picked 2 to 5 cycles after the forced edge are
+  // those whose walks were read 0 to 3 cycles after it.
+  task automatic arm_queue(int trial, int wait_bound);
+    string name   = $sformatf("walks behind a forced ARM, WRITE_WAIT %0d", wait_bound);
+    string sweep  = "";
+    string misses = "";
+    int    worst  = -1;
+    int    over   = 0;
+    int    timed  = 0;
+    int    forced = 0;
+
+    section = 2800 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, wait_bound), 0);
+    for (int ram = 0; ram < 8; ram++) begin
+      string  trial_name   = $sformatf("%s, ARM in SRAM %0d", name, ram);
+      string  trial_misses = "";
+      int     trial_over   = 0;
+      longint start;
+
+      arm_clear();
+      arm_window(3, ram, wait_bound, 1'b0);
+      arm_stream(trial_name, wait_bound, wait_bound + 16, start);
+      arm_stream_check(trial_name, start, wait_bound, worst, trial_over, timed, trial_misses, forced);
+      for (int step = wait_bound + 6; step <= wait_bound + 9; step++) begin
+        sweep = {sweep, $sformatf("%s%0d", step == wait_bound + 6 ? " " : "/", arm_latency(arm_index(step)))};
+      end
+      if (trial_over > 0) begin
+        misses = {misses, $sformatf("; ARM in SRAM %0d: %0d puts over", ram, trial_over)};
+        if (over == 0) begin
+          misses = {misses, trial_misses};
+        end
+      end
+      over += trial_over;
+    end
+    $display("NOTE %s: event to put%s cycles (walks read 0/1/2/3 cycles after the forced edge) with the ARM in SRAMs 0 to 7",
+             name, sweep);
+    $display("NOTE %s: %0d puts timed, worst %0d cycles, %0d of 8 ARMs waited their whole bound", name, timed, worst,
+             forced);
+    arm_verdict(name, over, timed, worst, misses);
+  endtask
+
+  // A long stream with up to ARM_STREAM_ARMS ARMs at random gaps, a quarter
+  // of them of the mixed kind. Their SRAMs go round all eight from a random
+  // start, which spreads the steps over the descriptors of each SRAM.
+  task automatic arm_stress(int trial, int wait_bound);
+    string  name   = $sformatf("forced ARMs in a stream, WRITE_WAIT %0d", wait_bound);
+    string  misses = "";
+    int     worst  = -1;
+    int     over   = 0;
+    int     timed  = 0;
+    int     forced = 0;
+    int     first  = random_below(8);
+    int     at     = 2 + random_below(4);
+    longint start;
+
+    section = 2800 + trial;
+    directed_reset();
+    ring_expect(1'b1, REG_CONFIG, config_value(0, wait_bound), 0);
+    arm_clear();
+    while (at + wait_bound + 6 < ARM_STREAM_PICKS && arm_edge.size() < ARM_STREAM_ARMS) begin
+      arm_window(at, (first + 3 * arm_edge.size()) % 8, wait_bound, random_below(4) == 0);
+      at += wait_bound + 5 + random_below(8);
+    end
+    arm_stream(name, wait_bound, ARM_STREAM_PICKS, start);
+    arm_stream_check(name, start, wait_bound, worst, over, timed, misses, forced);
+    $display("NOTE %s: %0d ARMs, %0d of them waited their whole bound, %0d puts timed, event to put at most %0d cycles",
+             name, arm_edge.size(), forced, timed, worst);
+    arm_verdict(name, over, timed, worst, misses);
+  endtask
+
+  task automatic arm_holds();
+    arm_beside_pick(0, 1, 1'b0);
+    arm_beside_pick(1, 16, 1'b0);
+    arm_beside_pick(2, 1, 1'b1);
+    arm_beside_pick(3, 16, 1'b1);
+    arm_stress(4, 1);
+    arm_stress(5, 16);
+    arm_queue(6, 1);
+    arm_queue(7, 16);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Register write and update in one cycle
   // ---------------------------------------------------------------------------
@@ -4675,6 +5124,7 @@
         arm_under_picks();
         walker_holds();
         put_holds();
+        arm_holds();
       end
       "ring":   register_meets();
       "table":  round_robin();
