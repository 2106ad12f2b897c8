#!/usr/bin/env python3
"""Proves on the top's final netlist that the core reset is rst_n while scan_mode is 1.

In shift and capture the ring's core-reset control register
(u_ring.control_core_reset) must not reach the core reset's loads: the RESETN
pins of u_core_reset_sync's stages and the partitions' rst_n pins. The reason
given in the constraints is that core_rst_n = rst_n && (scan_mode || (lock
&& !control)), which is rst_n while scan_mode = 1. This script proves that claim
on the gates, with Yosys's SAT solver: each net that drives one of those pins
equals the rst_n port whenever scan_mode is 1, for every value of every
register output and every output of the partitions and the PLL, which are all
cut to free inputs. Equality with rst_n means that the control register cannot
reach the pin in these modes.

With --bad it first ties every load of the scan_mode port to 0 in a copy of
the netlist, and then each proof must fail; that is the script's own test.

Prints one PROOF line for each pin and CORE RESET PASS or FAIL. A netlist
without the pins, a Yosys error or a proof that does not end in one of the
two verdicts fails.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"CORE RESET FAIL: {message}")
    sys.exit(1)


def instance_pins(text, cell_pattern, pin):
    """(instance, net) for every instance whose name matches, on the given pin."""
    found = []
    for match in re.finditer(r"^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = match.group(2).lstrip("\\")
        if not re.fullmatch(cell_pattern, name):
            continue
        nets = re.findall(r"\." + pin + r"\(\s*([^()\s]+)\s*\)", match.group(3))
        if not nets:
            continue  # a cell of the same prefix without the pin, such as a tie cell
        if len(nets) != 1:
            fail(f"{name} has {len(nets)} connections on {pin}")
        found.append((name, nets[0]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--blocks", nargs="+", required=True, help="netlists or stubs of the blocks")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--out", required=True, help="folder for the script and the log")
    parser.add_argument("--bad", action="store_true", help="tie scan_mode's loads to 0, and expect each proof to fail")
    args = parser.parse_args()

    for path in [args.netlist] + args.blocks + args.liberty:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()

    pins = instance_pins(text, r"u_core_reset_sync\.stage\d+\S*", "RESETN")
    pins = [(f"{name}/RESETN", net) for name, net in pins]
    if len(pins) != 2:
        fail(f"found {len(pins)} RESETN pins of u_core_reset_sync's stages, not 2")
    blocks = instance_pins(text, r"u_lane[0-3]|u_dispatch", "rst_n")
    if len(blocks) != 5:
        fail(f"found {len(blocks)} partitions with an rst_n pin, not 5")
    pins += [(f"{name}/rst_n", net) for name, net in blocks]
    if not re.search(r"u_ring\.control_core_reset", text):
        fail("the netlist has no register u_ring.control_core_reset")

    netlist = args.netlist
    if args.bad:
        loads = len(re.findall(r"\.\w+\(\s*scan_mode\s*\)", text))
        if loads == 0:
            fail("the bad input found no load of scan_mode to tie")
        netlist = os.path.join(args.out, "bad_netlist.v")
        with open(netlist, "w") as file:
            file.write(re.sub(r"(\.\w+\()\s*scan_mode\s*\)", r"\g<1>1'b0)", text))
        print(f"bad input: {loads} loads of scan_mode tied to 0")

    lines = ["read_liberty -ignore_miss_func " + " ".join(args.liberty)]
    lines += [f"read_verilog -lib {path}" for path in args.blocks]
    lines += [f"read_verilog {netlist}", "hierarchy -top ilu_top", "flatten",
              # Register and latch outputs and the outputs of the blocks become free inputs.
              "delete t:$_DFF* t:$_DFFE* t:$_SDFF* t:$_DFFSR* t:$_ALDFF* t:$_DLATCH* t:$_SR_*",
              "delete t:* t:$* %d"]
    for _, net in pins:
        lines.append(f"sat -set scan_mode 1 -prove {net} rst_n")
    script = os.path.join(args.out, "bad.ys" if args.bad else "proof.ys")
    log = os.path.join(args.out, "bad.log" if args.bad else "proof.log")
    with open(script, "w") as file:
        file.write("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys ended with {result.returncode}; see {log}")
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)",
                          open(log).read())
    if len(verdicts) != len(pins):
        fail(f"{len(verdicts)} proof verdicts in {log} for {len(pins)} pins")
    status = 0
    for (pin, net), verdict in zip(pins, verdicts):
        proved = verdict.startswith("no model")
        print(f"PROOF {pin} net {net} equals rst_n while scan_mode = 1: {'proved' if proved else 'counterexample'}")
        if proved == args.bad:
            status = 1
    if args.bad:
        print("CORE RESET BAD INPUT " + ("FAILED AS IT MUST" if status == 0 else "PASSED, WHICH IT MUST NOT"))
    else:
        print("CORE RESET " + ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)


if __name__ == "__main__":
    main()
