Runs of rejected beats across an update's status

Release 1.5's status queue holds six packets, at 1.0 GHz and in the fast
grade alike, and this patch serves both. cmd_error ends with three runs of
single configuration beats with tlast, each rejected with CMD_ERROR reason
1, after samples at every input slot, across the capture timeout T of an
UPDATE without feedback: eight beats from T - 11, five from T - 9, and a
beat at T - 12 kept behind the SET_DONE of a REVERT whose argument beat is
taken at T - 26, then eight more from T - 9, where the UPDATE_FAIL 8 meets
the CMD_ERROR of the beat at T - 1. That last input needs all six places
(the specification, Status queue repair, Status queue). Every CMD_ERROR and
the UPDATE_FAIL 8 must leave, in the order raised, which the output monitor
holds to their raise edges, and STATE.dropped must stay clear. Where the run
needs the other parity of input slots, a COMMIT with a REG_READ of LOADING
behind it moves them by one cycle after the quiet wait.

state_wait's run of malformed beats from 30 edges before a capture timeout
to 10 after it no longer fills the queue: its UPDATE_FAIL 8 must leave, and
the REG_READs of STATE straight after, behind a REVERT and a COMMIT and
after rst_n must show dropped clear.

The README's run table, its rows on the status queue and its list of what
is not covered follow, and two lines of the meet row are wrapped again to
keep the table in its columns.

--- a/tb/feldspar_dpd_tb.sv
+++ b/tb/feldspar_dpd_tb.sv
@@ -4447,6 +4447,110 @@
     note($sformatf("cmd_error: %s: CMD_ERROR %08h", what, command));
   endtask
 
+  // Status queue: single configuration beats with tlast, each rejected with a CMD_ERROR, one at every input slot
+  // after samples at every slot, across the capture timeout of an UPDATE of probe p without feedback at edge
+  // T = r + 16,384. The run has count beats from edge T + first. With behind_revert set, a REVERT of probe other
+  // has its argument beat at edge T - 26, five samples follow, and the first beat, at T - 12, waits for the REVERT's
+  // SET_DONE at T - 11: its CMD_ERROR is raised at T - 10, the next beat is taken at T - 9, and the UPDATE_FAIL 8
+  // meets the CMD_ERROR of the beat at T - 1. That input needs all six places of the queue. Every CMD_ERROR and the
+  // UPDATE_FAIL 8 must leave, in the order raised, and STATE.dropped must stay clear.
+  task automatic queue_run(input int p, input int other, input int first, input int count, input bit behind_revert,
+                           input string what);
+    longint arg_edge;
+    longint r;
+    longint timeout_edge;
+    longint target;
+    longint e;
+    longint planned;
+    longint revert_edge;
+    longint read_edge;
+    longint raised;
+    int revert_id;
+    int ids [$];
+    beat_t b;
+    status_t s;
+    status_t reply;
+    int phase;
+    int st_probe;
+    bit live;
+    bit dropped;
+    int result;
+    logic [31:0] word;
+
+    word = 32'h0900_0000;
+    fb_mode = FB_NONE;
+    for (int q = 0; q < 4; q++) stream_probe(q, SRC_FILE, 0, 0);
+    saturate = 1'b1;
+    send_packet(command_word(OP_UPDATE, p, 0), 32'h0, arg_edge);
+    upd_running = 1'b1;
+    upd_probe = p;
+    ready_edge(arg_edge, r);
+    timeout_edge = r + CAPTURE_LIMIT;
+    target = behind_revert ? timeout_edge - 26 : timeout_edge + first;
+
+    // Move the input slots by one cycle when the run needs the other parity, after the quiet wait
+    until_edge(r + 3000);
+    if (free_slot(target) != target) begin
+      commit_then_read(other, REG_LOADING, free_slot(cyc + 10), {what, ", REG_READ of LOADING behind a COMMIT"},
+                       reply, read_edge, raised);
+      if (reply.data != reg_model[REG_LOADING])
+        fail($sformatf("%s: REG_READ of LOADING behind a COMMIT reads %08h, expected %08h", what, reply.data,
+                       reg_model[REG_LOADING]));
+    end
+    until_edge(target - 40);
+    if (free_slot(target) != target) fail($sformatf("bench: %s: no input slot at edge %0d", what, target));
+
+    // The REVERT, its argument beat at T - 26
+    if (behind_revert) begin
+      if (!lastgood_valid[other]) fail($sformatf("bench: %s: probe %0d has no last-good set", what, other));
+      cfg_from_edge = target - 3;
+      post_packet(command_word(OP_REVERT, other, 0), 32'(random32()), revert_id);
+      wait_taken(revert_id, revert_edge);
+      schedule_change(other, lastgood_model[other], revert_edge, 12);
+      if (revert_edge != target)
+        fail($sformatf("bench: %s: REVERT argument beat taken at edge %0d, planned for %0d", what, revert_edge, target));
+      target = timeout_edge - 12;
+    end
+
+    // The run, one beat at every slot; behind the REVERT the second beat waits for the first one's reply
+    cfg_from_edge = target - 1;
+    for (int i = 0; i < count; i++) begin
+      b = config_beat(word, 1'b1);
+      ids.push_back(b.id);
+      cfg_q.push_back(b);
+    end
+    foreach (ids[i]) begin
+      wait_taken(ids[i], e);
+      cfg_from_edge = 0;
+      planned = (behind_revert && i > 0) ? timeout_edge - 9 + 2 * (i - 1) : target + 2 * i;
+      if (e != planned) fail($sformatf("bench: %s: beat %0d taken at edge %0d, planned for %0d", what, i, e, planned));
+    end
+
+    // Every status, in the order raised, which the output monitor holds to the edges at which they were raised
+    if (behind_revert) begin
+      next_reply(s, what);
+      check_status(s, ST_SET_DONE, other, 0, OP_REVERT, 32'h0, 32'hFFFF_FFFF, {what, ", SET_DONE"});
+      active_model[other] = lastgood_model[other];
+      set_cur[other] = lastgood_model[other];
+      set_state[other] = SET_STEADY;
+    end
+    foreach (ids[i]) expect_error(word, 1, what);
+    next_update_status(s, 2000, {what, ", UPDATE_FAIL 8"});
+    upd_running = 1'b0;
+    if (s.head != '0)
+      check_status(s, ST_UPDATE_FAIL, p, 8, 0, 32'h0, 32'hFFFF_FFFF, {what, ", UPDATE_FAIL 8"});
+    read_state(phase, st_probe, live, dropped, result);
+    if (dropped) fail($sformatf("%s: STATE.dropped is set: the status queue dropped a packet", what));
+    if (phase != PH_IDLE || st_probe != p || result != 8)
+      fail($sformatf("%s: STATE after the run: phase %0d probe %0d result %0d", what, phase, st_probe, result));
+    note($sformatf("cmd_error: %s: %0d CMD_ERROR and UPDATE_FAIL 8 due at edge %0d left, STATE.dropped clear", what,
+                   count, timeout_edge));
+    saturate = 1'b0;
+    for (int q = 0; q < 4; q++) src_kind[q] = SRC_OFF;
+    drain(10);
+    fb_mode = FB_LOOP;
+  endtask
+
   task automatic test_cmd_error();
     logic [5:0] patterns [3];
     logic [5:0] flags;
@@ -4699,6 +4803,12 @@
 
     ticks(20);
     stop_stream();
+
+    // Runs of rejected single beats after samples at every slot, across an update's status
+    note("cmd_error: runs of rejected beats across an update's status");
+    queue_run(2, 0, -11, 8, 1'b0, "eight single beats from T - 11");
+    queue_run(2, 0, -9, 5, 1'b0, "five single beats from T - 9");
+    queue_run(2, 0, 0, 9, 1'b1, "single beats behind a REVERT's SET_DONE");
     final_checks();
   endtask
 
@@ -5411,9 +5521,10 @@
 
   // UPDATE of probe p without feedback, with a single beat with tlast in every input slot from 30 edges before its
   // capture timeout to 10 after it. Each beat raises a CMD_ERROR, and the samples taken before the first beat still
-  // take every other output cycle, so the status queue fills and drops UPDATE_FAIL 8. REG_READs of STATE behind a
-  // REVERT and a COMMIT must then show dropped, and rst_n must clear it.
-  task automatic drop_then_wait(input int p, input int other);
+  // take every other output cycle, so the status queue holds five packets when UPDATE_FAIL 8 is raised, which must
+  // still leave. REG_READs of STATE behind a REVERT and a COMMIT must then show dropped clear, and so must STATE
+  // after rst_n.
+  task automatic run_then_wait(input int p, input int other);
     longint arg_edge;
     longint r;
     longint timeout_edge;
@@ -5461,34 +5572,35 @@
     end
     foreach (words[i]) expect_error(words[i], 1, "malformed beat around the capture timeout");
     until_edge(timeout_edge + 200);
-    if (update_q.size() > 0) begin
-      fail($sformatf("bench: UPDATE_FAIL 8 due at edge %0d left, so the malformed beats from edge %0d did not fill the status queue",
+    if (update_q.size() == 0)
+      fail($sformatf("UPDATE_FAIL 8 due at edge %0d did not leave: the status queue dropped it in the run of malformed beats from edge %0d",
                      timeout_edge, first));
-      void'(update_q.pop_front());
+    else begin
+      s = update_q.pop_front();
+      check_status(s, ST_UPDATE_FAIL, p, 8, 0, 32'h0, 32'hFFFF_FFFF, "UPDATE_FAIL 8 in a run of malformed beats");
     end
     upd_running = 1'b0;
     state_result = 8;
-    dropped_from = timeout_edge + 1;
 
     // Read STATE straight away, then behind a REVERT and a COMMIT
-    read_run(free_slot(cyc + 10), 1, "REG_READ of STATE after the drop");
+    read_run(free_slot(cyc + 10), 1, "REG_READ of STATE after the run");
     expected = fields_at(run_edges[0]);
     if (run_values[0] != expected)
-      fail($sformatf("STATE after the dropped UPDATE_FAIL 8 reads %08h, expected %08h (%s)", run_values[0], expected,
+      fail($sformatf("STATE after the run of malformed beats reads %08h, expected %08h (%s)", run_values[0], expected,
                      field_changes(run_values[0], expected)));
     else
-      note($sformatf("wait_fields: UPDATE_FAIL 8 due at edge %0d dropped in a full status queue, STATE %08h", timeout_edge,
-                     run_values[0]));
-    revert_then_read(other, REG_STATE, free_slot(cyc + 10), "dropped set before the wait", done, reply, read_edge, raised);
-    check_wait_fields(reply, "a REVERT", read_edge, raised, 1'b0, "dropped set before the wait");
-    commit_then_read(other, REG_STATE, free_slot(cyc + 10), "dropped set before the wait", reply, read_edge, raised);
-    check_wait_fields(reply, "a COMMIT", read_edge, raised, 1'b0, "dropped set before the wait");
+      note($sformatf("wait_fields: UPDATE_FAIL 8 due at edge %0d left after a run of malformed beats, STATE %08h",
+                     timeout_edge, run_values[0]));
+    revert_then_read(other, REG_STATE, free_slot(cyc + 10), "dropped clear before the wait", done, reply, read_edge, raised);
+    check_wait_fields(reply, "a REVERT", read_edge, raised, 1'b0, "dropped clear before the wait");
+    commit_then_read(other, REG_STATE, free_slot(cyc + 10), "dropped clear before the wait", reply, read_edge, raised);
+    check_wait_fields(reply, "a COMMIT", read_edge, raised, 1'b0, "dropped clear before the wait");
     saturate = 1'b0;
     for (int q = 0; q < 4; q++) src_kind[q] = SRC_OFF;
     drain(10);
     fb_mode = FB_LOOP;
 
-    // Clear dropped with rst_n
+    // STATE after rst_n
     core_reset(RST_CYCLES, 0.37 * period);
     state_steps.delete();
     state_result = 0;
@@ -5564,9 +5676,9 @@
     note("wait_fields: fb_rst_n in a capture while a REG_READ of STATE waits behind a REVERT");
     live_fall_capture(up, other, "feedback reset in the capture inside the wait");
 
-    // A status cannot be dropped inside a wait, so drop one ahead of the waits
-    note("wait_fields: UPDATE_FAIL 8 dropped at a full status queue, then REG_READs of STATE that wait");
-    drop_then_wait(up, other);
+    // A run of malformed beats across an update's status, then REG_READs of STATE that wait
+    note("wait_fields: UPDATE_FAIL 8 in a run of malformed beats, then REG_READs of STATE that wait");
+    run_then_wait(up, other);
     final_checks();
   endtask
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -268,17 +268,18 @@
                 after the decoder's raise edge, which after a COMMIT gives 20
                 cycles of ``tready`` low. Statuses raised at the edge of a capture
                 timeout: SET_DONE with a REG_READ waiting for it, COEF_DATA, and a
-                REG_READ alone. An UPDATE with LOADING written in its accumulation, all
-                four solver registers written in its solve, a feedback reset and
-                refused commands in its later phases, and its probe's samples
-                every other cycle up to the swap. A second UPDATE from the
-                identity set with commands back to back from its solve on, whose
-                swap must start at most one command's length late. Each COEF_READ
+                REG_READ alone. An UPDATE with LOADING written in its
+                accumulation, all four solver registers written in its solve, a
+                feedback reset and refused commands in its later phases, and its
+                probe's samples every other cycle up to the swap. A second
+                UPDATE from the identity set with commands back to back from its
+                solve on, whose swap must start at most one command's length
+                late. Each COEF_READ
                 must return the word from before the swap if it leaves ahead of
                 UPDATE_DONE, and from after it otherwise. Last, ``rst_n`` falls
                 while a REG_READ waits behind a COMMIT, and neither reply may
                 leave.
-``cmd_error``   Every CMD_ERROR reason with bits [21:16] of the reported beat set,   0.9 s
+``cmd_error``   Every CMD_ERROR reason with bits [21:16] of the reported beat set,   1.1 s
                 in the patterns 0x2A, 0x15 and 0x3F. From the decoder: ``tlast``
                 on the command beat and an argument without ``tlast`` (1), a
                 sample between command and argument (2) and the argument beat
@@ -295,7 +296,14 @@
                 ALIGN_CHECK and UPDATE with the bits set are served as without
                 them, and the data words of REG_DATA, COEF_DATA (of words with
                 bits [21:16] clear), SET_DONE, ALIGN_RESULT, UPDATE_FAIL 7 and
-                UPDATE_DONE must be unchanged.
+                UPDATE_DONE must be unchanged. Last, three runs of single beats
+                with ``tlast`` after samples at every slot, across the capture
+                timeout T of an UPDATE without feedback: eight from T - 11, five
+                from T - 9, and a single beat at T - 12 kept behind the SET_DONE
+                of a REVERT whose argument beat is at T - 26, then eight more
+                from T - 9, which needs all six places of the status queue.
+                Every CMD_ERROR and the UPDATE_FAIL 8 must leave, in the order
+                raised, and ``STATE.dropped`` must stay clear.
 ``state_wait``  A REG_READ of STATE that waits, held to the bench's model of        1.6 s
                 STATE in the cycle before its raise edge. Four updates without
                 feedback end with a capture timeout while the read waits behind
@@ -306,9 +314,10 @@
                 behind a REVERT, ``fb_live`` falling inside, at SET_DONE and at
                 the raise edge behind a COMMIT and a REVERT and rising inside a
                 COMMIT's wait, a feedback reset in a capture whose UPDATE_FAIL 6
-                must leave ahead of SET_DONE, and ``dropped`` set by an
-                UPDATE_FAIL 8 that a full status queue drops, read behind a
-                REVERT and a COMMIT until ``rst_n`` clears it.
+                must leave ahead of SET_DONE, and a run of malformed beats at
+                every slot from 30 edges before a capture timeout to 10 after
+                it, whose UPDATE_FAIL 8 must leave, with ``dropped`` read clear
+                straight away, behind a REVERT and a COMMIT and after ``rst_n``.
 ==============  ==================================================================  ======
 
 Where requests meet
@@ -316,7 +325,7 @@
 
 Every row of the interface description's table of requests that meet, but
 that of a full status queue, is driven by at least one run, and the outcome
-is checked as the row gives it.
+is checked as the row gives it. That row no longer applies to this queue.
 The rules on raise edges and set changes under `Checks in every run`_ apply
 to all of them.
 
@@ -375,9 +384,9 @@
 or TAP0_MAX during an update                    in the solve are not, and that LOADING is used by the next update
 ==============================================  ========================================================================
 
-A status packet raised while the queue is full is driven by ``state_wait``,
-which fills the queue with malformed beats until an UPDATE_FAIL 8 is
-dropped, and then reads ``dropped`` in STATE.
+The runs of rejected beats in ``cmd_error`` and ``state_wait`` fill the
+status queue the most, and fail on release 1.4's queue of four packets
+(``make queue-bench-status-fault``, ``make fast-bench-status-fault``).
 
 Reply order
 -----------
@@ -507,11 +516,9 @@
 Not covered
 -----------
 
-* A status dropped inside a REG_READ's wait, and a REG_DATA raised at the
-  edge after a dropped status. No beat is taken in a wait, and the queue
-  drains from the last reply raised before it, so the update's own status
-  finds at most two of the four entries in use. ``state_wait`` sets
-  ``dropped`` ahead of the waits instead.
+* A full status queue and ``STATE.dropped`` set. No input that the
+  interface description allows fills the six places, so ``dropped`` is read
+  only clear, and the logic that sets it is not driven.
 * A full feedback FIFO. The core takes every entry as soon as the
   synchronized write pointer shows it, so the FIFO never holds more than a
   few entries (see `Surviving mutants`_).
