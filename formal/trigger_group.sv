// =============================================================================
// trigger_group.sv    trigger table, fire picker and walker for proofs
// =============================================================================

module trigger_group #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  input  logic               bus0_valid,
  input  logic [9:0]         bus0_counter,
  input  logic [47:0]        bus0_value,
  input  logic               bus1_valid,
  input  logic [9:0]         bus1_counter,
  input  logic [47:0]        bus1_value,
  input  logic [6:0]         probe_wait,

  input  logic               credit_available,
  input  logic               put_hold,
  input  logic               trigger_hold,
  input  logic               arm_valid,
  input  logic               arm_forced,
  input  logic [10:0]        arm_descriptor,
  input  logic               disarm_valid,
  input  logic [10:0]        disarm_descriptor,
  input  logic [7:0][127:0]  trigger_read_data,

  input  logic               send_probe_issued,
  input  logic               recv_probe_issued,
  input  logic [4:0]         send_return_entry_next,
  input  logic [4:0]         recv_return_entry_next,
  input  logic               send_return_valid,
  input  logic [4:0]         send_return_entry,
  input  logic [1:0]         send_return_generation,
  input  logic [47:0]        send_return_value,
  input  logic               recv_return_valid,
  input  logic [4:0]         recv_return_entry,
  input  logic [1:0]         recv_return_generation,
  input  logic [47:0]        recv_return_value,

  output logic               pick_valid,
  output logic [10:0]        pick_descriptor,
  output logic               picked_valid,
  output logic [10:0]        picked_descriptor,
  output logic               arm_taken,
  output logic               refused_arm,
  output logic               trigger_read_valid,
  output logic [10:0]        trigger_read_descriptor,
  output logic [5:0]         entries_in_use,

  output logic               send_probe_valid,
  output logic               send_probe_forced,
  output logic [9:0]         send_probe_counter,
  output logic [4:0]         send_probe_entry,
  output logic [1:0]         send_probe_generation,
  output logic               recv_probe_valid,
  output logic               recv_probe_forced,
  output logic [9:0]         recv_probe_counter,
  output logic [4:0]         recv_probe_entry,
  output logic [1:0]         recv_probe_generation
);

  // ---------------------------------------------------------------------------
  // Signals between the three
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]        send_probe_issued_select;
  logic [ENTRIES-1:0]        recv_probe_issued_select;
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

  logic [ENTRIES-1:0]        pick_select;
  logic                      pick_next_valid;
  logic [10:0]               pick_next_descriptor;

  logic                      picked_read;
  logic [ENTRIES-1:0]        read_issued;
  logic [ENTRIES-1:0]        install_select;
  logic [10:0]               install_descriptor;
  logic [127:0]              install_word;
  logic                      install_send_reached;
  logic                      install_recv_reached;

  // ---------------------------------------------------------------------------
  // Table, picker and walker, connected as in the top
  // ---------------------------------------------------------------------------

  trigger_table #(
    .ENTRIES (ENTRIES)
  ) u_trigger_table (
    .send_probe_issued     (send_probe_issued_select),
    .recv_probe_issued     (recv_probe_issued_select),
    .send_issue_generation (send_probe_generation),
    .recv_issue_generation (recv_probe_generation),
    .send_probe_generation (send_return_generation),
    .recv_probe_generation (recv_return_generation),
    .*
  );

  fire_picker #(
    .ENTRIES (ENTRIES)
  ) u_fire_picker (
    .pick_blocked (put_hold),
    .*
  );

  chain_walker #(
    .ENTRIES (ENTRIES)
  ) u_chain_walker (
    .read_hold (trigger_hold),
    .*
  );

endmodule
