// ============================================================================
// cpe_settings.sv  Settings copy shared by both ML stages
// ============================================================================

module cpe_settings #(
  parameter int HOLD_CYCLES = 64
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       frame_start,
  input  logic [4:0] n1,
  input  logic [4:0] n2,
  input  logic [7:0] thresh_16qam,
  input  logic [7:0] thresh_64qam_low,
  input  logic [7:0] thresh_64qam_mid,
  input  logic [7:0] thresh_64qam_high,
  output logic       load,
  output logic [4:0] copy_n1,
  output logic [4:0] copy_n2,
  output logic [7:0] copy_thresh_16qam,
  output logic [7:0] copy_thresh_64qam_low,
  output logic [7:0] copy_thresh_64qam_mid,
  output logic [7:0] copy_thresh_64qam_high
);

  // ==========================================================================
  // Copy control
  // ==========================================================================

  // A frame start takes a copy only once the previous copy has reached the
  // second ML stage, so that both stages slice every frame with one set.
  // hold_count runs from the copy until the block that carries its tag has
  // entered ML2, HOLD_CYCLES cycles after the copy is written.
  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic [COUNT_BITS-1:0] hold_count;
  logic                  take;

  assign take = frame_start & (hold_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      load       <= 1'b0;
    end else begin
      if (take) begin
        hold_count <= COUNT_BITS'(HOLD_CYCLES);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
      load <= take;
    end
  end

  // ==========================================================================
  // Copy behind a clock gate
  // ==========================================================================

  // The gate opens at a copy and throughout reset, which loads the reset
  // values of the registers.
  logic copy_clk;

  cpe_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_n1                <= 5'd8;
      copy_n2                <= 5'd8;
      copy_thresh_16qam      <= 8'h40;
      copy_thresh_64qam_low  <= 8'h20;
      copy_thresh_64qam_mid  <= 8'h40;
      copy_thresh_64qam_high <= 8'h60;
    end else begin
      copy_n1                <= n1;
      copy_n2                <= n2;
      copy_thresh_16qam      <= thresh_16qam;
      copy_thresh_64qam_low  <= thresh_64qam_low;
      copy_thresh_64qam_mid  <= thresh_64qam_mid;
      copy_thresh_64qam_high <= thresh_64qam_high;
    end
  end

endmodule
