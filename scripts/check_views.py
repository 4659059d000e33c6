# ------------------------------------------------------------------------------
# check_views.py
# Holds the hand-off views to the routed trk block
# ------------------------------------------------------------------------------

import argparse
import collections
import filecmp
import os
import re
import shutil
import subprocess
import sys

import odb

# A Liberty arc may differ from flat timing with the derates by 10 ps. The
# models are shifted onto the writer's own flat timing of the database at this
# index point, so what remains is the difference to this run on the netlist
# view. The model lumps the block's own port wire into the pin capacitance where
# this run reduces it to a pi model (2.3 ps on done, whose wire is 0.16 pF).
# 10 ps is well above that and a third of the flow's 30 ps hold margin. The
# netlist view keeps the antenna diodes, which 6_final.v leaves out: without
# their load a register-port arc came out 26 ps fast.
TOLERANCE = 0.010

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS       = ["TopVia2", "TopMetal2"]
CHECK_KINDS       = {"setup_rising": "max", "hold_rising": "min"}
CLOCK_KINDS       = {"min_clock_tree_path", "max_clock_tree_path"}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def stop(message):
    fail(message)
    print("check_views: FAIL the check could not finish")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        stop(f"no file at {path}")
    with open(path) as source:
        return source.read()


# ==============================================================================
# Readers
# ==============================================================================

def netlist_ports(text):
    """Direction of each bit of the top module's ports."""
    module = re.search(r"^module trk\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        stop("the netlist has no module trk")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", module.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        stop("no ports found in module trk")
    return ports


def read_lef(text):
    lef = {"size": None, "pins": {}, "obstructions": {}, "layers": set()}
    pin = None
    obstruction = False
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "rects": [],
                                                    "ANTENNAGATEAREA": [], "ANTENNADIFFAREA": []})
        elif keyword == "OBS":
            obstruction = True
        elif keyword == "END" and len(words) == 1:
            if obstruction:
                obstruction = False
        elif keyword == "END" and pin is not None and len(words) == 2:
            pin = None
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            pin[keyword.lower()] = words[1]
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
            if len(words) != 5 or words[2] != "LAYER":
                fail(f"LEF line {number} gives {keyword} without a layer: {line.strip()}")
            else:
                pin[keyword].append((float(words[1]), words[3]))
        elif keyword == "LAYER":
            layer = words[1]
            lef["layers"].add(layer)
            if obstruction:
                lef["obstructions"].setdefault(layer, [])
        elif keyword == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif keyword == "RECT" and obstruction:
            lef["obstructions"][layer].append(tuple(map(float, words[1:5])))
    return lef


def read_liberty(text):
    """Pins with direction, capacitance, clock flag and timing groups, and the pg_pins."""
    pins = {}
    supplies = {}
    stack = []
    pin = supply = timing = table = None
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith(("/*", "*")):
            continue
        if line.endswith("{"):
            match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', line)
            kind = match.group(1) if match else line[:-1].strip()
            stack.append(kind)
            if kind == "pin":
                pin = pins.setdefault(match.group(2), {"direction": None, "capacitance": 0.0,
                                                       "clock": False, "arcs": []})
            elif kind == "pg_pin":
                supply = supplies.setdefault(match.group(2), {})
            elif kind == "timing" and pin is not None:
                timing = {"tables": {}}
                pin["arcs"].append(timing)
            elif timing is not None:
                table = timing["tables"].setdefault(kind, {})
            continue
        if line.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "pin":
                pin = None
            elif kind == "pg_pin":
                supply = None
            elif kind == "timing":
                timing = None
            else:
                table = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and pin is not None and stack[-1] == "pin":
            key, value = attribute.groups()
            if key == "direction":
                pin["direction"] = value
            elif key == "capacitance":
                pin["capacitance"] = float(value)
            elif key == "clock":
                pin["clock"] = value == "true"
        elif attribute and supply is not None and stack[-1] == "pg_pin":
            supply[attribute.group(1)] = attribute.group(2)
        elif attribute and timing is not None and stack[-1] == "timing":
            timing[attribute.group(1)] = attribute.group(2)
        values = re.match(r'(index_1|values)\("([^"]*)"\)', line)
        if values and table is not None:
            table[values.group(1)] = [float(value) for value in values.group(2).split(",")]
    return pins, supplies


def lookup(table, load):
    """Linear interpolation on a one-dimensional load table, as the timer does."""
    loads = table["index_1"]
    values = table["values"]
    for at in range(len(loads) - 1):
        if load <= loads[at + 1] or at == len(loads) - 2:
            return values[at] + (load - loads[at]) * (values[at + 1] - values[at]) / (loads[at + 1] - loads[at])


# ==============================================================================
# Flat timing
# ==============================================================================

def flat_timing(corner, arguments, work):
    """Setup, hold and clock-to-output figures of each port from a flat run."""
    libraries = os.environ.get(f"VIEWS_LIBS_{corner}", "").split()
    if not libraries:
        stop(f"VIEWS_LIBS_{corner} names no Liberty files")
    for library in libraries:
        if not os.path.isfile(library):
            stop(f"no Liberty file at {library}")
    if shutil.which("sta") is None:
        stop("OpenSTA (sta) is not on the path")

    table = os.path.join(work, f"flat_{corner}.tsv")
    log = os.path.join(work, f"flat_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ,
                       CHECK_LIBS=" ".join(libraries),
                       CHECK_NETLIST=os.path.join(arguments.views, "trk.v"),
                       CHECK_SDC=os.path.join(arguments.views, "trk_func_model.sdc"),
                       CHECK_SPEF=os.path.join(arguments.views, f"trk_{corner}.spef"),
                       CHECK_LOAD=str(arguments.load),
                       CHECK_OUT=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    with open(log, "w") as output:
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            stop(f"{corner}: the flat run timed out, see {log}")
    text = read_text(log)
    if run.returncode != 0 or not os.path.isfile(table):
        stop(f"{corner}: the flat run failed, see {log}")

    for line in text.splitlines():
        if re.match(r"(Warning|Error)", line):
            fail(f"{corner}: flat run says {line[:160]}")

    # Input figures are the port's setup and hold requirement against the clock
    # edge at the clock pin: data delay plus library setup less capture latency,
    # and capture latency plus library hold less data delay. Ends without a
    # capture clock are not registers.
    inputs = collections.defaultdict(list)
    outputs = {}
    for number, line in enumerate(read_text(table).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "input" and len(fields) == 10:
            _, run_pass, port, edge, limit, clock, arrival, latency, margin, endpoint = fields
            if clock == "none":
                continue
            arrival, latency, margin = float(arrival), float(latency), float(margin)
            figure = arrival - latency + margin if limit == "max" else latency - arrival + margin
            inputs[(run_pass, port, clock, limit, edge)].append((figure, endpoint))
        elif fields[0] == "output" and len(fields) == 7:
            _, run_pass, port, edge, limit, clock, arrival = fields
            outputs[(run_pass, port, clock, limit, edge)] = float(arrival)
        else:
            stop(f"{table} line {number} is not understood: {line[:120]}")
    return inputs, outputs


# ==============================================================================
# Checks
# ==============================================================================

def check_lef(lef, ports, die):
    width, height = die
    if lef["size"] is None:
        fail("the LEF has no SIZE")
    elif abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        fail(f"LEF SIZE {lef['size'][0]} x {lef['size'][1]} differs from the die {width:.3f} x {height:.3f}")

    for layer in CHIP_LAYERS:
        if layer in lef["layers"]:
            fail(f"the LEF has shapes on {layer}, which belongs to the chip")
    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in lef["obstructions"]]
    if missing:
        fail(f"the LEF has no obstruction on {' '.join(missing)}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(supply)
        if pin is None or pin["use"] != use:
            fail(f"the LEF has no supply pin {supply} with USE {use}")
        elif not pin["rects"] or {rect[0] for rect in pin["rects"]} != {"TopMetal1"}:
            fail(f"supply pin {supply} is not on TopMetal1 alone")

    signals = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            fail(f"LEF pin {name} is not a port of the netlist")
        elif not pin["rects"]:
            fail(f"LEF pin {name} has no shape")
        else:
            signals[name] = pin
    for name, direction in ports.items():
        pin = lef["pins"].get(name)
        if pin is None:
            fail(f"port {name} is not in the LEF")
        elif (pin["direction"] or "").lower() != direction:
            fail(f"port {name} is {direction} in the netlist and {pin['direction']} in the LEF")

    # Pins on the west edge, clk southmost
    lowest = {}
    for name, pin in signals.items():
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if abs(x1) > 0.0005:
                fail(f"pin {name} is not on the west edge (x {x1})")
        lowest[name] = min(rect[2] for rect in pin["rects"])
    southmost = sorted(lowest, key=lowest.get)
    if "clk" not in lowest:
        fail("clk has no pin in the LEF")
    elif southmost[0] != "clk" or (len(southmost) > 1 and lowest[southmost[1]] <= lowest["clk"]):
        fail(f"clk is not the southmost signal pin, {southmost[0]} is")

    # Antenna data for the chip's router
    for name, pin in signals.items():
        keyword = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if not pin[keyword] or min(value for value, _ in pin[keyword]) <= 0.0:
            fail(f"pin {name} ({pin['direction']}) has no {keyword}")
    return len(signals)


def check_obstructions(lef, die, tech, dbu):
    """Pins clear of the obstructions on their layer, which cover the rest of the die."""
    width, height = die
    clearances = collections.defaultdict(list)
    for name, pin in lef["pins"].items():
        for layer, *box in pin["rects"]:
            routing = tech.findLayer(layer)
            if routing is None:
                fail(f"pin {name} is on {layer}, which the kit does not have")
                continue
            run = max(box[2] - box[0], box[3] - box[1])
            spacing = routing.getSpacing(round(max(width, height) * dbu), round(run * dbu)) / dbu
            clearances[layer].append((name, box, spacing))
            for obstruction in lef["obstructions"].get(layer, []):
                dx = max(0.0, obstruction[0] - box[2], box[0] - obstruction[2])
                dy = max(0.0, obstruction[1] - box[3], box[1] - obstruction[3])
                gap = (dx * dx + dy * dy) ** 0.5
                if gap <= 0.0:
                    fail(f"LEF obstruction on {layer} at {obstruction} overlaps or touches pin {name}")
                elif gap < spacing - 0.0005:
                    fail(f"LEF obstruction on {layer} at {obstruction} is {gap:.3f} um from pin {name}, "
                         f"under the {spacing:.3f} um spacing")

    # Open parts of each obstructed layer, in vertical slabs, must lie next to a pin
    for layer, rects in lef["obstructions"].items():
        edges = sorted({0.0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0.0 < x < width})
        for left, right in zip(edges, edges[1:]):
            bottom = 0.0
            for low, high in sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right):
                if low > bottom + 0.0005:
                    check_opening(layer, (left, bottom, right, low), clearances[layer])
                bottom = max(bottom, high)
            if bottom < height - 0.0005:
                check_opening(layer, (left, bottom, right, height), clearances[layer])


def check_opening(layer, opening, clearances):
    for name, box, spacing in clearances:
        if (opening[0] >= box[0] - spacing - 0.0005 and opening[1] >= box[1] - spacing - 0.0005 and
                opening[2] <= box[2] + spacing + 0.0005 and opening[3] <= box[3] + spacing + 0.0005):
            return
    fail(f"LEF obstruction on {layer} leaves {tuple(round(value, 3) for value in opening)} open, "
         f"away from every pin")


def check_liberty_pins(corner, pins, supplies, ports, lef):
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            fail(f"port {name} is not in the {corner} Liberty")
        elif pin["direction"] != direction:
            fail(f"port {name} is {direction} in the netlist and {pin['direction']} in the {corner} Liberty")
    for name in pins:
        if name not in ports:
            fail(f"{corner} Liberty pin {name} is not a port of the netlist")

    # Supply pins of the LEF are pg_pins
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            pg_type = "primary_power" if pin["use"] == "POWER" else "primary_ground"
            if supplies.get(name, {}).get("pg_type") != pg_type:
                fail(f"{corner} Liberty has no pg_pin {name} of type {pg_type}")


def compare_timing(corner, pins, ports, inputs, outputs, load, output_limit):
    """Judges each arc against the flat run with the derates and reports the rest."""
    worst = {}

    def account(kind, difference, where):
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, where)

    # The one clock-to-output value is the latest or the earliest arrival
    labels = {"max": "latest, derated", "min": "earliest, derated"}
    other_limit = {"max": "min", "min": "max"}[output_limit]
    judged_label = labels[output_limit]
    other_label = labels[other_limit]

    covered = set()
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            continue
        for arc in pin["arcs"]:
            kind = arc.get("timing_type", "combinational")
            clock = arc.get("related_pin")
            if kind in CLOCK_KINDS and pin["clock"]:
                continue
            if kind in CHECK_KINDS and direction == "input":
                limit = CHECK_KINDS[kind]
                for edge in ("rise", "fall"):
                    covered.add((name, clock, limit, edge))
                    constraint = arc["tables"].get(f"{edge}_constraint", {}).get("values")
                    flat = inputs.get(("derated", name, clock, limit, edge))
                    if not constraint or len(constraint) != 1:
                        fail(f"{corner} {kind} {name} {edge}: no scalar {edge}_constraint")
                        continue
                    if not flat:
                        fail(f"{corner} {kind} {name} {edge}: no flat path from the port to a {clock} register")
                        continue
                    model = constraint[0]
                    derated, endpoint = max(flat)
                    difference = model - derated
                    account((kind, "derated"), difference, f"{name} {edge}")
                    if abs(difference) > TOLERANCE:
                        fail(f"{corner} {kind} {name} {edge}: Liberty {model:.4f} ns, flat {derated:.4f} ns "
                             f"(at {endpoint}), off by {difference:+.4f} ns")
                    nominal = inputs.get(("nominal", name, clock, limit, edge))
                    if nominal:
                        account((kind, "without derates"), model - max(nominal)[0], f"{name} {edge}")
            elif kind == "rising_edge" and direction == "output":
                at = pin["capacitance"] + load
                for edge in ("rise", "fall"):
                    covered.update({(name, clock, "max", edge), (name, clock, "min", edge)})
                    delays = arc["tables"].get(f"cell_{edge}")
                    flat = outputs.get(("derated", name, clock, output_limit, edge))
                    if not delays or "index_1" not in delays:
                        fail(f"{corner} {kind} {name} {edge}: no cell_{edge} table")
                        continue
                    if flat is None:
                        fail(f"{corner} {kind} {name} {edge}: no flat path from {clock} to the port")
                        continue
                    model = lookup(delays, at)
                    difference = model - flat
                    account((kind, judged_label), difference, f"{name} {edge}")
                    if abs(difference) > TOLERANCE:
                        fail(f"{corner} {kind} {name} {edge}: Liberty {model:.4f} ns at {at:.4f} pF, "
                             f"flat {judged_label} {flat:.4f} ns, off by {difference:+.4f} ns")
                    other = outputs.get(("derated", name, clock, other_limit, edge))
                    if other is not None:
                        account((kind, other_label), model - other, f"{name} {edge}")
                    nominal = outputs.get(("nominal", name, clock, output_limit, edge))
                    if nominal is not None:
                        account((kind, "without derates"), model - nominal, f"{name} {edge}")
            else:
                fail(f"{corner} {name}: {kind} arc against {clock} is not compared by this check")

    # Every flat path from or to a port must have its arc
    for (run_pass, name, clock, limit, edge) in list(inputs) + list(outputs):
        if run_pass == "derated" and (name, clock, limit, edge) not in covered:
            fail(f"{corner} {name} {edge}: flat {limit} path with {clock} but no Liberty arc")

    for (kind, label), (difference, where) in sorted(worst.items()):
        judged = "" if label in ("derated", judged_label) else ", not judged"
        print(f"check_views: {corner} {kind:<12} worst Liberty - flat ({label}{judged}) "
              f"{difference:+.4f} ns at {where}")


def check_copies(arguments, corners):
    pairs = [("trk.gds", os.path.join(arguments.results, "6_final.gds")),
             ("trk_func.sdc", os.path.join(arguments.root, "constraints", "trk_func.sdc")),
             ("trk_shift.sdc", os.path.join(arguments.root, "constraints", "trk_shift.sdc"))]
    pairs += [(f"trk_{corner}.spef", os.path.join(arguments.signoff, "parasitics", f"{corner}.spef"))
              for corner in corners]
    for view, source in pairs:
        path = os.path.join(arguments.views, view)
        if not os.path.isfile(path):
            fail(f"view {view} is missing")
        elif not os.path.isfile(source):
            fail(f"{source}, the source of {view}, is missing")
        elif not filecmp.cmp(path, source, shallow=False):
            fail(f"view {view} differs from {source}")
    for view in ("trk_pwr.v", "trk_pins.csv", "trk_func_model.sdc"):
        if not os.path.isfile(os.path.join(arguments.views, view)):
            fail(f"view {view} is missing")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True, help="folder of 6_final.odb and 6_final.v")
    parser.add_argument("--signoff", required=True, help="sign-off output with parasitics/")
    parser.add_argument("--root", required=True, help="the repository")
    parser.add_argument("--load", type=float, required=True, help="external load on every output in pF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--case", help="Python file that edits the loaded views before the check")
    arguments = parser.parse_args()

    work = os.path.join(arguments.views, "check")
    os.makedirs(work, exist_ok=True)

    # Final netlist and die
    ports = netlist_ports(read_text(os.path.join(arguments.results, "6_final.v")))
    database = odb.dbDatabase.create()
    odb_file = os.path.join(arguments.results, "6_final.odb")
    if not os.path.isfile(odb_file):
        stop(f"no database at {odb_file}")
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    box = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    die = ((box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu)
    print(f"check_views: {len(ports)} ports in 6_final.v, die {die[0]:.3f} x {die[1]:.3f} um")

    views = {"lef": read_text(os.path.join(arguments.views, "trk.lef")),
             "liberty": {corner: read_text(os.path.join(arguments.views, f"trk_{corner}.lib"))
                         for corner in arguments.corners}}
    if arguments.case:
        print(f"check_views: applying {os.path.basename(arguments.case)}")
        with open(arguments.case) as case:
            exec(case.read(), {"views": views, "re": re})

    check_copies(arguments, arguments.corners)
    lef = read_lef(views["lef"])
    signals = check_lef(lef, ports, die)
    check_obstructions(lef, die, database.getTech(), dbu)
    print(f"check_views: LEF read, {signals} signal pins, obstructions on "
          f"{' '.join(layer for layer in lef['obstructions'])}")

    for corner in arguments.corners:
        pins, supplies = read_liberty(views["liberty"][corner])
        check_liberty_pins(corner, pins, supplies, ports, lef)
        output_limit = os.environ.get(f"VIEWS_OUTPUT_LIMIT_{corner}")
        if output_limit not in ("max", "min"):
            stop(f"VIEWS_OUTPUT_LIMIT_{corner} is {output_limit}, not max or min")
        inputs, outputs = flat_timing(corner, arguments, work)
        compare_timing(corner, pins, ports, inputs, outputs, arguments.load, output_limit)

    print("check_views: not compared: clock insertion arcs, output transitions, pin capacitances, shift mode")
    if failures:
        print(f"check_views: FAIL {len(failures)} problems")
        sys.exit(1)
    print(f"check_views: PASS LEF, {len(arguments.corners)} Liberty files and flat timing with the derates "
          f"agree within {TOLERANCE * 1000:.0f} ps")


if __name__ == "__main__":
    main()
