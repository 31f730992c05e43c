// ----------------------------------------------------------------------------
// mutant_proof_harness.sv : harnesses of the mutant proofs
// ----------------------------------------------------------------------------
// Each harness holds scan_en low and asserts the reset at the first rising
// clock edge. The proof script builds one harness around the original RTL
// and one around the mutated copy, and compares their outputs.

// ---- Fractional delay
module proof_allpass (
  input  logic        clk,
  input  logic        reset,
  input  logic        switch_due,
  input  logic [13:0] coef_a,
  input  logic [13:0] coef_a2,
  input  logic        valid_p6,
  input  logic [31:0] sample_p6,
  output logic        valid_p10,
  output logic [43:0] y_p10
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  bf_allpass u_unit (
    .clk        (clk),
    .reset      (reset | ~started),
    .scan_en    (1'b0),
    .switch_due (switch_due),
    .coef_a     (coef_a),
    .coef_a2    (coef_a2),
    .valid_p6   (valid_p6),
    .sample_p6  (sample_p6),
    .valid_p10  (valid_p10),
    .y_p10      (y_p10)
  );

endmodule

// ---- Integer delay
module proof_delay_line #(
  parameter bit IDLE_DIFFERS = 1'b0,
  parameter bit MASK_IDLE    = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid_p4,
  input  logic        commit_p4,
  input  logic [31:0] sample_p4,
  input  logic [31:0] idle_sample,
  input  logic [7:0]  commit_delay,
  output logic        switch_due,
  output logic        valid_p6,
  output logic [31:0] sample_p6
);

  logic        started = 1'b0;
  logic [31:0] sample;
  logic [31:0] delayed;

  // With IDLE_DIFFERS set, the sample input is replaced in idle cycles. With
  // MASK_IDLE set, the output sample is compared only where it is valid.
  assign sample    = (IDLE_DIFFERS && !valid_p4) ? idle_sample : sample_p4;
  assign sample_p6 = (MASK_IDLE && !valid_p6) ? '0 : delayed;

  always_ff @(posedge clk) started <= 1'b1;

  bf_delay_line u_unit (
    .clk          (clk),
    .reset        (reset | ~started),
    .scan_en      (1'b0),
    .valid_p4     (valid_p4),
    .commit_p4    (commit_p4),
    .sample_p4    (sample),
    .commit_delay (commit_delay),
    .switch_due   (switch_due),
    .valid_p6     (valid_p6),
    .sample_p6    (delayed)
  );

endmodule

// ---- Matrix
module proof_matrix #(
  parameter bit MASK_IDLE = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid_p0,
  input  logic         commit_p0,
  input  logic [191:0] beams_p0,
  input  logic [127:0] snapshot,
  output logic         valid_p4,
  output logic         commit_p4,
  output logic [31:0]  sample_p4,
  output logic [35:0]  fields_p4
);

  logic        started = 1'b0;
  logic [31:0] sample;

  // With MASK_IDLE set, the output sample is compared only where it is valid
  assign sample_p4 = (MASK_IDLE && !valid_p4) ? '0 : sample;

  always_ff @(posedge clk) started <= 1'b1;

  bf_matrix u_unit (
    .clk       (clk),
    .reset     (reset | ~started),
    .scan_en   (1'b0),
    .valid_p0  (valid_p0),
    .commit_p0 (commit_p0),
    .beams_p0  (beams_p0),
    .snapshot  (snapshot),
    .valid_p4  (valid_p4),
    .commit_p4 (commit_p4),
    .sample_p4 (sample),
    .fields_p4 (fields_p4)
  );

endmodule

// ---- Partition
// The outputs are compared from the first falling clock edge after the first
// rising one, so that a flop on either edge has been clocked once.
module proof_subarray (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic         bc_commit,
  input  logic         bc_cfg,
  input  logic [191:0] bc_data,
  input  logic [3:0]   spare_in,
  output logic         sa_valid,
  output logic [27:0]  sa_data,
  output logic [3:0]   spare_out
);

  logic        started = 1'b0;
  logic        settled = 1'b0;
  logic        valid;
  logic [27:0] data;
  logic [3:0]  spare;

  always_ff @(posedge clk) started <= 1'b1;
  always_ff @(negedge clk) settled <= started;

  bf_subarray u_unit (
    .clk       (clk),
    .rst_n     (rst_n & started),
    .bc_valid  (bc_valid),
    .bc_commit (bc_commit),
    .bc_cfg    (bc_cfg),
    .bc_data   (bc_data),
    .sa_valid  (valid),
    .sa_data   (data),
    .spare_in  (spare_in),
    .spare_out (spare),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  assign sa_valid  = settled & valid;
  assign sa_data   = settled ? data : '0;
  assign spare_out = settled ? spare : '0;

endmodule

// ---- Response FIFO, both copies
// The PDR engine finds no invariant for the single comparison within its
// time-out, because slot 12 may hold different words while it is empty. This
// harness holds the original and the mutated FIFO side by side and adds the
// invariants that make the comparison inductive: the ring pointers, a record
// of the slots written since the reset, and the equality of every slot that
// has been written.
module proof_response_fifo_pair (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        write,
  input  logic [31:0] word,
  input  logic        status_ready
);

  localparam int DEPTH = 15;

  logic             started = 1'b0;
  logic             reset;
  logic             full [2];
  logic             status_valid [2];
  logic [31:0]      status_data [2];
  logic [DEPTH-1:0] written = '0;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] write_position;

  assign reset = rst_core | ~started;

  always_ff @(posedge clk) started <= 1'b1;

  bf_response_fifo u_original (
    .clk          (clk),
    .rst_core     (reset),
    .scan_en      (1'b0),
    .write        (write),
    .word         (word),
    .status_ready (status_ready),
    .full         (full[0]),
    .status_valid (status_valid[0]),
    .status_data  (status_data[0])
  );

  bf_response_fifo_mutant u_mutant (
    .clk          (clk),
    .rst_core     (reset),
    .scan_en      (1'b0),
    .write        (write),
    .word         (word),
    .status_ready (status_ready),
    .full         (full[1]),
    .status_valid (status_valid[1]),
    .status_data  (status_data[1])
  );

  // ---- Slots written since the reset
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else if (u_original.to_storage) begin
      written <= written | u_original.write_slot;
    end
  end

  // ---- Slots that hold stored words
  always_comb begin
    live           = '0;
    write_position = u_original.read_slot;
    for (int step = 0; step < DEPTH; step++) begin
      if (step < u_original.stored) begin
        live           = live | write_position;
        write_position = {write_position[DEPTH-2:0], write_position[DEPTH-1]};
      end
    end
  end

  // ---- Outputs and invariants
  always_comb begin
    if (started) begin
      assert (full[0] == full[1]);
      assert (status_valid[0] == status_valid[1]);
      assert (status_data[0] == status_data[1]);

      assert (u_original.read_slot != '0);
      assert ((u_original.read_slot & (u_original.read_slot - 1'b1)) == '0);
      assert (u_original.stored <= 4'(DEPTH));
      assert (u_original.write_slot == write_position);
      assert (status_valid[0] || u_original.stored == '0);
      assert ((live & ~written) == '0);

      assert (u_original.read_slot == u_mutant.read_slot);
      assert (u_original.write_slot == u_mutant.write_slot);
      assert (u_original.stored == u_mutant.stored);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (written[slot] || slot != 12) assert (u_original.storage[slot] == u_mutant.storage[slot]);
      end
    end
  end

endmodule

// ---- Fractional delay, both copies
// The second copy takes a free sample in every cycle where valid_p6 is low,
// or in every cycle with WHEN_VALID set.
// The adder trees, Booth rows and adders are cut, and each pair of cut
// instances is assumed to give equal outputs for equal inputs, which is true
// of any logic without state. Taps, products and loop registers are compared
// where the valid flag of their stage shows that they hold a sample, which
// makes the comparison of the outputs inductive.
module proof_allpass_idle_pair #(
  parameter bit WHEN_VALID = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        switch_due,
  input  logic [13:0] coef_a,
  input  logic [13:0] coef_a2,
  input  logic        valid_p6,
  input  logic [31:0] sample_p6,
  input  logic [31:0] idle_sample
);

  logic        started = 1'b0;
  logic        reset_all;
  logic        valid_p10 [2];
  logic [43:0] y_p10 [2];

  assign reset_all = reset | ~started;

  always_ff @(posedge clk) started <= 1'b1;

  bf_allpass u_original (
    .clk        (clk),
    .reset      (reset_all),
    .scan_en    (1'b0),
    .switch_due (switch_due),
    .coef_a     (coef_a),
    .coef_a2    (coef_a2),
    .valid_p6   (valid_p6),
    .sample_p6  (sample_p6),
    .valid_p10  (valid_p10[0]),
    .y_p10      (y_p10[0])
  );

  bf_allpass u_idle (
    .clk        (clk),
    .reset      (reset_all),
    .scan_en    (1'b0),
    .switch_due (switch_due),
    .coef_a     (coef_a),
    .coef_a2    (coef_a2),
    .valid_p6   (valid_p6),
    .sample_p6  ((valid_p6 && !WHEN_VALID) ? sample_p6 : idle_sample),
    .valid_p10  (valid_p10[1]),
    .y_p10      (y_p10[1])
  );

  // ---- Cut instances
  always_comb begin
    assume (u_original.correction_terms != u_idle.correction_terms
            || u_original.correction_pair == u_idle.correction_pair);
    assume (u_original.correction_pair != u_idle.correction_pair
            || u_original.correction_next == u_idle.correction_next);
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    always_comb begin
      assume ({u_original.g_rail[rail].u_rail.x_1, u_original.g_rail[rail].u_rail.b_digits_p6}
              != {u_idle.g_rail[rail].u_rail.x_1, u_idle.g_rail[rail].u_rail.b_digits_p6}
              || u_original.g_rail[rail].u_rail.rows_b == u_idle.g_rail[rail].u_rail.rows_b);
      assume ({u_original.g_rail[rail].u_rail.correction_p6, u_original.g_rail[rail].u_rail.rows_b}
              != {u_idle.g_rail[rail].u_rail.correction_p6, u_idle.g_rail[rail].u_rail.rows_b}
              || u_original.g_rail[rail].u_rail.feed_b == u_idle.g_rail[rail].u_rail.feed_b);
      assume ({u_original.g_rail[rail].u_rail.difference_p7, u_original.g_rail[rail].u_rail.a_digits_p7}
              != {u_idle.g_rail[rail].u_rail.difference_p7, u_idle.g_rail[rail].u_rail.a_digits_p7}
              || u_original.g_rail[rail].u_rail.rows_a == u_idle.g_rail[rail].u_rail.rows_a);
      assume ({u_original.g_rail[rail].u_rail.feed_b_p7, u_original.g_rail[rail].u_rail.rows_a}
              != {u_idle.g_rail[rail].u_rail.feed_b_p7, u_idle.g_rail[rail].u_rail.rows_a}
              || u_original.g_rail[rail].u_rail.feed == u_idle.g_rail[rail].u_rail.feed);
      assume ({u_original.g_rail[rail].u_rail.loop_y, u_original.g_rail[rail].u_rail.a2_digits_p8}
              != {u_idle.g_rail[rail].u_rail.loop_y, u_idle.g_rail[rail].u_rail.a2_digits_p8}
              || u_original.g_rail[rail].u_rail.rows_a2 == u_idle.g_rail[rail].u_rail.rows_a2);
      assume ({u_original.g_rail[rail].u_rail.feed_p8, u_original.g_rail[rail].u_rail.rows_a2}
              != {u_idle.g_rail[rail].u_rail.feed_p8, u_idle.g_rail[rail].u_rail.rows_a2}
              || u_original.g_rail[rail].u_rail.loop_next == u_idle.g_rail[rail].u_rail.loop_next);
      assume (u_original.g_rail[rail].u_rail.loop_sum != u_idle.g_rail[rail].u_rail.loop_sum
              || u_original.g_rail[rail].u_rail.total == u_idle.g_rail[rail].u_rail.total);
    end
  end

  // ---- Outputs and invariants
  always_comb begin
    if (started) begin
      assert (valid_p10[0] == valid_p10[1]);
      assert (y_p10[0] == y_p10[1]);

      assert (u_original.a_p5 == u_idle.a_p5);
      assert (u_original.a2_p5 == u_idle.a2_p5);
      assert (u_original.b_p5 == u_idle.b_p5);
      assert (u_original.b_digits_p6 == u_idle.b_digits_p6);
      assert (u_original.correction_p6 == u_idle.correction_p6);
      assert (u_original.a_p6 == u_idle.a_p6);
      assert (u_original.a2_p6 == u_idle.a2_p6);
      assert (u_original.a_digits_p7 == u_idle.a_digits_p7);
      assert (u_original.a2_p7 == u_idle.a2_p7);
      assert (u_original.a2_digits_p8 == u_idle.a2_digits_p8);
      assert (u_original.switch_p5 == u_idle.switch_p5);
      assert (u_original.switch_p6 == u_idle.switch_p6);
      assert (u_original.switch_p7 == u_idle.switch_p7);
      assert (u_original.valid_p7 == u_idle.valid_p7);
      assert (u_original.valid_p8 == u_idle.valid_p8);
      assert (u_original.valid_p9 == u_idle.valid_p9);
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail_check
    always_comb begin
      if (started) begin
        assert (u_original.g_rail[rail].u_rail.x_1 == u_idle.g_rail[rail].u_rail.x_1);
        assert (u_original.g_rail[rail].u_rail.x_2 == u_idle.g_rail[rail].u_rail.x_2);
        assert (u_original.g_rail[rail].u_rail.feed_b_p7 == u_idle.g_rail[rail].u_rail.feed_b_p7);
        assert (u_original.g_rail[rail].u_rail.loop_sum == u_idle.g_rail[rail].u_rail.loop_sum);
        assert (u_original.g_rail[rail].u_rail.loop_y == u_idle.g_rail[rail].u_rail.loop_y);
        assert (!u_original.valid_p7 || u_original.g_rail[rail].u_rail.difference_p7
                                        == u_idle.g_rail[rail].u_rail.difference_p7);
        assert (!u_original.valid_p8 || u_original.g_rail[rail].u_rail.feed_p8
                                        == u_idle.g_rail[rail].u_rail.feed_p8);
      end
    end
  end

endmodule
