`timescale 1ns/1ps

module obs_driver (
  output logic        fb_clk,
  output logic [15:0] obs_data,
  output logic        obs_valid
);

  real period_ns;
  real jitter_ns;
  bit running;
  logic [32:0] samples[$];      // {valid, Q, I}

  function automatic void push(logic [32:0] sample);
    if (samples.size() < 8192) samples.push_back(sample);
  endfunction

  function automatic void flush();
    samples.delete();
  endfunction

  function automatic real jitter();
    if (jitter_ns == 0.0) return 0.0;
    return jitter_ns * ((real'($urandom_range(2000)) / 1000.0) - 1.0);
  endfunction

  // EDGES
  // Every edge is placed from an ideal time, so jitter never accumulates into the frequency.
  initial begin
    real ideal;
    real rise;
    real fall;
    real last_fall;
    logic [32:0] sample;
    fb_clk = 1'b0;
    obs_data = '0;
    obs_valid = 1'b0;
    period_ns = 1.0;
    jitter_ns = 0.0;
    running = 0;
    ideal = 0.0;
    last_fall = 0.0;
    forever begin
      if (!running) begin
        fb_clk = 1'b0;
        obs_valid = 1'b0;
        @(posedge running);
        last_fall = $realtime;
        ideal = last_fall + period_ns / 2.0;
      end
      sample = (samples.size() != 0) ? samples.pop_front() : '0;
      rise = ideal + jitter();
      fall = ideal + period_ns / 2.0 + jitter();
      #(((last_fall + rise) / 2.0) - $realtime);
      obs_data = sample[15:0];
      obs_valid = sample[32];
      #(rise - $realtime);
      fb_clk = 1'b1;
      #(((rise + fall) / 2.0) - $realtime);
      obs_data = sample[31:16];
      #(fall - $realtime);
      fb_clk = 1'b0;
      last_fall = fall;
      ideal = ideal + period_ns;
    end
  end

endmodule
