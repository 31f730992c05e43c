// ----------------------------------------------------------------------------
// bf_strobe_capture.sv : slot strobe capture in the tref_clk domain
// ----------------------------------------------------------------------------
module bf_strobe_capture (
  input  logic tref_clk,
  input  logic tref_rst_n,
  input  logic tref_strobe,
  output logic capture
);

  logic tref_rst_n_sync;
  logic tref_reset;
  logic armed;

  // ---------------------------------------------------------------- reset synchronizer
  // The pin clears the stages and both registers below from the first edge
  // that samples it low, so that no register here acts on its power-up value
  // while the reset lasts. The release still comes through both stages.
  bf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_tref_rst_sync (
    .clk   (tref_clk),
    .reset (~tref_rst_n),
    .d     (1'b1),
    .q     (tref_rst_n_sync)
  );

  assign tref_reset = ~tref_rst_n | ~tref_rst_n_sync;

  // ---------------------------------------------------------------- arming
  // The capture register is held low after a reset until the strobe has been
  // sampled low once, so a strobe that stays high through the reset is not
  // taken as a new slot.
  always_ff @(posedge tref_clk) begin
    if (tref_reset) begin
      armed <= 1'b0;
    end else if (!tref_strobe) begin
      armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- capture
  always_ff @(posedge tref_clk) begin
    if (tref_reset) begin
      capture <= 1'b0;
    end else begin
      capture <= armed & tref_strobe;
    end
  end

endmodule
