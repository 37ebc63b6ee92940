// Window fetch sequencer
//
// Runs the loop nest of a convolution phase (job and row, output block, pixel
// group, input channel) one window ahead of the MAC array and turns every
// window into a fixed number of SRAM reads: five taps for the encoder and the
// vertical pass, or the west halo, east halo and row word for the horizontal
// pass. A read goes to its SRAM in the cycle it is emitted, because window
// reads always win the SRAM port. A new window starts only once the next-window
// registers have been handed to the issue side.
module heron_fetch_sequencer
  import heron_pkg::*;
#(
  parameter int COLUMNS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [5:0]         width,
  input  logic [4:0]         height,
  input  logic [3:0]         border,
  input  logic [2:0]         group_count,

  input  logic               start,
  input  logic [1:0]         start_pass,
  input  logic [4:0]         rows_available,
  input  logic               consume,

  output logic               read_valid,
  output logic [2:0]         read_sram,
  output logic [7:0]         read_address,

  output logic               op_valid,
  output fetch_op_t          op,

  output block_t             window_block,
  output logic               window_first,
  output logic               window_last,
  output logic [COLUMNS-1:0] window_lanes,
  output logic               window_busy,

  output logic               done,
  output logic [4:0]         rows_released
);

  // Free-running state
  logic active_q;
  logic done_q;
  logic window_busy_q;

  // Loop state behind the gate
  logic [1:0] pass_q;
  job_t       job_q;
  logic [4:0] row_q;
  logic [4:0] zr_row_q;
  logic [4:0] q_row_q;
  logic [2:0] block_q;
  logic [2:0] group_q;
  logic [5:0] group_base_q;
  logic [5:0] input_q;
  logic [5:0] input_times5_q;
  logic [2:0] op_q;
  logic       in_window_q;
  logic [4:0] rows_released_q;

  logic gated_clk;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (active_q | start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Window start and op emission
  logic row_ready;
  logic emit;
  logic op_last;
  logic window_end;

  assign row_ready = (job_q != JOB_ENCODER) || (rows_available > row_q);
  assign emit = active_q && (in_window_q || (!window_busy_q && row_ready));
  assign op_last = (pass_q == PASS_HORIZONTAL) ? (op_q == 3'd2) : (op_q == 3'd4);
  assign window_end = emit && op_last;

  // Loop limits
  logic last_input;
  logic last_group;
  logic last_block;
  logic job_end;

  always_comb begin
    last_input = (job_q == JOB_ENCODER) ? (input_q == 6'd10) : (input_q == 6'd63);
    last_group = (group_q == group_count - 3'd1);
    case (job_q)
      JOB_ENCODER: last_block = (block_q == 3'd1);
      JOB_ZR:      last_block = (block_q == 3'd7);
      default:     last_block = (block_q == 3'd3);
    endcase
  end

  assign job_end = window_end && last_input && last_group && last_block;

  // Next job of a pass: ZR runs one row ahead of Q in the horizontal pass and
  // three rows ahead (ZR(y+2) before Q(y)) in the vertical pass.
  logic [4:0] zr_row_next;
  logic [4:0] q_row_next;
  logic [5:0] zr_limit;
  logic       next_is_zr;
  logic       phase_end;

  always_comb begin
    zr_row_next = zr_row_q + ((job_q == JOB_ZR) ? 5'd1 : 5'd0);
    q_row_next = q_row_q + ((job_q == JOB_Q) ? 5'd1 : 5'd0);
    zr_limit = {1'b0, q_row_next} + ((pass_q == PASS_VERTICAL) ? 6'd3 : 6'd1);
    next_is_zr = (zr_row_next < height) && ({1'b0, zr_row_next} < zr_limit);
    if (job_q == JOB_ENCODER) begin
      phase_end = (row_q == height - 5'd1);
    end else begin
      phase_end = (q_row_next == height);
    end
  end

  // Free-running flags
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      done_q <= 1'b0;
      window_busy_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        done_q <= 1'b0;
      end else if (job_end && phase_end) begin
        active_q <= 1'b0;
        done_q <= 1'b1;
      end
      if (emit && !in_window_q) begin
        window_busy_q <= 1'b1;
      end else if (consume) begin
        window_busy_q <= 1'b0;
      end
    end
  end

  // Loop counters
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pass_q <= PASS_ENCODER;
      job_q <= JOB_ENCODER;
      row_q <= '0;
      zr_row_q <= '0;
      q_row_q <= '0;
      block_q <= '0;
      group_q <= '0;
      group_base_q <= '0;
      input_q <= '0;
      input_times5_q <= '0;
      op_q <= '0;
      in_window_q <= 1'b0;
      rows_released_q <= '0;
    end else if (start) begin
      pass_q <= start_pass;
      job_q <= (start_pass == PASS_ENCODER) ? JOB_ENCODER : JOB_ZR;
      row_q <= '0;
      zr_row_q <= '0;
      q_row_q <= '0;
      block_q <= '0;
      group_q <= '0;
      group_base_q <= '0;
      input_q <= '0;
      input_times5_q <= '0;
      op_q <= '0;
      in_window_q <= 1'b0;
      rows_released_q <= '0;
    end else if (emit) begin
      if (!op_last) begin
        op_q <= op_q + 3'd1;
        in_window_q <= 1'b1;
      end else begin
        op_q <= '0;
        in_window_q <= 1'b0;
        if (!last_input) begin
          input_q <= input_q + 6'd1;
          input_times5_q <= input_times5_q + 6'd5;
        end else begin
          input_q <= '0;
          input_times5_q <= '0;
          if (!last_group) begin
            group_q <= group_q + 3'd1;
            group_base_q <= group_base_q + 6'(COLUMNS);
          end else begin
            group_q <= '0;
            group_base_q <= '0;
            if (!last_block) begin
              block_q <= block_q + 3'd1;
            end else begin
              block_q <= '0;
              if (job_q == JOB_ENCODER) begin
                row_q <= row_q + 5'd1;
                rows_released_q <= rows_released_q + 5'd1;
              end else begin
                zr_row_q <= zr_row_next;
                q_row_q <= q_row_next;
                job_q <= next_is_zr ? JOB_ZR : JOB_Q;
                row_q <= next_is_zr ? zr_row_next : q_row_next;
              end
            end
          end
        end
      end
    end
  end

  // Window descriptor, taken at the first read of the window
  logic [COLUMNS-1:0] lanes;

  always_comb begin
    for (int p = 0; p < COLUMNS; p++) begin
      lanes[p] = ({1'b0, group_base_q} + 7'(p)) < {1'b0, width};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit && !in_window_q) begin
      window_block.job <= job_q;
      window_block.vertical <= (pass_q == PASS_VERTICAL);
      window_block.row <= row_q;
      window_block.block <= block_q;
      window_block.group <= group_q;
      window_first <= (input_q == 6'd0);
      window_last <= last_input;
      window_lanes <= lanes;
    end
  end

  // Read of the current op
  logic              gated_source;
  logic [5:0]        channel;
  logic signed [6:0] tap_row;
  logic              tap_in_tile;
  logic [4:0]        tap_row_index;
  logic [2:0]        ring_slot;
  logic [9:0]        index;
  logic [4:0]        index_row;
  logic [5:0]        east_reach;
  logic [5:0]        encoder_channel;

  assign channel = input_q;
  assign gated_source = (job_q == JOB_Q) && !channel[5];
  assign tap_row = $signed({2'b00, row_q}) + $signed({4'b0000, op_q}) - 7'sd2;
  assign tap_in_tile = (tap_row >= 7'sd0) && (tap_row < $signed({2'b00, height}));
  assign tap_row_index = tap_row[4:0];
  assign ring_slot = 3'(tap_row_index % 5'd5);
  assign index_row = (pass_q == PASS_VERTICAL) ? tap_row_index : row_q;
  assign index = word_index(channel[4:0], index_row);
  assign east_reach = group_base_q + 6'(COLUMNS + 1);
  assign encoder_channel = input_times5_q + {3'b000, op_q};

  always_comb begin
    op = '0;
    op.tap = op_q;
    op.position = row_q[3:0];
    op.group = group_q;
    op.group_base = group_base_q;
    op.last = op_last;
    read_address = '0;
    read_sram = SRAM_G;
    op.read = 1'b0;

    case (pass_q)
      PASS_ENCODER: begin
        op.kind = FETCH_TAP;
        op.read = (encoder_channel <= 6'd50);
        read_sram = SRAM_G;
        read_address = (row_q[0] ? 8'd51 : 8'd0) + {2'b00, encoder_channel};
      end

      PASS_HORIZONTAL: begin
        case (op_q)
          3'd0: begin
            op.kind = FETCH_WEST;
            op.read = (group_q == 3'd0) && !border[0] && !gated_source;
            read_sram = SRAM_A;
            read_address = {channel, 1'b0, row_q[4]};
          end
          3'd1: begin
            op.kind = FETCH_EAST;
            op.read = (east_reach >= width) && !border[1] && !gated_source;
            read_sram = SRAM_A;
            read_address = {channel, 1'b1, row_q[4]};
          end
          default: begin
            op.kind = FETCH_ROW;
            op.read = 1'b1;
            if (gated_source) begin
              read_sram = SRAM_G;
              read_address = {2'b00, channel};
            end else begin
              read_sram = (channel[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index[9:8]};
              read_address = index[7:0];
            end
          end
        endcase
      end

      default: begin
        op.kind = FETCH_TAP;
        if (tap_in_tile) begin
          op.read = 1'b1;
          if (gated_source) begin
            read_sram = SRAM_G;
            read_address = {ring_slot + 3'd3, channel[4:0]};
          end else begin
            read_sram = (channel[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index[9:8]};
            read_address = index[7:0];
          end
        end else if (tap_row < 7'sd0) begin
          op.read = !border[2] && !gated_source;
          read_sram = SRAM_A;
          read_address = {channel, 1'b0, tap_row[0]};
        end else begin
          op.read = !border[3] && !gated_source;
          read_sram = SRAM_A;
          read_address = {channel, 1'b1, (tap_row_index == height) ? 1'b0 : 1'b1};
        end
      end
    endcase

    op.sram = read_sram;
  end

  assign op_valid = emit;
  assign read_valid = emit && op.read;
  assign window_busy = window_busy_q;
  assign done = done_q;
  assign rows_released = rows_released_q;

endmodule
