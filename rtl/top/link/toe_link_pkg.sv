// Sizes, word layouts and functions shared by the link blocks.
package toe_link_pkg;

  // LANES
  localparam int DATA_LANES   = 8;
  localparam int RX_LANES     = 9;       // data lanes 0 to 7, frame lane 8
  localparam int FRAME_LANE   = 8;
  localparam int TAP_BITS     = 7;
  localparam bit LANE_CHECK   = 1'b1;    // 0 only in a testbench copy without the lane check

  // RECEIVE FIFO
  localparam int RX_ADDR_BITS = 10;      // 1,024 words in two banks of 512
  localparam int RX_DEPTH     = 1 << RX_ADDR_BITS;

  // TRANSMIT QUEUE
  localparam int TX_ADDR_BITS = 9;       // 512 retained words
  localparam int TX_MSG_BITS  = 7;       // 128 retained messages
  localparam int TX_FIFO_BITS = 4;       // 16-word crossing FIFO

  // MODES SENT TO THE TRANSMIT SIDE
  localparam logic [1:0] MODE_TRAIN  = 2'd0;
  localparam logic [1:0] MODE_LINKUP = 2'd1;
  localparam logic [1:0] MODE_RUN    = 2'd2;
  localparam logic [1:0] MODE_CHECK  = 2'd3;

  // RECEIVE FIFO WORD TAGS
  localparam int TAG_LONG = 64;          // header of a four-word message
  localparam int TAG_DROP = 65;          // header of an unknown opcode

  // LINK-LAYER WORD FIELDS
  localparam int LU_SESSION_LSB = 52;
  localparam int LU_ECHO_LSB    = 44;
  localparam int LU_ECHO_VALID  = 43;
  localparam int LU_UP          = 42;
  localparam int LU_TRY_LSB     = 37;
  localparam int LU_ECHO_TRY_LSB = 32;
  localparam int TRY_BITS       = 5;
  localparam int CR_ACK_LSB     = 16;
  localparam int CR_LIMIT_LSB   = 0;

  function automatic logic [15:0] gray16(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] binary16(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  function automatic logic [4:0] gray5(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] binary5(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

endpackage
