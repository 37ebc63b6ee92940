// Result path
//
// After each capture of the MAC array we read the capture bank one value per
// cycle, output channel by output channel, through the shared requantizer and
// into a result buffer of 8 x COLUMNS bytes. Each completed row (one output
// channel of the block's pixel group) is announced to the write-back unit.
module heron_result_path
  import heron_pkg::*;
#(
  parameter int COLUMNS = 8,
  localparam int LANE_BITS = $clog2(COLUMNS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [55:0]          scales,
  input  logic [34:0]          shifts,

  input  logic                 capture_done,
  input  block_t               issued_block,
  output logic [2:0]           read_channel,
  output logic [LANE_BITS-1:0] read_lane,
  input  logic [23:0]          read_value,

  output logic                 row_ready,
  output block_t               result_block,
  input  logic [2:0]           buffer_row,
  output logic [COLUMNS*8-1:0] buffer_bytes
);

  localparam int TAG_WIDTH = 3 + LANE_BITS;

  // Capture bank readout
  logic                 reading_q;
  logic                 value_valid_q;
  logic [23:0]          value_q;
  logic [2:0]           value_channel_q;
  logic [LANE_BITS-1:0] value_lane_q;
  block_t               block_q;
  logic                 read_clk;

  heron_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (reading_q | capture_done),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  logic read_end;

  assign read_end = (read_channel == 3'd7) && (read_lane == LANE_BITS'(COLUMNS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      reading_q <= 1'b0;
      value_valid_q <= 1'b0;
    end else begin
      if (capture_done) begin
        reading_q <= 1'b1;
      end else if (read_end) begin
        reading_q <= 1'b0;
      end
      value_valid_q <= reading_q;
    end
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_channel <= '0;
      read_lane <= '0;
    end else if (capture_done) begin
      read_channel <= '0;
      read_lane <= '0;
      block_q <= issued_block;
    end else if (reading_q) begin
      if (read_lane == LANE_BITS'(COLUMNS - 1)) begin
        read_lane <= '0;
        read_channel <= read_channel + 3'd1;
      end else begin
        read_lane <= read_lane + LANE_BITS'(1);
      end
    end
    value_q <= read_value;
    value_channel_q <= read_channel;
    value_lane_q <= read_lane;
  end

  // Layer and function of the block
  logic [2:0] layer;
  logic [1:0] function_code;

  always_comb begin
    case (block_q.job)
      JOB_ENCODER: begin
        layer = 3'd0;
        function_code = FUNCTION_RELU;
      end
      JOB_ZR: begin
        layer = (block_q.block[2] ? 3'd1 : 3'd2) + (block_q.vertical ? 3'd3 : 3'd0);
        function_code = FUNCTION_SIGMOID;
      end
      default: begin
        layer = block_q.vertical ? 3'd6 : 3'd3;
        function_code = FUNCTION_TANH;
      end
    endcase
  end

  // Scale, shift and function of the block, registered so that the
  // requantizer's product starts from flops
  logic [7:0] scale_q;
  logic [4:0] shift_q;
  logic [1:0] function_q;

  always_ff @(posedge read_clk) begin
    scale_q <= scales[8*layer +: 8];
    shift_q <= shifts[5*layer +: 5];
    function_q <= function_code;
  end

  // Requantizer
  logic                 result_valid;
  logic [7:0]           result_value;
  logic [TAG_WIDTH-1:0] result_tag;

  heron_requantizer #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_requantizer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (value_valid_q),
    .in_value   (value_q),
    .in_function(function_q),
    .in_scale   (scale_q),
    .in_shift   (shift_q),
    .in_tag     ({value_channel_q, value_lane_q}),
    .out_valid  (result_valid),
    .out_value  (result_value),
    .out_tag    (result_tag)
  );

  // Result buffer, clocked while values are inside the requantizer, whatever
  // its latency
  logic [3:0] in_flight_q;
  logic       buffer_clk;
  logic [7:0] buffer [8][COLUMNS];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + (value_valid_q ? 4'd1 : 4'd0) - (result_valid ? 4'd1 : 4'd0);
    end
  end

  heron_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (in_flight_q != 4'd0),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  logic [2:0]           result_channel;
  logic [LANE_BITS-1:0] result_lane;

  assign result_channel = result_tag[TAG_WIDTH-1 -: 3];
  assign result_lane = result_tag[LANE_BITS-1:0];

  always_ff @(posedge buffer_clk) begin
    if (result_valid) begin
      buffer[result_channel][result_lane] <= result_value;
    end
  end

  // Block of each buffered row. The block leaving the requantizer changes with
  // its first value, and each row keeps its own copy, so the write-back may
  // start a row after the next block's capture.
  block_t output_block_q;
  block_t row_block [8];

  always_ff @(posedge buffer_clk) begin
    if (result_valid && (result_channel == 3'd0) && (result_lane == '0)) begin
      output_block_q <= block_q;
    end
    if (result_valid && (result_lane == LANE_BITS'(COLUMNS - 1))) begin
      row_block[result_channel] <= output_block_q;
    end
  end

  always_comb begin
    for (int p = 0; p < COLUMNS; p++) begin
      buffer_bytes[8*p +: 8] = buffer[buffer_row][p];
    end
  end

  // Row announcements
  always_ff @(posedge clk) begin
    if (reset) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= result_valid && (result_lane == LANE_BITS'(COLUMNS - 1));
    end
  end

  assign result_block = row_block[buffer_row];

  always_ff @(posedge clk) begin
    if (!reset) begin
      capture_overrun: assert (!(capture_done && reading_q));
      requantizer_balance: assert (!result_valid || (in_flight_q != 4'd0));
    end
  end

endmodule
