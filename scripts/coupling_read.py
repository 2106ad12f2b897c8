#!/usr/bin/env python3
"""Sorts a level's reading under the router's coupling model by class.

Reads the files that the layout tool's reading session writes
(LEVEL_ends.tsv, LEVEL_paths.tsv, and its log) and the level's routed DEF, and
prints, for each class of failing end: the ends that fail setup and hold, the
worst slack under the model and with coupling off, the coupling push
(the difference) against the path's delay, the metal of the nets on those
paths by layer, and the neighbour classes that couple most to them, with the
share whose timing window meets the victim's. It then lists the repairs'
noise messages with the cures on and off, and the nets the cures buffer, by
class. It exits 1 when an input is missing or a line does not parse.
"""
import argparse
import collections
import re
import sys


def path_class(level, end, start):
    """Class of a failing path, by its ends."""
    names = (end, start)
    if any(re.search(r'clk|clock', n) and not re.search(r'/(D|SI|SE)$', end) for n in (end,)):
        pass
    if level == 'ilu_top':
        part = [n for n in names if re.match(r'u_(lane\d|dispatch)/', n)]
        if any(re.search(r'/(rst_n|.*reset.*)$', n) for n in names):
            return 'resets'
        if part or any(n.startswith('u_hub') for n in names):
            return 'buses over the partitions'
        return 'other local logic'
    if any(re.search(r'u_ram/|u_rf/', n) for n in names):
        return 'pin channel (SRAM and register-file pins)' if level == 'ilu_lane' else 'SRAM pins'
    arith = ('u_mulsub.', 'u_merge.') if level == 'ilu_lane' else ('u_recip.',)
    if any(n.startswith(arith) for n in names):
        return 'arithmetic'
    if any('/' not in n and not n.startswith('u_') for n in names):
        return 'ports'
    return 'other local logic'


def net_class(level, name):
    if name.startswith('clknet') or re.search(r'clk', name):
        return 'clock'
    if re.search(r'rst|reset', name):
        return 'reset'
    if level == 'ilu_top':
        if re.search(r'u_hub|bcast|fetch|bank_req|bank_rsp|fin_', name):
            return 'bus'
        return 'top logic'
    if re.search(r'u_mulsub|u_merge|u_recip', name):
        return 'arithmetic'
    return 'logic'


def read_tsv(path):
    try:
        with open(path) as f:
            header = f.readline().rstrip('\n').split('\t')
            rows = []
            for number, line in enumerate(f, 2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != len(header):
                    sys.exit(f'{path}:{number}: {len(fields)} fields, {len(header)} expected')
                rows.append(dict(zip(header, fields)))
            return rows
    except OSError as error:
        sys.exit(f'cannot read {path}: {error}')


def def_lengths(path, wanted):
    """Metal length by layer of each wanted net, from a routed DEF."""
    lengths = collections.defaultdict(lambda: collections.Counter())
    units = 1000.0
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    try:
        f = open(path)
    except OSError as error:
        sys.exit(f'cannot read {path}: {error}')
    in_nets = False
    net = None
    statement = ''
    for line in f:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        if line.startswith('NETS '):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith('END NETS'):
            break
        statement += line
        if not line.rstrip().endswith(';'):
            continue
        text, statement = statement, ''
        m = re.match(r'\s*-\s+(\S+)', text)
        if not m:
            continue
        net = m.group(1).replace('\\', '')
        if net not in wanted:
            continue
        for piece in re.split(r'\+ ROUTED|NEW', text)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            last = None
            for x, y in point.findall(piece):
                if last is None:
                    last = (float(x), float(y))
                    continue
                nx = last[0] if x == '*' else float(x)
                ny = last[1] if y == '*' else float(y)
                lengths[net][layer] += (abs(nx - last[0]) + abs(ny - last[1])) / units
                last = (nx, ny)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args()
    level = args.level
    ends = read_tsv(f'{args.dir}/{level}_ends.tsv')
    paths = read_tsv(f'{args.dir}/{level}_paths.tsv')
    try:
        log = open(f'{args.dir}/{level}.log').read()
    except OSError as error:
        sys.exit(f'cannot read the log: {error}')
    m = re.search(r'^READ \S+ model setup (\S+) hold (\S+)$', log, re.M)
    if not m or 'READ ends' not in log or 'NOISE cures 0' not in log:
        sys.exit('the reading session did not finish')
    print(f'{level}: worst under the model, all scenes: setup {m.group(1)} ps, hold {m.group(2)} ps')

    # ENDS BY CLASS
    classes = collections.OrderedDict()
    for row in ends:
        key = (path_class(level, row['end'], row['start']), row['check'])
        model, plain = float(row['slack_model']), float(row['slack_no_coupling'])
        c = classes.setdefault(key, {'ends': 0, 'worst': 1e9, 'worst_plain': 1e9, 'push': []})
        c['ends'] += 1
        c['worst'] = min(c['worst'], model)
        c['worst_plain'] = min(c['worst_plain'], plain)
        c['push'].append(plain - model)

    # PATHS: delay and nets of each end's worst late path
    by_end = collections.OrderedDict()
    for row in paths:
        by_end.setdefault(row['end'], []).append(row)
    wanted = {row['net'].replace('\\', '') for row in paths}
    lengths = def_lengths(args.def_file, wanted)
    path_info = collections.defaultdict(lambda: {'delay': [], 'layers': collections.Counter(),
                                                  'nets': set(), 'neighbours': collections.Counter(),
                                                  'meeting': collections.Counter()})
    for end, rows in by_end.items():
        cls = path_class(level, end, rows[0]['start'])
        info = path_info[cls]
        seen = set()
        arrival = 0.0
        for row in rows:
            net = row['net'].replace('\\', '')
            if net not in seen:
                seen.add(net)
                if row['stage_delay'] != '-':
                    arrival += float(row['stage_delay'])
                info['nets'].add(net)
            if row['neighbour'] != '-':
                cc = float(row['neighbour_cc'])
                ncls = net_class(level, row['neighbour'])
                info['neighbours'][ncls] += cc
                early, late = row['neighbour_early'], row['neighbour_late']
                if early not in ('-', 'port'):
                    # Windows meet where the neighbour switches within 150 ps
                    # either side of the victim's stage.
                    if float(early) - 150 <= arrival <= float(late) + 150:
                        info['meeting'][ncls] += cc
        info['delay'].append(arrival)
    for cls, info in path_info.items():
        for net in info['nets']:
            info['layers'].update(lengths.get(net, {}))

    print()
    print(f'{"class":44s} {"check":5s} {"ends":>5s} {"model":>8s} {"no cpl":>8s} {"push med":>8s} {"push max":>8s}')
    for (cls, check), c in sorted(classes.items(), key=lambda item: (item[0][1] != 'max', item[1]['worst'])):
        push = sorted(c['push'])
        print(f'{cls:44s} {"setup" if check == "max" else "hold":5s} {c["ends"]:5d} {c["worst"]:8.1f} '
              f'{c["worst_plain"]:8.1f} {push[len(push) // 2]:8.1f} {push[-1]:8.1f}')
    print()
    print('Worst late path of each failing end (up to the reading\'s count), by class:')
    for cls, info in path_info.items():
        delays = sorted(info['delay'])
        pushes = sorted(c['push'] for (k, chk), c in classes.items() if k == cls and chk == 'max')
        push_list = sorted(p for (k, chk), c in classes.items() if k == cls and chk == 'max' for p in c['push'])
        med_push = push_list[len(push_list) // 2] if push_list else 0.0
        med_delay = delays[len(delays) // 2] if delays else 0.0
        share = 100.0 * med_push / med_delay if med_delay else 0.0
        layers = ', '.join(f'{layer} {length:.0f}' for layer, length in sorted(info['layers'].items()))
        total_cc = sum(info['neighbours'].values())
        neighbours = ', '.join(f'{k} {100.0 * v / total_cc:.0f}% ({100.0 * info["meeting"][k] / v:.0f}% meeting)'
                               for k, v in info['neighbours'].most_common() if total_cc > 0)
        print(f'  {cls}: {len(delays)} paths, median data delay {med_delay:.0f} ps, median push {med_push:.1f} ps '
              f'({share:.1f}% of the delay)')
        print(f'    metal of their {len(info["nets"])} nets, um: {layers}')
        print(f'    coupling by neighbour class: {neighbours}')

    # NOISE
    print()
    for cures in ('1', '0'):
        section = re.search(rf'^NOISE cures {cures}$(.*?)(?=^NOISE cures (?!{cures} )|\Z)', log, re.M | re.S)
        if not section:
            sys.exit(f'no noise section for cures {cures}')
        text = section.group(1)
        messages = re.findall(r'^\[(?:WARNING|INFO) (RSZ-\d+)\] (.*(?:neighbours|noise).*)$', text, re.M)
        new = re.findall(rf'^NOISE cures {cures} new (\S+) (\S+) on (\S+) (\S+)$', log, re.M)
        nets = {net: cls for _, _, net, cls in new}
        by_class = collections.Counter(nets.values())
        print(f'noise cures {"on" if cures == "1" else "off"}: {len(new)} cells the cures would add on {len(nets)} nets'
              + (f' ({", ".join(f"{k} {v}" for k, v in by_class.most_common())})' if new else ''))
        for code, message in messages:
            print(f'  {code} {message}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
