// ----------------------------------------------------------------------------
// bf_subarray.sv : subarray partition of the beamformer
// ----------------------------------------------------------------------------
module bf_subarray #(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic         bc_commit,
  input  logic         bc_cfg,
  input  logic [191:0] bc_data,
  output logic         sa_valid,
  output logic [27:0]  sa_data,
  input  logic [3:0]   spare_in,
  output logic [3:0]   spare_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow after synthesis
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         reset;
  logic         commit_enter;
  logic         valid_p0;
  logic         commit_p0;
  logic         config_p0;
  logic [191:0] data_p0;
  logic [127:0] snapshot;
  logic         valid_p4;
  logic         commit_p4;
  logic [31:0]  sample_p4;
  logic [35:0]  fields_p4;
  logic         switch_due;
  logic         valid_p6;
  logic [31:0]  sample_p6;
  logic         valid_p10;
  logic [43:0]  y_p10;

  // Kept without a load until the respin wires it to u_spare_out_0
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic saturation_event;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- Input ---------------------------------------------------------------
  bf_subarray_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .bc_valid     (bc_valid),
    .bc_commit    (bc_commit),
    .bc_cfg       (bc_cfg),
    .bc_data      (bc_data),
    .reset        (reset),
    .commit_enter (commit_enter),
    .valid_p0     (valid_p0),
    .commit_p0    (commit_p0),
    .config_p0    (config_p0),
    .data_p0      (data_p0)
  );

  // ---- Codebook ------------------------------------------------------------
  bf_codebook u_codebook (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .commit_enter (commit_enter),
    .config_p0    (config_p0),
    .opcode_p0    (data_p0[3:0]),
    .index_p0     (data_p0[27:20]),
    .entry_p0     (data_p0[191:64]),
    .snapshot     (snapshot)
  );

  // ---- Matrix --------------------------------------------------------------
  bf_matrix #(
    .K (K)
  ) u_matrix (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .valid_p0  (valid_p0),
    .commit_p0 (commit_p0),
    .beams_p0  (data_p0),
    .snapshot  (snapshot),
    .valid_p4  (valid_p4),
    .commit_p4 (commit_p4),
    .sample_p4 (sample_p4),
    .fields_p4 (fields_p4)
  );

  // ---- Integer delay -------------------------------------------------------
  bf_delay_line u_delay_line (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .valid_p4     (valid_p4),
    .commit_p4    (commit_p4),
    .sample_p4    (sample_p4),
    .commit_delay (fields_p4[7:0]),
    .switch_due   (switch_due),
    .valid_p6     (valid_p6),
    .sample_p6    (sample_p6)
  );

  // ---- Fractional delay ----------------------------------------------------
  bf_allpass u_allpass (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .switch_due (switch_due),
    .coef_a     (fields_p4[21:8]),
    .coef_a2    (fields_p4[35:22]),
    .valid_p6   (valid_p6),
    .sample_p6  (sample_p6),
    .valid_p10  (valid_p10),
    .y_p10      (y_p10)
  );

  // ---- Output --------------------------------------------------------------
  bf_subarray_output u_output (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .valid_p10        (valid_p10),
    .y_p10            (y_p10),
    .saturation_event (saturation_event),
    .sa_valid         (sa_valid),
    .sa_data          (sa_data)
  );

  // ---- Spare flops ---------------------------------------------------------
  // The spare inputs end on flops whose outputs have no load yet. The kept
  // net stops synthesis from removing those flops.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [3:0] spare_captured;
  /* verilator lint_on UNUSEDSIGNAL */

  bf_spare_flop u_spare_in_0 (.clk (clk), .d (spare_in[0]), .q_n (spare_captured[0]));
  bf_spare_flop u_spare_in_1 (.clk (clk), .d (spare_in[1]), .q_n (spare_captured[1]));
  bf_spare_flop u_spare_in_2 (.clk (clk), .d (spare_in[2]), .q_n (spare_captured[2]));
  bf_spare_flop u_spare_in_3 (.clk (clk), .d (spare_in[3]), .q_n (spare_captured[3]));

  // The output flops have D tied high and drive the ports from QN, so the
  // ports read 0. The respin rewires the D input of u_spare_out_0 to
  // saturation_event.
  bf_spare_flop u_spare_out_0 (.clk (clk), .d (1'b1), .q_n (spare_out[0]));
  bf_spare_flop u_spare_out_1 (.clk (clk), .d (1'b1), .q_n (spare_out[1]));
  bf_spare_flop u_spare_out_2 (.clk (clk), .d (1'b1), .q_n (spare_out[2]));
  bf_spare_flop u_spare_out_3 (.clk (clk), .d (1'b1), .q_n (spare_out[3]));

  assign scan_out = '0;

endmodule
