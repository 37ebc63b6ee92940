// Weight port, 16-entry weight FIFO and credit return.
// Beats are captured at the pins on the free clock and pushed into the FIFO in
// the next cycle. The sequencer pops the head into the output register, and
// each pop returns one credit on wt_credit in the following cycle. After reset
// the FIFO grants its depth as 16 credits in a row.
module heron_weight_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [39:0] wt_data,
  input  logic        wt_valid,
  output logic        wt_credit,
  input  logic        pop_request,
  output logic        empty,
  output logic [39:0] head_data,
  output logic        head_valid
);

  localparam int DEPTH = 16;

  // Pin capture
  logic [39:0] capture_data;
  logic        capture_valid;
  logic        reset_delayed;

  always_ff @(posedge clk) begin
    capture_data <= wt_data;
    capture_valid <= wt_valid;
    reset_delayed <= reset;
  end

  // Push and pop
  logic [DEPTH-1:0] write_select;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic [4:0]       count_next;
  logic             occupied;
  logic             full;
  logic             push_attempt;
  logic             push;
  logic             pop;

  // A beat that reached the pins while the FIFO was in reset is dropped.
  assign push_attempt = capture_valid & ~reset_delayed;
  assign full = count[4];
  assign push = push_attempt & ~full;
  assign empty = ~occupied;
  assign pop = pop_request & occupied;
  assign count_next = count + 5'(push) - 5'(pop);

  // Storage
  // Every entry has its own gate, so a push clocks only the 40 flops that it
  // writes. Its enable is an AND of four flop outputs and settles early.
  logic [39:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : slot
    logic        entry_clk;
    logic [39:0] entry_data;

    heron_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push & write_select[entry]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_data <= capture_data;

    assign storage[entry] = entry_data;
  end

  // Pointer gate
  logic pointer_clk;
  logic pointer_enable;

  assign pointer_enable = capture_valid | occupied;

  heron_clock_gate pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // Pointers and output register
  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count_next;
    end
  end

  always_ff @(posedge pointer_clk) begin
    if (pop)
      head_data <= storage[read_pointer];
  end

  // Free-running status
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 1'b0;
      head_valid <= 1'b0;
    end
    else begin
      occupied <= count_next != 5'd0;
      head_valid <= pop;
    end
  end

  // Credit return
  // The counter starts at the FIFO depth, so the grant after reset and the
  // per-pop credits share one path. The array cannot pop during the grant,
  // because it first waits for a frame load of several hundred beats.
  logic [4:0] owed_credits;
  logic       credit_next;

  assign credit_next = ~reset_delayed & ((owed_credits != 5'd0) | pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_credits <= 5'(DEPTH);
      wt_credit <= 1'b0;
    end
    else begin
      owed_credits <= owed_credits + 5'(pop) - 5'(credit_next);
      wt_credit <= credit_next;
    end
  end

`ifndef SYNTHESIS
  // Credit bound bookkeeping
  int pops_seen;
  int credits_seen;
  int pops_seen_one_back;
  int pops_seen_two_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      pops_seen <= 0;
      credits_seen <= 0;
      pops_seen_one_back <= 0;
      pops_seen_two_back <= 0;
    end
    else begin
      pops_seen <= pops_seen + int'(pop);
      credits_seen <= credits_seen + int'(wt_credit);
      pops_seen_one_back <= pops_seen;
      pops_seen_two_back <= pops_seen_one_back;
    end
  end

  // Protocol checks
  // pops_seen_two_back counts the pops up to three cycles ago, and the
  // credits up to this cycle must cover them on top of the initial grant.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push_attempt && full))
        else $error("heron_weight_fifo: beat pushed while the FIFO is full");
      assert (!(pop_request && empty))
        else $error("heron_weight_fifo: pop requested while the FIFO is empty");
      assert (pops_seen_two_back == 0 || credits_seen + int'(wt_credit) >= DEPTH + pops_seen_two_back)
        else $error("heron_weight_fifo: credit returned more than 3 cycles after its pop");
    end
  end
`endif

endmodule
