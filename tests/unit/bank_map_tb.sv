// Working-bank map unit test

module bank_map_tb;

  import demod_pkg::*;

  int failures;
  int checks;

  function automatic logic [1:0] own_bank(input logic [7:0] index, input logic [1:0] constant);
    return {^(index & 8'hAA), ^(index & 8'h55)} ^ constant;
  endfunction

  function automatic logic [7:0] own_bitrev(input logic [7:0] value);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result[bit_index] = value[7 - bit_index];
    return result;
  endfunction

  // Place the bits of count into the index bits other than the excluded ones, lowest first
  function automatic logic [7:0] spread(input int count, input int excluded_a, input int excluded_b);
    logic [7:0] index;
    int source;
    index = 8'h0;
    source = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (bit_index != excluded_a && bit_index != excluded_b) begin
        index[bit_index] = count[source];
        source = source + 1;
      end
    return index;
  endfunction

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      if (failures <= 20)
        $display("bank_map: FAIL %s", message);
    end
  endtask

  function automatic bit all_different(input logic [1:0] a, input logic [1:0] b, input logic [1:0] c,
                                       input logic [1:0] d);
    return a != b && a != c && a != d && b != c && b != d && c != d;
  endfunction

  initial begin
    logic [1:0] constants [4];
    logic [7:0] index [4];
    logic [7:0] offset;
    logic [1:0] bank;
    logic [8:0] address;
    bit [67:0] used [4];
    int q;
    failures = 0;
    checks = 0;
    constants[0] = RX_BANK;
    constants[1] = SPEC_BANK;
    constants[2] = HOST_BANK;
    constants[3] = DIG_BANK;

    // Compare the package functions with the map
    check(RX_BANK == 2'd0 && SPEC_BANK == 2'd2 && HOST_BANK == 2'd3 && DIG_BANK == 2'd1, "bank constants");
    check(RXA_BASE == 9'd0 && RXB_BASE == 9'd68 && SPEC_BASE == 9'd136 && HOST_BASE == 9'd200 && DIG_BASE == 9'd264,
          "array bases");
    for (int x = 0; x < 256; x++) begin
      check(bitrev8(8'(x)) == own_bitrev(8'(x)), $sformatf("bitrev8(%0d)", x));
      check(local_addr(SPEC_BASE, 8'(x)) == SPEC_BASE + 9'(x >> 2), $sformatf("local_addr(SPEC, %0d)", x));
      for (int k = 0; k < 4; k++)
        check(bank_of(8'(x), constants[k]) == own_bank(8'(x), constants[k]),
              $sformatf("bank_of(%0d, %0d) is %0d", x, constants[k], bank_of(8'(x), constants[k])));
    end
    $display("bank_map: package functions agree with the map (%0d checks)", checks);

    // Check every butterfly cycle with two butterflies
    for (int stage = 0; stage < 8; stage++) begin
      q = stage < 7 ? stage + 1 : 6;
      for (int cycle = 0; cycle < 64; cycle++) begin
        index[0] = spread(cycle, stage, q);
        index[1] = index[0] + 8'(1 << stage);
        index[2] = index[0] + 8'(1 << q);
        index[3] = index[2] + 8'(1 << stage);
        for (int k = 0; k < 4; k++)
          check(all_different(bank_of(index[0], constants[k]), bank_of(index[1], constants[k]),
                              bank_of(index[2], constants[k]), bank_of(index[3], constants[k])),
                $sformatf("two butterflies, stage %0d cycle %0d, constant %0d: indices %0d %0d %0d %0d share a bank",
                          stage, cycle, constants[k], index[0], index[1], index[2], index[3]));
      end
    end
    $display("bank_map: two butterflies, all 8 stages: four reads and four writes in four banks every cycle");

    // Check every butterfly cycle with one butterfly
    for (int stage = 0; stage < 8; stage++)
      for (int cycle = 0; cycle < 128; cycle++) begin
        index[0] = spread(cycle, stage, 8);
        index[1] = index[0] + 8'(1 << stage);
        for (int k = 0; k < 4; k++)
          check(bank_of(index[0], constants[k]) != bank_of(index[1], constants[k]),
                $sformatf("one butterfly, stage %0d cycle %0d: indices %0d %0d share a bank", stage, cycle, index[0],
                          index[1]));
      end
    $display("bank_map: one butterfly, all 8 stages: both reads and both writes in two banks every cycle");

    // Check the receive placement
    for (int k = 0; k < 4; k++)
      used[k] = '0;
    for (int sample = 0; sample < 270; sample++) begin
      offset = 8'((sample - 14 + 256) % 256);
      bank = own_bank(own_bitrev(offset), RX_BANK);
      address = sample < 256 ? RXA_BASE + 9'(own_bitrev(offset) >> 2) : RXA_BASE + 9'd64 + 9'((sample - 254) >> 2);
      check(rx_index(9'(sample)) == own_bitrev(offset), $sformatf("rx_index(%0d)", sample));
      check(rx_bank(9'(sample)) == bank, $sformatf("rx_bank(%0d) is %0d, not %0d", sample, rx_bank(9'(sample)), bank));
      check(rx_addr(RXA_BASE, 9'(sample)) == address && rx_addr(RXB_BASE, 9'(sample)) == address + 9'd68,
            $sformatf("rx_addr of sample %0d is %0d, not %0d", sample, rx_addr(RXA_BASE, 9'(sample)), address));
      check(address - RXA_BASE < 68, $sformatf("sample %0d beyond the 68 words of a buffer", sample));
      check(!used[bank][address - RXA_BASE], $sformatf("sample %0d lands on a word already used", sample));
      used[bank][address - RXA_BASE] = 1'b1;
    end
    $display("bank_map: 270 received samples in distinct words, within 68 words a bank");

    // Check the host estimator's pair: received sample and digital replica
    for (int sample = 0; sample < 270; sample++) begin
      offset = 8'((sample - 14 + 256) % 256);
      check(rx_bank(9'(sample)) != bank_of(offset, DIG_BANK),
            $sformatf("host estimator: sample %0d and DIG[%0d] share bank %0d", sample, offset, rx_bank(9'(sample))));
    end

    // Check the equalizer's pair: received spectrum and host spectrum
    for (int bin = 0; bin < 256; bin++)
      check(bank_of(8'(bin), SPEC_BANK) != bank_of(8'(bin), HOST_BANK),
            $sformatf("equalizer: SPEC[%0d] and HOST[%0d] share a bank", bin, bin));
    $display("bank_map: every paired read of the host estimator and the equalizer in two banks");

    $display("bank_map: %0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL bank_map: %0d checks failed", failures);
    $finish;
  end

endmodule
