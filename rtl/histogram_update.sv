// ============================================================================
// histogram_update.sv    Histogram merge and read-modify-write pipeline
// ============================================================================

module histogram_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_start,
  output logic         clear_done,
  input  logic         update_valid,
  input  logic [7:0]   update_bin,
  input  logic         flush,
  output logic         idle,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [15:0]  write_data,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [15:0]  read_data
);

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  // Repeated hits to one bin are merged here and written to the memory once,
  // as in the dual-port storage of "Hardware support for histogram-based
  // performance analysis", section VI A.

  logic         hold_valid;
  logic         hold_valid_next;
  logic [7:0]   hold_bin;
  logic [15:0]  hold_count;
  logic         hold_hit;
  logic         retire;

  assign hold_hit = hold_valid & update_valid & (update_bin == hold_bin);
  assign retire   = hold_valid & (flush | (update_valid & ~hold_hit));

  always_comb begin
    if (clear_start) begin
      hold_valid_next = 1'b0;
    end else if (update_valid) begin
      hold_valid_next = 1'b1;
    end else if (flush) begin
      hold_valid_next = 1'b0;
    end else begin
      hold_valid_next = hold_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && !hold_hit) begin
      hold_bin <= update_bin;
    end
  end

  // Count gate
  // A hit is also an update, so the count loads with every update.
  logic hold_count_clock;

  leaf_clock_gate u_hold_count_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_count_clock)
  );

  always_ff @(posedge hold_count_clock) begin
    if (hold_hit) begin
      hold_count <= (hold_count == 16'hFFFF) ? hold_count : hold_count + 16'd1;
    end else begin
      hold_count <= 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write pipeline
  // --------------------------------------------------------------------------

  // Stage 0 presents the read, stage 2 receives the data and adds the count,
  // and the write stage drives the write port. An entry whose bin is still
  // in flight skips its read: the kit's macro has no read-write conflict
  // handling, and the value is taken from the write pipeline instead. Two
  // entries retired in consecutive cycles never share a bin, because equal
  // bins merge in the holding register, so the entry one stage ahead needs
  // no comparison.

  logic         read_valid;
  logic [7:0]   read_bin;
  logic [15:0]  read_count;
  logic         wait_valid;
  logic [7:0]   wait_bin;
  logic [15:0]  wait_count;
  logic         add_valid;
  logic [7:0]   add_bin;
  logic [15:0]  add_count;
  logic         in_flight;

  assign in_flight = (wait_valid & (wait_bin == hold_bin))
                   | (add_valid  & (add_bin  == hold_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_enable <= 1'b0;
      wait_valid  <= 1'b0;
      add_valid   <= 1'b0;
    end else begin
      read_valid  <= retire;
      read_enable <= retire & ~in_flight;
      wait_valid  <= read_valid;
      add_valid   <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bin   <= hold_bin;
    read_count <= hold_count;
    wait_bin   <= read_bin;
    wait_count <= read_count;
    add_bin    <= wait_bin;
    add_count  <= wait_count;
  end

  assign read_address = read_bin;

  // --------------------------------------------------------------------------
  // Forwarding and saturating add
  // --------------------------------------------------------------------------

  // The two history registers hold the writes of the last two cycles, which
  // the memory read of this entry could not see.

  logic         history_valid [2];
  logic [7:0]   history_bin   [2];
  logic [15:0]  history_data  [2];
  logic         forward_first;
  logic         forward_second;
  logic [15:0]  base;
  logic [16:0]  total;
  logic [15:0]  sum;

  assign forward_first  = history_valid[0] & (history_bin[0] == add_bin);
  assign forward_second = history_valid[1] & (history_bin[1] == add_bin);

  always_comb begin
    if (forward_first) begin
      base = history_data[0];
    end else if (forward_second) begin
      base = history_data[1];
    end else begin
      base = read_data;
    end
  end

  assign total = {1'b0, base} + {1'b0, add_count};
  assign sum   = total[16] ? 16'hFFFF : total[15:0];

  // --------------------------------------------------------------------------
  // Write stage and clear sweep
  // --------------------------------------------------------------------------

  logic         clearing;
  logic         clearing_next;
  logic [7:0]   clear_address;

  assign clearing_next = clear_start | (clearing & (clear_address != 8'd255));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_address <= 8'd0;
      clear_done    <= 1'b0;
    end else begin
      clearing   <= clearing_next;
      clear_done <= clearing & (clear_address == 8'd255);
      if (clear_start) begin
        clear_address <= 8'd0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable     <= 1'b0;
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      write_enable     <= add_valid | clearing;
      history_valid[0] <= write_enable;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_address   <= clearing ? clear_address : add_bin;
    write_data      <= clearing ? 16'd0 : sum;
    history_bin[0]  <= write_address;
    history_data[0] <= write_data;
    history_bin[1]  <= history_bin[0];
    history_data[1] <= history_data[0];
  end

  // --------------------------------------------------------------------------
  // Idle flag
  // --------------------------------------------------------------------------

  // The flag is registered from the next values of the flags that it covers,
  // so that the classifier's score gate enable is two gates from flops. Each
  // pipeline flag takes the flag of the stage before it, and write_enable
  // takes add_valid or clearing.
  logic busy;
  logic busy_next;

  assign busy_next = hold_valid_next
                   | retire
                   | read_valid
                   | wait_valid
                   | add_valid
                   | clearing
                   | clearing_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  assign idle = ~busy;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A skipped read must find its bin in the write pipeline, and a memory
  // read must not.
  forward_matches_skipped_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !add_valid || ($past(read_enable, 2) != (forward_first || forward_second))
  );

  consecutive_bins_differ : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_valid && retire) || (read_bin != hold_bin)
  );

  no_read_write_conflict : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && (read_address == write_address))
  );

  clear_only_when_drained : assert property (
    @(posedge clk) disable iff (!rst_n)
    !clear_start || !(read_valid || wait_valid || add_valid)
  );

  no_update_while_clearing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clear_start || clearing) || !(update_valid || flush)
  );

  no_flush_with_update : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(flush && update_valid)
  );

  // The registered idle flag equals the flags that it covers
  busy_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    busy == (hold_valid | read_valid | wait_valid | add_valid | write_enable | clearing)
  );

endmodule
