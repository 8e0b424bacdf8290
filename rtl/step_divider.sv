// ============================================================================
// step_divider.sv    Restoring divider for the interpolator step
// ============================================================================

module step_divider (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [23:0]  increment,
  input  logic         increment_large,
  output logic         busy,
  output logic [18:0]  step
);

  // --------------------------------------------------------------------------
  // Quotient of 2^39 by the increment
  // --------------------------------------------------------------------------

  // Up to an increment of 2^20 the quotient does not fit in 19 bits and the
  // step is limited. Above it, 2^39 >> 19 = 2^20 is already less than the
  // increment, so only the 19 low quotient bits are developed. The owner of
  // the increment register compares it with 2^20 as it loads it, and
  // increment_large holds the result, so that both gate enables stay
  // shallow.
  localparam logic [24:0] FIRST_REMAINDER = 25'(1) << 20;

  logic [24:0] remainder;
  logic [24:0] doubled;
  logic [24:0] reduced;
  logic        fits;
  logic [4:0]  bits_left;

  assign doubled = {remainder[23:0], 1'b0};
  assign reduced = doubled - {1'b0, increment};
  assign fits    = doubled >= {1'b0, increment};

  // Remainder gate
  logic remainder_load;
  logic remainder_clock;

  assign remainder_load = busy || (start && increment_large);

  leaf_clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    (remainder_load),
    .scan_en   (scan_en),
    .gated_clk (remainder_clock)
  );

  always_ff @(posedge remainder_clock or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      bits_left <= '0;
    end else if (busy) begin
      remainder <= fits ? reduced : doubled;
      bits_left <= bits_left - 5'd1;
    end else begin
      remainder <= FIRST_REMAINDER;
      bits_left <= 5'd19;
    end
  end

  // Step gate
  logic step_load;
  logic step_clock;

  assign step_load = busy || (start && !increment_large);

  leaf_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (busy) begin
      step <= {step[17:0], fits};
    end else begin
      step <= '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start && !busy && increment_large) begin
      busy <= 1'b1;
    end else if (busy && bits_left == 5'd1) begin
      busy <= 1'b0;
    end
  end

endmodule
