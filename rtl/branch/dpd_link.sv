// Link unit that launches I on the rising edge and Q on the falling edge of the forwarded clock.
module dpd_link (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] sample,
  input  logic        frame,
  output logic [15:0] dac_data,
  output logic        dac_frame,
  output logic        tx_fclk
);

  logic        lane_reset_n;
  logic        lane_fall_reset_n;
  logic [15:0] held_q;
  logic        held_frame;

  // LOCAL RESET
  // The lane's rising flops take the reset one rising edge after it changes, and its falling
  // flops one rising edge later still, so that they see it on the falling edge after the rising
  // flops did. Both copies are retimed here beside the lane.
  always_ff @(posedge clock) begin
    lane_reset_n <= reset_n;
    lane_fall_reset_n <= lane_reset_n;
  end

  // FALLING-EDGE SAMPLE
  // Q and the frame are held on the rising edge that launches I, because the next sample replaces them.
  always_ff @(posedge clock) begin
    held_q <= sample[31:16];
  end

  // The frame is held under the lane's own reset, so the last sample keeps it in both halves.
  always_ff @(posedge clock) begin
    if (!lane_reset_n) begin
      held_frame <= 1'b0;
    end else begin
      held_frame <= frame;
    end
  end

  // LANE
  dpd_lane u_lane (
    .clock        (clock),
    .rise_reset_n (lane_reset_n),
    .fall_reset_n (lane_fall_reset_n),
    .rise_data    (sample[15:0]),
    .rise_frame   (frame),
    .fall_data    (held_q),
    .fall_frame   (held_frame),
    .dac_data     (dac_data),
    .dac_frame    (dac_frame),
    .tx_fclk      (tx_fclk)
  );

endmodule
