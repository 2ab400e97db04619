// Engine slice: counters, four-way buckets, overflow chains and their walker.
module toe_slice import toe_pkg::*; #(parameter logic [1:0] SLICE_INDEX = 2'd0) (
  input  logic clk, rst_n,
  input  logic [LIMIT_BITS-1:0] cfg_fanout_limit, cfg_chain_limit,
  output logic init_done,
  input  logic [1:0]   in_valid,
  output logic [1:0]   in_space,
  input  logic [281:0] in_data,
  input  logic [SEQ_BITS-1:0] next_seq,
  output logic [SEQ_BITS-1:0] horizon,
  output logic [SEQ_BITS-1:0] release_horizon,
  output logic rel_valid, input logic rel_pop, output logic [REL_BITS-1:0] rel_data,
  output logic rpl_valid, input logic rpl_pop, output logic [RPL_BITS-1:0] rpl_data,
  output logic ret_valid, input logic ret_pop, output logic [HANDLE_BITS-1:0] ret_handle,
  output logic stat_walk_stall, output logic stat_queue_stall, output logic stat_hold_step,
  output logic [1:0] trc_valid, output logic [2*TRACE_BITS-1:0] trc_data, output logic trc_lost);

  // SIZES AND ROW LAYOUTS
  localparam int MESSAGE_BITS  = 141;
  localparam int KEY_BITS      = 55;         // threshold [63:9]
  localparam int FILTER_BITS   = 32;
  localparam int LENGTH_BITS   = 11;
  localparam int DEBT_BITS     = 13;         // saturates at 8,191 messages
  localparam int REPLY_DEPTH   = 32;
  localparam int ENTRY_BITS    = 97;
  localparam int COUNTER_ROWS  = 2048;
  localparam int BUCKET_ROWS   = 512;
  localparam int POOL_ENTRIES  = 1024;
  localparam int COUNTER_WIDTH = VALUE_BITS + STAMP_BITS + GEN_BITS + PENDING_BITS;
  localparam int COUNTER_STAMP = VALUE_BITS;
  localparam int COUNTER_GEN   = VALUE_BITS + STAMP_BITS;
  localparam int COUNTER_PENDING = COUNTER_GEN + GEN_BITS;
  localparam int DEAD_ENTRIES  = 2;
  localparam int SCRUB_PERIOD  = 8;          // messages of the stream per scrub step
  localparam int RETURN_DEPTH  = 8;

  localparam int WAY_BITS      = 98;
  localparam int WAY_COUNTER   = 1;
  localparam int WAY_KEY       = 12;
  localparam int WAY_STAMP     = 67;
  localparam int WAY_HANDLE    = 83;
  localparam int WAY_GEN       = 97;
  localparam int AGE_LSB       = 392;
  localparam int HEAD_LSB      = 398;
  localparam int TAIL_LSB      = 408;
  localparam int LENGTH_LSB    = 418;
  localparam int FILTER_LSB    = 429;
  localparam int ROW_BITS      = 461;

  localparam int ENTRY_COUNTER = 0;
  localparam int ENTRY_KEY     = 11;
  localparam int ENTRY_STAMP   = 66;
  localparam int ENTRY_HANDLE  = 82;
  localparam int ENTRY_GEN     = 96;

  localparam logic [2:0] MSG_INC       = 3'd1;
  localparam logic [2:0] MSG_POST      = 3'd2;
  localparam logic [2:0] MSG_READ      = 3'd3;
  localparam logic [2:0] MSG_CANCEL    = 3'd4;
  localparam logic [2:0] MSG_SCRUB     = 3'd5;   // a scrub step, made by the slice
  localparam logic [2:0] MSG_CTR_READ  = 3'd6;
  localparam logic [2:0] MSG_CTR_WRITE = 3'd7;

  localparam logic [1:0] WALK_NONE   = 2'd0;
  localparam logic [1:0] WALK_FULL   = 2'd1;
  localparam logic [1:0] WALK_REFILL = 2'd2;
  localparam logic [1:0] WALK_COUNT  = 2'd3;

  localparam logic [1:0] PHASE_FIRST  = 2'd0;
  localparam logic [1:0] PHASE_STEP   = 2'd1;
  localparam logic [1:0] PHASE_FINISH = 2'd2;

  typedef struct packed {
    logic [SEQ_BITS-1:0]    seq;
    logic [2:0]             op;
    logic [LOCAL_BITS-1:0]  counter;
    logic [TAG_BITS-1:0]    tag;
    logic [HANDLE_BITS-1:0] handle;
    logic                   no_handle;
    logic [VALUE_BITS-1:0]  value;           // counter value after the message
    logic [STAMP_BITS-1:0]  stamp;           // next stamp before the message
    logic [GEN_BITS-1:0]    gen;             // counter generation before the message
    logic [PENDING_BITS-1:0] pending;        // live commands before the message
    logic [KEY_BITS-1:0]    key;
    logic [8:0]             key_low;         // key threshold [8:0]
    logic [BUCKET_BITS-1:0] index;           // formed in S3
    logic [FILTER_BITS-1:0] filter;          // filter bits of the key, formed in S3
    logic                   immediate;
    logic                   uses_bucket;
  } stage_t;

  // FIELD ACCESS
  // Filter bits of a key: two bits of the counter alone in [15:0] and one bit
  // of the whole key in [31:16]. Each of the 256 (first, second) pairs belongs
  // to exactly eight counters.
  function automatic logic [FILTER_BITS-1:0] filter_mask(input logic [LOCAL_BITS-1:0] counter,
                                                         input logic [KEY_BITS-1:0] key);
    logic [3:0]  first;
    logic [3:0]  second;
    logic [3:0]  whole;
    logic [67:0] padded;
    first  = counter[3:0] ^ {counter[10:8], 1'b0} ^ {1'b0, counter[10:8]};
    second = counter[7:4] ^ {counter[9:8], counter[10], 1'b0} ^ {1'b0, counter[10:8]};
    padded = {2'b0, key, counter};
    whole  = '0;
    for (int part = 0; part < 17; part++)
      whole = whole ^ padded[4*part +: 4];
    return (32'd1 << first) | (32'd1 << second) | (32'd1 << (5'd16 + 5'(whole)));
  endfunction

  // Age bit of ways first < second: set when first was filled before second.
  function automatic int age_bit(input int first, input int second);
    return AGE_LSB + first * (7 - first) / 2 + second - first - 1;
  endfunction

  function automatic logic way_older(input logic [ROW_BITS-1:0] row, input int first, input int second);
    if (first < second)
      return row[age_bit(first, second)];
    return !row[age_bit(second, first)];
  endfunction

  function automatic logic way_valid(input logic [ROW_BITS-1:0] row, input int way);
    return row[WAY_BITS*way];
  endfunction

  // Fill the way selected by a one-hot mask, marked younger than every other way.
  function automatic logic [ROW_BITS-1:0] way_fill(input logic [ROW_BITS-1:0] row, input logic [3:0] target,
                                                   input logic [LOCAL_BITS-1:0] counter,
                                                   input logic [KEY_BITS-1:0] key,
                                                   input logic [STAMP_BITS-1:0] stamp,
                                                   input logic [HANDLE_BITS-1:0] handle,
                                                   input logic [GEN_BITS-1:0] gen);
    logic [ROW_BITS-1:0] result;
    result = row;
    for (int way = 0; way < 4; way++) begin
      if (target[way]) begin
        result[WAY_BITS*way]                              = 1'b1;
        result[WAY_BITS*way + WAY_COUNTER +: LOCAL_BITS]  = counter;
        result[WAY_BITS*way + WAY_KEY     +: KEY_BITS]    = key;
        result[WAY_BITS*way + WAY_STAMP   +: STAMP_BITS]  = stamp;
        result[WAY_BITS*way + WAY_HANDLE  +: HANDLE_BITS] = handle;
        result[WAY_BITS*way + WAY_GEN     +: GEN_BITS]    = gen;
        for (int other = 0; other < 4; other++) begin
          if (other < way)
            result[age_bit(other, way)] = 1'b1;
          else if (other > way)
            result[age_bit(way, other)] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // Lowest free way as a one-hot mask, zero if every way is valid.
  function automatic logic [3:0] lowest_free(input logic [ROW_BITS-1:0] row);
    logic [3:0] free;
    for (int way = 0; way < 4; way++)
      free[way] = !row[WAY_BITS*way];
    return free & ~(free - 4'd1);
  endfunction

  // INITIALISATION
  logic [LOCAL_BITS-1:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
      if (init_count == LOCAL_BITS'(COUNTER_ROWS - 1))
        init_done <= 1'b1;
    end
  end

  // LIMITS
  // Registered twice, the second time as the compares that the stages need,
  // so a change takes effect two cycles later.
  logic [LIMIT_BITS-1:0] fanout_input;
  logic [LIMIT_BITS-1:0] chain_input;
  logic [LIMIT_BITS-1:0] chain_limit;
  logic [4:0]            fanout_at_most;     // fanout_limit <= k
  logic [LIMIT_BITS-1:0] fanout_short [5];   // fanout_limit - k, at least zero

  always_ff @(posedge clk) begin
    fanout_input <= cfg_fanout_limit;
    chain_input  <= cfg_chain_limit;
    chain_limit  <= chain_input;
    for (int k = 0; k < 5; k++) begin
      fanout_at_most[k] <= fanout_input <= LIMIT_BITS'(k);
      fanout_short[k]   <= (fanout_input > LIMIT_BITS'(k)) ? fanout_input - LIMIT_BITS'(k) : '0;
    end
  end

  // STAGE REGISTERS
  logic                    s2_valid;
  logic [MESSAGE_BITS-1:0] s2_message;
  logic                    s3_valid;
  stage_t                  s3;
  logic                    s4_valid;
  stage_t                  s4;
  logic                    s5_valid;
  stage_t                  s5;
  logic                    s6_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t                  s6;               // immediate and no_handle are settled in S5
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROW_BITS-1:0]     s6_row;
  logic [3:0]              s6_match;         // INC way matches, cleared in S6
  logic [3:0]              s6_fill;          // way taken by a stored POST
  logic [2:0]              s6_way_count;
  logic                    s6_chain_full;    // a count walk leaves the length as it is
  logic [2:0]              s6_status;
  logic                    s6_reply;
  logic                    s6_release_immediate;
  logic                    s6_append;
  logic [1:0]              s6_walk;
  logic [1:0]              s6_phase;
  logic                    walk_refused;     // a count walk entering S6 now is refused
  logic                    step_held;        // a periodic step entering S6 now is skipped

  // Scrub steps move through S2 to S6 beside the valid flags, so that the
  // horizons, the counter forwarding and the walk debt pass them as bubbles.
  logic                    s2_scrub;
  logic                    s3_scrub;
  logic                    s4_scrub;
  logic                    s5_scrub;
  logic                    s6_scrub;
  logic                    s6_chain_step;    // a scrub step of the chain phase
  logic                    s5_step_live;     // a scrub step that acts, not skipped for walk debt
  logic                    s6_skip;          // a periodic step skipped for walk debt
  logic                    s6_busy;
  logic                    s6_cancel_opens;  // the S6 CANCEL makes a dead table entry

  logic s6_done;
  logic advance;

  assign s6_busy = s6_valid || s6_scrub;
  assign advance = init_done && (!s6_busy || s6_done);

  // INGRESS FIFO
  logic                    ingress_valid;
  logic [MESSAGE_BITS-1:0] ingress_head;
  logic                    ingress_pop;
  logic                    step_inject;      // a scrub step takes the place of a pop
  logic                    head_cancel;
  logic                    cancel_fast;      // room is certain, no wait
  logic                    step_owed;

  assign head_cancel = ingress_valid && {ingress_head[140], ingress_head[33:32]} == MSG_CANCEL;
  assign ingress_pop = advance && ingress_valid && !step_owed && (!head_cancel || cancel_fast);

  toe_slice_ingress #(.WIDTH(MESSAGE_BITS), .DEPTH(8)) ingress (
    .clk(clk), .rst_n(rst_n), .enable(init_done),
    .in_valid(in_valid), .in_data(in_data), .in_space(in_space),
    .head_valid(ingress_valid), .head_data(ingress_head), .pop(ingress_pop));

  // COUNTER TABLE
  logic                     counter_write_enable;
  logic [LOCAL_BITS-1:0]    counter_write_address;
  logic [COUNTER_WIDTH-1:0] counter_write_data;
  logic [LOCAL_BITS-1:0]    counter_read_address;
  logic [COUNTER_WIDTH-1:0] counter_read_data;
  logic                     s6_counter_write;
  logic [STAMP_BITS-1:0]    s6_stamp_after;
  logic [GEN_BITS-1:0]      s6_gen_after;
  logic [PENDING_BITS-1:0]  s6_pending_after;

  always_comb begin
    counter_read_address  = advance ? ingress_head[44:34] : s2_message[44:34];
    counter_write_enable  = !init_done || s6_counter_write;
    counter_write_address = init_done ? s6.counter : init_count;
    counter_write_data    = init_done ? {s6_pending_after, s6_gen_after, s6_stamp_after, s6.value} : '0;
  end

  toe_sram_1r1w #(.WIDTH(COUNTER_WIDTH), .DEPTH(COUNTER_ROWS)) counter_ram (
    .clk(clk),
    .read_enable(1'b1), .read_address(counter_read_address), .read_data(counter_read_data),
    .write_enable(counter_write_enable), .write_address(counter_write_address),
    .write_data(counter_write_data));

  logic                     counter_held_valid;
  logic [LOCAL_BITS-1:0]    counter_held_address;
  logic [COUNTER_WIDTH-1:0] counter_held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      counter_held_valid <= 1'b0;
    else
      counter_held_valid <= counter_write_enable;
  end

  always_ff @(posedge clk) begin
    counter_held_address <= counter_write_address;
    counter_held_data    <= counter_write_data;
  end

  // S2: COUNTER UPDATE
  stage_t                   s2;
  logic [VALUE_BITS-1:0]    s2_threshold;
  logic [VALUE_BITS-1:0]    s2_value;
  logic [VALUE_BITS-1:0]    s2_key_threshold;
  logic [COUNTER_WIDTH-1:0] s2_read_fixed;

  always_comb begin
    s2.seq       = s2_message[31:0];
    s2.op        = {s2_message[140], s2_message[33:32]};
    s2.counter   = s2_message[44:34];
    s2.tag       = s2_message[60:45];
    s2.handle    = s2_message[138:125];
    s2.no_handle = s2_message[139];
    s2_threshold = s2_message[124:61];

    s2_read_fixed = counter_read_data;
    if (counter_held_valid && counter_held_address == s2.counter)
      s2_read_fixed = counter_held_data;

    // Value from the youngest earlier message on the counter
    if (s3_valid && s3.counter == s2.counter)
      s2_value = s3.value;
    else if (s4_valid && s4.counter == s2.counter)
      s2_value = s4.value;
    else if (s5_valid && s5.counter == s2.counter)
      s2_value = s5.value;
    else if (s6_valid && s6.counter == s2.counter)
      s2_value = s6.value;
    else
      s2_value = s2_read_fixed[VALUE_BITS-1:0];

    // Stamp, generation and pending count only from a message that has
    // settled them
    if (s6_valid && s6.counter == s2.counter) begin
      s2.stamp   = s6_stamp_after;
      s2.gen     = s6_gen_after;
      s2.pending = s6_pending_after;
    end else begin
      s2.stamp   = s2_read_fixed[COUNTER_STAMP +: STAMP_BITS];
      s2.gen     = s2_read_fixed[COUNTER_GEN +: GEN_BITS];
      s2.pending = s2_read_fixed[COUNTER_PENDING +: PENDING_BITS];
    end

    s2.immediate   = (s2.op == MSG_POST) && !s2.no_handle && (s2_threshold <= s2_value);
    s2.uses_bucket = (s2.op == MSG_INC) || (s2.op == MSG_SCRUB)
                  || ((s2.op == MSG_POST) && !s2.no_handle && !s2.immediate);
    if (s2.op == MSG_INC)
      s2.value = s2_value + 1'b1;
    else if (s2.op == MSG_CTR_WRITE)
      s2.value = s2_threshold;
    else
      s2.value = s2_value;

    s2_key_threshold = (s2.op == MSG_INC) ? s2.value : s2_threshold;
    s2.key           = s2_key_threshold[63:9];
    s2.key_low       = s2_key_threshold[8:0];
    s2.index         = '0;
    s2.filter        = '0;
  end

  // S3: BUCKET INDEX AND READ
  // The index is formed here rather than in S2, which already holds the
  // counter read, the forwarding and the increment.
  logic [BUCKET_BITS-1:0] s3_index;
  logic [FILTER_BITS-1:0] s3_filter;

  logic [BUCKET_BITS-1:0]   scrub_bucket;
  logic [OVERFLOW_BITS-1:0] scrub_cursor;
  logic [OVERFLOW_BITS-1:0] scrub_prev;
  logic                     scrub_prev_valid;
  logic [OVERFLOW_BITS-1:0] scrub_cursor_next;
  logic [OVERFLOW_BITS-1:0] scrub_prev_next;
  logic                     scrub_prev_valid_next;
  logic                     chain_step_live;   // the chain step has an entry to visit
  logic                   s3_uses_bucket;
  logic                   s4_uses_bucket;
  logic                   s5_uses_bucket;

  assign s3_index = s3_scrub ? scrub_bucket : bucket_index(s3.counter, {s3.key, s3.key_low});
  assign s3_uses_bucket = (s3_valid || s3_scrub) && s3.uses_bucket;
  assign s4_uses_bucket = (s4_valid || s4_scrub) && s4.uses_bucket;
  assign s5_uses_bucket = (s5_valid || s5_scrub) && s5.uses_bucket;
  assign s3_filter = filter_mask(s3.counter, s3.key);

  logic                    bucket_write_enable;
  logic [BUCKET_BITS-1:0]  bucket_write_address;
  logic [ROW_BITS-1:0]     bucket_write_data;
  logic                    bucket_read_enable;
  logic [BUCKET_BITS-1:0]  bucket_read_address;
  logic [ROW_BITS-1:0]     bucket_read_data;
  logic                    s6_bucket_write;
  logic [ROW_BITS-1:0]     s6_write_row;

  // While the pipeline holds, S4 reads its own row again so that a write by
  // S6 or its held copy is never more than one cycle old when S4 moves on.
  always_comb begin
    bucket_read_enable   = advance ? s3_uses_bucket : s4_uses_bucket;
    bucket_read_address  = advance ? s3_index : s4.index;
    bucket_write_enable  = !init_done ? (init_count < LOCAL_BITS'(BUCKET_ROWS)) : s6_bucket_write;
    bucket_write_address = init_done ? s6.index : init_count[BUCKET_BITS-1:0];
    bucket_write_data    = init_done ? s6_write_row : '0;
  end

  toe_sram_1r1w #(.WIDTH(ROW_BITS), .DEPTH(BUCKET_ROWS)) bucket_ram (
    .clk(clk),
    .read_enable(bucket_read_enable), .read_address(bucket_read_address), .read_data(bucket_read_data),
    .write_enable(bucket_write_enable), .write_address(bucket_write_address),
    .write_data(bucket_write_data));

  // Held write, forwarded to S4 when its read met the write
  logic [ROW_BITS-1:0] bucket_held_data;

  always_ff @(posedge clk) begin
    bucket_held_data <= bucket_write_data;
  end

  // S4: BUCKET ROW
  // The row is corrected here and registered, so that the block RAM output and
  // the way compare are never in one cycle. Both selects are registers.
  logic                s4_from_s6;           // S6 writes the same bucket as S4 moves on
  logic                s4_from_held;         // the row read collided with a write
  logic [ROW_BITS-1:0] s4_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_from_s6   <= 1'b0;
      s4_from_held <= 1'b0;
    end else begin
      s4_from_held <= bucket_read_enable && bucket_write_enable && bucket_read_address == bucket_write_address;
      if (advance)
        s4_from_s6 <= s3_uses_bucket && s5_uses_bucket && s3_index == s5.index;
    end
  end

  always_comb begin
    s4_row = s4_from_held ? bucket_held_data : bucket_read_data;
    if (s4_from_s6)
      s4_row = s6_write_row;
  end

  // S5: WAY COMPARE OR WAY CHOICE
  logic                   s5_from_s6;        // S6 writes the same bucket as S5 moves on
  logic [ROW_BITS-1:0]    s5_row_captured;
  logic [ROW_BITS-1:0]    s5_row;
  logic [3:0]             s5_match;
  logic [2:0]             s5_way_count;
  logic [3:0]             s5_free;
  logic [LENGTH_BITS-1:0] s5_length;
  logic                   s5_filter_hit;
  logic                   s5_fanout;
  logic [4:0]             s5_reach_by_count;
  logic                   s5_reach;
  logic                   s5_chain_full;
  logic [3:0]             s5_fill;
  logic [2:0]             s5_status;
  logic                   s5_reply;
  logic                   s5_release_immediate;
  logic                   s5_append;
  logic [1:0]             s5_walk;
  logic [3:0]             s5_dead_ways;
  logic [DEAD_ENTRIES-1:0] s5_way_entry [4];
  logic [3:0]             s5_way_cancelled;
  logic [DEAD_ENTRIES-1:0] s5_dead_hit;
  logic [DEAD_ENTRIES-1:0] s6_dead_hit;      // table entry of a row step's reclaim
  logic [DEAD_ENTRIES-1:0] dead_free_lowest;
  logic [3:0]             s5_dead_lowest;
  logic                   s5_row_step;
  logic                   scrub_chain;         // scrubber in the chain phase

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s5_from_s6 <= 1'b0;
    else if (advance)
      s5_from_s6 <= s4_uses_bucket && s5_uses_bucket && s4.index == s5.index;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_row_captured <= s4_row;
    end
  end

  logic [STAMP_BITS-1:0]   s5_stamp;
  logic [GEN_BITS-1:0]     s5_gen;
  logic [PENDING_BITS-1:0] s5_pending;
  logic                    s5_same_counter;

  // Pending walk step, declared here for the compare
  logic                    pending_valid;
  logic [3:0]              pending_refill;   // way that takes the entry
  logic [ENTRY_BITS-1:0]   pending_entry;

  assign s5_same_counter = s6_valid && s6.counter == s5.counter;
  assign s5_stamp   = s5_same_counter ? s6_stamp_after : s5.stamp;
  assign s5_gen     = s5.gen + GEN_BITS'(s5_same_counter && s6_cancel_opens);
  assign s5_pending = s5_same_counter ? s6_pending_after : s5.pending;

  // DEAD TABLE
  // Counters and generations of cancelled commands not yet reclaimed, each
  // with the number of its entries still stored.
  localparam int DEAD_KEY_BITS = GEN_BITS + LOCAL_BITS;

  logic [DEAD_ENTRIES-1:0]               dead_valid;
  logic [DEAD_ENTRIES*DEAD_KEY_BITS-1:0] dead_key;       // {generation, counter} of each entry
  logic [PENDING_BITS-1:0]               dead_left [DEAD_ENTRIES];

  function automatic logic in_dead_table(input logic [DEAD_ENTRIES-1:0] valid,
                                         input logic [DEAD_ENTRIES*DEAD_KEY_BITS-1:0] keys,
                                         input logic [DEAD_KEY_BITS-1:0] key);
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < DEAD_ENTRIES; entry++)
      found = found || (valid[entry] && keys[DEAD_KEY_BITS*entry +: DEAD_KEY_BITS] == key);
    return found;
  endfunction

  // Way compare
  // A way of the row that S6 writes is compared with each of its sources
  // (S6's own POST, the walker's refill and S6's registered row), and the
  // source is chosen after the compare. This gives the same matches as
  // comparing s5_row, but keeps the forwarding muxes and the fanout of
  // s6_fill out of the compare.
  logic       s5_key_is_s6;
  logic       s5_key_is_pending;
  logic [3:0] s5_key_in_s6_row;
  logic [3:0] s5_key_in_captured;

  function automatic logic way_key_equal(input logic [ROW_BITS-1:0] row, input int way,
                                         input logic [LOCAL_BITS-1:0] counter, input logic [KEY_BITS-1:0] key,
                                         input logic [GEN_BITS-1:0] gen);
    return row[WAY_BITS*way + WAY_COUNTER +: LOCAL_BITS] == counter && row[WAY_BITS*way + WAY_KEY +: KEY_BITS] == key
        && row[WAY_BITS*way + WAY_GEN +: GEN_BITS] == gen;
  endfunction

  always_comb begin
    s5_key_is_s6      = s6.counter == s5.counter && s6.key == s5.key && s6.gen == s5_gen;
    s5_key_is_pending = pending_entry[ENTRY_COUNTER +: LOCAL_BITS] == s5.counter
                     && pending_entry[ENTRY_KEY +: KEY_BITS] == s5.key
                     && pending_entry[ENTRY_GEN +: GEN_BITS] == s5_gen;
    for (int way = 0; way < 4; way++) begin
      s5_key_in_s6_row[way]   = way_key_equal(s6_row, way, s5.counter, s5.key, s5_gen);
      s5_key_in_captured[way] = way_key_equal(s5_row_captured, way, s5.counter, s5.key, s5_gen);

      if (!s5_from_s6)
        s5_match[way] = way_valid(s5_row_captured, way) && s5_key_in_captured[way];
      else if (pending_valid && pending_refill[way])
        s5_match[way] = s5_key_is_pending;
      else if (s6_phase == PHASE_FIRST && s6_fill[way])
        s5_match[way] = s5_key_is_s6;
      else
        s5_match[way] = way_valid(s6_row, way) && !(s6_phase == PHASE_FIRST && s6_match[way])
                     && s5_key_in_s6_row[way];
    end
  end

  always_comb begin
    s5_row = s5_from_s6 ? s6_write_row : s5_row_captured;

    s5_way_count = '0;
    for (int way = 0; way < 4; way++)
      s5_way_count = s5_way_count + {2'b0, s5_match[way]};
    s5_free = lowest_free(s5_row);

    s5_length     = s5_row[LENGTH_LSB +: LENGTH_BITS];
    s5_filter_hit = (s5_row[FILTER_LSB +: FILTER_BITS] & s5.filter) == s5.filter;
    s5_chain_full = s5_length >= chain_limit;

    // The match count arrives last, so it only selects among compares made
    // in parallel with the way compare.
    for (int k = 0; k < 5; k++)
      s5_reach_by_count[k] = s5_length >= fanout_short[k];
    s5_fanout = fanout_at_most[s5_way_count];
    s5_reach  = s5_reach_by_count[s5_way_count];   // ways and chain together can reach the limit

    s5_fill              = '0;
    s5_status            = ST_PENDING;
    s5_reply             = 1'b0;
    s5_release_immediate = 1'b0;
    s5_append            = 1'b0;
    s5_walk              = WALK_NONE;

    case (s5.op)
      MSG_INC: begin
        if (s5_length != '0) begin
          if (s5_filter_hit)
            s5_walk = WALK_FULL;
          else if (s5_match != '0)
            s5_walk = WALK_REFILL;
        end
      end
      MSG_POST: begin
        s5_reply = 1'b1;
        if (s5.no_handle)
          s5_status = ST_NO_HANDLE;
        else if (s5.immediate) begin
          s5_status            = ST_RELEASED;
          s5_release_immediate = 1'b1;
        end else if (s5_fanout)
          s5_status = ST_FANOUT;
        else if (s5_length == '0 && s5_free != '0)
          s5_fill = s5_free;
        else if (s5_length != '0 && s5_filter_hit && s5_reach) begin
          if (walk_refused)
            s5_status = ST_WALK_LIMIT;
          else
            s5_walk = WALK_COUNT;
        end
        else if (s5_chain_full)
          s5_status = ST_CHAIN_FULL;
        else
          s5_append = 1'b1;
      end
      MSG_READ, MSG_CTR_READ, MSG_CTR_WRITE, MSG_CANCEL:
        s5_reply = 1'b1;
      default: ;
    endcase

    // A row step reclaims the lowest dead way, and refills it if the chain
    // is not empty. The table entry it lowers is found here too, including
    // the one that a CANCEL in S6 makes in this cycle.
    for (int way = 0; way < 4; way++) begin
      for (int entry = 0; entry < DEAD_ENTRIES; entry++)
        s5_way_entry[way][entry] = dead_valid[entry]
                                && dead_key[DEAD_KEY_BITS*entry +: DEAD_KEY_BITS]
                                   == {s5_row[WAY_BITS*way + WAY_GEN +: GEN_BITS],
                                       s5_row[WAY_BITS*way + WAY_COUNTER +: LOCAL_BITS]};
      s5_way_cancelled[way] = s6_cancel_opens
                           && {s6.gen, s6.counter} == {s5_row[WAY_BITS*way + WAY_GEN +: GEN_BITS],
                                                       s5_row[WAY_BITS*way + WAY_COUNTER +: LOCAL_BITS]};
      s5_dead_ways[way] = way_valid(s5_row, way) && (s5_way_entry[way] != '0 || s5_way_cancelled[way]);
    end
    s5_dead_lowest = s5_dead_ways & ~(s5_dead_ways - 4'd1);
    s5_dead_hit    = '0;
    for (int way = 0; way < 4; way++)
      if (s5_dead_lowest[way])
        s5_dead_hit = s5_way_cancelled[way] ? dead_free_lowest : s5_way_entry[way];
    // A periodic step is skipped while a count walk's own debt is unpaid,
    // so that its extra S6 cycles never stand in that walk's backlog. Hold
    // steps always act. The hold flag rides in threshold bit 0.
    s5_step_live   = s5_scrub && (s5.key_low[0] || !step_held);
    s5_row_step    = s5_step_live && !scrub_chain;
    if (s5_row_step && s5_dead_lowest != '0 && s5_length != '0)
      s5_walk = WALK_REFILL;
  end

  // S6: BUCKET WRITE AND RELEASE PUSH
  logic [REL_BITS-3:0]     release_head;
  logic [$clog2(16):0]     release_free;
  logic [3:0]              release_push;
  logic [3:0]              release_candidate;
  logic [7:0]              release_position;
  logic [4*30-1:0]         release_items;
  logic [RPL_BITS-3:0]     reply_head;
  logic                    reply_space;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(REPLY_DEPTH):0] reply_free;  // the flag above is used instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    reply_push;
  logic [RPL_BITS-3:0]     reply_data;

  logic                    pool_empty;
  logic [OVERFLOW_BITS-1:0] pool_head;
  logic                    pool_push;
  logic                    pool_pop;

  logic                    entry_write_enable;
  logic [OVERFLOW_BITS-1:0] entry_write_address;
  logic [ENTRY_BITS-1:0]   entry_write_data;
  logic                    link_write_enable;
  logic [OVERFLOW_BITS-1:0] link_write_address;
  logic [OVERFLOW_BITS-1:0] link_write_data;
  logic                    overflow_read_enable;
  logic [OVERFLOW_BITS-1:0] overflow_read_address;
  logic [ENTRY_BITS-1:0]   entry_read_data;
  logic [OVERFLOW_BITS-1:0] link_read_data;
  logic [ENTRY_BITS-1:0]   entry_fixed;
  logic                    entry_collided;   // the read of the previous cycle met a write
  logic                    link_collided;
  logic [ENTRY_BITS-1:0]   entry_held_data;
  logic [OVERFLOW_BITS-1:0] link_held_data;
  logic [OVERFLOW_BITS-1:0] link_fixed;

  // Walker state
  logic [OVERFLOW_BITS-1:0] walk_pointer;    // entry whose row arrives this cycle
  logic [OVERFLOW_BITS-1:0] walk_prev;       // last kept entry
  logic                    walk_prev_valid;
  logic [LENGTH_BITS-1:0]  walk_remaining;
  logic [LIMIT_BITS-1:0]   walk_needed;      // matches a count walk still needs to reach the limit
  logic [FILTER_BITS-1:0] walk_filter;

  // Pending step: the decision of the previous cycle, carried out in this one
  logic                    pending_release;
  logic                    pending_remove;
  logic                    pending_head;     // head := pending_next
  logic                    pending_tail;     // tail := pending_prev
  logic                    pending_link;     // link of pending_prev := pending_next
  logic                    pending_filter;   // filter := walk_filter and the pending entry's bit
  logic                    pending_match;
  logic [OVERFLOW_BITS-1:0] pending_pointer;
  logic [OVERFLOW_BITS-1:0] pending_prev;
  logic [OVERFLOW_BITS-1:0] pending_next;
  logic                    pending_kept;
  logic [FILTER_BITS-1:0]  pending_kept_mask; // filter bits of a kept entry
  logic [OVERFLOW_BITS-1:0] prev_now;        // last kept entry, with the pending step
  logic                    prev_valid_now;

  logic                    is_inc;
  logic                    is_post;
  logic                    is_cancel;
  logic                    is_access;        // CTR_READ or CTR_WRITE
  logic                    return_space;
  logic                    reclaim_room;
  logic                    chain_load;       // a chain step moves into S6
  logic                    entry_dead;
  logic                    pending_last;     // the pending step's entry was the chain's tail
  logic [LENGTH_BITS-1:0]  s6_length;
  logic                    count_fanout;
  logic                    append_candidate;
  logic                    append_now;
  logic                    stored;
  logic [2:0]              status_final;
  logic [2:0]              release_need;
  logic                    room;
  logic                    queue_wait;

  logic                    walk_start;
  logic                    step;
  logic                    step_pause;
  logic                    step_end;
  (* keep *)
  logic                    entry_match;      // kept as one net, so each step decision is one level behind it
  logic                    entry_release;
  logic                    entry_refill;
  logic                    entry_remove;
  logic                    entry_last;
  logic [3:0]              step_free;
  logic [3:0]              step_valid_ways;
  logic [3:0]              fill_target;      // way filled in this cycle
  logic [ENTRY_BITS-1:0]   fill_entry;
  logic [ROW_BITS-1:0]     s6_current_row;
  logic [LENGTH_BITS-1:0]  s6_current_length;

  // The pending step may have kept an entry
  always_comb begin
    pending_kept     = pending_valid && !pending_remove;
    pending_kept_mask = pending_kept ? filter_mask(pending_entry[ENTRY_COUNTER +: LOCAL_BITS],
                                                  pending_entry[ENTRY_KEY +: KEY_BITS])
                                    : '0;
    prev_now         = pending_kept ? pending_pointer : walk_prev;
    prev_valid_now   = pending_kept || walk_prev_valid;
  end

  always_comb begin
    is_inc    = (s6.op == MSG_INC);
    is_post   = (s6.op == MSG_POST);
    is_cancel = (s6.op == MSG_CANCEL);
    s6_cancel_opens = s6_valid && is_cancel && s6.pending != '0;
    is_access = (s6.op == MSG_CTR_READ) || (s6.op == MSG_CTR_WRITE);
    s6_length = s6_row[LENGTH_BITS-1+LENGTH_LSB:LENGTH_LSB];

    // Outcome of an append and of a count walk
    count_fanout = (walk_needed == '0) || (walk_needed == LIMIT_BITS'(1) && pending_kept && pending_match);
    if (s6_walk == WALK_COUNT)
      append_candidate = !count_fanout && !s6_chain_full;
    else
      append_candidate = s6_append;
    append_now = append_candidate && !pool_empty;

    if (s6_walk == WALK_COUNT)
      status_final = count_fanout ? ST_FANOUT : (append_now ? ST_PENDING : ST_CHAIN_FULL);
    else if (s6_append)
      status_final = append_now ? ST_PENDING : ST_CHAIN_FULL;
    else
      status_final = s6_status;

    stored         = is_post && (s6_fill != '0 || append_now);
    s6_stamp_after = s6.stamp + STAMP_BITS'(stored);

    // Pending count and generation after the message. A walking INC lowers
    // its count by its way matches when the walk starts and by each release
    // of the walk, so only the last one is left here.
    if (is_inc && s6_phase == PHASE_FIRST)
      s6_pending_after = s6.pending - PENDING_BITS'(s6_way_count);
    else if (is_inc)
      s6_pending_after = s6.pending - PENDING_BITS'(pending_valid && pending_release);
    else if (is_cancel)
      s6_pending_after = '0;
    else
      s6_pending_after = s6.pending + PENDING_BITS'(stored);
    s6_gen_after = s6.gen + GEN_BITS'(s6_cancel_opens);

    // A pending step never falls in the first S6 cycle, so S5's way changes
    // and the walker's refill share one fill. At a walk's start the row
    // therefore already carries S5's changes.
    s6_current_row = s6_row;
    if (s6_phase == PHASE_FIRST) begin
      for (int way = 0; way < 4; way++)
        if (s6_match[way])
          s6_current_row[WAY_BITS*way] = 1'b0;
      fill_target = s6_fill;
      fill_entry  = {s6.gen, s6.handle, s6.stamp, s6.key, s6.counter};
    end else begin
      fill_target = pending_valid ? pending_refill : 4'b0;
      fill_entry  = pending_entry;
    end
    s6_current_row = way_fill(s6_current_row, fill_target,
                              fill_entry[ENTRY_COUNTER +: LOCAL_BITS], fill_entry[ENTRY_KEY +: KEY_BITS],
                              fill_entry[ENTRY_STAMP +: STAMP_BITS], fill_entry[ENTRY_HANDLE +: HANDLE_BITS],
                              fill_entry[ENTRY_GEN +: GEN_BITS]);

    // The walker's pending step
    if (pending_valid) begin
      if (pending_remove)
        s6_current_row[LENGTH_LSB +: LENGTH_BITS] = s6_length - 1'b1;
      if (pending_head)
        s6_current_row[HEAD_LSB +: OVERFLOW_BITS] = pending_next;
      if (pending_tail)
        s6_current_row[TAIL_LSB +: OVERFLOW_BITS] = pending_prev;
      if (pending_filter)
        s6_current_row[FILTER_LSB +: FILTER_BITS] = walk_filter | pending_kept_mask;
    end
    s6_current_length = s6_current_row[LENGTH_LSB +: LENGTH_BITS];

    s6_write_row = s6_current_row;
    if (append_now) begin
      if (s6_current_length == '0)
        s6_write_row[HEAD_LSB +: OVERFLOW_BITS] = pool_head;
      s6_write_row[TAIL_LSB +: OVERFLOW_BITS]  = pool_head;
      s6_write_row[LENGTH_LSB +: LENGTH_BITS]  = s6_current_length + 1'b1;
      s6_write_row[FILTER_LSB +: FILTER_BITS]  = s6_current_row[FILTER_LSB +: FILTER_BITS] | s6.filter;
    end

    // Room in the queues
    // A row step reclaims its way in its first cycle, so it waits there for
    // room in the return queue. A chain step waits before its decision.
    release_need = s6_release_immediate ? 3'd1 : (is_inc ? s6_way_count : 3'd0);
    reclaim_room = return_space || !(s6_scrub && !s6_chain_step && s6_match != '0);
    if (s6_walk == WALK_NONE)
      room = (release_free >= 5'(release_need)) && (reply_space || !s6_reply)
          && (reclaim_room || s6_phase != PHASE_FIRST);
    else if (s6_phase == PHASE_FIRST)
      room = (release_free >= 5'(release_need)) && reclaim_room;
    else
      room = reply_space || !s6_reply;

    walk_start = s6_busy && s6_walk != WALK_NONE && s6_phase == PHASE_FIRST && room;
    step       = s6_busy && s6_phase == PHASE_STEP;
    s6_done    = s6_busy && room
              && (s6_chain_step ? s6_phase == PHASE_FINISH : (s6_walk == WALK_NONE || s6_phase == PHASE_FINISH));

    // Walk step
    // The key is compared with the read data and the held write apart, and
    // the collision flag picks the result, to save a level after the RAM.
    entry_match   = entry_collided
                  ? (entry_held_data[ENTRY_KEY-1+KEY_BITS:0] == {s6.key, s6.counter}
                     && entry_held_data[ENTRY_GEN +: GEN_BITS] == s6.gen)
                  : (entry_read_data[ENTRY_KEY-1+KEY_BITS:0] == {s6.key, s6.counter}
                     && entry_read_data[ENTRY_GEN +: GEN_BITS] == s6.gen);
    entry_dead    = chain_step_live
                 && (entry_collided
                     ? in_dead_table(dead_valid, dead_key, {entry_held_data[ENTRY_GEN +: GEN_BITS],
                                                            entry_held_data[ENTRY_COUNTER +: LOCAL_BITS]})
                     : in_dead_table(dead_valid, dead_key, {entry_read_data[ENTRY_GEN +: GEN_BITS],
                                                            entry_read_data[ENTRY_COUNTER +: LOCAL_BITS]}));
    entry_release = (s6_walk == WALK_FULL) && entry_match;
    for (int way = 0; way < 4; way++)
      step_valid_ways[way] = way_valid(s6_row, way) || (pending_valid && pending_refill[way]);
    step_free     = ~step_valid_ways & (step_valid_ways + 4'd1);   // lowest free way
    entry_refill  = !entry_release && step_free != '0 && !s6_chain_step;
    entry_remove  = entry_release || (step_free != '0 && !s6_chain_step) || entry_dead;
    // A chain step visits one entry, which is the chain's last when it is the
    // tail, because entries appended in the chain phase follow it.
    entry_last    = s6_chain_step ? (walk_pointer == s6_row[TAIL_LSB +: OVERFLOW_BITS])
                                  : (walk_remaining == LENGTH_BITS'(1));
    step_pause    = ((s6_walk == WALK_FULL)
                     && (release_free == '0 || (release_free == 5'd1 && pending_valid && pending_release)))
                 || (s6_chain_step && !return_space);

    // A refill walk releases nothing, so its refill needs no entry compare
    step_end = entry_last || s6_chain_step
            || (s6_walk == WALK_REFILL && (step_valid_ways | step_free) == 4'hF);

    // Queue and walk stall causes, for the statistics
    queue_wait = s6_busy && ((s6_phase != PHASE_STEP && !room) || (step && step_pause));
  end

  // Overflow reads: the chain head at the start, then one entry per step. A
  // refill walk that ends early reads one entry more, which is not used.
  // A chain step's entry is read at the advance that moves it into S6, a
  // cycle in which S6 completes and the walker makes no read.
  always_comb begin
    overflow_read_enable  = walk_start || chain_load || (step && (step_pause || (!entry_last && !s6_chain_step)));
    overflow_read_address = walk_start ? s6_row[HEAD_LSB +: OVERFLOW_BITS]
                          : chain_load ? scrub_cursor_next
                          : (step_pause ? walk_pointer : link_fixed);
  end

  // Pending step
  // A step's decision is carried out in the next cycle, to keep the entry
  // compare away from the row register, the queue and the table writes.
  // That cycle is the next step, a pause or the finish, so the message is
  // still in S6. The next step sees the refilled way through step_valid_ways,
  // and nothing reads the unlinked link before it is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= step && !step_pause;
  end

  always_ff @(posedge clk) begin
    pending_release     <= entry_release;
    pending_remove      <= entry_remove;
    pending_refill      <= entry_refill ? step_free : 4'b0;
    pending_head        <= entry_remove && !prev_valid_now && !entry_last;
    pending_tail        <= entry_remove && prev_valid_now && entry_last;
    pending_link        <= entry_remove && prev_valid_now && !entry_last;
    pending_filter      <= entry_last && !s6_chain_step;
    pending_last        <= entry_last;
    pending_match       <= entry_match;
    pending_entry       <= entry_fixed;
    pending_pointer     <= walk_pointer;
    pending_prev        <= prev_now;
    pending_next        <= link_fixed;
  end

  // Chain appends and unlinks
  always_comb begin
    entry_write_enable  = s6_done && append_now;
    entry_write_address = pool_head;
    entry_write_data    = {s6.gen, s6.handle, s6.stamp, s6.key, s6.counter};
    if (pending_valid && pending_link) begin
      link_write_enable  = 1'b1;
      link_write_address = pending_prev;
      link_write_data    = pending_next;
    end else begin
      link_write_enable  = s6_done && append_now && s6_length != '0;
      link_write_address = s6_row[TAIL_LSB +: OVERFLOW_BITS];
      link_write_data    = pool_head;
    end
    pool_push = pending_valid && pending_remove;
    pool_pop  = s6_done && append_now;
  end

  toe_sram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(POOL_ENTRIES)) entry_ram (
    .clk(clk),
    .read_enable(overflow_read_enable), .read_address(overflow_read_address), .read_data(entry_read_data),
    .write_enable(entry_write_enable), .write_address(entry_write_address), .write_data(entry_write_data));

  toe_sram_1r1w #(.WIDTH(OVERFLOW_BITS), .DEPTH(POOL_ENTRIES)) link_ram (
    .clk(clk),
    .read_enable(overflow_read_enable), .read_address(overflow_read_address), .read_data(link_read_data),
    .write_enable(link_write_enable), .write_address(link_write_address), .write_data(link_write_data));

  // Held writes, taken when the read of the previous cycle met the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_collided <= 1'b0;
      link_collided  <= 1'b0;
    end else begin
      entry_collided <= overflow_read_enable && entry_write_enable && entry_write_address == overflow_read_address;
      link_collided  <= overflow_read_enable && link_write_enable && link_write_address == overflow_read_address;
    end
  end

  always_ff @(posedge clk) begin
    entry_held_data <= entry_write_data;
    link_held_data  <= link_write_data;
  end

  assign entry_fixed = entry_collided ? entry_held_data : entry_read_data;
  assign link_fixed  = link_collided ? link_held_data : link_read_data;

  toe_slice_pool #(.ENTRIES(POOL_ENTRIES)) pool (
    .clk(clk), .rst_n(rst_n),
    .init_write(!init_done && init_count < LOCAL_BITS'(POOL_ENTRIES)),
    .init_entry(init_count[OVERFLOW_BITS-1:0]),
    .push(pool_push), .push_entry(pending_pointer),
    .pop(pool_pop), .head_entry(pool_head), .empty(pool_empty));

  // Walker registers change only at the start of a walk, in its steps and
  // in the cycle after a step
  logic walker_enable;
  logic walker_clk;

  assign chain_load    = advance && s5_step_live && !s5_row_step;
  assign walker_enable = walk_start || chain_load || (step && !step_pause) || pending_valid;

  toe_icg walker_gate (.clk(clk), .enable(walker_enable), .test_enable(1'b0), .gated_clk(walker_clk));

  // A chain step takes the scrubber's cursor and last kept entry
  always_ff @(posedge walker_clk) begin
    if (chain_load) begin
      walk_pointer    <= scrub_cursor_next;
      walk_prev       <= scrub_prev_next;
      walk_prev_valid <= scrub_prev_valid_next;
      walk_remaining  <= LENGTH_BITS'(1);
      walk_needed     <= '0;
      walk_filter     <= '0;
    end else if (walk_start) begin
      walk_pointer    <= s6_row[HEAD_LSB +: OVERFLOW_BITS];
      walk_prev_valid <= 1'b0;
      walk_remaining  <= s6_length;
      walk_needed     <= fanout_short[s6_way_count];
      walk_filter     <= '0;
    end else if (walker_enable) begin
      if (step && !step_pause) begin
        walk_pointer   <= link_fixed;
        walk_remaining <= walk_remaining - 1'b1;
      end
      walk_prev       <= prev_now;
      walk_prev_valid <= prev_valid_now;
      walk_filter     <= walk_filter | pending_kept_mask;
      if (pending_kept && pending_match && walk_needed != '0)
        walk_needed <= walk_needed - 1'b1;
    end
  end

  // Release records
  logic [1:0] way_position [4];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_position[way] = '0;
      for (int other = 0; other < 4; other++)
        if (other != way && s6_match[other] && way_older(s6_row, other, way))
          way_position[way] = way_position[way] + 1'b1;
    end

    release_push      = '0;
    release_candidate = 4'b0001;
    release_position  = '0;
    release_items     = '0;
    if (pending_valid && pending_release) begin
      release_push[0]     = 1'b1;
      release_items[29:0] = {pending_entry[ENTRY_HANDLE +: HANDLE_BITS], pending_entry[ENTRY_STAMP +: STAMP_BITS]};
    end else if (s6_release_immediate) begin
      release_push[0]     = s6_done;
      release_items[29:0] = {s6.handle, s6.stamp};
    end else begin
      release_candidate = s6_match;
      for (int way = 0; way < 4; way++) begin
        release_push[way]            = is_inc && s6_match[way] && s6_phase == PHASE_FIRST && (s6_done || walk_start);
        release_position[2*way +: 2] = way_position[way];
        release_items[30*way +: 30]  = {s6_row[WAY_BITS*way + WAY_HANDLE +: HANDLE_BITS],
                                        s6_row[WAY_BITS*way + WAY_STAMP +: STAMP_BITS]};
      end
    end
  end

  toe_slice_release #(.COMMON_BITS(SEQ_BITS + LOCAL_BITS), .ITEM_BITS(30), .DEPTH(16)) release_fifo (
    .clk(clk), .rst_n(rst_n),
    .push_valid(release_push), .push_candidate(release_candidate), .push_position(release_position),
    .push_common({s6.counter, s6.seq}), .push_items(release_items),
    .free(release_free), .head_valid(rel_valid), .head_data(release_head), .pop(rel_pop));

  // The queue holds {handle, stamp, local counter, trigger}
  always_comb begin
    rel_data = '0;
    rel_data[REL_TRIGGER_LSB +: SEQ_BITS]     = release_head[31:0];
    rel_data[REL_COUNTER_LSB +: COUNTER_BITS] = {release_head[42:32], SLICE_INDEX};
    rel_data[REL_STAMP_LSB +: STAMP_BITS]     = release_head[58:43];
    rel_data[REL_HANDLE_LSB +: HANDLE_BITS]   = release_head[72:59];
  end

  // Replies
  always_comb begin
    reply_push = s6_done && s6_reply;
    if (is_cancel)
      reply_data = {1'b1, 1'b0, VALUE_BITS'(0), HANDLE_BITS'(s6.pending), s6.counter, s6.tag, ST_PENDING, 1'b0,
                    s6.seq};
    else if (s6.op == MSG_READ || is_access)
      reply_data = {1'b0, is_access, s6.value, HANDLE_BITS'(0), s6.counter, s6.tag, ST_PENDING, 1'b1, s6.seq};
    else
      reply_data = {2'b0, VALUE_BITS'(0), s6.handle, s6.counter, s6.tag, status_final, 1'b0, s6.seq};
  end

  toe_slice_reply #(.WIDTH(RPL_BITS - 2), .DEPTH(REPLY_DEPTH)) reply_fifo (
    .clk(clk), .rst_n(rst_n),
    .push(reply_push), .push_data(reply_data),
    .free(reply_free), .space(reply_space), .head_valid(rpl_valid), .head_data(reply_head), .pop(rpl_pop));

  // The queue holds the reply record without the slice bits of the counter ID
  always_comb begin
    rpl_data = '0;
    rpl_data[RPL_SEQ_LSB +: SEQ_BITS]         = reply_head[31:0];
    rpl_data[RPL_KIND_LSB]                    = reply_head[32];
    rpl_data[RPL_STATUS_LSB +: 3]             = reply_head[35:33];
    rpl_data[RPL_TAG_LSB +: TAG_BITS]         = reply_head[51:36];
    rpl_data[RPL_COUNTER_LSB +: COUNTER_BITS] = {reply_head[62:52], SLICE_INDEX};
    rpl_data[RPL_HANDLE_LSB +: HANDLE_BITS]   = reply_head[76:63];
    rpl_data[RPL_VALUE_LSB +: VALUE_BITS]     = reply_head[140:77];
    rpl_data[RPL_SOURCE_LSB]                  = reply_head[141];
    rpl_data[RPL_CANCEL_LSB]                  = reply_head[142];
  end

  // TRACE TAPS
  // Every record is registered, so the taps add a cycle of latency and no
  // logic to the paths into the tables and queues.
  function automatic logic [TRACE_BITS-1:0] trace_record(input logic [3:0] kind, input logic [3:0] detail,
                                                         input logic [LOCAL_BITS-1:0] counter,
                                                         input logic [VALUE_BITS-1:0] value,
                                                         input logic [SEQ_BITS-1:0] seq,
                                                         input logic [HANDLE_BITS-1:0] handle);
    logic [TRACE_BITS-1:0] record;
    record = '0;
    record[TRC_KIND_LSB +: 4]               = kind;
    record[TRC_DETAIL_LSB +: 4]             = detail;
    record[TRC_COUNTER_LSB +: COUNTER_BITS] = {counter, SLICE_INDEX};
    record[TRC_VALUE_LSB +: VALUE_BITS]     = value;
    record[TRC_SEQ_LSB +: SEQ_BITS]         = seq;
    record[TRC_HANDLE_LSB +: HANDLE_BITS]   = handle;
    return record;
  endfunction

  logic [VALUE_BITS-1:0]  s6_threshold;
  logic [TRACE_BITS-1:0]  message_record;
  logic [LENGTH_BITS-1:0] walk_visits;
  logic [VALUE_BITS-1:0]  refill_threshold;
  logic                   refill_event;
  logic                   settle_event;       // an append or a reject
  logic [TRACE_BITS-1:0]  overflow_record;
  logic                   return_push;
  logic [HANDLE_BITS-1:0] return_handle;
  logic [LOCAL_BITS-1:0]  reclaim_counter;
  logic [PENDING_BITS-1:0] dead_left_after;  // entries of the reclaim's CANCEL still stored after it
  logic [TRACE_BITS-1:0]  reclaim_record;

  always_comb begin
    s6_threshold = {s6.key, s6.key_low};

    case (s6.op)
      MSG_INC:
        message_record = trace_record(TRC_PROBE, {s6_walk == WALK_FULL, s6_way_count}, s6.counter,
                                      s6.value, s6.seq, '0);
      MSG_POST:
        message_record = trace_record(TRC_POST, {1'b0, status_final}, s6.counter, s6_threshold, s6.seq,
                                      status_final == ST_NO_HANDLE ? '0 : s6.handle);
      MSG_CTR_WRITE:
        message_record = trace_record(TRC_WRITE, 4'd0, s6.counter, s6.value, s6.seq, '0);
      MSG_CANCEL:
        message_record = trace_record(TRC_CANCEL, {3'b0, s6.key_low[0]}, s6.counter, VALUE_BITS'(s6.pending),
                                      s6.seq, '0);
      default:
        message_record = trace_record(TRC_READ, {3'b0, s6.op == MSG_CTR_READ}, s6.counter, s6.value,
                                      s6.seq, '0);
    endcase

    // A refill walk moves one entry per step until the ways are full, and
    // every other walk visits the whole chain. A bucket with a chain has no
    // free way before the INC, so the ways to refill are its matches. The
    // count comes from registers rather than the current row, which lies on
    // the forwarding path into the S5 compare.
    if (s6_walk == WALK_REFILL && LENGTH_BITS'(s6_way_count) < s6_length)
      walk_visits = LENGTH_BITS'(s6_way_count);
    else
      walk_visits = s6_length;

    // An entry keeps only threshold bits [63:9]. The low bits follow from
    // the bucket index, because the key does not depend on them.
    refill_threshold = {pending_entry[ENTRY_KEY +: KEY_BITS],
                        s6.index - bucket_index(pending_entry[ENTRY_COUNTER +: LOCAL_BITS],
                                                {pending_entry[ENTRY_KEY +: KEY_BITS], 9'd0})};

    // A scrub step's reclaim takes lane 0, which no message uses in its cycles
    reclaim_record = trace_record(TRC_RECLAIM, {3'b0, s6_chain_step}, reclaim_counter, VALUE_BITS'(dead_left_after),
                                  s6.seq, return_handle);

    refill_event = pending_valid && pending_refill != '0;
    settle_event = s6_done && is_post
                && (append_now || status_final == ST_CHAIN_FULL || status_final == ST_FANOUT
                    || status_final == ST_WALK_LIMIT);

    if (refill_event)
      overflow_record = trace_record(TRC_REFILL, 4'd0, pending_entry[ENTRY_COUNTER +: LOCAL_BITS],
                                     refill_threshold, s6.seq, pending_entry[ENTRY_HANDLE +: HANDLE_BITS]);
    else if (walk_start)
      overflow_record = trace_record(TRC_WALK, {3'b0, s6_walk == WALK_COUNT}, s6_scrub ? '0 : s6.counter,
                                     VALUE_BITS'(walk_visits), s6.seq, '0);
    else if (append_now)
      overflow_record = trace_record(TRC_APPEND, 4'd0, s6.counter, s6_threshold, s6.seq, s6.handle);
    else
      overflow_record = trace_record(TRC_REJECT, {1'b0, status_final}, s6.counter, s6_threshold, s6.seq,
                                     s6.handle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trc_valid <= '0;
      trc_lost  <= 1'b0;
    end else begin
      trc_valid <= {refill_event || walk_start || settle_event, (s6_done && s6_valid) || return_push};
      // A walk gives its WALK record when it starts, its REFILL records in
      // its steps and an append or reject when it finishes, so no two meet.
      trc_lost  <= (refill_event && (walk_start || settle_event)) || (walk_start && settle_event);
    end
  end

  always_ff @(posedge clk) begin
    if (return_push)
      trc_data[TRACE_BITS-1:0] <= reclaim_record;
    else if (s6_done)
      trc_data[TRACE_BITS-1:0] <= message_record;
    if (refill_event || walk_start || settle_event)
      trc_data[2*TRACE_BITS-1:TRACE_BITS] <= overflow_record;
  end

  // Table writes of S6
  assign s6_counter_write = s6_done && s6_valid && (is_inc || stored || is_cancel || s6.op == MSG_CTR_WRITE);
  assign s6_bucket_write  = s6_done && s6.uses_bucket;

  // RECLAIM
  // A row step reclaims its lowest dead way in its first cycle, a chain step
  // its entry in the cycle after its decision. Either returns the handle and
  // lowers the dead table entry of the counter and generation.
  logic                   row_reclaim;
  logic                   chain_reclaim;

  always_comb begin
    row_reclaim   = s6_scrub && !s6_chain_step && s6_phase == PHASE_FIRST && s6_match != '0 && (walk_start || s6_done);
    chain_reclaim = s6_chain_step && pending_valid && pending_remove;
    return_push   = row_reclaim || chain_reclaim;

    reclaim_counter = pending_entry[ENTRY_COUNTER +: LOCAL_BITS];
    return_handle   = pending_entry[ENTRY_HANDLE +: HANDLE_BITS];
    if (!s6_chain_step)
      for (int way = 0; way < 4; way++)
        if (s6_match[way]) begin
          reclaim_counter = s6_row[WAY_BITS*way + WAY_COUNTER +: LOCAL_BITS];
          return_handle   = s6_row[WAY_BITS*way + WAY_HANDLE +: HANDLE_BITS];
        end
  end

  toe_slice_return #(.WIDTH(HANDLE_BITS), .DEPTH(RETURN_DEPTH)) return_queue (
    .clk(clk), .rst_n(rst_n),
    .push(return_push), .push_data(return_handle), .space(return_space),
    .head_valid(ret_valid), .head_data(ret_handle), .pop(ret_pop));

  // Dead table updates
  // A CANCEL that removes commands takes the lowest free entry, which its
  // check before the pop has found. A reclaim lowers its entry, and frees it
  // at zero. Both never happen in one cycle.
  // A chain step's entry is looked up from the pending register, a row
  // step's was found in S5. Each entry keeps a flag for a count of one, so
  // that freeing it needs no subtraction.
  logic [DEAD_ENTRIES-1:0] dead_valid_next;
  logic [DEAD_ENTRIES-1:0] dead_hit;
  logic [DEAD_ENTRIES-1:0] dead_last;

  always_comb begin
    dead_free_lowest = ~dead_valid & (dead_valid + DEAD_ENTRIES'(1));
    for (int entry = 0; entry < DEAD_ENTRIES; entry++)
      dead_hit[entry] = s6_chain_step
                      ? dead_valid[entry] && dead_key[DEAD_KEY_BITS*entry +: DEAD_KEY_BITS]
                                             == {pending_entry[ENTRY_GEN +: GEN_BITS], pending_entry[ENTRY_COUNTER +: LOCAL_BITS]}
                      : s6_dead_hit[entry];
    dead_left_after = '0;
    for (int entry = 0; entry < DEAD_ENTRIES; entry++)
      if (dead_hit[entry])
        dead_left_after = dead_left[entry];
    dead_left_after = dead_left_after - 1'b1;
    dead_valid_next = dead_valid;
    if (s6_done && s6_cancel_opens)
      dead_valid_next = dead_valid | dead_free_lowest;
    else if (return_push)
      dead_valid_next = dead_valid & ~(dead_hit & dead_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dead_valid <= '0;
    else
      dead_valid <= dead_valid_next;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEAD_ENTRIES; entry++)
      if (s6_done && s6_cancel_opens && dead_free_lowest[entry]) begin
        dead_key[DEAD_KEY_BITS*entry +: DEAD_KEY_BITS] <= {s6.gen, s6.counter};
        dead_left[entry]                               <= s6.pending;
        dead_last[entry]                               <= s6.pending == PENDING_BITS'(1);
      end else if (return_push && dead_hit[entry]) begin
        dead_left[entry] <= dead_left_after;
        dead_last[entry] <= dead_left_after == PENDING_BITS'(1);
      end
  end

  // SCRUBBER
  // Position of the sweep: a bucket, and in the chain phase the cursor, the
  // last kept entry and the entries left to visit. Only scrub steps change
  // the phase and the bucket.
  logic                     scrub_active;
  logic [LENGTH_BITS-1:0]   scrub_left;
  logic                     scrub_revisit;     // an unvisited entry went into a way
  logic [LENGTH_BITS-1:0]   scrub_left_next;
  logic                     scrub_revisit_next;
  logic                     chain_end;
  logic                     cancel_ahead;      // a CANCEL in S2 to S6

  // A message's walk of the bucket in its chain phase keeps the position
  // right. It may unlink the cursor, the last kept entry or entries still to
  // visit, and may move one of those into a way.
  logic                     walk_tracked;
  logic                     walk_passed;       // the walk has visited the cursor
  logic [LENGTH_BITS-1:0]   walk_offset;       // entries visited from the cursor on
  logic [LENGTH_BITS-1:0]   walk_left_start;
  logic                     at_cursor;
  logic                     pending_within;    // the pending entry is one still to visit
  logic                     pending_prev_valid;

  assign walk_tracked = s6_valid && scrub_chain && s6.index == scrub_bucket;
  assign at_cursor    = walk_passed || walk_pointer == scrub_cursor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_passed    <= 1'b0;
      pending_within <= 1'b0;
    end else begin
      if (walk_start || chain_load)
        walk_passed <= 1'b0;
      else if (step && !step_pause && at_cursor)
        walk_passed <= 1'b1;
      pending_within <= step && !step_pause && walk_tracked && at_cursor && walk_offset < walk_left_start;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_offset     <= '0;
      walk_left_start <= scrub_left;
    end else if (step && !step_pause && at_cursor)
      walk_offset <= walk_offset + 1'b1;
    pending_prev_valid <= prev_valid_now;
  end

  always_comb begin
    chain_step_live = s6_chain_step && scrub_left != '0;
    chain_end       = !chain_step_live || pending_last || scrub_left == LENGTH_BITS'(1);

    scrub_cursor_next     = scrub_cursor;
    scrub_prev_next       = scrub_prev;
    scrub_prev_valid_next = scrub_prev_valid;
    scrub_left_next       = scrub_left;
    scrub_revisit_next    = scrub_revisit;
    if (s6_done && s6_scrub && !s6_skip && !s6_chain_step && s6_match == '0) begin
      scrub_cursor_next     = s6_row[HEAD_LSB +: OVERFLOW_BITS];
      scrub_prev_valid_next = 1'b0;
      scrub_left_next       = s6_length;
      scrub_revisit_next    = 1'b0;
    end else if (s6_done && s6_chain_step) begin
      scrub_cursor_next     = pending_next;
      scrub_prev_next       = prev_now;
      scrub_prev_valid_next = prev_valid_now;
      scrub_left_next       = chain_step_live ? scrub_left - 1'b1 : scrub_left;
      if (chain_end)
        scrub_revisit_next = 1'b0;
    end else if (walk_tracked && pending_valid && pending_remove) begin
      if (pending_pointer == scrub_cursor)
        scrub_cursor_next = pending_next;
      if (scrub_prev_valid && pending_pointer == scrub_prev) begin
        scrub_prev_next       = pending_prev;
        scrub_prev_valid_next = pending_prev_valid;
      end
      if (pending_within) begin
        scrub_left_next = scrub_left - 1'b1;
        if (pending_refill != '0)
          scrub_revisit_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_active  <= 1'b0;
      scrub_bucket  <= '0;
      scrub_chain   <= 1'b0;
      scrub_revisit <= 1'b0;
    end else begin
      // A CANCEL popped behind the step keeps the scrubber active: in stream
      // order it comes after the step that emptied the table.
      if (ingress_pop && head_cancel)
        scrub_active <= 1'b1;
      else if (s6_done && s6_scrub && !s6_skip && dead_valid_next == '0 && !cancel_ahead)
        scrub_active <= 1'b0;

      if (s6_done && s6_scrub && !s6_skip && !s6_chain_step) begin
        if (s6_match == '0) begin
          if (s6_length != '0)
            scrub_chain <= 1'b1;
          else
            scrub_bucket <= scrub_bucket + 1'b1;
        end
      end else if (s6_done && s6_chain_step && chain_end) begin
        scrub_chain <= 1'b0;
        if (!scrub_revisit)
          scrub_bucket <= scrub_bucket + 1'b1;
      end
      scrub_revisit <= scrub_revisit_next;
    end
  end

  always_ff @(posedge clk) begin
    scrub_cursor     <= scrub_cursor_next;
    scrub_prev       <= scrub_prev_next;
    scrub_prev_valid <= scrub_prev_valid_next;
    scrub_left       <= scrub_left_next;
  end

  // Schedule of scrub steps and CANCELs
  // Every eighth message of the stream owes a scrub step while the scrubber
  // is active, and the step takes the next slot. A CANCEL at the FIFO head is
  // popped at once when no CANCEL is ahead in S2 to S6 and the table has a
  // free entry and holds nothing of its counter. Otherwise it waits until S2
  // to S6 are empty, when the table is exact, and one hold step is inserted
  // if it still has no room.
  logic [2:0] message_count;
  logic       pipe_empty;
  logic       cancel_held;                  // hold steps went before the head CANCEL
  logic       hold_inject;
  logic       dead_has_counter;

  assign pipe_empty = !(s2_valid || s2_scrub || s3_valid || s3_scrub || s4_valid || s4_scrub
                        || s5_valid || s5_scrub || s6_busy);

  always_comb begin
    cancel_ahead = (s2_valid && s2.op == MSG_CANCEL) || (s3_valid && s3.op == MSG_CANCEL)
                || (s4_valid && s4.op == MSG_CANCEL) || (s5_valid && s5.op == MSG_CANCEL)
                || (s6_valid && s6.op == MSG_CANCEL);
    dead_has_counter = 1'b0;
    for (int entry = 0; entry < DEAD_ENTRIES; entry++) begin
      dead_has_counter = dead_has_counter
                      || (dead_valid[entry] && dead_key[DEAD_KEY_BITS*entry +: LOCAL_BITS] == ingress_head[44:34]);
    end
    cancel_fast = head_cancel && !dead_has_counter && !cancel_ahead && !(&dead_valid);
    hold_inject = head_cancel && !cancel_fast && pipe_empty && !step_owed;
  end

  assign step_inject = advance && (step_owed || hold_inject);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_count <= '0;
      step_owed     <= 1'b0;
      cancel_held   <= 1'b0;
    end else begin
      if (ingress_pop) begin
        message_count <= message_count + 1'b1;
        step_owed     <= message_count == 3'(SCRUB_PERIOD - 1) && (scrub_active || head_cancel);
      end else if (step_inject)
        step_owed <= 1'b0;

      if (ingress_pop)
        cancel_held <= 1'b0;
      else if (step_inject && hold_inject)
        cancel_held <= 1'b1;
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s2_scrub <= 1'b0;
      s3_scrub <= 1'b0;
      s4_scrub <= 1'b0;
      s5_scrub <= 1'b0;
      s6_scrub <= 1'b0;
      s6_chain_step <= 1'b0;
      s6_skip <= 1'b0;
      s6_phase <= PHASE_FIRST;
    end else if (advance) begin
      s2_valid <= ingress_pop;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s2_scrub <= step_inject;
      s3_scrub <= s2_scrub;
      s4_scrub <= s3_scrub;
      s5_scrub <= s4_scrub;
      s6_scrub <= s5_scrub;
      s6_chain_step <= s5_step_live && !s5_row_step;
      s6_skip <= s5_scrub && !s5_step_live;
      s6_phase <= (s5_step_live && !s5_row_step) ? PHASE_STEP : PHASE_FIRST;
    end else if (walk_start)
      s6_phase <= PHASE_STEP;
    else if (step && !step_pause && step_end)
      s6_phase <= PHASE_FINISH;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      // The head CANCEL carries its hold flag in threshold bit 0, which it
      // does not otherwise use
      // A step takes only the op and the sequence number, and the rest of the
      // head is left as it is because a step reads no other field. A periodic
      // step follows its message at once, so that message is still in S2.
      s2_message <= ingress_head;
      if (step_inject) begin
        s2_message[140]   <= MSG_SCRUB[2];
        s2_message[33:32] <= MSG_SCRUB[1:0];
        s2_message[31:0]  <= step_owed ? s2_message[31:0] : ingress_head[31:0];
        s2_message[61]    <= !step_owed;
      end else if (head_cancel)
        s2_message[61] <= cancel_held;
      s3         <= s2;
      s4         <= s3;
      s4.index   <= s3_index;
      s4.filter  <= s3_filter;
      if (s6_valid && s6.counter == s3.counter) begin
        s4.stamp   <= s6_stamp_after;
        s4.gen     <= s6_gen_after;
        s4.pending <= s6_pending_after;
      end
      s5         <= s4;
      if (s6_valid && s6.counter == s4.counter) begin
        s5.stamp   <= s6_stamp_after;
        s5.gen     <= s6_gen_after;
        s5.pending <= s6_pending_after;
      end
      s6                   <= s5;
      s6.stamp             <= s5_stamp;
      s6.gen               <= s5_gen;
      s6.pending           <= s5_pending;
      s6_row               <= s5_row;
      s6_match             <= (s5.op == MSG_INC) ? s5_match : (s5_row_step ? s5_dead_lowest : 4'b0);
      s6_dead_hit          <= s5_dead_hit;
      s6_fill              <= s5_fill;
      s6_way_count         <= s5_scrub ? 3'(s5_row_step && s5_dead_lowest != '0) : s5_way_count;
      s6_chain_full        <= s5_chain_full;
      s6_status            <= s5_status;
      s6_reply             <= s5_reply;
      s6_release_immediate <= s5_release_immediate;
      s6_append            <= s5_append;
      s6_walk              <= s5_walk;
    end else begin
      if (walk_start || pending_valid)
        s6_row <= s6_current_row;
      if (is_inc && (walk_start || (pending_valid && pending_release)))
        s6.pending <= s6_pending_after;
    end
  end

  // WALK DEBT
  // Every walk of V entries adds 4 (V + 2) messages of debt and every other
  // message pays one. A count walk is refused while the debt is not zero, so a
  // walk's backlog is worked off before a POST can start another. The refusal
  // is judged on the debt as it stands after the S6 message that completes at
  // the same edge.
  logic [DEBT_BITS-1:0] walk_debt, walk_debt_next;
  logic [DEBT_BITS-1:0] walk_charge;         // set when the S6 walk starts
  logic [DEBT_BITS:0]   walk_debt_sum;
  logic                 walk_debt_some;
  logic                 walk_debt_many;
  logic [DEBT_BITS-1:0] count_debt, count_debt_next;  // a count walk's debt alone
  logic                 count_debt_some;
  logic                 count_debt_many;

  always_comb begin
    walk_debt_sum  = {1'b0, walk_debt} + {1'b0, walk_charge};
    walk_debt_next = walk_debt;
    if (s6_done && (s6_walk != WALK_NONE || s6_chain_step))
      walk_debt_next = walk_debt_sum[DEBT_BITS] ? '1 : walk_debt_sum[DEBT_BITS-1:0];
    else if (s6_done && s6_valid && walk_debt != '0)
      walk_debt_next = walk_debt - 1'b1;

    if (!s6_busy)
      walk_refused = walk_debt_some;
    else if (s6_walk != WALK_NONE || s6_chain_step)
      walk_refused = 1'b1;
    else if (s6_scrub)
      walk_refused = walk_debt_some;
    else
      walk_refused = walk_debt_many;

    // A count walk starts only without debt, so its charge is its own debt.
    // Every later message pays one, walks too, and steps neither charge nor
    // pay it.
    count_debt_next = count_debt;
    if (s6_done && s6_walk == WALK_COUNT)
      count_debt_next = walk_charge;
    else if (s6_done && s6_valid && count_debt != '0)
      count_debt_next = count_debt - 1'b1;

    if (!s6_busy || s6_scrub)
      step_held = count_debt_some;
    else if (s6_walk == WALK_COUNT)
      step_held = 1'b1;
    else
      step_held = count_debt_many;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_debt      <= '0;
      walk_debt_some <= 1'b0;
      walk_debt_many <= 1'b0;
      count_debt      <= '0;
      count_debt_some <= 1'b0;
      count_debt_many <= 1'b0;
    end else begin
      walk_debt      <= walk_debt_next;
      walk_debt_some <= walk_debt_next != '0;
      walk_debt_many <= walk_debt_next > DEBT_BITS'(1);
      count_debt      <= count_debt_next;
      count_debt_some <= count_debt_next != '0;
      count_debt_many <= count_debt_next > DEBT_BITS'(1);
    end
  end

  // A scrub step is charged 4 for each S6 cycle beyond its first: 8 for a
  // row step with a refill, 4 for a chain step
  always_ff @(posedge clk)
    if (walk_start)
      walk_charge <= s6_scrub ? DEBT_BITS'(8) : DEBT_BITS'({walk_visits, 2'b00}) + DEBT_BITS'(8);
    else if (chain_load)
      walk_charge <= DEBT_BITS'(4);

  // HORIZON AND STATISTICS
  // Until the tables are cleared the router's next number is passed through,
  // because the reset value of the register could lead it. The select is a
  // copy of init_done a cycle late, so that it stays by the outputs instead
  // of fanning out across the slice. No message is in the slice before
  // the engine's own flag, which also comes a cycle after the slices', so
  // in that cycle the held values are the router's number of the cycle
  // before.
  logic [SEQ_BITS-1:0] horizon_held;
  logic [SEQ_BITS-1:0] release_horizon_held;
  logic                horizon_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      horizon_live <= 1'b0;
    else
      horizon_live <= init_done;
  end

  assign horizon         = horizon_live ? horizon_held : next_seq;
  assign release_horizon = horizon_live ? release_horizon_held : next_seq;

  // Messages that may still push a release record
  // A POST in S2 counts as one until it has been judged not immediate in a
  // held cycle. Its compare is registered into s2_settled rather than used
  // here, because it ends the counter read and forwarding path. The FIFO
  // head counts whatever its kind, since the messages behind it are not seen.
  logic s2_settled;
  logic s2_may_release;
  logic s3_may_release;
  logic s4_may_release;
  logic s5_may_release;
  logic s6_may_release;

  always_comb begin
    s2_may_release = s2_valid && (s2.op == MSG_INC || (s2.op == MSG_POST && !s2.no_handle && !s2_settled));
    s3_may_release = s3_valid && (s3.op == MSG_INC || s3.immediate);
    s4_may_release = s4_valid && (s4.op == MSG_INC || s4.immediate);
    s5_may_release = s5_valid && (s5.op == MSG_INC || s5.immediate);
    s6_may_release = s6_valid && (is_inc || s6_release_immediate);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_settled           <= 1'b0;
      release_horizon_held <= '0;
    end else begin
      s2_settled <= !advance && s2_valid && s2.op == MSG_POST && !s2.immediate;
      if (s6_may_release)
        release_horizon_held <= s6.seq;
      else if (s5_may_release)
        release_horizon_held <= s5.seq;
      else if (s4_may_release)
        release_horizon_held <= s4.seq;
      else if (s3_may_release)
        release_horizon_held <= s3.seq;
      else if (s2_may_release)
        release_horizon_held <= s2.seq;
      else if (ingress_valid)
        release_horizon_held <= ingress_head[31:0];
      else
        release_horizon_held <= next_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_held     <= '0;
      stat_walk_stall  <= 1'b0;
      stat_queue_stall <= 1'b0;
      stat_hold_step   <= 1'b0;
    end else begin
      if (s6_valid)
        horizon_held <= s6.seq;
      else if (s5_valid)
        horizon_held <= s5.seq;
      else if (s4_valid)
        horizon_held <= s4.seq;
      else if (s3_valid)
        horizon_held <= s3.seq;
      else if (s2_valid)
        horizon_held <= s2.seq;
      else if (ingress_valid)
        horizon_held <= ingress_head[31:0];
      else
        horizon_held <= next_seq;
      stat_walk_stall  <= s6_busy && !s6_done && !queue_wait;
      stat_queue_stall <= s6_busy && !s6_done && queue_wait;
      stat_hold_step   <= step_inject && hold_inject;
    end
  end

endmodule
