// Link logic above the gearing: training, framing, FIFOs, queue and control.
module toe_link_core
  import toe_link_pkg::*;
(
  input  logic         ref_clk,
  input  logic         eng_clk,
  input  logic         ref_rst_n,
  input  logic         eng_rst_n,
  input  logic         tx_rst_n,         // asynchronous
  input  logic         rx_rst_request,   // asynchronous
  input  logic         flush_request,
  output logic         flush_done,
  // receive gearing
  input  logic         rx_sclk,
  input  logic [35:0]  rx_nibbles,
  output logic         rx_stop,
  output logic         rx_gear_reset,
  output logic [8:0]   delay_loadn,
  output logic [8:0]   delay_move,
  output logic         delay_direction,
  // transmit gearing
  input  logic         tx_sclk,
  output logic [35:0]  tx_nibbles,
  output logic         tx_stop,
  output logic         tx_gear_reset,
  // engine ingress
  output logic [1:0]   in_valid,
  input  logic         in_ready,
  output logic [511:0] in_data,
  // egress merge
  input  logic         tx_msg_valid,
  output logic         tx_msg_ready,
  input  logic [2:0]   tx_msg_words,
  input  logic [255:0] tx_msg_data,
  // status
  input  logic         status_clear,
  output logic         link_up,
  output logic         rx_aligned,
  output logic         rx_clock_lost,
  output logic         rx_framing_error,
  output logic [31:0]  loss_count,
  output logic [31:0]  framing_errors,
  output logic [31:0]  retrain_count,
  output logic [71:0]  lane_taps,
  output logic [31:0]  lane_slips,
  output logic [31:0]  lane_check_failures,
  output logic [23:0]  lane_state
);

  // CLOCK MONITOR AND RECEIVE GEARING START-UP
  // The rx_sclk / 16 divider has no reset, so it keeps toggling through an rx
  // reset and the monitor can see the clock come back.
  logic [3:0] toggle_divider;
  logic       rx_running, rx_lost, rx_hold;
  (* keep *) logic rx_gear_clear;        // the only net that may clear the rx reset at once

  initial toggle_divider = '0;

  always_ff @(posedge rx_sclk)
    toggle_divider <= toggle_divider + 4'd1;

  toe_link_monitor monitor (
    .clk(ref_clk), .rst_n(ref_rst_n), .toggle(toggle_divider[3]), .reset_request(rx_rst_request),
    .stop(rx_stop), .gear_reset(rx_gear_reset), .clear(rx_gear_clear), .hold(rx_hold), .running(rx_running),
    .lost(rx_lost));

  // TRANSMIT GEARING START-UP
  logic tx_rst_synced, tx_gear_ready;
  (* keep *) logic tx_gear_clear;        // the only net that may clear the tx reset at once

  toe_link_sync #(.WIDTH(1)) tx_reset_sync (.clk(ref_clk), .rst_n(ref_rst_n), .d(tx_rst_n), .q(tx_rst_synced));

  toe_link_gear_start tx_gear_start (
    .clk(ref_clk), .rst_n(ref_rst_n), .hold(!tx_rst_synced),
    .stop(tx_stop), .gear_reset(tx_gear_reset), .ready(tx_gear_ready), .clear(tx_gear_clear));

  // The tx logic leaves reset only once the gearing runs again, and the level
  // it takes through its two flops comes from one flop.
  logic tx_ready;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) tx_ready <= 1'b0;
    else            tx_ready <= tx_gear_ready;

  // DOMAIN RESETS
  /* verilator lint_off SYNCASYNCNET */
  logic rx_rst_n;                        // also blocks the held address load
  /* verilator lint_on SYNCASYNCNET */
  logic tx_logic_rst_n;

  // Every reset reaches the rx and tx logic through two flops of its own
  // clock: a request, the monitor's hold and the gearing start-up alike, so
  // the registers kept across it can block their loads with the reset net.
  // The clear at once comes only from the start-up while it holds the
  // divider, and so sclk, in reset.
  toe_link_reset_sync rx_reset (.clk(rx_sclk), .arst_n(!rx_gear_clear), .request_n(!rx_rst_request && !rx_hold),
                                .rst_n(rx_rst_n));
  toe_link_reset_sync tx_reset (.clk(tx_sclk), .arst_n(!tx_gear_clear), .request_n(tx_rst_n && tx_ready),
                                .rst_n(tx_logic_rst_n));

  // RECEIVE, rx_sclk
  logic        retrain, trained, aligned, accept, accept_synced, accepting;
  logic [62:0] taps;
  logic [7:0]  lanes_found, failed_lanes;
  logic [15:0] slips;
  logic        check_failed, peer_training;
  logic        rx_clear_request;
  logic [1:0]  rx_clear_state;
  logic        ram_write;
  logic [RX_ADDR_BITS-1:0] ram_write_address;
  logic [65:0] ram_write_data;
  logic [15:0] commit_gray, commit_words;
  logic        train_seen, linkup_seen, credit_seen;
  logic [63:0] linkup_word;
  logic [31:0] credit_word;

  toe_link_train train (
    .clk(rx_sclk), .rst_n(rx_rst_n), .start(retrain), .nibbles(rx_nibbles),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .taps(taps), .lanes_found(lanes_found), .trained(trained));

  toe_link_sync #(.WIDTH(1)) accept_sync (.clk(rx_sclk), .rst_n(rx_rst_n), .d(accept), .q(accept_synced));

  toe_link_rx_word rx_word (
    .clk(rx_sclk), .rst_n(rx_rst_n), .nibbles(rx_nibbles), .trained(trained), .lanes_found(lanes_found),
    .retrain(retrain), .aligned(aligned),
    .lane_slips(slips), .failed_lanes(failed_lanes), .check_failed(check_failed), .peer_training(peer_training),
    .accept(accept_synced), .accepting(accepting),
    .clear_request(rx_clear_request), .clear_state(rx_clear_state),
    .ram_write(ram_write), .ram_address(ram_write_address), .ram_data(ram_write_data),
    .commit_gray(commit_gray), .commit_words(commit_words),
    .train_seen(train_seen), .linkup_seen(linkup_seen), .credit_seen(credit_seen),
    .linkup_word(linkup_word), .credit_word(credit_word));

  // RECEIVE STATUS CROSSING
  // Events are held until the next payload leaves, so none falls between two.
  localparam int SNAPSHOT_BITS = 1 + 1 + 24 + 1 + 63 + 3 + 64 + 32 + 16;
  localparam int SNAP_ALIGNED  = 178;
  localparam int SNAP_TAPS     = 115;
  localparam int SNAP_STATE    = 179;

  logic                     snapshot_load, snapshot_update;
  logic [3:0]               recent;
  logic [SNAPSHOT_BITS-1:0] snapshot_source, snapshot;

  always_ff @(posedge rx_sclk or negedge rx_rst_n)
    if (!rx_rst_n) recent <= '0;
    else recent <= {check_failed, train_seen, linkup_seen, credit_seen} | (recent & {4{!snapshot_load}});

  assign snapshot_source = {recent[3] | check_failed, peer_training, failed_lanes, slips,
                            aligned, taps, recent[2:0] | {train_seen, linkup_seen, credit_seen},
                            linkup_word, credit_word, commit_words};

  toe_link_handshake #(.WIDTH(SNAPSHOT_BITS)) snapshot_crossing (
    .src_clk(rx_sclk), .src_data(snapshot_source), .src_load(snapshot_load),
    .dst_clk(eng_clk), .dst_rst_n(eng_rst_n), .dst_data(snapshot), .dst_update(snapshot_update));

  // RECEIVE FIFO
  logic                      ram_read;
  logic [RX_ADDR_BITS-2:0]   ram_row_even, ram_row_odd;
  logic [65:0]               ram_even, ram_odd;
  logic                      rx_open, framing_error;
  logic [15:0]               commit_count, read_words;

  toe_link_rx_ram rx_ram (
    .write_clk(rx_sclk), .write(ram_write), .write_address(ram_write_address), .write_data(ram_write_data),
    .read_clk(eng_clk), .read(ram_read), .read_row_even(ram_row_even), .read_row_odd(ram_row_odd),
    .read_even(ram_even), .read_odd(ram_odd));

  toe_link_rx_read rx_read (
    .clk(eng_clk), .rst_n(eng_rst_n),
    .clear_request(rx_clear_request), .clear_state(rx_clear_state), .commit_gray(commit_gray),
    .open(rx_open), .commit_count(commit_count), .read_words(read_words),
    .ram_read(ram_read), .ram_row_even(ram_row_even), .ram_row_odd(ram_row_odd),
    .ram_even(ram_even), .ram_odd(ram_odd),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .framing_error(framing_error));

  // LINK CONTROL, eng_clk
  logic [1:0]  mode;
  logic        up, echo_valid;
  logic [7:0]  session, echo;
  logic [TRY_BITS-1:0] try_number, echo_try;
  logic [15:0] ack, limit, peer_ack, peer_limit;
  logic        tx_open, tx_clear, send_enable, resume, renumber, ack_update;

  toe_link_ctrl ctrl (
    .clk(eng_clk), .rst_n(eng_rst_n), .flush_request(flush_request), .flush_done(flush_done),
    .rx_running(rx_running), .rx_lost(rx_lost),
    .snapshot_update(snapshot_update && rx_open),
    .peer_aligned(snapshot[SNAP_ALIGNED]),
    .peer_training(snapshot[SNAPSHOT_BITS-2]), .check_failed_seen(snapshot[SNAPSHOT_BITS-1]),
    .lane_state_snapshot(snapshot[SNAP_STATE +: 24]),
    .train_seen(snapshot[114]), .linkup_seen(snapshot[113]), .credit_seen(snapshot[112]),
    .linkup_word(snapshot[111:48]), .credit_word(snapshot[47:16]), .committed_words(snapshot[15:0]),
    .commit_count(commit_count), .read_words(read_words), .accept(accept), .accept_acknowledge(accepting),
    .mode(mode), .up(up), .session(session), .echo(echo), .echo_valid(echo_valid),
    .try_number(try_number), .echo_try(echo_try), .ack(ack), .limit(limit),
    .tx_open(tx_open), .tx_clear(tx_clear), .send_enable(send_enable), .resume(resume),
    .renumber(renumber), .ack_update(ack_update), .peer_ack(peer_ack), .peer_limit(peer_limit),
    .status_clear(status_clear), .framing_error(framing_error),
    .link_up(link_up), .rx_aligned(rx_aligned), .rx_clock_lost(rx_clock_lost),
    .rx_framing_error(rx_framing_error),
    .loss_count(loss_count), .framing_errors(framing_errors), .retrain_count(retrain_count),
    .lane_slips(lane_slips), .lane_check_failures(lane_check_failures), .lane_state(lane_state));

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_tap
    assign lane_taps[8*lane +: 8] = {1'b0, snapshot[SNAP_TAPS + 7*lane +: 7]};
  end

  // TRANSMIT QUEUE AND CROSSING FIFO
  logic        fifo_write, fifo_read, fifo_closing, boundary;
  logic [257:0] fifo_write_data, fifo_read_data;
  logic [2:0]   fifo_free;
  logic         fifo_ready;

  toe_link_tx_queue tx_queue (
    .clk(eng_clk), .rst_n(eng_rst_n),
    .tx_msg_valid(tx_msg_valid), .tx_msg_ready(tx_msg_ready),
    .tx_msg_words(tx_msg_words), .tx_msg_data(tx_msg_data),
    .send_enable(send_enable), .resume(resume), .renumber(renumber), .ack_update(ack_update),
    .peer_ack(peer_ack), .peer_limit(peer_limit),
    .fifo_write(fifo_write), .fifo_data(fifo_write_data), .fifo_free(fifo_free), .fifo_open(tx_open));

  toe_link_tx_fifo tx_fifo (
    .write_clk(eng_clk), .write_rst_n(eng_rst_n), .clear(tx_clear), .write(fifo_write),
    .write_data(fifo_write_data), .free(fifo_free), .write_open(tx_open),
    .read_clk(tx_sclk), .read_rst_n(tx_logic_rst_n), .boundary(boundary), .read(fifo_read),
    .read_data(fifo_read_data), .ready(fifo_ready), .read_closing(fifo_closing));

  // TRANSMIT CONTROL CROSSING AND FRAMER, tx_sclk
  localparam int CONTROL_BITS = 2 + 1 + 8 + 8 + 1 + 2*TRY_BITS + 16 + 16;

  logic [CONTROL_BITS-1:0] control;
  logic [1:0]  tx_mode;
  logic        tx_up, tx_echo_valid;
  logic [7:0]  tx_session, tx_echo;
  logic [TRY_BITS-1:0] tx_try, tx_echo_try;
  logic [15:0] tx_ack, tx_limit;

  toe_link_handshake #(.WIDTH(CONTROL_BITS)) control_crossing (
    .src_clk(eng_clk), .src_data({mode, up, session, echo, echo_valid, try_number, echo_try, ack, limit}),
    .src_load(),
    .dst_clk(tx_sclk), .dst_rst_n(tx_logic_rst_n), .dst_data(control), .dst_update());

  assign {tx_mode, tx_up, tx_session, tx_echo, tx_echo_valid, tx_try, tx_echo_try, tx_ack, tx_limit} = control;

  toe_link_tx_word tx_word (
    .clk(tx_sclk), .rst_n(tx_logic_rst_n),
    .mode(tx_mode), .up(tx_up), .session(tx_session), .echo(tx_echo), .echo_valid(tx_echo_valid),
    .try_number(tx_try), .echo_try(tx_echo_try), .ack(tx_ack), .limit(tx_limit),
    .fifo_read(fifo_read), .fifo_data(fifo_read_data), .fifo_ready(fifo_ready),
    .fifo_closing(fifo_closing),
    .boundary(boundary), .nibbles(tx_nibbles));

endmodule
