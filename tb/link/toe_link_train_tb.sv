// Receive training alone, against a lane model with a per-lane arrival and eye.
`timescale 1ps/1ps
module toe_link_train_tb;
  import toe_pkg::TRAIN_WORD;
  import toe_pkg::CHECK_WORD;
  import toe_link_pkg::*;

  // RULE
  // Typed from the specification, not taken from the RTL's parameters, so a
  // copy built with other values fails.
  localparam int  MIN_EYE     = 8;
  localparam int  NEAR_TAP    = 33;
  localparam int  LAST_CENTRE = 69;
  localparam real BIT_TIME    = 5000.0 / 3.0;     // ps
  localparam real TAP_STEP    = 25.0;             // ps, as the DELAYF model
  localparam int  NONE        = -1000;
  localparam longint NEVER    = 64'h7FFF_FFFF_FFFF_FFFF;

  // Two sweeps, 17 second watches and loading the taps take 9,042 cycles,
  // and the steps between them a few more.
  localparam int  TRAIN_LIMIT  = 9200;
  localparam int  REPEAT_LIMIT = 40000;           // cycles watched when the frame lane has no eye

  // DUT
  logic        clk = 1'b0, rst_n = 1'b0;
  logic [35:0] nibbles = '0;
  logic [8:0]  delay_loadn, delay_move;
  logic        delay_direction;
  logic [62:0] taps;
  logic [7:0]  lanes_found;
  logic        trained;

  always #3333 clk = !clk;                        // rx_sclk, 150 MHz

  toe_link_train dut (
    .clk(clk), .rst_n(rst_n), .start(1'b0), .nibbles(nibbles),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .taps(taps), .lanes_found(lanes_found), .trained(trained));

  // DELAY CELLS
  // Only the cells' taps are used. The lane model below delays the bits.
  logic [6:0] cell_tap[RX_LANES];

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_delay
    DELAYF delay_cell (.A(1'b0), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
                       .DIRECTION(delay_direction), .Z(), .CFLAG());
    assign cell_tap[lane] = delay_cell.tap;
  end

  // LANE MODEL
  // Bit n of a lane is launched with clock edge n. At tap t it arrives
  // arrival + 25 t ps after that edge, and edge n + k takes it when it is
  // settled there, that is when the arrival lies in
  // [(k - 1) T + margin, k T - margin] with margin = (T - eye) / 2. Between
  // eyes the sample is random.
  real    arrival[RX_LANES];                      // ps, at tap 0
  real    eye[RX_LANES];                          // ps
  longint change_bit;                             // first bit sent from CHECK
  longint cycle = 4;

  function automatic int capture_edge(input int lane, input int tap);
    real delay, margin;
    delay  = arrival[lane] + TAP_STEP * tap;
    margin = (BIT_TIME - eye[lane]) / 2.0;
    for (int edge_index = -3; edge_index <= 5; edge_index++)
      if (delay >= (edge_index - 1) * BIT_TIME + margin && delay <= edge_index * BIT_TIME - margin)
        return edge_index;
    return NONE;
  endfunction

  function automatic logic sent_bit(input int lane, input longint index);
    logic [63:0] word;
    int          bit_time;
    bit_time = int'(index % 8);
    if (lane == FRAME_LANE) return bit_time < 4;
    word = (index >= change_bit) ? CHECK_WORD : TRAIN_WORD;
    return word[8 * bit_time + lane];
  endfunction

  // Samples are taken mid-cycle and reach the DUT one cycle later, so the
  // gearing adds a cycle and a half.
  logic [35:0] gearing = '0;

  always @(negedge clk) begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      int taken;
      taken = capture_edge(lane, int'(cell_tap[lane]));
      for (int sample = 0; sample < 4; sample++)
        gearing[4 * lane + sample] <= (taken == NONE) ? 1'($urandom) :
                                      sent_bit(lane, 4 * cycle + sample - taken);
    end
    nibbles <= gearing;
    cycle   <= cycle + 1;
  end

  // WORD CHANGE
  // The partner's word goes from TRAIN to CHECK twelve cycles after the
  // cells reach change_tap in the sweep that starts with load change_load,
  // which is inside the tap's first watch (6 cycles to settle, 16 to watch).
  int   loads;
  int   change_load, change_tap;
  logic loadn_last = 1'b1;

  always @(negedge clk) begin
    if (!delay_loadn[FRAME_LANE] && loadn_last) loads <= loads + 1;
    loadn_last <= delay_loadn[FRAME_LANE];
    if (change_bit == NEVER && change_load > 0 && loads == change_load &&
        delay_loadn[FRAME_LANE] && int'(cell_tap[FRAME_LANE]) == change_tap) begin
      change_bit <= 8 * ((4 * (cycle + 12)) / 8 + 1);
      $display("  TRAIN changes to CHECK in the first watch of tap %0d, sweep %0d", change_tap, change_load);
    end
  end

  // PREDICTION
  function automatic int chosen_centre(input logic [127:0] good);
    int start, centre, distance, best, best_distance;
    best          = NONE;
    best_distance = 1000;
    start         = -1;
    for (int tap = 0; tap <= 128; tap++)
      if (tap < 128 && good[tap]) begin
        if (start < 0) start = tap;
      end else if (start >= 0) begin
        if (tap - start >= MIN_EYE) begin
          centre   = (start + tap) / 2;           // (start + end + 1) / 2, end = tap - 1
          distance = (centre > NEAR_TAP) ? centre - NEAR_TAP : NEAR_TAP - centre;
          if (centre <= LAST_CENTRE && distance < best_distance) begin
            best          = centre;
            best_distance = distance;
          end
        end
        start = -1;
      end
    return best;
  endfunction

  function automatic bit lane_differs(input int lane);
    for (int bit_time = 0; bit_time < 8; bit_time++)
      if (TRAIN_WORD[8 * bit_time + lane] != CHECK_WORD[8 * bit_time + lane]) return 1'b1;
    return 1'b0;
  endfunction

  int frame_tap;
  int expected_tap[RX_LANES];
  bit expected_eye[RX_LANES];

  // A data tap whose first watch fails for some lane, at tap 0 or right
  // after that lane's good tap, is watched again with the word steady.
  task automatic predict();
    logic [127:0] good[RX_LANES];
    logic [7:0]   first, in_run;
    bit           again;

    for (int tap = 0; tap < 128; tap++)
      good[FRAME_LANE][tap] = capture_edge(FRAME_LANE, tap) != NONE;

    in_run = '0;
    for (int tap = 0; tap < 128; tap++) begin
      for (int lane = 0; lane < DATA_LANES; lane++)
        first[lane] = capture_edge(lane, tap) != NONE &&
                      !(change_load > 0 && tap == change_tap && lane_differs(lane));
      again = (~first & (tap == 0 ? 8'hFF : in_run)) != '0;
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        good[lane][tap] = first[lane] || (again && capture_edge(lane, tap) != NONE);
        in_run[lane]    = good[lane][tap];
      end
    end

    frame_tap = chosen_centre(good[FRAME_LANE]);
    for (int lane = 0; lane < RX_LANES; lane++) begin
      expected_tap[lane] = chosen_centre(good[lane]);
      expected_eye[lane] = expected_tap[lane] != NONE;
      if (!expected_eye[lane]) expected_tap[lane] = frame_tap;
    end
  endtask

  // CASES
  // a0 spread over the pin timing budget's 410 ps either side
  task automatic spread(input real width);
    for (int lane = 0; lane < RX_LANES; lane++) begin
      arrival[lane] = -410.0 + 102.5 * lane;
      eye[lane]     = width;
    end
  endtask

  task automatic uniform(input real at, input real width);
    for (int lane = 0; lane < RX_LANES; lane++) begin
      arrival[lane] = at;
      eye[lane]     = width;
    end
  endtask

  // Eyes of 200 to 1,507 ps at one arrival, frame lane 659 ps
  task automatic eyes_at(input real at);
    real widths[8] = '{200.0, 216.0, 400.0, 659.0, 1000.0, 1300.0, 1490.0, 1507.0};
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      arrival[lane] = at;
      eye[lane]     = widths[lane];
    end
    arrival[FRAME_LANE] = at;
    eye[FRAME_LANE]     = 659.0;
  endtask

  string cases[9] = '{"nominal_659", "nominal_1507", "late_end", "early_end", "tie", "split_run",
                      "t1", "t1_data", "t2"};
  bit    next_edge_only;                          // every lane taken by the next edge

  task automatic configure(input string name);
    change_load    = 0;
    change_tap     = 0;
    next_edge_only = 1'b0;
    if (name == "nominal_659") begin
      spread(659.0);
      next_edge_only = 1'b1;
    end else if (name == "nominal_1507") begin
      spread(1507.0);
      next_edge_only = 1'b1;

    // Ends of the a0 range over which no eye of 200 to 1,507 ps is taken by
    // an edge other than its own or the next. The 200 ps lane at +766 ps has
    // seven taps at the next edge and no other run at or below tap 69.
    end else if (name == "late_end") begin
      eyes_at(766.0);
    end else if (name == "early_end") begin
      eyes_at(-2221.0);

    // The run cut by tap 0 and the next-edge run are equally far from tap 33
    // on every lane but lane 7, whose cut run is a tap further.
    end else if (name == "tie") begin
      arrival = '{-709.0, -697.0, -680.0, -651.0, -600.0, -566.0, -562.0, -590.0, -709.0};
      eye     = '{659.0, 659.0, 800.0, 1000.0, 1300.0, 1490.0, 1507.0, 1300.0, 659.0};

    // A change inside the run, which the second watch absorbs
    end else if (name == "split_run") begin
      uniform(5.0, 205.0);
      change_load = 2;
      change_tap  = 33;

    // Design review T1 and T2
    end else if (name == "t1") begin
      uniform(6.0, 190.0);
    end else if (name == "t1_data") begin
      uniform(6.0, 190.0);
      eye[FRAME_LANE] = 659.0;
    end else if (name == "t2") begin
      uniform(5.0, 205.0);
      change_load = 2;
      change_tap  = 30;
    end else
      $fatal(1, "unknown case %s", name);
  endtask

  // CHECKS
  int passed = 0, failed = 0;

  function automatic string edge_name(input real delay);
    if (delay <= -BIT_TIME) return "an edge early";
    if (delay < 0.0)        return "own edge";
    if (delay < BIT_TIME)   return "next edge";
    return "two edges late";
  endfunction

  function automatic string lane_name(input int lane);
    if (lane == FRAME_LANE) return "frame lane";
    return $sformatf("lane %0d", lane);
  endfunction

  task automatic run_case(input string name);
    int         waited, errors, tap;
    real        delay;
    string      note;
    logic [8:0] has_eye;

    rst_n = 1'b0;
    configure(name);
    change_bit = NEVER;
    loads      = 0;
    predict();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    $display("%s", name);
    errors = 0;
    waited = 0;
    while (!trained && waited < (frame_tap == NONE ? REPEAT_LIMIT : TRAIN_LIMIT)) begin
      @(posedge clk);
      waited++;
    end

    // No frame eye: the frame sweep repeats and training never ends.
    if (frame_tap == NONE) begin
      if (trained) begin
        $display("  trained after %0d cycles, but the frame lane has no eye", waited);
        errors++;
      end else if (loads < 3) begin
        $display("  %0d loads in %0d cycles, the frame sweep did not repeat", loads, waited);
        errors++;
      end else
        $display("  not trained after %0d cycles, %0d sweeps started", waited, loads);
    end else if (!trained) begin
      $display("  not trained after %0d cycles", waited);
      errors++;
    end else
      $display("  trained after %0d cycles", waited);

    // The last tap step follows trained by a cycle or two.
    repeat (4) @(posedge clk);

    has_eye = {1'b1, lanes_found};
    if (trained)
      for (int lane = 0; lane < RX_LANES; lane++) begin
        tap   = int'(taps[7 * lane +: 7]);
        delay = arrival[lane] + TAP_STEP * tap;
        note  = "";
        if (has_eye[lane] && !expected_eye[lane]) begin
          note = {note, ", no eye expected"};
          errors++;
        end
        if (!has_eye[lane] && expected_eye[lane]) begin
          note = {note, ", eye expected"};
          errors++;
        end
        if (tap != expected_tap[lane]) begin
          if (expected_tap[lane] == NONE) note = {note, ", no tap expected"};
          else                            note = {note, $sformatf(", tap %0d expected", expected_tap[lane])};
          errors++;
        end
        if (int'(cell_tap[lane]) != tap) begin
          note = {note, $sformatf(", DELAYF at tap %0d", cell_tap[lane])};
          errors++;
        end
        if (has_eye[lane] && !(delay > -BIT_TIME && delay < BIT_TIME)) begin
          note = {note, ", not within a bit"};
          errors++;
        end
        if (next_edge_only && capture_edge(lane, tap) != 1) begin
          note = {note, ", not the next edge's eye"};
          errors++;
        end
        if (!has_eye[lane]) note = {" (no eye)", note};
        $display("  %s: a0 %0.1f ps, eye %0.0f ps, tap %0d, arrival %0.1f ps, %s%s",
                 lane_name(lane), arrival[lane], eye[lane], tap, delay, edge_name(delay), note);
      end

    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

  // SEQUENCE
  function automatic bit selected(input string list, input string name);
    string padded;
    padded = {",", list, ","};
    for (int index = 0; index + name.len() + 2 <= padded.len(); index++)
      if (padded.substr(index, index + name.len() + 1) == {",", name, ","}) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string list;
    int    ran;
    if (!$value$plusargs("case=%s", list)) list = "";
    ran = 0;
    foreach (cases[index])
      if (list == "" || selected(list, cases[index])) begin
        run_case(cases[index]);
        ran++;
      end
    if (ran == 0) $fatal(1, "no case matches %s", list);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "training unit test failed");
    $finish;
  end

endmodule
