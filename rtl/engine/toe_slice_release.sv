// Release FIFO of a slice, taking up to four records of one trigger per cycle.
module toe_slice_release #(
  parameter int COMMON_BITS = 43,            // trigger and local counter, shared by a cycle's records
  parameter int ITEM_BITS   = 30,            // stamp and handle
  parameter int DEPTH       = 16             // a multiple of four, a power of two
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             push_valid,
  input  logic [3:0]             push_candidate, // items that may be valid, with distinct positions
  input  logic [7:0]             push_position,  // order of each candidate among the candidates
  input  logic [COMMON_BITS-1:0] push_common,
  input  logic [4*ITEM_BITS-1:0] push_items,
  output logic [$clog2(DEPTH):0] free,
  output logic                   head_valid,
  output logic [COMMON_BITS+ITEM_BITS-1:0] head_data,
  input  logic                   pop
);

  localparam int SLOT_BITS   = $clog2(DEPTH);
  localparam int BANK_DEPTH  = DEPTH / 4;
  localparam int ROW_BITS    = (SLOT_BITS > 2) ? SLOT_BITS - 2 : 1;  // one row at DEPTH 4
  localparam int RECORD_BITS = COMMON_BITS + ITEM_BITS;

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   count;
  logic                 pop_now;

  // BANK ROUTING
  // The item at position p goes to slot tail + p, held in bank (tail + p) mod 4.
  // Data is routed by the candidates, which settle early, and only the write
  // enables wait for push_valid.
  logic [3:0]             bank_write;
  logic [ITEM_BITS-1:0]   bank_item [4];
  logic [ROW_BITS-1:0]    bank_row  [4];
  logic [1:0]             bank_offset [4];
  logic [SLOT_BITS-1:0]   bank_slot [4];
  logic [2:0]             push_count;

  always_comb begin
    push_count = '0;
    for (int item = 0; item < 4; item++)
      push_count = push_count + {2'b0, push_valid[item]};

    for (int bank = 0; bank < 4; bank++) begin
      bank_offset[bank] = 2'(bank) - tail[1:0];
      bank_slot[bank]   = tail + SLOT_BITS'(bank_offset[bank]);
      bank_write[bank]  = 1'b0;
      bank_item[bank]   = '0;
      bank_row[bank]    = (SLOT_BITS > 2) ? ROW_BITS'(bank_slot[bank] >> 2) : '0;
      for (int item = 0; item < 4; item++) begin
        if (push_candidate[item] && push_position[2*item +: 2] == bank_offset[bank]) begin
          bank_write[bank] = push_valid[item];
          bank_item[bank]  = push_items[ITEM_BITS*item +: ITEM_BITS];
        end
      end
    end
  end

  // STORAGE
  logic [RECORD_BITS-1:0] bank0 [BANK_DEPTH];
  logic [RECORD_BITS-1:0] bank1 [BANK_DEPTH];
  logic [RECORD_BITS-1:0] bank2 [BANK_DEPTH];
  logic [RECORD_BITS-1:0] bank3 [BANK_DEPTH];
  logic                   any_push;
  logic                   gated_clk;

  assign any_push = |push_valid;

  toe_icg storage_gate (.clk(clk), .enable(any_push), .test_enable(1'b0), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk) begin
    if (any_push) begin
      if (bank_write[0]) bank0[bank_row[0]] <= {bank_item[0], push_common};
      if (bank_write[1]) bank1[bank_row[1]] <= {bank_item[1], push_common};
      if (bank_write[2]) bank2[bank_row[2]] <= {bank_item[2], push_common};
      if (bank_write[3]) bank3[bank_row[3]] <= {bank_item[3], push_common};
    end
  end

  // HEAD RECORD
  // The record at the head slot is held in flops, so that the merge behind the
  // FIFO starts at a flop and not at a storage read and a bank multiplexer. It
  // loads when the head pops or the FIFO is empty: from storage when a record
  // stays behind the popped one, otherwise from the first record pushed in
  // this cycle, which goes to slot tail, in bank tail mod 4.
  logic [SLOT_BITS-1:0]   next_head;
  logic [ROW_BITS-1:0]    next_row;
  logic [RECORD_BITS-1:0] next_stored;
  logic [RECORD_BITS-1:0] pushed_first;
  logic                   head_load;
  logic [RECORD_BITS-1:0] head_record;
  logic                   head_present;

  assign next_head = head + 1'b1;
  assign next_row  = (SLOT_BITS > 2) ? ROW_BITS'(next_head >> 2) : '0;

  always_comb begin
    case (next_head[1:0])
      2'd0:    next_stored = bank0[next_row];
      2'd1:    next_stored = bank1[next_row];
      2'd2:    next_stored = bank2[next_row];
      default: next_stored = bank3[next_row];
    endcase
    case (tail[1:0])
      2'd0:    pushed_first = {bank_item[0], push_common};
      2'd1:    pushed_first = {bank_item[1], push_common};
      2'd2:    pushed_first = {bank_item[2], push_common};
      default: pushed_first = {bank_item[3], push_common};
    endcase
  end

  assign head_load = pop_now || !head_present;

  always_ff @(posedge clk) begin
    if (head_load)
      head_record <= (count > (SLOT_BITS+1)'(1)) ? next_stored : pushed_first;
  end

  assign head_valid = head_present;
  assign head_data  = head_record;
  assign pop_now    = pop && head_present;
  assign free       = (SLOT_BITS+1)'(DEPTH) - count;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      head_present <= 1'b0;
    end else begin
      head         <= head + SLOT_BITS'(pop_now);
      tail         <= tail + SLOT_BITS'(push_count);
      count        <= count + (SLOT_BITS+1)'(push_count) - (SLOT_BITS+1)'(pop_now);
      head_present <= (count + (SLOT_BITS+1)'(push_count) - (SLOT_BITS+1)'(pop_now)) != '0;
    end
  end

endmodule
