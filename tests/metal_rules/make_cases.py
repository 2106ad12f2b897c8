"""Writes two small layouts for the metal rules check (scripts/check_metal_rules.py).

bad.gds breaks each rule that the check codes once, and good.gds holds the
same shapes with legal widths and gaps. The check must pass good.gds and fail
bad.gds with every rule named. Lengths are in nm.

    python3 tests/metal_rules/make_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}


def cases(bad):
    """(rule, layer, boxes): each case in its own 2 um square, boxes relative to it."""
    pick = (lambda wrong, right: wrong) if bad else (lambda wrong, right: right)
    out = []
    # W.3: a piece as wide as an even multiple of the minimum width, else an odd one.
    for layer, minimum, axis in (("M4", 24, "y"), ("M5", 24, "x"), ("M6", 32, "y"), ("M7", 32, "x")):
        width = pick(18 * minimum, 17 * minimum)
        box = (0, 0, 1000, width) if axis == "y" else (0, 0, width, 1000)
        out.append((f"{layer}.W.3", layer, [box]))
    # Horizontal wires, 18 nm wide (their ends are 18 nm edges), on M1 to M3.
    for layer in ("M1", "M2", "M3"):
        # S.1: two long sides, 18 nm apart at least.
        gap = pick(16, 18)
        out.append((f"{layer}.S.1", layer, [(0, 0, 500, 18), (0, 18 + gap, 500, 36 + gap)]))
        # S.2: an 18 nm end against a long side, 25 nm at least.
        gap = pick(20, 25)
        out.append((f"{layer}.S.2", layer, [(0, 0, 500, 18), (500 + gap, -300, 536 + gap, 300)]))
        # S.3: two 30 nm ends, 27 nm at least.
        gap = pick(26, 27)
        out.append((f"{layer}.S.3", layer, [(0, 0, 500, 30), (500 + gap, 0, 1000, 30)]))
        # S.4: two 18 nm ends, 31 nm at least.
        gap = pick(29, 31)
        out.append((f"{layer}.S.4", layer, [(0, 0, 500, 18), (500 + gap, 0, 1000, 18)]))
        # S.5: a 30 nm end against an 18 nm end, 31 nm at least.
        gap = pick(28, 31)
        out.append((f"{layer}.S.5", layer, [(0, 0, 500, 30), (500 + gap, 6, 1000, 24)]))
        # S.6: corner to corner, 20 nm at least (12 and 12 is 17 nm; 16 and 16 is 22.6 nm).
        step = pick(12, 16)
        out.append((f"{layer}.S.6", layer, [(0, 0, 500, 18), (500 + step, 18 + step, 1000, 36 + step)]))
    return out


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_rules_" + ("bad" if bad else "good"))
    scale = int(round(0.001 / layout.dbu))
    for number, (rule, layer, boxes) in enumerate(cases(bad)):
        index = layout.layer(*LAYERS[layer])
        x0, y0 = (number % 10) * 2000, (number // 10) * 2000
        for x1, y1, x2, y2 in boxes:
            top.shapes(index).insert(db.Box((x0 + x1) * scale, (y0 + y1) * scale, (x0 + x2) * scale, (y0 + y2) * scale))
    layout.write(path)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(os.path.join(out_dir, "bad.gds"), True)
    write(os.path.join(out_dir, "good.gds"), False)
    with open(os.path.join(out_dir, "rules.txt"), "w") as handle:
        handle.write("\n".join(rule for rule, _, _ in cases(True)) + "\n")


if __name__ == "__main__":
    main()
