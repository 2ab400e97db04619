// Unit testbench of toe_trace against a cycle model of the capture rules.
`timescale 1ns/1ps
module tb_trace;

  localparam int RECORD_BITS = 131;

  // DUT
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    trc_valid = '0;
  logic [1047:0] trc_data = '0;
  logic [3:0]    trc_lost = '0;
  logic          rel_valid = 1'b0;
  logic          rel_ready = 1'b0;
  logic [74:0]   rel_data = '0;
  logic          trc_bus_valid = 1'b0;
  logic          trc_bus_write = 1'b0;
  logic [7:0]    trc_bus_addr = '0;
  logic [31:0]   trc_bus_wdata = '0;
  logic          trc_bus_done;
  logic [31:0]   trc_bus_rdata;
  logic [1:0]    trace_state;
  logic          trace_lost;

  toe_trace dut (
    .eng_clk(clk), .eng_rst_n(rst_n),
    .trc_valid, .trc_data, .trc_lost, .rel_valid, .rel_ready, .rel_data,
    .trc_bus_valid, .trc_bus_write, .trc_bus_addr, .trc_bus_wdata, .trc_bus_done, .trc_bus_rdata,
    .trace_state, .trace_lost
  );

  always #10 clk = ~clk;

  // REGISTER ADDRESSES
  localparam bit [7:0] CONTROL = 8'h00, STATUS = 8'h04, STORE_MASK = 8'h08, TRIGGER_MASK = 8'h0C,
                       COUNTER = 8'h10, COUNTER_MASK = 8'h14, OCCURRENCE = 8'h18, PRE_DEPTH = 8'h1C,
                       POST_DEPTH = 8'h20, TIME_LOW = 8'h24, TIME_HIGH = 8'h28, ENTRIES = 8'h30,
                       LOST = 8'h40, POSITION = 8'h50, READOUT = 8'h54;
  localparam bit [1:0] IDLE = 2'd0, ARMED = 2'd1, TRIGGERED = 2'd2, DONE = 2'd3;

  // PLANTED MODEL FAULTS
  // Each plusarg breaks the model or the testbench's own bookkeeping in one
  // rule, so that the check guarding that rule can be seen to fail.
  bit plant_queue15, plant_order, plant_clip, plant_beyond, plant_lost_first, plant_time,
      plant_no_reset, plant_pulse, plant_read_only, plant_first_after, plant_injected,
      plant_done, plant_extra_done, plant_state, plant_wait, plant_split, plant_keep_count,
      plant_cancel_trigger, plant_reclaim_store;

  initial begin
    plant_queue15     = $test$plusargs("plant_queue15");
    plant_order       = $test$plusargs("plant_order");
    plant_clip        = $test$plusargs("plant_clip");
    plant_beyond      = $test$plusargs("plant_beyond");
    plant_lost_first  = $test$plusargs("plant_lost_first");
    plant_time        = $test$plusargs("plant_time");
    plant_no_reset    = $test$plusargs("plant_no_reset");
    plant_pulse       = $test$plusargs("plant_pulse");
    plant_read_only   = $test$plusargs("plant_read_only");
    plant_first_after = $test$plusargs("plant_first_after");
    plant_injected    = $test$plusargs("plant_injected");
    plant_done        = $test$plusargs("plant_done");
    plant_extra_done  = $test$plusargs("plant_extra_done");
    plant_wait        = $test$plusargs("plant_wait");
    plant_state       = $test$plusargs("plant_state");
    plant_split       = $test$plusargs("plant_split");
    plant_keep_count  = $test$plusargs("plant_keep_count");
    plant_cancel_trigger = $test$plusargs("plant_cancel_trigger");
    plant_reclaim_store  = $test$plusargs("plant_reclaim_store");
  end

  // MODEL STATE
  bit [47:0]  m_time;
  bit [15:0]  m_store_mask, m_trigger_mask, m_occurrence;
  bit [12:0]  m_counter, m_counter_mask;
  bit [8:0]   m_pre, m_post;
  bit [1:0]   m_state, m_trigger_bank;
  bit         m_stopping, m_forced;
  bit [47:0]  m_trigger_time;
  int         m_match_count;
  bit [8:0]   m_index;
  bit [1:0]   m_bank;
  int         m_word;
  bit         m_lost_pulse;

  bit [143:0] m_queue [4][17];
  bit         m_queue_after [4][17];
  int         m_queued [4];
  bit [143:0] m_ram [4][512];
  int         m_write_pointer [4], m_held [4], m_after_count [4], m_after_written [4], m_ahead [4];
  bit [31:0]  m_lost_count [4], m_pending [4];
  bit         m_lost_flag [4];

  // events seen in the previous cycle: per bank lane 0, lane 1, release
  bit         s_valid [4][3];
  bit [3:0]   s_kind [4][3];
  bit [12:0]  s_counter [4][3];
  bit [120:0] s_entry [4][3];
  bit         s_engine_lost [4];
  bit [47:0]  s_time;

  int mismatches = 0;

  function automatic bit [31:0] model_read(input bit [7:0] address);
    bit [143:0] entry;
    int row, bank;
    bank = address[3:2];
    case (address)
      STATUS: return {27'd0, m_lost_flag[0] | m_lost_flag[1] | m_lost_flag[2] | m_lost_flag[3], m_trigger_bank, m_state};
      STORE_MASK:   return {16'd0, m_store_mask};
      TRIGGER_MASK: return {16'd0, m_trigger_mask};
      COUNTER:      return {19'd0, m_counter};
      COUNTER_MASK: return {19'd0, m_counter_mask};
      OCCURRENCE:   return {16'd0, m_occurrence};
      PRE_DEPTH:    return {23'd0, m_pre};
      POST_DEPTH:   return {23'd0, m_post};
      TIME_LOW:     return m_trigger_time[31:0];
      TIME_HIGH:    return {16'd0, m_trigger_time[47:32]};
      8'h30, 8'h34, 8'h38, 8'h3C:
        return {6'd0, 10'(m_held[bank] - m_after_written[bank] + m_ahead[bank] + (plant_first_after ? 1 : 0)),
                6'd0, 10'(m_held[bank])};
      8'h40, 8'h44, 8'h48, 8'h4C: return m_lost_count[bank];
      POSITION:     return {14'd0, m_bank, 7'd0, m_index};
      READOUT: begin
        if (m_index >= m_held[m_bank] && !plant_beyond)
          return 32'd0;
        row = (m_write_pointer[m_bank] - m_held[m_bank] + m_index) & 511;
        entry = m_ram[m_bank][row];
        if (m_word == 4) return {16'd0, entry[143:128]};
        return entry[32*m_word +: 32];
      end
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_flush();
    for (int bank = 0; bank < 4; bank++) begin
      m_queued[bank] = 0;
      m_write_pointer[bank] = 0;
      m_held[bank] = 0;
      m_after_count[bank] = 0;
      m_after_written[bank] = 0;
      m_ahead[bank] = 0;
      m_lost_count[bank] = 0;
      m_pending[bank] = 0;
      m_lost_flag[bank] = 0;
    end
  endtask

  task automatic model_reset();
    model_flush();
    m_time = 0;
    if (!plant_no_reset) begin
      m_store_mask = 16'h4FFE;
      m_trigger_mask = 0;
      m_counter = 0;
      m_counter_mask = 0;
      m_occurrence = 1;
      m_pre = 256;
      m_post = 255;
    end
    m_state = IDLE;
    m_trigger_bank = 0;
    m_stopping = 0;
    m_forced = 0;
    m_trigger_time = 0;
    m_match_count = 0;
    m_index = 0;
    m_bank = 0;
    m_word = 0;
    m_lost_pulse = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int source = 0; source < 3; source++)
        s_valid[bank][source] = 0;
      s_engine_lost[bank] = 0;
    end
  endtask

  task automatic model_push(input int bank, input bit [143:0] entry, input bit after);
    m_queue[bank][m_queued[bank]] = entry;
    m_queue_after[bank][m_queued[bank]] = after;
    m_queued[bank]++;
    if (after) m_after_count[bank]++;
  endtask

  // One engine cycle: the events seen in the previous cycle, then the bus
  // access of this cycle.
  task automatic model_step();
    bit         trigger, capture_full, active, after, all_empty;
    bit [1:0]   hit_bank;
    bit         full [4];
    int         needed, match_total, limit, considered, lost, capacity, bank, source;
    int         hit_source, split;
    bit [22:0]  stamp;
    bit [143:0] lost_entry;
    bit         lost_taken;

    // trigger
    trigger = 0;
    hit_bank = 0;
    hit_source = 0;
    match_total = 0;
    if (m_state == ARMED && !m_stopping) begin
      needed = (m_occurrence == 0) ? 1 : m_occurrence;
      needed = needed > m_match_count ? needed - m_match_count : 1;
      for (int position = 0; position < 12; position++) begin
        bank = plant_order ? 3 - position / 3 : position / 3;
        source = position % 3;
        if (s_valid[bank][source] && m_trigger_mask[s_kind[bank][source]] &&
            !(plant_cancel_trigger && s_kind[bank][source] == 4'hA) &&
            ((s_counter[bank][source] ^ m_counter) & m_counter_mask) == 0) begin
          match_total++;
          if (match_total == needed && !trigger) begin
            trigger = 1;
            hit_bank = bank;
            hit_source = source;
          end
        end
      end
      if (!trigger) m_match_count += match_total;
    end

    capture_full = 0;
    for (bank = 0; bank < 4; bank++) begin
      full[bank] = m_after_count[bank] >= m_post;
      if (m_state == TRIGGERED && (m_forced ? full[bank] : (full[bank] && bank == m_trigger_bank)))
        capture_full = 1;
    end
    active = (m_state == ARMED || m_state == TRIGGERED) && !m_stopping && !capture_full;
    after = m_state == TRIGGERED || trigger;
    all_empty = 1;
    for (bank = 0; bank < 4; bank++)
      if (m_queued[bank] != 0) all_empty = 0;

    stamp = plant_time ? s_time[22:0] + 23'd1 : s_time[22:0];
    capacity = plant_queue15 ? 15 : 16;
    m_lost_pulse = 0;
    for (bank = 0; bank < 4; bank++) begin
      // drain
      if (m_queued[bank] != 0) begin
        m_ram[bank][m_write_pointer[bank]] = m_queue[bank][0];
        if (m_queue_after[bank][0]) m_after_written[bank]++;
        for (int slot = 1; slot < m_queued[bank]; slot++) begin
          m_queue[bank][slot-1] = m_queue[bank][slot];
          m_queue_after[bank][slot-1] = m_queue_after[bank][slot];
        end
        m_queued[bank]--;
        m_write_pointer[bank] = (m_write_pointer[bank] + 1) & 511;
        if (m_held[bank] < 512) m_held[bank]++;
      end

      // admission
      if (!active) limit = 0;
      else if (!after) limit = 4;
      else if (full[bank]) limit = 0;
      else limit = (m_post - m_after_count[bank]) < 4 ? m_post - m_after_count[bank] : 4;

      lost_entry = '0;
      lost_entry[143:121] = stamp;
      lost_entry[3:0] = 4'hE;
      lost_entry[82:19] = {32'd0, m_pending[bank]};
      lost_taken = 0;
      if (plant_lost_first && m_store_mask[14] && m_pending[bank] != 0 && limit > 0 && m_queued[bank] < capacity) begin
        model_push(bank, lost_entry, after);
        lost_taken = 1;
      end

      // entries of the trigger bank ahead of the trigger event in its cycle
      split = trigger && bank == hit_bank && !plant_split ? hit_source : 0;
      considered = 0;
      lost = 0;
      for (source = 0; source < 3; source++) begin
        if (s_valid[bank][source] && m_store_mask[s_kind[bank][source]] &&
            !(plant_reclaim_store && s_kind[bank][source] == 4'hB)) begin
          if (considered < limit) begin
            if (m_queued[bank] >= capacity) lost++;
            else begin
              model_push(bank, {stamp, s_entry[bank][source]}, after);
              if (source < split) m_ahead[bank]++;
            end
          end
          considered++;
        end
      end
      if (!plant_lost_first && m_store_mask[14] && m_pending[bank] != 0 && considered < limit &&
          m_queued[bank] < capacity) begin
        model_push(bank, lost_entry, after);
        lost_taken = 1;
      end
      if (s_engine_lost[bank] && limit > 0) lost++;

      if (lost_taken) m_pending[bank] = 0;
      m_pending[bank] += lost;
      m_lost_count[bank] += lost;
      if (lost != 0) begin
        m_lost_flag[bank] = 1;
        if (!plant_pulse) m_lost_pulse = 1;
      end
    end

    if ((m_state == ARMED || m_state == TRIGGERED) && (m_stopping || capture_full) && all_empty) begin
      m_state = DONE;
      m_stopping = 0;
    end else if (trigger) begin
      m_state = TRIGGERED;
      m_trigger_bank = hit_bank;
      m_trigger_time = s_time;
    end

    // bus write
    if (trc_bus_valid && trc_bus_write) begin
      case (trc_bus_addr)
        CONTROL: begin
          if (trc_bus_wdata[0]) begin
            model_flush();
            m_state = ARMED;
            m_stopping = 0;
            m_forced = 0;
            m_trigger_bank = 0;
            m_trigger_time = 0;
            if (!plant_keep_count) m_match_count = 0;
          end
          if (trc_bus_wdata[1] && m_state == ARMED && !m_stopping) begin
            m_state = TRIGGERED;
            m_forced = 1;
            m_trigger_bank = 0;
            m_trigger_time = m_time;
          end
          if (trc_bus_wdata[2] && (m_state == ARMED || m_state == TRIGGERED))
            m_stopping = 1;
        end
        STORE_MASK:   m_store_mask = trc_bus_wdata[15:0];
        TRIGGER_MASK: m_trigger_mask = trc_bus_wdata[15:0];
        COUNTER:      m_counter = trc_bus_wdata[12:0];
        COUNTER_MASK: m_counter_mask = trc_bus_wdata[12:0];
        OCCURRENCE:   m_occurrence = trc_bus_wdata[15:0];
        PRE_DEPTH: begin
          m_pre = trc_bus_wdata[8:0];
          if (m_pre + m_post > (plant_clip ? 512 : 511)) m_post = (plant_clip ? 512 : 511) - m_pre;
        end
        POST_DEPTH: begin
          if (m_pre + trc_bus_wdata[8:0] > (plant_clip ? 512 : 511)) m_post = (plant_clip ? 512 : 511) - m_pre;
          else m_post = trc_bus_wdata[8:0];
        end
        TIME_LOW: if (plant_read_only) m_trigger_time[31:0] = trc_bus_wdata;
        POSITION: begin
          m_index = trc_bus_wdata[8:0];
          m_bank = trc_bus_wdata[17:16];
          m_word = 0;
        end
        default: ;
      endcase
    end
    if (trc_bus_valid && !trc_bus_write && trc_bus_addr == READOUT) begin
      if (m_word == 4) begin
        m_word = 0;
        m_index++;
      end else begin
        m_word++;
      end
    end
  endtask

  // Take this cycle's events for the next model step.
  task automatic model_sample();
    bit [130:0] record;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        record = trc_data[RECORD_BITS*(2*bank + lane) +: RECORD_BITS];
        s_valid[bank][lane] = trc_valid[2*bank + lane];
        s_kind[bank][lane] = record[3:0];
        s_counter[bank][lane] = record[20:8];
        s_entry[bank][lane] = {record[130:117], record[108:85], record[84:21], record[20:10], record[7:0]};
      end
      s_valid[bank][2] = rel_valid && rel_ready && rel_data[63:62] == 2'(bank);
      s_kind[bank][2] = 4'h9;
      s_counter[bank][2] = rel_data[74:62];
      s_entry[bank][2] = {rel_data[61:48], rel_data[23:0], 48'd0, rel_data[47:32], rel_data[74:64], 4'd0, 4'h9};
      s_engine_lost[bank] = trc_lost[bank];
    end
    s_time = m_time;
  endtask

  // CHECKS
  bit [31:0] expected_read;
  bit        expected_is_read;
  int        outstanding = 0;
  bit [7:0]  last_address;
  bit        first_access = 1;
  int        lost_pulses = 0;

  task automatic fail(input string what);
    mismatches++;
    if (mismatches <= 20) $display("MISMATCH at %0t: %s", $time, what);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      if (trc_bus_valid) begin
        expected_is_read = !trc_bus_write;
        expected_read = trc_bus_write ? 32'd0 : model_read(trc_bus_addr);
        if (!(plant_extra_done && first_access)) outstanding++;
        if (plant_done) outstanding++;
        first_access = 0;
      end
      model_step();
      model_sample();
      m_time++;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      // Four-state compares, so an unknown output fails in Icarus.
      if (trace_state !== (plant_state ? 2'(m_state + 1) : m_state))
        fail($sformatf("trace_state %0d, model %0d", trace_state, m_state));
      if (trace_lost !== m_lost_pulse)
        fail($sformatf("trace_lost %0d, model %0d", trace_lost, m_lost_pulse));
      if (trace_lost) lost_pulses++;
      if ($isunknown(trc_bus_done)) fail("trc_bus_done unknown");
      if (trc_bus_done) begin
        if (outstanding == 0) fail("bus done without an access");
        else outstanding--;
        if (expected_is_read && trc_bus_rdata !== expected_read)
          fail($sformatf("read of 0x2%02h gave %08h, model %08h", last_address, trc_bus_rdata, expected_read));
      end
    end
  end

  // TRAFFIC
  int percent_lane0 = 0, percent_lane1 = 0, percent_release = 0, percent_ready = 100, permille_lost = 0;
  int release_bank = -1;                     // -1: any bank
  int exclude_kind = 0;                      // 0: none
  bit [12:0] exclude_counter = 0, exclude_mask = 0;
  bit        inject_valid [4][3];
  bit [3:0]  inject_kind [4][3];
  bit [12:0] inject_counter [4][3];
  bit [47:0] injected_time;

  function automatic bit [12:0] random_counter(input int bank);
    bit [12:0] counter;
    counter = {11'($urandom), 2'(bank)};
    if (exclude_mask != 0 && ((counter ^ exclude_counter) & exclude_mask) == 0)
      counter = counter ^ (exclude_mask & ~13'd3 & -exclude_mask);
    return counter;
  endfunction

  // Lane 0 carries POST to WRITE, CANCEL and RECLAIM, lane 1 APPEND to REJECT.
  function automatic bit [3:0] lane0_kind(input int pick);
    return pick < 4 ? 4'(pick + 1) : 4'(pick + 6);
  endfunction

  function automatic bit [3:0] random_kind(input int lane);
    int pick;
    bit [3:0] kind;
    if (lane == 0) begin
      pick = $urandom % 6;
      kind = lane0_kind(pick);
      if (kind == exclude_kind) kind = lane0_kind((pick + 1) % 6);
    end else begin
      kind = 4'(5 + $urandom % 4);
      if (kind == exclude_kind) kind = kind == 8 ? 4'd5 : kind + 4'd1;
    end
    return kind;
  endfunction

  function automatic bit [130:0] make_record(input bit [3:0] kind, input bit [12:0] counter);
    bit [130:0] record;
    record[3:0]     = kind;
    record[7:4]     = 4'($urandom);
    record[20:8]    = counter;
    record[84:21]   = {$urandom, $urandom};
    record[116:85]  = $urandom;
    record[130:117] = 14'($urandom);
    return record;
  endfunction

  always @(negedge clk) begin : drive_traffic
    int bank;
    bit [12:0] counter;
    if (!rst_n) begin
      trc_valid <= '0;
      trc_lost  <= '0;
      rel_valid <= 1'b0;
      rel_ready <= 1'b0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        bank = lane / 2;
        if (inject_valid[bank][lane % 2]) begin
          trc_valid[lane] <= 1'b1;
          trc_data[RECORD_BITS*lane +: RECORD_BITS] <= make_record(inject_kind[bank][lane % 2], inject_counter[bank][lane % 2]);
          inject_valid[bank][lane % 2] = 0;
        end else begin
          trc_valid[lane] <= ($urandom % 100) < (lane % 2 == 0 ? percent_lane0 : percent_lane1);
          trc_data[RECORD_BITS*lane +: RECORD_BITS] <= make_record(random_kind(lane % 2), random_counter(bank));
        end
      end
      rel_valid <= 1'b0;
      rel_ready <= ($urandom % 100) < percent_ready;
      for (bank = 0; bank < 4; bank++)
        if (inject_valid[bank][2]) begin
          rel_valid <= 1'b1;
          rel_ready <= 1'b1;
          rel_data  <= {inject_counter[bank][2], 14'($urandom), 16'($urandom), $urandom};
          inject_valid[bank][2] = 0;
          bank = 4;
        end else if (bank == 3) begin
          counter = random_counter(release_bank < 0 ? $urandom % 4 : release_bank);
          rel_valid <= ($urandom % 100) < percent_release;
          rel_data  <= {counter, 14'($urandom), 16'($urandom), $urandom};
        end
      for (int slice = 0; slice < 4; slice++)
        trc_lost[slice] <= ($urandom % 1000) < permille_lost;
    end
  end

  task automatic traffic(input int lane0, input int lane1, input int release_percent, input int lost_permille);
    percent_lane0 = lane0;
    percent_lane1 = lane1;
    percent_release = release_percent;
    permille_lost = lost_permille;
  endtask

  // Drive one event in the next cycle and note its timestamp.
  task automatic inject(input int bank, input int source, input bit [3:0] kind, input bit [12:0] counter);
    inject_valid[bank][source] = 1;
    inject_kind[bank][source] = kind;
    inject_counter[bank][source] = counter;
  endtask

  task automatic inject_commit();
    @(negedge clk);
    injected_time = plant_injected ? m_time + 1 : m_time;
    @(posedge clk);
  endtask

  // BUS MASTER

  task automatic bus_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] value);
    @(negedge clk);
    trc_bus_valid = 1'b1;
    trc_bus_write = write;
    trc_bus_addr  = address;
    trc_bus_wdata = data;
    last_address  = address;
    @(negedge clk);
    trc_bus_valid = 1'b0;
    while (!trc_bus_done) @(negedge clk);
    value = trc_bus_rdata;
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] value);
    bus_access(1'b0, address, 32'd0, value);
  endtask

  task automatic read_all_registers();
    bit [31:0] value;
    for (int address = 0; address < 256; address += 4)
      read_register(8'(address), value);
  endtask

  // Every bank, up to entries_past entries beyond those held. A quick run
  // reads the first 16 and the last 8 entries only.
  bit quick;

  task automatic readout(input int entries_past);
    bit [31:0] value;
    int held, last;
    for (int bank = 0; bank < 4; bank++) begin
      read_register(8'(ENTRIES + 4*bank), value);
      held = value[9:0];
      last = held + entries_past > 512 ? 512 : held + entries_past;
      write_register(POSITION, {14'd0, 2'(bank), 16'd0});
      for (int entry = 0; entry < last; entry++) begin
        if (quick && entry == 16 && last > 24) begin
          entry = last - 8;
          write_register(POSITION, {14'd0, 2'(bank), 7'd0, 9'(entry)});
        end
        for (int word = 0; word < 5; word++)
          read_register(READOUT, value);
      end
    end
  endtask

  task automatic wait_done(input int limit, output bit reached);
    bit [31:0] value;
    reached = 0;
    if (plant_wait) limit = 0;
    for (int poll = 0; poll < limit && !reached; poll++) begin
      read_register(STATUS, value);
      reached = value[1:0] == DONE;
    end
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic eng_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // CASES
  int passed = 0, failed = 0;
  int case_start;

  task automatic begin_case();
    case_start = mismatches;
  endtask

  task automatic end_case(input string name, input bit condition);
    if (mismatches == case_start && condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches, case condition %0d)", name, mismatches - case_start, condition);
    end
  endtask

  task automatic setup(input bit [15:0] store, input bit [15:0] trigger_kinds, input bit [12:0] counter,
                       input bit [12:0] mask, input int occurrence, input int pre, input int post);
    write_register(STORE_MASK, {16'd0, store});
    write_register(TRIGGER_MASK, {16'd0, trigger_kinds});
    write_register(COUNTER, {19'd0, counter});
    write_register(COUNTER_MASK, {19'd0, mask});
    write_register(OCCURRENCE, 32'(occurrence));
    write_register(PRE_DEPTH, 32'(pre));
    write_register(POST_DEPTH, 32'(post));
  endtask

  task automatic check_trigger(input string name, input bit [1:0] bank, output bit ok);
    bit [31:0] status, low, high;
    read_register(STATUS, status);
    read_register(TIME_LOW, low);
    read_register(TIME_HIGH, high);
    ok = status[1:0] != ARMED && status[3:2] == bank && {high[15:0], low} == injected_time;
    if (!ok)
      $display("%s: status %08h time %0d, expected bank %0d time %0d", name, status, {high[15:0], low}, bank, injected_time);
  endtask

  task automatic case_kinds();
    bit ok, reached, all_ok;
    int bank, source;
    for (int kind = 1; kind <= 11; kind++) begin
      if (quick && kind != 1 && kind != 6 && kind != 9 && kind != 10) continue;
      begin_case();
      exclude_kind = kind;
      traffic(40, 20, kind == 9 ? 0 : 20, 0);
      setup(16'h43FE, 16'(1 << kind), 0, 0, 1, 20, 30);
      write_register(CONTROL, 1);
      idle_cycles(60);
      bank = kind % 4;
      source = kind == 9 ? 2 : (kind <= 4 || kind >= 10 ? 0 : 1);
      inject(bank, source, 4'(kind), {11'($urandom), 2'(bank)});
      inject_commit();
      wait_done(200, reached);
      check_trigger($sformatf("kind %0d", kind), 2'(bank), ok);
      traffic(0, 0, 0, 0);
      readout(2);
      end_case($sformatf("trigger on kind %0d", kind), ok && reached);
    end
    exclude_kind = 0;
  endtask

  task automatic case_counter_occurrence();
    bit ok, reached;
    bit [47:0] fifth;
    begin_case();
    exclude_counter = 13'h0A5;
    exclude_mask = 13'h1FF0;
    traffic(50, 30, 30, 0);
    setup(16'h43FE, 16'h0004, 13'h0A5, 13'h1FF0, 5, 100, 60);
    write_register(CONTROL, 1);
    idle_cycles(20);
    for (int match = 0; match < 3; match++) begin
      inject(match + 1, 0, 4'h2, {9'h00A, 2'(match), 2'(match + 1)});
      inject_commit();
      idle_cycles(7);
    end
    // the fourth and fifth matches in one cycle: the fifth is the later in bank order
    inject(3, 0, 4'h2, 13'h0A7);
    inject(1, 0, 4'h2, 13'h0AD);
    inject_commit();
    fifth = injected_time;
    idle_cycles(5);
    inject(2, 0, 4'h2, 13'h0A6);
    inject_commit();
    wait_done(200, reached);
    traffic(0, 0, 0, 0);
    injected_time = fifth;
    check_trigger("counter and occurrence", 2'd3, ok);
    readout(2);
    end_case("masked counter with occurrence count 5, two matches in one cycle", ok && reached);
    exclude_mask = 0;

    // three matches in one cycle with occurrence 2: bank 0 lane 1 first, then bank 1 release
    begin_case();
    exclude_counter = 13'h0011;
    exclude_mask = 13'h1F00;
    traffic(30, 0, 0, 0);
    setup(16'h43FE, 16'h03FE, 13'h0011, 13'h1F00, 2, 8, 8);
    write_register(CONTROL, 1);
    idle_cycles(10);
    exclude_kind = 0;
    inject(2, 1, 4'h5, 13'h0012);
    inject(0, 1, 4'h6, 13'h0010);
    inject(1, 2, 4'h9, 13'h0011);
    inject_commit();
    wait_done(200, reached);
    traffic(0, 0, 0, 0);
    check_trigger("same-cycle order", 2'd1, ok);
    exclude_mask = 0;
    readout(1);
    end_case("three matches in one cycle in different banks", ok && reached);
  endtask

  task automatic case_forced();
    bit [31:0] value;
    bit reached, ok;
    begin_case();
    traffic(60, 30, 40, 0);
    setup(16'h43FE, 16'h0000, 0, 0, 1, 200, 40);
    write_register(CONTROL, 1);
    idle_cycles(300);
    @(negedge clk);
    injected_time = plant_injected ? m_time + 2 : m_time + 1;
    write_register(CONTROL, 2);
    wait_done(200, reached);
    traffic(0, 0, 0, 0);
    check_trigger("forced", 2'd0, ok);
    readout(2);
    end_case("forced trigger", ok && reached);

    // force while idle or done does nothing, arm and force in one write triggers at once
    begin_case();
    write_register(CONTROL, 2);
    read_register(STATUS, value);
    ok = value[1:0] == DONE;
    traffic(40, 40, 40, 0);
    write_register(CONTROL, 3);
    wait_done(200, reached);
    traffic(0, 0, 0, 0);
    readout(1);
    end_case("force after done, arm with force", ok && reached);
  endtask

  task automatic case_depths();
    bit [31:0] value;
    bit reached, ok;
    begin_case();
    ok = 1;
    write_register(PRE_DEPTH, 256);
    write_register(POST_DEPTH, 400);
    read_register(POST_DEPTH, value);
    ok &= value == 255;
    write_register(PRE_DEPTH, 300);
    read_register(POST_DEPTH, value);
    ok &= value == 211;
    write_register(PRE_DEPTH, 0);
    write_register(POST_DEPTH, 511);
    read_register(POST_DEPTH, value);
    ok &= value == 511;
    write_register(PRE_DEPTH, 511);
    read_register(POST_DEPTH, value);
    ok &= value == 0;
    write_register(PRE_DEPTH, 32'h0000_FFFF);
    read_register(PRE_DEPTH, value);
    ok &= value == 511;
    end_case("depth clipping", ok);

    // long pre-trigger run, short post-trigger part
    for (int post = 0; post < 4; post++) begin
      if (quick && post != 0 && post != 3) continue;
      begin_case();
      traffic(70, 50, 60, 0);
      exclude_counter = 13'h0006;
      exclude_mask = 13'h1FFF;
      setup(16'h43FE, 16'h0006, 13'h0006, 13'h1FFF, 1, 508, post == 3 ? 5 : post);
      write_register(CONTROL, 1);
      idle_cycles(700);
      inject(2, 0, 4'h1, 13'h0006);
      inject(2, 1, 4'h5, 13'h0006);
      inject_commit();
      wait_done(100, reached);
      traffic(0, 0, 0, 0);
      readout(1);
      end_case($sformatf("post-trigger depth %0d (5 clipped to 3 at 3) after a wrapped pre-trigger part", post), reached);
    end
    exclude_mask = 0;

    // the whole bank after the trigger
    begin_case();
    traffic(80, 60, 80, 0);
    setup(16'h43FE, 16'h0002, 0, 0, 1, 0, 511);
    write_register(CONTROL, 1);
    idle_cycles(40);
    inject(1, 0, 4'h1, 13'h0005);
    inject_commit();
    wait_done(400, reached);
    traffic(0, 0, 0, 0);
    readout(2);
    end_case("post-trigger depth 511", reached);
  endtask

  task automatic case_overflow();
    bit [31:0] value;
    bit reached, ok;
    int pulses, lost_entries;
    begin_case();
    release_bank = 2;
    pulses = lost_pulses;
    traffic(100, 100, 100, 20);
    setup(16'hFFFF, 16'h0000, 0, 0, 1, 256, 255);
    write_register(CONTROL, 1);
    idle_cycles(150);
    // a quiet gap lets the LOST entries in
    traffic(0, 0, 0, 0);
    idle_cycles(30);
    traffic(100, 100, 100, 0);
    idle_cycles(100);
    write_register(CONTROL, 4);
    traffic(0, 0, 0, 0);
    wait_done(50, reached);
    read_register(STATUS, value);
    ok = value[4];
    for (int bank = 0; bank < 4; bank++)
      ok &= m_lost_count[bank] > 0;
    lost_entries = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < m_held[bank]; row++)
        if (m_ram[bank][(m_write_pointer[bank] - m_held[bank] + row) & 511][3:0] == 4'hE) lost_entries++;
    ok &= lost_entries >= 4 && lost_pulses > pulses;
    readout(1);
    end_case($sformatf("queue overflow at three events a cycle: %0d LOST entries, lost %0d %0d %0d %0d",
                       lost_entries, m_lost_count[0], m_lost_count[1], m_lost_count[2], m_lost_count[3]), ok && reached);

    // no LOST entries without store mask bit 14, engine lost pulses counted
    begin_case();
    traffic(100, 100, 100, 100);
    setup(16'h03FE, 16'h0000, 0, 0, 1, 256, 255);
    write_register(CONTROL, 1);
    idle_cycles(80);
    traffic(0, 0, 0, 200);
    idle_cycles(40);
    write_register(CONTROL, 4);
    traffic(0, 0, 0, 0);
    wait_done(50, reached);
    lost_entries = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 512; row++)
        if (m_ram[bank][row][3:0] == 4'hE && row < m_held[bank]) lost_entries++;
    readout(0);
    end_case("overflow with LOST entries masked, engine lost pulses", reached && lost_entries == 0);
    release_bank = -1;
  endtask

  // Three events a cycle into an empty queue: the first loss comes in the
  // eighth cycle, because the queue gains two entries a cycle after the first.
  task automatic case_burst();
    bit [31:0] lost, entries;
    bit reached, ok;
    ok = 1;
    for (int cycles = 7; cycles <= 8; cycles++) begin
      begin_case();
      traffic(0, 0, 0, 0);
      setup(16'h43FE, 16'h0000, 0, 0, 1, 256, 255);
      write_register(CONTROL, 1);
      idle_cycles(2);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        inject(2, 0, 4'h2, 13'h0002);
        inject(2, 1, 4'h5, 13'h0006);
        inject(2, 2, 4'h9, 13'h000A);
        inject_commit();
      end
      idle_cycles(30);
      write_register(CONTROL, 4);
      wait_done(20, reached);
      read_register(8'(LOST + 8), lost);
      read_register(8'(ENTRIES + 8), entries);
      // the loss leaves one LOST entry behind the burst
      ok = reached && lost == (cycles == 8 ? 1 : 0) && entries[9:0] == 3*cycles;
      readout(1);
      end_case($sformatf("burst of %0d cycles at three events: %0d lost, %0d entries", cycles, lost, entries[9:0]), ok);
    end
  endtask

  task automatic case_readout_armed();
    bit [31:0] value;
    bit reached;
    begin_case();
    traffic(30, 10, 10, 0);
    setup(16'h43FE, 16'h0000, 0, 0, 1, 256, 255);
    write_register(CONTROL, 1);
    idle_cycles(30);
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_register(8'(ENTRIES + 4*bank), value);
        write_register(POSITION, {14'd0, 2'(bank), 7'd0, 9'($urandom % 40)});
        for (int word = 0; word < 23; word++)
          read_register(READOUT, value);
      end
    end
    write_register(CONTROL, 2);
    wait_done(1000, reached);
    traffic(0, 0, 0, 0);
    readout(2);
    // a position beyond the entries and a read of the data port after a write to it
    write_register(POSITION, 32'h0003_01FF);
    write_register(READOUT, 32'hFFFF_FFFF);
    for (int word = 0; word < 7; word++)
      read_register(READOUT, value);
    read_register(POSITION, value);
    if (value != 32'h0003_0000 || !reached) $display("readout case: position %08h, done %0d", value, reached);
    end_case("readout while armed and after done", reached && value == 32'h0003_0000);
  endtask

  task automatic case_registers();
    bit [31:0] value;
    bit ok;
    begin_case();
    // writes to read-only registers and to addresses with no register change nothing
    for (int address = 4; address < 256; address += 4)
      if (address == STATUS || address == TIME_LOW || address == TIME_HIGH || address >= 8'h2C && address != POSITION)
        write_register(8'(address), 32'hFFFF_FFFF);
    read_all_registers();
    read_register(CONTROL, value);
    ok = value == 0;
    write_register(CONTROL, 4);
    write_register(CONTROL, 0);
    read_register(STATUS, value);
    ok &= value[1:0] == DONE;
    write_register(CONTROL, 5);
    idle_cycles(3);
    read_register(STATUS, value);
    ok &= value[1:0] == DONE;
    end_case("read-only registers, holes, stop", ok);
  endtask

  task automatic case_reset();
    bit [31:0] value;
    bit reached, ok;
    begin_case();
    traffic(60, 40, 40, 5);
    setup(16'h03FE, 16'h0002, 0, 0, 50, 100, 100);
    write_register(CONTROL, 1);
    idle_cycles(200);
    eng_reset(4);
    // access in the first cycle after the reset
    trc_bus_valid = 1'b1;
    trc_bus_write = 1'b0;
    trc_bus_addr  = STATUS;
    last_address  = STATUS;
    @(negedge clk);
    trc_bus_valid = 1'b0;
    while (!trc_bus_done) @(negedge clk);
    ok = trc_bus_rdata == 0;
    read_all_registers();
    eng_reset(3);
    trc_bus_valid = 1'b1;
    trc_bus_write = 1'b1;
    trc_bus_addr  = CONTROL;
    trc_bus_wdata = 32'd1;
    @(negedge clk);
    trc_bus_valid = 1'b0;
    while (!trc_bus_done) @(negedge clk);
    idle_cycles(100);
    write_register(CONTROL, 2);
    wait_done(300, reached);
    traffic(0, 0, 0, 0);
    readout(1);
    end_case("eng reset mid-capture, accesses in the first cycle after it", ok && reached);
  endtask

  // ARM AND TRIGGER ENTRY CASES

  // Arm and note the timestamp of the arm cycle.
  task automatic arm_now(input bit [31:0] control, output bit [47:0] arm_time);
    @(negedge clk);
    trc_bus_valid = 1'b1;
    trc_bus_write = 1'b1;
    trc_bus_addr  = CONTROL;
    trc_bus_wdata = control;
    last_address  = CONTROL;
    arm_time      = m_time;
    @(negedge clk);
    trc_bus_valid = 1'b0;
    while (!trc_bus_done) @(negedge clk);
  endtask

  task automatic read_entry(input int bank, input int index, output bit [143:0] entry);
    bit [31:0] value;
    write_register(POSITION, {14'd0, 2'(bank), 7'd0, 9'(index)});
    for (int word = 0; word < 5; word++) begin
      read_register(READOUT, value);
      if (word == 4) entry[143:128] = value[15:0];
      else           entry[32*word +: 32] = value;
    end
  endtask

  // Every entry held, read through the bus, has a timestamp at or after
  // since (no wrap within a case). The entry count and lost count of each
  // bank are returned in held.
  task automatic check_since(input bit [47:0] since, output bit ok, output int held);
    bit [31:0]  value;
    bit [143:0] entry;
    int         count;
    ok = 1;
    held = 0;
    for (int bank = 0; bank < 4; bank++) begin
      read_register(8'(ENTRIES + 4*bank), value);
      count = value[9:0];
      held += count;
      write_register(POSITION, {14'd0, 2'(bank), 16'd0});
      for (int index = 0; index < count; index++) begin
        for (int word = 0; word < 5; word++) begin
          read_register(READOUT, value);
          if (word == 4) entry[143:128] = value[15:0];
          else           entry[32*word +: 32] = value;
        end
        if (entry[143:121] < since[22:0]) begin
          if (ok) $display("bank %0d entry %0d has time %0d, armed at %0d", bank, index, entry[143:121], since[22:0]);
          ok = 0;
        end
      end
      read_register(8'(LOST + 4*bank), value);
      if (value != 0) ok = 0;
    end
  endtask

  task automatic expect_status(input bit [1:0] state, inout bit ok, input string what);
    bit [31:0] value;
    read_register(STATUS, value);
    if (value[1:0] != state || value[4]) begin
      $display("%s: status %08h, expected state %0d", what, value, state);
      ok = 0;
    end
  endtask

  task automatic case_rearm();
    bit [31:0]  value;
    bit [47:0]  arm_time;
    bit         ok, reached, since_ok;
    int         held;

    // after done, with traffic until the arm cycle
    begin_case();
    exclude_counter = 13'h0123;
    exclude_mask = 13'h1FFF;
    traffic(60, 40, 40, 0);
    setup(16'h43FE, 16'h0004, 13'h0123, 13'h1FFF, 1, 100, 20);
    write_register(CONTROL, 1);
    idle_cycles(50);
    inject(3, 0, 4'h2, 13'h0123);
    inject_commit();
    wait_done(200, reached);
    ok = reached;
    idle_cycles(40);
    traffic(0, 0, 0, 0);
    arm_now(1, arm_time);
    expect_status(ARMED, ok, "re-arm after done");
    check_since(arm_time, since_ok, held);
    ok &= since_ok && held == 0;
    idle_cycles(1);
    inject(1, 0, 4'h2, 13'h0123);
    inject_commit();
    write_register(CONTROL, 4);
    wait_done(200, reached);
    check_trigger("re-arm after done", 2'd1, since_ok);
    ok &= since_ok && reached;
    readout(1);
    end_case("re-arm after done: banks empty, trigger search restarted", ok);

    // while triggered, with full queues in every bank
    begin_case();
    traffic(100, 100, 100, 0);
    setup(16'hFFFF, 16'h0004, 13'h0123, 13'h1FFF, 1, 10, 400);
    write_register(CONTROL, 1);
    idle_cycles(30);
    inject(2, 0, 4'h2, 13'h0123);
    inject_commit();
    idle_cycles(40);
    read_register(STATUS, value);
    ok = value[1:0] == TRIGGERED && value[4];
    arm_now(1, arm_time);
    traffic(0, 0, 0, 0);
    expect_status(ARMED, ok, "re-arm while triggered");
    idle_cycles(30);
    check_since(arm_time, since_ok, held);
    ok &= since_ok && held > 0;
    idle_cycles(1);
    inject(0, 1, 4'h6, 13'h0123);
    inject(0, 0, 4'h2, 13'h0123);
    inject_commit();
    write_register(CONTROL, 4);
    wait_done(200, reached);
    check_trigger("re-arm while triggered", 2'd0, since_ok);
    ok &= since_ok && reached;
    readout(1);
    end_case($sformatf("re-arm while triggered with full queues: %0d entries after the arm", held), ok);

    // while armed: matches before the arm do not count
    begin_case();
    traffic(40, 20, 20, 0);
    setup(16'h43FE, 16'h0004, 13'h0123, 13'h1FFF, 3, 100, 20);
    write_register(CONTROL, 1);
    idle_cycles(10);
    for (int match = 0; match < 2; match++) begin
      inject(match, 0, 4'h2, 13'h0123);
      inject_commit();
      idle_cycles(3);
    end
    // a match in the cycle before the arm belongs to the old capture
    inject(2, 0, 4'h2, 13'h0123);
    @(negedge clk);
    arm_now(1, arm_time);
    ok = 1;
    idle_cycles(1);
    for (int match = 0; match < 2; match++) begin
      inject(3, 0, 4'h2, 13'h0123);
      inject_commit();
      idle_cycles(3);
    end
    expect_status(ARMED, ok, "two matches after a re-arm while armed");
    idle_cycles(1);
    inject(1, 0, 4'h2, 13'h0123);
    inject_commit();
    wait_done(200, reached);
    check_trigger("third match after the re-arm", 2'd1, since_ok);
    ok &= since_ok && reached;
    readout(1);
    end_case("re-arm while armed: occurrence count restarts", ok);

    // a match in the arm cycle belongs to the new capture
    begin_case();
    traffic(0, 0, 0, 0);
    setup(16'h43FE, 16'h0004, 13'h0123, 13'h1FFF, 1, 100, 20);
    write_register(CONTROL, 1);
    idle_cycles(5);
    inject(2, 0, 4'h2, 13'h0123);
    arm_now(1, arm_time);
    injected_time = plant_injected ? arm_time + 1 : arm_time;
    idle_cycles(3);
    check_trigger("match in the arm cycle", 2'd2, ok);
    write_register(CONTROL, 4);
    wait_done(20, reached);
    check_since(arm_time, since_ok, held);
    ok &= since_ok && reached && held == 1;
    end_case("re-arm with a match in its own cycle", ok);

    // after an eng reset in mid-capture
    begin_case();
    traffic(60, 40, 40, 5);
    setup(16'h43FE, 16'h0004, 13'h0123, 13'h1FFF, 1, 100, 300);
    write_register(CONTROL, 1);
    idle_cycles(30);
    inject(2, 0, 4'h2, 13'h0123);
    inject_commit();
    idle_cycles(20);
    eng_reset(3);
    setup(16'h43FE, 16'h0004, 13'h0123, 13'h1FFF, 2, 100, 20);
    idle_cycles(20);
    traffic(0, 0, 0, 0);
    arm_now(1, arm_time);
    ok = 1;
    expect_status(ARMED, ok, "arm after an eng reset");
    check_since(arm_time, since_ok, held);
    ok &= since_ok && held == 0;
    idle_cycles(1);
    for (int match = 0; match < 2; match++) begin
      inject(match, 0, 4'h2, 13'h0123);
      inject_commit();
    end
    write_register(CONTROL, 4);
    wait_done(200, reached);
    check_trigger("arm after an eng reset", 2'd1, since_ok);
    ok &= since_ok && reached;
    readout(1);
    end_case("arm after an eng reset in mid-capture", ok);
    exclude_mask = 0;
  endtask

  // The trigger bank's events ahead of the trigger event in the same cycle
  // stay before the trigger, so its own entry is the first one after it.
  task automatic case_split();
    bit [31:0]  value;
    bit [143:0] entry;
    bit [47:0]  trigger_time;
    bit         ok, reached;
    int         first;
    for (int source = 1; source <= 2; source++) begin
      begin_case();
      traffic(0, 0, 0, 0);
      setup(16'h43FE, source == 1 ? 16'h0020 : 16'h0200, 13'h0001, 13'h0003, 1, 100, 3);
      write_register(CONTROL, 1);
      idle_cycles(3);
      inject(1, 0, 4'h2, 13'h0101);
      if (source == 2) inject(1, 1, 4'h6, 13'h0041);
      inject(1, source, source == 1 ? 4'h5 : 4'h9, 13'h0201);
      inject(0, 0, 4'h1, 13'h0000);
      inject_commit();
      trigger_time = injected_time;
      if (source == 1) begin
        inject(1, 2, 4'h9, 13'h0005);
        inject_commit();
      end
      injected_time = trigger_time;
      wait_done(50, reached);
      check_trigger($sformatf("split at source %0d", source), 2'd1, ok);
      read_register(8'(ENTRIES + 4), value);
      first = value[25:16];
      ok &= reached && first == source && value[9:0] == source + 1 + (source == 1 ? 1 : 0);
      read_entry(1, first, entry);
      ok &= entry[3:0] == (source == 1 ? 4'h5 : 4'h9) && entry[143:121] == injected_time[22:0];
      read_register(8'(ENTRIES + 0), value);
      ok &= value[25:16] == 0 && value[9:0] == 1;
      if (!ok) $display("split at source %0d: first %0d, entry kind %0h time %0d", source, first, entry[3:0], entry[143:121]);
      readout(1);
      if (source == 1) end_case("trigger on lane 1 behind a lane 0 event of its bank", ok);
      else             end_case("trigger on the release behind both lanes of its bank", ok);
    end
  endtask

  // Starts from an eng reset, so that the store mask has its reset value. A
  // RECLAIM of the trigger counter goes first and must not trigger, and the
  // CANCEL after it is the trigger. Lane 0 also carries random CANCEL and
  // RECLAIM records of other counters.
  task automatic case_cancel_reclaim();
    bit [31:0]  value;
    bit [143:0] entry;
    bit [47:0]  reclaim_time, cancel_time;
    bit         ok, reached, found;
    bit [3:0]   trigger_kind;
    int         first, held;
    begin_case();
    traffic(0, 0, 0, 0);
    eng_reset(3);
    idle_cycles(2);
    read_register(STORE_MASK, value);
    ok = value == 32'h0000_4FFE;
    exclude_counter = 13'h0426;
    exclude_mask = 13'h1FFC;
    write_register(TRIGGER_MASK, 32'h0000_0400);
    write_register(COUNTER, 32'h0000_0426);
    write_register(COUNTER_MASK, 32'h0000_1FFF);
    write_register(PRE_DEPTH, 32'd100);
    write_register(POST_DEPTH, 32'd4);
    write_register(CONTROL, 1);
    traffic(30, 10, 10, 0);
    idle_cycles(40);
    inject(2, 0, 4'hB, 13'h0426);
    inject_commit();
    reclaim_time = injected_time;
    idle_cycles(20);
    read_register(STATUS, value);
    ok &= value[1:0] == ARMED;
    idle_cycles(1);
    inject(2, 0, 4'hA, 13'h0426);
    inject_commit();
    cancel_time = injected_time;
    wait_done(200, reached);
    traffic(0, 0, 0, 0);
    exclude_mask = 0;
    check_trigger("cancel trigger", 2'd2, ok);

    read_register(8'(ENTRIES + 8), value);
    first = value[25:16];
    held = value[9:0];
    read_entry(2, first, entry);
    trigger_kind = entry[3:0];
    ok &= entry[3:0] == 4'hA && entry[18:8] == 11'h109 && entry[143:121] == cancel_time[22:0];
    found = 0;
    for (int index = 0; index < first; index++) begin
      read_entry(2, index, entry);
      if (entry[3:0] == 4'hB && entry[18:8] == 11'h109 && entry[143:121] == reclaim_time[22:0])
        found = 1;
    end
    if (!found || !ok)
      $display("cancel trigger: RECLAIM entry found %0d, first %0d of %0d, trigger entry kind %0h", found, first,
               held, trigger_kind);
    readout(1);
    end_case("CANCEL trigger behind a RECLAIM of its counter, both stored by the reset mask",
             ok && reached && found);
  endtask

  task automatic case_random(input int rounds);
    bit [31:0] value;
    bit reached;
    int choice;
    begin_case();
    for (int round = 0; round < rounds; round++) begin
      traffic($urandom % 101, $urandom % 101, $urandom % 101, $urandom % 30);
      release_bank = ($urandom % 3 == 0) ? $urandom % 4 : -1;
      for (int step = 0; step < 40; step++) begin
        choice = $urandom % 16;
        case (choice)
          0: write_register(CONTROL, 32'($urandom % 8));
          1: write_register(STORE_MASK, $urandom);
          2: write_register(TRIGGER_MASK, $urandom);
          3: write_register(COUNTER, $urandom);
          4: write_register(COUNTER_MASK, $urandom & 32'h1FE3);
          5: write_register(OCCURRENCE, $urandom % 6);
          6: write_register(PRE_DEPTH, $urandom % 512);
          7: write_register(POST_DEPTH, ($urandom % 2) ? $urandom % 8 : $urandom % 512);
          8: write_register(POSITION, $urandom);
          9, 10: read_register(READOUT, value);
          11: read_register(8'(4 * ($urandom % 23)), value);
          12: write_register(CONTROL, 1);
          default: idle_cycles($urandom % 30);
        endcase
      end
      write_register(CONTROL, 4);
      traffic(0, 0, 0, 0);
      wait_done(30, reached);
      readout(1);
    end
    release_bank = -1;
    end_case($sformatf("random registers and traffic, %0d rounds", rounds), 1);
  endtask

  initial begin
    int seed, seed_given, rounds;
    bit [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_given = seed;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
    quick = $test$plusargs("quick");
    value = $urandom(seed);
    for (int bank = 0; bank < 4; bank++)
      for (int source = 0; source < 3; source++)
        inject_valid[bank][source] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    begin_case();
    read_all_registers();
    end_case("reset values", 1);
    case_kinds();
    case_counter_occurrence();
    case_forced();
    case_depths();
    case_overflow();
    case_burst();
    case_readout_armed();
    case_registers();
    case_reset();
    case_rearm();
    case_split();
    case_cancel_reclaim();
    case_random(rounds);

    idle_cycles(5);
    if (outstanding != 0) begin
      fail("bus access without done");
      failed++;
    end
    $display("trace-test: %0d passed, %0d failed (seed %0d, %0d mismatches)", passed, failed, seed_given, mismatches);
    $finish;
  end

endmodule
