// =============================================================================
// counter_bank.sv    counter bank read, accumulate and write-back
// =============================================================================

module counter_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_publish,
  input  logic        op_bus,
  input  logic        op_probe,
  input  logic        op_side,
  input  logic [4:0]  op_entry,
  input  logic [1:0]  op_generation,
  input  logic [6:0]  op_address,
  input  logic [47:0] op_operand,

  output logic        result_valid,
  output logic        result_publish,
  output logic        result_bus,
  output logic        result_probe,
  output logic        result_side,
  output logic [4:0]  result_entry,
  output logic [1:0]  result_generation,
  output logic [6:0]  result_address,
  output logic [47:0] result_value
);

  logic        pipe_clk;
  logic        pipe_enable;
  logic [47:0] read_data;

  logic        stage_valid;
  logic        stage_write;
  logic        stage_publish;
  logic        stage_bus;
  logic        stage_probe;
  logic        stage_side;
  logic [4:0]  stage_entry;
  logic [1:0]  stage_generation;
  logic [6:0]  stage_address;
  logic [47:0] stage_operand;

  logic        writeback_valid;
  logic [6:0]  writeback_address;
  logic [47:0] writeback_value;

  logic        result_match;
  logic        writeback_match;
  logic [47:0] base;
  logic [47:0] sum;

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------

  counter_ram u_ram (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (op_valid & ~op_write),
    .read_address  (op_address),
    .read_data     (read_data),
    .write_enable  (result_valid & ~result_probe),
    .write_address (result_address),
    .write_data    (result_value)
  );

  // ---------------------------------------------------------------------------
  // Pipeline clock
  // ---------------------------------------------------------------------------

  assign pipe_enable = op_valid | stage_valid | result_valid;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid     <= 1'b0;
      result_valid    <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      stage_valid     <= op_valid;
      result_valid    <= stage_valid;
      writeback_valid <= result_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: operation
  // ---------------------------------------------------------------------------

  always_ff @(posedge pipe_clk) begin
    stage_write      <= op_write;
    stage_publish    <= op_publish;
    stage_bus        <= op_bus;
    stage_probe      <= op_probe;
    stage_side       <= op_side;
    stage_entry      <= op_entry;
    stage_generation <= op_generation;
    stage_address    <= op_address;
    stage_operand    <= op_operand;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: accumulate with bypass
  // ---------------------------------------------------------------------------

  // The SRAM read misses the two operations ahead of this one: the result
  // register is written at this edge and the write-back register was written
  // at the edge of this read, which returns the old word.
  assign result_match    = result_valid & (result_address == stage_address);
  assign writeback_match = writeback_valid & (writeback_address == stage_address);

  always_comb begin
    if (result_match) begin
      base = result_value;
    end else if (writeback_match) begin
      base = writeback_value;
    end else begin
      base = read_data;
    end
  end

  assign sum = base + {32'd0, stage_operand[15:0]};

  always_ff @(posedge pipe_clk) begin
    result_publish    <= stage_publish;
    result_bus        <= stage_bus;
    result_probe      <= stage_probe;
    result_side       <= stage_side;
    result_entry      <= stage_entry;
    result_generation <= stage_generation;
    result_address    <= stage_address;
    result_value      <= stage_write ? stage_operand : sum;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: write-back copy for the bypass
  // ---------------------------------------------------------------------------

  always_ff @(posedge pipe_clk) begin
    writeback_address <= result_address;
    writeback_value   <= result_value;
  end

endmodule
