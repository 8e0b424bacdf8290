// ============================================================================
// equalizer.sv    24-tap T/2 complex equalizer with carrier loop
// ============================================================================

module equalizer #(
  parameter int LANES     = 2,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Attempt and pass control
  input  logic        attempt_start,
  input  logic        warm_start,
  input  logic [2:0]  channel,
  input  logic        pass_start,
  input  logic        pass_dd,
  input  logic        dd_first,
  input  logic        pass_centre,
  input  logic [3:0]  centre_half,
  input  logic [2:0]  order,
  input  logic [15:0] eq_gains,
  output logic        pass_done,

  // Interpolated samples
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        sample_ready,
  input  logic        pass_samples_done,

  // Output symbols
  output logic        output_valid,
  output logic [18:0] radius_r2,
  output logic [1:0]  decision_quadrant,
  output logic [5:0]  decision_label,

  // Pass results
  output logic [15:0] pass_outputs,
  output logic [15:0] pass_symbols,
  output logic [31:0] error_energy,
  output logic [23:0] carrier_frequency,
  output logic [23:0] carrier_accumulator,
  input  logic [11:0] lock_mse,
  output logic        lock,

  // Tap store
  input  logic        store_start,
  output logic        store_done,

  // Tap bank slave ports
  input  logic        seed_tap_request,
  input  logic [LANE_BITS+7:0] seed_tap_address,
  output logic        seed_tap_grant,
  output logic        seed_tap_read_valid,
  input  logic        config_tap_request,
  input  logic        config_tap_write,
  input  logic [LANE_BITS+7:0] config_tap_address,
  input  logic [31:0] config_tap_write_data,
  output logic        config_tap_grant,
  output logic        config_tap_read_valid,
  output logic [31:0] tap_read_data
);

  localparam int TOTAL_TAPS   = 24;
  localparam int TAPS         = (TOTAL_TAPS + LANES - 1) / LANES;
  localparam int FILL_SYMBOLS = TOTAL_TAPS / 2;
  localparam int CENTRE_TAP   = TOTAL_TAPS / 2;
  localparam int UPDATE_FIRST = TAPS + 8;
  localparam int FRAME        = 2 * TAPS + 8;
  localparam int SLOT_WIDTH   = $clog2(TAPS);
  localparam int FRAME_WIDTH  = $clog2(FRAME);
  localparam int COUNT_WIDTH  = $clog2(TAPS + 1);
  localparam int SUM_WIDTH    = 28 + $clog2(TAPS);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STORE,
    WINDBACK,
    PHASE_START,
    RUN,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Settings of the attempt and the pass
  // --------------------------------------------------------------------------

  logic        pass_pending;
  logic        pass_pending_next;
  logic        start_pass;
  logic        mode_dd;
  logic        first_dd;
  logic [2:0]  pass_order;
  logic [15:0] gains;
  logic [11:0] lock_limit_step;
  logic [2:0]  tap_channel;
  logic        warm_load;
  logic [3:0]  update_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_dd         <= 1'b0;
      first_dd        <= 1'b0;
      pass_order      <= '0;
      gains           <= '0;
      lock_limit_step <= '0;
      tap_channel     <= '0;
      warm_load       <= 1'b0;
    end else begin
      if (pass_start) begin
        mode_dd         <= pass_dd;
        first_dd        <= dd_first;
        pass_order      <= order;
        gains           <= eq_gains;
        lock_limit_step <= lock_mse;
      end
      if (attempt_start || store_start) begin
        tap_channel <= channel;
      end
      if (attempt_start) begin
        warm_load <= warm_start;
      end
    end
  end

  // EQ_GAINS fields: CMA step shift 3:0, DD step shift 7:4, carrier shifts 11:8 and 15:12
  assign update_shift = mode_dd ? gains[7:4] : gains[3:0];

  assign start_pass        = (state == IDLE) && pass_pending;
  assign pass_pending_next = pass_start || (pass_pending && !start_pass);

  // Centre window tap mask
  // The mask is kept in flops, one for each distance from the centre tap, so
  // that each tap gate's enable is one gate from flops. The flops mark the
  // taps outside the window, because a flop that resets to 0 needs no reset
  // edge while the equalizer gate is shut.
  logic [CENTRE_TAP:0]   window_outside;
  logic [LANES*TAPS-1:0] update_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_outside <= '0;
    end else if (pass_start) begin
      for (int d = 0; d <= CENTRE_TAP; d++) begin
        window_outside[d] <= pass_centre && !pass_dd && (5'(d) > {1'b0, centre_half});
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES * TAPS; k++) begin
      update_enable[k] = !window_outside[k < CENTRE_TAP ? CENTRE_TAP - k : k - CENTRE_TAP];
    end
  end

  // --------------------------------------------------------------------------
  // Pair buffer and delay line
  // --------------------------------------------------------------------------

  logic        samples_done;
  logic        samples_done_next;
  logic [1:0]  pair_count;
  logic [1:0]  pair_count_next;
  logic [23:0] pair_early;
  logic [23:0] pair_late;
  logic        sample_accept;
  logic        shift;
  logic        frame_active;
  logic [FRAME_WIDTH-1:0] slot;

  logic [11:0] line_i [TOTAL_TAPS];
  logic [11:0] line_q [TOTAL_TAPS];

  assign shift = (state == RUN) && (pair_count == 2'd2) && (!frame_active || slot == FRAME_WIDTH'(FRAME - 1));

  assign sample_ready  = (state == RUN) && !samples_done && ((pair_count != 2'd2) || shift);
  assign sample_accept = sample_valid && sample_ready;

  // Line gate
  // line_shift and line_ready equal shift and sample_ready, and are computed
  // a cycle ahead, so the enable is two gates from flops. sample_valid comes
  // from the timing region, whose gate is open while the pass takes samples.
  logic line_shift;
  logic line_ready;
  logic line_load;
  logic line_clock;

  assign line_load = line_shift || (sample_valid && line_ready);

  leaf_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_load),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  // The line and the pair buffer share one gate, because the line shifts
  // through paths without logic that must stay inside one clock subtree. In
  // an open cycle the line keeps its old value unless it shifts, and each
  // pair register keeps its old value unless it takes the sample.
  always_ff @(posedge line_clock) begin
    if (sample_accept) begin
      if (line_shift || pair_count == 2'd0) begin
        pair_early <= {sample_i, sample_q};
      end else begin
        pair_late <= {sample_i, sample_q};
      end
    end
  end

  // The line is not cleared at a pass start, because the fill symbols overwrite all of it
  // before the first output
  always_ff @(posedge line_clock) begin
    if (line_shift) begin
      for (int k = 2; k < TOTAL_TAPS; k++) begin
        line_i[k] <= line_i[k - 2];
        line_q[k] <= line_q[k - 2];
      end
      line_i[1] <= pair_early[23:12];
      line_q[1] <= pair_early[11:0];
      line_i[0] <= pair_late[23:12];
      line_q[0] <= pair_late[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol frame
  // --------------------------------------------------------------------------

  logic frame_start;
  logic fill_symbol;

  assign fill_symbol = shift && (pass_symbols < 16'(FILL_SYMBOLS));
  assign frame_start = shift && !fill_symbol;

  logic                   frame_active_next;
  logic [FRAME_WIDTH-1:0] slot_next;

  always_comb begin
    frame_active_next = frame_active;
    slot_next         = slot;
    if (frame_start) begin
      frame_active_next = 1'b1;
      slot_next         = '0;
    end else if (frame_active) begin
      if (slot == FRAME_WIDTH'(FRAME - 1)) begin
        frame_active_next = 1'b0;
      end
      slot_next = slot + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      slot         <= '0;
    end else begin
      frame_active <= frame_active_next;
      slot         <= slot_next;
    end
  end

  // Issue of the next cycle, registered in the lanes
  logic                   next_filter;
  logic                   next_update;
  logic                   next_read;
  logic [SLOT_WIDTH-1:0]  next_slot;
  logic [COUNT_WIDTH-1:0] tap_slot;

  assign next_filter = frame_active_next && (slot_next < FRAME_WIDTH'(TAPS));
  assign next_update = frame_active_next && (slot_next >= FRAME_WIDTH'(UPDATE_FIRST));
  assign next_read   = (state == STORE) && (tap_slot < COUNT_WIDTH'(TAPS));

  always_comb begin
    if (next_read) begin
      next_slot = SLOT_WIDTH'(tap_slot);
    end else if (next_update) begin
      next_slot = SLOT_WIDTH'(slot_next - FRAME_WIDTH'(UPDATE_FIRST));
    end else begin
      next_slot = SLOT_WIDTH'(slot_next);
    end
  end

  // --------------------------------------------------------------------------
  // MAC lanes
  // --------------------------------------------------------------------------

  logic                               error_load;
  logic signed [15:0]                 error_i;
  logic signed [15:0]                 error_q;
  wire  [LANES-1:0]                   sum_valid;
  wire  [LANES-1:0][SUM_WIDTH-1:0]    sum_i;
  wire  [LANES-1:0][SUM_WIDTH-1:0]    sum_q;
  wire  [LANES-1:0][31:0]             tap_word;
  wire  [LANES-1:0][31:0]             bank_read_data;
  wire  [LANES-1:0]                   lane_busy;
  wire  [LANES-1:0][31:0]             load_word;
  logic                               rotate_load;
  logic signed [15:0]                 rotate_i;
  logic signed [15:0]                 rotate_q;
  logic signed [27:0]                 rotate_ic;
  logic signed [27:0]                 rotate_qs;
  logic signed [27:0]                 rotate_iq;
  logic signed [27:0]                 rotate_qi;
  logic signed [11:0]                 cosine;
  logic signed [11:0]                 sine;
  logic [1:0]                         load_pending;
  logic [SLOT_WIDTH-1:0]              load_slot_0;
  logic [SLOT_WIDTH-1:0]              load_slot_1;
  logic [TAPS-1:0]                    load_select;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [TAPS-1:0][11:0] lane_sample_i;
    logic [TAPS-1:0][11:0] lane_sample_q;
    logic signed [SUM_WIDTH-1:0] lane_sum_i;
    logic signed [SUM_WIDTH-1:0] lane_sum_q;
    logic signed [27:0]          product_ii;
    logic signed [27:0]          product_qq;
    logic signed [27:0]          product_iq;
    logic signed [27:0]          product_qi;
    logic                        lane_rotate_load;

    for (genvar s = 0; s < TAPS; s++) begin : g_sample
      assign lane_sample_i[s] = line_i[TAPS * l + s];
      assign lane_sample_q[s] = line_q[TAPS * l + s];
    end

    // The error unit borrows the multipliers of lane 0
    assign lane_rotate_load = (l == 0) ? rotate_load : 1'b0;

    // Spike: W24[12] = 2^22 in the in-phase part, every other part 0
    assign load_word[l] = warm_load ? bank_read_data[l] :
                          (TAPS * l + int'(load_slot_1) == TOTAL_TAPS / 2) ? 32'h4000_0000 : 32'h0000_0000;

    equalizer_lane #(
      .TAPS       (TAPS),
      .SLOT_WIDTH (SLOT_WIDTH),
      .SUM_WIDTH  (SUM_WIDTH)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .next_filter   (next_filter),
      .next_update   (next_update),
      .next_read     (next_read),
      .next_slot     (next_slot),
      .sample_i      (lane_sample_i),
      .sample_q      (lane_sample_q),
      .error_load    (error_load),
      .error_i       (error_i),
      .error_q       (error_q),
      .update_shift  (update_shift),
      .update_enable (update_enable[TAPS * l +: TAPS]),
      .sum_valid     (sum_valid[l]),
      .sum_i         (lane_sum_i),
      .sum_q         (lane_sum_q),
      .rotate_load   (lane_rotate_load),
      .rotate_i      (rotate_i),
      .rotate_q      (rotate_q),
      .cosine        (cosine),
      .sine          (sine),
      .product_ii    (product_ii),
      .product_qq    (product_qq),
      .product_iq    (product_iq),
      .product_qi    (product_qi),
      .load_select   (load_select),
      .load_word     (load_word[l]),
      .tap_word      (tap_word[l]),
      .busy          (lane_busy[l])
    );

    assign sum_i[l] = lane_sum_i;
    assign sum_q[l] = lane_sum_q;

    if (l == 0) begin : g_rotate
      assign rotate_ic = product_ii;
      assign rotate_qs = product_qq;
      assign rotate_iq = product_iq;
      assign rotate_qi = product_qi;
    end
  end

  // --------------------------------------------------------------------------
  // Error unit
  // --------------------------------------------------------------------------

  logic signed [15:0] output_i;
  logic signed [15:0] output_q;
  logic               phase_error_valid;
  logic signed [17:0] phase_error;
  logic               energy_valid;
  logic [18:0]        energy_term;
  logic               error_busy;

  equalizer_error #(
    .LANES     (LANES),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_error (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (sum_valid[0]),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .mode_dd           (mode_dd),
    .order             (pass_order),
    .rotate_load       (rotate_load),
    .rotate_i          (rotate_i),
    .rotate_q          (rotate_q),
    .rotate_ic         (rotate_ic),
    .rotate_qs         (rotate_qs),
    .rotate_is         (rotate_iq),
    .rotate_qc         (rotate_qi),
    .error_load        (error_load),
    .error_i           (error_i),
    .error_q           (error_q),
    .output_valid      (output_valid),
    .output_i          (output_i),
    .output_q          (output_q),
    .radius_r2         (radius_r2),
    .decision_quadrant (decision_quadrant),
    .decision_label    (decision_label),
    .phase_error_valid (phase_error_valid),
    .phase_error       (phase_error),
    .energy_valid      (energy_valid),
    .energy_term       (energy_term),
    .busy              (error_busy)
  );

  // --------------------------------------------------------------------------
  // Carrier loop
  // --------------------------------------------------------------------------

  logic        carrier_clear;
  logic        windback_start;
  logic        windback_done;
  logic        carrier_busy;
  logic        phase_request;
  logic        phase_done;
  logic [23:0] start_accumulator;
  logic        start_busy;
  logic        sum_clear;

  assign carrier_clear  = attempt_start || phase_request;
  assign windback_start = start_pass && mode_dd && !first_dd;

  // The sums cover every CMA pass and are cleared at its start, so the first
  // decision-directed pass finds those of the last one. Its start phase is
  // computed there, while the equalizer gate is open, before the pass runs.
  // phase_request loads the CORDIC through its gates, so it is a flop,
  // registered below from the next state.
  carrier_start u_carrier_start (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (sum_clear),
    .symbol_valid      (output_valid && !mode_dd),
    .symbol_i          (output_i),
    .symbol_q          (output_q),
    .phase_request     (phase_request),
    .phase_done        (phase_done),
    .start_accumulator (start_accumulator),
    .busy              (start_busy)
  );

  carrier_loop u_carrier (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (carrier_clear),
    .start_load         (phase_done),
    .start_accumulator  (start_accumulator),
    .fill_step          (fill_symbol && mode_dd),
    .windback_start     (windback_start),
    .windback_symbols   (pass_symbols),
    .windback_done      (windback_done),
    .phase_error_valid  (phase_error_valid),
    .phase_error        (phase_error),
    .proportional_shift (gains[11:8]),
    .integral_shift     (gains[15:12]),
    .frequency          (carrier_frequency),
    .accumulator        (carrier_accumulator),
    .cosine             (cosine),
    .sine               (sine),
    .busy               (carrier_busy)
  );

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic        pipeline_busy;
  logic        pass_end;
  logic [27:0] lock_limit;
  logic [32:0] energy_sum;

  assign pipeline_busy = (|lane_busy) || error_busy || carrier_busy || start_busy || energy_valid;
  assign pass_end      = (state == RUN) && samples_done && (pair_count != 2'd2) && !frame_active && !pipeline_busy;
  assign energy_sum    = {1'b0, error_energy} + 33'(energy_term);

  // The sample side can finish an empty pass before the pass leaves IDLE
  assign samples_done_next = !pass_start && (samples_done || pass_samples_done);

  // An unpaired last sample is dropped at the end of the pass
  always_comb begin
    if (start_pass || pass_end) begin
      pair_count_next = '0;
    end else if (shift) begin
      pair_count_next = sample_accept ? 2'd1 : 2'd0;
    end else if (sample_accept) begin
      pair_count_next = pair_count + 2'd1;
    end else begin
      pair_count_next = pair_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      samples_done <= 1'b0;
      pair_count   <= '0;
      pass_symbols <= '0;
      pass_outputs <= '0;
      error_energy <= '0;
      lock_limit   <= '0;
      lock         <= 1'b0;
      pass_done    <= 1'b0;
    end else begin
      pass_done    <= (state == FINISH);
      pass_pending <= pass_pending_next;
      samples_done <= samples_done_next;
      pair_count   <= pair_count_next;

      if (start_pass) begin
        pass_symbols <= '0;
        pass_outputs <= '0;
        error_energy <= '0;
        lock_limit   <= '0;
        lock         <= 1'b0;
      end else begin
        if (shift) begin
          pass_symbols <= pass_symbols + 16'd1;
        end
        if (frame_start) begin
          pass_outputs <= pass_outputs + 16'd1;
          lock_limit   <= lock_limit + 28'(lock_limit_step);
        end
        if (energy_valid) begin
          error_energy <= energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];
        end
        if (state == FINISH) begin
          lock <= mode_dd && (error_energy <= 32'(lock_limit));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap load and store
  // --------------------------------------------------------------------------

  logic                  store_read;
  logic                  store_write;
  logic                  own_enable;
  logic [7:0]            own_address;
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [SLOT_WIDTH-1:0] store_slot;
  logic                  load_issue;

  // A cold start loads the spike through the same slot sequence, without bank reads
  assign load_issue  = (state == LOAD) && (tap_slot < COUNT_WIDTH'(TAPS));
  assign own_enable  = (load_issue && warm_load) || store_write;
  assign own_address = {tap_channel, 5'(store_write ? store_slot : SLOT_WIDTH'(tap_slot))};

  always_ff @(posedge clk) begin
    read_slot   <= SLOT_WIDTH'(tap_slot);
    store_slot  <= read_slot;
    load_slot_0 <= SLOT_WIDTH'(tap_slot);
    load_slot_1 <= load_slot_0;
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (attempt_start) begin
          state_next = LOAD;
        end else if (store_start) begin
          state_next = STORE;
        end else if (start_pass) begin
          if (mode_dd && first_dd) begin
            state_next = PHASE_START;
          end else if (mode_dd) begin
            state_next = WINDBACK;
          end else begin
            state_next = RUN;
          end
        end
      end
      LOAD: begin
        if (!load_issue && load_pending == 2'b00) begin
          state_next = IDLE;
        end
      end
      STORE: begin
        if (!next_read && !store_read && !store_write) begin
          state_next = IDLE;
        end
      end
      WINDBACK: begin
        if (windback_done) begin
          state_next = RUN;
        end
      end
      PHASE_START: begin
        if (phase_done) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (pass_end) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      tap_slot     <= '0;
      store_read   <= 1'b0;
      store_write  <= 1'b0;
      store_done   <= 1'b0;
      load_pending <= '0;
      load_select  <= '0;
    end else begin
      state        <= state_next;
      store_read   <= next_read;
      store_write  <= store_read;
      store_done   <= (state == STORE) && store_write && (store_slot == SLOT_WIDTH'(TAPS - 1));
      load_pending <= {load_pending[0], load_issue};

      if (state == IDLE) begin
        tap_slot <= '0;
      end else if (load_issue || next_read) begin
        tap_slot <= tap_slot + 1'b1;
      end

      // One-hot copy of load_pending[1] and load_slot_1 for the tap gates
      for (int s = 0; s < TAPS; s++) begin
        load_select[s] <= load_pending[0] && (load_slot_0 == SLOT_WIDTH'(s));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leaf gate enables
  // --------------------------------------------------------------------------

  // shift, sample_ready, the carrier start clear and the start phase request
  // of the next cycle, from the next state
  logic mode_dd_next;
  logic first_dd_next;
  logic shift_next;
  logic ready_next;
  logic clear_next;
  logic request_next;

  assign mode_dd_next  = pass_start ? pass_dd : mode_dd;
  assign first_dd_next = pass_start ? dd_first : first_dd;
  assign shift_next    = (state_next == RUN) && (pair_count_next == 2'd2) &&
                         (!frame_active_next || slot_next == FRAME_WIDTH'(FRAME - 1));
  assign ready_next    = (state_next == RUN) && !samples_done_next && ((pair_count_next != 2'd2) || shift_next);
  assign clear_next    = (state_next == IDLE) && pass_pending_next && !mode_dd_next;
  assign request_next  = (state_next == IDLE) && pass_pending_next && mode_dd_next && first_dd_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_shift    <= 1'b0;
      line_ready    <= 1'b0;
      sum_clear     <= 1'b0;
      phase_request <= 1'b0;
    end else begin
      line_shift    <= shift_next;
      line_ready    <= ready_next;
      sum_clear     <= clear_next;
      phase_request <= request_next;
    end
  end

  // --------------------------------------------------------------------------
  // Tap banks
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       bank_enable;
  logic [LANES-1:0]       bank_write;
  logic [7:0]             bank_address;
  logic [LANES-1:0][31:0] bank_write_data;

  tap_bank_port #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_tap_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .own_enable            (own_enable),
    .own_write             (store_write),
    .own_address           (own_address),
    .own_write_data        (tap_word),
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
    .tap_read_data         (tap_read_data),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_address          (bank_address),
    .bank_write_data       (bank_write_data),
    .bank_read_data        (bank_read_data)
  );

  // One bank for each lane
  for (genvar l = 0; l < LANES; l++) begin : g_tap_bank
    sram_1p_256x32 u_tap_bank (
      .clk        (clk),
      .enable     (bank_enable[l]),
      .write      (bank_write[l]),
      .address    (bank_address),
      .write_data (bank_write_data[l]),
      .read_data  (bank_read_data[l])
    );
  end

  // --------------------------------------------------------------------------
  // Frame checks
  // --------------------------------------------------------------------------

  // A new frame starts only when the previous one has issued its last update slot
  frame_overlap_check: assert property (@(posedge clk)
    !(frame_start && frame_active && slot != FRAME_WIDTH'(FRAME - 1)));

  // The error reaches the update multipliers exactly at the first update slot
  error_timing_check: assert property (@(posedge clk)
    error_load == (frame_active && slot == FRAME_WIDTH'(UPDATE_FIRST)));

  // Tap reads for a store never meet a frame
  store_exclusive_check: assert property (@(posedge clk)
    !(next_read && (frame_active || frame_active_next)));

  // The start phase is loaded only while the first decision-directed pass waits for it
  start_phase_check: assert property (@(posedge clk)
    !(phase_done && state != PHASE_START));

  // Controls arrive only while the equalizer is idle, except a pass start during a tap load
  control_check: assert property (@(posedge clk)
    !((attempt_start || store_start) && state != IDLE) && !(pass_start && state != IDLE && state != LOAD));

  // --------------------------------------------------------------------------
  // Gate enable checks
  // --------------------------------------------------------------------------

  // Each registered enable equals the load condition that it replaces
  line_shift_check: assert property (@(posedge clk) line_shift == shift);

  line_ready_check: assert property (@(posedge clk) line_ready == sample_ready);

  sum_clear_check: assert property (@(posedge clk) sum_clear == (start_pass && !mode_dd));

  phase_request_flop_check: assert property (@(posedge clk) phase_request == (start_pass && mode_dd && first_dd));

  load_select_check: assert property (@(posedge clk)
    load_select == (load_pending[1] ? TAPS'(1) << load_slot_1 : '0));

endmodule
