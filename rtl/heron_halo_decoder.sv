// Halo input port: halo words into A
//
// During a halo exchange the pin side accepts exactly the expected number of
// halo packets and then drops halo_in_ready, so that halos for a later pass
// wait at the port. Each packet's header names the channel, side and band (or
// row), which give its address in A.
module heron_halo_decoder
  import heron_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [63:0]  halo_in_data,
  input  logic         halo_in_valid,
  output logic         halo_in_ready,

  input  logic         start,
  input  logic         enable,
  input  logic [8:0]   expected,

  output logic         request_valid,
  output logic [7:0]   request_address,
  output logic [255:0] request_data,
  output logic         request_write_next,
  input  logic         request_grant,

  output logic         done
);

  // Pin side
  logic [2:0] pin_beat_q;
  logic [8:0] pin_words_q;
  logic [8:0] expected_q;
  logic       port_ready;
  logic       accept;
  logic       word_accepted;
  logic       allow_same;
  logic       allow_after_word;

  logic       allow_next;

  assign halo_in_ready = port_ready;
  assign accept = halo_in_valid && halo_in_ready;
  assign word_accepted = accept && (pin_beat_q == 3'd4);
  assign allow_same = enable && (pin_words_q < expected_q);
  assign allow_after_word = enable && ((pin_words_q + 9'd1) < expected_q);

  assign allow_next = !start && (word_accepted ? allow_after_word : allow_same);

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_beat_q <= '0;
      pin_words_q <= '0;
      expected_q <= '0;
    end else begin
      if (start) begin
        pin_beat_q <= '0;
        pin_words_q <= '0;
        expected_q <= expected;
      end else if (accept) begin
        pin_beat_q <= word_accepted ? 3'd0 : (pin_beat_q + 3'd1);
        if (word_accepted) begin
          pin_words_q <= pin_words_q + 9'd1;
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
    .pin_data     (halo_in_data),
    .pin_valid    (halo_in_valid),
    .pin_ready    (port_ready),
    .pin_accepted (),
    .out_data (beat),
    .out_valid(beat_valid),
    .out_ready(beat_ready)
  );

  // Halo packets
  logic         header_q;
  logic [1:0]   part_q;
  logic         pending_q;
  logic [7:0]   address_q;
  logic [7:0]   next_address_q;
  logic [255:0] staging_q;
  logic [8:0]   written_q;
  logic         take;
  logic         decoder_clk;

  heron_clock_gate u_gate (
    .clk        (clk),
    .enable     (beat_valid | pending_q | start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (decoder_clk)
  );

  assign beat_ready = header_q || !pending_q;
  assign take = beat_valid && beat_ready;

  always_ff @(posedge decoder_clk) begin
    if (reset || start) begin
      header_q <= 1'b1;
      part_q <= '0;
      pending_q <= 1'b0;
      written_q <= '0;
    end else begin
      if (request_grant) begin
        pending_q <= 1'b0;
        written_q <= written_q + 9'd1;
      end
      if (take) begin
        if (header_q) begin
          header_q <= 1'b0;
          next_address_q <= {beat[13:8], beat[0], beat[4]};
        end else begin
          part_q <= part_q + 2'd1;
          if (part_q == 2'd3) begin
            pending_q <= 1'b1;
            header_q <= 1'b1;
            address_q <= next_address_q;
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
  assign done = (written_q == expected_q);

endmodule
