// ----------------------------------------------------------------------------
// bf_booth_correction.sv : constant row of a Booth product
// ----------------------------------------------------------------------------
module bf_booth_correction #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 8,
  parameter int SHIFT              = 0,
  parameter int WIDTH              = 32
) (
  // Only the negative bit of each digit is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DIGITS-1:0][2:0] digits,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0]       correction
);

  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + 1;

  // Sum of -2^(PRODUCT_WIDTH-1) over all rows, which undoes the inverted sign
  // bits of bf_booth_rows
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (WIDTH'(1) << (PRODUCT_WIDTH - 1 + SHIFT + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  logic [WIDTH-1:0] negative_bits;

  // ---- Two's complement +1 of negative digits ------------------------------
  for (genvar position = 0; position < WIDTH; position++) begin : g_position
    localparam int OFFSET = position - SHIFT;

    if (OFFSET >= 0 && OFFSET % 2 == 0 && OFFSET / 2 < DIGITS) begin : g_digit
      assign negative_bits[position] = digits[OFFSET / 2][2];
    end else begin : g_empty
      assign negative_bits[position] = 1'b0;
    end
  end

  assign correction = SIGN_OFFSET + negative_bits;

endmodule
