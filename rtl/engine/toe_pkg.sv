// Shared sizes, opcodes and record layouts of the triggered-operation engine.
package toe_pkg;

  // SIZES
  localparam int SLICES        = 4;
  localparam int COUNTER_BITS  = 13;     // counter ID
  localparam int LOCAL_BITS    = 11;     // counter within a slice
  localparam int BUCKET_BITS   = 9;
  localparam int WAYS          = 4;
  localparam int OVERFLOW_BITS = 10;
  localparam int HANDLE_BITS   = 14;
  localparam int SEQ_BITS      = 32;
  localparam int STAMP_BITS    = 16;
  localparam int TAG_BITS      = 16;
  localparam int VALUE_BITS    = 64;
  localparam int LIMIT_BITS    = 11;
  localparam int GEN_BITS      = 1;      // counter generation
  localparam int PENDING_BITS  = 12;     // live commands of a counter in its slice

  // OPCODES
  localparam logic [3:0] OP_IDLE       = 4'h0;
  localparam logic [3:0] OP_INC        = 4'h1;
  localparam logic [3:0] OP_POST       = 4'h2;
  localparam logic [3:0] OP_READ       = 4'h3;
  localparam logic [3:0] OP_CREDIT     = 4'h4;
  localparam logic [3:0] OP_LINKUP     = 4'h5;
  localparam logic [3:0] OP_CTR_READ   = 4'h6;
  localparam logic [3:0] OP_CTR_WRITE  = 4'h7;
  localparam logic [3:0] OP_RELEASE    = 4'h8;
  localparam logic [3:0] OP_COMPLETION = 4'h9;
  localparam logic [3:0] OP_COUNTER    = 4'hA;
  localparam logic [3:0] OP_CANCELLED  = 4'hB;
  localparam logic [3:0] OP_CANCEL     = 4'hC;
  localparam logic [3:0] OP_CHECK      = 4'hE;
  localparam logic [3:0] OP_TRAIN      = 4'hF;

  localparam logic [63:0] TRAIN_WORD   = 64'hFF00_FF00_FFFF_0000;
  localparam logic [63:0] CHECK_WORD   = 64'hEF00_FF00_FFFF_0000;

  // HEADER WORD FIELDS
  localparam int HDR_OP_LSB      = 60;
  localparam int HDR_STATUS_LSB  = 56;
  localparam int HDR_TAG_LSB     = 32;
  localparam int HDR_REMOVED_LSB = 16;     // CANCELLED
  localparam int HDR_COUNTER_LSB = 0;

  // COMPLETION STATUS
  localparam logic [2:0] ST_PENDING     = 3'd0;
  localparam logic [2:0] ST_RELEASED    = 3'd1;
  localparam logic [2:0] ST_CHAIN_FULL  = 3'd2;
  localparam logic [2:0] ST_FANOUT      = 3'd3;
  localparam logic [2:0] ST_NO_HANDLE   = 3'd4;
  localparam logic [2:0] ST_WALK_LIMIT  = 3'd5;

  // RELEASE RECORD
  localparam int REL_TRIGGER_LSB = 0;
  localparam int REL_STAMP_LSB   = 32;
  localparam int REL_HANDLE_LSB  = 48;
  localparam int REL_COUNTER_LSB = 62;
  localparam int REL_BITS        = 75;

  // REPLY RECORD
  localparam int RPL_SEQ_LSB     = 0;
  localparam int RPL_KIND_LSB    = 32;
  localparam int RPL_STATUS_LSB  = 33;
  localparam int RPL_TAG_LSB     = 36;
  localparam int RPL_COUNTER_LSB = 52;
  localparam int RPL_HANDLE_LSB  = 65;
  localparam int RPL_VALUE_LSB   = 79;
  localparam int RPL_SOURCE_LSB  = 143;    // register counter access
  localparam int RPL_CANCEL_LSB  = 144;    // kind bit 1, a CANCEL's reply
  localparam int RPL_BITS        = 145;

  // TRACE RECORD
  localparam int TRC_KIND_LSB     = 0;
  localparam int TRC_DETAIL_LSB   = 4;
  localparam int TRC_COUNTER_LSB  = 8;
  localparam int TRC_VALUE_LSB    = 21;
  localparam int TRC_SEQ_LSB      = 85;
  localparam int TRC_HANDLE_LSB   = 117;
  localparam int TRACE_BITS       = 131;

  // TRACE EVENT KINDS
  localparam logic [3:0] TRC_POST    = 4'h1;
  localparam logic [3:0] TRC_PROBE   = 4'h2;
  localparam logic [3:0] TRC_READ    = 4'h3;
  localparam logic [3:0] TRC_WRITE   = 4'h4;
  localparam logic [3:0] TRC_APPEND  = 4'h5;
  localparam logic [3:0] TRC_WALK    = 4'h6;
  localparam logic [3:0] TRC_REFILL  = 4'h7;
  localparam logic [3:0] TRC_REJECT  = 4'h8;
  localparam logic [3:0] TRC_RELEASE = 4'h9;
  localparam logic [3:0] TRC_CANCEL  = 4'hA;
  localparam logic [3:0] TRC_RECLAIM = 4'hB;
  localparam logic [3:0] TRC_LOST    = 4'hE;

  // LIMIT DEFAULTS
  localparam logic [LIMIT_BITS-1:0] FANOUT_LIMIT_DEFAULT = 11'd5;
  localparam logic [LIMIT_BITS-1:0] CHAIN_LIMIT_DEFAULT  = 11'd16;

  // Serial-number order of two sequence numbers.
  function automatic logic seq_before(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[SEQ_BITS-1];
  endfunction

  // Bucket of a counter and threshold.
  function automatic logic [BUCKET_BITS-1:0] bucket_index(input logic [LOCAL_BITS-1:0] counter,
                                                          input logic [VALUE_BITS-1:0] threshold);
    logic [BUCKET_BITS-1:0] key;
    key = counter[8:0] ^ {counter[10:9], 7'b0}
        ^ threshold[17:9] ^ threshold[26:18] ^ threshold[35:27]
        ^ threshold[44:36] ^ threshold[53:45] ^ threshold[62:54]
        ^ {8'b0, threshold[63]};
    return threshold[8:0] + key;
  endfunction

endpackage
