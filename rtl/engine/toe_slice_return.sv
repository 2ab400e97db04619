// Handle return queue of a slice, for the handles of reclaimed entries.
module toe_slice_return #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 8                    // a power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,            // at least one free entry
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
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

  assign head_data  = storage[head];
  assign head_valid = count != '0;
  assign pop_now    = pop && head_valid;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      space <= 1'b1;
    end else begin
      head  <= head + SLOT_BITS'(pop_now);
      tail  <= tail + SLOT_BITS'(push);
      count <= count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop_now);
      space <= count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop_now) < (SLOT_BITS+1)'(DEPTH);
    end
  end

endmodule
