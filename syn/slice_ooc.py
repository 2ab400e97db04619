#!/usr/bin/env python3
import json
import pathlib
import sys

TARGET_MHZ = 67.0


def fail(message):
    print(f"slice-ooc: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: slice_ooc.py BUILD_DIR SEED...")
    build = pathlib.Path(sys.argv[1])
    seeds = sys.argv[2:]

    # FMAX PER SEED
    met = True
    utilization = None
    print(f"{'seed':>4}  {'status':>6}  {'Fmax':>10}  critical path")
    for seed in seeds:
        status_path = build / f"pnr_{seed}.status"
        report_path = build / f"report_{seed}.json"
        if not status_path.exists() or not report_path.exists():
            fail(f"seed {seed}: no report (nextpnr status {status_path.read_text().strip() if status_path.exists() else 'missing'})")
        status = status_path.read_text().strip()
        report = json.loads(report_path.read_text())
        try:
            achieved = report["fmax"]["clk"]["achieved"]
            path = report["critical_paths"][0]["path"]
        except (KeyError, IndexError):
            fail(f"seed {seed}: report has no Fmax or critical path")
        met &= status == "0" and achieved >= TARGET_MHZ
        source = path[0]["from"]["cell"] + "." + path[0]["from"]["port"]
        sink = path[-1]["to"]["cell"] + "." + path[-1]["to"]["port"]
        print(f"{seed:>4}  {status:>6}  {achieved:6.2f} MHz  {source} -> {sink}")
        utilization = utilization or report.get("utilization")
    if not utilization:
        fail("no utilization section in the reports")

    # RESOURCES
    synth = (build / "synth_stat.txt").read_text().split()
    cells = {synth[i + 1]: int(synth[i]) for i in range(len(synth) - 1) if synth[i].isdigit()}
    print("luts", utilization["TRELLIS_COMB"]["used"])
    print("ffs", utilization["TRELLIS_FF"]["used"])
    print("lutram", utilization["TRELLIS_RAMW"]["used"])
    print("brams", utilization.get("DP16KD", {}).get("used", 0))
    print("synth", " ".join(f"{name} {cells.get(name, 0)}" for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD")))
    print("target_mhz", TARGET_MHZ)

    if not met:
        fail(f"a seed missed {TARGET_MHZ:.0f} MHz or nextpnr failed")
    print("slice-ooc: every seed met its target")


if __name__ == "__main__":
    main()
