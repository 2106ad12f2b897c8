#!/usr/bin/env python3
"""Read-port figures of the workload run by row class, from the port probe's lines."""
import argparse
import re
import sys

LINE = re.compile(r"^PORT row (\d+) pivots (\d+) cycles (\d+) stream (\d+) schedule (\d+)$")
CLASSES = [("0", 0, 0), ("1-4", 1, 4), ("5-8", 5, 8), ("9-12", 9, 12), ("13", 13, 13), ("14+", 14, 127)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()
    rows = []
    with open(args.log) as log:
        for text in log:
            if text.startswith("PORT"):
                match = LINE.match(text.strip())
                if not match:
                    sys.exit(f"PORT FIGURES FAIL: unparsed line: {text.strip()}")
                rows.append(tuple(int(g) for g in match.groups()))
    if not rows:
        sys.exit("PORT FIGURES FAIL: no PORT lines in " + args.log)
    print(f"{'pivots':>7} {'rows':>5} {'cycles':>8} {'stream':>8} {'schedule':>9} {'occupancy':>10}")
    for name, low, high in CLASSES:
        group = [r for r in rows if low <= r[1] <= high]
        if not group:
            continue
        cycles = sum(r[2] for r in group) / len(group)
        stream = sum(r[3] for r in group) / len(group)
        schedule = sum(r[4] for r in group) / len(group)
        print(f"{name:>7} {len(group):>5} {cycles:8.1f} {stream:8.1f} {schedule:9.1f} {(stream + schedule) / cycles:10.3f}")
    cycles = sum(r[2] for r in rows)
    reads = sum(r[3] + r[4] for r in rows)
    print(f"{'all':>7} {len(rows):>5} {cycles / len(rows):8.1f} {sum(r[3] for r in rows) / len(rows):8.1f} "
          f"{sum(r[4] for r in rows) / len(rows):9.1f} {reads / cycles:10.3f}")


if __name__ == "__main__":
    main()
