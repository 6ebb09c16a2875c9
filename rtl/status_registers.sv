// =============================================================================
// status_registers.sv    configuration and status registers of the core
// =============================================================================

module status_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  // Only the CONFIG and EVENT_FLAGS fields of the write data are used.
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_bad_address,
  input  logic        refused_arm,
  input  logic        bad_command,
  input  logic        fire_picked,
  input  logic        launch_sent,
  input  logic [1:0]  bank_conflict,
  input  logic        tx_flags_valid,
  input  logic [5:0]  tx_flags,
  input  logic        rx_flags_valid,
  input  logic [5:0]  rx_flags,
  input  logic        sweep_done,
  input  logic [5:0]  entries_in_use,
  output logic [6:0]  probe_wait,
  output logic [4:0]  write_wait
);

  // Register map
  localparam logic [7:0]  ADDRESS_ID             = 8'h00;
  localparam logic [7:0]  ADDRESS_CONFIG         = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS         = 8'h02;
  localparam logic [7:0]  ADDRESS_REFUSED_ARMS   = 8'h03;
  localparam logic [7:0]  ADDRESS_BAD_COMMANDS   = 8'h04;
  localparam logic [7:0]  ADDRESS_FIRES          = 8'h05;
  localparam logic [7:0]  ADDRESS_LAUNCHES       = 8'h06;
  localparam logic [7:0]  ADDRESS_BANK_CONFLICTS = 8'h07;
  localparam logic [7:0]  ADDRESS_EVENT_FLAGS    = 8'h08;

  localparam logic [31:0] IDENTIFIER         = 32'h5452_4745;
  localparam logic [6:0]  PROBE_WAIT_DEFAULT = 7'd64;
  localparam logic [4:0]  WRITE_WAIT_DEFAULT = 5'd16;

  logic        seen_refused_arm;
  logic        seen_bad_command;
  logic        seen_fire;
  logic        seen_launch;
  logic [1:0]  seen_conflicts;
  logic [5:0]  seen_tx_flags;
  logic [5:0]  seen_rx_flags;

  logic        register_enable;
  logic        register_clk;

  logic        table_full;
  logic [31:0] refused_arms;
  logic [31:0] bad_commands;
  logic [31:0] fires;
  logic [31:0] launches;
  logic [31:0] bank_conflicts;
  logic [5:0]  tx_event_flags;
  logic [5:0]  rx_event_flags;

  logic        register_write;
  logic        write_config;
  logic        clear_refused_arms;
  logic        clear_bad_commands;
  logic        clear_fires;
  logic        clear_launches;
  logic        clear_bank_conflicts;
  logic        clear_event_flags;
  logic [1:0]  conflict_count;
  logic [31:0] read_value;
  logic        read_bad_address;

  // ===========================================================================
  // Strobe registers
  // ===========================================================================

  // The strobes are registered on the free clock so that the gate enable
  // below is an OR of flops and not of the core's own late logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      seen_refused_arm <= 1'b0;
      seen_bad_command <= 1'b0;
      seen_fire        <= 1'b0;
      seen_launch      <= 1'b0;
      seen_conflicts   <= 2'd0;
      seen_tx_flags    <= 6'd0;
      seen_rx_flags    <= 6'd0;
    end else begin
      seen_refused_arm <= refused_arm;
      seen_bad_command <= bad_command;
      seen_fire        <= fire_picked;
      seen_launch      <= launch_sent;
      seen_conflicts   <= bank_conflict;
      seen_tx_flags    <= tx_flags_valid ? tx_flags : 6'd0;
      seen_rx_flags    <= rx_flags_valid ? rx_flags : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  // ===========================================================================
  // Register clock gate
  // ===========================================================================

  // The enable includes the reset, because the registers behind the gate are
  // reset synchronously.
  assign register_enable = reset
                         | access_valid
                         | seen_refused_arm
                         | seen_bad_command
                         | seen_fire
                         | seen_launch
                         | (|seen_conflicts)
                         | (|seen_tx_flags)
                         | (|seen_rx_flags);

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  // ===========================================================================
  // Write decode
  // ===========================================================================

  assign register_write       = access_valid & access_write;
  assign write_config         = register_write & (access_address == ADDRESS_CONFIG);
  assign clear_refused_arms   = register_write & (access_address == ADDRESS_REFUSED_ARMS);
  assign clear_bad_commands   = register_write & (access_address == ADDRESS_BAD_COMMANDS);
  assign clear_fires          = register_write & (access_address == ADDRESS_FIRES);
  assign clear_launches       = register_write & (access_address == ADDRESS_LAUNCHES);
  assign clear_bank_conflicts = register_write & (access_address == ADDRESS_BANK_CONFLICTS);
  assign clear_event_flags    = register_write & (access_address == ADDRESS_EVENT_FLAGS);

  assign conflict_count = {1'b0, seen_conflicts[0]} + {1'b0, seen_conflicts[1]};

  // ===========================================================================
  // Configuration
  // ===========================================================================

  always_ff @(posedge register_clk) begin
    if (reset) begin
      probe_wait <= PROBE_WAIT_DEFAULT;
      write_wait <= WRITE_WAIT_DEFAULT;
    end else if (write_config) begin
      probe_wait <= access_write_data[6:0];
      write_wait <= access_write_data[12:8];
    end
  end

  // ===========================================================================
  // Counters and flags
  // ===========================================================================

  // A strobe in the cycle of a clearing write is counted after the clear, so
  // no event is lost to a write.
  always_ff @(posedge register_clk) begin
    if (reset) begin
      refused_arms   <= 32'd0;
      bad_commands   <= 32'd0;
      fires          <= 32'd0;
      launches       <= 32'd0;
      bank_conflicts <= 32'd0;
    end else begin
      refused_arms   <= (clear_refused_arms   ? 32'd0 : refused_arms)   + {31'd0, seen_refused_arm};
      bad_commands   <= (clear_bad_commands   ? 32'd0 : bad_commands)   + {31'd0, seen_bad_command};
      fires          <= (clear_fires          ? 32'd0 : fires)          + {31'd0, seen_fire};
      launches       <= (clear_launches       ? 32'd0 : launches)       + {31'd0, seen_launch};
      bank_conflicts <= (clear_bank_conflicts ? 32'd0 : bank_conflicts) + {30'd0, conflict_count};
    end
  end

  always_ff @(posedge register_clk) begin
    if (reset) begin
      table_full <= 1'b0;
    end else if (seen_refused_arm) begin
      table_full <= 1'b1;
    end else if (clear_refused_arms) begin
      table_full <= 1'b0;
    end
  end

  always_ff @(posedge register_clk) begin
    if (reset) begin
      tx_event_flags <= 6'd0;
      rx_event_flags <= 6'd0;
    end else if (clear_event_flags) begin
      tx_event_flags <= (tx_event_flags & ~access_write_data[5:0]) | seen_tx_flags;
      rx_event_flags <= (rx_event_flags & ~access_write_data[13:8]) | seen_rx_flags;
    end else begin
      tx_event_flags <= tx_event_flags | seen_tx_flags;
      rx_event_flags <= rx_event_flags | seen_rx_flags;
    end
  end

  // ===========================================================================
  // Read
  // ===========================================================================

  always_comb begin
    read_value       = 32'd0;
    read_bad_address = 1'b0;
    case (access_address)
      ADDRESS_ID: begin
        read_value = IDENTIFIER;
      end
      ADDRESS_CONFIG: begin
        read_value = {19'd0, write_wait, 1'b0, probe_wait};
      end
      ADDRESS_STATUS: begin
        read_value = {18'd0, entries_in_use, 6'd0, table_full, sweep_done};
      end
      ADDRESS_REFUSED_ARMS: begin
        read_value = refused_arms;
      end
      ADDRESS_BAD_COMMANDS: begin
        read_value = bad_commands;
      end
      ADDRESS_FIRES: begin
        read_value = fires;
      end
      ADDRESS_LAUNCHES: begin
        read_value = launches;
      end
      ADDRESS_BANK_CONFLICTS: begin
        read_value = bank_conflicts;
      end
      ADDRESS_EVENT_FLAGS: begin
        read_value = {18'd0, rx_event_flags, 2'd0, tx_event_flags};
      end
      default: begin
        read_bad_address = 1'b1;
      end
    endcase
  end

  always_ff @(posedge register_clk) begin
    if (reset) begin
      access_read_data   <= 32'd0;
      access_bad_address <= 1'b0;
    end else if (access_valid) begin
      access_read_data   <= read_value;
      access_bad_address <= read_bad_address;
    end
  end

endmodule
