// Demodulator constants and bank map

package demod_pkg;

  // Sizing
  localparam int DEFAULT_BUTTERFLIES = 2;
  localparam int SYMBOL_SAMPLES = 270;

  // Array bases, local word address in every bank
  localparam logic [8:0] RXA_BASE = 9'd0;
  localparam logic [8:0] RXB_BASE = 9'd68;
  localparam logic [8:0] SPEC_BASE = 9'd136;
  localparam logic [8:0] HOST_BASE = 9'd200;
  localparam logic [8:0] DIG_BASE = 9'd264;

  // Bank constants, XORed into the index's bank
  localparam logic [1:0] RX_BANK = 2'd0;
  localparam logic [1:0] SPEC_BANK = 2'd2;
  localparam logic [1:0] HOST_BANK = 2'd3;
  localparam logic [1:0] DIG_BANK = 2'd1;

  // Transform kinds
  localparam logic [1:0] TRANSFORM_RECEIVE = 2'd0;
  localparam logic [1:0] TRANSFORM_HOST = 2'd1;
  localparam logic [1:0] TRANSFORM_INVERSE = 2'd2;

  // Bank of element index within an array
  function automatic logic [1:0] bank_of(input logic [7:0] index, input logic [1:0] bank_const);
    logic [1:0] bank;
    bank[1] = ^(index & 8'hAA);
    bank[0] = ^(index & 8'h55);
    return bank ^ bank_const;
  endfunction

  // Reverse the eight index bits
  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  // Local address of element index within an array
  function automatic logic [8:0] local_addr(input logic [8:0] base, input logic [7:0] index);
    return base + 9'(index >> 2);
  endfunction

  // Transform index of receive sample m, (m - 14) mod 256 bit-reversed
  function automatic logic [7:0] rx_index(input logic [8:0] sample);
    return bitrev8(8'(sample - 9'd14));
  endfunction

  // Bank of receive sample m; the guard copy shares the bank of its twin
  function automatic logic [1:0] rx_bank(input logic [8:0] sample);
    return bank_of(rx_index(sample), RX_BANK);
  endfunction

  // Local address of receive sample m in the buffer at base
  function automatic logic [8:0] rx_addr(input logic [8:0] base, input logic [8:0] sample);
    if (sample < 9'd256) begin
      return local_addr(base, rx_index(sample));
    end
    return base + 9'd64 + ((sample - 9'd254) >> 2);
  endfunction

endpackage
