// Capture unit: 1,024 consecutive slots of one antenna with the matching feedback.
module dpd_capture (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         tap0_valid,
  input  logic         tap0_frame,
  input  logic [31:0]  tap0_input,
  input  logic [31:0]  tap0_peaking,
  input  logic [17:0]  tap0_index,
  input  logic         tap1_valid,
  input  logic         tap1_frame,
  input  logic [31:0]  tap1_input,
  input  logic [31:0]  tap1_peaking,
  input  logic [17:0]  tap1_index,
  input  logic [31:0]  feedback0_data,
  input  logic         feedback0_valid,
  input  logic [4:0]   feedback0_fill,
  input  logic [3:0]   feedback0_jump,
  input  logic [31:0]  feedback1_data,
  input  logic         feedback1_valid,
  input  logic [4:0]   feedback1_fill,
  input  logic [3:0]   feedback1_jump,
  input  logic         antenna,
  input  logic         at_frame,
  input  logic         start,
  input  logic         correlator_request,
  input  logic [9:0]   correlator_address,
  input  logic         host_request,
  input  logic [9:0]   host_address,
  output logic [127:0] read_data,
  output logic         armed,
  output logic         capturing,
  output logic         done
);

  logic [125:0] slot0;
  logic [125:0] slot1;
  logic         selected_antenna;
  logic [125:0] slot_word;
  logic         slot_frame;
  logic         store;
  logic [9:0]   slot_count;
  logic         port_request;
  logic         port_write;
  logic [9:0]   port_address;
  logic [127:0] port_data;
  logic [127:0] memory_data;

  // EXPORT REGISTERS
  // Word layout: frame, feedback valid, input valid, fill, jump count, coordinates, feedback, peaking, input.
  always_ff @(posedge clock) begin
    slot0 <= {tap0_frame, feedback0_valid, tap0_valid, feedback0_fill, feedback0_jump,
              tap0_index, feedback0_data, tap0_peaking, tap0_input};
    slot1 <= {tap1_frame, feedback1_valid, tap1_valid, feedback1_fill, feedback1_jump,
              tap1_index, feedback1_data, tap1_peaking, tap1_input};
  end

  // ANTENNA SELECT
  // The select follows CAP_CTRL only while idle, so the pipeline has switched before a start.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      selected_antenna <= 1'b0;
    end else if (!armed && !capturing) begin
      selected_antenna <= antenna;
    end
  end

  always_ff @(posedge clock) begin
    slot_word <= selected_antenna ? slot1 : slot0;
  end

  assign slot_frame = slot_word[125];

  // CAPTURE CONTROL
  assign store = capturing || (armed && slot_frame);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      done <= 1'b0;
      slot_count <= 10'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        armed <= at_frame;
        capturing <= !at_frame;
        slot_count <= 10'd0;
      end else if (store) begin
        armed <= 1'b0;
        slot_count <= slot_count + 10'd1;
        if (slot_count == 10'd1023) begin
          capturing <= 1'b0;
          done <= 1'b1;
        end else begin
          capturing <= 1'b1;
        end
      end
    end
  end

  // MEMORY PORT
  // Capture writes, correlation reads and host reads never overlap, because they share one busy state.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_request <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_request <= store || correlator_request || host_request;
      port_write <= store;
    end
  end

  always_ff @(posedge clock) begin
    if (store) begin
      port_address <= slot_count;
    end else if (correlator_request) begin
      port_address <= correlator_address;
    end else begin
      port_address <= host_address;
    end
  end

  always_ff @(posedge clock) begin
    if (store) begin
      port_data <= {2'b00, slot_word};
    end
  end

  dpd_capture_memory u_memory (
    .clock       (clock),
    .scan_enable (scan_enable),
    .request    (port_request),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (memory_data)
  );

  // READ REGISTER
  always_ff @(posedge clock) begin
    read_data <= memory_data;
  end

endmodule
