// ============================================================================
// sequencer_record.sv    Sequencer with symbols as the classifier records them
// ============================================================================

// record_enable is replaced by the classifier's own product with the
// equalizer's output_valid, which is all that the classifier takes from it.
// output_valid and pass_done are assumed low outside a pass, which opens in
// the cycle after the pass_start pulse and closes after the pass_done pulse.
// The equalizer proof checks that rule, and takes from here that pass_start
// comes once a pass.

module sequencer_record (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration registers
  input  logic         start_request,
  input  logic [2:0]   control_channel,
  input  logic         control_warm_start,
  input  logic         control_notify_enable,
  input  logic [19:0]  capture_timeout,
  input  logic [3:0]   attempts,
  input  logic [19:0]  eq_passes,

  // Register values to configuration
  output logic [24:0]  status,
  output logic [31:0]  eq_cycles,
  output logic [31:0]  eq_outputs,
  output logic [31:0]  sweep_result,
  output logic [31:0]  last_error_energy,

  // Results memory, configuration side
  input  logic         results_request,
  input  logic         results_write,
  input  logic [6:0]   results_address,
  input  logic [31:0]  results_write_data,
  output logic         results_grant,
  output logic         results_read_valid,
  output logic [31:0]  results_read_data,

  // Tap bank access gate
  input  logic         tap_gate_request,
  output logic         tap_gate_open,

  // Notification
  output logic         notify_request,
  output logic [2:0]   notify_channel,
  output logic [31:0]  notify_word,
  input  logic         notify_done,

  // Regional clock gates
  output logic         gate_enable_capture,
  output logic         gate_enable_timing,
  output logic         gate_enable_equalizer,
  output logic         gate_enable_classifier,
  output logic         gate_enable_sync,

  // Capture handshake
  output logic         capture_request,
  output logic         capture_tag,
  output logic         core_alive,
  input  logic         capture_ack,
  input  logic         capture_ack_tag,
  input  logic         capture_armed,
  input  logic         smp_alive,

  // Timing recovery
  output logic         sweep_start,
  input  logic         sweep_done,
  input  logic         signal_found,
  input  logic [5:0]   best_candidate,
  input  logic [23:0]  best_increment,
  input  logic [47:0]  best_power,
  input  logic [15:0]  theta,
  input  logic [18:0]  step,
  input  logic [1:0]   sweep_annex,
  output logic         pass_start,

  // Equalizer
  output logic         attempt_start,
  output logic         warm_start,
  output logic [2:0]   channel,
  output logic         pass_dd,
  output logic         dd_first,
  output logic         pass_centre,
  output logic [3:0]   centre_half,
  output logic [2:0]   order,
  input  logic         pass_done,
  input  logic         output_valid,
  input  logic [15:0]  pass_outputs,
  input  logic [31:0]  error_energy,
  input  logic [23:0]  carrier_frequency,
  input  logic [23:0]  carrier_accumulator,
  input  logic         lock,
  output logic         store_start,
  input  logic         store_done,

  // Seed port
  output logic         seed_start,
  output logic [1:0]   annex,
  input  logic         seed_done,
  input  logic         seed_busy,

  // Classifier
  output logic         histogram_clear_start,
  input  logic         histogram_clear_done,
  output logic         recorded,
  output logic         classify_start,
  output logic         annex_b,
  input  logic         classify_done,
  input  logic [2:0]   classified_order,
  input  logic [31:0]  score_16,
  input  logic [31:0]  score_32,
  input  logic [31:0]  score_64,
  input  logic [31:0]  score_128,
  input  logic [31:0]  score_256,

  // Sync detector
  output logic         counter_clear_start,
  input  logic         counter_clear_done,
  output logic         sync_pass_enable,
  output logic [2:0]   offset_index,
  input  logic         sync_confirmed,
  input  logic [7:0]   confirm_phase,
  input  logic [2:0]   confirm_offset
);

  logic record_enable;
  logic pass_open;

  sequencer u_sequencer (
    .*,
    .record_enable (record_enable)
  );

  assign recorded = record_enable & output_valid;

  // Equalizer output window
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
      output_window : assume ((!output_valid && !pass_done) || pass_open);
      single_start  : assert (!pass_start || !pass_open);
    end
  end

endmodule
