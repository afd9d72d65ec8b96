// Capture store of 1,024 words of 128 bits in four SRAM macros stacked in depth.
module dpd_capture_memory (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         request,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [3:0]   bank_clocks;
  logic [127:0] bank_data [4];
  logic [1:0]   read_bank;

  // MACROS
  // A macro draws its clock energy on every edge, selected or not, so each one is clocked
  // only in the cycles that select it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    clock_gate u_gate (
      .clock       (clock),
      .enable      (request && address[9:8] == 2'(bank)),
      .test_enable (scan_enable),
      .gated_clock (bank_clocks[bank])
    );

    fakeram_256x128 u_ram (
      .clk     (bank_clocks[bank]),
      .ce_in   (request && address[9:8] == 2'(bank)),
      .we_in   (write),
      .addr_in (address[7:0]),
      .wd_in   (write_data),
      .rd_out  (bank_data[bank])
    );
  end

  // READ SELECT
  always_ff @(posedge clock) begin
    if (request) begin
      read_bank <= address[9:8];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
