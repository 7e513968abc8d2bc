// Shared constants

package kf_pkg;

  // update lanes of every engine, 1 or 2
  localparam int LANES = 1;

  // gated loads of the issue broadcast and the queue input words, 0 or 1
  localparam bit GATED_INPUTS = 0;

  // staging FIFO words and result buffer entries of every engine
  localparam int STAGE_DEPTH = 16;
  localparam int RESULT_DEPTH = 16;

  localparam int ENGINES = 4;
  localparam int STREAMS = 4;
  localparam int LAYERS = 36;

  localparam int IN_WIDTH = 80;
  localparam int MEAS_WIDTH = 64;
  localparam int RESULT_WIDTH = 128;
  localparam int ENGINE_RESULT_WIDTH = 126;

  localparam logic [31:0] VERSION = 32'h4B46_0100;

endpackage
