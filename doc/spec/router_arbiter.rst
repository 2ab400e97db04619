Router and arbiter
==================

The router (``toe_router``) sits between the engine's ingress and the four
slices. It numbers the engine messages, gives every POST a descriptor handle,
writes the POST's descriptor and then dispatches each message to the slice
that owns its counter. The arbiter (``toe_arbiter``) takes the release and
reply records from the slices' FIFO heads and sends them out in sequence
order. Neither holds a table, so neither uses a block RAM.

Router
------

The router has an input queue and two stages.

.. list-table::
   :header-rows: 1

   * - stage
     - holds
     - leaves when
   * - input queue
     - up to two ingress pairs, all four words of each lane
     - the accept stage is empty or leaves in that cycle
   * - accept
     - one ingress pair in its own lanes, all four words
     - every POST in it has its descriptor write accepted or is marked
       ``no_handle``, and the dispatch stage empties in the same cycle
   * - dispatch
     - up to two messages in slice format, lane 0 older
     - the message's slice has room

``in_ready`` is set while ``init_done`` is set and the input queue has a
free slot or the accept stage leaves in that cycle. It depends on registered
state only, so no port of the engine has a combinational path to
``in_ready``. A pair taken while the queue is empty and the accept stage is
free goes straight into the accept stage, so the queue adds no cycle when
nothing waits. A message whose opcode is not INC, POST, READ, CTR_READ or
CTR_WRITE is taken, dropped in the accept stage and given no sequence number.
The router treats the two register counter accesses like any other message
on either lane. The slice message carries opcode bits [2:0]. A CTR_WRITE's
new value travels in the threshold field, and the tag of a counter access is
sent as zero.

Numbering and dispatch
~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are given at dispatch. ``next_seq`` is loaded from
``cfg_seq_start`` on every clock edge while the synchronized engine reset is
asserted, and advances by the number of messages dispatched. The reset is
released on the second ``eng_clk`` edge after ``rst_n`` rises. The ASIC
divider stops ``eng_clk`` while ``rst_n`` is low, so there ``cfg_seq_start``
is sampled only on those two edges and must be held until they have passed.
The first message of the dispatch stage gets ``next_seq`` and the second
``next_seq + 1``, both modulo 2^32, in the same edge at which the registered
``next_seq`` moves past them.

Counter ID bits [1:0] select the slice. The slice message carries ID bits
[12:2] as the local counter. The two messages of the dispatch stage map onto
the slices' lanes as follows.

.. list-table::
   :header-rows: 1

   * - first message's slice
     - second message's slice
     - slice lanes written
     - room needed
   * - A
     - none
     - A lane 0
     - ``in_space[0]`` of A
   * - A
     - A
     - A lane 0 (first), A lane 1 (second)
     - ``in_space[1]`` of A for both, else the first alone on ``in_space[0]``
   * - A
     - B
     - A lane 0 (first), B lane 0 (second)
     - ``in_space[0]`` of A and of B, else the first alone

Dispatch is strictly in order. The second message is never written unless the
first is written in the same edge, and when the first message's slice has no
room nothing is written. A message left in the dispatch stage after its
partner has gone is sent alone in a later cycle. In-order dispatch is
required, not chosen: a slice with nothing queued reports ``next_seq`` as its
horizon, so a number that had been given out but not yet written would be
behind that horizon while its records did not exist.

The cost is head-of-line blocking. One slice whose ingress FIFO is full stops
the intake of all four, which is why the ingress FIFO depth and the hot-slice
load are budgeted together.

Handles and descriptor writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

POSTs take handles in stream order. The accept stage is served first, and
the oldest pair of the input queue only in a cycle in which no POST of the
accept stage needs a handle. Within the pair served, if both lanes hold a
POST that needs a handle, lane 0 takes handle lane 0 and lane 1 takes handle
lane 1. If only one needs a handle, it takes handle lane 0. A pair that took
its handles in the queue starts its first descriptor write in its first
cycle in the accept stage. A POST whose handle lane is not offered waits
while ``hdl_empty`` is low. If ``hdl_empty`` is high in that cycle, it goes
on with ``no_handle`` set, and its slice answers with status 4 without
touching a table. ``hdl_take`` depends on
``hdl_valid`` in the same cycle and on registered state.

Descriptor writes are issued one at a time, lane 0 first. ``dw_valid``,
``dw_handle`` and ``dw_data`` come from the accept stage registers and stay
unchanged until the write is accepted. The POST leaves the accept stage at
least one edge after its write was accepted and is dispatched at least one
edge after that, so a descriptor write always precedes its POST's dispatch
and therefore any release record or return of its handle.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With every slice accepting, the router dispatches two messages per cycle.
A pair with one POST stays three cycles in the accept stage (handle, write,
move) and a pair with two POSTs four, one cycle less each when the handles
were taken in the queue. POSTs therefore pass at up to 0.5 per cycle, above
the link's peak of one POST per 2.7 cycles and the descriptor store's write
rate.

The input queue is there for the full-load profile, whose round of 50 cycles
carries one pair of POSTs among 26 pairs, with up to three pairs back to
back. With the queue, and handles taken while a pair waits in it, ``python3
tb/engine/full.py --no-catchup`` at 5 M cycles with no overflow prefill
(FPGA mapping, seed 1) shows no ingress stall cycle and 50.0 M INC/s, with
the release and reply streams equal to the model. The rates without the
queue are in runs/engine-history.rst.

An INC accepted on the ingress at edge ``n`` is written into its slice at
edge ``n + 2`` at the earliest. A POST accepted at edge ``n`` takes its
handle at ``n + 1``, has its write accepted at ``n + 2`` when ``dw_ready`` is
high, and is written into its slice at ``n + 4`` at the earliest. A pair
that waits in the input queue is accepted earlier than it would otherwise
have been, so release latency counted from acceptance includes that wait.

Arbiter
-------

The arbiter runs two merges of the same form, one over the release FIFO
heads keyed by trigger and one over the reply FIFO heads keyed by sequence
number. Each slice reports two limits, ``horizon`` for the reply merge and
``release_horizon`` for the release merge. In every cycle the head of slice
``s`` with key ``t`` wins when:

- no other slice has a valid head with a key before ``t``, and
- ``t`` is before the limit of every other slice for that merge.

At most one head wins, because two slices never hold records of the same
message. A reply winner is popped and written into the output buffer in the
same edge. A release winner is registered, and it is popped and written into
the output buffer one edge later. No release is judged in that second
cycle, because the winner's slice still shows the old head, so the release
merge passes at most one record every two cycles (25 M/s, against the
store's 8.8 M reads per second). The registered winner is still the oldest
record when it is popped. A record that another slice pushes in between has
a trigger at or past that slice's ``release_horizon``, which the winner's
trigger was before. The extra cycle splits what was one path from the flip-flops of
one slice through the merge into the FIFO of another, which crossed the
device twice and limited eng_clk in the image (runs/image.rst). Records of
one trigger leave in the order their slice pushed them, which is post
order.

Serial-number compare
~~~~~~~~~~~~~~~~~~~~~

Keys and horizons are compared as serial numbers with ``seq_before`` of the
package: ``a`` is before ``b`` when ``b - a`` modulo 2^32 is non-zero and
below 2^31. This keeps the merge correct across the wrap of the sequence
number (design review R5). Two heads of different slices never have equal
keys, so their compare uses the sign of the difference alone. The compare
against a horizon is strict, as the order contract states it.

The horizon rules
~~~~~~~~~~~~~~~~~

A slice's ``horizon`` is the number of its oldest unfinished message, or
``next_seq`` when it holds none. Every POST and READ makes a reply, so the
reply merge needs this limit.

A slice's ``release_horizon`` is the number of its oldest message that may
still push a release record, or ``next_seq`` when it holds none. READs,
POSTs flagged ``no_handle`` and POSTs that are not released at post never
push one, so they do not hold it once the slice knows what they are. INCs
always hold it until they leave S6. The slice pipeline section gives the
stage at which each kind stops holding it. A POST that count-walks a chain
(up to ``chain_limit + 2`` cycles) therefore does not hold the releases of
the other slices, since it can release nothing.

If ``t`` is before the ``release_horizon`` of slice ``r``, every message of
``r`` older than ``t`` either never pushes a release record or has its
records readable already, so any record of ``r`` that belongs before ``t``
is at ``r``'s head and takes part in the compare. The smallest head is
therefore the next record of the merged stream (design review R13). The
reply merge follows the same argument with ``horizon``.

The head's own slice is left out of both conditions for two reasons.

- Its FIFO is in order, so nothing of its own can overtake the head.
- Its horizon can be the head's own message. A walk pushes its releases
  one at a time and waits for FIFO room between them, so the first records
  of an INC sit at the head while the slice's horizon is still that INC.
  With the own horizon in the rule, a walk that fills the release FIFO would
  wait for a head that waits for the walk, and the engine would stop.

Neither limit may show a number past ``t`` before ``t``'s records are
readable at its heads. The arbiter judges the heads and limits of one cycle
together, so a limit that moves in the same edge as the push is still
correct. The slice keeps one cycle of margin by moving both one edge after
the push. ``release_horizon`` is never before ``horizon`` and never past
``next_seq``, so the release merge can only let a head leave earlier than
the reply rule would, and no wait is added.

Count walks still hold every other slice's replies through ``horizon``. A
slice whose reply FIFO fills behind them stops in S6, and an INC behind the
waiting message then holds that slice's ``release_horizon`` (release horizon
review, T4). The walk debt and the 32-record reply FIFOs keep this to one
walk's hold. POSTs still in the walking slice's ingress FIFO hold its limit
too, because their counters have not been read, so the FIFO head holds the
limit until the last of them has been judged in S2.

.. list-table:: Longest INC to release behind POST count walks (``run.py --seeds 1``, FPGA mapping, no stalls, RTL of commit a7f6af8)
   :header-rows: 1

   * - case
     - traffic
     - cycles
   * - ``eng_merge_countwalk``
     - a POST count-walks a 16-entry chain on one slice while another slice
       releases (limit 16)
     - 13
   * - ``eng_r2_countwalk``
     - POSTs beyond the fan-out limit whose key is in a full chain of 16,
       followed at once by a trigger on another slice
     - 29
   * - ``eng_merge_replyfull``
     - eight count walks on slice 0, READ replies on slice 2 and a release
       on slice 1; the first POST walks and the other seven are refused
     - 20
   * - ``eng_walk_replyfull``
     - the same pattern with walks of 17 entries (limit 31, one walk and the
       engine's fixed path of 13 cycles)
     - 23

The figures without the release horizon or the walk debt are in
runs/engine-history.rst.

Output buffers and handle returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output (``rel``, ``rpl`` and ``df``) has an output register and one skid
register. A merge pops only while its skid register is empty, so a pop never
depends on a ready input in the same cycle. The reply output carries one
record per cycle and the release output one every two cycles when its ready
stays high. A reply at its slice's head in cycle ``c`` is valid at the
output in cycle ``c + 1`` at the earliest, and a release in cycle ``c + 2``.

A completion with status 2, 3 or 5 releases its handle back to the store. The
arbiter pops such a reply only when the ``df`` skid register is empty too,
and writes the reply into the ``rpl`` buffer and its handle into the ``df``
buffer in the same edge. From there each leaves on its own handshake:

- every completion with status 2, 3 or 5 gives exactly one ``df`` transfer with
  its handle, and no other reply gives one,
- ``df`` transfers come in the order of their replies,
- the order between a ``df`` transfer and the ``rpl`` transfer of its reply
  is free, and a held ``df_ready`` stops the reply merge only at the next
  rejected POST.

The handle's descriptor write was accepted before the POST was dispatched.
The store must still not reuse the handle before that write has completed.

Queue depths and the live window
--------------------------------

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - numbered
   * - router input queue
     - 4 messages
     - no
   * - router accept stage
     - 2 messages
     - no
   * - router dispatch stage
     - 2 messages
     - no
   * - slice ingress FIFO, each slice
     - 8 messages
     - yes
   * - slice pipeline, each slice
     - 6 messages
     - yes
   * - slice release FIFO, each slice
     - 16 records
     - yes
   * - slice reply FIFO, each slice
     - 32 records
     - yes
   * - arbiter output and skid registers
     - 2 records per output
     - yes

The live window runs from the oldest number that still has a record inside
the engine to ``next_seq``. In normal operation it is set by how long the
oldest message can be held. That hold is a chain walk (at most
``chain_limit + 2`` cycles, 19 at the defaults and 1,026 at the largest
limit) or the wait of a full release or reply FIFO for the output. During a
hold the router numbers at most two messages per cycle, and it stops as soon
as a message reaches a slice whose ingress FIFO is full. With the outputs
draining, the window therefore stays below twice the longest hold plus the 56
messages that the four slices can queue (8 in the ingress FIFO and 6 in the
pipeline of each), about 2,100 numbers at the largest chain limit.

The queues alone do not bound it when an output is held off for a long time.
Messages that produce no record, such as INCs of counters with nothing
pending, keep passing through the other slices, so ``next_seq`` can run away
from a release that waits at a head. The router therefore has a window guard.
It stops dispatching while any valid release head, any valid reply head or
any horizon is 2^30 or more behind ``next_seq``, with ``release_horizon``
left out because it is never behind ``horizon``, judged from the top four
bits of the difference (the guard trips between 3 x 2^28 and 2^30). Every
live number is then within 2^30 + 4 of ``next_seq``, so every serial-number
compare of the merges is exact. The guard does not change any result, only
the cycle in which a message is dispatched, and in the testbenches it can
trip only with an output held for more than 2^28 numbers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two messages for one slice in one cycle
     - both written in one edge, on lanes 0 and 1 in stream order
   * - second message's slice has room, first message's slice has none
     - neither is written
   * - two POSTs needing handles, one handle offered, ``hdl_empty`` high
     - the older POST takes it, the younger goes on with ``no_handle``
   * - two POSTs needing handles, one handle offered, ``hdl_empty`` low
     - the older POST takes it, the younger waits for the next offer
   * - two POSTs with handles
     - lane 0's descriptor write first
   * - two slices with heads ready in one cycle
     - the head with the earlier key leaves, the other waits at least a cycle
   * - a slice's head and its own horizon equal
     - the head may leave if it is before every other limit
   * - a release head and an older POST of another slice that walks its
       chain or waits for reply room
     - the head may leave, the POST's completion waits for its reply
   * - a rejected POST's reply and its handle return
     - loaded together, transferred independently, order between them free
   * - releases and replies
     - independent merges, order between the two streams free
