#!/usr/bin/env python3
"""Full-length engine run: full-load traffic streamed through named pipes to the testbench and the model."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run  # noqa: E402

sys.path.insert(0, str(run.ROOT / "ref"))
from toe_model import CHAIN_LIMIT_DEFAULT  # noqa: E402

# The full-load round is 52 messages in 50 engine cycles.
ROUND_MESSAGES = 52
ROUND_CYCLES = 50


def prefill_messages(occupancy, prefill="chains", seed=1, chain_limit=CHAIN_LIMIT_DEFAULT):
    if occupancy <= 0:
        return 0
    if prefill == "hashed":
        # The draw depends on the generator's seed, so it is made again here.
        import traffic
        lines = traffic.Traffic("fullload", seed).prefill_hashed(occupancy)
        return sum(1 for line in lines if line is not None and line.startswith("POST"))
    buckets = -(-occupancy // chain_limit)
    return 4 * sum(4 + min(chain_limit, occupancy - number * chain_limit) for number in range(buckets))


def outcome_counts(path):
    """Completions by status and releases in a result file."""
    statuses = [0] * 6
    releases = 0
    with open(path) as results:
        for line in results:
            if line.startswith("CPL "):
                statuses[int(line.split()[3])] += 1
            elif line.startswith("REL "):
                releases += 1
    return statuses, releases


MODEL_SLICE = re.compile(r"toe_model: slice (\d): \d+ scrub steps \(\d+ skipped for count-walk debt\), "
                         r"(\d+) hold steps, \d+ reclaims, longest hold (\d+) steps, (\d+) cancels, "
                         r"(\d+) revisits, (\d+) count walks")
TRAFFIC_SLICE = re.compile(r"traffic: slice (\d): (\d+) CANCELs, mean spacing ([0-9.]+|none) slice messages, "
                           r"(\d+) messages without a target")


def cancel_figures(figures, model_text, traffic_text, at_rate):
    """Report lines and problems of a cancel run. A figure that is not found is a problem, never a zero."""
    lines = []
    problems = []
    accepted = figures.get("cancel_accepted")
    held = figures.get("cancels_held")
    if accepted is None or held is None:
        problems.append("the testbench statistics have no cancel_accepted or cancels_held line")
    slices = {int(match.group(1)): match for match in MODEL_SLICE.finditer(model_text)}
    if sorted(slices) != list(range(4)):
        problems.append("the model's --stats output lacks the scrub figures of slices %s"
                        % sorted(set(range(4)) - set(slices)))
    placed = {int(match.group(1)): match for match in TRAFFIC_SLICE.finditer(traffic_text)}
    if at_rate and sorted(placed) != list(range(4)):
        problems.append("the generator's cancel rate report lacks slices %s" % sorted(set(range(4)) - set(placed)))
    if problems:
        return ["cancels unknown"], problems

    holds = sum(int(match.group(2)) for match in slices.values())
    model_cancels = sum(int(match.group(4)) for match in slices.values())
    lines.append("cancels %d at the testbench, %d in the model" % (accepted, model_cancels))
    lines.append("cancels_after_hold_steps %d (RTL trace records)" % held)
    lines.append("hold_steps %d (model, whose results the RTL's match), longest %d"
                 % (holds, max(int(match.group(3)) for match in slices.values())))
    for index in range(4):
        model = slices[index]
        text = "cancel_slice%d %s CANCELs, %s hold steps, %s revisits, %s count walks" % (
            index, model.group(4), model.group(2), model.group(5), model.group(6))
        if at_rate:
            text += ", mean spacing %s slice messages, %s messages without a target" % (
                placed[index].group(3), placed[index].group(4))
        lines.append(text)
    if accepted != model_cancels:
        problems.append("%d CANCELs at the testbench, %d in the model" % (accepted, model_cancels))
    if accepted == 0:
        problems.append("no CANCEL reached the engine")
    if at_rate:
        generated = sum(int(match.group(2)) for match in placed.values())
        if generated != accepted:
            problems.append("%d CANCELs placed by the generator, %d at the testbench" % (generated, accepted))
        if held or holds:
            problems.append("%d CANCELs waited for %d hold steps within the stated cancel rate, where the "
                            "specification says that none waits" % (held, holds))
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Full-length engine run")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--pool-occupancy", type=int, required=True)
    parser.add_argument("--prefill", choices=["chains", "hashed"], default="chains",
                        help="whole chains in few buckets, or posts drawn through the hash")
    parser.add_argument("--cycles", type=int, default=50_000_000, help="engine cycles of full-load traffic")
    parser.add_argument("--mapping", choices=["asic", "fpga"], default="fpga")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engine", help="folder of the engine sources (default rtl/engine)")
    parser.add_argument("--build", help="build folder (default build/enginetb)")
    cancels = parser.add_mutually_exclusive_group()
    cancels.add_argument("--cancel-interval", type=int,
                         help="mix in a CANCEL of a counter holding commands after about every N messages")
    cancels.add_argument("--cancel-rate", action="store_true",
                         help="CANCELs at the specification's cancel rate; any hold step fails the run")
    parser.add_argument("--no-probes", action="store_true", help="leave out the slice statistics probes")
    parser.add_argument("--no-catchup", action="store_true",
                        help="let ingress stalls delay the rest of the stream instead of shortening later gaps")
    arguments = parser.parse_args()
    if arguments.engine:
        run.ENGINE = Path(arguments.engine).resolve()
    if arguments.build:
        run.BUILD = Path(arguments.build).resolve()

    directory = run.BUILD / ("full_%s" % arguments.variant)
    report = run.BUILD / ("full_%s.txt" % arguments.variant)
    directory.mkdir(parents=True, exist_ok=True)
    for name in ("sim.trf", "model.trf", "actual.out", "expected.out", "stats.txt", "traffic.log"):
        path = directory / name
        if path.exists() or path.is_symlink():
            path.unlink()
    if report.exists():
        report.unlink()

    runner, problem = run.build("verilator", arguments.mapping, probes=not arguments.no_probes)
    if problem:
        print("enginetb-full: %s" % problem)
        report.write_text("FAIL %s\n" % problem)
        return 1

    messages = (prefill_messages(arguments.pool_occupancy, arguments.prefill, arguments.seed)
                + arguments.cycles * ROUND_MESSAGES // ROUND_CYCLES)
    os.mkfifo(directory / "sim.trf")
    os.mkfifo(directory / "model.trf")

    simulation_command = runner + ["+traffic=%s" % (directory / "sim.trf"), "+out=%s" % (directory / "actual.out"),
                                   "+stats=%s" % (directory / "stats.txt"), "+seed=%d" % arguments.seed,
                                   "+stall=0", "+progress=1000000", "+timeout=1000000",
                                   "+verilator+seed+%d" % arguments.seed]
    if not arguments.no_catchup:
        simulation_command.append("+catchup")
    model_command = [sys.executable, str(run.MODEL), "--stream", "--stats"]
    traffic_command = [sys.executable, str(run.TRAFFIC), "--profile", "fullload", "--seed", str(arguments.seed),
                       "--messages", str(messages), "--pool-occupancy", str(arguments.pool_occupancy),
                       "--prefill", arguments.prefill, "--stream"]
    if arguments.cancel_interval:
        traffic_command += ["--cancel-interval", str(arguments.cancel_interval)]
    if arguments.cancel_rate:
        traffic_command.append("--cancel-rate")

    start = time.monotonic()
    simulation = subprocess.Popen(simulation_command, stdout=open(directory / "sim.log", "w"),
                                  stderr=subprocess.STDOUT)
    generator = subprocess.Popen(traffic_command, stdout=subprocess.PIPE, stderr=open(directory / "traffic.log", "w"))

    # One copy of the generator's output goes into each pipe. The copier
    # opens the model's pipe first, and the open below completes it.
    def copy():
        try:
            with open(directory / "model.trf", "wb") as to_model, open(directory / "sim.trf", "wb") as to_sim:
                for chunk in iter(lambda: generator.stdout.read(1 << 16), b""):
                    to_model.write(chunk)
                    to_sim.write(chunk)
        except BrokenPipeError:
            pass

    copier = threading.Thread(target=copy, daemon=True)
    copier.start()
    with open(directory / "model.trf", "rb") as model_input:
        model = subprocess.Popen(model_command, stdin=model_input, stdout=open(directory / "expected.out", "wb"),
                                 stderr=open(directory / "model.log", "w"))

    last_print = start
    while simulation.poll() is None:
        time.sleep(1)
        if time.monotonic() - last_print < 60:
            continue
        last_print = time.monotonic()
        progress = [line for line in (directory / "sim.log").read_text(errors="replace").splitlines()
                    if line.startswith("tb_engine: cycle")]
        if progress:
            print("%6.0f s  %s" % (last_print - start, progress[-1]), flush=True)
    simulation_code = simulation.wait()
    copier.join(timeout=60)

    # The generator writes its cancel report after its last line.
    try:
        generator.wait(timeout=60)
    except subprocess.TimeoutExpired:
        generator.kill()
    model_code = model.wait()
    elapsed = time.monotonic() - start

    log_text = (directory / "sim.log").read_text(errors="replace")
    stats = (directory / "stats.txt").read_text() if (directory / "stats.txt").exists() else ""
    model_text = (directory / "model.log").read_text(errors="replace")
    compare = subprocess.run([sys.executable, str(run.COMPARE), str(directory / "expected.out"),
                              str(directory / "actual.out")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True)
    passed = simulation_code == 0 and "tb_engine: PASS" in log_text and model_code == 0 and compare.returncode == 0

    figures = {}
    for line in stats.splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    cycles = figures.get("engine_cycles", 0)

    cancel_lines = []
    cancel_problems = []
    if arguments.cancel_interval or arguments.cancel_rate:
        traffic_text = (directory / "traffic.log").read_text(errors="replace")
        counts = {name: int(figures[name]) for name in ("cancel_accepted", "cancels_held") if name in figures}
        cancel_lines, cancel_problems = cancel_figures(counts, model_text, traffic_text, arguments.cancel_rate)
        cancel_lines += [line for line in traffic_text.splitlines() if line.startswith("traffic: cancel rate")]

    # The full-load part of the stream (from its first GAP line, after any
    # prefill) carries 50 M INC/s, 25 M/s of them to the hot counter, and
    # 2 M POST/s. The engine sustains it when it takes that part in the
    # cycles it spans, give or take one round.
    schedule_cycles = figures.get("schedule_input_cycles", 0)
    rates_met = 0 < schedule_cycles <= arguments.cycles + ROUND_CYCLES
    rates_line = "rates %s (the full-load part took %d cycles for %d offered)" % (
        "MET" if rates_met else "MISSED", schedule_cycles, arguments.cycles)

    # A CANCEL takes a lane slot of its own, which can add a cycle to the
    # stream's schedule, so the engine is held to the schedule that the
    # stream offered (the cycles taken less the lag left at the end).
    if arguments.cancel_interval or arguments.cancel_rate:
        lag = figures.get("schedule_lag_end_cycles")
        cancels = figures.get("cancel_accepted", 0)
        offered = schedule_cycles - lag if lag is not None else None
        rates_met = (offered is not None and 0 < schedule_cycles and lag <= ROUND_CYCLES
                     and offered <= arguments.cycles + cancels)
        rates_line = ("rates %s (the full-load part took %d cycles, the stream offered it in %s, at most %d "
                      "and one cycle for each of %d CANCELs)" % (
                          "MET" if rates_met else "MISSED", schedule_cycles,
                          "unknown" if offered is None else "%d" % offered, arguments.cycles, cancels))
    correct = passed
    passed = correct and rates_met and not cancel_problems
    lines = [
        "result %s" % ("PASS" if passed else "FAIL"),
        "correctness %s" % ("PASS" if correct else "FAIL"),
        rates_line,
    ]
    if arguments.cancel_interval or arguments.cancel_rate:
        lines.append("cancel_check %s" % ("FAIL " + "; ".join(cancel_problems) if cancel_problems else "PASS"))
        lines += cancel_lines
    lines += [
        "hot_counter_inc_rate_per_s %.0f (every other INC of the full-load part)" % (
            figures.get("schedule_inc_rate_per_s", 0) / 2),
        "catchup %s" % ("off" if arguments.no_catchup else "on"),
        "variant %s" % arguments.variant,
        "mapping %s" % arguments.mapping,
        "pool_occupancy_per_slice %d" % arguments.pool_occupancy,
        "prefill %s" % arguments.prefill,
        "requested_cycles %d" % arguments.cycles,
        "messages %d" % messages,
        "traffic python3 ref/traffic.py %s" % " ".join(traffic_command[2:]),
        "wall_seconds %.0f" % elapsed,
        "simulation_speed_cycles_per_s %.0f" % (cycles / elapsed if elapsed else 0),
        "testbench_exit %d" % simulation_code,
        "model_exit %d" % model_code,
        "compare_exit %d" % compare.returncode,
    ]
    if (directory / "actual.out").exists():
        statuses, releases = outcome_counts(directory / "actual.out")
        pending = [line.split()[1] for line in log_text.splitlines() if "commands left pending" in line]
        lines += [
            "posts_completed %d" % sum(statuses),
            "posts_stored %d (status 0)" % statuses[0],
            "posts_released_at_post %d (status 1)" % statuses[1],
            "posts_rejected_chain_full %d (status 2)" % statuses[2],
            "posts_rejected_fanout %d (status 3)" % statuses[3],
            "posts_rejected_no_handle %d (status 4)" % statuses[4],
            "posts_rejected_walk_limit %d (status 5)" % statuses[5],
            "releases %d" % releases,
            "commands_pending_at_end %s" % (pending[-1] if pending else "unknown"),
        ]
    lines += [line for line in log_text.splitlines() if line.startswith("tb_engine: ") and "cycle " not in line[:17]]
    lines += [line for line in model_text.splitlines() if line.startswith("toe_model")]
    lines += ["compare: %s" % line for line in compare.stdout.strip().splitlines()[:12]]
    lines += [stats.rstrip()]
    report.write_text("\n".join(lines) + "\n")
    print(report.read_text())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
