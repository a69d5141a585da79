// Scan shift through every chain

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam int LENGTH_LIMIT = 4096;
  localparam realtime SHIFT_PERIOD = 50.0;

  // Clocks
  // Both clocks run at the shift period in phase, from a low start.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  initial forever #(SHIFT_PERIOD / 2.0) hclk = ~hclk;

  // Ports
  logic rst_n;
  logic hresetn;
  logic smp_valid;
  wire smp_ready;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [4:0] smp_slot;
  logic smp_sos;
  wire llr_valid;
  logic llr_ready;
  wire [23:0] llr_data;
  wire llr_qam;
  wire [4:0] llr_slot;
  wire llr_first;
  wire llr_last;
  logic hsel;
  logic hwrite;
  logic hready;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  demod dut (.*);

  // Chain lengths traced from the netlist
  int length [CHAINS];
  logic inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > LENGTH_LIMIT)
        $fatal(1, "scan: no usable length for chain %0d", chain);
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Shifted and observed bits, by cycle
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Return the first delay at which every observed bit matches the bit sent that many cycles before
  function automatic int measured_length(int chain);
    for (int delay = 1; delay + CHECKED_BITS <= seen[chain].size(); delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < seen[chain].size() && match; cycle++)
        match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ inverted[chain]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  int cycles;
  int mismatches;
  int failed_chains;

  initial begin
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_slot = '0;
    smp_sos = 1'b0;
    llr_ready = 1'b0;
    hsel = 1'b0;
    hwrite = 1'b0;
    hready = 1'b1;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'b010;
    hwdata = '0;
    scan_in = '0;

    // Enter shift with both resets released, so that only the chains move
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #1;
    cycles = longest + CHECKED_BITS;
    $display("scan: shifting %0d cycles of %0.0f ns through %0d chains", cycles, SHIFT_PERIOD, CHAINS);

    // Shift random bits in at the falling edge, after taking what leaves
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
      if (cycle % 256 == 255)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Compare each chain's output with its input delayed by its length
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      mismatches = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain]))
          mismatches++;
      measured = measured_length(chain);
      if (mismatches == 0 && measured == length[chain]) begin
        $display("scan: chain %0d passed, %0d flip-flops, %0d bits compared", chain, length[chain], cycles - length[chain]);
      end else begin
        failed_chains++;
        $error("scan: chain %0d failed, %0d flip-flops traced, %0d of %0d bits differ, %s", chain, length[chain],
          mismatches, cycles - length[chain], measured < 0 ? "no delay matches" : $sformatf("output matches at delay %0d", measured));
      end
    end

    if (failed_chains == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains failed", failed_chains);
    $finish;
  end

endmodule
