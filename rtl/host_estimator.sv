// Host estimator

module host_estimator
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Sequencer
  input  logic             he_start,
  input  logic [1:0]       he_pass,
  input  logic [4:0]       he_slot,
  input  logic             he_rx_buf,
  output logic             he_done,

  // Working banks
  output logic             he_rd_first_en,
  output logic [1:0]       he_rd_first_bank,
  output logic [8:0]       he_rd_first_addr,
  output logic             he_rd_second_en,
  output logic [1:0]       he_rd_second_bank,
  output logic [8:0]       he_rd_second_addr,
  output logic             he_wr_en,
  output logic [1:0]       he_wr_bank,
  output logic [8:0]       he_wr_addr,
  output logic [15:0]      he_wr_data,
  input  logic [15:0]      rd_first_data,
  input  logic [15:0]      rd_second_data,

  // Estimate banks, history words
  output logic [5:0]       history_rd_en,
  output logic [8:0]       history_rd_addr,
  output logic [5:0]       history_wr_en,
  output logic [8:0]       history_wr_addr,
  output logic [31:0]      history_wr_data,
  input  logic [31:0]      est_rd_data
);

  // The stream holds 14 history samples, then the 270 received samples
  localparam logic [8:0] LAST_ISSUE = 9'd283;
  localparam logic [8:0] HISTORY_READS = 9'd14;
  localparam logic [8:0] FIRST_SUM = 9'd28;
  localparam logic [8:0] WINDOW_FULL = 9'd29;
  localparam logic [8:0] FIRST_HISTORY_WRITE = 9'd255;
  localparam int WINDOW = 29;

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic control_enable;
  logic control_clk;
  logic config_clk;
  logic residual_clk;
  logic window_clk;
  logic history_clk;
  logic product_clk;
  logic host_clk;

  logic [1:0] pass;
  logic [4:0] slot;
  logic rx_buffer;
  logic [8:0] buffer_base;

  logic issuing;
  logic [8:0] issue_count;
  logic [2:0] tag_valid;
  logic [2:0] tag_history;
  logic [2:0] tag_upper;

  logic residual_valid;
  logic [8:0] residual_index;
  logic signed [15:0] residual;

  logic [WINDOW-1:0][15:0] window;
  logic signed [20:0] window_sum;
  logic sum_valid;

  logic history_write_next;
  logic history_write_valid;
  logic [2:0] history_bank;
  logic [3:0] history_row;
  logic [2:0] history_write_bank;
  logic [3:0] history_write_row;
  logic [31:0] history_write_data;

  logic product_valid;
  logic signed [32:0] product_high;
  logic signed [32:0] product_low;

  logic host_valid;
  logic host_last;
  logic [7:0] host_count;
  logic [1:0] host_bank;
  logic [8:0] host_addr;
  logic signed [15:0] host_value;

  // Decode the request of the current stream position
  logic in_history;
  logic read_replica;
  logic [8:0] sample;
  logic [7:0] replica_index;
  logic [1:0] rx_bank_now;
  logic [8:0] rx_addr_now;
  logic [1:0] dig_bank_now;
  logic [8:0] dig_addr_now;
  logic [2:0] history_offset;

  assign buffer_base = rx_buffer ? RXB_BASE : RXA_BASE;
  assign in_history = issue_count < HISTORY_READS;
  assign read_replica = pass != 2'd0;
  assign sample = issue_count - HISTORY_READS;
  assign replica_index = 8'(sample - 9'd14);
  assign rx_bank_now = rx_bank(sample);
  assign rx_addr_now = rx_addr(buffer_base, sample);
  assign dig_bank_now = bank_of(replica_index, DIG_BANK);
  assign dig_addr_now = local_addr(DIG_BASE, replica_index);
  assign history_offset = issue_count[3:1];

  // Read the received sample first and the replica second, zero when idle
  assign he_rd_first_en = issuing && !in_history;
  assign he_rd_first_bank = he_rd_first_en ? rx_bank_now : 2'd0;
  assign he_rd_first_addr = he_rd_first_en ? rx_addr_now : 9'd0;
  assign he_rd_second_en = issuing && !in_history && read_replica;
  assign he_rd_second_bank = he_rd_second_en ? dig_bank_now : 2'd0;
  assign he_rd_second_addr = he_rd_second_en ? dig_addr_now : 9'd0;

  // Drive history reads, words 89 to 95 of the slot
  always_comb begin
    history_rd_en = '0;
    history_rd_addr = '0;
    if (issuing && in_history) begin
      if (history_offset == 3'd0) begin
        history_rd_en[5] = 1'b1;
        history_rd_addr = {slot, 4'd14};
      end else begin
        history_rd_en[history_offset - 3'd1] = 1'b1;
        history_rd_addr = {slot, 4'd15};
      end
    end
  end

  // Gate the register groups
  assign control_enable = he_start | issuing | (|tag_valid) | residual_valid | sum_valid | history_write_valid
                        | product_valid | host_valid | he_done;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (he_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (tag_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (residual_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_write_next),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_host_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  // Latch the pass settings
  always_ff @(posedge config_clk) begin
    pass <= he_pass;
    slot <= he_slot;
    rx_buffer <= he_rx_buf;
  end

  // Step through the stream, one position a cycle
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
    end else if (he_start) begin
      issuing <= 1'b1;
      issue_count <= '0;
    end else if (issuing) begin
      issuing <= issue_count != LAST_ISSUE;
      issue_count <= issue_count + 9'd1;
    end
  end

  // Track each request until its read data returns
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issuing};
    end
  end

  always_ff @(posedge control_clk) begin
    tag_history <= {tag_history[1:0], in_history};
    tag_upper <= {tag_upper[1:0], issue_count[0]};
  end

  // Form the residual from history or from the received sample less the replica
  logic signed [15:0] received;
  logic signed [15:0] replica;
  logic signed [15:0] history_sample;
  logic signed [16:0] difference;

  assign received = rd_first_data;
  assign replica = read_replica ? rd_second_data : 16'sd0;
  assign history_sample = tag_upper[2] ? est_rd_data[31:16] : est_rd_data[15:0];
  assign difference = 17'(received) - 17'(replica);

  always_ff @(posedge residual_clk) begin
    residual <= tag_history[2] ? history_sample : saturate16(difference);
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_index <= '0;
    end else begin
      residual_valid <= tag_valid[2];
      if (he_start) begin
        residual_index <= '1;
      end else if (tag_valid[2]) begin
        residual_index <= residual_index + 9'd1;
      end
    end
  end

  // Slide the 29-sample window and its running sum
  logic signed [15:0] leaving;

  assign leaving = residual_index >= WINDOW_FULL ? window[WINDOW-1] : 16'sd0;

  always_ff @(posedge window_clk) begin
    window <= {window[WINDOW-2:0], residual};
    window_sum <= (residual_index == 9'd0 ? 21'sd0 : window_sum) + 21'(residual) - 21'(leaving);
  end

  // Rewrite the history in pass 3, two residuals 240 to 269 a word
  assign history_write_next = residual_valid && pass == 2'd3 && residual_index >= FIRST_HISTORY_WRITE
                            && residual_index[0];

  always_ff @(posedge history_clk) begin
    history_write_bank <= history_bank;
    history_write_row <= history_row;
    history_write_data <= {residual, window[0]};
  end

  // Count history words 81 to 95, from bank 3 at row 13
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      history_write_valid <= 1'b0;
      history_bank <= 3'd3;
      history_row <= 4'd13;
    end else begin
      sum_valid <= residual_valid && residual_index >= FIRST_SUM;
      history_write_valid <= history_write_next;
      if (he_start) begin
        history_bank <= 3'd3;
        history_row <= 4'd13;
      end else if (history_write_next) begin
        history_bank <= history_bank == 3'd5 ? 3'd0 : history_bank + 3'd1;
        history_row <= history_bank == 3'd5 ? history_row + 4'd1 : history_row;
      end
    end
  end

  always_comb begin
    history_wr_en = '0;
    history_wr_addr = '0;
    history_wr_data = '0;
    if (history_write_valid) begin
      history_wr_en[history_write_bank] = 1'b1;
      history_wr_addr = {slot, history_write_row};
      history_wr_data = history_write_data;
    end
  end

  // Multiply the sum by 2260 as two partial sums, 2240 and 20 with the rounding half
  always_ff @(posedge product_clk) begin
    product_high <= (33'(window_sum) <<< 11) + (33'(window_sum) <<< 7) + (33'(window_sum) <<< 6);
    product_low <= (33'(window_sum) <<< 4) + (33'(window_sum) <<< 2) + 33'sd32768;
  end

  // Add the partial sums, scale and saturate
  logic signed [16:0] rounded;
  logic [7:0] host_index;

  assign rounded = 17'((product_high + product_low) >>> 16);
  assign host_index = bitrev8(host_count - 8'd14);

  always_ff @(posedge host_clk) begin
    host_value <= saturate16(rounded);
    host_bank <= bank_of(host_index, HOST_BANK);
    host_addr <= local_addr(HOST_BASE, host_index);
    host_last <= host_count == 8'd255;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      host_valid <= 1'b0;
      host_count <= '0;
      he_done <= 1'b0;
    end else begin
      product_valid <= sum_valid;
      host_valid <= product_valid;
      he_done <= host_valid && host_last;
      if (he_start) begin
        host_count <= '0;
      end else if (product_valid) begin
        host_count <= host_count + 8'd1;
      end
    end
  end

  // Drive HOST writes, upper half of the word, zero when idle
  assign he_wr_en = host_valid;
  assign he_wr_bank = host_valid ? host_bank : 2'd0;
  assign he_wr_addr = host_valid ? host_addr : 9'd0;
  assign he_wr_data = host_valid ? host_value : 16'd0;

endmodule
