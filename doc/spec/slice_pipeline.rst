Slice pipeline
==============

A slice (``toe_slice``) owns the counters whose ID bits [1:0] equal its
``SLICE_INDEX``. It takes messages from its ingress FIFO at one per cycle and
runs each through six stages. The first five stages move in lockstep and
never hold a message on their own. Every stall comes from stage 6, which
writes the tables, pushes the records and runs the chain walker.

The storage policy, the limits and the order contract are those of the engine
section. Nothing below changes a result. The chain key filter, the walker and
the queue depths change only the cycle in which a record appears.

Tables
------

Every table is a ``toe_sram_1r1w`` macro. A read returns its row in the next
cycle and the read data is held until the next read. Contents are not reset.

.. list-table::
   :header-rows: 1

   * - table
     - rows x bits
     - row
     - block RAMs
   * - counters
     - 2,048 x 80
     - value [63:0], next stamp [79:64]
     - 9 (2K x 9)
   * - buckets
     - 512 x 457
     - see below
     - 13 (512 x 36)
   * - overflow entries
     - 1,024 x 96
     - counter [10:0], threshold [63:9] in [65:11], stamp [81:66],
       handle [95:82]
     - 6 (1K x 18)
   * - overflow links
     - 1,024 x 10
     - next entry of the chain
     - 1 (1K x 18)
   * - pool
     - 1,024 x 10
     - free entry numbers, a circular FIFO
     - 1 (1K x 18)

The slice uses 30 block RAMs in the FPGA, which agrees with the corrected
figure of the design review (9 + 13 + 7 + 1). An overflow entry and its next
pointer are kept in two macros rather than one 106-bit row, because a chain
append writes the new entry and the old tail's pointer in the same cycle and
each macro has one write port.

Only threshold bits [63:9] are stored in a way or an overflow entry. Within
one bucket, bits [8:0] follow from the bucket index and the rest of the key
(``t[8:0] = index - key(c, t[63:9]) mod 512``), so two entries of one bucket
have equal thresholds exactly when bits [63:9] are equal. The low bits are
never needed, because no record carries the threshold.

.. list-table:: Bucket row (457 bits)
   :header-rows: 1

   * - bits
     - field
   * - [97w+96:97w]
     - way ``w`` (0 to 3): valid [0], counter [11:1], threshold [63:9] in
       [66:12], stamp [82:67], handle [96:83]
   * - [393:388]
     - age bits ``older01``, ``older02``, ``older03``, ``older12``,
       ``older13``, ``older23`` (bit 388 first)
   * - [403:394]
     - chain head entry
   * - [413:404]
     - chain tail entry
   * - [424:414]
     - chain length, 0 to 1,024
   * - [456:425]
     - chain key filter, 32 bits

The row fits 13 PDPW16KD at 36 bits (468), so 11 bits are spare. Head and
tail are meaningless while the length is zero. The next pointer of a chain's
tail is never written and never followed.

The age bits record fill order (the fill rank of the storage policy).
``olderij`` set means way ``i`` was filled before way ``j``, and it is
meaningful only while both ways are valid. When way ``w`` is filled, every
other way is marked older than ``w``. Among a set of matching ways, way
``w`` is released at position ``p`` when exactly ``p`` of the others are
older than it.

The chain key filter is 32 bits. Every key ``(c, t)`` has three filter bits:
bits ``a(c)`` and ``b(c)`` in [15:0], which depend on the counter alone, and
bit ``16 + k(c, t)`` in [31:16]::

    a(c)    = c[3:0] ^ {c[10:8], 1'b0} ^ {1'b0, c[10:8]}
    b(c)    = c[7:4] ^ {c[9:8], c[10], 1'b0} ^ {1'b0, c[10:8]}
    k(c, t) = XOR of the seventeen 4-bit groups of {2'b0, t[63:9], c}

An append sets its key's three bits, and a probe hits when all three bits of
its key are set. A walk that visits every entry of the chain replaces the
filter with the bits of the entries it keeps. A walk that stops early leaves
the filter as it was. The filter therefore never misses a key that is in the
chain, and may hold stale bits.

The two counter bits are independent folds of all eleven counter bits.
Together they map the counter one to one within each aligned block of 256
counters (c[10:8] fixed), so each of the 256 pairs ``(a, b)`` belongs to
exactly eight counters of the slice, and two counters with the same pair
differ in at least five bits. The filter holds a set of bits, so the pairs
give 136 masks: 16 single bits (``a = b``) of 8 counters each and 120 bit
pairs of 16 counters each. The unit tests of the trace model enumerate the
2,048 counters and check these counts.

A probe of key ``(c, t)`` against a chain of ``L`` entries of other
counters, none with its key, hits falsely when those entries set all three
of its bits. With random thresholds an entry's key bit is uniform over 16
and independent of its counter bits, and its pair is uniform over the 256.
An entry then sets a given counter bit with probability 31/256 and leaves
two given bits clear with probability (14/16)^2, which gives::

    P_ab(L) = 1 - 2 (225/256)^L + (196/256)^L     probe with a != b (15 counters in 16)
    P_a(L)  = 1 - (225/256)^L                     probe with a = b
    P_k(L)  = 1 - (15/16)^L
    P(L)    = (15/16 P_ab(L) + 1/16 P_a(L)) P_k(L)

.. list-table:: False-hit probability against a chain of other counters
   :header-rows: 1

   * - L
     - P(L)
     - enumeration
     - Monte Carlo
     - the earlier counter bits
   * - 4
     - 3.78%
     - 3.74%
     - 3.75%
     - 7.27%
   * - 8
     - 16.97%
     - 16.88%
     - 16.93%
     - 21.29%
   * - 16
     - 49.42%
     - 49.30%
     - 49.37%
     - 49.01%

The enumeration sums, over every probing counter, the exact probability for
entries drawn from the other 2,047 counters of the slice, which the closed
form approximates by drawing from all 2,048. The Monte Carlo figures are
200,000 probes each, with random counters and thresholds run through
``filter_mask`` of the reference model. The last column is the same
enumeration for the earlier counter bits (``a = c[3:0] ^ c[7:4] ^ {1'b0,
c[10:8]}`` and ``b`` a bit-reversed fold of the same bits), whose pairs took
only 12 masks because ``b`` was a function of ``a``.

The independent bits halve the false hits of short chains. At the default
chain limit the counter half of a full chain's filter is mostly set, and the
key half limits the false hits to about one probe in two, as before. The
filter therefore keeps short chains of other counters from making the hot
counter walk, but not full ones (runs/engine-history.rst, Chain key filter).
A host can also make a probe hit on purpose. An entry of the probing counter
at a far threshold whose fold gives the same key bit makes that counter's
probe of the bucket walk, which ``top_s13_false_filter_hits`` does (latency
section, Walks ahead of a trigger).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - name
     - work
   * - S1
     - counter read
     - The ingress FIFO head is the S1 message. The counter row of its local
       counter is read.
   * - S2
     - counter update
     - The counter state (value and next stamp) is the read data corrected
       by forwarding. An INC adds one to the value, and a CTR_WRITE replaces
       it with the value it carries. A POST is immediate when
       its threshold is at or below the value. The key threshold is the new
       value for an INC and the threshold for a POST.
   * - S3
     - bucket index and read
     - The bucket index and the filter hash of the key are formed, and the
       bucket row is read for an INC and for a POST that is neither
       immediate nor flagged ``no_handle``.
   * - S4
     - bucket row
     - The bucket row is the read data corrected by forwarding, and is
       registered.
   * - S5
     - way compare or way choice
     - The row from S4, or the row that S6 writes in this cycle, is compared.
       An INC compares its key with the four ways. A POST counts its key in
       the ways and chooses a way, the chain or a reject. The way changes and
       the walk decision are formed.
   * - S6
     - bucket write and release push
     - The bucket row and the counter row are written, the records are
       pushed, a chain append is made and, if needed, the chain is walked.
       A message may stay in S6 for several cycles.

When S6 is empty or completes its message in a cycle, the pipeline advances
at the end of that cycle: every message moves one stage on, and the FIFO head
(if any) is popped into S2. Otherwise S1 to S5 hold. Empty stages move
like messages, so a bubble is never squeezed out.

Every message goes through every stage, READ and ``no_handle`` POSTs
included, so it keeps its place for the horizon.

The plan has five stages and writes the counter in S3. We differ in two
ways:

- The counter is written in S6, because a POST's next stamp advances only if
  the POST is stored, and that is known in S5 at the earliest and after a walk
  at the latest.
- S4 registers the corrected row between the bucket read and the way
  compare, so that the block RAM's clock-to-output time, the forwarding
  multiplexer and the 66-bit compare are not one stage. This is the retiming
  that the plan's risk note asks for (runs/engine-history.rst).

Decisions in S5
---------------

Let ``B`` be the corrected bucket row, ``k`` the key (local counter and key
threshold bits [63:9]), ``m`` the set of valid ways whose key equals ``k``,
``n`` the size of ``m``, ``L`` the chain length, and ``F`` set when the row's
filter holds all three bits of ``k``. The rows are taken in order and the
first whose condition holds applies.

.. list-table::
   :header-rows: 1

   * - message
     - condition
     - outcome carried to S6
   * - INC
     - always
     - ways ``m`` cleared and released in age order. A full walk if
       ``L > 0`` and ``F`` is set, else a refill walk if ``L > 0`` and
       ``n > 0``
   * - READ, CTR_READ, CTR_WRITE
     - always
     - reply with the value from S2
   * - POST ``no_handle``
     - always
     - completion status 4
   * - POST immediate
     - threshold at or below the value
     - release and completion status 1, stamp is the counter's next stamp
   * - POST
     - ``n >= fanout_limit``
     - completion status 3
   * - POST
     - ``L = 0`` and a way is free
     - stored in the lowest free way, status 0
   * - POST
     - ``L > 0``, ``F`` set, ``n + L >= fanout_limit`` and the walk refused
     - completion status 5
   * - POST
     - ``L > 0``, ``F`` set and ``n + L >= fanout_limit``
     - count walk, outcome decided after it
   * - POST
     - otherwise, ``L >= chain_limit``
     - completion status 2
   * - POST
     - otherwise
     - append, decided in S6 against the pool

``n`` and ``L`` are compared with the limits as integers. The slice
registers ``cfg_fanout_limit`` and ``cfg_chain_limit`` twice before it uses
them, and decides every POST that it still holds with the values it has at
the time. A walk is never needed to
decide a POST whose filter does not hit, or whose ``n + L`` is below the
fan-out limit, because the chain then cannot lift its count to the limit.
A bucket that has a free way always has an empty chain, because every
message refills its bucket, so a POST with ``L > 0`` never finds a free way.

The walk is refused when the slice's walk debt is not zero as it stands
after the S6 message that completes in the same edge as the POST moves into
S6. The debt register lies outside the S6 completion path: the refusal is
formed from the registered flags ``D > 0`` and ``D > 1`` and from whether the
S6 message walked, so that a message that walked refuses the next POST
whatever its debt.

.. list-table:: Walk debt, at each edge at which a message completes S6
   :header-rows: 1

   * - S6 message
     - new debt
   * - walked ``V`` entries (full, refill or count walk)
     - ``min(D + 4 (V + 2), 8,191)``, with ``V`` taken when the walk starts
   * - any other
     - ``D - 1``, or 0

Stage 6 without a walk
----------------------

A message that does not walk completes in its first S6 cycle in which the
release FIFO has room for all its release records and the reply FIFO for its
reply. In that cycle it:

- writes its bucket row, if it read one (the row from S5 with its way
  changes, and the append below),
- writes its counter row, if it is an INC, a stored POST or a CTR_WRITE
  (value, and next stamp plus one for a stored POST),
- pushes its release records (way matches in age order, or the immediate
  release),
- pushes its reply (POST, READ and the counter accesses),
- makes an append. If the pool is empty the POST is rejected with status 2
  instead. Otherwise it takes entry ``E`` from the pool head, writes the
  entry, writes the link of the old tail with ``E`` if ``L > 0`` (else sets
  the head to ``E``), sets the tail to ``E``, adds one to the length and sets
  the entry's filter bits. Its stamp is the counter's next stamp, which
  advances.

A POST refused with status 5 completes this way with nothing to append. It
writes its bucket row back as it was read, writes no counter row, entry or
link and takes no pool entry, so no table, stamp or filter changes.

Walk
----

A walking message holds S6 for ``V + 2`` cycles, where ``V`` is the number of
chain entries it visits, plus any cycles spent waiting for queue space.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - start
     - Waits until the release FIFO has room for the way matches, then
       pushes them and reads the chain head.
   * - step (``V`` times)
     - The entry read in the previous cycle is processed as below and the
       next entry is read. In a full walk the step waits, and reads the same
       entry again, while the release FIFO has no room beyond the record
       that the walker pushes in this cycle.
   * - finish
     - Waits for reply FIFO room (POST), then writes the walker's bucket row
       and the counter row, pushes the reply and makes the append, as a
       message without a walk does.

Each step takes the first applicable rule:

1. A full walk, and the entry's key equals the message's key: push a release
   record, return the entry to the pool and unlink it. (A refill walk's filter
   does not hit, so its chain holds no such entry.)
2. The row has a free way: move the entry into the lowest free way, marked
   younger than every other way, return the entry to the pool and unlink it.
3. Otherwise keep the entry. A count walk adds one to its count if the key
   matches, and every walk adds the entry's filter bits to the new filter.

A step's decision is carried out in the next cycle, which is the next step,
a pause or the finish: the change to the walker's row, the release record,
the return to the pool and the link write. The next step already counts a
way refilled by the step before it as taken. Nothing therefore outlasts the
message in S6.

Unlinking sets the head to the entry's next pointer if no entry has been kept
yet and the entry is not the chain's last (removing the last entry of a chain
with no kept entry leaves the head as it is and the length at zero).
Otherwise it writes the last kept entry's link with the entry's next
pointer, except for the chain's last entry, whose removal just makes the last
kept entry the tail. The length drops by one. A refill only ever takes the
current head, because once an entry is kept no way can become free in the
walk.

A full walk and a count walk visit all ``L`` entries. A refill walk stops
after the step that leaves no free way, or after the last entry. At the
finish of a count walk the POST is decided: status 3 if the ways and the
chain together hold ``fanout_limit`` entries with its key, else status 2 if
``L >= chain_limit``, else the append of the previous section.

The interleaving of releases and refills gives the order of the storage
policy, which releases first and refills after: the chain keeps its order,
and the refill takes the remaining entries from the head into the free ways
in ascending way order either way.

Forwarding
----------

Each table write is also held for one cycle in a register (the held write).
The read data of a table in cycle ``T + 1`` for a read made in cycle ``T``
is replaced by the held write when it wrote the same row in cycle ``T``. This
covers the collision of a read and a write of one row in one cycle, which
returns unknown data in the ASIC model and the old row in the FPGA, and
applies to every table and every writer, the walker included.

.. list-table::
   :header-rows: 1

   * - value
     - consumer
     - sources, youngest first
   * - counter value
     - S2
     - S3, S4, S5, S6 (any message on the same counter), held counter
       write, read data
   * - next stamp
     - S2
     - S6 counter write in this cycle, held counter write, read data
   * - next stamp
     - S3 to S4, S4 to S5, S5 (and on to S6)
     - S6 counter write in this cycle, else the stage's own
   * - bucket row
     - S4
     - S6 bucket write in this cycle, held bucket write, read data
   * - bucket row
     - S5
     - S6 bucket write in this cycle, else the row registered in S4
   * - pool head entry
     - S6
     - held pool write, read data (see pool)
   * - overflow entry and link
     - walker step
     - held overflow write, read data

The S5 way compare is made against each source of the row that S6 writes
(the POST that S6 stores, the walker's refill and S6's registered row) as
well as against the row registered in S4, and the source is chosen after the
compare. The matches are those of comparing the forwarded row, but the
forwarding muxes stay off the compare's path.

Values change only in S2, so the youngest earlier message on a counter has
its value. A stamp changes in S6 when a POST is stored, so a message takes it
from the counter writes that happen while it is in S2 to S5. The messages
that were in S3, S4 and S5 when it left S2 write in S6 exactly when it moves
from S3 to S4, from S4 to S5 and from S5 to S6. A bucket row is handled the
same way: the S6 write in the cycle that a message leaves S4 is taken into its
registered row, and the S6 write in the cycle that it leaves S5 into its
compare.

Re-reads
--------

While the pipeline holds, the counter read is made for the S2 message and the
bucket read for the S4 message, every cycle. When it advances, the reads are
made for the FIFO head and the S3 message. The rows seen by S2 and S4 are
therefore never older than the previous cycle, and the table writes made by
S6 when it completes, whether after a walk or after waiting for queue space,
reach the held messages through forwarding. The S3, S4 and S5 messages keep
their counter state and take the stamp as they move on, and S5 keeps its
registered row. No table is written while S1 to S5 hold, except by the
walker, whose tables (overflow entries, links and pool) are read only by
S6.

Queues
------

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - ports
     - reason
   * - ingress FIFO
     - 8 messages
     - two writes, one pop per cycle
     - A burst of two messages per cycle to one slice grows the FIFO by one
       per cycle, so eight entries take a burst of 16 messages or an 8-cycle
       stall before the router waits.
   * - release FIFO
     - 16 records in 4 banks of 4
     - up to four pushes, one pop per cycle
     - Four way matches are pushed in one cycle (bank ``(tail + p) mod 4``
       takes the record at position ``p``). Sixteen records hold three
       default fan-outs while descriptor reads drain about one release per
       114 ns.
   * - reply FIFO
     - 32 records
     - one push, one pop per cycle
     - One reply per message at most. A count walk on another slice holds
       the reply merge for up to ``C + 2`` cycles (19 at the defaults), in
       which this slice pushes at most one reply a cycle. Thirty-two records
       take that with room for the replies queued before the hold, so a walk
       at the default limits cannot fill the FIFO and stop this slice in S6
       (release horizon review, T4).

``in_space`` is registered: bit ``k`` is set when at least ``k + 1`` entries
are free after the cycle's writes and pop. ``rel_valid`` and ``rpl_valid``
are set while the FIFO is not empty, and ``rel_data`` and ``rpl_data`` show
the head. A record pushed in cycle ``T`` is at the head in cycle ``T + 1`` at
the earliest. The release and reply FIFOs keep the head record and the
valid flag in flops, so the arbiter's merges start at a flop and not at a
storage read and a bank multiplexer. The head record loads when it is popped
or the FIFO is empty, from storage when another record stays behind it, and
otherwise from the first record pushed in that cycle (the one at position
0). Room for a push is judged on the FIFO counts at the start of the cycle, so
a pop in the same cycle does not help. The reply FIFO keeps its room as a
registered flag, and its count and valid flag take values formed from the
count register, selected by the push and the pop. This keeps the arbiter's
pop and S6's completion off the carry chain of the 32-record count, which
had put the whole image's worst eng_clk path 0.10 ns over the period on one
seed (runs/image.rst).

Records are formed as follows. A release has the trigger (the INC's sequence
number, or the POST's for an immediate release), the entry's stamp and
handle, and counter ID ``{local counter, SLICE_INDEX}``. A completion has
kind 0, the status, the POST's tag, counter ID and handle, and value 0. A
counter reply has kind 1, status 0, handle 0 and the value. A reply to
CTR_READ or CTR_WRITE also has the source bit set and tag 0.

A CTR_WRITE is an INC whose new value does not depend on the old one and
that reads no bucket. Its value is forwarded to later messages on the
counter from every stage, as an INC's is, and its counter write carries the
stamp forwarded to it, so the stamp is unchanged. It needs no stage, bypass
or stall of its own.

Trace taps
----------

Every trace record is formed from stage 6 and registered, so it appears one
cycle after the event and adds no logic to the paths into the tables and
queues. ``trc_valid[0]`` pulses once per message, in the cycle after the
message completes S6. Its record holds the kind for the message (PROBE,
POST, READ or WRITE), the counter ID, the sequence number and:

.. list-table::
   :header-rows: 1

   * - kind
     - detail
     - value
     - handle
   * - PROBE
     - way matches released [2:0], full walk [3]
     - value after the INC
     - 0
   * - POST
     - completion status
     - threshold
     - the POST's, 0 for status 4
   * - READ
     - 1 for CTR_READ, 0 for READ
     - value
     - 0
   * - WRITE
     - 0
     - written value
     - 0

The full-walk bit is the chain filter hit of the message format, which
starts a walk only when the chain is not empty. A filter hit on an empty
chain cannot occur, because the last entry of a chain is always removed by a
walk that reaches the chain's end and so rebuilds the filter.

Lane 1 carries at most one record per cycle:

- WALK when a walk starts, with the number of entries it will visit. A full
  or count walk visits the whole chain. A refill walk visits
  ``min(n, L)`` entries, because a bucket with a chain has no free way
  before the INC and the walk stops when the ways are full.
- REFILL in the cycle after each step that moves an entry into a way, with
  the entry's counter ID, threshold and handle and the walking message's
  sequence number. The entry keeps only threshold bits [63:9]. Bits [8:0]
  are restored as ``index - key(c, t[63:9]) mod 512``, the inverse of the
  bucket hash.
- APPEND or REJECT (status 2, 3 or 5) when a POST completes S6.

A walk gives WALK in its start cycle, REFILL records in the cycles after its
steps and the POST's APPEND or REJECT at its finish. A count walk refills
nothing, because its bucket has no free way, so no two lane 1 events meet
in one cycle and ``trc_lost`` stays low. The slice still pulses it if two
events ever meet.

Horizon
-------

``horizon`` is a register. Each cycle it takes the sequence number of the
oldest message in the slice (S6, else S5, S4, S3, S2, else the FIFO head), or
``next_seq`` if the slice holds none. A message's records are pushed in the
cycle it completes S6, and in that cycle it is still the oldest, so the
horizon passes it one cycle after its records are readable at the FIFO
heads, never in the cycle they are pushed. The horizon therefore lags by one
cycle and never leads. The router writes a message in the edge at which
``next_seq`` passes it, so a message not yet in the slice is never behind the
horizon. Until ``init_done`` is set, ``horizon`` and ``release_horizon``
are ``next_seq`` itself.

``release_horizon`` is a register formed the same way from the messages that
may still push a release record. It takes the number of the first such
message in S6, S5, S4, S3, S2, else the FIFO head's number, else
``next_seq``. The table gives when each kind stops counting.

.. list-table::
   :header-rows: 1

   * - message
     - counts for ``release_horizon``
   * - INC
     - until it completes S6, with or without matches
   * - POST, released at post
     - until it completes S6
   * - POST with a handle, not released at post
     - until it is found so in S2 (``s2_settled``), then no more
   * - POST flagged ``no_handle``, READ
     - from S2 on, never
   * - any message at the FIFO head
     - always

``immediate`` is formed in S2 and registered in S3, so from S3 on a POST's
kind is a register bit. A POST that is held in S2 by a walk or a queue stall
is judged there every cycle, and the result is registered in ``s2_settled``
at the end of each held cycle and cleared at every advance. The S2 value is
final while S1 to S5 hold, because values change only in S2 and every S6
write is forwarded. A POST that passes through S2 without a held cycle is
counted until it reaches S3. The compare is registered rather than used in
the same cycle because it ends the counter read and forwarding path.

The FIFO head counts whatever its kind, because the messages behind it are
not seen and all have larger numbers. Skipping a head that cannot release
would only allow the head's own number, which no other slice's trigger can
equal. POSTs in the FIFO cannot be judged earlier, since their counters have
not been read.

A message that cannot release is passed at once, also while it walks or
waits for reply room in S6. An INC or a POST released at post that waits
for release room keeps it. The margin of one cycle after the push is the
same as for ``horizon``, and ``release_horizon`` is never before
``horizon``.

Statistics
----------

``stat_walk_stall`` and ``stat_queue_stall`` are registered and pulse one
cycle after each cycle in which S1 to S5 hold. The queue pulse is given when
S6 waited for room in the release or reply FIFO in that cycle, the walk pulse
otherwise.

Initialisation
--------------

After ``rst_n`` is released the slice writes, one row per table per cycle,
zero to every counter row and every bucket row, and ``i`` to pool row ``i``.
The overflow tables are not written. The pool starts full (head 0, tail 0,
1,024 entries). ``init_done`` is set after 2,048 cycles, when the last counter
row is written. ``in_space`` stays clear until then.

Pool
----

The pool is a circular FIFO with head, tail and count registers. A return is
written at the tail. The entry at the head is kept in a register, and the row
after the head is read every cycle, so an append in consecutive cycles finds
its entry at once. A return to a pool of zero or one entries is taken from
the held write. At most one entry is returned per cycle (in the cycle after
a walk step) and at most one taken (by an append in S6), never both in one
cycle.

Cycle counts
------------

.. list-table::
   :header-rows: 1

   * - case
     - cycles
   * - from S1 to records readable at the FIFO heads, no stall
     - 6
   * - S6 occupancy without a walk
     - 1, plus cycles waiting for queue room
   * - S6 occupancy with a walk of ``V`` entries
     - ``V + 2``, plus cycles waiting for queue room
   * - longest walk, default limits
     - ``V = 16``, 18 cycles in S6
   * - longest walk, any limits
     - ``V = 1,024``, 1,026 cycles in S6
   * - initialisation
     - 2,048

A chain longer than ``chain_limit`` exists only if the limit was lowered
while the chain was longer. A message waiting behind others in the ingress
FIFO waits for the sum of their S6 occupancies.
