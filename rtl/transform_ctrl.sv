// Transform control and crossbars

module transform_ctrl
  import demod_pkg::*;
#(
  parameter int BUTTERFLIES = DEFAULT_BUTTERFLIES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         tf_start,
  input  logic [1:0]                   tf_kind,
  input  logic                         tf_rx_buf,
  output logic                         tf_done,

  output logic [3:0]                   tf_rd_en,
  output logic [3:0][8:0]              tf_rd_addr,
  output logic [3:0]                   tf_wr_en,
  output logic [3:0][8:0]              tf_wr_addr,
  output logic [3:0][31:0]             tf_wr_data,
  input  logic [3:0][31:0]             rd_data,

  output logic                         butterfly_enable,
  output logic                         butterfly_inverse,
  output logic [BUTTERFLIES-1:0][31:0] butterfly_a,
  output logic [BUTTERFLIES-1:0][31:0] butterfly_b,
  output logic [BUTTERFLIES-1:0][31:0] butterfly_twiddle,
  input  logic [BUTTERFLIES-1:0][31:0] butterfly_out_a,
  input  logic [BUTTERFLIES-1:0][31:0] butterfly_out_b
);

  localparam int LANES = 2 * BUTTERFLIES;
  localparam int CYCLES = 128 / BUTTERFLIES;
  localparam int DEPTH = 8;
  localparam int CROSSBAR_DELAY = 3;
  localparam int WRITE_DELAY = 7;

  typedef logic [LANES-1:0][7:0] lanes_t;

  // First index of a cycle: the count spread over the bits that the stage leaves free
  function automatic logic [7:0] first_index(input logic [6:0] cycle, input logic [2:0] stage);
    logic [7:0] low_mask;
    logic [7:0] wide;
    low_mask = (8'd1 << stage) - 8'd1;
    wide = {1'b0, cycle};
    if (BUTTERFLIES == 2) begin
      return ((wide & ~low_mask) << 2) | (wide & low_mask);
    end
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  // Expand the first index to the lanes a, b of every butterfly
  function automatic lanes_t lane_indices(input logic [7:0] first, input logic [2:0] stage);
    lanes_t lanes;
    logic [7:0] span;
    logic [7:0] partner;
    span = 8'd1 << stage;
    partner = (stage == 3'd7) ? 8'd64 : (8'd2 << stage);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = first | (lane[0] ? span : 8'd0) | (lane[1] ? partner : 8'd0);
    end
    return lanes;
  endfunction

  // Twiddle exponent (i mod 2^s) * 2^(7 - s)
  function automatic logic [6:0] twiddle_index(input logic [7:0] index, input logic [2:0] stage);
    logic [7:0] low_mask;
    low_mask = (8'd1 << stage) - 8'd1;
    return 7'((index & low_mask) << (3'd7 - stage));
  endfunction

  logic gated_clk;

  logic running;
  logic waiting;
  logic [2:0] stage;
  logic [6:0] count;
  logic [1:0] kind;
  logic rx_buf;

  logic [DEPTH-1:0] pipe_valid;
  logic [DEPTH-1:0] pipe_last;
  logic [DEPTH-1:0][2:0] pipe_stage;
  logic [DEPTH-1:0][7:0] pipe_first;

  logic launch;
  logic stage_end;
  logic stage_written;

  logic [8:0] array_base;
  logic [1:0] array_bank;
  logic [8:0] rx_base;
  logic [8:0] read_base;
  logic [1:0] read_bank;
  logic [1:0] crossbar_bank;

  lanes_t read_lanes;
  lanes_t crossbar_lanes;
  lanes_t write_lanes;
  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0][31:0] lane_result;
  logic [BUTTERFLIES-1:0][6:0] twiddle_indices;

  // Clock the control only while a transform runs
  clock_gate u_gate (
    .clk       (clk),
    .enable    (tf_start | running),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Launch a cycle on start, during a stage, and as soon as the previous stage's last write is on its way
  assign stage_end = (count == 7'(CYCLES - 1));
  assign stage_written = pipe_valid[WRITE_DELAY] & pipe_last[WRITE_DELAY];
  assign launch = tf_start | (running & (~waiting | (stage_written & (stage != 3'd0))));
  assign tf_done = running & waiting & stage_written & (stage == 3'd0);

  // Count cycles and stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      waiting <= 1'b0;
      stage <= 3'd0;
      count <= 7'd0;
    end else if (tf_done) begin
      running <= 1'b0;
      waiting <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
      waiting <= stage_end;
      count <= stage_end ? 7'd0 : count + 7'd1;
      if (stage_end) begin
        stage <= stage + 3'd1;
      end
    end
  end

  // Hold the kind for the whole transform
  always_ff @(posedge gated_clk) begin
    if (tf_start) begin
      kind <= tf_kind;
      rx_buf <= tf_rx_buf;
    end
  end

  // Track each launched cycle to its crossbar and write-back steps
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], launch};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_last <= {pipe_last[DEPTH-2:0], stage_end};
    pipe_stage <= {pipe_stage[DEPTH-2:0], stage};
    pipe_first <= {pipe_first[DEPTH-2:0], first_index(count, stage)};
  end

  // Select the arrays: receive stage 0 reads a receive buffer and writes the spectrum
  always_comb begin
    case (kind)
      TRANSFORM_HOST: begin
        array_base = HOST_BASE;
        array_bank = HOST_BANK;
      end
      TRANSFORM_INVERSE: begin
        array_base = DIG_BASE;
        array_bank = DIG_BANK;
      end
      default: begin
        array_base = SPEC_BASE;
        array_bank = SPEC_BANK;
      end
    endcase
  end

  assign rx_base = rx_buf ? RXB_BASE : RXA_BASE;
  assign read_base = ((kind == TRANSFORM_RECEIVE) && (pipe_stage[0] == 3'd0)) ? rx_base : array_base;
  assign read_bank = ((kind == TRANSFORM_RECEIVE) && (pipe_stage[0] == 3'd0)) ? RX_BANK : array_bank;
  assign crossbar_bank = ((kind == TRANSFORM_RECEIVE) && (pipe_stage[CROSSBAR_DELAY] == 3'd0)) ? RX_BANK : array_bank;

  // Drive the reads of the launched cycle
  assign read_lanes = lane_indices(pipe_first[0], pipe_stage[0]);

  always_comb begin
    tf_rd_en = '0;
    tf_rd_addr = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pipe_valid[0] && (bank_of(read_lanes[lane], read_bank) == 2'(bank))) begin
          tf_rd_en[bank] = 1'b1;
          tf_rd_addr[bank] = tf_rd_addr[bank] | local_addr(read_base, read_lanes[lane]);
        end
      end
    end
  end

  // Route the captured words to the butterfly inputs
  assign crossbar_lanes = lane_indices(pipe_first[CROSSBAR_DELAY], pipe_stage[CROSSBAR_DELAY]);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = rd_data[bank_of(crossbar_lanes[lane], crossbar_bank)];
    end
  end

  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : g_unit
    assign butterfly_a[unit] = lane_data[2 * unit];
    assign butterfly_b[unit] = lane_data[2 * unit + 1];
    assign twiddle_indices[unit] = twiddle_index(crossbar_lanes[2 * unit], pipe_stage[CROSSBAR_DELAY]);
    assign lane_result[2 * unit] = butterfly_out_a[unit];
    assign lane_result[2 * unit + 1] = butterfly_out_b[unit];
  end

  twiddle_rom #(
    .PORTS (BUTTERFLIES)
  ) u_twiddle (
    .index   (twiddle_indices),
    .twiddle (butterfly_twiddle)
  );

  assign butterfly_enable = running;
  assign butterfly_inverse = (kind == TRANSFORM_INVERSE);

  // Route the results to the bank write lanes
  assign write_lanes = lane_indices(pipe_first[WRITE_DELAY], pipe_stage[WRITE_DELAY]);

  always_comb begin
    tf_wr_en = '0;
    tf_wr_addr = '0;
    tf_wr_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pipe_valid[WRITE_DELAY] && (bank_of(write_lanes[lane], array_bank) == 2'(bank))) begin
          tf_wr_en[bank] = 1'b1;
          tf_wr_addr[bank] = tf_wr_addr[bank] | local_addr(array_base, write_lanes[lane]);
          tf_wr_data[bank] = tf_wr_data[bank] | lane_result[lane];
        end
      end
    end
  end

endmodule
