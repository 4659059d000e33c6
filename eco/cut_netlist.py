# ------------------------------------------------------------------------------
# cut_netlist.py
# Cuts a mapped netlist at its registers and macros
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Registers, latches, clock gates and macros are cut. Their outputs become
# inputs of the top named after the instance, and their inputs become outputs.
CUT_CELL = re.compile(r"^(sg13g2_s?df\w*|sg13g2_dl\w*|sg13g2_\w*lgcp\w*|sg13g2_sighold|RM_\w+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--list", required=True, help="ports added, with their instance and pin")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
module = re.search(r"module\s+trk\s*\((.*?)\);(.*?)endmodule", text, re.DOTALL)
if not module:
    sys.exit("cut_netlist: no module trk in " + arguments.netlist)
header, body = module.group(1), module.group(2)
body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.DOTALL)


def port_name(instance, pin):
    name = instance.lstrip("\\").replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
    return f"cut_{name}_{pin}"


kept = []
ports = []
declarations = []
assigns = []
cut = []
port_map = []
position = 0
for match in INSTANCE.finditer(body):
    cell, instance, pins = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    if not CUT_CELL.match(cell):
        continue
    kept.append(body[position:match.start()])
    position = match.end()
    cut.append(f"{instance.lstrip(chr(92))} {cell}")
    for pin, net in PIN.findall(pins):
        net = net.strip()
        if not net or pin in ("VDD", "VSS"):
            continue
        net += " "
        port = port_name(instance, pin)
        ports.append(port)
        port_map.append(f"{port} {instance.lstrip(chr(92))} {pin}")
        if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
            declarations.append(f"  input {port};")
            assigns.append(f"  assign {net} = {port};")
        else:
            declarations.append(f"  output {port};")
            assigns.append(f"  assign {port} = {net};")
kept.append(body[position:])
if not cut:
    sys.exit("cut_netlist: no register found in " + arguments.netlist)

with open(arguments.output, "w") as output:
    output.write(f"module trk({header}, {', '.join(ports)});\n")
    output.write("\n".join(declarations) + "\n")
    output.write("".join(kept))
    output.write("\n".join(assigns) + "\nendmodule\n")
with open(arguments.list, "w") as listing:
    listing.write("\n".join(port_map) + "\n")
print(f"cut_netlist: {len(cut)} instances cut, {len(ports)} ports added")
