#!/usr/bin/env python3
"""Run the register file testbench clean and once per planted bad input."""
import re
import subprocess
import sys

GROUPS = ["reset_values", "access", "kept", "first_cycle", "no_register", "busy",
          "counter_access", "ingress_order", "counts", "sticky", "latency", "cancels", "removed",
          "hold_steps"]
RESULT = re.compile(r"^check (\w+)\s+(passed|FAILED)")


def run(binary, plant):
    arguments = [binary, "+verilator+seed+7", "+verilator+rand+reset+2"]
    if plant:
        arguments.append(f"+plant={plant}")
    output = subprocess.run(arguments, capture_output=True, text=True, timeout=600).stdout
    results = {}
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = match.group(2) == "passed"
    return output, results


def main():
    binary = sys.argv[1]
    passed = failed = 0

    output, results = run(binary, None)
    print(output, end="")
    for group in GROUPS:
        if results.get(group) is True:
            passed += 1
        else:
            failed += 1
            print(f"regs-test: clean run, group {group} {'missing' if group not in results else 'failed'}")

    for group in GROUPS:
        output, results = run(binary, group)
        caught = results.get(group) is False
        print(f"plant {group:15s} {'caught' if caught else 'NOT CAUGHT'}")
        if caught:
            passed += 1
        else:
            failed += 1
            print(output)

    print(f"regs-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
