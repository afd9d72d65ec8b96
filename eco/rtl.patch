diff --git a/rtl/common/revision_ties.sv b/rtl/common/revision_ties.sv
index b4debbd..3407a77 100644
--- a/rtl/common/revision_ties.sv
+++ b/rtl/common/revision_ties.sv
@@ -3,12 +3,13 @@
 // change can set any bit by wiring its net to a tie cell of the other value; a constant in the
 // read logic could only change in the base layers. The cells carry dont_touch, so that
 // synthesis keeps them and folds no constant into the readers.
-// Release 2.0 reads 2 (8'b0000_0010); release 1.2 read 1 and releases 1.0 and 1.1 read 0.
+// Release 2.1 reads 3 (8'b0000_0011); release 2.0 read 2, release 1.2 read 1 and releases 1.0
+// and 1.1 read 0.
 module revision_ties (
   output logic [7:0] revision
 );
 
-  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit0 (.L(revision[0]));
+  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_bit0 (.H(revision[0]));
   (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_bit1 (.H(revision[1]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit2 (.L(revision[2]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit3 (.L(revision[3]));
diff --git a/rtl/top/dpd_control.sv b/rtl/top/dpd_control.sv
index 79973d3..4c3afb1 100644
--- a/rtl/top/dpd_control.sv
+++ b/rtl/top/dpd_control.sv
@@ -35,6 +35,7 @@ module dpd_control
   output logic                correlation_clear,
   input  logic                correlating,
   input  logic                clearing,
+  input  logic                clear_done,
   input  logic                correlation_done,
   input  logic [15:0]         correlation_cycles,
   output logic                node_request,
@@ -108,8 +109,8 @@ module dpd_control
   logic        busy;
 
   logic [1:0]  page;
-  logic [4:0]  status;
-  logic [4:0]  irq_enable;
+  logic [5:0]  status;
+  logic [5:0]  irq_enable;
   logic [23:0] table_data [3];
   logic [4:0]  holdoff;
 
@@ -122,8 +123,8 @@ module dpd_control
   logic        memory_read;
   logic        execute;
   logic        refuse;
-  logic [4:0]  status_clear;
-  logic [4:0]  status_set;
+  logic [5:0]  status_clear;
+  logic [5:0]  status_set;
   logic [31:0] register_value;
   logic [CFG_BITS-1:0] table_word;
   logic                unused_bits;
@@ -242,8 +243,8 @@ module dpd_control
         REG_ID: register_value = {IDENTITY, 8'(TAPS)};
         REG_LANE_EN: register_value = {28'd0, lane_enable};
         REG_PAGE: register_value = {30'd0, page};
-        REG_STATUS: register_value = {20'd0, clearing, correlating, capturing, armed, 3'd0, status};
-        REG_IRQ_EN: register_value = {27'd0, irq_enable};
+        REG_STATUS: register_value = {20'd0, clearing, correlating, capturing, armed, 2'd0, status};
+        REG_IRQ_EN: register_value = {26'd0, irq_enable};
         REG_CAP_CTRL: register_value = {30'd0, capture_at_frame, capture_antenna};
         REG_CORR_CFG: register_value = {5'd0, correlation_offset, 13'd0, correlation_source_b,
                                         correlation_source_a};
@@ -267,7 +268,7 @@ module dpd_control
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       lane_enable <= 4'd0;
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
       capture_antenna <= 1'b0;
       capture_at_frame <= 1'b0;
       correlation_source_a <= 1'b0;
@@ -277,7 +278,7 @@ module dpd_control
     end else if (execute && command_write && in_registers) begin
       case (register_index)
         REG_LANE_EN: lane_enable <= command_data[3:0];
-        REG_IRQ_EN: irq_enable <= command_data[4:0];
+        REG_IRQ_EN: irq_enable <= command_data[5:0];
         REG_CAP_CTRL: begin
           capture_antenna <= command_data[0];
           capture_at_frame <= command_data[1];
@@ -318,14 +319,15 @@ module dpd_control
   end
 
   // STATUS AND INTERRUPT
-  // A new event wins over a clear of the same bit in the same cycle.
+  // A new event wins over a clear of the same bit in the same cycle. Bit 5 (clear done) is set at
+  // the edge at which a clear pass ends, the same edge at which STATUS bit 11 (clearing) falls.
   assign status_clear = (execute && command_write && in_registers && register_index == REG_STATUS)
-                        ? command_data[4:0] : 5'd0;
-  assign status_set = {execute && refuse, slip, correlation_done, capture_done};
+                        ? command_data[5:0] : 6'd0;
+  assign status_set = {clear_done, execute && refuse, slip, correlation_done, capture_done};
 
   always_ff @(posedge clock) begin
     if (!reset_n) begin
-      status <= 5'd0;
+      status <= 6'd0;
       irq_level <= 1'b0;
     end else begin
       status <= (status & ~status_clear) | status_set;
diff --git a/rtl/top/dpd_correlation_accumulator.sv b/rtl/top/dpd_correlation_accumulator.sv
index a390df3..f4e3a80 100644
--- a/rtl/top/dpd_correlation_accumulator.sv
+++ b/rtl/top/dpd_correlation_accumulator.sv
@@ -12,6 +12,7 @@ module dpd_correlation_accumulator (
   input  logic [7:0]   host_address,
   output logic [255:0] node_data,
   output logic         clearing,
+  output logic         clear_done,
   output logic         active
 );
 
@@ -230,6 +231,10 @@ module dpd_correlation_accumulator (
     end
   end
 
+  // The clear pass ends at the edge that writes its last word (address 255) and lowers clearing.
+  // A clear cannot restart a pass, since the control unit refuses CORR_CLEAR while clearing.
+  assign clear_done = clearing && clear_address == 8'd255;
+
   // MEMORY PORT
   // Reads go out one cycle after dispatch and writes five cycles after that, so they alternate.
   always_ff @(posedge clock) begin
diff --git a/rtl/top/dpd_correlator.sv b/rtl/top/dpd_correlator.sv
index f5b7ac5..833328e 100644
--- a/rtl/top/dpd_correlator.sv
+++ b/rtl/top/dpd_correlator.sv
@@ -15,6 +15,7 @@ module dpd_correlator (
   output logic [255:0] node_data,
   output logic         correlating,
   output logic         clearing,
+  output logic         clear_done,
   output logic         done,
   output logic [15:0]  cycles
 );
@@ -218,6 +219,7 @@ module dpd_correlator (
     .host_address   (host_address),
     .node_data      (node_data),
     .clearing       (clearing),
+    .clear_done     (clear_done),
     .active         (accumulator_active)
   );
 
diff --git a/rtl/top/dpd_top.sv b/rtl/top/dpd_top.sv
index 91c0994..19412d1 100644
--- a/rtl/top/dpd_top.sv
+++ b/rtl/top/dpd_top.sv
@@ -107,6 +107,7 @@ module dpd_top
   logic                correlation_clear;
   logic                correlating;
   logic                clearing;
+  logic                clear_done;
   logic                correlation_done;
   logic [15:0]         correlation_cycles;
   logic                correlator_request;
@@ -349,6 +350,7 @@ module dpd_top
     .node_data       (node_data),
     .correlating     (correlating),
     .clearing        (clearing),
+    .clear_done      (clear_done),
     .done            (correlation_done),
     .cycles          (correlation_cycles)
   );
@@ -411,6 +413,7 @@ module dpd_top
     .correlation_clear    (correlation_clear),
     .correlating          (correlating),
     .clearing             (clearing),
+    .clear_done           (clear_done),
     .correlation_done     (correlation_done),
     .correlation_cycles   (correlation_cycles),
     .node_request         (host_node_request),
