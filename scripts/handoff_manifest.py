#!/usr/bin/env python3
"""Assemble the hand-off set from build/ and write its manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

PARTITIONS = ["ilu_lane", "ilu_dispatch"]
LEVELS = PARTITIONS + ["ilu_top"]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift", "capture"]


def set_contents(build):
    """(file in the set, source, command that made the source) for every file."""
    files = []
    for level in LEVELS:
        layout = f"make gds-{level} (layout to its last stage, GDS by flow/gds.py)"
        files.append((f"{level}/{level}.gds", f"{build}/{level}/final.gds", layout))
        files.append((f"{level}/{level}.v", f"{build}/{level}/final.v", layout))
        files.append((f"{level}/{level}.def", f"{build}/{level}/final.def", layout))
        for corner in CORNERS:
            files.append((f"{level}/{level}_{corner}.spef",
                          f"{build}/signoff/{level}/parasitics/{corner.upper()}.spef",
                          f"make signoff (sign-off extraction of signoff/{level}.toml)"))
        # The SDC files that the timer wrote from the committed constraints on the routed block, with
        # each port budget's reference pin, and the comparison of their port slacks with the committed
        # constraints' at SS and FF.
        for mode in MODES:
            files.append((f"{level}/{level}_{mode}.sdc", f"{build}/handoff_sdc/{level}_{mode}.sdc",
                          f"make handoff-sdc (scripts/handoff_sdc.tcl from constraints/{level}_{mode}.sdc)"))
            files.append((f"{level}/{level}_{mode}_port_slacks.txt", f"{build}/handoff_sdc/{level}_{mode}.compare.txt",
                          "make handoff-sdc (scripts/compare_port_slacks.py)"))
        script = "flow/top_views.tcl" if level == "ilu_top" else "flow/abstract.tcl"
        files.append((f"{level}/{level}.lef", f"{build}/{level}/{level}.lef", f"make views-{level} ({script})"))
        for corner in CORNERS:
            files.append((f"{level}/{level}_{corner}.lib", f"{build}/{level}/{level}_{corner}.lib",
                          f"make views-{level} ({script}, one session at {corner})"))

    for name in ["core_pll.lef"] + [f"core_pll_{corner}.lib" for corner in CORNERS] + ["core_pll.v"]:
        files.append((f"core_pll/{name}", f"views/{name}", "committed"))

    flat = f"{build}/checks/flat_timing"
    reports = ["summary.txt", "forwarded_clock_skew.rpt"]
    for mode in MODES:
        for corner in ["ss", "ff"]:
            for check in ["setup", "hold"]:
                reports += [f"{mode}_{corner}_{check}.rpt", f"{mode}_{corner}_{check}_across.rpt"]
    for report in reports:
        files.append((f"ilu_top/flat_timing/{report}", f"{flat}/{report}", "make flat-timing (scripts/flat_timing.tcl)"))
    return files


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    arguments = parser.parse_args()

    # Every source must be there before anything is copied.
    files = set_contents(arguments.build)
    missing = [source for _, source, _ in files if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        for source in missing:
            print(f"HANDOFF FAIL: {source} is missing or empty")
        return 1

    # A fresh folder each time, so that nothing of an earlier set stays behind
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    for target, source, _ in files:
        os.makedirs(os.path.dirname(f"{arguments.out}/{target}"), exist_ok=True)
        shutil.copyfile(source, f"{arguments.out}/{target}")

    # PORT BUDGETS
    for level in LEVELS:
        target = f"{level}/{level}_port_budgets.txt"
        command = [sys.executable, "scripts/port_budgets.py", "--level", level, "--netlist", f"{arguments.build}/{level}/final.v",
                   "--sdc", *[f"constraints/{level}_{mode}.sdc" for mode in MODES], "--out", f"{arguments.out}/{target}"]
        if subprocess.run(command).returncode != 0:
            print(f"HANDOFF FAIL: port budgets of {level}")
            return 1
        files.append((target, f"constraints/{level}_*.sdc", "python3 " + " ".join(command[1:])))

    # MANIFEST
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "clean" if not changed else f"with uncommitted changes in {len(changed.splitlines())} tracked files"
    lines = [
        "Hobartin-ILU hand-off set",
        f"commit {git('rev-parse', 'HEAD')}, work tree {state}",
        "assembled by make handoff-set (scripts/handoff_manifest.py) from build/",
        "",
    ]
    width = max(len(target) for target, _, _ in files)
    lines.append(f"{'file'.ljust(width)}  {'sha256'.ljust(16)}  source  made by")
    for target, source, command in files:
        lines.append(f"{target.ljust(width)}  {digest(f'{arguments.out}/{target}')[:16]}  {source}  {command}")
    with open(f"{arguments.out}/manifest.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(files)} files, manifest {arguments.out}/manifest.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
