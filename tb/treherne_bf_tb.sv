// ----------------------------------------------------------------------------
// treherne_bf_tb.sv : self-checking top-level testbench of Treherne-BF
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module treherne_bf_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int     SUBARRAYS      = 8;
  localparam int     LATENCY        = 19;
  localparam longint CLK_START_PS   = 1000;
  localparam longint TREF_START_PS  = 1500;
  localparam longint TREF_PERIOD_PS = 8138;
  localparam real    TARGET_MSPS    = 983.04;
  localparam int     MAX_REPORTS    = 12;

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

  localparam logic [15:0] FLAG_BAD_OPCODE       = 16'h0001;
  localparam logic [15:0] FLAG_BAD_ADDRESS      = 16'h0002;
  localparam logic [15:0] FLAG_RESPONSE_DROPPED = 16'h0004;
  localparam logic [15:0] FLAG_COMMIT_OVERRUN   = 16'h0008;

  typedef enum int {QUIET, RATE, BURSTS} traffic_t;
  typedef enum int {DATA_RANDOM, DATA_MODERATE, DATA_CONSTANT, DATA_EXTREME, DATA_ZERO} data_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;
  typedef enum int {TEST_NONE, TEST_WORKLOAD, TEST_IDLE_RUNS, TEST_DELAYS, TEST_SCHEDULE, TEST_STATUS,
                    TEST_SATURATION, TEST_CORE_RESET, TEST_TREF_RESET, TEST_BOTH_RESETS, TEST_RANDOM} test_t;

  typedef enum int {ENTRY_NONE, ENTRY_GIVEN, ENTRY_REALISTIC, ENTRY_UNITY, ENTRY_EXTREME} entry_kind_t;

  // Beats are queued as descriptions and turned into bus values by the
  // engine alone. Verilator inlines every function, and building the wide
  // values at each call site made the test process too large to compile.
  typedef struct {
    logic         valid;
    data_t        mode;
    int           raw_slot;
    int           at;
    logic [3:0]   opcode;
    logic [7:0]   tag;
    logic [7:0]   mask;
    logic [7:0]   index;
    logic [15:0]  value;
    entry_kind_t  entry_kind;
    int           gain;
    int           beam;
    int           delay;
    int           entry_slot;
  } beat_t;

  // --------------------------------------------------------------------------
  // Design and model
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         tref_clk;
  logic         tref_rst_n;
  logic         tref_strobe;
  logic         in_valid;
  logic [191:0] in_data;
  logic         status_ready;
  logic         scan_en;
  logic [4:0]   scan_in;

  wire          dut_status_valid;
  wire  [31:0]  dut_status_data;
  wire  [7:0]   dut_out_valid;
  wire  [223:0] dut_out_data;
  wire  [4:0]   scan_out;

  wire          model_status_valid;
  wire  [31:0]  model_status_data;
  wire  [7:0]   model_out_valid;
  wire  [223:0] model_out_data;

  treherne_bf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tref_clk     (tref_clk),
    .tref_rst_n   (tref_rst_n),
    .tref_strobe  (tref_strobe),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .status_valid (dut_status_valid),
    .status_data  (dut_status_data),
    .status_ready (status_ready),
    .out_valid    (dut_out_valid),
    .out_data     (dut_out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  treherne_bf_model model (
    .clk          (clk),
    .rst_n        (rst_n),
    .tref_clk     (tref_clk),
    .tref_rst_n   (tref_rst_n),
    .tref_strobe  (tref_strobe),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .status_valid (model_status_valid),
    .status_data  (model_status_data),
    .status_ready (status_ready),
    .out_valid    (model_out_valid),
    .out_data     (model_out_data)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string  test_name;
  int     seed;
  real    period_ns;
  longint clk_period_ps;
  longint clk_high_ps;
  longint clk_low_ps;
  int     max_cycles;
  int     errors;
  string  first_error;
  int     edges;
  longint tref_edges;
  test_t  selected;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks run on a 1 ps grid from fixed origins. A tref_clk rise that
  // would land on a clk rise is moved 1 ps later, so that the strobe capture
  // never races the first synchronizer stage.
  function automatic longint clk_rise_ps(input longint k);
    return CLK_START_PS + (k - 1) * clk_period_ps;
  endfunction

  function automatic longint tref_rise_ps(input longint j);
    longint rise;
    rise = TREF_START_PS + (j - 1) * TREF_PERIOD_PS;
    if (rise >= CLK_START_PS && (rise - CLK_START_PS) % clk_period_ps == 0)
      rise += 1;
    return rise;
  endfunction

  function automatic longint clk_edge_after(input longint time_ps);
    if (time_ps < CLK_START_PS)
      return 1;
    return (time_ps - CLK_START_PS) / clk_period_ps + 2;
  endfunction

  function automatic longint tref_edge_after(input longint time_ps);
    longint j;
    j = (time_ps - TREF_START_PS) / TREF_PERIOD_PS + 1;
    if (j < 1)
      j = 1;
    while (tref_rise_ps(j) <= time_ps)
      j++;
    return j;
  endfunction

  // $realtime is copied to a variable first because Verilator 5.046
  // returns whole units when $realtime stands inside a longer expression.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'($rtoi(time_ns * 1000.0 + 0.5));
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint delta;
    delta = time_ps - now_ps();
    if (delta > 0)
      #(delta / 1000.0);
  endtask

  initial begin
    clk = 1'b0;
    wait (clk_period_ps != 0);
    #(CLK_START_PS / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #(clk_low_ps / 1000.0);
    end
  end

  initial begin
    longint rise;
    longint time_ps;
    tref_clk = 1'b0;
    time_ps  = 0;
    wait (clk_period_ps != 0);
    for (longint j = 1; ; j++) begin
      rise = tref_rise_ps(j);
      #((rise - time_ps) / 1000.0);
      tref_clk = 1'b1;
      #((TREF_PERIOD_PS / 2) / 1000.0);
      tref_clk = 1'b0;
      time_ps = rise + TREF_PERIOD_PS / 2;
    end
  end

  always @(posedge clk)
    edges++;

  always @(posedge tref_clk)
    tref_edges++;

  function automatic int now_cycle();
    return edges + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  function automatic void conclude();
    $display("FIGURE cycles %0d", edges);
    if (errors == 0 && model.unwritten_schedule) begin
      errors++;
      first_error = "a SCHEDULE named an entry not written since reset";
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s errors=%0d first: %s", test_name, errors, first_error);
      $error("%s", first_error);
      $finish;
    end
  endfunction

  function automatic void fail(input string message);
    string line;
    line = $sformatf("test=%s cycle %0d: %s", test_name, now_cycle(), message);
    errors++;
    if (errors == 1)
      first_error = line;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s", line);
  endfunction

  function automatic string sample_text(input logic [27:0] sample);
    return $sformatf("I=%0d Q=%0d", $signed(sample[13:0]), $signed(sample[27:14]));
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus state
  // --------------------------------------------------------------------------
  beat_t        script [$];
  beat_t        packets [$];
  logic [191:0] raw_beats [$];
  logic [127:0] given_entries [$];
  traffic_t     traffic;
  data_t        data_mode;
  logic [191:0] constant_beams;
  int           rate_num;
  int           rate_den;
  int           rate_acc;
  int           burst_min;
  int           burst_max;
  int           burst_left;
  int           idle_left;
  int           idle_max;
  int           idle_pattern [$];
  int           idle_index;
  logic         idle_noise;
  logic         reserved_noise;
  ready_t       ready_mode;
  int           ready_percent;
  int           ready_high_cycle;
  logic [7:0]   directed_tag;

  // --------------------------------------------------------------------------
  // Monitor state
  // --------------------------------------------------------------------------
  logic         compare_on;
  logic         reset_previous;
  int           sample_cycles [SUBARRAYS][$];
  logic [7:0]   expect_zero;
  logic [31:0]  responses [$];
  int           impulse_cycle;
  int           impulse_latency [SUBARRAYS];
  int           latency_min;
  int           latency_max;
  int           window_start;
  int           window_end;
  int           window_count [SUBARRAYS];
  int           watch_from;
  int           first_output;
  int           count_from;
  int           samples_counted;
  int           saturated_high;
  int           saturated_low;

  // --------------------------------------------------------------------------
  // Beat generation
  // --------------------------------------------------------------------------

  function automatic logic [11:0] beam_value(input int value);
    return value[11:0];
  endfunction

  // Loops over the wide buses use variable bounds, which Verilator does not
  // unroll.
  int beam_parts = 16;
  int entry_weights = 4;

  function automatic logic [191:0] beam_sample(input data_t mode, input logic [191:0] constant);
    logic [191:0] beams;
    int           pick;
    beams = '0;
    for (int part = 0; part < beam_parts; part++) begin
      case (mode)
        DATA_RANDOM:
          beams[12*part +: 12] = 12'($urandom());
        DATA_MODERATE:
          beams[12*part +: 12] = beam_value($urandom_range(1400) - 700);
        DATA_CONSTANT:
          beams[12*part +: 12] = constant[12*part +: 12];
        DATA_EXTREME: begin
          pick = $urandom_range(4);
          case (pick)
            0, 1:    beams[12*part +: 12] = 12'h800;
            2:       beams[12*part +: 12] = 12'h7FF;
            3:       beams[12*part +: 12] = 12'h801;
            default: beams[12*part +: 12] = 12'($urandom());
          endcase
        end
        default:
          beams[12*part +: 12] = 12'h000;
      endcase
    end
    return beams;
  endfunction

  function automatic beat_t packet(input logic [3:0] opcode, input logic [7:0] tag, input logic [7:0] mask,
                                   input logic [7:0] index, input logic [15:0] value);
    beat_t beat;
    beat.valid      = 1'b0;
    beat.mode       = DATA_ZERO;
    beat.raw_slot   = -1;
    beat.at         = 0;
    beat.opcode     = opcode;
    beat.tag        = tag;
    beat.mask       = mask;
    beat.index      = index;
    beat.value      = value;
    beat.entry_kind = ENTRY_NONE;
    beat.gain       = 0;
    beat.beam       = 0;
    beat.delay      = 0;
    beat.entry_slot = -1;
    return beat;
  endfunction

  function automatic beat_t sample_beat(input data_t mode);
    beat_t beat;
    beat       = packet(4'd0, 8'h0, 8'h0, 8'h0, 16'h0);
    beat.valid = 1'b1;
    beat.mode  = mode;
    return beat;
  endfunction

  function automatic beat_t raw_beat(input logic valid, input logic [191:0] data);
    beat_t beat;
    beat       = packet(4'd0, 8'h0, 8'h0, 8'h0, 16'h0);
    beat.valid    = valid;
    beat.raw_slot = raw_beats.size();
    raw_beats.push_back(data);
    return beat;
  endfunction

  function automatic beat_t entry_packet(input logic [7:0] tag, input logic [7:0] mask, input logic [7:0] index,
                                         input entry_kind_t kind, input int gain, input int beam, input int delay);
    beat_t beat;
    beat            = packet(OP_WRITE_ENTRY, tag, mask, index, 16'h0);
    beat.entry_kind = kind;
    beat.gain       = gain;
    beat.beam       = beam;
    beat.delay      = delay;
    return beat;
  endfunction

  function automatic beat_t packet_or_idle();
    if (packets.size() != 0)
      return packets.pop_front();
    return packet(4'd0, 8'h0, 8'h0, 8'h0, 16'h0);
  endfunction

  function automatic int next_idle_run();
    int run;
    if (idle_pattern.size() == 0)
      return $urandom_range(idle_max);
    run = idle_pattern[idle_index];
    idle_index = (idle_index + 1) % idle_pattern.size();
    return run;
  endfunction

  function automatic beat_t next_beat(input int cycle_now);
    if (script.size() != 0 && script[0].at != 0 && script[0].at < cycle_now) begin
      fail($sformatf("testbench: scripted beat for cycle %0d came too late", script[0].at));
      void'(script.pop_front());
    end
    if (script.size() != 0 && (script[0].at == 0 || script[0].at == cycle_now))
      return script.pop_front();

    case (traffic)
      RATE: begin
        rate_acc += rate_num;
        if (rate_acc >= rate_den) begin
          rate_acc -= rate_den;
          return sample_beat(data_mode);
        end
        return packet_or_idle();
      end
      BURSTS: begin
        if (burst_left == 0 && idle_left == 0) begin
          burst_left = $urandom_range(burst_max, burst_min);
          idle_left  = next_idle_run();
        end
        if (burst_left > 0) begin
          burst_left--;
          return sample_beat(data_mode);
        end
        idle_left--;
        return packet_or_idle();
      end
      default:
        return packet_or_idle();
    endcase
  endfunction

  function automatic logic next_ready(input int cycle_now);
    if (cycle_now == ready_high_cycle)
      return 1'b1;
    case (ready_mode)
      READY_LOW:    return 1'b0;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      default:      return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  function automatic void compare_outputs();
    logic [27:0] expected;
    logic [27:0] seen;
    if (dut_out_valid !== model_out_valid)
      fail($sformatf("out_valid expected %b seen %b", model_out_valid, dut_out_valid));
    for (int s = 0; s < SUBARRAYS; s++) begin
      expected = model_out_data[28*s +: 28];
      seen     = dut_out_data[28*s +: 28];
      if (seen !== expected)
        fail($sformatf("out_data subarray %0d expected %s seen %s (valid %b)",
                       s, sample_text(expected), sample_text(seen), model_out_valid[s]));
    end
    if (dut_status_valid !== model_status_valid)
      fail($sformatf("status_valid expected %b seen %b", model_status_valid, dut_status_valid));
    if (dut_status_data !== model_status_data)
      fail($sformatf("status_data expected %h seen %h", model_status_data, dut_status_data));
  endfunction

  function automatic void check_outputs(input int cycle_now);
    logic [27:0] seen;
    int          latency;

    // samples cut off by a core reset never leave
    if (reset_previous)
      for (int s = 0; s < SUBARRAYS; s++)
        sample_cycles[s].delete();

    if (!compare_on)
      return;
    compare_outputs();

    for (int s = 0; s < SUBARRAYS; s++) begin
      seen = dut_out_data[28*s +: 28];
      if (dut_out_valid[s] === 1'b1) begin
        if (sample_cycles[s].size() == 0) begin
          fail($sformatf("subarray %0d sent a sample that was never taken", s));
        end else begin
          latency = cycle_now - sample_cycles[s].pop_front();
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("subarray %0d latency %0d cycles, expected %0d", s, latency, LATENCY));
        end
        if (expect_zero[s] && seen != 0)
          fail($sformatf("subarray %0d sent %s where a cleared entry gives zero", s, sample_text(seen)));
        if (impulse_cycle > 0 && impulse_latency[s] < 0 && seen != 0)
          impulse_latency[s] = cycle_now - impulse_cycle;
        if (cycle_now >= window_start + LATENCY && cycle_now < window_end + LATENCY)
          window_count[s]++;
        if ($signed(seen[13:0]) == 8191 || $signed(seen[27:14]) == 8191)
          saturated_high++;
        if ($signed(seen[13:0]) == -8192 || $signed(seen[27:14]) == -8192)
          saturated_low++;
      end
      if (sample_cycles[s].size() != 0 && sample_cycles[s][0] + LATENCY < cycle_now) begin
        fail($sformatf("subarray %0d lost the sample of cycle %0d", s, sample_cycles[s][0]));
        void'(sample_cycles[s].pop_front());
      end
    end

    if (watch_from > 0 && first_output == 0 && cycle_now >= watch_from && dut_out_valid != 0)
      first_output = cycle_now;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and monitor engine
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    int    cycle_now;
    beat_t beat;

    cycle_now = now_cycle();
    check_outputs(cycle_now);

    beat     = next_beat(cycle_now);
    in_valid = beat.valid;
    in_data  = beat_bits(beat);
    if (beat.valid && !model.core_reset)
      for (int s = 0; s < SUBARRAYS; s++)
        sample_cycles[s].push_back(cycle_now);
    if (beat.valid && count_from > 0 && cycle_now >= count_from)
      samples_counted++;

    status_ready = next_ready(cycle_now);
    if (compare_on && dut_status_valid === 1'b1 && status_ready) begin
      responses.push_back(dut_status_data);
      if (responses.size() > 512)
        void'(responses.pop_front());
    end

    reset_previous = model.core_reset;
    if (edges >= 8)
      compare_on = 1'b1;

    if (errors >= MAX_REPORTS)
      conclude();
    if (cycle_now > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      conclude();
    end
  end

  // --------------------------------------------------------------------------
  // Entries and packets
  // --------------------------------------------------------------------------
  function automatic logic [127:0] with_weight(input logic [127:0] entry, input int k,
                                               input int weight_i, input int weight_q, input int beam);
    entry[20*k +: 10]    = weight_i[9:0];
    entry[20*k+10 +: 10] = weight_q[9:0];
    entry[80+3*k +: 3]   = beam[2:0];
    return entry;
  endfunction

  function automatic logic [127:0] with_delay(input logic [127:0] entry, input int delay,
                                              input int a, input int a2);
    entry[99:92]   = delay[7:0];
    entry[113:100] = a[13:0];
    entry[127:114] = a2[13:0];
    return entry;
  endfunction

  // Coefficients of a first-order Thiran all-pass for a fractional delay
  function automatic logic [127:0] with_fraction(input logic [127:0] entry, input int delay,
                                                 input real fraction);
    int a;
    int a2;
    a  = int'(8192.0 * (1.0 - fraction) / (1.0 + fraction));
    a2 = int'(real'(a) * real'(a) / 8192.0);
    return with_delay(entry, delay, a, a2);
  endfunction

  // One beam at a real gain, all-pass close to a pass-through
  function automatic logic [127:0] unity_entry(input int gain, input int beam, input int delay);
    logic [127:0] entry;
    entry = with_weight('0, 0, gain, 0, beam);
    return with_delay(entry, delay, 8191, 8190);
  endfunction

  function automatic logic [127:0] realistic_entry(input int delay);
    logic [127:0] entry;
    int           first;
    int           step;
    real          magnitude;
    real          phase;
    entry = '0;
    first = $urandom_range(7);
    step  = 2 * $urandom_range(3) + 1;
    for (int k = 0; k < entry_weights; k++) begin
      magnitude = 40.0 + $urandom_range(215);
      phase     = 6.283185307 * $urandom_range(359) / 360.0;
      entry = with_weight(entry, k, int'(magnitude * $cos(phase)), int'(magnitude * $sin(phase)),
                          (first + k * step) % 8);
    end
    return with_fraction(entry, delay, 0.05 + $urandom_range(1300) / 1000.0);
  endfunction

  function automatic logic [127:0] extreme_entry();
    logic [127:0] entry;
    int           choice [4];
    entry = {$urandom(), $urandom(), $urandom(), $urandom()};
    choice = '{-512, 511, -511, 0};
    for (int k = 0; k < entry_weights; k++)
      entry = with_weight(entry, k, choice[$urandom_range(3)], choice[$urandom_range(3)], $urandom_range(7));
    return entry;
  endfunction

  function automatic logic [191:0] packet_bits(input logic noise, input logic [3:0] opcode,
                                               input logic [7:0] tag,
                                               input logic [7:0] mask, input logic [7:0] index,
                                               input logic [15:0] value, input logic [127:0] entry);
    logic [191:0] packet;
    packet = noise ? {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()} : '0;
    packet[3:0]   = opcode;
    packet[11:4]  = tag;
    packet[27:20] = index;
    if (opcode == OP_WRITE_ENTRY || opcode == OP_SCHEDULE)
      packet[19:12] = mask;
    if (opcode == OP_WRITE_REG)
      packet[47:32] = value;
    if (opcode == OP_WRITE_ENTRY)
      packet[191:64] = entry;
    return packet;
  endfunction

  function automatic logic [127:0] entry_bits(input beat_t beat);
    case (beat.entry_kind)
      ENTRY_GIVEN:     return given_entries[beat.entry_slot];
      ENTRY_REALISTIC: return realistic_entry(beat.delay);
      ENTRY_UNITY:     return unity_entry(beat.gain, beat.beam, beat.delay);
      ENTRY_EXTREME:   return extreme_entry();
      default:         return '0;
    endcase
  endfunction

  function automatic logic [191:0] beat_bits(input beat_t beat);
    logic [191:0] idle;
    if (beat.raw_slot >= 0)
      return raw_beats[beat.raw_slot];
    if (beat.valid)
      return beam_sample(beat.mode, constant_beams);
    if (beat.opcode == 4'd0) begin
      idle = idle_noise ? {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()} : '0;
      idle[3:0] = 4'd0;
      return idle;
    end
    return packet_bits(reserved_noise, beat.opcode, beat.tag, beat.mask, beat.index, beat.value, entry_bits(beat));
  endfunction

  function automatic logic [7:0] background_tag();
    return 8'($urandom_range(8'hEF));
  endfunction

  function automatic logic [7:0] new_directed_tag();
    directed_tag = (directed_tag == 8'hFF) ? 8'hF0 : directed_tag + 8'd1;
    return directed_tag;
  endfunction

  function automatic beat_t unity_packet(input logic [7:0] mask, input logic [7:0] index, input int gain);
    return entry_packet(background_tag(), mask, index, ENTRY_UNITY, gain, 0, 0);
  endfunction

  function automatic void write_realistic(input logic [7:0] mask, input logic [7:0] index, input int delay);
    packets.push_back(entry_packet(background_tag(), mask, index, ENTRY_REALISTIC, 0, 0, delay));
  endfunction

  function automatic void write_unity(input logic [7:0] mask, input logic [7:0] index, input int gain,
                                      input int beam, input int delay);
    packets.push_back(entry_packet(background_tag(), mask, index, ENTRY_UNITY, gain, beam, delay));
  endfunction

  function automatic void write_given(input logic [7:0] mask, input logic [7:0] index, input logic [127:0] entry);
    beat_t beat;
    beat            = entry_packet(background_tag(), mask, index, ENTRY_GIVEN, 0, 0, 0);
    beat.entry_slot = given_entries.size();
    given_entries.push_back(entry);
    packets.push_back(beat);
  endfunction

  function automatic void schedule(input logic [7:0] mask, input logic [7:0] index);
    packets.push_back(packet(OP_SCHEDULE, background_tag(), mask, index, 16'h0));
  endfunction

  function automatic void script_at(input beat_t beat, input int at);
    beat.at = at;
    script.push_back(beat);
  endfunction

  function automatic void script_packet(input beat_t beat);
    script.push_back(beat);
  endfunction

  function automatic void script_samples(input int count);
    for (int n = 0; n < count; n++)
      script.push_back(sample_beat(data_mode));
  endfunction

  function automatic void script_idles(input int count);
    for (int n = 0; n < count; n++)
      script.push_back(packet(4'd0, 8'h0, 8'h0, 8'h0, 16'h0));
  endfunction

  function automatic beat_t random_config_packet(input int pool_size, input logic allow_bad);
    int          kind;
    logic [7:0]  index;
    logic [15:0] value;
    kind  = $urandom_range(allow_bad ? 5 : 3);
    index = 8'($urandom_range(pool_size - 1) + 1);
    value = 16'($urandom());
    case (kind)
      0: return entry_packet(background_tag(), 8'($urandom()), index, ENTRY_REALISTIC, 0, 0,
                             $urandom_range(255));
      1: return packet(OP_SCHEDULE, background_tag(), 8'($urandom()), index, 16'h0);
      2: return packet(OP_READ_REG, background_tag(), 8'h0, 8'($urandom_range(5)), 16'h0);
      3: return packet(OP_WRITE_REG, background_tag(), 8'h0, REG_CP_OFFSET, value);
      4: return packet(4'($urandom_range(15, 5)), background_tag(), 8'($urandom()), 8'($urandom()), value);
      default: return packet($urandom_range(1) ? OP_READ_REG : OP_WRITE_REG, background_tag(), 8'h0,
                             8'($urandom()), value);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Waiting and strobes
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(input int cycle_number);
    while (now_cycle() < cycle_number)
      @(negedge clk);
  endtask

  task automatic drain();
    while (packets.size() != 0 || script.size() != 0)
      @(negedge clk);
    wait_cycles(4);
  endtask

  // Strobe sampled high by tref_clk rise j alone
  task automatic strobe_at(input longint j);
    if (tref_edges >= j - 1 && !(tref_edges == j - 1 && tref_clk))
      fail("testbench: strobe requested for a tref_clk edge already past");
    while (tref_edges < j - 1)
      @(negedge tref_clk);
    tref_strobe = 1'b1;
    @(negedge tref_clk);
    tref_strobe = 1'b0;
  endtask

  task automatic strobe_now();
    strobe_at(tref_edges + 2);
    @(negedge tref_clk);
  endtask

  task automatic wait_pending();
    int limit;
    limit = 200;
    while (!model.commit_pending && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (!model.commit_pending)
      fail("testbench: no strobe event after a strobe");
  endtask

  // --------------------------------------------------------------------------
  // Responses and registers
  // --------------------------------------------------------------------------
  task automatic wait_response(input logic [7:0] tag, input logic [3:0] opcode, input int limit,
                               output logic [31:0] word, output logic found);
    found = 1'b0;
    while (!found && limit > 0) begin
      for (int n = 0; n < responses.size(); n++)
        if (responses[n][7:0] == tag && responses[n][11:8] == opcode) begin
          word  = responses[n];
          found = 1'b1;
          responses.delete(n);
          break;
        end
      if (!found) begin
        @(negedge clk);
        limit--;
      end
    end
  endtask

  task automatic expect_response(input logic [7:0] tag, input logic [3:0] opcode, input logic [3:0] result,
                                 input logic [15:0] data, input string label);
    logic [31:0] word;
    logic        found;
    wait_response(tag, opcode, 3000, word, found);
    if (!found)
      fail($sformatf("%s: no response with tag %h", label, tag));
    else if (word[15:12] !== result || word[31:16] !== data)
      fail($sformatf("%s: response %h, expected result %0d data %h", label, word, result, data));
  endtask

  task automatic register_access(input logic [3:0] opcode, input logic [7:0] address, input logic [15:0] value,
                                 input logic [3:0] result, input logic [15:0] data, input string label);
    logic [7:0] tag;
    tag = new_directed_tag();
    packets.push_back(packet(opcode, tag, 8'h0, address, value));
    expect_response(tag, opcode, result, data, label);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected, input string label);
    register_access(OP_READ_REG, address, 16'h0, RESULT_DONE, expected, label);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [7:0]  tag;
    logic [31:0] word;
    logic        found;
    tag = new_directed_tag();
    packets.push_back(packet(OP_READ_REG, tag, 8'h0, address, 16'h0));
    wait_response(tag, OP_READ_REG, 3000, word, found);
    if (!found)
      fail($sformatf("no response to READ_REG of %h", address));
    value = word[31:16];
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Core reset sampled low at edges a to r - 1
  task automatic core_reset_cycles(input int a, input int r);
    if (now_cycle() > a)
      fail($sformatf("testbench: core reset for cycle %0d requested in cycle %0d", a, now_cycle()));
    wait_cycle(a);
    packets.delete();
    rst_n = 1'b0;
    wait_cycle(r);
    rst_n = 1'b1;
  endtask

  // A time for an asynchronous level change that no tref_clk rise shares
  function automatic longint clear_time(input longint time_ps);
    longint j;
    j = tref_edge_after(time_ps - 3);
    while (tref_rise_ps(j) - time_ps <= 2 && time_ps - tref_rise_ps(j) <= 2) begin
      time_ps += 5;
      j = tref_edge_after(time_ps - 3);
    end
    return time_ps;
  endfunction

  task automatic tref_reset_at(input longint assert_ps, output longint first_high);
    longint release_ps;
    assert_ps  = clear_time(assert_ps);
    release_ps = clear_time(assert_ps + 4 * TREF_PERIOD_PS);
    wait_until_ps(assert_ps);
    tref_rst_n = 1'b0;
    wait_until_ps(release_ps);
    tref_rst_n = 1'b1;
    first_high = tref_edge_after(release_ps);
  endtask

  // --------------------------------------------------------------------------
  // Common setup
  // --------------------------------------------------------------------------
  task automatic setup();
    repeat (5) @(negedge tref_clk);
    tref_rst_n = 1'b1;
    repeat (3) @(negedge tref_clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(6);
  endtask

  function automatic void stream(input real fraction);
    traffic  = RATE;
    rate_den = 1000;
    rate_num = int'(fraction * 1000.0);
    rate_acc = 0;
  endfunction

  function automatic void bursts(input int shortest, input int longest, input int longest_idle);
    traffic    = BURSTS;
    burst_min  = shortest;
    burst_max  = longest;
    idle_max   = longest_idle;
    burst_left = 0;
    idle_left  = 0;
    idle_pattern.delete();
  endfunction

  task automatic quiet();
    traffic = QUIET;
    drain();
  endtask

  task automatic commit_entry(input logic [7:0] mask, input logic [7:0] index);
    schedule(mask, index);
    drain();
    strobe_now();
  endtask

  task automatic check_empty(input string label);
    wait_cycles(LATENCY + 4);
    for (int s = 0; s < SUBARRAYS; s++)
      if (sample_cycles[s].size() != 0)
        fail($sformatf("%s: subarray %0d still holds %0d samples", label, s, sample_cycles[s].size()));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    int     window;
    int     needed;
    int     spread;
    int     worst;
    int     slowest;
    real    throughput;

    // impulse at zero delay
    for (int s = 0; s < SUBARRAYS; s++)
      write_unity(8'(1 << s), 8'd0, 256, s, 0);
    schedule(8'hFF, 8'd0);
    drain();
    strobe_now();
    wait_pending();
    data_mode = DATA_ZERO;
    script_samples(24);
    drain();
    wait_cycles(LATENCY + 8);
    for (int s = 0; s < SUBARRAYS; s++)
      impulse_latency[s] = -1;
    impulse_cycle = now_cycle() + 4;
    constant_beams = '0;
    for (int beam = 0; beam < SUBARRAYS; beam++)
      constant_beams[24*beam +: 12] = 12'd1024;
    script_at(sample_beat(DATA_CONSTANT), impulse_cycle);
    data_mode = DATA_ZERO;
    script_samples(8);
    drain();
    wait_cycles(LATENCY + 8);

    worst  = 0;
    spread = 0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      if (impulse_latency[s] < 0)
        fail($sformatf("subarray %0d never showed the impulse", s));
      if (impulse_latency[s] > worst)
        worst = impulse_latency[s];
    end
    for (int s = 0; s < SUBARRAYS; s++)
      if (worst - impulse_latency[s] > spread)
        spread = worst - impulse_latency[s];
    impulse_cycle = 0;
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", spread);

    // sustained traffic with configuration in the idle beats
    for (int index = 1; index <= 6; index++)
      for (int s = 0; s < SUBARRAYS; s++)
        write_realistic(8'(1 << s), 8'(index), $urandom_range(255));
    schedule(8'hFF, 8'd1);
    drain();
    strobe_now();

    window   = 10000;
    needed   = int'($ceil(TARGET_MSPS * window * clk_period_ps / 1.0e6));
    if (needed > window)
      needed = window;
    traffic   = RATE;
    rate_num  = needed;
    rate_den  = window;
    rate_acc  = 0;
    data_mode = DATA_MODERATE;
    window_start = now_cycle() + 200;
    window_end   = window_start + window;
    for (int s = 0; s < SUBARRAYS; s++)
      window_count[s] = 0;

    while (now_cycle() < window_end + LATENCY + 40) begin
      @(negedge clk);
      if (now_cycle() % 24 == 0)
        packets.push_back(random_config_packet(6, 1'b0));
      if (now_cycle() % 1700 == 850)
        fork
          strobe_now();
        join_none
    end
    quiet();
    check_empty("workload");

    slowest = window_count[0];
    for (int s = 1; s < SUBARRAYS; s++)
      if (window_count[s] < slowest)
        slowest = window_count[s];
    throughput = slowest * 1.0e6 / (real'(window) * clk_period_ps);
    $display("FIGURE throughput_msps %.2f", throughput);
    if (slowest != needed)
      fail($sformatf("%0d samples left the slowest subarray in the window, %0d entered", slowest, needed));
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency ranged from %0d to %0d cycles", latency_min, latency_max));
  endtask

  // ==========================================================================
  // Idle runs
  // ==========================================================================
  task automatic test_idle_runs();
    int first_delays  [SUBARRAYS];
    int second_delays [SUBARRAYS];
    first_delays  = '{0, 3, 17, 255, 1, 2, 128, 60};
    second_delays = '{5, 0, 255, 1, 200, 7, 2, 0};

    for (int s = 0; s < SUBARRAYS; s++) begin
      write_realistic(8'(1 << s), 8'd1, first_delays[s]);
      write_realistic(8'(1 << s), 8'd2, second_delays[s]);
    end
    commit_entry(8'hFF, 8'd1);

    data_mode = DATA_RANDOM;
    bursts(1, 5, 0);
    idle_pattern = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 7, 6, 5, 4, 3, 2, 1, 0};
    repeat (30) begin
      wait_cycles(40);
      packets.push_back(packet(OP_READ_REG, background_tag(), 8'h0, REG_SAMPLE_COUNT, 16'h0));
    end
    commit_entry(8'hFF, 8'd2);

    bursts(1, 1, 0);
    idle_pattern = '{0, 8, 1, 7, 2, 6, 3, 5, 4};
    repeat (20) begin
      wait_cycles(30);
      packets.push_back(packet(OP_READ_REG, background_tag(), 8'h0, REG_COMMIT_STATUS, 16'h0));
    end
    quiet();
    check_empty("idle runs");
  endtask

  // ==========================================================================
  // Integer delays
  // ==========================================================================

  // Three beams, a2 the rounded square of a
  function automatic logic [127:0] switch_entry(input int delay, input int a);
    logic [127:0] entry;
    entry = '0;
    for (int k = 0; k < 3; k++)
      entry = with_weight(entry, k, 200 - 90 * k, 70 * k - 110, (2 * k + delay) % 8);
    return with_delay(entry, delay, a, (a * a + 4096) / 8192);
  endfunction

  task automatic coefficient_switches();
    int delays       [5][SUBARRAYS];
    int coefficients [5];
    int first;
    int a;

    delays = '{'{0, 7, 0, 7, 2, 9, 0, 1},
               '{5, 3, 5, 3, 9, 2, 5, 6},
               '{7, 0, 1, 8, 9, 12, 7, 6},
               '{3, 5, 4, 1, 0, 12, 3, 2},
               '{3, 5, 4, 6, 6, 3, 3, 2}};
    coefficients = '{-2900, 5200, 1700, -4600, 3900};

    // new coefficients with each delay step
    for (int k = 0; k < 5; k++)
      for (int s = 0; s < SUBARRAYS; s++)
        write_given(8'(1 << s), 8'(48 + k), switch_entry(delays[k][s], coefficients[k] + 150 * s));
    drain();
    data_mode = DATA_MODERATE;
    stream(0.93);
    for (int k = 0; k < 5; k++) begin
      commit_entry(8'hFF, 8'(48 + k));
      wait_cycles(40);
    end

    // core reset in each cycle around a due switch
    for (int offset = -2; offset <= 18; offset++) begin
      quiet();
      for (int s = 0; s < SUBARRAYS; s++) begin
        write_given(8'(1 << s), 8'd56, switch_entry(0, 2500 - 600 * s));
        write_given(8'(1 << s), 8'd57, switch_entry(5, 600 * s - 3300));
      end
      commit_entry(8'hFF, 8'd56);
      wait_pending();
      script_samples(12);
      schedule(8'hFF, 8'd57);
      drain();
      strobe_now();
      wait_pending();

      // commit beat on the pins in cycle first, internal reset in cycle a + 3
      first = now_cycle() + 2;
      script_at(sample_beat(DATA_MODERATE), first);
      script_samples(40);
      a = first + 5 + offset - 3;
      core_reset_cycles(a, a + 4);
      drain();
    end
    stream(0.93);
  endtask

  task automatic test_delays();
    int delays [7][SUBARRAYS];
    int gaps   [7];
    delays = '{'{255, 255, 255, 255, 255, 255, 255, 255},
               '{0, 1, 2, 255, 10, 12, 8, 100},
               '{1, 0, 255, 2, 12, 10, 8, 100},
               '{200, 30, 0, 255, 5, 250, 1, 2},
               '{30, 200, 255, 0, 250, 5, 2, 1},
               '{0, 0, 1, 1, 254, 255, 3, 9},
               '{2, 255, 0, 1, 0, 2, 255, 254}};
    gaps = '{330, 320, 320, 60, 12, 320, 320};

    for (int k = 0; k < 7; k++)
      for (int s = 0; s < SUBARRAYS; s++)
        write_realistic(8'(1 << s), 8'(16 + k), delays[k][s]);
    drain();
    data_mode = DATA_MODERATE;
    stream(0.93);

    for (int k = 0; k < 7; k++) begin
      commit_entry(8'hFF, 8'(16 + k));
      wait_cycles(gaps[k]);
    end
    coefficient_switches();

    // first commit of 255 after a core reset
    core_reset_cycles(now_cycle() + 1, now_cycle() + 5);
    wait_cycles(6);
    for (int s = 0; s < SUBARRAYS; s++)
      write_realistic(8'(1 << s), 8'd40, 255);
    commit_entry(8'hFF, 8'd40);
    wait_cycles(320);
    quiet();
    check_empty("delays");
  endtask

  // ==========================================================================
  // Schedule timing
  // ==========================================================================
  function automatic int level(input int gain, input int component);
    return (component * gain + 256) >>> 9;
  endfunction

  task automatic check_levels(input int gains [SUBARRAYS], input string label);
    logic [27:0] seen;
    for (int s = 0; s < SUBARRAYS; s++) begin
      seen = dut_out_data[28*s +: 28];
      if ($signed(seen[13:0]) - level(gains[s], 1000) > 1 || level(gains[s], 1000) - $signed(seen[13:0]) > 1 ||
          $signed(seen[27:14]) - level(gains[s], -500) > 1 || level(gains[s], -500) - $signed(seen[27:14]) > 1)
        fail($sformatf("%s: subarray %0d sent %s, expected the level of gain %0d", label, s,
                       sample_text(seen), gains[s]));
    end
  endtask

  task automatic check_level(input int gain, input string label);
    int gains [SUBARRAYS];
    for (int s = 0; s < SUBARRAYS; s++)
      gains[s] = gain;
    check_levels(gains, label);
  endtask

  task automatic commit_with_samples();
    strobe_now();
    wait_pending();
    script_samples(28);
    drain();
    wait_cycles(LATENCY);
  endtask

  task automatic test_schedule();
    int gains [5];
    int split [SUBARRAYS];
    int target;
    int previous;
    gains = '{0, 64, 128, 192, 256};

    constant_beams = '0;
    for (int beam = 0; beam < SUBARRAYS; beam++) begin
      constant_beams[24*beam +: 12]      = beam_value(1000);
      constant_beams[24*beam + 12 +: 12] = beam_value(-500);
    end
    data_mode = DATA_CONSTANT;
    for (int index = 1; index <= 4; index++)
      write_unity(8'hFF, 8'(index), gains[index], 0, 0);
    schedule(8'hFF, 8'd1);
    drain();
    commit_with_samples();
    check_level(gains[1], "first commit");

    // SCHEDULE k beats ahead of the commit beat
    previous = 1;
    for (int k = 1; k <= 4; k++) begin
      target = previous % 4 + 1;
      strobe_now();
      wait_pending();
      script_packet(packet(OP_SCHEDULE, background_tag(), 8'hFF, 8'(target), 16'h0));
      script_idles(k - 1);
      script_samples(28);
      drain();
      wait_cycles(LATENCY);
      if (k >= 3) begin
        check_level(gains[target], $sformatf("SCHEDULE %0d beats ahead", k));
      end else begin
        check_level(gains[previous], $sformatf("SCHEDULE %0d beats ahead", k));
        commit_with_samples();
        check_level(gains[target], $sformatf("commit after SCHEDULE %0d beats ahead", k));
      end
      previous = target;
    end

    // SCHEDULE then WRITE_ENTRY of one entry
    script_packet(unity_packet(8'hFF, 8'd5, 100));
    script_idles(3);
    script_packet(packet(OP_SCHEDULE, background_tag(), 8'hFF, 8'd5, 16'h0));
    script_packet(unity_packet(8'hFF, 8'd5, 200));
    drain();
    commit_with_samples();
    check_level(100, "SCHEDULE then WRITE_ENTRY");

    // WRITE_ENTRY then SCHEDULE of one entry
    script_packet(unity_packet(8'hFF, 8'd6, 150));
    script_packet(packet(OP_SCHEDULE, background_tag(), 8'hFF, 8'd6, 16'h0));
    drain();
    commit_with_samples();
    check_level(150, "WRITE_ENTRY then SCHEDULE");

    // WRITE_ENTRY between a counted SCHEDULE and its commit beat
    write_unity(8'hFF, 8'd7, 50, 0, 0);
    drain();
    strobe_now();
    wait_pending();
    script_packet(packet(OP_SCHEDULE, background_tag(), 8'hFF, 8'd7, 16'h0));
    script_idles(2);
    script_packet(unity_packet(8'hFF, 8'd7, 250));
    script_idles(1);
    script_samples(28);
    drain();
    wait_cycles(LATENCY);
    check_level(50, "WRITE_ENTRY two beats before the commit beat");

    // WRITE_ENTRY after the commit leaves the staged copy alone
    script_packet(unity_packet(8'hFF, 8'd7, 75));
    drain();
    commit_with_samples();
    check_level(50, "commit again after WRITE_ENTRY");
    schedule(8'hFF, 8'd7);
    drain();
    commit_with_samples();
    check_level(75, "SCHEDULE after WRITE_ENTRY");

    // SCHEDULE one beat ahead with a WRITE_ENTRY in between
    write_unity(8'hFF, 8'd8, 30, 0, 0);
    drain();
    strobe_now();
    wait_pending();
    script_packet(packet(OP_SCHEDULE, background_tag(), 8'hFF, 8'd8, 16'h0));
    script_packet(unity_packet(8'hFF, 8'd8, 90));
    script_samples(28);
    drain();
    wait_cycles(LATENCY);
    check_level(75, "SCHEDULE two beats ahead, WRITE_ENTRY one beat ahead");
    commit_with_samples();
    check_level(30, "staged copy taken before the WRITE_ENTRY");

    // two SCHEDULEs, split masks and an empty mask
    schedule(8'hFF, 8'd1);
    schedule(8'hFF, 8'd2);
    drain();
    commit_with_samples();
    check_level(gains[2], "two SCHEDULEs");
    schedule(8'h0F, 8'd3);
    schedule(8'hF0, 8'd4);
    schedule(8'h00, 8'd1);
    drain();
    commit_with_samples();
    for (int s = 0; s < SUBARRAYS; s++)
      split[s] = (s < 4) ? gains[3] : gains[4];
    check_levels(split, "split masks");
  endtask

  // ==========================================================================
  // Status link and registers
  // ==========================================================================
  task automatic test_status();
    logic [7:0]  tags [21];
    logic [7:0]  tag;
    logic [15:0] value;
    logic [31:0] word;
    logic        found;
    longint      j;
    int          event_edge;
    int          read_cycle;

    write_realistic(8'hFF, 8'd1, 4);

    // reset values
    check_register(REG_CP_OFFSET, 16'h0000, "CP_OFFSET after reset");
    check_register(REG_SAMPLE_COUNT, 16'h0000, "SAMPLE_COUNT after reset");
    check_register(REG_COMMIT_STATUS, 16'h0000, "COMMIT_STATUS after reset");
    check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS after reset");
    check_register(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after reset");
    check_register(REG_COMMIT_COUNT, 16'h0000, "COMMIT_COUNT after reset");

    // writes, bad addresses and bad opcodes
    reserved_noise = 1'b1;
    register_access(OP_WRITE_REG, REG_CP_OFFSET, 16'hFABC, RESULT_DONE, 16'h0, "WRITE_REG CP_OFFSET");
    check_register(REG_CP_OFFSET, 16'h0ABC, "CP_OFFSET written");
    for (int address = 1; address <= 5; address++)
      register_access(OP_WRITE_REG, 8'(address), 16'hFFFF, RESULT_BAD_ADDRESS, 16'h0,
                      $sformatf("WRITE_REG of read-only %0d", address));
    register_access(OP_WRITE_REG, 8'h06, 16'h1234, RESULT_BAD_ADDRESS, 16'h0, "WRITE_REG 0x06");
    register_access(OP_WRITE_REG, 8'hFF, 16'h1234, RESULT_BAD_ADDRESS, 16'h0, "WRITE_REG 0xFF");
    register_access(OP_READ_REG, 8'h06, 16'h0, RESULT_BAD_ADDRESS, 16'h0, "READ_REG 0x06");
    register_access(OP_READ_REG, 8'h80, 16'h0, RESULT_BAD_ADDRESS, 16'h0, "READ_REG 0x80");
    check_register(REG_CP_OFFSET, 16'h0ABC, "CP_OFFSET after bad writes");
    check_register(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after bad writes");
    check_register(REG_ERROR_FLAGS, FLAG_BAD_ADDRESS, "ERROR_FLAGS after bad addresses");
    check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS cleared by its read");
    for (int opcode = 5; opcode <= 15; opcode++)
      register_access(4'(opcode), 8'($urandom()), 16'($urandom()), RESULT_BAD_OPCODE, 16'h0,
                      $sformatf("opcode %0d", opcode));
    check_register(REG_ERROR_FLAGS, FLAG_BAD_OPCODE, "ERROR_FLAGS after bad opcodes");

    // consecutive WRITE_REG and READ_REG
    tag = new_directed_tag();
    script_packet(packet(OP_WRITE_REG, new_directed_tag(), 8'h0, REG_CP_OFFSET, 16'h0123));
    script_packet(packet(OP_READ_REG, tag, 8'h0, REG_CP_OFFSET, 16'h0));
    expect_response(tag, OP_READ_REG, RESULT_DONE, 16'h0123, "READ_REG right after WRITE_REG");

    // idle beats and samples with opcode bits are no packets
    responses.delete();
    for (int n = 0; n < 8; n++)
      script_packet(raw_beat(1'b0, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 28'($urandom()), 4'h0}));
    for (int n = 0; n < 8; n++)
      script_packet(raw_beat(1'b1, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 28'($urandom()),
                                    4'(n + 1)}));
    drain();
    wait_cycles(8);
    if (responses.size() != 0)
      fail($sformatf("%0d responses to idle or sample beats", responses.size()));
    check_register(REG_SAMPLE_COUNT, 16'd8, "SAMPLE_COUNT after eight samples");

    // full FIFO with status_ready low
    check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS before the drops");
    responses.delete();
    ready_mode = READY_LOW;
    wait_cycles(2);
    tags[0] = new_directed_tag();
    script_packet(packet(4'd9, tags[0], 8'h0, 8'h0, 16'h0));
    for (int n = 1; n < 20; n++) begin
      tags[n] = new_directed_tag();
      script_packet(packet(OP_READ_REG, tags[n], 8'h0, 8'(n % 3), 16'h0));
    end
    tags[20] = new_directed_tag();
    script_packet(packet(OP_READ_REG, tags[20], 8'h0, REG_ERROR_FLAGS, 16'h0));
    drain();

    // a response written at an edge where a word leaves is still dropped
    read_cycle = now_cycle() + 3;
    script_at(packet(OP_READ_REG, new_directed_tag(), 8'h0, REG_CP_OFFSET, 16'h0), read_cycle);
    ready_high_cycle = read_cycle + 2;
    drain();
    wait_cycles(4);
    if (dut_status_valid !== 1'b1)
      fail("status_valid low with a full FIFO");
    ready_mode = READY_HIGH;
    wait_cycles(40);
    for (int n = 0; n < 16; n++) begin
      found = 1'b0;
      if (responses.size() != 0) begin
        word  = responses.pop_front();
        found = (word[7:0] == tags[n]);
      end
      if (!found)
        fail($sformatf("response %0d of the full FIFO out of order or missing", n));
    end
    check_register(REG_DROP_COUNT, 16'd6, "DROP_COUNT after six drops");
    check_register(REG_ERROR_FLAGS, FLAG_RESPONSE_DROPPED | FLAG_BAD_OPCODE, "ERROR_FLAGS kept by a dropped read");
    check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS cleared after the drops");

    // commit pending and overrun, no samples
    traffic = QUIET;
    strobe_now();
    wait_pending();
    check_register(REG_COMMIT_STATUS, 16'h2000, "COMMIT_STATUS with a commit pending");
    strobe_now();
    wait_cycles(8);
    check_register(REG_ERROR_FLAGS, FLAG_COMMIT_OVERRUN, "ERROR_FLAGS after an overrun");

    // overrun on the edge of the clear
    j = tref_edges + 3;
    event_edge = int'(clk_edge_after(tref_rise_ps(j))) + 3;
    tag = new_directed_tag();
    script_at(packet(OP_READ_REG, tag, 8'h0, REG_ERROR_FLAGS, 16'h0), event_edge - 2);
    strobe_at(j);
    expect_response(tag, OP_READ_REG, RESULT_DONE, 16'h0000, "ERROR_FLAGS read on the overrun edge");
    check_register(REG_ERROR_FLAGS, FLAG_COMMIT_OVERRUN, "overrun on the edge of the clear");
    script_samples(4);
    drain();
    check_register(REG_COMMIT_STATUS, 16'h5000, "COMMIT_STATUS after a commit");
    check_register(REG_COMMIT_COUNT, 16'd1, "COMMIT_COUNT after a commit");

    // status_ready toggling under load
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    for (int n = 0; n < 80; n++)
      packets.push_back(random_config_packet(1, 1'b1));
    drain();
    ready_percent = 70;
    for (int n = 0; n < 80; n++)
      packets.push_back(random_config_packet(1, 1'b1));
    drain();
    ready_mode = READY_HIGH;
    wait_cycles(30);

    // sample counter stops at 4095
    reserved_noise = 1'b0;
    stream(0.95);
    strobe_now();
    wait_cycles(4400);
    read_register(REG_SAMPLE_COUNT, value);
    if (value !== 16'd4095)
      fail($sformatf("SAMPLE_COUNT %0d after more than 4095 samples", value));
    quiet();
  endtask

  // ==========================================================================
  // Saturation and coefficient extremes
  // ==========================================================================
  task automatic test_saturation();
    logic [127:0] entry;
    int           weight_choice [4];

    // all weights at -512 on one beam, and mixed full-scale weights
    entry = '0;
    for (int k = 0; k < entry_weights; k++)
      entry = with_weight(entry, k, -512, 0, 0);
    write_given(8'h03, 8'd1, with_delay(entry, 0, 8191, 8190));
    entry = '0;
    for (int k = 0; k < entry_weights; k++)
      entry = with_weight(entry, k, 511, -512, k);
    write_given(8'h0C, 8'd1, with_delay(entry, 1, -8191, 8190));
    entry = '0;
    for (int k = 0; k < entry_weights; k++)
      entry = with_weight(entry, k, -512, -512, 7 - k);
    write_given(8'h30, 8'd1, with_delay(entry, 2, 8191, 8190));
    entry = '0;
    for (int k = 0; k < entry_weights; k++)
      entry = with_weight(entry, k, 511, 511, 3);
    write_given(8'hC0, 8'd1, with_delay(entry, 0, -8192, 8191));

    // coefficient extremes, a2 away from a squared lets Y wrap
    entry = '0;
    for (int k = 0; k < entry_weights; k++)
      entry = with_weight(entry, k, 300, -200, k + 2);
    write_given(8'h11, 8'd2, with_delay(entry, 3, 0, -8192));
    write_given(8'h22, 8'd2, with_delay(entry, 0, 8191, -8192));
    write_given(8'h44, 8'd2, with_delay(entry, 7, -8192, -8192));
    write_given(8'h88, 8'd2, with_delay(entry, 0, 4096, 8191));

    for (int s = 0; s < SUBARRAYS; s++)
      packets.push_back(entry_packet(background_tag(), 8'(1 << s), 8'd3, ENTRY_EXTREME, 0, 0, 0));

    data_mode = DATA_EXTREME;
    stream(0.9);
    for (int index = 1; index <= 3; index++) begin
      commit_entry(8'hFF, 8'(index));
      wait_cycles(600);
    end

    // rounding boundaries with a constant input
    data_mode = DATA_CONSTANT;
    weight_choice = '{1, -1, 511, -512};
    for (int k = 0; k < entry_weights; k++) begin
      entry = with_weight('0, 0, weight_choice[k], weight_choice[3 - k], 0);
      write_given(8'hFF, 8'd4, with_delay(entry, 0, 8191, 8190));
      constant_beams = {16{beam_value(k % 2 ? -256 : 256)}};
      commit_entry(8'hFF, 8'd4);
      wait_cycles(80);
    end
    quiet();
    check_empty("saturation");
    if (saturated_high == 0 || saturated_low == 0)
      fail($sformatf("outputs reached 8191 %0d times and -8192 %0d times", saturated_high, saturated_low));
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  task automatic write_pool(input int pool_size);
    for (int index = 0; index <= pool_size; index++)
      for (int s = 0; s < SUBARRAYS; s++)
        write_realistic(8'(1 << s), 8'(index), $urandom_range(255));
  endtask

  task automatic test_core_reset();
    logic [15:0] value;
    logic [31:0] word;
    logic        found;
    logic [7:0]  ignored_tag;
    logic [7:0]  taken_tag;
    longint      j;
    longint      capture_edge;
    int          a;
    int          r;
    int          expected;

    // mid-traffic at the minimum length
    write_pool(3);
    commit_entry(8'hFF, 8'd1);
    data_mode = DATA_RANDOM;
    stream(0.92);
    repeat (12) begin
      wait_cycles(25);
      packets.push_back(random_config_packet(3, 1'b0));
    end
    schedule(8'hFF, 8'd2);
    drain();
    a = now_cycle() + 2;
    core_reset_cycles(a, a + 4);
    wait_cycle(a + 4);
    expect_zero = 8'hFF;
    wait_cycles(300);
    strobe_now();
    wait_cycles(300);
    check_register(REG_COMMIT_COUNT, 16'd1, "COMMIT_COUNT after a commit of the cleared entry");
    write_pool(3);
    schedule(8'hFF, 8'd3);
    drain();
    wait_cycles(LATENCY + 4);
    expect_zero = 8'h00;
    strobe_now();
    wait_cycles(300);

    // a packet in the first cycle after the reset
    quiet();
    a = now_cycle() + 2;
    r = a + 4;
    ignored_tag = new_directed_tag();
    taken_tag   = new_directed_tag();
    script_at(packet(OP_READ_REG, ignored_tag, 8'h0, REG_SAMPLE_COUNT, 16'h0), r + 2);
    script_at(entry_packet(taken_tag, 8'hFF, 8'd9, ENTRY_UNITY, 128, 2, 0), r + 3);
    core_reset_cycles(a, r);
    expect_response(taken_tag, OP_WRITE_ENTRY, RESULT_DONE, 16'h0, "WRITE_ENTRY in cycle r + 3");
    wait_response(ignored_tag, OP_READ_REG, 60, word, found);
    if (found)
      fail("READ_REG in cycle r + 2 was answered");
    commit_entry(8'hFF, 8'd9);
    stream(0.9);
    wait_cycles(100);

    // a sample in the first cycle after the reset
    a = now_cycle() + 2;
    r = a + 4;
    data_mode = DATA_RANDOM;
    script_at(sample_beat(data_mode), r + 2);
    script_at(sample_beat(data_mode), r + 3);
    watch_from   = a + 4;
    first_output = 0;
    core_reset_cycles(a, r);
    wait_cycles(40);
    if (first_output != r + 3 + LATENCY)
      fail($sformatf("first output after the reset in cycle %0d, expected %0d", first_output, r + 3 + LATENCY));
    watch_from = 0;

    // release in each cycle of a strobe crossing
    write_pool(1);
    drain();
    for (int offset = -6; offset <= 6; offset++) begin
      j = tref_edges + 4;
      capture_edge = clk_edge_after(tref_rise_ps(j));
      r = int'(capture_edge) + offset;
      a = r - 4;
      fork
        strobe_at(j);
      join_none
      core_reset_cycles(a, r);
      wait_cycles(80);
      expected = (offset <= -4) ? 1 : 0;
      check_register(REG_COMMIT_COUNT, 16'(expected),
                     $sformatf("COMMIT_COUNT with the release %0d cycles from the capture", offset));
    end

    // core reset in the middle of a response FIFO fill
    quiet();
    ready_mode = READY_LOW;
    for (int n = 0; n < 24; n++)
      packets.push_back(packet(OP_READ_REG, background_tag(), 8'h0, 8'(n % 6), 16'h0));
    wait_cycles(17);
    core_reset_cycles(now_cycle() + 1, now_cycle() + 5);
    wait_cycles(6);
    for (int n = 0; n < 18; n++)
      packets.push_back(packet(OP_READ_REG, background_tag(), 8'h0, 8'(n % 6), 16'h0));
    drain();
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    wait_cycles(60);
    ready_mode = READY_HIGH;
    quiet();
    check_empty("core reset");
  endtask

  // ==========================================================================
  // Timing reference reset
  // ==========================================================================
  task automatic test_tref_reset();
    longint j;
    longint capture_ps;
    longint capture_edge;
    longint assert_ps;
    longint first_high;
    int     commits;
    logic   captured;
    int     offset;
    int     offsets [$];

    offsets = '{-22, -20, -18, -16, -14, -12, -10, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 10, 12};

    write_pool(3);
    commit_entry(8'hFF, 8'd1);
    commits = 1;
    data_mode = DATA_MODERATE;
    stream(0.92);

    // reset asserted in each cycle around a strobe held high
    foreach (offsets[n]) begin
      offset = offsets[n];
      packets.push_back(random_config_packet(3, 1'b0));
      j = tref_edges + 5;
      capture_ps   = tref_rise_ps(j);
      capture_edge = clk_edge_after(capture_ps);
      assert_ps    = clk_rise_ps(capture_edge + offset) - clk_low_ps / 2;
      captured     = (j < tref_edge_after(clear_time(assert_ps)));
      fork
        begin
          while (tref_edges < j - 1)
            @(negedge tref_clk);
          tref_strobe = 1'b1;
        end
        tref_reset_at(assert_ps, first_high);
      join
      while (tref_edges < first_high + 3)
        @(negedge tref_clk);
      tref_strobe = 1'b0;
      repeat (2) @(negedge tref_clk);
      strobe_now();
      wait_cycles(30);
      commits += captured ? 2 : 1;
      check_register(REG_COMMIT_COUNT, 16'(commits),
                     $sformatf("COMMIT_COUNT with the tref reset %0d cycles from the capture", offset));
    end

    // strobe sampled at the first edge after the reset is not taken
    tref_reset_at(now_ps() + 1000, first_high);
    while (tref_edges < first_high)
      @(negedge tref_clk);
    strobe_at(first_high + 2);
    repeat (3) @(negedge tref_clk);
    wait_cycles(30);
    check_register(REG_COMMIT_COUNT, 16'(commits), "strobe at the first edge after the tref reset");

    // strobe sampled one edge later is taken
    tref_reset_at(now_ps() + 1000, first_high);
    while (tref_edges < first_high)
      @(negedge tref_clk);
    strobe_at(first_high + 3);
    repeat (3) @(negedge tref_clk);
    wait_cycles(30);
    commits++;
    check_register(REG_COMMIT_COUNT, 16'(commits), "strobe at the second edge after the tref reset");
    quiet();
    check_empty("tref reset");
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================
  task automatic test_both_resets();
    longint start_ps;
    longint first_high;
    int     start_cycle;
    logic   core_hit;

    for (int round = 0; round < 10; round++) begin
      // random start state with a commit in flight
      ready_mode    = READY_RANDOM;
      ready_percent = 85;
      write_pool(4);
      commit_entry(8'hFF, 8'($urandom_range(4)));
      if ($urandom_range(1))
        stream(0.8 + $urandom_range(150) / 1000.0);
      else
        bursts(1, 12, 8);
      data_mode = data_t'($urandom_range(1));
      repeat ($urandom_range(12, 4)) begin
        wait_cycles($urandom_range(40, 10));
        packets.push_back(random_config_packet(4, 1'b1));
      end
      schedule(8'($urandom()), 8'($urandom_range(4)));
      drain();
      fork
        strobe_now();
      join_none
      wait_cycles($urandom_range(30));

      // resets
      start_cycle = now_cycle() + 1;
      start_ps    = clk_rise_ps(start_cycle) - clk_low_ps / 2;
      core_hit    = 1'b1;
      case (round % 5)
        0: core_reset_cycles(start_cycle, start_cycle + 4);
        1: begin
          tref_reset_at(start_ps, first_high);
          core_hit = 1'b0;
        end
        2: fork
          core_reset_cycles(start_cycle, start_cycle + 4);
          tref_reset_at(start_ps, first_high);
        join
        3: fork
          core_reset_cycles(start_cycle, start_cycle + 4);
          tref_reset_at(start_ps + 2 * clk_period_ps, first_high);
        join
        default: fork
          tref_reset_at(start_ps, first_high);
          core_reset_cycles(start_cycle + 12, start_cycle + 16);
        join
      endcase
      ready_mode = READY_HIGH;
      wait_cycles(30);

      // state after the resets
      if (core_hit) begin
        check_register(REG_CP_OFFSET, 16'h0000, "CP_OFFSET after the resets");
        check_register(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after the resets");
        check_register(REG_ERROR_FLAGS, 16'h0000, "ERROR_FLAGS after the resets");
      end
      write_pool(4);
      commit_entry(8'hFF, 8'($urandom_range(4)));
      wait_cycles(300);
      quiet();
      check_empty($sformatf("resets, round %0d", round));
    end
  endtask

  // ==========================================================================
  // Power-up with the strobe high
  // ==========================================================================
  // Both resets are asserted together with the strobe rising, and the core
  // reset is released after its minimum length, before the timing reference
  // reset has reached the capture register through its synchronizer. The
  // first round starts from power-up. The timing reference flip-flops are
  // first brought to the start state of interest (synchronizer output 1,
  // armed 1, capture 0) through the pins, with tref_rst_n high and the
  // strobe low for four tref_clk edges, since the bench also runs on
  // netlists, whose register names differ. Each round asserts the resets k
  // core cycles ahead of the next tref_clk edge, and the power-up round
  // takes the k at which the core leaves its reset before that edge. These
  // rounds open the run test=both_resets.
  task automatic test_power_up();
    longint g;
    longint start_ps;
    longint first_high;
    int     a;
    int     r;
    int     k;
    int     ahead [$];

    ahead = '{8, 2, 3, 4, 5, 6, 7, 9, 10};
    foreach (ahead[n]) begin
      k = ahead[n];
      // start state of the timing reference domain
      tref_rst_n  = 1'b1;
      tref_strobe = 1'b0;
      g = tref_edges + 5;
      a = int'(clk_edge_after(tref_rise_ps(g))) - k;
      r = a + 4;
      start_ps = clk_rise_ps(a) - clk_low_ps / 2;
      data_mode = DATA_MODERATE;
      stream(0.95);

      // both resets, the strobe rising with the timing reference reset
      count_from        = r + 3;
      samples_counted = 0;
      fork
        core_reset_cycles(a, r);
        begin
          wait_until_ps(clear_time(start_ps));
          tref_strobe = 1'b1;
        end
        tref_reset_at(start_ps, first_high);
      join

      // strobe still high after the reset, then low
      while (tref_edges < first_high + 3)
        @(negedge tref_clk);
      tref_strobe = 1'b0;
      repeat (2) @(negedge tref_clk);
      wait_cycles(30);
      quiet();
      count_from = 0;
      check_register(REG_COMMIT_STATUS, 16'h0000, $sformatf("COMMIT_STATUS, resets %0d cycles ahead", k));
      check_register(REG_COMMIT_COUNT, 16'h0000, $sformatf("COMMIT_COUNT, resets %0d cycles ahead", k));
      check_register(REG_SAMPLE_COUNT, 16'(samples_counted),
                     $sformatf("SAMPLE_COUNT, resets %0d cycles ahead", k));

      // the next strobe commits
      stream(0.95);
      strobe_now();
      wait_cycles(30);
      quiet();
      check_register(REG_COMMIT_COUNT, 16'h0001, $sformatf("COMMIT_COUNT after the next strobe, round %0d", k));
      check_empty($sformatf("power-up, round %0d", k));
    end
  endtask

  // ==========================================================================
  // Random mix
  // ==========================================================================
  task automatic test_random();
    int     pool_size;
    int     last_strobe;
    int     choice;
    longint first_high;

    pool_size      = 6;
    idle_noise     = 1'b1;
    reserved_noise = 1'b1;
    write_pool(pool_size);
    commit_entry(8'hFF, 8'd1);
    last_strobe = now_cycle();

    for (int step = 0; step < 60; step++) begin
      choice = $urandom_range(9);
      case (choice)
        0, 1, 2: stream(0.5 + $urandom_range(500) / 1000.0);
        3, 4:    bursts(1, $urandom_range(16, 1), $urandom_range(12));
        5:       traffic = QUIET;
        default: ;
      endcase
      data_mode  = data_t'($urandom_range(3));
      constant_beams = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      ready_mode = ready_t'($urandom_range(2));
      ready_percent = $urandom_range(95, 5);

      for (int n = 0; n < 200; n++) begin
        @(negedge clk);
        if ($urandom_range(99) < 12)
          packets.push_back(random_config_packet(pool_size, 1'b1));
        if ($urandom_range(999) < 6 && now_cycle() - last_strobe > 40) begin
          last_strobe = now_cycle();
          fork
            strobe_now();
          join_none
        end
      end

      if (step == 20) begin
        core_reset_cycles(now_cycle() + 1, now_cycle() + 5 + $urandom_range(3));
        wait_cycles(4);
        write_pool(pool_size);
      end
      if (step == 40)
        tref_reset_at(now_ps() + 500, first_high);
    end
    ready_mode = READY_HIGH;
    quiet();
    check_empty("random");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin
    rst_n            = 1'b0;
    tref_rst_n       = 1'b0;
    tref_strobe      = 1'b0;
    in_valid         = 1'b0;
    in_data          = '0;
    status_ready     = 1'b1;
    scan_en          = 1'b0;
    scan_in          = '0;
    traffic          = QUIET;
    data_mode        = DATA_RANDOM;
    ready_mode       = READY_HIGH;
    ready_percent    = 100;
    ready_high_cycle = -1;
    idle_noise       = 1'b0;
    reserved_noise   = 1'b0;
    directed_tag     = 8'hF0;
    compare_on       = 1'b0;
    reset_previous   = 1'b0;
    expect_zero      = '0;
    impulse_cycle    = 0;
    latency_min      = 1 << 30;
    latency_max      = 0;
    window_start     = -1000;
    window_end       = -1000;
    watch_from       = 0;
    first_output     = 0;
    count_from       = 0;
    samples_counted  = 0;
    saturated_high   = 0;
    saturated_low    = 0;
    errors           = 0;
    edges            = 0;
    tref_edges       = 0;
    selected         = TEST_NONE;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));

    // period rounded to the 1 ps grid, high phase the shorter half
    clk_period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ps   = clk_period_ps / 2;
    clk_low_ps    = clk_period_ps - clk_high_ps;

    case (test_name)
      "workload":    max_cycles = 16000;
      "random":      max_cycles = 16000;
      "status":      max_cycles = 9000;
      "both_resets": max_cycles = 16000;
      default:       max_cycles = 8000;
    endcase

    // both_resets starts from power-up with resets of its own
    if (test_name != "both_resets")
      setup();
    case (test_name)
      "workload":    selected = TEST_WORKLOAD;
      "idle_runs":   selected = TEST_IDLE_RUNS;
      "delays":      selected = TEST_DELAYS;
      "schedule":    selected = TEST_SCHEDULE;
      "status":      selected = TEST_STATUS;
      "saturation":  selected = TEST_SATURATION;
      "core_reset":  selected = TEST_CORE_RESET;
      "tref_reset":  selected = TEST_TREF_RESET;
      "both_resets": selected = TEST_BOTH_RESETS;
      "random":      selected = TEST_RANDOM;
      default: begin
        fail($sformatf("no test named %s", test_name));
        conclude();
      end
    endcase
  end

  // Each test runs from its own process, which keeps every generated
  // coroutine small enough for the C++ compiler.
  initial begin
    wait (selected == TEST_WORKLOAD);
    test_workload();
    conclude();
  end

  initial begin
    wait (selected == TEST_IDLE_RUNS);
    test_idle_runs();
    conclude();
  end

  initial begin
    wait (selected == TEST_DELAYS);
    test_delays();
    conclude();
  end

  initial begin
    wait (selected == TEST_SCHEDULE);
    test_schedule();
    conclude();
  end

  initial begin
    wait (selected == TEST_STATUS);
    test_status();
    conclude();
  end

  initial begin
    wait (selected == TEST_SATURATION);
    test_saturation();
    conclude();
  end

  initial begin
    wait (selected == TEST_CORE_RESET);
    test_core_reset();
    conclude();
  end

  initial begin
    wait (selected == TEST_TREF_RESET);
    test_tref_reset();
    conclude();
  end

  initial begin
    wait (selected == TEST_BOTH_RESETS);
    test_power_up();
    test_both_resets();
    conclude();
  end

  initial begin
    wait (selected == TEST_RANDOM);
    test_random();
    conclude();
  end

endmodule
