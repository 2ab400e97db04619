// Two links back to back with narrow eyes, lanes taken a bit apart, short clock stops and faulty lanes.
`timescale 1ps/1ps
module toe_link_skew_tb;
  import toe_link_rule_pkg::*;

  // CLOCKS
  logic ref_a = 0, ref_b = 0, eng_a = 0, eng_b = 0, eclk_a = 0, eclk_b = 0;
  logic eclk_a_enable = 1;
  logic eclk_a_held = 0;                  // short stop, the level kept

  always #20000 ref_a = !ref_a;
  always #19996 ref_b = !ref_b;
  always #10000 eng_a = !eng_a;
  always #9990  eng_b = !eng_b;
  always #1667  eclk_a = eclk_a_enable ? (eclk_a_held ? eclk_a : !eclk_a) : 1'b0;
  always #1666  eclk_b = !eclk_b;

  // RESETS
  logic ref_rst_n = 1, eng_rst_a_n = 1, eng_rst_b_n = 1, tx_rst_a_n = 1, tx_rst_b_n = 1;
  logic rx_request_a = 0, rx_request_b = 0, flush_a = 0, flush_b = 0;

  initial #1 {ref_rst_n, eng_rst_a_n, eng_rst_b_n, tx_rst_a_n, tx_rst_b_n} = '0;

  // PINS
  // Trace delays in ps: clock, frame, then data lanes 0 to 7. This build's
  // IDDRX2F leaves an eye of 659 ps (26 taps). A lane's arrival is its delay
  // less the clock's, and it must lie between ARRIVAL_LOW and ARRIVAL_HIGH.
  // In the near layout every lane toward B is taken at the next edge and
  // every lane toward A at its own, in whole eyes. The far layout takes the
  // frame lane toward B at its own edge and data lanes 0, 2, 4, 6 and 7 at
  // the next (late), and toward A the frame lane at the next edge and data
  // lanes 0, 2, 4 and 6 at their own (early). Lanes come within 25 ps of
  // both ends of the range, and the frame eye toward B and six data eyes
  // are cut by tap 0.
  int delay_ab[10] = '{1000, 1000, 1450, 550, 1250, 400, 789, 1500, 900, 1350};
  int delay_ba[10] = '{2400, 700, 1150, 250, 900, 450, 1000, 350, 1100, 550};

  localparam int FAR_AB[10] = '{2400, 1400, 3100, 200, 3000, 1600, 2600, 900, 3150, 2000};
  localparam int FAR_BA[10] = '{2400, 2100, 300, 2700, 1500, 3155, 1100, 2400, 600, 1800};

  localparam int ARRIVAL_LOW  = -2221;     // ps, tb/link/skew_limit.py
  localparam int ARRIVAL_HIGH = 758;
  localparam int MARGIN       = 504;       // setup and hold of this build's IDDRX2F

  // Expected slip of each data lane, +1 late and -1 early, from the rule.
  int slip_ab[8] = '{default: 0};
  int slip_ba[8] = '{default: 0};

  // Lane faults toward B
  logic [9:0] held_low_ab = '0;
  logic [9:0] jittered_ab = '0;

  // A jittered lane has each edge moved 254 ps early or late at random, which
  // leaves 151 ps of the 659 ps eye.
  localparam int JITTER = 254;

  logic       a_tx_clk, a_tx_frame, b_tx_clk, b_tx_frame;
  logic [7:0] a_tx_data, b_tx_data;
  logic       a_rx_clk, a_rx_frame, b_rx_clk, b_rx_frame;
  logic [7:0] a_rx_data, b_rx_data;
  logic [9:0] a_pins, b_pins, toward_a, toward_b;

  assign a_pins = {a_tx_data, a_tx_frame, a_tx_clk};
  assign b_pins = {b_tx_data, b_tx_frame, b_tx_clk};
  assign {b_rx_data, b_rx_frame, b_rx_clk} = toward_b;
  assign {a_rx_data, a_rx_frame, a_rx_clk} = toward_a;

  // Each trace is four stages of a quarter of its delay, because Verilator
  // reads the right-hand side of a delayed assignment when the delay ends,
  // which is exact only below the narrowest pulse (one bit). The far and
  // faults layouts need up to 4.3 ns.
  for (genvar pin = 0; pin < 10; pin++) begin : g_trace
    logic b1 = 0, b2 = 0, b3 = 0, b4 = 0, b_jittered = 0;
    logic a1 = 0, a2 = 0, a3 = 0, a4 = 0;

    always @(a_pins[pin]) b1 <= #(delay_ab[pin] / 4) a_pins[pin];
    always @(b1) b2 <= #(delay_ab[pin] / 4) b1;
    always @(b2) b3 <= #(delay_ab[pin] / 4) b2;
    always @(b3) b4 <= #(delay_ab[pin] - 3 * (delay_ab[pin] / 4)) b3;
    always @(a_pins[pin]) b_jittered <= #(delay_ab[pin] + ($urandom_range(1) != 0 ? JITTER : -JITTER)) a_pins[pin];

    always @(b_pins[pin]) a1 <= #(delay_ba[pin] / 4) b_pins[pin];
    always @(a1) a2 <= #(delay_ba[pin] / 4) a1;
    always @(a2) a3 <= #(delay_ba[pin] / 4) a2;
    always @(a3) a4 <= #(delay_ba[pin] - 3 * (delay_ba[pin] / 4)) a3;

    assign toward_b[pin] = held_low_ab[pin] ? 1'b0 : jittered_ab[pin] ? b_jittered : b4;
    assign toward_a[pin] = a4;
  end

  // MESSAGE STREAMS
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    return x ^ (x >> 13);
  endfunction

  function automatic bit is_post(input int stream, input int number);
    return mix(32'(number) ^ (32'(stream) << 28)) % 4 == 0;
  endfunction

  function automatic logic [63:0] word_of(input int stream, input int number, input int index);
    if (index == 0) return {is_post(stream, number) ? 4'h2 : 4'h1, 4'(stream), 24'(number), mix(32'(number))};
    return {mix(32'(number) + 32'(index)), mix(32'(number) ^ 32'(index << 8))};
  endfunction

  function automatic int words_of(input int stream, input int number);
    return is_post(stream, number) ? 4 : 1;
  endfunction

  // DUTS
  logic [1:0]   a_in_valid, b_in_valid;
  logic         a_in_ready, b_in_ready;
  logic [511:0] a_in_data, b_in_data;
  logic         a_msg_valid = 0, b_msg_valid = 0, a_msg_ready, b_msg_ready;
  logic [2:0]   a_msg_words = 1, b_msg_words = 1;
  logic [255:0] a_msg_data = '0, b_msg_data = '0;
  logic         a_up, b_up, a_aligned, b_aligned, a_flush_done, b_flush_done;
  logic [31:0]  a_retrains, b_retrains, a_slips, b_slips, a_failures, b_failures, b_losses, b_framing;
  logic [23:0]  a_state, b_state;
  logic [71:0]  a_taps, b_taps;

  toe_link side_a (
    .ref_clk(ref_a), .eng_clk(eng_a), .tx_eclk_raw(eclk_a),
    .ref_rst_n(ref_rst_n), .eng_rst_n(eng_rst_a_n), .tx_rst_n(tx_rst_a_n), .rx_rst_request(rx_request_a),
    .flush_request(flush_a), .flush_done(a_flush_done),
    .rx_clk(a_rx_clk), .rx_frame(a_rx_frame), .rx_data(a_rx_data),
    .tx_clk(a_tx_clk), .tx_frame(a_tx_frame), .tx_data(a_tx_data),
    .in_valid(a_in_valid), .in_ready(a_in_ready), .in_data(a_in_data),
    .tx_msg_valid(a_msg_valid), .tx_msg_ready(a_msg_ready), .tx_msg_words(a_msg_words), .tx_msg_data(a_msg_data),
    .status_clear(1'b0), .link_up(a_up), .rx_aligned(a_aligned), .rx_clock_lost(), .rx_framing_error(),
    .loss_count(), .framing_errors(), .retrain_count(a_retrains), .lane_taps(a_taps),
    .lane_slips(a_slips), .lane_check_failures(a_failures), .lane_state(a_state));

  toe_link side_b (
    .ref_clk(ref_b), .eng_clk(eng_b), .tx_eclk_raw(eclk_b),
    .ref_rst_n(ref_rst_n), .eng_rst_n(eng_rst_b_n), .tx_rst_n(tx_rst_b_n), .rx_rst_request(rx_request_b),
    .flush_request(flush_b), .flush_done(b_flush_done),
    .rx_clk(b_rx_clk), .rx_frame(b_rx_frame), .rx_data(b_rx_data),
    .tx_clk(b_tx_clk), .tx_frame(b_tx_frame), .tx_data(b_tx_data),
    .in_valid(b_in_valid), .in_ready(b_in_ready), .in_data(b_in_data),
    .tx_msg_valid(b_msg_valid), .tx_msg_ready(b_msg_ready), .tx_msg_words(b_msg_words), .tx_msg_data(b_msg_data),
    .status_clear(1'b0), .link_up(b_up), .rx_aligned(b_aligned), .rx_clock_lost(), .rx_framing_error(),
    .loss_count(b_losses), .framing_errors(b_framing), .retrain_count(b_retrains), .lane_taps(b_taps),
    .lane_slips(b_slips), .lane_check_failures(b_failures), .lane_state(b_state));

  // SENDERS
  int a_sent = 0, b_sent = 0, a_limit = 0, b_limit = 0;

  always @(posedge eng_a)
    if (!eng_rst_a_n) a_msg_valid <= 0;
    else if (!a_msg_valid || a_msg_ready) begin
      if (a_sent < a_limit && ($random & 3) != 0) begin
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
  // Across an eng reset of A each stream may jump once, ahead for the
  // messages that went with A's engine and back for those that A's old
  // engine read before its acknowledgement left.
  int errors = 0, a_next = 0, b_next = 0;
  bit a_gap_allowed = 0, b_gap_allowed = 0;

  always @(negedge eng_a) a_in_ready <= ($random & 7) != 0;
  always @(negedge eng_b) b_in_ready <= ($random & 7) != 0;

  task automatic check_message(input int stream, input logic [255:0] data, inout int next, inout bit gap_allowed,
                               input string side);
    int number;
    number = int'(data[55:32]);
    if (gap_allowed && number != next && data[59:56] == 4'(stream)) begin
      $display("%t %s: stream jumps from message %0d to %0d", $realtime, side, next, number);
      next = number;
      gap_allowed = 0;
    end
    for (int i = 0; i < words_of(stream, next); i++)
      if (data[64*i +: 64] !== word_of(stream, next, i)) begin
        if (errors < 10)
          $display("%t %s: message %0d word %0d is %h, expected %h", $realtime, side, next, i,
                   data[64*i +: 64], word_of(stream, next, i));
        errors++;
      end
    next++;
  endtask

  always @(posedge eng_b)
    if (eng_rst_b_n && b_in_ready && b_in_valid[0]) begin
      check_message(0, b_in_data[255:0], b_next, b_gap_allowed, "B");
      if (b_in_valid[1]) check_message(0, b_in_data[511:256], b_next, b_gap_allowed, "B");
    end

  always @(posedge eng_a)
    if (eng_rst_a_n && a_in_ready && a_in_valid[0]) begin
      check_message(1, a_in_data[255:0], a_next, a_gap_allowed, "A");
      if (a_in_valid[1]) check_message(1, a_in_data[511:256], a_next, a_gap_allowed, "A");
    end

  // LANE STATE WATCH
  // While a window is open B's lane_state must read 0, and the first value
  // other than 0 that it shows after the window is kept.
  bit          b_zero_window = 0, b_first_window = 0, b_taps_window = 0;
  int          b_zero_violations = 0, b_taps_violations = 0;
  logic [23:0] b_first_state = '0;
  logic [71:0] b_taps_held = '0;

  always @(posedge eng_b) begin
    if (b_zero_window && b_state != '0) begin
      if (b_zero_violations < 3) $display("%t B: lane_state %h in a window where it must read 0", $realtime, b_state);
      b_zero_violations++;
    end
    if (b_first_window && b_state != '0) begin
      b_first_state  <= b_state;
      b_first_window <= 0;
    end
    if (b_taps_window && b_taps != b_taps_held) b_taps_violations++;
  end

  // B'S SWEEP
  // The time at which B's lane 4 delay reached each tap, per sweep since the
  // last arm. Sweep 0 is the frame sweep and sweep 1 the data sweep. The
  // delay is read from the DELAYF model inside the receive gearing.
  realtime b_step[3][128];
  int      b_sweep = 3, b_tap = 0;

  always @(side_b.rx_phy.g_lane[4].delay.tap) begin
    int tap;
    tap = int'(side_b.rx_phy.g_lane[4].delay.tap);
    if (b_sweep < 3) begin
      if (tap == 0 && b_tap != 0) begin
        b_sweep++;
        if (b_sweep < 3) b_step[b_sweep][0] = $realtime;
      end else if (b_sweep >= 0 && tap == b_tap + 1)
        b_step[b_sweep][tap] = $realtime;
    end
    b_tap = tap;
  end

  task automatic arm_sweep();
    for (int sweep = 0; sweep < 3; sweep++)
      for (int tap = 0; tap < 128; tap++) b_step[sweep][tap] = 0;
    for (int tap = 0; tap < 128; tap++) begin
      watch_failed[tap]  = 0;
      watched_twice[tap] = 0;
      judged_good[tap]   = 0;
    end
    b_sweep = -1;
  endtask

  // B'S WATCHES
  // What B's training made of lane 4 at each tap of the data sweep, read in
  // MEASURE, where `good` holds the result of the watch just ended. MEASURE
  // is the fifth state of the training's state type.
  localparam int MEASURE = 4;

  bit watch_failed[128], watched_twice[128], judged_good[128];

  always @(posedge side_b.core.train.clk)
    if (b_sweep == 1 && int'(side_b.core.train.state) == MEASURE && side_b.core.train.data_pass) begin
      if (side_b.core.train.second_watch)
        watched_twice[side_b.core.train.tap] = 1;
      else
        watch_failed[side_b.core.train.tap] = !side_b.core.train.good[4];
      judged_good[side_b.core.train.tap] = side_b.core.train.good[4];
    end

  function automatic realtime dwell(input int tap);
    realtime next;
    next = (tap < 127) ? b_step[1][tap + 1] : b_step[2][0];
    return (next > 0 && b_step[1][tap] > 0) ? next - b_step[1][tap] : 0;
  endfunction

  function automatic int tap_at(input realtime moment);
    for (int tap = 0; tap < 128; tap++)
      if (b_step[1][tap] > 0 && moment >= b_step[1][tap] && (dwell(tap) == 0 || moment < b_step[1][tap] + dwell(tap)))
        return tap;
    return -1;
  endfunction

  // A'S WORDS
  // A's transmit pins are sampled in the middle of each bit. A change of
  // word that involves TRAIN or CHECK is kept with the time at which its
  // first changed bit on lane 4 reaches B's pin.
  logic [63:0] a_word = '0, a_word_last = '0;
  logic        a_frame_last = 0;
  int          a_bit = 8;
  realtime     a_word_start = 0;
  bit          record_changes = 0;
  realtime     change_at[$];
  logic [63:0] change_from[$], change_to[$];

  always @(a_tx_clk) begin
    #833;
    if (a_tx_frame && !a_frame_last) begin
      a_bit = 0;
      a_word_start = $realtime - 833;
    end
    a_frame_last = a_tx_frame;
    if (a_bit < 8) begin
      for (int lane = 0; lane < 8; lane++) a_word[8 * a_bit + lane] = a_tx_data[lane];
      a_bit++;
      if (a_bit == 8) word_done();
    end
  end

  task automatic word_done();
    int first;
    if (record_changes && a_word != a_word_last &&
        (a_word == toe_pkg::TRAIN_WORD || a_word == toe_pkg::CHECK_WORD ||
         a_word_last == toe_pkg::TRAIN_WORD || a_word_last == toe_pkg::CHECK_WORD)) begin
      first = 0;
      for (int t = 7; t >= 0; t--) if (a_word[8 * t + 4] != a_word_last[8 * t + 4]) first = t;
      change_at.push_back(a_word_start + first * 1667.0 + delay_ab[6]);
      change_from.push_back(a_word_last);
      change_to.push_back(a_word);
    end
    a_word_last = a_word;
  endtask

  function automatic string word_name(input logic [63:0] word);
    if (word == toe_pkg::TRAIN_WORD) return "TRAIN";
    if (word == toe_pkg::CHECK_WORD) return "CHECK";
    return $sformatf("%h", word);
  endfunction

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

  task automatic finish_run();
    $display("%t messages A to B %0d, B to A %0d", $realtime, b_next, a_next);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane skew test failed");
    $finish;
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

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic wait_down(input int timeout_us);
    for (int t = 0; t < timeout_us * 100 && a_up && b_up; t++) #10000;
  endtask

  task automatic drain(input int timeout_us, output bit ok);
    ok = 0;
    for (int t = 0; t < timeout_us * 10; t++) begin
      #100000;
      if (b_next >= a_sent && a_next >= b_sent && !a_msg_valid && !b_msg_valid) begin
        ok = 1;
        return;
      end
    end
  endtask

  task automatic more_traffic(input int messages);
    a_limit += messages;
    b_limit += messages;
  endtask

  function automatic string taps_text(input logic [71:0] taps);
    string text = "";
    for (int lane = 0; lane < 9; lane++) text = {text, $sformatf(" %0d", taps[8*lane +: 7])};
    return text;
  endfunction

  // EXPECTED TAPS

  // Lane 0 to 7 data, 8 frame
  function automatic int arrival_of(input int lane, input bit toward_b);
    int pin;
    pin = lane == 8 ? 1 : 2 + lane;
    return toward_b ? delay_ab[pin] - delay_ab[0] : delay_ba[pin] - delay_ba[0];
  endfunction

  // A's edge clock toggles every 1,667 ps and B's every 1,666 ps.
  function automatic choice_t lane_choice(input int lane, input bit toward_b);
    return rule_choice(arrival_of(lane, toward_b), toward_b ? 1667 : 1666, MARGIN);
  endfunction

  function automatic bit tap_follows_rule(input logic [71:0] taps, input int lane, input bit toward_b);
    choice_t choice;
    choice = lane_choice(lane, toward_b);
    return int'(taps[8*lane +: 7]) >= choice.tap - 3 && int'(taps[8*lane +: 7]) <= choice.tap + 3;
  endfunction

  function automatic bit taps_follow_rule(input logic [71:0] taps, input bit toward_b);
    for (int lane = 0; lane < 8; lane++) if (!tap_follows_rule(taps, lane, toward_b)) return 0;
    return 1;
  endfunction

  function automatic bit frame_follows_rule(input logic [71:0] taps, input bit toward_b);
    return tap_follows_rule(taps, 8, toward_b);
  endfunction

  // A data lane taken an edge later than the frame lane is a bit late.
  task automatic plan_lanes();
    choice_t choice, frame;
    string   text;
    int      arrival;
    for (int side = 0; side < 2; side++) begin
      text = "";
      frame = lane_choice(8, side == 1);
      for (int lane = 0; lane < 9; lane++) begin
        arrival = arrival_of(lane, side == 1);
        choice = lane_choice(lane, side == 1);
        if (arrival < ARRIVAL_LOW || arrival > ARRIVAL_HIGH || choice.taken_by < 0 || choice.taken_by > 1)
          $fatal(1, "lane %0d toward %s arrives %0d ps after its edge, outside the layout's range", lane,
                 side == 1 ? "B" : "A", arrival);
        text = {text, $sformatf(" %0d:%0d", arrival, choice.tap)};
        if (lane < 8 && side == 1) slip_ab[lane] = choice.taken_by - frame.taken_by;
        else if (lane < 8) slip_ba[lane] = choice.taken_by - frame.taken_by;
      end
      $display("toward %s, arrival in ps and expected tap of lanes 0 to 7 and the frame lane:%s",
               side == 1 ? "B" : "A", text);
    end
  endtask

  // Slip field of lane_state: 0 none, 1 early, 2 late.
  function automatic logic [23:0] state_of(input bit toward_b);
    logic [23:0] state = '0;
    int          slip;
    for (int lane = 0; lane < 8; lane++) begin
      slip = toward_b ? slip_ab[lane] : slip_ba[lane];
      state[2*lane +: 2] = slip > 0 ? 2'd2 : slip < 0 ? 2'd1 : 2'd0;
    end
    return state;
  endfunction

  function automatic int slipped_lanes(input bit toward_b);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) count += (toward_b ? slip_ab[lane] : slip_ba[lane]) != 0;
    return count;
  endfunction

  function automatic bit counts_hold();
    return a_slips == 32'(slipped_lanes(0)) * a_retrains && b_slips == 32'(slipped_lanes(1)) * b_retrains &&
           a_retrains != 0 && b_retrains != 0 && a_failures == 0 && b_failures == 0;
  endfunction

  function automatic bit states_match();
    return a_state == state_of(0) && b_state == state_of(1);
  endfunction

  task automatic show_state(input string when);
    $display("%t %s: taps A:%s  B:%s", $realtime, when, taps_text(a_taps), taps_text(b_taps));
    $display("%t %s: lane_state A %h B %h, retrains A %0d B %0d, lane_slips A %0d B %0d, failures A %0d B %0d",
             $realtime, when, a_state, b_state, a_retrains, b_retrains, a_slips, b_slips, a_failures, b_failures);
  endtask

  task automatic bring_up(output bit ok);
    #200000;
    ref_rst_n = 1;
    #100000;
    {tx_rst_a_n, tx_rst_b_n, eng_rst_a_n, eng_rst_b_n} = '1;
    wait_up(300, ok);
    show_state("bring-up");
  endtask

  task automatic rx_resets(output bit ok);
    rx_request_a = 1;
    rx_request_b = 1;
    #300000;
    rx_request_a = 0;
    rx_request_b = 0;
    wait_down(10);
    wait_up(300, ok);
    show_state("rx resets");
  endtask

  // An eng reset of A, with the flush ahead of it as the reset rules require.
  task automatic eng_reset_a(input realtime hold);
    a_gap_allowed = 1;
    b_gap_allowed = 1;
    flush_a = 1;
    wait (a_flush_done);
    @(posedge eng_a);
    eng_rst_a_n = 0;
    #(hold);
    eng_rst_a_n = 1;
    flush_a = 0;
  endtask

  // NEAR
  task automatic run_near();
    bit ok, quiet;
    more_traffic(300);
    bring_up(ok);
    check(ok, "bring-up: both sides reach link up");
    check(frame_follows_rule(a_taps, 0) && frame_follows_rule(b_taps, 1),
          "frame lane: tap within 3 taps of the rule's, at the next edge toward B and its own toward A");
    check(taps_follow_rule(a_taps, 0) && taps_follow_rule(b_taps, 1),
          "lane taps: every data tap within 3 taps of the rule's, all lanes of a side at one edge");
    quiet = a_state == '0 && b_state == '0 && a_slips == 0 && b_slips == 0 && a_failures == 0 && b_failures == 0;

    more_traffic(1200);
    drain(300, ok);
    check(ok && errors == 0, "traffic: 1500 messages each way, none corrupted, lost or repeated");

    // Receive resets of both sides, mid-traffic
    more_traffic(1500);
    #3000000;
    rx_resets(ok);
    check(ok && frame_follows_rule(a_taps, 0) && frame_follows_rule(b_taps, 1) &&
          taps_follow_rule(a_taps, 0) && taps_follow_rule(b_taps, 1),
          "rx resets of both sides: retrained with every tap within 3 taps of the rule's");
    quiet &= a_state == '0 && b_state == '0 && a_slips == 0 && b_slips == 0 && a_failures == 0 && b_failures == 0;
    drain(300, ok);
    check(ok && errors == 0, "rx resets of both sides: nothing corrupted, lost or repeated");
    check(quiet, "no slip: lane_state, lane_slips and lane_check_failures read 0 after bring-up and after the rx resets");
  endtask

  // SHORT STOPS
  // A's edge clock is held right after the edge that launches bit time
  // `last_bit` of a word, which A's frame pin starts 100 ps after its edge.
  // B's receive clock then stops with that bit on the pins, and a lane whose
  // bits wait for the second edge after their own would lose the bit before.
  task automatic stop_after_bit(input int last_bit, input int hold_ns);
    @(posedge a_tx_frame);
    #(last_bit * 1667 + 700);
    eclk_a_held = 1;
    #(hold_ns * 1000);
    eclk_a_held = 0;
  endtask

  // Sixteen stops of 0.2 to 0.8 us, two after each bit time of a word, each
  // while A still has messages to send. The monitor takes none of them for
  // a loss, so the link must carry on through every one.
  task automatic short_stops(output bit ok);
    logic [31:0] losses, retrains, framing;
    int          busy = 0, errors_before;
    losses = b_losses;
    retrains = b_retrains;
    framing = b_framing;
    errors_before = errors;
    for (int stop = 0; stop < 16; stop++) begin
      stop_after_bit(stop % 8, 200 + 40 * stop);
      busy += a_sent < a_limit;
      #1500000;
    end
    drain(300, ok);
    show_state("short stops");
    $display("%t short stops: %0d of 16 with A sending, %0d words wrong, B losses %0d, retrains %0d, framing errors %0d",
             $realtime, busy, errors - errors_before, b_losses - losses, b_retrains - retrains, b_framing - framing);
    ok &= busy == 16 && errors == 0 && b_losses == losses && b_retrains == retrains && b_framing == framing;
  endtask

  // FAR
  task automatic run_far();
    bit          ok, slips_before, retrained, settled;
    logic [71:0] taps_before;
    realtime     stop;

    more_traffic(300);
    bring_up(ok);
    check(ok, "bring-up: both sides reach link up");
    check(frame_follows_rule(b_taps, 1) && frame_follows_rule(a_taps, 0),
          "frame lane: tap within 3 taps of the rule's, at its own edge toward B and the next toward A");
    check(states_match(), "lane slips: lane_state shows the slips that the edges give and no failed lane, both sides");
    check(taps_follow_rule(a_taps, 0) && taps_follow_rule(b_taps, 1),
          "lane taps: every data tap within 3 taps of the rule's");
    check(counts_hold(), "lane counts: lane_slips is 4 times retrain_count at A and 5 times at B, lane_check_failures 0");

    // A link that did not come up moves nothing, so the check fails at once.
    more_traffic(1200);
    if (ok) drain(300, ok);
    check(ok && errors == 0, "traffic: 1500 messages each way, none corrupted, lost or repeated");
    if (until_traffic) finish_run();

    more_traffic(2000);
    #3000000;
    short_stops(ok);
    check(ok, "short clock stops toward B: none corrupted, lost or repeated, no loss, retraining or framing error");
    if (until_stops) finish_run();

    // Receive resets of both sides, mid-traffic
    more_traffic(500);
    #3000000;
    rx_resets(ok);
    check(ok && states_match() && taps_follow_rule(a_taps, 0) && taps_follow_rule(b_taps, 1) && counts_hold(),
          "rx resets of both sides: retrained with the same slips and taps, lane counts still hold");

    // Eng reset of A, mid-traffic. A's receiver stays aligned, so it is
    // aligned again within a few microseconds, whereas a training takes 50.
    more_traffic(500);
    #3000000;
    taps_before = a_taps;
    eng_reset_a(300000);
    #5000000;
    retrained = !a_aligned;
    wait_up(100, ok);
    show_state("eng reset of A");
    check(ok && !retrained && a_taps == taps_before && a_retrains == 1 && a_slips == 32'(slipped_lanes(0)) &&
          a_failures == 0 && a_state == state_of(0),
          "eng reset of A: no training, retrain_count reads 1 and lane_slips 4 afterwards");
    drain(300, settled);
    a_gap_allowed = 0;
    b_gap_allowed = 0;

    // Clock stop toward B. lane_state is checked from 1.26 us after the
    // stop, because the monitor takes up to 1.2 us to see the loss and 3
    // eng_clk cycles more to hold the receive side.
    more_traffic(500);
    #3000000;
    slips_before = b_state == state_of(1);
    b_taps_held = b_taps;
    b_taps_violations = 0;
    b_zero_violations = 0;
    b_taps_window = 1;
    stop = $realtime;
    eclk_a_enable = 0;
    #1260000;
    b_zero_window = 1;
    #3740000;
    b_taps_window = 0;
    b_zero_window = 0;
    b_first_window = 1;
    b_first_state = '0;
    if (b_state != '0) b_zero_violations++;
    eclk_a_enable = 1;
    wait_up(300, ok);
    #1000000;
    show_state("clock return");
    check(ok && slips_before && b_zero_violations == 0 && b_taps_violations == 0 && b_first_state == state_of(1) &&
          b_state == state_of(1) && counts_hold(),
          "clock stop toward B: lane_state reads 0 until the check after the return, then the slips, taps held");

    drain(600, ok);
    check(ok && settled && errors == 0, "after the resets: 1500 more messages each way, none corrupted, lost or repeated");
  endtask

  // FAULTS
  task automatic run_faults();
    bit      ok, held_out, failures_seen, reset_seen;
    realtime released;

    delay_ab[2 + 6] += 3334;
    held_low_ab[2 + 1] = 1;
    delay_ab[2 + 3] = delay_ab[1];
    jittered_ab[2 + 3] = 1;
    more_traffic(300);

    #200000;
    ref_rst_n = 1;
    released = $realtime;
    #100000;
    {tx_rst_a_n, tx_rst_b_n, eng_rst_a_n, eng_rst_b_n} = '1;

    // Rx reset of B while held out
    wait_until(released + 120.0e6);
    rx_request_b = 1;
    #200000;
    b_zero_violations = 0;
    b_zero_window = 1;
    #100000;
    rx_request_b = 0;
    #1000000;
    b_zero_window = 0;
    b_first_state = '0;
    b_first_window = b_state == '0;
    if (b_state != '0) b_zero_violations++;

    wait_until(released + 200.0e6);
    show_state("held out");
    held_out = !a_up && !b_up && a_aligned && !b_aligned;
    failures_seen = b_failures >= 2 && a_failures == 0 && b_state[23:16] == 8'b0100_1010;
    reset_seen = b_zero_violations == 0 && b_first_state == 24'h4A_0000;
    check(held_out, "held out: at 200 us neither side is up, A's receiver is aligned and B's is not");
    check(failures_seen, "failures seen: B counts 2 or more, A none, B's lane_state shows lanes 1, 3 and 6 only");
    check(reset_seen, "rx reset while held out: lane_state reads 0 until the next failed attempt, then lanes 1, 3 and 6");

    // Faults removed. Lane 3 keeps the frame lane's delay.
    delay_ab[2 + 6] -= 3334;
    held_low_ab = '0;
    jittered_ab = '0;
    wait_up(300, ok);
    show_state("recovery");
    check(ok && a_state == '0 && b_state == '0, "recovery: both sides up within 300 us, no failed lane and no slip");
    drain(300, ok);
    check(ok && errors == 0, "traffic: 300 messages each way, none corrupted, lost or repeated");
  endtask

  // SPLIT
  // A change of A's word is aimed to reach B 12 rx_sclk cycles after B's
  // lane 4 delay steps, inside the 16-cycle watch that starts 6 cycles after
  // the step. A part that puts no change inside a first watch of lane 4's
  // eye is tried again, up to five times, aimed from what the miss showed.
  localparam real SCLK    = 4 * 1667.0;
  localparam real AIM     = 12 * SCLK;
  localparam real TWICE   = 600000.0;              // a tap held this long was watched twice
  localparam real NOMINAL = 29 * SCLK;
  localparam int      TRIES   = 5;

  int eye_first, eye_last;

  function automatic bit good_at(input int lane, input int tap);
    int position;
    position = (delay_ab[2 + lane] - delay_ab[0] + 25 * tap + 4 * 1667) % 1667;
    return position >= MARGIN && position <= 1667 - MARGIN;
  endfunction

  // A change splits lane 4's eye only at a tap whose neighbours are in the
  // eye too. Lane 4 fails no watch inside its eye unless a change of A's
  // word falls in it, so a first watch failed there is a change seen.
  function automatic bit inside_eye(input int tap);
    return tap > eye_first && tap < eye_last;
  endfunction

  // Returns whether a change was seen in a first watch inside the eye, and
  // sets `whole` when every such tap was watched twice and lane 4 was
  // judged good at every tap inside its eye.
  function automatic bit changes_hit(output bit whole);
    int seen = 0, tap;
    for (int i = 0; i < change_at.size(); i++) begin
      tap = tap_at(change_at[i]);
      if (tap < 0) continue;
      $display("%t change %s to %s reaches B at tap %0d, %0.1f ns after its step, tap held %0.1f ns",
               $realtime, word_name(change_from[i]), word_name(change_to[i]), tap,
               (change_at[i] - b_step[1][tap]) / 1000.0, dwell(tap) / 1000.0);
    end
    whole = 1;
    for (tap = eye_first + 1; tap < eye_last; tap++) begin
      if (watch_failed[tap]) begin
        seen++;
        $display("%t B: lane 4 failed the first watch of tap %0d, watched twice %0d, judged good %0d",
                 $realtime, tap, watched_twice[tap], judged_good[tap]);
        if (!watched_twice[tap]) whole = 0;
      end
      if (!judged_good[tap]) whole = 0;
    end
    return seen > 0;
  endfunction

  task automatic settle_part(output bit up, output bit moved, output bit taps_ok);
    wait_up(300, up);
    show_state("split");
    taps_ok = taps_follow_rule(b_taps, 1) && b_state == '0;
    more_traffic(300);
    drain(300, moved);
    moved &= errors == 0;
    a_gap_allowed = 0;
    b_gap_allowed = 0;
  endtask

  task automatic run_split();
    bit      ok, up_all, moved_all, hit_first, hit_second, taps_first, taps_second, up, moved;
    bit      whole, whole_all;
    realtime lead, offset, hold, start_a, start_b, reset_at, release_at, arrival, step0, short_dwell, long_dwell;
    realtime lag_first, lag_second;
    int      index, steps;

    more_traffic(300);
    bring_up(ok);
    up_all = ok;
    drain(300, moved);
    moved_all = moved && errors == 0;
    whole_all = 1;

    eye_last = int'(b_taps[8*4 +: 7]);
    eye_first = eye_last;
    while (eye_first > 0 && good_at(4, eye_first - 1)) eye_first--;
    while (eye_last < 127 && good_at(4, eye_last + 1)) eye_last++;
    $display("%t B: lane 4 eye from tap %0d to %0d", $realtime, eye_first, eye_last);

    // First part. A's rx reset, then B's, so that A aligns and turns its
    // TRAIN into CHECK while B's data sweep is inside lane 4's eye.
    lead = 14.7e6;
    hit_first = 0;
    for (int attempt = 0; attempt < TRIES && !hit_first; attempt++) begin
      @(posedge ref_a);
      #1000;
      start_a = $realtime;
      change_at.delete();
      change_from.delete();
      change_to.delete();
      record_changes = 1;
      rx_request_a = 1;
      #300000;
      rx_request_a = 0;
      wait_until(start_a + lead - 20000);
      @(posedge ref_b);
      #1000;
      start_b = $realtime;
      arm_sweep();
      rx_request_b = 1;
      #300000;
      rx_request_b = 0;
      wait_up(300, up);
      record_changes = 0;
      $display("%t split, first part, try %0d: B's rx reset %0.3f us after A's", $realtime, attempt,
               (start_b - start_a) / 1.0e6);
      hit_first = changes_hit(whole);
      whole_all &= whole;

      // Aim the next try from the first change out of TRAIN after B's reset.
      index = -1;
      for (int i = change_at.size() - 1; i >= 0; i--)
        if (change_from[i] == toe_pkg::TRAIN_WORD && change_at[i] > start_b) index = i;
      if (!hit_first && index >= 0 && b_step[1][(eye_first + eye_last) / 2] > 0) begin
        lead += change_at[index] - (b_step[1][(eye_first + eye_last) / 2] + AIM);
        if (lead < 1.0e6) lead = 1.0e6;
        if (lead > 24.0e6) lead = 24.0e6;
      end
      settle_part(ok, moved, taps_first);
      up_all &= up && ok;
      moved_all &= moved;
    end

    // Second part. B's rx reset alone, and A's eng reset from the first tap
    // of lane 4's eye, so that A's CHECK turns into TRAIN and back inside it.
    offset = 0;
    hold = 1.0e6;
    hit_second = 0;
    for (int attempt = 0; attempt < TRIES && !hit_second; attempt++) begin
      @(posedge ref_b);
      #1000;
      arm_sweep();
      change_at.delete();
      change_from.delete();
      change_to.delete();
      record_changes = 1;
      rx_request_b = 1;
      #300000;
      rx_request_b = 0;
      wait (b_sweep == 1);
      a_gap_allowed = 1;
      b_gap_allowed = 1;
      flush_a = 1;
      wait (a_flush_done);
      wait (b_sweep == 1 && b_tap >= eye_first);
      step0 = b_step[1][eye_first];
      wait_until(step0 + offset);
      reset_at = $realtime;
      eng_rst_a_n = 0;
      wait_until(reset_at + hold - 10000);
      @(negedge eng_a);
      eng_rst_a_n = 1;
      release_at = $realtime;
      flush_a = 0;
      wait_up(300, up);
      record_changes = 0;
      $display("%t split, second part, try %0d: A's eng reset %0.1f ns after the step to tap %0d, held %0.1f ns",
               $realtime, attempt, offset / 1000.0, eye_first, hold / 1000.0);
      hit_second = changes_hit(whole);
      whole_all &= whole;

      // Aim the next try from the lags of the two changes behind the reset.
      lag_first = -1;
      lag_second = -1;
      for (int i = 0; i < change_at.size(); i++) begin
        if (lag_first < 0 && change_to[i] == toe_pkg::TRAIN_WORD && change_at[i] > reset_at)
          lag_first = change_at[i] - reset_at;
        if (lag_second < 0 && change_from[i] == toe_pkg::TRAIN_WORD && change_at[i] > release_at)
          lag_second = change_at[i] - release_at;
      end
      $display("%t changes follow the reset by %0.1f ns and its end by %0.1f ns", $realtime, lag_first / 1000.0,
               lag_second / 1000.0);
      if (!hit_second && lag_first >= 0 && lag_second >= 0) begin
        short_dwell = dwell(eye_first - 1) > 0 ? dwell(eye_first - 1) : NOMINAL;
        long_dwell = short_dwell + 80 * SCLK;
        for (int tap = eye_first; tap <= eye_last; tap++) if (dwell(tap) >= TWICE) long_dwell = dwell(tap);
        steps = 1;
        while (steps * short_dwell + AIM - lag_first < 0) steps++;
        offset = steps * short_dwell + AIM - lag_first;
        arrival = steps * short_dwell + long_dwell + AIM;
        while (arrival - lag_second - offset < 1.0e6) arrival += short_dwell;
        hold = arrival - lag_second - offset;
      end
      settle_part(ok, moved, taps_second);
      up_all &= up && ok;
      moved_all &= moved;
    end

    check(hit_first && hit_second && whole_all,
          "change reached: in each part a change of A's word fails a first watch inside lane 4's eye, every such tap is watched twice and lane 4 is good at every tap inside its eye");
    check(taps_first, "taps after the change: every data tap at B within 3 taps of the rule's, no failed lane, no slip");
    check(taps_second, "taps after the eng reset: every data tap at B within 3 taps of the rule's, no failed lane, no slip");
    check(up_all, "bring-up: both sides up after each part");
    check(moved_all, "traffic: 300 messages each way after each part, none corrupted, lost or repeated");
  endtask

  bit far, faults, split, until_traffic, until_stops;

  initial begin
    far           = $test$plusargs("far");
    faults        = $test$plusargs("faults");
    split         = $test$plusargs("split");
    until_traffic = $test$plusargs("until_traffic");
    until_stops   = $test$plusargs("until_stops");
    if (far) begin
      delay_ab = FAR_AB;
      delay_ba = FAR_BA;
    end
    plan_lanes();
    if (far) run_far();
    else if (faults) run_faults();
    else if (split) run_split();
    else run_near();
    finish_run();
  end

  initial begin
    #(64'd4_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane skew test timed out");
  end

endmodule
