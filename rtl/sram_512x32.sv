// Working and estimate bank wrapper

module sram_512x32 (
  // Chip selects are active low as on the macro. Each also enables its port's clock
  // gate, so it must settle before the rising edge, as it does from a register.
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic write_clk;
  logic read_clk;
  logic write_select_n;
  logic read_select_n;
  logic [31:0] port0_data_unused;

  // Clock each port only when selected
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (~csb0),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (~csb1),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Deselect both ports during scan shift, when the gates pass every edge
  assign write_select_n = csb0 | scan_en;
  assign read_select_n = csb1 | scan_en;

  // Use port 0 for writes only and port 1 for reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (port0_data_unused),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
