// Clock gate cell behavioural model

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
