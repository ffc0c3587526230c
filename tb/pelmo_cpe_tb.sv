// ============================================================================
// pelmo_cpe_tb.sv  Self-checking testbench for the vector cases
// ============================================================================

module pelmo_cpe_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  MAX_CYCLES       = 32768;
  localparam int  LATENCY_CYCLES   = 92;
  localparam int  FULL_RATE_CYCLES = 2000;
  localparam int  DETAIL_LIMIT     = 12;
  localparam int  FIELD_COUNT      = 8;
  localparam real DEFAULT_PERIOD   = 0.8888;

  // Stimulus word
  localparam int STIM_RST_N    = 0;
  localparam int STIM_VALID    = 1;
  localparam int STIM_SOF      = 2;
  localparam int STIM_CFG      = 3;
  localparam int STIM_DATA     = 22;
  localparam int STIM_ACCEPTED = 86;

  // Expected word fields, in print order
  localparam int F_E_VALID       = 0;
  localparam int F_E_DATA        = 3;
  localparam int F_S_CFG_VALID   = 4;
  localparam int EXP_E_VALID     = 0;
  localparam int EXP_S_CFG_VALID = 74;

  int    field_lsb   [FIELD_COUNT] = '{0, 1, 2, 10, 74, 75, 76, 77};
  int    field_width [FIELD_COUNT] = '{1, 1, 8, 64, 1, 1, 1, 16};
  string field_name  [FIELD_COUNT] = '{"e_valid", "e_sof", "e_fmt", "e_data",
                                       "s_cfg_valid", "s_cfg_sop", "s_cfg_eop",
                                       "s_cfg_data"};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        w_scan_en;
  logic        w_valid;
  logic        w_sof;
  logic [63:0] w_data;
  logic        e_valid;
  logic        e_sof;
  logic [63:0] e_data;
  logic [7:0]  e_fmt;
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

  pelmo_cpe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_scan_en   (w_scan_en),
    .w_valid     (w_valid),
    .w_sof       (w_sof),
    .w_data      (w_data),
    .e_valid     (e_valid),
    .e_sof       (e_sof),
    .e_data      (e_data),
    .e_fmt       (e_fmt),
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
  logic [95:0] stimulus    [0:MAX_CYCLES-1];
  logic [95:0] expected    [0:MAX_CYCLES-1];
  logic [31:0] length_word [0:0];

  string test_name;
  string cases_dir;
  string case_dir;
  real   period_ns;

  // Counters start at their declarations. Verilator 5.046 carried a clearing
  // assignment in the main sequence past the case loop and lost the counts.
  int    field_errors [FIELD_COUNT] = '{default: 0};
  int    field_first  [FIELD_COUNT] = '{default: -1};
  int    detail_count     = 0;
  int    rule_errors      = 0;
  int    vector_errors    = 0;
  int    latency_errors   = 0;
  int    setup_errors     = 0;

  int    in_flight [$];
  int    vector_in_flight [$];
  int    latency_first    = -1;
  int    latency_min      = 1 << 30;
  int    latency_max      = -1;
  int    latency_blocks   = 0;
  int    dropped_by_reset = 0;

  int    window_start     = 0;
  int    window_end       = -1;
  int    window_valid     = 0;

  logic  checking = 1'b0;
  int    watchdog_count = 0;
  int    watchdog_limit = MAX_CYCLES + 1000;

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin : clock_source
    real period;
    real high_time;

    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = DEFAULT_PERIOD;
    high_time = period / 2.0;
    forever begin
      #(period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // The sampling points follow the asked period, so a clock that ignores it
  // ends the run at once.
  initial begin : period_probe
    real asked;
    real first_edge;
    real measured;

    if (!$value$plusargs("period_ns=%f", asked))
      asked = DEFAULT_PERIOD;
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    measured = $realtime - first_edge;
    if (measured < 0.99 * asked || measured > 1.01 * asked) begin
      $display("ERROR clock period %0.4f ns, asked %0.4f ns", measured, asked);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // A stuck run ends as a failure rather than running into the caller's time-out
  always @(posedge clk) begin : watchdog
    watchdog_count = watchdog_count + 1;
    if (watchdog_count > watchdog_limit) begin
      $display("ERROR watchdog: %0d clock cycles without the end of the case", watchdog_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Tasks and functions
  // ==========================================================================
  function automatic logic [63:0] field_of(input logic [95:0] word, input int field);
    logic [63:0] mask;
    mask = (field_width[field] == 64) ? '1 : ((64'd1 << field_width[field]) - 64'd1);
    return 64'(word >> field_lsb[field]) & mask;
  endfunction

  function automatic logic [95:0] observed_word();
    return {3'b000, s_cfg_data, s_cfg_eop, s_cfg_sop, s_cfg_valid,
            e_data, e_fmt, e_sof, e_valid};
  endfunction

  task automatic drive(input logic [95:0] word);
    rst_n       = word[STIM_RST_N];
    w_valid     = word[STIM_VALID];
    w_sof       = word[STIM_SOF];
    n_cfg_valid = word[STIM_CFG];
    n_cfg_sop   = word[STIM_CFG+1];
    n_cfg_eop   = word[STIM_CFG+2];
    n_cfg_data  = word[STIM_CFG+18:STIM_CFG+3];
    w_data      = word[STIM_DATA+63:STIM_DATA];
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
    string symbols;

    field_errors[field] = field_errors[field] + 1;
    if (field_first[field] < 0)
      field_first[field] = cycle;
    if (detail_count >= DETAIL_LIMIT)
      return;
    detail_count = detail_count + 1;

    symbols = "";
    if (field == F_E_DATA) begin
      for (int k = 0; k < 4; k++) begin
        if (got[16*k +: 16] !== want[16*k +: 16])
          symbols = {symbols, $sformatf(" symbol %0d (I,Q) got (%0d,%0d) expected (%0d,%0d)", k,
                                        $signed(got[16*k+8 +: 8]), $signed(got[16*k +: 8]),
                                        $signed(want[16*k+8 +: 8]), $signed(want[16*k +: 8]))};
      end
    end
    $display("MISMATCH cycle %0d %s got 0x%0h expected 0x%0h%s",
             cycle, field_name[field], got, want, symbols);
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
  task automatic load_case(output int length);
    string length_path;
    string stimulus_path;
    string expected_path;
    int    run_start;
    int    run_length;
    int    best_start;
    int    best_length;

    length = 0;
    length_path   = {case_dir, "/length.hex"};
    stimulus_path = {case_dir, "/stimulus.hex"};
    expected_path = {case_dir, "/expected.hex"};
    if (!file_exists(length_path) || !file_exists(stimulus_path) || !file_exists(expected_path)) begin
      $display("ERROR case %s is missing length.hex, stimulus.hex or expected.hex", case_dir);
      setup_errors = setup_errors + 1;
      return;
    end

    length_word[0] = '1;
    $readmemh(length_path, length_word);
    if ($isunknown(length_word[0]) || length_word[0] < 8 || length_word[0] > MAX_CYCLES) begin
      $display("ERROR case %s: length 0x%0h is outside 8 to %0d", case_dir, length_word[0], MAX_CYCLES);
      setup_errors = setup_errors + 1;
      return;
    end
    length = int'(length_word[0]);

    // A short file leaves the filler in place, which the reserved bits catch
    for (int cycle = 0; cycle < length; cycle++) begin
      stimulus[cycle] = '1;
      expected[cycle] = '1;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    for (int cycle = 0; cycle < length; cycle++) begin
      if (stimulus[cycle][95:87] !== 9'd0 || $isunknown(stimulus[cycle]))
        report_vector(cycle, "stimulus line missing or malformed");
      if (expected[cycle][95:93] !== 3'd0 || $isunknown(expected[cycle]))
        report_vector(cycle, "expected line missing or malformed");
      if (cycle < 4 && stimulus[cycle][STIM_RST_N] !== 1'b0)
        report_vector(cycle, "case does not start with four reset cycles");
      if (stimulus[cycle][STIM_ACCEPTED] && !(stimulus[cycle][STIM_VALID] && stimulus[cycle][STIM_RST_N]))
        report_vector(cycle, "block marked accepted without w_valid outside reset");
    end

    // Latency of the expected outputs. In the first reset cycle the outputs
    // still show the transfer launched before it.
    vector_in_flight.delete();
    for (int cycle = 0; cycle < length; cycle++) begin
      if (!stimulus[cycle][STIM_RST_N] && !first_reset_cycle(cycle)) begin
        vector_in_flight.delete();
        if (expected[cycle][EXP_E_VALID] || expected[cycle][EXP_S_CFG_VALID])
          report_vector(cycle, "expected output valid after the first reset cycle");
        continue;
      end
      if (expected[cycle][EXP_E_VALID]) begin
        if (vector_in_flight.size() == 0)
          report_vector(cycle, "expected e_valid with no accepted block in flight");
        else begin
          int presented;
          presented = vector_in_flight.pop_front();
          if (cycle - presented != LATENCY_CYCLES)
            report_vector(cycle, $sformatf("expected block from cycle %0d leaves after %0d cycles",
                                           presented, cycle - presented));
        end
      end
      if (!stimulus[cycle][STIM_RST_N])
        vector_in_flight.delete();
      else if (stimulus[cycle][STIM_ACCEPTED])
        vector_in_flight.push_back(cycle);
    end

    // Longest full-rate input run, seen at the output one latency later
    best_start  = 0;
    best_length = 0;
    run_start   = 0;
    run_length  = 0;
    for (int cycle = 0; cycle < length; cycle++) begin
      if (stimulus[cycle][STIM_ACCEPTED]) begin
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
    window_start = best_start + LATENCY_CYCLES;
    window_end   = best_start + best_length - 1 + LATENCY_CYCLES;
    if (window_end > length - 1)
      window_end = length - 1;
  endtask

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================
  function automatic bit first_reset_cycle(input int cycle);
    return cycle > 0 && !stimulus[cycle][STIM_RST_N] && stimulus[cycle - 1][STIM_RST_N];
  endfunction

  task automatic check_cycle(input int cycle);
    logic [95:0] want;
    logic [95:0] got;
    logic [63:0] got_field;
    logic [63:0] want_field;
    bit          in_reset;

    // The first reset cycle is judged as a normal one
    want     = expected[cycle];
    got      = observed_word();
    in_reset = !stimulus[cycle][STIM_RST_N] && !first_reset_cycle(cycle);

    // Vector comparison
    for (int field = 0; field < FIELD_COUNT; field++) begin
      if (in_reset && field != F_E_VALID && field != F_S_CFG_VALID)
        continue;
      got_field  = field_of(got, field);
      want_field = field_of(want, field);
      if (got_field !== want_field)
        report_field(cycle, field, got_field, want_field);
    end

    // Port rules
    if (in_reset) begin
      if (e_valid !== 1'b0 || s_cfg_valid !== 1'b0)
        report_rule(cycle, $sformatf("e_valid %b s_cfg_valid %b after the first reset cycle", e_valid, s_cfg_valid));
    end else begin
      if ($isunknown(got))
        report_rule(cycle, "unknown bit on an e_ or s_cfg_ port after reset");
      if (e_valid === 1'b0 && {e_sof, e_fmt, e_data} !== '0)
        report_rule(cycle, "bubble with e_sof, e_fmt or e_data not zero");
    end

    // Latency, blocks in flight are lost at reset
    if (in_reset) begin
      dropped_by_reset = dropped_by_reset + in_flight.size();
      in_flight.delete();
    end else if (e_valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        latency_errors = latency_errors + 1;
        $display("LATENCY cycle %0d e_valid with no accepted block in flight", cycle);
      end else begin
        int presented;
        int latency;
        presented = in_flight.pop_front();
        latency   = cycle - presented;
        if (latency_blocks == 0)
          latency_first = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        latency_blocks = latency_blocks + 1;
        if (latency != LATENCY_CYCLES && latency_errors < DETAIL_LIMIT)
          $display("LATENCY cycle %0d block from cycle %0d left after %0d cycles", cycle, presented, latency);
        if (latency != LATENCY_CYCLES)
          latency_errors = latency_errors + 1;
      end
    end
    if (!stimulus[cycle][STIM_RST_N]) begin
      dropped_by_reset = dropped_by_reset + in_flight.size();
      in_flight.delete();
    end else if (stimulus[cycle][STIM_ACCEPTED])
      in_flight.push_back(cycle);

    // Throughput window
    if (cycle >= window_start && cycle <= window_end && !in_reset && e_valid === 1'b1)
      window_valid = window_valid + 1;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    int  length;
    int  lost;
    int  errors;
    int  mismatches;
    int  window_cycles;
    real drive_delay;
    real sample_delay;
    real symbols_per_cycle;

    // Quiet inputs until the case is loaded
    rst_n       = 1'b0;
    w_scan_en   = 1'b0;
    w_valid     = 1'b0;
    w_sof       = 1'b0;
    w_data      = '0;
    n_cfg_valid = 1'b0;
    n_cfg_sop   = 1'b0;
    n_cfg_eop   = 1'b0;
    n_cfg_data  = '0;
    n_scan_in   = '0;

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
      case_dir = {cases_dir, "/", test_name};
      $display("CASE %s period %0.4f ns", case_dir, period_ns);
      load_case(length);
    end

    if (setup_errors == 0) begin
      watchdog_limit = length + 100;

      // The first edge takes line 0, a reset, before cycle 0 is judged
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
      end

      // Blocks that should have left
      lost = 0;
      foreach (in_flight[index])
        if (in_flight[index] + LATENCY_CYCLES < length)
          lost = lost + 1;
      if (lost != 0) begin
        $display("LATENCY %0d accepted blocks never left", lost);
        latency_errors = latency_errors + lost;
      end

      // Figures
      if (latency_blocks == 0) begin
        $display("ERROR no accepted block left the block, latency not measured");
        latency_errors = latency_errors + 1;
      end else begin
        if (latency_min != latency_max)
          $display("LATENCY spread %0d to %0d cycles", latency_min, latency_max);
        $display("FIGURE latency_cycles %0d", latency_first);
      end
      if (test_name == "workload") begin
        window_cycles = window_end - window_start + 1;
        if (window_cycles < FULL_RATE_CYCLES) begin
          $display("ERROR full-rate window of %0d cycles, at least %0d needed", window_cycles, FULL_RATE_CYCLES);
          setup_errors = setup_errors + 1;
        end else begin
          symbols_per_cycle = 4.0 * window_valid / window_cycles;
          $display("NOTE throughput window cycles %0d to %0d, %0d valid blocks", window_start, window_end, window_valid);
          $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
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
    $display("SUMMARY %0d cycles, %0d blocks timed, %0d dropped by reset", length, latency_blocks, dropped_by_reset);
    $display("SUMMARY %0d field mismatches, %0d port rule errors, %0d vector errors, %0d latency errors, %0d other errors",
             mismatches, rule_errors, vector_errors, latency_errors, setup_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Port assertions
  // ==========================================================================
  // Both valid outputs are registers, so the rule starts one cycle into reset
  logic rst_n_before = 1'b0;

  always @(posedge clk)
    rst_n_before <= rst_n;

  a_reset_quiet : assert property (@(posedge clk) disable iff (!checking)
    (!rst_n && !rst_n_before) |-> (e_valid === 1'b0 && s_cfg_valid === 1'b0))
    else $error("e_valid or s_cfg_valid high after the first reset cycle");

  a_valid_known : assert property (@(posedge clk) disable iff (!checking)
    !$isunknown({e_valid, s_cfg_valid}))
    else $error("e_valid or s_cfg_valid unknown");

  a_control_known : assert property (@(posedge clk) disable iff (!checking)
    rst_n |-> !$isunknown({e_sof, e_fmt, s_cfg_sop, s_cfg_eop}))
    else $error("e_ or s_cfg_ control output unknown after reset");

  a_bubble_zero : assert property (@(posedge clk) disable iff (!checking)
    (rst_n && !e_valid) |-> ({e_sof, e_fmt, e_data} == '0))
    else $error("bubble with e_sof, e_fmt or e_data not zero");

endmodule
