// ----------------------------------------------------------------------------
// bf_config.sv : configuration packet decode
// ----------------------------------------------------------------------------
module bf_config (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        ingress_packet,
  input  logic [3:0]  packet_opcode,
  input  logic [7:0]  packet_tag,
  input  logic [7:0]  packet_mask,
  input  logic [7:0]  packet_index,
  input  logic [11:0] packet_value,
  output logic [7:0]  cfg_strobe,
  output logic        request_valid,
  output logic [3:0]  request_opcode,
  output logic [7:0]  request_tag,
  output logic        request_bad_opcode,
  output logic        request_bad_address,
  output logic [5:0]  request_read,
  output logic        request_write_offset,
  output logic [11:0] request_value
);

  localparam logic [3:0] WRITE_ENTRY    = 4'd1;
  localparam logic [3:0] SCHEDULE       = 4'd2;
  localparam logic [3:0] WRITE_REG      = 4'd3;
  localparam logic [3:0] READ_REG       = 4'd4;
  localparam logic [7:0] CP_OFFSET      = 8'h00;
  localparam int         REGISTER_COUNT = 6;

  logic                      partition_packet;
  logic                      register_write;
  logic                      register_read;
  logic                      opcode_unknown;
  logic                      address_bad;
  logic [REGISTER_COUNT-1:0] read_select;
  logic                      request_clk;

  // ---------------------------------------------------------------- opcode
  assign partition_packet = (packet_opcode == WRITE_ENTRY) | (packet_opcode == SCHEDULE);
  assign register_write   = packet_opcode == WRITE_REG;
  assign register_read    = packet_opcode == READ_REG;
  assign opcode_unknown   = packet_opcode > READ_REG;

  // ---------------------------------------------------------------- register address
  assign address_bad = (register_write & (packet_index != CP_OFFSET))
                     | (register_read & (packet_index >= 8'(REGISTER_COUNT)));

  for (genvar address = 0; address < REGISTER_COUNT; address++) begin : g_read_select
    assign read_select[address] = register_read & (packet_index == 8'(address));
  end

  // ---------------------------------------------------------------- partition strobes
  assign cfg_strobe = {8{ingress_packet & partition_packet}} & packet_mask;

  // ---------------------------------------------------------------- request register
  always_ff @(posedge clk) begin
    if (rst_core) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ingress_packet;
    end
  end

  bf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (ingress_packet | rst_core),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_opcode       <= packet_opcode;
    request_tag          <= packet_tag;
    request_bad_opcode   <= opcode_unknown;
    request_bad_address  <= address_bad;
    request_read         <= read_select;
    request_write_offset <= register_write & (packet_index == CP_OFFSET);
    request_value        <= packet_value;
  end

endmodule
