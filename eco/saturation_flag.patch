# ============================================================================
# saturation_flag.patch : B stepping, sticky saturation flag per subarray
# ============================================================================
diff -ruN a/rtl/bf_status.sv b/rtl/bf_status.sv
--- a/rtl/bf_status.sv
+++ b/rtl/bf_status.sv
@@ -17,7 +17,8 @@
   input  logic [11:0] sample_count,
   input  logic [14:0] commit_status,
   input  logic [15:0] commit_count,
-  input  logic [7:0]  subarray_flags,
+  input  logic [7:0]  saturation_pulse,
+  input  logic        subarray_reset,
   input  logic        overrun_event,
   output logic        offset_write,
   output logic        response_write,
@@ -36,6 +37,8 @@
   logic [3:0]  error_events;
   logic        error_clear;
   logic [3:0]  error_flags;
+  logic        keep;
+  logic [7:0]  subarray_flags;
   logic [15:0] error_word;
   logic [15:0] drop_count;
   logic        drop_clk;
@@ -65,6 +68,28 @@
     error_flags <= (error_flags & ~{4{error_clear}}) | error_events;
   end
 
+  // ---------------------------------------------------------------- subarray flags
+  // Each flag is a spare flop without reset that holds the flag inverted, so
+  // that its QN output is the flag. A pulse in the cycle of a clear wins.
+  // The partitions leave a core reset three cycles after the top, and a
+  // sample that the reset cuts off can pulse until then, so the flags stay
+  // cleared while the partitions' reset input is asserted.
+  assign keep = ~(error_clear | subarray_reset);
+
+  for (genvar s = 0; s < 8; s++) begin : g_flag
+    logic hold;
+    logic flag_next_n;
+
+    assign hold        = subarray_flags[s] & keep;
+    assign flag_next_n = ~(saturation_pulse[s] | hold);
+
+    bf_spare_flop u_flag (
+      .clk (clk),
+      .d   (flag_next_n),
+      .q_n (subarray_flags[s])
+    );
+  end
+
   assign error_word = {subarray_flags, 4'b0000, error_flags};
 
   // ---------------------------------------------------------------- drop count
diff -ruN a/rtl/bf_subarray.sv b/rtl/bf_subarray.sv
--- a/rtl/bf_subarray.sv
+++ b/rtl/bf_subarray.sv
@@ -39,10 +39,8 @@
   logic         valid_p10;
   logic [43:0]  y_p10;
 
-  // Kept without a load until the respin wires it to u_spare_out_0
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic saturation_event;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic            saturation_event_n;
 
   // ---- Input ---------------------------------------------------------------
   bf_subarray_input u_input (
@@ -142,10 +140,13 @@
   bf_spare_flop u_spare_in_2 (.clk (clk), .d (spare_in[2]), .q_n (spare_captured[2]));
   bf_spare_flop u_spare_in_3 (.clk (clk), .d (spare_in[3]), .q_n (spare_captured[3]));
 
-  // The output flops have D tied high and drive the ports from QN, so the
-  // ports read 0. The respin rewires the D input of u_spare_out_0 to
-  // saturation_event.
-  bf_spare_flop u_spare_out_0 (.clk (clk), .d (1'b1), .q_n (spare_out[0]));
+  // The unused output flops have D tied high and drive their ports from QN,
+  // so those ports read 0. In the B stepping u_spare_out_0 takes the
+  // saturation event through a spare inverter, so spare_out[0] is high for
+  // the one cycle in which the saturated sample's sa_valid is high.
+  assign saturation_event_n = ~saturation_event;
+
+  bf_spare_flop u_spare_out_0 (.clk (clk), .d (saturation_event_n), .q_n (spare_out[0]));
   bf_spare_flop u_spare_out_1 (.clk (clk), .d (1'b1), .q_n (spare_out[1]));
   bf_spare_flop u_spare_out_2 (.clk (clk), .d (1'b1), .q_n (spare_out[2]));
   bf_spare_flop u_spare_out_3 (.clk (clk), .d (1'b1), .q_n (spare_out[3]));
diff -ruN a/rtl/treherne_bf.sv b/rtl/treherne_bf.sv
--- a/rtl/treherne_bf.sv
+++ b/rtl/treherne_bf.sv
@@ -45,7 +45,7 @@
   logic [11:0]       sample_count;
   logic [14:0]       commit_status;
   logic [15:0]       commit_count;
-  logic [7:0]        subarray_flags;
+  logic [7:0]        saturation_pulse;
   logic              response_write;
   logic [31:0]       response_word;
   logic              fifo_full;
@@ -133,7 +133,7 @@
 
   // ---------------------------------------------------------------- status
   for (genvar s = 0; s < 8; s++) begin : g_subarray_flag
-    assign subarray_flags[s] = spare_out[s][0];
+    assign saturation_pulse[s] = spare_out[s][0];
   end
 
   bf_status u_status (
@@ -152,7 +152,8 @@
     .sample_count         (sample_count),
     .commit_status        (commit_status),
     .commit_count         (commit_count),
-    .subarray_flags       (subarray_flags),
+    .saturation_pulse     (saturation_pulse),
+    .subarray_reset       (~subarray_rst_n),
     .overrun_event        (overrun_event),
     .offset_write         (offset_write),
     .response_write       (response_write),
diff -ruN a/scripts/four_state_tb.sv b/scripts/four_state_tb.sv
--- a/scripts/four_state_tb.sv
+++ b/scripts/four_state_tb.sv
@@ -147,6 +147,15 @@
   end
 
   // --------------------------------------------------------------------------
+  // Subarray flags, known from the first cycle after the core reset
+  // --------------------------------------------------------------------------
+  logic flags_check_on = 1'b0;
+
+  always @(negedge clk)
+    if (flags_check_on && unknown(dut.u_status.subarray_flags, 8))
+      fail($sformatf("subarray flags = %b are unknown", dut.u_status.subarray_flags));
+
+  // --------------------------------------------------------------------------
   // Responses: expected in packet order, taken when valid and ready meet
   // --------------------------------------------------------------------------
   localparam int RESPONSES = 256;
@@ -321,6 +330,20 @@
 
   // Entry written and scheduled in every subarray, then committed by the
   // first sample beat after a slot strobe.
+  // B stepping: every weight at 511 on beam 0 and a unity all-pass, so
+  // that full-scale I on beam 0 saturates every subarray on every sample
+  function automatic logic [127:0] clipping_entry();
+    logic [127:0] entry;
+    entry = '0;
+    for (int k = 0; k < 4; k++) begin
+      entry[20*k +: 10]    = 10'd511;
+      entry[20*k+10 +: 10] = 10'd511;
+    end
+    entry[113:100] = 14'd8191;
+    entry[127:114] = 14'd8190;
+    return entry;
+  endfunction
+
   task automatic commit_entry(input logic [7:0] index, input int delay);
     send_packet(OP_WRITE_ENTRY, 8'hFF, index, 16'h0, entry_with_delay(delay), 4'd0, 1'b1, 16'h0);
     idle(1);
@@ -365,9 +388,10 @@
         // First beat taken is the one on the pins in cycle r + 3 = 8
         repeat (3) @(posedge clk);
         @(negedge clk);
-        in_valid     = 1'b0;
-        in_data      = '0;
-        status_ready = 1'b1;
+        in_valid       = 1'b0;
+        in_data        = '0;
+        status_ready   = 1'b1;
+        flags_check_on = 1'b1;
       end
     join
     $display("resets released: rst_n in cycle %0d, tref_rst_n at %0t, strobe %s",
@@ -421,6 +445,27 @@
     read_reg(REG_DROP_COUNT,   1'b1, 16'h0000);
     idle(40);
 
+    // ---- Saturating traffic cut by a core reset of the minimum length -------
+    // The subarray flags must read 0 in the first beat taken. The samples
+    // that the reset cuts off never leave, so the count of sent samples is
+    // taken from subarray 0 afterwards.
+    send_packet(OP_WRITE_ENTRY, 8'hFF, 8'd9, 16'h0, clipping_entry(), 4'd0, 1'b1, 16'h0);
+    idle(1);
+    send_packet(OP_SCHEDULE, 8'hFF, 8'd9, 16'h0, '0, 4'd0, 1'b1, 16'h0);
+    idle(4);
+    slot_strobe();
+    idle(30);
+    for (int i = 0; i < 40; i++)
+      drive(1'b1, 192'h800_7FF);
+    rst_n = 1'b0;
+    repeat (3) drive(1'b1, 192'h800_7FF);
+    drive(1'b0, '0);
+    rst_n = 1'b1;
+    idle(2);
+    read_reg(REG_ERROR_FLAGS, 1'b1, 16'h0000);
+    idle(40);
+    sample_beats = valid_beats[0];
+
     // ---- Conclusion ----------------------------------------------------------
     if (response_count != expect_count)
       fail($sformatf("scenario: %0d responses for %0d packets", response_count, expect_count));
diff -ruN a/tb/treherne_bf_tb.sv b/tb/treherne_bf_tb.sv
--- a/tb/treherne_bf_tb.sv
+++ b/tb/treherne_bf_tb.sv
@@ -110,7 +110,8 @@
   );
 
   treherne_bf_model #(
-    .B_COMMIT_RULE (1'b1)
+    .B_COMMIT_RULE      (1'b1),
+    .B_SATURATION_FLAGS (1'b1)
   ) model (
     .clk          (clk),
     .rst_n        (rst_n),
@@ -1517,6 +1518,174 @@
     check_empty("saturation");
     if (saturated_high == 0 || saturated_low == 0)
       fail($sformatf("outputs reached 8191 %0d times and -8192 %0d times", saturated_high, saturated_low));
+    saturation_flags();
+    check_empty("saturation flags");
+  endtask
+
+
+  // ==========================================================================
+  // Subarray flags of the B stepping
+  // ==========================================================================
+
+  // Full-scale I on beam 0 with every weight at 511 saturates the I rail
+  // (m = 16348), and a unity all-pass passes it on the same sample.
+  function automatic logic [127:0] clipping_entry();
+    logic [127:0] entry;
+    entry = '0;
+    for (int k = 0; k < entry_weights; k++)
+      entry = with_weight(entry, k, 511, 511, 0);
+    return with_delay(entry, 0, 8191, 8190);
+  endfunction
+
+  function automatic logic [191:0] clipping_beams();
+    logic [191:0] beams;
+    beams = '0;
+    beams[11:0]  = 12'h7FF;
+    beams[23:12] = 12'h800;
+    return beams;
+  endfunction
+
+  // Commits the clipping entry in the subarrays of the mask and a zero entry
+  // in the rest, by zero samples
+  task automatic commit_clipping(input logic [7:0] mask);
+    write_given(mask, 8'd60, clipping_entry());
+    write_given(~mask, 8'd60, with_delay('0, 0, 8191, 8190));
+    schedule(8'hFF, 8'd60);
+    drain();
+    strobe_now();
+    wait_pending();
+    script_packet(raw_beat(1'b1, '0));
+    drain();
+  endtask
+
+  // One clipping sample, then two zero samples that clip nowhere
+  task automatic clip_once();
+    script_packet(raw_beat(1'b1, clipping_beams()));
+    script_packet(raw_beat(1'b1, '0));
+    script_packet(raw_beat(1'b1, '0));
+    drain();
+    wait_cycles(LATENCY + 4);
+  endtask
+
+  task automatic expect_flags(input logic [15:0] flags, input string label);
+    check_register(REG_ERROR_FLAGS, flags, label);
+  endtask
+
+  // One clipping sample on the pins in cycle sample_cycle and a READ_REG of
+  // ERROR_FLAGS in cycle read_cycle. Returns the read's data.
+  task automatic clip_and_read(input int sample_cycle, input int read_cycle, output logic [15:0] data);
+    logic [7:0]  tag;
+    logic [31:0] word;
+    logic        found;
+    tag = new_directed_tag();
+    script_at(raw_beat(1'b1, clipping_beams()), sample_cycle);
+    script_at(packet(OP_READ_REG, tag, 8'h0, REG_ERROR_FLAGS, 16'h0), read_cycle);
+    script_at(raw_beat(1'b1, '0), read_cycle + 1);
+    script_at(raw_beat(1'b1, '0), read_cycle + 2);
+    wait_response(tag, OP_READ_REG, 200, word, found);
+    if (!found)
+      fail("no response to the READ_REG of ERROR_FLAGS");
+    data = word[31:16];
+    wait_cycles(LATENCY + 4);
+  endtask
+
+  task automatic saturation_flags();
+    logic [15:0] data;
+    logic [7:0]  dropped_tag;
+    int          start;
+
+    // The wrapping entries above leave all-pass states that ring for
+    // thousands of samples, so a core reset clears them first.
+    quiet();
+    core_reset_cycles(now_cycle() + 1, now_cycle() + 5);
+    wait_cycles(6);
+    expect_flags(16'h0000, "ERROR_FLAGS after the core reset");
+
+    // flags of the clipping subarrays alone, cleared by a written read
+    commit_clipping(8'h5A);
+    expect_flags(16'h0000, "SUBARRAY flags after a commit by zero samples");
+    clip_once();
+    expect_flags(16'h5A00, "SUBARRAY flags after clipping in 1, 3, 4 and 6");
+    expect_flags(16'h0000, "SUBARRAY flags cleared by their read");
+    commit_clipping(8'hFF);
+
+    // The flag of a sample on the pins in cycle n is set at edge n + 16. A
+    // read two cycles earlier is answered before the set and clears at the
+    // same edge, so the flag stays.
+    for (int gap = 13; gap <= 16; gap++) begin
+      expect_flags(16'h0000, $sformatf("ERROR_FLAGS before the read %0d cycles after the sample", gap));
+      start = now_cycle() + 6;
+      clip_and_read(start, start + gap, data);
+      if (data !== ((gap >= 15) ? 16'hFF00 : 16'h0000))
+        fail($sformatf("READ_REG of ERROR_FLAGS %0d cycles after a clipping sample returned %h", gap, data));
+      expect_flags((gap >= 15) ? 16'h0000 : 16'hFF00,
+                   $sformatf("ERROR_FLAGS after the read %0d cycles after the sample", gap));
+    end
+
+    // A read dropped at a full FIFO with status_ready low clears nothing
+    clip_once();
+    responses.delete();
+    ready_mode = READY_LOW;
+    wait_cycles(2);
+    for (int n = 0; n < 16; n++)
+      script_packet(packet(OP_READ_REG, background_tag(), 8'h0, REG_SAMPLE_COUNT, 16'h0));
+    dropped_tag = new_directed_tag();
+    script_packet(packet(OP_READ_REG, dropped_tag, 8'h0, REG_ERROR_FLAGS, 16'h0));
+    drain();
+    wait_cycles(4);
+    ready_mode = READY_HIGH;
+    wait_cycles(40);
+    foreach (responses[n])
+      if (responses[n][7:0] == dropped_tag)
+        fail("the READ_REG of ERROR_FLAGS at a full FIFO was answered");
+    responses.delete();
+    expect_flags(16'hFF00 | FLAG_RESPONSE_DROPPED, "SUBARRAY flags kept by a dropped read");
+    expect_flags(16'h0000, "ERROR_FLAGS cleared after the dropped read");
+  endtask
+
+  // Core resets of 4, 5 and 6 periods in clipping traffic, each followed by
+  // a READ_REG of ERROR_FLAGS in the first beat taken
+  task automatic reset_after_saturation();
+    logic [7:0]  tag;
+    logic [31:0] word;
+    logic        found;
+    int          a;
+    int          r;
+
+    // alone, with the flags set and no sample in flight
+    commit_clipping(8'hFF);
+    clip_once();
+    a = now_cycle() + 2;
+    core_reset_cycles(a, a + 4);
+    wait_cycles(6);
+    expect_flags(16'h0000, "SUBARRAY flags after a core reset alone");
+
+    // in mid-traffic, every sample clipping, at and above the minimum length
+    for (int length = 4; length <= 6; length++)
+      for (int offset = 0; offset < 4; offset++) begin
+        commit_clipping(8'hFF);
+        traffic        = RATE;
+        rate_num       = 1;
+        rate_den       = 1;
+        rate_acc       = 0;
+        data_mode      = DATA_CONSTANT;
+        constant_beams = clipping_beams();
+        wait_cycles(30 + offset);
+        a = now_cycle() + 1;
+        r = a + length;
+        tag = new_directed_tag();
+        script_at(packet(OP_READ_REG, tag, 8'h0, REG_ERROR_FLAGS, 16'h0), r + 3);
+        core_reset_cycles(a, r);
+        traffic = QUIET;
+        wait_response(tag, OP_READ_REG, 60, word, found);
+        if (!found)
+          fail($sformatf("no response to the first beat after a %0d-period reset", length));
+        else if (word[31:16] !== 16'h0000)
+          fail($sformatf("ERROR_FLAGS read %h in the first beat after a %0d-period reset in clipping traffic",
+                         word[31:16], length));
+        drain();
+      end
+    expect_flags(16'h0000, "SUBARRAY flags after the resets");
   endtask
 
   // ==========================================================================
@@ -1633,6 +1802,9 @@
     ready_mode = READY_HIGH;
     quiet();
     check_empty("core reset");
+    reset_after_saturation();
+    quiet();
+    check_empty("core reset after saturation");
   endtask
 
   // ==========================================================================
@@ -2194,6 +2366,8 @@
       "status":      max_cycles = 9000;
       "both_resets": max_cycles = 16000;
       "commit_rule": max_cycles = 30000;
+      "saturation":  max_cycles = 12000;
+      "core_reset":  max_cycles = 12000;
       default:       max_cycles = 8000;
     endcase
 
