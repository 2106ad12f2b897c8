#!/usr/bin/env python3
"""Port budgets of one level, as a table of the port groups that its SDC names."""

import argparse
import fnmatch
import re
import sys


class SdcError(Exception):
    pass


# SDC READING

def statements(path):
    """Yield (line number, words) for each command, with bracketed and braced words kept whole."""
    text = open(path).read()
    lines = text.split("\n")
    number = 0
    while number < len(lines):
        start = number + 1
        line = lines[number]
        number += 1
        if line.strip().startswith("#"):
            continue
        while line.endswith("\\") or line.count("[") > line.count("]") or line.count("{") > line.count("}"):
            if number >= len(lines):
                raise SdcError(f"{path}:{start}: unbalanced brackets")
            line = line.rstrip("\\") + " " + lines[number]
            number += 1
        line = line.strip()
        if not line:
            continue
        yield start, split_words(line, path, start)


def split_words(line, path, number):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] in "[{":
            close = {"[": "]", "{": "}"}[line[position]]
            depth = 0
            end = position
            while end < len(line):
                if line[end] == line[position]:
                    depth += 1
                elif line[end] == close:
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth != 0:
                raise SdcError(f"{path}:{number}: unbalanced {line[position]}")
            # {*}$name expands a list, and stays one word here.
            if line[position:end + 1] == "{*}":
                while end + 1 < len(line) and not line[end + 1].isspace():
                    end += 1
            words.append(line[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def options(words, flags, valued):
    """Split a command's words into its options and its other arguments."""
    found = {}
    rest = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            found[word] = True
        elif word in valued:
            if index + 1 >= len(words):
                raise SdcError(f"{word} without a value")
            found[word] = words[index + 1]
            index += 1
        else:
            rest.append(word)
        index += 1
    return found, rest


# Commands that set no port budget
IGNORED = {"set_clock_uncertainty", "set_clock_latency", "set_timing_derate", "source"}


class Level:
    def __init__(self, ports):
        self.ports = ports
        self.rows = []

    def ports_of(self, word, variables):
        """Port names of a get_ports or all_inputs/all_outputs word, or of a variable that holds one."""
        if word.startswith("$"):
            name = word[1:]
            if name not in variables or variables[name][0] != "ports":
                raise SdcError(f"{word} holds no ports")
            return variables[name][1]
        match = re.fullmatch(r"\[get_ports\s+(.*)\]", word, re.S)
        if match:
            patterns = match.group(1).strip()
            if patterns.startswith("{"):
                patterns = patterns[1:-1]
            names = []
            for pattern in patterns.split():
                matched = [port for port in self.ports if fnmatch.fnmatchcase(port, pattern)]
                if not matched:
                    raise SdcError(f"get_ports {pattern} matches no port of the netlist")
                names += [port for port in matched if port not in names]
            return names
        if word == "[all_inputs]":
            return [port for port, (direction, _) in self.ports.items() if direction == "input"]
        if word == "[all_outputs]":
            return [port for port, (direction, _) in self.ports.items() if direction == "output"]
        return None


def read_sdc(path, mode, level):
    variables = {}
    driver = None
    load = None
    rows = []
    for number, words in statements(path):
        command = words[0]
        try:
            if command in IGNORED:
                continue
            if command == "if":
                # Only the guard around the driving cell is expected here.
                if len(words) != 3 or "SDC_NO_DRIVERS" not in words[1]:
                    raise SdcError("unexpected if")
                inner = split_words(words[2][1:-1].strip(), path, number)
                found, rest = options(inner[1:], set(), {"-lib_cell", "-pin"})
                if inner[0] != "set_driving_cell" or rest != ["[all_inputs]"]:
                    raise SdcError("unexpected driving cell")
                driver = found["-lib_cell"]
                continue
            if command == "set":
                name, value = words[1], words[2]
                match = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", value)
                if match:
                    variables[name] = ("clock", match.group(1))
                    continue
                ports = level.ports_of(value, variables)
                if ports is None:
                    raise SdcError(f"unexpected value of {name}")
                variables[name] = ("ports", ports)
                continue
            if command == "create_clock":
                found, rest = options(words[1:], set(), {"-name", "-period"})
                ports = level.ports_of(rest[0], variables)
                if ports:
                    rows.append(dict(mode=mode, kind=f"clock {found['-period']}", clock=found["-name"], ports=ports))
                elif not rest[0].startswith("[get_pins"):
                    raise SdcError("clock on neither a port nor a pin")
                continue
            if command == "create_generated_clock":
                found, rest = options(words[1:], set(), {"-name", "-source", "-divide_by"})
                ports = level.ports_of(rest[0], variables)
                rows.append(dict(mode=mode, kind="generated clock", clock=found["-name"], ports=ports))
                continue
            if command == "set_case_analysis":
                rows.append(dict(mode=mode, kind=f"case {words[1]}", clock="", ports=level.ports_of(words[2], variables)))
                continue
            if command == "set_load":
                if words[2] != "[all_outputs]":
                    raise SdcError("set_load on some outputs only")
                load = words[1]
                continue
            if command in ("set_input_delay", "set_output_delay"):
                clock_words = [word for word in words[1:] if word.startswith("{*}$")]
                if len(clock_words) != 1 or variables.get(clock_words[0][4:], ("",))[0] != "clock":
                    raise SdcError("delay without a clock variable")
                clock = variables[clock_words[0][4:]][1]
                found, rest = options([word for word in words[1:] if word not in clock_words], set(), {"-max", "-min"})
                side = "max" if "-max" in found else "min"
                ports = level.ports_of(rest[0], variables)
                direction = "input" if command == "set_input_delay" else "output"
                rows.append(dict(mode=mode, kind="delay", clock=clock, ports=ports, direction=direction,
                                 **{side: found.get("-" + side)}))
                continue
            if command == "set_max_delay":
                found, rest = options(words[2:], {"-ignore_clock_latency"}, {"-from", "-to"})
                for side in ("-from", "-to"):
                    ports = level.ports_of(found[side], variables) if side in found else None
                    if ports:
                        rows.append(dict(mode=mode, kind="max delay", clock="", ports=ports, max=words[1]))
                continue
            if command == "set_false_path":
                found, rest = options(words[1:], {"-hold", "-setup"}, {"-from", "-to"})
                for side in ("-from", "-to"):
                    ports = level.ports_of(found[side], variables) if side in found else None
                    if ports:
                        rows.append(dict(mode=mode, kind="no hold" if "-hold" in found else "false path",
                                         clock="", ports=ports))
                continue
            raise SdcError(f"unknown command {command}")
        except (SdcError, KeyError, IndexError, AttributeError) as error:
            raise SdcError(f"{path}:{number}: cannot read '{' '.join(words)[:80]}': {error}")
    for row in rows:
        row.setdefault("direction", level.ports[row["ports"][0]][0])
        if row["direction"] == "input" and (row["kind"] in ("delay", "max delay") or row["kind"].startswith("clock")):
            row["driver"] = driver
        if row["direction"] == "output" and row["kind"] in ("delay", "generated clock"):
            row["load"] = load
    return rows


# NETLIST PORTS

def netlist_ports(path, module):
    """{name: (direction, bits)} of the module's ports, bus names without their range."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SdcError(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[start.end():end], re.M):
        bits = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), bits)
    if not ports:
        raise SdcError(f"{path}: module {module} has no ports")
    return ports


# TABLE

def merge(rows):
    """One row for each mode, ports, kind and clock, with min and max side by side."""
    merged = []
    for row in rows:
        key = (row["mode"], tuple(row["ports"]), row["kind"], row["clock"], row["direction"])
        for other in merged:
            if other["key"] == key:
                other.update({side: row[side] for side in ("min", "max") if side in row})
                break
        else:
            merged.append(dict(row, key=key))
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="LEVEL_MODE.sdc files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        ports = netlist_ports(arguments.netlist, arguments.level)
        level = Level(ports)
        rows = []
        for path in arguments.sdc:
            mode = re.search(r"_([a-z]+)\.sdc$", path).group(1)
            rows += read_sdc(path, mode, level)
            covered = {port for row in rows if row["mode"] == mode for port in row["ports"]}
            for direction in ("input", "output", "inout"):
                free = [port for port in ports if port not in covered and ports[port][0] == direction]
                if free:
                    rows.append(dict(mode=mode, kind="none", clock="", ports=free, direction=direction))
    except SdcError as error:
        print(f"PORT BUDGETS FAIL: {error}", file=sys.stderr)
        return 1

    lines = [
        f"Port budgets of {arguments.level} from {' and '.join(arguments.sdc)}",
        "written by scripts/port_budgets.py. Times are in ps and loads in fF. Port delays count",
        "from the mean clock arrival at the registers behind each port. Inputs are driven by the",
        "driver given and outputs carry the load given. The timing views are written without",
        "the drivers.",
        "",
    ]
    header = ("mode", "direction", "bits", "constraint", "clock", "min", "max", "driver", "load", "ports")
    table = [header]
    for row in merge(rows):
        bits = sum(ports[port][1] for port in row["ports"])
        table.append((row["mode"], row["direction"], str(bits), row["kind"], row["clock"] or "-",
                      row.get("min") or "-", row.get("max") or "-", row.get("driver") or "-",
                      row.get("load") or "-", " ".join(row["ports"])))
    widths = [max(len(line[column]) for line in table) for column in range(len(header) - 1)]
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(table) - 1} rows, {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
