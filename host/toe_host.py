import struct

# COMMANDS
NOP = 0x00
WRITE = 0x01
READ = 0x02
BLOCK = 0x03
PORT = 0x04

REPLY_OF = {WRITE: 0x81, READ: 0x82, BLOCK: 0x83, PORT: 0x84}
UNKNOWN_REPLY = 0xFF
TRUNCATED_REPLY = 0xFE

# STATUS
DONE = 0
IN_RESET = 1
BUSY = 2
NO_REGISTER = 3
UNKNOWN_COMMAND = 4
TRUNCATED = 5

STATUS_NAMES = {DONE: "done", IN_RESET: "domain in reset", BUSY: "busy", NO_REGISTER: "no register",
                UNKNOWN_COMMAND: "unknown command", TRUNCATED: "truncated command"}

# REGISTERS
IDENTITY = 0x000
DOMAIN_STATUS = 0x004
DOMAIN_RESET = 0x008
BRIDGE_ERRORS = 0x00C
STATUS = 0x020
STICKY = 0x024
LIMITS = 0x028
SEQUENCE_START = 0x02C
COUNT_CLEAR = 0x07C
COUNTER_ID = 0x080
COUNTER_LOW = 0x084
COUNTER_HIGH = 0x088
COUNTER_ACCESS = 0x08C
CANCEL_COUNT = 0x090
REMOVED_COUNT = 0x094
HOLD_STEP_COUNT = 0x098
LATENCY_CONTROL = 0x0A0
LATENCY_MAXIMUM = 0x0A4
LATENCY_SAMPLES = 0x0A8
LATENCY_OUT_OF_RANGE = 0x0AC
HISTOGRAM = 0x100
HISTOGRAM_BINS = 32

TRACE_CONTROL = 0x200
TRACE_STATUS = 0x204
TRACE_STORE_MASK = 0x208
TRACE_TRIGGER_MASK = 0x20C
TRACE_TRIGGER_COUNTER = 0x210
TRACE_COUNTER_MASK = 0x214
TRACE_OCCURRENCE = 0x218
TRACE_PRE_DEPTH = 0x21C
TRACE_POST_DEPTH = 0x220
TRACE_TIME_LOW = 0x224
TRACE_TIME_HIGH = 0x228
TRACE_BANK_ENTRIES = 0x230
TRACE_BANK_LOST = 0x240
TRACE_POSITION = 0x250
TRACE_DATA = 0x254
TRACE_WORDS = 5

IDENTITY_VALUE = 0x544F4501
DOMAINS = ("ref", "eng", "mem", "tx", "rx", "usb")


class ProtocolError(Exception):
    """A reply that the contract does not allow, or a reply cut short."""


class Truncated(ProtocolError):
    """The byte stream ended inside a reply."""


def write_command(address, value):
    return struct.pack("<BHI", WRITE, address, value & 0xFFFFFFFF)


def read_command(address):
    return struct.pack("<BH", READ, address)


def block_command(address, count, same_address=False):
    if not 1 <= count <= 65536:
        raise ValueError("a block read takes 1 to 65,536 words")
    return struct.pack("<BHH", PORT if same_address else BLOCK, address, count & 0xFFFF)


LENGTH = {NOP: 1, WRITE: 7, READ: 3, BLOCK: 5, PORT: 5}


def expected_reply(command):
    """Reply code and data words a command gets, or None for no reply.

    A command shorter than its length is one the host cut on purpose, which
    the bridge answers as truncated.
    """
    code = command[0]
    if code not in LENGTH:
        return UNKNOWN_REPLY, 0
    if len(command) < LENGTH[code]:
        return TRUNCATED_REPLY, 0
    if code == NOP:
        return None
    if code in (BLOCK, PORT):
        count = struct.unpack_from("<H", command, 3)[0]
        return REPLY_OF[code], count or 65536
    return REPLY_OF[code], 1 if code == READ else 0


def split_commands(data):
    """Whole commands of a byte string, the last one possibly cut."""
    commands = []
    index = 0
    while index < len(data):
        length = LENGTH.get(data[index], 1)
        commands.append(bytes(data[index:index + length]))
        index += length
    return commands


class Reply:
    def __init__(self, code, data, status, echo=None):
        self.code = code
        self.data = data
        self.status = status
        self.echo = echo                  # command byte of an unknown or truncated command

    @property
    def value(self):
        return self.data[0] if self.data else None

    def __repr__(self):
        extra = " command %02x" % self.echo if self.echo is not None else ""
        return "Reply(%02x, %d words, status %d%s)" % (self.code, len(self.data), self.status, extra)


class ReplyParser:
    """Cuts a byte stream into replies, given the commands sent in order.

    A reply 0xFE or 0xFF names its command byte and stands for the oldest
    command still waiting, which the bridge dropped or did not know.
    """

    def __init__(self):
        self.pending = []
        self.buffer = bytearray()

    def sent(self, command):
        if expected_reply(command) is not None:
            self.pending.append(command)

    def feed(self, data):
        self.buffer.extend(data)

    def next(self):
        """The next whole reply, None when more bytes are needed."""
        if not self.buffer:
            return None
        if not self.pending:
            raise ProtocolError("reply byte %02x with no command waiting" % self.buffer[0])
        code = self.buffer[0]
        command = self.pending[0]
        wanted, words = expected_reply(command)
        if code != wanted:
            raise ProtocolError("reply byte %02x to command %s, %02x expected" % (code, command.hex(), wanted))
        size = 3 if code in (UNKNOWN_REPLY, TRUNCATED_REPLY) else 2 + 4 * words
        if len(self.buffer) < size:
            return None
        if code in (UNKNOWN_REPLY, TRUNCATED_REPLY):
            echo, status = self.buffer[1], self.buffer[2]
            expected = UNKNOWN_COMMAND if code == UNKNOWN_REPLY else TRUNCATED
            if echo != command[0] or status != expected:
                raise ProtocolError("reply %s to command %s" % (self.buffer[:3].hex(), command.hex()))
            reply = Reply(code, [], status, echo)
        else:
            data = list(struct.unpack_from("<%dI" % words, self.buffer, 1))
            status = self.buffer[size - 1]
            if status not in STATUS_NAMES or status >= UNKNOWN_COMMAND:
                raise ProtocolError("status byte %d in reply %02x" % (status, code))
            if status != DONE and any(data[-1:]):
                raise ProtocolError("block reply ended with status %d but its last word is not zero" % status)
            reply = Reply(code, data, status)
        self.pending.pop(0)
        del self.buffer[:size]
        return reply

    def finish(self):
        """Every reply of a finished stream; raises Truncated on a partial one."""
        replies = []
        while True:
            reply = self.next()
            if reply is None:
                break
            replies.append(reply)
        if self.buffer:
            raise Truncated("%d bytes of an unfinished reply: %s" % (len(self.buffer), self.buffer.hex()))
        return replies


class Host:
    """Register access through a transport with write(bytes) and read(n)."""

    def __init__(self, transport):
        self.transport = transport
        self.parser = ReplyParser()

    def command(self, data):
        self.transport.write(bytes(data))
        self.parser.sent(bytes(data))
        if expected_reply(data) is None:
            return None
        while True:
            reply = self.parser.next()
            if reply is not None:
                return reply
            wanted = self._missing()
            data_in = self.transport.read(wanted)
            if not data_in:
                raise Truncated("the transport ended inside a reply")
            self.parser.feed(data_in)

    def _missing(self):
        buffer = self.parser.buffer
        code, words = expected_reply(self.parser.pending[0])
        size = 3 if code in (UNKNOWN_REPLY, TRUNCATED_REPLY) else 2 + 4 * words
        return max(1, size - len(buffer))

    def write(self, address, value):
        return self.command(write_command(address, value)).status

    def read(self, address):
        reply = self.command(read_command(address))
        return reply.value, reply.status

    def read_block(self, address, count):
        reply = self.command(block_command(address, count))
        return reply.data, reply.status

    def read_port(self, address, count):
        reply = self.command(block_command(address, count, same_address=True))
        return reply.data, reply.status

    def resynchronize(self):
        """Seven no-operation bytes end any partial command."""
        self.transport.write(bytes(7))

    def read_trace_bank(self, bank, count):
        status = self.write(TRACE_POSITION, bank << 16)
        if status != DONE:
            return [], status
        words, status = self.read_port(TRACE_DATA, TRACE_WORDS * count)
        return decode_trace_words(words), status

    def read_histogram(self):
        words, status = self.read_block(HISTOGRAM, HISTOGRAM_BINS)
        return words, status


# ENGINE MESSAGES
# One-word messages of the companion board's link, as 64-bit integers.
OP_COMPLETION = 0x9
OP_CANCELLED = 0xB
OP_CANCEL = 0xC
COUNTERS = 8192
REMOVED_LIMIT = 3072                    # pending commands of one slice


def opcode(word):
    return (word >> 60) & 0xF


def cancel_word(counter, tag):
    if not 0 <= counter < COUNTERS:
        raise ValueError("counter ID %d is not in 0 to %d" % (counter, COUNTERS - 1))
    if not 0 <= tag <= 0xFFFF:
        raise ValueError("tag %d does not fit 16 bits" % tag)
    return OP_CANCEL << 60 | tag << 32 | counter


class Cancelled:
    def __init__(self, tag, counter, removed):
        self.tag = tag
        self.counter = counter
        self.removed = removed

    def __repr__(self):
        return "Cancelled(tag %d, counter %d, %d removed)" % (self.tag, self.counter, self.removed)


def parse_cancelled(word):
    if opcode(word) != OP_CANCELLED:
        raise ProtocolError("word %016x is not a CANCELLED" % word)
    removed = (word >> 16) & 0xFFF
    if removed > REMOVED_LIMIT:
        raise ProtocolError("CANCELLED reports %d commands removed, more than a slice holds" % removed)
    return Cancelled((word >> 32) & 0xFFFF, word & 0x1FFF, removed)


# TRACE ENTRIES
TRACE_KIND_NAMES = {0x1: "POST", 0x2: "PROBE", 0x3: "READ", 0x4: "WRITE", 0x5: "APPEND", 0x6: "WALK",
                    0x7: "REFILL", 0x8: "REJECT", 0x9: "RELEASE", 0xA: "CANCEL", 0xB: "RECLAIM", 0xE: "LOST"}
TRACE_FIELDS = (("kind", 0, 4), ("detail", 4, 4), ("local", 8, 11), ("value", 19, 64),
                ("sequence", 83, 24), ("handle", 107, 14), ("timestamp", 121, 23))


class TraceEntry:
    def __init__(self, bits):
        self.bits = bits
        for name, low, width in TRACE_FIELDS:
            setattr(self, name, (bits >> low) & ((1 << width) - 1))

    def counter(self, bank):
        return (self.local << 2) | bank

    @property
    def name(self):
        return TRACE_KIND_NAMES.get(self.kind, "kind %x" % self.kind)

    def __repr__(self):
        return "TraceEntry(%s detail %x local %d value %x sequence %06x handle %d time %d)" % (
            self.name, self.detail, self.local, self.value, self.sequence, self.handle, self.timestamp)


def decode_trace_words(words):
    if len(words) % TRACE_WORDS:
        raise ProtocolError("%d trace words, not a whole number of entries" % len(words))
    entries = []
    for start in range(0, len(words), TRACE_WORDS):
        chunk = words[start:start + TRACE_WORDS]
        bits = sum(word << (32 * index) for index, word in enumerate(chunk[:4])) | ((chunk[4] & 0xFFFF) << 128)
        entries.append(TraceEntry(bits))
    return entries


def bank_entries(word):
    """Entries held and the index of the first entry after the trigger."""
    return word & 0x3FF, (word >> 16) & 0x3FF


# LATENCY HISTOGRAM
def histogram_bin(cycles, shift):
    return min(cycles >> shift, HISTOGRAM_BINS - 1)


def histogram_of(latencies, shift):
    bins = [0] * HISTOGRAM_BINS
    for cycles in latencies:
        bins[histogram_bin(cycles, shift)] += 1
    return bins
