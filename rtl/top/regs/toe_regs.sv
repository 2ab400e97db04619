// Register file in eng_clk: status, limits, counts, counter access, latency monitor and the trace bus.
module toe_regs import toe_pkg::*; (
  input  logic                  eng_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  eng_rst_n,          // also blocks the kept register loads
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  kept_rst_n,         // synchronous, ref reset or loss of lock

  // REGISTER BUS
  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [15:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_kept_write,     // the access writes a kept register
  output logic                  bus_done,
  output logic [31:0]           bus_rdata,
  output logic [2:0]            bus_status,

  // TRACE BUS
  output logic                  trc_bus_valid,
  output logic                  trc_bus_write,
  output logic [7:0]            trc_bus_addr,
  output logic [31:0]           trc_bus_wdata,
  input  logic                  trc_bus_done,
  input  logic [31:0]           trc_bus_rdata,
  input  logic [1:0]            trace_state,
  input  logic                  trace_lost,

  // ENGINE
  output logic [SEQ_BITS-1:0]   cfg_seq_start,
  output logic [LIMIT_BITS-1:0] cfg_fanout_limit,
  output logic [LIMIT_BITS-1:0] cfg_chain_limit,
  input  logic                  init_done,
  input  logic [SLICES-1:0]     stat_hold_step,

  // INGRESS MERGE
  input  logic [1:0]            link_in_valid,
  output logic                  link_in_ready,
  input  logic [511:0]          link_in_data,
  output logic [1:0]            in_valid,
  input  logic                  in_ready,
  output logic [511:0]          in_data,

  // EGRESS
  input  logic                  tx_msg_valid,
  input  logic                  tx_msg_ready,
  input  logic [3:0]            tx_msg_op,
  input  logic [2:0]            tx_msg_status,
  input  logic [SEQ_BITS-1:0]   tx_msg_trigger,
  input  logic [PENDING_BITS-1:0] tx_msg_removed,   // commands removed, with a CANCELLED
  input  logic                  ctr_reply_valid,
  input  logic [VALUE_BITS-1:0] ctr_reply_value,

  // LINK STATUS
  input  logic                  link_up,
  input  logic                  rx_aligned,
  input  logic                  rx_clock_lost,
  input  logic                  rx_framing_error,
  input  logic [31:0]           loss_count,
  input  logic [31:0]           framing_errors,
  input  logic [31:0]           retrain_count,
  input  logic [71:0]           lane_taps,
  input  logic [31:0]           lane_slips,
  input  logic [31:0]           lane_check_failures,
  input  logic [23:0]           lane_state,
  output logic                  status_clear,

  // SEQUENCER STATUS, ref_clk levels
  input  logic                  lock_ok,
  input  logic                  handshake_timeout
);

  localparam int COUNTS = 16;
  localparam int BINS   = 32;

  // SEQUENCER LEVELS INTO ENG_CLK
  logic [1:0] level_meta;
  logic [1:0] level_sync;
  logic       lock_synced;
  logic       timeout_synced;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      level_meta <= '0;
      level_sync <= '0;
    end else begin
      level_meta <= {handshake_timeout, lock_ok};
      level_sync <= level_meta;
    end
  end

  assign {timeout_synced, lock_synced} = level_sync;

  // ADDRESS DECODE
  logic [7:0] word;
  logic       aligned;
  logic       is_trace;
  logic       is_local;

  assign word    = bus_addr[9:2];
  assign aligned = bus_addr[15:10] == '0 && bus_addr[1:0] == 2'b00;

  always_comb begin
    is_local = 1'b0;
    is_trace = 1'b0;
    if (aligned) begin
      if (word >= 8'd8 && word <= 8'd11)   is_local = 1'b1;   // 0x020 to 0x02C
      if (word >= 8'd16 && word <= 8'd31)  is_local = 1'b1;   // 0x040 to 0x07C
      if (word >= 8'd32 && word <= 8'd38)  is_local = 1'b1;   // 0x080 to 0x098
      if (word >= 8'd40 && word <= 8'd45)  is_local = 1'b1;   // 0x0A0 to 0x0B4
      if (word >= 8'd64 && word <= 8'd95)  is_local = 1'b1;   // 0x100 to 0x17C
      if (word >= 8'd128 && word <= 8'd138) is_trace = 1'b1;  // 0x200 to 0x228
      if (word >= 8'd140 && word <= 8'd149) is_trace = 1'b1;  // 0x230 to 0x254
    end
  end

  logic write_local;
  logic write_sticky;
  logic write_limits;
  logic write_sequence;
  logic write_count_clear;
  logic write_counter_id;
  logic write_value_low;
  logic write_value_high;
  logic write_access;
  logic write_latency;

  assign write_local       = bus_valid && bus_write && is_local;
  assign write_sticky      = write_local && word == 8'd9;
  assign write_limits      = write_local && word == 8'd10;
  assign write_sequence    = write_local && word == 8'd11;
  assign write_count_clear = write_local && word == 8'd31;
  assign write_counter_id  = write_local && word == 8'd32;
  assign write_value_low   = write_local && word == 8'd33;
  assign write_value_high  = write_local && word == 8'd34;
  assign write_access      = write_local && word == 8'd35;
  assign write_latency     = write_local && word == 8'd40;

  // COUNTER ACCESS START
  logic access_busy;
  logic access_done;
  logic access_start;
  logic access_refused;

  assign access_start   = write_access && !access_busy && (bus_wdata == 32'd1 || bus_wdata == 32'd2);
  assign access_refused = write_access && access_busy && (bus_wdata == 32'd1 || bus_wdata == 32'd2);

  // KEPT REGISTERS
  // A write is taken only while eng_rst_n is high, on the same edge and terms
  // as the bridge's record of it, so the bridge reports status 0 exactly when
  // the value changed. The eng reset is asserted on an eng_clk edge, so the
  // load is blocked before anything that the reset clears can move.
  logic [SEQ_BITS-1:0] sequence_start;

  assign bus_kept_write = bus_write && aligned && (word == 8'd10 || word == 8'd11);

  always_ff @(posedge eng_clk) begin
    if (!kept_rst_n) begin
      cfg_fanout_limit <= FANOUT_LIMIT_DEFAULT;
      cfg_chain_limit  <= CHAIN_LIMIT_DEFAULT;
      sequence_start   <= '0;
    end else if (eng_rst_n) begin
      if (write_limits) begin
        cfg_fanout_limit <= bus_wdata[LIMIT_BITS-1:0];
        cfg_chain_limit  <= bus_wdata[16 +: LIMIT_BITS];
      end
      if (write_sequence)
        sequence_start <= bus_wdata;
    end
  end

  // The engine loads its first sequence number on the edges after its reset
  // ends, so the value given to it is frozen when the eng reset is released.
  logic frozen;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n)
      frozen <= 1'b0;
    else
      frozen <= 1'b1;
  end

  always_ff @(posedge eng_clk) begin
    if (!frozen)
      cfg_seq_start <= sequence_start;
  end

  // INGRESS MERGE
  logic         offer_valid;
  logic         offer_taken;
  logic         offer_write;
  logic [12:0]  offer_counter;
  logic [63:0]  offer_value;
  logic [255:0] offer_data;

  always_comb begin
    offer_data = '0;
    offer_data[HDR_OP_LSB +: 4] = offer_write ? OP_CTR_WRITE : OP_CTR_READ;
    offer_data[HDR_COUNTER_LSB +: COUNTER_BITS] = offer_counter;
    if (offer_write)
      offer_data[64 +: VALUE_BITS] = offer_value;
  end

  toe_regs_merge merge (
    .clk(eng_clk), .rst_n(eng_rst_n),
    .offer_valid(offer_valid), .offer_data(offer_data), .offer_taken(offer_taken),
    .link_valid(link_in_valid), .link_ready(link_in_ready), .link_data(link_in_data),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data));

  // COUNTER ACCESS
  logic [12:0] counter_id;
  logic [63:0] counter_value;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      counter_id    <= '0;
      counter_value <= '0;
      access_busy   <= 1'b0;
      access_done   <= 1'b0;
      offer_valid   <= 1'b0;
      offer_write   <= 1'b0;
      offer_counter <= '0;
      offer_value   <= '0;
    end else begin
      if (write_counter_id)
        counter_id <= bus_wdata[12:0];
      if (write_value_low)
        counter_value[31:0] <= bus_wdata;
      if (write_value_high)
        counter_value[63:32] <= bus_wdata;

      if (access_start) begin
        access_busy   <= 1'b1;
        access_done   <= 1'b0;
        offer_valid   <= 1'b1;
        offer_write   <= bus_wdata == 32'd2;
        offer_counter <= counter_id;
        offer_value   <= counter_value;
      end
      if (offer_taken)
        offer_valid <= 1'b0;

      // The returned value wins over a host write in the same cycle.
      if (ctr_reply_valid) begin
        access_busy   <= 1'b0;
        access_done   <= 1'b1;
        counter_value <= ctr_reply_value;
      end
    end
  end

  // COUNT EVENTS
  logic [1:0] taken;
  logic [1:0] numbered;
  logic [1:0] count_inc;
  logic [1:0] count_post;
  logic [1:0] count_read;
  logic [1:0] count_cancel;
  logic       message_sent;
  logic [3:0] sent_op;
  logic [2:0] sent_status;

  logic [3:0] lane_op [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_op[lane]    = in_data[256*lane + HDR_OP_LSB +: 4];
      taken[lane]      = in_valid[lane] && in_ready;
      count_inc[lane]  = taken[lane] && lane_op[lane] == OP_INC;
      count_post[lane] = taken[lane] && lane_op[lane] == OP_POST;
      count_read[lane] = taken[lane] && lane_op[lane] == OP_READ;
      count_cancel[lane] = taken[lane] && lane_op[lane] == OP_CANCEL;
      numbered[lane]   = taken[lane] && (lane_op[lane] == OP_INC || lane_op[lane] == OP_POST
                                         || lane_op[lane] == OP_READ || lane_op[lane] == OP_CANCEL
                                         || lane_op[lane] == OP_CTR_READ || lane_op[lane] == OP_CTR_WRITE);
    end
  end

  assign message_sent = tx_msg_valid && tx_msg_ready;
  assign sent_op      = tx_msg_op;
  assign sent_status  = tx_msg_status;

  // The link's own counts restart with the eng reset and are not cleared
  // with ours, so their steps are added here rather than their values.
  logic [31:0] loss_last;
  logic [31:0] retrain_last;
  logic [31:0] framing_last;
  logic [31:0] slips_last;
  logic [31:0] failures_last;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      loss_last    <= '0;
      retrain_last <= '0;
      framing_last <= '0;
      slips_last    <= '0;
      failures_last <= '0;
    end else begin
      loss_last    <= loss_count;
      retrain_last <= retrain_count;
      framing_last <= framing_errors;
      slips_last    <= lane_slips;
      failures_last <= lane_check_failures;
    end
  end

  // The slices sit at the far ends of the block RAM rows, so their hold
  // step pulses are registered before the adder.
  logic [SLICES-1:0] hold_step;
  logic [2:0]        hold_steps;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n)
      hold_step <= '0;
    else
      hold_step <= stat_hold_step;
  end

  always_comb begin
    hold_steps = '0;
    for (int slice = 0; slice < SLICES; slice++)
      hold_steps = hold_steps + 3'(hold_step[slice]);
  end

  logic [31:0] step [COUNTS];

  always_comb begin
    step[0] = 32'(count_inc[0]) + 32'(count_inc[1]);
    step[1] = 32'(count_post[0]) + 32'(count_post[1]);
    step[2] = 32'(count_read[0]) + 32'(count_read[1]);
    step[3] = 32'(message_sent && sent_op == OP_RELEASE);
    step[4] = 32'(message_sent && sent_op == OP_COMPLETION && sent_status == ST_CHAIN_FULL);
    step[5] = 32'(message_sent && sent_op == OP_COMPLETION && sent_status == ST_FANOUT);
    step[6] = 32'(message_sent && sent_op == OP_COMPLETION && sent_status == ST_NO_HANDLE);
    step[7] = loss_count - loss_last;
    step[8] = retrain_count - retrain_last;
    step[9] = framing_errors - framing_last;
    step[10] = 32'(message_sent && sent_op == OP_COMPLETION && sent_status == ST_WALK_LIMIT);
    step[11] = 32'(count_cancel[0]) + 32'(count_cancel[1]);
    step[12] = (message_sent && sent_op == OP_CANCELLED) ? 32'(tx_msg_removed) : 32'd0;
    step[13] = 32'(hold_steps);
    step[14] = lane_slips - slips_last;
    step[15] = lane_check_failures - failures_last;
  end

  // COUNTS
  // An event in the cycle of a clear is counted after it.
  logic        count_clear;
  logic [31:0] count [COUNTS];

  assign count_clear = write_count_clear;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      for (int k = 0; k < COUNTS; k++)
        count[k] <= '0;
    end else begin
      for (int k = 0; k < COUNTS; k++)
        count[k] <= (count_clear ? 32'd0 : count[k]) + step[k];
    end
  end

  // LATENCY MONITOR
  logic [2:0]         latency_shift;
  logic               latency_clear;
  logic [31:0]        latency_maximum;
  logic [31:0]        latency_samples;
  logic [31:0]        latency_skipped;
  logic [31:0]        histogram_count;
  logic               skipped_seen;

  assign latency_clear = write_latency && bus_wdata[31];

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n)
      latency_shift <= 3'd2;
    else if (write_latency)
      latency_shift <= bus_wdata[2:0];
  end

  toe_regs_latency #(.BINS(BINS)) monitor (
    .clk(eng_clk), .rst_n(eng_rst_n), .seq_start(cfg_seq_start),
    .numbered(numbered),
    .release_taken(message_sent && sent_op == OP_RELEASE), .release_trigger(tx_msg_trigger),
    .shift(latency_shift), .clear(latency_clear),
    .maximum(latency_maximum), .samples(latency_samples), .out_of_range(latency_skipped),
    .read_bin(word[4:0]), .read_count(histogram_count), .out_of_range_seen(skipped_seen));

  // STICKY FLAGS
  // The link clears its two flags on status_clear, a cycle after ours. An
  // event in that cycle still steps the link's count, so it is not lost.
  logic [3:0] sticky;
  logic       lost_last;
  logic       framing_flag_last;
  logic [3:0] sticky_set;

  assign sticky_set = {skipped_seen, trace_lost,
                       step[9] != '0 || (rx_framing_error && !framing_flag_last),
                       step[7] != '0 || (rx_clock_lost && !lost_last)};

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      sticky            <= '0;
      lost_last         <= 1'b0;
      framing_flag_last <= 1'b0;
      status_clear      <= 1'b0;
    end else begin
      lost_last         <= rx_clock_lost;
      framing_flag_last <= rx_framing_error;
      status_clear      <= write_sticky && bus_wdata[1:0] != 2'b00;
      sticky            <= sticky_set | (sticky & ~({4{write_sticky}} & bus_wdata[3:0]));
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      8'd8:  read_value = {25'd0, access_busy, trace_state, init_done, rx_aligned, lock_synced, link_up};
      8'd9:  read_value = {27'd0, timeout_synced, sticky};
      8'd10: read_value = {5'd0, cfg_chain_limit, 5'd0, cfg_fanout_limit};
      8'd11: read_value = sequence_start;
      8'd26: read_value = lane_taps[31:0];
      8'd27: read_value = lane_taps[63:32];
      8'd28: read_value = {24'd0, lane_taps[71:64]};
      8'd29: read_value = count[10];
      8'd30: read_value = count[14];
      8'd32: read_value = {19'd0, counter_id};
      8'd33: read_value = counter_value[31:0];
      8'd34: read_value = counter_value[63:32];
      8'd35: read_value = {30'd0, access_done, access_busy};
      8'd40: read_value = {29'd0, latency_shift};
      8'd41: read_value = latency_maximum;
      8'd42: read_value = latency_samples;
      8'd43: read_value = latency_skipped;
      8'd44: read_value = count[15];
      8'd45: read_value = {8'd0, lane_state};
      default: begin
        if (word >= 8'd16 && word <= 8'd25)
          read_value = count[4'(word - 8'd16)];
        if (word >= 8'd36 && word <= 8'd38)
          read_value = count[4'(word - 8'd25)];
        if (word >= 8'd64 && word <= 8'd95)
          read_value = histogram_count;
      end
    endcase
  end

  // BUS RESPONSE
  logic trace_wait;

  assign trc_bus_write = bus_write;
  assign trc_bus_addr  = bus_addr[7:0];
  assign trc_bus_wdata = bus_wdata;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      bus_done      <= 1'b0;
      bus_rdata     <= '0;
      bus_status    <= 3'd0;
      trc_bus_valid <= 1'b0;
      trace_wait    <= 1'b0;
    end else begin
      bus_done      <= 1'b0;
      trc_bus_valid <= 1'b0;
      if (bus_valid && is_trace) begin
        trc_bus_valid <= 1'b1;
        trace_wait    <= 1'b1;
      end else if (bus_valid) begin
        bus_done   <= 1'b1;
        bus_rdata  <= (is_local && !bus_write) ? read_value : 32'd0;
        bus_status <= !is_local ? 3'd3 : access_refused ? 3'd2 : 3'd0;
      end
      if (trace_wait && trc_bus_done) begin
        trace_wait <= 1'b0;
        bus_done   <= 1'b1;
        bus_rdata  <= bus_write ? 32'd0 : trc_bus_rdata;
        bus_status <= 3'd0;
      end
    end
  end

endmodule
