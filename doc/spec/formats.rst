Words and messages
==================

Link word
---------

Both link directions carry 64-bit words. A word takes eight bit times on eight
data lanes, and bit time ``k`` (0 to 7) carries byte ``k`` of the word, so lane
``L`` carries bit ``8k + L``. Byte 0 is sent first, as the oldest sample is in
the framing of the AXI_AD9361 IP core reference (section Device Interface
Description). The frame lane carries ``11110000`` for every word and the word
starts on its rising edge. Bit times 0 and 1 share one clock period (rising and
falling edge), so a word spans four 300 MHz periods and two 150 MHz cycles.

Every message starts with a header word whose bits [63:60] hold the opcode.
Fields not listed are sent as zero and ignored on receipt.

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - name
     - words
     - direction
     - layer
   * - 0x0
     - IDLE
     - 1
     - both
     - link
   * - 0x1
     - INC
     - 1
     - receive
     - engine
   * - 0x2
     - POST
     - 4
     - receive
     - engine
   * - 0x3
     - READ
     - 1
     - receive
     - engine
   * - 0x4
     - CREDIT
     - 1
     - both
     - link
   * - 0x5
     - LINKUP
     - 1
     - both
     - link
   * - 0x6
     - CTR_READ
     - 1
     - internal
     - engine
   * - 0x7
     - CTR_WRITE
     - 2
     - internal
     - engine
   * - 0x8
     - RELEASE
     - 4
     - transmit
     - engine
   * - 0x9
     - COMPLETION
     - 1
     - transmit
     - engine
   * - 0xA
     - COUNTER
     - 2
     - transmit
     - engine
   * - 0xB
     - CANCELLED
     - 1
     - transmit
     - engine
   * - 0xC
     - CANCEL
     - 1
     - receive
     - engine
   * - 0xE
     - CHECK
     - 1
     - both
     - link
   * - 0xF
     - TRAIN
     - 1
     - both
     - link

CTR_READ and CTR_WRITE are register counter accesses. Only the register file
offers them to the engine, and the link never delivers them, because the
receiver treats them as it treats any other opcode missing from its own list.

Any other opcode received in an engine message position is a framing error.
The receiver counts it, sets a sticky flag, takes the word as a one-word
message and drops it.

Engine messages
---------------

.. list-table:: Header word fields
   :header-rows: 1

   * - bits
     - field
     - used by
   * - [63:60]
     - opcode
     - all
   * - [59:56]
     - status
     - COMPLETION
   * - [47:32]
     - tag
     - POST, READ, CANCEL, COMPLETION, COUNTER, CANCELLED
   * - [27:16]
     - commands removed
     - CANCELLED
   * - [12:0]
     - counter ID
     - INC, POST, READ, CANCEL, COMPLETION, COUNTER, CANCELLED

A POST is four words: the header, the 64-bit threshold in word 1 and a 16-byte
payload in words 2 and 3. The engine stores all four words unchanged as the
32-byte descriptor. A RELEASE is that descriptor with its opcode field
rewritten to 0x8. A COUNTER carries the counter value in word 1. CTR_READ carries only the
counter ID, and CTR_WRITE carries the new counter value in word 1.

.. list-table:: Completion status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - pending: stored, to be released by a later INC
   * - 1
     - released at post: the threshold was at or below the counter's value
   * - 2
     - rejected, chain full: the bucket's chain is at the chain length limit
       or the slice's overflow pool is empty
   * - 3
     - rejected, fan-out limit: the counter and threshold already hold the
       fan-out limit of pending commands
   * - 4
     - rejected, no descriptor: the descriptor free list is empty
   * - 5
     - rejected, walk limit: the POST needed a count walk of its bucket's
       chain while its slice still owed walk debt (see the engine section,
       Walk debt). Posting it again later can succeed

Every POST gets exactly one COMPLETION, every READ exactly one COUNTER and
every CANCEL exactly one CANCELLED. An INC gets no reply. A POST with status 1 is also sent as a RELEASE.

The counter ID is 13 bits. Bits [1:0] select the slice and bits [12:2] the
counter within the slice (2,048 per slice, 8,192 in all).

Link-layer words
----------------

IDLE, CREDIT, LINKUP, CHECK and TRAIN words belong to the link layer. They
are decoded in the receive clock domain as they arrive and never enter the
receive FIFO, and they are sent without credits. Their fields are given with
the link layer.

Engine records
--------------

These records cross the engine boundary. Widths are in bits.

.. list-table:: Release record
   :header-rows: 1

   * - field
     - width
     - meaning
   * - trigger
     - 32
     - sequence number of the INC or POST that released the command
   * - stamp
     - 16
     - the command's per-counter ordering stamp
   * - handle
     - 14
     - descriptor handle
   * - counter
     - 13
     - counter ID

.. list-table:: Reply record
   :header-rows: 1

   * - field
     - width
     - meaning
   * - sequence
     - 32
     - sequence number of the POST, READ or CANCEL
   * - kind
     - 2
     - 0 completion, 1 counter value, 2 cancel (bit 1 is the record's top bit)
   * - status
     - 3
     - completion status
   * - tag
     - 16
     - the message's tag
   * - counter
     - 13
     - counter ID
   * - handle
     - 14
     - descriptor handle of the POST (undefined for status 4 and for READ),
       commands removed (CANCEL)
   * - value
     - 64
     - counter value (READ, CTR_READ and CTR_WRITE)
   * - source
     - 1
     - 1 for CTR_READ and CTR_WRITE, which the egress returns to the register
       file, 0 otherwise

A CTR_READ or CTR_WRITE is answered with kind 1, status 0, tag 0 and source 1.
The value is the counter's value after the message. A CANCEL is answered with
kind 2, status 0, value 0, source 0 and the number of commands removed in the
handle field.

.. list-table:: Trace record
   :header-rows: 1

   * - field
     - width
     - meaning
   * - kind
     - 4
     - event kind, below
   * - detail
     - 4
     - depends on the kind
   * - counter
     - 13
     - counter ID
   * - value
     - 64
     - depends on the kind
   * - sequence
     - 32
     - sequence number of the message that caused the event
   * - handle
     - 14
     - descriptor handle where the kind has one, otherwise zero

Each slice has two trace lanes, and each lane gives at most one record per
engine cycle. Lane 0 carries one record for every message when it leaves the
pipeline, and one for every reclaim by a scrub step (see Cancel). Lane 1
carries the overflow events. A slice that has more lane 1 events in one cycle than it can give pulses its lost output once per record
it could not give. The trace unit adds the release events from the engine's
release port.

.. list-table:: Trace event kinds
   :header-rows: 1

   * - kind
     - name
     - lane
     - detail
     - value
   * - 0x1
     - POST
     - 0
     - completion status
     - threshold
   * - 0x2
     - PROBE
     - 0
     - [2:0] way matches released, [3] chain filter hit
     - counter value after the INC
   * - 0x3
     - READ
     - 0
     - [0] set for CTR_READ
     - counter value
   * - 0x4
     - WRITE
     - 0
     - 0
     - counter value written by CTR_WRITE
   * - 0x5
     - APPEND
     - 1
     - 0
     - threshold of the POST appended to a chain
   * - 0x6
     - WALK
     - 1
     - [0] 0 for a probe walk, 1 for a count walk
     - chain entries the walk will visit, given when the walk starts
   * - 0x7
     - REFILL
     - 1
     - 0
     - threshold of the chain head moved into a freed way (the counter and
       handle fields are the moved entry's)
   * - 0x8
     - REJECT
     - 1
     - completion status (2, 3 or 5)
     - threshold
   * - 0x9
     - RELEASE
     - release port
     - 0
     - ordering stamp (the sequence field holds the trigger)
   * - 0xA
     - CANCEL
     - 0
     - [0] set when hold steps preceded it
     - commands removed
   * - 0xB
     - RECLAIM
     - 0
     - [0] 0 for a way, 1 for a chain entry
     - entries of the same counter and generation still stored after it (the
       counter and handle fields are the reclaimed entry's)
   * - 0xE
     - LOST
     - trace unit
     - 0
     - events lost since the previous LOST entry
