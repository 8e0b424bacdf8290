// ============================================================================
// memory_port.sv    Configuration access to results and tap banks
// ============================================================================

module memory_port #(
  parameter int LANES        = 2,
  parameter int LANE_BITS    = (LANES > 1) ? $clog2(LANES) : 1,
  parameter int ADDRESS_BITS = (LANES > 2) ? 11 : 10
) (
  input  logic        clk,
  input  logic        rst_n,

  // Parser side
  input  logic        access_start,
  input  logic        access_write,
  input  logic [ADDRESS_BITS-1:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        busy,
  output logic        read_valid,
  output logic [31:0] read_data,

  // Results memory
  output logic        results_request,
  output logic        results_write,
  output logic [6:0]  results_address,
  output logic [31:0] results_write_data,
  input  logic        results_grant,
  input  logic        results_read_valid,
  input  logic [31:0] results_read_data,

  // Tap banks
  input  logic        tap_gate_open,
  output logic        config_tap_request,
  output logic        config_tap_write,
  output logic [LANE_BITS+7:0] config_tap_address,
  output logic [31:0] config_tap_write_data,
  input  logic        config_tap_grant,
  input  logic        config_tap_read_valid,
  input  logic [31:0] tap_read_data
);

  logic        write;
  logic [ADDRESS_BITS-1:0] address;
  logic [31:0] write_data;
  logic        gate_wait;
  logic        reading;
  logic        tap_access;
  logic        start_tap;
  logic        granted;
  logic        gate_wait_next;
  logic        results_request_next;
  logic        tap_request_next;
  logic        reading_next;

  assign tap_access = address[ADDRESS_BITS-1:9] != '0;
  assign start_tap  = access_address[ADDRESS_BITS-1:9] != '0;
  assign granted    = (results_request & results_grant) | (config_tap_request & config_tap_grant);

  // Access fields
  // The fields follow the parser while the port is idle and hold once an
  // access starts. Their load enable needs no decode of the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else if (!busy) begin
      write      <= access_write;
      address    <= access_address;
      write_data <= access_write_data;
    end
  end

  assign results_write         = write;
  assign results_address       = address[6:0];
  assign results_write_data    = write_data;
  assign config_tap_write      = write;
  assign config_tap_address    = {LANE_BITS'(address[ADDRESS_BITS-1:8] - 2'd2), address[7:0]};
  assign config_tap_write_data = write_data;

  // Request and grant
  // A tap request is raised only once the sequencer reports the equalizer
  // gate open, because the equalizer samples it on the gated clock.
  always_comb begin
    gate_wait_next       = gate_wait;
    results_request_next = results_request;
    tap_request_next     = config_tap_request;
    reading_next         = reading;
    if (access_start) begin
      gate_wait_next       = start_tap;
      results_request_next = ~start_tap;
    end
    if (gate_wait && tap_gate_open) begin
      gate_wait_next   = 1'b0;
      tap_request_next = 1'b1;
    end
    if (results_grant) begin
      results_request_next = 1'b0;
    end
    if (config_tap_grant) begin
      tap_request_next = 1'b0;
    end
    if (granted) begin
      reading_next = ~write;
    end else if (read_valid) begin
      reading_next = 1'b0;
    end
  end

  // Busy is kept in its own register because it loads the access fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_wait          <= 1'b0;
      results_request    <= 1'b0;
      config_tap_request <= 1'b0;
      reading            <= 1'b0;
      busy               <= 1'b0;
    end else begin
      gate_wait          <= gate_wait_next;
      results_request    <= results_request_next;
      config_tap_request <= tap_request_next;
      reading            <= reading_next;
      busy               <= gate_wait_next | results_request_next | tap_request_next | reading_next;

      // Handshake rules
      assert (!(access_start && busy));
      assert (!(results_request && config_tap_request));
      assert (busy == (gate_wait | results_request | config_tap_request | reading));
    end
  end

  // Read data
  assign read_valid = reading & (tap_access ? config_tap_read_valid : results_read_valid);
  assign read_data  = tap_access ? tap_read_data : results_read_data;

endmodule
