#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import tempfile
from xml.etree import ElementTree

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")

# Each fault is one textual change to a copy of ref/ and the committed cases,
# or the removal of a file when the replacement is None. Every fault must make
# at least one unit test fail, and every unit test must fail under some fault.
FAULTS = [
    ("../tests/cases/ref_hot.trf", "CFG fanout_limit 5", "CFG fanout_limit 6", "committed case edited"),
    ("../tests/cases/ref_uniform.trf", "", None, "committed case removed"),
    ("toe_model.py", "            ^ ((threshold >> 63) & 1))", "            )", "hash drops t[63]"),
    ("toe_model.py", "((local >> 9) << 7)", "((local >> 9) << 6)", "hash shifts c[10:9] wrongly"),
    ("toe_model.py", "((threshold >> 9) & 0x1FF) ^ ((threshold >> 18)",
     "((threshold >> 10) & 0x1FF) ^ ((threshold >> 18)", "hash takes t[18:10]"),
    ("toe_model.py", "    return ((threshold & 0x1FF) + bucket_key(local, threshold)) & 0x1FF",
     "    return ((threshold & 0xFF) + bucket_key(local, threshold)) & 0x1FF", "index adds t[7:0]"),
    ("toe_model.py", "    return ((threshold & 0x1FF) + bucket_key(local, threshold)) & 0x1FF",
     "    return bucket_key(local, threshold) & 0x1FF", "index omits t[8:0]"),
    ("toe_model.py", "key = self.counter_keys[counter >> 2] ^ (value >> 9)",
     "key = self.counter_keys[counter >> 2] ^ (value >> 8)", "INC probes the wrong bucket"),
    ("toe_model.py", "return self.buckets[((counter & 3) << 9) | ((threshold + key) & 0x1FF)]",
     "return self.buckets[((counter >> 11) << 9) | ((threshold + key) & 0x1FF)]",
     "POST uses the wrong slice"),
    ("toe_model.py", "        if not chain and None in ways:\n            way = ways.index(None)",
     "        if not chain and None in ways:\n            way = WAYS - 1 - ways[::-1].index(None)",
     "POST takes the highest free way"),
    ("toe_model.py", "\n        released.sort()\n", "\n        released.sort(key=lambda entry: entry[3])\n",
     "releases ordered by stamp"),
    ("toe_model.py", "\n        released.sort()\n", "\n", "releases ordered by way number"),
    ("toe_model.py", "        while chain and None in ways:", "        while False:", "no refill"),
    ("toe_model.py", "            number, entry = chain.popleft()", "            number, entry = chain.pop()",
     "refill from the chain tail"),
    ("toe_model.py", "            bucket.ranks[way] = bucket.next_rank\n            bucket.next_rank += 1\n\n    # INSPECTION",
     "            bucket.ranks[way] = 0\n            bucket.next_rank += 1\n\n    # INSPECTION",
     "refill ranks the entry first"),
    ("toe_model.py", "if length >= self.chain_limit or not pool:", "if length > self.chain_limit or not pool:",
     "chain limit off by one"),
    ("toe_model.py", "if length >= self.chain_limit or not pool:", "if length >= self.chain_limit:",
     "empty pool not checked"),
    ("toe_model.py", "if in_ways + in_chain >= self.fanout_limit:", "if in_ways + in_chain > self.fanout_limit:",
     "fan-out limit off by one"),
    ("toe_model.py", "        if in_ways >= self.fanout_limit:\n",
     "        if in_ways >= self.fanout_limit and not (None in ways and not chain):\n",
     "fan-out checked only on a full bucket"),
    ("toe_model.py", "        if threshold <= self.values[counter]:", "        if threshold < self.values[counter]:",
     "threshold equal to the value is stored"),
    ("toe_model.py", "        if threshold <= self.values[counter]:\n",
     "        if threshold <= self.values[counter]:\n            self.stored[counter] += 1\n",
     "immediate release takes a stamp"),
    ("toe_model.py", "STAMP_MASK = (1 << 16) - 1", "STAMP_MASK = (1 << 17) - 1", "stamp wider than 16 bits"),
    ("toe_model.py", "return [(\"CTR\", sequence, tag, counter, self.values[counter])]",
     "return [(\"CTR\", sequence, tag, counter, self.values[counter] & 0xFF)]", "READ value truncated"),
    ("toe_model.py", "return [(\"CTR\", sequence, tag, counter, self.values[counter])]",
     "return [(\"CTR\", sequence, tag, counter, self.values[counter ^ 4])]", "READ of another counter"),
    ("toe_model.py", "        self.sequence = trigger + 1", "        self.sequence = (trigger + 1) & SEQ_MASK",
     "sequence kept in 32 bits"),
    ("toe_model.py", "        return b\"REL %08x %d %04x %032x\\n\" % (record[1] & SEQ_MASK,",
     "        return b\"REL %08x %d %04x %032x\\n\" % (record[1],", "trigger printed unreduced"),
    ("toe_model.py", "value = (self.values[counter] + 1) & VALUE_MASK", "value = self.values[counter] + 1",
     "counter does not wrap"),
    ("toe_model.py", "                        raise FormatError(\"CFG after the first message\")",
     "                        continue", "late CFG ignored"),
    ("toe_model.py", "        if len(fields[4]) != 32 or not _is_hex(fields[4]):", "        if not _is_hex(fields[4]):",
     "payload length unchecked"),
    ("toe_model.py", "    cut = line.find(b\"#\")", "    cut = -1", "comments not stripped"),
    ("toe_model.py", "                records = increment(message[1])\n", "                records = increment(message[1])[:1]\n",
     "command line keeps one release per INC"),
    ("toe_model.py", "    if not (text.isdigit() if base == 10 else _is_hex(text)):", "    if False:",
     "numbers not checked for digits"),
    ("toe_model.py", "return (INC, _number(fields[1], 10, COUNTERS - 1, \"counter\"))",
     "return (INC, _number(fields[1], 10, 1 << 20, \"counter\"))", "INC counter range unchecked"),
    ("toe_model.py", "if word == b\"POST\" and len(fields) == 5:", "if word == b\"POST\" and len(fields) >= 4:",
     "short POST accepted"),
    ("toe_model.py", "TAG_MAX = (1 << 16) - 1", "TAG_MAX = (1 << 17) - 1", "tags above 16 bits accepted"),
    ("toe_model.py", "_number(fields[3], 16, VALUE_MASK, \"threshold\")", "_number(fields[3], 16, 1 << 65, \"threshold\")",
     "thresholds above 64 bits accepted"),
    ("toe_model.py", "if word == b\"READ\" and len(fields) == 3:", "if word == b\"READ\" and len(fields) >= 2:",
     "short READ accepted"),
    ("toe_model.py", "    raise FormatError(\"unparsable line\")", "    return None", "unknown lines skipped"),
    ("toe_model.py", "CONFIG_LIMITS = {b\"seq_start\": (16, SEQ_MASK),", "CONFIG_LIMITS = {b\"seq_start\": (16, 1 << 33),",
     "seq_start above 32 bits accepted"),
    ("toe_model.py", "                 b\"chain_limit\": (10, LIMIT_MAX)}", "                 b\"chain_limit\": (10, LIMIT_MAX), b\"depth\": (10, 7)}",
     "unknown CFG name accepted"),
    ("traffic.py", "self.random = random.Random(\"%s/%d\" % (profile, seed))", "self.random = random.Random()",
     "generator unseeded"),
    ("traffic.py", "(self.salt << 96) | index)", "(self.salt << 96) | (index & 0xFF))", "payloads repeat"),
    ("traffic.py", "                if pair < 24:", "                if pair < 25:", "full load paced at 51 cycles"),
    ("traffic.py", "        buckets = -(-occupancy // per_bucket)", "        buckets = -(-occupancy // per_bucket) + 1",
     "prefill misses its occupancy"),
    ("traffic.py", "            buckets = min(BUCKETS, full_chains + 2)", "            buckets = 8",
     "overflow profile leaves the pool"),
    ("traffic.py", "            yield from advance(32768)", "            yield from advance(32767)",
     "stamp pair 2^15 - 1 apart"),
    ("traffic.py", "            seq_start = -((limit or 2) // 2) & SEQ_MASK", "            seq_start = 0",
     "seqwrap does not wrap"),
    ("traffic.py", "            for _ in range(rng.randint(1, 2)):",
     "            for _ in range(0):", "fanout profile stops at the limit"),
    ("traffic.py", "            if pattern == 7 and edge is not None", "            if False and edge is not None",
     "no block-edge crossings after the first"),
    ("traffic.py", "            yield from self.edge_crossing(edge_counter, edge)\n",
     "", "no first block-edge crossing"),
    ("traffic.py", "\"# python3 ref/traffic.py %s\\n\"", "\"# traffic %s\\n\"", "header names no command"),
    ("traffic.py", "return \"POST %d %d %x %032x\\n\" % (counter, index & 0xFFFF,",
     "return \"POST %d %d %x %032x\\n\" % (counter, index + 65536,", "tags above 16 bits"),
    ("toe_model.py", "        self.values[counter] = value\n        return [(\"REG\"",
     "        self.values[counter] = value\n        self.stored[counter] += 1\n        return [(\"REG\"",
     "counter write advances the stamp"),
    ("toe_model.py", "return [(\"REG\", sequence, counter, self.values[counter])]",
     "return [(\"REG\", sequence, counter, self.values[counter ^ 4])]", "counter read of another counter"),
    ("toe_model.py", "if word == b\"CTR_WRITE\" and len(fields) == 3:", "if word == b\"CTR_WRITE\" and len(fields) >= 2:",
     "short CTR_WRITE accepted"),
    ("toe_model.py", "return (CTR_READ, _number(fields[1], 10, COUNTERS - 1, \"counter\"))",
     "return (CTR_READ, _number(fields[1], 10, 1 << 20, \"counter\"))", "CTR_READ counter range unchecked"),
    ("toe_model.py", "_number(fields[2], 16, VALUE_MASK, \"value\")", "_number(fields[2], 16, 1 << 65, \"value\")",
     "CTR_WRITE values above 64 bits accepted"),
    ("toe_model.py", "_number(fields[2], 16, VALUE_MASK, \"value\")", "_number(fields[2], 10, VALUE_MASK, \"value\")",
     "CTR_WRITE value read as decimal"),
    ("toe_model.py", "    return (1 << first) | (1 << second) | (1 << (16 + whole))",
     "    return (1 << first) | (1 << second) | (1 << (15 + whole))", "filter bit of the whole key shifted"),
    ("toe_model.py", "    second = ((local >> 4) & 0xF) ^ (rotated << 1) ^ high",
     "    second = (local & 0xF) ^ (rotated << 1) ^ high", "second filter counter bit folds c[3:0] again"),
    ("toe_trace.py", "KIND_WALK, 0, counter, min(len(matched), length), trigger",
     "KIND_WALK, 0, counter, length, trigger", "refill walk counted as the whole chain"),
    ("toe_trace.py", "\"1\", KIND_WALK, 1, counter, length, sequence", "\"1\", KIND_WALK, 0, counter, length, sequence",
     "count walk traced as a probe walk"),
    ("toe_trace.py", "\"0\", KIND_READ, 1, counter", "\"0\", KIND_READ, 0, counter", "CTR_READ traced as a READ"),
    ("toe_trace.py", "        value = (self.values[counter] + 1) & VALUE_MASK",
     "        value = (self.values[counter] + 2) & VALUE_MASK", "traced INC adds two"),
    ("toe_trace.py", "lanes.setdefault(event[:2], [])", "lanes.setdefault(event[:1], [])", "trace compare merges the lanes"),
    ("toe_trace.py", "        status = 1\n", "", "trace compare never fails"),
    ("toe_trace.py", "left[index][0] != right[index][0]", "left[index][0][:3] != right[index][0][:3]",
     "trace compare checks slice, lane and kind only"),
    ("toe_trace.py", "        raise FormatError(\"unparsable trace line\") from None", "        return None",
     "trace compare skips unparsable lines"),
    ("toe_trace.py", "        raise FormatError(\"trace field out of range\")", "        return None",
     "trace compare skips fields out of range"),
    ("toe_trace.py", "            engine.events.clear()\n", "", "predicted events written again"),
    ("traffic.py", "                yield self.counter_write(counter, written)\n                yield self.inc(counter)\n"
     "                yield self.inc(counter)",
     "                yield self.inc(counter)\n                yield self.inc(counter)",
     "access profile drops the write between INCs"),
    ("toe_model.py", "    return min(debt + 4 * (visits + 2), DEBT_MAX)", "    return min(debt + 4 * visits, DEBT_MAX)",
     "walk charged 4 V"),
    ("toe_model.py", "    return min(debt + 4 * (visits + 2), DEBT_MAX)", "    return (debt + 4 * (visits + 2)) & DEBT_MAX",
     "walk debt wraps at 13 bits"),
    ("toe_model.py", "DEBT_MAX = (1 << 13) - 1", "DEBT_MAX = 1 << 13", "walk debt saturates at 8,192"),
    ("toe_model.py", "                if debt:\n                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "                if debt > 1:\n                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "refusal judged after the POST pays"),
    ("toe_model.py", "                if debt:\n                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "                if False:\n                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "count walk never refused"),
    ("toe_model.py", "                if debt:\n                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "                if debt:\n                    bucket.filter = chain_filter(chain)\n"
     "                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "refused POST rebuilds the filter"),
    ("toe_model.py", "                if debt:\n                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "                if debt:\n                    self.stored[counter] += 1\n"
     "                    return [(\"CPL\", sequence, tag, WALK_LIMIT)]",
     "refused POST takes a stamp"),
    ("toe_model.py", "        if in_ways >= self.fanout_limit:\n",
     "        if in_ways >= self.fanout_limit and not debt:\n", "refusal ahead of the fan-out reject"),
    ("toe_model.py", "                self.walk_debt[slice_index] = walk_charge(0, length)\n", "",
     "count walk charges nothing"),
    ("toe_model.py", "        debt = self.walk_debt[slice_index]\n        self.walk_debt[slice_index] = debt - 1",
     "        debt = max(self.walk_debt)\n        self.walk_debt[slice_index] = debt - 1",
     "refusal judged on every slice's debt"),
    ("toe_model.py", "        self.walk_debt[slice_index] = debt - 1 if debt else 0\n",
     "        self.walk_debt[slice_index] = debt\n", "POST pays no debt"),
    ("toe_model.py", "        self.pay_walk_debt(counter & 3)\n        return [(\"CTR\"",
     "        return [(\"CTR\"", "READ pays no debt"),
    ("toe_model.py", "        self.pay_walk_debt(counter & 3)\n        return [(\"REG\"",
     "        return [(\"REG\"", "counter read pays no debt"),
    ("toe_model.py", "        self.pay_walk_debt(counter & 3)\n        value &= VALUE_MASK",
     "        value &= VALUE_MASK", "counter write pays no debt"),
    ("toe_model.py", "        if owed:\n            debt[slice_index] = owed - 1\n", "", "INC pays no debt"),
    ("toe_model.py", "                debt[slice_index] = walk_charge(owed, len(chain))",
     "                debt[slice_index] = walk_charge(max(0, owed - 1), len(chain))", "walking INC also pays"),
    ("toe_model.py", "walk_charge(owed, min(len(released), len(chain)))", "walk_charge(owed, len(chain))",
     "refill walk charged for the whole chain"),
    ("toe_trace.py", "                if debt:\n                    status = WALK_LIMIT",
     "                if debt:\n"
     "                    events.append((slice_index, \"1\", KIND_WALK, 1, counter, length, sequence))\n"
     "                    status = WALK_LIMIT", "refusal traced with a walk"),
    ("toe_trace.py", "                    status = WALK_LIMIT", "                    status = FANOUT",
     "refusal traced as a fan-out reject"),
    ("toe_trace.py", "                    self.walk_debt[slice_index] = walk_charge(0, length)\n", "",
     "traced count walk charges nothing"),
    ("toe_trace.py", "walk_charge(owed, min(len(matched), length))", "walk_charge(owed, length)",
     "traced refill walk charged for the whole chain"),
    ("traffic.py", "                added = bin(mask & ~bits).count(\"1\")", "                added = 1",
     "whole chains take keys that walk"),
    ("traffic.py", "                if length >= self.fanout_limit and filters[bucket] & mask == mask:",
     "                if False:", "hashed prefill keeps draws that walk"),
    ("compare.py", "return \"reply\", (\"REG\", int(sequence, 16), int(counter), int(value, 16))",
     "return \"reply\", (\"REG\", int(sequence, 16), int(counter), 0)", "compare ignores access values"),
    ("compare.py", "        differs = expected is None or actual is None or expected[1] != actual[1]",
     "        differs = expected is None or actual is None or expected[1][0] != actual[1][0]",
     "compare checks the record kind only"),
    ("compare.py", "    raise ParseError(\"unparsable line\")", "    return None", "compare skips unparsable lines"),
    ("compare.py", "        if int(tag) > 0xFFFF or int(status) > 5:", "        if int(tag) > 0xFFFF:",
     "compare accepts any status"),
    ("compare.py", "        while self.expected or self.actual:", "        while self.expected and self.actual:",
     "compare ignores a longer stream"),
    ("compare.py", "                streams[record[0]].add(side, record)", "                streams[\"release\"].add(side, record)",
     "compare merges the streams"),
    # CANCEL
    ("toe_model.py", " \\\n                    and entry[5] == self.generations[counter]:", ":", "INC way compare ignores the generation"),
    ("toe_model.py", "                self.live[counter] -= len(released)\n", "", "full walk releases leave P as it was"),
    ("toe_model.py", "        bucket.count -= len(released)\n        self.live[counter] -= len(released)\n", "        bucket.count -= len(released)\n", "way releases leave P as it was"),
    ("toe_model.py", "        count = counts[slice_index] = counts[slice_index] + 1\n        if not count % SCRUB_PERIOD", "        count = counts[slice_index]\n        if not count % SCRUB_PERIOD", "schedule counts INCs only"),
    ("toe_model.py", "        self.scrubbing[slice_index] = True\n        self.cancel_event", "        self.scrubbing[slice_index] = self.scrubbing[slice_index] or bool(removed)\n        self.cancel_event", "CANCEL of nothing leaves the scrubber idle"),
    ("toe_model.py", " or any(dead is not None and dead[0] == counter for dead in table)", "", "room ignores the counter's own entry"),
    ("toe_model.py", "while None not in table or any(", "while False and None not in table or any(", "room ignores a full table"),
    ("toe_model.py", "            self.scrub(slice_index, sequence, True)\n            holds += 1\n", "            self.scrub(slice_index, sequence, True)\n            holds += 1\n            self.counts[slice_index] += 1\n", "hold steps count as messages"),
    ("toe_model.py", "            for way in range(WAYS):\n                entry = ways[way]\n                if entry is not None and entry[5] != generations[entry[1]]:", "            for way in reversed(range(WAYS)):\n                entry = ways[way]\n                if entry is not None and entry[5] != generations[entry[1]]:", "row step takes the highest dead way"),
    ("toe_model.py", "                    self.refill(bucket, self.pools[slice_index])\n                    if not chain:", "                    if not chain:", "row step does not refill"),
    ("toe_model.py", "                else:\n                    scrubber.cursor = cursor + 1\n", "                else:\n                    scrubber.cursor = cursor\n", "chain step keeps the cursor on a kept entry"),
    ("toe_model.py", "        cursor = scrubber.cursor\n        end = cursor + scrubber.left\n", "        return\n        cursor = scrubber.cursor\n        end = cursor + scrubber.left\n", "walks leave the scrubber position alone"),
    ("toe_model.py", "                if moved:\n                    scrubber.revisit = True", "                if moved:\n                    pass", "moved entries set no revisit"),
    ("toe_model.py", "            if position < cursor:\n                ahead += 1", "            if position < cursor:\n                pass", "unlinks ahead of the cursor ignored"),
    ("toe_model.py", "                end = tail or not scrubber.left", "                end = tail", "chain phase runs to the tail"),
    ("toe_model.py", "ROW_STEP_CHARGE = 8 ", "ROW_STEP_CHARGE = 0 ", "row step charges nothing"),
    ("toe_model.py", "CHAIN_STEP_CHARGE = 4", "CHAIN_STEP_CHARGE = 8", "chain step charges 8"),
    ("toe_model.py", "                dead[2] -= 1\n                left = dead[2]", "                left = dead[2]\n                dead[2] -= 1", "RECLAIM value before the decrement"),
    ("toe_model.py", "            length = len(chain)\n            mask = filter_mask(counter >> 2, threshold >> 9)", "            length = sum(1 for _, kept in chain if kept[5] == self.generations[kept[1]])\n            mask = filter_mask(counter >> 2, threshold >> 9)", "chain limit counts live entries only"),
    ("toe_model.py", "        if not chain and None in ways:\n            way = ways.index(None)", "        if not chain and (None in ways or any(entry[5] != self.generations[entry[1]] for entry in ways)):\n            way = ways.index(None) if None in ways else [entry[5] != self.generations[entry[1]] for entry in ways].index(True)", "POST takes a dead way"),
    ("toe_model.py", "                      and entry[5] == generation)", ")", "fan-out counts dead ways"),
    ("toe_model.py", "                if message is not GAP_MESSAGE:\n                    break\n", "                if message is not GAP_MESSAGE:\n                    break\n                for index in range(SLICES):\n                    if engine.scrubbing[index]:\n                        engine.scrub(index, engine.sequence - 1)\n", "idle cycles run scrub steps"),
    ("toe_model.py", "if not count & 7 and self.scrubbing[slice_index]:\n                self.scrub(slice_index, trigger)\n            return NO_RECORDS\n\n        # live", "if not (count + 1) & 7 and self.scrubbing[slice_index]:\n                self.scrub(slice_index, trigger)\n            return NO_RECORDS\n\n        # live", "INC without a match steps one message early"),
    ("toe_model.py", "        if not count % SCRUB_PERIOD and self.scrubbing[slice_index]:\n            self.scrub(slice_index, self.sequence - 1)", "        if not (count + 1) % SCRUB_PERIOD and self.scrubbing[slice_index]:\n            self.scrub(slice_index, self.sequence - 1)", "other kinds step one message early"),
    ("toe_model.py", "            self.generations[counter] ^= 1\n", "", "generation not inverted"),
    ("toe_model.py", "_number(fields[2], 10, TAG_MAX, \"tag\"))\n    if word == b\"GAP\"", "_number(fields[2], 10, 1 << 20, \"tag\"))\n    if word == b\"GAP\"", "CANCEL tag range unchecked"),
    ("toe_model.py", "        return b\"CXL %08x %d %d\\n\" % (record[1] & SEQ_MASK, record[2], record[3])", "        return b\"CXL %08x %d %d\\n\" % (record[1], record[2], record[3])", "CXL sequence printed unreduced"),
    ("compare.py", "int(removed) > REMOVED_MAX", "int(removed) > 1 << 20", "compare accepts any count removed"),
    ("traffic.py", "        self.cancel_random = random.Random(\"%s/%d/cancel\" % (profile, seed))", "        self.cancel_random = self.random", "cancel draws shared with the profile"),
    ("traffic.py", "            while balance > 0:\n                yield self.inc(hot)\n                balance -= 1\n", "", "cancel profile without hot INCs"),
    ("traffic.py", "pattern = rng.choice([0, 0, 1, 1,", "pattern = rng.choice([1, 1, 1, 1,", "no hot-counter cancel pattern"),
    ("toe_model.py", "            return [(\"REL\", sequence, counter, stamp, payload),\n", "            self.live[counter] += 1\n            return [(\"REL\", sequence, counter, stamp, payload),\n", "immediate release counted in P"),
    ("toe_trace.py", "KIND_WALK, 0, slice_index, 1, sequence", "KIND_WALK, 0, moved[1], 1, sequence", "row step WALK names the moved counter"),
    ("toe_trace.py", "KIND_CANCEL, 1 if holds else 0, counter", "KIND_CANCEL, 0, counter", "hold flag never set"),
    ("toe_trace.py", "                elif position < end:\n                    scrubber.left -= 1", "                elif position < end:\n                    pass", "traced walks keep left"),
    ("toe_trace.py", "        self.events.append((slice_index, \"0\", KIND_RECLAIM, chained, entry[1], left, sequence))", "        self.events.append((slice_index, \"0\", KIND_RECLAIM, chained, entry[1], left + 1, sequence))", "traced RECLAIM value before the decrement"),
    ("toe_model.py", "            if self.count_debt[slice_index]:\n                scrubber.skipped += 1\n                return\n", "", "periodic steps act while debt is owed"),
    ("toe_model.py", "                scrubber.skipped += 1\n                return\n", "                scrubber.skipped += 1\n                self.scrubbing[slice_index] = False\n                return\n", "a skipped step stops the scrubber"),
    ("toe_model.py", "            if self.count_debt[slice_index]:\n", "            if self.count_debt[slice_index] > 1:\n", "skip judged before the message pays"),
    ("toe_model.py", "DEAD_ENTRIES = 2\n", "DEAD_ENTRIES = 4\n", "dead table of four entries"),
    ("toe_model.py", "        if hold:\n            scrubber.holds += 1\n        else:\n            scrubber.steps += 1\n", "        if hold:\n            scrubber.holds += 1\n            if self.walk_debt[slice_index]:\n                return\n        else:\n            scrubber.steps += 1\n", "hold steps skipped for walk debt"),
    ("toe_model.py", "        return (CANCEL, _number(fields[1], 10, COUNTERS - 1, \"counter\"),",
     "        return (CANCEL, _number(fields[1], 10, 2 * COUNTERS - 1, \"counter\"),", "CANCEL counter range unchecked"),
    ("toe_model.py", "                self.count_debt[slice_index] = walk_charge(0, length)\n", "", "count walk leaves no debt of its own"),
    ("toe_model.py", "                debt[slice_index] = walk_charge(owed, len(chain))\n",
     "                debt[slice_index] = walk_charge(owed, len(chain))\n                self.count_debt[slice_index] = 0\n", "full INC walk clears the count walk's debt"),
    ("toe_model.py", "        if self.count_debt[slice_index]:\n            self.count_debt[slice_index] -= 1\n        counts = self.counts", "        counts = self.counts", "INC pays no count-walk debt"),
    ("traffic.py", "CANCEL_SPACING = 8 ", "CANCEL_SPACING = 7 ", "CANCELs seven messages apart"),
    ("traffic.py", "self.walk_length = 4 * (chain_limit + 2)", "self.walk_length = 0", "window not lengthened for count walks"),
    ("traffic.py", "if live[counter] and rate.counter_allows", "if rate.counter_allows", "CANCELs aimed at counters without commands"),
    ("traffic.py", "cancels = parser.add_mutually_exclusive_group()", "cancels = parser", "cancel rate and interval together"),
]


def run_tests(folder):
    """Run the unit tests in folder/ref and return {test: passed}, or None on a time-out."""
    report = os.path.join(folder, "report.xml")
    try:
        subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                        "--junitxml", report, os.path.join(folder, "ref")],
                       capture_output=True, text=True, cwd=folder, timeout=900)
    except subprocess.TimeoutExpired:
        return None
    if not os.path.exists(report):
        return {}
    results = {}
    for case in ElementTree.parse(report).iter("testcase"):
        passed = not any(child.tag in ("failure", "error") for child in case)
        results[case.get("name")] = passed
    return results


def run_fault(index, fault):
    with tempfile.TemporaryDirectory() as folder:
        shutil.copytree(HERE, os.path.join(folder, "ref"),
                        ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        os.makedirs(os.path.join(folder, "tests", "cases"))
        for name in os.listdir(CASES):
            if name.startswith("ref_"):
                shutil.copy(os.path.join(CASES, name), os.path.join(folder, "tests", "cases"))
        if fault is not None:
            name, old, new, _ = fault
            path = os.path.join(folder, "ref", name)
            if new is None:
                os.remove(path)
            else:
                text = open(path).read()
                if text.count(old) != 1:
                    return index, None, "pattern found %d times" % text.count(old)
                open(path, "w").write(text.replace(old, new))
        results = run_tests(folder)
        if results is None:
            return index, None, "time-out"
        return index, results, ""


def main():
    parser = argparse.ArgumentParser(description="Check that every unit test fails under a planted fault")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    arguments = parser.parse_args()

    # BASELINE
    _, baseline, note = run_fault(-1, None)
    if not baseline or not all(baseline.values()):
        failing = sorted(name for name, passed in (baseline or {}).items() if not passed)
        print("fault_check: the unit tests do not pass as they are: %s %s" % (note, " ".join(failing)))
        return 1

    # PLANTED FAULTS
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = sorted(pool.map(lambda item: run_fault(*item), enumerate(FAULTS)),
                         key=lambda result: result[0])
    seen = set()
    missed = 0
    for index, outcome, note in results:
        description = FAULTS[index][3]
        if outcome is None:
            print("fault %2d  %-40s  not run: %s" % (index, description, note))
            missed += 1
            continue
        failed = sorted(name for name, passed in outcome.items() if not passed)
        lost = set(baseline) - set(outcome)
        failed += sorted(lost)
        seen.update(failed)
        if not failed:
            missed += 1
        print("fault %2d  %-40s  %3d failing  %s" % (index, description, len(failed),
                                                     " ".join(failed[:3]) + (" ..." if len(failed) > 3 else "")))

    never = sorted(set(baseline) - seen)
    for name in never:
        print("never failed: %s" % name)
    print("%d faults, %d not caught; %d tests, %d never failed" % (len(FAULTS), missed, len(baseline), len(never)))
    return 1 if missed or never else 0


if __name__ == "__main__":
    sys.exit(main())
