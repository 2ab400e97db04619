#!/usr/bin/env python3

import argparse
import re
import sys
from collections import deque

RELEASE = re.compile(r"REL ([0-9a-fA-F]{8}) ([0-9]+) ([0-9a-fA-F]{4}) ([0-9a-fA-F]{32})")
COMPLETION = re.compile(r"CPL ([0-9a-fA-F]{8}) ([0-9]+) ([0-9]+)")
COUNTER = re.compile(r"CTR ([0-9a-fA-F]{8}) ([0-9]+) ([0-9]+) ([0-9a-fA-F]{16})")
ACCESS = re.compile(r"REG ([0-9a-fA-F]{8}) ([0-9]+) ([0-9a-fA-F]{16})")
CANCELLED = re.compile(r"CXL ([0-9a-fA-F]{8}) ([0-9]+) ([0-9]+)")
REMOVED_MAX = 3072


class ParseError(Exception):
    pass


def parse_line(text):
    """Return (stream, fields) for a result line, or None for a blank or comment line."""
    text = text.split("#", 1)[0].strip()
    if not text:
        return None
    text = " ".join(text.split())
    match = RELEASE.fullmatch(text)
    if match:
        trigger, counter, stamp, payload = match.groups()
        if int(counter) >= 8192:
            raise ParseError("counter out of range")
        return "release", ("REL", int(trigger, 16), int(counter), int(stamp, 16), int(payload, 16))
    match = COMPLETION.fullmatch(text)
    if match:
        sequence, tag, status = match.groups()
        if int(tag) > 0xFFFF or int(status) > 5:
            raise ParseError("tag or status out of range")
        return "reply", ("CPL", int(sequence, 16), int(tag), int(status))
    match = COUNTER.fullmatch(text)
    if match:
        sequence, tag, counter, value = match.groups()
        if int(tag) > 0xFFFF or int(counter) >= 8192:
            raise ParseError("tag or counter out of range")
        return "reply", ("CTR", int(sequence, 16), int(tag), int(counter), int(value, 16))
    match = ACCESS.fullmatch(text)
    if match:
        sequence, counter, value = match.groups()
        if int(counter) >= 8192:
            raise ParseError("counter out of range")
        return "reply", ("REG", int(sequence, 16), int(counter), int(value, 16))
    match = CANCELLED.fullmatch(text)
    if match:
        sequence, tag, removed = match.groups()
        if int(tag) > 0xFFFF or int(removed) > REMOVED_MAX:
            raise ParseError("tag or commands removed out of range")
        return "reply", ("CXL", int(sequence, 16), int(tag), int(removed))
    raise ParseError("unparsable line")


def records(path):
    """Yield (stream, fields, line number, text) for every record of a result file."""
    with open(path, errors="replace") as source:
        for number, text in enumerate(source, 1):
            try:
                parsed = parse_line(text)
            except ParseError as error:
                raise ParseError("%s:%d: %s: %s" % (path, number, error, text.rstrip("\n"))) from None
            if parsed is not None:
                yield parsed[0], parsed[1], number, text.rstrip("\n")


class Stream:
    """Matches one stream of both files record by record as they are read."""

    def __init__(self, name, limit, context):
        self.name = name
        self.limit = limit
        self.context = context
        self.expected = deque()
        self.actual = deque()
        self.index = 0
        self.equal = deque(maxlen=context)          # last rows, for context
        self.reports = []
        self.found = 0
        self.counts = [0, 0]

    def add(self, side, record):
        self.counts[side] += 1
        (self.actual if side else self.expected).append(record)
        while self.expected and self.actual:
            self.match(self.expected.popleft(), self.actual.popleft())

    def match(self, expected, actual):
        row = (self.index, expected, actual)
        differs = expected is None or actual is None or expected[1] != actual[1]
        if self.reports and self.reports[-1]["open"] > 0:
            report = self.reports[-1]
            report["rows"].append(row)
            report["open"] = self.context if differs else report["open"] - 1
        elif differs and len(self.reports) < self.limit:
            self.reports.append({"rows": list(self.equal) + [row], "open": self.context})
        if differs:
            self.found += 1
        self.equal.append(row)
        self.index += 1

    def finish(self):
        while self.expected or self.actual:
            self.match(self.expected.popleft() if self.expected else None,
                       self.actual.popleft() if self.actual else None)

    def print(self, out):
        if not self.found:
            print("%s stream: %d records equal" % (self.name, self.counts[0]), file=out)
            return
        print("%s stream differs: expected %d records, actual %d, %d differing"
              % (self.name, self.counts[0], self.counts[1], self.found), file=out)
        for report in self.reports:
            print("  %s records %d to %d:" % (self.name, report["rows"][0][0] + 1,
                                               report["rows"][-1][0] + 1), file=out)
            for index, expected, actual in report["rows"]:
                marker = ">" if expected is None or actual is None or expected[1] != actual[1] else " "
                for label, record in (("expected", expected), ("actual  ", actual)):
                    if record is None:
                        print("  %s %s (stream ended)" % (marker, label), file=out)
                    else:
                        print("  %s %s line %-9d %s" % (marker, label, record[2], record[3]), file=out)
        if self.found > sum(1 for report in self.reports for row in report["rows"]
                            if row[1] is None or row[2] is None or row[1][1] != row[2][1]):
            print("  (further differences not shown)", file=out)


def compare(expected_path, actual_path, limit=5, context=2, out=None):
    """Return 0 when both streams are equal, 1 when they differ."""
    out = out or sys.stdout
    streams = {name: Stream(name, limit, context) for name in ("release", "reply")}
    sources = [records(expected_path), records(actual_path)]
    while sources[0] is not None or sources[1] is not None:
        for side in (0, 1):
            if sources[side] is None:
                continue
            record = next(sources[side], None)
            if record is None:
                sources[side] = None
            else:
                streams[record[0]].add(side, record)
    status = 0
    for stream in streams.values():
        stream.finish()
        stream.print(out)
        if stream.found:
            status = 1
    return status


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare engine result files stream by stream")
    parser.add_argument("expected")
    parser.add_argument("actual")
    parser.add_argument("--differences", type=int, default=5, help="differences shown per stream")
    parser.add_argument("--context", type=int, default=2, help="records shown around each")
    arguments = parser.parse_args(argv)
    try:
        return compare(arguments.expected, arguments.actual, arguments.differences, arguments.context)
    except (ParseError, OSError) as error:
        print("compare: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
