// Shaping unit that scales the input by its gain and averages it into the peaking drive.
module dpd_shaping (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [31:0] sample,
  input  logic        valid,
  input  logic        frame,
  input  logic        commit,
  input  logic        gain_write,
  input  logic [4:0]  gain_entry,
  input  logic [15:0] gain_value,
  input  logic [4:0]  gain_shift,
  output logic [31:0] carrier_drive,
  output logic [31:0] peaking_drive,
  output logic [30:0] carrier_power,
  output logic        valid_out,
  output logic        frame_out,
  output logic        commit_out
);

  // Register names end in the cycle of the partition pipeline that loads them.
  logic [2:0]         flags_4;
  logic               commit_4;
  logic [30:0]        power_5;
  logic [31:0]        sample_6;
  logic [4:0]         active_shift;
  logic [30:0]        shifted_power;
  logic [4:0]         lookup_entry;
  logic [15:0]        lookup_gain;
  logic [15:0]        gain_6;
  logic signed [15:0] value_6 [2];
  logic signed [23:0] high_product_7 [2];
  logic signed [23:0] low_product_7 [2];
  logic signed [31:0] product_8 [2];
  logic signed [17:0] rounded_8 [2];
  logic signed [15:0] scaled_8 [2];
  logic signed [15:0] history_1 [2];          // scaled values of the three slots before
  logic signed [15:0] history_2 [2];
  logic signed [15:0] history_3 [2];
  logic signed [17:0] sum_9 [2];
  logic signed [15:0] average_9 [2];

  // SLOT FLAGS
  dpd_flag_delay #(.WIDTH(3), .DEPTH(1)) u_flags_4 (
    .clock     (clock),
    .reset_n   (reset_n),
    .flags_in  ({commit, frame, valid}),
    .flags_out (flags_4)
  );

  dpd_flag_delay #(.WIDTH(3), .DEPTH(5)) u_flags_9 (
    .clock     (clock),
    .reset_n   (reset_n),
    .flags_in  (flags_4),
    .flags_out ({commit_out, frame_out, valid_out})
  );

  assign commit_4 = flags_4[2];

  // SQUARED MAGNITUDE
  dpd_square u_square (
    .clock  (clock),
    .sample (sample),
    .power  (power_5)
  );

  dpd_delay #(.WIDTH(31), .DEPTH(4)) u_power_delay (
    .clock    (clock),
    .data_in  (power_5),
    .data_out (carrier_power)
  );

  dpd_delay #(.WIDTH(32), .DEPTH(3)) u_sample_delay (
    .clock    (clock),
    .data_in  (sample),
    .data_out (sample_6)
  );

  // GAIN LOOKUP
  // The active copies load as the tagged slot enters cycle 5, so its lookup is the first on the new set.
  dpd_gain_table u_gain_table (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .write        (gain_write),
    .write_entry  (gain_entry),
    .write_gain   (gain_value),
    .shadow_shift (gain_shift),
    .copy         (commit_4),
    .active_shift (active_shift),
    .read_entry   (lookup_entry),
    .read_gain    (lookup_gain)
  );

  always_comb begin
    shifted_power = power_5 >> active_shift;
    if (shifted_power > 31'd31) begin
      lookup_entry = 5'd31;
    end else begin
      lookup_entry = shifted_power[4:0];
    end
  end

  always_ff @(posedge clock) begin
    gain_6 <= lookup_gain;
  end

  // SCALING
  // The gain splits into high and low bytes, so each cycle holds a 16 x 8 product.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      value_6[part] = sample_6[16 * part +: 16];
    end
  end

  always_ff @(posedge clock) begin
    for (int part = 0; part < 2; part++) begin
      high_product_7[part] <= value_6[part] * $signed({1'b0, gain_6[15:8]});
      low_product_7[part] <= value_6[part] * $signed({1'b0, gain_6[7:0]});
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      product_8[part] = (32'(high_product_7[part]) <<< 8) + 32'(low_product_7[part]) + 32'sd8192;
      rounded_8[part] = product_8[part][31:14];
    end
  end

  always_ff @(posedge clock) begin
    for (int part = 0; part < 2; part++) begin
      if (rounded_8[part] > 18'sd32767) begin
        scaled_8[part] <= 16'sd32767;
      end else if (rounded_8[part] < -18'sd32767) begin
        scaled_8[part] <= -16'sd32767;
      end else begin
        scaled_8[part] <= rounded_8[part][15:0];
      end
    end
  end

  // FOUR-SAMPLE AVERAGE
  always_ff @(posedge clock) begin
    history_1 <= scaled_8;
    history_2 <= history_1;
    history_3 <= history_2;
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      sum_9[part] = 18'(scaled_8[part]) + 18'(history_1[part]) + 18'(history_2[part]) + 18'(history_3[part]) + 18'sd2;
    end
  end

  always_ff @(posedge clock) begin
    for (int part = 0; part < 2; part++) begin
      average_9[part] <= sum_9[part][17:2];
    end
  end

  assign peaking_drive = {average_9[1], average_9[0]};

  // CARRIER DRIVE
  dpd_delay #(.WIDTH(32), .DEPTH(3)) u_carrier_delay (
    .clock    (clock),
    .data_in  (sample_6),
    .data_out (carrier_drive)
  );

endmodule
