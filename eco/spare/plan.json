{
  "prefix": "spare",
  "vt": "L",
  "pitch_um": 28.0,
  "reach_um": 18.0,
  "min_logic_cells": 5,
  "dense_min_flops": 16,
  "dense_registers": [
    "^u_command_intake\\.",
    "^u_fire_picker\\.",
    "^u_chain_walker\\.",
    "^u_trigger_table\\..*\\.u_entry\\.(fired|armed|reading|pending|next_valid|send_owed|recv_owed|send_reached|recv_reached|generation|descriptor)\\$"
  ],
  "cluster": [
    ["INVx1",   1],
    ["INVx4",   1],
    ["BUFx2",   1],
    ["BUFx4",   1],
    ["NAND2x1", 1],
    ["NOR2x1",  1],
    ["AND2x2",  1],
    ["OR2x2",   1],
    ["AOI21x1", 1],
    ["OAI21x1", 1],
    ["XOR2x2",  1],
    ["XNOR2x2", 1],
    ["AO22x1",  1],
    ["TIEHIx1", 1]
  ],
  "tie": "TIELOx1",
  "flop": "SDFHx1",
  "flop_every": 4
}
