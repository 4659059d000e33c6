# ------------------------------------------------------------------------------
# port_budget.py
# Worst slack at the pins by interface, from the endpoint slacks of a sign-off
# run of the trk block
# ------------------------------------------------------------------------------
#
# Usage: python3 scripts/port_budget.py SIGNOFF_DIR
#
# SIGNOFF_DIR is the output folder of a complete `signoff run` (for example
# build/signoff/trk). Its timing runs write one sta.tsv a mode and corner; this
# script reads the 'port' rows (name and direction of every port) and the
# 'slack' rows (side, check, slack, endpoint, startpoint) of the func and shift
# modes, and prints the worst setup slack at the slow corner and the worst hold
# slack at the fast corner of every interface, recovery and removal included.
# It fails on a missing file, a row it cannot read, or an interface without a
# timed path.

import os
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

# Interfaces in the order of the integration notes, section 7
INTERFACES = [
    ("Stream inputs",         "func"),
    ("s_axis_tready",         "func"),
    ("done",                  "func"),
    ("Register port inputs",  "func"),
    ("Register port outputs", "func"),
    ("Resets",                "func"),
    ("scan_in in func",       "func"),
    ("Shift inputs",          "shift"),
    ("Shift outputs",         "shift"),
]

# Interfaces that have no hold check in func mode
SETUP_ONLY = {"Resets", "scan_in in func"}


def fail(text):
    print(f"port_budget: FAIL {text}")
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ports = {}
    slacks = []
    with open(path) as tsv:
        for number, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    fail(f"{path}:{number}: cannot read the port row")
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: cannot read the slack row")
                try:
                    value = float(fields[4])
                except ValueError:
                    fail(f"{path}:{number}: slack '{fields[4]}' is no number")
                slacks.append((fields[1], fields[2], value, fields[5], fields[6]))
    if not ports:
        fail(f"{path} has no port rows")
    if not slacks:
        fail(f"{path} has no slack rows")
    return ports, slacks


def interface(mode, ports, start, end):
    """Interface of a path, or None for a path between registers"""
    source = start if ports.get(start) == "input" else None
    target = end if ports.get(end) == "output" else None
    if mode == "shift":
        if source:
            return "Shift inputs"
        if target:
            return "Shift outputs"
        return None
    if source:
        if source.startswith("s_axis_t"):
            return "Stream inputs"
        if source in ("rst_n", "cfg_rst_n"):
            return "Resets"
        if source.startswith("cfg_"):
            return "Register port inputs"
        if source.startswith("scan_in"):
            return "scan_in in func"
        fail(f"func path from input {source} fits no interface")
    if target:
        if target == "s_axis_tready":
            return "s_axis_tready"
        if target == "done":
            return "done"
        if target.startswith("cfg_"):
            return "Register port outputs"
        if target.startswith("scan_out"):
            fail(f"func path to {target}, which func mode holds low")
        fail(f"func path to output {target} fits no interface")
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: port_budget.py SIGNOFF_DIR")
    root = sys.argv[1]
    worst = {}
    for mode in ("func", "shift"):
        for side, corner in (("max", SLOW), ("min", FAST)):
            ports, slacks = read_tsv(os.path.join(root, "timing", mode, corner, "sta.tsv"))
            for row_side, check, value, end, start in slacks:
                if row_side != side:
                    continue
                name = interface(mode, ports, start, end)
                if name is None:
                    continue
                key = (name, side)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, check, start, end)
    print("port_budget: worst slack at the pins in ns, setup at slow and hold at fast")
    print(f"port_budget: {'interface':<22} {'setup':>8} {'hold':>8}  worst setup path / worst hold path")
    for name, mode in INTERFACES:
        if (name, "max") not in worst:
            fail(f"{name} ({mode}) has no timed setup path")
        setup = worst[(name, "max")]
        if name in SETUP_ONLY:
            hold = None
            if (name, "min") in worst:
                fail(f"{name} has a hold check in func mode")
        else:
            if (name, "min") not in worst:
                fail(f"{name} ({mode}) has no timed hold path")
            hold = worst[(name, "min")]
        hold_text = f"{hold[0]:+8.3f}" if hold else f"{'.':>8}"
        paths = f"{setup[1]} {setup[2]} to {setup[3]}"
        if hold:
            paths += f" / {hold[1]} {hold[2]} to {hold[3]}"
        print(f"port_budget: {name:<22} {setup[0]:+8.3f} {hold_text}  {paths}")
    print("port_budget: PASS")


main()
