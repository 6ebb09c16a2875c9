// =============================================================================
// update_bus.sv    bank results merged onto update and probe buses
// =============================================================================

module update_bus (
  input  logic              clk,
  input  logic              reset,

  input  logic [7:0]        result_valid,
  input  logic [7:0]        result_publish,
  input  logic [7:0]        result_bus,
  input  logic [7:0]        result_probe,
  input  logic [7:0]        result_side,
  input  logic [7:0][4:0]   result_entry,
  input  logic [7:0][1:0]   result_generation,
  input  logic [7:0][6:0]   result_address,
  input  logic [7:0][47:0]  result_value,

  output logic              bus0_valid,
  output logic [9:0]        bus0_counter,
  output logic [47:0]       bus0_value,
  output logic              bus1_valid,
  output logic [9:0]        bus1_counter,
  output logic [47:0]       bus1_value,

  output logic [4:0]        send_return_entry_next,
  output logic [4:0]        recv_return_entry_next,
  output logic              send_return_valid,
  output logic [4:0]        send_return_entry,
  output logic [1:0]        send_return_generation,
  output logic [47:0]       send_return_value,
  output logic              recv_return_valid,
  output logic [4:0]        recv_return_entry,
  output logic [1:0]        recv_return_generation,
  output logic [47:0]       recv_return_value
);

  logic [7:0]  bus0_select;
  logic [7:0]  bus1_select;
  logic [7:0]  send_select;
  logic [7:0]  recv_select;

  logic [9:0]  bus0_counter_next;
  logic [47:0] bus0_value_next;
  logic [9:0]  bus1_counter_next;
  logic [47:0] bus1_value_next;
  logic [4:0]  send_entry_next;
  logic [1:0]  send_generation_next;
  logic [47:0] send_value_next;
  logic [4:0]  recv_entry_next;
  logic [1:0]  recv_generation_next;
  logic [47:0] recv_value_next;

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // Arbitration lets at most one bank a cycle drive each bus and each probe
  // return, so the merge is an AND-OR.
  assign bus0_select = result_valid & result_publish & ~result_bus;
  assign bus1_select = result_valid & result_publish & result_bus;
  assign send_select = result_valid & result_probe & ~result_side;
  assign recv_select = result_valid & result_probe & result_side;

  always_comb begin
    bus0_counter_next    = 10'd0;
    bus0_value_next      = 48'd0;
    bus1_counter_next    = 10'd0;
    bus1_value_next      = 48'd0;
    send_entry_next      = 5'd0;
    send_generation_next = 2'd0;
    send_value_next      = 48'd0;
    recv_entry_next      = 5'd0;
    recv_generation_next = 2'd0;
    recv_value_next      = 48'd0;
    for (int bank = 0; bank < 8; bank++) begin
      bus0_counter_next    = bus0_counter_next | ({10{bus0_select[bank]}} & {result_address[bank], 3'(bank)});
      bus0_value_next      = bus0_value_next | ({48{bus0_select[bank]}} & result_value[bank]);
      bus1_counter_next    = bus1_counter_next | ({10{bus1_select[bank]}} & {result_address[bank], 3'(bank)});
      bus1_value_next      = bus1_value_next | ({48{bus1_select[bank]}} & result_value[bank]);
      send_entry_next      = send_entry_next | ({5{send_select[bank]}} & result_entry[bank]);
      send_generation_next = send_generation_next | ({2{send_select[bank]}} & result_generation[bank]);
      send_value_next      = send_value_next | ({48{send_select[bank]}} & result_value[bank]);
      recv_entry_next      = recv_entry_next | ({5{recv_select[bank]}} & result_entry[bank]);
      recv_generation_next = recv_generation_next | ({2{recv_select[bank]}} & result_generation[bank]);
      recv_value_next      = recv_value_next | ({48{recv_select[bank]}} & result_value[bank]);
    end
  end

  assign send_return_entry_next = send_entry_next;
  assign recv_return_entry_next = recv_entry_next;

  // ---------------------------------------------------------------------------
  // Registers at the table
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bus0_valid        <= 1'b0;
      bus1_valid        <= 1'b0;
      send_return_valid <= 1'b0;
      recv_return_valid <= 1'b0;
    end else begin
      bus0_valid        <= |bus0_select;
      bus1_valid        <= |bus1_select;
      send_return_valid <= |send_select;
      recv_return_valid <= |recv_select;
    end
  end

  always_ff @(posedge clk) begin
    bus0_counter           <= bus0_counter_next;
    bus0_value             <= bus0_value_next;
    bus1_counter           <= bus1_counter_next;
    bus1_value             <= bus1_value_next;
    send_return_entry      <= send_entry_next;
    send_return_generation <= send_generation_next;
    send_return_value      <= send_value_next;
    recv_return_entry      <= recv_entry_next;
    recv_return_generation <= recv_generation_next;
    recv_return_value      <= recv_value_next;
  end

endmodule
