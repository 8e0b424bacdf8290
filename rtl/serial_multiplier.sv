// ============================================================================
// serial_multiplier.sv    Bit-serial sum of two unsigned products
// ============================================================================

module serial_multiplier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [23:0]  multiplicand_0,
  input  logic [23:0]  multiplier_0,
  input  logic [23:0]  multiplicand_1,
  input  logic [23:0]  multiplier_1,
  output logic         done,
  output logic [47:0]  product
);

  // --------------------------------------------------------------------------
  // Shift-and-add, least significant multiplier bit first
  // --------------------------------------------------------------------------

  // The multiplicands must stay steady until done, and the sum of the two
  // products must fit in 48 bits. The high part stays below the sum of the
  // multiplicands. The low part holds the first multiplier and takes one
  // product bit per step as the multiplier shifts out.
  logic        running;
  logic [4:0]  steps_left;
  logic [24:0] high;
  logic [23:0] low;
  logic [23:0] second_multiplier;
  logic [25:0] sum;

  assign sum = 26'(high)
             + (low[0]               ? 26'(multiplicand_0) : 26'd0)
             + (second_multiplier[0] ? 26'(multiplicand_1) : 26'd0);

  assign product = {high[23:0], low};

  // Product gates
  logic product_load;
  logic product_clock;
  logic multiplier_clock;

  assign product_load = start || running;

  leaf_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  // The second multiplier and the step count have a gate of their own on
  // the same enable, because a gate's buffer and one level of leaf buffers
  // serve at most 64 flops
  leaf_clock_gate u_multiplier_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (multiplier_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
      low  <= '0;
    end else if (running) begin
      high <= sum[25:1];
      low  <= {sum[0], low[23:1]};
    end else begin
      high <= '0;
      low  <= multiplier_0;
    end
  end

  always_ff @(posedge multiplier_clock or negedge rst_n) begin
    if (!rst_n) begin
      steps_left        <= '0;
      second_multiplier <= '0;
    end else if (running) begin
      second_multiplier <= second_multiplier >> 1;
      steps_left        <= steps_left - 5'd1;
    end else begin
      steps_left        <= 5'd24;
      second_multiplier <= multiplier_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start && !running) begin
        running <= 1'b1;
      end else if (running && steps_left == 5'd1) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

endmodule
