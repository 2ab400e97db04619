// Numbers engine messages, attaches descriptor handles and dispatches them to the slices.
module toe_router import toe_pkg::*; (
  input  logic                    clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    rst_n,               // also loads next_seq synchronously
  /* verilator lint_on SYNCASYNCNET */
  input  logic [SEQ_BITS-1:0]     cfg_seq_start,
  input  logic                    enable,              // tables cleared

  // INGRESS
  input  logic [1:0]              in_valid,
  output logic                    in_ready,
  input  logic [511:0]            in_data,

  // DESCRIPTOR HANDLES AND WRITES
  input  logic [1:0]              hdl_valid,
  input  logic [2*HANDLE_BITS-1:0] hdl_handle,
  output logic [1:0]              hdl_take,
  input  logic                    hdl_empty,
  output logic                    dw_valid,
  input  logic                    dw_ready,
  output logic [HANDLE_BITS-1:0]  dw_handle,
  output logic [255:0]            dw_data,

  // SLICES
  output logic [2*SLICES-1:0]     slice_valid,         // slice s lanes in [2s+1:2s]
  input  logic [2*SLICES-1:0]     slice_space,
  output logic [282*SLICES-1:0]   slice_data,
  output logic [SEQ_BITS-1:0]     next_seq,

  // LIVE SEQUENCE NUMBERS FOR THE WINDOW GUARD
  input  logic [11:0]             live_valid,
  input  logic [12*SEQ_BITS-1:0]  live_seq
);

  localparam int MESSAGE_BITS = 141;

  // Slice message fields
  localparam int MSG_OP_LSB        = 32;
  localparam int MSG_COUNTER_LSB   = 34;
  localparam int MSG_TAG_LSB       = 45;
  localparam int MSG_THRESHOLD_LSB = 61;
  localparam int MSG_HANDLE_LSB    = 125;
  localparam int MSG_NO_HANDLE     = 139;
  localparam int MSG_OP_HIGH       = 140;   // opcode bit 2, set for the counter accesses and CANCEL

  // INPUT QUEUE
  // Two ingress pairs wait here while the accept stage works through a pair
  // with POSTs, which takes four cycles for two POSTs. Without them in_ready
  // dropped behind every such pair and the full-load stream fell behind by
  // two cycles per round. A pair goes straight to the accept stage when the
  // queue is empty and the stage is free, so the queue adds no latency.
  logic [1:0]             queue_valid;     // slot 0 is the older
  logic [1:0]             queue_lanes [2];
  logic [511:0]           queue_data [2];
  logic [1:0]             queue_has_handle; // slot 0 only
  logic [1:0]             queue_no_handle;
  logic [HANDLE_BITS-1:0] queue_handle [2];
  logic                   accept_free;
  logic                   take;
  logic                   load_from_queue;
  logic                   load_from_input;
  logic                   queue_push;

  // ACCEPT STAGE
  // Holds one ingress pair in its own lanes until every POST in it has a
  // handle and an accepted descriptor write, or is marked as having none.
  logic [1:0]             accept_valid;
  logic [255:0]           accept_words [2];
  logic [1:0]             accept_has_handle;
  logic [1:0]             accept_no_handle;
  logic [1:0]             accept_written;
  logic [HANDLE_BITS-1:0] accept_handle [2];

  logic [1:0] accept_post;
  logic [1:0] accept_engine_op;
  logic [1:0] accept_needs_handle;
  logic [1:0] accept_done;
  logic       accept_any;
  logic       accept_move;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      accept_post[lane]         = accept_valid[lane] && accept_words[lane][63:60] == OP_POST;
      accept_engine_op[lane]    = accept_words[lane][63:60] == OP_INC
                               || accept_words[lane][63:60] == OP_POST
                               || accept_words[lane][63:60] == OP_READ
                               || accept_words[lane][63:60] == OP_CANCEL
                               || accept_words[lane][63:60] == OP_CTR_READ
                               || accept_words[lane][63:60] == OP_CTR_WRITE;
      accept_needs_handle[lane] = accept_post[lane] && !accept_has_handle[lane] && !accept_no_handle[lane];
      accept_done[lane]         = !accept_post[lane] || accept_no_handle[lane] || accept_written[lane];
    end
    accept_any = |accept_valid;
  end

  // Handles are given out in stream order. A POST that finds no handle on
  // its handle lane while the free list reports empty goes on with no_handle.
  // Queue slot 0 takes handles when the accept stage needs none, so that its
  // POSTs can start their writes in their first cycle in the accept stage.
  logic [1:0] queue_post;
  logic [1:0] queue_needs_handle;
  logic       queue_turn;
  logic [1:0] handle_needs;
  logic [1:0] handle_lane_of;              // handle lane serving each lane of the pair served
  logic [1:0] served_take;
  logic [1:0] served_none;
  logic [1:0] take_for;                    // accept lane takes a handle now
  logic [1:0] none_for;                    // accept lane gets no_handle now
  logic [1:0] queue_take_for;
  logic [1:0] queue_none_for;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      queue_post[lane]         = queue_valid[0] && queue_lanes[0][lane]
                              && queue_data[0][256*lane + 60 +: 4] == OP_POST;
      queue_needs_handle[lane] = queue_post[lane] && !queue_has_handle[lane] && !queue_no_handle[lane];
    end
    queue_turn   = accept_needs_handle == '0;
    handle_needs = queue_turn ? queue_needs_handle : accept_needs_handle;

    handle_lane_of = 2'b00;
    if (handle_needs[0])
      handle_lane_of[1] = 1'b1;
    served_take = '0;
    served_none = '0;
    hdl_take    = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (handle_needs[lane]) begin
        if (hdl_valid[handle_lane_of[lane]]) begin
          served_take[lane] = 1'b1;
          hdl_take[handle_lane_of[lane]] = 1'b1;
        end else if (hdl_empty) begin
          served_none[lane] = 1'b1;
        end
      end
    end
    take_for       = queue_turn ? 2'b00 : served_take;
    none_for       = queue_turn ? 2'b00 : served_none;
    queue_take_for = queue_turn ? served_take : 2'b00;
    queue_none_for = queue_turn ? served_none : 2'b00;
  end

  // One descriptor write at a time, lane 0 first
  logic [1:0] write_lane;
  logic       write_done;

  always_comb begin
    write_lane[0] = accept_post[0] && accept_has_handle[0] && !accept_written[0];
    write_lane[1] = accept_post[1] && accept_has_handle[1] && !accept_written[1] && !write_lane[0];
    dw_valid  = |write_lane;
    dw_data   = write_lane[0] ? accept_words[0] : accept_words[1];
    dw_handle = write_lane[0] ? accept_handle[0] : accept_handle[1];
    write_done = dw_valid && dw_ready;
  end

  // DISPATCH STAGE
  // Holds up to two messages in slice format, sequence number not yet set.
  // Lane 0 is older. Once lane 0 has left, lane 1 leaves alone.
  logic [1:0]              ready_valid;
  logic [MESSAGE_BITS-1:0] ready_message [2];
  logic [1:0]              ready_slice [2];

  logic [SEQ_BITS-1:0] seq_first;
  logic [SEQ_BITS-1:0] seq_second;
  logic [1:0]          first_slice;
  logic                first_valid;
  logic                second_valid;
  logic                same_slice;
  logic                window_full;
  logic                go_first;
  logic                go_second;
  logic                ready_empty_next;

  assign seq_first  = next_seq;
  assign seq_second = next_seq + 1'b1;

  always_comb begin
    first_valid  = |ready_valid;
    second_valid = &ready_valid;
    first_slice  = ready_valid[0] ? ready_slice[0] : ready_slice[1];
    same_slice   = first_slice == ready_slice[1];

    go_first  = first_valid && slice_space[2*first_slice] && !window_full;
    go_second = go_first && second_valid
             && (same_slice ? slice_space[2*first_slice + 1] : slice_space[2*ready_slice[1]]);

    ready_empty_next = !first_valid || (go_first && (!second_valid || go_second));
  end

  // A slice takes the first message on its lane 0 and the second on lane 1
  // when both are its own, otherwise the second on its lane 0.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic first_here;
      logic second_here;
      logic [MESSAGE_BITS-1:0] lane0;
      logic [MESSAGE_BITS-1:0] lane1;

      first_here  = first_slice == 2'(slice);
      second_here = ready_slice[1] == 2'(slice);

      slice_valid[2*slice]     = (go_first && first_here) || (go_second && !same_slice && second_here);
      slice_valid[2*slice + 1] = go_second && same_slice && first_here;

      lane0 = (first_here && ready_valid[0]) ? ready_message[0] : ready_message[1];
      lane0[SEQ_BITS-1:0] = first_here ? seq_first : seq_second;
      lane1 = ready_message[1];
      lane1[SEQ_BITS-1:0] = seq_second;
      slice_data[282*slice +: 282] = {lane1, lane0};
    end
  end

  // ACCEPT AND MOVE
  assign accept_move     = accept_any && (&accept_done) && ready_empty_next;
  assign accept_free     = !accept_any || accept_move;
  assign in_ready        = enable && (!queue_valid[1] || accept_free);
  assign take            = in_ready && in_valid[0];
  assign load_from_queue = accept_free && queue_valid[0];
  assign load_from_input = accept_free && !queue_valid[0] && take;
  assign queue_push      = take && !load_from_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid      <= '0;
      queue_has_handle <= '0;
      queue_no_handle  <= '0;
    end else begin
      if (load_from_queue)
        queue_valid <= {queue_valid[1] && queue_push, queue_valid[1] || queue_push};
      else if (queue_push)
        queue_valid <= {queue_valid[0], 1'b1};

      if (load_from_queue) begin
        queue_has_handle <= '0;
        queue_no_handle  <= '0;
      end else begin
        queue_has_handle <= queue_has_handle | queue_take_for;
        queue_no_handle  <= queue_no_handle | queue_none_for;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_queue) begin
      queue_lanes[0] <= queue_valid[1] ? queue_lanes[1] : in_valid;
      queue_data[0]  <= queue_valid[1] ? queue_data[1] : in_data;
    end else if (queue_push && !queue_valid[0]) begin
      queue_lanes[0] <= in_valid;
      queue_data[0]  <= in_data;
    end
    if (queue_push && (load_from_queue ? queue_valid[1] : queue_valid[0])) begin
      queue_lanes[1] <= in_valid;
      queue_data[1]  <= in_data;
    end
    for (int lane = 0; lane < 2; lane++)
      if (queue_take_for[lane])
        queue_handle[lane] <= hdl_handle[HANDLE_BITS*handle_lane_of[lane] +: HANDLE_BITS];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid      <= '0;
      accept_has_handle <= '0;
      accept_no_handle  <= '0;
      accept_written    <= '0;
      ready_valid       <= '0;
    end else begin
      if (load_from_queue) begin
        accept_valid      <= queue_lanes[0];
        accept_has_handle <= queue_has_handle | queue_take_for;
        accept_no_handle  <= queue_no_handle | queue_none_for;
        accept_written    <= '0;
      end else if (load_from_input) begin
        accept_valid      <= in_valid;
        accept_has_handle <= '0;
        accept_no_handle  <= '0;
        accept_written    <= '0;
      end else begin
        if (accept_move)
          accept_valid <= '0;
        accept_has_handle <= accept_has_handle | take_for;
        accept_no_handle  <= accept_no_handle | none_for;
        if (write_done)
          accept_written <= accept_written | write_lane;
      end

      if (accept_move)
        ready_valid <= accept_valid & accept_engine_op;
      else if (go_second || (go_first && !second_valid))
        ready_valid <= '0;
      else if (go_first)
        ready_valid <= 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_queue) begin
      accept_words[0] <= queue_data[0][255:0];
      accept_words[1] <= queue_data[0][511:256];
    end else if (load_from_input) begin
      accept_words[0] <= in_data[255:0];
      accept_words[1] <= in_data[511:256];
    end
    for (int lane = 0; lane < 2; lane++)
      if (load_from_queue)
        accept_handle[lane] <= queue_take_for[lane] ? hdl_handle[HANDLE_BITS*handle_lane_of[lane] +: HANDLE_BITS]
                                                    : queue_handle[lane];
      else if (take_for[lane])
        accept_handle[lane] <= hdl_handle[HANDLE_BITS*handle_lane_of[lane] +: HANDLE_BITS];

    // Slice message format, with the sequence number added at dispatch
    if (accept_move)
      for (int lane = 0; lane < 2; lane++) begin
        ready_message[lane]                                  <= '0;
        ready_message[lane][MSG_OP_LSB +: 2]                 <= accept_words[lane][61:60];
        ready_message[lane][MSG_OP_HIGH]                     <= accept_words[lane][62];
        ready_message[lane][MSG_COUNTER_LSB +: LOCAL_BITS]   <= accept_words[lane][12:2];
        if (accept_words[lane][63] || !accept_words[lane][62])
          ready_message[lane][MSG_TAG_LSB +: TAG_BITS]       <= accept_words[lane][47:32];
        // The new value of a CTR_WRITE travels in the threshold field
        if (accept_words[lane][63:60] == OP_CTR_WRITE)
          ready_message[lane][MSG_THRESHOLD_LSB +: VALUE_BITS] <= accept_words[lane][127:64];
        if (accept_post[lane]) begin
          ready_message[lane][MSG_THRESHOLD_LSB +: VALUE_BITS] <= accept_words[lane][127:64];
          ready_message[lane][MSG_HANDLE_LSB +: HANDLE_BITS]   <= accept_handle[lane];
          ready_message[lane][MSG_NO_HANDLE]                   <= accept_no_handle[lane];
        end
        ready_slice[lane] <= accept_words[lane][1:0];
      end
  end

  // NUMBERING
  // Loaded while the engine is in reset, so it needs the clock running then.
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_seq <= cfg_seq_start;
    else if (go_second)
      next_seq <= next_seq + 32'd2;
    else if (go_first)
      next_seq <= next_seq + 32'd1;
  end

  // WINDOW GUARD
  // Numbering stops while any release head, reply head or horizon is 2^30
  // or more behind next_seq, so every serial-number compare stays exact even
  // when the record outputs are held off indefinitely. The top four bits are
  // enough: the guard trips between 3 x 2^28 and 2^30.
  logic [11:0] live_old;

  always_comb begin
    for (int index = 0; index < 12; index++)
      live_old[index] = live_valid[index]
                     && 4'(next_seq[31:28] - live_seq[SEQ_BITS*index + 28 +: 4]) >= 4'd4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_full <= 1'b0;
    else
      window_full <= |live_old;
  end

endmodule
