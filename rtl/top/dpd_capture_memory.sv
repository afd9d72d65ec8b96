// Capture store of 1,024 words of 128 bits in four SRAM macros stacked in depth.
module dpd_capture_memory (
  input  logic         clock,
  input  logic         request,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] bank_data [4];
  logic [1:0]   read_bank;

  // MACROS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeram_256x128 u_ram (
      .clk     (clock),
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
