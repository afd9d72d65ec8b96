// Two-flop synchroniser for one level signal.
module sync_bit (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
