// Read side of the receiver FIFO, with re-centring and slip count.
module dpd_obs_reader (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         hold,
  input  logic [4:0]   write_gray,
  input  logic         running,
  input  logic [511:0] entry_data,
  input  logic [15:0]  entry_valid,
  output logic [31:0]  sample_data,
  output logic         sample_valid,
  output logic [4:0]   sample_fill,
  output logic [3:0]   sample_jump,
  output logic         slip,
  output logic [15:0]  slip_count
);

  // The fill counts the entries written up to three cycles before (two synchroniser flops and
  // the decode register), and the read register takes the entry a cycle after its index is
  // chosen, so up to 5 more entries than the fill counts can have been written by then. From a
  // fill of 12 on, the last of them could overwrite the entry being read; the band ends at 10, so
  // that a synchroniser one cycle slower still leaves the entry whole. The specification gives
  // band and centre.
  localparam logic [4:0] FILL_LOW = 5'd3;
  localparam logic [4:0] FILL_HIGH = 5'd10;
  localparam logic [4:0] FILL_CENTRE = 5'd6;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] fill;
  logic       fill_in_range;
  logic [4:0] centre_pointer;
  logic [3:0] jump;
  logic       waiting;
  logic       saw_stopped;
  logic [3:0] jump_count;
  logic [3:0] read_index;
  logic       read_enable;
  logic [4:0] read_fill;

  // WRITE POINTER
  // The Gray value is decoded in its own stage, so the pointer loop below starts from a flop.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
    end else begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        write_pointer[bit_index] <= ^(write_gray >> bit_index);
      end
    end
  end

  // FILL AND RE-CENTRING
  assign fill = write_pointer - read_pointer;
  assign fill_in_range = (fill >= FILL_LOW) && (fill <= FILL_HIGH);
  assign centre_pointer = write_pointer - FILL_CENTRE;
  assign jump = centre_pointer[3:0] - read_pointer[3:0];

  // READER
  // After a reset or a hold the writer must be seen stopped once, so a stale running flag never
  // starts the reader early. The writer's flops reset only on fb_clk edges, so without that
  // clock its flag is undefined.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pointer <= 5'd0;
      waiting <= 1'b1;
      saw_stopped <= 1'b0;
      jump_count <= 4'd0;
      slip_count <= 16'd0;
      slip <= 1'b0;
      read_index <= 4'd0;
      read_enable <= 1'b0;
      read_fill <= 5'd0;
    end else begin
      slip <= 1'b0;
      read_enable <= 1'b0;
      read_fill <= 5'd0;
      if (hold) begin
        read_pointer <= 5'd0;
        waiting <= 1'b1;
        saw_stopped <= !running;
      end else if (waiting) begin
        if (running && saw_stopped) begin
          read_index <= centre_pointer[3:0];
          read_pointer <= centre_pointer + 5'd1;
          jump_count <= jump_count + jump;
          read_fill <= FILL_CENTRE;
          waiting <= 1'b0;
        end else if (!running) begin
          saw_stopped <= 1'b1;
        end
      end else if (!running) begin
        waiting <= 1'b1;
        saw_stopped <= 1'b1;
      end else if (fill_in_range) begin
        read_index <= read_pointer[3:0];
        read_pointer <= read_pointer + 5'd1;
        read_enable <= 1'b1;
        read_fill <= fill;
      end else begin
        read_index <= centre_pointer[3:0];
        read_pointer <= centre_pointer + 5'd1;
        jump_count <= jump_count + jump;
        read_fill <= FILL_CENTRE;
        slip <= 1'b1;
        slip_count <= slip_count + 16'd1;
      end
    end
  end

  // READ REGISTER
  // An entry is taken here at least four cycles after the synchronised pointer counted it.
  always_ff @(posedge clock) begin
    sample_data <= entry_data[read_index*32 +: 32];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_fill <= 5'd0;
      sample_jump <= 4'd0;
    end else begin
      sample_valid <= read_enable & entry_valid[read_index];
      sample_fill <= read_fill;
      sample_jump <= jump_count;
    end
  end

endmodule
