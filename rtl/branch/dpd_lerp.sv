// Linear interpolation between two coefficients by a 5-bit fraction, over two cycles.
module dpd_lerp (
  input  logic        clock,
  input  logic [11:0] start,
  input  logic [11:0] finish,
  input  logic [4:0]  fraction,
  output logic [11:0] result
);

  logic signed [17:0] finish_wide;
  logic signed [17:0] start_wide;
  logic signed [17:0] weight;
  logic signed [17:0] product;
  logic [11:0]        start_held;
  logic [11:0]        step;

  // STEP
  // The step is taken as a difference of two products, so that the stage has one carry chain
  // after a single partial-product tree instead of a subtraction ahead of the multiplier.
  assign finish_wide = 18'(signed'(finish));
  assign start_wide = 18'(signed'(start));
  assign weight = 18'(signed'({1'b0, fraction}));

  always_ff @(posedge clock) begin
    product <= finish_wide * weight - start_wide * weight;
    start_held <= start;
  end

  // ROUND AND ADD
  // The result lies between start and finish, so 12 bits hold it.
  assign step = 12'((product + 18'sd16) >>> 5);

  always_ff @(posedge clock) begin
    result <= start_held + step;
  end

endmodule
