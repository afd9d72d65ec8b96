`timescale 1ns/1ps

// Four-state reset of dpd_top: every control output must be known in reset and after it.
module reset_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 200;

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

  // CLOCKS
  // The observation clocks run slightly off the core clock, as their ADCs do.
  always #0.5 core_clk = ~core_clk;
  always #0.503 fb_clk0 = ~fb_clk0;
  always #0.497 fb_clk1 = ~fb_clk1;
  always #2.0 hclk = ~hclk;

  // CONTROL OUTPUTS
  wire [76:0] controls = {ant0_tready, ant1_tready, dac0_frame, dac1_frame, dac2_frame, dac3_frame,
                          tx_fclk0, tx_fclk1, tx_fclk2, tx_fclk3, hreadyout, hresp, irq,
                          dac0_data, dac1_data, dac2_data, dac3_data};
  string names [77];
  string subject;
  int unknown = 0;
  int checks = 0;
  bit checking = 0;

  initial begin
    if (!$value$plusargs("subject=%s", subject)) subject = "dpd_top";
    names[76] = "ant0_tready";
    names[75] = "ant1_tready";
    for (int lane = 0; lane < 4; lane++) begin
      names[74 - lane] = $sformatf("dac%0d_frame", lane);
      names[70 - lane] = $sformatf("tx_fclk%0d", lane);
      for (int data_bit = 0; data_bit < 16; data_bit++)
        names[16 * (3 - lane) + data_bit] = $sformatf("dac%0d_data[%0d]", lane, data_bit);
    end
    names[66] = "hreadyout";
    names[65] = "hresp";
    names[64] = "irq";
  end

  // Both core clock edges are checked, since the DAC pins change on each.
  always @(core_clk) begin
    if (checking) begin
      #0.25;
      checks++;
      for (int bit_index = 0; bit_index < 77; bit_index++) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (unknown < 10) $display("%0.2f ns: %s is %b", $realtime, names[bit_index], controls[bit_index]);
          unknown++;
        end
      end
    end
  end

  // RESET AND RUN
  // Both resets are held for 40 core cycles with every clock running. The last 8 of them are
  // checked in reset, then 200 cycles after release.
  initial begin
    repeat (RESET_CYCLES - 8) @(posedge core_clk);
    checking = 1;
    repeat (8) @(posedge core_clk);
    #0.3;
    rst_n = 1;
    hresetn = 1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 0;
    #1;
    if (unknown != 0 || checks == 0) begin
      $display("reset_sim %s: FAIL %0d unknown control outputs in %0d samples", subject, unknown, checks);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_sim %s: PASS no control output unknown in %0d samples, in reset and %0d cycles after it",
               subject, checks, RUN_CYCLES);
    end
    $finish;
  end

endmodule
