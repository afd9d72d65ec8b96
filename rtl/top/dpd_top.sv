// Top level of the predistorter: input stage, receivers, capture, correlation, control and partitions.
module dpd_top
  import dpd_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] ant0_tdata,
  input  logic        ant0_tvalid,
  output logic        ant0_tready,
  input  logic [31:0] ant1_tdata,
  input  logic        ant1_tvalid,
  output logic        ant1_tready,
  input  logic        frame_sync,
  output logic [15:0] dac0_data,
  output logic        dac0_frame,
  output logic        tx_fclk0,
  output logic [15:0] dac1_data,
  output logic        dac1_frame,
  output logic        tx_fclk1,
  output logic [15:0] dac2_data,
  output logic        dac2_frame,
  output logic        tx_fclk2,
  output logic [15:0] dac3_data,
  output logic        dac3_frame,
  output logic        tx_fclk3,
  input  logic        fb_clk0,
  input  logic [15:0] obs0_data,
  input  logic        obs0_valid,
  input  logic        fb_clk1,
  input  logic [15:0] obs1_data,
  input  logic        obs1_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  localparam int CFG_BITS = 24 * TAPS;

  logic                core_reset_n;
  logic                ahb_reset_n;

  logic [31:0]         antenna_data [2];
  logic                antenna_valid [2];
  logic                antenna_frame [2];

  logic                tap_valid [4];
  logic                tap_frame [4];
  logic [31:0]         tap_input [4];
  logic [31:0]         tap_peaking [4];
  logic [17:0]         tap_index [4];
  logic [1:0]          branch_scan_out [4];

  logic [31:0]         feedback_data [2];
  logic                feedback_valid [2];
  logic [4:0]          feedback_fill [2];
  logic [3:0]          feedback_jump [2];
  logic [1:0]          slip;
  logic [15:0]         slip_count [2];
  logic [1:0]          receiver_running;
  logic [1:0]          receiver_reset;

  logic                bridge_request;
  logic                bridge_write;
  logic [17:0]         bridge_address;
  logic [31:0]         bridge_data;
  logic                bridge_acknowledge;
  logic [31:0]         bridge_response;
  logic                bridge_error;
  logic                irq_level;

  logic [3:0]          cfg_valid;
  logic [1:0]          cfg_op;
  logic [7:0]          cfg_address;
  logic [CFG_BITS-1:0] cfg_data;
  logic [3:0]          lane_enable;

  logic                capture_antenna;
  logic                capture_at_frame;
  logic                capture_start;
  logic                armed;
  logic                capturing;
  logic                capture_done;
  logic                host_capture_request;
  logic [9:0]          host_capture_address;
  logic [127:0]        capture_data;

  logic                correlation_source_a;
  logic [1:0]          correlation_source_b;
  logic [10:0]         correlation_offset;
  logic                correlation_start;
  logic                correlation_clear;
  logic                correlating;
  logic                clearing;
  logic                clear_done;
  logic                correlation_done;
  logic [15:0]         correlation_cycles;
  logic                correlator_request;
  logic [9:0]          correlator_address;
  logic                host_node_request;
  logic [7:0]          host_node_address;
  logic [255:0]        node_data;

  logic                unused_inputs;

  // RESETS
  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ahb_reset_sync (
    .clock       (hclk),
    .reset_in_n  (hresetn),
    .scan_mode   (scan_mode),
    .reset_out_n (ahb_reset_n)
  );

  // SCAN
  // Chains 0 to 7 are the partitions', two each. The top's own chains 8 to 12 are stitched
  // after placement, so the RTL leaves them open.
  assign scan_out = {5'd0, branch_scan_out[3], branch_scan_out[2], branch_scan_out[1], branch_scan_out[0]};
  assign unused_inputs = ^{scan_in[12:8], haddr[31:18], hburst, hprot, tap_valid[1], tap_frame[1],
                           tap_input[1], tap_peaking[1], tap_index[1], tap_valid[3], tap_frame[3],
                           tap_input[3], tap_peaking[3], tap_index[3]};

  // INPUT STAGE
  dpd_input_stage u_input (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .ant0_tdata  (ant0_tdata),
    .ant0_tvalid (ant0_tvalid),
    .ant0_tready (ant0_tready),
    .ant1_tdata  (ant1_tdata),
    .ant1_tvalid (ant1_tvalid),
    .ant1_tready (ant1_tready),
    .frame_sync  (frame_sync),
    .ant0_data   (antenna_data[0]),
    .ant0_valid  (antenna_valid[0]),
    .ant0_frame  (antenna_frame[0]),
    .ant1_data   (antenna_data[1]),
    .ant1_valid  (antenna_valid[1]),
    .ant1_frame  (antenna_frame[1])
  );

  // PARTITIONS
  dpd_branch u_branch0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .peaking     (1'b0),
    .in_valid    (antenna_valid[0]),
    .in_frame    (antenna_frame[0]),
    .in_data     (antenna_data[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_address),
    .cfg_data    (cfg_data),
    .out_enable  (lane_enable[0]),
    .tap_valid   (tap_valid[0]),
    .tap_frame   (tap_frame[0]),
    .tap_input   (tap_input[0]),
    .tap_peaking (tap_peaking[0]),
    .tap_index   (tap_index[0]),
    .dac_data    (dac0_data),
    .dac_frame   (dac0_frame),
    .tx_fclk     (tx_fclk0),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (branch_scan_out[0])
  );

  dpd_branch u_branch1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .peaking     (1'b1),
    .in_valid    (antenna_valid[0]),
    .in_frame    (antenna_frame[0]),
    .in_data     (antenna_data[0]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_address),
    .cfg_data    (cfg_data),
    .out_enable  (lane_enable[1]),
    .tap_valid   (tap_valid[1]),
    .tap_frame   (tap_frame[1]),
    .tap_input   (tap_input[1]),
    .tap_peaking (tap_peaking[1]),
    .tap_index   (tap_index[1]),
    .dac_data    (dac1_data),
    .dac_frame   (dac1_frame),
    .tx_fclk     (tx_fclk1),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (branch_scan_out[1])
  );

  dpd_branch u_branch2 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .peaking     (1'b0),
    .in_valid    (antenna_valid[1]),
    .in_frame    (antenna_frame[1]),
    .in_data     (antenna_data[1]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_address),
    .cfg_data    (cfg_data),
    .out_enable  (lane_enable[2]),
    .tap_valid   (tap_valid[2]),
    .tap_frame   (tap_frame[2]),
    .tap_input   (tap_input[2]),
    .tap_peaking (tap_peaking[2]),
    .tap_index   (tap_index[2]),
    .dac_data    (dac2_data),
    .dac_frame   (dac2_frame),
    .tx_fclk     (tx_fclk2),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (branch_scan_out[2])
  );

  dpd_branch u_branch3 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .peaking     (1'b1),
    .in_valid    (antenna_valid[1]),
    .in_frame    (antenna_frame[1]),
    .in_data     (antenna_data[1]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_address),
    .cfg_data    (cfg_data),
    .out_enable  (lane_enable[3]),
    .tap_valid   (tap_valid[3]),
    .tap_frame   (tap_frame[3]),
    .tap_input   (tap_input[3]),
    .tap_peaking (tap_peaking[3]),
    .tap_index   (tap_index[3]),
    .dac_data    (dac3_data),
    .dac_frame   (dac3_frame),
    .tx_fclk     (tx_fclk3),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (branch_scan_out[3])
  );

  // OBSERVATION RECEIVERS
  dpd_obs_receiver u_receiver0 (
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .raw_reset_n  (rst_n),
    .scan_mode    (scan_mode),
    .soft_reset   (receiver_reset[0]),
    .fb_clock     (fb_clk0),
    .obs_data     (obs0_data),
    .obs_valid    (obs0_valid),
    .sample_data  (feedback_data[0]),
    .sample_valid (feedback_valid[0]),
    .sample_fill  (feedback_fill[0]),
    .sample_jump  (feedback_jump[0]),
    .slip         (slip[0]),
    .slip_count   (slip_count[0]),
    .running      (receiver_running[0])
  );

  dpd_obs_receiver u_receiver1 (
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .raw_reset_n  (rst_n),
    .scan_mode    (scan_mode),
    .soft_reset   (receiver_reset[1]),
    .fb_clock     (fb_clk1),
    .obs_data     (obs1_data),
    .obs_valid    (obs1_valid),
    .sample_data  (feedback_data[1]),
    .sample_valid (feedback_valid[1]),
    .sample_fill  (feedback_fill[1]),
    .sample_jump  (feedback_jump[1]),
    .slip         (slip[1]),
    .slip_count   (slip_count[1]),
    .running      (receiver_running[1])
  );

  // CAPTURE
  dpd_capture u_capture (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .tap0_valid         (tap_valid[0]),
    .tap0_frame         (tap_frame[0]),
    .tap0_input         (tap_input[0]),
    .tap0_peaking       (tap_peaking[0]),
    .tap0_index         (tap_index[0]),
    .tap1_valid         (tap_valid[2]),
    .tap1_frame         (tap_frame[2]),
    .tap1_input         (tap_input[2]),
    .tap1_peaking       (tap_peaking[2]),
    .tap1_index         (tap_index[2]),
    .feedback0_data     (feedback_data[0]),
    .feedback0_valid    (feedback_valid[0]),
    .feedback0_fill     (feedback_fill[0]),
    .feedback0_jump     (feedback_jump[0]),
    .feedback1_data     (feedback_data[1]),
    .feedback1_valid    (feedback_valid[1]),
    .feedback1_fill     (feedback_fill[1]),
    .feedback1_jump     (feedback_jump[1]),
    .antenna            (capture_antenna),
    .at_frame           (capture_at_frame),
    .start              (capture_start),
    .correlator_request (correlator_request),
    .correlator_address (correlator_address),
    .host_request       (host_capture_request),
    .host_address       (host_capture_address),
    .read_data          (capture_data),
    .armed              (armed),
    .capturing          (capturing),
    .done               (capture_done)
  );

  // CORRELATION
  dpd_correlator u_correlator (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .start           (correlation_start),
    .clear           (correlation_clear),
    .source_a        (correlation_source_a),
    .source_b        (correlation_source_b),
    .offset          (correlation_offset),
    .capture_request (correlator_request),
    .capture_address (correlator_address),
    .capture_data    (capture_data),
    .host_request    (host_node_request),
    .host_address    (host_node_address),
    .node_data       (node_data),
    .correlating     (correlating),
    .clearing        (clearing),
    .clear_done      (clear_done),
    .done            (correlation_done),
    .cycles          (correlation_cycles)
  );

  // CONTROL
  dpd_ahb_slave u_ahb (
    .clock           (hclk),
    .reset_n         (ahb_reset_n),
    .bus_reset_n     (hresetn),
    .hsel            (hsel),
    .haddr           (haddr[17:0]),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .request         (bridge_request),
    .request_write   (bridge_write),
    .request_address (bridge_address),
    .request_data    (bridge_data),
    .acknowledge     (bridge_acknowledge),
    .response_data   (bridge_response),
    .response_error  (bridge_error),
    .core_reset_n    (core_reset_n),
    .irq_level       (irq_level)
  );

  dpd_control u_control (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .request              (bridge_request),
    .request_write        (bridge_write),
    .request_address      (bridge_address),
    .request_data         (bridge_data),
    .acknowledge          (bridge_acknowledge),
    .response_data        (bridge_response),
    .response_error       (bridge_error),
    .irq_level            (irq_level),
    .cfg_valid            (cfg_valid),
    .cfg_op               (cfg_op),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data),
    .lane_enable          (lane_enable),
    .capture_antenna      (capture_antenna),
    .capture_at_frame     (capture_at_frame),
    .capture_start        (capture_start),
    .armed                (armed),
    .capturing            (capturing),
    .capture_done         (capture_done),
    .capture_request      (host_capture_request),
    .capture_address      (host_capture_address),
    .capture_data         (capture_data),
    .correlation_source_a (correlation_source_a),
    .correlation_source_b (correlation_source_b),
    .correlation_offset   (correlation_offset),
    .correlation_start    (correlation_start),
    .correlation_clear    (correlation_clear),
    .correlating          (correlating),
    .clearing             (clearing),
    .clear_done           (clear_done),
    .correlation_done     (correlation_done),
    .correlation_cycles   (correlation_cycles),
    .node_request         (host_node_request),
    .node_address         (host_node_address),
    .node_data            (node_data),
    .receiver_reset       (receiver_reset),
    .slip                 (slip),
    .slip_count0          (slip_count[0]),
    .fill0                (feedback_fill[0]),
    .running0             (receiver_running[0]),
    .jump0                (feedback_jump[0]),
    .slip_count1          (slip_count[1]),
    .fill1                (feedback_fill[1]),
    .running1             (receiver_running[1]),
    .jump1                (feedback_jump[1])
  );

endmodule
