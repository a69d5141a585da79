// SRAM macro behavioural model

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [8:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [8:0] addr1_reg;
  realtime write_time;
  realtime read_time;

  // Register port 0 inputs
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    if (!csb0 && !web0)
      write_time <= $realtime;
    if (!csb0 && web0)
      dout0 <= 'x;
  end

  // Register port 1 inputs
  // The output is unknown from the rising edge until the falling edge, so a capture at the wrong edge shows.
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    if (!csb1) begin
      read_time <= $realtime;
      dout1 <= 'x;
    end
  end

  // Write port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        memory[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        memory[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        memory[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        memory[addr0_reg][31:24] <= din0_reg[31:24];
    end
  end

  // Read port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= memory[addr0_reg];
  end

  // Read port 1 at the falling edge
  // A read of the word that port 0 writes in the same cycle returns an unknown word, as the macro does not define it.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg && write_time == read_time)
        dout1 <= 'x;
      else
        dout1 <= memory[addr1_reg];
    end
  end

endmodule
