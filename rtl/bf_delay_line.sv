// ----------------------------------------------------------------------------
// bf_delay_line.sv : integer delay of 0 to 255 samples
// ----------------------------------------------------------------------------
module bf_delay_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        valid_p4,
  input  logic        commit_p4,
  input  logic [31:0] sample_p4,
  input  logic [7:0]  commit_delay,
  output logic        switch_due,
  output logic        valid_p6,
  output logic [31:0] sample_p6
);

  // ---- Switch state --------------------------------------------------------
  logic [7:0]  write_index;
  logic [7:0]  active_delay;
  logic        switch_pending;
  logic [7:0]  switch_count;
  logic        sample_clk;

  logic        commit;
  logic        pending;
  logic [7:0]  count;
  logic [7:0]  delay;
  logic        waiting;
  logic        zero_fill;
  logic [7:0]  read_index;
  logic        from_current;
  logic        from_pair;

  // Steps of one sample: a commit restarts the switch, a due switch takes
  // the new delay, and a switch still waiting sends zeros once its count has
  // reached the old delay.
  assign commit       = valid_p4 & commit_p4;
  assign pending      = commit | switch_pending;
  assign count        = commit ? 8'd0 : switch_count;
  assign switch_due   = valid_p4 & pending & (count == commit_delay);
  assign delay        = switch_due ? commit_delay : active_delay;
  assign waiting      = pending & ~switch_due;
  assign zero_fill    = waiting & (count >= delay);
  assign read_index   = write_index - delay;
  assign from_current = (delay == 8'd0);
  assign from_pair    = (delay == 8'd1) & write_index[0];

  bf_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (valid_p4 | reset),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      write_index    <= '0;
      active_delay   <= '0;
      switch_pending <= 1'b0;
      switch_count   <= '0;
    end else begin
      write_index    <= write_index + 8'd1;
      active_delay   <= delay;
      switch_pending <= waiting;
      switch_count   <= count + 8'd1;
    end
  end

  // ---- Pair register and SRAM ----------------------------------------------
  // Even samples wait in the pair register and are written with the next odd
  // one. A delay of 0, or of 1 on an odd sample, would read the word being
  // written, so those samples bypass the SRAM.
  logic [31:0] pair_sample;
  logic        pair_clk;
  logic        read_enable;
  logic        write_enable;
  logic [63:0] read_data;

  bf_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    ((valid_p4 & ~write_index[0]) | reset),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sample <= sample_p4;
  end

  assign read_enable  = valid_p4 & ~reset & ~zero_fill & ~from_current & ~from_pair;
  assign write_enable = valid_p4 & ~reset & write_index[0];

  bf_delay_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_index[7:1]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_index[7:1]),
    .write_data    ({sample_p4, pair_sample})
  );

  // ---- Read stage (P5) -----------------------------------------------------
  logic        valid_p5;
  logic        zero_p5;
  logic        bypass_p5;
  logic        high_half_p5;
  logic [31:0] bypass_sample_p5;

  always_ff @(posedge sample_clk) begin
    zero_p5          <= zero_fill;
    bypass_p5        <= from_current | from_pair;
    high_half_p5     <= read_index[0];
    bypass_sample_p5 <= from_current ? sample_p4 : pair_sample;
  end

  always_ff @(posedge clk) begin
    valid_p5 <= valid_p4 & ~reset;
  end

  // ---- Output register (P6) ------------------------------------------------
  logic output_clk;

  bf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (valid_p5 | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (zero_p5) begin
      sample_p6 <= '0;
    end else if (bypass_p5) begin
      sample_p6 <= bypass_sample_p5;
    end else if (high_half_p5) begin
      sample_p6 <= read_data[63:32];
    end else begin
      sample_p6 <= read_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    valid_p6 <= valid_p5 & ~reset;
  end

endmodule
