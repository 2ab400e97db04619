import time

import toe_host
from toe_host import (CANCEL_COUNT, COUNT_CLEAR, COUNTER_ACCESS, COUNTER_HIGH, COUNTER_ID, COUNTER_LOW, DOMAIN_RESET,
                      DONE, LATENCY_CONTROL, LATENCY_MAXIMUM, LIMITS, TRACE_BANK_ENTRIES, TRACE_BANK_LOST,
                      TRACE_CONTROL, TRACE_COUNTER_MASK, TRACE_OCCURRENCE, TRACE_POST_DEPTH, TRACE_PRE_DEPTH,
                      TRACE_STATUS, TRACE_STORE_MASK, TRACE_TIME_LOW, TRACE_TRIGGER_COUNTER, TRACE_TRIGGER_MASK)

# STATUS AND STICKY BITS
LINK_UP = 0x01
PLL_LOCK = 0x02
RECEIVE_ALIGNED = 0x04
INIT_DONE = 0x08
COUNTER_BUSY = 0x40
RUNNING = LINK_UP | PLL_LOCK | RECEIVE_ALIGNED | INIT_DONE

CLOCK_LOST = 0x01
FRAMING_ERROR = 0x02
TRACE_LOST = 0x04
LATENCY_OUT_OF_RANGE = 0x08
HANDSHAKE_TIMEOUT = 0x10

# COUNTS
COUNTS = 0x040
COUNT_NAMES = ("inc", "post", "read", "release", "chain_full", "fanout_limit", "no_descriptor", "link_losses",
               "retrains", "framing_errors")
CANCEL_COUNT_NAMES = ("cancel", "removed", "hold_steps")

# COUNTER ACCESS
COUNTER_READ = 1
COUNTER_WRITE = 2

# TRACE
EVENT_KINDS = {"post": 0x1, "probe": 0x2, "read": 0x3, "write": 0x4, "append": 0x5, "walk": 0x6, "refill": 0x7,
               "reject": 0x8, "release": 0x9, "cancel": 0xA, "reclaim": 0xB, "lost": 0xE}
TRACE_STATES = ("idle", "armed", "triggered", "done")
TIMESTAMP_BITS = 23


class AccessError(Exception):
    """A register access that ended with a status other than done."""

    def __init__(self, address, status):
        super().__init__("register 0x%03x: status %d (%s)" % (address, status,
                                                              toe_host.STATUS_NAMES.get(status, "?")))
        self.address = address
        self.status = status


class Timeout(Exception):
    """A register did not reach the value waited for."""


def pause(host, seconds):
    """Wait on the transport's own clock where it has one, as a testbench does."""
    getattr(host.transport, "sleep", time.sleep)(seconds)


def checked(address, status):
    if status != DONE:
        raise AccessError(address, status)


def read(host, address):
    value, status = host.read(address)
    checked(address, status)
    return value


def write(host, address, value):
    checked(address, host.write(address, value))


def wait_for(host, address, mask, value, tries=100, interval=10e-6):
    """Read until the masked register equals value. An access that ends in a domain reset is a miss."""
    last = None
    for _ in range(tries):
        last, status = host.read(address)
        if status == DONE and last & mask == value:
            return last
        pause(host, interval)
    raise Timeout("register 0x%03x read %s after %d tries, 0x%x wanted under mask 0x%x"
                  % (address, "none" if last is None else "0x%08x" % last, tries, value, mask))


# LIMITS AND COUNTS
def read_limits(host):
    value = read(host, LIMITS)
    return value & 0x7FF, (value >> 16) & 0x7FF


def write_limits(host, fanout, chain):
    """Write both limits; they apply exactly only while the engine is idle."""
    write(host, LIMITS, (fanout & 0x7FF) | (chain & 0x7FF) << 16)
    return read_limits(host)


def read_counts(host):
    counts = {}
    for base, names in ((COUNTS, COUNT_NAMES), (CANCEL_COUNT, CANCEL_COUNT_NAMES)):
        words, status = host.read_block(base, len(names))
        checked(base, status)
        counts.update(zip(names, words))
    return counts


def count_address(name):
    if name in CANCEL_COUNT_NAMES:
        return CANCEL_COUNT + 4 * CANCEL_COUNT_NAMES.index(name)
    return COUNTS + 4 * COUNT_NAMES.index(name)


def wait_for_count(host, name, value, tries=100, interval=10e-6):
    return wait_for(host, count_address(name), 0xFFFFFFFF, value, tries, interval)


def clear_counts(host):
    write(host, COUNT_CLEAR, 0)


# COUNTER ACCESS
def counter_access(host, counter, start, value=0, tries=20):
    write(host, COUNTER_ID, counter)
    if start == COUNTER_WRITE:
        write(host, COUNTER_LOW, value & 0xFFFFFFFF)
        write(host, COUNTER_HIGH, (value >> 32) & 0xFFFFFFFF)
    write(host, COUNTER_ACCESS, start)
    wait_for(host, COUNTER_ACCESS, 0x3, 0x2, tries, interval=1e-6)
    words, status = host.read_block(COUNTER_LOW, 2)
    checked(COUNTER_LOW, status)
    return words[0] | words[1] << 32


def read_counter(host, counter):
    return counter_access(host, counter, COUNTER_READ)


def write_counter(host, counter, value):
    """Set a counter's value; it releases nothing and returns the value the engine kept."""
    return counter_access(host, counter, COUNTER_WRITE, value)


# CANCEL
def cancel(link, counter, tag, tries=100):
    """Send a CANCEL on the companion board's link and wait for its CANCELLED.

    link has send(words) and receive(), which returns one whole message as a
    list of 64-bit words, or None when none came within its time-out. Returns
    the number of commands removed and the other messages received meanwhile,
    in order.
    """
    link.send([toe_host.cancel_word(counter, tag)])
    others = []
    for _ in range(tries):
        message = link.receive()
        if message is None:
            continue
        if toe_host.opcode(message[0]) == toe_host.OP_CANCELLED:
            reply = toe_host.parse_cancelled(message[0])
            if (reply.tag, reply.counter) == (tag, counter):
                return reply.removed, others
        others.append(message)
    raise Timeout("no CANCELLED for counter %d tag %d after %d tries" % (counter, tag, tries))


# TRACE
def kind_mask(kinds):
    mask = 0
    for kind in kinds:
        mask |= 1 << EVENT_KINDS[kind]
    return mask


def arm_trace(host, trigger, counter=0, counter_mask=0, occurrence=1, pre=256, post=255, store=None):
    """Program the trigger and the depths, then arm; trigger and store are lists of kind names."""
    if store is not None:
        write(host, TRACE_STORE_MASK, kind_mask(store))
    write(host, TRACE_TRIGGER_MASK, kind_mask(trigger))
    write(host, TRACE_TRIGGER_COUNTER, counter)
    write(host, TRACE_COUNTER_MASK, counter_mask)
    write(host, TRACE_OCCURRENCE, occurrence)
    write(host, TRACE_PRE_DEPTH, pre)
    write(host, TRACE_POST_DEPTH, post)
    write(host, TRACE_CONTROL, 1)


def force_trigger(host):
    write(host, TRACE_CONTROL, 2)


def stop_trace(host):
    write(host, TRACE_CONTROL, 4)


def trace_state(host):
    return TRACE_STATES[read(host, TRACE_STATUS) & 3]


class Bank:
    def __init__(self, entries, times, first, lost):
        self.entries = entries
        self.times = times                # whole timestamps, engine cycles since the eng reset
        self.first = first                # index of the first entry after the trigger
        self.lost = lost


class Capture:
    def __init__(self, status, trigger_time, banks):
        self.state = TRACE_STATES[status & 3]
        self.trigger_bank = (status >> 2) & 3
        self.events_lost = bool(status & 0x10)
        self.trigger_time = trigger_time
        self.banks = banks

    def trigger_entry(self):
        """The trigger event's own entry, or None when it was not stored."""
        bank = self.banks[self.trigger_bank]
        return bank.entries[bank.first] if bank.first < len(bank.entries) else None


def whole_time(stamp, trigger_time, after):
    wrap = 1 << TIMESTAMP_BITS
    low = trigger_time & (wrap - 1)
    if after:
        return trigger_time + ((stamp - low) % wrap)
    return trigger_time - ((low - stamp) % wrap)


def read_capture(host):
    """Every bank of a capture, in the order of the trace section's readout steps."""
    status = read(host, TRACE_STATUS)
    times, result = host.read_block(TRACE_TIME_LOW, 2)
    checked(TRACE_TIME_LOW, result)
    trigger_time = times[0] | (times[1] & 0xFFFF) << 32
    held, result = host.read_block(TRACE_BANK_ENTRIES, 4)
    checked(TRACE_BANK_ENTRIES, result)
    lost, result = host.read_block(TRACE_BANK_LOST, 4)
    checked(TRACE_BANK_LOST, result)

    banks = []
    for bank in range(4):
        count, first = toe_host.bank_entries(held[bank])
        entries = []
        if count:
            entries, result = host.read_trace_bank(bank, count)
            checked(toe_host.TRACE_DATA, result)
        stamps = [whole_time(entry.timestamp, trigger_time, index >= first) for index, entry in enumerate(entries)]
        banks.append(Bank(entries, stamps, first, lost[bank]))
    return Capture(status, trigger_time, banks)


# LATENCY MONITOR
def clear_latency(host, shift=2):
    write(host, LATENCY_CONTROL, 1 << 31 | (shift & 7))


def read_latency(host):
    """Maximum, samples and out-of-range count in engine cycles, and the histogram."""
    words, status = host.read_block(LATENCY_MAXIMUM, 3)
    checked(LATENCY_MAXIMUM, status)
    histogram, status = host.read_histogram()
    checked(toe_host.HISTOGRAM, status)
    shift = read(host, LATENCY_CONTROL) & 7
    return dict(maximum=words[0], samples=words[1], out_of_range=words[2], histogram=histogram, shift=shift)


# RESETS AND RECOVERY
def reset_domain(host, domain):
    """Request a reset of one domain other than the bridge's own; returns the write's status."""
    if domain == "usb":
        raise ValueError("the usb domain's reset cuts its own reply, use reset_bridge")
    return host.write(DOMAIN_RESET, 1 << toe_host.DOMAINS.index(domain))


def reset_bridge(host):
    host.transport.write(toe_host.write_command(DOMAIN_RESET, 1 << toe_host.DOMAINS.index("usb")))
    return recover(host)


def recover(host, quiet=100e-6):
    """Resynchronize after a usb reset, a stopped usb_clk or a lost place in the stream.

    A cut reply cannot be told from whole ones, so every byte that has come
    by the end of the quiet time is dropped and returned, and the reply
    parser starts again with no command waiting.
    """
    host.resynchronize()
    pause(host, quiet)
    dropped = bytearray()
    while True:
        data = host.transport.read(4096)
        if not data:
            break
        dropped += data
    host.parser = toe_host.ReplyParser()
    return bytes(dropped)
