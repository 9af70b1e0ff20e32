--- a/rtl/feldspar_dpd.sv
+++ b/rtl/feldspar_dpd.sv
@@ -105,7 +105,9 @@
   logic [1:0]  cmd_probe;
   logic [15:0] cmd_addr;
   logic [31:0] cmd_data;
+  logic [5:0]  cmd_flags;
   logic        cfg_beat;
+  logic        ctrl_owes;
   logic        rx_stat_valid;
   logic [31:0] rx_stat_head;
   logic [31:0] rx_stat_data;
@@ -138,7 +140,9 @@
     .cmd_probe     (cmd_probe),
     .cmd_addr      (cmd_addr),
     .cmd_data      (cmd_data),
+    .cmd_flags     (cmd_flags),
     .cfg_beat      (cfg_beat),
+    .ctrl_owes     (ctrl_owes),
     .rx_stat_valid (rx_stat_valid),
     .rx_stat_head  (rx_stat_head),
     .rx_stat_data  (rx_stat_data),
@@ -438,10 +442,12 @@
     .cmd_probe       (cmd_probe),
     .cmd_addr        (cmd_addr),
     .cmd_data        (cmd_data),
+    .cmd_flags       (cmd_flags),
     .cfg_beat        (cfg_beat),
+    .ctrl_owes       (ctrl_owes),
     .upd_stat_valid  (upd_stat_valid),
     .upd_stat_head   (upd_stat_head),
-    .upd_stat_data   (upd_stat_data),
+    .upd_stat_word   (upd_stat_data),
     .upd_state       (upd_state),
     .cap_run         (cap_run),
     .cap_probe       (cap_probe),
--- a/rtl/stream_rx.sv
+++ b/rtl/stream_rx.sv
@@ -23,7 +23,9 @@
   output logic [1:0]  cmd_probe,
   output logic [15:0] cmd_addr,
   output logic [31:0] cmd_data,
+  output logic [5:0]  cmd_flags,
   output logic        cfg_beat,
+  input  logic        ctrl_owes,
 
   output logic        rx_stat_valid,
   output logic [31:0] rx_stat_head,
@@ -64,9 +66,10 @@
   // Pace tready, one beat in two cycles at most. It toggles without looking
   // at tvalid, so the port input reaches only the input register.
   logic cmd_valid_next;
+  logic reply_wait_next;
   logic ready_next;
 
-  assign ready_next = ~s_axis_tready & ~cmd_valid_next & ~rst_early & ~rst;
+  assign ready_next = ~s_axis_tready & ~cmd_valid_next & ~reply_wait_next & ~rst_early & ~rst;
 
   always_ff @(posedge clk) begin
     s_axis_tready <= ready_next;
@@ -199,6 +202,7 @@
 
   assign cmd_op = command[31:24];
   assign cmd_probe = command[23:22];
+  assign cmd_flags = command[21:16];
   assign cmd_addr = command[15:0];
 
   // Decode the finished packet
@@ -352,11 +356,29 @@
     end
   end
 
+  // Keep a reply, with tready low, while the update controller owes a reply
+  // to an earlier command, so that replies leave in command order
+  logic reply_owed;
+  logic reply_wait;
+  logic reply_ready;
+
+  assign reply_owed = cmd_valid | ctrl_owes;
+  assign reply_ready = status_raise | reply_wait;
+  assign reply_wait_next = reply_ready & reply_owed;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reply_wait <= 1'b0;
+    end else begin
+      reply_wait <= reply_wait_next;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       rx_stat_valid <= 1'b0;
     end else begin
-      rx_stat_valid <= status_raise;
+      rx_stat_valid <= reply_ready & ~reply_owed;
     end
   end
 
--- a/rtl/update_ctrl.sv
+++ b/rtl/update_ctrl.sv
@@ -15,11 +15,13 @@
   // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0]  cmd_data,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic [5:0]   cmd_flags,
   input  logic         cfg_beat,
+  output logic         ctrl_owes,
 
   output logic         upd_stat_valid,
   output logic [31:0]  upd_stat_head,
-  output logic [31:0]  upd_stat_data,
+  output logic [31:0]  upd_stat_word,
   output logic [31:0]  upd_state,
 
   output logic         cap_run,
@@ -248,6 +250,13 @@
     end
   end
 
+  // A command owes its reply from its hand-over until the reply is raised.
+  // The swap of an update owes none.
+  logic job_running;
+
+  assign job_running = (exec_state == EXEC_COPY) | (exec_state == EXEC_LOAD) | (exec_state == EXEC_APPLY);
+  assign ctrl_owes = (exec_state == EXEC_TAKE) | (exec_state == EXEC_READ) | (job_running & ~job_swap);
+
   assign coef_rd_probe = job_probe;
   assign coef_load_probe = job_probe;
 
@@ -592,6 +601,7 @@
 
   // Status output. A command's reply goes first, and an update status
   // raised in the same cycle waits one cycle in the hold register.
+  logic [31:0] upd_stat_data;
   logic [7:0]  seq_code;
   logic        hold_valid;
   logic        hold_align;
@@ -637,6 +647,15 @@
     end
   end
 
+  // Return CMD_ERROR's beat whole. Bits [21:16] come from the decoder's
+  // command register, which keeps the refused command until the next command
+  // beat is taken, two cycles after the error is raised at the earliest. Of
+  // the status codes raised here, only CMD_ERROR has bit 30 set.
+  logic [5:0] error_flags;
+
+  assign error_flags = cmd_flags & {6{upd_stat_head[30]}};
+  assign upd_stat_word = {upd_stat_data[31:22], upd_stat_data[21:16] | error_flags, upd_stat_data[15:0]};
+
   // STATE fields, without the dropped bit that stream_rx adds
   assign upd_state = {16'd0, result, 2'd0, 1'b0, fb_live, 2'd0, upd_probe, 1'b0, phase};
 
