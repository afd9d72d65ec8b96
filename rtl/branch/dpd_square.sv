// Squared magnitude of a complex sample over two cycles.
module dpd_square (
  input  logic        clock,
  input  logic [31:0] sample,
  output logic [30:0] power
);

  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic        [7:0]  low_i;
  logic        [7:0]  low_q;
  logic        [15:0] high_sum;
  logic signed [17:0] cross_sum;
  logic        [16:0] low_sum;

  // PARTIAL PRODUCTS
  // Each part splits as 256 * high + low, with a signed high byte and an unsigned low byte.
  assign high_i = sample[15:8];
  assign low_i = sample[7:0];
  assign high_q = sample[31:24];
  assign low_q = sample[23:16];

  always_ff @(posedge clock) begin
    high_sum <= 16'(high_i * high_i) + 16'(high_q * high_q);
    cross_sum <= 18'(high_i * $signed({1'b0, low_i})) + 18'(high_q * $signed({1'b0, low_q}));
    low_sum <= 17'(low_i * low_i) + 17'(low_q * low_q);
  end

  // FINAL SUM
  always_ff @(posedge clock) begin
    power <= 31'(({15'd0, high_sum} << 16) + 31'(cross_sum <<< 9) + {14'd0, low_sum});
  end

endmodule
