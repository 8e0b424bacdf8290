// ============================================================================
// timing_recovery.sv    Rate sweep, timing phase and Farrow interpolator
// ============================================================================

module timing_recovery (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Registers
  input  logic [13:0]  sweep_control,
  input  logic [23:0]  rate_b0,
  input  logic [23:0]  rate_b1,
  input  logic [23:0]  rate_c,
  input  logic [23:0]  rate_a_start,
  input  logic [23:0]  rate_a_step,
  input  logic [31:0]  power_min,

  // Sweep
  input  logic         sweep_start,
  output logic         sweep_done,
  output logic         signal_found,
  output logic [5:0]   best_candidate,
  output logic [23:0]  best_increment,
  output logic [47:0]  best_power,
  output logic [15:0]  theta,
  output logic [18:0]  step,
  output logic [1:0]   annex,

  // Interpolated sample stream
  input  logic         pass_start,
  output logic         sample_valid,
  output logic [11:0]  sample_i,
  output logic [11:0]  sample_q,
  input  logic         sample_ready,
  output logic         pass_samples_done,

  // Capture read port
  output logic         read_request,
  output logic [10:0]  read_index,
  input  logic         read_valid,
  input  logic [23:0]  read_sample_0,
  input  logic [23:0]  read_sample_1,
  input  logic [23:0]  read_sample_2,
  input  logic [23:0]  read_sample_3
);

  // --------------------------------------------------------------------------
  // Rate sweep
  // --------------------------------------------------------------------------

  logic               sweep_active;
  logic               sweep_phase_load;
  logic [23:0]        current_increment;
  logic [19:0]        start_offset;
  logic               sweep_read_request;
  logic [10:0]        sweep_read_index;
  logic               product_valid;
  logic signed [27:0] product_cosine;
  logic signed [27:0] product_sine;

  rate_sweep u_rate_sweep (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sweep_control     (sweep_control),
    .rate_b0           (rate_b0),
    .rate_b1           (rate_b1),
    .rate_c            (rate_c),
    .rate_a_start      (rate_a_start),
    .rate_a_step       (rate_a_step),
    .power_min         (power_min),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .signal_found      (signal_found),
    .best_candidate    (best_candidate),
    .best_increment    (best_increment),
    .best_power        (best_power),
    .theta             (theta),
    .step              (step),
    .annex             (annex),
    .start_offset      (start_offset),
    .sweep_active      (sweep_active),
    .phase_load        (sweep_phase_load),
    .current_increment (current_increment),
    .product_valid     (product_valid),
    .product_cosine    (product_cosine),
    .product_sine      (product_sine),
    .read_request      (sweep_read_request),
    .read_index        (sweep_read_index)
  );

  // --------------------------------------------------------------------------
  // Interpolator control
  // --------------------------------------------------------------------------

  logic               pass_phase_load;
  logic               pass_active;
  logic               pass_read_request;
  logic [10:0]        pass_read_index;
  logic               interpolated_valid;
  logic signed [11:0] interpolated_i;
  logic signed [11:0] interpolated_q;

  interpolator_control u_interpolator_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start && !sweep_active),
    .start_offset       (start_offset),
    .step               (step),
    .phase_load         (pass_phase_load),
    .pass_active        (pass_active),
    .pass_samples_done  (pass_samples_done),
    .read_request       (pass_read_request),
    .read_index         (pass_read_index),
    .interpolated_valid (interpolated_valid),
    .interpolated_i     (interpolated_i),
    .interpolated_q     (interpolated_q),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_ready       (sample_ready)
  );

  // --------------------------------------------------------------------------
  // Shared datapath
  // --------------------------------------------------------------------------

  // The sweep starts every candidate at phase 0. A pass starts at the low
  // bits of its start position, which carry mu.
  logic [23:0] phase_start;
  logic [23:0] phase_step;

  assign phase_start = sweep_active ? 24'd0 : {8'd0, start_offset[15:0]};
  assign phase_step  = sweep_active ? current_increment : 24'(step);

  timing_datapath u_timing_datapath (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sweep_mode         (sweep_active),
    .sample_valid       (read_valid),
    .sample_0           (read_sample_0),
    .sample_1           (read_sample_1),
    .sample_2           (read_sample_2),
    .sample_3           (read_sample_3),
    .phase_load         (sweep_phase_load || pass_phase_load),
    .phase_start        (phase_start),
    .phase_step         (phase_step),
    .product_valid      (product_valid),
    .product_cosine     (product_cosine),
    .product_sine       (product_sine),
    .interpolated_valid (interpolated_valid),
    .interpolated_i     (interpolated_i),
    .interpolated_q     (interpolated_q)
  );

  // --------------------------------------------------------------------------
  // Capture read port
  // --------------------------------------------------------------------------

  // The sweep and a pass never overlap, so the two request flops share the port
  assign read_request = sweep_read_request || pass_read_request;
  assign read_index   = sweep_active ? sweep_read_index : pass_read_index;

  one_reader : assert property (
    @(posedge clk)
    !(sweep_read_request && pass_read_request)
  );

  no_pass_during_sweep : assert property (
    @(posedge clk)
    !(pass_start && sweep_active)
  );

  no_sweep_during_pass : assert property (
    @(posedge clk)
    !(sweep_start && pass_active)
  );

endmodule
