// ----------------------------------------------------------------------------
// bf_codebook.sv : codebook SRAM, staged entry and commit snapshot
// ----------------------------------------------------------------------------
module bf_codebook (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         commit_enter,
  input  logic         config_p0,
  input  logic [3:0]   opcode_p0,
  input  logic [7:0]   index_p0,
  input  logic [127:0] entry_p0,
  output logic [127:0] snapshot
);

  localparam logic [3:0] WRITE_ENTRY = 4'd1;
  localparam logic [3:0] SCHEDULE    = 4'd2;

  logic         write_request;
  logic         read_request;
  logic         read_pending;
  logic [127:0] read_data;
  logic [127:0] staged;
  logic         staged_clk;
  logic         snapshot_clk;

  // ---- Packet decode -------------------------------------------------------
  assign write_request = config_p0 & ~reset & (opcode_p0 == WRITE_ENTRY);
  assign read_request  = config_p0 & ~reset & (opcode_p0 == SCHEDULE);

  // ---- Codebook SRAM -------------------------------------------------------
  bf_codebook_ram u_ram (
    .clk        (clk),
    .enable     (write_request | read_request),
    .write      (write_request),
    .address    (index_p0),
    .write_data (entry_p0),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    read_pending <= read_request;
  end

  // ---- Staged entry --------------------------------------------------------
  // A SCHEDULE read lands in the staged register two edges after P0 takes its
  // beat, so only a commit sampled three or more beats later copies it.
  bf_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (read_pending | reset),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= reset ? '0 : read_data;
  end

  // ---- Commit snapshot -----------------------------------------------------
  bf_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (commit_enter | reset),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= reset ? '0 : staged;
  end

endmodule
