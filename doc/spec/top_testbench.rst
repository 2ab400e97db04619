Top-level testbench
===================

The top-level testbench (``tb/top/tb_top.sv``) runs ``toe_top`` at its pins.
A model of the companion board drives the receive link and reads the
transmit link, a 25 MHz oscillator feeds the PLL, an SDRAM model sits on the
memory pins, and a model of the FT232H-class bridge chip plays a host's byte
stream into the USB pins. Every register access, including the domain resets
and the engine limits, goes through those pins. The ECP5 primitives are
the models in ``tb/models/ecp5``, except ODDRX1F, which is taken from the
store's unit testbench because that folder has none. The engine uses its FPGA
wrappers, so every table is a block RAM model.

The reference model is run on the messages the prototype accepted, and its
results are compared with what the partner received. We never look inside
the engine to decide a result. Internal nets are read only for the reset and
port checks below, and the engine's ingress and the transmit link's message
port are logged to place register counter accesses in the message stream
and to measure the latency monitor's offsets.

Partner model
-------------

``tb/models/partner/toe_partner.sv`` implements the link layer from the
specification alone: word framing and lane mapping, TRAIN and CHECK with the
rule for CHECK, the LINKUP handshake with sessions, CREDIT with ``ack`` and
``limit``, retention of every message until it is acknowledged, and the
rewind at link-up. Its framer uses the same word order as the prototype's
(message in progress, TRAIN, CREDIT, new message, LINKUP or CHECK, IDLE). It
sends a CREDIT whenever its ``ack`` or ``limit`` changes and after 64 words
without one.

Its transmitter drives the receive pins from an ideal 300 MHz clock, edge
aligned with the data, through one board delay per pin. Its receiver samples
the transmit pins 833 ps after each clock edge and finds words from the frame
lane alone. It is aligned after four good frame patterns and loses alignment
on any bad one, which drops a partial message and takes its link down.

The partner has a receive buffer (512 words by default) that it drains every
16 words. Its ``limit`` is the free space at link-up plus the words drained
since, as the link layer section requires.

.. list-table:: Knobs (plusargs, set per case by the runner)
   :header-rows: 1

   * - knob
     - effect
   * - ``delay0`` to ``delay9``
     - board delay of the clock, frame and data pins, 0 to 1,500 ps
   * - ``ppm``, ``ppm_end``, ``sweep_ns``
     - frequency offset of the partner's 300 MHz clock, swept linearly
       from ``ppm`` to ``ppm_end`` over ``sweep_ns``
   * - ``gap_percent``
     - chance that a word slot free for a new message carries IDLE instead
   * - ``buffer_words``, ``drain_interval``
     - receive buffer size and how often it is drained
   * - ``start_ns``
     - earliest start of the traffic after link-up, so that latency cases
       start after the 200 us SDRAM power-up wait

Events in the traffic file are comment lines starting with ``#@``, so the
file stays a valid ``.trf`` for the reference model. Each runs just before
the first transmission of the message after it.

.. list-table:: Events
   :header-rows: 1

   * - line
     - effect
   * - ``#@ stop W NS U``
     - stop the partner's clock before word ``W`` (1 to 3) of the next POST for
       ``NS`` ns, and require at least ``U`` unread words in the prototype's
       receive FIFO at that moment
   * - ``#@ withhold NS``
     - stop draining the receive buffer for ``NS`` ns, so the partner's
       ``limit`` stands still
   * - ``#@ withhold_until_blocked NS``
     - withhold until the partner has been held by the prototype's credits
       for ``NS`` ns
   * - ``#@ reset D NS``
     - the host writes bit ``D`` of the domain reset register (0x008, so the
       request is held for 32 ``usb_clk`` cycles) and keeps accesses queued
       across the reset (``D`` is ref, eng, mem, tx, rx or usb; ``NS`` is no
       longer used)
   * - ``#@ usb N``
     - the host file's block ``on N`` starts
   * - ``#@ wait NS``, ``#@ quiet NS``
     - hold the next message for ``NS`` ns, or until every message is
       acknowledged and nothing has arrived for ``NS`` ns
   * - ``#@ partner_reset NS``
     - after a quiet period, reset the partner: a new session, TRAIN for
       ``NS`` ns, then a new handshake
   * - ``#@ stale_linkup out|in N``
     - take the partner's link down, then replay ``N`` copies of a LINKUP
       with ``up`` set from the earlier attempt, towards the prototype
       (``out``) or into the partner's own link layer (``in``)

``GAP`` lines pace the traffic. Outside them two messages are offered per
engine cycle, as the traffic generator assumes for the full-load profile. A
message that an event held back shifts the schedule of every later one.

The partner sends INC, POST, READ and CANCEL lines of the traffic file. A
CANCEL line (``CANCEL <counter> <tag>``) becomes the one-word CANCEL message
(opcode 0xC, tag in [47:32], counter in [12:0]).

The partner writes three files. ``accepted.trf`` lists every message in the
order the prototype's ``ack`` covered it, with a marker at each new
prototype session. ``received.out`` holds every message received while up,
in the result format. A CANCELLED becomes a ``CXL`` line with its tag and
the commands removed ([27:16]), followed by a comment with its counter and
the time of its first bit at the pins. ``timing.txt`` holds the end time of
every transmission of every message.

Measured at the pins
~~~~~~~~~~~~~~~~~~~~

The last bit of a message is the end of bit time 7 of its last word on the
latest pin. The first bit of a RELEASE is the transmit clock edge at the pin
that starts bit time 0 of its header. A release's latency runs from the last
bit of its trigger's last transmission to the first bit of the RELEASE. The
trigger comes from the model: the n-th RELEASE received is the n-th release
of the model's output once the two streams match, and its trigger sequence
number, less ``seq_start``, is the trigger's position in the accepted stream.
Only INC-triggered releases are counted against the 2 us bound. Releases of
POSTs released at once are reported apart. Every release's payload, trigger
and latency go to ``latency.txt`` in the case's build folder.

The partner measures every run of words that the prototype sends from a
CREDIT, or a LINKUP with ``up`` set, to the next one. A run longer than 67
words (64, and three more while a CREDIT waits for a message in progress) is
an error. The watch stops at TRAIN, CHECK, a LINKUP with ``up`` clear, a loss
of the partner's word alignment and the partner's own reset, because the
prototype is then down or cannot be heard. Each case prints its longest run.

The n-th CANCELLED of a session answers the n-th CANCEL accepted in it,
because replies leave in sequence order. The time from the last bit of the
CANCEL at the receive pins to the first bit of its CANCELLED at the transmit
pins is measured the same way, and the case's largest is printed on its
result line. It contains any hold of the CANCEL.

Bridge chip model
-----------------

``tb/models/ft232h/ft232h_model.sv`` is an FT232H-class chip in 245
synchronous FIFO mode. It drives CLKOUT, RXF#, TXE# and D[7:0], samples RD#,
WR#, OE# and D[7:0] at each rising CLKOUT edge, keeps a queue of bytes for
the FPGA and a transmit buffer toward the host, and empties that buffer one
byte per CLKOUT period unless the host script pauses it. TXE# goes high while
the buffer is full. Every byte received is logged with its time.

The timing figures are those of the FT232H data sheet ("FT232H Single Channel
Hi-Speed USB to Multipurpose UART/FIFO IC", section FT245 Synchronous FIFO
Interface Mode Timing). We could not read that table here, so every figure
below except the clock is assumed and must be checked against it.

.. list-table:: Chip timing in the model
   :header-rows: 1

   * - figure
     - value
     - source
   * - CLKOUT period
     - 16.667 ns (60 MHz)
     - read (the requirements' 60 MHz)
   * - CLKOUT rising to RXF#, TXE# and read data
     - 7.15 ns (the maximum, used for every change)
     - assumed
   * - OE# low to read data driven
     - 7.15 ns
     - assumed
   * - OE# high to the bus released
     - 1 ns
     - assumed
   * - RD#, WR#, OE# and write data setup before CLKOUT
     - 8 ns
     - assumed
   * - the same, hold after CLKOUT
     - 0 ns
     - assumed
   * - transmit buffer toward the host
     - 1,024 bytes
     - assumed

Any of these is an error that fails the case:

- RD#, WR# or OE# (or the write data while WR# is low) different at the
  rising edge from its value 8 ns before it
- RD# low after RXF# was high at the two previous edges, or WR# low after
  TXE# was; the FPGA's I/O-cell flops answer a flag two edges after it
  changes, so one more strobe than that is allowed and is not a transfer
- a byte taken with OE# high at the edge or the one before
- WR# low with OE# low at the edge or the one before, or the bus holding a
  value other than the chip's own while the chip drives it
- an unknown strobe, or an unknown byte written

The model starts checking at the first edge where all three strobes are
high. ``stop NS`` in the host script holds CLKOUT low for ``NS`` ns and starts
it again.

Host library and host scripts
-----------------------------

``host/toe_host.py`` builds the bridge's commands and decodes its replies per
the interface document. It uses only the Python standard library. Its
``Host`` class drives any transport with ``write(bytes)`` and ``read(n)``, so
the same code can drive the real chip through a driver's byte stream. It
decodes trace entries (five words per entry) and gives the histogram bin of
a latency. ``ReplyParser`` cuts a byte stream into replies from the list of
commands sent, and raises ``ProtocolError`` on a reply code, status or command
echo that the contract does not allow, and ``Truncated`` on a stream that ends
inside a reply. ``host/test_toe_host.py`` tests it against a small fake bridge,
including a malformed and a truncated reply (``make toptb-host``, also part of
``toptb-quick``).

The testbench uses the library offline. A case may have a host file
``tests/cases/<case>.usb`` beside its traffic file, written by
``make_cases.py``. The runner (``tb/top/host_script.py``) turns it into the
chip model's byte script, and after the run it cuts the received log into
replies with ``ReplyParser`` and checks each against what its line expects.

.. list-table:: Host file lines
   :header-rows: 1

   * - line
     - effect
   * - ``write A V``, ``read A``
     - register write and read
   * - ``block A N``, ``port A N``
     - block read (0x03) and one-address block read (0x04)
   * - ``raw HEX reply=HEX``
     - bytes sent as they are, with the exact reply expected (none if
       ``reply`` is missing)
   * - ``repeat N line``
     - the line ``N`` times
   * - ``delay NS``, ``at NS``, ``quiet NS``, ``flush``
     - wait, wait until a time, wait until every byte is taken and nothing
       has come for ``NS``, wait until every byte is taken
   * - ``stop NS``, ``pause NS``
     - stop CLKOUT, stop emptying the transmit buffer
   * - ``resync N``
     - seven 0x00 bytes, then read until nothing has come for 100 us, as the
       interface document tells a host that has lost its place
   * - ``on N``
     - the lines below run at traffic event ``#@ usb N``

A line may add ``expect=V`` (a list for a block read), ``mask=M``,
``status=S`` (or ``S|S``, default 0), ``label=L`` for a case check, and
``optional`` for a reply that a reset of the bridge's own domain may drop or
cut. A cut reply makes the matcher skip to the next ``resync``, and the bytes
before it must be one cut reply followed by whole replies of the same read.

Every case starts with a preamble at 40 us, before the link is up: the
identity, the PLL lock bit, and the limits (0x028) written and read back. A
CFG line for the sequence start is written to 0x02C and loaded with an eng
reset requested in the same preamble, unless it is zero, the reset value. The
testbench forces no register.

Checking
--------

The runner (``tb/top/run.py``) splits both partner files at each new
prototype session and runs ``ref/toe_model.py`` on the CFG lines of the case
and the messages of each session. The trigger, stamp and sequence fields of
the result format are not on the wire, so they are written as zero in both
files before ``ref/compare.py`` compares them. The order of each stream is
still compared. The last session must match exactly. An earlier session
(before an eng reset) must give a prefix of each stream of the model run on
it and the next session together, because the old engine may have read
messages whose acknowledgement never left, and the partner sends those again
to the new session.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - made by
   * - results equal to the model on the accepted stream
     - runner, ``ref/compare.py``
   * - every RELEASE carries the header, threshold and payload of its own
       POST
     - runner
   * - the number of prototype sessions that carry traffic (1, or 2 with
       an eng reset), and exactly one number without traffic per eng reset,
       besides one at configuration that the bring-up order may give (LVDS
       link, Sessions and counts)
     - runner
   * - release latency at most 2 us at the pins (latency cases)
     - runner
   * - no ``ack`` covers a message that was not sent whole
     - partner
   * - no message words beyond the ``limit`` advertised since link-up
     - partner
   * - no engine-message or unknown opcode from the prototype, TRAIN and
       CHECK words carry their constants
     - partner
   * - after a clock stop, every message that ended 4 words (53 ns) or more
       before it is accepted, the message it cut is not, and the case's
       unread words were in the receive FIFO. The margin is the receive
       pipeline of the link section, 40 ns to the RAM write and one
       ``rx_sclk`` cycle to the commit.
     - partner
   * - every message sent is acknowledged, and the run ends (a deadlock is
       a time-out)
     - partner, testbench
   * - no SDRAM timing violation, and at least one refresh
     - SDRAM model, testbench
   * - no SDRAM command while the mem domain is in reset
     - testbench
   * - no ingress, descriptor, release, reply or handle transfer before
       ``init_done`` or in eng reset, and no egress transfer in eng reset
     - testbench
   * - every reset request asserts its domain's reset, the link goes down
       for ref, eng, tx and rx resets and stays up for mem and usb resets
     - testbench
   * - every reply through the bridge as its host line expects, nothing
       missing and nothing extra
     - runner, host library
   * - no bridge chip pin error (above)
     - bridge chip model
   * - the domain status register (0x004) shows the mem, tx, rx or eng domain
       in reset, and an eng register read ends with status 1 during an eng
       reset
     - runner
   * - a register access reaches the register bus after every eng reset,
       and the bridge reads a queued byte after every usb reset (the gap is
       printed)
     - testbench
   * - no sticky reset handshake time-out
     - testbench
   * - no unknown value on the SDRAM pins, transmit pins, USB strobes and
       LEDs once their domain has left reset, nor on the register file's
       outputs to the engine (``cfg_seq_start``, the limits, the ingress
       handshake) and the register and trace bus handshakes after the eng
       reset (four-state runs only)
     - testbench
   * - each trace capture armed at its planned message with the engine idle,
       and its banks equal to the model's window
     - runner
   * - every CANCELLED carries the tag and counter of the CANCEL it answers
     - runner
   * - the handles that the engine holds at the end of the run equal the
       commands stored in the model after the last session's stream, dead
       ones included (below)
     - testbench, runner
   * - no handle is taken while the engine holds it, or given back (by a
       release record or through ``df``) while it does not
     - testbench
   * - every RECLAIM record on a slice's trace lane 0 names a handle that the
       engine holds and whose descriptor write carried the record's counter
     - testbench
   * - the first engine message after each reset is a CANCEL, at least one
       CANCEL waited for hold steps, at least one RECLAIM record (cancel
       cases that ask for it)
     - runner
   * - every fall of a domain reset net is on a rising edge of its clock or
       with that clock stopped, never with an edge less than a period before
       and after it (the eng, mem and tx nets are let off while ``lock_ok``
       is low); each net's falls are counted and printed
     - testbench, runner (the counts must be present)
   * - a gearing divider's RST rises only with the domain's reset net low or
       the clock stopped; a single pulse of a clock that returns between
       STOP and RST is counted, not failed
     - testbench
   * - every stop of the partner's clock or of usb_clk is followed by the
       domain's recovery (monitor running and link up within 200 us, or
       ``usb_stopped`` low and the usb domain out of reset within 20 us),
       and as many stops recovered as the case makes
     - testbench, runner
   * - a reset requested just before a usb_clk stop ends within 3.56 us of
       the stop, while the clock is still stopped (``top_usb_stop_*``)
     - runner
   * - every partner clock stop shorter than a loss passes with no loss and
       the link up, and the loss count, framing error count and sticky bits
       0 and 1 read through the bridge are zero before the first stop and
       after the last, with the retrain count unchanged
       (``top_late_launch_stops``)
     - testbench, runner

A reset is requested by a register write, which the bridge holds for 32
``usb_clk`` cycles. The first clock edge after each reset ends meets traffic:
the partner sends without pause, the store's queues hold requests, and the
host script has register accesses queued in the chip model across the reset.
An access cannot be aimed at the first eng_clk cycle from the pins. The
testbench prints how many eng_clk cycles after the eng reset the first
access reached the register bus (9 to 29 in our runs), and how many
``usb_clk`` cycles after the usb reset the bridge lowered OE# (2 in
``top_reset_usb``).

The handle account is kept at the engine's ports. A handle is held from the
cycle ``hdl_take`` takes it for a POST until its release record passes the
release port or it comes back through ``df``, which carries the handles of
rejected POSTs and the handles that scrub steps reclaim. An eng reset clears
the account, as it clears the free list. A reclaimed handle that never
reaches ``df``, or a reclaim that the model does not make, leaves the count
at the end different from the model's stored commands, which is the only
place where reclaim shows before the free list runs dry. The testbench also
prints the CANCEL, hold step and RECLAIM counts and every CANCEL that waited
for hold steps, and with ``+trace_reclaim`` every RECLAIM record.

Counter accesses are placed in the message stream from the engine's ingress
port, which is where the interface document defines their order: the
testbench logs how many link messages the engine had taken when it took each
CTR_READ and CTR_WRITE, and the runner inserts the access there before it
runs the model. The value read back through the bridge is then compared with
the model's, so the RTL's own answer is never the reference.

The latency monitor is checked against the same log. For each release, the
cycle the engine took its trigger and the cycle the transmit link took the
RELEASE give the figure the monitor must have measured, so the sample count,
the maximum and the histogram must be equal. The receive offset (last bit of
the INC at the pins to the engine's ingress) and the transmit offset (RELEASE
taken to its first bit at the pins) are measured per release, and the
largest latency at the pins must lie within the monitor's maximum plus the
smallest and largest offsets and one cycle.

A trace capture holds the events seen on the engine's ports from the arm
on, and in ``top_trace`` the engine runs up to tens of microseconds behind the
link because the release path backs up. We therefore arm each capture at a
point the engine has reached and left idle:

- A ``#@ quiet 20000`` event before each ``#@ usb N`` holds the partner until
  every message is acknowledged and no message has arrived for 20 us, so the
  earlier releases have left the transmit pins.
- The host block reads the INC, POST, READ and release counts (0x040 to
  0x04C) and then writes the arm. The partner sends nothing during the
  40 us ``#@ wait`` that follows the event.
- The testbench logs, at the cycle the arm write reaches trace capture, how
  many link messages the engine had taken and how many release records had
  passed its release port (a ``T`` line in ``ingress.txt``).

The runner requires that the logged message count equals the messages before
the event in the traffic file, that the release records equal the model's
releases triggered before that point, that the four counts read through the
bridge equal the accepted stream's and the model's, and that the engine took
its last message at least 2 us before the arm. Without the quiet events these
checks fail on the PROBE, RELEASE and masked captures, which are armed up to
326 messages before the planned point.

The runner then runs ``ref/toe_trace.py``'s ``TracingEngine`` on the accepted
stream. The expected window of a capture is the model's lane events of the
messages the engine took after the arm and its release events after the
logged release records. Each bank is compared lane by lane (lane 0, lane 1,
release) with that window for its slice: kind, detail, counter, value and the
sequence number's low 24 bits, in order. The handle is not predicted. The
pre-trigger depth (40) is larger than the events before the trigger, so every
bank must start at the arm. The model's trigger (the n-th matching event)
must be in the bank that the status names, with the trigger time, at the
index that the bank gives as its first entry in or after the trigger cycle.

Cases
-----

The case files are ``tests/cases/top_*.trf``, written by
``tb/top/make_cases.py`` from directed patterns and ``ref/traffic.py``.

.. list-table::
   :header-rows: 1

   * - case
     - traffic and events
   * - ``top_smoke``
     - short mixed traffic with no event, also run on the synthesized netlist
   * - ``top_main``
     - uniform, hot, equal, immediate and reads profiles, credit withheld
       twice, 10% gaps, clock swept from +100 to -100 ppm, data lanes 400 ps
       either side of the frame lane, a partner reset at the end
   * - ``top_r7_clock_stop``
     - credits withheld until replies back up into the engine, then a clock
       stop mid-POST with unread words in the receive FIFO, and two more
       stops after retraining
   * - ``top_r3_post_burst``
     - 64 POSTs back to back and at once the trigger of the first, 64 more
       and the trigger of the last (its write still queued), 16 POSTs each
       followed by its trigger
   * - ``top_r8_tx_reset``
     - 100 releases from 20 INCs, tx reset 2.5 us into the burst
   * - ``top_r8_tx_reset_short``
     - the same at +80 ppm with a 533 ns reset request, which once let a
       word cut by the reset pass as whole
   * - ``top_s3_rx_reset``
     - 4,000 INCs on 64 counters, rx reset in the middle, every counter read
   * - ``top_s4_eng_reset``
     - uniform traffic with an eng reset in the middle
   * - ``top_s5_mem_reset``
     - POSTs released at once and stored, mem reset in the middle
   * - ``top_credit_spacing``
     - fan-out and chain limits 1,028, 300 POSTs on one counter and
       threshold, then their INC and nothing more, so that 300 RELEASEs leave
       while the prototype's ack and limit stay still
   * - ``top_s2_credit_deadlock``
     - credits withheld until the partner has been held by the prototype's
       credits for 5 us, with READs backing up the transmit side and INCs
       filling the receive FIFO
   * - ``top_s6_worst_burst``
     - full-load traffic with eight bursts of two triggers in consecutive
       INCs, each releasing ``fanout_limit`` commands
   * - ``top_s7_one_bank_burst``
     - the same triggers with every handle of every burst in one SDRAM bank
       (burst POSTs first, while every handle is free, each followed by
       three fillers); fails unless each burst's ten handles share a bank
   * - ``top_s8_count_walk_burst``, ``top_s9_replyfull_burst``,
       ``top_s10_walks_back_to_back``, ``top_s11_dense_walks``
     - full-load traffic with count walks placed around the triggers, as the
       release latency budget describes them (Check against the testbench);
       each checks its counts of status 3 and 5
   * - ``top_s12_chain_tail_triggers``, ``top_s13_false_filter_hits``
     - full-load traffic with runs of eight hot INCs in a row that walk full
       chains, releasing from their tails or nothing, as the release latency
       budget describes them (Check against the testbench); each checks its
       counts of status 3 and 5, and both are known misses of the 2 us bound
   * - ``top_reconfigure``
     - the prototype reconfigured in mid-traffic (every domain reset and its
       session and try number back at their configuration values) while the
       partner keeps its session state
   * - ``top_stale_aged``
     - LINKUP copies 16 and 17 link losses old, replayed in the handshake and
       while running
   * - ``top_stale_linkup``
     - six stale LINKUP replays, the last four back to back, so the link goes
       down and up twice quickly; at least six replays and at most 12 partner
       link losses are required
   * - ``top_reset_<domain>``
     - uniform traffic with a reset of one domain (ref, eng, mem, tx, rx,
       usb) in the middle, requested through the bridge
   * - ``top_reset_clock_edges``
     - light traffic while the partner's clock stops for 0.90 to 1.28 us in
       20 ns steps (10 ns in ``top_reset_clock_edges_full``, outside CI),
       each stop before the second or third word of a POST, and usb_clk
       stops for 1.95 to 2.35 us in 10 ns steps, each stop recovered before
       the next
   * - ``top_late_launch_stops``
     - the partner launching each bit 100 to 160 ps after its clock edge
       (frame and data pins that far behind the clock pin, 151 ps on the
       frame lane and data lane 5), and its clock stopped for 0.20 to
       0.80 us in 50 ns steps before word 1 or word 3 of every fourth POST.
       Each of the 104 POSTs is stored and released by later INCs, and
       bytes 6 and 7 of its first payload word differ in four bits or more.
       A bit still in the delay line at a stop would be overwritten by the
       next one, which changes bit 53 of the header or byte 6 of that
       payload word (LVDS link, Training and alignment).
   * - ``top_usb_stop_mem``, ``top_usb_stop_ref``
     - a mem or ref reset request written to 0x008, and usb_clk stopped
       250 ns later for 100 us, inside the bridge's hold of the request,
       with INCs releasing stored commands throughout; after the stop the
       host resynchronizes and reads the error counts (cleared by the usb
       reset), the limits (defaults after the ref reset) and 0x004
   * - ``top_registers``
     - full-load traffic while every writable register gets four patterns
       and its reset value back, every read-only register is read, and the
       INC, POST, READ and release counts are compared with the pins (the
       limits get their patterns before the traffic, because a change would
       alter the engine's results)
   * - ``top_bridge``
     - an unknown command byte, a truncated command (status 5 after 68 us), a
       block read meeting an address with no register, ``usb_clk`` stopped
       for 5 us after the first two bytes of a write, three no-operation
       bytes and four reads queued while the usb domain is in reset after
       it, the bridge error counts
       cleared by that reset, and 2,400 bytes of replies while the host
       stops reading, so TXE# goes high
   * - ``top_trace``
     - five captures during paced traffic from 260 us on, each armed after a
       quiet period: triggers on POST, PROBE (counter 0x455), APPEND and
       RELEASE, and a PROBE on counter 0x901 under mask 0x1FF3 with an
       occurrence count of 3 among decoys, each read out while the engine
       runs
   * - ``top_counter_write``
     - CTR_WRITE of 1000 to a counter among back-to-back INCs of it, with
       pending thresholds below and above, a second start that may meet
       ``busy``, then a CTR_READ
   * - ``top_latency``
     - latency monitor cleared, 120 us of full-load traffic, then the
       maximum, sample count and histogram read through the bridge
   * - ``top_cancel_hot``
     - four stretches of full-load traffic, each with its own hot counter at
       25 M INCs per second holding commands in ways and a chain, cancelled
       once among INCs and POSTs of it one message either side: INC CANCEL
       INC, POST CANCEL POST (a removed threshold posted again), POST CANCEL
       and three INCs, INC CANCEL POST; each INC before the CANCEL releases a
       command; 2 us bound
   * - ``top_cancel_chain``
     - one bucket of slice 1 with four counters in its ways and a chain whose
       appends each bring a new key bit; X cancelled among the appends, W
       cancelled right behind an INC whose full walk of the bucket runs and
       posted again at a removed threshold at once (status 5, the walk's
       debt) and later (stored and released), and an INC that walks the
       bucket while the scrubber is in its chain phase
   * - ``top_cancel_overflow``
     - slice 2's overflow pool exhausted by 66 full chains of eight counters,
       four of them cancelled while it is empty, appends rejected with status
       2 while the dead entries hold the pool, and stored again after 6,000
       messages of reclaim
   * - ``top_cancel_repeat``
     - three CANCELs of one counter with a POST between each, then seven
       CANCELs of other counters of slice 3 back to back, faster than
       reclaim, so CANCELs wait for hold steps; the largest CANCEL to
       CANCELLED time is the hold at the pins
   * - ``top_cancel_c3``
     - the design review's C3: eight buckets each with three live ways, a way
       of the hot counter and 16 chain entries of a cancelled counter, then
       the hot counter's eight INCs at 25 M per second; 2 us bound, and the
       worst release latency is on the result line
   * - ``top_cancel_reset_<domain>``, ``top_cancel_clock_stop``
     - eight counters holding commands, uniform traffic, then a stretch of
       1,500 CANCELs with a reset of one domain at its start, so CANCELs are
       in flight at the reset and the first engine message after it is a
       CANCEL; each holder is posted again and cancelled once in the
       stretch, so CANCELs remove commands after the reset too; the clock
       stop case stops the clock before word 2 of a POST inside such a
       stretch
   * - ``top_cancel_trace``
     - trace captures triggered on a CANCEL and on the first RECLAIM after a
       second CANCEL whose commands sit in the buckets just ahead of the
       scrubber, read out during traffic as in ``top_trace``
   * - ``top_cancel_random``
     - the generator's cancel profile (3,000 messages), then its hot profile
       with a CANCEL about every 40 messages (2,000)

Every case also checks that the receive FIFO's committed-message count,
which crosses to eng_clk in Gray code, moves by at most one bit per rx_sclk
cycle outside a FIFO clear. A binary count in its place fails at the second
commit.

Planted faults
--------------

``run.py --faults`` runs each fault below and fails unless its case fails.
The cancel cases were each seen to fail on faults planted in copies of the
RTL, listed after this table.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - caught by
   * - the first POST left out of the accepted stream
     - ``top_main``
     - model compare
   * - the first message recorded twice in the accepted stream
     - ``top_s3_rx_reset``
     - model compare
   * - one field of the expected file changed
     - ``top_r3_post_burst``
     - model compare
   * - every second CREDIT or LINKUP from the prototype ignored by the
       partner
     - ``top_smoke``
     - CREDIT spacing check
   * - the cut message required as accepted
     - ``top_r7_clock_stop``
     - clock stop check
   * - the credit limit checked 64 words short
     - ``top_s2_credit_deadlock``
     - overrun check
   * - credits never granted again
     - ``top_s2_credit_deadlock``
     - time-out
   * - a READ to an idle SDRAM bank forced on the pins
     - ``top_reset_usb``
     - SDRAM model
   * - ``init_done`` forced low during traffic
     - ``top_main``
     - port check
   * - bit 4 of the second byte from the bridge flipped in the chip model
     - ``top_smoke``
     - reply check
   * - the chip model drives the bus whatever OE# says
     - ``top_smoke``
     - reply check
   * - OE# forced low 4 ns before a CLKOUT edge
     - ``top_smoke``
     - chip setup check
   * - RD# and OE# forced low for three cycles with RXF# high
     - ``top_smoke``
     - chip protocol check
   * - the INC count expected one higher
     - ``top_registers``
     - count check
   * - the counter write placed one message later in the model
     - ``top_counter_write``
     - model compare
   * - the histogram expected with a bin shift of 3
     - ``top_latency``
     - latency check
   * - the host writes the rx bit for a mem reset event
     - ``top_reset_mem``
     - reset check
   * - the detail field of one event in the first capture's expected window
       changed
     - ``top_trace``
     - trace comparison

Each cancel case was run on three copies of the RTL, each with one fault
(``run.py --rtl DIR`` with ``BUILD`` set to a folder of its own):

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - cancel cases that fail
     - caught by
   * - CANCELLED's removed field sent as zero (``toe_egress``)
     - every one
     - model compare
   * - reclaimed handles dropped instead of returned through ``df``
       (``toe_arbiter``)
     - every one but ``top_cancel_c3``, whose run ends before the scrubber
       reaches its dead entries
     - handle account
   * - CANCEL not among the receiver's engine opcodes (``toe_link_rx_word``)
     - every one
     - model compare

The unknown-value check was seen to fail in Icarus with ``led_heartbeat``
forced to X (``+fault=unknown_output``). Its check of the register file's
outputs was seen to fail on the register file before its kept-register
synchronizer started from its configuration value, where it reports
``cfg_seq_start`` and both limits unknown from the end of the first eng reset
(runs/top-level.rst).

Full-load run
-------------

``make toptb-full`` drives 10 ms of the generator's full-load profile (seed 1,
520,000 messages) through the pins, with the partner's clock swept from +100
to -100 ppm and the lanes skewed as in ``top_main``. Every check of the cases
above applies, and so does the 2 us bound. The runner writes its report to
``build/toptb/full.txt``, starting with the command and the tree it ran on.
The run fails if the report lacks any of the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - taken from
   * - INC, hot counter INC and POST rates
     - the accepted stream, over the span from the first to the last message
       at the receive pins
   * - RELEASE rate from the first to the last release
     - the transmit pins
   * - POSTs accepted
     - the accepted stream
   * - COMPLETIONs by status: 0 stored, 1 released at post, 2 to 5 rejected
     - the transmit pins
   * - RELEASEs
     - the transmit pins
   * - commands pending before and after the traffic
     - the model's tables after it has run the accepted stream
   * - commands pending at the pins
     - COMPLETIONs with status 0 less RELEASEs of stored commands, counted
       in the order the records arrive
   * - steady window, with the RELEASE and POST rates over it
     - the transmit and receive pins, by the rule below
   * - release latency count, maximum, mean, count over 2 us and histogram
     - the pins, as for every case

``make toptb-full-cancel`` runs the same traffic with CANCELs placed at the
stated cancel rate (generator option ``--cancel-rate``) and writes
``build/toptb/full_cancel.txt``. Its report adds the CANCELs accepted and
placed, the CANCELLED replies and the commands they removed, the longest
CANCEL to CANCELLED time, the hold steps and the RECLAIM records, and the
balance below counts the removed commands. A CANCEL that waits for hold
steps fails the run, because the stated rate allows none. The RELEASE rate
is judged on RELEASEs alone.

Accounting
~~~~~~~~~~

The n-th COMPLETION at the pins must carry the tag of the n-th accepted POST,
and there must be exactly one COMPLETION per POST. Each RELEASE is matched to
its POST by its payload, and that POST must have status 0 or 1 and no earlier
RELEASE. A status other than 0 to 5 fails the run. The counts must then
balance::

    accepted = released + pending after - pending before + rejected + removed

with the pending counts taken from the model (live commands only) and the
removed count from the CANCELLED replies at the pins, which also lower the
pending count at the pins. The count at the pins after the
last record must also equal the model's change, so a lost or extra record on
either side of the link is caught by at least one of the two.

Steady window
~~~~~~~~~~~~~

Half of the profile's POSTs go to a counter of the spread traffic, one or two
increments ahead. Each such counter sees 25 M / 8,191, about 3,050 INCs per
second, so those commands wait about 0.49 ms on average and about 490 are
pending at any time. The pending count therefore climbs from zero over the
first 2 ms, and a release rate taken from the first release to the last
falls short of the POST rate by the commands still pending at the end (481 in
10 ms, so 1.95 M/s).

The release rate is therefore also taken over a window in which the pending
count is steady:

- The window closes at the last RELEASE whose first bit is no later than the
  last bit of the last message at the receive pins.
- It opens at the first RELEASE after which the pending count at the pins has
  reached the count at the closing RELEASE.

The run fails if the window is shorter than half of the traffic's span, which
happens when the pending count keeps growing because releases fall behind the
posts. It also fails if the RELEASE rate over the window, shown to two
decimals, is below 2.00 M/s.

``python3 tb/top/run.py --recount DIR`` repeats the accounting and the window
on a finished run's folder without simulating, and exits with 1 on any
failure.

Runs
----

.. list-table::
   :header-rows: 1

   * - target
     - what runs
   * - ``make toptb-quick``
     - the host library's unit tests, every case above in Verilator, in
       parallel, then the planted faults (CI)
   * - ``make toptb-host``
     - the host library's unit tests alone
   * - ``make toptb-full``
     - 10 ms of the full-load profile, with rates, the POST and RELEASE
       accounting, the steady window and the latency histogram in
       ``build/toptb/full.txt`` (about 5 minutes)
   * - ``make toptb-icarus``
     - ``top_reset_usb`` four-state in Icarus
   * - ``make toptb-coverage``
     - every case with Verilator line coverage, per RTL file in
       ``build/toptb/coverage.txt``, failing below 90%
   * - ``make toptb-netlist``
     - ``top_smoke`` on the netlist that ``synth_ecp5`` makes of the whole
       top, with the installed ECP5 cell library
   * - ``make toptb-cases``
     - rewrites the case files (``make_cases.py --group release`` or
       ``--group cancel`` writes one group, ``--out DIR`` elsewhere)
   * - ``python3 tb/top/run.py --group cancel``
     - the cancel cases, which are not yet in the CI set
   * - ``python3 tb/top/run.py --group late``
     - ``top_late_launch_stops`` on four more traffic seeds, each with its
       own clock pin delay and lane order, and 122 stops in 10 ns steps
       (outside CI, about 40 s on four jobs)

The runner prints one line per case and ends with ``N passed, N failed``. It
exits with zero only when every failing case is listed in
``tests/known_misses.txt`` and no listed case passes. It writes to
``$BUILD/toptb``, where ``BUILD`` comes from the environment (as a make
command line sets it) and defaults to ``build``. ``--rtl DIR`` runs the
cases on another copy of the RTL, such as one with a planted fault, and
needs a ``BUILD`` of its own because the simulator is rebuilt for it.

On the netlist only the pin-level checks apply: the model comparison, the
partner's checks, the SDRAM model, the bridge chip model and the replies to
the host preamble. The reset and port checks read nets inside the top, which
synthesis flattens and renames, so they are left out, and so is the SDRAM
model's contention check, which needs the store's driver enable. The ECP5
block RAM models lack the pin inversion and initial value parameters that
synthesis writes. The runner drops them from its copy of the netlist and
stops if any of them is not the default.

The runner takes the installed cell library less every cell that
``tb/models/ecp5`` models, and that folder has a ``TRELLIS_IO`` model of its
own, because the installed one tests ``T`` against z and Verilator refuses it
as a tristate at the top-level pins (the bridge's data pins). The netlist's
C++ is compiled at -O0, because at -O2 it takes hours on three cores.

Results
-------

At commit 6ada8a1 (runs/top-level.rst):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make toptb-quick``
     - 27 passed, 0 failed, all 17 planted faults caught
   * - ``make toptb-coverage``
     - 98.2% of 3,228 lines, every case passing
   * - ``make toptb-netlist``
     - ``top_smoke`` passes on the synthesized netlist (46 releases, maximum
       1,018 ns)
   * - ``make toptb-icarus``
     - ``top_reset_usb`` passes four-state, no unknown control output after
       reset

``make toptb-full`` passes on the working tree of 878464f: 20,000 POSTs
accepted, 19,519 released, 481 pending at the end and none rejected, a
RELEASE rate of 2.00 M/s over the steady window (1.95 M/s from the first
release to the last), and release latency at most 1,063 ns, mean 668 ns,
none over 2 us. The worst-burst cases at commit b87e67c are in the release
latency budget (Check against the testbench).

The latency monitor's fixed offsets, measured per release in
``top_latency``, are 98 to 138 ns from the last bit of the INC at the
receive pins to the engine's ingress, and 40 to 60 ns from the RELEASE
taken by the transmit link to its first bit at the transmit pins. The largest
latency at the pins was 792 ns, inside the 778 to 858 ns that the monitor's
maximum and those offsets allow. Results of earlier trees are in
runs/top-level.rst.

With the RTL of 0794672, ``top_late_launch_stops`` passes (26 stops with no
loss and the link up, 104 releases, retrain count 1 before the stops and
after them), and so do the four cases of ``--group late`` (122 stops and 488
releases each). The same cases fail with the training of release 1.4
(runs/late-launch.rst).

Cancel cases
~~~~~~~~~~~~

The cancel cases are run with ``run.py --group cancel`` and are not part of
``make toptb-quick``. On the working tree of 2d57df8 all 14 pass.

.. list-table::
   :header-rows: 1

   * - case
     - figures at the pins and ports
   * - ``top_cancel_hot``
     - release latency at most 805 ns over 193 INC-triggered releases,
       CANCEL to CANCELLED at most 458 ns
   * - ``top_cancel_c3``
     - the eight releases at most 885 ns after their INCs (mean 743 ns)
   * - ``top_cancel_repeat``
     - 8 of 10 CANCELs after 1,623 hold steps, CANCEL to CANCELLED at most
       195,485 ns
   * - ``top_cancel_overflow``
     - 2 of 4 CANCELs after 1,523 hold steps, 324 RECLAIM records, CANCEL to
       CANCELLED at most 246,118 ns
   * - ``top_cancel_reset_<domain>``
     - the first engine message after each reset a CANCEL, 0 (mem, usb) to
       2,839 (ref) eng_clk cycles after the reset ended
   * - ``top_cancel_random``
     - 404 releases, 82 CANCELLED, 59 CANCELs after 8,882 hold steps

In these runs the hold steps and RECLAIM records that the testbench counted
were equal to the model's in ``top_cancel_random``, ``top_cancel_repeat``,
``top_cancel_reset_mem`` and ``top_cancel_overflow``. That was compared by
hand, and the runner does not check it.

Before the model took the dead table of two entries that the specification
gives, it kept four. The handle account then failed in nine of these cases,
``top_cancel_overflow`` differed from the model after its third CANCEL,
which the engine held for hold steps and the model did not, and the RECLAIM
capture of ``top_cancel_trace`` missed the model's trigger. The cases
passed once the model kept two entries.

Limits
------

- The partner's clock stops only at word boundaries, between two words of a
  message or before its first.
- A partner reset is made only after a quiet period. Without one, the
  prototype may resend a message the partner accepted but had not yet
  acknowledged, which the link layer allows and the model comparison would
  report as a duplicate.
- The prototype's own oscillator is exact. Drift comes only from the
  partner's clock.
- The unknown-value check is made only in the Icarus run, one case long.
- Reclaim shows at the pins only through the handle account, the trace
  captures and, once the pool or the free list runs dry, the statuses. The
  account is kept from the engine's ports, so it is not made on the netlist.
- The reset and clock stop cases cannot aim a CANCEL at the first cycle
  after a reset from the pins. They surround the reset with CANCELs and
  check that the first message the engine took after it was one.
- The chip model's timing figures are assumed until they are checked
  against the data sheet's table.
- The bridge's status 2 (a counter access started while one is busy) has not
  been seen at the pins: the first access finished before the second start
  arrived.
- A host script cannot poll, so each case waits fixed times (trace captures
  50 us, counter accesses 3 us) and reads the status it expects. The trace
  arms rely on the partner's quiet period instead, and the runner checks
  where each arm landed.
