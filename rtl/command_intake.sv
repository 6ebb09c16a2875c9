// =============================================================================
// command_intake.sv    command register, decode and hand-off
// =============================================================================

module command_intake (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          sweep_done,
  input  logic [4:0]    write_wait,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [143:0]  cmd_data,

  output logic [10:0]   command_descriptor,
  output logic [127:0]  command_payload,
  output logic          trigger_write_valid,
  output logic          link_read_valid,
  output logic          link_write_valid,
  input  logic          trigger_granted,
  output logic          put_write_valid,
  input  logic          put_granted,
  output logic          trigger_hold,
  output logic          put_hold,

  output logic          write_valid,
  output logic          write_forced,
  output logic [9:0]    write_counter,
  output logic [47:0]   write_value,
  input  logic          write_issued,

  output logic          arm_valid,
  output logic          arm_forced,
  output logic [10:0]   arm_descriptor,
  input  logic          arm_taken,
  output logic          disarm_valid,
  output logic [10:0]   disarm_descriptor,

  output logic          bad_command
);

  localparam logic [3:0] WRITE_TRIGGER = 4'h1;
  localparam logic [3:0] WRITE_PUT     = 4'h2;
  localparam logic [3:0] WRITE_COUNTER = 4'h3;
  localparam logic [3:0] WRITE_LINK    = 4'h4;
  localparam logic [3:0] ARM           = 4'h5;
  localparam logic [3:0] DISARM        = 4'h6;

  logic          main_valid;
  logic [143:0]  main_data;
  logic          accept;
  logic          handoff;
  logic          main_valid_next;
  logic          link_phase;
  logic          arm_phase;
  logic          arm_done;
  logic [5:0]    wait_count;
  logic [5:0]    wait_bound;

  logic [3:0]    opcode;
  logic [11:0]   index;
  logic          descriptor_opcode;
  logic          good;
  logic          forced;

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  // Ready is raised only for an empty register, so a command is taken only
  // after the one before it has been handed to its unit.
  assign accept          = cmd_valid & cmd_ready;
  assign main_valid_next = accept | (main_valid & ~handoff);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= sweep_done & ~main_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      main_data <= cmd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign opcode  = main_data[143:140];
  assign index   = main_data[139:128];

  assign command_descriptor = index[10:0];
  assign command_payload    = main_data[127:0];

  assign descriptor_opcode = (opcode == WRITE_TRIGGER) | (opcode == WRITE_PUT) | (opcode == WRITE_LINK)
                           | (opcode == ARM) | (opcode == DISARM);
  assign good              = (descriptor_opcode & ~index[11]) | ((opcode == WRITE_COUNTER) & (index[11:10] == 2'd0));

  assign bad_command         = main_valid & ~good;
  assign trigger_write_valid = main_valid & good & (opcode == WRITE_TRIGGER);
  assign put_write_valid     = main_valid & good & (opcode == WRITE_PUT);
  assign write_valid         = main_valid & good & (opcode == WRITE_COUNTER);
  assign link_read_valid     = main_valid & good & (opcode == WRITE_LINK) & ~link_phase;
  assign link_write_valid    = main_valid & good & (opcode == WRITE_LINK) & link_phase;
  assign arm_valid           = main_valid & good & (opcode == ARM) & ~arm_phase;
  assign arm_done            = main_valid & good & (opcode == ARM) & arm_phase;
  assign disarm_valid        = main_valid & good & (opcode == DISARM);

  assign write_counter     = index[9:0];
  assign write_value       = main_data[47:0];
  assign arm_descriptor    = index[10:0];
  assign disarm_descriptor = index[10:0];

  // ---------------------------------------------------------------------------
  // Bounded waits
  // ---------------------------------------------------------------------------

  // Every command that waits for a resource is forced once its age reaches
  // WRITE_WAIT (zero means 32). The compare is against the live register, so
  // a lowered bound also forces a command that has already waited longer.
  assign wait_bound = {write_wait == 5'd0, write_wait};
  assign forced     = wait_count >= wait_bound;

  assign write_forced = forced;
  assign arm_forced   = forced;
  assign trigger_hold = ((trigger_write_valid | link_read_valid) & forced) | link_write_valid;
  assign put_hold     = put_write_valid & forced;

  always_ff @(posedge clk) begin
    if (accept) begin
      wait_count <= 6'd0;
    end else if (main_valid && wait_count != 6'd63) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------

  // The link is read and then written in the next cycle of the same SRAM,
  // with walker reads held off for the write.
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      link_phase <= 1'b0;
    end else if (link_read_valid && trigger_granted) begin
      link_phase <= 1'b1;
    end
  end

  // An arm keeps the register for the cycle after the walker takes it, which
  // is the cycle of its install or refusal, so a later disarm finds the entry.
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      arm_phase <= 1'b0;
    end else if (arm_valid && arm_taken) begin
      arm_phase <= 1'b1;
    end
  end

  assign handoff = bad_command
                 | disarm_valid
                 | ((trigger_write_valid | link_write_valid) & trigger_granted)
                 | (put_write_valid & put_granted)
                 | (write_valid & write_issued)
                 | arm_done;

endmodule
