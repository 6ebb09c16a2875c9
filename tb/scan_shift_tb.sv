// =============================================================================
// scan_shift_tb.sv    shift test through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS     = 16;
  localparam realtime SHIFT_HALF = 5ns;
  localparam int      REPORTS    = 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;
  logic                cmd_valid = 1'b0;
  logic                cmd_ready;
  logic [143:0]        cmd_data = '0;
  logic                tx_event_valid = 1'b0;
  logic                tx_event_ready;
  logic [31:0]         tx_event_data = '0;
  logic                rx_event_valid = 1'b0;
  logic                rx_event_ready;
  logic [31:0]         rx_event_data = '0;
  logic                launch_valid;
  logic                launch_ready = 1'b0;
  logic [143:0]        launch_data;
  logic                ring_in_valid = 1'b0;
  logic [63:0]         ring_in_data = '0;
  logic                ring_out_valid;
  logic [63:0]         ring_out_data;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = 'x;
  logic [CHAINS-1:0]   scan_out;

  trigger_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .tx_event_valid (tx_event_valid),
    .tx_event_ready (tx_event_ready),
    .tx_event_data  (tx_event_data),
    .rx_event_valid (rx_event_valid),
    .rx_event_ready (rx_event_ready),
    .rx_event_data  (rx_event_data),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_data    (launch_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run in phase at the shift period, so one cycle count serves
  // the core chains and the ring chain.
  always #(SHIFT_HALF) clk = ~clk;
  always #(SHIFT_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Chain image
  // ---------------------------------------------------------------------------

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned errors [CHAINS];
  bit          pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int chains;
    int longest;
    int cycles;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan_shift_tb: +chains=%0d must be given", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift_tb: no +length_%0d", chain);
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_shift_tb: no +invert_%0d", chain);
      if (length[chain] == 0)
        $fatal(1, "scan_shift_tb: chain %0d is empty", chain);
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
    end

    // Every flop holds known data for at least one chain length of checks.
    cycles = 2 * longest + 32;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[chain][cycle + 1 - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTS)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  invert %0d  compared %5d  errors %5d", chain,
               length[chain], invert[chain], cycles - length[chain] + 1, errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $error("SCAN SHIFT FAIL: %0d chains do not shift their pattern", failed);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(100ms);
    $fatal(1, "scan_shift_tb: watchdog");
  end

endmodule
