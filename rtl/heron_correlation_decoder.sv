// Correlation port: row packets into the two row buffers of G
//
// The pin side counts accepted rows so that corr_ready is high only while the
// running encoder still needs rows and a row buffer is free. Behind the port
// FIFO each row packet (a header and 51 words) is written word by word into
// buffer row % 2, and completed rows are reported to the fetch sequencer.
module heron_correlation_decoder
  import heron_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [63:0]  corr_data,
  input  logic         corr_valid,
  output logic         corr_ready,

  input  logic [4:0]   height,
  input  logic         restart,
  input  logic         enable,
  input  logic [4:0]   rows_released,

  output logic         request_valid,
  output logic [7:0]   request_address,
  output logic [255:0] request_data,
  output logic         request_write_next,
  input  logic         request_grant,

  output logic [4:0]   rows_available
);

  // Pin side
  logic [7:0] pin_beat_q;
  logic [4:0] pin_rows_q;
  logic       port_ready;
  logic       accept;
  logic       row_accepted;
  logic       allow_same;
  logic       allow_after_row;
  logic [5:0] buffer_limit;

  logic       allow_next;

  assign corr_ready = port_ready;
  assign accept = corr_valid && corr_ready;
  assign row_accepted = accept && (pin_beat_q == 8'd204);
  assign buffer_limit = {1'b0, rows_released} + 6'd2;
  assign allow_same = enable && (pin_rows_q < height) && ({1'b0, pin_rows_q} < buffer_limit);
  assign allow_after_row = enable && ((pin_rows_q + 5'd1) < height) && ({1'b0, pin_rows_q} + 6'd1 < buffer_limit);

  assign allow_next = !restart && (row_accepted ? allow_after_row : allow_same);

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_beat_q <= '0;
      pin_rows_q <= '0;
    end else begin
      if (restart) begin
        pin_beat_q <= '0;
        pin_rows_q <= '0;
      end else if (accept) begin
        pin_beat_q <= row_accepted ? 8'd0 : (pin_beat_q + 8'd1);
        if (row_accepted) begin
          pin_rows_q <= pin_rows_q + 5'd1;
        end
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
    .pin_data     (corr_data),
    .pin_valid    (corr_valid),
    .pin_ready    (port_ready),
    .pin_accepted (),
    .out_data (beat),
    .out_valid(beat_valid),
    .out_ready(beat_ready)
  );

  // Row packets
  logic         header_q;
  logic [1:0]   part_q;
  logic [5:0]   word_q;
  logic         buffer_q;
  logic         pending_q;
  logic         pending_last_q;
  logic [7:0]   address_q;
  logic [255:0] staging_q;
  logic [4:0]   rows_q;
  logic         take;
  logic         decoder_clk;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (beat_valid | pending_q | restart),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (decoder_clk)
  );

  assign beat_ready = header_q || !pending_q;
  assign take = beat_valid && beat_ready;

  always_ff @(posedge decoder_clk) begin
    if (reset || restart) begin
      header_q <= 1'b1;
      part_q <= '0;
      word_q <= '0;
      buffer_q <= 1'b0;
      pending_q <= 1'b0;
      pending_last_q <= 1'b0;
      rows_q <= '0;
    end else begin
      if (request_grant) begin
        pending_q <= 1'b0;
        if (pending_last_q) begin
          rows_q <= rows_q + 5'd1;
        end
      end
      if (take) begin
        if (header_q) begin
          header_q <= 1'b0;
        end else begin
          part_q <= part_q + 2'd1;
          if (part_q == 2'd3) begin
            pending_q <= 1'b1;
            pending_last_q <= (word_q == 6'd50);
            address_q <= (buffer_q ? 8'd51 : 8'd0) + {2'b00, word_q};
            if (word_q == 6'd50) begin
              word_q <= '0;
              header_q <= 1'b1;
              buffer_q <= !buffer_q;
            end else begin
              word_q <= word_q + 6'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (take && !header_q) begin
      for (int part = 0; part < 4; part++) begin
        if (part_q == 2'(part)) begin
          staging_q[64*part +: 64] <= beat;
        end
      end
    end
  end

  assign request_valid = pending_q;
  assign request_address = address_q;
  assign request_data = staging_q;
  assign request_write_next = (pending_q && !request_grant) || (take && !header_q && (part_q == 2'd3));
  assign rows_available = rows_q;

endmodule
