// Core register file

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] ack_rdata,
  input  logic        init_done,
  input  logic        busy,
  input  logic        restart_busy,
  input  logic        symbol_done,
  input  logic [31:0] restart_clear,
  input  logic        err_valid,
  input  logic [4:0]  err_slot,
  input  logic [31:0] err_sum0,
  input  logic [31:0] err_sum1,
  input  logic [31:0] err_sum2,
  input  logic [31:0] err_sum3,
  input  logic        drop_pulse,
  output logic [31:0] restart_pending
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] RESTART_WORD = 10'h003;
  localparam logic [9:0] SYMBOLS_WORD = 10'h004;
  localparam logic [9:0] DROPS_WORD = 10'h005;
  localparam logic [9:0] ERR_SLOT_WORD = 10'h006;
  localparam logic [9:0] ERR_SUM0_WORD = 10'h008;
  localparam logic [9:0] ERR_SUM1_WORD = 10'h009;
  localparam logic [9:0] ERR_SUM2_WORD = 10'h00A;
  localparam logic [9:0] ERR_SUM3_WORD = 10'h00B;
  localparam logic [31:0] ID_VALUE = 32'h444D_0001;

  logic        req_seen;
  logic        req_served;
  logic        serve;
  logic        write_control;
  logic        write_restart;
  logic        hold;
  logic        take_snapshot;
  logic [4:0]  snapshot_slot;
  logic [7:0]  snapshot_sequence;
  logic [31:0] snapshot_sum0;
  logic [31:0] snapshot_sum1;
  logic [31:0] snapshot_sum2;
  logic [31:0] snapshot_sum3;
  logic [31:0] symbols;
  logic [31:0] drops;
  logic [31:0] read_value;
  logic        restart_update;
  logic        snapshot_clk;
  logic        symbols_clk;
  logic        drops_clk;
  logic        restart_clk;
  logic        rdata_clk;

  // Synchronize the request, busy after reset
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  // Serve a request on its rising edge only
  // The served flag resets high, so a request left high across rst_n is not served
  // until the fabric side has dropped and raised it again.
  assign serve = req_seen & ~req_served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_served <= 1'b1;
      ack <= 1'b0;
    end else begin
      req_served <= req_seen;
      ack <= serve | (ack & req_seen);
    end
  end

  // Decode writes
  assign write_control = serve & req_write & (req_addr == CONTROL_WORD);
  assign write_restart = serve & req_write & (req_addr == RESTART_WORD);

  // Hold control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (write_control) begin
      hold <= req_wdata[0];
    end
  end

  // Update pending restarts, software set wins over the core's clear
  assign restart_update = write_restart | (|restart_clear);

  clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (restart_update),
    .scan_en   (scan_en),
    .gated_clk (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 32'h0;
    end else if (write_restart) begin
      restart_pending <= (restart_pending & ~restart_clear) | req_wdata;
    end else begin
      restart_pending <= restart_pending & ~restart_clear;
    end
  end

  // Count completed symbols
  clock_gate u_symbols_gate (
    .clk       (clk),
    .enable    (symbol_done),
    .scan_en   (scan_en),
    .gated_clk (symbols_clk)
  );

  always_ff @(posedge symbols_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= 32'h0;
    end else begin
      symbols <= symbols + 32'd1;
    end
  end

  // Count dropped symbols and stray runs
  clock_gate u_drops_gate (
    .clk       (clk),
    .enable    (drop_pulse),
    .scan_en   (scan_en),
    .gated_clk (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 32'h0;
    end else begin
      drops <= drops + 32'd1;
    end
  end

  // Copy the error sums together unless held
  assign take_snapshot = err_valid & ~hold;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take_snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_slot <= 5'h0;
      snapshot_sequence <= 8'h0;
      snapshot_sum0 <= 32'h0;
      snapshot_sum1 <= 32'h0;
      snapshot_sum2 <= 32'h0;
      snapshot_sum3 <= 32'h0;
    end else begin
      snapshot_slot <= err_slot;
      snapshot_sequence <= snapshot_sequence + 8'd1;
      snapshot_sum0 <= err_sum0;
      snapshot_sum1 <= err_sum1;
      snapshot_sum2 <= err_sum2;
      snapshot_sum3 <= err_sum3;
    end
  end

  // Select read data
  always_comb begin
    case (req_addr)
      ID_WORD: read_value = ID_VALUE;
      CONTROL_WORD: read_value = {31'h0, hold};
      STATUS_WORD: read_value = {29'h0, restart_busy, busy, init_done};
      RESTART_WORD: read_value = restart_pending;
      SYMBOLS_WORD: read_value = symbols;
      DROPS_WORD: read_value = drops;
      ERR_SLOT_WORD: read_value = {16'h0, snapshot_sequence, 3'h0, snapshot_slot};
      ERR_SUM0_WORD: read_value = snapshot_sum0;
      ERR_SUM1_WORD: read_value = snapshot_sum1;
      ERR_SUM2_WORD: read_value = snapshot_sum2;
      ERR_SUM3_WORD: read_value = snapshot_sum3;
      default: read_value = 32'h0;
    endcase
  end

  // Hold read data for the fabric side
  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (serve & ~req_write),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= read_value;
  end

endmodule
