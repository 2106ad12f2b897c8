#!/usr/bin/env python3
"""Compare the port slacks of committed and written constraints on the same routed block."""

import argparse
import sys

CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")


def read(path):
    entries = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"COMPARE PORT SLACKS FAIL: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4 or words[1] not in CORNERS or words[2] not in CHECKS:
            raise SystemExit(f"COMPARE PORT SLACKS FAIL: {path}:{number} does not parse: {line!r}")
        port, corner, check, value = words
        if value == "untimed":
            slack = None
        else:
            try:
                slack = float(value)
            except ValueError:
                raise SystemExit(f"COMPARE PORT SLACKS FAIL: {path}:{number} does not parse: {line!r}")
        key = (port, corner, check)
        if key in entries:
            raise SystemExit(f"COMPARE PORT SLACKS FAIL: {path}:{number} repeats {' '.join(key)}")
        entries[key] = slack
    if not any(slack is not None for slack in entries.values()):
        raise SystemExit(f"COMPARE PORT SLACKS FAIL: {path} has no timed port")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed")
    parser.add_argument("written")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    args = parser.parse_args()

    committed = read(args.committed)
    written = read(args.written)
    problems = []
    for key in sorted(set(committed) ^ set(written)):
        side = "committed" if key in committed else "written"
        problems.append(f"{' '.join(key)} only in the {side} list")

    worst = {}
    for key in sorted(set(committed) & set(written)):
        first, second = committed[key], written[key]
        if (first is None) != (second is None):
            problems.append(f"{' '.join(key)} timed in one list only ({first} against {second})")
            continue
        if first is None:
            continue
        gap = abs(first - second)
        group = key[1:]
        if group not in worst or gap > worst[group][0]:
            worst[group] = (gap, key[0], first, second)
        if gap > args.tolerance_ps:
            problems.append(f"{' '.join(key)}: {first:.3f} ps committed, {second:.3f} ps written")

    timed = sum(slack is not None for slack in committed.values())
    for corner in CORNERS:
        for check in CHECKS:
            if (corner, check) in worst:
                gap, port, first, second = worst[(corner, check)]
                print(f"{args.label} {corner} {check}: largest difference {gap:.3f} ps at {port} "
                      f"({first:.3f} against {second:.3f})")
            else:
                print(f"{args.label} {corner} {check}: no timed port")
                problems.append(f"{corner} {check}: no timed port")
    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  and {len(problems) - 10} more")
        print(f"COMPARE PORT SLACKS FAIL {args.label}: {len(problems)} differences over {args.tolerance_ps} ps "
              f"among {timed} timed port slacks")
        return 1
    print(f"COMPARE PORT SLACKS PASS {args.label}: {timed} timed port slacks agree within {args.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
