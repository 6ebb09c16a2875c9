// =============================================================================
// descriptor_store.sv    trigger-word and put-field SRAMs
// =============================================================================

module descriptor_store (
  input  logic               clk,
  input  logic               test_enable,

  input  logic               trigger_read_valid,
  input  logic [10:0]        trigger_read_descriptor,
  input  logic               put_read_valid,
  input  logic [10:0]        put_read_descriptor,

  input  logic [10:0]        command_descriptor,
  input  logic [127:0]       command_payload,
  input  logic               trigger_write_valid,
  input  logic               link_read_valid,
  input  logic               link_write_valid,
  output logic               trigger_granted,
  input  logic               put_write_valid,
  output logic               put_granted,

  output logic [7:0][127:0]  trigger_read_data,
  output logic [7:0][127:0]  put_read_data
);

  logic               trigger_command;
  logic               trigger_conflict;
  logic               put_conflict;
  logic [115:0]       link_word;
  logic [127:0]       trigger_write_data;

  // ---------------------------------------------------------------------------
  // Command access
  // ---------------------------------------------------------------------------

  // Reads win the SRAM. A command that has waited its bound holds the reader
  // off upstream, so it finds no conflict here.
  assign trigger_command  = trigger_write_valid | link_read_valid | link_write_valid;
  assign trigger_conflict = trigger_read_valid & (trigger_read_descriptor[2:0] == command_descriptor[2:0]);
  assign put_conflict     = put_read_valid & (put_read_descriptor[2:0] == command_descriptor[2:0]);
  assign trigger_granted  = trigger_command & ~trigger_conflict;
  assign put_granted      = put_write_valid & ~put_conflict;

  // The link write keeps the rest of the word read in the cycle before.
  assign link_word          = trigger_read_data[command_descriptor[2:0]][115:0];
  assign trigger_write_data = link_write_valid ? {command_payload[11:0], link_word} : command_payload;

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    logic       trigger_read_here;
    logic       trigger_command_here;
    logic       put_read_here;
    logic       put_write_here;
    logic [7:0] trigger_address;
    logic [7:0] put_address;

    assign trigger_read_here    = trigger_read_valid & (trigger_read_descriptor[2:0] == ram);
    assign trigger_command_here = trigger_granted & (command_descriptor[2:0] == ram);
    assign trigger_address      = trigger_read_here ? trigger_read_descriptor[10:3] : command_descriptor[10:3];

    descriptor_ram u_trigger_ram (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (trigger_read_here | trigger_command_here),
      .write_enable (trigger_command_here & ~link_read_valid),
      .address      (trigger_address),
      .write_data   (trigger_write_data),
      .read_data    (trigger_read_data[ram])
    );

    assign put_read_here  = put_read_valid & (put_read_descriptor[2:0] == ram);
    assign put_write_here = put_granted & (command_descriptor[2:0] == ram);
    assign put_address    = put_read_here ? put_read_descriptor[10:3] : command_descriptor[10:3];

    descriptor_ram u_put_ram (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (put_read_here | put_write_here),
      .write_enable (put_write_here),
      .address      (put_address),
      .write_data   (command_payload),
      .read_data    (put_read_data[ram])
    );
  end

endmodule
