// =============================================================================
// trigger_table.sv    armed-trigger table of ENTRIES entries
// =============================================================================

module trigger_table #(
  parameter int ENTRIES = 24
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  input  logic                      bus0_valid,
  input  logic [9:0]                bus0_counter,
  input  logic [47:0]               bus0_value,
  input  logic                      bus1_valid,
  input  logic [9:0]                bus1_counter,
  input  logic [47:0]               bus1_value,

  input  logic [ENTRIES-1:0]        install_select,
  input  logic [10:0]               install_descriptor,
  input  logic [127:0]              install_word,
  input  logic                      install_send_reached,
  input  logic                      install_recv_reached,
  input  logic [6:0]                probe_wait,

  input  logic [ENTRIES-1:0]        pick_select,
  input  logic                      picked_read,
  input  logic [ENTRIES-1:0]        read_issued,

  input  logic                      disarm_valid,
  input  logic [10:0]               disarm_descriptor,

  input  logic [ENTRIES-1:0]        send_probe_issued,
  input  logic [ENTRIES-1:0]        recv_probe_issued,
  input  logic [1:0]                send_issue_generation,
  input  logic [1:0]                recv_issue_generation,
  input  logic [ENTRIES-1:0]        send_probe_reached,
  input  logic [ENTRIES-1:0]        recv_probe_reached,
  input  logic [1:0]                send_probe_generation,
  input  logic [1:0]                recv_probe_generation,

  output logic [ENTRIES-1:0]        entry_free,
  output logic [ENTRIES-1:0]        entry_fired,
  output logic [ENTRIES-1:0]        entry_pending,
  output logic [ENTRIES-1:0]        entry_reading,
  output logic [ENTRIES-1:0][10:0]  entry_descriptor,
  output logic [ENTRIES-1:0]        entry_next_valid,
  output logic [ENTRIES-1:0][10:0]  entry_next_descriptor,
  output logic [ENTRIES-1:0][9:0]   entry_send_counter,
  output logic [ENTRIES-1:0][9:0]   entry_recv_counter,
  output logic [ENTRIES-1:0][47:0]  entry_send_limit,
  output logic [ENTRIES-1:0][47:0]  entry_recv_limit,
  output logic [ENTRIES-1:0][1:0]   entry_generation,
  output logic [ENTRIES-1:0]        entry_send_owed,
  output logic [ENTRIES-1:0]        entry_recv_owed,
  output logic [ENTRIES-1:0]        entry_send_forced,
  output logic [ENTRIES-1:0]        entry_recv_forced,

  output logic [5:0]                entries_in_use
);

  logic [6:0] probe_limit;
  logic [5:0] busy_count;

  // A wait field of zero wraps to 127 and gives 128 cycles.
  assign probe_limit = probe_wait - 7'd1;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    trigger_entry u_entry (
      .clk                   (clk),
      .reset                 (reset),
      .test_enable           (test_enable),
      .bus0_valid            (bus0_valid),
      .bus0_counter          (bus0_counter),
      .bus0_value            (bus0_value),
      .bus1_valid            (bus1_valid),
      .bus1_counter          (bus1_counter),
      .bus1_value            (bus1_value),
      .install               (install_select[entry]),
      .install_descriptor    (install_descriptor),
      .install_word          (install_word),
      .install_send_reached  (install_send_reached),
      .install_recv_reached  (install_recv_reached),
      .probe_limit           (probe_limit),
      .picked                (pick_select[entry]),
      .picked_read           (picked_read),
      .read_issued           (read_issued[entry]),
      .disarm_valid          (disarm_valid),
      .disarm_descriptor     (disarm_descriptor),
      .send_probe_issued     (send_probe_issued[entry]),
      .recv_probe_issued     (recv_probe_issued[entry]),
      .send_issue_generation (send_issue_generation),
      .recv_issue_generation (recv_issue_generation),
      .send_probe_reached    (send_probe_reached[entry]),
      .recv_probe_reached    (recv_probe_reached[entry]),
      .send_probe_generation (send_probe_generation),
      .recv_probe_generation (recv_probe_generation),
      .free                  (entry_free[entry]),
      .fired                 (entry_fired[entry]),
      .pending               (entry_pending[entry]),
      .reading               (entry_reading[entry]),
      .descriptor            (entry_descriptor[entry]),
      .next_valid            (entry_next_valid[entry]),
      .next_descriptor       (entry_next_descriptor[entry]),
      .send_counter          (entry_send_counter[entry]),
      .recv_counter          (entry_recv_counter[entry]),
      .send_limit            (entry_send_limit[entry]),
      .recv_limit            (entry_recv_limit[entry]),
      .generation            (entry_generation[entry]),
      .send_owed             (entry_send_owed[entry]),
      .recv_owed             (entry_recv_owed[entry]),
      .send_forced           (entry_send_forced[entry]),
      .recv_forced           (entry_recv_forced[entry])
    );
  end

  // ---------------------------------------------------------------------------
  // Entries in use
  // ---------------------------------------------------------------------------

  always_comb begin
    busy_count = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      busy_count = busy_count + {5'd0, ~entry_free[entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_in_use <= 6'd0;
    end else begin
      entries_in_use <= busy_count;
    end
  end

endmodule
