// Unit test of heron_weight_fifo: credits, order and reset in mid-traffic
module heron_weight_fifo_tb;

  localparam int DEPTH = 16;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [39:0] wt_data = '0;
  logic        wt_valid = 1'b0;
  logic        wt_credit;
  logic        pop_request = 1'b0;
  logic        empty;
  logic [39:0] head_data;
  logic        head_valid;

  always #5 clk = ~clk;

  heron_weight_fifo dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .wt_data     (wt_data),
    .wt_valid    (wt_valid),
    .wt_credit   (wt_credit),
    .pop_request (pop_request),
    .empty       (empty),
    .head_data   (head_data),
    .head_valid  (head_valid)
  );

  int          errors = 0;
  longint      cycle = 0;
  int          source_credits = 0;
  logic [39:0] sent[$];
  int          beats_checked = 0;
  int          credits_checked = 0;

  // Source, array and checks all act once per cycle, just after the edge
  int          send_percent = 100;
  int          send_spacing = 1;
  int          pop_percent = 100;
  bit          popping = 1'b0;
  bit          junk_in_reset = 1'b0;
  bit          reset_seen = 1'b0;
  bit          popped_last = 1'b0;
  bit          head_expected = 1'b0;
  longint      last_send = 0;
  longint      reset_end = -1;
  longint      grant_start = -1;
  int          grant_length = 0;
  bit          grant_done = 1'b0;

  // Entry clock pulses, one per push
  int          entry_pulses = 0;
  int          pushes = 0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : pulse_count
    always @(posedge dut.slot[entry].entry_clk)
      if (!reset) entry_pulses++;
  end

  task automatic fail(string message);
    if (errors < 10)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    #1;
    cycle++;

    // The credit flop takes its reset at the first edge that samples reset
    if (reset) begin
      if (wt_credit !== 1'b0 && reset_seen)
        fail("wt_credit high in reset");
      reset_seen = 1'b1;
      source_credits = 0;
      sent.delete();
      popped_last = 1'b0;
      head_expected = 1'b0;
      reset_end = -1;
      grant_start = -1;
      grant_length = 0;
      grant_done = 1'b0;
      pop_request = 1'b0;
      wt_valid = junk_in_reset ? 1'($urandom()) : 1'b0;
      wt_data = 40'({$urandom(), $urandom()});
    end
    else begin
      reset_seen = 1'b0;
      if (reset_end < 0)
        reset_end = cycle;

      // Grant after reset
      if (!grant_done) begin
        if (grant_start < 0) begin
          if (wt_credit) begin
            grant_start = cycle;
            grant_length = 1;
            if (cycle == reset_end)
              fail("wt_credit high in the first cycle after reset");
            if (cycle - reset_end > 2)
              fail($sformatf("grant starts %0d cycles after reset", cycle - reset_end));
          end
          else if (cycle - reset_end > 2) begin
            fail("no grant after reset");
            grant_done = 1'b1;
          end
        end
        else if (wt_credit) begin
          grant_length++;
        end
        else begin
          if (grant_length != DEPTH)
            fail($sformatf("grant of %0d credits", grant_length));
          grant_done = 1'b1;
        end
      end
      else begin
        // One credit in the cycle after each pop
        if (wt_credit !== popped_last)
          fail($sformatf("wt_credit %0b after pop %0b", wt_credit, popped_last));
        credits_checked += int'(wt_credit);
      end

      // Popped beat
      if (head_valid !== head_expected)
        fail("head_valid does not follow the pop");
      if (head_valid) begin
        if (sent.size() == 0)
          fail("beat popped that was never sent");
        else if (head_data !== sent.pop_front())
          fail("beat out of order");
        beats_checked++;
      end

      // Array
      popped_last = 1'b0;
      pop_request = 1'b0;
      if (popping && !empty && $urandom_range(1, 100) <= pop_percent) begin
        pop_request = 1'b1;
        popped_last = 1'b1;
      end
      if (!popping && !empty && grant_done && sent.size() == 0)
        fail("FIFO holds a beat that was never sent");
      head_expected = popped_last;

      // Source
      wt_valid = 1'b0;
      if (source_credits > 0 && cycle - last_send >= send_spacing && $urandom_range(1, 100) <= send_percent) begin
        wt_valid = 1'b1;
        wt_data = 40'({$urandom(), $urandom()});
        sent.push_back(wt_data);
        pushes++;
        source_credits--;
        last_send = cycle;
      end
      else begin
        wt_data = 40'({$urandom(), $urandom()});
      end
      source_credits += int'(wt_credit);
      if (source_credits > DEPTH)
        fail($sformatf("source holds %0d credits", source_credits));
    end
  end

  // Phases
  task automatic run_phase(int cycles, int send, int spacing, int pop);
    send_percent = send;
    send_spacing = spacing;
    pop_percent = pop;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic do_reset(int cycles);
    @(posedge clk);
    #0.5 reset = 1'b1;
    junk_in_reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.5 reset = 1'b0;
    junk_in_reset = 1'b0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.5 reset = 1'b0;

    for (int round = 0; round < 4; round++) begin
      entry_pulses = 0;
      pushes = 0;

      // The array waits for a frame load first
      popping = 1'b0;
      run_phase(40, 100, 1, 0);
      if (source_credits + sent.size() != DEPTH)
        fail("credits and beats after the grant do not add up to the depth");
      popping = 1'b1;

      run_phase(3000, 100, 1, 100);
      run_phase(3000, 100, 3, 100);
      run_phase(3000, 60, 1, 70);
      run_phase(500, 100, 1, 5);

      // Idle with a full FIFO, then drain
      popping = 1'b0;
      run_phase(40, 100, 1, 0);
      if (sent.size() != DEPTH || source_credits != 0)
        fail($sformatf("idle with %0d beats queued and %0d credits", sent.size(), source_credits));
      popping = 1'b1;
      run_phase(60, 0, 1, 100);
      if (sent.size() != 0 || source_credits != DEPTH)
        fail($sformatf("drained with %0d beats queued and %0d credits", sent.size(), source_credits));
      if (entry_pulses != pushes)
        fail($sformatf("%0d entry clock pulses for %0d pushes", entry_pulses, pushes));

      // Reset in mid-traffic at the minimum length and longer
      run_phase(200 + round * 37, 100, 1, 80);
      do_reset(round == 0 ? 4 : 4 + round * 3);
    end

    if (errors == 0 && beats_checked > 0 && credits_checked > 0)
      $display("PASS heron_weight_fifo: %0d beats, %0d credits after the grant", beats_checked, credits_checked);
    else
      $fatal(1, "FAIL heron_weight_fifo: %0d errors", errors);
    $finish;
  end

endmodule
