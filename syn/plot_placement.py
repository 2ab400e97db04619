#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr netlist as a PNG, coloured by unit."""
import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 6                     # pixels per tile
COLUMNS, ROWS = 127, 96       # LFE5U-85F tile grid
BRAM_ROWS = (22, 46, 70, 82)

# (label, cell name pattern, colour); the first match wins.
UNITS = [
    ("SLICE 0", r"^engine\.(.*\.)?\w*slice\w*\[?0\]?\.", (230, 80, 80)),
    ("SLICE 1", r"^engine\.(.*\.)?\w*slice\w*\[?1\]?\.", (240, 160, 60)),
    ("SLICE 2", r"^engine\.(.*\.)?\w*slice\w*\[?2\]?\.", (220, 220, 70)),
    ("SLICE 3", r"^engine\.(.*\.)?\w*slice\w*\[?3\]?\.", (120, 210, 90)),
    ("ENGINE", r"^engine\.", (90, 200, 200)),
    ("RECEIVE", r"^link\.(.*\.)?\w*(rx|receive)", (80, 130, 240)),
    ("TRANSMIT", r"^link\.(.*\.)?\w*(tx|transmit)", (170, 110, 240)),
    ("LINK", r"^link\.", (120, 120, 220)),
    ("STORE", r"^store\.", (240, 110, 200)),
    ("EGRESS", r"^egress\.", (255, 255, 255)),
    ("CLOCKS", r"^(clocks|resets)\.", (160, 160, 160)),
    ("USB", r"^usb", (60, 170, 130)),
    ("REGISTERS", r"^regs\.", (200, 140, 100)),
    ("TRACE", r"^trace\.", (150, 60, 130)),
    ("OTHER", r".", (100, 100, 100)),
]

# 3 x 5 glyphs, one string of 15 bits per character, row by row.
FONT = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "K": "101101110101101", "L": "100100100100111", "M": "101111111101101",
    "N": "110101101101101", "O": "010101101101010", "P": "110101110100100", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "V": "101101101101010",
    "X": "101101010101101", "0": "111101101101111", "1": "010110010010111", "2": "110001010100111",
    "3": "110001010001110", "4": "101101111001001", "5": "111100111001111", "6": "111100111101111",
    "7": "111001001010010", "8": "111101111101111", "9": "111101111001111", " ": "000000000000000",
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    netlist = json.load(open(args.routed))
    top = next(iter(netlist["modules"].values()))
    legend_height = 12 * ((len(UNITS) + 3) // 4) + 6
    width, height = COLUMNS * SCALE, ROWS * SCALE + legend_height
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, size_x, size_y, colour):
        for y in range(max(0, y0), min(height, y0 + size_y)):
            row = (y * width + max(0, x0)) * 3
            for _ in range(max(0, x0), min(width, x0 + size_x)):
                pixels[row:row + 3] = bytes(colour)
                row += 3

    for row in BRAM_ROWS:
        fill(0, row * SCALE + SCALE // 2, width, 1, (70, 70, 70))

    patterns = [(label, re.compile(pattern), colour) for label, pattern, colour in UNITS]
    counts = {label: 0 for label, _, _ in UNITS}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            continue
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        label, _, colour = next(p for p in patterns if p[1].search(name))
        counts[label] += 1
        placed += 1
        # Spread the bels of one tile over a 2 x 2 grid so neighbours stay visible.
        offset = sum(map(ord, site)) % 4
        size = 3 if cell["type"] in ("DP16KD", "PDPW16KD") else 2
        fill(x * SCALE + (offset % 2) * 3, y * SCALE + (offset // 2) * 3, size, size, colour)

    if placed == 0:
        print("no placed cells found (no NEXTPNR_BEL attributes)")
        return 1

    for index, (label, _, colour) in enumerate(UNITS):
        left = 6 + (index % 4) * (width // 4)
        top_edge = ROWS * SCALE + 6 + (index // 4) * 12
        fill(left, top_edge, 8, 8, colour)
        cursor = left + 12
        for char in f"{label} {counts[label]}":
            glyph = FONT.get(char, FONT[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    fill(cursor + (bit % 3) * 2, top_edge - 1 + (bit // 3) * 2, 2, 2, (220, 220, 220))
            cursor += 8

    write_png(args.png, width, height, pixels)
    print(f"{placed} cells drawn to {args.png}: " + ", ".join(f"{k} {v}" for k, v in counts.items() if v))
    return 0


if __name__ == "__main__":
    sys.exit(main())
