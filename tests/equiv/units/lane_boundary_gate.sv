// ============================================================================
// lane_boundary_gate.sv    Release 2.0 lane cut at its ports
// ============================================================================

// Stands in for the lane in the equalizer proof, as the 1.4 lane does.

module equalizer_lane #(
  parameter int TAPS       = 12,
  parameter int SLOT_WIDTH = $clog2(TAPS),
  parameter int SUM_WIDTH  = 28 + $clog2(TAPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Issue of the next cycle, one operand pair per cycle
  input  logic                        next_filter,
  input  logic                        next_update,
  input  logic                        next_read,
  input  logic [SLOT_WIDTH-1:0]       next_slot,
  input  logic [TAPS-1:0][11:0]       sample_i,
  input  logic [TAPS-1:0][11:0]       sample_q,
  input  logic                        error_load,
  input  logic signed [15:0]          error_i,
  input  logic signed [15:0]          error_q,
  input  logic [3:0]                  update_shift,
  input  logic [TAPS-1:0]             update_enable,

  // Filter result
  output logic                        sum_valid,
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q,

  // Rotation operands of the error unit
  input  logic                        rotate_load,
  input  logic signed [15:0]          rotate_i,
  input  logic signed [15:0]          rotate_q,
  input  logic signed [11:0]          cosine,
  input  logic signed [11:0]          sine,
  output logic signed [27:0]          product_ii,
  output logic signed [27:0]          product_qq,
  output logic signed [27:0]          product_iq,
  output logic signed [27:0]          product_qi,

  // Tap load and read
  input  logic [TAPS-1:0]             load_select,
  input  logic [31:0]                 load_word,
  output logic [31:0]                 tap_word,

  output logic                        busy
);

  // Lane outputs, inputs shared by both designs
  logic                        free_sum_valid;
  logic signed [SUM_WIDTH-1:0] free_sum_i;
  logic signed [SUM_WIDTH-1:0] free_sum_q;
  logic signed [27:0]          free_product_ii;
  logic signed [27:0]          free_product_qq;
  logic signed [27:0]          free_product_iq;
  logic signed [27:0]          free_product_qi;
  logic [31:0]                 free_tap_word;
  logic                        free_busy;

  assign sum_valid  = free_sum_valid;
  assign sum_i      = free_sum_i;
  assign sum_q      = free_sum_q;
  assign product_ii = free_product_ii;
  assign product_qq = free_product_qq;
  assign product_iq = free_product_iq;
  assign product_qi = free_product_qi;
  assign tap_word   = free_tap_word;
  assign busy       = free_busy;

  // Lane inputs, compared between the designs
  logic [TAPS-1:0]        seen_load_select;
  logic [2:0]             seen_issue;
  logic [SLOT_WIDTH-1:0]  seen_next_slot;
  logic [TAPS-1:0][11:0]  seen_sample_i;
  logic [TAPS-1:0][11:0]  seen_sample_q;
  logic [32:0]            seen_error;
  logic [3:0]             seen_update_shift;
  logic [TAPS-1:0]        seen_update_enable;
  logic [56:0]            seen_rotate;
  logic [31:0]            seen_load_word;

  assign seen_issue         = {next_filter, next_update, next_read};
  assign seen_next_slot     = next_slot;
  assign seen_sample_i      = sample_i;
  assign seen_sample_q      = sample_q;
  assign seen_error         = {error_load, error_i, error_q};
  assign seen_update_shift  = update_shift;
  assign seen_update_enable = update_enable;
  assign seen_rotate        = {rotate_load, rotate_i, rotate_q, cosine, sine};
  assign seen_load_word     = load_word;

  assign seen_load_select = load_select;

endmodule
