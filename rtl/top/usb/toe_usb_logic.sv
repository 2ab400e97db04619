// USB bridge logic behind the pin registers: FIFO bus control, command parser, local registers.
module toe_usb_logic #(
  parameter int TIMEOUT_CYCLES = 4096,   // 68 us at 60 MHz
  parameter int REQUEST_CYCLES = 32
) (
  input  logic        usb_clk,
  input  logic        usb_rst_n,

  // PIN REGISTERS
  input  logic        rxf_n_q,
  input  logic        txe_n_q,
  input  logic [7:0]  data_q,
  output logic        rd_n_d,
  output logic        wr_n_d,
  output logic        oe_n_d,
  output logic        release_d,           // 1 leaves the data pins undriven
  output logic [7:0]  data_d,

  // RESETS
  input  logic [5:0]  domain_in_reset,     // asynchronous
  input  logic        lock_ok,             // asynchronous
  output logic [5:0]  reset_request,

  // REGISTER BUS
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        kept_rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_kept_write,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic [2:0]  bus_status
);

  localparam int          RX_DEPTH = 8;
  localparam int          TX_DEPTH = 8;
  localparam logic [31:0] IDENTITY = 32'h544F_4501;

  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_IN_RESET    = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;
  localparam logic [2:0] STATUS_UNKNOWN     = 3'd4;
  localparam logic [2:0] STATUS_TRUNCATED   = 3'd5;

  // DOMAIN STATUS
  logic [5:0] domain_synced;
  logic       eng_in_reset;
  logic       lock_synced;
  logic       eng_stopped;

  toe_usb_sync #(.WIDTH(7)) domain_sync (.clk(usb_clk), .rst_n(usb_rst_n), .d({lock_ok, domain_in_reset}),
                                         .q({lock_synced, domain_synced}));

  assign eng_in_reset = domain_synced[1];
  assign eng_stopped  = !lock_synced;

  // RECEIVE FIFO
  logic [7:0] rx_memory [RX_DEPTH];
  logic [2:0] rx_write_pointer, rx_read_pointer;
  logic [3:0] rx_count;
  logic       rx_push, rx_pop;
  logic [7:0] rx_byte;

  assign rx_byte = rx_memory[rx_read_pointer];

  always_ff @(posedge usb_clk)
    if (rx_push) rx_memory[rx_write_pointer] <= data_q;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      rx_write_pointer <= '0;
      rx_read_pointer  <= '0;
      rx_count         <= '0;
    end else begin
      if (rx_push) rx_write_pointer <= rx_write_pointer + 3'd1;
      if (rx_pop)  rx_read_pointer  <= rx_read_pointer + 3'd1;
      rx_count <= rx_count + 4'(rx_push) - 4'(rx_pop);
    end

  // REPLY FIFO
  // A byte leaves only when the chip is seen to have taken it.
  logic [7:0] tx_memory [TX_DEPTH];
  logic [2:0] tx_write_pointer, tx_read_pointer;
  logic [3:0] tx_count;
  logic       tx_push, tx_pop;
  logic [7:0] tx_push_byte;

  always_ff @(posedge usb_clk)
    if (tx_push) tx_memory[tx_write_pointer] <= tx_push_byte;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      tx_write_pointer <= '0;
      tx_read_pointer  <= '0;
      tx_count         <= '0;
    end else begin
      if (tx_push) tx_write_pointer <= tx_write_pointer + 3'd1;
      if (tx_pop)  tx_read_pointer  <= tx_read_pointer + 3'd1;
      tx_count <= tx_count + 4'(tx_push) - 4'(tx_pop);
    end

  // PIN SEQUENCE
  // Every pin has its register in the I/O cell, so RXF# and TXE# are a cycle
  // old when seen here and a strobe takes effect a cycle after it is decided.
  // A byte is read at an edge where RD# was low and RXF# is low, and it is
  // pushed a cycle later. Writes alternate with idle cycles: the verdict on a
  // byte (TXE# at the edge that could take it) arrives two cycles after its
  // launch, and a byte is launched again until the chip has taken it.
  typedef enum logic [2:0] {PIN_IDLE, PIN_OPEN, PIN_READ, PIN_TURN, PIN_WRITE} pin_state_t;
  pin_state_t pin_state, pin_next;

  logic read_before;                       // RD# was low in the previous cycle
  logic write_low;                         // WR# is low in this cycle
  logic write_judge;                       // WR# was low in the previous cycle
  logic want_read, want_write, launch;
  logic [3:0] tx_left;

  assign rx_push = read_before && !rxf_n_q;
  assign tx_pop  = write_judge && !txe_n_q;
  assign tx_left = tx_count - 4'(tx_pop);

  assign want_read  = !rxf_n_q && (rx_count + 4'(rx_push) + 4'(pin_state == PIN_READ) < 4'(RX_DEPTH));
  assign want_write = (tx_count != '0) && !txe_n_q;
  assign launch     = (pin_state == PIN_WRITE) && !write_low && (tx_left != '0) && !txe_n_q;

  always_comb begin
    pin_next = pin_state;
    case (pin_state)
      PIN_IDLE:
        if (want_write)     pin_next = PIN_WRITE;
        else if (want_read) pin_next = PIN_OPEN;
      PIN_OPEN:
        if (want_read) pin_next = PIN_READ;
        else           pin_next = PIN_TURN;
      PIN_READ:
        if (!want_read || want_write) pin_next = PIN_TURN;
      PIN_TURN:
        pin_next = PIN_IDLE;
      default:
        if (!launch && !write_low && !write_judge && (tx_left == '0 || (txe_n_q && want_read)))
          pin_next = PIN_IDLE;
    endcase
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      pin_state   <= PIN_IDLE;
      read_before <= 1'b0;
      write_low   <= 1'b0;
      write_judge <= 1'b0;
    end else begin
      pin_state   <= pin_next;
      read_before <= (pin_state == PIN_READ);
      write_low   <= launch;
      write_judge <= write_low;
    end

  assign rd_n_d    = (pin_next != PIN_READ);
  assign oe_n_d    = (pin_next != PIN_OPEN) && (pin_next != PIN_READ);
  assign release_d = (pin_next != PIN_WRITE);
  assign wr_n_d    = !launch;

  // The byte launched is the head of the reply FIFO after this cycle's pop.
  logic [2:0] tx_next_pointer;

  assign tx_next_pointer = tx_read_pointer + 3'd1;
  assign data_d          = tx_memory[tx_pop ? tx_next_pointer : tx_read_pointer];

  // REPLY BYTES
  // Up to five bytes of a reply wait here and enter the reply FIFO one a cycle.
  logic [39:0] send_bytes;
  logic [2:0]  send_left;
  logic        send_load;
  logic [39:0] send_load_bytes;
  logic [2:0]  send_load_count;

  assign tx_push      = (send_left != '0) && (tx_count < 4'(TX_DEPTH));
  assign tx_push_byte = send_bytes[7:0];

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      send_bytes <= '0;
      send_left  <= '0;
    end else if (send_load) begin
      send_bytes <= send_load_bytes;
      send_left  <= send_load_count;
    end else if (tx_push) begin
      send_bytes <= {8'h00, send_bytes[39:8]};
      send_left  <= send_left - 3'd1;
    end

  // COMMAND PARSER
  typedef enum logic [2:0] {CMD, ARGS, ACCESS, WAIT, RESULT, FINISH} parse_state_t;
  parse_state_t parse_state;

  logic [7:0]  command;
  logic [2:0]  argument_count;
  logic [2:0]  argument_index;
  logic [47:0] arguments;
  logic [11:0] idle_cycles;
  logic [15:0] address;
  logic [16:0] words_left;
  logic [2:0]  final_status;
  logic        stopped;                    // a block read has met a failed word
  logic        sender_free;

  assign sender_free = (send_left == '0);
  assign rx_pop = sender_free && (rx_count != '0) && (parse_state == CMD || parse_state == ARGS);

  // ACCESS RESULT
  logic        local_access;
  logic        is_write;
  logic        cross_ready, cross_start, cross_done;
  logic [31:0] cross_data;
  logic [2:0]  cross_status;
  logic        result_valid;
  logic [31:0] result_data;
  logic [2:0]  result_status;
  logic        access_counted;

  assign local_access = (address[15:5] == '0);
  assign is_write     = (command == 8'h01);

  // LOCAL REGISTERS
  logic [7:0]  unknown_count, truncated_count, in_reset_count;
  logic [5:0]  request_bits;
  logic [5:0]  request_timer;
  logic [31:0] local_data;
  logic [2:0]  local_status;
  logic        request_write;

  always_comb begin
    local_data   = '0;
    local_status = STATUS_DONE;
    if (address[1:0] != 2'b00)
      local_status = STATUS_NO_REGISTER;
    else
      case (address[4:2])
        3'd0:    local_data = IDENTITY;
        3'd1:    local_data = {26'd0, domain_synced};
        3'd2:    local_data = '0;
        3'd3:    local_data = {8'd0, in_reset_count, truncated_count, unknown_count};
        default: local_status = STATUS_NO_REGISTER;
      endcase
    if (is_write) local_data = '0;
  end

  assign request_write = (parse_state == ACCESS) && sender_free && !stopped && local_access && is_write
                         && address == 16'h0008 && arguments[21:16] != '0;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      request_bits  <= '0;
      request_timer <= '0;
    end else if (request_write) begin
      request_bits  <= request_bits | arguments[21:16];
      request_timer <= 6'(REQUEST_CYCLES - 1);
    end else if (request_timer != '0) begin
      request_timer <= request_timer - 6'd1;
    end else begin
      request_bits  <= '0;
    end

  assign reset_request = request_bits;

  // PARSER AND EXECUTION
  always_comb begin
    send_load       = 1'b0;
    send_load_bytes = '0;
    send_load_count = '0;
    cross_start     = 1'b0;
    result_valid    = 1'b0;
    result_data     = '0;
    result_status   = STATUS_DONE;
    case (parse_state)
      CMD:
        if (rx_pop && rx_byte > 8'h04) begin
          send_load       = 1'b1;
          send_load_bytes = {16'd0, 5'd0, STATUS_UNKNOWN, rx_byte, 8'hFF};
          send_load_count = 3'd3;
        end
      ARGS:
        if (!rx_pop && idle_cycles == 12'(TIMEOUT_CYCLES - 1)) begin
          send_load       = 1'b1;
          send_load_bytes = {16'd0, 5'd0, STATUS_TRUNCATED, command, 8'hFE};
          send_load_count = 3'd3;
        end else if (rx_pop && argument_index == argument_count - 3'd1) begin
          send_load       = 1'b1;
          send_load_bytes = {32'd0, command | 8'h80};
          send_load_count = 3'd1;
        end
      ACCESS:
        if (sender_free) begin
          if (stopped) begin
            result_valid  = 1'b1;
            result_status = final_status;
          end else if (local_access) begin
            result_valid  = 1'b1;
            result_data   = local_data;
            result_status = local_status;
          end else if (eng_in_reset) begin
            result_valid  = 1'b1;
            result_status = STATUS_IN_RESET;
          end else begin
            cross_start = cross_ready;
          end
        end
      WAIT:
        if (cross_done) begin
          result_valid  = 1'b1;
          result_data   = cross_data;
          result_status = cross_status;
        end
      RESULT:
        // A block read ends with the status of its first failed word.
        if (sender_free) begin
          send_load       = 1'b1;
          send_load_bytes = {32'd0, 5'd0, final_status};
          send_load_count = 3'd1;
        end
      default: ;
    endcase

    if (result_valid) begin
      send_load = 1'b1;
      if (command == 8'h01) begin
        send_load_bytes = {32'd0, 5'd0, result_status};
        send_load_count = 3'd1;
      end else if (command == 8'h02) begin
        send_load_bytes = {5'd0, result_status, result_status == STATUS_DONE ? result_data : 32'd0};
        send_load_count = 3'd5;
      end else begin
        send_load_bytes = {8'd0, (stopped || result_status != STATUS_DONE) ? 32'd0 : result_data};
        send_load_count = 3'd4;
      end
    end
  end

  assign access_counted = result_valid && !stopped && result_status == STATUS_IN_RESET;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      parse_state     <= CMD;
      command         <= '0;
      argument_count  <= '0;
      argument_index  <= '0;
      arguments       <= '0;
      idle_cycles     <= '0;
      address         <= '0;
      words_left      <= '0;
      final_status    <= '0;
      stopped         <= 1'b0;
      unknown_count   <= '0;
      truncated_count <= '0;
      in_reset_count  <= '0;
    end else begin
      case (parse_state)
        CMD:
          if (rx_pop) begin
            command        <= rx_byte;
            argument_index <= '0;
            idle_cycles    <= '0;
            case (rx_byte)
              8'h00: ;
              8'h01: begin argument_count <= 3'd6; parse_state <= ARGS; end
              8'h02: begin argument_count <= 3'd2; parse_state <= ARGS; end
              8'h03,
              8'h04: begin argument_count <= 3'd4; parse_state <= ARGS; end
              default:
                if (unknown_count != '1) unknown_count <= unknown_count + 8'd1;
            endcase
          end

        ARGS:
          if (rx_pop) begin
            arguments[8*argument_index +: 8] <= rx_byte;
            argument_index <= argument_index + 3'd1;
            idle_cycles    <= '0;
            if (argument_index == argument_count - 3'd1) begin
              parse_state  <= ACCESS;
              address      <= (argument_index == 3'd1) ? {rx_byte, arguments[7:0]} : arguments[15:0];
              words_left   <= (command == 8'h03 || command == 8'h04)
                              ? ({rx_byte, arguments[23:16]} == 16'd0 ? 17'h10000 : {1'b0, rx_byte, arguments[23:16]})
                              : 17'd1;
              final_status <= STATUS_DONE;
              stopped      <= 1'b0;
            end
          end else if (idle_cycles == 12'(TIMEOUT_CYCLES - 1)) begin
            parse_state <= CMD;
            if (truncated_count != '1) truncated_count <= truncated_count + 8'd1;
          end else begin
            idle_cycles <= idle_cycles + 12'd1;
          end

        ACCESS:
          if (cross_start) parse_state <= WAIT;

        default: ;
      endcase

      if (result_valid) begin
        if (access_counted && in_reset_count != '1) in_reset_count <= in_reset_count + 8'd1;
        if (!stopped && result_status != STATUS_DONE) begin
          stopped      <= 1'b1;
          final_status <= result_status;
        end
        if (command == 8'h03) address <= address + 16'd4;
        words_left <= words_left - 17'd1;
        if (command == 8'h01 || command == 8'h02) parse_state <= FINISH;
        else if (words_left == 17'd1)             parse_state <= RESULT;
        else                                      parse_state <= ACCESS;
      end

      if (parse_state == RESULT && sender_free) parse_state <= FINISH;
      if (parse_state == FINISH && sender_free) parse_state <= CMD;
    end

  // CROSSING
  toe_usb_cross crossing (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .eng_stopped(eng_stopped),
    .ready(cross_ready), .start(cross_start), .write(is_write), .address(address),
    .write_data(arguments[47:16]), .done(cross_done), .read_data(cross_data), .status(cross_status),
    .request(),
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .kept_rst_n(kept_rst_n), .lock_ok(lock_ok),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write), .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status));

endmodule
