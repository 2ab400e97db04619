import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "ref"))
sys.path.insert(0, str(ROOT / "host"))
import toe_host  # noqa: E402
import toe_trace  # noqa: E402
from toe_model import parse_traffic_line  # noqa: E402

LANE_OF = {kind: lane for lane, kinds in toe_trace.LANE_KINDS.items() for kind in kinds}
SEQUENCE_MASK = (1 << 24) - 1
KIND_LOST = 0xE
ARM_MARGIN_NS = 2000             # engine idle before an arm, far beyond the slice pipeline and a walk
COUNT_REGISTERS = (("inc", "INC"), ("post", "POST"), ("read", "READ"))


def arm_positions(trf):
    """Messages before each `#@ usb N` event of a traffic file, by N."""
    positions = {}
    count = 0
    for text in open(trf):
        if text.startswith("#@"):
            fields = text[2:].split()
            if fields[0] == "usb":
                positions[int(fields[1])] = count
            continue
        fields = text.split("#", 1)[0].split()
        if fields and fields[0] in ("INC", "POST", "READ", "CANCEL"):
            count += 1
    return positions


def arm_log(path):
    """Trace arms seen at trace capture: (link messages, release records, time in ps), and intake times."""
    arms = []
    taken = {}
    for text in open(path):
        fields = text.split()
        if fields and fields[0] == "T":
            arms.append(tuple(int(field) for field in fields[1:4]))
        elif fields and fields[0] == "I":
            taken[int(fields[1])] = int(fields[2])
    return arms, taken


def predicted_events(config, accepted):
    settings = {}
    for line in config:
        _, name, value = line.split()
        settings[name] = int(value, 16) if name == "seq_start" else int(value)
    engine = toe_trace.TracingEngine(**settings)
    start = settings.get("seq_start", 0)
    for line in accepted:
        engine.step(parse_traffic_line(line.encode()))
    return start, engine.events


def fields(event):
    slice_index, lane, kind, detail, counter, value, sequence = event
    return (kind, detail, counter >> 2, value, sequence & SEQUENCE_MASK)


def entry_fields(entry):
    return (entry.kind, entry.detail, entry.local, entry.value, entry.sequence)


def matches_trigger(event, kinds, counter, mask):
    return bool(kinds >> event[2] & 1) and (event[4] & mask) == (counter & mask)


def check_arm(number, name, planned, arm, taken, accepted, start, events, results):
    """The arm must meet an idle engine that has taken exactly the messages before the planned point."""
    messages, releases, time = arm
    problems = []
    if messages != planned:
        problems.append("capture %s: armed after %d link messages, the case places it after %d"
                        % (name, messages, planned))
    before = sum(1 for event in events if event[1] == "R" and event[6] - start < planned)
    if releases != before:
        problems.append("capture %s: %d release records before the arm, the model gives %d"
                        % (name, releases, before))
    last = taken.get(planned - 1)
    if last is None:
        problems.append("capture %s: the engine never took message %d" % (name, planned - 1))
    elif time - last < 1000 * ARM_MARGIN_NS:
        problems.append("capture %s: armed %.0f ns after the engine took message %d, the case needs %d ns"
                        % (name, (time - last) / 1000.0, planned - 1, ARM_MARGIN_NS))

    # the same point through the bridge, read just before the arm
    kinds = [line.split()[0] for line in accepted[:planned]]
    for label, kind in COUNT_REGISTERS + (("release", None),):
        reply = results.get("%s_at_arm%d" % (label, number), [None])[-1]
        wanted = before if kind is None else kinds.count(kind)
        if reply is None or reply[0][0] != wanted:
            problems.append("capture %s: %s count %s before the arm, the model gives %d"
                            % (name, label, reply and reply[0][0], wanted))
    return problems


def check_capture(number, capture, arm, start, events, results, corrupt=False):
    """One capture: every bank's entries, lane by lane, against the model from the arming point on.

    The window starts with the lane events of the messages the engine took
    after the arm and the release events after the release records it had
    passed.
    """
    name, kinds, counter, mask, occurrence = capture
    problems = []
    messages, releases = arm[0], arm[1]
    after = []
    release_index = 0
    for event in events:
        if event[1] == "R":
            if release_index >= releases:
                after.append(event)
            release_index += 1
        elif event[6] - start >= messages:
            after.append(event)
    candidates = [event for event in after if matches_trigger(event, kinds, counter, mask)]
    if len(candidates) < max(occurrence, 1):
        return ["capture %s: the model has only %d trigger candidates" % (name, len(candidates))], 0
    trigger = candidates[max(occurrence, 1) - 1]

    status = results["status%d" % number][-1][0][0]
    counts = results["entries%d" % number][-1][0]
    trigger_time = results["time%d" % number][-1][0][0]
    if (status >> 2) & 3 != trigger[0]:
        problems.append("capture %s: trigger in bank %d, the model's trigger is in slice %d"
                        % (name, (status >> 2) & 3, trigger[0]))
    compared = 0
    for bank in range(4):
        held, first_after = toe_host.bank_entries(counts[bank])
        words = results["bank%d_%d" % (bank, number)][-1][0]
        entries = toe_host.decode_trace_words(words)
        if held > len(entries):
            problems.append("capture %s: bank %d holds %d entries, more than the %d read"
                            % (name, bank, held, len(entries)))
            continue
        entries = entries[:held]
        if any(entry.kind == KIND_LOST for entry in entries):
            problems.append("capture %s: bank %d holds a LOST entry" % (name, bank))
        if bank == trigger[0]:
            at = [index for index, entry in enumerate(entries)
                  if entry_fields(entry) == fields(trigger) and entry.timestamp == trigger_time & 0x7FFFFF]
            if not at:
                problems.append("capture %s: the model's trigger event %s with the trigger time %d is not in "
                                "bank %d" % (name, fields(trigger), trigger_time, bank))
            elif at[0] != first_after:
                problems.append("capture %s: trigger entry at index %d, the bank gives %d as its first entry in "
                                "or after the trigger cycle" % (name, at[0], first_after))
        for lane in ("0", "1", "R"):
            wanted = [fields(event) for event in after if event[0] == bank and event[1] == lane]
            if corrupt and bank == trigger[0] and lane == "0" and len(wanted) > 1:
                wanted[1] = wanted[1][:3] + (wanted[1][3] ^ 1,) + wanted[1][4:]
            got = [entry_fields(entry) for entry in entries if LANE_OF.get(entry.kind) == lane]
            if not got:
                continue
            # The pre-trigger depth exceeds the events before the trigger,
            # so every bank holds its events from the arming on.
            offset = 0
            for index, entry in enumerate(got):
                model = wanted[offset + index] if offset + index < len(wanted) else None
                if entry != model:
                    problems.append("capture %s: bank %d lane %s entry %d is %s, the model gives %s"
                                    % (name, bank, lane, index, entry, model))
                    break
            compared += len(got)
    if compared == 0:
        problems.append("capture %s: no entry compared" % name)
    return problems, compared


def check(accepted, trf, captures, results, ingress, corrupt=False):
    """Every capture of a case; returns the problems and the number of entries compared.

    With corrupt set, one value of the first capture's expected window is
    changed, and the comparison must fail.
    """
    config = [line.strip() for line in open(trf) if line.startswith("CFG")]
    start, events = predicted_events(config, accepted)
    positions = arm_positions(trf)
    arms, taken = arm_log(ingress)
    if len(arms) != len(captures):
        return ["%d trace arms reached trace capture, the case has %d captures" % (len(arms), len(captures))], 0
    problems = []
    total = 0
    for number, capture in enumerate(captures, 1):
        arm = arms[number - 1]
        problems += check_arm(number, capture[0], positions[number], arm, taken, accepted, start, events, results)
        found, compared = check_capture(number, capture, arm, start, events, results, corrupt and number == 1)
        problems += found
        total += compared
    return problems, total
