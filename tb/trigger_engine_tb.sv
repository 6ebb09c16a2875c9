// =============================================================================
// trigger_engine_tb.sv    self-checking top-level testbench
// =============================================================================

module trigger_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int OP_END        = 8'h00;
  localparam int OP_CMD        = 8'h01;
  localparam int OP_TX         = 8'h02;
  localparam int OP_RX         = 8'h03;
  localparam int OP_PUT        = 8'h04;
  localparam int OP_PUTTIME    = 8'h05;
  localparam int OP_SYNC       = 8'h06;
  localparam int OP_DRAIN      = 8'h07;
  localparam int OP_RSEND      = 8'h08;
  localparam int OP_RWAIT      = 8'h09;
  localparam int OP_WAIT       = 8'h0A;
  localparam int OP_READY      = 8'h0B;
  localparam int OP_MARK       = 8'h0C;
  localparam int OP_LOOP       = 8'h0D;
  localparam int OP_LOOPEND    = 8'h0E;
  localparam int OP_LOOPSWITCH = 8'h0F;
  localparam int OP_CALL       = 8'h10;
  localparam int OP_CLEAR      = 8'h11;
  localparam int OP_TRAFFIC    = 8'h12;
  localparam int OP_RRAW       = 8'h13;
  localparam int OP_CMDGAP     = 8'h14;
  localparam int OP_NOTE       = 8'h15;
  localparam int OP_WAITPUT    = 8'h16;

  localparam int CALL_CORE_RESET   = 1;
  localparam int CALL_RING_RESET   = 2;
  localparam int CALL_BOTH_RESET   = 3;
  localparam int CALL_COUNTER_RACE = 4;
  localparam int CALL_VERIFY_PUTS  = 5;
  localparam int CALL_CROSSING     = 6;

  localparam int CHECK_STATUS     = 8'h04;
  localparam int ALLOW_CORE_RESET = 8'h08;
  localparam int ALLOW_SECOND     = 8'h10;
  localparam int ALLOW_SILENCE    = 8'h20;
  localparam int IN_RANGE         = 8'h40;

  localparam int WRITE_TRIGGER = 1;
  localparam int WRITE_PUT     = 2;
  localparam int WRITE_COUNTER = 3;
  localparam int WRITE_LINK    = 4;
  localparam int ARM           = 5;
  localparam int DISARM        = 6;

  localparam int REG_ID             = 8'h00;
  localparam int REG_CONFIG         = 8'h01;
  localparam int REG_BAD_COMMANDS   = 8'h04;

  localparam int STATUS_OK          = 0;
  localparam int STATUS_CORE_RESET  = 1;
  localparam int STATUS_BUSY        = 2;
  localparam int STATUS_BAD_ADDRESS = 3;

  localparam logic [31:0] ID_VALUE     = 32'h5452_4745;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1040;
  localparam int          RING_NODE    = 1;

  localparam int PROGRAM_WORDS = 16384;
  localparam int MAX_EXPECT    = 2048;
  localparam int MAX_TAGS      = 256;
  localparam int MAX_GROUPS    = 64;
  localparam int MAX_INSTANCES = 64;
  localparam int HISTORY       = 256;
  localparam int MAX_ERRORS    = 20;

  // Descriptor 2040 and counter 1016 belong to the testbench's own
  // procedures; the generated programs never use them.
  localparam int BENCH_DESCRIPTOR = 2040;
  localparam int BENCH_COUNTER    = 1016;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE  = 3.7182818;
  localparam real WATCHDOG_NS = 2.0e6;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         cmd_valid      = 1'b0;
  logic         cmd_ready;
  logic [143:0] cmd_data       = '0;
  logic         tx_event_valid = 1'b0;
  logic         tx_event_ready;
  logic [31:0]  tx_event_data  = '0;
  logic         rx_event_valid = 1'b0;
  logic         rx_event_ready;
  logic [31:0]  rx_event_data  = '0;
  logic         launch_valid;
  logic         launch_ready   = 1'b0;
  logic [143:0] launch_data;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  trigger_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .tx_event_valid (tx_event_valid),
    .tx_event_ready (tx_event_ready),
    .tx_event_data  (tx_event_data),
    .rx_event_valid (rx_event_valid),
    .rx_event_ready (rx_event_ready),
    .rx_event_data  (rx_event_data),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_data    (launch_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================

  string       test_name   = "workload";
  int          seed        = 1;
  int          errors      = 0;
  int          section     = 0;
  longint      cycle       = 0;
  longint      ring_cycle  = 0;
  int unsigned random_state = 32'h1234_5678;
  bit          finished    = 1'b0;
  bit          trace       = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d ring %0d section %0d: %s", cycle, ring_cycle, section, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  int     latency_max      = -1;
  int     latency_count    = 0;
  longint window_events    = 0;
  longint window_event_first = -1;
  longint window_event_last  = -1;
  longint window_puts      = 0;
  longint window_put_first = -1;
  longint window_put_last  = -1;
  bit     window_active    = 1'b0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (latency_count > 0) begin
      $display("NOTE event_to_put measured over %0d events", latency_count);
      $display("FIGURE event_to_put_cycles %0d", latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real clk_period = 1.17647;

  initial begin
    real given;
    if ($value$plusargs("period_ns=%f", given)) begin
      clk_period = given;
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  int  core_low_edges      = 0;
  int  core_high_edges     = 0;
  int  core_ring_low       = 0;
  int  core_ring_high      = 0;
  int  ring_low_edges      = 0;
  int  ring_high_edges     = 0;
  bit  checks_on           = 1'b0;
  bit  ring_checks_on      = 1'b0;
  bit  ready_seen          = 1'b0;
  bit  tx_ready_seen       = 1'b0;
  bit  rx_ready_seen       = 1'b0;
  bit  core_running        = 1'b0;
  bit  reset_dropped       = 1'b0;
  int  write_wait          = 16;
  logic [31:0] shadow_config = CONFIG_RESET;
  bit  first_reset         = 1'b1;

  // ===========================================================================
  // Port drivers
  // ===========================================================================

  logic [143:0] cmd_words [$];
  int           cmd_gaps  [$];
  logic [31:0]  tx_words  [$];
  int           tx_gaps   [$];
  logic [31:0]  rx_words  [$];
  int           rx_gaps   [$];
  int           cmd_queued      = 0;
  int           cmd_transferred = 0;
  bit           cmd_presenting = 1'b0;
  bit           tx_presenting  = 1'b0;
  bit           rx_presenting  = 1'b0;
  int           cmd_gap_left   = -1;
  int           tx_gap_left    = -1;
  int           rx_gap_left    = -1;
  int           ready_mode     = 0;
  int           ready_percent  = 100;

  always @(negedge clk) begin
    // Command port
    if (!cmd_presenting && cmd_words.size() > 0) begin
      if (cmd_gap_left < 0) begin
        cmd_gap_left = cmd_gaps[0];
      end
      if (cmd_gap_left == 0) begin
        cmd_data       <= cmd_words.pop_front();
        void'(cmd_gaps.pop_front());
        cmd_valid      <= 1'b1;
        cmd_presenting = 1'b1;
        cmd_gap_left   = -1;
      end else begin
        cmd_gap_left--;
        cmd_valid <= 1'b0;
      end
    end else if (!cmd_presenting) begin
      cmd_valid <= 1'b0;
    end

    // Transmit events
    if (!tx_presenting && tx_words.size() > 0) begin
      if (tx_gap_left < 0) begin
        tx_gap_left = tx_gaps[0];
      end
      if (tx_gap_left == 0) begin
        tx_event_data  <= tx_words.pop_front();
        void'(tx_gaps.pop_front());
        tx_event_valid <= 1'b1;
        tx_presenting  = 1'b1;
        tx_gap_left    = -1;
      end else begin
        tx_gap_left--;
        tx_event_valid <= 1'b0;
      end
    end else if (!tx_presenting) begin
      tx_event_valid <= 1'b0;
    end

    // Receive events
    if (!rx_presenting && rx_words.size() > 0) begin
      if (rx_gap_left < 0) begin
        rx_gap_left = rx_gaps[0];
      end
      if (rx_gap_left == 0) begin
        rx_event_data  <= rx_words.pop_front();
        void'(rx_gaps.pop_front());
        rx_event_valid <= 1'b1;
        rx_presenting  = 1'b1;
        rx_gap_left    = -1;
      end else begin
        rx_gap_left--;
        rx_event_valid <= 1'b0;
      end
    end else if (!rx_presenting) begin
      rx_event_valid <= 1'b0;
    end

    // Launch ready
    case (ready_mode)
      0:       launch_ready <= 1'b1;
      1:       launch_ready <= (random_below(100) < ready_percent);
      default: launch_ready <= 1'b0;
    endcase
  end

  function automatic bit ports_idle();
    return cmd_words.size() == 0 && tx_words.size() == 0 && rx_words.size() == 0
        && !cmd_presenting && !tx_presenting && !rx_presenting;
  endfunction

  function automatic void flush_ports();
    cmd_words.delete();
    cmd_gaps.delete();
    tx_words.delete();
    tx_gaps.delete();
    rx_words.delete();
    rx_gaps.delete();
    cmd_presenting = 1'b0;
    tx_presenting  = 1'b0;
    rx_presenting  = 1'b0;
    cmd_gap_left   = -1;
    tx_gap_left    = -1;
    rx_gap_left    = -1;
    cmd_queued     = cmd_transferred;
  endfunction

  function automatic void queue_command(logic [143:0] word, int gap);
    cmd_words.push_back(word);
    cmd_gaps.push_back(gap);
    cmd_queued++;
  endfunction

  function automatic logic [143:0] command_word(int opcode, int index, logic [127:0] payload);
    return {4'(opcode), 12'(index), payload};
  endfunction

  function automatic logic [127:0] trigger_word(int send_counter, int recv_counter, logic [47:0] send_limit,
                                                logic [47:0] recv_limit);
    return {1'b0, 11'd0, 10'(send_counter), 10'(recv_counter), send_limit, recv_limit};
  endfunction

  // ===========================================================================
  // Shadow state kept from the testbench's own transfers
  // ===========================================================================

  logic [47:0]  counter_value [0:1023];
  logic [47:0]  counter_before_write [0:1023];
  longint       counter_write_cycle [0:1023];
  logic [127:0] shadow_trigger [0:2047];
  bit           shadow_known   [0:2047];
  logic [127:0] put_last       [0:2047];
  logic [127:0] put_previous   [0:2047];
  bit           put_known      [0:2047];
  bit           put_uncertain  [0:2047];
  longint       put_last_cycle [0:2047];
  longint       disarm_cycle   [0:2047];
  longint       cmd_transfer_cycle [0:4095];
  longint       last_cmd_transfer = 0;
  longint       launches_count  = 0;
  longint       puts_total      = 0;

  initial begin
    for (int index = 0; index < 1024; index++) begin
      counter_value[index]        = '0;
      counter_before_write[index] = '0;
      counter_write_cycle[index]  = -1000;
    end
    for (int index = 0; index < 2048; index++) begin
      shadow_trigger[index] = '0;
      shadow_known[index]   = 1'b0;
      put_last[index]       = '0;
      put_previous[index]   = '0;
      put_known[index]      = 1'b0;
      put_uncertain[index]  = 1'b0;
      put_last_cycle[index] = -100000;
      disarm_cycle[index]   = -100000;
    end
    for (int index = 0; index < 4096; index++) begin
      cmd_transfer_cycle[index] = -1;
    end
  end

  // Race record of the counter-write procedure
  bit          race_active      = 1'b0;
  int          race_counter     = 0;
  longint      race_write_cycle = -1;
  longint      race_event_cycle [0:15];
  int          race_events      = 0;

  // Command-gap check
  int          cmdgap_first     = -1;
  int          cmdgap_limit     = 0;

  // ===========================================================================
  // History of the core ports
  // ===========================================================================

  bit hist_tx_ready     [0:HISTORY-1];
  bit hist_rx_ready     [0:HISTORY-1];
  bit hist_launch_ready [0:HISTORY-1];
  bit hist_put_appear   [0:HISTORY-1];
  bit hist_descriptor_write [0:HISTORY-1];
  bit hist_reset        [0:HISTORY-1];

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      hist_tx_ready[index]         = 1'b0;
      hist_rx_ready[index]         = 1'b0;
      hist_launch_ready[index]     = 1'b0;
      hist_put_appear[index]       = 1'b0;
      hist_descriptor_write[index] = 1'b0;
      hist_reset[index]            = 1'b1;
    end
  end

  function automatic int slot(longint at);
    return int'(at % HISTORY);
  endfunction

  // ===========================================================================
  // Expected puts
  // ===========================================================================

  logic [143:0] exp_word     [0:MAX_EXPECT-1];
  int           exp_tag      [0:MAX_EXPECT-1];
  int           exp_group    [0:MAX_EXPECT-1];
  int           exp_alt      [0:MAX_EXPECT-1];
  int           exp_next     [0:MAX_EXPECT-1];
  bit           exp_seen     [0:MAX_EXPECT-1];
  int           exp_not_before [0:MAX_EXPECT-1];
  int           exp_deadline [0:MAX_EXPECT-1];
  int           exp_reference [0:MAX_EXPECT-1];
  int           exp_count    = 0;
  int           tag_first    [0:MAX_TAGS-1];
  int           tag_last     [0:MAX_TAGS-1];
  bit           group_used   [0:MAX_GROUPS-1];
  bit           group_empty_ok [0:MAX_GROUPS-1];
  logic [143:0] group_received [0:MAX_GROUPS-1][0:7];
  int           group_count    [0:MAX_GROUPS-1];
  int           pending_not_before = -1;
  int           pending_deadline   = -1;
  int           pending_reference  = -1;
  bit           bench_probe_active = 1'b0;
  bit           bench_probe_seen   = 1'b0;
  logic [143:0] bench_probe_word   = '0;

  initial begin
    for (int index = 0; index < MAX_EXPECT; index++) begin
      exp_word[index]       = '0;
      exp_tag[index]        = 0;
      exp_group[index]      = 0;
      exp_alt[index]        = 0;
      exp_next[index]       = -1;
      exp_seen[index]       = 1'b0;
      exp_not_before[index] = -1;
      exp_deadline[index]   = -1;
      exp_reference[index]  = -1;
    end
    clear_expectations();
  end

  function automatic void clear_expectations();
    exp_count = 0;
    for (int tag = 0; tag < MAX_TAGS; tag++) begin
      tag_first[tag] = -1;
      tag_last[tag]  = -1;
    end
    for (int group = 0; group < MAX_GROUPS; group++) begin
      group_used[group]     = 1'b0;
      group_empty_ok[group] = 1'b0;
      group_count[group]    = 0;
      for (int place = 0; place < 8; place++) begin
        group_received[group][place] = '0;
      end
    end
  endfunction

  function automatic void add_expectation(logic [143:0] word, int tag, int group, int flags);
    int index;
    if (exp_count >= MAX_EXPECT) begin
      $display("BENCH ERROR expectation store full");
      errors++;
      return;
    end
    index = exp_count++;
    exp_word[index]       = word;
    exp_tag[index]        = tag % MAX_TAGS;
    exp_group[index]      = group % MAX_GROUPS;
    exp_alt[index]        = flags & 8'h7F;
    exp_seen[index]       = 1'b0;
    exp_next[index]       = -1;
    exp_not_before[index] = pending_not_before;
    exp_deadline[index]   = pending_deadline;
    exp_reference[index]  = pending_reference;
    pending_not_before = -1;
    pending_deadline   = -1;
    pending_reference  = -1;
    if (group != 0) begin
      group_used[group % MAX_GROUPS] = 1'b1;
      if ((flags & 8'h80) != 0) begin
        group_empty_ok[group % MAX_GROUPS] = 1'b1;
      end
    end else if (tag_last[exp_tag[index]] < 0) begin
      tag_first[exp_tag[index]] = index;
      tag_last[exp_tag[index]]  = index;
    end else begin
      exp_next[tag_last[exp_tag[index]]] = index;
      tag_last[exp_tag[index]]           = index;
    end
  endfunction

  function automatic bit expectations_met();
    for (int tag = 0; tag < MAX_TAGS; tag++) begin
      if (tag_first[tag] >= 0) begin
        return 1'b0;
      end
    end
    for (int group = 1; group < MAX_GROUPS; group++) begin
      if (group_used[group] && (group_count[group] > 0 || !group_empty_ok[group]) && group_complete(group) == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The alternative of a group whose puts are exactly those that arrived, or 0.
  function automatic int group_complete(int group);
    for (int alt = 1; alt < 8; alt++) begin
      int members = 0;
      bit used [0:7];
      bit equal = 1'b1;
      for (int place = 0; place < 8; place++) begin
        used[place] = 1'b0;
      end
      for (int index = 0; index < exp_count; index++) begin
        if (exp_group[index] == group && exp_alt[index] == alt) begin
          bit found = 1'b0;
          members++;
          for (int place = 0; place < group_count[group] && !found; place++) begin
            if (!used[place] && group_received[group][place] == exp_word[index]) begin
              used[place] = 1'b1;
              found = 1'b1;
            end
          end
          equal = equal && found;
        end
      end
      if (members > 0 && equal && members == group_count[group]) begin
        return alt;
      end
    end
    return 0;
  endfunction

  function automatic bit group_takes(logic [143:0] word);
    for (int group = 1; group < MAX_GROUPS; group++) begin
      if (!group_used[group] || group_count[group] >= 8) begin
        continue;
      end
      for (int index = 0; index < exp_count; index++) begin
        if (exp_group[index] == group && exp_word[index] == word) begin
          group_received[group][group_count[group]] = word;
          group_count[group]++;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_groups();
    for (int group = 1; group < MAX_GROUPS; group++) begin
      if (!group_used[group] || (group_count[group] == 0 && group_empty_ok[group])) begin
        continue;
      end
      if (group_complete(group) == 0) begin
        fail($sformatf("group %0d: the %0d puts that arrived match none of its alternatives", group, group_count[group]));
        for (int place = 0; place < group_count[group]; place++) begin
          $display("NOTE group %0d received descriptor %0d", group, group_received[group][place][138:128]);
        end
      end
    end
  endfunction

  // ===========================================================================
  // Looping chains
  // ===========================================================================

  logic [143:0] loop_word  [0:7][0:1];
  bit           loop_has   [0:7][0:1];
  int           loop_length    = 0;
  int           loop_position  = 0;
  int           loop_count     = 0;
  bit           loop_active    = 1'b0;
  bit           loop_new_seen  = 1'b0;
  int           loop_switch_reference = -1;
  longint       loop_stop_cycle = -1;
  bit           loop_overrun    = 1'b0;
  int           loop_allowance  = 16;

  initial begin
    for (int position = 0; position < 8; position++) begin
      for (int variant = 0; variant < 2; variant++) begin
        loop_word[position][variant] = '0;
        loop_has[position][variant]  = 1'b0;
      end
    end
  end

  function automatic bit loop_accepts(logic [143:0] word, longint appear);
    bit     switch_known;
    longint switch_cycle;
    int     variant;
    if (!loop_active) begin
      return 1'b0;
    end
    if (loop_overrun) begin
      for (int position = 0; position < loop_length; position++) begin
        if (loop_word[position][0] == word || (loop_has[position][1] && loop_word[position][1] == word)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
    variant = -1;
    for (int choice = 0; choice < 2; choice++) begin
      if (loop_has[loop_position][choice] && loop_word[loop_position][choice] == word) begin
        variant = choice;
      end
    end
    if (variant < 0) begin
      for (int position = 0; position < loop_length; position++) begin
        for (int choice = 0; choice < 2; choice++) begin
          if (loop_has[position][choice] && loop_word[position][choice][138:128] == word[138:128]) begin
            fail($sformatf("looping chain: put of descriptor %0d out of order or with wrong fields", word[138:128]));
            return 1'b1;
          end
        end
      end
      return 1'b0;
    end
    if (loop_stop_cycle >= 0 && appear > loop_stop_cycle + loop_allowance) begin
      fail($sformatf("looping chain still launches %0d cycles after its disarm", appear - loop_stop_cycle));
      loop_overrun = 1'b1;
      return 1'b1;
    end
    switch_known = loop_switch_reference >= 0 && cmd_transfer_cycle[loop_switch_reference % 4096] >= 0
                   && loop_switch_reference < cmd_transferred;
    switch_cycle = switch_known ? cmd_transfer_cycle[loop_switch_reference % 4096] : 0;
    if (loop_has[loop_position][1]) begin
      if (variant == 1 && (!switch_known || appear <= switch_cycle)) begin
        fail("put carries new put fields before their write was transferred");
      end
      if (variant == 0 && switch_known && appear > switch_cycle + write_wait + 8) begin
        fail($sformatf("put carries old put fields %0d cycles after their write", appear - switch_cycle));
      end
      if (variant == 0 && loop_new_seen) begin
        fail("put carries old put fields after a put with the new ones");
      end
      if (variant == 1) begin
        loop_new_seen = 1'b1;
      end
    end
    loop_count++;
    loop_position = (loop_position + 1) % loop_length;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Latency instances
  // ===========================================================================

  bit          inst_valid    [0:MAX_INSTANCES-1];
  int          inst_desc     [0:MAX_INSTANCES-1];
  logic [127:0] inst_word    [0:MAX_INSTANCES-1];
  longint      inst_created  [0:MAX_INSTANCES-1];
  longint      inst_eligible [0:MAX_INSTANCES-1];
  longint      inst_met      [0:MAX_INSTANCES-1];
  int          inst_ports    [0:MAX_INSTANCES-1];
  int          inst_ahead    [0:MAX_INSTANCES-1];
  bit          inst_premet   [0:MAX_INSTANCES-1];
  bit          inst_send_seen [0:MAX_INSTANCES-1];
  bit          inst_recv_seen [0:MAX_INSTANCES-1];
  bit          inst_successor [0:MAX_INSTANCES-1];
  bit          inst_partial  [0:MAX_INSTANCES-1];
  bit          inst_free_history [0:MAX_INSTANCES-1];
  longint      inst_pred_appear [0:MAX_INSTANCES-1];
  int          inst_arm_seq  [0:MAX_INSTANCES-1];
  int          backlog        = 0;
  int          due_this_cycle = 0;

  initial begin
    for (int index = 0; index < MAX_INSTANCES; index++) begin
      inst_valid[index] = 1'b0;
      inst_desc[index] = 0;
      inst_word[index] = '0;
      inst_created[index] = 0;
      inst_eligible[index] = 0;
      inst_met[index] = -1;
      inst_ports[index] = 0;
      inst_ahead[index] = 0;
      inst_premet[index] = 1'b0;
      inst_send_seen[index] = 1'b0;
      inst_recv_seen[index] = 1'b0;
      inst_successor[index] = 1'b0;
      inst_partial[index] = 1'b0;
      inst_free_history[index] = 1'b0;
      inst_pred_appear[index] = 0;
      inst_arm_seq[index] = -1;
    end
  end

  // Reached flags are held, as in the block, so a counter written lower
  // does not clear them.
  function automatic bit instance_condition(int index);
    logic [127:0] word = inst_word[index];
    if (counter_value[word[115:106]] >= word[95:48]) begin
      inst_send_seen[index] = 1'b1;
    end
    if (counter_value[word[105:96]] >= word[47:0]) begin
      inst_recv_seen[index] = 1'b1;
    end
    return inst_send_seen[index] && inst_recv_seen[index];
  endfunction

  function automatic void create_instance(int descriptor, longint eligible, bit successor, longint pred_appear,
                                          int arm_seq);
    int free_index = -1;
    longint oldest = 0;
    if (descriptor >= BENCH_DESCRIPTOR || !shadow_known[descriptor]) begin
      return;
    end
    for (int index = 0; index < MAX_INSTANCES; index++) begin
      if (!inst_valid[index]) begin
        free_index = index;
        break;
      end
    end
    if (free_index < 0) begin
      for (int index = 0; index < MAX_INSTANCES; index++) begin
        if (free_index < 0 || inst_created[index] < oldest) begin
          free_index = index;
          oldest     = inst_created[index];
        end
      end
    end
    inst_valid[free_index]       = 1'b1;
    inst_desc[free_index]        = descriptor;
    inst_word[free_index]        = shadow_trigger[descriptor];
    inst_created[free_index]     = cycle;
    inst_eligible[free_index]    = eligible;
    inst_met[free_index]         = -1;
    inst_ports[free_index]       = 0;
    inst_ahead[free_index]       = 0;
    inst_successor[free_index]   = successor;
    inst_pred_appear[free_index] = pred_appear;
    inst_arm_seq[free_index]     = arm_seq;
    inst_send_seen[free_index]   = 1'b0;
    inst_recv_seen[free_index]   = 1'b0;
    inst_premet[free_index]      = instance_condition(free_index);
    inst_partial[free_index]     = inst_send_seen[free_index] || inst_recv_seen[free_index];

    // A value that a counter write replaced may still stand in the install's
    // history, and whether the install counts it is free.
    inst_free_history[free_index] = 1'b0;
    for (int side = 0; side < 2; side++) begin
      int          counter = side == 0 ? int'(inst_word[free_index][115:106]) : int'(inst_word[free_index][105:96]);
      logic [47:0] limit   = side == 0 ? inst_word[free_index][95:48] : inst_word[free_index][47:0];
      if (cycle - counter_write_cycle[counter] < 24 && counter_before_write[counter] >= limit) begin
        inst_free_history[free_index] = 1'b1;
      end
    end
    if (inst_premet[free_index]) begin
      inst_met[free_index] = cycle;
    end
  endfunction

  // Called once a cycle after the counters have taken that cycle's events.
  function automatic void evaluate_instances(int tx_counter, int rx_counter, bit tx_fired, bit rx_fired);
    int due = 0;
    for (int index = 0; index < MAX_INSTANCES; index++) begin
      logic [127:0] word;
      int ports;
      if (!inst_valid[index] || inst_met[index] >= 0) begin
        continue;
      end
      word  = inst_word[index];
      ports = 0;
      if (tx_fired && (tx_counter == word[115:106] || tx_counter == word[105:96])) begin
        ports |= 1;
      end
      if (rx_fired && (rx_counter == word[115:106] || rx_counter == word[105:96])) begin
        ports |= 2;
      end
      if (instance_condition(index)) begin
        inst_met[index]   = cycle;
        inst_ports[index] = ports;
        inst_ahead[index] = backlog + due;
        if (ports == 0) begin
          inst_premet[index] = 1'b1;
        end else begin
          due++;
        end
      end
    end
    backlog = backlog + due > 0 ? backlog + due - 1 : 0;
  endfunction

  function automatic void measure_latency(int descriptor, longint appear);
    int     chosen = -1;
    longint met;
    bit     measurable;
    int     latency;
    int     puts_near;
    int     writes_near;
    for (int index = 0; index < MAX_INSTANCES; index++) begin
      if (inst_valid[index] && inst_desc[index] == descriptor && inst_met[index] >= 0) begin
        if (chosen < 0 || inst_met[index] < inst_met[chosen]) begin
          chosen = index;
        end
      end
    end
    if (chosen < 0) begin
      for (int index = 0; index < MAX_INSTANCES; index++) begin
        if (inst_valid[index] && inst_desc[index] == descriptor && inst_free_history[index]) begin
          inst_valid[index] = 1'b0;
          return;
        end
      end
      for (int index = 0; index < MAX_INSTANCES; index++) begin
        if (inst_valid[index] && inst_desc[index] == descriptor) begin
          fail($sformatf("put of descriptor %0d before the events seen at the ports meet its thresholds", descriptor));
          inst_valid[index] = 1'b0;
          break;
        end
      end
      return;
    end
    inst_valid[chosen] = 1'b0;
    met = inst_met[chosen];

    // Head installs are bounded by the transfer of the next command.
    if (!inst_successor[chosen] && inst_arm_seq[chosen] >= 0 && inst_arm_seq[chosen] + 1 < cmd_transferred) begin
      longint next_transfer = cmd_transfer_cycle[(inst_arm_seq[chosen] + 1) % 4096];
      if (next_transfer - 7 < inst_eligible[chosen]) begin
        inst_eligible[chosen] = next_transfer - 7;
      end
    end

    measurable = !inst_premet[chosen] && !inst_free_history[chosen] && met >= inst_eligible[chosen] && inst_ahead[chosen] <= 2
                 && appear - met < HISTORY - 40 && appear > met + 3 && met > 64;
    if (measurable) begin
      for (longint at = met + 1; at <= met + 3; at++) begin
        if (((inst_ports[chosen] & 1) != 0 && !hist_tx_ready[slot(at)])
            || ((inst_ports[chosen] & 2) != 0 && !hist_rx_ready[slot(at)])) begin
          measurable = 1'b0;
        end
      end
      puts_near   = 0;
      writes_near = 0;
      for (longint at = met - 8; at <= appear; at++) begin
        if (!hist_launch_ready[slot(at)] || hist_reset[slot(at)]) begin
          measurable = 1'b0;
        end
      end
      for (longint at = met - 24; at <= appear; at++) begin
        puts_near   += hist_put_appear[slot(at)];
        writes_near += hist_descriptor_write[slot(at)];
      end
      // A descriptor write under a heavy launch load may have been forced,
      // and a forced write pauses the pick.
      if (writes_near > 0 && puts_near >= 8) begin
        measurable = 1'b0;
      end
      // A successor completed during its predecessor's walk is covered only
      // while no other fire is walked or picked around it.
      // A successor whose other threshold was met before the walk needs a
      // probe for that flag, and a flag set by a probe is not counted.
      if (inst_successor[chosen] && inst_partial[chosen] && met < inst_pred_appear[chosen] + 8) begin
        measurable = 1'b0;
      end
      if (inst_successor[chosen] && met < inst_pred_appear[chosen] + 8) begin
        int others = 0;
        for (longint at = inst_pred_appear[chosen] - 4; at <= appear; at++) begin
          others += hist_put_appear[slot(at)];
        end
        if (others > 2) begin
          measurable = 1'b0;
        end
      end
    end
    if (measurable) begin
      latency = int'(appear - 1 - met);
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > 8) begin
        fail($sformatf("descriptor %0d: event to put took %0d cycles (event at cycle %0d)", descriptor, latency, met));
      end
    end
  endfunction

  // ===========================================================================
  // Core monitor
  // ===========================================================================

  bit           prev_launch_valid = 1'b0;
  bit           prev_launch_ready = 1'b0;
  logic [143:0] prev_launch_data  = '0;
  longint       put_appear        = 0;
  int           burst_minimum     = 0;
  int           burst_run         = 0;
  bit           burst_armed       = 1'b0;

  always @(posedge clk) begin
    bit           cmd_fire;
    bit           tx_fire;
    bit           rx_fire;
    bit           put_fire;
    logic [143:0] cmd_word;
    logic [31:0]  tx_word;
    logic [31:0]  rx_word;
    logic [143:0] put_word;

    cycle++;
    cmd_fire = cmd_valid && cmd_ready;
    tx_fire  = tx_event_valid && tx_event_ready;
    rx_fire  = rx_event_valid && rx_event_ready;
    put_fire = launch_valid && launch_ready;
    cmd_word = cmd_data;
    tx_word  = tx_event_data;
    rx_word  = rx_event_data;
    put_word = launch_data;
    if (cmd_fire) begin
      cmd_presenting = 1'b0;
    end
    if (tx_fire) begin
      tx_presenting = 1'b0;
    end
    if (rx_fire) begin
      rx_presenting = 1'b0;
    end

    // Reset edges
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (!rst_n && core_low_edges == 6) begin
      checks_on = 1'b1;
    end

    hist_tx_ready[slot(cycle)]         = tx_event_ready;
    hist_rx_ready[slot(cycle)]         = rx_event_ready;
    hist_launch_ready[slot(cycle)]     = launch_ready;
    hist_put_appear[slot(cycle)]       = 1'b0;
    hist_descriptor_write[slot(cycle)] = 1'b0;
    hist_reset[slot(cycle)]            = !rst_n || core_high_edges <= 140;

    if (trace && checks_on && (cmd_valid || tx_event_valid || rx_event_valid || launch_valid)) begin
      $display("TRACE %0d rst %0d cmd %0d%0d %h tx %0d%0d %h rx %0d%0d %h put %0d%0d %h", cycle, rst_n,
               cmd_valid, cmd_ready, cmd_data, tx_event_valid, tx_event_ready, tx_event_data,
               rx_event_valid, rx_event_ready, rx_event_data, launch_valid, launch_ready, launch_data);
    end
    if (checks_on) begin
      core_checks(cmd_fire, tx_fire, rx_fire);
      if (!(rst_n == 0 && core_low_edges >= 6)) begin
        if (cmd_fire) begin
          on_command(cmd_word);
        end
        on_events(tx_fire, tx_word, rx_fire, rx_word);
        on_launch(put_fire, put_word);
      end
      if (!rst_n && core_low_edges == 5) begin
        flush_ports();
      end
      if (!rst_n && core_low_edges == 7) begin
        core_reset_effects();
      end
    end
  end

  task automatic core_checks(bit cmd_fire, bit tx_fire, bit rx_fire);
    if (!rst_n && core_low_edges >= 6) begin
      if (cmd_ready || tx_event_ready || rx_event_ready) begin
        fail($sformatf("a port is ready %0d edges into a core reset", core_low_edges - 1));
      end
    end
    if (!rst_n && core_low_edges >= 7 && launch_valid) begin
      fail($sformatf("launch_valid is high %0d edges into a core reset", core_low_edges - 1));
    end
    if (rst_n && core_high_edges <= 128) begin
      if (cmd_ready || tx_event_ready || rx_event_ready) begin
        fail($sformatf("a port is ready %0d edges after the core reset, before the sweep can end", core_high_edges - 1));
      end
      if (launch_valid) begin
        fail("launch_valid is high during the sweep");
      end
    end
    if (rst_n) begin
      if (cmd_ready) begin
        ready_seen = 1'b1;
      end
      if (tx_event_ready) begin
        tx_ready_seen = 1'b1;
      end
      if (rx_event_ready) begin
        rx_ready_seen = 1'b1;
      end
      if (core_high_edges == 141 && !(ready_seen && tx_ready_seen && rx_ready_seen)) begin
        fail("the command and event ports are not ready 140 edges after the core reset");
      end
      if (core_high_edges >= 141) begin
        core_running = 1'b1;
      end
    end else begin
      ready_seen    = 1'b0;
      tx_ready_seen = 1'b0;
      rx_ready_seen = 1'b0;
      core_running  = 1'b0;
    end
  endtask

  task automatic core_reset_effects();
    for (int index = 0; index < 1024; index++) begin
      counter_value[index] = '0;
    end
    for (int index = 0; index < MAX_INSTANCES; index++) begin
      inst_valid[index] = 1'b0;
    end
    backlog = 0;
    if (exp_count > 0 && !first_reset) begin
      $display("NOTE section %0d: outstanding puts dropped by the core reset", section);
    end
    clear_expectations();
    loop_active    = 1'b0;
    launches_count = 0;
    write_wait     = 16;
    shadow_config  = CONFIG_RESET;
    reset_dropped  = 1'b1;
  endtask

  task automatic on_command(logic [143:0] word);
    int           opcode   = int'(word[143:140]);
    int           index    = int'(word[139:128]);
    logic [127:0] payload  = word[127:0];
    int           order = cmd_transferred;

    cmd_transfer_cycle[order % 4096] = cycle;
    cmd_transferred++;
    last_cmd_transfer = cycle;
    if (cmdgap_first >= 0 && order == cmdgap_first + 1) begin
      longint gap = cycle - cmd_transfer_cycle[cmdgap_first % 4096];
      if (gap > cmdgap_limit) begin
        fail($sformatf("the command after a waiting write was taken %0d cycles after it (bound %0d)", gap, cmdgap_limit));
      end
      cmdgap_first = -1;
    end

    case (opcode)
      WRITE_TRIGGER: if (index < 2048) begin
        shadow_trigger[index] = payload;
        shadow_known[index]   = 1'b1;
        hist_descriptor_write[slot(cycle)] = 1'b1;
      end
      WRITE_PUT: if (index < 2048) begin
        put_previous[index]   = put_last[index];
        put_last[index]       = payload;
        put_known[index]      = 1'b1;
        put_uncertain[index]  = 1'b0;
        put_last_cycle[index] = cycle;
        hist_descriptor_write[slot(cycle)] = 1'b1;
      end
      WRITE_COUNTER: if (index < 1024) begin
        counter_before_write[index] = counter_value[index];
        counter_write_cycle[index]  = cycle;
        counter_value[index]        = payload[47:0];
        if (race_active && index == race_counter) begin
          race_write_cycle = cycle;
        end
        evaluate_instances(-1, -1, 1'b0, 1'b0);
      end
      WRITE_LINK: if (index < 2048) begin
        shadow_trigger[index][127:116] = payload[11:0];
        hist_descriptor_write[slot(cycle)] = 1'b1;
      end
      ARM: if (index < 2048) begin
        create_instance(index, cycle + write_wait, 1'b0, 0, order);
      end
      DISARM: if (index < 2048) begin
        disarm_cycle[index] = cycle;
        for (int number = 0; number < MAX_INSTANCES; number++) begin
          if (inst_valid[number] && inst_desc[number] == index) begin
            inst_valid[number] = 1'b0;
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic on_events(bit tx_fire, logic [31:0] tx_word, bit rx_fire, logic [31:0] rx_word);
    int tx_counter = int'(tx_word[31:22]);
    int rx_counter = int'(rx_word[31:22]);
    if (tx_fire) begin
      counter_value[tx_counter] = counter_value[tx_counter] + 48'(tx_word[21:6]);
      if (race_active && tx_counter == race_counter && race_events < 16) begin
        race_event_cycle[race_events] = cycle;
        race_events++;
      end
    end
    if (rx_fire) begin
      counter_value[rx_counter] = counter_value[rx_counter] + 48'(rx_word[21:6]);
    end
    if (tx_fire || rx_fire) begin
      evaluate_instances(tx_counter, rx_counter, tx_fire, rx_fire);
    end else begin
      backlog = backlog > 0 ? backlog - 1 : 0;
    end
    if (window_active && (tx_fire || rx_fire)) begin
      window_events += int'(tx_fire) + int'(rx_fire);
      if (window_event_first < 0) begin
        window_event_first = cycle;
      end
      window_event_last = cycle;
    end
  endtask

  task automatic on_launch(bit put_fire, logic [143:0] word);
    bit held;
    held = prev_launch_valid && !prev_launch_ready && !reset_dropped;
    if (held && (!launch_valid || launch_data != prev_launch_data)) begin
      fail("launch_valid or launch_data changed before the transfer");
    end
    if (launch_valid && !held) begin
      put_appear = cycle;
      hist_put_appear[slot(cycle)] = 1'b1;
    end
    if (launch_valid && launch_data[143:139] != 0) begin
      fail("launch_data bits 143:139 are not zero");
    end
    prev_launch_valid = launch_valid;
    prev_launch_ready = launch_ready;
    prev_launch_data  = launch_data;
    reset_dropped     = 1'b0;

    if (burst_armed) begin
      if (put_fire) begin
        burst_run++;
      end else if (burst_run > 0) begin
        if (burst_run < burst_minimum) begin
          fail($sformatf("a backlog of puts left in a run of %0d cycles, fewer than %0d", burst_run, burst_minimum));
        end
        burst_armed = 1'b0;
      end
    end
    if (put_fire) begin
      put_received(word, put_appear);
    end
  endtask

  task automatic put_received(logic [143:0] word, longint appear);
    int descriptor = int'(word[138:128]);
    int matched    = -1;

    puts_total++;
    launches_count++;
    if (window_active) begin
      window_puts++;
      if (window_put_first < 0) begin
        window_put_first = cycle;
      end
      window_put_last = cycle;
    end
    if (directed_active) begin
      return;
    end

    if (descriptor >= BENCH_DESCRIPTOR) begin
      if (bench_probe_active) begin
        bench_probe_seen = 1'b1;
        bench_probe_word = word;
      end else begin
        fail($sformatf("put of the testbench's own descriptor %0d outside its procedure", descriptor));
      end
      return;
    end
    if (loop_accepts(word, appear)) begin
      create_successor(descriptor, appear);
      return;
    end

    for (int tag = 0; tag < MAX_TAGS && matched < 0; tag++) begin
      if (tag_first[tag] >= 0 && exp_word[tag_first[tag]] == word) begin
        matched = tag_first[tag];
        exp_seen[matched] = 1'b1;
        tag_first[tag] = exp_next[matched];
        if (tag_first[tag] < 0) begin
          tag_last[tag] = -1;
        end
      end
    end
    if (matched < 0 && group_takes(word)) begin
      measure_latency(descriptor, appear);
      create_successor(descriptor, appear);
      return;
    end
    if (matched < 0) begin
      fail($sformatf("unexpected put: descriptor %0d fields %h", descriptor, word[127:0]));
    end else if (exp_reference[matched] >= 0) begin
      longint reference = cmd_transfer_cycle[exp_reference[matched] % 4096];
      if (exp_reference[matched] >= cmd_transferred) begin
        fail($sformatf("put of descriptor %0d before the command that arms it", descriptor));
      end else if (appear - reference < exp_not_before[matched]) begin
        fail($sformatf("put of descriptor %0d after %0d cycles, before its probe could be forced (%0d)",
                       descriptor, appear - reference, exp_not_before[matched]));
      end else if (appear - reference > exp_deadline[matched]) begin
        fail($sformatf("put of descriptor %0d after %0d cycles, later than %0d", descriptor, appear - reference,
                       exp_deadline[matched]));
      end
    end

    measure_latency(descriptor, appear);
    create_successor(descriptor, appear);
  endtask

  function automatic void create_successor(int descriptor, longint appear);
    logic [127:0] word;
    if (descriptor >= 2048 || !shadow_known[descriptor]) begin
      return;
    end
    word = shadow_trigger[descriptor];
    if (word[127] && disarm_cycle[word[126:116]] < appear - 24) begin
      create_instance(int'(word[126:116]), appear - 1, 1'b1, appear, -1);
    end
  endfunction

  // ===========================================================================
  // Register ring: driver, monitor and requests
  // ===========================================================================

  localparam int RING_NORMAL     = 0;
  localparam int RING_TRANSITION = 1;
  localparam int RING_RESET      = 2;
  localparam int CORE_RUN        = 0;
  localparam int CORE_EITHER     = 1;
  localparam int CORE_IN_RESET   = 2;

  localparam int REQUEST_IDLE      = 0;
  localparam int REQUEST_QUEUED    = 1;
  localparam int REQUEST_TAKEN     = 2;
  localparam int REQUEST_ANSWERED  = 3;
  localparam int REQUEST_FORWARDED = 4;
  localparam int REQUEST_LOST      = 5;

  logic [63:0] ring_words [$];
  int          ring_gaps  [$];
  int          ring_gap_left  = -1;
  int          ring_traffic   = 0;
  int          ring_full_run  = 0;
  int          request_state  [0:255];
  logic [63:0] request_word   [0:255];
  logic [63:0] response_word  [0:255];
  longint      request_sampled [0:255];
  int          next_tag       = 1;
  int          outstanding    [$];

  bit          prev_in_valid  = 1'b0;
  logic [63:0] prev_in_word   = '0;
  int          prev_ring_class = RING_RESET;
  int          prev_core_class = CORE_IN_RESET;
  bit          pending_valid  = 1'b0;
  logic [63:0] pending_word   = '0;
  bit          pending_core_touched = 1'b0;
  longint      pending_since  = 0;

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      request_state[tag]   = REQUEST_IDLE;
      request_word[tag]    = '0;
      response_word[tag]   = '0;
      request_sampled[tag] = -1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_words.size() > 0 && ring_full_run < 15) begin
      if (ring_gap_left < 0) begin
        ring_gap_left = ring_gaps[0];
      end
      if (ring_gap_left == 0) begin
        ring_in_data  <= ring_words.pop_front();
        void'(ring_gaps.pop_front());
        ring_gap_left = -1;
        ring_in_valid <= 1'b1;
        ring_full_run++;
      end else begin
        ring_gap_left--;
        ring_in_valid <= 1'b0;
        ring_full_run = 0;
      end
    end else if (ring_traffic > 0 && ring_full_run < 15 && random_below(100) < ring_traffic) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= background_word();
      ring_full_run++;
    end else begin
      ring_in_valid <= 1'b0;
      ring_full_run = 0;
    end
  end

  function automatic logic [63:0] background_word();
    logic [63:0] word;
    word = {next_random(), next_random()};
    if (!word[63] && word[61:56] == 6'(RING_NODE)) begin
      word[61:56] = 6'(RING_NODE + 1 + random_below(60));
    end
    return word;
  endfunction

  function automatic int ring_class_now();
    if (!ring_rst_n) begin
      return ring_low_edges <= 3 ? RING_NORMAL : (ring_low_edges <= 5 ? RING_TRANSITION : RING_RESET);
    end
    return ring_high_edges <= 4 ? RING_RESET : (ring_high_edges == 5 ? RING_TRANSITION : RING_NORMAL);
  endfunction

  function automatic int core_class_now();
    if (!rst_n) begin
      return core_ring_low <= 3 ? CORE_RUN : (core_ring_low <= 5 ? CORE_EITHER : CORE_IN_RESET);
    end
    return core_ring_high <= 3 ? CORE_IN_RESET : (core_ring_high <= 5 ? CORE_EITHER : CORE_RUN);
  endfunction

  function automatic bit is_own_request(logic [63:0] word);
    return !word[63] && word[61:56] == 6'(RING_NODE);
  endfunction

  function automatic bit answers(logic [63:0] response, logic [63:0] request);
    return response[63] && response[62:40] == request[62:40];
  endfunction

  always @(posedge ring_clk) begin
    bit          out_valid;
    logic [63:0] out_word;
    int          ring_class;
    int          core_class;

    out_valid = ring_out_valid;
    out_word  = ring_out_data;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (!rst_n) begin
      core_ring_low++;
      core_ring_high = 0;
    end else begin
      core_ring_high++;
      core_ring_low = 0;
    end
    if (!ring_rst_n && ring_low_edges == 6) begin
      ring_checks_on = 1'b1;
    end

    if (ring_checks_on) begin
      check_ring_slot(out_valid, out_word);
    end

    ring_class = ring_class_now();
    core_class = core_class_now();
    if (pending_valid && core_class != CORE_RUN) begin
      pending_core_touched = 1'b1;
    end
    if (pending_valid && ring_class == RING_RESET) begin
      request_state[pending_word[55:48]] = REQUEST_LOST;
      pending_valid = 1'b0;
    end
    if (pending_valid && ring_cycle - pending_since > 96) begin
      fail($sformatf("ring request tag %0d taken %0d ring cycles ago has no response", pending_word[55:48],
                     ring_cycle - pending_since));
      request_state[pending_word[55:48]] = REQUEST_LOST;
      pending_valid = 1'b0;
    end
    if (ring_in_valid && is_own_request(ring_in_data)) begin
      request_sampled[ring_in_data[55:48]] = ring_cycle;
    end
    prev_in_valid   = ring_in_valid;
    prev_in_word    = ring_in_data;
    prev_ring_class = ring_class;
    prev_core_class = core_class;
  end

  task automatic check_ring_slot(bit out_valid, logic [63:0] out_word);
    logic [63:0] word = prev_in_word;
    int          tag  = int'(word[55:48]);

    if (prev_in_valid && !is_own_request(word)) begin
      if (!out_valid || out_word != word) begin
        fail($sformatf("ring word %h was not forwarded unchanged (out %0d %h)", word, out_valid, out_word));
      end
      return;
    end

    if (prev_in_valid) begin
      bit forwarded = out_valid && out_word == word;
      bit own_slot  = out_valid && answers(out_word, word);
      bit taken     = !out_valid;
      if (prev_ring_class == RING_RESET) begin
        if (!forwarded) begin
          fail($sformatf("request %h was not forwarded during a ring reset", word));
        end else begin
          request_state[tag] = REQUEST_FORWARDED;
        end
        return;
      end
      if (prev_ring_class == RING_TRANSITION && forwarded) begin
        request_state[tag] = REQUEST_FORWARDED;
        return;
      end
      if (own_slot) begin
        int allowed = 0;
        if (prev_core_class != CORE_RUN) begin
          allowed |= 1 << STATUS_CORE_RESET;
        end
        if (pending_valid && prev_core_class != CORE_IN_RESET) begin
          allowed |= 1 << STATUS_BUSY;
        end
        if (!pending_valid && word[47:40] > 8'h08) begin
          allowed |= 1 << STATUS_BAD_ADDRESS;
        end
        check_response(out_word, word, allowed);
        request_state[tag] = REQUEST_ANSWERED;
        response_word[tag] = out_word;
        return;
      end
      if (taken && !pending_valid && prev_core_class != CORE_IN_RESET) begin
        pending_valid        = 1'b1;
        pending_word         = word;
        pending_core_touched = prev_core_class != CORE_RUN || !ring_rst_n;
        pending_since        = ring_cycle;
        request_state[tag]   = REQUEST_TAKEN;
        return;
      end
      fail($sformatf("request %h: ring output %0d %h fits no allowed answer (ring state %0d, core state %0d, busy %0d)",
                     word, out_valid, out_word, prev_ring_class, prev_core_class, pending_valid));
      return;
    end

    if (out_valid) begin
      if (pending_valid && answers(out_word, pending_word)) begin
        int allowed = 1 << STATUS_OK;
        if (pending_core_touched) begin
          allowed |= 1 << STATUS_CORE_RESET;
        end
        if (pending_word[47:40] > 8'h08) begin
          allowed = (1 << STATUS_BAD_ADDRESS) | (pending_core_touched ? 1 << STATUS_CORE_RESET : 0);
        end
        check_response(out_word, pending_word, allowed);
        request_state[pending_word[55:48]] = REQUEST_ANSWERED;
        response_word[pending_word[55:48]] = out_word;
        pending_valid = 1'b0;
      end else begin
        fail($sformatf("ring word %h sent in an empty slot answers no request", out_word));
      end
    end
  endtask

  task automatic check_response(logic [63:0] response, logic [63:0] request, int allowed);
    int status = int'(response[39:32]);
    if (!response[63] || response[62:40] != request[62:40]) begin
      fail($sformatf("response %h does not keep the fields of request %h", response, request));
    end
    if (((allowed >> status) & 1) == 0 || status > 3) begin
      fail($sformatf("response %h to request %h has status %0d, allowed %b", response, request, status, allowed));
    end
    if ((request[62] || status != STATUS_OK) && response[31:0] != 0) begin
      fail($sformatf("response %h carries data with a write or an error status", response));
    end
  endtask

  function automatic int ring_send(logic [63:0] word, int gap);
    int tag;
    for (int step = 0; step < 256; step++) begin
      tag = next_tag;
      next_tag = next_tag == 255 ? 1 : next_tag + 1;
      if (request_state[tag] == REQUEST_IDLE || request_state[tag] >= REQUEST_ANSWERED) begin
        break;
      end
    end
    if (word[62] && word[47:40] == REG_CONFIG) begin
      shadow_config = word[31:0] & 32'h1F7F;
      write_wait    = word[12:8] == 0 ? 32 : int'(word[12:8]);
    end
    word[55:48]          = 8'(tag);
    word[63]             = 1'b0;
    word[61:56]          = 6'(RING_NODE);
    request_word[tag]    = word;
    request_state[tag]   = REQUEST_QUEUED;
    request_sampled[tag] = -1;
    ring_words.push_back(word);
    ring_gaps.push_back(gap);
    return tag;
  endfunction

  task automatic ring_wait_tag(int tag, int ring_cycles, output bit done);
    int waited = 0;
    while (request_state[tag] < REQUEST_ANSWERED && waited < ring_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    done = request_state[tag] >= REQUEST_ANSWERED;
  endtask

  // Blocking access for the testbench's procedures
  task automatic ring_access(bit write, int address, logic [31:0] value, output int status,
                             output logic [31:0] data);
    int tag;
    bit done;
    tag = ring_send({2'b0, write, 6'(RING_NODE), 8'd0, 8'(address), 8'd0, value}, 0);
    ring_wait_tag(tag, 400, done);
    status = -1;
    data   = '0;
    if (!done) begin
      fail($sformatf("ring access to %0h had no response", address));
    end else if (request_state[tag] == REQUEST_ANSWERED) begin
      status = int'(response_word[tag][39:32]);
      data   = response_word[tag][31:0];
    end
  endtask

  task automatic ring_expect(bit write, int address, logic [31:0] value, logic [31:0] expected);
    int status;
    logic [31:0] data;
    ring_access(write, address, value, status, data);
    if (status != STATUS_OK) begin
      fail($sformatf("ring access to %0h answered with status %0d", address, status));
    end else if (!write && data != expected) begin
      fail($sformatf("ring read of %0h gave %h, expected %h", address, data, expected));
    end
  endtask

  // ===========================================================================
  // Waits
  // ===========================================================================

  task automatic wait_ports(int timeout);
    int waited = 0;
    while (!ports_idle() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!ports_idle()) begin
      fail("the command and event ports did not take their words");
      flush_ports();
    end
  endtask

  task automatic wait_core_running(int timeout);
    int waited = 0;
    while (!(core_running && rst_n) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_ring_normal();
    while (ring_class_now() != RING_NORMAL || core_class_now() != CORE_RUN) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic drain(int settle, int timeout);
    int waited = 0;
    wait_ports(timeout);
    while (!expectations_met() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!expectations_met()) begin
      for (int tag = 0; tag < MAX_TAGS; tag++) begin
        if (tag_first[tag] >= 0) begin
          fail($sformatf("missing put: descriptor %0d fields %h (chain %0d)", exp_word[tag_first[tag]][138:128],
                         exp_word[tag_first[tag]][127:0], tag));
        end
      end
    end
    repeat (settle) @(posedge clk);
    check_groups();
    clear_expectations();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic pulse_core_reset(int ring_edges);
    #(clk_period * real'(random_below(1000)) / 1000.0);
    rst_n = 1'b0;
    mark_uncertain_puts();
    repeat (ring_edges) @(posedge ring_clk);
    #(RING_PERIOD * real'(1 + random_below(900)) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int ring_edges);
    #(RING_PERIOD * real'(random_below(1000)) / 1000.0);
    ring_rst_n = 1'b0;
    repeat (ring_edges) @(posedge ring_clk);
    #(RING_PERIOD * real'(1 + random_below(900)) / 1000.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(int ring_edges);
    fork
      pulse_core_reset(ring_edges);
      begin
        #(RING_PERIOD * real'(random_below(1000)) / 1000.0);
        pulse_ring_reset(ring_edges);
      end
    join
  endtask

  // A put-field write offered while the command port is not ready, and then
  // withdrawn, must leave the old fields in the SRAM.
  task automatic withdraw_during_reset(int descriptor);
    if (descriptor < 0) begin
      return;
    end
    while (rst_n) begin
      @(posedge clk);
    end
    while (core_low_edges < 6) begin
      @(posedge clk);
    end
    queue_command(command_word(WRITE_PUT, descriptor, {next_random(), next_random(), next_random(), next_random()}), 0);
    repeat (12) @(posedge clk);
    if (cmd_words.size() != 0 || !cmd_presenting) begin
      fail("the withdrawn put-field write was not offered");
    end
    flush_ports();
  endtask

  // Put-field writes that may still have been waiting for their SRAM.
  function automatic void mark_uncertain_puts();
    for (int index = 0; index < 2048; index++) begin
      if (put_known[index] && put_last_cycle[index] >= cycle - write_wait - 8) begin
        put_uncertain[index] = 1'b1;
      end
    end
  endfunction

  task automatic initial_reset();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(RING_PERIOD * 0.3183);
    rst_n = 1'b1;
    #(RING_PERIOD * 0.1415);
    ring_rst_n = 1'b1;
    wait_core_running(400);
    if (!core_running) begin
      fail("the core did not leave its first reset");
    end
    wait_ring_normal();
    first_reset = 1'b0;
  endtask

  // Both requests go at the 5th and 6th ring edges after the ring reset.
  task automatic ring_first_slots(logic [31:0] expected);
    int first;
    int second;
    bit done;
    first  = ring_send({2'b0, 1'b0, 6'(RING_NODE), 8'd0, 8'(REG_CONFIG), 8'd0, 32'd0}, 0);
    second = ring_send({2'b0, 1'b0, 6'(RING_NODE), 8'd0, 8'(REG_CONFIG), 8'd0, 32'd0}, 0);
    ring_wait_tag(first, 200, done);
    ring_wait_tag(second, 200, done);
    if (request_state[first] == REQUEST_FORWARDED) begin
      if (request_state[second] != REQUEST_ANSWERED || response_word[second][39:32] != STATUS_OK
          || response_word[second][31:0] != expected) begin
        fail($sformatf("the request in the 6th ring edge after the ring reset was not served (state %0d, %h)",
                       request_state[second], response_word[second]));
      end
    end else if (request_state[first] == REQUEST_ANSWERED) begin
      if (response_word[first][39:32] != STATUS_OK || response_word[first][31:0] != expected) begin
        fail($sformatf("first request after the ring reset answered %h", response_word[first]));
      end
      if (request_state[second] != REQUEST_ANSWERED || response_word[second][39:32] != STATUS_BUSY) begin
        fail("the request behind the first after the ring reset was not answered BUSY");
      end
    end else begin
      fail($sformatf("first request after the ring reset ended in state %0d", request_state[first]));
    end
  endtask

  // ===========================================================================
  // Procedures
  // ===========================================================================

  task automatic call_procedure(int procedure, int argument, logic [143:0] data);
    case (procedure)
      CALL_CORE_RESET: begin
        fork
          pulse_core_reset(argument);
          withdraw_during_reset(int'(data[31:16]) - 1);
        join
      end
      CALL_RING_RESET: begin
        pulse_ring_reset(argument);
        repeat (4) @(posedge ring_clk);
        if (data[0]) begin
          ring_first_slots(shadow_config);
        end
        wait_ring_normal();
      end
      CALL_BOTH_RESET: begin
        fork
          pulse_both_resets(argument);
          withdraw_during_reset(int'(data[31:16]) - 1);
        join
        while (!ring_rst_n || ring_high_edges < 5) begin
          @(posedge ring_clk);
        end
      end
      CALL_COUNTER_RACE: begin
        counter_race(int'(data[9:0]), argument);
      end
      CALL_VERIFY_PUTS: begin
        verify_puts(int'(data[15:0]), int'(data[31:16]));
      end
      CALL_CROSSING: begin
        crossing();
      end
      default: fail($sformatf("unknown procedure %0d", procedure));
    endcase
  endtask

  // Shows whether a counter has reached a value, by arming the testbench's
  // own descriptor with that threshold.
  task automatic counter_reaches(int counter, logic [47:0] limit, output bit reached);
    int waited = 0;
    bench_probe_seen   = 1'b0;
    bench_probe_active = 1'b1;
    queue_command(command_word(WRITE_TRIGGER, BENCH_DESCRIPTOR, trigger_word(counter, counter, limit, 48'd0)), 0);
    queue_command(command_word(ARM, BENCH_DESCRIPTOR, '0), 0);
    wait_ports(200);
    while (!bench_probe_seen && waited < 48) begin
      @(posedge clk);
      waited++;
    end
    reached = bench_probe_seen;
    if (!reached) begin
      queue_command(command_word(DISARM, BENCH_DESCRIPTOR, '0), 0);
      wait_ports(200);
      repeat (4) @(posedge clk);
    end
    if (bench_probe_seen && bench_probe_word[127:0] != 128'h0BE7_C400_0000_0000_0000_0000_0000_0001) begin
      fail("the testbench's own descriptor launched with wrong put fields");
    end
    bench_probe_active = 1'b0;
  endtask

  task automatic read_counter(int counter, logic [47:0] low, logic [47:0] high, output logic [47:0] value,
                              output bit in_range);
    bit reached;
    queue_command(command_word(WRITE_PUT, BENCH_DESCRIPTOR, 128'h0BE7_C400_0000_0000_0000_0000_0000_0001), 0);
    counter_reaches(counter, low, reached);
    in_range = reached;
    if (reached) begin
      counter_reaches(counter, high + 48'd1, reached);
      in_range = !reached;
    end
    value = low;
    if (in_range) begin
      logic [47:0] bottom = low;
      logic [47:0] top    = high;
      while (bottom < top) begin
        logic [47:0] middle = bottom + (top - bottom + 48'd1) / 48'd2;
        counter_reaches(counter, middle, reached);
        if (reached) begin
          bottom = middle;
        end else begin
          top = middle - 48'd1;
        end
      end
      value = bottom;
    end
  endtask

  // Sixteen events with one bit each meet a counter write on their counter.
  task automatic counter_race(int counter, int position);
    logic [47:0] written = 48'h5A5A_0000_0000 | (48'(counter) << 20);
    logic [47:0] value;
    logic [15:0] after;
    bit          in_range;
    bit          suffix;
    race_active      = 1'b1;
    race_counter     = counter;
    race_write_cycle = -1;
    race_events      = 0;
    for (int step = 0; step < 16; step++) begin
      tx_words.push_back({10'(counter), 16'(1 << step), 6'd0});
      tx_gaps.push_back(0);
    end
    queue_command(command_word(WRITE_COUNTER, counter, 128'(written)), position);
    wait_ports(400);
    repeat (8) @(posedge clk);
    race_active = 1'b0;
    read_counter(counter, written, written + 48'hFFFF, value, in_range);
    if (!in_range) begin
      fail($sformatf("counter %0d after a write of %h and 16 events is outside the possible values", counter, written));
      return;
    end
    after  = 16'(value - written);
    suffix = 1'b0;
    for (int first = 0; first <= 16; first++) begin
      if (32'(after) == ((32'h1_0000 - (32'd1 << first)) & 32'hFFFF)) begin
        suffix = 1'b1;
      end
    end
    if (!suffix) begin
      fail($sformatf("counter write race: events %b applied after the write are not the latest ones", after));
    end
    for (int step = 0; step < 16; step++) begin
      if (race_event_cycle[step] < race_write_cycle && after[step]) begin
        fail($sformatf("counter write race: event %0d taken before the write counts after it", step));
      end
      if (race_event_cycle[step] > race_write_cycle + write_wait + 4 && !after[step]) begin
        fail($sformatf("counter write race: event %0d taken %0d cycles after the write is lost", step,
                       race_event_cycle[step] - race_write_cycle));
      end
    end
  endtask

  // Arms every descriptor of a range and compares its put fields with the
  // last write that must have reached the SRAM.
  task automatic verify_puts(int first, int count);
    int group = 1;
    for (int index = first; index < first + count; index++) begin
      if (!put_known[index]) begin
        continue;
      end
      if (put_uncertain[index]) begin
        add_expectation({5'd0, 11'(index), put_last[index]}, 0, group, 1);
        add_expectation({5'd0, 11'(index), put_previous[index]}, 0, group, 2);
        group++;
      end else begin
        add_expectation({5'd0, 11'(index), put_last[index]}, 252, 0, 0);
      end
      queue_command(command_word(WRITE_TRIGGER, index, trigger_word(BENCH_COUNTER, BENCH_COUNTER, 48'd0, 48'd0)), 0);
      queue_command(command_word(ARM, index, '0), 0);
    end
    drain(16, 4000);
    for (int index = first; index < first + count; index++) begin
      put_uncertain[index] = 1'b0;
    end
  endtask

  // Resets of either domain at offsets through one ring transfer.
  task automatic crossing();
    int trials = 84;
    void'($value$plusargs("trials=%d", trials));
    for (int trial = 0; trial < trials; trial++) begin
      int          kind    = trial % 3;
      bit          writing = ((trial / 3 + seed) % 2) == 1;
      int          offset  = ((trial / 3) * 3 + seed) % 84;
      logic [31:0] value   = {19'd0, 5'(1 + trial % 30), 1'b0, 7'(1 + (trial * 5) % 120)};
      logic [31:0] changed = value ^ 32'h0000_0305;
      logic [31:0] after_value;
      int          tag;
      int          status;
      logic [31:0] data;
      bit          done;

      section = 1000 + trial;
      ring_expect(1'b1, REG_CONFIG, value, 0);
      ring_expect(1'b1, REG_BAD_COMMANDS, 0, 0);
      if (kind == 1 && writing) begin
        queue_command(command_word(4'hD, 0, '0), 0);
        queue_command(command_word(4'hD, 1, '0), 0);
        wait_ports(100);
        repeat (8) @(posedge clk);
      end
      ring_expect(1'b0, REG_ID, 0, ID_VALUE);

      // The request under test, and the reset at an offset from its take
      if (!writing) begin
        tag = ring_send({2'b0, 1'b0, 6'(RING_NODE), 8'd0, 8'(REG_CONFIG), 8'd0, 32'd0}, 0);
      end else if (kind == 1) begin
        tag = ring_send({2'b0, 1'b1, 6'(RING_NODE), 8'd0, 8'(REG_BAD_COMMANDS), 8'd0, 32'd0}, 0);
      end else begin
        tag = ring_send({2'b0, 1'b1, 6'(RING_NODE), 8'd0, 8'(REG_CONFIG), 8'd0, changed}, 0);
      end
      while (request_sampled[tag] < 0) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      case (kind)
        0: pulse_core_reset(8);
        1: pulse_ring_reset(8);
        default: pulse_both_resets(8);
      endcase

      // First access after the reset
      if (kind == 0) begin
        ring_access(1'b0, REG_CONFIG, 0, status, data);
        if (!(status == STATUS_CORE_RESET || (status == STATUS_OK && data == CONFIG_RESET))) begin
          fail($sformatf("first ring read after a core reset gave status %0d data %h", status, data));
        end
      end else if (kind == 1) begin
        repeat (4) @(posedge ring_clk);
        ring_first_slots(value);
      end else begin
        while (!ring_rst_n || ring_high_edges < 5) begin
          @(posedge ring_clk);
        end
        ring_access(1'b0, REG_CONFIG, 0, status, data);
        if (!(status == STATUS_CORE_RESET || (status == STATUS_OK && data == CONFIG_RESET))) begin
          fail($sformatf("first ring read after both resets gave status %0d data %h", status, data));
        end
      end

      // Outcome of the request under test
      ring_wait_tag(tag, 100, done);
      if (!done) begin
        fail($sformatf("request under test, tag %0d, neither answered nor lost", tag));
      end else if (request_state[tag] == REQUEST_ANSWERED) begin
        status = int'(response_word[tag][39:32]);
        data   = response_word[tag][31:0];
        if (kind == 1 && status != STATUS_OK) begin
          fail($sformatf("request under a ring reset answered with status %0d", status));
        end
        if (!writing && status == STATUS_OK && data != value) begin
          fail($sformatf("request under test answered OK with %h, not the register value %h", data, value));
        end
      end else if (kind == 0) begin
        fail($sformatf("request waiting at a core reset ended in state %0d, not answered", request_state[tag]));
      end

      // No phantom access after the reset
      wait_core_running(400);
      wait_ring_normal();
      after_value = kind == 1 ? value : CONFIG_RESET;
      ring_expect(1'b0, REG_CONFIG, 0, after_value);
      if (kind == 1 && writing) begin
        for (int number = 0; number < 3; number++) begin
          queue_command(command_word(4'hD, number, '0), 0);
        end
        wait_ports(100);
        repeat (8) @(posedge clk);
        ring_access(1'b0, REG_BAD_COMMANDS, 0, status, data);
        if (status != STATUS_OK || !(data == 5 || data == 3)) begin
          fail($sformatf("BAD_COMMANDS reads %0d after a ring reset under its clear, not 5 or 3", data));
        end
      end
      ring_expect(1'b0, REG_ID, 0, ID_VALUE);
    end
    section = 999;
    ring_expect(1'b1, REG_BAD_COMMANDS, 0, 0);
    pulse_both_resets(8);
    wait_core_running(400);
    wait_ring_normal();
  endtask

  // ===========================================================================
  // Directed entry checks
  // ===========================================================================

  localparam int TABLE_ENTRIES  = 32;
  localparam int FIRST_DIRECTED = 1024;
  localparam int DIRECTED_TAG   = 240;
  localparam int DIRECTED_TAGS  = 4;

  int directed_descriptor     = FIRST_DIRECTED;
  int directed_counters [0:7] = '{default: 0};
  int filler_of [0:TABLE_ENTRIES-1];
  int filler_counter          = 0;

  // Counters 512 to 1015, below the testbench's own counter
  function automatic int new_counter(int bank);
    return 512 + 8 * directed_counters[bank]++ + bank;
  endfunction

  function automatic int new_descriptor();
    return directed_descriptor++;
  endfunction

  function automatic logic [127:0] directed_fields(int descriptor);
    return {16'h00D1, 16'(descriptor), 32'h0, 32'(descriptor) * 32'h9E37_79B9, 32'(~descriptor)};
  endfunction

  function automatic logic [127:0] entry_word(int send_counter, int recv_counter, logic [47:0] send_limit,
                                               logic [47:0] recv_limit, int next);
    return {1'b1, 11'(next), 10'(send_counter), 10'(recv_counter), send_limit, recv_limit};
  endfunction

  function automatic void write_descriptor(int descriptor, logic [127:0] word);
    queue_command(command_word(WRITE_TRIGGER, descriptor, word), 0);
    queue_command(command_word(WRITE_PUT, descriptor, directed_fields(descriptor)), 0);
  endfunction

  function automatic void expect_put(int descriptor, int tag);
    add_expectation({5'd0, 11'(descriptor), directed_fields(descriptor)}, DIRECTED_TAG + tag, 0, 0);
  endfunction

  function automatic void entry_event(int counter, int gap);
    tx_words.push_back({10'(counter), 16'd1, 6'd0});
    tx_gaps.push_back(gap);
  endfunction

  function automatic logic [47:0] next_value(int counter);
    return counter_value[counter] + 48'd1;
  endfunction

  // The program's drain is not used here, because the simulator copies its
  // group matching into every place that calls it.
  function automatic bit directed_waiting();
    for (int tag = DIRECTED_TAG; tag < DIRECTED_TAG + DIRECTED_TAGS; tag++) begin
      if (tag_first[tag] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic await_puts(int cycles);
    int waited = 0;
    wait_ports(2000);
    while (directed_waiting() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int tag = DIRECTED_TAG; tag < DIRECTED_TAG + DIRECTED_TAGS; tag++) begin
      if (tag_first[tag] >= 0) begin
        fail($sformatf("missing put: descriptor %0d", exp_word[tag_first[tag]][138:128]));
        tag_first[tag] = -1;
        tag_last[tag]  = -1;
      end
    end
    repeat (cycles) @(posedge clk);

    // Every expectation since the reset is a directed one
    exp_count = 0;
  endtask

  // Fillers never fire, so the next arm takes the lowest entry left free.
  task automatic arm_filler(int entry);
    int descriptor = new_descriptor();
    write_descriptor(descriptor, trigger_word(filler_counter, filler_counter, 48'd1, 48'd1));
    queue_command(command_word(ARM, descriptor, '0), 0);
    filler_of[entry] = descriptor;
  endtask

  task automatic release_fillers();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (filler_of[entry] >= 0) begin
        queue_command(command_word(DISARM, filler_of[entry], '0), 0);
        filler_of[entry] = -1;
      end
    end
    wait_ports(2000);
    repeat (8) @(posedge clk);
  endtask

  task automatic settle(int cycles);
    wait_ports(2000);
    repeat (cycles) @(posedge clk);
  endtask

  // A successor installed in its predecessor's walk compares its word with
  // the update that completed the predecessor. With only one of its counters
  // met there, it must wait for the other.
  task automatic install_history_check();
    int watched = new_counter(1);
    int other   = new_counter(2);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      for (int side = 0; side < 2; side++) begin
        int           head      = new_descriptor();
        int           successor = new_descriptor();
        logic [47:0]  limit     = next_value(watched);
        logic [47:0]  wait_for  = next_value(other);
        logic [127:0] word;
        if (side == 0) begin
          word = trigger_word(other, watched, wait_for, limit);
        end else begin
          word = trigger_word(watched, other, limit, wait_for);
        end
        write_descriptor(successor, word);
        write_descriptor(head, entry_word(watched, watched, limit, limit, successor));
        queue_command(command_word(ARM, head, '0), 0);
        settle(16);
        expect_put(head, 0);
        entry_event(watched, 0);
        settle(24);
        expect_put(successor, 1);
        entry_event(other, 0);
        await_puts(8);
      end
      arm_filler(entry);
      settle(4);
    end
    release_fillers();
  endtask

  // The update that completes an entry also drops its owed probe, but a
  // probe issued in that cycle returns after the successor's install in the
  // same entry. Its value belongs to the old install and must not set the
  // successor's flag. The stream keeps the probe's bank busy until then.
  task automatic stale_probe_check();
    int stream  = new_counter(2);
    int watched = new_counter(2);
    int met     = new_counter(5);
    int later   = new_counter(6);
    queue_command(command_word(WRITE_COUNTER, met, 128'd100), 0);
    settle(4);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      for (int side = 0; side < 2; side++) begin
        int          first    = new_descriptor();
        int          second   = new_descriptor();
        logic [47:0] limit    = next_value(watched);
        logic [47:0] wait_for = next_value(later);
        if (side == 0) begin
          write_descriptor(second, trigger_word(met, later, 48'd50, wait_for));
          write_descriptor(first, entry_word(met, watched, 48'd50, limit, second));
        end else begin
          write_descriptor(second, trigger_word(later, met, wait_for, 48'd50));
          write_descriptor(first, entry_word(watched, met, limit, 48'd50, second));
        end
        settle(4);
        expect_put(first, 0);
        for (int step = 0; step < 30; step++) begin
          entry_event(stream, 0);
        end
        entry_event(watched, 0);
        entry_event(stream, 0);
        entry_event(stream, 0);
        queue_command(command_word(ARM, first, '0), 4);
        settle(32);
        expect_put(second, 1);
        entry_event(later, 0);
        await_puts(8);
      end
      arm_filler(entry);
      settle(4);
    end
    release_fillers();
  endtask

  // An entry picked while the walker is held goes to the queue of walks. A
  // disarm of its successor at the edge of that pick must free it, with its
  // own put sent and no install of the successor. The link write holds the
  // walker for the first of three fires that fall due together, and the
  // entry under test is picked last, two cycles later, because the pointer
  // stands just past it after its head's fire.
  task automatic held_walk_check();
    int shared = new_counter(3);
    int lead   = new_counter(4);
    int idle   = new_counter(5);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      int          head        = new_descriptor();
      int          target      = new_descriptor();
      int          first       = new_descriptor();
      int          second      = new_descriptor();
      int          first_next  = new_descriptor();
      int          second_next = new_descriptor();
      int          dropped     = new_descriptor();
      int          relinked    = new_descriptor();
      int          borrowed    = 0;
      logic [47:0] limit       = next_value(shared);
      logic [47:0] lead_limit  = next_value(lead);

      write_descriptor(dropped, trigger_word(idle, idle, 48'd0, 48'd0));
      write_descriptor(first_next, trigger_word(idle, idle, 48'd1, 48'd1));
      write_descriptor(second_next, trigger_word(idle, idle, 48'd1, 48'd1));
      write_descriptor(relinked, trigger_word(idle, idle, 48'd1, 48'd1));
      write_descriptor(target, entry_word(shared, shared, limit, limit, dropped));
      write_descriptor(first, entry_word(shared, shared, limit, limit, first_next));
      write_descriptor(second, entry_word(shared, shared, limit, limit, second_next));
      write_descriptor(head, entry_word(lead, lead, lead_limit, lead_limit, target));

      // Head in the entry, the two others in the next free entries
      queue_command(command_word(ARM, head, '0), 0);
      for (int place = 0; place < 2 - (TABLE_ENTRIES - 1 - entry); place++) begin
        queue_command(command_word(DISARM, filler_of[place], '0), 0);
        filler_of[place] = -1;
        borrowed++;
      end
      queue_command(command_word(ARM, first, '0), 0);
      queue_command(command_word(ARM, second, '0), 0);
      settle(16);

      // Head's fire installs the target and leaves the pointer past it
      expect_put(head, 0);
      entry_event(lead, 0);
      await_puts(16);

      // Three fires, the held walk, and the disarm at the target's pick
      expect_put(first, 1);
      expect_put(second, 2);
      expect_put(target, 3);
      entry_event(shared, 0);
      queue_command(command_word(WRITE_LINK, relinked, 128'd0), 3);
      queue_command(command_word(DISARM, dropped, '0), 0);
      await_puts(32);

      // Successors out, fillers back up to this entry
      queue_command(command_word(DISARM, first_next, '0), 0);
      queue_command(command_word(DISARM, second_next, '0), 0);
      settle(4);
      for (int place = 0; place < borrowed; place++) begin
        arm_filler(place);
      end
      arm_filler(entry);
      settle(4);
    end
    release_fillers();
  endtask

  // Runs after the program of probes and chains, from a core reset, so that
  // the table is empty and the pick pointer stands at entry 0.
  task automatic entry_checks();
    if (finished || !(test_name == "probes" || test_name == "chains")) begin
      return;
    end
    settle(16);
    pulse_core_reset(8);
    wait_core_running(400);
    directed_descriptor = FIRST_DIRECTED;
    for (int bank = 0; bank < 8; bank++) begin
      directed_counters[bank] = 0;
    end
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      filler_of[entry] = -1;
    end
    filler_counter = new_counter(7);
    if (test_name == "probes") begin
      section = 901;
      install_history_check();
      section = 902;
      stale_probe_check();
    end else begin
      section = 903;
      held_walk_check();
    end
  endtask

  // ===========================================================================
  // Program
  // ===========================================================================

  logic [191:0] program_memory [0:PROGRAM_WORDS-1];

  task automatic run_program();
    int lines_done = 0;
    for (int line = 0; line < PROGRAM_WORDS && !finished; line++) begin
      logic [191:0] word = program_memory[line];
      int           op   = int'(word[191:184]);
      int           a    = int'(word[183:168]);
      int           b    = int'(word[167:152]);
      int           c    = int'(word[151:144]);
      logic [143:0] data = word[143:0];
      lines_done++;
      case (op)
        OP_END: begin
          $display("NOTE program done after %0d lines, %0d cycles", lines_done, cycle);
          return;
        end
        OP_CMD: begin
          queue_command(data, a);
        end
        OP_TX: begin
          tx_words.push_back(data[31:0]);
          tx_gaps.push_back(a);
        end
        OP_RX: begin
          rx_words.push_back(data[31:0]);
          rx_gaps.push_back(a);
        end
        OP_PUT: begin
          add_expectation(data, a, b, c);
        end
        OP_PUTTIME: begin
          pending_not_before = a;
          pending_deadline   = b;
          pending_reference  = cmd_queued + int'(data[15:0]) - 1;
        end
        OP_SYNC: begin
          wait_ports(20000);
          repeat (a) @(posedge clk);
        end
        OP_DRAIN: begin
          drain(a, b);
        end
        OP_RSEND: begin
          int tag = ring_send(data[63:0], 0);
          outstanding.push_back(tag);
        end
        OP_RWAIT: begin
          program_ring_wait(a, c, data);
        end
        OP_WAIT: begin
          repeat (a) @(posedge clk);
        end
        OP_READY: begin
          ready_mode    = a;
          ready_percent = b;
        end
        OP_MARK: begin
          mark(a, b);
        end
        OP_LOOP: begin
          loop_word[a % 8][b % 2] = data;
          loop_has[a % 8][b % 2]  = 1'b1;
          if (a + 1 > loop_length) begin
            loop_length = a + 1;
          end
          loop_active = 1'b1;
        end
        OP_LOOPEND: begin
          wait_ports(20000);
          loop_stop_cycle = last_cmd_transfer;
          loop_allowance  = c == 0 ? 16 : c;
          repeat (b) @(posedge clk);

          // A loop that did not stop is disarmed at every descriptor, so
          // that the rest of the program can run.
          if (loop_overrun) begin
            for (int position = 0; position < loop_length; position++) begin
              queue_command(command_word(DISARM, int'(loop_word[position][0][138:128]), '0), 0);
            end
            wait_ports(2000);
            repeat (64) @(posedge clk);
            loop_overrun = 1'b0;
          end
          if (loop_count < a) begin
            fail($sformatf("looping chain launched %0d puts, fewer than %0d", loop_count, a));
          end
          if (loop_switch_reference >= 0 && !loop_new_seen) begin
            fail("looping chain never launched its new put fields");
          end
          loop_active    = 1'b0;
          loop_length    = 0;
          loop_position  = 0;
          loop_count     = 0;
          loop_new_seen  = 1'b0;
          loop_stop_cycle = -1;
          loop_switch_reference = -1;
          for (int position = 0; position < 8; position++) begin
            loop_has[position][0] = 1'b0;
            loop_has[position][1] = 1'b0;
          end
        end
        OP_LOOPSWITCH: begin
          loop_switch_reference = cmd_queued + int'(data[15:0]) - 1;
        end
        OP_CALL: begin
          call_procedure(a, b, data);
        end
        OP_CLEAR: begin
          if ((a & 1) != 0) begin
            launches_count = 0;
          end
        end
        OP_TRAFFIC: begin
          ring_traffic = a;
        end
        OP_RRAW: begin
          ring_words.push_back(data[63:0]);
          ring_gaps.push_back(a);
        end
        OP_CMDGAP: begin
          cmdgap_first = cmd_queued - 1;
          cmdgap_limit = a;
        end
        OP_NOTE: begin
          section = a;
        end
        OP_WAITPUT: begin
          longint start   = puts_total;
          int     waited  = 0;
          while (puts_total < start + a && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
          if (puts_total < start + a) begin
            fail("a put that the program waits for did not come");
          end
        end
        default: begin
          fail($sformatf("program line %0d has an unknown operation %0h", line, op));
          return;
        end
      endcase
    end
    fail("program ended without its end mark");
  endtask

  task automatic program_ring_wait(int which, int flags, logic [143:0] data);
    logic [31:0] expected = data[31:0];
    logic [31:0] mask     = data[63:32];
    int          status   = int'(data[71:64]);
    logic [31:0] second   = data[103:72];
    int          tag;
    bit          done;
    int          got_status;
    logic [31:0] got;

    if (which >= outstanding.size()) begin
      fail("program waits for a ring request that it did not send");
      return;
    end
    tag = outstanding[which];
    outstanding.delete(which);
    ring_wait_tag(tag, 400, done);
    if (!done || request_state[tag] != REQUEST_ANSWERED) begin
      if ((flags & ALLOW_SILENCE) == 0) begin
        fail($sformatf("ring request %h got no response (state %0d)", request_word[tag], request_state[tag]));
      end
      return;
    end
    got_status = int'(response_word[tag][39:32]);
    got        = response_word[tag][31:0];
    if (got_status == STATUS_CORE_RESET && (flags & ALLOW_CORE_RESET) != 0) begin
      return;
    end
    if ((flags & CHECK_STATUS) != 0 && got_status != status) begin
      fail($sformatf("ring request %h answered with status %0d, expected %0d", request_word[tag], got_status, status));
      return;
    end
    if (got_status != STATUS_OK || request_word[tag][62]) begin
      return;
    end
    if ((flags & 3) == 1) begin
      expected = 32'(launches_count);
    end
    if ((flags & IN_RANGE) != 0) begin
      if (got < expected || got > second) begin
        fail($sformatf("register %0h reads %0d, outside %0d to %0d", request_word[tag][47:40], got, expected, second));
      end
    end else if ((got & mask) != (expected & mask)
                 && !((flags & ALLOW_SECOND) != 0 && (got & mask) == (second & mask))) begin
      fail($sformatf("register %0h reads %h, expected %h (mask %h)", request_word[tag][47:40], got, expected, mask));
    end
  endtask

  task automatic mark(int kind, int argument);
    case (kind)
      1, 3: begin
        window_active      = 1'b1;
        window_events      = 0;
        window_event_first = -1;
        window_event_last  = -1;
        window_puts        = 0;
        window_put_first   = -1;
        window_put_last    = -1;
      end
      2, 4: begin
        longint event_span = window_event_last - window_event_first + 1;
        longint put_span   = window_put_last - window_put_first + 1;
        window_active = 1'b0;
        if (window_events == 0 || window_puts == 0) begin
          fail("rate window saw no events or no puts");
        end else begin
          longint update_milli = (window_events * 1000) / event_span;
          longint launch_milli = (window_puts * 1000) / put_span;
          $display("NOTE %0d events in %0d cycles, %0d puts in %0d cycles", window_events, event_span, window_puts,
                   put_span);
          if (kind == 2) begin
            $display("FIGURE updates_per_cycle %0d.%03d", update_milli / 1000, update_milli % 1000);
            $display("FIGURE launches_per_cycle %0d.%03d", launch_milli / 1000, launch_milli % 1000);
          end
          if (window_events < 2 * event_span) begin
            fail($sformatf("event rate %0d.%03d a cycle, below two", update_milli / 1000, update_milli % 1000));
          end
          if (window_puts < put_span) begin
            fail($sformatf("launch rate %0d.%03d a cycle, below one", launch_milli / 1000, launch_milli % 1000));
          end
        end
      end
      5: begin
        burst_armed   = 1'b1;
        burst_minimum = argument;
        burst_run     = 0;
      end
      default: fail($sformatf("unknown mark %0d", kind));
    endcase
  endtask

  // ===========================================================================
  // Directed procedures
  // ===========================================================================

  localparam int SPARE_DESCRIPTOR = 1999;

  localparam int REG_STATUS       = 8'h02;
  localparam int REG_REFUSED_ARMS = 8'h03;
  localparam int REG_EVENT_FLAGS  = 8'h08;

  // Each procedure starts from a core reset and keeps its own record of the
  // port transfers, in cycles of its own count.
  bit           directed_active  = 1'b0;
  longint       directed_cycle   = 0;
  longint       seen_cmd_cycle   [$];
  logic [143:0] seen_cmd_word    [$];
  longint       seen_event_cycle [$];
  logic [31:0]  seen_event_word  [$];
  int           seen_event_port  [$];
  longint       seen_put_appear  [$];
  longint       seen_put_cycle   [$];
  logic [143:0] seen_put_word    [$];
  longint       seen_tx_low      [$];
  longint       seen_rx_low      [$];
  bit           seen_put_held    = 1'b0;
  longint       seen_put_first   = 0;
  int           watched_tag      = -1;
  longint       watched_taken    = -1;
  longint       watched_answered = -1;

  always @(posedge clk) begin
    directed_cycle++;
    if (directed_active) begin
      if (cmd_valid && cmd_ready) begin
        seen_cmd_cycle.push_back(directed_cycle);
        seen_cmd_word.push_back(cmd_data);
      end
      if (tx_event_valid && tx_event_ready) begin
        seen_event_cycle.push_back(directed_cycle);
        seen_event_word.push_back(tx_event_data);
        seen_event_port.push_back(0);
      end
      if (rx_event_valid && rx_event_ready) begin
        seen_event_cycle.push_back(directed_cycle);
        seen_event_word.push_back(rx_event_data);
        seen_event_port.push_back(1);
      end
      if (!tx_event_ready) begin
        seen_tx_low.push_back(directed_cycle);
      end
      if (!rx_event_ready) begin
        seen_rx_low.push_back(directed_cycle);
      end
      if (launch_valid && !seen_put_held) begin
        seen_put_first = directed_cycle;
      end
      if (launch_valid && launch_ready) begin
        seen_put_appear.push_back(seen_put_first);
        seen_put_cycle.push_back(directed_cycle);
        seen_put_word.push_back(launch_data);
      end
      if (watched_tag >= 0) begin
        if (watched_taken < 0 && request_sampled[watched_tag] >= 0) begin
          watched_taken = directed_cycle;
        end
        if (watched_answered < 0 && request_state[watched_tag] >= REQUEST_ANSWERED) begin
          watched_answered = directed_cycle;
        end
      end
    end
    seen_put_held = launch_valid && !launch_ready;
  end

  function automatic void clear_seen();
    seen_cmd_cycle.delete();
    seen_cmd_word.delete();
    seen_event_cycle.delete();
    seen_event_word.delete();
    seen_event_port.delete();
    seen_put_appear.delete();
    seen_put_cycle.delete();
    seen_put_word.delete();
    seen_tx_low.delete();
    seen_rx_low.delete();
  endfunction

  // An event meets a bank conflict when its port's ready is low in any of
  // the three cycles after its transfer.
  function automatic bit conflict_seen(int port, longint accepted);
    foreach (seen_tx_low[position]) begin
      if (port == 0 && seen_tx_low[position] > accepted && seen_tx_low[position] <= accepted + 3) begin
        return 1'b1;
      end
    end
    foreach (seen_rx_low[position]) begin
      if (port == 1 && seen_rx_low[position] > accepted && seen_rx_low[position] <= accepted + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint command_seen(int opcode, int index, longint after);
    foreach (seen_cmd_cycle[position]) begin
      if (seen_cmd_cycle[position] > after && seen_cmd_word[position][143:140] == 4'(opcode)
          && seen_cmd_word[position][139:128] == 12'(index)) begin
        return seen_cmd_cycle[position];
      end
    end
    return -1;
  endfunction

  // Port 0 transmit, 1 receive, 2 either
  function automatic longint event_seen(int port, int counter, longint after);
    foreach (seen_event_cycle[position]) begin
      if (seen_event_cycle[position] > after && seen_event_word[position][31:22] == 10'(counter)
          && (port == 2 || seen_event_port[position] == port)) begin
        return seen_event_cycle[position];
      end
    end
    return -1;
  endfunction

  function automatic int puts_of(int descriptor, longint after);
    int count = 0;
    foreach (seen_put_appear[position]) begin
      if (seen_put_appear[position] > after && seen_put_word[position][138:128] == 11'(descriptor)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint put_seen(int descriptor, longint after);
    foreach (seen_put_appear[position]) begin
      if (seen_put_appear[position] > after && seen_put_word[position][138:128] == 11'(descriptor)) begin
        return seen_put_appear[position];
      end
    end
    return -1;
  endfunction

  function automatic void send_command(int opcode, int index, logic [127:0] payload, int gap = 0);
    queue_command(command_word(opcode, index, payload), gap);
  endfunction

  function automatic void send_event(int port, int counter, int increment, int flags = 0);
    if (port == 0) begin
      tx_words.push_back({10'(counter), 16'(increment), 6'(flags)});
      tx_gaps.push_back(0);
    end else begin
      rx_words.push_back({10'(counter), 16'(increment), 6'(flags)});
      rx_gaps.push_back(0);
    end
  endfunction

  function automatic logic [127:0] linked_word(bit next_valid, int next, int send_counter, int recv_counter,
                                               logic [47:0] send_limit, logic [47:0] recv_limit);
    return {next_valid, 11'(next), 10'(send_counter), 10'(recv_counter), send_limit, recv_limit};
  endfunction

  function automatic void stop_streams();
    tx_words.delete();
    tx_gaps.delete();
    rx_words.delete();
    rx_gaps.delete();
    tx_gap_left = -1;
    rx_gap_left = -1;
  endfunction

  task automatic wait_commands(int timeout);
    int waited = 0;
    while ((cmd_words.size() > 0 || cmd_presenting) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (cmd_words.size() > 0 || cmd_presenting) begin
      fail("the command port did not take its commands");
    end
  endtask

  task automatic directed_reset();
    pulse_core_reset(8);
    wait_core_running(400);
    wait_ring_normal();
    ready_mode = 0;
    repeat (8) @(posedge clk);
    clear_seen();
  endtask

  // ---------------------------------------------------------------------------
  // Counter reset and re-arm
  // ---------------------------------------------------------------------------

  localparam int REARM_COUNTER    = 300;
  localparam int REARM_SEND       = 301;
  localparam int REARM_STREAM     = 310;
  localparam int REARM_DESCRIPTOR = 1900;

  int rearm_early = 0;

  function automatic string port_name(int port);
    case (port)
      1:       return "transmit";
      2:       return "receive";
      default: return "no";
    endcase
  endfunction

  // Counter c stands at 1,000 from the last ring step. The host writes it to
  // zero and arms a descriptor that waits for 5 on it, with at most one
  // event on c in flight at an offset from the write's transfer. The
  // descriptor may fire before its completions only where the command-order
  // rule leaves it free.
  task automatic rearm_trial(int port, int offset, int arm_gap, bit stream, int trial, output int fired_at);
    bit     has_event = port != 0;
    longint written;
    longint armed;
    longint accepted;
    longint appear;
    longint completion [0:4];
    int     puts;
    bit     before_possible;
    bit     after_possible;
    bit     early_allowed;
    bit     allowed;

    section  = 2000 + trial;
    fired_at = -1;
    send_command(WRITE_TRIGGER, REARM_DESCRIPTOR, linked_word(1'b0, 0, REARM_SEND, REARM_COUNTER, 48'd0, 48'd5));
    send_command(WRITE_PUT, REARM_DESCRIPTOR, 128'(trial + 1));
    send_command(WRITE_COUNTER, REARM_SEND, 128'd0);
    send_command(WRITE_COUNTER, REARM_COUNTER, 128'd990);
    wait_ports(200);
    repeat (8) @(posedge clk);
    send_event(1, REARM_COUNTER, 10);
    wait_ports(200);
    repeat (24) @(posedge clk);
    clear_seen();

    // A word queued after an edge is transferred at the next one. A
    // transmit stream to another bank holds the write for WRITE_WAIT cycles.
    for (int step = -10; step <= 30; step++) begin
      if (stream && step == -10) begin
        for (int number = 0; number < 60; number++) begin
          send_event(0, REARM_STREAM, 1);
        end
      end
      if (has_event && step == offset - 1) begin
        send_event(port - 1, REARM_COUNTER, 1);
      end
      if (step == -1) begin
        send_command(WRITE_COUNTER, REARM_COUNTER, 128'd0);
        send_command(ARM, REARM_DESCRIPTOR, '0, arm_gap);
      end
      @(posedge clk);
    end
    wait_ports(200);
    repeat (40) @(posedge clk);

    // Completions
    for (int number = 0; number < 5; number++) begin
      send_event(1, REARM_COUNTER, 1);
      wait_ports(200);
      repeat (16) @(posedge clk);
    end
    repeat (8) @(posedge clk);

    written  = command_seen(WRITE_COUNTER, REARM_COUNTER, 0);
    armed    = command_seen(ARM, REARM_DESCRIPTOR, 0);
    accepted = has_event ? event_seen(port - 1, REARM_COUNTER, 0) : -1;
    if (written < 0 || armed < 0 || (has_event && (accepted < 0 || accepted > armed + 20))) begin
      fail("counter re-arm: the write, the ARM or the event in flight was not transferred");
      return;
    end
    completion[0] = event_seen(1, REARM_COUNTER, armed + 20);
    for (int number = 1; number < 5; number++) begin
      completion[number] = event_seen(1, REARM_COUNTER, completion[number - 1]);
    end
    if (completion[4] < 0) begin
      fail("counter re-arm: a completion was not transferred");
      return;
    end

    puts   = puts_of(REARM_DESCRIPTOR, 0);
    appear = put_seen(REARM_DESCRIPTOR, 0);
    fired_at = 0;
    for (int number = 0; number < 5; number++) begin
      if (appear >= 0 && completion[number] < appear - 1) begin
        fired_at = number + 1;
      end
    end

    // An event taken before the write's transfer comes before it, and one
    // taken from the transfer to WRITE_WAIT + 4 cycles after it goes either
    // way. One that comes before can be counted by an ARM transferred within
    // WRITE_WAIT + 4 cycles of the write, if it was taken in the four cycles
    // before the ARM or met a bank conflict.
    before_possible = has_event && accepted <= written + write_wait + 4;
    after_possible  = has_event && accepted >= written;
    early_allowed   = before_possible && armed - written < write_wait + 4
                      && ((accepted >= armed - 4 && accepted <= armed - 1) || conflict_seen(port - 1, accepted));
    allowed = (fired_at == 0 && early_allowed) || (fired_at == 5 && (!has_event || before_possible))
              || (fired_at == 4 && after_possible);

    if (puts != 1) begin
      fail($sformatf("counter re-arm: descriptor %0d launched %0d times, not once", REARM_DESCRIPTOR, puts));
    end
    if (appear >= 0 && !allowed) begin
      fail($sformatf("counter re-arm: descriptor %0d fired after %0d of its 5 completions (%s event at offset %0d)",
                     REARM_DESCRIPTOR, fired_at, port_name(port), offset));
    end
    if (appear >= 0 && (!allowed || puts != 1)) begin
      $display("NOTE write at cycle %0d, ARM at %0d, event at %0d, completions at %0d %0d %0d %0d %0d, put at %0d",
               written, armed, accepted, completion[0], completion[1], completion[2], completion[3], completion[4],
               appear);
    end
    if (fired_at > 0 && appear - 1 - completion[fired_at - 1] > 8) begin
      fail($sformatf("counter re-arm: put %0d cycles after the completing event", appear - 1 - completion[fired_at - 1]));
    end
    if (fired_at == 0 && appear >= 0) begin
      rearm_early++;
    end
  endtask

  // Each sweep is noted as the number of completions after which the
  // descriptor fired, one digit for each offset (0 before any).
  task automatic counter_rearm();
    int    trial = 0;
    int    fired_at;
    string sweep;
    directed_reset();
    rearm_trial(0, 0, 0, 1'b0, trial++, fired_at);
    rearm_trial(0, 0, write_wait + 4, 1'b0, trial++, fired_at);
    rearm_trial(0, 0, 0, 1'b1, trial++, fired_at);
    for (int port = 1; port <= 2; port++) begin
      sweep = "";
      for (int offset = -8; offset <= 10; offset++) begin
        rearm_trial(port, offset, 0, 1'b0, trial++, fired_at);
        sweep = {sweep, $sformatf("%0d", fired_at)};
      end
      $display("NOTE counter re-arm, %s event at offsets -8 to 10 from the write: %s",
               port_name(port), sweep);
    end
    sweep = "";
    for (int offset = write_wait - 8; offset <= write_wait + 8; offset++) begin
      rearm_trial(2, offset, 0, 1'b1, trial++, fired_at);
      sweep = {sweep, $sformatf("%0d", fired_at)};
    end
    $display("NOTE counter re-arm, write held %0d cycles, receive event at offsets %0d to %0d: %s", write_wait,
             write_wait - 8, write_wait + 8, sweep);
    $display("NOTE counter re-arm: %0d trials, %0d fired before their completions", trial, rearm_early);
  endtask

  // ---------------------------------------------------------------------------
  // CONFIG change during a bounded wait
  // ---------------------------------------------------------------------------

  localparam int WAIT_STREAM_COUNTER  = 402;
  localparam int WAIT_WRITE_COUNTER   = 411;
  localparam int PROBE_STREAM_COUNTER = 513;
  localparam int PROBE_SEND_COUNTER   = 521;
  localparam int PROBE_RECV_COUNTER   = 530;
  localparam int PROBE_DESCRIPTOR     = 1910;
  localparam int MAX_DELAY            = 256;

  // Kind 0 bounds a counter write by WRITE_WAIT under a transmit stream, and
  // kind 1 a probe by PROBE_WAIT under a stream into the probe's bank.
  function automatic logic [31:0] config_value(int kind, int bound);
    return kind == 0 ? {19'd0, 5'(bound), 1'b0, 7'd64} : {19'd0, 5'd16, 1'b0, 7'(bound)};
  endfunction

  task automatic bound_trial(int kind, int old_bound, int new_bound, bit change, int delay, int trial,
                             output longint waited, output longint issued, output longint taken,
                             output longint answered);
    int     tag = 0;
    int     stream = kind == 0 ? WAIT_STREAM_COUNTER : PROBE_STREAM_COUNTER;
    int     timeout = 0;
    bit     done;
    longint forced;

    section = 2100 + 100 * kind + trial;
    ring_expect(1'b1, REG_CONFIG, config_value(kind, old_bound), 0);
    if (kind == 1) begin
      send_command(WRITE_TRIGGER, PROBE_DESCRIPTOR,
                   linked_word(1'b0, 0, PROBE_SEND_COUNTER, PROBE_RECV_COUNTER, 48'd0, 48'd0));
      send_command(WRITE_PUT, PROBE_DESCRIPTOR, 128'(trial + 1));
      wait_ports(200);
    end
    clear_seen();
    watched_taken    = -1;
    watched_answered = -1;
    for (int number = 0; number < 400; number++) begin
      send_event(0, stream, 1);
    end
    repeat (6) @(posedge clk);
    if (change) begin
      tag = ring_send({2'b0, 1'b1, 6'(RING_NODE), 8'd0, 8'(REG_CONFIG), 8'd0, config_value(kind, new_bound)}, 0);
      watched_tag = tag;
      while (watched_taken < 0) begin
        @(posedge clk);
      end
      repeat (delay) @(posedge clk);
    end
    if (kind == 0) begin
      send_command(WRITE_COUNTER, WAIT_WRITE_COUNTER, 128'(trial));
      send_command(DISARM, SPARE_DESCRIPTOR, '0);
      while (command_seen(DISARM, SPARE_DESCRIPTOR, 0) < 0 && timeout < 300) begin
        @(posedge clk);
        timeout++;
      end
    end else begin
      send_command(ARM, PROBE_DESCRIPTOR, '0);
      while (put_seen(PROBE_DESCRIPTOR, 0) < 0 && timeout < 300) begin
        @(posedge clk);
        timeout++;
      end
    end
    if (change) begin
      ring_wait_tag(tag, 400, done);
      if (!done || response_word[tag][39:32] != STATUS_OK) begin
        fail("CONFIG write during a wait was not answered OK");
      end
    end
    stop_streams();
    wait_ports(100);
    repeat (10) @(posedge clk);

    issued = command_seen(kind == 0 ? WRITE_COUNTER : ARM, kind == 0 ? WAIT_WRITE_COUNTER : PROBE_DESCRIPTOR, 0);
    forced = -1;
    if (kind == 0) begin
      foreach (seen_tx_low[position]) begin
        if (forced < 0 && seen_tx_low[position] > issued) begin
          forced = seen_tx_low[position];
        end
      end
    end else begin
      forced = put_seen(PROBE_DESCRIPTOR, 0);
    end
    waited      = issued >= 0 && forced >= 0 ? forced - issued : -1;
    taken       = watched_taken;
    answered    = watched_answered;
    watched_tag = -1;
    if (waited < 0) begin
      fail(kind == 0 ? "the waiting counter write was never forced" : "the waiting probe was never forced");
    end
  endtask

  // The cycle at which a ring write acts is not seen at the ports, so each
  // change is fitted by the delay from the request's take to the first age
  // under the new bound. That delay must be one value, give or take a cycle,
  // for every trial, and lie before the response.
  task automatic wait_bound_change(int kind);
    int     static_bound [3];
    int     old_bound    [8];
    int     new_bound    [8];
    int     delay        [8];
    bit     fits         [0:7][0:MAX_DELAY-1];
    int     offset = 0;
    int     pinned = 0;
    int     common = -1;
    string  name = kind == 0 ? "WRITE_WAIT" : "PROBE_WAIT";
    longint waited;
    longint issued;
    longint taken;
    longint answered;

    if (kind == 0) begin
      static_bound = '{16, 5, 32};
      old_bound    = '{32, 32, 32, 32, 8, 8, 16, 16};
      new_bound    = '{1, 1, 1, 24, 32, 32, 4, 4};
      delay        = '{0, 4, 8, 0, 0, 8, 0, 10};
    end else begin
      static_bound = '{64, 20, 128};
      old_bound    = '{128, 128, 127, 5, 20, 20, 64, 40};
      new_bound    = '{1, 1, 100, 100, 100, 100, 30, 10};
      delay        = '{0, 10, 0, 0, 10, 20, 0, 0};
    end
    directed_reset();

    // Fixed bounds
    for (int trial = 0; trial < 3; trial++) begin
      bound_trial(kind, static_bound[trial], static_bound[trial], 1'b0, 0, trial, waited, issued, taken, answered);
      if (trial == 0) begin
        offset = int'(waited) - static_bound[trial];
      end else if (int'(waited) - static_bound[trial] != offset) begin
        fail($sformatf("%s %0d: forced after %0d cycles, %0d under the reset value %0d", name, static_bound[trial],
                       waited, static_bound[0] + offset, static_bound[0]));
      end
    end

    // Changes during the wait
    for (int trial = 0; trial < 8; trial++) begin
      int choices = 0;
      bound_trial(kind, old_bound[trial], new_bound[trial], 1'b1, delay[trial], trial + 3, waited, issued, taken,
                  answered);
      for (int change = 0; change < MAX_DELAY; change++) begin
        int age   = change - int'(issued - taken);
        int bound = new_bound[trial];
        if (age >= 0 && old_bound[trial] < age) begin
          bound = old_bound[trial];
        end else if (age >= 0 && new_bound[trial] < age) begin
          bound = age;
        end
        fits[trial][change] = bound + offset == int'(waited) && change <= answered - taken + 8;
        choices += fits[trial][change];
      end
      if (choices == 0) begin
        fail($sformatf("%s %0d to %0d: forced after %0d cycles, which no time of the write before its response explains",
                       name, old_bound[trial], new_bound[trial], waited));
      end
      if (choices <= 2) begin
        pinned++;
      end
      $display("NOTE %s %0d to %0d, %0d cycles after the take: forced after %0d cycles, %0d fitting delays", name,
               old_bound[trial], new_bound[trial], issued - taken, waited, choices);
    end
    for (int change = 0; change + 1 < MAX_DELAY && common < 0; change++) begin
      bit all = 1'b1;
      for (int trial = 0; trial < 8; trial++) begin
        all = all && (fits[trial][change] || fits[trial][change + 1]);
      end
      if (all) begin
        common = change;
      end
    end
    if (common < 0) begin
      fail($sformatf("%s: no one delay of the CONFIG write explains every forced wait", name));
    end else begin
      $display("NOTE %s: forced %0d cycles after the bound, new bound from %0d or %0d cycles after the take", name,
               offset, common, common + 1);
    end
    if (pinned == 0) begin
      fail($sformatf("%s: no CONFIG write fell inside a wait", name));
    end
    ring_expect(1'b1, REG_CONFIG, CONFIG_RESET, 0);
  endtask

  // ---------------------------------------------------------------------------
  // ARM under a pick every cycle
  // ---------------------------------------------------------------------------

  localparam int PICK_SEND_COUNTER = 600;
  localparam int PICK_RECV_COUNTER = 605;
  localparam int PICK_IDLE_COUNTER = 700;
  localparam int PICK_LOOP_FIRST   = 1920;
  localparam int PICK_LOOPS        = 12;
  localparam int PICK_HELD         = 1940;
  localparam int PICK_FIRED        = 1941;

  // Loops of one descriptor whose counters are updated in every cycle are
  // fired at each install, so a pick with a successor read falls in every
  // cycle while an ARM waits.
  task automatic arm_under_picks();
    longint held_armed;
    longint held_next;
    longint fired_armed;
    longint fired_next;
    longint fired_put;
    int     status;
    logic [31:0] data;

    section = 2300;
    directed_reset();
    for (int loop = 0; loop < PICK_LOOPS; loop++) begin
      send_command(WRITE_TRIGGER, PICK_LOOP_FIRST + loop,
                   linked_word(1'b1, PICK_LOOP_FIRST + loop, PICK_SEND_COUNTER, PICK_RECV_COUNTER, 48'd1, 48'd1));
      send_command(WRITE_PUT, PICK_LOOP_FIRST + loop, 128'(loop + 1));
    end
    send_command(WRITE_TRIGGER, PICK_HELD, linked_word(1'b0, 0, PICK_IDLE_COUNTER, PICK_IDLE_COUNTER, 48'd1, 48'd1));
    send_command(WRITE_PUT, PICK_HELD, 128'h4E1D);
    send_command(WRITE_TRIGGER, PICK_FIRED, linked_word(1'b0, 0, PICK_SEND_COUNTER, PICK_RECV_COUNTER, 48'd0, 48'd0));
    send_command(WRITE_PUT, PICK_FIRED, 128'hF12E);
    wait_ports(400);
    clear_seen();

    for (int number = 0; number < 1500; number++) begin
      send_event(0, PICK_SEND_COUNTER, 1);
      send_event(1, PICK_RECV_COUNTER, 1);
    end
    repeat (8) @(posedge clk);
    for (int loop = 0; loop < PICK_LOOPS; loop++) begin
      send_command(ARM, PICK_LOOP_FIRST + loop, '0);
    end
    wait_commands(800);
    repeat (40) @(posedge clk);

    send_command(ARM, PICK_HELD, '0);
    send_command(DISARM, PICK_HELD, '0);
    wait_commands(200);
    repeat (40) @(posedge clk);
    send_command(ARM, PICK_FIRED, '0);
    send_command(DISARM, SPARE_DESCRIPTOR, '0);
    wait_commands(200);
    repeat (80) @(posedge clk);

    for (int loop = 0; loop < PICK_LOOPS; loop++) begin
      send_command(DISARM, PICK_LOOP_FIRST + loop, '0);
    end
    wait_commands(200);
    repeat (40) @(posedge clk);
    stop_streams();
    wait_ports(100);
    repeat (20) @(posedge clk);
    send_event(0, PICK_IDLE_COUNTER, 5);
    wait_ports(100);
    repeat (40) @(posedge clk);

    held_armed  = command_seen(ARM, PICK_HELD, 0);
    held_next   = command_seen(DISARM, PICK_HELD, 0);
    fired_armed = command_seen(ARM, PICK_FIRED, 0);
    fired_next  = command_seen(DISARM, SPARE_DESCRIPTOR, 0);
    fired_put   = put_seen(PICK_FIRED, 0);
    if (held_armed < 0 || held_next < 0 || fired_armed < 0 || fired_next < 0) begin
      fail("ARM under picks: a command was not transferred");
      return;
    end

    // The condition under test: a put in every cycle of the wait
    for (longint at = held_armed + 2; at <= held_armed + write_wait; at++) begin
      bit found = 1'b0;
      foreach (seen_put_cycle[position]) begin
        found = found || seen_put_cycle[position] == at;
      end
      if (!found) begin
        fail($sformatf("ARM under picks: no put in cycle %0d, so the pick did not run in every cycle", at));
        break;
      end
    end
    if (held_next - held_armed > write_wait + 10) begin
      fail($sformatf("ARM under picks: the DISARM behind the ARM was taken %0d cycles after it (bound %0d)",
                     held_next - held_armed, write_wait + 10));
    end
    if (fired_next - fired_armed > write_wait + 10) begin
      fail($sformatf("ARM under picks: the command after the second ARM was taken %0d cycles after it (bound %0d)",
                     fired_next - fired_armed, write_wait + 10));
    end
    if (puts_of(PICK_HELD, 0) != 0) begin
      fail("ARM under picks: the disarmed descriptor launched");
    end
    if (puts_of(PICK_FIRED, 0) != 1) begin
      fail($sformatf("ARM under picks: the armed descriptor launched %0d times, not once", puts_of(PICK_FIRED, 0)));
    end else if (fired_put - fired_armed > write_wait + 6 + TABLE_ENTRIES + 8) begin
      fail($sformatf("ARM under picks: the armed descriptor launched %0d cycles after its ARM", fired_put - fired_armed));
    end
    // A loop's fire waits at most ENTRIES - 1 picks and its walk a few
    // cycles more, so every loop launches again within twice ENTRIES cycles
    // until its DISARM.
    for (int loop = 0; loop < PICK_LOOPS; loop++) begin
      longint stopped  = command_seen(DISARM, PICK_LOOP_FIRST + loop, 0);
      longint previous = put_seen(PICK_LOOP_FIRST + loop, 0);
      if (previous < 0) begin
        fail($sformatf("ARM under picks: loop %0d never launched", loop));
      end
      while (previous >= 0 && previous < stopped) begin
        longint next = put_seen(PICK_LOOP_FIRST + loop, previous);
        longint ending = next < 0 || next > stopped ? stopped : next;
        if (ending - previous > 2 * TABLE_ENTRIES) begin
          fail($sformatf("ARM under picks: loop %0d launched nothing for %0d cycles from cycle %0d", loop,
                         ending - previous, previous));
          break;
        end
        previous = next;
      end
      if (stopped < 0 || puts_of(PICK_LOOP_FIRST + loop, stopped + 16) != 0) begin
        fail($sformatf("ARM under picks: loop %0d launched more than 16 cycles after its DISARM", loop));
      end
    end
    ring_access(1'b0, REG_STATUS, 0, status, data);
    if (status != STATUS_OK || data[13:8] != 0) begin
      fail($sformatf("ARM under picks: STATUS reads %h at the end, with entries still in use", data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register write and update in one cycle
  // ---------------------------------------------------------------------------

  localparam int MEET_COUNTER    = 800;
  localparam int MEET_TX_COUNTER = 810;
  localparam int MEET_RX_COUNTER = 811;
  localparam int MEET_DESCRIPTOR = 1990;
  localparam int MEET_OFFSETS    = 16;

  // Kind 0 clears REFUSED_ARMS against a refusal, 1 BAD_COMMANDS against a
  // bad command, 2 two EVENT_FLAGS bits against events that set them. The
  // meeting cycle is not seen at the ports, so the update is swept across
  // the write one cycle at a time. A refusal moves REFUSED_ARMS and
  // TABLE_FULL together, and a write that meets it must leave both set.
  task automatic meet_trial(int kind, int offset, output int outcome);
    int          address = kind == 0 ? REG_REFUSED_ARMS : (kind == 1 ? REG_BAD_COMMANDS : REG_EVENT_FLAGS);
    int          tag;
    int          status;
    bit          done;
    longint      updated;
    logic [31:0] value;
    logic [31:0] state;

    section = 2400 + 100 * kind + offset;
    case (kind)
      0:       send_command(ARM, MEET_DESCRIPTOR, '0);
      1:       queue_command(command_word(4'hD, 0, '0), 0);
      default: begin
        send_event(0, MEET_TX_COUNTER, 1, 6'b000011);
        send_event(1, MEET_RX_COUNTER, 1, 6'b000011);
      end
    endcase
    wait_ports(200);
    repeat (10) @(posedge clk);
    clear_seen();
    watched_taken    = -1;
    watched_answered = -1;
    tag = ring_send({2'b0, 1'b1, 6'(RING_NODE), 8'd0, 8'(address), 8'd0, kind == 2 ? 32'h0000_0101 : 32'd0}, 0);
    watched_tag = tag;
    while (watched_taken < 0) begin
      @(posedge clk);
    end
    repeat (offset) @(posedge clk);
    case (kind)
      0:       send_command(ARM, MEET_DESCRIPTOR, '0);
      1:       queue_command(command_word(4'hD, 0, '0), 0);
      default: begin
        send_event(0, MEET_TX_COUNTER, 1, 6'b000001);
        send_event(1, MEET_RX_COUNTER, 1, 6'b000001);
      end
    endcase
    ring_wait_tag(tag, 400, done);
    if (!done || response_word[tag][39:32] != STATUS_OK) begin
      fail("register write under test was not answered OK");
    end
    wait_ports(200);
    repeat (12) @(posedge clk);
    watched_tag = -1;
    updated = kind == 2 ? event_seen(2, MEET_TX_COUNTER, 0) : (seen_cmd_cycle.size() > 0 ? seen_cmd_cycle[0] : -1);
    if (updated < 0) begin
      fail("the update under test was not transferred");
    end

    ring_access(1'b0, address, 0, status, value);
    ring_access(1'b0, REG_STATUS, 0, status, state);
    outcome = kind == 2 ? int'(value[0]) : int'(value);
    if (kind == 0 && (value > 1 || value[0] != state[1])) begin
      fail($sformatf("REFUSED_ARMS reads %0d with TABLE_FULL %0d after a write that met a refusal", value, state[1]));
    end
    if (kind == 0 && state[13:8] != 6'(TABLE_ENTRIES)) begin
      fail($sformatf("STATUS shows %0d entries in use on a full table", state[13:8]));
    end
    if (kind == 1 && value > 1) begin
      fail($sformatf("BAD_COMMANDS reads %0d after a clear and one bad command", value));
    end
    if (kind == 2 && (value[1] != 1'b1 || value[9] != 1'b1 || (value & ~32'h0303) != 0)) begin
      fail($sformatf("EVENT_FLAGS reads %h after clearing bits 0 and 8 against events that set them", value));
    end
    if (updated > watched_answered && outcome != 1) begin
      fail($sformatf("register %0h lost an update that came %0d cycles after the write's response", address,
                     updated - watched_answered));
    end
  endtask

  task automatic register_meets();
    section = 2400;
    directed_reset();
    send_command(WRITE_TRIGGER, MEET_DESCRIPTOR, linked_word(1'b0, 0, MEET_COUNTER, MEET_COUNTER, 48'd1, 48'd1));
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      send_command(ARM, MEET_DESCRIPTOR, '0);
    end
    wait_commands(1000);
    for (int kind = 0; kind < 3; kind++) begin
      int cleared = 0;
      int counted = 0;
      for (int offset = 0; offset < MEET_OFFSETS; offset++) begin
        int outcome;
        meet_trial(kind, offset, outcome);
        cleared += outcome == 0;
        counted += outcome == 1;
      end
      $display("NOTE register %0d: %0d updates before the write, %0d after", kind, cleared, counted);
      if (cleared == 0 || counted == 0) begin
        fail($sformatf("register %0d: the sweep of updates did not cross the write", kind));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Round-robin order of fires due together
  // ---------------------------------------------------------------------------

  localparam int ORDER_SEND_COUNTER  = 900;
  localparam int ORDER_GROUP_COUNTER = 920;
  localparam int ORDER_FIRST         = 1950;

  bit order_due   [0:TABLE_ENTRIES-1];
  int order_group [0:TABLE_ENTRIES-1];
  int order_pointer = 0;
  int order_expected [$];

  function automatic void order_pick(int count);
    for (int number = 0; number < count; number++) begin
      for (int step = 0; step < TABLE_ENTRIES; step++) begin
        int entry = (order_pointer + step) % TABLE_ENTRIES;
        if (order_due[entry]) begin
          order_expected.push_back(entry);
          order_due[entry] = 1'b0;
          order_pointer    = entry + 1;
          break;
        end
      end
    end
  endfunction

  function automatic void order_fall_due(int group);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (order_group[entry] == group) begin
        order_due[entry] = 1'b1;
      end
    end
  endfunction

  // After a reset every ARM takes the lowest free entry and the pointer
  // stands at entry 0, so descriptor ORDER_FIRST + e sits in entry e.
  // Groups of entries fall due in one cycle; two of them fall due while
  // launch_ready is low and the launch path is full.
  task automatic round_robin();
    int received [$];
    bit matched;

    section = 2500;
    directed_reset();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      order_due[entry] = 1'b0;
      case (entry)
        3, 9, 17, 30:         order_group[entry] = 0;
        0, 5, 6, 18, 31:      order_group[entry] = 1;
        1, 2, 12, 20, 21, 25: order_group[entry] = 2;
        4, 10, 22:            order_group[entry] = 3;
        default:              order_group[entry] = 4;
      endcase
    end
    order_pointer = 0;
    order_expected.delete();

    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      send_command(WRITE_TRIGGER, ORDER_FIRST + entry,
                   linked_word(1'b0, 0, ORDER_SEND_COUNTER, ORDER_GROUP_COUNTER + order_group[entry], 48'd0, 48'd1));
      send_command(WRITE_PUT, ORDER_FIRST + entry, 128'(entry + 1));
    end
    wait_commands(400);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      send_command(ARM, ORDER_FIRST + entry, '0);
    end
    wait_commands(800);
    repeat (100) @(posedge clk);
    clear_seen();

    // Two groups with launch_ready high
    for (int group = 0; group < 2; group++) begin
      send_event(1, ORDER_GROUP_COUNTER + group, 1);
      wait_ports(100);
      repeat (30) @(posedge clk);
      order_fall_due(group);
      order_pick(TABLE_ENTRIES);
    end

    // Two groups behind a stalled port: four picks fill the launch path
    ready_mode = 2;
    repeat (4) @(posedge clk);
    send_event(1, ORDER_GROUP_COUNTER + 2, 1);
    wait_ports(100);
    repeat (30) @(posedge clk);
    order_fall_due(2);
    order_pick(4);
    send_event(1, ORDER_GROUP_COUNTER + 3, 1);
    wait_ports(100);
    repeat (30) @(posedge clk);
    order_fall_due(3);
    ready_mode = 0;
    repeat (40) @(posedge clk);
    order_pick(TABLE_ENTRIES);

    foreach (seen_put_word[position]) begin
      received.push_back(int'(seen_put_word[position][138:128]) - ORDER_FIRST);
    end
    matched = received.size() == order_expected.size();
    foreach (order_expected[position]) begin
      matched = matched && position < received.size() && received[position] == order_expected[position];
    end
    if (!matched) begin
      string expected_text = "";
      string received_text = "";
      foreach (order_expected[position]) begin
        expected_text = {expected_text, $sformatf(" %0d", order_expected[position])};
      end
      foreach (received[position]) begin
        received_text = {received_text, $sformatf(" %0d", received[position])};
      end
      fail($sformatf("round-robin: puts left from entries%s, expected%s", received_text, expected_text));
    end

    $display("NOTE round-robin: %0d puts from %0d entries", received.size(), order_expected.size());

    // One a cycle within each group while launch_ready is high
    for (int position = 1; position < 9 && position < seen_put_cycle.size(); position++) begin
      if (position != 4 && seen_put_cycle[position] != seen_put_cycle[position - 1] + 1) begin
        fail($sformatf("round-robin: fires due together left %0d cycles apart",
                       seen_put_cycle[position] - seen_put_cycle[position - 1]));
      end
    end
  endtask

  task automatic directed_checks();
    directed_active = 1'b1;
    case (test_name)
      "banks": begin
        counter_rearm();
        wait_bound_change(0);
      end
      "probes": wait_bound_change(1);
      "chains": arm_under_picks();
      "ring":   register_meets();
      "table":  round_robin();
      default: ;
    endcase
    directed_active = 1'b0;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ 32'(test_name.len() * 977);
    path = {"tests/cases/", test_name, ".hex"};
    $display("NOTE test %s seed %0d, clk period %0.5f ns, program %s", test_name, seed, clk_period, path);
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      program_memory[index] = '0;
    end
    $readmemh(path, program_memory);
    if (program_memory[0] == '0) begin
      fail($sformatf("program %s is missing or empty", path));
      finish_run();
    end
    initial_reset();
    run_program();
    directed_checks();
    entry_checks();
    wait_ports(2000);
    repeat (64) @(posedge clk);
    if (outstanding.size() != 0) begin
      fail("ring requests left without a wait");
    end
    finish_run();
  end

endmodule
