#!/usr/bin/env python3
"""Smallest data lane skew at which the receive training takes the wrong bit."""
import argparse
import sys

TAPS = 128
MIN_EYE = 8
STEP_PS = 25.0
BIT_PS = 1667.0
PERIOD = BIT_PS / STEP_PS

# Lane skew limits of the pin timing budget, in taps, for the eyes it names.
SPECIFIED = {659.0: 83.1, 1507.0: 66.1}


def good_taps(centre, eye):
    good = []
    for tap in range(TAPS):
        offset = (tap - centre) % PERIOD
        good.append(min(offset, PERIOD - offset) <= eye / 2)
    return good


def eyes(good):
    runs, start = [], None
    for tap in range(TAPS):
        if good[tap] and start is None:
            start = tap
        if start is not None and (not good[tap] or tap == TAPS - 1):
            end = tap if good[tap] else tap - 1
            if end - start + 1 >= MIN_EYE:
                runs.append((start, end))
            start = None
    return runs


def centre_of(run):
    return (run[0] + run[1] + 1) // 2


def is_cut(run):
    return run[0] == 0 or run[1] == TAPS - 1


def nearest(runs, frame):
    best, best_distance = None, None
    for run in runs:
        distance = abs(centre_of(run) - frame)
        if best is None or distance < best_distance:
            best, best_distance = centre_of(run), distance
    return best


# The first eye met wins a tie, as in toe_link_train.
def frame_tap(good, rule):
    best, best_key = None, None
    for run in eyes(good):
        centre = centre_of(run)
        if rule == "widest":
            key = -(run[1] - run[0] + 1)
        else:
            key = centre - 64 if centre >= 64 else 63 - centre
        if best is None or key < best_key:
            best, best_key = centre, key
    return best


def data_tap(runs, frame):
    return nearest(runs, frame)


# With the lane check a data lane takes the whole run nearest the frame tap,
# and a cut run only when it has no whole one.
def checked_tap(runs, frame):
    whole = [run for run in runs if not is_cut(run)]
    return nearest(whole if whole else runs, frame)


def wrong_bit(tap, own, eye):
    return tap is None or abs(tap - own) > eye / 2


# The check takes a lane back by one bit either way, so only a lane taken two
# or more bits off, or with no run, is lost.
def beyond_check(tap, own, eye):
    return tap is None or abs(round((tap - own) / PERIOD)) >= 2


def limit(eye, rule, choose, lost, start, phase_step=0.05, skew_step=0.1):
    worst, case = start, None
    for index in range(int(PERIOD / phase_step)):
        phase = index * phase_step
        frame = frame_tap(good_taps(phase, eye), rule)
        frame_true = min((phase + k * PERIOD for k in range(-3, 4)), key=lambda c: abs(c - frame))
        for sign in (1, -1):
            step = 0
            while step * skew_step < worst:
                skew = sign * step * skew_step
                own = frame_true - skew
                tap = choose(eyes(good_taps(own, eye)), frame)
                if lost(tap, own, eye):
                    worst, case = abs(skew), (frame, skew, tap)
                    break
                step += 1
    return worst, case


def report(taps, case):
    frame, skew, tap = case
    return (f"{taps:.1f} taps ({taps * STEP_PS:.0f} ps), first at frame tap {frame}, "
            f"skew {skew:+.1f} taps, data tap {tap}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eye", type=float, help="eye seen by the training, ps (default 659)")
    parser.add_argument("--check", action="store_true",
                        help="training with the lane check: skew from which a lane is two bits off, "
                             "compared with the specified limits")
    args = parser.parse_args()

    if not args.check:
        eye = (args.eye or 659.0) / STEP_PS
        for rule in ("widest", "middle"):
            taps, case = limit(eye, rule, data_tap, wrong_bit, PERIOD / 2)
            print(f"{rule:7s} frame eye: wrong bit from {report(taps, case)}")
        return 0

    failures = 0
    for eye_ps in ([args.eye] if args.eye else sorted(SPECIFIED)):
        taps, case = limit(eye_ps / STEP_PS, "middle", checked_tap, beyond_check, 2 * PERIOD)
        line = f"eye {eye_ps:.0f} ps: two bits off from {report(taps, case)}"
        expected = SPECIFIED.get(eye_ps)
        if expected is None:
            print(line)
        elif round(taps, 1) == expected:
            print(f"PASS {line}, specified {expected:.1f}")
        else:
            print(f"FAIL {line}, specified {expected:.1f}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
