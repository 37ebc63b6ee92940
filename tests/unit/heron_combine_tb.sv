// Unit test of heron_combine, exhaustive over every r, h and every h, z, q
module heron_combine_tb;

  localparam int COLUMNS = 8;
  localparam int TAG_WIDTH = 24;
  localparam int LATENCY = 4;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 in_valid = 1'b0;
  logic                 in_mode = 1'b0;
  logic [COLUMNS*8-1:0] in_result = '0;
  logic [COLUMNS*8-1:0] in_hidden = '0;
  logic [COLUMNS*8-1:0] in_update = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [COLUMNS*8-1:0] out_bytes;
  logic [TAG_WIDTH-1:0] out_tag;

  always #5 clk = ~clk;

  heron_combine #(
    .COLUMNS   (COLUMNS),
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_mode   (in_mode),
    .in_result (in_result),
    .in_hidden (in_hidden),
    .in_update (in_update),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_bytes (out_bytes),
    .out_tag   (out_tag)
  );

  int     errors = 0;
  longint checked = 0;
  longint ties = 0;
  longint cycle = 0;

  // Golden model: divide by 256, rounding half away from zero
  function automatic int round_256(int numerator);
    int magnitude;
    magnitude = numerator < 0 ? -numerator : numerator;
    magnitude = (magnitude + 128) / 256;
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int golden(bit mode, int result, int hidden, int update);
    if (mode)
      return round_256(256 * hidden + update * (result - hidden));
    return round_256(result * hidden);
  endfunction

  typedef struct {
    logic [COLUMNS*8-1:0] expected;
    logic [TAG_WIDTH-1:0] tag;
    longint               cycle;
  } beat_t;

  beat_t pending[$];

  // One beat, byte by byte from lists of operands
  task automatic drive(bit mode, int results [COLUMNS], int hiddens [COLUMNS], int updates [COLUMNS]);
    beat_t beat;
    int    value;
    @(posedge clk);
    #1;
    while ($urandom_range(0, 15) == 0) begin
      in_valid = 1'b0;
      in_result = 64'({$urandom(), $urandom()});
      @(posedge clk);
      #1;
    end
    for (int column = 0; column < COLUMNS; column++) begin
      in_result[8*column +: 8] = 8'(results[column]);
      in_hidden[8*column +: 8] = 8'(hiddens[column]);
      in_update[8*column +: 8] = 8'(updates[column]);
      value = golden(mode, results[column], hiddens[column], updates[column]);
      if (value < -128 || value > 127) begin
        $display("FAIL golden result %0d outside INT8", value);
        errors++;
      end
      if (mode && ((256 * hiddens[column] + updates[column] * (results[column] - hiddens[column])) & 255) == 128)
        ties++;
      beat.expected[8*column +: 8] = 8'(value);
    end
    beat.tag = TAG_WIDTH'($urandom());
    beat.cycle = cycle;
    in_valid = 1'b1;
    in_mode = mode;
    in_tag = beat.tag;
    pending.push_back(beat);
  endtask

  initial begin
    int results [COLUMNS];
    int hiddens [COLUMNS];
    int updates [COLUMNS];
    int index;

    repeat (4) @(posedge clk);
    #1 reset = 1'b0;

    // Every r and h in mode 0
    for (int base = 0; base < 65536; base += COLUMNS) begin
      for (int column = 0; column < COLUMNS; column++) begin
        index = base + column;
        results[column] = index & 255;
        hiddens[column] = $signed(8'(index >> 8));
        updates[column] = $urandom_range(0, 255);
      end
      drive(1'b0, results, hiddens, updates);
    end

    // Every h, z and q in mode 1
    for (int base = 0; base < 16777216; base += COLUMNS) begin
      for (int column = 0; column < COLUMNS; column++) begin
        index = base + column;
        results[column] = $signed(8'(index));
        updates[column] = (index >> 8) & 255;
        hiddens[column] = $signed(8'(index >> 16));
      end
      drive(1'b1, results, hiddens, updates);
    end

    // Random modes back to back
    for (int count = 0; count < 20000; count++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        results[column] = $urandom_range(0, 255);
        hiddens[column] = $signed(8'($urandom()));
        updates[column] = $urandom_range(0, 255);
      end
      if (count % 2 == 1)
        for (int column = 0; column < COLUMNS; column++)
          results[column] = $signed(8'(results[column]));
      drive(count % 2 == 1, results, hiddens, updates);
    end

    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (pending.size() != 0) begin
      $display("FAIL %0d beats never came out", pending.size());
      errors++;
    end
    if (errors == 0 && checked > 0 && ties > 0)
      $display("PASS heron_combine: %0d beats, %0d ties", checked, ties);
    else
      $fatal(1, "FAIL heron_combine: %0d errors in %0d beats", errors, checked);
    $finish;
  end

  // Cycle count
  always @(posedge clk)
    cycle <= cycle + 1;

  // Check
  always @(posedge clk) begin
    #2;
    if (!reset && out_valid) begin
      beat_t beat;
      if (pending.size() == 0) begin
        $display("FAIL output without input");
        errors++;
      end
      else begin
        beat = pending.pop_front();
        checked++;
        if (out_bytes !== beat.expected || out_tag !== beat.tag || cycle - beat.cycle != LATENCY) begin
          if (errors < 10)
            $display("FAIL got %h tag %h after %0d cycles, expected %h tag %h",
                     out_bytes, out_tag, cycle - beat.cycle, beat.expected, beat.tag);
          errors++;
        end
      end
    end
  end

endmodule
