`timescale 1ns/1ps

// Latency of every DAC lane of dpd_top, from the west port register to the DAC pins.
module latency_tb;

  localparam int SPECIFIED = 23;
  localparam int LIMIT = 24;

  // REGISTER MAP
  localparam logic [31:0] LANE_EN   = 32'h0004;
  localparam logic [31:0] COMMIT    = 32'h0008;
  localparam logic [31:0] SHIFT0    = 32'h0018;
  localparam logic [31:0] SHIFT1    = 32'h001C;
  localparam logic [31:0] TAB_DATA0 = 32'h0020;
  localparam logic [31:0] TAB_DATA1 = 32'h0024;
  localparam logic [31:0] TAB_DATA2 = 32'h0028;
  localparam logic [31:0] TAB_WRITE = 32'h002C;
  localparam logic [31:0] GAIN0     = 32'h0400;
  localparam logic [31:0] GAIN1     = 32'h0480;

  // MARKER SAMPLES
  // With unity gain, every shift at 31 and a coefficient of 1.0 on tap 0, a carrier lane sends
  // its antenna's sample and a peaking lane the quarter of it that the four-sample average gives.
  localparam logic signed [15:0] MARKER_I [2] = '{16'sd4000, 16'sd2000};
  localparam logic signed [15:0] MARKER_Q [2] = '{-16'sd2400, -16'sd1200};
  localparam logic signed [15:0] EXPECT_I [4] = '{16'sd4000, 16'sd1000, 16'sd2000, 16'sd500};
  localparam logic signed [15:0] EXPECT_Q [4] = '{-16'sd2400, -16'sd600, -16'sd1200, -16'sd300};

  logic        core_clk = 0;
  logic        fb_clk0 = 0;
  logic        fb_clk1 = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic [31:0] ant0_tdata = '0;
  logic        ant0_tvalid = 0;
  logic [31:0] ant1_tdata = '0;
  logic        ant1_tvalid = 0;
  logic        frame_sync = 0;
  logic [15:0] obs0_data = '0;
  logic        obs0_valid = 0;
  logic [15:0] obs1_data = '0;
  logic        obs1_valid = 0;
  logic        hsel = 0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [12:0] scan_in = '0;

  wire         ant0_tready;
  wire         ant1_tready;
  wire  [15:0] dac0_data;
  wire  [15:0] dac1_data;
  wire  [15:0] dac2_data;
  wire  [15:0] dac3_data;
  wire         dac0_frame;
  wire         dac1_frame;
  wire         dac2_frame;
  wire         dac3_frame;
  wire         tx_fclk0;
  wire         tx_fclk1;
  wire         tx_fclk2;
  wire         tx_fclk3;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [12:0] scan_out;

  dpd_top dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #0.503 fb_clk0 = ~fb_clk0;
  always #0.497 fb_clk1 = ~fb_clk1;
  always #2.0 hclk = ~hclk;

  wire [15:0] dac_data [4] = '{dac0_data, dac1_data, dac2_data, dac3_data};
  wire        dac_frame [4] = '{dac0_frame, dac1_frame, dac2_frame, dac3_frame};
  wire        tx_fclk [4] = '{tx_fclk0, tx_fclk1, tx_fclk2, tx_fclk3};

  string subject;
  int errors = 0;

  // AHB WRITE
  // Address and data are driven on the falling edge of hclk, and the transfer ends at the
  // rising edge after hreadyout is seen high.
  task automatic write(input logic [31:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    for (int waits = 0; hreadyout !== 1'b1; waits++) begin
      if (waits > 200) begin
        $display("write of 0x%08h at 0x%05h never completed", data, address);
        errors++;
        return;
      end
      @(negedge hclk);
    end
    if (hresp !== 1'b0) begin
      $display("write of 0x%08h at 0x%05h ended with hresp %b", data, address, hresp);
      errors++;
    end
  endtask

  // CYCLE COUNT
  // Read at a rising edge, cycle is the number of rising edges before it, so the loading edge is
  // cycle 1 and the edge that launches I at the pins is cycle L.
  int cycle = 0;
  int load_cycle = -1;
  int latency [4] = '{-1, -1, -1, -1};
  int shortest;
  int longest;
  always @(posedge core_clk) cycle <= cycle + 1;

  // DAC PINS
  // After each rising edge the pins carry I with tx_fclk high, after each falling edge Q with
  // tx_fclk low. The first non-zero I of a lane after the marker gives its latency.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge core_clk) begin
      automatic int edge_cycle = cycle;
      if (load_cycle >= 0 && latency[lane] < 0) begin
        #0.25;
        if ($isunknown({dac_data[lane], dac_frame[lane], tx_fclk[lane]})) begin
          $display("lane %0d: unknown pins in cycle %0d", lane, edge_cycle - load_cycle + 1);
          errors++;
        end else if (dac_data[lane] != 0) begin
          latency[lane] = edge_cycle - load_cycle + 1;
          if ($signed(dac_data[lane]) != EXPECT_I[lane] || tx_fclk[lane] !== 1'b1 || dac_frame[lane] !== 1'b1) begin
            $display("lane %0d: rising half %0d, tx_fclk %b, frame %b; expected %0d, 1, 1", lane,
                     $signed(dac_data[lane]), tx_fclk[lane], dac_frame[lane], EXPECT_I[lane]);
            errors++;
          end
          @(negedge core_clk);
          #0.25;
          if ($signed(dac_data[lane]) != EXPECT_Q[lane] || tx_fclk[lane] !== 1'b0 || dac_frame[lane] !== 1'b1) begin
            $display("lane %0d: falling half %0d, tx_fclk %b, frame %b; expected %0d, 0, 1", lane,
                     $signed(dac_data[lane]), tx_fclk[lane], dac_frame[lane], EXPECT_Q[lane]);
            errors++;
          end
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("subject=%s", subject)) subject = "dpd_top";

    // RESET
    repeat (40) @(posedge core_clk);
    rst_n = 1;
    hresetn = 1;
    repeat (10) @(posedge hclk);

    // SETTINGS
    // Gain shift 31 sends every sample to gain entry 0, and index shifts of 31 put every sample
    // on node (0, 0) with zero fractions, so only four nodes of each table are read.
    write(SHIFT0, 32'h001F_1F1F);
    write(SHIFT1, 32'h001F_1F1F);
    write(GAIN0, 32'h0000_4000);
    write(GAIN1, 32'h0000_4000);
    write(TAB_DATA0, 32'h0000_0400);
    write(TAB_DATA1, 32'h0000_0000);
    write(TAB_DATA2, 32'h0000_0000);
    for (int branch = 0; branch < 4; branch++)
      for (int node = 0; node < 4; node++)
        write(TAB_WRITE, (branch << 8) | ((node >> 1) << 4) | (node & 1));
    write(COMMIT, 32'h0000_0003);
    write(LANE_EN, 32'h0000_000F);
    repeat (40) @(posedge core_clk);

    // MARKER
    // Set after a falling edge, so the next rising edge loads it into the west port register.
    @(negedge core_clk);
    ant0_tdata = {MARKER_Q[0], MARKER_I[0]};
    ant1_tdata = {MARKER_Q[1], MARKER_I[1]};
    ant0_tvalid = 1;
    ant1_tvalid = 1;
    frame_sync = 1;
    @(posedge core_clk);
    load_cycle = cycle;
    @(negedge core_clk);
    ant0_tdata = '0;
    ant1_tdata = '0;
    ant0_tvalid = 0;
    ant1_tvalid = 0;
    frame_sync = 0;
    repeat (2 * LIMIT) @(posedge core_clk);
    #1;

    // VERDICT
    shortest = latency[0];
    longest = latency[0];
    foreach (latency[lane]) begin
      shortest = latency[lane] < shortest ? latency[lane] : shortest;
      longest = latency[lane] > longest ? latency[lane] : longest;
      $display("lane %0d: %0d cycles", lane, latency[lane]);
      if (latency[lane] < 0) begin
        $display("lane %0d: the marker never reached the pins", lane);
        errors++;
      end
    end
    if (errors == 0 && shortest == longest && longest == SPECIFIED) begin
      $display("latency_sim %s: PASS %0d cycles on all four lanes (specified %0d, limit %0d)", subject,
               latency[0], SPECIFIED, LIMIT);
    end else begin
      $display("latency_sim %s: FAIL lanes at %0d to %0d cycles (specified %0d on all four), %0d errors", subject,
               shortest, longest, SPECIFIED, errors);
      $error("latency check failed");
    end
    $finish;
  end

endmodule
