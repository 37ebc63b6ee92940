// Unit test of heron_input_port feeding heron_output_port, pin to pin
module heron_ports_tb;

  localparam int WIDTH = 64;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             accept_enable = 1'b0;
  logic [WIDTH-1:0] source_data = '0;
  logic             source_valid = 1'b0;
  logic             source_ready;
  logic             pin_accepted;
  logic [WIDTH-1:0] middle_data;
  logic             middle_valid;
  logic             middle_ready;
  logic [WIDTH-1:0] sink_data;
  logic             sink_valid;
  logic             sink_ready = 1'b0;

  always #5 clk = ~clk;

  heron_input_port #(
    .WIDTH (WIDTH),
    .DEPTH (4)
  ) input_port (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .accept_enable (accept_enable),
    .pin_data      (source_data),
    .pin_valid     (source_valid),
    .pin_ready     (source_ready),
    .pin_accepted  (pin_accepted),
    .out_data      (middle_data),
    .out_valid     (middle_valid),
    .out_ready     (middle_ready)
  );

  heron_output_port #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) output_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_data   (middle_data),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .pin_data  (sink_data),
    .pin_valid (sink_valid),
    .pin_ready (sink_ready)
  );

  int               errors = 0;
  longint           cycle = 0;
  logic [WIDTH-1:0] accepted[$];
  int               beats_in = 0;
  int               beats_out = 0;
  int               window_in = 0;
  int               window_out = 0;
  int               source_percent = 100;
  int               sink_percent = 100;
  int               enable_percent = 100;
  bit               source_moved = 1'b0;
  bit               sink_held = 1'b0;
  logic [WIDTH-1:0] sink_held_data = '0;
  bit               enable_last = 1'b0;
  int               reset_cycles = 0;
  int               after_reset = 0;

  task automatic fail(string message);
    if (errors < 10)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Pins, once per cycle just after the edge
  always @(posedge clk) begin
    #1;
    cycle++;

    if (reset) begin
      // Outputs take their reset at the first edge that samples reset
      if (reset_cycles > 0 && (source_ready !== 1'b0 || sink_valid !== 1'b0))
        fail("ready or valid high in reset");
      reset_cycles++;
      after_reset = 0;
      accepted.delete();
      source_valid = 1'b0;
      source_moved = 1'b0;
      sink_held = 1'b0;
      enable_last = 1'b0;
    end
    else begin
      reset_cycles = 0;
      after_reset++;
      if (after_reset <= 2 && (source_ready !== 1'b0 || sink_valid !== 1'b0))
        fail("ready or valid high in the two cycles after reset");

      // Ready follows the enable of the cycle before
      if (source_ready && !enable_last)
        fail("ready high after accept_enable was low");
      if (pin_accepted !== source_moved)
        fail("pin_accepted does not match the handshake of the cycle before");

      // Sink side: a held beat must stay
      if (sink_held && (!sink_valid || sink_data !== sink_held_data))
        fail("output beat withdrawn or changed before it moved");
    end

    // This cycle's pins. What is driven now is sampled at the next edge,
    // together with the ready and valid that the ports show now.
    sink_ready = $urandom_range(1, 100) <= sink_percent;
    if (!reset && sink_valid && sink_ready) begin
      if (accepted.size() == 0)
        fail("output beat that was never accepted");
      else if (sink_data !== accepted.pop_front())
        fail("output beat out of order");
      beats_out++;
      window_out++;
    end
    sink_held = !reset && sink_valid && !sink_ready;
    sink_held_data = sink_data;

    if (!source_valid || source_moved || reset) begin
      source_valid = $urandom_range(1, 100) <= source_percent;
      source_data = WIDTH'({$urandom(), $urandom()});
    end
    source_moved = source_valid && source_ready;
    if (!reset && source_moved) begin
      accepted.push_back(source_data);
      beats_in++;
      window_in++;
    end

    accept_enable = $urandom_range(1, 100) <= enable_percent;
    enable_last = accept_enable;
  end

  task automatic run_phase(int cycles, int source, int sink, int enable);
    source_percent = source;
    sink_percent = sink;
    enable_percent = enable;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.5 reset = 1'b0;

    for (int round = 0; round < 3; round++) begin
      // Full rate on both sides must move one beat per cycle
      run_phase(20, 100, 100, 100);
      window_in = 0;
      window_out = 0;
      run_phase(1000, 100, 100, 100);
      if (window_in != 1000 || window_out != 1000)
        fail($sformatf("full rate moved %0d beats in and %0d out in 1000 cycles", window_in, window_out));

      run_phase(5000, 70, 60, 90);
      run_phase(3000, 100, 30, 100);
      run_phase(3000, 30, 100, 100);
      run_phase(3000, 100, 100, 50);

      // Drain, then reset in mid-traffic
      run_phase(50, 0, 100, 100);
      if (accepted.size() != 0)
        fail($sformatf("%0d beats lost", accepted.size()));
      run_phase(300, 100, 70, 100);
      @(posedge clk);
      #0.5 reset = 1'b1;
      repeat (4 + round) @(posedge clk);
      #0.5 reset = 1'b0;
    end

    if (errors == 0 && beats_out > 0)
      $display("PASS heron_input_port and heron_output_port: %0d beats in, %0d out", beats_in, beats_out);
    else
      $fatal(1, "FAIL heron ports: %0d errors", errors);
    $finish;
  end

endmodule
