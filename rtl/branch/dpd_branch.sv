// Branch partition that predistorts one amplifier drive from the transport register to the DAC pins.
module dpd_branch
  import dpd_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 peaking,
  input  logic                 in_valid,
  input  logic                 in_frame,
  input  logic [31:0]          in_data,
  input  logic                 cfg_valid,
  input  logic [1:0]           cfg_op,
  input  logic [7:0]           cfg_addr,
  input  logic [24*TAPS-1:0]   cfg_data,
  input  logic                 out_enable,
  output logic                 tap_valid,
  output logic                 tap_frame,
  output logic [31:0]          tap_input,
  output logic [31:0]          tap_peaking,
  output logic [17:0]          tap_index,
  output logic [15:0]          dac_data,
  output logic                 dac_frame,
  output logic                 tx_fclk,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // Signal names end in the cycle of the partition pipeline whose register drives them.
  logic [31:0]                 sample_3;
  logic                        valid_3;
  logic                        frame_3;
  logic                        commit_3;
  logic                        enable;
  logic                        table_write;
  logic [3:0]                  table_carrier_node;
  logic [3:0]                  table_peaking_node;
  logic [WORD_BITS-1:0]        table_word;
  logic                        gain_write;
  logic [4:0]                  gain_entry;
  logic [15:0]                 gain_value;
  logic [4:0]                  gain_shift;
  logic [4:0]                  carrier_shift;
  logic [4:0]                  peaking_shift;
  logic [31:0]                 carrier_drive_9;
  logic [31:0]                 peaking_drive_9;
  logic [30:0]                 carrier_power_9;
  logic                        valid_9;
  logic                        frame_9;
  logic                        commit_9;
  logic [COORD_BITS-1:0]       carrier_coordinate_12;
  logic [COORD_BITS-1:0]       peaking_coordinate_12;
  logic [31:0]                 carrier_drive_12;
  logic [31:0]                 peaking_drive_12;
  logic                        valid_12;
  logic                        frame_12;
  logic                        commit_12;
  logic [3:0][WORD_BITS-1:0]   bank_words_14;
  logic [4:0]                  carrier_fraction_14;
  logic [4:0]                  peaking_fraction_14;
  logic                        carrier_parity_14;
  logic                        peaking_parity_14;
  logic [31:0]                 drive_14;
  logic                        valid_14;
  logic                        frame_14;
  logic [WORD_BITS-1:0]        coefficients_19;
  logic [31:0]                 drive_19;
  logic                        valid_19;
  logic                        frame_19;
  logic [31:0]                 sample_22;
  logic                        frame_22;
  logic                        unused_scan;

  // PARTITION INPUT REGISTER
  // A commit on the configuration port tags the slot that loads here in the same cycle.
  always_ff @(posedge core_clk) begin
    sample_3 <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      frame_3 <= 1'b0;
      commit_3 <= 1'b0;
      enable <= 1'b0;
    end else begin
      valid_3 <= in_valid;
      frame_3 <= in_frame;
      commit_3 <= cfg_valid && cfg_op == CFG_COMMIT;
      enable <= out_enable;
    end
  end

  // CONFIGURATION
  dpd_config u_config (
    .clock              (core_clk),
    .reset_n            (rst_n),
    .scan_enable        (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .table_write        (table_write),
    .table_carrier_node (table_carrier_node),
    .table_peaking_node (table_peaking_node),
    .table_word         (table_word),
    .gain_write         (gain_write),
    .gain_entry         (gain_entry),
    .gain_value         (gain_value),
    .gain_shift         (gain_shift),
    .carrier_shift      (carrier_shift),
    .peaking_shift      (peaking_shift)
  );

  // SHAPING
  dpd_shaping u_shaping (
    .clock         (core_clk),
    .reset_n       (rst_n),
    .scan_enable   (scan_en),
    .sample        (sample_3),
    .valid         (valid_3),
    .frame         (frame_3),
    .commit        (commit_3),
    .gain_write    (gain_write),
    .gain_entry    (gain_entry),
    .gain_value    (gain_value),
    .gain_shift    (gain_shift),
    .carrier_drive (carrier_drive_9),
    .peaking_drive (peaking_drive_9),
    .carrier_power (carrier_power_9),
    .valid_out     (valid_9),
    .frame_out     (frame_9),
    .commit_out    (commit_9)
  );

  // INDEX
  dpd_index u_index (
    .clock              (core_clk),
    .reset_n            (rst_n),
    .scan_enable        (scan_en),
    .carrier_drive      (carrier_drive_9),
    .peaking_drive      (peaking_drive_9),
    .carrier_power      (carrier_power_9),
    .valid              (valid_9),
    .frame              (frame_9),
    .commit             (commit_9),
    .carrier_shift      (carrier_shift),
    .peaking_shift      (peaking_shift),
    .carrier_coordinate (carrier_coordinate_12),
    .peaking_coordinate (peaking_coordinate_12),
    .carrier_drive_out  (carrier_drive_12),
    .peaking_drive_out  (peaking_drive_12),
    .valid_out          (valid_12),
    .frame_out          (frame_12),
    .commit_out         (commit_12)
  );

  // TABLES
  dpd_tables u_tables (
    .clock              (core_clk),
    .reset_n            (rst_n),
    .scan_enable        (scan_en),
    .peaking            (peaking),
    .carrier_coordinate (carrier_coordinate_12),
    .peaking_coordinate (peaking_coordinate_12),
    .carrier_drive      (carrier_drive_12),
    .peaking_drive      (peaking_drive_12),
    .valid              (valid_12),
    .frame              (frame_12),
    .commit             (commit_12),
    .table_write        (table_write),
    .table_carrier_node (table_carrier_node),
    .table_peaking_node (table_peaking_node),
    .table_word         (table_word),
    .tap_valid          (tap_valid),
    .tap_frame          (tap_frame),
    .tap_input          (tap_input),
    .tap_peaking        (tap_peaking),
    .tap_index          (tap_index),
    .bank_words         (bank_words_14),
    .carrier_fraction   (carrier_fraction_14),
    .peaking_fraction   (peaking_fraction_14),
    .carrier_parity     (carrier_parity_14),
    .peaking_parity     (peaking_parity_14),
    .drive              (drive_14),
    .valid_out          (valid_14),
    .frame_out          (frame_14)
  );

  // INTERPOLATION
  dpd_interpolation u_interpolation (
    .clock            (core_clk),
    .reset_n          (rst_n),
    .bank_words       (bank_words_14),
    .carrier_fraction (carrier_fraction_14),
    .peaking_fraction (peaking_fraction_14),
    .carrier_parity   (carrier_parity_14),
    .peaking_parity   (peaking_parity_14),
    .drive            (drive_14),
    .valid            (valid_14),
    .frame            (frame_14),
    .coefficients     (coefficients_19),
    .drive_out        (drive_19),
    .valid_out        (valid_19),
    .frame_out        (frame_19)
  );

  // TAPS
  dpd_tap u_tap (
    .clock        (core_clk),
    .reset_n      (rst_n),
    .coefficients (coefficients_19),
    .drive        (drive_19),
    .valid        (valid_19),
    .frame        (frame_19),
    .enable       (enable),
    .sample       (sample_22),
    .frame_out    (frame_22)
  );

  // LINK
  dpd_link u_link (
    .clock     (core_clk),
    .reset_n   (rst_n),
    .sample    (sample_22),
    .frame     (frame_22),
    .dac_data  (dac_data),
    .dac_frame (dac_frame),
    .tx_fclk   (tx_fclk)
  );

  // SCAN
  // The chains are stitched after placement, so the ports only stand here.
  assign scan_out = 2'b00;
  assign unused_scan = ^scan_in;

endmodule
