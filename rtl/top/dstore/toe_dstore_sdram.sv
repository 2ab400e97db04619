// SDR SDRAM controller of the descriptor store, one 32-byte burst per access.
module toe_dstore_sdram #(
  parameter int WQ_BITS           = 6,
  parameter int T_RCD             = 3,      // cycles of mem_clk
  parameter int T_RP              = 3,
  parameter int T_RC              = 7,
  parameter int T_WR              = 2,
  parameter int T_RFC             = 11,
  parameter int T_MRD             = 2,
  parameter int CAS_LATENCY       = 3,      // latency the capture is timed for
  parameter int MODE_CAS_LATENCY  = 3,      // latency written to the mode register
  parameter int MODE_BURST_CODE   = 3,      // burst length code written to the mode register
  parameter int TURNAROUND        = 2,      // cycles between read data and the data drivers
  parameter int REFRESH_INTERVAL  = 750,    // latest refresh, cycles after the last one
  parameter int REFRESH_EARLY     = 400,    // earliest refresh, taken while no read waits
  parameter int POWER_UP_CYCLES   = 20000,
  parameter int RESTART_CYCLES    = 4
) (
  input  logic                 mem_clk,
  input  logic                 mem_rst_n,
  input  logic                 stop_request,         // asynchronous
  output logic                 stopped,

  // read requests: {hit, write slot pointer, handle}
  input  logic [4:0]           request_write_gray,
  output logic [3:0]           request_index,
  input  logic [WQ_BITS+15:0]  request_entry,

  // write queue
  input  logic [WQ_BITS:0]     write_gray,
  output logic [WQ_BITS:0]     retire_gray,
  output logic [WQ_BITS-1:0]   write_index,
  input  logic [13:0]          write_handle,          // a cycle after write_index
  output logic                 data_read,
  output logic [WQ_BITS:0]     data_row,
  input  logic [127:0]         data_value,

  // read returns
  output logic                 return_write,
  output logic [3:0]           return_index,
  output logic [255:0]         return_data,
  output logic [4:0]           return_gray,

  // SDRAM pins, the clock and the data buffers are added outside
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

  localparam int BURST        = 8;
  localparam int CAPTURE      = T_RCD + CAS_LATENCY + 2;          // beat 0 in the input register
  localparam int LAST         = CAPTURE + BURST - 1;               // last beat in the input register
  localparam int RETIRE       = T_RCD + BURST;                     // write data all on the pins
  localparam int READ_BUSY    = (T_RCD + BURST + T_RP > T_RC) ? T_RCD + BURST + T_RP : T_RC;
  localparam int WRITE_BUSY   = (T_RCD + BURST - 1 + T_WR + T_RP > T_RC) ? T_RCD + BURST - 1 + T_WR + T_RP : T_RC;
  localparam int READ_TO_WRITE = CAS_LATENCY + BURST + 1 + TURNAROUND;

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_RAW   = 2'd2;             // read served from the write queue
  localparam logic [1:0] KIND_WRITE = 2'd3;

  // COMMANDS {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT  = 4'b1111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  function automatic logic [WQ_BITS:0] queue_from_gray(input logic [WQ_BITS:0] gray);
    for (int i = WQ_BITS; i >= 0; i--)
      queue_from_gray[i] = (i == WQ_BITS) ? gray[i] : queue_from_gray[i+1] ^ gray[i];
  endfunction

  // CROSSINGS IN
  logic             stop_sync;
  logic [4:0]       request_write_sync;
  logic [WQ_BITS:0] write_sync;
  logic [WQ_BITS:0] write_binary;

  toe_dstore_sync #(.WIDTH(1))         u_stop_sync    (.clk(mem_clk), .in(stop_request),       .out(stop_sync));
  toe_dstore_sync #(.WIDTH(5))         u_request_sync (.clk(mem_clk), .in(request_write_gray), .out(request_write_sync));
  toe_dstore_sync #(.WIDTH(WQ_BITS+1)) u_write_sync   (.clk(mem_clk), .in(write_gray),         .out(write_sync));

  assign write_binary         = queue_from_gray(write_sync);

  // QUEUE POINTERS
  // Configuration values only. An entry is retired when its access is
  // complete, so a mem reset that cuts an access short makes it start again.
  logic [4:0]       request_issue  = '0;
  logic [4:0]       request_issue_gray = '0;  // compared with the synchronized pointer
  logic [4:0]       request_retire = '0;
  logic [WQ_BITS:0] write_issue    = '0;
  logic [WQ_BITS:0] write_retire   = '0;
  logic [WQ_BITS:0] retire_gray_q  = '0;
  logic [4:0]       return_gray_q  = '0;
  logic             power_up_done  = 1'b0;

  assign request_index = request_issue[3:0];
  assign write_index   = write_issue[WQ_BITS-1:0];
  assign retire_gray   = retire_gray_q;
  assign return_gray   = return_gray_q;
  assign return_index  = request_retire[3:0];

  typedef enum logic [2:0] {WAIT, PRECHARGE, REFRESH_A, REFRESH_B, MODE, RUN, STOPPING, STOPPED} state_t;
  state_t           state;

  // HEAD REQUESTS
  // The head of each queue is copied into registers, so that the start
  // decision works from flops. A start consumes the head, and the next one
  // is loaded a few cycles later, inside the spacing of starts.
  logic             request_valid;
  logic             request_hit;
  logic [WQ_BITS:0] request_slot;
  logic [13:0]      request_handle;
  logic             request_from_queue;
  logic [WQ_BITS:0] slot_ahead;
  logic             write_pending;
  logic             write_copy;             // the head's first copy has started
  logic [13:0]      write_head;
  logic [1:0]       write_settle;
  logic             resync;
  logic             start_read;
  logic             start_raw;
  logic             start_write;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_pending   <= 1'b0;
      write_copy      <= 1'b0;
      write_settle    <= '1;
    end else begin
      if (start_write)
        write_copy <= !write_copy;

      // the handle of a new head is read through a block RAM and a register
      if (resync) begin
        write_pending <= 1'b0;
        write_copy    <= 1'b0;
        write_settle  <= '1;
      end else if (start_write && write_copy) begin
        write_pending <= 1'b0;
        write_settle  <= '1;
      end else if (write_settle != '0) begin
        write_settle <= write_settle - 1'b1;
      end else if (!write_pending && write_issue != write_binary) begin
        write_pending <= 1'b1;
      end
    end
  end

  // The read head is loaded every cycle and is valid as soon as the request
  // pointer has passed its synchronizer. The entry is written in the eng_clk
  // cycle that advances the pointer, so the entry must reach this register
  // within one mem_clk period of the pointer reaching its first flop. The
  // head is stale for the cycle after a start, which read_hold covers.
  assign request_valid = (request_issue_gray != request_write_sync);

  always_ff @(posedge mem_clk) begin
    {request_hit, request_slot, request_handle} <= request_entry;
    if (!write_pending)
      write_head <= write_handle;
  end

  // A hit is served from the queue until its second copy's write has
  // started. From then on both copies are ordered behind their writes by
  // the bank timing, and the slot may be refilled soon after it retires.
  assign slot_ahead         = request_slot - write_issue;
  assign request_from_queue = request_hit && !slot_ahead[WQ_BITS];

  // CONTROL
  // Issue pointers restart from the retired ones while the controller waits
  // after a reset, and the queue heads are loaded again during the rest of
  // the initialisation.
  assign resync = (state == WAIT);
  logic [14:0] wait_count;
  logic [10:0] refresh_count;
  logic        refresh_due;
  logic        refresh_wanted;
  logic        refresh_now;
  logic [3:0]  bank_wait [4];
  logic [3:0]  bank_free;                 // bank_wait is zero, kept in flops
  logic [3:0]  bank_claim;
  logic [4:0]  read_hold;
  logic [4:0]  write_hold;
  logic        read_open;                 // read_hold is zero, kept in a flop
  logic        write_open;
  logic        banks_idle;
  logic        line_empty;

  // DELAY LINE
  // Stage k describes the access started k cycles ago. Every pin event of an
  // access is at a fixed stage, and starts are at least BURST cycles apart.
  logic [1:0]         kind_line [1:LAST];
  logic [1:0]         bank_line [1:T_RCD];
  logic [5:0]         column_line [1:T_RCD];
  logic [WQ_BITS-1:0] slot_line [1:10];
  logic               last_line [1:RETIRE];   // second copy of a queue entry

  always_comb begin
    banks_idle = &bank_free;
    line_empty = 1'b1;
    for (int k = 1; k <= LAST; k++)
      if (kind_line[k] != KIND_NONE)
        line_empty = 1'b0;
  end

  // START DECISION
  // Every descriptor has two copies, in the handle's bank and in the bank
  // two above it (row bit 6 set). A read takes the first copy when its bank
  // is free and the second otherwise. A queue entry retires after both
  // copies are written.
  // Reads go ahead of every queued write. A due refresh goes ahead of both.
  // From REFRESH_EARLY on, writes stop and the refresh is taken in the first
  // cycle with every bank idle and no read waiting, so that a refresh lands
  // inside a run of reads only when reads have waited for the whole window.
  logic       accepting;
  logic [1:0] start_kind;
  logic [1:0] start_bank;
  logic       start_copy;
  logic [6:0] start_row;
  logic [5:0] start_column;
  logic [WQ_BITS-1:0] start_slot;
  logic [1:0] read_bank;
  logic       read_copy;
  logic [1:0] write_bank;

  assign read_copy  = !bank_free[request_handle[1:0]];
  assign read_bank  = request_handle[1:0] ^ {read_copy, 1'b0};
  assign write_bank = write_head[1:0] ^ {write_copy, 1'b0};

  assign accepting   = (state == RUN) && !refresh_due && !stop_sync;
  assign refresh_now = (state == RUN) && banks_idle && (refresh_due || (refresh_wanted && !request_valid));
  assign start_raw   = accepting && request_valid && request_from_queue && read_open;
  assign start_read  = accepting && request_valid && !request_from_queue && read_open
                    && bank_free[read_bank];
  assign start_write = accepting && !refresh_wanted && !request_valid && write_pending && write_open
                    && bank_free[write_bank];

  always_comb begin
    start_kind   = start_write ? KIND_WRITE : start_raw ? KIND_RAW : start_read ? KIND_READ : KIND_NONE;
    start_copy   = start_write ? write_copy : read_copy;
    start_bank   = start_write ? write_bank : read_bank;
    start_row    = {start_copy, start_write ? write_head[13:8] : request_handle[13:8]};
    start_column = start_write ? write_head[7:2]  : request_handle[7:2];
    start_slot   = start_write ? write_issue[WQ_BITS-1:0] : request_slot[WQ_BITS-1:0];
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      for (int k = 1; k <= LAST; k++)
        kind_line[k] <= KIND_NONE;
    end else begin
      kind_line[1] <= start_kind;
      for (int k = 2; k <= LAST; k++)
        kind_line[k] <= kind_line[k-1];
    end
  end

  always_ff @(posedge mem_clk) begin
    bank_line[1]   <= start_bank;
    column_line[1] <= start_column;
    for (int k = 2; k <= T_RCD; k++) begin
      bank_line[k]   <= bank_line[k-1];
      column_line[k] <= column_line[k-1];
    end
    slot_line[1] <= start_slot;
    for (int k = 2; k <= 10; k++)
      slot_line[k] <= slot_line[k-1];
    last_line[1] <= write_copy;
    for (int k = 2; k <= RETIRE; k++)
      last_line[k] <= last_line[k-1];
  end

  // The bank and hold flags are registered to keep the start decision
  // short. A bank is claimed in exactly the cycles in which the sequencer
  // loads its wait, and every start loads both holds.
  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_claim[b] = refresh_now || (state == STOPPING && line_empty && banks_idle)
                   || ((start_kind == KIND_READ || start_kind == KIND_WRITE) && start_bank == 2'(b));
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      bank_free  <= '1;
      read_open  <= 1'b1;
      write_open <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++)
        bank_free[b] <= !bank_claim[b] && (bank_wait[b] <= 4'd1);
      read_open  <= (start_kind == KIND_NONE) && (read_hold <= 5'd1);
      write_open <= (start_kind == KIND_NONE) && (write_hold <= 5'd1);
    end
  end

  // SEQUENCER
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        wait_loaded;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      state         <= WAIT;
      wait_count    <= '0;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      refresh_wanted <= 1'b0;
      read_hold     <= '0;
      write_hold    <= '0;
      wait_loaded   <= 1'b0;
      for (int b = 0; b < 4; b++)
        bank_wait[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (bank_wait[b] != '0)
          bank_wait[b] <= bank_wait[b] - 1'b1;
      if (read_hold != '0)
        read_hold <= read_hold - 1'b1;
      if (write_hold != '0)
        write_hold <= write_hold - 1'b1;
      if (wait_count != '0)
        wait_count <= wait_count - 1'b1;

      if (refresh_count != '0)
        refresh_count <= refresh_count - 1'b1;
      else if (state == RUN)
        refresh_due <= 1'b1;
      if (refresh_count == 11'(REFRESH_INTERVAL - REFRESH_EARLY) && state == RUN)
        refresh_wanted <= 1'b1;

      case (state)
        WAIT: begin
          if (!wait_loaded) begin
            wait_loaded <= 1'b1;
            wait_count  <= power_up_done ? 15'(RESTART_CYCLES) : 15'(POWER_UP_CYCLES);
          end else if (wait_count == '0 && !stop_sync) begin
            state      <= PRECHARGE;
            wait_count <= 15'(T_RP - 1);
          end
        end
        PRECHARGE: if (wait_count == '0) begin
          state      <= REFRESH_A;
          wait_count <= 15'(T_RFC - 1);
        end
        REFRESH_A: if (wait_count == '0) begin
          state      <= REFRESH_B;
          wait_count <= 15'(T_RFC - 1);
        end
        REFRESH_B: if (wait_count == '0) begin
          state         <= (T_MRD > 1) ? MODE : RUN;
          wait_count    <= 15'(T_MRD - 2);
          refresh_count <= 11'(REFRESH_INTERVAL - 1);
        end
        MODE: if (wait_count == '0) begin
          state <= RUN;
        end
        RUN: begin
          if (refresh_now) begin
            refresh_due    <= 1'b0;
            refresh_wanted <= 1'b0;
            refresh_count <= 11'(REFRESH_INTERVAL - 1);
            for (int b = 0; b < 4; b++)
              bank_wait[b] <= 4'(T_RFC - 1);
          end else if (stop_sync) begin
            state <= STOPPING;
          end else if (start_kind != KIND_NONE) begin
            if (start_kind == KIND_WRITE) begin
              write_hold <= 5'(BURST - 1);
              read_hold  <= 5'(BURST - 1);
              bank_wait[start_bank] <= 4'(WRITE_BUSY - 1);
            end else if (start_kind == KIND_READ) begin
              read_hold  <= 5'(BURST - 1);
              write_hold <= 5'(READ_TO_WRITE - 1);
              bank_wait[start_bank] <= 4'(READ_BUSY - 1);
            end else begin
              // one more cycle keeps its last beat clear of a write's first
              read_hold  <= 5'(BURST - 1);
              write_hold <= 5'(READ_TO_WRITE);
            end
          end
        end
        STOPPING: begin
          // A refresh just before the stop leaves the whole refresh
          // interval for the mem reset and the restart.
          if (line_empty && banks_idle) begin
            state          <= STOPPED;
            refresh_due    <= 1'b0;
            refresh_wanted <= 1'b0;
            refresh_count <= 11'(REFRESH_INTERVAL - 1);
            for (int b = 0; b < 4; b++)
              bank_wait[b] <= 4'(T_RFC - 1);
          end
        end
        default: begin
          if (!stop_sync && banks_idle)
            state <= RUN;
        end
      endcase
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n)
      stopped <= 1'b0;
    else
      stopped <= ((state == STOPPED) && banks_idle && stop_sync) || ((state == WAIT) && stop_sync);
  end

  always_ff @(posedge mem_clk) begin
    if (mem_rst_n && state == WAIT && wait_loaded && wait_count == '0 && !stop_sync)
      power_up_done <= 1'b1;
  end

  // COMMAND SELECT
  logic cas_read;
  logic cas_write;
  assign cas_read  = (kind_line[T_RCD] == KIND_READ);
  assign cas_write = (kind_line[T_RCD] == KIND_WRITE);

  always_comb begin
    command         = CMD_DESELECT;
    command_bank    = '0;
    command_address = '0;
    if (cas_read || cas_write) begin
      command         = cas_read ? CMD_READ : CMD_WRITE;
      command_bank    = bank_line[T_RCD];
      command_address = {2'b00, 1'b1, 1'b0, column_line[T_RCD], 3'b000};    // A10 auto-precharge
    end else if (start_kind == KIND_READ || start_kind == KIND_WRITE) begin
      command         = CMD_ACTIVE;
      command_bank    = start_bank;
      command_address = {6'b0, start_row};
    end else begin
      case (state)
        WAIT:      if (wait_loaded && wait_count == '0 && !stop_sync) begin
                     command         = CMD_PRECHARGE;
                     command_address = 13'h0400;                             // all banks
                   end
        PRECHARGE: if (wait_count == '0) command = CMD_REFRESH;
        REFRESH_A: if (wait_count == '0) command = CMD_REFRESH;
        REFRESH_B: if (wait_count == '0) begin
                     command         = CMD_MODE;
                     command_address = {3'b000, 1'b0, 2'b00, 3'(MODE_CAS_LATENCY), 1'b0, 3'(MODE_BURST_CODE)};
                   end
        RUN:       if (refresh_now) command = CMD_REFRESH;
        STOPPING:  if (line_empty && banks_idle) command = CMD_REFRESH;
        default: ;
      endcase
    end
  end

  // WRITE DATA AND QUEUE READS
  // Write slots are read at stages 1 and 5 into the data buffer, and slots
  // served to a read at stages 6 and 10. With the start spacing these never
  // meet on the read port or in the buffer.
  logic [255:0] data_buffer;
  logic [2:0]   write_beat;
  logic         write_active;
  logic [2:0]   raw_beat;
  logic         raw_active;
  logic [31:0]  buffer_word;

  always_comb begin
    data_read = 1'b0;
    data_row  = '0;
    if (kind_line[1] == KIND_WRITE) begin
      data_read = 1'b1;
      data_row  = {slot_line[1], 1'b0};
    end else if (kind_line[5] == KIND_WRITE) begin
      data_read = 1'b1;
      data_row  = {slot_line[5], 1'b1};
    end else if (kind_line[6] == KIND_RAW) begin
      data_read = 1'b1;
      data_row  = {slot_line[6], 1'b0};
    end else if (kind_line[10] == KIND_RAW) begin
      data_read = 1'b1;
      data_row  = {slot_line[10], 1'b1};
    end
  end

  always_ff @(posedge mem_clk) begin
    if (kind_line[2] == KIND_WRITE || kind_line[7] == KIND_RAW)
      data_buffer[127:0] <= data_value;
    if (kind_line[6] == KIND_WRITE || kind_line[11] == KIND_RAW)
      data_buffer[255:128] <= data_value;
  end

  // Beat counters follow the delay line one stage ahead, so that the data
  // multiplexer is driven from flops.
  logic       read_active;
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_active <= 1'b0;
      write_beat   <= '0;
      raw_active   <= 1'b0;
      raw_beat     <= '0;
      read_active  <= 1'b0;
    end else begin
      if (kind_line[T_RCD - 1] == KIND_WRITE) begin
        write_active <= 1'b1;
        write_beat   <= '0;
      end else begin
        write_beat <= write_beat + 1'b1;
        if (write_beat == 3'd7)
          write_active <= 1'b0;
      end
      if (kind_line[CAPTURE - 1] == KIND_RAW || kind_line[CAPTURE - 1] == KIND_READ) begin
        raw_active  <= (kind_line[CAPTURE - 1] == KIND_RAW);
        read_active <= (kind_line[CAPTURE - 1] == KIND_READ);
        raw_beat    <= '0;
      end else begin
        raw_beat <= raw_beat + 1'b1;
        if (raw_beat == 3'd7) begin
          raw_active  <= 1'b0;
          read_active <= 1'b0;
        end
      end
    end
  end

  // PIN REGISTERS
  // Commands, addresses, write data and the read capture sit in the I/O
  // cells. The data drivers are enabled from one fabric flop, a cycle before
  // the first write word and until a cycle after the last, because 32
  // identical enable flops would be merged and could not be placed in the
  // I/O cells. DQM only changes at the end of the initialisation.
  (* syn_useioff *) logic        cke_q;
  (* syn_useioff *) logic        cs_n_q;
  (* syn_useioff *) logic        ras_n_q;
  (* syn_useioff *) logic        cas_n_q;
  (* syn_useioff *) logic        we_n_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [31:0] dq_out_q;
  (* syn_useioff *) logic [31:0] dq_in_q;
  logic                          dqm_q;
  logic                          dq_enable_q;
  logic                          drive_window;

  always_comb begin
    drive_window = 1'b0;
    for (int k = T_RCD - 1; k <= T_RCD + BURST; k++)
      if (kind_line[k] == KIND_WRITE)
        drive_window = 1'b1;
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      cke_q   <= 1'b1;
      cs_n_q  <= 1'b1;
      ras_n_q <= 1'b1;
      cas_n_q <= 1'b1;
      we_n_q  <= 1'b1;
      ba_q    <= '0;
      a_q     <= '0;
      dqm_q       <= 1'b1;
      dq_enable_q <= 1'b0;
    end else begin
      cke_q   <= 1'b1;
      {cs_n_q, ras_n_q, cas_n_q, we_n_q} <= command;
      ba_q    <= command_bank;
      a_q     <= command_address;
      dqm_q       <= !(state == RUN || state == STOPPING || state == STOPPED);
      dq_enable_q <= drive_window;
    end
  end

  logic [2:0] buffer_beat;
  assign buffer_beat = write_active ? write_beat : raw_beat;
  assign buffer_word = data_buffer[32*buffer_beat +: 32];

  always_ff @(posedge mem_clk) begin
    dq_out_q <= buffer_word;
    dq_in_q  <= sdram_dq_in;
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cs_n_q;
  assign sdram_ras_n = ras_n_q;
  assign sdram_cas_n = cas_n_q;
  assign sdram_we_n  = we_n_q;
  assign sdram_ba    = ba_q;
  assign sdram_a     = a_q;
  assign sdram_dqm   = {4{dqm_q}};

  assign sdram_dq_out    = dq_out_q;
  assign sdram_dq_enable = {32{dq_enable_q}};

  // READ CAPTURE AND RETURN
  // The entry is written with its last beat taken straight from the input
  // register, a cycle before the shift register would hold it.
  logic [223:0] capture;                 // beats 0 to 6
  logic [255:0] capture_next;

  assign capture_next = {read_active ? dq_in_q : buffer_word, capture};

  always_ff @(posedge mem_clk) begin
    if (read_active || raw_active)
      capture <= capture_next[255:32];
  end

  assign return_write = mem_rst_n && (kind_line[LAST] == KIND_READ || kind_line[LAST] == KIND_RAW);
  assign return_data  = capture_next;

  // The pointers keep their values across the mem reset. The reset is
  // asserted on a mem_clk edge, so they load only while mem_rst_n is high.
  always_ff @(posedge mem_clk) begin
    if (mem_rst_n) begin
      if (return_write) begin
        return_gray_q  <= (5'(request_retire + 1'b1) >> 1) ^ 5'(request_retire + 1'b1);
        request_retire <= request_retire + 1'b1;
      end
      if (kind_line[RETIRE] == KIND_WRITE && last_line[RETIRE]) begin
        write_retire  <= write_retire + 1'b1;
        retire_gray_q <= ((WQ_BITS+1)'(write_retire + 1'b1) >> 1) ^ (WQ_BITS+1)'(write_retire + 1'b1);
      end
      if (resync) begin
        request_issue      <= request_retire;
        request_issue_gray <= (request_retire >> 1) ^ request_retire;
        write_issue        <= write_retire;
      end else begin
        if (start_kind == KIND_READ || start_kind == KIND_RAW) begin
          request_issue      <= request_issue + 1'b1;
          request_issue_gray <= (5'(request_issue + 1'b1) >> 1) ^ 5'(request_issue + 1'b1);
        end
        if (start_kind == KIND_WRITE && write_copy)
          write_issue <= write_issue + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge mem_clk) begin
    for (int b = 0; b < 4; b++)
      if (mem_rst_n && bank_free[b] != (bank_wait[b] == '0))
        $error("sdram: bank %0d free flag %0d with wait %0d", b, bank_free[b], bank_wait[b]);
    if (mem_rst_n && (read_open != (read_hold == '0) || write_open != (write_hold == '0)))
      $error("sdram: hold flags %0d %0d with holds %0d %0d", read_open, write_open, read_hold, write_hold);
  end

  // A slot served to a read must still be queued when it is read.
  logic [WQ_BITS:0] queued_entries;
  assign queued_entries = write_binary - write_retire;

  always @(posedge mem_clk) begin
    if (mem_rst_n && kind_line[6] == KIND_RAW && (WQ_BITS+1)'(WQ_BITS'(slot_line[6] - write_retire[WQ_BITS-1:0])) >= queued_entries)
      $error("sdram: write queue slot %0d left the queue before it was read for a hit", slot_line[6]);
    if (mem_rst_n && kind_line[10] == KIND_RAW && (WQ_BITS+1)'(WQ_BITS'(slot_line[10] - write_retire[WQ_BITS-1:0])) >= queued_entries)
      $error("sdram: write queue slot %0d left the queue before it was read for a hit", slot_line[10]);
  end
`endif

endmodule
