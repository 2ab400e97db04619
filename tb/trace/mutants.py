#!/usr/bin/env python3
"""Run the trace testbench on copies of the RTL with one planted fault each.

Every mutant must make the testbench fail. Each fault's text must occur
exactly once in its file, so a rewrite of the line shows up as an error
instead of a silent pass.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

MUTANTS = [
    ("clip", "toe_trace.sv", "post_depth <= 9'd511 - trc_bus_wdata[8:0];",
     "post_depth <= 9'd510 - trc_bus_wdata[8:0];"),
    ("queue_depth", "toe_trace_bank.sv", "assign room       = 5'd16 - queued",
     "assign room       = 5'd15 - queued"),
    ("lost_entry_mask", "toe_trace.sv", ".store_lost(store_mask[14])", ".store_lost(1'b1)"),
    ("readout_step", "toe_trace.sv", "readout_index <= readout_index + 9'd1;",
     "readout_index <= readout_index + 9'd2;"),
    ("status_flag", "toe_trace.sv", "{27'd0, bank_flag != '0, trigger_bank, state}",
     "{27'd0, 1'b0, trigger_bank, state}"),
    ("candidate_order", "toe_trace.sv", "hit_bank = 2'(index / 3);", "hit_bank = 2'(3 - index / 3);"),
    ("engine_lost", "toe_trace_bank.sv", "{2'd0, engine && limit != 3'd0}", "{2'd0, engine && 1'b0}"),
    ("force_time", "toe_trace.sv", "trigger_time <= time_now;", "trigger_time <= event_time;"),
    ("store_mask_reset", "toe_trace.sv", "store_mask      <= 16'h4FFE;", "store_mask      <= 16'h4FFF;"),
    ("held_limit", "toe_trace_bank.sv", "if (held != 10'd512)", "if (held != 10'd511)"),
    ("arm_after_done", "toe_trace.sv", ".flush(arm)", ".flush(arm && state != DONE)"),
    ("arm_while_triggered", "toe_trace.sv", ".flush(arm)", ".flush(arm && state != TRIGGERED)"),
    ("arm_state", "toe_trace.sv", "state        <= ARMED;", "state        <= state == IDLE ? ARMED : state;"),
    ("arm_match_count", "toe_trace.sv", "if (arm)\n      match_count_next = '0;",
     "if (1'b0)\n      match_count_next = '0;"),
    ("arm_candidates", "toe_trace.sv", "if (arm)\n      match_count_next = '0;",
     "if (arm)\n      match_count_next = {12'd0, matches_now};"),
    ("trigger_entry", "toe_trace_bank.sv", "assign first_after = held - after_written + {8'd0, ahead_now};",
     "assign first_after = held - after_written;"),
    ("trigger_kind_width", "toe_trace.sv", "TRC_KIND_LSB +: 4]] &&", "TRC_KIND_LSB +: 3]] &&"),
    ("store_kind_width", "toe_trace.sv", "TRC_KIND_LSB +: 4]];", "TRC_KIND_LSB +: 3]];"),
]

TALLY = re.compile(r"trace-test: (\d+) passed, (\d+) failed")


def run(name, file_name, original, replacement, args):
    folder = args.build / name
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    sources = []
    for path in args.rtl:
        text = pathlib.Path(path).read_text()
        if pathlib.Path(path).name == file_name:
            if text.count(original) != 1:
                return name, "error", f"fault text found {text.count(original)} times in {file_name}"
            text = text.replace(original, replacement)
        copy = folder / "rtl" / pathlib.Path(path).name
        copy.write_text(text)
        sources.append(str(copy))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Mdir", str(folder / "obj"), "-o", "tb_trace", "--top-module", "tb_trace", *sources, *args.tb],
        capture_output=True, text=True)
    if build.returncode != 0:
        return name, "error", "does not build: " + build.stderr.strip().splitlines()[-1]
    result = subprocess.run([str(folder / "obj" / "tb_trace"), "+seed=1", "+rounds=5"],
                            capture_output=True, text=True, timeout=600)
    match = TALLY.search(result.stdout)
    if not match:
        return name, "caught", "no tally (run stopped)"
    if int(match.group(2)) > 0:
        return name, "caught", f"{match.group(2)} cases failed"
    return name, "missed", "testbench passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--tb", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="+", help="mutant names (default: all)")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    unknown = set(args.only or []) - {mutant[0] for mutant in MUTANTS}
    if unknown:
        print("unknown mutants: " + ", ".join(sorted(unknown)))
        return 1
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda mutant: run(*mutant, args), chosen))
    caught = 0
    for name, verdict, detail in results:
        print(f"mutant {name}: {verdict}, {detail}")
        caught += verdict == "caught"
    print(f"trace-mutants: {caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
