// ============================================================================
// sequencer.sv    Acquisition phases, clock gates and results memory
// ============================================================================

module sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration registers
  input  logic         start_request,
  input  logic [2:0]   control_channel,
  input  logic         control_warm_start,
  input  logic         control_notify_enable,
  input  logic [19:0]  capture_timeout,
  input  logic [3:0]   attempts,
  input  logic [19:0]  eq_passes,

  // Register values to configuration
  output logic [24:0]  status,
  output logic [31:0]  eq_cycles,
  output logic [31:0]  eq_outputs,
  output logic [31:0]  sweep_result,
  output logic [31:0]  last_error_energy,

  // Results memory, configuration side
  input  logic         results_request,
  input  logic         results_write,
  input  logic [6:0]   results_address,
  input  logic [31:0]  results_write_data,
  output logic         results_grant,
  output logic         results_read_valid,
  output logic [31:0]  results_read_data,

  // Tap bank access gate
  input  logic         tap_gate_request,
  output logic         tap_gate_open,

  // Notification
  output logic         notify_request,
  output logic [2:0]   notify_channel,
  output logic [31:0]  notify_word,
  input  logic         notify_done,

  // Regional clock gates
  output logic         gate_enable_capture,
  output logic         gate_enable_timing,
  output logic         gate_enable_equalizer,
  output logic         gate_enable_classifier,
  output logic         gate_enable_sync,

  // Capture handshake
  output logic         capture_request,
  output logic         capture_tag,
  output logic         core_alive,
  input  logic         capture_ack,
  input  logic         capture_ack_tag,
  input  logic         capture_armed,
  input  logic         smp_alive,

  // Timing recovery
  output logic         sweep_start,
  input  logic         sweep_done,
  input  logic         signal_found,
  input  logic [5:0]   best_candidate,
  input  logic [23:0]  best_increment,
  input  logic [47:0]  best_power,
  input  logic [15:0]  theta,
  input  logic [18:0]  step,
  input  logic [1:0]   sweep_annex,
  output logic         pass_start,

  // Equalizer
  output logic         attempt_start,
  output logic         warm_start,
  output logic [2:0]   channel,
  output logic         pass_dd,
  output logic         dd_first,
  output logic         pass_centre,
  output logic [3:0]   centre_half,
  output logic [2:0]   order,
  input  logic         pass_done,
  input  logic         output_valid,
  input  logic [15:0]  pass_outputs,
  input  logic [31:0]  error_energy,
  input  logic [23:0]  carrier_frequency,
  input  logic [23:0]  carrier_accumulator,
  input  logic         lock,
  output logic         store_start,
  input  logic         store_done,

  // Seed port
  output logic         seed_start,
  output logic [1:0]   annex,
  input  logic         seed_done,
  input  logic         seed_busy,

  // Classifier
  output logic         histogram_clear_start,
  input  logic         histogram_clear_done,
  output logic         record_enable,
  output logic         classify_start,
  output logic         annex_b,
  input  logic         classify_done,
  input  logic [2:0]   classified_order,
  input  logic [31:0]  score_16,
  input  logic [31:0]  score_32,
  input  logic [31:0]  score_64,
  input  logic [31:0]  score_128,
  input  logic [31:0]  score_256,

  // Sync detector
  output logic         counter_clear_start,
  input  logic         counter_clear_done,
  output logic         sync_pass_enable,
  output logic [2:0]   offset_index,
  input  logic         sync_confirmed,
  input  logic [7:0]   confirm_phase,
  input  logic [2:0]   confirm_offset
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [1:0] ANNEX_B = 2'd1;

  // The equalizer queues a pass start behind its tap load. After pass_done the
  // regions stay open for a while, so that the last sync byte reaches its
  // counter with the clocks running.
  localparam logic [3:0] TAP_LOAD_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES    = 4'd15;

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    SWEEP,
    TAP_LOAD,
    HISTOGRAM_CLEAR,
    CMA_PASS,
    CMA_DRAIN,
    CLASSIFY,
    COUNTER_CLEAR,
    DD_PASS,
    DD_DRAIN,
    RESULTS,
    TAP_STORE,
    SEED,
    NOTIFY
  } sequence_state_t;

  typedef enum logic [1:0] {
    SETTLE,
    SYNC,
    LOCK
  } dd_mode_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  sequence_state_t state;
  sequence_state_t next_state;
  sequence_state_t upcoming_state;
  dd_mode_t        dd_mode;
  dd_mode_t        next_mode;
  dd_mode_t        upcoming_mode;
  logic            advance;
  logic            entry;
  logic [3:0]      wait_count;
  logic [3:0]      wait_count_next;

  logic [3:0]      attempts_used;
  logic [3:0]      attempts_limit;
  logic            retake;
  logic            attempt_confirmed;
  logic            next_confirmed;
  logic            outcome;
  logic [3:0]      cma_left;
  logic [3:0]      centre_left;
  logic [3:0]      settle_left;
  logic [3:0]      annex_b_left;
  logic [3:0]      annex_b_passes;
  logic [2:0]      last_offset;
  logic            signal_latched;
  logic            last_lock;
  logic [2:0]      row_index;
  logic [7:0]      result_valid;
  logic [7:0]      taps_valid;

  logic            capture_start;
  logic            capture_done;
  logic            capture_failed;
  logic            row_write_request;
  logic            row_write_grant;
  logic [63:0]     row_data;

  assign attempts_limit = (attempts == 4'd0) ? 4'd1 : attempts;
  assign annex_b_passes = (eq_passes[11:8] == 4'd0) ? 4'd1 : eq_passes[11:8];
  assign retake         = (attempts_used < attempts_limit);
  assign pass_centre    = (centre_left != 4'd0);
  assign annex_b        = (annex == ANNEX_B);

  // Bit offsets to try per order: 8 / gcd(bits per symbol, 8)
  always_comb begin
    case (order)
      3'd0:    last_offset = 3'd1;
      3'd1:    last_offset = 3'd7;
      3'd2:    last_offset = 3'd3;
      3'd3:    last_offset = 3'd7;
      default: last_offset = 3'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    next_state     = state;
    next_mode      = dd_mode;
    next_confirmed = 1'b0;
    outcome        = 1'b0;
    advance        = 1'b0;

    case (state)
      IDLE: begin
        if (start_request) begin
          advance    = 1'b1;
          next_state = CAPTURE;
        end
      end

      CAPTURE: begin
        if (capture_done) begin
          advance    = 1'b1;
          next_state = SWEEP;
        end else if (capture_failed) begin
          outcome = 1'b1;
        end
      end

      SWEEP: begin
        if (sweep_done) begin
          if (signal_found) begin
            advance    = 1'b1;
            next_state = TAP_LOAD;
          end else begin
            outcome = 1'b1;
          end
        end
      end

      TAP_LOAD: begin
        if (wait_count == TAP_LOAD_CYCLES) begin
          advance    = 1'b1;
          next_state = sequence_state_t'((cma_left == 4'd1) ? HISTOGRAM_CLEAR : CMA_PASS);
        end
      end

      HISTOGRAM_CLEAR: begin
        if (histogram_clear_done) begin
          advance    = 1'b1;
          next_state = CMA_PASS;
        end
      end

      CMA_PASS: begin
        if (pass_done) begin
          advance    = 1'b1;
          next_state = CMA_DRAIN;
        end
      end

      CMA_DRAIN: begin
        if (wait_count == DRAIN_CYCLES) begin
          advance = 1'b1;
          if (cma_left == 4'd1) begin
            next_state = CLASSIFY;
          end else if (cma_left == 4'd2) begin
            next_state = HISTOGRAM_CLEAR;
          end else begin
            next_state = CMA_PASS;
          end
        end
      end

      CLASSIFY: begin
        if (classify_done) begin
          advance = 1'b1;
          if (eq_passes[7:4] != 4'd0) begin
            next_state = DD_PASS;
            next_mode  = SETTLE;
          end else if (annex_b) begin
            next_state = DD_PASS;
            next_mode  = LOCK;
          end else begin
            next_state = COUNTER_CLEAR;
            next_mode  = SYNC;
          end
        end
      end

      COUNTER_CLEAR: begin
        if (counter_clear_done) begin
          advance    = 1'b1;
          next_state = DD_PASS;
          next_mode  = SYNC;
        end
      end

      DD_PASS: begin
        if (pass_done) begin
          advance    = 1'b1;
          next_state = DD_DRAIN;
        end
      end

      DD_DRAIN: begin
        if (wait_count == DRAIN_CYCLES) begin
          case (dd_mode)
            SETTLE: begin
              advance = 1'b1;
              if (settle_left != 4'd0) begin
                next_state = DD_PASS;
              end else if (annex_b) begin
                next_state = DD_PASS;
                next_mode  = LOCK;
              end else begin
                next_state = COUNTER_CLEAR;
                next_mode  = SYNC;
              end
            end
            LOCK: begin
              if (annex_b_left != 4'd0) begin
                advance    = 1'b1;
                next_state = DD_PASS;
              end else begin
                outcome        = 1'b1;
                next_confirmed = lock;
              end
            end
            default: begin
              if (sync_confirmed || offset_index == last_offset) begin
                outcome        = 1'b1;
                next_confirmed = sync_confirmed;
              end else begin
                advance    = 1'b1;
                next_state = COUNTER_CLEAR;
              end
            end
          endcase
        end
      end

      RESULTS: begin
        if (row_write_grant && row_index == 3'd7) begin
          advance = 1'b1;
          if (attempt_confirmed) begin
            next_state = TAP_STORE;
          end else if (control_notify_enable) begin
            next_state = NOTIFY;
          end else begin
            next_state = IDLE;
          end
        end
      end

      TAP_STORE: begin
        if (store_done) begin
          advance    = 1'b1;
          next_state = SEED;
        end
      end

      SEED: begin
        if (seed_done) begin
          advance    = 1'b1;
          next_state = sequence_state_t'(control_notify_enable ? NOTIFY : IDLE);
        end
      end

      NOTIFY: begin
        if (notify_done) begin
          advance    = 1'b1;
          next_state = IDLE;
        end
      end

      default: begin
        advance    = 1'b1;
        next_state = IDLE;
      end
    endcase

    // End of an attempt: retake or write the results
    if (outcome) begin
      advance    = 1'b1;
      next_state = sequence_state_t'((!next_confirmed && retake) ? CAPTURE : RESULTS);
    end
  end

  assign upcoming_state  = sequence_state_t'(advance ? next_state : state);
  assign upcoming_mode   = dd_mode_t'(advance ? next_mode : dd_mode);
  assign wait_count_next = advance ? 4'd0 : wait_count + 4'd1;

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      dd_mode           <= SETTLE;
      entry             <= 1'b0;
      wait_count        <= '0;
      channel           <= '0;
      warm_start        <= 1'b0;
      attempts_used     <= '0;
      attempt_confirmed <= 1'b0;
      cma_left          <= '0;
      centre_left       <= '0;
      centre_half       <= '0;
      settle_left       <= '0;
      annex_b_left      <= '0;
      offset_index      <= '0;
      dd_first          <= 1'b0;
      row_index         <= '0;
      result_valid      <= '0;
      taps_valid        <= '0;
    end else begin
      entry      <= advance;
      wait_count <= wait_count_next;

      if (advance) begin
        state   <= next_state;
        dd_mode <= next_mode;
      end

      // Acquisition start
      if (state == IDLE && start_request) begin
        channel    <= control_channel;
        warm_start <= control_warm_start;
      end

      // Attempt start
      if (advance && next_state == CAPTURE) begin
        attempts_used     <= (state == IDLE) ? 4'd1 : attempts_used + 4'd1;
        attempt_confirmed <= 1'b0;
      end

      if (outcome) begin
        attempt_confirmed <= next_confirmed;
      end

      // CMA pass count and centre window
      if (state == SWEEP && advance) begin
        cma_left    <= (eq_passes[3:0] == 4'd0) ? 4'd1 : eq_passes[3:0];
        centre_left <= eq_passes[15:12];
        centre_half <= eq_passes[19:16];
      end

      if (state == CMA_DRAIN && advance) begin
        cma_left <= cma_left - 4'd1;
        if (centre_left != 4'd0) begin
          centre_left <= centre_left - 4'd1;
        end
      end

      // Decision-directed pass counts, less the pass being entered
      if (state == CLASSIFY && advance) begin
        settle_left  <= eq_passes[7:4] - {3'd0, next_mode == SETTLE};
        annex_b_left <= annex_b_passes - {3'd0, next_mode == LOCK};
        offset_index <= '0;
        dd_first     <= 1'b1;
      end

      if (state == DD_DRAIN && advance && next_state == DD_PASS && next_mode == SETTLE) begin
        settle_left <= settle_left - 4'd1;
      end

      if (state == DD_DRAIN && advance && next_state == DD_PASS && next_mode == LOCK) begin
        annex_b_left <= annex_b_left - 4'd1;
      end

      if (state == DD_DRAIN && advance && next_state == COUNTER_CLEAR && dd_mode == SYNC) begin
        offset_index <= offset_index + 3'd1;
      end

      if (state == DD_DRAIN && (advance || outcome)) begin
        dd_first <= 1'b0;
      end

      // Results rows
      if (state != RESULTS) begin
        row_index <= '0;
      end else if (row_write_grant) begin
        row_index <= row_index + 3'd1;
      end

      if (state == RESULTS && row_write_grant && row_index == 3'd7) begin
        result_valid[channel] <= 1'b1;
      end

      if (state == TAP_STORE && store_done) begin
        taps_valid[channel] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leaf gate enables
  // --------------------------------------------------------------------------

  // Phase flags of the state being entered. Each equals a decode of state
  // and wait_count in the next cycle, so that every leaf gate enable is at
  // most two gates from flops.
  logic idle;
  logic sweeping;
  logic drain_end;
  logic results_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle          <= 1'b1;
      sweeping      <= 1'b0;
      drain_end     <= 1'b0;
      results_phase <= 1'b0;
    end else begin
      idle          <= (upcoming_state == IDLE);
      sweeping      <= (upcoming_state == SWEEP);
      drain_end     <= (upcoming_state == DD_DRAIN) && (wait_count_next == DRAIN_CYCLES);
      results_phase <= (upcoming_state == RESULTS);
    end
  end

  // Every leaf gate of this unit is also open during reset, as in the
  // register file. The synchronized reset can be low from power-on without a
  // falling edge, and a simulator then resets a gated flop only at an edge.
  logic sweep_result_load;
  logic sweep_result_clock;
  logic last_error_energy_load;
  logic last_error_energy_clock;

  assign sweep_result_load      = (sweeping && sweep_done) || !rst_n;
  assign last_error_energy_load = drain_end || !rst_n;

  leaf_clock_gate u_sweep_result_gate (
    .clk       (clk),
    .enable    (sweep_result_load),
    .scan_en   (scan_en),
    .gated_clk (sweep_result_clock)
  );

  leaf_clock_gate u_last_error_energy_gate (
    .clk       (clk),
    .enable    (last_error_energy_load),
    .scan_en   (scan_en),
    .gated_clk (last_error_energy_clock)
  );

  // --------------------------------------------------------------------------
  // Sweep and pass results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_latched <= 1'b0;
      order          <= '0;
      last_lock      <= 1'b0;
    end else begin
      // Flags of an earlier acquisition must not survive one that never sweeps
      if (state == IDLE && start_request) begin
        signal_latched <= 1'b0;
        last_lock      <= 1'b0;
      end

      if (state == SWEEP && sweep_done) begin
        signal_latched <= signal_found;
      end

      if (state == CLASSIFY && classify_done) begin
        order <= classified_order;
      end

      if (state == DD_DRAIN && wait_count == DRAIN_CYCLES) begin
        last_lock <= lock;
      end
    end
  end

  // Sweep result
  always_ff @(posedge sweep_result_clock or negedge rst_n) begin
    if (!rst_n) begin
      annex        <= '0;
      sweep_result <= '0;
    end else begin
      annex        <= sweep_annex;
      sweep_result <= {theta, 10'd0, best_candidate};
    end
  end

  // Error energy of the last decision-directed pass
  always_ff @(posedge last_error_energy_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_error_energy <= '0;
    end else begin
      last_error_energy <= error_energy;
    end
  end

  // --------------------------------------------------------------------------
  // Unit controls
  // --------------------------------------------------------------------------

  // Start pulses leave one cycle after a state is entered, so every region's
  // gate has been open for a cycle when its unit sees them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start         <= 1'b0;
      sweep_start           <= 1'b0;
      attempt_start         <= 1'b0;
      histogram_clear_start <= 1'b0;
      pass_start            <= 1'b0;
      classify_start        <= 1'b0;
      counter_clear_start   <= 1'b0;
      store_start           <= 1'b0;
      seed_start            <= 1'b0;
      pass_dd               <= 1'b0;
      record_enable         <= 1'b0;
      sync_pass_enable      <= 1'b0;
      notify_request        <= 1'b0;
    end else begin
      capture_start         <= entry && (state == CAPTURE);
      sweep_start           <= entry && (state == SWEEP);
      attempt_start         <= entry && (state == TAP_LOAD);
      histogram_clear_start <= entry && (state == HISTOGRAM_CLEAR);
      pass_start            <= entry && (state == CMA_PASS || state == DD_PASS);
      classify_start        <= entry && (state == CLASSIFY);
      counter_clear_start   <= entry && (state == COUNTER_CLEAR);
      store_start           <= entry && (state == TAP_STORE);
      seed_start            <= entry && (state == SEED);

      pass_dd          <= (upcoming_state == DD_PASS || upcoming_state == DD_DRAIN);
      record_enable    <= (upcoming_state == CMA_PASS || upcoming_state == CMA_DRAIN) && (cma_left == 4'd1);
      sync_pass_enable <= (upcoming_state == DD_PASS || upcoming_state == DD_DRAIN) && (upcoming_mode == SYNC);

      if (advance && next_state == NOTIFY) begin
        notify_request <= 1'b1;
      end else if (notify_done) begin
        notify_request <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------

  // Each enable is its own flop with nothing after it. It follows the state
  // being entered, so a region opens in the cycle before its start pulse and
  // closes in the cycle after its done pulse.
  logic reading_samples;
  logic equalizing;
  logic histogram_phase;
  logic sync_phase;

  assign reading_samples = (upcoming_state == SWEEP)
                        || (upcoming_state == TAP_LOAD)
                        || (upcoming_state == HISTOGRAM_CLEAR)
                        || (upcoming_state == CMA_PASS)
                        || (upcoming_state == CMA_DRAIN)
                        || (upcoming_state == DD_PASS)
                        || (upcoming_state == DD_DRAIN);

  assign equalizing = (upcoming_state == TAP_LOAD)
                   || (upcoming_state == HISTOGRAM_CLEAR)
                   || (upcoming_state == CMA_PASS)
                   || (upcoming_state == CMA_DRAIN)
                   || (upcoming_state == DD_PASS)
                   || (upcoming_state == DD_DRAIN)
                   || (upcoming_state == TAP_STORE)
                   || (upcoming_state == SEED);

  assign histogram_phase = (upcoming_state == HISTOGRAM_CLEAR)
                        || (upcoming_state == CLASSIFY)
                        || ((upcoming_state == CMA_PASS || upcoming_state == CMA_DRAIN) && cma_left == 4'd1);

  assign sync_phase = (upcoming_state == COUNTER_CLEAR)
                   || ((upcoming_state == DD_PASS || upcoming_state == DD_DRAIN) && upcoming_mode == SYNC);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_capture    <= 1'b0;
      gate_enable_timing     <= 1'b0;
      gate_enable_equalizer  <= 1'b0;
      gate_enable_classifier <= 1'b0;
      gate_enable_sync       <= 1'b0;
      tap_gate_open          <= 1'b0;
    end else begin
      gate_enable_capture    <= reading_samples;
      gate_enable_timing     <= reading_samples;
      gate_enable_equalizer  <= equalizing || tap_gate_request || seed_busy;
      gate_enable_classifier <= histogram_phase;
      gate_enable_sync       <= sync_phase;
      tap_gate_open          <= tap_gate_request && gate_enable_equalizer;
    end
  end

  // --------------------------------------------------------------------------
  // Equalizer workload counters
  // --------------------------------------------------------------------------

  // The output pulse is taken into a flop first because it comes from across
  // the die, so every output counts one cycle late
  logic output_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_seen <= 1'b0;
      eq_cycles   <= '0;
    end else begin
      output_seen <= output_valid;
      if (state == IDLE && start_request) begin
        eq_cycles <= '0;
      end else if (state == CMA_PASS || state == DD_PASS) begin
        eq_cycles <= eq_cycles + 32'd1;
      end
    end
  end

  // Output count
  logic outputs_clear;
  logic eq_outputs_load;
  logic eq_outputs_clock;

  assign outputs_clear   = idle && start_request;
  assign eq_outputs_load = outputs_clear || output_seen || !rst_n;

  leaf_clock_gate u_eq_outputs_gate (
    .clk       (clk),
    .enable    (eq_outputs_load),
    .scan_en   (scan_en),
    .gated_clk (eq_outputs_clock)
  );

  always_ff @(posedge eq_outputs_clock or negedge rst_n) begin
    if (!rst_n) begin
      eq_outputs <= '0;
    end else if (outputs_clear) begin
      eq_outputs <= '0;
    end else begin
      eq_outputs <= eq_outputs + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [3:0] phase;

  always_comb begin
    case (state)
      CAPTURE:         phase = 4'd1;
      SWEEP:           phase = 4'd2;
      TAP_LOAD:        phase = 4'd3;
      HISTOGRAM_CLEAR: phase = 4'd3;
      CMA_PASS:        phase = 4'd3;
      CMA_DRAIN:       phase = 4'd3;
      CLASSIFY:        phase = 4'd4;
      COUNTER_CLEAR:   phase = 4'd5;
      DD_PASS:         phase = 4'd6;
      DD_DRAIN:        phase = 4'd6;
      RESULTS:         phase = 4'd7;
      TAP_STORE:       phase = 4'd7;
      SEED:            phase = 4'd8;
      NOTIFY:          phase = 4'd9;
      default:         phase = 4'd0;
    endcase
  end

  assign status = {(state == SEED), taps_valid, result_valid, channel, phase, (state != IDLE)};

  // --------------------------------------------------------------------------
  // Results rows
  // --------------------------------------------------------------------------

  // Each field holds the value of the latest attempt that reached its phase.
  // The sync fields are defined only for a confirmed Annex A or C acquisition.
  logic        sync_valid;
  logic [7:0]  sync_phase_field;
  logic [2:0]  sync_offset_field;
  logic [31:0] summary_word;

  assign sync_valid        = attempt_confirmed && !annex_b;
  assign sync_phase_field  = sync_valid ? confirm_phase : 8'd0;
  assign sync_offset_field = sync_valid ? confirm_offset : 3'd0;

  assign summary_word = {2'b00,
                         sweep_result[5:0],
                         last_lock,
                         attempts_used,
                         sync_phase_field,
                         sync_offset_field,
                         order,
                         annex,
                         attempt_confirmed,
                         signal_latched,
                         1'b1};

  always_comb begin
    case (row_index)
      3'd0:    row_data = {32'd0, summary_word};
      3'd1:    row_data = {5'd0, step, sweep_result[31:16], best_increment};
      3'd2:    row_data = {16'd0, best_power};
      3'd3:    row_data = {16'd0, carrier_accumulator, carrier_frequency};
      3'd4:    row_data = {score_32, score_16};
      3'd5:    row_data = {score_128, score_64};
      3'd6:    row_data = {last_error_energy, score_256};
      default: row_data = {16'd0, eq_cycles, pass_outputs};
    endcase
  end

  // The request is the registered RESULTS flag, because it forms the enable of
  // the write data's leaf gate in the results port
  assign row_write_request = results_phase;

  assign notify_channel = channel;
  assign notify_word    = summary_word;

  // --------------------------------------------------------------------------
  // Capture handshake
  // --------------------------------------------------------------------------

  capture_control u_capture_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .capture_start   (capture_start),
    .capture_timeout (capture_timeout),
    .capture_done    (capture_done),
    .capture_failed  (capture_failed),
    .capture_request (capture_request),
    .capture_tag     (capture_tag),
    .core_alive      (core_alive),
    .capture_ack     (capture_ack),
    .capture_ack_tag (capture_ack_tag),
    .capture_armed   (capture_armed),
    .smp_alive       (smp_alive)
  );

  // --------------------------------------------------------------------------
  // Results memory
  // --------------------------------------------------------------------------

  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  results_port u_results_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .row_write_request  (row_write_request),
    .row_address        ({channel, row_index}),
    .row_data           (row_data),
    .row_write_grant    (row_write_grant),
    .results_request    (results_request),
    .results_write      (results_write),
    .results_address    (results_address),
    .results_write_data (results_write_data),
    .results_grant      (results_grant),
    .results_read_valid (results_read_valid),
    .results_read_data  (results_read_data),
    .memory_enable      (memory_enable),
    .memory_write       (memory_write),
    .memory_address     (memory_address),
    .memory_write_data  (memory_write_data),
    .memory_read_data   (memory_read_data)
  );

  sram_1p_64x64 u_results (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // --------------------------------------------------------------------------
  // Gate rules
  // --------------------------------------------------------------------------

  // A start pulse leaves in the cycle after entry, so the gate must already be
  // open in the entry cycle and stay open with the pulse
  logic sweep_window;
  logic pass_window;
  logic equalizer_window;
  logic classifier_window;
  logic sync_window;

  assign sweep_window      = sweep_start || (entry && state == SWEEP);
  assign pass_window       = pass_start || (entry && (state == CMA_PASS || state == DD_PASS));
  assign equalizer_window  = attempt_start || store_start || seed_start
                          || (entry && (state == TAP_LOAD || state == TAP_STORE || state == SEED));
  assign classifier_window = histogram_clear_start || classify_start || record_enable
                          || (entry && (state == HISTOGRAM_CLEAR || state == CLASSIFY));
  assign sync_window       = counter_clear_start || sync_pass_enable || (entry && state == COUNTER_CLEAR);

  sweep_inside_gates : assert property (
    @(posedge clk) disable iff (!core_alive)
    !sweep_window || (gate_enable_capture && gate_enable_timing)
  );

  pass_inside_gates : assert property (
    @(posedge clk) disable iff (!core_alive)
    !pass_window || (gate_enable_capture && gate_enable_timing && gate_enable_equalizer)
  );

  equalizer_inside_gate : assert property (
    @(posedge clk) disable iff (!core_alive)
    !(equalizer_window || tap_gate_open) || gate_enable_equalizer
  );

  classifier_inside_gate : assert property (
    @(posedge clk) disable iff (!core_alive)
    !classifier_window || gate_enable_classifier
  );

  sync_inside_gate : assert property (
    @(posedge clk) disable iff (!core_alive)
    !sync_window || gate_enable_sync
  );

  // --------------------------------------------------------------------------
  // Leaf gate enable checks
  // --------------------------------------------------------------------------

  // Each phase flag equals the decode that it replaces
  idle_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    idle == (state == IDLE)
  );

  sweeping_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    sweeping == (state == SWEEP)
  );

  drain_end_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    drain_end == ((state == DD_DRAIN) && (wait_count == DRAIN_CYCLES))
  );

  results_phase_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    results_phase == (state == RESULTS)
  );

endmodule
