// Known control outputs after reset

module xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 11.198;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE = 3.7;
  localparam realtime DRIVE_SKEW = 1.0;
  localparam realtime SAMPLE_SKEW = 0.01;
  localparam int INIT_LAST = 530;
  localparam int SYMBOL_SAMPLES = 270;
  localparam int SYMBOL_BEATS = 162;
  localparam int BEAT_TIMEOUT = 14000;
  localparam int WAIT_LIMIT = 40;
  localparam int REPORT_LIMIT = 10;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h444D_0001;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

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
  wire hready;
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

  // The block is the only slave, so the bus ready is its own
  assign hready = hreadyout;

  demod dut (.*);

  // Known-value checks
  // The first group must be known from the first edge under reset, the second from the end of initialization.
  logic check_reset_group = 1'b0;
  logic check_all = 1'b0;
  int unknown_count = 0;
  int checked_samples = 0;

  task automatic check_port(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $error("xstate: %s is %b at %0t ps", name, value, $realtime);
    end
  endtask

  task automatic check_outputs();
    if (check_reset_group) begin
      checked_samples++;
      check_port("smp_ready", smp_ready);
      check_port("llr_valid", llr_valid);
      check_port("hreadyout", hreadyout);
      check_port("hresp", hresp);
    end
    if (check_all) begin
      check_port("llr_first", llr_first);
      check_port("llr_last", llr_last);
    end
  endtask

  always @(posedge clk) begin
    #(SAMPLE_SKEW);
    check_outputs();
  end

  always @(posedge hclk) begin
    #(SAMPLE_SKEW);
    check_outputs();
  end

  // LLR beats
  int beat_count = 0;
  int first_count = 0;
  int last_count = 0;

  always @(posedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      beat_count++;
      first_count += int'(llr_first === 1'b1);
      last_count += int'(llr_last === 1'b1);
    end
  end

  // One AHB read, returning 0 for OKAY, 1 for ERROR and 2 for no answer
  task automatic ahb_read(input logic [11:0] address, output int response, output logic [31:0] data);
    int waits;

    @(posedge hclk);
    #(DRIVE_SKEW);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'b010;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    #(DRIVE_SKEW);
    hsel = 1'b0;
    htrans = 2'b00;

    response = 2;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    if (hreadyout === 1'b1)
      response = hresp === 1'b1 ? 1 : 0;
    data = hrdata;
  endtask

  // Read a register and report the response
  task automatic read_and_report(string name, input logic [11:0] address, output int response, output logic [31:0] data);
    ahb_read(address, response, data);
    $display("xstate: read %s at %0t ps: %s, data %h", name, $realtime,
      response == 0 ? "OKAY" : response == 1 ? "ERROR" : "no answer", data);
  endtask

  // Wait for the end of initialization
  task automatic wait_for_init();
    repeat (INIT_LAST + 1) @(posedge clk);
  endtask

  // Release hresetn just after a rising edge of hclk
  task automatic release_fabric_reset();
    @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
  endtask

  // Offer one symbol of samples on one slot
  task automatic send_symbol(logic [4:0] slot);
    for (int n = 0; n < SYMBOL_SAMPLES; n++) begin
      @(posedge clk);
      #(DRIVE_SKEW);
      smp_valid = 1'b1;
      smp_i = 16'(8000 + 40 * (n % 32));
      smp_q = 16'(-300 + 25 * (n % 24));
      smp_slot = slot;
      smp_sos = n == 0;
      do
        @(posedge clk);
      while (smp_ready !== 1'b1);
      #(DRIVE_SKEW);
      smp_valid = 1'b0;
    end
  endtask

  int response;
  logic [31:0] data;
  int failures = 0;

  initial begin
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_slot = '0;
    smp_sos = 1'b0;
    llr_ready = 1'b1;
    hsel = 1'b0;
    hwrite = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'b010;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Assert both resets from time 0
    // Check the reset group from time 0, before the first clock edge
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("xstate: both resets asserted");
    #(DRIVE_SKEW);
    check_reset_group = 1'b1;
    check_outputs();
    repeat (8) @(posedge clk);

    // Release both resets
    release_fabric_reset();
    read_and_report("ID during core reset", ID_ADDR, response, data);
    if (response != 1) begin
      $error("xstate: a read during core reset did not end with ERROR");
      failures++;
    end
    #(3.3);
    rst_n = 1'b1;
    $display("xstate: both resets released at %0t ps", $realtime);
    wait_for_init();
    check_all = 1'b1;
    $display("xstate: initialization time passed at %0t ps, all six outputs checked from here", $realtime);

    // Read back registers
    repeat (4) @(posedge hclk);
    read_and_report("ID", ID_ADDR, response, data);
    if (response != 0 || data !== ID_VALUE) begin
      $error("xstate: ID read gave response %0d, data %h", response, data);
      failures++;
    end
    read_and_report("STATUS", STATUS_ADDR, response, data);

    // Send one symbol and wait for its beats
    $display("xstate: sending one symbol of %0d samples", SYMBOL_SAMPLES);
    send_symbol(5'd3);
    $display("xstate: symbol sent at %0t ps, waiting for its beats", $realtime);
    fork
      begin
        repeat (BEAT_TIMEOUT) @(posedge clk);
      end
      begin
        wait (beat_count >= SYMBOL_BEATS);
        repeat (20) @(posedge clk);
      end
      begin
        forever begin
          @(posedge clk);
          #(DRIVE_SKEW);
          llr_ready = ($urandom % 4) != 0;
        end
      end
    join_any
    disable fork;
    llr_ready = 1'b1;
    $display("xstate: %0d beats, %0d with llr_first, %0d with llr_last, by %0t ps", beat_count, first_count, last_count, $realtime);
    if (beat_count != SYMBOL_BEATS || first_count != 1 || last_count != 1) begin
      $error("xstate: expected %0d beats with one first and one last", SYMBOL_BEATS);
      failures++;
    end

    // Reset the fabric alone, and read in the first cycle after release
    #(7.1);
    hresetn = 1'b0;
    $display("xstate: fabric reset alone at %0t ps", $realtime);
    #(DRIVE_SKEW);
    check_outputs();
    repeat (3) @(posedge hclk);
    @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ID_ADDR;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #(DRIVE_SKEW);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (WAIT_LIMIT) begin
      @(posedge hclk);
      if (hreadyout === 1'b1)
        break;
    end
    $display("xstate: read in the first cycle after the fabric reset: %s, data %h",
      hreadyout !== 1'b1 ? "no answer" : hresp === 1'b1 ? "ERROR" : "OKAY", hrdata);

    // Reset the core alone, and read during its initialization
    #(2.9);
    rst_n = 1'b0;
    $display("xstate: core reset alone at %0t ps", $realtime);
    #(DRIVE_SKEW);
    check_outputs();
    repeat (4) @(posedge clk);
    #(4.4);
    rst_n = 1'b1;
    read_and_report("STATUS during initialization", STATUS_ADDR, response, data);
    wait_for_init();
    repeat (4) @(posedge hclk);
    read_and_report("STATUS after initialization", STATUS_ADDR, response, data);
    if (response != 0 || data[0] !== 1'b1) begin
      $error("xstate: STATUS after initialization gave response %0d, data %h", response, data);
      failures++;
    end

    // Judge the run
    repeat (10) @(posedge clk);
    $display("xstate: %0d samples checked, %0d unknown values", checked_samples, unknown_count);
    if (unknown_count == 0 && failures == 0)
      $display("XSTATE PASS");
    else
      $error("XSTATE FAIL");
    $finish;
  end

endmodule
