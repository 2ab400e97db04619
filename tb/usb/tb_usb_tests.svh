// TESTS
string only_test = "";

task automatic test_local;
  logic [31:0] value;
  byte unsigned status;
  other_domains = 6'b01_1101;
  usb_cycles(8);
  read_register(16'h0000, 32'h544F_4501);
  read_register(16'h0004, {26'd0, domain_in_reset});
  read_register(16'h0008, 32'd0);
  read_register(16'h0010, 32'd0, 3);
  read_register(16'h0001, 32'd0, 3);
  read_value(16'h000C, value, status);
  if (status != 0) error("bridge errors read failed");
  other_domains = '0;
endtask

task automatic test_noop;
  send('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
  read_register(16'h0000, 32'h544F_4501);
  usb_cycles(200);
  if (chip.from_fpga.size() != 0) error("reply to a no-operation byte");
endtask

task automatic test_bus;
  write_register(16'h0028, 32'h0010_0005);
  read_register(16'h0028, 32'h0010_0005);
  write_register(16'h0100, 32'hDEAD_BEEF);
  write_register(16'h0104, 32'h0123_4567);
  read_register(16'h0100, 32'hDEAD_BEEF);
  read_register(16'h0104, 32'h0123_4567);
  write_register(16'h07F0, 32'h1, 3);
  read_register(16'h07F0, 32'h0, 3);
  busy_flag = 1'b1;
  write_register(16'h008C, 32'h1, 2);
  busy_flag = 1'b0;
  write_register(16'h008C, 32'h1, 0);
endtask

task automatic test_block;
  for (int index = 0; index < 6; index++) registers[16 + index] = 32'hB000_0000 + index;
  words = {};
  for (int index = 0; index < 6; index++) words.push_back(32'hB000_0000 + index);
  check_block(8'h03, 16'h0040, 6, 0);

  words = {};
  for (int index = 0; index < 5; index++) words.push_back(trace_word + index);
  check_block(8'h04, 16'h0254, 5, 0);

  // 0x3F0 to 0x3FC exist, 0x400 does not: zeros from there and status 3
  for (int index = 0; index < 4; index++) registers[252 + index] = 32'hC000_0000 + index;
  words = {};
  for (int index = 0; index < 4; index++) words.push_back(32'hC000_0000 + index);
  repeat (4) words.push_back(32'd0);
  check_block(8'h03, 16'h03F0, 8, 3);

  words = '{32'h544F_4501, {26'd0, domain_in_reset}, 32'd0, 32'd0, 32'd0};
  words[3] = expected_register(16'h000C);
  check_block(8'h03, 16'h0000, 5, 3);
endtask

task automatic test_block_long;
  words = {};
  for (int index = 0; index < 65536; index++) words.push_back(32'h544F_4501);
  check_block(8'h04, 16'h0000, 0, 0, 100000);
endtask

task automatic test_unknown;
  logic [31:0] count_before, count_after;
  byte unsigned status;
  read_value(16'h000C, count_before, status);
  send('{8'h07});
  expect_bytes('{8'hFF, 8'h07, 8'h04}, "unknown 07");
  send('{8'hFF, 8'h00, 8'h80});
  expect_bytes('{8'hFF, 8'hFF, 8'h04, 8'hFF, 8'h80, 8'h04}, "unknown FF and 80");
  read_value(16'h000C, count_after, status);
  if (count_after[7:0] != count_before[7:0] + 3) error($sformatf("unknown count %0d, expected %0d", count_after[7:0], count_before[7:0] + 3));
endtask

task automatic test_truncate;
  logic [31:0] count_before, count_after;
  byte unsigned status, value;
  int read_before;
  longint sent_at, reply_at;
  read_value(16'h000C, count_before, status);
  read_before = chip.bytes_read;
  send('{8'h02, 8'h40});
  while (chip.bytes_read < read_before + 2) @(posedge usb_clk);
  sent_at = $time;
  get_byte(value, 100);
  reply_at = $time;
  if (value != 8'hFE) error($sformatf("truncation reply %02h", value));
  expect_bytes('{8'h02, 8'h05}, "truncation reply");
  $display("  truncation reply after %0d usb cycles", (reply_at - sent_at) / (2 * USB_HALF));
  if ((reply_at - sent_at) / (2 * USB_HALF) < 4096) error("truncated before 4,096 cycles");
  if ((reply_at - sent_at) / (2 * USB_HALF) > 4096 + 40) error("truncated late");
  // the late byte is a new command
  send('{8'h00});
  read_value(16'h000C, count_after, status);
  if (count_after[15:8] != count_before[15:8] + 1) error("truncated count not raised");
endtask

task automatic test_domain_reset;
  int high_cycles = 0;
  read_register(16'h0008, 32'd0);
  fork
    write_register(16'h0008, 32'h0000_000C);
    begin
      wait (reset_request[2] === 1'b1);
      while (reset_request[2] === 1'b1) begin
        @(negedge usb_clk);
        if (reset_request[2] === 1'b1) high_cycles++;
      end
    end
  join
  if (reset_request[3] !== 1'b0) error("request bit 3 still set");
  $display("  reset request held for %0d usb cycles", high_cycles);
  if (high_cycles != 32) error($sformatf("reset request held %0d cycles, expected 32", high_cycles));
  read_register(16'h0008, 32'd0);
endtask

task automatic test_backpressure;
  chip.stall_percent = 5;
  chip.stall_max = 300;
  words = {};
  for (int index = 0; index < 100; index++) words.push_back(trace_word + index);
  check_block(8'h04, 16'h0254, 100, 0);
  for (int index = 0; index < 20; index++) begin
    write_register(16'h0200 + 4*index, 32'hE000_0000 + index);
    read_register(16'h0200 + 4*index, 32'hE000_0000 + index);
  end
  chip.stall_percent = 0;
endtask

byte unsigned expected [$];

task automatic test_burst;
  expected = {};
  latency_min = 20;
  latency_max = 60;
  for (int index = 0; index < 30; index++) begin
    logic [15:0] addr = 16'h0300 + 16'(4 * (index % 8));
    logic [31:0] value = 32'hF000_0000 + index;
    send('{8'h01, addr[7:0], addr[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
    expected.push_back(8'h81);
    expected.push_back(8'h00);
    send('{8'h02, addr[7:0], addr[15:8], 8'h00});
    expected.push_back(8'h82);
    for (int part = 0; part < 4; part++) expected.push_back(value[8*part +: 8]);
    expected.push_back(8'h00);
  end
  foreach (expected[index]) begin
    byte unsigned value;
    get_byte(value);
    if (value != expected[index]) begin
      error($sformatf("burst byte %0d is %02h, expected %02h", index, value, expected[index]));
      break;
    end
  end
  latency_min = 0;
  latency_max = 3;
endtask

task automatic test_eng_reset_access;
  logic [31:0] count_before, count_after;
  byte unsigned status;
  int count;
  read_value(16'h000C, count_before, status);

  // reset in the middle of an access
  latency_min = 300;
  latency_max = 300;
  count = accesses;
  send('{8'h01, 8'h3C, 8'h00, 8'h01, 8'h00, 8'hA5, 8'hA5});
  wait (accesses == count + 1);
  eng_reset(16);
  expect_bytes('{8'h81, 8'h01}, "write cut by the eng reset");
  latency_min = 0;
  latency_max = 3;

  // accesses while the eng domain is in reset
  fork
    eng_reset(400);
    begin
      repeat (4) @(posedge ref_clk);
      read_register(16'h0040, 32'd0, 1);
      words = '{32'd0, 32'd0, 32'd0};
      check_block(8'h03, 16'h0040, 3, 1);
      read_register(16'h0000, 32'h544F_4501);
    end
  join
  usb_cycles(400);
  foreach (log_addr[index])
    if (log_addr[index] == 16'h003C && log_data[index] == 32'hA5A5_0001) error("aborted write carried out");
  read_value(16'h000C, count_after, status);
  if (count_after[23:16] != count_before[23:16] + 3) error($sformatf("status 1 count %0d, expected %0d", count_after[23:16], count_before[23:16] + 3));
  write_register(16'h003C, 32'h1234_5678);
  read_register(16'h003C, 32'h1234_5678);
endtask

task automatic test_eng_first_cycle;
  int earliest = 1000;
  for (int offset = 0; offset < 24; offset++) begin
    logic [31:0] tag = 32'h5A00_0000 + offset;
    byte unsigned head, status;
    int found = 0;
    longint release_time;
    first_access_after_reset = -1;
    fork
      eng_reset(16);
      begin
        repeat (offset * 2 + 8) @(posedge usb_clk);
        send('{8'h01, 8'h44, 8'h00, tag[7:0], tag[15:8], tag[23:16], tag[31:24]});
      end
    join
    get_byte(head);
    get_byte(status);
    foreach (log_addr[index]) if (log_addr[index] == 16'h0044 && log_data[index] == tag) found++;
    if (head != 8'h81 || (status != 8'h00 && status != 8'h01)) error($sformatf("offset %0d: reply %02h %02h", offset, head, status));
    if (status == 0 && found != 1) error($sformatf("offset %0d: done but written %0d times", offset, found));
    if (status == 1 && found != 0) error($sformatf("offset %0d: status 1 but written", offset));
    if (status == 0 && first_access_after_reset >= 0 && first_access_after_reset < earliest) earliest = int'(first_access_after_reset);
  end
  $display("  earliest access: eng cycle %0d after the eng reset", earliest);
  // an access offered in the first eng cycle after the reset reaches the model
  if (earliest > 6) error("no access shortly after the eng reset");
endtask

longint stopped_after, back_after;
longint last_usb_rise = 0;

always @(posedge usb_clk) last_usb_rise = $time;

task automatic clock_stop(input int stop_ns);
  longint stop_time, restart_time;
  @(posedge usb_clk);
  #($urandom_range(2 * USB_HALF - 1));
  usb_running = 1'b0;
  #(2 * USB_HALF);
  stop_time = last_usb_rise;
  fork : watch
    begin wait (usb_stopped === 1'b1); stopped_after = $time - stop_time; end
    begin #(longint'(stop_ns) * 1000); stopped_after = -1; end
  join_any
  disable watch;
  #(longint'(stop_ns) * 1000 - ($time - stop_time));
  usb_running = 1'b1;
  restart_time = $time;
  wait (usb_stopped === 1'b0);
  back_after = $time - restart_time;
endtask

task automatic test_clock_stop;
  int count;
  byte unsigned value;
  int written;

  // detection and return on their own
  for (int trial = 0; trial < 8; trial++) begin
    clock_stop(5000);
    $display("  usb_stopped after %0d ns, cleared %0d ns after the restart", stopped_after / 1000, back_after / 1000);
    if (stopped_after < 2000000 || stopped_after > 2300000) error("usb_stopped outside 2.0 to 2.3 us");
    if (back_after < 2560000 || back_after > 3400000) error("usb_stopped cleared outside 2.56 to 3.4 us");
    wait (usb_rst_n === 1'b1);
  end

  // a short stop is not a loss
  usb_running = 1'b0;
  #(1800000);
  usb_running = 1'b1;
  if (usb_stopped !== 1'b0) error("1.8 us stop taken as a loss");
  usb_cycles(100);

  // stop in the middle of a command: the partial command is dropped
  count = chip.bytes_read;
  send('{8'h01, 8'h48, 8'h00});
  while (chip.bytes_read < count + 3) @(posedge usb_clk);
  clock_stop(5000);
  wait (usb_rst_n === 1'b1);
  send('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
  #(100000000);
  if (chip.from_fpga.size() != 0) error("reply after a command cut by a clock stop");
  drain(1);
  foreach (log_addr[index]) if (log_addr[index] == 16'h0048) error("write of a cut command carried out");
  read_register(16'h0000, 32'h544F_4501);

  // stop with a write in flight in the eng domain: it completes there
  latency_min = 400;
  latency_max = 400;
  count = accesses;
  send('{8'h01, 8'h4C, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44});
  wait (accesses == count + 1);
  clock_stop(4000);
  wait (usb_rst_n === 1'b1);
  latency_min = 0;
  latency_max = 3;
  drain(5);
  written = 0;
  foreach (log_addr[index]) if (log_addr[index] == 16'h004C && log_data[index] == 32'h4433_2211) written++;
  if (written != 1) error($sformatf("write in flight at the clock stop written %0d times", written));
  read_register(16'h004C, 32'h4433_2211);
  value = 0;
endtask

task automatic test_usb_reset_command;
  int strobes = 0;
  force_usb_reset = 1'b1;
  wait (usb_rst_n === 1'b0);
  send('{8'h02, 8'h00, 8'h00});
  repeat (200) begin
    @(posedge usb_clk);
    if (usb_rd_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_wr_n !== 1'b1 || dut.data_pin[3].release_q !== 1'b1) strobes++;
  end
  if (strobes != 0) error("pins active in the usb reset");
  if (chip.from_fpga.size() != 0) error("reply during the usb reset");
  force_usb_reset = 1'b0;
  expect_bytes('{8'h82, 8'h01, 8'h45, 8'h4F, 8'h54, 8'h00}, "command sent during the usb reset");
endtask

task automatic test_usb_self_reset;
  // the reply to a write that resets the usb domain may be cut
  send('{8'h01, 8'h08, 8'h00, 8'h20, 8'h00, 8'h00, 8'h00});
  wait (usb_rst_n === 1'b0);
  wait (usb_rst_n === 1'b1);
  drain(2);
  read_register(16'h000C, 32'd0);
endtask

// A usb reset, requested or from a stopped usb_clk, lands at every usb cycle
// from the last command byte to past the end of the access. The model checks
// that the bus request stays put until bus_done, and a write sent as soon as
// the usb domain is back must wait for the old access and then be carried out.
int reset_after_issue = 0, reset_before_issue = 0;

task automatic usb_reset_during_access(input int offset, input bit stop_clock);
  logic [31:0] first_tag, second_tag;
  int count, issued, first_written, second_written;
  first_tag  = 32'h6100_0000 + offset + (stop_clock ? 32'h1000 : 32'h0);
  second_tag = first_tag ^ 32'h00FF_0000;
  latency_min = stop_clock ? 400 : 40;
  latency_max = latency_min;
  count = accesses;
  chip.from_fpga.delete();

  send('{8'h01, 8'h50, 8'h00, first_tag[7:0], first_tag[15:8], first_tag[23:16], first_tag[31:24]});
  while (chip.to_fpga.size() != 0) @(posedge usb_clk);
  repeat (offset) @(posedge usb_clk);
  if (stop_clock) clock_stop(3000);
  else begin
    force_usb_reset = 1'b1;
    wait (usb_rst_n === 1'b0);
    force_usb_reset = 1'b0;
  end
  issued = accesses - count;
  if (issued != 0) reset_after_issue++;
  else             reset_before_issue++;
  wait (usb_rst_n === 1'b1);

  chip.from_fpga.delete();
  send('{8'h01, 8'h54, 8'h00, second_tag[7:0], second_tag[15:8], second_tag[23:16], second_tag[31:24]});
  expect_bytes('{8'h81, 8'h00}, $sformatf("offset %0d: write sent after the usb reset", offset), 40);
  latency_min = 0;
  latency_max = 3;
  read_register(16'h0054, second_tag);

  first_written = 0;
  second_written = 0;
  foreach (log_addr[index]) begin
    if (log_addr[index] == 16'h0050 && log_data[index] == first_tag) first_written++;
    if (log_addr[index] == 16'h0054 && log_data[index] == second_tag) second_written++;
  end
  if (first_written > 1 || (issued != 0 && first_written != 1))
    error($sformatf("offset %0d: write issued %0d times before the usb reset written %0d times",
                    offset, issued, first_written));
  if (second_written != 1)
    error($sformatf("offset %0d: write after the usb reset written %0d times", offset, second_written));
endtask

task automatic test_usb_reset_hold;
  for (int offset = 0; offset < 64; offset++) usb_reset_during_access(offset, 1'b0);
  for (int offset = 0; offset < 400; offset += 50) usb_reset_during_access(offset, 1'b1);
  $display("  usb reset after the access was issued %0d times, before it %0d times", reset_after_issue,
           reset_before_issue);
  if (reset_after_issue == 0 || reset_before_issue == 0) error("usb resets did not land on both sides of the issue");
endtask

// RUN
task automatic run(input string name);
  int errors_before = errors;
  if (only_test.len() != 0)
    if (only_test != name) return;
  test_name = name;
  $display("test %s", name);
  if (name == "local") test_local();
  else if (name == "noop") test_noop();
  else if (name == "bus") test_bus();
  else if (name == "block") test_block();
  else if (name == "block_long") test_block_long();
  else if (name == "unknown") test_unknown();
  else if (name == "truncate") test_truncate();
  else if (name == "domain_reset") test_domain_reset();
  else if (name == "backpressure") test_backpressure();
  else if (name == "burst") test_burst();
  else if (name == "eng_reset") test_eng_reset_access();
  else if (name == "eng_first_cycle") test_eng_first_cycle();
  else if (name == "clock_stop") test_clock_stop();
  else if (name == "usb_reset") test_usb_reset_command();
  else if (name == "usb_self_reset") test_usb_self_reset();
  else if (name == "usb_reset_hold") test_usb_reset_hold();
  else error("no such test");
  usb_cycles(50);
  if (chip.errors != 0) begin
    errors += chip.errors;
    chip.errors = 0;
  end
  if (errors == errors_before) passed++;
  else begin
    failed++;
    $display("FAIL %s", name);
  end
endtask

initial begin
  string fault;
  if (!$value$plusargs("only=%s", only_test)) only_test = "";
  if ($value$plusargs("fault=%s", fault)) begin
    if (fault == "reply_data")    chip.corrupt_reply = 1'b1;
    if (fault == "register_data") wrong_data = 1'b1;
    if (fault == "contention")    chip.drive_always = 1'b1;
  end
  repeat (4) @(posedge ref_clk);
  ref_rst_n = 1'b1;
  eng_hold = 1'b0;
  wait (usb_rst_n === 1'b1 && eng_rst_n === 1'b1);
  usb_cycles(10);

  run("local");
  run("noop");
  run("bus");
  run("block");
  if ($test$plusargs("long")) run("block_long");
  run("unknown");
  run("truncate");
  run("domain_reset");
  run("backpressure");
  run("burst");
  run("eng_reset");
  run("eng_first_cycle");
  run("clock_stop");
  run("usb_reset");
  run("usb_self_reset");
  run("usb_reset_hold");

  if (answer_bound_failures != 0) $display("answer bound missed %0d times", answer_bound_failures);
  $display("usb-test: %0d passed, %0d failed", passed, failed);
  if (failed != 0 || passed == 0) $fatal(1, "usb-test failed");
  $finish;
end

// The whole run has a time limit, so a hang fails.
initial begin
  #(longint'(400) * 1000000000);
  $display("usb-test: time limit reached");
  $fatal(1, "usb-test hung");
end
