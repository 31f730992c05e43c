// ----------------------------------------------------------------------------
// bf_reset_sync.sv : core reset synchronizer and partition reset pipe
// ----------------------------------------------------------------------------
module bf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_core,
  output logic subarray_rst_n
);

  logic       rst_n_sync;
  logic [1:0] subarray_pipe_n;

  // ---------------------------------------------------------------- synchronizer
  bf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  // ---------------------------------------------------------------- core reset
  always_ff @(posedge clk) begin
    rst_core <= ~rst_n_sync;
  end

  // ---------------------------------------------------------------- partition pipe
  // Two stages here and one inside the partition keep the partition's reset
  // exactly as deep as the ingress and broadcast path, so the first beat
  // taken after a reset meets a partition that has just left it.
  always_ff @(posedge clk) begin
    subarray_pipe_n[0] <= ~rst_core;
    subarray_pipe_n[1] <= subarray_pipe_n[0];
  end

  assign subarray_rst_n = subarray_pipe_n[1];

endmodule
