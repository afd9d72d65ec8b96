// Chain of plain registers that delays a datapath word by a number of cycles.
module dpd_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clock) begin
    stages[0] <= data_in;
    for (int index = 1; index < DEPTH; index++) begin
      stages[index] <= stages[index - 1];
    end
  end

  assign data_out = stages[DEPTH - 1];

endmodule
