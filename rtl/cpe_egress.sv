// ============================================================================
// cpe_egress.sv  East output registers with bubble clearing
// ============================================================================

module cpe_egress (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [7:0]  in_tag,
  input  logic [63:0] in_data,
  output logic        e_valid,
  output logic        e_sof,
  output logic [7:0]  e_fmt,
  output logic [63:0] e_data
);

  // Either reset empties the output, so no block in flight when the pin
  // falls can leave after it. The outputs are plain registers, so in the
  // first reset cycle they still show the block launched before it.
  logic        leave;
  logic        valid_q;
  logic        sof_q;
  logic [7:0]  fmt_q;
  logic [63:0] data_q;

  assign leave = in_valid & pin_rst_n & rst_n;

  always_ff @(posedge clk) begin
    valid_q <= leave;
    sof_q   <= leave & in_sof;
    fmt_q   <= leave ? in_tag : 8'd0;
    data_q  <= leave ? in_data : 64'd0;
  end

  assign e_valid = valid_q;
  assign e_sof   = sof_q;
  assign e_fmt   = fmt_q;
  assign e_data  = data_q;

endmodule
