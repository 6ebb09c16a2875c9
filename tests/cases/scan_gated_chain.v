// =============================================================================
// scan_gated_chain.v    chains whose chain 6 clock never runs in shift
// =============================================================================

module trigger_engine (clk, rst_n, cmd_valid, cmd_ready, cmd_data, tx_event_valid, tx_event_ready,
  tx_event_data, rx_event_valid, rx_event_ready, rx_event_data, launch_valid, launch_ready,
  launch_data, ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
  scan_en, scan_in, scan_out);

  input          clk;
  input          rst_n;
  input          cmd_valid;
  output         cmd_ready;
  input  [143:0] cmd_data;
  input          tx_event_valid;
  output         tx_event_ready;
  input  [31:0]  tx_event_data;
  input          rx_event_valid;
  output         rx_event_ready;
  input  [31:0]  rx_event_data;
  output         launch_valid;
  input          launch_ready;
  output [143:0] launch_data;
  input          ring_clk;
  input          ring_rst_n;
  input          ring_in_valid;
  input  [63:0]  ring_in_data;
  output         ring_out_valid;
  output [63:0]  ring_out_data;
  input          scan_en;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  wire gated_clk;

  // Fault under test: the gate's test enable is tied low instead of scan_en.
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));

  genvar chain;
  for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
    wire clock;
    wire middle;
    if (chain == 15) begin : g_ring
      BUFx2_ASAP7_75t_L u_clock (.A(ring_clk), .Y(clock));
    end else if (chain == 6) begin : g_gated
      BUFx2_ASAP7_75t_L u_clock (.A(gated_clk), .Y(clock));
    end else begin : g_core
      BUFx2_ASAP7_75t_L u_clock (.A(clk), .Y(clock));
    end
    SDFHx1_ASAP7_75t_L u_first (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(middle));
    SDFHx1_ASAP7_75t_L u_second (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(middle), .QN(scan_out[chain]));
  end

  assign cmd_ready      = 1'b0;
  assign tx_event_ready = 1'b0;
  assign rx_event_ready = 1'b0;
  assign launch_valid   = 1'b0;
  assign launch_data    = 144'd0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = 64'd0;

endmodule
