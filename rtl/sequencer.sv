// Symbol step sequencer

module sequencer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        init_start,
  input  logic        init_done,
  output logic        restart_start,
  output logic [4:0]  restart_slot,
  input  logic        restart_busy,

  input  logic [31:0] restart_pending,
  output logic [31:0] restart_clear,
  output logic        busy,
  output logic        symbol_done,

  input  logic [1:0]  rx_full,
  input  logic [4:0]  rx_slot_a,
  input  logic [4:0]  rx_slot_b,
  output logic [1:0]  rx_release,
  output logic        core_ready,

  output logic        tf_start,
  output logic [1:0]  tf_kind,
  output logic        tf_rx_buf,
  input  logic        tf_done,

  output logic        he_start,
  output logic [1:0]  he_pass,
  output logic [4:0]  he_slot,
  output logic        he_rx_buf,
  input  logic        he_done,

  output logic        eq_start,
  output logic [1:0]  eq_pass,
  output logic [4:0]  eq_slot,
  input  logic        eq_done
);

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_INIT_WAIT,
    STATE_IDLE,
    STATE_RESTART_WAIT,
    STATE_RECEIVE,
    STATE_ESTIMATE,
    STATE_HOST,
    STATE_EQUALIZE,
    STATE_INVERSE
  } state_t;

  // Lowest pending slot
  function automatic logic [4:0] lowest_slot(input logic [31:0] pending);
    logic [4:0] slot;
    slot = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (pending[index]) begin
        slot = 5'(index);
      end
    end
    return slot;
  endfunction

  logic gated_clk;

  state_t state;
  state_t next_state;
  logic [1:0] pass;
  logic [4:0] slot;
  logic buffer;

  logic advance;
  logic pulsing;
  logic next_init_start;
  logic next_restart_start;
  logic next_tf_start;
  logic next_he_start;
  logic next_eq_start;
  logic next_release;
  logic next_symbol_done;
  logic symbol_begin;
  logic last_pass;

  assign last_pass = (pass == 2'd3);

  // Choose the next step
  always_comb begin
    next_state = state;
    next_init_start = 1'b0;
    next_restart_start = 1'b0;
    next_tf_start = 1'b0;
    next_he_start = 1'b0;
    next_eq_start = 1'b0;
    next_release = 1'b0;
    next_symbol_done = 1'b0;
    symbol_begin = 1'b0;
    case (state)
      STATE_INIT: begin
        next_state = STATE_INIT_WAIT;
        next_init_start = 1'b1;
      end
      STATE_INIT_WAIT: begin
        if (init_done) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (|restart_pending) begin
          next_state = STATE_RESTART_WAIT;
          next_restart_start = 1'b1;
        end else if (rx_full[buffer]) begin
          next_state = STATE_RECEIVE;
          next_tf_start = 1'b1;
          symbol_begin = 1'b1;
        end
      end
      STATE_RESTART_WAIT: begin
        if (!restart_start && !restart_busy) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_RECEIVE: begin
        if (tf_done) begin
          next_state = STATE_ESTIMATE;
          next_he_start = 1'b1;
        end
      end
      STATE_ESTIMATE: begin
        if (he_done) begin
          next_state = STATE_HOST;
          next_tf_start = 1'b1;
          next_release = last_pass;
        end
      end
      STATE_HOST: begin
        if (tf_done) begin
          next_state = STATE_EQUALIZE;
          next_eq_start = 1'b1;
        end
      end
      STATE_EQUALIZE: begin
        if (eq_done && last_pass) begin
          next_state = STATE_IDLE;
          next_symbol_done = 1'b1;
        end else if (eq_done) begin
          next_state = STATE_INVERSE;
          next_tf_start = 1'b1;
        end
      end
      STATE_INVERSE: begin
        if (tf_done) begin
          next_state = STATE_ESTIMATE;
          next_he_start = 1'b1;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  // Clock the sequencer only on a step change or to end a pulse
  assign advance = (next_state != state);
  assign pulsing = init_start | restart_start | tf_start | he_start | eq_start | (|rx_release) | symbol_done;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | pulsing),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Step state and one-cycle starts
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_start <= 1'b0;
      restart_start <= 1'b0;
      tf_start <= 1'b0;
      he_start <= 1'b0;
      eq_start <= 1'b0;
      rx_release <= 2'b00;
      symbol_done <= 1'b0;
      busy <= 1'b0;
      pass <= 2'd0;
      buffer <= 1'b0;
    end else begin
      state <= next_state;
      init_start <= next_init_start;
      restart_start <= next_restart_start;
      tf_start <= next_tf_start;
      he_start <= next_he_start;
      eq_start <= next_eq_start;
      rx_release <= {next_release & buffer, next_release & ~buffer};
      symbol_done <= next_symbol_done;
      if (symbol_begin) begin
        busy <= 1'b1;
        pass <= 2'd0;
      end
      if (next_symbol_done) begin
        busy <= 1'b0;
        buffer <= ~buffer;
      end
      if ((state == STATE_INVERSE) && tf_done) begin
        pass <= pass + 2'd1;
      end
    end
  end

  // Symbol slot and restart slot
  always_ff @(posedge gated_clk) begin
    if (symbol_begin) begin
      slot <= buffer ? rx_slot_b : rx_slot_a;
    end
    if (next_restart_start) begin
      restart_slot <= lowest_slot(restart_pending);
    end
  end

  // Clear the pending bit of the slot being restarted
  assign restart_clear = restart_start ? (32'd1 << restart_slot) : 32'd0;

  // Step parameters
  assign core_ready = (state != STATE_INIT) && (state != STATE_INIT_WAIT);
  assign tf_kind = (state == STATE_HOST) ? TRANSFORM_HOST : ((state == STATE_INVERSE) ? TRANSFORM_INVERSE : TRANSFORM_RECEIVE);
  assign tf_rx_buf = buffer;
  assign he_pass = pass;
  assign he_slot = slot;
  assign he_rx_buf = buffer;
  assign eq_pass = pass;
  assign eq_slot = slot;

endmodule
