// Per-byte gate and combine arithmetic of the write-back.
// Mode 0 forms r x h, and mode 1 forms 256 h + z (q - h) at full width. The
// first stage registers the product and the second adds 256 h, divides by 256
// with rounding half away from zero and registers the bytes.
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
  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // Clock gates
  // The first gate takes in_valid as its enable, so in_valid must come
  // straight from a flop to settle early in the cycle.
  logic product_clk;
  logic round_clk;

  heron_clock_gate product_gate (
    .clk         (clk),
    .enable      (in_valid),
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
  logic                 product_mode;
  logic [TAG_WIDTH-1:0] product_tag;

  always_ff @(posedge product_clk) begin
    product_mode <= in_mode;
    product_tag <= in_tag;
  end

  always_ff @(posedge round_clk) begin
    out_tag <= product_tag;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : byte_slice

    // Operands
    logic signed [7:0] hidden;
    logic signed [8:0] factor;
    logic signed [8:0] difference;
    logic signed [8:0] multiplicand;

    assign hidden = in_hidden[8*column +: 8];
    assign difference = $signed(in_result[8*column +: 8]) - hidden;
    assign factor = in_mode ? $signed({1'b0, in_update[8*column +: 8]}) : $signed({1'b0, in_result[8*column +: 8]});
    assign multiplicand = in_mode ? difference : 9'(hidden);

    // Product
    logic signed [16:0] product;
    logic signed [7:0]  product_hidden;

    always_ff @(posedge product_clk) begin
      product <= factor * multiplicand;
      product_hidden <= hidden;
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
