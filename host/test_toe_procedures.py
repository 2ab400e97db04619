import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import toe_host  # noqa: E402
import toe_procedures as procedures  # noqa: E402
from test_toe_host import FakeBridge  # noqa: E402


class RegisterFile(dict):
    """Registers with the few side effects the procedures depend on."""

    def __init__(self, values, reads_until_done=2):
        super().__init__(values)
        self.counters = {}
        self.reads_until_done = reads_until_done
        self.busy_reads = 0
        self.writes = []

    def __setitem__(self, address, value):
        self.writes.append((address, value))
        if address == toe_host.COUNTER_ACCESS:
            if self.busy_reads:
                return
            counter = dict.get(self, toe_host.COUNTER_ID, 0)
            if value == procedures.COUNTER_WRITE:
                self.counters[counter] = dict.get(self, toe_host.COUNTER_LOW) | dict.get(self,
                                                                                          toe_host.COUNTER_HIGH) << 32
            if value in (procedures.COUNTER_READ, procedures.COUNTER_WRITE):
                self.busy_reads = self.reads_until_done
                self.reply = self.counters.get(counter, 0)
            return
        if address == toe_host.COUNT_CLEAR:
            for name in procedures.COUNT_NAMES + procedures.CANCEL_COUNT_NAMES:
                dict.__setitem__(self, procedures.count_address(name), 0)
            return
        dict.__setitem__(self, address, value)

    def get(self, address, default=None):
        if address == toe_host.COUNTER_ACCESS:
            if self.busy_reads:
                self.busy_reads -= 1
                if not self.busy_reads:
                    dict.__setitem__(self, toe_host.COUNTER_LOW, self.reply & 0xFFFFFFFF)
                    dict.__setitem__(self, toe_host.COUNTER_HIGH, self.reply >> 32)
                return 1
            return 2
        return dict.get(self, address, default)


class ClockedBridge(FakeBridge):
    def __init__(self, registers):
        super().__init__()
        self.registers = registers
        self.slept = []

    def sleep(self, seconds):
        self.slept.append(seconds)


def board(values=None, **options):
    registers = RegisterFile({toe_host.STATUS: 0, toe_host.COUNT_CLEAR: 0, toe_host.COUNTER_ACCESS: 0,
                              toe_host.COUNTER_ID: 0, toe_host.COUNTER_LOW: 0, toe_host.COUNTER_HIGH: 0,
                              toe_host.LIMITS: 0x00100005, **(values or {})}, **options)
    bridge = ClockedBridge(registers)
    return toe_host.Host(bridge), bridge, registers


def test_wait_for_sleeps_on_the_transport_and_gives_up():
    host, bridge, registers = board({toe_host.STATUS: 0x0F})
    assert procedures.wait_for(host, toe_host.STATUS, procedures.RUNNING, procedures.RUNNING) == 0x0F
    assert bridge.slept == []
    registers[toe_host.STATUS] = 0x0E
    with pytest.raises(procedures.Timeout):
        procedures.wait_for(host, toe_host.STATUS, procedures.LINK_UP, procedures.LINK_UP, tries=3,
                            interval=5e-6)
    assert bridge.slept == [5e-6] * 3


def test_wait_for_skips_accesses_that_end_in_error():
    host, bridge, registers = board()
    with pytest.raises(procedures.Timeout):
        procedures.wait_for(host, 0x030, 0, 0, tries=2)


def test_limits():
    host, _, registers = board()
    assert procedures.read_limits(host) == (5, 16)
    assert procedures.write_limits(host, 4, 1024) == (4, 1024)
    assert dict.get(registers, toe_host.LIMITS) == 0x04000004


def test_counter_write_then_read():
    host, bridge, registers = board()
    assert procedures.write_counter(host, 9, 1000 + (7 << 32)) == 1000 + (7 << 32)
    assert procedures.read_counter(host, 9) == 1000 + (7 << 32)
    assert (toe_host.COUNTER_ID, 9) in registers.writes
    assert (toe_host.COUNTER_ACCESS, procedures.COUNTER_WRITE) in registers.writes
    assert procedures.read_counter(host, 10) == 0


def test_counter_access_that_never_finishes_times_out():
    host, _, _ = board(reads_until_done=50)
    with pytest.raises(procedures.Timeout):
        procedures.read_counter(host, 3)


def test_access_error_names_the_status():
    host, _, _ = board()
    with pytest.raises(procedures.AccessError) as error:
        procedures.read(host, 0x030)
    assert error.value.status == toe_host.NO_REGISTER and "no register" in str(error.value)


def test_counts_by_name_and_clear():
    values = {procedures.COUNTS + 4 * index: index + 1 for index in range(len(procedures.COUNT_NAMES))}
    values.update({toe_host.CANCEL_COUNT: 11, toe_host.REMOVED_COUNT: 70000, toe_host.HOLD_STEP_COUNT: 13})
    host, _, _ = board(values)
    counts = procedures.read_counts(host)
    assert counts["inc"] == 1 and counts["release"] == 4 and counts["fanout_limit"] == 6
    assert counts["link_losses"] == 8 and counts["framing_errors"] == 10
    assert (counts["cancel"], counts["removed"], counts["hold_steps"]) == (11, 70000, 13)
    assert procedures.count_address("release") == 0x04C and procedures.count_address("retrains") == 0x060
    assert procedures.count_address("cancel") == 0x090 and procedures.count_address("hold_steps") == 0x098
    assert procedures.wait_for_count(host, "removed", 70000) == 70000
    assert procedures.wait_for_count(host, "post", 2) == 2
    procedures.clear_counts(host)
    assert set(procedures.read_counts(host).values()) == {0}


def test_arm_trace_writes_masks_and_depths():
    trace = {address: 0 for address in range(0x200, 0x224, 4)}
    host, _, registers = board(trace)
    procedures.arm_trace(host, ["release"], counter=33, counter_mask=0x1FFF, pre=8, post=8, store=["post", "release"])
    assert registers.writes[-1] == (toe_host.TRACE_CONTROL, 1)
    assert dict.get(registers, toe_host.TRACE_TRIGGER_MASK) == 0x200
    assert dict.get(registers, toe_host.TRACE_STORE_MASK) == 0x202
    assert dict.get(registers, toe_host.TRACE_TRIGGER_COUNTER) == 33
    assert dict.get(registers, toe_host.TRACE_PRE_DEPTH) == 8


def entry_words(kind, local, timestamp):
    bits = kind | local << 8 | timestamp << 121
    return [(bits >> (32 * index)) & 0xFFFFFFFF for index in range(5)]


def test_capture_readout_and_whole_timestamps():
    # bank 1 holds three entries, the trigger is the second; the trigger time
    # is just past a wrap of the 23-bit stamp
    trigger_time = (5 << 23) + 2
    words = (entry_words(0x2, 8, (1 << 23) - 3) + entry_words(0x9, 8, 2) + entry_words(0x2, 9, 6))
    host, bridge, registers = board({toe_host.TRACE_STATUS: 0x3 | 1 << 2,
                                     toe_host.TRACE_TIME_LOW: trigger_time & 0xFFFFFFFF,
                                     toe_host.TRACE_TIME_HIGH: trigger_time >> 32,
                                     toe_host.TRACE_POSITION: 0, toe_host.TRACE_DATA: 0,
                                     **{toe_host.TRACE_BANK_ENTRIES + 4 * bank: 0 for bank in range(4)},
                                     **{toe_host.TRACE_BANK_LOST + 4 * bank: 0 for bank in range(4)}})
    dict.__setitem__(registers, toe_host.TRACE_BANK_ENTRIES + 4, 3 | 1 << 16)
    data = iter(words)
    plain = bridge.access
    bridge.access = lambda address: next(data) if address == toe_host.TRACE_DATA else plain(address)
    capture = procedures.read_capture(host)
    assert (capture.state, capture.trigger_bank, capture.trigger_time) == ("done", 1, trigger_time)
    bank = capture.banks[1]
    assert [entry.kind for entry in bank.entries] == [0x2, 0x9, 0x2]
    assert capture.trigger_entry().counter(1) == 33
    assert bank.times == [trigger_time - 5, trigger_time, trigger_time + 4]
    assert all(not other.entries for index, other in enumerate(capture.banks) if index != 1)


def test_latency_clear_and_read():
    values = {toe_host.LATENCY_CONTROL: 2, toe_host.LATENCY_MAXIMUM: 41, toe_host.LATENCY_SAMPLES: 8,
              toe_host.LATENCY_OUT_OF_RANGE: 0,
              **{toe_host.HISTOGRAM + 4 * index: (8 if index == 9 else 0) for index in range(32)}}
    host, _, registers = board(values)
    procedures.clear_latency(host, shift=3)
    assert registers.writes[-1] == (toe_host.LATENCY_CONTROL, 0x80000003)
    dict.__setitem__(registers, toe_host.LATENCY_CONTROL, 2)
    latency = procedures.read_latency(host)
    assert (latency["maximum"], latency["samples"], latency["shift"]) == (41, 8, 2)
    assert sum(latency["histogram"]) == 8 and latency["histogram"][9] == 8


def test_domain_reset_bits():
    host, _, registers = board({toe_host.DOMAIN_RESET: 0})
    assert procedures.reset_domain(host, "tx") == toe_host.DONE
    assert registers.writes[-1] == (toe_host.DOMAIN_RESET, 0x08)
    procedures.reset_domain(host, "eng")
    assert registers.writes[-1] == (toe_host.DOMAIN_RESET, 0x02)
    with pytest.raises(ValueError):
        procedures.reset_domain(host, "usb")


def test_recover_drops_a_cut_reply_and_starts_a_new_parser():
    host, bridge, _ = board({toe_host.IDENTITY: toe_host.IDENTITY_VALUE})
    host.parser.sent(toe_host.read_command(toe_host.IDENTITY))
    bridge.outgoing += bytes([0x82, 0x01, 0x45])
    dropped = procedures.recover(host)
    assert dropped == bytes([0x82, 0x01, 0x45])
    assert bridge.slept == [100e-6]
    assert bridge.incoming == b""
    assert host.parser.pending == []
    assert host.read(toe_host.IDENTITY) == (toe_host.IDENTITY_VALUE, toe_host.DONE)


def test_bridge_reset_drops_whatever_came_back():
    host, bridge, registers = board({toe_host.DOMAIN_RESET: 0, toe_host.IDENTITY: toe_host.IDENTITY_VALUE})
    assert procedures.reset_bridge(host) == bytes([0x81, toe_host.DONE])
    assert registers.writes[-1] == (toe_host.DOMAIN_RESET, 0x20)
    assert host.read(toe_host.IDENTITY) == (toe_host.IDENTITY_VALUE, toe_host.DONE)


class FakeLink:
    """The companion board's side of the link: messages sent, and messages to hand back in order."""

    def __init__(self, incoming):
        self.incoming = list(incoming)
        self.sent = []

    def send(self, words):
        self.sent.append(list(words))

    def receive(self):
        return self.incoming.pop(0) if self.incoming else None


def test_cancel_returns_the_removed_count_and_keeps_other_messages():
    completion = [0x9000000700000021]
    other_cancel = [0xB000000500030021]
    release = [0x8000000300000021, 4, 0, 0]
    link = FakeLink([completion, None, other_cancel, release, [0xB000000600020021]])
    removed, others = procedures.cancel(link, 33, 6)
    assert link.sent == [[0xC000000600000021]]
    assert removed == 2
    assert others == [completion, other_cancel, release]


def test_cancel_without_reply_times_out():
    with pytest.raises(procedures.Timeout):
        procedures.cancel(FakeLink([[0x9000000700000021]]), 33, 6, tries=5)


def test_trace_masks_name_cancel_and_reclaim():
    assert procedures.kind_mask(["cancel"]) == 0x400
    assert procedures.kind_mask(["reclaim", "release"]) == 0xA00
