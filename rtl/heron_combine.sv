// Per-byte gate and combine arithmetic of the write-back.
// Mode 0 forms r x h, and mode 1 forms 256 h + z (q - h) at full width. The
// first stage registers the inputs, the second the difference q - h and the
// multiplier operands of the mode, and the third the product. The fourth adds
// 256 h, divides by 256 with rounding half away from zero and registers the
// bytes.
module heron_combine #(
  parameter int COLUMNS = 8,
  parameter int TAG_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_mode,
  input  logic [COLUMNS*8-1:0]   in_result,
  input  logic [COLUMNS*8-1:0]   in_hidden,
  input  logic [COLUMNS*8-1:0]   in_update,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  output logic                   out_valid,
  output logic [COLUMNS*8-1:0]   out_bytes,
  output logic [TAG_WIDTH-1:0]   out_tag
);

  // Stage valids
  logic input_valid;
  logic operand_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
      operand_valid <= input_valid;
      product_valid <= operand_valid;
      out_valid <= product_valid;
    end
  end

  // Clock gates
  // The first gate takes in_valid as its enable, so in_valid must come
  // straight from a flop to settle early in the cycle.
  logic input_clk;
  logic operand_clk;
  logic product_clk;
  logic round_clk;

  heron_clock_gate input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  heron_clock_gate operand_gate (
    .clk         (clk),
    .enable      (input_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  heron_clock_gate product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  heron_clock_gate round_gate (
    .clk         (clk),
    .enable      (product_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // Shared stage registers
  logic                 input_mode;
  logic [TAG_WIDTH-1:0] input_tag;
  logic                 operand_mode;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic                 product_mode;
  logic [TAG_WIDTH-1:0] product_tag;

  always_ff @(posedge input_clk) begin
    input_mode <= in_mode;
    input_tag <= in_tag;
  end

  always_ff @(posedge operand_clk) begin
    operand_mode <= input_mode;
    operand_tag <= input_tag;
  end

  always_ff @(posedge product_clk) begin
    product_mode <= operand_mode;
    product_tag <= operand_tag;
  end

  always_ff @(posedge round_clk) begin
    out_tag <= product_tag;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : byte_slice

    // Input registers
    logic signed [7:0] result;
    logic signed [7:0] hidden;
    logic [7:0]        update;

    always_ff @(posedge input_clk) begin
      result <= in_result[8*column +: 8];
      hidden <= in_hidden[8*column +: 8];
      update <= in_update[8*column +: 8];
    end

    // Operands
    logic signed [8:0] difference;
    logic signed [8:0] factor;
    logic signed [8:0] multiplicand;
    logic signed [7:0] operand_hidden;

    assign difference = result - hidden;

    always_ff @(posedge operand_clk) begin
      factor <= input_mode ? $signed({1'b0, update}) : $signed({1'b0, result});
      multiplicand <= input_mode ? difference : 9'(hidden);
      operand_hidden <= hidden;
    end

    // Product
    logic signed [16:0] product;
    logic signed [7:0]  product_hidden;

    always_ff @(posedge product_clk) begin
      product <= factor * multiplicand;
      product_hidden <= operand_hidden;
    end

    // Round once
    // A negative numerator takes one less as its rounding constant, so the
    // floor of the shift rounds ties away from zero.
    logic signed [17:0] numerator;
    logic signed [17:0] biased;
    logic [7:0]         rounded;

    assign numerator = product_mode ? product + 18'($signed({product_hidden, 8'd0})) : 18'(product);
    assign biased = numerator + 18'sd128 - 18'(numerator < 0);
    assign rounded = 8'(biased >>> 8);

    always_ff @(posedge round_clk) begin
      out_bytes[8*column +: 8] <= rounded;
    end

  end

endmodule
