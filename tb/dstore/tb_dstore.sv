// Unit testbench of the descriptor store against the SDRAM model.
`timescale 1ns/1ps
module tb_dstore;
  import toe_pkg::*;

  // controller settings, overridden one at a time by the model checks
  parameter int T_RCD            = 3;
  parameter int T_RP             = 3;
  parameter int T_RC             = 7;
  parameter int T_WR             = 2;
  parameter int T_RFC            = 11;
  parameter int T_MRD            = 2;
  parameter int MODE_CAS_LATENCY = 3;
  parameter int MODE_BURST_CODE  = 3;
  parameter int TURNAROUND       = 2;
  parameter int REFRESH_INTERVAL = 750;
  parameter int REFRESH_EARLY    = 400;
  parameter int SEED             = 1;
  parameter int SCALE            = 4;         // length of the random phases
  parameter int QUICK            = 0;         // stop after the first three phases
  parameter int POSTS_FIRST      = 0;         // only posts until the SDRAM is initialised
  parameter real ROUND_TRIP      = 6.4;       // ns, SDRAM clock out and read data back, 3.6 to 6.4 in the pin budget

  localparam int  POWER_UP_CYCLES = 1100;     // shortened from 200 us, model told the same
  localparam real ENG_HALF        = 10.037;   // slightly off 50 MHz so the phases drift
  localparam real MEM_HALF        = 5.0;

  // CLOCKS AND RESETS
  logic eng_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic eng_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #(ENG_HALF) eng_clk = ~eng_clk;
  always #(MEM_HALF) mem_clk = ~mem_clk;

  // DUT
  logic [1:0]   hdl_valid;
  logic [27:0]  hdl_handle;
  logic [1:0]   hdl_take;
  logic         hdl_empty;
  logic         dw_valid = 1'b0;
  logic         dw_ready;
  logic [13:0]  dw_handle = '0;
  logic [255:0] dw_data = '0;
  logic         df_valid = 1'b0;
  logic         df_ready;
  logic [13:0]  df_handle = '0;
  logic         rel_valid = 1'b0;
  logic         rel_ready;
  logic [74:0]  rel_data = '0;
  logic         rd_valid;
  logic         rd_ready = 1'b0;
  logic [74:0]  rd_record;
  logic [255:0] rd_data;
  logic         flush_request = 1'b0;
  logic         flush_done;
  logic         mem_stop_request = 1'b0;
  logic         mem_stopped;

  logic         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]   sdram_ba;
  logic [12:0]  sdram_a;
  logic [3:0]   sdram_dqm;
  wire  [31:0]  sdram_dq;
  int           model_violations;
  int           model_refreshes;

  toe_dstore #(
    .T_RCD(T_RCD), .T_RP(T_RP), .T_RC(T_RC), .T_WR(T_WR), .T_RFC(T_RFC), .T_MRD(T_MRD),
    .MODE_CAS_LATENCY(MODE_CAS_LATENCY), .MODE_BURST_CODE(MODE_BURST_CODE), .TURNAROUND(TURNAROUND),
    .REFRESH_INTERVAL(REFRESH_INTERVAL), .REFRESH_EARLY(REFRESH_EARLY), .POWER_UP_CYCLES(POWER_UP_CYCLES)
  ) dut (
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .mem_clk(mem_clk), .mem_rst_n(mem_rst_n),
    .hdl_valid(hdl_valid), .hdl_handle(hdl_handle), .hdl_take(hdl_take), .hdl_empty(hdl_empty),
    .dw_valid(dw_valid), .dw_ready(dw_ready), .dw_handle(dw_handle), .dw_data(dw_data),
    .df_valid(df_valid), .df_ready(df_ready), .df_handle(df_handle),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_data),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_record(rd_record), .rd_data(rd_data),
    .flush_request(flush_request), .flush_done(flush_done),
    .mem_stop_request(mem_stop_request), .mem_stopped(mem_stopped),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  sdram_model #(.T_POWER_UP(POWER_UP_CYCLES * 2.0 * MEM_HALF), .ROUND_TRIP(ROUND_TRIP)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .host_drive(dut.dq_enable[0]), .violations(model_violations), .refreshes(model_refreshes)
  );

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(SEED);

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;                // checks failed in the current phase

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $realtime, message);
    errors++;
  endtask

  task automatic phase_result(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ENGINE MODEL STATE
  // owner: 0 free, 1 taken, 2 posted, 3 release queued, 4 rejected
  int           owner [16384];
  logic [255:0] content [16384];
  int           taken_list [16384];
  int           taken_count = 0;
  int           pending_list [16384];
  int           pending_count = 0;
  logic [74:0]  expected_record [4096];
  int           expected_head = 0;
  int           expected_tail = 0;

  // knobs set by the phases
  int  take_percent    = 50;
  int  take_limit      = 64;
  int  post_percent    = 50;
  int  release_percent = 30;
  int  reject_percent  = 5;
  int  ready_percent   = 70;
  int  pending_floor   = 0;       // keep this many posted handles
  logic raw_follow     = 1'b0;    // release every post at once
  logic reject_taken   = 1'b0;    // return taken handles without a write
  int  follow_delay    = -1;      // release the next post this many cycles after it
  int  follow_handle   = -1;
  int  follow_wait     = 0;
  int  forced_release  = -1;      // handle to release next
  int  forced_list [256];         // then these, in order
  int  forced_head     = 0;
  int  forced_count    = 0;
  int  return_list [256];         // taken handles to return through df, in order
  int  return_head     = 0;
  int  return_count    = 0;
  logic closed         = 1'b0;    // ports must not accept
  int  post_list [128];           // taken handles to post next, in order
  logic [255:0] post_data [128];
  int  post_head       = 0;
  int  post_count      = 0;
  logic stall_driven   = 1'b0;    // rd_ready from stall_pattern
  logic stall_pattern [1024];
  int  stall_index     = 0;

  // observations
  int  posts_done = 0;
  int  releases_done = 0;
  int  reads_done = 0;
  int  rejects_done = 0;
  real last_release_time;
  real last_read_time;
  real first_release_time;
  int  raw_served = 0;

  // handles taken and read times of the directed phases
  logic take_logging = 1'b0;
  int   take_logged = 0;
  int   take_order [1024];
  logic read_logging = 1'b0;
  int   read_logged = 0;
  real  read_times [1024];

  // cycles of a release run, counted from its first rel transfer
  localparam int RUN_RELEASES = 96;
  localparam int RETURNS      = 128;        // offered on df during the third run
  localparam int ALIGNMENT    = 5000;       // eng periods in a whole number of mem periods
  logic   run_logging  = 1'b0;
  int     run_releases = 0;
  int     run_reads    = 0;
  longint run_first_release;
  longint run_cycles [RUN_RELEASES];

  logic [1:0] take_mask = 2'b00;
  assign hdl_take = {hdl_valid[1] & take_mask[1] & hdl_valid[0] & take_mask[0], hdl_valid[0] & take_mask[0]};

  task automatic forget_all();
    for (int h = 0; h < 16384; h++)
      owner[h] = 0;
    taken_count   = 0;
    pending_count = 0;
    follow_handle = -1;
    forced_count  = 0;
    expected_head = 0;
    expected_tail = 0;
  endtask

  initial forget_all();

  always @(posedge mem_clk) begin
    if (dut.u_core.u_sdram.start_raw)
      raw_served++;
    if (mem_rst_n && (^{mem_stopped, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm}) === 1'bx)
      fail("unknown control output on the SDRAM side");
  end

  // READ CHOICE AT THE CONTROLLER
  // A read waits in the controller for the data bus only, at most a burst,
  // because one of its two copies is always in a bank that is free by then.
  // Waits that include a refresh, a stop or the initialisation are excused.
  // A read from SDRAM of a queued handle needs both copies' writes started.
  localparam int BURST_CYCLES = 8;
  int   read_wait       = 0;
  logic read_excused    = 1'b0;
  int   since_refresh   = 1000;
  int   read_wait_max   = 0;
  int   detours         = 0;      // second copy taken past a write in the home bank
  int   second_queued   = 0;      // served from the queue with the first copy written
  int   copy_reads [2]  = '{0, 0};
  int   bank_kind [4]   = '{0, 0, 0, 0};

  always @(posedge mem_clk) begin
    logic [7:0] ahead;
    int home;
    if (!mem_rst_n) begin
      read_wait   = 0;
      read_excused = 1'b0;
    end else begin
      if (dut.u_core.u_sdram.refresh_now || dut.u_core.u_sdram.state != 5)
        since_refresh = 0;
      else if (since_refresh < 1000)
        since_refresh++;
      home  = int'(dut.u_core.u_sdram.request_handle[1:0]);
      ahead = 8'(dut.u_core.u_sdram.request_slot - dut.u_core.u_sdram.write_issue);
      if (dut.u_core.u_sdram.start_read || dut.u_core.u_sdram.start_raw) begin
        if (!read_excused && read_wait > read_wait_max)
          read_wait_max = read_wait;
        if (!read_excused && read_wait > BURST_CYCLES)
          fail($sformatf("read of handle %0d waited %0d mem_clk cycles in the controller",
                         dut.u_core.u_sdram.request_handle, read_wait));
        read_wait    = 0;
        read_excused = 1'b0;
      end else if (dut.u_core.u_sdram.request_valid) begin
        read_wait++;
        if (dut.u_core.u_sdram.refresh_due || dut.u_core.u_sdram.stop_sync || since_refresh <= T_RFC)
          read_excused = 1'b1;
      end
      if (dut.u_core.u_sdram.start_read) begin
        copy_reads[dut.u_core.u_sdram.read_copy]++;
        if (dut.u_core.u_sdram.read_copy && bank_kind[home] == 2)
          detours++;
        if (dut.u_core.u_sdram.request_hit && !ahead[7])
          fail($sformatf("handle %0d read from SDRAM before its second copy's write started",
                         dut.u_core.u_sdram.request_handle));
      end
      if (dut.u_core.u_sdram.start_raw && dut.u_core.u_sdram.request_hit && ahead == '0
          && dut.u_core.u_sdram.write_copy)
        second_queued++;
      if (dut.u_core.u_sdram.start_read)
        bank_kind[dut.u_core.u_sdram.start_bank] = 1;
      if (dut.u_core.u_sdram.start_write)
        bank_kind[dut.u_core.u_sdram.start_bank] = 2;
    end
  end

  // RELEASE DATA CHECK
  // Every word of a release is compared with its post. A read that is off
  // by a beat is named, because a capture edge a cycle late or early shows
  // as exactly that.
  int words_compared = 0;

  task automatic compare_words(input int handle, input logic [255:0] data);
    int    wrong;
    int    first;
    logic  late;
    logic  early;
    string shift;
    wrong = 0;
    first = -1;
    late  = 1'b1;
    early = 1'b1;
    for (int w = 0; w < 8; w++) begin
      words_compared++;
      if (data[32*w +: 32] !== content[handle][32*w +: 32]) begin
        wrong++;
        if (first < 0)
          first = w;
      end
      if (w < 7 && data[32*w +: 32] !== content[handle][32*(w+1) +: 32])
        late = 1'b0;
      if (w > 0 && data[32*w +: 32] !== content[handle][32*(w-1) +: 32])
        early = 1'b0;
    end
    shift = "";
    if (late)
      shift = ", each word read is the next one posted";
    if (early)
      shift = ", each word read is the one posted before";
    if (wrong > 0)
      fail($sformatf("handle %0d: %0d of 8 words differ, word %0d read %h, posted %h%s", handle, wrong, first,
                     data[32*first +: 32], content[handle][32*first +: 32], shift));
  endtask

  // ENGINE-SIDE DRIVER AND CHECKER
  longint eng_cycles = 0;

  always @(posedge eng_clk) begin
    logic [255:0] data;
    logic [74:0]  record;
    int           pick;
    int           handle;

    eng_cycles++;

    // handles offered must be free
    if (eng_rst_n) begin
      for (int lane = 0; lane < 2; lane++)
        if (hdl_valid[lane] && owner[hdl_handle[14*lane +: 14]] != 0)
          fail($sformatf("handle %0d offered while held (state %0d)", hdl_handle[14*lane +: 14], owner[hdl_handle[14*lane +: 14]]));
      if (hdl_valid[1] && hdl_handle[13:0] == hdl_handle[27:14])
        fail("both lanes offer one handle");
      if (hdl_empty && hdl_valid[0])
        fail("empty with a handle offered");
    end

    // no unknown control output once out of reset (four-state runs; the
    // reduction form because Icarus misreports $isunknown of a concatenation)
    if (eng_rst_n && (^{hdl_valid, hdl_empty, dw_ready, df_ready, rel_ready, rd_valid, flush_done}) === 1'bx)
      fail("unknown control output on the engine side");

    // nothing transfers in reset or once the store is closed
    if ((!eng_rst_n || closed) && (dw_ready || rel_ready || df_ready || rd_valid || hdl_valid != 2'b00))
      fail("store port open in reset or after the flush");

    // transfers at this edge
    if (eng_rst_n) begin
      for (int lane = 0; lane < 2; lane++)
        if (hdl_take[lane]) begin
          handle = hdl_handle[14*lane +: 14];
          owner[handle] = 1;
          taken_list[taken_count++] = handle;
          if (take_logging && take_logged < 1024)
            take_order[take_logged++] = handle;
        end

      if (dw_valid && dw_ready) begin
        content[dw_handle] = dw_data;
        owner[dw_handle]   = 2;
        posts_done++;
        if (raw_follow && forced_release < 0)
          forced_release = dw_handle;
        else if (follow_delay >= 0 && follow_handle < 0) begin
          follow_handle = dw_handle;
          follow_wait   = follow_delay;
        end else
          pending_list[pending_count++] = dw_handle;
      end

      if (rel_valid && rel_ready) begin
        expected_record[expected_tail % 4096] = rel_data;
        expected_tail++;
        owner[rel_data[REL_HANDLE_LSB +: 14]] = 3;
        releases_done++;
        last_release_time = $realtime;
        if (run_logging && run_releases == 0)
          run_first_release = eng_cycles;
        run_releases++;
      end

      if (df_valid && df_ready) begin
        owner[df_handle] = 0;
        rejects_done++;
      end

      if (rd_valid && rd_ready) begin
        if (expected_head == expected_tail)
          fail($sformatf("read data for handle %0d with no release outstanding", rd_record[REL_HANDLE_LSB +: 14]));
        else begin
          record = expected_record[expected_head % 4096];
          expected_head++;
          handle = record[REL_HANDLE_LSB +: 14];
          if (rd_record !== record)
            fail($sformatf("release record %h, expected %h", rd_record, record));
          compare_words(handle, rd_data);
          owner[handle] = 0;
        end
        reads_done++;
        last_read_time = $realtime;
        if (read_logging && read_logged < 1024)
          read_times[read_logged++] = $realtime;
        if (run_logging && run_reads < RUN_RELEASES)
          run_cycles[run_reads++] = eng_cycles - run_first_release;
      end
    end

    // next transfers, none from an engine in reset
    if (!eng_rst_n) begin
      dw_valid  <= 1'b0;
      rel_valid <= 1'b0;
      df_valid  <= 1'b0;
    end else if (dw_valid && !dw_ready) begin
      // hold until taken
    end else begin
      dw_valid <= 1'b0;
      if (post_head < post_count) begin
        handle = post_list[post_head];
        data   = post_data[post_head];
        post_head++;
        for (int i = 0; i < taken_count; i++)
          if (taken_list[i] == handle)
            taken_list[i] = taken_list[--taken_count];
        dw_valid  <= 1'b1;
        dw_handle <= 14'(handle);
        dw_data   <= data;
      end else if (taken_count > 0 && below(100) < post_percent) begin
        pick   = below(taken_count);
        handle = taken_list[pick];
        taken_list[pick] = taken_list[--taken_count];
        for (int w = 0; w < 8; w++)
          data[32*w +: 32] = random32();
        dw_valid  <= 1'b1;
        dw_handle <= 14'(handle);
        dw_data   <= data;
      end
    end

    if (!eng_rst_n || (rel_valid && !rel_ready)) begin
    end else begin
      rel_valid <= 1'b0;
      handle = -1;
      if (follow_handle >= 0 && follow_wait > 0) begin
        follow_wait--;
      end else if (follow_handle >= 0) begin
        handle = follow_handle;
        follow_handle = -1;
      end else if (forced_release >= 0) begin
        handle = forced_release;
        forced_release = -1;
      end else if (forced_head < forced_count) begin
        handle = forced_list[forced_head++];
      end else if (pending_count > pending_floor && below(100) < release_percent) begin
        pick   = below(pending_count);
        handle = pending_list[pick];
        pending_list[pick] = pending_list[--pending_count];
      end
      if (handle >= 0) begin
        record = {13'(random32()), 14'(handle), 16'(random32()), random32()};
        rel_valid <= 1'b1;
        rel_data  <= record;
        owner[handle] = 3;
      end
    end

    if (!eng_rst_n || (df_valid && !df_ready)) begin
    end else begin
      df_valid <= 1'b0;
      if (return_head < return_count) begin
        handle = return_list[return_head++];
        for (int i = 0; i < taken_count; i++)
          if (taken_list[i] == handle)
            taken_list[i] = taken_list[--taken_count];
        df_valid  <= 1'b1;
        df_handle <= 14'(handle);
        owner[handle] = 4;
      end else if (reject_taken && taken_count > 0 && below(100) < reject_percent) begin
        pick   = below(taken_count);
        handle = taken_list[pick];
        taken_list[pick] = taken_list[--taken_count];
        df_valid  <= 1'b1;
        df_handle <= 14'(handle);
        owner[handle] = 4;
      end else if (!reject_taken && pending_count > pending_floor && below(100) < reject_percent) begin
        pick   = below(pending_count);
        handle = pending_list[pick];
        pending_list[pick] = pending_list[--pending_count];
        df_valid  <= 1'b1;
        df_handle <= 14'(handle);
        owner[handle] = 4;
      end
    end

    take_mask[0] <= (taken_count < take_limit) && (below(100) < take_percent);
    take_mask[1] <= (taken_count + 1 < take_limit) && (below(100) < take_percent);
    if (stall_driven) begin
      rd_ready <= stall_pattern[stall_index % 1024];
      stall_index++;
    end else
      rd_ready <= below(100) < ready_percent;
  end

  // RELEASE AND RETURN PORTS
  // Sampled at the falling edge, where this cycle's valid and ready and the
  // counts after the last edge's transfers are settled. rel_ready follows
  // the open release reads alone. A returned handle sits in its stage from
  // the cycle after its transfer, and the stage empties only after a cycle
  // in which no release record took the lookup.
  localparam int OPEN_READS = 15;
  localparam int READ_HOLDS = 4;        // completed reads' handles ahead of the free list
  logic port_checking   = 1'b0;
  logic rel_taken       = 1'b0;   // in the last cycle
  logic rd_taken        = 1'b0;
  logic df_taken        = 1'b0;
  logic df_staged       = 1'b0;   // stage full in the last cycle
  int   ready_lags      = 0;      // rel_ready low in the cycle after an rd transfer left 14 open
  int   limit_cycles    = 0;      // rel_ready low with 15 open
  int   contested       = 0;      // a release took the lookup with a handle staged
  int   stage_waits     = 0;      // handle staged through a cycle without a release
  int   lookups         = 0;
  int   held_reads      = 0;      // rd offered with completed reads' handles waiting
  int   kept_returns    = 0;      // returned or deferred handle kept out while reads are open

  always @(negedge eng_clk) begin
    int open;
    if (port_checking) begin
      // Completed reads' handles hold rd_valid low only when all four
      // places ahead of the free list are taken.
      if (dut.u_core.read_waiting && dut.u_core.rd_hold_count < 3'(READ_HOLDS)) begin
        if (!rd_valid)
          fail($sformatf("rd_valid low with a read waiting and %0d completed reads' handles held", dut.u_core.rd_hold_count));
        else if (dut.u_core.rd_hold_count != '0)
          held_reads++;
      end

      // While a release read is open, only completed reads' handles enter
      // the free list, unless the deferred queue is full.
      if ((expected_tail - expected_head) != 0 && !dut.u_core.deferred_full
          && (dut.u_core.df_hold_valid || dut.u_core.deferred_ready) && !dut.u_core.rd_hold_valid) begin
        if (dut.u_core.free_load)
          fail($sformatf("returned or deferred handle taken into the free list with %0d release reads open",
                         expected_tail - expected_head));
        else
          kept_returns++;
      end

      open = expected_tail - expected_head;
      if (open > OPEN_READS || (open == OPEN_READS && rel_ready))
        fail($sformatf("rel_ready high or reads over the limit with %0d release reads open", open));
      else if (open == OPEN_READS)
        limit_cycles++;
      else if (!rel_ready) begin
        // The flag is a register that counts the rd transfer a cycle late.
        if (open == OPEN_READS - 1 && rd_taken)
          ready_lags++;
        else
          fail($sformatf("rel_ready low with %0d release reads open%s", open, df_staged ? ", returned handle staged" : ""));
      end

      if (df_taken && df_ready)
        fail("df_ready high in the cycle after a returned handle was taken");
      if (df_staged && df_ready) begin
        lookups++;
        if (rel_taken)
          fail("returned handle looked up in a cycle in which a release record took the lookup");
      end
      if (df_staged && !df_ready && !rel_taken)
        stage_waits++;

      df_staged = (df_staged && !df_ready) || df_taken;
      if (df_staged && rel_valid && rel_ready)
        contested++;
    end else
      df_staged = 1'b0;
    rel_taken = rel_valid && rel_ready;
    rd_taken  = rd_valid && rd_ready;
    df_taken  = df_valid && df_ready;
  end

  // SDRAM COMMAND LOG
  // Commands at the pins during the directed phases, counted in sdram_clk
  // edges: 0 ACTIVE, 1 READ, 2 WRITE, 3 REFRESH.
  localparam int LOG_SIZE = 4096;
  longint sdram_edges = 0;
  logic   logging = 1'b0;
  int     log_count = 0;
  int     log_kind [LOG_SIZE];
  int     log_bank [LOG_SIZE];
  longint log_edge [LOG_SIZE];

  always @(posedge sdram_clk) begin
    int kind;
    sdram_edges++;
    case ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
      4'b0011: kind = 0;
      4'b0101: kind = 1;
      4'b0100: kind = 2;
      4'b0001: kind = 3;
      default: kind = -1;
    endcase
    if (logging && kind >= 0 && log_count < LOG_SIZE) begin
      log_kind[log_count] = kind;
      log_bank[log_count] = int'(sdram_ba);
      log_edge[log_count] = sdram_edges;
      log_count++;
    end
  end

  // PHASE TASKS
  task automatic cycles(input int count);
    repeat (count) @(negedge eng_clk);
  endtask

  task automatic quiet();
    post_percent    = 0;
    release_percent = 0;
    reject_percent  = 0;
    take_percent    = 0;
  endtask

  // wait until every release has returned and every write has retired
  task automatic settle(input string where);
    int limit;
    limit = 0;
    while ((expected_head != expected_tail || dw_valid || rel_valid || df_valid
            || dut.u_core.queue_write != dut.u_core.queue_retired || dut.u_core.request_write != dut.u_core.return_read) && limit < 200000) begin
      @(negedge eng_clk);
      limit++;
    end
    if (limit >= 200000)
      fail($sformatf("%s: store did not settle (%0d releases outstanding)", where, expected_tail - expected_head));
  endtask

  task automatic wait_running(input string where);
    int limit;
    limit = 0;
    while (!dut.u_core.running && limit < 100000) begin
      @(negedge eng_clk);
      limit++;
    end
    if (limit >= 100000)
      fail($sformatf("%s: store never started", where));
  endtask

  // time from a release handshake to its read data, with the store quiet otherwise
  task automatic release_latency(input int handle, output real latency);
    real start;
    int  limit;
    @(negedge eng_clk);
    forced_release = handle;
    while (!(rel_valid && rel_ready)) @(posedge eng_clk);
    start = $realtime;
    limit = 0;
    while (!rd_valid && limit < 10000) begin
      @(posedge eng_clk);
      limit++;
    end
    latency = $realtime - start;
  endtask

  // remove one posted handle from the pending list for a directed release
  function automatic int take_pending();
    int handle;
    handle = pending_list[--pending_count];
    return handle;
  endfunction

  // the same, for a handle of the given bank, or -1
  function automatic int take_pending_bank(input int bank);
    int handle;
    for (int i = pending_count - 1; i >= 0; i--)
      if (pending_list[i] % 4 == bank) begin
        handle = pending_list[i];
        pending_list[i] = pending_list[--pending_count];
        return handle;
      end
    return -1;
  endfunction

  // post until this many handles are pending with their writes retired
  task automatic fill_pending(input int count, input string where);
    take_percent = 100; take_limit = 256; post_percent = 100; ready_percent = 100;
    while (pending_count < count) @(negedge eng_clk);
    quiet();
    settle(where);
  endtask

  // release the forced list with the command log and read times on
  task automatic run_forced(input int count, input string where);
    int start_reads;
    int limit;
    log_count = 0; read_logged = 0;
    logging = 1'b1; read_logging = 1'b1;
    start_reads = reads_done;
    for (int i = 0; i < count; i++)
      if (forced_list[i] < 0)
        fail($sformatf("%s: no posted handle for entry %0d", where, i));
    forced_head = 0;
    forced_count = count;
    limit = 0;
    while ((forced_head < count || expected_head != expected_tail) && limit < 100000) begin
      @(negedge eng_clk);
      limit++;
    end
    if (limit >= 100000)
      fail($sformatf("%s: %0d reads returned, %0d of %0d released", where, reads_done - start_reads, forced_head, count));
    logging = 1'b0; read_logging = 1'b0;
    forced_count = 0;
    settle(where);
  endtask

  // mean time between the returns of a directed phase
  function automatic real read_spacing();
    return (read_times[read_logged - 1] - read_times[0]) / real'(read_logged - 1);
  endfunction

  // log index of the next command of a kind from an index on, or -1
  function automatic int next_command(input int from, input int kind);
    for (int i = from; i < log_count; i++)
      if (log_kind[i] == kind)
        return i;
    return -1;
  endfunction

  // whether a refresh lies between two logged commands
  function automatic logic refresh_between(input int first, input int last);
    for (int i = first + 1; i < last; i++)
      if (log_kind[i] == 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // Read pairs of a read-only run: each READ 8 clocks after the last and in
  // the other bank of the pair, unless a refresh lies between them
  task automatic alternating_pairs(input string where, output int pairs);
    int first;
    int second;
    pairs = 0;
    first = next_command(0, 1);
    while (first >= 0) begin
      second = next_command(first + 1, 1);
      if (second < 0)
        break;
      if (!refresh_between(first, second)) begin
        pairs++;
        if (log_edge[second] - log_edge[first] != BURST_CYCLES)
          fail($sformatf("%s: reads of banks %0d and %0d %0d clocks apart, the burst takes %0d", where,
                         log_bank[first], log_bank[second], log_edge[second] - log_edge[first], BURST_CYCLES));
        if (log_bank[second] == log_bank[first])
          fail($sformatf("%s: two reads in a row from bank %0d", where, log_bank[first]));
      end
      first = second;
    end
  endtask

  // release every posted handle, bank by bank, each bank's reads back to back
  task automatic release_by_bank(input string where);
    int count;
    for (int b = 0; b < 4; b++) begin
      count = 0;
      for (int handle = take_pending_bank(b); handle >= 0 && count < 256; handle = take_pending_bank(b))
        forced_list[count++] = handle;
      if (count > 0)
        run_forced(count, where);
    end
  endtask

  // mem stop, reset and restart with the sequencer's handshake
  task automatic mem_reset_cycle();
    @(negedge eng_clk) mem_stop_request = 1'b1;
    while (!mem_stopped) @(posedge mem_clk);
    #(3.3) mem_rst_n = 1'b0;
    cycles(40);
    mem_stop_request = 1'b0;
    cycles(10);
    @(posedge mem_clk); #1 mem_rst_n = 1'b1;
  endtask

  // RELEASE RUNS WITH AND WITHOUT RETURNED HANDLES
  // The same 96 releases run three times, the third time with taken handles
  // offered on df back to back. Both domains are reset before each run and
  // released at one phase of the two clocks (5000 eng periods are exactly
  // 10037 mem periods), and the store is given the same handles,
  // descriptors, random numbers and rd stalls. The second run repeats the
  // first without df and must match it cycle for cycle, which shows that
  // the comparison with the third run is exact.
  task automatic release_runs(input int run_take_percent, input int long_stall_percent, input string where);
    int           order [RUN_RELEASES];
    logic [255:0] descriptor [RUN_RELEASES];
    int           handles [3][RUN_RELEASES + RETURNS];
    longint       cycles_of [3][RUN_RELEASES];
    real          start_time [3];
    logic [63:0]  run_random;
    int           returned;
    int           df_gaps;
    int           later;
    int           earlier;
    int           first_later;
    int           gap;
    int           limit;
    int           swap;

    // one draw of descriptors, release order and stalls
    for (int i = 0; i < RUN_RELEASES; i++) begin
      for (int w = 0; w < 8; w++)
        descriptor[i][32*w +: 32] = random32();
      order[i] = i;
    end
    for (int i = RUN_RELEASES - 1; i > 0; i--) begin
      gap = below(i + 1);
      swap = order[i]; order[i] = order[gap]; order[gap] = swap;
    end
    for (int i = 0; i < 1024; ) begin
      gap = 1 + below(16);
      for (int j = 0; j < gap && i < 1024; j++)
        stall_pattern[i++] = 1'b1;
      gap = (below(100) < long_stall_percent) ? 20 + below(40) : 1 + below(3);
      for (int j = 0; j < gap && i < 1024; j++)
        stall_pattern[i++] = 1'b0;
    end
    run_random = random_state;

    returned = 0;
    df_gaps = 0;
    for (int run = 0; run < 3; run++) begin
      quiet();
      ready_percent = 100;
      settle(where);

      // both domains reset, released at one phase of the clocks
      // The stop starts 3 us ahead, because the SDRAM gets no refresh while
      // the mem side is stopped.
      while (eng_cycles % ALIGNMENT != ALIGNMENT - 150) @(negedge eng_clk);
      mem_stop_request = 1'b1;
      while (!mem_stopped) @(posedge mem_clk);
      #(3.3) mem_rst_n = 1'b0;
      @(negedge eng_clk) eng_rst_n = 1'b0;
      forget_all();
      cycles(10);
      mem_stop_request = 1'b0;
      while (eng_cycles % ALIGNMENT != 0) @(negedge eng_clk);
      start_time[run] = $realtime;
      random_state = run_random;
      @(posedge mem_clk); #1 mem_rst_n = 1'b1;
      @(posedge eng_clk); #1 eng_rst_n = 1'b1;
      wait_running(where);

      // the same handles and descriptors
      take_percent = 100; take_limit = RUN_RELEASES + RETURNS;
      while (taken_count < RUN_RELEASES + RETURNS) @(negedge eng_clk);
      take_percent = 0;
      for (int i = 0; i < RUN_RELEASES + RETURNS; i++)
        handles[run][i] = taken_list[i];
      for (int i = 0; i < RUN_RELEASES; i++) begin
        post_list[i] = handles[run][i];
        post_data[i] = descriptor[i];
      end
      post_head = 0; post_count = RUN_RELEASES;
      while (post_head < post_count) @(negedge eng_clk);
      post_count = 0; post_head = 0;
      settle(where);
      pending_count = 0;
      cycles(100);

      // the run
      for (int i = 0; i < RUN_RELEASES; i++)
        forced_list[i] = handles[run][order[i]];
      for (int i = 0; i < RETURNS; i++)
        return_list[i] = handles[run][RUN_RELEASES + i];
      run_releases = 0; run_reads = 0; run_logging = 1'b1;
      stall_index = 0; stall_driven = 1'b1;
      port_checking = 1'b1;
      take_percent = run_take_percent; take_limit = 16384;
      forced_head = 0; forced_count = RUN_RELEASES;
      return_head = 0; return_count = (run == 2) ? RETURNS : 0;
      limit = 0;
      while (run_reads < RUN_RELEASES && limit < 20000) begin
        @(negedge eng_clk);
        if (run == 2 && run_releases > 0 && !df_valid)
          df_gaps++;
        limit++;
      end
      if (run == 2)
        returned = return_head;
      run_logging = 1'b0; stall_driven = 1'b0; port_checking = 1'b0;
      take_percent = 0; forced_count = 0;
      for (int i = 0; i < RUN_RELEASES; i++)
        cycles_of[run][i] = run_cycles[i];
      if (run_reads < RUN_RELEASES)
        fail($sformatf("%s: %0d of %0d reads returned", where, run_reads, RUN_RELEASES));
      while (return_head < return_count) @(negedge eng_clk);
      return_count = 0; return_head = 0;
      quiet();
      settle(where);
    end

    // the comparison holds only if every run started from one state
    for (int run = 1; run < 3; run++) begin
      if (longint'(1000.0 * (start_time[run] - start_time[0])) % 10000 != 0)
        fail($sformatf("%s: runs started %.3f ns apart, not a whole number of mem periods", where, start_time[run] - start_time[0]));
      for (int i = 0; i < RUN_RELEASES + RETURNS; i++)
        if (handles[run][i] != handles[0][i])
          fail($sformatf("%s: handle %0d of run %0d is %0d, the first run took %0d", where, i, run, handles[run][i], handles[0][i]));
    end
    for (int i = 0; i < RUN_RELEASES; i++)
      if (cycles_of[1][i] != cycles_of[0][i])
        fail($sformatf("%s: read %0d returned %0d cycles after the first release in the repeat, %0d in the first run",
                       where, i, cycles_of[1][i], cycles_of[0][i]));

    later = 0; earlier = 0; first_later = -1;
    for (int i = 0; i < RUN_RELEASES; i++)
      if (cycles_of[2][i] > cycles_of[0][i]) begin
        if (later++ == 0)
          first_later = i;
      end else if (cycles_of[2][i] < cycles_of[0][i])
        earlier++;
    if (later > 0)
      fail($sformatf("%s: %0d reads later with df traffic, the first read %0d (handle %0d) %0d cycles after the first release against %0d",
                     where, later, first_later, handles[0][order[first_later]], cycles_of[2][first_later], cycles_of[0][first_later]));
    $display("%s: %0d reads in %0d cycles without df traffic and %0d with it, %0d returned handles accepted on df, %0d reads later, %0d earlier, %0d cycles of rd offered with completed reads' handles held, %0d of a return kept out",
             where, RUN_RELEASES, cycles_of[0][RUN_RELEASES-1], cycles_of[2][RUN_RELEASES-1], returned, later, earlier,
             held_reads, kept_returns);
    if (df_gaps != 0)
      fail($sformatf("%s: df idle for %0d cycles of the run", where, df_gaps));
    if (returned < 1 || contested < 4 || limit_cycles < 4)
      fail($sformatf("%s: too little df traffic or too few reads open to test the order", where));
  endtask

  // PHASES
  real baseline;
  real burst_wait;
  int  queued_at_release;
  real service_ns;
  real mixed_ns;
  real bank_ns [2];
  real one_bank_ns [2];
  int  old_handle;

  initial begin
    int seed;
    seed = SEED;
    if ($value$plusargs("seed=%d", seed))
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    $display("descriptor store testbench, seed %0d", seed);
    #(100.0);
    @(posedge mem_clk); #1 mem_rst_n = 1'b1;
    @(posedge eng_clk); #1 eng_rst_n = 1'b1;
    wait_running("start-up");

    // 1. random traffic with stalls
    take_percent = 60; take_limit = 48; post_percent = 60; release_percent = 40; reject_percent = 5;
    ready_percent = 70; pending_floor = 8;
    if (POSTS_FIRST != 0) begin
      release_percent = 0; reject_percent = 0;
      while (dut.u_core.u_sdram.state != 5) @(negedge eng_clk);
      cycles(100);
      release_percent = 40; reject_percent = 5;
    end
    cycles(5000 * SCALE);
    quiet();
    settle("random traffic");
    if (reads_done == 0 || posts_done == 0)
      fail("random traffic moved nothing");
    $display("random traffic: %0d posts, %0d releases, %0d rejects", posts_done, reads_done, rejects_done);
    phase_result("random posts, releases and rejects with stalls");

    // 2. reads of one bank spaced around the row cycle
    // Each read that finds both copies free takes the first, so one bank
    // sees activates 8 to 16 cycles apart. The second round has posts
    // written in between, for reads next to writes on the data bus.
    fill_pending(200, "spaced reads set-up");
    for (int round = 0; round < 2; round++) begin
      int handle;
      for (int i = 0; i < 20; i++)
        forced_list[i] = take_pending_bank(3);
      if (round == 1) begin
        take_percent = 100; take_limit = 64; post_percent = 100; ready_percent = 100;
      end
      for (int spacing = 4; spacing <= 8; spacing++)
        for (int i = 0; i < 4; i++) begin
          handle = forced_list[4 * (spacing - 4) + i];
          if (handle < 0)
            fail("no posted handle of bank 3");
          else begin
            @(negedge eng_clk) forced_release = handle;
            cycles(spacing);
          end
        end
      quiet();
      settle("spaced reads");
    end
    phase_result("reads of one bank spaced around the row cycle");

    // 3. posted descriptors read back from SDRAM
    // Both copies of every descriptor are written, and found in the model,
    // before any of them is released, so every release reads SDRAM and none
    // is served from the write queue. The bank 0 handles go first and back
    // to back, so that their reads alternate between the two copies.
    begin
      int          count;
      int          start_pending;
      int          start_raw;
      int          start_words;
      int          start_copies [2];
      int          sdram_reads;
      int          handle;
      logic [31:0] stored;
      start_pending = pending_count;
      fill_pending(start_pending + 64, "read-back set-up");
      count = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int i = start_pending; i < pending_count; i++)
          if ((pending_list[i] % 4 == 0) == (pass == 0))
            forced_list[count++] = pending_list[i];
      pending_count = start_pending;

      for (int i = 0; i < count; i++) begin
        handle = forced_list[i];
        for (int copy = 0; copy < 2; copy++)
          for (int w = 0; w < 8; w++) begin
            stored = memory.peek((handle % 4) ^ (2 * copy), 64 * copy + handle / 256, 8 * ((handle / 4) % 64) + w);
            if (stored !== content[handle][32*w +: 32])
              fail($sformatf("handle %0d copy %0d word %0d is %h in SDRAM before its release, posted %h",
                             handle, copy, w, stored, content[handle][32*w +: 32]));
          end
      end

      start_raw    = raw_served;
      start_words  = words_compared;
      start_copies[0] = copy_reads[0];
      start_copies[1] = copy_reads[1];
      run_forced(count, "read-back from SDRAM");
      sdram_reads = copy_reads[0] - start_copies[0] + copy_reads[1] - start_copies[1];
      $display("read-back from SDRAM: %0d releases, %0d words compared, %0d reads of the first copy and %0d of the second, %0d from the write queue",
               count, words_compared - start_words, copy_reads[0] - start_copies[0], copy_reads[1] - start_copies[1],
               raw_served - start_raw);
      if (count < 64)
        fail($sformatf("only %0d posts to read back", count));
      if (raw_served != start_raw || sdram_reads != count)
        fail($sformatf("%0d of %0d releases read SDRAM", sdram_reads, count));
      if (words_compared - start_words != 8 * count)
        fail($sformatf("%0d words compared for %0d releases", words_compared - start_words, count));
      if (copy_reads[0] == start_copies[0] || copy_reads[1] == start_copies[1])
        fail("the reads did not take both copies");
    end
    phase_result("posted descriptors read back from SDRAM, every word compared");

    if (QUICK == 0) begin
      // 4. read-after-write through the write queue
      raw_served = 0;
      take_percent = 80; take_limit = 16; post_percent = 100; raw_follow = 1'b1; ready_percent = 100;
      cycles(2000);
      quiet();
      raw_follow = 1'b0;
      settle("read-after-write");
      if (raw_served == 0)
        fail("no release was served from the write queue");
      $display("read-after-write: %0d releases served from the write queue", raw_served);
      phase_result("read-after-write served from the write queue");

      // 5. release behind 64 queued posts
      ready_percent = 100;
      take_percent = 100; take_limit = 80;
      cycles(200);
      take_percent = 0;
      release_latency(take_pending(), baseline);
      settle("baseline release");
      begin
        int target;
        old_handle = take_pending();
        target = posts_done + 64;
        post_percent = 100;
        while (posts_done < target) @(negedge eng_clk);
        post_percent = 0;
      end
      queued_at_release = int'(8'(dut.u_core.queue_write - dut.u_core.queue_retired));
      release_latency(old_handle, burst_wait);
      settle("release behind posts");
      $display("release wait: %.1f ns idle, %.1f ns behind 64 posts (%0d writes still queued at the release)",
               baseline, burst_wait, queued_at_release);
      if (burst_wait > baseline + 200.0)
        fail($sformatf("release waited %.1f ns behind queued posts", burst_wait - baseline));
      if (queued_at_release < 16)
        fail("too few writes queued to test read priority");
      phase_result("release ahead of 64 queued posts");

      // 6. mem reset alone, mid-traffic
      take_percent = 60; take_limit = 48; post_percent = 60; release_percent = 40; reject_percent = 5;
      ready_percent = 70; pending_floor = 8;
      cycles(2000);
      @(negedge eng_clk) mem_stop_request = 1'b1;
      while (!mem_stopped) @(posedge mem_clk);
      #(3.3) mem_rst_n = 1'b0;
      cycles(40);
      if (dut.u_core.request_write == dut.u_core.u_sdram.request_issue && pending_count > 0)
        forced_release = take_pending();
      // the sequencer drops the request before it releases the reset
      mem_stop_request = 1'b0;
      cycles(10);
      @(posedge mem_clk); #1 mem_rst_n = 1'b1;
      if (dut.u_core.request_write == dut.u_core.u_sdram.request_issue && dut.u_core.queue_write == dut.u_core.u_sdram.write_issue)
        fail("no request waiting when the mem reset ended");

      // a second stop while the controller waits to initialise
      @(posedge mem_clk) mem_stop_request = 1'b1;
      begin
        int limit;
        limit = 0;
        while (!mem_stopped && limit < 100) begin
          @(posedge mem_clk);
          limit++;
        end
        if (!mem_stopped)
          fail("no stop acknowledge during the initialisation wait");
      end
      #(1.7) mem_rst_n = 1'b0;
      mem_stop_request = 1'b0;
      cycles(20);
      @(posedge mem_clk); #1 mem_rst_n = 1'b1;

      // a stop withdrawn without a reset, then traffic goes on
      cycles(500);
      @(posedge mem_clk) mem_stop_request = 1'b1;
      while (!mem_stopped) @(posedge mem_clk);
      cycles(20);
      mem_stop_request = 1'b0;
      cycles(3000);
      quiet();
      settle("mem reset");
      phase_result("mem reset alone mid-traffic, access waiting when it ends, stops during the wait and withdrawn");

      // 7. eng flush then eng reset
      take_percent = 60; take_limit = 48; post_percent = 60; release_percent = 60; reject_percent = 5;
      ready_percent = 30; pending_floor = 0;
      cycles(2000);
      @(negedge eng_clk) flush_request = 1'b1;
      begin
        int limit;
        limit = 0;
        while (!flush_done && limit < 100000) begin
          @(negedge eng_clk);
          limit++;
          if (int'(dut.u_core.mode) != 1)
            closed = 1'b1;
        end
        if (!flush_done)
          fail("flush never completed");
        if (dut.u_core.queue_write != dut.u_core.queue_retired || dut.u_core.request_write != dut.u_core.return_read)
          fail("flush completed with work still queued");
        if (dut.u_core.u_freelist.free_count + 15'(dut.u_core.u_freelist.queue_count) != 15'd16384)
          fail($sformatf("free list holds %0d handles after the flush", dut.u_core.u_freelist.free_count + 15'(dut.u_core.u_freelist.queue_count)));
      end
      quiet();
      #(4.1) eng_rst_n = 1'b0;
      forget_all();
      cycles(10);
      closed = 1'b0;
      flush_request = 1'b0;
      // offer work from the first cycle after the reset
      take_percent = 100; take_limit = 8; post_percent = 100; release_percent = 100;
      @(posedge eng_clk); #1 eng_rst_n = 1'b1;
      wait_running("eng reset");
      cycles(2000);
      quiet();
      settle("after eng reset");
      if (posts_done == 0)
        fail("no post after the eng reset");
      phase_result("eng flush and reset, access offered in the first cycle after");

      // 8. eng reset alone with reads outstanding
      take_percent = 100; take_limit = 32; post_percent = 100; ready_percent = 100;
      cycles(300);
      quiet();
      settle("before abrupt reset");
      ready_percent = 0; release_percent = 100;
      cycles(60);
      release_percent = 0;
      if (expected_tail == expected_head)
        fail("no read outstanding at the reset");
      #(2.7) eng_rst_n = 1'b0;
      forget_all();
      cycles(5);
      @(posedge eng_clk); #1 eng_rst_n = 1'b1;
      ready_percent = 100;
      wait_running("abrupt eng reset");
      take_percent = 60; take_limit = 16; post_percent = 60; release_percent = 60;
      cycles(3000);
      quiet();
      settle("after abrupt reset");
      phase_result("eng reset with reads outstanding drops their data");

      // 9. free list runs empty
      ready_percent = 100; release_percent = 100; pending_floor = 0;
      while (pending_count > 0) @(negedge eng_clk);
      quiet();
      settle("release of every posted handle");
      reject_taken = 1'b1; take_percent = 100; take_limit = 16384;
      begin
        int limit;
        limit = 0;
        while (!hdl_empty && limit < 60000) begin
          @(negedge eng_clk);
          limit++;
        end
        if (!hdl_empty || taken_count != 16384)
          fail($sformatf("free list not empty with %0d handles taken", taken_count));
        take_percent = 0; reject_percent = 100;
        cycles(20);
        if (hdl_empty)
          fail("free list still empty after returns");
        while (taken_count > 0) @(negedge eng_clk);
        cycles(100);
        reject_percent = 0; reject_taken = 1'b0;
        settle("empty free list");
        if (dut.u_core.u_freelist.free_count + 15'(dut.u_core.u_freelist.queue_count) != 15'd16384)
          fail($sformatf("%0d handles free at the end", dut.u_core.u_freelist.free_count));
      end
      phase_result("free list empty only with every handle held");

      // 10. service time
      take_percent = 100; take_limit = 256; post_percent = 100; ready_percent = 100;
      while (pending_count < 256) @(negedge eng_clk);
      quiet();
      settle("service time set-up");
      begin
        int start_reads;
        real start_time;
        start_reads = reads_done;
        release_percent = 100; pending_floor = 0;
        while (reads_done == start_reads) @(negedge eng_clk);
        start_time = last_read_time;
        while (reads_done - start_reads < 256) @(negedge eng_clk);
        service_ns = (last_read_time - start_time) / 255.0;
        release_percent = 0;
      end
      settle("service time");

      // one bank at a time, then the four banks in turn
      take_percent = 100; take_limit = 256; post_percent = 100;
      while (pending_count < 256) @(negedge eng_clk);
      quiet();
      settle("bank set-up");
      for (int pass = 0; pass < 2; pass++) begin
        int count;
        int start_reads;
        real start_time;
        count = 0;
        for (int b = 0; b < 4 && count < 48; b++)
          for (int i = pending_count - 1; i >= 0 && count < 48; i--)
            if ((pass == 0 && pending_list[i] % 4 == 0) || (pass == 1 && pending_list[i] % 4 == count % 4)) begin
              forced_list[count++] = pending_list[i];
              pending_list[i] = pending_list[--pending_count];
            end
        start_reads = reads_done;
        forced_head = 0;
        forced_count = count;
        while (reads_done == start_reads) @(negedge eng_clk);
        start_time = last_read_time;
        while (reads_done - start_reads < count) @(negedge eng_clk);
        bank_ns[pass] = (last_read_time - start_time) / real'(count - 1);
        forced_count = 0;
        settle("bank pattern");
      end
      begin
        int start_ops;
        real start_time;
        take_percent = 100; take_limit = 64; post_percent = 100; release_percent = 100; pending_floor = 64;
        cycles(500);
        start_ops  = posts_done + reads_done;
        start_time = $realtime;
        cycles(5000);
        mixed_ns = ($realtime - start_time) / real'(posts_done + reads_done - start_ops);
        quiet();
        pending_floor = 0;
        settle("mixed service");
      end
      $display("service: %.1f ns per release read back to back (%.0f MB/s), %.1f ns per post or release with both offered (%.0f MB/s of descriptors)",
               service_ns, 32.0e3 / service_ns, mixed_ns, 32.0e3 / mixed_ns);
      $display("service by bank pattern: %.1f ns per read all in one bank, %.1f ns with the four banks in turn",
               bank_ns[0], bank_ns[1]);
      if (service_ns > 114.0)
        fail("release reads slower than the 114 ns budget");
      phase_result("release read service time");

      // 11. reads of different banks overlap
      fill_pending(200, "overlap set-up");
      for (int i = 0; i < 32; i++)
        forced_list[i] = take_pending_bank(i % 4);
      run_forced(32, "bank overlap");
      begin
        int pairs;
        int read_index;
        int next_index;
        int active_index;
        pairs = 0;
        read_index = next_command(0, 1);
        while (read_index >= 0) begin
          next_index = next_command(read_index + 1, 1);
          if (next_index < 0)
            break;
          active_index = next_index;
          while (active_index > read_index && !(log_kind[active_index] == 0 && log_bank[active_index] == log_bank[next_index]))
            active_index--;
          if (!refresh_between(read_index, next_index)) begin
            pairs++;
            if (log_edge[next_index] - log_edge[read_index] != 8)
              fail($sformatf("reads of banks %0d and %0d %0d clocks apart, the burst takes 8",
                             log_bank[read_index], log_bank[next_index], log_edge[next_index] - log_edge[read_index]));
            if (active_index <= read_index || log_edge[active_index] > log_edge[read_index] + 3 + 8 - 1)
              fail($sformatf("bank %0d activated after the burst of bank %0d", log_bank[next_index], log_bank[read_index]));
          end
          read_index = next_index;
        end
        if (pairs < 16)
          fail($sformatf("only %0d read pairs without a refresh between them", pairs));
        bank_ns[1] = read_spacing();
        $display("service, banks in turn: %.1f ns per read, %0d read pairs 8 clocks apart with the next ACTIVE inside the burst",
                 bank_ns[1], pairs);
      end
      phase_result("reads of different banks overlap");

      // 12. reads of handles in one bank back to back
      // The worst burst of the latency budget is 11 reads, then a run of 40.
      fill_pending(300, "one bank set-up");
      for (int run = 0; run < 2; run++) begin
        int count;
        int pairs;
        count = (run == 0) ? 11 : 40;
        for (int i = 0; i < count; i++)
          forced_list[i] = take_pending_bank(2);
        run_forced(count, "one bank");
        alternating_pairs("one bank", pairs);
        if (pairs < count - 3)
          fail($sformatf("only %0d of %0d read pairs without a refresh between them", pairs, count - 1));
        one_bank_ns[run] = read_spacing();
        $display("service, one bank: %.1f ns per read over %0d reads of bank 2 handles, %0d read pairs checked",
                 one_bank_ns[run], count, pairs);
        if (one_bank_ns[run] > 82.0)
          fail($sformatf("%.1f ns per read of one bank, the burst is 80 ns", one_bank_ns[run]));
      end
      phase_result("reads of handles in one bank back to back");

      // 13. read of a queued write among reads of other banks
      // Sixteen posts are made back to back and released at once between
      // releases of older handles in banks 1 to 3. Reads go ahead of the
      // writes, so the later posts are still queued when they are read.
      begin
        int start_raw;
        int sdram_reads;
        int target;
        int fresh [16];
        real spacing;
        for (int i = 0; i < 32; i++)
          forced_list[i] = take_pending_bank(1 + i % 3);
        target = posts_done + 16;
        take_percent = 100; take_limit = 16; post_percent = 100;
        while (posts_done < target) @(negedge eng_clk);
        quiet();
        while (dw_valid) @(negedge eng_clk);
        for (int i = 15; i >= 0; i--)
          fresh[i] = take_pending();
        for (int i = 47; i >= 0; i--)
          forced_list[i] = (i % 3 == 1) ? fresh[i / 3] : forced_list[i - (i + 1) / 3];
        start_raw = raw_served;
        run_forced(48, "read-after-write among other banks");
        sdram_reads = 0;
        for (int i = 0; i < log_count; i++)
          if (log_kind[i] == 1)
            sdram_reads++;
        spacing = read_spacing();
        $display("read-after-write among other banks: %0d of %0d reads from the write queue, %0d from SDRAM, %.1f ns per read",
                 raw_served - start_raw, read_logged, sdram_reads, spacing);
        if (raw_served - start_raw < 4)
          fail("too few reads served from the write queue");
        if (spacing > 90.0)
          fail($sformatf("%.1f ns per read with reads from the write queue mixed in, one burst slot is 80 ns", spacing));
      end
      phase_result("read of a queued write between overlapping reads of other banks");

      // 14. reads of one bank while posts are written
      // Posts go to every bank, so a read's home bank is often busy with a
      // write. The read must take the other copy instead of waiting.
      fill_pending(240, "reads among writes set-up");
      begin
        int start_detours;
        int start_reads;
        int start_posts;
        int handle;
        for (int i = 0; i < 80; i++)
          forced_list[i] = take_pending_bank(i % 2 == 0 ? 0 : 1);
        start_posts   = posts_done;
        start_detours = detours;
        start_reads   = reads_done;
        read_wait_max = 0;
        take_percent = 100; take_limit = 96; post_percent = 100; ready_percent = 100;
        cycles(20);
        for (int i = 0; i < 80; i++) begin
          if (forced_list[i] < 0)
            fail("no posted handle of banks 0 and 1");
          else begin
            @(negedge eng_clk) forced_release = forced_list[i];
            cycles(4 + below(12));
          end
        end
        quiet();
        settle("reads among writes");
        $display("reads among writes: %0d posts, %0d reads, %0d took the second copy past a write in the home bank, longest wait in the controller %0d cycles",
                 posts_done - start_posts, reads_done - start_reads, detours - start_detours, read_wait_max);
        if (detours - start_detours < 4)
          fail($sformatf("only %0d reads met a write in their home bank", detours - start_detours));
      end
      phase_result("reads of one bank while posts are written take the other copy");

      // 15. release of a handle whose second copy is still queued
      // Each post is released 0 to 15 engine cycles after it, so that some
      // requests reach the controller between the writes of its two copies.
      begin
        int start_second;
        int target;
        start_second = second_queued;
        for (int round = 0; round < 3; round++)
          for (int delay = 0; delay < 16; delay++) begin
            cycles(below(3));
            follow_delay = delay;
            target = posts_done + 1;
            take_percent = 100; take_limit = 2; post_percent = 100;
            while (posts_done < target) @(negedge eng_clk);
            post_percent = 0;
            follow_delay = -1;
            quiet();
            settle("second copy queued");
          end
        $display("second copy queued: %0d of 48 releases served from the write queue after the first copy was written",
                 second_queued - start_second);
        if (second_queued - start_second < 1)
          fail("no release met a handle with only its first copy written");
      end
      phase_result("release of a handle whose second copy is still queued");

      // 16. refresh inside a run of reads
      fill_pending(220, "refresh set-up");
      for (int i = 0; i < 200; i++) begin
        forced_list[i] = take_pending_bank(i % 4);
        if (forced_list[i] < 0)
          forced_list[i] = take_pending();
      end
      run_forced(200, "refresh inside reads");
      begin
        int refreshes;
        int previous;
        int after;
        real widest;
        refreshes = 0;
        for (int i = 0; i < log_count; i++)
          if (log_kind[i] == 3) begin
            previous = i - 1;
            while (previous >= 0 && log_kind[previous] != 1)
              previous--;
            after = next_command(i, 1);
            if (previous < 0 || after < 0)
              continue;
            refreshes++;
            if (log_edge[after] - log_edge[previous] > 8 + 6 + T_RFC + T_RCD - 3)
              fail($sformatf("reads %0d clocks apart around a refresh", log_edge[after] - log_edge[previous]));
          end
        widest = 0.0;
        for (int i = 1; i < read_logged; i++)
          if (read_times[i] - read_times[i-1] > widest)
            widest = read_times[i] - read_times[i-1];
        $display("refresh inside reads: %0d refreshes among %0d reads, widest gap between returns %.1f ns, %.1f ns per read",
                 refreshes, read_logged, widest, read_spacing());
        if (refreshes < 1)
          fail("no refresh fell inside the run of reads");
        if (widest > 10.0 * (8 + 6 + T_RFC) + 20.0)
          fail($sformatf("returns %.1f ns apart around a refresh", widest));
      end
      phase_result("refresh inside a run of reads");

      // 17. refresh inside a run of reads of one bank
      fill_pending(640, "one-bank refresh set-up");
      begin
        int count;
        int refreshes;
        int pairs;
        count = 0;
        for (int handle = take_pending_bank(1); handle >= 0 && count < 150; handle = take_pending_bank(1))
          forced_list[count++] = handle;
        run_forced(count, "refresh inside reads of one bank");
        alternating_pairs("refresh inside reads of one bank", pairs);
        refreshes = 0;
        for (int i = 0; i < log_count; i++)
          if (log_kind[i] == 3) begin
            int previous;
            int after;
            previous = i - 1;
            while (previous >= 0 && log_kind[previous] != 1)
              previous--;
            after = next_command(i, 1);
            if (previous < 0 || after < 0)
              continue;
            refreshes++;
            if (log_edge[after] - log_edge[previous] > 8 + 6 + T_RFC + T_RCD - 3)
              fail($sformatf("reads %0d clocks apart around a refresh", log_edge[after] - log_edge[previous]));
          end
        $display("refresh inside reads of one bank: %0d refreshes among %0d reads, %0d read pairs in turn, %.1f ns per read",
                 refreshes, count, pairs, read_spacing());
        if (count < 120)
          fail($sformatf("only %0d posted handles of bank 1", count));
        if (refreshes < 1)
          fail("no refresh fell inside the run of reads");
      end
      phase_result("refresh inside a run of reads of one bank");

      // 18. mem reset and eng reset in the middle of a run of reads of one bank
      // Posts are written meanwhile, so some entries have one copy written
      // when the reset comes. Every handle is then read back bank by bank,
      // which reads both copies.
      for (int which = 0; which < 2; which++) begin
        int start_reads;
        int limit;
        fill_pending(240, "reset in reads set-up");
        for (int i = 0; i < 40; i++)
          forced_list[i] = take_pending_bank(0);
        start_reads = reads_done;
        take_percent = 100; take_limit = 32; post_percent = 100; ready_percent = 100;
        forced_head = 0;
        forced_count = 40;
        limit = 0;
        while (reads_done - start_reads < 15 && limit < 10000) begin
          @(negedge eng_clk);
          limit++;
        end
        if (which == 0) begin
          mem_reset_cycle();
        end else begin
          if (expected_tail == expected_head)
            fail("no read outstanding at the eng reset");
          #(2.7) eng_rst_n = 1'b0;
          forget_all();
          cycles(5);
          @(posedge eng_clk); #1 eng_rst_n = 1'b1;
          wait_running("eng reset in reads");
          take_percent = 100; take_limit = 32; post_percent = 100;
          cycles(300);
        end
        limit = 0;
        while (forced_head < forced_count && limit < 20000) begin
          @(negedge eng_clk);
          limit++;
        end
        forced_count = 0;
        quiet();
        settle(which == 0 ? "mem reset in reads" : "eng reset in reads");
        release_by_bank(which == 0 ? "read-back after the mem reset" : "read-back after the eng reset");
      end
      phase_result("mem reset and eng reset in a run of reads of one bank, every copy read back");

      // 19. consecutive handles rotate over the banks
      // Every handle of the lowest free word is taken, and the word is given
      // back with its bank-0 handles in the lower half and the other banks'
      // handles in the upper half. Lowest-first allocation would hand out
      // four bank-0 handles in a row, rotation takes one of each bank in turn.
      begin
        int word;
        int steps;
        int start_logged;
        logic [31:0] owned;
        take_logged = 0; take_logging = 1'b1;
        take_percent = 100; take_limit = 600; post_percent = 0;
        while (taken_count < 512) @(negedge eng_clk);
        take_percent = 0;
        cycles(20);
        take_logging = 1'b0;
        word = -1;
        for (int w = 0; w < 512 && word < 0; w++) begin
          owned = '0;
          for (int i = 0; i < take_logged; i++)
            if (take_order[i] / 32 == w)
              owned[take_order[i] % 32] = 1'b1;
          if (owned == '1)
            word = w;
        end
        if (word < 0)
          fail("no whole bitmap word among the handles taken");
        else begin
          return_count = 0; return_head = 0;
          for (int b = 0; b < 32; b++)
            if ((b < 16 && b % 4 == 0) || (b >= 16 && b % 4 != 0))
              return_list[return_count++] = 32 * word + b;
          while (return_head < return_count) @(negedge eng_clk);
          cycles(40);
          take_logged = 0; take_logging = 1'b1;
          take_percent = 100; take_limit = 1000;
          while (take_logged < 20) @(negedge eng_clk);
          take_percent = 0;
          take_logging = 1'b0;
          // the first four were prefetched before the returns
          steps = 0;
          start_logged = 4;
          for (int i = start_logged; i < start_logged + 16; i++) begin
            if (take_order[i] / 32 != word)
              fail($sformatf("handle %0d taken while word %0d had free handles", take_order[i], word));
            if (i > start_logged && take_order[i] % 4 == (take_order[i-1] + 1) % 4)
              steps++;
          end
          $display("rotation: handles %0d to %0d of word %0d taken in the order %0d %0d %0d %0d %0d %0d %0d %0d ..., %0d of 15 steps to the next bank",
                   32 * word, 32 * word + 31, word, take_order[4] % 32, take_order[5] % 32, take_order[6] % 32,
                   take_order[7] % 32, take_order[8] % 32, take_order[9] % 32, take_order[10] % 32, take_order[11] % 32, steps);
          if (steps != 15)
            fail("consecutive handles do not rotate over the banks");
        end
        reject_taken = 1'b1; reject_percent = 100;
        while (taken_count > 0) @(negedge eng_clk);
        reject_percent = 0; reject_taken = 1'b0;
        settle("rotation");
      end
      phase_result("consecutive handles rotate over the banks");

      // 20. release and return ports with returned handles streaming
      // Random traffic with most taken and posted handles rejected, and long
      // rd stalls that fill the 15 open reads.
      begin
        ready_lags = 0; limit_cycles = 0; contested = 0; stage_waits = 0; lookups = 0; held_reads = 0; kept_returns = 0;
        take_percent = 80; take_limit = 64; post_percent = 60; release_percent = 80; reject_percent = 40;
        pending_floor = 4;
        port_checking = 1'b1;
        // Six rounds at least, and up to twelve until the traffic has met
        // every case counted below, because the counts vary with the seed.
        for (int round = 0; round < 12 && (round < 6 || lookups < 50 || contested < 10 || limit_cycles < 10); round++) begin
          reject_taken = round[0];
          ready_percent = 100;
          cycles(300);
          ready_percent = 5;
          cycles(200);
        end
        port_checking = 1'b0;
        quiet();
        reject_taken = 1'b0; pending_floor = 0; ready_percent = 100;
        settle("ports with returned handles");
        $display("ports with returned handles: %0d lookups, %0d cycles with a release ahead of a staged handle, %0d cycles at %0d open reads, %0d cycles of rel_ready lagging an rd transfer, %0d cycles of a staged handle not looked up with the lookup free, %0d cycles of rd offered with completed reads' handles held, %0d cycles of a return kept out while reads are open",
                 lookups, contested, limit_cycles, OPEN_READS, ready_lags, stage_waits, held_reads, kept_returns);
        if (lookups < 50 || contested < 10 || limit_cycles < 10)
          fail("returned handles never met releases at the open-read limit");
      end
      phase_result("rel_ready and df_ready with returned handles streaming");

      // 21. returned handles never delay a release
      // Once with the free list serving only returns, where long rd stalls
      // end in bursts of reads, and once with handles taken throughout and
      // short stalls, where every free-list slot is contested.
      ready_lags = 0; limit_cycles = 0; contested = 0; stage_waits = 0; lookups = 0; held_reads = 0; kept_returns = 0;
      release_runs(0, 30, "returns against releases");
      release_runs(100, 0, "returns against releases, handles taken");
      if (held_reads < 10 || kept_returns < 10)
        fail("the release runs never offered rd with completed reads' handles held or kept a return out");
      phase_result("returned handles never delay a release");

      // 22. the same with handles taken and long rd stalls
      for (int draw = 0; draw < 3; draw++)
        release_runs(100, 30, "returns against releases, handles taken, long stalls");
      phase_result("returned handles never delay a release while handles are taken");
    end

    // model verdict and read choice
    $display("read choice: %0d reads of the first copy, %0d of the second, %0d past a write in the home bank, longest wait in the controller %0d cycles",
             copy_reads[0], copy_reads[1], detours, read_wait_max);
    if (model_violations != 0)
      fail($sformatf("SDRAM model saw %0d violations", model_violations));
    if (model_refreshes < int'($realtime / 7812.5) - 4)
      fail($sformatf("only %0d refreshes in %.0f us", model_refreshes, $realtime / 1000.0));
    $display("SDRAM model: %0d refreshes in %.1f us, %0d violations", model_refreshes, $realtime / 1000.0, model_violations);
    $display("release data: %0d words compared in %0d reads", words_compared, reads_done);
    if (words_compared != 8 * reads_done)
      fail("a read was not compared word by word");
    phase_result("SDRAM timing and refresh");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "descriptor store testbench failed");
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
