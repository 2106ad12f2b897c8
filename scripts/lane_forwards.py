#!/usr/bin/env python3
"""Remove each tagged forward of the lane's RTL in turn and require the lane bench to catch it."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile

# Each forward tag of the RTL, with the cases that must fail once it is removed (a case name, or
# name@width for one MERGE_WIDTH only).
FORWARDS = {
    "result_to_landing": ["stream_fetch"],
    "written_to_landing": ["stream_fetch", "stream_broadcast"],
    "result_to_stream": ["forward_chain", "stream_fetch", "stream_broadcast", "rows"],
    "result_to_kept": ["stream_fetch", "stream_broadcast"],
    "result_to_match": ["hint", "forward_chain", "stream_fetch"],
    "result_to_issue": ["forward_upper", "forward_chain", "stream_fetch"],
    "result_to_multiply": ["forward_diag", "forward_upper", "forward_chain"],
}

FORWARD_LINE = re.compile(r"^(\s*)assign\s+(\S+)\s*=\s*(.+?);\s*//\s*forward:\s*(\S+)\s*$")
CASE_LINE = re.compile(r"^LANE BENCH CASE (\S+) (pass|fail)\b")
FAIL_LINE = re.compile(r"^LANE BENCH FAIL (\S+) (.+)$")


class CheckError(Exception):
    pass


def find_forwards(rtl):
    found = {}
    for folder, _, names in os.walk(rtl):
        for name in sorted(names):
            if not name.endswith((".sv", ".v")):
                continue
            path = os.path.join(folder, name)
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    if "forward:" not in line:
                        continue
                    match = FORWARD_LINE.match(line.rstrip("\n"))
                    if not match:
                        raise CheckError(f"{path}:{number}: forward tag on a line that is not "
                                         f"'assign <signal> = <expression>;  // forward: <tag>'")
                    tag = match.group(4)
                    if tag in found:
                        raise CheckError(f"forward {tag} appears twice ({found[tag][0]}:{found[tag][1]} "
                                         f"and {path}:{number})")
                    found[tag] = (path, number)
    return found


def remove_forward(rtl, tag):
    for folder, _, names in os.walk(rtl):
        for name in names:
            path = os.path.join(folder, name)
            if not name.endswith((".sv", ".v")):
                continue
            with open(path) as handle:
                lines = handle.readlines()
            for index, line in enumerate(lines):
                match = FORWARD_LINE.match(line.rstrip("\n"))
                if match and match.group(4) == tag:
                    lines[index] = f"{match.group(1)}assign {match.group(2)} = 1'b0;\n"
                    with open(path, "w") as handle:
                        handle.writelines(lines)
                    return f"{os.path.relpath(path, os.path.dirname(rtl))}:{index + 1}"
    raise CheckError(f"forward {tag} vanished from the copy")


def read_log(text, returncode):
    lines = [line for line in text.splitlines() if line.strip()]
    if returncode != 0:
        raise CheckError(f"the simulator exited with {returncode}")
    if not lines or lines[-1] not in ("LANE BENCH PASS", "LANE BENCH FAIL"):
        raise CheckError("the log has no closing LANE BENCH line")
    cases = {}
    reasons = {}
    for line in lines:
        match = CASE_LINE.match(line)
        if match:
            cases[match.group(1)] = match.group(2)
            continue
        match = FAIL_LINE.match(line)
        if match:
            reasons[match.group(1)] = match.group(2)
    if not cases:
        raise CheckError("the log names no case")
    failed = {name for name, result in cases.items() if result == "fail"}
    if set(reasons) != failed:
        raise CheckError("the log's FAIL lines do not match its failed cases")
    if (lines[-1] == "LANE BENCH PASS") != (not failed):
        raise CheckError("the closing line does not match the cases")
    return cases, reasons


def run_bench(tree, command, width, log, timeout):
    # The command runs in its own session, so that a timeout ends the simulator and not only the shell.
    process = subprocess.Popen(command.replace("{width}", str(width)), shell=True, cwd=tree,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        with open(log, "w") as handle:
            handle.write(output)
        raise CheckError(f"timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(output)
    return read_log(output, process.returncode)


def make_tree(root, work):
    tree = tempfile.mkdtemp(prefix="lane_forwards_", dir=work)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(tree, "rtl"))
    shutil.copytree(os.path.join(root, "tb"), os.path.join(tree, "tb"))
    return tree


def required(cases, widths):
    wanted = {}
    for entry in cases:
        name, _, width = entry.partition("@")
        if width and int(width) not in widths:
            raise CheckError(f"{entry}: width {width} is not run")
        for run in ([int(width)] if width else widths):
            wanted.setdefault(run, []).append(name)
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", default=os.environ.get("LANE_BENCH_SIM"),
                        help="command that builds and runs the bench from a tree's root, with "
                             "{width} for MERGE_WIDTH (default: $LANE_BENCH_SIM)")
    parser.add_argument("--widths", default="1 2", help="MERGE_WIDTH settings to run")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--out", default="lane_bench_forwards", help="folder for the logs")
    parser.add_argument("--work", default=None, help="folder for the copies (default: system temp)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()
    if not args.sim or "{width}" not in args.sim:
        print("LANE FORWARDS FAIL: no simulator command with {width} (--sim or $LANE_BENCH_SIM)")
        return 1
    widths = [int(word) for word in args.widths.split()]
    root = os.path.abspath(args.root)
    os.makedirs(args.out, exist_ok=True)
    problems = []

    try:
        found = find_forwards(os.path.join(root, "rtl"))
    except CheckError as error:
        print(f"LANE FORWARDS FAIL: {error}")
        return 1
    for tag in sorted(set(FORWARDS) - set(found)):
        problems.append(f"{tag}: in the table but not in the RTL")
    for tag in sorted(set(found) - set(FORWARDS)):
        path, number = found[tag]
        problems.append(f"{tag}: in the RTL ({os.path.relpath(path, root)}:{number}) but not in the table")

    # UNMODIFIED RTL
    baseline = {}
    tree = make_tree(root, args.work)
    try:
        for width in widths:
            log = os.path.join(args.out, f"unmodified_w{width}.log")
            try:
                cases, reasons = run_bench(tree, args.sim, width, log, args.timeout)
            except CheckError as error:
                problems.append(f"unmodified RTL, MERGE_WIDTH {width}: {error} ({log})")
                continue
            baseline[width] = set(cases)
            failed = sorted(name for name, result in cases.items() if result == "fail")
            if failed:
                problems.append(f"unmodified RTL, MERGE_WIDTH {width}: {', '.join(failed)} fail ({log})")
            else:
                print(f"unmodified RTL, MERGE_WIDTH {width}: {len(cases)} cases pass")
    finally:
        shutil.rmtree(tree, ignore_errors=True)

    # EACH FORWARD REMOVED
    for tag in sorted(set(FORWARDS) & set(found)):
        try:
            wanted = required(FORWARDS[tag], widths)
        except CheckError as error:
            problems.append(f"{tag}: {error}")
            continue
        tree = make_tree(root, args.work)
        try:
            where = remove_forward(os.path.join(tree, "rtl"), tag)
            for width in widths:
                log = os.path.join(args.out, f"{tag}_w{width}.log")
                try:
                    cases, reasons = run_bench(tree, args.sim, width, log, args.timeout)
                except CheckError as error:
                    problems.append(f"{tag}, MERGE_WIDTH {width}: {error} ({log})")
                    continue
                failed = sorted(name for name, result in cases.items() if result == "fail")
                for name in wanted.get(width, []):
                    if name not in cases:
                        problems.append(f"{tag}, MERGE_WIDTH {width}: the bench has no case {name}")
                    elif cases[name] != "fail":
                        problems.append(f"{tag}, MERGE_WIDTH {width}: {name} passes without the "
                                        f"forward at {where} ({log})")
                print(f"{tag} removed at {where}, MERGE_WIDTH {width}: "
                      f"{', '.join(failed) if failed else 'no case'} fails")
                for name in failed:
                    print(f"  {name}: {reasons[name]}")
        except CheckError as error:
            problems.append(f"{tag}: {error}")
        finally:
            shutil.rmtree(tree, ignore_errors=True)

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print("LANE FORWARDS FAIL")
        return 1
    print("LANE FORWARDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
