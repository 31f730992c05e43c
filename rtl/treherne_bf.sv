// ----------------------------------------------------------------------------
// treherne_bf.sv : Treherne-BF transmit hybrid delay beamformer top
// ----------------------------------------------------------------------------
module treherne_bf (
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
  output logic [223:0] out_data,
  input  logic         scan_en,
  // scan_in[4] starts the tref_clk chain, which scan insertion stitches
  // through the top's own flops. Until then it has no load.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out
);

  logic              rst_core;
  logic              subarray_rst_n;
  logic              capture;
  logic              ingress_valid;
  logic              ingress_packet;
  logic [191:0]      ingress_data;
  logic [7:0]        cfg_strobe;
  logic              request_valid;
  logic [3:0]        request_opcode;
  logic [7:0]        request_tag;
  logic              request_bad_opcode;
  logic              request_bad_address;
  logic [5:0]        request_read;
  logic              request_write_offset;
  logic [11:0]       request_value;
  logic              offset_write;
  logic              commit_beat;
  logic              overrun_event;
  logic [11:0]       cp_offset;
  logic [11:0]       sample_count;
  logic [14:0]       commit_status;
  logic [15:0]       commit_count;
  logic [7:0]        subarray_flags;
  logic              response_write;
  logic [31:0]       response_word;
  logic              fifo_full;
  logic [3:0]        bc_valid;
  logic [3:0]        bc_commit;
  logic [7:0]        bc_cfg;
  logic [3:0][191:0] bc_data;
  logic [7:0]        sa_valid;
  logic [7:0][27:0]  sa_data;
  logic [7:0][3:0]   spare_in;
  logic [7:0][3:0]   spare_out;
  logic [8:0][3:0]   scan_link;

  // The capturing spare flops drive nets with no load until a respin uses
  // them. The keep attribute stops synthesis from removing those flops.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [7:0][3:0] spare_capture_n;
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- resets
  bf_reset_sync u_reset_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_core       (rst_core),
    .subarray_rst_n (subarray_rst_n)
  );

  // ---------------------------------------------------------------- slot strobe
  bf_strobe_capture u_strobe_capture (
    .tref_clk    (tref_clk),
    .tref_rst_n  (tref_rst_n),
    .tref_strobe (tref_strobe),
    .capture     (capture)
  );

  // ---------------------------------------------------------------- ingress
  bf_ingress u_ingress (
    .clk            (clk),
    .rst_core       (rst_core),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .ingress_valid  (ingress_valid),
    .ingress_packet (ingress_packet),
    .ingress_data   (ingress_data)
  );

  // ---------------------------------------------------------------- configuration
  bf_config u_config (
    .clk                  (clk),
    .rst_core             (rst_core),
    .scan_en              (scan_en),
    .ingress_packet       (ingress_packet),
    .packet_opcode        (ingress_data[3:0]),
    .packet_tag           (ingress_data[11:4]),
    .packet_mask          (ingress_data[19:12]),
    .packet_index         (ingress_data[27:20]),
    .packet_value         (ingress_data[43:32]),
    .cfg_strobe           (cfg_strobe),
    .request_valid        (request_valid),
    .request_opcode       (request_opcode),
    .request_tag          (request_tag),
    .request_bad_opcode   (request_bad_opcode),
    .request_bad_address  (request_bad_address),
    .request_read         (request_read),
    .request_write_offset (request_write_offset),
    .request_value        (request_value)
  );

  // ---------------------------------------------------------------- scheduler
  bf_scheduler u_scheduler (
    .clk           (clk),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .capture       (capture),
    .sample_held   (ingress_valid),
    .offset_write  (offset_write),
    .offset_value  (request_value),
    .commit_beat   (commit_beat),
    .overrun_event (overrun_event),
    .cp_offset     (cp_offset),
    .sample_count  (sample_count),
    .commit_status (commit_status),
    .commit_count  (commit_count)
  );

  // ---------------------------------------------------------------- status
  for (genvar s = 0; s < 8; s++) begin : g_subarray_flag
    assign subarray_flags[s] = spare_out[s][0];
  end

  bf_status u_status (
    .clk                  (clk),
    .rst_core             (rst_core),
    .scan_en              (scan_en),
    .request_valid        (request_valid),
    .request_opcode       (request_opcode),
    .request_tag          (request_tag),
    .request_bad_opcode   (request_bad_opcode),
    .request_bad_address  (request_bad_address),
    .request_read         (request_read),
    .request_write_offset (request_write_offset),
    .fifo_full            (fifo_full),
    .cp_offset            (cp_offset),
    .sample_count         (sample_count),
    .commit_status        (commit_status),
    .commit_count         (commit_count),
    .subarray_flags       (subarray_flags),
    .overrun_event        (overrun_event),
    .offset_write         (offset_write),
    .response_write       (response_write),
    .response_word        (response_word)
  );

  bf_response_fifo u_response_fifo (
    .clk          (clk),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .write        (response_write),
    .word         (response_word),
    .status_ready (status_ready),
    .full         (fifo_full),
    .status_valid (status_valid),
    .status_data  (status_data)
  );

  // ---------------------------------------------------------------- broadcast
  bf_broadcast u_broadcast (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .ingress_valid  (ingress_valid),
    .ingress_packet (ingress_packet),
    .commit_beat    (commit_beat),
    .cfg_strobe     (cfg_strobe),
    .ingress_data   (ingress_data),
    .bc_valid       (bc_valid),
    .bc_commit      (bc_commit),
    .bc_cfg         (bc_cfg),
    .bc_data        (bc_data)
  );

  // ---------------------------------------------------------------- partitions
  bf_subarray u_subarray_0 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[0]),
    .bc_commit (bc_commit[0]),
    .bc_cfg    (bc_cfg[0]),
    .bc_data   (bc_data[0]),
    .sa_valid  (sa_valid[0]),
    .sa_data   (sa_data[0]),
    .spare_in  (spare_in[0]),
    .spare_out (spare_out[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[0]),
    .scan_out  (scan_link[1])
  );

  bf_subarray u_subarray_1 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[1]),
    .bc_commit (bc_commit[1]),
    .bc_cfg    (bc_cfg[1]),
    .bc_data   (bc_data[1]),
    .sa_valid  (sa_valid[1]),
    .sa_data   (sa_data[1]),
    .spare_in  (spare_in[1]),
    .spare_out (spare_out[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[1]),
    .scan_out  (scan_link[2])
  );

  bf_subarray u_subarray_2 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[2]),
    .bc_commit (bc_commit[2]),
    .bc_cfg    (bc_cfg[2]),
    .bc_data   (bc_data[2]),
    .sa_valid  (sa_valid[2]),
    .sa_data   (sa_data[2]),
    .spare_in  (spare_in[2]),
    .spare_out (spare_out[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[2]),
    .scan_out  (scan_link[3])
  );

  bf_subarray u_subarray_3 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[3]),
    .bc_commit (bc_commit[3]),
    .bc_cfg    (bc_cfg[3]),
    .bc_data   (bc_data[3]),
    .sa_valid  (sa_valid[3]),
    .sa_data   (sa_data[3]),
    .spare_in  (spare_in[3]),
    .spare_out (spare_out[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[3]),
    .scan_out  (scan_link[4])
  );

  bf_subarray u_subarray_4 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[0]),
    .bc_commit (bc_commit[0]),
    .bc_cfg    (bc_cfg[4]),
    .bc_data   (bc_data[0]),
    .sa_valid  (sa_valid[4]),
    .sa_data   (sa_data[4]),
    .spare_in  (spare_in[4]),
    .spare_out (spare_out[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[4]),
    .scan_out  (scan_link[5])
  );

  bf_subarray u_subarray_5 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[1]),
    .bc_commit (bc_commit[1]),
    .bc_cfg    (bc_cfg[5]),
    .bc_data   (bc_data[1]),
    .sa_valid  (sa_valid[5]),
    .sa_data   (sa_data[5]),
    .spare_in  (spare_in[5]),
    .spare_out (spare_out[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[5]),
    .scan_out  (scan_link[6])
  );

  bf_subarray u_subarray_6 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[2]),
    .bc_commit (bc_commit[2]),
    .bc_cfg    (bc_cfg[6]),
    .bc_data   (bc_data[2]),
    .sa_valid  (sa_valid[6]),
    .sa_data   (sa_data[6]),
    .spare_in  (spare_in[6]),
    .spare_out (spare_out[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[6]),
    .scan_out  (scan_link[7])
  );

  bf_subarray u_subarray_7 (
    .clk       (clk),
    .rst_n     (subarray_rst_n),
    .bc_valid  (bc_valid[3]),
    .bc_commit (bc_commit[3]),
    .bc_cfg    (bc_cfg[7]),
    .bc_data   (bc_data[3]),
    .sa_valid  (sa_valid[7]),
    .sa_data   (sa_data[7]),
    .spare_in  (spare_in[7]),
    .spare_out (spare_out[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[7]),
    .scan_out  (scan_link[8])
  );

  // ---------------------------------------------------------------- output pipeline
  for (genvar s = 0; s < 8; s++) begin : g_output
    bf_output_pipe u_output_pipe (
      .clk       (clk),
      .rst_core  (rst_core),
      .scan_en   (scan_en),
      .sa_valid  (sa_valid[s]),
      .sa_data   (sa_data[s]),
      .out_valid (out_valid[s]),
      .out_data  (out_data[28*s +: 28])
    );
  end

  // ---------------------------------------------------------------- spare ports
  // Each spare port net runs between two spare flops, to be placed, buffered
  // and timed in the base layout. The launching flop has D tied high, and its
  // QN output reads 0.
  for (genvar s = 0; s < 8; s++) begin : g_spare
    for (genvar i = 0; i < 4; i++) begin : g_port
      bf_spare_flop u_spare_in (
        .clk (clk),
        .d   (1'b1),
        .q_n (spare_in[s][i])
      );

      bf_spare_flop u_spare_out (
        .clk (clk),
        .d   (spare_out[s][i]),
        .q_n (spare_capture_n[s][i])
      );
    end
  end

  // ---------------------------------------------------------------- scan chains
  assign scan_link[0] = scan_in[3:0];
  assign scan_out     = {1'b0, scan_link[8]};

endmodule
