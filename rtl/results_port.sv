// ============================================================================
// results_port.sv    Results memory arbiter, row writes and configuration
// ============================================================================

module results_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sequencer rows
  input  logic         row_write_request,
  input  logic [5:0]   row_address,
  input  logic [63:0]  row_data,
  output logic         row_write_grant,

  // Configuration words
  input  logic         results_request,
  input  logic         results_write,
  input  logic [6:0]   results_address,
  input  logic [31:0]  results_write_data,
  output logic         results_grant,
  output logic         results_read_valid,
  output logic [31:0]  results_read_data,

  // Memory pins
  output logic         memory_enable,
  output logic         memory_write,
  output logic [5:0]   memory_address,
  output logic [63:0]  memory_write_data,
  input  logic [63:0]  memory_read_data
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // A configuration word write is a read-modify-write of its row, because the
  // macro is written without a mask. The row is read first and the request is
  // granted only when the merged row is written, so the request still holds
  // the word. Nothing else starts in between, so no row write can fall
  // between the read and the write.
  logic        read_pending_1;
  logic        read_pending_2;
  logic        merge_pending_1;
  logic        merge_pending_2;
  logic        merge_ready;
  logic        port_busy;
  logic        word_half;
  logic        read_grant;

  assign row_write_grant = row_write_request && !port_busy;
  assign read_grant      = results_request && !results_write && !row_write_request && !port_busy;
  assign results_grant   = read_grant || merge_ready;

  // --------------------------------------------------------------------------
  // Memory inputs
  // --------------------------------------------------------------------------

  logic row_read;

  assign row_read = results_request && !row_write_request && !port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable   <= 1'b0;
      memory_write    <= 1'b0;
      memory_address  <= '0;
      read_pending_1  <= 1'b0;
      read_pending_2  <= 1'b0;
      merge_pending_1 <= 1'b0;
      merge_pending_2 <= 1'b0;
      merge_ready     <= 1'b0;
      port_busy       <= 1'b0;
      word_half       <= 1'b0;
    end else begin
      memory_enable   <= 1'b0;
      memory_write    <= 1'b0;
      read_pending_1  <= read_grant;
      read_pending_2  <= read_pending_1;
      merge_pending_1 <= row_read && results_write;
      merge_pending_2 <= merge_pending_1;
      merge_ready     <= merge_pending_2;
      port_busy       <= read_grant || read_pending_1 || (row_read && results_write) || merge_pending_1 || merge_pending_2;

      if (row_write_grant) begin
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
        memory_address <= row_address;
      end else if (row_read) begin
        memory_enable  <= 1'b1;
        memory_address <= results_address[6:1];
        word_half      <= results_address[0];
      end else if (merge_ready) begin
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
      end
    end
  end

  // Write data gate
  // row_write_request is a register of the sequencer, so the enable is two
  // gates from flops.
  logic write_data_load;
  logic write_data_clock;

  assign write_data_load = row_write_grant || merge_ready;

  leaf_clock_gate u_memory_write_data_gate (
    .clk       (clk),
    .enable    (write_data_load),
    .scan_en   (scan_en),
    .gated_clk (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (row_write_grant) begin
      memory_write_data <= row_data;
    end else if (word_half) begin
      memory_write_data <= {results_write_data, memory_read_data[31:0]};
    end else begin
      memory_write_data <= {memory_read_data[63:32], results_write_data};
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The word is ready three cycles after its grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_read_valid <= 1'b0;
    end else begin
      results_read_valid <= read_pending_2;
    end
  end

  assign results_read_data = word_half ? memory_read_data[63:32] : memory_read_data[31:0];

endmodule
