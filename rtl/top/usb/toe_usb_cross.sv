// Four-phase request and acknowledge crossing from the usb domain to the register bus in eng_clk.
module toe_usb_cross (
  // USB SIDE
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        eng_stopped,         // usb_clk level, PLL lock lost
  output logic        ready,               // a new access can start
  input  logic        start,               // only while ready
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        done,                // one cycle
  output logic [31:0] read_data,           // valid with done
  output logic [2:0]  status,
  output logic        request,             // four-phase request, for the testbench

  // ENG SIDE
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        kept_rst_n,          // synchronous, low while the kept registers are cleared
  input  logic        lock_ok,             // asynchronous
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_kept_write,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic [2:0]  bus_status
);

  localparam logic [2:0] STATUS_IN_RESET = 3'd1;

  // The eng side's state walks 00, 01, 11, 10 and back, one bit per step, so
  // its synchronized copy in usb_clk is always a state that the eng side held.
  localparam logic [1:0] ENG_IDLE    = 2'b00;
  localparam logic [1:0] ENG_WAIT    = 2'b01;
  localparam logic [1:0] ENG_DONE    = 2'b11;
  localparam logic [1:0] ENG_RELEASE = 2'b10;

  logic [1:0] eng_state;
  logic [1:0] eng_state_synced;
  logic       request_synced;
  logic [31:0] eng_read_data;
  logic [2:0]  eng_status;
  logic        committed;

  // USB SIDE
  typedef enum logic [1:0] {SETTLE, IDLE, ASK, DROP} usb_state_t;
  usb_state_t usb_state;
  logic [1:0] settle_count;

  toe_usb_sync #(.WIDTH(2)) state_sync (.clk(usb_clk), .rst_n(usb_rst_n), .d(eng_state), .q(eng_state_synced));

  assign ready = (usb_state == IDLE) && (eng_state_synced == ENG_IDLE);

  // Address and data are held from the start until the next start and have no
  // reset, so a usb reset cannot change them under an access that the eng side
  // is still carrying out.
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  always_ff @(posedge usb_clk)
    if (start && ready && usb_rst_n) begin
      held_write   <= write;
      held_address <= address;
      held_data    <= write_data;
    end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      usb_state    <= SETTLE;
      settle_count <= '0;
      request      <= 1'b0;
      done         <= 1'b0;
      read_data    <= '0;
      status       <= '0;
    end else begin
      done <= 1'b0;
      case (usb_state)
        SETTLE:
          if (eng_state_synced != ENG_IDLE) settle_count <= '0;
          else if (settle_count == 2'd3)    usb_state <= IDLE;
          else                              settle_count <= settle_count + 2'd1;
        IDLE:
          if (start && ready) begin
            usb_state <= ASK;
            request   <= 1'b1;
          end
        ASK:
          if (eng_state_synced == ENG_DONE) begin
            usb_state <= DROP;
            request   <= 1'b0;
            done      <= 1'b1;
            read_data <= eng_read_data;
            status    <= eng_status;
          end else if (eng_stopped) begin
            // eng_clk may have stopped, so the eng side may never answer.
            // Withdraw at once: the reset lasts far longer than this takes,
            // so the request is gone before the eng side can see it again.
            usb_state <= DROP;
            request   <= 1'b0;
            done      <= 1'b1;
            read_data <= '0;
            status    <= STATUS_IN_RESET;
          end
        default:
          if (eng_state_synced == ENG_IDLE) usb_state <= IDLE;
      endcase
    end

  // ENG SIDE
  // The eng side keeps its state across the eng and ref resets and answers
  // every request itself while the eng domain is in reset, so the usb side
  // learns the outcome from one place. Only a loss of lock clears it, when
  // the usb side withdraws the request anyway; clearing it under an access
  // would let the still raised request run that access twice. It starts no
  // access while the kept registers are cleared. A write to a kept register
  // is recorded as committed on the edge and terms that load the register,
  // and is answered by that record, whatever the register file replies.
  logic request_meta;
  logic [1:0] lock_sync;
  logic bus_rst_n;

  always_ff @(posedge eng_clk) begin
    request_meta   <= request;
    request_synced <= request_meta;
    lock_sync      <= {lock_sync[0], lock_ok};
  end

  assign bus_rst_n = lock_sync[1];

  logic issued;
  logic kept_access;                     // the access writes a kept register
  logic answer_now;
  logic commit_now;
  logic kept_lost;

  assign answer_now = !eng_rst_n || !issued;
  assign commit_now = bus_valid && eng_rst_n && kept_rst_n;
  assign kept_lost  = kept_access && !committed && !commit_now;

  always_ff @(posedge eng_clk)
    if (!bus_rst_n) begin
      eng_state <= ENG_IDLE;
      bus_valid <= 1'b0;
      issued    <= 1'b0;
      kept_access <= 1'b0;
      committed <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      if (bus_valid && eng_rst_n)
        committed <= kept_access && kept_rst_n;
      case (eng_state)
        ENG_IDLE:
          if (request_synced && kept_rst_n) begin
            eng_state <= ENG_WAIT;
            bus_valid <= eng_rst_n;
            issued    <= eng_rst_n;
            kept_access <= bus_kept_write;
            committed <= 1'b0;
          end
        ENG_WAIT:
          if (answer_now || bus_done) eng_state <= ENG_DONE;
        ENG_DONE:
          if (!request_synced) eng_state <= ENG_RELEASE;
        default:
          eng_state <= ENG_IDLE;
      endcase
    end

  always_ff @(posedge eng_clk)
    if (eng_state == ENG_WAIT && answer_now) begin
      eng_read_data <= '0;
      eng_status    <= committed ? 3'd0 : STATUS_IN_RESET;
    end else if (eng_state == ENG_WAIT && bus_done) begin
      eng_read_data <= bus_rdata;
      eng_status    <= kept_lost ? STATUS_IN_RESET : bus_status;
    end

  assign bus_write = held_write;
  assign bus_addr  = held_address;
  assign bus_wdata = held_data;

endmodule
