// Beat issue to the MAC array
//
// Pops one weight beat whenever the FIFO holds one and the lanes have their
// operands, and registers the issue signals so that they reach the array with
// the popped beat. Each window is used for the eight output channels of its
// block, and its first beat also loads the window into the lanes.
module heron_issue_control
  import heron_pkg::*;
#(
  parameter int COLUMNS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               fifo_empty,
  output logic               pop_request,

  input  logic               window_complete,
  input  block_t             window_block,
  input  logic               window_first,
  input  logic               window_last,
  input  logic [COLUMNS-1:0] window_lanes,
  output logic               consume,

  output logic [COLUMNS-1:0] issue_lane_valid,
  output logic [COLUMNS-1:0] issue_lane_load,
  output logic [2:0]         issue_channel,
  output logic               issue_clear,
  output logic               issue_last,

  output logic               block_issued,
  output block_t             issued_block,
  output logic               idle
);

  logic               window_full_q;
  logic [2:0]         channel_q;
  logic [COLUMNS-1:0] lanes_q;
  logic               first_q;
  logic               last_q;
  block_t             block_q;

  // Issue decision
  logic               fresh;
  logic               issue;
  logic [COLUMNS-1:0] lanes;
  logic               first;
  logic               last;
  block_t             block;

  assign fresh = (channel_q == 3'd0);
  assign issue = !fifo_empty && (!fresh || window_full_q || window_complete);
  assign consume = issue && fresh;
  assign pop_request = issue;

  assign lanes = fresh ? window_lanes : lanes_q;
  assign first = fresh ? window_first : first_q;
  assign last = fresh ? window_last : last_q;
  assign block = fresh ? window_block : block_q;

  // Window and block descriptors, clocked only when they can load
  logic window_clk;
  logic block_clk;

  heron_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_full_q | window_complete),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  heron_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (last_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      lanes_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      block_q <= '0;
    end else if (consume) begin
      lanes_q <= window_lanes;
      first_q <= window_first;
      last_q <= window_last;
      block_q <= window_block;
    end
  end

  always_ff @(posedge block_clk) begin
    if (reset) begin
      issued_block <= '0;
    end else if (issue && last && (channel_q == 3'd7)) begin
      issued_block <= block;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_full_q <= 1'b0;
      channel_q <= '0;
      issue_lane_valid <= '0;
      issue_lane_load <= '0;
      issue_channel <= '0;
      issue_clear <= 1'b0;
      issue_last <= 1'b0;
      block_issued <= 1'b0;
    end else begin
      if (consume) begin
        window_full_q <= 1'b0;
      end else if (window_complete) begin
        window_full_q <= 1'b1;
      end

      issue_lane_valid <= issue ? lanes : '0;
      issue_lane_load <= consume ? lanes : '0;
      block_issued <= issue && last && (channel_q == 3'd7);

      if (issue) begin
        channel_q <= channel_q + 3'd1;
        issue_channel <= channel_q;
        issue_clear <= first;
        issue_last <= last;
      end
    end
  end

  assign idle = fresh && !window_full_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      window_overrun: assert (!(window_complete && window_full_q));
    end
  end

endmodule
