#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

RELEASE = "toe_slice_release.sv"
REPLY = "toe_slice_reply.sv"

# Case masks of tb_slicefifo: release cases are 0 to 6, reply cases 7 to 13.
RELEASE_CASES = "7f"
REPLY_CASES = "3f80"

MUTANTS = [
    ("write_row_from_tail", RELEASE,
     "bank_row[bank]    = (SLOT_BITS > 2) ? ROW_BITS'(bank_slot[bank] >> 2) : '0;",
     "bank_row[bank]    = (SLOT_BITS > 2) ? ROW_BITS'(tail >> 2) : '0;"),
    ("write_row_reversed", RELEASE,
     "bank_row[bank]    = (SLOT_BITS > 2) ? ROW_BITS'(bank_slot[bank] >> 2) : '0;",
     "bank_row[bank]    = (SLOT_BITS > 2) ? ~ROW_BITS'(bank_slot[bank] >> 2) : '0;"),
    ("read_row_of_head", RELEASE,
     "assign next_row  = (SLOT_BITS > 2) ? ROW_BITS'(next_head >> 2) : '0;",
     "assign next_row  = (SLOT_BITS > 2) ? ROW_BITS'(head >> 2) : '0;"),
    ("first_two_swapped", RELEASE,
     "if (push_candidate[item] && push_position[2*item +: 2] == bank_offset[bank]) begin",
     "if (push_candidate[item] && (push_count >= 3'd2 && !push_position[2*item+1] ?"
     " {1'b0, ~push_position[2*item]} : push_position[2*item +: 2]) == bank_offset[bank]) begin"),
    ("release_stored_at_one", RELEASE,
     "head_record <= (count > (SLOT_BITS+1)'(1)) ? next_stored : pushed_first;",
     "head_record <= (count > (SLOT_BITS+1)'(0)) ? next_stored : pushed_first;"),
    ("release_no_reload", RELEASE,
     "assign head_load = pop_now || !head_present;",
     "assign head_load = !head_present;"),
    ("release_free_after_pop", RELEASE,
     "assign free       = (SLOT_BITS+1)'(DEPTH) - count;",
     "assign free       = (SLOT_BITS+1)'(DEPTH) - count + (SLOT_BITS+1)'(pop_now);"),
    ("release_pop_when_empty", RELEASE,
     "assign pop_now    = pop && head_present;",
     "assign pop_now    = pop;"),
    ("release_present_late", RELEASE,
     "head_present <= (count + (SLOT_BITS+1)'(push_count) - (SLOT_BITS+1)'(pop_now)) != '0;",
     "head_present <= count != '0;"),
    ("release_gate_lane0", RELEASE,
     "toe_icg storage_gate (.clk(clk), .enable(any_push), .test_enable(1'b0), .gated_clk(gated_clk));",
     "toe_icg storage_gate (.clk(clk), .enable(push_valid[0]), .test_enable(1'b0), .gated_clk(gated_clk));"),
    ("release_reset_keeps_head", RELEASE,
     "head_present <= 1'b0;",
     "head_present <= head_present;"),
    ("reply_stored_at_one", REPLY,
     "head_record <= (count > (SLOT_BITS+1)'(1)) ? storage[next_head] : push_data;",
     "head_record <= (count > (SLOT_BITS+1)'(0)) ? storage[next_head] : push_data;"),
    ("reply_stored_at_head", REPLY,
     "head_record <= (count > (SLOT_BITS+1)'(1)) ? storage[next_head] : push_data;",
     "head_record <= (count > (SLOT_BITS+1)'(1)) ? storage[head] : push_data;"),
    ("reply_no_reload", REPLY,
     "assign head_load = pop_now || !head_present;",
     "assign head_load = !head_present;"),
    ("reply_free_after_pop", REPLY,
     "assign free       = (SLOT_BITS+1)'(DEPTH) - count;",
     "assign free       = (SLOT_BITS+1)'(DEPTH) - count + (SLOT_BITS+1)'(pop_now);"),
    ("reply_valid_same_cycle", REPLY,
     "assign head_valid = head_present;",
     "assign head_valid = head_present || push;"),
    ("reply_reset_synchronous", REPLY,
     "always_ff @(posedge clk or negedge rst_n) begin",
     "always_ff @(posedge clk) begin"),
    ("reply_pop_when_empty", REPLY,
     "assign pop_now    = pop && head_present;",
     "assign pop_now    = pop;"),
]

# A mutant counts as caught only on a compare mismatch, never on a coverage hole.
MISMATCH = re.compile(r"^  (release|reply) .* cycle \d+: (free|head_valid|head_data) ")


def planted(text, original, replacement):
    """Return text with the one line equal to original, indentation aside, replaced."""
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip() == original]
    if len(found) != 1:
        return None, len(found)
    line = lines[found[0]]
    lines[found[0]] = line[:len(line) - len(line.lstrip())] + replacement
    return "\n".join(lines), 1


def run_copy(directory, rtl, icg, tb, cases, cycles, seed):
    """Compile one copy in Icarus and run it, returning the log text."""
    binary = directory / "tb_slicefifo.vvp"
    compile_log = directory / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(
            ["iverilog", "-g2012", "-DSLICEFIFO_ASIC_ICG", "-o", str(binary), "-s", "tb_slicefifo",
             str(icg), *[str(directory / name) for name in rtl], *tb],
            stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"{directory.name}: does not compile, see {compile_log}")
    result = subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}", f"+cycles={cycles}", f"+cases={cases}"],
                            capture_output=True, text=True, timeout=300)
    text = result.stdout + result.stderr
    (directory / "run.log").write_text(text)
    return text


def mismatches(text):
    return [line for line in text.splitlines() if MISMATCH.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", nargs=2, required=True, help="release and reply FIFO sources")
    parser.add_argument("--icg", required=True, help="clock gate model")
    parser.add_argument("--tb", nargs="+", required=True)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    sources = {pathlib.Path(path).name: pathlib.Path(path) for path in args.rtl}
    if set(sources) != {RELEASE, REPLY}:
        sys.exit(f"--rtl must name {RELEASE} and {REPLY}")
    if build.exists():
        shutil.rmtree(build)

    # Every original line must occur exactly once, checked before any run so
    # that a rewritten line stops the script instead of dropping its mutant
    for name, file, original, replacement in MUTANTS:
        _, count = planted(sources[file].read_text(), original, replacement)
        if count != 1:
            sys.exit(f"mutant {name}: original line found {count} times in {file}: {original}")

    # The unchanged copy must report no mismatch with the same settings
    for cases, label in ((RELEASE_CASES, "release"), (REPLY_CASES, "reply")):
        directory = build / f"unchanged_{label}"
        directory.mkdir(parents=True)
        for path in sources.values():
            shutil.copy(path, directory / path.name)
        text = run_copy(directory, sources, args.icg, args.tb, cases, args.cycles, args.seed)
        if mismatches(text) or "slicefifo-run:" not in text:
            sys.exit(f"unchanged {label} copy reports mismatches or did not finish, see {directory}/run.log")

    caught = 0
    for name, file, original, replacement in MUTANTS:
        directory = build / name
        directory.mkdir(parents=True)
        for path in sources.values():
            text = path.read_text()
            if path.name == file:
                text, _ = planted(text, original, replacement)
            (directory / path.name).write_text(text)
        cases = RELEASE_CASES if file == RELEASE else REPLY_CASES
        text = run_copy(directory, sources, args.icg, args.tb, cases, args.cycles, args.seed)
        found = mismatches(text)
        failed = len([line for line in text.splitlines() if line.startswith("FAIL")])
        if found:
            caught += 1
            print(f"mutant {name}: caught, {failed} cases failed, first {found[0].strip()}")
        else:
            print(f"mutant {name}: not caught")
    print(f"mutants: {caught} of {len(MUTANTS)} caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
