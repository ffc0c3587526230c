// ============================================================================
// cpe_ml.sv  Decision-directed ML residual phase estimator
// ============================================================================

module cpe_ml #(
  parameter int POINTS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_load,
  input  logic [63:0]            in_data,
  input  logic [7:0]             in_tag,
  input  logic [7:0]             in_pilot,
  input  logic [4:0]             cfg_n,
  input  logic [7:0]             cfg_thresh_16qam,
  input  logic [7:0]             cfg_thresh_64qam_low,
  input  logic [7:0]             cfg_thresh_64qam_mid,
  input  logic [7:0]             cfg_thresh_64qam_high,
  output logic [POINTS*12-1:0]   out_phase
);

  // Cycles after entry at which a block reaches each step
  localparam int ACCUMULATE = 3;
  localparam int ESTIMATE   = 13;
  localparam int OUTPUT     = 21;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // The block that carries the settings tag takes the copy in its own entry
  // cycle, so it is already sliced with the new values.

  logic       take_copy;
  logic [3:0] half_offset;
  logic [7:0] thresh_16qam;
  logic [7:0] thresh_64qam_low;
  logic [7:0] thresh_64qam_mid;
  logic [7:0] thresh_64qam_high;
  logic [3:0] live_half_offset;
  logic [3:0] block_half_offset;
  logic [7:0] block_16qam;
  logic [7:0] block_64qam_low;
  logic [7:0] block_64qam_mid;
  logic [7:0] block_64qam_high;

  // N clamped to 4..16, kept as N - 4
  always_comb begin
    if (cfg_n < 5'd4) begin
      live_half_offset = 4'd0;
    end else if (cfg_n > 5'd16) begin
      live_half_offset = 4'd12;
    end else begin
      live_half_offset = 4'(cfg_n - 5'd4);
    end
  end

  assign take_copy         = in_valid & in_load;
  assign block_half_offset = take_copy ? live_half_offset : half_offset;
  assign block_16qam       = take_copy ? cfg_thresh_16qam : thresh_16qam;
  assign block_64qam_low   = take_copy ? cfg_thresh_64qam_low : thresh_64qam_low;
  assign block_64qam_mid   = take_copy ? cfg_thresh_64qam_mid : thresh_64qam_mid;
  assign block_64qam_high  = take_copy ? cfg_thresh_64qam_high : thresh_64qam_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_offset       <= 4'd4;
      thresh_16qam      <= 8'd64;
      thresh_64qam_low  <= 8'd32;
      thresh_64qam_mid  <= 8'd64;
      thresh_64qam_high <= 8'd96;
    end else if (take_copy) begin
      half_offset       <= live_half_offset;
      thresh_16qam      <= cfg_thresh_16qam;
      thresh_64qam_low  <= cfg_thresh_64qam_low;
      thresh_64qam_mid  <= cfg_thresh_64qam_mid;
      thresh_64qam_high <= cfg_thresh_64qam_high;
    end
  end

  // --------------------------------------------------------------------------
  // Valid blocks and deadline
  // --------------------------------------------------------------------------
  // valid_line[d] is in_valid of d cycles ago. The estimates of block s are
  // kept only if block s + 4 enters within 5 cycles of it, that is if at most
  // one of the 5 cycles before block s + 4 was a bubble. Reset clears the
  // line, so the first four blocks after reset never pass.

  logic [OUTPUT:1]   valid_line;
  logic [ESTIMATE:1] keep_line;
  logic [2:0]        recent_valid;
  logic              keep;

  assign recent_valid = 3'(valid_line[1]) + 3'(valid_line[2]) + 3'(valid_line[3])
                      + 3'(valid_line[4]) + 3'(valid_line[5]);
  assign keep         = in_valid & (recent_valid >= 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      keep_line  <= '0;
    end else begin
      valid_line <= {valid_line[OUTPUT-1:1], in_valid};
      keep_line  <= {keep_line[ESTIMATE-1:1], keep};
    end
  end

  // --------------------------------------------------------------------------
  // Slicer
  // --------------------------------------------------------------------------

  logic [1:0]        level_i [4];
  logic [1:0]        level_q [4];
  logic signed [8:0] term_ii [4];
  logic signed [8:0] term_qq [4];
  logic signed [8:0] term_qi [4];
  logic signed [8:0] term_iq [4];

  for (genvar k = 0; k < 4; k++) begin : g_slicer
    cpe_slicer u_slicer (
      .in_symbol         (in_data[16*k +: 16]),
      .in_tag            (in_tag[2*k +: 2]),
      .in_pilot          (in_pilot[2*k +: 2]),
      .thresh_16qam      (block_16qam),
      .thresh_64qam_low  (block_64qam_low),
      .thresh_64qam_mid  (block_64qam_mid),
      .thresh_64qam_high (block_64qam_high),
      .out_level_i       (level_i[k]),
      .out_level_q       (level_q[k]),
      .out_term_ii       (term_ii[k]),
      .out_term_qq       (term_qq[k]),
      .out_term_qi       (term_qi[k]),
      .out_term_iq       (term_iq[k])
    );
  end

  logic [1:0]        sliced_level_i [4];
  logic [1:0]        sliced_level_q [4];
  logic signed [8:0] sliced_term_ii [4];
  logic signed [8:0] sliced_term_qq [4];
  logic signed [8:0] sliced_term_qi [4];
  logic signed [8:0] sliced_term_iq [4];
  logic [3:0]        half_line [1:ACCUMULATE];

  always_ff @(posedge clk) begin
    sliced_level_i <= level_i;
    sliced_level_q <= level_q;
    sliced_term_ii <= term_ii;
    sliced_term_qq <= term_qq;
    sliced_term_qi <= term_qi;
    sliced_term_iq <= term_iq;
    half_line[1]   <= block_half_offset;
    for (int d = 2; d <= ACCUMULATE; d++) begin
      half_line[d] <= half_line[d-1];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol times conjugate decision
  // --------------------------------------------------------------------------
  // A term times L = 1, 3, 5 or 7 is the sum of the term, twice and four
  // times it, the last two enabled by the level bits.

  function automatic logic signed [11:0] scaled(input logic signed [8:0] value, input logic [1:0] level);
    logic signed [11:0] row0;
    logic signed [11:0] row1;
    logic signed [11:0] row2;
    row0 = 12'(value);
    row1 = level[0] ? row0 <<< 1 : '0;
    row2 = level[1] ? row0 <<< 2 : '0;
    return row0 + row1 + row2;
  endfunction

  logic signed [11:0] product_i [4];
  logic signed [11:0] product_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_product
    always_ff @(posedge clk) begin
      product_i[k] <= scaled(sliced_term_ii[k], sliced_level_i[k])
                    + scaled(sliced_term_qq[k], sliced_level_q[k]);
      product_q[k] <= scaled(sliced_term_qi[k], sliced_level_i[k])
                    + scaled(sliced_term_iq[k], sliced_level_q[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Partial sums within the block
  // --------------------------------------------------------------------------

  logic signed [11:0] first_i;
  logic signed [12:0] second_i;
  logic signed [13:0] third_i;
  logic signed [13:0] total_i;
  logic signed [11:0] first_q;
  logic signed [12:0] second_q;
  logic signed [13:0] third_q;
  logic signed [13:0] total_q;

  always_ff @(posedge clk) begin
    first_i  <= product_i[0];
    second_i <= 13'(product_i[0]) + 13'(product_i[1]);
    third_i  <= 14'(product_i[0]) + 14'(product_i[1]) + 14'(product_i[2]);
    total_i  <= 14'(product_i[0]) + 14'(product_i[1]) + 14'(product_i[2]) + 14'(product_i[3]);
    first_q  <= product_q[0];
    second_q <= 13'(product_q[0]) + 13'(product_q[1]);
    third_q  <= 14'(product_q[0]) + 14'(product_q[1]) + 14'(product_q[2]);
    total_q  <= 14'(product_q[0]) + 14'(product_q[1]) + 14'(product_q[2]) + 14'(product_q[3]);
  end

  // --------------------------------------------------------------------------
  // Prefix sum and window
  // --------------------------------------------------------------------------

  logic [POINTS*17-1:0] window_i;
  logic [POINTS*17-1:0] window_q;

  cpe_window #(.POINTS(POINTS)) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (valid_line[ACCUMULATE]),
    .in_first_i     (first_i),
    .in_second_i    (second_i),
    .in_third_i     (third_i),
    .in_total_i     (total_i),
    .in_first_q     (first_q),
    .in_second_q    (second_q),
    .in_third_q     (third_q),
    .in_total_q     (total_q),
    .in_half_offset (half_line[ACCUMULATE]),
    .out_sum_i      (window_i),
    .out_sum_q      (window_q)
  );

  // --------------------------------------------------------------------------
  // Arctangent
  // --------------------------------------------------------------------------

  logic [POINTS*12-1:0] estimate;

  for (genvar j = 0; j < POINTS; j++) begin : g_atan
    cpe_atan #(.WIDTH(17)) u_atan (
      .clk       (clk),
      .in_x      (window_i[17*j +: 17]),
      .in_y      (window_q[17*j +: 17]),
      .out_phase (estimate[12*j +: 12])
    );
  end

  // --------------------------------------------------------------------------
  // Estimate queue
  // --------------------------------------------------------------------------
  // The estimate of block s is computed when block s + 4 passes, so it lands
  // 17 or 18 cycles after block s in legal traffic and is read at 21. Entries
  // are indexed by the valid-block count modulo 4. A read clears the entry's
  // valid bit, so a block whose estimate was dropped at the deadline reads 0.
  // The write of block s and the read of block s - 4 can fall in one cycle,
  // so the write wins.

  logic [1:0]           write_count;
  logic [1:0]           read_count;
  logic                 estimate_valid;
  logic                 read_valid;
  logic [3:0]           queue_full;
  logic [POINTS*12-1:0] queue [4];

  assign estimate_valid = keep_line[ESTIMATE];
  assign read_valid     = valid_line[OUTPUT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count  <= '0;
      queue_full  <= '0;
    end else begin
      write_count <= write_count + 2'(valid_line[ESTIMATE]);
      read_count  <= read_count + 2'(read_valid);
      if (read_valid) begin
        queue_full[read_count] <= 1'b0;
      end
      if (estimate_valid) begin
        queue_full[write_count] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      queue[write_count] <= estimate;
    end
  end

  always_ff @(posedge clk) begin
    out_phase <= queue_full[read_count] ? queue[read_count] : '0;
  end

endmodule
