// Working bank ports

module work_ports (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      tf_rd_en,
  input  logic [3:0][8:0] tf_rd_addr,
  input  logic [3:0]      tf_wr_en,
  input  logic [3:0][8:0] tf_wr_addr,
  input  logic [3:0][31:0] tf_wr_data,

  input  logic            he_rd_first_en,
  input  logic [1:0]      he_rd_first_bank,
  input  logic [8:0]      he_rd_first_addr,
  input  logic            he_rd_second_en,
  input  logic [1:0]      he_rd_second_bank,
  input  logic [8:0]      he_rd_second_addr,
  input  logic            he_wr_en,
  input  logic [1:0]      he_wr_bank,
  input  logic [8:0]      he_wr_addr,
  input  logic [15:0]     he_wr_data,

  input  logic            eq_rd_first_en,
  input  logic [1:0]      eq_rd_first_bank,
  input  logic [8:0]      eq_rd_first_addr,
  input  logic            eq_rd_second_en,
  input  logic [1:0]      eq_rd_second_bank,
  input  logic [8:0]      eq_rd_second_addr,
  input  logic            eq_wr_en,
  input  logic [1:0]      eq_wr_bank,
  input  logic [8:0]      eq_wr_addr,
  input  logic [31:0]     eq_wr_data,

  input  logic            si_wr_en,
  input  logic [1:0]      si_wr_bank,
  input  logic [8:0]      si_wr_addr,
  input  logic [31:0]     si_wr_data,

  output logic [3:0][31:0] rd_data,
  output logic [31:0]     rd_first_data,
  output logic [31:0]     rd_second_data,
  output logic [3:0]      rx_wr_free
);

  logic first_en;
  logic [1:0] first_bank;
  logic [8:0] first_addr;
  logic second_en;
  logic [1:0] second_bank;
  logic [8:0] second_addr;
  logic word_wr_en;
  logic [1:0] word_wr_bank;
  logic [8:0] word_wr_addr;
  logic [31:0] word_wr_data;

  logic [3:0] read_request;
  logic [3:0][8:0] read_request_addr;
  logic [3:0] write_request;
  logic [3:0] receive_request;
  logic [3:0][8:0] write_request_addr;
  logic [3:0][31:0] write_request_data;

  logic [3:0] read_select;
  logic [3:0][8:0] read_addr;
  logic [3:0] capture_valid;
  logic [3:0] write_select;
  logic [3:0][8:0] write_addr;
  logic [3:0][31:0] write_data;
  logic [3:0][31:0] read_word;

  logic pair_clk;
  logic [1:0] pair_valid;
  logic [2:0][1:0] first_read_bank;
  logic [2:0][1:0] second_read_bank;

  // Merge the two-read units, which are never active together and drive zeros when idle
  assign first_en = he_rd_first_en | eq_rd_first_en;
  assign first_bank = he_rd_first_bank | eq_rd_first_bank;
  assign first_addr = he_rd_first_addr | eq_rd_first_addr;
  assign second_en = he_rd_second_en | eq_rd_second_en;
  assign second_bank = he_rd_second_bank | eq_rd_second_bank;
  assign second_addr = he_rd_second_addr | eq_rd_second_addr;

  // Merge the one-word writes likewise
  assign word_wr_en = he_wr_en | eq_wr_en;
  assign word_wr_bank = he_wr_bank | eq_wr_bank;
  assign word_wr_addr = he_wr_addr | eq_wr_addr;
  assign word_wr_data = {he_wr_data, 16'h0000} | eq_wr_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    logic first_hit;
    logic second_hit;
    logic word_hit;

    // Decode the bank of each unit read and write
    assign first_hit = first_en & (first_bank == 2'(bank));
    assign second_hit = second_en & (second_bank == 2'(bank));
    assign word_hit = word_wr_en & (word_wr_bank == 2'(bank));

    // Merge with the transform, which is never active together with them
    assign read_request[bank] = tf_rd_en[bank] | first_hit | second_hit;
    assign read_request_addr[bank] = tf_rd_addr[bank] | (first_hit ? first_addr : 9'd0) | (second_hit ? second_addr : 9'd0);
    assign write_request[bank] = tf_wr_en[bank] | word_hit;
    assign receive_request[bank] = si_wr_en & (si_wr_bank == 2'(bank));

    // Select the unit's write, else a receive write
    assign write_request_addr[bank] = write_request[bank] ? (tf_wr_addr[bank] | (word_hit ? word_wr_addr : 9'd0)) : si_wr_addr;
    assign write_request_data[bank] = write_request[bank] ? (tf_wr_data[bank] | (word_hit ? word_wr_data : 32'd0)) : si_wr_data;
  end

  // Give receive writes only the banks that no unit writes this cycle
  assign rx_wr_free = ~write_request;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic address_clk;
    logic capture_clk;
    logic write_clk;
    logic [8:0] read_address;
    logic [31:0] captured_word;
    logic [8:0] write_address;
    logic [31:0] write_word;

    // Gate each register group by its own request
    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read_request[bank]),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_valid[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_request[bank] | receive_request[bank]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    // Register the selects, which also drive the macro's port clock gates
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select[bank] <= 1'b0;
        capture_valid[bank] <= 1'b0;
        write_select[bank] <= 1'b0;
      end else begin
        read_select[bank] <= read_request[bank];
        capture_valid[bank] <= read_select[bank];
        write_select[bank] <= write_request[bank] | receive_request[bank];
      end
    end

    // Register the read address
    always_ff @(posedge address_clk) begin
      read_address <= read_request_addr[bank];
    end

    // Capture the read word straight from the macro pins
    always_ff @(posedge capture_clk) begin
      captured_word <= read_word[bank];
    end

    // Register the write
    always_ff @(posedge write_clk) begin
      write_address <= write_request_addr[bank];
      write_word <= write_request_data[bank];
    end

    assign read_addr[bank] = read_address;
    assign rd_data[bank] = captured_word;
    assign write_addr[bank] = write_address;
    assign write_data[bank] = write_word;
  end

  // Carry the banks of the two reads to the cycle after capture
  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (first_en | second_en | (|pair_valid)),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[0], first_en | second_en};
    end
  end

  always_ff @(posedge pair_clk) begin
    first_read_bank <= {first_read_bank[1:0], first_bank};
    second_read_bank <= {second_read_bank[1:0], second_bank};
  end

  // Select the two words beside the capture registers
  assign rd_first_data = rd_data[first_read_bank[2]];
  assign rd_second_data = rd_data[second_read_bank[2]];

  // Working banks
  sram_512x32 u_work0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (~write_select[0]),
    .wmask0  (4'hF),
    .addr0   (write_addr[0]),
    .din0    (write_data[0]),
    .csb1    (~read_select[0]),
    .addr1   (read_addr[0]),
    .dout1   (read_word[0])
  );

  sram_512x32 u_work1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (~write_select[1]),
    .wmask0  (4'hF),
    .addr0   (write_addr[1]),
    .din0    (write_data[1]),
    .csb1    (~read_select[1]),
    .addr1   (read_addr[1]),
    .dout1   (read_word[1])
  );

  sram_512x32 u_work2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (~write_select[2]),
    .wmask0  (4'hF),
    .addr0   (write_addr[2]),
    .din0    (write_data[2]),
    .csb1    (~read_select[2]),
    .addr1   (read_addr[2]),
    .dout1   (read_word[2])
  );

  sram_512x32 u_work3 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (~write_select[3]),
    .wmask0  (4'hF),
    .addr0   (write_addr[3]),
    .din0    (write_data[3]),
    .csb1    (~read_select[3]),
    .addr1   (read_addr[3]),
    .dout1   (read_word[3])
  );

endmodule
