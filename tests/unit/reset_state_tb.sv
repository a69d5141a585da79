// Reset state test of the sequencer and the working-bank ports
//
// rst_n returns every register to its reset value (Brambling-DEMOD ports and registers, section
// Resets), the sequencer's starts are one-cycle pulses that only its steps raise, and every macro
// port that is idle has its clock stopped by its chip select (Brambling-DEMOD specification,
// section Clocking). The top-level bench starts every register at zero, so a register that rst_n
// missed would look reset there. This bench is run with every register at one and at random
// values before rst_n asserts, and checks, with no unit requesting anything:
// - while rst_n is low, no start, release or symbol-done pulse of the sequencer, and no port of a
//   working bank enabled;
// - for 32 cycles after rst_n rises, with initialization not done, exactly one initialization
//   start, no other pulse, and still no working-bank port enabled.
// In copies of the RTL without the reset of write_select or of he_start, the run from ones
// failed (36 enabled port cycles; he_start high while rst_n is low), and the runs from zeros and
// from random seed 7 passed, so the run from ones is the one that catches them.

package reset_probe_pkg;

  bit checking = 1'b0;
  int port_events = 0;

endpackage

// Count every enabled port of a macro once checking has begun
module sram_port_probe (
  input clk0,
  input csb0,
  input clk1,
  input csb1
);

  import reset_probe_pkg::*;

  always @(posedge clk0)
    if (checking && csb0 !== 1'b1) begin
      port_events++;
      $display("ERROR: %m port 0 enabled at %0t", $time);
    end

  always @(posedge clk1)
    if (checking && csb1 !== 1'b1) begin
      port_events++;
      $display("ERROR: %m port 1 enabled at %0t", $time);
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port_probe probe (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

module reset_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_probe_pkg::*;

  localparam real PERIOD = 11.198;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int errors = 0;

  // Sequencer outputs
  logic        init_start;
  logic        restart_start;
  logic [4:0]  restart_slot;
  logic [31:0] restart_clear;
  logic        busy;
  logic        symbol_done;
  logic [1:0]  rx_release;
  logic        core_ready;
  logic        tf_start;
  logic [1:0]  tf_kind;
  logic        tf_rx_buf;
  logic        he_start;
  logic [1:0]  he_pass;
  logic [4:0]  he_slot;
  logic        he_rx_buf;
  logic        eq_start;
  logic [1:0]  eq_pass;
  logic [4:0]  eq_slot;

  // Working-bank port outputs
  logic [3:0][31:0] rd_data;
  logic [3:0]       rx_wr_free;

  always #(PERIOD / 2) clk = ~clk;

  sequencer u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .init_start      (init_start),
    .init_done       (1'b0),
    .restart_start   (restart_start),
    .restart_slot    (restart_slot),
    .restart_busy    (1'b0),
    .restart_pending (32'h0),
    .restart_clear   (restart_clear),
    .busy            (busy),
    .symbol_done     (symbol_done),
    .rx_full         (2'b00),
    .rx_slot_a       (5'h0),
    .rx_slot_b       (5'h0),
    .rx_release      (rx_release),
    .core_ready      (core_ready),
    .tf_start        (tf_start),
    .tf_kind         (tf_kind),
    .tf_rx_buf       (tf_rx_buf),
    .tf_done         (1'b0),
    .he_start        (he_start),
    .he_pass         (he_pass),
    .he_slot         (he_slot),
    .he_rx_buf       (he_rx_buf),
    .he_done         (1'b0),
    .eq_start        (eq_start),
    .eq_pass         (eq_pass),
    .eq_slot         (eq_slot),
    .eq_done         (1'b0)
  );

  work_ports u_work_ports (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tf_rd_en   ('0),
    .tf_rd_addr ('0),
    .tf_wr_en   ('0),
    .tf_wr_addr ('0),
    .tf_wr_data ('0),
    .he_rd_en   ('0),
    .he_rd_addr ('0),
    .he_wr_en   ('0),
    .he_wr_addr ('0),
    .he_wr_data ('0),
    .eq_rd_en   ('0),
    .eq_rd_addr ('0),
    .eq_wr_en   ('0),
    .eq_wr_addr ('0),
    .eq_wr_data ('0),
    .si_wr_en   ('0),
    .si_wr_addr ('0),
    .si_wr_data ('0),
    .rd_data    (rd_data),
    .rx_wr_free (rx_wr_free)
  );

  // Check that a pulse output is low
  task automatic expect_low(input logic value, input string name, input string phase);
    if (value !== 1'b0) begin
      $display("ERROR: %s is %b %s at %0t", name, value, phase, $time);
      errors++;
    end
  endtask

  task automatic expect_no_pulse(input string phase, input bit allow_init);
    if (!allow_init)
      expect_low(init_start, "init_start", phase);
    expect_low(restart_start, "restart_start", phase);
    expect_low(tf_start, "tf_start", phase);
    expect_low(he_start, "he_start", phase);
    expect_low(eq_start, "eq_start", phase);
    expect_low(symbol_done, "symbol_done", phase);
    expect_low(rx_release[0], "rx_release[0]", phase);
    expect_low(rx_release[1], "rx_release[1]", phase);
    expect_low(busy, "busy", phase);
  endtask

  initial begin
    int init_starts;

    // Assert rst_n before the first clock edge, as at power-up
    #1;
    rst_n = 1'b0;
    #1;
    checking = 1'b1;

    // Hold rst_n for eight cycles
    repeat (8) begin
      @(negedge clk);
      expect_no_pulse("while rst_n is low", 1'b0);
    end

    // Release rst_n away from the clock edge and watch 32 cycles
    rst_n = 1'b1;
    init_starts = 0;
    repeat (32) begin
      @(negedge clk);
      expect_no_pulse("after rst_n rises", 1'b1);
      if (init_start === 1'b1)
        init_starts++;
      else if (init_start !== 1'b0) begin
        $display("ERROR: init_start is %b after rst_n rises at %0t", init_start, $time);
        errors++;
      end
    end
    if (init_starts != 1) begin
      $display("ERROR: %0d initialization starts after rst_n rises, expected 1", init_starts);
      errors++;
    end else begin
      $display("- one initialization start after rst_n rises");
    end

    if (port_events != 0) begin
      $display("ERROR: %0d working-bank port cycles enabled with no request", port_events);
      errors++;
    end else begin
      $display("- no working-bank port enabled");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
