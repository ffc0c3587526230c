// ============================================================================
// mutant_macros.sv  Memory stand-ins for the mutant equivalence runs
// ============================================================================

// Each read returns read_word, which the proof leaves unconnected and drives
// from a free input. The output holds while the memory is idle, as in the
// project's models, so a register behind it can't tell the two apart.

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  (* keep *) input  logic [7:0]  addr_in,
  (* keep *) input  logic        we_in,
  (* keep *) input  logic [31:0] wd_in,
  (* keep *) input  logic        clk,
  (* keep *) input  logic        ce_in,
  input  logic [31:0] read_word
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

endmodule

module fakeregfile_64x64 (
  (* keep *) input  logic        rclk,
  (* keep *) input  logic        wclk,
  (* keep *) input  logic        ren_in,
  (* keep *) input  logic        wen_in,
  (* keep *) input  logic [5:0]  raddr_in,
  (* keep *) input  logic [5:0]  waddr_in,
  (* keep *) input  logic [63:0] wdata_in,
  (* keep *) input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out,
  input  logic [63:0] read_word
);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
endmodule
