#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CORE = "rbn_core"
TOP = "triglav_rbn"
LIBERTY = ["sg13g2_stdcell_typ_1p20V_25C.lib", "RM_IHPSG13_1P_*_typ_1p20V_25C.lib"]
CLAMP_GATE = re.compile(r"(^|/)u_\w+_iso/g_bit\[\d+\]\.u_and$")
FIRST_STAGE = re.compile(r"(^|/)(\w+)/meta(\[\d+\])?(\$\S*)?$")

# Both core reset synchronizers take the shell's gated reset on purpose: the
# sequencer holds the core in reset through it, and only the release is
# synchronized.
APART = {
    ("core", "u_core_reset"): "core_clk reset synchronizer, reset by core_rst_n & !core_held in the shell",
    ("core", "u_tck_reset"): "tck reset synchronizer, reset by ijtag_rst_n & !core_held in the shell",
}


def fail(text):
    print(f"FAIL flat crossings: {text}")
    sys.exit(1)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# LIBERTY
LIBERTY_ITEM = re.compile(
    r'\s*(?:/\*.*?\*/|\\\n|(\w+)\s*\(([^)]*)\)\s*\{|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?'
    r'|\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;)', re.S)


def read_liberty(path, cells):
    text = open(path).read()
    stack = []
    position = 0
    while position < len(text.rstrip()):
        item = LIBERTY_ITEM.match(text, position)
        if not item:
            fail(f"{path} line {line_of(text, position)} not read")
        position = item.end()
        group, argument, close, key, value = item.groups()
        if group:
            stack.append(group)
            name = argument.strip().strip('"')
            if group == "cell":
                cell = cells[name] = {"pins": {}, "kind": None}
            elif stack[-2:-1] == ["cell"] and group in ("pin", "bus"):
                pin = cell["pins"][name] = {}
            elif stack[-2:-1] == ["cell"] and group in ("ff", "latch", "memory", "statetable"):
                cell["kind"] = group
        elif close:
            if not stack:
                fail(f"{path} line {line_of(text, position)}: unbalanced brace")
            stack.pop()
        elif key:
            value = value.strip().strip('"').replace(" ", "")
            if stack[-2:] in (["cell", "pin"], ["cell", "bus"]):
                pin[key] = value
            elif stack[-2:] == ["cell", "ff"]:
                cell.setdefault("ff", {})[key] = value
            elif stack[-3:] == ["cell", "test_cell", "ff"]:
                cell.setdefault("test_ff", {})[key] = value


def role(cell):
    if cell["kind"]:
        return {"ff": "register", "latch": "latch", "memory": "macro"}.get(cell["kind"], "logic")
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    outputs = [a for a in cell["pins"].values() if a.get("direction") == "output"]
    if len(outputs) != 1 or "three_state" in outputs[0]:
        return "logic"
    function = outputs[0].get("function", "")
    if function in ("0", "1") and not inputs:
        return "tie " + function
    if len(inputs) != 1:
        return "and" if sorted(inputs) == ["A", "B"] and function in ("(A*B)", "A*B", "A&B") else "logic"
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return "logic"


def data_pin(cell):
    # A scan flop's function mixes D with the scan input, its test_cell has D alone
    pin = cell.get("test_ff", cell.get("ff", {})).get("next_state")
    return pin if pin in cell["pins"] else None


# NETLISTS
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
                   r"|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w])", re.S)


class Parser:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail(f"netlist not read: {error}")
        self.path = path
        self.stream = self.tokens()
        self.advance()

    def tokens(self):
        position = 0
        for token in TOKEN.finditer(self.text):
            if token.start() != position:
                break
            position = token.end()
            if token.group(1):
                yield token.group(1).lstrip("\\"), token.start()
        if position != len(self.text):
            fail(f"{self.path} line {line_of(self.text, position)} not read")

    def advance(self):
        self.token, self.position = next(self.stream, (None, len(self.text)))

    def take(self, *expected):
        token = self.token
        if token is None or (expected and token not in expected):
            fail(f"{self.path} line {line_of(self.text, self.position)} not read: "
                 f"'{token}' where {' or '.join(expected) or 'a name'} belongs")
        self.advance()
        return token

    def names(self):
        found = [self.take()]
        while self.token == ",":
            self.take(",")
            found.append(self.take())
        return found

    def select(self):
        if self.token != "[":
            return None
        self.take("[")
        msb = lsb = int(self.take())
        if self.token == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        if self.token == "{":
            self.take("{")
            if self.token.isdigit():
                count = int(self.take())
                item = self.expression()
                self.take("}")
                return ("repeat", count, item)
            items = [self.expression()]
            while self.token == ",":
                self.take(",")
                items.append(self.expression())
            self.take("}")
            return ("concat", items)
        if "'" in self.token:
            return ("const", self.take())
        return ("net", self.take(), self.select())

    def module(self):
        module = {"ports": {}, "nets": {}, "assigns": [], "instances": []}
        name = self.take()
        if self.token == "(":
            self.take("(")
            if self.token != ")":
                self.names()
            self.take(")")
        self.take(";")
        while self.token != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                if self.token == "wire":
                    self.take()
                width = self.select()
                for net in self.names():
                    module["nets"][net] = width
                    if word != "wire":
                        module["ports"][net] = word
                self.take(";")
            elif word == "assign":
                left = self.expression()
                self.take("=")
                module["assigns"].append((left, self.expression()))
                self.take(";")
            else:
                instance = self.take()
                self.take("(")
                pins = {}
                while self.token == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.token != ")" else ("concat", [])
                    self.take(")")
                    if self.token == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module["instances"].append((word, instance, pins))
        self.take("endmodule")
        return name, module

    def modules(self):
        found = {}
        while self.token is not None:
            self.take("module")
            name, module = self.module()
            found[name] = module
        return found


def constant_bits(text):
    width, value = text.split("'")
    width = int(width or 32)
    value = value.lstrip("sS")
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
    return list(bin(number)[2:].zfill(width)[-width:])


class Level:
    def __init__(self, name, modules, top, holds_core):
        if top not in modules:
            fail(f"module {top} not in the {name} netlist")
        self.name = name
        self.modules = modules
        self.holds_core = holds_core
        self.parent = {}
        self.cells = []
        self.boundary = None
        self.flatten(top, "")
        self.port_directions = modules[top]["ports"]
        self.ports = {port: self.bits(modules[top], "", ("net", port, None)) for port in self.port_directions}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def bits(self, module, prefix, expression):
        if expression[0] == "const":
            return ["'" + bit for bit in constant_bits(expression[1])]
        if expression[0] == "concat":
            return [bit for item in expression[1] for bit in self.bits(module, prefix, item)]
        if expression[0] == "repeat":
            return self.bits(module, prefix, expression[2]) * expression[1]
        _, name, select = expression
        width = module["nets"].get(name)
        if width is None and select and select[0] != select[1]:
            fail(f"{self.name}: part select of the undeclared net {prefix}{name}")
        if width is None:
            return [f"{prefix}{name}[{select[0]}]" if select else prefix + name]
        msb, lsb = select or width
        step = 1 if lsb >= msb else -1
        return [f"{prefix}{name}[{i}]" for i in range(msb, lsb + step, step)]

    def flatten(self, name, prefix):
        module = self.modules[name]
        for left, right in module["assigns"]:
            left, right = self.bits(module, prefix, left), self.bits(module, prefix, right)
            if len(left) != len(right):
                fail(f"{self.name}: assign of {len(right)} bits to {len(left)} in {name}")
            for a, b in zip(left, right):
                self.join(a, b)
        for cell, instance, pins in module["instances"]:
            path = prefix + instance
            connected = {pin: self.bits(module, prefix, e) for pin, e in pins.items()}
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in connected.items():
                    inner = self.bits(child, path + "/", ("net", pin, None))
                    if pin not in child["ports"] or (bits and len(inner) != len(bits)):
                        fail(f"{self.name}: pin {pin} of {path} does not match module {cell}")
                    for a, b in zip(inner, bits):
                        self.join(a, b)
                self.flatten(cell, path + "/")
            elif cell == CORE and self.holds_core:
                if self.boundary:
                    fail(f"{self.name}: two instances of {CORE}")
                self.boundary = (path, connected)
            else:
                self.cells.append((path, cell, connected))


# BOTH LEVELS
class Design:
    def __init__(self, core, top, library):
        self.core, self.top, self.library = core, top, library
        for level in (core, top):
            level.drivers = defaultdict(list)
            for value in "01x":
                level.drivers[level.find("'" + value)].append(("const", value))
            for port, bits in level.ports.items():
                if level.port_directions[port] == "input":
                    for bit in bits:
                        level.drivers[level.find(bit)].append(("port", bit))
            for index, (path, cell, pins) in enumerate(level.cells):
                if cell not in library:
                    fail(f"{level.name}: cell {cell} of {path} is in no Liberty")
                for pin, bits in pins.items():
                    direction = library[cell]["pins"].get(pin, {}).get("direction")
                    if direction is None:
                        fail(f"{level.name}: {cell} has no pin {pin} ({path})")
                    if direction == "output":
                        for bit in bits:
                            level.drivers[level.find(bit)].append(("cell", index))

        # Core outputs drive top nets, top nets feed core inputs
        if top.boundary is None:
            fail(f"no instance of {CORE} in the top netlist")
        self.instance, pins = top.boundary
        self.into_core = {}
        for port, bits in pins.items():
            if port not in core.ports or (bits and len(core.ports[port]) != len(bits)):
                fail(f"pin {port} of {self.instance} does not match the core's ports")
            for outer, inner in zip(bits, core.ports[port]):
                if core.port_directions[port] == "output":
                    top.drivers[top.find(outer)].append(("boundary", inner))
                else:
                    self.into_core[inner] = outer

    def step_back(self, level, key):
        drivers = level.drivers.get(level.find(key), [])
        if not drivers:
            return "end", f"undriven net {key}", None, None
        if len(drivers) > 1:
            return "end", f"{len(drivers)} drivers on net {key}", None, None
        kind, source = drivers[0]
        if kind == "const":
            return "constant", f"constant {source}", None, None
        if kind == "port" and level is self.top:
            return "end", f"port {source} of the block", None, None
        if kind == "port" and source not in self.into_core:
            return "end", f"pin {self.instance}/{source} unconnected", None, None
        if kind == "port":
            return "pass", f"core port {source} | {self.instance}/{source}", self.top, self.into_core[source]
        if kind == "boundary":
            return "pass", f"{self.instance}/{source} | core port {source}", self.core, source

        path, cell, pins = level.cells[source]
        cell_role = role(self.library[cell])
        name = f"{path} ({cell})"
        if cell_role == "register":
            return "register", f"register {name}", None, None
        if cell_role.startswith("tie"):
            return "constant", f"constant {cell_role[-1]} from {name}", None, None
        # A synchronizer that resets to 1 holds its value inverted, since the
        # kit's flops have a reset and no set, so inverters pass like buffers.
        if cell_role in ("buffer", "inverter"):
            data = next(p for p, a in self.library[cell]["pins"].items() if a.get("direction") == "input")
            return "pass", name, level, pins[data][0]
        # A clamp passes its data on A, its enable on B is a level of the shell
        if cell_role == "and" and CLAMP_GATE.search(path):
            return "pass", f"clamp {name} A", level, pins["A"][0]
        if cell_role in ("and", "logic"):
            cell_role = "logic gate"
        return "end", f"{cell_role} {name}", None, None

    def trace(self, level, key):
        path = []
        seen = set()
        while (level.name, level.find(key)) not in seen:
            seen.add((level.name, level.find(key)))
            kind, text, level, key = self.step_back(level, key)
            path.append(text)
            if kind != "pass":
                return kind, path
        return "end", path + ["loop"]

    def crosses(self, level, key):
        # Whole combinational fan-in, up to registers, latches, macros and the boundary
        waiting = [key]
        seen = set()
        while waiting:
            net = level.find(waiting.pop())
            if net in seen:
                continue
            seen.add(net)
            for kind, source in level.drivers.get(net, []):
                if kind == "boundary" or (kind == "port" and level is self.core):
                    return True
                if kind == "cell":
                    path, cell, pins = level.cells[source]
                    if role(self.library[cell]) in ("register", "latch", "macro"):
                        continue
                    for pin, bits in pins.items():
                        if self.library[cell]["pins"][pin].get("direction") == "input":
                            waiting.extend(bits)
        return False

    def judge(self, level, synchronizer, kind, cell, pins):
        data = data_pin(self.library[cell])
        if data is None or len(pins.get(data, [])) != 1:
            fail(f"{level.name} {synchronizer}: no data pin on {cell}")
        end, path = self.trace(level, pins[data][0])
        text = f"{data} <- {' <- '.join(path)}"
        if kind == "rbn_sync":
            if not self.crosses(level, pins[data][0]):
                return "LOCAL", text
            return ("PASS" if end == "register" else "FAIL"), text

        # Reset synchronizers are judged by their reset, since D is tied high
        if end != "constant" or not path[-1].startswith("constant 1"):
            fail(f"{level.name} {synchronizer}: reset synchronizer whose {text}")
        reset = self.library[cell]["ff"].get("clear", "").strip("!'()")
        if reset not in pins:
            fail(f"{level.name} {synchronizer}: no reset pin on {cell}")
        _, path = self.trace(level, pins[reset][0])
        text = f"{reset} <- {' <- '.join(path)}"
        apart = APART.get((level.name, synchronizer))
        if not self.crosses(level, pins[reset][0]):
            return "LOCAL", f"reset synchronizer, {text}"
        if apart:
            return "APART", f"{apart}. {text}"
        return "FAIL", f"reset from the other level, not listed apart. {text}"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("core_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"))
    options = parser.parse_args()

    library = {}
    for pattern in LIBERTY:
        found = glob.glob(os.path.join(options.liberty_dir, pattern))
        if not found:
            fail(f"no Liberty {pattern} in {options.liberty_dir}")
        for path in sorted(found):
            read_liberty(path, library)

    # Synchronizer instances by their module, as the RTL names them
    kinds = {}
    for path in glob.glob(os.path.join(options.rtl, "*.sv")):
        for kind, instance in re.findall(r"^\s*(rbn_sync|rbn_reset_sync)\b.*?\b(u_\w+)\s*\(\s*$",
                                         open(path).read(), re.M):
            if kinds.setdefault(instance, kind) != kind:
                fail(f"{instance} is an rbn_sync and an rbn_reset_sync in the RTL")
    if not kinds:
        fail(f"no synchronizer instance in {options.rtl}/*.sv")

    core = Level("core", Parser(options.core_netlist).modules(), CORE, False)
    top = Level("top", Parser(options.top_netlist).modules(), TOP, True)
    design = Design(core, top, library)

    counts = defaultdict(int)
    found = set()
    for level in (core, top):
        for path, cell, pins in level.cells:
            first_stage = FIRST_STAGE.search(path)
            if not first_stage or role(library[cell]) != "register":
                continue
            instance = first_stage.group(2)
            synchronizer = path[:first_stage.end(2)]
            if instance not in kinds:
                fail(f"{level.name} {path} is named as a first stage, but {instance} is no synchronizer")
            found.update([instance, (level.name, synchronizer)])
            word, text = design.judge(level, synchronizer, kinds[instance], cell, pins)
            print(f"{word} {level.name} {path}: {text}")
            counts[word] += 1

    missing = sorted(set(kinds) - found) + [" ".join(key) for key in APART if key not in found]
    if missing:
        fail(f"no first stage found for {', '.join(missing)}")
    summary = (f"{counts['FAIL']} failed, {counts['PASS']} passed, {counts['APART']} apart, "
               f"{counts['LOCAL']} within one level")
    if counts["FAIL"]:
        fail(summary)
    if not counts["PASS"]:
        fail(f"no first stage takes a register of the other level ({summary})")
    print(f"PASS flat crossings: {summary}")


if __name__ == "__main__":
    main()
