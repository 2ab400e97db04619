#!/usr/bin/env python3
"""Check that no register outside a domain reset samples a same-clock register that the reset clears asynchronously."""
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
# Each root is the sequencer's hold flop of the domain. The reset nets out of
# toe_resets are its synchronizers or plain logic of it, and synthesis folds
# tx_rst_n and rx_rst_request into their loads, so a root taken further down
# would miss part of the domain.
IMAGE_ROOTS = [
    ("ref", "resets.hold_n[0]", "ref_clk"),
    ("eng", "resets.hold_n[1]", "eng_clk"),
    ("mem", "resets.hold_n[2]", "mem_clk"),
    ("tx", "resets.hold_n[3]", "tx_sclk"),
    ("rx", "resets.hold_n[4]", "rx_sclk"),
    ("usb", "resets.hold_n[5]", "usb_clk"),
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
IMAGE_GATED = ["ref"]

# SELF-TEST
# (case, expected exit code, register that must be named in the findings)
SELF_TEST_CASES = [
    ("reset_check_async", 1, "limit_copy"),
    ("reset_check_sync", 0, None),
]
SELF_TEST_ROOTS = [("ref", "hold_n", "ref_clk")]
SELF_TEST_CLOCKS = [("ref_clk", "ref_clk"), ("eng_clk", "eng_clk")]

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
                for bit in in_bits:
                    self.loads[bit].append(("comb", out_bits))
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
        for port, entry in ports.items():
            if entry["direction"] in ("input", "inout"):
                for bit in entry["bits"]:
                    if not isinstance(bit, str):
                        self.driver.setdefault(bit, ("source", f"port {port}"))
        self.clock_names = {}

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

    def origin_clocks(self, bit):
        """Clocks whose edges alone decide when a net changes, or an empty set."""
        clocks = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or driver[0] == "source":
                return set()
            if driver[0] == "comb":
                stack.extend(driver[1])
                continue
            element = self.sequentials[driver[1]]
            if element.clears or element.clock is None:
                return set()
            clocks.add(element.clock)
        return clocks


def cleared_by(netlist, root):
    """Elements that the root clears asynchronously, through logic and through other cleared elements."""
    cleared = set()
    seen = {root}
    queue = collections.deque([root])
    while queue:
        bit = queue.popleft()
        for load in netlist.loads.get(bit, []):
            if load[0] == "comb":
                next_bits = load[1]
            elif load[0] == "clear" and load[1] not in cleared:
                cleared.add(load[1])
                next_bits = [out for _, out in netlist.sequentials[load[1]].outputs]
            else:
                continue
            for out in next_bits:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return cleared


def findings_for(netlist, cleared):
    """Elements outside the cleared set that sample, through logic, a same-clock cleared element."""
    findings = collections.defaultdict(lambda: {"pins": set(), "sources": set()})
    clocks = {netlist.sequentials[element].clock for element in cleared} - {None}
    for clock in clocks:
        starts = {out: element for element in cleared if netlist.sequentials[element].clock == clock
                  for _, out in netlist.sequentials[element].outputs}

        # Forward over logic from every cleared element of this clock.
        tainted = set(starts)
        queue = collections.deque(starts)
        hits = []
        while queue:
            bit = queue.popleft()
            for load in netlist.loads.get(bit, []):
                if load[0] == "comb":
                    for out in load[1]:
                        if out not in tainted:
                            tainted.add(out)
                            queue.append(out)
                elif load[0] == "data" and load[1] not in cleared \
                        and netlist.sequentials[load[1]].clock == clock:
                    hits.append((load[1], load[2], bit))

        # Back over the tainted logic to the cleared elements.
        memo = {}
        open_bits = set()
        for _, _, hit in hits:
            stack = [hit]
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                if bit in starts:
                    memo[bit] = frozenset([starts[bit]])
                    stack.pop()
                    continue
                inputs = [source for source in netlist.driver[bit][1] if source in tainted]
                pending = [source for source in inputs if source not in memo]
                if pending and bit not in open_bits:
                    open_bits.add(bit)
                    stack.extend(pending)
                    continue
                if pending:
                    raise CheckError(f"combinational loop through {netlist.best_name(bit)}")
                memo[bit] = frozenset().union(*(memo[source] for source in inputs))
                stack.pop()

        for element, pin, bit in hits:
            entry = findings[element]
            entry["pins"].add(re.sub(r"\d+$", "", pin))
            entry["sources"] |= memo[bit]
    return findings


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


def grouped(netlist, findings):
    """Findings per destination register: clock, bits, pins and source registers."""
    registers = collections.defaultdict(lambda: {"bits": set(), "pins": set(), "sources": set()})
    for element, entry in findings.items():
        name, position = netlist.register(element)
        group = registers[(netlist.clock_name(netlist.sequentials[element].clock), name)]
        group["bits"].add(position)
        group["pins"] |= entry["pins"]
        group["sources"] |= {netlist.register(source)[0] for source in entry["sources"]}
    return registers


def print_findings(netlist, title, findings, out, detail=None):
    """Print every register, or with a detail file a count per unit and every register there."""
    registers = grouped(netlist, findings)
    print(f"{title}: {len(findings)} elements in {len(registers)} registers", file=out)
    if detail is not None:
        units = collections.defaultdict(lambda: [0, 0])
        for (clock, name), group in registers.items():
            unit = units[(clock, ".".join(re.split(r"\.(?![^\[]*\])", name)[:2]))]
            unit[0] += len(group["bits"])
            unit[1] += 1
        for (clock, unit), (elements, count) in sorted(units.items()):
            print(f"  {clock:8s} {unit}: {elements} elements in {count} registers", file=out)
        print(f"{title}, every register:", file=detail)
    for (clock, name), group in sorted(registers.items()):
        print(f"  {clock:8s} {name}{bit_ranges(group['bits'])} ({len(group['bits'])}, "
              f"{'/'.join(sorted(group['pins']))}) <- {', '.join(sorted(group['sources']))}",
              file=out if detail is None else detail)


def check(netlist_path, roots, clocks, gated, out, detail=None, edge_clocks=()):
    """Run the rule for every domain and return the gated domains that have findings of their own."""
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

    domains = []
    for domain, spec, clock in roots:
        root = netlist.net_bit(spec)
        if root is None:
            raise CheckError(f"{domain} reset root {spec} not found in the netlist")
        clock_bit = next((bit for bit, name in netlist.clock_names.items() if name == clock), None)
        if clock_bit is None:
            raise CheckError(f"{domain} reset: clock {clock} is not among the expected clocks")
        cleared = cleared_by(netlist, root)
        domains.append((domain, spec, root, clock_bit, cleared))

    failed = []
    for domain, spec, root, _, cleared in domains:
        origin = netlist.origin_clocks(root)
        per_clock = collections.Counter(netlist.clock_name(netlist.sequentials[element].clock)
                                        for element in cleared)
        print(f"\n{domain} reset: root {spec}, asserted on "
              + (", ".join(netlist.clock_name(clock) for clock in sorted(origin)) or "no single clock")
              + ", clears asynchronously "
              + (", ".join(f"{count} on {clock}" for clock, count in sorted(per_clock.items())) or "nothing"),
              file=out)

        # Where this reset clears everything that another domain's reset
        # clears on that domain's clock, the whole domain is in reset with it,
        # and its registers are judged as for that domain's own reset. On the
        # clock that asserts the reset, the clear follows an edge of the same
        # clock, so it is only untimed.
        in_reset = {}
        for other, _, _, clock, other_cleared in domains:
            own_clock = {element for element in other_cleared if netlist.sequentials[element].clock == clock}
            if other != domain and own_clock and own_clock <= cleared:
                in_reset[clock] = other
        own, launched, also = {}, {}, collections.defaultdict(dict)
        for element, entry in findings_for(netlist, cleared).items():
            clock = netlist.sequentials[element].clock
            if clock in origin:
                launched[element] = entry
            elif clock in in_reset:
                also[in_reset[clock]][element] = entry
            else:
                own[element] = entry

        verdict = ("FAIL" if domain in gated else "report") if own else "ok"
        brief = None if domain in gated else detail
        print_findings(netlist, f"{domain} reset: {verdict}, same-clock samplers of what it clears asynchronously",
                       own, out, brief)
        if launched:
            print_findings(netlist, f"{domain} reset: samplers on the clock that asserts it", launched, out, brief)
        for other, findings in sorted(also.items()):
            print_findings(netlist, f"{domain} reset: samplers in the {other} domain, which it holds in reset too",
                           findings, out, brief)
        if own and domain in gated:
            failed.append(domain)
    print(f"\nchecked in {time.time() - start:.1f} s", file=out)
    return failed


def run_check(netlist_path, roots, clocks, gated, out, detail=None, edge_clocks=()):
    """Return the exit code (0 clean, 1 findings in a gated domain, 2 the check cannot run) and the failures."""
    try:
        failed = check(netlist_path, roots, clocks, gated, out, detail, edge_clocks)
    except CheckError as error:
        print(f"error: {error}", file=out)
        return 2, len(gated)
    return (1 if failed else 0), len(failed)


def self_test(cases, work):
    work.mkdir(parents=True, exist_ok=True)
    results = []

    def verdict(name, good, detail):
        results.append(good)
        print(f"self-test {name}: {'ok' if good else 'WRONG'} ({detail})")

    netlists = {}
    for name, expected, register in SELF_TEST_CASES:
        netlist = work / f"{name}.json"
        command = ["yosys", "-q", "-l", str(work / f"{name}.log"), "-p",
                   f"read_slang {cases / (name + '.sv')}; synth_ecp5 -nowidelut -top {name}; write_json {netlist}"]
        netlist.unlink(missing_ok=True)
        try:
            subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=300)
        except (OSError, subprocess.SubprocessError) as error:
            verdict(name, False, f"synthesis failed: {error}")
            continue
        netlists[name] = netlist
        report = work / f"{name}.txt"
        with open(report, "w") as handle:
            code, _ = run_check(netlist, SELF_TEST_ROOTS, SELF_TEST_CLOCKS, ["ref"], handle)
        named = register is None or re.search(rf"^  eng_clk\s+{register}\[", report.read_text(), re.M)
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
        broken = [
            ("missing root", good, [("ref", "no_such_hold", "ref_clk")], SELF_TEST_CLOCKS),
            ("missing clock", good, SELF_TEST_ROOTS, SELF_TEST_CLOCKS + [("usb_clk", "usb_clk")]),
            ("unknown cell", work / "unknown_cell.json", SELF_TEST_ROOTS, SELF_TEST_CLOCKS),
            ("missing netlist", work / "no_such.json", SELF_TEST_ROOTS, SELF_TEST_CLOCKS),
        ]
    else:
        verdict("cannot run", False, "no netlist of reset_check_sync")
    for name, netlist, roots, clocks in broken:
        with open(work / (name.replace(" ", "_") + ".txt"), "w") as handle:
            code, _ = run_check(netlist, roots, clocks, ["ref"], handle)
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
    code, failed = run_check(args.netlist, IMAGE_ROOTS, IMAGE_CLOCKS, IMAGE_GATED, out, report, IMAGE_EDGE_CLOCKS)
    if report:
        print(f"every register of the reported domains is in {args.report}")
    print(f"check-resets: {len(IMAGE_GATED) - failed} passed, {failed} failed")
    return code


if __name__ == "__main__":
    sys.exit(main())
