// West port registers and the transport register for both antennas.
module dpd_input_stage (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] ant0_tdata,
  input  logic        ant0_tvalid,
  output logic        ant0_tready,
  input  logic [31:0] ant1_tdata,
  input  logic        ant1_tvalid,
  output logic        ant1_tready,
  input  logic        frame_sync,
  output logic [31:0] ant0_data,
  output logic        ant0_valid,
  output logic        ant0_frame,
  output logic [31:0] ant1_data,
  output logic        ant1_valid,
  output logic        ant1_frame
);

  localparam logic [15:0] MOST_NEGATIVE = 16'h8000;
  localparam logic [15:0] CLIP_VALUE = 16'h8001;

  logic        load0;
  logic        load1;
  logic [31:0] clipped0;
  logic [31:0] clipped1;
  logic [31:0] port_data0;
  logic [31:0] port_data1;
  logic        port_valid0;
  logic        port_valid1;
  logic        port_frame;

  // CLIP
  always_comb begin
    clipped0[15:0] = (ant0_tdata[15:0] == MOST_NEGATIVE) ? CLIP_VALUE : ant0_tdata[15:0];
    clipped0[31:16] = (ant0_tdata[31:16] == MOST_NEGATIVE) ? CLIP_VALUE : ant0_tdata[31:16];
    clipped1[15:0] = (ant1_tdata[15:0] == MOST_NEGATIVE) ? CLIP_VALUE : ant1_tdata[15:0];
    clipped1[31:16] = (ant1_tdata[31:16] == MOST_NEGATIVE) ? CLIP_VALUE : ant1_tdata[31:16];
  end

  // TREADY is the synchronised core reset itself, so that a sample loads exactly at the edges at
  // which TVALID and TREADY are both high, from the first edge of a reset to the last.
  assign ant0_tready = reset_n;
  assign ant1_tready = reset_n;
  assign load0 = ant0_tvalid & reset_n;
  assign load1 = ant1_tvalid & reset_n;

  // WEST PORT REGISTERS
  // The data loads zero rather than resetting, so an invalid slot carries a zero sample.
  always_ff @(posedge clock) begin
    port_data0 <= load0 ? clipped0 : 32'd0;
    port_data1 <= load1 ? clipped1 : 32'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_valid0 <= 1'b0;
      port_valid1 <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_valid0 <= ant0_tvalid;
      port_valid1 <= ant1_tvalid;
      port_frame <= frame_sync;
    end
  end

  // TRANSPORT REGISTER
  always_ff @(posedge clock) begin
    ant0_data <= port_data0;
    ant1_data <= port_data1;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ant0_valid <= 1'b0;
      ant1_valid <= 1'b0;
      ant0_frame <= 1'b0;
      ant1_frame <= 1'b0;
    end else begin
      ant0_valid <= port_valid0;
      ant1_valid <= port_valid1;
      ant0_frame <= port_frame;
      ant1_frame <= port_frame;
    end
  end

endmodule
