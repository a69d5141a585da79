// Estimate bank ports

module est_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        init_start,
  output logic        init_done,
  input  logic        restart_start,
  input  logic [4:0]  restart_slot,
  output logic        restart_busy,

  // Host estimator, history words
  input  logic [5:0]  history_rd_en,
  input  logic [8:0]  history_rd_addr,
  input  logic [5:0]  history_wr_en,
  input  logic [8:0]  history_wr_addr,
  input  logic [31:0] history_wr_data,

  // Equalizer reads and tracker writes, estimate words
  input  logic [5:0]  estimate_rd_en,
  input  logic [8:0]  estimate_rd_addr,
  input  logic [5:0]  estimate_wr_en,
  input  logic [8:0]  estimate_wr_addr,
  input  logic [31:0] estimate_wr_data,

  output logic [31:0] est_rd_data
);

  // Every client drives zeros when idle and the sequencer never runs two of them at once
  // (initialization and restart outside symbols, host estimator and equalizer in separate
  // steps, tracker only inside the equalizer's last pass), so requests are OR-combined.
  // No word is read and written in one cycle, because the tracker writes a word only after
  // the equalizer has read past it, and history is read at the start of a pass and written
  // at its end.

  localparam logic [31:0] INITIAL_WORD = 32'h4000_4000;

  logic fill_clk;
  logic read_control_clk;
  logic read_addr_clk;
  logic south_select_clk;
  logic south_data_clk;
  logic north_select_clk;
  logic north_data_clk;
  logic [5:0] capture_clk;

  logic fill_active;
  logic fill_restart;
  logic [8:0] fill_count;
  logic fill_last;
  logic [31:0] fill_south;
  logic [31:0] fill_north;

  logic [5:0] write_request;
  logic [8:0] write_addr;
  logic [31:0] write_data;
  logic [5:0] read_request;

  logic [2:0] south_select_n;
  logic [8:0] south_addr;
  logic [31:0] south_data;
  logic [2:0] north_select_n;
  logic [8:0] north_addr;
  logic [31:0] north_data;

  logic [5:0] read_select_n;
  logic [8:0] read_addr;
  logic [5:0] capture_select;
  logic [5:0] output_select;
  logic [5:0][31:0] bank_data;
  logic [5:0][31:0] capture;
  logic [2:0][31:0] column_data;

  // Fill rows with starting estimates and empty history
  assign fill_last = fill_restart ? fill_count[3:0] == 4'd15 : fill_count == 9'd511;
  assign fill_south = fill_count[3:0] <= 4'd13 ? INITIAL_WORD : 32'd0;
  assign fill_north = fill_count[3:0] <= 4'd12 ? INITIAL_WORD : 32'd0;

  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (init_start | restart_start | fill_active),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_restart <= 1'b0;
      fill_count <= '0;
      init_done <= 1'b0;
    end else if (init_start) begin
      fill_active <= 1'b1;
      fill_restart <= 1'b0;
      fill_count <= '0;
    end else if (restart_start) begin
      fill_active <= 1'b1;
      fill_restart <= 1'b1;
      fill_count <= {restart_slot, 4'd0};
    end else if (fill_active) begin
      fill_active <= !fill_last;
      fill_count <= fill_count + 9'd1;
      init_done <= init_done | (fill_last & !fill_restart);
    end
  end

  assign restart_busy = fill_active & fill_restart;

  // Combine the write requests
  assign write_request = history_wr_en | estimate_wr_en | {6{fill_active}};
  assign write_addr = history_wr_addr | estimate_wr_addr | (fill_active ? fill_count : 9'd0);
  assign write_data = history_wr_data | estimate_wr_data;

  // Load the south row write bus, banks 0 to 2
  clock_gate u_south_select_gate (
    .clk       (clk),
    .enable    ((|write_request[2:0]) | ~(&south_select_n)),
    .scan_en   (scan_en),
    .gated_clk (south_select_clk)
  );

  clock_gate u_south_data_gate (
    .clk       (clk),
    .enable    (|write_request[2:0]),
    .scan_en   (scan_en),
    .gated_clk (south_data_clk)
  );

  always_ff @(posedge south_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      south_select_n <= '1;
    end else begin
      south_select_n <= ~write_request[2:0];
    end
  end

  always_ff @(posedge south_data_clk) begin
    south_addr <= write_addr;
    south_data <= write_data | (fill_active ? fill_south : 32'd0);
  end

  // Load the north row write bus, banks 3 to 5
  clock_gate u_north_select_gate (
    .clk       (clk),
    .enable    ((|write_request[5:3]) | ~(&north_select_n)),
    .scan_en   (scan_en),
    .gated_clk (north_select_clk)
  );

  clock_gate u_north_data_gate (
    .clk       (clk),
    .enable    (|write_request[5:3]),
    .scan_en   (scan_en),
    .gated_clk (north_data_clk)
  );

  always_ff @(posedge north_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_select_n <= '1;
    end else begin
      north_select_n <= ~write_request[5:3];
    end
  end

  always_ff @(posedge north_data_clk) begin
    north_addr <= write_addr;
    north_data <= write_data | (fill_active ? fill_north : 32'd0);
  end

  // Register the read request
  assign read_request = history_rd_en | estimate_rd_en;

  clock_gate u_read_control_gate (
    .clk       (clk),
    .enable    ((|read_request) | ~(&read_select_n) | (|capture_select) | (|output_select)),
    .scan_en   (scan_en),
    .gated_clk (read_control_clk)
  );

  clock_gate u_read_addr_gate (
    .clk       (clk),
    .enable    (|read_request),
    .scan_en   (scan_en),
    .gated_clk (read_addr_clk)
  );

  always_ff @(posedge read_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= '1;
      capture_select <= '0;
      output_select <= '0;
    end else begin
      read_select_n <= ~read_request;
      capture_select <= ~read_select_n;
      output_select <= capture_select;
    end
  end

  always_ff @(posedge read_addr_clk) begin
    read_addr <= history_rd_addr | estimate_rd_addr;
  end

  // Place the macros
  sram_512x32 u_est0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (south_select_n[0]),
    .wmask0  (4'b1111),
    .addr0   (south_addr),
    .din0    (south_data),
    .csb1    (read_select_n[0]),
    .addr1   (read_addr),
    .dout1   (bank_data[0])
  );

  sram_512x32 u_est1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (south_select_n[1]),
    .wmask0  (4'b1111),
    .addr0   (south_addr),
    .din0    (south_data),
    .csb1    (read_select_n[1]),
    .addr1   (read_addr),
    .dout1   (bank_data[1])
  );

  sram_512x32 u_est2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (south_select_n[2]),
    .wmask0  (4'b1111),
    .addr0   (south_addr),
    .din0    (south_data),
    .csb1    (read_select_n[2]),
    .addr1   (read_addr),
    .dout1   (bank_data[2])
  );

  sram_512x32 u_est3 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (north_select_n[0]),
    .wmask0  (4'b1111),
    .addr0   (north_addr),
    .din0    (north_data),
    .csb1    (read_select_n[3]),
    .addr1   (read_addr),
    .dout1   (bank_data[3])
  );

  sram_512x32 u_est4 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (north_select_n[1]),
    .wmask0  (4'b1111),
    .addr0   (north_addr),
    .din0    (north_data),
    .csb1    (read_select_n[4]),
    .addr1   (read_addr),
    .dout1   (bank_data[4])
  );

  sram_512x32 u_est5 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (north_select_n[2]),
    .wmask0  (4'b1111),
    .addr0   (north_addr),
    .din0    (north_data),
    .csb1    (read_select_n[5]),
    .addr1   (read_addr),
    .dout1   (bank_data[5])
  );

  // Capture read data beside each macro
  for (genvar b = 0; b < 6; b++) begin : g_capture
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_select[b]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[b])
    );

    logic [31:0] captured;

    always_ff @(posedge capture_clk[b]) begin
      captured <= bank_data[b];
    end

    assign capture[b] = captured;
  end

  // Chain the read word from the east column to the west
  // Each column ORs its own two banks into the bus that arrives from the east, so one word
  // crosses each column boundary on its way to the consumers at the west end.
  assign column_data[2] = (output_select[2] ? capture[2] : 32'd0) | (output_select[5] ? capture[5] : 32'd0);
  assign column_data[1] = column_data[2] | (output_select[1] ? capture[1] : 32'd0) | (output_select[4] ? capture[4] : 32'd0);
  assign column_data[0] = column_data[1] | (output_select[0] ? capture[0] : 32'd0) | (output_select[3] ? capture[3] : 32'd0);
  assign est_rd_data = column_data[0];

endmodule
