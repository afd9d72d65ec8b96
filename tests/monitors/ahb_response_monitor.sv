`timescale 1ns/1ps

// AHB RESPONSE MONITOR
// Bound to the ports of dpd_top in the four-state bench runs, beside the bench. It checks the
// AHB-Lite response rules in every hclk cycle out of reset, whether or not a transfer is in its
// data phase, where the bench's master reads hresp only while its own transfer completes:
// - hreadyout and hresp are never unknown;
// - hresp is ERROR with hreadyout high only in the second cycle of an ERROR response, right after
//   its first cycle (hreadyout low, hresp ERROR);
// - that first cycle is always followed by the second.
// The slave's outputs change on the rising edge, so the falling edge sees each cycle once. The
// monitor starts at the first hresetn, before which the slave's registers hold no value, and
// restarts after each one. At the end it prints the cycles it checked, the ERROR responses it saw
// complete and the violations it found.
module ahb_response_monitor (
  input logic hclk,
  input logic hresetn,
  input logic hreadyout,
  input logic hresp
);

  int   cycles;
  int   errors;
  int   violations;
  bit   reset_seen;
  bit   armed;
  logic last_ready;
  logic last_resp;

  initial begin
    cycles = 0;
    errors = 0;
    violations = 0;
    reset_seen = 0;
    armed = 0;
  end

  function automatic void violation(string text);
    violations++;
    if (violations <= 20) $display("MONITOR FAIL %0.3f ns: AHB %s", $realtime, text);
  endfunction

  always @(negedge hclk) begin
    if (hresetn === 1'b0) reset_seen = 1;
    if (hresetn !== 1'b1 || !reset_seen) begin
      armed = 0;
    end else if ($isunknown({hreadyout, hresp})) begin
      violation("hreadyout or hresp unknown out of reset");
      armed = 0;
    end else begin
      cycles++;
      if (armed) begin
        if (hreadyout && hresp && last_resp && !last_ready) errors++;
        if (hreadyout && hresp && !(last_resp && !last_ready))
          violation("hresp ERROR with hreadyout high outside the second cycle of an ERROR response");
        if (last_resp && !last_ready && !(hreadyout && hresp))
          violation("first cycle of an ERROR response not followed by its second");
      end
      armed = 1;
      last_ready = hreadyout;
      last_resp = hresp;
    end
  end

  final begin
    $display("AHB response monitor: %0d cycles checked, %0d ERROR responses, %0d violations", cycles, errors,
             violations);
  end

endmodule

bind dpd_top ahb_response_monitor u_ahb_response_monitor (
  .hclk      (hclk),
  .hresetn   (hresetn),
  .hreadyout (hreadyout),
  .hresp     (hresp)
);
