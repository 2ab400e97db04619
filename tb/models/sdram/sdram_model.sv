// Behavioural model of a 16M x 32 SDR SDRAM (IS42S32160F class) that checks the controller's timing.
`timescale 1ns/1ps

// Organisation, refresh count and latencies from the IS42R32160F/IS42S32160F
// data sheet (ISSI, Rev. B), section Features. The AC figures are those of
// the IS42/45VM32160D data sheet (ISSI, Rev. A), Table 12 AC Characteristic,
// -75 column, because the F die's AC table was not at hand. Read data and
// the DQM read latency follow the IS42R32160F/IS42S32160F data sheet,
// sections CAS Latency and READs. The power-up wait, the round trip of
// the clock and data between the FPGA and the part, and the idle clock
// between read and write data are our assumptions.
module sdram_model #(
  parameter real T_RCD        = 22.5,        // ns
  parameter real T_RP         = 22.5,
  parameter real T_RAS        = 45.0,
  parameter real T_RAS_MAX    = 100000.0,
  parameter real T_RC         = 67.5,
  parameter real T_RRD        = 15.0,
  parameter real T_WR         = 15.0,
  parameter real T_RFC        = 110.0,
  parameter int  T_MRD        = 2,           // clocks
  parameter int  CAS_LATENCY  = 3,           // the only latency the board is timed for
  parameter real T_CK_CL3     = 7.5,
  parameter real T_CK_CL2     = 10.0,
  parameter real T_AC         = 6.0,         // access time at CL 3, maximum
  parameter real T_OH         = 2.5,         // output hold, minimum
  parameter real T_HZ         = 6.0,         // output to high impedance, maximum
  parameter real ROUND_TRIP   = 6.4,         // controller clock pin to SDRAM and data back to the controller
  parameter int  TURNAROUND   = 1,           // idle clocks between the bus release and the controller's drivers
  parameter real T_REFI_MAX   = 7812.5,      // 64 ms / 8192
  parameter real T_REF        = 64.0e6,
  parameter real T_POWER_UP   = 200000.0,
  parameter int  ROWS         = 128          // rows modelled per bank
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        host_drive,            // controller's DQ drivers on, where the testbench can see them
  output int          violations,
  output int          refreshes
);

  localparam int ROW_BITS = $clog2(ROWS);

  // STORAGE
  logic [31:0] memory [4*ROWS*512];

  initial begin
    for (int i = 0; i < 4*ROWS*512; i++)
      memory[i] = 32'hDEAD_0000 | i;
  end

  function automatic int word_index(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return (int'(bank) * ROWS + int'(row)) * 512 + int'(column);
  endfunction

  // CHECK REPORTING
  task automatic violation(input string check, input string detail);
    $error("SDRAM %s violation at %0t: %s", check, $realtime, detail);
    violations++;
  endtask

  // STATE
  typedef enum int {POWER, NEED_REFRESH, NEED_MODE, READY} init_t;
  init_t init_state;
  int    init_refreshes;

  real   now;
  real   period;
  real   last_edge;
  real   first_edge;
  longint cycle;

  logic  bank_open      [4];
  logic  bank_auto      [4];         // auto-precharge pending
  logic  bank_after_write [4];
  logic [12:0] bank_row [4];
  real   bank_act       [4];
  real   bank_precharge [4];         // time the precharge starts
  real   bank_write_end [4];         // time of the last write data
  real   last_act_any;
  real   last_refresh;
  real   last_mode_cycle;
  longint mode_cycle;
  real   refresh_times [8192];
  int    burst_length;
  int    mode_latency;
  logic  refresh_late;

  // read beats by launch edge, indexed by cycle modulo 32
  logic        out_valid [32];
  int          out_index [32];
  logic [3:0]  dqm_history [4];
  logic        beat_open;              // a beat was launched at the last edge
  logic [3:0]  open_lanes;             // and these lanes were not masked
  longint      last_read_cycle;
  longint      last_write_cycle;
  int          write_left;
  int          write_base;
  int          write_offset;

  // DQ as the controller's pins see it
  logic [31:0] dq_word;
  logic [3:0]  dq_lanes;
  real         bus_free;               // time of the last release

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = dq_lanes[lane] ? dq_word[8*lane +: 8] : 'z;
  end

  initial begin
    violations       = 0;
    refreshes        = 0;
    init_state       = POWER;
    init_refreshes   = 0;
    cycle            = 0;
    last_edge        = -1.0;
    first_edge       = -1.0;
    period           = 10.0;
    last_act_any     = -1.0e9;
    last_refresh     = -1.0e9;
    mode_cycle       = -1000;
    burst_length     = 1;
    mode_latency     = 0;
    refresh_late     = 1'b0;
    last_read_cycle  = -1000;
    last_write_cycle = -1000;
    beat_open        = 1'b0;
    open_lanes       = '0;
    write_left       = 0;
    dq_word          = '0;
    dq_lanes         = '0;
    bus_free         = -1.0e9;
    for (int b = 0; b < 4; b++) begin
      bank_open[b]        = 1'b0;
      bank_auto[b]        = 1'b0;
      bank_after_write[b] = 1'b0;
      bank_act[b]         = -1.0e9;
      bank_precharge[b]   = -1.0e9;
      bank_write_end[b]   = -1.0e9;
      bank_row[b]         = '0;
    end
    for (int i = 0; i < 32; i++)
      out_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++)
      dqm_history[i] = '1;
  end

  // bank state at the current edge
  function automatic logic is_open(input int b);
    return bank_open[b] && !(bank_auto[b] && now >= bank_precharge[b] - 0.001);
  endfunction

  task automatic start_precharge(input int b, input real at);
    if (at - bank_act[b] < T_RAS - 0.001)
      violation("tRAS", $sformatf("bank %0d precharged %.1f ns after activate", b, at - bank_act[b]));
    bank_open[b]      = 1'b0;
    bank_auto[b]      = 1'b0;
    bank_precharge[b] = at;
  endtask

  task automatic check_idle(input int b, input string what);
    if (is_open(b))
      violation("bank state", $sformatf("%s with bank %0d active", what, b));
    else begin
      if (now < bank_precharge[b] + T_RP - 0.001)
        violation(bank_after_write[b] ? "tWR" : "tRP",
                  $sformatf("%s to bank %0d %.1f ns after its precharge started", what, b, now - bank_precharge[b]));
    end
  endtask

  task automatic check_refresh_recovery(input string what);
    if (now - last_refresh < T_RFC - 0.001)
      violation("tRFC", $sformatf("%s %.1f ns after refresh", what, now - last_refresh));
  endtask

  task automatic check_mode_recovery(input string what);
    if (cycle - mode_cycle < T_MRD)
      violation("tMRD", $sformatf("%s %0d clocks after mode register set", what, cycle - mode_cycle));
  endtask

  // COMMANDS
  always @(posedge clk) begin
    now = $realtime;
    if (last_edge >= 0.0)
      period = now - last_edge;
    if (first_edge < 0.0)
      first_edge = now;
    last_edge = now;
    cycle++;

    // auto-precharge of read bursts starts BL clocks after the command
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && bank_auto[b] && now >= bank_precharge[b] - 0.001)
        start_precharge(b, bank_precharge[b]);

    for (int i = 3; i > 0; i--)
      dqm_history[i] = dqm_history[i-1];
    dqm_history[0] = dqm;

    // refresh interval
    if (init_state == READY && !refresh_late && now - last_refresh > T_REFI_MAX) begin
      violation("refresh interval", $sformatf("no refresh for %.1f ns", now - last_refresh));
      refresh_late = 1'b1;
    end

    // write burst data
    if (write_left > 0) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++)
        if (!dqm[byte_lane])
          memory[write_base + write_offset][8*byte_lane +: 8] = dq[8*byte_lane +: 8];
      write_offset = (write_offset + 1) % 8;
      write_left--;
    end

    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin // ACTIVE
          int b;
          b = int'(ba);
          if (init_state != READY)
            violation("initialisation", "activate before the mode register was set");
          check_idle(b, "activate");
          if (now - bank_act[b] < T_RC - 0.001)
            violation("tRC", $sformatf("activate of bank %0d %.1f ns after the last", b, now - bank_act[b]));
          if (now - last_act_any < T_RRD - 0.001)
            violation("tRRD", $sformatf("activate %.1f ns after another bank", now - last_act_any));
          check_refresh_recovery("activate");
          check_mode_recovery("activate");
          if (int'(a) >= ROWS)
            violation("address", $sformatf("row %0d outside the %0d rows modelled", a, ROWS));
          bank_open[b]        = 1'b1;
          bank_auto[b]        = 1'b0;
          bank_after_write[b] = 1'b0;
          bank_row[b]         = a;
          bank_act[b]         = now;
          last_act_any        = now;
        end

        3'b101, 3'b100: begin // READ, WRITE
          int b;
          logic is_write;
          b        = int'(ba);
          is_write = !we_n;
          if (!is_open(b))
            violation("bank state", $sformatf("%s to idle bank %0d", is_write ? "write" : "read", b));
          else if (bank_auto[b])
            violation("bank state", $sformatf("%s to bank %0d during its auto-precharge burst", is_write ? "write" : "read", b));
          if (now - bank_act[b] < T_RCD - 0.001)
            violation("tRCD", $sformatf("column command %.1f ns after activate of bank %0d", now - bank_act[b], b));
          if (cycle - last_read_cycle < burst_length || cycle - last_write_cycle < burst_length)
            violation("burst interrupted", "column command inside an earlier burst");
          if (bank_open[b]) begin
            int base;
            base = word_index(2'(b), bank_row[b], {a[8:3], 3'b000});
            if (is_write) begin
              write_base       = base;
              write_offset     = int'(a[2:0]);
              write_left       = burst_length;
              last_write_cycle = cycle;
              // data of this edge
              for (int byte_lane = 0; byte_lane < 4; byte_lane++)
                if (!dqm[byte_lane])
                  memory[write_base + write_offset][8*byte_lane +: 8] = dq[8*byte_lane +: 8];
              write_offset = (write_offset + 1) % 8;
              write_left--;
              bank_after_write[b] = 1'b1;
              bank_write_end[b]   = now + (burst_length - 1) * period;
              if (a[10]) begin
                bank_auto[b]      = 1'b1;
                bank_precharge[b] = bank_write_end[b] + T_WR;
              end
            end else begin
              last_read_cycle = cycle;
              for (int k = 0; k < burst_length; k++) begin
                out_valid[int'((cycle + mode_latency - 1 + k) % 32)] = 1'b1;
                out_index[int'((cycle + mode_latency - 1 + k) % 32)] = base + ((int'(a[2:0]) + k) % 8);
              end
              if (a[10]) begin
                bank_auto[b]      = 1'b1;
                bank_precharge[b] = now + burst_length * period;
              end
            end
          end
        end

        3'b010: begin // PRECHARGE
          for (int b = 0; b < 4; b++)
            if ((a[10] || int'(ba) == b) && is_open(b)) begin
              if (now < bank_write_end[b] + T_WR - 0.001)
                violation("tWR", $sformatf("precharge of bank %0d %.1f ns after write data", b, now - bank_write_end[b]));
              start_precharge(b, now);
            end
          if (init_state == POWER && a[10])
            init_state = NEED_REFRESH;
        end

        3'b001: begin // AUTO REFRESH
          for (int b = 0; b < 4; b++)
            check_idle(b, "refresh");
          check_refresh_recovery("refresh");
          check_mode_recovery("refresh");
          if (now - last_refresh < T_RC - 0.001)
            violation("tRC", $sformatf("refresh %.1f ns after the last refresh", now - last_refresh));
          if (init_state == NEED_REFRESH) begin
            init_refreshes++;
            if (init_refreshes == 2)
              init_state = NEED_MODE;
          end else if (init_state == POWER)
            violation("initialisation", "refresh before precharge all");
          if (init_state == READY) begin
            if (now - last_refresh > T_REFI_MAX && !refresh_late)
              violation("refresh interval", $sformatf("refresh gap of %.1f ns", now - last_refresh));
            if (refreshes >= 8192 && now - refresh_times[refreshes % 8192] > T_REF)
              violation("refresh interval", "fewer than 8192 refreshes in 64 ms");
            refresh_times[refreshes % 8192] = now;
            refreshes++;
          end
          refresh_late = 1'b0;
          last_refresh = now;
        end

        3'b000: begin // MODE REGISTER SET
          for (int b = 0; b < 4; b++)
            check_idle(b, "mode register set");
          check_refresh_recovery("mode register set");
          if (init_state == NEED_MODE || init_state == READY)
            init_state = READY;
          else
            violation("initialisation", "mode register set before precharge all and two refreshes");
          mode_latency = int'(a[6:4]);
          case (a[2:0])
            3'b000:  burst_length = 1;
            3'b001:  burst_length = 2;
            3'b010:  burst_length = 4;
            3'b011:  burst_length = 8;
            default: begin
              burst_length = 8;
              violation("mode register", $sformatf("burst length code %0d not modelled", a[2:0]));
            end
          endcase
          if (a[3] || a[9] || a[12:10] != 3'b000 || a[8:7] != 2'b00)
            violation("mode register", $sformatf("unsupported mode %h", a));
          if (mode_latency != CAS_LATENCY)
            violation("CAS latency", $sformatf("mode register latency %0d, the board is timed for %0d", mode_latency, CAS_LATENCY));
          if ((mode_latency == 3 && period < T_CK_CL3 - 0.001) || (mode_latency == 2 && period < T_CK_CL2 - 0.001)
              || mode_latency < 2 || mode_latency > 3)
            violation("CAS latency", $sformatf("latency %0d not allowed at a %.2f ns clock", mode_latency, period));
          mode_cycle = cycle;
        end

        3'b111: ; // NOP

        default: violation("command", $sformatf("unsupported command %b", {ras_n, cas_n, we_n}));
      endcase

      if (now - first_edge < T_POWER_UP && {ras_n, cas_n, we_n} != 3'b111)
        violation("initialisation", $sformatf("command %.1f ns after the clock started", now - first_edge));
    end else if (!cke) begin
      violation("command", "clock enable low is not modelled");
    end

    // read beats launched and ended at this edge
    // A beat launched here is the one the data sheet shows at the next
    // edge, so its DQM was registered at the edge before this one. The
    // low-impedance time is not in the table of assumed figures, so the
    // bus is taken as driven from the launch edge of the first beat.
    begin
      int slot;
      logic [3:0] lanes;
      slot  = int'(cycle % 32);
      lanes = ~dqm_history[1];
      if (out_valid[slot]) begin
        if (!beat_open)
          queue_change(now + ROUND_TRIP, unknown_word(), lanes);
        else
          queue_change(now + T_OH + ROUND_TRIP, unknown_word(), open_lanes | lanes);
        queue_change(now + T_AC + ROUND_TRIP, memory[out_index[slot]], lanes);
        beat_open       = 1'b1;
        open_lanes      = lanes;
        out_valid[slot] = 1'b0;
      end else if (beat_open) begin
        queue_change(now + T_OH + ROUND_TRIP, unknown_word(), open_lanes);
        queue_change(now + T_HZ + ROUND_TRIP, unknown_word(), 4'b0000);
        beat_open = 1'b0;
      end
    end
  end

  // READ DATA
  // Every pin change is queued with its time at the controller's pins, and
  // one process applies them. The edges queue them in time order, because
  // tAC, tOH and tHZ are all shorter than the clock period.
  localparam int PENDING = 16;
  real         change_time  [PENDING];
  logic [31:0] change_word  [PENDING];
  logic [3:0]  change_lanes [PENDING];
  int          change_head = 0;
  int          change_tail = 0;
  real         change_last = 0.0;
  event        change_queued;

  // Random bits stand for the unknown value in a two-state simulator.
  function automatic logic [31:0] unknown_word();
`ifdef VERILATOR
    return $urandom;
`else
    return 'x;
`endif
  endfunction

  task automatic queue_change(input real at, input logic [31:0] word, input logic [3:0] lanes);
    if (at < change_last)
      violation("read timing", $sformatf("pin change for %.3f ns queued after one for %.3f ns", at, change_last));
    if (change_tail - change_head == PENDING)
      violation("read timing", "pin change queue full");
    else begin
      change_time[change_tail % PENDING]  = at;
      change_word[change_tail % PENDING]  = word;
      change_lanes[change_tail % PENDING] = lanes;
      change_tail++;
      change_last = at;
      -> change_queued;
    end
  endtask

  initial forever begin
    if (change_head == change_tail)
      @(change_queued);
    else begin
      if (change_time[change_head % PENDING] > $realtime)
        #(change_time[change_head % PENDING] - $realtime);
      dq_word  = change_word[change_head % PENDING];
      dq_lanes = change_lanes[change_head % PENDING];
      if (dq_lanes == '0)
        bus_free = $realtime;
      change_head++;
    end
  end

  // BUS CHECKS
  // host_drive is the controller's enable register, ahead of its pad delay.
  // An overlap of no duration, within one time step, is not contention.
  real overlap_start = -1.0;

  always @(dq_lanes or host_drive) begin
    if (dq_lanes != '0 && host_drive === 1'b1) begin
      if (overlap_start < 0.0)
        overlap_start = $realtime;
    end else if (overlap_start >= 0.0) begin
      if ($realtime > overlap_start)
        violation("DQ contention", $sformatf("controller and SDRAM drove DQ together for %.3f ns", $realtime - overlap_start));
      overlap_start = -1.0;
    end
  end

  always @(posedge host_drive) begin
    if (host_drive === 1'b1 && dq_lanes == '0 && $realtime < bus_free + TURNAROUND * period - 0.001)
      violation("bus turnaround", $sformatf("controller drives DQ %.3f ns after the SDRAM released it, %0d idle clocks needed",
                                           $realtime - bus_free, TURNAROUND));
  end

  // TESTBENCH ACCESS
  function automatic logic [31:0] peek(input int bank, input int row, input int column);
    return memory[(bank * ROWS + row) * 512 + column];
  endfunction

endmodule
