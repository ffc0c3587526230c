// ============================================================================
// pelmo_pair_tb.sv  Self-checking testbench of two chained copies
// ============================================================================

module pelmo_pair_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  MAX_CYCLES       = 4096;
  localparam int  LATENCY_CYCLES   = 92;
  localparam int  RING_CYCLES      = 2;
  localparam int  FULL_RATE_CYCLES = 2000;
  localparam int  RESET_LEAD       = 4;
  localparam int  DETAIL_LIMIT     = 12;
  localparam int  COPIES           = 2;
  localparam int  FIELD_COUNT      = 12;
  localparam real DEFAULT_PERIOD   = 0.8888;

  // Block-format word, twice per line: copy 0 in 95:0, copy 1 in 191:96
  localparam int WORD          = 96;
  localparam int STIM_RST_N    = 0;
  localparam int STIM_VALID    = 1;
  localparam int STIM_SOF      = 2;
  localparam int STIM_CFG      = 3;
  localparam int STIM_DATA     = 22;
  localparam int STIM_ACCEPTED = 86;
  localparam int EXP_E_VALID   = 0;
  localparam int EXP_S_CFG     = 74;

  // Compared fields, in print order
  localparam int F_E0_VALID    = 0;
  localparam int F_E1_VALID    = 4;
  localparam int F_S_CFG_VALID = 8;

  int    field_lsb   [FIELD_COUNT] = '{0, 1, 2, 10,
                                       96, 97, 98, 106,
                                       170, 171, 172, 173};
  int    field_width [FIELD_COUNT] = '{1, 1, 8, 64, 1, 1, 8, 64, 1, 1, 1, 16};
  string field_name  [FIELD_COUNT] = '{"e0_valid", "e0_sof", "e0_fmt", "e0_data",
                                       "e1_valid", "e1_sof", "e1_fmt", "e1_data",
                                       "s_cfg_valid", "s_cfg_sop", "s_cfg_eop", "s_cfg_data"};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        w_scan_en;
  logic        w0_valid;
  logic        w0_sof;
  logic [63:0] w0_data;
  logic        e0_valid;
  logic        e0_sof;
  logic [63:0] e0_data;
  logic [7:0]  e0_fmt;
  logic        w1_valid;
  logic        w1_sof;
  logic [63:0] w1_data;
  logic        e1_valid;
  logic        e1_sof;
  logic [63:0] e1_data;
  logic [7:0]  e1_fmt;
  logic        n_cfg_valid;
  logic        n_cfg_sop;
  logic        n_cfg_eop;
  logic [15:0] n_cfg_data;
  logic [7:0]  n_scan_in;
  logic        s_cfg_valid;
  logic        s_cfg_sop;
  logic        s_cfg_eop;
  logic [15:0] s_cfg_data;
  logic [7:0]  s_scan_out;

  pelmo_pair dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_scan_en   (w_scan_en),
    .w0_valid    (w0_valid),
    .w0_sof      (w0_sof),
    .w0_data     (w0_data),
    .e0_valid    (e0_valid),
    .e0_sof      (e0_sof),
    .e0_data     (e0_data),
    .e0_fmt      (e0_fmt),
    .w1_valid    (w1_valid),
    .w1_sof      (w1_sof),
    .w1_data     (w1_data),
    .e1_valid    (e1_valid),
    .e1_sof      (e1_sof),
    .e1_data     (e1_data),
    .e1_fmt      (e1_fmt),
    .n_cfg_valid (n_cfg_valid),
    .n_cfg_sop   (n_cfg_sop),
    .n_cfg_eop   (n_cfg_eop),
    .n_cfg_data  (n_cfg_data),
    .n_scan_in   (n_scan_in),
    .s_cfg_valid (s_cfg_valid),
    .s_cfg_sop   (s_cfg_sop),
    .s_cfg_eop   (s_cfg_eop),
    .s_cfg_data  (s_cfg_data),
    .s_scan_out  (s_scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  logic [2*WORD-1:0] stimulus    [0:MAX_CYCLES-1];
  logic [2*WORD-1:0] expected    [0:MAX_CYCLES-1];
  logic [31:0]       length_word [0:0];

  string test_name;
  string cases_dir;
  string case_dir;
  real   period_ns;

  // Everything starts at its declaration, because the gate runs fill
  // undeclared state at random.
  int    field_errors [FIELD_COUNT] = '{default: 0};
  int    field_first  [FIELD_COUNT] = '{default: -1};
  int    detail_count   = 0;
  int    rule_errors    = 0;
  int    vector_errors  = 0;
  int    latency_errors = 0;
  int    setup_errors   = 0;

  int    in_flight_0 [$];
  int    in_flight_1 [$];
  int    ring_in_flight [$];
  bit    ring_synced = 1'b0;
  int    latency_first   [COPIES] = '{default: -1};
  int    latency_blocks  [COPIES] = '{default: 0};
  int    latency_spread  [COPIES] = '{default: 0};
  int    ring_first      = -1;
  int    ring_words      = 0;
  int    dropped         = 0;

  int    window_start    [COPIES] = '{default: 0};
  int    window_end      [COPIES] = '{default: -1};
  int    window_valid    [COPIES] = '{default: 0};
  int    pair_start      = 0;
  int    pair_end        = -1;

  logic  checking        = 1'b0;
  int    watchdog_count  = 0;
  int    watchdog_limit  = MAX_CYCLES + 1000;

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  initial begin : clock_source
    real period;

    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = DEFAULT_PERIOD;
    forever begin
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) begin : watchdog
    watchdog_count = watchdog_count + 1;
    if (watchdog_count > watchdog_limit) begin
      $display("ERROR watchdog: %0d cycles without the end of the case", watchdog_count);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Tasks and functions
  // ==========================================================================
  function automatic logic [63:0] field_of(input logic [2*WORD-1:0] word, input int field);
    logic [63:0] mask;
    mask = (field_width[field] == 64) ? '1 : ((64'd1 << field_width[field]) - 64'd1);
    return 64'(word >> field_lsb[field]) & mask;
  endfunction

  // Copy 0's ring fields stay zero: that ring is inside the pair
  function automatic logic [2*WORD-1:0] observed_line();
    logic [WORD-1:0] north;
    logic [WORD-1:0] south;
    north = {22'd0, e0_data, e0_fmt, e0_sof, e0_valid};
    south = {3'd0, s_cfg_data, s_cfg_eop, s_cfg_sop, s_cfg_valid,
             e1_data, e1_fmt, e1_sof, e1_valid};
    return {south, north};
  endfunction

  task automatic drive(input logic [2*WORD-1:0] line);
    logic [WORD-1:0] north;
    logic [WORD-1:0] south;
    north       = line[WORD-1:0];
    south       = line[2*WORD-1:WORD];
    rst_n       = north[STIM_RST_N];
    w0_valid    = north[STIM_VALID];
    w0_sof      = north[STIM_SOF];
    w0_data     = north[STIM_DATA +: 64];
    w1_valid    = south[STIM_VALID];
    w1_sof      = south[STIM_SOF];
    w1_data     = south[STIM_DATA +: 64];
    n_cfg_valid = north[STIM_CFG];
    n_cfg_sop   = north[STIM_CFG+1];
    n_cfg_eop   = north[STIM_CFG+2];
    n_cfg_data  = north[STIM_CFG+3 +: 16];
    w_scan_en   = 1'b0;
    n_scan_in   = 8'h00;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic report_field(input int cycle, input int field,
                              input logic [63:0] got, input logic [63:0] want);
    field_errors[field] = field_errors[field] + 1;
    if (field_first[field] < 0)
      field_first[field] = cycle;
    if (detail_count < DETAIL_LIMIT) begin
      detail_count = detail_count + 1;
      $display("MISMATCH cycle %0d %s got 0x%0h expected 0x%0h", cycle, field_name[field], got, want);
    end
  endtask

  task automatic report_rule(input int cycle, input string text);
    rule_errors = rule_errors + 1;
    if (detail_count < DETAIL_LIMIT) begin
      detail_count = detail_count + 1;
      $display("RULE cycle %0d %s", cycle, text);
    end
  endtask

  task automatic report_vector(input int cycle, input string text);
    vector_errors = vector_errors + 1;
    if (vector_errors <= DETAIL_LIMIT)
      $display("VECTOR cycle %0d %s", cycle, text);
  endtask

  // ==========================================================================
  // Case loading and vector checks
  // ==========================================================================
  task automatic full_rate_window(input int copy, input int length);
    int run_start;
    int run_length;
    int best_start;
    int best_length;

    best_start  = 0;
    best_length = 0;
    run_start   = 0;
    run_length  = 0;
    for (int cycle = 0; cycle < length; cycle++) begin
      if (stimulus[cycle][copy*WORD + STIM_ACCEPTED]) begin
        if (run_length == 0)
          run_start = cycle;
        run_length = run_length + 1;
        if (run_length > best_length) begin
          best_start  = run_start;
          best_length = run_length;
        end
      end else
        run_length = 0;
    end
    window_start[copy] = best_start + LATENCY_CYCLES;
    window_end[copy]   = best_start + best_length - 1 + LATENCY_CYCLES;
    if (window_end[copy] > length - 1)
      window_end[copy] = length - 1;
  endtask

  function automatic bit first_reset_cycle(input int cycle);
    return cycle > 0 && !stimulus[cycle][STIM_RST_N] && stimulus[cycle - 1][STIM_RST_N];
  endfunction

  task automatic expected_latency(input int copy, input int length);
    int pending [$];
    int base;
    base = copy * WORD;
    for (int cycle = 0; cycle < length; cycle++) begin
      if (!stimulus[cycle][STIM_RST_N] && !first_reset_cycle(cycle)) begin
        pending.delete();
        continue;
      end
      if (expected[cycle][base + EXP_E_VALID]) begin
        if (pending.size() == 0)
          report_vector(cycle, $sformatf("copy %0d expected e_valid with no block in flight", copy));
        else begin
          int presented;
          presented = pending.pop_front();
          if (cycle - presented != LATENCY_CYCLES)
            report_vector(cycle, $sformatf("copy %0d expected block from cycle %0d after %0d cycles",
                                           copy, presented, cycle - presented));
        end
      end
      if (!stimulus[cycle][STIM_RST_N])
        pending.delete();
      else if (stimulus[cycle][base + STIM_ACCEPTED])
        pending.push_back(cycle);
    end
  endtask

  task automatic load_case(output int length);
    string length_path;
    string stimulus_path;
    string expected_path;

    length        = 0;
    length_path   = {case_dir, "/length.hex"};
    stimulus_path = {case_dir, "/stimulus.hex"};
    expected_path = {case_dir, "/expected.hex"};
    if (!file_exists(length_path) || !file_exists(stimulus_path) || !file_exists(expected_path)) begin
      $display("ERROR case %s lacks length.hex, stimulus.hex or expected.hex", case_dir);
      setup_errors = setup_errors + 1;
      return;
    end

    length_word[0] = '1;
    $readmemh(length_path, length_word);
    if ($isunknown(length_word[0]) || length_word[0] < 2 * RESET_LEAD || length_word[0] > MAX_CYCLES) begin
      $display("ERROR case %s: length 0x%0h outside %0d to %0d", case_dir, length_word[0],
               2 * RESET_LEAD, MAX_CYCLES);
      setup_errors = setup_errors + 1;
      return;
    end
    length = int'(length_word[0]);

    // A short file leaves the filler, which the reserved bits catch
    for (int cycle = 0; cycle < length; cycle++) begin
      stimulus[cycle] = '1;
      expected[cycle] = '1;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    for (int cycle = 0; cycle < length; cycle++) begin
      logic [WORD-1:0] north_in;
      logic [WORD-1:0] south_in;
      logic [WORD-1:0] north_out;
      logic [WORD-1:0] south_out;
      north_in  = stimulus[cycle][WORD-1:0];
      south_in  = stimulus[cycle][2*WORD-1:WORD];
      north_out = expected[cycle][WORD-1:0];
      south_out = expected[cycle][2*WORD-1:WORD];

      if ($isunknown(stimulus[cycle]) || north_in[95:87] !== '0 || south_in[95:87] !== '0)
        report_vector(cycle, "stimulus line missing or malformed");
      if ($isunknown(expected[cycle]) || north_out[95:93] !== '0 || south_out[95:93] !== '0)
        report_vector(cycle, "expected line missing or malformed");
      if (north_in[STIM_RST_N] !== south_in[STIM_RST_N])
        report_vector(cycle, "copies disagree on rst_n");
      if (cycle < RESET_LEAD && north_in[STIM_RST_N] !== 1'b0)
        report_vector(cycle, "case does not start with four reset cycles");
      if (north_in[STIM_ACCEPTED] && !(north_in[STIM_VALID] && north_in[STIM_RST_N]))
        report_vector(cycle, "copy 0 block accepted without w_valid outside reset");
      if (south_in[STIM_ACCEPTED] && !(south_in[STIM_VALID] && south_in[STIM_RST_N]))
        report_vector(cycle, "copy 1 block accepted without w_valid outside reset");
      if (south_in[STIM_CFG +: 19] !== north_out[EXP_S_CFG +: 19])
        report_vector(cycle, "ring between the copies differs in the two files");
      if (!north_in[STIM_RST_N] && !first_reset_cycle(cycle) &&
          (north_out[EXP_E_VALID] || south_out[EXP_E_VALID] || south_out[EXP_S_CFG]))
        report_vector(cycle, "expected output valid after the first reset cycle");
    end

    for (int copy = 0; copy < COPIES; copy++) begin
      expected_latency(copy, length);
      full_rate_window(copy, length);
    end
    pair_start = (window_start[0] > window_start[1]) ? window_start[0] : window_start[1];
    pair_end   = (window_end[0] < window_end[1]) ? window_end[0] : window_end[1];
  endtask

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================
  task automatic time_block(input int copy, input int cycle, inout int queue [$]);
    int presented;
    int latency;

    if (queue.size() == 0) begin
      latency_errors = latency_errors + 1;
      $display("LATENCY cycle %0d e%0d_valid with no accepted block in flight", cycle, copy);
      return;
    end
    presented = queue.pop_front();
    latency   = cycle - presented;
    if (latency_blocks[copy] == 0)
      latency_first[copy] = latency;
    if (latency != latency_first[copy])
      latency_spread[copy] = latency_spread[copy] + 1;
    latency_blocks[copy] = latency_blocks[copy] + 1;
    if (latency != LATENCY_CYCLES) begin
      latency_errors = latency_errors + 1;
      if (latency_errors <= DETAIL_LIMIT)
        $display("LATENCY cycle %0d copy %0d block from cycle %0d left after %0d cycles",
                 cycle, copy, presented, latency);
    end
  endtask

  task automatic check_cycle(input int cycle);
    logic [2*WORD-1:0] want;
    logic [2*WORD-1:0] got;
    logic [63:0]       got_field;
    logic [63:0]       want_field;
    bit                in_reset;

    // The outputs are registers, so the first reset cycle is judged as a
    // normal one
    want     = expected[cycle];
    got      = observed_line();
    in_reset = !stimulus[cycle][STIM_RST_N] && !first_reset_cycle(cycle);

    // Vectors
    for (int field = 0; field < FIELD_COUNT; field++) begin
      if (in_reset && field != F_E0_VALID && field != F_E1_VALID && field != F_S_CFG_VALID)
        continue;
      got_field  = field_of(got, field);
      want_field = field_of(want, field);
      if (got_field !== want_field)
        report_field(cycle, field, got_field, want_field);
    end

    // Port rules
    if (in_reset) begin
      if (e0_valid !== 1'b0 || e1_valid !== 1'b0 || s_cfg_valid !== 1'b0)
        report_rule(cycle, $sformatf("e0_valid %b e1_valid %b s_cfg_valid %b after the first reset cycle",
                                     e0_valid, e1_valid, s_cfg_valid));
    end else begin
      if ($isunknown(got) || $isunknown(s_scan_out))
        report_rule(cycle, "unknown output bit after reset");
      if (e0_valid === 1'b0 && {e0_sof, e0_fmt, e0_data} !== '0)
        report_rule(cycle, "copy 0 bubble with e0_sof, e0_fmt or e0_data set");
      if (e1_valid === 1'b0 && {e1_sof, e1_fmt, e1_data} !== '0)
        report_rule(cycle, "copy 1 bubble with e1_sof, e1_fmt or e1_data set");
      if (s_scan_out !== 8'h00)
        report_rule(cycle, $sformatf("s_scan_out 0x%0h outside scan shift", s_scan_out));
    end

    // Block latency, blocks in flight are lost at reset
    if (in_reset) begin
      dropped = dropped + in_flight_0.size() + in_flight_1.size();
      in_flight_0.delete();
      in_flight_1.delete();
      ring_in_flight.delete();
    end else begin
      if (e0_valid === 1'b1)
        time_block(0, cycle, in_flight_0);
      if (e1_valid === 1'b1)
        time_block(1, cycle, in_flight_1);

      // Ring words through both copies
      if (s_cfg_valid === 1'b1) begin
        if (ring_in_flight.size() == 0) begin
          latency_errors = latency_errors + 1;
          $display("LATENCY cycle %0d s_cfg_valid with no ring word in flight", cycle);
        end else begin
          int presented;
          presented = ring_in_flight.pop_front();
          if (ring_words == 0)
            ring_first = cycle - presented;
          ring_words = ring_words + 1;
          if (cycle - presented != RING_CYCLES) begin
            latency_errors = latency_errors + 1;
            if (latency_errors <= DETAIL_LIMIT)
              $display("LATENCY cycle %0d ring word from cycle %0d left after %0d cycles",
                       cycle, presented, cycle - presented);
          end
        end
      end
    end

    // After a reset the ring drops every word up to the next header
    if (!stimulus[cycle][STIM_RST_N]) begin
      dropped = dropped + in_flight_0.size() + in_flight_1.size();
      in_flight_0.delete();
      in_flight_1.delete();
      ring_in_flight.delete();
      ring_synced = 1'b0;
    end else begin
      if (n_cfg_valid === 1'b1 && n_cfg_sop === 1'b1)
        ring_synced = 1'b1;
      if (n_cfg_valid === 1'b1 && ring_synced)
        ring_in_flight.push_back(cycle);
      if (stimulus[cycle][STIM_ACCEPTED])
        in_flight_0.push_back(cycle);
      if (stimulus[cycle][WORD + STIM_ACCEPTED])
        in_flight_1.push_back(cycle);
    end

    // Throughput windows
    if (!in_reset) begin
      if (cycle >= window_start[0] && cycle <= window_end[0] && e0_valid === 1'b1)
        window_valid[0] = window_valid[0] + 1;
      if (cycle >= window_start[1] && cycle <= window_end[1] && e1_valid === 1'b1)
        window_valid[1] = window_valid[1] + 1;
    end
  endtask

  task automatic count_pair_window(input int cycle, inout int pair_valid);
    if (cycle >= pair_start && cycle <= pair_end && stimulus[cycle][STIM_RST_N])
      pair_valid = pair_valid + (e0_valid === 1'b1) + (e1_valid === 1'b1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    int  length;
    int  lost;
    int  errors;
    int  mismatches;
    int  pair_valid;
    int  pair_cycles;
    int  copy_cycles;
    real drive_delay;
    real sample_delay;

    rst_n       = 1'b0;
    w_scan_en   = 1'b0;
    w0_valid    = 1'b0;
    w0_sof      = 1'b0;
    w0_data     = '0;
    w1_valid    = 1'b0;
    w1_sof      = 1'b0;
    w1_data     = '0;
    n_cfg_valid = 1'b0;
    n_cfg_sop   = 1'b0;
    n_cfg_eop   = 1'b0;
    n_cfg_data  = '0;
    n_scan_in   = '0;
    pair_valid  = 0;

    // Plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD;
      $display("NOTE no +period_ns given, clock period %0.4f ns", period_ns);
    end
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    length = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      setup_errors = setup_errors + 1;
    end else begin
      case_dir = {cases_dir, "/pair_", test_name};
      $display("CASE %s period %0.4f ns", case_dir, period_ns);
      load_case(length);
    end

    if (setup_errors == 0) begin
      watchdog_limit = length + 100;
      drive(stimulus[0]);
      drive_delay  = 0.10 * period_ns;
      sample_delay = 0.85 * period_ns;

      for (int cycle = 0; cycle < length; cycle++) begin
        @(posedge clk);
        #(drive_delay);
        drive(stimulus[cycle]);
        checking = 1'b1;
        #(sample_delay);
        check_cycle(cycle);
        count_pair_window(cycle, pair_valid);
      end

      // Blocks and ring words that should have left
      lost = 0;
      foreach (in_flight_0[index])
        if (in_flight_0[index] + LATENCY_CYCLES < length)
          lost = lost + 1;
      foreach (in_flight_1[index])
        if (in_flight_1[index] + LATENCY_CYCLES < length)
          lost = lost + 1;
      foreach (ring_in_flight[index])
        if (ring_in_flight[index] + RING_CYCLES < length)
          lost = lost + 1;
      if (lost != 0) begin
        $display("LATENCY %0d accepted blocks or ring words never left", lost);
        latency_errors = latency_errors + lost;
      end

      // Figures
      if (latency_blocks[0] == 0 || latency_blocks[1] == 0 || ring_words == 0) begin
        $display("ERROR latency not measured: %0d and %0d blocks, %0d ring words",
                 latency_blocks[0], latency_blocks[1], ring_words);
        latency_errors = latency_errors + 1;
      end else begin
        if (latency_first[0] != latency_first[1] || latency_spread[0] != 0 || latency_spread[1] != 0)
          $display("LATENCY differs: copy 0 first %0d, copy 1 first %0d", latency_first[0], latency_first[1]);
        $display("NOTE latency timed on %0d blocks of copy 0 and %0d of copy 1",
                 latency_blocks[0], latency_blocks[1]);
        $display("FIGURE latency_cycles %0d", latency_first[0]);
        $display("FIGURE ring_cycles %0d", ring_first);
      end
      if (test_name == "workload") begin
        pair_cycles = pair_end - pair_start + 1;
        if (pair_cycles < FULL_RATE_CYCLES) begin
          $display("ERROR full-rate window of %0d cycles on both copies, %0d needed",
                   pair_cycles, FULL_RATE_CYCLES);
          setup_errors = setup_errors + 1;
        end else begin
          for (int copy = 0; copy < COPIES; copy++) begin
            copy_cycles = window_end[copy] - window_start[copy] + 1;
            $display("NOTE copy %0d: %0.3f symbols per cycle over cycles %0d to %0d", copy,
                     4.0 * window_valid[copy] / copy_cycles, window_start[copy], window_end[copy]);
          end
          $display("NOTE both copies over cycles %0d to %0d, %0d valid blocks", pair_start, pair_end, pair_valid);
          $display("FIGURE symbols_per_cycle %0.3f", 4.0 * pair_valid / pair_cycles);
        end
      end
    end

    // Summary
    mismatches = 0;
    for (int field = 0; field < FIELD_COUNT; field++) begin
      if (field_errors[field] != 0)
        $display("SUMMARY %s %0d mismatching cycles, first at cycle %0d",
                 field_name[field], field_errors[field], field_first[field]);
      mismatches = mismatches + field_errors[field];
    end
    errors = mismatches + rule_errors + vector_errors + latency_errors + setup_errors;
    $display("SUMMARY %0d cycles, %0d blocks dropped by reset", length, dropped);
    $display("SUMMARY %0d field mismatches, %0d port rule errors, %0d vector errors, %0d latency errors, %0d other errors",
             mismatches, rule_errors, vector_errors, latency_errors, setup_errors);
    // A failure also ends with an exit code, for runners that read only that
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  // ==========================================================================
  // Port assertions
  // ==========================================================================
  // Every valid output is a register, so the rule starts one cycle into reset
  logic rst_n_before = 1'b0;

  always @(posedge clk)
    rst_n_before <= rst_n;

  a_reset_quiet : assert property (@(posedge clk) disable iff (!checking)
    (!rst_n && !rst_n_before) |-> (e0_valid === 1'b0 && e1_valid === 1'b0 && s_cfg_valid === 1'b0))
    else $error("e0_valid, e1_valid or s_cfg_valid high after the first reset cycle");

  a_valid_known : assert property (@(posedge clk) disable iff (!checking)
    !$isunknown({e0_valid, e1_valid, s_cfg_valid}))
    else $error("e0_valid, e1_valid or s_cfg_valid unknown");

endmodule
