More waits in state_wait

A REG_READ of STATE that waits behind a REVERT, and fb_live and dropped
around such a wait, were driven by no run. The sign-off command takes at
most twelve runs, so state_wait gets a second part, which starts from both
resets in the middle of the run. It ends four updates without feedback with
a capture timeout around a REG_READ of STATE that waits behind a REVERT of
another probe: at the edge after its argument beat, inside the wait, at
the edge of SET_DONE and at the edge that raises the REG_DATA. It then
measures, from REG_READs of STATE sent back to back, the edges at which
fb_live follows fb_rst_n, and lets fb_live fall inside the wait behind a
COMMIT and behind a REVERT, at the edge of SET_DONE and at the raise edge,
and rise inside the wait behind a COMMIT. A feedback reset in a capture
ends an update with UPDATE_FAIL 6 inside the wait behind a REVERT. Each
reply is held to the bench's own model of STATE, with fb_live and dropped,
in the cycle before its raise edge (design review, MR-9). A status raised
inside a wait cannot be dropped, because no beat is taken there and the
status queue drains from the last reply raised before it. The part
therefore fills the queue with malformed beats in every input slot when an
UPDATE_FAIL 8 is due, so that it is dropped, and REG_READs of STATE behind
a REVERT and a COMMIT must then show dropped until rst_n clears it. The
part fails on the spare-cell base, whose reply shows STATE from the cycle
after the argument beat, in each of the nine cases in which STATE changes
inside the wait. The testbench's description gets the run's row.

--- a/tb/feldspar_dpd_tb.sv
+++ b/tb/feldspar_dpd_tb.sv
@@ -5000,6 +5000,552 @@
     reg_write(REG_LOADING, 32'h0000_0001);
     check_sets(other, "after the COMMITs");
     final_checks();
+
+    // Second part, from reset, in a process of its own. Written in line with the first, it made the simulator's
+    // coverage build define one symbol twice.
+    fork
+      test_wait_fields();
+    join
+  endtask
+
+  // Run wait_fields
+
+  // fb_live and dropped as the bench expects them, each from its edge on
+  longint      live_edges [$];
+  bit          live_values [$];
+  longint      dropped_from = -1;
+
+  // Edges of fb_live after fb_rst_n, as measured
+  int          live_fall = -1;
+  int          live_rise_lo = -1;
+  int          live_rise_hi = -1;
+  longint      live_drop_edge = -1;
+  bit          live_drop_pending = 1'b0;
+  real         live_fall_time = 0.0;
+
+  // Argument edges and values of REG_READs of STATE sent back to back
+  longint      run_edges [$];
+  logic [31:0] run_values [$];
+
+  function automatic void live_from(input longint from, input bit live);
+    live_edges.push_back(from);
+    live_values.push_back(live);
+  endfunction
+
+  function automatic bit live_at(input longint e);
+    bit live;
+    longint from;
+    live = 1'b1;
+    from = -1;
+    foreach (live_edges[i]) begin
+      if (live_edges[i] <= e && live_edges[i] >= from) begin
+        live = live_values[i];
+        from = live_edges[i];
+      end
+    end
+    return live;
+  endfunction
+
+  // STATE in the cycle after edge e, with fb_live and dropped
+  function automatic logic [31:0] fields_at(input longint e);
+    logic [31:0] word;
+    word = state_at(e);
+    word[8] = live_at(e);
+    word[9] = dropped_from >= 0 && e >= dropped_from;
+    return word;
+  endfunction
+
+  function automatic string field_changes(input logic [31:0] seen, input logic [31:0] expected);
+    string items [$];
+    string text;
+    if (seen[3:0] != expected[3:0]) items.push_back($sformatf("phase %0d for %0d", seen[3:0], expected[3:0]));
+    if (seen[5:4] != expected[5:4]) items.push_back($sformatf("probe %0d for %0d", seen[5:4], expected[5:4]));
+    if (seen[8] != expected[8]) items.push_back($sformatf("fb_live %0b for %0b", seen[8], expected[8]));
+    if (seen[9] != expected[9]) items.push_back($sformatf("dropped %0b for %0b", seen[9], expected[9]));
+    if (seen[15:12] != expected[15:12]) items.push_back($sformatf("result %0d for %0d", seen[15:12], expected[15:12]));
+    if (((seen ^ expected) & 32'hFFFF_0CC0) != 0) items.push_back("unused bits");
+    text = "";
+    foreach (items[i]) text = (i == 0) ? items[i] : {text, ", ", items[i]};
+    return text;
+  endfunction
+
+  // A waiting REG_READ returns STATE as it stands in the cycle before its raise edge. Where the bench's STATE
+  // changes inside the wait, that differs from STATE of the cycle after the argument beat.
+  function automatic void check_wait_fields(input status_t reply, input string behind, input longint read_edge,
+                                            input longint raised, input bit changes, input string what);
+    logic [31:0] expected;
+    logic [31:0] early;
+    expected = fields_at(raised - 1);
+    early = fields_at(read_edge);
+    if (changes != (expected != early))
+      fail($sformatf("bench: %s: STATE %s inside the wait from edge %0d to %0d", what,
+                     changes ? "does not change" : "changes", read_edge + 1, raised - 1));
+    if (reply.data == expected)
+      note($sformatf("wait_fields: behind %s, %s: REG_DATA %08h, STATE of the cycle before the raise edge %0d (argument beat at edge %0d)",
+                     behind, what, reply.data, raised, read_edge));
+    else if (reply.data == early)
+      fail($sformatf("stale STATE in a waiting REG_READ behind %s, %s: REG_DATA %08h is STATE of the cycle after its argument beat at edge %0d, expected %08h of the cycle before its raise edge %0d (%s)",
+                     behind, what, reply.data, read_edge, expected, raised, field_changes(reply.data, expected)));
+    else
+      fail($sformatf("STATE in a waiting REG_READ behind %s, %s: REG_DATA %08h, expected %08h of the cycle before its raise edge %0d (%s)",
+                     behind, what, reply.data, expected, raised, field_changes(reply.data, expected)));
+  endfunction
+
+  // REVERT of probe other with its argument beat at edge target, and a REG_READ of addr straight behind it, so that
+  // its reply waits for SET_DONE at r + 12 and is raised at r + 13. Returns the SET_DONE, the REG_DATA reply, the
+  // REG_READ's argument edge and the raise edge.
+  task automatic revert_then_read(input int other, input int addr, input longint target, input string what,
+                                  output status_t done, output status_t reply, output longint read_edge,
+                                  output longint raised);
+    int id;
+    int read_id;
+    longint revert_edge;
+    longint r;
+
+    if (!lastgood_valid[other]) fail($sformatf("bench: %s: probe %0d has no last-good set", what, other));
+    if (cyc > target - 4) fail($sformatf("bench: %s planned for edge %0d at edge %0d", what, target, cyc));
+    hold_samples = 1'b1;
+    cfg_from_edge = target - 2;
+    post_packet(command_word(OP_REVERT, other, 0), 32'(random32()), id);
+    post_packet(command_word(OP_REG_READ, 0, addr), 32'(random32()), read_id);
+    wait_taken(id, revert_edge);
+    cfg_from_edge = 0;
+    schedule_change(other, lastgood_model[other], revert_edge, 12);
+    wait_taken(read_id, read_edge);
+    hold_samples = 1'b0;
+    ready_edge(revert_edge, r);
+    if (revert_edge != target)
+      fail($sformatf("bench: %s: REVERT argument beat taken at edge %0d, planned for %0d", what, revert_edge, target));
+    if (read_edge != r + 3)
+      fail($sformatf("bench: %s: REG_READ argument beat taken at edge %0d, not straight behind the REVERT (edge r %0d)",
+                     what, read_edge, r));
+    raised = r + 13;
+
+    // Take SET_DONE, then the reply that waited for it
+    next_reply(done, what);
+    check_status(done, ST_SET_DONE, other, 0, OP_REVERT, 32'h0, 32'hFFFF_FFFF, {what, ", SET_DONE"});
+    active_model[other] = lastgood_model[other];
+    set_cur[other] = lastgood_model[other];
+    set_state[other] = SET_STEADY;
+    next_reply(reply, what);
+    check_status(reply, ST_REG_DATA, 0, 0, addr, 32'h0, 32'h0, what);
+  endtask
+
+  // UPDATE of probe p without feedback, whose capture timeout at edge T = r + 16,384 comes lead edges before the
+  // SET_DONE of a REVERT of probe other, with a REG_READ of STATE straight behind the REVERT. A negative lead puts
+  // the timeout after SET_DONE.
+  task automatic revert_timeout(input int p, input int other, input int lead, input bit changes, input string what);
+    longint arg_edge;
+    longint r;
+    longint timeout_edge;
+    longint target;
+    longint read_edge;
+    longint raised;
+    status_t done;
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
+    // Move the input slots by one cycle when the REVERT needs the other parity
+    target = timeout_edge + lead - 15;
+    until_edge(r + 3000);
+    if (free_slot(target) != target) begin
+      commit_then_read(other, REG_LOADING, free_slot(cyc + 10), "REG_READ of LOADING behind a COMMIT", reply, read_edge, raised);
+      if (reply.data != reg_model[REG_LOADING])
+        fail($sformatf("REG_READ of LOADING behind a COMMIT reads %08h, expected %08h", reply.data, reg_model[REG_LOADING]));
+    end
+    until_edge(target - 40);
+    if (free_slot(target) != target) fail($sformatf("bench: %s: no input slot at edge %0d", what, target));
+
+    revert_then_read(other, REG_STATE, target, what, done, reply, read_edge, raised);
+    next_update_status(s, CAPTURE_LIMIT + 1000, what);
+    upd_running = 1'b0;
+    state_result = 8;
+    check_status(s, ST_UPDATE_FAIL, p, 8, 0, 32'h0, 32'hFFFF_FFFF, {what, ", UPDATE_FAIL"});
+    if (lead > 0 && s.serial > done.serial) fail($sformatf("%s: SET_DONE left ahead of the earlier UPDATE_FAIL", what));
+    if (lead <= 0 && s.serial < reply.serial) fail($sformatf("%s: UPDATE_FAIL left ahead of the REG_DATA", what));
+    note($sformatf("wait_fields: %s: UPDATE_FAIL 8 due at edge %0d, SET_DONE of the REVERT at %0d, REG_DATA at %0d",
+                   what, timeout_edge, raised - 1, raised));
+    check_wait_fields(reply, "a REVERT", read_edge, raised, changes, what);
+  endtask
+
+  // REG_READs of STATE back to back, the first argument beat at edge first, with samples held back
+  task automatic read_run(input longint first, input int count, input string what);
+    int ids [$];
+    int id;
+    longint e;
+    status_t s;
+
+    run_edges.delete();
+    run_values.delete();
+    if (cyc > first - 4) fail($sformatf("bench: %s planned for edge %0d at edge %0d", what, first, cyc));
+    hold_samples = 1'b1;
+    cfg_from_edge = first - 2;
+    for (int i = 0; i < count; i++) begin
+      post_packet(command_word(OP_REG_READ, 0, REG_STATE), 32'(random32()), id);
+      ids.push_back(id);
+    end
+    foreach (ids[i]) begin
+      wait_taken(ids[i], e);
+      cfg_from_edge = 0;
+      if (e != first + 4 * i)
+        fail($sformatf("bench: %s: argument beat %0d taken at edge %0d, planned for %0d", what, i, e, first + 4 * i));
+      run_edges.push_back(e);
+    end
+    hold_samples = 1'b0;
+    for (int i = 0; i < count; i++) begin
+      next_reply(s, what);
+      check_status(s, ST_REG_DATA, 0, 0, REG_STATE, 32'h0, 32'h0, what);
+      run_values.push_back(s.data);
+    end
+  endtask
+
+  // Argument edges of the last read of a run before fb_live took the value and of the first that shows it. Fails
+  // unless the run shows one change.
+  function automatic bit run_change(input bit value, output longint last_other, output longint first_new);
+    int index;
+    last_other = -1;
+    first_new = -1;
+    index = -1;
+    foreach (run_values[i]) if (index < 0 && run_values[i][8] == value) index = i;
+    if (index <= 0) return 1'b0;
+    for (int i = index; i < run_values.size(); i++) if (run_values[i][8] != value) return 1'b0;
+    last_other = run_edges[index - 1];
+    first_new = run_edges[index];
+    return 1'b1;
+  endfunction
+
+  // fb_rst_n falls 0.3 cycles after edge e, driven by the process below
+  task automatic live_drop_at(input longint e);
+    if (cyc >= e) fail($sformatf("bench: fb_rst_n planned after edge %0d at edge %0d", e, cyc));
+    live_drop_edge = e;
+    live_drop_pending = 1'b1;
+  endtask
+
+  always begin
+    @(posedge clk);
+    if (live_drop_pending && cyc >= live_drop_edge) begin
+      live_drop_pending = 1'b0;
+      #(0.3 * period);
+      fb_rst_n = 1'b0;
+      live_fall_time = $realtime;
+    end
+  end
+
+  // Release fb_rst_n 0.3 cycles after the first core edge that follows an fb_clk edge, once it has been low for
+  // longer than its minimum length. Returns that core edge.
+  task automatic live_release(output longint release_edge);
+    while (fb_rst_n) @(posedge clk);
+    while ($realtime < live_fall_time + real'(FB_RST_CYCLES + 1) * FB_PERIOD) @(posedge fb_clk);
+    @(posedge fb_clk);
+    @(posedge clk);
+    release_edge = cyc;
+    #(0.3 * period);
+    fb_rst_n = 1'b1;
+  endtask
+
+  task automatic live_again(input string what);
+    longint release_edge;
+    live_release(release_edge);
+    wait_fb_live(3000, what);
+    live_from(cyc, 1'b1);
+  endtask
+
+  // Find the edge from which STATE shows fb_live low, counted from the edge before fb_rst_n falls. Four runs of
+  // reads, with the fall moved by one cycle against them each time, give it exactly.
+  task automatic measure_live_fall();
+    longint first;
+    longint drop;
+    longint last_high;
+    longint first_low;
+    longint low;
+    longint high;
+
+    low = 0;
+    high = 1000;
+    for (int shift = 0; shift < 4; shift++) begin
+      first = free_slot(cyc + 10);
+      drop = first + 9 + shift;
+      live_drop_at(drop);
+      read_run(first, 8, "REG_READ of STATE across fb_rst_n falling");
+      if (!run_change(1'b0, last_high, first_low)) fail("bench: the reads saw no single fall of fb_live");
+      if (last_high + 1 - drop > low) low = last_high + 1 - drop;
+      if (first_low - drop < high) high = first_low - drop;
+      live_again("fb_rst_n");
+    end
+    if (low != high) fail($sformatf("bench: fb_live falls %0d to %0d edges after fb_rst_n, not at one edge", low, high));
+    live_fall = int'(low);
+  endtask
+
+  // Find the window of edges in which STATE shows fb_live high again, counted from the edge before fb_rst_n rises
+  task automatic measure_live_rise();
+    longint release_edge;
+    longint last_low;
+    longint first_high;
+
+    live_drop_at(cyc + 2);
+    live_release(release_edge);
+    read_run(free_slot(cyc + 6), 40, "REG_READ of STATE after fb_rst_n rises");
+    if (!run_change(1'b1, last_low, first_high)) fail("bench: the reads saw no single rise of fb_live");
+    live_rise_lo = int'(last_low + 1 - release_edge);
+    live_rise_hi = int'(first_high - release_edge);
+    live_from(cyc, 1'b1);
+  endtask
+
+  // fb_rst_n falls so that STATE shows fb_live low from edge read_edge + offset on, while a REG_READ of STATE waits
+  // behind a COMMIT or a REVERT of probe other
+  task automatic live_fall_wait(input logic [7:0] op, input int other, input int offset, input bit changes,
+                                input string what);
+    longint target;
+    longint read_edge;
+    longint raised;
+    status_t done;
+    status_t reply;
+
+    target = free_slot(cyc + 12);
+    live_drop_at(target + 6 + offset - live_fall);
+    live_from(target + 6 + offset, 1'b0);
+    if (op == OP_REVERT) begin
+      revert_then_read(other, REG_STATE, target, what, done, reply, read_edge, raised);
+      check_wait_fields(reply, "a REVERT", read_edge, raised, changes, what);
+    end else begin
+      commit_then_read(other, REG_STATE, target, what, reply, read_edge, raised);
+      check_wait_fields(reply, "a COMMIT", read_edge, raised, changes, what);
+    end
+    live_again(what);
+  endtask
+
+  // fb_rst_n rises so that fb_live rises inside the wait of a REG_READ of STATE behind a COMMIT of probe other. The
+  // rise may come one edge away from the measured window, since fb_clk meets the core edges at another phase.
+  task automatic live_rise_wait(input int other, input string what);
+    longint release_edge;
+    longint target;
+    longint read_edge;
+    longint raised;
+    status_t reply;
+
+    live_drop_at(cyc + 2);
+    live_from(cyc + 2 + live_fall, 1'b0);
+    live_release(release_edge);
+    target = free_slot(release_edge + live_rise_lo - 12);
+    if (release_edge + live_rise_lo - 1 <= target + 6 || release_edge + live_rise_hi + 1 > target + 23)
+      fail($sformatf("bench: %s: fb_live rises from edge %0d to %0d, outside the wait from edge %0d to %0d", what,
+                     release_edge + live_rise_lo - 1, release_edge + live_rise_hi + 1, target + 7, target + 23));
+    live_from(release_edge + live_rise_lo, 1'b1);
+    commit_then_read(other, REG_STATE, target, what, reply, read_edge, raised);
+    check_wait_fields(reply, "a COMMIT", read_edge, raised, 1'b1, what);
+    read_run(free_slot(cyc + 6), 1, what);
+    if (!run_values[0][8]) fail($sformatf("%s: STATE.fb_live clear at edge %0d, after the wait", what, run_edges[0]));
+  endtask
+
+  // UPDATE of probe p without feedback, and fb_rst_n in its capture, so that fb_live falls two edges after the
+  // argument beat of a REG_READ of STATE that waits behind a REVERT of probe other. UPDATE_FAIL 6 must leave ahead of
+  // SET_DONE, so it is raised inside the wait, and STATE shows the update ended.
+  task automatic live_fall_capture(input int p, input int other, input string what);
+    longint arg_edge;
+    longint r;
+    longint target;
+    longint fall_edge;
+    longint read_edge;
+    longint raised;
+    status_t done;
+    status_t reply;
+    status_t s;
+
+    fb_mode = FB_NONE;
+    send_packet(command_word(OP_UPDATE, p, 0), 32'h0, arg_edge);
+    upd_running = 1'b1;
+    upd_probe = p;
+    ready_edge(arg_edge, r);
+    state_from(r, PH_QUIET, p, state_result);
+    state_from(r + QUIET_CYCLES, PH_CAPTURE, p, state_result);
+    until_edge(r + QUIET_CYCLES + 200);
+
+    target = free_slot(cyc + 12);
+    fall_edge = target + 8;
+    live_drop_at(fall_edge - live_fall);
+    live_from(fall_edge, 1'b0);
+    state_from(fall_edge + 1, PH_IDLE, p, 6);
+    revert_then_read(other, REG_STATE, target, what, done, reply, read_edge, raised);
+    next_update_status(s, 1000, what);
+    upd_running = 1'b0;
+    state_result = 6;
+    check_status(s, ST_UPDATE_FAIL, p, 6, 0, 32'h0, 32'hFFFF_FFFF, {what, ", UPDATE_FAIL"});
+    if (s.serial > done.serial) fail($sformatf("%s: UPDATE_FAIL 6 left after the SET_DONE, so it was raised after the wait", what));
+    note($sformatf("wait_fields: %s: fb_live low from edge %0d, UPDATE_FAIL 6 ahead of SET_DONE at %0d, REG_DATA at %0d",
+                   what, fall_edge, raised - 1, raised));
+    check_wait_fields(reply, "a REVERT", read_edge, raised, 1'b1, what);
+    live_again(what);
+  endtask
+
+  // UPDATE of probe p without feedback, with a single beat with tlast in every input slot from 30 edges before its
+  // capture timeout to 10 after it. Each beat raises a CMD_ERROR, and the samples taken before the first beat still
+  // take every other output cycle, so the status queue fills and drops UPDATE_FAIL 8. REG_READs of STATE behind a
+  // REVERT and a COMMIT must then show dropped, and rst_n must clear it.
+  task automatic drop_then_wait(input int p, input int other);
+    longint arg_edge;
+    longint r;
+    longint timeout_edge;
+    longint first;
+    longint e;
+    longint read_edge;
+    longint raised;
+    int count;
+    int ids [$];
+    logic [31:0] words [$];
+    logic [31:0] expected;
+    beat_t b;
+    status_t s;
+    status_t done;
+    status_t reply;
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
+    for (int q = 0; q < 4; q++) stream_probe(q, SRC_FILE, 0, 0);
+    saturate = 1'b1;
+
+    // Fill every input slot around the timeout with a malformed beat
+    until_edge(timeout_edge - 100);
+    first = free_slot(timeout_edge - 30);
+    count = int'((timeout_edge + 10 - first) / 2) + 1;
+    cfg_from_edge = first - 1;
+    for (int i = 0; i < count; i++) begin
+      words.push_back(32'(random32()));
+      b = config_beat(words[i], 1'b1);
+      ids.push_back(b.id);
+      cfg_q.push_back(b);
+    end
+    foreach (ids[i]) begin
+      wait_taken(ids[i], e);
+      cfg_from_edge = 0;
+      if (e != first + 2 * i)
+        fail($sformatf("bench: malformed beat %0d taken at edge %0d, planned for %0d", i, e, first + 2 * i));
+    end
+    foreach (words[i]) expect_error(words[i], 1, "malformed beat around the capture timeout");
+    until_edge(timeout_edge + 200);
+    if (update_q.size() > 0) begin
+      fail($sformatf("bench: UPDATE_FAIL 8 due at edge %0d left, so the malformed beats from edge %0d did not fill the status queue",
+                     timeout_edge, first));
+      void'(update_q.pop_front());
+    end
+    upd_running = 1'b0;
+    state_result = 8;
+    dropped_from = timeout_edge + 1;
+
+    // Read STATE straight away, then behind a REVERT and a COMMIT
+    read_run(free_slot(cyc + 10), 1, "REG_READ of STATE after the drop");
+    expected = fields_at(run_edges[0]);
+    if (run_values[0] != expected)
+      fail($sformatf("STATE after the dropped UPDATE_FAIL 8 reads %08h, expected %08h (%s)", run_values[0], expected,
+                     field_changes(run_values[0], expected)));
+    else
+      note($sformatf("wait_fields: UPDATE_FAIL 8 due at edge %0d dropped in a full status queue, STATE %08h", timeout_edge,
+                     run_values[0]));
+    revert_then_read(other, REG_STATE, free_slot(cyc + 10), "dropped set before the wait", done, reply, read_edge, raised);
+    check_wait_fields(reply, "a REVERT", read_edge, raised, 1'b0, "dropped set before the wait");
+    commit_then_read(other, REG_STATE, free_slot(cyc + 10), "dropped set before the wait", reply, read_edge, raised);
+    check_wait_fields(reply, "a COMMIT", read_edge, raised, 1'b0, "dropped set before the wait");
+    saturate = 1'b0;
+    for (int q = 0; q < 4; q++) src_kind[q] = SRC_OFF;
+    drain(10);
+    fb_mode = FB_LOOP;
+
+    // Clear dropped with rst_n
+    core_reset(RST_CYCLES, 0.37 * period);
+    state_steps.delete();
+    state_result = 0;
+    dropped_from = -1;
+    wait_fb_live(3000, "rst_n");
+    read_run(free_slot(cyc + 10), 1, "REG_READ of STATE after rst_n");
+    if (run_values[0] != 32'h0000_0100) fail($sformatf("STATE after rst_n reads %08h, expected 00000100", run_values[0]));
+    else note($sformatf("wait_fields: STATE %08h after rst_n", run_values[0]));
+  endtask
+
+  // Both resets again in the middle of a run, as long as at power-up and in the same order, so that a second part
+  // starts from reset
+  task automatic restart(input int core_length, input int fb_length);
+    realtime fall;
+    stop_stream();
+    @(posedge fb_clk);
+    #(0.4);
+    fb_rst_n = 1'b0;
+    @(posedge clk);
+    #(0.37 * period);
+    rst_n = 1'b0;
+    core_reset_fall();
+    fall = $realtime;
+    #(real'(fb_length) * FB_PERIOD);
+    @(posedge fb_clk);
+    #(0.4);
+    fb_rst_n = 1'b1;
+    #(fall + real'(core_length) * period - $realtime);
+    rst_n = 1'b1;
+    core_reset_rise();
+    cycles(10);
+    wait_fb_live(3000, "restart");
+    note("out of reset again");
+  endtask
+
+  task automatic test_wait_fields();
+    int up;
+    int other;
+
+    up = 1;
+    other = 0;
+    restart(64, 6);
+    state_steps.delete();
+    state_result = 0;
+    live_edges.delete();
+    dropped_from = -1;
+    load_case_set(other);
+
+    // End updates with a capture timeout around a REG_READ of STATE that waits behind a REVERT
+    note("wait_fields: capture timeouts around a REG_READ of STATE that waits for the SET_DONE of a REVERT");
+    revert_timeout(up, other, 8, 1'b1, "capture timeout at the edge after the argument beat");
+    revert_timeout(up, other, 5, 1'b1, "capture timeout inside the wait");
+    revert_timeout(up, other, 0, 1'b1, "capture timeout at the edge of SET_DONE");
+    revert_timeout(up, other, -1, 1'b0, "capture timeout at the raise edge of the REG_DATA");
+    fb_mode = FB_LOOP;
+
+    // Measure the edges of fb_live, then move them into the waits
+    note("wait_fields: edges of fb_live after fb_rst_n, from REG_READs of STATE back to back");
+    measure_live_fall();
+    measure_live_rise();
+    note($sformatf("wait_fields: fb_live low from %0d edges after the edge before fb_rst_n falls, high again from %0d to %0d edges after the edge before it rises",
+                   live_fall, live_rise_lo, live_rise_hi));
+    note("wait_fields: fb_live changing while a REG_READ of STATE waits");
+    live_fall_wait(OP_COMMIT, other, 8, 1'b1, "fb_live falling inside the wait");
+    live_fall_wait(OP_COMMIT, other, 17, 1'b1, "fb_live falling at the edge of SET_DONE");
+    live_fall_wait(OP_COMMIT, other, 18, 1'b0, "fb_live falling at the raise edge of the REG_DATA");
+    live_fall_wait(OP_REVERT, other, 4, 1'b1, "fb_live falling inside the wait");
+    live_fall_wait(OP_REVERT, other, 9, 1'b1, "fb_live falling at the edge of SET_DONE");
+    live_fall_wait(OP_REVERT, other, 10, 1'b0, "fb_live falling at the raise edge of the REG_DATA");
+    live_rise_wait(other, "fb_live rising inside the wait");
+
+    // End an update with a feedback reset inside the wait
+    note("wait_fields: fb_rst_n in a capture while a REG_READ of STATE waits behind a REVERT");
+    live_fall_capture(up, other, "feedback reset in the capture inside the wait");
+
+    // A status cannot be dropped inside a wait, so drop one ahead of the waits
+    note("wait_fields: UPDATE_FAIL 8 dropped at a full status queue, then REG_READs of STATE that wait");
+    drop_then_wait(up, other);
+    final_checks();
   endtask
 
   // Start
@@ -5038,7 +5584,7 @@
       "pacing":     watchdog = 50000;
       "meet":       watchdog = 400000;
       "cmd_error":  watchdog = 200000;
-      "state_wait": watchdog = 320000;
+      "state_wait": watchdog = 470000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         watchdog = 10;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -291,6 +291,19 @@
                 them, and the data words of REG_DATA, COEF_DATA (of words with
                 bits [21:16] clear), SET_DONE, ALIGN_RESULT, UPDATE_FAIL 7 and
                 UPDATE_DONE must be unchanged.
+``state_wait``  A REG_READ of STATE that waits, held to the bench's model of        1.6 s
+                STATE in the cycle before its raise edge. Four updates without
+                feedback end with a capture timeout while the read waits behind
+                a COMMIT of another probe: at the edge after its argument beat,
+                inside the wait, at the edge of SET_DONE and at the raise edge,
+                and a second update ends its solve in such a wait. Waiting reads
+                of LOADING and ID must be unchanged. Then the same four timeouts
+                behind a REVERT, ``fb_live`` falling inside, at SET_DONE and at
+                the raise edge behind a COMMIT and a REVERT and rising inside a
+                COMMIT's wait, a feedback reset in a capture whose UPDATE_FAIL 6
+                must leave ahead of SET_DONE, and ``dropped`` set by an
+                UPDATE_FAIL 8 that a full status queue drops, read behind a
+                REVERT and a COMMIT until ``rst_n`` clears it.
 ==============  ==================================================================  ======
 
 Where requests meet
@@ -357,8 +370,9 @@
 or TAP0_MAX during an update                    in the solve are not, and that LOADING is used by the next update
 ==============================================  ========================================================================
 
-A status packet raised while the queue is full is not driven (see `Not
-covered`_).
+A status packet raised while the queue is full is driven by ``state_wait``,
+which fills the queue with malformed beats until an UPDATE_FAIL 8 is
+dropped, and then reads ``dropped`` in STATE.
 
 Reply order
 -----------
@@ -486,8 +500,11 @@
 Not covered
 -----------
 
-* A full status queue and ``STATE.dropped`` set. The input pacing never lets
-  the queue fill.
+* A status dropped inside a REG_READ's wait, and a REG_DATA raised at the
+  edge after a dropped status. No beat is taken in a wait, and the queue
+  drains from the last reply raised before it, so the update's own status
+  finds at most two of the four entries in use. ``state_wait`` sets
+  ``dropped`` ahead of the waits instead.
 * A full feedback FIFO. The core takes every entry as soon as the
   synchronized write pointer shows it, so the FIFO never holds more than a
   few entries (see `Surviving mutants`_).
