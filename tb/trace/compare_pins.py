#!/usr/bin/env python3
import argparse
import sys

UNREADABLE = 2
STIMULUS_DIFFERS = 1


class TraceError(Exception):
    pass


def read_trace(path):
    changes = {}
    end = None
    try:
        with open(path, errors="replace") as trace:
            for number, line in enumerate(trace, 1):
                fields = line.rstrip("\n").split(" ", 2)
                if end is not None:
                    raise TraceError(f"{path}:{number}: a line after the end line")
                if len(fields) == 2 and fields[0].isdigit() and fields[1] == "end":
                    end = int(fields[0])
                    continue
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].startswith(("in.", "out.")):
                    raise TraceError(f"{path}:{number}: not a trace line: {line.rstrip()[:80]}")
                changes.setdefault(fields[1], []).append((int(fields[0]), fields[2]))
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    if not changes:
        raise TraceError(f"{path}: no pin changes")
    if end is None:
        raise TraceError(f"{path}: no end line, so the run did not finish")
    return changes, end


# the first cycle at which both resets are high after either was low
def release_cycle(path, changes):
    was_low = False
    for cycle, value in changes.get("in.reset", []):
        if "0" in value.split():
            was_low = True
        elif was_low:
            return cycle
    raise TraceError(f"{path}: the power-up reset is never released")


# the value in effect at the start cycle, then every later change
def from_cycle(history, start):
    before = [value for cycle, value in history if cycle <= start]
    later = [(cycle, value) for cycle, value in history if cycle > start]
    return ([(start, before[-1])] if before else []) + later


def value_at(history, cycle):
    value = "(none)"
    for changed, changed_value in history:
        if changed > cycle:
            break
        value = changed_value
    return value


def first_difference(first, second):
    for index in range(max(len(first), len(second))):
        one = first[index] if index < len(first) else None
        other = second[index] if index < len(second) else None
        if one != other:
            return min(change[0] for change in (one, other) if change is not None)
    return None


def compare(first, second, kind, start):
    differences = []
    for name in sorted(set(first) | set(second)):
        if not name.startswith(kind + "."):
            continue
        cycle = first_difference(from_cycle(first.get(name, []), start), from_cycle(second.get(name, []), start))
        if cycle is not None:
            differences.append((cycle, name))
    return sorted(differences)


def count(changes, kind):
    return sum(len(history) for name, history in changes.items() if name.startswith(kind + "."))


def describe(differences, first, second, labels):
    if not differences:
        return "the same"
    cycle, name = differences[0]
    return (f"different on {len(differences)} pin groups, first at cycle {cycle} on {name}:\n"
            f"    {labels[0]}: {value_at(first[name], cycle) if name in first else '(none)'}\n"
            f"    {labels[1]}: {value_at(second[name], cycle) if name in second else '(none)'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--name", default="pin trace")
    args = parser.parse_args()

    try:
        first, first_end = read_trace(args.first)
        second, second_end = read_trace(args.second)
        first_release = release_cycle(args.first, first)
        second_release = release_cycle(args.second, second)
    except TraceError as error:
        print(f"{args.name}: {error}")
        print(f"{args.name}: PIN TRACE FAIL (unreadable trace)")
        return UNREADABLE

    # The stimulus is compared over the whole run, the responses from the later of the two power-up releases,
    # because before it the block's outputs show whatever state the run started in.
    start = max(first_release, second_release)
    stimulus = compare(first, second, "in", 0)
    responses = compare(first, second, "out", start)
    labels = (args.first, args.second)

    print(f"{args.name}: {args.first}: {count(first, 'in')} stimulus and {count(first, 'out')} response changes, "
          f"released at cycle {first_release}, ended at cycle {first_end}")
    print(f"{args.name}: {args.second}: {count(second, 'in')} stimulus and {count(second, 'out')} response changes, "
          f"released at cycle {second_release}, ended at cycle {second_end}")
    print(f"{args.name}: responses compared from cycle {start}")
    print(f"{args.name}: stimulus: {describe(stimulus, first, second, labels)}")
    print(f"{args.name}: responses: {describe(responses, first, second, labels)}")

    if stimulus and (not responses or stimulus[0][0] <= responses[0][0]):
        print(f"{args.name}: PIN TRACE FAIL (stimulus differs at cycle {stimulus[0][0]} on {stimulus[0][1]}"
              + (f", responses only from cycle {responses[0][0]})" if responses else ", responses the same)"))
        return STIMULUS_DIFFERS
    if responses:
        print(f"{args.name}: PIN TRACE PASS (stimulus the same until the responses differ at cycle {responses[0][0]} "
              f"on {responses[0][1]})")
    else:
        print(f"{args.name}: PIN TRACE PASS (stimulus and responses the same)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
