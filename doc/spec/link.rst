LVDS link
=========

The link unit (``toe_link``) carries the link layer over ten LVDS pairs in each
direction. It contains the gearing of both directions, lane training and word
alignment, the receive FIFO into the engine's clock, the transmit queue that
keeps every message until the partner acknowledges it, and the link-up
handshake. It never touches the engine. A clock loss or a reset of a link
domain costs time and retransmission, never a message.

We split it into ``toe_link_rx_phy`` and ``toe_link_tx_phy`` (the primitives)
and ``toe_link_core`` (everything above them), so the core can be timed out of
context.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - logic in the unit
   * - ``rx_sclk``
     - 150 MHz
     - receive clock pin, ECLKBRIDGECS, ECLKSYNCB, CLKDIVF divide by 2
     - training, word alignment, link-word decode, receive FIFO write
   * - ``tx_sclk``
     - 150 MHz
     - ``tx_eclk_raw`` (PLL CLKOP), ECLKBRIDGECS, ECLKSYNCB, CLKDIVF divide by 2
     - word framer, transmit FIFO read
   * - ``eng_clk``
     - 50 MHz
     - port
     - receive FIFO read, transmit queue, link control, status
   * - ``ref_clk``
     - 25 MHz
     - port
     - clock-loss monitor, gearing start-up of both directions

The receive lanes span banks 6 and 7 and the transmit lanes banks 2 and 3, so
each edge clock enters through an ECLKBRIDGECS (CLK0 used, CLK1 open, SEL low)
whose ECLKSYNCB then drives the edge clocks of both banks. nextpnr places an
ECLKSYNCB fed by a bridge at the bridge, and cannot route a constant to CLK1,
which is why CLK1 is left open. The primitives come from Yosys's
``cells_bb.v``, which ``read_slang`` must be given with the RTL.

Lane mapping
------------

A 64-bit word takes eight bit times. Bit time ``t`` of lane ``L`` carries word
bit ``8t + L``, byte 0 first, and the frame lane is high for bit times 0 to 3.
An x2 gearing cell moves four bit times per 150 MHz cycle, so a word takes two
cycles.

.. list-table::
   :header-rows: 1

   * - pins
     - lane
     - cycle 1 of a word (D0 to D3 or Q0 to Q3)
     - cycle 2
   * - ``rx_data[L]``, ``tx_data[L]``
     - L (0 to 7)
     - word bits L, 8+L, 16+L, 24+L
     - word bits 32+L, 40+L, 48+L, 56+L
   * - ``rx_frame``, ``tx_frame``
     - 8
     - 1111
     - 0000
   * - ``tx_clk``
     - 9
     - 1010
     - 1010

D0 and Q0 are the first bit in time. The forwarded clock is an ODDRX2F sending
1010, so it is edge-aligned with the data and rises at the start of every even
bit time. Inside the core a lane's four bits travel as a nibble, lane ``L`` in
bits ``[4L+3:4L]`` of a 36-bit bus, oldest bit lowest.

Gearing start-up
----------------

Each direction's ECLKSYNCB, CLKDIVF and DDR cells are started from
``ref_clk`` in this order: stop the edge clock, hold the divider and every
DDR cell of the group in reset, release the reset while the edge clock is
stopped, then restart the edge clock. All cells then see the same first edge
and agree on the word phase. The Lattice technical note *ECP5 and ECP5-5G
High-Speed I/O Interface* describes the start-up of its generic x2 interfaces
and lists these cells in its section High-Speed I/O Interface Building Blocks.
Only the note's contents page was read here, so the order above is the one our
gearing models need, and it was not checked against the note's text.

.. list-table::
   :header-rows: 1

   * - step
     - STOP
     - RST (CLKDIVF, IDDRX2F, ODDRX2F)
     - duration
   * - reset
     - 1
     - 1 from the second cycle
     - 8 ``ref_clk`` cycles (320 ns)
   * - release
     - 1
     - 0
     - 8 cycles
   * - start
     - 0
     - 0
     - 8 cycles, then ready
   * - run
     - 0
     - 0
     - until the next restart

STOP and RST are driven by ref_clk flops, one cycle behind the step, and
RST follows STOP by a cycle so that the edge clock has stopped when the
divider's reset rises. A start-up that is itself reset (``ref_rst_n``) sets
both at once. From the second cycle of RST the start-up raises its clear,
the only signal that may clear the rx or tx reset net at once (Clocks and
resets, Registers kept across a reset).

The transmit sequence runs after ``tx_rst_n`` rises. The logic on ``tx_sclk``
leaves reset only when the sequence is ready. The receive sequence is run by
the clock monitor, below. ALIGNWD of CLKDIVF and IDDRX2F is tied low, because
word alignment is done in the fabric.

Training and alignment
----------------------

Every frame and data lane has a DELAYF (128 taps of about 25 ps, 3.2 ns in
all, about 1.9 bit times) ahead of its IDDRX2F. The training runs on
``rx_sclk`` after every rx reset and after every loss of alignment.

1. All taps are loaded to 0 and swept together from 0 to 127. At each tap we
   wait 6 cycles for the delay and the gearing to settle and watch 16 cycles
   (eight words).
2. First sweep, frame lane. A tap is good when every nibble is one of the
   eight rotations of 11110000 and is the complement of the one before. A run
   of 8 good taps (200 ps) or more is an eye. With no eye the sweep repeats.
3. Second sweep, data lanes. A tap is good when the lane's nibbles repeat every
   two cycles and are not all equal, which any repeated word gives. When a
   data lane is not good at tap 0, or not good at a tap after being good at
   the one before, the tap is watched a second time, starting 64 cycles after
   the first watch ends. A lane is then good at the tap when either watch
   finds it good. A run of 8 good taps or more is an eye. A data lane with
   no eye takes the frame lane's tap and fails the lane check.
4. All taps are loaded to 0 again and each lane is stepped up to its tap.
5. Word alignment: the frame lane's last twelve bits are compared with
   11110000 at the four bit offsets. An offset that matches on five
   consecutive words is taken for every lane. If none is found within 256
   cycles the training starts again.
6. Lane check (below). The receiver is aligned only once the check passes.

Every lane, frame and data alike, takes the centre of the eye whose centre
is nearest tap 33 (``NEAR_TAP``), whether or not an end of the range cuts
it, among the eyes centred at or below tap 69 (``LAST_CENTRE``). Of two
eyes at the same distance the first one met wins. A cut eye's centre is the
centre of the taps inside the range. A data lane with no such eye takes the
frame lane's tap and fails the lane check, and a frame lane with none
repeats its sweep.

The rule keeps every bit within a bit time of the clock edge that launched
it. A bit travels from the partner's pins through the DELAYF while the
clock edges travel through the edge clock tree, and the IDDRX2F takes it at
the first edge that finds it settled. When the bit arrives less than a bit
after its own edge (between 0 and 1,667 ps at the IDDRX2F), the next edge
takes it, and when it arrives before its own edge, that edge takes it. A
later arrival leaves it to the second edge or later. While the clock runs
that is only a fixed latency, which the word alignment absorbs. But when the
partner stops its clock after an edge, it holds the bit that edge launched
on the pin, and a bit still in the delay line behind it is overwritten
before any edge can take it. The link carries on through a stop shorter
than a loss (Clock loss), so the word before the stop would be changed and
committed.

At tap 0 a lane whose pins and paths match arrives 0 ps after its edge,
and the next edge's eye is then centred at tap 33. The eye of the second
edge lies a bit (66.7 taps) further up, above tap 69 for every arrival up to
+770 ps, so it is never taken, even when the next edge's eye is too narrow
for 8 taps at the lane's phase or is split by a change of the partner's
word. The lane then has no eye and the link stays down, which is safe. The
pin timing budget (Capture within a bit) derives the range of arrivals over
which the eye taken belongs to the bit's own edge or the next one, and shows
that the budget's lanes lie inside it.

Aligned, every word's frame bits are checked. One mismatch drops the alignment
and any partial message and starts a new training, which the eng side counts
in ``retrain_count``.

Two lanes may be taken one edge apart, one at its own edge and the other at
the next, so a data lane can be a bit early or late against the frame lane.
The lane check finds this and takes the bit back.

The partner's word can change while we sweep the data lanes. It goes from
TRAIN to CHECK when its receiver aligns, back to TRAIN when it retrains, and
to TRAIN and back around its eng reset. A watch that contains the change
sees no repeat on the lanes whose bits differ, so a single change inside an
eye would split it, and the lane could take the centre of one part with a
few taps of margin in place of 12. A single change falls in at most one of
the two watches, and the other one then judges every lane. A lane that
passed the first watch keeps that pass, because a change inside the second
watch of a tap watched twice for another lane's eye edge would otherwise
fail it. Two changes defeat it only when they are 64 to 96 cycles apart, and
the two changes around an eng reset are at least the reset's 0.8 us (120
cycles) apart. A change at the first tap of an eye shortens the run by one
tap. The frame sweep needs no second watch, because the frame pattern is the
same in every word.

A reset of the partner's transmitter is not a change of word. Done as ours,
it stops the partner's clock for at least 1.3 us (the last 17 of the reset's
20 ref cycles and the first 16 of the gearing restart), which our monitor
takes for a clock loss, so the training starts again.

Each second watch adds 80 cycles. A clean eye edge costs one for each eye
that ends inside the range, at most two per lane, and tap 0 costs one more.
The data sweep therefore grows by 240 cycles (1.6 us) when the lanes' eyes
end at the same taps and by at most 17 x 80 = 1,360 cycles (9.1 us).

Lane check
~~~~~~~~~~

The sweep accepts any repeated word, but the check needs a known one. TRAIN
and CHECK words (``TRAIN_WORD`` and ``CHECK_WORD`` in ``toe_pkg``) carry the
same pattern on every data lane, and the link layer has the partner send
nothing else while our receiver trains (link-layer section, Link-up).

.. list-table::
   :header-rows: 1

   * - word
     - value
     - bit times 0 to 7 on each lane
   * - TRAIN
     - ``0xFF00_FF00_FFFF_0000``
     - 00110101
   * - CHECK
     - ``0xEF00_FF00_FFFF_0000``
     - 00110101, and 00110100 on lane 4

Bit time 7 of lanes 4 to 7 is the opcode, which differs between the two
words, so the check compares bit times 0 to 6 of every lane (word bits 0 to
55). Shifted by one to seven bits either way, the pattern differs from
itself in at least three of these seven bit times, whatever bit time 7 of
each word holds. A lane that is in place, one bit early or one bit late
therefore matches in exactly one of the three positions below, and a lane two
to six bits off, or stuck, matches in none. A lane whose eye is narrower
than 8 taps can still match at the frame lane's tap, so a lane with no run
fails the check whatever it shows.

The word aligner keeps each lane's last twelve bits, oldest in bit 0, and a
word at offset ``k`` takes bit time ``t`` of a lane from bit ``1 + k + t``. We
extend each data lane by one bit at the top, the oldest bit of the nibble
arriving in the same cycle (``nibbles[4L]``), which gives 13 bits numbered 0
to 12. A lane with slip ``s`` (-1 early, 0, +1 late) takes bit time ``t``
from bit ``1 + k + s + t`` of these 13 bits, which lies between 0 and 12 for
every offset and slip.

1. The check starts at the edge at which the word alignment is found, with
   the next word. It looks at each word whose frame bits match, the words
   that an aligned receiver would decode. A word whose frame bits do not
   match starts a new training, as it does when aligned. The 256-cycle limit
   of step 5 does not run during the check.
2. An attempt takes 32 consecutive words (64 cycles, 427 ns). For every data
   lane and each of the slips -1, 0 and +1, a flag starts set and is cleared
   by the first word whose bit times 0 to 6 in that position differ from the
   pattern. The three flags of a lane that had no run in the sweep start
   clear.
3. At the end of an attempt each data lane takes slip 0 if its flag for 0 is
   still set, and otherwise -1 or +1, whichever flag is set. If every data
   lane has a slip, the check passes. The receiver becomes aligned and the
   slips are registered at the same edge, before the next word is taken, so
   that word is the first one decoded and it already uses them.
4. If any data lane has no flag set, the attempt fails, the lanes without a
   flag are recorded, and the next attempt starts with the next word. After
   the fourth failed attempt of a training the training starts again and
   ``lane_check_failures`` steps by one.

With its slip in place, a lane one bit late takes bit time 7 from the nibble
arriving in the word's last cycle, at the same time as the frame lane's bit
time 0 of the next word. A lane one bit early takes bit time 0 from the
oldest bit of the register, which arrived with the frame lane's bit time 7
of the previous word. The word is taken in the same cycle either way, so a
slip adds no latency. The slips return to 0 when a training starts, and the
recorded lanes are cleared by a passing check and by an rx reset.

The check is built while ``LANE_CHECK`` in ``toe_link_pkg`` is 1, which it
is in the design. With 0, which only a testbench copy uses (Verification),
the receiver is aligned once the word alignment is found, and every slip
stays 0.

A data lane that fails every attempt, because it had no run, is stuck, or is
two or more bits off, keeps the receiver from aligning. The training then
repeats every 53 to 62 us, ``lane_check_failures`` steps each time,
``lane_state`` shows the lane in bits [23:16], and ``rx_aligned``,
``link_up`` and ``retrain_count`` do not move. Our transmitter sends TRAIN
all along, so the partner stays down as well and no message moves either
way. Messages queued on both sides are kept, and the engine is not touched.
Two bits off needs a lane outside the range of the pin timing budget
(Capture within a bit).

.. list-table:: Training time
   :header-rows: 1

   * - step
     - cycles of ``rx_sclk``
     - time
   * - two sweeps of 128 taps at 29 cycles a tap
     - 7,424
     - 49.5 us
   * - second watches in the data sweep, up to 17 of 80 cycles
     - 0 to 1,360
     - 0 to 9.1 us
   * - loading the taps (127 steps of 2 cycles)
     - 254 + 4
     - 1.7 us
   * - word alignment
     - about 12
     - 0.1 us
   * - lane check, one to four attempts of 32 words
     - 64 to 256
     - 0.4 to 1.7 us

Receive path
------------

On ``rx_sclk`` the unit only assembles words, checks the frame lane, decodes
link-layer words and writes messages. A word in a header position is decoded
by its opcode:

.. list-table::
   :header-rows: 1

   * - opcode
     - action
   * - IDLE
     - none
   * - TRAIN
     - reported to link control, sets ``peer_training``
   * - CHECK
     - clears ``peer_training``
   * - CREDIT, LINKUP
     - fields kept and reported to link control, never written to the FIFO,
       clears ``peer_training``
   * - INC, READ
     - one-word message
   * - POST
     - four-word message
   * - any other
     - one-word message tagged for dropping

``peer_training`` is an ``rx_sclk`` flop that tells whether the partner may
be training. It is set by the rx reset, while the receiver is not aligned
and by a TRAIN header, and it reaches link control in the receive status.
While it is set link control sends CHECK wherever it would send LINKUP, so
the partner's lane check sees its pattern. IDLE and engine messages leave
it as it is.

Later words of a POST are data, whatever their top bits, so a link-layer word
inside a partner's POST cannot be seen here. We rely on the partner sending the
words of a message back to back, as our framer does. Messages are written
only while link control reports the link up. A complete message is committed
only if the frame lane starts the next pattern (1111) in the four bit times
right after its last word. The commit takes the same edge as the block RAM
write of the last word. The committed word address, the committed message
count (binary and Gray) and the committed word count advance together. The
check of the following bits is needed because a transmitter in reset drives
every lane low, which matches the second half of the frame pattern: a last
word cut in its second half passes its own frame check. A dropped word is
committed like a one-word message, so the partner's message numbering and ours
stay the same, and the eng side counts it in ``framing_errors`` and discards
it.

The committed registers and the write address have no reset. An rx reset or a
loss of alignment only moves the write address back to the committed address,
so the partial message is dropped and nothing that was committed is lost. Only
the clear handshake from the eng side (at an eng reset) empties the FIFO.

Receive FIFO
~~~~~~~~~~~~

The FIFO holds 1,024 words of 66 bits (the word and two tags) in two banks of
512, even and odd addresses, each two 512 x 36 block RAMs. The eng side reads
any two consecutive words in a cycle, which gives two one-word messages, or
half a POST. It reads both banks at the next address in every cycle, before it
knows whether the words there are committed, and uses them only if the
committed count that the synchronizer shows in the same cycle covers them.
This is safe because the rx side writes the last word of a message no later
than the edge at which the Gray count moves, and the count reaches the eng
side at least one full ``eng_clk`` cycle after that. The next address is
chosen from the tags at the RAM output in the same cycle.

.. list-table:: Read rates
   :header-rows: 1

   * - load
     - need
     - capacity at two words per 50 MHz cycle
   * - peak, link rate
     - 75 M words/s, 1.5 words a cycle
     - 100 M words/s
   * - average, 50 M INC + 2 M POST per second
     - 58 M words/s (1.16 a cycle), 52 M messages/s
     - about 31 cycles in 50 (INC in pairs, a POST in two cycles, one
       cycle lost each time a POST breaks a pair)

The estimate of two block RAMs per direction would give 72 bits a cycle, one
word, which is below the 1.16 words a cycle of the average load. We therefore
use four on the receive side.

Credit round trip and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round trip runs from the eng side freeing a word to the arrival of a word
that the partner sent on that credit. Figures for the partner are assumed
equal to ours and are marked.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - limit updated, control handshake to ``tx_sclk`` (up to two transfers
       of 3 ``tx_sclk`` + 3 ``eng_clk`` cycles)
     - 160 ns
   * - CREDIT waits for the message on the wire (up to 3 words) and its slot
     - 53 ns
   * - framer, output cells, board
     - 30 ns
   * - partner: decode and status handshake to its control (assumed as ours)
     - 220 ns
   * - partner: queue, crossing FIFO up to 16 words, framer (assumed as ours)
     - 290 ns
   * - our receive pipeline to the RAM write
     - 40 ns (the commit takes the same edge)
   * - total
     - about 800 ns, 60 words at 75 M words/s

Twice the round trip is 120 words. The FIFO's 1,024 words are 8.5 times the
round trip, so the partner is not throttled by credits while the engine keeps
up. A stalled engine stops the partner by credits, never by a drop.

Transmit path
-------------

The transmit queue (``eng_clk``) takes a message from ``tx_msg_*`` when it has
room for four words and a message slot, and writes it one word a cycle into a
512-word block RAM (two 512 x 36). It takes the next message in the cycle
that writes the last word of the current one, so it takes a four-word
message every four cycles (80 ns), the store's own pace for RELEASEs. It
keeps 128 message lengths in LUT RAM. The message stays in the queue until
the partner's ``ack`` covers it.

A message crosses to ``tx_sclk`` as one entry of a four-entry FIFO, each entry
holding a whole message (up to four words and its length), and only when the
FIFO has a free entry and the partner's credit covers it (``limit - sent`` at
least its length). ``sent`` counts the words sent since link-up. A new
message that finds everything before it sent, and the FIFO and credit free,
is written into the FIFO at the edge that takes it from ``tx_msg_*``, while it
is still being written to the block RAM. Any other message (a backlog, or a
resend after a rewind) is gathered from the block RAM first, one word a
cycle. The framer starts a message only when its entry is in the FIFO, so it
never waits inside a message, and a message is never cut by a link-layer
word. It pops the entry when the message starts and sends the later words
from its own register.

The framer chooses each word in this order:

1. the next word of a message in progress;
2. TRAIN, while link control asks for training;
3. CREDIT, when the side is up and ``ack`` or ``limit`` differ from the last
   CREDIT sent, or 64 words have gone since it. Either request is held until
   the CREDIT is sent, so a message in progress delays it by at most three
   words and no run without a CREDIT or LINKUP is longer than 67 words;
4. a new message, in mode RUN;
5. LINKUP, in mode LINKUP, or CHECK, in mode CHECK;
6. IDLE.

Link control
------------

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - accepts messages
     - leaves when
   * - DOWN
     - TRAIN
     - no
     - the receiver is aligned (HANDSHAKE)
   * - HANDSHAKE
     - LINKUP, ``up`` clear
     - no
     - receiver not aligned (DOWN); after at least 31 cycles, a current
       LINKUP, with the transmit FIFO open (ACCEPT_WAIT, or ACCEPT_CLEAR
       while the acknowledgement reads high)
   * - ACCEPT_CLEAR
     - LINKUP, ``up`` clear
     - no
     - the acknowledgement reads low (ACCEPT_WAIT)
   * - ACCEPT_WAIT
     - LINKUP, ``up`` clear
     - once ``accept`` has reached the receiver
     - the acknowledgement reads high (UP_WAIT)
   * - UP_WAIT
     - LINKUP, ``up`` set, and CREDIT
     - yes
     - a current LINKUP with ``up`` set, or a CREDIT: free up to its
       ``ack``, rewind, ``sent`` to 0, take its ``limit`` (RUN)
   * - RUN
     - messages, CREDIT, IDLE
     - yes
     - see below
   * - FLUSH
     - LINKUP, ``up`` clear
     - no
     - ``flush_request`` falls (DOWN)

Link control gives the framer mode TRAIN (0) in DOWN and in any state in
which it does not see the receiver aligned, which outside DOWN lasts at most
a cycle except in FLUSH. It gives RUN (2) in RUN. In every other state it
gives LINKUP (1), or CHECK (3) while the receive status shows
``peer_training``, so the states above that send LINKUP send CHECK in its
place. A side whose receiver trains thus never sends LINKUP or CHECK, which
would tell the partner that it has finished. A CHECK received changes no
state of link control.

A LINKUP is current when it echoes our session and our try number, with
``echo_valid`` set. We keep the peer's try from the LINKUP that ended
HANDSHAKE as the paired try.

The receiver takes messages only while its own accept flop on ``rx_sclk`` is
high. That flop follows link control's ``accept`` through a two-flop
synchronizer, and its level returns to ``eng_clk`` through another (the
acknowledgement). ``accept`` is high in ACCEPT_WAIT, UP_WAIT and RUN. Link
control enters ACCEPT_WAIT only while the acknowledgement reads low, and
waits for that in ACCEPT_CLEAR, because a high level left from the last
link-up, or held by a stopped ``rx_sclk``, would pass for the answer. It
enters UP_WAIT when the acknowledgement reads high. The side therefore sends
its first LINKUP with ``up`` set, and its first CREDIT, only after its
receiver has started to accept, and the partner sends no message before it
has seen one of them. ``accept`` is a flip-flop that takes the next state and
drives nothing but the synchronizer, so no LUT glitch reaches ``rx_sclk`` and
the floorplan places it beside the receiver. It falls in the cycle in which
the link goes down. The handshake adds about 90 ns to a link-up.

From ACCEPT_CLEAR, ACCEPT_WAIT, UP_WAIT and RUN the link goes down
(HANDSHAKE, or DOWN if the receiver is not aligned) on TRAIN, on a LINKUP carrying a new peer session, on a LINKUP
with ``up`` clear whose try differs from the paired try, when the receiver
loses alignment, and when the transmit FIFO is not open (a tx reset). Going
down asks for the transmit FIFO to be cleared, so nothing queued for the old
link reaches the wire. In RUN each CREDIT, and each current LINKUP with ``up``
set, updates the peer's ``ack`` and ``limit``.

A LINKUP that is not current is a copy from an earlier attempt. It is still
used for the peer's session and try, but it never brings the link up, starts
sending or moves the peer's ``ack``. A LINKUP with ``up`` clear and the paired
try is a late copy from the peer's own handshake and leaves the link up.

The 31-cycle wait in HANDSHAKE lets the last messages accepted before the link
went down reach the committed count, so the ``ack`` that we advertise is final
before the partner rewinds to it.

Sessions and counts
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - kept in
     - rule
   * - session
     - ``eng_clk``, no reset
     - advances by one in the first cycle after every eng reset, and by one
       more if the first LINKUP received afterwards echoes it (below)
   * - ``echo``
     - ``eng_clk``
     - the peer session of the last LINKUP; a different one starts a new
       pairing
   * - try number
     - ``eng_clk``, no reset
     - advances by one when the link goes down from ACCEPT_CLEAR to RUN,
       when HANDSHAKE loses the receiver, and on entry to FLUSH, modulo 32
   * - ``echo_try``
     - ``eng_clk``
     - the peer try of the last LINKUP
   * - paired try
     - ``eng_clk``
     - the peer try of the LINKUP that ended HANDSHAKE
   * - ``ack``
     - ``eng_clk``
     - committed count - base; the base takes the committed count while a new
       pairing is pending in HANDSHAKE, so ``ack`` restarts at 0
   * - ``limit``
     - ``eng_clk``
     - 1,024 - committed words at link-up + words read by the engine since
       the eng reset, modulo 2^16
   * - peer ``ack``
     - transmit queue
     - messages from the first one of the pairing; a new pairing makes the
       first unacknowledged message number 0

An eng reset of a link that is up moves the session by exactly two. The
reset sends TRAIN, and the partner answers it with CHECK in place of every
LINKUP until it receives our first LINKUP, which carries the new number with
``echo_valid`` clear. The first LINKUP that link control takes after the
reset is therefore the partner's answer to that word and echoes the new
number, so we move on once more before pairing. The partner sees both
numbers, and no message moves under the first. This needs the partner's
LINKUPs from before it decoded our TRAIN to reach us before link control
takes its first payload after the reset, which the flush, the reset of at
least 16 ``ref_clk`` cycles and the two payloads that link control ignores
allow in every testbench. A clock loss, an rx or tx reset and a retrain
leave the session alone. Configuration gives one number under which
messages move. It is preceded by one without traffic when the partner took
our first LINKUP before it sent its own, which the order of the two
bring-ups decides, and when the partner kept its state (link-layer section,
Sessions).

The ``limit`` rule keeps ``committed - read`` at or below 1,024 words: the
partner sends at most ``limit`` words after link-up, and every word that the
engine reads raises ``limit`` by one.

Clock crossings
---------------

These are all the crossings in the unit.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - kind
   * - ``rx_sclk``
     - ``eng_clk``
     - receive FIFO words, with the committed message count
     - Gray FIFO (16-bit count, one step per commit, commits at least two
       cycles apart)
   * - ``eng_clk``
     - ``rx_sclk``
     - receive FIFO clear request
     - handshake (request level, 2-flop)
   * - ``rx_sclk``
     - ``eng_clk``
     - receive FIFO clear state
     - handshake (two-bit code stepping one bit at a time, 2-flop)
   * - ``rx_sclk``
     - ``eng_clk``
     - status: aligned, taps, lane slips and failed lanes, ``peer_training``,
       TRAIN, LINKUP and CREDIT seen and their fields, lane check failed,
       committed words
     - handshake (toggle request and acknowledge, payload held)
   * - ``eng_clk``
     - ``rx_sclk``
     - ``accept``, from an eng_clk flip-flop
     - 2-flop level sync
   * - ``rx_sclk``
     - ``eng_clk``
     - accept acknowledgement, from the receiver's ``rx_sclk`` accept flop
     - 2-flop level sync
   * - ``eng_clk``
     - ``tx_sclk``
     - transmit FIFO messages
     - Gray FIFO of four whole-message entries (3-bit pointers each way)
   * - ``eng_clk``
     - ``tx_sclk``
     - transmit FIFO clear request
     - handshake (request level, 2-flop)
   * - ``tx_sclk``
     - ``eng_clk``
     - transmit FIFO clear state
     - handshake (two-bit code, 2-flop)
   * - ``eng_clk``
     - ``tx_sclk``
     - mode, ``up``, session, ``echo``, try number, ``echo_try``, ``ack``,
       ``limit`` (62 bits)
     - handshake (toggle request and acknowledge, payload held)
   * - ``rx_sclk``
     - ``ref_clk``
     - ``rx_sclk`` / 16 toggle
     - 2-flop level sync
   * - ``ref_clk``
     - ``eng_clk``
     - receive clock running, receive clock lost
     - 2-flop level sync
   * - port (asynchronous)
     - ``ref_clk``
     - ``rx_rst_request``, ``tx_rst_n``
     - 2-flop level sync
   * - port (asynchronous)
     - ``eng_clk``
     - ``flush_request``
     - 2-flop level sync
   * - ``ref_clk`` and ports
     - ``rx_sclk``, ``tx_sclk``
     - domain resets
     - two flops for a requested reset, the monitor's hold and the
       transmit start-up's ready, assertion and release; cleared at once
       only by the gearing start-up after it has held the divider, and so
       the clock, in reset for two ref_clk cycles

Each FIFO clear works the same way. The requester freezes its pointer and
raises the request. The responder waits for a message boundary, zeroes its own
pointer and reports it. Only then does the requester zero its pointer and drop
the request, and the responder opens again after seeing it drop. Neither side
therefore sees the other's Gray pointer jump while it uses it. The source
flops of both status handshakes have no reset, so a reset of the source never
changes a payload that the destination may be capturing.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - the link
     - messages in flight
   * - rx (``rx_rst_request`` or a clock loss)
     - the rx logic and training restart, the receive gearing is restarted,
       the link goes DOWN, sends TRAIN, retrains and redoes the handshake
     - the partial message is dropped and not acknowledged, so the partner
       sends it again. Committed messages stay in the FIFO and are delivered,
       and the committed count survives.
   * - tx (``tx_rst_n``)
     - the transmit gearing is restarted, the framer and FIFO read side
       restart, link control sees the FIFO closed and goes to HANDSHAKE
     - a message cut on the wire fails the partner's frame check and is
       dropped. It is still in our queue and is sent again after the rewind.
       The framer holds the frame lane high in reset for this, see below.
   * - eng (``flush_request``, then ``eng_rst_n``)
     - FLUSH sends LINKUP with ``up`` clear (CHECK or TRAIN as in Link
       control), ``flush_done`` rises after 31 cycles. The reset clears
       the queue, the read side and link control, and the framer sends
       TRAIN from then until link control sees the receiver aligned.
       The receive FIFO is closed until its clear handshake completes with
       ``rx_sclk`` running. The session advances and a new handshake follows.
     - our queued messages and the messages acknowledged but not yet read by
       the engine are gone with the engine. The partner renumbers its
       unacknowledged messages and sends them all to the new session, so a
       message the old engine read before its acknowledgement left is
       delivered again, to the new engine.
   * - ref (``ref_rst_n``)
     - both gearing groups stop and restart, as an rx and a tx reset together
     - as for rx and tx

``flush_done`` is low while ``eng_rst_n`` is asserted. After the reset it is
high again while ``flush_request`` stays high.

A requested tx reset reaches the framer on a ``tx_sclk`` edge, while the
gearing keeps sending until ``tx_stop`` takes effect. The output cells take
the reset pattern (a high frame lane and zero data) straight from the reset
net from the next edge on, and the framer's nibble register is cleared to the
same pattern, so the cells never sample the register while its clear
settles. A reset that falls between the two halves of a word then sends 1111
1111 on the frame lane, which no receiver takes for a word. A low frame lane
would complete the pattern, and a partner that checks only what the link
layer requires would commit a cut last word (runs/link-history.rst).

Clock loss
----------

The monitor runs on ``ref_clk``. It watches bit 3 of a counter on ``rx_sclk``
that has no reset, so it toggles every 53 ns while the partner's clock runs.

.. list-table::
   :header-rows: 1

   * - event
     - rule
     - time
   * - loss
     - no toggle for 25 ``ref_clk`` cycles; a returning clock is seen up to
       0.18 us late, so a stop shorter than 0.85 us is never taken for a
       loss
     - 1.0 to 1.2 us after the last edge
   * - reaction
     - rx logic held in reset, ``rx_clock_lost`` set, ``loss_count``
       incremented, link DOWN, TRAIN sent, queued messages held
     - 3 ``eng_clk`` cycles after the loss
   * - loss restart
     - receive gearing sequence; STOP rises 80 ns after the hold, so a
       clock that came back takes the hold on its own edges first, and
       the rx reset is cleared 80 ns after RST; toggles count toward the
       return only after it
     - 0.96 us
   * - return
     - 64 ``ref_clk`` cycles of toggles with no gap of 8 cycles or more
     - 2.56 us
   * - return restart
     - receive gearing sequence, monitor masked
     - 0.96 us
   * - retrain and handshake
     - training (above), then HANDSHAKE and UP_WAIT
     - 52 to 62 us (in the unit test of the training without lane check
       and second watches, both sides were up 57 us after ``ref_rst_n``
       rose, gearing start-up included)

A shorter stop is not seen at all. The receiver carries on through it, and
the words on both sides of it arrive unchanged, because every lane is taken
within a bit of its launching edge (Training and alignment) and the partner
holds its last bit on the pins while its clock is stopped.

An ``rx_rst_request`` takes the same path without counting a loss. Its
clock still runs, so the gearing is not restarted until the return step. A
loss that lasts past the end of an eng reset is counted and flagged again
after it.

Status
------

All status outputs are on ``eng_clk``. The unit adds the input
``status_clear`` and the output ``rx_framing_error`` to the port list of the
top level.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``link_up``
     - 1
     - link control in RUN
   * - ``rx_aligned``
     - 1
     - receive clock running and the receiver trained, word-aligned and
       lane-checked
   * - ``rx_clock_lost``
     - 1
     - set on a clock loss, cleared by ``status_clear``
   * - ``rx_framing_error``
     - 1
     - set when a word is dropped for an unknown opcode, cleared by
       ``status_clear``
   * - ``loss_count``
     - 32
     - clock losses
   * - ``framing_errors``
     - 32
     - words dropped for an unknown opcode
   * - ``retrain_count``
     - 32
     - trainings completed, the first one included. It restarts at 1
       after an eng reset (below).
   * - ``lane_taps``
     - 72
     - lane L (0 to 7 data, 8 frame) in ``[8L+7:8L]``, the DELAYF tap in
       the low seven bits
   * - ``lane_slips``
     - 32
     - data lanes with a slip other than 0, added each time
       ``retrain_count`` steps
   * - ``lane_check_failures``
     - 32
     - trainings restarted after four failed lane check attempts
   * - ``lane_state``
     - 24
     - slip in use on data lane L in ``[2L+1:2L]`` (0 none, 1 one bit
       early, 2 one bit late, 0 while training), and in ``[16+L]`` lane L
       without a match at the last failed attempt, cleared by a passing check
       and by an rx reset. All 0 while link control does not use the
       receive status.
   * - ``status_clear``
     - 1 (in)
     - clears ``rx_clock_lost``

The counts wrap at 2^32 and clear at an eng reset. Link control uses the
receive status from the second payload after the monitor reports the clock
running, or after an eng reset, because the first may have been loaded
before the clock stopped. ``retrain_count`` and ``lane_slips`` step in the
cycle in which link control first sees the receiver aligned, ``lane_slips``
by the number of non-zero slips in that payload. That happens once after
each training whose lane check passes, and once after every eng reset,
because link control restarts in DOWN while the receiver stays aligned.
After an eng reset the two counts therefore read 1 and the number of lanes
slipped at the last check, with no new training.

The lane-check-failed event is held on ``rx_sclk`` until a payload takes
it, like TRAIN, LINKUP and CREDIT seen, and ``lane_check_failures`` steps
once for each payload that carries it. Link control takes that event while
the monitor reports the clock running and after the first two payloads, as
it takes the others, but whether or not the receiver is aligned.

``lane_state`` is the crossing's destination register, forced to 0 while
link control does not use the receive status. It therefore reads 0 after an
eng reset until the second payload, from 0.2 us after an rx reset request,
and from at most 1.26 us after the partner's clock stops (the monitor's
1.2 us and the reaction's 3 ``eng_clk`` cycles), in both cases
until the second payload after the gearing restart, when the receiver trains
with every slip at 0 and no lane recorded. ``lane_taps`` is the destination
register without the gate. It reads 0 after an eng reset until the first
payload and holds the taps of the last payload while the monitor reports no
clock.

Latency
-------

We measure both directions at the pins in the top-level testbench with
``+latency_log``, and ``tb/link/latency.py`` pairs the log with the partner's
files. Receive runs from the end of the last bit of a message at the receive
pins (on the latest lane) to the ``eng_clk`` edge at which the engine takes
it. The message is offered one cycle before that edge when the engine is
ready, so a message that waits at the engine's ingress counts its wait here.
Transmit runs from the edge at which the link takes a RELEASE from
``tx_msg_*`` to the start of its first bit at the transmit pins. The figures
are of commit f879968, from ``python3 tb/top/run.py CASE --plusarg
+latency_log=latency_link.txt`` and ``python3 tb/link/latency.py``.

.. list-table::
   :header-rows: 1

   * - direction
     - min, median, max
     - cases
   * - receive, any message
     - 98 ns, 118 ns, 138 ns
     - ``top_r3_post_burst`` (304 messages)
   * - receive, the INC that follows 64 POSTs in ``top_r3_post_burst``
     - 112 ns
     - 
   * - receive at full load
     - 98 ns, 105 ns, 192 ns
     - ``top_s6_worst_burst`` (9,224 messages), the maximum on INCs that
       wait behind a trigger's walk in their slice
   * - transmit, RELEASE
     - 40 ns, 47 ns, 60 ns
     - ``top_r3_post_burst``, ``top_s6_worst_burst``

The receive path has this hardware minimum:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - IDDRX2F hands the last nibble to ``rx_sclk``
     - up to one ``rx_sclk`` cycle (6.7 ns)
   * - word aligner: shift register, then the word at the chosen offset
     - 2 cycles (13.3 ns)
   * - commit at the next edge, once the four frame bits after the last word
       are in, so that nothing partial is committed
     - 1 cycle (6.7 ns)
   * - synchronizer of the Gray count, two ``eng_clk`` stages
     - 20 to 40 ns
   * - block RAM read at the second stage, taken by the engine at the next
       edge
     - 20 ns

That is 67 to 87 ns. We keep two registers above it, both for timing, which
add 27 ns and account for the measured 98 ns. The decode stage on
``rx_sclk`` (6.7 ns) gives the RAM write and the commit a cycle of their own
at 200 MHz. The output register to the engine (20 ns) keeps the ingress
driven from flops, because the receive FIFO is placed at the left edge and
the router in the middle of the die.

The transmit path has this hardware minimum:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - the entry and its Gray pointer written at the edge that takes the
       message
     - 0
   * - synchronizer, two ``tx_sclk`` stages
     - 13.3 ns
   * - wait for the next word boundary
     - 0 to 13.3 ns
   * - nibble register, then ODDRX2F to the first bit
     - 13.3 ns

That is 27 to 40 ns. We keep two registers above it (13.3 ns), which account
for the measured 40 to 53 ns (60 ns when a CREDIT word has just been chosen).
They are the framer's start decision and its
word register, so that the choice among message, CREDIT, LINKUP, TRAIN and
IDLE has a cycle to itself at 200 MHz. Because ``eng_clk`` and ``tx_sclk``
come from one PLL, the figure varies only with the word phase and with a
CREDIT word already chosen.

RELEASE spacing
~~~~~~~~~~~~~~~

Back to back, a RELEASE needs four words on the wire (53.3 ns). Under
full load the partner's traffic changes ``ack`` every few words, so a CREDIT
goes out ahead of nearly every RELEASE, and the wire then allows one RELEASE
per 66.7 ns. The store serves one read per 80 ns in either bank pattern,
which leaves the link 80 ns per RELEASE in a burst.

The queue takes the next message in the cycle that writes the last word of
the current one, so in a burst ``tx_msg_ready`` is high every fourth cycle
and the store's data does not wait. The framer sends 6 words per RELEASE on
average (the RELEASE, a CREDIT and one IDLE), as 5, 6 or 7 words depending on
the word phase, and each burst runs at the store's 80 ns. A RELEASE
goes to the FIFO whole and only when the credit covers it, and it stays in
the queue until the partner acknowledges it.

.. list-table:: Gaps between consecutive RELEASEs at the transmit pins, runs of ten or more
   :header-rows: 1

   * - case
     - mean (range)
   * - ``top_s7_one_bank_burst``
     - 81.7 ns (66.7 to 120.0)
   * - ``top_s6_worst_burst``
     - 83.1 ns (66.7 to 173.3)

In the trace, the longer gaps had a reply between the two RELEASEs. Going
below 80 ns would need a faster store as well as a queue that writes more
than one word a cycle.

Verification
------------

``make link-test`` first runs ``make link-test-models``, directed checks of
the primitive models (DELAYF steps and CFLAG, ECLKSYNCB stop, CLKDIVF
division and ALIGNWD, ODDRX2F to IDDRX2F and IDDRX2F ALIGNWD). It then runs
two links, A and B, back to back in Verilator, through board traces that put
each data lane up to 300 ps early or late against the frame lane (500 ps
between data lanes) and every lane between 300 ps before and 450 ps after
its clock edge, with slightly different local clocks on the two sides,
random engine stalls and messages whose contents are a function of their
number. Every check below is made in mid-traffic.

.. list-table::
   :header-rows: 1

   * - check
     - what is done
   * - bring-up and traffic
     - every tap within 3 taps of the training's choice for its trace
       delays and each lane's slip from the edges that take it and the
       frame lane (none in this layout), as in ``make link-lane-skew``
       below, no lane check failure, traffic in both directions, unknown
       opcodes
   * - resets
     - an rx reset alone; six tx resets alone, each cutting the wire at a
       different point of a word; eight tx resets placed from the framer's
       state, after the first half of each word of a POST (held 300 ns) and
       after the second half (held 533 ns), with a count of the last words
       that reach B without the next frame pattern after them (which our
       receiver drops but a receiver following the link layer alone would
       commit); an eng reset of one side
   * - clock loss and credits
     - a clock stop and return, the sticky flags, an engine stall long
       enough to fill the receive FIFO
   * - stale LINKUP
     - A's last LINKUP as B decoded it, with ``up`` set, is kept and after a
       link loss forced into B's word decode, once while both sides wait in
       HANDSHAKE and once while B runs. B must neither come up on it nor take
       its ``ack``
   * - reconfiguration
     - A's domains are held in reset and its session and try number are set
       to their configuration values while B keeps its state. A must come
       back with a session that B takes for a new peer, and each stream must
       be whole and in order after one jump
   * - aged LINKUP
     - B's link is lost (by a TRAIN forced into its decode) until its try has
       advanced 16 times, then 17, since the kept copy was decoded. The copy
       is forced in as soon as B has left RUN after the last loss, and again
       while B runs
   * - accept handshake
     - link control enters UP_WAIT only while the receiver's accept flop and
       the acknowledgement are high, ``accept`` equals ACCEPT_WAIT, UP_WAIT
       or RUN in every ``eng_clk`` cycle, and the receiver refuses no message
       header while link control is anywhere from ACCEPT_CLEAR to RUN
   * - framing
     - at every word end while the aligner is aligned or checking, the frame
       compare that is registered at the current offset equals the compare
       of that offset among the four registered ones, on both sides
   * - counts
     - A's framing and retrain counts start just below 2^16 and B's framing
       count and A's loss count just below 2^32, and must pass 65,535 or wrap
   * - unknown values
     - no control output and no pin of either side is unknown after reset
       (four-state runs only)

A stream counts as drained when every message before the first unknown
opcode still due has arrived and both transmit queues are empty, since a
message with an unknown opcode is committed, acknowledged and dropped, and
never reaches the engine.

``make link-test-icarus`` runs the same test in Icarus with four-state
values, outside CI (5 minutes and 28 passed at commit f1f47c4).

``make link-lane-skew`` runs ``tb/link/toe_link_skew_tb.sv``, two links
with the eye narrowed to the budget's 659 ps, four times as built and once
with each of two copies of the RTL. It is part of ``make link-test`` and so
of CI. The three builds run side by side, then the six runs and
``skew_limit.py``. Each run moves messages each way whose contents are a function of their number,
and prints a line for each check and ``N passed, N failed``.

A lane's arrival is that of its bits at the IDDRX2F at tap 0 less that of
the clock edge that launched them, which in the testbench is the lane's
trace delay less the clock's. From it the testbench works out the tap that
the training's rule gives and the edge that then takes the bit, 0 for its
own edge and 1 for the next. A data lane taken an edge later than the
frame lane must be slipped late, and one taken an edge earlier early. The
testbench stops with an error before the run if any lane arrives outside
-2,221 to +758 ps or would be taken by another edge, so every layout keeps
to the ranges that ``skew_limit.py`` gives (below).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - trace delays
     - required result
   * - near
     - as built
     - below
     - 7 passed, 0 failed
   * - far (``+far``)
     - as built
     - below
     - 11 passed, 0 failed
   * - faults (``+faults``)
     - as built
     - near, and toward B data lane 6 two bits (3,334 ps) later, data lane
       1 held low and data lane 3 with an eye of 150 ps (6 taps) centred
       where the frame lane's is, for the first 200 us after the ref reset
       ends
     - 5 passed, 0 failed
   * - split (``+split``)
     - as built
     - near
     - 5 passed, 0 failed
   * - far, no lane check (``+far +until_traffic``)
     - ``LANE_CHECK`` set to 0
     - far
     - the traffic check fails
   * - far, earlier training (``+far +until_stops``)
     - ``NEAR_TAP`` set to 64 and ``LAST_CENTRE`` to 127
     - far
     - bring-up and traffic pass, the short clock stops fail

In the near run every lane toward B is taken at the next edge and every
lane toward A at its own, each in a whole eye with 12 taps on either side.
Toward B the frame lane arrives at 0 ps and the data lanes from -600 to
+500 ps, and toward A the frame lane at -1,700 ps and the data lanes from
-2,150 to -1,250 ps. The run checks bring-up, the frame tap and every data
tap within 3 taps of the rule's, and 1,500 messages each way before and
after an rx reset of both sides. Its seventh check requires that no lane is
slipped and that ``lane_slips`` and ``lane_check_failures`` read 0 after
bring-up and after the rx resets.

The far run takes the lanes of each side an edge apart. Toward B the frame
lane is taken at its own edge, in an eye cut by tap 0, and data lanes 0, 2,
4, 6 and 7 at the next edge, so they are slipped late. Toward A the frame
lane is taken at the next edge and data lanes 0, 2, 4 and 6 at their own,
so they are slipped early. Lanes come within 21 ps of the low end of the
range and 3 ps of its high end, and six data eyes are cut by tap 0 as well
as the frame eye toward B. The taps in the table are the rule's, and the
run with the RTL of b8b7353 gave exactly these on both sides.

.. list-table::
   :header-rows: 1

   * - lane
     - frame
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - arrival toward B, ps
     - -1,000
     - +700
     - -2,200
     - +600
     - -800
     - +200
     - -1,500
     - +750
     - -400
   * - tap at B
     - 10
     - 9
     - 55
     - 11
     - 6
     - 26
     - 27
     - 8
     - 50
   * - slip at B
     -
     - late
     - 0
     - late
     - 0
     - late
     - 0
     - late
     - late
   * - arrival toward A, ps
     - -300
     - -2,100
     - +300
     - -900
     - +755
     - -1,300
     - 0
     - -1,800
     - -600
   * - tap at A
     - 46
     - 51
     - 22
     - 8
     - 8
     - 19
     - 34
     - 39
     - 58
   * - slip at A
     -
     - early
     - 0
     - early
     - 0
     - early
     - 0
     - early
     - 0

.. list-table:: Checks of the far run
   :header-rows: 1

   * - check
     - requirement
   * - bring-up
     - both sides reach link up
   * - frame lane
     - tap within 3 taps of the rule's on each side
   * - lane slips
     - ``lane_state`` on each side shows the slips of the table and no
       failed lane
   * - lane taps
     - every data tap within 3 taps of the rule's
   * - lane counts
     - ``lane_slips`` is five times ``retrain_count`` at B and four times
       at A, and ``lane_check_failures`` is 0 on both sides
   * - traffic
     - 1,500 messages each way, none corrupted, lost or repeated
   * - short clock stops toward B
     - while 2,000 more messages move each way, A's edge clock is held 16
       times, 1.5 us apart, for 0.2 to 0.8 us in steps of 40 ns. The
       stops come right after the edges that launch bit times 0 to 7 of a
       word, twice each, so two of them fall right after a word ends
       (bit time 7) and the others in mid-word. A must still have messages
       to send at every stop, every message must arrive unchanged and in
       order, and B must count no clock loss, training or framing error
   * - rx resets of both sides
     - mid-traffic, as in the near run: both sides retrain and come up with
       the same slips and taps, and the lane counts still hold
   * - eng reset of A
     - mid-traffic, A's receiver does not train, and afterwards A's
       ``retrain_count`` reads 1 and its ``lane_slips`` 4
   * - clock stop toward B
     - B's ``lane_state`` reads 0 from 1.26 us after the stop until the
       lane check after the return, and then shows the slips again, while
       B's ``lane_taps`` keep their values while the clock is stopped
   * - after the resets
     - 1,500 more messages each way, none corrupted, lost or repeated

The faults run holds B's receiver on a lane two bits off, a stuck lane and
a lane whose eye is too narrow for the sweep, then removes the faults.

.. list-table:: Checks of the faults run
   :header-rows: 1

   * - check
     - requirement
   * - held out
     - at 200 us neither side is up, A's receiver is aligned and B's is not
   * - failures seen
     - at 200 us B's ``lane_check_failures`` is at least 2 and A's is 0, and
       B's ``lane_state`` shows lanes 1, 3 and 6 failed and no other
   * - rx reset while held out
     - an rx reset of B at 120 us: B's ``lane_state`` reads 0 from 0.2 us
       after the request until the next failed attempt, and then shows the
       same three lanes
   * - recovery
     - with lane 6's delay restored, lane 1 released and lane 3's eye
       widened to 659 ps, both sides are up within 300 us, with no failed
       lane and no slip
   * - traffic
     - 300 messages each way, none corrupted, lost or repeated

The split run retrains B while A's words change. In its first part B's rx
reset follows A's by about 14.7 us, so that A aligns, and turns its TRAIN
into CHECK, while B's data sweep is inside lane 4's eye. In its second part
B's rx reset comes alone, and the testbench asserts A's eng reset when B's
sweep reaches the first tap of lane 4's eye, so that A's CHECK turns into
TRAIN and back inside the eye.

.. list-table:: Checks of the split run
   :header-rows: 1

   * - check
     - requirement
   * - change reached
     - in each part a change of A's word fails B's first watch of a tap
       inside lane 4's eye (a tap whose neighbours are in the eye), every
       such tap is watched twice, and lane 4 is judged good at every tap
       inside its eye. A part is tried up to five times to place a change
   * - taps after the change
     - after the first part every data tap at B within 3 taps of its skew,
       with no failed lane and no slip
   * - taps after the eng reset
     - the same after the second part
   * - bring-up
     - both sides up after each part
   * - traffic
     - 300 messages each way after each part, none corrupted, lost or
       repeated

The fifth run uses a copy of the RTL built with ``LANE_CHECK`` in
``toe_link_pkg`` set to 0, which gives the training without the lane check.
Every lane still takes the eye nearest tap 33, but the receiver is aligned
once the word alignment is found and no lane is slipped, so the far run's
five late lanes at B and four early lanes at A are a bit off. The target
requires this copy's far run to fail its traffic check, either because the
link does not come up or because words arrive changed. The run stops after
that check (``+until_traffic``), at once if the link is not up. With the
RTL of b8b7353 the link does not come up.

The last run uses a copy whose training takes the eye nearest tap 64 with
no limit on its centre, close to the frame rule of release 1.4 (the eye
nearest the middle of the range). In the far layout it takes B's frame lane
at the next edge (tap 74) and data lanes 0, 2, 4 and 6 at the second edge
after their own (taps 72, 76, 92 and 70). The lane check slips those four
late, so the link comes up and carries traffic, but a bit that waits for
the second edge is still in the delay line when the clock stops, and the
next bit takes its place. The target requires this run to pass bring-up
and traffic and to fail the short clock stops, and it stops after that
check (``+until_stops``).

``python3 tb/link/skew_limit.py --check`` applies the training's rule at
whole taps (eyes of 8 taps or more, centre (start + end + 1) // 2, the eye
nearest tap 33 among those centred at or below tap 69, the first one met on
a tie) to a lane whose eye is any whole number of picoseconds from 200 to
1,507 ps wide, with the 1,667 ps bit and 25 ps taps, at every arrival in
steps of 1 ps. It prints three ranges of arrivals and compares them with
the figures that the pin timing budget quotes. With the rule of b8b7353 it
gives these.

.. list-table::
   :header-rows: 1

   * - range of arrivals at tap 0
     - figure
     - bound by
   * - taken by the bit's own edge or the next, every eye from 200 to
       1,507 ps
     - -891 to +758 ps
     - at -892 ps and at +759 ps an eye of 200 ps has no run of 8 taps
       centred at or below tap 69
   * - never taken by another edge (a lane may have no eye), every eye
     - -2,221 to +767 ps
     - at -2,222 ps an eye of 1,507 ps is taken at tap 10 by the edge
       before its own, at +768 ps an eye of 215 ps at tap 69 by the second
       edge after its own
   * - taken by its own edge or the next with 12 taps to each end of the
       run, eye 659 ps
     - -696 to +563 ps
     - at -697 ps the run 0 to 7 wins a tie and keeps 3 taps, at +564 ps
       the run 0 to 23 keeps 11

With ``--old`` the script applies the frame rule of release 1.4, the eye
nearest the middle of the range with no limit, and must fail: it takes the
second edge from +89 ps (eye 223 ps) and +96 ps at the budget's eye.
``make link-lane-skew`` runs it both ways beside the simulations.

``make link-accept-lag`` checks that link control waits for the receiver
however late it accepts. It runs ``tb/link/toe_link_lag_tb.sv``, two links
whose receivers take ``accept`` a set number of ``rx_sclk`` cycles late on
both edges, with messages queued on both sides before bring-up, before each
of six link losses (a TRAIN forced into B's decode), before an rx reset of A
and before a tx reset of B, so that each partner sends as soon as it comes
up. The unordered copy is built with link control's own ``accept`` flop
returned in place of the receiver's, so it comes up three ``eng_clk`` cycles
after raising ``accept`` whatever the receiver does. The target is part of
``make link-test`` and so of CI (95 s, both builds included).

.. list-table::
   :header-rows: 1

   * - run
     - extra lag
     - required result
   * - with the handshake
     - 64 cycles (427 ns)
     - 6 passed, 0 failed
   * - with the handshake
     - 640 cycles (4.3 us)
     - 6 passed, 0 failed
   * - unordered copy
     - 640 cycles
     - fails with messages lost at bring-up

Each passing run brought the link up 9 times and moved 5,700 messages each
way in order. The one-off runs at other lags are in runs/link-history.rst.

``make link-ooc`` places and routes ``toe_link_core`` out of context on four
seeds, a third above each clock (runs/out-of-context.rst). The gearing has no
I/O cells out of context and is timed in the full image.

Not covered by the unit test: a partner that follows only the specification
(the top-level test has one), arrivals beyond the far run's -2,200 and
+755 ps, short clock stops toward A, a ref reset, and ``flush_request``
withdrawn without an eng reset.

Training rule
~~~~~~~~~~~~~

``make link-train-test`` runs ``tb/link/toe_link_train_tb.sv``, which
drives ``toe_link_train`` alone in Verilator. It is part of ``make
link-test`` and so of CI. A lane model stands in for the pins and the
gearing. Each lane has its own arrival at tap 0 (a0) and eye width, and its
tap is that of a DELAYF model stepped by ``delay_loadn`` and
``delay_move``. At tap t the bit is taken by the k-th edge after the one
that launched it when a0 + 25 t lies between (k - 1) T + m and k T - m,
with T = 1,666.7 ps and m = (T - eye) / 2. Between these windows the sample
is random. The partner sends TRAIN, and in two cases it changes to CHECK
twelve cycles after the cells reach a chosen tap of the data sweep, which
is inside that tap's first watch.

Before each case the testbench applies the rule of Training and alignment,
second watches included, to its own lane model and predicts every lane's
tap and ``lanes_found`` bit. After ``trained`` it requires for every lane:

- exactly the predicted tap and ``lanes_found`` bit,
- the DELAYF model at the tap that ``taps`` reports,
- for a lane with an eye, an arrival a0 + 25 t between -T and +T, so that
  its own edge or the next takes the bit,
- in the two nominal cases, the next edge.

A case must train within 9,200 cycles, which is the training time table
above without word alignment and lane check, plus the steps between. When
the frame lane has no eye, ``trained`` must instead stay low for 40,000
cycles (267 us) while the sweep starts at least three times. Each case
prints a line per lane and ``PASS`` or ``FAIL``, and the run ends with
``N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - case
     - lanes
     - required taps, data lanes 0 to 7 and frame lane
   * - ``nominal_659``
     - a0 from -410 to +410 ps in steps of 102.5 ps, eye 659 ps
     - 50, 46, 42, 38, 34, 30, 25, 21, 17, every lane at the next edge
   * - ``nominal_1507``
     - as ``nominal_659``, eye 1,507 ps
     - 50, 46, 42, 38, 34, 30, 28, 26, 24, every lane at the next edge (the
       last four eyes cut by tap 0)
   * - ``late_end``
     - a0 +766 ps, data eyes 200, 216, 400, 659, 1,000, 1,300, 1,490 and
       1,507 ps, frame eye 659 ps
     - 8, 4, 5, 8, 11, 14, 16, 16, 8, all at the next edge. Lane 0 has no
       eye (its next-edge run is taps 0 to 6 and its other run is centred
       at tap 70), so it takes the frame tap
   * - ``early_end``
     - a0 -2,221 ps, eyes as ``late_end``
     - 56 on every lane (arrival -821 ps), all at their own edge
   * - ``tie``
     - a0 from -709 to -562 ps and eyes from 659 to 1,507 ps, where the run
       cut by tap 0 and the next-edge run are equally far from tap 33, and
       lane 7 (-590 ps, 1,300 ps) one tap short of a tie
     - 4, 4, 5, 6, 8, 10, 10, 57, 4: the cut run, met first, at the own
       edge, and lane 7 at the next edge
   * - ``split_run``
     - a0 +5 ps, eye 205 ps (taps 30 to 37), word change in the first
       watch of data tap 33
     - 34 on every lane, since the second watch keeps lane 4's run whole
   * - ``t1`` (review T1)
     - a0 +6 ps, eye 190 ps (next-edge run of taps 30 to 36)
     - none, ``trained`` stays low
   * - ``t1_data``
     - as ``t1``, frame eye 659 ps
     - no data lane has an eye, every lane at the frame tap 33
   * - ``t2`` (review T2)
     - as ``split_run``, word change in the first watch of data tap 30
     - lane 4 no eye at the frame tap, 34 on every lane

The a0 of ``late_end`` and ``early_end`` are the ends of the range over
which no eye from 200 to 1,507 ps is taken by an edge other than its own or
the next, in the testbench's model. ``skew_limit.py`` rounds the bit to
1,667 ps and puts the high end at +767 ps.

The target also builds a copy of the RTL with ``LAST_CENTRE`` set to 127,
which is the rule of 0794672, and runs ``t1`` and ``t2`` on it. Both must
fail with a lane taken two edges late, so the check is seen to fail on
every run.

With the RTL of b8b7353 every case passed with the taps of the table, and training took 7,927 to 8,967 cycles. In ``t1`` the training
had started eleven sweeps in 40,000 cycles and was still sweeping. The copy
without the limit trained ``t1`` after 7,927 cycles with every lane at tap
100 (2,506 ps, two edges late), and in ``t2`` it took lane 4 to tap 100
(2,505 ps) with its ``lanes_found`` bit set. The target took 36 to 41 s,
nearly all of it the two builds side by side, and the runs take under a
second. The testbench gave the same results in Icarus (46 to 48 s), which
the target does not run.

Not driven here: ``start`` during a sweep, two changes of word in one
sweep, and a DELAYF step other than 25 ps. The lane check is outside the
module.

Known limits
------------

- Every lane must arrive at its IDDRX2F, at tap 0, within the range of the
  pin timing budget (Capture within a bit) of its launching clock edge.
  Outside it a stop of the partner's clock shorter than a loss can change
  the word before the stop.
- Data lanes are checked once per training. A data lane that leaves its eye
  later is not seen until the frame lane fails too.
- The receive FIFO write side does not check for overflow. It relies on the
  partner keeping to ``limit``.
- A LINKUP copy exactly 32 link losses old passes as current. The link-layer
  section (Try number wrap) shows that no copy lives that long, given that the
  partner puts every LINKUP on the wire within 1 us of building it.
- The session rule after configuration relies on the partner echoing the
  session it holds whenever it keeps state of that pairing (link-layer
  section, Sessions).
- A LINKUP, TRAIN, CREDIT or IDLE inside a partner's POST is taken as data
  (Receive path, above).
