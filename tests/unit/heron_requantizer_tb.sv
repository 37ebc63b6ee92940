// Unit test of heron_requantizer against the formulas of the interface specification
module heron_requantizer_tb;

  localparam int TAG_WIDTH = 20;
  localparam int LATENCY = 5;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 in_valid = 1'b0;
  logic [23:0]          in_value = '0;
  logic [1:0]           in_function = '0;
  logic [7:0]           in_scale = '0;
  logic [4:0]           in_shift = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [7:0]           out_value;
  logic [TAG_WIDTH-1:0] out_tag;

  always #5 clk = ~clk;

  heron_requantizer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_value    (in_value),
    .in_function (in_function),
    .in_scale    (in_scale),
    .in_shift    (in_shift),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_value   (out_value),
    .out_tag     (out_tag)
  );

  // Tables as printed in the specification, indexed by k + 8
  int sigmoid_base [16] = '{0, 0, 1, 2, 5, 12, 31, 69, 128, 187, 225, 244, 251, 254, 255, 255};
  int sigmoid_slope [16] = '{0, 1, 1, 3, 7, 19, 38, 59, 59, 38, 19, 7, 3, 1, 0, 0};
  int tanh_base [16] = '{-128, -128, -127, -126, -123, -116, -97, -59, 0, 59, 97, 116, 123, 126, 127, 127};
  int tanh_slope [16] = '{0, 1, 1, 3, 7, 19, 38, 59, 59, 38, 19, 7, 3, 1, 0, 0};

  int errors = 0;
  int checked = 0;

  // Golden model
  function automatic int requantize(longint value, longint scale, int shift);
    longint product;
    longint magnitude;
    longint quotient;
    longint remainder;
    product = value * scale;
    magnitude = product < 0 ? -product : product;
    quotient = magnitude >> shift;
    remainder = magnitude - (quotient << shift);
    if (shift > 0 && 2 * remainder >= (longint'(1) << shift))
      quotient = quotient + 1;
    if (product < 0)
      quotient = -quotient;
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return int'(quotient);
  endfunction

  function automatic int apply_table(int y, bit use_tanh);
    int segment;
    int offset;
    segment = y >= 0 ? y / 16 : -((-y + 15) / 16);
    offset = y - 16 * segment;
    if (use_tanh)
      return tanh_base[segment + 8] + (tanh_slope[segment + 8] * offset + 8) / 16;
    return sigmoid_base[segment + 8] + (sigmoid_slope[segment + 8] * offset + 8) / 16;
  endfunction

  function automatic logic [7:0] golden(int value, int scale, int shift, int function_code);
    int y;
    y = requantize(longint'(value), longint'(scale), shift);
    case (function_code)
      0: return y < 0 ? 8'd0 : 8'(y);
      1: return 8'(apply_table(y, 1'b0));
      2: return 8'(apply_table(y, 1'b1));
      default: return 8'(y);
    endcase
  endfunction

  // Table rule check
  // B[k] is 256 sigmoid(k) or 128 tanh(k/2), rounded and clamped, and S[k]
  // is B[k+1] - B[k].
  function automatic int rule_base(int segment, bit use_tanh);
    real exact;
    int rounded;
    if (use_tanh) begin
      exact = 128.0 * $tanh(segment / 2.0);
      rounded = int'($floor(exact + 0.5));
      return rounded > 127 ? 127 : (rounded < -128 ? -128 : rounded);
    end
    exact = 256.0 / (1.0 + $exp(-segment));
    rounded = int'($floor(exact + 0.5));
    return rounded > 255 ? 255 : rounded;
  endfunction

  task automatic check_tables();
    for (int segment = -8; segment <= 7; segment++) begin
      if (rule_base(segment, 1'b0) != sigmoid_base[segment + 8] ||
          rule_base(segment + 1, 1'b0) - rule_base(segment, 1'b0) != sigmoid_slope[segment + 8] ||
          rule_base(segment, 1'b1) != tanh_base[segment + 8] ||
          rule_base(segment + 1, 1'b1) - rule_base(segment, 1'b1) != tanh_slope[segment + 8]) begin
        $display("FAIL table segment %0d does not follow the rule", segment);
        errors++;
      end
    end
  endtask

  // Stimulus and expectations
  typedef struct {
    int                   value;
    int                   scale;
    int                   shift;
    int                   function_code;
    logic [TAG_WIDTH-1:0] tag;
    longint               cycle;
  } vector_t;

  vector_t vectors[$];
  vector_t pending[$];
  longint  cycle = 0;

  function automatic void add(int value, int scale, int shift, int function_code);
    vector_t vector;
    vector.value = value;
    vector.scale = scale;
    vector.shift = shift;
    vector.function_code = function_code;
    vector.tag = TAG_WIDTH'(vectors.size());
    vector.cycle = 0;
    vectors.push_back(vector);
  endfunction

  function automatic int clip24(longint value);
    if (value > 8388607)
      return 8388607;
    if (value < -8388608)
      return -8388608;
    return int'(value);
  endfunction

  task automatic build_vectors();
    int scales [7] = '{0, 1, 2, 3, 127, 128, 255};
    longint half;
    int value;

    // Every INT8 value through each function
    for (int function_code = 0; function_code < 4; function_code++)
      for (int y = -128; y < 128; y++)
        add(y, 1, 0, function_code);

    // Ties and their neighbours at every shift
    for (int shift = 0; shift < 32; shift++) begin
      half = shift == 0 ? 0 : longint'(1) << (shift - 1);
      for (int step = -130; step <= 130; step++)
        for (int delta = -1; delta <= 1; delta++) begin
          value = clip24(longint'(step) * (longint'(1) << shift) + half + delta);
          add(value, 1, shift, 3);
          value = clip24(longint'(step) * (longint'(1) << shift) - half + delta);
          add(value, 1, shift, 3);
        end
    end

    // Extremes of value and scale
    for (int shift = 0; shift < 32; shift++)
      foreach (scales[index]) begin
        add(8388607, scales[index], shift, 3);
        add(-8388608, scales[index], shift, 3);
        add(-8388607, scales[index], shift, 2);
        add(5242880, scales[index], shift, 1);
        add(-5242880, scales[index], shift, 0);
      end

    // Random values, small and full range
    for (int count = 0; count < 600000; count++) begin
      if (count % 2 == 0)
        value = $signed(24'($urandom()));
      else
        value = $signed(24'($urandom())) >>> ($urandom_range(0, 20));
      add(value, $urandom_range(0, 255), $urandom_range(0, 31), $urandom_range(0, 3));
    end
  endtask

  // Drive
  initial begin
    check_tables();
    build_vectors();
    repeat (4) @(posedge clk);
    #1 reset = 1'b0;
    while (vectors.size() > 0) begin
      @(posedge clk);
      #1;
      if ($urandom_range(0, 9) == 0) begin
        in_valid = 1'b0;
        in_value = 24'($urandom());
      end
      else begin
        vector_t vector;
        vector = vectors.pop_front();
        vector.cycle = cycle;
        pending.push_back(vector);
        in_valid = 1'b1;
        in_value = 24'(vector.value);
        in_scale = 8'(vector.scale);
        in_shift = 5'(vector.shift);
        in_function = 2'(vector.function_code);
        in_tag = vector.tag;
      end
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (pending.size() != 0) begin
      $display("FAIL %0d values never came out", pending.size());
      errors++;
    end
    if (errors == 0 && checked > 0)
      $display("PASS heron_requantizer: %0d values", checked);
    else
      $fatal(1, "FAIL heron_requantizer: %0d errors in %0d values", errors, checked);
    $finish;
  end

  // Cycle count
  always @(posedge clk)
    cycle <= cycle + 1;

  // Check
  always @(posedge clk) begin
    #2;
    if (!reset && out_valid) begin
      vector_t vector;
      logic [7:0] expected;
      if (pending.size() == 0) begin
        $display("FAIL output without input");
        errors++;
      end
      else begin
        vector = pending.pop_front();
        expected = golden(vector.value, vector.scale, vector.shift, vector.function_code);
        checked++;
        if (out_value !== expected || out_tag !== vector.tag || cycle - vector.cycle != LATENCY) begin
          if (errors < 10)
            $display("FAIL value %0d scale %0d shift %0d function %0d: got %0d tag %0h after %0d cycles, expected %0d tag %0h",
                     vector.value, vector.scale, vector.shift, vector.function_code,
                     out_value, out_tag, cycle - vector.cycle, expected, vector.tag);
          errors++;
        end
      end
    end
  end

endmodule
