// LVDS link to the companion board, both directions, with its gearing.
module toe_link (
  input  logic         ref_clk,
  input  logic         eng_clk,
  input  logic         tx_eclk_raw,
  input  logic         ref_rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         eng_rst_n,           // also blocks the session and try number loads
  /* verilator lint_on SYNCASYNCNET */
  input  logic         tx_rst_n,
  input  logic         rx_rst_request,
  input  logic         flush_request,
  output logic         flush_done,
  // pins
  input  logic         rx_clk,
  input  logic         rx_frame,
  input  logic [7:0]   rx_data,
  output logic         tx_clk,
  output logic         tx_frame,
  output logic [7:0]   tx_data,
  // engine ingress
  output logic [1:0]   in_valid,
  input  logic         in_ready,
  output logic [511:0] in_data,
  // egress merge
  input  logic         tx_msg_valid,
  output logic         tx_msg_ready,
  input  logic [2:0]   tx_msg_words,
  input  logic [255:0] tx_msg_data,
  // status, eng_clk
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

  logic        rx_sclk, tx_sclk;
  logic [35:0] rx_nibbles, tx_nibbles;
  logic        rx_stop, rx_gear_reset, tx_stop, tx_gear_reset;
  logic [8:0]  delay_loadn, delay_move;
  logic        delay_direction;

  toe_link_rx_phy rx_phy (
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .stop(rx_stop), .gear_reset(rx_gear_reset),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .delay_limit(), .sclk(rx_sclk), .nibbles(rx_nibbles));

  toe_link_tx_phy tx_phy (
    .eclk_raw(tx_eclk_raw), .stop(tx_stop), .gear_reset(tx_gear_reset), .sclk(tx_sclk),
    .nibbles(tx_nibbles), .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data));

  toe_link_core core (
    .ref_clk(ref_clk), .eng_clk(eng_clk), .ref_rst_n(ref_rst_n), .eng_rst_n(eng_rst_n),
    .tx_rst_n(tx_rst_n), .rx_rst_request(rx_rst_request),
    .flush_request(flush_request), .flush_done(flush_done),
    .rx_sclk(rx_sclk), .rx_nibbles(rx_nibbles), .rx_stop(rx_stop), .rx_gear_reset(rx_gear_reset),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .tx_sclk(tx_sclk), .tx_nibbles(tx_nibbles), .tx_stop(tx_stop), .tx_gear_reset(tx_gear_reset),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .tx_msg_valid(tx_msg_valid), .tx_msg_ready(tx_msg_ready),
    .tx_msg_words(tx_msg_words), .tx_msg_data(tx_msg_data),
    .status_clear(status_clear), .link_up(link_up), .rx_aligned(rx_aligned),
    .rx_clock_lost(rx_clock_lost), .rx_framing_error(rx_framing_error),
    .loss_count(loss_count), .framing_errors(framing_errors),
    .retrain_count(retrain_count), .lane_taps(lane_taps),
    .lane_slips(lane_slips), .lane_check_failures(lane_check_failures), .lane_state(lane_state));

endmodule
