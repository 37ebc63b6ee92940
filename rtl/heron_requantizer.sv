// Shared requantizer with ReLU, sigmoid and tanh tables.
// The inputs are registered first, then the accumulator times the layer scale.
// The next two stages add the rounding constant, then shift by the layer's
// shift and saturate to INT8, and the last applies the layer function. One
// value enters per cycle and leaves five cycles later with its tag.
module heron_requantizer #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [23:0]          in_value,
  input  logic [1:0]           in_function,
  input  logic [7:0]           in_scale,
  input  logic [4:0]           in_shift,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [7:0]           out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [1:0] FUNCTION_RELU = 2'd0;
  localparam logic [1:0] FUNCTION_SIGMOID = 2'd1;
  localparam logic [1:0] FUNCTION_TANH = 2'd2;

  // Table offsets per segment, indexed by k + 8
  function automatic logic signed [8:0] sigmoid_offset(input logic [3:0] segment);
    case (segment)
      4'd0: sigmoid_offset = 9'sd0;
      4'd1: sigmoid_offset = 9'sd0;
      4'd2: sigmoid_offset = 9'sd1;
      4'd3: sigmoid_offset = 9'sd2;
      4'd4: sigmoid_offset = 9'sd5;
      4'd5: sigmoid_offset = 9'sd12;
      4'd6: sigmoid_offset = 9'sd31;
      4'd7: sigmoid_offset = 9'sd69;
      4'd8: sigmoid_offset = 9'sd128;
      4'd9: sigmoid_offset = 9'sd187;
      4'd10: sigmoid_offset = 9'sd225;
      4'd11: sigmoid_offset = 9'sd244;
      4'd12: sigmoid_offset = 9'sd251;
      4'd13: sigmoid_offset = 9'sd254;
      4'd14: sigmoid_offset = 9'sd255;
      default: sigmoid_offset = 9'sd255;
    endcase
  endfunction

  function automatic logic signed [8:0] tanh_offset(input logic [3:0] segment);
    case (segment)
      4'd0: tanh_offset = -9'sd128;
      4'd1: tanh_offset = -9'sd128;
      4'd2: tanh_offset = -9'sd127;
      4'd3: tanh_offset = -9'sd126;
      4'd4: tanh_offset = -9'sd123;
      4'd5: tanh_offset = -9'sd116;
      4'd6: tanh_offset = -9'sd97;
      4'd7: tanh_offset = -9'sd59;
      4'd8: tanh_offset = 9'sd0;
      4'd9: tanh_offset = 9'sd59;
      4'd10: tanh_offset = 9'sd97;
      4'd11: tanh_offset = 9'sd116;
      4'd12: tanh_offset = 9'sd123;
      4'd13: tanh_offset = 9'sd126;
      4'd14: tanh_offset = 9'sd127;
      default: tanh_offset = 9'sd127;
    endcase
  endfunction

  // The sigmoid and tanh tables have the same slope in every segment
  function automatic logic [5:0] table_slope_of(input logic [3:0] segment);
    case (segment)
      4'd0: table_slope_of = 6'd0;
      4'd1: table_slope_of = 6'd1;
      4'd2: table_slope_of = 6'd1;
      4'd3: table_slope_of = 6'd3;
      4'd4: table_slope_of = 6'd7;
      4'd5: table_slope_of = 6'd19;
      4'd6: table_slope_of = 6'd38;
      4'd7: table_slope_of = 6'd59;
      4'd8: table_slope_of = 6'd59;
      4'd9: table_slope_of = 6'd38;
      4'd10: table_slope_of = 6'd19;
      4'd11: table_slope_of = 6'd7;
      4'd12: table_slope_of = 6'd3;
      4'd13: table_slope_of = 6'd1;
      default: table_slope_of = 6'd0;
    endcase
  endfunction

  // Stage valids
  logic input_valid;
  logic scale_valid;
  logic round_valid;
  logic saturate_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      scale_valid <= 1'b0;
      round_valid <= 1'b0;
      saturate_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
      scale_valid <= input_valid;
      round_valid <= scale_valid;
      saturate_valid <= round_valid;
      out_valid <= saturate_valid;
    end
  end

  // Clock gates
  // The first gate takes in_valid as its enable, so in_valid must come
  // straight from a flop to settle early in the cycle.
  logic input_clk;
  logic scale_clk;
  logic round_clk;
  logic saturate_clk;
  logic table_clk;

  heron_clock_gate input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  heron_clock_gate scale_gate (
    .clk         (clk),
    .enable      (input_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  heron_clock_gate round_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  heron_clock_gate saturate_gate (
    .clk         (clk),
    .enable      (round_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  heron_clock_gate table_gate (
    .clk         (clk),
    .enable      (saturate_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Input registers
  logic signed [23:0]    input_value;
  logic [7:0]            input_scale;
  logic [4:0]            input_shift;
  logic [1:0]            input_function;
  logic [TAG_WIDTH-1:0]  input_tag;

  always_ff @(posedge input_clk) begin
    input_value <= in_value;
    input_scale <= in_scale;
    input_shift <= in_shift;
    input_function <= in_function;
    input_tag <= in_tag;
  end

  // Scale
  // The rounding constant depends only on the shift and the sign of the
  // product, so it is formed here beside the multiplier. A negative product
  // takes one less, which makes the floor of the arithmetic shift round ties
  // away from zero.
  logic                  negative;
  logic signed [33:0]    rounding_bias;
  logic signed [32:0]    scaled;
  logic signed [33:0]    scale_bias;
  logic [4:0]            scale_shift;
  logic [1:0]            scale_function;
  logic [TAG_WIDTH-1:0]  scale_tag;

  assign negative = input_value[23] && (input_scale != 8'd0);

  always_comb begin
    if (input_shift == 5'd0)
      rounding_bias = '0;
    else
      rounding_bias = (34'sd1 <<< (input_shift - 5'd1)) - 34'(negative);
  end

  always_ff @(posedge scale_clk) begin
    scaled <= input_value * $signed({1'b0, input_scale});
    scale_bias <= rounding_bias;
    scale_shift <= input_shift;
    scale_function <= input_function;
    scale_tag <= input_tag;
  end

  // Round
  logic signed [33:0]    biased;
  logic [4:0]            round_shift;
  logic [1:0]            round_function;
  logic [TAG_WIDTH-1:0]  round_tag;

  always_ff @(posedge round_clk) begin
    biased <= scaled + scale_bias;
    round_shift <= scale_shift;
    round_function <= scale_function;
    round_tag <= scale_tag;
  end

  // Shift and saturate
  logic signed [33:0]    shifted;
  logic signed [7:0]     saturated;

  assign shifted = biased >>> round_shift;

  always_comb begin
    if (shifted > 34'sd127)
      saturated = 8'sd127;
    else if (shifted < -34'sd128)
      saturated = -8'sd128;
    else
      saturated = shifted[7:0];
  end

  logic signed [7:0]     rounded;
  logic [1:0]            saturate_function;
  logic [TAG_WIDTH-1:0]  saturate_tag;

  always_ff @(posedge saturate_clk) begin
    rounded <= saturated;
    saturate_function <= round_function;
    saturate_tag <= round_tag;
  end

  // Function tables
  // The segment index k + 8 is the top nibble of the value with its sign bit
  // inverted, and the offset inside the segment is the low nibble.
  logic [3:0]         segment;
  logic [3:0]         position;
  logic signed [8:0]  table_offset;
  logic [5:0]         table_slope;
  logic [9:0]         slope_product;
  logic [7:0]         table_value;
  logic [7:0]         function_value;

  assign segment = {~rounded[7], rounded[6:4]};
  assign position = rounded[3:0];
  assign table_offset = saturate_function == FUNCTION_SIGMOID ? sigmoid_offset(segment) : tanh_offset(segment);
  assign table_slope = table_slope_of(segment);
  assign slope_product = table_slope * position;
  assign table_value = 8'(table_offset + $signed({4'd0, 6'((slope_product + 10'd8) >> 4)}));

  always_comb begin
    case (saturate_function)
      FUNCTION_RELU: function_value = rounded[7] ? 8'd0 : rounded;
      FUNCTION_SIGMOID: function_value = table_value;
      FUNCTION_TANH: function_value = table_value;
      default: function_value = rounded;
    endcase
  end

  always_ff @(posedge table_clk) begin
    out_value <= function_value;
    out_tag <= saturate_tag;
  end

endmodule
