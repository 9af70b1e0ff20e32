Revision byte from tie cells

The ID register's low byte, its revision, is read from a wrapper of tie
cells in place of a constant. Each bit has a high and a low tie in the base
layers, so that a later change in metal and vias alone can set any revision.
The value read stays 0xFD500001.

--- /dev/null
+++ b/rtl/revision_ties.sv
@@ -0,0 +1,29 @@
+// Metal-programmable revision
+
+module revision_ties #(
+  parameter logic [7:0] VALUE = 8'h01
+) (
+  output logic [7:0] revision
+);
+
+  // Give each bit a high and a low tie, and connect the one that VALUE
+  // selects. Both are kept in the base layers, so that a change in metal
+  // and vias alone can move any bit to its other tie.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* dont_touch = "true" *)
+    TIEHIx1_ASAP7_75t_R u_high (
+      .H (high)
+    );
+
+    (* dont_touch = "true" *)
+    TIELOx1_ASAP7_75t_R u_low (
+      .L (low)
+    );
+
+    assign revision[bit_index] = VALUE[bit_index] ? high : low;
+  end
+
+endmodule
--- a/rtl/stream_rx.sv
+++ b/rtl/stream_rx.sv
@@ -41,7 +41,8 @@
   input  logic        stat_dropped
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'hFD500001;
+  localparam logic [23:0] BLOCK_TYPE = 24'hFD5000;
+  localparam logic [7:0]  REVISION   = 8'h01;
 
   localparam logic [7:0] OP_REG_WRITE   = 8'h01;
   localparam logic [7:0] OP_REG_READ    = 8'h02;
@@ -317,12 +318,21 @@
     end
   end
 
+  // Read the revision from its tie cells
+  logic [7:0] revision;
+
+  revision_ties #(
+    .VALUE (REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // Read a register
   logic [31:0] read_value;
 
   always_comb begin
     case (cmd_addr[2:0])
-      3'd0: read_value = BLOCK_ID;
+      3'd0: read_value = {BLOCK_TYPE, revision};
       3'd1: read_value = {24'd0, fb_align};
       3'd2: read_value = {28'd0, fb_phase};
       3'd3: read_value = {16'd0, loading};
