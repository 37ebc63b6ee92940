// Four-state reset testbench of heron_gru for Icarus Verilog
`timescale 1ns/1ps

module heron_gru_fourstate_tb;

  localparam int COLUMNS = 8;
  localparam int CREDITS = 16;
  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_WEIGHTS = 1 << 17;
  localparam int PATTERNS = 176 + 6 * 2048;
  localparam int HZ = 176;
  localparam int HR = HZ + 2048;
  localparam int HQ = HR + 2048;
  localparam int VZ = HQ + 2048;
  localparam int VR = VZ + 2048;
  localparam int VQ = VR + 2048;
  localparam int QUIET_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 1000000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [39:0] wt_data = 'x;
  logic wt_valid = 1'b0;
  logic wt_credit;
  logic [63:0] corr_data = 'x;
  logic corr_valid = 1'b0;
  logic corr_ready;
  logic [63:0] halo_in_data = 'x;
  logic halo_in_valid = 1'b0;
  logic halo_in_ready;
  logic [63:0] halo_out_data;
  logic halo_out_valid;
  logic halo_out_ready = 1'b1;
  logic [63:0] feat_data = 'x;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] hid_data;
  logic hid_valid;
  logic hid_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  heron_gru dut (
    .clk(clk),
    .rst_n(rst_n),
    .wt_data(wt_data),
    .wt_valid(wt_valid),
    .wt_credit(wt_credit),
    .corr_data(corr_data),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .halo_in_data(halo_in_data),
    .halo_in_valid(halo_in_valid),
    .halo_in_ready(halo_in_ready),
    .halo_out_data(halo_out_data),
    .halo_out_valid(halo_out_valid),
    .halo_out_ready(halo_out_ready),
    .feat_data(feat_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .hid_data(hid_data),
    .hid_valid(hid_valid),
    .hid_ready(hid_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Settings
  int reset_cycles;
  int idle_cycles;
  string case_dir;
  bit case_run;

  // Case
  logic [31:0] counts [0:6];
  logic [31:0] frame_words [0:15];
  logic [39:0] patterns [0:PATTERNS-1];
  logic [63:0] feat_beats [0:MAX_BEATS-1];
  logic [63:0] corr_beats [0:MAX_BEATS-1];
  logic [63:0] halo_in_beats [0:MAX_BEATS-1];
  logic [63:0] hid_expected [0:MAX_BEATS-1];
  logic [63:0] halo_out_expected [0:MAX_BEATS-1];
  int weight_order [0:MAX_WEIGHTS-1];
  int weight_total;
  int feat_total, corr_total, halo_in_total, hid_total, halo_out_total;

  // Run state
  int cycle;
  int release_edge;
  int feat_sent, corr_sent, halo_in_sent, weight_sent;
  int hid_received, halo_out_received;
  int credits;
  int credits_seen;
  int last_activity;
  int hid_data_unknown_idle;
  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("cycle %0d: %s", cycle, message);
    $display("progress: feat %0d/%0d corr %0d/%0d halo_in %0d/%0d weights %0d/%0d hid %0d/%0d halo_out %0d/%0d",
             feat_sent, feat_total, corr_sent, corr_total, halo_in_sent, halo_in_total,
             weight_sent, weight_total, hid_received, hid_total, halo_out_received, halo_out_total);
    $display("FOURSTATE FAIL");
    $finish;
  endfunction

  function automatic bit unknown1(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Case loading

  function automatic int count_of(int index, string what);
    if (^counts[index] === 1'bx || counts[index] < 1 || counts[index] >= MAX_BEATS)
      fail($sformatf("%s/counts.hex: %0d %s beats do not fit this bench", case_dir, counts[index], what));
    return int'(counts[index]);
  endfunction

  task automatic load_case();
    counts[6] = 'x;
    $readmemh({case_dir, "/counts.hex"}, counts);
    if (^counts[6] === 1'bx || counts[6] < 1 || counts[6] > 16)
      fail({case_dir, "/counts.hex is missing or holds no frame count"});
    if (counts[5] != PATTERNS)
      fail($sformatf("%s: %0d weight patterns, expected %0d", case_dir, counts[5], PATTERNS));
    feat_total = count_of(0, "feat");
    corr_total = count_of(1, "corr");
    halo_in_total = count_of(2, "halo_in");
    hid_total = count_of(3, "hid");
    halo_out_total = count_of(4, "halo_out");

    frame_words[counts[6] - 1] = 'x;
    patterns[PATTERNS - 1] = 'x;
    feat_beats[feat_total - 1] = 'x;
    corr_beats[corr_total - 1] = 'x;
    halo_in_beats[halo_in_total - 1] = 'x;
    hid_expected[hid_total - 1] = 'x;
    halo_out_expected[halo_out_total - 1] = 'x;
    $readmemh({case_dir, "/frames.hex"}, frame_words, 0, counts[6] - 1);
    $readmemh({case_dir, "/weights.hex"}, patterns);
    $readmemh({case_dir, "/feat.hex"}, feat_beats, 0, feat_total - 1);
    $readmemh({case_dir, "/corr.hex"}, corr_beats, 0, corr_total - 1);
    $readmemh({case_dir, "/halo_in.hex"}, halo_in_beats, 0, halo_in_total - 1);
    $readmemh({case_dir, "/hid.hex"}, hid_expected, 0, hid_total - 1);
    $readmemh({case_dir, "/halo_out.hex"}, halo_out_expected, 0, halo_out_total - 1);
    if (^frame_words[counts[6] - 1] === 1'bx || ^patterns[PATTERNS - 1] === 1'bx
        || ^feat_beats[feat_total - 1] === 1'bx || ^corr_beats[corr_total - 1] === 1'bx
        || ^halo_in_beats[halo_in_total - 1] === 1'bx || ^hid_expected[hid_total - 1] === 1'bx
        || ^halo_out_expected[halo_out_total - 1] === 1'bx)
      fail({case_dir, ": a case file is missing or shorter than counts.hex gives"});

    // The pad weights of encoder block 10 are what makes an unknown pad word
    // show, so a case with a zero pad weight does not test it.
    for (int o = 0; o < 16; o++)
      for (int t = 1; t < 5; t++)
        if (patterns[11 * o + 10][8*t +: 8] == 8'h00)
          fail($sformatf("%s: pad weight %0d of output %0d is zero", case_dir, t, o));
  endtask

  // Weight stream in the order of the interface specification

  function automatic void push(int pattern);
    if (weight_total >= MAX_WEIGHTS)
      fail("the case has more weight beats than this bench holds");
    else
      weight_order[weight_total] = pattern;
    weight_total++;
  endfunction

  function automatic void push_encoder_row(int groups);
    for (int block = 0; block < 2; block++)
      for (int group = 0; group < groups; group++)
        for (int input_block = 0; input_block < 11; input_block++)
          for (int o = 0; o < 8; o++)
            push(11 * (8 * block + o) + input_block);
  endfunction

  function automatic void push_zr_row(int groups, int r_base, int z_base);
    for (int block = 0; block < 8; block++)
      for (int group = 0; group < groups; group++)
        for (int i = 0; i < 64; i++)
          for (int o = 0; o < 8; o++)
            if (block < 4)
              push(r_base + 64 * (8 * block + o) + i);
            else
              push(z_base + 64 * (8 * block + o - 32) + i);
  endfunction

  function automatic void push_q_row(int groups, int q_base);
    for (int block = 0; block < 4; block++)
      for (int group = 0; group < groups; group++)
        for (int i = 0; i < 64; i++)
          for (int o = 0; o < 8; o++)
            push(q_base + 64 * (8 * block + o) + i);
  endfunction

  function automatic void build_weight_order();
    weight_total = 0;
    for (int f = 0; f < int'(counts[6]); f++) begin
      int width = int'(frame_words[f][5:0]);
      int height = int'(frame_words[f][12:8]);
      int groups = (width + COLUMNS - 1) / COLUMNS;
      for (int k = 0; k < int'(frame_words[f][27:24]); k++) begin
        for (int y = 0; y < height; y++)
          push_encoder_row(groups);
        for (int y = 0; y < height; y++) begin
          push_zr_row(groups, HR, HZ);
          push_q_row(groups, HQ);
        end
        for (int y = 0; y < height; y++) begin
          push_zr_row(groups, VR, VZ);
          if (y >= 2)
            push_q_row(groups, VQ);
        end
        push_q_row(groups, VQ);
        push_q_row(groups, VQ);
      end
    end
  endfunction

  // Memories start unknown

  task automatic check_memories_unknown();
    for (int w = 0; w < 256; w++) begin
      if (dut.g_memory[0].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[1].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[2].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[3].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[4].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[5].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[6].u_memory.u_sram.memory.words[w] !== {256{1'bx}}
          || dut.g_memory[7].u_memory.u_sram.memory.words[w] !== {256{1'bx}})
        fail($sformatf("SRAM word %0d does not start unknown in the fakeram model", w));
    end
  endtask

  // Control outputs

  function automatic void check_control();
    bit in_reset_window;
    if (unknown1(wt_credit) || unknown1(corr_ready) || unknown1(halo_in_ready) || unknown1(halo_out_valid)
        || unknown1(feat_ready) || unknown1(hid_valid) || (^scan_out === 1'bx))
      fail($sformatf("unknown control output: wt_credit %b corr_ready %b halo_in_ready %b halo_out_valid %b feat_ready %b hid_valid %b scan_out %b",
                     wt_credit, corr_ready, halo_in_ready, halo_out_valid, feat_ready, hid_valid, scan_out));

    // Low while the logic is in reset and in the cycle after
    in_reset_window = cycle <= release_edge + 3;
    if (in_reset_window && (wt_credit || corr_ready || halo_in_ready || halo_out_valid || feat_ready || hid_valid))
      fail("a ready, valid or wt_credit output is high while the logic is in reset");
  endfunction

  // Clock

  initial forever #0.5 clk = ~clk;

  // Run

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 500;
    case_run = $value$plusargs("case_dir=%s", case_dir);

    #0;
    check_memories_unknown();
    if (case_run) begin
      load_case();
      build_weight_order();
      $display("case %s: %0d frames, %0d weight beats", case_dir, counts[6], weight_total);
    end
    release_edge = 1 + reset_cycles;
    rst_n = reset_cycles == 0;
    $display("every register and SRAM word unknown at the start, rst_n low in the first %0d cycles", reset_cycles);
  end

  // Cycle k sees the outputs of edge k and drives the inputs for edge k+1.
  // Edge 1 is the first to sample rst_n low, so the logic is in reset from
  // edge 4, and release_edge is the first to sample it high.
  always @(negedge clk) begin
    bit moved;
    cycle++;
    moved = 0;

    if (cycle >= 4)
      check_control();

    rst_n = cycle + 1 >= release_edge;

    if (!failed && cycle >= release_edge) begin

      // Output beats
      if (hid_valid && hid_ready) begin
        if (!case_run || hid_received >= hid_total)
          fail($sformatf("unexpected hid_ beat %h", hid_data));
        else if (hid_data !== hid_expected[hid_received])
          fail($sformatf("hid_ beat %0d: expected %h, got %h", hid_received, hid_expected[hid_received], hid_data));
        hid_received++;
        moved = 1;
      end else if (^hid_data === 1'bx) begin
        hid_data_unknown_idle++;
      end
      if (halo_out_valid && halo_out_ready) begin
        if (!case_run || halo_out_received >= halo_out_total)
          fail($sformatf("unexpected halo_out_ beat %h", halo_out_data));
        else if (halo_out_data !== halo_out_expected[halo_out_received])
          fail($sformatf("halo_out_ beat %0d: expected %h, got %h", halo_out_received,
                         halo_out_expected[halo_out_received], halo_out_data));
        halo_out_received++;
        moved = 1;
      end

      // Weight source: a credit counts from the cycle after it is seen
      if (case_run && credits > 0 && weight_sent < weight_total) begin
        wt_valid = 1'b1;
        wt_data = patterns[weight_order[weight_sent]];
        weight_sent++;
        credits--;
        moved = 1;
      end else begin
        wt_valid = 1'b0;
        wt_data = 'x;
      end
      if (wt_credit) begin
        credits++;
        credits_seen++;
        moved = 1;
        if (credits > CREDITS)
          fail($sformatf("the source holds %0d credits", credits));
      end

      // Sources offer every beat at once and unknown data when idle. A ready
      // seen now holds until the next edge, where the beat moves.
      feat_valid = case_run && feat_sent < feat_total;
      feat_data = feat_valid ? feat_beats[feat_sent] : 'x;
      if (feat_valid && feat_ready) begin
        feat_sent++;
        moved = 1;
      end
      corr_valid = case_run && corr_sent < corr_total;
      corr_data = corr_valid ? corr_beats[corr_sent] : 'x;
      if (corr_valid && corr_ready) begin
        corr_sent++;
        moved = 1;
      end
      halo_in_valid = case_run && halo_in_sent < halo_in_total;
      halo_in_data = halo_in_valid ? halo_in_beats[halo_in_sent] : 'x;
      if (halo_in_valid && halo_in_ready) begin
        halo_in_sent++;
        moved = 1;
      end

      if (moved)
        last_activity = cycle;

      // Verdicts
      if (!case_run && cycle == release_edge + idle_cycles) begin
        if (credits_seen != CREDITS || !feat_ready || corr_ready || halo_in_ready || halo_out_valid || hid_valid)
          fail($sformatf("idle after reset: %0d credits (expected 16), feat_ready %b corr_ready %b halo_in_ready %b halo_out_valid %b hid_valid %b",
                         credits_seen, feat_ready, corr_ready, halo_in_ready, halo_out_valid, hid_valid));
        if (!failed) begin
          $display("%0d idle cycles after reset with known control outputs, %0d credits granted", idle_cycles, credits_seen);
          $display("hid_data held unknown bits in %0d cycles without a beat", hid_data_unknown_idle);
          $display("FOURSTATE PASS");
          $finish;
        end
      end
      if (case_run && hid_received == hid_total && halo_out_received == halo_out_total
          && cycle >= last_activity + 200) begin
        if (feat_sent != feat_total || corr_sent != corr_total || halo_in_sent != halo_in_total
            || weight_sent != weight_total)
          fail("all outputs are out but input beats are left over");
        if (credits != CREDITS)
          fail($sformatf("the source holds %0d credits at the end, expected 16", credits));
        if (!failed) begin
          $display("%0d cycles, %0d hid_ and %0d halo_out_ beats checked, no unknown control output",
                   cycle, hid_total, halo_out_total);
          $display("hid_data held unknown bits in %0d cycles without a beat", hid_data_unknown_idle);
          $display("FOURSTATE PASS");
          $finish;
        end
      end
      if (cycle - last_activity > QUIET_LIMIT)
        fail($sformatf("watchdog: no beat and no credit for %0d cycles", QUIET_LIMIT));
      if (cycle > CYCLE_LIMIT)
        fail($sformatf("watchdog: no verdict after %0d cycles", CYCLE_LIMIT));
    end
  end

endmodule
