// =============================================================================
// chain_walker.sv    successor reads, installs, head arms and probes
// =============================================================================

module chain_walker #(
  parameter int ENTRIES = 24
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [ENTRIES-1:0]        entry_free,
  input  logic [ENTRIES-1:0]        entry_pending,
  input  logic [ENTRIES-1:0]        entry_reading,
  input  logic [ENTRIES-1:0][10:0]  entry_next_descriptor,
  input  logic [ENTRIES-1:0][9:0]   entry_send_counter,
  input  logic [ENTRIES-1:0][9:0]   entry_recv_counter,
  input  logic [ENTRIES-1:0][47:0]  entry_send_limit,
  input  logic [ENTRIES-1:0][47:0]  entry_recv_limit,
  input  logic [ENTRIES-1:0][1:0]   entry_generation,
  input  logic [ENTRIES-1:0]        entry_send_owed,
  input  logic [ENTRIES-1:0]        entry_recv_owed,
  input  logic [ENTRIES-1:0]        entry_send_forced,
  input  logic [ENTRIES-1:0]        entry_recv_forced,

  input  logic                      pick_valid,
  input  logic [ENTRIES-1:0]        pick_select,
  input  logic                      pick_next_valid,
  input  logic [10:0]               pick_next_descriptor,

  input  logic                      read_hold,
  input  logic                      arm_valid,
  input  logic                      arm_forced,
  input  logic [10:0]               arm_descriptor,
  output logic                      arm_taken,
  input  logic                      disarm_valid,
  input  logic [10:0]               disarm_descriptor,

  output logic                      trigger_read_valid,
  output logic [10:0]               trigger_read_descriptor,
  input  logic [7:0][127:0]         trigger_read_data,

  output logic                      picked_read,
  output logic [ENTRIES-1:0]        read_issued,
  output logic [ENTRIES-1:0]        install_select,
  output logic [10:0]               install_descriptor,
  output logic [127:0]              install_word,
  output logic                      install_send_reached,
  output logic                      install_recv_reached,
  output logic                      refused_arm,

  input  logic                      bus0_valid,
  input  logic [9:0]                bus0_counter,
  input  logic [47:0]               bus0_value,
  input  logic                      bus1_valid,
  input  logic [9:0]                bus1_counter,
  input  logic [47:0]               bus1_value,

  output logic                      send_probe_valid,
  output logic                      send_probe_forced,
  output logic [9:0]                send_probe_counter,
  output logic [4:0]                send_probe_entry,
  output logic [1:0]                send_probe_generation,
  input  logic                      send_probe_issued,
  output logic [ENTRIES-1:0]        send_probe_issued_select,
  output logic                      recv_probe_valid,
  output logic                      recv_probe_forced,
  output logic [9:0]                recv_probe_counter,
  output logic [4:0]                recv_probe_entry,
  output logic [1:0]                recv_probe_generation,
  input  logic                      recv_probe_issued,
  output logic [ENTRIES-1:0]        recv_probe_issued_select,

  input  logic [4:0]                send_return_entry_next,
  input  logic [4:0]                recv_return_entry_next,
  input  logic                      send_return_valid,
  input  logic [4:0]                send_return_entry,
  input  logic [47:0]               send_return_value,
  input  logic                      recv_return_valid,
  input  logic [4:0]                recv_return_entry,
  input  logic [47:0]               recv_return_value,
  output logic [ENTRIES-1:0]        send_probe_reached,
  output logic [ENTRIES-1:0]        recv_probe_reached
);

  logic                      any_pending;
  logic [ENTRIES-1:0]        pending_select;
  logic [ENTRIES-1:0]        pending_mask;
  logic [ENTRIES-1:0]        pending_ahead;
  logic [ENTRIES-1:0]        pending_candidates;
  logic [10:0]               pending_next;
  logic                      pending_read;
  logic                      direct_read;
  logic                      arm_first;
  logic                      arm_read;

  logic                      stage_valid;
  logic                      stage_arm;
  logic [ENTRIES-1:0]        stage_select;
  logic [10:0]               stage_descriptor;

  logic                      kill;
  logic                      chain_install;
  logic                      arm_install;
  logic [ENTRIES-1:0]        free_select;

  logic                      bus0_delay1_valid;
  logic [9:0]                bus0_delay1_counter;
  logic [47:0]               bus0_delay1_value;
  logic                      bus0_delay2_valid;
  logic [9:0]                bus0_delay2_counter;
  logic [47:0]               bus0_delay2_value;
  logic                      bus1_delay1_valid;
  logic [9:0]                bus1_delay1_counter;
  logic [47:0]               bus1_delay1_value;
  logic                      bus1_delay2_valid;
  logic [9:0]                bus1_delay2_counter;
  logic [47:0]               bus1_delay2_value;

  logic [5:0]                history_valid;
  logic [5:0][9:0]           history_counter;
  logic [5:0][47:0]          history_value;
  logic [9:0]                word_send_counter;
  logic [9:0]                word_recv_counter;
  logic [47:0]               word_send_limit;
  logic [47:0]               word_recv_limit;
  logic [5:0]                send_history_hit;
  logic [5:0]                recv_history_hit;

  logic [1:0][ENTRIES-1:0]        probe_owed;
  logic [1:0][ENTRIES-1:0]        probe_forced;
  logic [1:0][ENTRIES-1:0][9:0]   probe_counters;
  logic [1:0]                     probe_issued;
  logic [1:0]                     probe_offered;
  logic [1:0]                     probe_valid;
  logic [1:0]                     probe_is_forced;
  logic [1:0][ENTRIES-1:0]        probe_select;
  logic [1:0][9:0]                probe_counter;
  logic [1:0][4:0]                probe_entry;
  logic [1:0][1:0]                probe_generation;

  logic [1:0]                     return_valid;
  logic [1:0][4:0]                return_entry_next;
  logic [1:0][4:0]                return_entry;
  logic [1:0][47:0]               return_value;
  logic [1:0][ENTRIES-1:0][47:0]  return_limits;
  logic [1:0][ENTRIES-1:0]        return_reached;

  // ---------------------------------------------------------------------------
  // Read selection
  // ---------------------------------------------------------------------------

  // Walks queued behind a held cycle go first, then a pick's own successor,
  // then a head arm in a cycle with no successor read. An arm that has
  // waited WRITE_WAIT cycles goes first instead, and the entry picked in its
  // cycle joins the queue. While picks keep coming, the queue never empties
  // and every later pick's walk joins it, so queued walks are read
  // round-robin: a fixed order let low entries that refire starve the rest.
  assign any_pending        = |entry_pending;
  assign pending_ahead      = entry_pending & pending_mask;
  assign pending_candidates = (|pending_ahead) ? pending_ahead : entry_pending;
  assign pending_select     = pending_candidates & (~pending_candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_mask <= '1;
    end else if (pending_read) begin
      pending_mask <= ~(pending_select | (pending_select - 1'b1));
    end
  end

  always_comb begin
    pending_next = 11'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending_next = pending_next | ({11{pending_select[entry]}} & entry_next_descriptor[entry]);
    end
  end

  assign arm_first    = arm_valid & arm_forced;
  assign pending_read = any_pending & ~read_hold & ~arm_first;
  assign direct_read  = ~any_pending & ~read_hold & ~arm_first & pick_valid & pick_next_valid;
  assign arm_read     = arm_valid & ~read_hold & (arm_first | (~any_pending & ~(pick_valid & pick_next_valid)));

  assign trigger_read_valid = pending_read | direct_read | arm_read;

  always_comb begin
    if (pending_read) begin
      trigger_read_descriptor = pending_next;
    end else if (direct_read) begin
      trigger_read_descriptor = pick_next_descriptor;
    end else begin
      trigger_read_descriptor = arm_descriptor;
    end
  end

  assign picked_read = direct_read;
  assign read_issued = pending_read ? pending_select : '0;
  assign arm_taken   = arm_read;

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= trigger_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_read_valid) begin
      stage_arm        <= arm_read;
      stage_select     <= pending_read ? pending_select : pick_select;
      stage_descriptor <= trigger_read_descriptor;
    end
  end

  // ---------------------------------------------------------------------------
  // Install
  // ---------------------------------------------------------------------------

  // The install is cancelled by a disarm of its descriptor in the same cycle,
  // and a successor is dropped if its entry has left the walk meanwhile.
  assign install_word       = trigger_read_data[stage_descriptor[2:0]];
  assign install_descriptor = stage_descriptor;

  assign kill          = disarm_valid & (stage_descriptor == disarm_descriptor);
  assign chain_install = stage_valid & ~stage_arm & ~kill;
  assign arm_install   = stage_valid & stage_arm & ~kill;
  assign free_select   = entry_free & (~entry_free + 1'b1);
  assign refused_arm   = arm_install & ~(|entry_free);

  always_comb begin
    if (chain_install) begin
      install_select = stage_select & entry_reading;
    end else if (arm_install) begin
      install_select = free_select;
    end else begin
      install_select = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus history
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bus0_delay1_valid <= 1'b0;
      bus0_delay2_valid <= 1'b0;
      bus1_delay1_valid <= 1'b0;
      bus1_delay2_valid <= 1'b0;
    end else begin
      bus0_delay1_valid <= bus0_valid;
      bus0_delay2_valid <= bus0_delay1_valid;
      bus1_delay1_valid <= bus1_valid;
      bus1_delay2_valid <= bus1_delay1_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus0_delay1_counter <= bus0_counter;
    bus0_delay1_value   <= bus0_value;
    bus0_delay2_counter <= bus0_delay1_counter;
    bus0_delay2_value   <= bus0_delay1_value;
    bus1_delay1_counter <= bus1_counter;
    bus1_delay1_value   <= bus1_value;
    bus1_delay2_counter <= bus1_delay1_counter;
    bus1_delay2_value   <= bus1_delay1_value;
  end

  // The live bus and the two delayed copies are the three cycles before the
  // install edge. From that edge the entry snoops the bus itself.
  assign history_valid   = {bus1_delay2_valid, bus1_delay1_valid, bus1_valid,
                            bus0_delay2_valid, bus0_delay1_valid, bus0_valid};
  assign history_counter = {bus1_delay2_counter, bus1_delay1_counter, bus1_counter,
                            bus0_delay2_counter, bus0_delay1_counter, bus0_counter};
  assign history_value   = {bus1_delay2_value, bus1_delay1_value, bus1_value,
                            bus0_delay2_value, bus0_delay1_value, bus0_value};

  assign word_send_counter = install_word[115:106];
  assign word_recv_counter = install_word[105:96];
  assign word_send_limit   = install_word[95:48];
  assign word_recv_limit   = install_word[47:0];

  for (genvar slot = 0; slot < 6; slot++) begin : g_history
    assign send_history_hit[slot] = history_valid[slot]
                                  & (history_counter[slot] == word_send_counter)
                                  & (history_value[slot] >= word_send_limit);
    assign recv_history_hit[slot] = history_valid[slot]
                                  & (history_counter[slot] == word_recv_counter)
                                  & (history_value[slot] >= word_recv_limit);
  end

  assign install_send_reached = |send_history_hit;
  assign install_recv_reached = |recv_history_hit;

  // ---------------------------------------------------------------------------
  // Probe issue (0 send, 1 receive)
  // ---------------------------------------------------------------------------

  assign probe_owed      = {entry_recv_owed, entry_send_owed};
  assign probe_forced    = {entry_recv_forced, entry_send_forced};
  assign probe_counters  = {entry_recv_counter, entry_send_counter};
  assign probe_issued    = {recv_probe_issued, send_probe_issued};

  // Each side chooses one owed probe a cycle ahead, a forced one first, else
  // the next in round-robin order, so a probe whose bank is busy does not
  // hold back the others. The probe offered in this cycle is left out of the
  // choice if it issues, to avoid a second read of the same counter.
  for (genvar side = 0; side < 2; side++) begin : g_probe
    logic [ENTRIES-1:0] rotate_mask;
    logic [ENTRIES-1:0] leaving;
    logic [ENTRIES-1:0] owed;
    logic [ENTRIES-1:0] forced;
    logic [ENTRIES-1:0] ahead;
    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] choice;
    logic [9:0]         choice_counter;
    logic [4:0]         choice_entry;
    logic [1:0]         choice_generation;

    assign leaving    = probe_issued[side] ? probe_select[side] : '0;
    assign owed       = probe_owed[side] & ~leaving;
    assign forced     = probe_forced[side] & ~leaving;
    assign ahead      = owed & rotate_mask;

    always_comb begin
      if (|forced) begin
        candidates = forced;
      end else if (|ahead) begin
        candidates = ahead;
      end else begin
        candidates = owed;
      end
    end

    assign choice = candidates & (~candidates + 1'b1);

    always_comb begin
      choice_counter    = 10'd0;
      choice_entry      = 5'd0;
      choice_generation = 2'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        choice_counter    = choice_counter | ({10{choice[entry]}} & probe_counters[side][entry]);
        choice_entry      = choice_entry | ({5{choice[entry]}} & 5'(entry));
        choice_generation = choice_generation | ({2{choice[entry]}} & entry_generation[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        rotate_mask           <= '1;
        probe_offered[side]   <= 1'b0;
        probe_is_forced[side] <= 1'b0;
      end else begin
        if (|owed) begin
          rotate_mask <= ~(choice | (choice - 1'b1));
        end
        probe_offered[side]   <= |owed;
        probe_is_forced[side] <= |forced;
      end
    end

    always_ff @(posedge clk) begin
      probe_select[side]     <= choice;
      probe_counter[side]    <= choice_counter;
      probe_entry[side]      <= choice_entry;
      probe_generation[side] <= choice_generation;
    end

    // The offer is withdrawn when its entry no longer owes the probe, because
    // a bus update of the counter came first or a disarm freed the entry.
    assign probe_valid[side] = probe_offered[side] & |(probe_select[side] & probe_owed[side]);
  end

  assign send_probe_valid         = probe_valid[0];
  assign send_probe_forced        = probe_is_forced[0];
  assign send_probe_counter       = probe_counter[0];
  assign send_probe_entry         = probe_entry[0];
  assign send_probe_generation    = probe_generation[0];
  assign send_probe_issued_select = probe_issued[0] ? probe_select[0] : '0;
  assign recv_probe_valid         = probe_valid[1];
  assign recv_probe_forced        = probe_is_forced[1];
  assign recv_probe_counter       = probe_counter[1];
  assign recv_probe_entry         = probe_entry[1];
  assign recv_probe_generation    = probe_generation[1];
  assign recv_probe_issued_select = probe_issued[1] ? probe_select[1] : '0;

  // ---------------------------------------------------------------------------
  // Probe return
  // ---------------------------------------------------------------------------

  assign return_valid      = {recv_return_valid, send_return_valid};
  assign return_entry_next = {recv_return_entry_next, send_return_entry_next};
  assign return_entry      = {recv_return_entry, send_return_entry};
  assign return_value      = {recv_return_value, send_return_value};
  assign return_limits     = {entry_recv_limit, entry_send_limit};

  // The threshold is selected a cycle early, by the bank result that the
  // return register takes next, so the compare starts from a register. The
  // entry checks the generation and its armed state.
  for (genvar side = 0; side < 2; side++) begin : g_return
    logic [47:0]        limit_next;
    logic [47:0]        limit;
    logic [ENTRIES-1:0] target;

    always_comb begin
      limit_next = 48'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        limit_next = limit_next | ({48{return_entry_next[side] == 5'(entry)}} & return_limits[side][entry]);
      end
    end

    always_ff @(posedge clk) begin
      limit <= limit_next;
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_target
      assign target[entry] = return_entry[side] == 5'(entry);
    end

    assign return_reached[side] = (return_valid[side] && return_value[side] >= limit) ? target : '0;
  end

  assign send_probe_reached = return_reached[0];
  assign recv_probe_reached = return_reached[1];

endmodule
