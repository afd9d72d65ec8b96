// Reset synchroniser: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode hands the reset to the tester, because the flops above are not on a chain. Each
  // leg of the selection is kept as a net of its own, so that synthesis adds no consensus term
  // of the raw reset and the synchronised one, which holding scan_mode low would not block.
  (* keep *) logic bypass_n;
  (* keep *) logic synchronised_n;

  assign bypass_n = scan_mode & reset_in_n;
  assign synchronised_n = !scan_mode & second_stage;
  assign reset_out_n = bypass_n | synchronised_n;

endmodule
