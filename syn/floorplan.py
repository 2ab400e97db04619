import re

# BLOCK RAM ROWS
# The LFE5U-85F has 52 DP16KD sites in each of rows 22, 46, 70 and 82, at
# columns 4 to 120; the 26th site of a row is at column 60 and the 27th at 62,
# so the halves split between columns 61 and 62. A slice needs 30 sites.
# The block RAMs of slices 0 and 1 take the halves of rows 22 and 46, and
# those of slices 2 and 3 the halves of rows 70 and 82. Every other block RAM
# (link, store, register file, trace) takes row 46, so that none of them
# displaces a slice from row 22, and eight sites of row 46 are left for the
# four block RAMs that each of slices 0 and 1 cannot fit in its half of row 22.
#
# Every region is a rectangle, and a block RAM region begins and ends on a
# block RAM row. The annealing refinement picks a new site for a constrained
# cell near its place, clamped to the bounding box of its region, and retries
# until the site is in the region. A cell left outside a region that has no
# site of its type near the clamped place makes the refinement retry
# forever. An earlier floorplan, which gave slices 0 and 1 six sites each
# from the ends of row 46, stopped seeds in the refinement.

# REGIONS
# (region, x0, y0, x1, y1); tiles inclusive.
#
# The three bands of logic rows are sized to their LUTs. The eng_clk logic
# outside the slices (router, arbiter, the store's engine side, trace, the
# register file, the link's engine side, egress) synthesizes to about 13,700
# LUTs; in the earlier core band (rows 35 to 57, 2,090 logic tiles) that was
# 82% of its LUT sites against 52 to 59% in the slice bands, and router2's
# congestion maps of commit 6ada8a1 put three quarters of the overused wires
# in the core band's right half and the bottom of slice 1. With the core band
# at rows 31 to 61 every band is filled to 59 to 67% of its LUT sites.
#
# The core region reaches three rows into each slice band. Held to rows 31
# to 61, the static placer's strict legalisation of every netlist from
# commit 9edafb5 on ran without end, on every seed tried, and it ended at
# once without the core region or with these rows. The cell it could not
# place was not found.
REGIONS = [
    ("slice0", 1, 1, 61, 30),
    ("slice1", 62, 1, 125, 30),
    ("slice2", 1, 62, 61, 94),
    ("slice3", 62, 62, 125, 94),
    ("core", 16, 28, 110, 64),
    ("store_core", 16, 31, 62, 61),
    ("transmit_core", 63, 31, 110, 61),
    ("receive", 1, 12, 24, 90),
    ("transmit", 102, 12, 125, 90),
    ("sdram", 10, 1, 116, 10),
    ("slice0_ram", 1, 22, 61, 46),
    ("slice1_ram", 62, 22, 125, 46),
    ("slice2_ram", 1, 70, 61, 82),
    ("slice3_ram", 62, 70, 125, 82),
    ("middle_ram", 1, 46, 125, 46),
]

# Cells go to a region by name, or else by the clock of their flip-flop, so
# that the gearing-side logic of the link and the SDRAM controller stay by
# their pins whatever their names.
BY_NAME = [
    ("slice0", r"^engine\.(.*\.)?\w*slice\w*\[?0\]?\."),
    ("slice1", r"^engine\.(.*\.)?\w*slice\w*\[?1\]?\."),
    ("slice2", r"^engine\.(.*\.)?\w*slice\w*\[?2\]?\."),
    ("slice3", r"^engine\.(.*\.)?\w*slice\w*\[?3\]?\."),
]
# The store's engine side is the largest unit of the core band (about 3,900
# LUTs and 2,600 flip-flops), and its handle CAM and lookup nets led router2's
# overuse on commit 6ada8a1, where it sat in the band's right half with the
# link's transmit queue and beside the transmit pins. Its eng_clk flip-flops
# take the band's left half, so that the two do not share the same wires.
#
# The store's output runs through egress into the link's transmit queue and
# transmit FIFO, whose write side ends beside the transmit pins. With the
# store in the left half, three of eight seeds of commit d2aeeb4 had their
# worst eng_clk path from the transmit queue through the egress load count
# into the transmit FIFO's write pointer, with the egress and a LUT of the
# transmit queue by the receive pins (4 ns to the write pointer). The eng_clk
# flip-flops of egress, the transmit queue and the transmit FIFO take the
# band's right half, beside the transmit region.
BY_NAME_CLOCK = [
    ("store_core", r"^store\.", "eng_clk"),
    ("transmit_core", r"^(egress\.|link\.core\.tx_(queue|fifo)\.)", "eng_clk"),
]
BY_CLOCK = [
    ("receive", "link.rx_sclk"),
    ("transmit", "link.tx_sclk"),
    ("sdram", "mem_clk"),
    ("core", "eng_clk"),
]

# Only flip-flops and block RAMs are constrained, and block RAMs only by name
# or to row 46, because the SDRAM and gearing regions hold no block RAM sites. LUTs follow
# their loads, and a carry chain or a distributed RAM is a cluster whose cells
# must share one region, which the Python API cannot see.
CONSTRAINED = {"TRELLIS_FF", "DP16KD", "PDPW16KD"}

for name, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

def clock_of(cell):
    for port in ("CLK", "CLKA", "CLKW"):
        if port in cell.ports and cell.ports[port].net is not None:
            return cell.ports[port].net.name.replace("$glbnet$", "")
    return ""


name_rules = [(region, re.compile(pattern)) for region, pattern in BY_NAME]
name_clock_rules = [(region, re.compile(pattern), net) for region, pattern, net in BY_NAME_CLOCK]
counts = {name: 0 for name, *_ in REGIONS}
assigned = {}
for cell_name, cell in ctx.cells:
    if cell.type not in CONSTRAINED:
        continue
    region = next((region for region, pattern in name_rules if pattern.search(cell_name)), None)
    if region is not None and cell.type != "TRELLIS_FF":
        region += "_ram"
    if region is None and cell.type == "TRELLIS_FF":
        clock = clock_of(cell)
        region = next((region for region, pattern, net in name_clock_rules
                       if net == clock and pattern.search(cell_name)), None)
        if region is None:
            region = next((region for region, net in BY_CLOCK if net == clock), None)
    elif region is None:
        region = "middle_ram"
    if region is not None:
        ctx.constrainCellToRegion(cell_name, region)
        assigned[cell_name] = region
        counts[region] += 1

# CROSSING SOURCES
# An eng_clk flip-flop without a clock enable whose every load is a
# flip-flop of one faster clock that has a region is the source of a
# crossing, such as the link's accept level into its rx_sclk synchronizer. It
# goes to its loads' region, so that the crossing's routed delay stays within
# the faster clock's period; the path into it is then timed in eng_clk, at
# 20 ns. A source with an enable stays by its own logic, because its enable
# path can already be long: with the transmit FIFO's write pointer moved
# beside the transmit pins, one seed missed eng_clk on that enable.
region_of_clock = {net: region for region, net in BY_CLOCK}
crossing_sources = {}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        continue
    own = clock_of(cell)
    if own != "eng_clk":
        continue
    if "CE" in cell.ports and cell.ports["CE"].net is not None:
        continue
    loads = []
    for user in cell.ports["Q"].net.users:
        loads.append(user.cell)
    if not loads or any(load.type != "TRELLIS_FF" for load in loads):
        continue
    sinks = {clock_of(load) for load in loads}
    if len(sinks) != 1:
        continue
    sink = sinks.pop()
    if sink == own or sink not in region_of_clock:
        continue
    region = region_of_clock[sink]
    if assigned.get(cell_name) == region:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    group = (re.sub(r"_TRELLIS_FF.*$", "", cell_name), sink, region)
    crossing_sources[group] = crossing_sources.get(group, 0) + 1
for (source, sink, region), count in sorted(crossing_sources.items()):
    print(f"floorplan: crossing sources {source} ({count}, to {sink}) in {region}")

print("floorplan: " + ", ".join(f"{region} {count}" for region, count in counts.items()))
empty = [region for region, count in counts.items() if count == 0]
if empty:
    raise SystemExit(f"floorplan: no cells matched regions {empty}; cell or clock names have changed")
