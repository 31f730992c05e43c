// ----------------------------------------------------------------------------
// bf_booth_recoder.sv : radix-4 Booth digits of a multiplier
// ----------------------------------------------------------------------------
module bf_booth_recoder #(
  parameter int MULTIPLIER_WIDTH = 16
) (
  input  logic [MULTIPLIER_WIDTH-1:0]         multiplier,
  input  logic                                negate,
  output logic [MULTIPLIER_WIDTH/2-1:0][2:0]  digits
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;

  logic [MULTIPLIER_WIDTH:0] padded_multiplier;

  assign padded_multiplier = {multiplier, 1'b0};

  // Each digit is {negative, two, one}. A negated product only flips the
  // negative bit, which also turns a zero digit into a negative zero.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group;

    assign group = padded_multiplier[2*digit +: 3];

    assign digits[digit][0] = group[1] ^ group[0];
    assign digits[digit][1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign digits[digit][2] = group[2] ^ negate;
  end

endmodule
