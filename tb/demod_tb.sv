// Demodulator top-level testbench

module demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] RESTART_ADDR = 12'h00C;
  localparam logic [11:0] SYMBOLS_ADDR = 12'h010;
  localparam logic [11:0] DROPS_ADDR = 12'h014;
  localparam logic [11:0] ERR_SLOT_ADDR = 12'h018;
  localparam logic [11:0] ERR_SUM0_ADDR = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h444D_0001;
  localparam int REGISTER_COUNT = 11;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE = 3'b011;

  // Transfer outcomes
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // Stimulus modes
  localparam int FEED_SATURATED = 0;
  localparam int FEED_SPACED = 1;
  localparam int FEED_BURSTY = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Vector limits
  localparam int SAMPLE_LIMIT = 32768;
  localparam int BEAT_LIMIT = 16384;
  localparam int RECORD_LIMIT = 256;
  localparam int SYMBOL_LIMIT = 256;

  // Timing
  localparam realtime DRIVE_SKEW = 1.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE = 3.7;
  localparam int INIT_FIRST = 514;
  localparam int INIT_LAST = 530;
  localparam int ENTRY_EDGES = 3;
  localparam realtime RESET_LOW_MIN = 2.0 * HCLK_PERIOD + 28.0;
  localparam int AHB_WAIT_LIMIT = 40;
  localparam int TRANSFER_CYCLES = 20;

  // Clocks
  // Set clocks and the flags that guard clocked checks in their declarations, so a random start shows no edge or stale flag at time 0.
  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    period_ns = 11.198;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Cycle counters
  longint clk_cycle;
  longint hclk_cycle;
  realtime hclk_rise_time;
  int hresetn_falls;

  initial begin
    clk_cycle = 0;
    hclk_cycle = 0;
    hclk_rise_time = 0.0;
    hresetn_falls = 0;
  end

  always @(posedge clk)
    clk_cycle = clk_cycle + 1;

  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    hclk_rise_time = $realtime;
  end

  // Ports
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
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

  always @(negedge hresetn)
    hresetn_falls = hresetn_falls + 1;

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
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_qam(llr_qam),
    .llr_slot(llr_slot),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_name;
  int error_count;
  longint watchdog_cycles;
  bit run_done = 1'b0;

  initial begin
    error_count = 0;
    watchdog_cycles = 200000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
  end

  // Report tasks
  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 25)
      $display("[%0d] %s: FAIL %s", clk_cycle, test_name, message);
    else if (error_count == 26)
      $display("[%0d] %s: further failures not shown", clk_cycle, test_name);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s: %s", clk_cycle, test_name, message);
  endtask

  task automatic finish_run(input string summary);
    run_done = 1'b1;
    $display("%s: %s", test_name, summary);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    forever begin
      @(posedge clk);
      if (clk_cycle > watchdog_cycles && !run_done) begin
        fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_cycles));
        finish_run("stopped by the watchdog");
      end
    end
  end

  // Case vectors
  logic [39:0] stim [SAMPLE_LIMIT];
  logic [31:0] beats [BEAT_LIMIT];
  logic [31:0] sums [RECORD_LIMIT * 5];
  logic [31:0] meta [16];
  int sample_count;
  int beat_count;
  int record_count;
  int case_spacing;
  int symbol_end [SYMBOL_LIMIT];
  int symbol_total;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int open_sos;
    folder = {"tests/cases/", name, "/"};
    for (int k = 0; k < 16; k++)
      meta[k] = 32'h0;
    sample_count = 0;
    beat_count = 0;
    record_count = 0;
    symbol_total = 0;
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "stim.hex"}) || !file_exists({folder, "llr.hex"})
        || !file_exists({folder, "err.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      finish_run("could not load its case");
    end
    $readmemh({folder, "meta.hex"}, meta);
    sample_count = meta[0];
    beat_count = meta[1];
    record_count = meta[2];
    case_spacing = meta[3];
    if (sample_count > SAMPLE_LIMIT || beat_count > BEAT_LIMIT || record_count > RECORD_LIMIT) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run("could not load its case");
    end
    if (sample_count > 0)
      $readmemh({folder, "stim.hex"}, stim, 0, sample_count - 1);
    if (beat_count > 0)
      $readmemh({folder, "llr.hex"}, beats, 0, beat_count - 1);
    if (record_count > 0)
      $readmemh({folder, "err.hex"}, sums, 0, record_count * 5 - 1);

    // Find where each whole symbol ends
    open_sos = -1;
    for (int k = 0; k < sample_count; k++) begin
      if (stim[k][37])
        open_sos = k;
      if (open_sos >= 0 && k - open_sos == 269 && stim[k][36:32] == stim[open_sos][36:32]) begin
        if (symbol_total < SYMBOL_LIMIT)
          symbol_end[symbol_total] = k;
        symbol_total = symbol_total + 1;
        open_sos = -1;
      end
    end
    note($sformatf("case %s: %0d samples, %0d beats, %0d sum records, spacing %0d", name, sample_count, beat_count,
                   record_count, case_spacing));
  endtask

  // Sample driver
  int feed_first;
  int feed_last;
  int feed_mode;
  int feed_spacing;
  bit feed_go;
  bit feed_stop;
  bit feed_busy;
  int feed_index;
  int accepted_count;
  longint accept_cycle [SAMPLE_LIMIT];

  initial begin : feeder
    int gap;
    bit taken;
    feed_go = 1'b0;
    feed_stop = 1'b0;
    feed_busy = 1'b0;
    feed_index = 0;
    accepted_count = 0;
    smp_valid = 1'b0;
    smp_i = 16'h0;
    smp_q = 16'h0;
    smp_slot = 5'h0;
    smp_sos = 1'b0;
    forever begin
      wait (feed_go);
      feed_go = 1'b0;
      feed_busy = 1'b1;
      @(posedge clk);
      #(DRIVE_SKEW);
      feed_index = feed_first;
      accepted_count = 0;
      gap = 0;
      while (feed_index <= feed_last && !feed_stop) begin
        if (!smp_valid && gap == 0) begin
          smp_valid = 1'b1;
          {smp_sos, smp_slot, smp_i, smp_q} = stim[feed_index][37:0];
        end
        @(negedge clk);
        taken = smp_valid === 1'b1 && smp_ready === 1'b1;
        @(posedge clk);
        #(DRIVE_SKEW);
        if (taken) begin
          accept_cycle[feed_index] = clk_cycle;
          feed_index = feed_index + 1;
          accepted_count = accepted_count + 1;
          smp_valid = 1'b0;
          {smp_sos, smp_slot, smp_i, smp_q} = {$urandom, $urandom};
          gap = next_gap();
        end else if (!smp_valid && gap > 0) begin
          gap = gap - 1;
        end
      end
      smp_valid = 1'b0;
      feed_stop = 1'b0;
      feed_busy = 1'b0;
    end
  end

  function automatic int next_gap();
    int draw;
    if (feed_mode == FEED_SPACED)
      return feed_spacing - 1;
    if (feed_mode == FEED_BURSTY) begin
      draw = $urandom_range(999);
      if (draw < 8)
        return 200 + $urandom_range(400);
      if (draw < 120)
        return 1 + $urandom_range(30);
      return 0;
    end
    return 0;
  endfunction

  task automatic start_feed(input int first, input int last, input int mode, input int spacing);
    feed_first = first;
    feed_last = last;
    feed_mode = mode;
    feed_spacing = spacing < 1 ? 1 : spacing;
    feed_stop = 1'b0;
    feed_go = 1'b1;
    wait (feed_busy);
  endtask

  task automatic stop_feed();
    if (feed_busy) begin
      feed_stop = 1'b1;
      wait (!feed_busy);
    end
  endtask

  // LLR ready driver
  int ready_mode;
  int ready_stall;

  initial begin
    ready_mode = READY_HIGH;
    ready_stall = 0;
    llr_ready = 1'b1;
  end

  always @(posedge clk) begin
    #(DRIVE_SKEW);
    if (ready_mode == READY_HIGH) begin
      llr_ready = 1'b1;
    end else if (ready_mode == READY_LOW) begin
      llr_ready = 1'b0;
    end else if (ready_stall > 0) begin
      ready_stall = ready_stall - 1;
      llr_ready = 1'b0;
    end else begin
      int draw;
      draw = $urandom_range(999);
      if (draw < 4)
        ready_stall = 40 + $urandom_range(400);
      llr_ready = draw >= 420;
    end
  end

  // LLR monitor
  bit monitor_on = 1'b0;
  int beat_index;
  int symbols_seen;
  int checked_beats;
  longint last_llr_last_cycle;
  bit llr_last_seen;
  longint max_symbol_interval;
  longint max_symbol_latency;
  int latency_symbols;
  bit stall_pending;
  logic [31:0] stall_word;

  initial begin
    beat_index = 0;
    symbols_seen = 0;
    checked_beats = 0;
    last_llr_last_cycle = 0;
    llr_last_seen = 1'b0;
    max_symbol_interval = 0;
    max_symbol_latency = 0;
    latency_symbols = 0;
    stall_pending = 1'b0;
    stall_word = 32'h0;
  end

  function automatic string beat_text(input logic [31:0] word);
    return $sformatf("%08h (first %0d last %0d qam %0d slot %0d data %06h)", word, word[31], word[30], word[29],
                     word[28:24], word[23:0]);
  endfunction

  task automatic restart_monitor();
    beat_index = 0;
    symbols_seen = 0;
    llr_last_seen = 1'b0;
    stall_pending = 1'b0;
  endtask

  always @(negedge clk) begin
    logic [31:0] word;
    longint handshake_cycle;
    int symbol_number;
    if (monitor_on) begin
      word = {llr_first, llr_last, llr_qam, llr_slot, llr_data};
      handshake_cycle = clk_cycle + 1;

      // Check that a stalled beat holds
      if (stall_pending && rst_n) begin
        if (llr_valid !== 1'b1)
          fail($sformatf("llr_valid fell before beat %0d was taken", beat_index));
        else if (word !== stall_word)
          fail($sformatf("beat %0d changed while stalled: %s then %s", beat_index, beat_text(stall_word),
                         beat_text(word)));
      end
      stall_pending = llr_valid === 1'b1 && llr_ready !== 1'b1;
      stall_word = word;

      // Compare a taken beat
      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        if (beat_index >= beat_count) begin
          fail($sformatf("beat %0d beyond the %0d beats of the case: %s", beat_index, beat_count, beat_text(word)));
        end else if (word !== beats[beat_index]) begin
          fail($sformatf("beat %0d mismatch: expected %s, seen %s", beat_index, beat_text(beats[beat_index]),
                         beat_text(word)));
        end
        checked_beats = checked_beats + 1;
        beat_index = beat_index + 1;
        if (llr_last === 1'b1) begin
          symbol_number = symbols_seen;
          symbols_seen = symbols_seen + 1;
          if (llr_last_seen && handshake_cycle - last_llr_last_cycle > max_symbol_interval)
            max_symbol_interval = handshake_cycle - last_llr_last_cycle;
          if (symbol_number < symbol_total && symbol_number < SYMBOL_LIMIT
              && accept_cycle_valid(symbol_end[symbol_number])) begin
            if (handshake_cycle - accept_cycle[symbol_end[symbol_number]] > max_symbol_latency)
              max_symbol_latency = handshake_cycle - accept_cycle[symbol_end[symbol_number]];
            latency_symbols = latency_symbols + 1;
          end
          note($sformatf("symbol %0d out (slot %0d), %0d cycles after the previous one", symbol_number, llr_slot,
                         llr_last_seen ? handshake_cycle - last_llr_last_cycle : 0));
          last_llr_last_cycle = handshake_cycle;
          llr_last_seen = 1'b1;
        end
      end
    end
  end

  function automatic bit accept_cycle_valid(input int index);
    return index < accepted_count + feed_first && index >= feed_first;
  endfunction

  // End the run after a timeout with the port state, since every later check would wait as long
  task automatic give_up(input string message);
    fail(message);
    note($sformatf("state: %0d samples accepted (next %0d), smp_ready %b, %0d beats taken, llr_valid %b, %0d symbols out",
                   accepted_count, feed_index, smp_ready, beat_index, llr_valid, symbols_seen));
    finish_run("stopped after a timeout");
  endtask

  task automatic wait_beats(input int count, input longint limit_cycles);
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    while (beat_index < count) begin
      @(negedge clk);
      if (clk_cycle > deadline) begin
        give_up($sformatf("timeout: %0d of %0d beats after %0d cycles", beat_index, count, limit_cycles));
      end
    end
  endtask

  task automatic wait_symbols(input int count, input longint limit_cycles);
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    while (symbols_seen < count) begin
      @(negedge clk);
      if (clk_cycle > deadline) begin
        give_up($sformatf("timeout: %0d of %0d symbols after %0d cycles", symbols_seen, count, limit_cycles));
      end
    end
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(DRIVE_SKEW);
  endtask

  // AHB transfer list
  localparam int XFER_LIMIT = 16;
  logic [11:0] xfer_addr [XFER_LIMIT];
  logic xfer_write [XFER_LIMIT];
  logic [31:0] xfer_wdata [XFER_LIMIT];
  logic [2:0] xfer_size [XFER_LIMIT];
  logic [1:0] xfer_trans [XFER_LIMIT];
  logic xfer_sel [XFER_LIMIT];
  int xfer_other_waits [XFER_LIMIT];
  int xfer_resp [XFER_LIMIT];
  logic [31:0] xfer_rdata [XFER_LIMIT];
  int xfer_waits [XFER_LIMIT];
  longint xfer_done_edge [XFER_LIMIT];
  int xfer_count;
  int max_wait_states;
  int ahb_transfers;

  logic data_owner_dut;
  logic other_ready;

  // Route hready from the slave that owns the data phase
  assign hready = data_owner_dut ? hreadyout : other_ready;

  initial begin
    xfer_count = 0;
    max_wait_states = 0;
    ahb_transfers = 0;
    data_owner_dut = 1'b0;
    other_ready = 1'b1;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = 12'h0;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = 32'h0;
  end

  function automatic string resp_text(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "reset";
    endcase
  endfunction

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
  endtask

  task automatic xfer_clear();
    xfer_count = 0;
  endtask

  task automatic xfer_add(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                          input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                          input logic sel = 1'b1, input int other_waits = 0);
    xfer_addr[xfer_count] = addr;
    xfer_write[xfer_count] = write;
    xfer_wdata[xfer_count] = wdata;
    xfer_size[xfer_count] = size;
    xfer_trans[xfer_count] = trans;
    xfer_sel[xfer_count] = sel;
    xfer_other_waits[xfer_count] = other_waits;
    xfer_count = xfer_count + 1;
  endtask

  task automatic ahb_align();
    if ($realtime < hclk_rise_time + DRIVE_SKEW - 0.001 || $realtime > hclk_rise_time + DRIVE_SKEW + 0.001) begin
      @(posedge hclk);
      #(DRIVE_SKEW);
    end
  endtask

  task automatic present(input int index);
    hsel = xfer_sel[index];
    haddr = xfer_addr[index];
    htrans = xfer_trans[index];
    hwrite = xfer_write[index];
    hsize = xfer_size[index];
  endtask

  // Run the transfer list through the AHB-Lite pipeline
  // Change inputs one skew after the rising edge and sample responses at the falling edge, so no sample races an edge.
  task automatic ahb_execute();
    int address_index;
    int data_index;
    int next_index;
    int other_left;
    int falls_at_start;
    bit ready;
    bit response;
    bit error_first;
    logic [31:0] read_data;
    ahb_align();
    for (int k = 0; k < xfer_count; k++) begin
      xfer_resp[k] = RESP_RESET;
      xfer_waits[k] = 0;
      xfer_rdata[k] = 32'h0;
      xfer_done_edge[k] = 0;
    end
    if (hresetn !== 1'b1 || xfer_count == 0)
      return;
    falls_at_start = hresetn_falls;
    data_index = -1;
    address_index = 0;
    next_index = 1;
    error_first = 1'b0;
    other_left = 0;
    present(0);
    while (address_index >= 0 || data_index >= 0) begin
      @(negedge hclk);
      ready = hready === 1'b1;
      response = hresp === 1'b1;
      read_data = hrdata;
      @(posedge hclk);
      #(DRIVE_SKEW);

      // Abandon the list when the fabric resets
      if (hresetn_falls != falls_at_start || hresetn !== 1'b1) begin
        bus_idle();
        data_owner_dut = 1'b0;
        other_ready = 1'b1;
        return;
      end

      // Finish or extend the data phase
      if (data_index >= 0) begin
        if (!xfer_sel[data_index]) begin
          if (ready)
            xfer_resp[data_index] = RESP_OKAY;
          else
            xfer_waits[data_index] = xfer_waits[data_index] + 1;
        end else if (!ready && response) begin
          if (error_first)
            fail($sformatf("AHB: ERROR first cycle lasted two cycles (address %03h)", xfer_addr[data_index]));
          error_first = 1'b1;
          xfer_waits[data_index] = xfer_waits[data_index] + 1;
        end else if (!ready) begin
          if (error_first)
            fail($sformatf("AHB: ERROR response dropped after its first cycle (address %03h)", xfer_addr[data_index]));
          error_first = 1'b0;
          xfer_waits[data_index] = xfer_waits[data_index] + 1;
        end else begin
          if (response && !error_first)
            fail($sformatf("AHB: one-cycle ERROR response (address %03h)", xfer_addr[data_index]));
          if (!response && error_first)
            fail($sformatf("AHB: ERROR first cycle followed by OKAY (address %03h)", xfer_addr[data_index]));
          xfer_resp[data_index] = response ? RESP_ERROR : RESP_OKAY;
          xfer_rdata[data_index] = read_data;
          error_first = 1'b0;
        end
        if (ready) begin
          xfer_done_edge[data_index] = hclk_cycle;
          ahb_transfers = ahb_transfers + 1;
          if (xfer_sel[data_index] && xfer_waits[data_index] > max_wait_states)
            max_wait_states = xfer_waits[data_index];
          if (xfer_resp[data_index] == RESP_OKAY && xfer_waits[data_index] + 2 > TRANSFER_CYCLES)
            fail($sformatf("AHB: transfer to %03h took %0d cycles from its address phase, over %0d",
                           xfer_addr[data_index], xfer_waits[data_index] + 2, TRANSFER_CYCLES));
        end
      end

      // Advance the pipeline
      if (ready) begin
        data_index = address_index;
        if (data_index >= 0) begin
          data_owner_dut = xfer_sel[data_index];
          hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : $urandom;
          other_left = xfer_sel[data_index] ? 0 : xfer_other_waits[data_index];
          other_ready = other_left == 0;
        end else begin
          data_owner_dut = 1'b0;
          other_ready = 1'b1;
          hwdata = $urandom;
        end
        if (next_index < xfer_count) begin
          present(next_index);
          address_index = next_index;
          next_index = next_index + 1;
        end else begin
          bus_idle();
          address_index = -1;
        end
      end else if (data_index >= 0 && !xfer_sel[data_index]) begin
        other_left = other_left - 1;
        other_ready = other_left <= 0;
      end

      // Give up on a transfer that never ends
      if (data_index >= 0 && xfer_waits[data_index] > AHB_WAIT_LIMIT) begin
        give_up($sformatf("AHB: timeout, no response to %s of %03h after %0d wait states",
                          xfer_write[data_index] ? string'("write") : string'("read"), xfer_addr[data_index], AHB_WAIT_LIMIT));
      end
    end
    data_owner_dut = 1'b0;
    other_ready = 1'b1;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    xfer_clear();
    xfer_add(addr, 1'b0, 32'h0);
    ahb_execute();
    data = xfer_rdata[0];
    resp = xfer_resp[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    xfer_clear();
    xfer_add(addr, 1'b1, data);
    ahb_execute();
    resp = xfer_resp[0];
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    int resp;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read of %03h ended with %s", what, addr, resp_text(resp)));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input string what);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write of %08h to %03h ended with %s", what, data, addr, resp_text(resp)));
  endtask

  // Register dump
  logic [11:0] dump_addr [REGISTER_COUNT];
  logic [31:0] reference_dump [REGISTER_COUNT];
  logic [31:0] current_dump [REGISTER_COUNT];

  initial begin
    dump_addr[0] = ID_ADDR;
    dump_addr[1] = CONTROL_ADDR;
    dump_addr[2] = STATUS_ADDR;
    dump_addr[3] = RESTART_ADDR;
    dump_addr[4] = SYMBOLS_ADDR;
    dump_addr[5] = DROPS_ADDR;
    dump_addr[6] = ERR_SLOT_ADDR;
    dump_addr[7] = ERR_SUM0_ADDR;
    dump_addr[8] = ERR_SUM0_ADDR + 12'h4;
    dump_addr[9] = ERR_SUM0_ADDR + 12'h8;
    dump_addr[10] = ERR_SUM0_ADDR + 12'hC;
  end

  task automatic read_dump(input string what);
    xfer_clear();
    for (int k = 0; k < REGISTER_COUNT; k++)
      xfer_add(dump_addr[k], 1'b0, 32'h0);
    ahb_execute();
    for (int k = 0; k < REGISTER_COUNT; k++) begin
      current_dump[k] = xfer_rdata[k];
      if (xfer_resp[k] != RESP_OKAY)
        fail($sformatf("%s: read of %03h ended with %s", what, dump_addr[k], resp_text(xfer_resp[k])));
    end
  endtask

  task automatic compare_dump(input string what, input int skip_index);
    read_dump(what);
    for (int k = 0; k < REGISTER_COUNT; k++)
      if (k != skip_index && current_dump[k] !== reference_dump[k])
        fail($sformatf("%s: register %03h reads %08h, before %08h", what, dump_addr[k], current_dump[k],
                       reference_dump[k]));
  endtask

  // Poll until the core-ready flag lets transfers through
  task automatic wait_ahb_ready(input string what, output int error_replies);
    logic [31:0] data;
    int resp;
    error_replies = 0;
    forever begin
      ahb_read(STATUS_ADDR, data, resp);
      if (resp == RESP_OKAY) begin
        if (data[0] !== 1'b1 || data[31:8] !== 24'h0)
          fail($sformatf("%s: STATUS reads %08h once transfers are served", what, data));
        return;
      end
      if (resp != RESP_ERROR) begin
        fail($sformatf("%s: STATUS read ended with %s while initializing", what, resp_text(resp)));
        return;
      end
      error_replies = error_replies + 1;
      if (error_replies > 400)
        give_up($sformatf("%s: timeout, transfers still end with ERROR after %0d tries", what, error_replies));
    end
  endtask

  // Core reset with the checks of its quiet period
  bit ready_after_reset;
  longint ready_rise_hclk;
  longint ready_rise_cycle;

  // The core enters reset at the third rising clk edge after rst_n falls, or with the pin in test mode
  // Until then smp_ready and llr_valid may change only at clk edges, which the watch below checks.
  longint reset_fall_cycle = -10;
  bit entry_watch = 1'b0;
  logic ready_after_edge;
  logic valid_after_edge;

  task automatic note_core_fall();
    reset_fall_cycle = clk_cycle;
    entry_watch = test_mode !== 1'b1;
  endtask

  always @(posedge clk) begin
    #(0.5);
    ready_after_edge = smp_ready;
    valid_after_edge = llr_valid;
    if (clk_cycle > reset_fall_cycle + ENTRY_EDGES)
      entry_watch = 1'b0;
  end

  always @(negedge clk) begin
    if (entry_watch && (smp_ready !== ready_after_edge || llr_valid !== valid_after_edge))
      fail("smp_ready or llr_valid changed between clk edges after rst_n fell");
  end

  task automatic wait_core_entry();
    if (test_mode === 1'b1)
      return;
    while (clk_cycle < reset_fall_cycle + ENTRY_EDGES) begin
      @(posedge clk);
      #(0.01);
    end
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(3.1);
    rst_n = 1'b0;
    note_core_fall();
    ready_after_reset = 1'b0;
  endtask

  task automatic quiet_during_reset(input int low_cycles);
    wait_core_entry();
    repeat (low_cycles) begin
      @(negedge clk);
      if (smp_ready !== 1'b0)
        fail("smp_ready is not low while the core is in reset");
      if (llr_valid !== 1'b0)
        fail("llr_valid is not low while the core is in reset");
    end
  endtask

  task automatic watch_init(input longint release_cycle, output int init_cycles, input int first_cycles = INIT_FIRST,
                            input int last_cycles = INIT_LAST);
    forever begin
      @(negedge clk);
      if (smp_ready === 1'b1)
        break;
      if (smp_ready !== 1'b0)
        fail("smp_ready is unknown during initialization");
      if (llr_valid !== 1'b0)
        fail("llr_valid is not low during initialization");
      if (clk_cycle - release_cycle > last_cycles + 200)
        give_up("timeout: smp_ready did not rise after the core reset");
    end
    init_cycles = int'(clk_cycle - release_cycle);
    ready_rise_cycle = clk_cycle + 1;
    ready_rise_hclk = hclk_cycle;
    ready_after_reset = 1'b1;
    if (init_cycles < first_cycles || init_cycles > last_cycles)
      fail($sformatf("smp_ready rose %0d cycles after rst_n was released, outside %0d to %0d", init_cycles,
                     first_cycles, last_cycles));
  endtask

  // Hold rst_n, then release it on an hclk drive point so an AHB access can follow in the first cycle
  // Signal the release with an event rather than an edge of rst_n, because Verilator can miss the design's edge when a new edge wait starts in the same time step.
  event core_released;

  task automatic hold_core_reset(input int low_cycles, output int init_cycles);
    longint release_cycle;
    quiet_during_reset(low_cycles);
    @(posedge hclk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    -> core_released;
    release_cycle = clk_cycle;
    watch_init(release_cycle, init_cycles);
  endtask

  // Access the port during a core initialization, starting in the first hclk cycle after rst_n is released
  task automatic access_during_init(input string what);
    logic [31:0] data;
    int resp;
    int error_replies;
    ahb_write(CONTROL_ADDR, 32'h1, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: write in the first hclk cycle after rst_n ended with %s, not ERROR", what,
                     resp_text(resp)));
    wait_ahb_ready(what, error_replies);
    if (!ready_after_reset)
      fail($sformatf("%s: AHB transfer served before smp_ready rose", what));
    else if (hclk_cycle - ready_rise_hclk > 20)
      fail($sformatf("%s: transfers still ended with ERROR %0d hclk cycles after initialization", what,
                     hclk_cycle - ready_rise_hclk));
    read_check(CONTROL_ADDR, 32'h0, 32'h1, {what, ", CONTROL after a write refused during initialization"});
    note($sformatf("%s: %0d transfers ended with ERROR before the core-ready flag rose", what, error_replies + 1));
  endtask

  // Reset both domains at power-on
  task automatic power_on_reset();
    int init_cycles;
    int error_replies;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // Let the core reset synchronizer release before asserting rst_n. A
    // two-state simulator starts its output low, and only its falling edge
    // resets the registers whose clock gates are closed.
    repeat (4) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    note_core_fall();
    hresetn = 1'b0;
    ready_after_reset = 1'b0;
    repeat (6) @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    fork
      hold_core_reset(4, init_cycles);
      begin
        wait (ready_after_reset);
        wait_ahb_ready("power-on", error_replies);
      end
    join
    note($sformatf("initialized %0d cycles after rst_n was released", init_cycles));
  endtask

  // Snapshot of the error sums
  logic [31:0] snap_slot_word;
  logic [31:0] snap_sum [4];
  bit snap_consistent;
  bit snap_ok;
  int seq_base;
  int checked_records;
  int snapshot_reads;

  initial begin
    checked_records = 0;
    snapshot_reads = 0;
    seq_base = 0;
  end

  task automatic read_snapshot();
    xfer_clear();
    xfer_add(ERR_SLOT_ADDR, 1'b0, 32'h0);
    for (int k = 0; k < 4; k++)
      xfer_add(ERR_SUM0_ADDR + 12'(4 * k), 1'b0, 32'h0);
    xfer_add(ERR_SLOT_ADDR, 1'b0, 32'h0);
    ahb_execute();
    snap_ok = 1'b1;
    for (int k = 0; k < 6; k++)
      if (xfer_resp[k] != RESP_OKAY) begin
        snap_ok = 1'b0;
        fail($sformatf("read of %03h ended with %s", xfer_addr[k], resp_text(xfer_resp[k])));
      end
    snap_slot_word = xfer_rdata[0];
    for (int k = 0; k < 4; k++)
      snap_sum[k] = xfer_rdata[k + 1];
    snap_consistent = xfer_rdata[0] === xfer_rdata[5];
    snapshot_reads = snapshot_reads + 1;
  endtask

  task automatic take_seq_base(input bit after_reset);
    read_snapshot();
    seq_base = snap_slot_word[15:8];
    if (after_reset && snap_ok && (snap_slot_word !== 32'h0 || snap_sum[0] !== 32'h0 || snap_sum[1] !== 32'h0
                                   || snap_sum[2] !== 32'h0 || snap_sum[3] !== 32'h0))
      fail($sformatf("snapshot after reset: ERR_SLOT %08h, sums %08h %08h %08h %08h, reset value 0", snap_slot_word,
                     snap_sum[0], snap_sum[1], snap_sum[2], snap_sum[3]));
  endtask

  function automatic int seq_of_record(input int record);
    return (seq_base + record + 1) & 255;
  endfunction

  task automatic compare_record(input int record, input string what);
    if (record >= record_count) begin
      fail($sformatf("%s: snapshot number %0d beyond the %0d records of the case", what, record, record_count));
      return;
    end
    if (snap_slot_word[4:0] !== sums[5 * record][4:0])
      fail($sformatf("%s: record %0d slot %0d, expected %0d", what, record, snap_slot_word[4:0],
                     sums[5 * record][4:0]));
    for (int k = 0; k < 4; k++)
      if (snap_sum[k] !== sums[5 * record + 1 + k])
        fail($sformatf("%s: record %0d ERR_SUM%0d %08h, expected %08h", what, record, k, snap_sum[k],
                       sums[5 * record + 1 + k]));
  endtask

  // Wait for a symbol's snapshot and compare it with its record
  task automatic check_record(input int record);
    int seq;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_snapshot();
      if (!snap_ok)
        return;
      if (snap_consistent) begin
        seq = snap_slot_word[15:8];
        if (seq == seq_of_record(record)) begin
          compare_record(record, "sums");
          checked_records = checked_records + 1;
          return;
        end
        if (seq != seq_of_record(record - 1)) begin
          fail($sformatf("sums: sequence number %0d while waiting for record %0d (sequence %0d)", seq, record,
                         seq_of_record(record)));
          return;
        end
      end
      hclk_wait(10);
    end
    give_up($sformatf("sums: timeout, no snapshot of record %0d", record));
  endtask

  // Check each record as its symbol leaves
  task automatic check_records(input int first, input int last, input longint limit_cycles);
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    for (int record = first; record <= last; record++) begin
      while (symbols_seen <= record && clk_cycle < deadline)
        hclk_wait(1);
      if (symbols_seen <= record) begin
        read_dump("after the timeout");
        note($sformatf("registers: STATUS %08h RESTART %08h SYMBOLS %0d DROPS %0d ERR_SLOT %08h", current_dump[2],
                       current_dump[3], current_dump[4], current_dump[5], current_dump[6]));
        give_up($sformatf("timeout: symbol %0d never ended", record));
      end
      check_record(record);
    end
  endtask

  // Check that nothing follows the last beat
  task automatic check_quiet_tail(input int cycles);
    int beats_before;
    beats_before = checked_beats;
    clk_wait(cycles);
    if (checked_beats != beats_before)
      fail($sformatf("%0d beats after the end of the case", checked_beats - beats_before));
  endtask

  task automatic check_counters(input int symbols, input int drops, input string what);
    read_check(SYMBOLS_ADDR, symbols, 32'hFFFF_FFFF, {what, ", SYMBOLS"});
    read_check(DROPS_ADDR, drops, 32'hFFFF_FFFF, {what, ", DROPS"});
    read_check(STATUS_ADDR, 32'h1, 32'hFFFF_FF07, {what, ", STATUS when idle"});
  endtask

  function automatic longint stream_cycles(input int spacing);
    return longint'(sample_count) * (spacing > 0 ? spacing : 3) + longint'(symbol_total + 2) * 14000 + 20000;
  endfunction

  // Stream a case and check every beat and record
  task automatic stream_case(input int mode, input int spacing);
    longint limit;
    limit = stream_cycles(mode == FEED_SPACED ? spacing : 0);
    watchdog_cycles = clk_cycle + limit + 20000;
    take_seq_base(1'b1);
    restart_monitor();
    monitor_on = 1'b1;
    start_feed(0, sample_count - 1, mode, spacing);
    check_records(0, record_count - 1, limit);
    wait_beats(beat_count, limit);
    check_quiet_tail(2000);
  endtask

  // Run: workload
  task automatic run_workload();
    load_case(case_name);
    power_on_reset();
    stream_case(FEED_SATURATED, 0);
    check_counters(record_count, int'(meta[4]), "after the stream");
    $display("FIGURE symbol_cycles %0d", max_symbol_interval);
    finish_run($sformatf("saturated input: %0d of %0d beats and %0d of %0d sum records checked, symbol_cycles %0d",
                         checked_beats, beat_count, checked_records, record_count, max_symbol_interval));
  endtask

  // Run: nominal
  task automatic run_nominal();
    int spacing;
    load_case(case_name);
    spacing = case_spacing > 0 ? case_spacing : 60;
    power_on_reset();
    stream_case(FEED_SPACED, spacing);
    check_counters(record_count, int'(meta[4]), "after the stream");
    if (latency_symbols != symbol_total)
      fail($sformatf("latency measured on %0d of %0d symbols", latency_symbols, symbol_total));
    $display("FIGURE symbol_latency %0d", max_symbol_latency);
    finish_run($sformatf("one sample every %0d cycles: %0d beats and %0d sum records checked, symbol_latency %0d",
                         spacing, checked_beats, checked_records, max_symbol_latency));
  endtask

  // Run: backpressure
  // Stop the output long enough for both receive buffers to fill
  task automatic long_stall(output bit input_blocked);
    input_blocked = 1'b0;
    wait_beats(2 * 162 + 50, stream_cycles(0));
    ready_mode = READY_LOW;
    note("llr_ready held low for 20000 cycles");
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (smp_ready === 1'b0 && cycle > 10000)
        input_blocked = 1'b1;
    end
    clk_wait(1);
    ready_mode = READY_RANDOM;
  endtask

  task automatic run_backpressure();
    bit input_blocked;
    load_case(case_name);
    power_on_reset();
    ready_mode = READY_RANDOM;
    fork
      stream_case(FEED_BURSTY, 0);
      long_stall(input_blocked);
    join
    ready_mode = READY_HIGH;
    if (!input_blocked)
      fail("smp_ready stayed high through a 20000-cycle output stall");
    check_counters(record_count, int'(meta[4]), "after the stream");
    finish_run($sformatf("bursty input, random llr_ready and a long stall that blocked the input: %0d beats held and checked, %0d sum records",
                         checked_beats, checked_records));
  endtask

  // Run: malformed
  task automatic run_malformed();
    load_case(case_name);
    power_on_reset();
    stream_case(case_spacing > 0 ? FEED_SPACED : FEED_SATURATED, case_spacing);
    check_counters(record_count, int'(meta[4]), "after the malformed stream");
    finish_run($sformatf("malformed framing: %0d beats, %0d sum records and DROPS = %0d checked", checked_beats,
                         checked_records, meta[4]));
  endtask

  // Run: core_reset
  task automatic core_reset_event(input string what);
    int init_cycles;
    stop_feed();
    assert_core_reset();
    note($sformatf("rst_n asserted %s", what));

    // Check the beats taken until the core enters reset against the old stream
    wait_core_entry();
    monitor_on = 1'b0;
    restart_monitor();

    // Offer the replay's first sample throughout the reset
    start_feed(0, sample_count - 1, FEED_SATURATED, 0);
    fork
      hold_core_reset(20, init_cycles);
      begin
        @(core_released);
        access_during_init(what);
      end
    join
    monitor_on = 1'b1;
    note($sformatf("initialized again after %0d cycles", init_cycles));
    check_first_acceptance();
  endtask

  // Reset the core with the synchronizer bypassed
  // Accept smp_ready two cycles earlier than in func, because test_mode removes the two synchronizer edges.
  task automatic test_mode_reset();
    int init_cycles;
    int error_replies;
    longint release_cycle;
    write_check(CONTROL_ADDR, 32'h1, "set HOLD before the test-mode reset");

    // Enter test mode with scan shift off
    scan_en = 1'b0;
    test_mode = 1'b1;
    clk_wait(4);

    // Pulse rst_n and wait for the initialization
    assert_core_reset();
    note("rst_n asserted with test_mode = 1");
    quiet_during_reset(4);
    clk_wait(1);
    rst_n = 1'b1;
    release_cycle = clk_cycle;
    watch_init(release_cycle, init_cycles, INIT_FIRST - 2, INIT_LAST);
    note($sformatf("initialized %0d cycles after rst_n was released in test mode", init_cycles));

    // Leave test mode and check that the registers were reset
    clk_wait(4);
    test_mode = 1'b0;
    wait_ahb_ready("after the test-mode reset", error_replies);
    read_check(CONTROL_ADDR, 32'h0, 32'hFFFF_FFFF, "CONTROL after the test-mode reset");
  endtask

  task automatic run_core_reset();
    longint limit;
    load_case(case_name);
    if (symbol_total < 3)
      fail("core_reset needs a case of at least three symbols");
    power_on_reset();
    test_mode_reset();
    limit = stream_cycles(0);
    watchdog_cycles = clk_cycle + 3 * limit;
    restart_monitor();
    monitor_on = 1'b1;
    start_feed(0, sample_count - 1, FEED_SATURATED, 0);

    // Reset while the second symbol is received
    while (accepted_count < 400)
      clk_wait(1);
    core_reset_event("in mid-traffic");

    // Reset inside the second symbol's LLR burst
    wait_beats(beat_count > 243 ? 243 : beat_count, limit);
    core_reset_event($sformatf("after beat %0d, inside a burst", beat_index));

    // Replay to the end
    take_seq_base(1'b1);
    check_records(0, record_count - 1, limit);
    wait_beats(beat_count, limit);
    check_quiet_tail(2000);
    check_counters(record_count, int'(meta[4]), "after the replay");
    finish_run($sformatf("a test-mode reset and two core resets (mid-traffic, mid-burst): quiet ports, ERROR until ready, replay gave %0d beats and %0d records",
                         checked_beats, checked_records));
  endtask

  // Check that the sample held through the reset is taken at the first edge that sees smp_ready
  task automatic check_first_acceptance();
    while (accepted_count == 0 && clk_cycle < ready_rise_cycle + 4)
      clk_wait(1);
    if (accepted_count == 0 || accept_cycle[0] != ready_rise_cycle)
      fail("the sample offered through the reset was not taken in the first cycle of smp_ready");
  endtask

  // Run: fabric_reset
  task automatic fabric_reset_event(input int low_cycles, input bit short_pulse);
    @(posedge hclk);
    #(7.0);
    hresetn = 1'b0;
    if (short_pulse) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("hreadyout is not high or hresp not low while hresetn is asserted");
      @(posedge hclk);
      #(DRIVE_SKEW);
    end else begin
      repeat (low_cycles) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail("hreadyout is not high or hresp not low while hresetn is asserted");
      end
      @(posedge hclk);
      #(DRIVE_SKEW);
    end
    hresetn = 1'b1;
  endtask

  task automatic run_fabric_reset();
    longint limit;
    int symbols_before;
    load_case(case_name);
    if (symbol_total < 4)
      fail("fabric_reset needs a case of at least four symbols");
    power_on_reset();
    limit = stream_cycles(0);
    watchdog_cycles = clk_cycle + limit + 20000;
    write_check(CONTROL_ADDR, 32'h1, "set HOLD");
    restart_monitor();
    monitor_on = 1'b1;
    start_feed(0, sample_count - 1, FEED_SATURATED, 0);

    // Reset the fabric while the first symbol is processed, then read in the first cycle
    clk_wait(1500);
    fabric_reset_event(8, 1'b0);
    note("hresetn released, reading CONTROL in the first cycle");
    read_check(CONTROL_ADDR, 32'h1, 32'h1, "first read after hresetn, CONTROL kept");
    read_check(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after hresetn");

    // Pulse hresetn inside the second symbol's burst, then write in the first cycle
    wait_beats(162 + 40, limit);
    symbols_before = symbols_seen;
    fabric_reset_event(0, 1'b1);
    note("short hresetn pulse, writing CONTROL in the first cycle");
    write_check(CONTROL_ADDR, 32'h0, "first write after a short hresetn pulse");
    read_check(CONTROL_ADDR, 32'h0, 32'h1, "CONTROL after the first write");

    // Reset the fabric between symbols, then write in the first cycle
    wait_symbols(3, limit);
    fabric_reset_event(3, 1'b0);
    write_check(CONTROL_ADDR, 32'h1, "first write after hresetn");
    read_check(CONTROL_ADDR, 32'h1, 32'h1, "CONTROL after the first write");
    write_check(CONTROL_ADDR, 32'h0, "clear HOLD");

    // Finish the stream and check the last snapshot
    wait_beats(beat_count, limit);
    check_quiet_tail(2000);
    read_snapshot();
    if (snap_ok)
      compare_record(record_count - 1, "last snapshot after the fabric resets");
    check_counters(record_count, int'(meta[4]), "after the stream");
    finish_run($sformatf("three hresetn events in traffic: %0d beats unchanged, CONTROL kept, first-cycle accesses served",
                         checked_beats));
  endtask

  // Run: reset_sweep
  int sweep_resp;
  longint sweep_done_edge;
  longint sweep_entry_edge;

  task automatic sweep_write(input logic [31:0] data);
    ahb_write(CONTROL_ADDR, data, sweep_resp);
    sweep_done_edge = xfer_done_edge[0];
  endtask

  // A low_cycles of 0 gives the shortest rst_n pulse that the ports and registers document allows
  task automatic sweep_core_point(input int offset, input int low_cycles);
    string what;
    int init_cycles;
    longint start_edge;
    longint release_cycle;
    int error_replies;
    if (low_cycles == 0)
      what = $sformatf("rst_n at handshake cycle %0d, shortest pulse", offset);
    else
      what = $sformatf("rst_n at handshake cycle %0d, %0d clk cycles low in reset", offset, low_cycles);
    ahb_align();
    start_edge = hclk_cycle;
    release_cycle = 0;
    fork
      sweep_write(32'h1);
      begin
        while (hclk_cycle < start_edge + offset)
          @(posedge hclk);
        #(7.0);
        rst_n = 1'b0;
        note_core_fall();
        ready_after_reset = 1'b0;
        fork
          begin
            wait_core_entry();
            sweep_entry_edge = hclk_cycle;
          end
          begin
            if (low_cycles == 0) begin
              #(RESET_LOW_MIN + 0.7);
              rst_n = 1'b1;
              release_cycle = clk_cycle;
            end
          end
        join
      end
    join

    // Count hclk edges from the core's entry into reset, before which the core may still do the write
    if (sweep_resp == RESP_OKAY && sweep_done_edge > sweep_entry_edge + 3)
      fail($sformatf("%s: write ended OKAY %0d hclk edges after the core entered reset", what,
                     sweep_done_edge - sweep_entry_edge));
    if (sweep_resp != RESP_OKAY && sweep_resp != RESP_ERROR)
      fail($sformatf("%s: write ended with %s", what, resp_text(sweep_resp)));
    if (sweep_done_edge > sweep_entry_edge + 8)
      fail($sformatf("%s: write still waiting %0d hclk edges after the core entered reset", what,
                     sweep_done_edge - sweep_entry_edge));
    note($sformatf("%s: write ended %s at edge %0d from the core's entry into reset", what, resp_text(sweep_resp),
                   sweep_done_edge - sweep_entry_edge));

    // Wait for the initialization, with an access in the first cycle after a held reset
    if (low_cycles == 0) begin
      fork
        watch_init(release_cycle, init_cycles);
        wait_ahb_ready(what, error_replies);
      join
      read_check(CONTROL_ADDR, 32'h0, 32'h1, {what, ", CONTROL after the reset"});
    end else begin
      fork
        hold_core_reset(low_cycles, init_cycles);
        begin
          @(core_released);
          access_during_init(what);
        end
      join
    end
    compare_dump(what, -1);
  endtask

  task automatic sweep_fabric_point(input int offset, input bit short_pulse, input logic [31:0] control_before,
                                    input bit first_is_write);
    string what;
    longint start_edge;
    logic [31:0] data;
    int resp;
    what = $sformatf("hresetn at handshake cycle %0d, %s, CONTROL %0d then 1", offset,
                     short_pulse ? string'("short pulse") : string'("three cycles"), control_before);
    write_check(CONTROL_ADDR, control_before, what);
    ahb_align();
    start_edge = hclk_cycle;
    fork
      sweep_write(32'h1);
      begin
        while (hclk_cycle < start_edge + offset)
          @(posedge hclk);
        fabric_reset_event(3, short_pulse);
      end
    join

    // Access the port in the first cycle after the release
    if (first_is_write) begin
      write_check(CONTROL_ADDR, control_before, {what, ", first write after release"});
      read_check(CONTROL_ADDR, control_before, 32'h1, {what, ", CONTROL after the first write"});
    end else begin
      ahb_read(CONTROL_ADDR, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: first read after release ended with %s", what, resp_text(resp)));
      else if (control_before == 32'h1 && data[0] !== 1'b1)
        fail($sformatf("%s: CONTROL reads %08h, neither the old nor the written value", what, data));
      else if (data[0] === 1'bx)
        fail($sformatf("%s: CONTROL reads unknown", what));
      else
        note($sformatf("%s: write ended %s, CONTROL reads %0d after the reset", what, resp_text(sweep_resp), data[0]));
    end
    compare_dump(what, 1);
  endtask

  task automatic run_reset_sweep();
    int points;
    watchdog_cycles = 600000;
    power_on_reset();
    read_dump("after power-on");
    for (int k = 0; k < REGISTER_COUNT; k++)
      reference_dump[k] = current_dump[k];
    points = 0;

    // Assert rst_n at each cycle of a write handshake
    for (int offset = 0; offset < 10; offset++) begin
      sweep_core_point(offset, 12);
      points = points + 1;
    end
    for (int offset = 0; offset < 10; offset = offset + 3) begin
      sweep_core_point(offset, 0);
      points = points + 1;
    end
    note($sformatf("%0d core reset points done", points));

    // Assert hresetn at each cycle of a write handshake
    for (int offset = 0; offset < 10; offset++) begin
      sweep_fabric_point(offset, 1'b0, 32'(offset & 1), offset[1]);
      sweep_fabric_point(offset, 1'b1, 32'(~offset & 1), ~offset[1]);
      points = points + 2;
    end
    write_check(CONTROL_ADDR, 32'h0, "clear CONTROL");
    compare_dump("after the sweep", -1);
    finish_run($sformatf("%0d reset points across write handshakes: responses, quiet ports, first-cycle accesses and registers checked",
                         points));
  endtask

  // Address bit probes
  function automatic bit is_mapped(input logic [11:0] addr);
    for (int k = 0; k < REGISTER_COUNT; k++)
      if (dump_addr[k] == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_probe_list(input int bit_index, input string what);
    for (int n = 0; n < xfer_count; n++)
      if (xfer_resp[n] != RESP_OKAY)
        fail($sformatf("%s, haddr[%0d]: %s of %03h ended with %s", what, bit_index,
                       xfer_write[n] ? string'("write") : string'("read"), xfer_addr[n], resp_text(xfer_resp[n])));
      else if (!xfer_write[n] && xfer_rdata[n] !== 32'h0)
        fail($sformatf("%s, haddr[%0d]: read of %03h gave %08h, expected 0", what, bit_index, xfer_addr[n],
                       xfer_rdata[n]));
  endtask

  // Access every unmapped address that differs from a register in one bit of haddr[11:2]
  // Hold CONTROL at 1 during the reads, so that an alias onto it reads nonzero like ID and STATUS.
  task automatic probe_address_bits();
    logic [11:0] neighbour;
    int reads;
    int writes;
    reads = 0;
    writes = 0;

    // Read each neighbour
    write_check(CONTROL_ADDR, 32'h1, "set HOLD before the address probes");
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      xfer_clear();
      for (int k = 0; k < REGISTER_COUNT; k++) begin
        neighbour = dump_addr[k] ^ (12'h1 << bit_index);
        if (!is_mapped(neighbour))
          xfer_add(neighbour, 1'b0, 32'h0);
      end
      ahb_execute();
      check_probe_list(bit_index, "unmapped neighbour read");
      reads = reads + xfer_count;
    end
    write_check(CONTROL_ADDR, 32'h0, "clear HOLD after the address probes");

    // Write each neighbour, then read CONTROL and RESTART back
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      for (int k = 0; k < REGISTER_COUNT; k++) begin
        neighbour = dump_addr[k] ^ (12'h1 << bit_index);
        if (is_mapped(neighbour))
          continue;
        xfer_clear();
        xfer_add(neighbour, 1'b1, 32'hFFFF_FFFF);
        xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
        xfer_add(RESTART_ADDR, 1'b0, 32'h0);
        ahb_execute();
        check_probe_list(bit_index, "unmapped neighbour write");
        writes = writes + 1;
      end
    end
    note($sformatf("%0d reads and %0d writes one address bit away from a register: read 0, nothing changed", reads,
                   writes));
  endtask

  // Run: ahb
  task automatic run_ahb();
    logic [2:0] bad_size [4];
    logic [11:0] unmapped [7];
    logic [11:0] read_only [9];
    logic [31:0] data;
    int resp;
    watchdog_cycles = 200000;
    power_on_reset();
    read_check(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_check(STATUS_ADDR, 32'h1, 32'hFFFF_FF07, "STATUS after initialization");
    read_dump("after power-on");
    for (int k = 0; k < REGISTER_COUNT; k++)
      reference_dump[k] = current_dump[k];
    for (int k = 1; k < REGISTER_COUNT; k++)
      if (reference_dump[k] !== (k == 2 ? 32'h1 : 32'h0))
        fail($sformatf("register %03h reads %08h after reset and initialization", dump_addr[k], reference_dump[k]));

    // Read and write CONTROL
    write_check(CONTROL_ADDR, 32'h1, "CONTROL write");
    read_check(CONTROL_ADDR, 32'h1, 32'hFFFF_FFFF, "CONTROL read back");
    write_check(CONTROL_ADDR, 32'hFFFF_FFFE, "CONTROL write");
    read_check(CONTROL_ADDR, 32'h0, 32'hFFFF_FFFF, "CONTROL read back, reserved bits");
    write_check(CONTROL_ADDR, 32'hFFFF_FFFF, "CONTROL write");
    read_check(CONTROL_ADDR, 32'h1, 32'hFFFF_FFFF, "CONTROL read back, reserved bits");
    write_check(CONTROL_ADDR, 32'h0, "CONTROL write");
    note("CONTROL reads back");

    // Refuse sizes other than a word
    bad_size[0] = SIZE_BYTE;
    bad_size[1] = SIZE_HALF;
    bad_size[2] = SIZE_DOUBLE;
    bad_size[3] = 3'b101;
    for (int k = 0; k < 4; k++) begin
      xfer_clear();
      xfer_add(CONTROL_ADDR, 1'b1, 32'hFFFF_FFFF, bad_size[k]);
      xfer_add(CONTROL_ADDR, 1'b0, 32'h0, bad_size[k]);
      xfer_add(CONTROL_ADDR + 12'h2, 1'b1, 32'hFFFF_FFFF, bad_size[k]);
      ahb_execute();
      for (int n = 0; n < 3; n++)
        if (xfer_resp[n] != RESP_ERROR)
          fail($sformatf("size %0d transfer %0d to %03h ended with %s, not ERROR", bad_size[k], n, xfer_addr[n],
                         resp_text(xfer_resp[n])));
    end

    // Refuse misaligned words
    for (int offset = 1; offset < 4; offset++) begin
      xfer_clear();
      xfer_add(CONTROL_ADDR + 12'(offset), 1'b1, 32'hFFFF_FFFF);
      xfer_add(ID_ADDR + 12'(offset), 1'b0, 32'h0);
      xfer_add(RESTART_ADDR + 12'(offset), 1'b1, 32'hFFFF_FFFF);
      ahb_execute();
      for (int n = 0; n < 3; n++)
        if (xfer_resp[n] != RESP_ERROR)
          fail($sformatf("misaligned transfer to %03h ended with %s, not ERROR", xfer_addr[n], resp_text(xfer_resp[n])));
    end
    compare_dump("after refused transfers", -1);
    note("byte, halfword and misaligned transfers refused");

    // Mix an ERROR into back-to-back transfers
    xfer_clear();
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    xfer_add(ID_ADDR, 1'b0, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h0, SIZE_BYTE);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    xfer_add(STATUS_ADDR, 1'b0, 32'h0);
    ahb_execute();
    if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_OKAY || xfer_resp[2] != RESP_OKAY
        || xfer_resp[3] != RESP_ERROR || xfer_resp[4] != RESP_OKAY || xfer_resp[5] != RESP_OKAY
        || xfer_resp[6] != RESP_OKAY || xfer_resp[7] != RESP_OKAY)
      fail($sformatf("back-to-back responses %s %s %s %s %s %s %s %s", resp_text(xfer_resp[0]),
                     resp_text(xfer_resp[1]), resp_text(xfer_resp[2]), resp_text(xfer_resp[3]),
                     resp_text(xfer_resp[4]), resp_text(xfer_resp[5]), resp_text(xfer_resp[6]),
                     resp_text(xfer_resp[7])));
    if (xfer_rdata[1][0] !== 1'b1 || xfer_rdata[2] !== ID_VALUE || xfer_rdata[4][0] !== 1'b1
        || xfer_rdata[6][0] !== 1'b0 || xfer_rdata[7][2:0] !== 3'b001)
      fail($sformatf("back-to-back read data %08h %08h %08h %08h %08h", xfer_rdata[1], xfer_rdata[2],
                     xfer_rdata[4], xfer_rdata[6], xfer_rdata[7]));
    note("back-to-back transfers served in order");

    // Check that IDLE and BUSY get a zero-wait OKAY and change nothing
    xfer_clear();
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1, SIZE_WORD, TRANS_IDLE);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1, SIZE_WORD, TRANS_BUSY);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1, SIZE_BYTE, TRANS_IDLE);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h0, SIZE_WORD, TRANS_IDLE);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0, SIZE_WORD, TRANS_BUSY);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h0);
    ahb_execute();
    for (int n = 0; n < 9; n++)
      if (xfer_resp[n] != RESP_OKAY)
        fail($sformatf("IDLE/BUSY sequence transfer %0d ended with %s", n, resp_text(xfer_resp[n])));
    for (int n = 0; n < 9; n++)
      if (xfer_trans[n] != TRANS_NONSEQ && xfer_waits[n] != 0)
        fail($sformatf("%s transfer %0d got %0d wait states", xfer_trans[n] == TRANS_IDLE ? "IDLE" : "BUSY", n,
                       xfer_waits[n]));
    if (xfer_rdata[3][0] !== 1'b0 || xfer_rdata[7][0] !== 1'b1)
      fail($sformatf("IDLE or BUSY changed CONTROL: read %08h then %08h, expected 0 then 1", xfer_rdata[3],
                     xfer_rdata[7]));
    note("IDLE and BUSY ignored with zero wait states");

    // Send transfers to another slave, also while it stalls the bus
    xfer_clear();
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b0, 0);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b0, 3);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 2);
    xfer_add(STATUS_ADDR, 1'b0, 32'h0);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b0, 4);
    xfer_add(CONTROL_ADDR, 1'b1, 32'h1);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b0, 5);
    xfer_add(CONTROL_ADDR, 1'b0, 32'h0);
    ahb_execute();
    for (int n = 0; n < 9; n++)
      if (xfer_resp[n] != RESP_OKAY)
        fail($sformatf("hsel sequence transfer %0d ended with %s", n, resp_text(xfer_resp[n])));
    if (xfer_rdata[1][0] !== 1'b0 || xfer_rdata[4][2:0] !== 3'b001 || xfer_rdata[8][0] !== 1'b1)
      fail($sformatf("hsel low changed CONTROL or a stalled bus lost a transfer: %08h %08h %08h", xfer_rdata[1],
                     xfer_rdata[4], xfer_rdata[8]));
    write_check(CONTROL_ADDR, 32'h0, "CONTROL write");
    note("transfers with hsel low ignored, wait states of another slave honoured");

    // Write and read unmapped addresses
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h034;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h804;
    unmapped[6] = 12'hFFC;
    for (int k = 0; k < 7; k++) begin
      write_check(unmapped[k], 32'hFFFF_FFFF, "unmapped write");
      read_check(unmapped[k], 32'h0, 32'hFFFF_FFFF, "unmapped read");
    end
    probe_address_bits();

    // Write the read-only registers
    read_only[0] = ID_ADDR;
    read_only[1] = STATUS_ADDR;
    read_only[2] = SYMBOLS_ADDR;
    read_only[3] = DROPS_ADDR;
    read_only[4] = ERR_SLOT_ADDR;
    for (int k = 0; k < 4; k++)
      read_only[5 + k] = ERR_SUM0_ADDR + 12'(4 * k);
    for (int k = 0; k < 9; k++)
      write_check(read_only[k], 32'hFFFF_FFFF, "read-only write");
    compare_dump("after unmapped and read-only writes", -1);
    note("unmapped addresses read 0, read-only registers kept");

    // Apply a restart while idle
    write_check(RESTART_ADDR, 32'h0000_0020, "RESTART write");
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_read(RESTART_ADDR, data, resp);
      if (resp == RESP_OKAY && data == 32'h0)
        break;
      if (attempt == 19)
        fail($sformatf("RESTART pending mask %08h not cleared while idle", data));
    end
    read_check(STATUS_ADDR, 32'h1, 32'hFFFF_FF07, "STATUS after the restart");
    compare_dump("after the restart", -1);
    finish_run($sformatf("%0d transfers: ID, CONTROL, ERROR on sizes and alignment, pipelining, IDLE, BUSY, hsel, unmapped, read-only; most wait states %0d",
                         ahb_transfers, max_wait_states));
  endtask

  // Run: snapshot
  task automatic snapshot_reads_during(input int record, input int next_symbols);
    int reads;
    reads = 0;
    while (symbols_seen < next_symbols && beat_index < beat_count) begin
      read_snapshot();
      if (snap_ok && snap_consistent) begin
        if (snap_slot_word[15:8] == seq_of_record(record))
          compare_record(record, $sformatf("read during symbol %0d", record + 1));
        else if (snap_slot_word[15:8] == seq_of_record(record + 1))
          compare_record(record + 1, "read at a symbol end");
        else
          fail($sformatf("snapshot sequence %0d during symbol %0d, expected %0d", snap_slot_word[15:8], record + 1,
                         seq_of_record(record)));
        reads = reads + 1;
      end
      hclk_wait(20 + $urandom_range(300));
    end
    note($sformatf("%0d snapshot reads while symbol %0d was processed", reads, record + 1));
  endtask

  task automatic run_snapshot();
    longint limit;
    logic [31:0] held_slot;
    logic [31:0] held_sum [4];
    load_case(case_name);
    if (record_count < 5)
      fail("snapshot needs a case of at least five records");
    power_on_reset();
    limit = stream_cycles(0);
    watchdog_cycles = clk_cycle + limit + 20000;
    take_seq_base(1'b1);
    restart_monitor();
    monitor_on = 1'b1;
    start_feed(0, sample_count - 1, FEED_SATURATED, 0);

    // Read the previous symbol's sums while the next one is processed
    for (int record = 0; record < 2; record++) begin
      wait_symbols(record + 1, limit);
      check_record(record);
      snapshot_reads_during(record, record + 2);
    end

    // Hold the snapshot over the end of the third symbol
    wait_symbols(3, limit);
    check_record(2);
    write_check(CONTROL_ADDR, 32'h1, "set HOLD");
    read_snapshot();
    held_slot = snap_slot_word;
    for (int k = 0; k < 4; k++)
      held_sum[k] = snap_sum[k];
    wait_symbols(4, limit);
    hclk_wait(200);
    read_snapshot();
    if (snap_slot_word !== held_slot || snap_sum[0] !== held_sum[0] || snap_sum[1] !== held_sum[1]
        || snap_sum[2] !== held_sum[2] || snap_sum[3] !== held_sum[3])
      fail($sformatf("snapshot changed over a symbol end with HOLD set: ERR_SLOT %08h then %08h", held_slot,
                     snap_slot_word));
    note("HOLD kept the snapshot over a symbol end");

    // Release HOLD and see exactly one more copy
    write_check(CONTROL_ADDR, 32'h0, "clear HOLD");
    wait_symbols(5, limit);
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_snapshot();
      if (snap_consistent && snap_slot_word[15:8] != held_slot[15:8])
        break;
      hclk_wait(10);
    end
    if (snap_slot_word[15:8] != ((held_slot[15:8] + 1) & 255))
      fail($sformatf("sequence number %0d after one copy, before %0d", snap_slot_word[15:8], held_slot[15:8]));
    compare_record(4, "first copy after HOLD");
    wait_beats(beat_count, limit);
    check_quiet_tail(2000);
    finish_run($sformatf("%0d snapshot reads: previous symbol during the passes, HOLD over a symbol end, sequence number; %0d beats checked",
                         snapshot_reads, checked_beats));
  endtask

  // Run: restart
  task automatic wait_restart_clear(input string what);
    logic [31:0] data;
    int resp;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_read(RESTART_ADDR, data, resp);
      if (resp == RESP_OKAY && data == 32'h0)
        return;
    end
    fail($sformatf("%s: RESTART pending mask %08h not cleared while idle", what, data));
  endtask

  task automatic run_restart();
    longint limit;
    int boundary;
    int restart_slot;
    int boundary_sample;
    load_case(case_name);
    boundary = int'(meta[5]);
    restart_slot = int'(meta[6]) & 31;
    if (boundary < 1 || boundary >= symbol_total || boundary > record_count)
      give_up($sformatf("restart case gives boundary %0d for %0d symbols", boundary, symbol_total));
    power_on_reset();
    limit = stream_cycles(0);
    watchdog_cycles = clk_cycle + 2 * limit + 20000;
    boundary_sample = symbol_end[boundary - 1];
    take_seq_base(1'b1);
    restart_monitor();
    monitor_on = 1'b1;

    // Restart between symbols while the block is idle
    start_feed(0, boundary_sample, FEED_SATURATED, 0);
    check_records(0, boundary - 1, limit);
    wait (!feed_busy);
    hclk_wait(300);
    read_check(STATUS_ADDR, 32'h1, 32'h7, "STATUS idle before the restart");
    write_check(RESTART_ADDR, 32'h1 << restart_slot, "RESTART write while idle");
    wait_restart_clear("restart while idle");
    start_feed(boundary_sample + 1, sample_count - 1, FEED_SATURATED, 0);
    check_records(boundary, record_count - 1, limit);
    wait_beats(beat_count, limit);
    check_quiet_tail(1000);
    note($sformatf("restart of slot %0d while idle before symbol %0d gave the case's stream", restart_slot, boundary));

    // Put the slot back to its starting estimates and replay
    write_check(RESTART_ADDR, 32'h1 << restart_slot, "RESTART before the replay");
    wait_restart_clear("restart before the replay");
    take_seq_base(1'b0);
    restart_monitor();
    start_feed(0, sample_count - 1, FEED_SATURATED, 0);
    if (boundary > 1)
      check_records(0, boundary - 2, limit);

    // Restart written while the symbol before the boundary is in process
    wait_beats(162 * (boundary - 1) + 20, limit);
    write_check(RESTART_ADDR, 32'h1 << restart_slot, "RESTART write during a symbol");
    read_check(RESTART_ADDR, 32'h1 << restart_slot, 32'hFFFF_FFFF, "RESTART pending while the symbol is in process");
    read_check(STATUS_ADDR, 32'h2, 32'h2, "STATUS.BUSY while the symbol is in process");
    check_records(boundary - 1, record_count - 1, limit);
    wait_beats(beat_count, limit);
    check_quiet_tail(2000);
    wait_restart_clear("after the replay");
    finish_run($sformatf("restart of slot %0d before symbol %0d, while idle and during the previous symbol: %0d beats, %0d records",
                         restart_slot, boundary, checked_beats, checked_records));
  endtask

  // Run: amplitude
  task automatic amplitude_case(input string name);
    int records_before;
    records_before = checked_records;
    load_case(name);
    power_on_reset();
    stream_case(FEED_SATURATED, 0);
    if (checked_records - records_before != record_count)
      fail($sformatf("case %s: %0d of %0d sum records checked", name, checked_records - records_before, record_count));
    for (int record = 0; record < record_count; record++)
      if (!(sums[5 * record + 1] > sums[5 * record + 2] && sums[5 * record + 2] >= sums[5 * record + 3]
            && sums[5 * record + 3] >= sums[5 * record + 4]))
        fail($sformatf("case %s record %0d: sums %0d %0d %0d %0d do not fall pass over pass", name, record,
                       sums[5 * record + 1], sums[5 * record + 2], sums[5 * record + 3], sums[5 * record + 4]));
    note($sformatf("case %s: pass 0 sum %0d, pass 3 sum %0d", name, sums[1], sums[4]));
  endtask

  task automatic run_amplitude();
    if (case_name != "workload") begin
      amplitude_case(case_name);
    end else begin
      amplitude_case("amplitude_bin2");
      amplitude_case("amplitude_bin5");
    end
    finish_run($sformatf("single in-phase subcarrier pair: %0d decided beats and %0d sum records checked, sums fall pass over pass",
                         checked_beats, checked_records));
  endtask

  // Select the run
  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "nominal": case_name = "nominal";
      "malformed": case_name = "malformed";
      "restart": case_name = "restart";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    #0;
    case (test_name)
      "workload": run_workload();
      "nominal": run_nominal();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_sweep": run_reset_sweep();
      "ahb": run_ahb();
      "malformed": run_malformed();
      "restart": run_restart();
      "snapshot": run_snapshot();
      "amplitude": run_amplitude();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run("no run selected");
      end
    endcase
  end

endmodule
