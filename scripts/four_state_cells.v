// ----------------------------------------------------------------------------
// four_state_cells.v : kit cell models for the four-state simulation
// ----------------------------------------------------------------------------
// Neither model has an initial value, so both start unknown as every other
// register does.
`timescale 1ps / 1ps

// Integrated clock gate: the enable (ENA or the test enable SE) is held in a
// latch that is transparent while CLK is low, and the gated clock is CLK
// ANDed with the latched enable.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Rising-edge D flip-flop with inverted output only: QN = ~D after the edge.
module DFFHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule
