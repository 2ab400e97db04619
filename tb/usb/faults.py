#!/usr/bin/env python3
"""Run the bridge testbenches on planted faults; each named test must then fail.

Usage: faults.py --build BUILD_DIR [--only NAME]
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
USB_RTL = ["rtl/top/usb/toe_usb_sync.sv", "rtl/top/usb/toe_usb_cross.sv", "rtl/top/usb/toe_usb_logic.sv",
           "rtl/top/usb/toe_usb_monitor.sv", "rtl/top/usb/toe_usb.sv"]
REGS_RTL = ["rtl/engine/toe_pkg.sv", "rtl/top/regs/toe_regs_merge.sv", "rtl/top/regs/toe_regs_latency.sv",
            "rtl/top/regs/toe_regs.sv"]
MODELS = ["tb/models/ecp5/ofs1p3bx.sv", "tb/models/ecp5/ofs1p3dx.sv", "tb/models/ecp5/bb.sv"]

# bench: RTL, testbench files, binary built by the make target
BENCHES = {
    "tb_usb": (USB_RTL, ["tb/usb/usb_chip.sv", "tb/usb/tb_usb.sv"], "vtb/tb_usb"),
    "tb_usb_kept": (REGS_RTL + USB_RTL, ["tb/usb/usb_chip.sv", "tb/usb/tb_usb_kept.sv"], "vkept/tb_usb_kept"),
}

HELD_LOAD = """always_ff @(posedge usb_clk)
    if (start && ready && usb_rst_n) begin"""
HELD_RESET = """always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      held_write   <= 1'b0;
      held_address <= '0;
      held_data    <= '0;
    end else if (start && ready) begin"""
KEPT_CLEAR = """    if (!kept_rst_n) begin
      cfg_fanout_limit <= FANOUT_LIMIT_DEFAULT;"""

# name, test, plusarg or (file, text, replacement), the check that should fire;
# a test of tb_usb_kept is named bench:test
FAULTS = [
    ("reply_data", "local", "+fault=reply_data", "reply bytes compared with the expected reply"),
    ("register_data", "bus", "+fault=register_data", "read data compared with the register model"),
    ("contention", "bus", "+fault=contention", "chip: bus contention"),
    ("oe_before_rd", "local",
     ("toe_usb_logic.sv", "else if (want_read) pin_next = PIN_OPEN;", "else if (want_read) pin_next = PIN_READ;"),
     "chip: RD# low without OE# low a cycle before"),
    ("turnaround", "burst",
     ("toe_usb_logic.sv", "if (!want_read || want_write) pin_next = PIN_TURN;",
      "if (!want_read || want_write) pin_next = want_write ? PIN_WRITE : PIN_TURN;"),
     "chip: data driven while or just after OE# low"),
    ("read_room", "burst",
     ("toe_usb_logic.sv", "(rx_count + 4'(rx_push) + 4'(pin_state == PIN_READ) < 4'(RX_DEPTH))", "1'b1"),
     "byte pushed into a full receive FIFO"),
    ("write_verdict", "backpressure",
     ("toe_usb_logic.sv", "assign tx_pop  = write_judge && !txe_n_q;", "assign tx_pop  = write_judge;"),
     "reply bytes compared under TXE# back-pressure"),
    ("truncation_time", "truncate",
     ("toe_usb_logic.sv", "parameter int TIMEOUT_CYCLES = 4096,", "parameter int TIMEOUT_CYCLES = 4000,"),
     "truncation reply time"),
    ("request_time", "domain_reset",
     ("toe_usb_logic.sv", "parameter int REQUEST_CYCLES = 32", "parameter int REQUEST_CYCLES = 31"),
     "domain reset request length"),
    ("no_abort", "eng_reset",
     ("toe_usb_cross.sv", "assign answer_now = !eng_rst_n || !issued;", "assign answer_now = !issued;"),
     "request answered within 16 ref cycles of the eng reset"),
    ("in_reset_status", "eng_reset",
     ("toe_usb_logic.sv", "            result_status = STATUS_IN_RESET;", "            result_status = STATUS_DONE;"),
     "status 1 while the eng domain is in reset"),
    ("stop_time", "clock_stop",
     ("toe_usb_monitor.sv", "parameter int STOP_CYCLES   = 52,", "parameter int STOP_CYCLES   = 44,"),
     "usb_stopped between 2.0 and 2.3 us"),
    ("held_reset", "usb_reset_hold", ("toe_usb_cross.sv", HELD_LOAD, HELD_RESET),
     "bus request changed before bus_done"),
    ("lock_withdraw", "tb_usb_kept:lock_loss",
     ("toe_usb_cross.sv", "end else if (eng_stopped) begin", "end else if (1'b0) begin"),
     "access ended within 40 usb cycles of the loss of lock"),
    ("kept_load_in_reset", "tb_usb_kept:kept_sweep",
     ("toe_regs.sv", "end else if (eng_rst_n) begin", "end else begin"),
     "status 1 and the old value, or status 0 and the new value"),
    ("commit_lost", "tb_usb_kept:kept_sweep",
     ("toe_usb_cross.sv", "committed <= kept_access && kept_rst_n;", "committed <= 1'b0;"),
     "status 1 and the old value, or status 0 and the new value"),
    ("commit_stale", "tb_usb_kept:kept_sweep",
     ("toe_usb_cross.sv", "            committed <= 1'b0;\n", ""),
     "status 1 and the old value, or status 0 and the new value"),
    ("kept_decode", "tb_usb_kept:kept_sweep",
     ("toe_regs.sv", "(word == 8'd10 || word == 8'd11)", "word == 8'd10"),
     "status 1 and the old value, or status 0 and the new value"),
    ("kept_clear", "tb_usb_kept:lock_loss",
     ("toe_regs.sv", KEPT_CLEAR, KEPT_CLEAR.replace("!kept_rst_n", "!kept_rst_n && eng_rst_n")),
     "kept registers at their defaults after the loss of lock"),
    ("cross_kept_clear", "tb_usb_kept:ref_sweep",
     ("toe_usb_cross.sv", "    if (!bus_rst_n) begin", "    if (!kept_rst_n) begin"),
     "at most one bus_valid per request"),
    ("commit_in_kept_clear", "tb_usb_kept:ref_sweep",
     ("toe_usb_cross.sv", "committed <= kept_access && kept_rst_n;", "committed <= kept_access;"),
     "kept write status 0 exactly when it changed the register"),
]


def build(directory, sources, top):
    command = ["verilator", "--binary", "--timing", "-O0", "-CFLAGS", "-O0", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ps/1ps", f"-I{ROOT / 'tb/usb'}", "-Mdir", str(directory / "obj"),
               "-o", top, "--top-module", top] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (directory / "build.log").write_text(result.stdout + result.stderr)
    return directory / "obj" / top if result.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--only")
    arguments = parser.parse_args()
    base = pathlib.Path(arguments.build).resolve() / "faults"
    caught = missed = 0
    for name, test, fault, check in FAULTS:
        if arguments.only and arguments.only != name:
            continue
        bench, test = test.split(":") if ":" in test else ("tb_usb", test)
        rtl, bench_files, built = BENCHES[bench]
        directory = base / name
        shutil.rmtree(directory, ignore_errors=True)
        directory.mkdir(parents=True)
        plusargs = [f"+only={test}"]
        if isinstance(fault, str):
            binary = pathlib.Path(arguments.build).resolve() / built
            plusargs.append(fault)
        else:
            file_name, text, replacement = fault
            sources = []
            for path in rtl:
                source = ROOT / path
                if source.name == file_name:
                    content = source.read_text()
                    if content.count(text) != 1:
                        print(f"{name}: planted line not found once in {file_name}")
                        missed += 1
                        break
                    source = directory / file_name
                    source.write_text(content.replace(text, replacement))
                sources.append(source)
            else:
                binary = build(directory, sources + [ROOT / path for path in MODELS + bench_files], bench)
                if binary is None:
                    print(f"{name}: mutant does not build, see {directory / 'build.log'}")
                    missed += 1
                    continue
            if len(sources) != len(rtl):
                continue
        try:
            result = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True, timeout=900)
            output = result.stdout + result.stderr
            failed = result.returncode != 0 and f"FAIL {test}" in output
        except subprocess.TimeoutExpired:
            output, failed = "time-out", False
        (directory / "run.log").write_text(output)
        first = next((line for line in output.splitlines() if line.startswith("ERROR")), "no error line")
        print(f"{name:16} {test:14} {'caught' if failed else 'MISSED'}  ({check}) {first[:110]}")
        if failed:
            caught += 1
        else:
            missed += 1
    print(f"usb-faults: {caught} passed, {missed} failed")
    sys.exit(1 if missed or not caught else 0)


if __name__ == "__main__":
    main()
