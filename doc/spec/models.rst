Protocol models
===============

Two Murphi models check the ordering and replay rules before the RTL that
implements them is trusted. The message model covers the link layer in both
directions, the router, the descriptor handles and the release merge, with
every message as a record in a queue. The slice pipeline model runs the six
stages of one slice cycle by cycle against the order contract. Both are
checked with rumur (Debian package ``rumur``), whose generated C is compiled
with ``cc -std=c11 -O2 -mcx16 -pthread`` and run with 15 threads, or with
the number in ``MODEL_THREADS`` when it is set.

``make model`` runs every configuration below into ``build/model/`` and
prints the verdict, the state count and the run time of each. It fails on
anything but "No error found" with a non-zero state count, including a
rumur or compiler error, a crash and a run past 300 s. ``make
model-selftest`` runs copies with known faults and fails unless every copy
is rejected. Neither target is part of CI.

Results
-------

The message model's figures are from one run of its eighteen configurations
at the link-up change (the CHECK word and the guard on alignment), one at a
time with ``MODEL_THREADS=4`` and the settings that ``make model`` gives
each, on the 15-core build machine beside other jobs (load average 4 to 15).
The slice rows of the table were not rerun, because the pipeline model did
not change. Each configuration is under the five-minute limit. The figures
at the CANCEL change and earlier runs are in runs/model-history.rst.

.. list-table::
   :header-rows: 1

   * - configuration
     - scope
     - states
     - run time
     - verdict
   * - ``message_traffic``
     - three messages, scripts 0 to 31 of the 64 without a CANCEL, no fault
     - 5,010,588
     - 33.1 s
     - no error found
   * - ``message_traffic_32``
     - the same, scripts 32 to 63
     - 5,032,124
     - 34.7 s
     - no error found
   * - ``message_cancel``
     - three messages, scripts 64 to 94, the first 31 of the 61 with a
       CANCEL, no fault
     - 3,468,594
     - 24.5 s
     - no error found
   * - ``message_cancel_95``
     - the same, scripts 95 to 124
     - 4,150,058
     - 30.0 s
     - no error found
   * - ``message_faults``
     - two messages, scripts 0 to 2 of the 16 without a CANCEL, one rx, tx or
       engine reset at any time, one engine message retained
     - 10,522,710
     - 77.9 s
     - no error found
   * - ``message_faults_3``
     - the same, scripts 3 to 5
     - 3,554,388
     - 25.4 s
     - no error found
   * - ``message_faults_6``
     - the same, scripts 6 and 7
     - 7,275,266
     - 59.5 s
     - no error found
   * - ``message_faults_8``
     - the same, scripts 8 and 9
     - 3,842,422
     - 27.8 s
     - no error found
   * - ``message_faults_10``
     - the same, script 10
     - 11,533,182
     - 90.3 s
     - no error found
   * - ``message_faults_11``
     - the same, scripts 11 to 13
     - 4,365,550
     - 32.2 s
     - no error found
   * - ``message_faults_14``
     - the same, scripts 14 and 15
     - 7,030,212
     - 55.5 s
     - no error found
   * - ``message_cancel_faults``
     - the same, scripts 16 to 19 (a CANCEL first)
     - 5,652,384
     - 38.9 s
     - no error found
   * - ``message_cancel_faults_20``
     - the same, scripts 20 and 21 (POST or INC, then CANCEL)
     - 2,872,102
     - 19.9 s
     - no error found
   * - ``message_cancel_faults_22``
     - the same, scripts 22 to 24
     - 8,913,218
     - 65.0 s
     - no error found
   * - ``message_recovery``
     - one message of five kinds, one fault of any kind, a reconfiguration
       among them, liveness proved
     - 1,413,291
     - 41.4 s
     - no error found
   * - ``message_cancel_recovery``
     - POST on counter 0 and its CANCEL, one fault of any kind, one engine
       message retained, liveness proved
     - 2,695,257
     - 115.4 s
     - no error found
   * - ``message_window``
     - five fixed messages, the partner free to hold its FIFO, liveness
       proved
     - 2,799,996
     - 98.5 s
     - no error found
   * - ``message_cancel_hold``
     - POST, CANCEL, POST and CANCEL of counter 0, liveness proved
     - 1,027,490
     - 31.5 s
     - no error found
   * - ``slice_mixed``
     - five messages from seven kinds, any arrival and pop timing
     - 4,164,771
     - 128.9 s
     - no error found
   * - ``slice_deep``
     - six messages from four kinds that fill one bucket and the pool
     - 1,503,590
     - 53.8 s
     - no error found
   * - ``slice_debt_rtl``
     - ``slice_deep`` with the RTL's walk debt figures
     - 1,503,534
     - 60.7 s
     - no error found
   * - ``slice_cancel``
     - four messages from all nine kinds, CANCEL of either counter among them
     - 1,053,944
     - 18.6 s
     - no error found
   * - ``slice_cancel_walk``
     - five messages from the six kinds that post, increment and cancel
       both counters in bucket 0
     - 1,760,293
     - 43.3 s
     - no error found
   * - ``slice_cancel_table1``
     - ``slice_cancel_walk`` with a dead table of one entry
     - 1,635,420
     - 38.0 s
     - no error found
   * - ``slice_cancel_chain``
     - six messages from four kinds that put a cancelled entry in a chain
       behind live ways
     - 1,272,443
     - 31.8 s
     - no error found
   * - ``slice_cancel_skip``
     - ``slice_cancel_chain`` with periodic steps skipped while a count
       walk's own debt is owed
     - 1,272,987
     - 37.3 s
     - no error found
   * - ``slice_cancel_skip_debt``
     - six messages of the INC, the POST and the CANCEL of counter 1, three
       messages of debt per walked entry, the same skip rule
     - 274,250
     - 7.9 s
     - no error found

The slice pipeline rows are from a run of the slice configurations one at
a time with ``MODEL_THREADS=4`` after the skip rule changed to the count
walk's own debt, while other jobs kept the load average between 10 and 36.
The state counts of the configurations without ``STEP_SKIP`` are those of
the run before the change. With a step skipped under any walk debt, as
the model had it before, ``slice_cancel_skip`` had 1,276,631 states.

At release 1.0 ``message_faults_late`` (scripts 8 to 15, one fault of any
kind) had 50,735,797 states, and its run here beside other jobs reached the
300 s limit. Two scripts make most of the fault runs' states: a POST on
counter 1 followed by a POST on counter 0 or 1 (scripts 2 and 10), where a
RELEASE leaves while the second POST arrives. The fault runs on two messages
therefore retain one engine message and leave the reconfiguration to the
recovery runs. What that leaves out is listed under What the model leaves
out.

.. list-table:: The cut on the two largest scripts (one fault, two messages)
   :header-rows: 1

   * - script
     - states without the cut
     - states with the cut
   * - 2: POST on counter 1, POST on counter 0
     - 24,933,545
     - 7,584,258
   * - 10: POST on counter 1, POST on counter 1
     - over 40,100,000 (stopped after 1,288 s)
     - 10,597,058

The figures without the cut are from a revision of this model that took one
more step to return a handle parked for its write. The scripts are then
split into pieces of at most about ten million states, which leaves nothing
out, and so are the three-message runs. In the runs side by side
``message_traffic`` in one piece (scripts 0 to 63), scripts 3 to 9, 11 to 15
and 20 to 24 of the fault runs as single pieces, and
``message_cancel_recovery`` with two engine messages retained all reached
the 300 s limit, which set the pieces above. ``message_cancel`` in one
piece took 270.5 s there. Every ``cover`` statement listed below was reached in its
configuration, since rumur counts an unreached cover as an error.

The reconfiguration fault resets every variable of the prototype's side to
its configuration value while the partner keeps its state. With the session
rule off (``CONFIG_SESSION=false``, one message, one fault) the model finds
"reply that the order contract does not make": the reconfigured engine keeps
its old session, the partner takes it for the same peer and resends its
POST, and a second COMPLETION arrives for one POST. That counterexample is
``top_reconfigure`` at the pins and in the link unit test.

``make model-selftest`` runs these copies and requires each to be rejected
with the verdict given:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - required verdict
   * - ``no_link_try``
     - message model, ``message_faults`` with ``LINK_TRY`` off
     - rejected (a lost message or a CREDIT inside a message)
   * - ``no_window_guard``
     - message model, ``message_window`` with ``WINDOW_GUARD`` off
     - live-window invariant fails
   * - ``no_config_session``
     - message model, ``message_recovery`` with ``CONFIG_SESSION`` off
     - reply that the order contract does not make
   * - ``no_accept_order``
     - message model, ``message_recovery`` with ``ACCEPT_ORDER`` off
     - message lost: the receiver does not accept yet
   * - ``no_accept_low_first``
     - message model, ``message_recovery`` with ``ACCEPT_LOW_FIRST`` off
     - message lost: the receiver does not accept yet
   * - ``cancel_keeps_command``
     - message model, ``message_cancel``, a CANCEL counts its counter's
       pending command but neither removes it nor marks it dead
     - removed command released
   * - ``reclaim_twice``
     - message model, ``message_cancel``, a scrub step leaves its entry dead,
       so the entry can be reclaimed again
     - handle held in more than one place
   * - ``cancelled_early``
     - message model, ``message_cancel``, the arbiter lets a CANCELLED pass
       the other slice's horizon and older reply
     - reply passed an unfinished message or an older reply of another slice
   * - ``no_send_check``
     - message model, ``message_recovery`` with ``SEND_CHECK`` off, so a
       side sends LINKUP while its peer trains
     - liveness fails
   * - ``train_unanswered``
     - message model, ``message_recovery``, a TRAIN received does not set
       ``peer_training``
     - liveness fails
   * - ``no_such_constant``
     - a configuration names a constant that the model lacks
     - rejected before generation
   * - ``syntax``
     - a syntax error in the message model
     - rumur error
   * - ``time_limit``
     - ``message_faults`` given one second
     - time-out
   * - ``no_held_write``
     - pipeline model, ``slice_deep``, held writes ignored
     - unknown read data used
   * - ``horizon_skips_s6``
     - pipeline model, ``slice_deep``, horizon taken from S5 onwards
     - horizon invariant fails
   * - ``debt_walk_ahead``
     - pipeline model, ``slice_deep``, refusal blind to a walk completing
       in S6
     - count walk started with walk debt owed
   * - ``debt_paid_ahead``
     - pipeline model, ``slice_deep``, refusal blind to the payment of the
       message completing in S6
     - tables disagree with the reference
   * - ``debt_bubble``
     - pipeline model, ``slice_deep``, one message of debt ignored while S6
       is empty
     - count walk started with walk debt owed
   * - ``cancel_count_in_s2``
     - pipeline model, ``slice_cancel``, a CANCEL takes ``P`` and the
       generation in S2 with the value's forwarding (review C1)
     - pending count differs from the counter's live commands
   * - ``no_walk_tracking``
     - pipeline model, ``slice_cancel_chain``, walks leave the scrubber's
       chain position as it was
     - scrubber's cursor is not in its bucket's chain
   * - ``active_cleared_early``
     - pipeline model, ``slice_cancel``, a step that empties the dead table
       clears the active flag with a CANCEL behind it in S2 to S5
     - dead table entries only while the scrubber is active
   * - ``dead_way_matched``
     - pipeline model, ``slice_cancel``, the way compare leaves out the
       generation
     - INC released more than its counter's live commands
   * - ``no_cancel_bypass``
     - pipeline model, ``slice_cancel``, S5 does not take the generation of
       a CANCEL of its counter completing in S6
     - generation differs from the counter's
   * - ``skip_any_debt``
     - pipeline model, ``slice_cancel_skip``, S5 skips a periodic step under
       any walk debt, as the first dropped rule of the cancel section did
     - periodic step skipped other than a count walk's debt says
   * - ``inc_walk_ends_skip``
     - pipeline model, ``slice_cancel_skip_debt``, S5 lets a periodic step
       act behind a completing INC walk, as the second dropped rule did
     - periodic step skipped other than a count walk's debt says

Message model
-------------

``model/message_protocol.m`` has two sides, the prototype (engine) and the
companion board (partner), joined by a wire in each direction. Both sides run
the link layer of the link-layer section: TRAIN, CHECK, LINKUP and CREDIT
words, sessions, ``ack`` and ``limit``, retention of every message until the
peer's ``ack`` covers it, rewind at link-up, and a message committed only
when its last word arrives. A message word carries its link number and its partner
message number for checking only. The partner sends INC, POST, READ and
CANCEL under credits and receives RELEASE, COMPLETION, COUNTER and CANCELLED.
The engine side holds the receive FIFO, the router, the descriptor store, two
slices, the arbiter, the egress and the transmit retention queue.

Each side keeps ``peer_training`` as its receive path does. It is set while
the side's receiver trains and by a TRAIN received, and cleared by a CHECK,
LINKUP or CREDIT received. While it is set the side sends CHECK wherever it
would send LINKUP, and a CHECK received changes nothing else. A receiver
that trains aligns only when the last word it took was a TRAIN or a CHECK,
which stands for the lane check passing on their pattern. A LINKUP, CREDIT
or message word taken while it trains holds it back until the next TRAIN or
CHECK.

A CANCEL removes its counter's pending command, if there is one, and marks
the command's handle dead. A scrub step of the same slice later reclaims the
dead entry and pushes its handle into the slice's return queue, from which the
arbiter hands it to the store. A CANCEL that finds a dead entry of its counter
still stored waits for the scrub step, as the hold steps make it wait in the
RTL. A scrub step that finds the return queue full waits in S6 and holds the
slice's later messages, and the CANCELLED reply carries the number removed
(0 or 1 here).

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - reason
   * - wire
     - 2 words in flight per direction, in order
     - two LINKUP copies in flight are enough to replay a stale one
   * - messages
     - 1 to 3 per run (4 in ``message_cancel_hold``, 5 in
       ``message_window``), all queued at the start
     - three give a post, its trigger and a collision on the other slice
   * - message kinds
     - POST on counter 0 at threshold 1, INC of counter 0, POST on counter 1
       at threshold 0 (released at once), READ of counter 1, CANCEL of
       counter 0
     - a stored post, its trigger, an immediate release on the other slice,
       a two-word reply and the removal of the stored post
   * - scripts
     - numbers below ``4^n`` (``n`` messages) hold no CANCEL, with message
       ``m`` in base-4 digit ``m`` as at release 1.0, and the
       ``5^n - 4^n`` scripts with a CANCEL follow in the order of their
       base-5 numbers
     - the configurations of release 1.0 keep their scripts
   * - POST and RELEASE
     - 4 words; COUNTER 2 words; INC, READ, CANCEL, COMPLETION and
       CANCELLED 1 word
     - as the formats give them
   * - engine receive FIFO
     - 5 words
     - a POST and an INC; two POSTs wait for credit
   * - partner receive FIFO
     - 4 words
     - one RELEASE, so the partner can hold the engine off
   * - transmit retention queue
     - 2 messages (1 in ``message_window`` and in every fault run on two
       messages)
     -
   * - slices
     - 2, each with a 1-entry ingress FIFO, release FIFO and reply FIFO, one
       counter and one pending command
     - the slice pipeline model covers the inside of a slice
   * - descriptor handles
     - 2, one write queue entry, one read queue entry
     - the third POST of a run finds no handle
   * - return queue
     - 1 handle per slice (the RTL's has 8)
     - a second reclaim finds it full
   * - sequence numbers
     - 3 bits, starting at 6, so every run crosses the wrap
     -
   * - sessions, link-up tries
     - 3 engine sessions, tries modulo 4
     -
   * - faults
     - at most one per run: rx reset (which stands for a partner clock loss
       as well), tx reset, engine reset, or a reconfiguration (only in the
       recovery runs)
     -

The engine reset is one step that clears the engine side, the receive FIFO,
the retention queue, the store's queues and the handles, and advances the
session, because the reset sequencer asserts it only after both flushes are
done. Each domain reset lasts until a later step ends it, and the link stays
down throughout.

The accept handshake is modelled on the engine side. Link control's
``accept``, the receiver's accept and the acknowledgement are three states,
and each follows the one before it in a step of its own. The model state
OPENING stands for ACCEPT_CLEAR and ACCEPT_WAIT. The receiver's accept falls
in the step in which the link goes down, because the 31-cycle wait covers the
few cycles by which it lags there, and only the acknowledgement may stay
high. The partner accepts as soon as it is up, as the link-layer section
requires of it. Two self-test copies break it:

- ``ACCEPT_ORDER=false``: the engine comes up when it raises ``accept``, and
  the partner's first message arrives before the receiver accepts. No fault
  is needed. This is also the unordered copy of ``make link-accept-lag``.
- ``ACCEPT_LOW_FIRST=false``: the engine raises ``accept``, its receiver
  answers, and a tx reset takes the link down before it came up. The
  receiver stops, but the acknowledgement still reads high when the next
  handshake raises ``accept``, so the engine comes up at once and the
  partner's next message is lost. The link's one-off copy that skips
  ACCEPT_CLEAR showed the same loss (runs/link-history.rst).

Checks
~~~~~~

- A message word that its receiver does not expect is an error: a header
  inside a message, a word without its header or out of place, and a CREDIT
  inside a message.
- A message that reaches the engine while its receiver does not accept and
  link control is past HANDSHAKE is an error (message lost).
- Every committed message carries the link number equal to the receiver's
  ``ack``, so no message is lost, repeated or reordered within a pairing of
  sessions, and the engine receives the partner message that the link number
  stands for.
- Neither receive FIFO overflows.
- Every RELEASE, COMPLETION, COUNTER and CANCELLED that reaches the partner
  is the next one that the order contract gives for the partner's own stream
  since the current engine session began (releases and replies checked as
  two streams). A RELEASE carries the descriptor of its own post, read from
  the slot or from the write queue. A CANCELLED therefore arrives once, in
  sequence order among the replies, with the number of commands that the
  contract removes.
- No release record of a command that a CANCEL of the current session has
  removed leaves the arbiter.
- Each reply leaving the arbiter is older than every reply and unfinished
  message of the other slice. Each release is older than every release of
  the other slice and than its queued message if that one will push a
  release. Both are judged on unbounded numbers, while the arbiter itself
  uses only the 3-bit serial compare.
- The release merge uses each slice's release horizon. A slice here keeps an
  unfinished message only at its ingress head, which holds the release
  horizon whatever its kind, as in the RTL, so the release horizon equals
  the horizon. Passing READs and stored POSTs inside a slice is checked in
  the pipeline model.
- The live window (``next_seq`` minus the oldest number with a record or an
  unfinished message) stays below 2^(bits - 1).
- A free handle has no owner, a released handle is owned by the post it
  releases, and a slot is never rewritten while a read of another post's
  descriptor in it is queued.
- A handle out of the free list is held in exactly one place and a free one
  in none. The places are a slice's ingress entry, its pending command, a
  release or reply record, a dead entry, the return queue or a waiting scrub
  step, the read queue, and the way back to the free list. A handle goes
  back only after its release read, its rejected POST's reply or its
  reclaim, and only once its descriptor write has completed, so it is never
  offered while a read or write of it is queued.
- A state with no enabled rule is a deadlock unless the partner has received
  every result it is owed and every handle but those of pending commands is
  back in the free list. In the configurations that prove liveness, from
  every state a state is reachable in which both hold.

Covers: the partner waits for credit; releases of both slices wait at the
arbiter; a read is served from the write queue; a post finds no handle; a tx
reset while the removal indication is still crossing; a tx reset that cuts a
message on the wire; an rx reset while the partner still holds credit; a new
engine session that renumbers messages that the old one had not
acknowledged. With CANCEL, in ``message_cancel``: a reclaimed handle queued
while its descriptor write is still queued; a CANCELLED waiting behind an
older reply of the other slice; a reclaimed handle taken by a new POST. In
``message_cancel_95``, whose scripts end with the CANCEL: a CANCEL completing
while a release of its counter triggered before it is still queued; a CANCEL
waiting for the scrubber. In ``message_cancel_faults_20`` and
``message_cancel_recovery``: a tx reset while a CANCELLED is retained; an rx
reset while a removed entry waits for the scrubber; a new engine session that
renumbers an unacknowledged CANCEL. In ``message_cancel_hold``: a scrub step
waiting for return queue room. For the link-up change, both sides aligned
and sending CHECK, and a training receiver about to take a CHECK, are
traffic covers. The engine's receiver training after a fault and about to
take a LINKUP, CREDIT or message word, and a partner that had paired
answering the engine's training with CHECK, are fault covers. The traffic
covers are required in ``message_traffic``, and the fault covers in every
fault run but ``message_cancel_faults_20`` and ``message_cancel_recovery``,
whose engine messages are all one word long.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- A reset of the companion board (a new partner session) and resets of the
  partner's own link domains. The partner runs the same link rules, so the
  engine-side faults exercise every rule that such a reset would.
- IDLE words, and the CREDIT sent every 64 words when nothing has changed.
  The wire loses words only while a receiver is in reset or not aligned, and
  then the link retrains, so no CREDIT that the model omits could be the only
  carrier of a change.
- The gearing, the delay taps, the word aligner and the attempts of the lane
  check. Alignment is one step that may come at any time after the reset
  ends once the last word taken was a TRAIN or a CHECK, even while words that
  the peer sent under the old link are still in flight behind it, and even
  before the side has sent its own TRAIN. The real receiver needs 32 such
  words in a row, about 50 us after its reset, when those words have long
  landed and it has sent TRAIN all along, so the model is the harsher case. A lane
  that never passes keeps the link down, which the LVDS link section
  states, and is not modelled.
- The TRAIN that link control sends after an engine reset until it sees the
  receiver aligned. The partner learns of the engine reset from the next
  LINKUP instead, and a TRAIN reaching a partner that has paired is checked
  after every rx reset of the engine.
- The delay of the receive status crossing. Link control sees
  ``peer_training`` as soon as the receive path changes it. A LINKUP sent
  while a TRAIN crosses is the same as one sent before the TRAIN arrived,
  which the wire already allows.
- The partner's retraining after a tx reset of the engine, which stops the
  engine's clock long enough for the partner to see a clock loss. That is a
  reset of the partner's own receive domain, left out above, and the
  engine's rx reset checks the same rules from the other side.
- The Gray-coded crossing of the receive FIFO's committed write pointer. A
  POST is committed as one step, so its pointer moves by four words at once.
  The RTL must not let that crossing or an rx reset expose part of a message.
- The mem reset, the router's accept and dispatch stages, two messages per
  cycle, and the inside of a slice (each slice handles a message in one step,
  pushing its records and leaving the horizon in the same step).
- A second fault in one run.
- In the fault runs on two messages, a second unacknowledged engine message
  and the reconfiguration. These runs are the cut that keeps each
  configuration within five minutes (Results above). A fault that finds
  two engine messages unacknowledged is still checked in
  ``message_recovery``, where one POST on counter 1 gives a RELEASE and a
  COMPLETION. The partner's rewind over two messages is checked with every
  fault. The reconfiguration is checked in ``message_recovery`` and in
  ``message_cancel_recovery``, which retains one engine message too.
- Counters of ``ack``, ``limit`` and ``sent`` are plain small integers, so
  the modulo-2^16 wrap of those fields is not covered.
- The scrubber's pace. A scrub step may reclaim a dead entry at any time
  after its CANCEL, while the RTL inserts steps only after every eighth
  message of the slice. The liveness result therefore does not say that a
  quiet slice returns its removed commands' handles. It does not, because
  no step is inserted without messages, so the handles stay out of the free
  list until the slice has traffic again.
- The dead table, the generations and the pending counts. Each slice has one
  counter and at most one pending command, so a CANCEL removes 0 or 1
  commands, and a dead entry of the slice is always one of the CANCEL's
  counter. The slice pipeline model covers the rest.
- The arbiter's reclaim buffer and the ``df`` stage. A reclaimed handle
  goes from the return queue to the store in one step and does not wait for
  a rejected POST's handle, so the store sees the two kinds of return in
  every order, which includes the RTL's.

Decisions the specification did not settle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An engine reset restarts the engine's own ``ack`` and its message numbering
  at zero. The link-layer section states this only for a side that sees a new
  peer session, but the partner restarts its numbering at zero when it sees
  the engine's new session, so the engine must match it.
- A LINKUP with a new peer session takes an up side down before anything else
  in it is used.
- A side sends LINKUP in every free word while it is down or waiting, as
  written, so up to two copies are in flight.
- The words of a message are sent back to back. Link words go only between
  messages. A TRAIN, CHECK or LINKUP in the middle of a message drops the
  partial message, and a CREDIT there is a framing fault.
- A message word taken while the receiver trains holds the alignment back,
  as a LINKUP or CREDIT does, because the lane check fails on every word but
  TRAIN and CHECK.
- A CHECK carries none of the LINKUP's fields, so a side that sends CHECK
  keeps its news (``announce``, and the first LINKUP after going down) for
  the LINKUP that follows.
- A side that is up but not yet sending (it has not seen the peer's LINKUP
  with ``up`` set) already accepts messages, and a CREDIT received then starts
  its sending as a LINKUP with ``up`` set would. A CREDIT received while down
  is ignored.
- ``limit`` is the message words received since link-up plus the free words
  of the receive FIFO, announced by a CREDIT whenever it or ``ack`` changes.
- The rewind point is the peer's ``ack``, never the head of the retention
  queue, because the removal indication of a message already acknowledged may
  still be crossing when a tx reset takes the link down.
- A rejected POST's handle goes back when the arbiter pops its completion and
  its descriptor write has completed.
- A release read served from the write queue returns its handle only after
  the write has completed, as the descriptor store section states. The model
  of release 1.0 freed it at the read, which the one-entry write queue hid.
- A reclaimed handle yields on ``df`` only to a rejected POST's handle that
  the arbiter has already taken into its ``df`` buffer, as the RTL does.
  Yielding to a rejected POST's reply that still waits at a slice head would
  let the two wait for each other. A slice whose scrub step waits in S6 for
  return queue room keeps its horizon, and through it a rejected reply of
  another slice, while that reply would keep the reclaimed handle off
  ``df``. The model has no case of this, because only slice 0 stores and
  rejects POSTs.
- The router's window guard is scaled to the 3-bit numbers: it stops
  dispatching while any horizon or head is three or more numbers behind
  ``next_seq``. The model dispatches one message per step, so the margin
  of four that the router section allows for two messages per cycle is not
  needed here.

Counterexamples
~~~~~~~~~~~~~~~

**Stale LINKUP cuts a message** (link layer as written, no fault needed).
The replay is ``model-selftest`` copy ``no_link_try``; the trace is:

1. Both sides align. The engine sends LINKUP (up clear). The partner answers
   with LINKUP (up clear, echo of the engine's session), twice.
2. The engine takes the first copy, comes up and sends LINKUP (up set). The
   second copy then reads as "up clear from a peer considered up", so the
   engine goes down, sends LINKUP (up clear) and comes up again on a third
   copy.
3. The partner takes the engine's first LINKUP (up set), comes up and starts
   sending: a CREDIT and the first word of a POST. The engine takes both.
4. The partner now takes the engine's LINKUP (up clear) from step 2 and goes
   down, cutting the POST after one word. Before it has sent anything, it
   takes the engine's second LINKUP (up set), comes up and starts sending
   again with a CREDIT.
5. The engine receives a CREDIT in the middle of the POST. It never saw the
   partner go down. Had the next word been a new header, the engine would
   have framed the old POST's first word with the new message's words.

**Stale LINKUP rewinds to an old ``ack``** (same rules, found by an earlier
revision of the model). The partner's first INC is accepted by the engine
(``ack`` 1). Both sides are then knocked down by stale LINKUP copies as
above, and the partner comes up on the engine's LINKUP (up set, ``ack`` 0)
that was sent before the INC arrived. It rewinds to message 0 and sends the
INC again, and the engine accepts it a second time: one INC counts twice.

Cause: LINKUP words of an earlier attempt to bring the link up cannot be told
from the current ones, and a side sends LINKUP in every idle word, so several
copies are always in flight. The statement that the rewind point is exact
holds within one attempt only.

Fix (``LINK_TRY`` in the model), carried by the link-layer section as the
try number of Link-up:

- Each side keeps a try number that it advances whenever its link goes down.
  LINKUP carries it and echoes the peer's latest try, valid with
  ``echo_valid``.
- A side comes up only on a LINKUP that echoes its session and its current
  try, and a LINKUP with ``up`` set starts its sending only when it echoes
  its current try.
- A LINKUP with ``up`` clear takes an up side down only when its try differs
  from the one the side paired with.

With the fix both counterexamples are gone in every configuration. A side
that has gone down has advanced its try, so it can come up only after its
peer has seen its new LINKUP, and every CREDIT that follows the word that
brought it up was sent in the same attempt. The same rule makes it safe for
a receiver to align while the peer's older words are still in flight.

**Live window runs away from a held reply** (router as the order contract
states it, found by ``message_window`` with ``WINDOW_GUARD=false``; the
replay is ``model-selftest`` copy ``no_window_guard``). The partner sends
POST on counter 1 at threshold 0, READ of counter 1 and three INCs of
counter 0, and does not drain its FIFO:

1. The POST is released at once. Its RELEASE fills the partner's FIFO and its
   COMPLETION waits for credit in the transmit queue.
2. The READ's reply (number 7, the second number after the start at 6)
   waits at slice 1's reply head, because the egress has no room.
3. The three INCs pass through slice 0, which then holds nothing, so its
   horizon is ``next_seq`` = 3. The reply's number is now four behind
   ``next_seq``, and ``seq_before(7, 3)`` is false.
4. The invariant fails here. Without the invariant the run ends in a
   deadlock: the reply never passes slice 0's horizon, and slice 1 stalls
   behind it for good.

Cause: the order contract says the live window is bounded by the queue
depths, but messages that produce no record pass through other slices without
bound while a record waits at a head. At full size an output held for 2^31
numbers does the same, which takes about 41 s at the stated 52 M messages
per second. The router section's
window guard is the fix, and the model checks it in ``message_window``.
Test: ``tests/cases/mur_live_window.trf`` holds the release output while a
long run of INCs follows the held heads. At full size the guard trips only
after 2^28 numbers, so the case checks the order around the held heads, not
the trip.

**CANCEL and the handle return.** The model found no counterexample against
the cancel section, the interface's rules for a CANCEL or the arbiter's
handle return as the RTL builds it. The copies that ``make model-selftest``
plants show that the checks reach each hazard. Their traces, as message
sequences for engine cases, are:

- ``cancel_keeps_command``: POST on counter 0 at threshold 1 (stored), CANCEL
  of counter 0, INC of counter 0. The INC releases the command that the
  CANCEL counted. The engine must send COMPLETION (status 0), CANCELLED
  (1 removed) and no RELEASE, and return the POST's handle on ``df`` once.
- ``reclaim_twice``: POST on counter 0 at threshold 1, CANCEL of counter 0,
  INC of counter 0, with the reclaim after the CANCEL. The handle is then
  both in the return queue and still a dead entry. The engine must return
  the handle on ``df`` exactly once and not offer it on ``hdl`` before.
- ``cancelled_early``: READ of a counter of slice 1, then at once a CANCEL of
  a counter of slice 0 that has nothing pending, so slice 0's reply is
  ready first. The CANCELLED (0 removed) must follow the COUNTER.

**Link-up change.** The model found no deadlock, livelock or lost message
with the CHECK word, ``peer_training`` and the guard on alignment, in any
configuration. Liveness is proved in the four configurations that prove it,
two of them with every kind of fault. The copies that ``make
model-selftest`` plants show that each half of the CHECK rule is needed:

- ``no_send_check``: both receivers align and the sides pair and come up.
  An rx reset then retrains the engine's receiver, and the engine sends
  TRAIN. The partner goes down on it and answers with LINKUP in every free
  word, so the engine's receiver never takes a TRAIN or CHECK again and the
  link stays down with the partner's INC unacknowledged.
- ``train_unanswered``: the same trace, in which the engine's receiver
  aligned first and sent CHECK. The partner cleared ``peer_training`` on
  that CHECK, and the engine's later TRAIN does not set it again.

Two more copies were run once by hand on ``message_recovery``
(runs/model-history.rst). One answers a TRAIN with TRAIN in place of CHECK.
It fails liveness from the start, as the link-layer section says it must,
because two aligned sides keep each other's ``peer_training`` set and
neither ever sends LINKUP. The other drops the guard on alignment and fails
liveness as well. The engine's rx reset ends and its receiver aligns before
it has sent its TRAIN, which the model allows because it sends TRAIN as one
word. The engine then sends CHECK to a partner that is still up, the CHECK
takes nothing down, and no handshake follows. The real receiver sends TRAIN
for the whole of its training, about 50 us, so the trace cannot happen at
the pins. It shows that CHECK may leave the peer's state alone only because
every side that trains again sends TRAIN first, which the link-layer section
now states.

Scenarios for the top-level testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the link-layer cases of the model, to be run on the real top with
the partner model. The reference comparison is the check in each: no message
lost or repeated in either direction, and no framing error.

- Stale LINKUP copies: the partner model delays its receive and transmit
  paths by at least four words and sends LINKUP in every idle word. It
  answers the prototype's first LINKUP late enough that one of its copies
  with ``up`` clear arrives after the prototype has come up, then starts a
  POST at once. Repeat with the delay on the prototype's side (the partner
  takes a stale LINKUP with ``up`` set after going down).
- tx reset while the removal indication crosses: assert the tx reset in the
  cycle after the partner's CREDIT that acknowledges the last RELEASE reaches
  the prototype, so the message is acknowledged but not yet removed. The
  RELEASE must not be sent again.
- tx reset mid-message: assert the tx reset while a RELEASE is on the wire.
  The partner drops the cut message and receives it whole after the link-up.
- rx reset while the partner holds credit: assert the rx reset in the middle
  of a burst of POSTs while the partner still has credit for more. The
  partner's words after the reset are lost on the wire, the receive FIFO
  must not overflow at the link-up (credits equal its free space), and every
  POST must arrive once.
- Engine reset with messages unacknowledged both ways: the partner's
  unacknowledged messages go to the new session from number zero, and no
  result of the old session reaches the partner after the new session's
  LINKUP.
- Retraining while the partner is up: an rx reset of the prototype in
  mid-traffic. The partner answers the prototype's TRAIN with CHECK until
  it takes a LINKUP, CHECK or CREDIT from the prototype, and both come up
  again. Repeat with a partner copy that answers with LINKUP, the trace of
  ``no_send_check``. The prototype's receiver must then stay unaligned,
  with ``lane_check_failures`` stepping, and no message may move.
- Both receivers aligning together: rx resets of both sides in the same
  cycle, so that both send CHECK and each takes the other's before the
  handshake.

Slice pipeline model
--------------------

``model/slice_pipeline.m`` is one slice, cycle by cycle, as the slice pipeline
section states it: the ingress FIFO, stages S1 to S6 with the counter read
in S1, the counter update in S2, the bucket index and read in S3, the
registered row in S4, the way compare or way choice in S5, and the writes,
pushes and chain walks in S6. Every table is modelled: counters with value
and next stamp, buckets with ways, age bit, chain head, tail and length and
the chain key filter, overflow entries, overflow links and the pool. So are
every forwarding path of the forwarding table, the held writes, the re-reads
while the pipeline holds, both stalls (the walk and the wait for release or
reply room), the full walk's pause, the step actions made in the next cycle,
the horizon register and the walk debt with its refusal of count walks.

Each transition is one engine cycle. In it a message may arrive (any kind
allowed by the run, if the ingress FIFO has room), and the release and reply
FIFO heads may each be popped. A reference of the order contract beside it
executes the storage policy and the walk debt at the same size, one message
at a time, with unbounded post order.

The model has CANCEL as the cancel section states it: the generation bit and
the pending count ``P`` in the counter row with their forwarding, the
generation in every way and overflow entry, the S5 compare against the
generation of a CANCEL of the same counter in S6, the dead table, the room
rule at the FIFO head with its hold steps, the stream-paced row and chain
steps with their extra S6 cycles and walk debt charges, the walk bookkeeping
of the scrubber's position, the active flag and the return queue with its
full stall. A CANCEL run also pops the return queue at any time.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
   * - counters
     - 2
   * - buckets
     - 2 of 2 ways, index ``(t + c) mod 2``
   * - overflow entries and pool
     - 2
   * - chain key filter
     - 4 bits: a counter bit (standing for ``a(c)`` and ``b(c)``) and a key
       bit from threshold bit 1
   * - ingress, release and reply FIFOs
     - 2, 2 and 1 entries (the RTL's reply FIFO has 32)
   * - dead table
     - 2 entries, as the RTL (1 in ``slice_cancel_table1``)
   * - return queue
     - 1 handle (the RTL's has 8)
   * - scrub period ``K``
     - 2 messages (8 in the RTL)
   * - walk debt
     - ``V`` per walk, saturating at 2 (1 in ``slice_mixed``), ``3 V``
       saturating at 3 in ``slice_cancel_skip_debt``, and the RTL's
       ``4 (V + 2)`` and 8,191 in ``slice_debt_rtl``
   * - limits
     - ``fanout_limit`` 3, ``chain_limit`` 2 (3 in ``slice_deep``, so that
       an append can find the pool empty)
   * - stamps
     - 2 bits
   * - message kinds
     - INC of counter 0 and of counter 1, POST on counter 0 at threshold 2,
       POST on counter 1 at threshold 1, POST on counter 0 at threshold 1,
       READ of counter 0, POST on counter 1 marked ``no_handle``, CANCEL of
       counter 0 and of counter 1
   * - messages per run
     - 5 of the first seven kinds (``slice_mixed``), 6 of the first four
       (``slice_deep`` and ``slice_debt_rtl``), 4 of all nine
       (``slice_cancel``), 5 of both INCs, the POSTs in bucket 0 and both
       CANCELs (``slice_cancel_walk`` and ``slice_cancel_table1``), 6 of the
       INC of counter 0, the POSTs in bucket 0 and the CANCEL of counter 1
       (``slice_cancel_chain`` and ``slice_cancel_skip``), 6 of the INC, the
       POST and the CANCEL of counter 1 (``slice_cancel_skip_debt``)

In bucket 0 the keys (counter 0, threshold 2) and (counter 1, threshold 1)
collide, so three posts fill its ways and start a chain, and a fourth
exhausts the pool or meets the fan-out limit.

Walk debt
~~~~~~~~~

The model keeps the slice's walk debt and refuses count walks with status 5
as the decisions in S5 state. A POST moves from S5 to S6 only in a cycle in
which S6 completes or is empty, so the refusal is formed as the RTL forms it
from its registered flags: on any debt while S6 is empty, always while S6
holds a walk, and on more than one message of debt while S6 holds any other
message. The reference applies the rule one message at a time, on the debt
that the previous message leaves.

Cancel
~~~~~~

The scrub period is 2 messages rather than 8, because a run of four to six
messages would otherwise meet no periodic step at all. With 8 a step has
left S6 before the next one is owed, since at most five messages are popped
while a step moves from S2 through S6, and the RTL relies on that for its
single set of scrubber registers. With 2 the next step can be owed while
one is still in S2 to S6. The model then holds the FIFO head and inserts
the owed step once the one ahead has left S6, or drops it if that one left
the scrubber inactive. No message is popped in between, so the step keeps
its place in the stream and every result is still a function of the
stream.

The order contract is carried in the state rather than recomputed, because
with CANCEL the storage policy's statuses depend on the scrubber. It holds
each counter's value, next stamp and generation and each POST's state
(stored live, removed, released and queued for its trigger, returned). A
message is applied to it as it enters S6, when every earlier message has
completed there, and a POST's store when it completes. In CANCEL runs this
model replaces the bit-exact reference of the storage policy.

In ``slice_cancel_skip`` and ``slice_cancel_skip_debt`` (``STEP_SKIP``)
the periodic steps follow the skip rule of the cancel section. The model
keeps a count walk's own debt ``D_c`` beside the walk debt. A count walk
sets it to its charge as it completes in S6, every message that completes
there pays one, walks included, and steps neither charge nor pay it. A step
moving from S5 is judged on what the S6 message leaves at the same edge, as
a count walk's refusal is: skipped behind a count walk, and behind any other
message only while more than one message of ``D_c`` is owed. The reference
of the storage policy has no steps and keeps no ``D_c``. In six messages of
``slice_cancel_skip`` a count walk's debt is paid off before an INC can walk
behind it, so ``slice_cancel_skip_debt`` charges three messages per entry
and posts and increments on one key, where an INC walk can follow a count
walk while ``D_c`` is owed.

In the other CANCEL runs every periodic step acts. A count walk needs four
POSTs in one bucket, so at four and five messages no periodic step can follow
one while the scrubber is active. ``slice_cancel``, ``slice_cancel_walk``
and ``slice_cancel_table1`` were run once with ``STEP_SKIP`` as well, and
none skipped a step. ``slice_cancel_chain`` is the traffic of
``slice_cancel_skip`` with every step acting.

After the last message the run may go on with scrub steps while the
scrubber is active, standing for messages that touch no bucket, so that the
model can check that every dead entry is reclaimed. These steps and the
hold steps are bounded by one pass of the scrubber and the bucket in
progress, 18 steps at this size.

Checks
~~~~~~

- Every popped release record equals the reference's next one in trigger,
  stamp, handle and counter, and every popped reply the next reply in
  sequence, kind, status and value. A status 5 is therefore checked against
  the rule for every POST.
- When the pipeline is empty, the tables hold exactly the reference's pending
  commands: counter values and stamps, each way's key, stamp and handle, the
  age order of two valid ways, every chain in order through its links, and
  the chain length. Every overflow entry is in exactly one chain or once in
  the pool, and the filter hits every key in its chain.
- When the pipeline is empty, the walk debt and every chain key filter equal
  the reference's. The reference keeps the filter bit for bit as the slice
  does, because whether a POST walks, and so whether it is refused, depends
  on stale filter bits too. A walk that visits the whole chain rebuilds the
  filter, and a refill walk that stops early or a refused POST leaves it.
- A count walk starts only when the debt is zero.
- A refused POST writes back its bucket row exactly as S5 compared it, and
  writes no counter row, overflow entry or link, takes no pool entry and
  returns none. So it changes no table, no stamp and no filter.
- A walk visits exactly the entries that it is charged for. The charge is
  fixed at the walk's start, as the RTL takes it from registers there.
- At the end of a run every record that the reference gives has been
  popped, and a state with no enabled rule is a deadlock otherwise.
- The horizon is never past ``next_seq`` or past any message still held in
  the ingress FIFO or in S2 to S6.
- The release horizon lies between the horizon and ``next_seq`` and never
  moves back. Every release record is pushed with a trigger at or after the
  release horizon shown in the cycle of the push, so the horizon passes a
  trigger only once its records are readable. The model forms the release
  horizon as the RTL does, with the S2 POST judged in a held cycle and the
  result kept for the next one.
- Design review R12: a table read made in the cycle that the same row is
  written returns unknown data. The model marks it, and using it is an error
  unless the held write of that row covers it. Read data of another row than
  the one the stage needs is an error too.
- No FIFO overruns, the pool neither overruns nor takes and returns an entry
  in one cycle, and no way is chosen when none is free.
- Each message entering S6 carries the pending count and generation of the
  contract, so ``P`` is exact at every CANCEL's place in the stream (review
  C1), and an INC never releases more than its counter's live commands.
- Every popped release is of a command that the contract has released and
  queued for that trigger, with its stamp and counter. It is never a removed
  or returned command, and no other queued release comes before it in
  trigger and post order. At the end nothing is left queued, so no live
  command is lost.
- A POST is rejected with status 3 exactly when the live commands of its key
  have reached the fan-out limit, among statuses 0, 2 and 3.
- Every reclaim is of a removed command not yet returned, and lowers the
  dead table entry of its counter and generation. A handle is therefore
  returned exactly once, by its release or its reclaim.
- Whenever S6 is empty, every stored entry is live with its counter's
  generation or removed with a dead table entry, every live command is
  stored once, each dead table count equals the dead entries stored, the
  table holds at most one entry per counter, every counter row holds the
  contract's value, stamp, generation and ``P``, and every overflow entry is
  in one chain or in the pool.
- Whenever S6 is empty and the dead table is not, the scrubber is active.
- A CANCEL never reaches S6 without a free dead table entry or with a dead
  generation of its counter still in the table.
- A chain step's cursor is in its bucket's chain. By the end of a run, and
  within one pass of steps after it, the dead table is empty and every
  removed command's handle has been returned.
- A periodic step is skipped exactly when ``D_c`` is owed at its place in
  the stream. This is checked as the step moves into S6, on ``D_c`` as the
  message completing there leaves it, so the judgement made in S5 is held
  against the rule applied in stream order. ``D_c`` never exceeds the walk
  debt.

Covers: a full walk waiting for release room, a count walk, a refill walk,
S6 waiting for reply room, an empty pool, an append that finds the pool
empty, a POST stopped by the chain limit in S5, a bucket read and a counter
read colliding with a write, completions with status 2, 3 and 4, the
release horizon past a count-walking POST in S6, the release horizon
past a POST that was found not immediate in S2, a refused count walk in S6,
and a walk whose charge saturates the debt (not in ``slice_debt_rtl``, where
six walks cannot reach 8,191). The CANCEL runs require their own covers
instead: a CANCEL right behind a stored POST, a releasing INC or a walk of
its counter, an INC compared while a CANCEL of its counter is in S6, a row
step that reclaims a dead way, a hold step, a CANCEL waiting at the FIFO
head behind a step, a reclaim held by a full return queue and a full dead
table, and in ``slice_cancel_chain`` a row step that refills from the chain,
a chain step that reclaims, a walk in the scrubber's chain phase of its
bucket, a walk that moves an unvisited entry into a way and a CANCEL right
behind a walk. ``slice_cancel_skip`` also requires a periodic step skipped
under a count walk's debt and one acting right behind an INC walk, and
``slice_cancel_skip_debt`` one skipped right behind an INC walk.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- At most one message arrives per cycle. The slice takes one per cycle, so
  two writes per cycle would only fill the ingress FIFO sooner.
- The pool is a circular FIFO of entry numbers without its head register and
  row-after-head read. The overflow tables, which the walker reads, are
  modelled with their read port.
- The limits are constants, so the two-cycle delay of a limit change is not
  covered. The statistics pulses, ``in_space`` and the initialisation are
  left out.
- Walk step changes to the head, tail and length of the walker's row are made
  at once. The specification makes them in the next cycle with the refill,
  but only the walker reads that row before the finish writes it.
- Overflow reads that continue after a refill walk has stopped are left out,
  because their data is never used.
- CTR_READ and CTR_WRITE are not among the message kinds, and the model was
  not changed for them. They add no stage, bypass or stall. CTR_READ acts as
  READ does, and CTR_WRITE differs from an INC only in the value that S2
  forms and in reading no bucket, so the forwarding paths that the model
  checks carry its value unchanged. The RTL cases ``eng_access_backtoback``
  and ``eng_access_thresholds`` check them against the reference model with
  0 to 5 messages between a write and the INCs of its counter. Both pay
  the walk debt as a READ does.
- The trace taps are left out. They read stage 6 and write nothing that the
  pipeline reads. This includes the trace of a refusal (a POST record with
  status 5 and a REJECT record with detail 5).
- The walk debt is scaled down in ``slice_mixed`` and ``slice_deep``. With the
  RTL's ``4 (V + 2)`` every walk charges at least 12 messages, so no run of
  five or six messages pays one off, and every count walk after a walk is
  refused. The refusal depends on the figures only through three tests: the
  debt is zero, the debt is more than one, and a charge reaches the limit.
  A charge of ``V`` with a limit of 1 or 2 reaches each of them, with one
  message of debt paid by the message ahead, two messages of debt, debt with
  S6 empty, and saturation. ``slice_debt_rtl`` runs the RTL's figures on the
  ``slice_deep`` traffic, where the debt is never paid off.
- The reply FIFO keeps its single entry, which gives S6 the most waits for
  reply room. The RTL's 32 entries, chosen so that a count walk on another
  slice cannot fill the FIFO and stop this slice in S6, are not checked here.
- The handle of a refused POST goes back to the descriptor store, which the
  model does not have. The engine testbench checks that return.
- In CANCEL runs the statuses 2 and 5, the chain key filters and the walk
  debt are not compared with a reference of the storage policy, because
  that reference would have to run the scrubber step for step. The
  reference model of the engine testbench does. Status 3 is checked against
  the live commands.
- A chain step with no entry left to visit makes no overflow read. The RTL
  reads the stale cursor and does not use the data.
- The trace records of CANCEL and RECLAIM, and the CANCEL's hold flag, are
  left out with the other trace taps.
- The skip rule is checked with the scaled debt, so ``D_c`` lasts one to
  three messages rather than ``4 (V + 2)``. The number of steps that a
  count walk skips, which the cancel rate of the cancel section counts, is
  not checked at this size.
- The pending count is checked up to the few commands of a run, not at its
  12-bit width, and the cancel rate and hold figures of the cancel section
  are not checked.

Decisions the specification did not settle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Read data that is not collided is the row as it was at the read, which is
  the row in the table at the start of the next cycle, so the model keeps
  only the row number and a collided flag for each read port.
- An INC's key threshold can pass every stored threshold. It still reads
  and writes its bucket, as the stage table says.
- The decisions in S5 give a refused POST its status alone. The model
  completes it as a POST rejected with status 2 or 3 is completed: its
  bucket row is written back unchanged, and no counter row, overflow entry
  or link is written.
- The reference rebuilds a filter from the entries left in the chain after
  the walk's releases and refills, which are the entries that the walker
  kept.
- The steps after the run each pay two messages of walk debt and of
  ``D_c``, as the two messages of a period that they stand for would.
- A CANCEL with ``P = 0`` also makes the scrubber active, as the RTL does,
  and the next step that finds the table empty clears it again.
- A periodic step is owed after the message that brings the count to zero,
  and is inserted only if the scrubber is active once the step ahead has
  left S6 (see Cancel above). The RTL judges the flag as it pops that
  message, which is the same for a period of 8.
- A CANCEL at the FIFO head while a periodic step is owed lets the step go
  first. No hold step is inserted while one is owed.
- A chain step waits for return queue room before its decision, whether or
  not its entry turns out dead, and a row step only when it has a dead way.
  The cancel section speaks only of a step whose reclaim finds the queue
  full. The model follows the RTL, which changes only the timing.
- A walk that unlinks the scrubber's cursor when it is the chain's last
  entry leaves the cursor undefined. The entries left are then zero, so the
  next chain step visits nothing and ends the chain phase.

Counterexamples
~~~~~~~~~~~~~~~

None against the slice pipeline section or the walk debt as the RTL builds
it. The model did find faults planted in copies, which shows that the checks
reach the hazards they are meant for:

.. list-table::
   :header-rows: 1

   * - planted fault
     - found as
   * - held write ignored, so a collided read is used (R12)
     - unknown read data used: INC of counter 0 in S6 writes the counter row
       in the cycle that the next message on counter 0 has it read
   * - horizon skips the S6 message (R13)
     - horizon passes a message still in S6
   * - refusal blind to a walk completing in S6, to the payment of the
       message completing in S6, or to one message of debt while S6 is empty
     - count walk started with walk debt owed, or tables that disagree with
       the reference
   * - CANCEL takes ``P`` and the generation in S2 (C1)
     - pending count differs: INC 0, INC 1, a gap, then POST (counter 0,
       threshold 2) and CANCEL 0 on consecutive cycles. The CANCEL is in S2
       while the POST is in S3, so it finds ``P = 0`` and the POST would
       stay live.
   * - walks leave the scrubber's chain position alone
     - cursor not in its chain: POST (0, 2), a gap, POST (0, 2), POST (1, 1)
       into the chain, CANCEL 1, INC 0, a row step of bucket 0 that starts
       the chain phase, INC 0. The second INC releases both ways and its
       refill walk moves the dead entry, which is the cursor, into a way.
   * - a step that empties the dead table clears the active flag with a
       CANCEL behind it
     - dead table entry with the scrubber inactive: POST (0, 2), a gap,
       CANCEL 1 (nothing pending) as the period's last message, CANCEL 0
       popped right behind the step that follows it, POST (0, 2). The step
       finds the table empty and clears the flag, so no periodic step ever
       reclaims the removed POST.
   * - the way compare leaves out the generation
     - an INC releases a removed command: POST (1, 1), a gap, POST (0, 2),
       then CANCEL 1 and INC 1 on consecutive cycles, so the INC is compared
       in S5 while the CANCEL completes in S6.
   * - S5 does not take the generation of a CANCEL completing in S6
     - generation differs: POST (1, 1) marked ``no_handle``, POST (0, 1),
       then CANCEL 0 and INC 0 on consecutive cycles. The INC would compare
       with the old generation and release the removed POST.
   * - a periodic step skipped under any walk debt
     - step skipped other than ``D_c`` says: INC 0, POST (1, 1), POST (0, 2)
       twice, CANCEL 1 and INC 0 on consecutive cycles. The second INC
       walks bucket 0, and the step behind it is skipped under that walk's
       debt alone.
   * - a periodic step acting behind an INC walk
     - step skipped other than ``D_c`` says: four POSTs (1, 1), CANCEL 1 and
       INC 1 on consecutive cycles. The fourth POST count-walks the chain
       (``D_c`` of 3), and the INC's walk leaves one message of it, so the
       step behind the INC must be skipped.

These are the self-test copies above. Further copies were run by hand once
(runs/model-history.rst). The model found no counterexample against the
release horizon as specified. The two faults of the release horizon review
(T1, an INC in S2 passed, and T2, a stale S2 finding) are engine cases instead
(``eng_merge_heldinc`` and ``eng_merge_settled``), and RTL copies with those
faults fail them.

Each scenario that the walk debt faults need became an engine case at full
size, with the RTL's figures and the default limits unless the table says
otherwise.
Every case passes on the RTL with the walk debt, and an RTL copy with the
matching fault fails it (ASIC mapping, seed 1). Two of those copies pass
the older count-walk cases ``eng_r2_countwalk`` and
``eng_merge_countwalk``.

.. list-table::
   :header-rows: 1

   * - case
     - traffic
     - RTL copy that fails it
   * - ``eng_mur_debt_walk_ahead``
     - from zero debt, a POST that needs a count walk right behind a count
       walk, an INC's full walk and an INC's refill walk (status 5 each)
     - refusal blind to a walk in S6 (also fails ``eng_r2_countwalk``)
   * - ``eng_mur_debt_paid_ahead``
     - one message of debt paid by the message ahead, so the POST walks, and
       two messages, so it is refused and the POST behind it walks, with
       READ, CTR_READ, CTR_WRITE, INC, stored and immediate POSTs paying
     - refusal blind to the payment of the message in S6
   * - ``eng_mur_debt_bubble``
     - a gap empties the pipeline, then one message of debt refuses the POST,
       and after another gap none lets it walk
     - one message of debt ignored while S6 is empty
   * - ``eng_mur_debt_refused_post``
     - refused POSTs, then an append of another key under ``chain_limit`` 2
       and a stored POST of the counter. The INC releases the five stored
       POSTs with stamps 0 to 4, and the next INC the later one with stamp 5
     - a refused POST still appends (fails all six cases)

The model found no counterexample against the cancel section, the design
review's cancel rows or the RTL's CANCEL rules as modelled, including the
active flag and the skip rule as they now stand. The traces of the CANCEL
and skip faults in the table of planted faults are to become engine cases
at full size, none of which has been written yet. With the RTL's
period of 8 they read as follows (threshold and bucket chosen so that the
keys meet as in the model):

- ``P`` at the CANCEL: POST (X, v + 1) and CANCEL X on consecutive cycles,
  and again with one to four messages between them, then INCs of X past
  ``v + 1``. The reply counts 1, nothing is released, one RECLAIM follows.
- Walk bookkeeping: after reset, four POSTs of X at threshold ``v + 1``
  into the ways of bucket 0 and one POST of Y into its chain, CANCEL Y,
  READs to complete the period so that the row step of bucket 0 starts the
  chain phase, then INC X before the next step. The INC releases the four
  ways and moves Y's dead entry into way 0. Exactly one RECLAIM of Y's
  handle follows and the handle returns once.
- Active flag: POST X as the slice's seventh message, CANCEL Y with nothing
  pending as its eighth, CANCEL X as its ninth on the next cycle, then READs
  only. X's command is reclaimed within the window of the cancel section
  without a hold step.
- Generation in the compare: POST (X, v + 1), then CANCEL X and INC X on
  consecutive cycles, and with one message between them. Nothing is
  released and the reply counts 1. The case answers both faults of the
  generation.
- Skip rule: with the scrubber on a bucket that holds a dead way, an INC
  walk as the slice's eighth message within ``4 (V + 2)`` messages of a
  count walk of ``V`` entries, and another INC walk as the first eighth
  message after that debt is paid. The step behind the first INC is skipped
  and leaves the dead way, and the step behind the second reclaims it, with
  the second INC's sequence number. The case answers both skip faults.
