// Port close test
//
// smp_ready and llr_valid fall at the rising clk edge at which the core enters reset
// (Brambling-DEMOD ports and registers, section Resets). The core reset reaches the sample input's
// ready flag and the LLR output's head through the reset tree, which in the layout delivers it some
// time after that edge, so each port has a flop of its own that samples the synchronizer's second
// stage and closes the port at the edge itself. In the RTL the tree has no delay: the flag and the
// head clear in the same time step as the port flops, and the top-level benches cannot tell the two
// apart.
// This bench drives the reset synchronizer, the sample input and the LLR output with the core
// reset delayed by a modelled tree of 0.5, 2.0 and 5.0 ns. With both ports high it drops the rst_n
// pin 1.3 ns after an edge and checks that both ports change only at rising clk edges, stay high
// after the first two edges, are low after the third, the entry edge, and stay low until the pin
// has been high again for three edges. A port that followed only its flag's or head's clear would
// fall the tree's delay after the entry edge.

module port_close_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 11.198;
  localparam realtime DRIVE_SKEW = 1.3;
  localparam realtime SETTLE = 0.1;
  localparam int EVENTS = 3;
  localparam realtime TREE_DELAY [EVENTS] = '{0.5, 2.0, 5.0};
  localparam int ENTRY_EDGES = 3;
  localparam int LOW_EDGES = 6;

  logic clk = 1'b0;
  logic pin_n = 1'b0;
  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  // Core reset synchronizer and a modelled reset tree behind it
  logic reset_next_n;
  logic reset_out_n;
  logic tree_rst_n = 1'b0;
  realtime tree_delay = TREE_DELAY[0];

  reset_sync u_reset (
    .clk          (clk),
    .reset_in_n   (pin_n),
    .test_mode    (1'b0),
    .reset_next_n (reset_next_n),
    .reset_out_n  (reset_out_n)
  );

  always @(reset_out_n) begin
    tree_rst_n <= #(tree_delay) reset_out_n;
  end

  // Sample input with no samples offered, so that its ready follows the core's readiness alone
  logic smp_ready;
  logic [1:0] rx_full;
  logic [4:0] rx_slot_a;
  logic [4:0] rx_slot_b;
  logic [3:0] si_wr_en;
  logic [3:0][8:0] si_wr_addr;
  logic [3:0][31:0] si_wr_data;
  logic drop_pulse;

  sample_input u_input (
    .clk        (clk),
    .rst_n      (tree_rst_n),
    .rst_next_n (reset_next_n),
    .scan_en    (1'b0),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_i      (16'h0),
    .smp_q      (16'h0),
    .smp_slot   (5'd0),
    .smp_sos    (1'b0),
    .core_ready (1'b1),
    .rx_full    (rx_full),
    .rx_slot_a  (rx_slot_a),
    .rx_slot_b  (rx_slot_b),
    .rx_release (2'b00),
    .si_wr_en   (si_wr_en),
    .si_wr_addr (si_wr_addr),
    .si_wr_data (si_wr_data),
    .rx_wr_free (4'hf),
    .drop_pulse (drop_pulse)
  );

  // LLR output holding one beat that the decoder does not take
  logic beat_valid = 1'b0;
  logic credit_available;
  logic llr_valid;
  logic [23:0] llr_data;
  logic llr_qam;
  logic [4:0] llr_slot;
  logic llr_first;
  logic llr_last;

  llr_output u_llr (
    .clk              (clk),
    .rst_n            (tree_rst_n),
    .rst_next_n       (reset_next_n),
    .scan_en          (1'b0),
    .credit_take      (1'b0),
    .credit_available (credit_available),
    .beat_valid       (beat_valid),
    .beat_data        (24'h5a5a5a),
    .beat_qam         (1'b0),
    .beat_slot        (5'd3),
    .beat_first       (1'b1),
    .beat_last        (1'b0),
    .llr_valid        (llr_valid),
    .llr_ready        (1'b0),
    .llr_data         (llr_data),
    .llr_qam          (llr_qam),
    .llr_slot         (llr_slot),
    .llr_first        (llr_first),
    .llr_last         (llr_last)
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

  // Check both ports just after an edge
  task automatic expect_ports(input int number, input int edge_number, input logic value);
    if (smp_ready !== value || llr_valid !== value) begin
      errors++;
      $display("ERROR: reset %0d: after edge %0d from the fall, smp_ready %b and llr_valid %b, expected %b", number,
               edge_number, smp_ready, llr_valid, value);
    end
  endtask

  // Open both ports, drop the pin, and follow the entry and the release
  task automatic reset_event(input int number, input realtime delay);
    int opened;

    // Release the pin and wait for the tree to deliver it
    tree_delay = delay;
    @(posedge clk);
    #(DRIVE_SKEW);
    pin_n = 1'b1;
    repeat (ENTRY_EDGES + 2) @(posedge clk);
    #(DRIVE_SKEW);

    // Offer one beat, which the head keeps because the decoder takes none
    beat_valid = 1'b1;
    @(posedge clk);
    #(DRIVE_SKEW);
    beat_valid = 1'b0;
    repeat (2) @(posedge clk);
    #(SETTLE);
    if (smp_ready !== 1'b1 || llr_valid !== 1'b1) begin
      errors++;
      $display("ERROR: reset %0d: ports not open before the drop, smp_ready %b llr_valid %b", number, smp_ready,
               llr_valid);
    end

    // Drop the pin after an edge, with both ports high
    #(DRIVE_SKEW - SETTLE);
    pin_n = 1'b0;
    $display("reset %0d: tree delay %0.1f ns, rst_n falls %0.1f ns after edge %0d", number, delay, DRIVE_SKEW,
             edges);
    for (int k = 1; k <= ENTRY_EDGES + LOW_EDGES; k++) begin
      @(posedge clk);
      #(SETTLE);
      expect_ports(number, k, k < ENTRY_EDGES);
      // Look again once the tree has delivered the entry
      if (k == ENTRY_EDGES) begin
        #(delay + SETTLE);
        expect_ports(number, k, 1'b0);
      end
    end

    // Release and check that both ports stay low through the exit edges
    #(DRIVE_SKEW - SETTLE);
    pin_n = 1'b1;
    for (int k = 1; k <= ENTRY_EDGES; k++) begin
      @(posedge clk);
      #(SETTLE);
      if (smp_ready !== 1'b0 || llr_valid !== 1'b0) begin
        errors++;
        $display("ERROR: reset %0d: after edge %0d from the release, smp_ready %b and llr_valid %b", number, k,
                 smp_ready, llr_valid);
      end
    end
    opened = 0;
    repeat (4) begin
      @(posedge clk);
      #(SETTLE);
      opened += int'(smp_ready === 1'b1);
    end
    if (opened == 0) begin
      errors++;
      $display("ERROR: reset %0d: smp_ready did not rise after the release", number);
    end

    // Return to reset for the next event, with the pin held low long enough for the tree
    #(DRIVE_SKEW - SETTLE);
    pin_n = 1'b0;
    repeat (ENTRY_EDGES + 2) @(posedge clk);
    #(delay + SETTLE);
  endtask

  initial begin
    // Start in reset: the pin low for enough edges to fill the synchronizer and the tree
    repeat (ENTRY_EDGES + 2) @(posedge clk);
    #(TREE_DELAY[0] + SETTLE);
    watching = 1'b1;
    for (int n = 0; n < EVENTS; n++)
      reset_event(n + 1, TREE_DELAY[n]);
    $display("port_close: %0d resets, %0d port changes between edges", EVENTS, async_changes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
