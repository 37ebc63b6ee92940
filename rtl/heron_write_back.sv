// Write-back unit
//
// Writes the result buffer back one row at a time, in production order. A row
// is COLUMNS bytes of one output channel, so every write is a read-modify-write
// of a 256-bit word: we read the target word (and for r and q the hidden state
// or z word that the combine needs), merge the bytes of the active lanes and
// write the word back in a cycle that no window read uses.
module heron_write_back
  import heron_pkg::*;
#(
  parameter int COLUMNS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [5:0]           width,

  input  logic                 row_ready,
  input  block_t               result_block,
  output logic [2:0]           buffer_row,
  input  logic [COLUMNS*8-1:0] buffer_bytes,

  output logic                 request_valid,
  output logic                 request_write,
  output logic [SRAM_COUNT-1:0] request_select,
  output logic [2:0]           request_sram,
  output logic [7:0]           request_address,
  output logic [255:0]         request_data,
  output logic                 request_write_next,
  input  logic                 request_grant,
  input  logic [255:0]         read_data [SRAM_COUNT],

  output logic                 block_done
);

  localparam int GROUPS = (32 + COLUMNS - 1) / COLUMNS;

  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_READ_TARGET,
    ROW_READ_OPERAND,
    ROW_WAIT,
    ROW_COMBINE,
    ROW_MERGE,
    ROW_WRITE
  } row_state_t;

  row_state_t state_q;
  row_state_t state_next;
  logic [3:0] pending_q;
  logic [2:0] row_q;
  block_t     block_q;
  logic [2:0] target_sram_q;
  logic [7:0] target_address_q;
  logic [2:0] operand_sram_q;
  logic [7:0] operand_address_q;
  logic       has_operand_q;
  logic       combine_q;
  logic       target_landed_q;
  logic       operand_landed_q;

  // Read tags
  logic       tag1_valid_q;
  logic       tag1_operand_q;
  logic [2:0] tag1_sram_q;
  logic       tag2_valid_q;
  logic       tag2_operand_q;
  logic [2:0] tag2_sram_q;

  logic       combine_valid;
  logic [COLUMNS*8-1:0] combine_bytes;

  // Row addresses
  logic [4:0] channel;
  logic [4:0] row;
  logic [9:0] index;
  logic [2:0] slot5;
  logic [1:0] slot3;
  logic [2:0] target_sram;
  logic [7:0] target_address;
  logic [2:0] operand_sram;
  logic [7:0] operand_address;
  logic       has_operand;
  logic       combine;

  assign channel = {result_block.block[1:0], row_q};
  assign row = result_block.row;
  assign index = word_index(channel, row);
  assign slot5 = 3'(row % 5'd5);
  assign slot3 = 2'(row % 5'd3);

  always_comb begin
    operand_sram = SRAM_G;
    operand_address = '0;
    has_operand = 1'b0;
    combine = 1'b0;
    case (result_block.job)
      JOB_ENCODER: begin
        target_sram = SRAM_F0 + {1'b0, index[9:8]};
        target_address = index[7:0];
      end
      JOB_ZR: begin
        target_sram = SRAM_G;
        if (!result_block.block[2]) begin
          target_address = result_block.vertical ? {slot5 + 3'd3, channel} : {3'b000, channel};
          operand_sram = SRAM_H0 + {1'b0, index[9:8]};
          operand_address = index[7:0];
          has_operand = 1'b1;
          combine = 1'b1;
        end else begin
          target_address = result_block.vertical ? {1'b0, slot3, channel} : {3'b001, channel};
        end
      end
      default: begin
        target_sram = SRAM_H0 + {1'b0, index[9:8]};
        target_address = index[7:0];
        operand_sram = SRAM_G;
        operand_address = result_block.vertical ? {1'b0, slot3, channel} : {3'b001, channel};
        has_operand = 1'b1;
        combine = 1'b1;
      end
    endcase
  end

  // Row sequence
  logic row_start;
  logic row_end;

  assign row_start = (state_q == ROW_IDLE) && (pending_q != 4'd0);
  assign row_end = (state_q == ROW_WRITE) && request_grant;

  always_comb begin
    state_next = state_q;
    case (state_q)
      ROW_IDLE: begin
        if (row_start) begin
          state_next = ROW_READ_TARGET;
        end
      end
      ROW_READ_TARGET: begin
        if (request_grant && has_operand_q) begin
          state_next = ROW_READ_OPERAND;
        end else if (request_grant) begin
          state_next = ROW_WAIT;
        end
      end
      ROW_READ_OPERAND: begin
        if (request_grant) begin
          state_next = ROW_WAIT;
        end
      end
      ROW_WAIT: begin
        if (target_landed_q && (operand_landed_q || !has_operand_q)) begin
          if (combine_q) begin
            state_next = ROW_COMBINE;
          end else begin
            state_next = ROW_MERGE;
          end
        end
      end
      ROW_COMBINE: begin
        if (combine_valid) begin
          state_next = ROW_WRITE;
        end
      end
      ROW_MERGE: begin
        state_next = ROW_WRITE;
      end
      default: begin
        if (request_grant) begin
          state_next = ROW_IDLE;
        end
      end
    endcase
  end

  logic combine_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= ROW_IDLE;
      pending_q <= '0;
      row_q <= '0;
      block_done <= 1'b0;
      combine_start_q <= 1'b0;
      tag1_valid_q <= 1'b0;
      tag2_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;
      pending_q <= pending_q + (row_ready ? 4'd1 : 4'd0) - (row_start ? 4'd1 : 4'd0);
      block_done <= row_end && (row_q == 3'd7);
      if (row_end) begin
        row_q <= row_q + 3'd1;
      end
      combine_start_q <= (state_q == ROW_WAIT) && (state_next == ROW_COMBINE);
      tag1_valid_q <= request_valid && !request_write && request_grant;
      tag2_valid_q <= tag1_valid_q;
    end
  end

  // Row registers
  logic row_clk;

  heron_clock_gate u_row_gate (
    .clk        (clk),
    .enable     ((state_q != ROW_IDLE) | (pending_q != 4'd0)),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_start) begin
      block_q <= result_block;
      target_sram_q <= target_sram;
      target_address_q <= target_address;
      operand_sram_q <= operand_sram;
      operand_address_q <= operand_address;
      has_operand_q <= has_operand;
      combine_q <= combine;
    end
    tag1_operand_q <= (state_q == ROW_READ_OPERAND);
    tag1_sram_q <= request_sram;
    tag2_operand_q <= tag1_operand_q;
    tag2_sram_q <= tag1_sram_q;
  end

  // Words
  logic [255:0]         target_q;
  logic [COLUMNS*8-1:0] operand_q;
  logic [255:0]         landed_word;
  logic [COLUMNS*8-1:0] landed_slice;
  logic [COLUMNS*8-1:0] target_slice;
  logic [COLUMNS*8-1:0] merge_bytes;

  assign landed_word = read_data[tag2_sram_q];

  always_comb begin
    landed_slice = '0;
    target_slice = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (block_q.group == 3'(g)) begin
        for (int p = 0; p < COLUMNS; p++) begin
          if (g * COLUMNS + p < 32) begin
            landed_slice[8*p +: 8] = landed_word[8*(g * COLUMNS + p) +: 8];
            target_slice[8*p +: 8] = target_q[8*(g * COLUMNS + p) +: 8];
          end
        end
      end
    end
  end

  assign merge_bytes = (state_q == ROW_COMBINE) ? combine_bytes : buffer_bytes;

  always_ff @(posedge row_clk) begin
    if (row_start) begin
      target_landed_q <= 1'b0;
      operand_landed_q <= 1'b0;
    end
    if (tag2_valid_q && !tag2_operand_q) begin
      target_q <= landed_word;
      target_landed_q <= 1'b1;
    end
    if (tag2_valid_q && tag2_operand_q) begin
      operand_q <= landed_slice;
      operand_landed_q <= 1'b1;
    end
    if (((state_q == ROW_COMBINE) && combine_valid) || (state_q == ROW_MERGE)) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < COLUMNS; p++) begin
          if ((block_q.group == 3'(g)) && (g * COLUMNS + p < 32) && (6'(g * COLUMNS + p) < width)) begin
            target_q[8*(g * COLUMNS + p) +: 8] <= merge_bytes[8*p +: 8];
          end
        end
      end
    end
  end

  // Combine: g = RMUL(r, h) for r rows, h' = COMBINE(h, z, q) for q rows. Its
  // result and hidden-state inputs are registered, so that the combine's
  // products start from flops.
  logic                 combine_mode;
  logic                 combine_mode_q;
  logic [COLUMNS*8-1:0] combine_result_q;
  logic [COLUMNS*8-1:0] combine_hidden_q;

  assign combine_mode = (block_q.job == JOB_Q);

  always_ff @(posedge row_clk) begin
    if ((state_q == ROW_WAIT) && (state_next == ROW_COMBINE)) begin
      combine_mode_q <= combine_mode;
      combine_result_q <= buffer_bytes;
      combine_hidden_q <= combine_mode ? target_slice : operand_q;
    end
  end

  heron_combine #(
    .COLUMNS  (COLUMNS),
    .TAG_WIDTH(1)
  ) u_combine (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (combine_start_q),
    .in_mode  (combine_mode_q),
    .in_result(combine_result_q),
    .in_hidden(combine_hidden_q),
    .in_update(operand_q),
    .in_tag   (1'b0),
    .out_valid(combine_valid),
    .out_bytes(combine_bytes),
    .out_tag  ()
  );

  // Memory requests, registered from the next state so that the SRAM ports
  // see them straight from flops
  logic [2:0] next_sram;
  logic [7:0] next_address;

  always_comb begin
    next_sram = row_start ? target_sram : target_sram_q;
    next_address = row_start ? target_address : target_address_q;
    if (state_next == ROW_READ_OPERAND) begin
      next_sram = operand_sram_q;
      next_address = operand_address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_select <= '0;
      request_sram <= '0;
      request_address <= '0;
    end else begin
      request_valid <= (state_next == ROW_READ_TARGET) || (state_next == ROW_READ_OPERAND) || (state_next == ROW_WRITE);
      request_write <= (state_next == ROW_WRITE);
      request_sram <= next_sram;
      request_address <= next_address;
      for (int k = 0; k < SRAM_COUNT; k++) begin
        request_select[k] <= (next_sram == 3'(k)) && ((state_next == ROW_READ_TARGET) || (state_next == ROW_READ_OPERAND) || (state_next == ROW_WRITE));
      end
    end
  end

  assign request_data = target_q;
  assign request_write_next = (state_next == ROW_WRITE);
  assign buffer_row = row_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      row_overrun: assert (pending_q < 4'd8);
    end
  end

endmodule
