# ============================================================================
# commit_rule.patch : B stepping, commit at the CP offset
# ============================================================================
diff -ruN a/designs/bf_subarray.json b/designs/bf_subarray.json
--- a/designs/bf_subarray.json
+++ b/designs/bf_subarray.json
@@ -38,7 +38,8 @@
       "+test=tref_reset",
       "+test=both_resets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=commit_rule"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/designs/treherne_bf.json b/designs/treherne_bf.json
--- a/designs/treherne_bf.json
+++ b/designs/treherne_bf.json
@@ -48,7 +48,8 @@
       "+test=tref_reset",
       "+test=both_resets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=commit_rule"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/bf_scheduler.sv b/rtl/bf_scheduler.sv
--- a/rtl/bf_scheduler.sv
+++ b/rtl/bf_scheduler.sv
@@ -23,6 +23,9 @@
   logic        strobe_previous;
   logic        strobe_event;
   logic        commit_pending;
+  logic [11:0] offset_match;
+  logic [2:0]  offset_group;
+  logic        sample_at_offset;
   logic [11:0] commit_index;
   logic        commit_in_prefix;
   logic        commit_seen;
@@ -80,9 +83,20 @@
   end
 
   // ---------------------------------------------------------------- commit beat
-  // Kept as one AND beside the counter and the offset register, because the
-  // metal-only commit rule adds the equality of the two to this term.
-  assign commit_beat = commit_pending & sample_held;
+  // B stepping: a held sample counts for the commit only while the counter
+  // equals the offset. The compare is written as the compare spares beside
+  // the scheduler build it, 12 XNOR2 and four AND4, the last of which takes
+  // the held sample. Every gate that joins the pending flag and the held
+  // sample takes sample_at_offset instead, which also serves the flag's own
+  // update however synthesis folded it.
+  assign offset_match = sample_count ~^ cp_offset;
+
+  assign offset_group[0] = &offset_match[3:0];
+  assign offset_group[1] = &offset_match[7:4];
+  assign offset_group[2] = &offset_match[11:8];
+
+  assign sample_at_offset = &{offset_group, sample_held};
+  assign commit_beat      = commit_pending & sample_at_offset;
 
   always_ff @(posedge clk) begin
     if (rst_core) begin
diff -ruN a/tb/treherne_bf_tb.sv b/tb/treherne_bf_tb.sv
--- a/tb/treherne_bf_tb.sv
+++ b/tb/treherne_bf_tb.sv
@@ -41,7 +41,8 @@
   typedef enum int {DATA_RANDOM, DATA_MODERATE, DATA_CONSTANT, DATA_EXTREME, DATA_ZERO} data_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;
   typedef enum int {TEST_NONE, TEST_WORKLOAD, TEST_IDLE_RUNS, TEST_DELAYS, TEST_SCHEDULE, TEST_STATUS,
-                    TEST_SATURATION, TEST_CORE_RESET, TEST_TREF_RESET, TEST_BOTH_RESETS, TEST_RANDOM} test_t;
+                    TEST_SATURATION, TEST_CORE_RESET, TEST_TREF_RESET, TEST_BOTH_RESETS, TEST_RANDOM,
+                    TEST_COMMIT_RULE} test_t;
 
   typedef enum int {ENTRY_NONE, ENTRY_GIVEN, ENTRY_REALISTIC, ENTRY_UNITY, ENTRY_EXTREME} entry_kind_t;
 
@@ -108,7 +109,9 @@
     .scan_out     (scan_out)
   );
 
-  treherne_bf_model model (
+  treherne_bf_model #(
+    .B_COMMIT_RULE (1'b1)
+  ) model (
     .clk          (clk),
     .rst_n        (rst_n),
     .tref_clk     (tref_clk),
@@ -286,6 +289,7 @@
   int           ready_percent;
   int           ready_high_cycle;
   logic [7:0]   directed_tag;
+  logic [15:0]  offset_mask;
 
   // --------------------------------------------------------------------------
   // Monitor state
@@ -308,6 +312,8 @@
   int           samples_counted;
   int           saturated_high;
   int           saturated_low;
+  logic         watch_levels;
+  int           watched_levels [$];
 
   // --------------------------------------------------------------------------
   // Beat generation
@@ -526,6 +532,11 @@
       first_output = cycle_now;
   endfunction
 
+  // In-phase level of every sample that subarray 0 sends while watched
+  always @(negedge clk)
+    if (watch_levels && dut_out_valid[0] === 1'b1)
+      watched_levels.push_back(int'($signed(dut_out_data[13:0])));
+
   // --------------------------------------------------------------------------
   // Stimulus and monitor engine
   // --------------------------------------------------------------------------
@@ -735,7 +746,7 @@
                              $urandom_range(255));
       1: return packet(OP_SCHEDULE, background_tag(), 8'($urandom()), index, 16'h0);
       2: return packet(OP_READ_REG, background_tag(), 8'h0, 8'($urandom_range(5)), 16'h0);
-      3: return packet(OP_WRITE_REG, background_tag(), 8'h0, REG_CP_OFFSET, value);
+      3: return packet(OP_WRITE_REG, background_tag(), 8'h0, REG_CP_OFFSET, value & offset_mask);
       4: return packet(4'($urandom_range(15, 5)), background_tag(), 8'($urandom()), 8'($urandom()), value);
       default: return packet($urandom_range(1) ? OP_READ_REG : OP_WRITE_REG, background_tag(), 8'h0,
                              8'($urandom()), value);
@@ -1400,7 +1411,9 @@
     check_register(REG_ERROR_FLAGS, FLAG_RESPONSE_DROPPED | FLAG_BAD_OPCODE, "ERROR_FLAGS kept by a dropped read");
     check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS cleared after the drops");
 
-    // commit pending and overrun, no samples
+    // commit pending and overrun, no samples. The B stepping commits only at
+    // the offset, so it goes back to 0 first.
+    register_access(OP_WRITE_REG, REG_CP_OFFSET, 16'h0000, RESULT_DONE, 16'h0, "WRITE_REG CP_OFFSET 0");
     traffic = QUIET;
     strobe_now();
     wait_pending();
@@ -1638,6 +1651,8 @@
 
     offsets = '{-22, -20, -18, -16, -14, -12, -10, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 10, 12};
 
+    // Commits are counted below, so random writes leave the offset at 0
+    offset_mask = 16'h0000;
     write_pool(3);
     commit_entry(8'hFF, 8'd1);
     commits = 1;
@@ -1890,6 +1905,235 @@
     check_empty("random");
   endtask
 
+
+  // ==========================================================================
+  // Commit at the CP offset
+  // ==========================================================================
+  localparam int COMMIT_GAINS [5] = '{0, 64, 128, 192, 256};
+
+  task automatic expect_commits(input int count, input logic [15:0] status, input string label);
+    check_register(REG_COMMIT_COUNT, 16'(count), {label, ": COMMIT_COUNT"});
+    check_register(REG_COMMIT_STATUS, status, {label, ": COMMIT_STATUS"});
+  endtask
+
+  // Samples before the switch carry the old gain's level and the rest the new
+  // one, within the all-pass's rounding of 1.
+  task automatic check_switch(input int old_gain, input int new_gain, input int switch_at, input int total,
+                              input string label);
+    int expected;
+    if (watched_levels.size() != total)
+      fail($sformatf("%s: %0d samples watched, %0d sent", label, watched_levels.size(), total));
+    foreach (watched_levels[n]) begin
+      expected = (n < switch_at) ? level(old_gain, 1000) : level(new_gain, 1000);
+      if (watched_levels[n] - expected > 1 || expected - watched_levels[n] > 1) begin
+        fail($sformatf("%s: sample %0d after the strobe has level %0d, expected %0d (switch at sample %0d)",
+                       label, n, watched_levels[n], expected, switch_at));
+        break;
+      end
+    end
+    watched_levels.delete();
+  endtask
+
+  task automatic set_offset(input int offset);
+    register_access(OP_WRITE_REG, REG_CP_OFFSET, 16'(offset), RESULT_DONE, 16'h0,
+                    $sformatf("WRITE_REG CP_OFFSET %0d", offset));
+  endtask
+
+  // Strobe with no sample in flight, then count samples from the strobe on
+  task automatic strobe_and_watch();
+    drain();
+    wait_cycles(LATENCY + 4);
+    strobe_now();
+    wait_pending();
+    watched_levels.delete();
+    watch_levels = 1'b1;
+  endtask
+
+  task automatic stream_watched(input int count);
+    script_samples(count);
+    drain();
+    wait_cycles(LATENCY + 4);
+  endtask
+
+  task automatic test_commit_rule();
+    int          commits;
+    int          committed;
+    int          target;
+    int          first;
+    longint      j;
+    int          event_edge;
+
+    constant_beams = '0;
+    for (int beam = 0; beam < SUBARRAYS; beam++) begin
+      constant_beams[24*beam +: 12]      = beam_value(1000);
+      constant_beams[24*beam + 12 +: 12] = beam_value(-500);
+    end
+    data_mode = DATA_CONSTANT;
+    for (int index = 1; index <= 4; index++)
+      write_unity(8'hFF, 8'(index), COMMIT_GAINS[index], 0, 0);
+    commits = 0;
+
+    // no strobe after reset: the counter passes offsets 0 and 20, nothing commits
+    script_samples(50);
+    drain();
+    expect_commits(0, 16'h0000, "no strobe, offset 0");
+    set_offset(20);
+    script_samples(40);
+    drain();
+    check_register(REG_SAMPLE_COUNT, 16'd90, "SAMPLE_COUNT with no strobe");
+    expect_commits(0, 16'h0000, "no strobe, offset 20");
+
+    // offset 0 commits the first sample after the strobe
+    set_offset(0);
+    schedule(8'hFF, 8'd1);
+    strobe_and_watch();
+    stream_watched(8);
+    check_switch(0, COMMIT_GAINS[1], 0, 8, "offset 0");
+    commits++;
+    expect_commits(commits, 16'h5000, "offset 0");
+
+    // offset 576, pending on the way
+    set_offset(576);
+    schedule(8'hFF, 8'd2);
+    strobe_and_watch();
+    stream_watched(575);
+    expect_commits(commits, 16'h7000, "offset 576, sample 575 sent");
+    stream_watched(6);
+    check_switch(COMMIT_GAINS[1], COMMIT_GAINS[2], 576, 581, "offset 576");
+    commits++;
+    expect_commits(commits, 16'h5240, "offset 576");
+
+    // a strobe while the commit is pending restarts the count
+    schedule(8'hFF, 8'd3);
+    strobe_and_watch();
+    stream_watched(300);
+    strobe_now();
+    wait_cycles(30);
+    check_register(REG_ERROR_FLAGS, FLAG_COMMIT_OVERRUN, "strobe while pending: ERROR_FLAGS");
+    check_register(REG_SAMPLE_COUNT, 16'd0, "strobe while pending: SAMPLE_COUNT");
+    stream_watched(590);
+    check_switch(COMMIT_GAINS[2], COMMIT_GAINS[3], 300 + 576, 890, "strobe while pending");
+    commits++;
+    expect_commits(commits, 16'h5240, "strobe while pending");
+
+    // an offset that no slot reaches: two overruns, then a long slot
+    set_offset(3000);
+    schedule(8'hFF, 8'd4);
+    strobe_and_watch();
+    for (int slot = 0; slot < 2; slot++) begin
+      stream_watched(1000);
+      strobe_now();
+      wait_cycles(30);
+    end
+    check_register(REG_ERROR_FLAGS, FLAG_COMMIT_OVERRUN, "offset not reached: ERROR_FLAGS");
+    expect_commits(commits, 16'h7240, "offset not reached");
+    stream_watched(3010);
+    check_switch(COMMIT_GAINS[3], COMMIT_GAINS[4], 2000 + 3000, 5010, "offset reached in the third slot");
+    commits++;
+    expect_commits(commits, 16'h5BB8, "offset 3000");
+
+    // offset 4095, reached once by a counter that then stays saturated
+    set_offset(4095);
+    schedule(8'hFF, 8'd1);
+    strobe_and_watch();
+    stream_watched(4300);
+    check_switch(COMMIT_GAINS[4], COMMIT_GAINS[1], 4095, 4300, "offset 4095");
+    commits++;
+    expect_commits(commits, 16'h5FFF, "offset 4095");
+    schedule(8'hFF, 8'd2);
+    drain();
+    stream_watched(200);
+    check_switch(COMMIT_GAINS[1], COMMIT_GAINS[1], 0, 200, "saturated counter after the commit");
+    expect_commits(commits, 16'h5FFF, "saturated counter after the commit");
+
+    // offset moved below the count while pending: the saturated counter never
+    // meets it, and a write of 4095 commits the next sample
+    set_offset(100);
+    strobe_and_watch();
+    stream_watched(50);
+    set_offset(20);
+    stream_watched(4150);
+    check_register(REG_SAMPLE_COUNT, 16'd4095, "offset below the count: SAMPLE_COUNT");
+    expect_commits(commits, 16'h7FFF, "offset below the count");
+    set_offset(4095);
+    stream_watched(10);
+    check_switch(COMMIT_GAINS[1], COMMIT_GAINS[2], 4200, 4210, "offset raised to a saturated count");
+    commits++;
+    expect_commits(commits, 16'h5FFF, "offset raised to a saturated count");
+
+    // SCHEDULE k beats before the commit beat at offset 40, samples between.
+    // It counts from three beats on, else the entry staged before it commits.
+    set_offset(40);
+    committed = 2;
+    for (int k = 1; k <= 4; k++) begin
+      schedule(8'hFF, 8'(k));
+      strobe_and_watch();
+      script_samples(41 - k);
+      script_packet(packet(OP_SCHEDULE, background_tag(), 8'hFF, 8'(k % 4 + 1), 16'h0));
+      stream_watched(k + 27);
+      commits++;
+      target = (k >= 3) ? k % 4 + 1 : k;
+      check_switch(COMMIT_GAINS[committed], COMMIT_GAINS[target], 40, 68,
+                   $sformatf("SCHEDULE %0d beats before the commit beat", k));
+      committed = target;
+    end
+    watch_levels = 1'b0;
+    expect_commits(commits, 16'h5028, "SCHEDULEs near the commit beat");
+
+    // strobe event in the ingress cycle of the beat at the offset
+    check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS before the late strobe");
+    strobe_and_watch();
+    watch_levels = 1'b0;
+    j = tref_edges + 9;
+    event_edge = int'(clk_edge_after(tref_rise_ps(j))) + 3;
+    first = event_edge - 1 - 40;
+    if (first <= now_cycle() + 1)
+      fail("testbench: late strobe scheduled too close");
+    for (int n = 0; n <= 40; n++)
+      script_at(sample_beat(DATA_CONSTANT), first + n);
+    fork
+      strobe_at(j);
+    join_none
+    drain();
+    wait_cycles(10);
+    commits++;
+    check_register(REG_ERROR_FLAGS, FLAG_COMMIT_OVERRUN, "strobe at the commit beat: ERROR_FLAGS");
+    expect_commits(commits, 16'h7028, "strobe at the commit beat");
+    script_samples(45);
+    drain();
+    commits++;
+    expect_commits(commits, 16'h5028, "commit for the late strobe");
+
+    // A WRITE_REG of CP_OFFSET loads two cycles after its beat, so the sample
+    // right behind it meets the old offset and the next one the new offset.
+    set_offset(10);
+    schedule(8'hFF, 8'd3);
+    strobe_and_watch();
+    script_samples(10);
+    script_packet(packet(OP_WRITE_REG, new_directed_tag(), 8'h0, REG_CP_OFFSET, 16'd50));
+    stream_watched(5);
+    check_switch(COMMIT_GAINS[1], COMMIT_GAINS[3], 10, 15, "sample one beat after a CP_OFFSET write");
+    commits++;
+    expect_commits(commits, 16'h500A, "sample one beat after a CP_OFFSET write");
+    schedule(8'hFF, 8'd4);
+    strobe_and_watch();
+    script_samples(50);
+    script_packet(packet(OP_WRITE_REG, new_directed_tag(), 8'h0, REG_CP_OFFSET, 16'd49));
+    script_idles(1);
+    stream_watched(10);
+    expect_commits(commits, 16'h700A, "sample two beats after a CP_OFFSET write");
+    strobe_now();
+    wait_cycles(30);
+    stream_watched(60);
+    check_switch(COMMIT_GAINS[3], COMMIT_GAINS[4], 60 + 49, 120, "offset written below the count");
+    commits++;
+    expect_commits(commits, 16'h5031, "offset written below the count");
+    check_register(REG_ERROR_FLAGS, FLAG_COMMIT_OVERRUN, "offset written below the count: ERROR_FLAGS");
+    watch_levels = 1'b0;
+    quiet();
+    check_empty("commit rule");
+  endtask
+
   // ==========================================================================
   // Run control
   // ==========================================================================
@@ -1910,6 +2154,7 @@
     idle_noise       = 1'b0;
     reserved_noise   = 1'b0;
     directed_tag     = 8'hF0;
+    offset_mask      = 16'hFFFF;
     compare_on       = 1'b0;
     reset_previous   = 1'b0;
     expect_zero      = '0;
@@ -1924,6 +2169,7 @@
     samples_counted  = 0;
     saturated_high   = 0;
     saturated_low    = 0;
+    watch_levels     = 1'b0;
     errors           = 0;
     edges            = 0;
     tref_edges       = 0;
@@ -1947,6 +2193,7 @@
       "random":      max_cycles = 16000;
       "status":      max_cycles = 9000;
       "both_resets": max_cycles = 16000;
+      "commit_rule": max_cycles = 30000;
       default:       max_cycles = 8000;
     endcase
 
@@ -1964,6 +2211,7 @@
       "tref_reset":  selected = TEST_TREF_RESET;
       "both_resets": selected = TEST_BOTH_RESETS;
       "random":      selected = TEST_RANDOM;
+      "commit_rule": selected = TEST_COMMIT_RULE;
       default: begin
         fail($sformatf("no test named %s", test_name));
         conclude();
@@ -2034,4 +2282,10 @@
     conclude();
   end
 
+  initial begin
+    wait (selected == TEST_COMMIT_RULE);
+    test_commit_rule();
+    conclude();
+  end
+
 endmodule
