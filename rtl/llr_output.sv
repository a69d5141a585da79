// LLR output queue

module llr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,
  input  logic        scan_en,

  // Equalizer
  input  logic        credit_take,
  output logic        credit_available,
  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        beat_qam,
  input  logic [4:0]  beat_slot,
  input  logic        beat_first,
  input  logic        beat_last,

  // LLR port
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [23:0] llr_data,
  output logic        llr_qam,
  output logic [4:0]  llr_slot,
  output logic        llr_first,
  output logic        llr_last
);

  // The head register drives the port directly, so the queue holds 15 entries behind it
  // for 16 in all, and the credit count starts at 16.
  localparam int ENTRIES = 15;
  localparam logic [3:0] LAST_ENTRY = 4'd14;
  localparam logic [4:0] CREDITS = 5'd16;

  logic control_clk;
  logic head_clk;
  logic [ENTRIES-1:0] entry_clk;

  logic [31:0] beat;
  logic [ENTRIES-1:0][31:0] entry;
  logic [31:0] head;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] count;
  logic [4:0] credits;

  logic head_valid;
  logic port_open;
  logic pop;
  logic head_free;
  logic head_from_queue;
  logic head_from_beat;
  logic head_load;
  logic store;
  logic [31:0] queue_head;

  assign beat = {beat_first, beat_last, beat_qam, beat_slot, beat_data};

  // Refill the head from the queue, or straight from the beat when the queue is empty
  assign pop = head_valid & llr_ready;
  assign head_free = ~head_valid | pop;
  assign head_from_queue = head_free & (count != 4'd0);
  assign head_from_beat = head_free & (count == 4'd0) & beat_valid;
  assign head_load = head_from_queue | head_from_beat;
  assign store = beat_valid & ~head_from_beat;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (beat_valid | credit_take | head_valid | (count != 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDITS;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      if (store) begin
        write_pointer <= write_pointer == LAST_ENTRY ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_from_queue) begin
        read_pointer <= read_pointer == LAST_ENTRY ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + 4'(store) - 4'(head_from_queue);
      credits <= credits - 5'(credit_take) + 5'(pop);
    end
  end

  assign credit_available = credits != 5'd0;

  // Store beats, one clock gate an entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (store && write_pointer == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= beat;
    end

    assign entry[i] = stored;
  end

  // Select the oldest entry
  always_comb begin
    queue_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      queue_head = queue_head | (read_pointer == 4'(i) ? entry[i] : 32'd0);
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_from_queue ? queue_head : beat;
    end
  end

  // Close the port on the edge at which the core enters reset
  // The head's own clear comes later, through the reset tree, and the timer does not follow it.
  always_ff @(posedge clk) begin
    port_open <= rst_next_n;
  end

  assign llr_valid = head_valid & port_open;

  assign llr_first = head[31];
  assign llr_last = head[30];
  assign llr_qam = head[29];
  assign llr_slot = head[28:24];
  assign llr_data = head[23:0];

endmodule
