// Self-checking top-level testbench: the prototype between the partner, SDRAM and USB bridge models.
`timescale 1ps/1ps
module tb_top;

  // BOARD
  logic        clk_25m = 1'b0;
  logic        reset_button_n = 1'b1;
  logic        rx_clk, rx_frame;
  logic [7:0]  rx_data;
  logic        tx_clk, tx_frame;
  logic [7:0]  tx_data;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  wire  [7:0]  usb_data;
  logic        led_link_up, led_pll_lock, led_clock_lost, led_heartbeat;

  always #20000 clk_25m = !clk_25m;

  toe_top dut (
    .clk_25m(clk_25m), .reset_button_n(reset_button_n),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .led_link_up(led_link_up), .led_pll_lock(led_pll_lock), .led_clock_lost(led_clock_lost),
    .led_heartbeat(led_heartbeat)
  );

  // MODELS
  // A netlist run sees only the pins, so every check on an internal net of
  // the top is left out of it.
`ifdef NETLIST
  `define SDRAM_HOST_DRIVE 1'b0
`else
  `define SDRAM_HOST_DRIVE dut.store.dq_enable[0]
`endif
  logic partner_action;
  int   partner_action_code, partner_action_arg0, partner_action_arg1;
  logic partner_finished;
  int   partner_errors;

  toe_partner partner (
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .action_toggle(partner_action), .action_code(partner_action_code),
    .action_arg0(partner_action_arg0), .action_arg1(partner_action_arg1),
    .finished(partner_finished), .error_count(partner_errors)
  );

  int sdram_violations, sdram_refreshes;

  // The read data come back at the slow end of the pin budget (ns), which
  // also leaves the least time between the bus release and a write.
  sdram_model #(.ROUND_TRIP(6.4)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .host_drive(`SDRAM_HOST_DRIVE), .violations(sdram_violations), .refreshes(sdram_refreshes)
  );

  int   usb_events = 0;
  logic usb_script_done;
  int   usb_errors, usb_bytes_in, usb_bytes_out, usb_full_cycles;

  ft232h_model usb (
    .clkout(usb_clk), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n),
    .oe_n(usb_oe_n), .data(usb_data), .event_count(usb_events), .script_done(usb_script_done),
    .errors(usb_errors), .bytes_in(usb_bytes_in),
    .bytes_out(usb_bytes_out), .full_cycles(usb_full_cycles)
  );

  // CHECK REPORTING
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 50)
      $display("%0t tb error: %s", $realtime, text);
  endfunction

`ifndef NETLIST
  // CROSSED COMMIT COUNT
  // The receive FIFO's committed-message count crosses to eng_clk in Gray
  // code, so outside a FIFO clear it must move by at most one bit per
  // rx_sclk cycle, or a skewed sample could read a count far away.
  logic [15:0] commit_gray_last = '0;
  logic        commit_clear_last = 1'b1;
  int          commit_gray_steps = 0;

  logic [15:0] commit_gray_change;

  always @(posedge dut.link.rx_sclk) begin
    // More than one bit set: clearing the lowest set bit leaves some.
    commit_gray_change = dut.link.core.rx_word.commit_gray ^ commit_gray_last;
    if (!dut.link.core.rx_word.fifo_clear && !commit_clear_last
        && (commit_gray_change & (commit_gray_change - 16'd1)) != '0)
      fail($sformatf("committed count moved by more than one Gray step: %h to %h",
                     commit_gray_last, dut.link.core.rx_word.commit_gray));
    if (dut.link.core.rx_word.commit_gray != commit_gray_last)
      commit_gray_steps++;
    commit_gray_last  <= dut.link.core.rx_word.commit_gray;
    commit_clear_last <= dut.link.core.rx_word.fifo_clear;
  end
`endif

  int last_violations = 0;
  always @(sdram_violations)
    if (sdram_violations != last_violations) begin
      fail($sformatf("SDRAM model reports %0d timing violations", sdram_violations));
      last_violations = sdram_violations;
    end

  int   resets_requested = 0;
  int   resets_seen = 0;
  int   domain_resets [6];
  logic ref_started = 1'b0, eng_started = 1'b0, mem_started = 1'b0, tx_started = 1'b0;

  always @(partner_action)
    if (partner_action_code == 3)
      usb_events++;

`ifndef NETLIST
  // DOMAIN RESETS
  // A reset event lets the host script write the domain reset register
  // through the USB pins. Each request must assert its domain's reset, and
  // the first clock after the reset ends meets traffic: the partner keeps
  // sending, the store keeps its queued requests, and the host script has
  // register accesses queued in the bridge chip.

  function automatic logic domain_in_reset(input int domain);
    case (domain)
      0: return !dut.ref_rst_n;
      1: return !dut.eng_rst_n;
      2: return !dut.mem_rst_n;
      3: return !dut.tx_rst_n;
      4: return dut.rx_rst_request;
      default: return !dut.usb_rst_n;
    endcase
  endfunction

  task automatic domain_reset(input int domain);
    realtime start;
    logic    up_before;
    logic    link_dropped;
    int      cycles;
    start = $realtime;
    up_before = dut.link_up;
    link_dropped = 1'b0;
    resets_requested++;
    $display("%0t tb: reset of domain %0d requested through the USB pins", $realtime, domain);

    // assertion, after the handshake for eng and mem
    while (!domain_in_reset(domain) && $realtime - start < 400.0e6) begin
      @(posedge clk_25m);
      link_dropped |= !dut.link_up;
    end
    if (!domain_in_reset(domain)) begin
      fail($sformatf("reset request %0d did not assert its domain's reset", domain));
      return;
    end
    resets_seen++;
    domain_resets[domain]++;
    $display("%0t tb: domain %0d in reset", $realtime, domain);

    while (domain_in_reset(domain)) begin
      @(posedge clk_25m);
      link_dropped |= !dut.link_up;
    end
    $display("%0t tb: domain %0d out of reset", $realtime, domain);
    start_first_message(domain);

    // the first register access after an eng reset, the first byte read
    // after a usb reset
    if (domain == 1) begin
      cycles = 0;
      while (!dut.bus_valid && cycles < 2000) begin
        @(posedge dut.eng_clk);
        cycles++;
      end
      if (!dut.bus_valid)
        fail("no register access within 2,000 eng cycles after the eng reset");
      else
        $display("%0t tb: register %0s of %0h %0d eng cycles after the eng reset", $realtime,
                 dut.bus_write ? "write" : "read", dut.bus_addr, cycles);
    end
    if (domain == 5) begin
      cycles = 0;
      while (usb_oe_n !== 1'b0 && cycles < 200) begin
        @(posedge usb_clk);
        cycles++;
      end
      if (usb_oe_n !== 1'b0)
        fail("the bridge read no queued byte within 200 cycles after the usb reset");
      else
        $display("%0t tb: bridge OE# low %0d usb cycles after the usb reset", $realtime, cycles);
    end

    // the link goes down for ref, eng, tx and rx resets only
    if (up_before) begin
      realtime watch;
      watch = $realtime;
      while ($realtime - watch < 5.0e6) begin
        @(posedge clk_25m);
        link_dropped |= !dut.link_up;
      end
      if ((domain == 1 || domain == 3 || domain == 4 || domain == 0) && !link_dropped)
        fail($sformatf("the link stayed up through a reset of domain %0d", domain));
      if ((domain == 2 || domain == 5) && link_dropped)
        fail($sformatf("the link went down at a reset of domain %0d", domain));
    end
  endtask

  // Arguments are copied before the fork, so a later action cannot change
  // them. Domain 8 marks a host script event with no reset.
  always @(partner_action)
    if (partner_action_code == 3 && partner_action_arg0 < 6)
      start_reset(partner_action_arg0);

  task automatic start_reset(input int domain);
    fork
      domain_reset(domain);
    join_none
  endtask

  // The first link message that the engine takes after a reset ends, so a
  // case can show what met the first cycle the port was open again.
  task automatic start_first_message(input int domain);
    fork
      first_message(domain);
    join_none
  endtask

  task automatic first_message(input int domain);
    int cycles;
    cycles = 0;
    while (!(dut.in_valid[0] && dut.in_ready && dut.in_data[63:61] != 3'b011) && cycles < 20000) begin
      @(posedge dut.eng_clk);
      cycles++;
    end
    if (cycles < 20000)
      $display("%0t tb: first engine message after the reset of domain %0d: opcode %0h, %0d eng cycles after it ended",
               $realtime, domain, dut.in_data[63:60], cycles);
    else
      $display("%0t tb: no engine message within 20,000 eng cycles after the reset of domain %0d", $realtime, domain);
  endtask

  // RESET NET EDGES
  // A domain's reset net must fall on a rising edge of its own clock, or at
  // once while that clock is stopped. A fall with a rising edge less than a
  // period before it and another less than a period after it is an error,
  // except on the eng, mem and tx nets while lock_ok is low. A fall is
  // judged at the next edge, so the order of the two events within one time
  // step does not matter. Nets are indexed as the domains (ref, eng, mem,
  // tx, rx, usb).
  localparam int  NETS = 6;
  localparam real EDGE_WINDOW = 1.05;            // of the nominal period

  logic [NETS-1:0] net_clock;
  logic [NETS-1:0] net_reset;
  logic [NETS-1:0] net_exempt;

  assign net_clock  = {dut.resets.usb_clk, dut.link.core.rx_sclk, dut.link.core.tx_sclk, dut.mem_clk, dut.eng_clk,
                       dut.ref_clk};
  assign net_reset  = {dut.usb_rst_n, dut.link.core.rx_rst_n, dut.link.core.tx_logic_rst_n, dut.mem_rst_n,
                       dut.eng_rst_n, dut.ref_rst_n};
  assign net_exempt = {2'b00, {3{!dut.lock_ok}}, 1'b0};

  realtime net_last_edge [NETS];
  realtime net_fall_time [NETS];
  realtime net_edge_before [NETS];
  logic    net_fall_open [NETS];
  logic    net_fall_exempt [NETS];
  logic    net_high [NETS];
  int      net_falls [NETS];
  int      net_falls_on_edge [NETS];
  int      net_falls_stopped [NETS];
  int      net_falls_lock [NETS];
  int      net_falls_between [NETS];

  initial
    for (int net = 0; net < NETS; net++) begin
      net_last_edge[net] = -1.0e12;
      net_fall_time[net] = 0.0;
      net_edge_before[net] = 0.0;
      net_fall_open[net] = 1'b0;
      net_fall_exempt[net] = 1'b0;
      net_high[net] = 1'b0;
      net_falls[net] = 0;
      net_falls_on_edge[net] = 0;
      net_falls_stopped[net] = 0;
      net_falls_lock[net] = 0;
      net_falls_between[net] = 0;
    end

  function automatic string net_name(input int net);
    case (net)
      0: return "ref_rst_n";
      1: return "eng_rst_n";
      2: return "mem_rst_n";
      3: return "link.core.tx_logic_rst_n";
      4: return "link.core.rx_rst_n";
      default: return "usb_rst_n";
    endcase
  endfunction

  function automatic string net_clock_name(input int net);
    case (net)
      0: return "ref_clk";
      1: return "eng_clk";
      2: return "mem_clk";
      3: return "tx_sclk";
      4: return "rx_sclk";
      default: return "usb_clk";
    endcase
  endfunction

  // nominal period (ps)
  function automatic real net_period(input int net);
    case (net)
      0: return 40000.0;
      1: return 20000.0;
      2: return 10000.0;
      3, 4: return 6667.0;
      default: return 16667.0;
    endcase
  endfunction

  function automatic void judge_fall(input int net, input realtime edge_after);
    realtime window;
    window = EDGE_WINDOW * net_period(net);
    net_fall_open[net] = 1'b0;
    if (edge_after == net_fall_time[net])
      net_falls_on_edge[net]++;
    else if (net_fall_time[net] - net_edge_before[net] <= window && edge_after - net_fall_time[net] <= window) begin
      if (net_fall_exempt[net])
        net_falls_lock[net]++;
      else begin
        net_falls_between[net]++;
        fail($sformatf("%s fell at %0.3f ns, between %s edges at %0.3f and %0.3f ns", net_name(net),
                       net_fall_time[net] / 1000.0, net_clock_name(net), net_edge_before[net] / 1000.0,
                       edge_after / 1000.0));
      end
    end else
      net_falls_stopped[net]++;
  endfunction

  for (genvar net = 0; net < NETS; net++) begin : g_reset_net
    always @(posedge net_clock[net]) begin
      if (net_fall_open[net])
        judge_fall(net, $realtime);
      net_last_edge[net] = $realtime;
    end

    always @(negedge net_reset[net]) begin
      if (net_high[net]) begin
        net_falls[net]++;
        if (net_fall_open[net])
          judge_fall(net, 1.0e15);
        if (net_last_edge[net] == $realtime)
          net_falls_on_edge[net]++;
        else begin
          net_fall_open[net] = 1'b1;
          net_fall_time[net] = $realtime;
          net_edge_before[net] = net_last_edge[net];
          net_fall_exempt[net] = net_exempt[net];
        end
      end
      net_high[net] = 1'b0;
    end

    always @(posedge net_reset[net])
      net_high[net] = (net_reset[net] === 1'b1);
  end

  // DIVIDER RESET
  // RST of a gearing divider cuts a running sclk, so it may rise only with
  // the domain's reset net low or after STOP has stopped the clock. A clock
  // that returns while STOP waits for an input edge lets one pulse through,
  // and RST can then end that pulse early. That single pulse is counted and
  // shown, not failed.
  realtime divider_edge_last [2];             // transmit, receive
  realtime divider_edge_before [2];
  int      divider_single_pulses [2];

  initial
    for (int side = 0; side < 2; side++) begin
      divider_edge_last[side] = -1.0e12;
      divider_edge_before[side] = -1.0e12;
      divider_single_pulses[side] = 0;
    end

  always @(posedge dut.link.core.tx_sclk) begin
    divider_edge_before[0] = divider_edge_last[0];
    divider_edge_last[0] = $realtime;
  end

  always @(posedge dut.link.core.rx_sclk) begin
    divider_edge_before[1] = divider_edge_last[1];
    divider_edge_last[1] = $realtime;
  end

  function automatic void judge_divider_reset(input int side, input logic released);
    realtime window;
    realtime last_edge;
    window = EDGE_WINDOW * net_period(side == 0 ? 3 : 4);
    last_edge = divider_edge_last[side];
    if (!released || $realtime - last_edge > window)
      return;
    if (last_edge - divider_edge_before[side] <= window)
      fail($sformatf("%s divider reset rose with the clock running (edges at %0.3f and %0.3f ns) and the reset released",
                     side == 0 ? "transmit" : "receive", divider_edge_before[side] / 1000.0, last_edge / 1000.0));
    else begin
      divider_single_pulses[side]++;
      $display("%0t tb: %s divider reset rose %0.3f ns after a single returning sclk pulse", $realtime,
               side == 0 ? "transmit" : "receive", ($realtime - last_edge) / 1000.0);
    end
  endfunction

  always @(posedge dut.link.rx_gear_reset)
    judge_divider_reset(1, dut.link.core.rx_rst_n === 1'b1);

  always @(posedge dut.link.tx_gear_reset)
    judge_divider_reset(0, dut.link.core.tx_logic_rst_n === 1'b1);

  // CLOCK STOPS
  // Each stop of the partner's clock or of usb_clk must be followed by the
  // domain's recovery before the next stop: the receive monitor running and
  // the link up, or usb_stopped low and the usb domain out of reset. A loss
  // declared late is seen within about 0.3 us of the clock's return, so
  // recovery is judged from 3 us after it.
  int   partner_stops = 0;
  int   partner_stops_recovered = 0;
  logic partner_stop_open = 1'b0;
  int   usb_stops = 0;
  int   usb_stops_recovered = 0;
  logic usb_stop_open = 1'b0;
  int   link_downs = 0;
  int   usb_stopped_rises = 0;

  always @(negedge dut.link_up)
    link_downs++;

  always @(posedge dut.usb_stopped)
    usb_stopped_rises++;

  always @(posedge partner.clock_stopped)
    start_partner_stop_watch();

  always @(negedge usb.running)
    start_usb_stop_watch();

  task automatic start_partner_stop_watch();
    fork
      partner_stop_watch();
    join_none
  endtask

  task automatic start_usb_stop_watch();
    fork
      usb_stop_watch();
    join_none
  endtask

  task automatic partner_stop_watch();
    int          number;
    realtime     stopped_at;
    realtime     restarted_at;
    logic [31:0] losses;
    int          downs;
    int          falls;
    int          between;
    if (partner_stop_open)
      fail($sformatf("partner clock stopped again before the link recovered from stop %0d", partner_stops));
    partner_stops++;
    number = partner_stops;
    partner_stop_open = 1'b1;
    stopped_at = $realtime;
    losses = dut.loss_count;
    downs = link_downs;
    falls = net_falls[4];
    between = net_falls_between[4];
    wait (partner.clock_stopped === 1'b0);
    restarted_at = $realtime;

    repeat (75) @(posedge clk_25m);
    while (!(dut.link.core.rx_running && dut.link_up) && $realtime - restarted_at < 200.0e6)
      @(posedge clk_25m);
    if (!(dut.link.core.rx_running && dut.link_up)) begin
      fail($sformatf("the link did not recover within 200 us of the end of partner clock stop %0d", number));
      return;
    end
    if (dut.loss_count != losses && net_falls[4] == falls)
      fail($sformatf("partner clock stop %0d: a loss was declared, but the rx reset net never fell", number));
    $display("%0t tb: partner clock stop %0d of %0.0f ns: %s, rx reset net fell %0d times (%0d between edges), link %s, up %0.2f us after the clock returned",
             $realtime, number, (restarted_at - stopped_at) / 1000.0,
             dut.loss_count != losses ? "loss declared" : "no loss", net_falls[4] - falls,
             net_falls_between[4] - between, link_downs != downs ? "went down" : "stayed up",
             ($realtime - restarted_at) / 1.0e6);
    partner_stops_recovered++;
    partner_stop_open = 1'b0;
  endtask

  task automatic usb_stop_watch();
    int      number;
    realtime last_edge;
    realtime restarted_at;
    realtime first_edge;
    int      rises;
    int      falls;
    int      between;
    if (usb_stop_open)
      fail($sformatf("usb_clk stopped again before the usb domain recovered from stop %0d", usb_stops));
    usb_stops++;
    number = usb_stops;
    usb_stop_open = 1'b1;
    last_edge = net_last_edge[5];
    rises = usb_stopped_rises;
    falls = net_falls[5];
    between = net_falls_between[5];
    wait (usb.running === 1'b1);
    restarted_at = $realtime;
    @(posedge dut.resets.usb_clk);
    first_edge = $realtime;

    repeat (75) @(posedge clk_25m);
    while (!(!dut.usb_stopped && dut.usb_rst_n) && $realtime - restarted_at < 20.0e6)
      @(posedge clk_25m);
    if (dut.usb_stopped || !dut.usb_rst_n) begin
      fail($sformatf("the usb domain did not recover within 20 us of the end of usb_clk stop %0d", number));
      return;
    end
    if (usb_stopped_rises != rises && net_falls[5] == falls)
      fail($sformatf("usb_clk stop %0d: usb_stopped rose, but the usb reset net never fell", number));
    $display("%0t tb: usb_clk stop %0d, %0.1f ns between rising edges: %s, usb reset net fell %0d times (%0d between edges), out of reset %0.2f us after the clock returned",
             $realtime, number, (first_edge - last_edge) / 1000.0,
             usb_stopped_rises != rises ? "usb_stopped raised" : "usb_stopped low", net_falls[5] - falls,
             net_falls_between[5] - between, ($realtime - restarted_at) / 1.0e6);
    usb_stops_recovered++;
    usb_stop_open = 1'b0;
  endtask

  // INGRESS AND EGRESS LOG
  // Every message the engine takes and every RELEASE the transmit link
  // takes, with its time, for the latency monitor's offsets and the place
  // of each register counter access in the message stream. A trace arm is
  // logged with the link messages and release records the engine had passed
  // when the write reached trace capture.
  int ingress_file = 0;
  int link_messages = 0;
  int release_records = 0;
  string ingress_path;

  initial
    if ($value$plusargs("ingress=%s", ingress_path))
      ingress_file = $fopen(ingress_path, "w");

  always @(posedge dut.eng_clk) if (ingress_file != 0) begin
    for (int lane = 0; lane < 2; lane++)
      if (dut.in_valid[lane] && dut.in_ready) begin
        case (dut.in_data[256*lane + 60 +: 4])
          4'h6: $fwrite(ingress_file, "A %0d CTR_READ %0d\n", link_messages, dut.in_data[256*lane +: 13]);
          4'h7: $fwrite(ingress_file, "A %0d CTR_WRITE %0d %016x\n", link_messages, dut.in_data[256*lane +: 13],
                        dut.in_data[256*lane + 64 +: 64]);
          default: begin
            $fwrite(ingress_file, "I %0d %0d\n", link_messages, $rtoi($realtime));
            link_messages++;
          end
        endcase
      end
    if (dut.tx_msg_valid && dut.tx_msg_ready && dut.tx_msg_data[63:60] == 4'h8)
      $fwrite(ingress_file, "X %0d\n", $rtoi($realtime));
    if (dut.trc_bus_valid && dut.trc_bus_write && dut.trc_bus_addr == 8'h00 && dut.trc_bus_wdata[0])
      $fwrite(ingress_file, "T %0d %0d %0d\n", link_messages, release_records, $rtoi($realtime));
    if (dut.rel_valid && dut.rel_ready)
      release_records++;
    if (!dut.eng_rst_n) begin
      link_messages = 0;
      release_records = 0;
    end
  end

  // PORT CHECKS
  // No port transfers while the logic behind it is in reset, and no engine
  // port before init_done.
  always @(posedge dut.eng_clk) begin
    if (!dut.eng_rst_n || !dut.init_done) begin
      if (dut.in_valid[0] && dut.in_ready)
        fail("engine ingress transfer before init_done or in eng reset");
      if (dut.dw_valid && dut.dw_ready)
        fail("descriptor write before init_done or in eng reset");
      if (dut.rel_valid && dut.rel_ready)
        fail("release record transfer before init_done or in eng reset");
      if (dut.rpl_valid && dut.rpl_ready)
        fail("reply record transfer before init_done or in eng reset");
      if (dut.hdl_take != 2'b00)
        fail("handle taken before init_done or in eng reset");
    end
    if (!dut.eng_rst_n && dut.tx_msg_valid && dut.tx_msg_ready)
      fail("egress transfer in eng reset");
  end

  // HANDLE ACCOUNT
  // Handles the engine holds: taken for a POST, given back by a release
  // record or through df. What is held at the end must equal the commands
  // that the model keeps stored, dead ones included. Each RECLAIM record
  // must name a held handle whose descriptor is of its counter.
  logic        handle_held [16384];
  logic [12:0] handle_counter [16384];
  int          handles_held = 0;
  int          handle_returns = 0;
  int          reclaim_records = 0;
  int          cancel_records = 0;
  int          cancels_after_hold = 0;
  int          hold_steps = 0;
  logic        trace_reclaim = 1'b0;             // +trace_reclaim prints every RECLAIM record

  initial trace_reclaim = $test$plusargs("trace_reclaim");

  initial
    for (int handle = 0; handle < 16384; handle++) begin
      handle_held[handle] = 1'b0;
      handle_counter[handle] = '0;
    end

  function automatic void handle_give_back(input logic [13:0] handle, input string path);
    if (!handle_held[handle])
      fail($sformatf("handle %0d given back %s, but the engine does not hold it", handle, path));
    else
      handles_held--;
    handle_held[handle] = 1'b0;
  endfunction

  always @(posedge dut.eng_clk) begin
    logic [130:0] record;
    if (!dut.eng_rst_n) begin
      for (int handle = 0; handle < 16384; handle++)
        handle_held[handle] = 1'b0;
      handles_held = 0;
    end else begin
      if (dut.rel_valid && dut.rel_ready)
        handle_give_back(dut.rel_data[48 +: 14], "by a release record");
      if (dut.df_valid && dut.df_ready) begin
        handle_give_back(dut.df_handle, "through df");
        handle_returns++;
      end
      if (dut.dw_valid && dut.dw_ready)
        handle_counter[dut.dw_handle] = dut.dw_data[12:0];
      for (int slice = 0; slice < 4; slice++)
        if (dut.trc_valid[2*slice]) begin
          record = dut.trc_data[2*slice*131 +: 131];
          if (record[3:0] == 4'hB) begin
            reclaim_records++;
            if (trace_reclaim)
              $display("%0t tb: RECLAIM on slice %0d after %08h, counter %0d, handle %0d, %0d left, detail %0d",
                       $realtime, slice, record[85 +: 32], record[20:8], record[117 +: 14], record[21 +: 64],
                       record[7:4]);
            if (!handle_held[record[117 +: 14]] || handle_counter[record[117 +: 14]] != record[20:8])
              fail($sformatf("RECLAIM record of counter %0d names handle %0d, which holds no command of it",
                             record[20:8], record[117 +: 14]));
          end
          if (record[3:0] == 4'hA) begin
            cancel_records++;
            cancels_after_hold += record[4];
            if (record[4])
              $display("%0t tb: CANCEL %08h of counter %0d after hold steps, %0d removed", $realtime,
                       record[85 +: 32], record[20:8], record[21 +: 64]);
          end
        end
      hold_steps += $countones(dut.stat_hold_step);
      for (int lane = 0; lane < 2; lane++)
        if (dut.hdl_take[lane]) begin
          if (handle_held[dut.hdl_handle[14*lane +: 14]])
            fail($sformatf("handle %0d taken while the engine holds it", dut.hdl_handle[14*lane +: 14]));
          else
            handles_held++;
          handle_held[dut.hdl_handle[14*lane +: 14]] = 1'b1;
        end
    end
  end

  // While the mem domain is in reset, the SDRAM sees no command.
  always @(posedge dut.mem_clk or negedge dut.mem_clk)
    if (!dut.mem_rst_n && mem_started && sdram_cs_n !== 1'b1
        && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
      fail($sformatf("SDRAM command %b%b%b issued in mem reset", sdram_ras_n, sdram_cas_n, sdram_we_n));

  // No bridge strobe while the usb domain is in reset, and bytes may wait.
  // The pin registers take the reset at the first usb_clk edge after it is
  // asserted, so the strobes are judged from the second edge on.
  int usb_waiting_in_reset = 0;
  int usb_reset_edges = 0;

  always @(posedge usb_clk)
    if (!dut.usb_rst_n) begin
      usb_reset_edges++;
      if (usb_reset_edges > 1 && (usb_rd_n === 1'b0 || usb_wr_n === 1'b0 || usb_oe_n === 1'b0))
        fail("USB strobe low while the usb domain is in reset");
      if (usb_rxf_n === 1'b0)
        usb_waiting_in_reset++;
    end else
      usb_reset_edges = 0;

  logic timeout_reported = 1'b0;

  always @(posedge clk_25m)
    if (dut.handshake_timeout === 1'b1 && !timeout_reported) begin
      fail("reset handshake timed out");
      timeout_reported = 1'b1;
    end
`endif

  // UNKNOWN OUTPUTS
  // Four-state runs check every control output once its domain has left
  // reset. Two-state runs pass trivially.
  int   unknown_reports = 0;

`ifdef NETLIST
  initial #30us {ref_started, eng_started, mem_started, tx_started} = '1;
`else
  always @(posedge dut.ref_rst_n) ref_started <= #100000 1'b1;
  always @(posedge dut.eng_rst_n) eng_started <= #100000 1'b1;
  always @(posedge dut.mem_rst_n) mem_started <= #100000 1'b1;
  always @(posedge dut.tx_rst_n)  tx_started  <= #100000 1'b1;
`endif

  task automatic unknown(input string name, input logic [63:0] bits);
    if (^bits === 1'bx) begin
      unknown_reports++;
      if (unknown_reports <= 20)
        fail($sformatf("unknown value on %s (%b)", name, bits));
    end
  endtask

  always @(negedge clk_25m) begin
    if (mem_started) begin
      unknown("sdram command pins", {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n});
      unknown("sdram_ba, sdram_a, sdram_dqm", {sdram_ba, sdram_a, sdram_dqm});
    end
    if (tx_started)
      unknown("transmit pins", {tx_clk, tx_frame, tx_data});
    if (ref_started) begin
      unknown("USB strobes", {usb_rd_n, usb_wr_n, usb_oe_n});
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (usb_data[bit_index] === 1'bx)
          fail("USB data bus unknown");
      unknown("led_pll_lock", led_pll_lock);
    end
    if (eng_started)
      unknown("link, clock-lost and heartbeat LEDs", {led_link_up, led_clock_lost, led_heartbeat});
`ifndef NETLIST
    if (eng_started) begin
      unknown("cfg_seq_start", dut.cfg_seq_start);
      unknown("cfg_fanout_limit, cfg_chain_limit", {dut.cfg_fanout_limit, dut.cfg_chain_limit});
      unknown("engine ingress handshake", {dut.in_valid, dut.in_ready, dut.link_in_ready});
      unknown("register and trace bus handshake", {dut.bus_done, dut.trc_bus_valid, dut.trc_bus_done});
    end
`endif
  end

`ifndef NETLIST
  // PLANTED FAULTS
  // Each one must make its check fail: an illegal SDRAM command, a transfer
  // reported before init_done, an unknown output.
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault == "sdram_glitch") begin
      #300us;
      @(negedge dut.mem_clk);
      force sdram_cs_n = 1'b0;
      force sdram_ras_n = 1'b1;
      force sdram_cas_n = 1'b0;
      force sdram_we_n = 1'b1;
      force sdram_ba = 2'd3;
      @(negedge dut.mem_clk);
      release sdram_cs_n;
      release sdram_ras_n;
      release sdram_cas_n;
      release sdram_we_n;
      release sdram_ba;
    end
    if (fault == "init_done") begin
      do @(posedge dut.eng_clk); while (!(dut.in_valid[0] && dut.in_ready));
      #2us;
      $display("%0t tb: fault, init_done forced low", $realtime);
      force dut.init_done = 1'b0;
      #5us;
      release dut.init_done;
    end
    // a strobe moved 4 ns before CLKOUT, and RD# with nothing to read
    if (fault == "usb_setup") begin
      #30us;
      @(posedge usb_clk);
      #12600 force usb_oe_n = 1'b0;
      @(posedge usb_clk);
      #1000 release usb_oe_n;
    end
    if (fault == "usb_protocol") begin
      #30us;
      @(posedge usb_clk);
      force usb_oe_n = 1'b0;
      @(posedge usb_clk);
      force usb_rd_n = 1'b0;
      repeat (3) @(posedge usb_clk);
      release usb_rd_n;
      release usb_oe_n;
    end
    if (fault == "unknown_output") begin
      #200us;
      force dut.led_heartbeat = 1'bx;
      #1us;
      release dut.led_heartbeat;
    end
  end

  // LATENCY TRACE
  // +trace_counter=N prints when an INC or release of counter N passes each
  // boundary inside the top, to split the release path by unit.
  int trace_counter = -1;

  initial void'($value$plusargs("trace_counter=%d", trace_counter));

  always @(posedge dut.eng_clk) if (trace_counter >= 0) begin
    for (int lane = 0; lane < 2; lane++)
      if (dut.in_valid[lane] && dut.in_ready && dut.in_data[256*lane + 60 +: 4] == 4'h1
          && int'(dut.in_data[256*lane +: 13]) == trace_counter)
        $display("%0t trace: INC %0d taken by the engine", $realtime, trace_counter);
    if (dut.rel_valid && dut.rel_ready && int'(dut.rel_data[74:62]) == trace_counter)
      $display("%0t trace: release record of %0d leaves the engine", $realtime, trace_counter);
    if (dut.rd_valid && dut.rd_ready && int'(dut.rd_record[74:62]) == trace_counter)
      $display("%0t trace: descriptor of %0d leaves the store", $realtime, trace_counter);
    if (dut.tx_msg_valid && dut.tx_msg_ready && dut.tx_msg_data[63:60] == 4'h8
        && int'(dut.tx_msg_data[12:0]) == trace_counter)
      $display("%0t trace: RELEASE of %0d enters the link", $realtime, trace_counter);
  end

  // HANDLE TRACE
  // +bank_trace prints the counter and handle of every release record that
  // the store takes, so a case can check where its handles were allocated.
  logic bank_trace = 1'b0;

  initial bank_trace = $test$plusargs("bank_trace");

  always @(posedge dut.eng_clk)
    if (bank_trace && dut.rel_valid && dut.rel_ready)
      $display("bank trace: counter %0d handle %0d", int'(dut.rel_data[74:62]), int'(dut.rel_data[48 +: 14]));

  // STORE TRACE
  // +trace_store=1 prints every step of the store's read path: the release
  // record, the request and return pointers after their synchronizers, the
  // SDRAM commands at the pins and the descriptor leaving the store.
  logic       trace_store = 1'b0;
  logic [4:0] trace_request_seen = '0;
  logic [4:0] trace_return_seen = '0;

  initial trace_store = $test$plusargs("trace_store");

  always @(posedge dut.eng_clk) if (trace_store) begin
    if (dut.rel_valid && dut.rel_ready)
      $display("%0t store: release record, handle %0d bank %0d", $realtime,
               dut.rel_data[48 +: 14], dut.rel_data[48 +: 2]);
    if (dut.store.u_core.return_gray_sync != trace_return_seen)
      $display("%0t store: return pointer %h seen on eng_clk", $realtime, dut.store.u_core.return_gray_sync);
    trace_return_seen <= dut.store.u_core.return_gray_sync;
    if (dut.rd_valid && dut.rd_ready)
      $display("%0t store: descriptor of handle %0d leaves", $realtime, dut.rd_record[48 +: 14]);
  end

  always @(posedge dut.mem_clk) if (trace_store) begin
    if (dut.store.u_core.u_sdram.request_write_sync != trace_request_seen)
      $display("%0t store: request pointer %h seen on mem_clk", $realtime, dut.store.u_core.u_sdram.request_write_sync);
    trace_request_seen <= dut.store.u_core.u_sdram.request_write_sync;
  end

  always @(posedge sdram_clk) if (trace_store && !sdram_cs_n) begin
    case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
      3'b011: $display("%0t store: ACTIVE bank %0d row %0d", $realtime, sdram_ba, sdram_a);
      3'b101: $display("%0t store: READ bank %0d column %0d", $realtime, sdram_ba, sdram_a[8:0]);
      3'b100: $display("%0t store: WRITE bank %0d column %0d", $realtime, sdram_ba, sdram_a[8:0]);
      3'b001: $display("%0t store: REFRESH", $realtime);
      default: ;
    endcase
  end

  // RECONFIGURATION
  // Stands in for loading the image again while the partner keeps its state:
  // every domain is held in reset, and once all are, the flops that no reset
  // clears take their configuration values again. They are released while the
  // domains are still in reset, so they keep those values until the logic
  // moves them.
  always @(partner_action)
    if (partner_action_code == 8)
      start_reconfigure(partner_action_arg0);

  task automatic start_reconfigure(input int hold_ns);
    fork
      reconfigure(hold_ns);
    join_none
  endtask

  task automatic reconfigure(input int hold_ns);
    $display("%0t tb: reconfiguration, prototype session %02h, held %0d ns", $realtime,
             dut.link.core.ctrl.session, hold_ns);
    // The sequencer takes a bridge request for 64 ref cycles at most, so the
    // requests' ages are held at zero as well.
`ifdef VERILATOR
    force dut.reset_request = 6'b111111;
`else
    force dut.resets.reset_request = 6'b111111;
`endif
    force dut.resets.g_request[0].age = '0;
    force dut.resets.g_request[1].age = '0;
    force dut.resets.g_request[2].age = '0;
    force dut.resets.g_request[3].age = '0;
    force dut.resets.g_request[4].age = '0;
    force dut.resets.g_request[5].age = '0;
    wait (!dut.ref_rst_n && !dut.eng_rst_n && !dut.mem_rst_n && !dut.tx_rst_n && dut.rx_rst_request
          && !dut.usb_rst_n);
    force dut.link.core.ctrl.session = '0;
    force dut.link.core.ctrl.try_number = '0;
    #(1000.0 * hold_ns);
    release dut.link.core.ctrl.session;
    release dut.link.core.ctrl.try_number;
`ifdef VERILATOR
    release dut.reset_request;
`else
    release dut.resets.reset_request;
`endif
    release dut.resets.g_request[0].age;
    release dut.resets.g_request[1].age;
    release dut.resets.g_request[2].age;
    release dut.resets.g_request[3].age;
    release dut.resets.g_request[4].age;
    release dut.resets.g_request[5].age;
    $display("%0t tb: reconfiguration done", $realtime);
  endtask

  // LINK LATENCY LOG
  // +latency_log=FILE lists the edge at which the engine takes each message
  // from the link (I) and at which the link takes each RELEASE (T), in ps.
  int    latency_fd = 0;
  string latency_path;

  initial
    if ($value$plusargs("latency_log=%s", latency_path))
      latency_fd = $fopen(latency_path, "w");

  always @(posedge dut.eng_clk)
    if (latency_fd != 0) begin
      if (dut.in_valid[0] && dut.in_ready)
        for (int lane = 0; lane < 2; lane++)
          if (dut.in_valid[lane])
            $fdisplay(latency_fd, "I %0d", longint'($realtime));
      if (dut.tx_msg_valid && dut.tx_msg_ready && dut.tx_msg_data[63:60] == 4'h8)
        $fdisplay(latency_fd, "T %0d", longint'($realtime));
    end

`endif

  // RUN
  int      timeout_us;
  realtime first_link_up = 0.0;
  logic    link_was_up = 1'b0;

  always @(posedge led_link_up)
    if (!link_was_up) begin
      link_was_up = 1'b1;
      first_link_up = $realtime;
      $display("%0t tb: link up", $realtime);
    end

  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 2000;
    fork
      begin
        wait (partner_finished === 1'b1);
        wait (usb_script_done === 1'b1);
      end
      begin
        #(1.0e6 * timeout_us);
        fail($sformatf("time-out after %0d us: the partner has not finished (deadlock or lost message)", timeout_us));
      end
    join_any
    finish_run();
  end

  task automatic finish_run();
    if (partner_errors != 0)
      fail($sformatf("partner reported %0d errors", partner_errors));
    if (sdram_violations != 0 && last_violations != sdram_violations)
      fail($sformatf("SDRAM model reports %0d timing violations", sdram_violations));
    if (sdram_refreshes == 0)
      fail("the SDRAM model saw no refresh");
    if (usb_errors != 0)
      fail($sformatf("the bridge chip model reports %0d protocol errors", usb_errors));
    if (!usb_script_done)
      fail("the host script did not finish");
    $display("%0t tb: bridge chip bytes to the FPGA %0d, from the FPGA %0d, %0d cycles with TXE# high for a full buffer",
             $realtime, usb_bytes_in, usb_bytes_out, usb_full_cycles);
    if (resets_seen != resets_requested)
      fail($sformatf("%0d of %0d reset requests took effect", resets_seen, resets_requested));
    $display("%0t tb: resets by domain (ref eng mem tx rx usb): %0d %0d %0d %0d %0d %0d", $realtime,
             domain_resets[0], domain_resets[1], domain_resets[2], domain_resets[3], domain_resets[4],
             domain_resets[5]);
`ifndef NETLIST
    $display("%0t tb: link losses %0d, retrains %0d, framing errors %0d, SDRAM refreshes %0d", $realtime,
             dut.loss_count, dut.retrain_count, dut.framing_errors, sdram_refreshes);
    $display("%0t tb: committed count moved %0d times, one Gray step each", $realtime, commit_gray_steps);
    $display("%0t tb: %0d usb_clk cycles with a byte waiting while the usb domain was in reset", $realtime,
             usb_waiting_in_reset);
    $display("%0t tb: handles held by the engine at the end: %0d", $realtime, handles_held);
    $display("%0t tb: %0d CANCEL records, %0d after hold steps, %0d hold steps, %0d RECLAIM records, %0d handles through df",
             $realtime, cancel_records, cancels_after_hold, hold_steps, reclaim_records, handle_returns);

    // A fall still open met no later edge, so its clock stayed stopped.
    for (int net = 0; net < NETS; net++) begin
      if (net_fall_open[net])
        judge_fall(net, 1.0e15);
      $display("%0t tb: reset net %s (%s): %0d falls, %0d on a clock edge, %0d with the clock stopped, %0d on a loss of lock, %0d between edges",
               $realtime, net_name(net), net_clock_name(net), net_falls[net], net_falls_on_edge[net],
               net_falls_stopped[net], net_falls_lock[net], net_falls_between[net]);
      if (domain_resets[net] > 0 && net_falls[net] == 0)
        fail($sformatf("%0d resets of domain %0d were requested, but %s never fell", domain_resets[net], net,
                       net_name(net)));
    end
    if (partner_stop_open)
      fail($sformatf("the link had not recovered from partner clock stop %0d at the end", partner_stops));
    if (usb_stop_open)
      fail($sformatf("the usb domain had not recovered from usb_clk stop %0d at the end", usb_stops));
    $display("%0t tb: clock stops recovered: partner %0d of %0d, usb_clk %0d of %0d", $realtime,
             partner_stops_recovered, partner_stops, usb_stops_recovered, usb_stops);
`endif
`ifdef NETLIST
    $display("%0t tb: handle account not kept on the netlist", $realtime);
    $display("%0t tb: reset nets and clock stops not watched on the netlist", $realtime);
`endif
`ifndef NETLIST
    if (latency_fd != 0)
      $fflush(latency_fd);
`endif
    if (errors == 0)
      $display("TB RESULT PASS");
    else
      $display("TB RESULT FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
