--- a/designs/dpd_branch.json
+++ b/designs/dpd_branch.json
@@ -76,7 +76,8 @@
       "+test=fb_reset",
       "+test=busy_irq",
       "+test=gaps",
-      "+test=clip"
+      "+test=clip",
+      "+test=clear_done"
     ]
   },
   "macros": [
--- a/designs/dpd_top.json
+++ b/designs/dpd_top.json
@@ -95,7 +95,8 @@
       "+test=fb_reset",
       "+test=busy_irq",
       "+test=gaps",
-      "+test=clip"
+      "+test=clip",
+      "+test=clear_done"
     ]
   },
   "macros": [
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [31:0] CORRELATION = 32'h20000;
 
   localparam logic [31:0] ID_VALUE = {24'h4B4450, 8'(TAPS)};
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0002;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0003;
   localparam int NEVER = 32'h7FFF_FFFF;
 
   // TRAFFIC MODES
@@ -250,12 +250,22 @@
     return value;
   endfunction
 
+  // A test may lengthen one low phase of hclk by whole core periods, which moves every later access
+  // by that many core cycles against the core domain and keeps the phase between the two clocks.
+  real hclk_delay_ns = 0.0;
+
   initial begin
     real half;
     half = bus_period() / 2.0;
     hclk = 1'b0;
     #(half * 0.375);
-    forever #(half) hclk = ~hclk;
+    forever begin
+      #(half) hclk = ~hclk;
+      if (!hclk && hclk_delay_ns > 0.0) begin
+        #(hclk_delay_ns);
+        hclk_delay_ns = 0.0;
+      end
+    end
   end
 
   always @(posedge core_clk) cycle <= cycle + 1;
@@ -762,6 +772,24 @@
     end
   endtask
 
+  // Bit 5 is set on the edge at which bit 11 falls, so each read of a clear that started with bit 5
+  // clear sees exactly one of them.
+  task automatic wait_clear_end(input int limit_cycles, input string what);
+    logic [31:0] status;
+    int start;
+    start = cycle;
+    forever begin
+      reg_read(STATUS, status);
+      check(status[11] !== status[5], $sformatf("%s: STATUS 0x%08h, clearing %b and clear done %b", what, status,
+                                               status[11], status[5]));
+      if (!status[11]) break;
+      if (cycle - start > limit_cycles) begin
+        fail($sformatf("%s: the clear never ended (STATUS 0x%08h)", what, status));
+        break;
+      end
+    end
+  endtask
+
   task automatic wait_idle(input int limit_cycles, input string what);
     logic [31:0] status;
     int start;
@@ -983,8 +1011,9 @@
   endtask
 
   task automatic corr_clear();
+    reg_write(STATUS, 32'h20);
     reg_write(CORR_CLEAR, 32'h1);
-    wait_idle(2000, "correlation clear");
+    wait_clear_end(2000, "correlation clear");
     expected_sums.clear();
   endtask
 
@@ -1445,9 +1474,9 @@
 
     // capture of antenna 1 at the next frame
     start_capture(1, 1);
-    reg_expect(STATUS, 32'h100, 32'hF00, "STATUS while armed");
+    reg_expect(STATUS, 32'h120, 32'hF20, "STATUS while armed");
     wait_cycles(300);
-    reg_expect(STATUS, 32'h100, 32'hF01, "STATUS while armed with no frame");
+    reg_expect(STATUS, 32'h120, 32'hF21, "STATUS while armed with no frame");
     frame_request = 1;
     wait_cycles(4);
     first_frame = frame_slot;
@@ -1619,7 +1648,8 @@
     check_lanes_from_now();
     start_feedback(LOOP_INPUT, 0.0, 0.0, 24);
     traffic = '{RANDOM, RANDOM};
-    reg_write(IRQ_EN, 32'h1F);
+    reg_write(IRQ_EN, 32'h3F);
+    reg_expect(IRQ_EN, 32'h3F, 32'hFFFF_FFFF, "IRQ_EN before the reset");
     reg_write(CORR_CFG, 32'h0005_0005);
     start_capture(1, 1);
     wait_cycles(1500);
@@ -2016,8 +2046,8 @@
     reg_write(32'h0058, 32'hFFFF_FFFF);
     reg_expect(32'h0058, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0058 after a write");
     foreach (write_only[k]) reg_expect(write_only[k], 32'h0, 32'hFFFF_FFFF, "write-only register");
-    reg_write(IRQ_EN, 32'h15);
-    reg_expect(IRQ_EN, 32'h15, 32'hFFFF_FFFF, "IRQ_EN");
+    reg_write(IRQ_EN, 32'h35);
+    reg_expect(IRQ_EN, 32'h35, 32'hFFFF_FFFF, "IRQ_EN");
     reg_write(IRQ_EN, 32'h0);
     reg_write(CAP_CTRL, 32'h3);
     reg_expect(CAP_CTRL, 32'h3, 32'hFFFF_FFFF, "CAP_CTRL");
@@ -2041,11 +2071,11 @@
     reg_expect(LANE_EN, 32'hF, 32'hFFFF_FFFF, "LANE_EN after IDLE and BUSY transfers");
     u_ahb.access(1, LANE_EN, 32'hF, 3'd2, 2'd3, unused, outcome);
     check(outcome == u_ahb.OKAY, "SEQ transfer not OKAY");
-    reg_write(STATUS, 32'h1F);
+    reg_write(STATUS, 32'h3F);
 
     // armed
     start_capture(0, 1);
-    reg_expect(STATUS, 32'h100, 32'hF1F, "STATUS while armed");
+    reg_expect(STATUS, 32'h100, 32'hF3F, "STATUS while armed");
     collide("armed", 8);
 
     // capturing
@@ -2083,12 +2113,12 @@
       endcase
       reg_read(STATUS, data);
       check(data[4] === 1'b1, $sformatf("collision %0d while clearing: STATUS 0x%08h", kind, data));
-      reg_write(STATUS, 32'h10);
-      wait_idle(2000, "clear");
+      reg_write(STATUS, 32'h30);
+      wait_clear_end(2000, "clear with a collision");
     end
     expected_sums.clear();
     check_correlation("after clears with collisions", 1, 4);
-    reg_expect(STATUS, 32'h0, 32'hF1F, "STATUS after the collisions");
+    reg_expect(STATUS, 32'h20, 32'hF3F, "STATUS after the collisions");
 
     // irq: two sources, one cleared, then the other
     check(irq === 1'b0, "irq high with no enabled bit");
@@ -2136,7 +2166,7 @@
     end
     frame_request = 1;
     wait_status(0, 6000, "armed capture");
-    reg_write(STATUS, 32'h1F);
+    reg_write(STATUS, 32'h3F);
     reg_write(IRQ_EN, 32'h0);
   endtask
 
@@ -2261,6 +2291,315 @@
     wait_cycles(LATENCY + 8);
   endtask
 
+  // CLEAR DONE
+  // The probes of the sweep start a chosen number of core cycles after the CORR_CLEAR write of a
+  // fresh clear has completed: four for each hclk cycle waited (hclk of four core periods) and one
+  // for each core period that hclk is held low. Accesses of one kind take the same path through
+  // the bridge, so the probe offsets step the executing core edge one cycle at a time across the
+  // end of the pass.
+  localparam int PROBE_READ = 0;
+  localparam int PROBE_CLEAR = 1;
+  localparam int PROBE_STATUS = 2;
+  localparam int SWEEP_OFFSETS = 12;
+
+  task automatic delay_hclk(input int core_cycles);
+    @(posedge hclk);
+    hclk_delay_ns = real'(core_cycles) * period_ns;
+    @(posedge hclk);
+  endtask
+
+  task automatic clear_probe(input int kind, input int offset, output logic [31:0] data, output int outcome,
+                             output logic irq_at_end);
+    logic [31:0] unused;
+    reg_write(CORR_CLEAR, 32'h1);
+    repeat (offset / 4) @(posedge hclk);
+    delay_hclk(offset % 4);
+    data = '0;
+    case (kind)
+      PROBE_READ: bus(0, STATUS, 32'h0, data, outcome);
+      PROBE_CLEAR: bus(1, CORR_CLEAR, 32'h1, unused, outcome);
+      default: bus(1, STATUS, 32'h20, unused, outcome);
+    endcase
+    irq_at_end = irq;
+  endtask
+
+  // Clears every status bit once no pass runs, so that the next probe starts alike.
+  task automatic settle_clear(input string what);
+    wait_idle(2000, what);
+    reg_write(STATUS, 32'h3F);
+    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", STATUS cleared"});
+  endtask
+
+  task automatic sweep_clear_end();
+    logic [31:0] data;
+    int outcome;
+    logic irq_at_end;
+    int low;
+    int high;
+    int first;
+    int read_end;
+    int refuse_end;
+    bit cleared[SWEEP_OFFSETS];
+    bit refused[SWEEP_OFFSETS];
+    bit kept[SWEEP_OFFSETS];
+    logic irq_seen[SWEEP_OFFSETS];
+
+    // the first whole hclk cycle whose probe read finds the pass over
+    low = 16;
+    high = 128;
+    while (low < high) begin
+      int middle;
+      middle = (low + high) / 2;
+      clear_probe(PROBE_READ, 4 * middle, data, outcome, irq_at_end);
+      check(outcome == u_ahb.OKAY, $sformatf("probe read at offset %0d ended with outcome %0d", 4 * middle, outcome));
+      if (data[11]) low = middle + 1;
+      else high = middle;
+      settle_clear("search for the end of the clear");
+    end
+    first = 4 * (low - 2);
+    $display("dpd_tb: probes from %0d core cycles after the CORR_CLEAR write", first);
+
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      clear_probe(PROBE_READ, first + index, data, outcome, irq_at_end);
+      check(outcome == u_ahb.OKAY && (data === 32'h800 || data === 32'h20),
+            $sformatf("read %0d cycles after CORR_CLEAR: outcome %0d, STATUS 0x%08h (clearing and clear done together or neither)",
+                      first + index, outcome, data));
+      cleared[index] = !data[11];
+      settle_clear("read probe");
+
+      clear_probe(PROBE_CLEAR, first + index, data, outcome, irq_at_end);
+      refused[index] = outcome == u_ahb.ERROR;
+      check(outcome == u_ahb.ERROR || outcome == u_ahb.OKAY,
+            $sformatf("CORR_CLEAR %0d cycles after CORR_CLEAR: outcome %0d", first + index, outcome));
+      if (refused[index]) begin
+        wait_idle(2000, "refused CORR_CLEAR probe");
+        reg_expect(STATUS, 32'h30, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused as the clear ended");
+      end else begin
+        reg_expect(STATUS, 32'h820, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR accepted as the clear ended");
+        reg_write(STATUS, 32'h20);
+        wait_clear_end(2000, "clear started at the end of a clear");
+        reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after two clears");
+      end
+      settle_clear("CORR_CLEAR probe");
+
+      reg_write(IRQ_EN, 32'h20);
+      clear_probe(PROBE_STATUS, first + index, data, outcome, irq_at_end);
+      check(outcome == u_ahb.OKAY, $sformatf("STATUS write %0d cycles after CORR_CLEAR: outcome %0d", first + index,
+                                             outcome));
+      irq_seen[index] = irq_at_end;
+      wait_idle(2000, "STATUS write probe");
+      reg_read(STATUS, data);
+      check((data & 32'hFFFF_FFDF) == 32'h0, $sformatf("STATUS 0x%08h after a STATUS write probe", data));
+      kept[index] = data[5];
+      repeat (3) @(negedge hclk);
+      check(irq === kept[index], $sformatf("irq %b with clear done %b enabled", irq, kept[index]));
+      reg_write(IRQ_EN, 32'h0);
+      settle_clear("STATUS write probe");
+    end
+
+    // The reads, the refusals and the kept bits each change once, in order.
+    read_end = -1;
+    refuse_end = -1;
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      if (!cleared[index]) read_end = index;
+      if (refused[index]) refuse_end = index;
+    end
+    $display("dpd_tb: the clear ended at the probe %0d cycles after CORR_CLEAR as read, and at %0d as refused",
+             first + read_end, first + refuse_end);
+    check(read_end > 0 && read_end < SWEEP_OFFSETS - 1 && refuse_end > 0 && refuse_end < SWEEP_OFFSETS - 1,
+          $sformatf("the end of the clear lies outside the sweep (read %0d, refused %0d)", read_end, refuse_end));
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      check(cleared[index] == (index > read_end),
+            $sformatf("read %0d cycles after CORR_CLEAR saw clearing %b", first + index, !cleared[index]));
+      check(refused[index] == (index <= refuse_end),
+            $sformatf("CORR_CLEAR %0d cycles after CORR_CLEAR refused %b", first + index, refused[index]));
+
+      // A write of 1 to bit 5 executed with the last edge of the pass meets its clear done, which wins.
+      check(kept[index] == (index <= refuse_end),
+            $sformatf("STATUS write of 0x20 %0d cycles after CORR_CLEAR (%0d from the end): clear done kept %b",
+                      first + index, index - refuse_end, kept[index]));
+      if (index >= refuse_end)
+        check(irq_seen[index] === kept[index],
+              $sformatf("STATUS write of 0x20 %0d cycles after CORR_CLEAR (%0d from the end) completed with irq %b",
+                        first + index, index - refuse_end, irq_seen[index]));
+    end
+  endtask
+
+  task automatic test_clear_done();
+    logic [31:0] data;
+    logic [31:0] unused;
+    int outcome;
+    realtime release_time;
+    power_on_reset();
+    min_checks = 600;
+    expect_clock = 1;
+    expect_ready = 1;
+
+    // registers
+    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
+    reg_write(REVISION, 32'h0000_00FC);
+    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
+    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after power-on");
+    reg_expect(IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after power-on");
+    reg_write(IRQ_EN, 32'h3F);
+    reg_expect(IRQ_EN, 32'h3F, 32'hFFFF_FFFF, "IRQ_EN with every enable");
+    reg_write(IRQ_EN, 32'h20);
+    reg_expect(IRQ_EN, 32'h20, 32'hFFFF_FFFF, "IRQ_EN with the clear done enable");
+    reg_write(IRQ_EN, 32'h1F);
+    reg_expect(IRQ_EN, 32'h1F, 32'hFFFF_FFFF, "IRQ_EN without the clear done enable");
+    reg_write(STATUS, 32'h3F);
+    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write of ones");
+    check(irq === 1'b0, "irq high with no status bit set");
+
+    // a clear sets bit 5 alone, as bit 11 falls
+    corr_clear();
+    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a clear");
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b0, "irq high for clear done with IRQ_EN bit 5 clear");
+
+    // write one to clear
+    reg_write(STATUS, 32'h0);
+    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a write of zero");
+    reg_write(STATUS, 32'hFFFF_FFDF);
+    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a write of ones but bit 5");
+
+    // irq follows the enable of bit 5
+    reg_write(IRQ_EN, 32'h20);
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b1, "irq low with clear done enabled");
+    reg_write(IRQ_EN, 32'h1F);
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b0, "irq high with clear done no longer enabled");
+    reg_write(IRQ_EN, 32'h20);
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b1, "irq low with clear done enabled again");
+    bus(1, STATUS, 32'h20, unused, outcome);
+    check(outcome == u_ahb.OKAY, "clearing write of clear done failed");
+    check(irq === 1'b0, "irq still high when the write clearing clear done ended");
+    repeat (6) @(negedge hclk);
+    check(irq === 1'b0, "irq rose again after clear done was cleared");
+    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing clear done");
+
+    // irq rises when the pass ends, and a refused CORR_CLEAR sets bit 4 alone
+    reg_write(IRQ_EN, 32'h30);
+    reg_write(CORR_CLEAR, 32'h1);
+    check(irq === 1'b0, "irq high while clearing");
+    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while clearing");
+    reg_expect(STATUS, 32'h810, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while clearing");
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b1, "irq low with the busy error enabled");
+    reg_write(STATUS, 32'h10);
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b0, "irq high while clearing after the busy error was cleared");
+    wait_clear_end(2000, "clear with a refused CORR_CLEAR");
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b1, "irq low after the clear ended with clear done enabled");
+    wait_cycles(600);
+    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS long after a clear with a refused CORR_CLEAR");
+
+    // two sources, clear done cleared first
+    reg_write(CORR_CLEAR, 32'h1);
+    expect_error(0, CORRELATION + 4 * $urandom_range(2047), 32'h0, "CORRELATION read while clearing");
+    wait_idle(2000, "clear for two sources");
+    reg_expect(STATUS, 32'h30, 32'hFFFF_FFFF, "STATUS with two sources");
+    bus(1, STATUS, 32'h20, unused, outcome);
+    check(outcome == u_ahb.OKAY && irq === 1'b1, "irq low after clearing clear done with the busy error set");
+    bus(1, STATUS, 32'h10, unused, outcome);
+    check(outcome == u_ahb.OKAY && irq === 1'b0, "irq high when the write clearing the last source ended");
+    reg_write(IRQ_EN, 32'h0);
+
+    // the end of the pass, edge by edge
+    sweep_clear_end();
+
+    // A capture and a correlation pass end with their own bits, and CORR_CLEAR meets each busy state.
+    start_capture(0, 1);
+    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while armed");
+    reg_expect(STATUS, 32'h110, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while armed");
+    wait_cycles(600);
+    reg_expect(STATUS, 32'h110, 32'hFFFF_FFFF, "STATUS long after a CORR_CLEAR refused while armed");
+    reg_write(STATUS, 32'h10);
+    traffic = '{RANDOM, RANDOM};
+    frame_request = 1;
+    wait_cycles(40);
+    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while capturing");
+    reg_expect(STATUS, 32'h210, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while capturing");
+    wait_status(0, 6000, "capture");
+    traffic = '{IDLE, IDLE};
+    reg_expect(STATUS, 32'h11, 32'hFFFF_FFFF, "STATUS after the capture");
+    reg_write(STATUS, 32'h11);
+    reg_write(CORR_START, 32'h1);
+    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR while correlating");
+    reg_expect(STATUS, 32'h410, 32'hFFFF_FFFF, "STATUS after a CORR_CLEAR refused while correlating");
+    wait_status(1, 8000, "correlation pass");
+    reg_expect(STATUS, 32'h12, 32'hFFFF_FFFF, "STATUS after the correlation pass");
+    reg_write(STATUS, 32'h12);
+
+    // A core reset in a clear clears STATUS and IRQ_EN, and the abandoned pass never ends.
+    corr_clear();
+    reg_write(IRQ_EN, 32'h3F);
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b1, "irq low with clear done enabled before the core reset");
+    reg_write(CORR_CLEAR, 32'h1);
+    wait_cycles(60);
+    reg_expect(STATUS, 32'h820, 32'hFFFF_FFFF, "STATUS in the clear before the core reset");
+    pulse_core_reset();
+    release_time = $realtime;
+    expect_error(1, CORR_CLEAR, 32'h1, "CORR_CLEAR in the first cycle after the core reset");
+    check(u_ahb.address_time - release_time < 4.0 * hclk_period_ns,
+          "the first access after the core reset started later than four hclk cycles");
+    check(irq === 1'b0, "irq high after the core reset");
+    wait_cycles(4);
+    expect_clock = 1;
+    expect_ready = 1;
+    wait_cycles(600);
+    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS long after a core reset in a clear");
+    reg_expect(IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after a core reset in a clear");
+    check(irq === 1'b0, "irq high long after the core reset");
+    corr_clear();
+    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after the first clear following the core reset");
+
+    // An hclk reset in a clear loses no event: the pass runs on, and its end reaches STATUS and irq.
+    reg_write(IRQ_EN, 32'h20);
+    reg_write(STATUS, 32'h20);
+    reg_write(CORR_CLEAR, 32'h1);
+    fork
+      bus(0, STATUS, 32'h0, data, outcome);
+      begin
+        @(negedge hclk);
+        repeat (2) @(posedge hclk);
+        #(hclk_period_ns / 8.0);
+        hclk_reset_pulse(3);
+      end
+    join
+    check(outcome == u_ahb.ABANDONED, $sformatf("STATUS read at the hclk reset ended with outcome %0d", outcome));
+    bus(0, STATUS, 32'h0, data, outcome);
+    check(outcome == u_ahb.OKAY && data === 32'h800,
+          $sformatf("first access after the hclk reset: outcome %0d, STATUS 0x%08h", outcome, data));
+    wait_clear_end(2000, "clear across an hclk reset");
+    reg_expect(STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after a clear across an hclk reset");
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b1, "irq low after a clear across an hclk reset");
+
+    // the pass ends while hclk is in reset
+    reg_write(STATUS, 32'h20);
+    repeat (3) @(negedge hclk);
+    check(irq === 1'b0, "irq high before the long hclk reset");
+    reg_write(CORR_CLEAR, 32'h1);
+    reg_expect(STATUS, 32'h800, 32'hFFFF_FFFF, "STATUS before the long hclk reset");
+    @(posedge hclk);
+    #(hclk_period_ns / 8.0);
+    hclk_reset_pulse(80);
+    bus(0, STATUS, 32'h0, data, outcome);
+    check(outcome == u_ahb.OKAY && data === 32'h20,
+          $sformatf("first access after an hclk reset over the end of a clear: outcome %0d, STATUS 0x%08h", outcome,
+                    data));
+    check(irq === 1'b1, "irq low after a clear that ended in an hclk reset");
+    reg_expect(IRQ_EN, 32'h20, 32'hFFFF_FFFF, "IRQ_EN after the hclk resets");
+    reg_write(STATUS, 32'h20);
+    check(irq === 1'b0, "irq high after the last clear done was cleared");
+    reg_write(IRQ_EN, 32'h0);
+  endtask
+
   // MAIN
   function automatic void finish_run();
     errors += u_ahb.protocol_errors;
@@ -2376,6 +2715,7 @@
       "busy_irq": test_busy_irq();
       "gaps": test_gaps();
       "clip": test_clip();
+      "clear_done": test_clear_done();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=busy_irq +hclk_ns=4.0125
 +test=gaps
 +test=clip
++test=clear_done
