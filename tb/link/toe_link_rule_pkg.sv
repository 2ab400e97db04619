// Tap and edge that the receive training gives a lane in the link benches.
package toe_link_rule_pkg;

  typedef struct packed {
    int tap;
    int taken_by;                          // edge, 0 the bit's own
  } choice_t;

  function automatic int floor_div(input int value, input int divisor);
    return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  // The lane's bits reach the IDDRX2F `arrival` ps after the edge that
  // launched them when its tap is 0. The eye of edge m (0 the bit's own
  // edge, 1 the next) holds the taps at which the bit has settled `margin`
  // ps before the edge and holds as long after it. Of the runs of 8 taps or
  // more centred at or below tap 69, the lane takes the centre of the one
  // nearest tap 33, the first one met on a tie.
  function automatic choice_t rule_choice(input int arrival, input int bit_ps, input int margin);
    choice_t choice;
    int      first, last, centre, distance, best;
    best = -1;
    choice.tap = -1;
    choice.taken_by = 0;
    for (int edge_index = -3; edge_index <= 5; edge_index++) begin
      first = -floor_div(arrival - (edge_index - 1) * bit_ps - margin, 25);
      last  = floor_div(edge_index * bit_ps - margin - arrival, 25);
      if (first < 0) first = 0;
      if (last > 127) last = 127;
      if (last - first + 1 >= 8 && (first + last + 1) / 2 <= 69) begin
        centre   = (first + last + 1) / 2;
        distance = centre > 33 ? centre - 33 : 33 - centre;
        if (best < 0 || distance < best) begin
          best = distance;
          choice.tap = centre;
          choice.taken_by = edge_index;
        end
      end
    end
    return choice;
  endfunction

endpackage
