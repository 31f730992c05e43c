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
  bf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_tref_rst_sync (
    .clk   (tref_clk),
    .reset (1'b0),
    .d     (tref_rst_n),
    .q     (tref_rst_n_sync)
  );

  assign tref_reset = ~tref_rst_n_sync;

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
