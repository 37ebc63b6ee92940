// One SRAM with its arbitration and input registers
//
// Window reads always win, write-back takes the remaining cycles and the
// ports take what is left. Every SRAM input comes from a register placed next
// to the macro. The write data register sits behind a gate that the
// requesters open one cycle ahead of a write.
module heron_memory_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         request_enable,

  input  logic         window_valid,
  input  logic [7:0]   window_address,

  input  logic         writeback_valid,
  input  logic         writeback_write,
  input  logic [7:0]   writeback_address,
  input  logic [255:0] writeback_data,
  input  logic         writeback_write_next,
  output logic         writeback_grant,

  input  logic         port_valid,
  input  logic         port_write,
  input  logic [7:0]   port_address,
  input  logic [255:0] port_data,
  input  logic         port_write_next,
  output logic         port_grant,

  output logic [255:0] read_data
);

  logic         chip_enable_q;
  logic         write_enable_q;
  logic [7:0]   address_q;
  logic [255:0] write_data_q;
  logic         write_gate_q;
  logic         data_clk;

  assign writeback_grant = writeback_valid && !window_valid;
  assign port_grant = port_valid && !window_valid && !writeback_valid;

  // Address and enables are clocked while any requester may ask and for the
  // cycle after an access, in which the enables fall.
  logic request_clk;

  heron_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_enable | chip_enable_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      address_q <= '0;
    end else begin
      chip_enable_q <= window_valid || writeback_grant || port_grant;
      write_enable_q <= (writeback_grant && writeback_write) || (port_grant && port_write);
      if (window_valid) begin
        address_q <= window_address;
      end else if (writeback_grant) begin
        address_q <= writeback_address;
      end else if (port_grant) begin
        address_q <= port_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_gate_q <= 1'b1;
    end else begin
      write_gate_q <= writeback_write_next || port_write_next;
    end
  end

  heron_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (write_gate_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (writeback_grant && writeback_write) begin
      write_data_q <= writeback_data;
    end else if (port_grant && port_write) begin
      write_data_q <= port_data;
    end
  end

  heron_sram u_sram (
    .clk         (clk),
    .chip_enable (chip_enable_q),
    .write_enable(write_enable_q),
    .address     (address_q),
    .write_data  (write_data_q),
    .read_data   (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      write_data_ready: assert (!((writeback_grant && writeback_write) || (port_grant && port_write)) || write_gate_q);
      request_clocked: assert (!(window_valid || writeback_valid || port_valid) || request_enable);
    end
  end

endmodule
