// Operand collector
//
// Takes the fetch sequencer's reads through a three-stage pipeline: the SRAM
// access, the word select across the eight read buses into a word register, and
// the byte select with halo merge into the next-window registers, which drive
// the MAC lanes' operand inputs. Halo reads of the horizontal pass land in two
// small byte pairs that the row word of the same window merges in.
module heron_operand_collector
  import heron_pkg::*;
#(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [5:0]            width,
  input  logic                  fetch_enable,

  input  logic                  op_valid,
  input  fetch_op_t             op,

  input  logic [255:0]          read_data [SRAM_COUNT],

  output logic [COLUMNS*40-1:0] window,
  output logic                  window_complete
);

  localparam int GROUPS = (32 + COLUMNS - 1) / COLUMNS;
  localparam int SPAN = COLUMNS + 4;

  // Stage valids
  logic      s1_valid_q;
  logic      s2_valid_q;
  logic      s3_valid_q;
  logic      s1_read_q;
  logic      s2_read_q;
  logic [4:0] s3_write_q;
  fetch_op_t s1_q;
  fetch_op_t s2_q;
  fetch_op_t s3_q;

  logic tag_clk;
  logic word_clk;
  logic [4:0] tap_clk;

  heron_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (fetch_enable | s1_valid_q | s2_valid_q | s3_valid_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  heron_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (s2_read_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  for (genvar t = 0; t < 5; t++) begin : g_tap_gate
    heron_clock_gate u_gate (
      .clk        (clk),
      .enable     (s3_write_q[t]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (tap_clk[t])
    );
  end

  // Next-stage tap writes
  logic [4:0] s2_write;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      s2_write[t] = s2_valid_q && ((s2_q.kind == FETCH_ROW) || ((s2_q.kind == FETCH_TAP) && (s2_q.tap == 3'(t))));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s1_read_q <= 1'b0;
      s2_read_q <= 1'b0;
      s3_write_q <= '0;
    end else begin
      s1_valid_q <= op_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s1_read_q <= op_valid && op.read;
      s2_read_q <= s1_read_q;
      s3_write_q <= s2_write;
    end
  end

  always_ff @(posedge tag_clk) begin
    s1_q <= op;
    s2_q <= s1_q;
    s3_q <= s2_q;
  end

  // Word select
  logic [255:0] word_q;

  always_ff @(posedge word_clk) begin
    if (s2_read_q) begin
      word_q <= read_data[s2_q.sram];
    end
  end

  // Byte select by pixel group: slice byte k holds pixel group_base - 2 + k
  logic [7:0] word_byte [32];
  logic [7:0] slice [SPAN];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      word_byte[b] = word_q[8*b +: 8];
    end
    for (int k = 0; k < SPAN; k++) begin
      slice[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if ((s3_q.group == 3'(g)) && (g * COLUMNS - 2 + k >= 0) && (g * COLUMNS - 2 + k < 32)) begin
          slice[k] = word_byte[g * COLUMNS - 2 + k];
        end
      end
    end
  end

  // Halo byte pairs of the horizontal pass
  logic [15:0] west_q;
  logic [15:0] east_q;
  logic [15:0] halo_pair;

  always_comb begin
    halo_pair = '0;
    for (int j = 0; j < 16; j++) begin
      if (s3_q.position == 4'(j)) begin
        halo_pair = word_q[16*j +: 16];
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    if (s3_valid_q && (s3_q.kind == FETCH_WEST)) begin
      west_q <= s3_q.read ? halo_pair : 16'h0000;
    end
    if (s3_valid_q && (s3_q.kind == FETCH_EAST)) begin
      east_q <= s3_q.read ? halo_pair : 16'h0000;
    end
  end

  // Halo merge of the row word
  logic [7:0] merged [SPAN];

  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      logic signed [7:0] x;
      x = $signed({2'b00, s3_q.group_base}) - 8'sd2 + 8'(k);
      if (x < 0) begin
        merged[k] = x[0] ? west_q[15:8] : west_q[7:0];
      end else if (x == $signed({2'b00, width})) begin
        merged[k] = east_q[7:0];
      end else if (x == $signed({2'b00, width}) + 8'sd1) begin
        merged[k] = east_q[15:8];
      end else if (x > $signed({2'b00, width})) begin
        merged[k] = '0;
      end else begin
        merged[k] = slice[k];
      end
    end
  end

  // Next-window registers, one gate per tap
  for (genvar t = 0; t < 5; t++) begin : g_tap
    logic [7:0] next_window [COLUMNS];

    always_ff @(posedge tap_clk[t]) begin
      if (s3_write_q[t]) begin
        for (int p = 0; p < COLUMNS; p++) begin
          if (s3_q.kind == FETCH_ROW) begin
            next_window[p] <= merged[p + t];
          end else begin
            next_window[p] <= s3_q.read ? slice[p + 2] : 8'h00;
          end
        end
      end
    end

    for (genvar p = 0; p < COLUMNS; p++) begin : g_lane
      assign window[40*p + 8*t +: 8] = next_window[p];
    end
  end

  assign window_complete = s3_valid_q && s3_q.last;

endmodule
