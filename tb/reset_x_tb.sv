// =============================================================================
// reset_x_tb.sv    four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF    = 0.588235ns;
  localparam realtime RING_HALF   = 5ns;
  localparam int      RESET_EDGES = 8;
  localparam int      KNOWN_EDGES = 2;
  localparam int      IDLE_CYCLES = 400;
  localparam int      REPORTS     = 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [143:0]  cmd_data = '0;
  logic          tx_event_valid = 1'b0;
  logic          tx_event_ready;
  logic [31:0]   tx_event_data = '0;
  logic          rx_event_valid = 1'b0;
  logic          rx_event_ready;
  logic [31:0]   rx_event_data = '0;
  logic          launch_valid;
  logic          launch_ready = 1'b1;
  logic [143:0]  launch_data;
  logic          ring_in_valid = 1'bx;
  logic [63:0]   ring_in_data = 'x;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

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

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  bit core_checked = 1'b0;
  int ring_known_edges = 0;

  // The ring input stays unknown for half the reset. The node forwards it
  // through a register without reset, so ring_out_valid is judged only once
  // the input has been known for two edges.
  initial begin
    repeat (RESET_EDGES / 2) @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  always @(posedge ring_clk) begin
    if (!$isunknown(ring_in_valid))
      ring_known_edges <= ring_known_edges + 1;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_EDGES) @(posedge ring_clk);
    #1ns;
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    core_checked = 1'b1;
    $display("reset released at %0t", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  localparam int OUTPUTS = 5;
  string       names [OUTPUTS] = '{"cmd_ready", "tx_event_ready", "rx_event_ready",
                                   "launch_valid", "ring_out_valid"};
  int unsigned samples [OUTPUTS] = '{default: 0};
  int unsigned unknown [OUTPUTS] = '{default: 0};

  task automatic sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] < REPORTS)
        $display("%0t: %s is %b", $realtime, names[index], value);
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, cmd_ready);
      sample(1, tx_event_ready);
      sample(2, rx_event_ready);
      sample(3, launch_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (core_checked && ring_known_edges >= KNOWN_EDGES)
      sample(4, ring_out_valid);
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%15s  samples %5d  unknown %5d", names[index], samples[index], unknown[index]);
      if (samples[index] == 0 || unknown[index] != 0)
        failed++;
    end
    $display("final: cmd_ready %b  tx_event_ready %b  rx_event_ready %b  launch_valid %b  ring_out_valid %b",
             cmd_ready, tx_event_ready, rx_event_ready, launch_valid, ring_out_valid);
    if (failed != 0)
      $error("RESET X FAIL: %0d control outputs unknown after reset", failed);
    else
      $display("RESET X PASS");
  endtask

  initial begin
    #(1ms);
    $fatal(1, "reset_x_tb: watchdog");
  end

endmodule
