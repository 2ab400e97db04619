// Register file, engine and egress merge together: counter access, counts and latency through the real engine.
`timescale 1ns / 1ps

module tb_regs_engine;
  import toe_pkg::*;

  // CLOCK AND RESETS
  // The ASIC divider macro makes eng_clk from clk_src and stops it in reset.
  logic clk_src = 1'b0;
  logic eng_clk;
  logic eng_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic [1:0] kept_sync = '0;
  logic kept_rst_n;

  always #10 clk_src = !clk_src;

  // The sequencer clears the kept registers through two plain eng_clk flops.
  // The divider holds eng_clk while the engine is in reset, so its first
  // edges still see them cleared and load the defaults.
  always @(posedge eng_clk) kept_sync <= {kept_sync[0], ref_rst_n};

  assign kept_rst_n = kept_sync[1];

  // REGISTER BUS
  logic                  bus_valid = 1'b0;
  logic                  bus_write = 1'b0;
  logic [15:0]           bus_addr = '0;
  logic [31:0]           bus_wdata = '0;
  logic                  bus_done;
  logic [31:0]           bus_rdata;
  logic [2:0]            bus_status;
  logic                  trc_bus_valid;

  // ENGINE PORTS
  logic [SEQ_BITS-1:0]   cfg_seq_start;
  logic [LIMIT_BITS-1:0] cfg_fanout_limit;
  logic [LIMIT_BITS-1:0] cfg_chain_limit;
  logic                  init_done;
  logic [1:0]            link_in_valid = '0;
  logic                  link_in_ready;
  logic [511:0]          link_in_data = '0;
  logic [1:0]            in_valid;
  logic                  in_ready;
  logic [511:0]          in_data;
  logic [HANDLE_BITS-1:0] next_handle = 14'd1;
  logic [1:0]            hdl_take;
  logic                  rel_valid;
  logic                  rel_ready;
  logic [REL_BITS-1:0]   rel_data;
  logic                  rpl_valid;
  logic                  rpl_ready;
  logic [RPL_BITS-1:0]   rpl_data;
  logic                  tx_msg_valid;
  logic [255:0]          tx_msg_data;
  logic [SEQ_BITS-1:0]   tx_msg_trigger;
  logic                  ctr_reply_valid;
  logic [VALUE_BITS-1:0] ctr_reply_value;
  logic [SLICES-1:0]     stat_hold_step;

  // The store is replaced by a free list that always has handles and a
  // release path that passes each record straight to the egress merge.
  always @(posedge eng_clk)
    next_handle <= next_handle + HANDLE_BITS'(hdl_take[0]) + HANDLE_BITS'(hdl_take[1]);

  toe_engine engine (
    .clk_src(clk_src), .eng_clk(eng_clk), .rst_n(eng_rst_n), .init_done(init_done),
    .cfg_seq_start(cfg_seq_start), .cfg_fanout_limit(cfg_fanout_limit), .cfg_chain_limit(cfg_chain_limit),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .hdl_valid(2'b11), .hdl_handle({next_handle + 14'd1, next_handle}), .hdl_take(hdl_take), .hdl_empty(1'b0),
    .dw_valid(), .dw_ready(1'b1), .dw_handle(), .dw_data(),
    .df_valid(), .df_ready(1'b1), .df_handle(),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_data),
    .rpl_valid(rpl_valid), .rpl_ready(rpl_ready), .rpl_data(rpl_data),
    .trc_valid(), .trc_data(), .trc_lost(), .stat_hold_step(stat_hold_step));

  toe_egress egress (
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n),
    .rd_valid(rel_valid), .rd_ready(rel_ready), .rd_record(rel_data), .rd_data(256'd0),
    .rpl_valid(rpl_valid), .rpl_ready(rpl_ready), .rpl_data(rpl_data),
    .tx_msg_valid(tx_msg_valid), .tx_msg_ready(1'b1), .tx_msg_words(), .tx_msg_data(tx_msg_data),
    .tx_msg_trigger(tx_msg_trigger), .ctr_reply_valid(ctr_reply_valid), .ctr_reply_value(ctr_reply_value));

  toe_regs regs (
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_kept_write(), .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status),
    .trc_bus_valid(trc_bus_valid), .trc_bus_write(), .trc_bus_addr(), .trc_bus_wdata(),
    .trc_bus_done(trc_bus_valid), .trc_bus_rdata(32'd0), .trace_state(2'd0), .trace_lost(1'b0),
    .cfg_seq_start(cfg_seq_start), .cfg_fanout_limit(cfg_fanout_limit), .cfg_chain_limit(cfg_chain_limit),
    .init_done(init_done), .stat_hold_step(stat_hold_step),
    .link_in_valid(link_in_valid), .link_in_ready(link_in_ready), .link_in_data(link_in_data),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .tx_msg_valid(tx_msg_valid), .tx_msg_ready(1'b1), .tx_msg_op(tx_msg_data[HDR_OP_LSB +: 4]),
    .tx_msg_status(tx_msg_data[HDR_STATUS_LSB +: 3]), .tx_msg_trigger(tx_msg_trigger),
    .tx_msg_removed(tx_msg_data[HDR_REMOVED_LSB +: PENDING_BITS]),
    .ctr_reply_valid(ctr_reply_valid), .ctr_reply_value(ctr_reply_value),
    .link_up(1'b1), .rx_aligned(1'b1), .rx_clock_lost(1'b0), .rx_framing_error(1'b0),
    .loss_count(32'd0), .framing_errors(32'd0), .retrain_count(32'd0), .lane_taps(72'd0),
    .lane_slips(32'd0), .lane_check_failures(32'd0), .lane_state(24'd0),
    .status_clear(), .lock_ok(1'b1), .handshake_timeout(1'b0));

  // CHECKS
  // +plant=engine sends one INC more than the expected values allow for.
  string plant = "";
  int    passed = 0;
  int    failed = 0;

  initial void'($value$plusargs("plant=%s", plant));

  function automatic void check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("%0t FAIL %s", $realtime, message);
    end
  endfunction

  // STIMULUS
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge eng_clk);
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge eng_clk);
    bus_valid = 1'b0;
    while (!bus_done) @(negedge eng_clk);
    rdata = bus_rdata;
    check(bus_status == 3'd0, $sformatf("access to 0x%03h ended with status %0d", address, bus_status));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    access(1'b0, address, 32'd0, rdata);
    check(rdata == expected, $sformatf("%s: read %0d, expected %0d", what, rdata, expected));
  endtask

  task automatic counter_access(input bit write, input logic [12:0] counter, input logic [63:0] value);
    logic [31:0] rdata;
    int          polls;
    access(1'b1, 16'h080, 32'(counter), rdata);
    access(1'b1, 16'h084, value[31:0], rdata);
    access(1'b1, 16'h088, value[63:32], rdata);
    access(1'b1, 16'h08C, write ? 32'd2 : 32'd1, rdata);
    polls = 0;
    do begin
      access(1'b0, 16'h08C, 32'd0, rdata);
      polls++;
    end while (rdata[0] && polls < 200);
    check(rdata == 32'd2, "counter access did not finish");
  endtask

  // The link side holds its message until the merge takes it.
  task automatic link_send(input logic [3:0] op, input logic [12:0] counter, input logic [63:0] threshold);
    @(negedge eng_clk);
    link_in_data = '0;
    link_in_data[HDR_OP_LSB +: 4] = op;
    link_in_data[HDR_COUNTER_LSB +: COUNTER_BITS] = counter;
    link_in_data[HDR_TAG_LSB +: TAG_BITS] = 16'h0077;
    link_in_data[64 +: 64] = threshold;
    link_in_valid = 2'b01;
    #1;
    while (!link_in_ready) begin
      @(negedge eng_clk);
      #1;
    end
    @(negedge eng_clk);
    link_in_valid = '0;
  endtask

  logic [31:0] rdata_unused;

  // SEQUENCE
  // CTR_WRITE sets counter 5 to 100, three INCs and a POST at 104 follow on
  // the link, CTR_READ must see 103, one more INC releases the POST, and a
  // last CTR_READ must see 104.
  initial begin
    repeat (5) @(negedge clk_src);
    ref_rst_n = 1'b1;
    repeat (5) @(negedge clk_src);
    eng_rst_n = 1'b1;
    wait (init_done === 1'b1);

    counter_access(1'b1, 13'd5, 64'd100);
    read_expect(16'h084, 32'd100, "value after CTR_WRITE");
    repeat ((plant == "engine") ? 4 : 3)
      link_send(OP_INC, 13'd5, 64'd0);
    link_send(OP_POST, 13'd5, 64'd104);
    counter_access(1'b0, 13'd5, 64'd0);
    read_expect(16'h084, 32'd103, "value after three INCs");
    link_send(OP_INC, 13'd5, 64'd0);
    repeat (100) @(negedge eng_clk);
    read_expect(16'h040, 32'd4, "INC count");
    read_expect(16'h044, 32'd1, "POST count");
    read_expect(16'h04C, 32'd1, "release count");
    read_expect(16'h0A8, 32'd1, "latency samples");
    begin
      logic [31:0] maximum;
      access(1'b0, 16'h0A4, 32'd0, maximum);
      check(maximum > 0 && maximum < 100, $sformatf("latency maximum %0d cycles", maximum));
      $display("latency of the one release: %0d engine cycles", maximum);
    end
    counter_access(1'b0, 13'd5, 64'd0);
    read_expect(16'h084, 32'd104, "value after the fourth INC");

    // CANCEL
    // Three POSTs on counter 6 are cancelled, and a POST after the CANCEL is
    // released by the next INC. A second CANCEL of counter 6 then finds the
    // first one's dead entries still stored and waits for hold steps.
    for (int threshold = 10; threshold < 13; threshold++)
      link_send(OP_POST, 13'd6, 64'(threshold));
    link_send(OP_CANCEL, 13'd6, 64'd0);
    link_send(OP_POST, 13'd6, 64'd1);
    link_send(OP_INC, 13'd6, 64'd0);
    repeat (100) @(negedge eng_clk);
    read_expect(16'h090, 32'd1, "cancel count");
    read_expect(16'h094, 32'd3, "commands removed");
    read_expect(16'h098, 32'd0, "hold steps without a second CANCEL");
    read_expect(16'h04C, 32'd2, "release count after the CANCEL");
    read_expect(16'h044, 32'd5, "POST count after the CANCEL");

    link_send(OP_POST, 13'd6, 64'd20);
    link_send(OP_CANCEL, 13'd6, 64'd0);
    begin
      logic [31:0] removed;
      logic [31:0] holds;
      int          polls;
      polls = 0;
      do begin
        access(1'b0, 16'h094, 32'd0, removed);
        polls++;
      end while (removed != 32'd4 && polls < 2000);
      check(removed == 32'd4, $sformatf("commands removed after the second CANCEL: %0d, expected 4", removed));
      read_expect(16'h090, 32'd2, "cancel count after the second CANCEL");
      access(1'b0, 16'h098, 32'd0, holds);
      check(holds > 0 && holds < 4096, $sformatf("hold steps ahead of the second CANCEL: %0d", holds));
      $display("hold steps ahead of the second CANCEL: %0d", holds);
    end

    access(1'b1, 16'h07C, 32'd0, rdata_unused);
    read_expect(16'h090, 32'd0, "cancel count after a clear");
    read_expect(16'h094, 32'd0, "commands removed after a clear");
    read_expect(16'h098, 32'd0, "hold steps after a clear");

    $display("regs-engine: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("regs-engine: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $finish;
  end

endmodule
