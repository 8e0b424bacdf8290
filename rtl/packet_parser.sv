// ============================================================================
// packet_parser.sv    Configuration request decoder and executor
// ============================================================================

module packet_parser #(
  parameter int LANES        = 2,
  parameter int ADDRESS_BITS = (LANES > 2) ? 11 : 10
) (
  input  logic        clk,
  input  logic        rst_n,

  // Request words
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        pop,

  // Registers
  output logic        register_write,
  output logic        register_read,
  output logic [4:0]  register_address,
  output logic [15:0] register_write_select,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,

  // Memories
  output logic        access_start,
  output logic        access_write,
  output logic [ADDRESS_BITS-1:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_busy,
  input  logic        access_read_valid,
  input  logic [31:0] access_read_data,
  output logic        tap_gate_request,

  // Responses
  output logic        response_valid,
  output logic [31:0] response_data,
  output logic        response_first,
  output logic        response_last,
  input  logic        response_ready
);

  // ==========================================================================
  // Packet codes
  // ==========================================================================

  localparam logic [3:0] OPCODE_WRITE          = 4'h1;
  localparam logic [3:0] OPCODE_READ           = 4'h2;
  localparam logic [3:0] OPCODE_READ_RESPONSE  = 4'h8;
  localparam logic [3:0] OPCODE_ERROR_RESPONSE = 4'hE;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE  = 2'd2;
  localparam logic [1:0] STATUS_BAD_LENGTH  = 2'd3;

  typedef enum logic [2:0] {
    HEADER,
    OFFSET,
    RESPOND,
    DISCARD,
    WRITE,
    WRITE_DRAIN,
    READ_HEADER,
    READ
  } state_t;

  state_t      state;
  logic [7:0]  tag;
  logic        opcode_read;
  logic        opcode_write;
  logic [4:0]  length;
  logic        length_bad;
  logic [ADDRESS_BITS-1:0] address;
  logic [4:0]  remaining;
  logic [1:0]  status;
  logic        error;
  logic        register_access;
  logic        final_word;
  logic [12:0] first_address;
  logic [12:0] last_address;
  logic        map_fault;
  logic [4:0]  header_length;

  // ==========================================================================
  // Address map check
  // ==========================================================================

  // Every gap in the map is wider than the longest packet. A packet therefore
  // lies inside the map when its first and last words do.
  function automatic logic in_map(input logic [12:0] word_address);
    logic registers;
    logic results;
    logic taps;
    registers = word_address < 13'h014;
    results   = word_address[12:7] == 6'b00_0010;
    taps      = word_address[12:8] >= 5'h02 && word_address[12:8] < 5'(2 + LANES);
    return registers | results | taps;
  endfunction

  // Tap banks from 0x200, one page of 256 words a lane
  function automatic logic tap_page(input logic [ADDRESS_BITS-1:0] word_address);
    return word_address[ADDRESS_BITS-1:9] != '0;
  endfunction

  assign first_address = {1'b0, head_data[11:0]};
  assign last_address  = first_address + {8'd0, length} - 13'd1;
  assign map_fault     = ~in_map(first_address) | ~in_map(last_address);

  assign register_access = address[ADDRESS_BITS-1:8] == '0;
  assign final_word      = remaining == 5'd1;

  // One-hot select of the writable registers, 0x00 to 0x0F
  function automatic logic [15:0] register_decode(input logic [ADDRESS_BITS-1:0] word_address);
    if (word_address[ADDRESS_BITS-1:8] != '0 || word_address[4]) begin
      return '0;
    end
    return 16'(1) << word_address[3:0];
  endfunction

  // ==========================================================================
  // Word handling
  // ==========================================================================

  assign register_address    = address[4:0];
  assign register_write_data = head_data;
  assign access_write        = state == WRITE;
  assign access_address      = address;
  assign access_write_data   = head_data;
  assign header_length       = (state == READ_HEADER) ? length : 5'd0;

  always_comb begin
    pop               = 1'b0;
    register_write    = 1'b0;
    register_read     = 1'b0;
    access_start      = 1'b0;
    response_valid    = 1'b0;
    response_first    = 1'b0;
    response_last     = 1'b0;
    response_data     = {error ? OPCODE_ERROR_RESPONSE : OPCODE_READ_RESPONSE, tag, 2'd0, status,
                         11'd0, header_length};
    case (state)
      HEADER, OFFSET, DISCARD: begin
        pop = head_valid;
      end
      WRITE: begin
        if (register_access) begin
          pop            = head_valid;
          register_write = head_valid;
        end else begin
          pop          = head_valid & ~access_busy;
          access_start = head_valid & ~access_busy;
        end
      end
      WRITE_DRAIN: begin
      end
      RESPOND: begin
        response_valid = 1'b1;
        response_first = 1'b1;
        response_last  = 1'b1;
      end
      READ_HEADER: begin
        response_valid = 1'b1;
        response_first = 1'b1;
      end
      READ: begin
        response_last = final_word;
        if (register_access) begin
          response_valid = 1'b1;
          response_data  = register_read_data;
          register_read  = response_ready;
        end else begin
          // A memory read is issued only while the output stage has a free
          // entry. Nothing else is sent before the word returns, and the
          // entry is still free then. The word needs no holding register.
          response_valid = access_read_valid;
          response_data  = access_read_data;
          access_start   = ~access_busy & response_ready;
        end
      end
    endcase
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                 <= HEADER;
      tag                   <= '0;
      opcode_read           <= 1'b0;
      opcode_write          <= 1'b0;
      length                <= '0;
      length_bad            <= 1'b0;
      address               <= '0;
      remaining             <= '0;
      status                <= STATUS_DONE;
      error                 <= 1'b0;
      tap_gate_request      <= 1'b0;
      register_write_select <= '0;
    end else begin
      // Returned words are always taken
      assert (!(access_read_valid && !response_ready));

      case (state)
        HEADER: begin
          if (head_valid) begin
            tag          <= head_data[27:20];
            opcode_read  <= head_data[31:28] == OPCODE_READ;
            opcode_write <= head_data[31:28] == OPCODE_WRITE;
            length       <= head_data[4:0];
            length_bad   <= (head_data[15:0] == 16'd0) | (head_data[15:0] > 16'd16);
            state        <= OFFSET;
          end
        end
        OFFSET: begin
          if (head_valid) begin
            address   <= head_data[ADDRESS_BITS-1:0];
            remaining <= length;
            if (!opcode_read && !opcode_write) begin
              status <= STATUS_BAD_OPCODE;
              error  <= 1'b1;
              state  <= RESPOND;
            end else if (length_bad) begin
              status <= STATUS_BAD_LENGTH;
              error  <= 1'b1;
              state  <= RESPOND;
            end else if (map_fault) begin
              status <= STATUS_BAD_ADDRESS;
              error  <= opcode_write;
              if (opcode_write) begin
                state <= DISCARD;
              end else begin
                state <= RESPOND;
              end
            end else begin
              status           <= STATUS_DONE;
              error            <= 1'b0;
              tap_gate_request <= tap_page(head_data[ADDRESS_BITS-1:0]);
              if (opcode_write) begin
                state                 <= WRITE;
                register_write_select <= register_decode(head_data[ADDRESS_BITS-1:0]);
              end else begin
                state <= READ_HEADER;
              end
            end
          end
        end
        RESPOND: begin
          if (response_ready) begin
            state <= HEADER;
          end
        end
        DISCARD: begin
          if (head_valid) begin
            remaining <= remaining - 5'd1;
            if (final_word) begin
              state <= RESPOND;
            end
          end
        end
        WRITE: begin
          if (pop) begin
            address               <= address + ADDRESS_BITS'(1);
            remaining             <= remaining - 5'd1;
            register_write_select <= final_word ? '0 : register_decode(address + ADDRESS_BITS'(1));
            if (final_word && register_access) begin
              state <= HEADER;
            end else if (final_word) begin
              state <= WRITE_DRAIN;
            end
          end
        end
        WRITE_DRAIN: begin
          if (!access_busy) begin
            tap_gate_request <= 1'b0;
            state            <= HEADER;
          end
        end
        READ_HEADER: begin
          if (response_ready) begin
            state <= READ;
          end
        end
        READ: begin
          if (response_valid && response_ready) begin
            address   <= address + ADDRESS_BITS'(1);
            remaining <= remaining - 5'd1;
            if (final_word) begin
              tap_gate_request <= 1'b0;
              state            <= HEADER;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The registered select is the decoded address of a write in progress
  write_select_check: assert property (@(posedge clk)
    register_write_select == ((state == WRITE) ? register_decode(address) : '0));

endmodule
