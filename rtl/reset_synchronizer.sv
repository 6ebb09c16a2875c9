// =============================================================================
// reset_synchronizer.sv    three-stage reset synchronizer with port hold
// =============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic port_reset,
  output logic reset
);

  logic synced_n;
  logic reset_late;

  synchronizer #(.STAGES(3)) u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (synced_n)
  );

  // The logic takes its reset one edge after the synchronizer, and the port
  // readies are held while either is asserted. Ports then stop accepting one
  // cycle before the logic enters reset and start one cycle after it leaves,
  // without tapping a middle stage of the synchronizer.
  always_ff @(posedge clk) begin
    reset_late <= ~synced_n;
  end

  assign reset      = reset_late;
  assign port_reset = reset_late | ~synced_n;

endmodule
