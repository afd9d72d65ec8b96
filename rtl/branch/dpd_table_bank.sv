// One parity bank of the coefficient tables, in as many register file macros as the word needs.
module dpd_table_bank
  import dpd_pkg::*;
(
  input  logic                 clock,
  input  logic                 scan_enable,
  input  logic [6:0]           read_address,
  output logic [WORD_BITS-1:0] read_word,
  input  logic                 write_enable,
  input  logic [6:0]           write_address,
  input  logic [WORD_BITS-1:0] write_word
);

  localparam int MACROS = (WORD_BITS + 63) / 64;
  localparam int PADDED_BITS = 64 * MACROS;

  logic [MACROS-1:0]      write_clocks;
  logic [PADDED_BITS-1:0] padded_write;
  logic [PADDED_BITS-1:0] padded_read;
  logic                   unused_read;

  // Bits above the word are written as zero and never read.
  assign padded_write = PADDED_BITS'(write_word);

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    // The macro draws its clock energy on every write clock edge, enabled or not, and the
    // tables are written only from the configuration port, so the write clock is gated.
    clock_gate u_write_gate (
      .clock       (clock),
      .enable      (write_enable),
      .test_enable (scan_enable),
      .gated_clock (write_clocks[macro])
    );

    fakeregfile_128x64 u_macro (
      .rclk      (clock),
      .ren_in    (1'b1),
      .raddr_in  (read_address),
      .rdata_out (padded_read[64 * macro +: 64]),
      .wclk      (write_clocks[macro]),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (padded_write[64 * macro +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

  assign read_word = padded_read[WORD_BITS-1:0];
  assign unused_read = ^padded_read[PADDED_BITS-1:WORD_BITS];

endmodule
