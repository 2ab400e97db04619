// Prototype top level: engine, link, descriptor store, registers, trace and USB bridge on the LFE5U-85F.
module toe_top import toe_pkg::*; #(
  parameter int DEBOUNCE_BITS     = 16,
  parameter int LOCK_FILTER_BITS  = 8,
  parameter int MEM_SHIFT_EIGHTHS = 0,
  parameter int HEARTBEAT_BIT     = 25      // 0.75 Hz at 50 MHz
) (
  // CLOCK AND BUTTON
  input  logic        clk_25m,
  input  logic        reset_button_n,

  // RECEIVE LINK (LVDS)
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [7:0]  rx_data,

  // TRANSMIT LINK (LVDS)
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [7:0]  tx_data,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // USB FIFO BRIDGE
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // LEDS
  output logic        led_link_up,
  output logic        led_pll_lock,
  output logic        led_clock_lost,
  output logic        led_heartbeat
);

  // CLOCKS
  logic ref_clk;
  logic eng_src;
  logic eng_clk;
  logic mem_clk;
  logic mem_clk_shift;
  logic tx_eclk_raw;
  logic pll_lock;

  toe_clocks #(
    .MEM_SHIFT_EIGHTHS(MEM_SHIFT_EIGHTHS)
  ) clocks (
    .ref_pin(clk_25m),
    .ref_clk(ref_clk),
    .eng_src(eng_src),
    .mem_clk(mem_clk),
    .mem_clk_shift(mem_clk_shift),
    .tx_eclk_raw(tx_eclk_raw),
    .pll_lock(pll_lock)
  );

  // RESETS
  logic ref_rst_n;
  logic eng_rst_n;
  logic mem_rst_n;
  logic tx_rst_n;
  logic rx_rst_request;
  logic usb_rst_n;
  logic kept_rst_n;
  logic lock_ok;
  logic handshake_timeout;
  logic flush_request;
  logic link_flush_done;
  logic store_flush_done;
  logic mem_stop_request;
  logic mem_stopped;
  logic [5:0] reset_request;                // ref, eng, mem, tx, rx, usb
  logic usb_stopped;

  toe_resets #(
    .DEBOUNCE_BITS(DEBOUNCE_BITS),
    .LOCK_FILTER_BITS(LOCK_FILTER_BITS)
  ) resets (
    .ref_clk(ref_clk),
    .eng_clk(eng_clk),
    .mem_clk(mem_clk),
    .usb_clk(usb_clk),
    .pll_lock(pll_lock),
    .button_n(reset_button_n),
    .reset_request(reset_request),
    .usb_stopped(usb_stopped),
    .flush_request(flush_request),
    .link_flush_done(link_flush_done),
    .store_flush_done(store_flush_done),
    .mem_stop_request(mem_stop_request),
    .mem_stopped(mem_stopped),
    .ref_rst_n(ref_rst_n),
    .eng_rst_n(eng_rst_n),
    .mem_rst_n(mem_rst_n),
    .tx_rst_n(tx_rst_n),
    .rx_rst_request(rx_rst_request),
    .usb_rst_n(usb_rst_n),
    .kept_rst_n(kept_rst_n),
    .lock_ok(lock_ok),
    .handshake_timeout(handshake_timeout)
  );

  // ENGINE
  logic [SEQ_BITS-1:0]   cfg_seq_start;
  logic [LIMIT_BITS-1:0] cfg_fanout_limit;
  logic [LIMIT_BITS-1:0] cfg_chain_limit;
  logic                  init_done;
  logic [1:0]            in_valid;
  logic                  in_ready;
  logic [511:0]          in_data;
  logic [1:0]            hdl_valid;
  logic [27:0]           hdl_handle;
  logic [1:0]            hdl_take;
  logic                  hdl_empty;
  logic                  dw_valid;
  logic                  dw_ready;
  logic [HANDLE_BITS-1:0] dw_handle;
  logic [255:0]          dw_data;
  logic                  df_valid;
  logic                  df_ready;
  logic [HANDLE_BITS-1:0] df_handle;
  logic                  rel_valid;
  logic                  rel_ready;
  logic [REL_BITS-1:0]   rel_data;
  logic                  rpl_valid;
  logic                  rpl_ready;
  logic [RPL_BITS-1:0]   rpl_data;
  logic [2*SLICES-1:0]   trc_valid;
  logic [2*SLICES*TRACE_BITS-1:0] trc_data;
  logic [SLICES-1:0]     trc_lost;
  logic [SLICES-1:0]     stat_hold_step;

  toe_engine engine (
    .clk_src(eng_src),
    .eng_clk(eng_clk),
    .rst_n(eng_rst_n),
    .init_done(init_done),
    .cfg_seq_start(cfg_seq_start),
    .cfg_fanout_limit(cfg_fanout_limit),
    .cfg_chain_limit(cfg_chain_limit),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .hdl_valid(hdl_valid),
    .hdl_handle(hdl_handle),
    .hdl_take(hdl_take),
    .hdl_empty(hdl_empty),
    .dw_valid(dw_valid),
    .dw_ready(dw_ready),
    .dw_handle(dw_handle),
    .dw_data(dw_data),
    .df_valid(df_valid),
    .df_ready(df_ready),
    .df_handle(df_handle),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .rpl_valid(rpl_valid),
    .rpl_ready(rpl_ready),
    .rpl_data(rpl_data),
    .trc_valid(trc_valid),
    .trc_data(trc_data),
    .trc_lost(trc_lost),
    .stat_hold_step(stat_hold_step)
  );

  // LINK
  logic [1:0]   link_in_valid;
  logic         link_in_ready;
  logic [511:0] link_in_data;
  logic         tx_msg_valid;
  logic         tx_msg_ready;
  logic [2:0]   tx_msg_words;
  logic [255:0] tx_msg_data;
  logic         link_up;
  logic         rx_clock_lost;
  logic         rx_framing_error;
  logic         rx_aligned;
  logic [31:0]  loss_count;
  logic [31:0]  framing_errors;
  logic [31:0]  retrain_count;
  logic [71:0]  lane_taps;
  logic [31:0]  lane_slips;
  logic [31:0]  lane_check_failures;
  logic [23:0]  lane_state;
  logic         status_clear;

  toe_link link (
    .rx_clk(rx_clk),
    .rx_frame(rx_frame),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .ref_clk(ref_clk),
    .eng_clk(eng_clk),
    .tx_eclk_raw(tx_eclk_raw),
    .ref_rst_n(ref_rst_n),
    .eng_rst_n(eng_rst_n),
    .tx_rst_n(tx_rst_n),
    .rx_rst_request(rx_rst_request),
    .flush_request(flush_request),
    .flush_done(link_flush_done),
    .in_valid(link_in_valid),
    .in_ready(link_in_ready),
    .in_data(link_in_data),
    .tx_msg_valid(tx_msg_valid),
    .tx_msg_ready(tx_msg_ready),
    .tx_msg_words(tx_msg_words),
    .tx_msg_data(tx_msg_data),
    .status_clear(status_clear),
    .link_up(link_up),
    .rx_clock_lost(rx_clock_lost),
    .rx_framing_error(rx_framing_error),
    .rx_aligned(rx_aligned),
    .loss_count(loss_count),
    .framing_errors(framing_errors),
    .retrain_count(retrain_count),
    .lane_taps(lane_taps),
    .lane_slips(lane_slips),
    .lane_check_failures(lane_check_failures),
    .lane_state(lane_state)
  );

  // DESCRIPTOR STORE
  logic                rd_valid;
  logic                rd_ready;
  logic [REL_BITS-1:0] rd_record;
  logic [255:0]        rd_data;

  toe_dstore store (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .mem_clk(mem_clk),
    .mem_rst_n(mem_rst_n),
    .flush_request(flush_request),
    .flush_done(store_flush_done),
    .mem_stop_request(mem_stop_request),
    .mem_stopped(mem_stopped),
    .hdl_valid(hdl_valid),
    .hdl_handle(hdl_handle),
    .hdl_take(hdl_take),
    .hdl_empty(hdl_empty),
    .dw_valid(dw_valid),
    .dw_ready(dw_ready),
    .dw_handle(dw_handle),
    .dw_data(dw_data),
    .df_valid(df_valid),
    .df_ready(df_ready),
    .df_handle(df_handle),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_record(rd_record),
    .rd_data(rd_data),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq)
  );

  // EGRESS MERGE
  logic [SEQ_BITS-1:0]   tx_msg_trigger;
  logic                  ctr_reply_valid;
  logic [VALUE_BITS-1:0] ctr_reply_value;

  toe_egress egress (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_record(rd_record),
    .rd_data(rd_data),
    .rpl_valid(rpl_valid),
    .rpl_ready(rpl_ready),
    .rpl_data(rpl_data),
    .tx_msg_valid(tx_msg_valid),
    .tx_msg_ready(tx_msg_ready),
    .tx_msg_words(tx_msg_words),
    .tx_msg_data(tx_msg_data),
    .tx_msg_trigger(tx_msg_trigger),
    .ctr_reply_valid(ctr_reply_valid),
    .ctr_reply_value(ctr_reply_value)
  );

  // USB FIFO BRIDGE
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_kept_write;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic [2:0]  bus_status;
  logic [5:0]  domain_in_reset;

  assign domain_in_reset = {!usb_rst_n, rx_rst_request, !tx_rst_n, !mem_rst_n, !eng_rst_n, !ref_rst_n};

  toe_usb usb (
    .usb_clk(usb_clk),
    .usb_rst_n(usb_rst_n),
    .usb_data(usb_data),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .domain_in_reset(domain_in_reset),
    .lock_ok(lock_ok),
    .reset_request(reset_request),
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_status(bus_status)
  );

  toe_usb_monitor usb_monitor (
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .usb_clk(usb_clk),
    .usb_stopped(usb_stopped)
  );

  // REGISTER FILE
  logic        trc_bus_valid;
  logic        trc_bus_write;
  logic [7:0]  trc_bus_addr;
  logic [31:0] trc_bus_wdata;
  logic        trc_bus_done;
  logic [31:0] trc_bus_rdata;
  logic [1:0]  trace_state;
  logic        trace_lost;

  toe_regs regs (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_status(bus_status),
    .trc_bus_valid(trc_bus_valid),
    .trc_bus_write(trc_bus_write),
    .trc_bus_addr(trc_bus_addr),
    .trc_bus_wdata(trc_bus_wdata),
    .trc_bus_done(trc_bus_done),
    .trc_bus_rdata(trc_bus_rdata),
    .trace_state(trace_state),
    .trace_lost(trace_lost),
    .cfg_seq_start(cfg_seq_start),
    .cfg_fanout_limit(cfg_fanout_limit),
    .cfg_chain_limit(cfg_chain_limit),
    .init_done(init_done),
    .stat_hold_step(stat_hold_step),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_in_data(link_in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .tx_msg_valid(tx_msg_valid),
    .tx_msg_ready(tx_msg_ready),
    .tx_msg_op(tx_msg_data[HDR_OP_LSB +: 4]),
    .tx_msg_status(tx_msg_data[HDR_STATUS_LSB +: 3]),
    .tx_msg_trigger(tx_msg_trigger),
    .tx_msg_removed(tx_msg_data[HDR_REMOVED_LSB +: PENDING_BITS]),
    .ctr_reply_valid(ctr_reply_valid),
    .ctr_reply_value(ctr_reply_value),
    .link_up(link_up),
    .rx_aligned(rx_aligned),
    .rx_clock_lost(rx_clock_lost),
    .rx_framing_error(rx_framing_error),
    .loss_count(loss_count),
    .framing_errors(framing_errors),
    .retrain_count(retrain_count),
    .lane_taps(lane_taps),
    .lane_slips(lane_slips),
    .lane_check_failures(lane_check_failures),
    .lane_state(lane_state),
    .status_clear(status_clear),
    .lock_ok(lock_ok),
    .handshake_timeout(handshake_timeout)
  );

  // TRACE CAPTURE
  toe_trace trace (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .trc_valid(trc_valid),
    .trc_data(trc_data),
    .trc_lost(trc_lost),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .trc_bus_valid(trc_bus_valid),
    .trc_bus_write(trc_bus_write),
    .trc_bus_addr(trc_bus_addr),
    .trc_bus_wdata(trc_bus_wdata),
    .trc_bus_done(trc_bus_done),
    .trc_bus_rdata(trc_bus_rdata),
    .trace_state(trace_state),
    .trace_lost(trace_lost)
  );

  // LEDS
  logic [HEARTBEAT_BIT:0] heartbeat_count;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n)
      heartbeat_count <= '0;
    else
      heartbeat_count <= heartbeat_count + 1'b1;
  end

  always_ff @(posedge ref_clk) begin
    led_pll_lock <= lock_ok;
  end

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      led_link_up    <= 1'b0;
      led_clock_lost <= 1'b0;
      led_heartbeat  <= 1'b0;
    end else begin
      led_link_up    <= link_up;
      led_clock_lost <= rx_clock_lost;
      led_heartbeat  <= heartbeat_count[HEARTBEAT_BIT];
    end
  end

  logic unused;
  assign unused = ^{mem_clk_shift};

endmodule
