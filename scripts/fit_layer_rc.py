# ------------------------------------------------------------------------------
# fit_layer_rc.py
# Layer RC of the flow's estimates fitted to sign-off
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import numpy

LAYERS     = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS       = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
WIRE_KINDS = ["signal", "clock"]

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
C_SCALE     = {"FF": 1e-3, "PF": 1.0}
R_SCALE     = {"OHM": 1.0, "KOHM": 1e3}

# Global routes run from routing cell to routing cell, so they overstate the
# length of short nets, whose load is mostly pins. The fit takes the nets with
# at least this much estimated wire, in um.
FIT_LENGTH = 50.0

# A fitted value replaces the reference only where the two differ by more than
# this many standard errors of the fit
SIGNIFICANCE = 3.0


def fail(text):
    print(f"fit_layer_rc: FAIL {text}")
    sys.exit(1)


def say(text=""):
    print(f"fit_layer_rc: {text}".rstrip())


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def percentile(values, fraction):
    ordered = numpy.sort(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def spread(values):
    return (f"median {numpy.median(values):.3f}, 95th {percentile(values, 0.95):.3f}, "
            f"99th {percentile(values, 0.99):.3f}, max {numpy.max(values):.3f}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ==============================================================================
# SPEF
# ==============================================================================

def read_spef(path, edit=None, whole=True):
    """Total capacitance in pF, summed resistance in ohm and pin count of every
    net. The estimator's SPEF leaves the capacitance at pin nodes out of the
    lines, so only its header totals count."""
    with open(need(path)) as spef:
        lines = spef.read().split("\n")
    if edit:
        exec(edit, {"spef": lines})

    names   = {}
    nets    = {}
    c_scale = None
    r_scale = None
    section = "header"
    net     = None
    for index, line in enumerate(lines, 1):
        fields = line.split()
        where  = f"{path}:{index}"
        if not fields:
            continue
        key = fields[0]
        try:
            if key in HEADER_KEYS and section == "header":
                if key == "*C_UNIT":
                    c_scale = float(fields[1]) * C_SCALE[fields[2]]
                elif key == "*R_UNIT":
                    r_scale = float(fields[1]) * R_SCALE[fields[2]]
            elif key in ("*NAME_MAP", "*PORTS") and net is None:
                section = key
            elif section == "*NAME_MAP" and len(fields) == 2 and key.startswith("*"):
                names[key] = plain(fields[1])
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                pass
            elif key == "*D_NET" and len(fields) == 3 and net is None:
                net     = names.get(fields[1], plain(fields[1]))
                total   = float(fields[2]) * c_scale
                summed  = [0.0, 0.0, 0]
                section = key
            elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                section = key
            elif section == "*CONN" and key in ("*I", "*P") and len(fields) >= 3:
                summed[2] += 1
            elif section == "*CAP" and len(fields) in (3, 4) and key.isdigit():
                summed[0] += float(fields[-1]) * c_scale
            elif section == "*RES" and len(fields) == 4 and key.isdigit():
                summed[1] += float(fields[3]) * r_scale
            elif key == "*END" and len(fields) == 1 and net is not None:
                if whole and abs(summed[0] - total) > 1e-6 * max(1.0, total):
                    fail(f"{where}: net {net} totals {total:.6g} pF in its header and {summed[0]:.6g} pF in its lines")
                nets[net] = (total, summed[1], summed[2])
                net     = None
                section = "nets"
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError, TypeError):
            fail(f"{where}: cannot read the line '{line}'")
    if net is not None:
        fail(f"{path}: net {net} has no *END, the file is cut")
    if not nets:
        fail(f"{path}: no net")
    return nets


def read_table(path, columns):
    """Rows of a tab-separated table that closes with an end line."""
    rows = []
    with open(need(path)) as table:
        lines = table.read().split("\n")
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields == ["end"]:
            return rows
        if len(fields) != columns:
            fail(f"{path}:{index}: cannot read the line '{line}'")
        rows.append((index, fields))
    fail(f"{path}: no end line, the session did not finish")


def read_pin_caps(path):
    pins = {}
    for index, (name, cap) in read_table(path, 2):
        try:
            pins[plain(name)] = float(cap)
        except ValueError:
            fail(f"{path}:{index}: cannot read the pin capacitance '{cap}'")
    return pins


def read_database(path):
    """Values that the estimator takes from the database where no line names
    the layer, in kOhm/um and pF/um, and kOhm per via."""
    values = {}
    for index, (name, resistance, capacitance) in read_table(path, 3):
        try:
            values[name] = (float(resistance), None if capacitance == "-" else float(capacitance))
        except ValueError:
            fail(f"{path}:{index}: cannot read the values of {name}")
    return values


def read_kit(path):
    """Layer, via and wire values of the kit's platform file."""
    values = {}
    with open(need(path)) as kit:
        for index, line in enumerate(kit, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "set_layer_rc":
                    options = dict(zip(fields[1::2], fields[2::2]))
                    if "-layer" in options:
                        values[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                    else:
                        values[options["-via"]] = (float(options["-resistance"]), None)
                elif fields[0] == "set_wire_rc" and fields[1] in ("-signal", "-clock"):
                    options = dict(zip(fields[2::2], fields[3::2]))
                    values[fields[1][1:]] = (float(options["-resistance"]), float(options["-capacitance"]))
                else:
                    raise KeyError
            except (KeyError, ValueError, IndexError):
                fail(f"{path}:{index}: cannot read the line '{line.rstrip()}'")
    return values


# ==============================================================================
# Fit
# ==============================================================================

def fit(columns, target, reference, labels):
    """Least squares of target on the columns. A value stays at its reference
    where its column holds no data or where the fit cannot tell it from the
    reference, the closest first, and the others are fitted again."""
    count  = columns.shape[1]
    fixed  = {k: reference[k] for k in range(count) if not columns[:, k].any()}
    while True:
        free  = [k for k in range(count) if k not in fixed]
        rest  = target - sum((columns[:, k] * value for k, value in fixed.items()), numpy.zeros(len(target)))
        block = columns[:, free]
        value = numpy.linalg.lstsq(block, rest, rcond=None)[0]
        error = rest - block @ value
        sigma = numpy.sqrt(numpy.diag(numpy.linalg.inv(block.T @ block)) * (error @ error) / (len(rest) - len(free)))
        close = [(abs(v - reference[k]) / s, k) for k, v, s in zip(free, value, sigma)
                 if reference[k] is not None and abs(v - reference[k]) <= SIGNIFICANCE * s]
        if not close:
            break
        k = min(close)[1]
        fixed[k] = reference[k]
    values = dict(fixed)
    errors = {}
    for k, v, s in zip(free, value, sigma):
        if v <= 0:
            fail(f"the fit gives {labels[k]} the value {v:.4g}, which is not positive")
        values[k] = v
        errors[k] = s
    return [values[k] for k in range(count)], [errors.get(k) for k in range(count)]


def load_factors(wire, pins, estimate):
    """Sign-off load over estimated load on each net."""
    return (wire + pins) / (estimate + pins)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="parasitics folder of the sign-off run")
    parser.add_argument("--lengths", required=True, help="folder written by fit_layer_rc.tcl")
    parser.add_argument("--kit", required=True, help="the kit's platform RC file")
    parser.add_argument("--output", required=True, help="layer RC file to write")
    parser.add_argument("--case", help="Python file that edits the sign-off SPEF lines")
    arguments = parser.parse_args()

    found = glob.glob(os.path.join(arguments.signoff, "slow_*.spef"))
    if len(found) != 1:
        fail(f"no single slow SPEF in {arguments.signoff}")
    edit = None
    if arguments.case:
        say(f"applying {os.path.basename(arguments.case)}")
        with open(need(arguments.case)) as case:
            edit = case.read()
    signoff = read_spef(found[0], edit)
    say(f"{len(signoff)} nets in {found[0]}")

    kit      = read_kit(arguments.kit)
    database = read_database(os.path.join(arguments.lengths, "reference.tsv"))
    pin_caps = read_pin_caps(os.path.join(arguments.lengths, "nets.tsv"))
    routes   = {layer: read_spef(os.path.join(arguments.lengths, f"global_{layer}_slow.spef"), whole=False)
                for layer in LAYERS}
    steiner  = read_spef(os.path.join(arguments.lengths, "placement_slow.spef"), whole=False)
    clocks   = read_spef(os.path.join(arguments.lengths, "placement_clock_slow.spef"), whole=False)

    reference = {}
    for name in LAYERS + VIAS:
        if name in kit:
            reference[name] = kit[name]
        elif name in database:
            reference[name] = database[name]
        else:
            fail(f"neither the kit nor the database gives values for {name}")
    for kind in WIRE_KINDS:
        if kind not in kit:
            fail(f"the kit file has no set_wire_rc -{kind} line")
    unset = [name for name in LAYERS + VIAS if name not in kit]
    if unset:
        say(f"the kit file sets no values for {', '.join(unset)}, so the estimator takes them from the database")

    names   = sorted(signoff)
    missing = [name for name in names if name not in pin_caps or name not in steiner or name not in clocks
               or any(name not in route for route in routes.values())]
    if missing:
        fail(f"{len(missing)} nets of sign-off have no estimate, for example {missing[0]}")

    wire       = numpy.array([signoff[name][0] for name in names]) * 1e3
    resistance = numpy.array([signoff[name][1] for name in names])
    pins       = numpy.array([pin_caps[name] for name in names])
    pin_count  = numpy.array([float(signoff[name][2]) for name in names])
    length     = numpy.array([[routes[layer][name][0] for layer in LAYERS] for name in names])
    vias       = numpy.array([[routes[layer][name][1] * 1e-3 for layer in LAYERS[1:]] for name in names])
    tree       = numpy.array([steiner[name][0] for name in names])
    is_clock   = numpy.array([clocks[name][0] > 1.5 * steiner[name][0] > 0 for name in names])

    # ==========================================================================
    # Layers and vias
    # ==========================================================================

    rows = length.sum(axis=1) >= FIT_LENGTH
    say(f"{rows.sum()} of {len(names)} nets have at least {FIT_LENGTH:.0f} um of global route, "
        f"with {100 * wire[rows].sum() / wire.sum():.1f}% of sign-off's wire capacitance")
    for layer, total in zip(LAYERS, length.sum(axis=0)):
        say(f"  {layer:9} {total / 1e3:9.1f} mm of global route")

    c_reference = [reference[layer][1] * 1e3 for layer in LAYERS]
    c_value, c_error = fit(length[rows], wire[rows], c_reference, LAYERS)

    r_columns   = numpy.hstack([length, vias])
    r_reference = [reference[name][0] * 1e3 for name in LAYERS + VIAS]
    r_value, r_error = fit(r_columns[rows], resistance[rows], r_reference, LAYERS + VIAS)

    def shown(value, error, digits):
        return f"{value:.{digits}f} +- {error:.{digits}f}" if error is not None else f"{value:.{digits}f} kept"

    say()
    say("layer      resistance, ohm/um                capacitance, fF/um")
    say("           reference  fitted                 reference  fitted")
    for k, layer in enumerate(LAYERS):
        say(f"  {layer:9} {r_reference[k]:9.4f}  {shown(r_value[k], r_error[k], 4):21}  "
            f"{c_reference[k]:9.4f}  {shown(c_value[k], c_error[k], 4)}")
    say("via        resistance, ohm")
    for k, via in enumerate(VIAS, len(LAYERS)):
        say(f"  {via:9} {r_reference[k]:9.2f}  {shown(r_value[k], r_error[k], 2)}")

    # ==========================================================================
    # Placement estimate
    # ==========================================================================

    wire_values = {}
    say()
    say("wire       resistance, ohm/um                capacitance, fF/um")
    for kind in WIRE_KINDS:
        kind_rows = (is_clock if kind == "clock" else ~is_clock) & (tree >= FIT_LENGTH)
        if kind_rows.sum() < 10:
            fail(f"only {kind_rows.sum()} {kind} nets have {FIT_LENGTH:.0f} um of estimated wire")
        c_kind = kit[kind][1] * 1e3
        r_kind = kit[kind][0] * 1e3
        (c_new,), (c_new_error,) = fit(tree[kind_rows, None], wire[kind_rows], [c_kind], [kind])

        # The estimator adds a via at each pin, which the second column takes
        (r_new, _), (r_new_error, _) = fit(numpy.column_stack([tree, pin_count])[kind_rows], resistance[kind_rows],
                                           [r_kind, None], [kind, "pins"])
        wire_values[kind] = (r_new, c_new)
        say(f"  {kind:9} {r_kind:9.4f}  {shown(r_new, r_new_error, 4):21}  {c_kind:9.4f}  "
            f"{shown(c_new, c_new_error, 4)}   {kind_rows.sum()} nets")

    # ==========================================================================
    # Agreement with sign-off
    # ==========================================================================

    say()
    say("sign-off load over estimated load per net, the fitted nets and all nets")
    new_routes = length @ numpy.array(c_value)
    old_routes = length @ numpy.array(c_reference)
    for label, estimate in (("global route, reference", old_routes), ("global route, fitted", new_routes)):
        for subset, mask in (("fitted", rows), ("all", numpy.ones(len(names), bool))):
            factors = load_factors(wire[mask], pins[mask], estimate[mask])
            say(f"  {label:25} {subset:6} wire {wire[mask].sum() / estimate[mask].sum():.3f}, load {spread(factors)}")
    for label, values in (("placement, reference", {kind: kit[kind][1] * 1e3 for kind in WIRE_KINDS}),
                          ("placement, fitted", {kind: wire_values[kind][1] for kind in WIRE_KINDS})):
        estimate = tree * numpy.where(is_clock, values["clock"], values["signal"])
        mask     = tree >= FIT_LENGTH
        factors  = load_factors(wire[mask], pins[mask], estimate[mask])
        say(f"  {label:25} fitted wire {wire[mask].sum() / estimate[mask].sum():.3f}, load {spread(factors)}")

    say("sign-off resistance over estimated resistance per fitted net")
    for label, values in (("global route, reference", r_reference), ("global route, fitted", r_value)):
        estimate = r_columns[rows] @ numpy.array(values)
        say(f"  {label:25} {spread(resistance[rows] / estimate)}")

    # ==========================================================================
    # Layer RC file
    # ==========================================================================

    lines = [
        "# " + "-" * 78,
        "# layer_rc.tcl",
        "# Layer RC for the flow's parasitic estimates",
        "# " + "-" * 78,
        "",
        "# Generated by scripts/fit_layer_rc.py, fitted to sign-off's slow extraction of",
        "# the routed layout by least squares on the capacitance and resistance of each",
        f"# net with at least {FIT_LENGTH:.0f} um of global route, against the estimates of the",
        "# same routes. Where the fit cannot tell a value from the kit's, or from the",
        "# database's for a layer that the kit leaves out, that value is kept.",
    ]
    for k, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer:9} -resistance {r_value[k] * 1e-3:.5E} "
                     f"-capacitance {c_value[k] * 1e-3:.5E}")
    for kind in WIRE_KINDS:
        r_new, c_new = wire_values[kind]
        lines.append(f"set_wire_rc -{kind:6}          -resistance {r_new * 1e-3:.5E} -capacitance {c_new * 1e-3:.5E}")
    lines.append("")
    for k, via in enumerate(VIAS, len(LAYERS)):
        lines.append(f"set_layer_rc -via {via:11} -resistance {r_value[k] * 1e-3:.5E}")
    for name, (value, _) in kit.items():
        if name not in LAYERS + VIAS + WIRE_KINDS:
            lines.append(f"set_layer_rc -via {name:11} -resistance {value:.5E}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    say()
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
