// Butterfly read-to-write-back latency test

package latency_probe_pkg;

  real clock_period = 11.198;
  int pair_count = 0;
  int longest = 0;
  int histogram [17];
  int array_longer [3];

endpackage

// Pair each write of a working bank's spectrum or replica word with the last read of that word
// Only writes within 16 cycles of the read are counted, which leaves out the steps that rewrite an array long after reading it.
module sram_access_probe (
  input clk0,
  input csb0,
  input web0,
  input [8:0] addr0,
  input clk1,
  input csb1,
  input [8:0] addr1
);

  import latency_probe_pkg::*;

  bit working;
  realtime read_time [512];
  bit read_seen [512];

  initial begin
    string path;
    path = $sformatf("%m");
    working = 1'b0;
    for (int k = 0; k + 6 < path.len(); k++)
      if (path.substr(k, k + 5) == "u_work" && path[k + 6] >= "0" && path[k + 6] <= "3")
        working = 1'b1;
    for (int k = 0; k < 512; k++)
      read_seen[k] = 1'b0;
  end

  always @(posedge clk1)
    if (working && csb1 === 1'b0) begin
      read_time[addr1] = $realtime;
      read_seen[addr1] = 1'b1;
    end

  always @(posedge clk0)
    if (working && csb0 === 1'b0 && web0 === 1'b0 && addr0 >= 9'd136 && read_seen[addr0]) begin
      int cycles;
      cycles = int'(($realtime - read_time[addr0]) / clock_period);
      if (cycles <= 16) begin
        histogram[cycles] = histogram[cycles] + 1;
        if (cycles > 7)
          array_longer[addr0 < 9'd200 ? 0 : addr0 < 9'd264 ? 1 : 2] += 1;
        pair_count = pair_count + 1;
        if (cycles > longest)
          longest = cycles;
      end
      read_seen[addr0] = 1'b0;
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_access_probe probe (
  .clk0(clk0),
  .csb0(csb0),
  .web0(web0),
  .addr0(addr0),
  .clk1(clk1),
  .csb1(csb1),
  .addr1(addr1)
);

module butterfly_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import latency_probe_pkg::*;

  localparam int BOUND = 8;
  localparam int STAGE_PAIRS = 256;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  bit counting = 1'b0;
  logic smp_valid;
  wire smp_ready;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [4:0] smp_slot;
  logic smp_sos;
  wire llr_valid;
  wire [23:0] llr_data;
  wire llr_qam;
  wire [4:0] llr_slot;
  wire llr_first;
  wire llr_last;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [7:0] scan_out;
  logic [39:0] stim [32768];
  int beats;
  longint cycle;

  demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_slot(smp_slot),
    .smp_sos(smp_sos),
    .llr_valid(llr_valid),
    .llr_ready(1'b1),
    .llr_data(llr_data),
    .llr_qam(llr_qam),
    .llr_slot(llr_slot),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .hsel(1'b0),
    .hwrite(1'b0),
    .hready(1'b1),
    .haddr(12'h0),
    .htrans(2'b00),
    .hsize(3'b010),
    .hwdata(32'h0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  initial begin
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  always @(negedge clk)
    if (counting && llr_valid === 1'b1)
      beats = beats + 1;

  initial begin
    bit taken;
    int index;
    int symbol_pairs;
    for (int k = 0; k < 17; k++)
      histogram[k] = 0;
    for (int k = 0; k < 3; k++)
      array_longer[k] = 0;
    beats = 0;
    cycle = 0;
    smp_valid = 1'b0;
    {smp_sos, smp_slot, smp_i, smp_q} = '0;
    $readmemh("tests/cases/workload/stim.hex", stim);

    // Reset both domains
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    rst_n = 1'b1;
    counting = 1'b1;
    $display("butterfly_latency: reset released, sending one symbol");

    // Send one symbol
    index = 0;
    while (index < 270) begin
      @(posedge clk);
      #1.0;
      smp_valid = 1'b1;
      {smp_sos, smp_slot, smp_i, smp_q} = stim[index][37:0];
      @(negedge clk);
      taken = smp_ready === 1'b1;
      @(posedge clk);
      #1.0;
      smp_valid = 1'b0;
      if (taken)
        index = index + 1;
      if (cycle > 20000)
        break;
    end

    // Wait for its LLRs
    while (beats < 162 && cycle < 40000)
      @(posedge clk);
    repeat (200) @(posedge clk);

    // Judge the pairs
    symbol_pairs = 63 * STAGE_PAIRS;
    $display("butterfly_latency: %0d beats out, %0d read-to-write pairs in the working banks", beats, pair_count);
    for (int k = 0; k < 17; k++)
      if (histogram[k] != 0)
        $display("butterfly_latency: %0d pairs written back %0d cycles after the read", histogram[k], k);
    $display("butterfly_latency: pairs over 7 cycles by array: SPEC %0d, HOST %0d, DIG %0d", array_longer[0],
             array_longer[1], array_longer[2]);
    if (pair_count == 0)
      $display("BENCH FAIL butterfly_latency: no transform stage seen");
    else if (longest != 7 || histogram[7] != pair_count)
      $display("BENCH FAIL butterfly_latency: not every pair written back 7 cycles after the read");
    else if (beats != 162)
      $display("BENCH FAIL butterfly_latency: %0d beats out, 162 expected", beats);
    else if (longest > BOUND)
      $display("BENCH FAIL butterfly_latency: write-back %0d cycles after the read, over %0d", longest, BOUND);
    else if (pair_count < symbol_pairs)
      $display("BENCH FAIL butterfly_latency: %0d pairs, a symbol's 63 in-place stages give %0d", pair_count,
               symbol_pairs);
    else begin
      $display("butterfly_latency: longest read to write-back %0d cycles, bound %0d", longest, BOUND);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
