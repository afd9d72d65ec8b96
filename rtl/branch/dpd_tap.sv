// Tap unit that multiplies each delayed drive by its coefficient and rounds the sum to a DAC sample.
module dpd_tap
  import dpd_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [WORD_BITS-1:0] coefficients,
  input  logic [31:0]          drive,
  input  logic                 valid,
  input  logic                 frame,
  input  logic                 enable,
  output logic [31:0]          sample,
  output logic                 frame_out
);

  // Register names end in the cycle of the partition pipeline that loads them.
  // Drive m is that of the slot m cycles earlier, and byte halves are split as in the squares.
  logic [31:0]        drives [TAPS];
  logic signed [20:0] high_i_20 [TAPS];
  logic signed [20:0] low_i_20 [TAPS];
  logic signed [20:0] high_q_20 [TAPS];
  logic signed [20:0] low_q_20 [TAPS];
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic signed [29:0] accumulator_i_21;
  logic signed [29:0] accumulator_q_21;
  logic [1:0]         flags_21;
  logic               pass_21;
  logic signed [15:0] output_i_22;
  logic signed [15:0] output_q_22;

  // DRIVE HISTORY
  assign drives[0] = drive;

  for (genvar tap = 1; tap < TAPS; tap++) begin : g_history
    always_ff @(posedge clock) begin
      drives[tap] <= drives[tap - 1];
    end
  end

  // PARTIAL PRODUCTS
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [11:0] coefficient_i;
    logic signed [11:0] coefficient_q;
    logic signed [8:0]  drive_i_high;
    logic signed [8:0]  drive_q_high;
    logic signed [8:0]  drive_i_low;
    logic signed [8:0]  drive_q_low;

    assign coefficient_i = coefficients[2 * COEF_BITS * tap +: COEF_BITS];
    assign coefficient_q = coefficients[2 * COEF_BITS * tap + COEF_BITS +: COEF_BITS];
    assign drive_i_high = 9'($signed(drives[tap][15:8]));
    assign drive_i_low = $signed({1'b0, drives[tap][7:0]});
    assign drive_q_high = 9'($signed(drives[tap][31:24]));
    assign drive_q_low = $signed({1'b0, drives[tap][23:16]});

    always_ff @(posedge clock) begin
      high_i_20[tap] <= coefficient_i * drive_i_high - coefficient_q * drive_q_high;
      low_i_20[tap] <= coefficient_i * drive_i_low - coefficient_q * drive_q_low;
      high_q_20[tap] <= coefficient_i * drive_q_high + coefficient_q * drive_i_high;
      low_q_20[tap] <= coefficient_i * drive_q_low + coefficient_q * drive_i_low;
    end
  end

  // SUM
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_i = sum_i + (30'(high_i_20[tap]) <<< 8) + 30'(low_i_20[tap]);
      sum_q = sum_q + (30'(high_q_20[tap]) <<< 8) + 30'(low_q_20[tap]);
    end
  end

  always_ff @(posedge clock) begin
    accumulator_i_21 <= sum_i;
    accumulator_q_21 <= sum_q;
  end

  dpd_flag_delay #(.WIDTH(2), .DEPTH(2)) u_flags (
    .clock     (clock),
    .reset_n   (reset_n),
    .flags_in  ({frame, valid}),
    .flags_out (flags_21)
  );

  // ROUND, SATURATE AND GATE
  // An invalid slot or a disabled lane sends zero.
  assign pass_21 = flags_21[0] && enable;

  dpd_round u_round_i (
    .clock       (clock),
    .pass        (pass_21),
    .accumulator (accumulator_i_21),
    .result      (output_i_22)
  );

  dpd_round u_round_q (
    .clock       (clock),
    .pass        (pass_21),
    .accumulator (accumulator_q_21),
    .result      (output_q_22)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_out <= 1'b0;
    end else begin
      frame_out <= flags_21[1] && enable;
    end
  end

  assign sample = {output_q_22, output_i_22};

endmodule
