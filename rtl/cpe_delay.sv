// ============================================================================
// cpe_delay.sv  Symbol buffer in a register file with side-band
// ============================================================================

module cpe_delay #(
  parameter int DELAY       = 36,
  parameter int SIDE_DELAY  = 39,
  parameter bit CARRY_PILOT = 1,
  parameter bit CARRY_LOAD  = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_load,
  input  logic [7:0]  in_tag,
  input  logic [7:0]  in_pilot,
  input  logic [63:0] in_data,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_load,
  output logic [7:0]  out_tag,
  output logic [7:0]  out_pilot
);

  // ==========================================================================
  // Symbols in the register file
  // ==========================================================================

  // A block is written in its input cycle, read DELAY - 2 cycles later and
  // its read data registered, so it sits in data_q DELAY cycles after input.
  localparam int          READ_LAG   = DELAY - 2;
  localparam logic [5:0]  READ_START = 6'(64 - READ_LAG);

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address  <= READ_START;
    end else begin
      write_address <= write_address + 6'd1;
      read_address  <= read_address + 6'd1;
    end
  end

  // Writes stop during reset, so the contents survive it.
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rst_n),
    .wen_in    (rst_n),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (in_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  always_ff @(posedge clk) begin
    data_q <= read_data;
  end

  assign out_data = data_q;

  // ==========================================================================
  // Side-band in flops, aligned with the rotator after the buffer
  // ==========================================================================

  logic [SIDE_DELAY-1:0] valid_line;
  logic [SIDE_DELAY-1:0] sof_line;
  logic [7:0]            tag_line [SIDE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[SIDE_DELAY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    sof_line    <= {sof_line[SIDE_DELAY-2:0], in_sof};
    tag_line[0] <= in_tag;
    for (int stage = 1; stage < SIDE_DELAY; stage++) begin
      tag_line[stage] <= tag_line[stage-1];
    end
  end

  assign out_valid = valid_line[SIDE_DELAY-1];
  assign out_sof   = sof_line[SIDE_DELAY-1];
  assign out_tag   = tag_line[SIDE_DELAY-1];

  generate
    if (CARRY_PILOT) begin : g_pilot
      logic [7:0] pilot_line [SIDE_DELAY];

      always_ff @(posedge clk) begin
        pilot_line[0] <= in_pilot;
        for (int stage = 1; stage < SIDE_DELAY; stage++) begin
          pilot_line[stage] <= pilot_line[stage-1];
        end
      end

      assign out_pilot = pilot_line[SIDE_DELAY-1];
    end else begin : g_no_pilot
      assign out_pilot = 8'd0;
    end
  endgenerate

  // Like the frame start, the settings tag counts only with the valid bit,
  // which reset clears.
  generate
    if (CARRY_LOAD) begin : g_load
      logic [SIDE_DELAY-1:0] load_line;

      always_ff @(posedge clk) begin
        load_line <= {load_line[SIDE_DELAY-2:0], in_load};
      end

      assign out_load = load_line[SIDE_DELAY-1];
    end else begin : g_no_load
      assign out_load = 1'b0;
    end
  endgenerate

endmodule
