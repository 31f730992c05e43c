// ----------------------------------------------------------------------------
// bf_allpass.sv : fractional delay, coefficient pipeline and two rails
// ----------------------------------------------------------------------------
module bf_allpass (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        switch_due,
  input  logic [13:0] coef_a,
  input  logic [13:0] coef_a2,
  input  logic        valid_p6,
  input  logic [31:0] sample_p6,
  output logic        valid_p10,
  output logic [43:0] y_p10
);

  localparam int                 WIDTH    = 35;
  localparam logic [WIDTH-1:0]   ROUNDING = WIDTH'(4096);
  localparam logic signed [15:0] UNITY    = 16'sd8192;

  // Every stage keeps the coefficients of the sample it holds, so switches on
  // consecutive samples stay exact. Each copy moves with the switch flag and
  // is held as Booth digits where a multiplier reads it.

  // ---- Coefficients (P5) ---------------------------------------------------
  logic        switch_p5;
  logic [13:0] a_p5;
  logic [13:0] a2_p5;
  logic [15:0] b_p5;
  logic [13:0] a_next;
  logic [13:0] a2_next;
  logic        coef_p5_clk;

  assign a_next  = reset ? '0 : coef_a;
  assign a2_next = reset ? '0 : coef_a2;

  bf_clock_gate u_coef_p5_gate (
    .clk       (clk),
    .enable    (switch_due | reset),
    .scan_en   (scan_en),
    .gated_clk (coef_p5_clk)
  );

  always_ff @(posedge coef_p5_clk) begin
    a_p5  <= a_next;
    a2_p5 <= a2_next;
    b_p5  <= UNITY - 16'(signed'(a2_next));
  end

  // ---- Digits of b and correction row (P6) ---------------------------------
  logic                  switch_p6;
  logic [13:0]           a_p6;
  logic [13:0]           a2_p6;
  logic [7:0][2:0]       b_digits_p6;
  logic [WIDTH-1:0]      correction_p6;
  logic [13:0]           a_p6_next;
  logic [13:0]           a2_p6_next;
  logic [15:0]           b_p6_next;
  logic [7:0][2:0]       b_digits_next;
  logic [6:0][2:0]       a_digits_next;
  logic [6:0][2:0]       a2_digits_next;
  logic [3:0][WIDTH-1:0] correction_terms;
  logic [1:0][WIDTH-1:0] correction_pair;
  logic [WIDTH-1:0]      correction_next;
  logic                  coef_p6_clk;

  assign a_p6_next  = reset ? '0 : a_p5;
  assign a2_p6_next = reset ? '0 : a2_p5;
  assign b_p6_next  = reset ? UNITY : b_p5;

  bf_booth_recoder #(
    .MULTIPLIER_WIDTH (16)
  ) u_recoder_b (
    .multiplier (b_p6_next),
    .negate     (1'b0),
    .digits     (b_digits_next)
  );

  bf_booth_recoder #(
    .MULTIPLIER_WIDTH (14)
  ) u_recoder_a (
    .multiplier (a_p6_next),
    .negate     (1'b0),
    .digits     (a_digits_next)
  );

  bf_booth_recoder #(
    .MULTIPLIER_WIDTH (14)
  ) u_recoder_a2 (
    .multiplier (a2_p6_next),
    .negate     (1'b0),
    .digits     (a2_digits_next)
  );

  // The products b*x(n-1) and a*(x(n) - x(n-2)) enter 16 times larger
  bf_booth_correction #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .SHIFT              (4),
    .WIDTH              (WIDTH)
  ) u_correction_b (
    .digits     (b_digits_next),
    .correction (correction_terms[0])
  );

  bf_booth_correction #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (7),
    .SHIFT              (4),
    .WIDTH              (WIDTH)
  ) u_correction_a (
    .digits     (a_digits_next),
    .correction (correction_terms[1])
  );

  bf_booth_correction #(
    .MULTIPLICAND_WIDTH (22),
    .DIGITS             (7),
    .SHIFT              (0),
    .WIDTH              (WIDTH)
  ) u_correction_a2 (
    .digits     (a2_digits_next),
    .correction (correction_terms[2])
  );

  assign correction_terms[3] = ROUNDING;

  bf_csa_tree #(
    .ROWS     (4),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_correction_tree (
    .rows_in  (correction_terms),
    .rows_out (correction_pair)
  );

  bf_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_correction_adder (
    .a   (correction_pair[0]),
    .b   (correction_pair[1]),
    .sum (correction_next)
  );

  bf_clock_gate u_coef_p6_gate (
    .clk       (clk),
    .enable    (switch_p5 | reset),
    .scan_en   (scan_en),
    .gated_clk (coef_p6_clk)
  );

  always_ff @(posedge coef_p6_clk) begin
    a_p6          <= a_p6_next;
    a2_p6         <= a2_p6_next;
    b_digits_p6   <= b_digits_next;
    correction_p6 <= correction_next;
  end

  // ---- Digits of a (P7) and a2 (P8) ----------------------------------------
  logic            switch_p7;
  logic [6:0][2:0] a_digits_p7;
  logic [13:0]     a2_p7;
  logic [6:0][2:0] a2_digits_p8;
  logic [6:0][2:0] a_digits_p7_next;
  logic [6:0][2:0] a2_digits_p8_next;
  logic            coef_p7_clk;
  logic            coef_p8_clk;

  bf_booth_recoder #(
    .MULTIPLIER_WIDTH (14)
  ) u_recoder_a_p7 (
    .multiplier (reset ? '0 : a_p6),
    .negate     (1'b0),
    .digits     (a_digits_p7_next)
  );

  bf_clock_gate u_coef_p7_gate (
    .clk       (clk),
    .enable    (switch_p6 | reset),
    .scan_en   (scan_en),
    .gated_clk (coef_p7_clk)
  );

  always_ff @(posedge coef_p7_clk) begin
    a_digits_p7 <= a_digits_p7_next;
    a2_p7       <= reset ? '0 : a2_p6;
  end

  bf_booth_recoder #(
    .MULTIPLIER_WIDTH (14)
  ) u_recoder_a2_p8 (
    .multiplier (reset ? '0 : a2_p7),
    .negate     (1'b0),
    .digits     (a2_digits_p8_next)
  );

  bf_clock_gate u_coef_p8_gate (
    .clk       (clk),
    .enable    (switch_p7 | reset),
    .scan_en   (scan_en),
    .gated_clk (coef_p8_clk)
  );

  always_ff @(posedge coef_p8_clk) begin
    a2_digits_p8 <= a2_digits_p8_next;
  end

  // ---- Valid and switch flags ----------------------------------------------
  logic valid_p7;
  logic valid_p8;
  logic valid_p9;

  always_ff @(posedge clk) begin
    switch_p5 <= switch_due & ~reset;
    switch_p6 <= switch_p5 & ~reset;
    switch_p7 <= switch_p6 & ~reset;
    valid_p7  <= valid_p6 & ~reset;
    valid_p8  <= valid_p7 & ~reset;
    valid_p9  <= valid_p8 & ~reset;
    valid_p10 <= valid_p9 & ~reset;
  end

  // ---- Rails ---------------------------------------------------------------
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    bf_allpass_rail u_rail (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .valid_p6      (valid_p6),
      .valid_p7      (valid_p7),
      .valid_p8      (valid_p8),
      .x_p6          (sample_p6[16 * rail +: 16]),
      .b_digits_p6   (b_digits_p6),
      .correction_p6 (correction_p6),
      .a_digits_p7   (a_digits_p7),
      .a2_digits_p8  (a2_digits_p8),
      .y_p10         (y_p10[22 * rail +: 22])
    );
  end

endmodule
