# ------------------------------------------------------------------------------
# repair_margins.py
# Repair margins needed against sign-off
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys

FLOW_VIEWS    = ["place", "cts", "grt"]
FLOW_CORNERS  = ["slow", "fast"]
KINDS         = ["slew", "capacitance"]
NET_KINDS     = ["signal", "clock", "constant", "open"]
WORST_NETS    = 10
WORST_ENDS    = 200
LOADED_RATIO  = 0.3

# Share of each limit and setup slack, in ns, left free at sign-off
RATIO_RESERVE = 0.10
SETUP_RESERVE = 0.05

VIEW_NAMES = {
    "place":    "3_4 resize, placement estimate",
    "cts":      "4_cts, placement estimate",
    "grt":      "5_1_grt, global-route estimate",
    "grt_func": "5_1_grt, global-route estimate, func SDC",
}


def fail(text):
    print(f"repair_margins: FAIL {text}")
    sys.exit(1)


def say(text=""):
    print(f"repair_margins: {text}".rstrip())


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read the number '{text}'")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


# ==============================================================================
# Inputs
# ==============================================================================

def read_table(path):
    """Limits by kind and corner, and setup slacks, of one view."""
    limits = {}
    slacks = {}
    worst  = None
    ended  = False
    with open(need(path)) as table:
        lines = table.read().split("\n")
    if not lines or not lines[0].startswith("view\t"):
        fail(f"{path}: no view line")
    for index, line in enumerate(lines[1:], 2):
        where  = f"{path}:{index}"
        fields = line.split("\t")
        if ended:
            if line:
                fail(f"{where}: text after the end line")
            continue
        if fields[0] in KINDS and len(fields) == 7 and fields[4] in NET_KINDS:
            kind, corner, pin, net, net_kind, limit, value = fields
            limits.setdefault((kind, corner), []).append(
                (pin, net, net_kind, number(limit, where), number(value, where)))
        elif fields[0] == "slack" and len(fields) == 4:
            slack = number(fields[3], where)
            slacks[fields[1]] = min(slack, slacks.get(fields[1], slack))
        elif fields[0] == "worst" and len(fields) == 2:
            worst = number(fields[1], where)
        elif fields == ["end"]:
            ended = True
        else:
            fail(f"{where}: cannot read the line")
    if not ended:
        fail(f"{path}: no end line, the session did not finish")
    return limits, slacks, worst


def read_electrical(signoff):
    """Sign-off's worst pin of each electrical item, func mode."""
    with open(need(os.path.join(signoff, "report.json"))) as report:
        checks = json.load(report).get("checks", {})
    if "electrical" not in checks:
        fail("no electrical check in the sign-off report")
    return checks["electrical"]


def electrical_worst(electrical, kind, corner_name):
    for item in electrical.get("items", []):
        if item.get("name") == f"{kind}/func/{corner_name}":
            found = re.search(r"worst (\S+) ([0-9.]+) (?:ns|fF) \(at most ([0-9.]+)\)", item.get("text", ""))
            if not found:
                fail(f"cannot read the {kind} item for func {corner_name}: {item.get('text')}")
            return found.group(1), float(found.group(2)), float(found.group(3))
    fail(f"no {kind} item for func {corner_name} in the electrical check")


def read_endpoints(path):
    """Setup and recovery slack of every endpoint in a sign-off timing table."""
    slacks = {}
    worst  = None
    with open(need(path)) as tsv:
        for index, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{index}: cannot read the slack row")
                if fields[1] == "max":
                    slack = number(fields[4], f"{path}:{index}")
                    slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                worst = number(fields[2], f"{path}:{index}")
    if not slacks or worst is None:
        fail(f"{path}: no setup slack rows or no worst setup row")
    return slacks, worst


def corner_names(signoff):
    """Sign-off corner folder names by their first word (slow, typ, fast)."""
    names = {}
    for folder in sorted(glob.glob(os.path.join(signoff, "timing", "func", "*"))):
        names[os.path.basename(folder).split("_")[0]] = os.path.basename(folder)
    for corner in ("slow", "typ", "fast"):
        if corner not in names:
            fail(f"no func timing folder of the {corner} corner in {signoff}/timing")
    return names


# ==============================================================================
# Ratios by net
# ==============================================================================

def net_ratios(rows, kind):
    """Worst ratio to the limit on each net, with its pin. Load is taken at the
    driver, slew at every pin of the net."""
    ratios = {}
    for pin, net, net_kind, limit, value in rows:
        if net_kind == "open" or limit <= 0:
            continue
        key   = pin if kind == "capacitance" else net
        ratio = value / limit
        if key not in ratios or ratio > ratios[key][0]:
            ratios[key] = (ratio, pin, net, net_kind, value, limit)
    return ratios


def worst_ratio(ratios):
    return max(ratios.values(), key=lambda entry: entry[0])


def growth(signoff_ratios, flow_ratios):
    """Sign-off ratio over flow ratio on each net that switches and is no
    clock net in both views."""
    factors = {}
    for key, entry in signoff_ratios.items():
        flow = flow_ratios.get(key)
        if flow and entry[3] == flow[3] == "signal" and entry[0] > 0 and flow[0] > 0:
            factors[key] = (entry[0] / flow[0], entry[0], flow[0])
    return factors


def spread(values):
    return (f"median {statistics.median(values):.3f}, 95th {percentile(values, 0.95):.3f}, "
            f"99th {percentile(values, 0.99):.3f}, max {max(values):.3f}")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the timing view tables")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the final layout")
    parser.add_argument("--eco", required=True, help="sign-off run folder of the layout before the ECO")
    parser.add_argument("--eco-log", required=True, help="log of the ECO stage")
    parser.add_argument("--case", help="Python file that edits the loaded inputs")
    arguments = parser.parse_args()

    names      = corner_names(arguments.signoff)
    electrical = read_electrical(arguments.signoff)
    tables     = {}
    for view in FLOW_VIEWS + ["grt_func"]:
        tables[view] = read_table(os.path.join(arguments.tables, f"{view}.tsv"))
    for corner in names:
        tables[f"signoff_{corner}"] = read_table(os.path.join(arguments.tables, f"signoff_{corner}.tsv"))

    if arguments.case:
        say(f"applying {os.path.basename(arguments.case)}")
        with open(need(arguments.case)) as case:
            exec(case.read(), {"electrical": electrical, "tables": tables})

    ratios = {}
    for view, (limits, _, _) in tables.items():
        corners = [view.split("_")[1]] if view.startswith("signoff_") else FLOW_CORNERS
        for corner in corners:
            for kind in KINDS:
                if (kind, corner) not in limits:
                    fail(f"the {view} table has no {kind} rows of the {corner} corner")
                ratios[view, corner, kind] = net_ratios(limits[kind, corner], kind)

    # ==========================================================================
    # Sign-off ratios
    # ==========================================================================

    say("sign-off, worst ratio to the limit on the final layout with the sign-off SPEF")
    for corner in ("slow", "typ", "fast"):
        for kind in KINDS:
            ratio, pin, net, clock, value, limit = worst_ratio(ratios[f"signoff_{corner}", corner, kind])
            report_pin, report_value, report_limit = electrical_worst(electrical, kind, names[corner])
            timed = [row for row in tables[f"signoff_{corner}"][0][kind, corner] if row[0] == report_pin]
            if not timed:
                fail(f"the sign-off report's worst {kind} pin {report_pin} is not in the signoff_{corner} table")
            unit = "ns" if kind == "slew" else "fF"
            say(f"  {names[corner]} {kind:11} worst ratio {ratio:.3f} at {pin} ({value:.4g} of {limit:.4g} {unit}); "
                f"least slack {report_pin} {report_value / report_limit:.3f} in the report, "
                f"{timed[0][4]:.4g} {unit} here against {report_value:.4g}")

    # ==========================================================================
    # Flow estimate against sign-off
    # ==========================================================================

    factors_of = {}
    for corner in FLOW_CORNERS:
        for kind in KINDS:
            signoff = ratios[f"signoff_{corner}", corner, kind]
            say()
            say(f"{kind} at {names[corner]}, sign-off over flow estimate on each signal net")
            for view in FLOW_VIEWS:
                flow    = ratios[view, corner, kind]
                factors = growth(signoff, flow)
                if not factors:
                    fail(f"no net of the {view} view matches sign-off for {kind} at {corner}")
                loaded = [entry[0] for entry in factors.values() if entry[2] >= LOADED_RATIO]
                worst  = max(factors.items(), key=lambda item: item[1][0])
                factors_of[view, corner, kind] = factors
                say(f"  {VIEW_NAMES[view]}: worst flow ratio {worst_ratio(flow)[0]:.3f}, "
                    f"{len(factors)} nets, factor {spread([entry[0] for entry in factors.values()])}")
                say(f"    largest factor {worst[1][0]:.3f} on {worst[0]} (sign-off {worst[1][1]:.3f}, flow {worst[1][2]:.3f})")
                if loaded:
                    say(f"    {len(loaded)} nets at flow ratio {LOADED_RATIO} or more: factor {spread(loaded)}")
                else:
                    say(f"    no net at flow ratio {LOADED_RATIO} or more")

            say(f"  the {WORST_NETS} nets worst at sign-off: sign-off ratio, 5_1_grt and 4_cts ratios, factor to 5_1_grt")
            grt = ratios["grt", corner, kind]
            cts = ratios["cts", corner, kind]
            for key, entry in sorted(signoff.items(), key=lambda item: -item[1][0])[:WORST_NETS]:
                grt_ratio = f"{grt[key][0]:.3f}" if key in grt else "none"
                cts_ratio = f"{cts[key][0]:.3f}" if key in cts else "none"
                factor    = f"{entry[0] / grt[key][0]:.3f}" if key in grt and grt[key][0] > 0 else "none"
                net_kind  = f" ({entry[3]})" if entry[3] != "signal" else ""
                say(f"    {key}{net_kind}: {entry[0]:.3f} {grt_ratio} {cts_ratio} {factor}")

    # ==========================================================================
    # Setup slack
    # ==========================================================================

    signoff_slacks, signoff_worst = read_endpoints(
        os.path.join(arguments.signoff, "timing", "func", names["slow"], "sta.tsv"))
    eco_slacks, eco_worst = read_endpoints(
        os.path.join(arguments.eco, "timing", "func", names["slow"], "sta.tsv"))
    with open(need(arguments.eco_log)) as log:
        before = re.search(r"^eco: before worst setup (-?[0-9.]+) ns", log.read(), re.MULTILINE)
    if not before:
        fail(f"{arguments.eco_log}: no 'eco: before' line")

    _, own_slacks, own_worst = tables["signoff_slow"]
    shared = [pin for pin in signoff_slacks if pin in own_slacks]
    if not shared or own_worst is None:
        fail("the signoff_slow table has no endpoint of the sign-off timing")
    say()
    say(f"setup at {names['slow']}, func mode")
    say(f"  sign-off worst {signoff_worst:.4f} ns; this script's timing of the same layout "
        f"{own_worst:.4f} ns, endpoints within {max(abs(own_slacks[pin] - signoff_slacks[pin]) for pin in shared):.4f} ns")
    say(f"  ECO stage with the sign-off SPEF of the layout before it: worst {float(before.group(1)):.4f} ns in its log, "
        f"{eco_worst:.4f} ns in its sign-off timing")

    worst_ends = sorted(signoff_slacks, key=lambda pin: signoff_slacks[pin])[:WORST_ENDS]
    losses_of  = {}
    for label, slacks in (("grt", tables["grt"][1]), ("grt_func", tables["grt_func"][1]), ("eco", eco_slacks)):
        found = [pin for pin in worst_ends if pin in slacks]
        if not found:
            fail(f"none of the {WORST_ENDS} worst sign-off endpoints is timed in the {label} view")
        losses = {pin: slacks[pin] - signoff_slacks[pin] for pin in found}
        losses_of[label] = losses
        name = VIEW_NAMES.get(label, "ECO stage, sign-off SPEF before the ECO")
        say(f"  {name}: worst {tables[label][2] if label in tables else eco_worst:.4f} ns, "
            f"{len(found)} of the {WORST_ENDS} worst sign-off endpoints timed")
        say(f"    loss to sign-off: median {statistics.median(losses.values()):.4f} ns, "
            f"worst {max(losses.values()):.4f} ns on {max(losses, key=losses.get)}, least {min(losses.values()):.4f} ns")
        first = worst_ends[0]
        if first in losses:
            say(f"    worst sign-off endpoint {first}: {slacks[first]:.4f} ns here, {signoff_slacks[first]:.4f} ns at sign-off, "
                f"loss {losses[first]:.4f} ns")

    # ==========================================================================
    # Recommendation
    # ==========================================================================

    say()
    say(f"recommended margins: the largest difference to 5_1_grt, with {RATIO_RESERVE:.2f} of each limit "
        f"and {SETUP_RESERVE:.2f} ns of setup slack kept free at sign-off")
    for kind, variable in (("slew", "SLEW_MARGIN"), ("capacitance", "CAP_MARGIN")):
        factors = [entry for corner in FLOW_CORNERS for entry in factors_of["grt", corner, kind].values()]
        loaded  = [entry[0] for entry in factors if entry[2] >= LOADED_RATIO]
        worst   = max(entry[0] for entry in factors)
        margin  = 1 - (1 - RATIO_RESERVE) / worst
        say(f"  {variable}: largest factor {worst:.3f}, 1 - {1 - RATIO_RESERVE:.2f}/{worst:.3f} = {margin:.3f}, "
            f"so {math.ceil(100 * margin)}")
        if loaded:
            alone = 1 - (1 - RATIO_RESERVE) / max(loaded)
            say(f"    nets at flow ratio {LOADED_RATIO} or more alone: largest factor {max(loaded):.3f}, "
                f"1 - {1 - RATIO_RESERVE:.2f}/{max(loaded):.3f} = {alone:.3f}, so {math.ceil(100 * alone)}")
    loss   = max(losses_of["grt_func"].values())
    margin = loss + SETUP_RESERVE
    say(f"  SETUP_SLACK_MARGIN: worst loss {loss:.4f} ns of the {WORST_ENDS} worst endpoints, "
        f"{loss:.4f} + {SETUP_RESERVE:.2f} = {margin:.4f}, so {math.ceil(100 * margin) / 100:.2f} ns")

if __name__ == "__main__":
    main()
