// ----------------------------------------------------------------------------
// bf_response_fifo.sv : 16-word response FIFO on the status link
// ----------------------------------------------------------------------------
module bf_response_fifo (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] word,
  input  logic        status_ready,
  output logic        full,
  output logic        status_valid,
  output logic [31:0] status_data
);

  // The head register drives status_data, and a ring of 15 words stands
  // behind it.
  localparam int DEPTH = 15;

  logic [31:0]      storage [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]       stored;
  logic [31:0]      stored_word;
  logic [31:0]      pop_word;
  logic             storage_empty;
  logic             pop;
  logic             accept;
  logic             to_storage;
  logic             refill;
  logic             head_clk;

  // ---------------------------------------------------------------- control
  // status_ready arrives late in the cycle, so every next state is built for
  // both outcomes and the transfer selects between them last.
  assign storage_empty = stored == '0;
  assign full          = status_valid & (stored == 4'(DEPTH));
  assign accept        = write & ~full;
  assign pop           = status_valid & status_ready;
  assign refill        = pop & ~storage_empty;
  assign to_storage    = accept & status_valid & ~(pop & storage_empty);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      status_valid <= 1'b0;
    end else if (pop) begin
      status_valid <= ~storage_empty | accept;
    end else begin
      status_valid <= status_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      stored <= '0;
    end else if (pop) begin
      stored <= (storage_empty | accept) ? stored : stored - 4'd1;
    end else if (accept && status_valid) begin
      stored <= stored + 4'd1;
    end
  end

  // ---------------------------------------------------------------- slot pointers
  // One-hot rings, so that each select bit drives only its own word and the
  // head register's input mux needs no pointer decode.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_slot <= DEPTH'(1);
    end else if (to_storage) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_slot <= DEPTH'(1);
    end else if (refill) begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  // ---------------------------------------------------------------- storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_word;

    bf_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((to_storage & write_slot[slot]) | rst_core),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= word;
    end

    assign storage[slot] = slot_word;
  end

  always_comb begin
    stored_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stored_word = stored_word | ({32{read_slot[slot]}} & storage[slot]);
    end
  end

  // ---------------------------------------------------------------- head register
  // The head is loaded with zero when it empties, so status_data is zero
  // whenever status_valid is low.
  assign pop_word = storage_empty ? ({32{accept}} & word) : stored_word;

  bf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pop | (accept & ~status_valid) | rst_core),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst_core) begin
      status_data <= '0;
    end else if (pop) begin
      status_data <= pop_word;
    end else begin
      status_data <= word;
    end
  end

endmodule
