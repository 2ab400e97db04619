// Trace capture: four banks of engine events behind a register-programmed trigger.
module toe_trace
  import toe_pkg::*;
(
  input  logic                      eng_clk,
  input  logic                      eng_rst_n,
  // engine taps
  input  logic [2*SLICES-1:0]            trc_valid,
  input  logic [2*SLICES*TRACE_BITS-1:0] trc_data,
  input  logic [SLICES-1:0]              trc_lost,
  input  logic                           rel_valid,
  input  logic                           rel_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REL_BITS-1:0]            rel_data,         // trigger [31:24] not kept
  /* verilator lint_on UNUSEDSIGNAL */
  // register file
  input  logic                           trc_bus_valid,
  input  logic                           trc_bus_write,
  input  logic [7:0]                     trc_bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    trc_bus_wdata,    // [31:18] unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           trc_bus_done,
  output logic [31:0]                    trc_bus_rdata,
  output logic [1:0]                     trace_state,
  output logic                           trace_lost
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] DONE      = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_STORE_MASK   = 8'h08;
  localparam logic [7:0] ADDR_TRIGGER_MASK = 8'h0C;
  localparam logic [7:0] ADDR_COUNTER      = 8'h10;
  localparam logic [7:0] ADDR_COUNTER_MASK = 8'h14;
  localparam logic [7:0] ADDR_OCCURRENCE   = 8'h18;
  localparam logic [7:0] ADDR_PRE_DEPTH    = 8'h1C;
  localparam logic [7:0] ADDR_POST_DEPTH   = 8'h20;
  localparam logic [7:0] ADDR_TIME_LOW     = 8'h24;
  localparam logic [7:0] ADDR_TIME_HIGH    = 8'h28;
  localparam logic [7:0] ADDR_POSITION     = 8'h50;
  localparam logic [7:0] ADDR_READOUT      = 8'h54;

  // TIMESTAMP
  logic [47:0] time_now;
  logic [47:0] event_time;                   // of the events in the capture stage

  always_ff @(posedge eng_clk or negedge eng_rst_n)
    if (!eng_rst_n) time_now <= '0;
    else            time_now <= time_now + 48'd1;

  // CONTROL REGISTERS
  logic [1:0]  state;
  logic        stopping;                     // stop written, banks draining
  logic        forced;
  logic [1:0]  trigger_bank;
  logic [47:0] trigger_time;
  logic [15:0] match_count, matches_needed;
  logic [15:0] store_mask, trigger_mask, occurrence;
  logic [12:0] trigger_counter, counter_mask;
  logic [8:0]  pre_depth, post_depth;
  logic [8:0]  readout_index;
  logic [1:0]  readout_bank;
  logic [2:0]  readout_word;

  // The trigger compare and the store mask run ahead of the capture register
  // on the values that the registers will hold after this cycle, so that a
  // write still applies to the events seen in its own cycle.
  logic        register_write;
  logic [15:0] store_mask_next, trigger_mask_next, occurrence_next;
  logic [12:0] trigger_counter_next, counter_mask_next;

  assign register_write       = trc_bus_valid && trc_bus_write;
  assign store_mask_next      = register_write && trc_bus_addr == ADDR_STORE_MASK ? trc_bus_wdata[15:0] : store_mask;
  assign trigger_mask_next    = register_write && trc_bus_addr == ADDR_TRIGGER_MASK ? trc_bus_wdata[15:0] : trigger_mask;
  assign occurrence_next      = register_write && trc_bus_addr == ADDR_OCCURRENCE ? trc_bus_wdata[15:0] : occurrence;
  assign trigger_counter_next = register_write && trc_bus_addr == ADDR_COUNTER ? trc_bus_wdata[12:0] : trigger_counter;
  assign counter_mask_next    = register_write && trc_bus_addr == ADDR_COUNTER_MASK ? trc_bus_wdata[12:0] : counter_mask;

  // CAPTURE STAGE
  // Every tap is registered before use, because the slices sit at the far
  // ends of the block RAM rows from this unit. Candidates for the trigger
  // are ordered bank 0 lane 0, lane 1, release, then bank 1 and so on.
  localparam int CANDIDATES = 3*SLICES;

  logic [120:0]          lane_record [2*SLICES];   // entry bits [120:0]
  logic [64:0]           release_record;           // {handle, trigger [23:0], stamp, counter [12:2]}
  logic [SLICES-1:0]     engine_lost;
  logic [CANDIDATES-1:0] port_match, candidate_match;
  logic [CANDIDATES-1:0] port_wanted, candidate_wanted;   // under the store mask

  always_comb begin
    for (int bank = 0; bank < SLICES; bank++) begin
      for (int lane = 0; lane < 2; lane++)
        port_match[3*bank + lane] = trc_valid[2*bank + lane] &&
            trigger_mask_next[trc_data[TRACE_BITS*(2*bank + lane) + TRC_KIND_LSB +: 4]] &&
            ((trc_data[TRACE_BITS*(2*bank + lane) + TRC_COUNTER_LSB +: COUNTER_BITS] ^ trigger_counter_next) &
             counter_mask_next) == '0;
      for (int lane = 0; lane < 2; lane++)
        port_wanted[3*bank + lane] = trc_valid[2*bank + lane] &&
            store_mask_next[trc_data[TRACE_BITS*(2*bank + lane) + TRC_KIND_LSB +: 4]];
      port_wanted[3*bank + 2] = rel_valid && rel_ready && rel_data[REL_COUNTER_LSB +: 2] == 2'(bank) &&
          store_mask_next[TRC_RELEASE];
      port_match[3*bank + 2] = rel_valid && rel_ready && rel_data[REL_COUNTER_LSB +: 2] == 2'(bank) &&
          trigger_mask_next[TRC_RELEASE] &&
          ((rel_data[REL_COUNTER_LSB +: COUNTER_BITS] ^ trigger_counter_next) & counter_mask_next) == '0;
    end
  end

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      engine_lost     <= '0;
      event_time      <= '0;
      candidate_match <= '0;
      candidate_wanted <= '0;
    end else begin
      engine_lost     <= trc_lost;
      event_time      <= time_now;
      candidate_match <= port_match;
      candidate_wanted <= port_wanted;
    end
  end

  always_ff @(posedge eng_clk) begin
    for (int lane = 0; lane < 2*SLICES; lane++)
      lane_record[lane] <= {trc_data[TRACE_BITS*lane + TRC_HANDLE_LSB +: HANDLE_BITS],
                            trc_data[TRACE_BITS*lane + TRC_SEQ_LSB +: 24],
                            trc_data[TRACE_BITS*lane + TRC_VALUE_LSB +: VALUE_BITS],
                            trc_data[TRACE_BITS*lane + TRC_COUNTER_LSB + 2 +: COUNTER_BITS - 2],
                            trc_data[TRACE_BITS*lane + TRC_DETAIL_LSB +: 4],
                            trc_data[TRACE_BITS*lane + TRC_KIND_LSB +: 4]};
    release_record <= {rel_data[REL_HANDLE_LSB +: HANDLE_BITS], rel_data[REL_TRIGGER_LSB +: 24],
                       rel_data[REL_STAMP_LSB +: STAMP_BITS], rel_data[REL_COUNTER_LSB + 2 +: COUNTER_BITS - 2]};
  end

  // TRIGGER
  // When several candidates match in one cycle, the trigger is the one that
  // completes the occurrence count in candidate order. matches_needed is
  // kept registered so that the compare is short.
  logic [3:0]            prefix [CANDIDATES];
  logic [3:0]            matches_now;
  logic [CANDIDATES-1:0] hit;                     // at most one set
  logic                  event_trigger;
  logic [1:0]            hit_bank;
  logic [1:0]            trigger_source [SLICES];

  always_comb begin
    prefix[0] = {3'd0, candidate_match[0]};
    for (int index = 1; index < CANDIDATES; index++)
      prefix[index] = prefix[index-1] + {3'd0, candidate_match[index]};
    matches_now = prefix[CANDIDATES-1];
    for (int index = 0; index < CANDIDATES; index++)
      hit[index] = candidate_match[index] && matches_needed == {12'd0, prefix[index]};
    hit_bank = '0;
    for (int index = CANDIDATES-1; index >= 0; index--)
      if (hit[index])
        hit_bank = 2'(index / 3);
  end

  assign event_trigger = state == ARMED && !stopping && {12'd0, matches_now} >= matches_needed;

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_source
    assign trigger_source[bank] = state != ARMED || stopping ? 2'd0 :
                                  hit[3*bank + 1] ? 2'd1 : hit[3*bank + 2] ? 2'd2 : 2'd0;
  end

  // BANKS
  logic [SLICES-1:0]  bank_full, bank_empty, bank_lost, bank_flag, bank_beyond;
  logic [9:0]         bank_held [SLICES];
  logic [9:0]         bank_first_after [SLICES];
  logic [31:0]        bank_lost_count [SLICES];
  logic [143:0]       bank_entry [SLICES];
  logic               capture_full, capture_active, after_trigger;
  logic               readout_read, control_write, arm;

  assign capture_full   = state == TRIGGERED && (forced ? bank_full != '0 : bank_full[trigger_bank]);
  assign capture_active = (state == ARMED || state == TRIGGERED) && !stopping && !capture_full;
  assign after_trigger  = state == TRIGGERED || event_trigger;
  assign readout_read   = trc_bus_valid && !trc_bus_write && trc_bus_addr == ADDR_READOUT;
  assign control_write  = trc_bus_valid && trc_bus_write && trc_bus_addr == ADDR_CONTROL;
  assign arm            = control_write && trc_bus_wdata[0];

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_bank
    toe_trace_bank bank_unit (
      .clk(eng_clk), .rst_n(eng_rst_n),
      .flush(arm), .active(capture_active), .after(after_trigger), .trigger_source(trigger_source[bank]),
      .post_depth(post_depth), .store_lost(store_mask[14]), .event_time(event_time[22:0]),
      .event_valid(candidate_wanted[3*bank +: 3]),
      .lane_data({lane_record[2*bank + 1], lane_record[2*bank]}),
      .release_data(release_record),
      .engine_lost(engine_lost[bank]),
      .bank_full(bank_full[bank]), .empty(bank_empty[bank]), .lost_pulse(bank_lost[bank]),
      .held(bank_held[bank]), .first_after(bank_first_after[bank]),
      .lost_count(bank_lost_count[bank]), .lost_flag(bank_flag[bank]),
      .read_enable(readout_read && readout_bank == 2'(bank)), .read_index(readout_index),
      .read_entry(bank_entry[bank]), .read_beyond(bank_beyond[bank])
    );
  end

  assign trace_lost  = bank_lost != '0;
  assign trace_state = state;

  // CAPTURE STATE
  // The bus write is applied after the capture stage, so a control write
  // acts on the events seen from the cycle of the write.
  logic [1:0] state_next;
  logic       stopping_next;

  always_comb begin
    state_next    = state;
    stopping_next = stopping;
    if (event_trigger)
      state_next = TRIGGERED;
    if ((state == ARMED || state == TRIGGERED) && (stopping || capture_full) && bank_empty == '1) begin
      state_next    = DONE;
      stopping_next = 1'b0;
    end
  end

  logic force_trigger, stop;

  assign force_trigger = control_write && trc_bus_wdata[1] &&
                         (arm || (state_next == ARMED && !stopping_next));
  assign stop          = control_write && trc_bus_wdata[2] &&
                         (arm || force_trigger || state_next == ARMED || state_next == TRIGGERED);

  logic [15:0] match_count_next, occurrence_target;

  always_comb begin
    match_count_next = match_count;
    if (arm)
      match_count_next = '0;
    else if (state == ARMED && !stopping && !event_trigger)
      match_count_next = match_count + {12'd0, matches_now};
  end

  assign occurrence_target = occurrence_next == 16'd0 ? 16'd1 : occurrence_next;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      state          <= IDLE;
      stopping       <= 1'b0;
      forced         <= 1'b0;
      trigger_bank   <= '0;
      trigger_time   <= '0;
      match_count    <= '0;
      matches_needed <= 16'd1;
    end else begin
      state          <= state_next;
      stopping       <= stopping_next;
      match_count    <= match_count_next;
      matches_needed <= occurrence_target > match_count_next ? occurrence_target - match_count_next : 16'd1;
      if (event_trigger) begin
        trigger_bank <= hit_bank;
        trigger_time <= event_time;
      end

      if (arm) begin
        state        <= ARMED;
        stopping     <= 1'b0;
        forced       <= 1'b0;
        trigger_bank <= '0;
        trigger_time <= '0;
      end
      if (force_trigger) begin
        state        <= TRIGGERED;
        forced       <= 1'b1;
        trigger_bank <= '0;
        trigger_time <= time_now;
      end
      if (stop)
        stopping <= 1'b1;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      store_mask      <= 16'h4FFE;
      trigger_mask    <= '0;
      trigger_counter <= '0;
      counter_mask    <= '0;
      occurrence      <= 16'd1;
      pre_depth       <= 9'd256;
      post_depth      <= 9'd255;
      readout_index   <= '0;
      readout_bank    <= '0;
      readout_word    <= '0;
    end else begin
      if (register_write) begin
        case (trc_bus_addr)
          ADDR_STORE_MASK:   store_mask      <= trc_bus_wdata[15:0];
          ADDR_TRIGGER_MASK: trigger_mask    <= trc_bus_wdata[15:0];
          ADDR_COUNTER:      trigger_counter <= trc_bus_wdata[12:0];
          ADDR_COUNTER_MASK: counter_mask    <= trc_bus_wdata[12:0];
          ADDR_OCCURRENCE:   occurrence      <= trc_bus_wdata[15:0];
          ADDR_PRE_DEPTH: begin
            pre_depth <= trc_bus_wdata[8:0];
            if ({1'b0, trc_bus_wdata[8:0]} + {1'b0, post_depth} > 10'd511)
              post_depth <= 9'd511 - trc_bus_wdata[8:0];
          end
          ADDR_POST_DEPTH:
            if ({1'b0, pre_depth} + {1'b0, trc_bus_wdata[8:0]} > 10'd511)
              post_depth <= 9'd511 - pre_depth;
            else
              post_depth <= trc_bus_wdata[8:0];
          ADDR_POSITION: begin
            readout_index <= trc_bus_wdata[8:0];
            readout_bank  <= trc_bus_wdata[17:16];
            readout_word  <= '0;
          end
          default: ;
        endcase
      end
      if (readout_read) begin
        if (readout_word == 3'd4) begin
          readout_word  <= '0;
          readout_index <= readout_index + 9'd1;
        end else begin
          readout_word <= readout_word + 3'd1;
        end
      end
    end
  end

  // REGISTER READS
  // The readout data word comes from the bank RAM a cycle after the access,
  // so that access ends a cycle later than the others.
  logic        readout_pending;
  logic [1:0]  readout_bank_held;
  logic [2:0]  readout_word_held;
  logic [31:0]  read_value;
  logic [143:0] readout_entry;

  always_comb begin
    read_value = '0;
    case (trc_bus_addr)
      ADDR_STATUS:       read_value = {27'd0, bank_flag != '0, trigger_bank, state};
      ADDR_STORE_MASK:   read_value = {16'd0, store_mask};
      ADDR_TRIGGER_MASK: read_value = {16'd0, trigger_mask};
      ADDR_COUNTER:      read_value = {19'd0, trigger_counter};
      ADDR_COUNTER_MASK: read_value = {19'd0, counter_mask};
      ADDR_OCCURRENCE:   read_value = {16'd0, occurrence};
      ADDR_PRE_DEPTH:    read_value = {23'd0, pre_depth};
      ADDR_POST_DEPTH:   read_value = {23'd0, post_depth};
      ADDR_TIME_LOW:     read_value = trigger_time[31:0];
      ADDR_TIME_HIGH:    read_value = {16'd0, trigger_time[47:32]};
      8'h30, 8'h34, 8'h38, 8'h3C:
        read_value = {6'd0, bank_first_after[trc_bus_addr[3:2]], 6'd0, bank_held[trc_bus_addr[3:2]]};
      8'h40, 8'h44, 8'h48, 8'h4C:
        read_value = bank_lost_count[trc_bus_addr[3:2]];
      ADDR_POSITION:     read_value = {14'd0, readout_bank, 7'd0, readout_index};
      default: ;
    endcase
  end

  assign readout_entry = bank_entry[readout_bank_held];

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      trc_bus_done      <= 1'b0;
      trc_bus_rdata     <= '0;
      readout_pending   <= 1'b0;
      readout_bank_held <= '0;
      readout_word_held <= '0;
    end else begin
      readout_pending <= readout_read;
      trc_bus_done    <= (trc_bus_valid && !readout_read) || readout_pending;
      if (readout_read) begin
        readout_bank_held <= readout_bank;
        readout_word_held <= readout_word;
      end
      if (readout_pending)
        trc_bus_rdata <= bank_beyond[readout_bank_held] ? 32'd0 :
                         readout_word_held == 3'd4 ? {16'd0, readout_entry[143:128]}
                                                   : readout_entry[32*readout_word_held[1:0] +: 32];
      else if (trc_bus_valid)
        trc_bus_rdata <= trc_bus_write ? 32'd0 : read_value;
    end
  end

endmodule
