Trace capture
=============

Trace capture (``toe_trace``) records engine events in four banks, one per
slice, around a trigger that the host programs through the trace registers.
It runs on eng_clk and sits on the register file's trace bus. The engine's
two trace lanes per slice give the message and overflow events, and a tap on
the engine's release port gives the release events. A release event goes to
the bank of its counter's slice (counter ID [1:0]).

Each bank is a ``toe_sram_1r1w`` of 512 entries of 144 bits, which the FPGA
wrapper maps to four PDPW16KD, so the unit holds 16 block RAMs. A bank is
written at most once per engine cycle. The read port serves the host's
readout. Events wait for the write port in a 16-entry queue per bank.

Ports
-----

Every port is synchronous to eng_clk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``eng_rst_n``
     - in
     - 1
     - eng reset, asserted and released on eng_clk edges
   * - ``trc_valid``, ``trc_data``, ``trc_lost``
     - in
     - 8, 1048, 4
     - the engine's trace lanes and lost pulses
   * - ``rel_valid``, ``rel_ready``, ``rel_data``
     - in
     - 1, 1, 75
     - tap of the engine's release port
   * - ``trc_bus_valid``, ``trc_bus_write``, ``trc_bus_addr``, ``trc_bus_wdata``
     - in
     - 1, 1, 8, 32
     - trace access from the register file (byte offset in 0x200 to 0x2FF)
   * - ``trc_bus_done``, ``trc_bus_rdata``
     - out
     - 1, 32
     - end of the access, one cycle after ``trc_bus_valid`` (two for the
       readout data)
   * - ``trace_state``
     - out
     - 2
     - capture state, as in the trace status
   * - ``trace_lost``
     - out
     - 1
     - high in each cycle in which events were lost

Structure
---------

- **Capture stage.** Every tap is registered on arrival, because the slices
  sit at the ends of the block RAM rows, far from this unit. The trigger
  compare and the store mask are applied before this register, on the values
  the registers will hold after the current cycle.
- **Trigger.** Up to twelve candidates per cycle (three per bank) are
  counted against the occurrence count. The number of matches still needed
  is kept in a register, so the trigger decision is a population count of
  the twelve compared with it.
- **Queue.** Each source (lane 0, lane 1, release) has its own 16-deep LUT
  RAM FIFO with one write port, and a 16-deep group FIFO records, per cycle,
  which sources took an entry, the timestamp, whether the entries follow the
  trigger, and the value of a LOST entry. The queue limit of 16 applies to
  the sum. The drain writes the group's members in order, one per cycle, so
  entries reach the bank in the order they were taken.
- **Admission.** The trigger compare settles late in the cycle, so each
  bank works out admission for both "before" and "after the trigger" and
  picks one at the end.
- **Timestamp.** A 48-bit count of engine cycles, zero in the first cycle
  after the eng reset. Entries keep bits [22:0], which wrap every 168 ms.

Entries
-------

The entry layout is the interface document's. Lane records are stored as
given, with counter ID [12:2] and sequence [23:0]. The unit builds the other
two kinds.

The store and trigger masks have one bit per kind, so CANCEL (0xA) and
RECLAIM (0xB) on lane 0 are stored and trigger like the other lane 0 kinds.
The store mask's reset value 0x4FFE stores every event kind and LOST
entries. We include CANCEL and RECLAIM because a user expects every event
stored until the mask is written. A capture that wants only the
release 1.0 kinds writes 0x43FE.

.. list-table::
   :header-rows: 1

   * - kind
     - detail
     - counter
     - value
     - sequence
     - handle
   * - RELEASE (0x9)
     - 0
     - counter ID [12:2]
     - ordering stamp
     - trigger [23:0]
     - handle
   * - LOST (0xE)
     - 0
     - 0
     - events lost since the previous LOST entry, or since arming
     - 0
     - 0

Queue depth and rate
--------------------

The write port drains one entry per cycle (50 M entries per second). The
load on the hot slice's bank at full rate is:

.. list-table::
   :header-rows: 1

   * - source
     - events per cycle
     - derivation
   * - lane 0
     - 0.64
     - one per message, hot slice 31.75 M/s at 50 MHz
   * - lane 1
     - at most 0.12
     - an APPEND or REJECT and a count walk per POST and a REFILL per
       release, 6 M/s for the whole engine; probe walks need a chain filter
       hit and are rare
   * - release
     - at most 0.04
     - 2 M releases per second, all of them in this bank at worst
   * - sum
     - at most 0.80
     - 20% below the drain rate

The mean load is below the drain rate, so the queue only absorbs bursts.
Cancels add scrub steps, at most one after every eight messages of a slice.
A step gives at most one RECLAIM on lane 0 and, for a row step that refills,
a WALK and a REFILL on lane 1, so the hot slice's bank can gain 0.08 entries
per cycle on lane 0 and 0.16 on lane 1 while its scrubber reclaims. The sum
then reaches 1.04 in the worst case, a reclaim with a refill in every step at
full load, and a capture in that spell can lose events, which are counted and
marked by LOST entries. Hold steps run only while the slice holds no
message, so they do not add to the message load. A
bank fed on all three sources every cycle gains two entries a cycle after the
first, so an empty queue holds ``2k + 1`` entries after ``k`` such cycles and
the first loss comes in the eighth. Lane 0 alone can never overflow the
queue, because a slice gives at most one message per cycle. Losses therefore
need a slice that runs a message every cycle while its lane 1 or the release
port adds events. At 0.80 entries per cycle a bank wraps its 512 entries in
about 640 cycles (13 us).

Cycle rules
-----------

A cycle below is an engine cycle. An event is *seen* in the cycle in which it
is valid on the engine port (for a release, the cycle of the ``rel_valid`` and
``rel_ready`` handshake). Its timestamp is the timestamp counter in that cycle.

Register writes
~~~~~~~~~~~~~~~

A register write in cycle ``a`` applies to the events seen in cycle ``a`` and
later. For the control register this means:

- arm: the banks are emptied, and the events seen from cycle ``a`` on belong
  to the new capture;
- force: the events seen from cycle ``a`` on follow the trigger, and the
  trigger time is the timestamp of cycle ``a``;
- stop: no event seen from cycle ``a`` on is taken.

The bits of one control write act in the order arm, force, stop, so 0x3 arms
and triggers at once and 0x5 arms and ends an empty capture. A force is
ignored unless the capture is armed, not stopped, and not yet triggered by
an event seen before cycle ``a``. A stop is ignored when the capture is idle or done.

An arm acts the same in every state (idle, armed, triggered, done, stopping,
and in the first cycle after an eng reset). It discards the queued entries
and the events of cycle ``a - 1`` still in the capture stage, and clears the
entry counts, first indices, lost counts and flag, trigger time and bank,
and the candidate count. A candidate seen in cycle ``a - 1`` therefore does
not count towards the new capture, and one seen in cycle ``a`` does.

Note that *seen* refers to the engine's trace and release ports, not to the
link. When the engine works through a backlog, the events of messages that
the link delivered before the arm are seen after it and belong to the new
capture. A check that places the arm by message number must take the
engine's intake and release times into account.

Trigger
~~~~~~~

An event is a candidate when the capture is armed and not stopping, its kind
is set in the trigger mask, and its counter ID equals the trigger counter in
every bit set in the counter mask. A candidate need not be stored, and it
still counts when its bank's queue is full. LOST entries are not events and
never trigger. The candidates of one cycle are ordered bank 0 lane 0, bank 0
lane 1, bank 0 release, bank 1 lane 0, and so on to bank 3 release. The
trigger is the candidate that brings the count since arming to the
occurrence count ``n`` (``n`` = 1 when the register holds 0). If ``n`` is
lowered below the count already reached, the next candidate is the trigger.

Status [3:2] gives the bank of the trigger event, and the trigger time its
timestamp. A forced trigger reads bank 0.

Before and after the trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry taken from the trigger cycle on is a post-trigger entry. This
includes the events of every bank seen in the trigger cycle, also those ahead
of the trigger event in candidate order, and a LOST entry taken in that
cycle. Entries still in a queue at the trigger stay pre-trigger entries and
are written first.

The first index of a bank (bank entries [25:16]) is the index of its first
entry taken in or after the trigger cycle. In the bank that held the trigger
it is the index of the trigger event's own entry instead. The entries of that
bank taken in the trigger cycle ahead of the trigger event (lane 0 ahead of a
lane 1 trigger, both lanes ahead of a release trigger) sit just below it and
still count towards the post-trigger depth. The unit counts them one cycle
after the trigger, off the admission path, and adds them to the index. If the
trigger event itself was not taken (store mask, full queue or depth used up
by the entries ahead of it), the index names the entry that follows where it
would have been, which can be the entry count itself.

After the trigger, a bank considers at most as many events per cycle as it
has post-trigger depth left, in the order lane 0, lane 1, release, and
ignores the rest. Ignored events are not lost. A bank stops taking events
once it has taken the post-trigger depth. From the cycle after the bank of
the trigger event has taken its post-trigger depth, no bank takes events.
After a forced trigger this happens from the cycle after any bank has taken
the depth. Entries already queued are still written, and the state becomes
done when every queue is empty. If the trigger bank sees no further events,
the capture stays triggered until the host stops it.

The bank keeps every entry that fits in its 512 rows. After the trigger at
most ``post`` entries are written, so at least ``512 - post`` earlier entries
remain, which is at least the pre-trigger depth plus one because of the
clipping rule. The pre-trigger depth therefore acts only through that rule.

Queue and losses
~~~~~~~~~~~~~~~~

In each cycle a bank first writes its oldest queued entry, if any. It then
takes the cycle's events under the store mask, in the order lane 0, lane 1,
release, while the queue has room (16 entries, counted after that write). An
event that finds no room is lost:

- the bank's lost count (0x240 + 4b) is incremented,
- status [4] is set until the next arm,
- ``trace_lost`` is high in the cycle after the one in which the bank took
  the cycle's events, that is two cycles after the event was seen.

``trace_lost`` is one bit, so it is high once in a cycle in which any number
of events are lost, in any banks. The lost counts carry the numbers. A
``trc_lost`` pulse from the engine counts as one lost event of its bank,
whatever the store mask, in every cycle in which that bank would take an
event.

When the store mask has bit 14 set and events have been lost since the last
LOST entry, a LOST entry is taken after the cycle's events if room is left.
It is therefore taken only in a cycle in which none of the bank's events
finds the queue full, and its value counts the losses of earlier cycles. A
``trc_lost`` pulse in the same cycle goes to the next LOST entry. A LOST entry counts as an entry for the
post-trigger depth. One that is still waiting when its bank stops taking
events is never written, but its losses are in the lost count.

Readout
~~~~~~~

The readout position holds an entry index (0 is the oldest entry held) and a
bank. Each read of the readout data returns the next word of that entry,
words 0 to 4, and after word 4 the index moves to the next entry, wrapping
from 511 to 0. A write of the position starts again at word 0. A read of an
index at or beyond the entries held returns zero for all five words and
still moves the position.

A read returns the bank as it stood at the start of the cycle of the access
(entry count, oldest row and contents). During a capture the oldest entry
moves each time a full bank is written, so an index names a different entry
from one read to the next. The readout data access ends one cycle later than
the other trace accesses.

Other registers
~~~~~~~~~~~~~~~

- A write to a read-only trace register (status, trigger time, bank entries,
  bank lost, readout data) changes nothing, and the register file ends it
  with status 0. A read of the control register returns 0.
- The trace bus has no status. Addresses 0x22C and 0x258 to 0x2FC hold no
  register, and the unit returns 0 and writes nothing there. The register
  file ends those accesses with status 3.
- Bank entries [25:16] is the number of entries held minus the post-trigger
  entries written, plus the entries ahead of the trigger event in the
  trigger bank. Before a trigger it equals the entries held.
- Arming does not clear the block RAMs, which the readout rule hides, and
  leaves the readout position and the setting registers as they are.
- The eng reset returns every trace register to its reset value and
  restarts the timestamp. An access in the first cycle after it is served.

Reading a capture
-----------------

A host reads a finished capture with these steps:

1. Read the trace status (0x204) until the state is 3.
2. Read the trigger time (0x224, 0x228) and, for each bank ``b``, its
   entries (0x230 + 4b) and lost count (0x240 + 4b). Let ``N`` be the entries
   held and ``F`` the first entry after the trigger.
3. For each bank with ``N`` above zero, write ``b << 16`` to the readout
   position (0x250) and read ``5N`` words from the readout data (0x254) with
   one block read of a single address (command 0x04).
4. Assemble entry ``i`` from words ``5i`` to ``5i + 4`` (bits [31:0] first,
   the fifth word holds bits [143:128]). Entries 0 to ``F - 1`` come before
   the trigger and ``F`` to ``N - 1`` after it. In the trigger bank, entry
   ``F`` is the trigger event when it was stored, and up to two entries
   below it carry the trigger time because they were seen in the same cycle.
5. Extend each 23-bit timestamp ``s`` with the trigger time ``T`` as
   ``T - ((T[22:0] - s) mod 2^23)`` for entries before the trigger and
   ``T + ((s - T[22:0]) mod 2^23)`` for those after it. This holds while
   the bank spans less than 168 ms.

A full bank is 2,560 words, within one block read. A LOST entry (kind 0xE)
marks a gap and gives its size.

Resources and timing
--------------------

Out of context with ``make trace-ooc`` (``synth_ecp5 -nowidelut``,
``nextpnr-ecp5 --out-of-context``, eng_clk at 67 MHz, seed 1, trace RTL of
3d669e5, runs/out-of-context.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - eng_clk
     - 70.4 MHz (67 MHz required)
   * - logic cells (TRELLIS_COMB)
     - 6,991
   * - LUT RAM (TRELLIS_DPR16X4, four logic cells each)
     - 376
   * - flip-flops
     - 2,004
   * - block RAMs
     - 16

A run on the RTL with the store mask reset value 0x4FFE gave the same five
figures. The LUT RAM of the queues takes 1,504 logic cells, and the entry and
readout selects most of the rest. The critical path (14.2 ns, of which
9.3 ns is routing) runs through the trigger compare and a bank's admission.
The unit's size against its estimate is given under Resources by unit, and
the revisions of the trigger entry index in runs/trace-history.rst.

Verification
------------

The unit testbench (``tb/trace/tb_trace.sv``) drives random lane, release
and ``trc_lost`` traffic and the trace bus, and runs a cycle model of the
rules above, written as one plain queue per bank. Every register read, the
readout words included, is compared with the model, and so are
``trace_state`` and ``trace_lost`` in every cycle. Each case also checks
facts the testbench knows without the model, such as the cycle and bank of
an injected trigger event.

.. list-table::
   :header-rows: 1

   * - case
     - checks
   * - reset values
     - every trace address after reset
   * - trigger on each kind
     - kinds 1 to 11, one injected event, bank and time
   * - counter mask and occurrence
     - fifth match of a masked counter, fourth and fifth in one cycle; three
       matches in one cycle in different banks
   * - forced trigger
     - force while armed, force after done, arm with force
   * - depths
     - clipping of both registers; post-trigger depth 0, 1, 2 and 3 after a
       wrapped pre-trigger part; depth 511
   * - overflow
     - three events a cycle in one bank and two in the others, ``trc_lost``
       pulses, LOST entries, lost counts, flag and ``trace_lost``; the same
       with LOST entries masked
   * - burst
     - three events a cycle into an empty queue for 7 and for 8 cycles: no
       loss, then exactly one loss and one LOST entry
   * - readout while armed
     - reads at random positions during a capture, then after done, a
       position beyond the entries, a write to the data port
   * - registers
     - writes to read-only addresses and holes, stop while done, arm with stop
   * - eng reset
     - reset mid-capture, a read and an arm in the first cycle after it
   * - re-arm
     - arm after done, while triggered with full queues and losses, while
       armed with two of three matches counted and a match in the cycle
       before the arm, with a match in the arm cycle, and after an eng reset
       in mid-capture. Each checks the state right after the arm, reads
       every entry held through the bus and checks that none is older than
       the arm cycle and that the lost counts are zero, then checks the bank
       and time of the next trigger
   * - trigger entry index
     - a lane 1 trigger behind a lane 0 event of its bank, and a release
       trigger behind both lanes, each with an event of another bank in the
       same cycle. The first index must name the trigger's own entry (kind
       and time read back), and the other bank's index must be 0
   * - CANCEL and RECLAIM
     - after an eng reset, with the store mask at its reset value: a RECLAIM
       of the trigger counter that must not trigger, then a CANCEL trigger
       among random CANCEL and RECLAIM records of other counters. The store
       mask must read 0x4FFE, the trigger must have the CANCEL's bank and
       time, the first index must name the CANCEL's entry, and the RECLAIM's
       entry must be found before it
   * - random
     - random register writes, control bits, readout and traffic

``make trace-test`` runs the cases on three seeds in Verilator (20 random
rounds each) and once in Icarus (``+quick``: kinds 1, 6, 9 and 10, two
depth cases, short readouts, two random rounds). Lane 0 traffic carries
kinds 1 to 4, 0xA and 0xB at random. Two further targets show that
the checks can fail, and each passes only if every one of its runs fails:

- ``make trace-plants`` breaks one rule at a time in the model or the
  testbench's bookkeeping (queue of 15, reversed candidate order, clip at
  512, stale readout beyond the entries, LOST entry ahead of the events,
  timestamp off by one, no register reset, no ``trace_lost``, writable
  trigger time, first-after index off by one, injected time off by one, a
  lost and an extra ``trc_bus_done``, state off by one, no wait for done,
  first index without the entries ahead of the trigger, candidate count kept
  through an arm). Two more plants, CANCEL events never candidates
  (``+plant_cancel_trigger``) and RECLAIM events never stored
  (``+plant_reclaim_store``), are not yet in the target's list and were run
  by hand.
- ``make trace-mutants`` runs copies of the RTL with one fault each (clip
  at 510, queue of 15, LOST entries ignoring the store mask, readout step of
  two entries, status [4] stuck at 0, reversed trigger bank, ``trc_lost``
  ignored, forced trigger time one cycle early, store mask reset value,
  entry count stopping at 511, no flush on an arm after done, no flush on an
  arm while triggered, arm leaving the state as it was, arm keeping the
  candidate count, arm counting the candidates of the cycle before it, first
  index without the entries ahead of the trigger, a 3-bit kind index into
  the trigger mask and into the store mask). ``--only`` runs a subset.

.. list-table:: Results on the trace RTL with the trigger entry index
   :header-rows: 1

   * - target
     - result
   * - ``make trace-lint``
     - Verilator ``-Wall``, read_slang and Icarus clean
   * - ``make trace-test``
     - 35 passed, 0 failed on each of seeds 1, 2 and 3 (Verilator); 27
       passed, 0 failed (Icarus, quick)
   * - ``make trace-plants``
     - 17 of 17 plants caught
   * - ``make trace-mutants``
     - 16 of 16 mutants caught (about 11 minutes on two cores)
   * - line coverage, seed 1 (Verilator ``--coverage-line``, run by hand)
     - every line of ``toe_trace`` and ``toe_trace_bank`` reached

.. list-table:: Results with CANCEL and RECLAIM and the store mask reset value 0x4FFE
   :header-rows: 1

   * - target
     - result
   * - ``make trace-lint``
     - Verilator ``-Wall``, read_slang and Icarus clean
   * - ``make trace-test``
     - 38 passed, 0 failed on each of seeds 1, 2 and 3 (Verilator); 29
       passed, 0 failed (Icarus, quick)
   * - ``make trace-plants``
     - 17 of 17 plants caught
   * - the two cancel plants, seed 1, three rounds, by hand
     - both caught (4 and 5 cases failed)
   * - ``mutants.py --only``, the reset value mutant and the two kind index
       mutants
     - 3 of 3 caught. The other 16 mutants and the line coverage were not
       run again

Not checked here:

- the unit in the top level with the real engine taps and register file,
  beyond the top-level trace case (``top_trace``),
- the timestamp counter past 2^23 and the lost and occurrence counts near
  their wrap,
- readout during the block RAM write of the same row in hardware (the
  PDPW16KD model returns the old row, as the wrapper assumes).
