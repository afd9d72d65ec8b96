// Linear interpolation between two coefficients by a 5-bit fraction, over two cycles.
module dpd_lerp (
  input  logic        clock,
  input  logic [11:0] start,
  input  logic [11:0] finish,
  input  logic [4:0]  fraction,
  output logic [11:0] result
);

  logic signed [12:0] difference;
  logic signed [17:0] product;
  logic [11:0]        start_held;
  logic [11:0]        step;

  // STEP
  assign difference = $signed({finish[11], finish}) - $signed({start[11], start});

  always_ff @(posedge clock) begin
    product <= difference * $signed({1'b0, fraction});
    start_held <= start;
  end

  // ROUND AND ADD
  // The result lies between start and finish, so 12 bits hold it.
  assign step = 12'((product + 18'sd16) >>> 5);

  always_ff @(posedge clock) begin
    result <= start_held + step;
  end

endmodule
