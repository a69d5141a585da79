// Demodulator top level

module demod
  import demod_pkg::*;
#(
  parameter int BUTTERFLIES = DEFAULT_BUTTERFLIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [4:0]  smp_slot,
  input  logic        smp_sos,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [23:0] llr_data,
  output logic        llr_qam,
  output logic [4:0]  llr_slot,
  output logic        llr_first,
  output logic        llr_last,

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

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan inputs stay unread until the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic core_rst_next_n;

  logic init_start;
  logic init_done;
  logic restart_start;
  logic [4:0] restart_slot;
  logic restart_busy;
  logic [31:0] restart_pending;
  logic [31:0] restart_clear;
  logic busy;
  logic symbol_done;
  logic core_ready;

  logic [1:0] rx_full;
  logic [4:0] rx_slot_a;
  logic [4:0] rx_slot_b;
  logic [1:0] rx_release;
  logic drop_pulse;

  logic tf_start;
  logic [1:0] tf_kind;
  logic tf_rx_buf;
  logic tf_done;
  logic he_start;
  logic [1:0] he_pass;
  logic [4:0] he_slot;
  logic he_rx_buf;
  logic he_done;
  logic eq_start;
  logic [1:0] eq_pass;
  logic [4:0] eq_slot;
  logic eq_done;

  logic [3:0] tf_rd_en;
  logic [3:0][8:0] tf_rd_addr;
  logic [3:0] tf_wr_en;
  logic [3:0][8:0] tf_wr_addr;
  logic [3:0][31:0] tf_wr_data;
  logic [3:0] he_rd_en;
  logic [3:0][8:0] he_rd_addr;
  logic [3:0] he_wr_en;
  logic [3:0][8:0] he_wr_addr;
  logic [3:0][31:0] he_wr_data;
  logic [3:0] eq_rd_en;
  logic [3:0][8:0] eq_rd_addr;
  logic [3:0] eq_wr_en;
  logic [3:0][8:0] eq_wr_addr;
  logic [3:0][31:0] eq_wr_data;
  logic [3:0] si_wr_en;
  logic [3:0][8:0] si_wr_addr;
  logic [3:0][31:0] si_wr_data;
  logic [3:0][31:0] rd_data;
  logic [3:0] rx_wr_free;

  logic butterfly_enable;
  logic butterfly_inverse;
  logic [BUTTERFLIES-1:0][31:0] butterfly_a;
  logic [BUTTERFLIES-1:0][31:0] butterfly_b;
  logic [BUTTERFLIES-1:0][31:0] butterfly_twiddle;
  logic [BUTTERFLIES-1:0][31:0] butterfly_out_a;
  logic [BUTTERFLIES-1:0][31:0] butterfly_out_b;

  logic [5:0] history_rd_en;
  logic [8:0] history_rd_addr;
  logic [5:0] history_wr_en;
  logic [8:0] history_wr_addr;
  logic [31:0] history_wr_data;
  logic [5:0] estimate_rd_en;
  logic [8:0] estimate_rd_addr;
  logic [5:0] estimate_wr_en;
  logic [8:0] estimate_wr_addr;
  logic [31:0] estimate_wr_data;
  logic [31:0] est_rd_data;

  logic credit_available;
  logic credit_take;
  logic beat_valid;
  logic [23:0] beat_data;
  logic beat_qam;
  logic [4:0] beat_slot;
  logic beat_first;
  logic beat_last;

  logic track_valid;
  logic track_first;
  logic track_last;
  logic track_odd;
  logic [4:0] track_slot;
  logic [15:0] track_error_r;
  logic [15:0] track_error_i;
  logic [3:0] track_point_r;
  logic [3:0] track_point_i;
  logic [7:0] track_estimate_r;
  logic [7:0] track_estimate_i;
  logic track_done;

  logic err_valid;
  logic [4:0] err_slot;
  logic [31:0] err_sum0;
  logic [31:0] err_sum1;
  logic [31:0] err_sum2;
  logic [31:0] err_sum3;

  logic req;
  logic [9:0] req_addr;
  logic [31:0] req_wdata;
  logic req_write;
  logic ack;
  logic [31:0] ack_rdata;

  // Tie the scan outputs until stitching
  assign scan_out = 8'h00;

  // Core reset
  reset_sync u_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .reset_next_n (core_rst_next_n),
    .reset_out_n  (core_rst_n)
  );

  // Step schedule
  sequencer u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_start      (init_start),
    .init_done       (init_done),
    .restart_start   (restart_start),
    .restart_slot    (restart_slot),
    .restart_busy    (restart_busy),
    .restart_pending (restart_pending),
    .restart_clear   (restart_clear),
    .busy            (busy),
    .symbol_done     (symbol_done),
    .rx_full         (rx_full),
    .rx_slot_a       (rx_slot_a),
    .rx_slot_b       (rx_slot_b),
    .rx_release      (rx_release),
    .core_ready      (core_ready),
    .tf_start        (tf_start),
    .tf_kind         (tf_kind),
    .tf_rx_buf       (tf_rx_buf),
    .tf_done         (tf_done),
    .he_start        (he_start),
    .he_pass         (he_pass),
    .he_slot         (he_slot),
    .he_rx_buf       (he_rx_buf),
    .he_done         (he_done),
    .eq_start        (eq_start),
    .eq_pass         (eq_pass),
    .eq_slot         (eq_slot),
    .eq_done         (eq_done)
  );

  // Sample input and framing
  sample_input u_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_next_n (core_rst_next_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_slot   (smp_slot),
    .smp_sos    (smp_sos),
    .core_ready (core_ready),
    .rx_full    (rx_full),
    .rx_slot_a  (rx_slot_a),
    .rx_slot_b  (rx_slot_b),
    .rx_release (rx_release),
    .si_wr_en   (si_wr_en),
    .si_wr_addr (si_wr_addr),
    .si_wr_data (si_wr_data),
    .rx_wr_free (rx_wr_free),
    .drop_pulse (drop_pulse)
  );

  // Working banks
  work_ports u_work_ports (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tf_rd_en   (tf_rd_en),
    .tf_rd_addr (tf_rd_addr),
    .tf_wr_en   (tf_wr_en),
    .tf_wr_addr (tf_wr_addr),
    .tf_wr_data (tf_wr_data),
    .he_rd_en   (he_rd_en),
    .he_rd_addr (he_rd_addr),
    .he_wr_en   (he_wr_en),
    .he_wr_addr (he_wr_addr),
    .he_wr_data (he_wr_data),
    .eq_rd_en   (eq_rd_en),
    .eq_rd_addr (eq_rd_addr),
    .eq_wr_en   (eq_wr_en),
    .eq_wr_addr (eq_wr_addr),
    .eq_wr_data (eq_wr_data),
    .si_wr_en   (si_wr_en),
    .si_wr_addr (si_wr_addr),
    .si_wr_data (si_wr_data),
    .rd_data    (rd_data),
    .rx_wr_free (rx_wr_free)
  );

  // Transform control and crossbars
  transform_ctrl #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_transform (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tf_start          (tf_start),
    .tf_kind           (tf_kind),
    .tf_rx_buf         (tf_rx_buf),
    .tf_done           (tf_done),
    .tf_rd_en          (tf_rd_en),
    .tf_rd_addr        (tf_rd_addr),
    .tf_wr_en          (tf_wr_en),
    .tf_wr_addr        (tf_wr_addr),
    .tf_wr_data        (tf_wr_data),
    .rd_data           (rd_data),
    .butterfly_enable  (butterfly_enable),
    .butterfly_inverse (butterfly_inverse),
    .butterfly_a       (butterfly_a),
    .butterfly_b       (butterfly_b),
    .butterfly_twiddle (butterfly_twiddle),
    .butterfly_out_a   (butterfly_out_a),
    .butterfly_out_b   (butterfly_out_b)
  );

  // Butterflies
  butterfly u_butterfly0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (butterfly_enable),
    .inverse    (butterfly_inverse),
    .in_a       (butterfly_a[0]),
    .in_b       (butterfly_b[0]),
    .in_twiddle (butterfly_twiddle[0]),
    .out_a      (butterfly_out_a[0]),
    .out_b      (butterfly_out_b[0])
  );

  if (BUTTERFLIES == 2) begin : g_second
    butterfly u_butterfly1 (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (butterfly_enable),
      .inverse    (butterfly_inverse),
      .in_a       (butterfly_a[1]),
      .in_b       (butterfly_b[1]),
      .in_twiddle (butterfly_twiddle[1]),
      .out_a      (butterfly_out_a[1]),
      .out_b      (butterfly_out_b[1])
    );
  end

  // Host estimator
  host_estimator u_host (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .he_start        (he_start),
    .he_pass         (he_pass),
    .he_slot         (he_slot),
    .he_rx_buf       (he_rx_buf),
    .he_done         (he_done),
    .he_rd_en        (he_rd_en),
    .he_rd_addr      (he_rd_addr),
    .he_wr_en        (he_wr_en),
    .he_wr_addr      (he_wr_addr),
    .he_wr_data      (he_wr_data),
    .rd_data         (rd_data),
    .history_rd_en   (history_rd_en),
    .history_rd_addr (history_rd_addr),
    .history_wr_en   (history_wr_en),
    .history_wr_addr (history_wr_addr),
    .history_wr_data (history_wr_data),
    .est_rd_data     (est_rd_data)
  );

  // Equalizer, slicer and re-encoder
  equalizer u_eq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .eq_start         (eq_start),
    .eq_pass          (eq_pass),
    .eq_slot          (eq_slot),
    .eq_done          (eq_done),
    .eq_rd_en         (eq_rd_en),
    .eq_rd_addr       (eq_rd_addr),
    .eq_wr_en         (eq_wr_en),
    .eq_wr_addr       (eq_wr_addr),
    .eq_wr_data       (eq_wr_data),
    .rd_data          (rd_data),
    .estimate_rd_en   (estimate_rd_en),
    .estimate_rd_addr (estimate_rd_addr),
    .est_rd_data      (est_rd_data),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_qam         (beat_qam),
    .beat_slot        (beat_slot),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .track_valid      (track_valid),
    .track_first      (track_first),
    .track_last       (track_last),
    .track_odd        (track_odd),
    .track_slot       (track_slot),
    .track_error_r    (track_error_r),
    .track_error_i    (track_error_i),
    .track_point_r    (track_point_r),
    .track_point_i    (track_point_i),
    .track_estimate_r (track_estimate_r),
    .track_estimate_i (track_estimate_i),
    .track_done       (track_done),
    .err_valid        (err_valid),
    .err_slot         (err_slot),
    .err_sum0         (err_sum0),
    .err_sum1         (err_sum1),
    .err_sum2         (err_sum2),
    .err_sum3         (err_sum3)
  );

  // Estimate tracker
  tracker u_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .track_valid      (track_valid),
    .track_first      (track_first),
    .track_last       (track_last),
    .track_odd        (track_odd),
    .track_slot       (track_slot),
    .track_error_r    (track_error_r),
    .track_error_i    (track_error_i),
    .track_point_r    (track_point_r),
    .track_point_i    (track_point_i),
    .track_estimate_r (track_estimate_r),
    .track_estimate_i (track_estimate_i),
    .track_done       (track_done),
    .estimate_wr_en   (estimate_wr_en),
    .estimate_wr_addr (estimate_wr_addr),
    .estimate_wr_data (estimate_wr_data)
  );

  // Estimate banks
  est_ports u_est_ports (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_start       (init_start),
    .init_done        (init_done),
    .restart_start    (restart_start),
    .restart_slot     (restart_slot),
    .restart_busy     (restart_busy),
    .history_rd_en    (history_rd_en),
    .history_rd_addr  (history_rd_addr),
    .history_wr_en    (history_wr_en),
    .history_wr_addr  (history_wr_addr),
    .history_wr_data  (history_wr_data),
    .estimate_rd_en   (estimate_rd_en),
    .estimate_rd_addr (estimate_rd_addr),
    .estimate_wr_en   (estimate_wr_en),
    .estimate_wr_addr (estimate_wr_addr),
    .estimate_wr_data (estimate_wr_data),
    .est_rd_data      (est_rd_data)
  );

  // LLR output queue
  llr_output u_llr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_next_n       (core_rst_next_n),
    .scan_en          (scan_en),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_qam         (beat_qam),
    .beat_slot        (beat_slot),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .llr_qam          (llr_qam),
    .llr_slot         (llr_slot),
    .llr_first        (llr_first),
    .llr_last         (llr_last)
  );

  // Fabric side of the register port
  ahb_port u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .req       (req),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_write (req_write),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .init_done (init_done)
  );

  // Core registers
  reg_file u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .init_done       (init_done),
    .busy            (busy),
    .restart_busy    (restart_busy),
    .symbol_done     (symbol_done),
    .restart_clear   (restart_clear),
    .err_valid       (err_valid),
    .err_slot        (err_slot),
    .err_sum0        (err_sum0),
    .err_sum1        (err_sum1),
    .err_sum2        (err_sum2),
    .err_sum3        (err_sum3),
    .drop_pulse      (drop_pulse),
    .restart_pending (restart_pending)
  );

endmodule
