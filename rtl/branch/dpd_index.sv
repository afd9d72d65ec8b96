// Index unit that turns the drive powers into grid coordinates.
module dpd_index
  import dpd_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic [31:0]           carrier_drive,
  input  logic [31:0]           peaking_drive,
  input  logic [30:0]           carrier_power,
  input  logic                  valid,
  input  logic                  frame,
  input  logic                  commit,
  input  logic [4:0]            carrier_shift,
  input  logic [4:0]            peaking_shift,
  output logic [COORD_BITS-1:0] carrier_coordinate,
  output logic [COORD_BITS-1:0] peaking_coordinate,
  output logic [31:0]           carrier_drive_out,
  output logic [31:0]           peaking_drive_out,
  output logic                  valid_out,
  output logic                  frame_out,
  output logic                  commit_out
);

  // Register names end in the cycle of the partition pipeline that loads them.
  logic [2:0]  flags_10;
  logic        commit_10;
  logic [30:0] carrier_power_11;
  logic [30:0] peaking_power_11;
  logic        shift_clock;
  logic [4:0]  active_carrier_shift;
  logic [4:0]  active_peaking_shift;
  logic [30:0] carrier_shifted;
  logic [30:0] peaking_shifted;

  // SLOT FLAGS
  dpd_flag_delay #(.WIDTH(3), .DEPTH(1)) u_flags_10 (
    .clock     (clock),
    .reset_n   (reset_n),
    .flags_in  ({commit, frame, valid}),
    .flags_out (flags_10)
  );

  dpd_flag_delay #(.WIDTH(3), .DEPTH(2)) u_flags_12 (
    .clock     (clock),
    .reset_n   (reset_n),
    .flags_in  (flags_10),
    .flags_out ({commit_out, frame_out, valid_out})
  );

  assign commit_10 = flags_10[2];

  // DRIVES
  dpd_delay #(.WIDTH(64), .DEPTH(3)) u_drive_delay (
    .clock    (clock),
    .data_in  ({peaking_drive, carrier_drive}),
    .data_out ({peaking_drive_out, carrier_drive_out})
  );

  // POWERS
  // The carrier power is the delayed input power, since the carrier drive is the delayed input.
  dpd_square u_square (
    .clock  (clock),
    .sample (peaking_drive),
    .power  (peaking_power_11)
  );

  dpd_delay #(.WIDTH(31), .DEPTH(2)) u_power_delay (
    .clock    (clock),
    .data_in  (carrier_power),
    .data_out (carrier_power_11)
  );

  // ACTIVE SHIFTS
  // They load as the tagged slot enters cycle 11, so its coordinates are the first on the new shifts.
  clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (commit_10),
    .test_enable (scan_enable),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    active_carrier_shift <= carrier_shift;
    active_peaking_shift <= peaking_shift;
  end

  // COORDINATES
  assign carrier_shifted = carrier_power_11 >> active_carrier_shift;
  assign peaking_shifted = peaking_power_11 >> active_peaking_shift;

  always_ff @(posedge clock) begin
    if (carrier_shifted > 31'(COORD_MAX)) begin
      carrier_coordinate <= COORD_BITS'(COORD_MAX);
    end else begin
      carrier_coordinate <= carrier_shifted[COORD_BITS-1:0];
    end

    if (peaking_shifted > 31'(COORD_MAX)) begin
      peaking_coordinate <= COORD_BITS'(COORD_MAX);
    end else begin
      peaking_coordinate <= peaking_shifted[COORD_BITS-1:0];
    end
  end

endmodule
