Interfaces
==========

Engine ports
------------

The engine (``toe_engine``) is one clock domain. Its divider macro makes
``eng_clk`` from ``clk_src`` and every other port is synchronous to
``eng_clk``. Valid and ready handshakes transfer on a rising edge where both
are high, a valid never drops before its transfer, and its data is held
stable until then. Multi-field records are packed with the first field of
their table in the least significant bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_src``
     - in
     - 1
     - source clock of the divider macro (divide by 3 in the ASIC, passed
       through in the FPGA)
   * - ``eng_clk``
     - out
     - 1
     - engine clock
   * - ``rst_n``
     - in
     - 1
     - engine reset, asserted asynchronously, released synchronously inside
   * - ``init_done``
     - out
     - 1
     - tables cleared after reset; no port transfers before it is set
   * - ``cfg_seq_start``
     - in
     - 32
     - first sequence number, taken on the first edges of ``eng_clk`` after
       ``rst_n`` rises (the ASIC divider stops ``eng_clk`` in reset), so it
       must be held until ``init_done``
   * - ``cfg_fanout_limit``
     - in
     - 11
     - pending commands per counter and threshold
   * - ``cfg_chain_limit``
     - in
     - 11
     - chain entries per bucket
   * - ``in_valid``
     - in
     - 2
     - lane 0 and lane 1 hold a whole message; lane 1 only with lane 0
   * - ``in_ready``
     - out
     - 1
     - every valid lane is taken
   * - ``in_data``
     - in
     - 512
     - lane 0 in [255:0], lane 1 in [511:256]; word ``n`` of a lane in bits
       [64n+63:64n]; lane 0 is earlier in the stream; a message whose
       opcode is not INC, POST, READ, CANCEL, CTR_READ or CTR_WRITE is
       dropped and takes no sequence number
   * - ``hdl_valid``
     - in
     - 2
     - free descriptor handles offered; lane 1 only with lane 0
   * - ``hdl_handle``
     - in
     - 28
     - lane 0 in [13:0], lane 1 in [27:14]
   * - ``hdl_take``
     - out
     - 2
     - handles taken; lane 1 only with lane 0
   * - ``hdl_empty``
     - in
     - 1
     - the free list is empty, so a POST finding no handle offered is
       rejected with status 4 instead of waiting
   * - ``dw_valid``, ``dw_ready``
     - out, in
     - 1, 1
     - descriptor write handshake
   * - ``dw_handle``, ``dw_data``
     - out
     - 14, 256
     - handle and the POST's four words, word ``n`` in [64n+63:64n]
   * - ``df_valid``, ``df_ready``
     - out, in
     - 1, 1
     - return a rejected POST's handle once its write has completed, or
       the handle of a command that a CANCEL removed once the scrubber has
       reclaimed it
   * - ``df_handle``
     - out
     - 14
     - handle to return
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1, 1
     - release record handshake
   * - ``rel_data``
     - out
     - 75
     - release record
   * - ``rpl_valid``, ``rpl_ready``
     - out, in
     - 1, 1
     - reply record handshake
   * - ``rpl_data``
     - out
     - 145
     - reply record
   * - ``trc_valid``
     - out
     - 8
     - trace record on lane ``l`` of slice ``s`` at bit ``2s + l``; no
       handshake, the record is valid for one cycle
   * - ``trc_data``
     - out
     - 1048
     - trace records, 131 bits each, in the order of ``trc_valid``
   * - ``trc_lost``
     - out
     - 4
     - one pulse per lane 1 record that slice ``s`` could not give
   * - ``stat_hold_step``
     - out
     - 4
     - one pulse per hold step that slice ``s`` inserts ahead of a CANCEL

Rules where requests meet:

- A POST's descriptor write is accepted on ``dw`` before the engine dispatches
  the POST to its slice, so it comes before any release record or return of
  that handle.
- Release records leave in ascending trigger number, and those of one trigger
  in post order. Reply records leave in ascending sequence number. The order
  between the two streams is free.
- A handle is never offered on ``hdl`` while it is held by a pending command,
  a queued release or a queued write. Offering one is a fault of the store.
- Reclaimed handles and rejected POSTs' handles share ``df``. Each slice's
  reclaimed handles leave in the order of its reclaims, taken from the
  slices lowest-numbered first. A rejected POST's handle goes ahead of any
  reclaimed handle not yet shown on ``df``. The order between ``df`` and the
  release and reply streams is free.
- A change of ``cfg_fanout_limit`` or ``cfg_chain_limit`` applies in each
  slice from some message that the slice has not yet decided at the change,
  which may have been taken before it, and at the latest from the next idle
  engine. Which message is free, and it need not lie at the same place of the
  stream in every slice, so the limits are changed only with the engine idle
  when results must match the model.

A CANCEL meets other requests on its counter only through the stream order,
so its outcome depends on sequence numbers alone and never on the cycles in
between. The table gives it for each request of the same counter, whether it
arrives in the same cycle on the other lane, in a neighbouring cycle or much
later.

.. list-table:: CANCEL of counter ``c`` at sequence number ``n``
   :header-rows: 1

   * - request of counter ``c``
     - numbered before ``n``
     - numbered after ``n``
   * - POST, stored (status 0)
     - removed and counted in the CANCELLED reply, never released, handle
       returned on ``df`` after its reclaim
     - not affected, even with the threshold of a removed command
   * - POST, released at post (status 1)
     - released as usual, not counted
     - released as usual
   * - POST, rejected (status 2 to 5)
     - handle returned on ``df`` as usual, not counted
     - judged with dead entries still stored, so status 2 or 4 can follow
       from storage that the CANCEL has not yet freed
   * - INC
     - its releases leave as usual, even if still queued in the release
       FIFO, the arbiter or the descriptor store
     - releases only commands posted after ``n``
   * - READ, CTR_READ, CTR_WRITE
     - value as usual; the CANCEL changes neither value nor next stamp
     - value as usual
   * - CANCEL
     - its own commands only
     - removes only commands posted between the two; it may wait for hold
       steps until ``n``'s dead entries are reclaimed, which delays every
       later message of the slice but changes no result

A reclaim of a dead entry in the bucket that an INC probes or a POST stores
into happens at a scrub step, which follows a fixed message of the slice's
stream (every eighth), so whether a POST finds a dead way still held is
also a function of the stream. An engine reset clears the dead table and the
scrubber with every other table; a CANCEL taken before the reset and its
reclaims are lost with the pending commands, and the first CANCEL after
``init_done`` finds an empty table.

Board ports
-----------

The prototype's ports, pins and I/O standards are in the pin and bank plan.
The link's words, messages and link layer are in the specification. At the
link, the order of RELEASE messages among themselves and of COMPLETION and
COUNTER messages among themselves is that of the engine's two record streams.
The order between the two kinds is free.

USB bridge
----------

The host reaches the registers through the bridge chip's synchronous FIFO
(FT232H-class, 245 synchronous FIFO mode). The bridge runs on ``usb_clk``,
the 60 MHz clock that the chip drives, and every bridge pin has its flop in
the I/O cell. The host sends commands as bytes and the bridge answers each
complete command with one reply. Multi-byte fields are little-endian and
addresses are byte addresses of 32-bit registers.

.. list-table:: Commands
   :header-rows: 1

   * - byte 0
     - command
     - further bytes
     - reply
   * - 0x00
     - no operation
     - none
     - none
   * - 0x01
     - register write
     - address (2), data (4)
     - 0x81, status
   * - 0x02
     - register read
     - address (2)
     - 0x82, data (4), status
   * - 0x03
     - block read, address incremented by 4 per word
     - address (2), word count (2)
     - 0x83, count x data (4), status
   * - 0x04
     - block read, one address read ``count`` times (trace data port)
     - address (2), word count (2)
     - 0x84, count x data (4), status
   * - any other
     - unknown
     - none
     - 0xFF, the byte received, status 4

A word count of zero reads 65,536 words. A block read stops reading at the
first word whose access does not end with status 0, sends zero for that word
and every later one, and ends with that word's status.

.. list-table:: Status byte
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - the register's owning domain was in reset, so nothing was written and
       a read returns zero
   * - 2
     - busy: a counter access was started while one was in progress
   * - 3
     - no register at this address; nothing was written, a read returns zero
   * - 4
     - unknown command byte
   * - 5
     - truncated command

A command whose bytes stop arriving is dropped once no byte has arrived for
4,096 ``usb_clk`` cycles (68 us). The bridge then replies 0xFE, the command
byte and status 5, and takes the next byte as a new command. Parsing after an
unknown byte restarts at the next byte, so a host that has lost its place
sends at least seven 0x00 bytes, waits 100 us and reads the replies until the
FIFO is empty.

If ``usb_clk`` stops for more than 2 us, a monitor in ref_clk requests a
usb reset, which takes effect on the second ``usb_clk`` edge after the clock
returns and lasts until the clock has toggled steadily for 2.56 us. A partial
command, a reply not yet sent and a register access in flight are dropped,
and no reply is sent for them. A reply in progress can be cut at any byte,
so after a usb reset the host resynchronizes as above. The pin registers
take a usb reset at the next ``usb_clk`` edge rather than at once, so that no
strobe moves inside the chip's setup window. A byte that the chip hands over
at that edge, or at the first three edges after a stop, is dropped with the
partial command, so a host that sends commands right after a stop puts
three 0x00 bytes ahead of them. The engine, the link
and the store are not affected, and a register write whose access had
already been issued to the eng domain completes there.

Register bus
------------

The bridge answers the usb-domain registers (0x000 to 0x01F) itself. Every
other access crosses into eng_clk by a four-phase request and acknowledge
handshake, with address and data held stable, and is answered by the register
file in the eng domain. While the eng domain is in reset, the bridge ends
every access with status 1 and carries out none of it. An access already
issued when the eng reset begins ends with the register file's answer, or
with status 1 if the reset cuts it. A write to a kept register ends with
status 0 exactly when it changed the register, and with status 1 when the
register kept its old value. The register file accepts an access in the
first eng_clk cycle after the eng reset ends. After a loss of PLL lock the
bridge ends the access in flight with status 1 at once, because eng_clk may
have stopped, and the kept registers take their defaults, even after a write
that ended with status 0 just before the loss.

Registers marked *kept* hold their value through an eng reset and return to
their reset value only at configuration, on a ref reset and after a loss of
PLL lock. An access that arrives during a ref reset waits until the ref reset
ends and is then carried out; one already started runs to its end, and a
write to a kept register that loses to the ref reset's clear ends with
status 1.
Every count is 32 bits wide and wraps. The counts from 0x040 to 0x078, from
0x090 to 0x098 and at 0x0B0 are cleared by an eng reset and by writing 0x07C,
and the latency counts by an eng reset and by bit 31 of 0x0A0. A write to a
read-only register is ignored and ends with status 0. An address in the trace
range that has no trace register ends with status 3.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - domain
     - fields and effect
   * - 0x000
     - identity
     - R
     - 0x544F_4501
     - usb
     - design ``TOE`` [31:8], revision [7:0]
   * - 0x004
     - domain status
     - R
     - --
     - usb
     - [5:0] domain in reset (0 ref, 1 eng, 2 mem, 3 tx, 4 rx, 5 usb),
       synchronized into usb_clk; bits 3 and 4 show the sequencer's tx and
       rx resets, which end before the gearing restart that follows them,
       and the rx bit does not show the link's own hold during a receive
       clock loss
   * - 0x008
     - domain reset
     - W
     - 0
     - usb
     - writing 1 to bit d requests a reset of domain d (same bit order); a
       ref reset also resets rx and tx. The request is held for 32
       ``usb_clk`` cycles and then clears itself. Reads return 0. An access
       sent right after the write may run before or after the reset takes
       hold, so the host reads 0x004 first where the order matters.
   * - 0x00C
     - bridge errors
     - R
     - 0
     - usb
     - unknown commands [7:0], truncated commands [15:8], accesses ended
       with status 1 [23:16], each saturating at 255; cleared by a usb reset
   * - 0x020
     - status
     - R
     - --
     - eng
     - [0] link up, [1] PLL lock, [2] receive aligned, [3] engine
       ``init_done``, [5:4] trace state (0 idle, 1 armed, 2 triggered,
       3 done), [6] counter access busy
   * - 0x024
     - sticky flags
     - R, W1C
     - 0
     - eng
     - [0] receive clock lost, [1] framing error, [2] trace events lost,
       [3] latency sample out of range, [4] reset handshake timeout. Writing
       1 to bit 0 or 1 clears the link's flags too.
   * - 0x028
     - limits
     - RW, kept
     - 0x0010_0005
     - eng
     - ``fanout_limit`` [10:0], ``chain_limit`` [26:16]. A write takes effect
       as stated for ``cfg_fanout_limit`` among the engine ports.
   * - 0x02C
     - sequence start
     - RW, kept
     - 0
     - eng
     - ``cfg_seq_start``, taken by the engine at the end of the next eng reset
   * - 0x040
     - INC count
     - R
     - 0
     - eng
     - INC messages taken by the engine
   * - 0x044
     - POST count
     - R
     - 0
     - eng
     - POST messages taken by the engine
   * - 0x048
     - READ count
     - R
     - 0
     - eng
     - READ messages taken by the engine, register counter accesses excluded
   * - 0x04C
     - release count
     - R
     - 0
     - eng
     - RELEASE messages taken by the transmit link
   * - 0x050, 0x054, 0x058
     - reject counts
     - R
     - 0
     - eng
     - COMPLETION messages with status 2, 3 and 4
   * - 0x05C
     - link losses
     - R
     - 0
     - eng
     - receive clock losses, from the link's 32-bit count
   * - 0x060
     - retrains
     - R
     - 0
     - eng
     - link retrains, from the link's 32-bit count. It restarts at 1 after
       an eng reset, with no new training, and steps after each training
       whose lane check passes
   * - 0x064
     - framing errors
     - R
     - 0
     - eng
     - framing errors, from the link's 32-bit count
   * - 0x068, 0x06C, 0x070
     - lane taps
     - R
     - --
     - eng
     - receive DELAYF taps, 8 bits per lane: lanes 0 to 3, lanes 4 to 7,
       frame lane in [7:0]
   * - 0x074
     - walk-limit rejects
     - R
     - 0
     - eng
     - COMPLETION messages with status 5
   * - 0x078
     - lane slips
     - R
     - 0
     - eng
     - receive data lanes with a slip, added whenever the retrain count
       (0x060) steps, so after each passing lane check and once after an
       eng reset, when it takes the slips of the last check with no new
       check, from the link's 32-bit count
   * - 0x07C
     - count clear
     - W
     - --
     - eng
     - any write clears every count in this table
   * - 0x080
     - counter ID
     - RW
     - 0
     - eng
     - [12:0] counter of the next counter access
   * - 0x084, 0x088
     - counter value
     - RW
     - 0
     - eng
     - value [31:0] and [63:32]: the value to write, and after an access the
       value the engine returned
   * - 0x08C
     - counter access
     - W, R
     - 0
     - eng
     - write 1 to read, 2 to write the counter (any other value starts
       nothing); reads give [0] busy and [1] done since the last start
   * - 0x090
     - CANCEL count
     - R
     - 0
     - eng
     - CANCEL messages taken by the engine
   * - 0x094
     - commands removed
     - R
     - 0
     - eng
     - sum of the commands-removed fields of the CANCELLED messages taken by
       the transmit link
   * - 0x098
     - hold steps
     - R
     - 0
     - eng
     - hold steps of all slices, counted as each enters S2. Several slices
       can step in one cycle
   * - 0x0A0
     - latency control
     - RW
     - 2
     - eng
     - [2:0] bin shift, so a bin is 2^shift engine cycles wide; writing 1
       to bit 31 clears the maximum, the counts and the histogram
   * - 0x0A4
     - latency maximum
     - R
     - 0
     - eng
     - largest latency measured, in engine cycles
   * - 0x0A8
     - latency samples
     - R
     - 0
     - eng
     - releases measured
   * - 0x0AC
     - latency out of range
     - R
     - 0
     - eng
     - releases not measured because their trigger was more than 1,023
       messages older than the newest message taken
   * - 0x0B0
     - lane check failures
     - R
     - 0
     - eng
     - receive trainings restarted after four failed lane check attempts,
       from the link's 32-bit count
   * - 0x0B4
     - lane check state
     - R
     - --
     - eng
     - slip in use on receive data lane L in [2L+1:2L] (0 none, 1 one bit
       early, 2 one bit late, 0 while the receiver trains), and [16+L] set
       when lane L had no match at the last failed attempt, cleared by a
       passing check and by an rx reset. The whole register reads 0 after
       an eng reset until the link's receive status has crossed twice, and
       from at most 1.26 us after the receive clock stops, or 0.2 us after
       an rx reset request, until it has crossed twice after the receive
       gearing restart. It never shows a value held from before the loss.
   * - 0x100 to 0x17C
     - latency histogram
     - R
     - 0
     - eng
     - bin k at 0x100 + 4k counts the latencies from k to k + 1 bin widths;
       bin 31 also counts every longer one
   * - 0x200 to 0x2FC
     - trace
     - see trace capture
     - 
     - eng
     - 

Counter access
~~~~~~~~~~~~~~

A counter access is carried out as an engine message, so it is ordered with
the link's traffic exactly. Writing 0x08C makes the register file offer one
message on the engine's ingress lane 0, ahead of the link's next message:
CTR_READ (opcode 0x6) or CTR_WRITE (opcode 0x7), described in the
specification's message formats. The message takes the next sequence number.
INCs that the engine took before it act on the value before the access, and
those taken after it act on the value it leaves. CTR_WRITE sets the value and
nothing else. It releases nothing, probes no bucket, and leaves the counter's
pending commands and ordering stamp as they are. A command whose threshold
is at or below the written value therefore stays pending until an INC brings
the value to its threshold again (after a later write below it, or a wrap at
2^64), or until an eng reset clears it. The engine
answers with a reply record marked as a register access, which the egress
merge returns to the register file instead of the link. Starting an access
while one is busy ends with status 2 and changes nothing.

Release latency monitor
~~~~~~~~~~~~~~~~~~~~~~~

Every release is measured in engine cycles from the cycle its triggering
message (the INC, or the POST for a release at post) is taken on the engine's
ingress to the cycle its RELEASE message is taken by the transmit link. The
latency at the pins is this figure plus the receive path from the pins to the
engine's ingress and the transmit path from the egress to the pins, which the
latency budget gives. The monitor's resolution is one engine cycle (20 ns).
It numbers the messages it sees taken exactly as the router does, keeps the
cycle at which each of the last 1,024 was taken, and finds a release's start
from the release record's trigger number.

Trace capture
-------------

Trace capture keeps one bank per slice. A bank holds 512 entries of 144 bits
in four block RAMs, written at most once per engine cycle, and events that
arrive faster wait in a 16-entry queue. An event that finds the queue full is
counted in the bank's lost count, sets the sticky flag, and is followed in
the bank by a LOST entry once there is room. The slices' trace ports give the
message and overflow events, and the release events are taken from the
engine's release port and stored in the bank of the counter's slice.

.. list-table:: Trace entry
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - kind, as in the engine's trace record
   * - [7:4]
     - detail
   * - [18:8]
     - counter within the slice (counter ID [12:2])
   * - [82:19]
     - value
   * - [106:83]
     - sequence number [23:0]
   * - [120:107]
     - handle
   * - [143:121]
     - timestamp [22:0], engine cycles since the eng reset

A capture is armed by a write to the control register, which empties every
bank. From then on each bank stores the events whose kind is set in the store
mask. The trigger is the n-th event (n from the occurrence count) whose kind
is set in the trigger mask and whose counter ID equals the trigger counter ID
in every bit set in the counter mask, or a forced trigger. After the trigger
each bank goes on storing until it has stored the post-trigger depth of
entries or the bank that held the trigger has, whichever comes first. The
capture is then done. Each bank keeps at least the pre-trigger depth of
entries before the trigger, where it had stored that many. The depths are
entries, and a write that makes their sum exceed 511 is clipped to
511 - pre-trigger depth for the post-trigger depth.

.. list-table:: Trace registers
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - fields and effect
   * - 0x200
     - control
     - W
     - --
     - [0] arm (empties the banks), [1] force the trigger, [2] stop
   * - 0x204
     - trace status
     - R
     - 0
     - [1:0] state (0 idle, 1 armed, 2 triggered, 3 done), [3:2] bank that
       held the trigger, [4] events lost since arming
   * - 0x208
     - store mask
     - RW
     - 0x0000_4FFE
     - bit k stores events of kind k. The reset value stores every event
       kind (1 to 11) and LOST entries
   * - 0x20C
     - trigger mask
     - RW
     - 0
     - bit k makes events of kind k trigger candidates
   * - 0x210
     - trigger counter
     - RW
     - 0
     - counter ID [12:0]
   * - 0x214
     - trigger counter mask
     - RW
     - 0
     - [12:0], set bits are compared
   * - 0x218
     - occurrence count
     - RW
     - 1
     - [15:0] trigger on this many matches (0 acts as 1)
   * - 0x21C, 0x220
     - pre-trigger and post-trigger depth
     - RW
     - 256, 255
     - [8:0] entries
   * - 0x224, 0x228
     - trigger time
     - R
     - 0
     - the trigger event's timestamp, bits [31:0] and [47:32]
   * - 0x230 to 0x23C
     - bank b entries
     - R
     - 0
     - [9:0] entries held by bank b, [25:16] index of its first entry taken
       in or after the trigger cycle, except in the bank that held the
       trigger, where it is the index of the trigger's own entry (entries of
       that bank taken ahead of it in the same cycle, in the order lane 0,
       lane 1, release, sit just below it)
   * - 0x240 to 0x24C
     - bank b lost
     - R
     - 0
     - events lost by bank b since arming
   * - 0x250
     - readout position
     - RW
     - 0
     - entry index [8:0] (0 is the oldest entry held), bank [17:16]
   * - 0x254
     - readout data
     - R
     - --
     - the next 32-bit word of the entry at the readout position: words 0 to
       3 are bits [127:0], word 4 is bits [143:128]. After word 4 the
       position moves to the next entry.

Reading the banks while a capture runs is allowed. An entry can then be
overwritten between its words, which is the host's to avoid by reading only
when the state is done.
