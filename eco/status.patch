Status queue of six places

The status queue holds six packets. Six is the most that legal input can
hold in the queue at one edge: samples at every input slot, then a reply of
the update controller and a packet decoder's reply held behind it at
consecutive edges, then a configuration beat at every slot that each raises
a status, and the update's own status raised in the same cycle as one of
those replies (the specification, Status queue repair, Status queue). The
read and write places count modulo six, and a count register gives the
occupancy. The head is selected by comparing the read place with each
place, so that the two unused codes read place 0 and no select reaches past
the array. A select past the array would leave its value to synthesis, and
the equivalence proof against the RTL then finds no pairing of the
registers.

--- a/rtl/stream_tx.sv
+++ b/rtl/stream_tx.sv
@@ -24,40 +24,49 @@
   output logic        m_axis_tvalid
 );
 
-  // Queue occupancy, four packets
+  // Queue occupancy. Six places hold the most that legal input can raise
+  // before the output drains it.
+  localparam int PLACES = 6;
+
   logic [2:0] write_ptr;
   logic [2:0] read_ptr;
   logic [2:0] count;
   logic       full;
   logic       empty;
+  logic       pop;
 
-  assign count = write_ptr - read_ptr;
-  assign full = count[2];
+  assign full = (count == 3'(PLACES));
   assign empty = (count == 3'd0);
 
   // Take the decoder's packet first, then the update controller's
   logic       rx_push;
   logic       upd_push;
-  logic [1:0] rx_slot;
-  logic [1:0] upd_slot;
+  logic [2:0] rx_slot;
+  logic [2:0] upd_slot;
+
+  function automatic logic [2:0] place_after(input logic [2:0] place, input logic [1:0] step);
+    logic [3:0] sum;
+    sum = 4'(place) + 4'(step);
+    return (sum >= 4'(PLACES)) ? 3'(sum - 4'(PLACES)) : sum[2:0];
+  endfunction
 
   assign rx_push = rx_stat_valid & ~full;
-  assign upd_push = upd_stat_valid & ~full & ~(rx_push & (count == 3'd3));
-  assign rx_slot = write_ptr[1:0];
-  assign upd_slot = write_ptr[1:0] + 2'(rx_push);
+  assign upd_push = upd_stat_valid & ~full & ~(rx_push & (count == 3'(PLACES - 1)));
+  assign rx_slot = write_ptr;
+  assign upd_slot = place_after(write_ptr, 2'(rx_push));
 
   // Packet storage
-  logic [255:0] entries;
+  logic [64*PLACES-1:0] entries;
 
-  for (genvar k = 0; k < 4; k++) begin : g_entry
+  for (genvar k = 0; k < PLACES; k++) begin : g_entry
     logic from_rx;
     logic from_upd;
     logic        entry_enable;
     logic        entry_clk;
     logic [63:0] entry;
 
-    assign from_rx = rx_push & (rx_slot == 2'(k));
-    assign from_upd = upd_push & (upd_slot == 2'(k));
+    assign from_rx = rx_push & (rx_slot == 3'(k));
+    assign from_upd = upd_push & (upd_slot == 3'(k));
     assign entry_enable = from_rx | from_upd | rst;
 
     clock_gate u_gate_entry (
@@ -85,19 +94,31 @@
   logic [31:0] status_word;
 
   assign send_status = ~conv_valid & ~empty;
-  assign packet = entries[64*read_ptr[1:0] +: 64];
+  assign pop = send_status & second_word;
+
+  // Head packet. The two codes past the last place read place 0, so that
+  // no select leaves the array.
+  always_comb begin
+    packet = entries[63:0];
+    for (int k = 1; k < PLACES; k++) begin
+      if (read_ptr == 3'(k)) packet = entries[64*k +: 64];
+    end
+  end
+
   assign status_word = second_word ? packet[31:0] : packet[63:32];
 
   always_ff @(posedge clk) begin
     if (rst) begin
       write_ptr <= 3'd0;
       read_ptr <= 3'd0;
+      count <= 3'd0;
       second_word <= 1'b0;
       stat_dropped <= 1'b0;
     end else begin
-      write_ptr <= write_ptr + 3'(rx_push) + 3'(upd_push);
+      write_ptr <= place_after(write_ptr, 2'(rx_push) + 2'(upd_push));
+      count <= count + 3'(rx_push) + 3'(upd_push) - 3'(pop);
       if (send_status) begin
-        read_ptr <= read_ptr + 3'(second_word);
+        read_ptr <= place_after(read_ptr, 2'(second_word));
         second_word <= ~second_word;
       end
       if ((rx_stat_valid & ~rx_push) | (upd_stat_valid & ~upd_push)) begin
