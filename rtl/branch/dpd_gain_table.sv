// Shadow and active copies of the gain table and gain shift.
module dpd_gain_table (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        write,
  input  logic [4:0]  write_entry,
  input  logic [15:0] write_gain,
  input  logic [4:0]  shadow_shift,
  input  logic        copy,
  output logic [4:0]  active_shift,
  input  logic [4:0]  read_entry,
  output logic [15:0] read_gain
);

  logic [15:0] shadow [32];
  logic [15:0] active [32];
  logic [31:0] entry_clocks;
  logic        active_clock;

  // SHADOW TABLE
  // Every entry has its own clock gate, so the 512 flops need no load multiplexers.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (write && write_entry == 5'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clocks[entry])
    );

    logic [15:0] stored;

    always_ff @(posedge entry_clocks[entry]) begin
      stored <= write_gain;
    end

    assign shadow[entry] = stored;
  end

  // ACTIVE TABLE
  clock_gate u_active_gate (
    .clock       (clock),
    .enable      (copy),
    .test_enable (scan_enable),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active <= shadow;
    active_shift <= shadow_shift;
  end

  // LOOKUP
  assign read_gain = active[read_entry];

endmodule
