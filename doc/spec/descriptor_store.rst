Descriptor store
================

The store (``toe_dstore``) keeps the 32-byte descriptor of every POST in SDR
SDRAM from the moment the router writes it until its release has read it
back. It hands out descriptor handles, queues the post writes, reads the
descriptor of every release record in release order, and runs the SDRAM.
Every descriptor is written twice, in two banks, and a release reads the
copy whose bank can start first, so the commands of one trigger are read at
the burst rate even when all their handles share a bank. The
engine side runs on eng_clk and the controller on mem_clk (100 MHz). The SDRAM
pins are driven from the I/O cells, and the SDRAM clock is mem_clk inverted,
forwarded through an ODDRX1F.

The store is built as ``toe_dstore_core``, which holds everything below the
pin buffers, and a thin ``toe_dstore`` that adds the forwarded clock and the
data pin buffers. The out-of-context run times the core.

Life of a handle
----------------

A handle is a 14-bit number of a 32-byte slot. It moves through these steps:

1. The free list offers it on ``hdl_handle`` and the router takes it.
2. The router writes the POST on ``dw``. The store puts the handle and the
   256 bits in the write queue, and the mem side writes both copies of the
   slot to SDRAM.
3. A release record (``rel``) names the handle. The store reads one copy,
   or the write queue entry while the second copy's write has not started,
   and returns the record with the data on ``rd`` in release order.
4. The handle goes back to the free list once the read is complete (the
   ``rd`` transfer) and, if the read was served from the write queue, once
   both copies have also reached SDRAM.

A POST the slice rejects comes back on ``df`` instead of step 3. Its handle
returns to the free list once both copies have reached SDRAM. A slot is
therefore never rewritten while a read of it is queued, and a handle never
has more than one queued entry. A handle is never offered while the engine
holds it or while a read or write of it is queued in the store.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``hdl_valid``, ``hdl_handle``, ``hdl_take``, ``hdl_empty``
     - out, out, in, out
     - 2, 28, 2, 1
     - eng
     - free handles, as in the interface document; ``hdl_empty`` is high only
       when every handle is held
   * - ``dw_*``, ``df_*``
     - in / out
     - as the interface document
     - eng
     - descriptor writes and returns of rejected POSTs
   * - ``rel_valid``, ``rel_ready``, ``rel_data``
     - in, out, in
     - 1, 1, 75
     - eng
     - release records from the engine
   * - ``rd_valid``, ``rd_ready``, ``rd_record``, ``rd_data``
     - out, in, out, out
     - 1, 1, 75, 256
     - eng
     - the release record and its descriptor, in release order, word ``n`` in
       [64n+63:64n]
   * - ``flush_request``, ``flush_done``
     - in, out
     - 1, 1
     - in asynchronous, out eng register
     - engine reset handshake
   * - ``mem_stop_request``, ``mem_stopped``
     - in, out
     - 1, 1
     - in asynchronous, out mem register
     - mem reset handshake
   * - ``sdram_*``
     - out, ``sdram_dq`` inout
     - 57 pins
     - mem
     - clock, CKE, CS#, RAS#, CAS#, WE#, BA[1:0], A[12:0], DQM[3:0], DQ[31:0]

``dw_ready`` is high every other cycle at most, because a descriptor is
written into the queue in two 128-bit rows. That is 25 M posts per second,
above the link's 18.75 M. A release read is open from its ``rel`` transfer
to its ``rd`` transfer. ``rel_ready`` is high while fewer than 15 reads are
open, counted at the end of the previous cycle with that cycle's ``rd``
transfer still open, and nothing on ``df`` lowers it. A returned handle
(``df``) is taken into a one-entry stage and looked up there in a cycle in
which no release record is offered while fewer than 15 reads are open
(counted as for ``rel_ready``), the hold register behind the stage is
empty, the deferred queue has room and ``rd`` offers no read that was
served from the write queue. ``df_ready`` is low while the stage is full.
``hdl_valid``, ``hdl_empty``,
``dw_ready``, ``df_ready``, ``rel_ready`` and ``rd_valid`` depend on registers
only.

Free list
---------

The free list is a bitmap of 512 words of 32 bits in one block RAM, a 1-bit
summary per word (16 rows of 32 in LUT RAM) and a 16-bit mask of non-empty
summary rows. A sequencer does one read-modify-write of a bitmap word every
two cycles: either a return or an allocation from the lowest non-empty word.
An allocation takes the lowest free handle of that word in the bank after
the one it last allocated (handle bits [1:0], see Accesses), or the lowest
free handle of the word if it has none in that bank. Consecutive posts
therefore read back from the four banks in turn even after handles have come
back out of order. The rotation does not spread one counter's commands when
other counters post in between (four counters posted in turn give each
counter one bank). The two copies make that case as fast as spread reads
(see Copy choice). Returns and allocations alternate when both wait,
so allocations run at 12.5 to 25 M per second. Allocated handles go into a
queue of four that feeds the two ``hdl`` lanes.

The summary row is written one cycle after the bitmap word, and the word to
allocate from is chosen one cycle ahead. An allocation can therefore read a
word that has just run empty. It takes nothing and the sequencer goes on.
This keeps the block RAM output out of the summary path (eng_clk at 67 MHz
out of context).

After an eng reset, and at the end of a flush, the list is rebuilt with every
handle free, which takes 512 cycles (10 us). ``hdl_valid`` and ``hdl_empty``
stay low meanwhile.

Handle sizing
~~~~~~~~~~~~~

Status 4 (no descriptor) needs every one of the 16,384 handles held at once.
At the stated limits the most that can be held is:

.. list-table::
   :header-rows: 1

   * - holder
     - handles
   * - pending commands (512 buckets x 4 ways + 1,024 overflow entries, four
       slices)
     - 12,288
   * - POSTs between handle and slice table: router stages (4), slice ingress
       FIFOs (4 x 8), slice pipelines (4 x 6)
     - 60
   * - release records in the engine: release FIFOs (4 x 16), arbiter (2)
     - 66
   * - rejected POSTs on their way to ``df``: reply FIFOs (4 x 8), arbiter (2)
     - 34
   * - store: reads in flight (15), return stage and holds (3), deferred
       returns (128), return register (1), prefetch queue (4)
     - 151
   * - total
     - 12,599

That leaves 3,785 handles spare, so status 4 cannot occur at the stated
limits. The engine queue depths are those of the router and slice sections.

Write queue
-----------

The write queue holds 128 posts. Each entry is two 128-bit rows in four
PDPW16KD block RAMs (written on eng_clk, read on mem_clk), the handle in a
LUT RAM read by the mem side, and the handle in a lookup table on the
engine side. An entry retires when its second copy is written. When the
queue is full, ``dw_ready`` is low.

Sizing. The receive FIFO of the link holds 1,024 words, which is the credit
window the partner can fill without waiting. At 4 words a POST that is 256
POSTs, arriving at the link's peak of 75 M words per second (18.75 M POSTs
per second) in 13.7 us. With no read competing, a write starts every 8
mem_clk cycles, and every POST is two writes, so the SDRAM retires
6.25 M POSTs per second. The queue grows at 12.5 M per second and is full
after 10.2 us, when 192 POSTs (768 words, three quarters of the window) have
arrived. From then on ``dw_ready`` follows the SDRAM and the rest of the
window waits in the receive FIFO. Nothing is lost, but messages behind the
POSTs wait for them.

We keep 128 entries. Taking the whole window without back-pressure would
need 171, which the power-of-two pointers round to 256, and the lookup is
the cost (runs/store-history.rst). The full-load profile (2 M POSTs per second) keeps the queue near empty, because
the writes then fill 32% of the SDRAM's command slots, so the back-pressure
only touches bursts of POSTs far above the stated rate.

Bandwidth. The requirements give posts and releases 128 MB/s of the SDRAM's
roughly 280 MB/s usable. With two copies the stated rates (2 M POSTs and
2 M releases per second) move 2 M x 64 B of writes and 2 M x 32 B of reads,
192 MB/s, which is 69% of that figure.

Read path
---------

Release records are accepted while fewer than 15 reads are outstanding. Each
record is looked up in the write queue, kept in an engine-side record FIFO,
and its request crosses to mem_clk. The mem side serves requests in order and
its returns cross back in the same order, where they are paired with the
records. Every request returns exactly one 256-bit entry, so the return queue
(16 entries of LUT RAM) never overflows.

The head of the request queue is loaded into registers every mem_clk cycle
and counts as waiting as soon as the synchronized request pointer (Gray)
differs from the issue pointer, kept in Gray for that compare. The entry is
written in the eng_clk cycle that advances the pointer, so the entry's path
into the head registers must be shorter than one mem_clk period plus the
pointer's own path into its first flop. The head is stale in the cycle after
a start, which the 8-cycle spacing of reads covers.

Read priority
~~~~~~~~~~~~~

The controller starts a read whenever one is waiting and starts a write only
when no read is waiting. A read that arrives behind a queue of writes waits
at most for the data bus, 8 cycles from the last start, because one of its
two copies is in a bank that is free by then (see Copy choice). A write can
be held back while reads keep arriving. That is bounded, because at most 15
reads are outstanding and ``rd`` has to drain them.

Read-after-write
~~~~~~~~~~~~~~~~

The lookup at the release record gives the write queue slot of the handle, if
its write is still queued. When the mem side reaches the request:

- if the second copy's write has not started, the data is read from the
  write queue rows and the SDRAM is not accessed. This includes the time
  between the two writes, when the first copy is new and the second is not.
- once the second copy's write has started, either copy may be read. Each
  read is behind its copy's write on the command bus, and the bank's
  precharge and row cycle times order them, so the read returns the posted
  data.

The writes are not cancelled by a read served from the queue. Both copies
still go to SDRAM, and the handle is parked in the deferred return queue
until they have. The deferred queue holds 128 handles, as many as the write
queue has entries. A handle that leaves a read or a rejected post without a
queued write goes to the free list ahead of the deferred ones, because it
holds ``rd_valid`` low while it waits and a deferred one holds nothing up
until the queue is full.

The handles of completed reads wait in a queue of four ahead of the free
list, so that an allocation in progress holds that queue and not
``rd_valid``. While a release read is open, only these handles enter the
free list. Returned and deferred handles wait until no read is open, or
until the deferred queue is full, which stops ``rd_valid`` itself. A
returned handle taken into the free list between two reads would put the
later read's handle behind it, and with allocations keeping the free list
busy every later read of the run would stay a cycle behind. Returned handles
therefore never delay a release. During a run of open reads they wait in the
store, the arbiter and the slices' return queues of eight. A run of the
stated burst lasts under 2 us (100 cycles), in which the hot slice takes at
most 67 messages and so at most eight scrub steps, and another slice fewer,
so no return queue fills at the stated rates.

Where requests meet on one handle:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - release of a handle whose write is queued
     - read returns the posted data, from the queue or from SDRAM as above
   * - rejected POST (``df``) whose write is queued
     - the handle returns to the free list after both copies reach SDRAM
   * - write to a handle with a read queued
     - cannot happen: the handle is held until the read has returned
   * - two queued entries of one handle
     - cannot happen: a handle returns to the free list only after both
       copies have reached SDRAM; a simulation assertion checks it
   * - reads of different handles
     - returned in release order
   * - writes of different handles
     - written in ``dw`` order, the order between reads and writes is the
       controller's (reads first)

SDRAM controller
----------------

Part and timing figures
~~~~~~~~~~~~~~~~~~~~~~~

The part is a 16M x 32 SDR SDRAM of the IS42S32160F class: 4 banks of 8,192
rows by 512 columns of 32 bits, 13 address lines, A10 as auto-precharge,
CAS latency 2 or 3, burst lengths 1 to 8, and 8,192 refresh cycles every
64 ms (IS42R32160F/IS42S32160F data sheet, Rev. B, section Features, and the
IS42S32160C data sheet, section Address Table). We did not find the AC table
of the F die. The timing figures below are those of ISSI's 16M x 32 SDRAM
IS42/45VM32160D (data sheet Rev. A, Table 12 AC Characteristic), slower
column (-75), and are marked assumed for the F part. The controller meets
them at 100 MHz with these settings:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - controller (mem_clk cycles)
   * - tRCD
     - 22.5 ns (assumed)
     - 3
   * - tRP
     - 22.5 ns (assumed)
     - 3
   * - tRAS
     - 45 ns minimum (assumed)
     - met by the burst: ACTIVE to precharge is 11 cycles
   * - tRC
     - 67.5 ns (assumed)
     - 7; ACTIVE to ACTIVE in one bank is 14 (read) or 15 (write) anyway
   * - tRRD
     - 15 ns (assumed)
     - starts are at least 8 cycles apart
   * - tWR (tDPL)
     - 15 ns (assumed)
     - 2
   * - tRFC
     - 110 ns (assumed)
     - 11
   * - tMRD
     - 2 clocks (assumed)
     - 2
   * - CAS latency
     - 3 (tCK at least 7.5 ns at CL 3)
     - 3
   * - tAC, tOH, tHZ at CL 3
     - 6.0 ns maximum, 2.5 ns minimum, 6.0 ns maximum (assumed)
     - pin timing budget below
   * - setup, hold of commands and data
     - 1.5 ns, 1.0 ns (assumed)
     - write and command budget below
   * - refresh
     - 8,192 per 64 ms, 7.8125 us average
     - one every 750 cycles (7.5 us)
   * - power-up wait
     - 200 us with the clock running (assumed)
     - 20,000 cycles, after configuration only

Accesses
~~~~~~~~

Every access is one burst of eight 32-bit words, one descriptor, with
auto-precharge: ACTIVE, then READ or WRITE with A10 set three cycles later.
Each handle has two slots, its first and second copy:

.. list-table::
   :header-rows: 1

   * - SDRAM address
     - first copy
     - second copy
   * - bank
     - handle bits [1:0]
     - handle bits [1:0] xor 2
   * - column bits [8:3] (bits [2:0] are the burst)
     - handle bits [7:2]
     - handle bits [7:2]
   * - row bits [5:0]
     - handle bits [13:8]
     - handle bits [13:8]
   * - row bit 6
     - 0
     - 1

Rows 128 and up are unused. The second copy cannot use row bit 6 clear,
because that slot is the first copy of the handle with bit 1 inverted. Every
access closes its row, so the row number costs nothing.

The sequencer keeps a delay line of the accesses it has started. Every pin
event of an access is at a fixed offset from its start:

.. list-table::
   :header-rows: 1

   * - event
     - cycle after start (at the pins one later)
   * - ACTIVE
     - 0
   * - READ or WRITE with auto-precharge
     - 3
   * - data drivers on
     - 2 to 11
   * - write data, eight words
     - 3 to 10
   * - read data in the input registers, eight words
     - 8 to 15
   * - read entry written to the return queue, the last word taken from the
       input register
     - 15
   * - write retired, the second copy's retires the entry (the engine side
       may reuse the slot)
     - 11

A start needs the bank's previous access to be over (14 cycles after a read
start, 15 after a write start) and the data bus to be free. Reads and writes
follow each other 8 cycles apart, except a write after a read, which waits
14 cycles: the read data passes, the bus stays idle, and the data drivers
turn on a cycle before the WRITE. A read served from the write queue
takes a read's place on this schedule without any SDRAM command, so that
returns stay in order.

Copy choice
~~~~~~~~~~~

Every queue entry is written to its first copy and then to its second, each
as an ordinary write when no read waits. The entry retires when the second
write retires. A read from SDRAM takes the first copy when that bank is
free and the second copy otherwise, and it starts as soon as either is free
and the data bus allows. A bank is free once its last access is over (14
cycles after a read start, 15 after a write start, both above tRC). The
free flags and the bus holds are flops, so the choice adds no logic depth
to the start decision.

Starts of any kind are at least 8 cycles apart, and a read may start only
8 or more cycles after the last start. A bank is busy for at most 15 cycles,
so in a cycle in which the bus is open to a read, only a start from the 7
cycles before that can still hold a bank, and there is at most one. Of the
two banks of a handle at most one is busy, outside a refresh. It follows
that:

- a read waits in the controller only for the bus, at most 8 cycles, and
  never behind a write in its home bank,
- back-to-back reads of handles in one bank alternate between the bank and
  the bank two above it, 8 cycles apart, which is the burst rate,
- two consecutive reads use the same bank only when they are 14 or more
  cycles apart, when the bank is free anyway, so this costs nothing.

What still separates reads is a refresh inside a run of reads (at most 17
cycles more, see Refresh) and a write started while no read was waiting,
which delays the next read by up to 8 cycles for the bus.

Refresh
~~~~~~~

A refresh is wanted 400 cycles after the last one. From then on no write
starts, and the refresh is issued in the first cycle in which every bank is
idle and no read waits. It is due 750 cycles after the last one. From then
on no access starts, and the refresh is issued as soon as every bank has
finished its access (at most 15 cycles), so the gap between refreshes is at
most 7.65 us, under the 7.8125 us average that 8,192 refreshes in 64 ms
need. A refresh therefore falls inside a run of reads only when reads have
waited for 3.5 us without a break. It then adds at most 17 cycles to the
gap between two reads (25 cycles from READ to READ in the unit test), and
at most 26 cycles (260 ns) to a read that also waits behind a write. The
SDRAM model checks every gap against 7.8125 us and every 8,192 refreshes
against 64 ms.

Initialisation
~~~~~~~~~~~~~~

After configuration the controller waits 200 us with the command pins
deselected, then issues PRECHARGE ALL, two AUTO REFRESH and MODE REGISTER SET
(burst length 8, sequential, CL 3, programmed write bursts), each after its
recovery time. After a mem reset it does the same after 4 cycles, without the
power-up wait, because a flop outside the mem reset records that power-up is
done.

Service time
------------

Measured in the unit testbench (``make dstore-test`` of db37ce0, seeds 1 to
3 at both round trips, release records always offered, ``rd_ready`` always
high):

.. list-table::
   :header-rows: 1

   * - pattern
     - figure
   * - four banks in turn (32 reads)
     - 79.9 to 80.3 ns, reads 8 cycles apart with the next ACTIVE inside the
       burst
   * - handles of one bank, 11 reads
     - 80.3 ns, banks 2 and 0 in turn
   * - handles of one bank, 40 reads
     - 80.3 ns, banks 2 and 0 in turn
   * - random banks (256 reads as posted)
     - 81.4 to 82.0 ns
   * - posts and releases mixed, both always offered
     - 151.8 to 154.7 ns per post or release, a post being two writes
   * - a read served from the write queue between reads of banks 1 to 3
     - 79.9 ns
   * - 200 reads in turn with refreshes falling inside
     - widest gap between returns 261.0 ns
   * - 150 reads of bank 1 handles with refreshes falling inside
     - 81.2 to 82.3 ns per read
   * - idle store, ``rel`` to ``rd_valid``
     - 220.8 ns
   * - a release behind 64 back-to-back posts
     - 220.8 to 261.0 ns
   * - longest wait of a read in the controller
     - 7 cycles

Reads of one bank are as fast as spread reads, at the burst rate. At the
stated rates (2 M POSTs and 2 M releases per second, 250 ns per post or
release) the mixed figure leaves about 38% of the SDRAM free. The mixed
figure depends on the share of posts in the bench's random traffic. The
figures of
the store before the second copy are in runs/store-history.rst.

Resets
------

Mem reset alone
~~~~~~~~~~~~~~~

On ``mem_stop_request`` the controller starts no new access, lets the
started ones finish (their data reaches the return queue), issues one AUTO
REFRESH and deselects the command pins. ``mem_stopped`` rises after tRFC.
The mem reset can then be asserted without cutting a command. The mem-side
queue pointers, the return buffer's write and the power-up flag keep their
values across the reset and load only while ``mem_rst_n`` is high, which
falls on a mem_clk edge (clocks and resets section, Registers kept across a
reset).
During the wait after a reset, when no command is due, ``mem_stopped``
follows the request at once.
Requests that were not started wait in the engine-side queues. After the
reset the controller re-initialises and serves them in their order. The
SDRAM keeps its contents. The refresh before the stop leaves 7.8 us for the
reset and the restart, and the sequencer's mem reset lasts 0.8 us.

The queue pointers are outside the mem reset (configuration values only), and
the mem side advances its read pointers only when an access is complete. A
mem reset without the handshake (loss of PLL lock) therefore restarts the
access it cut, and a read is never returned twice. The copy flag of the
write head is in the mem reset, so an entry cut between its two writes is
written again from its first copy. A read of it is served from the write
queue until the second write has started again.

Eng reset
~~~~~~~~~

On ``flush_request`` the engine side closes every port (``hdl_valid``,
``dw_ready``, ``df_ready``, ``rel_ready``, ``rd_valid`` low), drops its
release records and drops every read entry that returns. It waits until
every outstanding read has returned and every queued entry has both copies
in SDRAM,
rebuilds the free list with all handles free, and raises ``flush_done``. The
ports stay closed until the eng reset. No stale read data can reach the
restarted engine.

An eng reset without a flush is also safe. The engine-side pointers survive,
and in the first cycle after the reset the store counts the reads still in
flight and drops that many returns. Entries already queued still write both
copies, ahead of any new entry of the same handle. The deferred returns are
dropped with the rest of the engine-side state, because the rebuilt free
list already holds those handles.

The flush takes at most the queue drain (128 entries, two writes each at up
to 150 ns) plus the free list rebuild (10 us), about 50 us, inside the
sequencer's 164 us limit.
It completes only while the mem side runs.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - method
   * - write queue rows and handles
     - eng write, mem read
     - block RAM, guarded by the write pointer (8-bit Gray, eng to mem, two
       flops) and the retire pointer (8-bit Gray, mem to eng, two flops)
   * - read requests (16 x 23 bits)
     - eng write, mem read
     - LUT RAM, guarded by the request pointer (5-bit Gray, eng to mem)
   * - read returns (16 x 256 bits)
     - mem write, eng read
     - LUT RAM, guarded by the return pointer (5-bit Gray, mem to eng); space
       is guaranteed by the limit of 15 outstanding reads
   * - ``flush_request``
     - sequencer to eng
     - two flops; ``flush_done`` is an eng register
   * - ``mem_stop_request``
     - sequencer to mem
     - two flops; ``mem_stopped`` is a mem register

Every Gray pointer is a register that advances by one, so it changes one bit
per source clock. None of these flops is in a domain reset.

Pin timing budget
-----------------

The commands, addresses, write data and the read capture are registers in the
I/O cells (``syn_useioff``). The data drivers are enabled by one fabric flop
a cycle before the first write word and turned off a cycle after the last, so
their enable path has a whole cycle. Identical enable flops for the 32 pins
would be merged by synthesis and could not all be placed in the I/O cells.
DQM comes from a fabric flop too, because it changes only at the end of the
initialisation. The SDRAM clock is driven by an ODDRX1F with D0 low and D1
high, so its rising edge leaves half a period after mem_clk rises. We assume
the same clock-to-pad time for the clock and the other outputs. Times are from
the mem_clk rising edge that loads a command into its I/O register (cycle 4
for a READ, one after cycle 3 of the access table). The SDRAM registers the command on the
clock edge half a period later (T0). With CL 3 it drives beat ``k`` from tAC
after its edge T0 + 2 + ``k`` and holds it until tOH after edge T0 + 3 + ``k``,
so beat 0 is captured four mem_clk edges after the READ leaves.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - clock-to-pad of an output register or the ODDRX1F (assumed)
     - 3.0 to 5.0 ns
   * - board delay, each way (assumed)
     - 0.3 to 0.7 ns
   * - SDRAM clock edge at the SDRAM
     - 5.0 + 3.3 to 5.7 = 8.3 to 10.7 ns
   * - command and write data at the SDRAM
     - 3.3 to 5.7 ns, changing again at 13.3 ns or later
   * - setup at the SDRAM (need 1.5 ns)
     - 8.3 - 5.7 = 2.6 ns
   * - hold at the SDRAM (need 1.0 ns)
     - 13.3 - 10.7 = 2.6 ns
   * - edge T0 + 2, which launches beat 0
     - 20.0 + 8.3 to 10.7 = 28.3 to 30.7 ns
   * - beat 0 valid at the FPGA pin
     - from 30.7 + 6.0 + 0.7 = 37.4 ns until 38.3 + 2.5 + 0.3 = 41.1 ns
   * - capture edge (mem_clk, four cycles after the READ leaves)
     - 40.0 ns
   * - input register setup and hold (assumed)
     - 0.5 ns, 0.5 ns
   * - read setup slack
     - 40.0 - 37.4 - 0.5 = 2.1 ns
   * - read hold slack
     - 41.1 - 40.0 - 0.5 = 0.6 ns

Each later beat is 10 ns later at both ends, so every beat has the same
slack. The SDRAM releases the bus by tHZ (6.0 ns, assumed) after edge
T0 + 10, which ends its last beat: 10.7 + 6.0 ns after the tenth mem_clk edge
from the READ's, 6.7 ns after the eleventh. A write starts at least 14 cycles
after a read, so its drivers turn on 13 edges after the READ's at the
earliest, plus 3.0 ns, which leaves 16.3 ns.

The hold side of the read capture is the tight one. If the routed figures of
the full image shrink it, the capture can move to mem_clk_shift (CLKOS3),
which the clock block provides and the store does not use yet.

Verification
------------

``make dstore-test`` builds ``tb/dstore/tb_dstore.sv`` with the store and the
SDRAM model (``tb/models/sdram/sdram_model.sv``, 128 rows per bank) and runs:

- random posts, releases and rejects with random stalls on every port,
- 64 posts, each released only after both copies are in SDRAM, so that
  every release reads SDRAM, with every word compared,
- reads of bank 3 handles released 4 to 8 cycles apart, once alone and once
  with posts written in between,
- read-after-write, every post released at once,
- a release behind 64 back-to-back posts, with its wait compared to an idle
  release,
- a mem reset alone in the middle of traffic with a request waiting when it
  ends,
- a flush and eng reset with work offered from the first cycle after it,
- an eng reset alone with reads outstanding,
- the free list run empty and refilled,
- the service time measurements above,
- 32 reads of the four banks in turn, each 8 cycles after the last with its
  ACTIVE inside the previous burst,
- 11 and then 40 reads of bank 2 handles, each READ 8 cycles after the last
  and in the other bank of the pair, at most 82 ns per read,
- releases of 16 just-posted handles between reads of older handles in banks
  1 to 3, with some served from the write queue and 90 ns per read at most,
- 80 reads of bank 0 and bank 1 handles while posts are written, at least 4
  of which must take the second copy past a write in the home bank,
- 48 posts each released 0 to 15 cycles after it, at least one of which
  must be served from the write queue between its two writes,
- 200 reads in turn, and 150 reads of bank 1 handles, with at least one
  refresh among them, at most 25 cycles from READ to READ around it,
- a mem reset and then an eng reset after 15 of 40 reads of bank 0 handles,
  with posts written meanwhile, and every handle then read back bank by
  bank, which reads both copies,
- a bitmap word given back with its bank-0 handles low and the other banks'
  handles high, whose next 16 allocations must step through the banks,
- a second mem stop while the controller waits to initialise,
- the model's verdict and the refresh count.

Every cycle it checks the release order and data, that no offered handle is
held, that no port transfers in reset or after a flush, and that no control
output is unknown. Every read start is also checked: a read waits in the
controller at most 8 cycles unless a refresh, a stop or the initialisation
falls in its wait, and a read from SDRAM of a handle with a queued entry
needs that entry's second write started. The SDRAM model's initial contents
differ from every posted descriptor, so a read of a copy that was never
written fails the data check. Every word of every release is compared, and
the run ends by checking that eight words were compared per read.

The SDRAM model drives beat ``k`` of a READ registered at edge T0 from tAC
after edge T0 + CL - 1 + ``k`` until tOH after edge T0 + CL + ``k``, unknown in
between, and releases the bus tHZ after the edge that ends the last beat,
with the figures of the timing table. Every change reaches the controller's
pins a round trip later (the SDRAM clock out and the data back). The bench
runs at both ends of the pin budget's round trip, 3.6 and 6.4 ns, in
Verilator on three seeds and its first phases in Icarus with four-state
values, so a word taken outside its valid window is unknown there. The
model flags any overlap of its drivers and the controller's, and drivers
turned on less than a clock after the bus release.

Planted faults, each a copy of the controller with one line changed, must
fail named phases on seed 1 (``tb/dstore/run_tests.py``). Among them:

.. list-table::
   :header-rows: 1

   * - planted fault
     - phases that must fail
     - seen failing
   * - the second copy is never read
     - 11 and 40 reads of one bank, reads while posts are written
     - 11 phases, with 140.5 ns per read of one bank and waits of 14
       cycles
   * - a queue hit is read from SDRAM once its first copy is written
     - release of a handle whose second copy is still queued
     - that phase, with SDRAM reads before the second write and wrong data
   * - the second copy is written to the first copy's row
     - 11 and 40 reads of one bank
     - 11 phases, with wrong data
   * - the read capture a cycle late (beat 0 taken five edges after the
       READ leaves)
     - the read-back of posted descriptors and both runs of reads of one
       bank, at both round trips
     - every read from SDRAM a word late

The model checks (``tb/dstore/model_check.py``) run the first two phases once
with each of these wrong settings and require the model to report the
matching check: tRCD, tRP, tRC with tRFC, tWR, tMRD, tRAS (burst length 1),
CAS latency, bus turnaround, refresh interval (the early and the latest
refresh both moved to 800 cycles), an access to a bank in the wrong state (a
copy of the controller with a shortened bank busy time) and DQ contention (a
copy with the drivers held on too long). The unmodified store must run with
no violation. The second phase is needed because the random first phase,
whose reads alternate between banks, shows no short tRP, no wrong bank state
and no bus fault.

A pack check of the store with its 57 pins placed on banks 0 and 1 (a
throw-away wrapper, nextpnr ``--pack-only``) put 48 output and input
registers and the ODDRX1F into the I/O cells, with no register left in the
fabric that carries ``syn_useioff``. Address bits 9, 11 and 12 and CKE are
constants.

``make dstore-ooc`` synthesizes the core and places and routes it out of
context (``--out-of-context --placer static``, eng_clk 67 MHz, mem_clk
133 MHz). On seed 1 it reaches 71.2 MHz on eng_clk and 150.8 MHz on mem_clk
(runs/out-of-context.rst). The eng_clk path is the free list's choice of word
into the bitmap read address. The mem_clk path runs from the request head
registers through the queue-hit compare and the start decision into the
command registers. nextpnr reports no hold figure out of context. The store's
size against its estimate is given under Resources by unit.

Not checked: the line coverage of the store's unit test on the present RTL,
the protocol's Murphi model with two copies (it treats a slot as one copy), the
pin timing of the full image, which nextpnr does not time, and the routed
bound on the request entry's path given under Read path
(runs/store-history.rst).
