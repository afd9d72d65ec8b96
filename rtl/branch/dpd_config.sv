// Configuration port register, operation decode and the shadow shifts.
module dpd_config
  import dpd_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,
  input  logic                 cfg_valid,
  input  logic [1:0]           cfg_op,
  input  logic [7:0]           cfg_addr,
  input  logic [WORD_BITS-1:0] cfg_data,
  output logic                 table_write,
  output logic [3:0]           table_carrier_node,
  output logic [3:0]           table_peaking_node,
  output logic [WORD_BITS-1:0] table_word,
  output logic                 gain_write,
  output logic [4:0]           gain_entry,
  output logic [15:0]          gain_value,
  output logic [4:0]           gain_shift,
  output logic [4:0]           carrier_shift,
  output logic [4:0]           peaking_shift
);

  logic                 operation_valid;
  logic [1:0]           operation;
  logic [7:0]           address;
  logic [WORD_BITS-1:0] data;
  logic                 shift_write;
  logic                 shift_clock;

  // PORT REGISTER
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clock) begin
    operation <= cfg_op;
    address <= cfg_addr;
    data <= cfg_data;
  end

  // DECODE
  assign table_write = operation_valid && operation == CFG_TABLE;
  assign table_carrier_node = address[7:4];
  assign table_peaking_node = address[3:0];
  assign table_word = data;

  assign gain_write = operation_valid && operation == CFG_GAIN;
  assign gain_entry = address[4:0];
  assign gain_value = data[15:0];

  assign shift_write = operation_valid && operation == CFG_SHIFT;

  // SHADOW SHIFTS
  clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (shift_write),
    .test_enable (scan_enable),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    gain_shift <= data[4:0];
    carrier_shift <= data[12:8];
    peaking_shift <= data[20:16];
  end

endmodule
