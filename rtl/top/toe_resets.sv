// Reset sequencer: one reset per clock domain, with the flush and memory-stop handshakes.
module toe_resets #(
  parameter int DEBOUNCE_BITS = 16,       // button stable for 2^16 ref cycles (2.6 ms)
  parameter int LOCK_FILTER_BITS = 8,     // PLL lock stable for 2^8 ref cycles before release
  parameter int HOLD_CYCLES = 16,         // shortest reset, in ref cycles
  parameter int TIMEOUT_CYCLES = 4096,    // longest wait for flush_done or mem_stopped
  parameter int REQUEST_CYCLES = 64       // longest request taken from the bridge, in ref cycles
) (
  input  logic       ref_clk,
  input  logic       eng_clk,
  input  logic       mem_clk,
  input  logic       usb_clk,
  input  logic       pll_lock,
  input  logic       button_n,
  input  logic [5:0] reset_request,       // ref, eng, mem, tx, rx, usb; asynchronous levels
  input  logic       usb_stopped,         // ref_clk level from the USB clock monitor

  output logic       flush_request,
  input  logic       link_flush_done,
  input  logic       store_flush_done,
  output logic       mem_stop_request,
  input  logic       mem_stopped,

  output logic       ref_rst_n,
  output logic       eng_rst_n,
  output logic       mem_rst_n,
  output logic       tx_rst_n,            // asynchronous, synchronized in the link
  output logic       rx_rst_request,      // asynchronous, active high
  output logic       usb_rst_n,
  output logic       kept_rst_n,          // eng_clk, synchronous clear of what the eng reset keeps
  output logic       lock_ok,
  output logic       handshake_timeout    // sticky until configuration
);

  localparam int REF = 0;
  localparam int ENG = 1;
  localparam int MEM = 2;
  localparam int TX  = 3;
  localparam int RX  = 4;
  localparam int USB = 5;
  localparam int DOMAINS = 6;

  localparam logic [DOMAINS-1:0] PLL_DOMAINS = (1 << ENG) | (1 << MEM) | (1 << TX);
  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  // The sequencer has no reset of its own. Its flops start from their
  // configuration values, which hold every domain in reset.
  /* verilator lint_off PROCASSINIT */

  // BUTTON
  logic [1:0]               button_sync = 2'b11;
  logic                     button_pressed = 1'b0;
  logic [DEBOUNCE_BITS-1:0] button_count = '0;

  always_ff @(posedge ref_clk) begin
    button_sync <= {button_sync[0], button_n};
    if (button_sync[1] == button_pressed) begin
      button_count <= button_count + 1'b1;
      if (&button_count)
        button_pressed <= !button_sync[1];
    end else begin
      button_count <= '0;
    end
  end

  // PLL LOCK
  // Any drop of LOCK clears lock_ok at once, and it returns only after LOCK has
  // been steady for the filter time, so even a short glitch runs a full reset.
  logic [1:0]                  lock_sync = '0;
  logic [LOCK_FILTER_BITS-1:0] lock_count = '0;
  // lock_held clears the eng and mem synchronizers at once and is also
  // sampled by two-flop synchronizers in eng_clk and usb_clk.
  /* verilator lint_off SYNCASYNCNET */
  logic                        lock_held = 1'b0;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge ref_clk or negedge pll_lock) begin
    if (!pll_lock) begin
      lock_sync  <= '0;
      lock_count <= '0;
      lock_held  <= 1'b0;
    end else begin
      lock_sync <= {lock_sync[0], 1'b1};
      if (lock_sync[1] && !lock_held) begin
        lock_count <= lock_count + 1'b1;
        if (&lock_count)
          lock_held <= 1'b1;
      end
    end
  end

  assign lock_ok = lock_held;

  // REQUEST AND ACKNOWLEDGE SYNCHRONIZERS
  logic [DOMAINS-1:0] request_meta = '0;
  logic [DOMAINS-1:0] request_sync = '0;
  logic [2:0]         done_meta = '0;
  logic [2:0]         done_sync = '0;

  always_ff @(posedge ref_clk) begin
    request_meta <= reset_request;
    request_sync <= request_meta;
    done_meta    <= {mem_stopped, store_flush_done, link_flush_done};
    done_sync    <= done_meta;
  end

  // REQUEST LENGTH
  // The bridge holds a request for 32 usb_clk cycles, and a usb_clk that
  // stops meanwhile freezes it. A request is therefore taken for at most
  // REQUEST_CYCLES, and again only after it has been seen low.
  localparam int AGE_BITS = $clog2(REQUEST_CYCLES + 1);
  logic [DOMAINS-1:0] request_taken;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_request
    logic [AGE_BITS-1:0] age = '0;

    always_ff @(posedge ref_clk)
      if (!request_sync[domain])                 age <= '0;
      else if (age != AGE_BITS'(REQUEST_CYCLES)) age <= age + 1'b1;

    assign request_taken[domain] = request_sync[domain] && (age != AGE_BITS'(REQUEST_CYCLES));
  end

  // USB STOP
  // The usb reset that a stop requests can take effect only on usb_clk
  // edges, so the request stands until the usb net has been seen low, even
  // if a ref reset clears usb_stopped first.
  logic [1:0] usb_low_sync = '0;
  logic       usb_pending = 1'b0;

  always_ff @(posedge ref_clk) begin
    usb_low_sync <= {usb_low_sync[0], !usb_rst_n};
    if (usb_stopped && ref_rst_n) usb_pending <= 1'b1;
    else if (usb_low_sync[1])     usb_pending <= 1'b0;
  end

  // DOMAIN SEQUENCERS
  typedef enum logic [1:0] {
    RUN,        // out of reset
    DRAIN,      // handshake request raised, waiting for its acknowledge
    HOLD,       // reset asserted
    CLOSE       // reset still asserted, request dropped, waiting for the acknowledge to drop
  } state_t;

  logic [DOMAINS-1:0] hold_n;
  logic [DOMAINS-1:0] handshake;
  logic [DOMAINS-1:0] acknowledge;
  logic [DOMAINS-1:0] cause;
  logic [DOMAINS-1:0] urgent;
  logic [DOMAINS-1:0] forced;
  logic [DOMAINS-1:0] draining;
  logic [DOMAINS-1:0] defer;
  logic               timeout_seen = 1'b0;

  assign urgent = PLL_DOMAINS & {DOMAINS{!lock_ok}};
  assign cause  = urgent | {DOMAINS{button_pressed}} | request_taken
                | (DOMAINS'((usb_stopped && ref_rst_n) || usb_pending) << USB);

  // The store completes a flush only while its mem side runs, so a mem reset
  // waits while the engine flush is in progress (the button asks for both).
  assign defer = {3'b000, draining[ENG], 2'b00};

  // Domains without a handshake acknowledge their own request.
  assign acknowledge = {handshake[USB], handshake[RX], handshake[TX], done_sync[2],
                        done_sync[0] && done_sync[1], handshake[REF]};

  // The request drops while the domain is still in reset, so the units come
  // out of reset with no flush or stop pending.
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    state_t                state = HOLD;
    logic                  hold_q = 1'b0;
    logic                  handshake_q = 1'b0;
    logic                  forced_q = 1'b0;
    logic [TIMER_BITS-1:0] timer = '0;
    logic                  timer_done;

    assign timer_done = (timer == TIMER_BITS'(TIMEOUT_CYCLES));

    always_ff @(posedge ref_clk) begin
      if (!timer_done)
        timer <= timer + 1'b1;
      forced_q <= 1'b0;

      case (state)
        RUN:
          if (urgent[domain]) begin
            state  <= HOLD;
            hold_q <= 1'b0;
            timer  <= '0;
          end else if (cause[domain] && !defer[domain]) begin
            state       <= DRAIN;
            handshake_q <= 1'b1;
            timer       <= '0;
          end

        DRAIN:
          if (acknowledge[domain] || urgent[domain] || timer_done) begin
            state    <= HOLD;
            hold_q   <= 1'b0;
            forced_q <= !acknowledge[domain] && !urgent[domain];
            timer    <= '0;
          end

        HOLD:
          if (!cause[domain] && timer >= TIMER_BITS'(HOLD_CYCLES)) begin
            state       <= CLOSE;
            handshake_q <= 1'b0;
            timer       <= '0;
          end

        CLOSE:
          if (cause[domain]) begin
            state <= HOLD;
            timer <= '0;
          end else if ((!acknowledge[domain] || timer_done) && timer >= TIMER_BITS'(4)) begin
            state    <= RUN;
            hold_q   <= 1'b1;
            forced_q <= acknowledge[domain];
          end

        default:
          state <= HOLD;
      endcase
    end

    assign draining[domain]  = (state == DRAIN) || (state == RUN && cause[domain]);
    assign hold_n[domain]    = hold_q;
    assign handshake[domain] = handshake_q;
    assign forced[domain]    = forced_q;
  end

  // A handshake that never completes is forced through, so that a dead clock
  // cannot stop a reset. It is flagged because the flush was then incomplete.
  always_ff @(posedge ref_clk) begin
    if (|forced)
      timeout_seen <= 1'b1;
  end

  assign handshake_timeout = timeout_seen;
  assign flush_request     = handshake[ENG];
  assign mem_stop_request  = handshake[MEM];

  // RESET OUTPUTS
  // Every reset is asserted and released through two flops of the domain's
  // own clock, so every register that keeps its value across the reset can
  // block its load with the reset net from the first edge after the
  // assertion. Only a loss of PLL lock asserts the eng and mem resets at
  // once. A stopped usb_clk asserts the usb reset on the first edges after
  // it returns, because the monitor cannot tell a stopped clock from one
  // that has just come back.
  logic       ref_hold_n;
  logic [1:0] ref_sync = '0;
  logic [1:0] eng_sync = '0;
  logic [1:0] mem_sync = '0;
  logic [1:0] usb_sync = '0;
  logic [1:0] kept_sync = '0;

  assign ref_hold_n  = hold_n[REF];

  always_ff @(posedge ref_clk)
    ref_sync <= {ref_sync[0], ref_hold_n};

  always_ff @(posedge eng_clk or negedge lock_ok) begin
    if (!lock_ok)
      eng_sync <= '0;
    else
      eng_sync <= {eng_sync[0], hold_n[ENG]};
  end

  always_ff @(posedge mem_clk or negedge lock_ok) begin
    if (!lock_ok)
      mem_sync <= '0;
    else
      mem_sync <= {mem_sync[0], hold_n[MEM]};
  end

  always_ff @(posedge usb_clk)
    usb_sync <= {usb_sync[0], hold_n[USB]};

  // KEPT REGISTER RESET
  // The ref reset and a loss of lock reach the kept registers through two
  // plain flops and clear them synchronously, because they are sampled on
  // eng_clk while the engine runs.
  always_ff @(posedge eng_clk)
    kept_sync <= {kept_sync[0], ref_sync[1] && lock_ok};

  /* verilator lint_on PROCASSINIT */

  assign ref_rst_n      = ref_sync[1];
  assign eng_rst_n      = eng_sync[1];
  assign mem_rst_n      = mem_sync[1];
  assign usb_rst_n      = usb_sync[1];
  assign kept_rst_n     = kept_sync[1];
  // A ref reset restarts the link's gearing, which stops rx_sclk and tx_sclk.
  // The ref reset therefore also requests the rx and tx resets, which their
  // two-flop paths assert within 14 ns, well before ref_rst_n falls two
  // ref_clk edges later.
  assign tx_rst_n       = hold_n[TX] && hold_n[REF] && lock_ok;
  assign rx_rst_request = !hold_n[RX] || !hold_n[REF];

endmodule
