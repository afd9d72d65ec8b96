// Interpolation unit that routes the corners of the cell and interpolates every coefficient.
module dpd_interpolation
  import dpd_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic [3:0][WORD_BITS-1:0] bank_words,
  input  logic [4:0]                carrier_fraction,
  input  logic [4:0]                peaking_fraction,
  input  logic                      carrier_parity,
  input  logic                      peaking_parity,
  input  logic [31:0]               drive,
  input  logic                      valid,
  input  logic                      frame,
  output logic [WORD_BITS-1:0]      coefficients,
  output logic [31:0]               drive_out,
  output logic                      valid_out,
  output logic                      frame_out
);

  localparam int LANES = WORD_BITS / COEF_BITS;

  // Register names end in the cycle of the partition pipeline that loads them.
  // Corner xy is node (i + x, j + y) of the cell (i, j).
  logic [WORD_BITS-1:0] corner_00_15;
  logic [WORD_BITS-1:0] corner_10_15;
  logic [WORD_BITS-1:0] corner_01_15;
  logic [WORD_BITS-1:0] corner_11_15;
  logic [4:0]           carrier_fraction_15;
  logic [4:0]           peaking_fraction_15;
  logic [4:0]           peaking_fraction_17;
  logic [WORD_BITS-1:0] near_17;
  logic [WORD_BITS-1:0] far_17;

  // CORNER SWAP
  always_ff @(posedge clock) begin
    corner_00_15 <= bank_words[{carrier_parity, peaking_parity}];
    corner_10_15 <= bank_words[{!carrier_parity, peaking_parity}];
    corner_01_15 <= bank_words[{carrier_parity, !peaking_parity}];
    corner_11_15 <= bank_words[{!carrier_parity, !peaking_parity}];
    carrier_fraction_15 <= carrier_fraction;
    peaking_fraction_15 <= peaking_fraction;
  end

  dpd_delay #(.WIDTH(5), .DEPTH(2)) u_fraction_delay (
    .clock    (clock),
    .data_in  (peaking_fraction_15),
    .data_out (peaking_fraction_17)
  );

  // CARRIER AXIS AND PEAKING AXIS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpd_lerp u_near (
      .clock    (clock),
      .start    (corner_00_15[COEF_BITS * lane +: COEF_BITS]),
      .finish   (corner_10_15[COEF_BITS * lane +: COEF_BITS]),
      .fraction (carrier_fraction_15),
      .result   (near_17[COEF_BITS * lane +: COEF_BITS])
    );

    dpd_lerp u_far (
      .clock    (clock),
      .start    (corner_01_15[COEF_BITS * lane +: COEF_BITS]),
      .finish   (corner_11_15[COEF_BITS * lane +: COEF_BITS]),
      .fraction (carrier_fraction_15),
      .result   (far_17[COEF_BITS * lane +: COEF_BITS])
    );

    dpd_lerp u_peaking (
      .clock    (clock),
      .start    (near_17[COEF_BITS * lane +: COEF_BITS]),
      .finish   (far_17[COEF_BITS * lane +: COEF_BITS]),
      .fraction (peaking_fraction_17),
      .result   (coefficients[COEF_BITS * lane +: COEF_BITS])
    );
  end

  // SLOT
  dpd_delay #(.WIDTH(32), .DEPTH(5)) u_drive_delay (
    .clock    (clock),
    .data_in  (drive),
    .data_out (drive_out)
  );

  dpd_flag_delay #(.WIDTH(2), .DEPTH(5)) u_flags (
    .clock     (clock),
    .reset_n   (reset_n),
    .flags_in  ({frame, valid}),
    .flags_out ({frame_out, valid_out})
  );

endmodule
