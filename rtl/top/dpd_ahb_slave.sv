// AHB-Lite slave and the hclk side of the request and acknowledge bridge.
module dpd_ahb_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        bus_reset_n,
  input  logic        hsel,
  input  logic [17:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  output logic        request,
  output logic        request_write,
  output logic [17:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_reset_n,
  input  logic        irq_level
);

  localparam logic [17:0] STATUS_ADDRESS = 18'h00010;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    SETTLE,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        transfer;
  logic        accepting;
  logic        held;
  logic        held_next;
  logic        start;
  logic        start_word;
  logic        word;
  logic [17:0] address;
  logic        write;
  logic        acknowledge_seen;
  logic        core_running;
  logic        core_in_reset;
  logic        launch;
  logic        unused_htrans;

  // SYNCHRONISERS
  sync_bit u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_core_reset_sync (
    .clock    (clock),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  sync_bit u_irq_sync (
    .clock    (clock),
    .data_in  (irq_level),
    .data_out (irq)
  );

  assign core_in_reset = !core_running;

  // ADDRESS PHASE
  assign unused_htrans = htrans[0];
  assign transfer = hsel && htrans[1] && hready;
  assign accepting = (state == IDLE) || (state == DONE) || (state == ERROR_SECOND);

  always_ff @(posedge clock) begin
    if (accepting && transfer) begin
      address <= haddr;
      write <= hwrite;
      word <= (hsize == 3'd2);
    end
  end

  // HELD ADDRESS PHASE
  // hresetn rises a few edges before its synchroniser releases reset_n. An address phase on those
  // edges is held, with hreadyout low, and starts on the first edge out of reset. The raw reset
  // only keeps a held phase: at the edge where hresetn rises nothing is held and the master
  // drives IDLE, so that edge sees the same next state whichever way it samples hresetn.
  assign held_next = transfer || (held && bus_reset_n);
  assign start = transfer || held;
  assign start_word = held ? word : (hsize == 3'd2);

  // TRANSFER STATE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      held <= held_next;
      hreadyout <= !held_next;
      hresp <= 1'b0;
    end else begin
      held <= 1'b0;
      case (state)
        IDLE, DONE, ERROR_SECOND: begin
          if (start && (!start_word || core_in_reset)) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (start) begin
            state <= LAUNCH;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        LAUNCH: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset || (acknowledge_seen && response_error)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (acknowledge_seen && write && address == STATUS_ADDRESS) begin
            state <= SETTLE;
          end else if (acknowledge_seen) begin
            state <= DONE;
            hreadyout <= 1'b1;
          end
        end
        SETTLE: begin
          state <= DONE;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
      endcase
    end
  end

  // The response registers are held by the core while its acknowledge is high.
  always_ff @(posedge clock) begin
    if (state == WAIT && acknowledge_seen) begin
      hrdata <= response_data;
    end
  end

  // REQUEST
  // An hclk reset drops the request. The request registers have no reset and stay stable, so a
  // request that the core had already seen is carried out once, as issued, and one it had not
  // seen is not carried out.
  assign launch = reset_n && state == LAUNCH && !core_in_reset && !request && !acknowledge_seen;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (request && (acknowledge_seen || core_in_reset)) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (launch) begin
      request_write <= write;
      request_address <= address;
      request_data <= hwdata;
    end
  end

endmodule
