# ------------------------------------------------------------------------------
# write_pin_map.py
# Pin map of the trk block with its budgets
# ------------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

from openroad import Design, Tech

COLUMNS = ["pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um", "edge",
           "clock", "delay_max_ns", "delay_min_ns", "constraint"]

# Port environment that the chip replaces with its own
ENVIRONMENT = ("set_driving_cell", "set_load")


def fail(message):
    print(f"write_pin_map: FAIL {message}")
    sys.exit(1)


def sdc_commands(path):
    """Commands of a written SDC, each on one line."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def port_sections(command):
    """Ports of a command, each with the option that precedes it (-from, -to or none)."""
    sections = []
    option = ""
    for match in re.finditer(r"(-from|-to|-through)\b|get_ports \{([^}]*)\}", command):
        if match.group(1):
            option = match.group(1)
        else:
            sections.append((option, match.group(2)))
    return sections


def budgets(path):
    """Clock, port delays and other constraints of each port, from a written SDC."""
    ports = {}

    def port(name):
        return ports.setdefault(name, {"clock": "", "max": "", "min": "", "constraint": []})

    for command in sdc_commands(path):
        words = command.split()
        sections = port_sections(command)
        if not sections or words[0] in ENVIRONMENT or words[0] == "current_design":
            continue
        if words[0] == "create_clock":
            period = float(words[words.index("-period") + 1])
            for _, name in sections:
                port(name)["clock"] = words[words.index("-name") + 1]
                port(name)["constraint"].append(f"clock, period {period:g} ns")
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"get_clocks \{([^}]*)\}", command).group(1)
            for _, name in sections:
                entry = port(name)
                entry["clock"] = clock
                for limit in ("max", "min"):
                    if f"-{limit}" in words or ("-max" not in words and "-min" not in words):
                        entry[limit] = f"{float(words[1]):g}"
        elif words[0] == "set_max_delay":
            for option, name in sections:
                side = "from" if option == "-from" else "to"
                port(name)["constraint"].append(f"max_delay {float(words[-1]):g} ns {side} the pin")
        elif words[0] == "set_false_path":
            kind = "no hold check" if "-hold" in words else "no setup check" if "-setup" in words else "false path"
            for _, name in sections:
                port(name)["constraint"].append(kind)
        elif words[0] == "set_case_analysis":
            for _, name in sections:
                port(name)["constraint"].append(f"tied to {words[1]}")
        else:
            fail(f"no reading for this constraint on a port: {command[:120]}")
    return ports


def edge(box, die):
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return " ".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("sdc")
    parser.add_argument("csv")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    tech = Tech()
    for library in arguments.liberty:
        tech.readLiberty(library)
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    # The timer writes the SDC back with every port named
    written = os.path.join(os.path.dirname(os.path.abspath(arguments.csv)), "trk_pins.sdc")
    design.evalTclString(f"read_sdc {arguments.sdc}")
    design.evalTclString(f"write_sdc -no_timestamp -digits 4 {written}")
    constraints = budgets(written)
    os.remove(written)

    rows = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        entry = constraints.pop(name, {"clock": "", "max": "", "min": "", "constraint": []})
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"pin {name} has no shape")
        for box in sorted(boxes, key=lambda box: (box.xMin(), box.yMin())):
            rows.append({
                "pin":          name,
                "direction":    bterm.getIoType().lower(),
                "use":          bterm.getSigType().lower(),
                "layer":        box.getTechLayer().getName(),
                "x_um":         f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}",
                "y_um":         f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}",
                "width_um":     f"{(box.xMax() - box.xMin()) / dbu:.3f}",
                "height_um":    f"{(box.yMax() - box.yMin()) / dbu:.3f}",
                "edge":         edge(box, die),
                "clock":        entry["clock"],
                "delay_max_ns": entry["max"],
                "delay_min_ns": entry["min"],
                "constraint":   "; ".join(entry["constraint"]),
            })
    if constraints:
        fail(f"the SDC names ports that the block lacks: {' '.join(sorted(constraints))}")

    with open(arguments.csv, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"write_pin_map: {arguments.csv}, {len(rows)} rows")


if __name__ == "__main__":
    main()
