// Top-level self-checking testbench of heron_gru
`timescale 1ns/1ps

module heron_gru_tb;

  // Block and case limits
  localparam int COLUMNS = 8;
  localparam int CREDITS = 16;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_ITERATIONS = 256;
  localparam int MAX_BEATS = 1 << 18;
  localparam logic [63:0] SENTINEL = 64'hbad0_c0de_bad0_c0de;

  // Weight patterns: encoder, then hz, hr, hq, vz, vr, vq
  localparam int ENCODER_PATTERNS = 176;
  localparam int LAYER_PATTERNS = 2048;
  localparam int PATTERNS = ENCODER_PATTERNS + 6 * LAYER_PATTERNS;
  localparam int HZ = ENCODER_PATTERNS;
  localparam int HR = HZ + LAYER_PATTERNS;
  localparam int HQ = HR + LAYER_PATTERNS;
  localparam int VZ = HQ + LAYER_PATTERNS;
  localparam int VR = VZ + LAYER_PATTERNS;
  localparam int VQ = VR + LAYER_PATTERNS;

  // Packet sizes in beats
  localparam int WORD_BEATS = 4;
  localparam int HALO_PACKET_BEATS = 1 + WORD_BEATS;
  localparam int CORR_PACKET_BEATS = 1 + 51 * WORD_BEATS;

  // A phase may begin this many weight beats before the source has sent the
  // last beat of the phase before it, since the block can make its last read
  // of a memory while the final windows are still in the array.
  localparam int WEIGHT_SLACK = 64;

  // After a frame's last weight beat the array pops at most 16 queued beats,
  // one a cycle, and the last credit follows its pop within 3 cycles. We
  // allow 4 more for the edge capture and FIFO write.
  localparam int DRAIN_CYCLES = CREDITS + 3 + 4;

  // At partial load the FIFO runs empty, so a beat is popped as soon as it
  // arrives and its credit must follow within 3 cycles, plus the same 4 for
  // capture and FIFO write. Beats held up at a phase boundary are late, so we
  // ask this of 90 % of the window's beats.
  localparam int STARVED_CREDIT_CYCLES = 3 + 4;
  localparam int STARVED_PERCENT = 90;

  localparam int WORKLOAD_PARTIAL_CYCLES = 30000;
  localparam int WORKLOAD_IDLE_CYCLES = 10000;
  localparam int QUIET_LIMIT = 20000;
  localparam int END_CYCLES = 200;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [39:0] wt_data = '0;
  logic wt_valid = 1'b0;
  logic wt_credit;
  logic [63:0] corr_data = '0;
  logic corr_valid = 1'b0;
  logic corr_ready;
  logic [63:0] halo_in_data = '0;
  logic halo_in_valid = 1'b0;
  logic halo_in_ready;
  logic [63:0] halo_out_data;
  logic halo_out_valid;
  logic halo_out_ready = 1'b0;
  logic [63:0] feat_data = '0;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] hid_data;
  logic hid_valid;
  logic hid_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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

  // Case files
  logic [31:0] counts [0:6];
  logic [31:0] frame_words [0:MAX_FRAMES-1];
  logic [39:0] patterns [0:PATTERNS-1];
  logic [63:0] feat_beats [0:MAX_BEATS-1];
  logic [63:0] corr_beats [0:MAX_BEATS-1];
  logic [63:0] halo_in_beats [0:MAX_BEATS-1];
  logic [63:0] hid_expected [0:MAX_BEATS-1];
  logic [63:0] halo_out_expected [0:MAX_BEATS-1];

  // Case schedule, cumulative beat counts per frame, iteration and exchange.
  // Exchange 2g is the horizontal and 2g+1 the vertical exchange of iteration g.
  int frames;
  int iterations;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_border [MAX_FRAMES];
  int frame_iterations [MAX_FRAMES];
  int feat_start [MAX_FRAMES];
  int feat_end [MAX_FRAMES];
  int hid_frame_end [MAX_FRAMES];
  int weight_frame_end [MAX_FRAMES];
  int iteration_frame [MAX_ITERATIONS];
  int iteration_number [MAX_ITERATIONS];
  int corr_end [MAX_ITERATIONS];
  int hid_end [MAX_ITERATIONS];
  int weight_encoder_end [MAX_ITERATIONS];
  int weight_horizontal_end [MAX_ITERATIONS];
  int weight_vertical_end [MAX_ITERATIONS];
  int halo_in_end [2*MAX_ITERATIONS];
  int halo_out_end [2*MAX_ITERATIONS];
  int feat_total, corr_total, halo_in_total, hid_total, halo_out_total;
  int weight_order [$];

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  int seed;
  bit random_stalls;
  bit workload;
  bit reset_sequence;
  bit weight_hold_back;
  longint cycle_limit;

  typedef enum int {
    RESET_DONE,
    RESET_AT_CREDIT,
    RESET_AT_WEIGHT,
    RESET_AT_FEAT,
    RESET_AT_CORR,
    RESET_AT_HALO,
    RESET_AT_HID
  } reset_point_t;

  reset_point_t reset_points [$];
  int reset_weight_offsets [$];
  int resets_done;
  int resets_expected;

  // Failure report

  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("%0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("progress: feat %0d/%0d corr %0d/%0d halo_in %0d/%0d weights %0d/%0d hid %0d/%0d halo_out %0d/%0d credits %0d",
             feat_sent, feat_total, corr_sent, corr_total, halo_in_sent, halo_in_total,
             weight_sent, weight_order.size(), hid_received, hid_total,
             halo_out_received, halo_out_total, credits);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Case loading

  function automatic void load_beats(string name, ref logic [63:0] beats [0:MAX_BEATS-1], input int count);
    string path = {case_dir, "/", name, ".hex"};
    if (count < 1 || count >= MAX_BEATS) begin
      fail($sformatf("%s: %0d beats in counts.hex is out of range", path, count));
      return;
    end
    beats[count-1] = SENTINEL;
    beats[count] = SENTINEL;
    $readmemh(path, beats);
    if (beats[count-1] === SENTINEL || beats[count] !== SENTINEL)
      fail($sformatf("%s does not hold the %0d beats that counts.hex gives", path, count));
  endfunction

  function automatic void load_case();
    string path;

    path = {case_dir, "/counts.hex"};
    for (int i = 0; i < 7; i++)
      counts[i] = 32'hffff_ffff;
    $readmemh(path, counts);
    for (int i = 0; i < 7; i++)
      if (counts[i] === 32'hffff_ffff)
        fail($sformatf("%s has fewer than seven values", path));
    frames = int'(counts[6]);
    if (frames < 1 || frames > MAX_FRAMES)
      fail($sformatf("%s: %0d frames is out of range", path, frames));
    if (counts[5] != PATTERNS)
      fail($sformatf("%s: %0d weight patterns, expected %0d", path, counts[5], PATTERNS));
    if (failed)
      return;

    path = {case_dir, "/frames.hex"};
    frame_words[frames-1] = 32'hffff_ffff;
    $readmemh(path, frame_words);
    if (frame_words[frames-1] === 32'hffff_ffff)
      fail($sformatf("%s holds fewer than %0d frames", path, frames));

    path = {case_dir, "/weights.hex"};
    patterns[PATTERNS-1] = 40'hff_ffff_ffff;
    $readmemh(path, patterns);
    if (patterns[PATTERNS-1] === 40'hff_ffff_ffff)
      fail($sformatf("%s holds fewer than %0d patterns", path, PATTERNS));

    load_beats("feat", feat_beats, int'(counts[0]));
    load_beats("corr", corr_beats, int'(counts[1]));
    load_beats("halo_in", halo_in_beats, int'(counts[2]));
    load_beats("hid", hid_expected, int'(counts[3]));
    load_beats("halo_out", halo_out_expected, int'(counts[4]));
  endfunction

  // Weight stream of one row, in the order of the interface specification

  function automatic void push_encoder_row(int groups);
    for (int block = 0; block < 2; block++)
      for (int group = 0; group < groups; group++)
        for (int input_block = 0; input_block < 11; input_block++)
          for (int o = 0; o < 8; o++)
            weight_order.push_back(11 * (8 * block + o) + input_block);
  endfunction

  function automatic void push_zr_row(int groups, int r_base, int z_base);
    for (int block = 0; block < 8; block++)
      for (int group = 0; group < groups; group++)
        for (int i = 0; i < 64; i++)
          for (int o = 0; o < 8; o++) begin
            int channel = 8 * block + o;
            if (channel < 32)
              weight_order.push_back(r_base + 64 * channel + i);
            else
              weight_order.push_back(z_base + 64 * (channel - 32) + i);
          end
  endfunction

  function automatic void push_q_row(int groups, int q_base);
    for (int block = 0; block < 4; block++)
      for (int group = 0; group < groups; group++)
        for (int i = 0; i < 64; i++)
          for (int o = 0; o < 8; o++)
            weight_order.push_back(q_base + 64 * (8 * block + o) + i);
  endfunction

  // Schedule

  function automatic int side_open(int frame, int side);
    return ((frame_border[frame] >> side) & 1) == 0 ? 1 : 0;
  endfunction

  function automatic void build_schedule();
    int feat_count = 0;
    int corr_count = 0;
    int hid_count = 0;
    int halo_count = 0;
    int g = 0;

    for (int f = 0; f < frames; f++) begin
      logic [31:0] word = frame_words[f];
      int width = int'(word[5:0]);
      int height = int'(word[12:8]);
      int groups = (width + COLUMNS - 1) / COLUMNS;
      int bands = (height + 15) / 16;
      int horizontal_beats;
      int vertical_beats;
      logic [63:0] header;

      frame_width[f] = width;
      frame_height[f] = height;
      frame_border[f] = int'(word[19:16]);
      frame_iterations[f] = int'(word[27:24]);
      if (width < 2 || width > 32 || height < 2 || height > 24 || frame_iterations[f] < 1)
        fail($sformatf("frame %0d: unsupported geometry %0d x %0d, %0d iterations", f, width, height, frame_iterations[f]));
      if (g + frame_iterations[f] > MAX_ITERATIONS)
        fail("the case has too many iterations for the bench");
      if (failed)
        return;

      horizontal_beats = (side_open(f, 0) + side_open(f, 1)) * 64 * bands * HALO_PACKET_BEATS;
      vertical_beats = (side_open(f, 2) + side_open(f, 3)) * 128 * HALO_PACKET_BEATS;

      feat_start[f] = feat_count;
      feat_count += 3 + (1 + 32 * height * WORD_BEATS) + (1 + 16 * height * WORD_BEATS);
      feat_end[f] = feat_count;
      if (feat_count <= int'(counts[0])) begin
        header = feat_beats[feat_start[f]];
        if (header[63:56] != 8'h10 || header[5:0] != word[5:0] || header[12:8] != word[12:8]
            || header[19:16] != word[19:16] || header[27:24] != word[27:24])
          fail($sformatf("frame %0d: configuration header %h disagrees with frames.hex %h", f, header, word));
      end

      for (int k = 0; k < frame_iterations[f]; k++) begin
        iteration_frame[g] = f;
        iteration_number[g] = k;

        corr_count += height * CORR_PACKET_BEATS;
        corr_end[g] = corr_count;
        hid_count += 1 + 32 * height * WORD_BEATS;
        hid_end[g] = hid_count;
        halo_count += horizontal_beats;
        halo_in_end[2*g] = halo_count;
        halo_count += vertical_beats;
        halo_in_end[2*g+1] = halo_count;

        for (int y = 0; y < height; y++)
          push_encoder_row(groups);
        weight_encoder_end[g] = weight_order.size();

        for (int y = 0; y < height; y++) begin
          push_zr_row(groups, HR, HZ);
          push_q_row(groups, HQ);
        end
        weight_horizontal_end[g] = weight_order.size();

        // ZR runs two rows ahead of Q in the vertical pass
        for (int y = 0; y < height; y++) begin
          push_zr_row(groups, VR, VZ);
          if (y >= 2)
            push_q_row(groups, VQ);
        end
        for (int y = (height < 2 ? 0 : height - 2); y < height; y++)
          push_q_row(groups, VQ);
        weight_vertical_end[g] = weight_order.size();
        g++;
      end
      hid_frame_end[f] = hid_count;
      weight_frame_end[f] = weight_order.size();
    end
    iterations = g;
    for (int e = 0; e < 2 * iterations; e++)
      halo_out_end[e] = halo_in_end[e];

    feat_total = feat_count;
    corr_total = corr_count;
    halo_in_total = halo_count;
    hid_total = hid_count;
    halo_out_total = halo_count;
    if (feat_total != int'(counts[0]) || corr_total != int'(counts[1]) || halo_in_total != int'(counts[2])
        || hid_total != int'(counts[3]) || halo_out_total != int'(counts[4]))
      fail($sformatf("counts.hex (%0d %0d %0d %0d %0d) disagrees with the frames (%0d %0d %0d %0d %0d)",
                     counts[0], counts[1], counts[2], counts[3], counts[4],
                     feat_total, corr_total, halo_in_total, hid_total, halo_out_total));
  endfunction

  // Run settings

  function automatic void add_reset_point(reset_point_t point, int offset);
    reset_points.push_back(point);
    reset_weight_offsets.push_back(offset);
  endfunction

  function automatic void configure();
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("+period_ns is missing");
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");
    if (!$value$plusargs("test=%s", test_name))
      fail("+test is missing");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "workload":   case_dir = "tests/cases/workload";
      "config":     case_dir = "tests/cases/config";
      "borders":    case_dir = "tests/cases/borders";
      "stalls":     case_dir = "tests/cases/stalls";
      "reset":      case_dir = "tests/cases/reset";
      "ties":       case_dir = "tests/cases/ties";
      "halo_order": case_dir = "tests/cases/halo_order";
      "long":       case_dir = "tests/cases/long_8x24";
      "full":       case_dir = "tests/cases/full_tile";
      default:      fail({"unknown test ", test_name});
    endcase
    void'($value$plusargs("case_dir=%s", case_dir));

    random_stalls = test_name == "stalls";
    workload = test_name == "workload";
    reset_sequence = test_name == "reset";

    // The source runs on into the next frame's weights only where back-to-back
    // frames are the point. Elsewhere it waits for the frame's last hid_ beat,
    // so that every credit can be counted back at the end of each frame.
    weight_hold_back = !(test_name == "config" || test_name == "stalls");

    if (reset_sequence) begin
      add_reset_point(RESET_AT_CREDIT, 0);
      for (int d = 0; d < 5; d++)
        add_reset_point(RESET_AT_WEIGHT, d);
      add_reset_point(RESET_AT_FEAT, 0);
      add_reset_point(RESET_AT_CORR, 0);
      add_reset_point(RESET_AT_HALO, 0);
      add_reset_point(RESET_AT_HID, 0);
    end
    resets_expected = 1 + reset_points.size();
  endfunction

  function automatic void check_workload_case();
    if (iterations < 2 || iteration_frame[1] != 0)
      fail("the workload case needs two iterations in its first frame");
    if (halo_in_end[3] == halo_in_end[2])
      fail("the workload case has no vertical halo exchange in iteration 1");
  endfunction

  // Run state

  longint cycle;
  real edge_ns;
  logic [7:0] reset_history;
  int reset_left;
  longint reset_end_cycle;
  bit finishing;
  longint finish_cycle;
  longint last_activity;

  int feat_sent, corr_sent, halo_in_sent, weight_sent;
  int hid_received, halo_out_received;
  int feat_frame, corr_iteration, halo_in_exchange, halo_out_exchange, hid_iteration, weight_frame;
  bit feat_holding, corr_holding, halo_in_holding;

  int credits;
  int grant_count;
  bit credit_before;
  bit feat_ready_seen;
  longint last_weight_cycle;
  longint first_weight_cycle;
  longint drain_cycle;
  longint weight_send_cycles [$];
  bit weight_send_partial [$];
  int credits_seen;
  int partial_beats;
  int partial_prompt;

  bit hid_waiting, halo_out_waiting;
  logic [63:0] hid_held, halo_out_held;

  // Random back-pressure: each port draws a new gap rate every 256 cycles
  int feat_gap, corr_gap, halo_in_gap, weight_gap, hid_drop, halo_out_drop;

  // Workload phases
  longint corr_first_cycle [2];
  real full_start_ns, full_end_ns, partial_start_ns, partial_end_ns, idle_start_ns, idle_end_ns;
  bit partial_active;
  longint partial_end_cycle;
  int idle_state;
  longint idle_end_cycle;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int gap_rate();
    case ($urandom % 4)
      0: return 0;
      1: return 20;
      2: return 50;
      default: return 90;
    endcase
  endfunction

  function automatic void restart_sources();
    feat_sent = 0;
    corr_sent = 0;
    halo_in_sent = 0;
    weight_sent = 0;
    hid_received = 0;
    halo_out_received = 0;
    feat_frame = 0;
    corr_iteration = 0;
    halo_in_exchange = 0;
    halo_out_exchange = 0;
    hid_iteration = 0;
    weight_frame = 0;
    feat_holding = 0;
    corr_holding = 0;
    halo_in_holding = 0;
    credits = 0;
    grant_count = 0;
    credit_before = 0;
    feat_ready_seen = 0;
    last_weight_cycle = -100;
    first_weight_cycle = -1;
    drain_cycle = -1;
    weight_send_cycles.delete();
    weight_send_partial.delete();
    credits_seen = 0;
    partial_beats = 0;
    partial_prompt = 0;
    hid_waiting = 0;
    halo_out_waiting = 0;
    partial_active = 0;
    idle_state = 0;
    corr_first_cycle[0] = -1;
    corr_first_cycle[1] = -1;
  endfunction

  function automatic void assert_reset();
    rst_n = 1'b0;
    reset_left = RESET_CYCLES;
    restart_sources();
  endfunction

  // Beat positions for messages

  function automatic string hid_place(int index);
    int g = 0;
    int offset;
    int height;
    while (g < iterations - 1 && index >= hid_end[g])
      g++;
    offset = index - (g == 0 ? 0 : hid_end[g-1]);
    height = frame_height[iteration_frame[g]];
    if (offset == 0)
      return $sformatf("frame %0d, iteration %0d, header", iteration_frame[g], iteration_number[g]);
    offset--;
    return $sformatf("frame %0d, iteration %0d, channel %0d, row %0d, beat %0d", iteration_frame[g],
                     iteration_number[g], offset / WORD_BEATS / height, offset / WORD_BEATS % height,
                     offset % WORD_BEATS);
  endfunction

  function automatic string halo_place(int index);
    int e = 0;
    int offset;
    while (e < 2 * iterations - 1 && index >= halo_out_end[e])
      e++;
    offset = index - (e == 0 ? 0 : halo_out_end[e-1]);
    return $sformatf("frame %0d, iteration %0d, %s exchange, packet %0d, beat %0d", iteration_frame[e/2],
                     iteration_number[e/2], e % 2 == 0 ? "horizontal" : "vertical",
                     offset / HALO_PACKET_BEATS, offset % HALO_PACKET_BEATS);
  endfunction

  // Phase rules seen at the ports

  function automatic bit exchange_open(int e);
    int g = e / 2;
    if (e % 2 == 0)
      return feat_sent >= feat_end[iteration_frame[g]] && corr_sent >= corr_end[g]
             && weight_sent >= weight_encoder_end[g]
             && (iteration_number[g] == 0 || hid_received >= hid_end[g-1]);
    return halo_in_sent >= halo_in_end[e-1] && halo_out_received >= halo_out_end[e-1]
           && weight_sent + WEIGHT_SLACK >= weight_horizontal_end[g];
  endfunction

  function automatic bit encoder_open(int g);
    if (feat_sent < feat_end[iteration_frame[g]])
      return 0;
    if (iteration_number[g] == 0)
      return 1;
    return halo_in_sent >= halo_in_end[2*g-1] && halo_out_received >= halo_out_end[2*g-1]
           && weight_sent + WEIGHT_SLACK >= weight_vertical_end[g-1];
  endfunction

  function automatic bit iteration_done(int g);
    return halo_in_sent >= halo_in_end[2*g+1] && halo_out_received >= halo_out_end[2*g+1]
           && weight_sent >= weight_vertical_end[g];
  endfunction

  function automatic void check_rules();
    if (feat_ready && feat_frame > 0 && hid_received < hid_frame_end[feat_frame-1])
      fail($sformatf("feat_ready is high while frame %0d runs (hid_ beat %0d of %0d)",
                     feat_frame - 1, hid_received, hid_frame_end[feat_frame-1]));

    if (corr_ready) begin
      if (corr_iteration == iterations)
        fail("corr_ready is high after the last row of the case");
      if (!encoder_open(corr_iteration))
        fail($sformatf("corr_ready is high before the encoder of frame %0d, iteration %0d can start",
                       iteration_frame[corr_iteration], iteration_number[corr_iteration]));
    end

    if (halo_in_ready) begin
      if (halo_in_exchange == 2 * iterations)
        fail("halo_in_ready is high after the last halo exchange of the case");
      if (!exchange_open(halo_in_exchange))
        fail($sformatf("halo_in_ready is high before the exchange of halo_in beat %0d (%s) can start",
                       halo_in_sent, halo_place(halo_in_sent)));
    end

    if (halo_out_valid) begin
      if (halo_out_exchange == 2 * iterations)
        fail($sformatf("halo_out_ beat %0d is one more than expected: %h", halo_out_received, halo_out_data));
      if (!exchange_open(halo_out_exchange))
        fail($sformatf("halo_out_valid is high before the exchange of halo_out beat %0d (%s) can start",
                       halo_out_received, halo_place(halo_out_received)));
    end

    if (hid_valid) begin
      if (hid_iteration == iterations)
        fail($sformatf("hid_ beat %0d is one more than expected: %h", hid_received, hid_data));
      if (!iteration_done(hid_iteration))
        fail($sformatf("hid_valid is high before frame %0d, iteration %0d has ended",
                       iteration_frame[hid_iteration], iteration_number[hid_iteration]));
    end
  endfunction

  function automatic void advance_pointers();
    while (feat_frame < frames && feat_sent >= feat_end[feat_frame])
      feat_frame++;
    while (corr_iteration < iterations && corr_sent >= corr_end[corr_iteration])
      corr_iteration++;
    while (halo_in_exchange < 2 * iterations && halo_in_sent >= halo_in_end[halo_in_exchange])
      halo_in_exchange++;
    while (halo_out_exchange < 2 * iterations && halo_out_received >= halo_out_end[halo_out_exchange])
      halo_out_exchange++;
    while (hid_iteration < iterations && hid_received >= hid_end[hid_iteration])
      hid_iteration++;
  endfunction

  // Reset points of the reset test

  function automatic bit reset_point_reached();
    if (reset_points.size() == 0 || !rst_n)
      return 0;
    case (reset_points[0])
      RESET_AT_CREDIT: return grant_count >= 8;
      RESET_AT_WEIGHT: return first_weight_cycle >= 0 && cycle == first_weight_cycle + 1 + reset_weight_offsets[0];
      RESET_AT_FEAT:   return feat_sent >= feat_end[0] / 2;
      RESET_AT_CORR:   return corr_sent >= 103;
      RESET_AT_HALO:   return halo_in_sent + halo_out_received >= 12;
      RESET_AT_HID:    return hid_received >= 40;
      default:         return 0;
    endcase
  endfunction

  // Clock and setup

  initial begin
    configure();
    if (!failed)
      load_case();
    if (!failed)
      build_schedule();
    if (!failed && workload)
      check_workload_case();
    if (failed)
      $finish;
    cycle_limit = 3 * (longint'(weight_order.size()) + 4 * (feat_total + corr_total + halo_in_total
                  + hid_total + halo_out_total) + 20000 * iterations) + 200000;
    if (reset_sequence)
      cycle_limit *= 2;
    $display("test %s: case %s, %0d frames, %0d iterations, %0d weight beats, period %.3f ns",
             test_name, case_dir, frames, iterations, weight_order.size(), period_ns);

    cycle = 0;
    reset_history = '1;
    resets_done = 0;
    finishing = 0;
    last_activity = 0;
    feat_gap = 0;
    corr_gap = 0;
    halo_in_gap = 0;
    weight_gap = 0;
    hid_drop = 0;
    halo_out_drop = 0;
    assert_reset();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every cycle: outputs are sampled and inputs driven at the falling edge,
  // half a cycle away from the block's own edge.
  always @(negedge clk) begin
    bit in_reset;
    bit moved;

    cycle++;
    edge_ns = $realtime - period_ns / 2.0;
    reset_history = {reset_history[6:0], rst_n};

    // Reset length and release
    if (!rst_n) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_end_cycle = cycle + 1;
        resets_done++;
      end
    end

    // The logic is in reset from the third edge after rst_n is sampled low
    // to the third edge after it is sampled high, and outputs stay low for
    // one cycle more.
    in_reset = !reset_history[3] || !reset_history[4];
    if (in_reset && (wt_credit || corr_ready || halo_in_ready || halo_out_valid || feat_ready || hid_valid))
      fail($sformatf("outputs must be low in reset: wt_credit %b corr_ready %b halo_in_ready %b halo_out_valid %b feat_ready %b hid_valid %b",
                     wt_credit, corr_ready, halo_in_ready, halo_out_valid, feat_ready, hid_valid));
    // Sources and sinks start in the first cycle with rst_n high
    if (failed) begin
    end else if (rst_n) begin
      moved = 0;

      // Output beats held until they move
      if (hid_waiting && !(hid_valid && hid_data == hid_held))
        fail($sformatf("hid_ beat %0d was withdrawn or changed before it moved (held %h, now valid %b data %h)",
                       hid_received, hid_held, hid_valid, hid_data));
      if (halo_out_waiting && !(halo_out_valid && halo_out_data == halo_out_held))
        fail($sformatf("halo_out_ beat %0d was withdrawn or changed before it moved (held %h, now valid %b data %h)",
                       halo_out_received, halo_out_held, halo_out_valid, halo_out_data));

      check_rules();

      // Credit grant after reset: 16 cycles in a row, starting within two
      // cycles of the end of reset
      if (grant_count < CREDITS) begin
        if (wt_credit) begin
          if (grant_count > 0 && !credit_before)
            fail($sformatf("the credit grant after reset stopped after %0d credits", grant_count));
          grant_count++;
        end else if (grant_count > 0 || cycle >= reset_end_cycle + 5) begin
          fail($sformatf("wt_credit gave %0d credits by cycle %0d after reset, expected 16 in a row from cycle 4 or 5",
                         grant_count, cycle - reset_end_cycle));
        end
      end
      if (feat_ready)
        feat_ready_seen = 1;
      if (!feat_ready_seen && cycle >= reset_end_cycle + 5)
        fail("feat_ready is not high within two cycles of the end of reset");

      // Weight source: a credit counts from the cycle after it is seen
      begin
        bit allowed;
        allowed = credits > 0 && weight_sent < weight_order.size();
        if (allowed && weight_hold_back && weight_frame > 0 && hid_received < hid_frame_end[weight_frame-1])
          allowed = 0;
        if (allowed && partial_active && cycle - last_weight_cycle < 3)
          allowed = 0;
        if (allowed && random_stalls && chance(weight_gap))
          allowed = 0;
        if (allowed) begin
          wt_valid = 1'b1;
          wt_data = patterns[weight_order[weight_sent]];
          weight_send_cycles.push_back(cycle);
          weight_send_partial.push_back(partial_active);
          credits--;
          weight_sent++;
          last_weight_cycle = cycle;
          if (first_weight_cycle < 0)
            first_weight_cycle = cycle;
          while (weight_frame < frames && weight_sent >= weight_frame_end[weight_frame])
            weight_frame++;
          if (weight_sent == weight_order.size()
              || (weight_hold_back && weight_sent == weight_frame_end[weight_frame-1]))
            drain_cycle = cycle + DRAIN_CYCLES;
          moved = 1;
        end else begin
          wt_valid = 1'b0;
          if (random_stalls)
            wt_data = {$urandom, $urandom};
        end
      end
      // Credits after the grant answer the beats in the order sent
      if (wt_credit) begin
        credits_seen++;
        if (credits_seen > CREDITS) begin
          longint sent_cycle;
          bit sent_partial;
          if (weight_send_cycles.size() == 0)
            fail("wt_credit returned a credit for a beat that was never sent");
          sent_cycle = weight_send_cycles.pop_front();
          sent_partial = weight_send_partial.pop_front();
          if (sent_partial) begin
            partial_beats++;
            if (cycle - sent_cycle <= STARVED_CREDIT_CYCLES)
              partial_prompt++;
          end
        end
        credits++;
        moved = 1;
        if (credits > CREDITS)
          fail($sformatf("the source holds %0d credits, more than the FIFO depth", credits));
      end
      credit_before = wt_credit;
      if (cycle == drain_cycle && credits != CREDITS)
        fail($sformatf("the source holds %0d credits %0d cycles after the last weight beat of frame %0d, expected 16",
                       credits, DRAIN_CYCLES, weight_frame - 1));

      // Output sinks
      hid_ready = !(random_stalls && chance(hid_drop));
      hid_waiting = hid_valid && !hid_ready;
      hid_held = hid_data;
      if (hid_valid && hid_ready) begin
        if (hid_data !== hid_expected[hid_received])
          fail($sformatf("hid_ mismatch at beat %0d (%s): expected %h, got %h", hid_received,
                         hid_place(hid_received), hid_expected[hid_received], hid_data));
        hid_received++;
        moved = 1;
        if (weight_hold_back && weight_frame > 0 && hid_received == hid_frame_end[weight_frame-1]
            && credits != CREDITS)
          fail($sformatf("the source holds %0d credits after the last hid_ beat of frame %0d, expected 16",
                         credits, weight_frame - 1));
      end

      halo_out_ready = !(random_stalls && chance(halo_out_drop));
      halo_out_waiting = halo_out_valid && !halo_out_ready;
      halo_out_held = halo_out_data;
      if (halo_out_valid && halo_out_ready) begin
        if (halo_out_data !== halo_out_expected[halo_out_received])
          fail($sformatf("halo_out_ mismatch at beat %0d (%s): expected %h, got %h", halo_out_received,
                         halo_place(halo_out_received), halo_out_expected[halo_out_received], halo_out_data));
        halo_out_received++;
        moved = 1;
      end

      // Input sources offer every beat as early as they can
      if (!feat_holding && feat_sent < feat_total && !(random_stalls && chance(feat_gap)))
        feat_holding = 1;
      feat_valid = feat_holding;
      if (feat_holding)
        feat_data = feat_beats[feat_sent];
      else if (random_stalls)
        feat_data = {$urandom, $urandom};
      if (feat_holding && feat_ready) begin
        feat_sent++;
        feat_holding = 0;
        moved = 1;
      end

      if (!corr_holding && corr_sent < corr_total && !(random_stalls && chance(corr_gap)))
        corr_holding = 1;
      corr_valid = corr_holding;
      if (corr_holding)
        corr_data = corr_beats[corr_sent];
      else if (random_stalls)
        corr_data = {$urandom, $urandom};
      if (corr_holding && corr_ready) begin
        if (corr_iteration < 2 && corr_first_cycle[corr_iteration] < 0) begin
          corr_first_cycle[corr_iteration] = cycle + 1;
          if (workload && corr_iteration == 0)
            full_start_ns = edge_ns + period_ns;
          if (workload && corr_iteration == 1) begin
            full_end_ns = edge_ns + period_ns;
            partial_start_ns = full_end_ns;
            partial_active = 1;
            partial_end_cycle = cycle + 1 + WORKLOAD_PARTIAL_CYCLES;
          end
        end
        corr_sent++;
        corr_holding = 0;
        moved = 1;
      end

      if (!halo_in_holding && halo_in_sent < halo_in_total && !(random_stalls && chance(halo_in_gap))
          && !(workload && idle_state < 3 && halo_in_sent == halo_in_end[2]))
        halo_in_holding = 1;
      halo_in_valid = halo_in_holding;
      if (halo_in_holding)
        halo_in_data = halo_in_beats[halo_in_sent];
      else if (random_stalls)
        halo_in_data = {$urandom, $urandom};
      if (halo_in_holding && halo_in_ready) begin
        halo_in_sent++;
        halo_in_holding = 0;
        moved = 1;
      end

      advance_pointers();

      // Workload phases
      if (workload) begin
        if (partial_active && cycle + 1 >= partial_end_cycle) begin
          partial_active = 0;
          partial_end_ns = edge_ns + period_ns;
        end
        // The block starts the vertical exchange of iteration 1 while the
        // neighbours hold their halos back
        if (idle_state == 1 && (halo_out_received > halo_out_end[2] || halo_in_ready)) begin
          idle_state = 2;
          idle_start_ns = edge_ns;
          idle_end_cycle = cycle + WORKLOAD_IDLE_CYCLES;
        end
        if (idle_state == 0 && halo_in_sent == halo_in_end[2])
          idle_state = 1;
        if (idle_state == 2 && cycle >= idle_end_cycle) begin
          idle_state = 3;
          idle_end_ns = edge_ns + period_ns;
        end
      end

      if (random_stalls && cycle % 256 == 0) begin
        feat_gap = gap_rate();
        corr_gap = gap_rate();
        halo_in_gap = gap_rate();
        weight_gap = gap_rate();
        hid_drop = gap_rate();
        halo_out_drop = gap_rate();
      end

      if (moved)
        last_activity = cycle;

      // Reset points that the reset test has not yet passed
      if (reset_sequence && reset_points.size() > 0) begin
        if (hid_received >= hid_frame_end[0])
          fail($sformatf("reset point %s was not reached in the first frame", reset_points[0].name()));
        if (reset_point_reached()) begin
          $display("%0.1f ns: reset at %s", $realtime, reset_points[0].name());
          void'(reset_points.pop_front());
          void'(reset_weight_offsets.pop_front());
          assert_reset();
          wt_valid = 1'b0;
          feat_valid = 1'b0;
          corr_valid = 1'b0;
          halo_in_valid = 1'b0;
          hid_ready = 1'b0;
          halo_out_ready = 1'b0;
        end
      end

      // End of the case: everything out, then a quiet tail
      if (!finishing && rst_n && hid_received == hid_total && halo_out_received == halo_out_total) begin
        finishing = 1;
        finish_cycle = cycle + END_CYCLES;
      end
      if (finishing && cycle >= finish_cycle && !failed) begin
        if (feat_sent != feat_total || corr_sent != corr_total || halo_in_sent != halo_in_total
            || weight_sent != weight_order.size())
          fail("the expected outputs are complete but input beats are left over");
        if (credits != CREDITS)
          fail($sformatf("the source holds %0d credits at the end, expected 16", credits));
        if (resets_done != resets_expected)
          fail($sformatf("%0d resets, expected %0d", resets_done, resets_expected));
        if (workload) begin
          longint pixels;
          longint span;
          pixels = longint'(frame_width[0]) * frame_height[0];
          span = corr_first_cycle[1] - corr_first_cycle[0];
          if (idle_state != 3)
            fail("the idle phase did not complete");
          $display("partial load: %0d of %0d credits within %0d cycles of their beat",
                   partial_prompt, partial_beats, STARVED_CREDIT_CYCLES);
          if (partial_beats == 0 || partial_prompt * 100 < partial_beats * STARVED_PERCENT)
            fail($sformatf("only %0d of %0d credits at partial load came within %0d cycles of their beat",
                           partial_prompt, partial_beats, STARVED_CREDIT_CYCLES));
          $display("FIGURE cycles_per_pixel %0d", (span + pixels / 2) / pixels);
          $display("FIGURE full_start_ns %0d", longint'(full_start_ns + 0.5));
          $display("FIGURE full_end_ns %0d", longint'(full_end_ns + 0.5));
          $display("FIGURE partial_start_ns %0d", longint'(partial_start_ns + 0.5));
          $display("FIGURE partial_end_ns %0d", longint'(partial_end_ns + 0.5));
          $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns + 0.5));
          $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns + 0.5));
        end
        if (!failed) begin
          $display("%0d cycles, %0d hid_ and %0d halo_out_ beats checked", cycle, hid_total, halo_out_total);
          $display("BENCH PASS");
          $finish;
        end
      end
    end else begin
      // Group reset: sources and sinks are idle while rst_n is low
      wt_valid = 1'b0;
      feat_valid = 1'b0;
      corr_valid = 1'b0;
      halo_in_valid = 1'b0;
      hid_ready = 1'b0;
      halo_out_ready = 1'b0;
      last_activity = cycle;
    end

    // Watchdogs
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
    if (cycle - last_activity > QUIET_LIMIT)
      fail($sformatf("watchdog: no beat and no credit for %0d cycles", QUIET_LIMIT));
  end

endmodule
