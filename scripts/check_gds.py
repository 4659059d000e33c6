#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_gds.py
# Holds the GDS free of TopMetal2 shapes
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


def topmetal2_layers(layer_properties):
    """Layer and datatype of every TopMetal2 purpose in the kit's layer properties."""
    layers = set()
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if name.split(".")[0] == "TopMetal2" and match:
            layers.add((int(match.group(1)), int(match.group(2))))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--case", help="Python file that edits the loaded layout before the check")
    parser.add_argument("--layers", help="KLayout layer properties of the kit")
    arguments = parser.parse_args()

    layer_properties = arguments.layers
    if layer_properties is None:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set, so the kit's layer properties cannot be found")
        layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(layer_properties):
        fail(f"no layer properties at {layer_properties}")
    purposes = topmetal2_layers(layer_properties)
    if not purposes:
        fail(f"{layer_properties} defines no TopMetal2 layer")

    # Any datatype on a TopMetal2 layer number counts, named in the kit or not
    numbers = sorted({layer for layer, _ in purposes})
    print(f"check_gds: TopMetal2 is GDS layer {', '.join(map(str, numbers))} "
          f"({', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(purposes))} named in the kit)")

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, not one")
    top = tops[0]

    if arguments.case:
        print(f"check_gds: applying {os.path.basename(arguments.case)}")
        with open(arguments.case) as case:
            exec(case.read(), {"layout": layout, "kdb": kdb, "topmetal2": min(purposes)})

    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                first = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            count += 1
            shapes.next()
        if count:
            print(f"check_gds: {count} shapes on {info.layer}/{info.datatype}, the first at {first}")
            found += count

    cells = sum(1 for _ in layout.each_cell())
    print(f"check_gds: {arguments.gds}, top cell {top.name}, {cells} cells")
    if found:
        fail(f"{found} shapes on TopMetal2")
    print("check_gds: PASS no TopMetal2 shape")


if __name__ == "__main__":
    main()
