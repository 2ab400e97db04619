#!/usr/bin/env python3

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from toe_model import (CHAIN_LIMIT_DEFAULT, COUNTERS, FANOUT_LIMIT_DEFAULT,  # noqa: E402
                       POOL_ENTRIES, SCRUB_PERIOD, SEQ_MASK, SLICES, BUCKETS, WAYS, Engine, bucket_index,
                       filter_mask, parse_traffic_line, threshold_for_bucket)

INC_LINES = ["INC %d\n" % counter for counter in range(COUNTERS)]
FAR_THRESHOLD = 1 << 40

# CANCEL RATE
DEAD_WAY_STEPS = WAYS * BUCKETS + POOL_ENTRIES             # 3,072, the largest pending count
CANCEL_SPACING = 8                                         # least slice messages between two CANCELs
RECENT_POSTS = 32


class CancelRate:
    """The specification's cancel rate of every slice, and the CANCELs placed at it.

    A place in a slice is (m, revisits, count walks): m counts the slice's
    messages ahead of it, the others are the model's figures of the slice at
    that point. A CANCEL may take a place only if the CANCEL two back in its
    slice and the last CANCEL of its counter are each at least one window
    behind, with the window lengthened for every revisit and count walk since
    them, and the slice's last CANCEL is at least CANCEL_SPACING messages
    behind.
    """

    def __init__(self, chain_limit):
        pass_steps = BUCKETS * (chain_limit + 1) + DEAD_WAY_STEPS
        self.window = (pass_steps + chain_limit + 1) * SCRUB_PERIOD + SCRUB_PERIOD - 1
        self.revisit_length = SCRUB_PERIOD * (chain_limit + 1)
        self.walk_length = 4 * (chain_limit + 2)
        self.placed = [deque(maxlen=2) for _ in range(SLICES)]
        self.last_of_counter = {}
        self.earliest = [0] * SLICES         # no slice CANCEL is allowed before this m
        self.counts = [0] * SLICES
        self.first = [None] * SLICES
        self.waits = [0] * SLICES            # messages where the slice could take a CANCEL but had no target

    def distance(self, then, now):
        return (now[0] - then[0] - self.revisit_length * (now[1] - then[1])
                - self.walk_length * (now[2] - then[2]))

    def slice_allows(self, slice_index, now):
        if now[0] < self.earliest[slice_index]:
            return False
        placed = self.placed[slice_index]
        earliest = placed[-1][0] + CANCEL_SPACING if placed else 0
        if len(placed) == 2:
            earliest = max(earliest, now[0] + self.window - self.distance(placed[0], now))
        self.earliest[slice_index] = earliest
        return now[0] >= earliest

    def counter_allows(self, counter, now):
        then = self.last_of_counter.get(counter)
        return then is None or self.distance(then, now) >= self.window

    def record(self, counter, now):
        slice_index = counter & 3
        self.placed[slice_index].append(now)
        self.last_of_counter[counter] = now
        self.earliest[slice_index] = now[0] + CANCEL_SPACING
        if self.first[slice_index] is None:
            self.first[slice_index] = now[0]
        self.counts[slice_index] += 1

    def report(self):
        lines = ["traffic: cancel rate window %d slice messages, %d more per revisit and %d per count walk, "
                 "CANCELs at least %d apart" % (self.window, self.revisit_length, self.walk_length, CANCEL_SPACING)]
        for slice_index in range(SLICES):
            count = self.counts[slice_index]
            if count > 1:
                spacing = "%.1f" % ((self.placed[slice_index][-1][0] - self.first[slice_index]) / (count - 1))
            else:
                spacing = "none"
            lines.append("traffic: slice %d: %d CANCELs, mean spacing %s slice messages, %d messages without a target"
                         % (slice_index, count, spacing, self.waits[slice_index]))
        return lines


def counter_id(slice_index, local):
    return (local << 2) | slice_index


class Traffic:
    """Message source that tracks every counter's value.

    Each profile is a generator of traffic lines that yields None between
    whole patterns, so that the mixed profile never cuts a hazard pattern in
    two. A payload holds a per-file salt and the POST's index, so it is unique
    within a file.
    """

    def __init__(self, profile, seed, fanout_limit=FANOUT_LIMIT_DEFAULT,
                 chain_limit=CHAIN_LIMIT_DEFAULT, cancel_interval=None, cancel_rate=False):
        self.random = random.Random("%s/%d" % (profile, seed))
        self.fanout_limit = fanout_limit
        self.chain_limit = chain_limit
        self.values = [0] * COUNTERS
        self.posts = 0
        self.read_count = 0
        self.salt = self.random.getrandbits(32)

        # CANCELs are aimed at counters that hold commands, so the model runs
        # beside the generator. Their draws have a generator of their own, so
        # that the profile's own lines stay as they are without them.
        self.cancel_interval = cancel_interval
        self.cancel_random = random.Random("%s/%d/cancel" % (profile, seed))
        self.cancel_count = 0
        self.recent = deque(maxlen=32)
        self.engine = None
        if cancel_interval or cancel_rate or profile == "cancel":
            self.engine = Engine(fanout_limit=fanout_limit, chain_limit=chain_limit)

        # At the cancel rate, CANCELs start with the profile, after any prefill.
        self.cancel_rate = CancelRate(chain_limit) if cancel_rate else None
        self.recent_in_slice = [deque(maxlen=RECENT_POSTS) for _ in range(SLICES)]
        self.placing = False

    # MESSAGES
    def inc(self, counter):
        self.values[counter] += 1
        return INC_LINES[counter]

    def post(self, counter, threshold):
        index = self.posts
        self.posts = index + 1
        self.recent.append(counter)
        self.recent_in_slice[counter & 3].append(counter)
        return "POST %d %d %x %032x\n" % (counter, index & 0xFFFF, max(threshold, 0),
                                          (self.salt << 96) | index)

    def read(self, counter):
        tag = self.read_count & 0xFFFF
        self.read_count += 1
        return "READ %d %d\n" % (counter, tag)

    def counter_read(self, counter):
        return "CTR_READ %d\n" % counter

    def counter_write(self, counter, value):
        value &= (1 << 64) - 1
        self.values[counter] = value
        return "CTR_WRITE %d %x\n" % (counter, value)

    def cancel_message(self, counter):
        tag = self.cancel_count & 0xFFFF
        self.cancel_count += 1
        return "CANCEL %d %d\n" % (counter, tag)

    @staticmethod
    def gap(cycles):
        return "GAP %d\n" % cycles

    # FUNCTIONS
    def counters(self, count, slices=range(SLICES)):
        chosen = set()
        slices = list(slices)
        while len(chosen) < count:
            chosen.add(counter_id(slices[len(chosen) % len(slices)],
                                  self.random.randrange(COUNTERS // SLICES)))
        return sorted(chosen)

    def same_bucket(self, counter, threshold, other):
        """A threshold above the other counter's value in the bucket of (counter, threshold)."""
        bucket = bucket_index(counter >> 2, threshold)
        return threshold_for_bucket(other >> 2, self.values[other] + 1, bucket)

    def neighbour(self, counter, threshold, distance=8):
        """Another counter of the slice and a threshold at most `distance`
        above its value that share the bucket of (counter, threshold)."""
        for _ in range(1 << 16):
            other = counter_id(counter & 3, self.random.randrange(COUNTERS // SLICES))
            if other != counter:
                other_threshold = self.same_bucket(counter, threshold, other)
                if other_threshold - self.values[other] <= distance:
                    return other, other_threshold
        raise ValueError("no counter shares bucket %d" % bucket_index(counter >> 2, threshold))

    def quiet_key(self, counters, bucket, lowest, bits, taken=()):
        """A key not in `taken`, counter by counter and threshold by threshold
        from `lowest` up, whose filter mask has a bit that `bits` lacks, or
        None. The first that adds a single bit is taken, else the first found.

        A chain entry that brings such a bit cannot make its POST count-walk
        the chain. One counter has 16 different threshold bits, so long
        chains need a few counters. Each added bit makes probes of other
        counters walk more often, which is why the fewest are added.
        """
        found = None
        for counter in counters:
            start = lowest.get(counter, self.values[counter] + 1)
            for block in range(32):
                threshold = threshold_for_bucket(counter >> 2, start + (block << 9), bucket)
                mask = filter_mask(counter >> 2, threshold >> 9)
                added = bin(mask & ~bits).count("1")
                if added and (counter, threshold) not in taken:
                    if added == 1:
                        return counter, threshold, mask
                    if found is None:
                        found = counter, threshold, mask
        return found

    def companions(self, counter):
        """Other counters of the slice, in a fixed order, for chain entries of their own."""
        local = counter >> 2
        return [counter_id(counter & 3, (local + 1 + step * 97) % (COUNTERS // SLICES)) for step in range(24)]

    def raise_to(self, counter, threshold):
        while self.values[counter] < threshold:
            yield self.inc(counter)

    def noise(self, counters, count, read_share=0.05):
        rng = self.random
        for _ in range(count):
            counter = rng.choice(counters)
            draw = rng.random()
            if draw < 0.7:
                yield self.inc(counter)
            elif draw < 1.0 - read_share:
                yield self.post(counter, self.values[counter] + rng.randint(-2, 12))
            else:
                yield self.read(counter)
            if rng.random() < 0.05:
                yield self.gap(rng.randint(1, 8))

    # PREFILL
    def prefill(self, occupancy):
        """Fill `occupancy` overflow entries of every slice with posts that are never released.

        Chains are filled to the chain limit in as few buckets as possible,
        spread over the slice, so that the other buckets keep their free ways.
        """
        if occupancy <= 0:
            return
        per_bucket = max(1, self.chain_limit)
        buckets = -(-occupancy // per_bucket)
        if buckets > BUCKETS or self.chain_limit == 0:
            raise ValueError("pool occupancy %d needs more than %d buckets" % (occupancy, BUCKETS))
        yield "# prefill %d overflow entries per slice\n" % occupancy
        for slice_index in range(SLICES):
            counter = counter_id(slice_index, self.random.randrange(COUNTERS // SLICES))
            counters = [counter] + self.companions(counter)
            remaining = occupancy
            for number in range(buckets):
                bucket = number * BUCKETS // buckets
                chain = min(per_bucket, remaining)
                remaining -= chain
                for block in range(4):
                    yield self.post(counter, threshold_for_bucket(
                        counter >> 2, FAR_THRESHOLD + (block << 9), bucket))

                # Each chain entry brings a new filter bit, so no POST walks
                # and none is refused for the walk debt of another.
                bits = 0
                lowest = dict.fromkeys(counters, FAR_THRESHOLD)
                lowest[counter] = FAR_THRESHOLD + (4 << 9)
                for _ in range(chain):
                    found = self.quiet_key(counters, bucket, lowest, bits)
                    if found is None:
                        raise ValueError("no chain of %d entries without a count walk" % chain)
                    owner, threshold, mask = found
                    bits |= mask
                    lowest[owner] = threshold + 1
                    yield self.post(owner, threshold)
        yield None

    def prefill_hashed(self, occupancy):
        """Fill `occupancy` overflow entries of every slice with posts that are never released, drawn
        through the hash as live posts are.

        Counters of the slice and far thresholds are drawn at random, so the
        posts spread over the buckets, the ways fill first and the chains stay
        short. A draw whose bucket is already at the chain limit is dropped,
        so that no prefill post is rejected.
        """
        if occupancy <= 0:
            return
        rng = self.random
        yield "# prefill %d overflow entries per slice, drawn through the hash\n" % occupancy
        for slice_index in range(SLICES):
            loads = [0] * BUCKETS
            filters = [0] * BUCKETS
            overflow = 0
            while overflow < occupancy:
                counter = counter_id(slice_index, rng.randrange(COUNTERS // SLICES))
                threshold = FAR_THRESHOLD + rng.getrandbits(40)
                bucket = bucket_index(counter >> 2, threshold)
                if loads[bucket] >= WAYS + self.chain_limit:
                    continue

                # A draw that would count-walk is dropped too, because its
                # walk debt would refuse a later one.
                mask = filter_mask(counter >> 2, threshold >> 9)
                length = loads[bucket] - WAYS
                if length >= self.fanout_limit and filters[bucket] & mask == mask:
                    continue
                loads[bucket] += 1
                if loads[bucket] > WAYS:
                    overflow += 1
                    filters[bucket] |= mask
                yield self.post(counter, threshold)
        yield None

    # PROFILES
    def uniform(self):
        counters = self.counters(512)
        while True:
            yield from self.noise(counters, 64)
            yield None

    def hot(self):
        rng = self.random
        background = self.counters(256)
        while True:
            counter = rng.randrange(COUNTERS)
            length = rng.randint(16, 256)
            value = self.values[counter]
            for _ in range(rng.randint(2, 12)):
                yield self.post(counter, value + rng.randint(1, length))
            for _ in range(length):
                yield self.inc(counter)
                if rng.random() < 0.06:
                    yield self.post(counter, self.values[counter] + rng.randint(1, 3))
            yield self.read(counter)
            yield None
            yield from self.noise(background, rng.randint(0, 64))
            yield None

    def block_edge(self, counter):
        """The next aligned threshold B above the counter's value where B - 1
        and B share a bucket, or None."""
        edge = (self.values[counter] | 0x1FF) + 1
        if edge - 1 > self.values[counter] and \
                bucket_index(counter >> 2, edge - 1) == bucket_index(counter >> 2, edge):
            return edge
        return None

    def edge_crossing(self, counter, edge):
        yield self.post(counter, edge - 1)
        yield self.post(counter, edge)
        yield self.post(counter, edge)
        yield self.post(counter, edge + 1)
        yield from self.raise_to(counter, edge + 1)

    def backtoback(self):
        rng = self.random
        counters = self.counters(8)

        # Thresholds 511 and 512 of an odd local counter share a bucket, so
        # two consecutive INCs probe one bucket.
        edge_counter = counter_id(counters[0] & 3, rng.randrange(COUNTERS // SLICES) | 1)
        edge = self.block_edge(edge_counter)
        if edge is not None:
            yield from self.edge_crossing(edge_counter, edge)
            yield None

        while True:
            counter = rng.choice(counters)
            value = self.values[counter]
            others = [other for other in counters if other != counter]
            sibling = rng.choice([other for other in others if other & 3 == counter & 3] or others)
            pattern = rng.randrange(8)
            edge = self.block_edge(counter)

            if pattern == 7 and edge is not None and (edge - value <= 64 or rng.random() < 0.05):
                yield from self.edge_crossing(counter, edge)
            elif pattern == 0:
                yield self.post(counter, value + 2)
                yield self.inc(counter)
                yield self.inc(counter)
            elif pattern == 1:
                threshold = value + rng.randint(1, 4)
                yield self.post(counter, threshold)
                between = rng.randrange(4)
                if between == 0:
                    yield self.inc(sibling)
                elif between == 1:
                    yield self.read(counter)
                elif between == 2:
                    yield self.inc(counter)
                else:
                    yield self.post(sibling, self.values[sibling] + 1)
                yield self.post(counter, threshold)
                yield from self.raise_to(counter, threshold)
            elif pattern == 2:
                yield self.post(counter, value + 1)
                yield self.inc(counter)
            elif pattern == 3:
                yield self.inc(counter)
                yield self.post(counter, value + 1)
                yield self.inc(counter)
                yield self.read(counter)
            elif pattern == 4:
                threshold = value + 2
                other, other_threshold = self.neighbour(counter, threshold, 3)
                yield self.post(counter, threshold)
                yield self.post(other, other_threshold)
                yield self.inc(counter)
                yield self.inc(counter)
                yield from self.raise_to(other, other_threshold)
            elif pattern == 5:
                yield self.post(counter, value + 1)
                yield self.post(counter, value + 2)
                yield self.inc(counter)
                yield self.post(counter, value + 3)
                yield self.inc(counter)
                yield self.inc(counter)
            elif pattern == 6:
                for _ in range(rng.randint(2, self.fanout_limit)):
                    yield self.post(counter, value + 1)
                yield self.inc(counter)
                yield self.inc(counter)
            yield None

    def equal(self):
        rng = self.random
        counters = self.counters(16)
        while True:
            counter = rng.choice(counters)
            threshold = self.values[counter] + rng.randint(1, 8)
            if rng.random() < 0.5:
                other, other_threshold = self.neighbour(counter, threshold)
                for _ in range(rng.randint(1, 4)):
                    yield self.post(other, other_threshold)
            else:
                other = None
            for _ in range(rng.randint(2, self.fanout_limit)):
                yield self.post(counter, threshold)
                if rng.random() < 0.2:
                    yield self.inc(rng.choice(counters))
            yield from self.raise_to(counter, threshold)
            if other is not None:
                yield from self.raise_to(other, other_threshold)
            yield None

    def immediate(self):
        rng = self.random
        counters = self.counters(64)
        while True:
            counter = rng.choice(counters)
            value = self.values[counter]
            draw = rng.random()
            if draw < 0.4:
                yield self.inc(counter)
                yield self.post(counter, value + 1)
            elif draw < 0.6:
                yield self.post(counter, 0)
            elif draw < 0.9:
                yield self.post(counter, rng.randint(0, value))
            else:
                yield self.post(counter, value + rng.randint(1, 3))
                yield self.inc(counter)
            yield None

    def fanout(self):
        """The fan-out limit and one or two POSTs past it.

        Past the ways the first POST beyond the limit count-walks the chain.
        READs of the counter come first, enough to pay the walk debt that
        the slice's earlier patterns can leave (at most three walks of
        fanout_limit - 3 entries each), so that it is counted (status 3) and
        a second one is refused (status 5).
        """
        rng = self.random
        counters = self.counters(16)
        chained = max(0, self.fanout_limit - 3)
        debt = 3 * 4 * (chained + 2) if self.fanout_limit > WAYS else 0
        while True:
            counter = rng.choice(counters)
            threshold = self.values[counter] + rng.randint(1, 6)
            for _ in range(self.fanout_limit):
                yield self.post(counter, threshold)
            for _ in range(debt):
                yield self.read(counter)
            for _ in range(rng.randint(1, 2)):
                yield self.post(counter, threshold)
            if rng.random() < 0.5:
                other, other_threshold = self.neighbour(counter, threshold)
                yield self.post(other, other_threshold)
                yield from self.raise_to(other, other_threshold)
            yield from self.raise_to(counter, threshold)
            yield self.post(counter, threshold)
            yield None

    def overflow(self):
        """Fill chains to the chain limit in one slice until its pool runs dry, then release.

        Keys come in groups of the fan-out limit. A POST whose key would make
        it count-walk the chain takes a key that brings a new filter bit
        instead, of this counter or of one of the slice's other counters,
        so that the walk debt of one POST does not refuse the next.
        """
        rng = self.random
        slice_index = rng.randrange(SLICES)
        while True:
            counter = counter_id(slice_index, rng.randrange(COUNTERS // SLICES))
            local = counter >> 2
            base = (self.values[counter] + 0x200) & ~0x1FF
            counters = [counter] + self.companions(counter)
            per_bucket = 4 + self.chain_limit + 1
            full_chains = -(-POOL_ENTRIES // max(1, self.chain_limit))
            buckets = min(BUCKETS, full_chains + 2)
            start = rng.randrange(BUCKETS)
            group = max(1, self.fanout_limit)
            highest = {}
            for number in range(buckets):
                bucket = (start + number) % BUCKETS
                keys = []
                bits = 0
                lowest = {counter: base}
                for index in range(per_bucket):
                    owner, threshold = counter, threshold_for_bucket(local, base + ((index // group) << 9), bucket)
                    mask = filter_mask(local, threshold >> 9)
                    length = len(keys) - 4
                    if length > 0 and bits & mask == mask and keys[:WAYS].count((owner, threshold)) + length >= group:
                        found = self.quiet_key(counters, bucket, lowest, bits, keys)
                        if found is not None:
                            owner, threshold, mask = found
                            lowest[owner] = threshold + 1
                    if length >= 0:
                        bits |= mask
                    keys.append((owner, threshold))
                    highest[owner] = max(highest.get(owner, 0), threshold)
                    yield self.post(owner, threshold)
            yield None
            while self.values[counter] < highest[counter]:
                yield self.inc(counter)
                if rng.random() < 0.02:
                    threshold = threshold_for_bucket(local, self.values[counter] + 1, rng.randrange(BUCKETS))
                    if threshold <= highest[counter]:
                        yield self.post(counter, threshold)
            for owner in sorted(highest):
                yield from self.raise_to(owner, highest[owner])
            yield None
            slice_index = (slice_index + 1) % SLICES

    def reads(self):
        rng = self.random
        counters = self.counters(64)
        while True:
            counter = rng.choice(counters)
            draw = rng.random()
            if draw < 0.3:
                yield self.inc(counter)
                yield self.read(counter)
            elif draw < 0.4:
                yield self.read(rng.randrange(COUNTERS))
            elif draw < 0.6:
                yield self.post(counter, self.values[counter] + rng.randint(1, 2))
                yield self.read(counter)
                yield self.inc(counter)
            else:
                yield from self.noise(counters, 8, read_share=0.3)
            yield None

    def stampwrap_plan(self):
        """Messages that the stamp-wrap pattern takes with these limits."""
        trial = Traffic("stampwrap", 0, self.fanout_limit, self.chain_limit)
        count = 0
        for line in trial.stampwrap():
            if line is None:
                return count
            count += line[0] in "IPRC"

    def stampwrap(self):
        """Two equal-threshold pairs 2^15 stored posts apart, the second across the stamp wrap."""
        rng = self.random
        counter = rng.randrange(COUNTERS)
        group = max(1, min(self.fanout_limit, 3 + self.chain_limit))
        stored = 0

        def advance(count):
            nonlocal stored
            while count > 0:
                size = min(group, count)
                value = self.values[counter]
                for _ in range(size):
                    yield self.post(counter, value + 1)
                yield self.inc(counter)
                count -= size
                stored += size

        def pair():
            nonlocal stored
            threshold = self.values[counter] + 32768 // group + 64
            yield "# stamp %04x, then 32768 stored posts\n" % (stored & 0xFFFF)
            yield self.post(counter, threshold)
            stored += 1
            yield from advance(32768)
            yield "# stamp %04x at the same threshold\n" % (stored & 0xFFFF)
            yield self.post(counter, threshold)
            stored += 1
            yield from self.raise_to(counter, threshold)

        yield from pair()
        yield from advance(49152 - stored)
        yield from pair()
        yield None
        yield from self.hot()

    def seqwrap(self):
        rng = self.random
        counters = self.counters(32)
        while True:
            for slice_index in range(SLICES):
                in_slice = [counter for counter in counters if counter & 3 == slice_index]
                counter = rng.choice(in_slice)
                value = self.values[counter]
                draw = rng.random()
                if draw < 0.5:
                    yield self.inc(counter)
                elif draw < 0.8:
                    yield self.post(counter, value + rng.randint(1, 24))
                elif draw < 0.9:
                    yield self.post(counter, value)
                else:
                    yield self.read(counter)
            yield None

    def fullload(self):
        """One microsecond of traffic at the full-load rates per round.

        The engine clock is 50 MHz, so a microsecond is 50 cycles, and the
        round carries 25 INCs of the hot counter, 25 INCs of counters drawn
        from all four slices and 2 POSTs: 52 messages. A testbench offers a
        message on each of the two ingress lanes whenever it has one, and a
        GAP line holds both lanes idle for its cycles. One lane alone gives at
        most 50 messages in 50 cycles, which is 2 short, so the round is laid
        out as 26 lane pairs and 24 idle cycles: 24 times a pair followed by
        GAP 1 (48 cycles), then two pairs back to back (2 cycles). That is
        50 M INCs per second (25 M to one counter) and 2 M POSTs per second.

        Every POST has a threshold that is reached. The hot counter's POST
        lies 1 to 200 increments ahead (within 8 us), and the other POST goes
        to a counter of the spread traffic one or two increments ahead, which
        is reached after about 330 us on average because each of those
        counters sees about 3,000 INCs per second. About 2 M releases per
        second therefore come out once the first milliseconds have passed.
        """
        rng = self.random
        hot = rng.randrange(COUNTERS)
        values = self.values
        gap = self.gap(1)
        while True:
            post_pair = rng.randrange(26)
            for pair in range(26):
                if pair == post_pair:
                    yield self.post(hot, values[hot] + rng.randint(1, 200))
                    cold = rng.getrandbits(13)
                    while cold == hot:
                        cold = rng.getrandbits(13)
                    yield self.post(cold, values[cold] + rng.randint(1, 2))
                else:
                    yield self.inc(hot)
                    cold = rng.getrandbits(13)
                    while cold == hot:
                        cold = rng.getrandbits(13)
                    yield self.inc(cold)
                if pair < 24:
                    yield gap
            yield None

    def access(self):
        """Register counter accesses among the traffic of their counters.

        Only the register file offers these messages, so no other profile,
        mixed included, carries them and the link's traffic stays as it is.
        """
        rng = self.random
        counters = self.counters(16)
        while True:
            counter = rng.choice(counters)
            value = self.values[counter]
            pattern = rng.randrange(6)
            if pattern == 0:
                written = max(0, value + rng.randint(-4, 40))
                yield self.post(counter, written + 1)
                yield self.post(counter, written + 2)
                yield self.inc(counter)
                yield self.counter_write(counter, written)
                yield self.inc(counter)
                yield self.inc(counter)
            elif pattern == 1:
                yield self.inc(counter)
                yield self.counter_read(counter)
                yield self.inc(counter)
                yield self.counter_read(counter)
            elif pattern == 2:
                threshold = value + rng.randint(2, 6)
                for _ in range(rng.randint(1, 3)):
                    yield self.post(counter, threshold)
                yield self.counter_write(counter, max(0, value - rng.randint(0, 5)))
                yield from self.raise_to(counter, threshold)
            elif pattern == 3:
                threshold = value + rng.randint(1, 4)
                yield self.post(counter, threshold)
                yield self.counter_write(counter, threshold + rng.randint(0, 3))
                yield self.inc(counter)
                yield self.post(counter, threshold)
                yield self.counter_read(counter)
            elif pattern == 4:
                written = value + rng.randint(0, 100)
                yield self.counter_write(counter, written)
                yield self.post(counter, written)
                yield self.post(counter, written + 1)
                yield self.inc(counter)
            else:
                yield from self.noise(counters, rng.randint(1, 12))
            yield None

    def cancel(self):
        """CANCELs among traffic whose hot counter takes about half the INCs.

        Most CANCELs remove commands: of the hot counter with its INCs and
        POSTs right before and after, after a POST and before three INCs,
        right after an INC that releases, before a POST at a removed
        threshold, of one counter and of many counters of one slice faster
        than reclaim, of a counter that fills a bucket's ways and chain, and
        of a bucket just ahead of the scrubber whose live entries are then
        released while the scrubber visits its chain.

        The patterns read the model's state, which follow() has brought up
        to their last line when they go on, so they must be consumed line by
        line.
        """
        rng = self.random
        live = self.engine.live
        counters = self.counters(64)
        hot = rng.randrange(COUNTERS)
        balance = 0
        while True:
            for line in self.cancel_pattern(rng, counters, hot):
                if line.startswith("INC "):
                    balance += 1 if int(line[4:]) != hot else -1
                yield line

            # hot INCs after the pattern, with POSTs a little ahead of them
            if live[hot] < 4:
                for _ in range(rng.randint(1, 4)):
                    yield self.post(hot, self.values[hot] + rng.randint(1, 48))
            while balance > 0:
                yield self.inc(hot)
                balance -= 1
            yield None

    def cancel_pattern(self, rng, counters, hot):
        live = self.engine.live
        counter = rng.choice(counters)
        value = self.values[counter]
        pattern = rng.choice([0, 0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 6, 7, 9, 9] + [8] * 15)

        # hot counter, with an INC, a POST or a trigger of it either side
        if pattern == 0:
            hot_value = self.values[hot]
            for _ in range(rng.randint(1, 4)):
                yield self.post(hot, hot_value + rng.randint(2, 40))
            side = rng.randrange(4)
            if side == 0:
                yield self.inc(hot)
                yield self.cancel_message(hot)
                yield self.inc(hot)
            elif side == 1:
                yield self.post(hot, self.values[hot] + 2)
                yield self.cancel_message(hot)
                yield self.post(hot, self.values[hot] + 1)
            elif side == 2:
                yield self.post(hot, self.values[hot] + 1)
                yield self.inc(hot)
                yield self.cancel_message(hot)
            else:
                yield self.inc(hot)
                yield self.cancel_message(hot)
                yield self.post(hot, self.values[hot] + 1)
                yield self.inc(hot)

        # POST, CANCEL and three INCs
        elif pattern == 1:
            yield self.post(counter, value + 3)
            yield self.cancel_message(counter)
            for _ in range(3):
                yield self.inc(counter)

        # an INC that releases, then the CANCEL
        elif pattern == 2:
            yield self.post(counter, value + 1)
            if rng.random() < 0.5:
                yield self.post(counter, value + rng.randint(2, 9))
            yield self.inc(counter)
            yield self.cancel_message(counter)

        # POSTs at a removed threshold right after the CANCEL
        elif pattern == 3:
            threshold = value + rng.randint(1, 6)
            for _ in range(rng.randint(1, 3)):
                yield self.post(counter, threshold)
            yield self.cancel_message(counter)
            for _ in range(rng.randrange(2) + 1):
                yield self.post(counter, threshold)
            yield from self.raise_to(counter, threshold)

        # one counter cancelled again and again, faster than reclaim
        elif pattern == 4:
            for _ in range(rng.randint(3, 6)):
                for _ in range(rng.randint(1, 3)):
                    yield self.post(counter, self.values[counter] + rng.randint(1, 1000))
                yield self.cancel_message(counter)

        # many counters of one slice cancelled, faster than reclaim
        elif pattern == 5:
            same_slice = [other for other in counters if other & 3 == counter & 3]
            for other in rng.sample(same_slice, min(len(same_slice), rng.randint(5, 8))):
                yield self.post(other, self.values[other] + rng.randint(1, 1000))
                yield self.cancel_message(other)

        # A counter fills a bucket's ways and part of its chain and is
        # cancelled next to a walk of that bucket. Another counter's POST
        # then meets the dead entries.
        elif pattern == 6:
            bucket = rng.randrange(BUCKETS)
            local = counter >> 2
            blocks = WAYS + rng.randint(0, min(self.chain_limit, 12))
            for block in range(blocks):
                yield self.post(counter, threshold_for_bucket(local, value + 1 + (block << 9), bucket))
            first = threshold_for_bucket(local, value + 1, bucket)
            walk_first = rng.random() < 0.5
            if walk_first:
                yield from self.raise_to(counter, first)
            yield self.cancel_message(counter)
            if not walk_first:
                yield from self.raise_to(counter, first)
            other, threshold = self.neighbour(counter, threshold_for_bucket(local, self.values[counter] + 1, bucket))
            yield self.post(other, threshold)
            yield from self.raise_to(other, threshold)

        # a CANCEL of a counter that holds nothing
        elif pattern == 7:
            idle = [other for other in counters if not live[other]]
            yield self.cancel_message(rng.choice(idle) if idle else counter)

        # A bucket a few rows ahead of an active scrubber gets live entries of
        # other counters in its ways and chain, between entries of a counter
        # that is then cancelled. Once the scrubber visits the chain, INCs
        # release the live entries, which unlinks entries around its cursor
        # and moves unvisited ones into ways.
        elif pattern == 9 and self.engine.scrubbing[counter & 3]:
            slice_index = counter & 3
            scrubber = self.engine.scrubbers[slice_index]
            bucket = (scrubber.bucket + 2) % BUCKETS
            local = counter >> 2
            owners = []
            block = 0
            for _ in range(WAYS + rng.randint(2, max(2, min(self.chain_limit, 8)))):
                if rng.random() < 0.4 or len(owners) > 8:
                    yield self.post(counter, threshold_for_bucket(local, value + 1 + (block << 9), bucket))
                    block += 1
                else:
                    other, threshold = self.neighbour(counter, threshold_for_bucket(local, value + 1, bucket), 6)
                    if all(other != owner for owner, _ in owners):
                        owners.append((other, threshold))
                        yield self.post(other, threshold)
            yield self.cancel_message(counter)
            for _ in range(BUCKETS):
                if (scrubber.chained is not None and scrubber.bucket == bucket) or not self.engine.scrubbing[slice_index]:
                    break
                yield self.read(counter)
            rng.shuffle(owners)
            for other, threshold in owners:
                yield from self.raise_to(other, threshold)

        # background traffic, then a CANCEL of a counter that holds commands
        else:
            yield from self.noise(counters, rng.randint(32, 256))
            holding = [other for other in counters if live[other]]
            yield self.cancel_message(rng.choice(holding) if holding else counter)

    def start_cancels(self):
        """CANCELs at the cancel rate start here and aim only at posts from here on."""
        for recent in self.recent_in_slice:
            recent.clear()
        self.placing = True

    def rate_target(self, slice_index, now):
        """The counter to cancel at this place of the slice, or None."""
        rate = self.cancel_rate
        if not rate.slice_allows(slice_index, now):
            return None
        live = self.engine.live
        holding = sorted(set(counter for counter in self.recent_in_slice[slice_index]
                             if live[counter] and rate.counter_allows(counter, now)))
        if not holding:
            rate.waits[slice_index] += 1
            return None
        return self.cancel_random.choice(holding)

    def follow(self, lines):
        """The lines with every message run through the model, and CANCELs mixed in if asked."""
        engine = self.engine
        interval = self.cancel_interval
        rate = self.cancel_rate
        live = engine.live
        draw = self.cancel_random
        counts = engine.counts
        for line in lines:
            if line is None or line[0] not in "IPRC":
                yield line
                continue
            message = parse_traffic_line(line.encode())
            engine.step(message)
            yield line

            # at the cancel rate, the first place where the slice may take one
            if rate is not None:
                slice_index = message[1] & 3
                if self.placing and counts[slice_index] >= rate.earliest[slice_index]:
                    now = (counts[slice_index], engine.scrubbers[slice_index].revisits,
                           engine.count_walks[slice_index])
                    counter = self.rate_target(slice_index, now)
                    if counter is not None:
                        rate.record(counter, now)
                        line = self.cancel_message(counter)
                        engine.step(parse_traffic_line(line.encode()))
                        yield line
            elif interval and draw.random() * interval < 1:
                recent = sorted(set(self.recent))
                holding = [counter for counter in recent if live[counter]]
                if holding:
                    counter = draw.choice(holding)
                elif recent:
                    counter = draw.choice(recent)
                else:
                    counter = draw.randrange(COUNTERS)
                line = self.cancel_message(counter)
                engine.step(parse_traffic_line(line.encode()))
                yield line

    def mixed(self):
        rng = self.random
        names = ["uniform", "hot", "backtoback", "equal", "immediate", "fanout", "overflow", "reads",
                 "seqwrap", "fullload"]
        sources = {name: getattr(self, name)() for name in names}
        while True:
            source = sources[rng.choice(names)]
            for _ in range(rng.randint(1, 40)):
                for line in source:
                    if line is None:
                        break
                    yield line
            yield None


PROFILES = ["uniform", "hot", "backtoback", "equal", "immediate", "fanout", "overflow",
            "reads", "stampwrap", "seqwrap", "fullload", "mixed", "access", "cancel"]


def generate(arguments, sink):
    """Write the traffic. Returns the number of messages written."""
    traffic = Traffic(arguments.profile, arguments.seed, arguments.fanout_limit,
                      arguments.chain_limit, arguments.cancel_interval, arguments.cancel_rate)
    limit = arguments.messages

    seq_start = arguments.seq_start
    if seq_start is None:
        seq_start = 0
        if arguments.profile == "seqwrap":
            seq_start = -((limit or 2) // 2) & SEQ_MASK
        elif arguments.profile == "mixed" and traffic.random.random() < 0.5:
            seq_start = -traffic.random.randint(1, max(1, limit or 1)) & SEQ_MASK
    if arguments.profile == "stampwrap" and limit is not None and limit < traffic.stampwrap_plan():
        raise ValueError("stampwrap needs --messages of at least %d" % traffic.stampwrap_plan())

    header = ["# python3 ref/traffic.py %s\n" % " ".join(arguments.command),
              "CFG seq_start %08x\n" % seq_start,
              "CFG fanout_limit %d\n" % arguments.fanout_limit,
              "CFG chain_limit %d\n" % arguments.chain_limit]
    sink.write("".join(header))

    def lines():
        if arguments.prefill == "hashed":
            yield from traffic.prefill_hashed(arguments.pool_occupancy)
        else:
            yield from traffic.prefill(arguments.pool_occupancy)
        traffic.start_cancels()
        yield from getattr(traffic, arguments.profile)()

    source = lines() if traffic.engine is None else traffic.follow(lines())
    chunk = []
    written = 0
    for line in source:
        if line is None:
            continue
        chunk.append(line)
        if line[0] in "IPRC":
            written += 1
            if written == limit:
                break
        if len(chunk) >= 4096:
            sink.write("".join(chunk))
            chunk.clear()
    sink.write("".join(chunk))
    if traffic.cancel_rate is not None:
        sink.flush()
        print("\n".join(traffic.cancel_rate.report()), file=sys.stderr)
    return written


def main(argv=None):
    parser = argparse.ArgumentParser(description="Traffic generator for the triggered-operation engine")
    parser.add_argument("--profile", required=True, choices=PROFILES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--messages", type=int, help="number of engine messages (endless with --stream)")
    parser.add_argument("-o", "--output", help="traffic file (.trf)")
    parser.add_argument("--stream", action="store_true", help="write to stdout")
    parser.add_argument("--fanout-limit", type=int, default=FANOUT_LIMIT_DEFAULT)
    parser.add_argument("--chain-limit", type=int, default=CHAIN_LIMIT_DEFAULT)
    parser.add_argument("--seq-start", type=lambda text: int(text, 16),
                        help="first sequence number, hex (profile default otherwise)")
    parser.add_argument("--pool-occupancy", type=int, default=0,
                        help="overflow entries per slice filled before the traffic")
    parser.add_argument("--prefill", choices=["chains", "hashed"], default="chains",
                        help="fill whole chains in few buckets, or draw the posts through the hash")
    cancels = parser.add_mutually_exclusive_group()
    cancels.add_argument("--cancel-interval", type=int,
                         help="mix in a CANCEL after each message with probability 1/N")
    cancels.add_argument("--cancel-rate", action="store_true",
                         help="place CANCELs of counters holding commands at the specification's cancel rate")
    arguments = parser.parse_args(argv)
    arguments.command = list(sys.argv[1:] if argv is None else argv)

    if arguments.stream == bool(arguments.output):
        parser.error("give exactly one of -o OUT.trf and --stream")
    if not arguments.stream and arguments.messages is None:
        parser.error("--messages is required without --stream")
    if not 0 <= arguments.pool_occupancy <= POOL_ENTRIES:
        parser.error("--pool-occupancy is 0 to %d" % POOL_ENTRIES)
    if not 1 <= arguments.fanout_limit <= 2047 or not 0 <= arguments.chain_limit <= 2047:
        parser.error("limits out of range")
    if arguments.cancel_interval is not None and arguments.cancel_interval < 1:
        parser.error("--cancel-interval is at least 1")
    if arguments.cancel_rate and arguments.profile == "cancel":
        parser.error("--cancel-rate needs a profile without CANCELs of its own")

    try:
        if arguments.stream:
            generate(arguments, sys.stdout)
            sys.stdout.flush()
        else:
            with open(arguments.output, "w") as sink:
                generate(arguments, sink)
    except BrokenPipeError:
        sys.stderr.close()
        return 0
    except ValueError as error:
        print("traffic: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
