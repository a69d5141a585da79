// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_next_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;
  logic core_stage;

  // Sample the pin twice, for assertion and release alike
  // Neither stage has an asynchronous clear, so the core enters reset on a clk edge and the
  // channelizer and decoder, which keep running, never see a port fall between edges.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Drive the core reset from a stage of its own
  // The port flops of the sample input and the LLR output sample the second stage beside it, so
  // that each port closes on the edge at which the core enters reset.
  always_ff @(posedge clk) begin
    core_stage <= second_stage;
  end

  // Pass the pin straight through in test mode so that scan controls the reset
  assign reset_next_n = test_mode ? reset_in_n : second_stage;
  assign reset_out_n = test_mode ? reset_in_n : core_stage;

endmodule
