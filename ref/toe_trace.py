#!/usr/bin/env python3

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from toe_model import (CANCEL, CHAIN_FULL, CTR_READ, CTR_WRITE, FANOUT, INC, PENDING,  # noqa: E402
                       POST, READ, RELEASED, SCRUB_PERIOD, SEQ_MASK, STAMP_MASK, VALUE_MASK,
                       WALK_LIMIT, WAYS, Engine, walk_charge,
                       FormatError, entry_mask, filter_mask, parse_traffic_line)

# EVENT KINDS
KIND_POST = 0x1
KIND_PROBE = 0x2
KIND_READ = 0x3
KIND_WRITE = 0x4
KIND_APPEND = 0x5
KIND_WALK = 0x6
KIND_REFILL = 0x7
KIND_REJECT = 0x8
KIND_RELEASE = 0x9
KIND_CANCEL = 0xA
KIND_RECLAIM = 0xB

KIND_NAMES = {KIND_POST: "POST", KIND_PROBE: "PROBE", KIND_READ: "READ", KIND_WRITE: "WRITE",
              KIND_APPEND: "APPEND", KIND_WALK: "WALK", KIND_REFILL: "REFILL", KIND_REJECT: "REJECT",
              KIND_RELEASE: "RELEASE", KIND_CANCEL: "CANCEL", KIND_RECLAIM: "RECLAIM"}
LANE_KINDS = {"0": {KIND_POST, KIND_PROBE, KIND_READ, KIND_WRITE, KIND_CANCEL, KIND_RECLAIM},
              "1": {KIND_APPEND, KIND_WALK, KIND_REFILL, KIND_REJECT},
              "R": {KIND_RELEASE}}


class TracingEngine(Engine):
    """The reference engine with the slices' trace events.

    Each event is (slice, lane, kind, detail, counter, value, sequence), with
    lane 0, 1 or "R" for the release events that the trace unit takes from
    the release port. Handles are left out, since the descriptor store hands
    them out.
    """

    def __init__(self, **settings):
        super().__init__(**settings)
        self.events = []

    def fill(self, bucket, way, entry):
        bucket.ways[way] = entry
        bucket.ranks[way] = bucket.next_rank
        bucket.next_rank += 1

    def increment(self, counter):
        trigger = self.sequence
        self.sequence = trigger + 1
        value = (self.values[counter] + 1) & VALUE_MASK
        self.values[counter] = value
        slice_index = counter & 3
        owed = self.walk_debt[slice_index]
        self.pay_walk_debt(slice_index)
        bucket = self.bucket_of(counter, value)
        ways = bucket.ways
        chain = bucket.chain
        pool = self.pools[slice_index]
        events = self.events
        scrubber = self.scrubbers[slice_index]
        tracked = scrubber.chained is bucket

        length = len(chain)
        mask = filter_mask(counter >> 2, value >> 9)
        hit = length > 0 and bucket.filter & mask == mask
        key = (counter, value, self.generations[counter])
        matched = [way for way in range(WAYS)
                   if ways[way] is not None and (ways[way][1], ways[way][2], ways[way][5]) == key]
        events.append((slice_index, "0", KIND_PROBE, len(matched) | (8 if hit else 0), counter, value, trigger))

        released = []
        for way in matched:
            released.append(ways[way])
            ways[way] = None

        # A full walk visits the chain in order, releasing matches and moving
        # other entries into free ways, and rebuilds the filter from the rest.
        unlinked = []
        if hit:
            events.append((slice_index, "1", KIND_WALK, 0, counter, length, trigger))
            self.walk_debt[slice_index] = walk_charge(owed, length)
            kept = deque()
            rebuilt = 0
            for position, (number, entry) in enumerate(chain):
                if (entry[1], entry[2], entry[5]) == key:
                    released.append(entry)
                    pool.append(number)
                    unlinked.append((position, False))
                elif None in ways:
                    self.fill(bucket, ways.index(None), entry)
                    pool.append(number)
                    events.append((slice_index, "1", KIND_REFILL, 0, entry[1], entry[2], trigger))
                    unlinked.append((position, True))
                else:
                    kept.append((number, entry))
                    rebuilt |= entry_mask(entry)
            bucket.chain = kept
            bucket.filter = rebuilt

        # A refill walk stops when the ways are full. Only a walk that reaches
        # the end of the chain replaces the filter.
        elif length and matched:
            events.append((slice_index, "1", KIND_WALK, 0, counter, min(len(matched), length), trigger))
            self.walk_debt[slice_index] = walk_charge(owed, min(len(matched), length))
            while chain and None in ways:
                number, entry = chain.popleft()
                self.fill(bucket, ways.index(None), entry)
                pool.append(number)
                events.append((slice_index, "1", KIND_REFILL, 0, entry[1], entry[2], trigger))
                unlinked.append((len(unlinked), True))
            if not chain:
                bucket.filter = 0

        # The chain phase of this bucket keeps its place.
        if tracked and unlinked:
            cursor = scrubber.cursor
            end = cursor + scrubber.left
            for position, moved in unlinked:
                if position < cursor:
                    scrubber.cursor -= 1
                elif position < end:
                    scrubber.left -= 1
                    scrubber.revisit = scrubber.revisit or moved

        bucket.count -= len(released)
        self.live[counter] -= len(released)
        self.count_message(slice_index, trigger)
        released.sort()
        return [("REL", trigger, counter, entry[3], entry[4]) for entry in released]

    def count_message(self, slice_index, sequence):
        self.counts[slice_index] += 1
        if self.counts[slice_index] % SCRUB_PERIOD == 0 and self.scrubbing[slice_index]:
            self.scrub(slice_index, sequence)

    def post(self, counter, tag, threshold, payload):
        sequence = self.sequence
        self.sequence = sequence + 1
        slice_index = counter & 3
        debt = self.walk_debt[slice_index]
        self.pay_walk_debt(slice_index)
        stamp = self.stored[counter] & STAMP_MASK
        events = self.events
        if threshold <= self.values[counter]:
            events.append((slice_index, "0", KIND_POST, RELEASED, counter, threshold, sequence))
            return [("REL", sequence, counter, stamp, payload), ("CPL", sequence, tag, RELEASED)]

        bucket = self.bucket_of(counter, threshold)
        ways = bucket.ways
        chain = bucket.chain
        pool = self.pools[slice_index]
        length = len(chain)
        generation = self.generations[counter]
        key = (counter, threshold, generation)
        in_ways = sum(1 for entry in ways if entry is not None and (entry[1], entry[2], entry[5]) == key)
        in_chain = sum(1 for _, entry in chain if (entry[1], entry[2], entry[5]) == key)
        entry = (sequence, counter, threshold, stamp, payload, generation)

        status = None
        if in_ways >= self.fanout_limit:
            status = FANOUT
        elif not chain and None in ways:
            self.fill(bucket, ways.index(None), entry)
            status = PENDING
        else:
            # The slice counts the chain only when the filter hits and the
            # chain is long enough to reach the limit.
            mask = filter_mask(counter >> 2, threshold >> 9)
            if length and bucket.filter & mask == mask and in_ways + length >= self.fanout_limit:
                if debt:
                    status = WALK_LIMIT
                else:
                    events.append((slice_index, "1", KIND_WALK, 1, counter, length, sequence))
                    self.walk_debt[slice_index] = walk_charge(0, length)
                    self.count_debt[slice_index] = walk_charge(0, length)
                    self.count_walks[slice_index] += 1
                    rebuilt = 0
                    for _, kept in chain:
                        rebuilt |= entry_mask(kept)
                    bucket.filter = rebuilt
                    if in_ways + in_chain >= self.fanout_limit:
                        status = FANOUT
            if status is None:
                if length >= self.chain_limit or not pool:
                    status = CHAIN_FULL
                else:
                    chain.append((pool.popleft(), entry))
                    bucket.filter |= mask
                    events.append((slice_index, "1", KIND_APPEND, 0, counter, threshold, sequence))
                    status = PENDING

        if status == PENDING:
            bucket.count += 1
            self.stored[counter] += 1
            self.live[counter] += 1
        else:
            events.append((slice_index, "1", KIND_REJECT, status, counter, threshold, sequence))
        events.append((slice_index, "0", KIND_POST, status, counter, threshold, sequence))
        return [("CPL", sequence, tag, status)]

    def read(self, counter, tag):
        self.events.append((counter & 3, "0", KIND_READ, 0, counter, self.values[counter], self.sequence))
        return super().read(counter, tag)

    def counter_read(self, counter):
        self.events.append((counter & 3, "0", KIND_READ, 1, counter, self.values[counter], self.sequence))
        return super().counter_read(counter)

    def counter_write(self, counter, value):
        self.events.append((counter & 3, "0", KIND_WRITE, 0, counter, value & VALUE_MASK, self.sequence))
        return super().counter_write(counter, value)

    def cancel_event(self, slice_index, counter, removed, holds, sequence):
        self.events.append((slice_index, "0", KIND_CANCEL, 1 if holds else 0, counter, removed, sequence))

    def reclaim_event(self, slice_index, entry, chained, left, sequence):
        self.events.append((slice_index, "0", KIND_RECLAIM, chained, entry[1], left, sequence))

    # The refill of a row step is a walk of one entry that names local counter 0.
    def refill_event(self, slice_index, moved, sequence):
        self.events.append((slice_index, "1", KIND_WALK, 0, slice_index, 1, sequence))
        self.events.append((slice_index, "1", KIND_REFILL, 0, moved[1], moved[2], sequence))

    def step(self, message):
        records = super().step(message)
        for record in records:
            if record[0] == "REL":
                self.events.append((record[2] & 3, "R", KIND_RELEASE, 0, record[2], record[3], record[1]))
        return records


# TEXT FORMAT
def format_event(event):
    slice_index, lane, kind, detail, counter, value, sequence = event
    return "TRC %d %s %x %x %d %016x %08x" % (slice_index, lane, kind, detail, counter, value, sequence & SEQ_MASK)


def parse_event(text):
    """Return an event tuple for a TRC line, None for a blank or comment line."""
    text = text.split("#", 1)[0].split()
    if not text:
        return None
    try:
        if len(text) != 8 or text[0] != "TRC" or len(text[6]) != 16 or len(text[7]) != 8:
            raise ValueError
        slice_index, lane, kind, detail = int(text[1]), text[2], int(text[3], 16), int(text[4], 16)
        counter, value, sequence = int(text[5]), int(text[6], 16), int(text[7], 16)
    except ValueError:
        raise FormatError("unparsable trace line") from None
    if not 0 <= slice_index < 4 or lane not in LANE_KINDS or kind not in LANE_KINDS[lane] \
            or not 0 <= detail < 16 or not 0 <= counter < 8192 or counter & 3 != slice_index:
        raise FormatError("trace field out of range")
    return (slice_index, lane, kind, detail, counter, value, sequence)


def predict(source, sink):
    """Write the trace events of a traffic stream (binary lines). Returns the event count."""
    settings = {"seq_start": 0}
    engine = None
    count = 0
    for number, line in enumerate(source, 1):
        try:
            message = parse_traffic_line(line)
        except FormatError as error:
            raise FormatError("line %d: %s" % (number, error)) from None
        if message is None or message[0] == "GAP":
            continue
        if message[0] == "CFG":
            if engine is not None:
                raise FormatError("line %d: CFG after the first message" % number)
            settings[message[1]] = message[2]
            continue
        if engine is None:
            engine = TracingEngine(**settings)
        if message[0] not in (INC, POST, READ, CTR_READ, CTR_WRITE, CANCEL):
            raise FormatError("line %d: unknown message" % number)
        engine.step(message)
        if engine.events:
            sink.write("".join(format_event(event) + "\n" for event in engine.events))
            count += len(engine.events)
            engine.events.clear()
    return count


def read_events(path):
    lanes = {}
    with open(path, errors="replace") as source:
        for number, text in enumerate(source, 1):
            try:
                event = parse_event(text)
            except FormatError as error:
                raise FormatError("%s:%d: %s: %s" % (path, number, error, text.rstrip("\n"))) from None
            if event is not None:
                lanes.setdefault(event[:2], []).append((event, number))
    return lanes


def compare(expected_path, actual_path, out=None, shown=3):
    """Compare the per-slice, per-lane event sequences. Returns 0 when all are equal."""
    out = out or sys.stdout
    expected = read_events(expected_path)
    actual = read_events(actual_path)
    status = 0
    for key in sorted(set(expected) | set(actual)):
        left = expected.get(key, [])
        right = actual.get(key, [])
        name = "slice %d lane %s" % key
        differing = [index for index in range(max(len(left), len(right)))
                     if index >= len(left) or index >= len(right) or left[index][0] != right[index][0]]
        if not differing:
            print("%s: %d events equal" % (name, len(left)), file=out)
            continue
        status = 1
        print("%s differs: expected %d events, actual %d, %d differing"
              % (name, len(left), len(right), len(differing)), file=out)
        for index in differing[:shown]:
            for label, side in (("expected", left), ("actual  ", right)):
                if index < len(side):
                    print("  %s line %-8d %s" % (label, side[index][1], format_event(side[index][0])), file=out)
                else:
                    print("  %s (sequence ended)" % label, file=out)
    return status


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace events of the triggered-operation engine")
    parser.add_argument("traffic", nargs="?", help="traffic file (.trf)")
    parser.add_argument("-o", "--output", help="expected events (.trc)")
    parser.add_argument("--compare", nargs=2, metavar=("EXPECTED", "ACTUAL"),
                        help="compare two event files lane by lane")
    arguments = parser.parse_args(argv)

    if arguments.compare:
        if arguments.traffic or arguments.output:
            parser.error("--compare takes only the two event files")
        try:
            return compare(*arguments.compare)
        except (FormatError, OSError) as error:
            print("toe_trace: %s" % error, file=sys.stderr)
            return 2
    if not arguments.traffic or not arguments.output:
        parser.error("give IN.trf and -o OUT.trc, or --compare EXPECTED ACTUAL")
    try:
        with open(arguments.traffic, "rb") as source, open(arguments.output, "w") as sink:
            predict(source, sink)
    except (FormatError, OSError) as error:
        print("toe_trace: %s: %s" % (arguments.traffic, error), file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
