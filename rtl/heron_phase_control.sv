// Phase control
//
// Steps a frame through its iterations: encoder (with the previous hidden
// state on hid_), horizontal halo exchange, horizontal pass, vertical halo
// exchange and vertical pass. A phase that computes ends only when every
// block it issued has been written back, so the next phase and the ports see
// complete memories.
module heron_phase_control
  import heron_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [4:0] height,
  input  logic [3:0] border,
  input  logic [3:0] iterations,

  input  logic       load_done,
  output logic       frame_done,

  output logic       fetch_start,
  output logic [1:0] fetch_pass,
  input  logic       fetch_done,
  input  logic       window_busy,
  input  logic       issue_idle,
  input  logic       block_issued,
  input  logic       block_done,

  output logic       correlation_restart,
  output logic       correlation_enable,

  output logic       halo_start,
  output logic       halo_enable,
  output logic [8:0] halo_expected,
  input  logic       halo_done,

  output logic       stream_start,
  output stream_t    stream_mode,
  output logic [3:0] stream_iteration,
  output logic       stream_last,
  input  logic       stream_done,
  input  logic       stream_sent
);

  phase_t     phase_q;
  logic       entry_q;
  logic [3:0] iteration_q;
  logic [5:0] outstanding_q;
  logic       drained;
  logic       last_iteration;
  logic [1:0] column_sides;
  logic [1:0] row_sides;

  assign drained = fetch_done && !window_busy && issue_idle && (outstanding_q == 6'd0);
  assign last_iteration = (iteration_q == iterations - 4'd1);
  assign column_sides = {1'b0, !border[0]} + {1'b0, !border[1]};
  assign row_sides = {1'b0, !border[2]} + {1'b0, !border[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= PHASE_LOAD;
      entry_q <= 1'b0;
      iteration_q <= '0;
      outstanding_q <= '0;
      frame_done <= 1'b0;
      fetch_start <= 1'b0;
      fetch_pass <= PASS_ENCODER;
      correlation_restart <= 1'b0;
      correlation_enable <= 1'b0;
      halo_start <= 1'b0;
      halo_enable <= 1'b0;
      halo_expected <= '0;
      stream_start <= 1'b0;
      stream_mode <= STREAM_HIDDEN;
      stream_iteration <= '0;
      stream_last <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + (block_issued ? 6'd1 : 6'd0) - (block_done ? 6'd1 : 6'd0);
      entry_q <= 1'b0;
      frame_done <= 1'b0;
      fetch_start <= 1'b0;
      correlation_restart <= 1'b0;
      halo_start <= 1'b0;
      stream_start <= 1'b0;

      case (phase_q)
        PHASE_LOAD: begin
          if (load_done) begin
            phase_q <= PHASE_ENCODER;
            entry_q <= 1'b1;
            iteration_q <= '0;
            fetch_start <= 1'b1;
            fetch_pass <= PASS_ENCODER;
            correlation_restart <= 1'b1;
            correlation_enable <= 1'b1;
          end
        end

        PHASE_ENCODER: begin
          if (!entry_q && drained && stream_sent) begin
            phase_q <= PHASE_H_EXCHANGE;
            entry_q <= 1'b1;
            correlation_enable <= 1'b0;
            stream_start <= 1'b1;
            stream_mode <= STREAM_COLUMN_HALO;
            halo_start <= 1'b1;
            halo_enable <= 1'b1;
            halo_expected <= {1'b0, column_sides, 6'b000000} << ((height > 5'd16) ? 1 : 0);
          end
        end

        PHASE_H_EXCHANGE: begin
          if (!entry_q && stream_done && halo_done) begin
            phase_q <= PHASE_H_PASS;
            entry_q <= 1'b1;
            halo_enable <= 1'b0;
            fetch_start <= 1'b1;
            fetch_pass <= PASS_HORIZONTAL;
          end
        end

        PHASE_H_PASS: begin
          if (!entry_q && drained) begin
            phase_q <= PHASE_V_EXCHANGE;
            entry_q <= 1'b1;
            stream_start <= 1'b1;
            stream_mode <= STREAM_ROW_HALO;
            halo_start <= 1'b1;
            halo_enable <= 1'b1;
            halo_expected <= {row_sides, 7'b0000000};
          end
        end

        PHASE_V_EXCHANGE: begin
          if (!entry_q && stream_done && halo_done) begin
            phase_q <= PHASE_V_PASS;
            entry_q <= 1'b1;
            halo_enable <= 1'b0;
            fetch_start <= 1'b1;
            fetch_pass <= PASS_VERTICAL;
          end
        end

        PHASE_V_PASS: begin
          if (!entry_q && drained) begin
            entry_q <= 1'b1;
            stream_start <= 1'b1;
            stream_mode <= STREAM_HIDDEN;
            stream_iteration <= iteration_q;
            stream_last <= last_iteration;
            if (last_iteration) begin
              phase_q <= PHASE_FINAL_HIDDEN;
            end else begin
              phase_q <= PHASE_ENCODER;
              iteration_q <= iteration_q + 4'd1;
              fetch_start <= 1'b1;
              fetch_pass <= PASS_ENCODER;
              correlation_restart <= 1'b1;
              correlation_enable <= 1'b1;
            end
          end
        end

        default: begin
          if (!entry_q && stream_sent) begin
            phase_q <= PHASE_LOAD;
            frame_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      block_balance: assert (!(block_done && (outstanding_q == 6'd0)));
    end
  end

endmodule
