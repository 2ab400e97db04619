// Release FIFO under random traffic, checked every cycle against a record queue.
`timescale 1ns/1ps
module slicefifo_release_check (
  input  logic         clk,
  input  int           common_bits,
  input  int           item_bits,
  input  int           depth,
  input  int           case_index,
  output logic         rst_n,
  output logic [3:0]   push_valid,
  output logic [3:0]   push_candidate,
  output logic [7:0]   push_position,
  output logic [63:0]  push_common,
  output logic [127:0] push_items,              // 32 bits per item
  input  logic [5:0]   free,
  input  logic         head_valid,
  input  logic [95:0]  head_data,
  output logic         pop,
  output logic         finished,
  output logic         failed
);
  /* verilator no_inline_module */

  // Every size runs the same code, sized for the largest case.
  localparam int MOST = 32;

`ifdef SLICEFIFO_ASIC_ICG
  localparam bit [31:0] ICG = "asic";
`else
  localparam bit [31:0] ICG = "fpga";
`endif

  // PLANTED MODEL FAULTS
  bit plant_order, plant_layout, plant_lane, plant_subset, plant_common, plant_free, plant_pop_empty,
      plant_head_late, plant_no_reset, plant_no_full, plant_overpush, plant_positions;
  bit unknown_ignored;

  initial begin
    plant_order     = $test$plusargs("plant_order");
    plant_layout    = $test$plusargs("plant_layout");
    plant_lane      = $test$plusargs("plant_lane");
    plant_subset    = $test$plusargs("plant_subset");
    plant_common    = $test$plusargs("plant_common");
    plant_free      = $test$plusargs("plant_free");
    plant_pop_empty = $test$plusargs("plant_pop_empty");
    plant_head_late = $test$plusargs("plant_head_late");
    plant_no_reset  = $test$plusargs("plant_no_reset");
    plant_no_full   = $test$plusargs("plant_no_full");
    plant_overpush  = $test$plusargs("plant_overpush");
    plant_positions = $test$plusargs("plant_positions");
    unknown_ignored = $test$plusargs("unknown_ignored");
  end

  // RANDOM SOURCE
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // MODEL
  logic [95:0]            model_records [MOST];
  int                     model_first;
  int                     model_count;
  int                     model_tail;             // records pushed since reset, mod depth
  bit                     model_late;             // plant_head_late: head hidden for a cycle
  logic [63:0]            previous_common;

  function automatic logic [95:0] record_of(input logic [31:0] item, input logic [63:0] common);
    if (plant_layout)
      return ({32'd0, common} << item_bits) | {64'd0, item};
    return ({64'd0, item} << common_bits) | {32'd0, common};
  endfunction

  function automatic void model_clear();
    if (plant_no_reset)
      return;
    model_first = 0;
    model_count = 0;
    model_tail  = 0;
    model_late  = 1'b0;
  endfunction

  // CHECK BOOKKEEPING
  int  cycle;
  int  errors;
  int  resets;
  int  resets_holding;
  string first_error;

  task automatic report(input string what);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, what);
    if (errors <= 5)
      $display("  release C%0d I%0d D%0d cycle %0d: %s", common_bits, item_bits, depth, cycle, what);
  endtask

  // Positions of the items written must be 0..n-1 and every written item a candidate.
  function automatic int legal_count(input logic [3:0] valid, input logic [3:0] candidate,
                                     input logic [7:0] position);
    bit [3:0] seen;
    int       written;
    seen    = '0;
    written = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (candidate[lane]) begin
        if (seen[position[2*lane +: 2]])
          return -1;
        seen[position[2*lane +: 2]] = 1'b1;
      end
      if (valid[lane] && !candidate[lane])
        return -1;
      if (valid[lane])
        written++;
    end
    for (int lane = 0; lane < 4; lane++)
      if (valid[lane] && int'(position[2*lane +: 2]) >= written)
        return -1;
    return written;
  endfunction

  // The cycle's pop, then its pushes in position order.
  task automatic model_step();
    int written;
    int order [4];
    int slot;
    logic [63:0] common;
    logic [3:0] taken;
    bit popped;

    written = legal_count(push_valid, push_candidate, push_position);
    if (written < 0) begin
      report($sformatf("illegal push: valid %b candidate %b position %h", push_valid, push_candidate, push_position));
      written = 0;
    end
    if (written > depth - model_count)
      report($sformatf("push of %0d with %0d free", written, depth - model_count));

    model_late = 1'b0;
    popped = pop && model_count > 0;
    if (popped) begin
      model_first = (model_first + 1) % depth;
      model_count--;
    end

    for (int p = 0; p < 4; p++)
      order[p] = 0;
    taken = plant_subset ? push_candidate : push_valid;
    if (plant_subset)
      written = $countones(push_candidate);
    for (int lane = 0; lane < 4; lane++)
      if (taken[lane])
        order[position_of(lane)] = lane;
    if (plant_order && written >= 2) begin
      int swap;
      swap     = order[0];
      order[0] = order[1];
      order[1] = swap;
    end
    if (plant_lane)
      for (int p = 0; p < 4; p++)
        order[p] = p;

    common = plant_common ? previous_common : push_common;
    for (int p = 0; p < written; p++)
      if (!(plant_pop_empty && pop && !popped && p == 0)) begin
        slot = (model_first + model_count) % depth;
        model_records[slot] = record_of(push_items[32*order[p] +: 32], common);
        model_count = model_count < depth ? model_count + 1 : depth;
      end
    if (plant_head_late && written > 0 && model_count == written && !popped)
      model_late = 1'b1;
    model_tail = (model_tail + written) % depth;
    previous_common = push_common;
  endtask

  function automatic int position_of(input int lane);
    return int'(push_position[2*lane +: 2]);
  endfunction

  task automatic check_outputs();
    logic [5:0] expected_free;
    bit         expected_valid;
    expected_free  = 6'(depth - model_count);
    if (plant_free && pop && model_count > 0)
      expected_free = expected_free + 1'b1;
    expected_valid = model_count > 0 && !model_late;
    if (free !== expected_free)
      report($sformatf("free %0d, expected %0d", free, expected_free));
    if (head_valid !== expected_valid)
      report($sformatf("head_valid %b, expected %b", head_valid, expected_valid));
    if (expected_valid && head_data !== model_records[model_first])
      report($sformatf("head_data %h, expected %h", head_data, model_records[model_first]));
  endtask

  // COVERAGE
  // Every (fill level, push count) with and without a pop, every push count
  // at every tail slot, pops at every level and resets with records held.
  int hits_level     [MOST+1];
  int hits_pop_only  [MOST+1];
  int hits_push_only [MOST+1][5];
  int hits_push_pop  [MOST+1][5];
  int hits_tail      [MOST][5];
  int hits_partial;                               // candidates left out of a push
  int hits_scattered;                             // candidate positions beyond 0..k-1
  int hits_reset_held;

  task automatic cover_cycle();
    int written;
    written = $countones(push_valid);
    hits_level[model_count]++;
    if (written == 0 && pop)
      hits_pop_only[model_count]++;
    if (written > 0 && !pop)
      hits_push_only[model_count][written]++;
    if (written > 0 && pop)
      hits_push_pop[model_count][written]++;
    if (written > 0)
      hits_tail[model_tail][written]++;
    if (written > 0 && push_candidate != push_valid)
      hits_partial++;
  endtask

  task automatic coverage_holes(output int holes, output string first_hole);
    holes      = 0;
    first_hole = "";
    for (int level = 0; level <= depth; level++) begin
      if (hits_level[level] == 0) begin
        holes++;
        if (first_hole == "") first_hole = $sformatf("level %0d", level);
      end
      if (hits_pop_only[level] == 0) begin
        holes++;
        if (first_hole == "") first_hole = $sformatf("pop at level %0d", level);
      end
      for (int written = 1; written <= 4 && written <= depth - level; written++) begin
        if (hits_push_only[level][written] == 0) begin
          holes++;
          if (first_hole == "") first_hole = $sformatf("push %0d at level %0d", written, level);
        end
        if (hits_push_pop[level][written] == 0) begin
          holes++;
          if (first_hole == "") first_hole = $sformatf("push %0d and pop at level %0d", written, level);
        end
      end
    end
    for (int tail = 0; tail < depth; tail++)
      for (int written = 1; written <= 4; written++)
        if (hits_tail[tail][written] == 0) begin
          holes++;
          if (first_hole == "") first_hole = $sformatf("push %0d at tail %0d", written, tail);
        end
    if (hits_partial == 0 || hits_scattered == 0 || hits_reset_held == 0) begin
      holes++;
      if (first_hole == "") first_hole = "partial push, scattered positions or reset with records held";
    end
  endtask

  // STIMULUS
  localparam int RANDOM = 0, DRAIN = 1, SHALLOW = 2, FILL = 3, FULL = 4, SWEEP = 5, COVER = 6, MODES = 7;

  int          mode;
  int          mode_left;
  int          target;
  int unsigned serial;                            // numbers records so that neighbours differ

  function automatic logic [31:0] random_item();
    logic [31:0] value;
    value = below(2) == 0 ? serial : random32();
    serial++;
    return value & ~(32'hFFFF_FFFF << item_bits);
  endfunction

  function automatic logic [63:0] random_common();
    return {random32(), random32()} & ~(64'hFFFF_FFFF_FFFF_FFFF << common_bits);
  endfunction

  // Actions at the present level whose coverage bins are still empty
  function automatic int open_actions(input int most);
    int options;
    options = hits_pop_only[model_count] == 0 ? 1 : 0;
    for (int count = 1; count <= most; count++) begin
      if (hits_push_only[model_count][count] == 0 || hits_tail[model_tail][count] == 0)
        options++;
      if (hits_push_pop[model_count][count] == 0)
        options++;
    end
    return options;
  endfunction

  task automatic pick_action(input int choice, input int most, output bit pop_now, output int written);
    int option;
    pop_now = 1'b0;
    written = 0;
    option  = 0;
    if (hits_pop_only[model_count] == 0) begin
      if (option == choice)
        pop_now = 1'b1;
      option++;
    end
    for (int count = 1; count <= most; count++) begin
      if (hits_push_only[model_count][count] == 0 || hits_tail[model_tail][count] == 0) begin
        if (option == choice)
          written = count;
        option++;
      end
      if (hits_push_pop[model_count][count] == 0) begin
        if (option == choice) begin
          pop_now = 1'b1;
          written = count;
        end
        option++;
      end
    end
  endtask

  // Pop and push count for the cycle, by mode.
  task automatic choose(output bit pop_now, output int written);
    int room;
    int most;
    int options;
    room = depth - model_count;
    most = room < 4 ? room : 4;
    pop_now = 1'b0;
    written = 0;
    case (mode)
      RANDOM: begin
        pop_now = below(2) == 0;
        written = below(most + 1);
      end
      DRAIN: begin
        pop_now = below(8) != 0;
        if (below(4) == 0 && most > 0)
          written = 1 + below(most);
      end
      SHALLOW: begin
        if (model_count >= 2)
          pop_now = 1'b1;
        else begin
          pop_now = below(4) != 0;
          if (most > 0 && below(3) != 0)
            written = model_count == 0 ? 1 + below(most) : 1 + below(2);
        end
      end
      FILL: begin
        pop_now = below(8) == 0;
        if (most > 0)
          written = below(2) == 0 ? most : 1 + below(most);
      end
      FULL: begin
        pop_now = model_count == depth ? below(2) == 0 : below(6) == 0;
        if (most > 0)
          written = 1 + below(most);
      end
      COVER: begin
        options = open_actions(most);
        if (options > 0)
          pick_action(below(options), most, pop_now, written);
        else if (model_count < target)
          written = target - model_count < most ? target - model_count : most;
        else if (model_count > target)
          pop_now = 1'b1;
        else
          target = below(depth + 1);
      end
      default: begin
        if (model_count == target) begin
          pop_now = below(3) != 0;
          if (most > 0 && below(4) != 0)
            written = 1 + below(most);
          if (below(4) == 0)
            target = below(depth + 1);
        end else if (model_count < target) begin
          pop_now = below(4) == 0;
          if (most > 0)
            written = 1 + below(most);
        end else begin
          pop_now = 1'b1;
          if (most > 0 && below(3) == 0)
            written = 1 + below(most);
        end
      end
    endcase
    if (plant_no_full && written >= room)
      written = room - 1;
    if (plant_overpush && model_count == depth && pop_now)
      written = 1;
    if (written < 0)
      written = 0;
  endtask

  // Candidates hold positions 0..n-1 for the written items and any other
  // distinct positions for the rest. The slice writes all candidates or none.
  task automatic drive(input bit pop_now, input int written);
    int          candidates;
    int          lanes [4];
    int          spare [4];
    int          spares;
    logic [3:0]  valid;
    logic [3:0]  candidate;
    logic [7:0]  position;
    bit          scattered;

    candidates = written + below(5 - written);
    for (int lane = 0; lane < 4; lane++)
      lanes[lane] = lane;
    for (int lane = 3; lane > 0; lane--) begin
      int other;
      int swap;
      other = below(lane + 1);
      swap = lanes[lane];
      lanes[lane] = lanes[other];
      lanes[other] = swap;
    end

    spares = 4 - written;
    for (int index = 0; index < spares; index++)
      spare[index] = written + index;
    for (int index = spares - 1; index > 0; index--) begin
      int other;
      int swap;
      other = below(index + 1);
      swap = spare[index];
      spare[index] = spare[other];
      spare[other] = swap;
    end
    if (below(2) == 0)
      for (int index = 0; index < spares; index++)
        spare[index] = written + index;

    valid     = '0;
    candidate = '0;
    position  = 8'(random32());
    scattered = 1'b0;
    for (int index = 0; index < candidates; index++) begin
      int lane;
      int place;
      lane  = lanes[index];
      place = index < written ? index : spare[index - written];
      candidate[lane]        = 1'b1;
      valid[lane]            = index < written;
      position[2*lane +: 2]  = 2'(place);
      if (place >= candidates)
        scattered = 1'b1;
    end
    if (plant_positions && written >= 2)
      for (int lane = 0; lane < 4; lane++)
        if (valid[lane] && position[2*lane +: 2] == 2'd0)
          position[2*lane +: 2] = 2'd3;

    if (written > 0 && scattered)
      hits_scattered++;
    for (int lane = 0; lane < 4; lane++)
      push_items[32*lane +: 32] = random_item();
    push_common = random_common();

    // Four-state runs leave every field that the contract ignores unknown
    if (unknown_ignored) begin
      for (int lane = 0; lane < 4; lane++)
        if (!candidate[lane]) begin
          position[2*lane +: 2]     = 'x;
          push_items[32*lane +: 32] = 'x;
        end
      if (written == 0)
        push_common = 'x;
    end
    push_candidate = candidate;
    push_position  = position;
    push_valid     = valid;
    pop            = pop_now;
  endtask

  // RUN
  int    cycles;
  logic [31:0] selected;                          // cases to run, by index
  int    seed;
  bit    running;
  bit    reset_pending;                           // assert rst_n after the next rising edge
  int    reset_delay;
  string holes_first;
  int    holes;

  initial begin
    finished       = 1'b0;
    failed         = 1'b0;
    running        = 1'b0;
    rst_n          = 1'b1;
    push_valid     = '0;
    push_candidate = '0;
    push_position  = '0;
    push_common    = '0;
    push_items     = '0;
    pop            = 1'b0;

    // Sizes come from constant ports, so they are read after time zero
    #0.5;
    if (depth > MOST || common_bits > 64 || item_bits > 32)
      $fatal(1, "release FIFO size beyond the checker's limits");
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(case_index + 1)};
    for (int warm = 0; warm < 8; warm++)
      void'(random32());
    cycle  = 0;
    errors = 0;
    resets = 0;
    serial = 0;
    mode = SWEEP;
    mode_left = 64;
    target = depth;
    reset_pending = 1'b0;
    previous_common = '0;
    for (int level = 0; level <= depth; level++) begin
      hits_level[level] = 0;
      hits_pop_only[level] = 0;
      for (int written = 0; written < 5; written++) begin
        hits_push_only[level][written] = 0;
        hits_push_pop[level][written] = 0;
        if (level < depth)
          hits_tail[level][written] = 0;
      end
    end
    hits_partial = 0;
    hits_scattered = 0;
    hits_reset_held = 0;
    model_first = 0;
    model_count = 0;
    model_tail  = 0;
    model_late  = 1'b0;

    #1 rst_n = 1'b0;
    resets_holding = 2;
    if (!$value$plusargs("cases=%h", selected))
      selected = '1;
    if (selected[case_index])
      running = 1'b1;
    else
      finished = 1'b1;
  end

  // Outputs are checked at the rising edge, with the cycle's inputs applied,
  // and the model then takes the cycle's pop and pushes.
  always @(posedge clk)
    if (running) begin
      cycle++;
      check_outputs();
      if (rst_n) begin
        cover_cycle();
        model_step();
      end

      // A case with many mismatches stops early, so that a faulty copy of the
      // RTL does not cost the whole run
      if (cycle == cycles || errors >= 20) begin
        running = 1'b0;
        coverage_holes(holes, holes_first);
        if (errors == 0 && holes > 0)
          first_error = $sformatf("%0d coverage holes, first %s", holes, holes_first);
        failed = errors > 0 || holes > 0;
        if (failed)
          $display("FAIL release COMMON_BITS=%0d ITEM_BITS=%0d DEPTH=%0d icg=%s seed=%0d: %s",
                   common_bits, item_bits, depth, ICG, seed, first_error);
        else
          $display("PASS release COMMON_BITS=%0d ITEM_BITS=%0d DEPTH=%0d icg=%s seed=%0d: %0d cycles, %0d resets",
                   common_bits, item_bits, depth, ICG, seed, cycles, resets);
        finished = 1'b1;
      end
    end

  // Inputs change at the falling edge. The clock gate latch is open then.
  always @(negedge clk)
    if (running) begin
      bit pop_now;
      int written;

      if (resets_holding > 0) begin
        resets_holding--;
        if (resets_holding == 0)
          rst_n = 1'b1;
      end
      choose(pop_now, written);
      drive(pop_now, written);

      if (rst_n && resets_holding == 0 && !reset_pending && below(400) == 0) begin
        reset_pending = 1'b1;
        reset_delay   = 1 + below(4);
      end

      mode_left--;
      if (mode_left == 0) begin
        mode = below(MODES);
        mode_left = 16 + below(240);
        target = below(depth + 1);
      end
    end

  // Reset asserted between the edges, with records in flight
  always @(posedge clk)
    if (reset_pending) begin
      #(reset_delay);
      rst_n = 1'b0;
      if (model_count > 0)
        hits_reset_held++;
      model_clear();
      resets++;
      resets_holding = 1 + below(3);
      reset_pending = 1'b0;
    end

endmodule
