// ============================================================================
// config_unit.sv    Configuration packet port and register file
// ============================================================================

module config_unit #(
  parameter int LANES     = 2,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration port
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // Register values
  output logic [2:0]  control_channel,
  output logic        control_warm_start,
  output logic        control_notify_enable,
  output logic        start_request,
  output logic [19:0] capture_timeout,
  output logic [3:0]  attempts,
  output logic [13:0] sweep_control,
  output logic [23:0] rate_b0,
  output logic [23:0] rate_b1,
  output logic [23:0] rate_c,
  output logic [23:0] rate_a_start,
  output logic [23:0] rate_a_step,
  output logic [31:0] power_min,
  output logic [19:0] eq_passes,
  output logic [15:0] eq_gains,
  output logic [11:0] lock_mse,
  output logic [3:0]  sync_hits,

  // Live values
  input  logic [24:0] status,
  input  logic [31:0] eq_cycles,
  input  logic [31:0] eq_outputs,
  input  logic [31:0] sweep_result,
  input  logic [31:0] error_energy,

  // Results memory
  output logic        results_request,
  output logic        results_write,
  output logic [6:0]  results_address,
  output logic [31:0] results_write_data,
  input  logic        results_grant,
  input  logic        results_read_valid,
  input  logic [31:0] results_read_data,

  // Tap banks
  output logic        tap_gate_request,
  input  logic        tap_gate_open,
  output logic        config_tap_request,
  output logic        config_tap_write,
  output logic [LANE_BITS+7:0] config_tap_address,
  output logic [31:0] config_tap_write_data,
  input  logic        config_tap_grant,
  input  logic        config_tap_read_valid,
  input  logic [31:0] tap_read_data,

  // Notifications
  input  logic        notify_request,
  input  logic [2:0]  notify_channel,
  input  logic [31:0] notify_word,
  output logic        notify_done
);

  // Word addresses reach 0x4FF with a third tap bank
  localparam int ADDRESS_BITS = (LANES > 2) ? 11 : 10;

  logic        head_valid;
  logic [31:0] head_data;
  logic        pop;
  logic        register_write;
  logic        register_read;
  logic [4:0]  register_address;
  logic [15:0] register_write_select;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        access_start;
  logic        access_write;
  logic [ADDRESS_BITS-1:0] access_address;
  logic [31:0] access_write_data;
  logic        access_busy;
  logic        access_read_valid;
  logic [31:0] access_read_data;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_first;
  logic        response_last;
  logic        response_ready;

  request_queue u_request_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop)
  );

  packet_parser #(
    .LANES        (LANES),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_packet_parser (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .pop                   (pop),
    .register_write        (register_write),
    .register_read         (register_read),
    .register_address      (register_address),
    .register_write_select (register_write_select),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .access_start          (access_start),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_busy           (access_busy),
    .access_read_valid     (access_read_valid),
    .access_read_data      (access_read_data),
    .tap_gate_request      (tap_gate_request),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .response_first        (response_first),
    .response_last         (response_last),
    .response_ready        (response_ready)
  );

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .write                 (register_write),
    .read                  (register_read),
    .address               (register_address),
    .word_valid            (head_valid),
    .write_select          (register_write_select),
    .write_data            (register_write_data),
    .read_data             (register_read_data),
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
    .error_energy          (error_energy)
  );

  memory_port #(
    .LANES        (LANES),
    .LANE_BITS    (LANE_BITS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_memory_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .access_start          (access_start),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .busy                  (access_busy),
    .read_valid            (access_read_valid),
    .read_data             (access_read_data),
    .results_request       (results_request),
    .results_write         (results_write),
    .results_address       (results_address),
    .results_write_data    (results_write_data),
    .results_grant         (results_grant),
    .results_read_valid    (results_read_valid),
    .results_read_data     (results_read_data),
    .tap_gate_open         (tap_gate_open),
    .config_tap_request    (config_tap_request),
    .config_tap_write      (config_tap_write),
    .config_tap_address    (config_tap_address),
    .config_tap_write_data (config_tap_write_data),
    .config_tap_grant      (config_tap_grant),
    .config_tap_read_valid (config_tap_read_valid),
    .tap_read_data         (tap_read_data)
  );

  response_sender u_response_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_first (response_first),
    .response_last  (response_last),
    .response_ready (response_ready),
    .notify_request (notify_request),
    .notify_channel (notify_channel),
    .notify_word    (notify_word),
    .notify_done    (notify_done),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready)
  );

endmodule
