#!/usr/bin/env python3

import argparse
import sys
import time
from collections import deque

# SIZES
SLICES = 4
COUNTERS = 8192
BUCKETS = 512
WAYS = 4
POOL_ENTRIES = 1024
VALUE_MASK = (1 << 64) - 1
SEQ_MASK = (1 << 32) - 1
STAMP_MASK = (1 << 16) - 1
TAG_MAX = (1 << 16) - 1
LIMIT_MAX = (1 << 11) - 1

# OPCODES
INC = 1
POST = 2
READ = 3
CTR_READ = 6
CTR_WRITE = 7
CANCEL = 12

# COMPLETION STATUS
PENDING = 0
RELEASED = 1
CHAIN_FULL = 2
FANOUT = 3
NO_HANDLE = 4
WALK_LIMIT = 5

FANOUT_LIMIT_DEFAULT = 5
CHAIN_LIMIT_DEFAULT = 16
DEBT_MAX = (1 << 13) - 1

# CANCEL
SCRUB_PERIOD = 8                             # messages of a slice per periodic scrub step
DEAD_ENTRIES = 2
ROW_STEP_CHARGE = 8                          # a row step that refills holds S6 for three cycles
CHAIN_STEP_CHARGE = 4
HOLD_LIMIT = 4 * (2 * BUCKETS + WAYS * BUCKETS + 2 * POOL_ENTRIES)


def walk_charge(debt, visits):
    """Walk debt after a walk of `visits` entries: 4 (V + 2) messages, saturating."""
    return min(debt + 4 * (visits + 2), DEBT_MAX)

NO_RECORDS = ()


def counter_key(local):
    return (local & 0x1FF) ^ ((local >> 9) << 7)


def bucket_key(local, threshold):
    return (counter_key(local)
            ^ ((threshold >> 9) & 0x1FF) ^ ((threshold >> 18) & 0x1FF)
            ^ ((threshold >> 27) & 0x1FF) ^ ((threshold >> 36) & 0x1FF)
            ^ ((threshold >> 45) & 0x1FF) ^ ((threshold >> 54) & 0x1FF)
            ^ ((threshold >> 63) & 1))


def bucket_index(local, threshold):
    return ((threshold & 0x1FF) + bucket_key(local, threshold)) & 0x1FF


def threshold_for_bucket(local, lowest, bucket):
    """Smallest threshold at or above `lowest` that falls in `bucket`.

    The key does not depend on threshold bits [8:0], so every aligned block of
    512 thresholds hits each bucket exactly once.
    """
    base = lowest & ~0x1FF
    while True:
        threshold = base | ((bucket - bucket_key(local, base)) & 0x1FF)
        if threshold >= lowest:
            return threshold
        base += 0x200


def filter_mask(local, key):
    """The three chain filter bits of a key: local counter and threshold bits [63:9]."""
    high = local >> 8
    rotated = (high << 1 | high >> 2) & 0x7
    first = (local & 0xF) ^ (high << 1) ^ high
    second = ((local >> 4) & 0xF) ^ (rotated << 1) ^ high
    padded = (key << 11) | local
    whole = 0
    for part in range(17):
        whole ^= (padded >> (4 * part)) & 0xF
    return (1 << first) | (1 << second) | (1 << (16 + whole))


def entry_mask(entry):
    return filter_mask(entry[1] >> 2, entry[2] >> 9)


def chain_filter(chain):
    bits = 0
    for _, entry in chain:
        bits |= entry_mask(entry)
    return bits


class Bucket:
    __slots__ = ("count", "ways", "ranks", "chain", "next_rank", "filter")

    def __init__(self):
        self.count = 0                       # valid ways plus chain entries
        self.ways = [None] * WAYS
        self.ranks = [0] * WAYS
        self.chain = deque()                 # (pool entry, entry), oldest first
        self.next_rank = 0
        self.filter = 0                      # chain key filter, as the slice keeps it


class Scrubber:
    __slots__ = ("bucket", "chained", "cursor", "left", "revisit",
                 "steps", "skipped", "holds", "reclaims", "longest_hold", "cancels", "revisits")

    def __init__(self):
        self.bucket = 0
        self.chained = None                  # the bucket object while in its chain phase
        self.cursor = 0                      # chain entries ahead of the cursor entry
        self.left = 0                        # entries left to visit
        self.revisit = False                 # an unvisited entry went into a way
        self.steps = 0                       # periodic steps, skipped ones included
        self.skipped = 0
        self.holds = 0
        self.reclaims = 0
        self.longest_hold = 0
        self.cancels = 0
        self.revisits = 0


class Engine:
    """The engine after reset, advanced one message per call.

    step() takes (INC, counter), (POST, counter, tag, threshold, payload),
    (READ, counter, tag), (CTR_READ, counter), (CTR_WRITE, counter, value) or
    (CANCEL, counter, tag) and returns the records that the message produces:
    ("REL", trigger, counter, stamp, payload), ("CPL", sequence, tag, status),
    ("CTR", sequence, tag, counter, value), ("CXL", sequence, tag, removed)
    and, for the register counter accesses, ("REG", sequence, counter,
    value). Sequence numbers count on past 2^32 here and are reduced only
    when printed. A stored entry is the tuple (sequence of its POST, counter,
    threshold, stamp, payload, generation).

    step() also runs the hold steps ahead of a CANCEL and the periodic scrub
    step after every eighth message of a slice, so messages must go through
    step() (or increment() for an INC) for the scrub schedule to hold.
    """

    def __init__(self, seq_start=0, fanout_limit=FANOUT_LIMIT_DEFAULT,
                 chain_limit=CHAIN_LIMIT_DEFAULT):
        self.sequence = seq_start
        self.fanout_limit = fanout_limit
        self.chain_limit = chain_limit
        self.values = [0] * COUNTERS
        self.stored = [0] * COUNTERS
        self.buckets = [Bucket() for _ in range(SLICES * BUCKETS)]
        self.pools = [deque(range(POOL_ENTRIES)) for _ in range(SLICES)]
        self.walk_debt = [0] * SLICES
        self.count_debt = [0] * SLICES         # a count walk's own debt
        self.count_walks = [0] * SLICES
        self.counter_keys = [counter_key(local) for local in range(COUNTERS // SLICES)]
        self.generations = [0] * COUNTERS
        self.live = [0] * COUNTERS             # pending count P
        self.dead = [[None] * DEAD_ENTRIES for _ in range(SLICES)]
        self.scrubbers = [Scrubber() for _ in range(SLICES)]
        self.scrubbing = [False] * SLICES
        self.counts = [0] * SLICES            # messages of each slice's stream

    # LOOKUP
    def bucket_of(self, counter, threshold):
        local = counter >> 2
        if threshold < 1 << 18:
            key = self.counter_keys[local] ^ (threshold >> 9)
        else:
            key = bucket_key(local, threshold)
        return self.buckets[((counter & 3) << 9) | ((threshold + key) & 0x1FF)]

    def stamp(self, counter):
        return self.stored[counter] & STAMP_MASK

    # MESSAGES
    def step(self, message):
        op = message[0]
        if op == INC:
            return self.increment(message[1])
        if op == POST:
            records = self.post(message[1], message[2], message[3], message[4])
        elif op == READ:
            records = self.read(message[1], message[2])
        elif op == CTR_READ:
            records = self.counter_read(message[1])
        elif op == CTR_WRITE:
            records = self.counter_write(message[1], message[2])
        elif op == CANCEL:
            records = self.cancel(message[1], message[2])
        else:
            raise ValueError("unknown opcode %r" % (op,))
        slice_index = message[1] & 3
        counts = self.counts
        count = counts[slice_index] = counts[slice_index] + 1
        if not count % SCRUB_PERIOD and self.scrubbing[slice_index]:
            self.scrub(slice_index, self.sequence - 1)
        return records

    def pay_walk_debt(self, slice_index):
        if self.walk_debt[slice_index]:
            self.walk_debt[slice_index] -= 1
        if self.count_debt[slice_index]:
            self.count_debt[slice_index] -= 1

    # The periodic scrub step runs at each return, after the INC's own work.
    # The test is count & 7 rather than count % SCRUB_PERIOD, for speed.
    def increment(self, counter):
        trigger = self.sequence
        self.sequence = trigger + 1
        value = (self.values[counter] + 1) & VALUE_MASK
        self.values[counter] = value
        debt = self.walk_debt
        slice_index = counter & 3
        owed = debt[slice_index]
        if owed:
            debt[slice_index] = owed - 1
        if self.count_debt[slice_index]:
            self.count_debt[slice_index] -= 1
        counts = self.counts
        count = counts[slice_index] = counts[slice_index] + 1

        # bucket_of, inlined because INC is most of the traffic
        if value < 1 << 18:
            key = self.counter_keys[counter >> 2] ^ (value >> 9)
        else:
            key = bucket_key(counter >> 2, value)
        bucket = self.buckets[((counter & 3) << 9) | ((value + key) & 0x1FF)]
        if not bucket.count:
            if not count & 7 and self.scrubbing[slice_index]:
                self.scrub(slice_index, trigger)
            return NO_RECORDS

        # live way matches
        released = []
        ways = bucket.ways
        for way in range(WAYS):
            entry = ways[way]
            if entry is not None and entry[2] == value and entry[1] == counter \
                    and entry[5] == self.generations[counter]:
                released.append(entry)
                ways[way] = None

        # Chain matches. The filter never misses a key in the chain, so only
        # a hit can release from it, and a hit walks the whole chain and
        # rebuilds the filter from the entries it keeps.
        chain = bucket.chain
        if chain:
            mask = filter_mask(counter >> 2, value >> 9)
            if bucket.filter & mask == mask:
                debt[slice_index] = walk_charge(owed, len(chain))
                generation = self.generations[counter]
                if self.scrubbers[slice_index].chained is bucket:
                    self.follow_walk(self.scrubbers[slice_index], chain, (counter, value, generation),
                                     ways.count(None))
                pool = self.pools[slice_index]
                kept = deque()
                for item in chain:
                    entry = item[1]
                    if entry[2] == value and entry[1] == counter and entry[5] == generation:
                        released.append(entry)
                        pool.append(item[0])
                    else:
                        kept.append(item)
                bucket.chain = kept
                bucket.count -= len(released)
                self.live[counter] -= len(released)
                self.refill(bucket, pool)
                bucket.filter = chain_filter(bucket.chain)
                if not count & 7 and self.scrubbing[slice_index]:
                    self.scrub(slice_index, trigger)
                released.sort()
                return [("REL", trigger, counter, entry[3], entry[4]) for entry in released]

        if not released:
            if not count & 7 and self.scrubbing[slice_index]:
                self.scrub(slice_index, trigger)
            return NO_RECORDS
        bucket.count -= len(released)
        self.live[counter] -= len(released)

        # A refill walk replaces the filter only when it empties the chain.
        if chain:
            debt[slice_index] = walk_charge(owed, min(len(released), len(chain)))
            if self.scrubbers[slice_index].chained is bucket:
                self.follow_walk(self.scrubbers[slice_index], chain, None, len(released))
        self.refill(bucket, self.pools[slice_index])
        if not bucket.chain:
            bucket.filter = 0
        if not count & 7 and self.scrubbing[slice_index]:
            self.scrub(slice_index, trigger)

        # Order by true post order, never by stamp or fill rank.
        released.sort()
        return [("REL", trigger, counter, entry[3], entry[4]) for entry in released]

    def post(self, counter, tag, threshold, payload):
        sequence = self.sequence
        self.sequence = sequence + 1
        slice_index = counter & 3
        debt = self.walk_debt[slice_index]
        self.walk_debt[slice_index] = debt - 1 if debt else 0
        if self.count_debt[slice_index]:
            self.count_debt[slice_index] -= 1
        stamp = self.stored[counter] & STAMP_MASK
        if threshold <= self.values[counter]:
            return [("REL", sequence, counter, stamp, payload),
                    ("CPL", sequence, tag, RELEASED)]

        bucket = self.bucket_of(counter, threshold)
        ways = bucket.ways
        chain = bucket.chain
        pool = self.pools[slice_index]

        # Dead entries hold their storage but never count for the fan-out limit.
        generation = self.generations[counter]
        in_ways = sum(1 for entry in ways
                      if entry is not None and entry[2] == threshold and entry[1] == counter
                      and entry[5] == generation)
        if in_ways >= self.fanout_limit:
            return [("CPL", sequence, tag, FANOUT)]

        entry = (sequence, counter, threshold, stamp, payload, generation)
        if not chain and None in ways:
            way = ways.index(None)
            ways[way] = entry
            bucket.ranks[way] = bucket.next_rank
            bucket.next_rank += 1
        else:
            # A count walk is needed only when the filter holds the key and the
            # chain could lift its count to the limit. It is refused while the
            # slice still owes debt for an earlier walk.
            length = len(chain)
            mask = filter_mask(counter >> 2, threshold >> 9)
            if length and bucket.filter & mask == mask and in_ways + length >= self.fanout_limit:
                if debt:
                    return [("CPL", sequence, tag, WALK_LIMIT)]
                self.walk_debt[slice_index] = walk_charge(0, length)
                self.count_debt[slice_index] = walk_charge(0, length)
                self.count_walks[slice_index] += 1
                bucket.filter = chain_filter(chain)
                in_chain = sum(1 for _, kept in chain
                               if kept[2] == threshold and kept[1] == counter and kept[5] == generation)
                if in_ways + in_chain >= self.fanout_limit:
                    return [("CPL", sequence, tag, FANOUT)]
            if length >= self.chain_limit or not pool:
                return [("CPL", sequence, tag, CHAIN_FULL)]
            chain.append((pool.popleft(), entry))
            bucket.filter |= mask
        bucket.count += 1
        self.stored[counter] += 1
        self.live[counter] += 1
        self.refill(bucket, pool)
        return [("CPL", sequence, tag, PENDING)]

    def read(self, counter, tag):
        sequence = self.sequence
        self.sequence = sequence + 1
        self.pay_walk_debt(counter & 3)
        return [("CTR", sequence, tag, counter, self.values[counter])]

    def counter_read(self, counter):
        sequence = self.sequence
        self.sequence = sequence + 1
        self.pay_walk_debt(counter & 3)
        return [("REG", sequence, counter, self.values[counter])]

    # The value alone changes: no probe, no release, stamp and bucket untouched.
    def counter_write(self, counter, value):
        sequence = self.sequence
        self.sequence = sequence + 1
        self.pay_walk_debt(counter & 3)
        value &= VALUE_MASK
        self.values[counter] = value
        return [("REG", sequence, counter, value)]

    def cancel(self, counter, tag):
        sequence = self.sequence
        self.sequence = sequence + 1
        slice_index = counter & 3
        scrubber = self.scrubbers[slice_index]
        scrubber.cancels += 1

        # Room needs a free table entry and none of this counter, whatever P is
        table = self.dead[slice_index]
        holds = 0
        while None not in table or any(dead is not None and dead[0] == counter for dead in table):
            if holds == HOLD_LIMIT:
                raise RuntimeError("CANCEL %08x still without room after %d hold steps"
                                   % (sequence & SEQ_MASK, holds))
            self.scrub(slice_index, sequence, True)
            holds += 1
        scrubber.longest_hold = max(scrubber.longest_hold, holds)
        self.pay_walk_debt(slice_index)

        removed = self.live[counter]
        if removed:
            table[table.index(None)] = [counter, self.generations[counter], removed]
            self.generations[counter] ^= 1
            self.live[counter] = 0
        self.scrubbing[slice_index] = True
        self.cancel_event(slice_index, counter, removed, holds, sequence)
        return [("CXL", sequence, tag, removed)]

    # SCRUBBER
    def follow_walk(self, scrubber, chain, key, free):
        """Keep the chain phase's place across a walk of its bucket, before the walk changes the chain.

        key is (counter, threshold, generation) for a full walk, which
        releases the entries with that key and moves the others into the
        `free` ways until they are full. A refill walk (key None) moves the
        first `free` entries.
        """
        cursor = scrubber.cursor
        end = cursor + scrubber.left
        ahead = 0
        for position, (_, entry) in enumerate(chain):
            if key is not None and (entry[1], entry[2], entry[5]) == key:
                moved = False
            elif free:
                free -= 1
                moved = True
            elif key is None:
                break
            else:
                continue
            if position < cursor:
                ahead += 1
            elif position < end:
                scrubber.left -= 1
                if moved:
                    scrubber.revisit = True
        scrubber.cursor = cursor - ahead

    def scrub(self, slice_index, sequence, hold=False):
        """One scrub step, after the message numbered sequence or (hold) ahead of that CANCEL."""
        scrubber = self.scrubbers[slice_index]
        if hold:
            scrubber.holds += 1
        else:
            scrubber.steps += 1

            # A periodic step changes nothing while the slice owes the debt of
            # a count walk, so that its extra cycles never stand in that
            # walk's backlog.
            if self.count_debt[slice_index]:
                scrubber.skipped += 1
                return
        bucket = self.buckets[slice_index << 9 | scrubber.bucket]
        generations = self.generations

        # Row phase: lowest dead way, then the chain phase, then the next bucket
        if scrubber.chained is None:
            ways = bucket.ways
            for way in range(WAYS):
                entry = ways[way]
                if entry is not None and entry[5] != generations[entry[1]]:
                    break
            else:
                entry = None
            if entry is not None:
                ways[way] = None
                bucket.count -= 1
                self.reclaim(slice_index, entry, 0, sequence)

                # The chain head moves into the freed way, dead or live.
                chain = bucket.chain
                if chain:
                    self.walk_debt[slice_index] = min(self.walk_debt[slice_index] + ROW_STEP_CHARGE, DEBT_MAX)
                    self.refill_event(slice_index, chain[0][1], sequence)
                    self.refill(bucket, self.pools[slice_index])
                    if not chain:
                        bucket.filter = 0
            elif bucket.chain:
                scrubber.chained = bucket
                scrubber.cursor = 0
                scrubber.left = len(bucket.chain)
                scrubber.revisit = False
            else:
                scrubber.bucket = (scrubber.bucket + 1) % BUCKETS

        # Chain phase: one entry, which is unlinked and reclaimed if dead
        else:
            self.walk_debt[slice_index] = min(self.walk_debt[slice_index] + CHAIN_STEP_CHARGE, DEBT_MAX)
            chain = bucket.chain
            end = True
            if scrubber.left:
                cursor = scrubber.cursor
                number, entry = chain[cursor]
                tail = cursor == len(chain) - 1
                if entry[5] != generations[entry[1]]:
                    del chain[cursor]
                    self.pools[slice_index].append(number)
                    bucket.count -= 1
                    self.reclaim(slice_index, entry, 1, sequence)
                else:
                    scrubber.cursor = cursor + 1
                scrubber.left -= 1
                end = tail or not scrubber.left
            if end:
                scrubber.chained = None
                if scrubber.revisit:
                    scrubber.revisits += 1
                else:
                    scrubber.bucket = (scrubber.bucket + 1) % BUCKETS
                scrubber.revisit = False

        if self.dead[slice_index].count(None) == DEAD_ENTRIES:
            self.scrubbing[slice_index] = False

    def reclaim(self, slice_index, entry, chained, sequence):
        table = self.dead[slice_index]
        for index, dead in enumerate(table):
            if dead is not None and dead[0] == entry[1] and dead[1] == entry[5]:
                dead[2] -= 1
                left = dead[2]
                if not left:
                    table[index] = None
                break
        else:
            raise RuntimeError("dead entry of counter %d has no dead table entry" % entry[1])
        self.scrubbers[slice_index].reclaims += 1
        self.reclaim_event(slice_index, entry, chained, left, sequence)

    # The tracing engine records these.
    def cancel_event(self, slice_index, counter, removed, holds, sequence):
        pass

    def reclaim_event(self, slice_index, entry, chained, left, sequence):
        pass

    def refill_event(self, slice_index, moved, sequence):
        pass

    @staticmethod
    def refill(bucket, pool):
        # Only the bucket a message touched can hold a free way beside a
        # non-empty chain, so the other buckets are left alone.
        chain = bucket.chain
        ways = bucket.ways
        while chain and None in ways:
            way = ways.index(None)
            number, entry = chain.popleft()
            pool.append(number)
            ways[way] = entry
            bucket.ranks[way] = bucket.next_rank
            bucket.next_rank += 1

    # INSPECTION
    def pool_free(self, slice_index):
        return len(self.pools[slice_index])

    def dead_table(self, slice_index):
        """The dead table as (counter, generation, entries left) or None per entry."""
        return [None if dead is None else tuple(dead) for dead in self.dead[slice_index]]

    def pending(self, counter, threshold):
        """Entries of one bucket in release-policy order: ways by fill rank, then chain."""
        bucket = self.bucket_of(counter, threshold)
        ranked = sorted((bucket.ranks[way], way) for way in range(WAYS)
                        if bucket.ways[way] is not None)
        return ([bucket.ways[way] for _, way in ranked]
                + [item[1] for item in bucket.chain])


# TEXT FORMATS
class FormatError(Exception):
    pass


def encode_record(record):
    kind = record[0]
    if kind == "REL":
        return b"REL %08x %d %04x %032x\n" % (record[1] & SEQ_MASK, record[2], record[3], record[4])
    if kind == "CPL":
        return b"CPL %08x %d %d\n" % (record[1] & SEQ_MASK, record[2], record[3])
    if kind == "REG":
        return b"REG %08x %d %016x\n" % (record[1] & SEQ_MASK, record[2], record[3])
    if kind == "CXL":
        return b"CXL %08x %d %d\n" % (record[1] & SEQ_MASK, record[2], record[3])
    return b"CTR %08x %d %d %016x\n" % (record[1] & SEQ_MASK, record[2], record[3], record[4])


def format_record(record):
    return encode_record(record)[:-1].decode()


def _number(text, base, limit, what):
    if not (text.isdigit() if base == 10 else _is_hex(text)):
        raise FormatError("bad %s %r" % (what, text))
    value = int(text, base)
    if value > limit:
        raise FormatError("%s %r out of range" % (what, text))
    return value


def _is_hex(text):
    return bool(text) and all(c in b"0123456789abcdefABCDEF" for c in text)


CONFIG_LIMITS = {b"seq_start": (16, SEQ_MASK), b"fanout_limit": (10, LIMIT_MAX),
                 b"chain_limit": (10, LIMIT_MAX)}


def parse_traffic_line(line):
    """Return a message tuple, ("CFG", name, value), ("GAP", cycles) or None."""
    cut = line.find(b"#")
    if cut >= 0:
        line = line[:cut]
    fields = line.split()
    if not fields:
        return None
    word = fields[0]
    if word == b"INC" and len(fields) == 2:
        return (INC, _number(fields[1], 10, COUNTERS - 1, "counter"))
    if word == b"POST" and len(fields) == 5:
        if len(fields[4]) != 32 or not _is_hex(fields[4]):
            raise FormatError("payload must be 32 hex digits")
        return (POST, _number(fields[1], 10, COUNTERS - 1, "counter"),
                _number(fields[2], 10, TAG_MAX, "tag"),
                _number(fields[3], 16, VALUE_MASK, "threshold"),
                int(fields[4], 16))
    if word == b"READ" and len(fields) == 3:
        return (READ, _number(fields[1], 10, COUNTERS - 1, "counter"),
                _number(fields[2], 10, TAG_MAX, "tag"))
    if word == b"CTR_READ" and len(fields) == 2:
        return (CTR_READ, _number(fields[1], 10, COUNTERS - 1, "counter"))
    if word == b"CTR_WRITE" and len(fields) == 3:
        return (CTR_WRITE, _number(fields[1], 10, COUNTERS - 1, "counter"),
                _number(fields[2], 16, VALUE_MASK, "value"))
    if word == b"CANCEL" and len(fields) == 3:
        return (CANCEL, _number(fields[1], 10, COUNTERS - 1, "counter"),
                _number(fields[2], 10, TAG_MAX, "tag"))
    if word == b"GAP" and len(fields) == 2:
        return ("GAP", _number(fields[1], 10, 1 << 40, "gap"))
    if word == b"CFG" and len(fields) == 3 and fields[1] in CONFIG_LIMITS:
        base, limit = CONFIG_LIMITS[fields[1]]
        return ("CFG", fields[1].decode(), _number(fields[2], base, limit, fields[1].decode()))
    raise FormatError("unparsable line")


GAP_MESSAGE = ("GAP", 0)


def run(source, sink, stats=None):
    """Model a traffic stream (binary lines) and write the result lines to sink."""
    settings = {"seq_start": 0, "fanout_limit": FANOUT_LIMIT_DEFAULT,
                "chain_limit": CHAIN_LIMIT_DEFAULT}
    lines = enumerate(source, 1)
    number = 0
    first = None

    # CONFIGURATION
    try:
        for number, line in lines:
            message = parse_traffic_line(line)
            if message is None or message[0] == "GAP":
                continue
            if message[0] != "CFG":
                first = message
                break
            settings[message[1]] = message[2]
    except FormatError as error:
        raise FormatError("line %d: %s" % (number, error)) from None
    engine = Engine(**settings)
    if first is None:
        if stats is not None:
            stats.update(messages=0, releases=0, replies=0, lines=number, engine=engine)
        return engine

    # MESSAGES
    # Lines of INC and GAP repeat, so their parse is kept by line text.
    repeated = {}
    increment = engine.increment
    step = engine.step
    output = []
    write = sink.write
    messages = releases = records_total = 0
    message = first
    try:
        while True:
            messages += 1
            if message[0] == INC:
                records = increment(message[1])
            else:
                records = step(message)
            if records:
                records_total += len(records)
                for record in records:
                    if record[0] == "REL":
                        releases += 1
                    output.append(encode_record(record))
                if len(output) >= 4096:
                    write(b"".join(output))
                    output.clear()

            for number, line in lines:
                message = repeated.get(line)
                if message is None:
                    message = parse_traffic_line(line)
                    if message is None:
                        continue
                    kind = message[0]
                    if kind == "GAP":
                        message = GAP_MESSAGE
                    elif kind == "CFG":
                        raise FormatError("CFG after the first message")
                    if (kind == INC or kind == "GAP") and len(repeated) < 65536:
                        repeated[line] = message
                if message is not GAP_MESSAGE:
                    break
            else:
                break
    except FormatError as error:
        raise FormatError("line %d: %s" % (number, error)) from None

    write(b"".join(output))
    if stats is not None:
        stats.update(messages=messages, releases=releases,
                     replies=records_total - releases, lines=number, engine=engine)
    return engine


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the triggered-operation engine")
    parser.add_argument("traffic", nargs="?", help="traffic file (.trf); stdin with --stream")
    parser.add_argument("-o", "--output", help="result file (.out); stdout with --stream")
    parser.add_argument("--stream", action="store_true",
                        help="read traffic from stdin and write results to stdout")
    parser.add_argument("--stats", action="store_true",
                        help="print message counts, speed and each slice's scrub figures on stderr")
    arguments = parser.parse_args(argv)

    if arguments.stream:
        if arguments.traffic or arguments.output:
            parser.error("--stream reads stdin and writes stdout")
        source, sink = sys.stdin.buffer, sys.stdout.buffer
    else:
        if not arguments.traffic or not arguments.output:
            parser.error("give IN.trf and -o OUT.out, or --stream")
        source = open(arguments.traffic, "rb")
        sink = open(arguments.output, "wb")

    stats = {}
    start = time.perf_counter()
    try:
        run(source, sink, stats)
        sink.flush()
    except FormatError as error:
        print("toe_model: %s: %s" % (arguments.traffic or "stdin", error), file=sys.stderr)
        return 2
    except BrokenPipeError:
        return 1
    elapsed = time.perf_counter() - start
    if arguments.stats:
        print("toe_model: %d messages, %d releases, %d replies in %.1f s (%.0f messages/s)"
              % (stats["messages"], stats["releases"], stats["replies"], elapsed,
                 stats["messages"] / elapsed if elapsed else 0.0), file=sys.stderr)
        for slice_index, scrubber in enumerate(stats["engine"].scrubbers):
            print("toe_model: slice %d: %d scrub steps (%d skipped for count-walk debt), %d hold steps, %d reclaims, "
                  "longest hold %d steps, %d cancels, %d revisits, %d count walks"
                  % (slice_index, scrubber.steps, scrubber.skipped, scrubber.holds, scrubber.reclaims,
                     scrubber.longest_hold, scrubber.cancels, scrubber.revisits,
                     stats["engine"].count_walks[slice_index]), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
