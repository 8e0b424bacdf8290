// ============================================================================
// rate_sweep_offset.sv    Rate sweep with the start offset as read
// ============================================================================

// Timing recovery reads start_offset only while sweep_active is low: the
// interpolator takes it on a pass start, which is held off during a sweep,
// and the datapath's start phase is 0 during a sweep. The offset is
// compared only in those cycles.

module rate_sweep_offset (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Registers
  input  logic [13:0]         sweep_control,
  input  logic [23:0]         rate_b0,
  input  logic [23:0]         rate_b1,
  input  logic [23:0]         rate_c,
  input  logic [23:0]         rate_a_start,
  input  logic [23:0]         rate_a_step,
  input  logic [31:0]         power_min,

  // Sequencer
  input  logic                sweep_start,
  output logic                sweep_done,
  output logic                signal_found,
  output logic [5:0]          best_candidate,
  output logic [23:0]         best_increment,
  output logic [47:0]         best_power,
  output logic [15:0]         theta,
  output logic [18:0]         step,
  output logic [1:0]          annex,

  // Interpolator start
  output logic [19:0]         start_offset_read,

  // Datapath control
  output logic                sweep_active,
  output logic                phase_load,
  output logic [23:0]         current_increment,
  input  logic                product_valid,
  input  logic signed [27:0]  product_cosine,
  input  logic signed [27:0]  product_sine,

  // Capture read port
  output logic                read_request,
  output logic [10:0]         read_index
);

  logic [19:0] start_offset;

  rate_sweep u_rate_sweep (.*);

  assign start_offset_read = sweep_active ? 20'd0 : start_offset;

endmodule
