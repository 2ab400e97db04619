// Bridge and register file together: kept-register writes and other accesses cut by an eng reset, a ref reset or a loss of lock.
`timescale 1ps/1ps
module tb_usb_kept;
  import toe_pkg::*;

  localparam int USB_HALF = 8333;
  localparam int ENG_HALF = 10000;
  localparam int REF_HALF = 20000;

  // CLOCKS
  // A stretch delays one edge of a clock once, to move its phase.
  logic usb_clk = 1'b0, eng_clk = 1'b0, ref_clk = 1'b0;
  bit   eng_running = 1'b1;
  int   usb_stretch = 0, eng_stretch = 0;

  always #(REF_HALF) ref_clk = !ref_clk;

  always begin
    #(USB_HALF + usb_stretch);
    usb_stretch = 0;
    usb_clk = !usb_clk;
  end

  always begin
    #(ENG_HALF + eng_stretch);
    eng_stretch = 0;
    if (eng_running || eng_clk) eng_clk = !eng_clk;
  end

  // CHECK COUNTS
  int passed = 0, failed = 0, errors = 0;
  string test_name = "";

  task automatic error(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t [%s] %s", $time, test_name, what);
  endtask

  // RESETS
  // The output stage of the reset sequencer: a requested reset passes two
  // flops of its own clock, a loss of lock clears the eng reset at once, and
  // the kept registers are cleared through two plain eng_clk flops.
  logic       ref_rst_n = 1'b0;
  logic       lock_ok = 1'b1;
  bit         eng_hold = 1'b1;
  bit         usb_hold = 1'b1;
  logic [1:0] eng_sync = '0, usb_sync = '0, kept_sync = '0;
  logic       eng_rst_n, usb_rst_n, kept_rst_n;
  logic [5:0] reset_request;
  logic [5:0] domain_in_reset;

  always @(posedge eng_clk or negedge lock_ok)
    if (!lock_ok) eng_sync <= '0;
    else          eng_sync <= {eng_sync[0], !eng_hold};

  always @(posedge usb_clk) usb_sync <= {usb_sync[0], !usb_hold};
  always @(posedge eng_clk) kept_sync <= {kept_sync[0], ref_rst_n && lock_ok};

  assign eng_rst_n  = eng_sync[1];
  assign usb_rst_n  = usb_sync[1];
  assign kept_rst_n = kept_sync[1];
  assign domain_in_reset = {!usb_rst_n, 3'b000, !eng_rst_n, !ref_rst_n};

  // BRIDGE
  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  logic        bus_valid, bus_write, bus_done, bus_kept_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [2:0]  bus_status;

  toe_usb bridge (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .domain_in_reset(domain_in_reset), .lock_ok(lock_ok), .reset_request(reset_request),
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write), .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status));

  usb_chip chip (
    .clk(usb_clk), .enabled(1'b1), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .fpga_drive(!bridge.data_pin[0].release_q));

  // REGISTER FILE
  logic                  trc_bus_valid, trc_bus_write, trc_bus_done = 1'b0;
  logic [7:0]            trc_bus_addr;
  logic [31:0]           trc_bus_wdata, trc_bus_rdata = '0;
  logic [SEQ_BITS-1:0]   cfg_seq_start;
  logic [LIMIT_BITS-1:0] cfg_fanout_limit, cfg_chain_limit;
  logic [1:0]            in_valid;
  logic [511:0]          in_data;
  logic                  ctr_reply_valid = 1'b0;
  logic [VALUE_BITS-1:0] ctr_reply_value = '0;

  toe_regs regs (
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write), .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status),
    .trc_bus_valid(trc_bus_valid), .trc_bus_write(trc_bus_write), .trc_bus_addr(trc_bus_addr),
    .trc_bus_wdata(trc_bus_wdata), .trc_bus_done(trc_bus_done), .trc_bus_rdata(trc_bus_rdata),
    .trace_state(2'd0), .trace_lost(1'b0),
    .cfg_seq_start(cfg_seq_start), .cfg_fanout_limit(cfg_fanout_limit), .cfg_chain_limit(cfg_chain_limit),
    .init_done(1'b1), .stat_hold_step('0),
    .link_in_valid(2'b00), .link_in_ready(), .link_in_data('0), .in_valid(in_valid), .in_ready(1'b1), .in_data(in_data),
    .tx_msg_valid(1'b0), .tx_msg_ready(1'b0), .tx_msg_op(4'd0), .tx_msg_status(3'd0), .tx_msg_trigger('0),
    .tx_msg_removed('0), .ctr_reply_valid(ctr_reply_valid), .ctr_reply_value(ctr_reply_value),
    .link_up(1'b1), .rx_aligned(1'b1), .rx_clock_lost(1'b0), .rx_framing_error(1'b0),
    .loss_count(32'd0), .framing_errors(32'd0), .retrain_count(32'd0), .lane_taps(72'd0),
    .lane_slips(32'd0), .lane_check_failures(32'd0), .lane_state(24'd0),
    .status_clear(), .lock_ok(lock_ok), .handshake_timeout(1'b0));

  // TRACE UNIT STUB
  // Answers after trace_latency eng cycles and is cleared by the eng reset.
  int trace_latency = 4;
  int trace_left = 0;

  int trace_accesses = 0;

  always @(posedge eng_clk or negedge eng_rst_n)
    if (!eng_rst_n) begin
      trace_left   <= 0;
      trc_bus_done <= 1'b0;
    end else begin
      trc_bus_done <= 1'b0;
      if (trc_bus_valid) begin
        trace_accesses++;
        trace_left    <= trace_latency;
        trc_bus_rdata <= {24'h7A_C0DE, trc_bus_addr};
      end else if (trace_left == 1) begin
        trace_left   <= 0;
        trc_bus_done <= 1'b1;
      end else if (trace_left > 1) begin
        trace_left <= trace_left - 1;
      end
    end

  // ENGINE STUB FOR COUNTER ACCESSES
  // Every counter access offered to the engine is counted and answered six
  // eng cycles later.
  int counter_accesses = 0;
  int counter_wait = 0;

  always @(posedge eng_clk) begin
    ctr_reply_valid <= 1'b0;
    for (int lane = 0; lane < 2; lane++)
      if (in_valid[lane] && (in_data[256*lane + HDR_OP_LSB +: 4] == OP_CTR_READ
                             || in_data[256*lane + HDR_OP_LSB +: 4] == OP_CTR_WRITE)) begin
        counter_accesses++;
        counter_wait = 6;
      end
    if (counter_wait == 1) begin
      ctr_reply_valid <= 1'b1;
      ctr_reply_value <= 64'h0000_00C0_FFEE_0001;
    end
    if (counter_wait > 0) counter_wait--;
  end

  // ONE ISSUE PER REQUEST
  // Every bus_valid since the usb side last raised request is counted, so an
  // access carried out twice fails in every test.
  int request_issues = 0;
  int double_issues = 0;

  always @(posedge bridge.logic_core.crossing.request) request_issues = 0;

  // Where the access stood while kept_rst_n was low, for ref_sweep.
  bit met_clear_waiting = 1'b0;
  bit met_clear_issued = 1'b0;

  always @(posedge eng_clk) begin
    if (bus_valid === 1'b1) begin
      request_issues++;
      if (request_issues > 1) begin
        double_issues++;
        error($sformatf("bus_valid %0d times for one request, access %04h", request_issues, bus_addr));
      end
    end
    if (!kept_rst_n && bridge.logic_core.crossing.request === 1'b1) begin
      if (request_issues == 0) met_clear_waiting = 1'b1;
      else                     met_clear_issued = 1'b1;
    end
  end

  // CUT ACCESSES
  // Counts the accesses that the crossing answered itself with status 0,
  // which shows that a sweep reached the edges between the load and the reply.
  int committed_answers = 0;

  always @(posedge eng_clk)
    if (bridge.logic_core.crossing.eng_state == 2'b01 && !eng_rst_n && bridge.logic_core.crossing.committed)
      committed_answers++;

  // HOST SIDE
  task send(input byte unsigned bytes []);
    foreach (bytes[index]) chip.to_fpga.push_back(bytes[index]);
  endtask

  task get_byte(output byte unsigned value, input int timeout_us = 50);
    longint limit;
    limit = $time + longint'(timeout_us) * 1000000;
    while (chip.from_fpga.size() == 0 && $time < limit) @(posedge ref_clk);
    if (chip.from_fpga.size() == 0) begin
      error("reply byte missing");
      value = 8'h00;
    end else value = chip.from_fpga.pop_front();
  endtask

  task automatic write_reply(input logic [15:0] addr, input logic [31:0] value);
    send('{8'h01, addr[7:0], addr[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
  endtask

  task automatic read_command(input logic [15:0] addr);
    send('{8'h02, addr[7:0], addr[15:8]});
  endtask

  task automatic take_write_reply(input logic [15:0] addr, output byte unsigned status);
    byte unsigned head;
    get_byte(head);
    get_byte(status);
    if (head != 8'h81) error($sformatf("write %04h: header %02h", addr, head));
  endtask

  task automatic take_read_reply(input logic [15:0] addr, output logic [31:0] value, output byte unsigned status);
    byte unsigned head, part;
    get_byte(head);
    if (head != 8'h82) error($sformatf("read %04h: header %02h", addr, head));
    value = '0;
    for (int index = 0; index < 4; index++) begin
      get_byte(part);
      value[8*index +: 8] = part;
    end
    get_byte(status);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
    byte unsigned status;
    read_command(addr);
    take_read_reply(addr, value, status);
    if (status != 0) error($sformatf("read %04h outside a reset: status %0d", addr, status));
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] value);
    byte unsigned status;
    write_reply(addr, value);
    take_write_reply(addr, status);
    if (status != 0) error($sformatf("write %04h outside a reset: status %0d", addr, status));
  endtask

  // ENG RESET
  // The level behind the two eng_clk flops rises offset_ps after the last
  // command byte has left the chip, and is held for 16 ref cycles.
  task automatic eng_reset_after_command(input int offset_ps);
    while (chip.to_fpga.size() != 0) @(posedge usb_clk);
    #(offset_ps);
    eng_hold = 1'b1;
    repeat (16) @(posedge ref_clk);
    eng_hold = 1'b0;
  endtask

  function automatic logic [31:0] kept_mask(input logic [15:0] addr);
    return (addr == 16'h0028) ? 32'h07FF_07FF : 32'hFFFF_FFFF;
  endfunction

  // KEPT-REGISTER WRITE MEETS AN ENG RESET
  // Outcome rule: status 1 and the old value, or status 0 and the new value,
  // in every bit of the register.
  localparam int SWEEP_STEP  = 4000;       // five offsets per eng_clk cycle
  localparam int SWEEP_STEPS = 90;         // 18 eng cycles from the last byte

  task automatic kept_sweep(input logic [15:0] addr);
    logic [31:0] old_value, new_value, value;
    byte unsigned status;
    int done_count = 0, refused_count = 0, committed_before;
    committed_before = committed_answers;
    read_register(addr, old_value);
    for (int phase = 0; phase < 8; phase++) begin
      eng_stretch = (phase * 3719) % (2 * ENG_HALF);
      usb_stretch = (phase * 2531) % (2 * USB_HALF);
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        // in odd phases a completed write to the same register goes just ahead
        if (phase % 2 == 1) begin
          old_value = $urandom & kept_mask(addr);
          write_register(addr, old_value);
        end
        do new_value = $urandom & kept_mask(addr);
        while (new_value == old_value);
        write_reply(addr, new_value);
        eng_reset_after_command(step * SWEEP_STEP);
        take_write_reply(addr, status);
        wait (eng_rst_n === 1'b1);
        read_register(addr, value);
        if (status == 0 && value === new_value) done_count++;
        else if (status == 1 && value === old_value) refused_count++;
        else error($sformatf("write %04h at offset %0d ps, phase %0d: status %0d, read %08h, old %08h, new %08h",
                             addr, step * SWEEP_STEP, phase, status, value, old_value, new_value));
        old_value = value;
      end
    end
    $display("  %04h: %0d written with status 0, %0d refused with status 1, %0d answered by the crossing after the load",
             addr, done_count, refused_count, committed_answers - committed_before);
    if (done_count == 0 || refused_count == 0 || committed_answers == committed_before)
      error($sformatf("sweep of %04h did not reach both outcomes and the cut reply", addr));
  endtask

  task automatic test_kept_sweep;
    kept_sweep(16'h0028);
    kept_sweep(16'h002C);
  endtask

  // OTHER ACCESSES MEET AN ENG RESET
  // Each gets status 1, or status 0 with its proper data, and never hangs.
  task automatic other_sweep;
    logic [31:0] limits, value;
    byte unsigned status;
    int answered = 0, refused = 0;
    read_register(16'h0028, limits);
    for (int phase = 0; phase < 3; phase++) begin
      eng_stretch = phase * ENG_HALF / 3;
      usb_stretch = phase * USB_HALF / 2;
      for (int step = 0; step < SWEEP_STEPS; step += 2) begin
        for (int kind = 0; kind < 4; kind++) begin
          logic [15:0] addr;
          addr = (kind == 0) ? 16'h0080 : (kind == 1) ? 16'h0028 : (kind == 2) ? 16'h0208 : 16'h0254;
          trace_latency = 1 + step % 7;
          if (kind == 0 || kind == 2) write_reply(addr, 32'h0000_0100 + step);
          else                        read_command(addr);
          eng_reset_after_command(step * SWEEP_STEP);
          if (kind == 0 || kind == 2) begin
            take_write_reply(addr, status);
            value = '0;
          end else begin
            take_read_reply(addr, value, status);
          end
          wait (eng_rst_n === 1'b1);
          if (status == 1 && value == 0) refused++;
          else if (status == 0 && (kind == 0 || kind == 2) && value == 0) answered++;
          else if (status == 0 && kind == 1 && value == limits) answered++;
          else if (status == 0 && kind == 3 && value == 32'h7AC0_DE54) answered++;
          else error($sformatf("access %04h at offset %0d ps: status %0d, data %08h", addr, step * SWEEP_STEP,
                               status, value));
        end
      end
    end
    trace_latency = 4;
    $display("  other accesses: %0d answered, %0d refused", answered, refused);
    if (answered == 0 || refused == 0) error("sweep of other accesses did not reach both outcomes");
  endtask

  // LOSS OF LOCK
  // The usb side ends the access in flight with status 1 at once, whether or
  // not eng_clk keeps running, and the kept registers read their defaults.
  task automatic lock_loss(input bit stop_clock);
    logic [31:0] value;
    byte unsigned status;
    longint lost_at, answered_at;
    write_register(16'h0028, 32'h0033_0007);
    write_register(16'h002C, 32'h8000_0010);
    trace_latency = 1000000;
    read_command(16'h0254);
    wait (trc_bus_valid === 1'b1);
    repeat (3) @(posedge eng_clk);
    #(1234);
    lock_ok = 1'b0;
    eng_hold = 1'b1;
    lost_at = $time;
    if (stop_clock) eng_running = 1'b0;
    take_read_reply(16'h0254, value, status);
    answered_at = $time;
    if (status != 1 || value != 0) error($sformatf("access in flight at the loss of lock: status %0d data %08h",
                                                   status, value));
    $display("  %s: answered %0d ns after the loss of lock", stop_clock ? "eng_clk stopped" : "eng_clk running",
             (answered_at - lost_at) / 1000);
    if (answered_at - lost_at > 40 * 2 * USB_HALF) error("access not ended within 40 usb cycles of the loss of lock");

    // accesses while the lock is lost
    read_command(16'h002C);
    take_read_reply(16'h002C, value, status);
    if (status != 1) error($sformatf("read while the lock is lost: status %0d", status));

    // the clock returns first, then the filtered lock
    #(2000000);
    eng_running = 1'b1;
    #(3000000);
    lock_ok = 1'b1;
    repeat (16) @(posedge ref_clk);
    eng_hold = 1'b0;
    wait (eng_rst_n === 1'b1);
    trace_latency = 4;
    read_register(16'h0028, value);
    if (value != 32'h0010_0005) error($sformatf("limits after the loss of lock: %08h", value));
    read_register(16'h002C, value);
    if (value != 32'h0) error($sformatf("sequence start after the loss of lock: %08h", value));
    write_register(16'h0028, 32'h0023_0009);
    read_register(16'h0028, value);
    if (value != 32'h0023_0009) error("write after the loss of lock not carried out");
  endtask

  task automatic test_lock_loss;
    lock_loss(1'b1);
    lock_loss(1'b0);
  endtask

  // REF RESET
  // As the sequencer drives it: a ref_clk level, low for REF_HOLD ref cycles
  // from ref_reset_lead edges after ref_reset_start, reaching kept_rst_n
  // through the two plain eng_clk flops above. The level moves 1 ps after the
  // ref_clk edge, as a flop output would, so it never races an eng_clk edge.
  localparam int REF_HOLD = 20;

  event ref_reset_start;
  int   ref_reset_lead = 12;
  bit   ref_reset_busy = 1'b0;

  always begin
    @(ref_reset_start);
    ref_reset_busy = 1'b1;
    repeat (ref_reset_lead) @(posedge ref_clk);
    #1 ref_rst_n = 1'b0;
    repeat (REF_HOLD) @(posedge ref_clk);
    #1 ref_rst_n = 1'b1;
    ref_reset_busy = 1'b0;
  end

  // Watched during a ref_sweep trial: when the kept register first held the
  // written value, its value at the access's bus_valid edge, and when the
  // kept clear ended.
  bit          watch_on = 1'b0;
  logic [15:0] watch_addr = 16'h0028;
  logic [31:0] watch_value = '0;
  logic [31:0] issue_value = '0;
  longint      watch_loaded = -1;
  longint      kept_released = -1;

  function automatic logic [31:0] kept_value(input logic [15:0] addr);
    if (addr == 16'h0028) return {5'd0, regs.cfg_chain_limit, 5'd0, regs.cfg_fanout_limit};
    return regs.sequence_start;
  endfunction

  function automatic logic [31:0] kept_default(input logic [15:0] addr);
    return (addr == 16'h0028) ? 32'h0010_0005 : 32'h0;
  endfunction

  always @(negedge eng_clk)
    if (watch_on && watch_loaded < 0 && kept_value(watch_addr) === watch_value) watch_loaded = $time;

  always @(posedge kept_rst_n) kept_released = $time;

  always @(posedge eng_clk)
    if (watch_on && bus_valid === 1'b1) issue_value = kept_value(watch_addr);

  // REF RESET MEETS AN ACCESS
  // The command starts REF_STEP later on each step, so the kept clear falls
  // before, during and after the access. A kept write must end with status 0
  // exactly when it changed the register, and read back the written value
  // only when it changed the register after the clear. Every other access is
  // carried out once with status 0.
  localparam int REF_STEP  = 4000;
  localparam int REF_STEPS = 100;
  localparam int KINDS     = 4;            // kept write, counter access start, trace read, kept read

  int ref_before [KINDS], ref_cut [KINDS], ref_waited [KINDS];
  int kept_early = 0, kept_late = 0, kept_lost = 0, read_old = 0, read_default = 0;

  task automatic ref_sweep;
    logic [15:0] addr;
    logic [31:0] old_value, new_value, value, expected;
    byte unsigned status, check_status;
    int counter_before, trace_before, trials = 0;
    string outcome, kind_name;
    for (int kind = 0; kind < KINDS; kind++) begin
      ref_before[kind] = 0;
      ref_cut[kind] = 0;
      ref_waited[kind] = 0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      eng_stretch = (phase * 3719) % (2 * ENG_HALF);
      usb_stretch = (phase * 2531) % (2 * USB_HALF);
      for (int step = 0; step < REF_STEPS; step++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          addr = (kind == 1) ? 16'h008C : (kind == 2) ? 16'h0254 : (step % 2 == 0) ? 16'h0028 : 16'h002C;
          if (kind == 0 || kind == 3) begin
            do old_value = $urandom & kept_mask(addr);
            while (old_value == kept_default(addr));
            write_register(addr, old_value);
          end
          do new_value = $urandom & kept_mask(addr);
          while (new_value == old_value || new_value == kept_default(addr));
          trace_latency  = 2 + step % 9;
          counter_before = counter_accesses;
          trace_before   = trace_accesses;
          watch_addr     = addr;
          watch_value    = new_value;
          watch_loaded   = -1;
          kept_released  = -1;
          issue_value    = 'x;
          met_clear_waiting = 1'b0;
          met_clear_issued  = 1'b0;
          watch_on = 1'b1;

          // command and ref reset
          @(posedge ref_clk);
          -> ref_reset_start;
          #(step * REF_STEP);
          value = '0;
          if (kind == 0) begin
            write_reply(addr, new_value);
            take_write_reply(addr, status);
          end else if (kind == 1) begin
            write_reply(addr, 32'd1);
            take_write_reply(addr, status);
          end else begin
            read_command(addr);
            take_read_reply(addr, value, status);
          end
          wait (ref_reset_busy == 1'b0);
          wait (kept_rst_n === 1'b1);
          repeat (40) @(posedge usb_clk);
          watch_on = 1'b0;
          trials++;
          if (chip.from_fpga.size() != 0) error($sformatf("access %04h at step %0d: %0d extra reply bytes", addr,
                                                          step, chip.from_fpga.size()));
          if (kept_released < 0) error("kept clear never ended");

          // outcome
          if (met_clear_waiting)     ref_waited[kind]++;
          else if (met_clear_issued) ref_cut[kind]++;
          else                       ref_before[kind]++;
          case (kind)
            0: begin
              if (watch_loaded < 0) begin
                outcome = "register not changed";
                kept_lost++;
              end else if (watch_loaded > kept_released) begin
                outcome = "changed after the clear";
                kept_late++;
              end else begin
                outcome = "changed before the clear";
                kept_early++;
              end
              expected     = (watch_loaded >= 0 && watch_loaded > kept_released) ? new_value : kept_default(addr);
              check_status = (watch_loaded >= 0) ? 8'd0 : 8'd1;
              read_register(addr, value);
              if (status != check_status || value !== expected || (met_clear_waiting && value !== new_value))
                error($sformatf("kept write %04h at step %0d, phase %0d: status %0d, read %08h, old %08h, new %08h, %s",
                                addr, step, phase, status, value, old_value, new_value, outcome));
            end
            1: begin
              read_register(addr, value);
              if (status != 0 || counter_accesses != counter_before + 1 || value != 32'h2)
                error($sformatf("counter access start at step %0d, phase %0d: status %0d, %0d accesses, 0x08C %08h",
                                step, phase, status, counter_accesses - counter_before, value));
            end
            2:
              if (status != 0 || value != 32'h7AC0_DE54 || trace_accesses != trace_before + 1)
                error($sformatf("trace read at step %0d, phase %0d: status %0d, data %08h, %0d accesses", step,
                                phase, status, value, trace_accesses - trace_before));
            default: begin
              if (status != 0 || value !== issue_value || (value != old_value && value != kept_default(addr))
                  || (met_clear_waiting && value != kept_default(addr)))
                error($sformatf("kept read %04h at step %0d, phase %0d: status %0d, read %08h, old %08h, at issue %08h",
                                addr, step, phase, status, value, old_value, issue_value));
              if (value == old_value) read_old++;
              else read_default++;
            end
          endcase
        end
      end
    end
    trace_latency = 4;
    $display("  %0d trials, %0d bus_valid pulses beyond the first of a request", trials, double_issues);
    for (int kind = 0; kind < KINDS; kind++) begin
      case (kind)
        0:       kind_name = "kept writes";
        1:       kind_name = "counter access starts";
        2:       kind_name = "trace reads";
        default: kind_name = "kept reads";
      endcase
      $display("  %s: %0d done before the clear, %0d in flight at the clear, %0d waited for its end",
               kind_name, ref_before[kind], ref_cut[kind], ref_waited[kind]);
    end
    $display("  kept writes: %0d changed before the clear, %0d lost to it with status 1, %0d changed after it",
             kept_early, kept_lost, kept_late);
    $display("  kept reads: %0d old value, %0d default", read_old, read_default);
    for (int kind = 0; kind < KINDS; kind++)
      if (ref_before[kind] == 0 || ref_cut[kind] == 0 || ref_waited[kind] == 0)
        error("ref sweep did not put the clear before, during and after every kind of access");
    if (kept_early == 0 || kept_lost == 0 || kept_late == 0 || read_old == 0 || read_default == 0)
      error("ref sweep did not reach every kept outcome");
  endtask

  // RUN
  string only_test = "";

  task automatic run(input string name);
    int errors_before = errors;
    if (only_test.len() != 0 && only_test != name) return;
    test_name = name;
    $display("test %s", name);
    if (name == "kept_sweep") test_kept_sweep();
    else if (name == "other_sweep") other_sweep();
    else if (name == "lock_loss") test_lock_loss();
    else if (name == "ref_sweep") ref_sweep();
    else error("no such test");
    repeat (50) @(posedge usb_clk);
    if (chip.errors != 0) begin
      errors += chip.errors;
      chip.errors = 0;
    end
    if (errors == errors_before) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    if (!$value$plusargs("only=%s", only_test)) only_test = "";
    repeat (4) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    eng_hold = 1'b0;
    usb_hold = 1'b0;
    wait (usb_rst_n === 1'b1 && eng_rst_n === 1'b1 && kept_rst_n === 1'b1);
    repeat (10) @(posedge usb_clk);

    run("kept_sweep");
    run("other_sweep");
    run("lock_loss");
    run("ref_sweep");

    $display("usb-kept-test: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "usb-kept-test failed");
    $finish;
  end

  // The whole run has a time limit, so a hang fails.
  initial begin
    #(longint'(100) * 1000000000);
    $display("usb-kept-test: time limit reached");
    $fatal(1, "usb-kept-test hung");
  end

endmodule
