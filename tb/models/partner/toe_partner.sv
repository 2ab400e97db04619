// Companion-board model at the link pins: framing, link layer, clock knobs and traffic from a stimulus file.
`timescale 1ps/1ps
module toe_partner (
  output logic       rx_clk,              // toward the prototype's receive pins
  output logic       rx_frame,
  output logic [7:0] rx_data,
  input  logic       tx_clk,              // from the prototype's transmit pins
  input  logic       tx_frame,
  input  logic [7:0] tx_data,
  output logic       action_toggle,       // a testbench action is due
  output int         action_code,
  output int         action_arg0,
  output int         action_arg1,
  output logic       finished,
  output int         error_count
);

  // OPCODES AND LIMITS
  localparam logic [3:0] OP_IDLE = 4'h0, OP_INC = 4'h1, OP_POST = 4'h2, OP_READ = 4'h3,
                         OP_CREDIT = 4'h4, OP_LINKUP = 4'h5, OP_RELEASE = 4'h8,
                         OP_COMPLETION = 4'h9, OP_COUNTER = 4'hA, OP_CANCELLED = 4'hB, OP_CANCEL = 4'hC,
                         OP_CHECK = 4'hE, OP_TRAIN = 4'hF;
  localparam logic [63:0] TRAIN_WORD = 64'hFF00_FF00_FFFF_0000;
  localparam logic [63:0] CHECK_WORD = 64'hEF00_FF00_FFFF_0000;
  localparam int RING = 8192;                     // messages kept for retransmission
  localparam int ALIGN_WORDS = 4;                 // TRAIN or CHECK words in a row before the receiver is aligned
  // A stopped clock may strand the words still in the prototype's receive
  // pipeline: 40 ns to the RAM write and one rx_sclk cycle to the commit,
  // 3.5 words. A message that ended 4 words before the stop must be accepted.
  localparam int STOP_MARGIN_WORDS = 4;
  localparam int LOSS_NS = 1200;                  // latest loss after the last clock edge
  localparam real SAMPLE_DELAY = 833.0;           // ps after a transmit clock edge, mid-bit

  // Stimulus line kinds and event codes, written by tb/top/run.py.
  localparam int LINE_END = 0, LINE_MESSAGE = 1, LINE_EVENT = 2;
  localparam int EV_STOP = 1, EV_WITHHOLD = 2, EV_RESET = 3, EV_PARTNER_RESET = 4, EV_WAIT = 5, EV_QUIET = 6,
                 EV_STALE_LINKUP = 7, EV_RECONFIGURE = 8;

  typedef enum logic [1:0] {DOWN, HANDSHAKE, UP_WAIT, RUN} state_t;

  // KNOBS
  string stimulus_path, received_path, accepted_path, timing_path;
  int    ppm_start, ppm_end, sweep_ns;
  int    pin_delay [10];                          // ps: clock, frame, data 0 to 7
  int    gap_percent;
  int    buffer_words;
  int    drain_interval;
  int    start_ns;
  int    quiet_ns;
  int    min_end_ns;
  int    fifo_words;
  string fault;                                   // planted fault, to show a check failing
  longint fault_index;
  int    verbose;
  int    try_bits;                                // width of the LINKUP try fields
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string text);
    error_count++;
    $display("%0t partner error: %s", $realtime, text);
  endfunction

  // FILES
  int stimulus_fd, received_fd, accepted_fd, timing_fd;

  // MESSAGE RING
  // Messages are loaded as the transmitter reaches them and kept until the
  // prototype acknowledges them. Events are attached to the message after them.
  logic [63:0] ring_word [RING*4];
  int          ring_length [RING];
  longint      ring_schedule [RING];              // ns after traffic start
  int          ring_event_first [RING];
  int          ring_event_count [RING];
  localparam int EVENTS = 4096;
  int          event_code [EVENTS];
  int          event_arg [EVENTS*3];
  int          events_loaded;
  longint      loaded;                            // messages read from the stimulus
  logic        stimulus_done;
  int          pending_event_count;
  int          pending_event_first;

  function automatic void load_until(input longint wanted);
    int kind, status, count, code, a0, a1, a2;
    logic [63:0] w0, w1, w2, w3;
    longint schedule;
    while (!stimulus_done && loaded < wanted) begin
      status = $fscanf(stimulus_fd, "%d", kind);
      if (status != 1 || kind == LINE_END) begin
        stimulus_done = 1'b1;
        if (status != 1)
          fail("stimulus ended without its END line");
        break;
      end
      if (kind == LINE_MESSAGE) begin
        status = $fscanf(stimulus_fd, "%d %h %h %h %h %d", count, w0, w1, w2, w3, schedule);
        if (status != 6 || (count != 1 && count != 4)) begin
          fail("bad message line in the stimulus");
          stimulus_done = 1'b1;
          break;
        end
        ring_word[(loaded % RING)*4 + 0] = w0;
        ring_word[(loaded % RING)*4 + 1] = w1;
        ring_word[(loaded % RING)*4 + 2] = w2;
        ring_word[(loaded % RING)*4 + 3] = w3;
        ring_length[loaded % RING] = count;
        ring_schedule[loaded % RING] = schedule;
        ring_event_first[loaded % RING] = pending_event_first;
        ring_event_count[loaded % RING] = pending_event_count;
        pending_event_first = events_loaded;
        pending_event_count = 0;
        loaded++;
      end else if (kind == LINE_EVENT) begin
        status = $fscanf(stimulus_fd, "%d %d %d %d", code, a0, a1, a2);
        if (status != 4 || events_loaded >= EVENTS) begin
          fail("bad event line in the stimulus");
          stimulus_done = 1'b1;
          break;
        end
        event_code[events_loaded] = code;
        event_arg[events_loaded*3 + 0] = a0;
        event_arg[events_loaded*3 + 1] = a1;
        event_arg[events_loaded*3 + 2] = a2;
        events_loaded++;
        pending_event_count++;
      end else begin
        fail($sformatf("unknown stimulus line kind %0d", kind));
        stimulus_done = 1'b1;
      end
    end
  endfunction

  // LINK STATE
  state_t      state;
  logic [7:0]  own_session;
  logic [7:0]  peer_session;
  logic        peer_session_valid;
  logic [7:0]  own_try;                           // advanced at every loss of the link
  logic [7:0]  peer_try;                          // try of the peer's latest LINKUP
  logic [7:0]  paired_try;                        // peer try of the LINKUP that brought us up
  // stale LINKUP copies: the first LINKUP with up set of the latest attempt
  // that had one, in each direction, replayed after the link has gone down
  logic [63:0] first_up_sent, first_up_received;
  logic        first_up_sent_valid, first_up_received_valid;   // one was ever recorded
  logic        first_up_sent_fresh, first_up_received_fresh;   // recorded in this attempt
  logic [63:0] stale_out_word, stale_in_word;
  int          stale_out_lead, stale_out_left, stale_in_left;
  logic        stale_in_now;                      // the LINKUP being handled is a replay
  int          stale_events;
  // aged copies: the link is taken down until the prototype's try has moved
  // on by the age, then the copy is replayed in the handshake and in RUN
  int          aged_age, aged_count, aged_advances, stale_run_left;
  logic [63:0] aged_word;
  logic        aging;
  // receive side
  logic        rx_word_aligned;
  logic        peer_training;                     // send CHECK in place of LINKUP
  longint      rx_accepted;                       // messages accepted in this pairing
  longint      rx_words;                          // message words received since link-up
  longint      limit_base;
  longint      consumed_since_linkup;
  longint      limit_sent;                        // highest limit advertised since link-up
  int          occupancy;
  logic        withholding;
  // transmit side
  longint      tx_next;                           // next message to send
  longint      tx_high;                           // messages sent whole at least once
  longint      acked;                             // messages the prototype has accepted
  longint      pair_base;                         // message numbered 0 in this pairing
  logic [15:0] peer_limit;
  longint      sent_words;                        // message words sent since link-up
  logic [15:0] credit_ack_sent, credit_limit_sent;
  int          words_since_credit;
  // statistics
  longint      words_out, idle_words_out, message_words_out, resent_messages;
  longint      received_messages, received_release, received_completion, received_counter, received_cancelled;
  int          linkups, downs, pairings;
  realtime     last_receive_time;
  realtime     last_send_time;
  realtime     traffic_start;
  logic        traffic_started;

  function automatic logic [15:0] current_limit();
    return 16'(limit_base + consumed_since_linkup);
  endfunction

  function automatic logic [7:0] try_mask(input logic [7:0] value);
    return value & 8'((1 << try_bits) - 1);
  endfunction

  function automatic logic [7:0] try_field(input logic [63:0] word, input int lsb);
    return try_mask(8'(word >> lsb));
  endfunction

  function automatic logic up();
    return state == UP_WAIT || state == RUN;
  endfunction

  // Link-up: the count of received words restarts and the limit is the
  // buffer's free space.
  function automatic void enter_handshake();
    if (state != HANDSHAKE) begin
      if (up()) begin
        downs++;
        own_try = try_mask(own_try + 8'd1);
        first_up_sent_fresh = 1'b0;
        first_up_received_fresh = 1'b0;
      end
      state = HANDSHAKE;
      rx_words = 0;
      consumed_since_linkup = 0;
      limit_base = buffer_words - occupancy;
      limit_sent = limit_base;
      if (verbose) $display("%0t partner: handshake, limit %0d", $realtime, limit_base);
    end
  endfunction

  function automatic void enter_down();
    if (state != DOWN) begin
      if (up())
        downs++;
      own_try = try_mask(own_try + 8'd1);
      first_up_sent_fresh = 1'b0;
      first_up_received_fresh = 1'b0;
      state = DOWN;
      if (verbose) $display("%0t partner: down", $realtime);
    end
  endfunction

  // ACKNOWLEDGEMENT
  // The prototype's ack counts our messages of this pairing modulo 2^16.
  task automatic take_ack(input logic [15:0] ack);
    logic [15:0] delta;
    delta = ack - 16'(acked - pair_base);
    if (longint'(delta) > tx_high - acked) begin
      fail($sformatf("ack %0d covers messages never sent whole (acked %0d, sent %0d, pairing base %0d)",
                     ack, acked, tx_high, pair_base));
      return;
    end
    for (longint index = acked; index < acked + delta; index++) begin
      if (!(fault == "drop" && index == fault_index))
        log_accepted(index);
      if (fault == "duplicate" && index == fault_index)
        log_accepted(index);
    end
    acked += delta;
  endtask

  task automatic log_accepted(input longint index);
    int slot;
    logic [63:0] header;
    slot = int'(index % RING);
    header = ring_word[slot*4];
    case (header[63:60])
      OP_INC:  $fdisplay(accepted_fd, "INC %0d", header[12:0]);
      OP_READ: $fdisplay(accepted_fd, "READ %0d %0d", header[12:0], header[47:32]);
      OP_CANCEL: $fdisplay(accepted_fd, "CANCEL %0d %0d", header[12:0], header[47:32]);
      OP_POST: $fdisplay(accepted_fd, "POST %0d %0d %0h %032h", header[12:0], header[47:32],
                         ring_word[slot*4 + 1], {ring_word[slot*4 + 3], ring_word[slot*4 + 2]});
      default: $fdisplay(accepted_fd, "# message %0d with opcode %0h", index, header[63:60]);
    endcase
  endtask

  // CLOCK STOP CHECK
  // Set at a stop and checked at the next rewind: every message whose last word
  // left STOP_MARGIN_WORDS words before the stop is accepted, the cut one is not.
  logic   stop_check_armed;
  longint stop_must_have;
  longint stop_cut_index;
  longint stop_words_before;
  longint message_end_word [RING];                // words_out when the message's last word left
  int     stops_checked;

  task automatic check_stop_at_rewind();
    if (stop_check_armed) begin
      stop_check_armed = 1'b0;
      stops_checked++;
      if (acked < stop_must_have)
        fail($sformatf("after the clock stop the prototype accepted %0d messages, but %0d were sent before the stop",
                       acked, stop_must_have));
      if (acked > 0)
        $display("%0t partner: the last message accepted before the stop ended %0d words before it", $realtime,
                 stop_words_before - message_end_word[(acked - 1) % RING] - 1);
      if (stop_cut_index >= 0 && acked > stop_cut_index)
        fail($sformatf("message %0d, cut by the clock stop, was accepted", stop_cut_index));
      $display("%0t partner: clock stop check, accepted %0d, required %0d, cut message %0d", $realtime,
               acked, stop_must_have, stop_cut_index);
    end
  endtask

  logic    partner_in_reset;
  realtime reset_end;

  // RECEIVED WORDS
  logic [63:0] rx_message [4];
  int          rx_message_words;
  int          rx_message_length;
  realtime     rx_message_time;

  task automatic handle_linkup(input logic [63:0] word);
    logic [7:0]  session;
    logic [7:0]  echo;
    logic        echo_valid;
    logic        peer_up;
    logic [7:0]  word_try;
    logic        current;
    session    = word[59:52];
    echo       = word[51:44];
    echo_valid = word[43];
    peer_up    = word[42];
    word_try   = try_field(word, 32 + try_bits);
    peer_training = 1'b0;

    // A new peer session starts a pairing: our ack restarts and every
    // unacknowledged message is numbered from zero.
    if (!peer_session_valid || session != peer_session) begin
      if (up())
        enter_handshake();
      peer_session = session;
      peer_session_valid = 1'b1;
      rx_accepted = 0;
      pair_base = acked;
      pairings++;
      $fdisplay(accepted_fd, "# peer_session %02h", session);
      $fdisplay(received_fd, "# peer_session %02h", session);
      $display("%0t partner: new pairing with prototype session %02h at message %0d", $realtime, session, acked);
    end

    // Only a LINKUP that echoes our session and our current try is current.
    // Copies from an earlier attempt are still in flight after we go down.
    current = echo_valid && echo == own_session && try_field(word, 32) == own_try;
    if (aging && !stale_in_now && word_try != peer_try)
      aged_advances += int'(try_mask(word_try - peer_try));
    if (up() && !peer_up && word_try != paired_try)
      enter_handshake();
    else if (state == HANDSHAKE && current) begin
      state = UP_WAIT;
      paired_try = word_try;
      if (verbose) $display("%0t partner: up, waiting (try %0d, peer try %0d)", $realtime, own_try, word_try);
    end
    peer_try = word_try;

    if (peer_up && !first_up_received_fresh && !stale_in_now) begin
      first_up_received = word;
      first_up_received_valid = 1'b1;
      first_up_received_fresh = 1'b1;
    end

    if (state == UP_WAIT && peer_up && current)
      start_run(word[31:16], word[15:0]);
    else if (state == RUN && peer_up && current) begin
      take_ack(word[31:16]);
      peer_limit = word[15:0];
    end
  endtask

  task automatic start_run(input logic [15:0] ack, input logic [15:0] limit);
    take_ack(ack);
    if (tx_next != acked)
      resent_messages += tx_next - acked;
    tx_next = acked;
    sent_words = 0;
    peer_limit = limit;
    state = RUN;
    linkups++;
    check_stop_at_rewind();
    $display("%0t partner: link up, resuming at message %0d, limit %0d", $realtime, acked, limit);
  endtask

  task automatic handle_credit(input logic [63:0] word);
    peer_training = 1'b0;
    if (state == UP_WAIT)
      start_run(word[31:16], word[15:0]);
    else if (state == RUN) begin
      take_ack(word[31:16]);
      peer_limit = word[15:0];
    end
  endtask

  task automatic commit_message(input realtime first_bit);
    logic [63:0] header;
    header = rx_message[0];
    last_receive_time = $realtime;
    if (!up())
      return;
    rx_accepted++;
    rx_words += rx_message_length;
    occupancy += rx_message_length;
    received_messages++;
    if (rx_words > limit_sent - (fault == "overrun" ? 64 : 0))
      fail($sformatf("overrun: %0d message words received since link-up, limit %0d", rx_words, limit_sent));
    case (header[63:60])
      OP_RELEASE: begin
        received_release++;
        $fdisplay(received_fd, "REL 00000000 %0d 0000 %032h # header %016h threshold %016h first_bit %0d",
                  header[12:0], {rx_message[3], rx_message[2]}, header, rx_message[1], longint'(first_bit));
      end
      OP_COMPLETION: begin
        received_completion++;
        $fdisplay(received_fd, "CPL 00000000 %0d %0d # counter %0d", header[47:32], header[59:56], header[12:0]);
      end
      OP_COUNTER: begin
        received_counter++;
        $fdisplay(received_fd, "CTR 00000000 %0d %0d %016h", header[47:32], header[12:0], rx_message[1]);
      end
      OP_CANCELLED: begin
        received_cancelled++;
        $fdisplay(received_fd, "CXL 00000000 %0d %0d # counter %0d first_bit %0d", header[47:32], header[27:16],
                  header[12:0], longint'(first_bit));
      end
      default: ;
    endcase
  endtask

  // CREDIT SPACING
  // While the prototype is up it must send a CREDIT at least every 64 words,
  // or every 67 when the CREDIT waits for a four-word message to end. A run is
  // counted from a CREDIT or a LINKUP with up set, since both carry its ack
  // and limit, to the next one. TRAIN, CHECK and a LINKUP with up clear end
  // the watch, because the prototype sends them only while it is down or
  // going down, and so do a loss of our alignment and our own reset, when its
  // words cannot be heard. Words inside a message are counted too.
  localparam int CREDIT_RUN_WORDS = 67;
  logic    credit_watch;
  int      credit_run;                            // words since the last CREDIT or LINKUP
  int      credit_run_longest;
  realtime credit_run_longest_end;
  int      credit_runs_over;
  longint  credit_watched_words;
  longint  credit_words_seen;

  task automatic watch_credit_spacing(input logic [63:0] word);
    logic [3:0] opcode;
    opcode = word[63:60];
    if (rx_message_words == 0 && (opcode == OP_CREDIT || opcode == OP_LINKUP)) begin
      credit_words_seen++;
      // The planted fault takes every second one of them for a missing word.
      if (!(fault == "credit_spacing" && credit_words_seen % 2 == 0)) begin
        credit_watch = opcode == OP_CREDIT || word[42];
        credit_run = 0;
        return;
      end
    end else if (rx_message_words == 0 && (opcode == OP_TRAIN || opcode == OP_CHECK)) begin
      credit_watch = 1'b0;
      return;
    end
    if (!credit_watch)
      return;

    credit_run++;
    credit_watched_words++;
    if (credit_run > credit_run_longest) begin
      credit_run_longest = credit_run;
      credit_run_longest_end = $realtime;
    end
    if (credit_run == CREDIT_RUN_WORDS + 1) begin
      credit_runs_over++;
      if (credit_runs_over <= 10)
        fail($sformatf("%0d words from the prototype without a CREDIT or LINKUP while it is up, the bound is %0d",
                       credit_run, CREDIT_RUN_WORDS));
      else
        error_count++;
    end
  endtask

  task automatic handle_word(input logic [63:0] word, input realtime first_bit);
    if (partner_in_reset) begin
      credit_watch = 1'b0;
      return;
    end
    watch_credit_spacing(word);
    if (rx_message_words > 0) begin
      rx_message[rx_message_length - rx_message_words] = word;
      rx_message_words--;
      if (rx_message_words == 0)
        commit_message(rx_message_time);
      return;
    end
    case (word[63:60])
      OP_IDLE: ;
      OP_TRAIN: begin
        if (word != TRAIN_WORD)
          fail($sformatf("malformed TRAIN word %016h", word));
        peer_training = 1'b1;
        if (up())
          enter_handshake();
      end
      OP_CHECK: begin
        if (word != CHECK_WORD)
          fail($sformatf("malformed CHECK word %016h", word));
        peer_training = 1'b0;
      end
      OP_CREDIT: handle_credit(word);
      OP_LINKUP: handle_linkup(word);
      OP_RELEASE, OP_COMPLETION, OP_COUNTER, OP_CANCELLED: begin
        rx_message[0] = word;
        rx_message_length = word[63:60] == OP_RELEASE ? 4 : word[63:60] == OP_COUNTER ? 2 : 1;
        rx_message_words = rx_message_length - 1;
        rx_message_time = first_bit;
        if (rx_message_words == 0)
          commit_message(first_bit);
      end
      default: fail($sformatf("unexpected opcode %0h from the prototype (word %016h)", word[63:60], word));
    endcase
  endtask

  // RECEIVER
  // Data is edge-aligned with the forwarded clock, so it is sampled on both
  // edges of a copy of the clock delayed to mid-bit.
  logic        sample_clock;
  logic [7:0]  frame_window;
  logic [7:0]  lane_window [8];
  realtime     sample_time [8];
  int          bits_since_word;
  int          good_frames;
  longint      framing_losses;

  always @(tx_clk) sample_clock <= #(SAMPLE_DELAY) tx_clk;

  always @(sample_clock) begin
    logic [63:0] word;
    if (sample_clock === 1'b0 || sample_clock === 1'b1) begin
      frame_window = {tx_frame === 1'b1, frame_window[7:1]};
      for (int lane = 0; lane < 8; lane++)
        lane_window[lane] = {tx_data[lane] === 1'b1, lane_window[lane][7:1]};
      for (int k = 0; k < 7; k++)
        sample_time[k] = sample_time[k + 1];
      sample_time[7] = $realtime;
      bits_since_word++;

      if (frame_window == 8'h0F) begin
        if (bits_since_word != 8 && rx_word_aligned)
          lose_alignment("frame pattern early");
        else if (bits_since_word == 8 || !rx_word_aligned) begin
          for (int k = 0; k < 8; k++)
            for (int lane = 0; lane < 8; lane++)
              word[8*k + lane] = lane_window[lane][k];
          if (rx_word_aligned)
            handle_word(word, sample_time[0] - SAMPLE_DELAY);
          else if (bits_since_word == 8 && word[55:0] == TRAIN_WORD[55:0]) begin
            good_frames++;
            if (good_frames >= ALIGN_WORDS) begin
              rx_word_aligned = 1'b1;
              if (state == DOWN)
                enter_handshake();
            end
          end else
            good_frames = 0;
        end
        bits_since_word = 0;
      end else if (bits_since_word > 8) begin
        if (rx_word_aligned)
          lose_alignment("frame pattern missing");
        good_frames = 0;
        bits_since_word = 8;
      end
    end
  end

  task automatic lose_alignment(input string reason);
    framing_losses++;
    rx_word_aligned = 1'b0;
    peer_training = 1'b1;
    good_frames = 0;
    rx_message_words = 0;
    credit_watch = 1'b0;
    enter_down();
    if (verbose) $display("%0t partner: receiver lost word alignment (%s)", $realtime, reason);
  endtask

  // TRANSMITTER
  // The link layer picks every word at its start, in the prototype's framer order.
  logic        clock_ideal;
  logic        frame_ideal;
  logic [7:0]  data_ideal;
  realtime     edge_time;
  logic        clock_stopped;
  longint      current_index;                     // message in progress, -1 if none
  int          current_word;
  int          event_cursor;                      // next event of the message at tx_next
  longint      event_done_for;                    // events of this message are done
  realtime     wait_until;
  int          withhold_mode;
  realtime     withhold_until;
  int          withhold_blocked_ns;
  realtime     blocked_since;
  logic        quiet_wait;
  logic        rebase_schedule;
  int          quiet_wait_ns;
  int          partner_reset_ns;
  int          stop_word;
  int          stop_ns;
  int          stop_min_unread;
  logic        stop_armed;
  int          drain_count;

  function automatic real half_period();
    real ppm;
    real elapsed;
    elapsed = $realtime / 1000.0;
    if (sweep_ns <= 0 || elapsed >= sweep_ns)
      ppm = ppm_end;
    else
      ppm = ppm_start + (ppm_end - ppm_start) * elapsed / sweep_ns;
    return 1666.6667 / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic logic [63:0] linkup_word();
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_LINKUP;
    word[59:52] = own_session;
    word[51:44] = peer_session;
    word[43]    = peer_session_valid;
    word[42]    = up();
    word = word | (64'(own_try) << (32 + try_bits)) | (64'(peer_try) << 32);
    word[31:16] = 16'(rx_accepted);
    word[15:0]  = current_limit();
    return word;
  endfunction

  function automatic logic message_allowed(input longint index);
    logic [15:0] room;
    if (index >= loaded)
      return 1'b0;
    if (traffic_started && $realtime < traffic_start + 1000.0 * ring_schedule[index % RING])
      return 1'b0;
    room = peer_limit - 16'(sent_words);
    return longint'(room) >= ring_length[index % RING];
  endfunction

  // Events of a message run before its first word is first sent. Returns 1
  // while one of them still holds the message back.
  function automatic logic events_hold(input longint index);
    int slot;
    int first;
    int count;
    slot = int'(index % RING);
    if (index < tx_high || event_done_for > index)
      return 1'b0;
    first = ring_event_first[slot];
    count = ring_event_count[slot];
    if (wait_until > $realtime) begin
      rebase_schedule = 1'b1;
      return 1'b1;
    end
    if (quiet_wait) begin
      rebase_schedule = 1'b1;
      if (acked == tx_next && rx_message_words == 0 && $realtime - last_receive_time > 1000.0 * quiet_wait_ns)
        quiet_wait = 1'b0;
      else
        return 1'b1;
    end
    if (partner_reset_ns > 0)
      return 1'b1;
    while (event_cursor < count) begin
      int id;
      id = first + event_cursor;
      event_cursor++;
      case (event_code[id])
        EV_STOP: begin
          stop_armed = 1'b1;
          stop_word = event_arg[id*3];
          stop_ns = event_arg[id*3 + 1];
          stop_min_unread = event_arg[id*3 + 2];
        end
        EV_WITHHOLD: begin
          withholding = 1'b1;
          withhold_mode = event_arg[id*3];
          withhold_until = $realtime + 1000.0 * event_arg[id*3 + 1];
          withhold_blocked_ns = event_arg[id*3 + 1];
          blocked_since = -1.0;
          $display("%0t partner: withholding credits (mode %0d, %0d ns)", $realtime, withhold_mode,
                   event_arg[id*3 + 1]);
        end
        // The testbench sees one toggle per word, so two actions never
        // cancel out in one time step.
        EV_RESET: begin
          action_code = EV_RESET;
          action_arg0 = event_arg[id*3];
          action_arg1 = event_arg[id*3 + 1];
          action_toggle = !action_toggle;
          return 1'b1;
        end
        EV_PARTNER_RESET: begin
          partner_reset_ns = event_arg[id*3];
          quiet_wait = 1'b1;
          quiet_wait_ns = 5000;
          return 1'b1;
        end
        EV_WAIT: begin
          wait_until = $realtime + 1000.0 * event_arg[id*3];
          return 1'b1;
        end
        // Take our link down as a loss of our receiver's alignment would,
        // then replay a LINKUP with up set from an earlier attempt:
        // ours toward the prototype (direction 0) after eight current ones,
        // or the prototype's into our own link layer (direction 1).
        EV_STALE_LINKUP: begin
          if (event_arg[id*3] == 0 ? !first_up_sent_valid : !first_up_received_valid) begin
            fail("stale LINKUP event without a LINKUP with up set to replay");
            return 1'b0;
          end
          // With an age, the copy is first made that many of the prototype's
          // link losses old, one loss at a time.
          if (event_arg[id*3 + 2] > 0) begin
            if (event_arg[id*3] != 0) begin
              fail("an aged LINKUP copy is one of ours");
              return 1'b0;
            end
            aged_word = first_up_sent;
            aged_age = event_arg[id*3 + 2];
            aged_count = event_arg[id*3 + 1];
            aged_advances = int'(try_mask(peer_try - try_field(aged_word, 32)));
            aging = 1'b1;
            stale_events++;
            $display("%0t partner: LINKUP %016h kept, to be replayed %0d losses old", $realtime, aged_word,
                     aged_age);
            enter_handshake();
            return 1'b1;
          end
          if (event_arg[id*3] == 0) begin
            stale_out_word = first_up_sent;
            stale_out_lead = 8;
            stale_out_left = event_arg[id*3 + 1];
          end else begin
            stale_in_word = first_up_received;
            stale_in_left = event_arg[id*3 + 1];
          end
          stale_events++;
          $display("%0t partner: link taken down, replaying %0d stale LINKUP %016h %s", $realtime,
                   event_arg[id*3 + 1], event_arg[id*3] == 0 ? stale_out_word : stale_in_word,
                   event_arg[id*3] == 0 ? "toward the prototype" : "into our receiver");
          enter_handshake();
          return 1'b1;
        end
        // The testbench reconfigures the prototype. We keep every bit of
        // our own state, as a board that is not reset would.
        EV_RECONFIGURE: begin
          action_code = EV_RECONFIGURE;
          action_arg0 = event_arg[id*3];
          action_arg1 = 0;
          action_toggle = !action_toggle;
          return 1'b1;
        end
        EV_QUIET: begin
          quiet_wait = 1'b1;
          quiet_wait_ns = event_arg[id*3];
          return 1'b1;
        end
        default: fail($sformatf("unknown event code %0d", event_code[id]));
      endcase
    end
    event_done_for = index + 1;
    event_cursor = 0;

    // A message held back by an event keeps the spacing of the ones after it.
    if (rebase_schedule) begin
      rebase_schedule = 1'b0;
      traffic_start = $realtime - 1000.0 * ring_schedule[slot];
    end
    return 1'b0;
  endfunction

  // Unread words in the prototype's receive FIFO, as far as its credits
  // tell: its limit keeps committed minus read words at or below the FIFO depth.
  function automatic longint unread_words();
    return fifo_words - longint'(16'(peer_limit - 16'(sent_words)));
  endfunction

  logic message_end;                              // the word chosen last ends its message

  function automatic logic [63:0] message_word();
    logic [63:0] word;
    longint      slot;
    slot = current_index % RING;
    word = ring_word[slot*4 + current_word];
    current_word++;
    sent_words++;
    message_words_out++;
    message_end = current_word == ring_length[slot];
    if (message_end)
      message_end_word[slot] = words_out;
    return word;
  endfunction

  function automatic logic [63:0] choose_word();
    logic [63:0] word;
    message_end = 1'b0;

    // next word of a message in progress
    if (current_index >= 0)
      return message_word();

    if (state == DOWN || !rx_word_aligned)
      return TRAIN_WORD;

    if (up() && (16'(rx_accepted) != credit_ack_sent || current_limit() != credit_limit_sent
                 || words_since_credit >= 64)) begin
      word = '0;
      word[63:60] = OP_CREDIT;
      word[31:16] = 16'(rx_accepted);
      word[15:0]  = current_limit();
      credit_ack_sent = word[31:16];
      credit_limit_sent = word[15:0];
      words_since_credit = -1;
      if (limit_base + consumed_since_linkup > limit_sent)
        limit_sent = limit_base + consumed_since_linkup;
      return word;
    end

    if (state == RUN && stale_run_left > 0 && stale_out_left == 0) begin
      stale_run_left--;
      if (stale_run_left == 0) begin
        aging = 1'b0;
        $display("%0t partner: aged LINKUP copy delivered %0d losses old", $realtime, aged_advances);
      end
      return aged_word;
    end

    if (state == RUN && traffic_started) begin
      load_until(tx_next + 1);
      if (tx_next < loaded && !events_hold(tx_next) && message_allowed(tx_next)
          && (gap_percent == 0 || int'(next_random() % 100) >= gap_percent)) begin
        current_index = tx_next;
        current_word = 0;
        if (tx_next < tx_high)
          resent_messages++;
        tx_next++;
        return message_word();
      end
    end

    if (state == HANDSHAKE || state == UP_WAIT) begin
      if (stale_out_lead > 0)
        stale_out_lead--;
      else if (stale_out_left > 0) begin
        stale_out_left--;
        return stale_out_word;
      end
      if (peer_training)
        return CHECK_WORD;
      word = linkup_word();
      if (word[42] && !first_up_sent_fresh) begin
        first_up_sent = word;
        first_up_sent_valid = 1'b1;
        first_up_sent_fresh = 1'b1;
      end
      if (limit_base + consumed_since_linkup > limit_sent)
        limit_sent = limit_base + consumed_since_linkup;
      return word;
    end
    idle_words_out++;
    return '0;
  endfunction

  // One more loss of the link for an aged copy, once the link is up again.
  // The last one replays the copy in the handshake, then in RUN.
  function automatic logic aging_down();
    if (!aging || state != RUN || current_index >= 0 || stale_out_left > 0 || stale_run_left > 0)
      return 1'b0;
    if (aged_advances + 1 >= aged_age) begin
      stale_out_word = aged_word;
      stale_out_lead = 8;
      stale_out_left = aged_count;
      stale_run_left = aged_count;
      $display("%0t partner: link taken down, replaying %0d stale LINKUP %016h toward the prototype, %0d losses old",
               $realtime, aged_count, aged_word, aged_advances + 1);
    end
    enter_handshake();
    return 1'b1;
  endfunction

  task automatic send_word(input logic [63:0] word);
    for (int k = 0; k < 8; k++) begin
      #(edge_time - $realtime);
      clock_ideal = !k[0];
      frame_ideal = k < 4;
      data_ideal  = word[8*k +: 8];
      edge_time   = edge_time + half_period();
    end
  endtask

  // Each word tick also drains the receive buffer and runs the credit
  // withholding.
  task automatic buffer_tick();
    if (withholding) begin
      if (withhold_mode == 0 && $realtime >= withhold_until)
        withholding = 1'b0;
      if (withhold_mode == 1 && fault != "withhold_forever") begin
        if (state == RUN && tx_next < loaded && !message_allowed(tx_next)) begin
          if (blocked_since < 0.0)
            blocked_since = $realtime;
          else if ($realtime - blocked_since >= 1000.0 * withhold_blocked_ns)
            withholding = 1'b0;
        end else
          blocked_since = -1.0;
      end
      if (!withholding)
        $display("%0t partner: credits granted again, %0d words unread at the prototype", $realtime, unread_words());
    end
    drain_count++;
    if (!withholding && drain_count >= drain_interval) begin
      drain_count = 0;
      consumed_since_linkup += occupancy;
      occupancy = 0;
    end
  endtask

  task automatic stop_clock();
    longint must_have;
    #(edge_time - $realtime);
    stop_armed = 1'b0;
    if (unread_words() < stop_min_unread)
      fail($sformatf("clock stop with %0d unread words at the prototype, the case needs %0d",
                     unread_words(), stop_min_unread));
    // messages that ended STOP_MARGIN_WORDS words before the stop
    must_have = acked;
    for (longint index = acked; index < tx_high; index++)
      if (index != current_index && words_out - message_end_word[index % RING] - 1 >= STOP_MARGIN_WORDS)
        must_have = index + 1;
    stop_words_before = words_out;
    stop_check_armed = 1'b1;
    stop_must_have = fault == "stop_check" ? current_index + 1 : must_have;
    // A stop no longer than the prototype's latest loss time may end before
    // the loss, so the cut message can then finish and be accepted.
    stop_cut_index = stop_ns > LOSS_NS ? current_index : -1;
    $display("%0t partner: clock stopped for %0d ns in word %0d of message %0d, %0d words unread",
             $realtime, stop_ns, current_word, current_index, unread_words());
    clock_stopped = 1'b1;
    #(1000.0 * stop_ns);
    clock_stopped = 1'b0;
    edge_time = $realtime + half_period();
    $display("%0t partner: clock running again", $realtime);
  endtask

  task automatic partner_reset();
    $display("%0t partner: own reset for %0d ns", $realtime, partner_reset_ns);
    own_session = own_session + 8'd1;
    current_index = -1;
    enter_down();
    rx_message_words = 0;
    partner_in_reset = 1'b1;
    reset_end = $realtime + 1000.0 * partner_reset_ns;
    while ($realtime < reset_end)
      send_word(TRAIN_WORD);
    partner_in_reset = 1'b0;
    rx_word_aligned = 1'b0;
    peer_training = 1'b1;
    good_frames = 0;
    occupancy = 0;
    peer_session_valid = 1'b0;
    partner_reset_ns = 0;
    $fdisplay(accepted_fd, "# partner_session %02h", own_session);
    $fdisplay(received_fd, "# partner_session %02h", own_session);
  endtask

  initial begin
    logic [63:0] word;
    int          value;

    // knobs
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("received=%s", received_path)) received_path = "received.out";
    if (!$value$plusargs("accepted=%s", accepted_path)) accepted_path = "accepted.trf";
    if (!$value$plusargs("timing=%s", timing_path)) timing_path = "timing.txt";
    if (!$value$plusargs("ppm=%d", ppm_start)) ppm_start = 0;
    if (!$value$plusargs("ppm_end=%d", ppm_end)) ppm_end = ppm_start;
    if (!$value$plusargs("sweep_ns=%d", sweep_ns)) sweep_ns = 0;
    if (!$value$plusargs("gap_percent=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("buffer_words=%d", buffer_words)) buffer_words = 512;
    if (!$value$plusargs("drain_interval=%d", drain_interval)) drain_interval = 16;
    if (!$value$plusargs("start_ns=%d", start_ns)) start_ns = 0;
    if (!$value$plusargs("quiet_ns=%d", quiet_ns)) quiet_ns = 20000;
    if (!$value$plusargs("min_end_ns=%d", min_end_ns)) min_end_ns = 320000;
    if (!$value$plusargs("fifo_words=%d", fifo_words)) fifo_words = 1024;
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("fault_index=%d", fault_index)) fault_index = 0;
    if (fault != "")
      $display("partner: planted fault %s at message %0d", fault, fault_index);
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("try_bits=%d", try_bits)) try_bits = 5;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    random_state = 32'h9E37_79B9 ^ value;
    if (!$value$plusargs("session=%d", value)) value = 8'hA5;
    own_session = 8'(value);
    for (int pin = 0; pin < 10; pin++) begin
      string name;
      int    delay;
      name = $sformatf("delay%0d=%%d", pin);
      if (!$value$plusargs(name, delay)) delay = 600;
      pin_delay[pin] = delay;
      if (pin_delay[pin] < 0 || pin_delay[pin] > 1500)
        fail($sformatf("pin delay %0d ps of pin %0d outside 0 to 1500 ps", pin_delay[pin], pin));
    end

    stimulus_fd = $fopen(stimulus_path, "r");
    received_fd = $fopen(received_path, "w");
    accepted_fd = $fopen(accepted_path, "w");
    timing_fd = $fopen(timing_path, "w");
    if (stimulus_fd == 0 || received_fd == 0 || accepted_fd == 0 || timing_fd == 0)
      fail("cannot open the stimulus or an output file");

    // reset state
    error_count = 0;
    finished = 1'b0;
    action_toggle = 1'b0;
    action_code = 0;
    action_arg0 = 0;
    action_arg1 = 0;
    state = DOWN;
    peer_session = '0;
    peer_session_valid = 1'b0;
    own_try = '0;
    peer_try = '0;
    paired_try = '0;
    first_up_sent = '0;
    first_up_received = '0;
    first_up_sent_valid = 1'b0;
    first_up_received_valid = 1'b0;
    first_up_sent_fresh = 1'b0;
    first_up_received_fresh = 1'b0;
    stale_out_word = '0;
    stale_in_word = '0;
    stale_out_lead = 0;
    stale_out_left = 0;
    stale_in_left = 0;
    stale_in_now = 1'b0;
    stale_events = 0;
    aging = 1'b0;
    aged_word = '0;
    aged_age = 0;
    aged_count = 0;
    aged_advances = 0;
    stale_run_left = 0;
    rx_word_aligned = 1'b0;
    peer_training = 1'b1;
    rx_accepted = 0;
    rx_words = 0;
    limit_base = buffer_words;
    consumed_since_linkup = 0;
    limit_sent = buffer_words;
    occupancy = 0;
    withholding = 1'b0;
    tx_next = 0;
    tx_high = 0;
    acked = 0;
    pair_base = 0;
    peer_limit = '0;
    sent_words = 0;
    credit_ack_sent = '1;
    credit_limit_sent = '1;
    words_since_credit = 0;
    loaded = 0;
    stimulus_done = 1'b0;
    events_loaded = 0;
    pending_event_count = 0;
    pending_event_first = 0;
    current_index = -1;
    current_word = 0;
    event_cursor = 0;
    event_done_for = 0;
    wait_until = 0.0;
    quiet_wait = 1'b0;
    rebase_schedule = 1'b0;
    partner_reset_ns = 0;
    stop_armed = 1'b0;
    stop_check_armed = 1'b0;
    stops_checked = 0;
    clock_stopped = 1'b0;
    partner_in_reset = 1'b0;
    drain_count = 0;
    frame_window = '0;
    bits_since_word = 0;
    good_frames = 0;
    framing_losses = 0;
    rx_message_words = 0;
    credit_watch = 1'b0;
    credit_run = 0;
    credit_run_longest = 0;
    credit_run_longest_end = 0.0;
    credit_runs_over = 0;
    credit_watched_words = 0;
    credit_words_seen = 0;
    last_receive_time = 0.0;
    last_send_time = 0.0;
    traffic_started = 1'b0;
    words_out = 0;
    idle_words_out = 0;
    message_words_out = 0;
    resent_messages = 0;
    received_messages = 0;
    received_release = 0;
    received_completion = 0;
    received_counter = 0;
    received_cancelled = 0;
    linkups = 0;
    downs = 0;
    pairings = 0;
    clock_ideal = 1'b0;
    frame_ideal = 1'b0;
    data_ideal = '0;
    for (int k = 0; k < 8; k++)
      sample_time[k] = 0.0;
    for (int lane = 0; lane < 8; lane++)
      lane_window[lane] = '0;

    edge_time = 1000.0;
    forever begin
      if (partner_reset_ns > 0 && !quiet_wait)
        partner_reset();

      if (!traffic_started && state == RUN && $realtime >= 1000.0 * start_ns) begin
        traffic_started = 1'b1;
        traffic_start = $realtime;
        $display("%0t partner: traffic starts", $realtime);
      end

      // clock stop before the chosen word of the message in progress
      if (stop_armed && current_index >= 0 && current_word == stop_word)
        stop_clock();

      if (stale_in_left > 0 && rx_word_aligned && rx_message_words == 0) begin
        stale_in_left--;
        stale_in_now = 1'b1;
        handle_linkup(stale_in_word);
        stale_in_now = 1'b0;
      end

      message_end = 1'b0;
      void'(aging_down());
      word = choose_word();
      send_word(word);
      words_out++;
      words_since_credit++;
      buffer_tick();

      if (message_end) begin
        // last bit of the message at the receive pins, on the latest lane
        int latest;
        latest = 0;
        for (int pin = 1; pin < 10; pin++)
          if (pin_delay[pin] > latest)
            latest = pin_delay[pin];
        $fdisplay(timing_fd, "S %0d %0d", current_index, longint'(edge_time) + latest);
        if (current_index + 1 > tx_high)
          tx_high = current_index + 1;
        current_index = -1;
        last_send_time = $realtime;
      end

      // end of the run, once the engine has read every word and gone quiet
      if (state != RUN || current_index >= 0 || unread_words() != 0)
        last_send_time = $realtime;
      if (stimulus_done && tx_next >= loaded && acked >= loaded && state == RUN && current_index < 0
          && !finished && $realtime - last_receive_time > 1000.0 * quiet_ns
          && $realtime - last_send_time > 1000.0 * quiet_ns && $realtime > 1000.0 * min_end_ns) begin
        finished = 1'b1;
        report();
      end
    end
  end

  task automatic report();
    $display("%0t partner: finished, %0d messages sent and accepted, %0d resent, %0d words (%0d idle)",
             $realtime, acked, resent_messages, words_out, idle_words_out);
    $display("%0t partner: received %0d messages (%0d RELEASE, %0d COMPLETION, %0d COUNTER, %0d CANCELLED), %0d link-ups, %0d downs, %0d pairings, %0d alignment losses, %0d clock stops checked, %0d stale LINKUP replays",
             $realtime, received_messages, received_release, received_completion, received_counter, received_cancelled,
             linkups, downs, pairings, framing_losses, stops_checked, stale_events);
    $display("%0t partner: longest run of %0d words without a CREDIT or LINKUP while up (bound %0d), ending at %0t, %0d runs over the bound, %0d words watched",
             $realtime, credit_run_longest, CREDIT_RUN_WORDS, credit_run_longest_end, credit_runs_over,
             credit_watched_words);
    $fflush(received_fd);
    $fflush(accepted_fd);
    $fflush(timing_fd);
  endtask

  // PINS
  // Each pin has its own board delay, shorter than a bit time as the
  // delayed assignment needs in Verilator.
  logic [9:0] pins_ideal;
  logic [9:0] pins_board;

  assign pins_ideal = {data_ideal, frame_ideal, clock_ideal && !clock_stopped};

  for (genvar pin = 0; pin < 10; pin++) begin : g_pin
    logic delayed = 1'b0;
    always @(pins_ideal[pin]) delayed <= #(pin_delay[pin]) pins_ideal[pin];
    assign pins_board[pin] = delayed;
  end

  assign rx_clk   = pins_board[0];
  assign rx_frame = pins_board[1];
  assign rx_data  = pins_board[9:2];

endmodule
