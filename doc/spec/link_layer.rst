Link layer
==========

Each direction carries engine messages, numbered implicitly in the order
sent, and link-layer words. The link layer makes three promises: a message
is accepted whole or not at all, accepted messages are delivered once and in
order, and nothing is dropped for lack of space. A loss of the partner's clock
or a reset of either link domain costs time, never a message.

Link-layer words
----------------

.. list-table::
   :header-rows: 1

   * - word
     - fields
   * - IDLE
     - none
   * - TRAIN
     - the constant ``0xFF00_FF00_FFFF_0000``, so every lane carries
       ``00110101`` in bit times 0 to 7
   * - CHECK
     - the constant ``0xEF00_FF00_FFFF_0000``, TRAIN with opcode 0xE, so
       lane 4 carries ``00110100`` and every other lane ``00110101``
   * - CREDIT
     - [31:16] ``ack``, [15:0] ``limit``
   * - LINKUP
     - [59:52] ``session``, [51:44] ``echo``, [43] ``echo_valid``, [42]
       ``up``, [41:37] ``try``, [36:32] ``echo_try``, [31:16] ``ack``,
       [15:0] ``limit``

``ack`` is the number of messages the sender of the word has accepted from
its peer in the current pairing of sessions, modulo 2^16. ``limit`` is a word
credit limit, modulo 2^16. The peer may send a message of ``n`` words while
``limit - sent`` (modulo 2^16) is at least ``n``, where ``sent`` counts the
message words it has sent since link-up. Both fields are absolute values, so
a CREDIT word may be repeated or lost without harm. Link-layer words take no
credit, and a CREDIT is sent ahead of any queued message.

A message is committed to the receive FIFO only when its last word has
arrived. Its length comes from the opcode of its first word.

TRAIN and CHECK carry the pattern against which a receiver checks the bit of
each data lane after it has trained (LVDS link, Lane check). The two words
differ only in bit time 7 of lane 4, which the check leaves out.

Sessions
--------

Each side keeps an 8-bit session number that changes whenever that side loses
its message state: configuration, an engine reset on the prototype, and a
reset of the companion board. The prototype keeps its session number in a
register that no domain reset clears and advances it by one at every engine
reset. A side seeing a new peer session in a LINKUP starts its ``ack`` for
that peer at zero, and restarts numbering its unacknowledged messages at
zero, so they are all sent to the new peer session.

Configuration starts the prototype's session from the same value every time,
so a partner that kept its state may still hold that value as its peer
session. The prototype therefore checks the first LINKUP that it receives in
each engine session. If that word has ``echo_valid`` set and ``echo`` equal to
the prototype's session, the prototype advances its session by one before it
sends a LINKUP with ``echo_valid`` set. This is safe because a LINKUP with
``echo_valid`` clear never brings a side up, so the partner can have paired
with nothing before the change. The echo may also come from one of the
prototype's own LINKUPs of this engine session, when the partner aligned to
them before the prototype received anything. The prototype then moves on
once more than it needed, which costs the partner one more new pairing before
any message has been exchanged. The partner must do the following, and the
partner model does:

- keep the session of the peer it paired with, and echo it with
  ``echo_valid`` set in every LINKUP, for as long as it keeps any state of
  that pairing (``ack``, message numbering, credit);
- clear ``echo_valid`` whenever it drops that state;
- treat every LINKUP whose session differs from the one it echoes as a new
  peer, whatever else it remembers.

With these rules a freshly configured prototype always shows the partner a
session other than the one the partner holds. No mark and no random or
time-derived number is needed.

Link-up
-------

Each side keeps a 5-bit try number and advances it whenever its link goes
down. LINKUP words are sent in every idle word, so copies from an earlier
attempt are still in flight when a new one starts, and they look like current
ones. The try number tells them apart. A LINKUP is current for a side only
when its ``echo_try`` equals that side's try number.

A side's link is down after configuration, while its receiver is not
aligned, while either link domain is in reset, and after it sees
TRAIN or a LINKUP with ``up`` clear from a peer it considered up.

1. While its receiver is not aligned, a side sends TRAIN. A receiver is
   aligned once it has trained, found the word alignment and checked its
   data lanes.
2. Once aligned, it sends LINKUP with its session, the last peer session seen
   in ``echo`` (``echo_valid`` set once it has seen one), ``up`` clear, and
   its current ``ack`` and ``limit``. ``limit`` is its receive FIFO's free
   space in words, and its count of received message words restarts at zero.
3. A side pairs when it receives a LINKUP whose ``echo`` is its own session
   and whose ``echo_try`` is its current try, with ``echo_valid`` set, and
   remembers the peer's ``try`` from that word. It then starts accepting
   messages and becomes up once its receiver accepts. From then on its
   LINKUP words carry ``up`` set. A side must send no LINKUP with ``up`` set
   and no CREDIT before its receiver accepts, because the peer starts
   sending on either of them.
4. An up side starts sending messages once it has received a current LINKUP
   with ``up`` set, or a CREDIT. It rewinds its transmitter to the first
   message that the peer's ``ack`` does not cover, sets ``sent`` to zero and
   takes the peer's ``limit``. Until then it sends LINKUP in place of IDLE.
5. A LINKUP with ``up`` clear takes a paired side down only when its
   ``try`` differs from the peer try the side paired with. TRAIN always
   takes it down.
6. A side sends CHECK in place of every LINKUP from the time its receiver
   aligns, and again from every TRAIN that it receives, until it next
   receives a LINKUP, CHECK or CREDIT. CHECK never changes the state of the
   side that receives it.

Rule 6 means that a side whose receiver trains gets only TRAIN and CHECK from
its peer, apart from words that the peer sent before it had decoded the
side's first TRAIN. A peer that is not aligned sends TRAIN, and an aligned
one sees the TRAIN and answers with CHECK. Two sides that align at about the
same time both send CHECK, each takes the other's CHECK, and both go on with
LINKUP, so neither waits on the other. Answering with TRAIN instead would
not end, because each side would keep the other sending it. CHECK can leave
the receiving side's state alone because a side whose receiver trains again
sends TRAIN for the whole of the training, and TRAIN takes a paired peer
down.

The receiving side's ``ack`` cannot change between its LINKUP and the first
message of the new link, because it accepts nothing before its peer starts
sending, so the rewind point is exact.

Try number wrap
~~~~~~~~~~~~~~~

A stale copy passes only if the receiving side's try has advanced a multiple
of 32 times since the copy was built. A LINKUP built now with an old
``echo_try`` does no harm, because its ``ack``, ``limit`` and ``up`` are the
sender's present ones. Only a copy built before a loss can mislead, so we
bound how long a copy can live and how fast the try can advance.

- A copy lives only in the sender's transmit path, on the wire and in the
  receiver's pipeline. The partner must put a LINKUP on the wire within 1 us
  of building it. The prototype decodes a LINKUP and hands it to link control
  within about 0.3 us (six ``rx_sclk`` cycles of gearing and decode, then at
  most two payloads of the status crossing at about 80 ns each). Its receive
  path keeps nothing across a loss: a clock loss or an rx reset clears the
  decode and link control ignores the first status payload after the clock
  returns, and a loss of word alignment stops the decode until the lanes have
  trained again. A copy is therefore at most about 1.3 us old when it is
  judged.
- The prototype's try advances when the link goes down from any state after
  HANDSHAKE, when HANDSHAKE loses the receiver, and on entry to FLUSH. Link
  control stays in HANDSHAKE for at least 31 ``eng_clk`` cycles (620 ns)
  before it can pair, so two such departures are at least 620 ns apart. A loss of
  the receiver can follow a departure at once, but the link then needs at
  least 3.5 us (2.56 us of steady clock and 0.96 us of gearing restart) or a
  full training before HANDSHAKE again, and FLUSH is entered once per eng
  reset.
- 32 advances therefore take at least 31 x 620 ns, about 19 us, which is 15
  times the longest life of a copy.

A copy delayed beyond these bounds, for example by a partner that stores
LINKUP words, can still pass after exactly 32 losses. The top-level case
``top_stale_aged`` replays copies 16 and 17 losses old, the first of which a
4-bit try number would take for current.

Retention and acknowledgement
-----------------------------

A transmitted message stays in the transmit queue until the peer's ``ack``
covers it. It is then removed and its space reused. After a link-up every
unacknowledged message is sent again, whole and in order. A receiver accepts
messages only while up, counts every committed message in ``ack``, and keeps
the committed count and ``ack`` through a reset of its own link domain. A
message can therefore be neither repeated nor lost by a clock loss or by a
reset of the receive or transmit domain alone.

An up side sends a CREDIT whenever its ``ack`` or ``limit`` has changed and at
least every 64 words when nothing has changed.

The words of one message are sent back to back, with no link-layer word
between them. A receiver cannot check this, because words 1 to 3 of a POST
are arbitrary data, so the rule binds the sender. A message cut by a link
going down is dropped whole and sent again after the next link-up. A sender
whose transmitter is reset or stopped inside a word must therefore never let
that word's frame pattern complete, because the receiver would then commit
the cut message.

An engine reset restarts the prototype's ``ack`` and its message numbering
at zero along with its new session, because the restarted engine has
accepted nothing and queued nothing.
