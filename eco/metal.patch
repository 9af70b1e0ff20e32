Current STATE in a waiting reply, and revision 0x02

A REG_READ whose reply waits behind a reply that the update controller owes
returned the register as it was in the cycle after its argument beat. A
REG_READ of STATE sent after a COMMIT could thus leave after a later
UPDATE_FAIL and still show the update running (design review, ER-5). The
packet decoder now reads a waiting REG_READ again in every cycle of the
wait, so that the reply carries the register as it stands in the cycle
before the reply is raised. Only STATE can change during a wait, so every
other reply is unchanged.

The change is made in the metal and vias of the spare-cell base, on its
spare gates, and moves the revision from 0x01 to 0x02 (ID 0xFD500002).

--- a/rtl/stream_rx.sv
+++ b/rtl/stream_rx.sv
@@ -42,7 +42,7 @@
 );
 
   localparam logic [23:0] BLOCK_TYPE = 24'hFD5000;
-  localparam logic [7:0]  REVISION   = 8'h01;
+  localparam logic [7:0]  REVISION   = 8'h02;
 
   localparam logic [7:0] OP_REG_WRITE   = 8'h01;
   localparam logic [7:0] OP_REG_READ    = 8'h02;
@@ -217,8 +217,20 @@
   assign register_known = (cmd_addr <= ADDR_STATE);
   assign register_writable = (cmd_addr >= ADDR_FB_ALIGN) & (cmd_addr <= ADDR_TAP0_MAX);
 
+  // Read a waiting REG_READ again in every cycle of its wait, so that its
+  // reply carries the register as it is when the reply is raised. Only STATE
+  // can change then, since no beat is taken during a wait. The reply held is
+  // a REG_DATA when bit 30 of its head is low, and the command register
+  // still holds its command. The read is kept out of any cycle that decodes
+  // a beat, which a wait never does, so that it cannot meet a packet's end
+  // or an error in the decode.
+  logic reply_wait;
+  logic reply_reread;
+
+  assign reply_reread = reply_wait & ~rx_stat_head[30] & ~beat;
+
   assign reg_write = packet_done & (cmd_op == OP_REG_WRITE) & register_writable;
-  assign reg_read = packet_done & (cmd_op == OP_REG_READ) & register_known;
+  assign reg_read = (packet_done | reply_reread) & (cmd_op == OP_REG_READ) & register_known;
   assign hand_over = packet_done & (cmd_op >= OP_COEF_WRITE) & (cmd_op <= OP_ALIGN_CHECK);
   assign rejected = packet_done & ~reg_write & ~reg_read & ~hand_over;
 
@@ -369,7 +381,6 @@
   // Keep a reply, with tready low, while the update controller owes a reply
   // to an earlier command, so that replies leave in command order
   logic reply_owed;
-  logic reply_wait;
   logic reply_ready;
 
   assign reply_owed = cmd_valid | ctrl_owes;
