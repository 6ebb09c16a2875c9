// =============================================================================
// launch_unit.sv    put-field mux, launch FIFO and credits
// =============================================================================

module launch_unit (
  input  logic               clk,
  input  logic               reset,

  input  logic               pick_valid,
  input  logic               picked_valid,
  input  logic [10:0]        picked_descriptor,
  input  logic [7:0][127:0]  put_read_data,
  output logic               credit_available,

  output logic               launch_valid,
  input  logic               launch_ready,
  output logic [143:0]       launch_data,
  output logic               launch_sent
);

  localparam int PLACES = 4;

  logic [2:0]          credits_used;
  logic                transfer;
  logic [138:0]        incoming;
  logic [2:0][138:0]   buffer;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [1:0]          buffer_count;
  logic                buffered;
  logic                take;
  logic                head_loads;
  logic [138:0]        head;
  logic [138:0]        buffer_head;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // A pick takes a credit and a put on the port returns it, so the head and
  // the three buffer places always have room for the puts in flight.
  assign transfer         = launch_valid & launch_ready;
  assign credit_available = credits_used != 3'(PLACES);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_used <= 3'd0;
    end else begin
      credits_used <= credits_used + {2'd0, pick_valid} - {2'd0, transfer};
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // Every put read is written to the buffer. When the buffer is empty and the
  // head is free, the head takes it straight from the SRAM as well and the
  // read pointer passes over that place.
  assign incoming = {picked_descriptor, put_read_data[picked_descriptor[2:0]]};

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      buffer[write_pointer] <= incoming;
    end
  end

  assign buffered   = buffer_count != 2'd0;
  assign take       = ~launch_valid | launch_ready;
  assign head_loads = take & (buffered | picked_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      buffer_count  <= 2'd0;
    end else begin
      if (picked_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_loads) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, picked_valid} - {1'b0, head_loads};
    end
  end

  // ---------------------------------------------------------------------------
  // Head and port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end else if (take) begin
      launch_valid <= buffered | picked_valid;
    end
  end

  // The pointers count 0 to 2 only. Place 0 also answers code 3, so the read
  // has no index past the buffer and the netlist compares without unknowns.
  always_comb begin
    case (read_pointer)
      2'd1:    buffer_head = buffer[1];
      2'd2:    buffer_head = buffer[2];
      default: buffer_head = buffer[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= buffered ? buffer_head : incoming;
    end
  end

  assign launch_data = {5'd0, head};

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_sent <= 1'b0;
    end else begin
      launch_sent <= transfer;
    end
  end

endmodule
