// ============================================================================
// ebro_acq_tb_pkg.sv    Testbench register map, codes and error count
// ============================================================================

package ebro_acq_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Packet codes
  // ==========================================================================

  localparam logic [3:0] OPCODE_WRITE         = 4'h1;
  localparam logic [3:0] OPCODE_READ          = 4'h2;
  localparam logic [3:0] OPCODE_READ_RESPONSE = 4'h8;
  localparam logic [3:0] OPCODE_NOTIFICATION  = 4'hA;
  localparam logic [3:0] OPCODE_ERROR         = 4'hE;
  localparam logic [3:0] OPCODE_SEED          = 4'h5;

  localparam logic [3:0] STATUS_DONE          = 4'd0;
  localparam logic [3:0] STATUS_BAD_ADDRESS   = 4'd1;
  localparam logic [3:0] STATUS_BAD_OPCODE    = 4'd2;
  localparam logic [3:0] STATUS_BAD_LENGTH    = 4'd3;

  // ==========================================================================
  // Register and memory map
  // ==========================================================================

  localparam int ADDRESS_ID              = 'h000;
  localparam int ADDRESS_CONTROL         = 'h001;
  localparam int ADDRESS_STATUS          = 'h002;
  localparam int ADDRESS_CAPTURE_TIMEOUT = 'h003;
  localparam int ADDRESS_ATTEMPTS        = 'h004;
  localparam int ADDRESS_SWEEP_CONTROL   = 'h005;
  localparam int ADDRESS_RATE_B0         = 'h006;
  localparam int ADDRESS_RATE_B1         = 'h007;
  localparam int ADDRESS_RATE_C          = 'h008;
  localparam int ADDRESS_RATE_A_START    = 'h009;
  localparam int ADDRESS_RATE_A_STEP     = 'h00A;
  localparam int ADDRESS_POWER_MIN       = 'h00B;
  localparam int ADDRESS_EQ_PASSES       = 'h00C;
  localparam int ADDRESS_EQ_GAINS        = 'h00D;
  localparam int ADDRESS_LOCK_MSE        = 'h00E;
  localparam int ADDRESS_SYNC_HITS       = 'h00F;
  localparam int ADDRESS_EQ_CYCLES       = 'h010;
  localparam int ADDRESS_EQ_OUTPUTS      = 'h011;
  localparam int ADDRESS_SWEEP_RESULT    = 'h012;
  localparam int ADDRESS_ERROR_ENERGY    = 'h013;
  localparam int REGISTER_COUNT          = 20;

  localparam int RESULTS_BASE            = 'h100;
  localparam int RESULTS_WORDS           = 128;
  localparam int TAP_BANK_0_BASE         = 'h200;
  localparam int TAP_BANK_1_BASE         = 'h300;
  localparam int TAP_BANK_WORDS          = 256;

  localparam logic [31:0] ID_VALUE       = 32'hEB0A_0102;

  // ==========================================================================
  // STATUS fields and phases
  // ==========================================================================

  localparam int PHASE_IDLE         = 0;
  localparam int PHASE_CAPTURE      = 1;
  localparam int PHASE_SWEEP        = 2;
  localparam int PHASE_CMA          = 3;
  localparam int PHASE_CLASSIFY     = 4;
  localparam int PHASE_SYNC_CLEAR   = 5;
  localparam int PHASE_DD           = 6;
  localparam int PHASE_RESULTS      = 7;
  localparam int PHASE_SEED         = 8;
  localparam int PHASE_NOTIFICATION = 9;
  localparam int PHASE_COUNT        = 10;

  function automatic bit status_busy(logic [31:0] status);
    return status[0];
  endfunction

  function automatic int status_phase(logic [31:0] status);
    return int'(status[4:1]);
  endfunction

  function automatic int status_channel(logic [31:0] status);
    return int'(status[7:5]);
  endfunction

  function automatic logic [7:0] status_result_valid(logic [31:0] status);
    return status[15:8];
  endfunction

  function automatic logic [7:0] status_taps_valid(logic [31:0] status);
    return status[23:16];
  endfunction

  function automatic bit status_seed_pending(logic [31:0] status);
    return status[24];
  endfunction

  // ==========================================================================
  // Register reset values and readable bits
  // ==========================================================================

  function automatic logic [31:0] reset_value(int address);
    case (address)
      ADDRESS_ID:              return ID_VALUE;
      ADDRESS_CAPTURE_TIMEOUT: return 32'h0000_8000;
      ADDRESS_ATTEMPTS:        return 32'h0000_0002;
      ADDRESS_SWEEP_CONTROL:   return 32'h0000_1003;
      ADDRESS_RATE_B0:         return 32'h002F_F2A6;
      ADDRESS_RATE_B1:         return 32'h0032_D489;
      ADDRESS_RATE_C:          return 32'h0032_015E;
      ADDRESS_RATE_A_START:    return 32'h0041_EA4E;
      ADDRESS_RATE_A_STEP:     return 32'h00FE_D098;
      ADDRESS_POWER_MIN:       return 32'h0000_0018;
      ADDRESS_EQ_PASSES:       return 32'h0003_F13A;
      ADDRESS_EQ_GAINS:        return 32'h0000_A366;
      ADDRESS_LOCK_MSE:        return 32'h0000_0004;
      ADDRESS_SYNC_HITS:       return 32'h0000_0002;
      default:                 return 32'h0000_0000;
    endcase
  endfunction

  // Bits of an RW register that read back; 0 for a read-only register
  function automatic logic [31:0] writable_bits(int address);
    case (address)
      ADDRESS_CONTROL:         return 32'h0000_0370;
      ADDRESS_CAPTURE_TIMEOUT: return 32'h000F_FFFF;
      ADDRESS_ATTEMPTS:        return 32'h0000_000F;
      ADDRESS_SWEEP_CONTROL:   return 32'h0000_3F03;
      ADDRESS_RATE_B0,
      ADDRESS_RATE_B1,
      ADDRESS_RATE_C,
      ADDRESS_RATE_A_START,
      ADDRESS_RATE_A_STEP:     return 32'h00FF_FFFF;
      ADDRESS_POWER_MIN:       return 32'hFFFF_FFFF;
      ADDRESS_EQ_PASSES:       return 32'h000F_FFFF;
      ADDRESS_EQ_GAINS:        return 32'h0000_FFFF;
      ADDRESS_LOCK_MSE:        return 32'h0000_0FFF;
      ADDRESS_SYNC_HITS:       return 32'h0000_000F;
      default:                 return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit in_map(int address);
    return (address >= 0 && address < REGISTER_COUNT)
        || (address >= RESULTS_BASE && address < RESULTS_BASE + RESULTS_WORDS)
        || (address >= TAP_BANK_0_BASE && address < TAP_BANK_1_BASE + TAP_BANK_WORDS);
  endfunction

  function automatic bit is_memory(int address);
    return address >= RESULTS_BASE && in_map(address);
  endfunction

  // ==========================================================================
  // Sweep candidates
  // ==========================================================================

  // NCO increment of a candidate, or -1 when the candidate is not enabled
  function automatic longint candidate_increment(int candidate, logic [31:0] sweep_control, logic [31:0] rate_b0,
                                                  logic [31:0] rate_b1, logic [31:0] rate_c, logic [31:0] rate_a_start,
                                                  logic [31:0] rate_a_step);
    logic [23:0] increment;
    if (candidate <= 1 && !sweep_control[0])
      return -1;
    if (candidate == 2 && !sweep_control[1])
      return -1;
    if (candidate >= 3 && candidate - 3 >= int'(sweep_control[13:8]))
      return -1;
    case (candidate)
      0:       increment = rate_b0[23:0];
      1:       increment = rate_b1[23:0];
      2:       increment = rate_c[23:0];
      default: increment = rate_a_start[23:0] + 24'(candidate - 3) * rate_a_step[23:0];
    endcase
    return longint'(increment);
  endfunction

  function automatic int candidate_annex(int candidate);
    if (candidate <= 1)
      return 1;
    if (candidate == 2)
      return 2;
    return 0;
  endfunction

  // Half a symbol in samples, 16 fraction bits
  function automatic longint interpolator_step(longint increment);
    longint step;
    if (increment == 0)
      return (longint'(1) << 19) - 1;
    step = (longint'(1) << 39) / increment;
    if (step > (longint'(1) << 19) - 1)
      step = (longint'(1) << 19) - 1;
    return step;
  endfunction

  // Interpolated samples of one pass at a timing phase and step
  function automatic int pass_positions(longint theta, longint step);
    longint position = ((theta * step) >> 15) + 65536;
    int     count    = 0;
    if (step <= 0)
      return 0;
    while ((position >> 16) <= 2045) begin
      count++;
      position += step;
    end
    return count;
  endfunction

  // Angle of (x, y) by the CORDIC of the timing phase, 65536 to one turn
  function automatic int cordic_angle(longint x, longint y);
    int     angles [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    longint next_x;
    longint next_y;
    int     angle = 0;
    if (x < 0) begin
      x     = -x;
      y     = -y;
      angle = 32768;
    end
    for (int step = 0; step < 14; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        next_y = y - (x >>> step);
        angle += angles[step];
      end
      else begin
        next_x = x - (y >>> step);
        next_y = y + (x >>> step);
        angle -= angles[step];
      end
      x = next_x;
      y = next_y;
    end
    return angle & 'hFFFF;
  endfunction

  // Carrier accumulator at the first decision-directed pass, from the
  // fourth-power sums of the last CMA pass
  function automatic logic [23:0] start_accumulator(longint sum_i, longint sum_q);
    longint limit = (longint'(1) << 24) - 1;
    longint x     = sum_i >>> 8;
    longint y     = sum_q >>> 8;
    x = (x > limit) ? limit : (x < -limit) ? -limit : x;
    y = (y > limit) ? limit : (y < -limit) ? -limit : y;
    return 24'(((cordic_angle(x, y) + 32768) % 65536) << 6);
  endfunction

  // Decision grid unit, with codes 5 to 7 sliced as 16-QAM
  function automatic int order_grid(int order);
    case (order)
      1:       return 1012;
      2:       return 680;
      3:       return 494;
      4:       return 336;
      default: return 1426;
    endcase
  endfunction

  // Bit offsets a sync search walks for an order
  function automatic int offset_count(int order);
    case (order)
      0:       return 2;
      1:       return 8;
      2:       return 4;
      3:       return 8;
      default: return 1;
    endcase
  endfunction

  // ==========================================================================
  // Error count
  // ==========================================================================

  int error_count = 0;
  localparam int ERRORS_PRINTED = 25;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERRORS_PRINTED)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count == ERRORS_PRINTED)
      $display("BENCH FAIL: further errors are counted but not printed");
  endfunction

endpackage
