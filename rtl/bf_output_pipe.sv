// ----------------------------------------------------------------------------
// bf_output_pipe.sv : subarray output pipeline to the east edge
// ----------------------------------------------------------------------------
module bf_output_pipe (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        sa_valid,
  input  logic [27:0] sa_data,
  output logic        out_valid,
  output logic [27:0] out_data
);

  logic        first_valid;
  logic        second_valid;
  logic [27:0] first_data;
  logic [27:0] second_data;
  logic        first_clk;
  logic        second_clk;
  logic        east_clk;

  // ---------------------------------------------------------------- valids
  always_ff @(posedge clk) begin
    if (rst_core) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      first_valid  <= sa_valid;
      second_valid <= first_valid;
      out_valid    <= second_valid;
    end
  end

  // ---------------------------------------------------------------- first stage
  bf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (sa_valid | rst_core),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= sa_data;
  end

  // ---------------------------------------------------------------- second stage
  bf_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid | rst_core),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
  end

  // ---------------------------------------------------------------- east register
  // Loaded only with a valid sample, so out_data holds the last sample sent,
  // and cleared by the core reset.
  bf_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (second_valid | rst_core),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (rst_core) begin
      out_data <= '0;
    end else begin
      out_data <= second_data;
    end
  end

endmodule
