// =============================================================================
// fire_picker.sv    round-robin pick of one fired entry
// =============================================================================

module fire_picker #(
  parameter int ENTRIES = 24
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [ENTRIES-1:0]        entry_fired,
  input  logic [ENTRIES-1:0][10:0]  entry_descriptor,
  input  logic [ENTRIES-1:0]        entry_next_valid,
  input  logic [ENTRIES-1:0][10:0]  entry_next_descriptor,
  input  logic                      credit_available,
  input  logic                      pick_blocked,

  output logic                      pick_valid,
  output logic [ENTRIES-1:0]        pick_select,
  output logic [10:0]               pick_descriptor,
  output logic                      pick_next_valid,
  output logic [10:0]               pick_next_descriptor,

  output logic                      picked_valid,
  output logic [10:0]               picked_descriptor
);

  logic               pick_possible;
  logic [ENTRIES-1:0] requests;
  logic [ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] priority_mask;

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  assign pick_possible = (|entry_fired) & credit_available & ~pick_blocked;
  assign requests      = pick_possible ? entry_fired : '0;
  assign ahead         = requests & priority_mask;
  assign candidates    = (|ahead) ? ahead : requests;
  assign pick_select   = candidates & (~candidates + 1'b1);
  assign pick_valid    = |requests;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (pick_valid) begin
      priority_mask <= ~(pick_select | (pick_select - 1'b1));
    end
  end

  // ---------------------------------------------------------------------------
  // One-hot select
  // ---------------------------------------------------------------------------

  always_comb begin
    pick_descriptor      = 11'd0;
    pick_next_valid      = 1'b0;
    pick_next_descriptor = 11'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_descriptor      = pick_descriptor | ({11{pick_select[entry]}} & entry_descriptor[entry]);
      pick_next_valid      = pick_next_valid | (pick_select[entry] & entry_next_valid[entry]);
      pick_next_descriptor = pick_next_descriptor | ({11{pick_select[entry]}} & entry_next_descriptor[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pick register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      picked_descriptor <= pick_descriptor;
    end
  end

endmodule
