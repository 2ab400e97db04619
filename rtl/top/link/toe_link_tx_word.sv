// Transmit word framer: picks each word and splits it into lane nibbles, in tx_sclk.
module toe_link_tx_word
  import toe_pkg::*;
  import toe_link_pkg::*;
(
  input  logic        clk,               // tx_sclk
  input  logic        rst_n,
  // from link control
  input  logic [1:0]  mode,
  input  logic        up,
  input  logic [7:0]  session,
  input  logic [7:0]  echo,
  input  logic        echo_valid,
  input  logic [TRY_BITS-1:0] try_number,
  input  logic [TRY_BITS-1:0] echo_try,
  input  logic [15:0] ack,
  input  logic [15:0] limit,
  // crossing FIFO
  output logic         fifo_read,
  input  logic [257:0] fifo_data,       // head entry
  input  logic         fifo_ready,
  input  logic         fifo_closing,
  output logic        boundary,
  // to the output cells
  output logic [35:0] nibbles
);

  // A word takes two cycles. The choice for the next word is made in the
  // second cycle of the current one, from flags registered in the first, so
  // the credit compare gets a cycle of its own. A message is popped whole
  // when it starts, and its later words come from `rest`.
  logic         phase;
  logic [63:0]  word;
  logic [1:0]   remaining;
  logic [191:0] rest;
  logic [257:0] head;
  logic         continuing;              // remaining != 0, held for the second cycle
  logic         advance;                 // rest and remaining step in the second cycle
  logic         credit_due, credit_sent, credit_changed;
  logic [3:0]   differs;                 // one bit per byte of ack and limit
  logic         credit_wanted, message_wanted;
  logic [15:0]  sent_ack, sent_limit;
  logic [5:0]   since_credit;
  logic         since_full;              // 64 words without a CREDIT, held until one is sent

  logic [63:0] linkup_word, credit_word;

  assign message_wanted = mode == MODE_RUN && fifo_ready;
  assign credit_wanted  = up && mode != MODE_TRAIN && (credit_changed || since_full);

  assign linkup_word = {OP_LINKUP, session, echo, echo_valid, up, try_number, echo_try, ack, limit};
  assign credit_word = {OP_CREDIT, 28'd0, ack, limit};

  // The FIFO may be cleared only in the first cycle of a word, when no
  // message can start. A message start is planned in the first cycle, never
  // in one that closes the FIFO, so the FIFO is still open when the start is
  // made in the second. A start planned just before the mode leaves RUN
  // still goes out whole, and link control accounts for it like any other
  // message on the wire.
  logic start, start_planned, start_wanted;

  assign boundary     = (remaining == '0) && !phase;
  assign start        = start_planned;
  assign start_wanted = message_wanted && !credit_wanted && remaining == '0 && !fifo_closing;

  assign fifo_read = phase && start_planned;

  // credit_due is set only when no message is under way and never together
  // with a start, so a CREDIT goes out in any second cycle that holds it
  // outside training.
  assign credit_sent = phase && credit_due && mode != MODE_TRAIN;

  always_ff @(posedge clk) if (!phase) head <= fifo_data;

  // MESSAGE WORDS
  // The enable of these 194 flops comes straight from a flop, because the
  // decode of remaining and start in front of it missed 200 MHz once placed.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rest      <= '0;
      remaining <= '0;
    end else if (advance) begin
      rest      <= continuing ? rest >> 64 : head[255:64];
      remaining <= continuing ? remaining - 2'd1 : head[257:256];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase          <= 1'b0;
      word           <= '0;
      continuing     <= 1'b0;
      advance        <= 1'b0;
      credit_due     <= 1'b0;
      sent_ack       <= '0;
      sent_limit     <= '0;
      since_credit   <= '0;
      since_full     <= 1'b0;
      start_planned  <= 1'b0;
      credit_changed <= 1'b0;
      differs        <= '0;
    end else begin
      phase <= ~phase;

      // The 32-bit compare is registered per byte, then ORed into
      // credit_changed. A CREDIT sent in this cycle carries the current
      // values, so nothing has changed after it. The compare still shows the
      // old values for one cycle after that, which falls in a second cycle of
      // a word, where nothing reads the flag.
      differs        <= {ack[15:8] != sent_ack[15:8], ack[7:0] != sent_ack[7:0],
                         limit[15:8] != sent_limit[15:8], limit[7:0] != sent_limit[7:0]};
      credit_changed <= !credit_sent && differs != '0;

      if (credit_sent) begin
        sent_ack   <= ack;
        sent_limit <= limit;
      end

      if (!phase) begin
        continuing    <= remaining != '0;
        advance       <= remaining != '0 || start_wanted;
        credit_due    <= credit_wanted && remaining == '0;
        start_planned <= start_wanted;
      end else begin
        advance       <= 1'b0;
        start_planned <= 1'b0;
        // The periodic request is held until a CREDIT goes out, because
        // one that falls inside a message would otherwise be lost.
        since_credit  <= credit_sent ? 6'd0 : since_credit + {5'd0, since_credit != 6'h3f};
        since_full    <= !credit_sent && (since_full || since_credit == 6'h3e);
        if (continuing)
          word <= rest[63:0];
        else if (start)
          word <= head[63:0];
        else if (mode == MODE_TRAIN)
          word <= TRAIN_WORD;
        else if (credit_due)
          word <= credit_word;
        else if (mode == MODE_LINKUP)
          word <= linkup_word;
        else if (mode == MODE_CHECK)
          word <= CHECK_WORD;
        else
          word <= '0;
      end
    end

  // LANES
  // Bit time t of lane L carries word bit 8t + L, and the frame lane is high
  // for bit times 0 to 3. The frame lane is held high in reset. A reset that
  // lands between the two halves of a word would otherwise complete its frame
  // pattern with a second half of zeros, and the partner would take a cut
  // message as whole.
  //
  // The output cells take the reset pattern straight from rst_n, because the
  // reset is asserted on a tx_sclk edge and the cleared nibbles may still be
  // moving at the next.
  localparam logic [35:0] RESET_NIBBLES = {4'b1111, 32'd0};

  logic [35:0] nibbles_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) nibbles_q <= RESET_NIBBLES;
    else begin
      for (int lane = 0; lane < DATA_LANES; lane++)
        for (int j = 0; j < 4; j++)
          nibbles_q[4*lane + j] <= phase ? word[8*(4 + j) + lane] : word[8*j + lane];
      nibbles_q[4*FRAME_LANE +: 4] <= phase ? 4'b0000 : 4'b1111;
    end

  assign nibbles = rst_n ? nibbles_q : RESET_NIBBLES;

endmodule
