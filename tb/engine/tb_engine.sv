// Self-checking testbench of the engine, driven by a traffic file.
`timescale 1ns/1ps

module tb_engine;
  import toe_pkg::*;

  // SIZES
  localparam int HANDLES    = 1 << HANDLE_BITS;
  localparam int RING_BITS  = 16;                 // messages kept for reply and latency checks
  localparam int RING       = 1 << RING_BITS;
  localparam int POST_QUEUE = 4096;               // POSTs accepted and not yet written
  localparam int HISTOGRAM  = 64;                 // latency bins of 4 cycles
  localparam int BIN_CYCLES = 4;

  localparam logic [1:0] H_FREE      = 2'd0;
  localparam logic [1:0] H_TAKEN     = 2'd1;
  localparam logic [1:0] H_WRITTEN   = 2'd2;
  localparam logic [1:0] H_RETURNING = 2'd3;

  localparam logic [1:0] OUTCOME_NONE     = 2'd0;
  localparam logic [1:0] OUTCOME_RELEASED = 2'd1;
  localparam logic [1:0] OUTCOME_RETURNED = 2'd2;
  localparam logic [1:0] OUTCOME_RECLAIMED = 2'd3;

  localparam int LOOK_EOF = 0;
  localparam int LOOK_MSG = 1;
  localparam int LOOK_GAP = 2;

`ifdef TB_MAPPING_FPGA
  localparam realtime CLK_SRC_HALF = 10.0;        // 50 MHz passed through
`else
  localparam realtime CLK_SRC_HALF = 3.333;       // 150 MHz divided by 3
`endif

  // ENGINE PORTS
  logic         clk_src = 1'b0;
  logic         rst_n = 1'b1;
  wire          eng_clk;
  wire          init_done;
  logic [31:0]  cfg_seq_start = '0;
  logic [10:0]  cfg_fanout_limit = FANOUT_LIMIT_DEFAULT;
  logic [10:0]  cfg_chain_limit = CHAIN_LIMIT_DEFAULT;
  logic [1:0]   in_valid = '0;
  wire          in_ready;
  logic [511:0] in_data = '0;
  logic [1:0]   hdl_valid = '0;
  logic [27:0]  hdl_handle = '0;
  wire  [1:0]   hdl_take;
  logic         hdl_empty = 1'b0;
  wire          dw_valid;
  logic         dw_ready = 1'b0;
  wire  [13:0]  dw_handle;
  wire  [255:0] dw_data;
  wire          df_valid;
  logic         df_ready = 1'b0;
  wire  [13:0]  df_handle;
  wire          rel_valid;
  logic         rel_ready = 1'b0;
  wire  [74:0]  rel_data;
  wire          rpl_valid;
  logic         rpl_ready = 1'b0;
  wire  [RPL_BITS-1:0] rpl_data;
  wire  [2*SLICES-1:0] trc_valid;
  wire  [2*SLICES*TRACE_BITS-1:0] trc_data;
  wire  [SLICES-1:0]   trc_lost;

  toe_engine dut (
    .clk_src, .eng_clk, .rst_n, .init_done,
    .cfg_seq_start, .cfg_fanout_limit, .cfg_chain_limit,
    .in_valid, .in_ready, .in_data,
    .hdl_valid, .hdl_handle, .hdl_take, .hdl_empty,
    .dw_valid, .dw_ready, .dw_handle, .dw_data,
    .df_valid, .df_ready, .df_handle,
    .rel_valid, .rel_ready, .rel_data,
    .rpl_valid, .rpl_ready, .rpl_data,
    .trc_valid, .trc_data, .trc_lost, .stat_hold_step()
  );

  always #(CLK_SRC_HALF) clk_src = ~clk_src;

  // OPTIONS
  string       traffic_path, out_path, trace_path, stats_path, inject, hold_text;
  int unsigned seed = 1;
  int          stall = 0;
  int          hdl_gap = -1;
  int          return_delay = 64;
  int          handle_limit = HANDLES;         // store size seen by the engine
  int          rel_interval = 0;               // least cycles between release transfers
  longint      last_release_transfer = -1000;
  bit          catch_up = 1'b0;
  longint      timeout = 200000;
  longint      quiet_cycles = 10000;
  longint      init_timeout = 100000;
  int          max_errors = 20;
  longint      progress_cycles = 0;
  longint      hold_start = -1, hold_length = 0, hold_period = 0;
  longint      hold_pending = -1;             // inline hold, started with the next message offered

  // RUN STATE
  int          traffic_fd, out_fd, trace_fd;
  bit          traffic_eof = 1'b0;
  longint      line_number = 0;
  bit          messages_started = 1'b0;
  bit          initialised = 1'b0;
  bit          input_done = 1'b0;
  bit          finished = 1'b0;
  bit          abort = 1'b0;
  bit          reset_request = 1'b0;
  bit          started = 1'b0;
  longint      reset_at = -1;
  longint      cycle = 0;                  // engine cycles since reset release
  longint      run_cycle = 0;              // engine cycles since init_done
  longint      idle_cycles = 0;
  longint      quiet = 0;
  int          errors = 0;
  logic [63:0] rng_state;

  // lookahead line of the traffic file
  int           look_kind = LOOK_EOF;
  logic [3:0]   look_op;
  logic [255:0] look_words;
  longint       look_gap;

  // ingress lanes
  logic [1:0]   lane_valid = '0;
  logic [3:0]   lane_op [2];
  logic [255:0] lane_words [2];
  longint       gap_left = 0;
  logic [31:0]  next_seq;

  // message ring, indexed by sequence number
  logic [31:0]  ring_seq [RING];
  logic [3:0]   ring_op [RING];
  logic [15:0]  ring_tag [RING];
  logic [12:0]  ring_counter [RING];
  bit           ring_pending [RING];
  bit           ring_written [RING];
  logic [13:0]  ring_handle [RING];
  logic [1:0]   ring_outcome [RING];
  longint       ring_cycle [RING];
  longint       ring_lag [RING];
  longint       outstanding = 0;

  // POSTs awaiting their descriptor write
  logic [31:0]  post_seq [POST_QUEUE];
  logic [255:0] post_words [POST_QUEUE];
  int           post_head = 0, post_count = 0;

  // last CANCEL of each counter
  logic [31:0]  cancel_seq [8192];
  bit           cancel_seen [8192];

  // descriptor store
  logic [255:0] store [HANDLES];
  logic [1:0]   handle_state [HANDLES];
  logic [31:0]  handle_owner [HANDLES];
  bit           handle_status_known [HANDLES];
  logic [2:0]   handle_status [HANDLES];
  logic [13:0]  free_queue [HANDLES];
  int           free_head = 0, free_count = 0;
  int           offered = 0;
  logic [13:0]  return_handle [HANDLES];
  longint       return_due [HANDLES];
  int           return_head = 0, return_count = 0;
  longint       last_due = 0;

  // output order
  bit           have_release = 1'b0, have_reply = 1'b0;
  logic [31:0]  last_trigger, last_reply;

  // handshake hold checks
  bit           rel_held = 1'b0, rpl_held = 1'b0, dw_held = 1'b0, df_held = 1'b0;
  logic [74:0]  rel_held_data;
  logic [RPL_BITS-1:0] rpl_held_data;
  logic [269:0] dw_held_data;
  logic [13:0]  df_held_data;

  // statistics
  longint       count_inc = 0, count_post = 0, count_read = 0, count_access = 0, count_cancel = 0;
  longint       count_reclaim = 0;
  longint       count_reclaim_record = 0, count_cancel_record = 0, count_held = 0;
  int           return_high = 0;                // most handles in a slice's return queue
  longint       count_trace [3];            // lane 0, lane 1, lost
  longint       count_release = 0, count_reply = 0, count_write = 0, count_return = 0;
  longint       latency_max = 0, latency_count = 0, latency_sum = 0, latency_unknown = 0;
  longint       scheduled_max = 0, scheduled_late = 0;
  longint       latency_bins [HISTOGRAM];
  longint       immediate_max = 0;
  longint       latency_limit = 0;              // fail a release held longer after its INC, 0 for none
  longint       held_cycles = 0;
  longint       in_stalls = 0;
  longint       lag = 0, lag_max = 0;           // cycles behind the GAP schedule
  bit           scheduled = 1'b0;               // a GAP line has been seen
  longint       schedule_start = 0, schedule_inc = 0, schedule_post = 0;
  longint       first_input_cycle = -1, last_input_cycle = 0, last_release_cycle = 0;
  int           injected = 0;

  // SMALL FUNCTIONS
  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && (random_word() % 100) < percent;
  endfunction

  function automatic bit is_space(input byte character);
    // Codes rather than escapes, because Icarus reads "\r" as r
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  function automatic bit unknown(input logic [269:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic finish_run();
    int stats_fd;
    if (finished)
      return;
    finished = 1'b1;
    if (out_fd != 0)
      $fclose(out_fd);
    if (trace_fd != 0)
      $fclose(trace_fd);
    if (stats_path != "") begin
      stats_fd = $fopen(stats_path, "w");
      write_stats(stats_fd);
      $fclose(stats_fd);
    end
    $display("tb_engine: %0d cycles, %0d messages in (%0d INC, %0d POST, %0d READ, %0d counter accesses), %0d descriptor writes, %0d releases, %0d returns, %0d replies, rel_ready held %0d cycles",
             cycle, count_inc + count_post + count_read + count_access, count_inc, count_post, count_read,
             count_access, count_write, count_release, count_return, count_reply, held_cycles);
    if (count_cancel != 0)
      $display("tb_engine: %0d CANCEL (%0d held), %0d handles reclaimed, %0d RECLAIM records, return queue high-water %0d",
               count_cancel, count_held, count_reclaim, count_reclaim_record, return_high);
    $display("tb_engine: trace records %0d on lane 0, %0d on lane 1, %0d lost", count_trace[0], count_trace[1],
             count_trace[2]);
    if (errors == 0 && inject == "") begin
      $display("tb_engine: PASS");
      $finish;
    end else begin
      if (inject != "" && errors == 0)
        $display("tb_engine: ERROR injected fault %s was not detected", inject);
      $display("tb_engine: FAIL (%0d errors)", errors);
      $fatal(1, "tb_engine: FAIL");
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors)
      $display("tb_engine: ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors)
      abort = 1'b1;
  endtask

  // TRAFFIC READER
  task automatic fetch();
    string        line, word, name, text;
    int           counter, tag, cut, fields;
    logic [63:0]  threshold;
    logic [127:0] payload;
    longint       number;

    look_kind = LOOK_EOF;
    while (!traffic_eof && look_kind == LOOK_EOF) begin
      if ($fgets(line, traffic_fd) == 0) begin
        traffic_eof = 1'b1;
        break;
      end
      line_number++;

      // Inline directive, tied to the stream position rather than a cycle
      if ($sscanf(line, "# tb rel_hold %d", number) == 1) begin
        hold_pending = number;
        continue;
      end

      cut = -1;
      for (int index = 0; index < line.len(); index++)
        if (line[index] == "#") begin
          cut = index;
          break;
        end
      if (cut == 0)
        continue;
      if (cut > 0)
        line = line.substr(0, cut - 1);

      // $sscanf in Verilator returns -1 when the line ends before the format
      // does, so every keyword gets a format of its own.
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word == "")
        continue;
      fields = 0;
      for (int index = 0; index < line.len(); index++)
        if (!is_space(line[index]) && (index == 0 || is_space(line[index - 1])))
          fields++;

      if (word == "INC" && fields == 2 && $sscanf(line, "%s %d", word, counter) == 2 && counter >= 0 &&
          counter < 8192) begin
        look_kind = LOOK_MSG;
        look_op = OP_INC;
        look_words = '0;
        look_words[63:60] = OP_INC;
        look_words[12:0] = 13'(counter);
      end else if (word == "POST" && fields == 5 &&
                   $sscanf(line, "%s %d %d %h %h", word, counter, tag, threshold, payload) == 5 &&
                   counter >= 0 && counter < 8192 && tag >= 0 && tag < 65536) begin
        look_kind = LOOK_MSG;
        look_op = OP_POST;
        look_words = {payload, threshold, OP_POST, 12'h000, 16'(tag), 19'h0, 13'(counter)};
      end else if (word == "READ" && fields == 3 && $sscanf(line, "%s %d %d", word, counter, tag) == 3 &&
                   counter >= 0 && counter < 8192 && tag >= 0 && tag < 65536) begin
        look_kind = LOOK_MSG;
        look_op = OP_READ;
        look_words = '0;
        look_words[63:0] = {OP_READ, 12'h000, 16'(tag), 19'h0, 13'(counter)};
      end else if (word == "CANCEL" && fields == 3 && $sscanf(line, "%s %d %d", word, counter, tag) == 3 &&
                   counter >= 0 && counter < 8192 && tag >= 0 && tag < 65536) begin
        look_kind = LOOK_MSG;
        look_op = OP_CANCEL;
        look_words = '0;
        look_words[63:0] = {OP_CANCEL, 12'h000, 16'(tag), 19'h0, 13'(counter)};
      end else if (word == "CTR_READ" && fields == 2 && $sscanf(line, "%s %d", word, counter) == 2 &&
                   counter >= 0 && counter < 8192) begin
        look_kind = LOOK_MSG;
        look_op = OP_CTR_READ;
        look_words = '0;
        look_words[63:0] = {OP_CTR_READ, 47'h0, 13'(counter)};
      end else if (word == "CTR_WRITE" && fields == 3 && $sscanf(line, "%s %d %h", word, counter, threshold) == 3 &&
                   counter >= 0 && counter < 8192) begin
        look_kind = LOOK_MSG;
        look_op = OP_CTR_WRITE;
        look_words = '0;
        look_words[127:0] = {threshold, OP_CTR_WRITE, 47'h0, 13'(counter)};
      end else if (word == "GAP" && fields == 2 && $sscanf(line, "%s %d", word, number) == 2 && number >= 0) begin
        look_kind = LOOK_GAP;
        look_gap = number;
      end else if (word == "CFG" && fields == 3 && $sscanf(line, "%s %s %s", word, name, text) == 3) begin
        if (messages_started)
          fail($sformatf("traffic line %0d: CFG after the first message", line_number));
        else if (name == "seq_start" && $sscanf(text, "%h", cfg_seq_start) == 1)
          ;
        else if (name == "fanout_limit" && $sscanf(text, "%d", number) == 1 && number >= 0 && number < 2048)
          cfg_fanout_limit = 11'(number);
        else if (name == "chain_limit" && $sscanf(text, "%d", number) == 1 && number >= 0 && number < 2048)
          cfg_chain_limit = 11'(number);
        else
          fail($sformatf("traffic line %0d: bad CFG line: %s", line_number, line));
      end else begin
        fail($sformatf("traffic line %0d: unparsed: %s", line_number, line));
      end
    end
    if (look_kind != LOOK_EOF)
      messages_started = 1'b1;
  endtask

  // DESCRIPTOR STORE
  task automatic schedule_return(input logic [13:0] handle);
    longint due;
    due = cycle + 1 + longint'(random_word() % (return_delay + 1));
    if (due < last_due)
      due = last_due;
    last_due = due;
    return_handle[(return_head + return_count) % HANDLES] = handle;
    return_due[(return_head + return_count) % HANDLES] = due;
    return_count++;
    handle_state[handle] = H_RETURNING;
  endtask

  // TRANSFERS
  task automatic accept_message(input logic [3:0] op, input logic [255:0] words);
    logic [RING_BITS-1:0] slot;
    slot = next_seq[RING_BITS-1:0];
    if (ring_pending[slot])
      fail($sformatf("message %08x: reply window exceeds the testbench ring", next_seq));
    ring_seq[slot] = next_seq;
    ring_op[slot] = op;
    ring_tag[slot] = words[47:32];
    ring_counter[slot] = words[12:0];
    ring_pending[slot] = (op != OP_INC);
    ring_written[slot] = 1'b0;
    ring_outcome[slot] = OUTCOME_NONE;
    ring_cycle[slot] = cycle;
    ring_lag[slot] = lag;
    if (op != OP_INC)
      outstanding++;
    if (op == OP_INC)
      count_inc++;
    else if (op == OP_POST)
      count_post++;
    else if (op == OP_READ)
      count_read++;
    else if (op == OP_CANCEL) begin
      count_cancel++;
      cancel_seq[words[12:0]] = next_seq;
      cancel_seen[words[12:0]] = 1'b1;
    end else
      count_access++;
    if (op == OP_POST) begin
      if (post_count == POST_QUEUE)
        fail("more POSTs accepted without a descriptor write than the testbench holds");
      else begin
        post_seq[(post_head + post_count) % POST_QUEUE] = next_seq;
        post_words[(post_head + post_count) % POST_QUEUE] = words;
        post_count++;
      end
    end
    if (first_input_cycle < 0)
      first_input_cycle = cycle;
    last_input_cycle = cycle;
    next_seq++;
  endtask

  task automatic take_handles(input logic [1:0] take);
    logic [13:0] handle;
    if ((take & ~hdl_valid) != 2'b00)
      fail($sformatf("hdl_take %b with hdl_valid %b", take, hdl_valid));
    else if (take == 2'b10)
      fail("hdl_take on lane 1 without lane 0");
    else
      for (int lane = 0; lane < 2; lane++)
        if (take[lane]) begin
          handle = free_queue[free_head];
          if (handle_state[handle] != H_FREE)
            fail($sformatf("handle %0d offered while held", handle));
          handle_state[handle] = H_TAKEN;
          free_head = (free_head + 1) % HANDLES;
          free_count--;
          offered--;
        end
  endtask

  task automatic descriptor_write(input logic [13:0] handle, input logic [255:0] data);
    logic [RING_BITS-1:0] slot;
    bit matched;
    count_write++;
    if (unknown({handle, data})) begin
      fail($sformatf("descriptor write with unknown bits: handle %h", handle));
      return;
    end
    if (handle_state[handle] != H_TAKEN) begin
      fail($sformatf("descriptor write to handle %0d, which the engine does not hold (state %0d)",
                     handle, handle_state[handle]));
      return;
    end
    matched = 1'b0;
    while (post_count > 0 && !matched) begin
      slot = post_seq[post_head][RING_BITS-1:0];
      if (post_words[post_head] == data) begin
        matched = 1'b1;
        ring_written[slot] = 1'b1;
        ring_handle[slot] = handle;
        handle_owner[handle] = post_seq[post_head];
      end
      post_head = (post_head + 1) % POST_QUEUE;
      post_count--;
    end
    if (!matched) begin
      fail($sformatf("descriptor write to handle %0d matches no accepted POST: %h", handle, data));
      return;
    end
    store[handle] = data;
    handle_state[handle] = H_WRITTEN;
    handle_status_known[handle] = 1'b0;
  endtask

  task automatic release_record(input logic [74:0] record);
    logic [31:0]  trigger, owner;
    logic [15:0]  stamp;
    logic [13:0]  handle;
    logic [12:0]  counter;
    logic [255:0] descriptor;
    logic [RING_BITS-1:0] slot;
    longint       latency;

    count_release++;
    last_release_cycle = cycle;
    trigger = record[REL_TRIGGER_LSB +: 32];
    stamp   = record[REL_STAMP_LSB +: 16];
    handle  = record[REL_HANDLE_LSB +: 14];
    counter = record[REL_COUNTER_LSB +: 13];
    if (unknown(record)) begin
      fail($sformatf("release record with unknown bits: %h", record));
      return;
    end
    if (handle_state[handle] != H_WRITTEN) begin
      fail($sformatf("release %08x of handle %0d, which holds no written descriptor (state %0d)",
                     trigger, handle, handle_state[handle]));
      return;
    end

    descriptor = store[handle];
    owner = handle_owner[handle];
    if (descriptor[63:60] != OP_POST || descriptor[12:0] != counter)
      fail($sformatf("release %08x: counter %0d, descriptor of handle %0d is for counter %0d",
                     trigger, counter, handle, descriptor[12:0]));
    if (seq_before(trigger, owner))
      fail($sformatf("release %08x of the POST %08x, before it", trigger, owner));
    if (!seq_before(trigger, next_seq))
      fail($sformatf("release %08x, beyond the newest accepted message %08x", trigger, next_seq - 1));
    if (have_release && seq_before(trigger, last_trigger))
      fail($sformatf("release %08x after release %08x", trigger, last_trigger));
    have_release = 1'b1;
    last_trigger = trigger;

    if (handle_status_known[handle]) begin
      if (handle_status[handle] > ST_RELEASED)
        fail($sformatf("release of handle %0d, whose POST %08x completed with status %0d",
                       handle, owner, handle_status[handle]));
    end else begin
      ring_outcome[owner[RING_BITS-1:0]] = OUTCOME_RELEASED;
    end
    schedule_return(handle);

    $fwrite(out_fd, "REL %08x %0d %04x %032x\n", trigger, counter, stamp, descriptor[255:128]);
    if (trace_fd != 0)
      $fwrite(trace_fd, "TRC %0d R %1x 0 %0d %016x %08x\n", counter[1:0], TRC_RELEASE, counter, 64'(stamp), trigger);

    slot = trigger[RING_BITS-1:0];
    if (ring_seq[slot] == trigger) begin
      if (ring_op[slot] != OP_INC && ring_op[slot] != OP_POST)
        fail($sformatf("release %08x triggered by a READ or a counter access", trigger));
      else if (ring_op[slot] == OP_INC && ring_counter[slot] != counter)
        fail($sformatf("release %08x of counter %0d, triggered by an INC of counter %0d",
                       trigger, counter, ring_counter[slot]));
      else if (ring_op[slot] == OP_POST && owner != trigger)
        fail($sformatf("release %08x of the POST %08x, triggered by another POST", trigger, owner));
      latency = cycle - ring_cycle[slot];
      if (ring_op[slot] == OP_INC) begin
        if (latency + ring_lag[slot] > scheduled_max)
          scheduled_max = latency + ring_lag[slot];
        if (latency + ring_lag[slot] > 100)
          scheduled_late++;
        latency_count++;
        latency_sum += latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_limit > 0 && latency > latency_limit)
          fail($sformatf("release %08x left %0d cycles after its INC, above +latency_limit=%0d",
                         trigger, latency, latency_limit));
        latency_bins[int'(latency / BIN_CYCLES < HISTOGRAM ? latency / BIN_CYCLES : HISTOGRAM - 1)]++;
      end else if (latency > immediate_max) begin
        immediate_max = latency;
      end
    end else begin
      latency_unknown++;
    end
  endtask

  task automatic handle_return(input logic [13:0] handle);
    logic [31:0] owner;
    logic [12:0] counter;
    bit          cancelled;
    count_return++;
    if (unknown(handle)) begin
      fail("df_handle with unknown bits");
      return;
    end
    if (handle_state[handle] != H_WRITTEN) begin
      fail($sformatf("df of handle %0d, which holds no written descriptor (state %0d)",
                     handle, handle_state[handle]));
      return;
    end
    owner = handle_owner[handle];
    counter = store[handle][12:0];
    // A pending command removed by a later CANCEL of its counter comes back
    // when the scrubber reclaims it
    cancelled = cancel_seen[counter] && seq_before(owner, cancel_seq[counter]);
    if (cancelled && (!handle_status_known[handle] || handle_status[handle] == ST_PENDING)) begin
      count_reclaim++;
      if (!handle_status_known[handle])
        ring_outcome[owner[RING_BITS-1:0]] = OUTCOME_RECLAIMED;
    end else if (handle_status_known[handle]) begin
      if (handle_status[handle] != ST_CHAIN_FULL && handle_status[handle] != ST_FANOUT
          && handle_status[handle] != ST_WALK_LIMIT)
        fail($sformatf("df of handle %0d, whose POST %08x completed with status %0d",
                       handle, owner, handle_status[handle]));
    end else begin
      ring_outcome[owner[RING_BITS-1:0]] = OUTCOME_RETURNED;
    end
    schedule_return(handle);
  endtask

  task automatic reply_record(input logic [RPL_BITS-1:0] record);
    logic [31:0] sequence_number;
    logic [1:0]  kind;
    logic [1:0]  expected_kind;
    logic [2:0]  status;
    logic [15:0] tag;
    logic [12:0] counter;
    logic [13:0] handle;
    logic [63:0] value;
    logic        source;
    logic        access;
    logic [RING_BITS-1:0] slot;

    count_reply++;
    sequence_number = record[RPL_SEQ_LSB +: 32];
    kind    = {record[RPL_CANCEL_LSB], record[RPL_KIND_LSB]};
    status  = record[RPL_STATUS_LSB +: 3];
    tag     = record[RPL_TAG_LSB +: 16];
    counter = record[RPL_COUNTER_LSB +: 13];
    handle  = record[RPL_HANDLE_LSB +: 14];
    value   = record[RPL_VALUE_LSB +: 64];
    source  = record[RPL_SOURCE_LSB];
    if (unknown({kind, source, record[78:0]}) || (kind != 2'd0 && unknown(value))) begin
      fail($sformatf("reply record with unknown bits: %h", record));
      return;
    end

    slot = sequence_number[RING_BITS-1:0];
    if (!ring_pending[slot] || ring_seq[slot] != sequence_number) begin
      fail($sformatf("reply %08x for no message awaiting one", sequence_number));
      return;
    end
    ring_pending[slot] = 1'b0;
    outstanding--;
    if (have_reply && seq_before(sequence_number, last_reply))
      fail($sformatf("reply %08x after reply %08x", sequence_number, last_reply));
    have_reply = 1'b1;
    last_reply = sequence_number;

    access = ring_op[slot] == OP_CTR_READ || ring_op[slot] == OP_CTR_WRITE;
    expected_kind = ring_op[slot] == OP_POST ? 2'd0 : (ring_op[slot] == OP_CANCEL ? 2'd2 : 2'd1);
    if (kind != expected_kind || source != access || tag != (access ? 16'd0 : ring_tag[slot])
        || counter != ring_counter[slot] || (kind != 2'd0 && status != ST_PENDING))
      fail($sformatf("reply %08x: kind %0d source %0d status %0d tag %0d counter %0d, message was op %0d tag %0d counter %0d",
                     sequence_number, kind, source, status, tag, counter, ring_op[slot], ring_tag[slot],
                     ring_counter[slot]));

    if (access) begin
      $fwrite(out_fd, "REG %08x %0d %016x\n", sequence_number, counter, value);
      return;
    end
    if (kind == 2'd2) begin
      if (handle > 14'd3072 || value != '0)
        fail($sformatf("CANCEL %08x removed %0d commands, value %h", sequence_number, handle, value));
      $fwrite(out_fd, "CXL %08x %0d %0d\n", sequence_number, tag, handle);
      return;
    end
    if (kind == 2'd1) begin
      $fwrite(out_fd, "CTR %08x %0d %0d %016x\n", sequence_number, tag, counter, value);
      return;
    end

    $fwrite(out_fd, "CPL %08x %0d %0d\n", sequence_number, tag, status);
    if (status > ST_WALK_LIMIT)
      fail($sformatf("completion %08x with status %0d", sequence_number, status));
    else if (status == ST_NO_HANDLE) begin
      if (ring_written[slot])
        fail($sformatf("completion %08x with status 4 for a POST whose descriptor was written", sequence_number));
    end else if (!ring_written[slot]) begin
      fail($sformatf("completion %08x with status %0d before its descriptor write", sequence_number, status));
    end else if (handle != ring_handle[slot]) begin
      fail($sformatf("completion %08x names handle %0d, its descriptor went to %0d",
                     sequence_number, handle, ring_handle[slot]));
    end else if (ring_outcome[slot] == OUTCOME_RELEASED) begin
      if (status > ST_RELEASED)
        fail($sformatf("completion %08x with status %0d for a released command", sequence_number, status));
    end else if (ring_outcome[slot] == OUTCOME_RETURNED) begin
      if (status != ST_CHAIN_FULL && status != ST_FANOUT && status != ST_WALK_LIMIT)
        fail($sformatf("completion %08x with status %0d for a returned handle", sequence_number, status));
    end else if (ring_outcome[slot] == OUTCOME_RECLAIMED) begin
      // A handle returned before its completion, of a POST ahead of a CANCEL
      // of its counter, is a reclaim or a rejected POST's return
      if (status == ST_CHAIN_FULL || status == ST_FANOUT || status == ST_WALK_LIMIT)
        count_reclaim--;
      else if (status != ST_PENDING)
        fail($sformatf("completion %08x with status %0d for a reclaimed handle", sequence_number, status));
    end else if (handle_state[handle] != H_WRITTEN || handle_owner[handle] != sequence_number) begin
      fail($sformatf("completion %08x: handle %0d no longer holds its descriptor", sequence_number, handle));
    end else begin
      handle_status_known[handle] = 1'b1;
      handle_status[handle] = status;
    end
  endtask

  // TRACE LANES
  // Every record is written to the trace file for the comparison with the
  // model. The checks here need no model: the kind fits the lane and the
  // message, and each handle is the one the descriptor store holds.
  task automatic trace_record(input int slice, input int lane, input logic [TRACE_BITS-1:0] record);
    logic [3:0]  kind, detail;
    logic [12:0] counter;
    logic [63:0] value;
    logic [31:0] sequence_number;
    logic [13:0] handle;
    logic [3:0]  op;
    logic [RING_BITS-1:0] slot;
    bit          expect_handle;
    bit          step_walk;

    count_trace[lane]++;
    kind            = record[TRC_KIND_LSB +: 4];
    detail          = record[TRC_DETAIL_LSB +: 4];
    counter         = record[TRC_COUNTER_LSB +: 13];
    value           = record[TRC_VALUE_LSB +: 64];
    sequence_number = record[TRC_SEQ_LSB +: 32];
    handle          = record[TRC_HANDLE_LSB +: 14];
    if (unknown(record)) begin
      fail($sformatf("trace record with unknown bits on slice %0d lane %0d: %h", slice, lane, record));
      return;
    end
    if (trace_fd != 0)
      $fwrite(trace_fd, "TRC %0d %0d %1x %1x %0d %016x %08x\n", slice, lane, kind, detail, counter, value,
              sequence_number);

    slot = sequence_number[RING_BITS-1:0];
    if (ring_seq[slot] != sequence_number) begin
      fail($sformatf("trace record kind %0d on slice %0d for message %08x, which was never taken", kind, slice,
                     sequence_number));
      return;
    end
    op = ring_op[slot];

    // Scrub steps carry the sequence number of the message they follow or of
    // the CANCEL they precede, so their records may follow any message. The
    // WALK of a row step's refill names local counter 0.
    step_walk = kind == TRC_WALK && counter[12:2] == '0;
    if (counter[1:0] != 2'(slice)
        || (kind != TRC_REFILL && kind != TRC_RECLAIM && !step_walk && counter != ring_counter[slot]))
      fail($sformatf("trace record kind %0d of message %08x on slice %0d names counter %0d", kind,
                     sequence_number, slice, counter));
    if (lane == 0) begin
      if (!(op == OP_INC && kind == TRC_PROBE) && !(op == OP_POST && kind == TRC_POST)
          && !(op == OP_READ && kind == TRC_READ && detail == 0)
          && !(op == OP_CTR_READ && kind == TRC_READ && detail == 1)
          && !(op == OP_CTR_WRITE && kind == TRC_WRITE && detail == 0)
          && !(op == OP_CANCEL && kind == TRC_CANCEL && detail[3:1] == '0)
          && !(kind == TRC_RECLAIM && detail[3:1] == '0))
        fail($sformatf("lane 0 record kind %0d detail %0d for message %08x of op %0d", kind, detail,
                       sequence_number, op));
    end else if (!(op == OP_INC && (kind == TRC_WALK || kind == TRC_REFILL))
                 && !(op == OP_POST && (kind == TRC_WALK || kind == TRC_APPEND || kind == TRC_REJECT))
                 && !step_walk && kind != TRC_REFILL) begin
      fail($sformatf("lane 1 record kind %0d for message %08x of op %0d", kind, sequence_number, op));
    end
    if (kind == TRC_CANCEL) begin
      count_cancel_record++;
      if (detail[0])
        count_held++;
    end

    expect_handle = kind == TRC_APPEND || kind == TRC_REJECT || (kind == TRC_POST && detail != 4'(ST_NO_HANDLE));
    if (kind == TRC_RECLAIM) begin
      count_reclaim_record++;
      if (handle_state[handle] != H_WRITTEN || store[handle][12:0] != counter || !cancel_seen[counter]
          || !seq_before(handle_owner[handle], cancel_seq[counter]))
        fail($sformatf("reclaim record of step %08x: handle %0d holds no command of counter %0d posted before its CANCEL",
                       sequence_number, handle, counter));
    end else if (kind == TRC_REFILL) begin
      if (handle_state[handle] != H_WRITTEN || store[handle][12:0] != counter || store[handle][127:64] != value)
        fail($sformatf("refill record of message %08x: handle %0d does not hold a POST of counter %0d at %h",
                       sequence_number, handle, counter, value));
    end else if (expect_handle) begin
      if (!ring_written[slot] || handle != ring_handle[slot])
        fail($sformatf("trace record kind %0d of POST %08x names handle %0d, its descriptor went to %0d", kind,
                       sequence_number, handle, ring_handle[slot]));
    end else if (handle != '0) begin
      fail($sformatf("trace record kind %0d of message %08x names handle %0d", kind, sequence_number, handle));
    end
  endtask

  // FINAL CHECKS
  task automatic final_checks();
    int written, taken, left;
    written = 0;
    taken = 0;
    left = 0;
    if (outstanding != 0)
      fail($sformatf("%0d POSTs or READs without a reply", outstanding));
    for (int handle = 0; handle < HANDLES; handle++) begin
      if (handle_state[handle] == H_TAKEN)
        taken++;
      else if (handle_state[handle] == H_WRITTEN) begin
        written++;
        if (!handle_status_known[handle] || handle_status[handle] != ST_PENDING) begin
          left++;
          if (left <= 4)
            fail($sformatf("handle %0d of POST %08x still held after the drain (status %0d)",
                           handle, handle_owner[handle], handle_status[handle]));
        end
      end
    end
    if (taken != 0)
      fail($sformatf("%0d handles taken and never written", taken));
    if (left != 0)
      fail($sformatf("%0d handles held for no pending command", left));
    $display("tb_engine: %0d commands left pending, %0d handles free", written, free_count + return_count);
  endtask

  task automatic write_stats(input int fd);
    real input_seconds, output_seconds;
    input_seconds = real'(last_input_cycle - first_input_cycle + 1) / 50.0e6;
    output_seconds = real'(last_release_cycle - first_input_cycle + 1) / 50.0e6;
    $fdisplay(fd, "engine_cycles %0d", run_cycle);
    $fdisplay(fd, "input_cycles %0d", last_input_cycle - first_input_cycle + 1);
    $fdisplay(fd, "input_seconds %.6f", input_seconds);
    $fdisplay(fd, "inc_accepted %0d", count_inc);
    $fdisplay(fd, "post_accepted %0d", count_post);
    $fdisplay(fd, "read_accepted %0d", count_read);
    $fdisplay(fd, "access_accepted %0d", count_access);
    $fdisplay(fd, "trace_lane0_records %0d", count_trace[0]);
    $fdisplay(fd, "trace_lane1_records %0d", count_trace[1]);
    $fdisplay(fd, "trace_lost %0d", count_trace[2]);
    $fdisplay(fd, "cancel_accepted %0d", count_cancel);
    $fdisplay(fd, "cancel_records %0d", count_cancel_record);
    $fdisplay(fd, "cancels_held %0d", count_held);
    $fdisplay(fd, "reclaim_returns %0d", count_reclaim);
    $fdisplay(fd, "reclaim_records %0d", count_reclaim_record);
    $fdisplay(fd, "return_queue_high %0d", return_high);
    $fdisplay(fd, "releases %0d", count_release);
    $fdisplay(fd, "replies %0d", count_reply);
    if (first_input_cycle >= 0) begin
      $fdisplay(fd, "inc_rate_per_s %.0f", real'(count_inc) / input_seconds);
      $fdisplay(fd, "post_rate_per_s %.0f", real'(count_post) / input_seconds);
      $fdisplay(fd, "release_rate_per_s %.0f", real'(count_release) / output_seconds);
    end
    $fdisplay(fd, "ingress_stall_cycles %0d", in_stalls);
    if (scheduled) begin
      $fdisplay(fd, "schedule_input_cycles %0d", last_input_cycle - schedule_start + 1);
      $fdisplay(fd, "schedule_inc_rate_per_s %.0f", real'(count_inc - schedule_inc) * 50.0e6 /
                real'(last_input_cycle - schedule_start + 1));
      $fdisplay(fd, "schedule_post_rate_per_s %.0f", real'(count_post - schedule_post) * 50.0e6 /
                real'(last_input_cycle - schedule_start + 1));
    end
    $fdisplay(fd, "schedule_lag_max_cycles %0d", lag_max);
    $fdisplay(fd, "schedule_lag_end_cycles %0d", lag);
    $fdisplay(fd, "latency_releases %0d", latency_count);
    $fdisplay(fd, "latency_max_cycles %0d", latency_max);
    $fdisplay(fd, "latency_from_schedule_max_cycles %0d", scheduled_max);
    $fdisplay(fd, "latency_from_schedule_over_100_cycles %0d", scheduled_late);
    if (latency_count > 0)
      $fdisplay(fd, "latency_mean_cycles %.2f", real'(latency_sum) / real'(latency_count));
    $fdisplay(fd, "latency_unknown %0d", latency_unknown);
    $fdisplay(fd, "immediate_latency_max_cycles %0d", immediate_max);
    for (int bin = 0; bin < HISTOGRAM; bin++)
      if (latency_bins[bin] != 0)
        $fdisplay(fd, "latency_bin %0d %0d %0d", bin * BIN_CYCLES,
                  bin == HISTOGRAM - 1 ? -1 : bin * BIN_CYCLES + BIN_CYCLES - 1, latency_bins[bin]);
  endtask

  // START
  initial begin
    if (!$value$plusargs("traffic=%s", traffic_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("tb_engine: FAIL (+traffic=PATH and +out=PATH are required)");
      $fatal(1, "tb_engine: FAIL");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("hdl_gap=%d", hdl_gap));
    void'($value$plusargs("ret_delay=%d", return_delay));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("quiet=%d", quiet_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("init_timeout=%d", init_timeout));
    void'($value$plusargs("progress=%d", progress_cycles));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("handles=%d", handle_limit));
    void'($value$plusargs("rel_interval=%d", rel_interval));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    catch_up = $test$plusargs("catchup");
    if (handle_limit < 1 || handle_limit > HANDLES)
      handle_limit = HANDLES;
    if (!$value$plusargs("stats=%s", stats_path))
      stats_path = "";
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if ($value$plusargs("rel_hold=%s", hold_text)) begin
      hold_period = 0;
      if ($sscanf(hold_text, "%d:%d:%d", hold_start, hold_length, hold_period) < 2) begin
        $display("tb_engine: FAIL (+rel_hold=START:LEN[:PERIOD])");
        $fatal(1, "tb_engine: FAIL");
      end
    end
    if (hdl_gap < 0)
      hdl_gap = stall;
    rng_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;

    out_fd = $fopen(out_path, "w");
    trace_fd = 0;
    if ($value$plusargs("trace=%s", trace_path))
      trace_fd = $fopen(trace_path, "w");
    traffic_fd = $fopen(traffic_path, "r");
    if (traffic_fd == 0 || out_fd == 0) begin
      $display("tb_engine: FAIL (cannot open %s or %s)", traffic_path, out_path);
      $fatal(1, "tb_engine: FAIL");
    end

    clear_state();
    fetch();
    next_seq = cfg_seq_start;

    // Run the clocks for a while before the reset, so that the engine's own
    // reset synchronizers have left their initial state and every
    // asynchronous reset sees a falling edge.
    repeat (30) @(posedge clk_src);
    #(CLK_SRC_HALF / 2) rst_n = 1'b0;
    repeat (10) @(posedge clk_src);
    @(negedge clk_src);
    rst_n = 1'b1;
    started = 1'b1;
  end

  // MID-TRAFFIC RESET
  // The engine restarts empty and the descriptor store with it, so the
  // traffic file is replayed from its start and the result file rewritten.
  always @(posedge reset_request) begin
    #(CLK_SRC_HALF / 2) rst_n = 1'b0;
    $display("tb_engine: engine reset at cycle %0d", cycle);
    repeat (10) @(posedge clk_src);
    clear_state();
    $fclose(out_fd);
    out_fd = $fopen(out_path, "w");
    if (trace_fd != 0) begin
      $fclose(trace_fd);
      trace_fd = $fopen(trace_path, "w");
    end
    void'($rewind(traffic_fd));
    traffic_eof = 1'b0;
    messages_started = 1'b0;
    line_number = 0;
    fetch();
    next_seq = cfg_seq_start;
    @(negedge clk_src);
    rst_n = 1'b1;
    reset_request = 1'b0;
  end

  task automatic clear_state();
    // Shuffle the free list so that handles are reused out of order.
    for (int handle = 0; handle < HANDLES; handle++) begin
      free_queue[handle] = 14'(handle);
      handle_state[handle] = H_FREE;
      handle_status_known[handle] = 1'b0;
    end
    for (int index = HANDLES - 1; index > 0; index--) begin
      int other;
      logic [13:0] swap;
      other = int'(random_word() % (index + 1));
      swap = free_queue[index];
      free_queue[index] = free_queue[other];
      free_queue[other] = swap;
    end
    free_head = 0;
    free_count = handle_limit;
    offered = 0;
    return_head = 0;
    return_count = 0;
    last_due = 0;
    for (int slot = 0; slot < RING; slot++) begin
      ring_pending[slot] = 1'b0;
      ring_seq[slot] = '1;
    end
    outstanding = 0;
    post_head = 0;
    post_count = 0;
    lane_valid = 2'b00;
    gap_left = 0;
    lag = 0;
    scheduled = 1'b0;
    hold_pending = -1;
    have_release = 1'b0;
    have_reply = 1'b0;
    rel_held = 1'b0;
    rpl_held = 1'b0;
    dw_held = 1'b0;
    df_held = 1'b0;
    initialised = 1'b0;
    input_done = 1'b0;
    idle_cycles = 0;
    quiet = 0;
    in_valid <= 2'b00;
    hdl_valid <= 2'b00;
    for (int bin = 0; bin < HISTOGRAM; bin++)
      latency_bins[bin] = 0;
  endtask

  // CYCLE
  always @(posedge eng_clk) begin
    if (started && rst_n && !finished && !reset_request)
      step();
  end

`ifdef VERILATOR
`ifndef TB_NETLIST
  // RELEASE HORIZON CHECK
  // Every message in a slice that can still push a release record must be at
  // or after the release horizon that the slice shows in the same cycle. An S2
  // POST is judged by its own compare, and the FIFO head counts always.
  for (genvar slice = 0; slice < 4; slice++) begin : g_horizon_check
    always @(posedge eng_clk) begin
      logic [31:0] shown;
      shown = dut.g_slice[slice].slice_unit.release_horizon;
      if (started && rst_n && !finished && !reset_request && dut.g_slice[slice].slice_unit.init_done) begin
        if (dut.g_slice[slice].slice_unit.ingress_valid)
          horizon_check(slice, "FIFO head", dut.g_slice[slice].slice_unit.ingress_head[31:0], shown);
        if (dut.g_slice[slice].slice_unit.s2_valid
            && (dut.g_slice[slice].slice_unit.s2.op == 2'(OP_INC) || dut.g_slice[slice].slice_unit.s2.immediate))
          horizon_check(slice, "S2", dut.g_slice[slice].slice_unit.s2.seq, shown);
        if (dut.g_slice[slice].slice_unit.s3_may_release)
          horizon_check(slice, "S3", dut.g_slice[slice].slice_unit.s3.seq, shown);
        if (dut.g_slice[slice].slice_unit.s4_may_release)
          horizon_check(slice, "S4", dut.g_slice[slice].slice_unit.s4.seq, shown);
        if (dut.g_slice[slice].slice_unit.s5_may_release)
          horizon_check(slice, "S5", dut.g_slice[slice].slice_unit.s5.seq, shown);
        if (dut.g_slice[slice].slice_unit.s6_may_release)
          horizon_check(slice, "S6", dut.g_slice[slice].slice_unit.s6.seq, shown);
      end
    end
  end

  // ONE FILL IN S6
  // S5's way changes and the walker's refill share one fill in S6, which is
  // exact only while the walker's pending step never falls in the first S6
  // cycle.
  for (genvar slice = 0; slice < 4; slice++) begin : g_fill_check
    always @(posedge eng_clk)
      if (started && rst_n && !finished && !reset_request && dut.g_slice[slice].slice_unit.pending_valid
          && ((dut.g_slice[slice].slice_unit.s6_phase == 2'd0) != (inject == "fill_first")))
        fail($sformatf("slice %0d walker's pending step in the first S6 cycle", slice));
  end

  // RETURN QUEUE HIGH-WATER MARK
  for (genvar slice = 0; slice < 4; slice++) begin : g_return_high
    always @(posedge eng_clk)
      if (started && rst_n && int'(dut.g_slice[slice].slice_unit.return_queue.count) > return_high)
        return_high = int'(dut.g_slice[slice].slice_unit.return_queue.count);
  end

  task automatic horizon_check(input int slice, input string stage, input logic [31:0] seq, input logic [31:0] shown);
    if (inject == "horizon_ahead")
      shown = shown + 32'd1;
    if (seq_before(seq, shown))
      fail($sformatf("slice %0d release horizon %08x passed message %08x in %s, which can still release",
                     slice, shown, seq, stage));
  endtask
`endif
`endif

  task automatic step();
    logic         obs_init_done, obs_in_ready, obs_dw_valid, obs_df_valid, obs_rel_valid, obs_rpl_valid;
    logic [1:0]   obs_take;
    logic [13:0]  obs_dw_handle, obs_df_handle;
    logic [255:0] obs_dw_data;
    logic [74:0]  obs_rel_data;
    logic [RPL_BITS-1:0] obs_rpl_data;
    logic [2*SLICES-1:0] obs_trc_valid;
    logic [2*SLICES*TRACE_BITS-1:0] obs_trc_data;
    logic [SLICES-1:0] obs_trc_lost;
    bit           progress, rel_go, rpl_go, dw_go, df_go, in_go, holding;

    cycle++;
    obs_init_done = init_done;
    obs_in_ready  = in_ready;
    obs_take      = hdl_take;
    obs_dw_valid  = dw_valid;
    obs_dw_handle = dw_handle;
    obs_dw_data   = dw_data;
    obs_df_valid  = df_valid;
    obs_df_handle = df_handle;
    obs_rel_valid = rel_valid;
    obs_rel_data  = rel_data;
    obs_rpl_valid = rpl_valid;
    obs_rpl_data  = rpl_data;
    obs_trc_valid = trc_valid;
    obs_trc_data  = trc_data;
    obs_trc_lost  = trc_lost;

    // Deliberate faults, one per run, to see each check fail.
    if (inject == "no_init")
      obs_init_done = 1'b0;
    if (inject == "early" && !initialised && cycle == 20 && hdl_valid[0] && injected == 0) begin
      obs_take = 2'b01;
      injected = 1;
    end
    if (inject != "" && initialised && run_cycle > 100 && injected == 0) begin
      if (inject == "init_drop") begin
        obs_init_done = 1'b0;
        injected = 1;
      end else if (inject == "reply_seq" && obs_rpl_valid && rpl_ready) begin
        obs_rpl_data[RPL_SEQ_LSB + 4] = ~obs_rpl_data[RPL_SEQ_LSB + 4];
        injected = 1;
      end else if (inject == "x_control") begin
        obs_rel_valid = 1'bx;
        injected = 1;
      end else if (inject == "x_data" && obs_rpl_valid && rpl_ready) begin
        obs_rpl_data[40] = 1'bx;
        injected = 1;
      end else if (inject == "hold" && rel_held) begin
        obs_rel_data[REL_STAMP_LSB] = ~obs_rel_data[REL_STAMP_LSB];
        injected = 1;
      end else if (inject == "take_lane1" && hdl_valid == 2'b11 && obs_take == 2'b00) begin
        obs_take = 2'b10;
        injected = 1;
      end else if (inject == "write_twice" && obs_dw_valid && dw_ready) begin
        descriptor_write(obs_dw_handle, obs_dw_data);
        injected = 1;
      end else if (inject == "release_twice" && obs_rel_valid && rel_ready) begin
        release_record(obs_rel_data);
        injected = 1;
      end else if (inject == "release_counter" && obs_rel_valid && rel_ready) begin
        obs_rel_data[REL_COUNTER_LSB] = ~obs_rel_data[REL_COUNTER_LSB];
        injected = 1;
      end else if (inject == "release_early" && obs_rel_valid && rel_ready) begin
        obs_rel_data[REL_TRIGGER_LSB +: 32] = handle_owner[obs_rel_data[REL_HANDLE_LSB +: 14]] - 32'd1;
        injected = 1;
      end else if (inject == "release_as_df" && obs_rel_valid && rel_ready && df_ready && !obs_df_valid && !df_held) begin
        obs_rel_valid = 1'b0;
        obs_df_valid = 1'b1;
        obs_df_handle = obs_rel_data[REL_HANDLE_LSB +: 14];
        injected = 1;
      end else if (inject == "trace_lost") begin
        obs_trc_lost[3] = 1'b1;
        injected = 1;
      end else if (inject == "trace_handle" && obs_trc_valid[0]
                   && obs_trc_data[TRC_KIND_LSB +: 4] == TRC_POST) begin
        obs_trc_data[TRC_HANDLE_LSB] = ~obs_trc_data[TRC_HANDLE_LSB];
        injected = 1;
      end else if (inject == "reply_tag" && obs_rpl_valid && rpl_ready) begin
        obs_rpl_data[RPL_TAG_LSB] = ~obs_rpl_data[RPL_TAG_LSB];
        injected = 1;
      end else if (inject == "reply_handle" && obs_rpl_valid && rpl_ready && !obs_rpl_data[RPL_KIND_LSB]) begin
        obs_rpl_data[RPL_HANDLE_LSB] = ~obs_rpl_data[RPL_HANDLE_LSB];
        injected = 1;
      end else if (inject == "lose_df" && obs_df_valid && df_ready) begin
        obs_df_valid = 1'b0;
        injected = 1;
      end else if (inject == "lose_reply" && obs_rpl_valid && rpl_ready) begin
        obs_rpl_valid = 1'b0;
        injected = 1;
      end else if (inject == "stuck") begin
        injected = run_cycle > 1000 ? 1 : 0;
      end
    end

    // RESET AND INIT
    if (unknown({obs_init_done, obs_in_ready, obs_take, obs_dw_valid, obs_df_valid, obs_rel_valid, obs_rpl_valid}))
      fail($sformatf("unknown control output: init_done %b in_ready %b hdl_take %b dw_valid %b df_valid %b rel_valid %b rpl_valid %b",
                     obs_init_done, obs_in_ready, obs_take, obs_dw_valid, obs_df_valid, obs_rel_valid, obs_rpl_valid));
    if (initialised && obs_init_done !== 1'b1)
      fail("init_done dropped");
    if (!initialised && obs_init_done === 1'b1) begin
      initialised = 1'b1;
      $display("tb_engine: init_done after %0d cycles", cycle);
    end
    if (!initialised) begin
      if ((obs_rel_valid && rel_ready) || (obs_rpl_valid && rpl_ready) || (obs_dw_valid && dw_ready) ||
          (obs_df_valid && df_ready) || obs_take != 2'b00 || (lane_valid[0] && obs_in_ready))
        fail("transfer before init_done");
      if (cycle > init_timeout) begin
        fail($sformatf("no init_done after %0d cycles", cycle));
        abort = 1'b1;
      end
    end

    // HOLD RULES
    if (rel_held && (obs_rel_valid !== 1'b1 || obs_rel_data !== rel_held_data))
      fail($sformatf("rel_valid or rel_data changed before the transfer: %h, was %h", obs_rel_data, rel_held_data));
    if (rpl_held && (obs_rpl_valid !== 1'b1 || obs_rpl_data !== rpl_held_data))
      fail($sformatf("rpl_valid or rpl_data changed before the transfer: %h, was %h", obs_rpl_data, rpl_held_data));
    if (dw_held && (obs_dw_valid !== 1'b1 || {obs_dw_handle, obs_dw_data} !== dw_held_data))
      fail("dw_valid, dw_handle or dw_data changed before the transfer");
    if (df_held && (obs_df_valid !== 1'b1 || obs_df_handle !== df_held_data))
      fail("df_valid or df_handle changed before the transfer");

    // TRANSFERS
    in_go  = lane_valid[0] && obs_in_ready === 1'b1;
    rel_go = obs_rel_valid === 1'b1 && rel_ready;
    rpl_go = obs_rpl_valid === 1'b1 && rpl_ready;
    dw_go  = obs_dw_valid === 1'b1 && dw_ready;
    df_go  = obs_df_valid === 1'b1 && df_ready;
    progress = in_go || rel_go || rpl_go || dw_go || df_go || obs_take != 2'b00;
    // The schedule starts at the first GAP line, so a prefill offered back
    // to back ahead of it adds no lag.
    if (initialised && lane_valid[0] && !in_go) begin
      in_stalls++;
      if (scheduled)
        lag++;
      if (lag > lag_max)
        lag_max = lag;
    end

    if (obs_take != 2'b00)
      take_handles(obs_take);
    if (in_go)
      for (int lane = 0; lane < 2; lane++)
        if (lane_valid[lane])
          accept_message(lane_op[lane], lane_words[lane]);
    // Releases and returns go first, so a descriptor written in the same
    // cycle as its release or return does not count as written before it.
    if (rel_go) begin
      release_record(obs_rel_data);
      last_release_transfer = cycle;
    end
    if (df_go)
      handle_return(obs_df_handle);
    if (dw_go)
      descriptor_write(obs_dw_handle, obs_dw_data);
    if (rpl_go)
      reply_record(obs_rpl_data);

    // TRACE
    if (unknown({obs_trc_valid, obs_trc_lost}))
      fail($sformatf("unknown trace control output: trc_valid %b trc_lost %b", obs_trc_valid, obs_trc_lost));
    else if (initialised) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < 2; lane++)
          if (obs_trc_valid[2*slice + lane])
            trace_record(slice, lane, obs_trc_data[TRACE_BITS*(2*slice + lane) +: TRACE_BITS]);
        if (obs_trc_lost[slice]) begin
          count_trace[2]++;
          fail($sformatf("slice %0d lost a lane 1 trace record", slice));
        end
      end
    end else if (obs_trc_valid != '0 || obs_trc_lost != '0) begin
      fail("trace record before init_done");
    end

    rel_held = obs_rel_valid === 1'b1 && !rel_ready;
    rel_held_data = obs_rel_data;
    rpl_held = obs_rpl_valid === 1'b1 && !rpl_ready;
    rpl_held_data = obs_rpl_data;
    dw_held = obs_dw_valid === 1'b1 && !dw_ready;
    dw_held_data = {obs_dw_handle, obs_dw_data};
    df_held = obs_df_valid === 1'b1 && !df_ready;
    df_held_data = obs_df_handle;

    // HANDLE RETURNS
    while (return_count > 0 && return_due[return_head] <= cycle) begin
      handle_state[return_handle[return_head]] = H_FREE;
      free_queue[(free_head + free_count) % HANDLES] = return_handle[return_head];
      free_count++;
      return_head = (return_head + 1) % HANDLES;
      return_count--;
    end

    // NEXT INGRESS OFFER
    if ((!lane_valid[0] || in_go) && inject != "no_init") begin
      lane_valid = 2'b00;
      if (gap_left > 0)
        gap_left--;
      else begin
        // With +catchup the stream keeps its GAP schedule as a link with a
        // receive FIFO would: cycles lost to ingress stalls come out of the
        // following gaps.
        while (look_kind == LOOK_GAP) begin
          if (!scheduled) begin
            scheduled = 1'b1;
            schedule_start = cycle;
            schedule_inc = count_inc;
            schedule_post = count_post;
          end
          if (catch_up && lag > 0) begin
            if (lag >= look_gap) begin
              lag -= look_gap;
            end else begin
              gap_left += look_gap - lag;
              lag = 0;
            end
          end else begin
            gap_left += look_gap;
          end
          fetch();
        end
        if (gap_left > 0)
          gap_left--;
        else
          for (int lane = 0; lane < 2; lane++)
            if (look_kind == LOOK_MSG) begin
              if (hold_pending >= 0) begin
                hold_start = run_cycle + 1;
                hold_length = hold_pending;
                hold_period = 0;
                hold_pending = -1;
              end
              lane_valid[lane] = 1'b1;
              lane_op[lane] = look_op;
              lane_words[lane] = look_words;
              fetch();
            end
      end
      if (look_kind == LOOK_EOF && lane_valid == 2'b00 && gap_left == 0)
        input_done = 1'b1;
    end

    // NEXT HANDLE OFFER
    if (!chance(hdl_gap) && inject != "no_init")
      offered = free_count < 2 ? free_count : 2;

    // NEXT READIES
    if (initialised)
      run_cycle++;
    holding = hold_start >= 0 && run_cycle >= hold_start &&
              (hold_period > 0 ? ((run_cycle - hold_start) % hold_period) < hold_length
                               : (run_cycle - hold_start) < hold_length);
    if (holding)
      held_cycles++;
    in_valid <= lane_valid;
    in_data <= {lane_words[1], lane_words[0]};
    hdl_valid <= offered == 2 ? 2'b11 : offered == 1 ? 2'b01 : 2'b00;
    hdl_handle <= {free_queue[(free_head + 1) % HANDLES], free_queue[free_head]};
    hdl_empty <= free_count == 0;
    if (inject == "stuck" && injected != 0) begin
      rel_ready <= 1'b0;
      rpl_ready <= 1'b0;
      dw_ready <= 1'b0;
      df_ready <= 1'b0;
    end else begin
      rel_ready <= !holding && !chance(stall) && cycle + 1 - last_release_transfer >= rel_interval;
      rpl_ready <= !chance(stall);
      dw_ready <= !chance(stall);
      df_ready <= !chance(stall);
    end

    if (progress_cycles > 0 && run_cycle % progress_cycles == 0 && initialised) begin
      $display("tb_engine: cycle %0d, %0d messages in, %0d releases, %0d replies", run_cycle,
               count_inc + count_post + count_read + count_access, count_release, count_reply);
      $fflush();
    end

    if (reset_at >= 0 && run_cycle == reset_at && initialised) begin
      reset_at = -1;
      reset_request = 1'b1;
      return;
    end

    // END AND TIME-OUT
    if (progress)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (obs_rel_valid === 1'b1 || obs_rpl_valid === 1'b1 || obs_dw_valid === 1'b1 || obs_df_valid === 1'b1)
      quiet = 0;
    else
      quiet++;
    if (initialised && input_done && outstanding == 0 && quiet >= quiet_cycles) begin
      final_checks();
      finish_run();
    end else if (initialised && idle_cycles >= timeout && !(input_done && outstanding == 0)) begin
      fail($sformatf("no transfer for %0d cycles (%0d replies outstanding, %0d POSTs unwritten, input %0s)",
                     idle_cycles, outstanding, post_count, input_done ? "done" : "pending"));
      finish_run();
    end else if (abort) begin
      finish_run();
    end
  endtask

endmodule
