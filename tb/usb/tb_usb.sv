// Unit testbench of the USB bridge with its own chip driver, register file model and reset sequencer.
`timescale 1ps/1ps
module tb_usb;

  localparam int USB_HALF = 8333;
  localparam int ENG_HALF = 10000;
  localparam int REF_HALF = 20000;

  // CLOCKS
  logic usb_clk = 1'b0, eng_clk = 1'b0, ref_clk = 1'b0;
  bit   usb_running = 1'b1;

  bit   eng_running = 1'b1;

  always begin
    #(ENG_HALF);
    if (eng_running || eng_clk) eng_clk = !eng_clk;
  end
  always #(REF_HALF) ref_clk = !ref_clk;
  always begin
    #(USB_HALF);
    if (usb_running || usb_clk) usb_clk = !usb_clk;
  end

  // CHECK COUNTS
  int passed = 0, failed = 0, errors = 0;
  string test_name = "";

  task automatic error(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t [%s] %s", $time, test_name, what);
  endtask

  // RESET SEQUENCER STAND-IN
  logic       ref_rst_n = 1'b0;
  logic       usb_stopped;
  logic [5:0] reset_request;
  bit         force_usb_reset = 1'b0;
  bit         eng_hold = 1'b1;
  logic [5:0] other_domains = '0;          // ref, mem, tx and rx bits shown in domain status
  logic [1:0] usb_request_synced = '0;
  logic       usb_cause;
  logic       usb_hold = 1'b1;
  int         usb_quiet = 0;
  logic [1:0] usb_sync = '0, eng_sync = '0, kept_sync = '0;
  logic       usb_rst_n, eng_rst_n, kept_rst_n;
  logic       lock_ok = 1'b1;
  logic [5:0] domain_in_reset;

  always @(posedge ref_clk) usb_request_synced <= {usb_request_synced[0], reset_request[5]};
  assign usb_cause = usb_stopped || usb_request_synced[1] || force_usb_reset;

  // Each reset is held for 16 ref cycles after its cause clears, and it is
  // asserted and released through two flops of its own clock, as the
  // sequencer does. Only a loss of lock asserts at once, and a stopped
  // usb_clk asserts the usb reset on the first edges after it returns.
  always @(posedge ref_clk)
    if (usb_cause) begin
      usb_hold  <= 1'b1;
      usb_quiet <= 0;
    end else if (usb_quiet < 16) usb_quiet <= usb_quiet + 1;
    else usb_hold <= 1'b0;

  always @(posedge usb_clk)
    usb_sync <= {usb_sync[0], !usb_hold};

  always @(posedge eng_clk or negedge lock_ok)
    if (!lock_ok) eng_sync <= '0;
    else          eng_sync <= {eng_sync[0], !eng_hold};

  always @(posedge eng_clk) kept_sync <= {kept_sync[0], ref_rst_n && lock_ok};

  assign usb_rst_n  = usb_sync[1];
  assign eng_rst_n  = eng_sync[1];
  assign kept_rst_n = kept_sync[1];
  assign domain_in_reset = {!usb_rst_n, other_domains[4], other_domains[3], other_domains[2], !eng_rst_n, other_domains[0]};

  // DUT
  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  logic        bus_valid, bus_write, bus_done, bus_kept_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [2:0]  bus_status;

  toe_usb dut (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .domain_in_reset(domain_in_reset), .lock_ok(lock_ok), .reset_request(reset_request),
    .eng_clk(eng_clk), .eng_rst_n(eng_rst_n), .kept_rst_n(kept_rst_n),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_kept_write(bus_kept_write), .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status));

  toe_usb_monitor monitor (.ref_clk(ref_clk), .ref_rst_n(ref_rst_n), .usb_clk(usb_clk), .usb_stopped(usb_stopped));

  usb_chip chip (
    .clk(usb_clk), .enabled(1'b1), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .fpga_drive(!dut.data_pin[0].release_q));

  // REGISTER FILE MODEL
  // Registers from 0x020 to 0x3FC exist. 0x08C answers busy while busy_flag
  // is set, and 0x254 returns a new word on every read. The kept registers
  // 0x028 and 0x02C load on the bus_valid edge, as the register file's do,
  // and only kept_rst_n clears them.
  logic [31:0] registers [256];            // 0x000 to 0x3FC by word
  bit          busy_flag = 1'b0;
  int          latency_min = 0, latency_max = 3;
  int          latency_left = 0;
  bit          pending = 1'b0;
  logic [15:0] pending_addr;
  logic [31:0] pending_data;
  bit          pending_write;
  logic [31:0] trace_word = 32'h7000_0000;
  bit          wrong_data = 1'b0;           // the model answers a read with a flipped bit
  int          accesses = 0;
  logic [15:0] log_addr [$];               // writes carried out, in order
  logic [31:0] log_data [$];
  longint      eng_release_time = 0;
  longint      first_access_after_reset = -1;

  initial foreach (registers[index]) registers[index] = '0;

  function automatic bit has_register(input logic [15:0] addr);
    return addr >= 16'h0020 && addr < 16'h0400 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_kept(input logic [15:0] addr);
    return addr == 16'h0028 || addr == 16'h002C;
  endfunction

  assign bus_kept_write = bus_write && is_kept(bus_addr);

  always @(posedge eng_clk)
    if (!kept_rst_n) begin
      registers[10] = 32'h0010_0005;
      registers[11] = 32'h0000_0000;
    end

  always @(posedge eng_rst_n) eng_release_time = $time;

  always @(posedge eng_clk or negedge eng_rst_n)
    if (!eng_rst_n) begin
      pending   <= 1'b0;
      bus_done  <= 1'b0;
      bus_rdata <= '0;
      bus_status <= '0;
    end else begin
      bus_done <= 1'b0;
      if (bus_valid) begin
        if (pending) error("second access before bus_done");
        if (^{bus_write, bus_addr} === 1'bx || (bus_write && ^bus_wdata === 1'bx)) error("unknown bus request");
        accesses++;
        if (first_access_after_reset < 0) first_access_after_reset = ($time - eng_release_time) / (2 * ENG_HALF);
        pending       <= 1'b1;
        pending_addr  <= bus_addr;
        pending_data  <= bus_wdata;
        pending_write <= bus_write;
        latency_left  <= $urandom_range(latency_max, latency_min);
        if (bus_write && is_kept(bus_addr) && kept_rst_n) begin
          registers[bus_addr[9:2]] = bus_wdata;
          log_addr.push_back(bus_addr);
          log_data.push_back(bus_wdata);
        end
      end
      if (pending && (bus_addr != pending_addr || bus_write != pending_write || bus_wdata != pending_data))
        error("bus request changed before bus_done");
      if (pending && !bus_done) begin
        if (latency_left > 0) latency_left <= latency_left - 1;
        else begin
          pending  <= 1'b0;
          bus_done <= 1'b1;
          if (!has_register(pending_addr)) begin
            bus_status <= 3'd3;
            bus_rdata  <= '0;
          end else if (pending_addr == 16'h008C && pending_write && busy_flag) begin
            bus_status <= 3'd2;
            bus_rdata  <= '0;
          end else begin
            bus_status <= 3'd0;
            if (pending_write) begin
              if (!is_kept(pending_addr)) begin
                registers[pending_addr[9:2]] = pending_data;
                log_addr.push_back(pending_addr);
                log_data.push_back(pending_data);
              end
              bus_rdata <= '0;
            end else if (pending_addr == 16'h0254) begin
              bus_rdata  <= trace_word;
              trace_word = trace_word + 1;
            end else begin
              bus_rdata <= registers[pending_addr[9:2]] ^ (wrong_data ? 32'h1 : 32'h0);
            end
          end
        end
      end
    end

  // ANSWER IN RESET
  // The eng side answers a request itself while the eng domain is in reset,
  // so a request still up when the reset begins must be answered and
  // withdrawn within 16 ref cycles, the shortest eng reset.
  longint eng_reset_start = -1;
  int     answer_bound_failures = 0;

  always @(negedge eng_rst_n) eng_reset_start = $time;

  always @(posedge ref_clk)
    if (!eng_rst_n && eng_reset_start >= 0 && dut.logic_core.crossing.request === 1'b1
        && $time - eng_reset_start >= 16 * 2 * REF_HALF) begin
      answer_bound_failures++;
      error("request not answered within 16 ref cycles of the eng reset");
    end

  // RECEIVE FIFO BOUND
  always @(posedge usb_clk)
    if (dut.logic_core.rx_push && dut.logic_core.rx_count == 4'd8 && !dut.logic_core.rx_pop)
      error("byte pushed into a full receive FIFO");

  // HOST SIDE
  task send(input byte unsigned bytes []);
    foreach (bytes[index]) chip.to_fpga.push_back(bytes[index]);
  endtask

  task get_byte(output byte unsigned value, input int timeout_us = 200);
    longint limit;
    limit = $time + longint'(timeout_us) * 1000000;
    while (chip.from_fpga.size() == 0 && $time < limit) @(posedge ref_clk);
    if (chip.from_fpga.size() == 0) begin
      error("reply byte missing");
      value = 8'h00;
    end else value = chip.from_fpga.pop_front();
  endtask

  task expect_bytes(input byte unsigned bytes [], input string what, input int timeout_us = 200);
    byte unsigned value;
    foreach (bytes[index]) begin
      get_byte(value, timeout_us);
      if (value !== bytes[index]) begin
        error($sformatf("%s: byte %0d is %02h, expected %02h", what, index, value, bytes[index]));
        return;
      end
    end
  endtask

  function automatic logic [31:0] expected_register(input logic [15:0] addr);
    if (addr == 16'h0000) return 32'h544F_4501;
    if (addr == 16'h0004) return {26'd0, domain_in_reset};
    if (addr < 16'h0020) return 32'd0;
    return registers[addr[9:2]];
  endfunction

  task automatic write_register(input logic [15:0] addr, input logic [31:0] value, input byte unsigned status = 0);
    send('{8'h01, addr[7:0], addr[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
    expect_bytes('{8'h81, status}, $sformatf("write %04h", addr));
  endtask

  task automatic read_register(input logic [15:0] addr, input logic [31:0] value, input byte unsigned status = 0);
    send('{8'h02, addr[7:0], addr[15:8]});
    expect_bytes('{8'h82, value[7:0], value[15:8], value[23:16], value[31:24], status}, $sformatf("read %04h", addr));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value, output byte unsigned status);
    byte unsigned head, part;
    send('{8'h02, addr[7:0], addr[15:8]});
    get_byte(head);
    if (head != 8'h82) error($sformatf("read %04h: header %02h", addr, head));
    value = '0;
    for (int index = 0; index < 4; index++) begin
      get_byte(part);
      value[8*index +: 8] = part;
    end
    get_byte(status);
  endtask

  // Expected words of the next block read.
  logic [31:0] words [$];

  task check_block(input byte unsigned command, input logic [15:0] addr, input int count,
                             input byte unsigned status, input int timeout_us = 2000);
    byte unsigned bytes [];
    int total;
    total = words.size();
    bytes = new [total * 4 + 2];
    bytes[0] = command | 8'h80;
    foreach (words[index]) begin
      logic [31:0] word;
      word = words[index];
      for (int part = 0; part < 4; part++) bytes[1 + 4*index + part] = word[8*part +: 8];
    end
    bytes[total * 4 + 1] = status;
    send('{command, addr[7:0], addr[15:8], count[7:0], count[15:8]});
    expect_bytes(bytes, $sformatf("block %02h at %04h", command, addr), timeout_us);
  endtask

  task automatic usb_cycles(input int count);
    repeat (count) @(posedge usb_clk);
  endtask

  task automatic drain(input int quiet_us = 10);
    longint last = $time;
    while ($time - last < longint'(quiet_us) * 1000000) begin
      @(posedge ref_clk);
      if (chip.from_fpga.size() != 0) begin
        void'(chip.from_fpga.pop_front());
        last = $time;
      end
    end
  endtask

  task automatic eng_reset(input int ref_cycles);
    @(posedge ref_clk) eng_hold = 1'b1;
    repeat (ref_cycles) @(posedge ref_clk);
    eng_hold = 1'b0;
  endtask

  `include "tb_usb_tests.svh"

endmodule
