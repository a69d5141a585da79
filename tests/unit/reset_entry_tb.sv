// Core reset entry test
//
// The core enters reset on the third rising edge of clk after rst_n falls (the fourth when rst_n
// falls inside the first stage's sampling window, which simulation never does), and smp_ready and
// llr_valid fall on that edge (Brambling-DEMOD ports and registers, section Resets).
// The bench drops rst_n 1.3, 5.6 and 9.9 ns after an edge at which a sample and an LLR beat are
// both taken. A twin of the block gets the same inputs and a reset three cycles later, so it shows
// what the ports would have done without the reset. The bench checks that both ports change only
// at rising edges, match the twin's until the entry edge and stay low from there, that no transfer
// is taken after that edge, and that after the release smp_ready rises 514 to 530 cycles later,
// the first sample offered is taken and the next beat carries llr_first.
// With the earlier RTL, whose reset synchronizer and port flops were cleared asynchronously by
// rst_n, tests/run_unit.sh failed this bench at all three drops: both ports fell 1.3, 5.6 and 9.9 ns
// after the edge, with the twin's still high after edges 1 and 2.

module reset_entry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 11.198;
  localparam real HCLK_PERIOD = 20.0;
  localparam realtime DRIVE_SKEW = 1.0;
  localparam int INIT_FIRST = 514;
  localparam int INIT_LAST = 530;
  localparam int TWIN_PERIOD = 3;
  localparam int EVENTS = 3;
  localparam realtime DROP_OFFSET [EVENTS] = '{1.3, 5.6, 9.9};
  localparam int LOW_PERIODS [EVENTS] = '{6, 4, 9};
  localparam longint CYCLE_LIMIT = 100000;
  localparam logic [4:0] SLOT = 5'd9;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic twin_rst_n = 1'b1;
  logic hresetn = 1'b1;
  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Shared inputs
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = 16'h0;
  logic [15:0] smp_q = 16'h0;
  logic [4:0]  smp_slot = SLOT;
  logic        smp_sos = 1'b0;
  logic        llr_ready = 1'b1;

  // Block outputs
  logic        smp_ready;
  logic        llr_valid;
  logic [23:0] llr_data;
  logic        llr_qam;
  logic [4:0]  llr_slot;
  logic        llr_first;
  logic        llr_last;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  // Twin outputs
  logic        twin_smp_ready;
  logic        twin_llr_valid;
  logic [23:0] twin_llr_data;
  logic        twin_llr_qam;
  logic [4:0]  twin_llr_slot;
  logic        twin_llr_first;
  logic        twin_llr_last;
  logic        twin_hreadyout;
  logic        twin_hresp;
  logic [31:0] twin_hrdata;
  logic [7:0]  twin_scan_out;

  demod dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_slot  (smp_slot),
    .smp_sos   (smp_sos),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_qam   (llr_qam),
    .llr_slot  (llr_slot),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (12'h0),
    .htrans    (2'b00),
    .hsize     (3'b010),
    .hwdata    (32'h0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  demod twin (
    .clk       (clk),
    .rst_n     (twin_rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .smp_valid (smp_valid),
    .smp_ready (twin_smp_ready),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_slot  (smp_slot),
    .smp_sos   (smp_sos),
    .llr_valid (twin_llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (twin_llr_data),
    .llr_qam   (twin_llr_qam),
    .llr_slot  (twin_llr_slot),
    .llr_first (twin_llr_first),
    .llr_last  (twin_llr_last),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (12'h0),
    .htrans    (2'b00),
    .hsize     (3'b010),
    .hwdata    (32'h0),
    .hreadyout (twin_hreadyout),
    .hresp     (twin_hresp),
    .hrdata    (twin_hrdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (twin_scan_out)
  );

  // Count rising edges
  longint edges = 0;
  realtime last_rise = 0.0;

  always @(posedge clk) begin
    edges = edges + 1;
    last_rise = $realtime;
  end

  // Flag a port that changes between edges
  bit watching = 1'b0;
  int async_changes = 0;

  task automatic edge_only(input string name, input logic value);
    if (watching && $realtime != last_rise) begin
      async_changes++;
      errors++;
      $display("ERROR: %s went to %b at %0.3f ns, %0.3f ns after the last rising edge of clk", name, value,
               $realtime, $realtime - last_rise);
    end
  endtask

  always @(smp_ready) edge_only("smp_ready", smp_ready);
  always @(llr_valid) edge_only("llr_valid", llr_valid);

  // Feed symbols of 270 samples to both blocks, restarting a symbol while rst_n is low
  int sample_index = 0;
  longint samples_taken = 0;
  bit sample_taken;

  always @(negedge clk) sample_taken = smp_valid === 1'b1 && smp_ready === 1'b1;

  always @(posedge clk) begin
    #(DRIVE_SKEW);
    if (sample_taken) begin
      samples_taken++;
      sample_index = sample_index == 269 ? 0 : sample_index + 1;
      smp_i = 16'($urandom);
      smp_q = 16'($urandom);
    end
    if (!rst_n)
      sample_index = 0;
    smp_sos = sample_index == 0;
    smp_valid = watching;
  end

  // Take beats and check the first after each reset
  longint beats_taken = 0;
  bit first_expected = 1'b0;
  int first_beats = 0;

  always @(negedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      beats_taken++;
      if (first_expected) begin
        first_expected = 1'b0;
        if (llr_first !== 1'b1) begin
          errors++;
          $display("ERROR: first beat after the reset has llr_first %b (slot %0d)", llr_first, llr_slot);
        end else begin
          first_beats++;
        end
      end
    end
  end

  // Stop a run that hangs
  always @(posedge clk)
    if (edges > CYCLE_LIMIT) begin
      $display("ERROR: no verdict after %0d cycles", CYCLE_LIMIT);
      $display("BENCH FAIL: %0d errors", errors + 1);
      $finish;
    end

  // Wait for a period in which a sample and a beat are both offered and taken
  task automatic wait_for_traffic();
    forever begin
      @(negedge clk);
      if (smp_valid === 1'b1 && smp_ready === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b1)
        break;
    end
  endtask

  // Drop rst_n after an edge with both transfers, then follow each period until the release
  task automatic reset_event(input int number, input realtime offset, input int low_periods);
    longint drop_edge;
    int entry_edge;
    int transfers;
    bit same_as_twin;
    bit quiet;
    logic twin_ready;
    logic twin_valid;

    wait_for_traffic();
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    drop_edge = edges;
    $display("reset %0d: rst_n falls %0.1f ns after edge %0d, at which a sample and a beat were taken", number,
             offset, drop_edge);

    // Follow the periods after edges 1 to low_periods
    entry_edge = 0;
    transfers = 0;
    for (int k = 1; k <= low_periods; k++) begin
      do
        @(negedge clk);
      while (edges - drop_edge < k);
      same_as_twin = smp_ready === twin_smp_ready && llr_valid === twin_llr_valid;
      quiet = smp_ready === 1'b0 && llr_valid === 1'b0;
      if (k == 1 && !same_as_twin) begin
        entry_edge = quiet ? 1 : 0;
        errors++;
        $display("ERROR: reset %0d: after edge 1 smp_ready %b llr_valid %b, without the reset %b %b", number,
                 smp_ready, llr_valid, twin_smp_ready, twin_llr_valid);
      end
      if (k == 2) begin
        twin_ready = twin_smp_ready;
        twin_valid = twin_llr_valid;
      end
      if (k == 2 && entry_edge == 0 && !same_as_twin) begin
        errors++;
        $display("ERROR: reset %0d: after edge 2 smp_ready %b llr_valid %b, without the reset %b %b", number,
                 smp_ready, llr_valid, twin_smp_ready, twin_llr_valid);
      end
      if (k == 3 && entry_edge == 0)
        entry_edge = 3;
      if (k >= 3 && !quiet) begin
        errors++;
        $display("ERROR: reset %0d: after edge %0d smp_ready %b llr_valid %b with rst_n low", number, k, smp_ready,
                 llr_valid);
      end
      if (entry_edge != 0 && k >= entry_edge)
        transfers += int'(smp_valid === 1'b1 && smp_ready === 1'b1) + int'(llr_valid === 1'b1 && llr_ready === 1'b1);

      // Reset the twin after the entry, so that both leave reset together
      if (k == TWIN_PERIOD)
        twin_rst_n = 1'b0;
    end
    if (transfers != 0) begin
      errors++;
      $display("ERROR: reset %0d: %0d transfers taken after the entry edge", number, transfers);
    end
    $display("reset %0d: ports low from edge %0d to the release, no transfer after it (twin after edge 2: smp_ready %b, llr_valid %b)",
             number, entry_edge, twin_ready, twin_valid);
    release_event(number);
  endtask

  // Release rst_n inside a period and wait for the initialization and the next symbol's first beat
  task automatic release_event(input int number);
    longint release_edge;
    int init_cycles;
    longint taken_before;

    @(posedge clk);
    #(3.7);
    rst_n = 1'b1;
    twin_rst_n = 1'b1;
    release_edge = edges;
    forever begin
      @(negedge clk);
      if (smp_ready === 1'b1)
        break;
      if (llr_valid !== 1'b0) begin
        errors++;
        $display("ERROR: reset %0d: llr_valid %b during the initialization", number, llr_valid);
      end
    end
    init_cycles = int'(edges - release_edge);
    if (init_cycles < INIT_FIRST || init_cycles > INIT_LAST) begin
      errors++;
      $display("ERROR: reset %0d: smp_ready rose %0d cycles after the release, outside %0d to %0d", number,
               init_cycles, INIT_FIRST, INIT_LAST);
    end

    // Check that the offered first sample of a symbol is taken at the first edge
    if (smp_valid !== 1'b1 || smp_sos !== 1'b1) begin
      errors++;
      $display("ERROR: reset %0d: no symbol start offered when smp_ready rose", number);
    end
    taken_before = samples_taken;
    @(posedge clk);
    #(DRIVE_SKEW + 0.5);
    if (samples_taken != taken_before + 1) begin
      errors++;
      $display("ERROR: reset %0d: the sample offered when smp_ready rose was not taken", number);
    end
    $display("reset %0d: smp_ready rose %0d cycles after the release and the first sample was taken", number,
             init_cycles);

    // Wait for the first beat of the next symbol
    first_expected = 1'b1;
    wait (!first_expected);
    $display("reset %0d: %0d beats taken so far, the first after the reset with llr_first", number, beats_taken);
  endtask

  initial begin
    // Reset both domains at power-on, after the synchronizer has seen rst_n high
    repeat (4) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    twin_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    twin_rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    wait (smp_ready === 1'b1);
    watching = 1'b1;
    $display("reset_entry: initialized at edge %0d, feeding slot %0d with llr_ready high", edges, SLOT);

    // Drop rst_n at three points of a period
    for (int n = 0; n < EVENTS; n++)
      reset_event(n + 1, DROP_OFFSET[n], LOW_PERIODS[n]);

    $display("reset_entry: %0d samples and %0d beats taken, %0d first beats with llr_first, %0d changes between edges",
             samples_taken, beats_taken, first_beats, async_changes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
