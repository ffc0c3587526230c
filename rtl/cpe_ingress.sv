// ============================================================================
// cpe_ingress.sv  Input registers, block index and side-band decode
// ============================================================================

module cpe_ingress (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        w_valid,
  input  logic        w_sof,
  input  logic [63:0] w_data,
  input  logic        run,
  input  logic [7:0]  frame_blocks,
  output logic [7:0]  table_address,
  input  logic [31:0] pattern,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_early,
  output logic [63:0] out_data,
  output logic [7:0]  out_tag,
  output logic [7:0]  out_pilot,
  output logic        frame_start,
  output logic        early_error
);

  // ==========================================================================
  // Input registers (cycle 1)
  // ==========================================================================

  // A block or frame start in a reset cycle is dropped here, at the pin.
  logic        valid_q;
  logic        sof_q;
  logic        run_q;
  logic [7:0]  frame_blocks_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      valid_q <= 1'b0;
      sof_q   <= 1'b0;
    end else begin
      valid_q <= w_valid;
      sof_q   <= w_sof;
    end
    run_q          <= run;
    frame_blocks_q <= frame_blocks;
    data_q         <= w_data;
  end

  // ==========================================================================
  // Acceptance and block index
  // ==========================================================================

  // at_end is set while the previous valid block closed its frame.
  logic       active;
  logic [7:0] next_index;
  logic [7:0] frame_last;
  logic       at_end;

  logic       accept;
  logic [7:0] index;
  logic [7:0] index_last;
  logic       wrap;
  logic [7:0] index_after;
  logic       early;

  assign accept      = valid_q & run_q & (active | sof_q);
  assign index       = sof_q ? 8'd0 : next_index;
  assign index_last  = sof_q ? frame_blocks_q : frame_last;
  assign wrap        = index == index_last;
  assign index_after = wrap ? 8'd0 : index + 8'd1;
  assign early       = accept & sof_q & active & ~at_end;
  assign frame_start = accept & sof_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      next_index <= 8'd0;
      frame_last <= 8'hFF;
      at_end     <= 1'b0;
    end else begin
      active <= run_q & (active | accept);
      if (accept) begin
        next_index <= index_after;
        frame_last <= index_last;
        at_end     <= wrap;
      end
    end
  end

  // ==========================================================================
  // Pattern read (cycle 0)
  // ==========================================================================

  // The block on the pins reads its word now, so the word is registered by
  // cycle 2. Its index follows from the block in the input registers.
  logic [7:0] coming_index;

  assign coming_index  = accept ? index_after : next_index;
  assign table_address = w_sof ? 8'd0 : coming_index;

  // ==========================================================================
  // Output registers (cycle 2)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= accept;
    end
    out_sof   <= sof_q;
    out_early <= early;
    out_data  <= data_q;
  end

  // A block that left the input registers before reset sets no status.
  assign early_error = out_valid & out_early & rst_n;

  // ==========================================================================
  // Side-band decode
  // ==========================================================================

  // Bubbles carry a zero side-band, which keeps unknown pattern words out
  // of the stages while the table is idle.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] format;
      logic       pilot_slot;
      format     = pattern[8*slot +: 2];
      pilot_slot = pattern[8*slot + 2];
      if (!out_valid) begin
        out_tag[2*slot +: 2] = 2'd0;
      end else if (pilot_slot) begin
        out_tag[2*slot +: 2] = 2'd3;
      end else if (format == 2'd3) begin
        out_tag[2*slot +: 2] = 2'd0;
      end else begin
        out_tag[2*slot +: 2] = format;
      end
      out_pilot[2*slot +: 2] = out_valid ? pattern[8*slot + 3 +: 2] : 2'd0;
    end
  end

endmodule
