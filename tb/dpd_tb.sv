`timescale 1ns/1ps

module dpd_tb;

  import dpd_pkg::TAPS;
  import dpd_ref_pkg::*;

  // REGISTER MAP
  localparam logic [31:0] ID          = 32'h0000;
  localparam logic [31:0] LANE_EN     = 32'h0004;
  localparam logic [31:0] COMMIT      = 32'h0008;
  localparam logic [31:0] PAGE        = 32'h000C;
  localparam logic [31:0] STATUS      = 32'h0010;
  localparam logic [31:0] IRQ_EN      = 32'h0014;
  localparam logic [31:0] SHIFT0      = 32'h0018;
  localparam logic [31:0] TAB_DATA0   = 32'h0020;
  localparam logic [31:0] TAB_WRITE   = 32'h002C;
  localparam logic [31:0] CAP_CTRL    = 32'h0030;
  localparam logic [31:0] CAP_START   = 32'h0034;
  localparam logic [31:0] CORR_CFG    = 32'h0038;
  localparam logic [31:0] CORR_START  = 32'h003C;
  localparam logic [31:0] CORR_CLEAR  = 32'h0040;
  localparam logic [31:0] CORR_CYCLES = 32'h0044;
  localparam logic [31:0] FB_CTRL     = 32'h0048;
  localparam logic [31:0] FB0_STATUS  = 32'h004C;
  localparam logic [31:0] REVISION    = 32'h0054;
  localparam logic [31:0] GAIN0       = 32'h0400;
  localparam logic [31:0] CAPTURE     = 32'h10000;
  localparam logic [31:0] CORRELATION = 32'h20000;

  localparam logic [31:0] ID_VALUE = {24'h4B4450, 8'(TAPS)};
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0003;
  localparam int NEVER = 32'h7FFF_FFFF;

  // TRAFFIC MODES
  localparam int IDLE = 0;
  localparam int RANDOM = 1;
  localparam int FULL_SCALE = 2;
  localparam int CLUSTERED = 3;
  localparam int VECTORS = 4;
  localparam int HELD = 5;

  // FEEDBACK SOURCES
  localparam int LOOP_INPUT = 0;
  localparam int LOOP_DAC = 1;

  // CLOCKS, RESETS AND PORTS
  real period_ns;
  real hclk_period_ns;
  logic core_clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  int cycle;

  logic [31:0] ant_tdata[2];
  logic ant_tvalid[2];
  logic ant_tready[2];
  logic frame_sync;
  logic [15:0] dac_data[4];
  logic dac_frame[4];
  logic tx_fclk[4];
  logic fb_clk[2];
  logic [15:0] obs_data[2];
  logic obs_valid[2];
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [12:0] scan_in;
  logic [12:0] scan_out;

  dpd_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .ant0_tdata  (ant_tdata[0]),
    .ant0_tvalid (ant_tvalid[0]),
    .ant0_tready (ant_tready[0]),
    .ant1_tdata  (ant_tdata[1]),
    .ant1_tvalid (ant_tvalid[1]),
    .ant1_tready (ant_tready[1]),
    .frame_sync  (frame_sync),
    .dac0_data   (dac_data[0]),
    .dac0_frame  (dac_frame[0]),
    .tx_fclk0    (tx_fclk[0]),
    .dac1_data   (dac_data[1]),
    .dac1_frame  (dac_frame[1]),
    .tx_fclk1    (tx_fclk[1]),
    .dac2_data   (dac_data[2]),
    .dac2_frame  (dac_frame[2]),
    .tx_fclk2    (tx_fclk[2]),
    .dac3_data   (dac_data[3]),
    .dac3_frame  (dac_frame[3]),
    .tx_fclk3    (tx_fclk[3]),
    .fb_clk0     (fb_clk[0]),
    .obs0_data   (obs_data[0]),
    .obs0_valid  (obs_valid[0]),
    .fb_clk1     (fb_clk[1]),
    .obs1_data   (obs_data[1]),
    .obs1_valid  (obs_valid[1]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  obs_driver u_obs0 (.fb_clk(fb_clk[0]), .obs_data(obs_data[0]), .obs_valid(obs_valid[0]));
  obs_driver u_obs1 (.fb_clk(fb_clk[1]), .obs_data(obs_data[1]), .obs_valid(obs_valid[1]));

  // BENCH STATE
  dpd_model model;
  correlation_sums expected_sums;
  string test;
  int seed;
  real watchdog_us;
  int errors;
  int checks;
  int min_checks;
  int printed_failures;

  int traffic[2];
  int gap_percent[2];
  int traffic_hold;                     // antennas held invalid, one bit each
  int held_sample[2][2];                // I and Q of HELD traffic
  bit marker_request;
  int marker_slot;
  int cluster_level[2][2];
  int cluster_left[2];
  int frame_every;
  bit frame_any_slot;                   // frames may mark invalid slots too
  bit frame_request;
  int frame_slot;
  int loop_source;
  int loop_invalid_percent;
  bit loop_push;

  logic [71:0] vector_input[0:65535];
  logic [131:0] vector_expected[0:65535];
  int vector_lines;
  int vector_index;
  int vector_first_slot;

  int lane_enable;
  int page_model[2];
  int lane_enable_at[RING];

  // slots whose output the checker compares, per antenna
  bit check_on;
  int check_from[2];
  int hold_from[2];
  int check_launch_from;
  bit require_known;
  int unknown_slots;
  int lane_checked[4];
  int lane_window_from;
  int lane_window_to;
  int lane_window_count[4];

  bit expect_quiet;
  bit expect_clock;
  int expect_ready;
  int pin_samples;
  int pin_code_hits[4];                 // samples carrying 0x8000, per lane

  // lane records per slot (slot = I launch cycle - (LATENCY - 1))
  logic [15:0] record_i[4][RING];
  logic [15:0] record_q[4][RING];
  logic record_frame_i[4][RING];
  logic record_frame_q[4][RING];
  int record_slot[4][RING];
  int marker_launch[4];
  bit marker_armed;

  logic [33:0] feedback_history[2][RING];
  int feedback_cycle[2][RING];

  // CHECK AND REPORT
  function automatic void fail(string text);
    errors++;
    if (printed_failures < 40) $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    printed_failures++;
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  // CLOCKS
  // Each generator reads the period itself, so no start-up order between initial blocks matters.
  // By default hclk is four core periods, offset by a quarter, so the two domains never share an edge;
  // +hclk_ns gives a period that lets the phase between the domains drift through every value.
  function automatic real core_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return value;
  endfunction

  initial begin
    real half;
    half = core_period() / 2.0;
    core_clk = 1'b0;
    forever #(half) core_clk = ~core_clk;
  end

  function automatic real bus_period();
    real value;
    if (!$value$plusargs("hclk_ns=%f", value)) value = 4.0 * core_period();
    return value;
  endfunction

  // A test may lengthen one low phase of hclk by whole core periods, which moves every later access
  // by that many core cycles against the core domain and keeps the phase between the two clocks.
  real hclk_delay_ns = 0.0;

  initial begin
    real half;
    half = bus_period() / 2.0;
    hclk = 1'b0;
    #(half * 0.375);
    forever begin
      #(half) hclk = ~hclk;
      if (!hclk && hclk_delay_ns > 0.0) begin
        #(hclk_delay_ns);
        hclk_delay_ns = 0.0;
      end
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // TRAFFIC
  function automatic int random_sample();
    return int'($signed(16'($urandom())));
  endfunction

  function automatic int full_scale_sample();
    case ($urandom_range(5))
      0: return -32768;
      1: return 32767;
      2: return -32767;
      3: return 0;
      default: return random_sample();
    endcase
  endfunction

  function automatic void next_sample(int ant, output bit valid, output int sample_i, output int sample_q);
    valid = 0;
    sample_i = 0;
    sample_q = 0;
    case (traffic[ant])
      RANDOM: begin
        valid = ($urandom_range(99) >= gap_percent[ant]);
        sample_i = random_sample();
        sample_q = random_sample();
      end
      FULL_SCALE: begin
        valid = ($urandom_range(99) >= gap_percent[ant]);
        sample_i = full_scale_sample();
        sample_q = full_scale_sample();
      end
      HELD: begin
        valid = 1;
        sample_i = held_sample[ant][0];
        sample_q = held_sample[ant][1];
      end
      CLUSTERED: begin
        if (cluster_left[ant] == 0) begin
          cluster_left[ant] = $urandom_range(24, 4);
          cluster_level[ant][0] = random_sample();
          cluster_level[ant][1] = random_sample();
        end
        cluster_left[ant]--;
        valid = ($urandom_range(99) >= gap_percent[ant]);
        sample_i = int'(saturate(cluster_level[ant][0] + $urandom_range(64) - 32, -32768, 32767));
        sample_q = int'(saturate(cluster_level[ant][1] + $urandom_range(64) - 32, -32768, 32767));
      end
      default: ;
    endcase
  endfunction

  // The west port loads these inputs on the next rising edge, as slot cycle + 1.
  function automatic void drive_inputs();
    int slot;
    bit valid[2];
    int sample_i[2];
    int sample_q[2];
    bit frame;
    slot = cycle + 1;
    frame = 0;
    for (int ant = 0; ant < 2; ant++) begin
      next_sample(ant, valid[ant], sample_i[ant], sample_q[ant]);
      if (traffic_hold[ant]) valid[ant] = 0;
    end
    if (traffic[0] == VECTORS) begin
      if (vector_index < vector_lines) begin
        if (vector_index == 0) vector_first_slot = slot;
        for (int ant = 0; ant < 2; ant++) begin
          valid[ant] = vector_input[vector_index][64 + ant];
          sample_i[ant] = signed16(vector_input[vector_index][32 * ant +: 16]);
          sample_q[ant] = signed16(vector_input[vector_index][32 * ant + 16 +: 16]);
        end
        frame = vector_input[vector_index][66];
        vector_index++;
      end
    end else if (marker_request) begin
      marker_request = 0;
      marker_slot = slot;
      frame = 1;
      for (int ant = 0; ant < 2; ant++) begin
        valid[ant] = 1;
        sample_i[ant] = 21000 - 9000 * ant;
        sample_q[ant] = -7000 + 3000 * ant;
      end
    end else if (traffic_hold == 0 && traffic[0] != IDLE && traffic[1] != IDLE) begin
      if (frame_request || (frame_every != 0 && slot % frame_every == 0)) begin
        frame = 1;
        frame_request = 0;
        frame_slot = slot;
        if (!frame_any_slot) begin
          valid[0] = 1;
          valid[1] = 1;
        end
      end
    end
    for (int ant = 0; ant < 2; ant++) begin
      ant_tdata[ant] = {16'(sample_q[ant]), 16'(sample_i[ant])};
      ant_tvalid[ant] = valid[ant];
      model.load_slot(slot, ant, sample_i[ant], sample_q[ant], valid[ant] && ant_tready[ant] === 1'b1,
                      frame);
      if (loop_push && loop_source == LOOP_INPUT) push_feedback(ant, slot,
          valid[ant] && ant_tready[ant] === 1'b1 ? ant_tdata[ant] : 32'd0);
    end
    frame_sync = frame;
    lane_enable_at[slot & (RING - 1)] = lane_enable;
  endfunction

  // FEEDBACK LOOP
  function automatic void push_feedback(int ant, int index, logic [31:0] sample);
    logic [33:0] word;
    int roll;
    roll = $urandom_range(99);
    word = {2'b11, sample};
    if (roll < loop_invalid_percent) word[33:32] = 2'($urandom_range(2));
    feedback_history[ant][index & (RING - 1)] = word;
    feedback_cycle[ant][index & (RING - 1)] = index;
    if (ant == 0) u_obs0.push({word[33] & word[32], word[31:0]});
    else u_obs1.push({word[33] & word[32], word[31:0]});
  endfunction

  // DAC LANE MONITORS AND PIN LEVELS
  int launch[4];
  logic [15:0] half_i[4];
  logic frame_i[4];
  bit pending[4];

  // A quarter cycle after the rising edge: tx_fclk high, I and frame on the pins.
  function automatic void sample_first_half();
    for (int lane = 0; lane < 4; lane++) begin
      pending[lane] = 0;
      if (tx_fclk[lane] === 1'b1) begin
        launch[lane] = cycle;
        half_i[lane] = dac_data[lane];
        frame_i[lane] = dac_frame[lane];
        pending[lane] = 1;
        if (marker_armed && marker_launch[lane] < 0 && dac_frame[lane] === 1'b1) marker_launch[lane] = cycle;
      end
    end
    check_pins(1);
  endfunction

  // A quarter cycle after the falling edge: tx_fclk low, Q and frame on the pins.
  function automatic void sample_second_half();
    for (int lane = 0; lane < 4; lane++) begin
      int slot;
      int index;
      if (pending[lane] && tx_fclk[lane] === 1'b0) begin
        slot = launch[lane] - (LATENCY - 1);
        index = slot & (RING - 1);
        record_i[lane][index] = half_i[lane];
        record_q[lane][index] = dac_data[lane];
        record_frame_i[lane][index] = frame_i[lane];
        record_frame_q[lane][index] = dac_frame[lane];
        record_slot[lane][index] = slot;
      end
    end
    check_pins(0);
    for (int ant = 0; ant < 2; ant++)
      if (expect_ready >= 0) begin
        checks++;
        if (ant_tready[ant] !== 1'(expect_ready))
          fail($sformatf("ant%0d_tready is %b, expected %0d", ant, ant_tready[ant], expect_ready));
      end
  endfunction

  // Code 0x8000 must never reach a DAC, in reset, idle or invalid slots included. These samples are
  // counted apart from the checks, so that they never make up a run's minimum, and only the first hit
  // of a lane is printed, so that the lane checker's own reports stay in view.
  function automatic void check_pins(bit first_half);
    for (int lane = 0; lane < 4; lane++) begin
      pin_samples++;
      if (dac_data[lane] === 16'h8000) begin
        if (pin_code_hits[lane] == 0) fail($sformatf("lane %0d carries 0x8000 in the %s half", lane,
                                                     first_half ? "I" : "Q"));
        else errors++;
        pin_code_hits[lane]++;
      end
      if (expect_quiet) begin
        checks++;
        if (tx_fclk[lane] !== 1'b0 || dac_data[lane] !== 16'd0 || dac_frame[lane] !== 1'b0)
          fail($sformatf("lane %0d not quiet in reset: clock %b data %h frame %b", lane, tx_fclk[lane],
                         dac_data[lane], dac_frame[lane]));
      end
      if (expect_clock) begin
        checks++;
        if (tx_fclk[lane] !== first_half)
          fail($sformatf("tx_fclk%0d is %b in the %s half cycle", lane, tx_fclk[lane],
                         first_half ? "first" : "second"));
      end
    end
  endfunction

  // LANE CHECKER
  // Runs late in each cycle, after both halves of the slot launched at this cycle's rising edge.
  function automatic bit lane_matches(int lane, int slot, bit report);
    int ant;
    int index;
    bit valid;
    bit frame;
    bit enabled;
    int y_i;
    int y_q;
    bit known;
    logic [15:0] seen_i;
    logic [15:0] seen_q;
    ant = lane / 2;
    index = slot & (RING - 1);
    if (record_slot[lane][index] != slot) begin
      if (report) fail($sformatf("lane %0d: no DAC sample for slot %0d", lane, slot));
      return 0;
    end
    valid = model.valid(ant, slot);
    frame = model.frame(ant, slot);
    enabled = lane_enable_at[(slot + LATENCY - 1) & (RING - 1)][lane];
    y_i = 0;
    y_q = 0;
    known = 1;
    if (valid && enabled) known = model.lane_output(lane, slot, y_i, y_q);
    if (!known) begin
      if (report) begin
        unknown_slots++;
        if (require_known) fail($sformatf("lane %0d slot %0d: the bench does not know the configuration",
                                          lane, slot));
      end
      return 1;
    end
    seen_i = record_i[lane][index];
    seen_q = record_q[lane][index];
    if (seen_i === 16'(y_i) && seen_q === 16'(y_q) && record_frame_i[lane][index] === (frame && enabled) &&
        record_frame_q[lane][index] === (frame && enabled)) return 1;
    if (report)
      fail($sformatf("lane %0d slot %0d (valid %0d enabled %0d): expected I %0d Q %0d frame %0d, seen I %0d Q %0d frame %b/%b",
                     lane, slot, valid, enabled, y_i, y_q, frame && enabled, $signed(seen_i), $signed(seen_q),
                     record_frame_i[lane][index], record_frame_q[lane][index]));
    return 0;
  endfunction

  function automatic void check_lane_slot(int lane, int slot);
    int ant;
    bit matched;
    ant = lane / 2;
    checks++;
    matched = lane_matches(lane, slot, 1);
    lane_checked[lane]++;
    if (matched && model.valid(ant, slot) && lane_enable_at[(slot + LATENCY - 1) & (RING - 1)][lane] &&
        slot + LATENCY - 1 >= lane_window_from && slot + LATENCY - 1 < lane_window_to)
      lane_window_count[lane]++;
  endfunction

  function automatic void check_cycle();
    int slot;
    slot = cycle - (LATENCY - 1);
    if (check_on && cycle >= check_launch_from) begin
      for (int lane = 0; lane < 4; lane++) begin
        int ant;
        ant = lane / 2;
        if (slot >= check_from[ant] && slot < hold_from[ant]) check_lane_slot(lane, slot);
      end
    end
    if (traffic[0] == VECTORS) check_vector_slot(slot);
    if (loop_push && loop_source == LOOP_DAC) begin
      for (int ant = 0; ant < 2; ant++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int role = 0; role < 2; role++)
          if (record_slot[2 * ant + role][slot & (RING - 1)] == slot) begin
            sum_i += signed16(record_i[2 * ant + role][slot & (RING - 1)]);
            sum_q += signed16(record_q[2 * ant + role][slot & (RING - 1)]);
          end
        push_feedback(ant, cycle, {16'(sum_q >>> 1), 16'(sum_i >>> 1)});
      end
    end
  endfunction

  // CYCLE PROCESS
  // The bench acts at two points of each core cycle, a quarter after each edge, so that the
  // simulation has few distinct event times.
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    sample_first_half();
    #(period_ns / 2.0);
    sample_second_half();
    check_cycle();
    drive_inputs();
  end

  // TRANSFERS AT THE CORE EDGES
  // TREADY and TVALID are read in the edge's own time step, before any flop of the edge updates,
  // so each value is the one that the port register samples. The core domain is in reset from the
  // first edge that sees rst_n low up to the second edge after rst_n rises, where its synchroniser
  // releases. While the watch runs, the model loads a slot as valid exactly when its edge is a
  // transfer, and an antenna in hold_until_transfer keeps its HELD sample until that transfer.
  bit edge_watch;
  int edges_since_rise;
  int reset_edges;
  bit hold_until_transfer[2];
  int transfer_slot[2];

  always @(posedge core_clk) begin
    if (edge_watch) begin
      bit in_reset;
      if (rst_n !== 1'b1) begin
        edges_since_rise = 0;
        reset_edges++;
      end else if (edges_since_rise < NEVER) begin
        edges_since_rise++;
      end
      in_reset = edges_since_rise <= 2;
      for (int ant = 0; ant < 2; ant++) begin
        bit transferred;
        checks++;
        if (in_reset && edges_since_rise == 0 && ant_tready[ant] !== 1'b0)
          fail($sformatf("ant%0d_tready is %b at core edge %0d with rst_n low, expected low from the first edge of the reset",
                         ant, ant_tready[ant], reset_edges));
        else if (in_reset && ant_tready[ant] !== 1'b0)
          fail($sformatf("ant%0d_tready is %b at core edge %0d after rst_n rose, before the synchroniser releases the core",
                         ant, ant_tready[ant], edges_since_rise));
        else if (!in_reset && ant_tready[ant] !== 1'b1)
          fail($sformatf("ant%0d_tready is %b at core edge %0d after rst_n rose, where the synchroniser has released the core",
                         ant, ant_tready[ant], edges_since_rise));
        transferred = ant_tvalid[ant] === 1'b1 && ant_tready[ant] === 1'b1;
        model.load_slot(cycle + 1, ant, signed16(ant_tdata[ant][15:0]), signed16(ant_tdata[ant][31:16]), transferred,
                        frame_sync === 1'b1);
        if (hold_until_transfer[ant] && transferred) begin
          hold_until_transfer[ant] = 0;
          traffic[ant] = RANDOM;
          transfer_slot[ant] = cycle + 1;
        end
      end
      if (!in_reset) reset_edges = 0;
    end
  end

  // FORWARDED CLOCK HIGH PHASES
  bit clock_watch;
  realtime clock_rise[4];

  for (genvar lane = 0; lane < 4; lane++) begin : clock_phase
    always @(tx_fclk[lane]) begin
      if (tx_fclk[lane] === 1'b1) begin
        clock_rise[lane] = $realtime;
      end else if (clock_watch && clock_rise[lane] >= 0.0) begin
        checks++;
        if ($realtime - clock_rise[lane] > period_ns / 2.0 + 0.001)
          fail($sformatf("tx_fclk%0d stayed high for %0.0f ps from %0.3f ns, longer than half a core cycle", lane,
                         1000.0 * ($realtime - clock_rise[lane]), clock_rise[lane]));
        clock_rise[lane] = -1.0;
      end
    end
  end

  // VECTOR COMPARISON
  function automatic void check_vector_slot(int slot);
    int line;
    line = slot - vector_first_slot;
    if (vector_index == 0 || line < 0 || line >= vector_lines) return;
    for (int lane = 0; lane < 4; lane++) begin
      logic [32:0] expected;
      int index;
      index = slot & (RING - 1);
      expected = vector_expected[line][33 * lane +: 33];
      checks++;
      if (record_slot[lane][index] != slot) begin
        fail($sformatf("vectors line %0d lane %0d: no DAC sample", line, lane));
        continue;
      end
      lane_checked[lane]++;
      if (record_i[lane][index] !== expected[15:0] || record_q[lane][index] !== expected[31:16] ||
          record_frame_i[lane][index] !== expected[32] || record_frame_q[lane][index] !== expected[32])
        fail($sformatf("vectors line %0d lane %0d: expected I %0d Q %0d frame %0d, seen I %0d Q %0d frame %b/%b",
                       line, lane, signed16(expected[15:0]), signed16(expected[31:16]), expected[32],
                       signed16(record_i[lane][index]), signed16(record_q[lane][index]),
                       record_frame_i[lane][index], record_frame_q[lane][index]));
    end
  endfunction

  // BUS ACCESS
  task automatic bus(input bit write, input logic [31:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output int outcome);
    u_ahb.access(write, address, data, 3'd2, 2'd2, read_data, outcome);
  endtask

  int last_outcome;

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus(1, address, data, unused, last_outcome);
    check(last_outcome == u_ahb.OKAY, $sformatf("write 0x%05h = 0x%08h ended with outcome %0d", address, data,
                                                last_outcome));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    int outcome;
    bus(0, address, 32'd0, data, outcome);
    check(outcome == u_ahb.OKAY, $sformatf("read 0x%05h ended with outcome %0d", address, outcome));
    check(!$isunknown(data), $sformatf("read 0x%05h returned unknown bits %h", address, data));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (expected & mask), $sformatf("%s: read 0x%05h = 0x%08h, expected 0x%08h (mask %h)",
                                                         what, address, data, expected, mask));
  endtask

  // An access that must end with ERROR and leave STATUS bit 4 set.
  task automatic expect_error(input bit write, input logic [31:0] address, input logic [31:0] data,
                              input string what);
    logic [31:0] unused;
    int outcome;
    bus(write, address, data, unused, outcome);
    check(outcome == u_ahb.ERROR, $sformatf("%s: outcome %0d, expected ERROR", what, outcome));
  endtask

  // CONFIGURATION
  logic [31:0] tab_data_written[3];
  bit tab_data_known[3];

  task automatic write_node(input int branch, input int a, input int b, input logic [71:0] word);
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [31:0] value;
      value = {8'd0, word[24 * tap +: 24]};
      if (!tab_data_known[tap] || tab_data_written[tap] != value) begin
        reg_write(TAB_DATA0 + 4 * tap, value);
        tab_data_written[tap] = value;
        tab_data_known[tap] = 1;
      end
    end
    reg_write(TAB_WRITE, {22'd0, 2'(branch), 4'(a), 4'(b)});
    model.write_table(branch, a, b, word);
  endtask

  task automatic write_gains(input int ant, input int gains[32]);
    for (int entry = 0; entry < 32; entry++) begin
      reg_write(GAIN0 + 32'h80 * ant + 4 * entry, gains[entry]);
      model.write_gain(ant, entry, gains[entry]);
    end
  endtask

  task automatic write_shift(input int ant, input int gain_shift, input int carrier_shift, input int peaking_shift);
    logic [31:0] value;
    value = {11'd0, 5'(peaking_shift), 3'd0, 5'(carrier_shift), 3'd0, 5'(gain_shift)};
    reg_write(SHIFT0 + 4 * ant, value);
    model.write_shift(ant, value);
  endtask

  task automatic write_lane_enable(input int value);
    reg_write(LANE_EN, value);
    if (last_outcome == u_ahb.OKAY) lane_enable = value;
  endtask

  // The enable acts at the link, so every slot in flight must be invalid and unmarked.
  task automatic quiet_lane_enable(input int value);
    pause_traffic(3, LATENCY + 4);
    write_lane_enable(value);
    resume_traffic(3);
  endtask

  function automatic logic [71:0] random_word(bit near_identity);
    logic [71:0] word;
    word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      int coef_i;
      int coef_q;
      if (!near_identity) begin
        coef_i = int'($urandom_range(4095)) - 2048;
        coef_q = int'($urandom_range(4095)) - 2048;
      end else if (tap == 0) begin
        coef_i = 1024 + int'($urandom_range(400)) - 200;
        coef_q = int'($urandom_range(400)) - 200;
      end else begin
        coef_i = int'($urandom_range(256)) - 128;
        coef_q = int'($urandom_range(256)) - 128;
      end
      word[24 * tap +: 12] = 12'(coef_i);
      word[24 * tap + 12 +: 12] = 12'(coef_q);
    end
    return word;
  endfunction

  function automatic logic [71:0] identity_word();
    logic [71:0] word;
    word = '0;
    word[11:0] = 12'd1024;
    return word;
  endfunction

  // Writes nodes 0..extent-1 on both axes of the shadow page of the branches in the mask. The upper
  // taps change once a row, so most nodes cost one TAB_DATA0 write and the TAB_WRITE. With "mirror"
  // set, branches 2 and 3 receive the words of branches 0 and 1.
  task automatic write_page(input int branch_mask, input int extent, input int style, input bit mirror = 0);
    for (int branch = 0; branch < 4; branch++) begin
      if (!branch_mask[branch]) continue;
      for (int a = 0; a < extent; a++) begin
        logic [71:0] row;
        row = (style == 2) ? identity_word() : random_word(style == 1);
        for (int b = 0; b < extent; b++) begin
          logic [71:0] word;
          word = row;
          if (style != 2) word[23:0] = random_word(style == 1) & 72'hFF_FFFF;
          write_node(branch, a, b, word);
          if (mirror) write_node(branch + 2, a, b, word);
        end
      end
    end
  endtask

  // Nodes that a carrier or peaking shift can reach, with the corner above the last cell.
  function automatic int grid_extent(int shift);
    longint top;
    top = (64'd2147352578 >> shift);
    if (top > 479) top = 479;
    return int'(top >> 5) + 2;
  endfunction

  task automatic write_random_gains(input int ant, input int spread);
    int gains[32];
    for (int entry = 0; entry < 32; entry++) gains[entry] = 16384 + int'($urandom_range(2 * spread)) - spread;
    write_gains(ant, gains);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pause_traffic(input int mask, input int settle);
    traffic_hold |= mask;
    wait_cycles(settle);
  endtask

  task automatic resume_traffic(input int mask);
    wait_cycles(12);
    traffic_hold &= ~mask;
  endtask

  // Commit while no valid slot is near the partition inputs, so the switch point does not matter.
  // Two commits in one gap return to the page that was active, with the new gains and shifts.
  task automatic commit_in_gap(input int mask, input int count = 1);
    pause_traffic(mask, 8);
    repeat (count) begin
      reg_write(COMMIT, mask);
      for (int ant = 0; ant < 2; ant++)
        if (mask[ant]) begin
          void'(model.commit(ant));
          page_model[ant] ^= 1;
        end
    end
    resume_traffic(mask);
  endtask

  // STATUS AND IRQ
  task automatic wait_status(input int bit_index, input int limit_cycles, input string what);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      reg_read(STATUS, status);
      if (status[bit_index]) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d never set (STATUS 0x%08h)", what, bit_index, status));
        break;
      end
    end
  endtask

  // Bit 5 is set on the edge at which bit 11 falls, so each read of a clear that started with bit 5
  // clear sees exactly one of them.
  task automatic wait_clear_end(input int limit_cycles, input string what);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      reg_read(STATUS, status);
      check(status[11] !== status[5], $sformatf("%s: STATUS 0x%08h, clearing %b and clear done %b", what, status,
                                               status[11], status[5]));
      if (!status[11]) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: the clear never ended (STATUS 0x%08h)", what, status));
        break;
      end
    end
  endtask

  task automatic wait_idle(input int limit_cycles, input string what);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      reg_read(STATUS, status);
      if (status[11:8] == 0) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: still busy (STATUS 0x%08h)", what, status));
        break;
      end
    end
  endtask

  // CAPTURE AND CORRELATION
  logic [31:0] write_only[7] = '{COMMIT, SHIFT0, SHIFT0 + 4, TAB_WRITE, CAP_START, CORR_START, GAIN0};
  int fill_alternations;
  logic [127:0] captured[1024];
  int capture_issue_cycle;
  int capture_done_cycle;
  int capture_first_slot;
  int loop_delay;

  task automatic start_capture(input int ant, input bit at_frame);
    reg_write(CAP_CTRL, {30'd0, at_frame, 1'(ant)});
    capture_issue_cycle = cycle;
    reg_write(CAP_START, 32'h1);
    capture_done_cycle = cycle;
  endtask

  task automatic finish_capture(input string what);
    wait_status(0, 6000, what);
    reg_write(STATUS, 32'h1);
  endtask

  // Reading a whole capture costs 4,096 bus transfers, so runs read the words they judge: every word
  // of the first slots (to find the capture's start), then chosen words of chosen slots. check_capture
  // fills unread input and peaking words from the model, so that the hardware's passes over its own
  // words are compared with the bench's sums over the same values.
  localparam int DIRECT_SLOTS = 64;
  bit word_read[1024][4];

  task automatic read_capture_words(input int k, input int first, input int last);
    for (int slot = first; slot <= last && slot < 1024; slot++) begin
      logic [31:0] data;
      if (word_read[slot][k]) continue;
      reg_read(CAPTURE + 16 * slot + 4 * k, data);
      captured[slot][32 * k +: 32] = data;
      word_read[slot][k] = 1;
    end
  endtask

  task automatic read_capture(input int count, input bit with_feedback);
    for (int slot = 0; slot < 1024; slot++) begin
      captured[slot] = 'x;
      for (int k = 0; k < 4; k++) word_read[slot][k] = 0;
    end
    for (int k = 0; k < 4; k++) read_capture_words(k, 0, DIRECT_SLOTS - 1);
    read_capture_words(3, 0, count - 1);
    if (with_feedback) read_capture_words(2, 0, count - 1);
  endtask

  task automatic read_capture_full();
    read_capture(1024, 1);
    read_capture_words(0, 0, 1023);
    read_capture_words(1, 0, 1023);
  endtask

  function automatic bit capture_slot_matches(int ant, int first, int slot, bit report);
    int model_slot;
    int c_i;
    int c_q;
    int p_i;
    int p_q;
    int coord_c;
    int coord_p;
    bit known;
    logic [127:0] word;
    model_slot = first + slot;
    word = captured[slot];
    if (!model.recorded(ant, model_slot)) return 0;
    if (!word_read[slot][3]) return 1;
    void'(model.carrier_drive(ant, model_slot, c_i, c_q));
    if (!word_read[slot][0]) word[31:0] = {16'(c_q), 16'(c_i)};
    if (word[123] !== model.valid(ant, model_slot) || word[125] !== model.frame(ant, model_slot) ||
        word[15:0] !== 16'(c_i) || word[31:16] !== 16'(c_q) || word[127:126] !== 2'b00) begin
      if (report)
        fail($sformatf("capture slot %0d (input slot %0d): input %h valid %b frame %b, expected %h valid %b frame %b",
                       slot, model_slot, word[31:0], word[123], word[125], {16'(c_q), 16'(c_i)},
                       model.valid(ant, model_slot), model.frame(ant, model_slot)));
      return 0;
    end
    known = model.peaking_drive(ant, model_slot, p_i, p_q);
    known &= model.coordinates(ant, model_slot, coord_c, coord_p);
    if (!known) return 1;
    if (!word_read[slot][1]) word[63:32] = {16'(p_q), 16'(p_i)};
    if (word[47:32] !== 16'(p_i) || word[63:48] !== 16'(p_q) || word[104:96] !== 9'(coord_c) ||
        word[113:105] !== 9'(coord_p)) begin
      if (report)
        fail($sformatf("capture slot %0d (input slot %0d): peaking %h coords %0d,%0d, expected %h coords %0d,%0d",
                       slot, model_slot, word[63:32], word[104:96], word[113:105], {16'(p_q), 16'(p_i)}, coord_c,
                       coord_p));
      return 0;
    end
    return 1;
  endfunction

  // Finds the input slot of captured slot 0 within a window and checks every captured slot.
  task automatic check_capture(input int ant, input int first_low, input int first_high, input string what);
    int found;
    found = NEVER;
    for (int first = first_low; first <= first_high && found == NEVER; first++) begin
      bit all;
      all = 1;
      for (int slot = 0; slot < 48 && all; slot++) all &= capture_slot_matches(ant, first, slot, 0);
      if (all) found = first;
    end
    check(found != NEVER, $sformatf("%s: captured slot 0 matches no input slot from %0d to %0d", what,
                                    first_low, first_high));
    if (found == NEVER) begin
      capture_first_slot = first_low;
      return;
    end
    capture_first_slot = found;
    for (int slot = 0; slot < 1024; slot++) begin
      int c_i;
      int c_q;
      int p_i;
      int p_q;
      void'(model.carrier_drive(ant, found + slot, c_i, c_q));
      void'(model.peaking_drive(ant, found + slot, p_i, p_q));
      if (!word_read[slot][0]) captured[slot][31:0] = {16'(c_q), 16'(c_i)};
      if (!word_read[slot][1]) captured[slot][63:32] = {16'(p_q), 16'(p_i)};
      if (word_read[slot][3]) begin
        checks++;
        void'(capture_slot_matches(ant, found, slot, 1));
      end
    end
  endtask

  // Feedback pairing: a valid captured feedback sample is the pushed sample from delay - jump cycles before.
  // Returns the delay at captured slot 0, or NEVER when none fits. The delay is sought from slot
  // search_from on, so that a caller can take it from slots it trusts and judge the others by it.
  task automatic check_feedback(input int ant, input bit receiver_reset_seen, input string what,
                                input int search_from = 0);
    int delay;
    int jump0;
    int unexplained;
    int alternations;
    int previous_fill;
    int last_fill;
    delay = NEVER;
    jump0 = captured[0][117:114];
    for (int slot = search_from; slot < 1024 && delay == NEVER; slot++) begin
      if (!word_read[slot][2] || !word_read[slot][3] || !captured[slot][124]) continue;
      for (int candidate = 1; candidate < 1024; candidate++) begin
        bit all;
        int tried;
        all = 1;
        tried = 0;
        for (int probe = slot; probe < 1024 && tried < 24 && all; probe++) begin
          int index;
          if (!word_read[probe][2] || !word_read[probe][3]) break;
          if (!captured[probe][124]) continue;
          if (captured[probe][117:114] != captured[slot][117:114]) break;
          index = capture_first_slot + probe - candidate;
          if (feedback_cycle[ant][index & (RING - 1)] != index) begin
            all = 0;
            break;
          end
          all = (feedback_history[ant][index & (RING - 1)][31:0] === captured[probe][95:64]);
          tried++;
        end
        if (all && tried >= 8) begin
          delay = candidate + signed4(int'(captured[slot][117:114]) - jump0);
          break;
        end
      end
    end
    loop_delay = delay;
    check(delay != NEVER, $sformatf("%s: no loop delay pairs the captured feedback with the sent samples", what));
    if (delay == NEVER) return;
    unexplained = 0;
    alternations = 0;
    previous_fill = -1;
    last_fill = -1;
    for (int slot = 0; slot < 1024; slot++) begin
      int index;
      int jump;
      int fill;
      logic [33:0] sent;
      if (!word_read[slot][2] || !word_read[slot][3]) continue;
      jump = signed4(int'(captured[slot][117:114]) - jump0);
      fill = captured[slot][122:118];
      index = capture_first_slot + slot - (delay - jump);
      sent = feedback_history[ant][index & (RING - 1)];
      if (feedback_cycle[ant][index & (RING - 1)] != index) continue;
      if (captured[slot][124]) begin
        checks++;
        if (captured[slot][95:64] !== sent[31:0] || sent[33:32] != 2'b11)
          fail($sformatf("%s: capture slot %0d feedback %h (jump %0d, fill %0d), expected the sample %h sent %0d cycles before",
                         what, slot, captured[slot][95:64], jump, fill, sent[31:0], delay - jump));
        check(fill >= 3 && fill <= 13, $sformatf("%s: capture slot %0d valid feedback with fill %0d", what, slot, fill));
        if (fill != last_fill) begin
          if (fill == previous_fill) alternations++;
          previous_fill = last_fill;
          last_fill = fill;
        end
      end else if (sent[33:32] == 2'b11 && !receiver_reset_seen) begin
        bit slip;
        slip = (slot > 0 && word_read[slot - 1][3] && captured[slot - 1][117:114] != captured[slot][117:114]) ||
               (slot < 1023 && word_read[slot + 1][3] && captured[slot + 1][117:114] != captured[slot][117:114]);
        if (!slip) unexplained++;
      end else if (sent[33:32] != 2'b11) begin
        checks++;
      end
    end
    check(unexplained == 0, $sformatf("%s: %0d captured feedback samples invalid with no slip or reset", what,
                                      unexplained));
    fill_alternations = alternations;
  endtask

  task automatic corr_clear();
    reg_write(STATUS, 32'h20);
    reg_write(CORR_CLEAR, 32'h1);
    wait_clear_end(2000, "correlation clear");
    expected_sums.clear();
  endtask

  task automatic corr_pass(input int source_a, input int source_b, input int offset, output int cycles);
    logic [31:0] value;
    reg_write(CORR_CFG, {5'd0, 11'(offset), 13'd0, 2'(source_b), 1'(source_a)});
    reg_expect(CORR_CFG, {5'd0, 11'(offset), 13'd0, 2'(source_b), 1'(source_a)}, 32'h07FF_0007, "CORR_CFG");
    reg_write(CORR_START, 32'h1);
    wait_status(1, 8000, "correlation pass");
    reg_write(STATUS, 32'h2);
    reg_read(CORR_CYCLES, value);
    cycles = value[15:0];
    check(cycles == 2048, $sformatf("CORR_CYCLES %0d after a full pass, expected 2048", cycles));
    expected_sums.pass(captured, source_a, source_b, offset);
  endtask

  // Reads the count of every node, and the other fields of nodes that hold or should hold pairs.
  task automatic check_correlation(input string what, input bit only_counts, input int extent = 16);
    for (int node = 0; node < 256; node++) begin
      logic [63:0] field[4];
      longint expected[4];
      if (node / 16 >= extent || node % 16 >= extent) continue;
      expected[0] = expected_sums.cross_re[node];
      expected[1] = expected_sums.cross_im[node];
      expected[2] = expected_sums.energy[node];
      expected[3] = expected_sums.count[node];
      for (int k = 3; k >= 0; k--) begin
        logic [31:0] low;
        logic [31:0] high;
        if (k < 3 && (only_counts || (expected[3] == 0 && field[3] === 64'd0))) break;
        reg_read(CORRELATION + 32 * node + 8 * k, low);
        reg_read(CORRELATION + 32 * node + 8 * k + 4, high);
        field[k] = {high, low};
        checks++;
        if (field[k] !== 64'(expected[k]))
          fail($sformatf("%s: node (%0d,%0d) field %0d = %0d, expected %0d", what, node / 16, node % 16, k,
                         $signed(field[k]), expected[k]));
      end
    end
  endtask

  function automatic int nodes_used(int axis_value);
    int used;
    used = 0;
    for (int node = 0; node < 256; node++)
      if (expected_sums.count[node] != 0 && ((axis_value < 0) || node / 16 == axis_value || node % 16 == axis_value))
        used++;
    return used;
  endfunction

  // RESETS
  // rst_n falls the given fraction of a core cycle after an edge.
  task automatic start_core_reset(input real phase = 0.25);
    @(posedge core_clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    model.core_reset();
    lane_enable = 0;
    page_model[0] = 0;
    page_model[1] = 0;
    tab_data_known = '{0, 0, 0};
  endtask

  // Released a quarter cycle after a core edge, half an hclk cycle after an hclk edge.
  task automatic end_core_reset();
    @(posedge hclk);
    #(hclk_period_ns / 8.0);
    @(posedge core_clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(period_ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(40);
    end_core_reset();
    @(posedge hclk);
    #(hclk_period_ns / 8.0);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    wait_cycles(4);
  endtask

  // Enables checking of every lane from the slots loaded after now.
  task automatic check_lanes_from_now();
    check_from[0] = cycle + 1;
    check_from[1] = cycle + 1;
    hold_from[0] = NEVER;
    hold_from[1] = NEVER;
    check_launch_from = cycle + LATENCY;
    check_on = 1;
  endtask

  // Sends antenna traffic of a small configuration: shifts keep coordinates below three cells.
  task automatic setup_small(input int ant_mask, input bit both_pages);
    for (int ant = 0; ant < 2; ant++) begin
      if (!ant_mask[ant]) continue;
      write_random_gains(ant, 3000);
      write_shift(ant, 26, 25, 25);
      write_page(3 << (2 * ant), 4, 1);
    end
    write_lane_enable(4'hF);
    commit_in_gap(ant_mask);
    if (both_pages) for (int ant = 0; ant < 2; ant++) if (ant_mask[ant]) write_page(3 << (2 * ant), 4, 1);
  endtask

  // With no offset and no jitter the observation edges fall on the bench's own event times.
  task automatic start_feedback(input int source, input real offset_ppm, input real jitter_ns, input int prefill);
    @(posedge core_clk);
    #(period_ns / 4.0);
    loop_source = source;
    u_obs0.period_ns = period_ns * (1.0 + offset_ppm * 1.0e-6);
    u_obs1.period_ns = period_ns * (1.0 - offset_ppm * 0.5e-6);
    u_obs0.jitter_ns = jitter_ns;
    u_obs1.jitter_ns = jitter_ns;
    for (int k = 0; k < prefill; k++) begin
      u_obs0.push({1'b1, 32'd0});
      u_obs1.push({1'b1, 32'd0});
    end
    loop_push = 1;
    u_obs0.running = 1;
    u_obs1.running = 1;
  endtask

  // TESTS
  // WORKLOAD
  task automatic test_workload();
    int corr_cycles;
    int lowest;
    int highest;
    real rate;
    real lowest_rate;
    int offset;
    power_on_reset();
    min_checks = 30000;
    expect_clock = 1;
    expect_ready = 1;
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // Gain shifts of 25 and 26 reach every gain entry with full-scale samples.
    for (int ant = 0; ant < 2; ant++) begin
      write_random_gains(ant, 4000);
      write_shift(ant, 25 + ant, 20 + $urandom_range(2), 19 + $urandom_range(2));
    end
    write_page(4'h3, 16, 1, 1);
    write_lane_enable(4'hF);
    check_lanes_from_now();
    commit_in_gap(3);
    reg_expect(PAGE, 32'h3, 32'hFFFF_FFFF, "PAGE after the first commit");
    $display("dpd_tb: configured at %0.1f us, waits %0d", $realtime / 1000.0, u_ahb.last_waits);

    // latency marker
    marker_armed = 1;
    marker_request = 1;
    wait_cycles(40);
    lowest = NEVER;
    highest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int latency;
      latency = marker_launch[lane] - marker_slot + 1;
      check(marker_launch[lane] >= 0, $sformatf("lane %0d: the marker never arrived", lane));
      check(latency == LATENCY, $sformatf("lane %0d latency %0d cycles, the specification states %0d", lane,
                                          latency, LATENCY));
      if (latency < lowest) lowest = latency;
      if (latency > highest) highest = latency;
    end
    marker_armed = 0;

    // continuous traffic with the observation loop closed through the DAC lanes
    start_feedback(LOOP_DAC, 0.0, 0.0, 48);
    traffic = '{RANDOM, RANDOM};
    frame_every = 1536;
    wait_cycles(200);
    lane_window_from = cycle + 30;
    lane_window_to = lane_window_from + 4000;
    wait_cycles(4100);
    lowest_rate = 2.0;
    for (int lane = 0; lane < 4; lane++) begin
      rate = real'(lane_window_count[lane]) / real'(lane_window_to - lane_window_from);
      if (rate < lowest_rate) lowest_rate = rate;
    end
    check(lowest_rate == 1.0, $sformatf("lowest lane rate %0.4f samples per cycle with continuous inputs",
                                        lowest_rate));

    // Second gain tables with the low ten bits of every entry inverted, so each of those bits is seen
    // at both levels.
    for (int ant = 0; ant < 2; ant++) begin
      int gains[32];
      for (int entry = 0; entry < 32; entry++) gains[entry] = model.shadow_gain[ant][entry] ^ 32'h3FF;
      write_gains(ant, gains);
    end
    commit_in_gap(3, 2);
    wait_cycles(2000);

    $display("dpd_tb: traffic checked at %0.1f us", $realtime / 1000.0);
    start_capture(0, 0);
    finish_capture("workload capture");
    read_capture(1024, 1);
    $display("dpd_tb: capture read at %0.1f us, waits %0d", $realtime / 1000.0, u_ahb.last_waits);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "workload capture");
    check_feedback(0, 0, "workload capture");
    offset = (loop_delay == NEVER) ? 64 : loop_delay + LATENCY - 1;
    corr_clear();
    corr_pass(0, 2, offset, corr_cycles);
    check_correlation("workload default pass", 0);
    check(nodes_used(-1) > 20, $sformatf("the default pass reached only %0d nodes", nodes_used(-1)));

    $display("FIGURE lane_samples_per_cycle %0.3f", lowest_rate);
    $display("FIGURE latency_cycles %0d", highest);
    $display("FIGURE latency_spread_cycles %0d", highest - lowest);
    $display("FIGURE corr_cycles_per_sample %0.3f", real'(corr_cycles) / 1024.0);
    wait_cycles(40);
  endtask

  // VECTORS
  task automatic count_lines(input string path, output int lines);
    int file;
    string text;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      lines = -1;
      return;
    end
    while ($fgets(text, file) != 0) if (text.len() > 1) lines++;
    $fclose(file);
  endtask

  task automatic test_vectors();
    logic [63:0] setup[0:65535];
    int setup_lines;
    int expected_lines;
    int writes;
    power_on_reset();
    expect_clock = 1;
    expect_ready = 1;
    count_lines("tests/cases/vectors/setup.hex", setup_lines);
    count_lines("tests/cases/vectors/input.hex", vector_lines);
    count_lines("tests/cases/vectors/expected.hex", expected_lines);
    if (setup_lines <= 0 || vector_lines <= 0 || expected_lines <= 0) return;
    check(vector_lines == expected_lines, $sformatf("input.hex has %0d lines, expected.hex %0d", vector_lines,
                                                    expected_lines));
    if (setup_lines > 65536 || vector_lines > 65536) begin
      fail("vector files too long for the bench");
      return;
    end
    $readmemh("tests/cases/vectors/setup.hex", setup, 0, setup_lines - 1);
    $readmemh("tests/cases/vectors/input.hex", vector_input, 0, vector_lines - 1);
    $readmemh("tests/cases/vectors/expected.hex", vector_expected, 0, vector_lines - 1);
    min_checks = 4 * vector_lines;
    writes = 0;
    for (int line = 0; line < setup_lines; line++) begin
      if (setup[line] == 64'hFFFF_FFFF_0000_0000) break;
      reg_write(setup[line][63:32], setup[line][31:0]);
      writes++;
    end
    check(setup[writes] == 64'hFFFF_FFFF_0000_0000, "setup.hex does not end with its terminator");
    wait_cycles(40);
    vector_index = 0;
    traffic[0] = VECTORS;
    wait_cycles(vector_lines + 2 * LATENCY + 10);
    traffic[0] = IDLE;
    $display("dpd_tb: %0d setup writes, %0d vector lines compared on four lanes", writes, vector_lines);
  endtask

  // COMMIT
  // Commit during traffic; finds the tagged slot from the lanes and requires one slot for all of them.
  task automatic commit_in_traffic(input int mask, input string what);
    int issue;
    int done;
    int new_epoch[2];
    int first_check;
    int last_check;
    int common;
    issue = cycle;
    for (int ant = 0; ant < 2; ant++) if (mask[ant]) hold_from[ant] = issue - 12;
    reg_write(COMMIT, mask);
    done = cycle;
    for (int ant = 0; ant < 2; ant++)
      if (mask[ant]) begin
        new_epoch[ant] = model.commit(ant);
        page_model[ant] ^= 1;
      end
    wait_cycles(LATENCY + 40);
    @(negedge core_clk);
    first_check = issue - 12;
    last_check = cycle - LATENCY;
    common = NEVER;
    for (int k = issue - 6; k <= done + 2 && common == NEVER; k++) begin
      bit all;
      all = 1;
      for (int ant = 0; ant < 2 && all; ant++) begin
        if (!mask[ant]) continue;
        model.probe_on = 1;
        model.probe_antenna = ant;
        model.probe_first = k;
        model.probe_epoch = new_epoch[ant];
        for (int role = 0; role < 2 && all; role++)
          for (int slot = first_check; slot <= last_check && all; slot++)
            all &= lane_matches(2 * ant + role, slot, 0);
        model.probe_on = 0;
      end
      if (all) common = k;
    end
    check(common != NEVER, $sformatf("%s: no single switch slot from %0d to %0d fits every lane", what,
                                     issue - 6, done + 2));
    if (common == NEVER) common = done;
    for (int ant = 0; ant < 2; ant++) begin
      if (!mask[ant]) continue;
      model.relabel(ant, common, last_check + LATENCY + 8, new_epoch[ant]);
      for (int lane = 2 * ant; lane < 2 * ant + 2; lane++)
        for (int slot = first_check; slot <= last_check; slot++) check_lane_slot(lane, slot);
      hold_from[ant] = NEVER;
    end
    $display("dpd_tb: %s switched at slot %0d (commit issued at cycle %0d, done at %0d)", what, common, issue,
             done);
  endtask

  task automatic test_commit();
    logic [71:0] word_before;
    logic [71:0] word_after;
    power_on_reset();
    min_checks = 20000;
    expect_clock = 1;
    expect_ready = 1;

    // epoch A on page 1
    write_random_gains(0, 5000);
    write_shift(0, 26, 21, 20);
    write_page(4'h3, 16, 1);
    setup_small(2, 1);
    write_lane_enable(4'hF);
    check_lanes_from_now();
    commit_in_gap(1);
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after commit A");
    traffic = '{RANDOM, RANDOM};
    wait_cycles(1500);

    // epoch B on page 0, and a write just after its commit that must go to the new shadow page
    pause_traffic(1, 8);
    write_random_gains(0, 5000);
    write_shift(0, 25, 20, 21);
    write_page(4'h3, 16, 1);
    word_before = random_word(1);
    write_node(0, 3, 5, word_before);
    word_after = random_word(0);
    for (int tap = 0; tap < TAPS; tap++) begin
      reg_write(TAB_DATA0 + 4 * tap, {8'd0, word_after[24 * tap +: 24]});
      tab_data_written[tap] = {8'd0, word_after[24 * tap +: 24]};
    end

    // The table write follows the commit on the next bus cycle, inside the commit's holdoff.
    reg_write(COMMIT, 32'h1);
    void'(model.commit(0));
    page_model[0] ^= 1;
    reg_write(TAB_WRITE, {22'd0, 2'd0, 4'd3, 4'd5});
    model.write_table(0, 3, 5, word_after);
    resume_traffic(1);
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after commit B");
    wait_cycles(2500);

    // epoch C: only the coefficients rewritten, so gains and shifts of B stay
    write_page(4'h3, 16, 1);
    commit_in_gap(1);
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after commit C");
    wait_cycles(2500);

    // shift change committed in traffic on both antennas
    write_shift(0, 26, 22, 19);
    write_shift(1, 25, 26, 25);
    commit_in_traffic(3, "shift commit of both antennas");
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after commit D");
    wait_cycles(1500);

    // a commit naming neither antenna does nothing
    reg_write(COMMIT, 32'h0);
    wait_cycles(500);
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after an empty commit");

    // gain table change committed in traffic on antenna 0 alone
    write_random_gains(0, 8000);
    commit_in_traffic(1, "gain commit of antenna 0");
    wait_cycles(1500);
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after commit E");
  endtask

  // CAPTURE AND CORRELATION
  task automatic count_forwarding(output int same_node);
    int last_node;
    same_node = 0;
    last_node = -1;
    for (int slot = 0; slot < 1024; slot++) begin
      int node;
      node = nearest_node(captured[slot][104:96]) * 16 + nearest_node(captured[slot][113:105]);
      if (captured[slot][123] && node == last_node) same_node++;
      last_node = captured[slot][123] ? node : -1;
    end
  endtask

  task automatic test_capture_corr();
    int corr_cycles;
    int same_node;
    int first_frame;
    int row;
    int column;
    power_on_reset();
    min_checks = 20000;
    expect_clock = 1;
    expect_ready = 1;
    write_random_gains(0, 3000);
    write_shift(0, 26, 21, 20);
    write_page(4'h3, 16, 2);
    setup_small(2, 0);
    write_lane_enable(4'hF);
    check_lanes_from_now();
    commit_in_gap(1);
    start_feedback(LOOP_INPUT, 0.0, 0.0, 24);
    loop_invalid_percent = 4;
    traffic = '{CLUSTERED, RANDOM};
    gap_percent = '{8, 5};
    wait_cycles(600);

    // immediate capture of antenna 0
    start_capture(0, 0);
    finish_capture("immediate capture");
    read_capture(1024, 1);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "immediate capture");
    check_feedback(0, 0, "immediate capture");
    reg_write(CAPTURE + 16 * 5, ~captured[5][31:0]);
    reg_expect(CAPTURE + 16 * 5, captured[5][31:0], 32'hFFFF_FFFF, "CAPTURE word after a write to the window");
    count_forwarding(same_node);
    check(same_node > 100, $sformatf("only %0d consecutive samples on one node", same_node));

    corr_clear();
    corr_pass(0, 2, loop_delay == NEVER ? 20 : loop_delay, corr_cycles);
    check_correlation("default pass", 0);
    $display("dpd_tb: default pass checked at %0.1f us over %0d nodes", $realtime / 1000.0, nodes_used(-1));
    row = 0;
    column = 0;
    for (int node = 0; node < 256; node++) begin
      if (expected_sums.count[node] != 0 && node / 16 == 15) row++;
      if (expected_sums.count[node] != 0 && node % 16 == 15) column++;
    end
    check(row > 0 && column > 0, $sformatf("row 15 reached by %0d nodes, column 15 by %0d", row, column));
    corr_pass(0, 1, 0, corr_cycles);
    corr_pass(1, 1, -1, corr_cycles);
    corr_pass(0, 0, -1, corr_cycles);
    corr_pass(0, 0, 1000, corr_cycles);
    corr_pass(1, 2, -1000, corr_cycles);
    corr_pass(1, 0, 3, corr_cycles);
    corr_pass(1, 3, loop_delay == NEVER ? 20 : loop_delay, corr_cycles);
    reg_write(CORRELATION + 32 * 17, 32'h1234_5678);
    check_correlation("input by peaking, drives by themselves at -1 and passes at the capture's ends", 0);

    // capture of antenna 1 at the next frame
    start_capture(1, 1);
    reg_expect(STATUS, 32'h120, 32'hF20, "STATUS while armed");
    wait_cycles(300);
    reg_expect(STATUS, 32'h120, 32'hF21, "STATUS while armed with no frame");
    frame_request = 1;
    wait_cycles(4);
    first_frame = frame_slot;
    finish_capture("frame capture");
    read_capture(256, 1);
    check_capture(1, first_frame, first_frame, "frame capture");
    check(captured[0][125] === 1'b1, "the frame capture does not start with a marked slot");
    check_feedback(1, 0, "frame capture");

    // the clear empties every node
    corr_clear();
    check_correlation("after the clear", 1);
  endtask

  // FEEDBACK FREQUENCY OFFSET
  task automatic read_field(input logic [31:0] address, input int low, input int width, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = (data >> low) & ((1 << width) - 1);
  endtask

  function automatic bit capture_has_jump();
    for (int slot = 1; slot < 1024; slot++)
      if (word_read[slot][3] && captured[slot][117:114] != captured[0][117:114]) return 1;
    return 0;
  endfunction

  // Default pass in loop-back read from the hardware: every pair gives a.b = |a|^2 and no cross term,
  // so the gain of each node is exactly one when the pairing is right.
  task automatic check_loopback_pass(input string what, input int extent);
    int nodes;
    nodes = 0;
    for (int node = 0; node < 256; node++) begin
      logic [31:0] word[8];
      longint cross_re;
      longint cross_im;
      longint energy;
      longint count;
      if (node / 16 >= extent || node % 16 >= extent) continue;
      for (int k = 0; k < 8; k++) reg_read(CORRELATION + 32 * node + 4 * k, word[k]);
      cross_re = {word[1], word[0]};
      cross_im = {word[3], word[2]};
      energy = {word[5], word[4]};
      count = {word[7], word[6]};
      if (count == 0) continue;
      nodes++;
      checks++;
      if (cross_re != energy || cross_im != 0)
        fail($sformatf("%s: node (%0d,%0d) gain %0d/%0d and cross term %0d over %0d pairs", what, node / 16,
                       node % 16, cross_re, energy, cross_im, count));
    end
    check(nodes > 2, $sformatf("%s: only %0d nodes collected pairs", what, nodes));
  endtask

  // With fb_clk faster than core_clk the fill climbs to the top of the reader's band and the reader
  // slips back. The top is learnt from FBn_STATUS, so the capture starts there whatever the band.
  task automatic capture_at_band_top(input int ant, input string what);
    logic [31:0] status;
    int slips_before;
    int top;
    int start;
    int slip_slot;
    int first;
    int last;

    // highest fill read before a slip
    reg_read(FB0_STATUS + 4 * ant, status);
    slips_before = status[15:0];
    top = status[20:16];
    start = cycle;
    while (status[15:0] == slips_before && cycle - start < 8000) begin
      if (status[20:16] > top) top = status[20:16];
      reg_read(FB0_STATUS + 4 * ant, status);
    end
    check(status[15:0] != slips_before, $sformatf("%s: receiver %0d never slipped in 8000 cycles", what, ant));

    // the fill back at the top after the re-centring
    start = cycle;
    while (status[20:16] < top && cycle - start < 8000) reg_read(FB0_STATUS + 4 * ant, status);
    check(status[20:16] >= top, $sformatf("%s: the fill of receiver %0d never climbed back to %0d in 8000 cycles",
                                          what, ant, top));
    $display("dpd_tb: %s: highest fill %0d before a slip, capture started at fill %0d", what, top, status[20:16]);
    start_capture(ant, 0);
    finish_capture(what);

    // The capture holds one slip, found by halving. The slots before it are at the top fill and
    // the pairing is taken from the slots after it, where the reader has just centred the fill.
    for (int slot = 0; slot < 1024; slot++) begin
      captured[slot] = 'x;
      for (int k = 0; k < 4; k++) word_read[slot][k] = 0;
    end
    read_capture_words(0, 0, 15);
    read_capture_words(3, 0, 15);
    read_capture_words(3, 1023, 1023);
    slip_slot = NEVER;
    if (captured[1023][117:114] != captured[0][117:114]) begin
      int low;
      low = 0;
      slip_slot = 1023;
      while (slip_slot - low > 1) begin
        int middle;
        middle = (low + slip_slot) / 2;
        read_capture_words(3, middle, middle);
        if (captured[middle][117:114] == captured[0][117:114]) low = middle;
        else slip_slot = middle;
      end
    end
    check(slip_slot != NEVER, $sformatf("%s: no slip in the capture", what));
    if (slip_slot == NEVER) return;
    first = (slip_slot > 64) ? slip_slot - 64 : 0;
    last = (slip_slot < 1023 - 32) ? slip_slot + 32 : 1023;
    read_capture_words(3, first, last);
    read_capture_words(2, first, last);
    check_capture(ant, capture_issue_cycle - 40, capture_done_cycle + 4, what);
    check_feedback(ant, 0, what, slip_slot);
    $display("dpd_tb: %s: slip at capture slot %0d, feedback of slots %0d to %0d checked", what, slip_slot, first,
             last);
  endtask

  task automatic test_fb_offset();
    int slips;
    int slips_before;
    int fill;
    int corr_cycles;
    int tries;
    int alternations;
    int slip_slot;
    bit jumped;
    logic [31:0] first_word;
    logic [31:0] last_word;
    power_on_reset();
    min_checks = 8000;
    expect_clock = 1;
    expect_ready = 1;
    setup_small(3, 0);
    check_lanes_from_now();
    start_feedback(LOOP_INPUT, 3000.0, 0.06, 160);
    traffic = '{RANDOM, RANDOM};
    wait_cycles(200);

    // capture A just after a slip, so none falls inside it
    read_field(FB0_STATUS, 0, 16, slips_before);
    slips = slips_before;
    tries = 0;
    while (slips == slips_before && tries < 400) begin
      read_field(FB0_STATUS, 0, 16, slips);
      tries++;
    end
    check(slips != slips_before, "receiver 0 never slipped with a 3000 ppm offset");
    reg_expect(STATUS, 32'h4, 32'h4, "STATUS slip bit of receiver 0");
    start_capture(0, 0);
    finish_capture("capture A");
    read_capture(1024, 0);
    read_capture_words(2, 0, 383);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "capture A");
    check_feedback(0, 0, "capture A");
    alternations = fill_alternations;
    check(!capture_has_jump(), "capture A holds a slip");
    corr_clear();
    reg_write(CORR_CFG, {5'd0, 11'(loop_delay == NEVER ? 20 : loop_delay), 13'd0, 2'd2, 1'd0});
    reg_write(CORR_START, 32'h1);
    wait_status(1, 8000, "capture A pass");
    reg_write(STATUS, 32'h2);
    check_loopback_pass("capture A", 4);

    // capture B started near the low end of the fill, so a slip falls inside it
    jumped = 0;
    for (int attempt = 0; attempt < 4 && !jumped; attempt++) begin
      fill = 16;
      tries = 0;
      while (fill > 4 && tries < 400) begin
        read_field(FB0_STATUS, 16, 5, fill);
        tries++;
      end
      start_capture(0, 0);
      finish_capture("capture B");
      reg_read(CAPTURE + 12, first_word);
      reg_read(CAPTURE + 16 * 1023 + 12, last_word);
      jumped = first_word[21:18] != last_word[21:18];
    end
    check(jumped, "no capture B held a slip");
    read_capture(1024, 0);
    slip_slot = 0;
    for (int slot = 1; slot < 1024; slot++)
      if (captured[slot][117:114] != captured[slot - 1][117:114] && slip_slot == 0) slip_slot = slot;
    read_capture_words(2, slip_slot - 96, slip_slot + 96);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "capture B");
    check_feedback(0, 0, "capture B");
    alternations += fill_alternations;
    corr_clear();
    reg_write(CORR_CFG, {5'd0, 11'(loop_delay == NEVER ? 20 : loop_delay), 13'd0, 2'd2, 1'd0});
    reg_write(CORR_START, 32'h1);
    wait_status(1, 8000, "capture B pass");
    reg_write(STATUS, 32'h2);
    check_loopback_pass("capture B", 4);
    check(alternations > 0, "the fill never alternated within a capture");
    $display("dpd_tb: slip at capture B slot %0d, %0d fill alternations seen", slip_slot, alternations);

    read_field(FB0_STATUS, 24, 1, fill);
    check(fill == 1, "receiver 0 not running");
    read_field(FB0_STATUS + 4, 0, 16, slips);
    check(slips > 0, "receiver 1 never slipped with a 1500 ppm offset");
    reg_expect(STATUS, 32'hC, 32'hC, "STATUS slip bits");
    reg_write(STATUS, 32'hC);

    // Receiver 1 at 2,000 ppm fast, the largest offset allowed. Its queue has drained at 1,500 ppm
    // by now, and an empty queue sends invalid samples that the pairing cannot place, so it is refilled.
    u_obs1.period_ns = period_ns / 1.002;
    for (int k = 0; k < 64; k++) u_obs1.push({1'b1, 32'd0});
    capture_at_band_top(1, "capture of antenna 1 from the top of the fill band");
  endtask

  // CORE RESET
  // A core reset of 38 cycles, in which the lanes must fall quiet and TREADY low.
  task automatic pulse_core_reset();
    check_on = 0;
    expect_clock = 0;
    expect_ready = -1;
    start_core_reset();
    wait_cycles(2);
    expect_quiet = 1;
    expect_ready = 0;
    wait_cycles(36);
    expect_quiet = 0;
    expect_ready = -1;
    end_core_reset();
  endtask

  // RESET ENTRY AND RELEASE AT EVERY PHASE
  // The sample launched at the edge that first sees rst_n low goes out whole or not at all.
  function automatic void check_reset_edge_sample(int lane, int slot, int enables, int phase_ps,
                                                  logic clock[2], logic [15:0] data[2], logic frame[2]);
    int ant;
    bit enabled;
    bit marked;
    int y_i;
    int y_q;
    bit whole;
    bit nothing;
    ant = lane / 2;
    enabled = enables[lane];
    marked = model.frame(ant, slot) && enabled;
    y_i = 0;
    y_q = 0;
    if (model.valid(ant, slot) && enabled && !model.lane_output(lane, slot, y_i, y_q)) begin
      fail($sformatf("lane %0d slot %0d: the bench does not know the configuration", lane, slot));
      return;
    end
    whole = clock[0] === 1'b1 && clock[1] === 1'b0 && data[0] === 16'(y_i) && data[1] === 16'(y_q) &&
            frame[0] === marked && frame[1] === marked;
    nothing = clock[0] === 1'b0 && clock[1] === 1'b0 && data[0] === 16'd0 && data[1] === 16'd0 &&
              frame[0] === 1'b0 && frame[1] === 1'b0;
    checks++;
    if (!whole && !nothing)
      fail($sformatf("rst_n fell %0d ps after an edge: lane %0d split the sample of slot %0d launched at the reset edge, clock %b/%b I %0d Q %0d frame %b/%b, expected clock 1/0 I %0d Q %0d frame %0d/%0d or no sample",
                     phase_ps, lane, slot, clock[0], clock[1], signed16(data[0]), signed16(data[1]), frame[0], frame[1],
                     y_i, y_q, marked, marked));
  endfunction

  // After the release a lane switches on at one slot of the early LANE_EN write. Finds the latest
  // slot that fits for each lane and compares every slot launched between the release and the
  // write's end. Invalid slots send zero either way, so the lane must be on by the slot of the
  // first transfer, or the window could not show a sample loaded twice.
  task automatic check_release_window(input int first, input int last, input string what);
    for (int lane = 0; lane < 4; lane++) begin
      int switch_slot;
      switch_slot = NEVER;
      for (int candidate = last + 1; candidate >= first && switch_slot == NEVER; candidate--) begin
        bit all;
        all = 1;
        for (int slot = first; slot <= last; slot++)
          lane_enable_at[(slot + LATENCY - 1) & (RING - 1)][lane] = slot >= candidate;
        for (int slot = first; slot <= last && all; slot++) all &= lane_matches(lane, slot, 0);
        if (all) switch_slot = candidate;
      end
      check(switch_slot != NEVER,
            $sformatf("%s: lane %0d fits the model of the transferred samples with no switch of its enable from slot %0d to %0d",
                      what, lane, first, last + 1));
      if (switch_slot != NEVER)
        check(switch_slot <= transfer_slot[lane / 2],
              $sformatf("%s: lane %0d switched on at slot %0d, after the first transfer at slot %0d", what, lane,
                        switch_slot, transfer_slot[lane / 2]));
      if (switch_slot == NEVER) begin
        switch_slot = last + 1;
        for (int slot = first; slot <= last && switch_slot > last; slot++)
          if (record_i[lane][slot & (RING - 1)] !== 16'd0 || record_q[lane][slot & (RING - 1)] !== 16'd0)
            switch_slot = slot;
      end
      for (int slot = first; slot <= last; slot++)
        lane_enable_at[(slot + LATENCY - 1) & (RING - 1)][lane] = slot >= switch_slot;
      for (int slot = first; slot <= last; slot++) check_lane_slot(lane, slot);
    end
  endtask

  task automatic reset_phase_sweep(input int rounds);
    logic [31:0] unused;
    int outcome;
    int attempts;
    int enables;
    int slot;
    int release_cycle;
    int enabled_cycle;
    logic clock[4][2];
    logic [15:0] data[4][2];
    logic frame[4][2];
    edge_watch = 1;
    clock_watch = 1;
    frame_every = 3;
    for (int round = 0; round < rounds; round++) begin
      int phase_ps;
      string what;
      phase_ps = 1 + (998 * round) / (rounds - 1);
      wait_cycles(60);

      // entry at the chosen phase, with every lane sending
      enables = lane_enable;
      check_on = 0;
      expect_clock = 0;
      expect_ready = -1;
      start_core_reset(real'(phase_ps) / 1000.0);
      frame_every = 0;
      @(posedge core_clk);
      #(period_ns / 4.0);
      slot = cycle - (LATENCY - 1);
      for (int lane = 0; lane < 4; lane++) begin
        clock[lane][0] = tx_fclk[lane];
        data[lane][0] = dac_data[lane];
        frame[lane][0] = dac_frame[lane];
      end
      #(period_ns / 2.0);
      for (int lane = 0; lane < 4; lane++) begin
        clock[lane][1] = tx_fclk[lane];
        data[lane][1] = dac_data[lane];
        frame[lane][1] = dac_frame[lane];
        check_reset_edge_sample(lane, slot, enables, phase_ps, clock[lane], data[lane], frame[lane]);
      end

      // sample A presented through the reset and held until its transfer
      @(posedge core_clk);
      expect_quiet = 1;
      expect_ready = 0;
      for (int ant = 0; ant < 2; ant++) begin
        held_sample[ant][0] = random_sample();
        held_sample[ant][1] = random_sample();
        traffic[ant] = HELD;
        hold_until_transfer[ant] = 1;
        transfer_slot[ant] = NEVER;
      end
      wait_cycles(31);
      expect_quiet = 0;
      expect_ready = -1;
      end_core_reset();
      release_cycle = cycle;

      // LANE_EN as early as the bus takes it
      attempts = 0;
      outcome = u_ahb.ERROR;
      while (outcome != u_ahb.OKAY && attempts < 8) begin
        bus(1, LANE_EN, 32'hF, unused, outcome);
        attempts++;
      end
      check(outcome == u_ahb.OKAY, $sformatf("LANE_EN write after the core reset still refused after %0d attempts",
                                             attempts));
      lane_enable = 4'hF;
      enabled_cycle = cycle;
      check_from[0] = enabled_cycle + 2 - (LATENCY - 1);
      check_from[1] = check_from[0];
      check_launch_from = enabled_cycle + 2;
      check_on = 1;
      expect_clock = 1;
      expect_ready = 1;
      frame_every = 3;
      wait_cycles(LATENCY + 4);
      what = $sformatf("release with sample A held on both antennas (rst_n fell %0d ps after an edge)", phase_ps);
      check(!hold_until_transfer[0] && !hold_until_transfer[1], $sformatf("%s: A never transferred", what));
      $display("dpd_tb: core reset at %0d ps, released at cycle %0d, A transferred at slot %0d, LANE_EN written at cycle %0d",
               phase_ps, release_cycle, transfer_slot[0], enabled_cycle);
      check_release_window(release_cycle + 4 - (LATENCY - 1), enabled_cycle + 1 - (LATENCY - 1), what);
    end
    for (int lane = 0; lane < 4; lane++)
      check(clock_rise[lane] < 0.0 || $realtime - clock_rise[lane] <= period_ns / 2.0 + 0.001,
            $sformatf("tx_fclk%0d high since %0.3f ns", lane, clock_rise[lane]));
    clock_watch = 0;
    edge_watch = 0;
  endtask

  task automatic test_core_reset();
    int outcome;
    int jump_before[2];
    logic [31:0] unused;
    int release_cycle;
    realtime release_time;
    power_on_reset();
    min_checks = 10000;
    expect_clock = 1;
    expect_ready = 1;
    setup_small(3, 1);
    check_lanes_from_now();
    start_feedback(LOOP_INPUT, 0.0, 0.0, 24);
    traffic = '{RANDOM, RANDOM};
    reg_write(IRQ_EN, 32'h3F);
    reg_expect(IRQ_EN, 32'h3F, 32'hFFFF_FFFF, "IRQ_EN before the reset");
    reg_write(CORR_CFG, 32'h0005_0005);
    start_capture(1, 1);
    wait_cycles(1500);
    reg_expect(STATUS, 32'h100, 32'hF00, "STATUS armed before the reset");

    // New shadow gains and shifts that no commit has taken: the reset must leave the active copies in force.
    for (int ant = 0; ant < 2; ant++) begin
      write_random_gains(ant, 6000);
      write_shift(ant, 24, 26, 26);
    end
    wait_cycles(200);

    // an access waiting when the reset asserts
    fork
      begin
        bus(1, LANE_EN, 32'h5, unused, outcome);
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        check_on = 0;
        expect_clock = 0;
        expect_ready = -1;
        start_core_reset();
      end
    join
    check(outcome == u_ahb.ERROR, $sformatf("access pending at the core reset ended with outcome %0d", outcome));
    wait_cycles(3);
    expect_quiet = 1;
    expect_ready = 0;
    bus(0, ID, 32'd0, unused, outcome);
    check(outcome == u_ahb.ERROR, $sformatf("read during the core reset ended with outcome %0d", outcome));
    bus(1, COMMIT, 32'h3, unused, outcome);
    check(outcome == u_ahb.ERROR, $sformatf("commit during the core reset ended with outcome %0d", outcome));
    wait_cycles(40);
    traffic_hold = 3;
    wait_cycles(8);

    // first access right after the reset
    expect_quiet = 0;
    expect_ready = -1;
    end_core_reset();
    release_cycle = cycle;
    release_time = $realtime;
    check_from[0] = release_cycle - 30;
    check_from[1] = release_cycle - 30;
    check_launch_from = release_cycle + 4;
    check_on = 1;
    $display("dpd_tb: rst_n released at %0.3f ns, first access follows", $realtime);

    // The hclk side learns of the release through a synchroniser, so an access within four hclk
    // cycles of it ends with ERROR and leaves the lanes disabled.
    expect_error(1, LANE_EN, 32'hF, "LANE_EN write in the first cycle after the core reset");
    $display("dpd_tb: its address phase at hclk edge %0.3f ns", u_ahb.address_time);
    check(u_ahb.address_time - release_time < 4.0 * hclk_period_ns,
          "the first access after the core reset started later than four hclk cycles");
    reg_expect(LANE_EN, 32'h0, 32'hFFFF_FFFF, "LANE_EN after a refused first access");
    write_lane_enable(4'hF);
    expect_clock = 1;
    expect_ready = 1;
    reg_expect(LANE_EN, 32'hF, 32'hFFFF_FFFF, "LANE_EN after the reset");
    reg_expect(PAGE, 32'h0, 32'hFFFF_FFFF, "PAGE after the reset");
    reg_expect(IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after the reset");
    reg_expect(CAP_CTRL, 32'h0, 32'hFFFF_FFFF, "CAP_CTRL after the reset");
    reg_expect(CORR_CFG, 32'h0, 32'hFFFF_FFFF, "CORR_CFG after the reset");
    reg_expect(FB_CTRL, 32'h0, 32'hFFFF_FFFF, "FB_CTRL after the reset");
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the reset");
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the reset");
    wait_cycles(40);

    // page 0 and the kept gains and shifts are in force
    traffic_hold = 0;
    wait_cycles(1500);
    commit_in_gap(3);
    reg_expect(PAGE, 32'h3, 32'hFFFF_FFFF, "PAGE after a commit following the reset");
    wait_cycles(1500);

    // a second reset with the pipeline full, released with traffic running
    pulse_core_reset();
    release_cycle = cycle;
    release_time = $realtime;
    check_from[0] = release_cycle - 30;
    check_from[1] = release_cycle - 30;
    check_launch_from = release_cycle + 4;
    check_on = 1;
    wait_cycles(4);
    expect_clock = 1;
    expect_ready = 1;
    wait_cycles(100);
    reg_expect(LANE_EN, 32'h0, 32'hFFFF_FFFF, "LANE_EN after the second reset");
    quiet_lane_enable(4'h3);
    wait_cycles(1000);

    // both receivers were held by the core reset and have centred again
    for (int receiver = 0; receiver < 2; receiver++) begin
      int running;
      int fill;
      read_field(FB0_STATUS + 4 * receiver, 24, 1, running);
      read_field(FB0_STATUS + 4 * receiver, 16, 5, fill);
      check(running == 1 && fill >= 3 && fill <= 13,
            $sformatf("receiver %0d after the core reset: running %0d, fill %0d", receiver, running, fill));
    end

    // A third reset with the observation clocks stopped, so that no reader centres again and
    // the jump counts read their reset value of zero. Each count must have something to clear
    // first, so that a count kept through the reset shows either before or after it.
    for (int receiver = 0; receiver < 2; receiver++) begin
      read_field(FB0_STATUS + 4 * receiver, 25, 4, jump_before[receiver]);
      $display("dpd_tb: receiver %0d jump count %0d before the third reset", receiver, jump_before[receiver]);
      check(jump_before[receiver] != 0, $sformatf("receiver %0d had no jump count to clear", receiver));
    end
    u_obs0.running = 0;
    u_obs1.running = 0;
    wait_cycles(20);
    pulse_core_reset();
    wait_cycles(4);
    expect_clock = 1;
    expect_ready = 1;
    wait_cycles(100);
    for (int receiver = 0; receiver < 2; receiver++) begin
      int jump;
      read_field(FB0_STATUS + 4 * receiver, 25, 4, jump);
      check(jump == 0, $sformatf("receiver %0d jump count %0d after a core reset", receiver, jump));
    end

    // resets entered at phases across a core cycle, with full traffic and every lane on
    quiet_lane_enable(4'hF);
    check_lanes_from_now();
    reset_phase_sweep(10);
  endtask

  // AHB RESET
  realtime hresetn_rise_time;

  // Returns on the given hclk edge after hresetn rises, or at the rise itself for zero.
  task automatic hclk_reset_pulse(input int cycles, input int settle = 2);
    hresetn = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout not high with OKAY during hresetn");
    repeat (cycles) @(posedge hclk);
    #(hclk_period_ns / 8.0);
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
    repeat (settle) @(posedge hclk);
  endtask

  // hresetn asserts after the address phase and "delay" more hclk edges (-1: before the address is sampled).
  task automatic interrupted_write(input logic [31:0] address, input logic [31:0] data, input int delay,
                                   output int outcome);
    logic [31:0] unused;
    fork
      bus(1, address, data, unused, outcome);
      begin
        @(negedge hclk);
        if (delay >= 0) repeat (delay + 1) @(posedge hclk);
        #(hclk_period_ns / 8.0);
        hclk_reset_pulse(3);
      end
    join
  endtask

  // A transfer with its address phase on the given hclk edge after hresetn rises, optionally after
  // an hresetn that abandoned a waiting LANE_EN write. LANE_EN reads 0x9 before, so that hrdata
  // holds a value that a read of ID cannot return.
  task automatic transfer_after_bus_reset(input int target_edge, input bit write, input bit abandon);
    logic [31:0] data;
    logic [31:0] unused;
    int outcome;
    int waits;
    int seen_edge;
    string what;
    what = $sformatf("with its address phase on hclk edge %0d after hresetn rose", target_edge);
    if (abandon) what = {what, ", after an abandoned access"};
    if (write) what = {"LANE_EN write of 0x6 ", what};
    else what = {"ID read ", what};
    write_lane_enable(4'h9);
    reg_expect(LANE_EN, 32'h9, 32'hFFFF_FFFF, "LANE_EN before the hclk reset");
    if (abandon) begin
      fork
        bus(1, LANE_EN, 32'h9, unused, outcome);
        begin
          @(negedge hclk);
          @(posedge hclk);
          #(hclk_period_ns / 8.0);
          hclk_reset_pulse(3, target_edge - 1);
        end
      join
      check(outcome == u_ahb.ABANDONED, $sformatf("%s: the earlier access ended with outcome %0d, not abandoned",
                                                  what, outcome));
    end else begin
      @(posedge hclk);
      #(hclk_period_ns / 8.0);
      hclk_reset_pulse(3, target_edge - 1);
    end
    bus(write, write ? LANE_EN : ID, 32'h6, data, outcome);
    waits = u_ahb.last_waits;
    seen_edge = int'($ceil((u_ahb.address_time - hresetn_rise_time) / hclk_period_ns));
    check(seen_edge == target_edge, $sformatf("%s: the address phase fell on edge %0d", what, seen_edge));
    check(outcome == u_ahb.OKAY, $sformatf("%s: outcome %0d", what, outcome));
    check(waits > 0, $sformatf("%s: completed with no wait state, before the core could execute it", what));
    if (write) begin
      if (outcome == u_ahb.OKAY) lane_enable = 4'h6;
      reg_expect(LANE_EN, 32'h6, 32'hFFFF_FFFF, what);
    end else begin
      check(data === ID_VALUE, $sformatf("%s returned 0x%08h, expected 0x%08h", what, data, ID_VALUE));
    end
  endtask

  task automatic test_ahb_reset();
    int outcome;
    int waits;
    logic [31:0] page;
    logic [31:0] data;
    logic [31:0] unused;
    int took_effect;
    power_on_reset();
    min_checks = 5000;
    expect_clock = 1;
    expect_ready = 1;
    setup_small(3, 1);
    check_lanes_from_now();
    traffic = '{RANDOM, RANDOM};
    wait_cycles(500);

    pause_traffic(1, 8);
    reg_write(COMMIT, 32'h1);
    waits = u_ahb.last_waits;
    void'(model.commit(0));
    page_model[0] ^= 1;
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after a plain commit");
    check(waits >= 2, $sformatf("a commit completed after only %0d wait states", waits));
    took_effect = 0;

    for (int delay = -1; delay <= waits; delay++) begin
      interrupted_write(COMMIT, 32'h1, delay, outcome);
      check(outcome == u_ahb.ABANDONED, $sformatf("commit with hresetn after %0d edges: outcome %0d", delay,
                                                  outcome));
      bus(0, PAGE, 32'd0, page, outcome);
      check(outcome == u_ahb.OKAY, $sformatf("first access after hresetn (delay %0d) ended with %0d", delay,
                                             outcome));
      if (page[0] != 1'(page_model[0])) begin
        took_effect++;
        void'(model.commit(0));
        page_model[0] ^= 1;
      end
      check(page[1] == 1'(page_model[1]), "antenna 1 page moved");
      if (delay < 0) check(page[0] == 1'(page_model[0]), "a commit never sampled by the bus took effect");
      if (delay >= waits - 1)
        check(page[0] == 1'(page_model[0]) && took_effect > 0,
              $sformatf("a commit executed before hresetn (delay %0d) did not take effect", delay));
      $display("dpd_tb: commit with hresetn after %0d edges: PAGE %0d", delay, page[0]);
      reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE read again");
    end
    resume_traffic(1);
    wait_cycles(800);

    // register write interrupted at both ends
    reg_write(TAB_DATA0, 32'h0012_3456);
    interrupted_write(TAB_DATA0, 32'h00AB_CDEF, -1, outcome);
    reg_expect(TAB_DATA0, 32'h0012_3456, 32'hFFFF_FFFF, "TAB_DATA0 after a write never sampled");
    interrupted_write(TAB_DATA0, 32'h00AB_CDEF, waits - 1, outcome);
    reg_expect(TAB_DATA0, 32'h00AB_CDEF, 32'hFFFF_FFFF, "TAB_DATA0 after a write executed before hresetn");
    interrupted_write(TAB_DATA0, 32'h0055_5555, 1, outcome);
    bus(0, TAB_DATA0, 32'd0, data, outcome);
    check(outcome == u_ahb.OKAY && (data == 32'h00AB_CDEF || data == 32'h0055_5555),
          $sformatf("TAB_DATA0 reads 0x%08h after an interrupted write", data));
    tab_data_known = '{0, 0, 0};

    // a read interrupted, then a commit and traffic on the final page
    fork
      bus(0, PAGE, 32'd0, unused, outcome);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        #(hclk_period_ns / 8.0);
        hclk_reset_pulse(2);
      end
    join
    commit_in_gap(3);
    reg_expect(PAGE, {30'd0, 2'(page_model[1]), 1'(page_model[0])}, 32'hFFFF_FFFF, "PAGE after the last commit");
    wait_cycles(1500);
    $display("dpd_tb: %0d interrupted commits took effect", took_effect);

    // The lanes carry only invalid slots while LANE_EN changes.
    pause_traffic(3, LATENCY + 4);
    for (int abandon = 0; abandon < 2; abandon++)
      for (int write = 0; write < 2; write++)
        for (int target_edge = 1; target_edge <= 5; target_edge++)
          transfer_after_bus_reset(target_edge, write, abandon);
    write_lane_enable(4'hF);
    resume_traffic(3);
    wait_cycles(200);
  endtask

  // RECEIVER RESET
  task automatic count_feedback_valid(output int valid_count, output int first_valid, output int transitions);
    valid_count = 0;
    first_valid = -1;
    transitions = 0;
    for (int slot = 0; slot < 1024 && word_read[slot][3]; slot++) begin
      if (captured[slot][124]) begin
        valid_count++;
        if (first_valid < 0) first_valid = slot;
      end
      if (slot > 0 && captured[slot][124] != captured[slot - 1][124]) transitions++;
    end
  endtask

  task automatic test_fb_reset();
    int value;
    int valid_count;
    int first_valid;
    int transitions;
    int first_frame;
    int tries;
    power_on_reset();
    min_checks = 8000;
    expect_clock = 1;
    expect_ready = 1;
    setup_small(3, 0);
    check_lanes_from_now();
    traffic = '{RANDOM, RANDOM};
    wait_cycles(300);

    // Observation clocks start only now. Their domains reset on their own edges, so nothing of the
    // receivers is judged before this.
    start_feedback(LOOP_INPUT, 0.0, 0.0, 24);
    wait_cycles(100);
    for (int receiver = 0; receiver < 2; receiver++) begin
      read_field(FB0_STATUS + 4 * receiver, 24, 1, value);
      check(value == 1, $sformatf("receiver %0d not running after its clock started", receiver));
      read_field(FB0_STATUS + 4 * receiver, 0, 16, value);
      check(value == 0, $sformatf("receiver %0d counted %0d slips when it started", receiver, value));
      read_field(FB0_STATUS + 4 * receiver, 16, 5, value);
      check(value >= 3 && value <= 13, $sformatf("receiver %0d fill %0d after start", receiver, value));
    end
    reg_expect(STATUS, 32'h0, 32'h0C, "no slip at start");
    start_capture(0, 0);
    finish_capture("capture after start");
    read_capture(256, 1);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "capture after start");
    check_feedback(0, 0, "capture after start");

    // receiver 0 held in soft reset
    reg_write(FB_CTRL, 32'h1);
    reg_expect(FB_CTRL, 32'h1, 32'hFFFF_FFFF, "FB_CTRL");
    wait_cycles(30);
    read_field(FB0_STATUS, 24, 1, value);
    check(value == 0, "receiver 0 still running in soft reset");
    read_field(FB0_STATUS + 4, 24, 1, value);
    check(value == 1, "receiver 1 stopped by the soft reset of receiver 0");
    start_capture(0, 0);
    finish_capture("capture in soft reset");
    read_capture(256, 0);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "capture in soft reset");
    count_feedback_valid(valid_count, first_valid, transitions);
    check(valid_count == 0, $sformatf("%0d valid feedback samples from a receiver in reset", valid_count));
    start_capture(1, 0);
    finish_capture("antenna 1 capture");
    read_capture(256, 1);
    check_capture(1, capture_issue_cycle - 40, capture_done_cycle + 4, "antenna 1 capture");
    check_feedback(1, 0, "antenna 1 capture");
    count_feedback_valid(valid_count, first_valid, transitions);
    check(valid_count == 256, $sformatf("receiver 1 gave %0d valid samples of 256 during the other's reset",
                                        valid_count));

    // released during a capture
    start_capture(0, 1);
    frame_request = 1;
    wait_cycles(4);
    first_frame = frame_slot;
    wait_cycles(30);
    reg_write(FB_CTRL, 32'h0);
    finish_capture("capture across the release");
    read_capture(384, 1);
    check_capture(0, first_frame, first_frame, "capture across the release");
    check_feedback(0, 1, "capture across the release");
    count_feedback_valid(valid_count, first_valid, transitions);
    check(first_valid > 30 && first_valid < 300 && transitions == 1,
          $sformatf("feedback after the release: first valid slot %0d, %0d transitions", first_valid,
                    transitions));
    read_field(FB0_STATUS, 0, 16, value);
    check(value == 0, $sformatf("receiver 0 counted %0d slips across its reset", value));
    read_field(FB0_STATUS, 24, 1, value);
    check(value == 1, "receiver 0 not running after its release");
    reg_expect(STATUS, 32'h0, 32'h0C, "no slip across the soft reset");

    // both in soft reset, then both released
    reg_write(FB_CTRL, 32'h3);
    wait_cycles(50);
    for (int receiver = 0; receiver < 2; receiver++) begin
      read_field(FB0_STATUS + 4 * receiver, 24, 1, value);
      check(value == 0, $sformatf("receiver %0d running in soft reset", receiver));
    end
    reg_write(FB_CTRL, 32'h2);
    wait_cycles(50);
    read_field(FB0_STATUS, 24, 1, value);
    check(value == 1, "receiver 0 not running after release");
    start_capture(0, 0);
    finish_capture("capture after the second release");
    read_capture(256, 1);
    check_capture(0, capture_issue_cycle - 40, capture_done_cycle + 4, "capture after the second release");
    check_feedback(0, 0, "capture after the second release");
    reg_write(FB_CTRL, 32'h0);
    wait_cycles(50);
    read_field(FB0_STATUS + 4, 24, 1, value);
    check(value == 1, "receiver 1 not running after release");
  endtask

  // BUSY COLLISIONS AND IRQ
  task automatic collide(input string state, input int state_bit);
    logic [31:0] data;
    string names[5];
    names = '{"CAP_START", "CORR_START", "CORR_CLEAR", "CAPTURE read", "CORRELATION read"};
    for (int kind = 0; kind < 5; kind++) begin
      case (kind)
        0: expect_error(1, CAP_START, 32'h1, {names[kind], " while ", state});
        1: expect_error(1, CORR_START, 32'h1, {names[kind], " while ", state});
        2: expect_error(1, CORR_CLEAR, 32'h1, {names[kind], " while ", state});
        3: expect_error(0, CAPTURE + 16 * $urandom_range(1023), 32'h0, {names[kind], " while ", state});
        default: expect_error(0, CORRELATION + 4 * $urandom_range(2047), 32'h0, {names[kind], " while ", state});
      endcase
      reg_read(STATUS, data);
      check(data[4] === 1'b1, $sformatf("%s while %s: STATUS 0x%08h without the busy error bit", names[kind],
                                        state, data));
      reg_write(STATUS, 32'h10);
    end
    reg_read(STATUS, data);
    check(data[4] === 1'b0, $sformatf("STATUS 0x%08h: busy error bit not cleared", data));
    if (state_bit >= 0)
      check(data[state_bit] === 1'b1, $sformatf("STATUS 0x%08h: %s ended during the collisions", data, state));
    reg_expect(LANE_EN, 32'hF, 32'hFFFF_FFFF, {"LANE_EN while ", state});
  endtask

  task automatic test_busy_irq();
    logic [31:0] data;
    logic [31:0] unused;
    int outcome;
    int corr_cycles;
    int first_frame;
    power_on_reset();
    min_checks = 8000;
    expect_clock = 1;
    expect_ready = 1;
    setup_small(3, 0);
    check_lanes_from_now();
    start_feedback(LOOP_INPUT, 0.0, 0.0, 24);
    traffic = '{RANDOM, RANDOM};
    wait_cycles(300);

    // bus rules
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
    reg_write(REVISION, 32'hFFFF_FFFE);
    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
    reg_expect(32'h0500, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0500");
    reg_expect(32'h3FFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0x3FFFC");
    reg_expect(32'hFFFC_0000, ID_VALUE, 32'hFFFF_FFFF, "ID with haddr[31:18] set");
    reg_write(32'h0058, 32'hFFFF_FFFF);
    reg_expect(32'h0058, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0058 after a write");
    foreach (write_only[k]) reg_expect(write_only[k], 32'h0, 32'hFFFF_FFFF, "write-only register");
    reg_write(IRQ_EN, 32'h35);
    reg_expect(IRQ_EN, 32'h35, 32'hFFFF_FFFF, "IRQ_EN");
    reg_write(IRQ_EN, 32'h0);
    reg_write(CAP_CTRL, 32'h3);
    reg_expect(CAP_CTRL, 32'h3, 32'hFFFF_FFFF, "CAP_CTRL");
    reg_write(CAP_CTRL, 32'h0);
    reg_write(TAB_DATA0, 32'h00FE_DCBA);
    reg_write(TAB_DATA0 + 4, 32'h0076_5432);
    reg_write(TAB_DATA0 + 8, 32'h0011_1111);
    reg_expect(TAB_DATA0, 32'h00FE_DCBA, 32'hFFFF_FFFF, "TAB_DATA0");
    reg_expect(TAB_DATA0 + 4, TAPS >= 2 ? 32'h0076_5432 : 32'h0, 32'hFFFF_FFFF, "TAB_DATA1");
    reg_expect(TAB_DATA0 + 8, TAPS >= 3 ? 32'h0011_1111 : 32'h0, 32'hFFFF_FFFF, "TAB_DATA2");
    tab_data_known = '{0, 0, 0};
    u_ahb.access(1, LANE_EN, 32'h0, 3'd1, 2'd2, unused, outcome);
    check(outcome == u_ahb.ERROR, "halfword write did not end with ERROR");
    u_ahb.access(0, LANE_EN, 32'h0, 3'd0, 2'd2, unused, outcome);
    check(outcome == u_ahb.ERROR, "byte read did not end with ERROR");
    reg_expect(LANE_EN, 32'hF, 32'hFFFF_FFFF, "LANE_EN after a halfword write");
    u_ahb.access(1, LANE_EN, 32'h0, 3'd2, 2'd0, unused, outcome);
    check(outcome == u_ahb.OKAY && u_ahb.last_waits == 0, "IDLE transfer not OKAY at once");
    u_ahb.access(1, LANE_EN, 32'h0, 3'd2, 2'd1, unused, outcome);
    check(outcome == u_ahb.OKAY && u_ahb.last_waits == 0, "BUSY transfer not OKAY at once");
    reg_expect(LANE_EN, 32'hF, 32'hFFFF_FFFF, "LANE_EN after IDLE and BUSY transfers");
    u_ahb.access(1, LANE_EN, 32'hF, 3'd2, 2'd3, unused, outcome);
    check(outcome == u_ahb.OKAY, "SEQ transfer not OKAY");
    reg_write(STATUS, 32'h3F);

    // armed
    start_capture(0, 1);
    reg_expect(STATUS, 32'h100, 32'hF3F, "STATUS while armed");
    collide("armed", 8);

    // capturing
    frame_request = 1;
    wait_cycles(4);
    first_frame = frame_slot;
    wait_cycles(12);
    collide("capturing", 9);
    finish_capture("capture after collisions");
    read_capture(1024, 0);
    check_capture(0, first_frame, first_frame, "capture after collisions");
    check_feedback(0, 0, "capture after collisions");

    // correlating
    corr_clear();
    reg_write(CORR_CFG, {5'd0, 11'(loop_delay == NEVER ? 20 : loop_delay), 13'd0, 2'd2, 1'd0});
    reg_write(CORR_START, 32'h1);
    collide("correlating", 10);
    wait_status(1, 8000, "pass after collisions");
    reg_write(STATUS, 32'h2);
    reg_read(CORR_CYCLES, data);
    check(data[15:0] == 2048, $sformatf("CORR_CYCLES %0d", data[15:0]));
    expected_sums.pass(captured, 0, 2, loop_delay == NEVER ? 20 : loop_delay);
    check_correlation("pass after collisions", 1, 4);

    // clearing: one collision per clear, because a clear lasts 256 cycles
    for (int kind = 0; kind < 5; kind++) begin
      reg_write(CORR_CLEAR, 32'h1);
      case (kind)
        0: expect_error(1, CAP_START, 32'h1, "CAP_START while clearing");
        1: expect_error(1, CORR_START, 32'h1, "CORR_START while clearing");
        2: expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while clearing");
        3: expect_error(0, CAPTURE + 16 * $urandom_range(1023), 32'h0, "CAPTURE read while clearing");
        default: expect_error(0, CORRELATION + 4 * $urandom_range(2047), 32'h0, "CORRELATION read while clearing");
      endcase
      reg_read(STATUS, data);
      check(data[4] === 1'b1, $sformatf("collision %0d while clearing: STATUS 0x%08h", kind, data));
      reg_write(STATUS, 32'h30);
      wait_clear_end(2000, "clear with a collision");
    end
    expected_sums.clear();
    check_correlation("after clears with collisions", 1, 4);
    reg_expect(STATUS, 32'h20, 32'hF3F, "STATUS after the collisions");

    // irq: two sources, one cleared, then the other
    check(irq === 1'b0, "irq high with no enabled bit");
    reg_write(IRQ_EN, 32'h3);
    start_capture(1, 0);
    wait_status(0, 6000, "capture for irq");
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low with capture done enabled");
    reg_write(CORR_START, 32'h1);
    wait_status(1, 8000, "pass for irq");
    bus(1, STATUS, 32'h1, unused, outcome);
    check(outcome == u_ahb.OKAY, "clearing write of one source failed");
    check(irq === 1'b1, "irq low after clearing one of two sources");
    repeat (6) @(negedge hclk);
    check(irq === 1'b1, "irq fell with a source still set");
    bus(1, STATUS, 32'h2, unused, outcome);
    check(outcome == u_ahb.OKAY, "clearing write of the last source failed");
    check(irq === 1'b0, "irq still high when the write clearing the last source ended");
    repeat (6) @(negedge hclk);
    check(irq === 1'b0, "irq rose again");
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after clearing");

    // busy error as a source, and a set bit that is not enabled
    reg_write(IRQ_EN, 32'h10);
    start_capture(0, 1);
    expect_error(1, CORR_START, 32'h1, "CORR_START while armed");
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low with the busy error enabled");
    reg_write(IRQ_EN, 32'h01);
    repeat (3) @(negedge hclk);
    check(irq === 1'b0, "irq high with the busy error bit no longer enabled");
    bus(1, STATUS, 32'h10, unused, outcome);
    check(irq === 1'b0, "irq high after clearing a bit that was not enabled");
    reg_write(IRQ_EN, 32'h10);
    repeat (3) @(negedge hclk);
    check(irq === 1'b0, "irq high for a cleared bit");

    // Clearing writes at many phases between the two clocks: irq must be low whenever one ends.
    for (int round = 0; round < 24; round++) begin
      expect_error(1, CAP_START, 32'h1, "CAP_START while armed");
      repeat (1 + round % 3) @(negedge hclk);
      bus(1, STATUS, 32'h10, unused, outcome);
      check(outcome == u_ahb.OKAY && irq === 1'b0,
            $sformatf("round %0d: irq %b when the write clearing the busy error ended", round, irq));
    end
    frame_request = 1;
    wait_status(0, 6000, "armed capture");
    reg_write(STATUS, 32'h3F);
    reg_write(IRQ_EN, 32'h0);
  endtask

  // GAPS, FULL SCALE, FRAMES AND ENABLES
  task automatic test_gaps();
    int frames[4];
    power_on_reset();
    min_checks = 30000;
    expect_clock = 1;
    expect_ready = 1;
    for (int ant = 0; ant < 2; ant++) begin
      int gains[32];
      for (int entry = 0; entry < 32; entry++) gains[entry] = $urandom_range(65535);
      gains[0] = 65535;
      gains[31] = 0;
      write_gains(ant, gains);
      write_shift(ant, 25, 25, 25);
      write_page(3 << (2 * ant), 4, 0);
    end
    write_lane_enable(4'hF);
    check_lanes_from_now();
    commit_in_gap(3);
    traffic = '{FULL_SCALE, FULL_SCALE};
    gap_percent = '{30, 45};
    frame_every = 37;
    frame_any_slot = 1;
    wait_cycles(3000);
    quiet_lane_enable(4'h5);
    wait_cycles(1500);
    quiet_lane_enable(4'hA);
    wait_cycles(1500);
    quiet_lane_enable(4'h0);
    wait_cycles(500);
    quiet_lane_enable(4'hF);
    traffic = '{RANDOM, CLUSTERED};
    gap_percent = '{60, 20};
    frame_every = 11;
    wait_cycles(2000);
    traffic = '{FULL_SCALE, RANDOM};
    gap_percent = '{0, 0};
    frame_every = 5;
    wait_cycles(1000);
    for (int lane = 0; lane < 4; lane++) frames[lane] = 0;
    for (int n = cycle - 1000; n < cycle - LATENCY; n++)
      for (int lane = 0; lane < 4; lane++)
        if (record_slot[lane][n & (RING - 1)] == n && record_frame_i[lane][n & (RING - 1)] === 1'b1) frames[lane]++;
    for (int lane = 0; lane < 4; lane++)
      check(frames[lane] > 150, $sformatf("lane %0d carried only %0d frame marks", lane, frames[lane]));
  endtask

  // TAP SATURATION
  // Every node that the coordinates can reach holds 2047 (1.999) on tap 0 and zero elsewhere, the gains
  // are one and the shifts 31, so both coordinates stay 0 and every lane sends sat(2047 * d / 1024).
  // A held input makes the peaking drive equal to it after four slots.
  localparam int HOLD_SLOTS = 32;

  task automatic hold_input(input int sample_i, input int sample_q, input int pin_i, input int pin_q,
                            input string what);
    int first;
    int last;
    string pins;
    held_sample = '{'{sample_i, sample_q}, '{sample_i, sample_q}};
    first = cycle + 8;
    wait_cycles(8 + HOLD_SLOTS + LATENCY + 4);
    last = (first + HOLD_SLOTS - 1) & (RING - 1);
    pins = "";
    for (int lane = 0; lane < 4; lane++)
      pins = {pins, $sformatf(" %0d/%0d", $signed(record_i[lane][last]), $signed(record_q[lane][last]))};
    $display("dpd_tb: %s, input I %0d Q %0d, last pins I/Q of lanes 0 to 3:%s", what, sample_i, sample_q, pins);

    for (int lane = 0; lane < 4; lane++) begin
      int matched;
      matched = 0;
      for (int slot = first; slot < first + HOLD_SLOTS; slot++) begin
        int index;
        index = slot & (RING - 1);
        checks++;
        if (record_slot[lane][index] == slot && record_i[lane][index] === 16'(pin_i) &&
            record_q[lane][index] === 16'(pin_q))
          matched++;
      end
      check(matched == HOLD_SLOTS, $sformatf("%s: input I %0d Q %0d, lane %0d sent I %0d Q %0d in %0d of %0d slots",
                                             what, sample_i, sample_q, lane, pin_i, pin_q, matched, HOLD_SLOTS));
    end
  endtask

  task automatic test_clip();
    logic [71:0] word;
    int gains[32];
    power_on_reset();
    min_checks = 2000;
    expect_clock = 1;
    expect_ready = 1;
    for (int entry = 0; entry < 32; entry++) gains[entry] = 16384;
    for (int ant = 0; ant < 2; ant++) begin
      write_gains(ant, gains);
      write_shift(ant, 31, 31, 31);
    end
    word = '0;
    word[11:0] = 12'd2047;
    for (int branch = 0; branch < 4; branch++)
      for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++) write_node(branch, a, b, word);
    write_lane_enable(4'hF);
    check_lanes_from_now();
    commit_in_gap(3);
    traffic = '{HELD, HELD};

    // negative saturation, also from the clipped input code
    hold_input(-32767, -32767, -32767, -32767, "full scale negative");
    hold_input(-32768, -32768, -32767, -32767, "clipped input");

    // 2047 * -16392 rounds to -32768 exactly, in range for release 1.x and saturated now.
    hold_input(-16392, -16392, -32767, -32767, "rounded to -32768");
    hold_input(-16391, -16391, -32766, -32766, "rounded to -32766");

    // positive saturation and mixed signs
    hold_input(32767, 32767, 32767, 32767, "full scale positive");
    hold_input(-32767, 32767, -32767, 32767, "I negative, Q positive");
    hold_input(32767, -16392, 32767, -32767, "I positive, Q rounded to -32768");
    traffic = '{IDLE, IDLE};
    wait_cycles(LATENCY + 8);
  endtask

  // CLEAR DONE
  // The probes of the sweep start a chosen number of core cycles after the CORR_CLEAR write of a
  // fresh clear has completed: four for each hclk cycle waited (hclk of four core periods) and one
  // for each core period that hclk is held low. Accesses of one kind take the same path through
  // the bridge, so the probe offsets step the executing core edge one cycle at a time across the
  // end of the pass.
  localparam int PROBE_READ = 0;
  localparam int PROBE_CLEAR = 1;
  localparam int PROBE_STATUS = 2;
  localparam int SWEEP_OFFSETS = 12;

  task automatic delay_hclk(input int core_cycles);
    @(posedge hclk);
    hclk_delay_ns = real'(core_cycles) * period_ns;
    @(posedge hclk);
  endtask

  task automatic clear_probe(input int kind, input int offset, output logic [31:0] data, output int outcome,
                             output logic irq_at_end);
    logic [31:0] unused;
    reg_write(CORR_CLEAR, 32'h1);
    repeat (offset / 4) @(posedge hclk);
    delay_hclk(offset % 4);
    data = '0;
    case (kind)
      PROBE_READ: bus(0, STATUS, 32'h0, data, outcome);
      PROBE_CLEAR: bus(1, CORR_CLEAR, 32'h1, unused, outcome);
      default: bus(1, STATUS, 32'h20, unused, outcome);
    endcase
    irq_at_end = irq;
  endtask

  // Clears every status bit once no pass runs, so that the next probe starts alike.
  task automatic settle_clear(input string what);
    wait_idle(2000, what);
    reg_write(STATUS, 32'h3F);
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", STATUS cleared"});
  endtask

  task automatic sweep_clear_end();
    logic [31:0] data;
    int outcome;
    logic irq_at_end;
    int low;
    int high;
    int first;
    int read_end;
    int refuse_end;
    bit cleared[SWEEP_OFFSETS];
    bit refused[SWEEP_OFFSETS];
    bit kept[SWEEP_OFFSETS];
    logic irq_seen[SWEEP_OFFSETS];

    // the first whole hclk cycle whose probe read finds the pass over
    low = 16;
    high = 128;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      clear_probe(PROBE_READ, 4 * middle, data, outcome, irq_at_end);
      check(outcome == u_ahb.OKAY, $sformatf("probe read at offset %0d ended with outcome %0d", 4 * middle, outcome));
      if (data[11]) low = middle + 1;
      else high = middle;
      settle_clear("search for the end of the clear");
    end
    first = 4 * (low - 2);
    $display("dpd_tb: probes from %0d core cycles after the CORR_CLEAR write", first);

    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
      clear_probe(PROBE_READ, first + index, data, outcome, irq_at_end);
      check(outcome == u_ahb.OKAY && (data === 32'h800 || data === 32'h20),
            $sformatf("read %0d cycles after CORR_CLEAR: outcome %0d, STATUS 0x%08h (clearing and clear done together or neither)",
                      first + index, outcome, data));
      cleared[index] = !data[11];
      settle_clear("read probe");

      clear_probe(PROBE_CLEAR, first + index, data, outcome, irq_at_end);
      refused[index] = outcome == u_ahb.ERROR;
      check(outcome == u_ahb.ERROR || outcome == u_ahb.OKAY,
            $sformatf("CORR_CLEAR %0d cycles after CORR_CLEAR: outcome %0d", first + index, outcome));
      if (refused[index]) begin
        wait_idle(2000, "refused CORR_CLEAR probe");
        reg_expect(STATUS, 32'h30, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused as the clear ended");
      end else begin
        reg_expect(STATUS, 32'h820, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR accepted as the clear ended");
        reg_write(STATUS, 32'h20);
        wait_clear_end(2000, "clear started at the end of a clear");
        reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after two clears");
      end
      settle_clear("CORR_CLEAR probe");

      reg_write(IRQ_EN, 32'h20);
      clear_probe(PROBE_STATUS, first + index, data, outcome, irq_at_end);
      check(outcome == u_ahb.OKAY, $sformatf("STATUS write %0d cycles after CORR_CLEAR: outcome %0d", first + index,
                                             outcome));
      irq_seen[index] = irq_at_end;
      wait_idle(2000, "STATUS write probe");
      reg_read(STATUS, data);
      check((data & 32'hFFFF_FFDF) == 32'h0, $sformatf("STATUS 0x%08h after a STATUS write probe", data));
      kept[index] = data[5];
      repeat (3) @(negedge hclk);
      check(irq === kept[index], $sformatf("irq %b with clear done %b enabled", irq, kept[index]));
      reg_write(IRQ_EN, 32'h0);
      settle_clear("STATUS write probe");
    end

    // The reads, the refusals and the kept bits each change once, in order.
    read_end = -1;
    refuse_end = -1;
    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
      if (!cleared[index]) read_end = index;
      if (refused[index]) refuse_end = index;
    end
    $display("dpd_tb: the clear ended at the probe %0d cycles after CORR_CLEAR as read, and at %0d as refused",
             first + read_end, first + refuse_end);
    check(read_end > 0 && read_end < SWEEP_OFFSETS - 1 && refuse_end > 0 && refuse_end < SWEEP_OFFSETS - 1,
          $sformatf("the end of the clear lies outside the sweep (read %0d, refused %0d)", read_end, refuse_end));
    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
      check(cleared[index] == (index > read_end),
            $sformatf("read %0d cycles after CORR_CLEAR saw clearing %b", first + index, !cleared[index]));
      check(refused[index] == (index <= refuse_end),
            $sformatf("CORR_CLEAR %0d cycles after CORR_CLEAR refused %b", first + index, refused[index]));

      // A write of 1 to bit 5 executed with the last edge of the pass meets its clear done, which wins.
      check(kept[index] == (index <= refuse_end),
            $sformatf("STATUS write of 0x20 %0d cycles after CORR_CLEAR (%0d from the end): clear done kept %b",
                      first + index, index - refuse_end, kept[index]));
      if (index >= refuse_end)
        check(irq_seen[index] === kept[index],
              $sformatf("STATUS write of 0x20 %0d cycles after CORR_CLEAR (%0d from the end) completed with irq %b",
                        first + index, index - refuse_end, irq_seen[index]));
    end
  endtask

  task automatic test_clear_done();
    logic [31:0] data;
    logic [31:0] unused;
    int outcome;
    realtime release_time;
    power_on_reset();
    min_checks = 600;
    expect_clock = 1;
    expect_ready = 1;

    // registers
    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
    reg_write(REVISION, 32'h0000_00FC);
    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after power-on");
    reg_expect(IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after power-on");
    reg_write(IRQ_EN, 32'h3F);
    reg_expect(IRQ_EN, 32'h3F, 32'hFFFF_FFFF, "IRQ_EN with every enable");
    reg_write(IRQ_EN, 32'h20);
    reg_expect(IRQ_EN, 32'h20, 32'hFFFF_FFFF, "IRQ_EN with the clear done enable");
    reg_write(IRQ_EN, 32'h1F);
    reg_expect(IRQ_EN, 32'h1F, 32'hFFFF_FFFF, "IRQ_EN without the clear done enable");
    reg_write(STATUS, 32'h3F);
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write of ones");
    check(irq === 1'b0, "irq high with no status bit set");

    // a clear sets bit 5 alone, as bit 11 falls
    corr_clear();
    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a clear");
    repeat (3) @(negedge hclk);
    check(irq === 1'b0, "irq high for clear done with IRQ_EN bit 5 clear");

    // write one to clear
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a write of zero");
    reg_write(STATUS, 32'hFFFF_FFDF);
    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a write of ones but bit 5");

    // irq follows the enable of bit 5
    reg_write(IRQ_EN, 32'h20);
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low with clear done enabled");
    reg_write(IRQ_EN, 32'h1F);
    repeat (3) @(negedge hclk);
    check(irq === 1'b0, "irq high with clear done no longer enabled");
    reg_write(IRQ_EN, 32'h20);
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low with clear done enabled again");
    bus(1, STATUS, 32'h20, unused, outcome);
    check(outcome == u_ahb.OKAY, "clearing write of clear done failed");
    check(irq === 1'b0, "irq still high when the write clearing clear done ended");
    repeat (6) @(negedge hclk);
    check(irq === 1'b0, "irq rose again after clear done was cleared");
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing clear done");

    // irq rises when the pass ends, and a refused CORR_CLEAR sets bit 4 alone
    reg_write(IRQ_EN, 32'h30);
    reg_write(CORR_CLEAR, 32'h1);
    check(irq === 1'b0, "irq high while clearing");
    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while clearing");
    reg_expect(STATUS, 32'h810, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while clearing");
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low with the busy error enabled");
    reg_write(STATUS, 32'h10);
    repeat (3) @(negedge hclk);
    check(irq === 1'b0, "irq high while clearing after the busy error was cleared");
    wait_clear_end(2000, "clear with a refused CORR_CLEAR");
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low after the clear ended with clear done enabled");
    wait_cycles(600);
    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS long after a clear with a refused CORR_CLEAR");

    // two sources, clear done cleared first
    reg_write(CORR_CLEAR, 32'h1);
    expect_error(0, CORRELATION + 4 * $urandom_range(2047), 32'h0, "CORRELATION read while clearing");
    wait_idle(2000, "clear for two sources");
    reg_expect(STATUS, 32'h30, 32'hFFFF_FFFF, "STATUS with two sources");
    bus(1, STATUS, 32'h20, unused, outcome);
    check(outcome == u_ahb.OKAY && irq === 1'b1, "irq low after clearing clear done with the busy error set");
    bus(1, STATUS, 32'h10, unused, outcome);
    check(outcome == u_ahb.OKAY && irq === 1'b0, "irq high when the write clearing the last source ended");
    reg_write(IRQ_EN, 32'h0);

    // the end of the pass, edge by edge
    sweep_clear_end();

    // A capture and a correlation pass end with their own bits, and CORR_CLEAR meets each busy state.
    start_capture(0, 1);
    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while armed");
    reg_expect(STATUS, 32'h110, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while armed");
    wait_cycles(600);
    reg_expect(STATUS, 32'h110, 32'hFFFF_FFFF, "STATUS long after a CORR_CLEAR refused while armed");
    reg_write(STATUS, 32'h10);
    traffic = '{RANDOM, RANDOM};
    frame_request = 1;
    wait_cycles(40);
    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while capturing");
    reg_expect(STATUS, 32'h210, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while capturing");
    wait_status(0, 6000, "capture");
    traffic = '{IDLE, IDLE};
    reg_expect(STATUS, 32'h11, 32'hFFFF_FFFF, "STATUS after the capture");
    reg_write(STATUS, 32'h11);
    reg_write(CORR_START, 32'h1);
    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while correlating");
    reg_expect(STATUS, 32'h410, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while correlating");
    wait_status(1, 8000, "correlation pass");
    reg_expect(STATUS, 32'h12, 32'hFFFF_FFFF, "STATUS after the correlation pass");
    reg_write(STATUS, 32'h12);

    // A core reset in a clear clears STATUS and IRQ_EN, and the abandoned pass never ends.
    corr_clear();
    reg_write(IRQ_EN, 32'h3F);
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low with clear done enabled before the core reset");
    reg_write(CORR_CLEAR, 32'h1);
    wait_cycles(60);
    reg_expect(STATUS, 32'h820, 32'hFFFF_FFFF, "STATUS in the clear before the core reset");
    pulse_core_reset();
    release_time = $realtime;
    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR in the first cycle after the core reset");
    check(u_ahb.address_time - release_time < 4.0 * hclk_period_ns,
          "the first access after the core reset started later than four hclk cycles");
    check(irq === 1'b0, "irq high after the core reset");
    wait_cycles(4);
    expect_clock = 1;
    expect_ready = 1;
    wait_cycles(600);
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS long after a core reset in a clear");
    reg_expect(IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after a core reset in a clear");
    check(irq === 1'b0, "irq high long after the core reset");
    corr_clear();
    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after the first clear following the core reset");

    // An hclk reset in a clear loses no event: the pass runs on, and its end reaches STATUS and irq.
    reg_write(IRQ_EN, 32'h20);
    reg_write(STATUS, 32'h20);
    reg_write(CORR_CLEAR, 32'h1);
    fork
      bus(0, STATUS, 32'h0, data, outcome);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        #(hclk_period_ns / 8.0);
        hclk_reset_pulse(3);
      end
    join
    check(outcome == u_ahb.ABANDONED, $sformatf("STATUS read at the hclk reset ended with outcome %0d", outcome));
    bus(0, STATUS, 32'h0, data, outcome);
    check(outcome == u_ahb.OKAY && data === 32'h800,
          $sformatf("first access after the hclk reset: outcome %0d, STATUS 0x%08h", outcome, data));
    wait_clear_end(2000, "clear across an hclk reset");
    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a clear across an hclk reset");
    repeat (3) @(negedge hclk);
    check(irq === 1'b1, "irq low after a clear across an hclk reset");

    // the pass ends while hclk is in reset
    reg_write(STATUS, 32'h20);
    repeat (3) @(negedge hclk);
    check(irq === 1'b0, "irq high before the long hclk reset");
    reg_write(CORR_CLEAR, 32'h1);
    reg_expect(STATUS, 32'h800, 32'hFFFF_FFFF, "STATUS before the long hclk reset");
    @(posedge hclk);
    #(hclk_period_ns / 8.0);
    hclk_reset_pulse(80);
    bus(0, STATUS, 32'h0, data, outcome);
    check(outcome == u_ahb.OKAY && data === 32'h20,
          $sformatf("first access after an hclk reset over the end of a clear: outcome %0d, STATUS 0x%08h", outcome,
                    data));
    check(irq === 1'b1, "irq low after a clear that ended in an hclk reset");
    reg_expect(IRQ_EN, 32'h20, 32'hFFFF_FFFF, "IRQ_EN after the hclk resets");
    reg_write(STATUS, 32'h20);
    check(irq === 1'b0, "irq high after the last clear done was cleared");
    reg_write(IRQ_EN, 32'h0);
  endtask

  // MAIN
  function automatic void finish_run();
    errors += u_ahb.protocol_errors;
    $display("dpd_tb: %0d checks, %0d failures; lane samples compared %0d %0d %0d %0d, unknown to the bench %0d",
             checks, errors, lane_checked[0], lane_checked[1], lane_checked[2], lane_checked[3], unknown_slots);
    $display("dpd_tb: %0d DAC pin samples checked, carrying 0x8000 on lanes 0 to 3: %0d %0d %0d %0d", pin_samples,
             pin_code_hits[0], pin_code_hits[1], pin_code_hits[2], pin_code_hits[3]);
    if (errors == 0 && checks < min_checks) fail($sformatf("only %0d checks ran, %0d required", checks, min_checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("dpd_tb: %0d failures", errors);
    end
    $finish;
  endfunction

  // A run that hangs ends here.
  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
    finish_run();
  end

  initial begin
    errors = 0;
    checks = 0;
    min_checks = 100;
    printed_failures = 0;
    cycle = 0;
    traffic = '{IDLE, IDLE};
    gap_percent = '{0, 0};
    traffic_hold = 0;
    held_sample = '{'{0, 0}, '{0, 0}};
    pin_samples = 0;
    pin_code_hits = '{0, 0, 0, 0};
    marker_request = 0;
    marker_slot = -1;
    cluster_left = '{0, 0};
    cluster_level = '{'{0, 0}, '{0, 0}};
    frame_every = 0;
    frame_any_slot = 0;
    frame_request = 0;
    frame_slot = -1;
    loop_source = LOOP_INPUT;
    loop_invalid_percent = 0;
    loop_push = 0;
    vector_lines = 0;
    vector_index = 0;
    vector_first_slot = 0;
    lane_enable = 0;
    page_model = '{0, 0};
    check_on = 0;
    check_from = '{NEVER, NEVER};
    hold_from = '{NEVER, NEVER};
    check_launch_from = NEVER;
    require_known = 1;
    unknown_slots = 0;
    lane_checked = '{0, 0, 0, 0};
    lane_window_from = NEVER;
    lane_window_to = NEVER;
    lane_window_count = '{0, 0, 0, 0};
    expect_quiet = 0;
    expect_clock = 0;
    expect_ready = -1;
    marker_armed = 0;
    marker_launch = '{-1, -1, -1, -1};
    pending = '{0, 0, 0, 0};
    launch = '{0, 0, 0, 0};
    fill_alternations = 0;
    edge_watch = 0;
    edges_since_rise = NEVER;
    reset_edges = 0;
    hold_until_transfer = '{0, 0};
    transfer_slot = '{NEVER, NEVER};
    clock_watch = 0;
    clock_rise = '{-1.0, -1.0, -1.0, -1.0};
    hresetn_rise_time = 0.0;
    tab_data_known = '{0, 0, 0};
    tab_data_written = '{0, 0, 0};
    loop_delay = 0;
    for (int ant = 0; ant < 2; ant++) begin
      ant_tdata[ant] = '0;
      ant_tvalid[ant] = 1'b0;
    end
    frame_sync = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int n = 0; n < RING; n++) begin
      lane_enable_at[n] = 0;
      for (int lane = 0; lane < 4; lane++) record_slot[lane][n] = -1;
      for (int ant = 0; ant < 2; ant++) begin
        feedback_cycle[ant][n] = -1;
        feedback_history[ant][n] = '0;
      end
    end
    model = new();
    expected_sums = new();

    period_ns = core_period();
    hclk_period_ns = bus_period();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 1500.0;
    void'($urandom(seed));
    $display("dpd_tb: test %s, seed %0d, core_clk period %0.3f ns, TAPS %0d", test, seed, period_ns, TAPS);

    case (test)
      "workload": test_workload();
      "vectors": test_vectors();
      "commit": test_commit();
      "capture_corr": test_capture_corr();
      "fb_offset": test_fb_offset();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "fb_reset": test_fb_reset();
      "busy_irq": test_busy_irq();
      "gaps": test_gaps();
      "clip": test_clip();
      "clear_done": test_clear_done();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
