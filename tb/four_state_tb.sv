// ============================================================================
// four_state_tb.sv  Known control outputs from an unknown start
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  MAX_CYCLES    = 32768;
  localparam int  RESET_CYCLES  = 6;
  localparam int  READ_SPACING  = 48;
  localparam int  DETAIL_LIMIT  = 12;
  localparam real PERIOD_NS     = 1.0;

  // Stimulus word, as in the vector cases
  localparam int STIM_RST_N = 0;
  localparam int STIM_VALID = 1;
  localparam int STIM_SOF   = 2;
  localparam int STIM_CFG   = 3;
  localparam int STIM_DATA  = 22;

  // Registers read over the ring
  localparam int REGISTERS = 5;
  logic [7:0]  read_address [REGISTERS] = '{8'h00, 8'h01, 8'h03, 8'h04, 8'h09};
  logic [15:0] reset_value  [REGISTERS] = '{16'hCE01, 16'h0001, 16'h0008, 16'h0008, 16'h0004};
  string       read_name    [REGISTERS] = '{"ID", "CONTROL", "N1", "N2", "STATUS"};

  // Outputs judged after reset
  localparam int OUTPUTS = 7;
  string output_name [OUTPUTS] = '{"e_valid", "e_sof", "e_fmt", "s_cfg_valid",
                                   "s_cfg_sop", "s_cfg_eop", "s_cfg_data"};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk = 1'b0;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  logic [95:0] stimulus     [MAX_CYCLES];
  logic [95:0] case_words   [MAX_CYCLES];
  logic [31:0] length_word  [1];
  int          header_read  [MAX_CYCLES];
  int          data_read    [MAX_CYCLES];
  bit          check_value  [MAX_CYCLES];

  string case_dir;
  int    cycles;
  int    case_start;
  int    errors         = 0;
  int    detail_count   = 0;
  int    unknown_count  [OUTPUTS] = '{default: 0};
  int    unknown_first  [OUTPUTS] = '{default: -1};
  int    reads_done     [REGISTERS] = '{default: 0};
  int    e_data_unknown = 0;
  int    checked_cycles = 0;
  int    reset_cycles   = 0;
  int    valid_blocks   = 0;

  // ==========================================================================
  // Tasks and functions
  // ==========================================================================
  task automatic report(input int cycle, input string text);
    errors++;
    if (detail_count < DETAIL_LIMIT) begin
      detail_count++;
      $display("FAULT cycle %0d %s", cycle, text);
    end
  endtask

  function automatic logic [95:0] ring_word(input logic [95:0] base, input bit sop, input bit eop,
                                            input logic [15:0] data);
    logic [95:0] word;
    word = base;
    word[STIM_CFG]                  = 1'b1;
    word[STIM_CFG+1]                = sop;
    word[STIM_CFG+2]                = eop;
    word[STIM_CFG+18:STIM_CFG+3]    = data;
    return word;
  endfunction

  // Register read of entry `index` with its header in cycle `cycle`
  task automatic place_read(input int cycle, input int index, input bit at_reset);
    stimulus[cycle]     = ring_word(stimulus[cycle], 1'b1, 1'b0, 16'h0000);
    stimulus[cycle + 1] = ring_word(stimulus[cycle + 1], 1'b0, 1'b0, {8'h00, read_address[index]});
    stimulus[cycle + 2] = ring_word(stimulus[cycle + 2], 1'b0, 1'b1, 16'h0000);
    header_read[cycle + 1] = index;
    data_read[cycle + 3]   = index;
    check_value[cycle + 3] = at_reset;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Own reset and reads of every register straight after it, then the vector
  // case with more register reads in gaps of its ring traffic.
  task automatic build_stimulus(output bit ready);
    int  length;
    int  next_read;
    int  index;
    bit  in_packet;

    ready = 1'b0;
    if (!file_exists({case_dir, "/length.hex"}) || !file_exists({case_dir, "/stimulus.hex"})) begin
      $error("case %s lacks length.hex or stimulus.hex", case_dir);
      return;
    end
    length_word[0] = 'x;
    $readmemh({case_dir, "/length.hex"}, length_word);
    case_start = RESET_CYCLES + 4 * REGISTERS + 4;
    if ($isunknown(length_word[0]) || length_word[0] < 8 ||
        length_word[0] + case_start + 4 > MAX_CYCLES) begin
      $error("case %s: length 0x%0h is out of range", case_dir, length_word[0]);
      return;
    end
    length = int'(length_word[0]);
    for (int cycle = 0; cycle < length; cycle++)
      case_words[cycle] = 'x;
    $readmemh({case_dir, "/stimulus.hex"}, case_words);
    for (int cycle = 0; cycle < length; cycle++) begin
      if ($isunknown(case_words[cycle]) || case_words[cycle][95:87] != 9'd0) begin
        $error("case %s: stimulus line %0d missing or malformed", case_dir, cycle);
        return;
      end
    end

    cycles = case_start + length + 4;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stimulus[cycle]    = 96'd1;
      header_read[cycle] = -1;
      data_read[cycle]   = -1;
      check_value[cycle] = 1'b0;
    end

    // Own reset, then every register read once
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++)
      stimulus[cycle][STIM_RST_N] = 1'b0;
    for (int entry = 0; entry < REGISTERS; entry++)
      place_read(RESET_CYCLES + 4 * entry, entry, 1'b1);

    // Vector case, reads placed in four idle ring cycles outside a packet
    for (int cycle = 0; cycle < length; cycle++)
      stimulus[case_start + cycle] = {9'd0, 1'b0, case_words[cycle][85:0]};
    in_packet = 1'b0;
    next_read = case_start;
    index     = 1;
    for (int cycle = case_start; cycle < case_start + length; cycle++) begin
      bit free;

      free = !in_packet && cycle >= next_read && cycle + 3 < case_start + length;
      for (int offset = 0; offset < 4 && free; offset++) begin
        if (!stimulus[cycle + offset][STIM_RST_N] || stimulus[cycle + offset][STIM_CFG])
          free = 1'b0;
      end
      if (free) begin
        place_read(cycle, index, 1'b0);
        index     = index % (REGISTERS - 1) + 1;
        next_read = cycle + READ_SPACING;
      end

      if (!stimulus[cycle][STIM_RST_N])
        in_packet = 1'b0;
      else if (stimulus[cycle][STIM_CFG] && stimulus[cycle][STIM_CFG+1])
        in_packet = !stimulus[cycle][STIM_CFG+2];
      else if (stimulus[cycle][STIM_CFG] && stimulus[cycle][STIM_CFG+2])
        in_packet = 1'b0;
    end
    ready = 1'b1;
  endtask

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

  // ==========================================================================
  // Checks of one cycle
  // ==========================================================================
  task automatic check_cycle(input int cycle);
    logic [15:0] values [OUTPUTS];

    values = '{16'(e_valid), 16'(e_sof), 16'(e_fmt), 16'(s_cfg_valid),
               16'(s_cfg_sop), 16'(s_cfg_eop), s_cfg_data};

    // The outputs are registers: in the first reset cycle they show the
    // cycle before, and from the second only the valid outputs are
    // defined, and low
    if (!rst_n) begin
      reset_cycles++;
      if (cycle > 0 && stimulus[cycle - 1][STIM_RST_N]) begin
        if ($isunknown({e_valid, s_cfg_valid}))
          report(cycle, $sformatf("e_valid %b s_cfg_valid %b in the first reset cycle", e_valid, s_cfg_valid));
      end else if (e_valid !== 1'b0 || s_cfg_valid !== 1'b0)
        report(cycle, $sformatf("e_valid %b s_cfg_valid %b after the first reset cycle", e_valid, s_cfg_valid));
      return;
    end

    checked_cycles++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        unknown_count[index]++;
        if (unknown_first[index] < 0)
          unknown_first[index] = cycle;
        report(cycle, $sformatf("%s is unknown (%h)", output_name[index], values[index]));
      end
    end
    if (e_valid === 1'b1)
      valid_blocks++;
    if ($isunknown(e_data))
      e_data_unknown++;

    // Answers to the bench's own register reads
    if (header_read[cycle] >= 0 && (s_cfg_valid !== 1'b1 || s_cfg_data[9:8] !== 2'b10))
      report(cycle, $sformatf("read of %s: header %h, answered but no error expected",
                              read_name[header_read[cycle]], s_cfg_data));
    if (data_read[cycle] >= 0) begin
      int index;
      index = data_read[cycle];
      reads_done[index]++;
      if (s_cfg_valid !== 1'b1 || $isunknown(s_cfg_data))
        report(cycle, $sformatf("read of %s returned %h", read_name[index], s_cfg_data));
      else if (check_value[cycle] && s_cfg_data !== reset_value[index])
        report(cycle, $sformatf("read of %s after reset returned %h, reset value %h",
                                read_name[index], s_cfg_data, reset_value[index]));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    bit ready;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/reset";
    build_stimulus(ready);
    if (!ready) begin
      $error("no stimulus");
      $finish;
    end
    $display("CASE %s, %0d cycles, bench reads from cycle %0d on", case_dir, cycles, RESET_CYCLES);

    // Reset is driven before the first edge, as a neighbour holds it at power-up
    drive(stimulus[0]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(0.1 * PERIOD_NS);
      drive(stimulus[cycle]);
      #(0.75 * PERIOD_NS);
      check_cycle(cycle);
    end

    // Summary
    $display("FOUR STATE cycles %0d in reset %0d judged %0d valid blocks %0d",
             cycles, reset_cycles, checked_cycles, valid_blocks);
    for (int index = 0; index < OUTPUTS; index++)
      $display("OUTPUT %s unknown in %0d cycles%s", output_name[index], unknown_count[index],
               unknown_first[index] < 0 ? "" : $sformatf(", first %0d", unknown_first[index]));
    $display("OUTPUT e_data      unknown in %0d cycles (not judged)", e_data_unknown);
    for (int index = 0; index < REGISTERS; index++)
      $display("READ %s %0d answers", read_name[index], reads_done[index]);
    for (int index = 0; index < REGISTERS; index++) begin
      if (reads_done[index] == 0)
        report(cycles, $sformatf("no read of %s was answered", read_name[index]));
    end
    if (valid_blocks == 0)
      report(cycles, "no block left the design");

    if (errors == 0)
      $display("FOUR STATE BENCH PASSED");
    else
      $error("%0d faults", errors);
    $finish;
  end

endmodule
