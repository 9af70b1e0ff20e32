Revision 0x02 and the run state_wait

The metal change reads a REG_READ that waits behind a reply of the update
controller again in every cycle of its wait, so that the reply carries
STATE as it stands in the cycle before the decoder raises it. The testbench
now expects ID 0xFD500002, and its run state_wait drives that wait. Four
UPDATEs without feedback end with a capture timeout while a REG_READ of
STATE waits behind a COMMIT of another probe: at the edge after its
argument beat, inside the wait, at the edge of SET_DONE and at the edge
that raises the REG_DATA. A second successful update ends its solve inside
such a wait. Each reply is held to the bench's own model of STATE in the
cycle before its raise edge, and LOADING and ID, read the same way, must be
unchanged. The run fails on the spare-cell base, whose reply shows STATE
from the cycle after the argument beat (design review, ER-5).

--- a/tb/feldspar_dpd_tb.sv
+++ b/tb/feldspar_dpd_tb.sv
@@ -49,7 +49,7 @@
   localparam int QUIET_CYCLES   = 1024;
   localparam int READY_AGAIN    = 3;
   localparam int CAPTURE_LIMIT  = 16384;
-  localparam logic [31:0] BLOCK_ID = 32'hFD50_0001;
+  localparam logic [31:0] BLOCK_ID = 32'hFD50_0002;
   localparam logic [27:0] COEF_ONE = {14'd4096, 14'd0};
 
   // Bench settings
@@ -4680,6 +4680,328 @@
     final_checks();
   endtask
 
+  // Run state_wait
+
+  // STATE as the bench expects it, each word from its edge on
+  typedef struct {
+    longint      from;
+    logic [31:0] word;
+  } state_step_t;
+
+  state_step_t state_steps [$];
+  int          state_result = 0;
+
+  function automatic logic [31:0] state_word(input int phase, input int probe, input int result);
+    return {16'd0, 4'(result), 3'd0, 1'b1, 2'd0, 2'(probe), 1'b0, 3'(phase)};
+  endfunction
+
+  function automatic void state_from(input longint from, input int phase, input int probe, input int result);
+    state_step_t step;
+    step.from = from;
+    step.word = state_word(phase, probe, result);
+    state_steps.push_back(step);
+  endfunction
+
+  // STATE in the cycle after edge e
+  function automatic logic [31:0] state_at(input longint e);
+    logic [31:0] word;
+    longint from;
+    word = state_word(PH_IDLE, 0, 0);
+    from = -1;
+    foreach (state_steps[i]) begin
+      if (state_steps[i].from <= e && state_steps[i].from >= from) begin
+        word = state_steps[i].word;
+        from = state_steps[i].from;
+      end
+    end
+    return word;
+  endfunction
+
+  // First edge from start on at which a beat can be taken, while tready keeps toggling as it does now
+  function automatic longint free_slot(input longint start);
+    longint high;
+    high = cyc - 1;
+    while (high > 0 && !tready_log[high % 8192]) high--;
+    return ((start - high) % 2 == 0) ? start : start + 1;
+  endfunction
+
+  // COMMIT of probe other with its argument beat at edge target, and a REG_READ of addr straight behind it, so that
+  // its reply waits for SET_DONE at r + 20 and is raised at r + 21. Returns the REG_DATA reply, the REG_READ's
+  // argument edge and the raise edge.
+  task automatic commit_then_read(input int other, input int addr, input longint target, input string what,
+                                  output status_t reply, output longint read_edge, output longint raised);
+    int id;
+    int read_id;
+    longint commit_edge;
+    longint r;
+    status_t done;
+
+    if (cyc > target - 4) fail($sformatf("bench: %s planned for edge %0d at edge %0d", what, target, cyc));
+    hold_samples = 1'b1;
+    cfg_from_edge = target - 2;
+    post_packet(command_word(OP_COMMIT, other, 0), 32'(random32()), id);
+    post_packet(command_word(OP_REG_READ, 0, addr), 32'(random32()), read_id);
+    wait_taken(id, commit_edge);
+    cfg_from_edge = 0;
+    schedule_change(other, shadow_model[other], commit_edge, 20);
+    wait_taken(read_id, read_edge);
+    hold_samples = 1'b0;
+    ready_edge(commit_edge, r);
+    if (commit_edge != target)
+      fail($sformatf("bench: %s: COMMIT argument beat taken at edge %0d, planned for %0d", what, commit_edge, target));
+    if (read_edge != r + 3)
+      fail($sformatf("bench: %s: REG_READ argument beat taken at edge %0d, not straight behind the COMMIT (edge r %0d)",
+                     what, read_edge, r));
+    raised = r + 21;
+
+    // Take SET_DONE, then the reply that waited for it
+    next_reply(done, what);
+    check_status(done, ST_SET_DONE, other, 0, OP_COMMIT, 32'h0, 32'hFFFF_FFFF, {what, ", SET_DONE"});
+    lastgood_model[other] = active_model[other];
+    lastgood_valid[other] = 1'b1;
+    active_model[other] = shadow_model[other];
+    set_cur[other] = shadow_model[other];
+    set_state[other] = SET_STEADY;
+    next_reply(reply, what);
+    check_status(reply, ST_REG_DATA, 0, 0, addr, 32'h0, 32'h0, what);
+  endtask
+
+  // A waiting REG_READ returns STATE as it stands in the cycle before its raise edge
+  function automatic void check_wait_state(input status_t reply, input longint read_edge, input longint raised, input string what);
+    logic [31:0] expected;
+    logic [31:0] early;
+    expected = state_at(raised - 1);
+    early = state_at(read_edge);
+    if (reply.data == expected)
+      note($sformatf("state_wait: %s: REG_DATA %08h, STATE of the cycle before the raise edge %0d (argument beat at edge %0d)",
+                     what, reply.data, raised, read_edge));
+    else if (reply.data == early)
+      fail($sformatf("stale STATE in a waiting REG_READ, %s: REG_DATA %08h is STATE of the cycle after its argument beat at edge %0d, expected %08h of the cycle before its raise edge %0d",
+                     what, reply.data, read_edge, expected, raised));
+    else
+      fail($sformatf("STATE in a waiting REG_READ, %s: REG_DATA %08h, expected %08h of the cycle before its raise edge %0d",
+                     what, reply.data, expected, raised));
+  endfunction
+
+  // UPDATE of probe p without feedback, whose capture timeout at edge T = r + 16,384 comes lead edges before the
+  // SET_DONE of a COMMIT of probe other, with a REG_READ of STATE straight behind the COMMIT. A negative lead puts
+  // the timeout after SET_DONE.
+  task automatic wait_timeout(input int p, input int other, input int lead, input string what);
+    longint arg_edge;
+    longint r;
+    longint timeout_edge;
+    longint target;
+    longint read_edge;
+    longint raised;
+    status_t reply;
+    status_t s;
+
+    fb_mode = FB_NONE;
+    send_packet(command_word(OP_UPDATE, p, 0), 32'h0, arg_edge);
+    upd_running = 1'b1;
+    upd_probe = p;
+    ready_edge(arg_edge, r);
+    timeout_edge = r + CAPTURE_LIMIT;
+    state_from(r, PH_QUIET, p, state_result);
+    state_from(r + QUIET_CYCLES, PH_CAPTURE, p, state_result);
+    state_from(timeout_edge, PH_IDLE, p, 8);
+
+    // Move the input slots by one cycle when the COMMIT needs the other parity. A reply that waits for SET_DONE
+    // lets the next beat in one cycle off the former grid.
+    target = timeout_edge + lead - 23;
+    until_edge(r + 3000);
+    if (free_slot(target) != target) begin
+      commit_then_read(other, REG_LOADING, free_slot(cyc + 10), "REG_READ of LOADING behind a COMMIT", reply, read_edge, raised);
+      if (reply.data != reg_model[REG_LOADING])
+        fail($sformatf("REG_READ of LOADING behind a COMMIT reads %08h, expected %08h", reply.data, reg_model[REG_LOADING]));
+      note($sformatf("state_wait: REG_READ of LOADING behind a COMMIT reads %08h, and the input slots move by one cycle",
+                     reply.data));
+    end
+    until_edge(target - 40);
+    if (free_slot(target) != target) fail($sformatf("bench: %s: no input slot at edge %0d", what, target));
+
+    commit_then_read(other, REG_STATE, target, what, reply, read_edge, raised);
+    next_update_status(s, CAPTURE_LIMIT + 1000, what);
+    upd_running = 1'b0;
+    state_result = 8;
+    check_status(s, ST_UPDATE_FAIL, p, 8, 0, 32'h0, 32'hFFFF_FFFF, {what, ", UPDATE_FAIL"});
+    if (lead > 0 && s.serial > reply.serial) fail($sformatf("%s: REG_DATA left ahead of the earlier UPDATE_FAIL", what));
+    if (lead <= 0 && s.serial < reply.serial) fail($sformatf("%s: UPDATE_FAIL left ahead of the REG_DATA", what));
+    note($sformatf("state_wait: %s: UPDATE_FAIL 8 due at edge %0d, SET_DONE at %0d, REG_DATA at %0d", what, timeout_edge,
+                   raised - 1, raised));
+    check_wait_state(reply, read_edge, raised, what);
+  endtask
+
+  // Read STATE back to back until the update status arrives. Returns the argument edges of the last read that shows
+  // the solve and of the first that shows the swap.
+  task automatic poll_swap(input int p, output longint last_solve, output longint first_swap, output status_t s);
+    status_t reply;
+    int phase;
+    int count;
+    int waited;
+    last_solve = -1;
+    first_swap = -1;
+    flood.delete();
+    flood_edge.delete();
+    flood_stop = 1'b0;
+    flood_stopped = 1'b0;
+    fork
+      begin
+        int id;
+        longint taken_at;
+        while (!flood_stop) begin
+          post_packet(command_word(OP_REG_READ, 0, REG_STATE), 32'(random32()), id);
+          wait_taken(id, taken_at);
+          flood_edge.push_back(taken_at);
+        end
+        flood_stopped = 1'b1;
+      end
+    join_none
+
+    // Take the replies as they come, and stop the reads once the update has ended
+    count = 0;
+    waited = 0;
+    while (!flood_stopped || count < flood_edge.size()) begin
+      if (update_q.size() > 0 && !flood_stop) begin
+        s = update_q.pop_front();
+        flood_stop = 1'b1;
+      end
+      if (reply_q.size() > 0 && count < flood_edge.size()) begin
+        reply = reply_q.pop_front();
+        check_status(reply, ST_REG_DATA, 0, 0, REG_STATE, 32'h0, 32'h0, "REG_READ of STATE across the swap");
+        phase = reply.data[3:0];
+        if (!flood_stop && (phase < PH_SOLVE || phase > PH_SWAP || reply.data[5:4] != p[1:0]))
+          fail($sformatf("STATE %08h read at edge %0d before the end of the update", reply.data, flood_edge[count]));
+        if (phase == PH_SOLVE) last_solve = flood_edge[count];
+        if (phase == PH_SWAP && first_swap < 0) first_swap = flood_edge[count];
+        count++;
+        continue;
+      end
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail("no end of the update within 20,000 cycles of the solve");
+        flood_stop = 1'b1;
+        return;
+      end
+    end
+  endtask
+
+  task automatic test_state_wait();
+    int up;
+    int other;
+    int phase;
+    int align;
+    int phase_seen;
+    longint arg_edge;
+    longint last_pair;
+    longint last_solve;
+    longint first_swap;
+    longint solve_lo;
+    longint solve_hi;
+    longint quiet_post;
+    longint target;
+    longint read_edge;
+    longint raised;
+    longint delay;
+    status_t s;
+    status_t reply;
+    set_t old_set;
+
+    up = 1;
+    other = 0;
+    power_up(64, 6);
+    state_steps.delete();
+    state_result = 0;
+    load_case_set(other);
+
+    // End updates with a capture timeout inside, at the end of and just after the wait of a REG_READ of STATE
+    note("state_wait: capture timeouts around a REG_READ of STATE that waits for SET_DONE");
+    wait_timeout(up, other, 8, "capture timeout 8 edges before SET_DONE");
+    wait_timeout(up, other, 16, "capture timeout at the edge after the argument beat");
+    wait_timeout(up, other, 0, "capture timeout at the edge of SET_DONE");
+    wait_timeout(up, other, -1, "capture timeout at the raise edge of the REG_DATA");
+    fb_mode = FB_LOOP;
+
+    // Stream every probe, and calibrate the loop of the probe under update
+    load_case_set(2);
+    for (int p = 0; p < 4; p++) if (p != up) stream_probe(p, SRC_FILE, 0, 0);
+    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
+    fill_probe = 0;
+    loop_probe = up;
+    logged_probe[up] = 1'b1;
+    start_stream();
+    calibrate(up, phase, align);
+
+    // Find where the solve ends in a quiet update, from STATE read back to back through the solve and the swap
+    note("state_wait: quiet update, STATE read back to back from the solve on");
+    stream_probe(up, SRC_STIM, LEVEL_RMS25, 900);
+    while (src_line[up] < 1000) @(posedge clk);
+    start_update(up, arg_edge, old_set);
+    trace_update(up, arg_edge, 400, PH_ACCUMULATE, phase_seen);
+    trace_update(up, arg_edge, 100, PH_SOLVE, phase_seen);
+    if (phase_seen != PH_SOLVE) fail($sformatf("bench: STATE.phase %0d, expected the solve", phase_seen));
+    loop_strict = 1'b0;
+    for (int p = 0; p < 4; p++) if (p != up) src_kind[p] = SRC_OFF;
+    poll_swap(up, last_solve, first_swap, s);
+    for (int p = 0; p < 4; p++) if (p != up) src_kind[p] = SRC_FILE;
+    close_update(up, 0, LEVEL_RMS25, s, arg_edge, old_set);
+    state_result = 0;
+    quiet_post = post_capture;
+    last_pair = last_pair_edge(capture_tick(up, arg_edge));
+    if (last_solve < 0 || first_swap < 0) fail("bench: the reads did not see the solve end");
+    solve_lo = last_solve + 1 - last_pair;
+    solve_hi = first_swap - last_pair;
+    note($sformatf("state_wait: the solve ended %0d to %0d cycles after y(1023), UPDATE_DONE %0d cycles after it",
+                   solve_lo, solve_hi, quiet_post));
+
+    // Update again, with the solve ending while a REG_READ of STATE waits behind a COMMIT. The swap then waits
+    // for the COMMIT, and its delay gives the edge of the solve's end.
+    note("state_wait: second update, with the solve ending while a REG_READ of STATE waits");
+    revert(up);
+    stream_probe(up, SRC_STIM, LEVEL_RMS25, 900);
+    while (src_line[up] < 1000) @(posedge clk);
+    start_update(up, arg_edge, old_set);
+    trace_update(up, arg_edge, 400, PH_ACCUMULATE, phase_seen);
+    loop_strict = 1'b0;
+    last_pair = last_pair_edge(capture_tick(up, arg_edge));
+    trace_update(up, arg_edge, 200, PH_SOLVE, phase_seen);
+    if (phase_seen != PH_SOLVE) fail($sformatf("bench: STATE.phase %0d, expected the solve", phase_seen));
+    state_from(cyc, PH_SOLVE, up, state_result);
+    target = free_slot(last_pair + (solve_lo + solve_hi) / 2 - 14);
+    if (last_pair + solve_lo - 1 < target + 7 || last_pair + solve_hi + 1 > target + 21)
+      fail($sformatf("bench: the solve ends between edges %0d and %0d, outside the wait from edge %0d to %0d",
+                     last_pair + solve_lo - 1, last_pair + solve_hi + 1, target + 7, target + 21));
+    until_edge(target - 40);
+    commit_then_read(other, REG_STATE, target, "solve ending in the wait", reply, read_edge, raised);
+    next_update_status(s, 20000, "UPDATE with the solve ending in a wait");
+    close_update(up, 0, LEVEL_RMS25, s, arg_edge, old_set);
+    delay = post_capture - quiet_post;
+    note($sformatf("state_wait: the swap waited %0d cycles for the COMMIT, so the solve ended at edge %0d, within one",
+                   delay, raised - 1 - delay));
+    if (delay < 2 || delay > raised - 1 - read_edge - 2)
+      fail($sformatf("bench: the swap waited %0d cycles, so the solve did not end inside the wait from edge %0d to %0d",
+                     delay, read_edge + 1, raised - 2));
+    state_from(raised - delay, PH_SWAP, up, state_result);
+    check_wait_state(reply, read_edge, raised, "solve ending in the wait");
+    state_from(s.edge_, PH_IDLE, up, state_result);
+    ticks(20);
+    stop_stream();
+
+    // Read LOADING and ID behind a COMMIT, which cannot change during the wait
+    note("state_wait: REG_READ of LOADING and of ID behind a COMMIT");
+    reg_write(REG_LOADING, 32'h0000_5A3C);
+    commit_then_read(other, REG_LOADING, free_slot(cyc + 10), "REG_READ of LOADING behind a COMMIT", reply, read_edge, raised);
+    if (reply.data != reg_model[REG_LOADING])
+      fail($sformatf("REG_READ of LOADING behind a COMMIT reads %08h, expected %08h", reply.data, reg_model[REG_LOADING]));
+    commit_then_read(other, REG_ID, free_slot(cyc + 10), "REG_READ of ID behind a COMMIT", reply, read_edge, raised);
+    if (reply.data != BLOCK_ID) fail($sformatf("REG_READ of ID behind a COMMIT reads %08h, expected %08h", reply.data, BLOCK_ID));
+    else note($sformatf("state_wait: LOADING %08h and ID %08h behind a COMMIT", reg_model[REG_LOADING], reply.data));
+    reg_write(REG_LOADING, 32'h0000_0001);
+    check_sets(other, "after the COMMITs");
+    final_checks();
+  endtask
+
   // Start
 
   initial begin
@@ -4716,6 +5038,7 @@
       "pacing":     watchdog = 50000;
       "meet":       watchdog = 400000;
       "cmd_error":  watchdog = 200000;
+      "state_wait": watchdog = 320000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         watchdog = 10;
@@ -4755,6 +5078,7 @@
           "pacing":     test_pacing();
           "meet":       test_meet();
           "cmd_error":  test_cmd_error();
+          "state_wait": test_state_wait();
           default: ;
         endcase
         if (!finished) begin
