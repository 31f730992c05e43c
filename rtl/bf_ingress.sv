// ----------------------------------------------------------------------------
// bf_ingress.sv : ingress register at the west edge
// ----------------------------------------------------------------------------
module bf_ingress (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  output logic         ingress_valid,
  output logic         ingress_packet,
  output logic [191:0] ingress_data
);

  logic packet_beat;

  // beat type
  assign packet_beat = ~in_valid & (|in_data[3:0]);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ingress_valid  <= 1'b0;
      ingress_packet <= 1'b0;
    end else begin
      ingress_valid  <= in_valid;
      ingress_packet <= packet_beat;
    end
  end

  // beat contents
  always_ff @(posedge clk) begin
    ingress_data <= in_data;
  end

endmodule
