// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------
// The chain lengths (chain_length, Longest) come from the insertion report by
// way of scan_chains.svh. Every SDFH stage inverts, so a chain of odd length
// returns the pattern inverted. SCAN_TOP selects the top as the design.
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int Period = 10;

`ifdef SCAN_TOP
  localparam int Chains = 5;

  logic              clk;
  logic              rst_n;
  logic              in_valid;
  logic [191:0]      in_data;
  logic              status_ready;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  wire               status_valid;
  wire  [31:0]       status_data;
  wire  [7:0]        out_valid;
  wire  [223:0]      out_data;
  wire  [Chains-1:0] scan_out;

  // Both clocks shift at the same rate, and no chain mixes them, so tref_clk
  // can follow clk.
  treherne_bf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tref_clk     (clk),
    .tref_rst_n   (rst_n),
    .tref_strobe  (1'b0),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_ready (status_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  localparam int Chains = 4;

  logic              clk;
  logic              rst_n;
  logic              bc_valid;
  logic              bc_commit;
  logic              bc_cfg;
  logic [191:0]      bc_data;
  logic [3:0]        spare_in;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  wire               sa_valid;
  wire  [27:0]       sa_data;
  wire  [3:0]        spare_out;
  wire  [Chains-1:0] scan_out;

  bf_subarray dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_commit (bc_commit),
    .bc_cfg    (bc_cfg),
    .bc_data   (bc_data),
    .spare_in  (spare_in),
    .spare_out (spare_out),
    .sa_valid  (sa_valid),
    .sa_data   (sa_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  initial clk = 1'b0;
  always #(Period / 2) clk = ~clk;

  // ---- Pattern --------------------------------------------------------------
  // Each chain gets its own pseudo-random stream, long enough to fill the
  // longest chain and then be seen whole at every output. The top's chains
  // hold about 40,000 flops together, so there only the first 256 bits are
  // random and zeros follow, to keep the logic quiet and the run short.
`ifdef SCAN_TOP
  localparam int Random = 256;
  localparam int Cycles = Longest + Random;
`else
  localparam int Cycles = 2 * Longest + 64;
  localparam int Random = Cycles;
`endif

  logic [Chains-1:0] pattern [Cycles];
  int                errors  [Chains];
  int                checked [Chains];
  int                first_error [Chains];

  initial begin
    int seed;
    seed = 32'h5ca1ab1e;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      pattern[cycle] = cycle < Random ? Chains'($urandom(seed)) : '0;
      seed = seed + 1;
    end
  end

  // ---- Shift ----------------------------------------------------------------
  // Functional inputs are held, so that only the scan inputs move. A bit
  // driven at cycle c is captured by the first flop at the edge that ends it
  // and reaches scan_out after the last flop's edge, L edges later.
  initial begin
    rst_n     = 1'b1;
`ifdef SCAN_TOP
    in_valid     = 1'b0;
    in_data      = '0;
    status_ready = 1'b0;
`else
    bc_valid  = 1'b0;
    bc_commit = 1'b0;
    bc_cfg    = 1'b0;
    bc_data   = '0;
    spare_in  = '0;
`endif
    scan_en   = 1'b1;
    scan_in   = '0;
    for (int chain = 0; chain < Chains; chain++) begin
      errors[chain]      = 0;
      checked[chain]     = 0;
      first_error[chain] = -1;
    end

    @(negedge clk);
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int sent;
        logic expected;
        sent = cycle + 1 - chain_length(chain);
        if (sent >= 0) begin
          expected = pattern[sent][chain] ^ 1'(chain_length(chain) % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d length %0d checked %0d errors %0d first_error %0d",
               chain, chain_length(chain), checked[chain], errors[chain], first_error[chain]);
    end
    $display("shift done");
    $finish;
  end

endmodule
