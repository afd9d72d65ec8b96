// Rounding and saturation of one accumulator to a registered DAC sample, zero unless passed.
module dpd_round (
  input  logic               clock,
  input  logic               pass,
  input  logic signed [29:0] accumulator,
  output logic signed [15:0] result
);

  logic signed [19:0] rounded;

  assign rounded = 20'((accumulator + 30'sd512) >>> 10);

  always_ff @(posedge clock) begin
    if (!pass) begin
      result <= '0;
    end else if (rounded > 20'sd32767) begin
      result <= 16'sd32767;
    end else if (rounded < -20'sd32767) begin
      result <= -16'sd32767;
    end else begin
      result <= rounded[15:0];
    end
  end

endmodule
