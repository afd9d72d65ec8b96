// Core side of the bridge, the register map and the configuration port of the partitions.
module dpd_control
  import dpd_pkg::*;
#(
  parameter int CFG_BITS = 24 * TAPS
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                request,
  input  logic                request_write,
  input  logic [17:0]         request_address,
  input  logic [31:0]         request_data,
  output logic                acknowledge,
  output logic [31:0]         response_data,
  output logic                response_error,
  output logic                irq_level,
  output logic [3:0]          cfg_valid,
  output logic [1:0]          cfg_op,
  output logic [7:0]          cfg_address,
  output logic [CFG_BITS-1:0] cfg_data,
  output logic [3:0]          lane_enable,
  output logic                capture_antenna,
  output logic                capture_at_frame,
  output logic                capture_start,
  input  logic                armed,
  input  logic                capturing,
  input  logic                capture_done,
  output logic                capture_request,
  output logic [9:0]          capture_address,
  input  logic [127:0]        capture_data,
  output logic                correlation_source_a,
  output logic [1:0]          correlation_source_b,
  output logic [10:0]         correlation_offset,
  output logic                correlation_start,
  output logic                correlation_clear,
  input  logic                correlating,
  input  logic                clearing,
  input  logic                clear_done,
  input  logic                correlation_done,
  input  logic [15:0]         correlation_cycles,
  output logic                node_request,
  output logic [7:0]          node_address,
  input  logic [255:0]        node_data,
  output logic [1:0]          receiver_reset,
  input  logic [1:0]          slip,
  input  logic [15:0]         slip_count0,
  input  logic [4:0]          fill0,
  input  logic                running0,
  input  logic [3:0]          jump0,
  input  logic [15:0]         slip_count1,
  input  logic [4:0]          fill1,
  input  logic                running1,
  input  logic [3:0]          jump1
);

  localparam logic [23:0] IDENTITY = 24'h4B4450;
  localparam logic [1:0]  MEMORY_LATENCY = 2'd2;

  // Revision number, from tie cells that a metal-only change can rewire.
  (* dont_touch = "true" *) logic [7:0] revision;

  revision_ties u_revision (
    .revision (revision)
  );

  // Word offsets of the registers
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_LANE_EN = 6'h01;
  localparam logic [5:0] REG_COMMIT = 6'h02;
  localparam logic [5:0] REG_PAGE = 6'h03;
  localparam logic [5:0] REG_STATUS = 6'h04;
  localparam logic [5:0] REG_IRQ_EN = 6'h05;
  localparam logic [5:0] REG_SHIFT0 = 6'h06;
  localparam logic [5:0] REG_SHIFT1 = 6'h07;
  localparam logic [5:0] REG_TAB_DATA0 = 6'h08;
  localparam logic [5:0] REG_TAB_WRITE = 6'h0B;
  localparam logic [5:0] REG_CAP_CTRL = 6'h0C;
  localparam logic [5:0] REG_CAP_START = 6'h0D;
  localparam logic [5:0] REG_CORR_CFG = 6'h0E;
  localparam logic [5:0] REG_CORR_START = 6'h0F;
  localparam logic [5:0] REG_CORR_CLEAR = 6'h10;
  localparam logic [5:0] REG_CORR_CYCLES = 6'h11;
  localparam logic [5:0] REG_FB_CTRL = 6'h12;
  localparam logic [5:0] REG_FB0_STATUS = 6'h13;
  localparam logic [5:0] REG_FB1_STATUS = 6'h14;
  localparam logic [5:0] REG_REVISION = 6'h15;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        request_low_seen;
  logic        command_write;
  logic [17:0] command_address;
  logic [31:0] command_data;
  logic [1:0]  memory_wait;

  logic        in_registers;
  logic        in_gain;
  logic        in_capture;
  logic        in_correlation;
  logic [5:0]  register_index;
  logic        busy;

  logic [1:0]  page;
  logic [5:0]  status;
  logic [5:0]  irq_enable;
  logic [23:0] table_data [3];
  logic [4:0]  holdoff;

  logic        write_commit;
  logic        write_shift;
  logic        write_table;
  logic        write_gain;
  logic        configures;
  logic        starts;
  logic        memory_read;
  logic        execute;
  logic        refuse;
  logic [5:0]  status_clear;
  logic [5:0]  status_set;
  logic [31:0] register_value;
  logic [CFG_BITS-1:0] table_word;
  logic                unused_bits;

  // REQUEST SYNCHRONISER
  sync_bit u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_seen)
  );

  // DECODE
  assign unused_bits = ^{command_address[1:0], command_data[31:27]};
  assign register_index = command_address[7:2];
  assign in_registers = command_address[17:8] == 10'h000;
  assign in_gain = command_address[17:8] == 10'h004;
  assign in_capture = command_address[17:14] == 4'b0100;
  assign in_correlation = command_address[17:13] == 5'b10000;
  assign busy = armed || capturing || correlating || clearing;

  assign write_commit = command_write && in_registers && register_index == REG_COMMIT
                        && command_data[1:0] != 2'b00;
  assign write_shift = command_write && in_registers
                       && (register_index == REG_SHIFT0 || register_index == REG_SHIFT1);
  assign write_table = command_write && in_registers && register_index == REG_TAB_WRITE;
  assign write_gain = command_write && in_gain;
  assign configures = write_commit || write_shift || write_table || write_gain;
  assign starts = command_write && in_registers
                  && (register_index == REG_CAP_START || register_index == REG_CORR_START
                      || register_index == REG_CORR_CLEAR);
  assign memory_read = !command_write && (in_capture || in_correlation);

  // A configuration operation waits out the holdoff of the last commit; everything else goes at once.
  assign execute = state == EXECUTE && !(configures && holdoff != 5'd0);
  assign refuse = busy && (starts || memory_read);

  // BRIDGE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      request_low_seen <= 1'b0;
      memory_wait <= 2'd0;
    end else begin
      if (!request_seen) begin
        request_low_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_seen && request_low_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (execute && memory_read && !refuse) begin
            state <= MEMORY;
            memory_wait <= MEMORY_LATENCY;
          end else if (execute) begin
            state <= ACKNOWLEDGE;
          end
        end
        MEMORY: begin
          if (memory_wait == 2'd0) begin
            state <= ACKNOWLEDGE;
          end else begin
            memory_wait <= memory_wait - 2'd1;
          end
        end
        ACKNOWLEDGE: begin
          acknowledge <= 1'b1;
          state <= RELEASE;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The request registers are stable while the request is high, and are taken once it is seen.
  always_ff @(posedge clock) begin
    if (state == IDLE && request_seen && request_low_seen) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // RESPONSE
  // The response registers have no reset, so that a stale acknowledge seen by hclk after a core
  // reset still reads the value that went with it.
  always_ff @(posedge clock) begin
    if (execute) begin
      response_data <= command_write ? 32'd0 : register_value;
      response_error <= refuse;
    end else if (state == MEMORY && memory_wait == 2'd0) begin
      response_data <= in_capture ? capture_data[32*command_address[3:2] +: 32]
                                  : node_data[32*command_address[4:2] +: 32];
    end
  end

  // MEMORY READS
  assign capture_request = execute && memory_read && !refuse && in_capture;
  assign capture_address = command_address[13:4];
  assign node_request = execute && memory_read && !refuse && in_correlation;
  assign node_address = command_address[12:5];

  // REGISTER READ
  always_comb begin
    register_value = 32'd0;
    if (in_registers) begin
      case (register_index)
        REG_ID: register_value = {IDENTITY, 8'(TAPS)};
        REG_LANE_EN: register_value = {28'd0, lane_enable};
        REG_PAGE: register_value = {30'd0, page};
        REG_STATUS: register_value = {20'd0, clearing, correlating, capturing, armed, 2'd0, status};
        REG_IRQ_EN: register_value = {26'd0, irq_enable};
        REG_CAP_CTRL: register_value = {30'd0, capture_at_frame, capture_antenna};
        REG_CORR_CFG: register_value = {5'd0, correlation_offset, 13'd0, correlation_source_b,
                                        correlation_source_a};
        REG_CORR_CYCLES: register_value = {16'd0, correlation_cycles};
        REG_FB_CTRL: register_value = {30'd0, receiver_reset};
        REG_FB0_STATUS: register_value = {3'd0, jump0, running0, 3'd0, fill0, slip_count0};
        REG_FB1_STATUS: register_value = {3'd0, jump1, running1, 3'd0, fill1, slip_count1};
        REG_REVISION: register_value = {24'd0, revision};
        default: begin
          for (int tap = 0; tap < TAPS; tap++) begin
            if (register_index == REG_TAB_DATA0 + 6'(tap)) begin
              register_value = {8'd0, table_data[tap]};
            end
          end
        end
      endcase
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_enable <= 4'd0;
      irq_enable <= 6'd0;
      capture_antenna <= 1'b0;
      capture_at_frame <= 1'b0;
      correlation_source_a <= 1'b0;
      correlation_source_b <= 2'd0;
      correlation_offset <= 11'd0;
      receiver_reset <= 2'd0;
    end else if (execute && command_write && in_registers) begin
      case (register_index)
        REG_LANE_EN: lane_enable <= command_data[3:0];
        REG_IRQ_EN: irq_enable <= command_data[5:0];
        REG_CAP_CTRL: begin
          capture_antenna <= command_data[0];
          capture_at_frame <= command_data[1];
        end
        REG_CORR_CFG: begin
          correlation_source_a <= command_data[0];
          correlation_source_b <= command_data[2:1];
          correlation_offset <= command_data[26:16];
        end
        REG_FB_CTRL: receiver_reset <= command_data[1:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < 3; tap++) begin
      if (!reset_n) begin
        table_data[tap] <= 24'd0;
      end else if (tap < TAPS && execute && command_write && in_registers
                   && register_index == REG_TAB_DATA0 + 6'(tap)) begin
        table_data[tap] <= command_data[23:0];
      end
    end
  end

  // STARTS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_start <= 1'b0;
      correlation_start <= 1'b0;
      correlation_clear <= 1'b0;
    end else begin
      capture_start <= execute && starts && !refuse && register_index == REG_CAP_START;
      correlation_start <= execute && starts && !refuse && register_index == REG_CORR_START;
      correlation_clear <= execute && starts && !refuse && register_index == REG_CORR_CLEAR;
    end
  end

  // STATUS AND INTERRUPT
  // A new event wins over a clear of the same bit in the same cycle. Bit 5 (clear done) is set at
  // the edge at which a clear pass ends, the same edge at which STATUS bit 11 (clearing) falls.
  assign status_clear = (execute && command_write && in_registers && register_index == REG_STATUS)
                        ? command_data[5:0] : 6'd0;
  assign status_set = {clear_done, execute && refuse, slip, correlation_done, capture_done};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= 6'd0;
      irq_level <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq_level <= |(status & irq_enable);
    end
  end

  // CONFIGURATION PORT
  always_comb begin
    table_word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      table_word[24*tap +: 24] = table_data[tap];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cfg_valid <= 4'd0;
      page <= 2'd0;
      holdoff <= 5'd0;
    end else begin
      cfg_valid <= 4'd0;
      if (holdoff != 5'd0) begin
        holdoff <= holdoff - 5'd1;
      end
      if (execute && write_commit) begin
        cfg_valid <= {command_data[1], command_data[1], command_data[0], command_data[0]};
        page <= page ^ command_data[1:0];
        holdoff <= 5'(COMMIT_HOLDOFF);
      end else if (execute && write_shift) begin
        cfg_valid <= (register_index == REG_SHIFT1) ? 4'b1100 : 4'b0011;
      end else if (execute && write_gain) begin
        cfg_valid <= command_address[7] ? 4'b1100 : 4'b0011;
      end else if (execute && write_table) begin
        cfg_valid <= 4'b0001 << command_data[9:8];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (execute && configures) begin
      cfg_data <= '0;
      if (write_commit) begin
        cfg_op <= CFG_COMMIT;
        cfg_address <= 8'd0;
      end else if (write_shift) begin
        cfg_op <= CFG_SHIFT;
        cfg_address <= 8'd0;
        cfg_data[20:0] <= {command_data[20:16], 3'd0, command_data[12:8], 3'd0, command_data[4:0]};
      end else if (write_gain) begin
        cfg_op <= CFG_GAIN;
        cfg_address <= {3'd0, command_address[6:2]};
        cfg_data[15:0] <= command_data[15:0];
      end else begin
        cfg_op <= CFG_TABLE;
        cfg_address <= command_data[7:0];
        cfg_data <= table_word;
      end
    end
  end

endmodule
