#!/usr/bin/env python3

import argparse
import statistics
import sys
from pathlib import Path


def read_pairs(directory):
    """Receive and transmit latencies in ns from one top-level case directory."""
    sent = {}
    for text in open(directory / "timing.txt"):
        fields = text.split()
        if fields and fields[0] == "S":
            sent[int(fields[1])] = int(fields[2])
    taken = []
    queued = []
    for text in open(directory / "latency_link.txt"):
        fields = text.split()
        if fields and fields[0] == "I":
            taken.append(int(fields[1]))
        elif fields and fields[0] == "T":
            queued.append(int(fields[1]))
    first_bits = []
    for text in open(directory / "received.out"):
        if text.startswith("REL") and "first_bit" in text:
            first_bits.append(int(text.split("first_bit")[1].split()[0]))
    if not sent or not taken or not queued or not first_bits:
        raise ValueError("a latency file is empty")
    receive = [(taken[index] - sent[index]) / 1000.0 for index in range(min(len(taken), len(sent)))]
    transmit = [(first_bits[index] - queued[index]) / 1000.0 for index in range(min(len(queued), len(first_bits)))]
    return receive, transmit


def trigger_receive(directory, receive):
    """Receive latencies of the INCs that trigger a release, one session only."""
    if (directory / "session1.trf").exists():
        raise ValueError("trigger receive needs a case of one session")
    messages = [text.split() for text in open(directory / "session0.trf")
                if text.strip() and not text.startswith("#")]
    triggers = set()
    for text in open(directory / "session0_expected.out"):
        fields = text.split()
        if fields and fields[0] == "REL":
            triggers.add((int(fields[1], 16), fields[2]))
    values = []
    for position, counter in sorted(triggers):
        if position >= len(receive) or messages[position][:2] != ["INC", counter]:
            raise ValueError("release of counter %s does not map to INC %d" % (counter, position))
        values.append(receive[position])
    if not values:
        raise ValueError("no INC-triggered release")
    return values


def summary(name, values):
    return "%-9s %5d messages  min %6.1f ns  median %6.1f ns  max %6.1f ns" % (
        name, len(values), min(values), statistics.median(values), max(values))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Link latency at the pins from a top-level case")
    parser.add_argument("directories", nargs="+", type=Path)
    parser.add_argument("--triggers", action="store_true",
                        help="also the receive figures of the INCs that trigger a release")
    arguments = parser.parse_args(argv)
    status = 0
    for directory in arguments.directories:
        try:
            receive, transmit = read_pairs(directory)
        except (OSError, ValueError) as error:
            print("%s: %s" % (directory, error))
            status = 1
            continue
        if min(receive) <= 0 or min(transmit) <= 0:
            print("%s: a latency is not positive, the files are out of step" % directory)
            status = 1
        print(directory.name)
        print("  " + summary("receive", receive))
        print("  " + summary("transmit", transmit))
        if arguments.triggers:
            try:
                print("  " + summary("triggers", trigger_receive(directory, receive)))
            except (OSError, ValueError) as error:
                print("%s: %s" % (directory, error))
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
