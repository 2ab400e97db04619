#!/usr/bin/env python3

import argparse
import concurrent.futures
import fcntl
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "ref"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare import compare, parse_line  # noqa: E402
import host_script  # noqa: E402
import toe_model  # noqa: E402
from toe_model import CHAIN_LIMIT_DEFAULT, FANOUT_LIMIT_DEFAULT  # noqa: E402

# BUILD set on the make command line reaches the environment.
BUILD = (ROOT / os.environ.get("BUILD", "build")).resolve() / "toptb"
RTL = ROOT / "rtl"
SEQ_MASK = (1 << 32) - 1
LATENCY_BOUND_NS = 2000.0
ENGINE_CYCLE_NS = 20
MESSAGE_SPACING_NS = 10          # two lanes per engine cycle outside GAP lines


# SOURCES
def rtl_files():
    engine = sorted((RTL / "engine").glob("*.sv"))
    units = (engine + sorted((RTL / "macro" / "fpga").glob("*.sv"))
             + sorted((RTL / "top" / "link").glob("*.sv"))
             + sorted((RTL / "top" / "dstore").glob("*.sv"))
             + sorted((RTL / "top" / "usb").glob("*.sv"))
             + sorted((RTL / "top" / "trace").glob("*.sv")))
    packages = [path for path in units if path.name.endswith("_pkg.sv")]
    others = [path for path in units if not path.name.endswith("_pkg.sv")]
    own = sorted((RTL / "top" / "regs").glob("*.sv")) + [RTL / "top" / name for name in
           ("toe_clocks.sv", "toe_resets.sv", "toe_egress.sv", "toe_top.sv")]
    return packages + others + own


def bench_files():
    # The store's ODDRX1F model is taken from its unit testbench, because the
    # ECP5 model folder has none.
    return (sorted((ROOT / "tb" / "models" / "ecp5").glob("*.sv"))
            + [ROOT / "tb" / "dstore" / "oddrx1f_model.sv",
               ROOT / "tb" / "models" / "sdram" / "sdram_model.sv",
               ROOT / "tb" / "models" / "partner" / "toe_partner.sv",
               ROOT / "tb" / "models" / "ft232h" / "ft232h_model.sv",
               ROOT / "tb" / "top" / "tb_top.sv"])


def sources_digest(files, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in files:
        digest.update(path.read_bytes())
    return digest.hexdigest()


def build_verilator(jobs, coverage=False):
    """Build the Verilator binary unless its sources are unchanged.

    CI runs the cases and the user guide's examples side by side on this
    binary, so a build holds a lock and a second caller waits for it.
    """
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / ("%s.lock" % ("coverage" if coverage else "verilator")), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return locked_build(jobs, coverage)


def locked_build(jobs, coverage):
    files = rtl_files() + bench_files()
    out = BUILD / ("coverage" if coverage else "verilator")
    stamp = out / "sources.sha"
    binary = out / "tb_top"
    digest = sources_digest(files, "coverage" if coverage else "verilator")
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-O2", "-CFLAGS", "-O2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ps/1ps", "-j", str(jobs), "--top-module", "tb_top",
               "-Mdir", str(out), "-o", "tb_top"] + (["--coverage-line"] if coverage else []) \
        + [str(path) for path in files]
    with open(out / "build.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0 or not binary.exists():
        raise RuntimeError("Verilator build failed, see %s" % (out / "build.log"))
    stamp.write_text(digest)
    return binary


def private_copy(binary):
    """A copy of the simulator for this run, so that a rebuild by another run cannot touch it."""
    copy = BUILD / "runs" / ("tb_top.%d" % os.getpid())
    copy.parent.mkdir(parents=True, exist_ok=True)
    for old in copy.parent.glob("tb_top.*"):
        pid = int(old.suffix[1:])
        try:
            os.kill(pid, 0)
        except OSError:
            old.unlink()
    copy.write_bytes(Path(binary).read_bytes())
    copy.chmod(0o755)
    return copy


NETLIST = BUILD / "netlist" / "toe_top_netlist.v"


def strip_unmodelled_parameters(text):
    """Drop the parameters that synthesis writes and the primitive models lack.

    Only defaults may go: a pin multiplexer set to the pin itself, an all-zero
    initial value, static initialisation. Anything else stops the build,
    because the model would then simulate something other than the netlist.
    """
    declared = {}
    for path in bench_files():
        source = path.read_text()
        for module in re.finditer(r"module\s+(\w+)\s*(#\((.*?)\))?\s*\(", source, re.S):
            declared[module.group(1)] = set(re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=",
                                                       module.group(3) or ""))

    def harmless(name, value):
        if name.endswith("MUX"):
            return value.strip('"') == name[:-3]
        if name.startswith("INITVAL_"):
            return int(value.split("'h")[1], 16) == 0
        if name == "GSR":
            return True                     # no global set/reset pulse in simulation
        if name == "WID":
            return int(value.split("'d")[-1]) == 0
        return name == "INIT_DATA" and value == '"STATIC"'

    def clean(match):
        module, body = match.group(1), match.group(2)
        if module not in declared:
            return match.group(0)
        kept = []
        for assignment in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
            name, value = assignment.groups()
            if name in declared[module]:
                kept.append(".%s(%s)" % (name, value))
            elif not harmless(name, value):
                raise RuntimeError("netlist sets %s of %s to %s, which its model ignores" % (name, module, value))
        return "  %s #(\n    %s\n  )" % (module, ",\n    ".join(kept))

    return re.sub(r"  (\w+) #\((.*?)\n  \)", clean, text, flags=re.S)


def without_modules(text, names):
    """Library text without the named modules, each with its attribute line."""
    for match in reversed(list(re.finditer(r"^(\(\*[^\n]*\*\)\s*\n)?module\s+(\w+)", text, re.M))):
        if match.group(2) in names:
            end = text.index("endmodule", match.end()) + len("endmodule")
            text = text[:match.start()] + text[end:]
    return text


def build_netlist(jobs):
    """Verilator build of the synthesized netlist with the ECP5 cell library.

    The installed simulation library is read at run time, less the cells that
    the model folder provides (DP16KD, TRELLIS_IO and the RTL's own I/O cells).
    """
    if not NETLIST.exists():
        raise RuntimeError("no netlist at %s (make toptb-netlist synthesizes it)" % NETLIST)
    library = Path(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip()) / "ecp5"
    out = BUILD / "netlist" / "sim"
    out.mkdir(parents=True, exist_ok=True)
    modelled = set()
    for path in bench_files():
        modelled |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    text = without_modules((library / "cells_sim.v").read_text(), modelled)
    cells = out / "cells_sim_without_models.v"
    cells.write_text(text)
    # included parts of the library, less the modelled cells, found before the originals
    for name in re.findall(r'`include "(\w+\.vh)"', text):
        (out / name).write_text(without_modules((library / name).read_text(), modelled))

    # generic Yosys cells left in the netlist (the tristates of the inout pins)
    generic = (library.parent / "simcells.v").read_text()
    names = sorted(set(re.findall(r"\\(\$_[A-Z0-9_]+_) ", NETLIST.read_text())))
    extracted = []
    for name in names:
        start = generic.index("module \\%s " % name)
        extracted.append(generic[start:generic.index("endmodule", start) + len("endmodule")])
    generic_cells = out / "yosys_cells.v"
    generic_cells.write_text("\n".join(extracted) + "\n")
    netlist = out / "toe_top_netlist.v"
    netlist.write_text(strip_unmodelled_parameters(NETLIST.read_text()))
    files = [netlist, cells, generic_cells] + bench_files()
    binary = out / "tb_top"
    stamp = out / "sources.sha"
    digest = sources_digest(files, "netlist")
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary
    # The C++ of the 48 MB netlist is compiled without optimization: at -O2
    # the compile takes hours on three cores, and the smoke case is short.
    command = ["verilator", "--binary", "--timing", "-O2", "-CFLAGS", "-O0", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ps/1ps", "-j", str(jobs),
               "--top-module", "tb_top", "+define+NETLIST", "-I%s" % out, "-I%s" % library, "-Mdir", str(out), "-o", "tb_top"] \
        + [str(path) for path in files]
    with open(out / "build.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0 or not binary.exists():
        raise RuntimeError("Verilator build of the netlist failed, see %s" % (out / "build.log"))
    stamp.write_text(digest)
    return binary


def build_icarus():
    files = rtl_files() + bench_files()
    out = BUILD / "icarus"
    out.mkdir(parents=True, exist_ok=True)
    image = out / "tb_top.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_top"] + [str(path) for path in files]
    with open(out / "build.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0:
        raise RuntimeError("Icarus build failed, see %s" % (out / "build.log"))
    return image


# CASES
# Board knobs: pin delays in ps (clock, frame, data 0 to 7), so the data
# lanes sit up to 400 ps either side of the frame lane.
SKEWED = [800, 700, 300, 1100, 500, 900, 400, 1000, 650, 750]
EVEN = [600] * 10


# The partner launches 100 to 160 ps after its clock edge: frame and data pins
# that far behind the clock pin, 151 ps on the frame lane and data lane 5.
def late_delays(clock, seed=None):
    data = [104, 138, 160, 117, 129, 100, 143]
    if seed is not None:
        random.Random(seed).shuffle(data)
    return [clock, clock + 151] + [clock + offset for offset in data[:5] + [151] + data[5:]]

CASES = {
    "top_smoke": dict(
        trf="top_smoke.trf", delays=SKEWED, ppm=50, start_ns=260000, timeout_us=2000, sessions=1,
        about="short mixed traffic, also run on the synthesized netlist"),
    "top_main": dict(
        trf="top_main.trf", ppm=100, ppm_end=-100, sweep_ns=500000, gap_percent=10, delays=SKEWED,
        timeout_us=4000, sessions=1,
        about="generator traffic, credit withholding, gaps, +100 to -100 ppm, lane skew, partner reset"),
    "top_r7_clock_stop": dict(
        trf="top_r7_clock_stop.trf", ppm=-60, delays=SKEWED, timeout_us=4000, sessions=1, stops=3,
        about="clock stops mid-message with unread words, automatic retrain, repeated"),
    "top_r3_post_burst": dict(
        trf="top_r3_post_burst.trf", delays=EVEN, start_ns=260000, timeout_us=3000, sessions=1,
        latency_bound=True, about="64 POSTs back to back then the trigger, read-after-write"),
    "top_r8_tx_reset": dict(
        trf="top_r8_tx_reset.trf", ppm=40, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=1,
        resets={"tx": 1}, about="tx reset during a release burst"),
    "top_r8_tx_reset_short": dict(
        trf="top_r8_tx_reset_short.trf", ppm=80, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=1,
        resets={"tx": 1}, about="533 ns tx reset during a release burst, partner at +80 ppm"),
    "top_s3_rx_reset": dict(
        trf="top_s3_rx_reset.trf", ppm=-40, delays=SKEWED, timeout_us=3000, sessions=1,
        resets={"rx": 1}, about="rx reset while the partner holds credits and keeps sending"),
    "top_s4_eng_reset": dict(
        trf="top_s4_eng_reset.trf", ppm=25, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=2, eng_resets=1,
        resets={"eng": 1}, about="eng reset mid-traffic, new session, model restarted"),
    "top_s5_mem_reset": dict(
        trf="top_s5_mem_reset.trf", ppm=-25, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=1,
        resets={"mem": 1}, about="mem reset mid-traffic, descriptors intact"),
    "top_s2_credit_deadlock": dict(
        trf="top_s2_credit_deadlock.trf", delays=SKEWED, timeout_us=3000, sessions=1,
        about="partner withholds credits until both directions stop, then grants"),
    "top_stale_linkup": dict(
        trf="top_stale_linkup.trf", ppm=-30, delays=SKEWED, timeout_us=3000, sessions=1, stale_replays=6,
        max_downs=12,
        about="LINKUP copies of an earlier attempt replayed in both directions after the partner goes down"),
    "top_s6_worst_burst": dict(
        trf="top_s6_worst_burst.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, about="two full fan-outs in consecutive INCs at full load"),
    "top_s7_one_bank_burst": dict(
        trf="top_s7_one_bank_burst.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, one_bank=True, plusargs=["+bank_trace"],
        about="two full fan-outs in consecutive INCs at full load, every released handle of a burst in one bank"),
    "top_s8_count_walk_burst": dict(
        trf="top_s8_count_walk_burst.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, fanout_rejects=20,
        about="two full fan-outs at full load right behind POSTs that count-walk full chains, one or four slices"),
    "top_s9_replyfull_burst": dict(
        trf="top_s9_replyfull_burst.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, fanout_rejects=8, walk_rejects=56,
        about="eight POSTs that need a count walk on one slice, READs on a second, a full fan-out on a third"),
    "top_s10_walks_back_to_back": dict(
        trf="top_s10_walks_back_to_back.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, fanout_rejects=8, walk_rejects=24,
        about="two full fan-outs at full load right behind four POSTs that need a count walk on the trigger's slice"),
    "top_s11_dense_walks": dict(
        trf="top_s11_dense_walks.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, fanout_rejects=48, walk_rejects=47,
        about="count walks on the hot slice as close as the walk debt admits, each ahead of a full fan-out there"),
    "top_s12_chain_tail_triggers": dict(
        trf="top_s12_chain_tail_triggers.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, fanout_rejects=4, walk_rejects=4,
        about="runs of eight hot INCs in a row at full load, each releasing from the tail of a full chain"),
    "top_s13_false_filter_hits": dict(
        trf="top_s13_false_filter_hits.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1,
        latency_bound=True, fanout_rejects=4, walk_rejects=4,
        about="runs of eight hot INCs in a row whose filter hits a full chain with no match, then a full fan-out"),
    "top_reconfigure": dict(
        trf="top_reconfigure.trf", ppm=20, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=2,
        about="prototype reconfigured mid-traffic while the partner keeps its session state"),
    "top_stale_aged": dict(
        trf="top_stale_aged.trf", ppm=-20, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=1,
        aged_replays=[16, 17], max_downs=40,
        about="LINKUP copies 16 and 17 link losses old, replayed in the handshake and in RUN"),
    "top_credit_spacing": dict(
        trf="top_credit_spacing.trf", delays=EVEN, start_ns=260000, timeout_us=3000, sessions=1,
        credit_release_run=300,
        about="300 RELEASEs of one trigger with ack and limit unchanged, so only the periodic CREDIT is due"),
}
CASES.update({
    "top_registers": dict(
        trf="top_registers.trf", delays=SKEWED, ppm=20, start_ns=120000, timeout_us=3000, sessions=1,
        host_checks=["check_counts"], about="every register written and read through the bridge at full load"),
    "top_bridge": dict(
        trf="top_bridge.trf", delays=SKEWED, ppm=-20, timeout_us=3000, sessions=1,
        host_checks=["check_backpressure", "check_waiting_in_reset"],
        about="unknown, truncated and cut commands, usb_clk stop, commands in usb reset, back-pressure"),
    "top_trace": dict(
        trf="top_trace.trf", delays=SKEWED, ppm=10, start_ns=260000, timeout_us=4000, fault_timeout_us=2500,
        sessions=1,
        host_checks=["check_trace"],
        about="trace triggered on post, probe, overflow, release and a masked counter, read during traffic"),
    "top_counter_write": dict(
        trf="top_counter_write.trf", delays=SKEWED, ppm=-10, timeout_us=3000, sessions=1,
        host_checks=["check_counter_access"], about="counter write and read through the bus among INCs to it"),
    "top_latency": dict(
        trf="top_latency.trf", delays=EVEN, start_ns=260000, timeout_us=3000, sessions=1,
        host_checks=["check_latency"], about="latency monitor maximum and histogram against the engine boundary"),
})
for domain in ("ref", "eng", "mem", "tx", "rx", "usb"):
    CASES["top_reset_%s" % domain] = dict(
        trf="top_reset_%s.trf" % domain, ppm=30, delays=SKEWED, start_ns=260000, timeout_us=3000,
        sessions=2 if domain == "eng" else 1, eng_resets=1 if domain == "eng" else 0, resets={domain: 1},
        host_checks=["check_waiting_in_reset"] if domain == "usb" else [],
        about="%s reset alone mid-traffic, traffic in the first cycle after it" % domain)
CASES["top_reset_clock_edges"] = dict(
    trf="top_reset_clock_edges.trf", ppm=-60, delays=SKEWED, timeout_us=3000, sessions=1,
    about="partner clock and usb_clk stopped around their monitors' loss times, every reset net fall on a clock edge")
CASES["top_late_launch_stops"] = dict(
    trf="top_late_launch_stops.trf", ppm=-30, delays=late_delays(700), start_ns=260000, timeout_us=3000,
    sessions=1, stops_kept_up=True, host_checks=["check_no_retrain"],
    about="partner launching 100 to 160 ps late, clock stops shorter than a loss after POST words 0 and 2")

# USB CLOCK STOP UNDER A RESET REQUEST
# The reset event runs the host file's block 1, which writes the request and
# stops usb_clk inside its hold.
for domain in ("mem", "ref"):
    CASES["top_usb_stop_%s" % domain] = dict(
        trf="top_usb_stop_%s.trf" % domain, ppm=30, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=1,
        reset_block=1, stop_reset=domain, host_checks=["check_reset_in_stop"],
        about="usb_clk stopped for 100 us inside the hold of a %s reset request" % domain)

# CANCEL
CASES.update({
    "top_cancel_hot": dict(
        trf="top_cancel_hot.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1, latency_bound=True,
        about="full-load traffic, four hot counters each cancelled among INCs and POSTs of it"),
    "top_cancel_chain": dict(
        trf="top_cancel_chain.trf", ppm=15, delays=SKEWED, start_ns=260000, timeout_us=3000, sessions=1,
        reclaims=True, about="CANCELs while a chain fills and while a walk runs, a walk during the bucket's scrub"),
    "top_cancel_overflow": dict(
        trf="top_cancel_overflow.trf", ppm=-15, delays=SKEWED, start_ns=260000, timeout_us=4000, sessions=1,
        reclaims=True, about="CANCELs with the overflow pool exhausted, appends rejected until reclaim"),
    "top_cancel_repeat": dict(
        trf="top_cancel_repeat.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1, holds=True,
        about="repeated CANCELs of one counter and of many on one slice, faster than reclaim"),
    "top_cancel_c3": dict(
        trf="top_cancel_c3.trf", delays=EVEN, start_ns=260000, timeout_us=3000, sessions=1, latency_bound=True,
        about="eight hot INCs whose refills move dead chain heads into their ways"),
    "top_cancel_trace": dict(
        trf="top_cancel_trace.trf", delays=SKEWED, ppm=10, start_ns=260000, timeout_us=4000, fault_timeout_us=2500,
        sessions=1, host_checks=["check_trace"], captures="CANCEL_CAPTURES",
        about="trace captures triggered on CANCEL and on RECLAIM, read during traffic"),
    "top_cancel_clock_stop": dict(
        trf="top_cancel_clock_stop.trf", ppm=-60, delays=SKEWED, timeout_us=3000, sessions=1, stops=1,
        about="clock stop mid-POST inside a stretch of CANCELs"),
})
for domain in ("ref", "eng", "mem", "tx", "rx", "usb"):
    CASES["top_cancel_reset_%s" % domain] = dict(
        trf="top_cancel_reset_%s.trf" % domain, ppm=30, delays=SKEWED, start_ns=260000, timeout_us=3000,
        sessions=2 if domain == "eng" else 1, eng_resets=1 if domain == "eng" else 0, resets={domain: 1}, first_after_reset=True,
        host_checks=["check_waiting_in_reset"] if domain == "usb" else [],
        about="%s reset alone inside a stretch of CANCELs, a CANCEL the first message after it" % domain)
CASES["top_cancel_random"] = dict(
    trf="top_cancel_random.trf", ppm=50, ppm_end=-50, sweep_ns=400000, delays=SKEWED, start_ns=260000,
    timeout_us=4000, sessions=1, about="the generator's cancel profile, and hot traffic with CANCELs mixed in")
CASES["top_cancel_df"] = dict(
    trf="top_cancel_df.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1, latency_bound=True,
    reclaims=True, about="two full fan-outs in consecutive INCs at full load while reclaimed handles stream into df")
CASES["top_cancel_df_reads"] = dict(
    trf="top_cancel_df_reads.trf", delays=EVEN, start_ns=260000, timeout_us=4000, sessions=1, latency_bound=True,
    about="top_cancel_df with a READ in place of each CANCEL, so nothing is reclaimed")
CANCEL_GROUP = [name for name in CASES if name.startswith("top_cancel_")]
QUICK = list(CASES)

# The partner clock sweep of top_reset_clock_edges in steps of 10 ns, outside CI (make toptb-clock-edges).
CASES["top_reset_clock_edges_full"] = dict(
    CASES["top_reset_clock_edges"], trf="top_reset_clock_edges_full.trf", timeout_us=4000,
    about="top_reset_clock_edges with the partner clock stops in steps of 10 ns")

# top_late_launch_stops on four more traffic seeds and lane delays, with stops in steps of 10 ns, written
# into the build folder by make_cases.py (outside CI)
LATE_SEEDS = {47: 300, 48: 1000, 49: 500, 50: 1300}
LATE_CASES = BUILD / "late_cases"
LATE_GROUP = []
for seed, clock in LATE_SEEDS.items():
    name = "top_late_launch_stops_s%d" % seed
    CASES[name] = dict(CASES["top_late_launch_stops"], trf=name + ".trf", trf_path=LATE_CASES / (name + ".trf"),
                       delays=late_delays(clock, seed), timeout_us=4000,
                       about="top_late_launch_stops on traffic seed %d, clock pin at %d ps" % (seed, clock))
    LATE_GROUP.append(name)

# top_cancel_df and its twin on six more backgrounds, written into the build folder by make_cases.py
DF_SEEDS = (63, 64, 65, 67, 68, 69)
DF_CASES = BUILD / "df_cases"
DF_GROUP = []
for seed in DF_SEEDS:
    for suffix, twin in (("", False), ("_reads", True)):
        name = "top_cancel_df_b%d%s" % (seed, suffix)
        CASES[name] = dict(CASES["top_cancel_df_reads" if twin else "top_cancel_df"],
                           trf=name + ".trf", trf_path=DF_CASES / (name + ".trf"),
                           about="top_cancel_df%s on background %d" % (suffix, seed))
        DF_GROUP.append(name)

# top_s6 to top_s13 on three more backgrounds, written into the build folder by make_cases.py. The seeds
# are the three lowest above 61 on which all eight cases build and keep their status counts.
BURST_BASES = ["top_s6_worst_burst", "top_s7_one_bank_burst", "top_s8_count_walk_burst", "top_s9_replyfull_burst",
               "top_s10_walks_back_to_back", "top_s11_dense_walks", "top_s12_chain_tail_triggers",
               "top_s13_false_filter_hits"]
BURST_SEEDS = (75, 76, 83)
BURST_CASES = BUILD / "burst_cases"
BURST_GROUP = []
for base in BURST_BASES:
    BURST_GROUP.append(base)
    for seed in BURST_SEEDS:
        name = "%s_b%d" % (base, seed)
        CASES[name] = dict(CASES[base], trf=name + ".trf", trf_path=BURST_CASES / (name + ".trf"), base=base,
                           background=seed, about="%s on background %d" % (base, seed))
        BURST_GROUP.append(name)

# Planted faults: each run must fail, or the check it aims at is broken.
FAULTS = [
    ("drop", "top_main", ["+fault=drop"], "a message left out of the accepted stream"),
    ("duplicate", "top_s3_rx_reset", ["+fault=duplicate"], "a message recorded twice in the accepted stream"),
    ("corrupt_expected", "top_r3_post_burst", [], "one field of the expected file changed"),
    ("stop_check", "top_r7_clock_stop", ["+fault=stop_check"], "the cut message required as accepted"),
    ("overrun", "top_s2_credit_deadlock", ["+fault=overrun"], "the credit limit checked 64 words short"),
    ("credit_spacing", "top_smoke", ["+fault=credit_spacing"], "every second CREDIT or LINKUP not seen"),
    ("withhold_forever", "top_s2_credit_deadlock", ["+fault=withhold_forever"], "credits never granted again"),
    ("sdram_glitch", "top_reset_usb", ["+fault=sdram_glitch"], "a READ to an idle SDRAM bank"),
    ("init_done", "top_main", ["+fault=init_done"], "init_done seen low during traffic"),
    ("usb_corrupt", "top_smoke", ["+fault=usb_corrupt"], "a reply byte changed between the bridge and the host"),
    ("usb_contention", "top_smoke", ["+fault=usb_contention"], "the bridge chip drives the bus with OE# high"),
    ("usb_setup", "top_smoke", ["+fault=usb_setup"], "OE# moved 4 ns before CLKOUT"),
    ("usb_protocol", "top_smoke", ["+fault=usb_protocol"], "RD# low while RXF# is high"),
    ("counts", "top_registers", [], "INC count expected one higher"),
    ("access_place", "top_counter_write", [], "counter write placed one message later in the model"),
    ("latency_shift", "top_latency", [], "histogram expected with a bin shift of 3"),
    ("trace_expected", "top_trace", [], "one value of the first capture's expected window changed"),
    ("reset_domain", "top_reset_mem", [], "the host resets the rx domain for a mem reset event"),
]
DOMAINS = {"ref": 0, "eng": 1, "mem": 2, "tx": 3, "rx": 4, "usb": 5}


# STIMULUS
EVENT_CODES = {"stop": 1, "withhold": 2, "withhold_until_blocked": 2, "reset": 3, "partner_reset": 4,
               "wait": 5, "quiet": 6, "stale_linkup": 7, "usb": 3, "reconfigure": 8}
HOST_EVENT = 8                   # reset action code with no domain: a host script block only


def encode_event(fields):
    name, args = fields[0], fields[1:]
    if name == "stop":
        values = [int(args[0]), int(args[1]), int(args[2]) if len(args) > 2 else 0]
        if not 1 <= values[0] <= 3:
            raise ValueError("a clock stop is made before word 1, 2 or 3 of a message")
    elif name == "withhold":
        values = [0, int(args[0]), 0]
    elif name == "withhold_until_blocked":
        values = [1, int(args[0]), 0]
    elif name == "reset":
        values = [DOMAINS[args[0]], int(args[1]), 0]
    elif name == "usb":
        values = [HOST_EVENT, int(args[0]), 0]
    elif name == "stale_linkup":
        if args[0] not in ("out", "in"):
            raise ValueError("a stale LINKUP goes out to the prototype or in to the partner")
        values = [0 if args[0] == "out" else 1, int(args[1]), int(args[2]) if len(args) > 2 else 0]
    elif name in ("partner_reset", "wait", "quiet", "reconfigure"):
        values = [int(args[0]), 0, 0]
    else:
        raise ValueError("unknown event %r" % name)
    return "2 %d %d %d %d" % (EVENT_CODES[name], *values)


def convert(trf, stimulus):
    """Write the partner's stimulus for a traffic file; return its CFG lines and messages."""
    config = []
    messages = []
    schedule = 0
    events = []
    with open(trf) as source, open(stimulus, "w") as out:
        for number, text in enumerate(source, 1):
            if text.startswith("#@"):
                fields = text[2:].split()
                out.write(encode_event(fields) + "\n")
                if fields[0] in ("reset", "usb"):
                    events.append(fields)
                continue
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "CFG":
                config.append(" ".join(fields))
            elif kind == "GAP":
                schedule += ENGINE_CYCLE_NS * int(fields[1])
            elif kind in ("INC", "POST", "READ", "CANCEL"):
                counter = int(fields[1])
                if kind == "INC":
                    words = [(1 << 60) | counter, 0, 0, 0]
                elif kind == "READ":
                    words = [(3 << 60) | (int(fields[2]) << 32) | counter, 0, 0, 0]
                elif kind == "CANCEL":
                    words = [(0xC << 60) | (int(fields[2]) << 32) | counter, 0, 0, 0]
                else:
                    payload = int(fields[4], 16)
                    words = [(2 << 60) | (int(fields[2]) << 32) | counter, int(fields[3], 16),
                             payload & ((1 << 64) - 1), payload >> 64]
                out.write("1 %d %016x %016x %016x %016x %d\n"
                          % (4 if kind == "POST" else 1, *words, schedule))
                messages.append(fields)
                schedule += MESSAGE_SPACING_NS
            else:
                raise ValueError("%s:%d: unknown line %r" % (trf, number, text))
        out.write("0\n")
    return config, messages, events


# HOST SCRIPT
# Configuration goes in before the link is up, 40 us after power-up, when
# every domain has left reset. A sequence start needs an eng reset to load.
PREAMBLE_AT_NS = 40000
IDENTITY = 0x544F4501


def config_values(config):
    values = {"fanout_limit": FANOUT_LIMIT_DEFAULT, "chain_limit": CHAIN_LIMIT_DEFAULT, "seq_start": None}
    for line in config:
        _, name, value = line.split()
        values[name] = int(value, 16) if name == "seq_start" else int(value)
    return values


def preamble(config):
    values = config_values(config)
    limits = values["fanout_limit"] | (values["chain_limit"] << 16)
    lines = ["at %d" % PREAMBLE_AT_NS,
             "read 0x000 expect=0x%08x" % IDENTITY,
             "read 0x020 expect=0x2 mask=0x2",
             "write 0x028 0x%08x" % limits,
             "read 0x028 expect=0x%08x" % limits]
    if values["seq_start"]:
        lines += ["write 0x02c 0x%08x" % values["seq_start"], "read 0x02c expect=0x%08x" % values["seq_start"],
                  "write 0x008 0x2", "delay 60000", "read 0x020 expect=0x8 mask=0x8"]
    return host_script.parse_operations("\n".join(lines))


def reset_operations(domain):
    """The reset register written, then accesses queued across the reset.

    The bridge's own domain (and the ref domain, which restarts it) may drop
    the write's reply and the accesses it had taken, so those are optional.
    """
    bit = 1 << DOMAINS[domain]
    if domain in ("usb", "ref"):
        lines = ["write 0x008 0x%x optional" % bit, "repeat 48 read 0x000 expect=0x%08x optional" % IDENTITY,
                 "resync %d" % DOMAINS[domain], "read 0x000 expect=0x%08x" % IDENTITY,
                 "read 0x00c expect=0 mask=0xff0000"]
    elif domain == "eng":
        # The eng reset waits for the mem and tx flush, so the reads span
        # about 20 us.
        lines = ["write 0x008 0x%x" % bit]
        for _ in range(40):
            lines += ["read 0x004 label=domain_status", "read 0x020 status=0|1 label=eng_status"]
        # The engine clears its tables for 2,048 cycles (41 us) after the
        # reset, which follows the flush, so init_done is read after 100 us.
        lines += ["delay 100000", "read 0x020 expect=0x8 mask=0x8", "read 0x00c label=bridge_errors"]
    else:
        lines = ["write 0x008 0x%x" % bit, "repeat 48 read 0x004 label=domain_status",
                 "repeat 8 read 0x020 expect=0x8 mask=0x8"]
    return host_script.parse_operations("\n".join(lines))


def host_operations(case, trf, config, events):
    """The whole host script: preamble, the case's own blocks, a block per event."""
    blocks = host_script.read_case_file(Path(trf).with_suffix(".usb"))
    operations = preamble(config) + blocks[None]
    for index, fields in enumerate(events, 1):
        operations += host_script.parse_operations("event %d\nmark %d" % (index, 100 + index))
        if fields[0] == "reset" and "reset_block" in case:
            operations += blocks.get(case["reset_block"], [])
        elif fields[0] == "reset":
            operations += reset_operations("rx" if case.get("reset_domain") else fields[1])
        else:
            operations += blocks.get(int(fields[1]), [])
        operations += host_script.parse_operations("mark %d" % (200 + index))
    operations += host_script.parse_operations("quiet 20000")
    return operations


def analyse_host(case, directory, config, operations, figures):
    """Replies through the pins against what every host operation expects."""
    data, marks, stops = host_script.read_log(directory / "usb_received.txt")
    if not marks or marks[-1][1] != -1:
        return ["the host script did not reach its end"]
    problems = host_script.match_replies(operations, data, marks)
    problems += host_script.check_expectations(operations)
    figures["usb_bytes"] = len(data)
    results = host_script.labelled(operations)
    for domain, count in case.get("resets", {}).items():
        if domain in ("mem", "tx", "rx", "eng"):
            seen = [reply for reply in results.get("domain_status", []) if reply and reply[0][0] >> DOMAINS[domain] & 1]
            if not seen:
                problems.append("no read of 0x004 showed the %s domain in reset" % domain)
        if domain == "eng" and not any(reply and reply[1] == 1 for reply in results.get("eng_status", [])):
            problems.append("no eng register access ended with status 1 during the eng reset")
        if domain == "eng":
            ended = sum(1 for operation in operations if operation.reply and operation.reply[1] == 1)
            counted = (results["bridge_errors"][-1][0][0] >> 16) & 0xFF
            if counted != min(ended, 255):
                problems.append("bridge errors count %d accesses ended with status 1, the host saw %d"
                                % (counted, ended))
    for check in case.get("host_checks", []):
        problems += globals()[check](case, directory, operations, results, figures)
    planned = sum(1 for operation in operations if operation.name == "stop")
    if "usb_stops_recovered" in figures and figures["usb_stops_recovered"] < planned:
        problems.append("%d usb_clk stops recovered, the host script makes %d"
                        % (figures["usb_stops_recovered"], planned))
    return problems


def seq_start_of(config):
    for line in config:
        _, name, value = line.split()
        if name == "seq_start":
            return int(value, 16)
    return 0


# RESULTS
def split_sessions(path, keep_comments=False):
    """Split a partner file into prototype sessions at each new session marker."""
    segments = []
    session = None
    with open(path) as source:
        for text in source:
            if text.startswith("# peer_session"):
                value = text.split()[2]
                if value != session:
                    session = value
                    segments.append([])
                continue
            if text.startswith("#"):
                continue
            if not segments:
                raise ValueError("%s: a line before the first session marker" % path)
            segments[-1].append(text.rstrip("\n"))
    return segments


def split_pairings(directory):
    """Accepted messages and received results per pairing, and the number of interim numbers.

    After an eng reset the prototype takes a new number, the partner echoes it
    in its first LINKUP, and the prototype moves on once more before it pairs
    (link-layer section, Sessions), so every eng reset shows the partner
    exactly one number under which no message moves. Such a part is left out
    of the pairings and counted. At configuration the prototype also moves on
    once when the partner took its LINKUP before answering with one, which
    the order of the two bring-ups decides, so a first part without traffic
    is left out and not counted.
    """
    accepted = split_sessions(directory / "accepted.trf")
    received = split_sessions(directory / "received.out")
    if len(accepted) != len(received):
        return accepted, received, 0
    kept = [index for index in range(len(accepted))
            if accepted[index] or received[index] or index == len(accepted) - 1]
    interim = len(accepted) - len(kept)
    if len(accepted) > 1 and not accepted[0] and not received[0]:
        interim -= 1
    return [accepted[index] for index in kept], [received[index] for index in kept], interim


def project(line):
    """The fields of a result line that can be seen at the pins."""
    stream, fields = parse_line(line)
    if fields[0] == "REL":
        return stream, "REL 00000000 %d 0000 %032x" % (fields[2], fields[4])
    if fields[0] == "CPL":
        return stream, "CPL 00000000 %d %d" % (fields[2], fields[3])
    if fields[0] == "CXL":
        return stream, "CXL 00000000 %d %d" % (fields[2], fields[3])
    return stream, "CTR 00000000 %d %d %016x" % (fields[2], fields[3], fields[4])


def run_model(directory, name, config, lines):
    trf = directory / ("%s.trf" % name)
    out = directory / ("%s_expected.out" % name)
    trf.write_text("\n".join(config + lines) + "\n")
    status = subprocess.call([sys.executable, str(ROOT / "ref" / "toe_model.py"), str(trf), "-o", str(out)])
    if status != 0:
        raise RuntimeError("the reference model failed on %s" % trf)
    return [text.rstrip("\n") for text in open(out) if parse_line(text)]


def streams(lines):
    result = {"release": [], "reply": []}
    for line in lines:
        stream, _ = parse_line(line)
        result[stream].append(line)
    return result


def check_prefix(expected, actual):
    """Each actual stream must be a prefix of the expected one."""
    problems = []
    expected_streams = streams(expected)
    for name, records in streams(actual).items():
        reference = [project(line)[1] for line in expected_streams[name]]
        seen = [project(line)[1] for line in records]
        if len(seen) > len(reference):
            problems.append("%s stream: %d records, the model gives %d" % (name, len(seen), len(reference)))
        for index, (want, got) in enumerate(zip(reference, seen)):
            if want != got:
                problems.append("%s record %d: expected %s, got %s" % (name, index + 1, want, got))
                break
    return problems


def release_details(line):
    match = re.search(r"# header ([0-9a-f]{16}) threshold ([0-9a-f]{16}) first_bit (\d+)", line)
    return (int(match.group(1), 16), int(match.group(2), 16), int(match.group(3))) if match else None


def analyse(case, directory, config, log_text):
    """Return (problems, figures) for one finished run."""
    problems = []
    figures = {}
    if "TB RESULT PASS" not in log_text:
        failure = re.findall(r"(?:tb|partner) error: (.*)", log_text)
        problems.append("testbench: " + (failure[0] if failure else "no result line"))

    accepted, received, interim = split_pairings(directory)
    figures["sessions"] = len(accepted)
    if len(accepted) != case.get("sessions", 1):
        problems.append("%d prototype sessions, the case expects %d" % (len(accepted), case.get("sessions", 1)))
    if interim != case.get("eng_resets", 0):
        problems.append("%d prototype numbers without traffic, the case expects %d (one per eng reset)"
                        % (interim, case.get("eng_resets", 0)))
    if len(received) > len(accepted):
        problems.append("results of %d sessions, messages of %d" % (len(received), len(accepted)))
    while len(received) < len(accepted):
        received.append([])

    # Every RELEASE carries the descriptor of its own POST: header, threshold
    # and payload. A RELEASE whose payload no POST carries is named with the
    # payload of the POST that its header's counter and tag point to, where
    # exactly one does.
    posts = {}
    keys = {}
    for segment in accepted:
        for line in segment:
            fields = line.split()
            if fields[0] == "POST":
                posts[int(fields[4], 16)] = (int(fields[1]), int(fields[2]), int(fields[3], 16))
                keys.setdefault((int(fields[1]), int(fields[2])), []).append(int(fields[4], 16))
    unmatched = []
    changed = []
    for segment in received:
        for line in segment:
            if not line.startswith("REL"):
                continue
            payload = int(line.split()[4], 16)
            details = release_details(line)
            post = posts.get(payload)
            if post is None or details is None:
                due = keys.get((details[0] & 0x1FFF, details[0] >> 32 & 0xFFFF), []) if details else []
                unmatched.append("%s (payload %032x due)" % (line, due[0]) if len(due) == 1 else line)
                continue
            header = (0x8 << 60) | (post[1] << 32) | post[0]
            if details[0] != header or details[1] != post[2]:
                changed.append("%s (header %016x threshold %016x due)" % (line, header, post[2]))
    if unmatched:
        problems.append("%d RELEASEs with a payload that no accepted POST carries, the first: %s"
                        % (len(unmatched), unmatched[0]))
    if changed:
        problems.append("%d RELEASEs whose header or threshold differs from their POST's, the first: %s"
                        % (len(changed), changed[0]))

    # Without its rejects the walks of a count-walk case did not happen.
    for status in (3, 5):
        figures["status%d" % status] = sum(1 for segment in received for line in segment
                                           if line.startswith("CPL") and line.split()[3] == str(status))
    if "fanout_rejects" in case and figures["status3"] != case["fanout_rejects"]:
        problems.append("%d POSTs rejected at the fan-out limit, the case needs %d"
                        % (figures["status3"], case["fanout_rejects"]))
    if "walk_rejects" in case and figures["status5"] != case["walk_rejects"]:
        problems.append("%d POSTs refused at the walk limit, the case needs %d"
                        % (figures["status5"], case["walk_rejects"]))

    # The model on the messages each engine session accepted.
    timing = {}
    with open(directory / "timing.txt") as source:
        for text in source:
            fields = text.split()
            if fields and fields[0] == "S":
                timing[int(fields[1])] = int(fields[2])
    problems += cancel_replies(accepted, received, timing, figures)
    seq_start = seq_start_of(config)
    latencies = []
    immediate = []
    latency_lines = []
    base = 0
    model_lines = []
    accesses = register_accesses(directory / "ingress.txt")
    figures["register_records"] = []
    figures["release_triggers"] = []
    for index, segment in enumerate(accepted):
        last = index == len(accepted) - 1
        model_lines = segment if last else segment + accepted[index + 1]
        positions = list(range(len(model_lines)))
        if last and accesses:
            if case.get("access_place"):
                accesses = [(position + 1, line) for position, line in accesses]
            model_lines, positions = insert_accesses(model_lines, accesses)
        expected = run_model(directory, "session%d" % index, config, model_lines)
        if last:
            figures["register_records"] = [line for line in expected if line.startswith("REG")]
        expected = [line for line in expected if not line.startswith("REG")]
        actual = received[index]
        if last:
            expected_file = directory / ("session%d_pins.out" % index)
            actual_file = directory / ("session%d_received.out" % index)
            projected = [project(line)[1] for line in expected]
            if case.get("corrupt_expected") and projected:
                # one digit of the middle record's last field changed
                fields = projected[len(projected) // 2].split()
                fields[-1] = fields[-1][:-1] + ("1" if fields[-1][-1] == "0" else "0")
                projected[len(projected) // 2] = " ".join(fields)
            expected_file.write_text("".join(line + "\n" for line in projected))
            actual_file.write_text("".join(line + "\n" for line in actual))
            with open(directory / ("session%d_compare.txt" % index), "w") as report:
                status = compare(str(expected_file), str(actual_file), out=report)
            if status != 0:
                problems.append("session %d differs from the model, see %s" % (
                    index, directory / ("session%d_compare.txt" % index)))
                base += len(segment)
                continue
        else:
            prefix_problems = check_prefix(expected, actual)
            if prefix_problems:
                problems.append("session %d before the eng reset: %s" % (index, prefix_problems[0]))
                base += len(segment)
                continue

        # release latency at the pins: trigger from the model, matched by position
        expected_releases = [line for line in expected if line.startswith("REL")]
        actual_releases = [line for line in actual if line.startswith("REL")]
        for want, got in zip(expected_releases, actual_releases):
            trigger = int(want.split()[1], 16)
            position = (trigger - seq_start) & SEQ_MASK
            message = model_lines[position].split()
            sent = timing.get(base + positions[position])
            details = release_details(got)
            if sent is None or details is None:
                problems.append("no timestamp for the trigger of %s" % got)
                break
            latency = (details[2] - sent) / 1000.0
            (latencies if message[0] == "INC" else immediate).append(latency)
            if last:
                figures["release_triggers"].append((positions[position], sent, details[2], message[0]))
            latency_lines.append("%s %08x %s %.1f" % (got.split()[4], trigger, message[0], latency))
        base += len(segment)

    (directory / "latency.txt").write_text("".join("%s\n" % line for line in latency_lines))
    problems += handle_account(log_text, config, model_lines)
    figures["messages"] = sum(len(segment) for segment in accepted)
    figures["releases"] = sum(1 for segment in received for line in segment if line.startswith("REL"))
    figures["replies"] = sum(1 for segment in received for line in segment if line[:3] in ("CPL", "CTR", "CXL"))
    if latencies:
        figures["latency_max_ns"] = max(latencies)
        figures["latency_mean_ns"] = sum(latencies) / len(latencies)
        figures["latency_count"] = len(latencies)
        figures["latency_over"] = sum(1 for value in latencies if value > LATENCY_BOUND_NS)
        if case.get("latency_bound") and max(latencies) > LATENCY_BOUND_NS:
            problems.append("%d of %d releases later than 2 us at the pins (maximum %.0f ns)"
                            % (figures["latency_over"], len(latencies), max(latencies)))
    elif case.get("latency_bound"):
        problems.append("no INC-triggered release to measure")
    if immediate:
        figures["immediate_max_ns"] = max(immediate)
    figures["latencies"] = latencies

    problems += credit_spacing_problems(case, log_text, figures)

    stops = len(re.findall(r"partner: clock stop check", log_text))
    figures["stops"] = stops
    if stops < case.get("stops", 0):
        problems.append("%d clock stops checked, the case needs %d" % (stops, case["stops"]))
    replays = len(re.findall(r"partner: link taken down, replaying", log_text))
    figures["stale_replays"] = replays
    if replays < case.get("stale_replays", 0):
        problems.append("%d stale LINKUP replays, the case needs %d" % (replays, case["stale_replays"]))
    for age in case.get("aged_replays", []):
        if not re.search(r"partner: aged LINKUP copy delivered %d losses old" % age, log_text):
            problems.append("no LINKUP copy delivered %d losses old" % age)
    downs = re.search(r"(\d+) link-ups, (\d+) downs", log_text)
    if "max_downs" in case:
        if not downs:
            problems.append("no link-up summary from the partner")
        elif int(downs.group(2)) > case["max_downs"]:
            problems.append("the partner's link went down %s times, the case allows %d"
                            % (downs.group(2), case["max_downs"]))
    match = re.search(r"resets by domain \(ref eng mem tx rx usb\): (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)", log_text)
    if case.get("resets"):
        if not match:
            problems.append("no reset summary in the log")
        else:
            for domain, count in case["resets"].items():
                seen = int(match.group(DOMAINS[domain] + 1))
                if seen < count:
                    problems.append("%d %s resets took effect, the case needs %d" % (seen, domain, count))
    if case.get("stops_kept_up"):
        problems += stops_kept_up_problems(log_text, figures)
    if case.get("one_bank"):
        problems[:0] = one_bank_problems(case, log_text, figures)
    problems += cancel_case_problems(case, log_text, figures)
    problems += reset_net_problems(case, log_text, figures)
    return problems, figures


# A longer stop must be taken as one: the receive monitor declares a loss at
# most 1.2 us after the last edge, the USB monitor raises usb_stopped at most
# 2.24 us after it (ns).
RX_LOSS_BY_NS = 1200
USB_STOP_BY_NS = 2240
RESET_NET = re.compile(r"tb: reset net (\S+) \((\w+)\): (\d+) falls, (\d+) on a clock edge, (\d+) with the clock stopped, "
                       r"(\d+) on a loss of lock, (\d+) between edges")
STOPS_RECOVERED = re.compile(r"tb: clock stops recovered: partner (\d+) of (\d+), usb_clk (\d+) of (\d+)")
PARTNER_STOP = re.compile(r"tb: partner clock stop (\d+) of (\d+) ns:\s+(loss declared|no loss), rx reset net fell (\d+) times "
                          r"\((\d+) between edges\)")
USB_STOP = re.compile(r"tb: usb_clk stop (\d+), ([0-9.]+) ns between rising edges:\s+usb_stopped (raised|low), "
                      r"usb reset net fell (\d+) times \((\d+) between edges\)")


STOP_LINK = re.compile(r"tb: partner clock stop (\d+) of (\d+) ns:\s+(loss declared|no loss), .*, "
                       r"link (went down|stayed up)")


def stops_kept_up_problems(log_text, figures):
    """Every partner clock stop of the case is shorter than a loss, so none may be declared or take the link down."""
    stops = STOP_LINK.findall(log_text)
    figures["stops_kept_up"] = sum(1 for _, _, loss, link in stops if loss == "no loss" and link == "stayed up")
    if not stops:
        return ["no partner clock stop in the log"]
    for number, length, loss, link in stops:
        if loss != "no loss" or link != "stayed up":
            return ["partner clock stop %s of %s ns: %s, link %s" % (number, length, loss, link)]
    return []


def reset_net_problems(case, log_text, figures):
    """The reset net watch must have run on all six nets, and every clock stop of the case must have recovered."""
    if "tb: reset nets and clock stops not watched on the netlist" in log_text:
        return []
    nets = RESET_NET.findall(log_text)
    if len(nets) != 6:
        return ["%d reset net summaries in the log, the testbench watches 6" % len(nets)]
    figures["falls_between_edges"] = {clock: int(between) for _, clock, _, _, _, _, between in nets if int(between)}
    recovered = STOPS_RECOVERED.search(log_text)
    if not recovered:
        return ["no clock stop summary in the log"]
    problems = []
    partner_recovered, partner_stops, usb_recovered, usb_stops = (int(value) for value in recovered.groups())
    figures["usb_stops_recovered"] = usb_recovered
    trf = case.get("trf_path") or ROOT / "tests" / "cases" / case["trf"]
    planned = sum(1 for text in open(trf) if text.split()[:2] == ["#@", "stop"])
    if partner_recovered < planned or partner_recovered != partner_stops:
        problems.append("%d partner clock stops recovered of %d made, the case plans %d"
                        % (partner_recovered, partner_stops, planned))
    if usb_recovered != usb_stops:
        problems.append("%d usb_clk stops recovered of %d made" % (usb_recovered, usb_stops))
    for number, length, outcome, _, _ in PARTNER_STOP.findall(log_text):
        if int(length) > RX_LOSS_BY_NS and outcome == "no loss":
            problems.append("partner clock stop %s of %s ns was not declared a loss" % (number, length))
    for number, gap, outcome, _, _ in USB_STOP.findall(log_text):
        if float(gap) > USB_STOP_BY_NS and outcome == "low":
            problems.append("usb_clk stop %s, %s ns between edges, did not raise usb_stopped" % (number, gap))
    if figures["falls_between_edges"]:
        figures["stops_flagged"] = {
            "partner": sum(1 for match in PARTNER_STOP.findall(log_text) if int(match[4])),
            "usb_clk": sum(1 for match in USB_STOP.findall(log_text) if int(match[4]))}
    return problems


# Words from the prototype without a CREDIT or LINKUP while it is up: 64,
# or 67 when the CREDIT waits for a four-word message in progress.
CREDIT_RUN_BOUND = 67
CREDIT_SPACING = re.compile(r"partner: longest run of (\d+) words without a CREDIT or LINKUP while up \(bound (\d+)\), "
                            r"ending at [0-9.]+, (\d+) runs over the bound, (\d+) words watched")


def credit_spacing_problems(case, log_text, figures):
    """The partner's watch of the CREDIT spacing must have run, and a case that needs it must have its RELEASE run."""
    match = CREDIT_SPACING.search(log_text)
    if not match:
        return ["no CREDIT spacing line from the partner"]
    longest, bound, over, watched = (int(value) for value in match.groups())
    figures["credit_run_max"] = longest
    problems = []
    if watched == 0:
        problems.append("the partner watched no word while the prototype was up, so the CREDIT spacing went unchecked")
    if bound != CREDIT_RUN_BOUND:
        problems.append("the partner checked the CREDIT spacing against %d words, not %d" % (bound, CREDIT_RUN_BOUND))
    if over or longest > CREDIT_RUN_BOUND:
        problems.append("%d runs of words without a CREDIT or LINKUP over %d, the longest %d"
                        % (over, CREDIT_RUN_BOUND, longest))
    if "credit_release_run" in case and figures.get("releases", 0) < case["credit_release_run"]:
        problems.append("%d RELEASEs received, the case needs %d" % (figures.get("releases", 0),
                                                                    case["credit_release_run"]))
    return problems


def cancel_replies(accepted, received, timing, figures):
    """Each CANCELLED must answer the CANCEL at its place, and the time between them at the pins is kept."""
    problems = []
    times = []
    base = 0
    for segment, results in zip(accepted, received):
        cancels = [(position, line.split()) for position, line in enumerate(segment) if line.startswith("CANCEL")]
        replies = [line for line in results if line.startswith("CXL")]
        for (position, cancel), reply in zip(cancels, replies):
            match = re.search(r"# counter (\d+) first_bit (\d+)", reply)
            if match is None or int(match.group(1)) != int(cancel[1]) or int(reply.split()[2]) != int(cancel[2]):
                problems.append("CANCELLED %s does not answer its CANCEL %s" % (reply, " ".join(cancel[1:])))
                break
            sent = timing.get(base + position)
            if sent is not None:
                times.append((int(match.group(2)) - sent) / 1000.0)
        base += len(segment)
    if times:
        figures["cancel_max_ns"] = max(times)
        figures["cancel_count"] = len(times)
    return problems


def handle_account(log_text, config, lines):
    """Handles the engine holds at the end against the commands the model keeps stored, dead ones included."""
    if "tb: handle account not kept" in log_text:
        return []
    match = re.search(r"tb: handles held by the engine at the end: (\d+)", log_text)
    if not match:
        return ["no handle account in the log"]
    with open(os.devnull, "wb") as sink:
        engine = toe_model.run([("%s\n" % line).encode() for line in config + lines], sink)
    stored = stored_commands(engine)
    if int(match.group(1)) != stored:
        return ["the engine holds %s handles at the end, the model stores %d commands" % (match.group(1), stored)]
    return []


def cancel_case_problems(case, log_text, figures):
    """What a cancel case needs to have happened at the pins and the engine's ports."""
    problems = []
    records = re.search(r"tb: (\d+) CANCEL records, (\d+) after hold steps, (\d+) hold steps, (\d+) RECLAIM records",
                        log_text)
    if records:
        figures["cancels_held"], figures["hold_steps"], figures["reclaims"] = (int(records.group(number))
                                                                              for number in (2, 3, 4))
    if case.get("holds") and figures.get("cancels_held", 0) == 0:
        problems.append("no CANCEL waited for hold steps")
    if case.get("reclaims") and figures.get("reclaims", 0) == 0:
        problems.append("no RECLAIM record")
    if case.get("first_after_reset"):
        firsts = re.findall(r"tb: first engine message after the reset of domain (\d+): opcode (\w+)", log_text)
        if not firsts:
            problems.append("no engine message seen after the reset")
        for domain, opcode in firsts:
            if int(opcode, 16) != 0xC:
                problems.append("the first engine message after the reset of domain %s has opcode %s, not CANCEL"
                                % (domain, opcode))
    return problems


def one_bank_problems(case, log_text, figures):
    """Every burst of a one-bank case must have its released handles in one bank."""
    trf = case.get("trf_path") or ROOT / "tests" / "cases" / case["trf"]
    bursts = []
    for text in trf.read_text().splitlines():
        if text.startswith("# one-bank bursts:"):
            bursts = [[int(counter) for counter in pair.split()] for pair in text.split(":", 1)[1].split(",")]
    if not bursts:
        return ["no one-bank burst list in %s" % trf.name]
    handles = {}
    for counter, handle in re.findall(r"bank trace: counter (\d+) handle (\d+)", log_text):
        handles.setdefault(int(counter), []).append(int(handle))
    problems = []
    for pair in bursts:
        seen = handles.get(pair[0], []) + handles.get(pair[1], [])
        banks = sorted(set(handle % 4 for handle in seen))
        if len(seen) != 2 * FANOUT_LIMIT_DEFAULT or len(banks) != 1:
            problems.append("burst on counters %d and %d: %d handles in banks %s, the case needs %d in one bank"
                            % (pair[0], pair[1], len(seen), banks, 2 * FANOUT_LIMIT_DEFAULT))
    figures["one_bank_bursts"] = len(bursts) - len(problems)
    return problems


def register_accesses(path):
    """Counter accesses seen at the engine's ingress: (link messages before it, model line)."""
    accesses = []
    if not path.exists():
        return accesses
    for text in open(path):
        fields = text.split()
        if fields and fields[0] == "A":
            if fields[2] == "CTR_READ":
                accesses.append((int(fields[1]), "CTR_READ %s" % fields[3]))
            else:
                accesses.append((int(fields[1]), "CTR_WRITE %s %s" % (fields[3], fields[4])))
    return accesses


def insert_accesses(lines, accesses):
    """The message stream with the counter accesses where the engine took them."""
    merged = []
    positions = []
    pending = list(accesses)
    for position, line in enumerate(lines):
        while pending and pending[0][0] == position:
            merged.append(pending.pop(0)[1])
            positions.append(None)
        merged.append(line)
        positions.append(position)
    for _, line in pending:
        merged.append(line)
        positions.append(None)
    return merged, positions


def ingress_log(path):
    taken = {}
    releases = []
    for text in open(path):
        fields = text.split()
        if fields[0] == "I":
            taken[int(fields[1])] = int(fields[2])
        elif fields[0] == "X":
            releases.append(int(fields[1]))
    return taken, releases


# HOST CHECKS
def check_counts(case, directory, operations, results, figures):
    """Counts read through the bridge against the accepted and received streams."""
    accepted = split_sessions(directory / "accepted.trf")[-1]
    received = split_sessions(directory / "received.out")[-1]
    kinds = [line.split()[0] for line in accepted]
    wanted = {"inc_count": kinds.count("INC") + bool(case.get("counts")), "post_count": kinds.count("POST"),
              "read_count": kinds.count("READ") - 1,
              "release_count": sum(1 for line in received if line.startswith("REL"))}
    problems = []
    for label, value in wanted.items():
        replies = results.get(label, [None])
        if replies[-1] is None or replies[-1][0][0] != value:
            problems.append("%s read %s through the bridge, the pins give %d" % (label, replies[-1], value))
    return problems


def check_waiting_in_reset(case, directory, operations, results, figures):
    """A command must have waited in the chip while the usb domain was in reset."""
    match = re.search(r"(\d+) usb_clk cycles with a byte waiting while the usb domain was in reset",
                      (directory / "sim.log").read_text())
    if not match or int(match.group(1)) == 0:
        return ["no command arrived while the usb domain was in reset"]
    return []


STOP_AFTER_WRITE_NS = (100.0, 300.0)
# The sequencer takes a frozen request for 64 ref cycles (2.56 us), the reset
# then ends within its 16 + 4 ref cycles (0.8 us), and 0.2 us is left for the
# synchronizers.
STOP_RESET_BOUND_US = 2.56 + 0.8 + 0.2


def check_reset_in_stop(case, directory, operations, results, figures):
    """A reset requested just before usb_clk stops must end while the clock is still stopped.

    The stop must start 100 to 300 ns after the write's last byte left the
    chip, with the write's reply already sent, so that it falls inside the
    bridge's 533 ns hold of the request. A mem case must also show releases,
    which need the SDRAM, at the pins between the end of the reset and the
    clock's return.
    """
    import make_cases
    domain = case["stop_reset"]
    received, marks, stops = [], {}, []
    for text in open(directory / "usb_received.txt"):
        fields = text.split()
        if fields[0] == "R":
            received.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "M":
            marks[int(fields[2])] = int(fields[1])
        elif fields[0] == "C":
            stops.append((int(fields[1]), int(fields[1]) + 1000 * int(fields[2])))
    if len(stops) != 1 or make_cases.USB_STOP_MARK not in marks:
        return ["%d usb_clk stops and %s write mark in the chip log, the case needs one of each"
                % (len(stops), "a" if make_cases.USB_STOP_MARK in marks else "no")]
    start, end = stops[0]
    written = marks[make_cases.USB_STOP_MARK]
    problems = []
    after = (start - written) / 1000.0
    if not STOP_AFTER_WRITE_NS[0] <= after <= STOP_AFTER_WRITE_NS[1]:
        problems.append("usb_clk stopped %.0f ns after the write, outside %.0f to %.0f ns"
                        % ((after,) + STOP_AFTER_WRITE_NS))
    between = bytes(value for time, value in received if written <= time <= start)
    if between != bytes([0x81, 0x00]):
        problems.append("the bridge sent %s between the write and the stop, not the write's reply 8100"
                        % (between.hex() or "nothing"))

    log_text = (directory / "sim.log").read_text(errors="replace")
    number = DOMAINS[domain]
    asserted = [int(time) for time in re.findall(r"^(\d+) tb: domain %d in reset$" % number, log_text, re.M)]
    released = [int(time) for time in re.findall(r"^(\d+) tb: domain %d out of reset$" % number, log_text, re.M)]
    if len(asserted) != 1 or len(released) != 1:
        return problems + ["%d assertions and %d releases of the %s reset in the log, the case needs one of each"
                           % (len(asserted), len(released), domain)]
    replied = [time for time, _ in received if written <= time <= start]
    figures["stop_reset"] = ("stop %.0f ns after the write's last byte and %.0f ns after its reply began, %s reset "
                             "%.2f us long, released %.2f us into the %.0f us stop"
                             % (after, (start - replied[0]) / 1000.0 if replied else float("nan"), domain,
                                (released[0] - asserted[0]) / 1.0e6, (released[0] - start) / 1.0e6,
                                (end - start) / 1.0e6))
    if released[0] >= end:
        problems.append("the %s reset lasted %.2f us and ended %.2f us after usb_clk returned, not while it was "
                        "stopped" % (domain, (released[0] - asserted[0]) / 1.0e6, (released[0] - end) / 1.0e6))
    elif released[0] - start > STOP_RESET_BOUND_US * 1.0e6:
        problems.append("the %s reset ended %.2f us into the stop, later than %.2f us"
                        % (domain, (released[0] - start) / 1.0e6, STOP_RESET_BOUND_US))
    elif released[0] <= start:
        problems.append("the %s reset ended before usb_clk stopped, so the stop did not meet the request" % domain)

    if domain == "mem":
        during = 0
        for segment in split_sessions(directory / "received.out"):
            for line in segment:
                details = release_details(line) if line.startswith("REL") else None
                if details and max(released[0], start) < details[2] < end:
                    during += 1
        # INCs come every 500 ns and each releases a stored command, so one
        # release a microsecond is a loose floor.
        wanted = int((end - max(released[0], start)) / 1.0e6)
        figures["stop_reset"] += ", %d releases at the pins after it" % during
        if during < wanted:
            problems.append("%d releases at the pins between the end of the mem reset and the return of usb_clk, "
                            "the case needs %d" % (during, wanted))
    (directory / "usb_stop.txt").write_text(figures["stop_reset"] + "\n")
    return problems


def check_no_retrain(case, directory, operations, results, figures):
    """The link trained before the first clock stop and never again: the retrain counts read before and after agree."""
    before = results.get("retrains_before", [None])[-1]
    after = results.get("retrains_after", [None])[-1]
    if before is None or after is None:
        return ["no retrain count read before and after the clock stops"]
    figures["retrains"] = (before[0][0], after[0][0])
    if before[0][0] == 0:
        return ["retrain count 0 before the first clock stop, so the link had not trained"]
    if after[0][0] != before[0][0]:
        return ["retrain count %d before the clock stops and %d after them" % (before[0][0], after[0][0])]
    return []


def check_backpressure(case, directory, operations, results, figures):
    match = re.search(r"(\d+) cycles with TXE# high for a full buffer", (directory / "sim.log").read_text())
    if not match or int(match.group(1)) == 0:
        return ["TXE# never went high, so back-pressure toward the host was not exercised"]
    figures["txe_full_cycles"] = int(match.group(1))
    return []


def check_counter_access(case, directory, operations, results, figures):
    """Counter accesses against the model run with each access where the engine took it."""
    records = figures.get("register_records", [])
    accesses = register_accesses(directory / "ingress.txt")
    kinds = [line.split()[0] for _, line in accesses]
    if "CTR_WRITE" not in kinds or "CTR_READ" not in kinds:
        return ["the engine's ingress showed no counter write and read (%s)" % kinds]
    values = [int(line.split()[3], 16) for line in records]
    writes = [value for value, kind in zip(values, kinds) if kind == "CTR_WRITE"]
    reads = [value for value, kind in zip(values, kinds) if kind == "CTR_READ"]
    problems = []
    for label, value in (("write", writes[-1]), ("read", reads[-1])):
        low, high = results.get(label + "_low", [None])[-1], results.get(label + "_high", [None])[-1]
        if low is None or high is None:
            problems.append("no readback after the counter %s" % label)
        elif low[0][0] | (high[0][0] << 32) != value:
            problems.append("counter %s returned %x through the bridge, the model gives %x"
                            % (label, low[0][0] | (high[0][0] << 32), value))
    figures["counter_accesses"] = ["%s after %d link messages" % (line, position) for position, line in accesses]
    return problems


def check_trace(case, directory, operations, results, figures):
    import make_cases
    import trace_check
    accepted = split_sessions(directory / "accepted.trf")[-1]
    captures = getattr(make_cases, case.get("captures", "CAPTURES"))
    problems, compared = trace_check.check(accepted, ROOT / "tests" / "cases" / case["trf"], captures,
                                           results, directory / "ingress.txt", case.get("trace_expected", False))
    figures["trace_entries"] = compared
    return problems


LATENCY_SHIFT = 2


def check_latency(case, directory, operations, results, figures):
    """The latency monitor's figures against the latencies measured at the engine boundary and the pins."""
    taken, egress = ingress_log(directory / "ingress.txt")
    triggers = figures.get("release_triggers", [])
    if len(triggers) != len(egress):
        return ["%d releases at the pins, %d taken by the transmit link" % (len(triggers), len(egress))]
    cycles = []
    receive = []
    transmit = []
    for (position, sent, first_bit, kind), end in zip(triggers, egress):
        start = taken[position]
        cycles.append(round((end - start) / (ENGINE_CYCLE_NS * 1000.0)))
        receive.append((start - sent) / 1000.0)
        transmit.append((first_bit - end) / 1000.0)
    problems = []
    maximum = results["maximum"][-1][0][0]
    samples = results["samples"][-1][0][0]
    histogram = results["histogram"][-1][0]
    if samples != len(cycles):
        problems.append("latency samples %d, the transmit link took %d releases" % (samples, len(cycles)))
    if maximum != max(cycles):
        problems.append("latency maximum %d cycles, the engine boundary gives %d" % (maximum, max(cycles)))
    shift = LATENCY_SHIFT + bool(case.get("latency_shift"))
    if histogram != host_script.toe_host.histogram_of(cycles, shift):
        problems.append("latency histogram %s, the engine boundary gives %s"
                        % (histogram, host_script.toe_host.histogram_of(cycles, shift)))
    pins = [(first_bit - sent) / 1000.0 for _, sent, first_bit, _ in triggers]
    low = maximum * ENGINE_CYCLE_NS + min(receive) + min(transmit)
    high = maximum * ENGINE_CYCLE_NS + max(receive) + max(transmit) + ENGINE_CYCLE_NS
    if not low <= max(pins) <= high:
        problems.append("largest latency at the pins %.0f ns, the monitor's maximum with the offsets gives %.0f "
                        "to %.0f ns" % (max(pins), low, high))
    figures["offsets"] = "receive %.0f to %.0f ns, transmit %.0f to %.0f ns" % (min(receive), max(receive),
                                                                               min(transmit), max(transmit))
    (directory / "offsets.txt").write_text("".join("%d %.1f %.1f %.1f\n" % (count, pin, rx, tx) for count, pin, rx, tx
                                                  in zip(cycles, pins, receive, transmit)))
    return problems


def run_case(name, case, binary, extra):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    trf = case.get("trf_path") or ROOT / "tests" / "cases" / case["trf"]
    config, _, events = convert(trf, directory / "stimulus.txt")
    operations = host_operations(case, trf, config, events)
    host_script.write_chip_script(operations, directory / "usb_script.txt")
    command = list(binary) if isinstance(binary, (list, tuple)) else [str(binary)]
    args = command + [
            "+stimulus=%s" % (directory / "stimulus.txt"),
            "+received=%s" % (directory / "received.out"),
            "+accepted=%s" % (directory / "accepted.trf"),
            "+timing=%s" % (directory / "timing.txt"),
            "+usb_script=%s" % (directory / "usb_script.txt"),
            "+usb_log=%s" % (directory / "usb_received.txt"),
            "+ingress=%s" % (directory / "ingress.txt"),
            "+timeout_us=%d" % case.get("timeout_us", 2000),
            "+ppm=%d" % case.get("ppm", 0),
            "+ppm_end=%d" % case.get("ppm_end", case.get("ppm", 0)),
            "+sweep_ns=%d" % case.get("sweep_ns", 0),
            "+gap_percent=%d" % case.get("gap_percent", 0),
            "+start_ns=%d" % case.get("start_ns", 0),
            "+seed=%d" % case.get("seed", 1),
            "+verilator+error+limit+10000"]
    args += ["+delay%d=%d" % (pin, delay) for pin, delay in enumerate(case.get("delays", EVEN))]
    args += case.get("plusargs", []) + extra
    started = time.time()
    with open(directory / "sim.log", "w") as log:
        try:
            status = subprocess.call(args, stdout=log, stderr=subprocess.STDOUT, cwd=directory,
                                     timeout=case.get("wall_timeout", 1800))
        except subprocess.TimeoutExpired:
            status = "wall-clock time-out"
    elapsed = time.time() - started
    log_text = (directory / "sim.log").read_text(errors="replace")
    try:
        problems, figures = analyse(case, directory, config, log_text)
        problems += analyse_host(case, directory, config, operations, figures)
    except (OSError, ValueError, RuntimeError, IndexError, KeyError) as error:
        problems, figures = ["results unreadable: %s" % error], {}
    if status not in (0,) and not problems:
        problems.append("simulator exit status %s" % status)
    (directory / "problems.txt").write_text("".join(problem + "\n" for problem in problems))
    simulated = re.search(r"\$finish at ([0-9.]+)(\w+)", log_text)
    icarus = re.search(r"\$finish called at (\d+) \(1ps\)", log_text)
    if simulated:
        figures["simulated"] = "".join(simulated.groups())
    elif icarus:
        figures["simulated"] = "%dus" % (int(icarus.group(1)) // 1000000)
    else:
        figures["simulated"] = "?"
    figures["wall_s"] = elapsed
    return name, problems, figures


def summary_line(name, problems, figures):
    parts = ["%s messages" % figures.get("messages", "?"), "%s releases" % figures.get("releases", "?")]
    if "latency_max_ns" in figures:
        parts.append("release latency max %.0f ns, mean %.0f ns over %d"
                     % (figures["latency_max_ns"], figures["latency_mean_ns"], figures["latency_count"]))
    if "offsets" in figures:
        parts.append("offsets " + figures["offsets"])
    if "cancel_max_ns" in figures:
        parts.append("CANCEL to CANCELLED max %.0f ns over %d" % (figures["cancel_max_ns"], figures["cancel_count"]))
    if figures.get("cancels_held"):
        parts.append("%d CANCELs after %d hold steps" % (figures["cancels_held"], figures["hold_steps"]))
    if "usb_bytes" in figures:
        parts.append("%d bytes from the bridge" % figures["usb_bytes"])
    if "stops_kept_up" in figures:
        parts.append("%d clock stops with no loss and the link up" % figures["stops_kept_up"])
    if "retrains" in figures:
        parts.append("retrain count %d before the stops and %d after" % figures["retrains"])
    if "credit_run_max" in figures:
        parts.append("longest run without a CREDIT %d words" % figures["credit_run_max"])
    if figures.get("falls_between_edges"):
        parts.append("reset net falls between edges: " + ", ".join(
            "%s %d" % item for item in figures["falls_between_edges"].items()))
    if figures.get("stops_flagged"):
        parts.append("stops with such a fall: " + ", ".join("%s %d" % item for item in figures["stops_flagged"].items()))
    parts.append("%s simulated in %.0f s" % (figures.get("simulated", "?"), figures.get("wall_s", 0)))
    verdict = "PASS" if not problems else "FAIL " + problems[0]
    return "%-26s %s (%s)" % (name, verdict, ", ".join(parts))


def first_post_index(trf):
    index = 0
    for text in open(trf):
        fields = text.split("#", 1)[0].split()
        if fields and fields[0] in ("INC", "POST", "READ", "CANCEL"):
            if fields[0] == "POST":
                return index
            index += 1
    return 0


def run_faults(binary, jobs):
    """Every planted fault must make its case fail."""
    runs = []
    for fault, name, plusargs, about in FAULTS:
        case = dict(CASES[name])
        case["timeout_us"] = min(case.get("timeout_us", 2000), case.get("fault_timeout_us", 1500))
        if fault in ("corrupt_expected", "counts", "access_place", "latency_shift", "reset_domain", "trace_expected"):
            case[fault] = True
        index = first_post_index(ROOT / "tests" / "cases" / case["trf"])
        runs.append((fault, name, about, case, plusargs + ["+fault_index=%d" % index]))
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_case, "fault_" + fault, case, binary, plusargs): (fault, name, about)
                   for fault, name, about, case, plusargs in runs}
        for future in concurrent.futures.as_completed(futures):
            fault, name, about = futures[future]
            _, problems, _ = future.result()
            if problems:
                caught += 1
                print("fault %-18s on %-24s caught: %s" % (fault, name, problems[0]), flush=True)
            else:
                print("fault %-18s on %-24s MISSED (%s)" % (fault, name, about), flush=True)
    print("%d passed, %d failed" % (caught, len(runs) - caught))
    return 0 if caught == len(runs) else 1


# FULL-LOAD RUN
RELEASE_TARGET = 2.00            # M releases/s at the transmit pins, shown to two decimals
REJECTS = {2: "chain full", 3: "fan-out limit", 4: "no descriptor", 5: "walk limit"}


def read_timing(path):
    timing = {}
    for text in open(path):
        fields = text.split()
        if fields and fields[0] == "S":
            timing[int(fields[1])] = int(fields[2])
    return timing


def stored_commands(engine):
    return sum(len(bucket.chain) + sum(1 for entry in bucket.ways if entry is not None)
               for bucket in engine.buckets)


def live_commands(engine):
    """Stored commands that a CANCEL has not removed."""
    return sum(1 for bucket in engine.buckets
               for entry in list(bucket.ways) + [item[1] for item in bucket.chain]
               if entry is not None and entry[5] == engine.generations[entry[1]])


def model_pending(config, accepted):
    """Live commands in the model's tables before the first accepted message and after the last."""
    with open(os.devnull, "wb") as sink:
        return [live_commands(toe_model.run([("%s\n" % line).encode() for line in lines], sink))
                for lines in (config, config + accepted)]


def full_accounting(directory):
    """POSTs, completions, releases and pending commands of a full-load run.

    Returns (figures, problems). A figure that the run's files cannot give
    stays None, and the report fails on it.
    """
    figures = {}
    try:
        accepted, received, _ = split_pairings(directory)
        if len(accepted) != 1 or len(received) != 1:
            raise ValueError("%d sessions accepted and %d received, the run needs one"
                             % (len(accepted), len(received)))
        accepted, received = accepted[0], received[0]
        config = [text.strip() for text in open(directory / "traffic.trf") if text.startswith("CFG")]
        timing = read_timing(directory / "timing.txt")
    except (OSError, ValueError) as error:
        return figures, ["accounting: results unreadable: %s" % error]
    problems = []

    # completion of each accepted POST, in post order
    posts = [line.split() for line in accepted if line.startswith("POST")]
    completions = [line.split() for line in received if line.startswith("CPL")]
    figures["accepted"] = len(posts)
    figures["completions"] = len(completions)
    if len(completions) != len(posts):
        problems.append("%d COMPLETIONs at the pins for %d accepted POSTs" % (len(completions), len(posts)))
    status_of = {}
    for number, (post, completion) in enumerate(zip(posts, completions), 1):
        if post[2] != completion[2]:
            problems.append("COMPLETION %d carries tag %s, POST %d has tag %s"
                            % (number, completion[2], number, post[2]))
            break
        status_of[int(post[4], 16)] = int(completion[3])

    # pending count after every record at the transmit pins
    statuses = dict.fromkeys([0, 1] + sorted(REJECTS), 0)
    pending = released = removed = 0
    marks = []                       # (first bit in ps, RELEASEs so far, pending) at each RELEASE
    seen = set()
    for line in received:
        fields = line.split()
        if fields[0] == "CPL":
            status = int(fields[3])
            if status not in statuses:
                problems.append("COMPLETION with unknown status %d" % status)
                statuses[status] = 0
            statuses[status] += 1
            pending += status == 0
        elif fields[0] == "CXL":
            removed += int(fields[3])
            pending -= int(fields[3])
        elif fields[0] == "REL":
            payload = int(fields[4], 16)
            details = release_details(line)
            if status_of.get(payload) not in (0, 1):
                problems.append("RELEASE of a POST that was rejected or has no COMPLETION: %s" % line)
            elif payload in seen:
                problems.append("RELEASE of a POST already released: %s" % line)
            elif details is None:
                problems.append("RELEASE without its time at the pins: %s" % line)
            else:
                seen.add(payload)
                released += 1
                pending -= status_of[payload] == 0
                marks.append((details[2], released, pending))
    figures["stored"] = statuses[0]
    figures["released_at_post"] = statuses[1]
    for status in REJECTS:
        figures["status%d" % status] = statuses[status]
    figures["rejected"] = sum(count for status, count in statuses.items() if status > 1)
    figures["released"] = released
    figures["removed"] = removed
    figures["pending_pins"] = pending

    # balance against the model's pending set
    try:
        figures["pending_start"], figures["pending_end"] = model_pending(config, accepted)
    except (toe_model.FormatError, ValueError, IndexError) as error:
        problems.append("the model did not run on the accepted stream: %s" % error)
    else:
        expected = released + figures["pending_end"] - figures["pending_start"] + figures["rejected"] + removed
        figures["balance"] = "holds" if expected == len(posts) else "does not hold"
        if expected != len(posts):
            problems.append("accounting does not balance: %d POSTs accepted, %d released + pending, rejected "
                            "and removed" % (len(posts), expected))
        if pending != figures["pending_end"] - figures["pending_start"]:
            problems.append("%d commands pending at the pins, the model holds %d"
                            % (pending, figures["pending_end"] - figures["pending_start"]))

    # The steady window opens at the first RELEASE whose pending count reaches
    # the count at the last RELEASE before the traffic stops, and closes there.
    if not timing or not marks:
        problems.append("no traffic or no RELEASE to set the steady window")
        return figures, problems
    traffic_start, traffic_stop = min(timing.values()), max(timing.values())
    before = [mark for mark in marks if mark[0] <= traffic_stop]
    if not before:
        problems.append("no RELEASE before the traffic stopped")
        return figures, problems
    closing = before[-1]
    opening = next(mark for mark in before if mark[2] >= closing[2])
    figures.update(window_open_us=opening[0] / 1e6, window_close_us=closing[0] / 1e6,
                   window_us=(closing[0] - opening[0]) / 1e6, window_pending_open=opening[2],
                   window_pending_close=closing[2], window_releases=closing[1] - opening[1],
                   traffic_us=(traffic_stop - traffic_start) / 1e6)
    kinds = [line.split()[0] for line in accepted]
    figures["window_posts"] = sum(1 for index, sent in timing.items()
                                  if opening[0] < sent <= closing[0] and index < len(kinds) and kinds[index] == "POST")
    figures["window_removed"] = 0
    for line in received:
        match = re.search(r"# counter \d+ first_bit (\d+)", line)
        if line.startswith("CXL") and match and opening[0] < int(match.group(1)) <= closing[0]:
            figures["window_removed"] += int(line.split()[3])
    if figures["window_us"] < figures["traffic_us"] / 2:
        problems.append("the pending count settled %.0f us before the traffic stopped, less than half of its "
                        "%.0f us" % (figures["window_us"], figures["traffic_us"]))

    # The target counts RELEASEs alone. Commands that a CANCEL removed are
    # reported beside it, never counted in it.
    if figures["window_us"] > 0:
        figures["window_rate"] = figures["window_releases"] / figures["window_us"]
        figures["window_post_rate"] = figures["window_posts"] / figures["window_us"]
        figures["window_served_rate"] = (figures["window_releases"] + figures["window_removed"]) / figures["window_us"]
        if figures["window_rate"] < RELEASE_TARGET - 0.005:
            problems.append("RELEASE rate over the steady window %.3f M/s, the target is %.2f M/s"
                            % (figures["window_rate"], RELEASE_TARGET))
    return figures, problems


ACCOUNTING_LINES = [
    ("POSTs accepted at the receive pins: %d", ["accepted"]),
    ("COMPLETIONs at the transmit pins: %d", ["completions"]),
    ("POSTs stored, status 0: %d", ["stored"]),
    ("POSTs released at post, status 1: %d", ["released_at_post"]),
] + [("POSTs rejected, status %d (%s): %%d" % (status, name), ["status%d" % status])
     for status, name in sorted(REJECTS.items())] + [
    ("POSTs rejected in all: %d", ["rejected"]),
    ("RELEASEs at the transmit pins: %d", ["released"]),
    ("commands removed by CANCELs, as the CANCELLED replies count them: %d", ["removed"]),
    ("commands pending in the model: %d before the traffic, %d after it", ["pending_start", "pending_end"]),
    ("commands pending at the transmit pins after the last record: %d", ["pending_pins"]),
    ("balance, accepted = released + pending at the end - pending at the start + rejected + removed: "
     "%d = %d + %d - %d + %d + %d, %s",
     ["accepted", "released", "pending_end", "pending_start", "rejected", "removed", "balance"]),
    ("steady window: %.1f to %.1f us (%.1f us of %.1f us of traffic), pending %d at its start and %d at its end",
     ["window_open_us", "window_close_us", "window_us", "traffic_us", "window_pending_open",
      "window_pending_close"]),
    ("RELEASE rate over the steady window at the transmit pins: %.2f M/s (%d)",
     ["window_rate", "window_releases"]),
    ("POST rate over the steady window at the receive pins: %.2f M/s (%d)", ["window_post_rate", "window_posts"]),
]


def render(templates, figures):
    """Report lines, with every figure that is missing named as a problem."""
    lines = []
    problems = []
    for template, names in templates:
        missing = [name for name in names if figures.get(name) is None]
        if missing:
            label = template.split(":")[0]
            lines.append("%s: missing" % label)
            problems.append("%s missing (%s)" % (label, ", ".join(missing)))
        else:
            lines.append(template % tuple(figures[name] for name in names))
    return lines, problems


def full_rates(directory):
    """INC, POST and RELEASE rates at the pins over the whole run."""
    figures = {}
    try:
        timing = read_timing(directory / "timing.txt")
        accepted = split_sessions(directory / "accepted.trf")[0]
        received = split_sessions(directory / "received.out")[0]
    except (OSError, ValueError, IndexError):
        return figures
    incs = {}
    for line in accepted:
        fields = line.split()
        if fields[0] == "INC":
            incs[int(fields[1])] = incs.get(int(fields[1]), 0) + 1
    figures["messages"] = len(accepted)
    figures["incs"] = sum(incs.values())
    figures["hot"] = max(incs.values()) if incs else 0
    figures["posts"] = sum(1 for line in accepted if line.startswith("POST"))
    span_in = (max(timing.values()) - min(timing.values())) / 1e6 if len(timing) > 1 else 0
    if span_in:
        figures.update(span_in_us=span_in, inc_rate=figures["incs"] / span_in, hot_rate=figures["hot"] / span_in,
                       post_rate=figures["posts"] / span_in)
    releases = [release_details(line) for line in received if line.startswith("REL")]
    times = [details[2] for details in releases if details]
    figures["releases"] = len(releases)
    if len(times) > 1 and max(times) > min(times):
        figures["span_out_us"] = (max(times) - min(times)) / 1e6
        figures["release_rate"] = len(releases) / figures["span_out_us"]
    return figures


RATE_LINES = [
    ("messages accepted: %d", ["messages"]),
    ("receive span at the pins: %.1f us", ["span_in_us"]),
    ("INC rate: %.2f M/s (%d)", ["inc_rate", "incs"]),
    ("hot counter INC rate: %.2f M/s (%d)", ["hot_rate", "hot"]),
    ("POST rate: %.2f M/s (%d)", ["post_rate", "posts"]),
    ("RELEASE rate at the transmit pins, first to last: %.2f M/s (%d over %.1f us)",
     ["release_rate", "releases", "span_out_us"]),
]


def full_cancels(directory, case_figures):
    """CANCELs, replies and hold steps of a full-load run with CANCELs at the cancel rate."""
    figures = {name: case_figures.get(name) for name in ("cancels_held", "hold_steps", "reclaims", "cancel_max_ns")}
    problems = []
    try:
        accepted = split_sessions(directory / "accepted.trf")[0]
        received = split_sessions(directory / "received.out")[0]
        report = (directory / "traffic.log").read_text()
    except (OSError, ValueError, IndexError) as error:
        return figures, ["CANCEL figures unreadable: %s" % error], []
    figures["cancels"] = sum(1 for line in accepted if line.startswith("CANCEL"))
    replies = [line.split() for line in received if line.startswith("CXL")]
    figures["replies"] = len(replies)
    figures["removed"] = sum(int(fields[3]) for fields in replies)
    placed = dict(re.findall(r"traffic: slice (\d): (\d+) CANCELs", report))
    if sorted(placed) == ["0", "1", "2", "3"]:
        figures["placed"] = sum(int(count) for count in placed.values())
    else:
        problems.append("the generator's cancel report lacks slices %s" % sorted({"0", "1", "2", "3"} - set(placed)))
    if figures["cancels"] == 0:
        problems.append("no CANCEL was accepted")
    if figures["replies"] != figures["cancels"]:
        problems.append("%d CANCELLED replies for %d CANCELs" % (figures["replies"], figures["cancels"]))
    if figures.get("placed") not in (None, figures["cancels"]):
        problems.append("%d CANCELs placed by the generator, %d accepted" % (figures["placed"], figures["cancels"]))
    if figures["hold_steps"] or figures["cancels_held"]:
        problems.append("%d CANCELs waited for %d hold steps within the stated cancel rate, where the specification "
                        "says that none waits" % (figures["cancels_held"] or 0, figures["hold_steps"] or 0))
    return figures, problems, [line for line in report.splitlines() if line.startswith("traffic: ")]


CANCEL_LINES = [
    ("CANCELs accepted at the receive pins: %d, placed by the generator: %d", ["cancels", "placed"]),
    ("CANCELLED replies at the transmit pins: %d, removing %d commands", ["replies", "removed"]),
    ("CANCEL to CANCELLED at the pins: maximum %.0f ns", ["cancel_max_ns"]),
    ("hold steps: %d, CANCELs after hold steps: %d", ["hold_steps", "cancels_held"]),
    ("RECLAIM records: %d", ["reclaims"]),
]

SERVED_LINES = [
    ("RELEASEs plus commands removed over the steady window: %.2f M/s (%d + %d)",
     ["window_served_rate", "window_releases", "window_removed"]),
]


def latency_figures(latencies):
    if not latencies:
        return {}
    return dict(count=len(latencies), maximum=max(latencies), mean=sum(latencies) / len(latencies),
                over=sum(1 for value in latencies if value > LATENCY_BOUND_NS))


LATENCY_LINES = [
    ("release latency, INC to RELEASE at the pins: %d measured, maximum %.0f ns, mean %.0f ns",
     ["count", "maximum", "mean"]),
    ("over 2 us: %d", ["over"]),
]


def tree_description():
    """HEAD and the changed or new files of the working tree that the run reads."""
    try:
        head = subprocess.check_output(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, text=True).strip()
        status = subprocess.check_output(["git", "status", "--porcelain", "--untracked-files=all", "rtl", "tb",
                                          "ref"], cwd=ROOT, text=True)
    except (OSError, subprocess.CalledProcessError):
        return None
    changed = [line[3:] + (" (new)" if line.startswith("??") else "") for line in status.splitlines()]
    if not changed:
        return "commit %s, no local change in rtl, tb or ref" % head
    return "working tree of %s, changed in rtl, tb and ref: %s" % (head, ", ".join(changed))


def run_full(binary, seed, microseconds, cancel_rate=False):
    """Full-load traffic for the given time: rates, accounting and latency at the pins."""
    name = "top_full_cancel" if cancel_rate else "top_full"
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    tree = tree_description()
    trf = directory / "traffic.trf"
    messages = 52 * microseconds
    with open(directory / "traffic.log", "w") as log:
        subprocess.check_call([sys.executable, str(ROOT / "ref" / "traffic.py"), "--profile", "fullload",
                               "--seed", str(seed), "--messages", str(messages), "-o", str(trf)]
                              + (["--cancel-rate"] if cancel_rate else []), stderr=log)
    case = dict(trf_path=trf, delays=SKEWED, ppm=100, ppm_end=-100, sweep_ns=1000 * microseconds,
                start_ns=260000, timeout_us=microseconds + 3000, sessions=1, latency_bound=True,
                wall_timeout=6 * 3600, about="full load")
    # a private copy, so a rebuild during the run cannot touch it
    private = directory / "tb_top"
    private.write_bytes(Path(binary).read_bytes())
    private.chmod(0o755)
    name, problems, figures = run_case(name, case, private, [])
    print(summary_line(name, problems, figures))

    rates, rate_problems = render(RATE_LINES, full_rates(directory))
    accounting, accounting_problems = full_accounting(directory)
    counts, count_problems = render(ACCOUNTING_LINES, accounting)
    latencies = figures.get("latencies", [])
    latency, latency_problems = render(LATENCY_LINES, latency_figures(latencies))
    problems = problems + rate_problems + accounting_problems + count_problems + latency_problems
    cancels = []
    if cancel_rate:
        cancel_figures, cancel_problems, generator_lines = full_cancels(directory, figures)
        cancels, missing = render(CANCEL_LINES, cancel_figures)
        served, served_missing = render(SERVED_LINES, accounting)
        cancels += served + generator_lines
        problems += cancel_problems + missing + served_missing
    if tree is None:
        problems.append("the tree could not be named")
    lines = ["full-load run: python3 tb/top/run.py --full %d --seed %d%s on the %s"
             % (microseconds, seed, " --cancel-rate" if cancel_rate else "", tree or "unknown tree"),
             "result: %s" % ("PASS" if not problems else "FAIL " + "; ".join(problems)),
             "simulated: %s in %.0f s" % (figures.get("simulated", "?"), figures.get("wall_s", 0))]
    lines += rates + counts + cancels + latency
    if latencies:
        lines.append("histogram (100 ns bins):")
        bins = {}
        for value in latencies:
            bins[int(value // 100)] = bins.get(int(value // 100), 0) + 1
        for low in range(min(bins), max(bins) + 1):
            lines.append("  %5d to %5d ns  %d" % (100 * low, 100 * low + 99, bins.get(low, 0)))
    (BUILD / ("full_cancel.txt" if cancel_rate else "full.txt")).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not problems else 1


def recount(directory):
    """The accounting of a finished full-load run's folder, without simulating."""
    figures, problems = full_accounting(Path(directory))
    lines, missing = render(ACCOUNTING_LINES, figures)
    problems += missing
    print("\n".join(lines))
    print("result: %s" % ("PASS" if not problems else "FAIL " + "; ".join(problems)))
    return 0 if not problems else 1


def service_traffic(path, same_bank):
    """Eight rounds of four counters with four POSTs each, then the four INCs
    in consecutive messages. Posted counter by counter, a trigger's handles
    are consecutive and fall in the four banks; posted round robin over the
    counters, each trigger's handles are four apart and share one bank."""
    lines = []
    tag = 0
    for round_index in range(8):
        counters = [1000 + 16 * round_index + k for k in range(4)]
        if same_bank:
            order = [counter for _ in range(4) for counter in counters]
        else:
            order = [counter for counter in counters for _ in range(4)]
        for counter in order:
            lines.append("POST %d %d 1 %032x" % (counter, tag, (0x5E << 120) | tag))
            tag += 1
        lines.append("GAP 500")
        lines.extend("INC %d" % counter for counter in counters)
        lines.append("GAP 500")
    path.write_text("\n".join(lines) + "\n")


def run_service(binary, jobs):
    """Release service time at the transmit pins, a trigger's reads spread
    over the banks and all in one bank."""
    directory = BUILD / "service"
    directory.mkdir(parents=True, exist_ok=True)
    runs = {}
    for name, same_bank in (("spread", False), ("one_bank", True)):
        trf = directory / ("%s.trf" % name)
        service_traffic(trf, same_bank)
        runs[name] = dict(trf_path=trf, delays=EVEN, start_ns=260000, timeout_us=1500, sessions=1,
                          about="release service time, %s" % name)
    lines = []
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(run_case, "service_" + name, case, binary, []) for name, case in runs.items()}
        for name, future in futures.items():
            _, problems, figures = future.result()
            lines.append(summary_line("service_" + name, problems, figures))
            failed += bool(problems)
            releases = {}
            for line in split_sessions(BUILD / ("service_" + name) / "received.out")[0]:
                if line.startswith("REL"):
                    releases.setdefault(int(line.split()[2]), []).append(release_details(line)[2] / 1000.0)
            gaps = [times[i + 1] - times[i] for times in releases.values() for i in range(len(times) - 1)]
            if not gaps:
                lines.append("%s: no release pairs to measure" % name)
                failed += 1
                continue
            lines.append("%s: %d triggers, %d gaps between releases of one trigger at the transmit pins, "
                         "mean %.1f ns, minimum %.1f ns, maximum %.1f ns, shortest INC to RELEASE %.0f ns"
                         % (name, len(releases), len(gaps), sum(gaps) / len(gaps), min(gaps), max(gaps),
                            min(figures.get("latencies", [0.0]))))
    (BUILD / "service.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("%d passed, %d failed" % (len(runs) - failed, failed))
    return 1 if failed else 0


ICARUS_CASES = ["top_reset_usb"]


def run_icarus(names, extra):
    """Four-state runs: every case check, and no unknown control output after reset."""
    try:
        image = build_icarus()
    except RuntimeError as error:
        print(error)
        print("0 passed, %d failed" % len(names))
        return 1
    failed = 0
    for name in names:
        case = dict(CASES[name])
        case["wall_timeout"] = 3600
        _, problems, figures = run_case(name + "_icarus", case, ["vvp", "-n", str(image)], extra)
        unknown = re.findall(r"unknown value on (.*?) \(", (BUILD / (name + "_icarus") / "sim.log").read_text())
        if unknown:
            problems = problems or ["unknown value on " + unknown[0]]
        print(summary_line(name + "_icarus", problems, figures), flush=True)
        failed += bool(problems)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


def run_coverage(names, jobs):
    """Line coverage of the RTL over the given cases."""
    try:
        binary = build_verilator(jobs, coverage=True)
    except RuntimeError as error:
        print(error)
        return 1
    data = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for name in names:
            path = BUILD / ("coverage_" + name) / "coverage.dat"
            data.append(path)
            futures.append(pool.submit(run_case, "coverage_" + name, CASES[name], binary,
                                       ["+verilator+coverage+file+%s" % path]))
        for future in concurrent.futures.as_completed(futures):
            print(summary_line(*future.result()), flush=True)
    info = BUILD / "coverage.info"
    missing = [str(path) for path in data if not path.exists()]
    if missing:
        print("no coverage data from %s" % " ".join(missing))
        return 1
    subprocess.check_call(["verilator_coverage", "--write-info", str(info)] + [str(path) for path in data])

    # lines of each RTL file, hit or not, from the lcov records
    lines = {}
    current = None
    for text in open(info):
        if text.startswith("SF:"):
            current = Path(text[3:].strip()).resolve()
            lines.setdefault(current, {})
        elif text.startswith("DA:") and current is not None:
            number, count = text[3:].strip().split(",")[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
    report = []
    total = hit = 0
    for path in rtl_files():
        counts = lines.get(path.resolve(), {})
        covered = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        hit += covered
        report.append("%-45s %5d of %5d lines  %5.1f%%" % (path.relative_to(ROOT), covered, len(counts),
                                                           100.0 * covered / len(counts) if counts else 100.0))
    report.append("%-45s %5d of %5d lines  %5.1f%%" % ("RTL in all", hit, total, 100.0 * hit / total if total else 0))
    (BUILD / "coverage.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if total and hit >= 0.9 * total else 1


LATE_RELEASES = re.compile(r"^\d+ of \d+ releases later than 2 us at the pins \(maximum \d+ ns\)$")


def known_misses(path=None):
    """Listed misses by case name. An entry also covers the case on the other backgrounds of its group."""
    misses = {}
    path = Path(path) if path else ROOT / "tests" / "known_misses.txt"
    if path.exists():
        for text in path.read_text().splitlines():
            fields = text.split(None, 1)
            if fields and not fields[0].startswith("#") and fields[0] in CASES:
                misses[fields[0]] = fields[1] if len(fields) > 1 else ""
    for name, case in CASES.items():
        if case.get("base") in misses and name not in misses:
            misses[name] = "as %s: %s" % (case["base"], misses[case["base"]])
    return misses


def burst_table(names, results):
    """Worst release, releases over 2 us and status 3 and 5 counts of each case of the bursts group."""
    lines = ["%-30s %10s %12s %10s %10s %8s %8s" % ("case", "background", "worst (ns)", "releases", "over 2 us",
                                                    "status 3", "status 5")]
    for name in names:
        case = CASES[name]
        figures = results[name][1]
        worst = figures.get("latency_max_ns")
        lines.append("%-30s %10s %12s %10s %10s %8s %8s" % (
            case.get("base", name), case.get("background", "committed"),
            "%.0f" % worst if worst is not None else "-", figures.get("latency_count", "-"),
            figures.get("latency_over", "-"), figures.get("status3", "-"), figures.get("status5", "-")))
    (BUILD / "bursts.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Top-level testbench runner")
    parser.add_argument("cases", nargs="*", help="case names (default: the CI set)")
    parser.add_argument("--group", choices=["ci", "cancel", "df", "bursts", "late"], default="ci",
                        help="case group when no case is named")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every case")
    parser.add_argument("--faults", action="store_true", help="run the planted faults, each must be caught")
    parser.add_argument("--icarus", action="store_true", help="four-state run in Icarus")
    parser.add_argument("--coverage", action="store_true", help="line coverage of the RTL over the cases")
    parser.add_argument("--netlist", action="store_true", help="smoke case on the synthesized netlist")
    parser.add_argument("--full", type=int, metavar="US", help="full-load run of this many microseconds")
    parser.add_argument("--cancel-rate", action="store_true",
                        help="with --full, CANCELs at the specification's cancel rate (report in full_cancel.txt)")
    parser.add_argument("--recount", metavar="DIR", help="accounting of a finished full-load run's folder")
    parser.add_argument("--service", action="store_true", help="release service time at the pins")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--known-misses", help="known-miss list (default tests/known_misses.txt)")
    parser.add_argument("--list-rtl", action="store_true", help="print the RTL file list")
    parser.add_argument("--rtl", help="RTL folder to run instead of rtl/, such as a copy with a planted fault")
    arguments = parser.parse_args(argv)
    if arguments.cancel_rate and not arguments.full:
        parser.error("--cancel-rate goes with --full")
    if arguments.rtl:
        global RTL
        RTL = Path(arguments.rtl).resolve()
    if arguments.list_rtl:
        print(" ".join(str(path.relative_to(ROOT)) for path in rtl_files()))
        return 0
    if arguments.recount:
        return recount(arguments.recount)
    if arguments.list:
        for name, case in CASES.items():
            print("%-26s %s" % (name, case["about"]))
        return 0
    names = arguments.cases or {"cancel": CANCEL_GROUP, "df": DF_GROUP, "bursts": BURST_GROUP,
                                "late": LATE_GROUP}.get(arguments.group, QUICK)
    if any(name in LATE_GROUP for name in names):
        subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "make_cases.py"), "--group", "late", "--out",
                        str(LATE_CASES), "--seeds"] + [str(seed) for seed in LATE_SEEDS], check=True)
    if any(name in DF_GROUP for name in names):
        subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "make_cases.py"), "--group", "df", "--out",
                        str(DF_CASES), "--seeds"] + [str(seed) for seed in DF_SEEDS], check=True)
    bases = [CASES[name]["base"] for name in names if "base" in CASES.get(name, {})]
    if bases:
        subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "make_cases.py"), "--group", "bursts", "--out",
                        str(BURST_CASES), "--cases"] + sorted(set(bases), key=bases.index)
                       + ["--seeds"] + [str(seed) for seed in BURST_SEEDS], check=True)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print("unknown case: %s" % " ".join(unknown))
        return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    if arguments.icarus:
        return run_icarus(arguments.cases or ICARUS_CASES, arguments.plusarg)
    try:
        binary = private_copy(build_verilator(arguments.jobs))
    except RuntimeError as error:
        print(error)
        print("0 passed, %d failed" % len(names))
        return 1

    if arguments.coverage:
        return run_coverage(names, arguments.jobs)
    if arguments.netlist:
        try:
            netlist_binary = build_netlist(arguments.jobs)
        except RuntimeError as error:
            print(error)
            print("0 passed, 1 failed")
            return 1
        _, problems, figures = run_case("top_smoke_netlist", CASES["top_smoke"], netlist_binary, arguments.plusarg)
        print(summary_line("top_smoke_netlist", problems, figures))
        print("%d passed, %d failed" % (0 if problems else 1, 1 if problems else 0))
        return 1 if problems else 0
    if arguments.faults:
        return run_faults(binary, arguments.jobs)
    if arguments.full:
        return run_full(binary, arguments.seed, arguments.full, arguments.cancel_rate)
    if arguments.service:
        return run_service(binary, arguments.jobs)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, name, CASES[name], binary, arguments.plusarg) for name in names]
        for future in concurrent.futures.as_completed(futures):
            name, problems, figures = future.result()
            results[name] = (problems, figures)
            print(summary_line(name, problems, figures), flush=True)

    if any("base" in CASES[name] for name in names):
        burst_table(names, results)

    misses = known_misses(arguments.known_misses)
    failed = [name for name in names if results[name][0]]
    passed = [name for name in names if not results[name][0]]
    status = 0
    for name in failed:
        # a listed miss covers the latency bound only, never a model mismatch or a count
        others = [problem for problem in results[name][0] if not LATE_RELEASES.search(problem)]
        if name in misses and not others:
            print("%s: known miss (%s)" % (name, misses[name]))
        elif name in misses:
            print("%s: listed as a known miss of the 2 us bound, but also: %s" % (name, "; ".join(others)))
            status = 1
        else:
            status = 1
    for name in passed:
        if name in misses:
            print("%s: listed as a known miss but passed" % name)
            status = 1
    print("%d passed, %d failed" % (len(passed), len(failed)))
    return status


if __name__ == "__main__":
    sys.exit(main())
