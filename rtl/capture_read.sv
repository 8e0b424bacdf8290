// ============================================================================
// capture_read.sv    Four consecutive samples from the capture banks
// ============================================================================

module capture_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request from timing recovery
  input  logic         read_request,
  input  logic [10:0]  read_index,
  output logic         read_valid,
  output logic [23:0]  read_sample_0,
  output logic [23:0]  read_sample_1,
  output logic [23:0]  read_sample_2,
  output logic [23:0]  read_sample_3,

  // Capture banks, port B
  output logic [3:0]   bank_read_enable,
  output logic [8:0]   bank_read_address_0,
  output logic [8:0]   bank_read_address_1,
  output logic [8:0]   bank_read_address_2,
  output logic [8:0]   bank_read_address_3,
  input  logic [31:0]  bank_read_data_0,
  input  logic [31:0]  bank_read_data_1,
  input  logic [31:0]  bank_read_data_2,
  input  logic [31:0]  bank_read_data_3
);

  // --------------------------------------------------------------------------
  // Bank addresses
  // --------------------------------------------------------------------------

  logic [8:0] row;
  logic [1:0] first_bank;

  assign row        = read_index[10:2];
  assign first_bank = read_index[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= '0;
    end else begin
      bank_read_enable <= {4{read_request}};
    end
  end

  // Bank address gate
  // read_request comes from the timing region, whose gate opens and closes
  // with this one.
  logic bank_read_address_clock;

  leaf_clock_gate u_bank_read_address_gate (
    .clk       (clk),
    .enable    (read_request),
    .scan_en   (scan_en),
    .gated_clk (bank_read_address_clock)
  );

  // Banks below the first bank hold the samples of the next row. The row
  // wraps at 512, so index 2047 is followed by sample 0.
  always_ff @(posedge bank_read_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_address_0 <= '0;
      bank_read_address_1 <= '0;
      bank_read_address_2 <= '0;
      bank_read_address_3 <= '0;
    end else begin
      bank_read_address_0 <= row + 9'(first_bank > 2'd0);
      bank_read_address_1 <= row + 9'(first_bank > 2'd1);
      bank_read_address_2 <= row + 9'(first_bank > 2'd2);
      bank_read_address_3 <= row;
    end
  end

  // --------------------------------------------------------------------------
  // Request pipeline
  // --------------------------------------------------------------------------

  logic [2:0] request_delay;
  logic [1:0] first_bank_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay       <= '0;
      first_bank_delay[0] <= '0;
      first_bank_delay[1] <= '0;
      first_bank_delay[2] <= '0;
    end else begin
      request_delay       <= {request_delay[1:0], read_request};
      first_bank_delay[0] <= first_bank;
      first_bank_delay[1] <= first_bank_delay[0];
      first_bank_delay[2] <= first_bank_delay[1];
    end
  end

  // --------------------------------------------------------------------------
  // Sample order
  // --------------------------------------------------------------------------

  logic [23:0] bank_sample [4];
  logic [1:0]  bank_offset;

  assign bank_sample[0] = bank_read_data_0[23:0];
  assign bank_sample[1] = bank_read_data_1[23:0];
  assign bank_sample[2] = bank_read_data_2[23:0];
  assign bank_sample[3] = bank_read_data_3[23:0];

  assign bank_offset = first_bank_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_delay[2];
    end
  end

  // Sample gates
  // One gate drives a root buffer and one level of eight leaf buffers, which
  // clock at most 64 flops, so the 96 sample flops take two gates on the
  // one enable.
  logic read_sample_low_clock;
  logic read_sample_high_clock;

  leaf_clock_gate u_read_sample_low_gate (
    .clk       (clk),
    .enable    (request_delay[2]),
    .scan_en   (scan_en),
    .gated_clk (read_sample_low_clock)
  );

  leaf_clock_gate u_read_sample_high_gate (
    .clk       (clk),
    .enable    (request_delay[2]),
    .scan_en   (scan_en),
    .gated_clk (read_sample_high_clock)
  );

  always_ff @(posedge read_sample_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_sample_0 <= '0;
      read_sample_1 <= '0;
    end else begin
      read_sample_0 <= bank_sample[bank_offset];
      read_sample_1 <= bank_sample[bank_offset + 2'd1];
    end
  end

  always_ff @(posedge read_sample_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_sample_2 <= '0;
      read_sample_3 <= '0;
    end else begin
      read_sample_2 <= bank_sample[bank_offset + 2'd2];
      read_sample_3 <= bank_sample[bank_offset + 2'd3];
    end
  end

endmodule
