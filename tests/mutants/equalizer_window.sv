// ============================================================================
// equalizer_window.sv    Equalizer outputs only inside a pass
// ============================================================================

// The rule that the sequencer proof assumes: output_valid and pass_done are
// low except in a pass, which opens in the cycle after the pass_start pulse
// and closes after the pass_done pulse. The sequencer gives one pass_start
// pulse a pass and waits for pass_done, which the sequencer proof checks.

module equalizer_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Attempt and pass control
  input  logic        attempt_start,
  input  logic        warm_start,
  input  logic [2:0]  channel,
  input  logic        pass_start,
  input  logic        pass_dd,
  input  logic        dd_first,
  input  logic        pass_centre,
  input  logic [3:0]  centre_half,
  input  logic [2:0]  order,
  input  logic [15:0] eq_gains,
  output logic        pass_done,

  // Interpolated samples
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        sample_ready,
  input  logic        pass_samples_done,

  // Output symbols
  output logic        output_valid,
  output logic [18:0] radius_r2,
  output logic [1:0]  decision_quadrant,
  output logic [5:0]  decision_label,

  // Pass results
  output logic [15:0] pass_outputs,
  output logic [15:0] pass_symbols,
  output logic [31:0] error_energy,
  output logic [23:0] carrier_frequency,
  output logic [23:0] carrier_accumulator,
  input  logic [11:0] lock_mse,
  output logic        lock,

  // Tap store
  input  logic        store_start,
  output logic        store_done,

  // Tap bank slave ports
  input  logic        seed_tap_request,
  input  logic [8:0]  seed_tap_address,
  output logic        seed_tap_grant,
  output logic        seed_tap_read_valid,
  input  logic        config_tap_request,
  input  logic        config_tap_write,
  input  logic [8:0]  config_tap_address,
  input  logic [31:0] config_tap_write_data,
  output logic        config_tap_grant,
  output logic        config_tap_read_valid,
  output logic [31:0] tap_read_data
);

  logic pass_open;

  equalizer u_equalizer (.*);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_open <= 1'b0;
    else if (pass_start)
      pass_open <= 1'b1;
    else if (pass_done)
      pass_open <= 1'b0;
  end

  always_comb begin
    if (rst_n) begin
      single_start  : assume (!pass_start || !pass_open);
      output_window : assert ((!output_valid && !pass_done) || pass_open);
    end
  end

endmodule
