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

  output logic               gate_enable,
  output logic               done,
  output logic [4:0]         rows_released
);

  // Loop state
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
    logic [2:0] op;
  } loop_t;

  // SRAM read and collector op of one loop position
  typedef struct packed {
    fetch_op_t  op;
    logic [7:0] address;
  } request_t;

  function automatic request_t request_of(loop_t loop, logic [5:0] tile_width, logic [4:0] tile_height, logic [3:0] tile_border);
    request_t          request;
    logic              gated_source;
    logic [5:0]        channel;
    logic signed [6:0] tap_row;
    logic              tap_in_tile;
    logic [4:0]        tap_row_index;
    logic [2:0]        ring_slot;
    logic [9:0]        index;
    logic [5:0]        east_reach;
    logic [5:0]        encoder_channel;

    channel = loop.input_channel;
    gated_source = (loop.job == JOB_Q) && !channel[5];
    tap_row = $signed({2'b00, loop.row}) + $signed({4'b0000, loop.op}) - 7'sd2;
    tap_in_tile = (tap_row >= 7'sd0) && (tap_row < $signed({2'b00, tile_height}));
    tap_row_index = tap_row[4:0];
    ring_slot = 3'(tap_row_index % 5'd5);
    index = word_index(channel[4:0], (loop.pass == PASS_VERTICAL) ? tap_row_index : loop.row);
    east_reach = loop.group_base + 6'(COLUMNS + 1);
    encoder_channel = loop.input_times5 + {3'b000, loop.op};

    request = '0;
    request.op.tap = loop.op;
    request.op.position = loop.row[3:0];
    request.op.group = loop.group;
    request.op.group_base = loop.group_base;
    request.op.last = (loop.pass == PASS_HORIZONTAL) ? (loop.op == 3'd2) : (loop.op == 3'd4);
    request.op.sram = SRAM_G;

    case (loop.pass)
      PASS_ENCODER: begin
        request.op.kind = FETCH_TAP;
        request.op.read = (encoder_channel <= 6'd50);
        request.address = (loop.row[0] ? 8'd51 : 8'd0) + {2'b00, encoder_channel};
      end

      PASS_HORIZONTAL: begin
        case (loop.op)
          3'd0: begin
            request.op.kind = FETCH_WEST;
            request.op.read = (loop.group == 3'd0) && !tile_border[0] && !gated_source;
            request.op.sram = SRAM_A;
            request.address = {channel, 1'b0, loop.row[4]};
          end
          3'd1: begin
            request.op.kind = FETCH_EAST;
            request.op.read = (east_reach >= tile_width) && !tile_border[1] && !gated_source;
            request.op.sram = SRAM_A;
            request.address = {channel, 1'b1, loop.row[4]};
          end
          default: begin
            request.op.kind = FETCH_ROW;
            request.op.read = 1'b1;
            if (gated_source) begin
              request.address = {2'b00, channel};
            end else begin
              request.op.sram = (channel[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index[9:8]};
              request.address = index[7:0];
            end
          end
        endcase
      end

      default: begin
        request.op.kind = FETCH_TAP;
        if (tap_in_tile) begin
          request.op.read = 1'b1;
          if (gated_source) begin
            request.address = {ring_slot + 3'd3, channel[4:0]};
          end else begin
            request.op.sram = (channel[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index[9:8]};
            request.address = index[7:0];
          end
        end else if (tap_row < 7'sd0) begin
          request.op.read = !tile_border[2] && !gated_source;
          request.op.sram = SRAM_A;
          request.address = {channel, 1'b0, tap_row[0]};
        end else begin
          request.op.read = !tile_border[3] && !gated_source;
          request.op.sram = SRAM_A;
          request.address = {channel, 1'b1, (tap_row_index == tile_height) ? 1'b0 : 1'b1};
        end
      end
    endcase
    return request;
  endfunction

  logic     active_q;
  logic     done_q;
  logic     window_busy_q;
  logic     in_window_q;
  loop_t    loop_q;
  loop_t    loop_d;
  request_t request_q;
  logic [4:0] rows_released_q;
  logic     gated_clk;

  logic     gate_q;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_q | start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Window start and op emission
  logic row_ready;
  logic emit;
  logic window_end;

  assign row_ready = (loop_q.job != JOB_ENCODER) || (rows_available > loop_q.row);
  assign emit = gate_q && active_q && (in_window_q || (!window_busy_q && row_ready));
  assign window_end = emit && request_q.op.last;

  // Loop limits
  logic last_input;
  logic last_group;
  logic last_block;
  logic job_end;

  always_comb begin
    last_input = (loop_q.job == JOB_ENCODER) ? (loop_q.input_channel == 6'd10) : (loop_q.input_channel == 6'd63);
    last_group = (loop_q.group == group_count - 3'd1);
    case (loop_q.job)
      JOB_ENCODER: last_block = (loop_q.block == 3'd1);
      JOB_ZR:      last_block = (loop_q.block == 3'd7);
      default:     last_block = (loop_q.block == 3'd3);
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
    zr_row_next = loop_q.zr_row + ((loop_q.job == JOB_ZR) ? 5'd1 : 5'd0);
    q_row_next = loop_q.q_row + ((loop_q.job == JOB_Q) ? 5'd1 : 5'd0);
    zr_limit = {1'b0, q_row_next} + ((loop_q.pass == PASS_VERTICAL) ? 6'd3 : 6'd1);
    next_is_zr = (zr_row_next < height) && ({1'b0, zr_row_next} < zr_limit);
    if (loop_q.job == JOB_ENCODER) begin
      phase_end = (loop_q.row == height - 5'd1);
    end else begin
      phase_end = (q_row_next == height);
    end
  end

  // Loop advance
  always_comb begin
    loop_d = loop_q;
    if (start) begin
      loop_d = '0;
      loop_d.pass = start_pass;
      if (start_pass != PASS_ENCODER) begin
        loop_d.job = JOB_ZR;
      end
    end else if (emit) begin
      if (!request_q.op.last) begin
        loop_d.op = loop_q.op + 3'd1;
      end else begin
        loop_d.op = '0;
        if (!last_input) begin
          loop_d.input_channel = loop_q.input_channel + 6'd1;
          loop_d.input_times5 = loop_q.input_times5 + 6'd5;
        end else begin
          loop_d.input_channel = '0;
          loop_d.input_times5 = '0;
          if (!last_group) begin
            loop_d.group = loop_q.group + 3'd1;
            loop_d.group_base = loop_q.group_base + 6'(COLUMNS);
          end else begin
            loop_d.group = '0;
            loop_d.group_base = '0;
            if (!last_block) begin
              loop_d.block = loop_q.block + 3'd1;
            end else begin
              loop_d.block = '0;
              if (loop_q.job == JOB_ENCODER) begin
                loop_d.row = loop_q.row + 5'd1;
              end else begin
                loop_d.zr_row = zr_row_next;
                loop_d.q_row = q_row_next;
                if (next_is_zr) begin
                  loop_d.job = JOB_ZR;
                  loop_d.row = zr_row_next;
                end else begin
                  loop_d.job = JOB_Q;
                  loop_d.row = q_row_next;
                end
              end
            end
          end
        end
      end
    end
  end

  // The loop state only moves while ops are emitted, so its gate opens for the
  // cycles in which the next op may leave: inside a window, or once the next
  // window registers are free and the encoder's row has arrived.
  logic active_next;
  logic busy_next;
  logic in_window_next;
  logic row_ready_next;

  always_comb begin
    active_next = start || (active_q && !(job_end && phase_end));
    busy_next = (emit && !in_window_q) || (window_busy_q && !consume);
    if (start) begin
      in_window_next = 1'b0;
    end else if (emit) begin
      in_window_next = !request_q.op.last;
    end else begin
      in_window_next = in_window_q;
    end
    row_ready_next = (loop_d.job != JOB_ENCODER) || (rows_available > loop_d.row);
  end

  // Free-running flags
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= active_next && (in_window_next || (!busy_next && row_ready_next));
    end
  end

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

  // Loop counters and the request of the next op. The request is computed
  // from the next loop state and registered, so that a read leaves for the SRAM
  // straight from a flop.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      loop_q <= '0;
      in_window_q <= 1'b0;
      rows_released_q <= '0;
      request_q <= '0;
    end else begin
      loop_q <= loop_d;
      request_q <= request_of(loop_d, width, height, border);
      if (start) begin
        in_window_q <= 1'b0;
        rows_released_q <= '0;
      end else if (emit) begin
        in_window_q <= !request_q.op.last;
        if (job_end && (loop_q.job == JOB_ENCODER)) begin
          rows_released_q <= rows_released_q + 5'd1;
        end
      end
    end
  end

  // Window descriptor, taken at the first read of the window
  logic [COLUMNS-1:0] lanes;

  always_comb begin
    for (int p = 0; p < COLUMNS; p++) begin
      lanes[p] = ({1'b0, loop_q.group_base} + 7'(p)) < {1'b0, width};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit && !in_window_q) begin
      window_block.job <= loop_q.job;
      window_block.vertical <= (loop_q.pass == PASS_VERTICAL);
      window_block.row <= loop_q.row;
      window_block.block <= loop_q.block;
      window_block.group <= loop_q.group;
      window_first <= (loop_q.input_channel == 6'd0);
      window_last <= last_input;
      window_lanes <= lanes;
    end
  end

  assign op_valid = emit;
  assign op = request_q.op;
  assign read_valid = emit && request_q.op.read;
  assign read_sram = request_q.op.sram;
  assign read_address = request_q.address;
  assign gate_enable = gate_q | start;
  assign window_busy = window_busy_q;
  assign done = done_q;
  assign rows_released = rows_released_q;

endmodule
