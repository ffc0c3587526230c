// ============================================================================
// cpe_ring_node.sv  Configuration ring node with in-place answers
// ============================================================================

module cpe_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  output logic [15:0] out_data,
  input  logic        run,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  output logic        table_read,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data
);

  // ==========================================================================
  // Header fields
  // ==========================================================================

  localparam logic [1:0] OP_REG_READ    = 2'd0;
  localparam logic [1:0] OP_REG_WRITE   = 2'd1;
  localparam logic [1:0] OP_TABLE_READ  = 2'd2;
  localparam logic [1:0] OP_TABLE_WRITE = 2'd3;

  logic [4:0] hops;
  logic       broadcast;
  logic       answered;
  logic       error;
  logic [1:0] operation;

  assign hops      = in_data[15:11];
  assign broadcast = in_data[10];
  assign answered  = in_data[9];
  assign error     = in_data[8];
  assign operation = in_data[7:6];

  // ==========================================================================
  // Header decision
  // ==========================================================================

  // A word in a reset cycle is not accepted and passes unchanged.
  logic word;
  logic header;
  logic target;
  logic table_access;
  logic write_access;
  logic refused;
  logic broadcast_refused;
  logic perform;
  logic [15:0] header_out;

  assign word              = in_valid & rst_n;
  assign header            = word & in_sop;
  assign target            = ~broadcast & ~answered & (hops == 5'd0);
  assign table_access      = operation[1];
  assign write_access      = operation[0];
  assign refused           = target & table_access & run;
  assign broadcast_refused = ~answered & broadcast & (~write_access | (table_access & run));
  assign perform           = (target & ~refused) | (~answered & broadcast & ~broadcast_refused);

  // An answered packet passes unchanged, broadcast or not.
  always_comb begin
    header_out = in_data;
    if (!answered) begin
      if (broadcast) begin
        header_out[8] = error | broadcast_refused;
      end else if (hops == 5'd0) begin
        header_out[15:11] = 5'd31;
        header_out[9]     = 1'b1;
        header_out[8]     = error | refused;
      end else begin
        header_out[15:11] = hops - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // word_index counts the words after the header (1 is the address) and
  // saturates at 7. high_half alternates over the data pairs of a table
  // write.
  logic        in_packet;
  logic        acting;
  logic [1:0]  packet_operation;
  logic [2:0]  word_index;
  logic        high_half;
  logic [7:0]  address_q;
  logic [15:0] high_q;
  logic [15:0] low_q;
  logic        read_request;
  logic        write_request;
  logic        body;

  assign body = word & ~in_sop & in_packet;

  logic address_word;
  logic data_word;
  logic table_pair_low;

  assign address_word   = body & acting & (word_index == 3'd1);
  assign data_word      = body & acting & (word_index == 3'd2);
  assign table_pair_low = body & acting & (packet_operation == OP_TABLE_WRITE) & (word_index >= 3'd2) & ~high_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      acting        <= 1'b0;
      read_request  <= 1'b0;
      write_request <= 1'b0;
    end else begin
      read_request  <= address_word & (packet_operation == OP_TABLE_READ);
      write_request <= table_pair_low;
      if (header) begin
        in_packet <= ~in_eop;
        acting    <= perform;
      end else if (word & in_eop) begin
        in_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      packet_operation <= operation;
      word_index       <= 3'd1;
      high_half        <= 1'b1;
    end else if (body) begin
      if (word_index != 3'd7) begin
        word_index <= word_index + 3'd1;
      end
      if (word_index >= 3'd2) begin
        high_half <= ~high_half;
      end
    end

    if (address_word) begin
      address_q <= in_data[7:0];
    end else if (write_request) begin
      address_q <= address_q + 8'd1;
    end

    if (body & (word_index >= 3'd2) & high_half) begin
      high_q <= in_data;
    end
    if (table_pair_low) begin
      low_q <= in_data;
    end
  end

  // ==========================================================================
  // Register and table ports
  // ==========================================================================

  assign reg_write        = data_word & (packet_operation == OP_REG_WRITE);
  assign reg_address      = address_q;
  assign reg_write_data   = in_data;

  assign table_read       = read_request;
  assign table_write      = write_request;
  assign table_address    = address_q;
  assign table_write_data = {high_q, low_q};

  // ==========================================================================
  // Forwarding register
  // ==========================================================================

  logic [15:0] word_out;
  logic        valid_q;
  logic        synced;

  always_comb begin
    word_out = in_data;
    if (header) begin
      word_out = header_out;
    end else if (body & acting) begin
      if (packet_operation == OP_REG_READ && word_index == 3'd2) begin
        word_out = reg_read_data;
      end else if (packet_operation == OP_TABLE_READ && word_index == 3'd4) begin
        word_out = table_read_data[31:16];
      end else if (packet_operation == OP_TABLE_READ && word_index == 3'd5) begin
        word_out = table_read_data[15:0];
      end
    end
  end

  // After a reset the node drops every word up to the next header, so the
  // tail of a packet cut by the reset never reaches the copy below without
  // its header. A copy held in reset stops the ring at itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced  <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      synced  <= synced | header;
      valid_q <= in_valid & (synced | in_sop);
    end
    out_sop  <= in_sop;
    out_eop  <= in_eop;
    out_data <= word_out;
  end

  assign out_valid = valid_q;

endmodule
