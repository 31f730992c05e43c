// ----------------------------------------------------------------------------
// bf_matrix.sv : beam crossbar, complex weights and beam sum
// ----------------------------------------------------------------------------
module bf_matrix #(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid_p0,
  input  logic         commit_p0,
  input  logic [191:0] beams_p0,
  // With K = 3 the fields of beam 3 stay in the entry but are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] snapshot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         valid_p4,
  output logic         commit_p4,
  output logic [31:0]  sample_p4,
  output logic [35:0]  fields_p4
);

  localparam int SUM_WIDTH    = 25;
  localparam int DIGITS       = 5;
  localparam int PRODUCTS     = 2 * K;
  localparam int ROWS         = PRODUCTS * DIGITS + 1;
  localparam int PARTIAL_ROWS = 9;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(256);

  // ---- Crossbar (P1) -------------------------------------------------------
  logic [K-1:0][23:0] selected;
  logic [K-1:0][23:0] beam_p1;
  logic               crossbar_clk;
  logic               valid_p1;
  logic               commit_p1;

  for (genvar k = 0; k < K; k++) begin : g_select
    assign selected[k] = beams_p0[24 * snapshot[80 + 3 * k +: 3] +: 24];
  end

  bf_clock_gate u_crossbar_gate (
    .clk       (clk),
    .enable    (valid_p0 | reset),
    .scan_en   (scan_en),
    .gated_clk (crossbar_clk)
  );

  always_ff @(posedge crossbar_clk) begin
    beam_p1 <= selected;
  end

  always_ff @(posedge clk) begin
    valid_p1  <= valid_p0 & ~reset;
    commit_p1 <= commit_p0 & ~reset;
  end

  // ---- Active weights (P1) -------------------------------------------------
  // The weights are held as Booth digits and loaded with their correction
  // rows as the commit sample enters P1. Both come from the value being
  // loaded, so that reset leaves a consistent zero-weight set.
  localparam logic [3*DIGITS-1:0] NEGATE_DIGITS = {DIGITS{3'b100}};

  logic [K-1:0][DIGITS-1:0][2:0]      digits_i_next;
  logic [K-1:0][DIGITS-1:0][2:0]      digits_q_next;
  logic [K-1:0][DIGITS-1:0][2:0]      digits_i_p1;
  logic [K-1:0][DIGITS-1:0][2:0]      digits_q_p1;
  logic [35:0]                        fields_next;
  logic [35:0]                        fields_p1;
  logic [1:0][SUM_WIDTH-1:0]          correction_next;
  logic [1:0][SUM_WIDTH-1:0]          correction_p1;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0] correction_i;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0] correction_q;
  logic                               weight_clk;

  for (genvar k = 0; k < K; k++) begin : g_weight
    logic [9:0] weight_i;
    logic [9:0] weight_q;

    assign weight_i = reset ? '0 : snapshot[20 * k +: 10];
    assign weight_q = reset ? '0 : snapshot[20 * k + 10 +: 10];

    bf_booth_recoder #(
      .MULTIPLIER_WIDTH (10)
    ) u_recoder_i (
      .multiplier (weight_i),
      .negate     (1'b0),
      .digits     (digits_i_next[k])
    );

    bf_booth_recoder #(
      .MULTIPLIER_WIDTH (10)
    ) u_recoder_q (
      .multiplier (weight_q),
      .negate     (1'b0),
      .digits     (digits_q_next[k])
    );

    // Rail I: xI*wI and -xQ*wQ
    bf_booth_correction #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_correction_ii (
      .digits     (digits_i_next[k]),
      .correction (correction_i[2 * k])
    );

    bf_booth_correction #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_correction_qq (
      .digits     (digits_q_next[k] ^ NEGATE_DIGITS),
      .correction (correction_i[2 * k + 1])
    );

    // Rail Q: xI*wQ and xQ*wI
    bf_booth_correction #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_correction_iq (
      .digits     (digits_q_next[k]),
      .correction (correction_q[2 * k])
    );

    bf_booth_correction #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_correction_qi (
      .digits     (digits_i_next[k]),
      .correction (correction_q[2 * k + 1])
    );
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_correction
    logic [PRODUCTS:0][SUM_WIDTH-1:0] terms;
    logic [1:0][SUM_WIDTH-1:0]        pair;

    if (rail == 0) begin : g_rail_i
      assign terms = {ROUNDING, correction_i};
    end else begin : g_rail_q
      assign terms = {ROUNDING, correction_q};
    end

    bf_csa_tree #(
      .ROWS     (PRODUCTS + 1),
      .OUT_ROWS (2),
      .WIDTH    (SUM_WIDTH)
    ) u_tree (
      .rows_in  (terms),
      .rows_out (pair)
    );

    bf_prefix_adder #(
      .WIDTH (SUM_WIDTH)
    ) u_adder (
      .a   (pair[0]),
      .b   (pair[1]),
      .sum (correction_next[rail])
    );
  end

  assign fields_next = reset ? '0 : snapshot[127:92];

  bf_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (commit_p0 | reset),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    digits_i_p1   <= digits_i_next;
    digits_q_p1   <= digits_q_next;
    correction_p1 <= correction_next;
    fields_p1     <= fields_next;
  end

  // ---- Partial products and first compression (P2) -------------------------
  // Each rail has five Booth rows per product and its correction row. Rail I
  // sums xI*wI - xQ*wQ and rail Q sums xI*wQ + xQ*wI.
  logic [ROWS-1:0][SUM_WIDTH-1:0]         rows_i;
  logic [ROWS-1:0][SUM_WIDTH-1:0]         rows_q;
  logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial_i;
  logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial_q;
  logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial_i_p2;
  logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] partial_q_p2;
  logic                                   valid_p2;
  logic                                   commit_p2;
  logic                                   partial_clk;

  for (genvar k = 0; k < K; k++) begin : g_product
    bf_booth_rows #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_ii (
      .multiplicand (beam_p1[k][11:0]),
      .digits       (digits_i_p1[k]),
      .rows         (rows_i[2 * k * DIGITS +: DIGITS])
    );

    bf_booth_rows #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_qq (
      .multiplicand (beam_p1[k][23:12]),
      .digits       (digits_q_p1[k] ^ NEGATE_DIGITS),
      .rows         (rows_i[(2 * k + 1) * DIGITS +: DIGITS])
    );

    bf_booth_rows #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_iq (
      .multiplicand (beam_p1[k][11:0]),
      .digits       (digits_q_p1[k]),
      .rows         (rows_q[2 * k * DIGITS +: DIGITS])
    );

    bf_booth_rows #(
      .MULTIPLICAND_WIDTH (12),
      .DIGITS             (DIGITS),
      .SHIFT              (0),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_qi (
      .multiplicand (beam_p1[k][23:12]),
      .digits       (digits_i_p1[k]),
      .rows         (rows_q[(2 * k + 1) * DIGITS +: DIGITS])
    );
  end

  assign rows_i[ROWS-1] = correction_p1[0];
  assign rows_q[ROWS-1] = correction_p1[1];

  bf_csa_tree #(
    .ROWS     (ROWS),
    .OUT_ROWS (PARTIAL_ROWS),
    .WIDTH    (SUM_WIDTH)
  ) u_partial_i (
    .rows_in  (rows_i),
    .rows_out (partial_i)
  );

  bf_csa_tree #(
    .ROWS     (ROWS),
    .OUT_ROWS (PARTIAL_ROWS),
    .WIDTH    (SUM_WIDTH)
  ) u_partial_q (
    .rows_in  (rows_q),
    .rows_out (partial_q)
  );

  bf_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (valid_p1 | reset),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_i_p2 <= partial_i;
    partial_q_p2 <= partial_q;
  end

  always_ff @(posedge clk) begin
    valid_p2  <= valid_p1 & ~reset;
    commit_p2 <= commit_p1 & ~reset;
  end

  // ---- Carry-save sum (P3) -------------------------------------------------
  logic [1:0][SUM_WIDTH-1:0] sum_i;
  logic [1:0][SUM_WIDTH-1:0] sum_q;
  logic [1:0][SUM_WIDTH-1:0] sum_i_p3;
  logic [1:0][SUM_WIDTH-1:0] sum_q_p3;
  logic                      valid_p3;
  logic                      commit_p3;
  logic                      sum_clk;

  bf_csa_tree #(
    .ROWS     (PARTIAL_ROWS),
    .OUT_ROWS (2),
    .WIDTH    (SUM_WIDTH)
  ) u_sum_i (
    .rows_in  (partial_i_p2),
    .rows_out (sum_i)
  );

  bf_csa_tree #(
    .ROWS     (PARTIAL_ROWS),
    .OUT_ROWS (2),
    .WIDTH    (SUM_WIDTH)
  ) u_sum_q (
    .rows_in  (partial_q_p2),
    .rows_out (sum_q)
  );

  bf_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (valid_p2 | reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i_p3 <= sum_i;
    sum_q_p3 <= sum_q;
  end

  always_ff @(posedge clk) begin
    valid_p3  <= valid_p2 & ~reset;
    commit_p3 <= commit_p2 & ~reset;
  end

  // ---- Final adder and rounding (P4) ---------------------------------------
  // The rounding constant is already in the sum, so m is bits 24:9
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] total_i;
  logic [SUM_WIDTH-1:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 sample_clk;

  bf_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_final_adder_i (
    .a   (sum_i_p3[0]),
    .b   (sum_i_p3[1]),
    .sum (total_i)
  );

  bf_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_final_adder_q (
    .a   (sum_q_p3[0]),
    .b   (sum_q_p3[1]),
    .sum (total_q)
  );

  bf_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (valid_p3 | reset),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_p4 <= {total_q[SUM_WIDTH-1:9], total_i[SUM_WIDTH-1:9]};
  end

  always_ff @(posedge clk) begin
    valid_p4  <= valid_p3 & ~reset;
    commit_p4 <= commit_p3 & ~reset;
  end

  // ---- Commit fields (P2 to P4) --------------------------------------------
  // The delay and all-pass fields travel with the commit tag, so a second
  // commit close behind cannot overwrite them before the delay line acts.
  logic [35:0] fields_p2;
  logic [35:0] fields_p3;
  logic        fields_p2_clk;
  logic        fields_p3_clk;
  logic        fields_p4_clk;

  bf_clock_gate u_fields_p2_gate (
    .clk       (clk),
    .enable    (commit_p1 | reset),
    .scan_en   (scan_en),
    .gated_clk (fields_p2_clk)
  );

  bf_clock_gate u_fields_p3_gate (
    .clk       (clk),
    .enable    (commit_p2 | reset),
    .scan_en   (scan_en),
    .gated_clk (fields_p3_clk)
  );

  bf_clock_gate u_fields_p4_gate (
    .clk       (clk),
    .enable    (commit_p3 | reset),
    .scan_en   (scan_en),
    .gated_clk (fields_p4_clk)
  );

  always_ff @(posedge fields_p2_clk) begin
    fields_p2 <= reset ? '0 : fields_p1;
  end

  always_ff @(posedge fields_p3_clk) begin
    fields_p3 <= reset ? '0 : fields_p2;
  end

  always_ff @(posedge fields_p4_clk) begin
    fields_p4 <= reset ? '0 : fields_p3;
  end

endmodule
