// ----------------------------------------------------------------------------
// four_state_tb.sv : four-state simulation after reset
// ----------------------------------------------------------------------------
// The sample data is piecewise constant, four patterns with each bit 1 in
// two of them, because Icarus resolves the packed nets of the carry-save
// trees and prefix adders slowly (random data took 22 minutes). Whether an
// unknown reaches an output depends on which registers load and which words
// are read, not on the data, and no bit masks an unknown throughout.
`timescale 1ps / 1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks and minimum reset lengths
  // --------------------------------------------------------------------------
  localparam int CLK_HALF_PS    = 471;     // 942 ps, close to 941 ps
  localparam int TREF_HALF_PS   = 4069;    // 8.138 ns
  localparam int RESET_PERIODS  = 4;
  localparam int TREF_RESET_PERIODS = 4;
  localparam int MAX_ERRORS_SHOWN   = 10;

  localparam logic [3:0] OP_WRITE_ENTRY = 4'd1;
  localparam logic [3:0] OP_SCHEDULE    = 4'd2;
  localparam logic [3:0] OP_WRITE_REG   = 4'd3;
  localparam logic [3:0] OP_READ_REG    = 4'd4;

  localparam logic [7:0] REG_CP_OFFSET     = 8'h00;
  localparam logic [7:0] REG_SAMPLE_COUNT  = 8'h01;
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR_FLAGS   = 8'h03;
  localparam logic [7:0] REG_DROP_COUNT    = 8'h04;
  localparam logic [7:0] REG_COMMIT_COUNT  = 8'h05;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         tref_clk;
  logic         tref_rst_n;
  logic         tref_strobe;
  logic         in_valid;
  logic [191:0] in_data;
  logic         status_ready;
  logic         scan_en;
  logic [4:0]   scan_in;
  wire          status_valid;
  wire  [31:0]  status_data;
  wire  [7:0]   out_valid;
  wire  [223:0] out_data;
  wire  [4:0]   scan_out;

  treherne_bf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tref_clk     (tref_clk),
    .tref_rst_n   (tref_rst_n),
    .tref_strobe  (tref_strobe),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_ready (status_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks. Edge k of clk is at CLK_HALF_PS + (k - 1) * period; the falling
  // edge before it lies in cycle k, and inputs are driven there.
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  // +tref_delay_ps=N starts tref_clk N ps late
  initial begin
    int tref_delay_ps;
    tref_clk = 1'b0;
    if (!$value$plusargs("tref_delay_ps=%d", tref_delay_ps))
      tref_delay_ps = 0;
    #(tref_delay_ps);
    forever #(TREF_HALF_PS) tref_clk = ~tref_clk;
  end

  int cycle = 1;                          // number of the cycle now running
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Failure record
  // --------------------------------------------------------------------------
  int    errors = 0;
  string first_reason = "";

  function automatic void fail(input string reason);
    if (errors == 0) first_reason = reason;
    if (errors < MAX_ERRORS_SHOWN) $display("ERROR cycle %0d (%0t): %s", cycle, $time, reason);
    errors++;
  endfunction

  function automatic logic unknown(input logic [255:0] value, input int width);
    logic bits;
    bits = 1'b0;
    for (int i = 0; i < width; i++) bits = bits | (value[i] !== 1'b0 && value[i] !== 1'b1);
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Output checker, in the middle of every cycle from cycle a + 4
  // --------------------------------------------------------------------------
  logic check_on = 1'b0;
  int   checked_cycles = 0;
  int   valid_beats [8];

  always @(negedge clk) begin
    if (check_on) begin
      checked_cycles++;
      if (unknown(out_valid, 8))
        fail($sformatf("control output out_valid = %b is unknown", out_valid));
      if (unknown(status_valid, 1))
        fail($sformatf("control output status_valid = %b is unknown", status_valid));
      if (unknown(scan_out, 5))
        fail($sformatf("control output scan_out = %b is unknown", scan_out));
      for (int s = 0; s < 8; s++) begin
        if (out_valid[s] === 1'b1) begin
          valid_beats[s]++;
          if (unknown(out_data[28*s +: 28], 28))
            fail($sformatf("out_data of subarray %0d = %h is unknown while out_valid[%0d] is high",
                           s, out_data[28*s +: 28], s));
        end else if (unknown(out_data[28*s +: 28], 28)) begin
          fail($sformatf("out_data of subarray %0d = %h is unknown with out_valid[%0d] = %b (last sample or zero expected)",
                         s, out_data[28*s +: 28], s, out_valid[s]));
        end
      end
      if (status_valid === 1'b1) begin
        if (unknown(status_data, 32))
          fail($sformatf("status_data = %h is unknown while status_valid is high", status_data));
      end else if (status_data !== 32'h0) begin
        fail($sformatf("status_data = %h is not zero with status_valid = %b (zero expected)",
                       status_data, status_valid));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses: expected in packet order, taken when valid and ready meet
  // --------------------------------------------------------------------------
  localparam int RESPONSES = 256;
  logic [7:0]  expect_tag    [RESPONSES];
  logic [3:0]  expect_opcode [RESPONSES];
  logic [3:0]  expect_result [RESPONSES];
  logic        expect_data_known [RESPONSES];  // data value is predicted
  logic [15:0] expect_data   [RESPONSES];
  int          expect_count  = 0;
  int          response_count = 0;
  logic [7:0]  next_tag      = 8'h01;

  function automatic void expect_response(input logic [7:0] tag, input logic [3:0] opcode,
                                          input logic [3:0] result, input logic data_known,
                                          input logic [15:0] data);
    if (expect_count >= RESPONSES) begin
      fail("bench: too many packets");
      return;
    end
    expect_tag[expect_count]        = tag;
    expect_opcode[expect_count]     = opcode;
    expect_result[expect_count]     = result;
    expect_data_known[expect_count] = data_known;
    expect_data[expect_count]       = data;
    expect_count++;
  endfunction

  string expected_data_text;

  // A transfer happens at the rising edge where both are high. Both are
  // stable at the edge, since the bench drives status_ready at falling edges.
  always @(posedge clk) begin
    if (check_on && status_valid === 1'b1 && status_ready === 1'b1) begin
      if (response_count >= expect_count) begin
        fail($sformatf("response %h without a packet", status_data));
      end else begin
        if (status_data[7:0] !== expect_tag[response_count]
            || status_data[11:8] !== expect_opcode[response_count]
            || status_data[15:12] !== expect_result[response_count]
            || (expect_data_known[response_count] && status_data[31:16] !== expect_data[response_count])) begin
          if (expect_data_known[response_count])
            expected_data_text = $sformatf("%h", expect_data[response_count]);
          else
            expected_data_text = "(any known)";
          fail($sformatf("response %0d is %h, expected tag %h opcode %0d result %0d data %s",
                         response_count, status_data, expect_tag[response_count],
                         expect_opcode[response_count], expect_result[response_count],
                         expected_data_text));
        end
        response_count++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leading zeros: valid samples of each subarray before its first nonzero
  // one. The delay-255 commit at sample 0 gives exactly 255 (interface 7.3).
  // --------------------------------------------------------------------------
  int  leading_zeros [8];
  bit  seen_nonzero  [8];

  always @(negedge clk) begin
    if (check_on) begin
      for (int s = 0; s < 8; s++) begin
        if (out_valid[s] === 1'b1 && !seen_nonzero[s]) begin
          if (out_data[28*s +: 28] === 28'h0) leading_zeros[s]++;
          else seen_nonzero[s] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int          sample_beats = 0;

  task automatic drive(input logic valid, input logic [191:0] data);
    @(negedge clk);
    in_valid = valid;
    in_data  = data;
  endtask

  task automatic idle(input int beats);
    for (int i = 0; i < beats; i++) drive(1'b0, '0);
  endtask

  // Pattern p of the sample data: two fixed patterns and their complements
  function automatic logic [191:0] sample_pattern(input int p);
    logic [191:0] beams;
    for (int part = 0; part < 16; part++) begin
      beams[12*part +: 12] = (p % 2 == 0) ? 12'h5C3 + 12'(part * 211) : 12'hA69 - 12'(part * 173);
    end
    return (p >= 2) ? ~beams : beams;
  endfunction

  function automatic logic [191:0] packet_bits(input logic [3:0] opcode, input logic [7:0] tag,
                                               input logic [7:0] mask, input logic [7:0] index,
                                               input logic [15:0] value, input logic [127:0] entry);
    logic [191:0] bits;
    bits          = '0;
    bits[3:0]     = opcode;
    bits[11:4]    = tag;
    bits[19:12]   = mask;
    bits[27:20]   = index;
    bits[47:32]   = value;
    bits[191:64]  = entry;
    return bits;
  endfunction

  // Four weights on four beams, integer delay d and a Thiran pair for a
  // fractional delay of 0.6 samples: a = 8192 * 0.4 / 1.6 = 2048, a2 = 512.
  function automatic logic [127:0] entry_with_delay(input int delay);
    logic [127:0] entry;
    int weight_i [4];
    int weight_q [4];
    int beam [4];
    weight_i = '{200, -150, 90, -60};
    weight_q = '{-40, 120, 75, 30};
    beam     = '{0, 3, 5, 6};
    entry = '0;
    for (int k = 0; k < 4; k++) begin
      entry[20*k +: 10]    = weight_i[k][9:0];
      entry[20*k+10 +: 10] = weight_q[k][9:0];
      entry[80+3*k +: 3]   = beam[k][2:0];
    end
    entry[99:92]   = delay[7:0];
    entry[113:100] = 14'd2048;
    entry[127:114] = 14'd512;
    return entry;
  endfunction

  task automatic send_packet(input logic [3:0] opcode, input logic [7:0] mask, input logic [7:0] index,
                             input logic [15:0] value, input logic [127:0] entry,
                             input logic [3:0] result, input logic data_known, input logic [15:0] data);
    drive(1'b0, packet_bits(opcode, next_tag, mask, index, value, entry));
    expect_response(next_tag, opcode, result, data_known, data);
    next_tag = next_tag + 8'd1;
  endtask

  task automatic read_reg(input logic [7:0] address, input logic data_known, input logic [15:0] data);
    send_packet(OP_READ_REG, 8'h00, address, 16'h0, '0, 4'd0, data_known, data);
  endtask

  // Slot strobe: high for one tref_clk period, low for one, driven on the
  // falling edges of tref_clk. The bus stays idle meanwhile.
  task automatic slot_strobe();
    drive(1'b0, '0);
    @(negedge tref_clk);
    tref_strobe = 1'b1;
    @(negedge tref_clk);
    tref_strobe = 1'b0;
    @(negedge tref_clk);
    idle(2);
  endtask

  // Sample beats with every twelfth beat idle; the idle beats carry a
  // register read now and then. The data moves to the next pattern every
  // 96 beats.
  task automatic stream(input int beats);
    for (int i = 0; i < beats; i++) begin
      if (i % 12 == 11) begin
        if (i % 48 == 47) read_reg(REG_SAMPLE_COUNT, 1'b0, 16'h0);
        else idle(1);
      end else begin
        drive(1'b1, sample_pattern((sample_beats / 96) % 4));
        sample_beats++;
      end
    end
    idle(1);
  endtask

  // Entry written and scheduled in every subarray, then committed by the
  // first sample beat after a slot strobe.
  task automatic commit_entry(input logic [7:0] index, input int delay);
    send_packet(OP_WRITE_ENTRY, 8'hFF, index, 16'h0, entry_with_delay(delay), 4'd0, 1'b1, 16'h0);
    idle(1);
    send_packet(OP_SCHEDULE, 8'hFF, index, 16'h0, '0, 4'd0, 1'b1, 16'h0);
    idle(4);
    slot_strobe();
  endtask

  // +strobe_high holds the strobe high from power-up through both resets
  logic strobe_high;

  initial begin
    // ---- Resets, inputs unknown until the block takes beats -----------------
    strobe_high  = $test$plusargs("strobe_high");
    rst_n        = 1'b0;
    tref_rst_n   = 1'b0;
    tref_strobe  = strobe_high;
    scan_en      = 1'b0;
    scan_in      = '0;
    in_valid     = 1'bx;
    in_data      = 'x;
    status_ready = 1'bx;
    for (int s = 0; s < 8; s++) begin
      valid_beats[s]   = 0;
      leading_zeros[s] = 0;
      seen_nonzero[s]  = 1'b0;
    end

    fork
      begin
        // tref_rst_n low for 4 tref_clk periods from time 0
        repeat (TREF_RESET_PERIODS) @(negedge tref_clk);
        tref_rst_n = 1'b1;
      end
      begin
        // rst_n sampled low at edges 1 to 4 (a = 1), high from edge 5 (r).
        // Checks start with cycle a + 4 = 5, checked at its falling edge.
        repeat (RESET_PERIODS) @(posedge clk);
        check_on = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        // First beat taken is the one on the pins in cycle r + 3 = 8
        repeat (3) @(posedge clk);
        @(negedge clk);
        in_valid     = 1'b0;
        in_data      = '0;
        status_ready = 1'b1;
      end
    join
    $display("resets released: rst_n in cycle %0d, tref_rst_n at %0t, strobe %s",
             RESET_PERIODS + 1, $time, strobe_high ? "high" : "low");

    // Let the timing reference reset synchronizer and the arming flag settle
    repeat (4) @(negedge tref_clk);
    tref_strobe = 1'b0;
    repeat (2) @(negedge tref_clk);
    idle(4);

    // ---- Registers right after reset -----------------------------------------
    read_reg(REG_CP_OFFSET,     1'b1, 16'h0000);
    read_reg(REG_SAMPLE_COUNT,  1'b1, 16'h0000);
    read_reg(REG_COMMIT_STATUS, 1'b1, 16'h0000);
    read_reg(REG_ERROR_FLAGS,   1'b1, 16'h0000);
    read_reg(REG_DROP_COUNT,    1'b1, 16'h0000);
    read_reg(REG_COMMIT_COUNT,  1'b1, 16'h0000);
    idle(8);

    // ---- Delay 255, committed by sample 0 ------------------------------------
    commit_entry(8'h20, 255);
    stream(420);
    idle(30);
    read_reg(REG_COMMIT_COUNT,  1'b1, 16'h0001);
    read_reg(REG_COMMIT_STATUS, 1'b1, 16'h5000);   // seen, index 0 <= CP_OFFSET 0
    idle(8);
    for (int s = 0; s < 8; s++) begin
      if (!seen_nonzero[s] || leading_zeros[s] != 255)
        fail($sformatf("scenario: subarray %0d sent %0d zero samples before its first nonzero one%s, expected 255 at delay 255",
                       s, leading_zeros[s], seen_nonzero[s] ? "" : " (none nonzero)"));
    end
    $display("delay 255: %0d zero samples before the first nonzero one on subarray 0", leading_zeros[0]);

    // ---- Delay 0 (a decrease from 255) ---------------------------------------
    // Responses pile up in the FIFO while status_ready is low, then drain.
    @(negedge clk);
    status_ready = 1'b0;
    read_reg(REG_CP_OFFSET,     1'b1, 16'h0000);
    read_reg(REG_SAMPLE_COUNT,  1'b0, 16'h0000);
    read_reg(REG_COMMIT_STATUS, 1'b1, 16'h5000);
    read_reg(REG_ERROR_FLAGS,   1'b1, 16'h0000);
    read_reg(REG_DROP_COUNT,    1'b1, 16'h0000);
    read_reg(REG_COMMIT_COUNT,  1'b1, 16'h0001);
    commit_entry(8'h10, 0);
    status_ready = 1'b1;
    stream(200);
    idle(30);
    read_reg(REG_COMMIT_COUNT, 1'b1, 16'h0002);
    read_reg(REG_ERROR_FLAGS,  1'b1, 16'h0000);
    read_reg(REG_DROP_COUNT,   1'b1, 16'h0000);
    idle(40);

    // ---- Conclusion ----------------------------------------------------------
    if (response_count != expect_count)
      fail($sformatf("scenario: %0d responses for %0d packets", response_count, expect_count));
    for (int s = 0; s < 8; s++)
      if (valid_beats[s] != sample_beats)
        fail($sformatf("scenario: subarray %0d sent %0d samples for %0d sample beats",
                       s, valid_beats[s], sample_beats));
    $display("checked %0d cycles, %0d sample beats, %0d packets, %0d responses",
             checked_cycles, sample_beats, expect_count, response_count);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FOUR-STATE FAIL: %s", first_reason);
    end
    $finish(0);
  end

  // The SRAM models must start at X, as the check assumes
  initial begin
    #1;
    if (!unknown(dut.u_subarray_0.u_delay_line.u_ram.u_ram.memory[0], 64)
        || !unknown(dut.u_subarray_7.u_delay_line.u_ram.u_ram.memory[127], 64)
        || !unknown(dut.u_subarray_0.u_codebook.u_ram.u_ram.memory[0], 128)
        || !unknown(dut.u_subarray_7.u_codebook.u_ram.u_ram.memory[255], 128))
      fail("bench: an SRAM model does not start with X contents");
  end

  // Watchdog: the scenario takes about 1.3 us of simulated time
  initial begin
    #(50_000_000);
    $display("FOUR-STATE FAIL: watchdog, the scenario did not finish");
    $finish(0);
  end

endmodule
