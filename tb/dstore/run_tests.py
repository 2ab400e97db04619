#!/usr/bin/env python3
"""Build and run the descriptor store testbench: every phase in Verilator on a
few seeds, the first phases in four states with Icarus, each at both ends of
the SDRAM round trip, the planted store faults, then the SDRAM model checks.
Prints one closing tally and exits non-zero on any failure."""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ["rtl/engine/toe_pkg.sv", "rtl/top/dstore/toe_dstore_sync.sv", "rtl/top/dstore/toe_dstore_freelist.sv",
       "rtl/top/dstore/toe_dstore_sdram.sv", "rtl/top/dstore/toe_dstore_core.sv", "rtl/top/dstore/toe_dstore.sv"]
BENCH = ["tb/dstore/oddrx1f_model.sv", "tb/models/ecp5/pdpw16kd.sv", "tb/models/sdram/sdram_model.sv",
         "tb/dstore/tb_dstore.sv"]
TALLY = re.compile(r"^(?:[\w-]+: )?(\d+) passed, (\d+) failed", re.M)
SUMMARY = re.compile(r"^(PASS|FAIL)|release wait|service|read-after-write|refresh inside|rotation:|SDRAM model:|random traffic:"
                     r"|ports with returned handles:|returns against releases|read-back from SDRAM:|release data:")

# SDRAM clock out and read data back, in ns: the pin budget's clock-to-pad of
# 3.0 to 5.0 ns plus 0.3 to 0.7 ns of board each way. The testbench default
# is the slow end.
ROUND_TRIPS = [3.6, 6.4]


def run(command, log, timeout=1800):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write("\ntime-out\n")
            return "time-out"


def verdict(name, log, code):
    """Return (passed, failed) for one run. A run without a tally, with a
    non-zero exit or with a simulator error counts as a failure."""
    text = pathlib.Path(log).read_text(errors="replace")
    for line in text.splitlines():
        if SUMMARY.search(line):
            print(f"  {name}: {line.strip()}")
    tallies = TALLY.findall(text)
    errors = re.findall(r"^.*(?:%Error|ERROR).*$", text, re.M)
    for line in errors[:5]:
        print(f"  {name}: {line.strip()}")
    if not tallies:
        print(f"  {name}: no tally (exit {code})")
        return 0, 1
    passed, failed = int(tallies[-1][0]), int(tallies[-1][1])
    if (code != 0 or errors) and failed == 0:
        print(f"  {name}: exit {code} with {len(errors)} error lines")
        failed = 1
    return passed, failed


# Planted store faults: a copy of the store with one line changed, run on
# seed 1, must fail at least the named phases.
PLANTED = [
    ("second copy never read", "toe_dstore_sdram.sv",
     (r"assign read_copy  = !bank_free\[request_handle\[1:0\]\];", "assign read_copy  = 1'b0;"),
     ["reads of handles in one bank back to back", "reads of one bank while posts are written take the other copy"]),
    ("queue hit read from SDRAM after the first copy", "toe_dstore_sdram.sv",
     (r"assign request_from_queue = request_hit && !slot_ahead\[WQ_BITS\];",
      "assign request_from_queue = request_hit && !slot_ahead[WQ_BITS] && !(slot_ahead == '0 && write_copy);"),
     ["release of a handle whose second copy is still queued"]),
    ("second copy in the first copy's row", "toe_dstore_sdram.sv",
     (r"start_row    = \{start_copy, ", "start_row    = {1'b0, "),
     ["reads of handles in one bank back to back"]),
    # The staged handle then waits for the release and the release for the
    # handle, so the store stops in the first phase with a returned handle.
    ("rel_ready low while a returned handle is staged", "toe_dstore_core.sv",
     (r"assign rel_ready  = running && rel_allowed;", "assign rel_ready  = running && rel_allowed && !df_stage_valid;"),
     ["random posts, releases and rejects with stalls"]),
    ("returned handles enter the free list while a read is open", "toe_dstore_core.sv",
     (r"\(rd_hold_valid \|\| \(!reads_open && \(deferred_ready \|\| df_hold_valid\)\)\)",
      "(rd_hold_valid || ((deferred_ready || df_hold_valid)))"),
     ["returned handles never delay a release"]),
    ("returned handles wait only while a read's data waits", "toe_dstore_core.sv",
     (r"\(rd_hold_valid \|\| \(!reads_open && ", "(rd_hold_valid || (!read_waiting && "),
     ["returned handles never delay a release while handles are taken"]),
    # With returned handles kept out while reads are open, one held handle
    # delays no release against its own run. The release runs' check that
    # rd_valid stays high while fewer than four completed reads' handles
    # wait fails instead.
    ("one completed read's handle held at a time", "toe_dstore_core.sv",
     (r"assign rd_valid     = read_waiting && !rd_hold_full;", "assign rd_valid     = read_waiting && !rd_hold_valid;"),
     ["returned handles never delay a release", "returned handles never delay a release while handles are taken"]),
    # Beat 0 is then taken a cycle after it left the pins, so every release
    # read from SDRAM is a word late, at both ends of the round trip.
    ("read capture a cycle late", "toe_dstore_sdram.sv",
     (r"localparam int CAPTURE      = T_RCD \+ CAS_LATENCY \+ 2;", "localparam int CAPTURE      = T_RCD + CAS_LATENCY + 3;"),
     ["posted descriptors read back from SDRAM, every word compared", "reads of one bank spaced around the row cycle",
      "reads of handles in one bank back to back"], ROUND_TRIPS),
]


def planted(build, name, target, substitution, phases, round_trip=None):
    """Return (passed, failed): one pass when the planted run fails the named phases."""
    folder = build / "planted" / re.sub(r"\W+", "_", name)
    if round_trip is not None:
        folder = folder.with_name(f"{folder.name}_{round_trip}ns")
        name = f"{name} at {round_trip} ns"
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for path in RTL:
        source = ROOT / path
        if path.endswith(target):
            text, count = re.subn(substitution[0], substitution[1], source.read_text())
            if count != 1:
                print(f"  planted {name}: substitution matched {count} times")
                return 0, 1
            source = folder / source.name
            source.write_text(text)
        sources.append(str(source))
    setting = [] if round_trip is None else [f"-GROUND_TRIP={round_trip}"]
    code = run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                "--top-module", "tb_dstore", "-Mdir", str(folder / "verilator"), "-o", "tb_dstore"] + setting
               + sources + BENCH, folder / "build.log")
    if code != 0:
        print(f"  planted {name}: build failed (exit {code})")
        return 0, 1
    log = folder / "run.log"
    code = run([str(folder / "verilator" / "tb_dstore"), "+verilator+error+limit+100", "+seed=1"], log)
    text = log.read_text(errors="replace")
    failing = set(re.findall(r"^FAIL (.+?) \(\d+ errors\)$", text, re.M))
    missing = [phase for phase in phases if phase not in failing]
    ok = code != 0 and not missing
    print(f"  planted {name}: {'caught' if ok else 'NOT CAUGHT'}, failing phases: {'; '.join(sorted(failing)) or 'none'}"
          + (f", missing: {'; '.join(missing)}" if missing else ""))
    return (1, 0) if ok else (0, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/dstore")
    parser.add_argument("--seeds", nargs="*", type=int, default=[1, 2, 3])
    args = parser.parse_args()
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    for round_trip in ROUND_TRIPS:
        folder = build / f"verilator_{round_trip}ns"
        log = build / f"verilator_build_{round_trip}ns.log"
        code = run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", "tb_dstore", "-Mdir", str(folder), "-o", "tb_dstore", f"-GROUND_TRIP={round_trip}"]
                   + RTL + BENCH, log)
        if code != 0:
            print(f"  verilator build at {round_trip} ns failed (exit {code}), see {log}")
            failed += 1
            continue
        for seed in args.seeds:
            log = build / f"test_seed{seed}_{round_trip}ns.log"
            code = run([str(folder / "tb_dstore"), "+verilator+error+limit+100", f"+seed={seed}"], log)
            p, f = verdict(f"seed {seed} at {round_trip} ns", log, code)
            passed, failed = passed + p, failed + f

    for round_trip in ROUND_TRIPS:
        image = build / f"four_state_{round_trip}ns.vvp"
        code = run(["iverilog", "-g2012", "-o", str(image), "-s", "tb_dstore", "-P", "tb_dstore.QUICK=1",
                    "-P", "tb_dstore.SCALE=2", "-P", f"tb_dstore.ROUND_TRIP={round_trip}"] + RTL + BENCH,
                   build / f"iverilog_build_{round_trip}ns.log")
        if code != 0:
            print(f"  icarus build at {round_trip} ns failed (exit {code})")
            failed += 1
            continue
        log = build / f"test_four_state_{round_trip}ns.log"
        code = run(["vvp", "-n", str(image)], log)
        p, f = verdict(f"four-state at {round_trip} ns", log, code)
        passed, failed = passed + p, failed + f

    for name, target, substitution, phases, *ends in PLANTED:
        for round_trip in (ends[0] if ends else [None]):
            p, f = planted(build, name, target, substitution, phases, round_trip)
            passed, failed = passed + p, failed + f

    log = build / "test_model_check.log"
    code = run([sys.executable, "tb/dstore/model_check.py", "--build", str(build / "model_check")], log)
    p, f = verdict("model check", log, code)
    passed, failed = passed + p, failed + f

    print(f"dstore-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
