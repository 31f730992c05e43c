// ----------------------------------------------------------------------------
// mutant_proof_cells.sv : cell and SRAM models for the mutant proofs
// ----------------------------------------------------------------------------

// ---- Integrated clock gate
// Read as a black box. scripts/mutant_proof_gates.py replaces each instance
// by the enable of the flip-flops behind it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

// ---- Flip-flop with inverted output
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D
);

  logic state;

  always_ff @(posedge CLK) state <= D;

  assign QN = ~state;

endmodule

// ---- Delay-line SRAM, cut
// The contents are not modelled. A read returns proof_word, which the proof
// script turns into an input that both designs share, and proof_seen holds
// every pin that a read or write uses, which the proof compares. Pins that
// the SRAM ignores at an edge are masked, so that they may differ.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0]  proof_word;
  logic [201:0] proof_seen;

  assign proof_word = '0;
  assign proof_seen = {ren_in, ren_in ? raddr_in : 7'd0,
                       wen_in, wen_in ? {waddr_in, wdata_in, wmask_in} : 135'd0};

  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= proof_word;
  end

endmodule
