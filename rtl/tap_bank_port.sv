// ============================================================================
// tap_bank_port.sv    Tap bank arbiter for equalizer, seed and configuration
// ============================================================================

module tap_bank_port #(
  parameter int LANES     = 2,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Equalizer access to every bank at one address
  input  logic                   own_enable,
  input  logic                   own_write,
  input  logic [7:0]             own_address,
  input  logic [LANES-1:0][31:0] own_write_data,

  // Seed reads
  input  logic                   seed_tap_request,
  input  logic [LANE_BITS+7:0]   seed_tap_address,
  output logic                   seed_tap_grant,
  output logic                   seed_tap_read_valid,

  // Configuration reads and writes
  input  logic                   config_tap_request,
  input  logic                   config_tap_write,
  input  logic [LANE_BITS+7:0]   config_tap_address,
  input  logic [31:0]            config_tap_write_data,
  output logic                   config_tap_grant,
  output logic                   config_tap_read_valid,

  output logic [31:0]            tap_read_data,

  // Bank pins
  output logic [LANES-1:0]       bank_enable,
  output logic [LANES-1:0]       bank_write,
  output logic [7:0]             bank_address,
  output logic [LANES-1:0][31:0] bank_write_data,
  input  logic [LANES-1:0][31:0] bank_read_data
);

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  logic [LANE_BITS+7:0] slave_address;

  assign seed_tap_grant   = seed_tap_request && !own_enable;
  assign config_tap_grant = config_tap_request && !own_enable && !seed_tap_request;

  assign slave_address = seed_tap_grant ? seed_tap_address : config_tap_address;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_enable[l]     = own_enable || ((seed_tap_grant || config_tap_grant) && slave_address[8 +: LANE_BITS] == LANE_BITS'(l));
      bank_write[l]      = own_enable ? own_write : (config_tap_grant && config_tap_write);
      bank_write_data[l] = own_enable ? own_write_data[l] : config_tap_write_data;
    end
  end

  assign bank_address = own_enable ? own_address : slave_address[7:0];

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic [1:0]                seed_pending;
  logic [1:0]                config_pending;
  logic [1:0][LANE_BITS-1:0] lane_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending   <= '0;
      config_pending <= '0;
      lane_pending   <= '0;
    end else begin
      seed_pending   <= {seed_pending[0], seed_tap_grant};
      config_pending <= {config_pending[0], config_tap_grant && !config_tap_write};
      lane_pending   <= {lane_pending[0], slave_address[8 +: LANE_BITS]};
    end
  end

  assign seed_tap_read_valid   = seed_pending[1];
  assign config_tap_read_valid = config_pending[1];

  always_comb begin
    tap_read_data = bank_read_data[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_pending[1] == LANE_BITS'(l)) begin
        tap_read_data = bank_read_data[l];
      end
    end
  end

endmodule
