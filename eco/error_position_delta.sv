// ----------------------------------------------------------------------------
// error_position_delta.sv
// Logic that the ECO adds to the release 1.1 netlist
// ----------------------------------------------------------------------------

module error_position_delta (
  // Release 1.1 signals
  input  logic [12:0] address,
  input  logic        write,
  input  logic        start_command,
  input  logic        stream_error,
  input  logic [11:0] beat_index,
  input  logic [2:0]  beat_channel,
  input  logic [14:0] value_in,
  input  logic        refused_in,

  // New register
  input  logic [14:0] error_position,
  output logic [14:0] position_next,
  output logic        position_load,

  // Changed register inputs
  output logic [14:0] value_out,
  output logic        refused_out
);

  logic position_select;

  assign position_select = address == 13'h005;

  // Flop data and clock gate enable
  assign position_next = start_command ? '0 : {beat_channel, beat_index};
  assign position_load = start_command || stream_error;

  // The decodes are one-hot, so the release 1.1 read value is 0 at 0x005
  assign value_out   = value_in | ({15{position_select}} & error_position);
  assign refused_out = refused_in && !(position_select && !write);

endmodule
