#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PORT = {"ilu_lane": "clk", "ilu_dispatch": "clk", "ilu_top": "scan_clk"}
FREE_CLOCKS = {"ilu_top": ["ref_clk", "ring_clk"]}
RESETS = {"ilu_lane": ["rst_n"], "ilu_dispatch": ["rst_n"], "ilu_top": ["rst_n", "ring_rst_n"]}
SHIFT_MARGIN = 200


class TraceError(Exception):
    pass


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        current = None
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("endmodule"):
                current = None
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            if statement.startswith("module "):
                name = clean(statement.split()[1].split("(")[0])
                current = Module(name)
                modules[name] = current
                continue
            if current is None:
                continue
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if match:
                direction = match.group(1)
                for port in match.group(5).split(","):
                    port = clean(port)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        current.ports[port] = (direction, high, low)
                    else:
                        current.ports[port] = (direction, None, None)
                continue
            if statement.startswith(("wire ", "wire\t", "reg ", "supply")):
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                left, right = clean(match.group(1)), clean(match.group(2))
                if not right.startswith("1'b"):
                    current.aliases[left] = right
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match:
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", match.group(3)):
                    pins[pin] = split_concat(value) if value.strip() else []
                current.instances.append((match.group(1), clean(match.group(2)), pins))
    return modules


def port_bits(module, port):
    direction, high, low = module.ports[port]
    if high is None:
        return [port]
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


# TRACE
class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    bits = port_bits(child, pin) if pin in child.ports else []
                    direction = child.ports.get(pin, ("input",))[0]
                    for bit, net in zip(bits, nets):
                        net = module.net(net)
                        if direction == "input":
                            self.loads.setdefault(net, []).append((cell, name, bit, pins))
                        else:
                            self.outputs[(name, bit)] = net
                elif pin not in OUTPUT_PINS and nets:
                    self.loads.setdefault(module.net(nets[0]), []).append((cell, name, pin, pins))
        self.port_nets = {}
        for port, (direction, _, _) in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.port_nets.setdefault(module.net(bit), []).append(bit)

    def next_hop(self, net):
        # Buffers, inverters and lockup latches are passed through, and
        # exactly one chain stage must lie behind them.
        found = []
        seen = set()
        queue = [(self.module.net(net), 0, [])]
        while queue:
            current, inversions, path = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in self.port_nets.get(current, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversions, path))
            for cell, name, pin, pins in self.loads.get(current, []):
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (cell, name, pin), inversions, path))
                    continue
                if re.match(r"SDF[HL]x", cell) and pin == "SI":
                    found.append(("flop", (cell, name, pins), inversions, path))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    queue.append((self.module.net(pins["Y"][0]), inversions, path + [(cell, name)]))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    queue.append((self.module.net(pins["Y"][0]), inversions + 1, path + [(cell, name)]))
                elif re.match(r"D[HL]Lx", cell) and pin == "D":
                    queue.append((self.module.net(pins["Q"][0]), inversions, path + [(cell, name)]))
        if len(found) != 1:
            where = ", ".join(f"{kind} {item if kind != 'flop' else item[1]}" for kind, item, _, _ in found)
            raise TraceError(f"net {net} reaches {len(found)} chain stages ({where or 'none'})")
        return found[0]

    def trace(self, chain, traces):
        elements = []
        visited = []
        net = f"scan_in[{chain}]"
        for _ in range(100000):
            kind, item, inversions, path = self.next_hop(net)
            for cell, name in path:
                if re.match(r"D[HL]Lx", cell):
                    elements.append(("latch_low" if cell.startswith("DLL") else "latch_high", name))
            if inversions:
                elements.append(("invert", inversions))
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} leaves on {item}")
                return elements, visited
            if kind == "flop":
                cell, name, pins = item
                elements.append(("flop_pos" if cell.startswith("SDFH") else "flop_neg", name))
                visited.append(name)
                net = pins["QN"][0] if pins.get("QN") else None
                if net is None:
                    raise TraceError(f"flop {name} has no QN net")
                continue
            cell, name, pin = item
            inner = int(pin[len("scan_in["):-1])
            if cell not in traces:
                raise TraceError(f"no netlist traced for {cell}")
            if inner not in traces[cell]:
                raise TraceError(f"{name}/{pin} is not a chain of {cell}")
            elements.append(("block", name, cell, inner))
            net = self.outputs.get((name, f"scan_out[{inner}]"))
            if net is None:
                raise TraceError(f"{name}/scan_out[{inner}] is not connected")
        raise TraceError(f"chain {chain} does not end")


def expand(elements, traces):
    flat = []
    for element in elements:
        if element[0] == "block":
            flat.extend(expand(traces[element[2]][element[3]]["elements"], traces))
        else:
            flat.append(element)
    return flat


def summarize(elements, traces):
    """Count flops and inversions, and the shift latency in scan_clk cycles.

    Time runs in half cycles, even numbers being rising edges. A bit driven
    after rising edge t comes out behind the last element at half cycle h,
    and the testbench, sampling before each rising edge, sees it in sample
    t + h // 2.
    """
    flat = expand(elements, traces)
    half = 0
    flops = 0
    negative = 0
    latches = 0
    inversions = 0
    for element in flat:
        kind = element[0]
        if kind == "flop_pos":
            half = half + 2 if half % 2 == 0 else half + 1
            flops += 1
            inversions += 1
        elif kind == "flop_neg":
            half = half + 1 if half % 2 == 0 else half + 2
            flops += 1
            negative += 1
            inversions += 1
        elif kind == "latch_low":
            half = half + 1 if half % 2 == 0 else half
            latches += 1
        elif kind == "latch_high":
            half = half if half % 2 == 0 else half + 1
            latches += 1
        elif kind == "invert":
            inversions += element[1]
    return {"flops": flops, "negative_edge": negative, "latches": latches,
            "inversions": inversions, "invert": inversions % 2, "latency": half // 2}


def chain_numbers(module):
    if "scan_in" not in module.ports:
        raise TraceError(f"{module.name} has no scan_in port")
    return [int(bit[len("scan_in["):-1]) for bit in port_bits(module, "scan_in")]


def trace_level(modules, top):
    traces = {}
    for name in [n for n in modules if n != top and "scan_in" in modules[n].ports]:
        traces[name] = trace_module(modules, name, traces)
    traces[top] = trace_module(modules, top, traces)
    return traces


def trace_module(modules, name, traces):
    module = modules[name]
    level = Level(module, modules)
    result = {}
    own_flops = []
    for chain in sorted(chain_numbers(module)):
        elements, visited = level.trace(chain, traces)
        own_flops.extend(visited)
        result[chain] = {"elements": elements}
    scan_flops = [inst for cell, inst, _ in module.instances if re.match(r"SDF[HL]x", cell)]
    missing = set(scan_flops) - set(own_flops)
    if missing or len(own_flops) != len(set(own_flops)):
        raise TraceError(f"{name}: {len(scan_flops)} scan flops, {len(set(own_flops))} on chains, "
                         f"{len(own_flops) - len(set(own_flops))} on two chains, e.g. {sorted(missing)[:3]}")
    for chain in result:
        result[chain].update(summarize(result[chain]["elements"], traces))
    return result


# TESTBENCH
def testbench(module, top, chains):
    clock = CLOCK_PORT[top]
    free = FREE_CLOCKS.get(top, [])
    resets = RESETS[top]
    count = max(chains) + 1
    depth = max(item["latency"] for item in chains.values()) + SHIFT_MARGIN
    latency = ", ".join(str(chains[c]["latency"]) if c in chains else "-1" for c in range(count))
    invert = ", ".join(str(chains[c]["invert"]) if c in chains else "0" for c in range(count))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port, (direction, high, low) in module.ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int DEPTH = {depth};",
        f"  localparam int LATENCY [CHAINS] = '{{{latency}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{invert}}};",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // CLOCKS",
        f"  initial {clock} = 1'b0;",
        f"  always #5 {clock} = ~{clock};",
    ]
    for name in free:
        lines += [f"  initial {name} = 1'b0;", f"  always #5 {name} = ~{name};"]
    lines += ["", "  bit pattern [CHAINS][DEPTH];", "  logic sampled [CHAINS][DEPTH];", "  int dump;", "  int errors;", ""]
    inputs = [p for p, (d, _, _) in module.ports.items() if d == "input" and p not in [clock] + free]
    lines.append("  initial begin")
    lines.append("    // SHIFT")
    for port in inputs:
        value = "'1" if port in ("scan_mode", "scan_en") or port in resets else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    errors = 0;",
        "    dump = $fopen(\"shift.dump\", \"w\");",
        "    for (int c = 0; c < CHAINS; c++)",
        "      for (int t = 0; t < DEPTH; t++)",
        "        pattern[c][t] = $urandom_range(1, 0);",
        f"    @(posedge {clock});",
        "    for (int t = 0; t < DEPTH; t++) begin",
        "      #1;",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[c] = pattern[c][t];",
        f"      @(negedge {clock});",
        "      #4;",
        "      for (int c = 0; c < CHAINS; c++)",
        "        sampled[c][t] = scan_out[c];",
        "      for (int c = 0; c < CHAINS; c++)",
        "        $fwrite(dump, \"%b%s\", pattern[c][t], c == CHAINS - 1 ? \" \" : \"\");",
        "      for (int c = 0; c < CHAINS; c++)",
        "        $fwrite(dump, \"%b%s\", sampled[c][t], c == CHAINS - 1 ? \"\\n\" : \"\");",
        f"      @(posedge {clock});",
        "    end",
        "    $fclose(dump);",
        "",
        "    // COMPARE",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      int wrong;",
        "      wrong = 0;",
        "      if (LATENCY[c] < 0)",
        "        continue;",
        "      for (int t = LATENCY[c]; t < DEPTH; t++)",
        "        if (sampled[c][t] !== (pattern[c][t - LATENCY[c]] ^ INVERT[c]))",
        "          wrong++;",
        "      if (wrong != 0) begin",
        "        $error(\"chain %0d: %0d of %0d bits wrong at latency %0d, inverted %0d\", c, wrong, DEPTH - LATENCY[c], LATENCY[c], INVERT[c]);",
        "        errors++;",
        "      end else",
        "        $display(\"chain %0d: %0d bits out at latency %0d, inverted %0d\", c, DEPTH - LATENCY[c], LATENCY[c], INVERT[c]);",
        "    end",
        "",
        "    // LEAVE TEST MODE",
        "    // The clock muxes' select may change only while the resets are held.",
        "    scan_en = 1'b0;",
        "    #20;",
    ]
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines += ["    #20;", "    scan_mode = 1'b0;", "    #80;"]
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    if top == "ilu_top":
        lines += [
            "",
            "    // CORE CLOCK",
            "    // The PLL model locks after eight reference cycles, so 500 ns is ample.",
            "    #500;",
            "    begin",
            "      int north, south;",
            "      north = 0;",
            "      south = 0;",
            "      fork",
            "        forever @(posedge core_clk_north) north++;",
            "        forever @(posedge core_clk_south) south++;",
            "        #200;",
            "      join_any",
            "      disable fork;",
            "      if (north < 159 || north > 161 || south < 159 || south > 161) begin",
            "        $error(\"core clock after test mode: %0d and %0d rising edges in 200 ns, 160 expected\", north, south);",
            "        errors++;",
            "      end else",
            "        $display(\"core clock after test mode: %0d and %0d rising edges in 200 ns\", north, south);",
            "    end",
        ]
    else:
        lines += ["    #100;"]
    lines += [
        "    if (errors == 0)",
        "      $display(\"SCAN SHIFT PASS\");",
        "    else",
        "      $display(\"SCAN SHIFT FAIL %0d\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ANALYSIS
def measure(inputs, outputs, limit):
    depth = len(inputs)
    for latency in range(0, min(limit, depth - 32)):
        window = range(latency, depth)
        for invert in (0, 1):
            if all(outputs[t] in "01" and int(outputs[t]) == int(inputs[t - latency]) ^ invert for t in window):
                return latency, invert
    return None


def analyze(arguments):
    chains = json.loads(Path(arguments.chains).read_text())
    rows = [line.split() for line in Path(arguments.dump).read_text().splitlines() if line.strip()]
    if not rows:
        print("FAIL: empty shift dump")
        return 1
    count = len(rows[0][0])
    failures = 0
    for chain in range(count):
        key = str(chain)
        if key not in chains:
            continue
        inputs = [row[0][chain] for row in rows]
        outputs = [row[1][chain] for row in rows]
        expected = chains[key]
        found = measure(inputs, outputs, expected["latency"] + 50)
        if found is None:
            print(f"FAIL chain {chain}: output never repeats the input "
                  f"(expected latency {expected['latency']}, inverted {expected['invert']})")
            failures += 1
            continue
        latency, invert = found
        verdict = "ok" if (latency, invert) == (expected["latency"], expected["invert"]) else "FAIL"
        failures += verdict != "ok"
        print(f"{verdict} chain {chain}: measured latency {latency} inverted {invert}, "
              f"traced {expected['flops']} flops ({expected['negative_edge']} on the falling edge), "
              f"{expected['latches']} lockup latches, {expected['inversions']} inversions")
    return 1 if failures else 0


# CELL MODELS
def cell_models(arguments):
    """Write the kit's models once for each threshold voltage.

    The kit gives RVT models only, so the LVT and SLVT cells are copies with
    the suffix changed. The UDPs stand in the RVT copy alone.
    """
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = sorted(Path(arguments.kit).glob("asap7sc7p5t_*.v")) + [Path(arguments.kit) / "empty.v"]
    names = []
    for vt in ("R", "L", "SL"):
        text = []
        for path in files:
            body = path.read_text()
            if vt != "R":
                body = re.sub(r"^primitive.*?^endprimitive", "", body, flags=re.S | re.M)
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body)
            text.append(body)
        target = out / f"cells_{vt}.v"
        target.write_text("\n".join(text))
        names.append(str(target))
    print("\n".join(names))
    return 0


# MAIN
def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    trace = sub.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--stitch-report", nargs="*", default=[])
    trace.add_argument("--out", required=True)
    models = sub.add_parser("models")
    models.add_argument("--kit", required=True)
    models.add_argument("--out", required=True)
    check = sub.add_parser("analyze")
    check.add_argument("--chains", required=True)
    check.add_argument("--dump", required=True)
    arguments = parser.parse_args()

    if arguments.command == "analyze":
        return analyze(arguments)
    if arguments.command == "models":
        return cell_models(arguments)

    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        print(f"FAIL: module {arguments.top} not in {' '.join(arguments.netlist)}")
        return 1
    try:
        traces = trace_level(modules, arguments.top)
    except TraceError as error:
        print(f"FAIL: {error}")
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = {chain: {k: v for k, v in item.items() if k != "elements"} for chain, item in traces[arguments.top].items()}
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    (out / "scan_shift_tb.sv").write_text(testbench(modules[arguments.top], arguments.top, chains))

    # The stitch report of each level names the length that it built.
    stitched = {}
    for report in arguments.stitch_report:
        for line in Path(report).read_text().splitlines():
            match = re.match(r"chain (\d+) length (\d+)", line)
            if match:
                stitched.setdefault(Path(report).parent.name, {})[int(match.group(1))] = int(match.group(2))
    failures = 0
    for name, chain_traces in traces.items():
        for chain, item in sorted(chain_traces.items()):
            own = sum(1 for element in item["elements"] if element[0].startswith("flop"))
            built = stitched.get(name, {}).get(chain)
            note = ""
            if built is not None and built != own:
                note = f" FAIL: the stitch report says {built}"
                failures += 1
            print(f"{name} chain {chain}: {item['flops']} flops, {item['latches']} latches, "
                  f"{item['inversions']} inversions, latency {item['latency']}{note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
