// Ingress FIFO of a slice, written by two lanes per cycle.
module toe_slice_ingress #(
  parameter int WIDTH = 140,
  parameter int DEPTH = 8                    // a power of two
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,         // in_space is held clear while low
  input  logic [1:0]         in_valid,
  input  logic [2*WIDTH-1:0] in_data,
  output logic [1:0]         in_space,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  input  logic               pop
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   count;

  // STORAGE
  // Lane 0 writes the first bank and lane 1 the second, each at its own slot,
  // which saves steering the write data. A flag per slot marks the slots that
  // the second bank holds, and the flag of the head slot is registered.
  logic [WIDTH-1:0]     bank_first  [DEPTH];
  logic [WIDTH-1:0]     bank_second [DEPTH];
  logic [SLOT_BITS-1:0] tail_next;           // slot tail + 1
  logic [SLOT_BITS-1:0] head_next;           // slot head + 1
  logic [DEPTH-1:0]     in_second;           // slot held by the second bank
  logic [DEPTH-1:0]     in_second_next;
  logic                 head_second;         // the head slot is in the second bank
  logic                 gated_clk;

  assign tail_next = tail + 1'b1;
  assign head_next = head + 1'b1;

  toe_icg storage_gate (.clk(clk), .enable(in_valid[0]), .test_enable(1'b0), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk) begin
    if (in_valid[0]) begin
      bank_first[tail] <= in_data[WIDTH-1:0];
      if (in_valid[1])
        bank_second[tail_next] <= in_data[2*WIDTH-1:WIDTH];
    end
  end

  always_comb begin
    in_second_next = in_second;
    if (in_valid[0]) begin
      in_second_next[tail] = 1'b0;
      if (in_valid[1])
        in_second_next[tail_next] = 1'b1;
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = head_second ? bank_second[head] : bank_first[head];

  // POINTERS
  logic [1:0]         write_count;
  logic [SLOT_BITS:0] count_next;
  logic [SLOT_BITS:0] free_next;

  always_comb begin
    write_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    count_next  = count + (SLOT_BITS+1)'(write_count) - (SLOT_BITS+1)'(pop);
    free_next   = (SLOT_BITS+1)'(DEPTH) - count_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      in_space    <= '0;
      in_second   <= '0;
      head_second <= 1'b0;
    end else begin
      head        <= head + SLOT_BITS'(pop);
      in_second   <= in_second_next;
      head_second <= pop ? in_second_next[head_next] : in_second_next[head];
      tail        <= tail + SLOT_BITS'(write_count);
      count       <= count_next;
      in_space    <= enable ? {free_next >= 2, free_next >= 1} : 2'b00;
    end
  end

endmodule
