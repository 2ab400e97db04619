// Egress merge: releases and replies into whole messages for the transmit link.
module toe_egress import toe_pkg::*; (
  input  logic                  eng_clk,
  input  logic                  eng_rst_n,

  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [REL_BITS-1:0]   rd_record,
  input  logic [255:0]          rd_data,

  input  logic                  rpl_valid,
  output logic                  rpl_ready,
  input  logic [RPL_BITS-1:0]   rpl_data,

  output logic                  tx_msg_valid,
  input  logic                  tx_msg_ready,
  output logic [2:0]            tx_msg_words,
  output logic [255:0]          tx_msg_data,
  output logic [SEQ_BITS-1:0]   tx_msg_trigger,     // release record's trigger, with a RELEASE

  output logic                  ctr_reply_valid,    // register counter access answered
  output logic [VALUE_BITS-1:0] ctr_reply_value
);

  // REPLY FIELDS
  logic                   reply_is_counter;
  logic                   reply_is_cancel;
  logic                   reply_to_registers;
  logic [2:0]             reply_status;
  logic [TAG_BITS-1:0]    reply_tag;
  logic [COUNTER_BITS-1:0] reply_counter;
  logic [VALUE_BITS-1:0]  reply_value;
  logic [PENDING_BITS-1:0] reply_removed;      // CANCEL, in the handle field

  assign reply_is_counter   = rpl_data[RPL_KIND_LSB];
  assign reply_is_cancel    = rpl_data[RPL_CANCEL_LSB];
  assign reply_to_registers = rpl_data[RPL_SOURCE_LSB];
  assign reply_status       = rpl_data[RPL_STATUS_LSB +: 3];
  assign reply_tag          = rpl_data[RPL_TAG_LSB +: TAG_BITS];
  assign reply_counter      = rpl_data[RPL_COUNTER_LSB +: COUNTER_BITS];
  assign reply_value        = rpl_data[RPL_VALUE_LSB +: VALUE_BITS];
  assign reply_removed      = rpl_data[RPL_HANDLE_LSB +: PENDING_BITS];

  // MESSAGES
  logic [255:0] release_message;
  logic [255:0] reply_message;
  logic [2:0]   reply_words;

  always_comb begin
    release_message = rd_data;
    release_message[HDR_OP_LSB +: 4] = OP_RELEASE;

    reply_message = '0;
    reply_message[HDR_TAG_LSB +: TAG_BITS] = reply_tag;
    reply_message[HDR_COUNTER_LSB +: COUNTER_BITS] = reply_counter;
    if (reply_is_cancel) begin
      reply_message[HDR_OP_LSB +: 4] = OP_CANCELLED;
      reply_message[HDR_REMOVED_LSB +: PENDING_BITS] = reply_removed;
      reply_words = 3'd1;
    end else if (reply_is_counter) begin
      reply_message[HDR_OP_LSB +: 4] = OP_COUNTER;
      reply_message[64 +: VALUE_BITS] = reply_value;
      reply_words = 3'd2;
    end else begin
      reply_message[HDR_OP_LSB +: 4] = OP_COMPLETION;
      reply_message[HDR_STATUS_LSB +: 4] = {1'b0, reply_status};
      reply_words = 3'd1;
    end
  end

  // ROUND ROBIN
  // The output register loads whenever it is empty or being taken. When both
  // streams wait, the one not served last goes first. A reply of a register
  // counter access never waits for the link, because the register file has
  // at most one access outstanding and takes its reply at once.
  logic running;
  logic load;
  logic favour_release;
  logic take_release;
  logic take_reply;
  logic take_register_reply;
  logic link_reply_valid;

  assign link_reply_valid    = rpl_valid && !reply_to_registers;
  assign take_register_reply = running && rpl_valid && reply_to_registers;
  assign load                = running && (!tx_msg_valid || tx_msg_ready);
  assign take_release        = load && rd_valid && (favour_release || !link_reply_valid);
  assign take_reply          = load && link_reply_valid && !take_release;
  assign rd_ready            = take_release;
  assign rpl_ready           = take_reply || take_register_reply;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      running         <= 1'b0;
      favour_release  <= 1'b0;
      tx_msg_valid    <= 1'b0;
      tx_msg_words    <= 3'd0;
      ctr_reply_valid <= 1'b0;
    end else begin
      running         <= 1'b1;
      ctr_reply_valid <= take_register_reply;
      if (load)
        tx_msg_valid <= take_release || take_reply;
      if (take_release) begin
        tx_msg_words   <= 3'd4;
        favour_release <= 1'b0;
      end else if (take_reply) begin
        tx_msg_words   <= reply_words;
        favour_release <= 1'b1;
      end
    end
  end

  // Data flops carry no reset, because tx_msg_valid and ctr_reply_valid
  // qualify them.
  always_ff @(posedge eng_clk) begin
    if (take_release) begin
      tx_msg_data    <= release_message;
      tx_msg_trigger <= rd_record[REL_TRIGGER_LSB +: SEQ_BITS];
    end else if (take_reply) begin
      tx_msg_data    <= reply_message;
    end
    if (take_register_reply)
      ctr_reply_value <= reply_value;
  end

  logic unused;
  assign unused = ^{rd_record, rpl_data[RPL_SEQ_LSB +: SEQ_BITS], rpl_data[RPL_HANDLE_LSB +: HANDLE_BITS]};

endmodule
