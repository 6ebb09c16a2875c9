// =============================================================================
// counter_ram.sv    128x48 two-port counter SRAM wrapper
// =============================================================================

module counter_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [47:0] write_data
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] read_word;

  // Port clocks
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({16'd0, {48{1'b1}}})
  );

  assign read_data = read_word[47:0];

endmodule
