// ============================================================================
// equalizer_lane_ports.sv    Release 2.0 lane behind the 1.4 lane's ports
// ============================================================================

// The equalizer of release 2.0 registers the one-hot tap select from the
// terms of load_valid and load_slot, and its own proof shows that the two
// agree (load_select_check).

module equalizer_lane_ports #(
  parameter int TAPS       = 12,
  parameter int SLOT_WIDTH = $clog2(TAPS),
  parameter int SUM_WIDTH  = 28 + $clog2(TAPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,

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
  input  logic                        load_valid,
  input  logic [SLOT_WIDTH-1:0]       load_slot,
  input  logic [31:0]                 load_word,
  output logic [31:0]                 tap_word,

  output logic                        busy
);

  logic [TAPS-1:0] load_select;

  always_comb begin
    for (int s = 0; s < TAPS; s++) begin
      load_select[s] = load_valid && (load_slot == SLOT_WIDTH'(s));
    end
  end

  equalizer_lane #(
    .TAPS       (TAPS),
    .SLOT_WIDTH (SLOT_WIDTH),
    .SUM_WIDTH  (SUM_WIDTH)
  ) u_lane (
    .scan_en     (1'b0),
    .load_select (load_select),
    .*
  );

endmodule
