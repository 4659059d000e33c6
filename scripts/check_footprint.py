# ------------------------------------------------------------------------------
# check_footprint.py
# Holds the ECO's abstract and pin map to the base
# ------------------------------------------------------------------------------

import argparse
import collections
import csv
import decimal
import os
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"check_footprint: FAIL {message}")


def stop(message):
    fail(message)
    print("check_footprint: FAIL the check could not finish")
    sys.exit(1)


def number(text):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        return None
    return value if value.is_finite() else None


def shown(value):
    return f"{value.normalize():f}"


# ==============================================================================
# LEF
# ==============================================================================

class Tokens:
    """Words of a LEF file with their line numbers, comments removed"""

    def __init__(self, path):
        if not os.path.isfile(path):
            stop(f"no LEF at {path}")
        self.path = path
        self.words = []
        with open(path) as source:
            for line_number, line in enumerate(source, 1):
                for word in line.split("#", 1)[0].split():
                    self.words.append((word, line_number))
        self.index = 0

    def next(self, what):
        if self.index >= len(self.words):
            stop(f"{self.path} ends inside {what}")
        word = self.words[self.index]
        self.index += 1
        return word

    def done(self):
        return self.index >= len(self.words)

    def statement(self, what):
        """Words up to the closing semicolon"""
        words = []
        while True:
            word, _ = self.next(what)
            if word == ";":
                return words
            words.append(word)

    def unparsed(self, word, line_number, where):
        stop(f"{self.path}:{line_number}: cannot read '{word}' in {where}")


def read_port(tokens, pin, shapes):
    layer = None
    while True:
        word, line_number = tokens.next(f"a port of pin {pin}")
        if word == "END":
            return
        if word == "LAYER":
            words = tokens.statement(f"a layer of pin {pin}")
            if len(words) != 1:
                tokens.unparsed(" ".join(words), line_number, f"a port of pin {pin}")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            words = tokens.statement(f"a shape of pin {pin}")
            values = [number(text) for text in words]
            if layer is None or None in values or (word == "RECT" and len(values) != 4) \
                    or (word == "POLYGON" and (len(values) < 6 or len(values) % 2)):
                tokens.unparsed(" ".join([word] + words), line_number, f"a port of pin {pin}")
            if word == "RECT":
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes[(layer, word, tuple(values))] += 1
        elif word == "CLASS":
            shapes[("CLASS", " ".join(tokens.statement(f"a port of pin {pin}")), ())] += 1
        else:
            tokens.unparsed(word, line_number, f"a port of pin {pin}")


def read_pin(tokens, pin):
    record = {"DIRECTION": None, "USE": None, "shapes": collections.Counter()}
    while True:
        word, line_number = tokens.next(f"pin {pin}")
        if word == "END":
            name, line_number = tokens.next(f"pin {pin}")
            if name != pin:
                tokens.unparsed(f"END {name}", line_number, f"pin {pin}")
            return record
        if word in ("DIRECTION", "USE"):
            words = tokens.statement(f"pin {pin}")
            if len(words) != 1:
                tokens.unparsed(" ".join([word] + words), line_number, f"pin {pin}")
            record[word] = words[0]
        elif word == "PORT":
            read_port(tokens, pin, record["shapes"])
        elif word.startswith("ANTENNA") or word in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR"):
            tokens.statement(f"pin {pin}")
        else:
            tokens.unparsed(word, line_number, f"pin {pin}")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while not tokens.done():
        word, line_number = tokens.next("the library")
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement(word)
        elif word == "UNITS":
            while tokens.next("UNITS")[0] != "END":
                pass
            tokens.next("UNITS")
        elif word == "MACRO":
            name, _ = tokens.next("MACRO")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            if tokens.next("the library")[0] != "LIBRARY":
                tokens.unparsed("END", line_number, "the library")
        else:
            tokens.unparsed(word, line_number, "the library")
    if len(macros) != 1:
        stop(f"{path} holds {len(macros)} macros, not one")
    return macros


def read_macro(tokens, macro):
    # LEF places the origin at 0 0 when the macro gives none
    record = {"CLASS": None, "SIZE": None, "ORIGIN": "0 0", "FOREIGN": None, "pins": {}}
    while True:
        word, line_number = tokens.next(f"macro {macro}")
        if word == "END":
            name, line_number = tokens.next(f"macro {macro}")
            if name != macro:
                tokens.unparsed(f"END {name}", line_number, f"macro {macro}")
            break
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            record[word] = " ".join(tokens.statement(f"macro {macro}"))
        elif word in ("SIZE", "ORIGIN"):
            words = tokens.statement(f"macro {macro}")
            values = [number(text) for text in words if text != "BY"]
            if len(values) != 2 or None in values:
                tokens.unparsed(" ".join([word] + words), line_number, f"macro {macro}")
            record[word] = (" BY " if word == "SIZE" else " ").join(shown(value) for value in values)
        elif word == "PIN":
            pin, _ = tokens.next(f"macro {macro}")
            if pin in record["pins"]:
                stop(f"{tokens.path}:{line_number}: pin {pin} is given twice")
            record["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while tokens.next(f"the obstructions of {macro}")[0] != "END":
                pass
        else:
            tokens.unparsed(word, line_number, f"macro {macro}")
    for key in ("CLASS", "SIZE"):
        if record[key] is None:
            stop(f"{tokens.path}: macro {macro} has no {key}")
    return record


def shape_text(shape):
    layer, kind, values = shape
    if layer == "CLASS":
        return f"port CLASS {kind}"
    return f"{layer} {kind} {' '.join(shown(value) for value in values)}"


def compare_lef(base, eco):
    (base_name, base_macro), = base.items()
    (eco_name, eco_macro), = eco.items()
    if eco_name != base_name:
        fail(f"macro {eco_name}, base {base_name}")
    for key in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE"):
        if eco_macro.get(key) != base_macro.get(key):
            fail(f"{key} {eco_macro.get(key)}, base {base_macro.get(key)}")

    base_pins = base_macro["pins"]
    eco_pins = eco_macro["pins"]
    for pin in sorted(set(base_pins) - set(eco_pins)):
        fail(f"pin {pin} of the base is missing")
    for pin in sorted(set(eco_pins) - set(base_pins)):
        fail(f"pin {pin} is not in the base")
    shapes = 0
    for pin in sorted(set(base_pins) & set(eco_pins)):
        for key in ("DIRECTION", "USE"):
            if eco_pins[pin][key] != base_pins[pin][key]:
                fail(f"pin {pin} {key} {eco_pins[pin][key]}, base {base_pins[pin][key]}")
        base_shapes = base_pins[pin]["shapes"]
        eco_shapes = eco_pins[pin]["shapes"]
        if not base_shapes:
            fail(f"pin {pin} has no shape in the base")
        for shape in sorted((base_shapes - eco_shapes).elements()):
            fail(f"pin {pin} lacks {shape_text(shape)} of the base")
        for shape in sorted((eco_shapes - base_shapes).elements()):
            fail(f"pin {pin} has {shape_text(shape)}, which the base has not")
        shapes += sum(base_shapes.values())
    return eco_macro, len(base_pins), shapes


# ==============================================================================
# Pin map
# ==============================================================================

def read_pin_map(path):
    """Rows of each pin, as the writer gives one row a pin shape"""
    if not os.path.isfile(path):
        stop(f"no pin map at {path}")
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or "pin" not in rows[0]:
        stop(f"{path} has no header with a pin column")
    header = rows[0]
    table = collections.defaultdict(list)
    for line_number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            stop(f"{path}:{line_number}: {len(row)} fields, not {len(header)}")
        table[row[header.index("pin")]].append(tuple(row))
    if not table:
        stop(f"{path} has no pin rows")
    return header, table


def compare_pin_map(base_path, eco_path):
    base_header, base = read_pin_map(base_path)
    eco_header, eco = read_pin_map(eco_path)
    if eco_header != base_header:
        stop(f"pin map columns {','.join(eco_header)}, base {','.join(base_header)}")
    for pin in sorted(set(base) - set(eco)):
        fail(f"pin map: pin {pin} of the base is missing")
    for pin in sorted(set(eco) - set(base)):
        fail(f"pin map: pin {pin} is not in the base")
    for pin in sorted(set(base) & set(eco)):
        if len(base[pin]) == 1 and len(eco[pin]) == 1:
            for column, eco_value, base_value in zip(base_header, eco[pin][0], base[pin][0]):
                if eco_value != base_value:
                    fail(f"pin map: pin {pin} {column} {eco_value}, base {base_value}")
            continue
        base_rows = collections.Counter(base[pin])
        eco_rows = collections.Counter(eco[pin])
        for row in sorted((base_rows - eco_rows).elements()):
            fail(f"pin map: pin {pin} lacks the row {','.join(row)} of the base")
        for row in sorted((eco_rows - base_rows).elements()):
            fail(f"pin map: pin {pin} has the row {','.join(row)}, which the base has not")
    return sum(len(rows) for rows in base.values())


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--base-pins", required=True, help="pin map of the base, trk_pins.csv")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin map to be checked")
    arguments = parser.parse_args()

    print(f"check_footprint: {arguments.lef} against {arguments.base_lef}")
    macro, pins, shapes = compare_lef(read_lef(arguments.base_lef), read_lef(arguments.lef))
    print(f"check_footprint: {arguments.pins} against {arguments.base_pins}")
    rows = compare_pin_map(arguments.base_pins, arguments.pins)

    print("check_footprint: not compared: antenna areas, obstructions")
    if failures:
        print(f"check_footprint: FAIL {len(failures)} difference{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    print(f"check_footprint: PASS SIZE {macro['SIZE']}, ORIGIN {macro['ORIGIN']}, CLASS {macro['CLASS']}, "
          f"{pins} pins with {shapes} shapes and {rows} pin map rows equal to the base")


if __name__ == "__main__":
    main()
