// Descriptor store logic below the SDRAM pin buffers.
module toe_dstore_core import toe_pkg::*; #(
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RC             = 7,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 11,
  parameter int T_MRD            = 2,
  parameter int CAS_LATENCY      = 3,
  parameter int MODE_CAS_LATENCY = 3,
  parameter int MODE_BURST_CODE  = 3,
  parameter int TURNAROUND       = 2,
  parameter int REFRESH_INTERVAL = 750,
  parameter int REFRESH_EARLY    = 400,
  parameter int POWER_UP_CYCLES  = 20000
) (
  input  logic                 eng_clk,
  input  logic                 eng_rst_n,
  input  logic                 mem_clk,
  input  logic                 mem_rst_n,

  // free handles
  output logic [1:0]           hdl_valid,
  output logic [2*HANDLE_BITS-1:0] hdl_handle,
  input  logic [1:0]           hdl_take,
  output logic                 hdl_empty,

  // descriptor writes and rejected handles
  input  logic                 dw_valid,
  output logic                 dw_ready,
  input  logic [HANDLE_BITS-1:0] dw_handle,
  input  logic [255:0]         dw_data,
  input  logic                 df_valid,
  output logic                 df_ready,
  input  logic [HANDLE_BITS-1:0] df_handle,

  // release reads
  input  logic                 rel_valid,
  output logic                 rel_ready,
  input  logic [REL_BITS-1:0]  rel_data,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [REL_BITS-1:0]  rd_record,
  output logic [255:0]         rd_data,

  // reset handshakes
  input  logic                 flush_request,        // asynchronous
  output logic                 flush_done,           // eng_clk register
  input  logic                 mem_stop_request,     // asynchronous
  output logic                 mem_stopped,          // mem_clk register

  // SDRAM pins, without the clock and the data buffers
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [3:0]           sdram_dqm,
  output logic [31:0]          sdram_dq_out,
  output logic [31:0]          sdram_dq_enable,
  input  logic [31:0]          sdram_dq_in
);

  localparam int WQ_BITS    = 7;
  localparam int WQ_ENTRIES = 1 << WQ_BITS;       // posts queued for SDRAM
  localparam int READS      = 16;                 // release reads in flight

  function automatic logic [WQ_BITS:0] queue_to_gray(input logic [WQ_BITS:0] value);
    return (value >> 1) ^ value;
  endfunction

  function automatic logic [WQ_BITS:0] queue_from_gray(input logic [WQ_BITS:0] gray);
    for (int i = WQ_BITS; i >= 0; i--)
      queue_from_gray[i] = (i == WQ_BITS) ? gray[i] : queue_from_gray[i+1] ^ gray[i];
  endfunction

  function automatic logic [4:0] reads_from_gray(input logic [4:0] gray);
    for (int i = 4; i >= 0; i--)
      reads_from_gray[i] = (i == 4) ? gray[i] : reads_from_gray[i+1] ^ gray[i];
  endfunction

  // CROSSING STORAGE
  logic [HANDLE_BITS-1:0]    queue_handle [WQ_ENTRIES];   // eng write, mem read
  logic [HANDLE_BITS-1:0]    write_handle;
  logic [WQ_BITS+15:0]       request_memory [READS];      // eng write, mem read
  logic [255:0]              return_memory [READS];       // mem write, eng read

  // CROSSING POINTERS
  // Configuration values only, outside both domain resets, so that a reset
  // of either side alone leaves the two ends of every queue in step.
  logic [WQ_BITS:0] queue_write      = '0;
  logic [WQ_BITS:0] queue_write_gray = '0;
  logic [WQ_BITS:0] queue_retired    = '0;       // eng view, steps behind the mem side
  logic [4:0]       request_write      = '0;
  logic [4:0]       request_write_gray = '0;
  logic [4:0]       return_read        = '0;

  logic [WQ_BITS:0] retire_gray;
  logic [WQ_BITS:0] retire_gray_sync;
  logic [WQ_BITS:0] mem_retired;
  logic [4:0]       return_gray;
  logic [4:0]       return_gray_sync;
  logic [4:0]       return_written;
  logic             flush_sync;

  toe_dstore_sync #(.WIDTH(WQ_BITS+1)) u_retire_sync (.clk(eng_clk), .in(retire_gray),   .out(retire_gray_sync));
  toe_dstore_sync #(.WIDTH(5))         u_return_sync (.clk(eng_clk), .in(return_gray),   .out(return_gray_sync));
  toe_dstore_sync #(.WIDTH(1))         u_flush_sync  (.clk(eng_clk), .in(flush_request), .out(flush_sync));

  assign mem_retired    = queue_from_gray(retire_gray_sync);
  assign return_written = reads_from_gray(return_gray_sync);

  // ENGINE-SIDE STATE
  typedef enum logic [2:0] {START, RUN, DRAIN, CLEAR, FLUSHED} mode_t;
  mode_t       mode;
  logic        running;
  logic        list_ready;
  logic        list_clear;
  logic [4:0]  drop_count;
  logic        rel_allowed;

  assign running = (mode == RUN) && list_ready;

  // WRITE QUEUE FRONT
  logic                   dw_fire;
  logic                   dw_second;
  logic [127:0]           dw_upper;
  logic [WQ_BITS:0]       queue_count;
  logic [WQ_BITS-1:0]     queue_slot;

  assign queue_count = queue_write - queue_retired;
  assign queue_slot  = queue_write[WQ_BITS-1:0];
  assign dw_ready    = running && !dw_second && (queue_count < (WQ_BITS+1)'(WQ_ENTRIES));
  assign dw_fire     = dw_valid && dw_ready;

  always_ff @(posedge eng_clk) begin
    if (dw_fire) begin
      queue_handle[queue_slot] <= dw_handle;
      dw_upper                 <= dw_data[255:128];
    end
    if (dw_second) begin
      queue_write      <= queue_write + 1'b1;
      queue_write_gray <= queue_to_gray(queue_write + 1'b1);
    end
  end

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n)
      dw_second <= 1'b0;
    else
      dw_second <= dw_fire;
  end

  // QUEUED-WRITE LOOKUP
  // Each queued write's handle is held here until the mem side has written
  // it to SDRAM. A handle has at most one queued write, because it returns
  // to the free list only after its write has retired.
  logic [HANDLE_BITS-1:0] cam_handle [WQ_ENTRIES];
  logic [WQ_ENTRIES-1:0]  cam_valid;
  logic [WQ_ENTRIES-1:0]  cam_wrap;

  logic                   rel_port;
  logic                   df_stage_valid;         // accepted return, looked up next
  logic [HANDLE_BITS-1:0] df_stage_handle;
  logic [HANDLE_BITS-1:0] lookup_key;
  logic [WQ_ENTRIES-1:0]  lookup_match;
  logic                   lookup_hit;
  logic [WQ_BITS-1:0]     lookup_index;
  logic [WQ_BITS:0]       lookup_slot;

  // A release takes the lookup ahead of a returned handle, so that reclaims
  // never hold a release. The key select leaves out running, which lies on
  // a long path from the mode register, so outside RUN a returned handle
  // also waits for an offered release.
  logic rel_lookup;

  assign rel_ready  = running && rel_allowed;
  assign rel_port   = rel_valid && rel_ready;
  assign rel_lookup = rel_valid && rel_allowed;
  assign lookup_key = rel_lookup ? rel_data[REL_HANDLE_LSB +: HANDLE_BITS] : df_stage_handle;

  // At most one entry matches, so the index is an OR of the matches.
  always_comb begin
    lookup_index = '0;
    for (int i = 0; i < WQ_ENTRIES; i++) begin
      lookup_match[i] = cam_valid[i] && (cam_handle[i] == lookup_key);
      for (int b = 0; b < WQ_BITS; b++)
        if (i[b])
          lookup_index[b] = lookup_index[b] | lookup_match[i];
    end
    lookup_hit  = |lookup_match;
    lookup_slot = {|(lookup_match & cam_wrap), lookup_index};
  end

  always_ff @(posedge eng_clk) begin
    if (dw_fire)
      cam_handle[queue_slot] <= dw_handle;
  end

  // RETIREMENT
  logic               retire_step;
  logic [WQ_BITS-1:0] retire_index;

  assign retire_index = queue_retired[WQ_BITS-1:0];
  assign retire_step  = (queue_retired != mem_retired);

  always_ff @(posedge eng_clk) begin
    if (retire_step)
      queue_retired <= queue_retired + 1'b1;
  end

  // a slot pointer whose write has not yet retired
  function automatic logic still_queued(input logic [WQ_BITS:0] slot, input logic [WQ_BITS:0] retired,
                                        input logic [WQ_BITS:0] written);
    return (WQ_BITS+1)'(slot - retired) < (WQ_BITS+1)'(written - retired);
  endfunction

  // HANDLE RETURNS
  // A release served from the write queue, or a rejected post whose write
  // is queued, parks its handle in the deferred queue until both copies
  // are written. Others go straight to the free list, ahead of the deferred
  // queue, because a held read return stops rd_valid and a deferred one
  // stops nothing until the queue is full.
  localparam int DEFERRED_BITS = 7;
  localparam int DEFERRED      = 1 << DEFERRED_BITS;   // as deep as the write queue
  logic [WQ_BITS+HANDLE_BITS:0] deferred_memory [DEFERRED];
  logic [DEFERRED_BITS-1:0] deferred_head;
  logic [DEFERRED_BITS-1:0] deferred_tail;
  logic [DEFERRED_BITS:0]   deferred_count;
  logic                   deferred_push;
  logic [WQ_BITS:0]       deferred_push_slot;
  logic [HANDLE_BITS-1:0] deferred_push_handle;
  logic [WQ_BITS:0]       deferred_slot;
  logic [HANDLE_BITS-1:0] deferred_handle;
  logic                   deferred_ready;
  logic                   deferred_full;

  assign {deferred_slot, deferred_handle} = deferred_memory[deferred_head];
  assign deferred_ready = (deferred_count != '0) && !still_queued(deferred_slot, queue_retired, queue_write);
  assign deferred_full  = (deferred_count >= (DEFERRED_BITS+1)'(DEFERRED - 1));

  // Handles of completed reads wait in a queue of their own, so that an
  // allocation in the free list holds the queue and not rd_valid.
  localparam int RD_HOLDS = 4;
  logic [HANDLE_BITS-1:0] rd_hold_memory [RD_HOLDS];
  logic [1:0]             rd_hold_head;
  logic [1:0]             rd_hold_tail;
  logic [2:0]             rd_hold_count;
  logic                   rd_hold_valid;
  logic                   rd_hold_full;
  logic [HANDLE_BITS-1:0] rd_hold;

  assign rd_hold_valid = rd_hold_count != '0;
  assign rd_hold_full  = rd_hold_count == 3'(RD_HOLDS);
  assign rd_hold       = rd_hold_memory[rd_hold_head];
  logic                   df_hold_valid;
  logic [HANDLE_BITS-1:0] df_hold;

  // The free list takes returns from a register, to keep the source
  // selection out of its bitmap address path. Returned and deferred handles
  // are loaded only while no release read is open, because one of them in
  // the register, with allocations keeping the free list busy, puts every
  // later read's handle a cycle behind. A full deferred queue stops the
  // reads, so it lifts the rule.
  logic                   free_valid;
  logic                   free_ready;
  logic [HANDLE_BITS-1:0] free_handle;
  logic                   free_load;
  logic                   reads_open;
  logic                   read_waiting;

  assign free_load = (!free_valid || free_ready)
                  && (rd_hold_valid || (!reads_open && (deferred_ready || df_hold_valid)));

  always_ff @(posedge eng_clk) begin
    if (deferred_push)
      deferred_memory[deferred_tail] <= {deferred_push_slot, deferred_push_handle};
  end

  // RELEASE RECORDS AND RETURNS
  localparam int RECORD_BITS = REL_BITS + 2 + WQ_BITS;
  logic [RECORD_BITS-1:0] record_memory [READS];
  logic [3:0]             record_head;
  logic [3:0]             record_tail;
  logic [4:0]             record_count;
  logic [RECORD_BITS-1:0] record;
  logic                   record_hit;
  logic [WQ_BITS:0]       record_slot;
  logic [HANDLE_BITS-1:0] record_handle;

  assign record        = record_memory[record_head];
  assign record_hit    = record[REL_BITS];
  assign record_slot   = record[REL_BITS+1 +: WQ_BITS+1];
  assign record_handle = record[REL_HANDLE_LSB +: HANDLE_BITS];

  logic return_ready;
  logic return_drop;
  logic rd_fire;
  logic df_fire;
  logic df_lookup;
  logic rel_fire;

  assign return_ready = (return_read != return_written);
  assign return_drop  = return_ready && (mode == DRAIN || (mode == RUN && drop_count != '0));
  assign reads_open   = (record_count != '0) && !deferred_full;
  assign read_waiting = running && return_ready && (drop_count == '0) && (record_count != '0) && !deferred_full;
  assign rd_valid     = read_waiting && !rd_hold_full;
  assign rd_record    = record[REL_BITS-1:0];
  assign rd_data      = return_memory[return_read[3:0]];
  assign rd_fire      = rd_valid && rd_ready;
  assign rel_fire     = rel_port;
  assign df_ready     = running && !df_stage_valid;
  assign df_fire      = df_valid && df_ready;
  assign df_lookup    = df_stage_valid && !rel_lookup && !df_hold_valid && !deferred_full && !(rd_valid && record_hit);

  logic defer_rd;
  logic defer_df;

  assign defer_rd = rd_fire && record_hit && still_queued(record_slot, queue_retired, queue_write);
  assign defer_df = df_lookup && lookup_hit;

  always_comb begin
    deferred_push        = defer_rd || defer_df;
    deferred_push_slot   = defer_rd ? record_slot : lookup_slot;
    deferred_push_handle = defer_rd ? record_handle : df_stage_handle;
  end

  always_ff @(posedge eng_clk) begin
    if (rd_fire && !defer_rd)
      rd_hold_memory[rd_hold_tail] <= record_handle;
    if (rel_fire)
      request_memory[request_write[3:0]] <= {lookup_hit, lookup_slot, rel_data[REL_HANDLE_LSB +: HANDLE_BITS]};
    if (rel_fire)
      record_memory[record_tail] <= {lookup_slot, lookup_hit, rel_data};
    if (rel_fire) begin
      request_write      <= request_write + 1'b1;
      request_write_gray <= (5'(request_write + 1'b1) >> 1) ^ 5'(request_write + 1'b1);
    end
    if (rd_fire || return_drop)
      return_read <= return_read + 1'b1;

    // One short of the return queue's depth, because the flag lags a cycle.
    rel_allowed <= 5'(request_write + 5'(rel_fire) - return_read) < 5'(READS - 1);
  end

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      mode            <= START;
      drop_count      <= '0;
      list_clear      <= 1'b0;
      record_head     <= '0;
      record_tail     <= '0;
      record_count    <= '0;
      cam_valid       <= '0;
      cam_wrap        <= '0;
      deferred_head   <= '0;
      deferred_tail   <= '0;
      deferred_count  <= '0;
      free_valid      <= 1'b0;
      free_handle     <= '0;
      rd_hold_head    <= '0;
      rd_hold_tail    <= '0;
      rd_hold_count   <= '0;
      df_hold_valid   <= 1'b0;
      df_hold         <= '0;
      df_stage_valid  <= 1'b0;
      df_stage_handle <= '0;
      flush_done      <= 1'b0;
    end else begin
      list_clear <= 1'b0;
      flush_done <= (mode == FLUSHED);

      // queued writes
      if (retire_step)
        cam_valid[retire_index] <= 1'b0;
      if (dw_fire) begin
        cam_valid[queue_slot] <= 1'b1;
        cam_wrap[queue_slot]  <= queue_write[WQ_BITS];
      end

      // handle returns
      if (free_ready)
        free_valid <= 1'b0;
      if (free_load) begin
        free_valid  <= 1'b1;
        free_handle <= rd_hold_valid ? rd_hold : df_hold_valid ? df_hold : deferred_handle;
        if (rd_hold_valid)
          rd_hold_head <= rd_hold_head + 1'b1;
        else if (df_hold_valid)
          df_hold_valid <= 1'b0;
        else
          deferred_head <= deferred_head + 1'b1;
      end
      if (deferred_push)
        deferred_tail <= deferred_tail + 1'b1;
      deferred_count <= deferred_count + (DEFERRED_BITS+1)'(deferred_push)
                      - (DEFERRED_BITS+1)'(free_load && !rd_hold_valid && !df_hold_valid);
      if (rd_fire && !defer_rd)
        rd_hold_tail <= rd_hold_tail + 1'b1;
      rd_hold_count <= rd_hold_count + 3'(rd_fire && !defer_rd) - 3'(free_load && rd_hold_valid);
      if (df_fire) begin
        df_stage_valid  <= 1'b1;
        df_stage_handle <= df_handle;
      end else if (df_lookup) begin
        df_stage_valid <= 1'b0;
      end
      if (df_lookup && !defer_df) begin
        df_hold_valid <= 1'b1;
        df_hold       <= df_stage_handle;
      end

      // release records
      if (rel_fire)
        record_tail <= record_tail + 1'b1;
      if (rd_fire)
        record_head <= record_head + 1'b1;
      record_count <= record_count + 5'(rel_fire) - 5'(rd_fire);
      if (return_drop && drop_count != '0)
        drop_count <= drop_count - 1'b1;

      // reset and flush
      case (mode)
        START: begin
          // Reads issued before this reset still return, and are dropped.
          drop_count <= request_write - return_read;
          mode       <= RUN;
        end
        RUN: if (flush_sync) begin
          mode         <= DRAIN;
          record_head  <= '0;
          record_tail  <= '0;
          record_count <= '0;
        end
        DRAIN: if (request_write == return_read && queue_retired == queue_write && !dw_second) begin
          mode       <= CLEAR;
          list_clear <= 1'b1;
        end
        CLEAR: if (list_ready && !list_clear) begin
          mode           <= FLUSHED;
          cam_valid      <= '0;
          deferred_head  <= '0;
          deferred_tail  <= '0;
          deferred_count <= '0;
          free_valid     <= 1'b0;
          rd_hold_head   <= '0;
          rd_hold_tail   <= '0;
          rd_hold_count  <= '0;
          df_hold_valid  <= 1'b0;
          df_stage_valid <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // FREE LIST
  logic [1:0]  list_valid;
  logic        list_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] list_free_count;           // for the testbench
  /* verilator lint_on UNUSEDSIGNAL */

  toe_dstore_freelist u_freelist (
    .clk        (eng_clk),
    .rst_n      (eng_rst_n),
    .clear      (list_clear),
    .ready      (list_ready),
    .free_valid (free_valid && mode != CLEAR),
    .free_ready (free_ready),
    .free_handle(free_handle),
    .hdl_valid  (list_valid),
    .hdl_handle (hdl_handle),
    .hdl_take   (hdl_take),
    .hdl_empty  (list_empty),
    .free_count (list_free_count)
  );

  assign hdl_valid = running ? list_valid : 2'b00;
  assign hdl_empty = running && list_empty;

  // MEM SIDE
  logic                 data_read;
  logic [WQ_BITS:0]     data_row;
  logic [127:0]         data_value;
  logic [3:0]           request_index;
  logic [WQ_BITS-1:0]   write_index;
  logic                 return_write;
  logic [3:0]           return_index;
  logic [255:0]         return_value;

  always_ff @(posedge mem_clk) begin
    if (return_write)
      return_memory[return_index] <= return_value;
    write_handle <= queue_handle[write_index];
  end

  // Post data, two 128-bit rows per slot, written in eng_clk and read in
  // mem_clk. A slot is rewritten only after the mem side has retired it.
  logic         queue_ram_write;
  logic [8:0]   queue_ram_write_row;
  logic [143:0] queue_ram_write_data;
  logic [13:0]  queue_ram_read_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0] queue_ram_read_data;      // top 16 bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign queue_ram_write      = dw_fire || dw_second;
  assign queue_ram_write_row  = 9'({queue_slot, dw_second});
  assign queue_ram_write_data = {16'h0000, dw_second ? dw_upper : dw_data[127:0]};
  assign queue_ram_read_row   = {9'(data_row), 5'b00000};
  assign data_value           = queue_ram_read_data[127:0];

  for (genvar column = 0; column < 4; column++) begin : g_queue_ram
    logic [35:0] write_word;
    logic [35:0] read_word;

    assign write_word = queue_ram_write_data[36*column +: 36];
    assign queue_ram_read_data[36*column +: 36] = read_word;

    PDPW16KD #(
      .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("NOREG"), .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED")
    ) ram (
      .DI35(write_word[35]), .DI34(write_word[34]), .DI33(write_word[33]), .DI32(write_word[32]), .DI31(write_word[31]), .DI30(write_word[30]),
      .DI29(write_word[29]), .DI28(write_word[28]), .DI27(write_word[27]), .DI26(write_word[26]), .DI25(write_word[25]), .DI24(write_word[24]),
      .DI23(write_word[23]), .DI22(write_word[22]), .DI21(write_word[21]), .DI20(write_word[20]), .DI19(write_word[19]), .DI18(write_word[18]),
      .DI17(write_word[17]), .DI16(write_word[16]), .DI15(write_word[15]), .DI14(write_word[14]), .DI13(write_word[13]), .DI12(write_word[12]),
      .DI11(write_word[11]), .DI10(write_word[10]), .DI9(write_word[9]), .DI8(write_word[8]), .DI7(write_word[7]), .DI6(write_word[6]),
      .DI5(write_word[5]), .DI4(write_word[4]), .DI3(write_word[3]), .DI2(write_word[2]), .DI1(write_word[1]), .DI0(write_word[0]),
      .ADW8(queue_ram_write_row[8]), .ADW7(queue_ram_write_row[7]), .ADW6(queue_ram_write_row[6]), .ADW5(queue_ram_write_row[5]),
      .ADW4(queue_ram_write_row[4]), .ADW3(queue_ram_write_row[3]), .ADW2(queue_ram_write_row[2]), .ADW1(queue_ram_write_row[1]),
      .ADW0(queue_ram_write_row[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(queue_ram_write), .CLKW(eng_clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(queue_ram_read_row[13]), .ADR12(queue_ram_read_row[12]), .ADR11(queue_ram_read_row[11]), .ADR10(queue_ram_read_row[10]),
      .ADR9(queue_ram_read_row[9]), .ADR8(queue_ram_read_row[8]), .ADR7(queue_ram_read_row[7]), .ADR6(queue_ram_read_row[6]),
      .ADR5(queue_ram_read_row[5]), .ADR4(queue_ram_read_row[4]), .ADR3(queue_ram_read_row[3]), .ADR2(queue_ram_read_row[2]),
      .ADR1(queue_ram_read_row[1]), .ADR0(queue_ram_read_row[0]),
      .CER(data_read), .OCER(1'b1), .CLKR(mem_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(read_word[35]), .DO34(read_word[34]), .DO33(read_word[33]), .DO32(read_word[32]), .DO31(read_word[31]), .DO30(read_word[30]),
      .DO29(read_word[29]), .DO28(read_word[28]), .DO27(read_word[27]), .DO26(read_word[26]), .DO25(read_word[25]), .DO24(read_word[24]),
      .DO23(read_word[23]), .DO22(read_word[22]), .DO21(read_word[21]), .DO20(read_word[20]), .DO19(read_word[19]), .DO18(read_word[18]),
      .DO17(read_word[17]), .DO16(read_word[16]), .DO15(read_word[15]), .DO14(read_word[14]), .DO13(read_word[13]), .DO12(read_word[12]),
      .DO11(read_word[11]), .DO10(read_word[10]), .DO9(read_word[9]), .DO8(read_word[8]), .DO7(read_word[7]), .DO6(read_word[6]),
      .DO5(read_word[5]), .DO4(read_word[4]), .DO3(read_word[3]), .DO2(read_word[2]), .DO1(read_word[1]), .DO0(read_word[0])
    );
  end

  toe_dstore_sdram #(
    .WQ_BITS         (WQ_BITS),
    .T_RCD           (T_RCD),
    .T_RP            (T_RP),
    .T_RC            (T_RC),
    .T_WR            (T_WR),
    .T_RFC           (T_RFC),
    .T_MRD           (T_MRD),
    .CAS_LATENCY     (CAS_LATENCY),
    .MODE_CAS_LATENCY(MODE_CAS_LATENCY),
    .MODE_BURST_CODE (MODE_BURST_CODE),
    .TURNAROUND      (TURNAROUND),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .REFRESH_EARLY   (REFRESH_EARLY),
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) u_sdram (
    .mem_clk           (mem_clk),
    .mem_rst_n         (mem_rst_n),
    .stop_request      (mem_stop_request),
    .stopped           (mem_stopped),
    .request_write_gray(request_write_gray),
    .request_index     (request_index),
    .request_entry     (request_memory[request_index]),
    .write_gray        (queue_write_gray),
    .retire_gray       (retire_gray),
    .write_index       (write_index),
    .write_handle      (write_handle),
    .data_read         (data_read),
    .data_row          (data_row),
    .data_value        (data_value),
    .return_write      (return_write),
    .return_index      (return_index),
    .return_data       (return_value),
    .return_gray       (return_gray),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_enable   (sdram_dq_enable),
    .sdram_dq_in       (sdram_dq_in)
  );

`ifndef SYNTHESIS
  always @(posedge eng_clk) begin
    if (eng_rst_n && dw_fire)
      for (int i = 0; i < WQ_ENTRIES; i++)
        if (cam_valid[i] && cam_handle[i] == dw_handle)
          $error("dstore: handle %0d written while an earlier write of it is still queued", dw_handle);
    if (eng_rst_n && $countones(lookup_match) > 1)
      $error("dstore: handle %0d has %0d queued writes", lookup_key, $countones(lookup_match));
  end
`endif

endmodule
