// Behavioural model of fakeram7_256x256 for unit tests
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [0:255];

  // A write replaces the word. The kit's simulation model ORs the new data
  // into the old word, which no real SRAM does, so we do not copy that.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++)
          words[word] <= 'x;
      end
      else if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
