// Channel estimate tracker

module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Equalizer, final pass
  input  logic        track_valid,
  input  logic        track_first,
  input  logic        track_last,
  input  logic        track_odd,
  input  logic [4:0]  track_slot,
  input  logic [15:0] track_error_r,
  input  logic [15:0] track_error_i,
  input  logic [3:0]  track_point_r,
  input  logic [3:0]  track_point_i,
  input  logic [7:0]  track_estimate_r,
  input  logic [7:0]  track_estimate_i,
  output logic        track_done,

  // Estimate banks
  output logic [5:0]  estimate_wr_en,
  output logic [8:0]  estimate_wr_addr,
  output logic [31:0] estimate_wr_data
);

  function automatic logic [7:0] saturate8(input logic signed [14:0] value);
    if (value > 15'sd127) begin
      return 8'h7f;
    end
    if (value < -15'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  logic control_clk;
  logic product_clk;
  logic delta_clk;
  logic even_clk;
  logic write_clk;

  logic product_valid;
  logic product_odd;
  logic product_last;
  logic delta_valid;
  logic delta_odd;
  logic delta_last;
  logic write_valid;
  logic write_last;
  logic [2:0] word_bank;
  logic [3:0] word_row;

  logic even_load;
  logic odd_load;

  assign even_load = delta_valid & ~delta_odd;
  assign odd_load = delta_valid & delta_odd;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (track_valid | product_valid | delta_valid | write_valid | track_done),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (track_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (odd_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Correlate the error with the decision, d = e conj(P) with P carried as P / 32
  logic signed [19:0] product_rr;
  logic signed [19:0] product_ii;
  logic signed [19:0] product_ir;
  logic signed [19:0] product_ri;
  logic signed [7:0] product_g_r;
  logic signed [7:0] product_g_i;

  always_ff @(posedge product_clk) begin
    product_rr <= 20'($signed(track_error_r)) * 20'($signed(track_point_r));
    product_ii <= 20'($signed(track_error_i)) * 20'($signed(track_point_i));
    product_ir <= 20'($signed(track_error_i)) * 20'($signed(track_point_r));
    product_ri <= 20'($signed(track_error_r)) * 20'($signed(track_point_i));
    product_g_r <= track_estimate_r;
    product_g_i <= track_estimate_i;
  end

  // Round (32 d + 2048) >>> 12 as (d + 64) >>> 7
  logic signed [20:0] sum_r;
  logic signed [20:0] sum_i;
  logic signed [13:0] delta_r;
  logic signed [13:0] delta_i;
  logic signed [7:0] delta_g_r;
  logic signed [7:0] delta_g_i;

  assign sum_r = 21'(product_rr) + 21'(product_ii) + 21'sd64;
  assign sum_i = 21'(product_ir) - 21'(product_ri) + 21'sd64;

  always_ff @(posedge delta_clk) begin
    delta_r <= 14'(sum_r >>> 7);
    delta_i <= 14'(sum_i >>> 7);
    delta_g_r <= product_g_r;
    delta_g_i <= product_g_i;
  end

  // Update the coefficient
  logic [15:0] updated_half;
  logic [15:0] old_half;

  assign updated_half = {saturate8(15'(delta_g_r) + 15'(delta_r)), saturate8(15'(delta_g_i) + 15'(delta_i))};
  assign old_half = {delta_g_r, delta_g_i};

  // Hold the even subcarrier until its odd partner, across the centre bins for subcarrier 80
  logic [15:0] even_updated;
  logic [15:0] even_old;

  always_ff @(posedge even_clk) begin
    even_updated <= updated_half;
    even_old <= old_half;
  end

  // Keep the old word beside the updated one at the write register, so that a per-subcarrier
  // choice between them can be added here without moving other logic.
  logic [31:0] write_updated;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [31:0] write_old;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] write_bank;
  logic [3:0] write_row;

  always_ff @(posedge write_clk) begin
    write_updated <= {updated_half, even_updated};
    write_old <= {old_half, even_old};
    write_bank <= word_bank;
    write_row <= word_row;
    write_last <= delta_last;
  end

  // Count estimate words 0 to 80
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_odd <= 1'b0;
      product_last <= 1'b0;
      delta_valid <= 1'b0;
      delta_odd <= 1'b0;
      delta_last <= 1'b0;
      write_valid <= 1'b0;
      track_done <= 1'b0;
      word_bank <= '0;
      word_row <= '0;
    end else begin
      product_valid <= track_valid;
      product_odd <= track_odd;
      product_last <= track_last;
      delta_valid <= product_valid;
      delta_odd <= product_odd;
      delta_last <= product_last;
      write_valid <= odd_load;
      track_done <= write_valid & write_last;
      if (track_valid && track_first) begin
        word_bank <= '0;
        word_row <= '0;
      end else if (odd_load) begin
        word_bank <= word_bank == 3'd5 ? 3'd0 : word_bank + 3'd1;
        word_row <= word_bank == 3'd5 ? word_row + 4'd1 : word_row;
      end
    end
  end

  // Drive the estimate write, zero when idle
  always_comb begin
    estimate_wr_en = '0;
    estimate_wr_addr = '0;
    estimate_wr_data = '0;
    if (write_valid) begin
      estimate_wr_en[write_bank] = 1'b1;
      estimate_wr_addr = {track_slot, write_row};
      estimate_wr_data = write_updated;
    end
  end

endmodule
