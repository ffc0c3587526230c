// ============================================================================
// cpe_registers.sv  Configuration and status registers
// ============================================================================

module cpe_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        set_early,
  input  logic        set_grid_error,
  output logic        run,
  output logic [7:0]  frame_blocks,
  output logic [4:0]  n1,
  output logic [4:0]  n2,
  output logic [7:0]  thresh_16qam,
  output logic [7:0]  thresh_64qam_low,
  output logic [7:0]  thresh_64qam_mid,
  output logic [7:0]  thresh_64qam_high
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID                = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL           = 8'h01;
  localparam logic [7:0]  ADDRESS_FRAME_BLOCKS      = 8'h02;
  localparam logic [7:0]  ADDRESS_N1                = 8'h03;
  localparam logic [7:0]  ADDRESS_N2                = 8'h04;
  localparam logic [7:0]  ADDRESS_THRESH_16QAM      = 8'h05;
  localparam logic [7:0]  ADDRESS_THRESH_64QAM_LOW  = 8'h06;
  localparam logic [7:0]  ADDRESS_THRESH_64QAM_MID  = 8'h07;
  localparam logic [7:0]  ADDRESS_THRESH_64QAM_HIGH = 8'h08;
  localparam logic [7:0]  ADDRESS_STATUS            = 8'h09;

  localparam logic [15:0] IDENTIFICATION            = 16'hCE01;

  // ==========================================================================
  // Settings behind a clock gate
  // ==========================================================================

  // The gate opens on a settings write and throughout reset, so reset
  // values load even though nothing else clocks these flops.
  logic settings_write;
  logic settings_clk;

  assign settings_write = write_enable & (address >= ADDRESS_CONTROL) & (address <= ADDRESS_THRESH_64QAM_HIGH);

  cpe_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      run               <= 1'b1;
      frame_blocks      <= 8'hFF;
      n1                <= 5'd8;
      n2                <= 5'd8;
      thresh_16qam      <= 8'h40;
      thresh_64qam_low  <= 8'h20;
      thresh_64qam_mid  <= 8'h40;
      thresh_64qam_high <= 8'h60;
    end else if (write_enable) begin
      case (address)
        ADDRESS_CONTROL:           run               <= write_data[0];
        ADDRESS_FRAME_BLOCKS:      frame_blocks      <= write_data[7:0];
        ADDRESS_N1:                n1                <= write_data[4:0];
        ADDRESS_N2:                n2                <= write_data[4:0];
        ADDRESS_THRESH_16QAM:      thresh_16qam      <= write_data[7:0];
        ADDRESS_THRESH_64QAM_LOW:  thresh_64qam_low  <= write_data[7:0];
        ADDRESS_THRESH_64QAM_MID:  thresh_64qam_mid  <= write_data[7:0];
        ADDRESS_THRESH_64QAM_HIGH: thresh_64qam_high <= write_data[7:0];
        default:                   ;
      endcase
    end
  end

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  // A bit set by the datapath in the cycle of a clearing write stays set.
  // Reset sets bit 2, so that software can see a reset that cut a table
  // load after it cleared the bit.
  logic [2:0] status;
  logic [2:0] status_clear;

  assign status_clear = (write_enable && address == ADDRESS_STATUS) ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 3'b100;
    end else begin
      status <= (status & ~status_clear) | {1'b0, set_grid_error, set_early};
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    case (address)
      ADDRESS_ID:                read_data = IDENTIFICATION;
      ADDRESS_CONTROL:           read_data = {15'd0, run};
      ADDRESS_FRAME_BLOCKS:      read_data = {8'd0, frame_blocks};
      ADDRESS_N1:                read_data = {11'd0, n1};
      ADDRESS_N2:                read_data = {11'd0, n2};
      ADDRESS_THRESH_16QAM:      read_data = {8'd0, thresh_16qam};
      ADDRESS_THRESH_64QAM_LOW:  read_data = {8'd0, thresh_64qam_low};
      ADDRESS_THRESH_64QAM_MID:  read_data = {8'd0, thresh_64qam_mid};
      ADDRESS_THRESH_64QAM_HIGH: read_data = {8'd0, thresh_64qam_high};
      ADDRESS_STATUS:            read_data = {13'd0, status};
      default:                   read_data = 16'd0;
    endcase
  end

endmodule
