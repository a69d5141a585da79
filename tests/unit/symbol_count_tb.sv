// SYMBOLS counter test across bit 21
//
// SYMBOLS counts completed symbols and wraps at 2^32 (Brambling-DEMOD ports and registers, section
// Registers). A short top-level run never carries the count out of its low bits, so
// this bench drives symbol_done straight into reg_file for 2^21 + 1 cycles and reads the count
// through the request port at 2^21 - 1, 2^21 and 2^21 + 1. A count that loses a carry into bit 21,
// or drops bit 21 on its way back into the adder, reads wrong at the last two.
// With bit 21 of the adder's input held at 0 in a copy of the RTL, the bench read 00000001 at
// 2^21 + 1 and failed.

module symbol_count_tb;

  localparam real PERIOD = 11.198;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] SYMBOLS_WORD = 10'h004;
  localparam logic [9:0] DROPS_WORD = 10'h005;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic [9:0]  req_addr = 10'h0;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        symbol_done = 1'b0;
  logic [31:0] restart_pending;
  int          errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  reg_file dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (32'h0),
    .req_write       (1'b0),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .init_done       (1'b1),
    .busy            (1'b0),
    .restart_busy    (1'b0),
    .symbol_done     (symbol_done),
    .restart_clear   (32'h0),
    .err_valid       (1'b0),
    .err_slot        (5'h0),
    .err_sum0        (32'h0),
    .err_sum1        (32'h0),
    .err_sum2        (32'h0),
    .err_sum3        (32'h0),
    .drop_pulse      (1'b0),
    .restart_pending (restart_pending)
  );

  // Read one word: raise the request, wait for the acknowledge, take the data, drop the request
  task automatic read_word(input logic [9:0] address, output logic [31:0] value);
    int cycles;
    @(negedge clk);
    req_addr = address;
    req = 1'b1;
    cycles = 0;
    while (ack !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20) begin
        $display("ERROR: no acknowledge for word %0h", address);
        errors++;
        break;
      end
    end
    value = ack_rdata;
    req = 1'b0;
    while (ack !== 1'b0)
      @(negedge clk);
  endtask

  // Count symbols: hold symbol_done for the given number of cycles
  task automatic count_symbols(input int count);
    @(negedge clk);
    symbol_done = 1'b1;
    repeat (count) @(negedge clk);
    symbol_done = 1'b0;
  endtask

  task automatic expect_word(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) begin
      $display("ERROR: %s reads %08h, expected %08h", what, value, expected);
      errors++;
    end else begin
      $display("- %s reads %08h", what, value);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    expect_word(ID_WORD, 32'h444D_0001, "ID");
    expect_word(SYMBOLS_WORD, 32'h0, "SYMBOLS after reset");

    count_symbols((1 << 21) - 1);
    expect_word(SYMBOLS_WORD, 32'h001F_FFFF, "SYMBOLS after 2^21 - 1 symbols");
    count_symbols(1);
    expect_word(SYMBOLS_WORD, 32'h0020_0000, "SYMBOLS after 2^21 symbols");
    count_symbols(1);
    expect_word(SYMBOLS_WORD, 32'h0020_0001, "SYMBOLS after 2^21 + 1 symbols");
    expect_word(DROPS_WORD, 32'h0, "DROPS");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
