// ----------------------------------------------------------------------------
// treherne_bf_model.sv : cycle-exact reference model of Treherne-BF
// ----------------------------------------------------------------------------
module treherne_bf_model #(
  parameter bit B_COMMIT_RULE      = 1'b0,
  parameter bit B_SATURATION_FLAGS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tref_clk,
  input  logic         tref_rst_n,
  input  logic         tref_strobe,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  output logic         status_valid,
  output logic [31:0]  status_data,
  input  logic         status_ready,
  output logic [7:0]   out_valid,
  output logic [223:0] out_data
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int SUBARRAYS   = 8;
  localparam int ENTRIES     = 256;
  localparam int HISTORY     = 256;
  localparam int FIFO_DEPTH  = 16;

  // The ingress register and the output register add two cycles to these
  // stages, which gives the 19 cycles from the input pins to the output pins.
  localparam int OUTPUT_STAGES = 17;

  // B stepping: a saturation sets its subarray's flag 15 edges after the end
  // of the sample's ingress cycle, one edge after the partition's output
  // register takes the sample.
  localparam int SATURATION_STAGES = 15;

  localparam logic [3:0] OP_WRITE_ENTRY = 4'd1;
  localparam logic [3:0] OP_SCHEDULE    = 4'd2;
  localparam logic [3:0] OP_WRITE_REG   = 4'd3;
  localparam logic [3:0] OP_READ_REG    = 4'd4;

  localparam logic [3:0] RESULT_DONE        = 4'd0;
  localparam logic [3:0] RESULT_BAD_OPCODE  = 4'd1;
  localparam logic [3:0] RESULT_BAD_ADDRESS = 4'd2;

  localparam logic [7:0] REG_CP_OFFSET     = 8'h00;
  localparam logic [7:0] REG_SAMPLE_COUNT  = 8'h01;
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR_FLAGS   = 8'h03;
  localparam logic [7:0] REG_DROP_COUNT    = 8'h04;
  localparam logic [7:0] REG_COMMIT_COUNT  = 8'h05;

  localparam int FLAG_BAD_OPCODE       = 0;
  localparam int FLAG_BAD_ADDRESS      = 1;
  localparam int FLAG_RESPONSE_DROPPED = 2;
  localparam int FLAG_COMMIT_OVERRUN   = 3;

  // --------------------------------------------------------------------------
  // Timing reference domain
  // --------------------------------------------------------------------------
  logic [1:0] tref_reset_pipe;
  logic       capture;
  logic       capture_armed;

  // cleared from the first edge that samples the reset low
  always @(posedge tref_clk) begin
    if (!tref_rst_n || !tref_reset_pipe[1]) begin
      capture       <= 1'b0;
      capture_armed <= 1'b0;
    end else begin
      capture       <= tref_strobe & capture_armed;
      capture_armed <= capture_armed | ~tref_strobe;
    end
    if (!tref_rst_n)
      tref_reset_pipe <= 2'b00;
    else
      tref_reset_pipe <= {tref_reset_pipe[0], 1'b1};
  end

  // --------------------------------------------------------------------------
  // Core state
  // --------------------------------------------------------------------------

  // reset and strobe synchronizers
  logic [2:0]   reset_pipe;
  logic [2:0]   strobe_sync;
  logic         strobe_last;
  wire          core_reset = !reset_pipe[2];

  // ingress register and response stage
  logic         ingress_valid;
  logic [191:0] ingress_data;
  logic         response_valid;
  logic [63:0]  response_packet;

  // registers
  logic [11:0]  cp_offset;
  logic [11:0]  sample_count;
  logic [11:0]  commit_index;
  logic         commit_at_offset;
  logic         commit_pending;
  logic         commit_seen;
  logic [3:0]   error_flags;
  logic [7:0]   subarray_flags;
  logic [15:0]  drop_count;
  logic [15:0]  commit_count;

  // response FIFO
  logic [31:0]  fifo_word [FIFO_DEPTH];
  int           fifo_head;
  int           fifo_count;

  // codebooks, staged entries and snapshots
  logic [127:0] codebook       [SUBARRAYS][ENTRIES];
  logic         entry_written  [SUBARRAYS][ENTRIES];
  logic [127:0] staged         [SUBARRAYS];
  logic [127:0] snapshot       [SUBARRAYS];
  logic         schedule_valid [3][SUBARRAYS];
  logic [127:0] schedule_entry [3][SUBARRAYS];

  // integer delay
  int           history        [SUBARRAYS][2][HISTORY];
  int           history_next   [SUBARRAYS];
  int           active_delay   [SUBARRAYS];
  logic         switch_pending [SUBARRAYS];
  int           switch_target  [SUBARRAYS];
  int           switch_count   [SUBARRAYS];

  // all-pass coefficients, taps and states, rail 0 is I and rail 1 is Q
  longint       coef_a         [SUBARRAYS];
  longint       coef_a2        [SUBARRAYS];
  longint       tap_x1         [SUBARRAYS][2];
  longint       tap_x2         [SUBARRAYS][2];
  longint       state_y1       [SUBARRAYS][2];
  longint       state_y2       [SUBARRAYS][2];

  // saturation events on their way to the subarray flags
  logic [7:0]   saturation_pipe [SATURATION_STAGES];

  // output pipeline
  logic [7:0]   pipe_valid     [OUTPUT_STAGES];
  logic [223:0] pipe_data      [OUTPUT_STAGES];

  // set when a SCHEDULE names an entry not written since reset, never reset
  logic         unwritten_schedule;

  // --------------------------------------------------------------------------
  // Status link
  // --------------------------------------------------------------------------
  assign status_valid = (fifo_count != 0);
  assign status_data  = (fifo_count != 0) ? fifo_word[fifo_head] : 32'h0;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  function automatic longint wrap22(input longint value);
    logic signed [21:0] low;
    low = value[21:0];
    return longint'(low);
  endfunction

  function automatic longint saturate14(input longint value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  function automatic void weigh(input logic [127:0] entry, input logic [191:0] beams,
                                output int sum_i, output int sum_q);
    logic signed [9:0]  weight_i;
    logic signed [9:0]  weight_q;
    logic signed [11:0] beam_i;
    logic signed [11:0] beam_q;
    int                 select;
    longint             exact_i;
    longint             exact_q;

    exact_i = 0;
    exact_q = 0;
    for (int k = 0; k < 4; k++) begin
      weight_i = entry[20*k +: 10];
      weight_q = entry[20*k+10 +: 10];
      select   = int'(entry[80+3*k +: 3]);
      beam_i   = beams[24*select +: 12];
      beam_q   = beams[24*select+12 +: 12];
      exact_i += longint'(beam_i) * longint'(weight_i) - longint'(beam_q) * longint'(weight_q);
      exact_q += longint'(beam_i) * longint'(weight_q) + longint'(beam_q) * longint'(weight_i);
    end
    sum_i = int'((exact_i + 256) >>> 9);
    sum_q = int'((exact_q + 256) >>> 9);
  endfunction

  function automatic longint allpass(input int s, input int rail, input longint x);
    longint a;
    longint a2;
    longint b;
    longint f;
    longint y;

    a  = coef_a[s];
    a2 = coef_a2[s];
    b  = 8192 - a2;
    f  = a * x + b * tap_x1[s][rail] - a * tap_x2[s][rail];
    y  = wrap22((16 * f + a2 * state_y2[s][rail] + 4096) >>> 13);

    tap_x2[s][rail]   = tap_x1[s][rail];
    tap_x1[s][rail]   = x;
    state_y2[s][rail] = state_y1[s][rail];
    state_y1[s][rail] = y;
    return y;
  endfunction

  // --------------------------------------------------------------------------
  // Registers and responses
  // --------------------------------------------------------------------------
  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      REG_CP_OFFSET:     return {4'h0, cp_offset};
      REG_SAMPLE_COUNT:  return {4'h0, sample_count};
      REG_COMMIT_STATUS: return {1'b0, commit_seen, commit_pending, commit_at_offset, commit_index};
      REG_ERROR_FLAGS:   return {subarray_flags, 4'h0, error_flags};
      REG_DROP_COUNT:    return drop_count;
      REG_COMMIT_COUNT:  return commit_count;
      default:           return 16'h0000;
    endcase
  endfunction

  function automatic logic [3:0] packet_result(input logic [3:0] opcode, input logic [7:0] address);
    case (opcode)
      OP_WRITE_ENTRY, OP_SCHEDULE:
        return RESULT_DONE;
      OP_WRITE_REG:
        return (address == REG_CP_OFFSET) ? RESULT_DONE : RESULT_BAD_ADDRESS;
      OP_READ_REG:
        return (address <= REG_COMMIT_COUNT) ? RESULT_DONE : RESULT_BAD_ADDRESS;
      default:
        return RESULT_BAD_OPCODE;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Subarray sample
  // --------------------------------------------------------------------------
  task automatic process_sample(input int s, input logic commit_now, input logic [191:0] beams,
                                output logic [27:0] sample, output logic saturated);
    int     weighted [2];
    longint delayed  [2];
    longint filtered;
    longint rounded  [2];

    if (commit_now)
      snapshot[s] = staged[s];

    weigh(snapshot[s], beams, weighted[0], weighted[1]);
    history[s][0][history_next[s]] = weighted[0];
    history[s][1][history_next[s]] = weighted[1];

    // integer delay state machine
    if (commit_now) begin
      switch_pending[s] = 1'b1;
      switch_target[s]  = int'(snapshot[s][99:92]);
      switch_count[s]   = 0;
    end
    if (switch_pending[s] && switch_count[s] == switch_target[s]) begin
      active_delay[s]   = switch_target[s];
      coef_a[s]         = longint'($signed(snapshot[s][113:100]));
      coef_a2[s]        = longint'($signed(snapshot[s][127:114]));
      switch_pending[s] = 1'b0;
    end
    for (int rail = 0; rail < 2; rail++) begin
      if (switch_pending[s] && switch_count[s] >= active_delay[s])
        delayed[rail] = 0;
      else
        delayed[rail] = history[s][rail][(history_next[s] - active_delay[s]) & (HISTORY - 1)];
    end
    if (switch_pending[s])
      switch_count[s]++;
    history_next[s] = (history_next[s] + 1) & (HISTORY - 1);

    // all-pass and output rounding
    saturated = 1'b0;
    for (int rail = 0; rail < 2; rail++) begin
      filtered      = allpass(s, rail, delayed[rail]);
      rounded[rail] = saturate14((filtered + 8) >>> 4);
      if (rounded[rail] != (filtered + 8) >>> 4)
        saturated = 1'b1;
    end
    sample = {rounded[1][13:0], rounded[0][13:0]};
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  task automatic clear_core();
    ingress_valid    = 1'b0;
    ingress_data     = '0;
    response_valid   = 1'b0;
    response_packet  = '0;
    cp_offset        = '0;
    sample_count     = '0;
    commit_index     = '0;
    commit_at_offset = 1'b0;
    commit_pending   = 1'b0;
    commit_seen      = 1'b0;
    error_flags      = '0;
    subarray_flags   = '0;
    drop_count       = '0;
    commit_count     = '0;
    fifo_head        = 0;
    fifo_count       = 0;

    for (int s = 0; s < SUBARRAYS; s++) begin
      for (int index = 0; index < ENTRIES; index++)
        entry_written[s][index] = 1'b0;
      for (int stage = 0; stage < 3; stage++)
        schedule_valid[stage][s] = 1'b0;
      staged[s]         = '0;
      snapshot[s]       = '0;
      history_next[s]   = 0;
      active_delay[s]   = 0;
      switch_pending[s] = 1'b0;
      switch_target[s]  = 0;
      switch_count[s]   = 0;
      coef_a[s]         = 0;
      coef_a2[s]        = 0;
      for (int rail = 0; rail < 2; rail++) begin
        tap_x1[s][rail]   = 0;
        tap_x2[s][rail]   = 0;
        state_y1[s][rail] = 0;
        state_y2[s][rail] = 0;
      end
    end

    for (int stage = 0; stage < OUTPUT_STAGES; stage++) begin
      pipe_valid[stage] = '0;
      pipe_data[stage]  = '0;
    end
    for (int stage = 0; stage < SATURATION_STAGES; stage++)
      saturation_pipe[stage] = '0;
    out_valid <= '0;
    out_data  <= '0;
  endtask

  initial
    unwritten_schedule = 1'b0;

  // --------------------------------------------------------------------------
  // Core clock edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic         in_reset;
    logic         event_now;
    logic         commit_now;
    logic         take_word;
    int           fifo_used;
    logic [3:0]   flags_set;
    logic [3:0]   flags_clear;
    logic [11:0]  next_cp_offset;
    logic [3:0]   opcode;
    logic [3:0]   result;
    logic [7:0]   address;
    logic [15:0]  data;
    logic [7:0]   mask;
    logic [27:0]  sample;
    logic [223:0] samples;
    logic         saturated;
    logic [7:0]   saturations;

    in_reset = !reset_pipe[2];

    if (in_reset) begin
      clear_core();
    end else begin
      event_now      = strobe_sync[2] && !strobe_last;
      commit_now     = ingress_valid && commit_pending && (!B_COMMIT_RULE || sample_count == cp_offset);
      take_word      = (fifo_count != 0) && status_ready;
      fifo_used      = fifo_count;
      flags_set      = '0;
      flags_clear    = '0;
      next_cp_offset = cp_offset;

      // response of the packet taken in the previous cycle
      if (response_valid) begin
        opcode  = response_packet[3:0];
        address = response_packet[27:20];
        result  = packet_result(opcode, address);
        data    = '0;
        if (opcode == OP_READ_REG && result == RESULT_DONE)
          data = register_value(address);
        if (opcode == OP_WRITE_REG && result == RESULT_DONE)
          next_cp_offset = response_packet[43:32];
        if (result == RESULT_BAD_OPCODE)
          flags_set[FLAG_BAD_OPCODE] = 1'b1;
        if (result == RESULT_BAD_ADDRESS)
          flags_set[FLAG_BAD_ADDRESS] = 1'b1;

        if (fifo_used == FIFO_DEPTH) begin
          flags_set[FLAG_RESPONSE_DROPPED] = 1'b1;
          if (drop_count != 16'hFFFF)
            drop_count = drop_count + 16'd1;
        end else begin
          fifo_word[(fifo_head + fifo_used) % FIFO_DEPTH] = {data, result, opcode, response_packet[11:4]};
          fifo_count = fifo_count + 1;
          if (opcode == OP_READ_REG && address == REG_ERROR_FLAGS)
            flags_clear = 4'hF;
        end
      end

      // host takes the word on status_data
      if (take_word) begin
        fifo_head  = (fifo_head + 1) % FIFO_DEPTH;
        fifo_count = fifo_count - 1;
      end

      // scheduler and registers
      if (event_now && commit_pending)
        flags_set[FLAG_COMMIT_OVERRUN] = 1'b1;
      error_flags = (error_flags & ~flags_clear) | flags_set;
      if (B_SATURATION_FLAGS)
        subarray_flags = (subarray_flags & ~{8{flags_clear[0]}}) | saturation_pipe[SATURATION_STAGES-1];

      if (commit_now) begin
        commit_index     = sample_count;
        commit_at_offset = (sample_count <= cp_offset);
        commit_seen      = 1'b1;
        commit_count     = commit_count + 16'd1;
      end
      if (event_now)
        commit_pending = 1'b1;
      else if (commit_now)
        commit_pending = 1'b0;

      if (event_now)
        sample_count = '0;
      else if (ingress_valid && sample_count != 12'hFFF)
        sample_count = sample_count + 12'd1;
      cp_offset = next_cp_offset;

      // schedules that entered three cycles ago reach the staged entries
      for (int s = 0; s < SUBARRAYS; s++)
        if (schedule_valid[2][s])
          staged[s] = schedule_entry[2][s];
      for (int stage = 2; stage > 0; stage--)
        for (int s = 0; s < SUBARRAYS; s++) begin
          schedule_valid[stage][s] = schedule_valid[stage-1][s];
          schedule_entry[stage][s] = schedule_entry[stage-1][s];
        end
      for (int s = 0; s < SUBARRAYS; s++)
        schedule_valid[0][s] = 1'b0;

      // sample through the subarrays
      samples     = '0;
      saturations = '0;
      if (ingress_valid)
        for (int s = 0; s < SUBARRAYS; s++) begin
          process_sample(s, commit_now, ingress_data, sample, saturated);
          samples[28*s +: 28] = sample;
          saturations[s]      = saturated;
        end
      for (int stage = SATURATION_STAGES - 1; stage > 0; stage--)
        saturation_pipe[stage] = saturation_pipe[stage-1];
      saturation_pipe[0] = saturations;

      // packet into the subarrays
      opcode  = ingress_data[3:0];
      mask    = ingress_data[19:12];
      address = ingress_data[27:20];
      if (!ingress_valid && opcode == OP_WRITE_ENTRY)
        for (int s = 0; s < SUBARRAYS; s++)
          if (mask[s]) begin
            codebook[s][address]      = ingress_data[191:64];
            entry_written[s][address] = 1'b1;
          end
      if (!ingress_valid && opcode == OP_SCHEDULE)
        for (int s = 0; s < SUBARRAYS; s++)
          if (mask[s]) begin
            if (!entry_written[s][address]) begin
              unwritten_schedule = 1'b1;
              $display("MODEL subarray %0d: SCHEDULE of entry %0d, not written since reset", s, address);
            end
            schedule_valid[0][s] = 1'b1;
            schedule_entry[0][s] = codebook[s][address];
          end
      response_valid  = !ingress_valid && opcode != 4'd0;
      response_packet = ingress_data[63:0];

      // output pipeline
      for (int s = 0; s < SUBARRAYS; s++)
        if (pipe_valid[OUTPUT_STAGES-1][s])
          out_data[28*s +: 28] <= pipe_data[OUTPUT_STAGES-1][28*s +: 28];
      out_valid <= pipe_valid[OUTPUT_STAGES-1];
      for (int stage = OUTPUT_STAGES - 1; stage > 0; stage--) begin
        pipe_valid[stage] = pipe_valid[stage-1];
        pipe_data[stage]  = pipe_data[stage-1];
      end
      pipe_valid[0] = ingress_valid ? 8'hFF : 8'h00;
      pipe_data[0]  = samples;

      ingress_valid = in_valid;
      ingress_data  = in_data;
    end

    // synchronizers
    if (in_reset) begin
      strobe_sync <= 3'b111;
      strobe_last <= 1'b1;
    end else begin
      strobe_sync <= {strobe_sync[1:0], capture};
      strobe_last <= strobe_sync[2];
    end
    reset_pipe <= {reset_pipe[1:0], rst_n};
  end

endmodule
