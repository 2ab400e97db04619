#!/usr/bin/env python3
"""Engine regression: build the testbench, run every case against the reference model."""

import argparse
import concurrent.futures
import fcntl
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "enginetb"
CASES = ROOT / "tests" / "cases"
KNOWN_MISSES = ROOT / "tests" / "known_misses.txt"
MODEL = ROOT / "ref" / "toe_model.py"
TRAFFIC = ROOT / "ref" / "traffic.py"
COMPARE = ROOT / "ref" / "compare.py"
TRACE = ROOT / "ref" / "toe_trace.py"

sys.path.insert(0, str(ROOT / "ref"))

# Stall percentages cycled over the seeds of every case.
STALLS = [20, 0, 50, 5]

# Testbench faults that the testbench must report, with the error it reports.
INJECTIONS = {
    "hold": "changed before the transfer",
    "take_lane1": "hdl_take",
    "write_twice": "does not hold",
    "release_twice": "holds no written descriptor",
    "release_counter": "descriptor of handle",
    "release_early": "before it",
    "release_as_df": "completed with status|for a returned handle",
    "reply_tag": "message was op",
    "reply_handle": "names handle",
    "lose_df": "still held after the drain",
    "lose_reply": "1 replies outstanding",
    "stuck": "no transfer for",
    "early": "transfer before init_done",
    "init_drop": "init_done dropped",
    "no_init": "no init_done",
    "reply_seq": "for no message awaiting one",
    "trace_lost": "lost a lane 1 trace record",
    "trace_handle": "names handle",
}
# The release horizon and S6 fill checks read the slices' stages by name, so
# they run in Verilator on the RTL only.
RTL_INJECTIONS = {
    "horizon_ahead": "release horizon",
    "fill_first": "pending step in the first S6 cycle",
}
FOUR_STATE_INJECTIONS = {
    "x_control": "unknown control output",
    "x_data": "unknown bits",
}


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# BUILD
ENGINE = ROOT / "rtl" / "engine"
NETLIST = None


def yosys_cells():
    """The ECP5 logic cell models of the installed Yosys, read where they are installed."""
    datdir = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True).stdout.strip()
    return [Path(datdir) / "ecp5" / "common_sim.vh", Path(datdir) / "ecp5" / "ccu2c_sim.vh"]


def sources(mapping):
    package = ROOT / "rtl" / "engine" / "toe_pkg.sv"
    if NETLIST is not None:
        primitives = [ROOT / "tb" / "models" / "ecp5" / name for name in ("dp16kd.sv", "pdpw16kd.sv")]
        return [package] + yosys_cells() + primitives + [NETLIST, ROOT / "tb" / "engine" / "tb_engine.sv"]
    design = sorted(path for path in ENGINE.glob("*.sv") if path.name != "toe_pkg.sv")
    macros = sorted((ROOT / "rtl" / "macro" / mapping).glob("*.sv"))
    # Only the primitive models that the macro wrappers instantiate
    models = []
    if mapping == "fpga":
        wrappers = "".join(path.read_text(errors="replace") for path in macros)
        for path in sorted((ROOT / "tb" / "models" / "ecp5").glob("*.sv")):
            names = re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M)
            if any(re.search(r"\b%s\s*#?\s*\(" % name, wrappers) for name in names):
                models.append(path)
    return [package] + models + macros + design + [ROOT / "tb" / "engine" / "tb_engine.sv"]


def check_sources(mapping):
    files = sources(mapping)
    missing = [path for path in files if not path.exists()]
    if missing:
        return "%s is missing" % missing[0]
    if NETLIST is not None:
        return None
    top = ENGINE / "toe_engine.sv"
    if not top.exists():
        return "engine top %s is missing" % top
    if mapping == "fpga":
        text = "".join(path.read_text(errors="replace") for path in files)
        for primitive in ("PDPW16KD", "DP16KD"):
            if re.search(r"\b%s\s*#" % primitive, text) and not re.search(r"\bmodule\s+%s\b" % primitive, text):
                return "no simulation model of %s in tb/models/ecp5" % primitive
    return None


def build(simulator, mapping, coverage=False, probes=False):
    """Build one simulator; returns (runner command, error)."""
    name = "%s_%s%s%s" % (simulator, "netlist" if NETLIST else mapping, "_coverage" if coverage else "",
                          "_probes" if probes else "")
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    # Another regression or full-length run may be building the same folder.
    with open(directory / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(simulator, mapping, coverage, probes, directory)


def build_locked(simulator, mapping, coverage, probes, directory):
    problem = check_sources(mapping)
    if problem:
        return None, problem
    files = sources(mapping)
    defines = ["-DTB_MAPPING_FPGA"] if mapping == "fpga" else []
    if NETLIST is not None:
        defines.append("-DTB_NETLIST")
    if probes:
        files = files + [ROOT / "tb" / "engine" / "tb_slice_probe.sv"]
    includes = ["-I%s" % ENGINE, "-I%s" % (ROOT / "rtl" / "engine"), "-I%s" % (ROOT / "tb" / "engine")]
    if NETLIST is not None:
        includes.append("-I%s" % yosys_cells()[0].parent)

    if simulator == "verilator":
        binary = directory / "obj" / "Vtb_engine"
        command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", str(directory / "obj"),
                   "--top-module", "tb_engine", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--x-assign", "unique",
                   "--x-initial", "unique", "-CFLAGS", "-O2",
                   "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"]
        if coverage:
            command += ["--coverage-line"]
        command += defines + includes + [str(path) for path in files]
        runner = [str(binary)]
    else:
        binary = directory / "tb_engine.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_engine"] + defines + includes
        command += [str(path) for path in files]
        runner = ["vvp", "-n", str(binary)]

    stamp = directory / "build.sha"
    key = digest(files, " ".join(command))
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return runner, None
    if simulator == "verilator" and (directory / "obj").exists():
        shutil.rmtree(directory / "obj")
    log = directory / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=directory, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "Error" in line or "error" in line]
        return None, "build failed (%s): %s" % (log, errors[0] if errors else "see log")
    stamp.write_text(key)
    return runner, None


# CASES
class Case:
    def __init__(self, name, traffic, knobs, seed, stall, expect_error=None, model=True):
        self.name = name
        self.traffic = traffic
        self.knobs = knobs
        self.seed = seed
        self.stall = stall
        self.expect_error = expect_error
        self.model = model


def case_knobs(path):
    """Testbench plusargs from '# tb: +name=value ...' lines at the top of a case."""
    knobs = []
    with open(path, errors="replace") as source:
        for line in source:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s*tb:\s*(.*)", line)
            if match:
                knobs += match.group(1).split()
    return knobs


def generate(profile, seed, messages):
    directory = BUILD / "traffic"
    directory.mkdir(parents=True, exist_ok=True)
    path = directory / ("%s-%d-%d.trf" % (profile, seed, messages))
    key = digest([TRAFFIC, MODEL])
    stamp = path.with_suffix(".sha")
    if path.exists() and stamp.exists() and stamp.read_text() == key:
        return path, None
    if profile == "stampwrap":
        from traffic import Traffic
        messages = max(messages, Traffic(profile, seed).stampwrap_plan())
    result = subprocess.run([sys.executable, str(TRAFFIC), "--profile", profile, "--seed", str(seed),
                             "--messages", str(messages), "-o", str(path)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return None, "traffic.py failed: %s" % result.stdout.strip()[-200:]
    stamp.write_text(key)
    return path, None


def expected(traffic):
    directory = BUILD / "expected"
    directory.mkdir(parents=True, exist_ok=True)
    key = digest([traffic, MODEL])[:16]
    path = directory / ("%s-%s.out" % (traffic.stem, key))
    if path.exists():
        return path, None
    temporary = path.with_suffix(".tmp")
    result = subprocess.run([sys.executable, str(MODEL), str(traffic), "-o", str(temporary)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return None, "toe_model.py failed: %s" % result.stdout.strip()[-200:]
    temporary.rename(path)
    return path, None


def expected_trace(traffic):
    directory = BUILD / "expected"
    directory.mkdir(parents=True, exist_ok=True)
    key = digest([traffic, MODEL, TRACE])[:16]
    path = directory / ("%s-%s.trc" % (traffic.stem, key))
    if path.exists():
        return path, None
    temporary = path.with_suffix(".part")
    result = subprocess.run([sys.executable, str(TRACE), str(traffic), "-o", str(temporary)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return None, "toe_trace.py failed: %s" % result.stdout.strip()[-200:]
    temporary.rename(path)
    return path, None


def select_cases(arguments):
    from traffic import PROFILES
    cases = []
    seeds = range(1, arguments.seeds + 1)
    directed = sorted(CASES.glob("eng_*.trf")) + sorted(CASES.glob("ref_*.trf")) + sorted(CASES.glob("mur_*.trf"))
    for path in directed:
        knobs = case_knobs(path)
        for seed in seeds:
            stall = STALLS[(seed - 1) % len(STALLS)]
            name = path.stem if seed == 1 else "%s-%d" % (path.stem, seed)
            cases.append(Case(name, path, knobs, seed, stall))
    for profile in PROFILES:
        for seed in seeds:
            cases.append(Case("%s-%d" % (profile, seed), (profile, seed), [], seed,
                              STALLS[(seed - 1) % len(STALLS)]))
    # An engine reset in mid-traffic, after which the traffic is replayed.
    for seed in seeds:
        cases.append(Case("reset_midtraffic-%d" % seed, ("mixed", seed), ["+reset_at=%d" % (2000 + 997 * seed)],
                          seed, STALLS[(seed - 1) % len(STALLS)]))
    # A store of 40 handles, so that POSTs find it empty (status 4). The model
    # has no store, so only the testbench's own checks apply.
    for seed in seeds:
        cases.append(Case("handles_scarce-%d" % seed, ("uniform", seed), ["+handles=40"], seed,
                          STALLS[(seed - 1) % len(STALLS)], model=False))
    if arguments.selftest:
        injections = dict(INJECTIONS)
        if arguments.icarus:
            injections.update(FOUR_STATE_INJECTIONS)
        elif NETLIST is None:
            injections.update(RTL_INJECTIONS)
        # The fan-out case has releases, replies and handle returns to corrupt.
        traffic = CASES / "eng_r2_fanout.trf"
        for fault, message in injections.items():
            cases.append(Case("inject_%s" % fault, traffic, ["+inject=%s" % fault, "+timeout=3000",
                                                              "+init_timeout=5000"], 7, 20, expect_error=message))
        cases.append(Case("corrupt_expected", traffic, [], 7, 20, expect_error="compare"))
        cases.append(Case("corrupt_trace", traffic, [], 7, 20, expect_error="trace compare"))
        cases.append(Case("corrupt_traffic", traffic, [], 7, 20, expect_error="unparsed", model=False))
    if arguments.cases:
        pattern = re.compile(arguments.cases)
        cases = [case for case in cases if pattern.search(case.name)]
    return cases


# RUN
def run_directory(case, label):
    return BUILD / "runs" / ("%s@%s" % (case.name, label))


def run_case(case, runner, label, arguments):
    directory = run_directory(case, label)
    directory.mkdir(parents=True)

    if isinstance(case.traffic, tuple):
        traffic, problem = generate(case.traffic[0], case.traffic[1], arguments.messages)
        if problem:
            return False, problem
    else:
        traffic = case.traffic
    if case.expect_error == "unparsed":
        lines = Path(traffic).read_text().splitlines(keepends=True)
        lines.insert(len(lines) // 2, "INC 12 extra\n")
        traffic = directory / "corrupt.trf"
        traffic.write_text("".join(lines))
    if case.model:
        reference, problem = expected(traffic)
        if problem:
            return False, problem
        trace_reference, problem = expected_trace(traffic)
        if problem:
            return False, problem
    if case.expect_error == "trace compare":
        # Two lane 0 events of one slice swap places
        corrupt = directory / "expected.trc"
        lines = trace_reference.read_text().splitlines(keepends=True)
        lane = [index for index, line in enumerate(lines) if line.startswith("TRC 0 0 ")]
        if len(lane) < 2:
            return False, "no two lane 0 events to swap"
        first, second = lane[len(lane) // 2], lane[len(lane) // 2 + 1]
        lines[first], lines[second] = lines[second], lines[first]
        corrupt.write_text("".join(lines))
        trace_reference = corrupt
    if case.expect_error == "compare":
        corrupt = directory / "expected.out"
        lines = reference.read_text().splitlines(keepends=True)
        releases = [index for index, line in enumerate(lines) if line.startswith("REL")]
        if len(releases) < 2:
            return False, "no two releases to swap"
        first, second = releases[len(releases) // 2], releases[len(releases) // 2 + 1]
        lines[first], lines[second] = lines[second], lines[first]
        corrupt.write_text("".join(lines))
        reference = corrupt

    actual = directory / "actual.out"
    trace = directory / "actual.trc"
    log = directory / "sim.log"
    # A case's own plusargs replace the defaults, because a simulator
    # returns the first match of a repeated plusarg.
    knobs = {"seed": "%d" % case.seed, "stall": "%d" % case.stall}
    for knob in case.knobs:
        name, _, value = knob.lstrip("+").partition("=")
        knobs[name] = value
    stats = directory / "stats.txt"
    command = runner + ["+traffic=%s" % traffic, "+out=%s" % actual, "+trace=%s" % trace, "+stats=%s" % stats]
    command += ["+%s=%s" % (name, value) if value else "+%s" % name for name, value in knobs.items()]
    if runner[0] != "vvp":
        command += ["+verilator+seed+%d" % case.seed, "+verilator+rand+reset+2"]
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=directory, stdout=output, stderr=subprocess.STDOUT,
                                     timeout=arguments.time_limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.monotonic() - start
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if "tb_engine: ERROR" in line]
    passed_tb = code == 0 and "tb_engine: PASS" in text

    if case.expect_error and case.expect_error not in ("compare", "trace compare"):
        found = [line for line in errors if re.search(case.expect_error, line)]
        if found and "tb_engine: FAIL" in text and code != 0:
            return True, "caught: %s" % found[0].split(": ", 2)[-1][:100]
        return False, "injected fault not reported as '%s' (%s)" % (
            case.expect_error, errors[0] if errors else "no error")

    if code is None:
        return False, "wall-clock limit of %d s" % arguments.time_limit
    if not passed_tb:
        detail = errors[0].split("tb_engine: ", 1)[1] if errors else (text.strip().splitlines() or ["no output"])[-1]
        return False, "testbench: %s" % detail[:160]
    latency = ""
    if stats.exists():
        for line in stats.read_text().splitlines():
            if line.startswith("latency_max_cycles "):
                latency = ", release latency up to %s cycles" % line.split()[1]
    if not case.model:
        return True, "%.1f s%s, testbench checks only" % (elapsed, latency)
    compare = subprocess.run([sys.executable, str(COMPARE), str(reference), str(actual)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (directory / "compare.txt").write_text(compare.stdout)
    if case.expect_error == "compare":
        if compare.returncode != 0:
            return True, "caught: %s" % compare.stdout.splitlines()[0][:100]
        return False, "corrupted expected file compared equal"
    if compare.returncode != 0:
        first = compare.stdout.strip().splitlines()
        return False, "compare: %s" % " | ".join(line.strip() for line in first[:4])[:240]

    # Trace lanes, slice by slice
    compare = subprocess.run([sys.executable, str(TRACE), "--compare", str(trace_reference), str(trace)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (directory / "trace_compare.txt").write_text(compare.stdout)
    if case.expect_error == "trace compare":
        if compare.returncode == 1:
            differing = [line for line in compare.stdout.splitlines() if "differs" in line]
            return True, "caught: %s" % (differing or ["?"])[0][:100]
        return False, "corrupted expected trace compared equal (status %d)" % compare.returncode
    if compare.returncode != 0:
        differing = [line.strip() for line in compare.stdout.strip().splitlines() if not line.endswith("equal")]
        return False, "trace compare: %s" % " | ".join(differing[:3])[:240]
    events = sum(int(line.split(": ")[1].split()[0]) for line in compare.stdout.splitlines()
                 if line.endswith("events equal"))
    return True, "%.1f s%s, %d trace events equal" % (elapsed, latency, events)


def load_known_misses():
    misses = {}
    if KNOWN_MISSES.exists():
        for line in KNOWN_MISSES.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            misses[name] = reason.strip()
    return misses


def known_reason(misses, run_name):
    case = run_name.split("@")[0]
    return misses.get(run_name, misses.get(case))


def main():
    parser = argparse.ArgumentParser(description="Engine regression")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--quick", action="store_true", help="the CI set (default)")
    group.add_argument("--full", action="store_true", help="more seeds and longer traffic")
    parser.add_argument("--icarus", action="store_true", help="four-state runs in Icarus")
    parser.add_argument("--mapping", choices=["asic", "fpga", "both"])
    parser.add_argument("--seeds", type=int, help="seeds per case")
    parser.add_argument("--messages", type=int, help="messages per generated case")
    parser.add_argument("--cases", help="regular expression on case names")
    parser.add_argument("--selftest", action="store_true", help="add the injected-fault cases")
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage of rtl/engine")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--time-limit", type=int, help="wall-clock seconds per simulation")
    parser.add_argument("--engine", help="folder of the engine sources (default rtl/engine)")
    parser.add_argument("--netlist", help="synthesized toe_engine netlist to run instead of the RTL")
    parser.add_argument("--build", help="build and results folder (default build/enginetb)")
    arguments = parser.parse_args()

    global ENGINE, NETLIST, BUILD
    if arguments.build:
        BUILD = Path(arguments.build).resolve()
    if arguments.engine:
        ENGINE = Path(arguments.engine).resolve()
    if arguments.netlist:
        NETLIST = Path(arguments.netlist).resolve()
        if arguments.mapping not in (None, "fpga") or arguments.coverage:
            parser.error("a netlist runs with the FPGA mapping and without coverage")
        arguments.mapping = "fpga"

    if arguments.full:
        defaults = dict(seeds=4, messages=200000, time_limit=3600, mapping="both")
    elif arguments.icarus:
        defaults = dict(seeds=1, messages=1500, time_limit=1200, mapping="asic")
    else:
        defaults = dict(seeds=2, messages=20000, time_limit=600, mapping="both")
    for key, value in defaults.items():
        if getattr(arguments, key) is None:
            setattr(arguments, key, value)
    if arguments.coverage and arguments.icarus:
        parser.error("--coverage needs Verilator")

    for tool in (MODEL, TRAFFIC, COMPARE, TRACE):
        if not tool.exists():
            print("enginetb: %s is missing" % tool.relative_to(ROOT))
            print("0 passed, 1 failed")
            return 1

    simulator = "icarus" if arguments.icarus else "verilator"
    mappings = ["asic", "fpga"] if arguments.mapping == "both" else [arguments.mapping]
    cases = select_cases(arguments)
    misses = load_known_misses()

    runners = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(mappings)) as pool:
        futures = {mapping: pool.submit(build, simulator, mapping, arguments.coverage) for mapping in mappings}
        for mapping, future in futures.items():
            runners[mapping] = future.result()

    jobs = []
    for mapping in mappings:
        label = ("netlist" if NETLIST else mapping) + ("-icarus" if arguments.icarus else "") + \
            ("-coverage" if arguments.coverage else "")
        for case in cases:
            jobs.append((case, mapping, label))

    # Traffic and expected files are made once, before the runs that share them.
    def prepare(traffic):
        if isinstance(traffic, tuple):
            traffic, problem = generate(traffic[0], traffic[1], arguments.messages)
            if problem:
                return
        expected(traffic)
        expected_trace(traffic)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(prepare, sorted({case.traffic for case in cases}, key=str)))

    passed = failed = 0
    unexpected = 0
    results = {}

    def work(job):
        case, mapping, label = job
        # Old results must not count for this run, coverage data included.
        directory = run_directory(case, label)
        if directory.exists():
            shutil.rmtree(directory)
        runner, problem = runners[mapping]
        if problem:
            return False, problem
        return run_case(case, runner, label, arguments)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(work, job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            case, mapping, label = futures[future]
            name = "%s@%s" % (case.name, label)
            try:
                ok, detail = future.result()
            except Exception as error:  # a crashed run is a failed run
                ok, detail = False, "runner error: %r" % (error,)
            results[name] = (ok, detail)
            reason = known_reason(misses, name)
            if ok and reason is None:
                passed += 1
                print("PASS  %-40s %s" % (name, detail), flush=True)
            elif ok:
                failed += 1
                unexpected += 1
                print("FIXED %-40s listed as a known miss but passes (%s)" % (name, reason), flush=True)
            elif reason is not None:
                failed += 1
                print("KNOWN %-40s %s [%s]" % (name, detail, reason), flush=True)
            else:
                failed += 1
                unexpected += 1
                print("FAIL  %-40s %s" % (name, detail), flush=True)

    if arguments.coverage:
        ok, detail = coverage_report(results)
        print("%s  %-40s %s" % ("PASS" if ok else "FAIL", "coverage@asic", detail), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            if known_reason(misses, "coverage") is None:
                unexpected += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if unexpected else 0


# COVERAGE
def coverage_points(path):
    """Yield (file, kind, key, count) for every point of a Verilator coverage file."""
    with open(path, errors="replace") as source:
        for line in source:
            match = re.match(r"C '(.*)' (\d+)\s*$", line)
            if not match:
                continue
            fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01") if "\x02" in part)
            kind = fields.get("page", "").split("/")[0]
            yield fields.get("f", ""), kind, match.group(1), int(match.group(2))


def coverage_report(results):
    """Line coverage of rtl/engine: Verilator's line and branch points, merged over this invocation's runs."""
    files = sorted(path for path in (BUILD / "runs" / name / "coverage.dat" for name in results) if path.exists())
    if not files:
        return False, "no coverage data"
    engine = os.path.realpath(str(ENGINE))
    points = {}
    for path in files:
        for source, kind, key, count in coverage_points(path):
            if not os.path.realpath(source).startswith(engine + os.sep):
                continue
            hit = points.get(key, (source, kind, False))[2] or count > 0
            points[key] = (source, kind, hit)
    per_file = {}
    for source, kind, hit in points.values():
        if kind not in ("v_line", "v_branch"):
            continue
        totals = per_file.setdefault(os.path.relpath(source, ROOT), [0, 0])
        totals[0] += 1
        totals[1] += hit
    total = sum(count for count, _ in per_file.values())
    if total == 0:
        return False, "no rtl/engine lines in the coverage data"
    hit = sum(covered for _, covered in per_file.values())
    percent = 100.0 * hit / total
    report = ["file points hit percent"]
    report += ["%s %d %d %.1f" % (name, count, covered, 100.0 * covered / count)
               for name, (count, covered) in sorted(per_file.items())]
    report.append("total %d %d %.1f" % (total, hit, percent))
    (BUILD / "coverage.txt").write_text("\n".join(report) + "\n")
    detail = "%.1f%% of %d line and branch points in rtl/engine (target 90%%), per file in %s" % (
        percent, total, os.path.relpath(BUILD / "coverage.txt", ROOT))
    return percent >= 90.0, detail


if __name__ == "__main__":
    sys.exit(main())
