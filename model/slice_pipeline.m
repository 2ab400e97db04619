-- CONFIGURATION

const
  MESSAGES:      4;     -- messages written into the slice in one run
  COUNTERS:      2;
  BUCKETS:       2;
  WAYS:          2;
  ENTRIES:       2;     -- overflow pool
  FILTER_BITS:   4;     -- two counter bits, then two key bits
  INGRESS_DEPTH: 2;
  RELEASE_DEPTH: 2;
  REPLY_DEPTH:   1;
  FANOUT_LIMIT:  3;
  CHAIN_LIMIT:   2;
  STAMP_MOD:     4;
  DEBT_FACTOR:   1;     -- 4 in the RTL
  WALK_OVERHEAD: 0;     -- cycles of a walk beyond its visits, 2 in the RTL
  DEBT_LIMIT:    2;     -- saturation, 8,191 in the RTL
  CHOICES:       9;     -- message kinds, see choose
  CHOICE_MASK:   127;   -- kinds offered in this run, one bit each
  DEAD_ENTRIES:  2;
  SCRUB_PERIOD:  2;     -- 8 in the RTL
  RETURN_DEPTH:  1;     -- 8 in the RTL
  DRAIN_LIMIT:   18;    -- steps of one pass and the bucket in progress, (BUCKETS + 1) (WAYS + ENTRIES + 2)

  -- Each of these can be turned off to replay the fault that it answers.
  COUNT_AT_S6:   true;  -- a CANCEL takes P and the generation in S6, not in S2 (C1)
  WALK_TRACKING: true;  -- a walk keeps the scrubber's chain position
  ACTIVE_HOLD:   true;  -- a CANCEL behind the last step keeps the scrubber active
  WAY_GEN:       true;  -- a way compare includes the generation
  CANCEL_BYPASS: true;  -- S5 takes the generation of a CANCEL completing in S6
  STEP_SKIP:     false; -- a periodic step is skipped while a count walk's own debt is owed

  COVER_TRAFFIC: true;  -- require the traffic collisions below to be reached
  COVER_CANCEL:  false; -- and the CANCEL collisions
  COVER_CHAIN:   false; -- and the scrubber's chain phase
  COVER_CANCEL_WALK: false; -- and a CANCEL behind a walk of its counter
  COVER_SKIP:    false; -- and steps skipped and acting under walk debt
  COVER_SKIP_WALK: false; -- and a step skipped right behind an INC walk

-- TYPES

type
  MessageId:  0..MESSAGES-1;
  MessageNum: 0..MESSAGES;
  CounterId:  0..COUNTERS-1;
  BucketId:   0..BUCKETS-1;
  WayId:      0..WAYS-1;
  EntryId:    0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Value:      0..MESSAGES;
  Pending:    0..MESSAGES;
  Gen:        0..1;
  DeadId:     0..DEAD_ENTRIES-1;
  Stamp:      0..STAMP_MOD-1;
  FilterBit:  0..FILTER_BITS-1;
  Debt:       0..DEBT_LIMIT;
  Status:     0..5;
  Choice:     0..CHOICES;       -- CHOICES is no message

  Op: enum {INC, POST, READ, CANCEL};

  Message: record
    op:        Op;
    counter:   CounterId;
    threshold: Value;
    no_handle: boolean;
  end;

  Way: record
    valid:     boolean;
    counter:   CounterId;
    threshold: Value;
    stamp:     Stamp;
    handle:    MessageId;       -- the post's own number
    gen:       Gen;
  end;

  Row: record
    way:     array [WayId] of Way;
    older01: boolean;           -- way 0 filled before way 1
    head:    EntryId;
    tail:    EntryId;
    length:  EntryCount;
    filter:  array [FilterBit] of boolean;
  end;

  Entry: record
    counter:   CounterId;
    threshold: Value;
    stamp:     Stamp;
    handle:    MessageId;
    gen:       Gen;
  end;

  CounterRow: record
    value:   Value;
    stamp:   Stamp;
    gen:     Gen;
    pending: Pending;
  end;

  -- a message in S2 to S6, with what the earlier stages found
  Staged: record
    id:        MessageId;
    value:     Value;           -- new value of an INC, value seen by the others
    stamp:     Stamp;           -- counter's next stamp
    immediate: boolean;
    key:       Value;           -- key threshold
    gen:       Gen;
    pending:   Pending;
    bucket:    BucketId;
    reads:     boolean;         -- reads and writes a bucket row
    step:      boolean;         -- a scrub step, with no id
    hold:      boolean;         -- a hold step
  end;

  Walk:    enum {NO_WALK, FULL, REFILL, COUNT};
  Phase:   enum {START, STEP, FINISH};
  Outcome: enum {RELEASE_WAYS, REPLY_VALUE, NO_HANDLE, IMMEDIATE, FANOUT, STORE, CHAIN_FULL, APPEND,
                 WALK_LIMIT, REPLY_CANCEL, ROW_STEP, CHAIN_STEP, SKIPPED};

  Last: record
    message:  Staged;
    row:      Row;              -- S5 row with its way changes, then the walker's row
    matches:  0..WAYS;
    first:    WayId;            -- released first among the matches
    outcome:  Outcome;
    store:    WayId;
    walk:     Walk;
    phase:    Phase;
    length:   EntryCount;       -- chain length when the walk started
    current:  EntryId;          -- entry read in the previous cycle
    visited:  EntryCount;
    visits:   EntryCount;       -- charged to the walk debt, fixed at the start
    kept:     EntryId;          -- last entry kept by the walk
    count:    0..WAYS+ENTRIES;  -- key matches of a count walk
    filter:   array [FilterBit] of boolean;
    -- made in the cycle after a walk step
    pending_release: Entry;
    pending_return:  EntryId;
    pending_link:    EntryId;
    pending_next:    EntryId;
    pending_way:     WayId;     -- way refilled by the step
    pending_entry:   Entry;
    pending_row:     Row;       -- row as S5 compared it, for the matched ways
    pending_reclaim: Entry;     -- dead chain entry of a chain step
    -- scrub steps
    dead:     DeadId;           -- dead table entry of the reclaim
    live:     boolean;          -- the chain step had an entry to visit
    tail:     boolean;          -- and it was the chain's tail
    -- a message's walk of the bucket in the scrubber's chain phase
    passed:   boolean;          -- the walk has reached the cursor
    offset:   EntryCount;       -- entries visited from the cursor on
    left:     EntryCount;       -- scrubber's entries left at the walk's start
  end;

  ReleaseRecord: record
    trigger: MessageId;
    stamp:   Stamp;
    handle:  MessageId;
    counter: CounterId;
  end;

  ReplyRecord: record
    sequence: MessageId;
    kind:     0..2;             -- 0 completion, 1 counter value, 2 cancel
    status:   Status;
    value:    Value;
  end;

  ReadPort: record
    row:      0..1;             -- every table here has two rows
    poisoned: boolean;          -- the row was written in the cycle of the read
  end;

  Reference: record
    value:    array [CounterId] of Value;
    stamp:    array [CounterId] of Stamp;
    row:      array [BucketId] of Row;      -- head and tail unused
    chain:    array [BucketId] of array [EntryId] of Entry;
    pool:     EntryCount;
    releases: array [MessageId] of ReleaseRecord;
    release_count: MessageNum;
    replies:  array [MessageId] of ReplyRecord;
    reply_count: MessageNum;
    debt:     Debt;
  end;

  DeadEntry: record
    valid:   boolean;
    counter: CounterId;
    gen:     Gen;
    left:    Pending;           -- dead entries still stored
  end;

  PostState: enum {NOT_STORED, LIVE, QUEUED, DEAD, RETURNED};

-- STATE

var
  script:     array [MessageId] of Message;
  generated:  MessageNum;       -- also the router's next_seq

  -- tables
  counters:   array [CounterId] of CounterRow;
  buckets:    array [BucketId] of Row;
  entries:    array [EntryId] of Entry;
  links:      array [EntryId] of EntryId;
  pool_rows:  array [EntryId] of EntryId;
  pool_head:  EntryId;
  pool_tail:  EntryId;
  pool_count: EntryCount;

  -- read data and held writes of the last cycle
  counter_read:   ReadPort;
  bucket_read:    ReadPort;
  entry_read:     ReadPort;
  link_read:      ReadPort;
  counter_held:   CounterId;
  bucket_held:    BucketId;
  entry_held:     EntryId;
  link_held:      EntryId;

  -- pipeline
  ingress:        array [0..INGRESS_DEPTH-1] of MessageId;
  ingress_count:  0..INGRESS_DEPTH;
  s2, s3, s4, s5: Staged;
  s5_row:         Row;
  s6:             Last;
  horizon:        MessageNum;
  release_horizon: MessageNum;
  s2_settled:     boolean;      -- the S2 POST was found not immediate in a held cycle
  walk_debt:      Debt;
  count_debt:     Debt;         -- a count walk's own debt D_c, 0 without STEP_SKIP

  -- record FIFOs
  release_fifo:   array [0..RELEASE_DEPTH-1] of ReleaseRecord;
  release_count:  0..RELEASE_DEPTH;
  reply_fifo:     array [0..REPLY_DEPTH-1] of ReplyRecord;
  reply_count:    0..REPLY_DEPTH;
  releases_checked: MessageNum;
  replies_checked:  MessageNum;

  -- cancel
  dead:           array [DeadId] of DeadEntry;
  return_count:   0..RETURN_DEPTH;
  scrub_active:   boolean;
  scrub_bucket:   BucketId;
  scrub_chain:    boolean;      -- chain phase
  scrub_cursor:   EntryId;
  scrub_kept:     EntryId;      -- last kept entry
  scrub_left:     EntryCount;
  scrub_revisit:  boolean;
  message_count:  0..SCRUB_PERIOD-1;
  step_owed:      boolean;
  unpaced_steps:  0..DRAIN_LIMIT; -- hold and drain steps since the last pop

  -- order contract, one message at a time as each enters S6
  contract_value: array [CounterId] of Value;
  contract_stamp: array [CounterId] of Stamp;
  contract_gen:   array [CounterId] of Gen;
  post_state:     array [MessageId] of PostState;
  post_trigger:   array [MessageId] of MessageId;
  post_stamp:     array [MessageId] of Stamp;

-- FUNCTIONS

function bucket_of(counter: CounterId; key: Value): BucketId;
begin
  return (key + counter) % BUCKETS;
end;

-- A key has a counter bit, standing for a(c) and b(c), and a key bit. The
-- key bit takes threshold bit 1 because bit 0 already follows from the bucket.
function counter_bit(counter: CounterId): FilterBit;
begin
  return counter % 2;
end;

function key_bit(counter: CounterId; key: Value): FilterBit;
begin
  return 2 + (key / 2) % 2;
end;

function filter_hit(f: array [FilterBit] of boolean; counter: CounterId; key: Value): boolean;
begin
  return f[counter_bit(counter)] & f[key_bit(counter, key)];
end;

procedure filter_set(var f: array [FilterBit] of boolean; counter: CounterId; key: Value);
begin
  f[counter_bit(counter)] := true;
  f[key_bit(counter, key)] := true;
end;

function same_key(w: Way; counter: CounterId; key: Value): boolean;
begin
  return w.valid & w.counter = counter & w.threshold = key;
end;

function entry_key(e: Entry; counter: CounterId; key: Value): boolean;
begin
  return e.counter = counter & e.threshold = key;
end;

-- key compares of the slice, which see live entries only
function live_way(w: Way; counter: CounterId; key: Value; gen: Gen): boolean;
begin
  return same_key(w, counter, key) & (!WAY_GEN | w.gen = gen);
end;

function live_entry(e: Entry; counter: CounterId; key: Value; gen: Gen): boolean;
begin
  return entry_key(e, counter, key) & e.gen = gen;
end;

function free_way(r: Row): boolean;
begin
  return exists w: WayId do !r.way[w].valid end;
end;

function lowest_free(r: Row): WayId;
begin
  for w: WayId do
    if !r.way[w].valid then return w; end;
  end;
  error "no free way";
end;

-- way w filled now is younger than every other way
procedure fill_way(var r: Row; w: WayId; e: Entry);
begin
  r.way[w].valid := true;
  r.way[w].counter := e.counter;
  r.way[w].threshold := e.threshold;
  r.way[w].stamp := e.stamp;
  r.way[w].handle := e.handle;
  r.way[w].gen := e.gen;
  r.older01 := (w = 1);
end;

procedure clear_way(var r: Row; w: WayId);
begin
  undefine r.way[w];
  r.way[w].valid := false;
end;

function staged_counter(s: Staged): CounterId;
begin
  return script[s.id].counter;
end;

-- a stage holds a message or a step
function occupied(s: Staged): boolean;
begin
  return !isundefined(s.step);
end;

function is_step(s: Staged): boolean;
begin
  return !isundefined(s.step) & s.step;
end;

function on_counter(s: Staged; c: CounterId): boolean;
begin
  return !isundefined(s.id) & script[s.id].counter = c;
end;

function is_cancel(s: Staged): boolean;
begin
  return !isundefined(s.id) & script[s.id].op = CANCEL;
end;

function on_counter_cancel(s: Staged; c: CounterId): boolean;
begin
  return is_cancel(s) & script[s.id].counter = c;
end;

-- walk debt
procedure charge_walk(var debt: Debt; visits: EntryCount);
begin
  if debt + DEBT_FACTOR * (visits + WALK_OVERHEAD) > DEBT_LIMIT then
    debt := DEBT_LIMIT;
  else
    debt := debt + DEBT_FACTOR * (visits + WALK_OVERHEAD);
  end;
end;

procedure pay_debt(var debt: Debt);
begin
  if debt > 0 then debt := debt - 1; end;
end;

function same_row(a: Row; b: Row): boolean;
begin
  for w: WayId do
    if a.way[w].valid != b.way[w].valid then return false; end;
    if a.way[w].valid then
      if a.way[w].counter != b.way[w].counter | a.way[w].threshold != b.way[w].threshold
         | a.way[w].stamp != b.way[w].stamp | a.way[w].handle != b.way[w].handle then
        return false;
      end;
    end;
  end;
  if a.older01 != b.older01 | a.length != b.length then return false; end;
  if a.length > 0 & (a.head != b.head | a.tail != b.tail) then return false; end;
  for f: FilterBit do
    if a.filter[f] != b.filter[f] then return false; end;
  end;
  return true;
end;

-- Read data may be used only where a held write of the same row covers a
-- read that collided with a write.
procedure use_read(port: ReadPort; held: 0..1; row: 0..1);
begin
  assert !isundefined(port.row) & port.row = row "read data of another row used";
  assert !port.poisoned | (!isundefined(held) & held = row) "unknown read data used";
end;

-- An INC, or a POST with a handle that S2 found immediate, may push a release
-- record until it leaves S6.
function may_release(s: Staged): boolean;
begin
  if isundefined(s.id) then return false; end;
  switch script[s.id].op
    case INC: return true;
    case READ: return false;
    case CANCEL: return false;
  else
    return !script[s.id].no_handle & s.immediate;
  end;
end;

-- S2 has no finding yet, so only a held cycle's compare can clear it.
function s2_may_release(): boolean;
begin
  if isundefined(s2.id) then return false; end;
  switch script[s2.id].op
    case INC: return true;
    case READ: return false;
    case CANCEL: return false;
  else
    return !script[s2.id].no_handle & !s2_settled;
  end;
end;

-- Counter value seen by S2 in a held cycle, which makes no counter write
procedure s2_held_value(var value: Value);
var
  c: CounterId;
  found: boolean;
begin
  c := script[s2.id].counter;
  found := false;
  if !isundefined(s3.id) then
    if staged_counter(s3) = c then value := s3.value; found := true; end;
  end;
  if !found & !isundefined(s4.id) then
    if staged_counter(s4) = c then value := s4.value; found := true; end;
  end;
  if !found & !isundefined(s5.id) then
    if staged_counter(s5) = c then value := s5.value; found := true; end;
  end;
  if !found & !isundefined(s6.message.id) then
    if staged_counter(s6.message) = c then value := s6.message.value; found := true; end;
  end;
  if !found then
    use_read(counter_read, counter_held, c);
    value := counters[c].value;
  end;
end;

-- REFERENCE OF THE ORDER CONTRACT

procedure ref_release(var ref: Reference; trigger: MessageId; e: Entry);
begin
  ref.releases[ref.release_count].trigger := trigger;
  ref.releases[ref.release_count].stamp := e.stamp;
  ref.releases[ref.release_count].handle := e.handle;
  ref.releases[ref.release_count].counter := e.counter;
  ref.release_count := ref.release_count + 1;
end;

procedure ref_reply(var ref: Reference; sequence: MessageId; kind: 0..1; status: Status; value: Value);
begin
  ref.replies[ref.reply_count].sequence := sequence;
  ref.replies[ref.reply_count].kind := kind;
  ref.replies[ref.reply_count].status := status;
  ref.replies[ref.reply_count].value := value;
  ref.reply_count := ref.reply_count + 1;
end;

function way_entry(w: Way): Entry;
var e: Entry;
begin
  e.counter := w.counter;
  e.threshold := w.threshold;
  e.stamp := w.stamp;
  e.handle := w.handle;
  e.gen := w.gen;
  return e;
end;

-- The storage policy and the walk debt, one message at a time, over the
-- first `upto` messages.
procedure reference(upto: MessageNum; var ref: Reference);
var
  m: Message;
  b: BucketId;
  e: Entry;
  key: Value;
  n: 0..WAYS+ENTRIES;
  order: array [WayId] of WayId;
  kept: EntryCount;
  length: EntryCount;
  visits: EntryCount;
  full: boolean;
  walk: boolean;
  w: WayId;
begin
  undefine ref;
  for c: CounterId do ref.value[c] := 0; ref.stamp[c] := 0; end;
  for i: BucketId do
    for j: WayId do clear_way(ref.row[i], j); end;
    ref.row[i].older01 := false;
    ref.row[i].length := 0;
    for f: FilterBit do ref.row[i].filter[f] := false; end;
  end;
  ref.pool := ENTRIES;
  ref.release_count := 0;
  ref.reply_count := 0;
  ref.debt := 0;

  for id := 0 to MESSAGES - 1 do
    if id < upto then
      m := script[id];
      switch m.op
        case READ:
          ref_reply(ref, id, 1, 0, ref.value[m.counter]);
          pay_debt(ref.debt);

        case INC:
          if ref.value[m.counter] < MESSAGES then ref.value[m.counter] := ref.value[m.counter] + 1; end;
          key := ref.value[m.counter];
          b := bucket_of(m.counter, key);
          alias r: ref.row[b] do
            length := r.length;
            full := length > 0 & filter_hit(r.filter, m.counter, key);
            n := 0;

            -- ways in fill order, then the chain
            if r.older01 then order[0] := 0; order[1] := 1; else order[0] := 1; order[1] := 0; end;
            for i: WayId do
              if same_key(r.way[order[i]], m.counter, key) then
                ref_release(ref, id, way_entry(r.way[order[i]]));
                clear_way(r, order[i]);
                n := n + 1;
              end;
            end;
            kept := 0;
            for i: EntryId do
              if i < r.length then
                if entry_key(ref.chain[b][i], m.counter, key) then
                  ref_release(ref, id, ref.chain[b][i]);
                  ref.pool := ref.pool + 1;
                else
                  ref.chain[b][kept] := ref.chain[b][i];
                  kept := kept + 1;
                end;
              end;
            end;
            for i: EntryId do
              if i >= kept then undefine ref.chain[b][i]; end;
            end;
            r.length := kept;

            -- refill from the chain head
            while r.length > 0 & free_way(r) do
              w := lowest_free(r);
              fill_way(r, w, ref.chain[b][0]);
              for i := 0 to ENTRIES - 2 do
                if i + 1 < r.length then ref.chain[b][i] := ref.chain[b][i + 1]; else undefine ref.chain[b][i]; end;
              end;
              undefine ref.chain[b][ENTRIES - 1];
              r.length := r.length - 1;
              ref.pool := ref.pool + 1;
            end;

            -- A walk that visits the whole chain leaves the filter of the
            -- entries still in it.
            if full | (length > 0 & n > 0) then
              if full | n >= length then visits := length; else visits := n; end;
              charge_walk(ref.debt, visits);
              if visits = length then
                for f: FilterBit do r.filter[f] := false; end;
                for i: EntryId do
                  if i < r.length then filter_set(r.filter, ref.chain[b][i].counter, ref.chain[b][i].threshold); end;
                end;
              end;
            else
              pay_debt(ref.debt);
            end;
          end;

        case POST:
          if m.no_handle then
            ref_reply(ref, id, 0, 4, 0);
            pay_debt(ref.debt);
          elsif m.threshold <= ref.value[m.counter] then
            e.counter := m.counter; e.threshold := m.threshold;
            e.stamp := ref.stamp[m.counter]; e.handle := id; e.gen := 0;
            ref_release(ref, id, e);
            ref_reply(ref, id, 0, 1, 0);
            pay_debt(ref.debt);
          else
            b := bucket_of(m.counter, m.threshold);
            alias r: ref.row[b] do
              n := 0;
              for i: WayId do
                if same_key(r.way[i], m.counter, m.threshold) then n := n + 1; end;
              end;
              walk := r.length > 0 & filter_hit(r.filter, m.counter, m.threshold) & n + r.length >= FANOUT_LIMIT;
              e.counter := m.counter; e.threshold := m.threshold;
              e.stamp := ref.stamp[m.counter]; e.handle := id; e.gen := 0;
              if n >= FANOUT_LIMIT then
                ref_reply(ref, id, 0, 3, 0);
                pay_debt(ref.debt);
              elsif r.length = 0 & free_way(r) then
                fill_way(r, lowest_free(r), e);
                ref.stamp[m.counter] := (ref.stamp[m.counter] + 1) % STAMP_MOD;
                ref_reply(ref, id, 0, 0, 0);
                pay_debt(ref.debt);
              elsif walk & ref.debt > 0 then
                ref_reply(ref, id, 0, 5, 0);
                pay_debt(ref.debt);
              else
                -- count walk
                if walk then
                  charge_walk(ref.debt, r.length);
                  for f: FilterBit do r.filter[f] := false; end;
                  for i: EntryId do
                    if i < r.length then
                      if entry_key(ref.chain[b][i], m.counter, m.threshold) then n := n + 1; end;
                      filter_set(r.filter, ref.chain[b][i].counter, ref.chain[b][i].threshold);
                    end;
                  end;
                else
                  pay_debt(ref.debt);
                end;

                if n >= FANOUT_LIMIT then
                  ref_reply(ref, id, 0, 3, 0);
                elsif r.length >= CHAIN_LIMIT | ref.pool = 0 then
                  ref_reply(ref, id, 0, 2, 0);
                else
                  ref.chain[b][r.length] := e;
                  r.length := r.length + 1;
                  ref.pool := ref.pool - 1;
                  filter_set(r.filter, m.counter, m.threshold);
                  ref.stamp[m.counter] := (ref.stamp[m.counter] + 1) % STAMP_MOD;
                  ref_reply(ref, id, 0, 0, 0);
                end;
              end;
            end;
          end;
      end;
    end;
  end;
end;

-- CHECKS

function pipeline_empty(): boolean;
begin
  return ingress_count = 0 & !occupied(s2) & !occupied(s3) & !occupied(s4) & !occupied(s5)
         & !occupied(s6.message) & !step_owed;
end;


-- With the pipeline empty, the tables, the chain key filters and the walk
-- debt are the reference's, and every overflow entry is in one chain or in
-- the pool.
function tables_agree(): boolean;
var
  ref: Reference;
  seen: array [EntryId] of 0..ENTRIES+1;
  e: EntryId;
  p: EntryId;
  total: 0..ENTRIES*BUCKETS;
begin
  reference(generated, ref);
  if walk_debt != ref.debt then return false; end;
  for c: CounterId do
    if counters[c].value != ref.value[c] | counters[c].stamp != ref.stamp[c] then return false; end;
  end;
  for i: EntryId do seen[i] := 0; end;
  total := 0;
  for b: BucketId do
    alias r: buckets[b] do
      for w: WayId do
        if r.way[w].valid != ref.row[b].way[w].valid then return false; end;
        if r.way[w].valid then
          if r.way[w].counter != ref.row[b].way[w].counter | r.way[w].threshold != ref.row[b].way[w].threshold
             | r.way[w].stamp != ref.row[b].way[w].stamp | r.way[w].handle != ref.row[b].way[w].handle then
            return false;
          end;
        end;
      end;
      if r.way[0].valid & r.way[1].valid & r.older01 != ref.row[b].older01 then return false; end;
      if r.length != ref.row[b].length then return false; end;
      for f: FilterBit do
        if r.filter[f] != ref.row[b].filter[f] then return false; end;
      end;
      if r.length > 0 then e := r.head; end;
      for i: EntryId do
        if i < r.length then
          if !entry_key(entries[e], ref.chain[b][i].counter, ref.chain[b][i].threshold)
             | entries[e].stamp != ref.chain[b][i].stamp | entries[e].handle != ref.chain[b][i].handle then
            return false;
          end;
          if !filter_hit(r.filter, entries[e].counter, entries[e].threshold) then return false; end;
          seen[e] := seen[e] + 1;
          if i + 1 = r.length then
            if r.tail != e then return false; end;
          else
            e := links[e];
          end;
        end;
      end;
      total := total + r.length;
    end;
  end;
  if pool_count + total != ENTRIES | pool_count != ref.pool then return false; end;
  p := pool_head;
  for i: EntryId do
    if i < pool_count then
      seen[pool_rows[p]] := seen[pool_rows[p]] + 1;
      p := (p + 1) % ENTRIES;
    end;
  end;
  for i: EntryId do
    if seen[i] != 1 then return false; end;
  end;
  return true;
end;

function live_count(c: CounterId): Pending;
var n: Pending;
begin
  n := 0;
  for h: MessageId do
    if post_state[h] = LIVE then
      if script[h].counter = c then n := n + 1; end;
    end;
  end;
  return n;
end;

function live_key_count(c: CounterId; t: Value): Pending;
var n: Pending;
begin
  n := 0;
  for h: MessageId do
    if post_state[h] = LIVE then
      if script[h].counter = c & script[h].threshold = t then n := n + 1; end;
    end;
  end;
  return n;
end;

function dead_index(c: CounterId; g: Gen; var d: DeadId): boolean;
begin
  for i: DeadId do
    if dead[i].valid then
      if dead[i].counter = c & dead[i].gen = g then d := i; return true; end;
    end;
  end;
  return false;
end;

function dead_empty(): boolean;
begin
  return forall i: DeadId do !dead[i].valid end;
end;

-- With S6 empty, every stored command is live or counted dead. Each live
-- command is stored once, each dead table count equals the dead entries
-- stored, every P equals its counter's live commands, and every overflow
-- entry is in one chain or in the pool.
function storage_agrees(): boolean;
var
  seen: array [MessageId] of 0..WAYS*BUCKETS+ENTRIES;
  dead_seen: array [DeadId] of 0..WAYS*BUCKETS+ENTRIES;
  in_chain: array [EntryId] of 0..ENTRIES+1;
  e: EntryId;
  p: EntryId;
  d: DeadId;
  total: 0..ENTRIES*BUCKETS;
  x: Entry;
begin
  for h: MessageId do seen[h] := 0; end;
  for i: DeadId do dead_seen[i] := 0; end;
  for i: EntryId do in_chain[i] := 0; end;
  total := 0;
  for b: BucketId do
    alias r: buckets[b] do
      for w: WayId do
        if r.way[w].valid then
          x := way_entry(r.way[w]);
          seen[x.handle] := seen[x.handle] + 1;
          if post_state[x.handle] = LIVE & x.gen = counters[x.counter].gen then
          elsif post_state[x.handle] = DEAD & dead_index(x.counter, x.gen, d) then
            dead_seen[d] := dead_seen[d] + 1;
          else
            return false;
          end;
          if x.counter != script[x.handle].counter | x.threshold != script[x.handle].threshold then return false; end;
        end;
      end;
      if r.length > 0 then e := r.head; end;
      for i: EntryId do
        if i < r.length then
          x := entries[e];
          seen[x.handle] := seen[x.handle] + 1;
          in_chain[e] := in_chain[e] + 1;
          if post_state[x.handle] = LIVE & x.gen = counters[x.counter].gen then
          elsif post_state[x.handle] = DEAD & dead_index(x.counter, x.gen, d) then
            dead_seen[d] := dead_seen[d] + 1;
          else
            return false;
          end;
          if x.counter != script[x.handle].counter | x.threshold != script[x.handle].threshold then return false; end;
          if !filter_hit(r.filter, x.counter, x.threshold) then return false; end;
          if i + 1 = r.length then
            if r.tail != e then return false; end;
          else
            e := links[e];
          end;
        end;
      end;
      total := total + r.length;
    end;
  end;
  for h: MessageId do
    if (post_state[h] = LIVE | post_state[h] = DEAD) != (seen[h] = 1) then return false; end;
    if seen[h] > 1 then return false; end;
  end;
  for i: DeadId do
    if dead[i].valid then
      if dead[i].left != dead_seen[i] then return false; end;
      for j: DeadId do
        if j != i & dead[j].valid then
          if dead[j].counter = dead[i].counter then return false; end;
        end;
      end;
    end;
  end;
  for c: CounterId do
    if counters[c].pending != live_count(c) | counters[c].gen != contract_gen[c]
       | counters[c].value != contract_value[c] | counters[c].stamp != contract_stamp[c] then
      return false;
    end;
  end;
  if pool_count + total != ENTRIES then return false; end;
  p := pool_head;
  for i: EntryId do
    if i < pool_count then
      in_chain[pool_rows[p]] := in_chain[pool_rows[p]] + 1;
      p := (p + 1) % ENTRIES;
    end;
  end;
  for i: EntryId do
    if in_chain[i] != 1 then return false; end;
  end;
  return true;
end;

-- At the end of a run nothing is owed: no release and no reclaim.
function contract_settled(): boolean;
begin
  return dead_empty() & forall h: MessageId do post_state[h] != QUEUED & post_state[h] != DEAD end;
end;

function delivered_all(): boolean;
var ref: Reference;
begin
  reference(generated, ref);
  return releases_checked = ref.release_count & replies_checked = ref.reply_count;
end;

-- STAGE 6

procedure push_release(e: Entry; trigger: MessageId);
begin
  assert release_count < RELEASE_DEPTH "release FIFO overrun";
  assert release_horizon <= trigger "release horizon passed a record not yet readable";
  release_fifo[release_count].trigger := trigger;
  release_fifo[release_count].stamp := e.stamp;
  release_fifo[release_count].handle := e.handle;
  release_fifo[release_count].counter := e.counter;
  release_count := release_count + 1;
end;

procedure push_reply(sequence: MessageId; kind: 0..2; status: Status; value: Value);
begin
  assert reply_count < REPLY_DEPTH "reply FIFO overrun";
  reply_fifo[reply_count].sequence := sequence;
  reply_fifo[reply_count].kind := kind;
  reply_fifo[reply_count].status := status;
  reply_fifo[reply_count].value := value;
  reply_count := reply_count + 1;
end;

procedure return_entry(e: EntryId; var pool_write: boolean);
begin
  assert pool_count < ENTRIES "pool overrun";
  pool_rows[pool_tail] := e;
  pool_tail := (pool_tail + 1) % ENTRIES;
  pool_count := pool_count + 1;
  pool_write := true;
end;

-- A reclaim returns a removed command's handle once and lowers its dead
-- table count, which frees the entry at zero.
procedure reclaim(e: Entry; d: DeadId);
begin
  assert return_count < RETURN_DEPTH "return queue overrun";
  assert post_state[e.handle] != LIVE "live command reclaimed";
  assert post_state[e.handle] = DEAD "handle returned twice";
  assert dead[d].valid & dead[d].counter = e.counter & dead[d].gen = e.gen
         "reclaim lowers another dead table entry";
  post_state[e.handle] := RETURNED;
  return_count := return_count + 1;
  if dead[d].left = 1 then
    undefine dead[d];
    dead[d].valid := false;
  else
    dead[d].left := dead[d].left - 1;
  end;
end;

-- ORDER CONTRACT
-- Each message is applied as it enters S6, when every earlier one has
-- completed there, and a POST's store as it completes.
procedure contract_enter(s: Staged);
var
  m: Message;
  live: Pending;
begin
  m := script[s.id];
  live := live_count(m.counter);
  assert s.pending = live "pending count differs from the counter's live commands";
  assert s.gen = contract_gen[m.counter] "generation differs from the counter's";
  switch m.op
    case INC:
      if contract_value[m.counter] < MESSAGES then
        contract_value[m.counter] := contract_value[m.counter] + 1;
      end;
      assert s.value = contract_value[m.counter] "counter value differs";
      for h: MessageId do
        if post_state[h] = LIVE then
          if script[h].counter = m.counter & script[h].threshold = s.value then
            post_state[h] := QUEUED;
            post_trigger[h] := s.id;
          end;
        end;
      end;
    case POST:
      assert s.immediate = (m.threshold <= contract_value[m.counter])
             "POST judged immediate against another value";
      if s.immediate & !m.no_handle then
        assert s.stamp = contract_stamp[m.counter] "stamp differs";
        post_state[s.id] := QUEUED;
        post_trigger[s.id] := s.id;
        post_stamp[s.id] := s.stamp;
      end;
    case READ:
      assert s.value = contract_value[m.counter] "counter value differs";
    case CANCEL:
      for h: MessageId do
        if post_state[h] = LIVE then
          if script[h].counter = m.counter then post_state[h] := DEAD; end;
        end;
      end;
      if live > 0 then contract_gen[m.counter] := 1 - contract_gen[m.counter]; end;
  end;
end;

-- The fan-out limit counts live commands only, and every other status of a
-- stored or rejected POST is left to the slice.
procedure contract_post(s: Staged; stored: boolean; status: Status);
var m: Message;
begin
  m := script[s.id];
  if status = 0 | status = 2 | status = 3 then
    assert (status = 3) = (live_key_count(m.counter, m.threshold) >= FANOUT_LIMIT)
           "fan-out limit applied to other than the live commands";
  end;
  if stored then
    assert s.stamp = contract_stamp[m.counter] "stamp differs";
    post_state[s.id] := LIVE;
    post_stamp[s.id] := s.stamp;
    contract_stamp[m.counter] := (contract_stamp[m.counter] + 1) % STAMP_MOD;
  end;
end;

procedure contract_pop(r: ReleaseRecord);
var h: MessageId;
begin
  h := r.handle;
  assert post_state[h] != DEAD & post_state[h] != RETURNED "removed or returned command released";
  assert post_state[h] = QUEUED "release that the order contract does not make";
  assert r.trigger = post_trigger[h] & r.stamp = post_stamp[h] & r.counter = script[h].counter
         "release carries the wrong trigger, stamp or counter";
  for g: MessageId do
    if post_state[g] = QUEUED & g != h then
      assert post_trigger[g] > r.trigger | (post_trigger[g] = r.trigger & g > h) "release out of order";
    end;
  end;
  post_state[h] := RETURNED;
end;

-- MESSAGE KINDS

function offered(choice: Choice): boolean;
var mask: 0..CHOICE_MASK;
begin
  mask := CHOICE_MASK;
  for i := 1 to CHOICES do
    if i <= choice then mask := mask / 2; end;
  end;
  return mask % 2 = 1;
end;

-- CANCEL runs are checked against the order contract alone, because the
-- storage policy's statuses then depend on the scrubber.
function cancel_run(): boolean;
begin
  return offered(7) | offered(8);
end;

procedure choose(var m: Message; choice: Choice);
begin
  undefine m;
  m.no_handle := false;
  switch choice
    case 0: m.op := INC;  m.counter := 0;
    case 1: m.op := INC;  m.counter := 1;
    case 2: m.op := POST; m.counter := 0; m.threshold := 2;
    case 3: m.op := POST; m.counter := 1; m.threshold := 1;
    case 4: m.op := POST; m.counter := 0; m.threshold := 1;
    case 5: m.op := READ; m.counter := 0;
    case 6: m.op := POST; m.counter := 1; m.threshold := 1; m.no_handle := true;
    case 7: m.op := CANCEL; m.counter := 0;
    case 8: m.op := CANCEL; m.counter := 1;
  end;
end;

-- a way refilled by the step just made counts as taken
function free_after_step(x: Last): boolean;
begin
  return exists w: WayId do
    !x.row.way[w].valid & (isundefined(x.pending_way) | w != x.pending_way)
  end;
end;

-- STAGE 5 DECISIONS

procedure decide(s: Staged; row: Row; refused: boolean; var x: Last);
var
  m: Message;
  n: 0..WAYS;
  first: WayId;
begin
  undefine x;
  m := script[s.id];
  x.message := s;
  x.phase := START;
  x.walk := NO_WALK;
  x.matches := 0;
  if s.reads then x.row := row; end;

  switch m.op
    case READ:
      x.outcome := REPLY_VALUE;

    case CANCEL:
      x.outcome := REPLY_CANCEL;

    case INC:
      x.outcome := RELEASE_WAYS;
      n := 0;
      for w: WayId do
        if live_way(row.way[w], m.counter, s.key, s.gen) then n := n + 1; end;
      end;
      if n = 2 then
        if row.older01 then x.first := 0; else x.first := 1; end;
      elsif n = 1 then
        if live_way(row.way[0], m.counter, s.key, s.gen) then x.first := 0; else x.first := 1; end;
      end;
      x.matches := n;
      -- the released ways are carried in pending_release order by way number
      for w: WayId do
        if live_way(row.way[w], m.counter, s.key, s.gen) then clear_way(x.row, w); end;
      end;
      if row.length > 0 & filter_hit(row.filter, m.counter, s.key) then x.walk := FULL;
      elsif row.length > 0 & n > 0 then x.walk := REFILL; end;

    case POST:
      if m.no_handle then
        x.outcome := NO_HANDLE;
      elsif s.immediate then
        x.outcome := IMMEDIATE;
      else
        n := 0;
        for w: WayId do
          if live_way(row.way[w], m.counter, s.key, s.gen) then n := n + 1; end;
        end;
        if n >= FANOUT_LIMIT then
          x.outcome := FANOUT;
        elsif row.length = 0 & free_way(row) then
          x.outcome := STORE;
          x.store := lowest_free(row);
        elsif row.length > 0 & filter_hit(row.filter, m.counter, s.key) & n + row.length >= FANOUT_LIMIT then
          if refused then
            x.outcome := WALK_LIMIT;
          else
            x.outcome := APPEND;
            x.walk := COUNT;
            x.count := n;
          end;
        elsif row.length >= CHAIN_LIMIT then
          x.outcome := CHAIN_FULL;
        else
          x.outcome := APPEND;
        end;
      end;
  end;
  if x.walk != NO_WALK then x.length := row.length; end;
end;

-- the matched ways of an INC, in age order, from the row S5 compared
function matched_entry(x: Last; row_before: Row; position: WayId): Entry;
begin
  return way_entry(row_before.way[(x.first + position) % WAYS]);
end;

-- SCRUB STEPS

function in_chain(r: Row; x: EntryId): boolean;
var e: EntryId;
begin
  if r.length > 0 then e := r.head; end;
  for i: EntryId do
    if i < r.length then
      if e = x then return true; end;
      if i + 1 < r.length then e := links[e]; end;
    end;
  end;
  return false;
end;

-- A row step reclaims the lowest dead way of its bucket, and a chain step
-- visits the scrubber's cursor entry.
procedure decide_step(s: Staged; row: Row; var x: Last);
var
  found: boolean;
  d: DeadId;
begin
  undefine x;
  x.message := s;
  x.phase := START;
  x.walk := NO_WALK;
  x.matches := 0;
  x.row := row;
  if scrub_chain then
    x.outcome := CHAIN_STEP;
    x.phase := STEP;
    if !isundefined(scrub_cursor) then x.current := scrub_cursor; end;
    if !isundefined(scrub_kept) then x.kept := scrub_kept; end;
  else
    x.outcome := ROW_STEP;
    found := false;
    for w: WayId do
      if !found & row.way[w].valid then
        if dead_index(row.way[w].counter, row.way[w].gen, d) then
          found := true;
          x.store := w;
          x.dead := d;
        end;
      end;
    end;
    if found & row.length > 0 then
      x.walk := REFILL;
      x.matches := 1;
      x.length := row.length;
    end;
  end;
end;

-- A row step with a refill holds S6 for two cycles more than a message and
-- a chain step for one, and each extra cycle is charged as a walk's.
procedure charge_step(var debt: Debt; cycles: 1..2);
begin
  if debt + DEBT_FACTOR * cycles > DEBT_LIMIT then
    debt := DEBT_LIMIT;
  else
    debt := debt + DEBT_FACTOR * cycles;
  end;
end;

function step_ahead(): boolean;
begin
  return is_step(s2) | is_step(s3) | is_step(s4) | is_step(s5);
end;

function cancels_ahead(): 0..5;
var n: 0..5;
begin
  n := 0;
  if is_cancel(s2) then n := n + 1; end;
  if is_cancel(s3) then n := n + 1; end;
  if is_cancel(s4) then n := n + 1; end;
  if is_cancel(s5) then n := n + 1; end;
  if is_cancel(s6.message) then n := n + 1; end;
  return n;
end;

-- ENGINE CYCLE

-- Downstream pops are judged on the FIFO heads at the start of the cycle,
-- and room for a push on the counts at the start of the cycle.
ruleset choice: Choice; pop_release: boolean; pop_reply: boolean; pop_return: boolean do
rule "cycle"
  (choice = CHOICES | (generated < MESSAGES & ingress_count < INGRESS_DEPTH
                       & offered(choice)))
  & (!pop_release | release_count > 0) & (!pop_reply | reply_count > 0) & (!pop_return | return_count > 0)
  & !(choice = CHOICES & !pop_release & !pop_reply & !pop_return & pipeline_empty())
==>
var
  ref: Reference;
  release_room: 0..RELEASE_DEPTH;
  reply_room:   0..REPLY_DEPTH;
  complete:     boolean;
  advance:      boolean;
  pending_pushed: boolean;
  finishing:    boolean;
  pause:        boolean;
  message:      Message;
  e:            Entry;
  next:         EntryId;
  last:         boolean;
  status:       Status;
  stored:       boolean;
  c:            CounterId;
  value:        Value;
  stamp:        Stamp;
  gen:          Gen;
  pending:      Pending;
  found:        boolean;
  -- writes of this cycle
  counter_write: boolean;   counter_row: CounterId;  counter_data: CounterRow;
  bucket_write:  boolean;   bucket_row:  BucketId;   bucket_data:  Row;
  entry_write:   boolean;   entry_row:   EntryId;    entry_data:   Entry;
  link_write:    boolean;   link_row:    EntryId;    link_data:    EntryId;
  pool_write:    boolean;   pool_take:   boolean;
  -- reads of this cycle
  counter_addr: CounterId;
  bucket_addr:  BucketId;
  overflow_addr: EntryId;
  -- next stages
  n2, n3, n4, n5: Staged;
  n5_row: Row;
  n6: Last;
  row: Row;
  oldest: MessageNum;
  oldest_release: MessageNum;
  settled: boolean;
  refused: boolean;
  step_held: boolean;
  behind_inc_walk: boolean;
  -- scrub steps and CANCELs
  step_complete: boolean;
  tracked:      boolean;
  at_cursor:    boolean;
  chain_ends:   boolean;
  d:            DeadId;
  head_cancel:  boolean;
  cancel_fast:  boolean;
  hold_inject:  boolean;
  free_entries: 0..DEAD_ENTRIES;
  has_counter:  boolean;
begin
  release_room := RELEASE_DEPTH - release_count;
  reply_room := REPLY_DEPTH - reply_count;
  counter_write := false; bucket_write := false; entry_write := false;
  link_write := false; pool_write := false; pool_take := false;
  undefine counter_addr; undefine bucket_addr; undefine overflow_addr;
  complete := false;
  step_complete := false;
  pending_pushed := false;

  -- HORIZON, the oldest message held in this cycle
  if !isundefined(s6.message.id) then oldest := s6.message.id;
  elsif !isundefined(s5.id) then oldest := s5.id;
  elsif !isundefined(s4.id) then oldest := s4.id;
  elsif !isundefined(s3.id) then oldest := s3.id;
  elsif !isundefined(s2.id) then oldest := s2.id;
  elsif ingress_count > 0 then oldest := ingress[0];
  else oldest := generated; end;

  -- RELEASE HORIZON, the oldest message that may still push a release record
  if may_release(s6.message) then oldest_release := s6.message.id;
  elsif may_release(s5) then oldest_release := s5.id;
  elsif may_release(s4) then oldest_release := s4.id;
  elsif may_release(s3) then oldest_release := s3.id;
  elsif s2_may_release() then oldest_release := s2.id;
  elsif ingress_count > 0 then oldest_release := ingress[0];
  else oldest_release := generated; end;
  settled := false;

  -- WALK REFUSAL
  -- S5 moves on only when S6 completes or is empty, so the refusal is judged
  -- on the debt that S6 leaves at this edge, not on the register.
  if is_step(s6.message) then refused := s6.walk != NO_WALK | s6.outcome = CHAIN_STEP | walk_debt > 0;
  elsif isundefined(s6.message.id) then refused := walk_debt > 0;
  elsif s6.walk != NO_WALK then refused := true;
  else refused := walk_debt > 1; end;

  -- STEP SKIP
  -- D_c is judged as the refusal judges the walk debt, on what S6 leaves at
  -- this edge. Every message pays one of it, walks included, and steps
  -- neither charge nor pay it.
  if is_step(s6.message) | isundefined(s6.message.id) then step_held := count_debt > 0;
  elsif s6.walk = COUNT then step_held := true;
  else step_held := count_debt > 1; end;
  behind_inc_walk := false;

  -- CANCEL AT THE FIFO HEAD
  -- Room is judged on the registers at the start of the cycle. Without
  -- certain room the CANCEL waits for an empty pipeline, where the table is
  -- exact, and a hold step goes in while it has none.
  head_cancel := ingress_count > 0;
  if head_cancel then head_cancel := script[ingress[0]].op = CANCEL; end;
  cancel_fast := false;
  hold_inject := false;
  if head_cancel then
    free_entries := 0;
    has_counter := false;
    for i: DeadId do
      if !dead[i].valid then free_entries := free_entries + 1;
      elsif dead[i].counter = script[ingress[0]].counter then has_counter := true; end;
    end;
    cancel_fast := !has_counter & free_entries > cancels_ahead()
                   & !on_counter_cancel(s2, script[ingress[0]].counter)
                   & !on_counter_cancel(s3, script[ingress[0]].counter)
                   & !on_counter_cancel(s4, script[ingress[0]].counter)
                   & !on_counter_cancel(s5, script[ingress[0]].counter)
                   & !on_counter_cancel(s6.message, script[ingress[0]].counter);
    hold_inject := !cancel_fast & !step_owed
                   & !occupied(s2) & !occupied(s3) & !occupied(s4) & !occupied(s5) & !occupied(s6.message);
  end;

  -- DOWNSTREAM POPS
  if (pop_release | pop_reply) & !cancel_run() then reference(generated, ref); end;
  if pop_release then
    contract_pop(release_fifo[0]);
    if !cancel_run() then
      assert releases_checked < ref.release_count "release that the order contract does not make";
      assert release_fifo[0].trigger = ref.releases[releases_checked].trigger
           & release_fifo[0].handle = ref.releases[releases_checked].handle "release out of order";
      assert release_fifo[0].stamp = ref.releases[releases_checked].stamp
           & release_fifo[0].counter = ref.releases[releases_checked].counter "release carries the wrong stamp or counter";
    end;
    releases_checked := releases_checked + 1;
    for i := 0 to RELEASE_DEPTH - 1 do
      if i + 1 < release_count then release_fifo[i] := release_fifo[i + 1]; else undefine release_fifo[i]; end;
    end;
    release_count := release_count - 1;
  end;
  if pop_reply then
    if !cancel_run() then
      assert replies_checked < ref.reply_count "reply that the order contract does not make";
      assert reply_fifo[0].sequence = ref.replies[replies_checked].sequence "reply out of order";
      assert reply_fifo[0].kind = ref.replies[replies_checked].kind
           & reply_fifo[0].status = ref.replies[replies_checked].status
           & reply_fifo[0].value = ref.replies[replies_checked].value "reply carries the wrong status or value";
    end;
    replies_checked := replies_checked + 1;
    for i := 0 to REPLY_DEPTH - 1 do
      if i + 1 < reply_count then reply_fifo[i] := reply_fifo[i + 1]; else undefine reply_fifo[i]; end;
    end;
    reply_count := reply_count - 1;
  end;
  if pop_return then return_count := return_count - 1; end;

  -- STAGE 6
  if occupied(s6.message) then
    alias x: s6 do
    if !is_step(x.message) then
      message := script[x.message.id];
      c := message.counter;
    end;

    -- actions of the previous walk step
    if !isundefined(x.pending_release.handle) then
      push_release(x.pending_release, x.message.id);
      undefine x.pending_release;
      pending_pushed := true;
      assert x.message.pending > 0 "INC released more than its counter's live commands";
      x.message.pending := x.message.pending - 1;
    end;
    if !isundefined(x.pending_return) then
      return_entry(x.pending_return, pool_write);
      undefine x.pending_return;
    end;
    if !isundefined(x.pending_way) then
      fill_way(x.row, x.pending_way, x.pending_entry);
      undefine x.pending_way;
      undefine x.pending_entry;
    end;
    if !isundefined(x.pending_link) then
      link_write := true; link_row := x.pending_link; link_data := x.pending_next;
      undefine x.pending_link;
      undefine x.pending_next;
    end;
    if !isundefined(x.pending_reclaim.handle) then
      reclaim(x.pending_reclaim, x.dead);
      undefine x.pending_reclaim;
    end;

    finishing := x.walk != NO_WALK & x.phase = FINISH;
    if x.outcome = ROW_STEP & x.phase = START then
      -- the lowest dead way is reclaimed in the first cycle
      if isundefined(x.dead) then
        step_complete := true;
      elsif return_count < RETURN_DEPTH then
        reclaim(way_entry(x.row.way[x.store]), x.dead);
        clear_way(x.row, x.store);
        if x.walk = REFILL then
          x.visits := 1;
          x.phase := STEP;
          x.current := x.row.head;
          x.visited := 0;
          undefine x.kept;
          for f: FilterBit do x.filter[f] := false; end;
          overflow_addr := x.current;
        else
          step_complete := true;
        end;
      end;

    elsif x.outcome = CHAIN_STEP & x.phase = STEP then
      if return_count = RETURN_DEPTH then
        if scrub_left > 0 then overflow_addr := x.current; end;
      elsif scrub_left = 0 then
        x.live := false;
        x.phase := FINISH;
      else
        assert in_chain(x.row, x.current) "scrubber's cursor is not in its bucket's chain";
        use_read(entry_read, entry_held, x.current);
        e := entries[x.current];
        last := x.current = x.row.tail;
        if !last then
          use_read(link_read, link_held, x.current);
          next := links[x.current];
        end;
        x.live := true;
        x.tail := last;
        if dead_index(e.counter, e.gen, d) then
          x.pending_reclaim := e;
          x.dead := d;
          x.pending_return := x.current;
          if isundefined(x.kept) then
            if !last then x.row.head := next; end;
          elsif last then
            x.row.tail := x.kept;
          else
            x.pending_link := x.kept;
            x.pending_next := next;
          end;
          x.row.length := x.row.length - 1;
        else
          x.kept := x.current;
        end;
        if last then undefine x.current; else x.current := next; end;
        x.phase := FINISH;
      end;

    elsif x.outcome = CHAIN_STEP & x.phase = FINISH then
      step_complete := true;

    elsif x.outcome = SKIPPED then
      step_complete := true;

    elsif x.walk != NO_WALK & x.phase = START then
      if release_room >= x.matches then
        for p: WayId do
          if p < x.matches then push_release(matched_entry(x, x.pending_row, p), x.message.id); end;
        end;
        assert x.message.pending >= x.matches "INC released more than its counter's live commands";
        x.message.pending := x.message.pending - x.matches;
        assert x.walk != COUNT | walk_debt = 0 "count walk started with walk debt owed";
        if x.walk = REFILL & x.matches < x.length then x.visits := x.matches; else x.visits := x.length; end;
        x.phase := STEP;
        x.current := x.row.head;
        x.visited := 0;
        undefine x.kept;
        for f: FilterBit do x.filter[f] := false; end;
        overflow_addr := x.current;
        if scrub_chain & x.message.bucket = scrub_bucket then
          x.passed := false;
          x.offset := 0;
          x.left := scrub_left;
        end;
      end;

    elsif x.walk != NO_WALK & x.phase = STEP then
      -- a full walk keeps room for the record that its step may release
      pause := x.walk = FULL & release_room - (pending_pushed ? 1 : 0) < 1;
      if pause then
        overflow_addr := x.current;
      else
        use_read(entry_read, entry_held, x.current);
        e := entries[x.current];
        last := x.visited + 1 = x.length;
        if !last then
          use_read(link_read, link_held, x.current);
          next := links[x.current];
        end;

        -- a message's walk keeps the scrubber's chain position right
        tracked := !is_step(x.message) & scrub_chain & x.message.bucket = scrub_bucket & WALK_TRACKING;
        if tracked then
          at_cursor := x.passed;
          if !isundefined(scrub_cursor) then at_cursor := at_cursor | x.current = scrub_cursor; end;
        end;

        if (x.walk = FULL & live_entry(e, c, x.message.key, x.message.gen)) | free_way(x.row) then
          if x.walk = FULL & live_entry(e, c, x.message.key, x.message.gen) then
            x.pending_release := e;
          else
            x.pending_way := lowest_free(x.row);
            x.pending_entry := e;
          end;
          x.pending_return := x.current;
          if tracked then
            if !isundefined(scrub_cursor) then
              if x.current = scrub_cursor then
                if last then undefine scrub_cursor; else scrub_cursor := next; end;
              end;
            end;
            if !isundefined(scrub_kept) then
              if x.current = scrub_kept then
                if isundefined(x.kept) then undefine scrub_kept; else scrub_kept := x.kept; end;
              end;
            end;
            if at_cursor & x.offset < x.left then
              scrub_left := scrub_left - 1;
              if !isundefined(x.pending_way) then scrub_revisit := true; end;
            end;
          end;
          -- unlink
          if isundefined(x.kept) then
            if !last then x.row.head := next; end;
          elsif last then
            x.row.tail := x.kept;
          else
            x.pending_link := x.kept;
            x.pending_next := next;
          end;
          x.row.length := x.row.length - 1;
        else
          if x.walk = COUNT & live_entry(e, c, x.message.key, x.message.gen) then x.count := x.count + 1; end;
          filter_set(x.filter, e.counter, e.threshold);
          x.kept := x.current;
        end;
        if tracked then
          if at_cursor then x.passed := true; x.offset := x.offset + 1; end;
        end;
        x.visited := x.visited + 1;

        if last | (x.walk = REFILL & !free_after_step(x)) then
          x.phase := FINISH;
        else
          x.current := next;
          overflow_addr := next;
        end;
      end;
    end;

    -- STEP COMPLETION
    if is_step(x.message) & (step_complete | (x.outcome = ROW_STEP & finishing)) then
      complete := true;
      bucket_write := true;
      bucket_row := x.message.bucket;
      bucket_data := x.row;
      if x.outcome = SKIPPED then
      elsif x.outcome = ROW_STEP then
        if x.walk != NO_WALK then
          assert x.visited = x.visits "walk visited other than it was charged for";
          charge_step(walk_debt, 2);
        end;
        if isundefined(x.dead) then
          if x.row.length > 0 then
            scrub_chain := true;
            scrub_cursor := x.row.head;
            undefine scrub_kept;
            scrub_left := x.row.length;
            scrub_revisit := false;
          else
            scrub_bucket := (scrub_bucket + 1) % BUCKETS;
          end;
        end;
      else
        charge_step(walk_debt, 1);
        chain_ends := !x.live | x.tail | scrub_left = 1;
        if x.live then scrub_left := scrub_left - 1; end;
        if chain_ends then
          if !scrub_revisit then scrub_bucket := (scrub_bucket + 1) % BUCKETS; end;
          scrub_chain := false;
          undefine scrub_cursor;
          undefine scrub_kept;
          undefine scrub_left;
          undefine scrub_revisit;
        else
          assert !isundefined(x.current) "chain step moved past the tail";
          scrub_cursor := x.current;
          if isundefined(x.kept) then undefine scrub_kept; else scrub_kept := x.kept; end;
        end;
      end;

      -- A CANCEL behind the step comes after it in the stream, so it keeps
      -- the scrubber active.
      if x.outcome != SKIPPED & dead_empty() & (!ACTIVE_HOLD | cancels_ahead() = 0) then
        scrub_active := false;
      end;
    end;

    -- COMPLETION, with or without a walk
    if !is_step(x.message) & (x.walk = NO_WALK | finishing)
       & (message.op = INC | reply_room >= 1)
       & (x.walk != NO_WALK | x.outcome != RELEASE_WAYS | release_room >= x.matches)
       & (x.walk != NO_WALK | x.outcome != IMMEDIATE | release_room >= 1) then
      complete := true;
      if x.walk != NO_WALK & x.visited = x.length then x.row.filter := x.filter; end;
      stored := false;
      status := 0;
      switch x.outcome
        case RELEASE_WAYS:
          if x.walk = NO_WALK then
            for p: WayId do
              if p < x.matches then push_release(matched_entry(x, x.pending_row, p), x.message.id); end;
            end;
            assert x.message.pending >= x.matches "INC released more than its counter's live commands";
            x.message.pending := x.message.pending - x.matches;
          end;
        case REPLY_VALUE:
          push_reply(x.message.id, 1, 0, x.message.value);
        case REPLY_CANCEL:
          if x.message.pending > 0 then
            found := false;
            for i: DeadId do
              if dead[i].valid then
                assert dead[i].counter != c "CANCEL reached S6 with a dead generation of its counter";
              elsif !found then
                found := true;
                d := i;
              end;
            end;
            assert found "CANCEL reached S6 with the dead table full";
            dead[d].valid := true;
            dead[d].counter := c;
            dead[d].gen := x.message.gen;
            dead[d].left := x.message.pending;
          end;
          push_reply(x.message.id, 2, 0, x.message.pending);
        case NO_HANDLE:
          status := 4;
        case IMMEDIATE:
          e.counter := c; e.threshold := message.threshold;
          e.stamp := x.message.stamp; e.handle := x.message.id; e.gen := x.message.gen;
          push_release(e, x.message.id);
          status := 1;
        case FANOUT:
          status := 3;
        case CHAIN_FULL:
          status := 2;
        case WALK_LIMIT:
          status := 5;
        case STORE:
          e.counter := c; e.threshold := message.threshold;
          e.stamp := x.message.stamp; e.handle := x.message.id; e.gen := x.message.gen;
          fill_way(x.row, x.store, e);
          stored := true;
        case APPEND:
          if x.walk = COUNT & x.count >= FANOUT_LIMIT then
            status := 3;
          elsif x.walk = COUNT & x.length >= CHAIN_LIMIT then
            status := 2;
          elsif pool_count = 0 then
            status := 2;
          else
            assert !pool_write "pool entry returned and taken in one cycle";
            pool_take := true;
            entry_row := pool_rows[pool_head];
            pool_head := (pool_head + 1) % ENTRIES;
            pool_count := pool_count - 1;
            entry_write := true;
            entry_data.counter := c; entry_data.threshold := message.threshold;
            entry_data.stamp := x.message.stamp; entry_data.handle := x.message.id;
            entry_data.gen := x.message.gen;
            if x.row.length > 0 then
              link_write := true; link_row := x.row.tail; link_data := entry_row;
            else
              x.row.head := entry_row;
            end;
            x.row.tail := entry_row;
            x.row.length := x.row.length + 1;
            filter_set(x.row.filter, c, message.threshold);
            stored := true;
          end;
      end;
      if message.op = POST then
        push_reply(x.message.id, 0, status, 0);
        contract_post(x.message, stored, status);
      end;

      if message.op = INC | message.op = CANCEL | stored then
        counter_write := true;
        counter_row := c;
        counter_data.value := x.message.value;
        counter_data.stamp := x.message.stamp;
        counter_data.gen := x.message.gen;
        counter_data.pending := x.message.pending;
        if stored then
          counter_data.stamp := (x.message.stamp + 1) % STAMP_MOD;
          counter_data.pending := x.message.pending + 1;
        end;
        if message.op = CANCEL then
          counter_data.pending := 0;
          if x.message.pending > 0 then counter_data.gen := 1 - x.message.gen; end;
        end;
      end;
      if x.message.reads then
        bucket_write := true;
        bucket_row := x.message.bucket;
        bucket_data := x.row;
      end;

      if x.outcome = WALK_LIMIT then
        assert !counter_write & !entry_write & !link_write & !pool_take & !pool_write
               & bucket_write & same_row(bucket_data, x.pending_row) "refused POST changed a table";
      end;

      if x.walk != NO_WALK then
        assert x.visited = x.visits "walk visited other than it was charged for";
        charge_walk(walk_debt, x.visits);
      else
        pay_debt(walk_debt);
      end;

      -- A count walk starts only without debt, so its charge is its own.
      if STEP_SKIP & x.walk = COUNT then
        count_debt := walk_debt;
      else
        pay_debt(count_debt);
      end;
    end;
    end;
  end;

  advance := !occupied(s6.message) | complete;

  -- STAGES 1 TO 5
  undefine n2; undefine n3; undefine n4; undefine n5; undefine n5_row; undefine n6;
  if advance then
    -- S5: way compare or way choice
    if is_step(s5) then
      if bucket_write & bucket_row = s5.bucket then row := bucket_data; else row := s5_row; end;
      decide_step(s5, row, n6);
      if STEP_SKIP & !s5.hold & step_held then
        undefine n6;
        n6.message := s5;
        n6.outcome := SKIPPED;
        n6.phase := START;
        n6.walk := NO_WALK;
        n6.matches := 0;
        n6.row := row;
      end;

      -- S6 has completed above, so D_c is the one at the step's place in
      -- the stream.
      assert (n6.outcome = SKIPPED) = (STEP_SKIP & !s5.hold & count_debt > 0)
             "periodic step skipped other than a count walk's debt says";
      behind_inc_walk := !s5.hold & occupied(s6.message) & !is_step(s6.message)
                         & (s6.walk = FULL | s6.walk = REFILL);
      if n6.outcome = CHAIN_STEP & scrub_left > 0 then
        -- the cursor entry is read at the advance, when the walker makes no read
        assert isundefined(overflow_addr) "walker read in the cycle a chain step moves into S6";
        assert !isundefined(scrub_cursor) "chain step without a cursor";
        overflow_addr := scrub_cursor;
      end;
    elsif occupied(s5) then
      n6.message := s5;
      if counter_write & counter_row = staged_counter(s5) & (COUNT_AT_S6 | script[s5.id].op != CANCEL) then
        n6.message.stamp := counter_data.stamp;
        if CANCEL_BYPASS | script[s6.message.id].op != CANCEL then n6.message.gen := counter_data.gen; end;
        n6.message.pending := counter_data.pending;
      end;
      if s5.reads then
        if bucket_write & bucket_row = s5.bucket then row := bucket_data; else row := s5_row; end;
      else
        undefine row;
      end;
      decide(n6.message, row, refused, n6);
      if s5.reads then n6.pending_row := row; end;
      contract_enter(n6.message);
    end;

    -- S4: bucket row
    if occupied(s4) then
      n5 := s4;
      if counter_write & on_counter(s4, counter_row) & (COUNT_AT_S6 | script[s4.id].op != CANCEL) then
        n5.stamp := counter_data.stamp;
        n5.gen := counter_data.gen;
        n5.pending := counter_data.pending;
      end;
      if s4.reads then
        if bucket_write & bucket_row = s4.bucket then
          n5_row := bucket_data;
        else
          use_read(bucket_read, bucket_held, s4.bucket);
          n5_row := buckets[s4.bucket];
        end;
      end;
    end;

    -- S3: bucket read
    if occupied(s3) then
      n4 := s3;
      if counter_write & on_counter(s3, counter_row) & (COUNT_AT_S6 | script[s3.id].op != CANCEL) then
        n4.stamp := counter_data.stamp;
        n4.gen := counter_data.gen;
        n4.pending := counter_data.pending;
      end;
      if s3.reads then bucket_addr := s3.bucket; end;
    end;

    -- S2: counter update and bucket index
    if is_step(s2) then
      n3 := s2;
    elsif occupied(s2) then
      message := script[s2.id];
      c := message.counter;
      found := false;
      if !isundefined(s3.id) then
        if staged_counter(s3) = c then value := s3.value; found := true; end;
      end;
      if !found & !isundefined(s4.id) then
        if staged_counter(s4) = c then value := s4.value; found := true; end;
      end;
      if !found & !isundefined(s5.id) then
        if staged_counter(s5) = c then value := s5.value; found := true; end;
      end;
      if !found & !isundefined(s6.message.id) then
        if staged_counter(s6.message) = c then value := s6.message.value; found := true; end;
      end;
      if counter_write & counter_row = c then
        stamp := counter_data.stamp;
        gen := counter_data.gen;
        pending := counter_data.pending;
        if !found then value := counter_data.value; found := true; end;
      else
        use_read(counter_read, counter_held, c);
        stamp := counters[c].stamp;
        gen := counters[c].gen;
        pending := counters[c].pending;
        if !found then value := counters[c].value; end;
      end;

      -- The count taken with the value's forwarding, as the plan first had
      -- it, misses every change that the messages ahead make in S6.
      if !COUNT_AT_S6 & message.op = CANCEL then
        if on_counter(s3, c) then pending := s3.pending; gen := s3.gen;
        elsif on_counter(s4, c) then pending := s4.pending; gen := s4.gen;
        elsif on_counter(s5, c) then pending := s5.pending; gen := s5.gen;
        elsif on_counter(s6.message, c) then pending := s6.message.pending; gen := s6.message.gen;
        end;
      end;

      n3 := s2;
      n3.stamp := stamp;
      n3.gen := gen;
      n3.pending := pending;
      n3.value := value;
      n3.immediate := false;
      switch message.op
        case INC:
          if value < MESSAGES then n3.value := value + 1; end;
          n3.key := n3.value;
          n3.reads := true;
        case POST:
          n3.immediate := message.threshold <= value;
          n3.key := message.threshold;
          n3.reads := !n3.immediate & !message.no_handle;
        case READ, CANCEL:
          n3.reads := false;
      end;
      if message.op = INC | message.op = POST then
        n3.bucket := bucket_of(c, n3.key);
      end;
    end;

    -- S1: a scrub step or the ingress FIFO head moves into S2
    -- The model's period is shorter than the pipeline, so an owed step
    -- waits for the one ahead to leave S6, and is dropped if that one left
    -- the scrubber inactive. The RTL's period of 8 never has a step in
    -- flight when the next one is owed.
    if step_owed & !step_ahead() then
      step_owed := false;
      if scrub_active then
        n2.step := true;
        n2.hold := false;
        n2.reads := true;
        n2.bucket := scrub_bucket;
      end;
    end;
    if isundefined(n2.step) & hold_inject then
      assert unpaced_steps < DRAIN_LIMIT "CANCEL held past one pass of the scrubber";
      unpaced_steps := unpaced_steps + 1;
      n2.step := true;
      n2.hold := true;
      n2.reads := true;
      n2.bucket := scrub_bucket;
    end;
    if isundefined(n2.step) & !step_owed & ingress_count > 0 & (!head_cancel | cancel_fast) then
      n2.id := ingress[0];
      n2.step := false;
      counter_addr := script[ingress[0]].counter;
      for i := 0 to INGRESS_DEPTH - 1 do
        if i + 1 < ingress_count then ingress[i] := ingress[i + 1]; else undefine ingress[i]; end;
      end;
      ingress_count := ingress_count - 1;
      message_count := (message_count + 1) % SCRUB_PERIOD;
      if message_count = 0 then step_owed := true; end;
      if head_cancel then scrub_active := true; end;
      unpaced_steps := 0;
    end;

    s2 := n2; s3 := n3; s4 := n4; s5 := n5; s5_row := n5_row;
    s6 := n6;
  else
    -- the held stages read again, and S2's compare is registered
    if !isundefined(s2.id) then
      counter_addr := staged_counter(s2);
      message := script[s2.id];
      if message.op = POST then
        s2_held_value(value);
        settled := !(!message.no_handle & message.threshold <= value);
      end;
    end;
    if occupied(s4) then
      if s4.reads then bucket_addr := s4.bucket; end;
    end;
  end;

  -- TABLE WRITES AT THE EDGE
  if isundefined(counter_addr) then undefine counter_read;
  else counter_read.row := counter_addr; counter_read.poisoned := counter_write & counter_row = counter_addr; end;
  if isundefined(bucket_addr) then undefine bucket_read;
  else bucket_read.row := bucket_addr; bucket_read.poisoned := bucket_write & bucket_row = bucket_addr; end;
  if isundefined(overflow_addr) then undefine entry_read; undefine link_read;
  else
    entry_read.row := overflow_addr; entry_read.poisoned := entry_write & entry_row = overflow_addr;
    link_read.row := overflow_addr; link_read.poisoned := link_write & link_row = overflow_addr;
  end;
  if counter_write then counters[counter_row] := counter_data; counter_held := counter_row; else undefine counter_held; end;
  if bucket_write then buckets[bucket_row] := bucket_data; bucket_held := bucket_row; else undefine bucket_held; end;
  if entry_write then entries[entry_row] := entry_data; entry_held := entry_row; else undefine entry_held; end;
  if link_write then links[link_row] := link_data; link_held := link_row; else undefine link_held; end;

  -- ARRIVAL, written in the edge at which next_seq passes it
  if choice != CHOICES then
    choose(script[generated], choice);
    ingress[ingress_count] := generated;
    ingress_count := ingress_count + 1;
    generated := generated + 1;
  end;

  horizon := oldest;
  assert release_horizon <= oldest_release "release horizon moved back";
  release_horizon := oldest_release;
  s2_settled := settled;

  cover "periodic step acts right behind an INC walk"
    !COVER_SKIP | (behind_inc_walk & n6.outcome != SKIPPED);
  cover "periodic step skipped right behind an INC walk"
    !COVER_SKIP_WALK | (behind_inc_walk & n6.outcome = SKIPPED);
end;
end;

-- After the last message the stream is taken to go on with messages that
-- touch no bucket, so that the scrubber finishes its work.
rule "scrub after the run"
  generated = MESSAGES & pipeline_empty() & scrub_active
==>
begin
  assert unpaced_steps < DRAIN_LIMIT "dead entries left after one pass of the scrubber";
  unpaced_steps := unpaced_steps + 1;
  for i := 1 to SCRUB_PERIOD do pay_debt(walk_debt); pay_debt(count_debt); end;
  step_owed := true;
end;

rule "run complete"
  generated = MESSAGES & pipeline_empty() & release_count = 0 & reply_count = 0 & return_count = 0
  & !scrub_active
==>
begin
end;

-- PROPERTIES

invariant "horizon never passes a message whose records are not readable"
  horizon <= generated
  & (isundefined(s6.message.id) | horizon <= s6.message.id)
  & (isundefined(s5.id) | horizon <= s5.id)
  & (isundefined(s4.id) | horizon <= s4.id)
  & (isundefined(s3.id) | horizon <= s3.id)
  & (isundefined(s2.id) | horizon <= s2.id)
  & (ingress_count = 0 | horizon <= ingress[0]);

invariant "release horizon lies between the horizon and next_seq"
  horizon <= release_horizon & release_horizon <= generated;

invariant "tables hold the reference's pending commands when idle"
  !pipeline_empty() | cancel_run() | tables_agree();

invariant "every record is delivered"
  !(generated = MESSAGES & pipeline_empty() & release_count = 0 & reply_count = 0)
  | cancel_run() | delivered_all();

invariant "tables hold the live and dead commands of the order contract"
  occupied(s6.message) | storage_agrees();

invariant "dead table entries only while the scrubber is active"
  occupied(s6.message) | dead_empty() | scrub_active;

invariant "a count walk's debt is part of the walk debt"
  count_debt <= walk_debt & (STEP_SKIP | count_debt = 0);

invariant "every release, reclaim and reply is made by the end"
  !(generated = MESSAGES & pipeline_empty() & release_count = 0 & reply_count = 0 & !scrub_active)
  | contract_settled();

-- START

startstate
begin
  undefine script;
  generated := 0;
  for c: CounterId do
    counters[c].value := 0; counters[c].stamp := 0; counters[c].gen := 0; counters[c].pending := 0;
    contract_value[c] := 0; contract_stamp[c] := 0; contract_gen[c] := 0;
  end;
  for h: MessageId do post_state[h] := NOT_STORED; end;
  undefine post_trigger;
  undefine post_stamp;
  undefine dead;
  for i: DeadId do dead[i].valid := false; end;
  return_count := 0;
  scrub_active := false;
  scrub_bucket := 0;
  scrub_chain := false;
  undefine scrub_cursor; undefine scrub_kept; undefine scrub_left; undefine scrub_revisit;
  message_count := 0;
  step_owed := false;
  unpaced_steps := 0;
  for b: BucketId do
    undefine buckets[b];
    for w: WayId do clear_way(buckets[b], w); end;
    buckets[b].older01 := false;
    buckets[b].length := 0;
    for f: FilterBit do buckets[b].filter[f] := false; end;
  end;
  undefine entries;
  undefine links;
  for i: EntryId do pool_rows[i] := i; end;
  pool_head := 0;
  pool_tail := 0;
  pool_count := ENTRIES;
  undefine counter_read; undefine bucket_read; undefine entry_read; undefine link_read;
  undefine counter_held; undefine bucket_held; undefine entry_held; undefine link_held;
  undefine ingress;
  ingress_count := 0;
  undefine s2; undefine s3; undefine s4; undefine s5; undefine s5_row; undefine s6;
  horizon := 0;
  release_horizon := 0;
  s2_settled := false;
  walk_debt := 0;
  count_debt := 0;
  undefine release_fifo;
  release_count := 0;
  undefine reply_fifo;
  reply_count := 0;
  releases_checked := 0;
  replies_checked := 0;
end;

-- COVERAGE, each reached at least once or the run fails

cover "full walk waits for release room"
  !COVER_TRAFFIC | (!isundefined(s6.message.id) & s6.walk = FULL & s6.phase = STEP & release_count = RELEASE_DEPTH);

cover "count walk"
  !COVER_TRAFFIC | (!isundefined(s6.message.id) & s6.walk = COUNT & s6.phase = STEP);

cover "release horizon passes a count walk"
  !COVER_TRAFFIC | (!isundefined(s6.message.id) & s6.walk = COUNT & release_horizon > s6.message.id);

cover "release horizon passes a POST settled in S2"
  !COVER_TRAFFIC | (!isundefined(s2.id) & s2_settled & release_horizon > s2.id);

cover "refill walk"
  !COVER_TRAFFIC | (!isundefined(s6.message.id) & s6.walk = REFILL & s6.phase = STEP);

cover "stage 6 waits for reply room"
  !COVER_TRAFFIC | (!isundefined(s6.message.id) & s6.walk = NO_WALK & reply_count = REPLY_DEPTH
     & script[s6.message.id].op != INC);

cover "pool empty"
  !COVER_TRAFFIC | (pool_count = 0);

cover "bucket read collided with a write"
  !COVER_TRAFFIC | (!isundefined(bucket_read.row) & bucket_read.poisoned);

cover "counter read collided with a write"
  !COVER_TRAFFIC | (!isundefined(counter_read.row) & counter_read.poisoned);

cover "rejected for a full chain"
  !COVER_TRAFFIC | (reply_count > 0 & reply_fifo[0].status = 2);

cover "rejected at the fan-out limit"
  !COVER_TRAFFIC | (reply_count > 0 & reply_fifo[0].status = 3);

cover "count walk refused"
  !COVER_TRAFFIC | (!isundefined(s6.message.id) & s6.outcome = WALK_LIMIT);

cover "walk debt saturates"
  !COVER_TRAFFIC | (DEBT_LIMIT >= DEBT_FACTOR * (ENTRIES + WALK_OVERHEAD) * MESSAGES
     | (!isundefined(s6.message.id) & s6.walk != NO_WALK & s6.phase = FINISH
        & walk_debt + DEBT_FACTOR * (s6.visits + WALK_OVERHEAD) > DEBT_LIMIT));

cover "rejected for no descriptor"
  !COVER_TRAFFIC | (!offered(6) | (reply_count > 0 & reply_fifo[0].status = 4));

cover "append finds the pool empty"
  !COVER_TRAFFIC | (CHAIN_LIMIT <= ENTRIES
     | (!isundefined(s6.message.id) & s6.outcome = APPEND & s6.walk = NO_WALK & pool_count = 0));

cover "chain limit reached in S5"
  !COVER_TRAFFIC | (CHAIN_LIMIT > ENTRIES | (!isundefined(s6.message.id) & s6.outcome = CHAIN_FULL));

cover "CANCEL right behind a stored POST of its counter"
  !COVER_CANCEL | (is_cancel(s5) & on_counter(s6.message, script[s5.id].counter)
                   & (s6.outcome = STORE | s6.outcome = APPEND));

cover "CANCEL right behind an INC of its counter that releases"
  !COVER_CANCEL | (is_cancel(s5) & on_counter(s6.message, script[s5.id].counter)
                   & s6.outcome = RELEASE_WAYS & s6.matches > 0);

cover "INC compared while a CANCEL of its counter is in S6"
  !COVER_CANCEL | (is_cancel(s6.message) & s6.message.pending > 0 & !isundefined(s5.id)
                   & on_counter(s5, script[s6.message.id].counter) & script[s5.id].op = INC);

cover "row step reclaims a dead way"
  !COVER_CANCEL | (is_step(s6.message) & s6.outcome = ROW_STEP & !isundefined(s6.dead));

cover "hold step"
  !COVER_CANCEL | (is_step(s2) & s2.hold);

cover "CANCEL waits at the FIFO head"
  !COVER_CANCEL | (ingress_count > 0 & script[ingress[0]].op = CANCEL & step_ahead());

cover "return queue full holds a reclaim"
  !COVER_CANCEL | (is_step(s6.message) & s6.outcome = ROW_STEP & s6.phase = START
                   & !isundefined(s6.dead) & return_count = RETURN_DEPTH);

cover "dead table full"
  !COVER_CANCEL | forall i: DeadId do dead[i].valid end;

cover "row step refills from the chain"
  !COVER_CHAIN | (is_step(s6.message) & s6.outcome = ROW_STEP & s6.walk = REFILL & s6.phase = STEP);

cover "chain step reclaims"
  !COVER_CHAIN | (is_step(s6.message) & s6.outcome = CHAIN_STEP & !isundefined(s6.pending_reclaim.handle));

cover "walk in the scrubber's chain phase of its bucket"
  !COVER_CHAIN | (!isundefined(s6.message.id) & s6.walk != NO_WALK & s6.phase = STEP
                  & scrub_chain & s6.message.bucket = scrub_bucket);

cover "walk moves an unvisited entry into a way"
  !COVER_CHAIN | (scrub_chain & scrub_revisit);

cover "CANCEL right behind a walk"
  !COVER_CHAIN | (is_cancel(s5) & !isundefined(s6.message.id) & s6.walk != NO_WALK & s6.phase = STEP);

cover "CANCEL right behind a walk of its counter"
  !COVER_CANCEL_WALK | (is_cancel(s5) & on_counter(s6.message, script[s5.id].counter)
                        & s6.walk != NO_WALK & s6.phase = STEP);

cover "periodic step skipped under a count walk's debt"
  !COVER_SKIP | (is_step(s6.message) & s6.outcome = SKIPPED & count_debt > 0);
