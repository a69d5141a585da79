// Equalizer and slicer

module equalizer
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Sequencer
  input  logic             eq_start,
  input  logic [1:0]       eq_pass,
  input  logic [4:0]       eq_slot,
  output logic             eq_done,

  // Working banks
  output logic             eq_rd_first_en,
  output logic [1:0]       eq_rd_first_bank,
  output logic [8:0]       eq_rd_first_addr,
  output logic             eq_rd_second_en,
  output logic [1:0]       eq_rd_second_bank,
  output logic [8:0]       eq_rd_second_addr,
  output logic             eq_wr_en,
  output logic [1:0]       eq_wr_bank,
  output logic [8:0]       eq_wr_addr,
  output logic [31:0]      eq_wr_data,
  input  logic [31:0]      rd_first_data,
  input  logic [31:0]      rd_second_data,

  // Estimate banks
  output logic [5:0]       estimate_rd_en,
  output logic [8:0]       estimate_rd_addr,
  input  logic [31:0]      est_rd_data,

  // LLR output
  input  logic             credit_available,
  output logic             credit_take,
  output logic             beat_valid,
  output logic [23:0]      beat_data,
  output logic             beat_qam,
  output logic [4:0]       beat_slot,
  output logic             beat_first,
  output logic             beat_last,

  // Tracker
  output logic             track_valid,
  output logic             track_first,
  output logic             track_last,
  output logic             track_odd,
  output logic [4:0]       track_slot,
  output logic [15:0]      track_error_r,
  output logic [15:0]      track_error_i,
  output logic [3:0]       track_point_r,
  output logic [3:0]       track_point_i,
  output logic [7:0]       track_estimate_r,
  output logic [7:0]       track_estimate_i,
  input  logic             track_done,

  // Error sums
  output logic             err_valid,
  output logic [4:0]       err_slot,
  output logic [31:0]      err_sum0,
  output logic [31:0]      err_sum1,
  output logic [31:0]      err_sum2,
  output logic [31:0]      err_sum3
);

  localparam int PIPELINE_STAGES = 9;
  localparam logic [7:0] LAST_SUBCARRIER = 8'd161;

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Scale a soft value to a 4-bit LLR, sat4((x + 4) >>> 3)
  function automatic logic [3:0] soft_bit(input logic signed [17:0] value);
    logic signed [18:0] scaled;
    scaled = (19'(value) + 19'sd4) >>> 3;
    if (scaled > 19'sd7) begin
      return 4'h7;
    end
    if (scaled < -19'sd8) begin
      return 4'h8;
    end
    return scaled[3:0];
  endfunction

  // Count the thresholds 2jt, j = -3 to 3, that an axis value reaches
  function automatic logic [2:0] qam_level(input logic signed [15:0] value, input logic [8:0] unit,
                                           input logic [10:0] unit6);
    logic signed [16:0] axis;
    logic signed [16:0] step2;
    logic signed [16:0] step4;
    logic signed [16:0] step6;
    axis = 17'(value);
    step2 = $signed({7'd0, unit, 1'b0});
    step4 = $signed({6'd0, unit, 2'b00});
    step6 = $signed({6'd0, unit6});
    return 3'(axis >= -step6) + 3'(axis >= -step4) + 3'(axis >= -step2) + 3'(axis >= 17'sd0)
         + 3'(axis >= step2) + 3'(axis >= step4) + 3'(axis >= step6);
  endfunction

  logic control_enable;
  logic control_clk;
  logic config_clk;
  logic [PIPELINE_STAGES:1] stage_clk;
  logic sum_load;
  logic [3:0] sum_clk;

  logic [1:0] pass;
  logic [4:0] slot;
  logic final_pass;

  // Issue state
  logic issuing;
  logic [7:0] bin;
  logic [7:0] subcarrier;
  logic [2:0] word_bank;
  logic [3:0] word_row;

  logic issue;
  logic digital_now;
  logic qam_now;
  logic [1:0] spec_bank_now;
  logic [1:0] host_bank_now;

  // Tags through the read latency and the stages
  logic [2:0] read_valid;
  logic [2:0] read_digital;
  logic [2:0] read_qam;
  logic [2:0] read_odd;
  logic [2:0] read_first;
  logic [2:0] read_last;

  logic [PIPELINE_STAGES:1] valid_at;
  logic [PIPELINE_STAGES:1] digital_at;
  logic [6:1] qam_at;
  logic [7:1] odd_at;
  logic [7:1] first_at;
  logic [PIPELINE_STAGES:1] last_at;
  logic [PIPELINE_STAGES:1] load_at;

  logic [7:0] write_count;

  assign final_pass = pass == 2'd3;
  assign digital_now = (bin >= 8'd1 && bin <= 8'd81) || bin >= 8'd175;
  assign qam_now = (bin >= 8'd57 && bin <= 8'd81) || (bin >= 8'd175 && bin <= 8'd199);
  assign spec_bank_now = bank_of(bin, SPEC_BANK);
  assign host_bank_now = bank_of(bin, HOST_BANK);

  // Issue a final-pass bin only against a credit, so the output FIFO never overflows
  assign issue = issuing & (!final_pass | credit_available);
  assign credit_take = issue & final_pass;

  // Read the received spectrum first and the host spectrum second, zero when idle
  assign eq_rd_first_en = issue && digital_now;
  assign eq_rd_first_bank = eq_rd_first_en ? spec_bank_now : 2'd0;
  assign eq_rd_first_addr = eq_rd_first_en ? local_addr(SPEC_BASE, bin) : 9'd0;
  assign eq_rd_second_en = eq_rd_first_en;
  assign eq_rd_second_bank = eq_rd_first_en ? host_bank_now : 2'd0;
  assign eq_rd_second_addr = eq_rd_first_en ? local_addr(HOST_BASE, bin) : 9'd0;

  // Drive the estimate word read of the subcarrier pair
  always_comb begin
    estimate_rd_en = '0;
    estimate_rd_addr = '0;
    if (issue && digital_now) begin
      estimate_rd_en[word_bank] = 1'b1;
      estimate_rd_addr = {slot, word_row};
    end
  end

  // Gate the register groups
  assign control_enable = eq_start | issuing | (|read_valid) | (|valid_at) | track_done | eq_done | err_valid;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (eq_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Load a stage only for a digital bin
  assign load_at[1] = read_valid[2] & read_digital[2];
  assign load_at[PIPELINE_STAGES:2] = valid_at[PIPELINE_STAGES-1:1] & digital_at[PIPELINE_STAGES-1:1];
  assign sum_load = valid_at[PIPELINE_STAGES] & digital_at[PIPELINE_STAGES];

  for (genvar i = 1; i <= PIPELINE_STAGES; i++) begin : g_stage_gate
    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load_at[i]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[i])
    );
  end

  always_ff @(posedge config_clk) begin
    pass <= eq_pass;
    slot <= eq_slot;
  end

  // Step through the bins, only the digital ones in the final pass
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      bin <= '0;
      subcarrier <= '0;
      word_bank <= '0;
      word_row <= '0;
    end else if (eq_start) begin
      issuing <= 1'b1;
      bin <= eq_pass == 2'd3 ? 8'd1 : 8'd0;
      subcarrier <= '0;
      word_bank <= '0;
      word_row <= '0;
    end else if (issue) begin
      issuing <= bin != 8'd255;
      bin <= final_pass && bin == 8'd81 ? 8'd175 : bin + 8'd1;
      if (digital_now) begin
        subcarrier <= subcarrier + 8'd1;
        if (subcarrier[0]) begin
          word_bank <= word_bank == 3'd5 ? 3'd0 : word_bank + 3'd1;
          word_row <= word_bank == 3'd5 ? word_row + 4'd1 : word_row;
        end
      end
    end
  end

  // Shift the tags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      valid_at <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      valid_at <= {valid_at[PIPELINE_STAGES-1:1], read_valid[2]};
    end
  end

  always_ff @(posedge control_clk) begin
    read_digital <= {read_digital[1:0], digital_now};
    read_qam <= {read_qam[1:0], qam_now};
    read_odd <= {read_odd[1:0], subcarrier[0]};
    read_first <= {read_first[1:0], subcarrier == 8'd0};
    read_last <= {read_last[1:0], subcarrier == LAST_SUBCARRIER};
    digital_at <= {digital_at[PIPELINE_STAGES-1:1], read_digital[2]};
    qam_at <= {qam_at[5:1], read_qam[2]};
    odd_at <= {odd_at[6:1], read_odd[2]};
    first_at <= {first_at[6:1], read_first[2]};
    last_at <= {last_at[PIPELINE_STAGES-1:1], read_last[2]};
  end

  // Subtract the host spectrum and pick the estimate half
  logic [31:0] received_word;
  logic [31:0] host_word;
  logic [15:0] estimate_half;
  logic signed [15:0] s1_yh_r;
  logic signed [15:0] s1_yh_i;
  logic signed [7:0] s1_g_r;
  logic signed [7:0] s1_g_i;

  assign received_word = rd_first_data;
  assign host_word = rd_second_data;
  assign estimate_half = read_odd[2] ? est_rd_data[31:16] : est_rd_data[15:0];

  always_ff @(posedge stage_clk[1]) begin
    s1_yh_r <= saturate16(18'($signed(received_word[31:16])) - 18'($signed(host_word[31:16])));
    s1_yh_i <= saturate16(18'($signed(received_word[15:0])) - 18'($signed(host_word[15:0])));
    s1_g_r <= estimate_half[15:8];
    s1_g_i <= estimate_half[7:0];
  end

  // Multiply for the equalized point and the estimate power
  logic signed [23:0] s2_rr;
  logic signed [23:0] s2_ii;
  logic signed [23:0] s2_ir;
  logic signed [23:0] s2_ri;
  logic [14:0] s2_power_r;
  logic [14:0] s2_power_i;
  logic signed [15:0] s2_yh_r;
  logic signed [15:0] s2_yh_i;
  logic signed [7:0] s2_g_r;
  logic signed [7:0] s2_g_i;

  always_ff @(posedge stage_clk[2]) begin
    s2_rr <= 24'(s1_yh_r) * 24'(s1_g_r);
    s2_ii <= 24'(s1_yh_i) * 24'(s1_g_i);
    s2_ir <= 24'(s1_yh_i) * 24'(s1_g_r);
    s2_ri <= 24'(s1_yh_r) * 24'(s1_g_i);
    s2_power_r <= 15'(16'(s1_g_r) * 16'(s1_g_r));
    s2_power_i <= 15'(16'(s1_g_i) * 16'(s1_g_i));
    s2_yh_r <= s1_yh_r;
    s2_yh_i <= s1_yh_i;
    s2_g_r <= s1_g_r;
    s2_g_i <= s1_g_i;
  end

  // Round the equalized point U and the constellation unit t
  logic signed [15:0] s3_u_r;
  logic signed [15:0] s3_u_i;
  logic [8:0] s3_unit;
  logic signed [15:0] s3_yh_r;
  logic signed [15:0] s3_yh_i;
  logic signed [7:0] s3_g_r;
  logic signed [7:0] s3_g_i;

  logic signed [24:0] u_sum_r;
  logic signed [24:0] u_sum_i;
  logic [15:0] power;
  logic [8:0] unit;

  assign u_sum_r = 25'(s2_rr) + 25'(s2_ii) + 25'sd32;
  assign u_sum_i = 25'(s2_ir) - 25'(s2_ri) + 25'sd32;
  assign power = 16'(s2_power_r) + 16'(s2_power_i) + 16'd64;
  assign unit = 9'(power >> 7);

  always_ff @(posedge stage_clk[3]) begin
    s3_u_r <= saturate16(18'(u_sum_r >>> 6));
    s3_u_i <= saturate16(18'(u_sum_i >>> 6));
    s3_unit <= unit;
    s3_yh_r <= s2_yh_r;
    s3_yh_i <= s2_yh_i;
    s3_g_r <= s2_g_r;
    s3_g_i <= s2_g_i;
  end

  // Take magnitudes and the outer threshold 6t
  logic signed [15:0] s4_u_r;
  logic signed [15:0] s4_u_i;
  logic [15:0] s4_magnitude_r;
  logic [15:0] s4_magnitude_i;
  logic [8:0] s4_unit;
  logic [10:0] s4_unit6;
  logic signed [15:0] s4_yh_r;
  logic signed [15:0] s4_yh_i;
  logic signed [7:0] s4_g_r;
  logic signed [7:0] s4_g_i;

  always_ff @(posedge stage_clk[4]) begin
    s4_u_r <= s3_u_r;
    s4_u_i <= s3_u_i;
    s4_magnitude_r <= s3_u_r[15] ? 16'(-s3_u_r) : 16'(s3_u_r);
    s4_magnitude_i <= s3_u_i[15] ? 16'(-s3_u_i) : 16'(s3_u_i);
    s4_unit <= s3_unit;
    s4_unit6 <= {s3_unit, 2'b00} + {1'b0, s3_unit, 1'b0};
    s4_yh_r <= s3_yh_r;
    s4_yh_i <= s3_yh_i;
    s4_g_r <= s3_g_r;
    s4_g_i <= s3_g_i;
  end

  // Slice, then form two LLRs of each axis and the fold for the third
  // Each point is carried as P / 32 (odd levels -7 to 7, QPSK +-4), so the re-encoder and the
  // tracker multiply by 4-bit factors and drop the constant shifts.
  logic [2:0] level_r;
  logic [2:0] level_i;
  logic [17:0] unit4;

  logic signed [3:0] s5_point_r;
  logic signed [3:0] s5_point_i;
  logic [3:0] s5_la_r;
  logic [3:0] s5_la_i;
  logic [3:0] s5_lb_r;
  logic [3:0] s5_lb_i;
  logic signed [17:0] s5_fold_r;
  logic signed [17:0] s5_fold_i;
  logic [8:0] s5_unit;
  logic signed [15:0] s5_yh_r;
  logic signed [15:0] s5_yh_i;
  logic signed [7:0] s5_g_r;
  logic signed [7:0] s5_g_i;

  assign level_r = qam_level(s4_u_r, s4_unit, s4_unit6);
  assign level_i = qam_level(s4_u_i, s4_unit, s4_unit6);
  assign unit4 = {7'd0, s4_unit, 2'b00};

  always_ff @(posedge stage_clk[5]) begin
    s5_point_r <= qam_at[4] ? {~level_r[2], level_r[1:0], 1'b1} : (s4_u_r[15] ? -4'sd4 : 4'sd4);
    s5_point_i <= qam_at[4] ? {~level_i[2], level_i[1:0], 1'b1} : (s4_u_i[15] ? -4'sd4 : 4'sd4);
    s5_la_r <= soft_bit(18'(s4_u_r));
    s5_la_i <= soft_bit(18'(s4_u_i));
    s5_lb_r <= soft_bit($signed(unit4) - $signed({2'b00, s4_magnitude_r}));
    s5_lb_i <= soft_bit($signed(unit4) - $signed({2'b00, s4_magnitude_i}));
    s5_fold_r <= $signed({2'b00, s4_magnitude_r}) - $signed(unit4);
    s5_fold_i <= $signed({2'b00, s4_magnitude_i}) - $signed(unit4);
    s5_unit <= s4_unit;
    s5_yh_r <= s4_yh_r;
    s5_yh_i <= s4_yh_i;
    s5_g_r <= s4_g_r;
    s5_g_i <= s4_g_i;
  end

  // Form the third LLR, the re-encoded point R and the beat
  logic signed [17:0] unit2;
  logic [3:0] lc_r;
  logic [3:0] lc_i;
  logic signed [12:0] product_r;
  logic signed [12:0] product_i;
  logic signed [13:0] rounded_r;
  logic signed [13:0] rounded_i;

  logic signed [15:0] s6_reencoded_r;
  logic signed [15:0] s6_reencoded_i;
  logic [23:0] s6_beat;
  logic signed [3:0] s6_point_r;
  logic signed [3:0] s6_point_i;
  logic signed [15:0] s6_yh_r;
  logic signed [15:0] s6_yh_i;
  logic signed [7:0] s6_g_r;
  logic signed [7:0] s6_g_i;

  assign unit2 = $signed({8'd0, s5_unit, 1'b0});
  assign lc_r = soft_bit(s5_fold_r[17] ? unit2 + s5_fold_r : unit2 - s5_fold_r);
  assign lc_i = soft_bit(s5_fold_i[17] ? unit2 + s5_fold_i : unit2 - s5_fold_i);
  assign product_r = 13'(s5_g_r) * 13'(s5_point_r) - 13'(s5_g_i) * 13'(s5_point_i);
  assign product_i = 13'(s5_g_r) * 13'(s5_point_i) + 13'(s5_g_i) * 13'(s5_point_r);
  assign rounded_r = 14'(product_r) + 14'sd1;
  assign rounded_i = 14'(product_i) + 14'sd1;

  // Round (32 x + 32) >>> 6 as (x + 1) >>> 1. R stays within 896 and never saturates.
  always_ff @(posedge stage_clk[6]) begin
    s6_reencoded_r <= 16'(rounded_r >>> 1);
    s6_reencoded_i <= 16'(rounded_i >>> 1);
    s6_beat <= qam_at[5] ? {lc_i, s5_lb_i, s5_la_i, lc_r, s5_lb_r, s5_la_r} : {16'd0, s5_la_i, s5_la_r};
    s6_point_r <= s5_point_r;
    s6_point_i <= s5_point_i;
    s6_yh_r <= s5_yh_r;
    s6_yh_i <= s5_yh_i;
    s6_g_r <= s5_g_r;
    s6_g_i <= s5_g_i;
  end

  // Send the beat in the final pass
  assign beat_valid = valid_at[6] & final_pass;
  assign beat_data = s6_beat;
  assign beat_qam = qam_at[6];
  assign beat_slot = slot;
  assign beat_first = first_at[6];
  assign beat_last = last_at[6];

  // Write DIG[bitrev(k)] in passes 0 to 2, zero for the other bins
  logic [7:0] write_index;
  logic [1:0] write_bank;
  logic write_now;

  assign write_now = valid_at[6] & !final_pass;
  assign write_index = bitrev8(write_count);
  assign write_bank = bank_of(write_index, DIG_BANK);

  assign eq_wr_en = write_now;
  assign eq_wr_bank = write_now ? write_bank : 2'd0;
  assign eq_wr_addr = write_now ? local_addr(DIG_BASE, write_index) : 9'd0;
  assign eq_wr_data = write_now && digital_at[6] ? {s6_reencoded_r, s6_reencoded_i} : 32'd0;

  // Subtract the re-encoded point for the error
  logic signed [15:0] s7_error_r;
  logic signed [15:0] s7_error_i;
  logic signed [3:0] s7_point_r;
  logic signed [3:0] s7_point_i;
  logic signed [7:0] s7_g_r;
  logic signed [7:0] s7_g_i;

  always_ff @(posedge stage_clk[7]) begin
    s7_error_r <= saturate16(18'(s6_yh_r) - 18'(s6_reencoded_r));
    s7_error_i <= saturate16(18'(s6_yh_i) - 18'(s6_reencoded_i));
    s7_point_r <= s6_point_r;
    s7_point_i <= s6_point_i;
    s7_g_r <= s6_g_r;
    s7_g_i <= s6_g_i;
  end

  assign track_valid = valid_at[7] & digital_at[7] & final_pass;
  assign track_first = first_at[7];
  assign track_last = last_at[7];
  assign track_odd = odd_at[7];
  assign track_slot = slot;
  assign track_error_r = s7_error_r;
  assign track_error_i = s7_error_i;
  assign track_point_r = s7_point_r;
  assign track_point_i = s7_point_i;
  assign track_estimate_r = s7_g_r;
  assign track_estimate_i = s7_g_i;

  // Square the error as byte products, high byte signed and low byte unsigned
  logic signed [7:0] error_high_r;
  logic signed [7:0] error_high_i;
  logic [7:0] error_low_r;
  logic [7:0] error_low_i;

  logic [14:0] s8_high_r;
  logic [14:0] s8_high_i;
  logic signed [16:0] s8_cross_r;
  logic signed [16:0] s8_cross_i;
  logic [15:0] s8_low_r;
  logic [15:0] s8_low_i;

  assign error_high_r = s7_error_r[15:8];
  assign error_high_i = s7_error_i[15:8];
  assign error_low_r = s7_error_r[7:0];
  assign error_low_i = s7_error_i[7:0];

  always_ff @(posedge stage_clk[8]) begin
    s8_high_r <= 15'(16'(error_high_r) * 16'(error_high_r));
    s8_high_i <= 15'(16'(error_high_i) * 16'(error_high_i));
    s8_cross_r <= 17'(error_high_r) * $signed({9'd0, error_low_r});
    s8_cross_i <= 17'(error_high_i) * $signed({9'd0, error_low_i});
    s8_low_r <= 16'(error_low_r) * 16'(error_low_r);
    s8_low_i <= 16'(error_low_i) * 16'(error_low_i);
  end

  // Sum the squared error er^2 + ei^2
  logic [31:0] s9_term;
  logic [31:0] term_sum;

  assign term_sum = 32'($signed({3'd0, s8_high_r, 16'd0}) + $signed({3'd0, s8_high_i, 16'd0})
                  + (34'(s8_cross_r) <<< 9) + (34'(s8_cross_i) <<< 9)
                  + $signed({18'd0, s8_low_r}) + $signed({18'd0, s8_low_i}));

  always_ff @(posedge stage_clk[9]) begin
    s9_term <= term_sum;
  end

  // Accumulate the pass's sum, cleared when the pass starts
  logic [3:0][31:0] error_sum;
  logic [32:0] accumulated;

  assign accumulated = {1'b0, error_sum[pass]} + {1'b0, s9_term};

  for (genvar p = 0; p < 4; p++) begin : g_sum
    clock_gate u_sum_gate (
      .clk       (clk),
      .enable    ((eq_start && eq_pass == 2'(p)) || (sum_load && pass == 2'(p))),
      .scan_en   (scan_en),
      .gated_clk (sum_clk[p])
    );

    logic [31:0] total;

    always_ff @(posedge sum_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else if (eq_start && eq_pass == 2'(p)) begin
        total <= '0;
      end else begin
        total <= accumulated[32] ? 32'hffff_ffff : accumulated[31:0];
      end
    end

    assign error_sum[p] = total;
  end

  assign err_slot = slot;
  assign err_sum0 = error_sum[0];
  assign err_sum1 = error_sum[1];
  assign err_sum2 = error_sum[2];
  assign err_sum3 = error_sum[3];

  // Count DIG writes, report the sums and the end of the pass
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      err_valid <= 1'b0;
      eq_done <= 1'b0;
    end else begin
      if (eq_start) begin
        write_count <= '0;
      end else if (write_now) begin
        write_count <= write_count + 8'd1;
      end
      err_valid <= sum_load && last_at[PIPELINE_STAGES] && final_pass;
      eq_done <= final_pass ? track_done : write_now && write_count == 8'd255;
    end
  end

endmodule
