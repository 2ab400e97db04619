// Back-to-back test of two link instances through skewed board traces.
`timescale 1ps/1ps
module toe_link_tb;
  import toe_link_rule_pkg::*;

  // CLOCKS
  // Side B runs every local clock slightly fast, so nothing is phase-locked.
  logic ref_a = 0, ref_b = 0, eng_a = 0, eng_b = 0, eclk_a = 0, eclk_b = 0;
  logic eclk_b_enable = 1;

  always #20000 ref_a = !ref_a;
  always #19996 ref_b = !ref_b;
  always #10000 eng_a = !eng_a;
  always #9990  eng_b = !eng_b;
  always #1667  eclk_a = !eclk_a;
  always #1666  eclk_b = eclk_b_enable ? !eclk_b : 1'b0;

  // RESETS
  // They fall at 1 ps rather than start low, because an initial value makes no
  // edge and the asynchronous resets would not act until the first clock.
  logic ref_rst_n = 1, eng_rst_a_n = 1, eng_rst_b_n = 1, tx_rst_a_n = 1, tx_rst_b_n = 1;
  logic ref_rst_a_n, ref_rst_b_n;
  logic configuring_a = 0;                // side A held as during configuration

  initial #1 {ref_rst_n, eng_rst_a_n, eng_rst_b_n, tx_rst_a_n, tx_rst_b_n} = '0;

  assign ref_rst_a_n = ref_rst_n && !configuring_a;
  assign ref_rst_b_n = ref_rst_n;
  logic rx_request_a = 0, rx_request_b = 0, flush_a = 0, flush_b = 0;

  // PINS
  logic       a_tx_clk, a_tx_frame, b_tx_clk, b_tx_frame;
  logic [7:0] a_tx_data, b_tx_data;
  logic       a_rx_clk, a_rx_frame, b_rx_clk, b_rx_frame;
  logic [7:0] a_rx_data, b_rx_data;

  // Trace delays in ps: clock, frame, then data lanes 0 to 7. Every lane
  // arrives between 300 ps before and 450 ps after its clock edge, well
  // inside the range over which the training takes a bit at its own edge or
  // the next (tb/link/skew_limit.py).
  int delay_ab[10] = '{1200, 1000, 1000, 1150, 900, 1300, 1050, 950, 1250, 1100};
  int delay_ba[10] = '{900, 1100, 1200, 1000, 1350, 1100, 850, 1150, 1000, 1300};

  // Each pin has its own scalar, because Verilator schedules a delayed
  // assignment to one bit of a vector as a write of the whole vector. Every
  // trace delay is shorter than a bit time, which an intra-assignment delay
  // needs in Verilator.
  logic [9:0] a_pins, b_pins, toward_a, toward_b;

  assign a_pins = {a_tx_data, a_tx_frame, a_tx_clk};
  assign b_pins = {b_tx_data, b_tx_frame, b_tx_clk};
  assign {b_rx_data, b_rx_frame, b_rx_clk} = toward_b;
  assign {a_rx_data, a_rx_frame, a_rx_clk} = toward_a;

  for (genvar pin = 0; pin < 10; pin++) begin : g_trace
    logic to_b = 0, to_a = 0;
    always @(a_pins[pin]) to_b <= #(delay_ab[pin]) a_pins[pin];
    always @(b_pins[pin]) to_a <= #(delay_ba[pin]) b_pins[pin];
    assign toward_b[pin] = to_b;
    assign toward_a[pin] = to_a;
  end

  // MESSAGE STREAMS
  // Message n of a stream has a type and contents that are a function of n,
  // so the receiving side recomputes what it should see.
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    return x ^ (x >> 13);
  endfunction

  localparam int KIND_INC = 0, KIND_POST = 1, KIND_READ = 2, KIND_BAD = 3;

  // Messages post_first to post_last - 1 of stream 0 are all POSTs. The range
  // is set before A's sender reaches it and kept.
  int post_first = -1, post_last = -1;

  function automatic int kind_of(input int stream, input int number);
    logic [31:0] h;
    if (stream == 0 && number >= post_first && number < post_last) return KIND_POST;
    if (number % 211 == 105) return KIND_BAD;
    h = mix(32'(number) ^ (32'(stream) << 28));
    if (h % 10 < 6) return KIND_INC;
    if (h % 10 < 9) return KIND_POST;
    return KIND_READ;
  endfunction

  function automatic logic [63:0] word_of(input int stream, input int number, input int index);
    logic [3:0] opcode;
    case (kind_of(stream, number))
      KIND_INC:  opcode = 4'h1;
      KIND_POST: opcode = 4'h2;
      KIND_READ: opcode = 4'h3;
      default:   opcode = 4'h9;
    endcase
    if (index == 0) return {opcode, 4'(stream), 24'(number), mix(32'(number))};
    return {mix(32'(number) + 32'(index)), mix(32'(number) ^ 32'(index << 8))};
  endfunction

  function automatic int words_of(input int stream, input int number);
    return (kind_of(stream, number) == KIND_POST) ? 4 : 1;
  endfunction

  // DUTS
  logic [1:0]   a_in_valid, b_in_valid;
  logic         a_in_ready, b_in_ready;
  logic [511:0] a_in_data, b_in_data;
  logic         a_msg_valid = 0, b_msg_valid = 0, a_msg_ready, b_msg_ready;
  logic [2:0]   a_msg_words = 1, b_msg_words = 1;
  logic [255:0] a_msg_data = '0, b_msg_data = '0;
  logic         a_flush_done, b_flush_done, a_up, b_up, a_aligned, b_aligned, a_lost, b_lost;
  logic         a_framing_flag, b_framing_flag;
  logic [31:0]  a_losses, b_losses, a_framing, b_framing, a_retrains, b_retrains;
  logic [71:0]  a_taps, b_taps;
  logic         status_clear = 0;

  toe_link side_a (
    .ref_clk(ref_a), .eng_clk(eng_a), .tx_eclk_raw(eclk_a),
    .ref_rst_n(ref_rst_a_n), .eng_rst_n(eng_rst_a_n), .tx_rst_n(tx_rst_a_n), .rx_rst_request(rx_request_a),
    .flush_request(flush_a), .flush_done(a_flush_done),
    .rx_clk(a_rx_clk), .rx_frame(a_rx_frame), .rx_data(a_rx_data),
    .tx_clk(a_tx_clk), .tx_frame(a_tx_frame), .tx_data(a_tx_data),
    .in_valid(a_in_valid), .in_ready(a_in_ready), .in_data(a_in_data),
    .tx_msg_valid(a_msg_valid), .tx_msg_ready(a_msg_ready), .tx_msg_words(a_msg_words), .tx_msg_data(a_msg_data),
    .status_clear(status_clear), .link_up(a_up), .rx_aligned(a_aligned), .rx_clock_lost(a_lost),
    .rx_framing_error(a_framing_flag),
    .loss_count(a_losses), .framing_errors(a_framing), .retrain_count(a_retrains), .lane_taps(a_taps));

  toe_link side_b (
    .ref_clk(ref_b), .eng_clk(eng_b), .tx_eclk_raw(eclk_b),
    .ref_rst_n(ref_rst_b_n), .eng_rst_n(eng_rst_b_n), .tx_rst_n(tx_rst_b_n), .rx_rst_request(rx_request_b),
    .flush_request(flush_b), .flush_done(b_flush_done),
    .rx_clk(b_rx_clk), .rx_frame(b_rx_frame), .rx_data(b_rx_data),
    .tx_clk(b_tx_clk), .tx_frame(b_tx_frame), .tx_data(b_tx_data),
    .in_valid(b_in_valid), .in_ready(b_in_ready), .in_data(b_in_data),
    .tx_msg_valid(b_msg_valid), .tx_msg_ready(b_msg_ready), .tx_msg_words(b_msg_words), .tx_msg_data(b_msg_data),
    .status_clear(status_clear), .link_up(b_up), .rx_aligned(b_aligned), .rx_clock_lost(b_lost),
    .rx_framing_error(b_framing_flag),
    .loss_count(b_losses), .framing_errors(b_framing), .retrain_count(b_retrains), .lane_taps(b_taps));

  // SENDERS
  int  a_sent = 0, b_sent = 0, a_limit = 0, b_limit = 0;
  bit  a_flood = 0;                       // A offers a message in every cycle

  always @(posedge eng_a)
    if (!eng_rst_a_n) a_msg_valid <= 0;
    else if (!a_msg_valid || a_msg_ready) begin
      if (a_sent < a_limit && (a_flood || ($random & 3) != 0)) begin
        a_msg_valid <= 1;
        a_msg_words <= 3'(words_of(0, a_sent));
        for (int i = 0; i < 4; i++) a_msg_data[64*i +: 64] <= word_of(0, a_sent, i);
        a_sent <= a_sent + 1;
      end else a_msg_valid <= 0;
    end

  always @(posedge eng_b)
    if (!eng_rst_b_n) b_msg_valid <= 0;
    else if (!b_msg_valid || b_msg_ready) begin
      if (b_sent < b_limit && ($random & 3) != 0) begin
        b_msg_valid <= 1;
        b_msg_words <= 3'(words_of(1, b_sent));
        for (int i = 0; i < 4; i++) b_msg_data[64*i +: 64] <= word_of(1, b_sent, i);
        b_sent <= b_sent + 1;
      end else b_msg_valid <= 0;
    end

  // RECEIVERS
  // Side B receives stream 0 from A and side A receives stream 1 from B. A
  // BAD message must be dropped by the receiver, so the expected number skips it.
  int  errors = 0;
  int  b_next = 0, a_next = 0, b_bad_expected = 0, a_bad_expected = 0;
  int  b_skipped = 0, a_skipped = 0;
  bit  b_gap_allowed = 0, a_gap_allowed = 0;
  bit  stall_a = 0, stall_b = 0;

  always @(negedge eng_a) a_in_ready <= stall_a ? 1'b0 : (($random & 7) != 0);
  always @(negedge eng_b) b_in_ready <= stall_b ? 1'b0 : (($random & 7) != 0);

  // Across an eng reset of side B, each stream may jump once. The messages
  // that B had acknowledged but not delivered, and those queued at B, are
  // gone (a jump ahead). Messages that B's old engine took before its
  // acknowledgement left are sent again to the new session (a jump back).
  // After the jump each stream must be whole and in order.
  task automatic check_lane(input int stream, input logic [255:0] data, inout int next, inout int bad,
                            inout bit gap_allowed, inout int skipped, input string side);
    int number;
    number = int'(data[55:32]);
    if (gap_allowed && number != next && data[59:56] == 4'(stream)) begin
      skipped += number - next;
      next = number;
      gap_allowed = 0;
    end
    while (kind_of(stream, next) == KIND_BAD) begin
      next++;
      bad++;
    end
    for (int i = 0; i < words_of(stream, next); i++)
      if (data[64*i +: 64] !== word_of(stream, next, i)) begin
        if (errors < 10)
          $display("%t %s: message %0d word %0d is %h, expected %h (header %h)", $realtime, side,
                   next, i, data[64*i +: 64], word_of(stream, next, i), data[63:0]);
        errors++;
      end
    next++;
  endtask

  always @(posedge eng_b)
    if (eng_rst_b_n && b_in_ready && b_in_valid[0]) begin
      check_lane(0, b_in_data[255:0], b_next, b_bad_expected, b_gap_allowed, b_skipped, "B");
      if (b_in_valid[1]) check_lane(0, b_in_data[511:256], b_next, b_bad_expected, b_gap_allowed, b_skipped, "B");
    end else if (eng_rst_b_n && b_in_valid == 2'b10) begin
      $display("%t B: lane 1 valid without lane 0", $realtime);
      errors++;
    end

  always @(posedge eng_a)
    if (eng_rst_a_n && a_in_ready && a_in_valid[0]) begin
      check_lane(1, a_in_data[255:0], a_next, a_bad_expected, a_gap_allowed, a_skipped, "A");
      if (a_in_valid[1]) check_lane(1, a_in_data[511:256], a_next, a_bad_expected, a_gap_allowed, a_skipped, "A");
    end

  // UNKNOWN CONTROL OUTPUTS
  // Only a four-state simulator can see one. Data buses are left out, as
  // the don't-care words of a one-word message may be unknown. The test is
  // an XOR reduction, which is unknown when any bit is.
  int unknown_outputs = 0;

  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge eng_a)
    if (eng_rst_a_n && unknown({a_in_valid, a_msg_ready, a_flush_done, a_up, a_aligned, a_lost,
                                a_framing_flag, a_losses, a_framing, a_retrains, a_taps})) begin
      if (unknown_outputs < 5) $display("%t A: unknown control output", $realtime);
      unknown_outputs++;
    end

  always @(posedge eng_b)
    if (eng_rst_b_n && unknown({b_in_valid, b_msg_ready, b_flush_done, b_up, b_aligned, b_lost,
                                b_framing_flag, b_losses, b_framing, b_retrains, b_taps})) begin
      if (unknown_outputs < 5) $display("%t B: unknown control output", $realtime);
      unknown_outputs++;
    end

  // ACCEPT
  // Link control may enter UP_WAIT, and so announce itself up, only while
  // its receiver accepts and the acknowledgement says so. Once it has paired
  // the partner may soon send, so the receiver must take every message
  // header that it decodes from ACCEPT_CLEAR to RUN. The accept flop must
  // equal ACCEPT_WAIT, UP_WAIT or RUN in every eng_clk cycle.
  localparam logic [2:0] ACCEPT_CLEAR = 3'd2, ACCEPT_WAIT = 3'd3, UP_WAIT = 3'd4, RUN = 3'd5;

  int  early_ups = 0, refused_headers = 0, accept_mismatches = 0;
  logic [2:0] a_state_last = '0, b_state_last = '0;

  function automatic bit accepting_state(input logic [2:0] state);
    return state == ACCEPT_WAIT || state == UP_WAIT || state == RUN;
  endfunction

  function automatic bit may_send(input logic [2:0] state);
    return state == ACCEPT_CLEAR || accepting_state(state);
  endfunction

  always @(posedge eng_a) begin
    if (eng_rst_a_n && side_a.core.ctrl.state == UP_WAIT && a_state_last != UP_WAIT &&
        !(side_a.core.rx_word.accepting && side_a.core.ctrl.acknowledged)) begin
      if (early_ups < 5) $display("%t A: up while the receiver does not accept", $realtime);
      early_ups++;
    end
    if (eng_rst_a_n && side_a.core.ctrl.accept !== accepting_state(side_a.core.ctrl.state)) accept_mismatches++;
    a_state_last <= side_a.core.ctrl.state;
  end

  always @(posedge eng_b) begin
    if (eng_rst_b_n && side_b.core.ctrl.state == UP_WAIT && b_state_last != UP_WAIT &&
        !(side_b.core.rx_word.accepting && side_b.core.ctrl.acknowledged)) begin
      if (early_ups < 5) $display("%t B: up while the receiver does not accept", $realtime);
      early_ups++;
    end
    if (eng_rst_b_n && side_b.core.ctrl.accept !== accepting_state(side_b.core.ctrl.state)) accept_mismatches++;
    b_state_last <= side_b.core.ctrl.state;
  end

  always @(posedge side_a.rx_sclk)
    if (side_a.core.rx_word.header && (side_a.core.rx_word.is_engine || side_a.core.rx_word.is_drop) &&
        !side_a.core.rx_word.accepting && may_send(side_a.core.ctrl.state)) begin
      if (refused_headers < 5) $display("%t A: message refused past HANDSHAKE", $realtime);
      refused_headers++;
    end

  always @(posedge side_b.rx_sclk)
    if (side_b.core.rx_word.header && (side_b.core.rx_word.is_engine || side_b.core.rx_word.is_drop) &&
        !side_b.core.rx_word.accepting && may_send(side_b.core.ctrl.state)) begin
      if (refused_headers < 5) $display("%t B: message refused past HANDSHAKE", $realtime);
      refused_headers++;
    end

  // The frame compare at the current offset is registered a cycle ahead of
  // its use, and must equal the indexed compare at every word end where the
  // aligner uses it.
  int frame_lags = 0;

  always @(posedge side_a.rx_sclk)
    if (side_a.core.rx_word.word_end && (side_a.core.rx_word.aligned || side_a.core.rx_word.checking) &&
        side_a.core.rx_word.frame_at_offset !== side_a.core.rx_word.frame_match[side_a.core.rx_word.offset]) begin
      if (frame_lags < 5) $display("%t A: early frame compare differs at a word end", $realtime);
      frame_lags++;
    end

  always @(posedge side_b.rx_sclk)
    if (side_b.core.rx_word.word_end && (side_b.core.rx_word.aligned || side_b.core.rx_word.checking) &&
        side_b.core.rx_word.frame_at_offset !== side_b.core.rx_word.frame_match[side_b.core.rx_word.offset]) begin
      if (frame_lags < 5) $display("%t B: early frame compare differs at a word end", $realtime);
      frame_lags++;
    end

  // CREDIT SPACING
  // Each receiver watches the words it decodes from its peer. While the peer
  // is up it must send a CREDIT at least every 64 words, or every 67 when the
  // CREDIT waits for a four-word message to end. A run starts at a CREDIT or
  // a LINKUP with up set, which both carry ack and limit, and ends at the
  // next one. TRAIN, CHECK, a LINKUP with up clear and a loss of alignment
  // end the watch, because the peer is then down or cannot be heard.
  localparam int CREDIT_RUN_WORDS = 67;

  localparam int WORD_OTHER = 0, WORD_CREDIT = 1, WORD_DOWN = 2;

  bit ab_watching = 0, ba_watching = 0;
  int ab_run = 0, ba_run = 0, ab_longest = 0, ba_longest = 0, ab_over = 0, ba_over = 0;
  bit credit_stretch = 0;                 // the POST stretch below is running
  int stretch_longest = 0, stretch_words = 0;

  function automatic int credit_kind(input logic [63:0] word, input bit header);
    if (!header) return WORD_OTHER;
    if (word[63:60] == toe_pkg::OP_CREDIT || (word[63:60] == toe_pkg::OP_LINKUP && word[42])) return WORD_CREDIT;
    if (word[63:60] == toe_pkg::OP_LINKUP || word[63:60] == toe_pkg::OP_TRAIN || word[63:60] == toe_pkg::OP_CHECK)
      return WORD_DOWN;
    return WORD_OTHER;
  endfunction

  always @(posedge side_b.rx_sclk)
    if (!side_b.core.rx_word.aligned) ab_watching = 0;
    else if (side_b.core.rx_word.word_valid)
      case (credit_kind(side_b.core.rx_word.word, side_b.core.rx_word.header))
        WORD_CREDIT: begin
          ab_watching = 1;
          ab_run = 0;
        end
        WORD_DOWN: ab_watching = 0;
        default: if (ab_watching) begin
          ab_run++;
          if (ab_run > ab_longest) ab_longest = ab_run;
          if (credit_stretch && ab_run > stretch_longest) stretch_longest = ab_run;
          if (ab_run == CREDIT_RUN_WORDS + 1) begin
            if (ab_over < 5) $display("%t B: %0d words from A without a CREDIT or LINKUP", $realtime, ab_run);
            ab_over++;
          end
        end
      endcase

  always @(posedge side_b.rx_sclk)
    if (credit_stretch && side_b.core.rx_word.word_valid) stretch_words++;

  always @(posedge side_a.rx_sclk)
    if (!side_a.core.rx_word.aligned) ba_watching = 0;
    else if (side_a.core.rx_word.word_valid)
      case (credit_kind(side_a.core.rx_word.word, side_a.core.rx_word.header))
        WORD_CREDIT: begin
          ba_watching = 1;
          ba_run = 0;
        end
        WORD_DOWN: ba_watching = 0;
        default: if (ba_watching) begin
          ba_run++;
          if (ba_run > ba_longest) ba_longest = ba_run;
          if (ba_run == CREDIT_RUN_WORDS + 1) begin
            if (ba_over < 5) $display("%t A: %0d words from B without a CREDIT or LINKUP", $realtime, ba_run);
            ba_over++;
          end
        end
      endcase

  // A's ack and limit must stand still through the stretch.
  logic [15:0] stretch_ack, stretch_limit;
  bit          stretch_moved = 0;

  always @(posedge eng_a)
    if (credit_stretch && (side_a.core.ctrl.ack != stretch_ack || side_a.core.ctrl.limit != stretch_limit))
      stretch_moved = 1;

  // A's completed trainings, each of which steps its retrain count.
  int a_trainings = 0;

  always @(posedge a_aligned) a_trainings++;

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic wait_up(input int timeout_us, output bit ok);
    ok = 0;
    for (int t = 0; t < timeout_us * 10; t++) begin
      #100000;
      if (a_up && b_up) begin
        ok = 1;
        return;
      end
    end
  endtask

  // A message with an unknown opcode never reaches the engine, so a stream
  // that ends on one is drained once every message before it has arrived and
  // the sender's queue is empty, which shows that the partner acknowledged it.
  function automatic int first_good(input int stream, input int number);
    while (kind_of(stream, number) == KIND_BAD) number++;
    return number;
  endfunction

  function automatic bit queue_empty(input bit side_b_queue);
    if (!side_b_queue)
      return !eng_rst_a_n || side_a.core.tx_queue.acked_message == side_a.core.tx_queue.tail_message;
    return !eng_rst_b_n || side_b.core.tx_queue.acked_message == side_b.core.tx_queue.tail_message;
  endfunction

  // Count what is still to arrive, and wait for the receivers to catch up.
  task automatic drain(input int timeout_us, output bit ok);
    ok = 0;
    for (int t = 0; t < timeout_us * 10; t++) begin
      #100000;
      if (first_good(0, b_next) >= a_sent && first_good(1, a_next) >= b_sent && !a_msg_valid && !b_msg_valid &&
          queue_empty(0) && queue_empty(1)) begin
        ok = 1;
        return;
      end
    end
  endtask

  function automatic int count_bad(input int limit);
    int n = 0;
    for (int i = 0; i < limit; i++) if (i % 211 == 105) n++;
    return n;
  endfunction

  function automatic string taps_text(input logic [71:0] taps);
    string text = "";
    for (int lane = 0; lane < 9; lane++) text = {text, $sformatf(" %0d", taps[8*lane +: 7])};
    return text;
  endfunction

  // EXPECTED TAPS
  localparam int SETUP = 80;              // the IDDRX2F model's setup and hold

  // Lane 0 to 7 data, 8 frame. A's edge clock toggles every 1,667 ps and
  // B's every 1,666 ps.
  function automatic choice_t lane_choice(input int lane, input bit toward_b);
    int pin;
    pin = lane == 8 ? 1 : 2 + lane;
    return toward_b ? rule_choice(delay_ab[pin] - delay_ab[0], 1667, SETUP) : rule_choice(delay_ba[pin] - delay_ba[0], 1666, SETUP);
  endfunction

  // Every tap within 3 of the rule's, and each data lane slipped by the
  // edges between it and the frame lane (lane_state 1 early, 2 late).
  function automatic bit lanes_follow_rule(input logic [71:0] taps, input logic [23:0] state, input bit toward_b);
    choice_t choice, frame;
    int      slip;
    frame = lane_choice(8, toward_b);
    if (state[23:16] != '0) return 0;
    for (int lane = 0; lane < 9; lane++) begin
      choice = lane_choice(lane, toward_b);
      if (int'(taps[8*lane +: 7]) < choice.tap - 3 || int'(taps[8*lane +: 7]) > choice.tap + 3) return 0;
      slip = choice.taken_by - frame.taken_by;
      if (lane < 8 && state[2*lane +: 2] != (slip > 0 ? 2'd2 : slip < 0 ? 2'd1 : 2'd0)) return 0;
    end
    return 1;
  endfunction

  // The last LINKUP from A that B decoded, taken from B's own decode so that
  // a copy has whatever field layout the RTL uses. While B is up, it echoes
  // B's current try, and a copy of it with up set is A's LINKUP of this
  // attempt.
  logic [63:0] last_linkup = '0;
  int          b_advances = 0;
  bit          forcing = 0;               // a copy is forced into B's decode

  always @(posedge side_b.rx_sclk)
    if (side_b.core.rx_word.linkup_seen && !forcing)
      last_linkup <= side_b.core.rx_word.linkup_word;

  function automatic logic [63:0] up_copy();
    return last_linkup | (64'd1 << 42);
  endfunction

  always @(side_b.core.ctrl.try_number) b_advances++;

  // B's link is lost as on a TRAIN from A.
  task automatic lose_b_link();
    force side_b.core.rx_word.train_seen = 1'b1;
    #200000;
    release side_b.core.rx_word.train_seen;
  endtask

  // A copy of A's LINKUP is forced into B's decode in place of every word
  // for 4 us. `rose` is set if B comes up, `took` if B takes the copy's ack.
  logic [63:0] injected;
  bit          injecting = 0, injected_rose, injected_took;

  always @(posedge eng_b)
    if (injecting) begin
      if (may_send(side_b.core.ctrl.state) && !injected_rose) begin
        injected_rose = 1;
        $display("%t B up during the copy: state %0d, try %0d, LINKUP seen %h", $realtime,
                 side_b.core.ctrl.state, side_b.core.ctrl.try_number, side_b.core.ctrl.linkup_word);
      end
      if (side_b.core.ctrl.ack_update && side_b.core.ctrl.peer_ack == injected[31:16]
          && side_b.core.ctrl.peer_ack != side_a.core.ctrl.ack) injected_took = 1;
    end

  task automatic inject_copy(input logic [63:0] copy, output bit rose, output bit took);
    injected = copy;
    injected_rose = 0;
    injected_took = 0;
    injecting = 1;
    forcing = 1;
    force side_b.core.rx_word.linkup_word = injected;
    force side_b.core.rx_word.linkup_seen = 1'b1;
    #4000000;
    release side_b.core.rx_word.linkup_word;
    release side_b.core.rx_word.linkup_seen;
    injecting = 0;
    #100000;
    forcing = 0;
    rose = injected_rose;
    took = injected_took;
  endtask

  // Side A loses every bit of state, as when the image is loaded again: its
  // domains are held in reset and the flops without a reset take their
  // configuration values. Side B keeps its state.
  task automatic reconfigure_a();
    configuring_a = 1;
    eng_rst_a_n = 0;
    tx_rst_a_n = 0;
    rx_request_a = 1;
    force side_a.core.ctrl.session = '0;
    force side_a.core.ctrl.try_number = '0;
    #5000000;
    release side_a.core.ctrl.session;
    release side_a.core.ctrl.try_number;
    #100000;
    configuring_a = 0;
    #300000;
    tx_rst_a_n = 1;
    rx_request_a = 0;
    @(negedge eng_a);
    eng_rst_a_n = 1;
  endtask

  // FRAMER POSITION
  // Word index, message length and half of what side A's framer has in its
  // word register, in its nibble register, and in the output cells' input
  // register (the half that goes on the wire next). Each stage takes the one
  // before it at every tx_sclk edge.
  int a_word_index = 0, a_nibble_index = 0, a_gear_index = 0;
  bit a_word_long = 0, a_nibble_long = 0, a_gear_long = 0;
  bit a_nibble_half = 0, a_gear_half = 0;

  always @(posedge side_a.tx_sclk) begin
    if (side_a.core.tx_word.phase) begin
      if (side_a.core.tx_word.remaining != '0)
        a_word_index <= a_word_index + 1;
      else begin
        a_word_index <= 0;
        a_word_long  <= side_a.core.tx_word.start && side_a.core.tx_word.head[257:256] == 2'd3;
      end
    end
    a_nibble_index <= a_word_index;
    a_nibble_long  <= a_word_long;
    a_nibble_half  <= side_a.core.tx_word.phase;
    a_gear_index   <= a_nibble_index;
    a_gear_long    <= a_nibble_long;
    a_gear_half    <= a_nibble_half;
  end

  // UNCONFIRMED LAST WORDS
  // Our receiver commits a message only if the next frame pattern starts
  // right after its last word. A receiver that follows the link layer alone
  // checks only the word's own frame bits, so on side B every last word that
  // passed its frame check without that start is counted here.
  int b_unconfirmed = 0;

  always @(posedge side_b.rx_sclk)
    if (side_b.core.rx_word.write_word && side_b.core.rx_word.last_word && !side_b.core.rx_word.confirm &&
        !side_b.core.rx_word.drop_partial)
      b_unconfirmed++;

  // Assert A's tx reset just after the output cells take one half of word
  // `index` of a four-word message. After the first half, the reset value
  // of the nibble register goes out as the second half.
  task automatic cut_word(input int index, input bit second_half, input int hold_ns);
    do begin
      @(posedge side_a.tx_sclk);
      #100;
    end while (!(a_gear_long && a_gear_index == index && a_gear_half == second_half));
    tx_rst_a_n = 0;
    #(1000 * hold_ns);
    tx_rst_a_n = 1;
  endtask

  bit ok;
  int errors_before, losses_before, session_before;
  int a_session_before, b_echo_before, advances_before;
  logic [63:0] aged;
  bit          aged_rose, aged_took;
  logic [63:0] stale;
  bit          stale_rose, stale_fell;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("build/link/toe_link_tb.vcd");
      $dumpvars(0, toe_link_tb);
    end

    // BRING-UP
    #200000;
    ref_rst_n = 1;
    #100000;
    tx_rst_a_n = 1;
    tx_rst_b_n = 1;
    eng_rst_a_n = 1;
    eng_rst_b_n = 1;
    wait_up(300, ok);
    check(ok, "bring-up: both sides reach link up");
    $display("%t taps A:%s  B:%s  lane state A %h B %h", $realtime, taps_text(a_taps), taps_text(b_taps),
             side_a.lane_state, side_b.lane_state);
    check(lanes_follow_rule(a_taps, side_a.lane_state, 0) && lanes_follow_rule(b_taps, side_b.lane_state, 1)
          && side_a.lane_check_failures == 0 && side_b.lane_check_failures == 0,
          "lane skew: every tap within 3 taps of the rule's, the slips that the edges give, no lane check failure");

    // LINK COUNTS NEAR A WRAP
    // A's framing and retrain counts are preloaded to just below 2^16, so
    // the checks below see them pass 65,535. B's framing count and A's loss
    // count are preloaded to just below 2^32, so they wrap.
    force side_a.core.ctrl.framing_errors = 32'h0000_FFFC;
    force side_b.core.ctrl.framing_errors = 32'hFFFF_FFFC;
    force side_a.core.ctrl.loss_count = 32'hFFFF_FFFF;
    force side_a.core.ctrl.retrain_count = 32'h0000_FFFE;
    #100000;
    release side_a.core.ctrl.framing_errors;
    release side_b.core.ctrl.framing_errors;
    release side_a.core.ctrl.loss_count;
    release side_a.core.ctrl.retrain_count;
    a_trainings = 0;

    // TRAFFIC, WITH THE SKEWED LANES
    a_limit = 1500;
    b_limit = 1500;
    drain(400, ok);
    check(ok && errors == 0, "traffic: 1500 messages each way, in order, none lost or repeated");
    check(b_framing == 32'hFFFF_FFFC + 32'(count_bad(a_sent)) &&
          a_framing == 32'h0000_FFFC + 32'(count_bad(b_sent)) && a_framing_flag && b_framing_flag,
          "unknown opcodes counted past 65,535 and across the wrap, flagged and dropped");

    // RECEIVE RESET ALONE, MID-TRAFFIC
    a_limit += 1500;
    b_limit += 1500;
    #3000000;
    rx_request_a = 1;
    #300000;
    rx_request_a = 0;
    drain(600, ok);
    check(ok && errors == 0, "rx reset alone: nothing lost or repeated");
    check(a_losses == 32'hFFFF_FFFF, "rx reset alone: not counted as a clock loss");

    // TRANSMIT RESET ALONE, MID-TRAFFIC
    // Six resets, each once traffic flows again. The gearing reset is
    // sequenced from ref_clk, which drifts against the word clock, so each
    // one cuts the wire at a different point of a word.
    a_limit += 3000;
    b_limit += 3000;
    repeat (6) begin
      wait_up(300, ok);
      #3000000;
      tx_rst_a_n = 0;
      #300000;
      tx_rst_a_n = 1;
    end
    drain(600, ok);
    check(ok && errors == 0, "tx reset alone, six times: nothing lost or repeated");

    // TRANSMIT RESET AT A CHOSEN POINT OF A POST
    // After the first half of each word, held 300 ns, then after the second
    // half of each word, held 533 ns. A message cut inside a word must be
    // dropped by the receiver and sent again whole.
    for (int cut = 0; cut < 8; cut++) begin
      wait_up(300, ok);
      a_limit = a_sent + 200;
      b_limit = b_sent + 200;
      #2000000;
      cut_word(cut % 4, cut / 4, cut < 4 ? 300 : 533);
    end
    drain(600, ok);
    check(ok && errors == 0, "tx reset after either half of each word of a POST: nothing lost, changed or repeated");
    check(b_unconfirmed == 0, "tx resets: no last word reaches B without the next frame pattern after it");

    // CLOCK STOP AND RETURN
    a_limit += 1500;
    b_limit += 1500;
    losses_before = a_losses;
    #3000000;
    eclk_b_enable = 0;
    #5000000;
    check(a_lost && a_losses == 32'(losses_before + 1) && !a_up, "clock stop: loss flagged and counted, link down");
    eclk_b_enable = 1;
    drain(600, ok);
    check(ok && errors == 0, "clock return: retrained, nothing lost or repeated");
    status_clear = 1;
    @(posedge eng_a);
    @(posedge eng_a);
    status_clear = 0;
    @(posedge eng_a);
    check(!a_lost && !a_framing_flag, "status_clear clears the loss and framing flags");

    // ENGINE STALL FILLS THE RECEIVE FIFO
    stall_b = 1;
    a_limit += 2000;
    #40000000;
    stall_b = 0;
    drain(600, ok);
    check(ok && errors == 0, "engine stall: credits hold the sender, nothing lost");
    check(a_retrains == 32'h0000_FFFE + 32'(a_trainings),
          $sformatf("retrain count: A's %0d trainings counted past 65,535", a_trainings));

    // ENGINE RESET OF SIDE B, MID-TRAFFIC
    // B's queued messages and the messages it had acknowledged but not
    // delivered go with its engine. B's sender starts again with the next
    // number in the first cycle after the reset.
    a_limit += 1500;
    b_limit += 1500;
    session_before = side_b.core.ctrl.session;
    #3000000;
    flush_b = 1;
    b_gap_allowed = 1;
    a_gap_allowed = 1;
    wait (b_flush_done);
    @(posedge eng_b);
    eng_rst_b_n = 0;
    #300000;
    @(negedge eng_b);
    eng_rst_b_n = 1;
    flush_b = 0;
    drain(600, ok);
    b_gap_allowed = 0;
    a_gap_allowed = 0;
    check(ok && errors == 0, "eng reset: link back up, each stream whole and in order after one jump");
    // A answers B's TRAIN with CHECK, so the first LINKUP that B receives
    // echoes the number B took at its reset, and B moves on once more.
    check(side_b.core.ctrl.session == 8'(session_before + 2) && side_a.core.ctrl.echo == side_b.core.ctrl.session,
          "eng reset: session two on, echoed by the partner");
    $display("%t stream jumps at the eng reset (messages): to B %0d, to A %0d", $realtime, b_skipped, a_skipped);

    // STALE LINKUP COPIES
    // A's LINKUP of this attempt, as B decoded it, with up set, is kept, and
    // after a link loss forced into B's decode in place of A's LINKUP words,
    // first while both sides wait in HANDSHAKE and then while B runs. Its
    // try numbers are old, so B must neither come up on it nor take its ack.
    // The first injection waits for A's own HANDSHAKE, because B leaves
    // UP_WAIT on every TRAIN that A sends while it trains.
    a_limit += 3000;
    b_limit += 3000;
    wait_up(300, ok);
    #3000000;
    stale = up_copy();
    $display("%t stale LINKUP %h", $realtime, stale);
    #3000000;
    rx_request_a = 1;
    #300000;
    rx_request_a = 0;
    wait (side_a.core.ctrl.mode == 2'd1 && !side_a.core.ctrl.up && side_b.core.ctrl.mode == 2'd1 &&
          !side_b.core.ctrl.up);
    stale_rose = 0;
    forcing = 1;
    force side_b.core.rx_word.linkup_word = stale;
    force side_b.core.rx_word.linkup_seen = 1'b1;
    repeat (40) begin
      #100000;
      if (side_b.core.ctrl.up) stale_rose = 1;
    end
    release side_b.core.rx_word.linkup_word;
    release side_b.core.rx_word.linkup_seen;
    #100000;
    forcing = 0;
    drain(600, ok);
    check(ok && errors == 0 && !stale_rose, "stale LINKUP in HANDSHAKE: ignored, nothing lost or repeated");

    a_limit += 3000;
    b_limit += 3000;
    wait_up(300, ok);
    #2000000;
    stale_fell = 0;
    forcing = 1;
    force side_b.core.rx_word.linkup_word = stale;
    force side_b.core.rx_word.linkup_seen = 1'b1;
    repeat (40) begin
      #100000;
      if (!b_up) stale_fell = 1;
    end
    release side_b.core.rx_word.linkup_word;
    release side_b.core.rx_word.linkup_seen;
    #100000;
    forcing = 0;
    drain(600, ok);
    check(ok && errors == 0 && !stale_fell, "stale LINKUP while up: ignored, nothing lost or repeated");

    // RECONFIGURATION OF SIDE A, MID-TRAFFIC
    // B still holds A's old session as its peer. A must come back with a
    // session that B takes for a new peer, so both streams restart cleanly.
    a_limit += 1500;
    b_limit += 1500;
    wait_up(300, ok);
    #3000000;
    a_session_before = side_a.core.ctrl.session;
    b_echo_before = side_b.core.ctrl.echo;
    b_gap_allowed = 1;
    a_gap_allowed = 1;
    reconfigure_a();
    drain(600, ok);
    b_gap_allowed = 0;
    a_gap_allowed = 0;
    $display("%t reconfiguration: A session %02h before, %02h after, B echoed %02h before and %02h after",
             $realtime, a_session_before, side_a.core.ctrl.session, b_echo_before, side_b.core.ctrl.echo);
    check(side_a.core.ctrl.session != 8'(b_echo_before) && side_b.core.ctrl.echo == side_a.core.ctrl.session,
          "reconfiguration: A comes back with a session that B takes for a new peer");
    if (!ok || errors != 0)
      $display("%t reconfiguration: drained %0d, errors %0d, to B %0d of %0d, to A %0d of %0d, up A %0d B %0d, jumps to B %0d to A %0d",
               $realtime, ok, errors, b_next, a_sent, a_next, b_sent, a_up, b_up, b_skipped, a_skipped);
    check(ok && errors == 0, "reconfiguration: link back up, each stream whole and in order after one jump");

    // LINKUP COPIES 16 AND 17 LINK LOSSES OLD
    // A's LINKUP with up set of this attempt is kept while B's link is lost
    // again and again, then forced into B's decode at the two worst moments:
    // while B waits in HANDSHAKE just after its last loss, and while B runs.
    for (int age = 16; age <= 17; age++) begin
      a_limit += 1500;
      b_limit += 1500;
      wait_up(300, ok);
      #2000000;
      aged = up_copy();
      advances_before = b_advances;
      while (b_advances - advances_before < age - 1) begin
        lose_b_link();
        wait_up(300, ok);
        #1000000;
      end
      lose_b_link();
      wait (side_b.core.ctrl.state == 3'd0 || side_b.core.ctrl.state == 3'd1);
      inject_copy(aged, aged_rose, aged_took);
      $display("%t copy %h delivered %0d losses old in HANDSHAKE", $realtime, aged, b_advances - advances_before);
      check(b_advances - advances_before == age && !aged_rose,
            $sformatf("LINKUP copy %0d losses old in HANDSHAKE: B does not come up on it", age));
      wait_up(300, ok);
      #2000000;
      inject_copy(aged, aged_rose, aged_took);
      $display("%t copy %h delivered while B runs, ack taken %0d", $realtime, aged, aged_took);
      drain(600, ok);
      check(ok && errors == 0 && b_up && !aged_took,
            $sformatf("LINKUP copy %0d losses old while B runs: ack not taken, nothing lost or repeated", age));
    end

    // CREDIT SPACING AMONG BACK-TO-BACK POSTS
    // B sends nothing and A's engine has read every word, so A's ack and
    // limit stand still and only the periodic CREDIT is due, while A offers
    // 2,000 POSTs as fast as its queue takes them.
    wait_up(300, ok);
    drain(600, ok);
    post_first = a_sent;
    post_last = a_sent + 2000;
    a_limit = post_last;
    stretch_ack = side_a.core.ctrl.ack;
    stretch_limit = side_a.core.ctrl.limit;
    credit_stretch = 1;
    a_flood = 1;
    drain(600, ok);
    a_flood = 0;
    credit_stretch = 0;
    $display("%t credit spacing: %0d words from A during 2,000 POSTs, longest run without a CREDIT %0d, ack and limit %s",
             $realtime, stretch_words, stretch_longest, stretch_moved ? "moved" : "still");
    check(ok && errors == 0 && !stretch_moved && stretch_words >= 8000 && stretch_longest <= CREDIT_RUN_WORDS,
          $sformatf("credit spacing: with ack and limit still, A sends a CREDIT at least every %0d words among back-to-back POSTs (longest %0d)",
                    CREDIT_RUN_WORDS, stretch_longest));

    $display("%t credit spacing over the whole test: longest run A to B %0d, B to A %0d, %0d and %0d over %0d",
             $realtime, ab_longest, ba_longest, ab_over, ba_over, CREDIT_RUN_WORDS);
    check(ab_over == 0 && ba_over == 0 && ab_longest > 0 && ba_longest > 0,
          $sformatf("credit spacing: no up side sends more than %0d words without a CREDIT or LINKUP in the whole test",
                    CREDIT_RUN_WORDS));

    if (unknown_outputs != 0 || unknown({a_pins, b_pins}))
      $display("%t unknown control outputs %0d, pins A %b B %b", $realtime, unknown_outputs, a_pins, b_pins);
    check(unknown_outputs == 0 && !unknown({a_pins, b_pins}), "no control output or pin unknown after reset");
    check(early_ups == 0, "accept: link control comes up only while its receiver accepts");
    check(refused_headers == 0, "accept: no message refused while link control is past HANDSHAKE");
    check(accept_mismatches == 0, "accept: the flop equals ACCEPT_WAIT, UP_WAIT or RUN in every eng_clk cycle");
    check(frame_lags == 0, "framing: the early frame compare equals the one at the offset at every word end");

    $display("%t taps A:%s  B:%s  retrains A %0d B %0d", $realtime, taps_text(a_taps), taps_text(b_taps),
             a_retrains, b_retrains);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link unit test failed");
    $finish;
  end

  initial begin
    #4000000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link unit test timed out");
  end

endmodule
