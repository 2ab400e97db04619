import os
import struct
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import toe_host  # noqa: E402
from toe_host import (DONE, NO_REGISTER, TRUNCATED, UNKNOWN_COMMAND, Host, ProtocolError, ReplyParser,  # noqa: E402
                      Truncated)


class FakeBridge:
    """The bridge's byte protocol over a register dictionary, for the host alone."""

    def __init__(self, registers=None, cut=None, corrupt=None):
        self.registers = dict(registers or {})
        self.incoming = bytearray()
        self.outgoing = bytearray()
        self.cut = cut                   # drop the reply stream after this many bytes
        self.corrupt = corrupt           # (offset, byte) written over the reply stream
        self.sent = 0

    def write(self, data):
        self.incoming.extend(data)
        self.parse()

    def read(self, count):
        if self.cut is not None:
            count = min(count, max(0, self.cut - self.sent))
        data = bytes(self.outgoing[:count])
        del self.outgoing[:count]
        if self.corrupt and self.sent <= self.corrupt[0] < self.sent + len(data):
            data = bytearray(data)
            data[self.corrupt[0] - self.sent] = self.corrupt[1]
            data = bytes(data)
        self.sent += len(data)
        return data

    def access(self, address):
        return self.registers.get(address)

    def parse(self):
        while self.incoming:
            code = self.incoming[0]
            if code == 0x00:
                del self.incoming[:1]
            elif code == 0x01 and len(self.incoming) >= 7:
                address, value = struct.unpack_from("<HI", self.incoming, 1)
                status = DONE if address in self.registers else NO_REGISTER
                if status == DONE:
                    self.registers[address] = value
                self.outgoing += bytes([0x81, status])
                del self.incoming[:7]
            elif code == 0x02 and len(self.incoming) >= 3:
                address = struct.unpack_from("<H", self.incoming, 1)[0]
                value = self.access(address)
                self.outgoing += struct.pack("<BIB", 0x82, value or 0, DONE if value is not None else NO_REGISTER)
                del self.incoming[:3]
            elif code in (0x03, 0x04) and len(self.incoming) >= 5:
                address, count = struct.unpack_from("<HH", self.incoming, 1)
                words, status = [], DONE
                for index in range(count or 65536):
                    value = self.access(address + (4 * index if code == 0x03 else 0))
                    if value is None and status == DONE:
                        status = NO_REGISTER
                    words.append(value if status == DONE else 0)
                self.outgoing += struct.pack("<B%dIB" % len(words), 0x80 | code, *words, status)
                del self.incoming[:5]
            elif code > 0x04:
                self.outgoing += bytes([0xFF, code, UNKNOWN_COMMAND])
                del self.incoming[:1]
            else:
                break

    def time_out(self):
        """No byte for 68 us: the partial command is dropped."""
        if self.incoming:
            self.outgoing += bytes([0xFE, self.incoming[0], TRUNCATED])
            self.incoming.clear()


def test_command_bytes():
    assert toe_host.write_command(0x028, 0x00100005) == bytes([0x01, 0x28, 0x00, 0x05, 0x00, 0x10, 0x00])
    assert toe_host.read_command(0x254) == bytes([0x02, 0x54, 0x02])
    assert toe_host.block_command(0x100, 32) == bytes([0x03, 0x00, 0x01, 0x20, 0x00])
    assert toe_host.block_command(0x254, 65536, same_address=True) == bytes([0x04, 0x54, 0x02, 0x00, 0x00])
    with pytest.raises(ValueError):
        toe_host.block_command(0x100, 0)


def test_expected_replies():
    assert toe_host.expected_reply(bytes([0x00])) is None
    assert toe_host.expected_reply(toe_host.block_command(0x100, 65536)) == (0x83, 65536)
    assert toe_host.expected_reply(bytes([0x01, 0x28])) == (0xFE, 0)
    assert toe_host.expected_reply(bytes([0x37])) == (0xFF, 0)
    assert toe_host.split_commands(bytes([0, 2, 4, 0, 0x55, 1, 2])) == [b"\x00", b"\x02\x04\x00", b"\x55",
                                                                         b"\x01\x02"]


def test_register_access():
    bridge = FakeBridge({0x000: toe_host.IDENTITY_VALUE, 0x028: 0x00100005})
    host = Host(bridge)
    assert host.read(0x000) == (toe_host.IDENTITY_VALUE, DONE)
    assert host.write(0x028, 0x00200007) == DONE
    assert host.read(0x028) == (0x00200007, DONE)
    assert host.read(0x030) == (0, NO_REGISTER)
    assert host.write(0x030, 1) == NO_REGISTER


def test_block_reads_stop_at_the_first_failing_word():
    bridge = FakeBridge({0x100 + 4 * index: index + 1 for index in range(3)})
    host = Host(bridge)
    assert host.read_block(0x100, 3) == ([1, 2, 3], DONE)
    assert host.read_block(0x100, 5) == ([1, 2, 3, 0, 0], NO_REGISTER)
    assert host.read_port(0x104, 4) == ([2, 2, 2, 2], DONE)


def test_unknown_and_truncated_commands():
    bridge = FakeBridge({0x000: 1})
    host = Host(bridge)
    reply = host.command(bytes([0x55]))
    assert (reply.code, reply.echo, reply.status) == (0xFF, 0x55, UNKNOWN_COMMAND)
    bridge.write(bytes([0x01, 0x00]))
    host.parser.sent(bytes([0x01, 0x00]))
    bridge.time_out()
    host.parser.feed(bridge.read(3))
    reply = host.parser.next()
    assert (reply.code, reply.echo, reply.status) == (0xFE, 0x01, TRUNCATED)
    assert host.read(0x000) == (1, DONE)


def test_malformed_reply_is_an_error():
    bridge = FakeBridge({0x000: 1}, corrupt=(0, 0x81))
    with pytest.raises(ProtocolError):
        Host(bridge).read(0x000)


def test_bad_status_is_an_error():
    parser = ReplyParser()
    parser.sent(toe_host.write_command(0x028, 1))
    parser.feed(bytes([0x81, 7]))
    with pytest.raises(ProtocolError):
        parser.next()


def test_reply_to_nothing_is_an_error():
    parser = ReplyParser()
    parser.feed(bytes([0x81, 0]))
    with pytest.raises(ProtocolError):
        parser.next()


def test_truncated_reply_is_an_error():
    bridge = FakeBridge({0x000: 1}, cut=4)
    with pytest.raises(Truncated):
        Host(bridge).read(0x000)
    parser = ReplyParser()
    parser.sent(toe_host.read_command(0x000))
    parser.feed(bytes([0x82, 1, 0, 0]))
    with pytest.raises(Truncated):
        parser.finish()


def test_trace_entry_fields():
    bits = (0x2 | 0x9 << 4 | 0x155 << 8 | 0x0123456789ABCDEF << 19 | 0xABCDEF << 83 | 0x1FFF << 107
            | 0x7FFFFF << 121)
    words = [(bits >> (32 * index)) & 0xFFFFFFFF for index in range(5)]
    [entry] = toe_host.decode_trace_words(words)
    assert (entry.kind, entry.detail, entry.local, entry.value) == (0x2, 0x9, 0x155, 0x0123456789ABCDEF)
    assert (entry.sequence, entry.handle, entry.timestamp) == (0xABCDEF, 0x1FFF, 0x7FFFFF)
    assert entry.counter(3) == (0x155 << 2) | 3
    with pytest.raises(ProtocolError):
        toe_host.decode_trace_words(words[:4])


def test_trace_bank_readout():
    words = [index for index in range(10)]
    bridge = FakeBridge({toe_host.TRACE_POSITION: 0})
    position = iter(words)
    bridge.access = lambda address: next(position) if address == toe_host.TRACE_DATA else None
    bridge.registers[toe_host.TRACE_DATA] = 0
    entries, status = Host(bridge).read_trace_bank(2, 2)
    assert status == DONE and len(entries) == 2
    assert bridge.registers[toe_host.TRACE_POSITION] == 2 << 16
    assert entries[1].kind == 5 and entries[1].bits & 0xFFFFFFFF == 5


def test_histogram():
    assert toe_host.histogram_bin(7, 2) == 1
    assert toe_host.histogram_bin(124, 2) == 31
    assert toe_host.histogram_bin(10000, 0) == 31
    assert toe_host.histogram_of([0, 3, 4, 200], 2) == [2, 1] + [0] * 29 + [1]


def test_cancel_word():
    word = toe_host.cancel_word(0x1ABC, 0xBEEF)
    assert word == 0xC000BEEF00001ABC
    assert toe_host.opcode(word) == toe_host.OP_CANCEL
    for counter, tag in ((8192, 0), (-1, 0), (0, 0x10000)):
        with pytest.raises(ValueError):
            toe_host.cancel_word(counter, tag)


def test_cancelled_fields():
    reply = toe_host.parse_cancelled(0xB000BEEF0C001ABC)
    assert (reply.tag, reply.counter, reply.removed) == (0xBEEF, 0x1ABC, 3072)
    assert toe_host.parse_cancelled(0xB000000100000005).removed == 0
    with pytest.raises(ProtocolError):
        toe_host.parse_cancelled(0x9000BEEF00001ABC)
    with pytest.raises(ProtocolError):
        toe_host.parse_cancelled(0xB000BEEF0C011ABC)


def test_cancel_and_reclaim_entries_are_named():
    for kind, name in ((0xA, "CANCEL"), (0xB, "RECLAIM"), (0x9, "RELEASE"), (0xC, "kind c")):
        [entry] = toe_host.decode_trace_words([kind, 0, 0, 0, 0])
        assert entry.name == name
        assert repr(entry).startswith("TraceEntry(" + name)
