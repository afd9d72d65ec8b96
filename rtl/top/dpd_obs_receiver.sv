// Observation receiver: DDR capture on its own clock and a FIFO into the core clock.
module dpd_obs_receiver (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        raw_reset_n,
  input  logic        scan_mode,
  input  logic        soft_reset,
  input  logic        fb_clock,
  input  logic [15:0] obs_data,
  input  logic        obs_valid,
  output logic [31:0] sample_data,
  output logic        sample_valid,
  output logic [4:0]  sample_fill,
  output logic [3:0]  sample_jump,
  output logic        slip,
  output logic [15:0] slip_count,
  output logic        running
);

  logic         fb_power_reset_n;
  logic         soft_reset_fb;
  logic         fb_reset_n;
  logic [4:0]   write_gray;
  logic [4:0]   write_gray_core;
  logic         writer_running;
  logic [511:0] entry_data;
  logic [15:0]  entry_valid;

  // FEEDBACK CLOCK RESET
  // The soft reset bit is a core flop, so it enters through a synchroniser and acts as a synchronous reset.
  reset_sync u_reset_sync (
    .clock       (fb_clock),
    .reset_in_n  (raw_reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fb_power_reset_n)
  );

  sync_bit u_soft_reset_sync (
    .clock    (fb_clock),
    .data_in  (soft_reset),
    .data_out (soft_reset_fb)
  );

  assign fb_reset_n = fb_power_reset_n & (scan_mode | !soft_reset_fb);

  // WRITER
  dpd_obs_writer u_writer (
    .clock       (fb_clock),
    .reset_n     (fb_reset_n),
    .obs_data    (obs_data),
    .obs_valid   (obs_valid),
    .write_gray  (write_gray),
    .running     (writer_running),
    .entry_data  (entry_data),
    .entry_valid (entry_valid)
  );

  // CROSSING
  dpd_sync_bus #(
    .WIDTH (5)
  ) u_pointer_sync (
    .clock    (core_clock),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  sync_bit u_running_sync (
    .clock    (core_clock),
    .data_in  (writer_running),
    .data_out (running)
  );

  // READER
  dpd_obs_reader u_reader (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .hold         (soft_reset),
    .write_gray   (write_gray_core),
    .running      (running),
    .entry_data   (entry_data),
    .entry_valid  (entry_valid),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_fill  (sample_fill),
    .sample_jump  (sample_jump),
    .slip         (slip),
    .slip_count   (slip_count)
  );

endmodule
