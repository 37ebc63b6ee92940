// Feature port: configuration registers and frame load
//
// The pin side counts the beats of a frame load (configuration, hidden state,
// context) so that feat_ready falls right after the last context beat and
// rises again only once the block is between frames. Behind the port FIFO the
// packets are decoded, the configuration registers loaded, and every four beats
// are written as one word into H or F.
module heron_feature_decoder
  import heron_pkg::*;
#(
  parameter int COLUMNS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [63:0]  feat_data,
  input  logic         feat_valid,
  output logic         feat_ready,

  input  logic         frame_done,

  output logic [5:0]   width,
  output logic [4:0]   height,
  output logic [3:0]   border,
  output logic [3:0]   iterations,
  output logic [55:0]  scales,
  output logic [34:0]  shifts,
  output logic [2:0]   group_count,

  output logic         request_valid,
  output logic [2:0]   request_sram,
  output logic [7:0]   request_address,
  output logic [255:0] request_data,
  output logic         request_write_next,
  input  logic         request_grant,

  output logic         load_done
);

  localparam int GROUPS = (32 + COLUMNS - 1) / COLUMNS;

  // Pin side
  logic        allow_q;
  logic [12:0] pin_count_q;
  logic [4:0]  pin_height_q;
  logic [12:0] pin_last_q;
  logic        port_ready;
  logic        accept;
  logic        at_last;

  logic        allow_next;

  assign feat_ready = port_ready;
  assign accept = feat_valid && feat_ready;
  assign at_last = (pin_count_q == pin_last_q);
  assign allow_next = (allow_q && !(accept && at_last)) || frame_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      allow_q <= 1'b1;
      pin_count_q <= '0;
      pin_height_q <= '0;
      pin_last_q <= '1;
    end else begin
      allow_q <= allow_next;
      if (accept) begin
        pin_count_q <= at_last ? 13'd0 : (pin_count_q + 13'd1);
      end
      if (accept && (pin_count_q == 13'd0)) begin
        pin_height_q <= feat_data[12:8];
      end
      if (accept && at_last) begin
        pin_last_q <= '1;
      end else if (pin_count_q == 13'd1) begin
        pin_last_q <= 13'd4 + {pin_height_q, 7'b0000000} + {1'b0, pin_height_q, 6'b000000};
      end
    end
  end

  // Port
  logic [63:0] beat;
  logic        beat_valid;
  logic        beat_ready;

  heron_input_port #(
    .WIDTH(64),
    .DEPTH(4)
  ) u_port (
    .clk      (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .accept_enable(allow_next),
    .pin_data     (feat_data),
    .pin_valid    (feat_valid),
    .pin_ready    (port_ready),
    .pin_accepted (),
    .out_data (beat),
    .out_valid(beat_valid),
    .out_ready(beat_ready)
  );

  // Packet decoder
  typedef enum logic [2:0] {
    LOAD_CONFIG,
    LOAD_SCALES,
    LOAD_SHIFTS,
    LOAD_HIDDEN_HEADER,
    LOAD_HIDDEN,
    LOAD_CONTEXT_HEADER,
    LOAD_CONTEXT
  } load_t;

  load_t        state_q;
  logic [1:0]   part_q;
  logic [4:0]   channel_q;
  logic [4:0]   row_q;
  logic         pending_q;
  logic         pending_last_q;
  logic [255:0] staging_q;
  logic [2:0]   sram_q;
  logic [7:0]   address_q;
  logic         decoder_clk;
  logic         take;
  logic         data_state;
  logic         word_end;
  logic         packet_end;
  logic [9:0]   index;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (beat_valid | pending_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (decoder_clk)
  );

  assign data_state = (state_q == LOAD_HIDDEN) || (state_q == LOAD_CONTEXT);
  assign beat_ready = !data_state || !pending_q;
  assign take = beat_valid && beat_ready;
  assign word_end = (part_q == 2'd3);
  assign packet_end = (row_q == height - 5'd1) && (channel_q == ((state_q == LOAD_HIDDEN) ? 5'd31 : 5'd15));
  assign index = word_index((state_q == LOAD_HIDDEN) ? channel_q : (channel_q + 5'd16), row_q);

  always_ff @(posedge decoder_clk) begin
    if (reset) begin
      state_q <= LOAD_CONFIG;
      part_q <= '0;
      channel_q <= '0;
      row_q <= '0;
      pending_q <= 1'b0;
      pending_last_q <= 1'b0;
      width <= '0;
      height <= '0;
      border <= '0;
      iterations <= '0;
      scales <= '0;
      shifts <= '0;
      group_count <= '0;
    end else begin
      if (request_grant) begin
        pending_q <= 1'b0;
      end
      if (take) begin
        case (state_q)
          LOAD_CONFIG: begin
            width <= beat[5:0];
            height <= beat[12:8];
            border <= beat[19:16];
            iterations <= beat[27:24];
            state_q <= LOAD_SCALES;
          end
          LOAD_SCALES: begin
            scales <= beat[55:0];
            group_count <= '0;
            for (int g = 0; g < GROUPS; g++) begin
              if (7'(g * COLUMNS) < {1'b0, width}) begin
                group_count <= 3'(g + 1);
              end
            end
            state_q <= LOAD_SHIFTS;
          end
          LOAD_SHIFTS: begin
            for (int l = 0; l < 7; l++) begin
              shifts[5*l +: 5] <= beat[8*l +: 5];
            end
            state_q <= LOAD_HIDDEN_HEADER;
          end
          LOAD_HIDDEN_HEADER: begin
            state_q <= LOAD_HIDDEN;
            part_q <= '0;
            channel_q <= '0;
            row_q <= '0;
          end
          LOAD_CONTEXT_HEADER: begin
            state_q <= LOAD_CONTEXT;
            part_q <= '0;
            channel_q <= '0;
            row_q <= '0;
          end
          default: begin
            part_q <= part_q + 2'd1;
            if (word_end) begin
              pending_q <= 1'b1;
              pending_last_q <= packet_end && (state_q == LOAD_CONTEXT);
              sram_q <= ((state_q == LOAD_HIDDEN) ? SRAM_H0 : SRAM_F0) + {1'b0, index[9:8]};
              address_q <= index[7:0];
              if (row_q == height - 5'd1) begin
                row_q <= '0;
                channel_q <= channel_q + 5'd1;
              end else begin
                row_q <= row_q + 5'd1;
              end
              if (packet_end && (state_q == LOAD_HIDDEN)) begin
                state_q <= LOAD_CONTEXT_HEADER;
              end else if (packet_end) begin
                state_q <= LOAD_CONFIG;
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (take && data_state) begin
      for (int part = 0; part < 4; part++) begin
        if (part_q == 2'(part)) begin
          staging_q[64*part +: 64] <= beat;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_done <= 1'b0;
    end else begin
      load_done <= request_grant && pending_last_q;
    end
  end

  assign request_valid = pending_q;
  assign request_sram = sram_q;
  assign request_address = address_q;
  assign request_data = staging_q;
  assign request_write_next = (pending_q && !request_grant) || (take && data_state && word_end);

endmodule
