// =============================================================================
// entry_view.sv    entry registers that count while in use
// =============================================================================

module entry_view (
  input logic armed,
  input logic reading,
  input logic free,
  input logic next_valid,
  input logic send_reached,
  input logic recv_reached
);

  logic armed_unless_reading;
  logic next_valid_in_use;
  logic send_reached_in_use;
  logic recv_reached_in_use;

  assign armed_unless_reading = armed & ~reading;
  assign next_valid_in_use    = next_valid & ~free;
  assign send_reached_in_use  = send_reached & ~free;
  assign recv_reached_in_use  = recv_reached & ~free;

endmodule

bind trigger_entry entry_view u_view (.*);
