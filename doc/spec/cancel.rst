Cancel
======

A CANCEL removes every command of one counter that is pending at its place in
the stream. It is logical at once and physical later. At the CANCEL the
counter's generation advances, so every stored entry of the old generation is
dead: no INC, walk or fan-out count matches it again. The dead entries keep
their ways, chain places and pool entries until the slice's scrubber reclaims
them, one entry per scrub step, and each reclaim returns the entry's
descriptor handle to the store. Scrub steps are paced by the slice's own
message stream and never by idle cycles, so every status, release, reply and
trace event remains a function of the stream.

Order contract
--------------

These rules join the order contract of the engine section.

- A CANCEL is numbered like every engine message and goes to its counter's
  slice.
- At its place in the stream it removes every pending command of its
  counter. None of them is released afterwards, and the handle of each one
  returns to the descriptor store.
- The counter's value and next stamp do not change.
- Releases triggered before the CANCEL leave as usual, even while they are
  still queued in the release FIFO, the arbiter or the descriptor store.
- Commands posted after the CANCEL are not affected, including those with
  the threshold of a removed command. The fan-out limit counts live commands
  only.
- The CANCEL is answered by one CANCELLED reply in sequence order among the
  replies, with its tag and the number of commands removed (0 to 3,072).

The removed commands still occupy storage until they are reclaimed, as the
storage policy below states, so a CANCEL can leave a POST rejected with
status 2 that would have been stored had the removed commands been gone.

Generations and pending counts
------------------------------

Each counter has a 1-bit generation ``g`` and a 12-bit pending count ``P``,
the number of its live commands stored in the slice. Both are 0 after an
engine reset. Every way and overflow entry records the generation of its
counter when it is stored. An entry is live while its generation equals its
counter's, and dead otherwise.

.. list-table:: Changes to ``g`` and ``P``
   :header-rows: 1

   * - message
     - change
   * - POST, stored in a way or appended
     - ``P + 1``; the entry takes ``g``
   * - INC
     - ``P`` minus the commands it releases (ways and chain)
   * - CANCEL with ``P = 0``
     - none
   * - CANCEL with ``P > 0``
     - a dead table entry ``(c, g, P)`` is made, then ``g`` is inverted and
       ``P = 0``
   * - any other message, a refill or a reclaim
     - none

Matching a way or chain entry against a key compares its counter, threshold
and generation. A way compare in S5, every walk step and the count walk
therefore see live entries only.

Dead table
----------

Each slice has a dead table of two entries. An entry holds a counter, a
generation and the number of its dead entries still stored (1 to 3,072). A
CANCEL with ``P > 0`` takes the lowest-numbered free entry. Each reclaim of an
entry with that counter and generation lowers the number by one, and the
table entry is freed when it reaches zero. An entry's generation is therefore
not reused while any entry of it is stored.

A CANCEL has room when the table has a free entry and holds no entry of its
counter. A CANCEL without room is preceded by hold steps, scrub steps
inserted one at a time until it has room, whatever the number of commands it
will remove. A counter therefore has at most one dead generation at once,
and its next generation is never one that the table holds.

The plan expected two or three generation bits. One is enough because a
second CANCEL of a counter waits for the first one's entries anyway within
the stated cancel rate (below), and every bit costs four way fields, an
entry field and the compares. The table has two entries for the same
reason. Each entry is compared with the counter and generation of every way
in S5 and of the chain step's entry, and in synthesis two more entries cost
349 LUT4 of the slice, a third of its growth margin. The room rule does not look at ``P``, so the
slice can judge it at the FIFO head, before the counter row is read.

Scrubber
--------

The scrubber keeps a bucket ``b``, a phase (row or chain), and in the chain
phase a cursor entry, the last kept entry and the number of entries left to
visit. It is active from each CANCEL on, until a scrub step leaves the dead
table empty. After an engine reset it is inactive, at bucket 0 in the row
phase.

Each slice counts the messages of its stream, every kind included, modulo
``K = 8``. After each message that brings the count to zero, one scrub step is
inserted if the scrubber is active. Hold steps do not count and do not change
the count.

A periodic step is skipped while its slice owes a count walk's own debt at
the step's place in the stream. Beside the walk debt, each slice keeps a
count-walk debt ``D_c``. It is 0 after an engine reset, is set to
``4 (V + 2)`` when a count walk of ``V`` entries completes, and every later
message of the slice lowers it by one if it is not zero, walks included.
Scrub steps neither set nor pay it. Because a count walk starts only without
walk debt, ``D_c`` is the part of the walk debt that the count walk made. It
is judged as the refusal of a count walk judges the walk debt (engine
section, Walk debt), after the message in S6 that completes at the same
edge. A skipped step takes its slot in the pipeline and changes nothing, and
the next step is due after the next eighth message. Hold steps always act.

An acting step's extra S6 cycles therefore never stand in the backlog of a
count walk ahead of a trigger, which the latency budget relies on. Steps do
act behind INC walks, whose backlog the budget covers only within the stated
burst (latency section, Walks ahead of a trigger).

Two earlier rules were dropped. The first skipped a periodic step under any
walk debt. In one-second runs of the full-load profile it skipped 37% to 55%
of the steps, because INC walks keep the debt up, and CANCELs within the
cancel rate then waited for hold steps. The second skipped steps on a flag
that a count walk set and any INC walk cleared, so one INC refill walk right
behind a count walk let a row step with a refill act in that walk's backlog,
40 ns beyond the budget's one slot.

A step that acts takes the first rule of its phase that applies.

.. list-table:: Scrub step in the row phase
   :header-rows: 1

   * - condition
     - step
   * - a valid way is dead
     - The lowest-numbered dead way is reclaimed. The bucket then follows
       the refill rule of the storage policy: if its chain is not empty, the
       chain head moves into the freed way. The phase stays at ``b``.
   * - the chain is not empty
     - The chain phase of ``b`` starts at the head, with no kept entry and
       ``L`` entries to visit.
   * - otherwise
     - The row phase of ``b + 1`` (mod 512) follows.

.. list-table:: Scrub step in the chain phase
   :header-rows: 1

   * - condition
     - step
   * - the cursor entry is dead
     - It is unlinked from the chain and reclaimed (its overflow entry
       returns to the pool)
   * - otherwise
     - It becomes the last kept entry

After either, one entry fewer is left. If none is left, or the cursor entry
was the chain's tail, the chain phase ends. Otherwise the cursor moves to the
entry's successor. A chain step that finds no entry left visits nothing and
ends the chain phase. Unlinking follows the walk's rules (slice pipeline,
Walk) and changes neither the chain key filter nor any other entry. Entries
appended during the chain phase are not visited in it. When the chain phase
ends, the row phase of ``b + 1`` follows, or of ``b`` again if the revisit
flag below is set, which the end clears.

A full or refill walk of bucket ``b`` by a message while the scrubber is in
the chain phase of ``b`` keeps the scrubber's position correct. For each
entry the walk unlinks, in chain order:

- if it is the cursor entry, the cursor moves to its successor,
- if it is among the entries still to visit (the cursor entry and the
  entries after it, up to the number left), one entry fewer is left, and if
  the walk moved it into a way, the revisit flag is set,
- if it is the last kept entry, the walk's own last kept entry before it
  becomes the last kept entry, or none if the walk kept none.

Only scrub steps change the phase and the bucket. A count walk unlinks
nothing, and an append adds an entry that is not visited in this phase.

A reclaim is the only way a dead entry leaves its storage. A refill moves a
dead chain head into a freed way as it moves a live one, so no refill walk
visits more entries than at release 1.0, and the entry is reclaimed from the
way later.

Steps never pay walk debt, and they charge it only for their extra S6
cycles (Slice mechanism, below). They have no sequence number and give no reply or release. Their trace records carry the
sequence number of the message they follow (a periodic step) or of the
CANCEL they precede (a hold step).

Storage policy
--------------

Dead entries count as stored in every rule of the storage policy until they
are reclaimed. A dead way is not free, a dead chain entry counts in the chain
length and the chain limit, and a dead entry's pool entry is not in the pool.
Only the fan-out limit, which counts entries with the POST's key, ignores
them, because a dead entry never matches a key.

Trace events
------------

.. list-table::
   :header-rows: 1

   * - event
     - lane
     - detail
     - value
     - counter, handle, sequence
   * - CANCEL (0xA), once per CANCEL
     - 0
     - [0] set when hold steps preceded it
     - commands removed
     - the CANCEL's counter, 0, its sequence number
   * - RECLAIM (0xB), once per reclaim
     - 0
     - [0] 0 for a way, 1 for a chain entry
     - entries of the same counter and generation still stored after this one
     - the entry's counter and handle, the step's sequence number

A scrub step that reclaims nothing gives no record. The REFILL and WALK
records of a row step's refill carry the step's sequence number, and the WALK
record has local counter 0. The reference model predicts every field except
the handle, as for the other events.

Slice mechanism
---------------

The counter row grows to 93 bits: value [63:0], next stamp [79:64],
generation [80] and pending count [92:81], in 11 block RAMs of 2K x 9. A way
gains its generation in bit [97], so a way is 98 bits and the bucket row 461
bits (ways at ``98w``, age bits [397:392], head [407:398], tail [417:408],
length [428:418], filter [460:429]), still in 13 PDPW16KD. An overflow entry
gains its generation in bit [96].

The generation and the pending count are forwarded as the next stamp is: S6's
counter write in this cycle, else the held counter write or the read data
into S2, and S6's counter write in this cycle into each of S3 to S5 as the
message moves on. The S5 way compare also takes the generation of a CANCEL of
the same counter that is in S6 in the same cycle, as one added to the S5
message's own. An INC's pending count is lowered by its way matches and by
each release of its walk.

A scrub step is inserted in the place of a pop from the ingress FIFO, so it
moves through S2 to S6 like a message. It is a bubble for the horizons, the
counter forwarding and the walk debt, and a message for the bucket read and
the bucket forwarding. The stages hold a step flag beside the valid flag.

- A row step reads its bucket in S3. S5 compares each valid way's counter and
  generation with the dead table and with the entry that a CANCEL in S6 makes
  in this cycle. In S6 the lowest dead way is cleared and, if the chain is not
  empty, a refill walk of one entry follows (``V = 1``).
- A chain step reads its bucket too. Its cursor entry and link are read at the
  advance that moves it into S6, a cycle in which the walker never reads, and
  are corrected by the held writes. The step decides in its first S6 cycle and
  writes the row, the link and the pool in the second.
- Only one scrub step is in S2 to S6 at a time, so each step's bucket and
  phase are registers when it is inserted. Periodic steps are eight messages
  apart, and a hold step is inserted only when the previous one has left S6.
  A walk ahead of a chain step can still move the cursor, so the cursor, the
  last kept entry and the number left are taken as they stand after the
  cycle in which the step moves into S6.
- A row step that refills holds S6 for three cycles and a chain step for two.
  Each cycle beyond the first charges 4 messages of walk debt, as a walk's
  cycles do, so a row step with a refill charges 8 and a chain step 4. The
  refusal of a count walk judges the debt after that charge. Other steps
  neither charge nor pay debt.

A CANCEL at the ingress FIFO head is popped at once when its room is certain:
no CANCEL is in S2 to S6, and the dead table has a free entry and holds no
entry of its counter. It then takes ``g`` and ``P`` in S6 by forwarding. Otherwise it waits
until S2 to S6 hold no message and no step, when the table is exact. If it
has room it is popped, otherwise one hold step is inserted and the wait
starts again. The wait costs the slice up to one pipeline length of bubbles
and is not a result.

Each reclaim pushes its handle into the slice's return queue (8 handles). The
arbiter moves queued handles to the store's ``df`` return, after any
rejected POST's handle that ``df`` holds at the time, and keeps a reclaimed
handle on ``df`` until it is taken once it has shown it. A row step that
reclaims waits in its first S6 cycle while the queue is full, and a chain
step waits before its decision whether or not its entry is dead. Either
delays the slice and changes no result.

The CANCEL completes S6 in its first cycle with room in the reply FIFO, as a
message without a walk does. It writes the counter row with ``P = 0`` and the
next generation, makes the dead table entry and pushes its reply (kind 2,
with ``P`` in the handle field).

A POST does not take a dead way as a free one. Taking it would reclaim an
entry in the POST's own S6 cycle, beside the POST's own lane 0 record and
its reply, and would add the dead table compare to the way choice in S5,
which feeds the stored row. The cost is that a POST finds dead ways full
until the scrubber reaches them, so with ``chain_limit`` 0 it is rejected
with status 2 there, and at other limits it is appended.

Cancel rate and hold
--------------------

A dead table entry is freed at the latest when the scrubber has passed every
bucket and chain once after the CANCEL, and the bucket in progress when it
came once more. In one pass a bucket takes one row step that finds no dead
way, one step for each dead way it reclaims, and one chain step for each
entry its chain holds when the chain phase starts, at most ``chain_limit``.
Chains turn over while the scrubber moves on, so a pass can visit far more
live chain entries than the pool holds at once. One pass therefore takes at
most ``512 x (chain_limit + 1) + 3,072`` steps, where 3,072 bounds the dead
entries reclaimed from ways, 11,776 steps at the default limits. With the
bucket in progress (``chain_limit + 1`` steps) and up to 7 messages before
the first step, the window is
``(512 x (chain_limit + 1) + 3,072 + chain_limit + 1) x 8 + 7`` messages of
the slice, 94,351 at the default limits. Two things lengthen it:

- a revisit of a bucket, which needs a walk to move an unvisited entry into
  a way, repeats at most ``chain_limit + 1`` steps, so it adds
  ``8 (chain_limit + 1)`` messages (136 at the default limits),
- a count walk of ``V`` entries can skip the periodic steps of up to
  ``4 (V + 2)`` messages, so it adds ``4 (chain_limit + 2)`` messages (72).

No CANCEL waits while every window of 94,351 messages of a slice, lengthened
by 136 messages for each revisit and 72 for each count walk of the slice in
it, holds at most two CANCELs, at most one of them of any one counter, and no two CANCELs of the
slice are fewer than eight messages apart. The table then always has a
free entry and holds nothing of the counter, and the previous CANCEL has left
S6. (A CANCEL that finds another in S2 to S6 waits for the pipeline to
empty, up to one pipeline length of bubbles.) This is the cancel rate up to
which the release bound of the latency section is claimed. At the hot slice's
31.75 M messages per second it is about 670 CANCELs per second in the slice.
An earlier form of the window counted each stored entry once per pass
(``3,584 + chain_limit + 1`` steps), which a stream that releases each chain
just behind the scrubber and fills another ahead of it breaks: a CANCEL at
that rate waited for 1,309 hold steps.

Beyond that rate a CANCEL waits for at most one pass of hold steps. A hold
step takes about six cycles (the step through S2 to S6 and the check), a row
step with a refill two more, so the longest hold is about
``11,776 x 8 = 94,208`` cycles (1.9 ms) at the default limits. With no dead ways beyond the
CANCEL's own entries and empty chains it is about ``512 x 6`` cycles (61 us).
Every message behind the CANCEL in its slice waits for the hold, and the
release horizon holds every slice's releases for it.
