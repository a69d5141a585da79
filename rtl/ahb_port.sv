// AHB-Lite register port

module ahb_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        init_done
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic core_ready;
  logic ack_seen;
  logic pending;
  logic error_first;
  logic error_second;
  logic transfer;
  logic word_access;
  logic start;
  logic reject;
  logic raise;
  logic complete;
  logic abandon;
  logic address_clk;
  logic data_clk;
  logic read_clk;

  // Synchronize the core-ready flag
  // The flag resets to ready so that a transfer in the first cycle after hresetn is taken.
  // No request is raised before the acknowledge synchronizer, which settles on the same
  // edge, has seen ack low, so a request never goes out on the reset value.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (init_done),
    .data_out (core_ready)
  );

  // Synchronize the acknowledge, busy after reset
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // Decode the address phase
  assign transfer = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign start = transfer & word_access & core_ready;
  assign reject = transfer & ~(word_access & core_ready);

  // Step the request through the four-phase handshake
  assign raise = pending & ~req & ~ack_seen & core_ready;
  assign complete = pending & req & ack_seen & core_ready;
  assign abandon = pending & ~core_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b0;
      req <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      pending <= start | (pending & ~complete & ~abandon);
      req <= raise | (req & ~complete & ~abandon);
      error_first <= reject | abandon;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~pending & ~error_first;
  assign hresp = error_first | error_second;

  // Hold address and direction
  clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    req_addr <= haddr[11:2];
    req_write <= hwrite;
  end

  // Take write data as the request rises
  clock_gate u_data_gate (
    .clk       (hclk),
    .enable    (raise & req_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_wdata <= hwdata;
  end

  // Capture read data with the acknowledge
  clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (complete & ~req_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'h0;
    end else begin
      hrdata <= ack_rdata;
    end
  end

endmodule
