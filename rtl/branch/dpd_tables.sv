// Coefficient tables in two pages of four parity banks, with their addressing and the tap export.
module dpd_tables
  import dpd_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_enable,
  input  logic                       peaking,
  input  logic [COORD_BITS-1:0]      carrier_coordinate,
  input  logic [COORD_BITS-1:0]      peaking_coordinate,
  input  logic [31:0]                carrier_drive,
  input  logic [31:0]                peaking_drive,
  input  logic                       valid,
  input  logic                       frame,
  input  logic                       commit,
  input  logic                       table_write,
  input  logic [3:0]                 table_carrier_node,
  input  logic [3:0]                 table_peaking_node,
  input  logic [WORD_BITS-1:0]       table_word,
  output logic                       tap_valid,
  output logic                       tap_frame,
  output logic [31:0]                tap_input,
  output logic [31:0]                tap_peaking,
  output logic [17:0]                tap_index,
  output logic [3:0][WORD_BITS-1:0]  bank_words,
  output logic [4:0]                 carrier_fraction,
  output logic [4:0]                 peaking_fraction,
  output logic                       carrier_parity,
  output logic                       peaking_parity,
  output logic [31:0]                drive,
  output logic                       valid_out,
  output logic                       frame_out
);

  // Register names end in the cycle of the partition pipeline that loads them.
  logic                 page;
  logic                 read_page;
  logic [3:0]           carrier_cell;
  logic [3:0]           peaking_cell;
  logic [2:0]           carrier_row [2];
  logic [2:0]           peaking_column [2];
  logic [6:0]           read_address_13 [4];
  logic [11:0]          corner_13;
  logic [3:0]           write_enable;
  logic [6:0]           write_address;
  logic [WORD_BITS-1:0] write_word;

  // PAGE
  // The tagged slot flips the page on its way into cycle 13 and already reads the new one.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      page <= 1'b0;
    end else if (commit) begin
      page <= !page;
    end
  end

  assign read_page = page ^ commit;

  // READ ADDRESSES
  // Bank (a & 1, b & 1) holds node (a, b). A bank of even parity holds node i + 1 when i is odd.
  assign carrier_cell = carrier_coordinate[8:5];
  assign peaking_cell = peaking_coordinate[8:5];

  assign carrier_row[0] = carrier_cell[3:1] + 3'(carrier_cell[0]);
  assign carrier_row[1] = carrier_cell[3:1];
  assign peaking_column[0] = peaking_cell[3:1] + 3'(peaking_cell[0]);
  assign peaking_column[1] = peaking_cell[3:1];

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_address_13[bank] <= {read_page, carrier_row[bank / 2], peaking_column[bank % 2]};
    end
    corner_13 <= {peaking_cell[0], carrier_cell[0], peaking_coordinate[4:0], carrier_coordinate[4:0]};
  end

  // TAP EXPORT
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
      tap_frame <= 1'b0;
    end else begin
      tap_valid <= valid;
      tap_frame <= frame;
    end
  end

  always_ff @(posedge clock) begin
    tap_input <= carrier_drive;
    tap_peaking <= peaking_drive;
    tap_index <= {peaking_coordinate, carrier_coordinate};
  end

  // WRITE PORT
  // Writes always go to the page that is not being read.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_enable <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[bank] <= table_write && {table_carrier_node[0], table_peaking_node[0]} == 2'(bank);
      end
    end
  end

  always_ff @(posedge clock) begin
    write_address <= {!page, table_carrier_node[3:1], table_peaking_node[3:1]};
    write_word <= table_word;
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dpd_table_bank u_bank (
      .clock         (clock),
      .scan_enable   (scan_enable),
      .read_address  (read_address_13[bank]),
      .read_word     (bank_words[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_word    (write_word)
    );
  end

  // CYCLE 14
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_out <= 1'b0;
      frame_out <= 1'b0;
    end else begin
      valid_out <= tap_valid;
      frame_out <= tap_frame;
    end
  end

  always_ff @(posedge clock) begin
    {peaking_parity, carrier_parity, peaking_fraction, carrier_fraction} <= corner_13;
    drive <= peaking ? tap_peaking : tap_input;
  end

endmodule
