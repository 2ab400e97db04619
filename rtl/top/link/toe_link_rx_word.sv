// Word alignment, link-layer decode and receive FIFO writes, in rx_sclk.
module toe_link_rx_word
  import toe_pkg::*;
  import toe_link_pkg::*;
(
  input  logic        clk,               // rx_sclk
  input  logic        rst_n,             // rx reset, released on clk
  input  logic [35:0] nibbles,
  input  logic        trained,
  input  logic [7:0]  lanes_found,
  output logic        retrain,
  output logic        aligned,
  // lane check
  output logic [15:0] lane_slips,        // lane L in [2L+1:2L]: 0 none, 1 one bit early, 2 one bit late
  output logic [7:0]  failed_lanes,      // without a match at the last failed attempt
  output logic        check_failed,      // fourth failed attempt of a training
  output logic        peer_training,
  input  logic        accept,            // synchronized: link control asks for messages
  output logic        accepting,         // returned to link control as its acknowledgement
  // receive FIFO
  input  logic        clear_request,     // from the eng side, not yet synchronized
  output logic [1:0]  clear_state,
  output logic        ram_write,
  output logic [RX_ADDR_BITS-1:0] ram_address,
  output logic [65:0] ram_data,
  output logic [15:0] commit_gray,
  output logic [15:0] commit_words,
  // link-layer words
  output logic        train_seen,
  output logic        linkup_seen,
  output logic        credit_seen,
  output logic [63:0] linkup_word,       // last LINKUP
  output logic [31:0] credit_word        // ack and limit of the last CREDIT
);

  // ALIGNMENT
  // Each lane keeps its last twelve bits, oldest in bit 0. A word ends in
  // the newest nibble at offset `offset`, so its bit time t is bit
  // 1 + offset + t of the lane's shift register. A data lane slipped by one
  // bit takes bit time t from bit offset + t (early) or 2 + offset + t
  // (late), where bit 12 is the oldest bit of the nibble arriving now.
  logic [3:0]  frame_match;
  logic        slot, word_phase;
  logic        checking;
  logic [1:0]  offset, hunt_offset;
  logic [2:0]  hunt_count;
  logic [7:0]  hunt_time;
  logic [2:0]  lane_shift[DATA_LANES];   // 1 + offset + slip

  // The frame compares are registered from the shift register's next value,
  // so they stay in step with it. `next_start` tells whether the four bits
  // after a word at that offset begin the next frame pattern.
  logic [11:0] shifter[RX_LANES];
  logic [11:0] frame_next;
  logic [3:0]  next_start;

  assign frame_next = {nibbles[4*FRAME_LANE +: 4], shifter[FRAME_LANE][11:4]};

  // `frame_at_offset` is frame_match[offset] compared ahead of the
  // register, to keep the offset's select off the alignment decision. It
  // lags a change of offset by a cycle, which is never a word end.
  logic frame_at_offset;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < RX_LANES; lane++)
      shifter[lane] <= {nibbles[4*lane +: 4], shifter[lane][11:4]};
    for (int k = 0; k < 4; k++) begin
      frame_match[k] <= (frame_next[k + 1 +: 8] == 8'b0000_1111);
      next_start[k]  <= (frame_next[k + 5 +: 4] == 4'b1111);
    end
    frame_at_offset <= (frame_next[int'(offset) + 1 +: 8] == 8'b0000_1111);
  end

  logic word_end;
  assign word_end = (slot == word_phase);

  // LANE CHECK COMPARES
  // Bit times 0 to 6 of TRAIN and CHECK, the same on every lane. Bit time 7
  // carries part of the opcode and is left out. Like the frame compares, a
  // lane's three windows are registered from the shift register's next
  // value. A window at 1 + offset + slip never reaches bit 12.
  localparam logic [6:0] PATTERN = {TRAIN_WORD[48], TRAIN_WORD[40], TRAIN_WORD[32], TRAIN_WORD[24],
                                    TRAIN_WORD[16], TRAIN_WORD[8], TRAIN_WORD[0]};

  logic [11:0] data_next[DATA_LANES];
  logic [2:0]  word_match[DATA_LANES];   // slips -1, 0 and +1

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_next
    assign data_next[lane] = {nibbles[4*lane +: 4], shifter[lane][11:4]};
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < DATA_LANES; lane++)
      for (int slip = 0; slip < 3; slip++)
        word_match[lane][slip] <= (data_next[lane][int'(offset) + slip +: 7] == PATTERN);

  // The lane check judges every word whose frame bits match at its word
  // end, and registers the result. The attempt acts on it a cycle later, so
  // a passing attempt sets the slips and the alignment before the next word.
  // The attempt's flags and counts are loaded while the check is not
  // running, which keeps them off the alignment decision.
  logic [2:0] flags[DATA_LANES];
  logic [2:0] passed[DATA_LANES];
  logic [7:0] lane_passed;
  logic [1:0] half_passed;               // lanes 0 to 3, lanes 4 to 7
  logic       check_word, last_check_word;
  logic       check_passes, attempt_fails;
  logic [4:0] check_words;
  logic [1:0] attempts;
  logic [2:0] shift_early, shift_middle, shift_late;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      passed[lane]      <= flags[lane] & word_match[lane];
      lane_passed[lane] <= (flags[lane] & word_match[lane]) != '0;
    end
    half_passed     <= '1;
    for (int lane = 0; lane < DATA_LANES; lane++)
      if ((flags[lane] & word_match[lane]) == '0) half_passed[lane / 4] <= 1'b0;
    shift_early     <= 3'(offset);
    shift_middle    <= 3'(offset) + 3'd1;
    shift_late      <= 3'(offset) + 3'd2;
  end

  assign check_passes  = checking && last_check_word && half_passed == '1;
  assign attempt_fails = checking && last_check_word && half_passed != '1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_word      <= 1'b0;
      last_check_word <= 1'b0;
      check_words     <= '0;
      attempts        <= '0;
      for (int lane = 0; lane < DATA_LANES; lane++)
        flags[lane] <= '0;
    end else begin
      check_word      <= checking && word_end && frame_at_offset;
      last_check_word <= checking && word_end && frame_at_offset && check_words == '1;
      if (!checking) begin
        check_words <= '0;
        attempts    <= '0;
      end else if (check_word) begin
        check_words <= check_words + 5'd1;
        if (attempt_fails) attempts <= attempts + 2'd1;
      end
      for (int lane = 0; lane < DATA_LANES; lane++)
        if (!checking || attempt_fails) flags[lane] <= {3{lanes_found[lane]}};
        else if (check_word)           flags[lane] <= passed[lane];
    end

  // SLIPS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_slips <= '0;
      for (int lane = 0; lane < DATA_LANES; lane++)
        lane_shift[lane] <= 3'd1;
    end else if (!trained) begin
      lane_slips <= '0;
    end else if (!aligned && !checking) begin
      for (int lane = 0; lane < DATA_LANES; lane++)
        lane_shift[lane] <= 3'(hunt_offset) + 3'd1;
    end else if (check_passes) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        lane_shift[lane] <= passed[lane][1] ? shift_middle : passed[lane][0] ? shift_early : shift_late;
        lane_slips[2*lane +: 2] <= passed[lane][1] ? 2'd0 : passed[lane][0] ? 2'd1 : 2'd2;
      end
    end

  // ALIGNMENT AND ATTEMPTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot         <= 1'b0;
      word_phase   <= 1'b0;
      offset       <= '0;
      hunt_offset  <= '0;
      hunt_count   <= '0;
      hunt_time    <= '0;
      aligned      <= 1'b0;
      checking     <= 1'b0;
      retrain      <= 1'b0;
      check_failed <= 1'b0;
      failed_lanes <= '0;
    end else begin
      slot         <= ~slot;
      retrain      <= 1'b0;
      check_failed <= 1'b0;
      if (!trained) begin
        aligned    <= 1'b0;
        checking   <= 1'b0;
        hunt_count <= '0;
        hunt_time  <= '0;
      end else if (aligned) begin
        if (word_end && !frame_at_offset) begin
          aligned <= 1'b0;
          retrain <= 1'b1;
        end
      end else if (checking) begin
        if (word_end && !frame_at_offset) begin
          checking <= 1'b0;
          retrain  <= 1'b1;
        end else if (check_passes) begin
          aligned      <= 1'b1;
          checking     <= 1'b0;
          failed_lanes <= '0;
        end else if (attempt_fails) begin
          failed_lanes <= ~lane_passed;
          if (attempts == 2'd3) begin
            checking     <= 1'b0;
            retrain      <= 1'b1;
            check_failed <= 1'b1;
          end
        end
      end else begin
        hunt_time <= hunt_time + 8'd1;
        if (hunt_time == '1) retrain <= 1'b1;
        if (hunt_count == '0) begin
          if (frame_match != '0) begin
            hunt_count <= 3'd1;
            word_phase <= slot;
            hunt_offset <= frame_match[0] ? 2'd0 : frame_match[1] ? 2'd1 :
                           frame_match[2] ? 2'd2 : 2'd3;
          end
        end else if (word_end) begin
          if (!frame_match[hunt_offset]) hunt_count <= '0;
          else if (hunt_count == 3'd4) begin
            aligned    <= !LANE_CHECK;
            checking   <= LANE_CHECK;
            hunt_count <= '0;
            offset     <= hunt_offset;
          end else hunt_count <= hunt_count + 3'd1;
        end
      end
    end

  // WORD
  logic [63:0] word;
  logic        word_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) word_valid <= 1'b0;
    else        word_valid <= aligned && word_end && frame_at_offset;

  // The word has no reset, which keeps 64 flops off the rx reset net.
  logic [12:0] extended[DATA_LANES];

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_extended
    assign extended[lane] = {nibbles[4*lane], shifter[lane]};
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < DATA_LANES; lane++)
      for (int t = 0; t < 8; t++)
        word[8*t + lane] <= extended[lane][int'(lane_shift[lane]) + t];

  // DECODE
  // Link-layer words are recognised only where a message header may start,
  // because the later words of a POST carry arbitrary data.
  logic [1:0] remaining;                 // words still due in the current message
  logic       message_kept;
  logic [3:0] opcode;
  logic       header, is_long, is_drop, is_engine;
  logic       fifo_open, fifo_clear;
  logic       write_word, last_word, drop_partial;

  // Acceptance is registered, a cycle late. When the FIFO closes, the clear
  // that follows at once blocks any write in that cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) accepting <= 1'b0;
    else        accepting <= accept && fifo_open;

  assign opcode    = word[63:60];
  assign header    = word_valid && (remaining == '0);
  assign is_long   = (opcode == OP_POST);
  assign is_engine = (opcode == OP_INC) || (opcode == OP_POST) || (opcode == OP_READ) || (opcode == OP_CANCEL);
  assign is_drop   = !is_engine && opcode != OP_IDLE && opcode != OP_CREDIT &&
                     opcode != OP_LINKUP && opcode != OP_TRAIN && opcode != OP_CHECK;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remaining    <= '0;
      message_kept <= 1'b0;
      train_seen   <= 1'b0;
      linkup_seen  <= 1'b0;
      credit_seen  <= 1'b0;
      linkup_word  <= '0;
      credit_word  <= '0;
      peer_training <= 1'b1;
    end else begin
      train_seen  <= header && opcode == OP_TRAIN;
      linkup_seen <= header && opcode == OP_LINKUP;
      credit_seen <= header && opcode == OP_CREDIT;
      if (header && opcode == OP_LINKUP) linkup_word <= word;
      if (header && opcode == OP_CREDIT) credit_word <= word[31:0];

      if (!aligned || (header && opcode == OP_TRAIN))
        peer_training <= 1'b1;
      else if (header && (opcode == OP_CHECK || opcode == OP_LINKUP || opcode == OP_CREDIT))
        peer_training <= 1'b0;

      if (!aligned) remaining <= '0;
      else if (header) begin
        message_kept <= accepting;
        if (is_long) remaining <= 2'd3;
      end else if (word_valid) remaining <= remaining - 2'd1;
    end

  assign write_word   = header ? (is_engine || is_drop) && accepting
                               : word_valid && message_kept;
  assign last_word    = header ? !is_long : (remaining == 2'd1);
  assign drop_partial = !rst_n || !aligned;

  // RECEIVE FIFO WRITE SIDE
  // These flops are outside the rx reset: a reset or a clock loss drops only
  // the partial message, and the committed count that the eng side reads and
  // acknowledges survives it. Only the clear handshake from the eng side
  // empties the FIFO.
  //
  // A message is committed only if the frame lane starts the next pattern
  // right after its last word. A transmitter in reset drives every lane low,
  // which matches the second half of the frame pattern, so a last word cut in
  // its second half would otherwise pass its own frame check and commit
  // corrupted. The commit and the block RAM write of the last word take the
  // same edge.
  logic [RX_ADDR_BITS-1:0] write_address, commit_address, held_address, next_commit_address;
  logic [15:0] commit_count;
  logic [2:0]  held_length;
  logic        confirm, commit_next;

  initial begin
    write_address  = '0;
    commit_address = '0;
    held_address   = '0;
    commit_count   = '0;
    commit_gray    = '0;
    commit_words   = '0;
    held_length    = '0;
    commit_next    = 1'b0;
    ram_write      = 1'b0;
  end

  toe_link_clear_rsp clear_response (
    .clk(clk), .rst_n(1'b1), .request(clear_request), .boundary(1'b1),
    .clear(fifo_clear), .state(clear_state), .open(fifo_open), .closing());

  assign confirm             = aligned && next_start[offset];
  assign next_commit_address = commit_next ? held_address : commit_address;

  always_ff @(posedge clk)
    if (fifo_clear) begin
      write_address  <= '0;
      commit_address <= '0;
      commit_count   <= '0;
      commit_gray    <= '0;
      commit_words   <= '0;
      commit_next    <= 1'b0;
      ram_write      <= 1'b0;
    end else begin
      ram_write   <= write_word && !drop_partial;
      commit_next <= write_word && last_word && confirm && !drop_partial;

      if (word_valid && rst_n) begin
        held_address <= write_address + 1'b1;
        held_length  <= header ? 3'd1 : 3'd4;
      end

      if (commit_next) begin
        commit_count   <= commit_count + 16'd1;
        commit_gray    <= gray16(commit_count + 16'd1);
        commit_words   <= commit_words + 16'(held_length);
        commit_address <= held_address;
      end
      if (drop_partial || !fifo_open) write_address <= next_commit_address;
      else if (write_word)            write_address <= write_address + 1'b1;
    end

  always_ff @(posedge clk) begin
    ram_address <= write_address;
    ram_data    <= {is_drop && header, is_long && header, word};
  end

endmodule
