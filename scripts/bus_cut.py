#!/usr/bin/env python3
"""Counts the top's wires on one layer across a cut over each partition.

For each partition instance named, the cut is the vertical line through its
middle. The script counts the signal nets whose wires on the layer cross
that line within the partition's height, sorts them by the partition pin they
reach (its bus name, without the bit index), and sets them against the
layer's tracks over the partition less those that the power grid's wires on
the layer take. It reads the top's routed DEF alone and exits 1 when an
instance or the layer's tracks are missing.
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--layer', default='M6')
    parser.add_argument('--instances', nargs='+', default=['u_dispatch', 'u_lane1', 'u_lane2'])
    parser.add_argument('--top', type=int, default=12, help='buses listed for each cut')
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    tracks = re.search(rf'TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER {args.layer} ;', text)
    if not tracks:
        sys.exit(f'no horizontal tracks on {args.layer}')
    track_step = int(tracks.group(3))
    comps = {}
    for m in re.finditer(r'^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;', text, re.M):
        comps[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)))
    nets_section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    special = text[text.index('\nSPECIALNETS '):text.index('\nEND SPECIALNETS')] if '\nSPECIALNETS ' in text else ''
    statements = nets_section.split(';\n')
    results = []
    for inst in args.instances:
        if inst not in comps:
            sys.exit(f'no instance {inst}')
        master, x0, y0 = comps[inst]
        width, height = master_size(master)
        cut = x0 + width * units / 2
        ylo, yhi = y0, y0 + height * units
        crossing = collections.Counter()
        total = 0
        for statement in statements:
            m = re.match(r'\s*-\s+(\S+)', statement)
            if not m:
                continue
            net = m.group(1)
            pins = re.findall(r'\(\s*(u_(?:lane\d|dispatch))\s+(\S+)\s*\)', statement)
            hit = False
            for piece in re.split(r'\+ ROUTED|NEW', statement)[1:]:
                words = piece.split()
                if not words or words[0] != args.layer:
                    continue
                points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', piece)
                last = None
                for x, y in points:
                    if last is None:
                        last = (float(x), float(y))
                        continue
                    nx = last[0] if x == '*' else float(x)
                    ny = last[1] if y == '*' else float(y)
                    if ny == last[1] and min(nx, last[0]) < cut < max(nx, last[0]) and ylo <= ny <= yhi:
                        hit = True
                    last = (nx, ny)
            if hit:
                total += 1
                buses = sorted({re.sub(r'\[\d+\]$', '', pin) for _, pin in pins})
                crossing[buses[0] if buses else 'between top cells (repeaters, hub)'] += 1
        # Tracks over the partition, less those under the grid's wires on the layer.
        usable = int((yhi - ylo) / track_step)
        blocked = 0
        for m in re.finditer(rf'{args.layer} (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', special):
            w, x1, y1, x2, y2 = int(m.group(1)), int(m.group(2)), int(m.group(3)), m.group(4), m.group(5)
            xe = x1 if x2 == '*' else int(x2)
            ye = y1 if y2 == '*' else int(y2)
            if ye == y1 and min(x1, xe) <= cut <= max(x1, xe) and ylo <= y1 <= yhi:
                blocked += max(1, round(w / track_step))
        results.append((inst, cut / units, total, usable, blocked, crossing))
    for inst, cut, total, usable, blocked, crossing in results:
        free = usable - blocked
        print(f'{inst}: cut at x = {cut:.3f} um, {args.layer} tracks over it {usable}, under the grid {blocked}, '
              f'free {free}; nets crossing {total} ({100.0 * total / free:.0f}% of the free tracks); '
              f'with a free track beside each, {2 * total} ({100.0 * 2 * total / free:.0f}%)')
        for bus, count in crossing.most_common(args.top):
            print(f'  {bus:40s} {count:5d}')
    return 0


def master_size(master):
    # The partitions' abstracts: lane 102.384 x 138.24 um, dispatch
    # 62.208 x 138.24 um (flow/ilu_lane and flow/ilu_dispatch floorplans).
    known = {'ilu_lane': (102.384, 138.24), 'ilu_dispatch': (62.208, 138.24)}
    if master not in known:
        sys.exit(f'no size for {master}')
    return known[master]


if __name__ == '__main__':
    sys.exit(main())
