// ----------------------------------------------------------------------------
// bf_spare_flop.sv : spare flip-flop for metal-only changes
// ----------------------------------------------------------------------------
// The kit cell is instantiated so that synthesis keeps the flop even when its
// input is tied. Its output is the inverted one, as on every ASAP7 flop.
module bf_spare_flop (
  input  logic clk,
  input  logic d,
  output logic q_n
);

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (d),
    .QN  (q_n)
  );

endmodule
