################################################
Triggered-operation engine prototype: user guide
################################################

The prototype holds commands that wait for a counter to reach a threshold and
releases them, in an exact order, as increments arrive. It runs on an
LFE5U-85F (speed grade 8, CABGA381). The companion board stands in for the
hosts and the network and exchanges engine messages with it over a
source-synchronous LVDS link. Host software reaches the registers, the counts,
trace capture and the release latency monitor through a USB FIFO bridge, an
FT232H-class chip in 245 synchronous FIFO mode.

.. list-table::
   :header-rows: 1

   * - side
     - connection
     - carries
   * - companion board
     - LVDS link, 8 data pairs at 600 Mb/s each way
     - INC, POST, READ and CANCEL to the prototype; RELEASE, COMPLETION,
       COUNTER and CANCELLED from it
   * - host
     - USB FIFO bridge, 60 MHz from the bridge chip
     - register reads and writes, block reads of the trace banks and the
       latency histogram

A counter ID is 13 bits. Bits [1:0] select one of four slices and bits
[12:2] the counter in it, so there are 8,192 counters, each 64 bits wide. An
INC adds one and releases every pending command with that counter and a
threshold equal to the new value. A POST whose threshold is at or below the
counter's value is released at once, and any other POST is stored. Releases
leave in the order of their triggers, and the commands released by one
trigger leave in post order. Every POST gets one COMPLETION:

.. list-table:: Completion status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - pending, to be released by a later INC
   * - 1
     - released at post, also sent as a RELEASE
   * - 2
     - rejected, chain full: the bucket's chain is at the chain limit or the
       slice's overflow pool is empty
   * - 3
     - rejected, fan-out limit: the counter and threshold already hold the
       fan-out limit of pending commands
   * - 4
     - rejected, no descriptor: the descriptor store is full
   * - 5
     - rejected, walk limit: the POST needed a count walk of its bucket's
       chain while its slice still owed walk debt (specification, engine
       section, Walk debt), so posting it again later can succeed

The message formats are in the specification (Words and messages), the
registers in the interface document (Register bus) and the pins in the pin
and bank plan. This guide gives the host's view of them. Its examples are
run by CI through the pins of the top-level testbench, as described at the
end.

Loading the bitstream
---------------------

``make image`` synthesizes the design, places and routes it on four seeds
side by side and packs seed 1 into ``build/image/toe_top.bit``. A seed takes
up to an hour and a half. The image is loaded into the FPGA's configuration
SRAM over JTAG with either of these commands, where ``CABLE`` is the name
that openFPGALoader gives the board's JTAG adapter::

    openFPGALoader -c CABLE build/image/toe_top.bit
    ecpprog -S build/image/toe_top.bit

We have not run either command on a board, and neither tool is installed
here. An SRAM load is lost at power-off. We load over JTAG rather than from
the SPI flash, because a master SPI load drives pins that the USB bridge
uses (pin and bank plan, USB bridge and configuration pins).

Bring-up
--------

The prototype comes up in this order:

1. The bitstream is loaded over JTAG, and configuration holds every clock
   domain in reset.
2. The ref, rx and usb domains leave reset 0.8 us later, and the PLL locks.
   Once the lock has been steady for 10.2 us, the eng, mem and tx domains
   leave reset.
3. The engine clears its tables for 41 us, the store waits 200 us for the
   SDRAM to power up, and the link trains with the companion board. In the
   testbench the link is up 58 us after configuration.
4. The host opens the bridge, reads the identity register (0x544F_4501) and
   waits until the status register shows the PLL locked, the receiver
   aligned, the engine initialised and the link up.

The host must not send to the bridge before the image runs, because the
bridge's data and strobe pins are configuration pins until then. Releases
wait for the SDRAM, so latency is measured only on traffic that starts after
its power-up.

.. list-table:: LEDs (lit when the pin is high)
   :header-rows: 1

   * - LED
     - pin
     - lit
     - dark
   * - ``led_pll_lock``
     - B4
     - the PLL has been locked for 2^8 reference cycles (10.2 us)
     - within a reference cycle when the lock drops, whatever the domain
       resets
   * - ``led_heartbeat``
     - B3
     - toggles every 2^25 engine cycles (0.67 s)
     - while the eng domain is in reset, which a loss of PLL lock also
       causes
   * - ``led_link_up``
     - C4
     - the link is up and carries messages
     - while the link trains or the eng domain is in reset
   * - ``led_clock_lost``
     - A3
     - the companion board's clock has been lost since the flag was last
       cleared
     - after the host writes 1 to bit 0 or 1 of the sticky flags, or an eng
       reset

The same states are in the status register (0x020): bit 0 link up, bit 1
PLL locked, bit 2 receiver aligned, bit 3 engine initialised, bits [5:4] the
trace state and bit 6 a counter access in progress.

.. code-block:: python
   :name: guide-bring-up

   import toe_host
   import toe_procedures as procedures

   value, status = host.read(toe_host.IDENTITY)
   assert (value, status) == (toe_host.IDENTITY_VALUE, toe_host.DONE)

   # PLL locked, receiver aligned, engine initialised, link up
   procedures.wait_for(host, toe_host.STATUS, procedures.RUNNING, procedures.RUNNING, tries=50, interval=5e-6)
   assert procedures.read(host, toe_host.DOMAIN_STATUS) == 0
   assert procedures.read(host, toe_host.STICKY) == 0
   assert procedures.read(host, toe_host.BRIDGE_ERRORS) == 0

   # the companion board's first POST and the two INCs that release it
   procedures.wait_for_count(host, "release", 1, tries=50, interval=20e-6)
   counts = procedures.read_counts(host)
   assert (counts["inc"], counts["post"], counts["release"]) == (2, 1, 1)

The receiver counts as aligned only after every data lane has passed the
lane check against the training pattern. A lane that never passes, one with
a broken pair for example, keeps the link down. The lane check failures
count (0x0B0) then steps every 53 to 62 us, and bits [23:16] of 0x0B4 name
the failing lanes. Bits [15:0] of 0x0B4 show which lanes the check took a
bit early or late. A slip is normal, because the training may place a lane
in the eye of a neighbouring bit. 0x0B4 reads 0 from a clock loss or an rx
reset until the first lane check after it.

Host library
------------

``host/toe_host.py`` builds the bridge's commands and decodes its replies.
It uses only the Python standard library. Its ``Host`` class drives any
transport object with two methods:

- ``write(data)`` sends bytes to the bridge chip,
- ``read(count)`` returns up to ``count`` bytes that arrive within the
  driver's time-out, and no bytes when none do.

``Host.read(address)`` returns the value and the status, ``Host.write``
returns the status, and ``read_block`` and ``read_port`` return a list of
words and the status of a block read (command 0x03, or 0x04 for one address
read many times). Addresses are byte addresses, and the register names of
the interface document are constants in ``toe_host`` (``toe_host.LIMITS`` is
0x028). A reply that the bridge's contract does not allow raises
``ProtocolError``, and a reply cut short raises ``Truncated``.

.. list-table:: Status of an access
   :header-rows: 1

   * - status
     - meaning
     - what the host does
   * - 0
     - done
     - nothing
   * - 1
     - the register's domain was in reset, nothing was written and a read
       gives zero
     - retry after the reset; read back a kept register that was written
   * - 2
     - a counter access was started while one was busy
     - wait for the first to finish
   * - 3
     - no register at this address
     - correct the address
   * - 4
     - unknown command byte
     - resynchronize
   * - 5
     - the command's bytes stopped for 68 us and it was dropped
     - resynchronize

``host/toe_procedures.py`` holds the procedures that take several accesses.
They raise ``AccessError`` on a status other than 0 and ``Timeout`` when a
wait runs out. A wait sleeps on the transport's ``sleep(seconds)`` where the
transport has one, as the testbench's does, and on ``time.sleep`` otherwise.

.. list-table::
   :header-rows: 1

   * - procedure
     - does
   * - ``read(host, address)``, ``write(host, address, value)``
     - one access, raising ``AccessError`` unless it ends with status 0
   * - ``wait_for(host, address, mask, value)``
     - reads until the masked register equals the value
   * - ``read_limits``, ``write_limits``
     - the fan-out and chain limits
   * - ``read_counts``, ``wait_for_count``, ``clear_counts``
     - the counts of 0x040 to 0x064 and 0x090 to 0x098, by name
   * - ``cancel(link, counter, tag)``
     - a CANCEL sent on the companion board's link, and the commands removed
       from its CANCELLED
   * - ``read_counter``, ``write_counter``
     - a counter access through the engine
   * - ``arm_trace``, ``force_trigger``, ``stop_trace``, ``read_capture``
     - trace capture
   * - ``clear_latency``, ``read_latency``
     - the release latency monitor
   * - ``reset_domain``, ``reset_bridge``
     - a reset of one domain
   * - ``recover``
     - resynchronization with the bridge

Fan-out and chain limits
------------------------

Two limits bound the work of one trigger. The fan-out limit is the number of
commands that one counter and threshold may hold pending, and the chain limit
is the number of entries in one bucket's overflow chain. A POST past either
limit is rejected (status 3 or 2) and counted, and nothing is dropped. Both
are in the limits register (0x028), fan-out in bits [10:0] and chain in bits
[26:16], with defaults of 5 and 16. The register is kept through an eng
reset and returns to its defaults at configuration and on a ref reset. A
write made while messages are in flight can apply to messages taken before
it, and each slice may start at a different place of the stream (Interfaces,
Engine ports), so we change the limits only while no traffic
runs.

The defaults are the largest that keep the 2 us release bound with cancel
traffic within the stated cancel rate. The bound runs
from the last bit of the INC at the receive pins to the first bit of the
RELEASE at the transmit pins. The specification (Release latency budget,
Budget) derives it for the worst burst that it covers: two triggers in
consecutive messages that each release the fan-out limit, the first of them
walking a full chain, and one POST just ahead of them that walks a full chain
to count it.

.. list-table:: Latency of the worst burst
   :header-rows: 1

   * - fan-out, chain
     - last release
     - while the slice scrubs
   * - 5, 16 (defaults)
     - 1,965 ns
     - 1,985 ns
   * - 5, 17
     - 2,005 ns
     - 2,025 ns
   * - 5, 18
     - 2,045 ns
     - 2,065 ns
   * - 6, 16
     - 2,125 ns
     - 2,145 ns

A slice scrubs from a CANCEL that removed commands until their entries are
reclaimed, and its scrub steps add one pipeline slot (20 ns). Each chain entry above 16 adds 40 ns and each step of the fan-out
limit 160 ns. Raised limits are allowed, and the same formula gives their
bound. The bound does not cover a burst of more than two triggers, which
costs one more fan-out of release service time (80 ns a release) for each
further trigger. Nor does it cover several walking POSTs back to back ahead
of a trigger in its own slice, which add a walk each.

In this example the host lowers the fan-out limit to 4 before the companion
board posts five commands on one counter and threshold.

.. code-block:: python
   :name: guide-limits

   import toe_procedures as procedures

   assert procedures.read_limits(host) == (5, 16)
   assert procedures.write_limits(host, fanout=4, chain=16) == (4, 16)

   # five POSTs on counter 20 at threshold 3, then three INCs
   procedures.wait_for_count(host, "release", 4, tries=50, interval=20e-6)
   counts = procedures.read_counts(host)
   assert (counts["post"], counts["fanout_limit"], counts["release"]) == (5, 1, 4)

   procedures.write_limits(host, fanout=5, chain=16)

Counters and counts
-------------------

The host reads and writes a counter through the engine itself, so the access
is ordered exactly with the link's traffic. The host writes the counter ID
to 0x080 and, for a write, the value to 0x084 (bits [31:0]) and 0x088 (bits
[63:32]). Writing 1 to 0x08C then reads the counter and writing 2 writes it.
Reads of 0x08C give bit 0 busy and bit 1 done since the last start, and once
done is set, 0x084 and 0x088 hold the value that the engine returned.

- The access takes the next sequence number. INCs taken before it act on the
  value before it, and INCs taken after it on the value it leaves.
- A write sets the value and nothing else. It releases nothing, so a command
  whose threshold is at or below the written value stays pending until an INC
  reaches its threshold again (after a later write below it) or an eng reset
  clears it.
- Starting an access while one is busy ends with status 2 and changes
  nothing.
- An eng reset drops an access in flight without a reply, and busy and done
  read 0 afterwards.

.. list-table:: Counts (32 bits, wrapping)
   :header-rows: 1

   * - address
     - counts
   * - 0x040, 0x044, 0x048
     - INC, POST and READ messages taken by the engine (counter accesses
       are not counted)
   * - 0x04C
     - RELEASE messages sent
   * - 0x050, 0x054, 0x058
     - COMPLETIONs with status 2, 3 and 4
   * - 0x05C, 0x060, 0x064
     - link losses, retrains and framing errors
   * - 0x074
     - COMPLETIONs with status 5
   * - 0x078
     - receive data lanes taken one bit early or late, added each time the
       receiver aligns and once after an eng reset
   * - 0x090
     - CANCEL messages taken by the engine
   * - 0x094
     - commands removed, the sum over the CANCELLED messages sent
   * - 0x098
     - hold steps run ahead of CANCELs that had to wait, all slices
   * - 0x0B0
     - receive trainings restarted because a data lane failed the lane check

Any write to 0x07C clears every count, and so does an eng reset.

.. code-block:: python
   :name: guide-counters

   import toe_procedures as procedures

   assert procedures.write_counter(host, 9, 1000) == 1000

   # a POST on counter 9 at 1003, three INCs and a READ
   procedures.wait_for_count(host, "read", 1, tries=50, interval=20e-6)
   assert procedures.read_counter(host, 9) == 1003
   counts = procedures.read_counts(host)
   assert (counts["inc"], counts["post"], counts["read"], counts["release"]) == (3, 1, 1, 1)

   procedures.clear_counts(host)
   assert set(procedures.read_counts(host).values()) == {0}

Trace capture
-------------

Trace capture keeps one bank of 512 entries per slice and records the
engine's events around a trigger. Each entry holds the event kind, a
detail field, the counter, a 64-bit value, the low 24 bits of the sequence
number, the descriptor handle and a 23-bit timestamp in engine cycles.

.. list-table:: Event kinds
   :header-rows: 1

   * - kind
     - name
     - event
     - value
   * - 0x1
     - POST
     - a POST, detail is its completion status
     - threshold
   * - 0x2
     - PROBE
     - an INC, detail [2:0] is the way matches released
     - counter value after the INC
   * - 0x3
     - READ
     - a READ, or a counter read by the host (detail 1)
     - counter value
   * - 0x4
     - WRITE
     - a counter write by the host
     - value written
   * - 0x5
     - APPEND
     - a POST appended to a chain
     - threshold
   * - 0x6
     - WALK
     - a chain walk starts, detail 1 for a count walk
     - entries to visit
   * - 0x7
     - REFILL
     - a chain head moved into a freed way
     - threshold
   * - 0x8
     - REJECT
     - a POST rejected, detail is the status
     - threshold
   * - 0x9
     - RELEASE
     - a release, whose sequence field holds its trigger
     - ordering stamp
   * - 0xA
     - CANCEL
     - a CANCEL, detail 1 when hold steps ran ahead of it
     - commands removed
   * - 0xB
     - RECLAIM
     - a removed command's storage reclaimed, with its counter and handle,
       detail 1 for a chain entry
     - entries of that CANCEL still stored
   * - 0xE
     - LOST
     - a gap in the bank
     - events lost

A capture is set up and read in these steps:

1. Write the store mask (0x208, bit k stores kind k, by default every kind),
   the trigger mask (0x20C), the trigger counter (0x210) and the bits of it
   to compare (0x214), the occurrence count (0x218) and the pre- and
   post-trigger depths (0x21C, 0x220, which together stay within 511).
2. Write 1 to the control register (0x200). This empties the banks and arms
   the capture.
3. Read the trace status (0x204) until bits [1:0] are 3 (done). Bits [3:2]
   give the bank of the trigger and bit 4 shows that events were lost.
4. Read the trigger time, each bank's entry count and lost count, and the
   entries of every bank through the readout data port, as the
   specification's trace section gives them (Reading a capture).

``arm_trace`` does the first two steps and ``read_capture`` the last. A bank
stops once it, or the trigger's bank, has taken the post-trigger depth after
the trigger, so the trigger's bank must see that many more events for the
capture to finish. Otherwise the host stops it (0x200 bit 2) or forces a
trigger (bit 1). Events are seen when the engine handles them, so when it
works through a backlog, messages that the link delivered before an arm can
appear after it. A bank that gets events faster than one per engine cycle
queues 16 of them and counts the rest as lost, which also sets sticky bit 2.

In this example the trigger is the release of counter 33.

.. code-block:: python
   :name: guide-trace

   import toe_host
   import toe_procedures as procedures

   procedures.arm_trace(host, trigger=["release"], counter=33, counter_mask=0x1FFF, pre=8, post=8)
   assert procedures.trace_state(host) == "armed"

   # a POST on counter 33 at 2 among INCs of other counters, then its two INCs
   procedures.wait_for(host, toe_host.TRACE_STATUS, 0x3, 0x3, tries=50, interval=20e-6)
   capture = procedures.read_capture(host)
   assert capture.trigger_bank == 33 % 4
   trigger = capture.trigger_entry()
   assert trigger.kind == procedures.EVENT_KINDS["release"] and trigger.counter(1) == 33
   assert trigger.sequence == 4

   bank = capture.banks[1]
   assert bank.times[bank.first] == capture.trigger_time
   probes = [entry.value for entry in bank.entries[:bank.first]
             if entry.kind == procedures.EVENT_KINDS["probe"] and entry.counter(1) == 33]
   assert probes == [1, 2]

The trigger's sequence number is 4 because the companion board's messages are
numbered from 0 in arrival order, and the second INC of counter 33 is its
fifth message.

Cancelling a counter's commands
-------------------------------

A CANCEL from the companion board (opcode 0xC, one word, counter ID in bits
[12:0] and a tag in bits [47:32]) removes every command of its counter that
is pending at its place in the message stream. None of them is released
afterwards, and their descriptors return to the store. The counter's value
does not change, and releases triggered before the CANCEL still leave.
Commands posted after it are kept, also at the threshold of a removed one.
The prototype answers with one CANCELLED (opcode 0xB), in order with the
other replies, which carries the tag, the counter ID and the number of
commands removed in bits [27:16] (0 to 3,072).

The removed commands keep their storage until the slice's scrubber reclaims
them, at most one entry after every eight messages of that slice. Until then
a POST to one of their buckets can be appended, or rejected with status 2,
where it would have found a free way. A CANCEL has to wait when its counter
still has removed commands in storage, or when two other cancels of its
slice are still being reclaimed. The slice then runs hold steps until there
is room, which stops its traffic and holds every slice's releases. This
never happens while every 94,351 messages of a slice hold at most two
CANCELs, at most one of them of any one counter, about 670 CANCELs per
second on the hot slice at the default limits. Count walks and scrubber
revisits lengthen the window a little (specification, Cancel, Cancel rate
and hold).

``toe_host.cancel_word`` and ``toe_host.parse_cancelled`` build and read the
two words, and ``procedures.cancel`` sends a CANCEL over a link object with
``send(words)`` and ``receive()`` and returns the number removed. In this
example the companion board sends the CANCEL, and the host sees it in the
counts and in a capture triggered on it.

.. code-block:: python
   :name: guide-cancel

   import toe_host
   import toe_procedures as procedures

   procedures.arm_trace(host, trigger=["cancel"], counter=70, counter_mask=0x1FFF, pre=8, post=3)

   # three POSTs on counter 70 and an INC, the CANCEL, a POST at a removed
   # threshold and the two INCs that release it
   procedures.wait_for_count(host, "release", 1, tries=50, interval=20e-6)
   counts = procedures.read_counts(host)
   assert (counts["post"], counts["inc"], counts["release"]) == (4, 3, 1)
   assert (counts["cancel"], counts["removed"], counts["hold_steps"]) == (1, 3, 0)
   assert procedures.read_counter(host, 70) == 3

   procedures.wait_for(host, toe_host.TRACE_STATUS, 0x3, 0x3, tries=50, interval=20e-6)
   capture = procedures.read_capture(host)
   cancel = capture.trigger_entry()
   assert cancel.kind == procedures.EVENT_KINDS["cancel"] and cancel.counter(2) == 70
   assert (cancel.value, cancel.detail, cancel.sequence) == (3, 0, 4)
   bank = capture.banks[2]
   post = bank.entries[bank.first + 1]
   assert post.kind == procedures.EVENT_KINDS["post"] and (post.detail, post.value) == (0, 3)

The CANCEL removes the three commands stored before it, so its entry and
0x094 both show 3. The POST after it, at the removed threshold 3, is stored
(status 0) and leaves with the third INC.

Release latency monitor
-----------------------

The monitor measures every release in engine cycles (20 ns), from the cycle
in which the engine takes its trigger to the cycle in which the transmit
link takes the RELEASE. At the pins the latency is that figure plus the
receive path (98 to 172 ns in the testbench) and the transmit path (40 to
60 ns), as the specification's Release latency budget section measures them.

.. list-table::
   :header-rows: 1

   * - address
     - register
   * - 0x0A0
     - bits [2:0] bin shift, so a bin is 2^shift cycles wide (default 2);
       writing 1 to bit 31 clears the monitor
   * - 0x0A4
     - largest latency measured
   * - 0x0A8
     - releases measured
   * - 0x0AC
     - releases not measured, because their trigger was more than 1,023
       messages older than the newest message, which also sets sticky bit 3
   * - 0x100 + 4k
     - bin k of the histogram; bin 31 also holds every longer latency

With the default shift the bins are 80 ns wide, the 2 us bound falls in bin
25 and the histogram reaches 2.48 us. The monitor is cleared by its own clear
bit and by an eng reset, and not by the count clear.

.. code-block:: python
   :name: guide-latency

   import toe_procedures as procedures

   procedures.clear_latency(host, shift=2)

   # eight POSTs, then the eight INCs that release them
   procedures.wait_for_count(host, "release", 8, tries=50, interval=20e-6)
   latency = procedures.read_latency(host)
   assert (latency["samples"], latency["out_of_range"], sum(latency["histogram"])) == (8, 0, 8)
   assert latency["histogram"][latency["maximum"] >> 2] > 0

   # the worst case at the pins
   assert latency["maximum"] * 20 + 172 + 60 < 2000

Domain resets
-------------

Writing 1 to bit d of the domain reset register (0x008) resets one domain
alone: 0 ref, 1 eng, 2 mem, 3 tx, 4 rx, 5 usb. The request is held for
533 ns, and the domain status register (0x004) shows, in the same bit
order, which domains are in reset. No part of the prototype accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - domain
     - clears
     - keeps
     - seen by the host
   * - ref
     - the link's clock monitor and gearing start-up, the USB clock
       monitor, the limits and the sequence start
     - everything else
     - the link retrains, the limits are back at their defaults, and a
       register access made meanwhile waits for the reset to end
   * - eng
     - the engine's counters and pending commands, the messages queued for
       the companion board, the counts, the sticky flags, the counter
       access, the latency monitor and trace capture
     - the SDRAM contents, the limits, the sequence start
     - status 1 for every register above 0x01F until the reset ends, then
       the engine initialises for 41 us and the link comes up with a new
       session, two numbers on from the last one, of which the board sees
       the first with no traffic
   * - mem
     - the SDRAM controller, which initialises again
     - the SDRAM contents and the queued requests
     - nothing but a pause of the releases
   * - tx
     - the transmit gearing and framer
     - every queued message, and one cut by the reset is sent again whole
     - the link goes down and comes up again, and the retrain count does
       not step, because it counts the trainings of the prototype's receiver
   * - rx
     - the partial message being received
     - every message already received, every pending command
     - the link goes down and retrains, and the retrain count steps
   * - usb
     - the bridge: a partial command, a reply not yet sent, the bridge error
       counts
     - everything else
     - the reply to the reset write can be cut, so the host resynchronizes

An eng reset first waits for the link and the store to flush what they hold
for the engine, so no old data reaches the restarted engine. The mem and usb
resets end 0.8 us after the request clears, about 1.4 us after the write,
and are usually over before the host's next access returns. The tx and rx
resets end after the gearing restart, about 1.6 us after the request clears.
Of the resets that a ref reset requests, tx ends about 1.7 us and rx about
5.1 us after the request clears, because the receive clock monitor restarts
with it and first waits for the clock to be steady. A write to the limits or
the sequence start that ends with status 1 left the old value in place, and
one that ends with status 0 took effect, even when an eng reset began in the
middle of it.

.. code-block:: python
   :name: guide-resets

   import toe_host
   import toe_procedures as procedures

   procedures.write_limits(host, fanout=5, chain=16)

   # a POST on counter 60 at 2 and its first INC, and the second INC 200 us later
   procedures.wait_for_count(host, "inc", 1, tries=50, interval=20e-6)
   procedures.reset_domain(host, "mem")
   procedures.reset_domain(host, "tx")
   procedures.wait_for(host, toe_host.STATUS, procedures.LINK_UP, 0, tries=100, interval=1e-6)
   procedures.wait_for(host, toe_host.STATUS, procedures.LINK_UP, procedures.LINK_UP, tries=100, interval=5e-6)
   procedures.wait_for_count(host, "release", 1, tries=50, interval=20e-6)

   ready = procedures.INIT_DONE | procedures.LINK_UP
   procedures.reset_domain(host, "eng")
   procedures.wait_for(host, toe_host.STATUS, procedures.INIT_DONE, 0, tries=100, interval=1e-6)
   procedures.wait_for(host, toe_host.STATUS, ready, ready, tries=100, interval=5e-6)
   assert procedures.read_limits(host) == (5, 16)
   assert procedures.read_counts(host)["release"] == 0

Companion board reset
---------------------

The companion board is reset between test runs, and its link clock stops and
comes back. The prototype recovers by itself:

- 1.0 to 1.2 us after the last clock edge the loss is detected. The receive
  side is held in reset, sticky bit 0 and ``led_clock_lost`` are set, the
  link loss count steps, the link goes down, and the prototype sends TRAIN
  and holds every message queued for the board.
- Once the clock has toggled steadily for 2.56 us, the receive gearing
  restarts (0.96 us), the lanes train and align, and a link-up handshake sets
  the credits again in both directions, 52 to 62 us in all.
- A board that comes back with its state lost shows a new session in the
  handshake. The prototype then sends every message that the board had not
  acknowledged to the new session.

Pending commands and counter values are never touched by the link, so
traffic goes on where it stopped. The host only has to acknowledge the loss,
by writing 1 to sticky bit 0, which also turns the LED off.

.. code-block:: python
   :name: guide-board-reset

   import toe_host
   import toe_procedures as procedures

   # a POST on counter 40 at 3 and an INC, the board's clock stopped for 20 us,
   # an INC, a reset of the board, and the last INC
   procedures.wait_for(host, toe_host.STICKY, procedures.CLOCK_LOST, procedures.CLOCK_LOST, tries=50,
                       interval=20e-6)
   procedures.wait_for_count(host, "release", 1, tries=50, interval=20e-6)
   procedures.wait_for(host, toe_host.STATUS, procedures.LINK_UP, procedures.LINK_UP, tries=100, interval=10e-6)
   assert procedures.read_counts(host)["link_losses"] == 1

   procedures.write(host, toe_host.STICKY, procedures.CLOCK_LOST)
   assert procedures.read(host, toe_host.STICKY) & procedures.CLOCK_LOST == 0

USB cable pulled
----------------

The bridge chip drives ``usb_clk``, and we expect it to stop the clock when
the cable is pulled. After 2.04 to 2.24 us without a clock edge a usb reset
is requested. It takes effect on the second clock edge after the clock
returns and lasts until the clock has toggled steadily for 2.56 us. The reset drops a partial command, a reply not yet sent and the
host's side of an access in flight. A write that had already reached the
register file completes there. The engine, the link and the store see
nothing. If the clock keeps running instead, the bridge drops a partial
command once no byte has come for 68 us and answers it with status 5. In
either case a reply can be cut at any byte, so after reconnecting the host
resynchronizes with ``recover``:

1. send seven 0x00 bytes (no operation), which end any partial command,
2. wait 100 us,
3. read and drop every byte that has come.

The host then reads back any register whose write got no reply. The same
applies after a usb reset requested through bit 5 of 0x008
(``reset_bridge``), and after any reply the library could not parse. In this
example the block read is sent without waiting for its reply, so that the
cable can be pulled while the reply is on its way. ``bench.unplug_usb``
stands for pulling the cable. In the testbench it holds ``usb_clk`` low for
the given time.

.. code-block:: python
   :name: guide-usb-unplug

   import toe_host
   import toe_procedures as procedures

   procedures.wait_for_count(host, "inc", 4, tries=50, interval=20e-6)

   host.transport.write(toe_host.block_command(toe_host.IDENTITY, 600, same_address=True))
   procedures.pause(host, 20e-6)
   bench.unplug_usb(10e-6)

   dropped = procedures.recover(host)
   assert 0 < len(dropped) < 2 + 4 * 600
   assert host.read(toe_host.IDENTITY) == (toe_host.IDENTITY_VALUE, toe_host.DONE)
   assert procedures.read(host, toe_host.BRIDGE_ERRORS) == 0
   assert procedures.read_counts(host)["inc"] == 4
   assert procedures.read(host, toe_host.STATUS) & procedures.LINK_UP

Running the examples
--------------------

``make toptb-guide`` runs every Python block of this guide through the
top-level testbench (``tb/top/guide_examples.py``), and CI runs it as the
step ``guide-examples``. Each block is one case:

- ``host`` is a ``toe_host.Host`` whose transport is the testbench's model
  of the bridge chip, so every access goes through the USB pins.
- The companion board's traffic comes from ``tests/cases/`` under the
  block's name (``guide-limits`` plays ``guide_limits.trf``), and starts
  260 us after configuration in every case but bring-up.
- The example starts 40 us after configuration, when the bridge and the
  register file have left reset.
- A read waits until the bridge has been silent for 2 us and returns what has
  come by then, as a driver read with a time-out does.
- ``bench.unplug_usb(seconds)`` holds ``usb_clk`` low for that time.

The chip model plays a script made before the simulation starts. The runner
therefore plays the example first on made-up replies, simulates the commands
it sent, and plays it again on the replies of that run, until a play sends
exactly the commands of the run before. Its asserts are judged on that
run's replies. The run must also pass every check of the top-level testbench,
the reference model's comparison of the link traffic included, and the
example must read every byte that the bridge sent. A Python block without a
``:name:``, or with a name that the runner has no case for, fails the step.

The examples show the host's side of each procedure. They were not run
against a board, and the figures they check come from the specification and
the testbench's models.
