diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=reset_core",
       "+test=reset_ring",
       "+test=reset_both",
-      "+test=ring",
+      "+test=ring,translate",
       "+test=workload",
       "+test=reset_core_first,reset_ring_first,reset_sweep,clamps"
     ]
diff -u a/rtl/wmp.sv b/rtl/wmp.sv
--- a/rtl/wmp.sv
+++ b/rtl/wmp.sv
@@ -85,6 +85,7 @@
   // =====================================================================
 
   logic        cfg_accept;
+  logic        cfg_translate;
   logic        blk_start;
   logic        blk_slot;
   logic [3:0]  blk_pairs;
@@ -200,6 +201,7 @@
     .datapath_clk    (setup_clk),
     .rst_n           (core_reset_copy[SETUP_FIRST +: SETUP_RESETS]),
     .datapath_enable (setup_enable),
+    .translate       (cfg_translate),
     .blk_start       (blk_start),
     .blk_slot        (blk_slot),
     .blk_pairs       (blk_pairs),
@@ -413,6 +415,7 @@
     .clk            (clk),
     .rst_n          (core_reset_n),
     .cfg_accept     (cfg_accept),
+    .cfg_translate  (cfg_translate),
     .cfg_clear      (),
     .core_busy      (core_busy),
     .set_full       (set_full),
diff -u a/rtl/wmp_ring.sv b/rtl/wmp_ring.sv
--- a/rtl/wmp_ring.sv
+++ b/rtl/wmp_ring.sv
@@ -13,6 +13,7 @@
   input  logic        clk,
   input  logic        rst_n,
   output logic        cfg_accept,
+  output logic        cfg_translate,
   output logic        cfg_clear,
   input  logic        core_busy,
   input  logic [1:0]  set_full,
@@ -94,6 +95,7 @@
 
   logic control_write;
   logic control_accept;
+  logic control_translate;
   logic clear_pending;
   logic ctrl_load;
 
@@ -101,11 +103,13 @@
 
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
-      control_accept <= 1'b1;
-      clear_pending  <= 1'b0;
+      control_accept    <= 1'b1;
+      control_translate <= 1'b0;
+      clear_pending     <= 1'b0;
     end else begin
       if (control_write) begin
-        control_accept <= in_data[0];
+        control_accept    <= in_data[0];
+        control_translate <= in_data[2];
       end
       clear_pending <= (clear_pending && !ctrl_load) || (control_write && in_data[1]);
     end
@@ -119,6 +123,7 @@
   logic ctrl_loaded;
   logic ctrl_ack_sync;
   logic ctrl_accept_held;
+  logic ctrl_translate_held;
   logic ctrl_clear_held;
 
   // The data is loaded one cycle before the request rises, so it has a
@@ -141,8 +146,9 @@
 
   always_ff @(posedge ring_clk) begin
     if (ring_reset_n && ctrl_load) begin
-      ctrl_accept_held <= control_accept;
-      ctrl_clear_held  <= clear_pending;
+      ctrl_accept_held    <= control_accept;
+      ctrl_translate_held <= control_translate;
+      ctrl_clear_held     <= clear_pending;
     end
   end
 
@@ -150,9 +156,11 @@
   // CONTROL handshake, core side
   // ===================================================================
 
-  logic ctrl_req_sync;
-  logic ctrl_ack;
-  logic ctrl_capture;
+  logic       ctrl_req_sync;
+  logic       ctrl_ack;
+  logic       ctrl_capture;
+  logic [5:0] guard_count;
+  logic       guard_done;
 
   wmp_sync u_sync_ctrl_req (
     .clk      (clk),
@@ -162,16 +170,22 @@
 
   assign ctrl_capture = ctrl_req_sync && !ctrl_ack;
 
+  // The acknowledge is high through a core reset and the guard time after
+  // it, more than three ring_clk cycles, so the ring side drops any value
+  // that it loaded before or during the reset without the core taking it.
+  // The first value taken is then one loaded after the reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ctrl_ack   <= 1'b0;
-      cfg_accept <= 1'b1;
-      cfg_clear  <= 1'b0;
+      ctrl_ack      <= 1'b1;
+      cfg_accept    <= 1'b1;
+      cfg_translate <= 1'b0;
+      cfg_clear     <= 1'b0;
     end else begin
-      ctrl_ack  <= ctrl_req_sync;
+      ctrl_ack  <= ctrl_req_sync || !guard_done;
       cfg_clear <= ctrl_capture && ctrl_clear_held;
       if (ctrl_capture) begin
-        cfg_accept <= ctrl_accept_held;
+        cfg_accept    <= ctrl_accept_held;
+        cfg_translate <= ctrl_translate_held;
       end
     end
   end
@@ -221,8 +235,6 @@
   logic        stat_ack;
   logic        stat_ack_sync;
   logic        stat_load;
-  logic [5:0]  guard_count;
-  logic        guard_done;
   logic        busy_held;
   logic [1:0]  set_full_held;
   logic [15:0] jobs_held;
@@ -345,7 +357,7 @@
   function automatic logic [15:0] register_value(input logic [7:0] address);
     case (address)
       ADDR_ID:       return BLOCK_ID;
-      ADDR_CONTROL:  return {15'd0, control_accept};
+      ADDR_CONTROL:  return {13'd0, control_translate, 1'b0, control_accept};
       ADDR_STATUS:   return {12'd0, set_full_copy, busy_copy, core_ready};
       ADDR_JOBS:     return jobs_copy;
       ADDR_MISSES:   return miss_copy;
diff -u a/rtl/wmp_setup.sv b/rtl/wmp_setup.sv
--- a/rtl/wmp_setup.sv
+++ b/rtl/wmp_setup.sv
@@ -10,6 +10,7 @@
   input  logic             datapath_clk,
   input  logic [RESETS-1:0] rst_n,
   output logic             datapath_enable,
+  input  logic             translate,
 
   // block start and neighbor pairs
   input  logic             blk_start,
@@ -1515,7 +1516,7 @@
       slot_wp1[slot_copy[26]][23:18] <= trans_clamped[23:18];
       if (det_zero) begin
         slot_status[slot] <= 2'd1;
-      end else if (shear_bad_ab || shear_bad_gd) begin
+      end else if (shear_bad_ab || shear_bad_gd || translate) begin
         slot_status[slot] <= 2'd2;
       end else begin
         slot_status[slot] <= 2'd0;
diff -u a/tb/wmp_tb.sv b/tb/wmp_tb.sv
--- a/tb/wmp_tb.sv
+++ b/tb/wmp_tb.sv
@@ -186,6 +186,7 @@
   realtime     slot_time  [SLOT_DEPTH];
   int unsigned job_first_cycle  [JOB_DEPTH];
   int unsigned job_second_cycle [JOB_DEPTH];
+  realtime     valid_rise_time;
 
   // Reset edge counts
   bit          core_reset_seen;
@@ -846,6 +847,10 @@
     end
   end
 
+  always @(posedge pred_valid) begin
+    valid_rise_time = $realtime;
+  end
+
   // =====================================================================
   // Register ring
   // =====================================================================
@@ -2116,6 +2121,436 @@
     end
   endtask
 
+  // CONTROL translate (bit 2)
+  localparam logic [15:0] CONTROL_TRANSLATE = 16'h0005;
+  localparam int          WINDOW_FIRST      = -18;
+  localparam int          WINDOW_LAST       = HANDSHAKE_LIMIT + 2;
+
+  // Outcome kinds of a block in the handshake window
+  localparam int          BEFORE_WRITE      = 0;
+  localparam int          AFTER_SETTLE      = 1;
+  localparam int          KEPT_OLD          = 2;
+  localparam int          TOOK_NEW          = 3;
+
+  function automatic logic [67:0] status_beat(logic [3:0] tag, logic [3:0] reason);
+    return {2'b00, 1'b1, 1'b1, 52'h0, tag, 4'h0, reason};
+  endfunction
+
+  function automatic string outcome_text(bit translated);
+    return translated ? "a status beat of reason 2" : "prediction";
+  endfunction
+
+  // Time by which a CONTROL write marked on the ring holds in the core
+  function automatic realtime control_settled(realtime mark);
+    return mark + HANDSHAKE_LIMIT * RING_PERIOD + 2.0 * clk_period;
+  endfunction
+
+  // The core reset ends at the fourth clk edge after the release
+  function automatic realtime core_settled();
+    return core_release_time + 6.0 * clk_period + HANDSHAKE_LIMIT * RING_PERIOD;
+  endfunction
+
+  function automatic realtime ring_settled();
+    return ring_release_time + (RESET_MIN + HANDSHAKE_LIMIT) * RING_PERIOD + 2.0 * clk_period;
+  endfunction
+
+  // Returns at the ring edge that samples the header, with the data word
+  // still to come
+  task automatic write_control(logic [15:0] value, output realtime mark);
+    realtime sent;
+    wait_ring_idle();
+    sent = $realtime;
+    ring_queue.push_back({2'b11, 1'b1, 7'd0, ADDR_CONTROL});
+    ring_queue.push_back({2'b01, value});
+    wait (ring_mark_time > sent);
+    mark = ring_mark_time;
+  endtask
+
+  // Expected stream with the blocks of new-block jobs first to last
+  // translated. Reasons 1, 4 and 5 come first, and a block that is
+  // already invalid keeps its reason.
+  task automatic translate_blocks(int first, int last);
+    logic [67:0] beats [$];
+    logic [67:0] beat;
+    bit          translated;
+
+    translated = 1'b0;
+    for (int j = 0; j < job_total; j++) begin
+      beat = expect_beat[job_expect_first[j]];
+      if (new_block_job(j))
+        translated = j >= first && j <= last;
+      if (translated && !(beat[65] && beat[3:0] inside {4'd1, 4'd2, 4'd4, 4'd5})) begin
+        beats.push_back(status_beat(cmd_beat[job_cmd_first[j]][11:8], 4'd2));
+      end
+      else begin
+        for (int i = job_expect_first[j]; i < job_expect_end[j]; i++)
+          beats.push_back(expect_beat[i]);
+      end
+    end
+    foreach (beats[i])
+      expect_beat[i] = beats[i];
+    expect_total = beats.size();
+    index_case();
+  endtask
+
+  // Appends the block of new-block job source and a continuation job over
+  // the same rectangle and window, which returns the same beats
+  task automatic append_block(int source);
+    logic [63:0] head0;
+
+    append_job(source, 1'b0);
+    head0      = cmd_beat[job_cmd_first[source]];
+    head0[0]   = 1'b0;
+    head0[7:4] = 4'h0;
+    cmd_beat[cmd_total]     = head0;
+    cmd_beat[cmd_total + 1] = cmd_beat[job_cmd_first[source] + 1];
+    cmd_beat[cmd_total + 2] = cmd_beat[job_cmd_first[source] + 2];
+    cmd_total = cmd_total + 3;
+    for (int i = job_fill_first[source]; i < job_fill_end[source]; i++) begin
+      fill_beat[fill_total] = fill_beat[i];
+      fill_total++;
+    end
+    for (int i = job_expect_first[source]; i < job_expect_end[source]; i++) begin
+      expect_beat[expect_total] = expect_beat[i];
+      expect_total++;
+    end
+    index_case();
+  endtask
+
+  // Transfer time of the last command beat of job, never later than the
+  // true one
+  task automatic wait_last_command(int job, output realtime at);
+    int unsigned start;
+    start = cycle;
+    while (cmd_next < job_cmd_end[job]) begin
+      @(negedge clk);
+      if (cycle - start > 100000)
+        fail($sformatf("last command beat of job %0d not taken", job));
+    end
+    at = $realtime - 1.5 * clk_period;
+  endtask
+
+  // The block of job (the new-block job and its continuation) is held at
+  // its first beat with pred_ready low. The outcome of the old CONTROL
+  // value is required when that beat rose before old_until, the outcome
+  // of the new one when the last command beat followed new_from, and
+  // either is taken in between. Every beat is then checked against it.
+  task automatic take_outcome(int job, realtime last, bit old_value, realtime old_until,
+                              bit new_value, realtime new_from, string what, output int kind);
+    int unsigned start;
+    bit          translated;
+    logic [65:0] beat;
+
+    start = cycle;
+    while (pred_valid !== 1'b1) begin
+      @(negedge clk);
+      if (cycle - start > 100000)
+        fail($sformatf("%s: job %0d returned no output", what, job));
+    end
+    if (expect_next != job_expect_first[job])
+      fail($sformatf("%s: output of job %0d held at beat %0d, not at its first beat", what, job, expect_next));
+    beat       = {pred_invalid, pred_last, pred_data};
+    translated = pred_invalid === 1'b1;
+
+    if (valid_rise_time < old_until) begin
+      kind = BEFORE_WRITE;
+      if (translated != old_value)
+        fail($sformatf("%s: job %0d returned %s, expected %s, because its first beat came %0.1f ns before CONTROL was written",
+                       what, job, beat_text(beat), outcome_text(old_value), old_until - valid_rise_time));
+    end
+    else if (last > new_from) begin
+      kind = AFTER_SETTLE;
+      if (translated != new_value)
+        fail($sformatf("%s: job %0d returned %s, expected %s, because its last command beat came %0.1f ns after CONTROL had reached the core",
+                       what, job, beat_text(beat), outcome_text(new_value), last - new_from));
+    end
+    else begin
+      kind = (translated == old_value) ? KEPT_OLD : TOOK_NEW;
+    end
+
+    if (translated)
+      translate_blocks(job, job);
+    expect_limit = job_expect_end[job + 1];
+    set_ready(READY_RANDOM, 80, 10);
+    wait_streams_done(100000, what);
+    quiet_check(50);
+  endtask
+
+  // The block of job must be predicted, checked at its first beat and
+  // then bit for bit
+  task automatic expect_predicted(int job, string what);
+    int unsigned start;
+    start = cycle;
+    while (pred_valid !== 1'b1) begin
+      @(negedge clk);
+      if (cycle - start > 100000)
+        fail($sformatf("%s: job %0d returned no output", what, job));
+    end
+    if (pred_invalid === 1'b1)
+      fail($sformatf("%s: status beat of reason %0d, so the core used bit 2 from before its reset",
+                     what, pred_data[3:0]));
+    set_ready(READY_RANDOM, 80, 10);
+    wait_streams_done(100000, what);
+    quiet_check(50);
+  endtask
+
+  task automatic test_translate();
+    realtime     mark;
+    realtime     last;
+    realtime     settled;
+    realtime     written;
+    int          job;
+    int          kind;
+    int          trial;
+    int          sources;
+    int          first_limit;
+    int          tally [4];
+    int          jobs;
+    int          misses;
+    int          invalids;
+    int          rejects;
+    int unsigned start;
+    bit          translate;
+    string       what;
+
+    first_limit = 5 + int'(RING_PERIOD / clk_period);
+
+    // Bit 2 set in mid-traffic
+    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL before translate");
+    load_case("basic");
+    if (job_total < 4 || !new_block_job(1) || new_block_job(2))
+      fail("basic job 2 is not the continuation of block 1");
+    set_gaps(25, 20, 5, 30);
+    set_ready(READY_RANDOM, 80, 10);
+    start_streams(0);
+    cmd_limit = job_cmd_first[2];
+    start = cycle;
+    while (expect_next <= job_expect_first[1]) begin
+      @(posedge clk);
+      if (cycle - start > 100000)
+        fail("basic job 1 returned no output");
+    end
+    write_control(16'hfffd, mark);
+    expect_register(ADDR_CONTROL, CONTROL_TRANSLATE, "CONTROL after writing fffd");
+    wait_until(control_settled(mark));
+    if (expect_next >= job_expect_end[1])
+      fail("basic job 1 ended before translate reached the core, so the write was not in mid-traffic");
+
+    // Block 1 keeps its prediction for its continuation, later blocks translate
+    translate_blocks(2, job_total - 1);
+    cmd_limit    = cmd_total;
+    expect_limit = expect_total;
+    wait_streams_done(RUN_LIMIT, "case basic with translate set in mid-traffic");
+    quiet_check(100);
+    ring_cycles(SETTLE_RING);
+    case_counts(0, job_total - 1, jobs, misses, invalids, rejects);
+    $display("basic with translate: jobs %0d misses %0d invalids %0d rejects %0d", jobs, misses, invalids, rejects);
+    if (invalids == 0)
+      fail("basic holds no block solved after translate was set");
+    expect_counts(jobs, misses, invalids, rejects, "basic with translate");
+
+    // Bits 15:3 and clear written as 1
+    write_control(16'hffff, mark);
+    expect_register(ADDR_CONTROL, CONTROL_TRANSLATE, "CONTROL after writing ffff");
+    ring_cycles(SETTLE_RING);
+    expect_counts(0, 0, 0, 0, "counts after a clear with translate set");
+
+    // Reasons 1, 4 and 5 keep priority, bit 2 reaches the core again after a core reset
+    load_case("invalid");
+    core_reset(RESET_MIN);
+    wait_until(core_settled());
+    translate_blocks(0, job_total - 1);
+    set_gaps(30, 20, 5, 40);
+    run_loaded_case(RUN_LIMIT);
+    ring_cycles(SETTLE_RING);
+    case_counts(0, job_total - 1, jobs, misses, invalids, rejects);
+    $display("invalid with translate: jobs %0d misses %0d invalids %0d rejects %0d", jobs, misses, invalids, rejects);
+    expect_counts(jobs, misses, invalids, rejects, "invalid with translate");
+
+    // Bit 2 toggled with the last command beat of a block at each ring
+    // cycle from before the write to after the handshake limit
+    load_case("ring_jobs");
+    for (int j = 0; j < job_total; j++)
+      if (!new_block_job(j) || expect_beat[job_expect_first[j]][65])
+        fail("ring_jobs holds a job that is not a predicted block");
+    sources   = job_total;
+    set_gaps(0, 0, 0, 1);
+    tally     = '{0, 0, 0, 0};
+    trial     = 0;
+    translate = 1'b1;
+    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
+      for (int turn = 0; turn < 2; turn++) begin
+        what = $sformatf("translate %0d to %0d, last command beat %0d ring cycles from the write",
+                         translate, !translate, offset);
+        job = job_total;
+        append_block(trial % sources);
+        trial++;
+        set_ready(READY_LOW, 0, 1);
+        start_jobs(job, job + 1);
+        cmd_limit = job_cmd_end[job] - 1;
+        wait_streams_fed(100000, what);
+        valid_rise_time = NEVER;
+        if (offset < 0) begin
+          cmd_limit = job_cmd_end[job + 1];
+          wait_last_command(job, last);
+          ring_cycles(-offset - 1);
+          write_control(translate ? CONTROL_RESET : CONTROL_TRANSLATE, mark);
+        end
+        else begin
+          write_control(translate ? CONTROL_RESET : CONTROL_TRANSLATE, mark);
+          wait_until(mark + RING_PERIOD * (offset + 0.3 * ($urandom % 100) / 100.0));
+          cmd_limit = job_cmd_end[job + 1];
+          wait_last_command(job, last);
+        end
+        take_outcome(job, last, translate, mark, !translate, control_settled(mark), what, kind);
+        tally[kind]++;
+        translate = !translate;
+        wait_until(control_settled(mark));
+      end
+    end
+    $display("translate window: %0d blocks before the write, %0d after it settled, %0d in between (%0d old, %0d new)",
+             tally[BEFORE_WRITE], tally[AFTER_SETTLE], tally[KEPT_OLD] + tally[TOOK_NEW],
+             tally[KEPT_OLD], tally[TOOK_NEW]);
+    if (tally[BEFORE_WRITE] == 0 || tally[AFTER_SETTLE] == 0)
+      fail("the window sweep does not reach both ends of the handshake window");
+
+    // Ring reset with bit 2 set, a CONTROL read served at the first ring
+    // edge after it and a block offered at the first clk edge
+    write_control(CONTROL_TRANSLATE, mark);
+    wait_until(control_settled(mark));
+    job = job_total;
+    append_block(1);
+    append_block(0);
+    set_ready(READY_LOW, 0, 1);
+    start_jobs(job, job + 1);
+    cmd_limit = job_cmd_first[job];
+    wait_streams_fed(100000, "windows before the ring reset");
+    valid_rise_time = NEVER;
+    ring_reset(RESET_MIN);
+    cmd_limit          = job_cmd_end[job + 1];
+    ring_send_in_reset = 1'b1;
+    ring_captured.delete();
+    repeat (4) ring_queue.push_back(18'h0);
+    ring_post(1'b0, ADDR_CONTROL, 7'd0, 16'($urandom), 0);
+    wait_last_command(job, last);
+    settled = ring_settled();
+    take_outcome(job, last, 1'b1, 0.0, 1'b0, settled, "block offered at the first clk edge after a ring reset", kind);
+    wait_ring_idle();
+    ring_send_in_reset = 1'b0;
+    if (ring_captured.size() != 1 || ring_captured[0] !== CONTROL_RESET)
+      fail($sformatf("CONTROL read at the first ring edge after a ring reset returned %0d words, first %04h, expected %04h",
+                     ring_captured.size(), ring_captured.size() > 0 ? ring_captured[0] : 16'hxxxx, CONTROL_RESET));
+    $display("block at the first clk edge after a ring reset: %0s", kind == KEPT_OLD ? "translated" : "predicted");
+
+    wait_until(settled);
+    set_ready(READY_LOW, 0, 1);
+    valid_rise_time = NEVER;
+    start_jobs(job + 2, job + 3);
+    wait_last_command(job + 2, last);
+    take_outcome(job + 2, last, 1'b1, 0.0, 1'b0, settled, "block offered after a ring reset", kind);
+    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a ring reset with translate set");
+
+    // Core reset with bit 2 set in the ring, a CONTROL read and a block
+    // offered at once after it
+    write_control(CONTROL_TRANSLATE, mark);
+    wait_until(control_settled(mark));
+    job = job_total;
+    append_block(2);
+    append_block(0);
+    set_ready(READY_LOW, 0, 1);
+    core_reset(RESET_MIN);
+    valid_rise_time = NEVER;
+    start_jobs(job, job + 1);
+    fork
+      expect_register(ADDR_CONTROL, CONTROL_TRANSLATE, "CONTROL read at once after a core reset");
+      begin
+        expect_first_header(job, first_limit, "block after a core reset with translate set");
+        wait_last_command(job, last);
+      end
+    join
+    settled = core_settled();
+    take_outcome(job, last, 1'b0, 0.0, 1'b1, settled, "block offered at the first clk edge after a core reset", kind);
+    $display("block at the first clk edge after a core reset: %0s", kind == KEPT_OLD ? "predicted" : "translated");
+
+    wait_until(settled);
+    set_ready(READY_LOW, 0, 1);
+    valid_rise_time = NEVER;
+    start_jobs(job + 2, job + 3);
+    wait_last_command(job + 2, last);
+    take_outcome(job + 2, last, 1'b0, 0.0, 1'b1, settled, "block offered after a core reset", kind);
+
+    // Bit 2 cleared inside a core reset, released at each clk cycle of a
+    // ring_clk period. A request still pending when the reset ends carries
+    // the value held before the write, and the core must not take it, so
+    // the block offered at once is predicted. The write comes 8 ring cycles
+    // into the reset, so that a request raised as the reset began holds 1.
+    for (int phase = 0; phase < int'(RING_PERIOD / clk_period); phase++) begin
+      what = $sformatf("block offered at the first clk edge after a core reset that cleared translate (clk phase %0d)",
+                       phase);
+      write_control(CONTROL_TRANSLATE, mark);
+      wait_until(control_settled(mark));
+      job = job_total;
+      append_block(0);
+      set_ready(READY_LOW, 0, 1);
+      written = NEVER;
+      @(posedge ring_clk);
+      clock_cycles(phase);
+      fork
+        core_reset(int'(32.0 * RING_PERIOD / clk_period));
+        begin
+          wait (rst_n === 1'b0);
+          ring_cycles(8);
+          ring_write(ADDR_CONTROL, CONTROL_RESET);
+          expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL written inside a core reset");
+          written = $realtime;
+        end
+      join
+      if (written >= core_release_time)
+        fail({what, ": CONTROL write and read not complete inside the core reset"});
+      start_jobs(job, job + 1);
+      expect_first_header(job, first_limit, what);
+      expect_predicted(job, what);
+    end
+
+    // Bit 2 cleared, then a short core reset every quarter ring cycle over
+    // the transfer that carries the 0. The core copy restarts at 0 whatever
+    // the handshake was doing, so the block offered at once is predicted.
+    for (int quarter = 8; quarter < 4 * (HANDSHAKE_LIMIT + 1); quarter++) begin
+      what = $sformatf("block offered at the first clk edge after a core reset %0.2f ring cycles after translate was cleared",
+                       quarter / 4.0);
+      write_control(CONTROL_TRANSLATE, mark);
+      wait_until(control_settled(mark));
+      job = job_total;
+      append_block(0);
+      set_ready(READY_LOW, 0, 1);
+      write_control(CONTROL_RESET, mark);
+      core_reset_at(mark + RING_PERIOD * (quarter / 4.0 + 0.05 * ($urandom % 4)), RESET_MIN);
+      start_jobs(job, job + 1);
+      expect_first_header(job, first_limit, what);
+      expect_predicted(job, what);
+    end
+
+    // Bit 2 set, then cleared with the counts: prediction is bit-exact again
+    write_control(CONTROL_TRANSLATE, mark);
+    wait_until(control_settled(mark));
+    job = job_total;
+    append_block(1);
+    set_ready(READY_LOW, 0, 1);
+    valid_rise_time = NEVER;
+    start_jobs(job, job + 1);
+    wait_last_command(job, last);
+    take_outcome(job, last, 1'b0, 0.0, 1'b1, control_settled(mark), "block with translate set again", kind);
+    write_control(16'h0003, mark);
+    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after translate cleared");
+    wait_until(control_settled(mark));
+    load_case("basic");
+    set_gaps(25, 20, 5, 30);
+    run_loaded_case(RUN_LIMIT);
+    ring_cycles(SETTLE_RING);
+    case_counts(0, job_total - 1, jobs, misses, invalids, rejects);
+    expect_counts(jobs, misses, invalids, rejects, "basic after translate cleared");
+  endtask
+
   // =====================================================================
   // Main sequence
   // =====================================================================
@@ -2196,6 +2631,7 @@
     held               = 1'b0;
     held_beat          = '0;
     slot_count         = 0;
+    valid_rise_time    = NEVER;
     core_reset_seen    = 1'b0;
     ring_reset_seen    = 1'b0;
     core_fall_edges    = 0;
@@ -2308,6 +2744,7 @@
         "reset_ring_first": test_reset_ring_first();
         "reset_sweep":      test_reset_sweep();
         "clamps":           test_single("clamps", 30, 20);
+        "translate":        test_translate();
         default:            fail({"unknown test ", test_name});
       endcase
     end
