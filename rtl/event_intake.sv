// =============================================================================
// event_intake.sv    event skids, bank routing and arbitration
// =============================================================================

module event_intake (
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,

  input  logic                tx_event_valid,
  output logic                tx_event_ready,
  input  logic [31:0]         tx_event_data,
  input  logic                rx_event_valid,
  output logic                rx_event_ready,
  input  logic [31:0]         rx_event_data,

  input  logic                write_valid,
  input  logic                write_forced,
  input  logic [9:0]          write_counter,
  input  logic [47:0]         write_value,
  output logic                write_issued,

  input  logic                send_probe_valid,
  input  logic                send_probe_forced,
  input  logic [9:0]          send_probe_counter,
  input  logic [4:0]          send_probe_entry,
  input  logic [1:0]          send_probe_generation,
  output logic                send_probe_issued,
  input  logic                recv_probe_valid,
  input  logic                recv_probe_forced,
  input  logic [9:0]          recv_probe_counter,
  input  logic [4:0]          recv_probe_entry,
  input  logic [1:0]          recv_probe_generation,
  output logic                recv_probe_issued,

  output logic [7:0]          op_valid,
  output logic [7:0]          op_write,
  output logic [7:0]          op_publish,
  output logic [7:0]          op_bus,
  output logic [7:0]          op_probe,
  output logic [7:0]          op_side,
  output logic [7:0][4:0]     op_entry,
  output logic [7:0][1:0]     op_generation,
  output logic [7:0][6:0]     op_address,
  output logic [7:0][47:0]    op_operand,

  output logic                sweep_done,
  output logic [1:0]          bank_conflict,
  output logic                tx_flags_valid,
  output logic [5:0]          tx_flags,
  output logic                rx_flags_valid,
  output logic [5:0]          rx_flags
);

  logic [1:0]        port_valid;
  logic [1:0][31:0]  port_data;
  logic [1:0]        port_ready;
  logic [1:0]        port_accept;
  logic [1:0]        main_valid;
  logic [1:0][31:0]  main_data;
  logic [1:0]        main_free;
  logic [1:0]        skid_valid;
  logic [1:0]        skid_valid_next;
  logic [1:0][31:0]  skid_data;
  logic [1:0]        issue;

  logic              sweep_active;
  logic [6:0]        sweep_address;

  logic [2:0]        tx_bank;
  logic [2:0]        rx_bank;
  logic [2:0]        write_bank;
  logic [2:0]        send_bank;
  logic [2:0]        recv_bank;

  logic              write_force;
  logic              send_force;
  logic              recv_force;
  logic              tx_blocked;
  logic              rx_blocked;
  logic              tx_try;
  logic              rx_try;
  logic              contest;
  logic              tx_first;
  logic              tx_issue;
  logic              rx_issue;
  logic              write_free;
  logic              send_free;
  logic              recv_free;

  // ---------------------------------------------------------------------------
  // Port skid buffers (0 transmit, 1 receive)
  // ---------------------------------------------------------------------------

  assign port_valid     = {rx_event_valid, tx_event_valid};
  assign port_data      = {rx_event_data, tx_event_data};
  assign tx_event_ready = port_ready[0];
  assign rx_event_ready = port_ready[1];

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_accept[port]     = port_valid[port] & port_ready[port];
    assign main_free[port]       = ~main_valid[port] | issue[port];
    assign skid_valid_next[port] = skid_valid[port] ? ~main_free[port] : (port_accept[port] & ~main_free[port]);

    always_ff @(posedge clk) begin
      if (reset) begin
        main_valid[port] <= 1'b0;
        skid_valid[port] <= 1'b0;
      end else begin
        if (main_free[port]) begin
          main_valid[port] <= skid_valid[port] | port_accept[port];
        end
        skid_valid[port] <= skid_valid_next[port];
      end
    end

    always_ff @(posedge clk) begin
      if (main_free[port]) begin
        main_data[port] <= skid_valid[port] ? skid_data[port] : port_data[port];
      end
      if (!skid_valid[port]) begin
        skid_data[port] <= port_data[port];
      end
    end

    always_ff @(posedge clk) begin
      if (port_reset) begin
        port_ready[port] <= 1'b0;
      end else begin
        port_ready[port] <= sweep_done & ~skid_valid_next[port];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter sweep after reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active  <= 1'b1;
      sweep_address <= 7'd0;
    end else if (sweep_active) begin
      sweep_active  <= sweep_address != 7'd127;
      sweep_address <= sweep_address + 7'd1;
    end
  end

  assign sweep_done = ~sweep_active;

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  assign tx_bank    = main_data[0][24:22];
  assign rx_bank    = main_data[1][24:22];
  assign write_bank = write_counter[2:0];
  assign send_bank  = send_probe_counter[2:0];
  assign recv_bank  = recv_probe_counter[2:0];

  // Forced requests first: a counter write takes its bank and the transmit
  // slot, then forced probes take theirs.
  assign write_force = write_valid & write_forced;
  assign send_force  = send_probe_valid & send_probe_forced & ~(write_force & (write_bank == send_bank));
  assign recv_force  = recv_probe_valid & recv_probe_forced
                     & ~(write_force & (write_bank == recv_bank))
                     & ~(send_force & (send_bank == recv_bank));

  assign tx_blocked = write_force
                    | (send_force & (send_bank == tx_bank))
                    | (recv_force & (recv_bank == tx_bank));
  assign rx_blocked = (write_force & (write_bank == rx_bank))
                    | (send_force & (send_bank == rx_bank))
                    | (recv_force & (recv_bank == rx_bank));

  // Events
  assign tx_try   = main_valid[0] & ~tx_blocked;
  assign rx_try   = main_valid[1] & ~rx_blocked;
  assign contest  = tx_try & rx_try & (tx_bank == rx_bank);
  assign tx_issue = tx_try & (~contest | tx_first);
  assign rx_issue = rx_try & (~contest | ~tx_first);
  assign issue    = {rx_issue, tx_issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_first <= 1'b1;
    end else if (contest) begin
      tx_first <= ~tx_first;
    end
  end

  // Counter write in a cycle with no transmit event
  assign write_free = ~tx_issue
                    & ~(main_valid[1] & (rx_bank == write_bank))
                    & ~(send_force & (send_bank == write_bank))
                    & ~(recv_force & (recv_bank == write_bank));
  assign write_issued = write_force | (write_valid & write_free);

  // Probes in idle bank cycles
  assign send_free = ~(main_valid[0] & (tx_bank == send_bank))
                   & ~(main_valid[1] & (rx_bank == send_bank))
                   & ~(write_valid & (write_bank == send_bank))
                   & ~(recv_force & (recv_bank == send_bank));
  assign recv_free = ~(main_valid[0] & (tx_bank == recv_bank))
                   & ~(main_valid[1] & (rx_bank == recv_bank))
                   & ~(write_valid & (write_bank == recv_bank))
                   & ~(send_probe_valid & (send_bank == recv_bank));

  assign send_probe_issued = send_force | (send_probe_valid & send_free);
  assign recv_probe_issued = recv_force | (recv_probe_valid & recv_free);

  // ---------------------------------------------------------------------------
  // Bank operations
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic tx_here;
    logic rx_here;
    logic write_here;
    logic send_here;
    logic recv_here;

    assign tx_here    = tx_issue & (tx_bank == bank);
    assign rx_here    = rx_issue & (rx_bank == bank);
    assign write_here = write_issued & (write_bank == bank);
    assign send_here  = send_probe_issued & (send_bank == bank);
    assign recv_here  = recv_probe_issued & (recv_bank == bank);

    assign op_valid[bank]      = sweep_active | tx_here | rx_here | write_here | send_here | recv_here;
    assign op_write[bank]      = sweep_active | write_here;
    assign op_publish[bank]    = tx_here | rx_here | write_here;
    assign op_bus[bank]        = rx_here;
    assign op_probe[bank]      = send_here | recv_here;
    assign op_side[bank]       = recv_here;
    assign op_entry[bank]      = recv_here ? recv_probe_entry : send_probe_entry;
    assign op_generation[bank] = recv_here ? recv_probe_generation : send_probe_generation;

    always_comb begin
      if (sweep_active) begin
        op_address[bank] = sweep_address;
        op_operand[bank] = 48'd0;
      end else if (tx_here) begin
        op_address[bank] = main_data[0][31:25];
        op_operand[bank] = {32'd0, main_data[0][21:6]};
      end else if (rx_here) begin
        op_address[bank] = main_data[1][31:25];
        op_operand[bank] = {32'd0, main_data[1][21:6]};
      end else if (write_here) begin
        op_address[bank] = write_counter[9:3];
        op_operand[bank] = write_value;
      end else if (recv_here) begin
        op_address[bank] = recv_probe_counter[9:3];
        op_operand[bank] = 48'd0;
      end else begin
        op_address[bank] = send_probe_counter[9:3];
        op_operand[bank] = 48'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign bank_conflict  = {main_valid[1] & ~rx_issue, main_valid[0] & ~tx_issue};
  assign tx_flags_valid = tx_issue;
  assign tx_flags       = main_data[0][5:0];
  assign rx_flags_valid = rx_issue;
  assign rx_flags       = main_data[1][5:0];

endmodule
