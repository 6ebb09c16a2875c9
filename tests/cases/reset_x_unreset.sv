// =============================================================================
// reset_x_unreset.sv    top whose command ready has no reset
// =============================================================================

module trigger_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [143:0] cmd_data,
  input  logic         tx_event_valid,
  output logic         tx_event_ready,
  input  logic [31:0]  tx_event_data,
  input  logic         rx_event_valid,
  output logic         rx_event_ready,
  input  logic [31:0]  rx_event_data,
  output logic         launch_valid,
  input  logic         launch_ready,
  output logic [143:0] launch_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic held;

  // Fault under test: the ready holds its own value and is never reset.
  always_ff @(posedge clk) begin
    held      <= held;
    cmd_ready <= held;
  end

  always_ff @(posedge clk) begin
    tx_event_ready <= rst_n;
    rx_event_ready <= rst_n;
    launch_valid   <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data  <= ring_in_data;
  end

  assign launch_data = '0;
  assign scan_out    = '0;

endmodule
