// ----------------------------------------------------------------------------
// bf_scheduler.sv : strobe synchronizer, sample counter and commit
// ----------------------------------------------------------------------------
module bf_scheduler (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        capture,
  input  logic        sample_held,
  input  logic        offset_write,
  input  logic [11:0] offset_value,
  output logic        commit_beat,
  output logic        overrun_event,
  output logic [11:0] cp_offset,
  output logic [11:0] sample_count,
  output logic [14:0] commit_status,
  output logic [15:0] commit_count
);

  localparam logic [11:0] COUNT_LIMIT = 12'hFFF;

  logic        strobe_level;
  logic        strobe_previous;
  logic        strobe_event;
  logic        commit_pending;
  logic [11:0] commit_index;
  logic        commit_in_prefix;
  logic        commit_seen;
  logic        offset_clk;
  logic        commit_clk;

  // ---------------------------------------------------------------- strobe synchronizer
  // The stages and the previous value reset to 1, so a strobe level that is
  // already high when the core reset ends is not taken as a rising edge.
  bf_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b1)
  ) u_strobe_sync (
    .clk   (clk),
    .reset (rst_core),
    .d     (capture),
    .q     (strobe_level)
  );

  always_ff @(posedge clk) begin
    if (rst_core) begin
      strobe_previous <= 1'b1;
    end else begin
      strobe_previous <= strobe_level;
    end
  end

  assign strobe_event = strobe_level & ~strobe_previous & ~rst_core;

  // ---------------------------------------------------------------- CP offset
  bf_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_write | rst_core),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (rst_core) begin
      cp_offset <= '0;
    end else begin
      cp_offset <= offset_value;
    end
  end

  // ---------------------------------------------------------------- sample counter
  always_ff @(posedge clk) begin
    if (rst_core) begin
      sample_count <= '0;
    end else if (strobe_event) begin
      sample_count <= '0;
    end else if (sample_held && (sample_count != COUNT_LIMIT)) begin
      sample_count <= sample_count + 12'd1;
    end
  end

  // ---------------------------------------------------------------- commit beat
  // Kept as one AND beside the counter and the offset register, because the
  // metal-only commit rule adds the equality of the two to this term.
  assign commit_beat = commit_pending & sample_held;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      commit_pending <= 1'b0;
    end else if (strobe_event) begin
      commit_pending <= 1'b1;
    end else if (commit_beat) begin
      commit_pending <= 1'b0;
    end
  end

  assign overrun_event = strobe_event & commit_pending;

  // ---------------------------------------------------------------- commit status
  bf_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_beat | rst_core),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (rst_core) begin
      commit_index     <= '0;
      commit_in_prefix <= 1'b0;
      commit_seen      <= 1'b0;
      commit_count     <= '0;
    end else begin
      commit_index     <= sample_count;
      commit_in_prefix <= (sample_count <= cp_offset);
      commit_seen      <= 1'b1;
      commit_count     <= commit_count + 16'd1;
    end
  end

  assign commit_status = {commit_seen, commit_pending, commit_in_prefix, commit_index};

endmodule
