#!/usr/bin/env python3

import argparse
import ast
import concurrent.futures
import re
import sys
import textwrap
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "host"))
sys.path.insert(0, str(HERE))
import host_script  # noqa: E402
import run  # noqa: E402
import toe_host  # noqa: E402

GUIDE = ROOT / "doc" / "user_guide.rst"
START_NS = 40000                 # as the cases' preamble: the bridge and the register file have left reset
QUIET_NS = 2000                  # a read returns what has come once the bridge has been silent this long
MARK_BASE = 1000
PASSES = 12

# EXAMPLES
# Each Python block of the guide runs as one top-level case, with the
# companion board's traffic from its own file. The time-out also ends the
# runs whose script was guessed, whose waits go on to their last try.
EXAMPLES = {
    "guide-bring-up": dict(trf="guide_bring_up.trf", delays=run.SKEWED, ppm=30, timeout_us=1000),
    "guide-limits": dict(trf="guide_limits.trf", delays=run.SKEWED, ppm=-20, start_ns=260000, timeout_us=1000),
    "guide-counters": dict(trf="guide_counters.trf", delays=run.SKEWED, ppm=10, start_ns=260000, timeout_us=1000),
    "guide-trace": dict(trf="guide_trace.trf", delays=run.SKEWED, ppm=-10, start_ns=260000, timeout_us=1000),
    "guide-latency": dict(trf="guide_latency.trf", delays=run.EVEN, start_ns=260000, timeout_us=1000),
    "guide-resets": dict(trf="guide_resets.trf", delays=run.SKEWED, ppm=20, start_ns=260000, timeout_us=1000,
                         sessions=2, eng_resets=1),
    "guide-board-reset": dict(trf="guide_board_reset.trf", delays=run.SKEWED, ppm=-30, start_ns=260000,
                              timeout_us=1000),
    "guide-usb-unplug": dict(trf="guide_usb_unplug.trf", delays=run.SKEWED, ppm=40, start_ns=260000,
                             timeout_us=1000),
    "guide-cancel": dict(trf="guide_cancel.trf", delays=run.SKEWED, ppm=15, start_ns=260000, timeout_us=1000),
}


# GUIDE
class Example:
    def __init__(self, name, line, code):
        self.name = name
        self.line = line                  # guide line of the first line of code
        self.code = code


def extract(path):
    """Every Python code block of the guide, with its name and first line."""
    lines = path.read_text().splitlines()
    examples = []
    index = 0
    while index < len(lines):
        match = re.match(r"(\s*)\.\. (?:code-block|code|sourcecode)::\s*python3?\s*$", lines[index])
        index += 1
        if not match:
            continue
        indent = len(match.group(1))
        options = {}
        while index < len(lines) and re.match(r"\s{%d,}:([\w-]+):(.*)$" % (indent + 1), lines[index]):
            option = re.match(r"\s*:([\w-]+):(.*)$", lines[index])
            options[option.group(1)] = option.group(2).strip()
            index += 1
        body = []
        first = None
        while index < len(lines) and (not lines[index].strip()
                                      or len(lines[index]) - len(lines[index].lstrip()) > indent):
            if first is None and lines[index].strip():
                first = index + 1
            if first is not None:
                body.append(lines[index])
            index += 1
        examples.append(Example(options.get("name"), first or index, textwrap.dedent("\n".join(body)).rstrip() + "\n"))
    return examples


class Checks(ast.NodeTransformer):
    """Asserts become calls that record a failure and go on, so that a pass on
    made-up replies still sends every later command."""

    def __init__(self, code, first_line):
        self.code = code
        self.first_line = first_line

    def visit_Assert(self, node):
        text = ast.get_source_segment(self.code, node) or "assert"
        line = node.lineno + self.first_line - 1
        call = ast.Call(func=ast.Name("__check__", ast.Load()),
                        args=[node.test, ast.Constant(line), ast.Constant(text)], keywords=[])
        return ast.copy_location(ast.Expr(call), node)


def compile_example(example, path):
    tree = Checks(example.code, example.line).visit(ast.parse(example.code))
    ast.fix_missing_locations(tree)
    ast.increment_lineno(tree, example.line - 1)
    return compile(tree, str(path), "exec")


# BENCH TRANSPORT
def blank_reply(command):
    code, words = toe_host.expected_reply(command)
    if code in (toe_host.UNKNOWN_REPLY, toe_host.TRUNCATED_REPLY):
        status = toe_host.UNKNOWN_COMMAND if code == toe_host.UNKNOWN_REPLY else toe_host.TRUNCATED
        return bytes([code, command[0], status])
    return bytes([code]) + bytes(4 * words) + bytes([toe_host.DONE])


class BenchBridge:
    """The bridge chip model's script as a host transport.

    Written bytes become the chip's byte lines. A read waits until the bridge
    has been silent for QUIET_NS and returns what has come by then, as a
    driver read with a time-out does on a board. Replies are taken from the
    log of the last run, as long as this pass's script is still the one that
    run played. Past that point the pass is only a guess at the script, and a
    read gets the reply that the same command last got in this pass, so that
    a wait goes on until its last try and the next run shows where it ends.
    A command not yet answered in this pass gets its last reply in a run, or
    a reply of zeros.
    """

    def __init__(self, previous=None, known=None):
        self.lines = ["T %x" % START_NS]
        self.previous = previous          # (lines, data, marks) of the last run
        self.known = known or {}          # command -> its last reply in any run
        self.seen = {}                    # command -> its last reply in this pass
        self.matched = 0                  # lines known to equal the last run's
        self.position = 0
        self.marks = 0
        self.guessed = False
        self.commands = []
        self.partial = bytearray()
        self.host = None

    def write(self, data):
        self.lines += ["B %02x" % byte for byte in data]
        self.partial += data
        while self.partial and len(self.partial) >= toe_host.LENGTH.get(self.partial[0], 1):
            length = toe_host.LENGTH.get(self.partial[0], 1)
            self.commands.append(bytes(self.partial[:length]))
            del self.partial[:length]

    def sleep(self, seconds):
        self.lines.append("D %x" % round(seconds * 1e9))

    def unplug_usb(self, seconds):
        """Hold usb_clk low, as the chip does while its cable is out."""
        self.lines.append("C %x" % round(seconds * 1e9))

    def read(self, count):
        mark = MARK_BASE + self.marks
        self.marks += 1
        self.lines += ["Q %x" % QUIET_NS, "M %x" % mark]
        parser = self.host.parser
        command = parser.pending[0] if parser.pending else None
        end = self.arrived(mark)
        if end is not None:
            data = bytes(self.previous[1][self.position:min(end, self.position + count)])
            self.position += len(data)
        else:
            self.guessed = True
            if command is None:
                return b""
            reply = self.seen.get(command) or self.known.get(command) or blank_reply(command)
            data = reply[len(parser.buffer):len(parser.buffer) + count]
        if command is not None:
            whole = bytes(parser.buffer) + data
            if len(whole) == len(blank_reply(command)):
                self.seen[command] = whole
        return data

    def arrived(self, mark):
        """Offset of the log at the mark, if the last run played this script so far."""
        if self.previous is None or self.guessed:
            return None
        lines, _, marks = self.previous
        if self.lines[self.matched:] != lines[self.matched:len(self.lines)]:
            return None
        self.matched = len(self.lines)
        return marks.get(mark)


def replies_by_command(commands, data):
    """The last whole reply to each command in a run's log, up to the first reply that does not parse."""
    parser = toe_host.ReplyParser()
    for command in commands:
        parser.sent(command)
    parser.feed(data)
    known = {}
    while parser.pending:
        command = parser.pending[0]
        before = bytes(parser.buffer)
        try:
            reply = parser.next()
        except toe_host.ProtocolError:
            break
        if reply is None:
            break
        known[command] = before[:len(before) - len(parser.buffer)]
    return known


# RUNS
class ChipScript:
    def __init__(self, lines):
        self.lines = lines

    def chip_lines(self):
        return self.lines


# The runner's cases take their host script from a .usb file and check it
# line by line. An example's script comes from the example itself, and the
# example checks its own replies.
case_operations = run.host_operations
case_host_checks = run.analyse_host


def example_operations(case, trf, config, events):
    if "guide_lines" in case:
        return [ChipScript(case["guide_lines"])]
    return case_operations(case, trf, config, events)


def example_host_checks(case, directory, config, operations, figures):
    if "guide_lines" in case:
        return []
    return case_host_checks(case, directory, config, operations, figures)


run.host_operations = example_operations
run.analyse_host = example_host_checks


def simulate(directory_name, settings, lines, binary):
    case = dict(settings, guide_lines=lines, about="user guide example")
    _, problems, figures = run.run_case(directory_name, case, binary, [])
    log = run.BUILD / directory_name / "usb_received.txt"
    try:
        data, marks, _ = host_script.read_log(log)
    except (OSError, ValueError) as error:
        return problems + ["bridge log unreadable: %s" % error], figures, (lines, b"", {})
    if not marks or marks[-1][1] != -1:
        problems = problems + ["the bridge chip did not reach the end of the example's script"]
    return problems, figures, (lines, data, {mark: offset for _, mark, offset in marks})


def play(program, previous, known):
    bridge = BenchBridge(previous, known)
    host = toe_host.Host(bridge)
    bridge.host = host
    failures = []

    def check(passed, line, text):
        if not passed:
            failures.append("line %d: %s" % (line, text))

    namespace = {"__name__": "__guide__", "__check__": check, "host": host, "bench": bridge}
    error = None
    try:
        exec(program, namespace)
    except Exception as exception:  # noqa: BLE001
        frames = [frame for frame in traceback.extract_tb(exception.__traceback__)
                  if frame.filename == program.co_filename]
        where = "line %d: " % frames[-1].lineno if frames else ""
        error = "%s%s: %s" % (where, type(exception).__name__, exception)
    return bridge, failures, error


def first_difference(lines, previous):
    for index, (line, other) in enumerate(zip(lines, previous)):
        if line != other:
            return index
    return min(len(lines), len(previous))


def run_example(example, path, binary, suffix, verbose=False):
    """Play the example and run its script until a pass replays the last run exactly."""
    program = compile_example(example, path)
    settings = EXAMPLES[example.name]
    directory_name = "guide_%s%s" % (example.name.replace("guide-", "").replace("-", "_"), suffix)
    previous = None
    known = {}
    problems, figures = [], {}
    runs = 0
    for _ in range(PASSES):
        bridge, failures, error = play(program, previous, known)
        if verbose:
            print("%s pass %d: %d lines, %s, first difference at line %s, %s" % (
                example.name, runs + 1, len(bridge.lines), "guessed" if bridge.guessed else "replayed",
                first_difference(bridge.lines, previous[0]) if previous else "-", error or "no error"), flush=True)
        same = previous is not None and bridge.lines == previous[0]
        prefix = previous is not None and bridge.lines == previous[0][:len(bridge.lines)]
        if not bridge.guessed and (same or (error and prefix)):
            results = list(problems)
            if error:
                results.insert(0, error)
            results += failures
            unread = len(previous[1]) - bridge.position
            if same and not error and unread:
                results.append("%d bytes from the bridge that the example never read" % unread)
            figures["runs"] = runs
            return example.name, results, figures
        problems, figures, previous = simulate(directory_name, settings, bridge.lines, binary)
        if verbose:
            print("%s run %d: %s simulated in %.0f s" % (example.name, runs + 1, figures.get("simulated", "?"),
                                                         figures.get("wall_s", 0)), flush=True)
        known.update(replies_by_command(bridge.commands, previous[1]))
        runs += 1
    return example.name, ["no pass replayed its run exactly after %d runs" % runs], dict(figures, runs=runs)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the user guide's examples through the top-level testbench")
    parser.add_argument("names", nargs="*", help="example names (default: all)")
    parser.add_argument("--guide", type=Path, default=GUIDE)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true", help="one line per pass of each example")
    arguments = parser.parse_args(argv)

    path = arguments.guide.resolve()
    try:
        examples = extract(path)
    except OSError as error:
        print(error)
        print("0 passed, 1 failed")
        return 1
    problems = []
    for example in examples:
        if example.name is None:
            problems.append("%s:%d: a Python block with no :name:" % (path, example.line))
        elif not example.code.strip():
            problems.append("%s:%d: example %s has no code" % (path, example.line, example.name))
        elif example.name not in EXAMPLES:
            problems.append("%s:%d: no case for example %s" % (path, example.line, example.name))
    found = {example.name for example in examples}
    problems += ["example %s is not in %s" % (name, path) for name in EXAMPLES if name not in found]
    wanted = arguments.names or list(EXAMPLES)
    problems += ["unknown example %s" % name for name in wanted if name not in EXAMPLES]
    if problems:
        print("\n".join(problems))
        print("0 passed, %d failed" % max(1, len(problems)))
        return 1

    try:
        binary = run.private_copy(run.build_verilator(arguments.jobs))
    except RuntimeError as error:
        print(error)
        print("0 passed, %d failed" % len(wanted))
        return 1

    suffix = "" if path == GUIDE.resolve() else "_" + re.sub(r"\W", "_", path.stem)
    # the examples with the most waits take the most runs, so they start first
    chosen = sorted((example for example in examples if example.name in wanted),
                    key=lambda example: -example.code.count("wait_for"))
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_example, example, path, binary, suffix, arguments.verbose) for example in chosen]
        for future in concurrent.futures.as_completed(futures):
            name, results, figures = future.result()
            failed += bool(results)
            detail = "%d runs, %s simulated in %.0f s" % (figures.get("runs", 0), figures.get("simulated", "?"),
                                                          figures.get("wall_s", 0))
            verdict = "PASS" if not results else "FAIL " + "; ".join(results[:3])
            print("%-20s %s (%s)" % (name, verdict, detail), flush=True)
    print("%d passed, %d failed" % (len(chosen) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
