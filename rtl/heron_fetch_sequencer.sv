// Window fetch sequencer
//
// Runs the loop nest of a convolution phase (job and row, output block, pixel
// group, input channel) one window ahead of the MAC array and turns every
// window into a fixed number of SRAM reads: five taps for the encoder and the
// vertical pass, or the west halo, east halo and row word for the horizontal
// pass. The reads of a window are worked out into a small table in the cycle
// after the loop moves to it, and each read then leaves for its SRAM straight
// from that table, because window reads always win the SRAM port. A new window
// starts only once the next-window registers have been handed to the issue side.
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

  output logic [SRAM_COUNT-1:0] read_select,
  output logic [7:0]         read_address,

  output logic               op_valid,
  output fetch_op_t          op,

  output block_t             window_block,
  output logic               window_first,
  output logic               window_last,
  output logic [COLUMNS-1:0] window_lanes,
  output logic               window_busy,

  output logic               gate_enable,
  output logic               done,
  output logic [4:0]         rows_released
);

  // Loop position of a window
  typedef struct packed {
    logic [1:0] pass;
    job_t       job;
    logic [4:0] row;
    logic [4:0] zr_row;
    logic [4:0] q_row;
    logic [2:0] block;
    logic [2:0] group;
    logic [5:0] group_base;
    logic [5:0] input_channel;
    logic [5:0] input_times5;
  } position_t;

  // One read of a window
  typedef struct packed {
    fetch_t                kind;
    logic                  read;
    logic [2:0]            sram;
    logic [SRAM_COUNT-1:0] select;
    logic [7:0]            address;
  } tap_request_t;

  function automatic tap_request_t tap_request(position_t position, logic [2:0] tap, logic [5:0] tile_width, logic [4:0] tile_height, logic [3:0] tile_border);
    tap_request_t      request;
    logic              gated_source;
    logic [5:0]        channel;
    logic signed [6:0] tap_row;
    logic              tap_in_tile;
    logic [4:0]        tap_row_index;
    logic [2:0]        ring_slot;
    logic [9:0]        index;
    logic [5:0]        east_reach;
    logic [5:0]        encoder_channel;

    channel = position.input_channel;
    gated_source = (position.job == JOB_Q) && !channel[5];
    tap_row = $signed({2'b00, position.row}) + $signed({4'b0000, tap}) - 7'sd2;
    tap_in_tile = (tap_row >= 7'sd0) && (tap_row < $signed({2'b00, tile_height}));
    tap_row_index = tap_row[4:0];
    ring_slot = 3'(tap_row_index % 5'd5);
    index = word_index(channel[4:0], (position.pass == PASS_VERTICAL) ? tap_row_index : position.row);
    east_reach = position.group_base + 6'(COLUMNS + 1);
    encoder_channel = position.input_times5 + {3'b000, tap};

    request = '0;
    request.kind = FETCH_TAP;
    request.sram = SRAM_G;

    case (position.pass)
      PASS_ENCODER: begin
        request.read = (encoder_channel <= 6'd50);
        request.address = (position.row[0] ? 8'd51 : 8'd0) + {2'b00, encoder_channel};
      end

      PASS_HORIZONTAL: begin
        case (tap)
          3'd0: begin
            request.kind = FETCH_WEST;
            request.read = (position.group == 3'd0) && !tile_border[0] && !gated_source;
            request.sram = SRAM_A;
            request.address = {channel, 1'b0, position.row[4]};
          end
          3'd1: begin
            request.kind = FETCH_EAST;
            request.read = (east_reach >= tile_width) && !tile_border[1] && !gated_source;
            request.sram = SRAM_A;
            request.address = {channel, 1'b1, position.row[4]};
          end
          default: begin
            request.kind = FETCH_ROW;
            request.read = 1'b1;
            if (gated_source) begin
              request.address = {2'b00, channel};
            end else begin
              request.sram = (channel[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index[9:8]};
              request.address = index[7:0];
            end
          end
        endcase
      end

      default: begin
        if (tap_in_tile) begin
          request.read = 1'b1;
          if (gated_source) begin
            request.address = {ring_slot + 3'd3, channel[4:0]};
          end else begin
            request.sram = (channel[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index[9:8]};
            request.address = index[7:0];
          end
        end else if (tap_row < 7'sd0) begin
          request.read = !tile_border[2] && !gated_source;
          request.sram = SRAM_A;
          request.address = {channel, 1'b0, tap_row[0]};
        end else begin
          request.read = !tile_border[3] && !gated_source;
          request.sram = SRAM_A;
          request.address = {channel, 1'b1, (tap_row_index == tile_height) ? 1'b0 : 1'b1};
        end
      end
    endcase
    request.select = request.read ? (SRAM_COUNT'(1) << request.sram) : '0;
    return request;
  endfunction

  logic         active_q;
  logic         done_q;
  logic         window_busy_q;
  logic         table_valid_q;
  logic         row_ready_q;
  logic         gate_q;
  logic         in_window_q;
  logic [2:0]   op_q;
  position_t    position_q;
  position_t    position_d;
  tap_request_t table_q [5];
  logic [4:0]   rows_released_q;
  logic         gated_clk;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_q | start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Op emission
  logic         emit;
  logic         op_last;
  logic         window_end;
  tap_request_t current;

  assign emit = gate_q && active_q && (in_window_q || (!window_busy_q && row_ready_q && table_valid_q));
  assign op_last = (position_q.pass == PASS_HORIZONTAL) ? (op_q == 3'd2) : (op_q == 3'd4);
  assign window_end = emit && op_last;
  assign current = table_q[op_q];

  // Loop limits
  logic last_input;
  logic last_group;
  logic last_block;
  logic job_end;

  always_comb begin
    last_input = (position_q.job == JOB_ENCODER) ? (position_q.input_channel == 6'd10) : (position_q.input_channel == 6'd63);
    last_group = (position_q.group == group_count - 3'd1);
    case (position_q.job)
      JOB_ENCODER: last_block = (position_q.block == 3'd1);
      JOB_ZR:      last_block = (position_q.block == 3'd7);
      default:     last_block = (position_q.block == 3'd3);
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
    zr_row_next = position_q.zr_row + ((position_q.job == JOB_ZR) ? 5'd1 : 5'd0);
    q_row_next = position_q.q_row + ((position_q.job == JOB_Q) ? 5'd1 : 5'd0);
    zr_limit = {1'b0, q_row_next} + ((position_q.pass == PASS_VERTICAL) ? 6'd3 : 6'd1);
    next_is_zr = (zr_row_next < height) && ({1'b0, zr_row_next} < zr_limit);
    if (position_q.job == JOB_ENCODER) begin
      phase_end = (position_q.row == height - 5'd1);
    end else begin
      phase_end = (q_row_next == height);
    end
  end

  // Loop advance at the end of a window
  always_comb begin
    position_d = position_q;
    if (start) begin
      position_d = '0;
      position_d.pass = start_pass;
      if (start_pass != PASS_ENCODER) begin
        position_d.job = JOB_ZR;
      end
    end else if (window_end) begin
      if (!last_input) begin
        position_d.input_channel = position_q.input_channel + 6'd1;
        position_d.input_times5 = position_q.input_times5 + 6'd5;
      end else begin
        position_d.input_channel = '0;
        position_d.input_times5 = '0;
        if (!last_group) begin
          position_d.group = position_q.group + 3'd1;
          position_d.group_base = position_q.group_base + 6'(COLUMNS);
        end else begin
          position_d.group = '0;
          position_d.group_base = '0;
          if (!last_block) begin
            position_d.block = position_q.block + 3'd1;
          end else begin
            position_d.block = '0;
            if (position_q.job == JOB_ENCODER) begin
              position_d.row = position_q.row + 5'd1;
            end else begin
              position_d.zr_row = zr_row_next;
              position_d.q_row = q_row_next;
              if (next_is_zr) begin
                position_d.job = JOB_ZR;
                position_d.row = zr_row_next;
              end else begin
                position_d.job = JOB_Q;
                position_d.row = q_row_next;
              end
            end
          end
        end
      end
    end
  end

  // The loop state only moves while ops are emitted, so its gate opens for the
  // cycles in which the next op may leave or the read table is being worked out.
  logic active_next;
  logic busy_next;
  logic in_window_next;
  logic row_ready_d;

  always_comb begin
    active_next = start || (active_q && !(job_end && phase_end));
    busy_next = (emit && !in_window_q) || (window_busy_q && !consume);
    if (start) begin
      in_window_next = 1'b0;
    end else if (emit) begin
      in_window_next = !op_last;
    end else begin
      in_window_next = in_window_q;
    end
    // The correlation row count restarts with the phase, so an encoder start
    // never trusts the count of the previous iteration.
    if (start) begin
      row_ready_d = (start_pass != PASS_ENCODER);
    end else if (position_q.job != JOB_ENCODER) begin
      row_ready_d = 1'b1;
    end else if (job_end) begin
      row_ready_d = (rows_available > (position_q.row + 5'd1));
    end else begin
      row_ready_d = (rows_available > position_q.row);
    end
  end

  // Free-running flags
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_q <= 1'b1;
      table_valid_q <= 1'b0;
      row_ready_q <= 1'b0;
      active_q <= 1'b0;
      done_q <= 1'b0;
      window_busy_q <= 1'b0;
    end else begin
      gate_q <= start || window_end || (active_next && in_window_next) || (active_next && !busy_next && row_ready_d);
      table_valid_q <= !(start || window_end);
      row_ready_q <= row_ready_d;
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

  // Loop position, op counter and the read table of the current window
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      position_q <= '0;
      op_q <= '0;
      in_window_q <= 1'b0;
      rows_released_q <= '0;
    end else begin
      position_q <= position_d;
      in_window_q <= in_window_next;
      if (start || window_end) begin
        op_q <= '0;
      end else if (emit) begin
        op_q <= op_q + 3'd1;
      end
      if (start) begin
        rows_released_q <= '0;
      end else if (job_end && (position_q.job == JOB_ENCODER)) begin
        rows_released_q <= rows_released_q + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 5; t++) begin
      table_q[t] <= tap_request(position_q, 3'(t), width, height, border);
    end
  end

  // Window descriptor, taken at the first read of the window
  logic [COLUMNS-1:0] lanes;

  always_comb begin
    for (int p = 0; p < COLUMNS; p++) begin
      lanes[p] = ({1'b0, position_q.group_base} + 7'(p)) < {1'b0, width};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit && !in_window_q) begin
      window_block.job <= position_q.job;
      window_block.vertical <= (position_q.pass == PASS_VERTICAL);
      window_block.row <= position_q.row;
      window_block.block <= position_q.block;
      window_block.group <= position_q.group;
      window_first <= (position_q.input_channel == 6'd0);
      window_last <= last_input;
      window_lanes <= lanes;
    end
  end

  // Read and collector op
  always_comb begin
    op = '0;
    op.kind = current.kind;
    op.tap = op_q;
    op.read = current.read;
    op.sram = current.sram;
    op.position = position_q.row[3:0];
    op.group = position_q.group;
    op.group_base = position_q.group_base;
    op.last = op_last;
  end

  assign op_valid = emit;
  assign read_select = emit ? current.select : '0;
  assign read_address = current.address;
  assign gate_enable = gate_q | start;
  assign window_busy = window_busy_q;
  assign done = done_q;
  assign rows_released = rows_released_q;

endmodule
