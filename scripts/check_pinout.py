#!/usr/bin/env python3
"""Check the LPF against the top-level ports, the pin plan and the Trellis package database."""
import argparse
import json
import pathlib
import re
import sys

IODB = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

# PIN PLAN
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}

# (port pattern, allowed banks, required IO_TYPE, pattern of the required pin function)
PORT_RULES = [
    (r"rx_clk", {6, 7}, "LVDS", r"PCLKT"),
    (r"rx_(frame|data\[\d+\])", {6, 7}, "LVDS", None),
    (r"tx_(clk|frame|data\[\d+\])", {2, 3}, "LVDS", None),
    (r"sdram_\w+(\[\d+\])?", {0, 1}, "LVCMOS33", None),
    (r"clk_25m", {0, 1}, "LVCMOS33", r"GPLL\dT_IN"),
    (r"usb_clk", {0, 1}, "LVCMOS33", r"PCLKT"),
    (r"usb_wr_n", {1}, "LVCMOS33", None),
    (r"usb_\w+(\[\d+\])?", {8}, "LVCMOS33", None),
    (r"(led_\w+|reset_button_n)", {6, 7}, "LVCMOS25", None),
]

FREQUENCIES = {
    ("PORT", "clk_25m"): 25.0,
    ("PORT", "rx_clk"): 300.0,
    ("PORT", "usb_clk"): 60.0,
    ("NET", "eng_clk"): 50.0,
    ("NET", "mem_clk"): 100.0,
    ("NET", "mem_clk_shift"): 100.0,
    ("NET", "tx_eclk_raw"): 300.0,
    ("NET", "link.tx_phy.eclk"): 300.0,
    ("NET", "link.tx_sclk"): 150.0,
    ("NET", "link.rx_phy.eclk"): 300.0,
    ("NET", "link.rx_sclk"): 150.0,
}

SYSCONFIG = {
    "CONFIG_IOVOLTAGE": "3.3",
    "MASTER_SPI_PORT": "DISABLE",
    "SLAVE_SPI_PORT": "DISABLE",
    "SLAVE_PARALLEL_PORT": "DISABLE",
}

IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
IOBUF_VALUES = {
    "IO_TYPE": {"LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVCMOS12", "LVDS"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DIFFRESISTOR": {"OFF", "100"},
}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


# LPF
def parse_lpf(path):
    """Return the LPF's commands; an unparsed command is an error."""
    lpf = {"locate": {}, "iobuf": {}, "frequency": {}, "sysconfig": {}, "errors": []}
    text = path.read_text()
    statements = []
    buffer = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].split("//")[0]
        if not line.strip():
            continue
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            statements.append((number, command.split()))
    if buffer.strip():
        lpf["errors"].append(f"unterminated command at the end: {buffer.strip()}")

    for number, words in statements:
        unquote = [word.strip('"') for word in words]
        verb = unquote[0] if unquote else ""
        if verb == "LOCATE" and len(words) == 5 and unquote[1] == "COMP" and unquote[3] == "SITE":
            port, pin = unquote[2], unquote[4]
            if port in lpf["locate"]:
                lpf["errors"].append(f"line {number}: second LOCATE for {port}")
            lpf["locate"][port] = pin
        elif verb == "IOBUF" and len(words) >= 4 and unquote[1] == "PORT":
            port = unquote[2]
            attributes = lpf["iobuf"].setdefault(port, {})
            for setting in unquote[3:]:
                if "=" not in setting:
                    lpf["errors"].append(f"line {number}: IOBUF setting without '=': {setting}")
                    continue
                key, value = setting.split("=", 1)
                if key not in IOBUF_VALUES:
                    lpf["errors"].append(f"line {number}: unknown IOBUF attribute {key}")
                elif value not in IOBUF_VALUES[key]:
                    lpf["errors"].append(f"line {number}: {key}={value} is not one of {sorted(IOBUF_VALUES[key])}")
                attributes[key] = value
        elif verb == "FREQUENCY" and len(words) == 5 and unquote[1] in ("PORT", "NET") and unquote[4].upper() == "MHZ":
            key = (unquote[1], unquote[2])
            if key in lpf["frequency"]:
                lpf["errors"].append(f"line {number}: second FREQUENCY for {key[1]}")
            try:
                lpf["frequency"][key] = float(unquote[3])
            except ValueError:
                lpf["errors"].append(f"line {number}: bad frequency {unquote[3]}")
        elif verb == "SYSCONFIG" and len(words) >= 2 and all("=" in word for word in unquote[1:]):
            for setting in unquote[1:]:
                key, value = setting.split("=", 1)
                lpf["sysconfig"][key] = value
        else:
            lpf["errors"].append(f"line {number}: unparsed command: {' '.join(words)}")
    return lpf


# PORTS
def ports_from_sv(path, top):
    """Expand the ANSI port list of the top module into port bits."""
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise SystemExit(f"module {top} not found in {path}")
    position = match.end()
    header = re.match(r"\s*(import\s+[\w:*,\s]+;)?\s*", text[position:])
    position += header.end()

    def balanced(start):
        depth = 0
        for index in range(start, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return index
        raise SystemExit(f"unbalanced parentheses in {path}")

    if text[position] == "#":
        position = balanced(text.index("(", position)) + 1
    position = text.index("(", position)
    body = text[position + 1:balanced(position)]
    ports = {}
    direction = None
    width = None
    for item in body.split(","):
        item = item.strip()
        declaration = re.match(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?"
                               r"(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)$", item)
        if not declaration:
            raise SystemExit(f"cannot parse port declaration: {item!r}")
        if declaration.group(1):
            direction = declaration.group(1)
            width = None
        if declaration.group(2) is not None:
            width = (int(declaration.group(2)), int(declaration.group(3)))
        elif declaration.group(1):
            width = None
        name = declaration.group(4)
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def ports_from_json(path, top):
    module = json.loads(path.read_text())["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        if len(bits) == 1 and "offset" not in port:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for index in range(len(bits)):
            bit = offset + (len(bits) - 1 - index if port.get("upto") else index)
            ports[f"{name}[{bit}]"] = port["direction"]
    return ports, set(module["netnames"])


# PACKAGE
def read_package(path):
    database = json.loads(path.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata.get(key, {})
        pins[pin] = {"row": key[0], "col": key[1], "pio": key[2], "bank": info.get("bank"),
                     "function": info.get("function", "")}
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    for name, pin in pins.items():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin["pio"]]
        pin["partner"] = by_site.get((pin["row"], pin["col"], partner))
    return pins


# I/O REGISTER BITS
# Every pin of the top and bottom edges has its register in the I/O cell, so
# the database must hold that cell's bits, or ecppack stops. The cell of PIO A
# is in the tile above the pin's column, that of PIO B one column on, in row 1
# for the top edge and row 95 for the bottom.
def io_register_tiles(iodb_path):
    grid = json.loads((iodb_path.parent / "tilegrid.json").read_text())
    tiledata = iodb_path.parent.parent / "tiledata"
    tiles = {}
    for name in grid:
        match = re.fullmatch(r"\w+_R(\d+)C(\d+):(\w+)", name)
        if match and "PIC" in match.group(3):
            tiles[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    modes = {}
    for tile_type in set(tiles.values()):
        text = (tiledata / tile_type / "bits.db").read_text()
        modes[tile_type] = set(re.findall(r"\.config_enum IOLOGIC(\w)\.MODE ", text))
    return tiles, modes


def has_io_register(info, tiles, modes):
    row = {0: 1}.get(info["row"], info["row"])
    column = info["col"] + (1 if info["pio"] == "B" else 0)
    tile_type = tiles.get((row, column))
    return tile_type, tile_type is not None and info["pio"] in modes[tile_type]


def port_rule(port):
    for pattern, banks, io_type, function in PORT_RULES:
        if re.fullmatch(pattern, port):
            return banks, io_type, function
    return None


GROUPS = ["clk_25m", "reset_button_n", "rx_", "tx_", "sdram_", "usb_", "led_"]


def natural(text):
    group = next((index for index, prefix in enumerate(GROUPS) if text.startswith(prefix)), len(GROUPS))
    return [group] + [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# REPORT TABLE
def pin_table(ports, lpf, pins):
    rows = []
    for port in sorted(ports, key=natural):
        pin = lpf["locate"].get(port, "-")
        info = pins.get(pin, {})
        io_type = lpf["iobuf"].get(port, {}).get("IO_TYPE", "-")
        partner = info.get("partner") if io_type == "LVDS" else None
        rows.append((port, ports[port], pin, str(info.get("bank", "-")), io_type, partner or "",
                     info.get("function", "")))
    header = ("port", "direction", "pin", "bank", "I/O standard", "pair", "pin function")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=pathlib.Path, default=pathlib.Path("syn/toe_top.lpf"))
    parser.add_argument("--top", type=pathlib.Path, default=pathlib.Path("rtl/top/toe_top.sv"))
    parser.add_argument("--json", type=pathlib.Path, help="synthesized netlist; ports and net names come from it")
    parser.add_argument("--iodb", type=pathlib.Path, default=IODB)
    parser.add_argument("--doc", type=pathlib.Path, help="pin plan document whose pin table must match")
    parser.add_argument("--table", action="store_true", help="print the pin table for the document")
    args = parser.parse_args()

    checks = Checks()
    pins = read_package(args.iodb)
    register_tiles, register_modes = io_register_tiles(args.iodb)
    lpf = parse_lpf(args.lpf)
    nets = None
    if args.json:
        ports, nets = ports_from_json(args.json, "toe_top")
    else:
        ports = ports_from_sv(args.top, "toe_top")
    if not ports:
        raise SystemExit("no ports found")

    if args.table:
        print(pin_table(ports, lpf, pins))
        return 0

    for error in lpf["errors"]:
        checks.check(False, error)

    # CONSTRAINTS PER PORT
    used = {}
    bank_levels = {}
    for port in sorted(ports, key=natural):
        direction = ports[port]
        pin = lpf["locate"].get(port)
        attributes = lpf["iobuf"].get(port, {})
        io_type = attributes.get("IO_TYPE")
        checks.check(pin is not None, f"{port}: no LOCATE")
        checks.check(io_type is not None, f"{port}: no IOBUF IO_TYPE")
        if pin is None or io_type is None:
            continue
        info = pins.get(pin)
        if not checks.check(info is not None, f"{port}: pin {pin} is not bonded in {PACKAGE}"):
            continue
        bank = info["bank"]
        claimed = [pin]
        if io_type == "LVDS":
            true_pair = info["pio"] == "A" and info["partner"] is not None
            checks.check(true_pair, f"{port}: LVDS on {pin} (PIO {info['pio']}), not the A pin of a bonded A/B pair")
            if direction != "input":
                checks.check(bank in LVDS_OUTPUT_BANKS, f"{port}: LVDS output on bank {bank}, only banks 2, 3, 6 and 7")
            if info["partner"]:
                claimed.append(info["partner"])
        for item in claimed:
            checks.check(item not in used, f"{port}: pin {item} already used by {used.get(item)}")
            used.setdefault(item, port)
        if info["row"] in (0, 95) and io_type != "LVDS":
            tile_type, found = has_io_register(info, register_tiles, register_modes)
            checks.check(found, f"{port}: pin {pin} has no I/O register bits in the database (tile {tile_type})")

        rule = port_rule(port)
        if checks.check(rule is not None, f"{port}: no side rule for this port"):
            banks, required_type, function = rule
            checks.check(bank in banks, f"{port}: pin {pin} is on bank {bank} ({BANK_SIDE.get(bank)}), "
                                        f"the plan puts it on bank {sorted(banks)}")
            checks.check(io_type == required_type, f"{port}: IO_TYPE {io_type}, the plan says {required_type}")
            if function:
                checks.check(re.search(function, info["function"]) is not None,
                             f"{port}: pin {pin} ({info['function'] or 'no function'}) is not a {function} pin")

        if io_type in IO_VOLTAGE:
            level = IO_VOLTAGE[io_type]
        elif io_type == "LVDS" and direction != "input":
            level = 2.5
        else:
            level = None
        if level is not None:
            bank_levels.setdefault(bank, {}).setdefault(level, []).append(port)
            checks.check(BANK_VCCIO.get(bank) == level, f"{port}: {io_type} needs {level} V, bank {bank} "
                                                        f"is planned at {BANK_VCCIO.get(bank)} V")
        if "DRIVE" in attributes:
            checks.check(io_type == "LVCMOS33", f"{port}: DRIVE set on {io_type}; Trellis sets it on 3.3 V pins only")
        if "DIFFRESISTOR" in attributes:
            checks.check(io_type == "LVDS" and direction == "input", f"{port}: DIFFRESISTOR on a non-LVDS-input port")

    for bank, levels in sorted(bank_levels.items()):
        checks.check(len(levels) == 1, f"bank {bank} mixes VCCIO levels: " +
                     ", ".join(f"{level} V ({', '.join(names[:3])})" for level, names in sorted(levels.items())))

    for port in sorted(set(lpf["locate"]) | set(lpf["iobuf"]), key=natural):
        checks.check(port in ports, f"{port}: constrained in the LPF but not a port of toe_top")

    # CLOCKS
    for key, frequency in sorted(FREQUENCIES.items()):
        found = lpf["frequency"].get(key)
        checks.check(found == frequency, f"FREQUENCY {key[0]} {key[1]}: {found} MHz in the LPF, {frequency} MHz planned")
    for key in sorted(set(lpf["frequency"]) - set(FREQUENCIES)):
        checks.check(False, f"FREQUENCY {key[0]} {key[1]}: not a planned clock")
    for kind, name in sorted(lpf["frequency"]):
        if kind == "PORT":
            checks.check(name in ports, f"FREQUENCY PORT {name}: not a port of toe_top")
        elif nets is not None:
            checks.check(name in nets, f"FREQUENCY NET {name}: no such net in {args.json}")

    # CONFIGURATION
    for key, value in SYSCONFIG.items():
        checks.check(lpf["sysconfig"].get(key) == value, f"SYSCONFIG {key}: {lpf['sysconfig'].get(key)}, needs {value}")
    checks.check(float(SYSCONFIG["CONFIG_IOVOLTAGE"]) == BANK_VCCIO[8], "CONFIG_IOVOLTAGE differs from bank 8 VCCIO")

    # DOCUMENT
    if args.doc:
        text = args.doc.read_text()
        table = pin_table(ports, lpf, pins)
        checks.check(table in text, f"{args.doc}: pin table differs from the LPF (regenerate with --table)")

    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"ports {len(ports)}, pins used {len(used)}, banks {sorted(bank_levels)}")
    print(f"pinout: {checks.passed} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
