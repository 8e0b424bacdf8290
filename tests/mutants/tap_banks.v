// ============================================================================
// tap_banks.v    Tap bank arbiter and both banks for mutant proofs
// ============================================================================

// Wired as in the equalizer. A read word is compared only in the cycle that
// its user takes it: the seed port and the configuration port on their read
// valid, and the lanes two cycles after the equalizer's own read, which is
// when load_valid takes the word into a tap.

module tap_banks (
  input         clk,
  input         rst_n,
  input         own_enable,
  input         own_write,
  input  [7:0]  own_address,
  input  [63:0] own_write_data,
  input         seed_tap_request,
  input  [8:0]  seed_tap_address,
  input         config_tap_request,
  input         config_tap_write,
  input  [8:0]  config_tap_address,
  input  [31:0] config_tap_write_data,
  output        seed_tap_grant,
  output        seed_tap_read_valid,
  output        config_tap_grant,
  output        config_tap_read_valid,
  output [31:0] seed_word,
  output [31:0] config_word,
  output [31:0] load_word_0,
  output [31:0] load_word_1
);

  wire [1:0]  bank_enable;
  wire [1:0]  bank_write;
  wire [7:0]  bank_address;
  wire [63:0] bank_write_data;
  wire [63:0] bank_read_data;
  wire [31:0] tap_read_data;
  reg  [1:0]  own_read;

  tap_bank_port u_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .own_enable            (own_enable),
    .own_write             (own_write),
    .own_address           (own_address),
    .own_write_data        (own_write_data),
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

  // Banks
  sram_1p_256x32 u_tap_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data (bank_write_data[31:0]),
    .read_data  (bank_read_data[31:0])
  );

  // Bank 1 keeps the unchanged wrapper, as the mutant sits in bank 0 alone
  sram_1p_256x32_reference u_tap_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data (bank_write_data[63:32]),
    .read_data  (bank_read_data[63:32])
  );

  // Words as their users take them
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      own_read <= 2'b00;
    else
      own_read <= {own_read[0], own_enable & ~own_write};
  end

  assign seed_word   = seed_tap_read_valid   ? tap_read_data : 32'd0;
  assign config_word = config_tap_read_valid ? tap_read_data : 32'd0;
  assign load_word_0 = own_read[1] ? bank_read_data[31:0]  : 32'd0;
  assign load_word_1 = own_read[1] ? bank_read_data[63:32] : 32'd0;

endmodule
