// =============================================================================
// ring_node.sv    register ring node serving one request
// =============================================================================

module ring_node #(
  parameter logic [5:0] NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic [31:0] response_read_data,
  input  logic        response_bad_address
);

  // Status codes
  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET  = 2'd1;
  localparam logic [1:0] STATUS_BUSY        = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  logic        waiting;
  logic        sending;
  logic        held_write;
  logic [7:0]  held_tag;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [1:0]  held_status;

  logic        request_here;
  logic        take_request;
  logic        refuse_request;
  logic [1:0]  refuse_status;
  logic        send_response;
  logic [63:0] refused_word;
  logic [63:0] response_word;

  // ===========================================================================
  // Slot decisions
  // ===========================================================================

  assign request_here   = ring_in_valid
                        & ~ring_in_data[63]
                        & (ring_in_data[61:56] == NODE)
                        & ~ring_reset;
  assign take_request   = request_here & ~waiting & ~sending & ~core_in_reset;
  assign refuse_request = request_here & ~take_request;
  assign refuse_status  = core_in_reset ? STATUS_CORE_RESET : STATUS_BUSY;
  assign send_response  = sending & ~ring_in_valid & ~ring_reset;

  assign refused_word  = {1'b1, ring_in_data[62:40], 6'd0, refuse_status, 32'd0};
  assign response_word = {1'b1, held_write, NODE, held_tag, held_address, 6'd0, held_status, held_data};

  // ===========================================================================
  // Ring output stage
  // ===========================================================================

  // No reset here, so that words for other nodes pass unchanged through a
  // ring reset.
  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= ring_in_data;
    end else if (refuse_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= refused_word;
    end else if (send_response) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_word;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
    end
  end

  // ===========================================================================
  // Request in service
  // ===========================================================================

  // The core reset wins over a response in the same cycle, because the bridge
  // is held in reset from then on and the access is undone by the core reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
      sending <= 1'b0;
    end else if (take_request) begin
      waiting <= 1'b1;
    end else if (waiting & (core_in_reset | response_valid)) begin
      waiting <= 1'b0;
      sending <= 1'b1;
    end else if (send_response) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take_request;
    end
  end

  // Held request and response fields
  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      held_write   <= ring_in_data[62];
      held_tag     <= ring_in_data[55:48];
      held_address <= ring_in_data[47:40];
      held_data    <= ring_in_data[31:0];
    end else if (waiting & core_in_reset) begin
      held_status <= STATUS_CORE_RESET;
      held_data   <= 32'd0;
    end else if (waiting & response_valid) begin
      held_status <= response_bad_address ? STATUS_BAD_ADDRESS : STATUS_OK;
      held_data   <= (held_write | response_bad_address) ? 32'd0 : response_read_data;
    end
  end

  assign request_write      = held_write;
  assign request_address    = held_address;
  assign request_write_data = held_data;

endmodule
