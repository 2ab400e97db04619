// Receive clock monitor and receive gearing control, run from ref_clk.
module toe_link_monitor #(
  parameter int LOSS_CYCLES   = 25,      // 1 us of ref_clk without a toggle
  parameter int STEADY_CYCLES = 64,      // 2.56 us of toggles before a restart
  parameter int GAP_CYCLES    = 8        // longest gap that still counts as steady
) (
  input  logic clk,                      // ref_clk
  input  logic rst_n,
  input  logic toggle,                   // rx_sclk / 16, asynchronous
  input  logic reset_request,            // rx reset from the sequencer, asynchronous
  output logic stop,
  output logic gear_reset,
  output logic clear,                    // clear the rx reset at once, rx_sclk is held
  output logic hold,                     // keep the rx logic in reset
  output logic running,                  // gearing restarted and the clock is present
  output logic lost                      // high from a loss until the restart
);

  typedef enum logic [1:0] {WAIT, RESTART, RUN} state_t;
  state_t state;

  // TOGGLE DETECTION
  logic toggle_synced, toggle_last, toggle_seen;
  logic request_synced;

  toe_link_sync #(.WIDTH(1)) toggle_sync (.clk(clk), .rst_n(rst_n), .d(toggle), .q(toggle_synced));
  toe_link_sync #(.WIDTH(1)) request_sync (.clk(clk), .rst_n(rst_n), .d(reset_request), .q(request_synced));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) toggle_last <= 1'b0;
    else        toggle_last <= toggle_synced;

  assign toggle_seen = (toggle_synced != toggle_last);

  // GAP AND STEADY COUNTERS
  logic [4:0] gap;
  logic [6:0] steady;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gap    <= '0;
      steady <= '0;
    end else begin
      if (toggle_seen || state == RESTART) gap <= '0;
      else if (gap != '1)                  gap <= gap + 5'd1;

      if (gap >= 5'(GAP_CYCLES)) steady <= '0;
      else if (steady != '1)     steady <= steady + 7'd1;
    end

  // STATE
  // The hold reaches the rx logic through two rx_sclk flops. A loss also
  // restarts the gearing at once, so the rx reset is cleared while the
  // divider holds rx_sclk low, and never between two edges of a clock that
  // came back just before the loss was declared. WAIT then keeps the gearing
  // running, so rx_sclk can show the clock's return. RESTART masks the
  // monitor while the gearing holds CLKDIVF in reset.
  logic   restart_hold;
  logic   gear_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= WAIT;
      hold         <= 1'b1;
      restart_hold <= 1'b0;
      lost         <= 1'b0;
    end else begin
      restart_hold <= 1'b0;
      case (state)
        WAIT:
          if (!request_synced && steady >= 7'(STEADY_CYCLES) && gear_ready) begin
            state        <= RESTART;
            restart_hold <= 1'b1;
          end
        RESTART:
          if (request_synced) state <= WAIT;
          else if (gear_ready && !restart_hold) begin
            state <= RUN;
            hold  <= 1'b0;
            lost  <= 1'b0;
          end
        default:
          if (request_synced) begin
            state <= WAIT;
            hold  <= 1'b1;
          end else if (gap >= 5'(LOSS_CYCLES)) begin
            state        <= WAIT;
            hold         <= 1'b1;
            restart_hold <= 1'b1;
            lost         <= 1'b1;
          end
      endcase
    end

  toe_link_gear_start gear_start (
    .clk(clk), .rst_n(rst_n), .hold(restart_hold),
    .stop(stop), .gear_reset(gear_reset), .ready(gear_ready), .clear(clear));

  assign running = (state == RUN);

endmodule
