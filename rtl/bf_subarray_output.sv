// ----------------------------------------------------------------------------
// bf_subarray_output.sv : output rounding, saturation and far-edge register
// ----------------------------------------------------------------------------
module bf_subarray_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        valid_p10,
  input  logic [43:0] y_p10,
  output logic        saturation_event,
  output logic        sa_valid,
  output logic [27:0] sa_data
);

  localparam logic signed [18:0] MAXIMUM = 19'sd8191;
  localparam logic signed [18:0] MINIMUM = -19'sd8192;

  // ---- Round and saturate (P11) --------------------------------------------
  logic [1:0][13:0] limited;
  logic [1:0]       clipped;
  logic [27:0]      data_p11;
  logic             saturated_p11;
  logic             valid_p11;
  logic             round_clk;

  // Y + 8 is formed in 23 bits, so a Y near the top of its 22-bit range
  // rounds upward and saturates instead of wrapping.
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [21:0] y;
    logic signed [22:0] biased;
    logic signed [18:0] rounded;

    assign y       = signed'(y_p10[22 * rail +: 22]);
    assign biased  = 23'(y) + 23'sd8;
    assign rounded = 19'(biased >>> 4);

    always_comb begin
      if (rounded > MAXIMUM) begin
        limited[rail] = 14'(MAXIMUM);
        clipped[rail] = 1'b1;
      end else if (rounded < MINIMUM) begin
        limited[rail] = 14'(MINIMUM);
        clipped[rail] = 1'b1;
      end else begin
        limited[rail] = 14'(rounded);
        clipped[rail] = 1'b0;
      end
    end
  end

  bf_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (valid_p10 | reset),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    data_p11      <= {limited[1], limited[0]};
    saturated_p11 <= |clipped;
  end

  always_ff @(posedge clk) begin
    valid_p11 <= valid_p10 & ~reset;
  end

  assign saturation_event = valid_p11 & saturated_p11;

  // ---- Output register (P12) -----------------------------------------------
  logic output_clk;

  bf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (valid_p11 | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sa_data <= reset ? '0 : data_p11;
  end

  always_ff @(posedge clk) begin
    sa_valid <= valid_p11 & ~reset;
  end

endmodule
