-- CONFIGURATION

const
  MESSAGES:      3;     -- engine messages the partner sends in one run
  SCRIPT_FIRST:  0;     -- scripts checked, by number (see START)
  SCRIPT_LAST:   63;
  SLICES:        2;
  HANDLES:       2;
  SEQ_MOD:       8;     -- 3-bit sequence numbers
  SEQ_HALF:      4;
  SEQ_START:     6;     -- numbering wraps inside every run
  RX_WORDS:      5;     -- engine receive FIFO
  RX_SLOTS:      5;     -- one per word, the shortest message
  PARTNER_WORDS: 4;     -- partner receive FIFO
  TX_SLOTS:      2;     -- engine transmit retention queue
  RETURN_SLOTS:  1;     -- reclaimed handles queued in each slice
  WIRE:          2;     -- words in flight per direction
  FAULTS:        0;     -- clock losses and domain resets per run

  -- The fault runs on two messages set TX_SLOTS to 1, and those of every
  -- script RECONFIGURE to false, to stay within five minutes. That cuts the
  -- largest scripts to between a quarter and a third. A fault there never
  -- finds two engine messages unacknowledged, and a reconfiguration is
  -- checked only with one message or with a POST and its CANCEL.
  RX_RESET:      true;  -- a fault may be an rx reset or a partner clock loss
  TX_RESET:      true;  -- a fault may be a tx reset
  ENGINE_RESET:  true;  -- a fault may be an engine reset
  PROVE_LIVE:    false; -- prove that every owed result can still be delivered
  COVER_TRAFFIC: true;  -- require the traffic collisions below to be reached
  COVER_CANCEL:  false; -- require the cancel collisions below to be reached
  COVER_CANCEL_LAST: false; -- the same for those that need a CANCEL last
  COVER_FAULTS:  true;  -- require the fault cases below to be reached when FAULTS > 0
  COVER_CANCEL_FAULTS: false; -- require faults with a CANCEL in flight
  COVER_HOLD:    false; -- require a reclaim to wait for return queue room
  REPEAT_LINKUP: true;  -- LINKUP in every free word, as written, or only with news
  SLOW_ALIGN:    false; -- alignment waits until the peer's older words have landed
  SESSIONS:      3;
  COUNT_MAX:     31;

  -- Each fix can be turned off to replay the counterexample that it answers.
  WINDOW_GUARD:  true;  -- router stops dispatching at the live-window bound
  LINK_TRY:      true;  -- LINKUP carries a try number and echoes the peer's
  TRIES:         4;
  RECONFIGURE:   true;  -- a fault may also configure the engine again, from session 0
  CONFIG_SESSION: true; -- a new engine session moves off a session that the partner echoes
  ACCEPT_ORDER:  true;  -- the engine announces up only once its receiver's accept has come back
  ACCEPT_LOW_FIRST: true; -- the engine raises accept only while the returned level reads low
  SEND_CHECK:    true;  -- CHECK in place of LINKUP while the peer may be training

-- TYPES

type
  MessageId:  0..MESSAGES-1;
  MessageNum: 0..MESSAGES;
  SliceId:    0..SLICES-1;
  Handle:     0..HANDLES-1;
  Seq:        0..SEQ_MOD-1;
  Session:    0..SESSIONS-1;
  Count:      0..COUNT_MAX;
  WordIndex:  0..3;
  Length:     1..4;
  Try:        0..TRIES-1;
  Value:      0..4;           -- counter value or completion status

  Op: enum {INC, POST, READ, CANCEL};
  Scripted: record
    op:        Op;
    slice:     SliceId;
    threshold: 0..1;
  end;
  Choice: 0..4;
  ScriptNumber: 0..32767;

  Side:      enum {ENGINE, PARTNER};
  LinkState: enum {TRAINING, DOWN, OPENING, WAITING, SENDING};
  WordKind:  enum {TRAIN, CHECK, CREDIT, LINKUP, DATA};
  OutKind:   enum {RELEASE, COMPLETION, COUNTER, CANCELLED};

  Outbound: record
    kind:  OutKind;
    msg:   MessageId;   -- post released, or message replied to
    data:  MessageId;   -- descriptor contents read back (RELEASE)
    value: Value;       -- status, counter value or commands removed
  end;

  Word: record
    kind:       WordKind;
    ack:        Count;
    limit:      Count;
    session:    Session;
    echo:       Session;
    echo_valid: boolean;
    up:         boolean;
    try:        Try;
    echo_try:   Try;
    number:     Count;      -- link number of the message, for checking only
    index:      WordIndex;
    length:     Length;
    inbound:    MessageId;
    outbound:   Outbound;
  end;

  Wire: record
    count: 0..WIRE;
    words: array [0..WIRE-1] of Word;
  end;

  Partial: record
    number: Count;
    next:   WordIndex;
    length: Length;
  end;

  Link: record
    state:        LinkState;
    rx_reset:     boolean;
    tx_reset:     boolean;
    said_down:    boolean;  -- TRAIN or first LINKUP sent since the link went down
    session:      Session;
    peer_session: Session;
    try:          Try;      -- advanced at every loss of the link
    chosen:       boolean;  -- engine: session checked against the first LINKUP received
    peer_try:     Try;      -- try in the latest LINKUP of the peer
    ack:          Count;    -- messages accepted in this pairing of sessions
    received:     Count;    -- message words received since link-up
    announce:     boolean;  -- ack or limit changed since the last CREDIT
    partial:      Partial;
    send:         Count;    -- link number of the next message to send
    word:         WordIndex;
    sent:         Count;
    peer_limit:   Count;
    peer_ack:     Count;
    accept:       boolean;  -- engine: link control asks its receiver to accept
    accepting:    boolean;  -- engine: the receiver accepts messages
    acknowledged: boolean;  -- engine: the receiver's accept as link control sees it
    peer_training: boolean; -- the peer may be training, so CHECK goes in place of LINKUP
    pattern:      boolean;  -- training: the last word received was TRAIN or CHECK
  end;

  SliceMessage: record
    abs:       MessageNum;  -- position in this engine session's stream
    msg:       MessageId;
    handle:    Handle;
    no_handle: boolean;
  end;

  ReleaseRecord: record
    abs:    MessageNum;     -- trigger
    post:   MessageId;
    handle: Handle;
  end;

  ReplyRecord: record
    abs:    MessageNum;
    msg:    MessageId;
    value:  Value;
    handle: Handle;      -- rejected post, returned when the reply leaves
  end;

  Slice: record
    value:         Value;
    pending:       MessageId;
    pending_handle: Handle;
    ingress:       SliceMessage;  -- one entry
    releases:      ReleaseRecord;
    replies:       ReplyRecord;
    returns:       0..RETURN_SLOTS;
    return_queue:  array [0..RETURN_SLOTS-1] of Handle;
    scrub:         Handle;        -- reclaim waiting in S6 for return queue room
  end;

  Values:   array [SliceId] of Value;
  Pendings: array [SliceId] of MessageId;

  DescriptorWrite: record
    handle: Handle;
    data:   MessageId;
  end;

-- STATE

var
  link:      array [Side] of Link;
  wire:      array [Side] of Wire;   -- indexed by the sending side
  faults:    0..FAULTS;
  reconfigured: boolean;

  -- partner
  script:    array [MessageId] of Scripted;
  generated: MessageNum;
  epoch:     MessageNum;   -- partner message that is link number 0 in this session pairing
  partner_fifo:     0..PARTNER_WORDS;
  releases_checked: Count;
  replies_checked:  Count;

  -- engine receive FIFO
  rx_count:  0..RX_SLOTS;
  rx_fifo:   array [0..RX_SLOTS-1] of MessageId;

  -- engine transmit retention queue
  tx_count:  0..TX_SLOTS;
  tx_base:   Count;          -- link number of tx_queue[0]
  tx_queue:  array [0..TX_SLOTS-1] of Outbound;
  removal_ack: Count;        -- peer ack after its crossing into the engine domain

  -- router and descriptor store
  next_abs:  MessageNum;
  no_handle: array [MessageId] of boolean;
  free:      array [Handle] of boolean;
  owner:     array [Handle] of MessageId;
  dead:      array [Handle] of boolean;   -- removed by a CANCEL, not yet reclaimed
  give_back: array [Handle] of boolean;   -- returned handle waiting for its write
  write_queue: DescriptorWrite;
  slot:      array [Handle] of MessageId;
  read_queue:  ReleaseRecord;
  read_out:    Outbound;

  slice:     array [SliceId] of Slice;

-- FUNCTIONS

function seq_of(abs: MessageNum): Seq;
begin
  return (SEQ_START + abs) % SEQ_MOD;
end;

function seq_before(a: Seq; b: Seq): boolean;
var difference: Seq;
begin
  difference := (b + SEQ_MOD - a) % SEQ_MOD;
  return difference != 0 & difference < SEQ_HALF;
end;

function inbound_length(m: MessageId): Length;
begin
  if script[m].op = POST then return 4; else return 1; end;
end;

function outbound_length(o: Outbound): Length;
begin
  switch o.kind
    case RELEASE: return 4;
    case COUNTER: return 2;
    else return 1;
  end;
end;

function rx_words(): 0..RX_WORDS;
var total: 0..RX_WORDS;
begin
  total := 0;
  for i := 0 to RX_SLOTS - 1 do
    if i < rx_count then total := total + inbound_length(rx_fifo[i]); end;
  end;
  return total;
end;

function free_words(s: Side): Count;
begin
  if s = ENGINE then return RX_WORDS - rx_words();
  else return PARTNER_WORDS - partner_fifo; end;
end;

function limit_of(s: Side): Count;
begin
  return link[s].received + free_words(s);
end;

function peer(s: Side): Side;
begin
  if s = ENGINE then return PARTNER; else return ENGINE; end;
end;

function is_up(s: Side): boolean;
begin
  return link[s].state = WAITING | link[s].state = SENDING;
end;

-- Past the handshake: the peer may come up and send.
function is_paired(s: Side): boolean;
begin
  return link[s].state = OPENING | is_up(s);
end;

function horizon(s: SliceId): MessageNum;
begin
  if isundefined(slice[s].ingress.abs) then return next_abs;
  else return slice[s].ingress.abs; end;
end;

-- A queued message that may push a release record: an INC whether or not it
-- will release, as in the RTL, or a POST with a handle that is immediate.
function may_release(s: SliceId): boolean;
var m: SliceMessage;
begin
  m := slice[s].ingress;
  switch script[m.msg].op
    case INC:  return true;
    case READ, CANCEL: return false;
  else
    return !m.no_handle & slice[s].value >= script[m.msg].threshold;
  end;
end;

-- The ingress FIFO head holds the release horizon whatever its kind, as in
-- the RTL. A slice here has no other place for an unfinished message, so its
-- release horizon equals its horizon.
function release_horizon(s: SliceId): MessageNum;
begin
  return horizon(s);
end;

-- An INC releases when it brings the counter to 1 with a command pending.
function will_release(s: SliceId): boolean;
begin
  if isundefined(slice[s].ingress.abs) then return false; end;
  if script[slice[s].ingress.msg].op = INC then
    return slice[s].value = 0 & !isundefined(slice[s].pending);
  end;
  return may_release(s);
end;

-- Places that hold handle h. There must be exactly one while it is out of
-- the free list and none while it is in it.
function holders(h: Handle): 0..4 * SLICES + 5;
var count: 0..4 * SLICES + 5;
begin
  count := 0;
  for i: SliceId do
    alias sl: slice[i] do
      if !isundefined(sl.ingress.handle) & sl.ingress.handle = h then count := count + 1; end;
      if !isundefined(sl.pending_handle) & sl.pending_handle = h then count := count + 1; end;
      if !isundefined(sl.releases.handle) & sl.releases.handle = h then count := count + 1; end;
      if !isundefined(sl.replies.handle) & sl.replies.handle = h then count := count + 1; end;
      if !isundefined(sl.scrub) & sl.scrub = h then count := count + 1; end;
      for j := 0 to RETURN_SLOTS - 1 do
        if j < sl.returns & sl.return_queue[j] = h then count := count + 1; end;
      end;
    end;
  end;
  if dead[h] then count := count + 1; end;
  if give_back[h] then count := count + 1; end;
  if !isundefined(read_queue.handle) & read_queue.handle = h then count := count + 1; end;
  return count;
end;

-- REFERENCE OF THE ORDER CONTRACT

-- Message m of this session's stream applied to the counters and their one
-- pending command each, with the release and the reply that it makes.
procedure contract_step(m: MessageId; var value: Values; var pending: Pendings;
                        var release: Outbound; var reply: Outbound);
var s: SliceId;
begin
  undefine release;
  undefine reply;
  s := script[m].slice;
  switch script[m].op
    case INC:
      if value[s] < MESSAGES then value[s] := value[s] + 1; end;
      if value[s] = 1 & !isundefined(pending[s]) then
        release.kind := RELEASE; release.msg := pending[s]; release.data := pending[s];
        undefine pending[s];
      end;
    case POST:
      reply.kind := COMPLETION; reply.msg := m;
      if !isundefined(no_handle[m]) & no_handle[m] then
        reply.value := 4;
      elsif value[s] >= script[m].threshold then
        release.kind := RELEASE; release.msg := m; release.data := m;
        reply.value := 1;
      elsif isundefined(pending[s]) then
        pending[s] := m;
        reply.value := 0;
      else
        reply.value := 2;
      end;
    case READ:
      reply.kind := COUNTER; reply.msg := m; reply.value := value[s];
    case CANCEL:
      reply.kind := CANCELLED; reply.msg := m;
      if isundefined(pending[s]) then reply.value := 0; else reply.value := 1; end;
      undefine pending[s];
  end;
end;

-- Result k of this session's stream, releases or replies, from the
-- partner's own messages.
procedure reference(want_release: boolean; k: Count; var result: Outbound);
var
  value:   Values;
  pending: Pendings;
  release: Outbound;
  reply:   Outbound;
  found:   Count;
begin
  undefine result;
  for i: SliceId do value[i] := 0; undefine pending[i]; end;
  found := 0;
  for m := 0 to MESSAGES - 1 do
    if m >= epoch & m < generated & isundefined(result.kind) then
      contract_step(m, value, pending, release, reply);
      if want_release & !isundefined(release.kind) then
        if found = k then result := release; end;
        found := found + 1;
      end;
      if !want_release & !isundefined(reply.kind) then
        if found = k then result := reply; end;
        found := found + 1;
      end;
    end;
  end;
end;

-- A stored POST that a CANCEL of this session's stream removes.
function removed(post: MessageId): boolean;
var
  value:   Values;
  pending: Pendings;
  release: Outbound;
  reply:   Outbound;
begin
  for i: SliceId do value[i] := 0; undefine pending[i]; end;
  for m := 0 to MESSAGES - 1 do
    if m >= epoch & m < generated then
      if script[m].op = CANCEL & !isundefined(pending[script[m].slice])
         & pending[script[m].slice] = post then
        return true;
      end;
      contract_step(m, value, pending, release, reply);
    end;
  end;
  return false;
end;

function reference_count(want_release: boolean): Count;
var
  result: Outbound;
  k: Count;
begin
  k := 0;
  reference(want_release, k, result);
  while !isundefined(result.kind) do
    k := k + 1;
    reference(want_release, k, result);
  end;
  return k;
end;

-- LINK PROCEDURES

procedure push_word(s: Side; w: Word);
begin
  assert wire[s].count < WIRE "wire overrun";
  wire[s].words[wire[s].count] := w;
  wire[s].count := wire[s].count + 1;
end;

procedure pop_word(s: Side);
begin
  for i := 0 to WIRE - 1 do
    if i + 1 < wire[s].count then wire[s].words[i] := wire[s].words[i + 1]; else undefine wire[s].words[i]; end;
  end;
  wire[s].count := wire[s].count - 1;
end;

procedure go_down(s: Side);
begin
  link[s].try := (link[s].try + 1) % TRIES;
  if !link[s].rx_reset & link[s].state != TRAINING then link[s].state := DOWN; end;
  link[s].said_down := false;
  link[s].received := 0;
  link[s].word := 0;
  link[s].sent := 0;
  link[s].announce := false;
  undefine link[s].peer_limit;
  undefine link[s].partial;
  -- The receiver stops at once. Only its acknowledgement lags.
  if s = ENGINE then
    link[s].accept := false;
    link[s].accepting := false;
  end;
end;

procedure start_training(s: Side);
begin
  link[s].state := TRAINING;
  link[s].peer_training := true;
  link[s].pattern := false;
end;

procedure start_sending(s: Side; ack: Count; limit: Count);
begin
  link[s].state := SENDING;
  link[s].send := ack;
  link[s].sent := 0;
  link[s].peer_limit := limit;
  link[s].peer_ack := ack;
  link[s].announce := true;
end;

-- A new peer session restarts the numbering in both directions.
procedure new_peer_session(s: Side; session: Session);
begin
  if s = PARTNER then
    -- unacknowledged messages are renumbered from zero for the new engine
    epoch := epoch + link[PARTNER].peer_ack;
    releases_checked := 0;
    replies_checked := 0;
    for m: MessageId do
      if m >= epoch then undefine no_handle[m]; end;
    end;
  else
    tx_base := 0;
    removal_ack := 0;
  end;
  link[s].peer_session := session;
  link[s].ack := 0;
  link[s].peer_ack := 0;
  link[s].send := 0;
end;

procedure linkup_word(s: Side; var w: Word);
begin
  undefine w;
  w.kind := LINKUP;
  w.session := link[s].session;
  w.echo_valid := !isundefined(link[s].peer_session);
  if w.echo_valid then w.echo := link[s].peer_session; end;
  w.up := is_up(s);
  w.try := link[s].try;
  if !isundefined(link[s].peer_try) then w.echo_try := link[s].peer_try; end;
  w.ack := link[s].ack;
  w.limit := limit_of(s);
end;

-- Message with link number n of side s, undefined when none is queued.
function message_of(s: Side; n: Count): Word;
var
  w: Word;
  position: Count;
begin
  undefine w;
  if s = PARTNER then
    if epoch + n < generated then
      w.kind := DATA;
      w.number := n;
      w.inbound := epoch + n;
      w.length := inbound_length(epoch + n);
    end;
  else
    if n >= tx_base & n - tx_base < tx_count then
      position := n - tx_base;
      w.kind := DATA;
      w.number := n;
      w.outbound := tx_queue[position];
      w.length := outbound_length(tx_queue[position]);
    end;
  end;
  return w;
end;

function may_send_word(s: Side): boolean;
var w: Word;
begin
  w := message_of(s, link[s].send);
  if isundefined(w.kind) then return false; end;
  return link[s].word != 0 | link[s].peer_limit >= link[s].sent + w.length;
end;

-- ENGINE RECEIVE SIDE

procedure commit_engine(w: Word);
begin
  assert w.number = link[ENGINE].ack "engine received a message out of order";
  assert w.inbound = epoch + w.number "engine received the wrong message";
  assert rx_words() + w.length <= RX_WORDS "engine receive FIFO overrun";
  assert rx_count < RX_SLOTS "engine receive FIFO overrun";
  rx_fifo[rx_count] := w.inbound;
  rx_count := rx_count + 1;
end;

procedure commit_partner(w: Word);
var expected: Outbound;
begin
  assert w.number = link[PARTNER].ack "partner received a message out of order";
  assert partner_fifo + w.length <= PARTNER_WORDS "partner receive FIFO overrun";
  partner_fifo := partner_fifo + w.length;
  if w.outbound.kind = RELEASE then
    reference(true, releases_checked, expected);
    assert !isundefined(expected.kind) "release that the order contract does not make";
    assert w.outbound.msg = expected.msg "release out of order";
    assert w.outbound.data = expected.msg "release carries another post's descriptor";
    releases_checked := releases_checked + 1;
  else
    reference(false, replies_checked, expected);
    assert !isundefined(expected.kind) "reply that the order contract does not make";
    assert w.outbound.kind = expected.kind & w.outbound.msg = expected.msg "reply out of order";
    assert w.outbound.value = expected.value "reply carries the wrong status or value";
    replies_checked := replies_checked + 1;
  end;
end;

procedure receive_word(s: Side; w: Word);
var accepted: boolean;
begin
  alias l: link[s] do
  switch w.kind
    case TRAIN:
      undefine l.partial;
      l.peer_training := true;
      if is_paired(s) then go_down(s); end;

    case CHECK:
      undefine l.partial;
      l.peer_training := false;

    case LINKUP:
      undefine l.partial;
      l.peer_training := false;
      -- The first LINKUP of an engine session may echo a session that a
      -- configuration has reused. The engine then moves to the next one, which
      -- it can do because none of its LINKUPs has echoed the partner yet.
      if s = ENGINE & !l.chosen then
        if CONFIG_SESSION & w.echo_valid & w.echo = l.session then
          l.session := (l.session + 1) % SESSIONS;
        end;
        l.chosen := true;
      end;
      if isundefined(l.peer_session) | l.peer_session != w.session then
        new_peer_session(s, w.session);
        if is_paired(s) then go_down(s); end;
      end;
      if !w.up & is_paired(s) & (!LINK_TRY | w.try != l.peer_try) then
        go_down(s);
      elsif l.state = DOWN & w.echo_valid & w.echo = l.session
            & (!LINK_TRY | (!isundefined(w.echo_try) & w.echo_try = l.try)) then
        if s = ENGINE & ACCEPT_ORDER then
          l.state := OPENING;
        else
          l.state := WAITING;
          l.announce := true;
          if s = ENGINE then l.accept := true; end;
        end;
      end;
      -- answer a LINKUP that brings news or lacks this side's latest
      if (l.state = DOWN | l.state = OPENING | l.state = WAITING)
         & (isundefined(l.peer_try) | l.peer_try != w.try | !w.echo_valid | w.echo != l.session
            | isundefined(w.echo_try) | w.echo_try != l.try) then
        l.announce := true;
      end;
      l.peer_try := w.try;
      if w.up & (!LINK_TRY | (!isundefined(w.echo_try) & w.echo_try = l.try)) then
        if l.state = WAITING then
          start_sending(s, w.ack, w.limit);
        elsif l.state = SENDING then
          l.peer_ack := w.ack;
          l.peer_limit := w.limit;
        end;
      end;

    case CREDIT:
      assert isundefined(l.partial.length) "CREDIT inside a message";
      l.peer_training := false;
      if l.state = WAITING then
        start_sending(s, w.ack, w.limit);
      elsif l.state = SENDING then
        l.peer_ack := w.ack;
        l.peer_limit := w.limit;
      end;

    case DATA:
      -- A message that the engine's receiver refuses after the handshake is
      -- lost, because the partner will not send it again.
      if s = ENGINE then
        accepted := l.accepting;
        assert accepted | !is_paired(s) "message lost: the receiver does not accept yet";
      else
        accepted := is_up(s);
      end;
      if accepted then
        if w.index = 0 then
          assert isundefined(l.partial.length) "message header inside a message";
          l.partial.number := w.number;
          l.partial.length := w.length;
          l.partial.next := 0;
        else
          assert !isundefined(l.partial.length) "message word without its header";
          assert l.partial.number = w.number & l.partial.next = w.index "message word out of place";
        end;
        if w.index = w.length - 1 then
          -- the whole message is committed at its last word
          if s = ENGINE then commit_engine(w); else commit_partner(w); end;
          l.ack := l.ack + 1;
          l.received := l.received + w.length;
          l.announce := true;
          undefine l.partial;
        else
          l.partial.next := w.index + 1;
        end;
      end;
  end;
  end;
end;

-- RULES: LINK

ruleset s: Side do

  rule "send TRAIN"
    link[s].state = TRAINING & !link[s].tx_reset & !link[s].said_down & wire[s].count < WIRE
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := TRAIN;
    push_word(s, w);
    link[s].said_down := true;
  end;

  -- A CHECK carries none of the LINKUP's news, so the news waits for the
  -- first LINKUP after it.
  rule "send LINKUP or CHECK"
    (link[s].state = DOWN | link[s].state = OPENING | link[s].state = WAITING) & !link[s].tx_reset
    & wire[s].count < WIRE & (REPEAT_LINKUP | link[s].announce | (link[s].state = DOWN & !link[s].said_down))
  ==>
  var w: Word;
  begin
    if SEND_CHECK & link[s].peer_training then
      undefine w;
      w.kind := CHECK;
      push_word(s, w);
    else
      linkup_word(s, w);
      push_word(s, w);
      if link[s].state = DOWN then link[s].said_down := true; end;
      link[s].announce := false;
    end;
  end;

  rule "send CREDIT"
    link[s].state = SENDING & !link[s].tx_reset & link[s].word = 0
    & wire[s].count < WIRE & link[s].announce
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := CREDIT;
    w.ack := link[s].ack;
    w.limit := limit_of(s);
    push_word(s, w);
    link[s].announce := false;
  end;

  rule "send message word"
    link[s].state = SENDING & !link[s].tx_reset & (!link[s].announce | link[s].word != 0)
    & wire[s].count < WIRE & may_send_word(s)
  ==>
  var w: Word;
  begin
    w := message_of(s, link[s].send);
    if link[s].word = 0 then link[s].sent := link[s].sent + w.length; end;
    w.index := link[s].word;
    push_word(s, w);
    if link[s].word = w.length - 1 then
      link[s].word := 0;
      link[s].send := link[s].send + 1;
    else
      link[s].word := link[s].word + 1;
    end;
  end;

  rule "receive word"
    wire[peer(s)].count > 0
  ==>
  var w: Word;
  begin
    w := wire[peer(s)].words[0];
    pop_word(peer(s));
    if !link[s].rx_reset then
      if link[s].state = TRAINING then
        link[s].pattern := (w.kind = TRAIN | w.kind = CHECK);
      else
        receive_word(s, w);
      end;
    end;
  end;

  -- The lane check passes only on the pattern of TRAIN and CHECK, so a
  -- LINKUP, CREDIT or message word received while training holds the
  -- receiver back until the next TRAIN or CHECK. Without SLOW_ALIGN it may
  -- still align while later words that the peer sent before it saw this
  -- side's TRAIN are in flight.
  rule "align receiver"
    link[s].state = TRAINING & !link[s].rx_reset & !link[s].tx_reset & link[s].pattern
    & (!SLOW_ALIGN | (wire[peer(s)].count = 0
                      & (link[peer(s)].state = TRAINING | link[peer(s)].state = DOWN)))
  ==>
  begin
    link[s].state := DOWN;
    link[s].said_down := false;
    link[s].received := 0;
    undefine link[s].pattern;
  end;

end;

-- RULES: ENGINE ACCEPT HANDSHAKE

-- The receiver's accept follows link control's request, and link control
-- sees it come back, each after a delay of its own.
rule "link control raises accept"
  link[ENGINE].state = OPENING & !link[ENGINE].accept
  & (!ACCEPT_LOW_FIRST | !link[ENGINE].acknowledged)
==>
begin
  link[ENGINE].accept := true;
end;

rule "receiver starts accepting"
  link[ENGINE].accept & !link[ENGINE].accepting & !link[ENGINE].rx_reset
==>
begin
  link[ENGINE].accepting := true;
end;

rule "accept returns to link control"
  link[ENGINE].acknowledged != link[ENGINE].accepting
==>
begin
  link[ENGINE].acknowledged := link[ENGINE].accepting;
end;

rule "link control comes up"
  link[ENGINE].state = OPENING & link[ENGINE].accept & link[ENGINE].acknowledged
==>
begin
  link[ENGINE].state := WAITING;
  link[ENGINE].announce := true;
end;

-- RULES: FAULTS ON THE ENGINE SIDE

rule "rx reset or partner clock loss"
  RX_RESET & faults < FAULTS & !link[ENGINE].rx_reset
==>
begin
  faults := faults + 1;
  link[ENGINE].rx_reset := true;
  go_down(ENGINE);
  start_training(ENGINE);
end;

rule "rx reset ends"
  link[ENGINE].rx_reset
==>
begin
  link[ENGINE].rx_reset := false;
end;

rule "tx reset"
  TX_RESET & faults < FAULTS & !link[ENGINE].tx_reset
==>
begin
  faults := faults + 1;
  link[ENGINE].tx_reset := true;
  go_down(ENGINE);
end;

rule "tx reset ends"
  link[ENGINE].tx_reset
==>
begin
  link[ENGINE].tx_reset := false;
end;

-- The removal indication crosses from the receive domain to the queue.
rule "removal crossing"
  link[ENGINE].peer_ack > removal_ack
==>
begin
  removal_ack := link[ENGINE].peer_ack;
end;

rule "retire acknowledged message"
  tx_count > 0 & removal_ack > tx_base
==>
begin
  for i := 0 to TX_SLOTS - 1 do
    if i + 1 < tx_count then tx_queue[i] := tx_queue[i + 1]; else undefine tx_queue[i]; end;
  end;
  tx_count := tx_count - 1;
  tx_base := tx_base + 1;
end;

procedure clear_engine();
begin
  rx_count := 0;
  undefine rx_fifo;
  tx_count := 0;
  tx_base := 0;
  undefine tx_queue;
  removal_ack := 0;
  next_abs := 0;
  for h: Handle do free[h] := true; dead[h] := false; give_back[h] := false; end;
  undefine owner;
  undefine write_queue;
  undefine read_queue;
  undefine read_out;
  for i: SliceId do
    slice[i].value := 0;
    undefine slice[i].pending;
    undefine slice[i].pending_handle;
    undefine slice[i].ingress;
    undefine slice[i].releases;
    undefine slice[i].replies;
    slice[i].returns := 0;
    undefine slice[i].return_queue;
    undefine slice[i].scrub;
  end;
end;

-- The engine reset is held until every queue toward and from the engine
-- has been flushed, then the link comes up with a new session.
rule "engine reset"
  ENGINE_RESET & faults < FAULTS & link[ENGINE].session < SESSIONS - 1
==>
begin
  faults := faults + 1;
  clear_engine();
  go_down(ENGINE);
  link[ENGINE].session := link[ENGINE].session + 1;
  link[ENGINE].chosen := false;
  undefine link[ENGINE].peer_session;
  link[ENGINE].ack := 0;
  link[ENGINE].send := 0;
  link[ENGINE].peer_ack := 0;
end;

-- Loading the image again loses every bit of the engine's state, the session
-- and try number too, while the partner keeps its own. The engine's pins
-- stop meanwhile, so the partner's receiver loses the link as well.
rule "engine configured again"
  RECONFIGURE & faults < FAULTS
==>
begin
  faults := faults + 1;
  reconfigured := true;
  clear_engine();
  go_down(PARTNER);
  start_training(PARTNER);
  go_down(ENGINE);
  start_training(ENGINE);
  link[ENGINE].rx_reset := false;
  link[ENGINE].tx_reset := false;
  link[ENGINE].acknowledged := false;
  link[ENGINE].session := 0;
  link[ENGINE].try := 0;
  link[ENGINE].chosen := false;
  undefine link[ENGINE].peer_session;
  undefine link[ENGINE].peer_try;
  link[ENGINE].ack := 0;
  link[ENGINE].send := 0;
  link[ENGINE].peer_ack := 0;
end;

-- RULES: PARTNER

rule "partner drains its FIFO"
  partner_fifo > 0
==>
begin
  partner_fifo := 0;
  if is_up(PARTNER) then link[PARTNER].announce := true; end;
end;

-- RULES: ROUTER

function oldest_live(): MessageNum;
var oldest: MessageNum;
begin
  oldest := next_abs;
  for i: SliceId do
    if !isundefined(slice[i].ingress.abs) & slice[i].ingress.abs < oldest then oldest := slice[i].ingress.abs; end;
    if !isundefined(slice[i].releases.abs) & slice[i].releases.abs < oldest then oldest := slice[i].releases.abs; end;
    if !isundefined(slice[i].replies.abs) & slice[i].replies.abs < oldest then oldest := slice[i].replies.abs; end;
  end;
  return oldest;
end;

-- Oldest live number as the router sees it, by serial compare of the
-- horizons and the heads of the record FIFOs.
function oldest_seq(): Seq;
var oldest: Seq;
begin
  oldest := seq_of(next_abs);
  for i: SliceId do
    if seq_before(seq_of(horizon(i)), oldest) then oldest := seq_of(horizon(i)); end;
    if !isundefined(slice[i].releases.abs) & seq_before(seq_of(slice[i].releases.abs), oldest) then
      oldest := seq_of(slice[i].releases.abs);
    end;
    if !isundefined(slice[i].replies.abs) & seq_before(seq_of(slice[i].replies.abs), oldest) then
      oldest := seq_of(slice[i].replies.abs);
    end;
  end;
  return oldest;
end;

rule "router dispatches"
  rx_count > 0
  & isundefined(slice[script[rx_fifo[0]].slice].ingress.abs)
  & (script[rx_fifo[0]].op != POST | isundefined(write_queue.handle))
  & (!WINDOW_GUARD | (seq_of(next_abs) + SEQ_MOD - oldest_seq()) % SEQ_MOD < SEQ_HALF - 1)
==>
var
  m: MessageId;
  message: SliceMessage;
  chosen: boolean;
begin
  m := rx_fifo[0];
  message.abs := next_abs;
  message.msg := m;
  message.no_handle := false;
  undefine message.handle;

  -- handle and descriptor write before dispatch
  if script[m].op = POST then
    chosen := false;
    for h: Handle do
      if !chosen & free[h] then
        assert holders(h) = 0 "free handle offered while held";
        chosen := true;
        free[h] := false;
        owner[h] := m;
        message.handle := h;
        write_queue.handle := h;
        write_queue.data := m;
      end;
    end;
    message.no_handle := !chosen;
    no_handle[m] := !chosen;
  end;

  slice[script[m].slice].ingress := message;
  next_abs := next_abs + 1;
  for i := 0 to RX_SLOTS - 1 do
    if i + 1 < rx_count then rx_fifo[i] := rx_fifo[i + 1]; else undefine rx_fifo[i]; end;
  end;
  rx_count := rx_count - 1;
  if is_up(ENGINE) then link[ENGINE].announce := true; end;
end;

-- RULES: SLICES

-- Every counter of a slice here is counter 0 of its slice, so a dead entry
-- of the slice is one of the CANCEL's own counter.
function holds_dead(i: SliceId): boolean;
begin
  return exists h: Handle do dead[h] & script[owner[h]].slice = i end;
end;

-- A CANCEL whose counter still has dead entries waits for the scrubber, as
-- it does behind hold steps in the RTL, because the counter has one
-- generation bit.
ruleset i: SliceId do
  rule "slice processes a message"
    !isundefined(slice[i].ingress.abs) & isundefined(slice[i].scrub)
    & isundefined(slice[i].releases.abs) & isundefined(slice[i].replies.abs)
    & (script[slice[i].ingress.msg].op != CANCEL | !holds_dead(i))
  ==>
  var
    message: SliceMessage;
    reply: ReplyRecord;
  begin
    message := slice[i].ingress;
    undefine reply;
    reply.abs := message.abs;
    reply.msg := message.msg;

    switch script[message.msg].op
      case INC:
        if slice[i].value < MESSAGES then slice[i].value := slice[i].value + 1; end;
        if slice[i].value = 1 & !isundefined(slice[i].pending) then
          slice[i].releases.abs := message.abs;
          slice[i].releases.post := slice[i].pending;
          slice[i].releases.handle := slice[i].pending_handle;
          undefine slice[i].pending;
          undefine slice[i].pending_handle;
        end;
        undefine reply;

      case POST:
        if message.no_handle then
          reply.value := 4;
        elsif slice[i].value >= script[message.msg].threshold then
          slice[i].releases.abs := message.abs;
          slice[i].releases.post := message.msg;
          slice[i].releases.handle := message.handle;
          reply.value := 1;
        elsif !isundefined(slice[i].pending) then
          reply.value := 2;
          reply.handle := message.handle;
        else
          slice[i].pending := message.msg;
          slice[i].pending_handle := message.handle;
          reply.value := 0;
        end;

      case READ:
        reply.value := slice[i].value;

      case CANCEL:
        reply.value := 0;
        if !isundefined(slice[i].pending) then
          dead[slice[i].pending_handle] := true;
          undefine slice[i].pending;
          undefine slice[i].pending_handle;
          reply.value := 1;
        end;
    end;

    slice[i].replies := reply;
    undefine slice[i].ingress;
  end;
end;

-- RULES: RECLAIM

procedure push_return(i: SliceId; h: Handle);
begin
  slice[i].return_queue[slice[i].returns] := h;
  slice[i].returns := slice[i].returns + 1;
end;

-- The scrubber may reach a removed entry at any time after the CANCEL,
-- although the RTL paces its steps by the slice's messages. With the return
-- queue full the step waits in S6 and holds the slice's messages behind it.
ruleset h: Handle do
  rule "scrub step reclaims a removed entry"
    dead[h] & isundefined(slice[script[owner[h]].slice].scrub)
  ==>
  var i: SliceId;
  begin
    i := script[owner[h]].slice;
    dead[h] := false;
    if slice[i].returns < RETURN_SLOTS then push_return(i, h); else slice[i].scrub := h; end;
  end;
end;

ruleset i: SliceId do
  rule "waiting scrub step queues its handle"
    !isundefined(slice[i].scrub) & slice[i].returns < RETURN_SLOTS
  ==>
  begin
    push_return(i, slice[i].scrub);
    undefine slice[i].scrub;
  end;
end;

-- RULES: ARBITER

procedure give_back_handle(h: Handle);
begin
  assert !free[h] & !give_back[h] "handle returned twice";
  give_back[h] := true;
end;

-- Record FIFO heads leave in serial-number order, each only when it is
-- before the other slice's horizon.
function may_leave(i: SliceId; abs: MessageNum; releases: boolean): boolean;
var t: Seq;
begin
  t := seq_of(abs);
  for o: SliceId do
    if o != i then
      if releases then
        if !seq_before(t, seq_of(release_horizon(o))) then return false; end;
      else
        if !seq_before(t, seq_of(horizon(o))) then return false; end;
      end;
      if releases & !isundefined(slice[o].releases.abs) then
        if !seq_before(t, seq_of(slice[o].releases.abs)) then return false; end;
      end;
      if !releases & !isundefined(slice[o].replies.abs) then
        if !seq_before(t, seq_of(slice[o].replies.abs)) then return false; end;
      end;
    end;
  end;
  return true;
end;

procedure check_oldest(i: SliceId; abs: MessageNum; releases: boolean);
begin
  for o: SliceId do
    if o != i then
      if releases then
        assert !will_release(o) | abs < slice[o].ingress.abs "release passed an older trigger of another slice";
        assert isundefined(slice[o].releases.abs) | abs < slice[o].releases.abs "release passed an older release";
      else
        assert abs < horizon(o) "reply passed an unfinished message of another slice";
        assert isundefined(slice[o].replies.abs) | abs < slice[o].replies.abs "reply passed an older reply";
      end;
    end;
  end;
end;

ruleset i: SliceId do
  rule "arbiter sends a release"
    !isundefined(slice[i].releases.abs) & isundefined(read_queue.abs)
    & may_leave(i, slice[i].releases.abs, true)
  ==>
  begin
    check_oldest(i, slice[i].releases.abs, true);
    assert !removed(slice[i].releases.post) "removed command released";
    read_queue := slice[i].releases;
    undefine slice[i].releases;
  end;

  rule "arbiter sends a reply"
    !isundefined(slice[i].replies.abs) & tx_count < TX_SLOTS
    & may_leave(i, slice[i].replies.abs, false)
  ==>
  var o: Outbound;
  begin
    check_oldest(i, slice[i].replies.abs, false);
    undefine o;
    o.msg := slice[i].replies.msg;
    o.value := slice[i].replies.value;
    switch script[o.msg].op
      case READ:   o.kind := COUNTER;
      case CANCEL: o.kind := CANCELLED;
      else         o.kind := COMPLETION;
    end;
    if !isundefined(slice[i].replies.handle) then give_back_handle(slice[i].replies.handle); end;
    tx_queue[tx_count] := o;
    tx_count := tx_count + 1;
    undefine slice[i].replies;
  end;
end;

-- The reclaim buffer and the df stage are left out, and a reclaimed handle
-- does not wait for a rejected POST's handle on df. The store therefore
-- sees the two kinds of return in every order.
ruleset i: SliceId do
  rule "arbiter returns a reclaimed handle"
    slice[i].returns > 0
  ==>
  begin
    give_back_handle(slice[i].return_queue[0]);
    for j := 0 to RETURN_SLOTS - 1 do
      if j + 1 < slice[i].returns then
        slice[i].return_queue[j] := slice[i].return_queue[j + 1];
      else
        undefine slice[i].return_queue[j];
      end;
    end;
    slice[i].returns := slice[i].returns - 1;
  end;
end;

-- RULES: DESCRIPTOR STORE AND EGRESS

-- A handle parked for this write goes to the free list in the same step.
rule "descriptor write completes"
  !isundefined(write_queue.handle)
==>
var h: Handle;
begin
  h := write_queue.handle;
  assert isundefined(read_queue.handle) | read_queue.handle != h
         | read_queue.post = write_queue.data
    "slot rewritten while a read of it is queued";
  slot[h] := write_queue.data;
  undefine write_queue;
  if give_back[h] then
    give_back[h] := false;
    free[h] := true;
    undefine owner[h];
  end;
end;

-- Reads go ahead of queued writes and are served from the write queue when
-- their handle is still there. The handle then waits for the write.
rule "descriptor read completes"
  !isundefined(read_queue.handle) & isundefined(read_out.kind)
==>
var h: Handle;
begin
  h := read_queue.handle;
  assert !free[h] & owner[h] = read_queue.post "release of a handle it does not own";
  read_out.kind := RELEASE;
  read_out.msg := read_queue.post;
  undefine read_queue;
  if !isundefined(write_queue.handle) & write_queue.handle = h then
    read_out.data := write_queue.data;
    give_back_handle(h);
  else
    read_out.data := slot[h];
    free[h] := true;
    undefine owner[h];
  end;
end;

-- A returned handle reaches the free list only after its descriptor write.
ruleset h: Handle do
  rule "returned handle reaches the free list"
    give_back[h] & (isundefined(write_queue.handle) | write_queue.handle != h)
  ==>
  begin
    give_back[h] := false;
    free[h] := true;
    undefine owner[h];
  end;
end;

rule "egress queues a release"
  !isundefined(read_out.kind) & tx_count < TX_SLOTS
==>
begin
  tx_queue[tx_count] := read_out;
  tx_count := tx_count + 1;
  undefine read_out;
end;

-- END OF A RUN

function delivered(): boolean;
begin
  return epoch + link[PARTNER].peer_ack = MESSAGES
         & releases_checked = reference_count(true)
         & replies_checked = reference_count(false);
end;

-- Every handle is back in the free list but those of pending commands.
function settled(): boolean;
begin
  for h: Handle do
    if !free[h] & !(exists i: SliceId do
                      !isundefined(slice[i].pending_handle) & slice[i].pending_handle = h end) then
      return false;
    end;
  end;
  return true;
end;

-- A run that has delivered everything and returned its handles may stop, so
-- only a stop short of that counts as a deadlock.
rule "run complete"
  wire[ENGINE].count = 0 & wire[PARTNER].count = 0 & delivered() & settled()
==>
begin
end;

-- START

-- POST on counter 0 waits for its INC, POST on counter 1 is released at
-- once, READ returns two words, and CANCEL removes counter 0's command. The
-- partner has every message of the run queued from the start, so only the
-- link paces it.
procedure choose(var next: Scripted; choice: Choice);
begin
  undefine next;
  switch choice
    case 0: next.op := POST; next.slice := 0; next.threshold := 1;
    case 1: next.op := INC;  next.slice := 0;
    case 2: next.op := POST; next.slice := 1; next.threshold := 0;
    case 3: next.op := READ; next.slice := 1;
    case 4: next.op := CANCEL; next.slice := 0;
  end;
end;

function has_cancel(number: ScriptNumber): boolean;
var rest: ScriptNumber;
begin
  rest := number;
  for m: MessageId do
    if rest % 5 = 4 then return true; end;
    rest := rest / 5;
  end;
  return false;
end;

-- Scripts 0 to 4^MESSAGES - 1 hold no CANCEL and keep the numbers of
-- release 1.0, with message m in base-4 digit m. The scripts with a CANCEL
-- follow, in the order of their base-5 numbers.
procedure unpack(number: ScriptNumber);
var
  plain:     ScriptNumber;
  rest:      ScriptNumber;
  base:      2..5;
  candidate: ScriptNumber;
  skipped:   ScriptNumber;
begin
  plain := 1;
  for m: MessageId do plain := plain * 4; end;
  if number < plain then
    rest := number;
    base := 4;
  else
    candidate := 0;
    skipped := 0;
    while !has_cancel(candidate) | skipped < number - plain do
      if has_cancel(candidate) then skipped := skipped + 1; end;
      candidate := candidate + 1;
    end;
    rest := candidate;
    base := 5;
  end;
  for m: MessageId do
    choose(script[m], rest % base);
    rest := rest / base;
  end;
  assert rest = 0 "no script of that number";
end;

ruleset number: SCRIPT_FIRST..SCRIPT_LAST do
startstate
begin
  unpack(number);
  for s: Side do
    undefine link[s];
    start_training(s);
    link[s].rx_reset := false;
    link[s].tx_reset := false;
    link[s].said_down := false;
    link[s].session := 0;
    link[s].try := 0;
    link[s].chosen := false;
    link[s].ack := 0;
    link[s].received := 0;
    link[s].announce := false;
    link[s].send := 0;
    link[s].word := 0;
    link[s].sent := 0;
    link[s].peer_ack := 0;
    wire[s].count := 0;
    undefine wire[s].words;
  end;
  link[ENGINE].accept := false;
  link[ENGINE].accepting := false;
  link[ENGINE].acknowledged := false;
  faults := 0;
  reconfigured := false;
  generated := MESSAGES;
  epoch := 0;
  partner_fifo := 0;
  releases_checked := 0;
  replies_checked := 0;
  undefine no_handle;
  undefine slot;
  clear_engine();
end;
end;

-- PROPERTIES

invariant "every handle held once or free"
  forall h: Handle do
    (free[h] -> (isundefined(owner[h]) & holders(h) = 0
                 & (isundefined(write_queue.handle) | write_queue.handle != h)))
    & (!free[h] -> (!isundefined(owner[h]) & holders(h) = 1))
  end;

invariant "live window within the serial-number range"
  next_abs - oldest_live() < SEQ_HALF;

-- Every result the partner is owed in this session arrives once the
-- partner has sent everything and drained, and every reclaim returns.
liveness "every owed result is delivered and every handle returned"
  !PROVE_LIVE | (delivered() & settled());

-- COVERAGE, each reached at least once or the run fails

cover "partner waits for credit"
  !COVER_TRAFFIC | (link[PARTNER].state = SENDING & link[PARTNER].word = 0
  & epoch + link[PARTNER].send < generated
  & link[PARTNER].peer_limit < link[PARTNER].sent + inbound_length(epoch + link[PARTNER].send));

cover "releases of both slices wait at the arbiter"
  !COVER_TRAFFIC | (!isundefined(slice[0].releases.abs) & !isundefined(slice[1].releases.abs));

cover "read served from the write queue"
  !COVER_TRAFFIC | (!isundefined(read_queue.handle) & !isundefined(write_queue.handle)
  & read_queue.handle = write_queue.handle);

cover "post finds no handle"
  !COVER_TRAFFIC | (exists m: MessageId do !isundefined(no_handle[m]) & no_handle[m] end);

cover "tx reset while the removal indication crosses"
  FAULTS = 0 | !COVER_FAULTS | !TX_RESET | (link[ENGINE].tx_reset & removal_ack < link[ENGINE].peer_ack);

cover "tx reset cuts a message"
  FAULTS = 0 | !COVER_FAULTS | !TX_RESET | (link[ENGINE].tx_reset & !isundefined(link[PARTNER].partial.length));

cover "rx reset while the partner holds credit"
  FAULTS = 0 | !COVER_FAULTS | !RX_RESET | (link[ENGINE].rx_reset & link[PARTNER].state = SENDING
                & link[PARTNER].peer_limit > link[PARTNER].sent);

cover "new engine session renumbers unacknowledged messages"
  FAULTS = 0 | !COVER_FAULTS | !ENGINE_RESET | (link[ENGINE].session = 1 & epoch > 0);

cover "accept returned high from an earlier link-up while the engine opens"
  FAULTS = 0 | !COVER_FAULTS | !ACCEPT_ORDER | (link[ENGINE].state = OPENING & !link[ENGINE].accept & link[ENGINE].acknowledged);

cover "partner's LINKUP with up set reaches the engine before its receiver accepts"
  !COVER_TRAFFIC | !ACCEPT_ORDER | (link[ENGINE].state = OPENING & !link[ENGINE].accepting & wire[PARTNER].count > 0
  & wire[PARTNER].words[0].kind = LINKUP & wire[PARTNER].words[0].up);

cover "both sides aligned and sending CHECK"
  !COVER_TRAFFIC | !SEND_CHECK | (link[ENGINE].state = DOWN & link[PARTNER].state = DOWN
  & link[ENGINE].peer_training & link[PARTNER].peer_training);

cover "training receiver about to take a CHECK"
  !COVER_TRAFFIC | !SEND_CHECK | (exists s: Side do
    link[s].state = TRAINING & wire[peer(s)].count > 0 & wire[peer(s)].words[0].kind = CHECK end);

cover "engine's receiver training after a fault and about to take a LINKUP, CREDIT or message word"
  FAULTS = 0 | !COVER_FAULTS | !RX_RESET | (link[ENGINE].state = TRAINING & !link[ENGINE].rx_reset
  & wire[PARTNER].count > 0 & wire[PARTNER].words[0].kind != TRAIN & wire[PARTNER].words[0].kind != CHECK);

cover "partner that had paired answers the engine's training with CHECK"
  FAULTS = 0 | !COVER_FAULTS | !RX_RESET | !SEND_CHECK | (link[ENGINE].state = TRAINING
  & link[PARTNER].state = DOWN & link[PARTNER].peer_training & !isundefined(link[PARTNER].peer_try)
  & faults > 0);

cover "configured engine moves off the session that the partner echoes"
  FAULTS = 0 | !COVER_FAULTS | !RECONFIGURE | !CONFIG_SESSION
  | (reconfigured & link[ENGINE].session = 1 & link[PARTNER].peer_session = 1 & epoch > 0);

cover "reclaimed handle queued while its descriptor write is queued"
  !COVER_CANCEL | (exists i: SliceId do
    slice[i].returns > 0 & !isundefined(write_queue.handle)
    & write_queue.handle = slice[i].return_queue[0] end);

cover "CANCELLED waits behind an older reply of the other slice"
  !COVER_CANCEL | (!isundefined(slice[0].replies.abs) & !isundefined(slice[1].replies.abs)
                   & script[slice[0].replies.msg].op = CANCEL
                   & slice[1].replies.abs < slice[0].replies.abs);

cover "reclaimed handle taken by a new post"
  !COVER_CANCEL | (!isundefined(write_queue.handle) & !isundefined(slot[write_queue.handle])
                   & removed(slot[write_queue.handle]));

cover "CANCEL completes while an earlier release of its counter is queued"
  !COVER_CANCEL_LAST | (!isundefined(slice[0].replies.abs) & script[slice[0].replies.msg].op = CANCEL
                   & !isundefined(read_queue.abs) & script[read_queue.post].slice = 0);

cover "CANCEL waits for the scrubber"
  !COVER_CANCEL_LAST | (!isundefined(slice[0].ingress.abs) & script[slice[0].ingress.msg].op = CANCEL
                   & holds_dead(0));

cover "tx reset while a CANCELLED is retained"
  !COVER_CANCEL_FAULTS | !TX_RESET
  | (link[ENGINE].tx_reset & exists j: 0..TX_SLOTS-1 do j < tx_count & tx_queue[j].kind = CANCELLED end);

cover "rx reset while a removed entry waits for the scrubber"
  !COVER_CANCEL_FAULTS | !RX_RESET | (link[ENGINE].rx_reset & exists h: Handle do dead[h] end);

cover "new engine session renumbers an unacknowledged CANCEL"
  !COVER_CANCEL_FAULTS | !ENGINE_RESET
  | (link[ENGINE].session = 1 & epoch > 0 & exists m: MessageId do m >= epoch & script[m].op = CANCEL end);

cover "scrub step waits for return queue room"
  !COVER_HOLD | (exists i: SliceId do !isundefined(slice[i].scrub) end);
