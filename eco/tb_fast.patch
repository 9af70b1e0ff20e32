Fast grade: clk at 0.8138 ns and fb_clk at 6.510 ns

The fast grade runs the same function with the core clock at 1.2288 GHz and
the feedback clock at 153.6 MHz. The testbench runs clk at 0.8138 ns unless
+period_ns gives another period, and fb_clk at 6.510 ns. Each clk edge is
put on the even picosecond nearest its ideal time, because the bench
resolves 1 ps and a half period of 0.4069 ns would be rounded to 0.407 ns in
every cycle. The edges then stay clear of the fb_clk edges, which remain on
odd picoseconds, and the edge predictions of the bench hold over a whole
run. The align run moves fb_clk by 0.406 ns, a sixteenth of the new period,
in place of 0.508 ns. Four probes offer 614.44 Msps against the 614.40 Msps
that the block takes at one beat every two cycles, so the source has no
spare input slot to drain a delay. It now gives up two slots of the probes
outside the loop at every tick at which samples of an earlier tick are still
queued, as it did for a waiting packet, and the workload gives up slots for
its packets like every other run, which counts against its throughput
figure. In the align run the three packets and ALIGN_CHECK still go in back
to back with no slot given up, and the source then gives back in the quiet
wait the nine slots that the interface's slot table counts for them, as a
host must at this grade. The twenty packets, which are beyond the rule, keep
their delay. The other delays in ns are fractions of a period, or offsets
from an fb_clk edge that keep a reset or a release on an odd picosecond. The
forward latency stays LATENCY, 13 cycles.

--- a/tb/feldspar_dpd_tb.sv
+++ b/tb/feldspar_dpd_tb.sv
@@ -52,8 +52,10 @@
   localparam logic [31:0] BLOCK_ID = 32'hFD50_0002;
   localparam logic [27:0] COEF_ONE = {14'd4096, 14'd0};
 
-  // Bench settings
-  localparam real FB_PERIOD    = 8.138;
+  // Bench settings. FB_STEP is a sixteenth of FB_PERIOD, rounded down to even picoseconds so that fb_clk edges stay
+  // on odd ones when the align run moves them.
+  localparam real FB_PERIOD    = 6.510;
+  localparam real FB_STEP      = 0.406;
   localparam int  LOOP_DELAY   = 8;
   localparam int  LOG_SIZE     = 32768;
   localparam int  FORWARD_LINES = 2048;
@@ -175,7 +177,7 @@
   string       test_name = "workload";
   string       cases_dir = "tests/cases";
   int unsigned seed = 1;
-  real         period = 1.0;
+  real         period = 0.8138;
   int          max_errors = 1;
   bit          verbose = 1'b0;
   longint      trace_from = -1;
@@ -223,6 +225,7 @@
   int      tick_divider = 1;
   bit      saturate = 1'b0;
   bit      make_room = 1'b1;
+  int      owed_slots = 0;
   int      saturate_next = 0;
   longint  gap_from [4];
   longint  gap_to [4];
@@ -546,6 +549,11 @@
     return period / 2.0 + real'(index) * period;
   endfunction
 
+  // Nearest even picosecond, where clk edges are placed
+  function automatic real even_ps(input real t);
+    return 0.002 * $floor(t * 500.0 + 0.5);
+  endfunction
+
   function automatic longint edge_at_or_after(input real t);
     longint index;
     index = longint'($ceil((t - period / 2.0) / period));
@@ -624,12 +632,22 @@
   function automatic void generate_tick(input longint t);
     int fills;
     int room;
+    int give;
     fills = 0;
     if (core_reset_active) return;
     if (tick_divider > 1 && (t % tick_divider) != 0) return;
 
-    // Leave two slots for a waiting packet, taken from probes outside the loop
-    room = (make_room && cfg_q.size() > 0) ? 2 : 0;
+    // Leave two slots, taken from probes outside the loop, for a waiting packet or while samples of an earlier tick
+    // are still queued. The source offers about as many samples as the block can take, so a delay drains only through
+    // slots that it gives up.
+    room = (make_room && (cfg_q.size() > 0 || smp_q.size() > 0)) ? 2 : 0;
+
+    // Give back slots that a burst was counted to cost, two at a tick
+    give = 0;
+    if (room == 0 && owed_slots > 0) begin
+      give = (owed_slots < 2) ? owed_slots : 2;
+      room = give;
+    end
     for (int p = 0; p < 4; p++) begin
       if (src_kind[p] == SRC_OFF) continue;
       if (room > 0 && !logged_probe[p]) begin
@@ -646,6 +664,7 @@
     for (int i = 0; i < fills; i++) begin
       if (src_kind[fill_probe] != SRC_OFF && !logged_probe[fill_probe]) push_sample(next_sample(fill_probe, t, 1'b1));
     end
+    if (give > 0) owed_slots -= give - room;
     if (smp_q.size() > 400) fail($sformatf("source backlog of %0d samples: the block does not keep up", smp_q.size()));
   endfunction
 
@@ -2481,10 +2500,9 @@
     loop_probe = up;
     logged_probe[up] = 1'b1;
     fb_mode = FB_LOOP;
-    make_room = 1'b0;
     start_stream();
     window_open();
-    note("workload: four probes at 122.88 Msps each");
+    note($sformatf("workload: four probes at %0.2f Msps each", 1000.0 / FB_PERIOD));
 
     calibrate(up, phase, align);
 
@@ -2492,7 +2510,6 @@
     while (src_line[up] < 1000) @(posedge clk);
     run_update(up, 0, LEVEL_RMS25, 6000, s, arg_edge);
     window_close(throughput, periods);
-    make_room = 1'b1;
     line = z0_line(up, arg_edge);
     note($sformatf("z(0) was stimulus line %0d", line));
     if (line < 1100 || line > 8000) fail($sformatf("z(0) at stimulus line %0d, outside 1,100 to 8,000", line));
@@ -3142,9 +3159,11 @@
   endfunction
 
   // ALIGN_CHECK of probe p right behind configuration packets, all taken back to back while the samples wait.
-  // The other probes give up no slots, so every beat delays the stream by one input slot.
-  task automatic burst_align_check(input int p, input int packets, input bit place, output status_t s,
-                                   output longint seg, output longint arg_edge);
+  // The other probes give up no slots, so every beat delays the stream by one input slot. With give_back the
+  // source then gives back, in the quiet wait, the slots that the burst costs by the interface's slot table, as
+  // a host must where no input slot is spare.
+  task automatic burst_align_check(input int p, input int packets, input bit place, input bit give_back,
+                                   output status_t s, output longint seg, output longint arg_edge);
     logic [31:0] command;
     logic [31:0] argument;
     beat_t b;
@@ -3202,6 +3221,8 @@
     end
     arg_edge = e;
     hold_samples = 1'b0;
+    // Owe the table's cost, a slot for each beat and one more for the command
+    if (give_back) owed_slots = ids.size() + 1;
     waited = source_wait();
     upd_running = 1'b1;
     upd_probe = p;
@@ -3211,6 +3232,7 @@
                    ids.size(), first_edge, arg_edge, waited));
     until_edge(arg_edge + QUIET_CYCLES);
     note($sformatf("align: the oldest sample waiting %0d cycles when the capture starts", source_wait()));
+    if (owed_slots > 0) fail($sformatf("source still owes %0d slots when the capture starts", owed_slots));
 
     next_update_status(s, QUIET_CYCLES + 4000 + 300 * 9, "ALIGN_CHECK after a burst");
     upd_running = 1'b0;
@@ -3330,7 +3352,7 @@
     note("align: 16 start cycles and fb_clk phases");
     metric_first = '0;
     for (int i = 0; i < 16; i++) begin
-      fb_shift = 0.508;
+      fb_shift = FB_STEP;
       ticks(4);
       seg_planned = tick + 160;
       seg_tick[up] = seg_planned;
@@ -3372,7 +3394,7 @@
 
     // Four packets at the limit
     note("align: three packets and ALIGN_CHECK back to back");
-    burst_align_check(up, 3, 1'b1, s, seg, arg_edge);
+    burst_align_check(up, 3, 1'b1, 1'b1, s, seg, arg_edge);
     check_gap(up, seg, arg_edge);
     predict_align(up, seg, 0, lag_0, metric_0);
     if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != up[1:0] || s.head[15:0] != 16'h0
@@ -3400,7 +3422,7 @@
     fb_slip = 8;
     reg_write(REG_FB_ALIGN, align + 8);
     ticks(160);
-    burst_align_check(up, 20, 1'b0, s, seg, arg_edge);
+    burst_align_check(up, 20, 1'b0, 1'b0, s, seg, arg_edge);
     if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != up[1:0] || s.head[15:0] != 16'h0 || lag_of(s.head[21:16]) == 99)
       fail($sformatf("twenty packets before ALIGN_CHECK: head %08h data %08h, expected ALIGN_RESULT with lag 0, +1 or -1", s.head, s.data));
     else note($sformatf("align: twenty packets before ALIGN_CHECK give lag %0d, metric %0h", lag_of(s.head[21:16]), s.data));
@@ -5011,7 +5033,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
-    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
+    if (!$value$plusargs("period_ns=%f", period)) period = 0.8138;
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
     verbose = $test$plusargs("verbose");
     rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
@@ -5023,7 +5045,7 @@
 
     bench_reset();
     load_cases();
-    $display("testbench: test %s, seed %0d, clk period %0.3f ns, fb_clk period %0.3f ns starting at %0.3f ns",
+    $display("testbench: test %s, seed %0d, clk period %0.4f ns, fb_clk period %0.3f ns starting at %0.3f ns",
              test_name, seed, period, FB_PERIOD, fb_start);
 
     case (test_name)
@@ -5046,9 +5068,18 @@
     endcase
 
     fork
-      forever begin
-        #(period / 2.0);
-        clk = ~clk;
+      // Put each clk edge on the even picosecond nearest its edge_time(). The clock then never meets an fb_clk edge
+      // and does not drift, where a half period of 0.4069 ns would be rounded to 0.407 ns in every cycle.
+      begin
+        longint index;
+        index = 0;
+        forever begin
+          #(even_ps(edge_time(index)) - $realtime);
+          clk = 1'b1;
+          #(even_ps(edge_time(index) + period / 2.0) - $realtime);
+          clk = 1'b0;
+          index++;
+        end
       end
       begin
         #(fb_start);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,11 +120,15 @@
 that the reset clears look the same. The runs therefore check DR-8 only
 through that bound.
 
-``fb_clk`` runs at 8.138 ns from an odd picosecond phase, so its edges never
-meet those of ``clk``. The source is paced by ``fb_clk``. In each feedback
-period it offers one sample of every streaming probe, which is 491.52 Msps
-for four probes, and a configuration packet waits for a free input slot, so
-that commands never build a backlog. The amplifier of the update cases is
+``clk`` runs at 0.8138 ns, with each edge on the even picosecond nearest its
+ideal time, and ``fb_clk`` at 6.510 ns from an odd picosecond phase, so their
+edges never meet. The source is paced by ``fb_clk``. In each feedback period
+it offers one sample of every streaming probe, which is 614.44 Msps for four
+probes. The block takes one beat every two cycles (614.40 Msps), so the
+source has no spare input slot. At every tick at which a configuration
+packet waits, or samples of an earlier tick are still queued, it gives up
+two slots of the probes outside the loop, so that neither commands nor
+held-back samples build a backlog. The amplifier of the update cases is
 applied to the outputs of the probe under update, and its output returns on
 ``fb_data`` eight feedback periods later.
 
@@ -169,7 +173,7 @@
 ==============  ==================================================================  ======
 Run             Checks                                                              Time
 ==============  ==================================================================  ======
-``workload``    Four probes at 122.88 Msps each, in frames of 40 samples. Three     0.7 s
+``workload``    Four probes at 153.61 Msps each, in frames of 40 samples. Three     0.7 s
                 stream the forward cases with their sets, and probe 1 streams the
                 rms 0.25 stimulus and is updated once, with z(0) inside the
                 stimulus window of the bounds. The new set must equal the
@@ -213,16 +217,17 @@
                 sample longer must give the predicted lag, and an ``UPDATE`` must
                 then end with ``UPDATE_FAIL`` 1 and that lag, with every set
                 unchanged. Then three packets and ``ALIGN_CHECK`` back to back,
-                with no slot given up by other probes, must give lag 0 and the
-                predicted metric. An ``ALIGN_CHECK`` with a ``COMMIT`` of probe 1
-                in its quiet wait, and ``STATE`` read only after ``SET_DONE``, as
-                the host rule asks, must give lag 0 at the intended pairing. With
-                the ``REG_READ`` straight behind the ``COMMIT`` the pairs may slip,
-                so any ``ALIGN_RESULT`` that one pairing offset explains is taken,
-                and the offset is printed. Twenty packets and the command must
-                give an ``ALIGN_RESULT`` of lag 0, +1 or -1 and every reply in
-                order, and the loop must pair exactly once the samples have
-                drained.
+                with no slot given up by other probes until the last beat and the
+                nine slots that they cost given back in the quiet wait, must give
+                lag 0 and the predicted metric. An ``ALIGN_CHECK`` with a
+                ``COMMIT`` of probe 1 in its quiet wait, and ``STATE`` read only
+                after ``SET_DONE``, as the host rule asks, must give lag 0 at the
+                intended pairing. With the ``REG_READ`` straight behind the
+                ``COMMIT`` the pairs may slip, so any ``ALIGN_RESULT`` that one
+                pairing offset explains is taken, and the offset is printed.
+                Twenty packets and the command must give an ``ALIGN_RESULT`` of
+                lag 0, +1 or -1 and every reply in order, and the loop must pair
+                exactly once the samples have drained.
 ``faults``      Zero feedback (``UPDATE_FAIL`` 4, energy 0), feedback of another    1.6 s
                 probe's stream (reason 1 or 5, as the update cases allow, and for
                 5 the reference's data word), and ``fb_valid`` low for one
@@ -401,7 +406,9 @@
 and closes at the first such tick after ``UPDATE_DONE``. The figure is the
 samples taken in it divided by its length, counted in whole feedback periods
 up to the last of their handshakes, so a block that falls behind the source
-shows less than 491.52 Msps. The block's own limit is checked in
+shows less than 614.44 Msps. The slots that the source gives up for the
+configuration packets in the window also count against the figure, so a
+block that keeps up shows less too. The block's own limit is checked in
 ``extremes``, where a saturating source must see one handshake every two
 cycles. Latency is the largest gap between a sample's input and output
 handshakes. Update cycles run from the ``UPDATE`` argument beat to the
