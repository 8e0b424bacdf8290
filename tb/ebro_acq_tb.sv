// ============================================================================
// ebro_acq_tb.sv    Self-checking top-level testbench of Ebro-ACQ
// ============================================================================

module ebro_acq_tb;

  import ebro_acq_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD_NS  = 18.518;
  localparam real SCAN_PERIOD_NS = 40.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core      = 1'b0;
  logic        clk_smp       = 1'b0;
  logic        clk_scan      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_smp_n     = 1'b1;
  logic [23:0] smp_data      = '0;
  logic        smp_valid     = 1'b0;
  logic [31:0] cfg_in_data   = '0;
  logic        cfg_in_valid  = 1'b0;
  logic        cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b0;
  logic [31:0] seed_data;
  logic        seed_valid;
  logic        seed_ready    = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  ebro_acq dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .seed_data     (seed_data),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       test_name          = "";
  string       case_list          = "";
  real         core_period_ns     = 8.333;
  int          out_ready_percent  = 100;
  int          seed_ready_percent = 100;
  int          gap_percent        = 0;
  int          poll_gap           = 40;
  int          lanes              = 2;

  // ==========================================================================
  // Edge probes
  // ==========================================================================

  // Port values are captured at each rising edge and read at the falling edge,
  // because Verilator resumes a waiting process after the edge's register updates.
  longint      core_cycle         = 0;
  int          core_reset_count   = 0;
  logic        probe_reset_n      = 1'b0;
  int          probe_reset_count  = 0;
  logic        probe_in_valid     = 1'b0;
  logic        probe_in_ready     = 1'b0;
  logic        probe_out_valid    = 1'b0;
  logic        probe_out_ready    = 1'b0;
  logic [31:0] probe_out_data     = '0;
  logic        probe_seed_valid   = 1'b0;
  logic        probe_seed_ready   = 1'b0;
  logic [31:0] probe_seed_data    = '0;

  always_ff @(posedge clk_core) begin
    core_cycle        <= core_cycle + 1;
    probe_reset_n     <= rst_core_n;
    probe_reset_count <= core_reset_count;
    probe_in_valid    <= cfg_in_valid;
    probe_in_ready    <= cfg_in_ready;
    probe_out_valid   <= cfg_out_valid;
    probe_out_ready   <= cfg_out_ready;
    probe_out_data    <= cfg_out_data;
    probe_seed_valid  <= seed_valid;
    probe_seed_ready  <= seed_ready;
    probe_seed_data   <= seed_data;
  end

  always @(negedge rst_core_n)
    core_reset_count = core_reset_count + 1;

  // ==========================================================================
  // Configuration port state
  // ==========================================================================

  typedef struct {
    int          id;
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [3:0]  status;
    logic [15:0] length;
  } response_expectation_t;

  typedef struct {
    int          channel;
    logic [31:0] word;
    longint      cycle;
  } notification_t;

  logic [31:0]           request_queue [$];
  longint                request_words_taken = 0;
  response_expectation_t expected_responses [$];
  int                    next_request_id     = 1;
  bit                    response_done [int];
  int                    response_first [int];
  logic [31:0]           response_words [$];
  int                    response_remaining  = 0;
  bit                    response_is_notification = 1'b0;
  int                    response_id         = 0;
  notification_t         notifications [$];
  int                    packet_order [$];
  notification_t         notification_pending;
  bit                    out_ready_hold      = 1'b0;
  int                    out_ready_words     = 0;
  logic [31:0]           read_buffer [16];
  logic [31:0]           write_buffer [16];

  // Seed port state
  logic [31:0]           seed_current [$];
  logic [31:0]           seed_packets [$];
  int                    seed_packet_count   = 0;
  longint                seed_last_cycle     = 0;
  longint                seed_words_taken    = 0;
  bit                    seed_ready_hold     = 1'b0;
  int                    seed_ready_pulses   = 0;

  // Previous edge, for the hold checks
  logic                  previous_out_valid  = 1'b0;
  logic                  previous_out_ready  = 1'b0;
  logic [31:0]           previous_out_data   = '0;
  logic                  previous_seed_valid = 1'b0;
  logic                  previous_seed_ready = 1'b0;
  logic [31:0]           previous_seed_data  = '0;
  int                    previous_reset_count = 0;

  // ==========================================================================
  // Port monitors and request driver
  // ==========================================================================

  function automatic void take_output_word(logic [31:0] word);
    response_expectation_t expected;
    if (response_remaining == 0) begin
      if (word[31:28] == OPCODE_NOTIFICATION) begin
        if (word[19:16] != STATUS_DONE || word[15:0] != 16'd1 || word[27:20] > 8'd7)
          fail($sformatf("notification header 0x%08h: expected channel 0-7, STATUS 0, LENGTH 1", word));
        notification_pending.channel = int'(word[27:20]);
        packet_order.push_back(-1);
        response_is_notification = 1'b1;
        response_remaining = int'(word[15:0]);
        return;
      end
      response_is_notification = 1'b0;
      if (expected_responses.size() == 0) begin
        fail($sformatf("response header 0x%08h with no request outstanding", word));
        response_remaining = (word[31:28] == OPCODE_READ_RESPONSE) ? int'(word[15:0]) : 0;
        response_id = 0;
        return;
      end
      expected = expected_responses.pop_front();
      if (word[31:28] != expected.opcode || word[27:20] != expected.tag || word[19:16] != expected.status
          || word[15:0] != expected.length)
        fail($sformatf("response header 0x%08h, expected opcode 0x%h tag 0x%02h status %0d length %0d",
                       word, expected.opcode, expected.tag, expected.status, expected.length));
      response_id = expected.id;
      packet_order.push_back(response_id);
      response_first[response_id] = response_words.size();
      response_remaining = int'(word[15:0]);
      if (response_remaining == 0)
        response_done[response_id] = 1'b1;
      return;
    end
    response_remaining--;
    if (response_is_notification) begin
      notification_pending.word  = word;
      notification_pending.cycle = core_cycle;
      if (response_remaining == 0)
        notifications.push_back(notification_pending);
      return;
    end
    response_words.push_back(word);
    if (response_remaining == 0 && response_id != 0)
      response_done[response_id] = 1'b1;
  endfunction

  function automatic void take_seed_word(logic [31:0] word);
    if (seed_current.size() == 0 && (word[31:28] != OPCODE_SEED || word[7:0] != 8'd24))
      fail($sformatf("seed packet starts with 0x%08h, expected a header with TYPE 5 and COUNT 24", word));
    seed_current.push_back(word);
    seed_words_taken++;
    if (seed_current.size() == 25) begin
      foreach (seed_current[index])
        seed_packets.push_back(seed_current[index]);
      seed_current.delete();
      seed_packet_count++;
      seed_last_cycle = core_cycle;
    end
  endfunction

  always @(negedge clk_core) begin
    automatic bit taken = probe_in_valid && probe_in_ready;
    automatic bit same_reset = probe_reset_n && probe_reset_count == previous_reset_count;

    // Offered words stay until taken
    if (same_reset && previous_out_valid && !previous_out_ready
        && (!probe_out_valid || probe_out_data != previous_out_data))
      fail($sformatf("cfg_out word 0x%08h withdrawn or changed before it was taken", previous_out_data));
    if (same_reset && previous_seed_valid && !previous_seed_ready
        && (!probe_seed_valid || probe_seed_data != previous_seed_data))
      fail($sformatf("seed word 0x%08h withdrawn or changed before it was taken", previous_seed_data));

    // Nothing moves in reset
    if (!probe_reset_n && (probe_in_ready || probe_out_valid || probe_seed_valid))
      fail($sformatf("in core reset: cfg_in_ready %0b, cfg_out_valid %0b, seed_valid %0b",
                     probe_in_ready, probe_out_valid, probe_seed_valid));

    // Taken words
    if (taken) begin
      if (request_queue.size() == 0)
        fail("cfg_in word taken while none was offered");
      else
        void'(request_queue.pop_front());
      request_words_taken++;
    end
    if (probe_out_valid && probe_out_ready)
      take_output_word(probe_out_data);
    if (probe_seed_valid && probe_seed_ready)
      take_seed_word(probe_seed_data);

    // Next request word
    if (request_queue.size() == 0) begin
      cfg_in_valid = 1'b0;
      cfg_in_data  = $urandom();
    end
    else if (cfg_in_valid && !taken) begin
      cfg_in_data  = request_queue[0];
    end
    else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      cfg_in_valid = 1'b0;
      cfg_in_data  = $urandom();
    end
    else begin
      cfg_in_valid = 1'b1;
      cfg_in_data  = request_queue[0];
    end

    // Back-pressure
    if (out_ready_words > 0) begin
      if (probe_out_valid && probe_out_ready)
        out_ready_words--;
      cfg_out_ready = out_ready_words > 0;
    end
    else
      cfg_out_ready = !out_ready_hold && $urandom_range(99) < out_ready_percent;
    if (seed_ready_pulses > 0) begin
      if (probe_seed_valid && probe_seed_ready)
        seed_ready_pulses--;
      seed_ready = seed_ready_pulses > 0;
    end
    else
      seed_ready = !seed_ready_hold && $urandom_range(99) < seed_ready_percent;

    previous_out_valid   = probe_out_valid;
    previous_out_ready   = probe_out_ready;
    previous_out_data    = probe_out_data;
    previous_seed_valid  = probe_seed_valid;
    previous_seed_ready  = probe_seed_ready;
    previous_seed_data   = probe_seed_data;
    previous_reset_count = probe_reset_count;
  end

  // ==========================================================================
  // Register image and memory shadow
  // ==========================================================================

  logic [31:0] register_image [REGISTER_COUNT];
  logic [31:0] memory_shadow [RESULTS_BASE:TAP_BANK_1_BASE + TAP_BANK_WORDS - 1];
  bit          memory_known  [RESULTS_BASE:TAP_BANK_1_BASE + TAP_BANK_WORDS - 1];
  logic [7:0]  result_valid_image = '0;
  logic [7:0]  taps_valid_image   = '0;

  function automatic void reset_register_image();
    for (int address = 0; address < REGISTER_COUNT; address++)
      register_image[address] = reset_value(address);
    result_valid_image = '0;
    taps_valid_image   = '0;
  endfunction

  function automatic void forget_memories();
    for (int address = RESULTS_BASE; address < TAP_BANK_1_BASE + TAP_BANK_WORDS; address++)
      memory_known[address] = 1'b0;
  endfunction

  function automatic void record_write(int address, logic [31:0] word);
    if (address < REGISTER_COUNT) begin
      if (writable_bits(address) != 0)
        register_image[address] = word & writable_bits(address);
    end
    else if (is_memory(address)) begin
      memory_shadow[address] = word;
      memory_known[address]  = 1'b1;
    end
  endfunction

  // Expected read value and the bits of it that are known
  function automatic logic [63:0] expected_read(int address);
    if (address < REGISTER_COUNT) begin
      case (address)
        ADDRESS_STATUS:
          return {32'h01FF_FF1F, 8'h00, taps_valid_image, result_valid_image, 8'h00};
        ADDRESS_EQ_CYCLES, ADDRESS_EQ_OUTPUTS, ADDRESS_SWEEP_RESULT, ADDRESS_ERROR_ENERGY:
          return {32'h0000_0000, 32'h0};
        default:
          return {32'hFFFF_FFFF, register_image[address]};
      endcase
    end
    if (memory_known[address])
      return {32'hFFFF_FFFF, memory_shadow[address]};
    return '0;
  endfunction

  // ==========================================================================
  // Configuration requests
  // ==========================================================================

  function automatic logic [31:0] request_header(logic [3:0] opcode, logic [7:0] tag, int length);
    return {opcode, tag, 4'h0, 16'(length)};
  endfunction

  function automatic int expect_response(logic [3:0] opcode, logic [7:0] tag, logic [3:0] status, int length);
    response_expectation_t expected;
    expected.id     = next_request_id;
    expected.opcode = opcode;
    expected.tag    = tag;
    expected.status = status;
    expected.length = 16'(length);
    expected_responses.push_back(expected);
    return expected.id;
  endfunction

  function automatic bit range_in_map(int address, int length);
    for (int index = 0; index < length; index++)
      if (!in_map(address + index))
        return 1'b0;
    return 1'b1;
  endfunction

  // Queues a read; returns the request id
  function automatic int send_read(int address, int length, logic [31:0] offset_high = '0);
    int          id  = next_request_id;
    logic [7:0]  tag = 8'(id);
    if (length == 0 || length > 16)
      void'(expect_response(OPCODE_ERROR, tag, STATUS_BAD_LENGTH, 0));
    else if (!range_in_map(address, length))
      void'(expect_response(OPCODE_READ_RESPONSE, tag, STATUS_BAD_ADDRESS, 0));
    else
      void'(expect_response(OPCODE_READ_RESPONSE, tag, STATUS_DONE, length));
    request_queue.push_back(request_header(OPCODE_READ, tag, length));
    request_queue.push_back(offset_high | 32'(address & 'hFFF));
    next_request_id++;
    return id;
  endfunction

  // Queues a write of write_buffer; returns the request id
  function automatic int send_write(int address, int length, logic [31:0] offset_high = '0);
    int          id  = next_request_id;
    logic [7:0]  tag = 8'(id);
    request_queue.push_back(request_header(OPCODE_WRITE, tag, length));
    request_queue.push_back(offset_high | 32'(address & 'hFFF));
    if (length == 0 || length > 16)
      void'(expect_response(OPCODE_ERROR, tag, STATUS_BAD_LENGTH, 0));
    else begin
      for (int index = 0; index < length; index++)
        request_queue.push_back(write_buffer[index]);
      if (!range_in_map(address, length))
        void'(expect_response(OPCODE_ERROR, tag, STATUS_BAD_ADDRESS, 0));
      else
        for (int index = 0; index < length; index++)
          record_write(address + index, write_buffer[index]);
    end
    next_request_id++;
    return id;
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  logic [23:0] case_samples [16][2048];
  int          case_sample_files = 0;
  bit          stream_active     = 1'b0;
  bit          stream_abort      = 1'b0;
  int          stream_sent       = 0;
  longint      stream_end_cycle  = 0;
  int          streams_started   = 0;

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_name = "";
  logic [63:0] case_config [64];
  int          case_config_count = 0;
  logic [31:0] case_results [16];
  logic [31:0] case_mask [16];
  logic [31:0] case_seed [25];
  bit          case_has_seed = 1'b0;
  bit          case_seed_known = 1'b0;
  bit          case_outcome_known = 1'b1;
  int          channel       = 0;
  logic [31:0] control_value = '0;

  logic [63:0] file_values [$];
  bit          file_none = 1'b0;

  function automatic bit hex_word(string line);
    byte character;
    for (int index = 0; index < line.len(); index++) begin
      character = line.getc(index);
      if (!(character inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 1'b0;
    end
    return line.len() > 0 && line.len() <= 16;
  endfunction

  // Hex words of a case file, the first word of each line, with # and //
  // comment lines and "none"; returns -1 for a missing file and -2 for a
  // line it cannot read
  function automatic int read_values(string path);
    int          handle = $fopen(path, "r");
    string       line;
    logic [63:0] value;
    file_values.delete();
    file_none = 1'b0;
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) != 0) begin
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
      while (line.len() > 0 && (line.getc(0) == " " || line.getc(0) == "\t"))
        line = line.substr(1, line.len() - 1);
      for (int index = 0; index < line.len(); index++)
        if (line.getc(index) == " " || line.getc(index) == "\t") begin
          line = line.substr(0, index - 1);
          break;
        end
      if (line.len() == 0 || line.getc(0) == "#" || line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.len() >= 4 && line.substr(0, 3) == "none") begin
        file_none = 1'b1;
        continue;
      end
      if (!hex_word(line) || $sscanf(line, "%h", value) != 1) begin
        $fclose(handle);
        return -2;
      end
      file_values.push_back(value);
    end
    $fclose(handle);
    return file_values.size();
  endfunction

  function automatic bit load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    string path;
    case_name = name;

    path = {folder, "config.hex"};
    if (read_values(path) < 1 || file_values.size() > 64) begin
      fail($sformatf("case %s: %s is missing, unreadable, empty or over 64 lines", name, path));
      return 1'b0;
    end
    case_config_count = file_values.size();
    foreach (file_values[index])
      case_config[index] = file_values[index];

    path = {folder, "expect_results.hex"};
    if (read_values(path) != 16) begin
      fail($sformatf("case %s: %s is missing, unreadable or not 16 words", name, path));
      return 1'b0;
    end
    foreach (file_values[index])
      case_results[index] = file_values[index][31:0];

    path = {folder, "expect_mask.hex"};
    if (read_values(path) != 16) begin
      fail($sformatf("case %s: %s is missing, unreadable or not 16 words", name, path));
      return 1'b0;
    end
    foreach (file_values[index])
      case_mask[index] = file_values[index][31:0];

    path = {folder, "expect_seed.hex"};
    void'(read_values(path));
    case_has_seed = !file_none;
    if (file_none ? file_values.size() != 0 : file_values.size() != 25) begin
      fail($sformatf("case %s: %s is missing or holds neither 25 words nor \"none\"", name, path));
      return 1'b0;
    end
    foreach (file_values[index])
      case_seed[index] = file_values[index][31:0];
    case_seed_known = case_has_seed;
    case_outcome_known = 1'b1;

    case_sample_files = 0;
    for (int file = 0; file < 16; file++) begin
      path = $sformatf("%ssamples_%0d.hex", folder, file);
      if (read_values(path) == -1)
        break;
      if (file_values.size() != 2048) begin
        fail($sformatf("case %s: %s is unreadable or not 2048 samples", name, path));
        return 1'b0;
      end
      foreach (file_values[index])
        case_samples[file][index] = file_values[index][23:0];
      case_sample_files++;
    end
    if (case_sample_files == 0) begin
      fail($sformatf("case %s: no samples_0.hex", name));
      return 1'b0;
    end

    control_value = '0;
    for (int index = 0; index < case_config_count; index++)
      if (case_config[index][63:32] == ADDRESS_CONTROL)
        control_value = case_config[index][31:0] & ~32'h1;
    channel = int'(control_value[6:4]);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Acquisition
  // ==========================================================================

  typedef enum int {
    SCENARIO_PLAIN,
    SCENARIO_WORKLOAD,
    SCENARIO_MEMORY,
    SCENARIO_BUSY,
    SCENARIO_STOP_IN_CAPTURE,
    SCENARIO_STOP_IN_SEED,
    SCENARIO_SMP_RESET
  } scenario_t;

  scenario_t   scenario            = SCENARIO_PLAIN;
  bit          markers_written     = 1'b0;
  logic [7:0]  result_valid_before = '0;
  logic [7:0]  taps_valid_before   = '0;
  int          seed_count_before   = 0;
  int          notify_count_before = 0;
  longint      acquisition_start   = 0;
  bit          stopped             = 1'b0;
  int          failed_captures     = 0;
  longint      pair_cycles [$];
  longint      pair_outputs [$];
  int          measured_slope      = 0;
  bit          hook_done           = 1'b0;
  bit          coverage [PHASE_COUNT][3];
  bit          burst_left_dd       = 1'b0;
  logic [31:0] passes_saved        = '0;
  bit          passes_restore      = 1'b0;

  function automatic logic [31:0] tap_marker(int bank, int slot);
    return {8'hA5, 8'(bank), 8'(channel), 8'(slot)};
  endfunction

  function automatic void begin_acquisition();
    seed_count_before   = seed_packet_count;
    notify_count_before = notifications.size();
    acquisition_start   = core_cycle;
    streams_started     = 0;
    failed_captures     = 0;
    stopped             = 1'b0;
    hook_done           = 1'b0;
    pair_cycles.delete();
    pair_outputs.delete();
    for (int row = 0; row < 16; row++)
      memory_known[RESULTS_BASE + 16 * channel + row] = 1'b0;
    for (int slot = 0; slot < 12; slot++) begin
      memory_known[TAP_BANK_0_BASE + 32 * channel + slot] = 1'b0;
      memory_known[TAP_BANK_1_BASE + 32 * channel + slot] = 1'b0;
    end
  endfunction

  function automatic void apply_case_registers();
    for (int index = 0; index < case_config_count; index++)
      if (int'(case_config[index][63:32]) < REGISTER_COUNT)
        record_write(int'(case_config[index][63:32]), case_config[index][31:0]);
  endfunction

  // Each attempt captures, sweeps every enabled candidate and runs its CMA
  // and settling passes and at most eight sync passes or its Annex B passes,
  // each pass at twice the stated cycles per output of the fastest candidate.
  function automatic longint acquisition_limit();
    int          attempts = int'(register_image[ADDRESS_ATTEMPTS][3:0]);
    logic [31:0] passes   = register_image[ADDRESS_EQ_PASSES];
    int          candidates = 0;
    int          pass_count;
    longint      increment;
    longint      fastest = 0;
    longint      symbols;
    longint      attempt_cycles;
    for (int candidate = 0; candidate < 3 + 64; candidate++) begin
      increment = candidate_increment(candidate, register_image[ADDRESS_SWEEP_CONTROL],
                                      register_image[ADDRESS_RATE_B0], register_image[ADDRESS_RATE_B1],
                                      register_image[ADDRESS_RATE_C], register_image[ADDRESS_RATE_A_START],
                                      register_image[ADDRESS_RATE_A_STEP]);
      if (increment < 0)
        continue;
      candidates++;
      if (increment > fastest)
        fastest = increment;
    end
    pass_count = (passes[3:0] == 0 ? 1 : int'(passes[3:0])) + int'(passes[7:4])
               + (passes[11:8] > 8 ? int'(passes[11:8]) : 8);
    symbols = (2048 * fastest >> 24) + 2;
    if (symbols < 130)
      symbols = 130;
    attempt_cycles = 12000 + 3000 * candidates
                   + pass_count * (symbols * 2 * (2 * ((24 + lanes - 1) / lanes) + 8) + 2000);
    return longint'(attempts == 0 ? 1 : attempts + failed_captures) * attempt_cycles + 50000;
  endfunction

  // ==========================================================================
  // Memory traffic in every phase
  // ==========================================================================

  int memory_turn = 0;

  function automatic int other_channel_address(int memory);
    int other = (channel + 1 + $urandom_range(6)) % 8;
    if (memory == 0)
      return RESULTS_BASE + 16 * other + $urandom_range(15);
    return TAP_BANK_0_BASE + 'h100 * (memory - 1) + 32 * other + $urandom_range(31);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [31:0]           reset_words [$];
  response_expectation_t reset_expectations [$];

  // Read offered from the first cycle after the next core reset
  function automatic int reset_read(int address, int length);
    response_expectation_t expected;
    int id = next_request_id++;
    expected.id     = id;
    expected.opcode = OPCODE_READ_RESPONSE;
    expected.tag    = 8'(id);
    expected.status = STATUS_DONE;
    expected.length = 16'(length);
    reset_words.delete();
    reset_expectations.delete();
    reset_words.push_back(request_header(OPCODE_READ, 8'(id), length));
    reset_words.push_back(32'(address));
    reset_expectations.push_back(expected);
    return id;
  endfunction

  // START with the case's registers, then a STATUS read, after the next core reset
  function automatic int reset_start();
    response_expectation_t expected;
    int id = next_request_id++;
    reset_words.delete();
    reset_expectations.delete();
    reset_words.push_back(request_header(OPCODE_WRITE, 8'(id), ADDRESS_SYNC_HITS - ADDRESS_CONTROL + 1));
    reset_words.push_back(32'(ADDRESS_CONTROL));
    reset_words.push_back(control_value | 32'h1);
    for (int address = ADDRESS_STATUS; address <= ADDRESS_SYNC_HITS; address++) begin
      reset_words.push_back(reset_value(address));
      for (int index = 0; index < case_config_count; index++)
        if (int'(case_config[index][63:32]) == address)
          reset_words[reset_words.size() - 1] = case_config[index][31:0];
    end
    id = next_request_id++;
    expected.id     = id;
    expected.opcode = OPCODE_READ_RESPONSE;
    expected.tag    = 8'(id);
    expected.status = STATUS_DONE;
    expected.length = 16'd1;
    reset_words.push_back(request_header(OPCODE_READ, 8'(id), 1));
    reset_words.push_back(32'(ADDRESS_STATUS));
    reset_expectations.push_back(expected);
    return id;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  string cases [$];

  function automatic void split_cases();
    string name = "";
    for (int index = 0; index < case_list.len(); index++) begin
      if (case_list.substr(index, index) == ",") begin
        if (name.len() > 0)
          cases.push_back(name);
        name = "";
      end
      else
        name = {name, case_list.substr(index, index)};
    end
    if (name.len() > 0)
      cases.push_back(name);
  endfunction

  function automatic string first_case();
    if (cases.size() == 0) begin
      fail($sformatf("run %s needs +cases=NAME", test_name));
      return "";
    end
    return cases[0];
  endfunction

  // ==========================================================================
  // Procedures
  // ==========================================================================

  // Timed steps sit in a class, because Verilator compiles its methods as
  // functions instead of copying a task's body into every caller.
  class procedures;

    // ----------------------------------------------------------------------
    // Run control
    // ----------------------------------------------------------------------

    static task finish_run();
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $finish;
    endtask

    static task wait_core(int cycles);
      repeat (cycles) @(negedge clk_core);
    endtask

    static task wait_smp(int cycles);
      repeat (cycles) @(negedge clk_smp);
    endtask

    // ----------------------------------------------------------------------
    // Configuration requests
    // ----------------------------------------------------------------------

    static task cfg_wait(int id, int limit = 20000);
      int waited = 0;
      while (!response_done.exists(id)) begin
        @(negedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no response to request %0d (tag 0x%02h) after %0d cycles", id, 8'(id), limit));
          finish_run();
        end
      end
      for (int index = 0; index < 16; index++)
        read_buffer[index] = (response_first[id] + index < response_words.size())
                             ? response_words[response_first[id] + index] : 32'h0;
    endtask

    static task cfg_drain(int limit = 20000);
      int waited = 0;
      while (request_queue.size() > 0 || expected_responses.size() > 0 || response_remaining > 0) begin
        @(negedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("configuration port stuck: %0d request words, %0d responses outstanding",
                         request_queue.size(), expected_responses.size()));
          finish_run();
        end
      end
    endtask

    static task cfg_read(int address, int length);
      cfg_wait(send_read(address, length));
    endtask

    static task cfg_write_word(int address, logic [31:0] word);
      write_buffer[0] = word;
      void'(send_write(address, 1));
    endtask

    static task read_status(output logic [31:0] status);
      cfg_read(ADDRESS_STATUS, 1);
      status = read_buffer[0];
    endtask

    // Reads a range and compares it with the image and shadow
    static task read_and_compare(int address, int length, string what);
      logic [63:0] expected;
      for (int start = 0; start < length; start += 16) begin
        cfg_read(address + start, length - start > 16 ? 16 : length - start);
        for (int index = 0; index < 16 && start + index < length; index++) begin
          expected = expected_read(address + start + index);
          if (((read_buffer[index] ^ expected[31:0]) & expected[63:32]) != 0)
            fail($sformatf("%s: address 0x%03h read 0x%08h, expected 0x%08h (bits 0x%08h)",
                           what, address + start + index, read_buffer[index], expected[31:0], expected[63:32]));
        end
      end
    endtask

    // ----------------------------------------------------------------------
    // Sample source
    // ----------------------------------------------------------------------

    static task stream_samples(int file);
      stream_sent = 0;
      wait_smp(16);
      for (int index = 0; index < 2048 && !stream_abort; index++) begin
        smp_valid = 1'b1;
        smp_data  = case_samples[file][index];
        @(negedge clk_smp);
        smp_valid = 1'b0;
        smp_data  = 24'($urandom());
        stream_sent++;
        @(negedge clk_smp);
      end
      smp_valid = 1'b0;
      if (!stream_abort)
        stream_end_cycle = core_cycle;
      stream_active = 1'b0;
    endtask

    static task start_stream(int file);
      if (stream_active)
        fail("a capture was requested while the previous capture was still being streamed");
      if (file >= case_sample_files) begin
        fail($sformatf("case %s: capture %0d requested, but the case holds %0d", case_name, file + 1, case_sample_files));
        finish_run();
      end
      stream_abort  = 1'b0;
      stream_active = 1'b1;
      streams_started++;
      fork
        stream_samples(file);
      join_none
    endtask

    static task stop_stream();
      stream_abort = 1'b1;
      while (stream_active)
        @(negedge clk_smp);
      stream_abort = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // Acquisition
    // ----------------------------------------------------------------------

    // Defaults, the case's registers, and a marker in the channel's taps
    static task prepare_case();
      logic [31:0] status;
      for (int address = ADDRESS_CAPTURE_TIMEOUT; address <= ADDRESS_SYNC_HITS; address++)
        write_buffer[address - ADDRESS_CAPTURE_TIMEOUT] = reset_value(address);
      void'(send_write(ADDRESS_CAPTURE_TIMEOUT, ADDRESS_SYNC_HITS - ADDRESS_CAPTURE_TIMEOUT + 1));
      cfg_write_word(ADDRESS_CONTROL, 32'h0);

      markers_written = !control_value[8];
      if (markers_written) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int slot = 0; slot < 12; slot++)
            write_buffer[slot] = tap_marker(bank, slot);
          void'(send_write(TAP_BANK_0_BASE + 'h100 * bank + 32 * channel, 12));
        end
      end

      for (int index = 0; index < case_config_count; index++)
        cfg_write_word(int'(case_config[index][63:32]), case_config[index][31:0]);
      cfg_drain();

      read_status(status);
      if (status_busy(status))
        fail($sformatf("case %s: engine busy before START (STATUS 0x%08h)", case_name, status));
      result_valid_before = status_result_valid(status);
      taps_valid_before   = status_taps_valid(status);
    endtask

    static task start_acquisition();
      begin_acquisition();
      cfg_write_word(ADDRESS_CONTROL, control_value | 32'h1);
    endtask

    // Polls STATUS until the engine is idle, streaming each capture
    static task poll_acquisition();
      logic [31:0] status;
      int          phase;
      int          last_phase = -1;
      forever begin
        read_status(status);
        phase = status_phase(status);
        if (phase >= PHASE_COUNT)
          fail($sformatf("case %s: STATUS 0x%08h has PHASE %0d", case_name, status, phase));
        if (!status_busy(status)) begin
          if (phase != PHASE_IDLE)
            fail($sformatf("case %s: STATUS 0x%08h is idle with PHASE %0d", case_name, status, phase));
          break;
        end
        if (status_channel(status) != channel)
          fail($sformatf("case %s: STATUS 0x%08h shows channel %0d, started on %0d", case_name, status,
                         status_channel(status), channel));
        if (last_phase < 0 && phase != PHASE_CAPTURE)
          fail($sformatf("case %s: first PHASE after START is %0d, expected capture", case_name, phase));
        if (last_phase >= 0 && phase != last_phase && phase < last_phase && phase != PHASE_CAPTURE
            && !(last_phase == PHASE_DD && phase == PHASE_SYNC_CLEAR))
          fail($sformatf("case %s: PHASE went from %0d to %0d", case_name, last_phase, phase));
        if (phase < PHASE_RESULTS && seed_packet_count != seed_count_before)
          fail($sformatf("case %s: seed packet sent in phase %0d", case_name, phase));
        if (phase == PHASE_CAPTURE && last_phase < 0) begin
          cfg_read(ADDRESS_EQ_OUTPUTS, 1);
          if (read_buffer[0] != 0)
            fail($sformatf("case %s: EQ_OUTPUTS 0x%08h read alone in the first capture, cleared by START", case_name,
                           read_buffer[0]));
          cfg_read(ADDRESS_EQ_CYCLES, 2);
          if (read_buffer[0] != 0 || read_buffer[1] != 0)
            fail($sformatf("case %s: EQ_CYCLES 0x%08h and EQ_OUTPUTS 0x%08h in the first capture, cleared by START",
                           case_name, read_buffer[0], read_buffer[1]));
        end
        if (phase == PHASE_CAPTURE && last_phase != PHASE_CAPTURE)
          start_stream(streams_started - failed_captures);
        else if (phase == PHASE_CAPTURE && !stream_active && stream_end_cycle > acquisition_start
                 && core_cycle - stream_end_cycle > 2000) begin
          fail($sformatf("case %s: still in capture %0d cycles after its 2048 samples were streamed", case_name,
                         core_cycle - stream_end_cycle));
          finish_run();
        end

        scenario_hook(status);
        if (stopped)
          return;

        last_phase = phase;
        if (core_cycle - acquisition_start > acquisition_limit()) begin
          fail($sformatf("case %s: acquisition still busy after %0d cycles (STATUS 0x%08h)", case_name,
                         core_cycle - acquisition_start, status));
          finish_run();
        end
        if (scenario != SCENARIO_MEMORY)
          wait_core(poll_gap);
      end
    endtask

    // ----------------------------------------------------------------------
    // Result checks
    // ----------------------------------------------------------------------

    static task check_case();
      logic [31:0] status;
      logic [31:0] result [16];
      logic [31:0] expected_results [16];
      logic [63:0] row [8];
      logic [31:0] registers [4];
      logic [31:0] seed [25];
      longint      increment;
      int          candidate;
      int          attempts_expected;
      int          mismatches = 0;
      bit          confirmed;
      bit          signal;

      // Stream and notification
      while (stream_active)
        @(negedge clk_smp);
      if (register_image[ADDRESS_CONTROL][9]) begin
        for (int waited = 0; waited < 400 && notifications.size() == notify_count_before; waited++)
          @(negedge clk_core);
      end
      wait_core(64);

      // Results rows
      cfg_read(RESULTS_BASE + 16 * channel, 16);
      result = read_buffer;
      for (int index = 0; index < 8; index++)
        row[index] = {result[2 * index + 1], result[2 * index]};
      // A capture failed by a sample reset adds one attempt to the model's count
      expected_results = case_results;
      expected_results[0][22:19] = case_results[0][22:19] + 4'(failed_captures);
      for (int index = 0; index < 16; index++)
        if (((result[index] ^ expected_results[index]) & case_mask[index]) != 0) begin
          if (mismatches == 0)
            fail($sformatf("case %s: result row %0d bits %0d:%0d read 0x%08h, expected 0x%08h under mask 0x%08h",
                           case_name, index / 2, 32 * (index % 2) + 31, 32 * (index % 2), result[index],
                           expected_results[index], case_mask[index]));
          mismatches++;
        end
      if (mismatches > 1)
        fail($sformatf("case %s: %0d result words differ from the expected rows", case_name, mismatches));

      // Fields that follow from the configuration
      signal    = row[0][1];
      confirmed = row[0][2];
      candidate = int'(row[0][29:24]);
      attempts_expected = streams_started;
      if (!row[0][0])
        fail($sformatf("case %s: row 0 DONE is 0", case_name));
      if (int'(row[0][22:19]) != attempts_expected)
        fail($sformatf("case %s: row 0 ATTEMPTS %0d, but %0d captures were taken", case_name, row[0][22:19],
                       attempts_expected));
      if (row[0][63:30] != 0 || row[1][63:59] != 0 || row[2][63:48] != 0 || row[3][63:48] != 0 || row[7][63:48] != 0)
        fail($sformatf("case %s: unlisted result bits are set (rows 0-3, 7: %h %h %h %h %h)", case_name,
                       row[0], row[1], row[2], row[3], row[7]));
      if (signal) begin
        increment = candidate_increment(candidate, register_image[ADDRESS_SWEEP_CONTROL],
                                        register_image[ADDRESS_RATE_B0], register_image[ADDRESS_RATE_B1],
                                        register_image[ADDRESS_RATE_C], register_image[ADDRESS_RATE_A_START],
                                        register_image[ADDRESS_RATE_A_STEP]);
        if (increment < 0)
          fail($sformatf("case %s: best candidate %0d is not enabled", case_name, candidate));
        else begin
          if (row[1][23:0] != 24'(increment))
            fail($sformatf("case %s: row 1 NCO increment 0x%06h, candidate %0d has 0x%06h", case_name,
                           row[1][23:0], candidate, increment));
          if (longint'(row[1][58:40]) != interpolator_step(increment))
            fail($sformatf("case %s: row 1 interpolator step 0x%05h, expected 0x%05h", case_name,
                           row[1][58:40], interpolator_step(increment)));
        end
        if (int'(row[0][4:3]) != candidate_annex(candidate))
          fail($sformatf("case %s: ANNEX %0d does not follow candidate %0d", case_name, row[0][4:3], candidate));
        if (row[0][23] != (longint'(row[6][63:32]) <= longint'(register_image[ADDRESS_LOCK_MSE][11:0]) * longint'(row[7][15:0])))
          fail($sformatf("case %s: LOCK %0b with error energy %0d over %0d outputs and LOCK_MSE %0d", case_name,
                         row[0][23], row[6][63:32], row[7][15:0], register_image[ADDRESS_LOCK_MSE][11:0]));
        if (row[0][4:3] == 2'd1 && confirmed != row[0][23])
          fail($sformatf("case %s: Annex B CONFIRMED %0b differs from LOCK %0b", case_name, confirmed, row[0][23]));
        if (row[0][4:3] == 2'd1 && row[0][7:5] != 3'd2 && row[0][7:5] != 3'd4)
          fail($sformatf("case %s: Annex B with ORDER %0d", case_name, row[0][7:5]));
        if (row[0][7:5] > 3'd4)
          fail($sformatf("case %s: ORDER %0d", case_name, row[0][7:5]));
        if (confirmed && row[0][4:3] != 2'd1 && (row[0][18:11] > 8'd203 || int'(row[0][10:8]) >= offset_count(int'(row[0][7:5]))))
          fail($sformatf("case %s: SYNC_PHASE %0d or SYNC_OFFSET %0d out of range", case_name, row[0][18:11], row[0][10:8]));
      end
      else if (confirmed)
        fail($sformatf("case %s: CONFIRMED without SIGNAL", case_name));
      if (!(confirmed && row[0][4:3] != 2'd1) && row[0][18:8] != 0)
        fail($sformatf("case %s: SYNC_OFFSET %0d and SYNC_PHASE %0d without Annex A or C sync", case_name,
                       row[0][10:8], row[0][18:11]));

      // Registers that repeat result fields
      cfg_read(ADDRESS_EQ_CYCLES, 4);
      for (int index = 0; index < 4; index++)
        registers[index] = read_buffer[index];
      if (registers[0] != row[7][47:16])
        fail($sformatf("case %s: EQ_CYCLES 0x%08h after the acquisition, row 7 holds 0x%08h", case_name,
                       registers[0], row[7][47:16]));
      if (signal && (registers[2][5:0] != row[0][29:24] || registers[2][31:16] != row[1][39:24]))
        fail($sformatf("case %s: SWEEP_RESULT 0x%08h differs from rows 0 and 1", case_name, registers[2]));
      if (signal && registers[3] != row[6][63:32])
        fail($sformatf("case %s: ERROR_ENERGY 0x%08h, row 6 holds 0x%08h", case_name, registers[3], row[6][63:32]));

      // Every pass of an attempt has the outputs of row 7, and at least one
      // CMA and one DD pass ran. The captured count holds until the next read
      // of EQ_CYCLES.
      if (signal && longint'(registers[1]) < 2 * longint'(row[7][15:0]))
        fail($sformatf("case %s: EQ_OUTPUTS 0x%08h after the acquisition, below two passes of %0d outputs", case_name,
                       registers[1], row[7][15:0]));
      wait_core(20);
      cfg_read(ADDRESS_EQ_OUTPUTS, 1);
      if (read_buffer[0] != registers[1])
        fail($sformatf("case %s: EQ_OUTPUTS read alone is 0x%08h, the read of EQ_CYCLES captured 0x%08h", case_name,
                       read_buffer[0], registers[1]));

      // Seed packet and taps
      if (case_outcome_known && case_has_seed != confirmed)
        fail($sformatf("case %s: CONFIRMED %0b, but %0s seed packet is expected", case_name, confirmed,
                       case_has_seed ? "a" : "no"));
      if (confirmed) begin
        if (seed_packet_count != seed_count_before + 1)
          fail($sformatf("case %s: %0d seed packets sent, expected 1", case_name, seed_packet_count - seed_count_before));
        else begin
          for (int index = 0; index < 25; index++)
            seed[index] = seed_packets[25 * seed_count_before + index];
          if (seed[0] != {OPCODE_SEED, 4'(lanes), 3'(channel), 1'b0, 1'b0, row[0][7:5], 6'b0, row[0][4:3], 8'd24})
            fail($sformatf("case %s: seed header 0x%08h does not match channel %0d, ORDER %0d, ANNEX %0d",
                           case_name, seed[0], channel, row[0][7:5], row[0][4:3]));
          if (case_seed_known)
            for (int index = 0; index < 25; index++)
              if (seed[index] != case_seed[index]) begin
                fail($sformatf("case %s: seed word %0d is 0x%08h, expected 0x%08h", case_name, index, seed[index],
                               case_seed[index]));
                break;
              end
          if (notifications.size() > notify_count_before && seed_last_cycle > notifications[$].cycle)
            fail($sformatf("case %s: notification before the last seed word", case_name));
        end
        for (int bank = 0; bank < 2; bank++) begin
          cfg_read(TAP_BANK_0_BASE + 'h100 * bank + 32 * channel, 12);
          for (int slot = 0; slot < 12; slot++) begin
            if (read_buffer[slot] != seed[1 + 12 * bank + slot])
              fail($sformatf("case %s: tap bank %0d word %0d is 0x%08h, seed tap %0d is 0x%08h", case_name, bank,
                             32 * channel + slot, read_buffer[slot], 12 * bank + slot, seed[1 + 12 * bank + slot]));
            memory_shadow[TAP_BANK_0_BASE + 'h100 * bank + 32 * channel + slot] = read_buffer[slot];
            memory_known[TAP_BANK_0_BASE + 'h100 * bank + 32 * channel + slot]  = 1'b1;
          end
        end
        taps_valid_image[channel] = 1'b1;
      end
      else begin
        if (seed_packet_count != seed_count_before)
          fail($sformatf("case %s: seed packet sent without CONFIRMED", case_name));
        if (markers_written)
          for (int bank = 0; bank < 2; bank++) begin
            cfg_read(TAP_BANK_0_BASE + 'h100 * bank + 32 * channel, 12);
            for (int slot = 0; slot < 12; slot++)
              if (read_buffer[slot] != tap_marker(bank, slot)) begin
                fail($sformatf("case %s: tap bank %0d of channel %0d written without CONFIRMED", case_name, bank,
                               channel));
                break;
              end
          end
      end

      // Notification
      if (register_image[ADDRESS_CONTROL][9]) begin
        if (notifications.size() != notify_count_before + 1)
          fail($sformatf("case %s: %0d notifications, expected 1", case_name, notifications.size() - notify_count_before));
        else if (notifications[$].channel != channel || notifications[$].word != result[0])
          fail($sformatf("case %s: notification for channel %0d with 0x%08h, expected channel %0d with 0x%08h",
                         case_name, notifications[$].channel, notifications[$].word, channel, result[0]));
      end
      else if (notifications.size() != notify_count_before)
        fail($sformatf("case %s: notification sent with NOTIFY_EN clear", case_name));

      // Status after the acquisition
      result_valid_image[channel] = 1'b1;
      read_status(status);
      if (status[4:0] != 5'd0 || status_seed_pending(status) || status_result_valid(status) != result_valid_image
          || status_taps_valid(status) != (taps_valid_before | (8'(confirmed) << channel)))
        fail($sformatf("case %s: STATUS 0x%08h after the acquisition, expected RESULT_VALID 0x%02h TAPS_VALID 0x%02h",
                       case_name, status, result_valid_image, taps_valid_before | (8'(confirmed) << channel)));
      taps_valid_image = status_taps_valid(status);
      for (int index = 0; index < 16; index++) begin
        memory_shadow[RESULTS_BASE + 16 * channel + index] = result[index];
        memory_known[RESULTS_BASE + 16 * channel + index]  = 1'b1;
      end
      $display("case %s: channel %0d, ANNEX %0d, ORDER %0d, candidate %0d, CONFIRMED %0b, offset %0d, attempts %0d, %0d cycles",
               case_name, channel, row[0][4:3], row[0][7:5], candidate, confirmed, row[0][10:8], row[0][22:19],
               core_cycle - acquisition_start);
    endtask

    // One case from start to the checks
    static task run_case(string name);
      if (!load_case(name))
        return;
      prepare_case();
      start_acquisition();
      poll_acquisition();
      check_case();
    endtask

    // ----------------------------------------------------------------------
    // Scenario hooks, run at every poll of an acquisition
    // ----------------------------------------------------------------------

    static task scenario_hook(logic [31:0] status);
      int phase = status_phase(status);
      case (scenario)
        SCENARIO_WORKLOAD: begin
          if (phase == PHASE_CMA || phase == PHASE_DD) begin
            cfg_read(ADDRESS_EQ_CYCLES, 2);
            pair_cycles.push_back(longint'(read_buffer[0]));
            pair_outputs.push_back(longint'(read_buffer[1]));
          end
        end
        SCENARIO_MEMORY:
          memory_traffic(status);
        SCENARIO_BUSY:
          busy_requests(status);
        SCENARIO_STOP_IN_CAPTURE: begin
          if (phase == PHASE_CAPTURE && stream_active && stream_sent >= 600)
            stopped = 1'b1;
        end
        SCENARIO_STOP_IN_SEED: begin
          if (phase == PHASE_SEED && !hook_done) begin
            hook_done = 1'b1;
            seed_ready_pulses = 5;
            for (int waited = 0; waited < 2000 && seed_ready_pulses > 0; waited++)
              @(negedge clk_core);
            if (seed_words_taken == 0 || seed_current.size() != 5)
              fail($sformatf("case %s: %0d seed words taken of the 5 allowed", case_name, seed_current.size()));
            stopped = 1'b1;
          end
        end
        SCENARIO_SMP_RESET:
          smp_reset_hook(status);
        default: ;
      endcase
    endtask

    // Throughput from EQ_CYCLES and EQ_OUTPUTS pairs inside one pass
    static task measure_slope(logic [31:0] outputs_per_pass);
      longint per_pass = longint'(outputs_per_pass);
      longint best_cycles = 0;
      longint best_outputs = 0;
      longint pass;
      int     first;
      measured_slope = 0;
      if (per_pass == 0) begin
        fail($sformatf("case %s: no outputs per pass, so the throughput was not measured", case_name));
        return;
      end
      first = 0;
      for (int index = 1; index <= pair_outputs.size(); index++) begin
        if (index == pair_outputs.size() || (pair_outputs[index] - 1) / per_pass != (pair_outputs[first] - 1) / per_pass) begin
          pass = (pair_outputs[first] - 1) / per_pass;
          // Only readings strictly inside the pass's output range are in steady state
          for (int low = first; low < index; low++) begin
            if (pair_outputs[low] <= pass * per_pass || pair_outputs[low] >= (pass + 1) * per_pass)
              continue;
            for (int high = index - 1; high > low; high--) begin
              if (pair_outputs[high] <= pass * per_pass || pair_outputs[high] >= (pass + 1) * per_pass)
                continue;
              if (pair_outputs[high] - pair_outputs[low] > best_outputs) begin
                best_outputs = pair_outputs[high] - pair_outputs[low];
                best_cycles  = pair_cycles[high] - pair_cycles[low];
              end
              break;
            end
            break;
          end
          first = index;
        end
      end
      if (best_outputs < 64) begin
        fail($sformatf("case %s: only %0d outputs between readings in one pass, too few to measure", case_name,
                       best_outputs));
        return;
      end
      measured_slope = int'((best_cycles + best_outputs / 2) / best_outputs);
      $display("case %s: %0d cycles for %0d outputs within one pass, %0d outputs per pass", case_name, best_cycles,
               best_outputs, per_pass);
    endtask

    // ----------------------------------------------------------------------
    // Requests while busy: START, register write, seed hold
    // ----------------------------------------------------------------------

    static task busy_requests(logic [31:0] status);
      logic [31:0] changed;
      logic [31:0] saved;
      if (status_phase(status) == PHASE_CMA && !hook_done) begin
        hook_done = 1'b1;
        cfg_write_word(ADDRESS_CONTROL, control_value | 32'h1);
        read_status(changed);
        if (!status_busy(changed) || status_channel(changed) != channel)
          fail($sformatf("START while busy changed STATUS from 0x%08h to 0x%08h", status, changed));

        // Takes effect at once
        saved = register_image[ADDRESS_CAPTURE_TIMEOUT];
        cfg_write_word(ADDRESS_CAPTURE_TIMEOUT, saved ^ 32'h0005_A5A5);
        read_and_compare(ADDRESS_CAPTURE_TIMEOUT, 1, "register written while busy");
        cfg_write_word(ADDRESS_CAPTURE_TIMEOUT, saved);

        // The CMA pass count and the centre window passes were read at the
        // end of the sweep, so new ones must leave this attempt as the model
        // ran it. They are put back before the next sweep could read them.
        passes_saved = register_image[ADDRESS_EQ_PASSES];
        cfg_write_word(ADDRESS_EQ_PASSES, passes_saved ^ 32'h0000_F00F);
        read_and_compare(ADDRESS_EQ_PASSES, 1, "EQ_PASSES written in a CMA pass");
        passes_restore = 1'b1;
      end
      else if (passes_restore && status_phase(status) != PHASE_CMA) begin
        passes_restore = 1'b0;
        cfg_write_word(ADDRESS_EQ_PASSES, passes_saved);
      end
      seed_hold(status);
    endtask

    static task seed_hold(logic [31:0] status);
      logic [31:0] held;
      if (status_phase(status) == PHASE_SEED && seed_ready_hold) begin
        // The acquisition keeps the channel of its START
        cfg_write_word(ADDRESS_CONTROL, (control_value & ~32'h70) | (32'((channel + 5) % 8) << 4));
        for (int index = 0; index < 8; index++) begin
          wait_core(250);
          read_status(held);
          if (!status_busy(held) || status_phase(held) != PHASE_SEED || !status_seed_pending(held))
            fail($sformatf("case %s: STATUS 0x%08h while the seed packet is held back", case_name, held));
          if (notifications.size() != notify_count_before)
            fail($sformatf("case %s: notification sent while the seed packet is held back", case_name));
          if (seed_packet_count != seed_count_before)
            fail($sformatf("case %s: seed packet completed while seed_ready is low", case_name));
          if (status_channel(held) != channel)
            fail($sformatf("case %s: STATUS 0x%08h shows the channel of a CONTROL write made while busy", case_name,
                           held));
        end
        notification_priority();
      end
    endtask

    // With cfg_out_ready low, a one-word read response fills the output
    // stage, and a second read's response waits to start. The seed packet
    // then ends, so the notification is ready to start as well. NOTIFY_EN is
    // set here, because it is read when used.
    static task notification_priority();
      int first_read;
      int second_read;
      int first_position  = -1;
      int second_position = -1;
      int notify_position = -1;
      int order_start     = packet_order.size();
      cfg_write_word(ADDRESS_CONTROL, register_image[ADDRESS_CONTROL] | 32'h200);
      cfg_drain();
      out_ready_hold = 1'b1;
      first_read  = send_read(ADDRESS_ID, 1);
      second_read = send_read(ADDRESS_ID, 1);
      wait_core(60);
      if (!cfg_out_valid)
        fail($sformatf("case %s: no response word offered while cfg_out_ready is low", case_name));
      seed_ready_hold = 1'b0;
      for (int waited = 0; waited < 4000 && seed_packet_count == seed_count_before; waited++)
        @(negedge clk_core);
      wait_core(100);

      // One word is taken and the port is held again, so the notification
      // header stops in the output stage behind the read's last word
      out_ready_words = 1;
      for (int waited = 0; waited < 100 && out_ready_words > 0; waited++)
        @(negedge clk_core);
      wait_core(20);
      out_ready_hold = 1'b0;
      cfg_wait(second_read);
      for (int waited = 0; waited < 400 && notifications.size() == notify_count_before; waited++)
        @(negedge clk_core);
      for (int index = order_start; index < packet_order.size(); index++) begin
        if (packet_order[index] == first_read)
          first_position = index;
        if (packet_order[index] == second_read)
          second_position = index;
        if (packet_order[index] == -1)
          notify_position = index;
      end
      if (notify_position < 0 || !(first_position < notify_position && notify_position < second_position))
        fail($sformatf("case %s: cfg_out packets in the order first read %0d, notification %0d, second read %0d; the notification must follow the read in progress and precede the waiting read",
                       case_name, first_position - order_start, notify_position - order_start,
                       second_position - order_start));
      $display("case %s: cfg_out packets in the order first read %0d, notification %0d, second read %0d", case_name,
               first_position - order_start, notify_position - order_start, second_position - order_start);
    endtask

    // ----------------------------------------------------------------------
    // Memory traffic in every phase
    // ----------------------------------------------------------------------

    // Write and read back between two STATUS reads, so the phase is known
    static task memory_traffic(logic [31:0] status);
      if (status_phase(status) == PHASE_SEED && seed_ready_hold && !hook_done) begin
        hook_done = 1'b1;
        for (int round = 0; round < 6; round++)
          memory_traffic_once(memory_turn++ % 3);
        seed_ready_hold = 1'b0;
        return;
      end
      memory_traffic_once(memory_turn++ % 3);
      if (status_phase(status) == PHASE_DD || status_phase(status) == PHASE_RESULTS)
        results_burst();
    endtask

    // Writes and reads of other channels' rows back to back, to meet the
    // sequencer's own results writes
    static task results_burst();
      int ids [4];
      int addresses [4];
      int status_id;
      for (int index = 0; index < 4; index++) begin
        addresses[index] = RESULTS_BASE + 16 * ((channel + 1 + index) % 8);
        for (int word = 0; word < 16; word++)
          write_buffer[word] = $urandom();
        void'(send_write(addresses[index], 16));
        ids[index] = send_read(addresses[index], 16);
      end
      status_id = send_read(ADDRESS_STATUS, 1);
      for (int index = 0; index < 4; index++) begin
        cfg_wait(ids[index]);
        for (int word = 0; word < 16; word++)
          if (read_buffer[word] != memory_shadow[addresses[index] + word])
            fail($sformatf("results burst: address 0x%03h read 0x%08h, expected 0x%08h", addresses[index] + word,
                           read_buffer[word], memory_shadow[addresses[index] + word]));
      end
      cfg_wait(status_id);
      if (status_phase(read_buffer[0]) >= PHASE_RESULTS || !status_busy(read_buffer[0]))
        burst_left_dd = 1'b1;
    endtask

    static task memory_traffic_once(int memory);
      int          address = other_channel_address(memory);
      int          length  = 1 + $urandom_range(3);
      int          check_address = other_channel_address(memory);
      int          previous_id;
      int          read_id;
      int          check_id;
      int          status_id;
      logic [31:0] opening;
      logic [31:0] closing;
      logic [63:0] expected;
      logic [63:0] previous;

      if (address % 16 + length > 16)
        address -= length;
      read_status(opening);
      previous_id = send_read(address, 1);
      previous    = expected_read(address);
      for (int index = 0; index < length; index++)
        write_buffer[index] = $urandom();
      void'(send_write(address, length));
      expected  = expected_read(check_address);
      read_id   = send_read(address, length);
      check_id  = send_read(check_address, 1);
      status_id = send_read(ADDRESS_STATUS, 1);
      cfg_wait(previous_id);
      if (((read_buffer[0] ^ previous[31:0]) & previous[63:32]) != 0)
        fail($sformatf("phase %0d: address 0x%03h read 0x%08h before a write, expected 0x%08h",
                       status_phase(opening), address, read_buffer[0], previous[31:0]));
      cfg_wait(read_id);
      for (int index = 0; index < length; index++)
        if (read_buffer[index] != memory_shadow[address + index])
          fail($sformatf("phase %0d: address 0x%03h read 0x%08h closing writing 0x%08h", status_phase(opening),
                         address + index, read_buffer[index], memory_shadow[address + index]));
      cfg_wait(check_id);
      if (((read_buffer[0] ^ expected[31:0]) & expected[63:32]) != 0)
        fail($sformatf("phase %0d: address 0x%03h read 0x%08h, expected 0x%08h", status_phase(opening), check_address,
                       read_buffer[0], expected[31:0]));
      cfg_wait(status_id);
      closing = read_buffer[0];
      if (status_busy(opening) && status_phase(opening) == status_phase(closing) && status_phase(closing) < PHASE_COUNT)
        coverage[status_phase(closing)][memory] = 1'b1;
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    static task forget_port_state();
      request_queue.delete();
      expected_responses.delete();
      response_remaining = 0;
      response_is_notification = 1'b0;
      seed_current.delete();
      seed_ready_pulses = 0;
      out_ready_words = 0;
    endtask

    // Asserts rst_core_n between edges, holds it, and releases it with
    // reset_words offered from the first cycle
    static task core_reset(int cycles);
      longint released;
      longint ready_cycle = -1;
      int     gaps        = gap_percent;

      @(negedge clk_core);
      #(core_period_ns / 4.0);
      rst_core_n = 1'b0;
      #0.2;
      if (cfg_in_ready || cfg_out_valid || seed_valid)
        fail($sformatf("core reset asserted: cfg_in_ready %0b, cfg_out_valid %0b, seed_valid %0b did not fall at once",
                       cfg_in_ready, cfg_out_valid, seed_valid));
      forget_port_state();
      stop_stream();
      gap_percent = 0;
      reset_register_image();
      forget_memories();
      markers_written = 1'b0;
      foreach (reset_words[index])
        request_queue.push_back(reset_words[index]);
      foreach (reset_expectations[index])
        expected_responses.push_back(reset_expectations[index]);
      wait_core(cycles);

      #(core_period_ns / 4.0);
      rst_core_n = 1'b1;
      released   = core_cycle;
      for (int waited = 0; waited < 12 && ready_cycle < 0; waited++) begin
        @(negedge clk_core);
        if (cfg_in_ready)
          ready_cycle = core_cycle;
      end
      if (ready_cycle < 0 || ready_cycle - released > 4)
        fail($sformatf("cfg_in_ready rose %0d cycles after the core reset ended, at most 4 allowed",
                       ready_cycle - released));
      if (reset_words.size() > 0) begin
        @(posedge clk_core);
        #0.1;
        if (!(probe_in_valid && probe_in_ready))
          fail("the first request word after the core reset was not taken in the first cycle of cfg_in_ready");
      end
      reset_words.delete();
      reset_expectations.delete();
      gap_percent = gaps;
    endtask

    // Asserts rst_smp_n for a number of sample cycles with junk on the sample port
    static task smp_reset(int cycles);
      stop_stream();
      @(negedge clk_smp);
      #(SMP_PERIOD_NS / 4.0);
      rst_smp_n = 1'b0;
      for (int index = 0; index < cycles; index++) begin
        @(negedge clk_smp);
        smp_valid = index % 2 == 0;
        smp_data  = 24'($urandom());
      end
      smp_valid = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    // Register reset values and the ID
    static task check_reset_values(string when);
      cfg_read(ADDRESS_ID, 16);
      for (int address = 0; address < 16; address++)
        if (read_buffer[address] != reset_value(address))
          fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value 0x%08h", when, address, read_buffer[address],
                         reset_value(address)));
      cfg_read(ADDRESS_EQ_CYCLES, 4);
      for (int address = 16; address < REGISTER_COUNT; address++)
        if (read_buffer[address - 16] != reset_value(address))
          fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value 0x%08h", when, address,
                         read_buffer[address - 16], reset_value(address)));
    endtask

    static task read_lanes();
      cfg_read(ADDRESS_ID, 1);
      lanes = int'(read_buffer[0][3:0]);
      $display("FIGURE eq_lanes %0d", lanes);
    endtask

    // Every RW bit and the read-only registers
    static task test_registers();
      logic [31:0] status;
      for (int address = ADDRESS_CONTROL; address < REGISTER_COUNT; address++) begin
        write_buffer[0] = 32'hFFFF_FFFE;
        void'(send_write(address, 1));
        read_and_compare(address, 1, "all ones");
        write_buffer[0] = 32'h0;
        void'(send_write(address, 1));
        read_and_compare(address, 1, "all zeros");
      end
      for (int address = ADDRESS_CONTROL; address < REGISTER_COUNT; address++)
        write_buffer[address - ADDRESS_CONTROL] = 32'h5A5A_5A5A ^ ((32'h1 << address) & ~32'h1);
      void'(send_write(ADDRESS_CONTROL, 16));
      read_and_compare(ADDRESS_CONTROL, 16, "pattern");
      write_buffer[0] = 32'h1234_5678;
      void'(send_write(ADDRESS_ID, 1));
      read_and_compare(ADDRESS_ID, 1, "ID after a write");
      read_status(status);
      if (status != 32'h0)
        fail($sformatf("STATUS 0x%08h while idle after reset", status));
      for (int address = ADDRESS_CAPTURE_TIMEOUT; address <= ADDRESS_SYNC_HITS; address++)
        write_buffer[address - ADDRESS_CAPTURE_TIMEOUT] = reset_value(address);
      void'(send_write(ADDRESS_CAPTURE_TIMEOUT, ADDRESS_SYNC_HITS - ADDRESS_CAPTURE_TIMEOUT + 1));
      cfg_write_word(ADDRESS_CONTROL, 32'h0);
      read_and_compare(ADDRESS_ID, 16, "reset values rewritten");
    endtask

    // Bad opcodes, lengths and addresses, each followed by a good request
    static task test_malformed();
      int id;
      int bad_lengths     [5]  = '{0, 17, 'hFFFF, 'h8001, 'h20};
      int bad_addresses   [10] = '{'h014, 'h0FF, 'h180, 'h1FF, 'h400, 'hFFF, 'h012, 'h17F, 'h3FF, 'h0F8};
      int address_lengths [5]  = '{1, 2, 4, 2, 9};

      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode == OPCODE_WRITE || opcode == OPCODE_READ)
          continue;
        id = next_request_id;
        void'(expect_response(OPCODE_ERROR, 8'(id), STATUS_BAD_OPCODE, 0));
        request_queue.push_back(request_header(4'(opcode), 8'(id), 1));
        request_queue.push_back(32'(ADDRESS_ID));
        next_request_id++;
        cfg_wait(id);
        read_and_compare(ADDRESS_ID, 1, "after a bad opcode");
      end

      foreach (bad_lengths[index]) begin
        cfg_wait(send_read(ADDRESS_ID, bad_lengths[index]));
        read_and_compare(ADDRESS_ID, 1, "after a read of bad length");
        cfg_wait(send_write(ADDRESS_LOCK_MSE, bad_lengths[index]));
        read_and_compare(ADDRESS_ID, 2, "after a write of bad length");
      end

      for (int index = 0; index < 16; index++)
        write_buffer[index] = 32'hC0DE_0000 + index;
      void'(send_write(TAP_BANK_1_BASE + 'hF0, 16));
      void'(send_write(RESULTS_BASE + 'h70, 16));
      foreach (bad_addresses[index]) begin
        int length  = address_lengths[index % 5];
        int address = bad_addresses[index];
        if (in_map(address))
          length = 16;
        cfg_wait(send_read(address, length));
        for (int word = 0; word < 16; word++)
          write_buffer[word] = 32'hBAD0_0000 + word;
        cfg_wait(send_write(address, length));
      end
      for (int index = 0; index < 16; index++)
        write_buffer[index] = 32'hBAD1_0000 + index;
      cfg_wait(send_write(TAP_BANK_1_BASE + 'hF8, 16));
      cfg_wait(send_write(RESULTS_BASE + 'h7C, 8));
      cfg_wait(send_write(ADDRESS_LOCK_MSE, 16));
      read_and_compare(TAP_BANK_1_BASE + 'hF0, 16, "after writes outside the map");
      read_and_compare(RESULTS_BASE + 'h70, 16, "after writes outside the map");
      read_and_compare(ADDRESS_ID, 16, "after writes outside the map");

      // Ignored fields
      id = next_request_id;
      void'(expect_response(OPCODE_READ_RESPONSE, 8'(id), STATUS_DONE, 1));
      request_queue.push_back(request_header(OPCODE_READ, 8'(id), 1) | 32'h000F_0000);
      request_queue.push_back(32'hFFFF_F000 | ADDRESS_ID);
      next_request_id++;
      cfg_wait(id);
      if (read_buffer[0] != ID_VALUE)
        fail($sformatf("read with reserved header bits and a high offset returned 0x%08h", read_buffer[0]));
      write_buffer[0] = 32'h0F0F_1234;
      void'(send_write(TAP_BANK_0_BASE + 'h1F, 1, 32'hABCD_E000));
      read_and_compare(TAP_BANK_0_BASE + 'h1F, 1, "write with a high offset");
    endtask

    // Back-to-back random packets against the image and shadow
    static task test_back_to_back(int count);
      int          ids [$];
      int          addresses [$];
      int          lengths [$];
      logic [63:0] expected [$];
      int          first [$];
      int          kind;
      int          address;
      int          length;

      for (int packet = 0; packet < count; packet++) begin
        kind   = $urandom_range(9);
        length = 1 + $urandom_range(15);
        case ($urandom_range(3))
          0:       address = $urandom_range(REGISTER_COUNT - 1);
          1:       address = RESULTS_BASE + $urandom_range(RESULTS_WORDS - 1);
          default: address = TAP_BANK_0_BASE + $urandom_range(2 * TAP_BANK_WORDS - 1);
        endcase
        if (address < REGISTER_COUNT && address + length > REGISTER_COUNT)
          length = REGISTER_COUNT - address;
        if (kind == 9)
          address = 'h400 + $urandom_range('hBFF - 16);
        if (kind < 4) begin
          for (int index = 0; index < length; index++)
            write_buffer[index] = $urandom() & ((address + index == ADDRESS_CONTROL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
          void'(send_write(address, length));
        end
        else begin
          first.push_back(expected.size());
          for (int index = 0; index < length; index++)
            expected.push_back(in_map(address + index) ? expected_read(address + index) : '0);
          ids.push_back(send_read(address, length));
          addresses.push_back(address);
          lengths.push_back(length);
        end
      end
      foreach (ids[packet]) begin
        cfg_wait(ids[packet]);
        if (!range_in_map(addresses[packet], lengths[packet]))
          continue;
        for (int index = 0; index < lengths[packet]; index++)
          if (((read_buffer[index] ^ expected[first[packet] + index][31:0]) & expected[first[packet] + index][63:32]) != 0)
            fail($sformatf("back-to-back read of 0x%03h returned 0x%08h, expected 0x%08h", addresses[packet] + index,
                           read_buffer[index], expected[first[packet] + index][31:0]));
      end
      cfg_drain();
    endtask

    // Every word of every memory while idle
    static task test_memories_idle();
      for (int address = RESULTS_BASE; address < TAP_BANK_1_BASE + TAP_BANK_WORDS; address += 16) begin
        if (!in_map(address))
          continue;
        for (int index = 0; index < 16; index++)
          write_buffer[index] = {address[15:0] + 16'(index), 16'($urandom())};
        void'(send_write(address, 16));
      end
      for (int address = RESULTS_BASE; address < TAP_BANK_1_BASE + TAP_BANK_WORDS; address += 16)
        if (in_map(address))
          read_and_compare(address, 16, "idle memory");
    endtask

    // cfg_out_ready held low: writes go on, a read stops the input
    static task test_output_held();
      int          first_read;
      int          second_read;
      int          gaps = gap_percent;
      longint      taken;
      out_ready_hold = 1'b1;
      gap_percent    = 0;
      taken = request_words_taken;
      for (int packet = 0; packet < 6; packet++) begin
        for (int index = 0; index < 4; index++)
          write_buffer[index] = $urandom();
        void'(send_write(TAP_BANK_1_BASE + 32 * ((channel + 3) % 8) + 4 * packet, 4));
      end
      wait_core(120);
      if (request_words_taken - taken != 36)
        fail($sformatf("cfg_out_ready low: %0d of 36 write words taken, writes need no output",
                       request_words_taken - taken));
      first_read = send_read(TAP_BANK_1_BASE + 32 * ((channel + 3) % 8), 8);
      cfg_write_word(ADDRESS_LOCK_MSE, 32'h0000_0ABC);
      second_read = send_read(ADDRESS_LOCK_MSE, 1);
      void'(send_read(ADDRESS_ID, 16));
      wait_core(300);
      if (!cfg_out_valid)
        fail("cfg_out_ready low: no response word offered");
      if (cfg_in_ready || request_queue.size() == 0)
        fail($sformatf("cfg_out_ready low: cfg_in_ready %0b with %0d request words left; it must fall", cfg_in_ready,
                       request_queue.size()));
      out_ready_hold = 1'b0;
      gap_percent    = gaps;
      cfg_wait(first_read);
      cfg_wait(second_read);
      if (read_buffer[0] != 32'h0000_0ABC)
        fail($sformatf("read after a write returned 0x%08h, expected 0x00000ABC", read_buffer[0]));
      cfg_drain();
      read_and_compare(TAP_BANK_1_BASE + 32 * ((channel + 3) % 8), 24, "writes while cfg_out_ready was low");
      cfg_write_word(ADDRESS_LOCK_MSE, reset_value(ADDRESS_LOCK_MSE));
    endtask

    // cfg_out_ready held low behind a full output stage: an error response
    // must wait its turn, and the requests behind it stop the input
    static task test_error_held();
      int          gaps    = gap_percent;
      int          address = TAP_BANK_0_BASE + 32 * ((channel + 2) % 8) + 16;
      int          read_id;
      int          error_id;
      int          last_id;
      logic [63:0] expected;
      out_ready_hold = 1'b1;
      gap_percent    = 0;
      expected = expected_read(ADDRESS_LOCK_MSE);
      read_id  = send_read(ADDRESS_LOCK_MSE, 1);
      error_id = next_request_id;
      void'(expect_response(OPCODE_ERROR, 8'(error_id), STATUS_BAD_OPCODE, 0));
      request_queue.push_back(request_header(4'h3, 8'(error_id), 1));
      request_queue.push_back(32'(ADDRESS_ID));
      next_request_id++;
      for (int index = 0; index < 16; index++)
        write_buffer[index] = $urandom();
      void'(send_write(address, 16));
      last_id = send_read(address, 16);
      wait_core(300);
      if (cfg_in_ready || request_queue.size() == 0)
        fail($sformatf("cfg_out_ready low behind an error response: cfg_in_ready %0b with %0d request words left",
                       cfg_in_ready, request_queue.size()));
      if (response_done.exists(error_id))
        fail("cfg_out_ready low: error response sent while the port was held");
      out_ready_hold = 1'b0;
      gap_percent    = gaps;
      cfg_wait(read_id);
      if (read_buffer[0] != expected[31:0])
        fail($sformatf("read ahead of an error response returned 0x%08h, expected 0x%08h", read_buffer[0],
                       expected[31:0]));
      cfg_wait(error_id);
      cfg_wait(last_id);
      for (int index = 0; index < 16; index++)
        if (read_buffer[index] != memory_shadow[address + index])
          fail($sformatf("read after a held error response: address 0x%03h read 0x%08h, expected 0x%08h",
                         address + index, read_buffer[index], memory_shadow[address + index]));
    endtask

    // ----------------------------------------------------------------------
    // Runs
    // ----------------------------------------------------------------------

    static task run_workload();
      int target = 2 * ((24 + lanes - 1) / lanes) + 8;
      scenario = SCENARIO_WORKLOAD;
      foreach (cases[index]) begin
        if (!load_case(cases[index]))
          continue;
        prepare_case();
        start_acquisition();
        poll_acquisition();
        check_case();
        cfg_read(RESULTS_BASE + 16 * channel + 14, 1);
        measure_slope(read_buffer[0] & 32'hFFFF);
        if (index == 0)
          $display("FIGURE eq_output_cycles %0d", measured_slope);
        if (measured_slope > target)
          fail($sformatf("case %s: %0d cycles per equalizer output, at most %0d at %0d lanes", case_name,
                         measured_slope, target, lanes));
      end
    endtask

    static task run_memory();
      test_memories_idle();
      foreach (coverage[phase, memory])
        coverage[phase][memory] = 1'b0;
      for (int memory = 0; memory < 3; memory++)
        for (int round = 0; round < 4; round++)
          memory_traffic_once(memory);
      if (!load_case(first_case()))
        return;
      prepare_case();
      for (int memory = 0; memory < 3; memory++)
        coverage[PHASE_IDLE][memory] = 1'b1;
      scenario        = SCENARIO_MEMORY;
      seed_ready_hold = 1'b1;
      start_acquisition();
      poll_acquisition();
      scenario = SCENARIO_PLAIN;
      check_case();
      foreach (coverage[phase])
        $display("memory access in phase %0d: results %0b, tap bank 0 %0b, tap bank 1 %0b", phase,
                 coverage[phase][0], coverage[phase][1], coverage[phase][2]);
      $display("results reads from the DD phase into the results phase or later: %0b", burst_left_dd);
      foreach (coverage[phase, memory])
        if ((phase <= PHASE_DD && phase != PHASE_SYNC_CLEAR || phase == PHASE_SEED) && !coverage[phase][memory])
          fail($sformatf("no configuration access to memory %0d was seen inside phase %0d", memory, phase));
      for (int shift = 0; shift < 8; shift++)
        results_collision(200 + shift);
      test_memories_idle();
    endtask

    // Results rows of an attempt that ends in a capture time-out, met by
    // configuration writes to every other channel's rows. The merged writes
    // run back to back, and the time-out steps by one cycle from call to
    // call, so the sequencer's rows arrive in every cycle of a merge.
    static task results_collision(int timeout);
      logic [31:0] status;
      int          gaps = gap_percent;
      int          other;
      gap_percent = 0;
      prepare_case();
      cfg_write_word(ADDRESS_ATTEMPTS, 32'h1);
      cfg_write_word(ADDRESS_CAPTURE_TIMEOUT, 32'(timeout));
      cfg_drain();
      start_acquisition();
      for (int index = 1; index < 8; index++) begin
        other = (channel + index) % 8;
        for (int word = 0; word < 16; word++)
          write_buffer[word] = $urandom();
        void'(send_write(RESULTS_BASE + 16 * other, 16));
      end
      cfg_drain();
      do
        read_status(status);
      while (status_busy(status) && core_cycle - acquisition_start < longint'(timeout) + 3000);
      if (status_busy(status))
        fail($sformatf("STATUS 0x%08h %0d cycles after START with CAPTURE_TIMEOUT %0d and no samples", status,
                       core_cycle - acquisition_start, timeout));
      result_valid_image[channel] = 1'b1;
      for (int index = 1; index < 8; index++)
        read_and_compare(RESULTS_BASE + 16 * ((channel + index) % 8), 16, "results rows written during row writes");
      cfg_read(RESULTS_BASE + 16 * channel, 2);
      if (read_buffer[0][2:0] != 3'b001 || read_buffer[0][22:19] != 4'd1 || read_buffer[1] != 0)
        fail($sformatf("row 0 0x%08h_%08h after a capture time-out met by results writes: expected DONE 1, SIGNAL 0, CONFIRMED 0, ATTEMPTS 1",
                       read_buffer[1], read_buffer[0]));
      gap_percent = gaps;
    endtask

    static task run_backpressure();
      test_output_held();
      test_error_held();
      if (!load_case(first_case()))
        return;
      prepare_case();
      scenario        = SCENARIO_BUSY;
      seed_ready_hold = 1'b1;
      start_acquisition();
      poll_acquisition();
      scenario = SCENARIO_PLAIN;
      check_case();
      wait_core(400);
      read_and_compare(ADDRESS_STATUS, 1, "no second acquisition after START while busy");
      for (int index = 1; index < cases.size(); index++)
        run_case(cases[index]);
    endtask

    // Core reset in mid-capture, mid-request, mid-response and mid-seed packet
    static task run_reset_core();
      longint taken;
      int     id;

      if (!load_case(first_case()))
        return;

      // Mid-capture, with the registers read in the first cycle after it
      prepare_case();
      scenario = SCENARIO_STOP_IN_CAPTURE;
      start_acquisition();
      poll_acquisition();
      if (!stopped)
        fail("the acquisition ended before the capture could be interrupted");
      id = reset_read(ADDRESS_ID, 16);
      core_reset(20);
      cfg_wait(id);
      for (int address = 0; address < 16; address++)
        if (read_buffer[address] != reset_value(address))
          fail($sformatf("first read after a core reset in capture: register 0x%03h is 0x%08h, reset value 0x%08h",
                         address, read_buffer[address], reset_value(address)));
      check_reset_values("core reset in capture");

      // Mid-request packet
      for (int index = 0; index < 16; index++)
        write_buffer[index] = 32'hDEAD_0000 + index;
      taken = request_words_taken;
      void'(send_write(TAP_BANK_1_BASE + 'h80, 16));
      while (request_words_taken < taken + 7)
        @(negedge clk_core);
      id = reset_read(ADDRESS_ID, 4);
      core_reset(6);
      cfg_wait(id);
      for (int address = 0; address < 4; address++)
        if (read_buffer[address] != reset_value(address))
          fail($sformatf("first read after a core reset in a request packet: register 0x%03h is 0x%08h",
                         address, read_buffer[address]));

      // Mid-response packet, with START the first request after it
      out_ready_percent = 25;
      void'(send_read(TAP_BANK_0_BASE, 16));
      while (response_remaining == 0 || response_remaining > 12)
        @(negedge clk_core);
      out_ready_percent = 100;
      seed_ready_hold   = 1'b1;
      id = reset_start();
      core_reset(3);
      apply_case_registers();
      record_write(ADDRESS_CONTROL, control_value);
      begin_acquisition();
      cfg_wait(id);
      if (!status_busy(read_buffer[0]))
        fail($sformatf("STATUS 0x%08h after START in the first cycle after a core reset", read_buffer[0]));

      // Mid-seed packet, and START again
      scenario = SCENARIO_STOP_IN_SEED;
      poll_acquisition();
      if (!stopped)
        fail("the acquisition ended before the seed packet could be interrupted");
      seed_ready_hold = 1'b0;
      id = reset_start();
      core_reset(10);
      apply_case_registers();
      record_write(ADDRESS_CONTROL, control_value);
      begin_acquisition();
      result_valid_before = '0;
      taps_valid_before   = '0;
      cfg_wait(id);
      if (!status_busy(read_buffer[0]) || status_result_valid(read_buffer[0]) != 0)
        fail($sformatf("STATUS 0x%08h after START in the first cycle after a core reset", read_buffer[0]));
      scenario = SCENARIO_PLAIN;
      poll_acquisition();
      check_case();
    endtask

    // Long sample reset in mid-capture with cfg traffic, then the retake;
    // a short one in the seed packet
    static task smp_reset_hook(logic [31:0] status);
      logic [31:0] during;
      if (status_phase(status) == PHASE_CAPTURE && stream_active && stream_sent >= 700 && !hook_done) begin
        hook_done = 1'b1;
        smp_reset(200);
        read_status(during);
        if (!status_busy(during) || status_phase(during) != PHASE_CAPTURE)
          fail($sformatf("case %s: STATUS 0x%08h in a sample reset, the acquisition must wait in capture",
                         case_name, during));
        cfg_read(TAP_BANK_0_BASE, 16);
        wait_smp(2);
        #(SMP_PERIOD_NS / 4.0);
        rst_smp_n = 1'b1;
        failed_captures++;
        wait_smp(16);
        start_stream(streams_started - failed_captures);
      end
      if (status_phase(status) == PHASE_SEED && seed_ready_hold) begin
        seed_ready_hold    = 1'b0;
        seed_ready_percent = 40;
        wait_core(8);
        smp_reset(30);
        wait_core(60);
        rst_smp_n = 1'b1;
        seed_ready_percent = 100;
      end
    endtask

    // One attempt with a given capture time-out and no samples, to its end
    static task unfed_acquisition(int timeout, output longint cycles);
      logic [31:0] status;
      prepare_case();
      cfg_write_word(ADDRESS_ATTEMPTS, 32'h1);
      cfg_write_word(ADDRESS_CAPTURE_TIMEOUT, 32'(timeout));
      cfg_drain();
      start_acquisition();
      cfg_drain();
      do
        read_status(status);
      while (status_busy(status) && core_cycle - acquisition_start < longint'(timeout) + 3000);
      cycles = core_cycle - acquisition_start;
      if (status_busy(status))
        fail($sformatf("STATUS 0x%08h %0d cycles after START with CAPTURE_TIMEOUT %0d and no samples", status,
                       cycles, timeout));
      cfg_read(RESULTS_BASE + 16 * channel, 2);
      if (read_buffer[0][2:0] != 3'b001 || read_buffer[0][22:19] != 4'd1)
        fail($sformatf("row 0 0x%08h after a capture time-out: expected DONE 1, SIGNAL 0, CONFIRMED 0, ATTEMPTS 1",
                       read_buffer[0]));
      wait_core(400);
      if (seed_packet_count != seed_count_before)
        fail("seed packet after a capture time-out");
    endtask

    // Capture time-outs, then a sweep with no candidate
    static task capture_limits();
      longint      cycles;
      logic [63:0] row0;
      logic [63:0] row1;
      logic [63:0] row2;
      unfed_acquisition(0, cycles);
      if (cycles > 1000)
        fail($sformatf("CAPTURE_TIMEOUT 0 took %0d cycles to fail the capture", cycles));
      $display("CAPTURE_TIMEOUT 0: acquisition over after %0d cycles", cycles);
      unfed_acquisition(5000, cycles);
      if (cycles < 5000)
        fail($sformatf("capture failed after %0d cycles with CAPTURE_TIMEOUT 5000", cycles));
      $display("CAPTURE_TIMEOUT 5000: acquisition over after %0d cycles", cycles);

      // The abandoned capture must leave the sample side armed
      prepare_case();
      cfg_write_word(ADDRESS_ATTEMPTS, 32'h1);
      cfg_write_word(ADDRESS_SWEEP_CONTROL, 32'h0);
      start_acquisition();
      poll_acquisition();
      cfg_read(RESULTS_BASE + 16 * channel, 6);
      row0 = {read_buffer[1], read_buffer[0]};
      row1 = {read_buffer[3], read_buffer[2]};
      row2 = {read_buffer[5], read_buffer[4]};
      if (row0[4:0] != 5'b00001 || row0[29:24] != 6'd0 || row0[22:19] != 4'd1 || row1[39:24] != 16'd18181
          || row1[58:40] != 19'h7FFFF || row2[47:0] != 48'd0)
        fail($sformatf("no candidate enabled: rows 0-2 0x%016h 0x%016h 0x%016h, expected candidate 0, annex A, no signal, theta 18181, step 0x7FFFF, P 0",
                       row0, row1, row2));
      $display("no candidate enabled: rows 0-2 0x%016h 0x%016h 0x%016h", row0, row1, row2);
    endtask

    // ----------------------------------------------------------------------
    // Constant captures
    // ----------------------------------------------------------------------

    // Annex B alone, with POWER_MIN 0 so that any capture holds a signal and
    // LOCK_MSE 4095 so that the equalizer locks and stores its taps. Row 0
    // fields that follow are expected, the rest is left to the caller.
    static task constant_case(string name, int case_channel, logic [23:0] sample, logic [31:0] passes);
      case_name         = name;
      case_config_count = 0;
      control_value     = 32'(case_channel) << 4;
      channel           = case_channel;
      add_case_register(ADDRESS_ATTEMPTS, 32'h1);
      add_case_register(ADDRESS_SWEEP_CONTROL, 32'h1);
      add_case_register(ADDRESS_POWER_MIN, 32'h0);
      add_case_register(ADDRESS_EQ_PASSES, passes);
      add_case_register(ADDRESS_LOCK_MSE, 32'hFFF);
      add_case_register(ADDRESS_CONTROL, control_value);
      case_sample_files = 1;
      for (int index = 0; index < 2048; index++)
        case_samples[0][index] = sample;
      foreach (case_results[index]) begin
        case_results[index] = '0;
        case_mask[index]    = '0;
      end
      case_results[0]    = 32'h0088_000F;
      case_mask[0]       = 32'h00FF_FF1F;
      case_has_seed      = 1'b1;
      case_seed_known    = 1'b0;
      case_outcome_known = 1'b1;
    endtask

    // Sets a register of the case, in place if the case writes it already
    static task add_case_register(int address, logic [31:0] value);
      for (int index = 0; index < case_config_count; index++)
        if (int'(case_config[index][63:32]) == address) begin
          case_config[index][31:0] = value;
          return;
        end
      case_config[case_config_count] = {32'(address), value};
      case_config_count++;
    endtask

    static task run_constant_case();
      prepare_case();
      start_acquisition();
      poll_acquisition();
      check_case();
    endtask

    static task last_seed_taps(output logic [31:0] taps [24]);
      for (int tap = 0; tap < 24; tap++)
        taps[tap] = (seed_packet_count > 0) ? seed_packets[25 * (seed_packet_count - 1) + 1 + tap] : 32'h0;
    endtask

    // With zero samples every output y is 0, so the fourth-power sums stay
    // 0, z and the phase error are 0, and no tap moves. The start phase of
    // (0, 0) is then the carrier accumulator of row 3 after every pass.
    static task test_start_phase();
      logic [63:0] row [8];
      logic [31:0] taps [24];
      logic [23:0] start     = start_accumulator(0, 0);
      longint      increment = longint'(reset_value(ADDRESS_RATE_B0) & 32'hFF_FFFF);
      longint      step      = interpolator_step(increment);
      int          theta     = cordic_angle(0, 0);
      int          outputs   = pass_positions(theta, step) / 2 - 12;
      longint      energy;
      int          grid;

      constant_case("zero_samples", 6, 24'h0, 32'h0003_F101);
      case_mask[0][29:24] = '1;
      row[1] = {5'h0, 19'(step), 16'(theta), 24'(increment)};
      row[2] = '0;
      row[3] = {16'h0, start, 24'h0};
      row[7] = {48'h0, 16'(outputs)};
      for (int index = 1; index < 4; index++) begin
        {case_results[2 * index + 1], case_results[2 * index]} = row[index];
        {case_mask[2 * index + 1], case_mask[2 * index]}       = '1;
      end
      {case_results[15], case_results[14]} = row[7];
      {case_mask[15], case_mask[14]}       = 64'hFFFF_0000_0000_FFFF;
      run_constant_case();
      $display("case %s: start accumulator 0x%06h, %0d outputs a pass", case_name, start, outputs);

      // Error energy of d = (g, g) at every output
      cfg_read(RESULTS_BASE + 16 * channel, 16);
      for (int index = 0; index < 8; index++)
        row[index] = {read_buffer[2 * index + 1], read_buffer[2 * index]};
      grid   = order_grid(int'(row[0][7:5]));
      energy = longint'(outputs) * ((2 * longint'(grid) * grid) >> 13);
      if (longint'(row[6][63:32]) != energy)
        fail($sformatf("case %s: error energy %0d at ORDER %0d, expected %0d outputs of %0d", case_name,
                       row[6][63:32], row[0][7:5], outputs, (2 * grid * grid) >> 13));

      // Taps of the spike
      last_seed_taps(taps);
      foreach (taps[tap])
        if (taps[tap] != (tap == 12 ? 32'h4000_0000 : 32'h0))
          fail($sformatf("case %s: tap %0d is 0x%08h after zero samples, expected 0x%08h of the spike", case_name,
                         tap, taps[tap], tap == 12 ? 32'h4000_0000 : 32'h0));
    endtask

    // With every sample equal, every delay line entry holds that sample once
    // the line is full, so all taps updated in a pass get the same step.
    // The taps within the window (tap 12 less its spike) then end equal, and
    // so do those outside it, and the two differ by the windowed CMA steps.
    // This holds while no tap saturates, which these samples keep far from.
    static task test_centre_window(string name, int case_channel, logic [23:0] sample, logic [31:0] passes);
      logic [31:0] taps [24];
      logic [31:0] word;
      logic [31:0] inner = '0;
      logic [31:0] outer = '0;
      bit          have_inner = 1'b0;
      bit          have_outer = 1'b0;
      bit          in_window;
      int          half = int'(passes[19:16]);

      constant_case(name, case_channel, sample, passes);
      run_constant_case();
      if (seed_packet_count == seed_count_before) begin
        fail($sformatf("case %s: no seed packet, so the taps were not checked", case_name));
        return;
      end
      last_seed_taps(taps);
      for (int tap = 0; tap < 24; tap++) begin
        word      = (tap == 12) ? {taps[tap][31:16] - 16'h4000, taps[tap][15:0]} : taps[tap];
        in_window = passes[15:12] == 0 || (tap < 12 ? 12 - tap : tap - 12) <= half;
        if (in_window && !have_inner) begin
          inner      = word;
          have_inner = 1'b1;
        end
        else if (!in_window && !have_outer) begin
          outer      = word;
          have_outer = 1'b1;
        end
        else if (word != (in_window ? inner : outer))
          fail($sformatf("case %s: tap %0d is 0x%08h, other taps %0s the window are 0x%08h (tap 12 less its spike)",
                         case_name, tap, taps[tap], in_window ? "inside" : "outside", in_window ? inner : outer));
      end
      if (have_inner && have_outer && inner == outer)
        fail($sformatf("case %s: taps inside and outside the window are all 0x%08h, the windowed passes moved every tap",
                       case_name, inner));
      $display("case %s: taps inside the window 0x%08h%0s", case_name, inner,
               have_outer ? $sformatf(", outside 0x%08h", outer) : ", none outside");
    endtask

    // Taps of 0x7FFF from WARM_START and samples of (-2048, -2048) hold both
    // parts of y at -32768 in the CMA pass, because the CMA step shift of 15
    // takes only about 16 from each tap word per symbol. Every output then
    // adds -2^30 to SI and 0 to SQ, far beyond the clip. The start phase lies
    // within the first sine table step, and with y, z, d and the error on the
    // diagonal the phase error stays 0 and the taps keep both parts of y
    // equal, so row 3 holds the start phase after the pass.
    static task test_start_saturated();
      logic [63:0] row [8];
      logic [23:0] start;
      longint      output_i = -32768;
      longint      output_q = -32768;
      longint      part_i;
      longint      part_q;
      longint      square_i;
      longint      square_q;

      constant_case("saturated_samples", 5, 24'h800_800, 32'h0000_0101);
      add_case_register(ADDRESS_EQ_GAINS, 32'h0000_A36F);
      for (int tap = 0; tap < 24; tap++)
        add_case_register(TAP_BANK_0_BASE + 'h100 * (tap / 12) + 32 * channel + tap % 12, 32'h7FFF_0000);
      control_value = control_value | 32'h100;
      add_case_register(ADDRESS_CONTROL, control_value);
      case_results[0]    = 32'h0008_000B;
      case_mask[0]       = 32'h007F_FF1B;
      case_outcome_known = 1'b0;
      run_constant_case();

      cfg_read(RESULTS_BASE + 16 * channel, 16);
      for (int index = 0; index < 8; index++)
        row[index] = {read_buffer[2 * index + 1], read_buffer[2 * index]};
      part_i   = ((output_i + output_q) * (output_i - output_q)) >>> 16;
      part_q   = (output_i * output_q) >>> 15;
      square_i = (part_i + part_q) * (part_i - part_q);
      square_q = 2 * part_i * part_q;
      start    = start_accumulator(longint'(row[7][15:0]) * square_i, longint'(row[7][15:0]) * square_q);
      if (row[3][47:0] != {start, 24'h0})
        fail($sformatf("case %s: row 3 holds accumulator 0x%06h and frequency 0x%06h, expected 0x%06h and 0 from %0d outputs at y = (-32768, -32768)",
                       case_name, row[3][47:24], row[3][23:0], start, row[7][15:0]));
      $display("case %s: start accumulator 0x%06h from saturated outputs", case_name, start);
    endtask

    // The engine's schedule, cycle for cycle. A zero-sample capture with
    // NOTIFY_EN set runs the same phases for the same number of cycles in
    // every run, since nothing in it waits for the bench once the samples
    // are in: the notification must come SCHEDULE_CYCLES core cycles after
    // the START request was queued. The count is the RTL's own (commit
    // 26414d8, this case as written), not a figure of the specification,
    // so a change of any phase's length by one cycle fails it, as does a
    // regional clock that runs on the wrong edge (histogram clear and
    // classification early: 39,089 cycles).
    localparam longint SCHEDULE_CYCLES = 39_091;

    static task test_schedule();
      longint cycles;

      constant_case("schedule", 7, 24'h0, 32'h0003_F101);
      control_value = control_value | 32'h200;
      add_case_register(ADDRESS_CONTROL, control_value);
      run_constant_case();
      if (notifications.size() != notify_count_before + 1) begin
        fail($sformatf("case %s: no notification, so the schedule was not timed", case_name));
        return;
      end
      cycles = notifications[$].cycle - acquisition_start;
      if (cycles != SCHEDULE_CYCLES)
        fail($sformatf("case %s: notification %0d core cycles after START was queued, expected %0d", case_name,
                       cycles, SCHEDULE_CYCLES));
      $display("case %s: notification %0d core cycles after START was queued", case_name, cycles);
    endtask

    static task run_constant();
      test_start_phase();
      test_schedule();
      test_start_saturated();
      test_centre_window("window_half_4", 2, 24'h064_FC4, 32'h0004_F102);
      test_centre_window("window_half_13", 3, 24'h064_FC4, 32'h000D_1102);
      test_centre_window("window_off", 4, 24'hD44_0FA, 32'h0004_0103);
    endtask

    static task run_reset_smp();
      logic [31:0] status;
      longint      asserted;
      int          id;
      int          attempts;
      int          gaps;

      if (!load_case(first_case()))
        return;

      // Mid-capture, with one more attempt allowed for the retake
      prepare_case();
      attempts = int'(register_image[ADDRESS_ATTEMPTS][3:0]);
      attempts = attempts == 0 ? 2 : attempts == 15 ? 15 : attempts + 1;
      cfg_write_word(ADDRESS_ATTEMPTS, 32'(attempts));
      scenario        = SCENARIO_SMP_RESET;
      seed_ready_hold = 1'b1;
      start_acquisition();
      poll_acquisition();
      scenario = SCENARIO_PLAIN;
      if (failed_captures == 0)
        fail("the acquisition ended before the capture could be interrupted");
      check_case();

      // Idle, then START and a read in the first core cycle after release
      prepare_case();
      gaps = gap_percent;
      gap_percent = 0;
      smp_reset(12);
      begin_acquisition();
      id = next_request_id++;
      request_queue.push_back(request_header(OPCODE_WRITE, 8'(id), 1));
      request_queue.push_back(32'(ADDRESS_CONTROL));
      record_write(ADDRESS_CONTROL, control_value);
      cfg_drain();
      @(posedge clk_core);
      #(core_period_ns / 8.0);
      rst_smp_n = 1'b1;
      request_queue.push_back(control_value | 32'h1);
      id = send_read(ADDRESS_STATUS, 1);
      @(posedge clk_core);
      #0.1;
      if (!(probe_in_valid && probe_in_ready))
        fail("the START word was not taken in the first core cycle after the sample reset");
      cfg_wait(id);
      if (!status_busy(read_buffer[0]))
        fail($sformatf("STATUS 0x%08h right after START", read_buffer[0]));
      gap_percent = gaps;
      poll_acquisition();
      check_case();

      // No attempt left: the capture fails at once
      prepare_case();
      cfg_write_word(ADDRESS_ATTEMPTS, 32'h1);
      scenario = SCENARIO_STOP_IN_CAPTURE;
      start_acquisition();
      poll_acquisition();
      scenario = SCENARIO_PLAIN;
      smp_reset(40);
      asserted = core_cycle;
      do
        read_status(status);
      while (status_busy(status) && core_cycle - asserted < 3000);
      if (status_busy(status))
        fail($sformatf("STATUS 0x%08h 3000 cycles after a sample reset with no attempt left", status));
      #(SMP_PERIOD_NS / 3.0);
      rst_smp_n = 1'b1;
      cfg_read(RESULTS_BASE + 16 * channel, 2);
      if (read_buffer[0][2:0] != 3'b001 || read_buffer[0][22:19] != 4'd1)
        fail($sformatf("row 0 0x%08h after a failed capture: expected DONE 1, SIGNAL 0, CONFIRMED 0, ATTEMPTS 1",
                       read_buffer[0]));
      wait_core(400);
      if (seed_packet_count != seed_count_before)
        fail("seed packet after a failed capture");
      if (register_image[ADDRESS_CONTROL][9] && notifications.size() != notify_count_before + 1)
        fail("no notification after a failed capture with NOTIFY_EN set");

      capture_limits();
    endtask

  endclass

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    longint watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("out_ready=%d", out_ready_percent));
    void'($value$plusargs("seed_ready=%d", seed_ready_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    split_cases();
    reset_register_image();
    forget_memories();

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #3.1;
        forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
      end
      begin
        #1.7;
        forever #(SCAN_PERIOD_NS / 2.0) clk_scan = ~clk_scan;
      end
    join_none

    // Watchdog, with room for the three acquisitions of a reset run and the
    // five short ones of the constant captures
    watchdog_ns = 3_000_000 + 5_000_000 * longint'(cases.size()) * (test_name.substr(0, 4) == "reset" ? 3 : 1)
                + (test_name == "constant" ? 5_000_000 : 0);
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
        procedures::finish_run();
      end
    join_none

    // Power-on reset, asserted after time 0 so that it makes an edge
    #1.0;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    #(5.3 * SMP_PERIOD_NS);
    rst_smp_n = 1'b1;
    #(9.7 * core_period_ns);
    rst_core_n = 1'b1;
    for (int waited = 0; waited < 12 && !cfg_in_ready; waited++)
      @(negedge clk_core);
    if (!cfg_in_ready)
      fail("cfg_in_ready still low 12 cycles after the power-on reset");

    procedures::check_reset_values("after power-on reset");
    procedures::read_lanes();

    case (test_name)
      "cases":
        foreach (cases[index])
          procedures::run_case(cases[index]);
      "workload":
        procedures::run_workload();
      "packets": begin
        procedures::test_registers();
        procedures::test_malformed();
        gap_percent = 0;
        procedures::test_back_to_back(300);
        gap_percent = 30;
        procedures::test_back_to_back(100);
        gap_percent = 0;
        foreach (cases[index])
          procedures::run_case(cases[index]);
      end
      "memory":
        procedures::run_memory();
      "backpressure":
        procedures::run_backpressure();
      "reset_core":
        procedures::run_reset_core();
      "reset_smp":
        procedures::run_reset_smp();
      "constant":
        procedures::run_constant();
      default:
        fail($sformatf("unknown run +test=%s", test_name));
    endcase

    procedures::cfg_drain();
    procedures::wait_core(20);
    if (seed_current.size() != 0)
      fail($sformatf("%0d seed words of an unfinished packet at the end", seed_current.size()));
    procedures::finish_run();
  end

endmodule
