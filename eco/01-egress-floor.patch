Release 1.1: every east symbol component leaves in -127 to 127.

The egress drives the low bit of each component of data_q, so that a
component at -128 (0x80) is registered as -127 (0x81). Bits 7:1 keep their
plain path to the register, and the rotators are unchanged.

--- a/rtl/cpe_egress.sv
+++ b/rtl/cpe_egress.sv
@@ -20,18 +20,30 @@
   // falls can leave after it. The outputs are plain registers, so in the
   // first reset cycle they still show the block launched before it.
   logic        leave;
+  logic [63:0] data_next;
+  logic [63:0] data_limited;
   logic        valid_q;
   logic        sof_q;
   logic [7:0]  fmt_q;
   logic [63:0] data_q;
 
-  assign leave = in_valid & pin_rst_n & rst_n;
+  assign leave     = in_valid & pin_rst_n & rst_n;
+  assign data_next = leave ? in_data : 64'd0;
+
+  // East range -127 to 127
+  // A component at -128 (0x80) leaves as -127 (0x81). The limit drives only
+  // the low bit of each component, and bits 7:1 keep their plain path, so
+  // that equivalence with the layout ECO can compare register by register.
+  for (genvar m = 0; m < 8; m++) begin : g_limit
+    assign data_limited[8*m+7:8*m+1] = data_next[8*m+7:8*m+1];
+    assign data_limited[8*m]         = data_next[8*m] | (data_next[8*m+7] & ~|data_next[8*m+6:8*m+1]);
+  end
 
   always_ff @(posedge clk) begin
     valid_q <= leave;
     sof_q   <= leave & in_sof;
     fmt_q   <= leave ? in_tag : 8'd0;
-    data_q  <= leave ? in_data : 64'd0;
+    data_q  <= data_limited;
   end
 
   assign e_valid = valid_q;
