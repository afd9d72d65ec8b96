// Shared sizes and codes of the predistorter.
package dpd_pkg;

`ifdef DPD_TAPS
  localparam int TAPS = `DPD_TAPS;              // memory taps, 1 to 3
`else
  localparam int TAPS = 3;
`endif
  localparam int COEF_BITS = 12;
  localparam int WORD_BITS = 2 * COEF_BITS * TAPS;
  localparam int COORD_BITS = 9;
  localparam int COORD_MAX = 479;               // below 15.0 on the grid

  // CONFIGURATION OPERATIONS
  localparam logic [1:0] CFG_TABLE = 2'd0;
  localparam logic [1:0] CFG_GAIN = 2'd1;
  localparam logic [1:0] CFG_SHIFT = 2'd2;
  localparam logic [1:0] CFG_COMMIT = 2'd3;

  // Cycles the control unit waits after a commit before the next operation.
  localparam int COMMIT_HOLDOFF = 16;

endpackage
