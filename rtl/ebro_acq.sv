// ============================================================================
// ebro_acq.sv    Ebro-ACQ blind QAM acquisition engine, top level
// ============================================================================

module ebro_acq #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_smp,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,

  // Sample port
  input  logic [23:0]  smp_data,
  input  logic         smp_valid,

  // Configuration packets
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // Tap seed packets
  output logic [31:0]  seed_data,
  output logic         seed_valid,
  input  logic         seed_ready,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core_root;
  logic clk_smp_root;
  logic rst_core_n_sync;
  logic rst_smp_n_sync;

  clock_mux u_root_mux_core (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux u_root_mux_smp (
    .clk_functional (clk_smp),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_smp_root)
  );

  reset_sync u_reset_core (
    .clk       (clk_core_root),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n_sync)
  );

  reset_sync u_reset_smp (
    .clk       (clk_smp_root),
    .rst_n_in  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_smp_n_sync)
  );

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------

  logic gate_enable_capture;
  logic gate_enable_timing;
  logic gate_enable_equalizer;
  logic gate_enable_classifier;
  logic gate_enable_sync;
  logic gclk_capture;
  logic gclk_timing;
  logic gclk_equalizer;
  logic gclk_classifier;
  logic gclk_sync;

  clock_gate u_gate_capture (
    .clk       (clk_core_root),
    .enable    (gate_enable_capture),
    .scan_en   (scan_en),
    .gated_clk (gclk_capture)
  );

  clock_gate u_gate_timing (
    .clk       (clk_core_root),
    .enable    (gate_enable_timing),
    .scan_en   (scan_en),
    .gated_clk (gclk_timing)
  );

  clock_gate u_gate_equalizer (
    .clk       (clk_core_root),
    .enable    (gate_enable_equalizer),
    .scan_en   (scan_en),
    .gated_clk (gclk_equalizer)
  );

  clock_gate u_gate_classifier (
    .clk       (clk_core_root),
    .enable    (gate_enable_classifier),
    .scan_en   (scan_en),
    .gated_clk (gclk_classifier)
  );

  clock_gate u_gate_sync (
    .clk       (clk_core_root),
    .enable    (gate_enable_sync),
    .scan_en   (scan_en),
    .gated_clk (gclk_sync)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Configuration registers
  logic [2:0]   control_channel;
  logic         control_warm_start;
  logic         control_notify_enable;
  logic         start_request;
  logic [19:0]  capture_timeout;
  logic [3:0]   attempts;
  logic [13:0]  sweep_control;
  logic [23:0]  rate_b0;
  logic [23:0]  rate_b1;
  logic [23:0]  rate_c;
  logic [23:0]  rate_a_start;
  logic [23:0]  rate_a_step;
  logic [31:0]  power_min;
  logic [19:0]  eq_passes;
  logic [15:0]  eq_gains;
  logic [11:0]  lock_mse;
  logic [3:0]   sync_hits;

  // Register values from the sequencer
  logic [24:0]  status;
  logic [31:0]  eq_cycles;
  logic [31:0]  eq_outputs;
  logic [31:0]  sweep_result;
  logic [31:0]  last_error_energy;

  // Results memory and notifications
  logic         results_request;
  logic         results_write;
  logic [6:0]   results_address;
  logic [31:0]  results_write_data;
  logic         results_grant;
  logic         results_read_valid;
  logic [31:0]  results_read_data;
  logic         notify_request;
  logic [2:0]   notify_channel;
  logic [31:0]  notify_word;
  logic         notify_done;

  // Tap bank ports
  logic         tap_gate_request;
  logic         tap_gate_open;
  logic         config_tap_request;
  logic         config_tap_write;
  logic [LANE_BITS+7:0] config_tap_address;
  logic [31:0]  config_tap_write_data;
  logic         config_tap_grant;
  logic         config_tap_read_valid;
  logic         seed_tap_request;
  logic [LANE_BITS+7:0] seed_tap_address;
  logic         seed_tap_grant;
  logic         seed_tap_read_valid;
  logic [31:0]  tap_read_data;

  // Capture handshake
  logic         capture_request;
  logic         capture_tag;
  logic         core_alive;
  logic         capture_ack;
  logic         capture_ack_tag;
  logic         capture_armed;
  logic         smp_alive;

  // Capture banks
  logic [3:0]   bank_write_enable;
  logic [8:0]   bank_write_address;
  logic [23:0]  bank_write_data;
  logic [3:0]   bank_read_enable;
  logic [8:0]   bank_read_address [4];
  logic [31:0]  bank_read_data [4];

  // Sample reads
  logic         read_request;
  logic [10:0]  read_index;
  logic         read_valid;
  logic [23:0]  read_sample_0;
  logic [23:0]  read_sample_1;
  logic [23:0]  read_sample_2;
  logic [23:0]  read_sample_3;

  // Sweep
  logic         sweep_start;
  logic         sweep_done;
  logic         signal_found;
  logic [5:0]   best_candidate;
  logic [23:0]  best_increment;
  logic [47:0]  best_power;
  logic [15:0]  theta;
  logic [18:0]  step;
  logic [1:0]   sweep_annex;

  // Interpolated samples
  logic         pass_start;
  logic         sample_valid;
  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic         sample_ready;
  logic         pass_samples_done;

  // Equalizer
  logic         attempt_start;
  logic         warm_start;
  logic [2:0]   channel;
  logic         pass_dd;
  logic         dd_first;
  logic         pass_centre;
  logic [3:0]   centre_half;
  logic [2:0]   order;
  logic [1:0]   annex;
  logic         pass_done;
  logic         output_valid;
  logic [18:0]  radius_r2;
  logic [1:0]   decision_quadrant;
  logic [5:0]   decision_label;
  logic [15:0]  pass_outputs;
  logic [15:0]  pass_symbols;
  logic [31:0]  error_energy;
  logic [23:0]  carrier_frequency;
  logic [23:0]  carrier_accumulator;
  logic         lock;
  logic         store_start;
  logic         store_done;

  // Seed packets
  logic         seed_start;
  logic         seed_done;
  logic         seed_busy;

  // Classifier
  logic         histogram_clear_start;
  logic         histogram_clear_done;
  logic         record_enable;
  logic         classify_start;
  logic         annex_b;
  logic         classify_done;
  logic [2:0]   classified_order;
  logic [31:0]  score_16;
  logic [31:0]  score_32;
  logic [31:0]  score_64;
  logic [31:0]  score_128;
  logic [31:0]  score_256;

  // Sync detector
  logic         counter_clear_start;
  logic         counter_clear_done;
  logic         sync_pass_enable;
  logic [2:0]   offset_index;
  logic         sync_confirmed;
  logic [7:0]   confirm_phase;
  logic [2:0]   confirm_offset;

  // ==========================================================================
  // Sample clock region
  // ==========================================================================

  capture_write u_capture_write (
    .clk                (clk_smp_root),
    .rst_n              (rst_smp_n_sync),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .capture_request    (capture_request),
    .capture_tag        (capture_tag),
    .core_alive         (core_alive),
    .capture_ack        (capture_ack),
    .capture_ack_tag    (capture_ack_tag),
    .capture_armed      (capture_armed),
    .smp_alive          (smp_alive),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // --------------------------------------------------------------------------
  // Capture banks
  // --------------------------------------------------------------------------

  // Bits 31:24 of a bank word are never written
  sram_2p_512x32 u_capture_bank_0 (
    .write_clk     (clk_smp_root),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    ({8'd0, bank_write_data}),
    .write_mask    (32'h00FF_FFFF),
    .read_clk      (gclk_capture),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  sram_2p_512x32 u_capture_bank_1 (
    .write_clk     (clk_smp_root),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    ({8'd0, bank_write_data}),
    .write_mask    (32'h00FF_FFFF),
    .read_clk      (gclk_capture),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

  sram_2p_512x32 u_capture_bank_2 (
    .write_clk     (clk_smp_root),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    ({8'd0, bank_write_data}),
    .write_mask    (32'h00FF_FFFF),
    .read_clk      (gclk_capture),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2])
  );

  sram_2p_512x32 u_capture_bank_3 (
    .write_clk     (clk_smp_root),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    ({8'd0, bank_write_data}),
    .write_mask    (32'h00FF_FFFF),
    .read_clk      (gclk_capture),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3])
  );

  // ==========================================================================
  // Capture read region
  // ==========================================================================

  capture_read u_capture_read (
    .clk                 (gclk_capture),
    .rst_n               (rst_core_n_sync),
    .scan_en             (scan_en),
    .read_request        (read_request),
    .read_index          (read_index),
    .read_valid          (read_valid),
    .read_sample_0       (read_sample_0),
    .read_sample_1       (read_sample_1),
    .read_sample_2       (read_sample_2),
    .read_sample_3       (read_sample_3),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address_0 (bank_read_address[0]),
    .bank_read_address_1 (bank_read_address[1]),
    .bank_read_address_2 (bank_read_address[2]),
    .bank_read_address_3 (bank_read_address[3]),
    .bank_read_data_0    (bank_read_data[0]),
    .bank_read_data_1    (bank_read_data[1]),
    .bank_read_data_2    (bank_read_data[2]),
    .bank_read_data_3    (bank_read_data[3])
  );

  // ==========================================================================
  // Timing region
  // ==========================================================================

  timing_recovery u_timing_recovery (
    .clk               (gclk_timing),
    .rst_n             (rst_core_n_sync),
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
    .annex             (sweep_annex),
    .pass_start        (pass_start),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_ready      (sample_ready),
    .pass_samples_done (pass_samples_done),
    .read_request      (read_request),
    .read_index        (read_index),
    .read_valid        (read_valid),
    .read_sample_0     (read_sample_0),
    .read_sample_1     (read_sample_1),
    .read_sample_2     (read_sample_2),
    .read_sample_3     (read_sample_3)
  );

  // ==========================================================================
  // Equalizer region
  // ==========================================================================

  equalizer #(
    .LANES (LANES)
  ) u_equalizer (
    .clk                   (gclk_equalizer),
    .rst_n                 (rst_core_n_sync),
    .scan_en               (scan_en),
    .attempt_start         (attempt_start),
    .warm_start            (warm_start),
    .channel               (channel),
    .pass_start            (pass_start),
    .pass_dd               (pass_dd),
    .dd_first              (dd_first),
    .pass_centre           (pass_centre),
    .centre_half           (centre_half),
    .order                 (order),
    .eq_gains              (eq_gains),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .sample_ready          (sample_ready),
    .pass_samples_done     (pass_samples_done),
    .pass_done             (pass_done),
    .output_valid          (output_valid),
    .radius_r2             (radius_r2),
    .decision_quadrant     (decision_quadrant),
    .decision_label        (decision_label),
    .pass_outputs          (pass_outputs),
    .pass_symbols          (pass_symbols),
    .error_energy          (error_energy),
    .carrier_frequency     (carrier_frequency),
    .carrier_accumulator   (carrier_accumulator),
    .lock_mse              (lock_mse),
    .lock                  (lock),
    .store_start           (store_start),
    .store_done            (store_done),
    .seed_tap_request      (seed_tap_request),
    .seed_tap_address      (seed_tap_address),
    .seed_tap_grant        (seed_tap_grant),
    .seed_tap_read_valid   (seed_tap_read_valid),
    .config_tap_request    (config_tap_request),
    .config_tap_write      (config_tap_write),
    .config_tap_address    (config_tap_address),
    .config_tap_write_data (config_tap_write_data),
    .config_tap_grant      (config_tap_grant),
    .config_tap_read_valid (config_tap_read_valid),
    .tap_read_data         (tap_read_data)
  );

  seed_port #(
    .LANES (LANES)
  ) u_seed_port (
    .clk                 (gclk_equalizer),
    .rst_n               (rst_core_n_sync),
    .scan_en             (scan_en),
    .seed_start          (seed_start),
    .channel             (channel),
    .order               (order),
    .annex               (annex),
    .seed_done           (seed_done),
    .seed_busy           (seed_busy),
    .seed_tap_request    (seed_tap_request),
    .seed_tap_address    (seed_tap_address),
    .seed_tap_grant      (seed_tap_grant),
    .seed_tap_read_valid (seed_tap_read_valid),
    .tap_read_data       (tap_read_data),
    .seed_data           (seed_data),
    .seed_valid          (seed_valid),
    .seed_ready          (seed_ready)
  );

  // ==========================================================================
  // Classifier and sync regions
  // ==========================================================================

  classifier u_classifier (
    .clk            (gclk_classifier),
    .rst_n          (rst_core_n_sync),
    .scan_en        (scan_en),
    .clear_start    (histogram_clear_start),
    .clear_done     (histogram_clear_done),
    .record_enable  (record_enable),
    .output_valid   (output_valid),
    .radius_r2      (radius_r2),
    .classify_start (classify_start),
    .annex_b        (annex_b),
    .classify_done  (classify_done),
    .order          (classified_order),
    .score_16       (score_16),
    .score_32       (score_32),
    .score_64       (score_64),
    .score_128      (score_128),
    .score_256      (score_256)
  );

  sync_detect u_sync_detect (
    .clk               (gclk_sync),
    .rst_n             (rst_core_n_sync),
    .scan_en           (scan_en),
    .clear_start       (counter_clear_start),
    .clear_done        (counter_clear_done),
    .pass_enable       (sync_pass_enable),
    .offset_index      (offset_index),
    .order             (order),
    .sync_hits         (sync_hits),
    .output_valid      (output_valid),
    .decision_quadrant (decision_quadrant),
    .decision_label    (decision_label),
    .confirmed         (sync_confirmed),
    .confirm_phase     (confirm_phase),
    .confirm_offset    (confirm_offset)
  );

  // ==========================================================================
  // Ungated core logic
  // ==========================================================================

  config_unit #(
    .LANES (LANES)
  ) u_config (
    .clk                   (clk_core_root),
    .rst_n                 (rst_core_n_sync),
    .scan_en               (scan_en),
    .cfg_in_data           (cfg_in_data),
    .cfg_in_valid          (cfg_in_valid),
    .cfg_in_ready          (cfg_in_ready),
    .cfg_out_data          (cfg_out_data),
    .cfg_out_valid         (cfg_out_valid),
    .cfg_out_ready         (cfg_out_ready),
    .control_channel       (control_channel),
    .control_warm_start    (control_warm_start),
    .control_notify_enable (control_notify_enable),
    .start_request         (start_request),
    .capture_timeout       (capture_timeout),
    .attempts              (attempts),
    .sweep_control         (sweep_control),
    .rate_b0               (rate_b0),
    .rate_b1               (rate_b1),
    .rate_c                (rate_c),
    .rate_a_start          (rate_a_start),
    .rate_a_step           (rate_a_step),
    .power_min             (power_min),
    .eq_passes             (eq_passes),
    .eq_gains              (eq_gains),
    .lock_mse              (lock_mse),
    .sync_hits             (sync_hits),
    .status                (status),
    .eq_cycles             (eq_cycles),
    .eq_outputs            (eq_outputs),
    .sweep_result          (sweep_result),
    .error_energy          (last_error_energy),
    .results_request       (results_request),
    .results_write         (results_write),
    .results_address       (results_address),
    .results_write_data    (results_write_data),
    .results_grant         (results_grant),
    .results_read_valid    (results_read_valid),
    .results_read_data     (results_read_data),
    .tap_gate_request      (tap_gate_request),
    .tap_gate_open         (tap_gate_open),
    .config_tap_request    (config_tap_request),
    .config_tap_write      (config_tap_write),
    .config_tap_address    (config_tap_address),
    .config_tap_write_data (config_tap_write_data),
    .config_tap_grant      (config_tap_grant),
    .config_tap_read_valid (config_tap_read_valid),
    .tap_read_data         (tap_read_data),
    .notify_request        (notify_request),
    .notify_channel        (notify_channel),
    .notify_word           (notify_word),
    .notify_done           (notify_done)
  );

  sequencer u_sequencer (
    .clk                    (clk_core_root),
    .rst_n                  (rst_core_n_sync),
    .scan_en                (scan_en),
    .start_request          (start_request),
    .control_channel        (control_channel),
    .control_warm_start     (control_warm_start),
    .control_notify_enable  (control_notify_enable),
    .capture_timeout        (capture_timeout),
    .attempts               (attempts),
    .eq_passes              (eq_passes),
    .status                 (status),
    .eq_cycles              (eq_cycles),
    .eq_outputs             (eq_outputs),
    .sweep_result           (sweep_result),
    .last_error_energy      (last_error_energy),
    .results_request        (results_request),
    .results_write          (results_write),
    .results_address        (results_address),
    .results_write_data     (results_write_data),
    .results_grant          (results_grant),
    .results_read_valid     (results_read_valid),
    .results_read_data      (results_read_data),
    .tap_gate_request       (tap_gate_request),
    .tap_gate_open          (tap_gate_open),
    .notify_request         (notify_request),
    .notify_channel         (notify_channel),
    .notify_word            (notify_word),
    .notify_done            (notify_done),
    .gate_enable_capture    (gate_enable_capture),
    .gate_enable_timing     (gate_enable_timing),
    .gate_enable_equalizer  (gate_enable_equalizer),
    .gate_enable_classifier (gate_enable_classifier),
    .gate_enable_sync       (gate_enable_sync),
    .capture_request        (capture_request),
    .capture_tag            (capture_tag),
    .core_alive             (core_alive),
    .capture_ack            (capture_ack),
    .capture_ack_tag        (capture_ack_tag),
    .capture_armed          (capture_armed),
    .smp_alive              (smp_alive),
    .sweep_start            (sweep_start),
    .sweep_done             (sweep_done),
    .signal_found           (signal_found),
    .best_candidate         (best_candidate),
    .best_increment         (best_increment),
    .best_power             (best_power),
    .theta                  (theta),
    .step                   (step),
    .sweep_annex            (sweep_annex),
    .pass_start             (pass_start),
    .attempt_start          (attempt_start),
    .warm_start             (warm_start),
    .channel                (channel),
    .pass_dd                (pass_dd),
    .dd_first               (dd_first),
    .pass_centre            (pass_centre),
    .centre_half            (centre_half),
    .order                  (order),
    .pass_done              (pass_done),
    .output_valid           (output_valid),
    .pass_outputs           (pass_outputs),
    .error_energy           (error_energy),
    .carrier_frequency      (carrier_frequency),
    .carrier_accumulator    (carrier_accumulator),
    .lock                   (lock),
    .store_start            (store_start),
    .store_done             (store_done),
    .seed_start             (seed_start),
    .annex                  (annex),
    .seed_done              (seed_done),
    .seed_busy              (seed_busy),
    .histogram_clear_start  (histogram_clear_start),
    .histogram_clear_done   (histogram_clear_done),
    .record_enable          (record_enable),
    .classify_start         (classify_start),
    .annex_b                (annex_b),
    .classify_done          (classify_done),
    .classified_order       (classified_order),
    .score_16               (score_16),
    .score_32               (score_32),
    .score_64               (score_64),
    .score_128              (score_128),
    .score_256              (score_256),
    .counter_clear_start    (counter_clear_start),
    .counter_clear_done     (counter_clear_done),
    .sync_pass_enable       (sync_pass_enable),
    .offset_index           (offset_index),
    .sync_confirmed         (sync_confirmed),
    .confirm_phase          (confirm_phase),
    .confirm_offset         (confirm_offset)
  );

endmodule
