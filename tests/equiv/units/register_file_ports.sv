// ============================================================================
// register_file_ports.sv    Release 2.0 registers behind the 1.4 ports
// ============================================================================

// The parser of release 2.0 registers the write select from the terms of
// the write's address, and the configuration unit's proof joins the two.

module register_file_ports #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Access
  input  logic        write,
  input  logic        read,
  input  logic [4:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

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
  input  logic [31:0] error_energy
);

  logic [15:0] write_select;

  assign write_select = address[4] ? '0 : 16'(1) << address[3:0];

  register_file #(
    .LANES (LANES)
  ) u_registers (
    .scan_en      (1'b0),
    .word_valid   (write),
    .write_select (write_select),
    .*
  );

endmodule
