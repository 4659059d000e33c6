# ------------------------------------------------------------------------------
# compare_netlists.py
# Register inputs that differ between two mapped netlists
# ------------------------------------------------------------------------------

import argparse
import hashlib
import random
import re
import sys
import threading

# Registers, latches, clock gates and macros bound the cones. Their outputs
# are the cones' inputs and their inputs the cones' ends.
BOUNDARY = re.compile(r"^(sg13g2_s?df\w*|sg13g2_dl\w*|sg13g2_\w*lgcp\w*|sg13g2_sighold|RM_\w+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\);", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BOUNDARY_OUTPUTS = {"Q", "Q_N", "GCLK"}
PATTERNS = 1 << 18

# Bus constants on macro pins are compared as text
CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-F_xz]+$")


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell_match.group(1)
        end = text.find("\n  cell", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        outputs = {}
        for chunk in re.split(r"\bpin\s*\(", body)[1:]:
            pin = re.match(r'\s*"?(\w+)"?\s*\)', chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            if pin and direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        cells[name] = outputs
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression, function, "eval")


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        module = re.search(r"module\s+trk\s*\((.*?)\);(.*?)endmodule", text, re.DOTALL)
        if not module:
            sys.exit(f"compare_netlists: no module trk in {path}")
        body = re.sub(r"\(\*.*?\*\)", "", module.group(2), flags=re.DOTALL)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", body, re.MULTILINE):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.assigns = {}
        for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.MULTILINE):
            self.assigns[self.net(target)] = self.net(source)
        self.cells = {}
        self.driver = {}
        self.ends = {}
        self.starts = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {pin: self.net(net) for pin, net in PIN.findall(pins) if net.strip()}
            if BOUNDARY.match(cell):
                for pin, net in connections.items():
                    if pin in BOUNDARY_OUTPUTS or (cell.startswith("RM_") and "DOUT" in pin):
                        self.starts[net] = f"{name}/{pin}"
                    else:
                        self.ends[f"{name}/{pin}"] = net
                continue
            if not library.get(cell):
                sys.exit(f"compare_netlists: no Liberty function for {cell}")
            outputs = library[cell]
            self.cells[name] = (cell, connections)
            for pin in outputs:
                if pin in connections:
                    self.driver[connections[pin]] = (name, pin)
        for port in self.outputs:
            self.ends[f"port/{port}"] = port
        self.library = library
        self.hash_memo = {}
        self.value_memo = {}

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    @staticmethod
    def parts(net):
        return [part.strip().lstrip("\\").strip() for part in net[1:-1].split(",")]

    def resolve(self, net):
        seen = 0
        while net in self.assigns and net not in self.driver and net not in self.starts:
            net = self.assigns[net]
            seen += 1
            if seen > 100:
                break
        return net

    # Structure of a cone, buffers left out
    def structure(self, net):
        net = self.resolve(net)
        if net in self.hash_memo:
            return self.hash_memo[net]
        if net.startswith("{"):
            value = "concat:" + ",".join(self.structure(part) for part in self.parts(net))
        elif net in self.starts:
            value = "start:" + self.starts[net]
        elif CONSTANT.match(net):
            value = "constant:" + net
        elif net in self.driver:
            name, pin = self.driver[net]
            cell, connections = self.cells[name]
            if cell.startswith("sg13g2_buf_"):
                value = self.structure(connections["A"])
            else:
                self.hash_memo[net] = "loop:" + net
                inputs = sorted((key, self.structure(other)) for key, other in connections.items()
                                if key not in self.library[cell])
                value = hashlib.sha1(repr((cell, pin, inputs)).encode()).hexdigest()
        else:
            value = "input:" + net
        self.hash_memo[net] = value
        return value

    # Bit-parallel value of a net over the random patterns
    def value(self, net, stimulus, mask):
        net = self.resolve(net)
        if net in self.value_memo:
            return self.value_memo[net]
        if net in ("1'h1", "1'b1"):
            result = mask
        elif net in ("1'h0", "1'b0"):
            result = 0
        elif CONSTANT.match(net):
            result = int(hashlib.sha1(net.encode()).hexdigest(), 16) & mask
        elif net.startswith("{"):
            values = tuple(self.value(part, stimulus, mask) for part in self.parts(net))
            result = int(hashlib.sha1(repr(values).encode()).hexdigest(), 16) & mask
        elif net in self.starts:
            result = stimulus(self.starts[net])
        elif net in self.driver:
            name, pin = self.driver[net]
            cell, connections = self.cells[name]
            self.value_memo[net] = 0
            variables = {key: self.value(other, stimulus, mask) for key, other in connections.items()
                         if key not in self.library[cell]}
            variables["MASK"] = mask
            result = eval(self.library[cell]["code"][pin], {}, variables) & mask
        else:
            result = stimulus("port/" + net)
        self.value_memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    for cell, outputs in library.items():
        outputs["code"] = {pin: python_expression(function) for pin, function in outputs.items()}
    base = Netlist(arguments.base, library)
    patched = Netlist(arguments.patched, library)

    mask = (1 << PATTERNS) - 1
    rng = random.Random(arguments.seed)
    patterns = {}

    def stimulus(name):
        if name not in patterns:
            patterns[name] = rng.getrandbits(PATTERNS)
        return patterns[name]

    lost = sorted(set(base.ends) - set(patched.ends))
    if lost:
        sys.exit(f"compare_netlists: the patched netlist lacks {len(lost)} register or macro pins, {lost[:5]}")

    same = 0
    simulated = []
    changed = []
    new = sorted(set(patched.ends) - set(base.ends))
    for end in sorted(set(base.ends)):
        if base.structure(base.ends[end]) == patched.structure(patched.ends[end]):
            same += 1
        elif base.value(base.ends[end], stimulus, mask) != patched.value(patched.ends[end], stimulus, mask):
            changed.append(end)
        else:
            simulated.append(end)

    with open(arguments.output, "w") as output:
        output.write("# Generated by eco/compare_netlists.py from release 1.1's and the patched synthesis\n")
        for end in changed:
            output.write(f"changed {end}\n")
        for end in new:
            output.write(f"new {end}\n")
    print(f"compare_netlists: {len(base.ends)} register, macro and port inputs of release 1.1")
    print(f"compare_netlists: {same} with the same cone structure")
    print(f"compare_netlists: {len(simulated)} restructured, equal over {PATTERNS} random patterns (not proved)")
    print(f"compare_netlists: {len(changed)} changed, {len(new)} new")
    for end in changed:
        print(f"compare_netlists: changed {end}")


sys.setrecursionlimit(200000)
threading.stack_size(1 << 29)
thread = threading.Thread(target=main)
thread.start()
thread.join()
