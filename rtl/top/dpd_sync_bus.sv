// Two-flop synchroniser for a bus whose value changes one bit at a time.
module dpd_sync_bus #(
  parameter int WIDTH = 5
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_bit u_sync (
      .clock    (clock),
      .data_in  (data_in[bit_index]),
      .data_out (data_out[bit_index])
    );
  end

endmodule
