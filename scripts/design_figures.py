#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03    # scan flops and port buffers join after the outline is sized
SLVT_MAX = 0.25
CHANNEL_MAX = 12.0
ASPECT_RATIO = (3.8, 4.2)       # about 4:1, on the die
PLL_HALO = 8.0
SRAMS = {
    "ilu_lane": {"fakeram_256x128": 2, "fakeram_256x64": 1, "fakeregfile_128x64": 2},
    "ilu_dispatch": {"fakeram_256x64": 2},
    "ilu_top": {},
}
SRAM_TOTAL = 22
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLL_PIN_DEPTH = 1.0             # the PLL's pins reach 1 um in from its east edge
LAYER_WIDTHS = {}
PLL_PINS = set()


# LEF
def read_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        text = Path(path).read_text()
        for name, width in re.findall(r"^LAYER\s+(M\d+)\s*$.*?^\s*WIDTH\s+([\d.]+)\s*;", text, re.S | re.M):
            LAYER_WIDTHS.setdefault(name, float(width))
        match = re.search(r"^\s*MACRO\s+core_pll\b(.*?)^\s*END\s+core_pll\b", text, re.S | re.M)
        if match:
            PLL_PINS.update(re.findall(r"^\s*PIN\s+(\S+)", match.group(1), re.M))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
        match = re.search(r"^SITE\s+asap7sc7p5t\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.S | re.M)
        if match:
            site_height = float(match.group(1))
    return sizes, site_height


# DEF
class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.text = text
        self.path = path
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if die is None:
            raise ValueError(f"{path} has no rectangular DIEAREA")
        x0, y0, x1, y1 = (int(v) for v in die.groups())
        self.die = ((x1 - x0) / self.dbu, (y1 - y0) / self.dbu)
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                            text, re.M):
            self.rows.append((int(x), int(y), int(count) * int(step)))
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if section is None:
            raise ValueError(f"{path} has no COMPONENTS section")
        self.components = []
        for statement in section.group(2).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            self.components.append((match.group(1), match.group(2), location))
        if len(self.components) != int(section.group(1)):
            raise ValueError(f"{path}: {len(self.components)} components read, {section.group(1)} declared")

    def wires(self):
        """Yield (net, connects_pll, special, layer, box in um) for every routed shape of every net."""
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), self.text, re.S | re.M)
            if match is None:
                raise ValueError(f"{self.path} has no {section} section")
            for statement in re.split(r";\s*\n", match.group(1)):
                head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
                if head is None:
                    continue
                name, body = head.groups()
                parts = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s", body)
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
                pll = any(inst == "u_pll" or (inst == "*" and pin in PLL_PINS) for inst, pin in connections)
                for route in parts[1:]:
                    for piece in re.split(r"\bNEW\b", route):
                        for shape in self.piece_shapes(name, pll, piece, special):
                            yield (shape[0], shape[1], special, *shape[2:])

    def piece_shapes(self, name, pll, piece, special):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        if not tokens or not re.fullmatch(r"M\d+", tokens[0]):
            if tokens and tokens[0] not in ("+",):
                raise ValueError(f"{self.path}: net {name}: cannot read '{piece.strip()[:60]}'")
            return
        layer = tokens[0]
        if layer not in LAYER_WIDTHS:
            raise ValueError(f"no LEF width for {layer}")
        half = LAYER_WIDTHS[layer] / 2
        if special and len(tokens) > 1 and tokens[1].isdigit():
            half = int(tokens[1]) / self.dbu / 2
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    raise ValueError(f"{self.path}: net {name}: bad point in '{piece.strip()[:60]}'")
                x = points[-1][0] if values[0] == "*" else int(values[0]) / self.dbu
                y = points[-1][1] if values[1] == "*" else int(values[1]) / self.dbu
                points.append((x, y))
                index = close + 1
            elif token == "RECT" and points:
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) / self.dbu for v in tokens[index + 2:close])
                x, y = points[-1]
                yield name, pll, layer, (x + dx1, y + dy1, x + dx2, y + dy2)
                index = close + 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield name, pll, layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        if len(points) == 1:
            x, y = points[0]
            yield name, pll, layer, (x - half, y - half, x + half, y + half)

    def core_area(self, site_height):
        if not self.rows:
            raise ValueError(f"{self.path} has no rows")
        x1 = min(x for x, _, _ in self.rows)
        x2 = max(x + width for x, _, width in self.rows)
        y1 = min(y for _, y, _ in self.rows)
        y2 = max(y for _, y, _ in self.rows) + site_height * self.dbu
        return (x2 - x1) / self.dbu * (y2 - y1) / self.dbu


# FIGURES
class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, passed=True, rule=""):
        text = f"{value:.4f}" if isinstance(value, float) else str(value)
        print(f"FIGURE {name} {text}")
        if not passed:
            print(f"FAIL {name}: {text}, {rule}")
            self.failures += 1

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1


def level_figures(report, level, layout, placed, sizes, site_height):
    standard = [(n, m) for n, m, _ in layout.components if re.search(r"_ASAP7_75t_(R|L|SL)$", m)]
    logic = [(n, m) for n, m in standard if not PHYSICAL.match(m)]
    unknown = sorted({m for _, m, _ in layout.components if m not in sizes})
    if unknown:
        report.fail(f"{level}: no LEF size for {', '.join(unknown[:5])}")
        return {}
    report.figure(f"{level}.standard_cells", len(logic))
    report.figure(f"{level}.physical_cells", len(standard) - len(logic))
    slvt = sum(1 for _, master in logic if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(logic) if logic else 0.0
    report.figure(f"{level}.slvt_share", share, share <= SLVT_MAX, f"at most {SLVT_MAX}")

    # Utilization of the first placement: cells and taps over the core, as
    # sign-off counts its utilisation and as the floorplan check does.
    placed_logic = [m for _, m, _ in placed.components
                    if re.search(r"_ASAP7_75t_(R|L|SL)$", m) and not re.match(r"^(FILLER|DECAP)", m)]
    blocks = [m for _, m, _ in placed.components if not re.search(r"_ASAP7_75t_(R|L|SL)$", m)]
    missing = sorted({m for m in placed_logic + blocks if m not in sizes})
    if missing:
        report.fail(f"{level}: no LEF size for {', '.join(missing[:5])}")
        return {}
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in placed_logic)
    block_area = sum(sizes[m][0] * sizes[m][1] for m in blocks)
    core = placed.core_area(site_height)
    if level == "ilu_top":
        # The top's own cells over the core that partitions, the PLL and its halo leave.
        pll = [sizes[m] for m in blocks if m == "core_pll"]
        halo = sum((w + PLL_HALO) * (h + 2 * PLL_HALO) - w * h for w, h in pll)
        utilization = cell_area / (core - block_area - halo)
        report.figure(f"{level}.utilization", utilization, utilization <= UTILIZATION,
                      f"at most {UTILIZATION} of the free core")
    else:
        utilization = (cell_area + block_area) / core
        report.figure(f"{level}.utilization", utilization, abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"{UTILIZATION} within {UTILIZATION_TOLERANCE}")
    counts = {}
    for _, master, _ in layout.components:
        if master.startswith(("fakeram", "fakeregfile")):
            counts[master] = counts.get(master, 0) + 1
    return counts


def channels(report, layout, sizes):
    blocks = []
    for name, master, location in layout.components:
        if master in ("ilu_lane", "ilu_dispatch"):
            if location is None:
                report.fail(f"{name} is not placed")
                continue
            x, y, orient = location
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x / layout.dbu, x / layout.dbu + width, y / layout.dbu, y / layout.dbu + height, name, master))
    blocks.sort()
    if len(blocks) != 5:
        report.fail(f"top holds {len(blocks)} partitions, 5 expected")
    widths = []
    for left, right in zip(blocks, blocks[1:]):
        gap = right[0] - left[1]
        overlap = min(left[3], right[3]) - max(left[2], right[2])
        label = f"{left[4]}.{right[4]}"
        if left[5] == "ilu_lane" and right[5] == "ilu_lane" and overlap > 0:
            report.figure(f"ilu_top.channel.{label}", round(gap, 4), 0 <= gap <= CHANNEL_MAX, f"at most {CHANNEL_MAX} um")
            widths.append(gap)
        else:
            report.figure(f"ilu_top.hub_column.{label}", round(gap, 4))
    if len(widths) != 2:
        report.fail(f"{len(widths)} plain channels found, 2 expected")


def pll_metal(report, layout, sizes):
    """No metal over the PLL but its own pins' wiring; other nets in its halo are printed."""
    pll = [location for name, master, location in layout.components if master == "core_pll"]
    if len(pll) != 1 or pll[0] is None:
        report.fail(f"top holds {len(pll)} placed PLLs, 1 expected")
        return
    x, y, orient = pll[0]
    if orient != "N":
        report.fail(f"PLL in {orient}; the check expects R0, pins east")
        return
    width, height = sizes["core_pll"]
    x0, y0 = x / layout.dbu, y / layout.dbu
    body = (x0, y0, x0 + width, y0 + height)
    halo = (max(0.0, x0 - PLL_HALO), y0 - PLL_HALO, x0 + width + PLL_HALO, y0 + height + PLL_HALO)

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    # The PLL's own nets may cross the halo on its east side, between the
    # body and the halo's east edge, over the height of the body.
    east_side = (body[2], body[1], halo[2], body[3])
    over = set()
    in_halo = set()
    strays = set()
    shapes = 0
    try:
        for net, own, special, layer, box in layout.wires():
            shapes += 1
            if overlaps(box, body) and not (own and box[0] >= body[2] - PLL_PIN_DEPTH):
                over.add(f"{net} {layer}")
            elif overlaps(box, halo):
                in_halo.add(net)
                inside_east = (box[0] >= east_side[0] - PLL_PIN_DEPTH and box[1] >= east_side[1]
                               and box[3] <= east_side[3])
                if not special and not (own and inside_east):
                    strays.add(f"{net} {layer}")
    except ValueError as error:
        report.fail(f"ilu_top: {error}")
        return
    if shapes == 0:
        report.fail("ilu_top: no routed shapes read")
        return
    report.figure("ilu_top.shapes_over_pll", len(over), not over,
                  f"no metal over the PLL but its own pins' wiring: {', '.join(sorted(over)[:5])}")
    # Requirements (Floorplan) keep the halo free of cells, and the top's
    # abstract blocks it for the chip: no signal wire but the PLL's own pin
    # wiring on its east side may lie there. Supply straps may cross it.
    report.figure("ilu_top.signal_shapes_in_pll_halo", len(strays), not strays,
                  f"no signal wire in the PLL halo but the PLL's own on its east side: {', '.join(sorted(strays)[:5])}")
    report.figure("ilu_top.nets_in_pll_halo", len(in_halo))
    for net in sorted(in_halo):
        print(f"NET IN PLL HALO {net}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "PLACED_DEF"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    sizes, site_height = read_sizes(arguments.lef)
    if site_height is None:
        report.fail("no site height in the LEF files")
        return 1
    per_level = {}
    cell_counts = {}
    top = None
    for level, def_path, placed_path in arguments.level:
        for path in (def_path, placed_path):
            if not Path(path).is_file():
                report.fail(f"{level}: {path} is missing")
        if not (Path(def_path).is_file() and Path(placed_path).is_file()):
            continue
        try:
            layout = Layout(def_path)
            placed = Layout(placed_path) if placed_path != def_path else layout
        except ValueError as error:
            report.fail(f"{level}: {error}")
            continue
        print(f"{level}: figures from {def_path}, utilization from {placed_path}")
        per_level[level] = level_figures(report, level, layout, placed, sizes, site_height)
        cell_counts[level] = sum(1 for _, m, _ in layout.components
                                 if re.search(r"_ASAP7_75t_(R|L|SL)$", m) and not PHYSICAL.match(m))
        for master, count in sorted(per_level[level].items()):
            report.figure(f"{level}.{master}", count)
        expected = SRAMS.get(level, {})
        if per_level[level] != expected:
            report.fail(f"{level}: SRAMs {per_level[level]}, expected {expected}")
        if level == "ilu_top":
            top = layout
            channels(report, layout, sizes)
            pll_metal(report, layout, sizes)
            width, height = layout.die
            ratio = max(width, height) / min(width, height)
            report.figure("ilu_top.die_width_um", width)
            report.figure("ilu_top.die_height_um", height)
            report.figure("ilu_top.aspect_ratio", ratio, ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1],
                          f"about 4:1, taken as {ASPECT_RATIO[0]}:1 to {ASPECT_RATIO[1]}:1")

    # SRAMs and cells over the block, each partition counted for every instance of it.
    if top is not None and "ilu_lane" in per_level and "ilu_dispatch" in per_level:
        total = sum(per_level["ilu_top"].values())
        cells = cell_counts["ilu_top"]
        for name, master, _ in top.components:
            if master in ("ilu_lane", "ilu_dispatch"):
                total += sum(per_level[master].values())
                cells += cell_counts[master]
        report.figure("block.standard_cells", cells)
        report.figure("block.srams", total, total == SRAM_TOTAL, f"exactly {SRAM_TOTAL}")
    else:
        report.fail("block SRAM count needs the top and both partitions")

    print("DESIGN FIGURES PASS" if report.failures == 0 else f"DESIGN FIGURES FAIL {report.failures}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
