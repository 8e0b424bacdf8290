// ============================================================================
// register_file.sv    Configuration and status registers
// ============================================================================

module register_file #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access
  input  logic        write,
  input  logic        read,
  input  logic [4:0]  address,
  input  logic        word_valid,
  input  logic [15:0] write_select,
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

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [4:0] ADDRESS_ID              = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL         = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS          = 5'h02;
  localparam logic [4:0] ADDRESS_CAPTURE_TIMEOUT = 5'h03;
  localparam logic [4:0] ADDRESS_ATTEMPTS        = 5'h04;
  localparam logic [4:0] ADDRESS_SWEEP_CONTROL   = 5'h05;
  localparam logic [4:0] ADDRESS_RATE_B0         = 5'h06;
  localparam logic [4:0] ADDRESS_RATE_B1         = 5'h07;
  localparam logic [4:0] ADDRESS_RATE_C          = 5'h08;
  localparam logic [4:0] ADDRESS_RATE_A_START    = 5'h09;
  localparam logic [4:0] ADDRESS_RATE_A_STEP     = 5'h0A;
  localparam logic [4:0] ADDRESS_POWER_MIN       = 5'h0B;
  localparam logic [4:0] ADDRESS_EQ_PASSES       = 5'h0C;
  localparam logic [4:0] ADDRESS_EQ_GAINS        = 5'h0D;
  localparam logic [4:0] ADDRESS_LOCK_MSE        = 5'h0E;
  localparam logic [4:0] ADDRESS_SYNC_HITS       = 5'h0F;
  localparam logic [4:0] ADDRESS_EQ_CYCLES       = 5'h10;
  localparam logic [4:0] ADDRESS_EQ_OUTPUTS      = 5'h11;
  localparam logic [4:0] ADDRESS_SWEEP_RESULT    = 5'h12;
  localparam logic [4:0] ADDRESS_ERROR_ENERGY    = 5'h13;

  localparam int REGISTERS = 20;

  localparam logic [15:0] ID_CODE     = 16'hEB0A;
  localparam logic [7:0]  ID_REVISION = 8'h01;
  localparam logic [3:0]  ID_LANES    = 4'(LANES);

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  // Each register has a leaf gate that opens for a write to its address, and
  // its flops take the write data at every edge they see.
  logic        annex_b_enable;
  logic        annex_c_enable;
  logic [5:0]  annex_a_count;
  logic [31:0] eq_outputs_captured;
  logic        start_accepted;
  logic [15:0] register_load;
  logic        control_clock;
  logic        capture_timeout_clock;
  logic        attempts_clock;
  logic        sweep_control_clock;
  logic        rate_b0_clock;
  logic        rate_b1_clock;
  logic        rate_c_clock;
  logic        rate_a_start_clock;
  logic        rate_a_step_clock;
  logic        power_min_clock;
  logic        eq_passes_clock;
  logic        eq_gains_clock;
  logic        lock_mse_clock;
  logic        sync_hits_clock;

  // Every gate is also open during reset. A simulator applies an
  // asynchronous reset only on its falling edge or at a clock edge, and the
  // synchronized reset can be low from power-on without a falling edge.
  assign register_load = ({16{word_valid}} & write_select) | {16{!rst_n}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= write & (address == ADDRESS_CONTROL) & write_data[0];

      // Access rules
      assert (!((write || read) && address >= 5'(REGISTERS)));
    end
  end

  // Control
  leaf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_CONTROL]),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      control_channel       <= 3'd0;
      control_warm_start    <= 1'b0;
      control_notify_enable <= 1'b0;
    end else begin
      control_channel       <= write_data[6:4];
      control_warm_start    <= write_data[8];
      control_notify_enable <= write_data[9];
    end
  end

  // Capture time-out
  leaf_clock_gate u_capture_timeout_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_CAPTURE_TIMEOUT]),
    .scan_en   (scan_en),
    .gated_clk (capture_timeout_clock)
  );

  always_ff @(posedge capture_timeout_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_timeout <= 20'h0_8000;
    end else begin
      capture_timeout <= write_data[19:0];
    end
  end

  // Attempts
  leaf_clock_gate u_attempts_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_ATTEMPTS]),
    .scan_en   (scan_en),
    .gated_clk (attempts_clock)
  );

  always_ff @(posedge attempts_clock or negedge rst_n) begin
    if (!rst_n) begin
      attempts <= 4'd2;
    end else begin
      attempts <= write_data[3:0];
    end
  end

  // Sweep control
  leaf_clock_gate u_sweep_control_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_SWEEP_CONTROL]),
    .scan_en   (scan_en),
    .gated_clk (sweep_control_clock)
  );

  always_ff @(posedge sweep_control_clock or negedge rst_n) begin
    if (!rst_n) begin
      annex_b_enable <= 1'b1;
      annex_c_enable <= 1'b1;
      annex_a_count  <= 6'h10;
    end else begin
      annex_b_enable <= write_data[0];
      annex_c_enable <= write_data[1];
      annex_a_count  <= write_data[13:8];
    end
  end

  // Annex B rate 0
  leaf_clock_gate u_rate_b0_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_RATE_B0]),
    .scan_en   (scan_en),
    .gated_clk (rate_b0_clock)
  );

  always_ff @(posedge rate_b0_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_b0 <= 24'h2F_F2A6;
    end else begin
      rate_b0 <= write_data[23:0];
    end
  end

  // Annex B rate 1
  leaf_clock_gate u_rate_b1_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_RATE_B1]),
    .scan_en   (scan_en),
    .gated_clk (rate_b1_clock)
  );

  always_ff @(posedge rate_b1_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_b1 <= 24'h32_D489;
    end else begin
      rate_b1 <= write_data[23:0];
    end
  end

  // Annex C rate
  leaf_clock_gate u_rate_c_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_RATE_C]),
    .scan_en   (scan_en),
    .gated_clk (rate_c_clock)
  );

  always_ff @(posedge rate_c_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_c <= 24'h32_015E;
    end else begin
      rate_c <= write_data[23:0];
    end
  end

  // Annex A start rate
  leaf_clock_gate u_rate_a_start_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_RATE_A_START]),
    .scan_en   (scan_en),
    .gated_clk (rate_a_start_clock)
  );

  always_ff @(posedge rate_a_start_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_a_start <= 24'h41_EA4E;
    end else begin
      rate_a_start <= write_data[23:0];
    end
  end

  // Annex A rate step
  leaf_clock_gate u_rate_a_step_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_RATE_A_STEP]),
    .scan_en   (scan_en),
    .gated_clk (rate_a_step_clock)
  );

  always_ff @(posedge rate_a_step_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_a_step <= 24'hFE_D098;
    end else begin
      rate_a_step <= write_data[23:0];
    end
  end

  // Minimum line power
  leaf_clock_gate u_power_min_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_POWER_MIN]),
    .scan_en   (scan_en),
    .gated_clk (power_min_clock)
  );

  always_ff @(posedge power_min_clock or negedge rst_n) begin
    if (!rst_n) begin
      power_min <= 32'h0000_0018;
    end else begin
      power_min <= write_data;
    end
  end

  // Equalizer passes
  leaf_clock_gate u_eq_passes_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_EQ_PASSES]),
    .scan_en   (scan_en),
    .gated_clk (eq_passes_clock)
  );

  always_ff @(posedge eq_passes_clock or negedge rst_n) begin
    if (!rst_n) begin
      eq_passes <= 20'h3_F13A;
    end else begin
      eq_passes <= write_data[19:0];
    end
  end

  // Equalizer gains
  leaf_clock_gate u_eq_gains_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_EQ_GAINS]),
    .scan_en   (scan_en),
    .gated_clk (eq_gains_clock)
  );

  always_ff @(posedge eq_gains_clock or negedge rst_n) begin
    if (!rst_n) begin
      eq_gains <= 16'hA366;
    end else begin
      eq_gains <= write_data[15:0];
    end
  end

  // Lock threshold
  leaf_clock_gate u_lock_mse_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_LOCK_MSE]),
    .scan_en   (scan_en),
    .gated_clk (lock_mse_clock)
  );

  always_ff @(posedge lock_mse_clock or negedge rst_n) begin
    if (!rst_n) begin
      lock_mse <= 12'h004;
    end else begin
      lock_mse <= write_data[11:0];
    end
  end

  // Sync hits
  leaf_clock_gate u_sync_hits_gate (
    .clk       (clk),
    .enable    (register_load[ADDRESS_SYNC_HITS]),
    .scan_en   (scan_en),
    .gated_clk (sync_hits_clock)
  );

  always_ff @(posedge sync_hits_clock or negedge rst_n) begin
    if (!rst_n) begin
      sync_hits <= 4'd2;
    end else begin
      sync_hits <= write_data[3:0];
    end
  end

  assign sweep_control = {annex_a_count, 6'd0, annex_c_enable, annex_b_enable};

  // ==========================================================================
  // Output count capture
  // ==========================================================================

  // A start that the sequencer takes (it is idle) clears the live counts, and
  // the captured copy is cleared with them.
  assign start_accepted = start_request & ~status[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_outputs_captured <= '0;
    end else if (read && address == ADDRESS_EQ_CYCLES) begin
      eq_outputs_captured <= eq_outputs;
    end else if (start_accepted) begin
      eq_outputs_captured <= '0;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] word [REGISTERS];

  assign word[ADDRESS_ID]              = {ID_CODE, ID_REVISION, 4'd0, ID_LANES};
  assign word[ADDRESS_CONTROL]         = {22'd0, control_notify_enable, control_warm_start, 1'b0,
                                          control_channel, 4'd0};
  assign word[ADDRESS_STATUS]          = {7'd0, status};
  assign word[ADDRESS_CAPTURE_TIMEOUT] = {12'd0, capture_timeout};
  assign word[ADDRESS_ATTEMPTS]        = {28'd0, attempts};
  assign word[ADDRESS_SWEEP_CONTROL]   = {18'd0, sweep_control};
  assign word[ADDRESS_RATE_B0]         = {8'd0, rate_b0};
  assign word[ADDRESS_RATE_B1]         = {8'd0, rate_b1};
  assign word[ADDRESS_RATE_C]          = {8'd0, rate_c};
  assign word[ADDRESS_RATE_A_START]    = {8'd0, rate_a_start};
  assign word[ADDRESS_RATE_A_STEP]     = {8'd0, rate_a_step};
  assign word[ADDRESS_POWER_MIN]       = power_min;
  assign word[ADDRESS_EQ_PASSES]       = {12'd0, eq_passes};
  assign word[ADDRESS_EQ_GAINS]        = {16'd0, eq_gains};
  assign word[ADDRESS_LOCK_MSE]        = {20'd0, lock_mse};
  assign word[ADDRESS_SYNC_HITS]       = {28'd0, sync_hits};
  assign word[ADDRESS_EQ_CYCLES]       = eq_cycles;
  assign word[ADDRESS_EQ_OUTPUTS]      = eq_outputs_captured;
  assign word[ADDRESS_SWEEP_RESULT]    = sweep_result;
  assign word[ADDRESS_ERROR_ENERGY]    = error_energy;

  // Addresses above 0x13 never arrive, because the parser checks the map.
  assign read_data = word[address];

endmodule
