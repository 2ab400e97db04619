// Reply FIFO of a slice.
module toe_slice_reply #(
  parameter int WIDTH = 141,
  parameter int DEPTH = 8                    // a power of two
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic [$clog2(DEPTH):0] free,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  input  logic                   pop
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   count;
  logic                 pop_now;

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];
  logic             gated_clk;

  toe_icg storage_gate (.clk(clk), .enable(push), .test_enable(1'b0), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk) begin
    if (push)
      storage[tail] <= push_data;
  end

  // HEAD RECORD
  // The record at the head slot is held in flops, so that the merge behind the
  // FIFO starts at a flop. It loads when the head pops or the FIFO is empty:
  // from storage when a record stays behind the popped one, otherwise from
  // the record pushed in this cycle.
  logic [SLOT_BITS-1:0] next_head;
  logic                 head_load;
  logic [WIDTH-1:0]     head_record;
  logic                 head_present;

  assign next_head = head + 1'b1;
  assign head_load = pop_now || !head_present;

  always_ff @(posedge clk) begin
    if (head_load)
      head_record <= (count > (SLOT_BITS+1)'(1)) ? storage[next_head] : push_data;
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
      tail         <= tail + SLOT_BITS'(push);
      count        <= count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop_now);
      head_present <= (count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop_now)) != '0;
    end
  end

endmodule
