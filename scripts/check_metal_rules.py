"""Metal rules over the whole die, coded from the ASAP7 design rule manual.

Two groups of the manual's rules are checked on every shape of a level's GDS,
hierarchy included:

- widths (section 3.14, M4-M5, and 3.16, M6-M7, rule W.3): a wire's width
  across its routing direction may not be an even multiple of the layer's
  minimum width, up to the largest width (W.2). M4 and M6 run horizontally
  and M5 and M7 vertically, so the width is the vertical extent on M4 and M6
  and the horizontal extent on M5 and M7.
- gaps at short edges (section 3.12, M1-M3, rules S.1 to S.6): the spacing
  that two facing edges need follows their lengths. Both over 36 nm: 18 nm
  (S.1). One of 36 nm or less against one over 36 nm: 25 nm (S.2). Both of
  24 to 36 nm: 27 nm (S.3). Both under 24 nm: 31 nm (S.4). One of 24 to 36 nm
  against one under 24 nm: 31 nm (S.5). Corner to corner: 20 nm (S.6).

M1 is checked only where it lies outside the leaf cells (the kit's cells and
the SRAMs): inside a cell and between abutting cells it is the kit's drawing. M2 and M3 are checked
everywhere.

The report lists, for each rule, the number of markers, the widths found or
the smallest gap (searched 5 nm beyond the rule's gap, except on S.1, whose
18 nm is the gap of every two neighbouring wires), and up to 20 places. The exit code is 1 if any rule has a
marker, and 2 if the check cannot run (a missing file, no shapes on a layer
that every level has, or an error).

    python3 scripts/check_metal_rules.py --gds build/ilu_top/final.gds --top-layer M7 --report R.txt
"""
import argparse
import sys

import klayout.db as db

# GDS layers of the platform's layer map.
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
# Minimum and largest widths (W.1, W.2) and the axis that the width is measured along.
WIDTHS = {"M4": (24, 480, "y"), "M5": (24, 480, "x"), "M6": (32, 640, "y"), "M7": (32, 640, "x")}
# Edge length classes of section 3.12, in nm: short (< 24), middle (24 to 36), long (> 36).
SHORT_MAX = 24
MIDDLE_MAX = 36
GAPS = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31, "S.6": 20}
MEASURE_BEYOND = 5
PLACES = 20


class CannotRun(Exception):
    pass


def nm(layout, value):
    """A length in nm as database units."""
    return int(round(value / (layout.dbu * 1000.0)))


def leaf_cells(layout, top):
    """The cells below the top that hold no other cell: the kit's cells and the SRAMs."""
    return {index for index in top.called_cells() if layout.cell(index).child_cells() == 0}


def region(layout, top, dss, name, skip_cells=()):
    info = layout.find_layer(*LAYERS[name])
    if info is None:
        return None
    shapes = top.begin_shapes_rec(info)
    if skip_cells:
        shapes.unselect_cells(list(skip_cells))
    result = db.Region(shapes, dss) if dss is not None else db.Region(shapes)
    result.merge()
    return result


def places(layout, pairs):
    """Gap (nm) and centre (um) of each edge pair, smallest gap first."""
    scale = layout.dbu * 1000.0
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        gap = pair.distance() * scale
        found.append((gap, box.center().x * layout.dbu, box.center().y * layout.dbu))
    found.sort()
    return found


def check_widths(layout, top, dss, report, failed, top_layer):
    for name, (minimum, largest, axis) in WIDTHS.items():
        metal = region(layout, top, dss, name)
        if metal is None or metal.is_empty():
            if name <= top_layer:
                raise CannotRun(f"{name} {LAYERS[name]} holds no shape, though the level routes up to {top_layer}")
            report.append(f"{name}.W.3 not run: no shape on {name}, above the level's top layer {top_layer}")
            continue
        # The edges that close a wire across its width: horizontal ones when the
        # width is along x, vertical ones when it is along y.
        ends = metal.edges().with_angle(0, False) if axis == "x" else metal.edges().with_angle(90, False)
        # Only wires up to the largest width are judged; a wider shape breaks W.2.
        narrow = metal.width_check(nm(layout, largest) + 1, False, db.Region.Projection).polygons()
        ends = ends.inside_part(narrow.sized(1))
        markers = []
        for multiple in range(2, largest // minimum + 1, 2):
            length = nm(layout, multiple * minimum)
            for edge in ends.with_length(length, length + 1, False).each():
                markers.append((multiple * minimum, edge.bbox().center().x * layout.dbu,
                                edge.bbox().center().y * layout.dbu))
        rule = f"{name}.W.3"
        widths = sorted({each[0] for each in markers})
        report.append(f"{rule} {len(markers)} markers" + (f"; widths {widths} nm" if markers else ""))
        for width, x, y in sorted(markers, key=lambda each: (each[1], each[2]))[:PLACES]:
            report.append(f"  width {width} nm at ({x:.3f}, {y:.3f}) um")
        failed.extend([rule] * bool(markers))


def check_gaps(layout, top, dss, report, failed):
    skip = leaf_cells(layout, top)
    for name in ("M1", "M2", "M3"):
        metal = region(layout, top, dss, name, skip if name == "M1" else ())
        if metal is None:
            raise CannotRun(f"the GDS has no layer {name} {LAYERS[name]}")
        if metal.is_empty() and name != "M1":
            raise CannotRun(f"{name} is empty")
        edges = metal.edges()
        short = edges.with_length(0, nm(layout, SHORT_MAX), False)
        middle = edges.with_length(nm(layout, SHORT_MAX), nm(layout, MIDDLE_MAX) + 1, False)
        long = edges.with_length(nm(layout, MIDDLE_MAX) + 1, None, False)
        # Facing edges are those that overlap where projected on each other
        # (edges in one line, end to end, don't face).
        def space(these, gap):
            return these.space_check(nm(layout, gap), False, db.Edges.Projection, None, 1, None)

        def separation(these, others, gap):
            return these.separation_check(others, nm(layout, gap), False, db.Edges.Projection, None, 1, None)

        # Each rule but S.1 is searched 5 nm beyond its gap, so that the
        # report gives the smallest gap that the layout has, legal or not.
        # Side by side at 18 nm is every pair of neighbouring wires, so S.1
        # is searched at its gap alone.
        reach = {rule: GAPS[rule] + (0 if rule == "S.1" else MEASURE_BEYOND) for rule in GAPS}
        checks = {
            "S.1": space(long, reach["S.1"]),
            "S.2": separation(short + middle, long, reach["S.2"]),
            "S.3": space(middle, reach["S.3"]),
            "S.4": space(short, reach["S.4"]),
            "S.5": separation(middle, short, reach["S.5"]),
            # Corner to corner: edges that don't overlap where projected on each other.
            "S.6": metal.space_check(nm(layout, reach["S.6"]), False, db.Region.Euclidian, None, None, 1),
        }
        for rule, pairs in checks.items():
            measured = places(layout, pairs)
            found = [each for each in measured if each[0] < GAPS[rule] - 0.01]
            label = f"{name}.{rule}"
            if measured:
                smallest = f"; smallest gap {measured[0][0]:.1f} nm against {GAPS[rule]} nm"
            elif rule == "S.1":
                smallest = ""
            else:
                smallest = f"; no gap under {reach[rule]} nm"
            report.append(f"{label} {len(found)} markers{smallest}")
            for gap, x, y in found[:PLACES]:
                report.append(f"  gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um")
            failed.extend([label] * bool(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", required=True, choices=sorted(LAYERS),
                        help="the level's top routing layer: every layer up to it must hold shapes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="flat regions, for small layouts")
    args = parser.parse_args()
    report = [f"metal rules over the whole die of {args.gds}"]
    failed = []
    try:
        layout = db.Layout()
        layout.read(args.gds)
        if layout.top_cells() == [] or len(layout.top_cells()) != 1:
            raise CannotRun("the GDS needs exactly one top cell")
        top = layout.top_cell()
        dss = None
        if not args.flat:
            dss = db.DeepShapeStore()
            dss.threads = args.threads
        check_widths(layout, top, dss, report, failed, args.top_layer)
        check_gaps(layout, top, dss, report, failed)
    except (CannotRun, RuntimeError, OSError) as error:
        report.append(f"ERROR: {error}")
        open(args.report, "w").write("\n".join(report) + "\n")
        print("\n".join(report))
        return 2
    verdict = f"FAIL: {len(failed)} rules with markers: {' '.join(failed)}" if failed else "PASS: no marker"
    report.append(verdict)
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
