// Hidden-state and halo streaming
//
// Reads words of H and F and sends them as packets on hid_ (the hidden state
// after an iteration) or halo_out_ (column halos before the horizontal pass,
// row halos before the vertical pass). The two never overlap in time, so one
// engine serves both. A word is assembled in one register while the previous
// word leaves beat by beat from a second one.
module heron_stream_out
  import heron_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   width,
  input  logic [4:0]   height,
  input  logic [3:0]   border,

  input  logic         start,
  input  stream_t      start_mode,
  input  logic [3:0]   start_iteration,
  input  logic         start_last,

  output logic         request_valid,
  output logic [2:0]   request_sram,
  output logic [7:0]   request_address,
  input  logic         request_grant,
  input  logic [255:0] read_data [SRAM_COUNT],

  output logic [63:0]  beat_data,
  output logic         hidden_valid,
  input  logic         hidden_ready,
  output logic         halo_valid,
  input  logic         halo_ready,
  input  logic         hidden_moved,

  output logic         done,
  output logic         sent
);

  typedef enum logic [1:0] {
    ASSEMBLY_IDLE,
    ASSEMBLY_FILLING,
    ASSEMBLY_FULL
  } assembly_t;

  logic       active_q;
  stream_t    mode_q;
  logic [3:0] iteration_q;
  logic       last_q;
  logic       finished_q;
  logic       first_word_q;
  logic [5:0] channel_q;
  logic       side_q;
  logic       part_q;
  logic [4:0] row_q;
  logic [3:0] read_q;
  assembly_t  assembly_q;

  logic stream_clk;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (active_q | start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  // Sides with a neighbour
  logic first_side_on;
  logic second_side_on;
  logic band_count_two;

  assign first_side_on = (mode_q == STREAM_COLUMN_HALO) ? !border[0] : !border[2];
  assign second_side_on = (mode_q == STREAM_COLUMN_HALO) ? !border[1] : !border[3];
  assign band_count_two = (height > 5'd16);

  // Row read by the current read
  logic [4:0] read_row;
  logic       word_last_read;

  always_comb begin
    case (mode_q)
      STREAM_HIDDEN:      read_row = row_q;
      STREAM_ROW_HALO:    read_row = side_q ? (height - 5'd2 + {4'b0000, part_q}) : {4'b0000, part_q};
      default:            read_row = {part_q, read_q};
    endcase
  end

  // The word index of the next read is kept in a register, so that a read
  // leaves for the SRAM from flops and the grant only selects the next index.
  logic [9:0] index_q;
  logic [9:0] base_q;

  logic [2:0] request_sram_q;

  assign request_sram = request_sram_q;
  assign request_address = index_q[7:0];
  assign word_last_read = (mode_q != STREAM_COLUMN_HALO) || (read_q == 4'd15) || (read_row == height - 5'd1);

  // Word sequence
  logic last_word;
  logic next_side;

  always_comb begin
    next_side = !side_q && second_side_on;
    case (mode_q)
      STREAM_HIDDEN:      last_word = (channel_q == 6'd31) && (row_q == height - 5'd1);
      STREAM_ROW_HALO:    last_word = (channel_q == 6'd63) && part_q && !next_side;
      default:            last_word = (channel_q == 6'd63) && (part_q || !band_count_two) && !next_side;
    endcase
  end

  // Index of the first read of the next word
  logic       part_advance;
  logic [9:0] next_base;
  logic [9:0] row_offset_low;
  logic [9:0] row_offset_high;
  logic [9:0] next_word_index;

  always_comb begin
    part_advance = !part_q && ((mode_q == STREAM_ROW_HALO) || band_count_two);
    next_base = (channel_q[4:0] == 5'd31) ? 10'd0 : (base_q + 10'd24);
    row_offset_low = {5'b00000, height} - 10'd2;
    row_offset_high = {5'b00000, height} - 10'd1;
    case (mode_q)
      STREAM_HIDDEN: begin
        next_word_index = (row_q == height - 5'd1) ? next_base : (index_q + 10'd1);
      end
      STREAM_ROW_HALO: begin
        if (part_advance) begin
          next_word_index = base_q + (side_q ? row_offset_high : 10'd1);
        end else if (next_side) begin
          next_word_index = base_q + row_offset_low;
        end else begin
          next_word_index = next_base + (first_side_on ? 10'd0 : row_offset_low);
        end
      end
      default: begin
        if (part_advance) begin
          next_word_index = base_q + 10'd16;
        end else if (next_side) begin
          next_word_index = base_q;
        end else begin
          next_word_index = next_base;
        end
      end
    endcase
  end

  // A word's reads may not start before the previous word has left the assembly register
  logic word_reads_done_q;

  assign request_valid = active_q && !finished_q && ((assembly_q == ASSEMBLY_IDLE) || ((assembly_q == ASSEMBLY_FILLING) && !word_reads_done_q));

  logic read_granted;
  logic word_granted;

  assign read_granted = request_valid && request_grant;
  assign word_granted = read_granted && word_last_read;

  // Header of the word
  logic [63:0] header;

  always_comb begin
    header = '0;
    case (mode_q)
      STREAM_HIDDEN: begin
        header[63:56] = PACKET_HIDDEN;
        header[4] = last_q;
        header[3:0] = iteration_q;
      end
      STREAM_ROW_HALO: begin
        header[63:56] = PACKET_ROW_HALO;
        header[13:8] = channel_q;
        header[4] = part_q;
        header[1:0] = side_q ? 2'd2 : 2'd3;
      end
      default: begin
        header[63:56] = PACKET_COLUMN_HALO;
        header[13:8] = channel_q;
        header[4] = part_q;
        header[1:0] = side_q ? 2'd0 : 2'd1;
      end
    endcase
  end

  // Read landing tags
  logic       tag1_valid_q;
  logic       tag1_last_q;
  logic [3:0] tag1_position_q;
  logic       tag1_side_q;
  logic [2:0] tag1_sram_q;
  logic       tag2_valid_q;
  logic       tag2_last_q;
  logic [3:0] tag2_position_q;
  logic       tag2_side_q;
  logic [2:0] tag2_sram_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_valid_q <= 1'b0;
      tag2_valid_q <= 1'b0;
    end else begin
      tag1_valid_q <= read_granted;
      tag2_valid_q <= tag1_valid_q;
    end
  end

  always_ff @(posedge stream_clk) begin
    tag1_last_q <= word_last_read;
    tag1_position_q <= read_q;
    tag1_side_q <= side_q;
    tag1_sram_q <= request_sram;
    tag2_last_q <= tag1_last_q;
    tag2_position_q <= tag1_position_q;
    tag2_side_q <= tag1_side_q;
    tag2_sram_q <= tag1_sram_q;
  end

  // Counters
  always_ff @(posedge stream_clk) begin
    if (reset) begin
      active_q <= 1'b0;
      finished_q <= 1'b1;
      mode_q <= STREAM_HIDDEN;
      iteration_q <= '0;
      last_q <= 1'b0;
      first_word_q <= 1'b0;
      side_q <= 1'b0;
      part_q <= 1'b0;
      row_q <= '0;
      read_q <= '0;
      base_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      mode_q <= start_mode;
      iteration_q <= start_iteration;
      last_q <= start_last;
      first_word_q <= 1'b1;
      part_q <= 1'b0;
      row_q <= '0;
      read_q <= '0;
      base_q <= '0;
      if (start_mode == STREAM_COLUMN_HALO) begin
        side_q <= border[0];
        finished_q <= border[0] && border[1];
      end else if (start_mode == STREAM_ROW_HALO) begin
        side_q <= border[2];
        finished_q <= border[2] && border[3];
      end else begin
        side_q <= 1'b0;
        finished_q <= 1'b0;
      end
    end else begin
      if (done) begin
        active_q <= 1'b0;
      end
      if (read_granted && !word_last_read) begin
        read_q <= read_q + 4'd1;
      end
      if (word_granted) begin
        read_q <= '0;
        if ((mode_q == STREAM_HIDDEN) ? (row_q == height - 5'd1) : !(part_advance || next_side)) begin
          base_q <= next_base;
        end
        first_word_q <= 1'b0;
        if (last_word) begin
          finished_q <= 1'b1;
        end
        case (mode_q)
          STREAM_HIDDEN: begin
            if (row_q == height - 5'd1) begin
              row_q <= '0;
            end else begin
              row_q <= row_q + 5'd1;
            end
          end
          default: begin
            if (!part_q && ((mode_q == STREAM_ROW_HALO) || band_count_two)) begin
              part_q <= 1'b1;
            end else begin
              part_q <= 1'b0;
              if (next_side) begin
                side_q <= 1'b1;
              end else begin
                side_q <= !first_side_on;
              end
            end
          end
        endcase
      end
    end
  end

  // Channel and word index, with the SRAM of the next read worked out ahead
  // of the register, so that a read request leaves from flops and the
  // arbitration in the memory ports does not start behind the adder.
  logic [5:0] channel_next;
  logic [9:0] index_next;

  always_comb begin
    channel_next = channel_q;
    index_next = index_q;
    if (reset || start) begin
      channel_next = '0;
      index_next = '0;
      if (!reset && (start_mode == STREAM_ROW_HALO) && border[2]) begin
        index_next = {5'b00000, height} - 10'd2;
      end
    end else begin
      if (read_granted && !word_last_read) begin
        index_next = index_q + 10'd1;
      end
      if (word_granted) begin
        index_next = next_word_index;
        if (mode_q == STREAM_HIDDEN) begin
          if (row_q == height - 5'd1) begin
            channel_next = channel_q + 6'd1;
          end
        end else if (!part_advance && !next_side) begin
          channel_next = channel_q + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    channel_q <= channel_next;
    index_q <= index_next;
    request_sram_q <= (channel_next[5] ? SRAM_F0 : SRAM_H0) + {1'b0, index_next[9:8]};
  end

  // Assembly register
  logic [255:0] assembly_q_word;
  logic [63:0]  assembly_header_q;
  logic         assembly_has_header_q;
  logic [255:0] landed_word;
  logic [255:0] masked_word;
  logic [15:0]  edge_pair;
  logic [5:0]   edge_column;
  logic         transfer;

  assign landed_word = read_data[tag2_sram_q];
  assign edge_column = tag2_side_q ? (width - 6'd2) : 6'd0;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      masked_word[8*b +: 8] = (6'(b) < width) ? landed_word[8*b +: 8] : 8'h00;
    end
    edge_pair = '0;
    for (int b = 0; b < 31; b++) begin
      if (edge_column == 6'(b)) begin
        edge_pair = landed_word[8*b +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_reads_done_q <= 1'b0;
    end else if (word_granted) begin
      word_reads_done_q <= 1'b1;
    end else if (assembly_q == ASSEMBLY_IDLE) begin
      word_reads_done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_q <= ASSEMBLY_IDLE;
    end else begin
      case (assembly_q)
        ASSEMBLY_IDLE: begin
          if (read_granted) begin
            assembly_q <= ASSEMBLY_FILLING;
          end
        end
        ASSEMBLY_FILLING: begin
          if (tag2_valid_q && tag2_last_q) begin
            assembly_q <= ASSEMBLY_FULL;
          end
        end
        default: begin
          if (transfer) begin
            assembly_q <= ASSEMBLY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge stream_clk) begin
    if (start || transfer) begin
      assembly_q_word <= '0;
    end else if (tag2_valid_q) begin
      if (mode_q == STREAM_COLUMN_HALO) begin
        for (int position = 0; position < 16; position++) begin
          if (tag2_position_q == 4'(position)) begin
            assembly_q_word[16*position +: 16] <= edge_pair;
          end
        end
      end else begin
        assembly_q_word <= masked_word;
      end
    end
    if ((assembly_q == ASSEMBLY_IDLE) && read_granted) begin
      assembly_header_q <= header;
      assembly_has_header_q <= (mode_q != STREAM_HIDDEN) || first_word_q;
    end
  end

  // Beat register
  logic [255:0] beat_word_q;
  logic [63:0]  beat_header_q;
  logic         beat_header_pending_q;
  logic [1:0]   beat_index_q;
  logic         beat_full_q;
  logic         beat_ready;
  logic         beat_moves;
  logic         beat_word_ends;

  assign beat_ready = (mode_q == STREAM_HIDDEN) ? hidden_ready : halo_ready;
  assign beat_moves = beat_full_q && beat_ready;
  assign beat_word_ends = beat_moves && !beat_header_pending_q && (beat_index_q == 2'd3);
  assign transfer = (assembly_q == ASSEMBLY_FULL) && (!beat_full_q || beat_word_ends);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_full_q <= 1'b0;
    end else if (transfer) begin
      beat_full_q <= 1'b1;
    end else if (beat_word_ends) begin
      beat_full_q <= 1'b0;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (transfer) begin
      beat_word_q <= assembly_q_word;
      beat_header_q <= assembly_header_q;
      beat_header_pending_q <= assembly_has_header_q;
      beat_index_q <= '0;
    end else if (beat_moves) begin
      if (beat_header_pending_q) begin
        beat_header_pending_q <= 1'b0;
      end else begin
        beat_index_q <= beat_index_q + 2'd1;
      end
    end
  end

  assign beat_data = beat_header_pending_q ? beat_header_q : beat_word_q[64*beat_index_q +: 64];
  assign hidden_valid = beat_full_q && (mode_q == STREAM_HIDDEN);
  assign halo_valid = beat_full_q && (mode_q != STREAM_HIDDEN);

  // Hidden-state beats still in the output port
  logic [3:0] hidden_outstanding_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden_outstanding_q <= '0;
    end else begin
      hidden_outstanding_q <= hidden_outstanding_q + ((hidden_valid && hidden_ready) ? 4'd1 : 4'd0) - (hidden_moved ? 4'd1 : 4'd0);
    end
  end

  assign done = finished_q && (assembly_q == ASSEMBLY_IDLE) && !beat_full_q;
  assign sent = done && (hidden_outstanding_q == 4'd0);

endmodule
