// =============================================================================
// trigger_entry.sv    one armed-trigger entry with its comparators
// =============================================================================

module trigger_entry (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         bus0_valid,
  input  logic [9:0]   bus0_counter,
  input  logic [47:0]  bus0_value,
  input  logic         bus1_valid,
  input  logic [9:0]   bus1_counter,
  input  logic [47:0]  bus1_value,

  input  logic         install,
  input  logic [10:0]  install_descriptor,
  input  logic [127:0] install_word,
  input  logic         install_send_reached,
  input  logic         install_recv_reached,
  input  logic [6:0]   probe_limit,

  input  logic         picked,
  input  logic         picked_read,
  input  logic         read_issued,

  input  logic         disarm_valid,
  input  logic [10:0]  disarm_descriptor,

  input  logic         send_probe_issued,
  input  logic         recv_probe_issued,
  input  logic [1:0]   send_issue_generation,
  input  logic [1:0]   recv_issue_generation,
  input  logic         send_probe_reached,
  input  logic         recv_probe_reached,
  input  logic [1:0]   send_probe_generation,
  input  logic [1:0]   recv_probe_generation,

  output logic         free,
  output logic         fired,
  output logic         pending,
  output logic         reading,
  output logic [10:0]  descriptor,
  output logic         next_valid,
  output logic [10:0]  next_descriptor,
  output logic [9:0]   send_counter,
  output logic [9:0]   recv_counter,
  output logic [47:0]  send_limit,
  output logic [47:0]  recv_limit,
  output logic [1:0]   generation,
  output logic         send_owed,
  output logic         recv_owed,
  output logic         send_forced,
  output logic         recv_forced
);

  logic        armed;
  logic        fields_clk;
  logic        send_reached;
  logic        recv_reached;
  logic [6:0]  send_age;
  logic [6:0]  recv_age;

  logic        send_bus0_match;
  logic        send_bus1_match;
  logic        recv_bus0_match;
  logic        recv_bus1_match;
  logic        send_bus0_reach;
  logic        send_bus1_reach;
  logic        recv_bus0_reach;
  logic        recv_bus1_reach;
  logic        send_hit;
  logic        recv_hit;
  logic        send_probe_hit;
  logic        recv_probe_hit;
  logic        send_reached_next;
  logic        recv_reached_next;
  logic        fire_now;
  logic        install_fires;

  logic        descriptor_match;
  logic        link_match;
  logic        disarm_free;
  logic        link_cut;
  logic        send_issued_here;
  logic        recv_issued_here;

  // ---------------------------------------------------------------------------
  // Fields, loaded only at install
  // ---------------------------------------------------------------------------

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (install),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    descriptor      <= install_descriptor;
    next_descriptor <= install_word[126:116];
    send_counter    <= install_word[115:106];
    recv_counter    <= install_word[105:96];
    send_limit      <= install_word[95:48];
    recv_limit      <= install_word[47:0];
  end

  // ---------------------------------------------------------------------------
  // Bus compare
  // ---------------------------------------------------------------------------

  assign send_bus0_match = bus0_valid & (bus0_counter == send_counter);
  assign send_bus1_match = bus1_valid & (bus1_counter == send_counter);
  assign recv_bus0_match = bus0_valid & (bus0_counter == recv_counter);
  assign recv_bus1_match = bus1_valid & (bus1_counter == recv_counter);

  assign send_bus0_reach = bus0_value >= send_limit;
  assign send_bus1_reach = bus1_value >= send_limit;
  assign recv_bus0_reach = bus0_value >= recv_limit;
  assign recv_bus1_reach = bus1_value >= recv_limit;

  assign send_hit = (send_bus0_match & send_bus0_reach) | (send_bus1_match & send_bus1_reach);
  assign recv_hit = (recv_bus0_match & recv_bus0_reach) | (recv_bus1_match & recv_bus1_reach);

  // A probe value counts only for the install that issued it.
  assign send_probe_hit = send_probe_reached & (send_probe_generation == generation);
  assign recv_probe_hit = recv_probe_reached & (recv_probe_generation == generation);

  assign send_reached_next = send_reached | send_hit | send_probe_hit;
  assign recv_reached_next = recv_reached | recv_hit | recv_probe_hit;

  assign fire_now      = armed & send_reached_next & recv_reached_next;
  assign install_fires = install_send_reached & install_recv_reached;

  // ---------------------------------------------------------------------------
  // Disarm
  // ---------------------------------------------------------------------------

  assign descriptor_match = disarm_valid & (descriptor == disarm_descriptor);
  assign link_match       = disarm_valid & (next_descriptor == disarm_descriptor);
  assign disarm_free      = (~free & descriptor_match) | ((pending | reading) & link_match);
  assign link_cut         = (armed | fired) & link_match;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      armed   <= 1'b0;
      fired   <= 1'b0;
      pending <= 1'b0;
      reading <= 1'b0;
    end else if (disarm_free) begin
      armed   <= 1'b0;
      fired   <= 1'b0;
      pending <= 1'b0;
      reading <= 1'b0;
    end else if (picked) begin
      fired   <= 1'b0;
      pending <= next_valid & ~link_cut & ~picked_read;
      reading <= next_valid & ~link_cut & picked_read;
    end else if (read_issued) begin
      pending <= 1'b0;
      reading <= 1'b1;
    end else if (install) begin
      reading <= 1'b0;
      armed   <= ~install_fires;
      fired   <= install_fires;
    end else if (fire_now) begin
      armed <= 1'b0;
      fired <= 1'b1;
    end
  end

  assign free = ~(armed | fired | pending | reading);

  always_ff @(posedge clk) begin
    if (install) begin
      next_valid <= install_word[127];
    end else if (link_cut) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 2'd0;
    end else if (install) begin
      generation <= generation + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reached flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (install) begin
      send_reached <= install_send_reached;
      recv_reached <= install_recv_reached;
    end else if (armed) begin
      send_reached <= send_reached_next;
      recv_reached <= recv_reached_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Owed probes
  // ---------------------------------------------------------------------------

  // A bus update of the counter carries its full value, so it stands in for
  // the probe whether or not it reaches the threshold. An issue counts only
  // for the install that owes it, because the walker offers its candidate a
  // cycle after choosing it.
  assign send_issued_here = send_probe_issued & (send_issue_generation == generation);
  assign recv_issued_here = recv_probe_issued & (recv_issue_generation == generation);

  // A disarm cancels the owed probes, also in the cycle of an install.
  always_ff @(posedge clk) begin
    if (reset || disarm_free) begin
      send_owed <= 1'b0;
      recv_owed <= 1'b0;
    end else if (install) begin
      send_owed <= ~install_send_reached & ~install_fires;
      recv_owed <= ~install_recv_reached & ~install_fires;
    end else begin
      send_owed <= send_owed & armed & ~send_bus0_match & ~send_bus1_match & ~send_issued_here;
      recv_owed <= recv_owed & armed & ~recv_bus0_match & ~recv_bus1_match & ~recv_issued_here;
    end
  end

  // The age counts up from the install and is compared with the live limit,
  // one short of PROBE_WAIT, so a new wait applies to the age reached. The
  // probe is forced in the wait's last cycle and its read address is taken
  // at the wait's end.
  always_ff @(posedge clk) begin
    if (install) begin
      send_age <= 7'd0;
      recv_age <= 7'd0;
    end else begin
      if (send_owed && send_age != 7'd127) begin
        send_age <= send_age + 7'd1;
      end
      if (recv_owed && recv_age != 7'd127) begin
        recv_age <= recv_age + 7'd1;
      end
    end
  end

  assign send_forced = send_owed & (send_age >= probe_limit);
  assign recv_forced = recv_owed & (recv_age >= probe_limit);

endmodule
