#!/usr/bin/env python3
"""Print chosen signals of an SBY trace, one line a step, for the proof records."""

import argparse
import sys


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    time = 0
    times = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            head = parts[0]
            if head == "$scope":
                scope.append(parts[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                name = ".".join(scope[1:] + [parts[4]])
                codes.setdefault(parts[3], []).append(name)
            elif head.startswith("#"):
                time = int(head[1:])
                times.append(time)
            elif head[0] in "bB" and len(parts) == 2:
                for name in codes.get(parts[1], ()):
                    values.setdefault(name, {})[time] = parts[0][1:]
            elif head[0] in "01xz" and head[1:] in codes:
                for name in codes[head[1:]]:
                    values.setdefault(name, {})[time] = head[0]
    return values, sorted(set(times))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+")
    args = parser.parse_args()

    values, times = read_vcd(args.vcd)
    missing = [name for name in args.signals if name not in values]
    if missing:
        sys.exit(f"trace_signals: not in {args.vcd}: {', '.join(missing)}")

    # Steps are the clock's rising edges; SBY writes the low phase in between
    steps = [t for t in times if t % 10 == 0]
    print("step " + " ".join(args.signals))
    for step, time in enumerate(steps):
        row = []
        for name in args.signals:
            known = [t for t in values[name] if t <= time]
            bits = values[name][max(known)] if known else "?"
            row.append(hex(int(bits, 2)) if set(bits) <= {"0", "1"} and len(bits) > 1 else bits)
        print(f"{step:4d} " + " ".join(row))


if __name__ == "__main__":
    main()
