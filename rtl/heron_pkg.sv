// Shared constants and types of heron_gru
package heron_pkg;

  // SRAM numbering
  localparam int unsigned SRAM_COUNT = 8;
  localparam logic [2:0] SRAM_H0 = 3'd0;
  localparam logic [2:0] SRAM_F0 = 3'd3;
  localparam logic [2:0] SRAM_A = 3'd6;
  localparam logic [2:0] SRAM_G = 3'd7;

  // Memory map
  //
  //   SRAM      word index or address                     contents
  //   H0..H2    channel * 24 + row (index / 256, % 256)   hidden state h, channels 0-31
  //   F0..F2    channel * 24 + row (index / 256, % 256)   motion m (0-15), context c (16-31)
  //   A         channel * 4 + side * 2 + band              column halos, horizontal pass
  //   A         channel * 4 + (side - 2) * 2 + r           row halos, vertical pass
  //   G         buffer * 51 + channel                      correlation rows, encoder
  //   G         channel, 32 + channel                      g and z of the row, horizontal pass
  //   G         (row % 3) * 32 + channel                   z ring, vertical pass
  //   G         96 + (row % 5) * 32 + channel              g ring, vertical pass

  // Phases
  typedef enum logic [3:0] {
    PHASE_LOAD,
    PHASE_ENCODER,
    PHASE_H_EXCHANGE,
    PHASE_H_PASS,
    PHASE_V_EXCHANGE,
    PHASE_V_PASS,
    PHASE_FINAL_HIDDEN
  } phase_t;

  // Convolution kinds of the fetch and result side
  typedef enum logic [1:0] {
    JOB_ENCODER,
    JOB_ZR,
    JOB_Q
  } job_t;

  // Requantizer functions
  localparam logic [1:0] FUNCTION_RELU = 2'd0;
  localparam logic [1:0] FUNCTION_SIGMOID = 2'd1;
  localparam logic [1:0] FUNCTION_TANH = 2'd2;

  // Output stream modes
  typedef enum logic [1:0] {
    STREAM_HIDDEN,
    STREAM_COLUMN_HALO,
    STREAM_ROW_HALO
  } stream_t;

  // Fetch operations of the operand collector
  typedef enum logic [1:0] {
    FETCH_TAP,
    FETCH_WEST,
    FETCH_EAST,
    FETCH_ROW
  } fetch_t;

  // One output block: the unit of capture, requantization and write-back
  typedef struct packed {
    job_t job;
    logic vertical;
    logic [4:0] row;
    logic [2:0] block;
    logic [2:0] group;
  } block_t;

  // Convolution phases of the fetch sequencer
  localparam logic [1:0] PASS_ENCODER = 2'd0;
  localparam logic [1:0] PASS_HORIZONTAL = 2'd1;
  localparam logic [1:0] PASS_VERTICAL = 2'd2;

  // One SRAM read of the operand collector and where its bytes go
  typedef struct packed {
    fetch_t kind;
    logic [2:0] tap;
    logic read;
    logic [2:0] sram;
    logic [3:0] position;
    logic [2:0] group;
    logic [5:0] group_base;
    logic last;
  } fetch_op_t;

  // Packet types
  localparam logic [7:0] PACKET_COLUMN_HALO = 8'h20;
  localparam logic [7:0] PACKET_ROW_HALO = 8'h21;
  localparam logic [7:0] PACKET_HIDDEN = 8'h40;

  // Word index of (channel, row) in H or F
  function automatic logic [9:0] word_index(input logic [4:0] channel, input logic [4:0] row);
    return {channel, 4'b0000} + {1'b0, channel, 3'b000} + {5'b00000, row};
  endfunction

endpackage
