// Input delay training: sweeps every lane's tap and centres it in its eye.
module toe_link_train
  import toe_link_pkg::*;
#(
  parameter int SETTLE_CYCLES  = 6,      // after a tap move, through DELAYF and IDDRX2F
  parameter int OBSERVE_CYCLES = 16,     // eight words per tap
  parameter int MIN_EYE        = 8,      // taps, narrowest eye accepted
  parameter int NEAR_TAP       = 33,     // centre of the first bit after a clock edge at tap 0
  parameter int LAST_CENTRE    = 69      // highest centre taken
) (
  input  logic        clk,               // rx_sclk
  input  logic        rst_n,
  input  logic        start,             // train again
  input  logic [35:0] nibbles,
  output logic [8:0]  delay_loadn,
  output logic [8:0]  delay_move,
  output logic        delay_direction,
  output logic [62:0] taps,              // lane L in [7L+6:7L]
  output logic [7:0]  lanes_found,       // data lanes with a run of MIN_EYE taps or more
  output logic        trained
);

  // The first sweep finds the frame lane's eye from its fixed 11110000
  // pattern. The second sweep finds the data lanes' eyes, judged by whether
  // a lane repeats itself from word to word, which any repeated word gives.
  // A data lane with no eye takes the frame lane's tap and is failed by the
  // lane check.
  //
  // Every lane takes the run whose centre is nearest NEAR_TAP, cut by an end
  // of the range or not, among the runs centred at or below LAST_CENTRE. A
  // bit must reach its IDDRX2F less than a bit after the edge that launched
  // it, because a bit still in the delay line when the partner stops its
  // clock is overwritten by the next one. Near NEAR_TAP lies the eye of the
  // next edge, and the eye of the bit's own edge is the only other one that
  // can be taken. An eye centred above LAST_CENTRE can belong to the second
  // edge, so a lane whose next-edge eye was too narrow or split by a change
  // of word has no eye rather than that one. The lane check takes back the
  // bit between lanes taken at the two edges.
  //
  // The partner's word may change while a data tap is watched, which splits
  // an eye. A data tap that fails at tap 0, or after a good tap, is watched
  // again 64 cycles after the first watch ends, and a lane is good at the tap
  // when either watch finds it good.
  typedef enum logic [3:0] {IDLE, LOAD, SETTLE, OBSERVE, MEASURE, PAUSE, COMPARE, MAGNITUDE, RANK, EVALUATE, MOVE, SET, DONE} state_t;
  state_t     state;
  logic       data_pass;                 // second sweep
  logic       set_pass;                  // loading the chosen taps
  logic       second_watch;              // this tap is being watched a second time
  logic [6:0] tap;
  logic       first_tap, last_tap, next_to_last_tap;  // registered compares, tap changes only every few cycles
  logic [4:0] count;
  logic [5:0] pause_count;               // 62 cycles before a second watch
  logic       pause_done;

  // OBSERVATION
  logic [35:0] current, previous, older;
  logic [8:0]  steady, varied, good;

  always_ff @(posedge clk) begin
    current  <= nibbles;
    previous <= current;
    older    <= previous;
  end

  function automatic logic frame_nibble_ok(input logic [3:0] latest, input logic [3:0] earlier);
    logic monotone;
    monotone = (latest == 4'b0000) || (latest == 4'b0001) || (latest == 4'b0011) || (latest == 4'b0111) ||
               (latest == 4'b1111) || (latest == 4'b1110) || (latest == 4'b1100) || (latest == 4'b1000);
    return monotone && (latest == ~earlier);
  endfunction

  always_ff @(posedge clk)
    if (state == SETTLE || state == PAUSE) begin
      steady <= '1;
      varied <= '0;
    end else if (state == OBSERVE) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        if (current[4*lane +: 4] != older[4*lane +: 4]) steady[lane] <= 1'b0;
        if (current[4*lane +: 4] != previous[4*lane +: 4] ||
            current[4*lane +: 4] != {4{current[4*lane]}}) varied[lane] <= 1'b1;
      end
      if (!frame_nibble_ok(current[4*FRAME_LANE +: 4], previous[4*FRAME_LANE +: 4]))
        steady[FRAME_LANE] <= 1'b0;
      varied[FRAME_LANE] <= 1'b1;
    end

  // A lane that passed the first watch keeps its pass through the second,
  // so that a change of word inside the second watch cannot fail it.
  logic [8:0] first_good;

  always_ff @(posedge clk)
    if (state == SETTLE)     first_good <= '0;
    else if (state == PAUSE) first_good <= first_good | (steady & varied);

  always_comb
    for (int lane = 0; lane < RX_LANES; lane++)
      good[lane] = (steady[lane] && varied[lane] || first_good[lane]) &&
                   (data_pass ? lane != FRAME_LANE : lane == FRAME_LANE);

  // The watch ends four cycles before EVALUATE, which takes a registered copy.
  logic [8:0] good_held;

  always_ff @(posedge clk)
    good_held <= good;

  // SECOND WATCH
  // Judged over two cycles and acted on in MAGNITUDE. The registers that
  // COMPARE and MAGNITUDE load are loaded again after the second watch.
  logic [8:0] in_run;
  logic [7:0] lane_watch;
  logic       watch_again;

  always_ff @(posedge clk) begin
    lane_watch  <= ~good[DATA_LANES-1:0] & (first_tap ? '1 : in_run[DATA_LANES-1:0]);
    watch_again <= data_pass && !second_watch && lane_watch != '0;
  end

  // EYE SEARCH
  logic [8:0] found;
  logic [6:0] run_start  [RX_LANES];
  logic [6:0] best_centre[RX_LANES];
  logic [6:0] best_distance[RX_LANES];
  logic [6:0] frame_centre;

  // A run closes at the first bad tap, or at the last tap of the sweep. Its
  // width, centre and distance are registered one step at a time, because
  // the sweep has cycles to spare.
  logic [8:0] closing;
  logic [7:0] width [RX_LANES];
  logic [6:0] centre[RX_LANES];
  logic [7:0] centre_offset[RX_LANES];
  logic [8:0] centre_late;               // centred above LAST_CENTRE
  logic [6:0] centre_distance[RX_LANES];
  logic [8:0] keep;                      // the closed run becomes the lane's best

  // Both outcomes of the last watch are prepared while the tap is watched,
  // so the watch's result only selects one.
  logic [7:0] span[RX_LANES], span_good[RX_LANES];
  logic [6:0] middle[RX_LANES], middle_good[RX_LANES];

  always_ff @(posedge clk)
    for (int lane = 0; lane < RX_LANES; lane++) begin
      span[lane]        <= {1'b0, tap} - {1'b0, run_start[lane]};
      span_good[lane]   <= {1'b0, tap} - {1'b0, run_start[lane]} + 8'd1;
      middle[lane]      <= 7'(({1'b0, run_start[lane]} + {1'b0, tap}) >> 1);
      middle_good[lane] <= 7'(({1'b0, run_start[lane]} + {1'b0, tap} + 8'd1) >> 1);
    end

  always_ff @(posedge clk)
    if (state == MEASURE)
      for (int lane = 0; lane < RX_LANES; lane++) begin
        closing[lane] <= in_run[lane] && (!good[lane] || last_tap);
        width[lane]   <= good[lane] ? span_good[lane] : span[lane];
        centre[lane]  <= good[lane] ? middle_good[lane] : middle[lane];
      end
    else if (state == COMPARE)
      for (int lane = 0; lane < RX_LANES; lane++) begin
        centre_offset[lane] <= {1'b0, centre[lane]} - 8'(NEAR_TAP);
        centre_late[lane]   <= centre[lane] > 7'(LAST_CENTRE);
      end
    else if (state == MAGNITUDE)
      for (int lane = 0; lane < RX_LANES; lane++)
        if (centre_late[lane])
          centre_distance[lane] <= '1;
        else
          centre_distance[lane] <= centre_offset[lane][7] ? 7'(-centre_offset[lane]) : centre_offset[lane][6:0];

  // Loaded in every cycle. Only EVALUATE reads it, and its inputs hold from
  // MAGNITUDE to EVALUATE. A late run's distance equals the best distance
  // that a sweep starts from, so it is never kept.
  always_ff @(posedge clk)
    for (int lane = 0; lane < RX_LANES; lane++)
      keep[lane] <= closing[lane] && width[lane] >= 8'(MIN_EYE) && centre_distance[lane] < best_distance[lane];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_run   <= '0;
      found    <= '0;
      for (int lane = 0; lane < RX_LANES; lane++) begin
        run_start[lane]     <= '0;
        best_centre[lane]   <= '0;
        best_distance[lane] <= '1;
      end
    end else if (state == LOAD && !set_pass) begin
      in_run <= '0;
      for (int lane = 0; lane < RX_LANES; lane++)
        if ((lane == FRAME_LANE) != data_pass) begin
          found[lane]         <= 1'b0;
          best_distance[lane] <= '1;
        end
    end else if (state == EVALUATE) begin
      for (int lane = 0; lane < RX_LANES; lane++) begin
        if (good_held[lane] && !in_run[lane] && !last_tap) begin
          run_start[lane] <= tap;
          in_run[lane]    <= 1'b1;
        end else if (!good_held[lane] || last_tap)
          in_run[lane] <= 1'b0;

        if (keep[lane]) begin
          best_distance[lane] <= centre_distance[lane];
          best_centre[lane]   <= centre[lane];
          found[lane]         <= 1'b1;
        end
      end
    end

  assign frame_centre = best_centre[FRAME_LANE];
  assign lanes_found  = found[DATA_LANES-1:0];

  // TAPS
  logic [6:0] target[RX_LANES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int lane = 0; lane < RX_LANES; lane++) target[lane] <= '0;
    else
      for (int lane = 0; lane < RX_LANES; lane++)
        target[lane] <= found[lane] ? best_centre[lane] : frame_centre;

  always_comb
    for (int lane = 0; lane < RX_LANES; lane++)
      taps[7*lane +: 7] = target[lane];

  // SEQUENCE
  // The end of the pause is decoded a cycle early and registered, to keep
  // the compare off the state's next-value logic.
  always_ff @(posedge clk) begin
    pause_count <= (state == PAUSE) ? pause_count + 6'd1 : '0;
    pause_done  <= (state == PAUSE) && pause_count == 6'd59;
  end

  always_ff @(posedge clk) begin
    first_tap        <= (tap == 7'd0);
    last_tap         <= (tap == 7'd127);
    next_to_last_tap <= (tap == 7'd126);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      data_pass    <= 1'b0;
      set_pass     <= 1'b0;
      second_watch <= 1'b0;
      tap          <= '0;
      count        <= '0;
    end else begin
      count <= count + 5'd1;
      case (state)
        IDLE: begin
          data_pass <= 1'b0;
          set_pass  <= 1'b0;
          state     <= LOAD;
          count     <= '0;
        end
        LOAD:
          if (count == 5'd3) begin
            tap   <= '0;
            count <= '0;
            if (set_pass) state <= SET;
            else          state <= SETTLE;
          end
        SETTLE:
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            count        <= '0;
            second_watch <= 1'b0;
            state        <= OBSERVE;
          end
        OBSERVE:
          if (count == 5'(OBSERVE_CYCLES - 1)) state <= MEASURE;
        MEASURE:
          state <= COMPARE;
        COMPARE:
          state <= MAGNITUDE;
        MAGNITUDE: begin
          count <= '0;
          if (watch_again) begin
            second_watch <= 1'b1;
            state        <= PAUSE;
          end else state <= RANK;
        end
        PAUSE:
          if (pause_done) begin
            count <= '0;
            state <= OBSERVE;
          end
        RANK:
          state <= EVALUATE;
        EVALUATE: begin
          count <= '0;
          if (!last_tap) state <= MOVE;
          else if (!data_pass && !found[FRAME_LANE] && !keep[FRAME_LANE]) state <= LOAD;
          else if (!data_pass) begin
            data_pass <= 1'b1;
            state     <= LOAD;
          end else begin
            set_pass <= 1'b1;
            state    <= LOAD;
          end
        end
        MOVE:
          if (count == 5'd1) begin
            tap   <= tap + 7'd1;
            count <= '0;
            state <= SETTLE;
          end
        SET:
          if (count == 5'd1) begin
            count <= '0;
            tap   <= tap + 7'd1;
            if (next_to_last_tap) state <= DONE;
          end
        default: ;
      endcase
      if (start) begin
        state <= IDLE;
        count <= '0;
      end
    end

  // DELAYF steps on a MOVE edge, so its controls come straight from flops.
  // While the chosen taps are loaded, each lane compares its target with the
  // tap in the first cycle of a step and moves in the second. The compare is
  // registered in two halves, the upper four bits and the lower three, and
  // the halves are joined as the move is registered.
  logic [8:0] upper_above, upper_equal, lower_above;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delay_loadn <= '1;
      delay_move  <= '0;
      upper_above <= '0;
      upper_equal <= '0;
      lower_above <= '0;
    end else begin
      delay_loadn <= (state == LOAD) ? '0 : '1;
      delay_move  <= '0;
      for (int lane = 0; lane < RX_LANES; lane++) begin
        upper_above[lane] <= target[lane][6:3] > tap[6:3];
        upper_equal[lane] <= target[lane][6:3] == tap[6:3];
        lower_above[lane] <= target[lane][2:0] > tap[2:0];
      end
      if (state == MOVE && count == 5'd0) delay_move <= '1;
      if (state == SET && count == 5'd1) delay_move <= upper_above | (upper_equal & lower_above);
    end

  assign delay_direction = 1'b0;

  assign trained = (state == DONE);

endmodule
