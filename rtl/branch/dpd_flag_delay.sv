// Chain of reset registers that delays slot flags by a number of cycles.
module dpd_flag_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] flags_in,
  output logic [WIDTH-1:0] flags_out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        stages[index] <= '0;
      end
    end else begin
      stages[0] <= flags_in;
      for (int index = 1; index < DEPTH; index++) begin
        stages[index] <= stages[index - 1];
      end
    end
  end

  assign flags_out = stages[DEPTH - 1];

endmodule
