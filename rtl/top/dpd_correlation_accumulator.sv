// Read-modify-write of the correlation node words, one sample every two cycles.
module dpd_correlation_accumulator (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         dispatch,
  input  logic         skip,
  input  logic [7:0]   node,
  input  logic [31:0]  first_operand,
  input  logic [31:0]  second_operand,
  input  logic         clear,
  input  logic         host_request,
  input  logic [7:0]   host_address,
  output logic [255:0] node_data,
  output logic         clearing,
  output logic         clear_done,
  output logic         active
);

  localparam int STAGES = 7;

  // Each product has its own copy of its two factors, which keeps the fan-out of a flop low.
  logic signed [15:0] factor_x [6];
  logic [15:0]        factor_y [6];
  logic               operand_skip;

  logic [STAGES-1:0]  stage_valid;
  logic [7:0]         stage_node [STAGES];

  // Terms a.i*b.i, a.q*b.q, a.i*b.q, a.q*b.i, a.i*a.i and a.q*a.q, one partial product per nibble of y.
  logic signed [19:0] partial [6][4];
  logic               partial_skip;
  logic signed [31:0] term_product [6];
  logic               product_skip;

  logic signed [33:0] increment [3];
  logic               increment_count;

  logic         read_done;
  logic         forward_older;
  logic         forward_newer;
  logic         forward_newer_high;
  logic [255:0] read_word;
  logic [31:0]  base_low [4];
  logic [31:0]  base_high [4];
  logic [31:0]  add_low [4];
  logic [31:0]  add_high [4];
  logic [31:0]  sum_low [4];
  logic [3:0]   sum_carry;
  logic [31:0]  sum_high [4];
  logic [31:0]  hold_low [4];
  logic [255:0] pending_word;

  logic         port_request;
  logic         port_write;
  logic         port_zero;
  logic [7:0]   port_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;
  logic [7:0]   clear_address;

  // PARTIAL PRODUCT
  // Each 16 x 16 product is split on the second factor's nibbles, and the partials are summed a stage later.
  function automatic logic signed [19:0] nibble_product(logic signed [15:0] x, logic [15:0] y, int nibble);
    logic signed [4:0]  y_part;
    logic signed [19:0] result;
    if (nibble == 3) begin
      y_part = {y[15], y[15:12]};
    end else begin
      y_part = {1'b0, y[4*nibble +: 4]};
    end
    result = x * y_part;
    return result;
  endfunction

  function automatic logic signed [31:0] product(logic signed [19:0] parts [4]);
    logic signed [31:0] sum;
    sum = '0;
    for (int nibble = 0; nibble < 4; nibble++) begin
      sum = sum + ({{12{parts[nibble][19]}}, parts[nibble]} <<< (4 * nibble));
    end
    return sum;
  endfunction

  function automatic logic signed [33:0] widen(logic signed [31:0] value);
    return {{2{value[31]}}, value};
  endfunction

  // STAGE TRACKING
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], dispatch};
    end
  end

  always_ff @(posedge clock) begin
    stage_node[0] <= node;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_node[stage] <= stage_node[stage-1];
    end
  end

  assign active = |stage_valid;

  // OPERANDS
  always_ff @(posedge clock) begin
    if (dispatch) begin
      factor_x[0] <= first_operand[15:0];
      factor_y[0] <= second_operand[15:0];
      factor_x[1] <= first_operand[31:16];
      factor_y[1] <= second_operand[31:16];
      factor_x[2] <= first_operand[15:0];
      factor_y[2] <= second_operand[31:16];
      factor_x[3] <= first_operand[31:16];
      factor_y[3] <= second_operand[15:0];
      factor_x[4] <= first_operand[15:0];
      factor_y[4] <= first_operand[15:0];
      factor_x[5] <= first_operand[31:16];
      factor_y[5] <= first_operand[31:16];
      operand_skip <= skip;
    end
  end

  // PRODUCTS
  always_ff @(posedge clock) begin
    for (int term = 0; term < 6; term++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[term][nibble] <= nibble_product(factor_x[term], factor_y[term], nibble);
      end
    end
    partial_skip <= operand_skip;
  end

  always_ff @(posedge clock) begin
    for (int term = 0; term < 6; term++) begin
      term_product[term] <= product(partial[term]);
    end
    product_skip <= partial_skip;
  end

  // INCREMENTS
  // The factors change only on dispatch, so each increment stays for two cycles and the high half
  // of the sum, added a cycle after the low half, still sees it.
  always_ff @(posedge clock) begin
    if (product_skip) begin
      increment[0] <= '0;
      increment[1] <= '0;
      increment[2] <= '0;
      increment_count <= 1'b0;
    end else begin
      increment[0] <= widen(term_product[0]) + widen(term_product[1]);
      increment[1] <= widen(term_product[2]) - widen(term_product[3]);
      increment[2] <= widen(term_product[4]) + widen(term_product[5]);
      increment_count <= 1'b1;
    end
  end

  // NODE WORD READ
  // The word of the sample two ahead is still waiting to be written, so it replaces the stale read.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= port_request && !port_write;
    end
  end

  assign forward_older = stage_valid[6] && (stage_node[6] == stage_node[2]);

  always_ff @(posedge clock) begin
    if (read_done) begin
      read_word <= forward_older ? pending_word : memory_read_data;
    end
  end

  assign node_data = read_word;

  // ACCUMULATE
  // The sample just ahead has not reached the macro either, so its sum is taken from the adders.
  assign forward_newer = stage_valid[5] && (stage_node[5] == stage_node[3]);

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      base_low[field] = forward_newer ? sum_low[field] : read_word[64*field +: 32];
      base_high[field] = forward_newer_high ? sum_high[field] : read_word[64*field+32 +: 32];
    end
    for (int field = 0; field < 3; field++) begin
      add_low[field] = increment[field][31:0];
      add_high[field] = {{30{increment[field][33]}}, increment[field][33:32]};
    end
    add_low[3] = {31'd0, increment_count};
    add_high[3] = 32'd0;
  end

  always_ff @(posedge clock) begin
    forward_newer_high <= forward_newer;
  end

  always_ff @(posedge clock) begin
    for (int field = 0; field < 4; field++) begin
      if (stage_valid[3]) begin
        {sum_carry[field], sum_low[field]} <= {1'b0, base_low[field]} + {1'b0, add_low[field]};
      end
      if (stage_valid[4]) begin
        sum_high[field] <= base_high[field] + add_high[field] + {31'd0, sum_carry[field]};
        hold_low[field] <= sum_low[field];
      end
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      pending_word[64*field +: 64] = {sum_high[field], hold_low[field]};
    end
  end

  // CLEAR
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // The clear pass ends at the edge that writes its last word (address 255) and lowers clearing.
  // A clear cannot restart a pass, since the control unit refuses CORR_CLEAR while clearing.
  assign clear_done = clearing && clear_address == 8'd255;

  // MEMORY PORT
  // Reads go out one cycle after dispatch and writes five cycles after that, so they alternate.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_request <= 1'b0;
      port_write <= 1'b0;
      port_zero <= 1'b0;
    end else begin
      port_request <= stage_valid[0] || stage_valid[5] || clearing || host_request;
      port_write <= stage_valid[5] || clearing;
      port_zero <= clearing;
    end
  end

  always_ff @(posedge clock) begin
    if (clearing) begin
      port_address <= clear_address;
    end else if (stage_valid[5]) begin
      port_address <= stage_node[5];
    end else if (stage_valid[0]) begin
      port_address <= stage_node[0];
    end else begin
      port_address <= host_address;
    end
  end

  assign memory_write_data = port_zero ? '0 : pending_word;

  dpd_correlation_memory u_memory (
    .clock       (clock),
    .scan_enable (scan_enable),
    .request    (port_request),
    .write      (port_write),
    .address    (port_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

endmodule
