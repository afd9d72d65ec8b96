// Correlation engine: pairs capture slots and accumulates their products per grid node.
module dpd_correlator (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         start,
  input  logic         clear,
  input  logic         source_a,
  input  logic [1:0]   source_b,
  input  logic [10:0]  offset,
  output logic         capture_request,
  output logic [9:0]   capture_address,
  input  logic [127:0] capture_data,
  input  logic         host_request,
  input  logic [7:0]   host_address,
  output logic [255:0] node_data,
  output logic         correlating,
  output logic         clearing,
  output logic         clear_done,
  output logic         done,
  output logic [15:0]  cycles
);

  localparam logic [11:0] DISPATCH_START = 12'd8;
  localparam int          LEAD = 4;

  logic         pass_source_a;
  logic [1:0]   pass_source_b;
  logic         pass_feedback;
  logic [10:0]  pass_offset;
  logic [11:0]  pass_time;
  logic [10:0]  a_count;
  logic [10:0]  b_count;
  logic [10:0]  dispatch_count;
  logic         issue_a;
  logic         issue_b;
  logic         dispatch;
  logic         accumulator_active;

  logic [2:0]   tag_a;
  logic [2:0]   tag_b;
  logic [9:0]   tag_index [3];
  logic [12:0]  target_base;

  logic [31:0]  a_operand;
  logic [5:0]   row_rounded;
  logic [5:0]   column_rounded;
  logic [3:0]   row;
  logic [3:0]   column;
  logic [3:0]   a_jump;
  logic [3:0]   jump_first;
  logic [3:0]   drift;
  logic [12:0]  target;
  logic [31:0]  b_operand;
  logic         b_valid;

  // Pair records, one per sample in flight, filled from two capture reads.
  logic [31:0]  entry_a_operand [LEAD];
  logic [7:0]   entry_node [LEAD];
  logic         entry_a_valid [LEAD];
  logic [3:0]   entry_a_jump [LEAD];
  logic         entry_target_ok [LEAD];
  logic [9:0]   entry_target [LEAD];
  logic [31:0]  entry_b_operand [LEAD];
  logic         entry_b_valid [LEAD];
  logic [3:0]   entry_b_jump [LEAD];

  logic [1:0]   dispatch_slot;
  logic         dispatch_skip;
  logic         unused_fields;

  // PASS CONTROL
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      correlating <= 1'b0;
      done <= 1'b0;
      pass_time <= 12'd0;
      a_count <= 11'd0;
      b_count <= 11'd0;
      dispatch_count <= 11'd0;
      cycles <= 16'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        correlating <= 1'b1;
        pass_time <= 12'd0;
        a_count <= 11'd0;
        b_count <= 11'd0;
        dispatch_count <= 11'd0;
        cycles <= 16'd0;
      end else if (correlating) begin
        pass_time <= pass_time + 12'd1;
        if (issue_a) begin
          a_count <= a_count + 11'd1;
        end
        if (issue_b) begin
          b_count <= b_count + 11'd1;
        end
        if (issue_a || issue_b) begin
          cycles <= cycles + 16'd1;
        end
        if (dispatch) begin
          dispatch_count <= dispatch_count + 11'd1;
        end
        if (dispatch_count[10] && !accumulator_active) begin
          correlating <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      pass_source_a <= source_a;
      pass_source_b <= source_b;
      pass_offset <= offset;
    end
  end

  assign pass_feedback = pass_source_b[1];

  // CAPTURE READS
  // Reads of a lead those of b by four samples, so every b address is known in time and the
  // reads run back to back: a full pass takes 2,048 cycles.
  assign issue_a = correlating && !a_count[10] && (a_count[2:0] - b_count[2:0] != 3'(LEAD));
  assign issue_b = correlating && !issue_a && !b_count[10];
  assign capture_request = issue_a || issue_b;
  assign capture_address = issue_a ? a_count[9:0] : entry_target[b_count[1:0]];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tag_a <= 3'd0;
      tag_b <= 3'd0;
    end else begin
      tag_a <= {tag_a[1:0], issue_a};
      tag_b <= {tag_b[1:0], issue_b};
    end
  end

  always_ff @(posedge clock) begin
    tag_index[0] <= issue_a ? a_count[9:0] : b_count[9:0];
    tag_index[1] <= tag_index[0];
    tag_index[2] <= tag_index[1];
    target_base <= 13'(tag_index[1]) + {{2{pass_offset[10]}}, pass_offset};
  end

  // FIRST OPERAND
  assign unused_fields = ^{capture_data[127:125], capture_data[122:118], capture_data[99:96],
                          capture_data[108:105], row_rounded[0], column_rounded[0]};
  assign a_operand = pass_source_a ? capture_data[63:32] : capture_data[31:0];
  assign a_jump = capture_data[117:114];

  // Each axis rounds to the nearest node: (coordinate + 16) >> 5, taken from bits 8:4.
  always_comb begin
    row_rounded = {1'b0, capture_data[104:100]} + 6'd1;
    column_rounded = {1'b0, capture_data[113:109]} + 6'd1;
    row = row_rounded[5] ? 4'd15 : row_rounded[4:1];
    column = column_rounded[5] ? 4'd15 : column_rounded[4:1];
  end

  // SECOND OPERAND SLOT
  // The feedback moves with the reader's jumps since slot 0, so the pairing follows the same samples.
  assign drift = (pass_feedback && tag_index[2] != 10'd0) ? (a_jump - jump_first) : 4'd0;
  assign target = target_base - {{9{drift[3]}}, drift};

  always_ff @(posedge clock) begin
    if (tag_a[2] && tag_index[2] == 10'd0) begin
      jump_first <= a_jump;
    end
  end

  // SECOND OPERAND
  always_comb begin
    case (pass_source_b)
      2'd0: b_operand = capture_data[31:0];
      2'd1: b_operand = capture_data[63:32];
      default: b_operand = capture_data[95:64];
    endcase
    b_valid = pass_feedback ? capture_data[124] : capture_data[123];
  end

  // PAIR RECORDS
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < LEAD; slot++) begin
      if (tag_a[2] && tag_index[2][1:0] == 2'(slot)) begin
        entry_a_operand[slot] <= a_operand;
        entry_node[slot] <= {row, column};
        entry_a_valid[slot] <= capture_data[123];
        entry_a_jump[slot] <= a_jump;
        entry_target_ok[slot] <= !target[12] && target[11:10] == 2'd0;
        entry_target[slot] <= target[9:0];
      end
      if (tag_b[2] && tag_index[2][1:0] == 2'(slot)) begin
        entry_b_operand[slot] <= b_operand;
        entry_b_valid[slot] <= b_valid;
        entry_b_jump[slot] <= a_jump;
      end
    end
  end

  // DISPATCH
  // Sample m leaves every other cycle on a fixed schedule, which every b read of the pass meets.
  assign dispatch = correlating && !dispatch_count[10] && pass_time >= DISPATCH_START && !pass_time[0];
  assign dispatch_slot = dispatch_count[1:0];
  assign dispatch_skip = !entry_target_ok[dispatch_slot] || !entry_a_valid[dispatch_slot]
                         || !entry_b_valid[dispatch_slot]
                         || (pass_feedback && entry_b_jump[dispatch_slot] != entry_a_jump[dispatch_slot]);

  dpd_correlation_accumulator u_accumulator (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .dispatch       (dispatch),
    .skip           (dispatch_skip),
    .node           (entry_node[dispatch_slot]),
    .first_operand  (entry_a_operand[dispatch_slot]),
    .second_operand (entry_b_operand[dispatch_slot]),
    .clear          (clear),
    .host_request   (host_request),
    .host_address   (host_address),
    .node_data      (node_data),
    .clearing       (clearing),
    .clear_done     (clear_done),
    .active         (accumulator_active)
  );

endmodule
