// =============================================================================
// trigger_engine.sv    triggered-put chaining engine top
// =============================================================================

module trigger_engine #(
  parameter int         ENTRIES   = 32,
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [143:0]  cmd_data,

  input  logic          tx_event_valid,
  output logic          tx_event_ready,
  input  logic [31:0]   tx_event_data,
  input  logic          rx_event_valid,
  output logic          rx_event_ready,
  input  logic [31:0]   rx_event_data,

  output logic          launch_valid,
  input  logic          launch_ready,
  output logic [143:0]  launch_data,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                      core_port_reset;
  logic                      core_reset;
  logic                      ring_port_reset_core;
  logic                      ring_reset_core;
  logic                      ring_port_reset;
  logic                      ring_reset;
  logic                      core_reset_ring_early;
  logic                      core_reset_ring;

  logic                      request_valid;
  logic                      request_write;
  logic [7:0]                request_address;
  logic [31:0]               request_write_data;
  logic                      response_valid;
  logic [31:0]               response_read_data;
  logic                      response_bad_address;
  logic                      access_valid;
  logic                      access_write;
  logic [7:0]                access_address;
  logic [31:0]               access_write_data;
  logic                      access_done;
  logic [31:0]               access_read_data;
  logic                      access_bad_address;

  logic [6:0]                probe_wait;
  logic [4:0]                write_wait;
  logic                      sweep_done;
  logic [1:0]                bank_conflict;
  logic                      tx_flags_valid;
  logic [5:0]                tx_flags;
  logic                      rx_flags_valid;
  logic [5:0]                rx_flags;
  logic                      refused_arm;
  logic                      bad_command;
  logic                      launch_sent;
  logic [5:0]                entries_in_use;

  logic [10:0]               command_descriptor;
  logic [127:0]              command_payload;
  logic                      trigger_write_valid;
  logic                      link_read_valid;
  logic                      link_write_valid;
  logic                      trigger_granted;
  logic                      put_write_valid;
  logic                      put_granted;
  logic                      trigger_hold;
  logic                      put_hold;
  logic                      write_valid;
  logic                      write_forced;
  logic [9:0]                write_counter;
  logic [47:0]               write_value;
  logic                      write_issued;
  logic                      arm_valid;
  logic                      arm_forced;
  logic [10:0]               arm_descriptor;
  logic                      arm_taken;
  logic                      disarm_valid;
  logic [10:0]               disarm_descriptor;

  logic                      send_probe_valid;
  logic                      send_probe_forced;
  logic [9:0]                send_probe_counter;
  logic [4:0]                send_probe_entry;
  logic [1:0]                send_probe_generation;
  logic                      send_probe_issued;
  logic [ENTRIES-1:0]        send_probe_issued_select;
  logic                      recv_probe_valid;
  logic                      recv_probe_forced;
  logic [9:0]                recv_probe_counter;
  logic [4:0]                recv_probe_entry;
  logic [1:0]                recv_probe_generation;
  logic                      recv_probe_issued;
  logic [ENTRIES-1:0]        recv_probe_issued_select;

  logic [7:0]                op_valid;
  logic [7:0]                op_write;
  logic [7:0]                op_publish;
  logic [7:0]                op_bus;
  logic [7:0]                op_probe;
  logic [7:0]                op_side;
  logic [7:0][4:0]           op_entry;
  logic [7:0][1:0]           op_generation;
  logic [7:0][6:0]           op_address;
  logic [7:0][47:0]          op_operand;

  logic [7:0]                result_valid;
  logic [7:0]                result_publish;
  logic [7:0]                result_bus;
  logic [7:0]                result_probe;
  logic [7:0]                result_side;
  logic [7:0][4:0]           result_entry;
  logic [7:0][1:0]           result_generation;
  logic [7:0][6:0]           result_address;
  logic [7:0][47:0]          result_value;

  logic                      bus0_valid;
  logic [9:0]                bus0_counter;
  logic [47:0]               bus0_value;
  logic                      bus1_valid;
  logic [9:0]                bus1_counter;
  logic [47:0]               bus1_value;
  logic [4:0]                send_return_entry_next;
  logic [4:0]                recv_return_entry_next;
  logic                      send_return_valid;
  logic [4:0]                send_return_entry;
  logic [1:0]                send_return_generation;
  logic [47:0]               send_return_value;
  logic                      recv_return_valid;
  logic [4:0]                recv_return_entry;
  logic [1:0]                recv_return_generation;
  logic [47:0]               recv_return_value;
  logic [ENTRIES-1:0]        send_probe_reached;
  logic [ENTRIES-1:0]        recv_probe_reached;

  logic [ENTRIES-1:0]        entry_free;
  logic [ENTRIES-1:0]        entry_fired;
  logic [ENTRIES-1:0]        entry_pending;
  logic [ENTRIES-1:0]        entry_reading;
  logic [ENTRIES-1:0][10:0]  entry_descriptor;
  logic [ENTRIES-1:0]        entry_next_valid;
  logic [ENTRIES-1:0][10:0]  entry_next_descriptor;
  logic [ENTRIES-1:0][9:0]   entry_send_counter;
  logic [ENTRIES-1:0][9:0]   entry_recv_counter;
  logic [ENTRIES-1:0][47:0]  entry_send_limit;
  logic [ENTRIES-1:0][47:0]  entry_recv_limit;
  logic [ENTRIES-1:0][1:0]   entry_generation;
  logic [ENTRIES-1:0]        entry_send_owed;
  logic [ENTRIES-1:0]        entry_recv_owed;
  logic [ENTRIES-1:0]        entry_send_forced;
  logic [ENTRIES-1:0]        entry_recv_forced;

  logic                      pick_valid;
  logic [ENTRIES-1:0]        pick_select;
  logic [10:0]               pick_descriptor;
  logic                      pick_next_valid;
  logic [10:0]               pick_next_descriptor;
  logic                      picked_valid;
  logic [10:0]               picked_descriptor;
  logic                      credit_available;

  logic                      trigger_read_valid;
  logic [10:0]               trigger_read_descriptor;
  logic [7:0][127:0]         trigger_read_data;
  logic [7:0][127:0]         put_read_data;
  logic                      picked_read;
  logic [ENTRIES-1:0]        read_issued;
  logic [ENTRIES-1:0]        install_select;
  logic [10:0]               install_descriptor;
  logic [127:0]              install_word;
  logic                      install_send_reached;
  logic                      install_recv_reached;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  reset_synchronizer u_ring_reset_core (
    .clk        (clk),
    .reset_n_in (ring_rst_n),
    .port_reset (ring_port_reset_core),
    .reset      (ring_reset_core)
  );

  reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  // The ring side takes the early output, three ring_clk stages, so it sees
  // a core reset before the four-stage acknowledge synchronizer can pass an
  // acknowledge that the reset cleared.
  reset_synchronizer u_core_reset_ring (
    .clk        (ring_clk),
    .reset_n_in (rst_n),
    .port_reset (core_reset_ring_early),
    .reset      (core_reset_ring)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  ring_node #(
    .NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .core_in_reset        (core_reset_ring_early),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_write_data   (request_write_data),
    .response_valid       (response_valid),
    .response_read_data   (response_read_data),
    .response_bad_address (response_bad_address)
  );

  ring_bridge u_ring_bridge (
    .ring_clk             (ring_clk),
    .ring_side_reset      (ring_reset | core_reset_ring_early),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_write_data   (request_write_data),
    .response_valid       (response_valid),
    .response_read_data   (response_read_data),
    .response_bad_address (response_bad_address),
    .clk                  (clk),
    .core_side_reset      (core_reset | ring_reset_core),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .access_bad_address   (access_bad_address)
  );

  status_registers u_status_registers (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_bad_address (access_bad_address),
    .refused_arm        (refused_arm),
    .bad_command        (bad_command),
    .fire_picked        (picked_valid),
    .launch_sent        (launch_sent),
    .bank_conflict      (bank_conflict),
    .tx_flags_valid     (tx_flags_valid),
    .tx_flags           (tx_flags),
    .rx_flags_valid     (rx_flags_valid),
    .rx_flags           (rx_flags),
    .sweep_done         (sweep_done),
    .entries_in_use     (entries_in_use),
    .probe_wait         (probe_wait),
    .write_wait         (write_wait)
  );

  // ---------------------------------------------------------------------------
  // Command port
  // ---------------------------------------------------------------------------

  command_intake u_command_intake (
    .clk                 (clk),
    .reset               (core_reset),
    .port_reset          (core_port_reset),
    .sweep_done          (sweep_done),
    .write_wait          (write_wait),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .command_descriptor  (command_descriptor),
    .command_payload     (command_payload),
    .trigger_write_valid (trigger_write_valid),
    .link_read_valid     (link_read_valid),
    .link_write_valid    (link_write_valid),
    .trigger_granted     (trigger_granted),
    .put_write_valid     (put_write_valid),
    .put_granted         (put_granted),
    .trigger_hold        (trigger_hold),
    .put_hold            (put_hold),
    .write_valid         (write_valid),
    .write_forced        (write_forced),
    .write_counter       (write_counter),
    .write_value         (write_value),
    .write_issued        (write_issued),
    .arm_valid           (arm_valid),
    .arm_forced          (arm_forced),
    .arm_descriptor      (arm_descriptor),
    .arm_taken           (arm_taken),
    .disarm_valid        (disarm_valid),
    .disarm_descriptor   (disarm_descriptor),
    .bad_command         (bad_command)
  );

  // ---------------------------------------------------------------------------
  // Events and counter banks
  // ---------------------------------------------------------------------------

  event_intake u_event_intake (
    .clk                   (clk),
    .reset                 (core_reset),
    .port_reset            (core_port_reset),
    .tx_event_valid        (tx_event_valid),
    .tx_event_ready        (tx_event_ready),
    .tx_event_data         (tx_event_data),
    .rx_event_valid        (rx_event_valid),
    .rx_event_ready        (rx_event_ready),
    .rx_event_data         (rx_event_data),
    .write_valid           (write_valid),
    .write_forced          (write_forced),
    .write_counter         (write_counter),
    .write_value           (write_value),
    .write_issued          (write_issued),
    .send_probe_valid      (send_probe_valid),
    .send_probe_forced     (send_probe_forced),
    .send_probe_counter    (send_probe_counter),
    .send_probe_entry      (send_probe_entry),
    .send_probe_generation (send_probe_generation),
    .send_probe_issued     (send_probe_issued),
    .recv_probe_valid      (recv_probe_valid),
    .recv_probe_forced     (recv_probe_forced),
    .recv_probe_counter    (recv_probe_counter),
    .recv_probe_entry      (recv_probe_entry),
    .recv_probe_generation (recv_probe_generation),
    .recv_probe_issued     (recv_probe_issued),
    .op_valid              (op_valid),
    .op_write              (op_write),
    .op_publish            (op_publish),
    .op_bus                (op_bus),
    .op_probe              (op_probe),
    .op_side               (op_side),
    .op_entry              (op_entry),
    .op_generation         (op_generation),
    .op_address            (op_address),
    .op_operand            (op_operand),
    .sweep_done            (sweep_done),
    .bank_conflict         (bank_conflict),
    .tx_flags_valid        (tx_flags_valid),
    .tx_flags              (tx_flags),
    .rx_flags_valid        (rx_flags_valid),
    .rx_flags              (rx_flags)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    counter_bank u_bank (
      .clk               (clk),
      .reset             (core_reset),
      .test_enable       (scan_en),
      .op_valid          (op_valid[bank]),
      .op_write          (op_write[bank]),
      .op_publish        (op_publish[bank]),
      .op_bus            (op_bus[bank]),
      .op_probe          (op_probe[bank]),
      .op_side           (op_side[bank]),
      .op_entry          (op_entry[bank]),
      .op_generation     (op_generation[bank]),
      .op_address        (op_address[bank]),
      .op_operand        (op_operand[bank]),
      .result_valid      (result_valid[bank]),
      .result_publish    (result_publish[bank]),
      .result_bus        (result_bus[bank]),
      .result_probe      (result_probe[bank]),
      .result_side       (result_side[bank]),
      .result_entry      (result_entry[bank]),
      .result_generation (result_generation[bank]),
      .result_address    (result_address[bank]),
      .result_value      (result_value[bank])
    );
  end

  update_bus u_update_bus (
    .clk                    (clk),
    .reset                  (core_reset),
    .result_valid           (result_valid),
    .result_publish         (result_publish),
    .result_bus             (result_bus),
    .result_probe           (result_probe),
    .result_side            (result_side),
    .result_entry           (result_entry),
    .result_generation      (result_generation),
    .result_address         (result_address),
    .result_value           (result_value),
    .bus0_valid             (bus0_valid),
    .bus0_counter           (bus0_counter),
    .bus0_value             (bus0_value),
    .bus1_valid             (bus1_valid),
    .bus1_counter           (bus1_counter),
    .bus1_value             (bus1_value),
    .send_return_entry_next (send_return_entry_next),
    .recv_return_entry_next (recv_return_entry_next),
    .send_return_valid      (send_return_valid),
    .send_return_entry      (send_return_entry),
    .send_return_generation (send_return_generation),
    .send_return_value      (send_return_value),
    .recv_return_valid      (recv_return_valid),
    .recv_return_entry      (recv_return_entry),
    .recv_return_generation (recv_return_generation),
    .recv_return_value      (recv_return_value)
  );

  // ---------------------------------------------------------------------------
  // Trigger table, pick and walk
  // ---------------------------------------------------------------------------

  trigger_table #(
    .ENTRIES (ENTRIES)
  ) u_trigger_table (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .bus0_valid            (bus0_valid),
    .bus0_counter          (bus0_counter),
    .bus0_value            (bus0_value),
    .bus1_valid            (bus1_valid),
    .bus1_counter          (bus1_counter),
    .bus1_value            (bus1_value),
    .install_select        (install_select),
    .install_descriptor    (install_descriptor),
    .install_word          (install_word),
    .install_send_reached  (install_send_reached),
    .install_recv_reached  (install_recv_reached),
    .probe_wait            (probe_wait),
    .pick_select           (pick_select),
    .picked_read           (picked_read),
    .read_issued           (read_issued),
    .disarm_valid          (disarm_valid),
    .disarm_descriptor     (disarm_descriptor),
    .send_probe_issued     (send_probe_issued_select),
    .recv_probe_issued     (recv_probe_issued_select),
    .send_issue_generation (send_probe_generation),
    .recv_issue_generation (recv_probe_generation),
    .send_probe_reached    (send_probe_reached),
    .recv_probe_reached    (recv_probe_reached),
    .send_probe_generation (send_return_generation),
    .recv_probe_generation (recv_return_generation),
    .entry_free            (entry_free),
    .entry_fired           (entry_fired),
    .entry_pending         (entry_pending),
    .entry_reading         (entry_reading),
    .entry_descriptor      (entry_descriptor),
    .entry_next_valid      (entry_next_valid),
    .entry_next_descriptor (entry_next_descriptor),
    .entry_send_counter    (entry_send_counter),
    .entry_recv_counter    (entry_recv_counter),
    .entry_send_limit      (entry_send_limit),
    .entry_recv_limit      (entry_recv_limit),
    .entry_generation      (entry_generation),
    .entry_send_owed       (entry_send_owed),
    .entry_recv_owed       (entry_recv_owed),
    .entry_send_forced     (entry_send_forced),
    .entry_recv_forced     (entry_recv_forced),
    .entries_in_use        (entries_in_use)
  );

  fire_picker #(
    .ENTRIES (ENTRIES)
  ) u_fire_picker (
    .clk                   (clk),
    .reset                 (core_reset),
    .entry_fired           (entry_fired),
    .entry_descriptor      (entry_descriptor),
    .entry_next_valid      (entry_next_valid),
    .entry_next_descriptor (entry_next_descriptor),
    .credit_available      (credit_available),
    .pick_blocked          (put_hold),
    .pick_valid            (pick_valid),
    .pick_select           (pick_select),
    .pick_descriptor       (pick_descriptor),
    .pick_next_valid       (pick_next_valid),
    .pick_next_descriptor  (pick_next_descriptor),
    .picked_valid          (picked_valid),
    .picked_descriptor     (picked_descriptor)
  );

  chain_walker #(
    .ENTRIES (ENTRIES)
  ) u_chain_walker (
    .clk                      (clk),
    .reset                    (core_reset),
    .entry_free               (entry_free),
    .entry_pending            (entry_pending),
    .entry_reading            (entry_reading),
    .entry_next_descriptor    (entry_next_descriptor),
    .entry_send_counter       (entry_send_counter),
    .entry_recv_counter       (entry_recv_counter),
    .entry_send_limit         (entry_send_limit),
    .entry_recv_limit         (entry_recv_limit),
    .entry_generation         (entry_generation),
    .entry_send_owed          (entry_send_owed),
    .entry_recv_owed          (entry_recv_owed),
    .entry_send_forced        (entry_send_forced),
    .entry_recv_forced        (entry_recv_forced),
    .pick_valid               (pick_valid),
    .pick_select              (pick_select),
    .pick_next_valid          (pick_next_valid),
    .pick_next_descriptor     (pick_next_descriptor),
    .read_hold                (trigger_hold),
    .arm_valid                (arm_valid),
    .arm_forced               (arm_forced),
    .arm_descriptor           (arm_descriptor),
    .arm_taken                (arm_taken),
    .disarm_valid             (disarm_valid),
    .disarm_descriptor        (disarm_descriptor),
    .trigger_read_valid       (trigger_read_valid),
    .trigger_read_descriptor  (trigger_read_descriptor),
    .trigger_read_data        (trigger_read_data),
    .picked_read              (picked_read),
    .read_issued              (read_issued),
    .install_select           (install_select),
    .install_descriptor       (install_descriptor),
    .install_word             (install_word),
    .install_send_reached     (install_send_reached),
    .install_recv_reached     (install_recv_reached),
    .refused_arm              (refused_arm),
    .bus0_valid               (bus0_valid),
    .bus0_counter             (bus0_counter),
    .bus0_value               (bus0_value),
    .bus1_valid               (bus1_valid),
    .bus1_counter             (bus1_counter),
    .bus1_value               (bus1_value),
    .send_probe_valid         (send_probe_valid),
    .send_probe_forced        (send_probe_forced),
    .send_probe_counter       (send_probe_counter),
    .send_probe_entry         (send_probe_entry),
    .send_probe_generation    (send_probe_generation),
    .send_probe_issued        (send_probe_issued),
    .send_probe_issued_select (send_probe_issued_select),
    .recv_probe_valid         (recv_probe_valid),
    .recv_probe_forced        (recv_probe_forced),
    .recv_probe_counter       (recv_probe_counter),
    .recv_probe_entry         (recv_probe_entry),
    .recv_probe_generation    (recv_probe_generation),
    .recv_probe_issued        (recv_probe_issued),
    .recv_probe_issued_select (recv_probe_issued_select),
    .send_return_entry_next   (send_return_entry_next),
    .recv_return_entry_next   (recv_return_entry_next),
    .send_return_valid        (send_return_valid),
    .send_return_entry        (send_return_entry),
    .send_return_value        (send_return_value),
    .recv_return_valid        (recv_return_valid),
    .recv_return_entry        (recv_return_entry),
    .recv_return_value        (recv_return_value),
    .send_probe_reached       (send_probe_reached),
    .recv_probe_reached       (recv_probe_reached)
  );

  // ---------------------------------------------------------------------------
  // Descriptor SRAMs and launch
  // ---------------------------------------------------------------------------

  descriptor_store u_descriptor_store (
    .clk                     (clk),
    .test_enable             (scan_en),
    .trigger_read_valid      (trigger_read_valid),
    .trigger_read_descriptor (trigger_read_descriptor),
    .put_read_valid          (pick_valid),
    .put_read_descriptor     (pick_descriptor),
    .command_descriptor      (command_descriptor),
    .command_payload         (command_payload),
    .trigger_write_valid     (trigger_write_valid),
    .link_read_valid         (link_read_valid),
    .link_write_valid        (link_write_valid),
    .trigger_granted         (trigger_granted),
    .put_write_valid         (put_write_valid),
    .put_granted             (put_granted),
    .trigger_read_data       (trigger_read_data),
    .put_read_data           (put_read_data)
  );

  launch_unit u_launch_unit (
    .clk               (clk),
    .reset             (core_reset),
    .pick_valid        (pick_valid),
    .picked_valid      (picked_valid),
    .picked_descriptor (picked_descriptor),
    .put_read_data     (put_read_data),
    .credit_available  (credit_available),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_data       (launch_data),
    .launch_sent       (launch_sent)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched in the layout, which drives scan_out from the
  // last flop of each chain.
  assign scan_out = 16'd0;

endmodule
