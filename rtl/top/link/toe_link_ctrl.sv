// Link control: link-up handshake, sessions, acknowledgements and credits, in eng_clk.
module toe_link_ctrl
  import toe_link_pkg::*;
(
  input  logic        clk,               // eng_clk
  input  logic        rst_n,
  input  logic        flush_request,     // asynchronous
  output logic        flush_done,
  input  logic        rx_running,        // asynchronous, from the clock monitor
  input  logic        rx_lost,           // asynchronous, from the clock monitor
  // receive side
  input  logic        snapshot_update,
  input  logic        peer_aligned,      // the local receiver is aligned
  input  logic        peer_training,     // the partner may be training
  input  logic        check_failed_seen,
  input  logic [23:0] lane_state_snapshot,
  input  logic        train_seen,
  input  logic        linkup_seen,
  input  logic        credit_seen,
  input  logic [63:0] linkup_word,
  input  logic [31:0] credit_word,
  input  logic [15:0] committed_words,
  input  logic [15:0] commit_count,
  input  logic [15:0] read_words,
  output logic        accept,
  input  logic        accept_acknowledge, // asynchronous, the receiver's accept flop
  // transmit side
  output logic [1:0]  mode,
  output logic        up,
  output logic [7:0]  session,
  output logic [7:0]  echo,
  output logic        echo_valid,
  output logic [TRY_BITS-1:0] try_number,
  output logic [TRY_BITS-1:0] echo_try,
  output logic [15:0] ack,
  output logic [15:0] limit,
  input  logic        tx_open,
  output logic        tx_clear,
  output logic        send_enable,
  output logic        resume,
  output logic        renumber,
  output logic        ack_update,
  output logic [15:0] peer_ack,
  output logic [15:0] peer_limit,
  // status
  input  logic        status_clear,
  input  logic        framing_error,
  output logic        link_up,
  output logic        rx_aligned,
  output logic        rx_clock_lost,
  output logic        rx_framing_error,
  output logic [31:0] loss_count,
  output logic [31:0] framing_errors,
  output logic [31:0] retrain_count,
  output logic [31:0] lane_slips,
  output logic [31:0] lane_check_failures,
  output logic [23:0] lane_state
);

  // SYNCHRONIZERS
  logic flush_synced, running_synced, lost_synced, acknowledged;

  toe_link_sync #(.WIDTH(4)) level_sync (
    .clk(clk), .rst_n(rst_n), .d({flush_request, rx_running, rx_lost, accept_acknowledge}),
    .q({flush_synced, running_synced, lost_synced, acknowledged}));

  logic [7:0]  peer_session, peer_echo;
  logic        peer_echo_valid, peer_up;
  logic [TRY_BITS-1:0] peer_try, peer_echo_try;
  logic        linkup_event, credit_event, train_event, linkup_current;

  // SESSION
  // No reset clears the session number. It advances in the first cycle after
  // every eng reset, so each engine restart is a new session for the partner.
  // Like every register kept across the eng reset, it loads only while
  // rst_n is high, because the reset is asserted on an eng_clk edge and the
  // state it clears may still be moving on the next.
  // Configuration restarts it from the same value, which a partner that kept
  // its state may still hold as its peer. If the first LINKUP received in an
  // engine session echoes our session, we move to the next one before we echo
  // anything, because until then no LINKUP of ours can bring the partner up.
  logic [1:0] started;
  logic       session_chosen, choose_session;

  initial session = '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) started <= '0;
    else        started <= {started[0], 1'b1};

  always_ff @(posedge clk)
    if (rst_n) begin
      if (started == 2'b01) session <= session + 8'd1;
      else if (choose_session && peer_echo_valid && peer_echo == session) session <= session + 8'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)              session_chosen <= 1'b0;
    else if (choose_session) session_chosen <= 1'b1;

  // RECEIVE STATUS
  // The first payload after the monitor reports a running clock may have been
  // loaded before the clock stopped, so two are awaited.
  logic [1:0] fresh;
  logic       status_used, rx_ok, event_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fresh <= '0;
    else if (!running_synced) fresh <= '0;
    else if (snapshot_update && fresh != 2'd2) fresh <= fresh + 2'd1;

  assign status_used = running_synced && fresh == 2'd2;
  assign rx_ok       = status_used && peer_aligned;
  assign event_valid = snapshot_update && rx_ok;

  assign peer_session    = linkup_word[LU_SESSION_LSB +: 8];
  assign peer_echo       = linkup_word[LU_ECHO_LSB +: 8];
  assign peer_echo_valid = linkup_word[LU_ECHO_VALID];
  assign peer_up         = linkup_word[LU_UP];
  assign peer_try        = linkup_word[LU_TRY_LSB +: TRY_BITS];
  assign peer_echo_try   = linkup_word[LU_ECHO_TRY_LSB +: TRY_BITS];
  assign linkup_event    = event_valid && linkup_seen;
  assign credit_event    = event_valid && credit_seen;
  assign train_event     = event_valid && train_seen;
  assign linkup_current  = peer_echo_valid && peer_echo == session && peer_echo_try == try_number;
  assign choose_session  = linkup_event && !session_chosen;

  // STATE
  typedef enum logic [2:0] {DOWN, HANDSHAKE, ACCEPT_CLEAR, ACCEPT_WAIT, UP_WAIT, RUN, FLUSH} state_t;
  state_t      state;
  logic [4:0]  dwell;
  logic        new_pairing, pairing_changes;
  logic [15:0] ack_base, limit_base;
  logic        leave_up, goes_down, handshake_done;
  logic [TRY_BITS-1:0] paired_try;

  assign pairing_changes = linkup_event && (!echo_valid || peer_session != echo);

  // A LINKUP with up clear and the try we paired with is a late copy from
  // the peer's handshake, so it must not take the link down.
  always_comb begin
    leave_up = 1'b0;
    if (state == ACCEPT_CLEAR || state == ACCEPT_WAIT || state == UP_WAIT || state == RUN)
      leave_up = !rx_ok || !tx_open || train_event || pairing_changes ||
                 (linkup_event && !peer_up && peer_try != paired_try);
  end

  // HANDSHAKE takes the partner's current LINKUP after its 31-cycle wait.
  assign handshake_done = linkup_event && linkup_current && session_chosen && dwell == '1 && tx_open;

  // TRY NUMBER
  // Advanced at every loss of the link, so a LINKUP that echoes an older try
  // is known to be stale. Like the session, it survives the eng reset. It
  // wraps only after 32 losses, which take far longer than any copy can stay
  // in flight.
  assign goes_down = leave_up || (state == HANDSHAKE && !rx_ok) || (flush_synced && state != FLUSH);

  initial try_number = '0;

  always_ff @(posedge clk)
    if (goes_down && rst_n) try_number <= try_number + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= DOWN;
      dwell       <= '0;
      echo        <= '0;
      echo_valid  <= 1'b0;
      echo_try    <= '0;
      paired_try  <= '0;
      new_pairing <= 1'b0;
      ack_base    <= '0;
      limit_base  <= '0;
      tx_clear    <= 1'b0;
      resume      <= 1'b0;
      renumber    <= 1'b0;
      ack_update  <= 1'b0;
      peer_ack    <= '0;
      peer_limit  <= '0;
      flush_done  <= 1'b0;
    end else begin
      tx_clear   <= 1'b0;
      resume     <= 1'b0;
      renumber   <= 1'b0;
      ack_update <= 1'b0;
      if (dwell != '1) dwell <= dwell + 5'd1;

      if (linkup_event) echo_try <= peer_try;
      if (pairing_changes) begin
        echo        <= peer_session;
        echo_valid  <= 1'b1;
        new_pairing <= 1'b1;
      end

      case (state)
        DOWN:
          if (rx_ok) begin
            state <= HANDSHAKE;
            dwell <= '0;
          end
        HANDSHAKE: begin
          // Until up, the advertised limit is the free space, and a new
          // pairing starts the acknowledgement count at zero.
          limit_base <= 16'(RX_DEPTH) - committed_words;
          if (new_pairing || pairing_changes) ack_base <= commit_count;
          if (!rx_ok) state <= DOWN;
          else if (handshake_done) begin
            if (acknowledged) state <= ACCEPT_CLEAR;
            else              state <= ACCEPT_WAIT;
            paired_try  <= peer_try;
            new_pairing <= 1'b0;
            renumber    <= new_pairing || pairing_changes;
          end
        end
        ACCEPT_CLEAR, ACCEPT_WAIT:
          if (leave_up) begin
            if (rx_ok) state <= HANDSHAKE;
            else       state <= DOWN;
            dwell    <= '0;
            tx_clear <= 1'b1;
          end else if (state == ACCEPT_CLEAR && !acknowledged) state <= ACCEPT_WAIT;
          else if (state == ACCEPT_WAIT && acknowledged)   state <= UP_WAIT;
        UP_WAIT:
          if (leave_up) begin
            if (rx_ok) state <= HANDSHAKE;
            else       state <= DOWN;
            dwell    <= '0;
            tx_clear <= 1'b1;
          end else if ((linkup_event && peer_up && linkup_current) || credit_event) begin
            state      <= RUN;
            resume     <= 1'b1;
            ack_update <= 1'b1;
            peer_ack   <= credit_event ? credit_word[CR_ACK_LSB +: 16] : linkup_word[CR_ACK_LSB +: 16];
            peer_limit <= credit_event ? credit_word[CR_LIMIT_LSB +: 16] : linkup_word[CR_LIMIT_LSB +: 16];
          end
        RUN:
          if (leave_up) begin
            if (rx_ok) state <= HANDSHAKE;
            else       state <= DOWN;
            dwell    <= '0;
            tx_clear <= 1'b1;
          end else if (credit_event || (linkup_event && peer_up && linkup_current)) begin
            ack_update <= 1'b1;
            peer_ack   <= credit_event ? credit_word[CR_ACK_LSB +: 16] : linkup_word[CR_ACK_LSB +: 16];
            peer_limit <= credit_event ? credit_word[CR_LIMIT_LSB +: 16] : linkup_word[CR_LIMIT_LSB +: 16];
          end
        default:
          if (!flush_synced) state <= DOWN;
      endcase

      if (flush_synced && state != FLUSH) begin
        state    <= FLUSH;
        dwell    <= '0;
        tx_clear <= 1'b1;
      end
      flush_done <= flush_synced && state == FLUSH && dwell == '1;
    end

  // ACCEPT HANDSHAKE
  // UP_WAIT, which sends the first LINKUP with up set and the first CREDIT,
  // waits in ACCEPT_WAIT for the receiver's accept flop to come back high.
  // ACCEPT_CLEAR first waits for the returned level to read low, because a
  // high left from the last link-up, or held by a stopped rx_sclk, would
  // pass for the answer. accept is a flop of its own that takes the next
  // state and feeds nothing but the synchronizer, so the floorplan can place
  // it beside the receiver.
  assign up = (state == UP_WAIT) || (state == RUN);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) accept <= 1'b0;
    else        accept <= !goes_down && ((state == HANDSHAKE && handshake_done && !acknowledged) ||
                                         (state == ACCEPT_CLEAR && !acknowledged) ||
                                         state == ACCEPT_WAIT || up);

  // OUTPUTS
  assign send_enable = (state == RUN);
  assign mode        = (state == RUN) ? MODE_RUN : (state == DOWN || !rx_ok) ? MODE_TRAIN :
                       peer_training ? MODE_CHECK : MODE_LINKUP;
  assign ack         = commit_count - ack_base;
  assign limit       = limit_base + read_words;

  // STATUS
  logic       lost_last, ok_last;
  logic [3:0] slipped;

  always_comb begin
    slipped = '0;
    for (int lane = 0; lane < DATA_LANES; lane++)
      slipped = slipped + 4'(lane_state_snapshot[2*lane +: 2] != 2'd0);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost_last      <= 1'b0;
      ok_last        <= 1'b0;
      rx_clock_lost    <= 1'b0;
      rx_framing_error <= 1'b0;
      loss_count       <= '0;
      framing_errors <= '0;
      retrain_count  <= '0;
      lane_slips     <= '0;
      lane_check_failures <= '0;
    end else begin
      lost_last <= lost_synced;
      ok_last   <= rx_ok;
      if (lost_synced && !lost_last) begin
        rx_clock_lost <= 1'b1;
        loss_count    <= loss_count + 32'd1;
      end else if (status_clear) rx_clock_lost <= 1'b0;
      if (framing_error)     framing_errors <= framing_errors + 32'd1;
      if (framing_error)     rx_framing_error <= 1'b1;
      else if (status_clear) rx_framing_error <= 1'b0;
      if (rx_ok && !ok_last) begin
        retrain_count <= retrain_count + 32'd1;
        lane_slips    <= lane_slips + 32'(slipped);
      end
      if (snapshot_update && status_used && check_failed_seen)
        lane_check_failures <= lane_check_failures + 32'd1;
    end

  assign link_up    = (state == RUN);
  assign rx_aligned = rx_ok;
  assign lane_state = status_used ? lane_state_snapshot : '0;

endmodule
