// Observation link capture and the write side of the receiver FIFO.
module dpd_obs_writer (
  input  logic          clock,
  input  logic          reset_n,
  input  logic [15:0]   obs_data,
  input  logic          obs_valid,
  output logic [4:0]    write_gray,
  output logic          running,
  output logic [511:0]  entry_data,
  output logic [15:0]   entry_valid
);

  logic [15:0] rise_data;
  logic        rise_valid;
  logic [15:0] fall_data;
  logic        fall_valid;
  logic [31:0] sample_data;
  logic        sample_valid;
  logic [4:0]  write_pointer;
  logic [4:0]  write_next;

  // DDR CAPTURE
  always_ff @(negedge clock) begin
    fall_data <= obs_data;
    fall_valid <= obs_valid;
  end

  always_ff @(posedge clock) begin
    rise_data <= obs_data;
    rise_valid <= obs_valid;
  end

  // SAMPLE REGISTER
  // The Q half comes from the falling edge that follows the rising edge of its I half.
  always_ff @(posedge clock) begin
    sample_data <= {fall_data, rise_data};
    sample_valid <= rise_valid & fall_valid;
  end

  // WRITE POINTER
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      if (running) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  // ENTRIES
  // The valid flags clear in reset, so that entries left from before it never read as valid.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (running && write_pointer[3:0] == 4'(entry)) begin
        entry_data[entry*32 +: 32] <= sample_data;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!reset_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (running && write_pointer[3:0] == 4'(entry)) begin
        entry_valid[entry] <= sample_valid;
      end
    end
  end

endmodule
