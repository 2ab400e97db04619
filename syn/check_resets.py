#!/usr/bin/env python3
"""Check that no register kept across a domain reset can take, on its clock, a value that the reset clears asynchronously."""
import argparse
import collections
import functools
import json
import pathlib
import re
import subprocess
import sys
import time

# IMAGE
# Each domain: a register that its reset clears (the reset net is the flop
# that drives that register's clear), the clock, the nets allowed to clear the
# reset net at once because the clock is then unusable (a loss of PLL lock),
# and the registers that keep their values across the reset (the survivors
# column of the specification's reset table). Pin registers of the clock are
# kept as well, because the far side sees them. A clock that comes from a
# CLKDIVF may also be cleared at once by a flop that can rise only after the
# divider's RST has been high for two cycles, because RST holds the clock low.
IMAGE_DOMAINS = [
    ("ref", "usb_monitor.toggle_sync.meta", "ref_clk", [],
     [r"resets\.g_domain\[\d\]\..*", r"resets\.(usb_pending|g_request\[\d\]\..*)"]),
    ("eng", "regs.level_meta", "eng_clk", ["resets.lock_held"],
     [r"regs\.(cfg_fanout_limit|cfg_chain_limit|sequence_start)",
      r"link\.core\.ctrl\.(session|try_number)",
      r"usb\.logic_core\.crossing\.(eng_state|bus_valid|issued|kept_access|committed|eng_read_data|eng_status)"]),
    ("mem", "store.u_core.u_sdram.stopped", "mem_clk", ["resets.lock_held"],
     [r"store\.u_core\.u_sdram\.(request_issue|request_issue_gray|request_retire|write_issue|write_retire"
      r"|retire_gray_q|retire_gray|return_gray_q|return_gray|power_up_done)",
      r"store\.u_core\.return_memory \(LUT RAM write port\)"]),
    ("tx", "link.core.tx_word.phase", "tx_sclk", [], []),
    ("rx", "link.core.rx_word.aligned", "rx_sclk", [],
     [r"link\.core\.rx_word\.(write_address|commit_address|held_address|commit_count|commit_gray"
      r"|commit_words|held_length|commit_next|ram_write)",
      r"link\.core\.rx_ram\..* \(block RAM (port A|write port)\)"]),
    ("usb", "usb.logic_core.crossing.request", "usb_clk", [],
     [r"usb\.logic_core\.crossing\.(held_write|held_address|held_data|bus_write|bus_addr|bus_wdata)"]),
]
IMAGE_CLOCKS = [
    ("ref_clk", "clk_25m"),
    ("eng_clk", "eng_clk"),
    ("mem_clk", "mem_clk"),
    ("tx_sclk", "link.tx_sclk"),
    ("rx_sclk", "link.rx_sclk"),
    ("usb_clk", "usb_clk"),
]
IMAGE_EDGE_CLOCKS = [("tx_eclk", "link.tx_phy.eclk"), ("rx_eclk", "link.rx_phy.eclk")]

# SELF-TEST
# (case, expected exit code, register that must be named in the findings,
# domains and clocks when not those of the eng cases)
SELF_TEST_DOMAINS = [("eng", "write_q", "eng_clk", [], [r"limit"])]
SELF_TEST_CLOCKS = [("eng_clk", "eng_clk")]
GEARED_DOMAINS = [("rx", "write_q", "sclk", [], [r"limit"])]
GEARED_CLOCKS = [("sclk", "sclk"), ("ref_clk", "ref_clk")]
SELF_TEST_CASES = [
    ("reset_check_async", 1, "limit", None),
    ("reset_check_unblocked", 1, "limit", None),
    ("reset_check_chain", 1, "limit", None),
    ("reset_check_sync", 0, None, None),
    ("reset_check_gated", 0, None, (GEARED_DOMAINS, GEARED_CLOCKS)),
    ("reset_check_declared", 1, "limit", (GEARED_DOMAINS, GEARED_CLOCKS)),
    ("reset_check_held_once", 1, "limit", (GEARED_DOMAINS, GEARED_CLOCKS)),
]

AUTO_NAME = re.compile(r"\$|_(TRELLIS_FF|TRELLIS_DPR16X4|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|PDPW16KD)_")


class CheckError(Exception):
    pass


class Sequential:
    def __init__(self, cell, kind, clock, source=""):
        self.cell = cell
        self.kind = kind
        self.clock = clock
        self.source = source    # RTL file and line
        self.data = []          # (pin, bit) sampled on the clock, synchronous resets included
        self.clears = []        # (pin, bit) asynchronous clear or set
        self.outputs = []       # (pin, bit)


def pins(connections, pattern):
    return [(pin, bit) for pin, bits in connections.items() if re.fullmatch(pattern, pin)
            for bit in bits if not isinstance(bit, str)]


def cell_model(name, cell):
    """Return (combinational arcs, sequential elements, unclocked outputs) of one cell."""
    kind = cell["type"]
    parameters = cell.get("parameters", {})
    connections = cell["connections"]

    def clock_of(pin):
        bits = connections.get(pin, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    # COMBINATIONAL
    arcs = {
        "LUT4": {"Z": ["A", "B", "C", "D"]},
        "CCU2C": {out: ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"] for out in ("S0", "S1", "COUT")},
        "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
        "L6MUX21": {"Z": ["D0", "D1", "SD"]},
        "INV": {"Z": ["A"]},
        "$_TBUF_": {"Y": ["A", "E"]},
        "DELAYG": {"Z": ["A"]},
    }
    if kind in arcs:
        return arcs[kind], [], set()
    if kind == "$scopeinfo":
        return {}, [], set()

    # FLIP-FLOP
    if kind == "TRELLIS_FF":
        places = [place for place in cell.get("attributes", {}).get("src", "").split("|") if "/yosys/" not in place]
        source = re.sub(r"\.\d+(-\d+\.\d+)?$", "", places[0]) if places else ""
        flop = Sequential(name, "flop", clock_of("CLK"), source)
        flop.outputs = pins(connections, "Q")
        flop.data = pins(connections, "DI|M")
        if parameters.get("CEMUX", "CE").strip() not in ("0", "1"):
            flop.data += pins(connections, "CE")
        reset = pins(connections, "LSR")
        if parameters.get("SRMODE", "LSR_OVER_CE") == "ASYNC":
            flop.clears = reset
        else:
            flop.data += reset
        return {}, [flop], set()

    # BLOCK AND DISTRIBUTED RAM
    if kind == "DP16KD":
        ports = []
        for port in "AB":
            group = Sequential(name, "block RAM port " + port, clock_of("CLK" + port))
            group.outputs = pins(connections, f"DO{port}\\d+")
            group.data = pins(connections, f"(DI|AD){port}\\d+|(CE|OCE|WE){port}|CS{port}\\d")
            reset = pins(connections, "RST" + port)
            if parameters.get("RESETMODE", "SYNC") == "ASYNC":
                group.clears = reset
            else:
                group.data += reset
            ports.append(group)
        return {}, ports, set()
    if kind == "PDPW16KD":
        write = Sequential(name, "block RAM write port", clock_of("CLKW"))
        write.data = pins(connections, r"DI\d+|ADW\d+|BE\d|CEW|CSW\d")
        read = Sequential(name, "block RAM read port", clock_of("CLKR"))
        read.outputs = pins(connections, r"DO\d+")
        read.data = pins(connections, r"ADR\d+|CER|OCER|CSR\d")
        reset = pins(connections, "RST")
        if parameters.get("RESETMODE", "SYNC") == "ASYNC":
            read.clears = reset
        else:
            read.data += reset
        return {}, [write, read], set()
    if kind == "TRELLIS_DPR16X4":
        # The read is combinational from RAD. The stored words are never
        # reset, so they are no source for this check.
        write = Sequential(name, "LUT RAM write port", clock_of("WCK"))
        write.data = pins(connections, r"DI|WAD|WRE")
        return {"DO": ["RAD"]}, [write], set()

    # I/O REGISTERS
    if kind == "IDDRX2F":
        capture = Sequential(name, "input DDR capture", clock_of("ECLK"))
        capture.data = pins(connections, "D")
        register = Sequential(name, "input DDR register", clock_of("SCLK"))
        register.outputs = pins(connections, r"Q\d")
        register.data = pins(connections, "ALIGNWD")
        register.clears = pins(connections, "RST")
        return {}, [capture, register], set()
    if kind in ("ODDRX2F", "ODDRX1F"):
        register = Sequential(name, "output DDR register", clock_of("SCLK"))
        register.outputs = pins(connections, "Q")
        register.data = pins(connections, r"D\d")
        register.clears = pins(connections, "RST")
        return {}, [register], set()
    if kind == "DELAYF":
        # The tap controls step the delay line itself, so they end no data path.
        return {"Z": ["A"]}, [], {"CFLAG"}
    if kind == "TRELLIS_IO":
        return {}, [], {"O"}

    # CLOCKS
    clock_outputs = {
        "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK", "LOCK", "INTLOCK"},
        "ECLKSYNCB": {"ECLKO"},
        "ECLKBRIDGECS": {"ECSOUT"},
        "CLKDIVF": {"CDIVX"},
        "DCCA": {"CLKO"},
    }
    if kind in clock_outputs:
        return {}, [], clock_outputs[kind]

    raise CheckError(f"cell type {kind} of {name} is not known to the check")


def scope(name):
    depth = 0
    cut = -1
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = index
    return name[:cut] if cut >= 0 else ""


class Netlist:
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
            tops = [module for module in data["modules"].values()
                    if int(str(module.get("attributes", {}).get("top", "0")), 2)]
            if len(tops) != 1:
                raise CheckError(f"netlist {path}: expected one top module, found {len(tops)}")
            module = tops[0]
            cells = module["cells"]
            netnames = module["netnames"]
            ports = module["ports"]
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"netlist {path} cannot be read: {error}")

        # NAMES
        self.names = collections.defaultdict(list)
        self.nets = {}
        for net, entry in netnames.items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            indices = [offset + (len(bits) - 1 - i if entry.get("upto") else i) for i in range(len(bits))]
            self.nets[net] = dict(zip(indices, bits))
            for index, bit in zip(indices, bits):
                if not isinstance(bit, str):
                    self.names[bit].append((net, index if len(bits) > 1 else None, entry.get("hide_name", 0)))

        # CONNECTIVITY
        # driver: bit -> ("comb", input bits) | ("seq", element) | ("source", label)
        # loads: bit -> ("comb", output bits) | ("data" | "clear", element, pin)
        self.sequentials = []
        self.cells = cells
        self.comb_driver = {}
        self.comb_inputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cell_count = len(cells)
        for name, cell in cells.items():
            arcs, elements, unclocked = cell_model(name, cell)
            connections = cell["connections"]
            for out, inputs in arcs.items():
                out_bits = [bit for bit in connections.get(out, []) if not isinstance(bit, str)]
                in_bits = [bit for pin in inputs for bit in connections.get(pin, []) if not isinstance(bit, str)]
                for bit in out_bits:
                    self.driver[bit] = ("comb", in_bits)
                    self.comb_driver[bit] = name
                for bit in in_bits:
                    self.loads[bit].append(("comb", out_bits))
            if arcs:
                self.comb_inputs[name] = [bit for pins in arcs.values() for pin in pins
                                          for bit in connections.get(pin, [])]
            for element in elements:
                index = len(self.sequentials)
                self.sequentials.append(element)
                for _, bit in element.outputs:
                    self.driver[bit] = ("seq", index)
                for pin, bit in element.data:
                    self.loads[bit].append(("data", index, pin))
                for pin, bit in element.clears:
                    self.loads[bit].append(("clear", index, pin))
            for pin in unclocked:
                for bit in connections.get(pin, []):
                    if not isinstance(bit, str):
                        self.driver.setdefault(bit, ("source", f"{name}.{pin}"))
        self.output_bits = {bit for entry in ports.values() if entry["direction"] in ("output", "inout")
                            for bit in entry["bits"] if not isinstance(bit, str)}
        for port, entry in ports.items():
            if entry["direction"] in ("input", "inout"):
                for bit in entry["bits"]:
                    if not isinstance(bit, str):
                        self.driver.setdefault(bit, ("source", f"port {port}"))
        self.clock_names = {}

    def cell_inputs(self, name):
        return self.comb_inputs[name]

    def best_name(self, bit, cell=None):
        candidates = self.names.get(bit, [])
        if not candidates:
            return cell or f"net {bit}"
        cell_scope = scope(cell) if cell else None

        def rank(candidate):
            net, index, hidden = candidate
            return (hidden, bool(AUTO_NAME.search(net)), scope(net) != cell_scope, len(net), net)

        net, index, _ = min(candidates, key=rank)
        return net if index is None else f"{net}[{index}]"

    def clock_name(self, bit):
        if bit is None:
            return "none"
        return self.clock_names.get(bit) or self.best_name(bit)

    @functools.lru_cache(maxsize=None)
    def register(self, element):
        """Register name without its bit, and the bit."""
        group = self.sequentials[element]
        if group.kind != "flop" or not group.outputs:
            # LUT RAM cells of one memory, and block RAM columns, are counted
            # under the memory.
            match = re.fullmatch(r"(.*?)((\.\d+)+)", group.cell)
            if match and group.kind.startswith("LUT RAM"):
                return f"{match.group(1)} ({group.kind})", match.group(2)
            match = re.fullmatch(r"(.*)\[(\d+)\]([^\[\]]*)", group.cell)
            if match and group.kind.startswith("block RAM"):
                return f"{match.group(1)}[*]{match.group(3)} ({group.kind})", int(match.group(2))
            return f"{group.cell} ({group.kind})", None
        name = self.best_name(group.outputs[0][1], group.cell)
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        name, position = (match.group(1), int(match.group(2))) if match else (name, None)
        if AUTO_NAME.search(name) and group.source:
            name += f" ({group.source})"
        return name, position

    def net_bit(self, spec):
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", spec)
        bits = self.nets.get(match.group(1))
        if bits is None:
            return None
        if match.group(2) is None:
            if len(bits) != 1:
                return None
            bit = next(iter(bits.values()))
        else:
            bit = bits.get(int(match.group(2)))
        return None if bit is None or isinstance(bit, str) else bit



def clear_active(netlist, evaluator, element):
    group = netlist.sequentials[element]
    cell = netlist.cells[group.cell]
    invert = group.kind == "flop" and str(cell.get("parameters", {}).get("LSRMUX", "LSR")).strip() == "INV"
    levels = [evaluator.exact(bit) for _, bit in group.clears]
    if invert:
        levels = [{ZERO: ONE, ONE: ZERO}.get(level, level) for level in levels]
    return ONE in levels


def clear_inactive(netlist, evaluator, element):
    group = netlist.sequentials[element]
    cell = netlist.cells[group.cell]
    invert = group.kind == "flop" and str(cell.get("parameters", {}).get("LSRMUX", "LSR")).strip() == "INV"
    levels = [evaluator.exact(bit) for _, bit in group.clears]
    if invert:
        levels = [{ZERO: ONE, ONE: ZERO}.get(level, level) for level in levels]
    return all(level == ZERO for level in levels)


def divider_gate(netlist, clock, element, net_flop):
    """Why the flop cannot clear the reset net at once while the clock runs, or None if it can.

    The clock must come from a CLKDIVF whose RST is a flop. RST holds the
    divided clock low, and the flop may rise only after RST and a one-cycle
    copy of it were both high, so RST has been high for two cycles."""
    dividers = [name for name, cell in netlist.cells.items() if cell["type"] == "CLKDIVF"
                and cell["connections"].get("CDIVX", [None])[0] == clock]
    if len(dividers) != 1:
        return None
    rst = netlist.cells[dividers[0]]["connections"].get("RST", ["0"])[0]
    driver = netlist.driver.get(rst)
    if not driver or driver[0] != "seq" or netlist.sequentials[driver[1]].kind != "flop":
        return None
    gate = netlist.sequentials[driver[1]]
    cause = netlist.sequentials[element]
    if cause.kind != "flop" or cause.clock != gate.clock or len(cause.outputs) != 1:
        return None
    if cause.clears and reset_value(netlist, element) == ONE:
        return None
    out = cause.outputs[0][1]

    def inactive_after(values):
        level = flop_next(Evaluator(netlist, None, values), netlist, element, STABLE)
        return level in (ZERO, ONE) and clear_inactive(netlist, Evaluator(netlist, None, {out: level}), net_flop)

    def follows_gate(copy):
        low = flop_next(Evaluator(netlist, None, {rst: ZERO}), netlist, copy, STABLE)
        high = flop_next(Evaluator(netlist, None, {rst: ONE}), netlist, copy, STABLE)
        return (low, high) == (ZERO, ONE)

    if not inactive_after({rst: ZERO}):
        return None
    copies = {load[1] for load in netlist.loads.get(rst, []) if load[0] == "data" and load[1] != element
              and netlist.sequentials[load[1]].kind == "flop" and netlist.sequentials[load[1]].clock == gate.clock
              and len(netlist.sequentials[load[1]].outputs) == 1}
    for copy in sorted(copies):
        if follows_gate(copy) and inactive_after({netlist.sequentials[copy].outputs[0][1]: ZERO}):
            return f"{netlist.register(driver[1])[0]} (RST of {dividers[0]}) held for two cycles"
    return None


def reset_value(netlist, element):
    group = netlist.sequentials[element]
    if group.kind == "flop":
        cell = netlist.cells[group.cell]
        return ONE if str(cell.get("parameters", {}).get("REGSET", "RESET")).strip() == "SET" else ZERO
    return ZERO


def cleared_by(netlist, root, asserted):
    """Elements whose asynchronous clear the asserted root holds active, directly or through cleared elements."""
    reached = set()
    seen = {root}
    queue = collections.deque([root])
    while queue:
        bit = queue.popleft()
        for load in netlist.loads.get(bit, []):
            if load[0] == "comb":
                next_bits = load[1]
            elif load[0] == "clear" and load[1] not in reached:
                reached.add(load[1])
                next_bits = [out for _, out in netlist.sequentials[load[1]].outputs]
            else:
                continue
            for out in next_bits:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)

    # A clear that the reset drives to its inactive level (a release) is no
    # assertion, so the set grows only from clears that evaluate active.
    cleared = set()
    values = {root: asserted}
    while True:
        evaluator = Evaluator(netlist, None, values)
        grown = {element for element in reached - cleared if clear_active(netlist, evaluator, element)}
        if not grown:
            return cleared
        cleared |= grown
        for element in grown:
            for _, out in netlist.sequentials[element].outputs:
                values[out] = reset_value(netlist, element)


def samplers_of(netlist, cleared, clock):
    """Elements on the clock, outside the cleared set, that take a cleared element's output through logic."""
    starts = {out for element in cleared if netlist.sequentials[element].clock == clock
              for _, out in netlist.sequentials[element].outputs}
    tainted = set(starts)
    queue = collections.deque(starts)
    found = set()
    while queue:
        bit = queue.popleft()
        for load in netlist.loads.get(bit, []):
            if load[0] == "comb":
                for out in load[1]:
                    if out not in tainted:
                        tainted.add(out)
                        queue.append(out)
            elif load[0] == "data" and load[1] not in cleared and netlist.sequentials[load[1]].clock == clock:
                found.add(load[1])
    return found


def drivers_of(netlist, bit, stops=()):
    """Registers and sources that drive a net through logic, stopping at the given nets."""
    found = set()
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in stops:
            found.add(("cause", current))
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            found.add(("source", f"net {current}"))
        elif driver[0] == "comb":
            stack.extend(driver[1])
        elif driver[0] == "seq":
            found.add(("seq", driver[1]))
        else:
            found.add(driver)
    return found


# VALUES
# 0 and 1 are constants, S a stable value that the reset did not disturb,
# X a value that may still be moving after the asynchronous clear.
ZERO, ONE, STABLE, MOVING = "0", "1", "S", "X"


def merge(first, second):
    if first == second:
        return first
    if MOVING in (first, second):
        return MOVING
    return STABLE


def lut_value(init, inputs):
    """Value of a LUT with INIT over its inputs (first input is the index's bit 0)."""
    free = [index for index, value in enumerate(inputs) if value not in (ZERO, ONE)]
    base = sum(1 << index for index, value in enumerate(inputs) if value == ONE)
    if not free:
        return ONE if (init >> base) & 1 else ZERO
    moving = [index for index in free if inputs[index] == MOVING]
    stable = [index for index in free if inputs[index] == STABLE]
    outputs = set()
    depends_on_moving = False
    for stable_pick in range(1 << len(stable)):
        address = base | sum(1 << index for n, index in enumerate(stable) if (stable_pick >> n) & 1)
        seen = set()
        for moving_pick in range(1 << len(moving)):
            full = address | sum(1 << index for n, index in enumerate(moving) if (moving_pick >> n) & 1)
            seen.add((init >> full) & 1)
        if len(seen) > 1:
            depends_on_moving = True
        outputs |= seen
    if depends_on_moving:
        return MOVING
    if len(outputs) == 1:
        return ONE if outputs.pop() else ZERO
    return STABLE


def parameter_bits(value, width=16):
    text = str(value)
    if re.fullmatch(r"[01xz]+", text):
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return int(text) & ((1 << width) - 1)


class Evaluator:
    """Three-valued logic of one clock's next state, with the reset net asserted."""

    def __init__(self, netlist, clock, values):
        self.netlist = netlist
        self.clock = clock
        self.values = values          # output bit of a sequential element -> value
        self.memo = {}
        self.exact_memo = {}
        self.precise = True
        self._open = set()

    def bit(self, bit):
        if bit in ("0", "1"):
            return bit
        if isinstance(bit, str):
            return STABLE
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            cell = self.netlist.comb_driver.get(current)
            if cell is None:
                self.memo[current] = self.values.get(current, STABLE)
                stack.pop()
                continue
            inputs = [pin_bit for pin_bit in self.netlist.cell_inputs(cell)
                      if not isinstance(pin_bit, str) and pin_bit not in self.memo]
            inputs = [pin_bit for pin_bit in inputs if pin_bit != current]
            if inputs:
                if current in self._open:
                    raise CheckError(f"combinational loop through {self.netlist.best_name(current)}")
                self._open.add(current)
                stack.extend(inputs)
                continue
            self._open.discard(current)
            for out, value in self.evaluate(cell).items():
                self.memo[out] = value
            stack.pop()
        return self.memo[bit]



    def pin(self, cell, name):
        bits = self.netlist.cells[cell]["connections"].get(name, [])
        return self.exact(bits[0]) if bits else ZERO

    def raw(self, cell, name):
        bits = self.netlist.cells[cell]["connections"].get(name, [])
        return self.bit(bits[0]) if bits else ZERO

    def exact(self, bit):
        value = self.bit(bit)
        if value != MOVING or not self.precise:
            return value
        if bit not in self.exact_memo:
            refined = cone_value(self.netlist, bit, self.bit)
            self.exact_memo[bit] = value if refined is None else refined
        return self.exact_memo[bit]

    def evaluate(self, name):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        connections = cell["connections"]
        outputs = {}

        def out(pin, value):
            for bit in connections.get(pin, []):
                if not isinstance(bit, str):
                    outputs[bit] = value

        if kind == "LUT4":
            init = parameter_bits(parameters.get("INIT", "0"))
            out("Z", lut_value(init, [self.raw(name, pin) for pin in "ABCD"]))
        elif kind == "INV":
            value = self.raw(name, "A")
            out("Z", {ZERO: ONE, ONE: ZERO}.get(value, value))
        elif kind in ("PFUMX", "L6MUX21"):
            select, first, second = (("C0", "BLUT", "ALUT") if kind == "PFUMX" else ("SD", "D0", "D1"))
            value = self.raw(name, select)
            low, high = self.raw(name, first), self.raw(name, second)
            if value in (ZERO, ONE):
                out("Z", low if value == ZERO else high)
            elif low == high and (value == STABLE or low in (ZERO, ONE)):
                out("Z", low)
            else:
                out("Z", MOVING if MOVING in (value, low, high) else STABLE)
        elif kind in ("DELAYG", "DELAYF"):
            out("Z", self.raw(name, "A"))
        elif kind == "$_TBUF_":
            out("Y", merge(self.raw(name, "A"), self.raw(name, "E")) if self.raw(name, "E") != ONE
                else self.raw(name, "A"))
        elif kind == "CCU2C":
            outputs.update(self.carry(name, parameters, connections))
        elif kind == "TRELLIS_DPR16X4":
            address = [self.raw(name, f"RAD{i}") for i in range(4)]
            contents = self.values.get(("memory", name), STABLE)
            value = MOVING if MOVING in address or contents == MOVING else STABLE
            for bit in connections.get("DO", []):
                if not isinstance(bit, str):
                    outputs[bit] = value
        else:
            raise CheckError(f"cell type {kind} of {name} has no logic model")
        return outputs

    def carry(self, name, parameters, connections):
        inputs = ["CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]
        values = [self.raw(name, pin) for pin in inputs]
        init0 = parameter_bits(parameters.get("INIT0", "0"))
        init1 = parameter_bits(parameters.get("INIT1", "0"))
        inject0 = str(parameters.get("INJECT1_0", "YES")).strip() == "YES"
        inject1 = str(parameters.get("INJECT1_1", "YES")).strip() == "YES"

        def run(bits):
            cin, a0, b0, c0, d0, a1, b1, c1, d1 = bits
            lut0 = (init0 >> (a0 | b0 << 1 | c0 << 2 | d0 << 3)) & 1
            lut2_0 = (init0 >> (a0 | b0 << 1)) & 1
            s0 = lut0 ^ (0 if inject0 else cin)
            cout0 = ((1 - lut0) & (0 if inject0 else lut2_0)) | (lut0 & cin)
            lut1 = (init1 >> (a1 | b1 << 1 | c1 << 2 | d1 << 3)) & 1
            lut2_1 = (init1 >> (a1 | b1 << 1)) & 1
            s1 = lut1 ^ (0 if inject1 else cout0)
            cout = ((1 - lut1) & (0 if inject1 else lut2_1)) | (lut1 & cout0)
            return s0, s1, cout

        free = [i for i, value in enumerate(values) if value not in (ZERO, ONE)]
        fixed = [1 if value == ONE else 0 for value in values]
        if len(free) > 9:
            raise CheckError(f"carry cell {name} has too many free inputs")
        results = [set(), set(), set()]
        moving_dependence = [False, False, False]
        stable = [i for i in free if values[i] == STABLE]
        moving = [i for i in free if values[i] == MOVING]
        for stable_pick in range(1 << len(stable)):
            seen = [set(), set(), set()]
            for moving_pick in range(1 << len(moving)):
                bits = list(fixed)
                for n, i in enumerate(stable):
                    bits[i] = (stable_pick >> n) & 1
                for n, i in enumerate(moving):
                    bits[i] = (moving_pick >> n) & 1
                for k, value in enumerate(run(bits)):
                    seen[k].add(value)
            for k in range(3):
                if len(seen[k]) > 1:
                    moving_dependence[k] = True
                results[k] |= seen[k]
        outputs = {}
        for k, pin in enumerate(("S0", "S1", "COUT")):
            if moving_dependence[k]:
                value = MOVING
            elif len(results[k]) == 1:
                value = ONE if results[k].pop() else ZERO
            else:
                value = STABLE
            for bit in connections.get(pin, []):
                if not isinstance(bit, str):
                    outputs[bit] = value
        return outputs


def cone_vectors(netlist, bits, lookup, limit=14):
    """Truth tables of nets over the registers and inputs that feed them, or None past the limit.

    Each leaf takes every value its class allows, all at once, as the bits of
    one integer, so a net that depends on a moving register only where the
    reset net blocks it comes out stable. Propagating one value per net would
    call it moving, because it loses what reconverging paths share.
    """
    order, leaves, seen = [], [], set()
    stack = [(bit, False) for bit in bits]
    while stack:
        current, done = stack.pop()
        if isinstance(current, str):
            continue
        if done:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        cell = netlist.comb_driver.get(current)
        if cell is None or netlist.cells[cell]["type"] not in ("LUT4", "INV", "PFUMX", "L6MUX21"):
            if lookup(current) not in (ZERO, ONE):
                leaves.append(current)
                if len(leaves) > limit:
                    return None
            continue
        stack.append((current, True))
        for pin_bit in netlist.cell_inputs(cell):
            stack.append((pin_bit, False))
    size = 1 << len(leaves)
    full = (1 << size) - 1
    vectors = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        block = 1 << index
        for start in range(block, size, 2 * block):
            pattern |= ((1 << block) - 1) << start
        vectors[leaf] = pattern

    def vector(pin_bit):
        if pin_bit == "1":
            return full
        if isinstance(pin_bit, str):
            return 0
        if pin_bit in vectors:
            return vectors[pin_bit]
        return full if lookup(pin_bit) == ONE else 0

    for current in order:
        if current in vectors:
            continue
        cell = netlist.comb_driver[current]
        kind = netlist.cells[cell]["type"]
        connections = netlist.cells[cell]["connections"]
        pins = {pin: vector(connections[pin][0]) if connections.get(pin) else 0 for pin in connections}
        if kind == "LUT4":
            init = parameter_bits(netlist.cells[cell].get("parameters", {}).get("INIT", "0"))
            inputs = [pins.get(pin, 0) for pin in "ABCD"]
            result = 0
            for minterm in range(16):
                if (init >> minterm) & 1:
                    term = full
                    for position, signal in enumerate(inputs):
                        term &= signal if (minterm >> position) & 1 else full ^ signal
                    result |= term
        elif kind == "INV":
            result = full ^ pins["A"]
        elif kind == "PFUMX":
            result = (pins["C0"] & pins["ALUT"]) | ((full ^ pins["C0"]) & pins["BLUT"])
        else:
            result = (pins["SD"] & pins["D1"]) | ((full ^ pins["SD"]) & pins["D0"])
        for out_bit in connections.get("Z", []):
            vectors[out_bit] = result
    return [vector(bit) for bit in bits], leaves, vectors, full


def classify(result, leaves, vectors, full, lookup):
    if result == 0:
        return ZERO
    if result == full:
        return ONE
    for index, leaf in enumerate(leaves):
        if lookup(leaf) != MOVING:
            continue
        mask = vectors[leaf]
        if (result & mask) >> (1 << index) != result & (full ^ mask):
            return MOVING
    return STABLE


def cone_value(netlist, bit, lookup, limit=14):
    cone = cone_vectors(netlist, [bit], lookup, limit)
    if cone is None:
        return None
    (result,), leaves, vectors, full = cone
    return classify(result, leaves, vectors, full, lookup)


def flop_next(evaluator, netlist, element, current):
    """Next value of a flop, from its clear, enable and data taken together."""
    group = netlist.sequentials[element]
    cell = netlist.cells[group.cell]
    parameters = cell.get("parameters", {})
    joint = flop_joint(evaluator, netlist, group, parameters)
    if joint is not None:
        return joint
    cemux = str(parameters.get("CEMUX", "1")).strip()
    if cemux == "1":
        enable = ONE
    elif cemux == "0":
        enable = ZERO
    else:
        enable = evaluator.pin(group.cell, "CE")
        if cemux == "INV":
            enable = {ZERO: ONE, ONE: ZERO}.get(enable, enable)
    data = evaluator.pin(group.cell, "DI")
    loaded = current if enable == ZERO else data if enable == ONE else \
        (MOVING if MOVING in (enable, data) else merge(current, data))
    if str(parameters.get("SRMODE", "LSR_OVER_CE")).strip() != "ASYNC":
        reset = evaluator.pin(group.cell, "LSR")
        if str(parameters.get("LSRMUX", "LSR")).strip() == "INV":
            reset = {ZERO: ONE, ONE: ZERO}.get(reset, reset)
        value = ONE if str(parameters.get("REGSET", "RESET")).strip() == "SET" else ZERO
        if reset == ONE:
            loaded = value
        elif reset != ZERO:
            loaded = MOVING if MOVING in (reset, loaded) else merge(value, loaded)
    return loaded


def flop_joint(evaluator, netlist, group, parameters):
    connections = netlist.cells[group.cell]["connections"]

    def first(pin):
        bits = connections.get(pin, [])
        return bits[0] if bits else "0"

    output = group.outputs[0][1]
    cone = cone_vectors(netlist, [first("LSR"), first("CE"), first("DI"), output], evaluator.bit)
    if cone is None:
        return None
    (reset, enable, data, held), leaves, vectors, full = cone
    cemux = str(parameters.get("CEMUX", "1")).strip()
    if cemux == "1":
        enable = full
    elif cemux == "0":
        enable = 0
    elif cemux == "INV":
        enable = full ^ enable
    loaded = (enable & data) | ((full ^ enable) & held)
    if str(parameters.get("SRMODE", "LSR_OVER_CE")).strip() != "ASYNC":
        if str(parameters.get("LSRMUX", "LSR")).strip() == "INV":
            reset = full ^ reset
        value = full if str(parameters.get("REGSET", "RESET")).strip() == "SET" else 0
        loaded = (reset & value) | ((full ^ reset) & loaded)
    return classify(loaded, leaves, vectors, full, evaluator.bit)


PORT_PINS = {
    # kind: (enable pins, address and data pins)
    "block RAM port A": (r"CEA|WEA", r"ADA\d+|DIA\d+|CSA\d"),
    "block RAM port B": (r"CEB|WEB", r"ADB\d+|DIB\d+|CSB\d"),
    "block RAM write port": (r"CEW", r"ADW\d+|DI\d+|BE\d|CSW\d"),
    "LUT RAM write port": (r"WRE", r"DI\d*|WAD\d*"),
}


def memory_write(evaluator, netlist, element):
    """Effect of one edge on the memory behind a write port: unchanged, stable or moving."""
    group = netlist.sequentials[element]
    enable_pattern, other_pattern = PORT_PINS[group.kind]
    connections = netlist.cells[group.cell]["connections"]
    enables = [evaluator.exact(bit) for pin, bits in connections.items() if re.fullmatch(enable_pattern, pin)
               for bit in bits]
    # Byte enables: AD[3:0] of a DP16KD port 36 bits wide, BE[3:0] of a PDPW16KD.
    byte_pattern = None
    if group.kind.startswith("block RAM port"):
        port = group.kind[-1]
        if not connections.get("WE" + port):
            return None
        if parameter_bits(netlist.cells[group.cell].get("parameters", {}).get(f"DATA_WIDTH_{port}", "18"), 32) == 36:
            byte_pattern = rf"AD{port}[0-3]"
    elif group.kind == "block RAM write port":
        byte_pattern = r"BE[0-3]"
    if ZERO in enables:
        return None
    if byte_pattern:
        bytes_enabled = [evaluator.exact(bit) for pin, bits in connections.items() if re.fullmatch(byte_pattern, pin)
                         for bit in bits]
        if bytes_enabled and all(value == ZERO for value in bytes_enabled):
            return None
        enables += bytes_enabled
    others = [evaluator.exact(bit) for pin, bits in connections.items() if re.fullmatch(other_pattern, pin)
              for bit in bits]
    return MOVING if MOVING in enables + others else STABLE


def read_next(evaluator, netlist, element):
    group = netlist.sequentials[element]
    values = [evaluator.exact(bit) for _, bit in group.data]
    contents = evaluator.values.get(("memory", group.cell), STABLE)
    return MOVING if MOVING in values or contents == MOVING else STABLE


def pin_registers(netlist, clock):
    """Elements on the clock whose outputs drive a pad, an output port or the enable of a tristate buffer."""
    pads = set(netlist.output_bits)
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_IO":
            for pin in ("I", "T"):
                pads |= {bit for bit in cell["connections"].get(pin, []) if not isinstance(bit, str)}
    # Behind a tristate buffer only the enable counts: the far side sees the
    # data only while the enable drives it.
    for name, cell in netlist.cells.items():
        if cell["type"] == "$_TBUF_" and any(bit in pads for bit in cell["connections"].get("Y", [])):
            pads |= {bit for bit in cell["connections"].get("E", []) if not isinstance(bit, str)}
    found = set()
    for index, element in enumerate(netlist.sequentials):
        if element.clock != clock:
            continue
        if element.kind == "output DDR register" or any(bit in pads for _, bit in element.outputs):
            found.add(index)
    return found


def simulate(netlist, domain, root, asserted, clock, launched, cleared, kept):
    """Step the clock with the reset net asserted and return the kept elements that take a moving value."""
    values = {}
    for element in cleared:
        for _, bit in netlist.sequentials[element].outputs:
            values[bit] = MOVING
    values[root] = asserted if launched else MOVING
    elements = [index for index, element in enumerate(netlist.sequentials)
                if element.clock == clock and index not in cleared]
    root_driver = netlist.driver.get(root)
    fixed = {root_driver[1]} if root_driver and root_driver[0] == "seq" else set()
    reached = {}
    for step in range(1, 65):
        evaluator = Evaluator(netlist, clock, values)
        updates = {}
        for element in elements:
            if element in fixed:
                continue
            group = netlist.sequentials[element]
            if group.kind == "flop":
                for _, bit in group.outputs:
                    next_value = flop_next(evaluator, netlist, element, values.get(bit, STABLE))
                    updates[bit] = next_value
                    if next_value == MOVING and element in kept:
                        reached.setdefault(element, step)
            elif group.kind in PORT_PINS:
                effect = memory_write(evaluator, netlist, element)
                key = ("memory", group.cell)
                if effect is not None:
                    updates[key] = merge(values.get(key, STABLE), effect) if effect != MOVING else MOVING
                    if effect == MOVING and element in kept:
                        reached.setdefault(element, step)
                if group.outputs:
                    value = read_next(evaluator, netlist, element)
                    for _, bit in group.outputs:
                        updates[bit] = value
            elif group.kind == "block RAM read port":
                value = read_next(evaluator, netlist, element)
                for _, bit in group.outputs:
                    updates[bit] = value
            else:
                value = MOVING if MOVING in [evaluator.exact(bit) for _, bit in group.data] else STABLE
                for _, bit in group.outputs:
                    updates[bit] = value
                if value == MOVING and element in kept:
                    reached.setdefault(element, step)
        changed = {key: value for key, value in updates.items() if values.get(key, STABLE) != value}
        values.update(updates)
        if not changed:
            return reached, step
    raise CheckError(f"{domain} reset: the reset state did not settle in 64 steps of its clock")


def check(netlist_path, domains, clocks, out, detail=None, edge_clocks=()):
    """Run the rule for every domain and return the domains that fail it."""
    start = time.time()
    netlist = Netlist(netlist_path)

    for name, net in list(clocks) + list(edge_clocks):
        bit = netlist.net_bit(net)
        if bit is None:
            raise CheckError(f"clock {name} (net {net}) not found in the netlist")
        netlist.clock_names[bit] = name
    used = collections.Counter(element.clock for element in netlist.sequentials)
    for name, net in clocks:
        if used[netlist.net_bit(net)] == 0:
            raise CheckError(f"clock {name} (net {net}) clocks no register")
    print(f"netlist {netlist_path}: {netlist.cell_count} cells, {len(netlist.sequentials)} sequential elements",
          file=out)

    names = {}
    for index in range(len(netlist.sequentials)):
        names.setdefault(netlist.register(index)[0], []).append(index)

    failed = []
    for domain, member, clock_name, causes, kept_patterns in domains:
        clock = next((bit for bit, name in netlist.clock_names.items() if name == clock_name), None)
        if clock is None:
            raise CheckError(f"{domain} reset: clock {clock_name} is not among the expected clocks")

        # RESET NET
        # The flop that drives the clear of a known member of the domain.
        members = [index for index in names.get(member, []) if netlist.sequentials[index].clears]
        if not members:
            raise CheckError(f"{domain} reset: register {member} is not found or has no asynchronous clear")
        clear_bit = netlist.sequentials[members[0]].clears[0][1]
        sources = drivers_of(netlist, clear_bit)
        if len(sources) != 1 or next(iter(sources))[0] != "seq":
            raise CheckError(f"{domain} reset: the clear of {member} does not come from one flop")
        root_element = next(iter(sources))[1]
        flop = netlist.sequentials[root_element]
        root = flop.outputs[0][1]
        spec = f"flop at {flop.source}" if flop.source else netlist.register(root_element)[0]
        asserted = None
        for value in (ZERO, ONE):
            probe = Evaluator(netlist, clock, {root: value})
            level = probe.bit(clear_bit)
            member_cell = netlist.cells[netlist.sequentials[members[0]].cell]
            if str(member_cell.get("parameters", {}).get("LSRMUX", "LSR")).strip() == "INV":
                level = {ZERO: ONE, ONE: ZERO}.get(level, level)
            if level == ONE:
                asserted = value
        if asserted is None:
            raise CheckError(f"{domain} reset: no level of {spec} clears {member}")

        # LAUNCH
        # The reset net must be a flop of the domain clock whose asynchronous
        # clear, if any, comes only from the declared causes (loss of lock) or
        # from a flop that the clock's divider reset gates.
        problems = []
        gates = []
        if flop.kind != "flop":
            problems.append("the net is not driven by a flop")
        else:
            if flop.clock != clock:
                problems.append(f"its flop is clocked by {netlist.clock_name(flop.clock)}")
            stops = {netlist.net_bit(net) for net in causes} - {None}
            for _, bit in flop.clears:
                for kind, what in drivers_of(netlist, bit, stops):
                    if kind == "cause":
                        continue
                    gate = divider_gate(netlist, clock, what, root_element) if kind == "seq" else None
                    if gate:
                        gates.append(f"{netlist.register(what)[0]} after {gate}")
                        continue
                    label = netlist.register(what)[0] if kind == "seq" else what
                    problems.append(f"cleared at once by {label} while {clock_name} may run")
        launched = not problems
        cleared = cleared_by(netlist, root, asserted)

        # KEPT REGISTERS
        kept = set()
        for pattern in kept_patterns:
            matched = [index for name, indices in names.items() if re.fullmatch(pattern, name) for index in indices]
            if not matched:
                raise CheckError(f"{domain} reset: no register matches the kept pattern {pattern}")
            kept |= set(matched)
        inside = kept & cleared
        pins = pin_registers(netlist, clock) - cleared
        kept |= pins

        samplers = samplers_of(netlist, cleared, clock)
        reached, steps = simulate(netlist, domain, root, asserted, clock, launched, cleared, kept)

        per_clock = collections.Counter(netlist.clock_name(netlist.sequentials[e].clock) for e in cleared)
        print(f"\n{domain} reset: net from the {spec} (clears {member}), "
              + (f"asserted on {clock_name}" if launched else "asserted asynchronously (" + "; ".join(sorted(set(problems))) + ")")
              + "".join(f", cleared at once by {gate}" for gate in sorted(set(gates)))
              + ", clears asynchronously "
              + (", ".join(f"{count} on {name}" for name, count in sorted(per_clock.items())) or "nothing"),
              file=out)
        print(f"{domain} reset: {len(kept)} kept elements on {clock_name} ({len(pins)} pin registers), "
              f"{len(samplers)} elements outside the reset sample what it clears, reset state settled in {steps} steps",
              file=out)
        for element in inside:
            reached[element] = 0
        verdict = "FAIL" if reached or problems else "ok"
        registers = collections.defaultdict(lambda: {"bits": set(), "step": 99})
        for element, step in reached.items():
            name, position = netlist.register(element)
            registers[name]["bits"].add(position)
            registers[name]["step"] = min(registers[name]["step"], step)
        print(f"{domain} reset: {verdict}, kept registers that can take a moving value: "
              f"{len(reached)} elements in {len(registers)} registers", file=out)
        for name, entry in sorted(registers.items()):
            when = "cleared by the reset" if entry["step"] == 0 else f"from edge {entry['step']} after the assertion"
            print(f"  {clock_name:8s} {name}{bit_ranges(entry['bits'])} ({len(entry['bits'])}, {when})", file=out)
        if detail is not None:
            print(f"\n{domain} reset: elements outside it that sample what it clears:", file=detail)
            others = collections.defaultdict(set)
            for element in samplers:
                name, position = netlist.register(element)
                others[name].add(position)
            for name, bits in sorted(others.items()):
                tag = "kept" if any(index in kept for index in names.get(name, [])) else "not kept"
                print(f"  {clock_name:8s} {name}{bit_ranges(bits)} ({len(bits)}, {tag})", file=detail)
        if reached or problems:
            failed.append(domain)
    print(f"\nchecked in {time.time() - start:.1f} s", file=out)
    return failed


def bit_ranges(bits):
    numbers = sorted(bit for bit in bits if isinstance(bit, int))
    if not numbers:
        return ""
    spans = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        spans.append(f"{start}" if start == previous else f"{previous}:{start}")
        if number is not None:
            start = previous = number
    return "[" + ",".join(reversed(spans)) + "]"


def run_check(netlist_path, domains, clocks, out, detail=None, edge_clocks=()):
    """Return the exit code (0 clean, 1 a domain fails, 2 the check cannot run) and the failures."""
    try:
        failed = check(netlist_path, domains, clocks, out, detail, edge_clocks)
    except CheckError as error:
        print(f"error: {error}", file=out)
        return 2, len(domains)
    return (1 if failed else 0), len(failed)


def self_test(cases, work):
    work.mkdir(parents=True, exist_ok=True)
    results = []

    def verdict(name, good, detail):
        results.append(good)
        print(f"self-test {name}: {'ok' if good else 'WRONG'} ({detail})")

    # The geared cases instantiate CLKDIVF, which read_slang knows only as a
    # black box.
    blackboxes = work / "ecp5_blackboxes.v"
    try:
        share = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True, text=True,
                               timeout=60).stdout.strip()
        with open(blackboxes, "w") as handle:
            subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("blackboxes.py")),
                            f"{share}/ecp5/cells_bb.v", f"{share}/ecp5/cells_sim.v"],
                           check=True, stdout=handle, timeout=60)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"self-test: cannot write the ECP5 black boxes: {error}")
        return 1

    netlists = {}
    for name, expected, register, setting in SELF_TEST_CASES:
        domains, clocks = setting or (SELF_TEST_DOMAINS, SELF_TEST_CLOCKS)
        netlist = work / f"{name}.json"
        command = ["yosys", "-q", "-l", str(work / f"{name}.log"), "-p",
                   f"read_slang -v {blackboxes} {cases / (name + '.sv')}; synth_ecp5 -nowidelut -top {name}; write_json {netlist}"]
        netlist.unlink(missing_ok=True)
        try:
            subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=300)
        except (OSError, subprocess.SubprocessError) as error:
            verdict(name, False, f"synthesis failed: {error}")
            continue
        netlists[name] = netlist
        report = work / f"{name}.txt"
        with open(report, "w") as handle:
            code, _ = run_check(netlist, domains, clocks, handle)
        named = register is None or re.search(rf"^  {domains[0][2]}\s+{register}\[", report.read_text(), re.M)
        verdict(name, code == expected and bool(named), f"exit {code}, expected {expected}, see {report}")

    # A check that cannot run must fail, never pass.
    good = netlists.get("reset_check_sync")
    broken = []
    if good is not None:
        data = json.loads(good.read_text())
        module = next(module for module in data["modules"].values()
                      if any(cell["type"] == "LUT4" for cell in module.get("cells", {}).values()))
        next(cell for cell in module["cells"].values() if cell["type"] == "LUT4")["type"] = "LUT5"
        (work / "unknown_cell.json").write_text(json.dumps(data))
        domain = SELF_TEST_DOMAINS[0]
        broken = [
            ("missing reset member", good, [("eng", "no_such_register") + domain[2:]], SELF_TEST_CLOCKS),
            ("missing clock", good, SELF_TEST_DOMAINS, SELF_TEST_CLOCKS + [("usb_clk", "usb_clk")]),
            ("unmatched kept pattern", good, [domain[:4] + ([r"no_such_register"],)], SELF_TEST_CLOCKS),
            ("unknown cell", work / "unknown_cell.json", SELF_TEST_DOMAINS, SELF_TEST_CLOCKS),
            ("missing netlist", work / "no_such.json", SELF_TEST_DOMAINS, SELF_TEST_CLOCKS),
        ]
    else:
        verdict("cannot run", False, "no netlist of reset_check_sync")
    for name, netlist, domains, clocks in broken:
        with open(work / (name.replace(" ", "_") + ".txt"), "w") as handle:
            code, _ = run_check(netlist, domains, clocks, handle)
        verdict(name, code == 2, f"exit {code}, expected 2")

    print(f"check-resets-selftest: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


class Tee:
    def __init__(self, *handles):
        self.handles = handles

    def write(self, text):
        for handle in self.handles:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--work", default="build/reset_check")
    args = parser.parse_args()

    if args.self_test:
        return self_test(pathlib.Path(args.cases), pathlib.Path(args.work))
    if not args.netlist:
        parser.error("a netlist is needed")

    report = open(args.report, "w") if args.report else None
    out = Tee(sys.stdout, report) if report else sys.stdout
    code, failed = run_check(args.netlist, IMAGE_DOMAINS, IMAGE_CLOCKS, out, report, IMAGE_EDGE_CLOCKS)
    if report:
        print(f"every sampler of what each reset clears is in {args.report}")
    print(f"check-resets: {len(IMAGE_DOMAINS) - failed} passed, {failed} failed")
    return code


if __name__ == "__main__":
    sys.exit(main())
