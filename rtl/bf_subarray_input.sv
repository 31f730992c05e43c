// ----------------------------------------------------------------------------
// bf_subarray_input.sv : reset register and broadcast input register
// ----------------------------------------------------------------------------
module bf_subarray_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic         bc_commit,
  input  logic         bc_cfg,
  input  logic [191:0] bc_data,
  output logic         reset,
  output logic         commit_enter,
  output logic         valid_p0,
  output logic         commit_p0,
  output logic         config_p0,
  output logic [191:0] data_p0
);

  logic reset_n_q;

  // ---- Reset register ------------------------------------------------------
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // ---- Input register (P0) -------------------------------------------------
  always_ff @(posedge clk) begin
    valid_p0  <= bc_valid & reset_n_q;
    commit_p0 <= bc_valid & bc_commit & reset_n_q;
    config_p0 <= bc_cfg & ~bc_valid & reset_n_q;
    data_p0   <= bc_data;
  end

  // The snapshot is taken on the edge that loads P0, so its enable comes
  // straight from the ports rather than from the registered tag.
  assign commit_enter = bc_valid & bc_commit;

endmodule
