// =============================================================================
// ring_bridge.sv    register access crossing between ring and core clocks
// =============================================================================

module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_side_reset,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic [31:0] response_read_data,
  output logic        response_bad_address,
  input  logic        clk,
  input  logic        core_side_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_bad_address
);

  logic        request_toggle;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        acknowledge_arrived;

  logic        request_synced;
  logic        request_seen;
  logic        request_arrived;
  logic        acknowledge_toggle;
  logic [31:0] held_read_data;
  logic        held_bad_address;

  // ===========================================================================
  // Ring side
  // ===========================================================================

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      request_toggle <= 1'b0;
    end else if (request_valid) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The held request is loaded only with a toggle, so it cannot move under a
  // core capture while one side is in reset.
  always_ff @(posedge ring_clk) begin
    if (request_valid & ~ring_side_reset) begin
      held_write      <= request_write;
      held_address    <= request_address;
      held_write_data <= request_write_data;
    end
  end

  // Four stages, one more than the core reset's path into this domain, so the
  // ring side is in reset by the time an acknowledge cleared by that reset
  // arrives.
  synchronizer #(
    .STAGES (4)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  assign acknowledge_arrived = acknowledge_synced ^ acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      acknowledge_seen <= 1'b0;
      response_valid   <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      response_valid   <= acknowledge_arrived;
    end
  end

  // Response capture
  always_ff @(posedge ring_clk) begin
    if (acknowledge_arrived) begin
      response_read_data   <= held_read_data;
      response_bad_address <= held_bad_address;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // Request into the core domain
  synchronizer #(
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign request_arrived = (request_synced ^ request_seen) & ~core_side_reset;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      request_seen       <= 1'b0;
      access_valid       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= request_arrived;
      if (access_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (request_arrived) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Held response, loaded with the acknowledge toggle
  always_ff @(posedge clk) begin
    if (access_done & ~core_side_reset) begin
      held_read_data   <= access_read_data;
      held_bad_address <= access_bad_address;
    end
  end

endmodule
