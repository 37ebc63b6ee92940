// Shift test of every scan chain in the gate-level netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic wt_credit;
  logic corr_ready;
  logic halo_in_ready;
  logic [63:0] halo_out_data;
  logic halo_out_valid;
  logic feat_ready;
  logic [63:0] hid_data;
  logic hid_valid;

  heron_gru dut (
    .clk(clk),
    .rst_n(rst_n),
    .wt_data(40'd0),
    .wt_valid(1'b0),
    .wt_credit(wt_credit),
    .corr_data(64'd0),
    .corr_valid(1'b0),
    .corr_ready(corr_ready),
    .halo_in_data(64'd0),
    .halo_in_valid(1'b0),
    .halo_in_ready(halo_in_ready),
    .halo_out_data(halo_out_data),
    .halo_out_valid(halo_out_valid),
    .halo_out_ready(1'b0),
    .feat_data(64'd0),
    .feat_valid(1'b0),
    .feat_ready(feat_ready),
    .hid_data(hid_data),
    .hid_valid(hid_valid),
    .hid_ready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int invert;
    bit failed;

    // Chain table from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("FAIL no +length%0d or +invert%0d", chain, chain);
        $fatal(1);
      end
      inverted[chain] = invert != 0;
      if (length[chain] < 1) begin
        $display("FAIL chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Reset in functional mode
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;

    // Each chain sees a whole pattern of its own length at its output
    cycles = 2 * longest + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      @(negedge clk);
    end

    failed = 0;
    $display("chain  flops  cycles  checked  mismatches  shift");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %6d  %7d  %10d  %s", chain, length[chain], cycles, checked[chain],
               mismatches[chain], mismatches[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0) begin
        $display("FAIL chain %0d: scan_out[%0d] differs from scan_in[%0d] %0d cycles earlier, first in shift cycle %0d",
                 chain, chain, chain, length[chain], first_mismatch[chain]);
        failed = 1;
      end
    end
    $display("shift: %s", failed ? "FAIL" : "PASS");
    if (failed)
      $fatal(1);
    $finish;
  end

endmodule
