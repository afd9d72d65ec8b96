`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int TIMEOUT = 3;

  int transfers;
  int protocol_errors;
  int last_waits;
  int wait_limit;
  realtime completion_time;
  realtime address_time;        // rising edge that sampled the last address phase
  realtime half_period;
  realtime last_edge;

  always @(posedge hclk) begin
    if (last_edge > 0.0) half_period = ($realtime - last_edge) / 2.0;
    last_edge = $realtime;
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    transfers = 0;
    protocol_errors = 0;
    last_waits = 0;
    wait_limit = 4000;
    completion_time = -1.0;
    address_time = 0.0;
    half_period = 0.0;
    last_edge = 0.0;
  end

  function automatic void protocol(string text);
    protocol_errors++;
    $display("BENCH FAIL %0.3f ns: AHB %s", $realtime, text);
  endfunction

  // One transfer, with its address phase on the next falling edge. A transfer requested on the
  // falling edge where the last one completes overlaps that completion, as a pipelined master does.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                          input logic [2:0] size, input logic [1:0] trans,
                          output logic [31:0] read_data, output int outcome);
    bit error_first;
    int waits;
    if ($realtime != completion_time || !hresetn) @(negedge hclk);
    if (hresetn && hreadyout !== 1'b1) protocol("hreadyout low before an address phase");
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    @(negedge hclk);
    address_time = $realtime - half_period;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : 32'hDEAD_BEEF;
    error_first = 0;
    waits = 0;
    outcome = TIMEOUT;
    read_data = '0;
    forever begin
      if (!hresetn) begin
        outcome = ABANDONED;
        break;
      end
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        if (hresp === 1'b1) begin
          if (!error_first) protocol($sformatf("ERROR at 0x%05h without its first cycle", address));
          outcome = ERROR;
        end else if (hresp === 1'b0) begin
          if (error_first) protocol($sformatf("ERROR at 0x%05h ended with OKAY", address));
          outcome = OKAY;
        end else begin
          protocol($sformatf("hresp unknown at 0x%05h", address));
          outcome = ERROR;
        end
        break;
      end
      if (hreadyout !== 1'b0) protocol("hreadyout unknown");
      if (hresp === 1'b1) begin
        if (error_first) protocol("ERROR first cycle repeated");
        error_first = 1;
      end else if (error_first) begin
        protocol("ERROR first cycle without its second");
        error_first = 0;
      end
      waits++;
      if (waits > wait_limit) begin
        protocol($sformatf("transfer at 0x%05h never completed", address));
        break;
      end
      @(negedge hclk);
    end
    last_waits = waits;
    transfers++;
    completion_time = (outcome == OKAY || outcome == ERROR) ? $realtime : -1.0;
    if (outcome == OKAY && trans inside {IDLE, BUSY} && waits != 0)
      protocol("IDLE or BUSY transfer waited");
  endtask

  // REQUEST SERVER
  // Callers hand their transfer to this one process, so the bus sequence exists once in the build.
  bit request_pending;
  bit request_write;
  logic [31:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [1:0] request_trans;
  logic [31:0] result_data;
  int result_outcome;

  initial begin
    request_pending = 0;
    forever begin
      wait (request_pending);
      transfer(request_write, request_address, request_data, request_size, request_trans, result_data,
               result_outcome);
      request_pending = 0;
    end
  end

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        input logic [2:0] size, input logic [1:0] trans,
                        output logic [31:0] read_data, output int outcome);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_trans = trans;
    request_pending = 1;
    wait (!request_pending);
    read_data = result_data;
    outcome = result_outcome;
  endtask

endmodule
