// ----------------------------------------------------------------------------
// bf_broadcast.sv : two-stage beam bus broadcast to the partitions
// ----------------------------------------------------------------------------
module bf_broadcast (
  input  logic               clk,
  input  logic               rst_core,
  input  logic               scan_en,
  input  logic               ingress_valid,
  input  logic               ingress_packet,
  input  logic               commit_beat,
  input  logic [7:0]         cfg_strobe,
  input  logic [191:0]       ingress_data,
  output logic [3:0]         bc_valid,
  output logic [3:0]         bc_commit,
  output logic [7:0]         bc_cfg,
  output logic [3:0][191:0]  bc_data
);

  logic         west_valid;
  logic         west_commit;
  logic [7:0]   west_cfg;
  logic [191:0] west_data;
  logic         west_clk;

  // ---------------------------------------------------------------- west stage
  always_ff @(posedge clk) begin
    if (rst_core) begin
      west_valid  <= 1'b0;
      west_commit <= 1'b0;
      west_cfg    <= '0;
    end else begin
      west_valid  <= ingress_valid;
      west_commit <= commit_beat;
      west_cfg    <= cfg_strobe;
    end
  end

  bf_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (ingress_valid | ingress_packet | rst_core),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= ingress_data;
  end

  // ---------------------------------------------------------------- column stages
  // Column c feeds partition c in the upper row and partition c + 4 in the
  // lower row. The keep attribute holds one valid and commit flop per column,
  // which synthesis would otherwise merge into a single copy. The data copies
  // stay apart because each has its own clock gate.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_clk;
    logic [191:0] column_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_core) begin
        bc_valid[column]   <= 1'b0;
        bc_commit[column]  <= 1'b0;
        bc_cfg[column]     <= 1'b0;
        bc_cfg[column + 4] <= 1'b0;
      end else begin
        bc_valid[column]   <= west_valid;
        bc_commit[column]  <= west_commit;
        bc_cfg[column]     <= west_cfg[column];
        bc_cfg[column + 4] <= west_cfg[column + 4];
      end
    end

    bf_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (west_valid | west_cfg[column] | west_cfg[column + 4] | rst_core),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_data <= west_data;
    end

    assign bc_data[column] = column_data;
  end

endmodule
