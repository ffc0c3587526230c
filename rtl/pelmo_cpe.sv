// ============================================================================
// pelmo_cpe.sv  Carrier phase estimator macro top
// ============================================================================

module pelmo_cpe #(
  parameter int ESTIMATE_POINTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        w_scan_en,
  input  logic        w_valid,
  input  logic        w_sof,
  input  logic [63:0] w_data,
  output logic        e_valid,
  output logic        e_sof,
  output logic [63:0] e_data,
  output logic [7:0]  e_fmt,
  input  logic        n_cfg_valid,
  input  logic        n_cfg_sop,
  input  logic        n_cfg_eop,
  input  logic [15:0] n_cfg_data,
  input  logic [7:0]  n_scan_in,
  output logic        s_cfg_valid,
  output logic        s_cfg_sop,
  output logic        s_cfg_eop,
  output logic [15:0] s_cfg_data,
  output logic [7:0]  s_scan_out
);

  // Side-band delays from the ingress to ML1 and from ML1 to ML2
  localparam int PILOT_SIDE_DELAY = 39;
  localparam int ML1_SIDE_DELAY   = 25;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // Everything except the port registers, the ring node and the register
  // file runs from this copy, so the pin itself only fans out to a few flops.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign s_scan_out = '0;

  // ==========================================================================
  // Configuration ring and registers
  // ==========================================================================

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        ring_table_read;
  logic        ring_table_write;
  logic [7:0]  ring_table_address;
  logic [31:0] ring_table_write_data;
  logic [31:0] pattern_word;

  logic        run;
  logic [7:0]  frame_blocks;
  logic [4:0]  n1;
  logic [4:0]  n2;
  logic [7:0]  thresh_16qam;
  logic [7:0]  thresh_64qam_low;
  logic [7:0]  thresh_64qam_mid;
  logic [7:0]  thresh_64qam_high;
  logic        early_error;
  logic        grid_error;

  cpe_ring_node u_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (n_cfg_valid),
    .in_sop             (n_cfg_sop),
    .in_eop             (n_cfg_eop),
    .in_data            (n_cfg_data),
    .out_valid          (s_cfg_valid),
    .out_sop            (s_cfg_sop),
    .out_eop            (s_cfg_eop),
    .out_data           (s_cfg_data),
    .run                (run),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .table_read         (ring_table_read),
    .table_write        (ring_table_write),
    .table_address      (ring_table_address),
    .table_write_data   (ring_table_write_data),
    .table_read_data    (pattern_word)
  );

  cpe_registers u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (w_scan_en),
    .write_enable       (reg_write),
    .address            (reg_address),
    .write_data         (reg_write_data),
    .read_data          (reg_read_data),
    .set_early          (early_error),
    .set_grid_error     (grid_error),
    .run                (run),
    .frame_blocks       (frame_blocks),
    .n1                 (n1),
    .n2                 (n2),
    .thresh_16qam       (thresh_16qam),
    .thresh_64qam_low   (thresh_64qam_low),
    .thresh_64qam_mid   (thresh_64qam_mid),
    .thresh_64qam_high  (thresh_64qam_high)
  );

  // ==========================================================================
  // Ingress and pattern table (blocks leave in cycle 2)
  // ==========================================================================

  logic [7:0]  stream_address;
  logic        ingress_valid;
  logic        ingress_sof;
  logic        ingress_early;
  logic [63:0] ingress_data;
  logic [7:0]  ingress_tag;
  logic [7:0]  ingress_pilot;
  logic        ingress_frame_start;
  logic        ingress_load;
  logic [4:0]  copy_n1;
  logic [4:0]  copy_n2;
  logic [7:0]  copy_thresh_16qam;
  logic [7:0]  copy_thresh_64qam_low;
  logic [7:0]  copy_thresh_64qam_mid;
  logic [7:0]  copy_thresh_64qam_high;

  cpe_pattern_table u_pattern (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (w_scan_en),
    .run                (run),
    .stream_address     (stream_address),
    .ring_read          (ring_table_read),
    .ring_write         (ring_table_write),
    .ring_address       (ring_table_address),
    .ring_write_data    (ring_table_write_data),
    .read_data          (pattern_word)
  );

  cpe_ingress u_ingress (
    .clk                (clk),
    .pin_rst_n          (rst_n),
    .rst_n              (rst_q),
    .w_valid            (w_valid),
    .w_sof              (w_sof),
    .w_data             (w_data),
    .run                (run),
    .frame_blocks       (frame_blocks),
    .table_address      (stream_address),
    .pattern            (pattern_word),
    .out_valid          (ingress_valid),
    .out_sof            (ingress_sof),
    .out_early          (ingress_early),
    .out_data           (ingress_data),
    .out_tag            (ingress_tag),
    .out_pilot          (ingress_pilot),
    .frame_start        (ingress_frame_start),
    .early_error        (early_error)
  );

  // The copy's tag enters the pipeline beside the frame start in cycle 2 and
  // reaches ML2 after both side-band delays, which bounds the copy's hold.
  cpe_settings #(
    .HOLD_CYCLES        (PILOT_SIDE_DELAY + ML1_SIDE_DELAY)
  ) u_settings (
    .clk                    (clk),
    .rst_n                  (rst_q),
    .scan_en                (w_scan_en),
    .frame_start            (ingress_frame_start),
    .n1                     (n1),
    .n2                     (n2),
    .thresh_16qam           (thresh_16qam),
    .thresh_64qam_low       (thresh_64qam_low),
    .thresh_64qam_mid       (thresh_64qam_mid),
    .thresh_64qam_high      (thresh_64qam_high),
    .load                   (ingress_load),
    .copy_n1                (copy_n1),
    .copy_n2                (copy_n2),
    .copy_thresh_16qam      (copy_thresh_16qam),
    .copy_thresh_64qam_low  (copy_thresh_64qam_low),
    .copy_thresh_64qam_mid  (copy_thresh_64qam_mid),
    .copy_thresh_64qam_high (copy_thresh_64qam_high)
  );

  // ==========================================================================
  // Pilot stage, buffer A and pilot rotator (cycles 2 to 41)
  // ==========================================================================

  logic [11:0] pilot_phase;
  logic [63:0] hold_pilot_data;
  logic        ml1_valid;
  logic        ml1_sof;
  logic        ml1_load;
  logic [7:0]  ml1_tag;
  logic [7:0]  ml1_pilot;
  logic [63:0] ml1_data;

  cpe_pilot u_pilot (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (w_scan_en),
    .in_valid           (ingress_valid),
    .in_early           (ingress_early),
    .in_data            (ingress_data),
    .in_tag             (ingress_tag),
    .in_pilot           (ingress_pilot),
    .out_phase          (pilot_phase),
    .grid_error         (grid_error)
  );

  cpe_delay #(
    .DELAY              (36),
    .SIDE_DELAY         (PILOT_SIDE_DELAY),
    .CARRY_PILOT        (1)
  ) u_hold_pilot (
    .clk                (clk),
    .rst_n              (rst_q),
    .in_valid           (ingress_valid),
    .in_sof             (ingress_sof),
    .in_load            (ingress_load),
    .in_tag             (ingress_tag),
    .in_pilot           (ingress_pilot),
    .in_data            (ingress_data),
    .out_data           (hold_pilot_data),
    .out_valid          (ml1_valid),
    .out_sof            (ml1_sof),
    .out_load           (ml1_load),
    .out_tag            (ml1_tag),
    .out_pilot          (ml1_pilot)
  );

  cpe_rotator #(
    .PHASES             (1)
  ) u_rot_pilot (
    .clk                (clk),
    .in_data            (hold_pilot_data),
    .in_phase           (pilot_phase),
    .out_data           (ml1_data)
  );

  // ==========================================================================
  // First ML stage, buffer B and rotator (cycles 41 to 66)
  // ==========================================================================

  logic [ESTIMATE_POINTS*12-1:0] ml1_phase;
  logic [63:0] hold_ml1_data;
  logic        ml2_valid;
  logic        ml2_sof;
  logic        ml2_load;
  logic [7:0]  ml2_tag;
  logic [7:0]  ml2_pilot;
  logic [63:0] ml2_data;

  cpe_ml #(
    .POINTS             (ESTIMATE_POINTS)
  ) u_ml1 (
    .clk                   (clk),
    .rst_n                 (rst_q),
    .scan_en               (w_scan_en),
    .in_valid              (ml1_valid),
    .in_load               (ml1_load),
    .in_data               (ml1_data),
    .in_tag                (ml1_tag),
    .in_pilot              (ml1_pilot),
    .cfg_n                 (copy_n1),
    .cfg_thresh_16qam      (copy_thresh_16qam),
    .cfg_thresh_64qam_low  (copy_thresh_64qam_low),
    .cfg_thresh_64qam_mid  (copy_thresh_64qam_mid),
    .cfg_thresh_64qam_high (copy_thresh_64qam_high),
    .out_phase             (ml1_phase)
  );

  cpe_delay #(
    .DELAY              (22),
    .SIDE_DELAY         (ML1_SIDE_DELAY),
    .CARRY_PILOT        (1)
  ) u_hold_ml1 (
    .clk                (clk),
    .rst_n              (rst_q),
    .in_valid           (ml1_valid),
    .in_sof             (ml1_sof),
    .in_load            (ml1_load),
    .in_tag             (ml1_tag),
    .in_pilot           (ml1_pilot),
    .in_data            (ml1_data),
    .out_data           (hold_ml1_data),
    .out_valid          (ml2_valid),
    .out_sof            (ml2_sof),
    .out_load           (ml2_load),
    .out_tag            (ml2_tag),
    .out_pilot          (ml2_pilot)
  );

  cpe_rotator #(
    .PHASES             (ESTIMATE_POINTS)
  ) u_rot_ml1 (
    .clk                (clk),
    .in_data            (hold_ml1_data),
    .in_phase           (ml1_phase),
    .out_data           (ml2_data)
  );

  // ==========================================================================
  // Second ML stage, buffer C and output rotator (cycles 66 to 91)
  // ==========================================================================

  logic [ESTIMATE_POINTS*12-1:0] ml2_phase;
  logic [63:0] hold_ml2_data;
  logic        out_valid;
  logic        out_sof;
  logic [7:0]  out_tag;
  logic [63:0] out_data;

  cpe_ml #(
    .POINTS             (ESTIMATE_POINTS)
  ) u_ml2 (
    .clk                   (clk),
    .rst_n                 (rst_q),
    .scan_en               (w_scan_en),
    .in_valid              (ml2_valid),
    .in_load               (ml2_load),
    .in_data               (ml2_data),
    .in_tag                (ml2_tag),
    .in_pilot              (ml2_pilot),
    .cfg_n                 (copy_n2),
    .cfg_thresh_16qam      (copy_thresh_16qam),
    .cfg_thresh_64qam_low  (copy_thresh_64qam_low),
    .cfg_thresh_64qam_mid  (copy_thresh_64qam_mid),
    .cfg_thresh_64qam_high (copy_thresh_64qam_high),
    .out_phase             (ml2_phase)
  );

  // Pilot values are not needed past the second slicer.
  cpe_delay #(
    .DELAY              (22),
    .SIDE_DELAY         (25),
    .CARRY_PILOT        (0),
    .CARRY_LOAD         (0)
  ) u_hold_ml2 (
    .clk                (clk),
    .rst_n              (rst_q),
    .in_valid           (ml2_valid),
    .in_sof             (ml2_sof),
    .in_load            (1'b0),
    .in_tag             (ml2_tag),
    .in_pilot           (8'd0),
    .in_data            (ml2_data),
    .out_data           (hold_ml2_data),
    .out_valid          (out_valid),
    .out_sof            (out_sof),
    .out_load           (),
    .out_tag            (out_tag),
    .out_pilot          ()
  );

  cpe_rotator #(
    .PHASES             (ESTIMATE_POINTS)
  ) u_rot_out (
    .clk                (clk),
    .in_data            (hold_ml2_data),
    .in_phase           (ml2_phase),
    .out_data           (out_data)
  );

  // ==========================================================================
  // Egress (block on e_ in cycle 92)
  // ==========================================================================

  cpe_egress u_egress (
    .clk                (clk),
    .pin_rst_n          (rst_n),
    .rst_n              (rst_q),
    .in_valid           (out_valid),
    .in_sof             (out_sof),
    .in_tag             (out_tag),
    .in_data            (out_data),
    .e_valid            (e_valid),
    .e_sof              (e_sof),
    .e_fmt              (e_fmt),
    .e_data             (e_data)
  );

endmodule
