// Sample input and framing

module sample_input
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
  input  logic             scan_en,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [15:0]      smp_i,
  input  logic [15:0]      smp_q,
  input  logic [4:0]       smp_slot,
  input  logic             smp_sos,
  input  logic             core_ready,
  output logic [1:0]       rx_full,
  output logic [4:0]       rx_slot_a,
  output logic [4:0]       rx_slot_b,
  input  logic [1:0]       rx_release,
  output logic [3:0]       si_wr_en,
  output logic [3:0][8:0]  si_wr_addr,
  output logic [3:0][31:0] si_wr_data,
  input  logic [3:0]       rx_wr_free,
  output logic             drop_pulse
);

  localparam int DEPTH = 16;
  localparam logic [8:0] LAST_SAMPLE = 9'(SYMBOL_SAMPLES - 1);

  logic [DEPTH-1:0][37:0] entries;
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  occupancy;
  logic [4:0]  occupancy_next;
  logic        push;
  logic        pop;
  logic        ready_flag;
  logic        port_open;

  logic        head_valid;
  logic        head_sos;
  logic [4:0]  head_slot;
  logic [31:0] head_word;

  logic        symbol_open;
  logic [8:0]  sample_count;
  logic [4:0]  symbol_slot;
  logic        fill_buffer;
  logic        stray_counted;

  logic        keep;
  logic        want_write;
  logic [8:0]  sample_index;
  logic [1:0]  target_bank;
  logic [8:0]  target_addr;
  logic        written;
  logic        discarded;
  logic        complete;
  logic        drop_event;
  logic [1:0]  rx_full_next;

  // Store accepted samples, each entry clocked only when written
  assign push = smp_valid & smp_ready;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [37:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      stored <= {smp_sos, smp_slot, smp_i, smp_q};
    end

    assign entries[k] = stored;
  end

  // Read the oldest sample
  assign head_valid = occupancy != 5'd0;
  assign head_sos = entries[read_ptr][37];
  assign head_slot = entries[read_ptr][36:32];
  assign head_word = entries[read_ptr][31:0];

  // Frame the oldest sample
  assign keep = head_sos | (symbol_open & (head_slot == symbol_slot));
  assign want_write = head_valid & keep & ~rx_full[fill_buffer];
  assign discarded = head_valid & ~keep;

  // Place it in the buffer being filled
  assign sample_index = head_sos ? 9'd0 : sample_count;
  assign target_bank = rx_bank(sample_index);
  assign target_addr = rx_addr(fill_buffer ? RXB_BASE : RXA_BASE, sample_index);

  // Write only into a bank that no other unit writes this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      si_wr_en[b] = want_write & (target_bank == 2'(b)) & rx_wr_free[b];
      si_wr_addr[b] = si_wr_en[b] ? target_addr : 9'h0;
      si_wr_data[b] = si_wr_en[b] ? head_word : 32'h0;
    end
  end

  assign written = |si_wr_en;
  assign pop = written | discarded;
  assign complete = written & ~head_sos & (sample_count == LAST_SAMPLE);

  // Count a dropped partial symbol, a slot change, or the first sample of a stray run
  assign drop_event = (written & head_sos & symbol_open) | (discarded & (symbol_open | ~stray_counted));

  // Advance the FIFO
  assign occupancy_next = occupancy + 5'(push) - 5'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'h0;
      read_ptr <= 4'h0;
      occupancy <= 5'h0;
    end else begin
      write_ptr <= write_ptr + 4'(push);
      read_ptr <= read_ptr + 4'(pop);
      occupancy <= occupancy_next;
    end
  end

  // Track the open symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      sample_count <= 9'h0;
      symbol_slot <= 5'h0;
      stray_counted <= 1'b0;
    end else if (written & head_sos) begin
      symbol_open <= 1'b1;
      sample_count <= 9'd1;
      symbol_slot <= head_slot;
      stray_counted <= 1'b0;
    end else if (complete) begin
      symbol_open <= 1'b0;
      stray_counted <= 1'b0;
    end else if (written) begin
      sample_count <= sample_count + 9'd1;
    end else if (discarded) begin
      symbol_open <= 1'b0;
      stray_counted <= 1'b1;
    end
  end

  // Hand full buffers over, A and B in turn
  assign rx_full_next = (rx_full | ({1'b0, complete} << fill_buffer)) & ~rx_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_full <= 2'b00;
      fill_buffer <= 1'b0;
      rx_slot_a <= 5'h0;
      rx_slot_b <= 5'h0;
    end else begin
      rx_full <= rx_full_next;
      if (complete) begin
        fill_buffer <= ~fill_buffer;
      end
      if (complete & ~fill_buffer) begin
        rx_slot_a <= symbol_slot;
      end
      if (complete & fill_buffer) begin
        rx_slot_b <= symbol_slot;
      end
    end
  end

  // Register the drop count pulse and the ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
      ready_flag <= 1'b0;
    end else begin
      drop_pulse <= drop_event;
      ready_flag <= core_ready & (occupancy_next != 5'(DEPTH)) & ~(&rx_full_next);
    end
  end

  // Close the port on the edge at which the core enters reset
  // The flag's own clear comes later, through the reset tree, and the timer does not follow it.
  always_ff @(posedge clk) begin
    port_open <= rst_next_n;
  end

  assign smp_ready = ready_flag & port_open;

endmodule
