// ----------------------------------------------------------------------------
// bf_prefix_adder.sv : Kogge-Stone carry-propagate adder
// ----------------------------------------------------------------------------
module bf_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]           half_sum;

  assign half_sum          = a ^ b;
  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = half_sum;

  // ---- Prefix levels -------------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index < SPAN) begin : g_copy
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index];
      end else begin : g_merge
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index]
            | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - SPAN]);
      end

      // The last level needs no group propagate
      if (level + 1 < LEVELS) begin : g_propagate
        if (bit_index < SPAN) begin : g_copy
          assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
        end else begin : g_merge
          assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index]
              & propagate_bits[level][bit_index - SPAN];
        end
      end
    end
  end

  // ---- Sum -----------------------------------------------------------------
  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
