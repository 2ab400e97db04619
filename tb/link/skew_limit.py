#!/usr/bin/env python3
"""Lane arrival range over which the receive training takes every bit at its own clock edge or the next."""
import argparse
import sys

TAPS = 128
MIN_EYE = 8
NEAR_TAP = 33
LAST_CENTRE = 69
STEP_PS = 25
BIT_PS = 1667
MARGIN_TAPS = 12
BUDGET_EYE_PS = 659
WIDEST_EYE_PS = 1507
NARROWEST_EYE_PS = 200

# Limits of a0 in ps, both ends included, that the pin timing budget quotes:
# taken at its own edge or the next for every eye, never taken at another
# edge for any eye (a lane may then have no eye), and taken with the margin.
SPECIFIED_CAPTURE = (-891, 758)
SPECIFIED_SAFE = (-2221, 767)
SPECIFIED_MARGIN = (-696, 563)

EDGE_NAMES = {-1: "the edge before its own", 0: "its own edge", 1: "the next edge", 2: "the second edge after its own"}


# A bit arriving a0 + 25 t ps after its launching edge, at tap t, is taken by
# edge m (0 its own, 1 the next) when it has settled SETUP before the edge and
# holds HOLD after it, with SETUP = HOLD = (BIT_PS - eye) / 2. The bounds are
# kept in half picoseconds so that every one is a whole number. Eyes are at
# least 160 ps (6.4 taps) apart, so each one gives its own run.
def runs(arrival_ps, eye_ps):
    found = []
    closed = BIT_PS - eye_ps
    twice = 2 * arrival_ps
    for edge in range(arrival_ps // BIT_PS, (arrival_ps + TAPS * STEP_PS) // BIT_PS + 2):
        start = max(0, -((twice - 2 * (edge - 1) * BIT_PS - closed) // (2 * STEP_PS)))
        end = min(TAPS - 1, (2 * edge * BIT_PS - closed - twice) // (2 * STEP_PS))
        if end - start + 1 >= MIN_EYE:
            found.append((start, end, edge))
    return found


def centre_of(run):
    return (run[0] + run[1] + 1) // 2


def distance(centre, old):
    if old:
        return centre - 64 if centre >= 64 else 63 - centre
    return abs(centre - NEAR_TAP)


# The run met first in the sweep wins a tie, as in toe_link_train, and a run
# centred above LAST_CENTRE is never taken.
def choose(arrival_ps, eye_ps, old):
    best, best_distance = None, None
    for run in runs(arrival_ps, eye_ps):
        if not old and centre_of(run) > LAST_CENTRE:
            continue
        key = distance(centre_of(run), old)
        if best is None or key < best_distance:
            best, best_distance = run, key
    return best


def taken_well(arrival_ps, eye_ps, old, margin, no_eye=False):
    run = choose(arrival_ps, eye_ps, old)
    if run is None:
        return no_eye
    if run[2] not in (0, 1):
        return False
    tap = centre_of(run)
    return not margin or min(tap - run[0], run[1] - tap) >= MARGIN_TAPS


def limits(eye_ps, old=False, margin=False, no_eye=False):
    if not taken_well(0, eye_ps, old, margin, no_eye):
        return None
    low = 0
    while low > -4 * BIT_PS and taken_well(low - 1, eye_ps, old, margin, no_eye):
        low -= 1
    high = 0
    while high < 4 * BIT_PS and taken_well(high + 1, eye_ps, old, margin, no_eye):
        high += 1
    return low, high


def describe(arrival_ps, eye_ps, old):
    run = choose(arrival_ps, eye_ps, old)
    if run is None:
        return f"at a0 = {arrival_ps:+d} ps and eye {eye_ps} ps no eye is found"
    tap = centre_of(run)
    edge = EDGE_NAMES.get(run[2], f"edge {run[2]:+d} from its own")
    return (f"at a0 = {arrival_ps:+d} ps and eye {eye_ps} ps the run {run[0]}..{run[1]} is taken at tap {tap}, "
            f"by {edge}, {min(tap - run[0], run[1] - tap)} taps from its nearer end")


def capture_range(eyes, old, no_eye=False):
    low, high, low_eye, high_eye = None, None, None, None
    for eye_ps in eyes:
        found = limits(eye_ps, old, no_eye=no_eye)
        if found is None:
            return None, eye_ps
        if low is None or found[0] > low:
            low, low_eye = found[0], eye_ps
        if high is None or found[1] < high:
            high, high_eye = found[1], eye_ps
    return (low, high, low_eye, high_eye), None


def verdict(name, found, specified):
    text = f"{name}: a0 from {found[0]:+d} to {found[1]:+d} ps, specified {specified[0]:+d} to {specified[1]:+d}"
    if tuple(found[:2]) == specified:
        print(f"PASS {text}")
        return 0
    print(f"FAIL {text}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the figures with the specified limits")
    parser.add_argument("--old", action="store_true",
                        help="the frame lane's earlier rule, the eye nearest the middle of the range (63.5)")
    parser.add_argument("--eye-step", type=int, default=1, help="step of the eye widths swept, ps")
    args = parser.parse_args()

    rule = "eye nearest 63.5" if args.old else f"eye nearest tap {NEAR_TAP} centred at or below {LAST_CENTRE}"
    eyes = sorted(set(range(NARROWEST_EYE_PS, WIDEST_EYE_PS + 1, args.eye_step)) | {BUDGET_EYE_PS, WIDEST_EYE_PS})

    # Every width alone, for the table of the budget
    for eye_ps in (200, 400, BUDGET_EYE_PS, 1000, 1347, WIDEST_EYE_PS):
        found = limits(eye_ps, args.old)
        if found is None:
            print(f"eye {eye_ps:4d} ps: a0 = 0 is not taken at its own edge or the next")
        else:
            print(f"eye {eye_ps:4d} ps: a0 from {found[0]:+d} to {found[1]:+d} ps")

    capture, broken = capture_range(eyes, args.old)
    safe, safe_broken = capture_range(eyes, args.old, no_eye=True)
    margin = limits(BUDGET_EYE_PS, args.old, margin=True)
    if margin is not None:
        margin = (margin[0], margin[1], BUDGET_EYE_PS, BUDGET_EYE_PS)
    checks = [
        (f"{rule}, own edge or the next, eyes {eyes[0]} to {eyes[-1]} ps", "", capture, broken, SPECIFIED_CAPTURE),
        (f"{rule}, never another edge (or no eye), eyes {eyes[0]} to {eyes[-1]} ps", "never another edge, ",
         safe, safe_broken, SPECIFIED_SAFE),
        (f"{rule}, own edge or the next with {MARGIN_TAPS} taps each side, eye {BUDGET_EYE_PS} ps", "margin, ",
         margin, BUDGET_EYE_PS, SPECIFIED_MARGIN),
    ]

    failures = 0
    for name, prefix, found, broken_eye, specified in checks:
        if found is None:
            print(f"FAIL {name}: {describe(0, broken_eye, args.old)}")
            failures += 1
            continue
        low, high, low_eye, high_eye = found
        print(f"{prefix}lowest a0 bound by eye {low_eye} ps: {describe(low - 1, low_eye, args.old)}")
        print(f"{prefix}highest a0 bound by eye {high_eye} ps: {describe(high + 1, high_eye, args.old)}")
        if args.check:
            failures += verdict(name, found, specified)
        else:
            print(f"{name}: a0 from {low:+d} to {high:+d} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
