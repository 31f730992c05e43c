// ----------------------------------------------------------------------------
// bf_booth_rows.sv : radix-4 Booth partial-product rows
// ----------------------------------------------------------------------------
module bf_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 8,
  parameter int SHIFT              = 0,
  parameter int WIDTH              = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [DIGITS-1:0][2:0]         digits,
  output logic [DIGITS-1:0][WIDTH-1:0]   rows
);

  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + 1;

  logic [PRODUCT_WIDTH-1:0] single_multiple;
  logic [PRODUCT_WIDTH-1:0] double_multiple;

  assign single_multiple = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double_multiple = {multiplicand, 1'b0};

  // A negative digit gives the one's complement of the multiple, and every
  // row has its sign bit inverted. The matching +1 and the sign offsets are
  // left to bf_booth_correction, which the owner adds once.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [PRODUCT_WIDTH-1:0] product;

    assign product = (({PRODUCT_WIDTH{digits[digit][0]}} & single_multiple)
                    | ({PRODUCT_WIDTH{digits[digit][1]}} & double_multiple))
                    ^ {PRODUCT_WIDTH{digits[digit][2]}};

    assign rows[digit] = WIDTH'({~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]})
                         << (SHIFT + 2 * digit);
  end

endmodule
