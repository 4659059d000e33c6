# ----------------------------------------------------------------------------
# icarus_copy.py
# Icarus-readable copies of the RTL file list
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

ARRAY_PARAMETER = re.compile(
    r"localparam\s+(?P<type>[^=;]+?)\s+(?P<name>\w+)\s*\[(?P<size>[^\]]+)\]\s*=\s*'\{(?P<body>.*?)\}\s*;",
    re.DOTALL)

BIT_REVERSE = re.compile(r"assign\s+(?P<target>\w+)\s*=\s*\{<<\s*\{\s*(?P<source>\w+)\s*\}\s*\}\s*;")

PACKED_TABLE = re.compile(r"logic\s*\[[^\]]+\]\s*\[(?P<msb>\d+):0\]\s*(?P<name>\w+)\s*;")


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    for position, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:position].strip())
            start = position + 1
    items.append(text[start:].strip())
    return items


def replace_index(text, name, function):
    pattern = re.compile(r"\b" + name + r"\s*\[")
    result = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        depth = 1
        end = match.end()
        while depth:
            if end >= len(text):
                sys.exit(f"unbalanced index of {name}")
            depth += {"[": 1, "]": -1}.get(text[end], 0)
            end += 1
        result.append(text[position:match.start()])
        result.append(f"{function}({text[match.end():end - 1]})")
        position = end
    result.append(text[position:])
    return "".join(result)


def rewrite_array_parameter(text, match, notes):
    kind = match["type"].strip()
    name = match["name"]

    # Integer tables size other declarations, so they must stay constant
    # and become constant functions. Vector tables are only read by logic
    # and become initialised variables.
    if kind == "int":
        function = f"{name}_value"
        items = split_top_level(match["body"])
        lines = [f"function automatic int {function}(input int index);", "    case (index)"]
        for index, item in enumerate(items):
            lines.append(f"      {index}: return {item};")
        lines += ["      default: return 0;", "    endcase", "  endfunction"]
        notes.append(f"unpacked array parameter {name} made a constant function")
        text = text[:match.start()] + "\n".join(lines) + text[match.end():]
        return replace_index(text, name, function)

    declaration = match.group(0).replace("localparam", "", 1).lstrip()
    notes.append(f"unpacked array parameter {name} made an initialised variable")
    return text[:match.start()] + declaration + text[match.end():]


def rewrite_bit_reverse(match, notes):
    target = match["target"]
    source = match["source"]
    notes.append(f"streaming concatenation into {target} made a loop")
    return "\n".join([
        "always_comb begin",
        f"    for (int i = 0; i < $bits({target}); i++) begin",
        f"      {target}[i] = {source}[$bits({source}) - 1 - i];",
        "    end",
        "  end"])


# Icarus rejects a part select of a row that a variable picks, and stops on a
# flat part select of the packed array itself, so such reads use a flat copy.
def rewrite_row_selects(text, notes):
    for declaration in PACKED_TABLE.finditer(text):
        name = declaration["name"]
        width = int(declaration["msb"]) + 1
        fixed = re.compile(r"\b" + name + r"\[(?P<row>[^\[\]]+)\]\[(?P<high>\d+):(?P<low>\d+)\]")
        indexed = re.compile(r"\b" + name + r"\[(?P<row>[^\[\]]+)\]\[(?P<base>[^\[\]]+?)\s*\+:\s*(?P<size>\w+)\]")
        text, fixed_count = fixed.subn(
            lambda select: f"{name}_flat[{width}*({select['row']}) + {select['low']} "
                           f"+: {int(select['high']) - int(select['low']) + 1}]",
            text)
        text, indexed_count = indexed.subn(
            lambda select: f"{name}_flat[{width}*({select['row']}) + ({select['base']}) +: {select['size']}]",
            text)
        if fixed_count + indexed_count:
            alias = f"\n  logic [$bits({name})-1:0] {name}_flat;\n  assign {name}_flat = {name};"
            end = text.index(declaration.group(0)) + len(declaration.group(0))
            text = text[:end] + alias + text[end:]
            notes.append(f"part selects of rows of {name} read from a flat copy")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    # Command file
    command = [f"+incdir+{folder}" for folder in design.get("inc") or []]
    command += [f"+define+{define}" for define in design.get("defines") or []]

    for source in design["files"]:
        text = Path(source).read_text()
        notes = []

        # Unpacked array parameters
        while (match := ARRAY_PARAMETER.search(text)) is not None:
            text = rewrite_array_parameter(text, match, notes)

        # Streaming concatenation
        text = BIT_REVERSE.sub(lambda match: rewrite_bit_reverse(match, notes), text)

        # Part selects of an indexed row
        text = rewrite_row_selects(text, notes)

        if "{<<" in text or "{>>" in text:
            sys.exit(f"{source}: streaming concatenation left that this script cannot rewrite")

        copy = output / Path(source).name
        copy.write_text(f"// Generated by tests/xprop/icarus_copy.py from {source}\n{text}")
        command.append(str(copy))
        for note in notes:
            print(f"{source}: {note}")

    (output / "files.f").write_text("\n".join(command) + "\n")


if __name__ == "__main__":
    main()
