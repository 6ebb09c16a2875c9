// =============================================================================
// stage_invariant.sv    walker stage and entry state invariants
// =============================================================================

// Every reading entry is the staged entry, with its own successor as the
// staged descriptor.
module stage_invariant #(
  parameter int ENTRIES = 32
) (
  input logic [ENTRIES-1:0]        entry_reading,
  input logic [ENTRIES-1:0][10:0]  entry_next_descriptor,
  input logic                      stage_valid,
  input logic                      stage_arm,
  input logic [ENTRIES-1:0]        stage_select,
  input logic [10:0]               stage_descriptor
);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_reading[entry]) begin
        assert (stage_valid && !stage_arm);
        assert (stage_select == ENTRIES'(1) << entry);
        assert (stage_descriptor == entry_next_descriptor[entry]);
      end
    end
  end

endmodule

// An entry is in at most one of its four states.
module entry_state_invariant (
  input logic armed,
  input logic fired,
  input logic pending,
  input logic reading
);

  always_comb assert ($countones({armed, fired, pending, reading}) <= 1);

endmodule

bind chain_walker stage_invariant #(.ENTRIES (ENTRIES)) u_stage_invariant (.*);
bind trigger_entry entry_state_invariant u_state_invariant (.*);
