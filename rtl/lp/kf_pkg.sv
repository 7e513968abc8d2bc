// Shared constants of the two-lane power build

package kf_pkg;

  // two update lanes in every engine
  localparam int LANES = 2;

  // issue broadcast and queue input words loaded only when valid
  localparam bit GATED_INPUTS = 1;

  // staging FIFO words and result buffer entries of every engine
  localparam int STAGE_DEPTH = 32;
  localparam int RESULT_DEPTH = 24;

  localparam int ENGINES = 4;
  localparam int STREAMS = 4;
  localparam int LAYERS = 36;

  localparam int IN_WIDTH = 80;
  localparam int MEAS_WIDTH = 64;
  localparam int RESULT_WIDTH = 128;
  localparam int ENGINE_RESULT_WIDTH = 126;

  localparam logic [31:0] VERSION = 32'h4B46_0100;

endpackage
