// ============================================================================
// carrier_loop.sv    Carrier phase and frequency with wind-back
// ============================================================================

module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,

  // Pass control
  input  logic               clear,
  input  logic               start_load,
  input  logic [23:0]        start_accumulator,
  input  logic               fill_step,
  input  logic               windback_start,
  input  logic [15:0]        windback_symbols,
  output logic               windback_done,

  // Loop update from the phase detector
  input  logic               phase_error_valid,
  input  logic signed [17:0] phase_error,
  input  logic [3:0]         proportional_shift,
  input  logic [3:0]         integral_shift,

  output logic [23:0]        frequency,
  output logic [23:0]        accumulator,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine,
  output logic               busy
);

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  logic signed [25:0] scaled_error;
  logic signed [25:0] integral_term;
  logic signed [26:0] frequency_sum;
  logic signed [23:0] frequency_next;
  logic [23:0]        proportional_term;
  logic               phase_step;

  assign scaled_error  = {phase_error, 8'h00};
  assign integral_term = scaled_error >>> integral_shift;
  assign frequency_sum = 27'(signed'(frequency)) + 27'(integral_term);

  always_comb begin
    if (frequency_sum > 27'sd8388607) begin
      frequency_next = 24'sd8388607;
    end else if (frequency_sum < -27'sd8388608) begin
      frequency_next = -24'sd8388608;
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  // The phase step uses the frequency already updated by the same symbol
  always_ff @(posedge clk) begin
    if (phase_error_valid) begin
      proportional_term <= 24'(scaled_error >>> proportional_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Wind-back product
  // --------------------------------------------------------------------------

  // J x freq mod 2^24 by shift and add, one multiplier bit per cycle
  logic        windback_active;
  logic [15:0] multiplier;
  logic [23:0] multiplicand;
  logic [23:0] product;
  logic        windback_apply;

  always_ff @(posedge clk) begin
    if (windback_start) begin
      multiplier   <= windback_symbols;
      multiplicand <= frequency;
      product      <= '0;
    end else if (windback_active) begin
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
    end
  end

  assign windback_apply = windback_active && (multiplier == '0);

  // --------------------------------------------------------------------------
  // Frequency and phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency       <= '0;
      accumulator     <= '0;
      phase_step      <= 1'b0;
      windback_active <= 1'b0;
      windback_done   <= 1'b0;
    end else begin
      phase_step    <= phase_error_valid;
      windback_done <= windback_apply;
      if (windback_start) begin
        windback_active <= 1'b1;
      end else if (windback_apply) begin
        windback_active <= 1'b0;
      end

      if (clear) begin
        frequency <= '0;
      end else if (phase_error_valid) begin
        frequency <= frequency_next;
      end

      if (clear) begin
        accumulator <= '0;
      end else if (start_load) begin
        accumulator <= start_accumulator;
      end else if (windback_apply) begin
        accumulator <= accumulator - product;
      end else if (fill_step) begin
        accumulator <= accumulator + frequency;
      end else if (phase_step) begin
        accumulator <= accumulator + frequency + proportional_term;
      end
    end
  end

  assign busy = phase_error_valid || phase_step || windback_active;

  // --------------------------------------------------------------------------
  // Sine and cosine of the phase
  // --------------------------------------------------------------------------

  sine_table u_sine_table (
    .clk    (clk),
    .index  (accumulator[23:14]),
    .cosine (cosine),
    .sine   (sine)
  );

endmodule
