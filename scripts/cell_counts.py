#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
ANONYMOUS = re.compile(r"^_\d+_$")
HARD_BLOCKS = {"ilu_lane", "ilu_dispatch", "core_pll"}   # blocks that the top places, their pins count as ports
PARTITIONS = {"ilu_lane", "ilu_dispatch"}
HUB = "u_hub"

# Names that layout gives the cells it adds, with the stage that gives them.
# Tie cells are told by their master instead, because the split of a tie
# names each new cell after its load.
LAYOUT_KINDS = [
    ("port buffers", r"(input|output)\d+"),               # buffer_ports, 2_global_place
    ("port buffers", r"\w+port_buffer\d*"),               # ports without a buffer, 3_cts
    ("scan", r"scan_out_buffer_\d+|scan_lockup_\d+"),     # 2_scan_stitch
    ("clock tree", r"clkbuf_\w+"),                        # 3_cts, SRAM leaves included
    ("test-mode clock delay", r"test_clock_delay\d+"),    # 3_cts, ahead of the top's test-mode clock muxes
    ("hold buffers", r"hold\d+"),                         # hold repair, 3_repair onwards
    ("timing repeaters", r"rebuffer\d+"),                 # timing-driven placement and setup repair
    ("restructured logic", r"remap\d+"),                  # setup repair
    ("limit repeaters", r"(fanout|load_slew|max_length|wire)\d+"),   # slew, load, fanout and length repair
]
SCAN_PORTS = ("scan_en", "scan_mode")

# Registers and logic of the lane that stand behind its size. A group is a
# register name without its indices. Logic goes to a feature by the register
# groups in its fan-out cone (sinks) or in its fan-in cone (sources).
LANE_COLUMNS = {"u_rows.columns", "u_rows.hints"}
LANE_SECOND_FETCH = {"u_sched.in_flight", "u_sched.draining", "u_sched.header_in", "u_sched.fetch_left"}
LANE_FEATURES = [
    ("working-row column copies", dict(registers=LANE_COLUMNS, sinks_within=LANE_COLUMNS,
                                       sources_need=LANE_COLUMNS, sources_within=LANE_COLUMNS)),
    ("merge column select and window multiplexers",
     dict(sources_need={"u_rows.columns"}, sources_within={"u_rows.columns", "u_rows.select_copy", "u_merge.pointer"})),
    ("scheduler column select and pivot-row multiplexer",
     dict(sources_need={"u_rows.columns", "u_rows.hints"},
          sources_within={"u_rows.columns", "u_rows.hints", "u_rows.schedule_copy", "u_sched.slot"})),
    ("second-fetch credit and drain logic", dict(registers=LANE_SECOND_FETCH, sinks_within=LANE_SECOND_FETCH)),
    ("pivot-buffer words 8 to 15", dict(registers={"u_pivots.words_8_15"}, sinks_within={"u_pivots.words_8_15"})),
]
# Words 8 to 15 of the pivot buffer are a group of their own.
SPLIT_GROUPS = [(re.compile(r"^u_pivots\.(data|keep|first|last|fetched)\[([89]|1[0-5])\]"), "u_pivots.words_8_15")]


class Failure(Exception):
    pass


# LEF
def read_directions(paths):
    directions = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            pins = directions.setdefault(name, {})
            for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s.*?^\s*DIRECTION\s+(\w+)", body, re.S | re.M):
                pins[re.sub(r"\[\d+\]$", "", pin)] = direction
    return directions


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<bad>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}          # name: (master, {pin: [net, ...]})
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.vectors = {}
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        self.text = Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            if kind not in ("space", "comment"):
                value = match.group()
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.parse()
        self.connect(directions)

    def fail(self, offset, text):
        line = self.text.count("\n", 0, offset) + 1
        source = self.text.splitlines()[line - 1].strip()
        raise Failure(f"{self.path}:{line}: {text}: {source[:120]}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(token[2], f"expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        while self.peek()[1] != ";":
            self.take()
        self.take(value=";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                if self.peek()[0] != "end":
                    self.fail(self.peek()[2], "a second module")
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take(value="=")
                source = self.expression()
                self.take(value=";")
                if len(target) != len(source):
                    self.fail(offset, "assignment of unequal widths")
                for left, right in zip(target, source):
                    if left is not None:
                        self.aliases[left] = right
            elif kind == "name":
                self.instance()
            else:
                self.fail(offset, f"unexpected {value!r}")

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            self.take(value=":")
            low = int(self.take("number"))
            self.take(value="]")
            bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
        while True:
            name = self.take("name")
            if bits is not None:
                self.vectors[name] = bits
            nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if kind == "input":
                self.inputs.update(nets)
            elif kind == "output":
                self.outputs.update(nets)
            elif kind == "inout":
                self.inputs.update(nets)
                self.outputs.update(nets)
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(value=";")
            return

    def expression(self):
        kind, value, offset = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take(value="}")
                return nets
        if kind == "constant":
            self.take()
            width = int(value.split("'")[0])
            return [None] * width
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
                self.take(value="]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take(value="]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def instance(self):
        master = self.take("name")
        offset = self.peek()[2]
        name = self.take("name")
        if name in self.cells:
            self.fail(offset, f"instance {name} declared twice")
        pins = {}
        self.take(value="(")
        while self.peek()[1] != ")":
            self.take(value=".")
            pin = self.take("name")
            self.take(value="(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(value=")")
            if self.peek()[1] == ",":
                self.take()
        self.take(value=")")
        self.take(value=";")
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    # Drivers and loads of every net, with the pin directions from the LEF.
    def connect(self, directions):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_of = {}
        for port in self.outputs:
            self.port_of[self.resolve(port)] = port
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise Failure(f"{self.path}: no LEF for {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise Failure(f"{self.path}: {master} has no pin {pin} in its LEF ({name})")
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if direction in ("OUTPUT", "INOUT"):
                        self.drivers[net].append((name, pin))
                    if direction in ("INPUT", "INOUT"):
                        self.loads[net].append((name, pin))


# CELL CLASSES
def is_standard(master):
    return bool(STANDARD.search(master)) and not PHYSICAL.match(master)


def is_endpoint(master):
    return not STANDARD.search(master) or bool(SEQUENTIAL.match(master))


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "own"


def group_of(name):
    for pattern, group in SPLIT_GROUPS:
        if pattern.match(name):
            return group
    return re.sub(r"\[\d+\]", "", name.split("$", 1)[0])


def layout_kind(name, master):
    if TIE.match(master):
        return "tie cells"
    for kind, pattern in LAYOUT_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return "other"


# CONES
# Each combinational cell gets the register groups in its fan-out cone
# (sinks) and in its fan-in cone (sources), as bit masks over the groups.
class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.bits = {}
        cells = netlist.cells
        self.logic = [name for name, (master, _) in cells.items() if is_standard(master) and not is_endpoint(master)]
        self.sinks = self.walk(self.fanout)
        self.sources = self.walk(self.fanin)

    def bit(self, group):
        if group not in self.bits:
            self.bits[group] = 1 << len(self.bits)
        return self.bits[group]

    def endpoint_group(self, name):
        master = self.netlist.cells[name][0]
        return "port" if master in HARD_BLOCKS else group_of(name)

    def fanout(self, name):
        mask = 0
        following = []
        for pin, nets in self.netlist.cells[name][1].items():
            for net in nets:
                if net is None:
                    continue
                net = self.netlist.resolve(net)
                if (name, pin) not in self.netlist.drivers.get(net, []):
                    continue
                if net in self.netlist.port_of:
                    mask |= self.bit("port")
                for load, _ in self.netlist.loads.get(net, []):
                    if is_endpoint(self.netlist.cells[load][0]):
                        mask |= self.bit(self.endpoint_group(load))
                    else:
                        following.append(load)
        return mask, following

    def fanin(self, name):
        mask = 0
        following = []
        for pin, nets in self.netlist.cells[name][1].items():
            for net in nets:
                if net is None:
                    continue
                net = self.netlist.resolve(net)
                if (name, pin) not in self.netlist.loads.get(net, []):
                    continue
                if net in self.netlist.inputs:
                    mask |= self.bit("port")
                for driver, _ in self.netlist.drivers.get(net, []):
                    if is_endpoint(self.netlist.cells[driver][0]):
                        mask |= self.bit(self.endpoint_group(driver))
                    else:
                        following.append(driver)
        return mask, following

    # Depth-first over the logic, each cell once. A combinational loop fails.
    def walk(self, step):
        done = {}
        for start in self.logic:
            if start in done:
                continue
            stack = [(start, None)]
            open_cells = set()
            while stack:
                name, state = stack.pop()
                if state is None:
                    if name in done:
                        continue
                    if name in open_cells:
                        raise Failure(f"{self.netlist.path}: combinational loop through {name}")
                    open_cells.add(name)
                    mask, following = step(name)
                    stack.append((name, (mask, following)))
                    stack.extend((cell, None) for cell in following if cell not in done)
                else:
                    mask, following = state
                    for cell in following:
                        mask |= done[cell]
                    done[name] = mask
                    open_cells.discard(name)
        return done

    def groups(self, mask):
        return {group for group, bit in self.bits.items() if mask & bit}

    def mask(self, groups):
        return sum(self.bits.get(group, 0) for group in set(groups))


# ATTRIBUTION
# A named cell belongs to the unit in its name. Unnamed logic belongs to the
# unit of the registers in its fan-out cone: one unit gives that unit, several
# give "shared", output ports and block pins alone give "ports", and a cell
# that loads nothing is "unloaded".
def attribute(netlist, cones):
    units = {}
    for name, (master, _) in netlist.cells.items():
        if not is_standard(master):
            continue
        if not ANONYMOUS.match(name):
            units[name] = unit_of(name)
            continue
        groups = cones.groups(cones.sinks[name])
        reached = {unit_of(group) for group in groups if group != "port"}
        if len(reached) == 1:
            units[name] = reached.pop()
        elif reached:
            units[name] = "shared"
        elif groups:
            units[name] = "ports"
        else:
            units[name] = "unloaded"
    return units


def lane_features(netlist, cones):
    counts = Counter()
    for name, (master, _) in netlist.cells.items():
        if not is_standard(master):
            continue
        for feature, rule in LANE_FEATURES:
            if is_endpoint(master):
                if group_of(name) in rule.get("registers", ()):
                    counts[feature, "registers"] += 1
                    break
                continue
            sinks = cones.sinks[name]
            sources = cones.sources[name]
            if "sinks_within" in rule and sinks and not sinks & ~cones.mask(rule["sinks_within"]):
                counts[feature, "logic"] += 1
                break
            if ("sources_need" in rule and sources & cones.mask(rule["sources_need"])
                    and not sources & ~cones.mask(rule["sources_within"])):
                counts[feature, "logic"] += 1
                break
    return counts


# The root of a cell that layout added: back from its first input through
# buffers and inverters, to the first other driver, an input port or a block
# pin. Synthesis puts an inverter behind many QN outputs, so the walk goes on
# through those too and ends at the register. It is given as a unit and as
# a register group, block pin or port.
def layout_root(netlist, name, added, units):
    for _ in range(256):
        master, pins = netlist.cells[name]
        inputs = [netlist.resolve(net) for pin, nets in sorted(pins.items()) for net in nets
                  if net is not None and (name, pin) in netlist.loads.get(netlist.resolve(net), [])]
        if not inputs:
            return "none", "none"
        net = inputs[0]
        if net in netlist.inputs:
            return "ports", "port " + re.sub(r"\[\d+\]$", "", net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return ("undriven", "undriven") if not drivers else ("multiple drivers", "multiple drivers")
        driver, pin = drivers[0]
        driver_master = netlist.cells[driver][0]
        if driver_master in HARD_BLOCKS:
            return driver, f"{driver}.{pin}"
        if REPEATER.match(driver_master) and (driver in added or ANONYMOUS.match(driver)):
            name = driver
            continue
        if driver in added:
            kind = f"added {layout_kind(driver, driver_master)}"
            return kind, kind
        unit = units.get(driver, "own")
        return unit, (f"{unit} logic" if ANONYMOUS.match(driver) else group_of(driver))
    raise Failure(f"{netlist.path}: no root for {name} within 256 cells")


# The ends of a repeater: forward through the cells that layout added (the
# restructured logic too) and the buffers and inverters that synthesis left
# unnamed, to the first other loads. Each end is a partition pin, a unit's
# cell or a port.
def layout_ends(netlist, name, added, units):
    ends = set()
    stack = [name]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for pin, nets in netlist.cells[cell][1].items():
            for net in nets:
                if net is None:
                    continue
                net = netlist.resolve(net)
                if (cell, pin) not in netlist.drivers.get(net, []):
                    continue
                if net in netlist.port_of:
                    ends.add("port")
                for load, _ in netlist.loads.get(net, []):
                    master = netlist.cells[load][0]
                    if master in PARTITIONS:
                        ends.add("partition")
                    elif load in added or (REPEATER.match(master) and ANONYMOUS.match(load)):
                        stack.append(load)
                    elif load in units:
                        ends.add(units[load])
                    else:
                        ends.add("macro")
    return ends


# A repeater is on the crossbar or the broadcast when its chain joins the
# hub and a partition pin, in either direction.
def between_hub_and_partitions(netlist, root, ends):
    from_partition = root in netlist.cells and netlist.cells[root][0] in PARTITIONS
    return (root == HUB and "partition" in ends) or (from_partition and HUB in ends)


# DEF
def def_components(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    names = {}
    inside = False
    declared = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if declared is None or len(names) != declared:
        raise Failure(f"{path}: {len(names)} components read, {declared} declared")
    return names


# REPORT
def table(title, rows, header):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                               for i, (value, width) in enumerate(zip(row, widths))))


def level_counts(level, synth_path, final_path, stages, directions):
    synth = Netlist(synth_path, directions)
    final = Netlist(final_path, directions)
    print(f"\n=== {level}: synthesized {synth_path}, placed {final_path}")

    synth_cells = {name for name, (master, _) in synth.cells.items() if is_standard(master)}
    final_cells = {name for name, (master, _) in final.cells.items() if is_standard(master)}
    cones = Cones(synth)
    units = attribute(synth, cones)

    # Per unit, synthesized and placed
    kept = synth_cells & final_cells
    removed = synth_cells - final_cells
    added = final_cells - synth_cells
    rows = []
    per_unit = defaultdict(Counter)
    for name in synth_cells:
        column = "registers" if is_endpoint(synth.cells[name][0]) else "logic"
        per_unit[units[name]][column] += 1
        per_unit[units[name]]["placed" if name in kept else "removed"] += 1
    for unit in sorted(per_unit, key=lambda u: -(per_unit[u]["registers"] + per_unit[u]["logic"])):
        counts = per_unit[unit]
        rows.append((unit, counts["registers"], counts["logic"], counts["registers"] + counts["logic"],
                     counts["removed"], counts["placed"]))
        print(f"COUNT {level}.unit.{unit} synthesized {counts['registers'] + counts['logic']} placed {counts['placed']}")
    table(f"{level}: synthesized cells by unit, and those still placed", rows,
          ("unit", "registers", "logic", "synthesized", "removed", "placed"))

    # Units that the shared logic reaches
    reach = Counter()
    for name in synth_cells:
        if units[name] == "shared":
            groups = cones.groups(cones.sinks[name])
            reach[" ".join(sorted({unit_of(group) if group != "port" else "ports" for group in groups}))] += 1
    if reach:
        table(f"{level}: shared logic by the units that its fan-out reaches (first 8)",
              [(text, count) for text, count in reach.most_common(8)], ("units", "cells"))

    # Layout-added cells by kind, stage and root
    stage_of = {}
    for stage, path in stages:
        components = def_components(path)
        for name, master in components.items():
            if is_standard(master) and name not in stage_of:
                stage_of[name] = stage
        if stage == "final":
            in_def = {name for name, master in components.items() if is_standard(master)}
            if in_def != final_cells:
                raise Failure(f"{level}: {path} and {final_path} hold different cells "
                              f"({len(in_def - final_cells)} and {len(final_cells - in_def)} of their own)")
    kinds = Counter()
    by_stage = defaultdict(Counter)
    by_root = defaultdict(Counter)
    repeater_roots = Counter()
    crossbar_roots = Counter()
    others = []
    for name in sorted(added):
        master = final.cells[name][0]
        kind = layout_kind(name, master)
        root, detail = layout_root(final, name, added, units)
        if kind in ("limit repeaters", "timing repeaters") and detail in (f"port {p}" for p in SCAN_PORTS):
            kind = "scan control tree"
        if kind in ("limit repeaters", "timing repeaters"):
            repeater_roots[re.sub(r"^(u_lane)\d\.", r"\1*.", detail)] += 1
            if between_hub_and_partitions(final, root, layout_ends(final, name, added, units)):
                crossbar_roots[re.sub(r"^(u_lane)\d\.", r"\1*.", detail)] += 1
        if kind == "other":
            others.append(f"{name} ({master})")
        kinds[kind] += 1
        by_stage[kind][stage_of.get(name, "-")] += 1
        by_root[kind][root] += 1
    rows = []
    for kind, count in kinds.most_common():
        stages_text = ", ".join(f"{stage} {number}" for stage, number in sorted(by_stage[kind].items()))
        roots_text = ", ".join(f"{root} {number}" for root, number in by_root[kind].most_common(6))
        rest = sum(by_root[kind].values()) - sum(number for _, number in by_root[kind].most_common(6))
        if rest:
            roots_text += f", rest {rest}"
        rows.append((kind, count, stages_text, roots_text))
        print(f"COUNT {level}.added.{kind.replace(' ', '_')} {count}")
    table(f"{level}: cells that layout added, by kind, first stage and root driver", rows,
          ("kind", "cells", "first stage", "root driver"))
    rows = [(detail, count) for detail, count in repeater_roots.most_common(16)]
    rows.append(("rest", sum(repeater_roots.values()) - sum(count for _, count in rows)))
    table(f"{level}: limit and timing repeaters by the register group, block pin or port that drives them",
          rows, ("root", "cells"))
    if crossbar_roots:
        rows = [(detail, count) for detail, count in crossbar_roots.most_common(12)]
        rows.append(("rest", sum(crossbar_roots.values()) - sum(count for _, count in rows)))
        rows.append(("total", sum(crossbar_roots.values())))
        table(f"{level}: crossbar and broadcast repeaters, between the hub and the partitions' pins, by root",
              rows, ("root", "cells"))
        print(f"COUNT {level}.added.crossbar_and_broadcast_repeaters {sum(crossbar_roots.values())}")
    if others:
        print(f"\n{level}: {len(others)} added cells of no known kind:")
        for text in others:
            print(f"  other {text}")

    print(f"\nCOUNT {level}.synthesized {len(synth_cells)}")
    print(f"COUNT {level}.removed {len(removed)}")
    print(f"COUNT {level}.added {len(added)}")
    print(f"COUNT {level}.placed {len(final_cells)}")
    resized = sum(1 for name in kept if synth.cells[name][0] != final.cells[name][0])
    print(f"COUNT {level}.resized_or_swapped {resized}")

    if level == "ilu_lane":
        features = lane_features(synth, cones)
        rows = []
        for feature, _ in LANE_FEATURES:
            registers, logic = features[feature, "registers"], features[feature, "logic"]
            rows.append((feature, registers, logic, registers + logic))
            print(f"COUNT {level}.feature.{feature.replace(' ', '_')} {registers + logic}")
        table(f"{level}: synthesized cells of the size features", rows, ("feature", "registers", "logic", "cells"))
    return len(synth_cells), len(final_cells), len(others)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "SYNTH_V", "FINAL_V"), required=True)
    parser.add_argument("--stages", action="append", nargs="+", default=[], metavar="LEVEL STAGE=DEF",
                        help="stage DEFs of a level in flow order, the last being final=final.def")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    stages = {}
    for entry in arguments.stages:
        stages[entry[0]] = [tuple(item.split("=", 1)) for item in entry[1:]]
        if any(len(pair) != 2 for pair in stages[entry[0]]):
            print(f"CELL COUNTS FAIL: --stages {entry[0]} takes STAGE=DEF pairs")
            return 1
    try:
        directions = read_directions(arguments.lef)
        totals = []
        for level, synth_path, final_path in arguments.level:
            totals.append((level,) + level_counts(level, synth_path, final_path, stages.get(level, []), directions))
    except Failure as error:
        print(f"CELL COUNTS FAIL: {error}")
        return 1

    table("Levels", [(level, synthesized, placed, others) for level, synthesized, placed, others in totals],
          ("level", "synthesized", "placed", "other"))
    others = sum(row[3] for row in totals)
    print("CELL COUNTS PASS" if others == 0 else f"CELL COUNTS PASS, {others} added cells of no known kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
