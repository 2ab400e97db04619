Engine behaviour
================

Order contract
--------------

The router numbers every engine message (INC, POST, READ, CTR_READ,
CTR_WRITE) with a 32-bit
sequence number in arrival order, starting at the ``seq_start`` value sampled
at reset. The engine's results depend on the message stream alone:

- An INC adds one (modulo 2^64) to its counter and releases every pending
  command with that counter and a threshold equal to the new value.
- A POST that finds no descriptor handle is rejected with status 4 before
  any other rule, even at or below the counter's value.
- A POST whose threshold is at or below the counter's value, as of the POST's
  place in the stream, is released at once (status 1). Otherwise it is checked
  against the limits below and either stored (status 0) or rejected.
- A READ returns the counter's value as of its place in the stream.
- A CTR_READ does the same for the register file. A CTR_WRITE sets the value
  and nothing else. It probes no bucket and releases nothing, and the
  counter's stamp and pending commands stay as they are, so a command whose
  threshold is at or below the written value stays pending until an INC
  brings the value to its threshold, after a later write below it or a wrap
  at 2^64. Both are answered with a counter reply
  marked as a register access (source 1, tag 0) that holds the value after
  the message.
- Releases leave in ascending trigger sequence number. Commands released by
  one trigger leave in post order.
- Replies (completions, counter values and register access replies) leave
  in ascending sequence number.
- The order between the release stream and the reply stream is free. A POST
  released at once may have its RELEASE sent before or after its COMPLETION.

Sequence numbers are compared as serial numbers: ``a`` is before ``b`` when
the 32-bit difference ``b - a`` is non-zero and its top bit is clear. The
compare is correct only while the live window, from the oldest record not yet
sent to the newest number given, stays below 2^31. Queue depths alone do not
bound it, because INCs that produce no record keep being numbered while a
record waits at a held output (2^31 numbers take about 41 s at 52 M messages
per second). The router therefore stops numbering while any record head or
horizon is 2^30 or more behind its next number.

Counters start at zero after an engine reset. Each counter also has a 16-bit
next stamp, starting at zero. A stored POST takes the counter's next stamp,
which then advances by one (modulo 2^16). A POST released at once carries the
counter's next stamp without advancing it. Rejected POSTs take no stamp. The
stamp is reported in release records and trace events and is never used to
order anything, because two live stamps can be any distance apart.

Slice tables
------------

A slice owns 2,048 counters, 512 buckets of four ways and a pool of 1,024
overflow entries.

The bucket index of counter ``c`` (the 11-bit index within its slice) and
threshold ``t`` is::

    key   = c[8:0] ^ {c[10:9], 7'b0}
          ^ t[17:9] ^ t[26:18] ^ t[35:27] ^ t[44:36] ^ t[53:45] ^ t[62:54]
          ^ {8'b0, t[63]}
    index = (t[8:0] + key) mod 512

Within an aligned block of 512 thresholds the key is fixed, so consecutive
thresholds of one counter fall in consecutive buckets and the block covers
every bucket once. At a block edge the key changes, and two consecutive
thresholds can share a bucket (local counter 3 puts thresholds 1,023 and
1,024 both in bucket 1). This happens at about one block edge in three, so the
hot counter's INCs probe one bucket on consecutive messages about once per
1,536 increments, and no logic may assume otherwise. Every command with one
counter and threshold is in one bucket.

Storage policy
--------------

A bucket keeps its ways in fill order (fill rank) and a chain of overflow
entries in post order. Every way entry is older than every chain entry. The
policy below fixes which posts are rejected, so the reference model follows it
exactly.

1. A POST with a threshold at or below the counter's value is released at
   once, unless it found no descriptor handle (status 4, Order contract). No
   limit applies and no storage is used.
2. If the bucket's ways already hold ``fanout_limit`` pending commands with
   the same counter and threshold, the POST is rejected with status 3.
3. If the chain is empty and a way is free, the POST takes the lowest-numbered
   free way, ranked after every valid way.
4. If the POST needs a count walk (below) and its slice owes walk debt, it is
   rejected with status 5 and changes nothing.
5. If the bucket already holds ``fanout_limit`` pending commands with the same
   counter and threshold (ways and chain together), the POST is rejected with
   status 3.
6. Otherwise, if the chain holds ``chain_limit`` entries or the slice's pool is
   empty, the POST is rejected with status 2.
7. Otherwise the POST is appended to the tail of the chain.

A POST needs a count walk when its bucket's chain is not empty, the chain key
filter holds its key (see the slice pipeline) and the ways' matches ``n``
plus the chain length ``L`` reach ``fanout_limit``. Only then can the chain
decide rule 5, so a POST that needs no count walk is never rejected by rule 4.

An INC probes the single bucket of its counter and new value. It releases the
matching way entries in fill-rank order and then the matching chain entries
in chain order, and frees their ways and entries.

After any message, while the bucket's chain is non-empty and it has a free way,
the chain's head entry moves into the lowest-numbered free way with the next
fill rank, and its overflow entry returns to the pool. This refill keeps every
way entry older than every chain entry.

The pool is a free list. An entry freed by a release or a refill is pushed at
the tail, and a POST takes the entry at the head. Entry numbers are internal
and not visible at the ports.

Walk debt
---------

A walk holds its slice for ``V + 2`` cycles, where ``V`` is the number of chain
entries it visits, and every message behind it in the slice waits. To keep
walks from following each other faster than the slice can work off their
backlog, each slice keeps a walk debt ``D``, counted in messages of its own
stream (the engine stream filtered by counter ID bits [1:0]).

- ``D`` is 0 after an engine reset and saturates at 8,191.
- When a message that walked ``V`` entries completes, ``D`` grows by
  ``4 (V + 2)``. The walks are an INC's full walk (``V = L``), an INC's refill
  walk (the entries it visits) and a POST's count walk (``V = L``).
- Every other message of the slice, whatever its kind or outcome, lowers
  ``D`` by one if it is not zero.
- A POST that needs a count walk is rejected with status 5 while ``D`` is not
  zero. It takes no stamp and changes no table, and its descriptor handle is
  returned as for statuses 2 and 3. INC walks are never refused.

The debt is a function of the message stream alone, so the bit-exact model
keeps it, and the chain key filter that decides which messages walk, exactly
as the slice does. The factor 4 is derived in the latency section. A rejected
POST can be posted again. The debt falls only as messages of the same slice
pass, so on an otherwise idle slice a host that retries at once may need up to
``4 (V + 2)`` attempts (72 after a walk of 16 entries). Any message of the
slice, a READ of one of its counters for example, pays one message of debt.

Limits
------

.. list-table::
   :header-rows: 1

   * - limit
     - default
     - range
   * - ``fanout_limit``, pending commands per counter and threshold
     - 5
     - 1 to 1,028
   * - ``chain_limit``, chain entries per bucket
     - 16
     - 0 to 1,024

The defaults are derived from the 2 us release bound in the latency budget. A
user may raise them, and the latency budget gives the bound that then applies.

Trace events
------------

Each slice gives one lane 0 record per message and a lane 1 record per
overflow event, as the message formats define them. The events follow from
the message stream alone, like the records. The reference model predicts
every field of both lanes except the handle, which the descriptor store
chooses, and the release events from the release stream. The chain key
filter decides which INCs walk, so the model keeps each bucket's filter as
the slice does (see the slice pipeline).
