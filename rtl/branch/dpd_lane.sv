// Output flops of one DAC lane, a rising and a falling flop for every pin with an XOR between them.
module dpd_lane (
  input  logic        clock,
  input  logic        rise_reset_n,
  input  logic        fall_reset_n,
  input  logic [15:0] rise_data,
  input  logic        rise_frame,
  input  logic [15:0] fall_data,
  input  logic        fall_frame,
  output logic [15:0] dac_data,
  output logic        dac_frame,
  output logic        tx_fclk
);

  // Bit 17 is the forwarded clock, bit 16 the frame and bits 15:0 the data.
  logic [17:0] rise_load;
  logic [17:0] fall_load;
  logic [17:0] rise_state;
  logic [17:0] fall_state;
  logic [17:0] pins;

  // LOADS
  // Each flop loads its new value XOR the other flop, so the pin XOR shows the new value.
  assign rise_load = {!fall_state[17], {rise_frame, rise_data} ^ fall_state[16:0]};
  assign fall_load = {rise_state[17], {fall_frame, fall_data} ^ rise_state[16:0]};

  // FLOPS
  // In reset each flop loads the other, so every pin reads zero, the forwarded clock stops low
  // and the lane starts again from any equal pair. The falling flops take the reset half a cycle
  // after the rising ones, so the sample launched on the last rising edge keeps its Q half.
  // The flops hold no reset value: a four-state simulation starts them from a two-state value.
  always_ff @(posedge clock) begin
    if (!rise_reset_n) begin
      rise_state <= fall_state;
    end else begin
      rise_state <= rise_load;
    end
  end

  always_ff @(negedge clock) begin
    if (!fall_reset_n) begin
      fall_state <= rise_state;
    end else begin
      fall_state <= fall_load;
    end
  end

  // PINS
  assign pins = rise_state ^ fall_state;
  assign dac_data = pins[15:0];
  assign dac_frame = pins[16];
  assign tx_fclk = pins[17];

endmodule
