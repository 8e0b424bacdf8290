// ============================================================================
// lanes_tb.sv    Seed packet and tap bank map at any lane count
// ============================================================================

module lanes_tb #(
  parameter int LANES = 3
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real SMP_PERIOD_NS  = 18.518;
  localparam int  TAPS           = 24;
  localparam int  TAPS_PER_LANE  = (TAPS + LANES - 1) / LANES;
  localparam int  CHANNEL        = 7;
  localparam int  SAMPLES        = 2048;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core      = 1'b0;
  logic        clk_smp       = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_smp_n     = 1'b0;
  logic [23:0] smp_data      = '0;
  logic        smp_valid     = 1'b0;
  logic [31:0] cfg_in_data   = '0;
  logic        cfg_in_valid  = 1'b0;
  logic        cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic [31:0] seed_data;
  logic        seed_valid;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;

  ebro_acq #(
    .LANES (LANES)
  ) dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_scan      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .seed_data     (seed_data),
    .seed_valid    (seed_valid),
    .seed_ready    (1'b1),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int failures = 0;
  int passes   = 0;

  function automatic void check(bit good, string what, string detail);
    if (good) begin
      $display("PASS   %s", what);
      passes++;
    end else begin
      $display("FAIL   %s: %s", what, detail);
      failures++;
    end
  endfunction

  // ==========================================================================
  // Edge probes
  // ==========================================================================

  // Ports are captured at the rising edge and read at the falling edge,
  // because Verilator resumes a waiting process after the edge's updates.
  longint      core_cycle       = 0;
  logic        probe_in_taken   = 1'b0;
  logic        probe_out_valid  = 1'b0;
  logic [31:0] probe_out_data   = '0;
  logic        probe_seed_valid = 1'b0;
  logic [31:0] probe_seed_data  = '0;

  always_ff @(posedge clk_core) begin
    core_cycle       <= core_cycle + 1;
    probe_in_taken   <= cfg_in_valid && cfg_in_ready;
    probe_out_valid  <= cfg_out_valid;
    probe_out_data   <= cfg_out_data;
    probe_seed_valid <= seed_valid;
    probe_seed_data  <= seed_data;
  end

  // ==========================================================================
  // Converged taps from the lanes
  // ==========================================================================

  // The working taps do not move while the equalizer stores them, so the
  // flops are read in the cycle that ends the store.
  logic [31:0] lane_taps [LANES * TAPS_PER_LANE];
  int          stores = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(posedge clk_core) begin
      if (dut.u_equalizer.store_done) begin
        for (int s = 0; s < TAPS_PER_LANE; s++) begin
          lane_taps[TAPS_PER_LANE * l + s] = {dut.u_equalizer.g_lane[l].u_lane.tap_i[s][23:8],
                                              dut.u_equalizer.g_lane[l].u_lane.tap_q[s][23:8]};
        end
        if (l == 0) begin
          stores++;
        end
      end
    end
  end

  // ==========================================================================
  // Configuration and seed ports
  // ==========================================================================

  logic [31:0] request_words [$];
  logic [31:0] response_header [$];
  logic [31:0] response_data [$][$];
  logic [31:0] current_data [$];
  logic [31:0] current_header = '0;
  int          remaining      = 0;
  logic [31:0] seed_words [$];

  always @(negedge clk_core) begin
    if (probe_in_taken && request_words.size() > 0) begin
      void'(request_words.pop_front());
    end

    if (probe_out_valid) begin
      if (remaining == 0) begin
        current_header = probe_out_data;
        current_data.delete();
        remaining = int'(probe_out_data[15:0]);
      end else begin
        current_data.push_back(probe_out_data);
        remaining--;
      end
      if (remaining == 0) begin
        response_header.push_back(current_header);
        response_data.push_back(current_data);
      end
    end

    if (probe_seed_valid) begin
      seed_words.push_back(probe_seed_data);
    end

    cfg_in_valid = request_words.size() > 0;
    cfg_in_data  = cfg_in_valid ? request_words[0] : 32'h0;
  end

  // ==========================================================================
  // Procedures
  // ==========================================================================

  function automatic logic [31:0] header(logic [3:0] opcode, logic [7:0] tag, int length);
    return {opcode, tag, 4'h0, 16'(length)};
  endfunction

  task automatic send_write(logic [7:0] tag, int address, logic [31:0] word);
    request_words.push_back(header(4'h1, tag, 1));
    request_words.push_back(32'(address));
    request_words.push_back(word);
  endtask

  task automatic send_read(logic [7:0] tag, int address, int length);
    request_words.push_back(header(4'h2, tag, length));
    request_words.push_back(32'(address));
  endtask

  // Index of the first response with this tag from response number first on,
  // or -1 after the limit
  function automatic int find_response(logic [7:0] tag, int first);
    for (int i = first; i < response_header.size(); i++) begin
      if (response_header[i][27:20] == tag && response_header[i][31:28] != 4'hA) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_response(logic [7:0] tag, int first, int limit, output int index);
    index = -1;
    for (int waited = 0; waited <= limit && index < 0; waited++) begin
      index = find_response(tag, first);
      if (index < 0) begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic wait_requests(int limit);
    for (int waited = 0; waited < limit && request_words.size() > 0; waited++) begin
      @(negedge clk_core);
    end
  endtask

  logic [7:0] next_tag = 8'h10;

  task automatic read_words(int address, int length, string what, output logic [31:0] header_word,
                            output logic [31:0] words [$]);
    int index;
    logic [7:0] tag = next_tag;
    int first = response_header.size();
    next_tag = next_tag == 8'hFF ? 8'h10 : next_tag + 8'h01;
    send_read(tag, address, length);
    wait_response(tag, first, 20000, index);
    words.delete();
    if (index < 0) begin
      header_word = 32'hFFFF_FFFF;
      check(1'b0, what, $sformatf("no response to the read of 0x%03h", address));
    end else begin
      header_word = response_header[index];
      words = response_data[index];
    end
  endtask

  task automatic read_status(output logic [31:0] status, output bit answered);
    logic [31:0] header_word;
    logic [31:0] words [$];
    read_words(12'h002, 1, "STATUS read", header_word, words);
    answered = header_word[19:16] == 4'd0 && words.size() == 1;
    status = answered ? words[0] : 32'h0;
  endtask

  // ==========================================================================
  // Noise source
  // ==========================================================================

  // Fixed seed, so every run sends the same samples
  logic [31:0] noise_state = 32'h2545_F491;

  function automatic int uniform_signed();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state[15:0]) - 32768;
  endfunction

  // Sum of four uniform values (standard deviation 37,837), scaled to an rms
  // of 0.2 of full scale on each axis
  function automatic logic [11:0] noise_value();
    int sum = 0;
    int value;
    for (int i = 0; i < 4; i++) begin
      sum += uniform_signed();
    end
    value = sum * 2047 / 5 / 37837;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value);
  endfunction

  int samples_sent = 0;

  task automatic send_samples();
    repeat (8) @(negedge clk_smp);
    for (int index = 0; index < SAMPLES; index++) begin
      smp_valid = 1'b1;
      smp_data  = {noise_value(), noise_value()};
      @(negedge clk_smp);
      smp_valid = 1'b0;
      samples_sent++;
      @(negedge clk_smp);
    end
  endtask

  // ==========================================================================
  // Acquisition with a seed packet
  // ==========================================================================

  task automatic acquisition();
    logic [31:0] status;
    bit          answered;
    bit          capturing = 1'b0;
    longint      start;
    int          length;
    logic [31:0] header_word;
    logic [31:0] words [$];

    send_write(8'h01, 12'h005, 32'h0000_0001);
    send_write(8'h02, 12'h006, 32'h0002_0000);
    send_write(8'h03, 12'h007, 32'h0001_0000);
    send_write(8'h04, 12'h00B, 32'h0000_0000);
    send_write(8'h05, 12'h00C, 32'h0003_F101);
    send_write(8'h06, 12'h00E, 32'h0000_0FFF);
    send_write(8'h07, 12'h004, 32'h0000_0001);
    send_write(8'h08, 12'h001, 32'h0000_0071);
    wait_requests(1000);
    repeat (50) @(negedge clk_core);
    check(request_words.size() == 0 && response_header.size() == 0 && remaining == 0,
          $sformatf("lanes %0d register writes taken without a response", LANES),
          $sformatf("%0d request words left, %0d responses", request_words.size(), response_header.size()));

    // Capture phase
    answered = 1'b1;
    for (int poll = 0; poll < 200 && answered && !capturing; poll++) begin
      read_status(status, answered);
      capturing = answered && status[4:1] == 4'd1;
    end
    check(capturing, $sformatf("lanes %0d STATUS shows PHASE 1", LANES), "no capture phase after CONTROL 0x71");
    if (!capturing) begin
      return;
    end
    send_samples();

    // Seed packet
    start = core_cycle;
    while (seed_words.size() < TAPS + 1 && core_cycle - start < 3_000_000) begin
      @(negedge clk_core);
    end
    check(seed_words.size() >= TAPS + 1, $sformatf("lanes %0d seed packet of 25 words", LANES),
          $sformatf("%0d seed words after %0d core cycles", seed_words.size(), core_cycle - start));
    if (seed_words.size() < TAPS + 1) begin
      return;
    end
    $display("seed packet after %0d core cycles, %0d samples sent", core_cycle - start, samples_sent);
    check(seed_words[0][31:20] == {4'h5, 4'(LANES), 3'(CHANNEL), 1'b0} && seed_words[0][15:0] == 16'h0118,
          $sformatf("lanes %0d seed header", LANES),
          $sformatf("0x%08h, expected TYPE 5, LANES %0d, CHANNEL %0d, ANNEX 1, COUNT 24", seed_words[0], LANES, CHANNEL));
    check(stores == 1, $sformatf("lanes %0d taps stored once", LANES), $sformatf("%0d stores", stores));

    // Seed words against the lanes' tap flops
    for (int k = 0; k < TAPS; k++) begin
      string other = "";
      foreach (lane_taps[j]) begin
        if (j < TAPS && other == "" && seed_words[k + 1] == lane_taps[j]) begin
          other = $sformatf(", which is tap %0d", j);
        end
      end
      check(seed_words[k + 1] == lane_taps[k],
            $sformatf("lanes %0d seed word %0d (tap %0d, lane %0d slot %0d)", LANES, k + 1, k,
                      k / TAPS_PER_LANE, k % TAPS_PER_LANE),
            $sformatf("0x%08h%s, lane tap 0x%08h", seed_words[k + 1], other, lane_taps[k]));
    end

    // Wait for the end of the acquisition
    answered = 1'b1;
    status   = 32'h1;
    for (int poll = 0; poll < 500 && answered && status[0]; poll++) begin
      read_status(status, answered);
    end
    check(answered && !status[0], $sformatf("lanes %0d acquisition ends", LANES),
          $sformatf("STATUS 0x%08h", status));
    check(seed_words.size() == TAPS + 1, $sformatf("lanes %0d one seed packet", LANES),
          $sformatf("%0d seed words", seed_words.size()));

    // Bank words read back against the seed words, at most eight to a read
    for (int first = 0; first < TAPS; first += length) begin
      int lane    = first / TAPS_PER_LANE;
      int slot    = first % TAPS_PER_LANE;
      int address = 'h200 + 'h100 * lane + 32 * CHANNEL + slot;
      string what;
      length = TAPS_PER_LANE - slot < 8 ? TAPS_PER_LANE - slot : 8;
      what   = $sformatf("lanes %0d read of 0x%03h to 0x%03h", LANES, address, address + length - 1);
      read_words(address, length, what, header_word, words);
      if (header_word == 32'hFFFF_FFFF) begin
        continue;
      end
      check(header_word[31:28] == 4'h8 && header_word[19:16] == 4'd0 && words.size() == length,
            $sformatf("%s STATUS 0", what), $sformatf("response header 0x%08h", header_word));
      for (int i = 0; i < words.size(); i++) begin
        check(words[i] == seed_words[first + i + 1],
              $sformatf("lanes %0d bank word 0x%03h (tap %0d) against seed word %0d", LANES, address + i,
                        first + i, first + i + 1),
              $sformatf("read 0x%08h, seed 0x%08h", words[i], seed_words[first + i + 1]));
      end
    end
  endtask

  // ==========================================================================
  // Map edges
  // ==========================================================================

  // Both packets are sent before either answer is awaited. A write is
  // answered only on an error, which must come before the read's response.
  task automatic outside_map(int address);
    int          read_index;
    int          write_index;
    int          first = response_header.size();
    logic [31:0] response;
    send_write(8'h55, address, 32'h64A6_EFC3);
    send_read(8'h56, address, 1);
    wait_response(8'h56, first, 20000, read_index);
    write_index = find_response(8'h55, first);
    response = write_index < 0 ? 32'h0 : response_header[write_index];
    check(write_index >= 0 && response[31:28] == 4'hE && response[19:16] == 4'd1 && response[15:0] == 16'd0,
          $sformatf("lanes %0d write of 0x%03h answered with STATUS 1", LANES, address),
          write_index < 0 ? "no error response" : $sformatf("response header 0x%08h", response));
    if (read_index < 0) begin
      check(1'b0, $sformatf("lanes %0d read of 0x%03h answered with STATUS 1", LANES, address), "no response");
    end else begin
      response = response_header[read_index];
      check(response[31:28] == 4'h8 && response[19:16] == 4'd1 && response[15:0] == 16'd0,
            $sformatf("lanes %0d read of 0x%03h answered with STATUS 1", LANES, address),
            $sformatf("response header 0x%08h%s", response,
                      response_data[read_index].size() > 0 ? $sformatf(", data 0x%08h", response_data[read_index][0]) : ""));
    end
  endtask

  task automatic inside_map(int address, logic [31:0] word);
    logic [31:0] header_word;
    logic [31:0] words [$];
    int          responses_before = response_header.size();
    string       what = $sformatf("lanes %0d write and read of 0x%03h", LANES, address);
    send_write(8'h60, address, word);
    read_words(address, 1, what, header_word, words);
    if (header_word == 32'hFFFF_FFFF) begin
      return;
    end
    check(response_header.size() == responses_before + 1, $sformatf("%s, write not answered", what),
          $sformatf("%0d responses to the two packets", response_header.size() - responses_before));
    check(header_word[31:28] == 4'h8 && header_word[19:16] == 4'd0 && words.size() == 1 && words[0] == word,
          $sformatf("%s, STATUS 0 and the written word", what),
          $sformatf("response header 0x%08h, data 0x%08h, written 0x%08h", header_word,
                    words.size() > 0 ? words[0] : 32'h0, word));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    repeat (20) @(negedge clk_core);

    acquisition();
    outside_map('h200 + 'h100 * LANES);
    outside_map('h200 + 'h100 * LANES + 'h0FE);
    inside_map('h200 + 'h100 * (LANES - 1) + 'h0A5, 32'h9C3E_5A17);

    $display("lanes %0d end: %0d passed, %0d failed", LANES, passes, failures);
    $finish;
  end

endmodule
