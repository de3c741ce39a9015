diff -ru a/rtl/grayling_mgt.sv b/rtl/grayling_mgt.sv
--- a/rtl/grayling_mgt.sv
+++ b/rtl/grayling_mgt.sv
@@ -125,6 +125,7 @@
   logic              credit_load;
   logic [6:0]        credit_value;
   logic [3:0]        counter_index;
+  logic              counter_clear;
   logic [31:0]       counter_value;
   logic              event_lost_valid;
   logic [9:0]        event_lost_count;
@@ -168,6 +169,7 @@
     .credit_load            (credit_load),
     .credit_value           (credit_value),
     .counter_index          (counter_index),
+    .counter_clear          (counter_clear),
     .counter_value          (counter_value),
     .event_lost_valid       (event_lost_valid),
     .event_lost_count       (event_lost_count),
@@ -430,6 +432,7 @@
     .lost_inc         (event_lost_count & {10{event_lost_valid}}),
     .cmd_failed_inc   (event_cmd_failed),
     .read_index       (counter_index),
+    .read_clear       (counter_clear),
     .read_value       (counter_value)
   );
 
diff -ru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -39,7 +39,7 @@
   localparam logic [3:0] CODE_ABORTED_CORE_RESET = 4'd5;
 
   localparam logic [15:0] ID_MARK    = 16'h474D;
-  localparam logic [7:0]  ID_VERSION = 8'd1;
+  localparam logic [7:0]  ID_VERSION = 8'd2;
 
   localparam int FINISH_CYCLES = 8;
   localparam int SETTLE_CYCLES = 4;
diff -ru a/rtl/splice_engine.sv b/rtl/splice_engine.sv
--- a/rtl/splice_engine.sv
+++ b/rtl/splice_engine.sv
@@ -39,6 +39,7 @@
   output logic                      credit_load,
   output logic [6:0]                credit_value,
   output logic [3:0]                counter_index,
+  output logic                      counter_clear,
   input  logic [31:0]               counter_value,
   output logic                      event_lost_valid,
   output logic [9:0]                event_lost_count,
@@ -85,6 +86,9 @@
   assign credit_value           = cmd_arg0[6:0];
   assign counter_index          = cmd_arg0[3:0];
 
+  // A clearing READ_COUNTER zeroes the counter at the edge that loads its value into the result
+  assign counter_clear = (state == STATE_COUNTER) & (counter_index < COUNTERS) & cmd_arg1[0];
+
   // Entry bits 56 to 13: suspended, source prune, VLAN, encapsulation index, queue, egress port
   assign new_fields = {cmd_arg2[13], cmd_arg2[12], cmd_arg2[11:0], cmd_arg1[29:12], cmd_arg1[11:9], cmd_arg1[8:0]};
 
diff -ru a/rtl/stat_counters.sv b/rtl/stat_counters.sv
--- a/rtl/stat_counters.sv
+++ b/rtl/stat_counters.sv
@@ -16,6 +16,7 @@
   input  logic [9:0]  lost_inc,
   input  logic        cmd_failed_inc,
   input  logic [3:0]  read_index,
+  input  logic        read_clear,
   output logic [31:0] read_value
 );
 
@@ -46,13 +47,17 @@
   end
 
   // COUNTERS
+  // A clearing read returns the old value, and the increment of the same edge starts the new one
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic        gated_clk;
+    logic        clear;
     logic [31:0] value;
 
+    assign clear = read_clear & (read_index == 4'(i));
+
     clock_gate u_gate (
       .clk     (clk),
-      .enable  (rst | (increment[i] != 10'd0)),
+      .enable  (rst | clear | (increment[i] != 10'd0)),
       .scan_en (scan_en),
       .gclk    (gated_clk)
     );
@@ -60,6 +65,8 @@
     always_ff @(posedge gated_clk) begin
       if (rst)
         value <= '0;
+      else if (clear)
+        value <= {22'd0, increment[i]};
       else
         value <= value + {22'd0, increment[i]};
     end
