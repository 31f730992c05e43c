// ----------------------------------------------------------------------------
// bf_csa_tree.sv : carry-save reduction of rows by 3:2 compressors
// ----------------------------------------------------------------------------
module bf_csa_tree #(
  parameter int ROWS     = 9,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // ---- Tree shape ----------------------------------------------------------
  function automatic int reduced(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count  = reduced(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int offset_of(int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset = offset + rows_at(step);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL  = rows_at(LEVELS);
  localparam int TOTAL  = offset_of(LEVELS) + FINAL;

  // Rows of every level, level 0 first, one after the other
  logic [TOTAL-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows_in;

  // ---- Compressor levels ---------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int BASE   = offset_of(level);
    localparam int NEXT   = offset_of(level + 1);
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = node[BASE + 3 * group];
      assign b        = node[BASE + 3 * group + 1];
      assign c        = node[BASE + 3 * group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign node[NEXT + 2 * group]     = a ^ b ^ c;
      assign node[NEXT + 2 * group + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign node[NEXT + 2 * GROUPS + rest] = node[BASE + 3 * GROUPS + rest];
    end
  end

  // ---- Output rows ---------------------------------------------------------
  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < FINAL) begin : g_used
      assign rows_out[row] = node[offset_of(LEVELS) + row];
    end else begin : g_empty
      assign rows_out[row] = '0;
    end
  end

endmodule
