// Node store of the correlation engine in one 256 x 256 SRAM macro.
module dpd_correlation_memory (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic memory_clock;

  // The macro draws its clock energy on every edge, so it is clocked only in the cycles that
  // access it.
  clock_gate u_gate (
    .clock       (clock),
    .enable      (request),
    .test_enable (scan_enable),
    .gated_clock (memory_clock)
  );

  fakeram7_256x256 u_ram (
    .clk     (memory_clock),
    .ce_in   (request),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
