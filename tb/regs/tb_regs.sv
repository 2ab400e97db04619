// Unit testbench of the register file with stub link, engine, egress and trace unit.
`timescale 1ns / 1ps

module tb_regs;
  import toe_pkg::*;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic eng_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic lock_ok = 1'b1;
  logic [1:0] kept_sync = '0;
  logic kept_rst_n;

  always #10 clk = !clk;

  // The sequencer clears the kept registers through two plain eng_clk flops.
  always @(posedge clk) kept_sync <= {kept_sync[0], ref_rst_n && lock_ok};

  assign kept_rst_n = kept_sync[1];

  // DEVICE UNDER TEST
  logic                  bus_valid = 1'b0;
  logic                  bus_write = 1'b0;
  logic [15:0]           bus_addr = '0;
  logic [31:0]           bus_wdata = '0;
  logic                  bus_kept_write;
  logic                  bus_done;
  logic [31:0]           bus_rdata;
  logic [2:0]            bus_status;
  logic                  trc_bus_valid;
  logic                  trc_bus_write;
  logic [7:0]            trc_bus_addr;
  logic [31:0]           trc_bus_wdata;
  logic                  trc_bus_done = 1'b0;
  logic [31:0]           trc_bus_rdata = '0;
  logic [1:0]            trace_state = 2'd2;
  logic                  trace_lost = 1'b0;
  logic [SEQ_BITS-1:0]   cfg_seq_start;
  logic [LIMIT_BITS-1:0] cfg_fanout_limit;
  logic [LIMIT_BITS-1:0] cfg_chain_limit;
  logic                  init_done = 1'b1;
  logic [1:0]            link_in_valid = '0;
  logic                  link_in_ready;
  logic [511:0]          link_in_data = '0;
  logic [1:0]            in_valid;
  logic                  in_ready = 1'b0;
  logic [511:0]          in_data;
  logic                  tx_msg_valid = 1'b0;
  logic                  tx_msg_ready = 1'b0;
  logic [3:0]            tx_msg_op = '0;
  logic [2:0]            tx_msg_status = '0;
  logic [SEQ_BITS-1:0]   tx_msg_trigger = '0;
  logic [PENDING_BITS-1:0] tx_msg_removed = '0;
  logic [SLICES-1:0]     stat_hold_step = '0;
  logic                  ctr_reply_valid = 1'b0;
  logic [VALUE_BITS-1:0] ctr_reply_value = '0;
  logic                  link_up = 1'b1;
  logic                  rx_aligned = 1'b0;
  logic                  rx_clock_lost = 1'b0;
  logic                  rx_framing_error = 1'b0;
  logic [31:0]           loss_count = '0;
  logic [31:0]           framing_errors = '0;
  logic [31:0]           retrain_count = '0;
  logic [71:0]           lane_taps = 72'h99_8877_6655_4433_2211;
  logic [31:0]           lane_slips = '0;
  logic [31:0]           lane_check_failures = '0;
  logic [23:0]           lane_state = 24'h5A_9126;
  logic                  status_clear;
  logic                  handshake_timeout = 1'b0;

  toe_regs dut (.eng_clk(clk), .*);

  // CHECKS
  // Every check belongs to a named group. A planted bad input (+plant=group)
  // must make its own group fail.
  string plant = "";
  string groups [$] = '{"reset_values", "access", "kept", "first_cycle", "no_register", "busy",
                        "counter_access", "ingress_order", "counts", "sticky", "latency",
                        "cancels", "removed", "hold_steps"};
  int    failures [string];
  int    checks [string];

  initial begin
    void'($value$plusargs("plant=%s", plant));
    foreach (groups[index]) begin
      failures[groups[index]] = 0;
      checks[groups[index]] = 0;
    end
  end

  function automatic void check(input string group, input bit ok, input string message);
    checks[group]++;
    if (!ok) begin
      failures[group]++;
      if (failures[group] <= 5)
        $display("%0t FAIL %s: %s", $realtime, group, message);
    end
  endfunction

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // MODEL STATE
  logic [1:0]   shown_valid = '0;
  logic [511:0] shown_data;
  bit           shown_untaken = 1'b0;
  int           counts_inc = 0;
  int           counts_post = 0;
  int           counts_read = 0;
  int           counts_cancel = 0;
  int           sent_removed = 0;
  int           hold_steps = 0;
  bit           tracking = 1'b0;
  bit           start_held;
  int           links_after_start;
  logic [12:0]  expected_counter;
  logic [63:0]  expected_value;
  bit           expected_write;
  logic [31:0]  next_number;
  longint       start_cycle [logic [31:0]];
  int           sent_release = 0;
  int           sent_reject [6] = '{0, 0, 0, 0, 0, 0};
  logic [2:0]   model_shift = 3'd2;
  longint       model_maximum = 0;
  int           model_samples = 0;
  int           model_skipped = 0;
  int           model_histogram [32];
  int           tx_percent = 100;
  int           model_loss = 0;
  int           model_retrain = 0;
  int           model_framing = 0;
  int           model_slips = 0;
  int           model_failures = 0;

  // BUS
  int          bus_outstanding = 0;
  int          done_count = 0;
  logic [31:0] done_rdata;
  logic [2:0]  done_status;

  always @(posedge clk) begin
    if (bus_valid && eng_rst_n)
      bus_outstanding++;
    if (bus_done) begin
      done_count++;
      done_rdata  = bus_rdata;
      done_status = bus_status;
      if (bus_outstanding == 0)
        check("access", 0, "bus_done without an access");
      else
        bus_outstanding--;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [2:0] status);
    int start;
    int waited;
    start = done_count;
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge clk);
    bus_valid = 1'b0;
    waited = 0;
    while (done_count == start && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (done_count == start) begin
      check("access", 0, $sformatf("no bus_done for address 0x%03h", address));
      rdata  = 'x;
      status = 'x;
    end else begin
      rdata  = done_rdata;
      status = done_status;
    end
    bus_write = 1'b0;
    bus_addr  = 16'hFFFF;
    bus_wdata = 32'hDEAD_0000;
  endtask

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  task automatic read_expect(input string group, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic [2:0]  status;
    access(1'b0, address, 32'd0, rdata, status);
    check(group, status == 3'd0 && rdata === expected,
          $sformatf("read 0x%03h gave %s status %0d, expected %s", address, hex(rdata), status, hex(expected)));
  endtask

  task automatic write_expect(input string group, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] expected_status);
    logic [31:0] rdata;
    logic [2:0]  status;
    access(1'b1, address, data, rdata, status);
    check(group, status == expected_status,
          $sformatf("write 0x%03h gave status %0d, expected %0d", address, status, expected_status));
  endtask

  // TRACE UNIT STUB
  int          trace_accesses = 0;
  int          trace_countdown = 0;
  logic [7:0]  trace_last_addr;
  logic [31:0] trace_last_wdata;
  logic        trace_last_write;

  always @(negedge clk) begin
    trc_bus_done  = 1'b0;
    trc_bus_rdata = 32'hDEAD_DEAD;
    if (trace_countdown > 0) begin
      trace_countdown--;
      if (trace_countdown == 0) begin
        check("access", trc_bus_addr == trace_last_addr && trc_bus_wdata == trace_last_wdata,
              "trace bus address or data changed before trc_bus_done");
        trc_bus_done  = 1'b1;
        trc_bus_rdata = {8'hC5, 16'd0, trace_last_addr};
      end
    end
  end

  // LINK SOURCE
  // Each pair holds one or two messages. Word 3 of a message carries its link
  // index, word 2 its lane within the pair.
  int  link_sent = 0;
  int  link_queued = 0;
  int  link_next_taken = 0;
  int  link_percent = 0;
  bit  link_showing = 1'b0;
  int  pair_first;
  int  pair_size;
  logic [3:0] link_ops [$];

  function automatic logic [255:0] link_message(input int index, input int lane, input logic [3:0] op);
    logic [255:0] message;
    message = '0;
    message[HDR_OP_LSB +: 4] = op;
    message[HDR_COUNTER_LSB +: COUNTER_BITS] = COUNTER_BITS'(index);
    message[128 +: 32] = 32'(lane);
    message[192 +: 32] = 32'(index);
    return message;
  endfunction

  function automatic logic [3:0] random_op();
    case ($urandom_range(7))
      0, 1, 2: return OP_INC;
      3, 4:    return OP_POST;
      5, 6:    return OP_READ;
      default: return OP_CANCEL;
    endcase
  endfunction

  task automatic queue_link(input int count, input logic [3:0] op);
    for (int index = 0; index < count; index++)
      link_ops.push_back(op == 4'hF ? random_op() : op);
    link_queued += count;
  endtask

  bit link_taken = 1'b0;
  bit link_dropped = 1'b0;

  always @(negedge clk) begin
    if (link_taken) begin
      link_in_valid = '0;
      link_showing  = 1'b0;
      link_taken    = 1'b0;
    end
    if (!link_showing && link_ops.size() > 0 && $urandom_range(99) < link_percent) begin
      pair_size = (link_ops.size() >= 2 && $urandom_range(1) == 1) ? 2 : 1;
      pair_first = link_sent;
      link_in_data = '0;
      for (int lane = 0; lane < pair_size; lane++)
        link_in_data[256*lane +: 256] = link_message(pair_first + lane, lane, link_ops[lane]);
      link_in_valid = (pair_size == 2) ? 2'b11 : 2'b01;
      link_showing = 1'b1;
    end else if (plant == "ingress_order" && !link_dropped && link_showing && shown_untaken
                 && in_data == link_in_data) begin
      // planted: the link withdraws a message that the engine has not taken
      link_in_valid = 2'b00;
      link_showing  = 1'b0;
      link_dropped  = 1'b1;
    end
  end

  // ENGINE STUB
  int          ready_percent = 100;
  bit          reply_hold = 1'b0;
  int          ctr_taken = 0;
  int          ctr_replied = 0;
  logic [63:0] counter_model [8192];
  longint      reply_due [$];
  logic [12:0] reply_id [$];

  initial
    foreach (counter_model[index])
      counter_model[index] = 64'(index) * 64'h0001_0000_0001;

  always @(negedge clk) begin
    in_ready = eng_rst_n && ($urandom_range(99) < ready_percent);
    ctr_reply_valid = 1'b0;
    ctr_reply_value = 'x;
    if (reply_due.size() > 0 && cycle >= reply_due[0] && !reply_hold) begin
      ctr_reply_valid = 1'b1;
      ctr_reply_value = counter_model[reply_id[0]] + ((plant == "counter_access") ? 64'd1 : 64'd0);
      void'(reply_due.pop_front());
      void'(reply_id.pop_front());
      ctr_replied++;
    end
  end

  // MONITOR
  // One process, so that the messages taken in a cycle are numbered before
  // a release of the same cycle is measured.

  always @(posedge clk) begin
    if (!eng_rst_n) begin
      shown_untaken = 1'b0;
      tracking = 1'b0;
    end else begin
      // a valid shown and not taken must stay unchanged
      if (shown_untaken)
        check("ingress_order", in_valid == shown_valid && in_data[255:0] == shown_data[255:0]
              && (!shown_valid[1] || in_data[511:256] == shown_data[511:256]),
              "engine-side valid or data changed before the transfer");

      if (link_showing && link_in_valid[0] && link_in_ready) begin
        for (int lane = 0; lane < pair_size; lane++)
          void'(link_ops.pop_front());
        link_sent += pair_size;
        link_taken = 1'b1;
      end

      if (in_valid[0] && in_ready) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (in_valid[lane]) begin
            logic [255:0] message;
            logic [3:0]   op;
            message = in_data[256*lane +: 256];
            op = message[HDR_OP_LSB +: 4];
            start_cycle[next_number] = cycle;
            next_number++;
            if (op == OP_CTR_READ || op == OP_CTR_WRITE) begin
              ctr_taken++;
              check("counter_access", lane == 0 && in_valid == 2'b01, "counter access not alone on lane 0");
              check("counter_access", message[12:0] == expected_counter
                    && (op == OP_CTR_WRITE) == expected_write
                    && message[255:64] == (expected_write ? {128'd0, expected_value} : 192'd0)
                    && message[59:13] == '0,
                    $sformatf("counter access message %h", message));
              check("counter_access", tracking && links_after_start <= (start_held ? 1 : 0),
                    $sformatf("%0d link transfers passed the counter access", links_after_start));
              tracking = 1'b0;
              if (op == OP_CTR_WRITE)
                counter_model[message[12:0]] = message[64 +: 64];
              reply_due.push_back(cycle + longint'($urandom_range(12, 3)));
              reply_id.push_back(message[12:0]);
            end else begin
              int index;
              index = int'(message[192 +: 32]);
              check("ingress_order", index == link_next_taken,
                    $sformatf("link message %0d taken, expected %0d", index, link_next_taken));
              check("ingress_order", int'(message[128 +: 32]) == lane, "link message moved to another lane");
              link_next_taken = index + 1;
              if (tracking && lane == 0)
                links_after_start++;
              if (op == OP_INC) counts_inc++;
              if (op == OP_POST) counts_post++;
              if (op == OP_READ) counts_read++;
              // planted: CANCELs counted on lane 0 only
              if (op == OP_CANCEL && (lane == 0 || plant != "cancels")) counts_cancel++;
            end
          end
        end
      end

      // a counter access starts in this cycle: at most a link message
      // already shown and not taken may go ahead of it
      if (bus_valid && bus_write && bus_addr == 16'h08C && (bus_wdata == 32'd1 || bus_wdata == 32'd2)
          && !dut.access_busy) begin
        tracking = 1'b1;
        start_held = in_valid[0] && !in_ready;
        links_after_start = 0;
      end

      shown_untaken = in_valid[0] && !in_ready;
      shown_valid   = in_valid;
      shown_data    = in_data;

      if (tx_msg_valid && tx_msg_ready) begin
        if (tx_msg_op == OP_RELEASE) begin
          logic [31:0] newest;
          logic [31:0] trigger;
          sent_release++;
          newest  = next_number - 1;
          trigger = tx_msg_trigger + ((plant == "latency") ? 32'd1 : 32'd0);
          if (newest - trigger < 32'd1024) begin
            longint latency;
            longint bin;
            check("latency", start_cycle.exists(trigger), "release of a trigger never taken");
            latency = cycle - start_cycle[trigger];
            bin = latency >> model_shift;
            if (bin > 31) bin = 31;
            model_histogram[bin]++;
            model_samples++;
            if (latency > model_maximum) model_maximum = latency;
          end else begin
            model_skipped++;
          end
        end else if (tx_msg_op == OP_COMPLETION) begin
          sent_reject[tx_msg_status]++;
        end else if (tx_msg_op == OP_CANCELLED) begin
          // planted: CANCELLED messages counted instead of their removed fields
          sent_removed += (plant == "removed") ? 1 : int'(tx_msg_removed);
        end
      end

      // planted: a cycle with hold steps counted once
      if (plant == "hold_steps")
        hold_steps += int'(stat_hold_step != '0);
      else
        hold_steps += $countones(stat_hold_step);
    end

    if (trc_bus_valid) begin
      trace_accesses++;
      trace_last_addr  = trc_bus_addr;
      trace_last_wdata = trc_bus_wdata;
      trace_last_write = trc_bus_write;
      trace_countdown  = 3;
    end
  end

  task automatic send_tx(input logic [3:0] op, input logic [2:0] status, input logic [31:0] trigger,
                         input logic [PENDING_BITS-1:0] removed = '0);
    @(negedge clk);
    tx_msg_valid   = 1'b1;
    tx_msg_op      = op;
    tx_msg_status  = status;
    tx_msg_trigger = trigger;
    tx_msg_removed = removed;
    do begin
      tx_msg_ready = $urandom_range(99) < tx_percent;
      @(posedge clk);
      #1;
    end while (!tx_msg_ready);
    @(negedge clk);
    tx_msg_valid   = 1'b0;
    tx_msg_ready   = 1'b0;
    tx_msg_trigger = 'x;
    tx_msg_removed = 'x;
  endtask

  // RESETS
  task automatic reset_model(input logic [31:0] seq_start);
    next_number = seq_start;
    start_cycle.delete();
    model_shift = 3'd2;
    model_maximum = 0;
    model_samples = 0;
    model_skipped = 0;
    foreach (model_histogram[index]) model_histogram[index] = 0;
    counts_inc = 0;
    counts_post = 0;
    counts_read = 0;
    counts_cancel = 0;
    sent_removed = 0;
    hold_steps = 0;
    sent_release = 0;
    foreach (sent_reject[index]) sent_reject[index] = 0;
  endtask

  task automatic eng_reset(input logic [31:0] seq_start);
    @(negedge clk);
    eng_rst_n = 1'b0;
    clear_link_counts();
    repeat (8) @(negedge clk);
    reset_model(seq_start);
    eng_rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // The link's own counts restart with the eng reset.
  task automatic clear_link_counts();
    loss_count = '0;
    retrain_count = '0;
    framing_errors = '0;
    lane_slips = '0;
    lane_check_failures = '0;
    model_loss = 0;
    model_retrain = 0;
    model_framing = 0;
    model_slips = 0;
    model_failures = 0;
  endtask

  task automatic ref_reset();
    @(negedge clk);
    ref_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    ref_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // LATENCY READBACK
  task automatic check_latency(input string when);
    repeat (8) @(negedge clk);
    read_expect("latency", 16'h0A4, 32'(model_maximum));
    read_expect("latency", 16'h0A8, 32'(model_samples));
    read_expect("latency", 16'h0AC, 32'(model_skipped));
    for (int bin = 0; bin < 32; bin++)
      read_expect("latency", 16'h100 + 16'(4 * bin), 32'(model_histogram[bin]));
    $display("%0t tb: latency %s: maximum %0d, samples %0d, out of range %0d", $realtime, when,
             model_maximum, model_samples, model_skipped);
  endtask

  // COUNT READBACK

  task automatic check_counts();
    repeat (4) @(negedge clk);
    read_expect("counts", 16'h040, 32'(counts_inc) + ((plant == "counts") ? 32'd1 : 32'd0));
    read_expect("counts", 16'h044, 32'(counts_post));
    read_expect("counts", 16'h048, 32'(counts_read));
    read_expect("counts", 16'h04C, 32'(sent_release));
    read_expect("counts", 16'h050, 32'(sent_reject[2]));
    read_expect("counts", 16'h054, 32'(sent_reject[3]));
    read_expect("counts", 16'h058, 32'(sent_reject[4]));
    read_expect("counts", 16'h074, 32'(sent_reject[5]));
    read_expect("counts", 16'h05C, 32'(model_loss));
    read_expect("counts", 16'h060, 32'(model_retrain));
    read_expect("counts", 16'h064, 32'(model_framing));
    read_expect("counts", 16'h078, 32'(model_slips));
    read_expect("counts", 16'h0B0, 32'(model_failures));
    read_expect("cancels", 16'h090, 32'(counts_cancel));
    read_expect("removed", 16'h094, 32'(sent_removed));
    read_expect("hold_steps", 16'h098, 32'(hold_steps));
  endtask

  // Removed counts of 0 and 1, then 22 of the 3,072 of a full slice, so that
  // the sum passes 65,535, then random ones.
  function automatic logic [PENDING_BITS-1:0] removed_field(input int index);
    if (index < 2)
      return PENDING_BITS'(index);
    if (index < 24)
      return PENDING_BITS'(3072);
    return PENDING_BITS'($urandom_range(3072));
  endfunction

  // Hold step pulses of any set of slices, four at once included.
  task automatic drive_hold_steps(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      stat_hold_step = ($urandom_range(2) == 0) ? SLICES'($urandom) : '0;
    end
    @(negedge clk);
    stat_hold_step = '0;
  endtask

  task automatic wait_link_idle();
    int waited;
    waited = 0;
    while ((link_ops.size() > 0 || link_showing) && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check("ingress_order", link_ops.size() == 0 && !link_showing, "link source did not drain");
  endtask

  // COUNTER ACCESS
  task automatic counter_access(input bit write, input logic [12:0] id, input logic [63:0] value);
    int          replied;
    int          waited;
    logic [31:0] rdata;
    logic [2:0]  status;
    write_expect("counter_access", 16'h080, 32'(id), 3'd0);
    write_expect("counter_access", 16'h084, value[31:0], 3'd0);
    write_expect("counter_access", 16'h088, value[63:32], 3'd0);
    expected_counter = id;
    expected_value = value;
    expected_write = write;
    replied = ctr_replied;
    access(1'b1, 16'h08C, write ? 32'd2 : 32'd1, rdata, status);
    check("counter_access", status == 3'd0, $sformatf("start gave status %0d", status));
    waited = 0;
    while (ctr_replied == replied && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    check("counter_access", ctr_replied == replied + 1, "no reply to the counter access");
    repeat (2) @(negedge clk);
    read_expect("counter_access", 16'h08C, 32'h2);
    read_expect("counter_access", 16'h084, counter_model[id][31:0]);
    read_expect("counter_access", 16'h088, counter_model[id][63:32]);
  endtask

  // TEST SEQUENCE
  logic [31:0] rdata;
  logic [2:0]  status;

  initial begin
    reset_model(32'd0);
    repeat (3) @(negedge clk);
    ref_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    eng_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // RESET VALUES
    read_expect("reset_values", 16'h020, 32'h0000_002B);
    read_expect("reset_values", 16'h024, 32'h0);
    read_expect("reset_values", 16'h028, 32'h0010_0005);
    read_expect("reset_values", 16'h02C, 32'h0);
    for (int word = 0; word < 10; word++)
      read_expect("reset_values", 16'h040 + 16'(4 * word), 32'h0);
    for (int word = 0; word < 3; word++)
      read_expect("reset_values", 16'h090 + 16'(4 * word), 32'h0);
    read_expect("reset_values", 16'h068, 32'h4433_2211);
    read_expect("reset_values", 16'h06C, 32'h8877_6655);
    read_expect("reset_values", 16'h070, 32'h0000_0099);
    read_expect("reset_values", 16'h078, 32'h0);
    read_expect("reset_values", 16'h0B0, 32'h0);
    read_expect("reset_values", 16'h0B4, 32'h005A_9126);
    read_expect("reset_values", 16'h07C, 32'h0);
    read_expect("reset_values", 16'h080, 32'h0);
    read_expect("reset_values", 16'h084, 32'h0);
    read_expect("reset_values", 16'h088, 32'h0);
    read_expect("reset_values", 16'h08C, 32'h0);
    read_expect("reset_values", 16'h0A0, (plant == "reset_values") ? 32'h3 : 32'h2);
    read_expect("reset_values", 16'h0A4, 32'h0);
    read_expect("reset_values", 16'h0A8, 32'h0);
    read_expect("reset_values", 16'h0AC, 32'h0);
    for (int bin = 0; bin < 32; bin++)
      read_expect("reset_values", 16'h100 + 16'(4 * bin), 32'h0);
    check("reset_values", cfg_fanout_limit == 11'd5 && cfg_chain_limit == 11'd16 && cfg_seq_start == 32'd0,
          "engine configuration outputs not at their reset values");

    // ACCESS
    write_expect("access", 16'h020, 32'hFFFF_FFFF, 3'd0);
    read_expect("access", 16'h020, 32'h0000_002B);
    write_expect("access", 16'h028, 32'hFFFF_FFFF, 3'd0);
    read_expect("access", 16'h028, (plant == "access") ? 32'hFFFF_FFFF : 32'h07FF_07FF);
    write_expect("access", 16'h028, 32'h0023_0009, 3'd0);
    read_expect("access", 16'h028, 32'h0023_0009);
    check("access", cfg_fanout_limit == 11'd9 && cfg_chain_limit == 11'd35, "limits not applied at once");
    write_expect("access", 16'h02C, 32'hFFFF_FC00, 3'd0);
    read_expect("access", 16'h02C, 32'hFFFF_FC00);
    check("access", cfg_seq_start == 32'd0, "sequence start applied before the eng reset");
    write_expect("access", 16'h040, 32'h1234_5678, 3'd0);
    read_expect("access", 16'h040, 32'h0);
    write_expect("access", 16'h094, 32'h1234_5678, 3'd0);
    read_expect("access", 16'h094, 32'h0);
    write_expect("access", 16'h07C, 32'h1, 3'd0);
    write_expect("access", 16'h080, 32'hFFFF_FFFF, 3'd0);
    read_expect("access", 16'h080, 32'h0000_1FFF);
    write_expect("access", 16'h084, 32'hA5A5_0001, 3'd0);
    write_expect("access", 16'h088, 32'h5A5A_0002, 3'd0);
    read_expect("access", 16'h084, 32'hA5A5_0001);
    read_expect("access", 16'h088, 32'h5A5A_0002);
    write_expect("access", 16'h08C, 32'h0, 3'd0);
    write_expect("access", 16'h08C, 32'h3, 3'd0);
    read_expect("access", 16'h08C, 32'h0);
    write_expect("access", 16'h0A0, 32'h0000_0005, 3'd0);
    read_expect("access", 16'h0A0, 32'h5);
    write_expect("access", 16'h0A0, 32'h8000_0003, 3'd0);
    read_expect("access", 16'h0A0, 32'h3);
    write_expect("access", 16'h0A4, 32'h7, 3'd0);
    read_expect("access", 16'h0A4, 32'h0);
    write_expect("access", 16'h0A0, 32'h2, 3'd0);
    trace_accesses = 0;
    read_expect("access", 16'h254, 32'hC500_0054);
    write_expect("access", 16'h208, 32'h0000_43FE, 3'd0);
    check("access", trace_accesses == 2 && trace_last_write && trace_last_addr == 8'h08
          && trace_last_wdata == 32'h0000_43FE, "trace access not forwarded once with its fields");
    read_expect("access", 16'h200, 32'hC500_0000);

    // KEPT REGISTERS
    eng_reset(32'hFFFF_FC00);
    if (plant == "kept")
      ref_reset();
    read_expect("kept", 16'h028, 32'h0023_0009);
    read_expect("kept", 16'h02C, 32'hFFFF_FC00);
    read_expect("kept", 16'h080, 32'h0);
    read_expect("kept", 16'h084, 32'h0);
    check("kept", cfg_fanout_limit == 11'd9 && cfg_chain_limit == 11'd35 && cfg_seq_start == 32'hFFFF_FC00,
          "kept values not given to the engine after the eng reset");
    write_expect("kept", 16'h02C, 32'h0000_0100, 3'd0);
    repeat (4) @(negedge clk);
    check("kept", cfg_seq_start == 32'hFFFF_FC00, "sequence start changed outside an eng reset");
    ref_reset();
    read_expect("kept", 16'h028, 32'h0010_0005);
    read_expect("kept", 16'h02C, 32'h0);
    write_expect("kept", 16'h02C, 32'hFFFF_FC00, 3'd0);

    // The bridge records a kept-register write from bus_kept_write, a decode
    // of bus_write and bus_addr alone.
    begin
      logic [15:0] addresses [$] = '{16'h028, 16'h02C, 16'h024, 16'h030, 16'h029, 16'h02E, 16'h428, 16'h82C,
                                     16'h0A8, 16'h22C};
      foreach (addresses[index])
        for (int write = 0; write < 2; write++) begin
          bit expected;
          @(negedge clk);
          bus_write = write[0];
          bus_addr  = addresses[index];
          expected  = write == 1 && index < 2;
          #1;
          check("kept", bus_kept_write === expected,
                $sformatf("bus_kept_write %b for %s of 0x%03h", bus_kept_write, write ? "a write" : "a read",
                          addresses[index]));
        end
      bus_write = 1'b0;
      bus_addr  = 16'hFFFF;
    end

    // A kept-register write offered while eng_rst_n is low is not taken, on
    // the first edge of the reset too.
    for (int cycle_index = 0; cycle_index < 3; cycle_index++) begin
      @(negedge clk);
      eng_rst_n = 1'b0;
      for (int pass = 0; pass < cycle_index; pass++) @(negedge clk);
      bus_valid = 1'b1;
      bus_write = 1'b1;
      bus_addr  = (cycle_index == 1) ? 16'h02C : 16'h028;
      bus_wdata = 32'h0001_0001;
      @(negedge clk);
      bus_valid = 1'b0;
      bus_write = 1'b0;
      bus_addr  = 16'hFFFF;
      repeat (3) @(negedge clk);
      check("kept", cfg_fanout_limit == 11'd5 && cfg_chain_limit == 11'd16,
            "limits loaded while the eng reset was asserted");
      eng_rst_n = 1'b1;
      repeat (2) @(negedge clk);
    end
    reset_model(32'hFFFF_FC00);
    read_expect("kept", 16'h028, 32'h0010_0005);
    read_expect("kept", 16'h02C, 32'hFFFF_FC00);

    // FIRST CYCLE AFTER THE ENG RESET
    // bus_valid is raised in the same instant as the reset is released, as
    // the bridge may do in the first eng_clk cycle after the reset.
    @(negedge clk);
    eng_rst_n = 1'b0;
    clear_link_counts();
    repeat (8) @(negedge clk);
    reset_model(32'hFFFF_FC00);
    begin
      int start;
      int waited;
      start = done_count;
      if (plant == "first_cycle") begin
        bus_valid = 1'b1;
        bus_write = 1'b1;
        bus_addr  = 16'h080;
        bus_wdata = 32'h0000_0ABC;
        @(negedge clk);
        bus_valid = 1'b0;
        eng_rst_n = 1'b1;
      end else begin
        eng_rst_n = 1'b1;
        bus_valid = 1'b1;
        bus_write = 1'b1;
        bus_addr  = 16'h080;
        bus_wdata = 32'h0000_0ABC;
        @(negedge clk);
        bus_valid = 1'b0;
      end
      waited = 0;
      while (done_count == start && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      check("first_cycle", done_count == start + 1 && done_status == 3'd0,
            "write in the first cycle after the eng reset not answered with status 0");
      bus_write = 1'b0;
      bus_addr  = 16'hFFFF;
    end
    read_expect("first_cycle", 16'h080, 32'h0000_0ABC);

    // NO REGISTER
    begin
      logic [15:0] holes [$] = '{16'h030, 16'h03C, 16'h09C, 16'h0B8, 16'h0FC,
                                 16'h180, 16'h1FC, 16'h22C, 16'h258, 16'h2FC, 16'h300, 16'h021, 16'h402,
                                 16'h8040, 16'hFFFC};
      if (plant == "no_register")
        holes.push_back(16'h0A0);
      trace_accesses = 0;
      foreach (holes[index]) begin
        access(1'b0, holes[index], 32'd0, rdata, status);
        check("no_register", status == 3'd3 && rdata == 32'd0,
              $sformatf("read of 0x%04h gave status %0d data %s", holes[index], status, hex(rdata)));
        access(1'b1, holes[index], 32'hFFFF_FFFF, rdata, status);
        check("no_register", status == 3'd3, $sformatf("write of 0x%04h gave status %0d", holes[index], status));
      end
      check("no_register", trace_accesses == 0, "an address with no register reached the trace unit");
      read_expect("no_register", 16'h028, 32'h0010_0005);
    end

    // COUNTER ACCESS WITH TRAFFIC
    link_percent = 70;
    ready_percent = 60;
    queue_link(400, 4'hF);
    repeat (30) @(negedge clk);
    counter_access(1'b1, 13'h1ABC, 64'h1122_3344_5566_7788);
    counter_access(1'b0, 13'h0042, 64'd0);
    counter_access(1'b0, 13'h1ABC, 64'd0);
    queue_link(400, 4'hF);
    for (int round = 0; round < 20; round++) begin
      repeat ($urandom_range(20)) @(negedge clk);
      counter_access(round[0], 13'($urandom), {$urandom, $urandom});
    end

    // BUSY
    reply_hold = (plant != "busy");
    expected_counter = 13'd7;
    expected_write = 1'b0;
    write_expect("busy", 16'h080, 32'h0000_0007, 3'd0);
    write_expect("busy", 16'h08C, 32'h1, 3'd0);
    repeat (20) @(negedge clk);
    read_expect("busy", 16'h08C, 32'h1);
    read_expect("busy", 16'h020, 32'h0000_006B);
    begin
      int taken_before;
      taken_before = ctr_taken;
      write_expect("busy", 16'h084, 32'h0BAD_0BAD, 3'd0);
      write_expect("busy", 16'h08C, 32'h2, 3'd2);
      write_expect("busy", 16'h08C, 32'h1, 3'd2);
      repeat (20) @(negedge clk);
      check("busy", ctr_taken == taken_before, "a refused start offered a message");
      reply_hold = 1'b0;
      repeat (30) @(negedge clk);
      read_expect("busy", 16'h08C, 32'h2);
      read_expect("busy", 16'h084, counter_model[7][31:0]);
    end
    wait_link_idle();

    // COUNTS
    queue_link(300, 4'hF);
    fork
      for (int event_index = 0; event_index < 40; event_index++) begin
        send_tx(OP_COMPLETION, 3'($urandom_range(5)), 32'd0);
        send_tx(OP_COUNTER, 3'd0, 32'd0);
        send_tx(OP_RELEASE, 3'd0, next_number - 1);
        send_tx(OP_CANCELLED, 3'd0, 32'd0, removed_field(event_index));
      end
      drive_hold_steps(1500);
    join
    @(negedge clk);
    loss_count = 32'd1;
    retrain_count = 32'd3;
    lane_slips = 32'd6;
    lane_check_failures = 32'd2;
    @(negedge clk);
    framing_errors = 32'd2;
    @(negedge clk);
    framing_errors = 32'd5;
    model_loss = 1;
    model_retrain = 3;
    model_framing = 5;
    model_slips = 6;
    model_failures = 2;
    wait_link_idle();
    check_counts();
    write_expect("counts", 16'h07C, 32'h0, 3'd0);
    reset_model_counts();
    model_loss = 0;
    model_retrain = 0;
    model_framing = 0;
    model_slips = 0;
    model_failures = 0;
    @(negedge clk);
    loss_count = 32'd2;
    lane_check_failures = 32'd3;
    model_failures = 1;
    framing_errors = 32'hFFFF;
    model_loss = 1;
    model_framing = 32'hFFFF - 5;
    queue_link(50, OP_INC);
    wait_link_idle();
    check_counts();

    // Each jump of a link count stands for that many events. Framing errors
    // pass 65,535 by more than 2^16 in one jump, and the retrain count is
    // taken to just below 2^32 and then past it, so that both its register
    // and the link's count wrap.
    @(negedge clk);
    framing_errors = 32'h0002_0004;
    retrain_count = 32'hFFFF_FFF0;
    model_framing = 32'h0002_0004 - 5;
    model_retrain = 32'hFFFF_FFED;
    check_counts();
    @(negedge clk);
    retrain_count = 32'h0000_0004;
    model_retrain = 1;
    check_counts();

    // STICKY FLAGS
    begin
      int clears;
      clears = 0;
      read_expect("sticky", 16'h024, 32'h0000_0003);
      @(negedge clk);
      trace_lost = 1'b1;
      handshake_timeout = 1'b1;
      @(negedge clk);
      trace_lost = 1'b0;
      repeat (4) @(negedge clk);
      read_expect("sticky", 16'h024, 32'h0000_0017);
      fork
        begin
          repeat (12) begin
            @(posedge clk);
            if (status_clear) clears++;
          end
        end
        write_expect("sticky", 16'h024, (plant == "sticky") ? 32'h2 : 32'h1, 3'd0);
      join
      check("sticky", clears == 1, $sformatf("status_clear pulsed %0d times", clears));
      read_expect("sticky", 16'h024, 32'h0000_0016);
      write_expect("sticky", 16'h024, 32'h0000_001E, 3'd0);
      read_expect("sticky", 16'h024, 32'h0000_0010);
      handshake_timeout = 1'b0;
      @(negedge clk);
      rx_clock_lost = 1'b1;
      repeat (4) @(negedge clk);
      read_expect("sticky", 16'h024, 32'h0000_0001);
      write_expect("sticky", 16'h024, 32'h0000_0001, 3'd0);
      rx_clock_lost = 1'b0;
    end

    // LATENCY
    // Releases name triggers among the numbers already taken, some of them
    // older than the window, with the link and the transmit side stalling.
    eng_reset(32'hFFFF_FC00);
    link_percent = 80;
    ready_percent = 70;
    tx_percent = 60;
    queue_link(3000, 4'hF);
    fork
      begin
        repeat (600) begin
          logic [31:0] trigger;
          int          back;
          int          taken;
          repeat ($urandom_range(6)) @(negedge clk);
          taken = int'(next_number - 32'hFFFF_FC00);
          if (taken == 0) continue;
          if ($urandom_range(9) == 0 && taken > 1500)
            back = $urandom_range(1500, 900);
          else
            back = $urandom_range(taken > 60 ? 60 : taken - 1);
          trigger = next_number - 1 - 32'(back);
          send_tx(OP_RELEASE, 3'd0, trigger);
        end
      end
      begin
        repeat (6) begin
          repeat (300) @(negedge clk);
          counter_access(1'b0, 13'($urandom), 64'd0);
        end
      end
      drive_hold_steps(2000);
    join
    wait_link_idle();
    check_latency("shift 2");
    check("latency", model_samples > 300 && model_skipped > 10 && model_histogram[31] > 0,
          "latency traffic did not reach every case");

    write_expect("latency", 16'h0A0, 32'h8000_0000, 3'd0);
    model_maximum = 0;
    model_samples = 0;
    model_skipped = 0;
    foreach (model_histogram[index]) model_histogram[index] = 0;
    model_shift = 3'd0;
    check_latency("after clear");
    write_expect("latency", 16'h0A0, 32'h0000_0000, 3'd0);
    queue_link(2000, 4'hF);
    repeat (300) begin
      repeat ($urandom_range(4)) @(negedge clk);
      send_tx(OP_RELEASE, 3'd0, next_number - 1 - 32'($urandom_range(40)));
    end
    wait_link_idle();
    check_latency("shift 0");
    read_expect("latency", 16'h024, 32'h0000_0008);

    // counts since the eng reset of the latency traffic
    check_counts();

    // RESULT
    repeat (10) @(negedge clk);
    finish_run();
  end

  task automatic reset_model_counts();
    counts_inc = 0;
    counts_post = 0;
    counts_read = 0;
    counts_cancel = 0;
    sent_removed = 0;
    hold_steps = 0;
    sent_release = 0;
    foreach (sent_reject[index]) sent_reject[index] = 0;
  endtask

  task automatic finish_run();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    foreach (groups[index]) begin
      string group;
      group = groups[index];
      if (failures[group] == 0 && checks[group] > 0) begin
        passed++;
        $display("check %-15s passed (%0d checks)", group, checks[group]);
      end else begin
        failed++;
        $display("check %-15s FAILED (%0d of %0d checks)", group, failures[group], checks[group]);
      end
    end
    $display("regs-tb groups: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #50ms;
    $display("FAIL time-out");
    finish_run();
  end

endmodule
