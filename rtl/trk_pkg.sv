// ----------------------------------------------------------------------------
// trk_pkg.sv
// Shared parameters of the tracking engine
// ----------------------------------------------------------------------------

package trk_pkg;

  parameter int NUM_CHANNELS = 6;

  localparam logic [31:0] TRK_ID = 32'h5A54524B;

endpackage
