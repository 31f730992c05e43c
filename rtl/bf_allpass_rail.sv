// ----------------------------------------------------------------------------
// bf_allpass_rail.sv : look-ahead all-pass of one rail
// ----------------------------------------------------------------------------
module bf_allpass_rail (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            valid_p6,
  input  logic            valid_p7,
  input  logic            valid_p8,
  input  logic [15:0]     x_p6,
  input  logic [7:0][2:0] b_digits_p6,
  input  logic [34:0]     correction_p6,
  input  logic [6:0][2:0] a_digits_p7,
  input  logic [6:0][2:0] a2_digits_p8,
  output logic [21:0]     y_p10
);

  // The loop needs Y only modulo 2^22 with 13 bits below it, so every sum is
  // kept modulo 2^35 and f enters already scaled by 16.
  localparam int WIDTH = 35;

  // ---- Input taps ----------------------------------------------------------
  logic [15:0] x_1;
  logic [15:0] x_2;
  logic        sample_clk;

  bf_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (valid_p6 | reset),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      x_1 <= '0;
      x_2 <= '0;
    end else begin
      x_1 <= x_p6;
      x_2 <= x_1;
    end
  end

  // ---- b*x(n-1) and x(n) - x(n-2) (P7) -------------------------------------
  logic [7:0][WIDTH-1:0] rows_b;
  logic [1:0][WIDTH-1:0] feed_b;
  logic [1:0][WIDTH-1:0] feed_b_p7;
  logic [16:0]           difference_p7;

  bf_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .SHIFT              (4),
    .WIDTH              (WIDTH)
  ) u_rows_b (
    .multiplicand (x_1),
    .digits       (b_digits_p6),
    .rows         (rows_b)
  );

  bf_csa_tree #(
    .ROWS     (9),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_tree_b (
    .rows_in  ({correction_p6, rows_b}),
    .rows_out (feed_b)
  );

  always_ff @(posedge sample_clk) begin
    feed_b_p7     <= feed_b;
    difference_p7 <= {x_p6[15], x_p6} - {x_2[15], x_2};
  end

  // ---- a*(x(n) - x(n-2)) (P8) ----------------------------------------------
  logic [6:0][WIDTH-1:0] rows_a;
  logic [1:0][WIDTH-1:0] feed;
  logic [1:0][WIDTH-1:0] feed_p8;
  logic                  feed_p8_clk;

  bf_booth_rows #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (7),
    .SHIFT              (4),
    .WIDTH              (WIDTH)
  ) u_rows_a (
    .multiplicand (difference_p7),
    .digits       (a_digits_p7),
    .rows         (rows_a)
  );

  bf_csa_tree #(
    .ROWS     (9),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_tree_a (
    .rows_in  ({feed_b_p7, rows_a}),
    .rows_out (feed)
  );

  bf_clock_gate u_feed_p8_gate (
    .clk       (clk),
    .enable    (valid_p7 | reset),
    .scan_en   (scan_en),
    .gated_clk (feed_p8_clk)
  );

  always_ff @(posedge feed_p8_clk) begin
    feed_p8 <= feed;
  end

  // ---- Recursion loop (P9 and P10) -----------------------------------------
  // Register B holds 16*f(n) + a2*Y(n-2) + 4096 in carry-save form and
  // register A holds Y resolved. Both advance only on valid samples, while
  // the output register takes the final adder every cycle.
  logic [6:0][WIDTH-1:0] rows_a2;
  logic [1:0][WIDTH-1:0] loop_next;
  logic [1:0][WIDTH-1:0] loop_sum;
  // Bits 12:0 of the total only feed the carry into Y
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]      total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0]           loop_y;
  logic                  loop_clk;

  bf_booth_rows #(
    .MULTIPLICAND_WIDTH (22),
    .DIGITS             (7),
    .SHIFT              (0),
    .WIDTH              (WIDTH)
  ) u_rows_a2 (
    .multiplicand (loop_y),
    .digits       (a2_digits_p8),
    .rows         (rows_a2)
  );

  bf_csa_tree #(
    .ROWS     (9),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_tree_a2 (
    .rows_in  ({feed_p8, rows_a2}),
    .rows_out (loop_next)
  );

  bf_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .a   (loop_sum[0]),
    .b   (loop_sum[1]),
    .sum (total)
  );

  bf_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (valid_p8 | reset),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      loop_sum <= '0;
      loop_y   <= '0;
    end else begin
      loop_sum <= loop_next;
      loop_y   <= total[WIDTH-1:13];
    end
  end

  always_ff @(posedge clk) begin
    y_p10 <= total[WIDTH-1:13];
  end

endmodule
