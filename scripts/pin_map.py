#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ["north", "south", "west", "east"]
LANDING_NETS = ["VDD_PLL", "VSS_PLL"]


class PinMapError(Exception):
    pass


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise PinMapError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_pins(text, dbu):
    count, body = section(text, "PINS")
    pins = []
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (direction and use and place and shapes):
            raise PinMapError(f"pin {name}: direction, use, placement or shape not found")
        if place.group(3) != "N":
            raise PinMapError(f"pin {name}: orientation {place.group(3)} is not handled")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x + int(x0)) / dbu, (y + int(y0)) / dbu, (x + int(x1)) / dbu, (y + int(y1)) / dbu)
                 for layer, x0, y0, x1, y1 in shapes]
        pins.append({"name": name, "direction": direction.group(1), "use": use.group(1), "boxes": boxes})
    if len(pins) != count:
        raise PinMapError(f"PINS says {count}, {len(pins)} read")
    return pins


def read_landings(text, dbu, nets):
    _, body = section(text, "SPECIALNETS")
    landings = {}
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = entry.split()[0]
        if name not in nets:
            continue
        boxes = []
        for width, x0, y0, x1, y1 in re.findall(
                r"\bM9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            half = int(width) / 2
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if x0 == x1:
                boxes.append(((x0 - half) / dbu, y0 / dbu, (x1 + half) / dbu, y1 / dbu))
            else:
                boxes.append((x0 / dbu, (y0 - half) / dbu, x1 / dbu, (y1 + half) / dbu))
        if len(boxes) != 1:
            raise PinMapError(f"{name}: {len(boxes)} M9 landings, not one")
        landings[name] = boxes[0]
    missing = set(nets) - set(landings)
    if missing:
        raise PinMapError(f"no special net {', '.join(sorted(missing))}")
    return landings


# GROUPS
def edge_of(pin, width, height):
    edges = set()
    for _, x0, y0, x1, y1 in pin["boxes"]:
        if y1 >= height:
            edges.add("north")
        if y0 <= 0:
            edges.add("south")
        if x0 <= 0:
            edges.add("west")
        if x1 >= width:
            edges.add("east")
    if len(edges) != 1:
        raise PinMapError(f"pin {pin['name']} touches {len(edges)} edges")
    return edges.pop()


def spans(values, gap):
    values = sorted(values)
    runs = [[values[0], values[0]]]
    for value in values[1:]:
        if value - runs[-1][1] > gap:
            runs.append([value, value])
        else:
            runs[-1][1] = value
    return ", ".join(f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}" for low, high in runs)


def group_pins(pins, width, height, gap):
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault(base, {"bits": [], "pins": []})
        group["bits"].append(bit)
        group["pins"].append(pin)

    rows = []
    for base, group in groups.items():
        pins = group["pins"]
        directions = {pin["direction"] for pin in pins}
        layers = sorted({box[0] for pin in pins for box in pin["boxes"]})
        if len(directions) != 1:
            raise PinMapError(f"{base}: mixed directions")
        direction = directions.pop().lower()
        if pins[0]["use"] in ("POWER", "GROUND"):
            boxes = [box for pin in pins for box in pin["boxes"]]
            low = min(box[1] for box in boxes)
            high = max(box[3] for box in boxes)
            rows.append(("face", f"``{base}``", direction, ", ".join(layers),
                         f"{len(boxes)} straps across the die, x = {low:.2f} to {high:.2f}"))
            continue
        bits = group["bits"]
        if None in bits:
            if len(bits) != 1:
                raise PinMapError(f"{base}: a bus and a scalar share the name")
            label = f"``{base}``"
        else:
            if sorted(bits) != list(range(len(bits))):
                raise PinMapError(f"{base}: bits are not 0 to {len(bits) - 1}")
            label = f"``{base}[{len(bits) - 1}:0]``"
        edges = {edge_of(pin, width, height) for pin in pins}
        if len(edges) != 1:
            raise PinMapError(f"{base}: pins on {len(edges)} edges")
        edge = edges.pop()
        axis = 1 if edge in ("north", "south") else 2
        centres = [(box[axis] + box[axis + 2]) / 2 for pin in pins for box in pin["boxes"]]
        rows.append((edge, label, direction, ", ".join(layers), spans(centres, gap)))

    order = {edge: index for index, edge in enumerate(EDGES + ["face"])}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


# TABLE
def table(rows, landings, source):
    lines = [f".. Generated by scripts/pin_map.py from {source}. Do not edit by hand.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - edge", "     - port group", "     - dir", "     - layer", "     - span (um)"]
    for edge, label, direction, layers, span in rows:
        lines += [f"   * - {edge}", f"     - {label}", f"     - {direction}", f"     - {layers}", f"     - {span}"]
    for name, (x0, y0, x1, y1) in sorted(landings.items()):
        lines += ["   * - face", f"     - ``{name}`` (no pin)", "     - inout", "     - M9",
                  f"     - landing x = {x0:.2f} to {x1:.2f}, y = {y0:.2f} to {y1:.2f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gap", type=float, default=10.0, help="um between two runs of one group")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*;", text, re.M)
        if not (units and die):
            raise PinMapError("no UNITS or no DIEAREA from the origin")
        dbu = int(units.group(1))
        width, height = int(die.group(1)) / dbu, int(die.group(2)) / dbu
        pins = read_pins(text, dbu)
        rows = group_pins(pins, width, height, args.gap)
        landings = read_landings(text, dbu, LANDING_NETS)
    except (OSError, PinMapError) as error:
        print(f"PIN MAP FAIL: {args.def_file}: {error}", file=sys.stderr)
        return 1

    print(table(rows, landings, f"{args.def_file} (die {width:.3f} x {height:.3f} um, {len(pins)} pins)"), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
