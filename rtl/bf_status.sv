// ----------------------------------------------------------------------------
// bf_status.sv : responses, register reads, error flags and drop count
// ----------------------------------------------------------------------------
module bf_status (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [3:0]  request_opcode,
  input  logic [7:0]  request_tag,
  input  logic        request_bad_opcode,
  input  logic        request_bad_address,
  input  logic [5:0]  request_read,
  input  logic        request_write_offset,
  input  logic        fifo_full,
  input  logic [11:0] cp_offset,
  input  logic [11:0] sample_count,
  input  logic [14:0] commit_status,
  input  logic [15:0] commit_count,
  input  logic [7:0]  subarray_flags,
  input  logic        overrun_event,
  output logic        offset_write,
  output logic        response_write,
  output logic [31:0] response_word
);

  localparam int CP_OFFSET     = 0;
  localparam int SAMPLE_COUNT  = 1;
  localparam int COMMIT_STATUS = 2;
  localparam int ERROR_FLAGS   = 3;
  localparam int DROP_COUNT    = 4;
  localparam int COMMIT_COUNT  = 5;

  logic        response_drop;
  logic        response_kept;
  logic [3:0]  error_events;
  logic        error_clear;
  logic [3:0]  error_flags;
  logic [15:0] error_word;
  logic [15:0] drop_count;
  logic        drop_clk;
  logic [15:0] read_data;
  logic [3:0]  response_result;

  // ---------------------------------------------------------------- response strobes
  assign response_write = request_valid & ~rst_core;
  assign response_drop  = response_write & fifo_full;
  assign response_kept  = response_write & ~fifo_full;

  // A WRITE_REG acts even when its response is dropped.
  assign offset_write = response_write & request_write_offset;

  // ---------------------------------------------------------------- error flags
  assign error_events[0] = response_write & request_bad_opcode;
  assign error_events[1] = response_write & request_bad_address;
  assign error_events[2] = response_drop;
  assign error_events[3] = overrun_event;

  // The error word is cleared by this one net, asserted by the core reset and
  // by a read of the error word whose response is written. The sticky subarray
  // flags of the metal-only respin are cleared by the same net.
  assign error_clear = rst_core | (response_kept & request_read[ERROR_FLAGS]);

  always_ff @(posedge clk) begin
    error_flags <= (error_flags & ~{4{error_clear}}) | error_events;
  end

  assign error_word = {subarray_flags, 4'b0000, error_flags};

  // ---------------------------------------------------------------- drop count
  bf_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (response_drop | rst_core),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (rst_core) begin
      drop_count <= '0;
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------- read data
  assign read_data = ({16{request_read[CP_OFFSET]}}     & {4'b0000, cp_offset})
                   | ({16{request_read[SAMPLE_COUNT]}}  & {4'b0000, sample_count})
                   | ({16{request_read[COMMIT_STATUS]}} & {1'b0, commit_status})
                   | ({16{request_read[ERROR_FLAGS]}}   & error_word)
                   | ({16{request_read[DROP_COUNT]}}    & drop_count)
                   | ({16{request_read[COMMIT_COUNT]}}  & commit_count);

  // ---------------------------------------------------------------- response word
  assign response_result = {2'b00, request_bad_address, request_bad_opcode};
  assign response_word   = {read_data, response_result, request_opcode, request_tag};

endmodule
