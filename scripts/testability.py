#!/usr/bin/env python3
"""Testability measures of the scoring logic"""

import argparse
import bisect
import csv
import glob
import gzip
import itertools
import json
import math
import os
import re
import resource
import sys
import time

INF = math.inf
UNITS = ["u_score_lane0", "u_score_lane1", "u_core_state", "u_final_select0", "u_final_select1"]
CLOCK_PORTS = ["clk", "shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
LIB_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LIB_FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO_LIBS = ["fakeram7_2048x39.lib", "fakeregfile_128x64.lib"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BINS = [(0, 1), (2, 5), (6, 10), (11, 20), (21, 50), (51, 100), (101, 200), (201, 500), (501, INF)]
STEPS = [1, 2, 4, 8, 16, 32, 64]
START = time.time()


class Fail(Exception):
    pass


def progress(message):
    print(f"testability: [{time.time() - START:6.1f} s] {message}", flush=True)


def parse_function(text):
    """Liberty Boolean expression to a function of a dict of pin values, and its pin names"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Fail(f"cannot read Liberty function {text!r}")
    pos = 0

    def peek():
        return tokens[pos] if pos < len(tokens) else None

    def take():
        nonlocal pos
        pos += 1
        return tokens[pos - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            inner = primary()
            node = lambda v, f=inner: 1 - f(v)
        elif token == "(":
            node = sum_of()
            if peek() != ")":
                raise Fail(f"unbalanced Liberty function {text!r}")
            take()
        elif token in ("0", "1"):
            node = lambda v, c=int(token): c
        elif token and re.match(r"[A-Za-z_]", token):
            node = lambda v, n=token: v[n]
        else:
            raise Fail(f"cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            node = lambda v, f=node: 1 - f(v)
        return node

    def xor_of():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = lambda v, a=node, b=right: a(v) ^ b(v)
        return node

    # a blank between two terms is an AND too
    def product():
        node = xor_of()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            right = xor_of()
            node = lambda v, a=node, b=right: a(v) & b(v)
        return node

    def sum_of():
        node = product()
        while peek() in ("+", "|"):
            take()
            right = product()
            node = lambda v, a=node, b=right: a(v) | b(v)
        return node

    function = sum_of()
    if pos != len(tokens):
        raise Fail(f"cannot read Liberty function {text!r}")
    return function, sorted({t for t in tokens if re.match(r"[A-Za-z_]", t)})


GROUP_RE = re.compile(r"\b(pin|bus|pg_pin|ff|latch|statetable|memory|test_cell)\s*\(([^)]*)\)\s*\{|(\{)|(\})"
                      r"|\b(direction|function|next_state|clocked_on|clock|bus_type|area"
                      r"|clock_gating_integrated_cell)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")
CELL_RE = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
TYPE_RE = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")


def parse_cell(name, body, types):
    """pins with direction, function, clock flag and width, and the cell's groups"""
    cell = {"name": name, "pins": {}, "order": [], "ff": None, "memory": False, "icg": False, "latch": False,
            "area": 0.0}
    stack = []
    for m in GROUP_RE.finditer(body):
        group, arg, opening, closing, attribute, value = m.groups()
        outer = [g[0] for g in stack]
        if group:
            stack.append((group, arg.strip().strip('"')))
            if "test_cell" in outer:
                continue
            if group in ("pin", "bus") and not {"bus", "pin"} & set(outer):
                cell["pins"][stack[-1][1]] = {"direction": None, "function": None, "clock": False, "width": 1}
                cell["order"].append(stack[-1][1])
            elif group == "ff":
                cell["ff"] = {"vars": [v.strip().strip('"') for v in arg.split(",")]}
            elif group == "memory":
                cell["memory"] = True
            elif group in ("latch", "statetable"):
                cell["latch"] = True
        elif opening:
            stack.append(("other", ""))
        elif closing:
            if not stack:
                break
            stack.pop()
        elif attribute and "test_cell" not in outer:
            value = value.strip().strip('"').strip()
            if attribute == "clock_gating_integrated_cell":
                cell["icg"] = True
            elif attribute == "area" and not stack:
                cell["area"] = float(value)
            elif stack and stack[-1][0] in ("pin", "bus") and stack[-1][1] in cell["pins"]:
                pin = cell["pins"][stack[-1][1]]
                if attribute == "bus_type":
                    if value not in types:
                        raise Fail(f"cell {name}: bus type {value} has no type group")
                    pin["width"] = types[value]
                elif attribute == "clock":
                    pin["clock"] = value == "true"
                elif attribute in ("direction", "function"):
                    pin[attribute] = value
            elif stack and stack[-1][0] == "ff" and cell["ff"] is not None:
                cell["ff"][attribute] = value
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="latin-1") as handle:
            text = handle.read()
        types = {}
        for m in TYPE_RE.finditer(text):
            width = re.search(r"bit_width\s*:\s*(\d+)", m.group(2))
            if width:
                types[m.group(1)] = int(width.group(1))
        starts = [(m.group(1), m.end()) for m in CELL_RE.finditer(text)]
        used = 0
        for index, (name, begin) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[begin:end], types)
            used += 1
        progress(f"read {os.path.basename(path)}: {len(starts)} cells, {used} used by the netlist")
    return cells


def completions(fixed, n):
    free = [i for i in range(n) if i not in fixed]
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(fixed)
        assignment.update(zip(free, values))
        yield assignment


def minimal_cubes(test, n):
    """cubes over n inputs, as ((input, value), ...), that pass the test and contain no smaller one"""
    found = []
    for size in range(n + 1):
        for variables in itertools.combinations(range(n), size):
            for values in itertools.product((0, 1), repeat=size):
                cube = tuple(zip(variables, values))
                if any(set(small) <= set(cube) for small in found):
                    continue
                if test(dict(cube)):
                    found.append(cube)
    return found


def model_cell(cell, cache):
    """kind of cell, its pins, and for logic the cubes that set and sensitize it"""
    name = cell["name"]
    pins = cell["pins"]
    signal = [p for p in cell["order"] if pins[p]["direction"] in ("input", "output", "inout")]
    if any(pins[p]["direction"] == "inout" for p in signal):
        raise Fail(f"cell {name}: inout pins are not supported")
    inputs = [p for p in signal if pins[p]["direction"] == "input"]
    outputs = [p for p in signal if pins[p]["direction"] == "output"]
    model = {"name": name, "inputs": inputs, "outputs": outputs, "width": {p: pins[p]["width"] for p in signal},
             "clock": {p for p in inputs if pins[p]["clock"]}, "area": cell["area"]}

    # sort the sequential cells first
    if cell["memory"]:
        model["kind"] = "macro"
        return model
    if cell["icg"]:
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in pins:
                raise Fail(f"clock gate {name} has no pin {pin}")
        model.update(kind="icg", clock={"CLK"})
        return model
    if cell["latch"]:
        raise Fail(f"cell {name}: latches outside clock gates are not supported")
    if cell["ff"] is not None:
        ff = cell["ff"]
        if "next_state" not in ff or "clocked_on" not in ff:
            raise Fail(f"flop {name} has no next_state or clocked_on")
        model["clock"] = set(parse_function(ff["clocked_on"])[1])
        if len(outputs) != 1 or not pins[outputs[0]]["function"]:
            raise Fail(f"flop {name}: expected one output with a function")
        if name.startswith("SDF"):
            for pin in ("D", "SE", "SI"):
                if pin not in inputs:
                    raise Fail(f"scan flop {name} has no pin {pin}")
            model["kind"] = "scanff"
            return model
        next_state, names = parse_function(ff["next_state"])
        data = [p for p in names if p not in model["clock"]]
        if len(data) != 1:
            raise Fail(f"flop {name}: expected one data pin in {ff['next_state']!r}")
        output = parse_function(pins[outputs[0]]["function"])[0]
        values = []
        for d in (0, 1):
            state = next_state({data[0]: d})
            values.append(output({ff["vars"][0]: state, ff["vars"][1]: 1 - state}))
        model.update(kind="ff", data=data[0], invert=values == [1, 0])
        return model
    if not signal:
        model["kind"] = "physical"
        return model

    # enumerate the logic once for each function
    n = len(inputs)
    if n > 9:
        raise Fail(f"cell {name}: {n} inputs, more than the analysis enumerates")
    model["kind"] = "comb"
    model["functions"] = []
    for out in outputs:
        text = pins[out]["function"]
        if not text:
            raise Fail(f"cell {name}: output {out} has no Liberty function")
        key = (tuple(inputs), text)
        if key not in cache:
            cache[key] = cubes_of(name, out, text, inputs)
        model["functions"].append(dict(cache[key], pin=out))
    return model


def cubes_of(name, out, text, inputs):
    function, names = parse_function(text)
    unknown = [x for x in names if x not in inputs]
    if unknown:
        raise Fail(f"cell {name}: function of {out} reads {unknown}, which are not input pins")
    n = len(inputs)
    table = [function({p: (m >> i) & 1 for i, p in enumerate(inputs)}) for m in range(1 << n)]

    # a partial assignment sets the output only if every completion gives the same value
    def constant(fixed, value):
        return all(table[sum(v << i for i, v in a.items())] == value for a in completions(fixed, n))

    cubes = {v: minimal_cubes(lambda c, v=v: constant(c, v), n) for v in (0, 1)}
    sense = []
    for i in range(n):
        others = [j for j in range(n) if j != i]

        def sensitizes(c, i=i, others=others):
            fixed = {others[k]: v for k, v in c.items()}
            low, high = {**fixed, i: 0}, {**fixed, i: 1}
            return (constant(low, 0) and constant(high, 1)) or (constant(low, 1) and constant(high, 0))

        sense.append([tuple((others[k], v) for k, v in c) for c in minimal_cubes(sensitizes, n - 1)])
    return {"cubes": cubes, "sense": sense, "buffer": n == 1 and table == [0, 1],
            "tie": None if n else table[0]}


TOKEN_RE = re.compile(r"(\s+)|(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
                      r"|(\d+)|([()\[\]{},;.:=])|(.)", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    with open(path, encoding="latin-1") as handle:
        text = handle.read()
    progress(f"read {path}: {len(text):,} characters")
    newlines = [m.start() for m in re.finditer("\n", text)]
    netlist = Netlist()

    def line_of(offset):
        return bisect.bisect_left(newlines, offset) + 1

    def fail(offset, why):
        number = line_of(offset)
        begin = newlines[number - 2] + 1 if number > 1 else 0
        end = newlines[number - 1] if number - 1 < len(newlines) else len(text)
        raise Fail(f"unparsed netlist line {number} ({why}): {text[begin:end].strip()[:120]}")

    # split the token stream into statements at each semicolon
    statement = []
    for m in TOKEN_RE.finditer(text):
        kind = m.lastindex
        if kind in (1, 2):
            continue
        if kind == 8:
            fail(m.start(), f"unexpected character {m.group(8)!r}")
        token = m.group(kind)
        if statement is None:
            fail(m.start(), "text after endmodule")
        if kind == 4 and token == "endmodule" and not statement:
            if netlist.module is None:
                fail(m.start(), "endmodule without module")
            statement = None
            continue
        statement.append((kind, token, m.start()))
        if kind == 7 and token == ";":
            parse_statement(statement, netlist, fail, line_of)
            statement = []
    if statement:
        fail(statement[0][2], "statement without an end")
    if netlist.module is None:
        raise Fail("no module in the netlist")
    return netlist


def parse_statement(tokens, netlist, fail, line_of):
    pos = 0

    def peek(k=0):
        return tokens[pos + k] if pos + k < len(tokens) else (0, None, tokens[-1][2])

    def expect(text=None, kinds=None, why="syntax"):
        nonlocal pos
        kind, token, offset = peek()
        if (text is not None and token != text) or (kinds is not None and kind not in kinds):
            fail(offset, f"{why}: expected {text or 'a name'}, got {token!r}")
        pos += 1
        return token

    def number():
        return int(expect(kinds=(6,), why="number"))

    def bits_of(name):
        if peek()[1] == "[":
            expect("[")
            high = low = number()
            if peek()[1] == ":":
                expect(":")
                low = number()
            expect("]")
        elif name in netlist.ranges:
            high, low = netlist.ranges[name]
        else:
            return [name]
        step = 1 if low >= high else -1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def reference():
        kind, token, offset = peek()
        if kind == 5:
            expect(kinds=(5,))
            width, rest = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest.lstrip("sS")[0].lower()]
            digits = rest.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                fail(offset, "unknown constant")
            width = int(width or 32)
            return [f"<const{b}>" for b in format(int(digits, base), f"0{width}b")[-width:]]
        if kind == 3:
            expect(kinds=(3,))
            return [token]
        if kind == 4:
            expect(kinds=(4,))
            return bits_of(token)
        fail(offset, f"expected a net, got {token!r}")

    def expression():
        if peek()[1] == "{":
            expect("{")
            bits = reference()
            while peek()[1] == ",":
                expect(",")
                bits += reference()
            expect("}")
            return bits
        if peek()[1] == ")":
            return []
        return reference()

    kind, first, offset = tokens[0]
    if kind == 4 and first == "module":
        expect("module")
        netlist.module = expect(kinds=(3, 4), why="module name")
        expect("(")
        while peek()[1] != ")":
            expect(kinds=(3, 4), why="port")
            if peek()[1] == ",":
                expect(",")
        expect(")")
    elif kind == 4 and first in ("input", "output", "inout", "wire"):
        expect(first)
        span = None
        if peek()[1] == "[":
            expect("[")
            high = number()
            expect(":")
            span = (high, number())
            expect("]")
        while True:
            name = expect(kinds=(3, 4), why="declared name")
            if span:
                netlist.ranges[name] = span
            if first != "wire":
                for bit in bits_of(name):
                    netlist.ports[bit] = first
            if peek()[1] != ",":
                break
            expect(",")
    elif kind == 4 and first == "assign":
        expect("assign")
        left = reference()
        expect("=")
        right = reference()
        if len(left) != len(right):
            fail(offset, "assign of unequal widths")
        netlist.assigns += [(a, b, line_of(offset)) for a, b in zip(left, right)]
    elif kind in (3, 4) and peek(1)[0] in (3, 4) and peek(2)[1] == "(":
        cell = expect()
        name = expect()
        expect("(")
        pins = []
        while peek()[1] == ".":
            expect(".")
            pin = expect(kinds=(4,), why="pin name")
            expect("(")
            pins.append((pin, expression()))
            expect(")")
            if peek()[1] == ",":
                expect(",")
        expect(")")
        netlist.instances.append((cell, name, pins, line_of(offset)))
    else:
        fail(offset, "not a module, declaration, assign or instance")
    if peek()[1] != ";" or pos != len(tokens) - 1:
        fail(peek()[2], "extra text before the semicolon")


ASSIGN = {"kind": "comb", "name": "assign", "inputs": ["A"], "outputs": ["Y"], "clock": set(), "area": 0.0,
          "width": {"A": 1, "Y": 1},
          "functions": [{"pin": "Y", "cubes": {0: [((0, 0),)], 1: [((0, 1),)]}, "sense": [[()]], "buffer": True,
                         "tie": None}]}


class Design:
    """nets, instances and the clock network, with the mode and the choices of the run"""

    def __init__(self, netlist, models, args):
        self.args = args
        self.ports = netlist.ports
        self.index = {}
        self.names = []
        self.driver = []
        self.loads = []
        self.insts = []
        self.counts = {}
        for cell, name, pins, line in netlist.instances:
            self.add_instance(cell, name, pins, models.get(cell), line)
        for left, right, line in netlist.assigns:
            a, b = self.net(left), self.net(right)
            if self.driver[a] is not None:
                raise Fail(f"netlist line {line}: assign drives {left}, which has a driver")
            self.driver[a] = len(self.insts)
            self.loads[b].append((len(self.insts), 0))
            self.insts.append({"name": f"assign {left}", "cell": "assign", "model": ASSIGN, "ins": [b],
                               "pins": ["A"], "outs": [a]})
        for bit, direction in self.ports.items():
            net = self.net(bit)
            if direction == "input":
                if self.driver[net] is not None:
                    raise Fail(f"input port {bit} is driven inside the block")
                self.driver[net] = -1
        for value in (0, 1):
            if f"<const{value}>" in self.index:
                self.driver[self.index[f"<const{value}>"]] = -1

    def net(self, name):
        number = self.index.get(name)
        if number is None:
            number = self.index[name] = len(self.names)
            self.names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return number

    def add_instance(self, cell, name, pins, model, line):
        if model is None or model["kind"] == "physical":
            if cell.startswith(PHYSICAL) and not any(bits for _, bits in pins):
                self.counts["physical"] = self.counts.get("physical", 0) + 1
                return
            raise Fail(f"netlist line {line}: unknown cell {cell} (instance {name}), in no Liberty file read")
        connected = {}
        for pin, bits in pins:
            if pin not in model["width"]:
                raise Fail(f"netlist line {line}: cell {cell} has no pin {pin}")
            if bits and len(bits) != model["width"][pin]:
                raise Fail(f"netlist line {line}: pin {pin} of {name} has {len(bits)} bits, Liberty "
                           f"{model['width'][pin]}")
            connected[pin] = bits
        number = len(self.insts)
        record = {"name": name, "cell": cell, "model": model, "ins": [], "pins": [], "outs": []}
        for pin in model["inputs"]:
            for bit in connected.get(pin) or [None] * model["width"][pin]:
                net = self.net(bit) if bit is not None else None
                if net is not None:
                    self.loads[net].append((number, len(record["ins"])))
                record["pins"].append(pin)
                record["ins"].append(net)
        for pin in model["outputs"]:
            for bit in connected.get(pin) or [None] * model["width"][pin]:
                net = self.net(bit) if bit is not None else None
                if net is not None:
                    if self.driver[net] is not None:
                        raise Fail(f"net {bit} has two drivers")
                    self.driver[net] = number
                record["outs"].append(net)
        self.insts.append(record)
        self.counts[model["kind"]] = self.counts.get(model["kind"], 0) + 1

    def find_clocks(self, clock_ports):
        """mark the clock nets, forward from the clock ports through any cell up to the clock pins"""
        self.clock = [False] * len(self.names)
        self.clock_cell = [False] * len(self.insts)
        queue = []
        for port in clock_ports:
            if self.ports.get(port) != "input":
                raise Fail(f"clock port {port} is not an input port of the netlist")
            queue.append(self.index[port])
            self.clock[queue[-1]] = True
        while queue:
            net = queue.pop()
            for number, position in self.loads[net]:
                record = self.insts[number]
                model = record["model"]
                pin = record["pins"][position]
                if model["kind"] in ("scanff", "ff", "macro"):
                    if pin not in model["clock"]:
                        raise Fail(f"clock net {self.names[net]} reaches data pin {pin} of {record['name']}")
                    continue
                if model["kind"] == "icg" and pin != "CLK":
                    raise Fail(f"clock net {self.names[net]} reaches pin {pin} of clock gate {record['name']}")
                self.clock_cell[number] = True
                for out in record["outs"]:
                    if out is not None and not self.clock[out]:
                        self.clock[out] = True
                        queue.append(out)

        # check that every clock pin hangs on the clock network
        for record in self.insts:
            for net, pin in zip(record["ins"], record["pins"]):
                if pin in record["model"]["clock"] and (net is None or not self.clock[net]):
                    where = self.names[net] if net is not None else "nothing"
                    raise Fail(f"clock pin {pin} of {record['name']} is on {where}, not on a clock net")

    def levelize(self):
        """logic and plain flops in topological order; a scan flop cuts the path"""
        def data(i):
            return not self.clock_cell[i] and self.insts[i]["model"]["kind"] in ("comb", "ff")

        waiting = {}
        ready = []
        for i in range(len(self.insts)):
            if not data(i):
                continue
            drivers = [self.driver[n] for n in self.insts[i]["ins"] if n is not None]
            waiting[i] = sum(1 for d in drivers if d is not None and d >= 0 and data(d))
            if waiting[i] == 0:
                ready.append(i)
        self.order = []
        while ready:
            i = ready.pop()
            self.order.append(i)
            for net in self.insts[i]["outs"]:
                for j, _ in self.loads[net] if net is not None else []:
                    if j in waiting:
                        waiting[j] -= 1
                        if waiting[j] == 0:
                            ready.append(j)
        self.cyclic = [i for i, count in waiting.items() if count > 0]


class Controllability:
    """CC0, CC1, SC0 and SC1 of every net, with the input that costs most in each net's cheapest cube"""

    def __init__(self, design, macro_cc, control_points=()):
        self.design = design
        n = len(design.names)
        cc = self.cc = [[INF] * n, [INF] * n]
        sc = self.sc = [[INF] * n, [INF] * n]
        self.source = [[None] * n, [None] * n]
        self.points = set(control_points)
        held = {design.args.test_mode: 1, design.args.scan_en: 0}

        # set the inputs, the held mode pins, the constants of assigns and the scan flops
        for name, number in design.index.items():
            if design.driver[number] == -1 and not design.clock[number]:
                if name.startswith("<const"):
                    cc[int(name[6])][number] = sc[int(name[6])][number] = 0
                elif name in held:
                    cc[held[name]][number] = sc[held[name]][number] = 0
                else:
                    for v in (0, 1):
                        cc[v][number], sc[v][number] = 1, 0
        for record in design.insts:
            kind = record["model"]["kind"]
            if kind == "scanff" or (kind == "macro" and macro_cc is not None):
                for net in record["outs"]:
                    if net is not None:
                        for v in (0, 1):
                            cc[v][net], sc[v][net] = (1, 0) if kind == "scanff" else (macro_cc, 2)
        for net in self.points:
            for v in (0, 1):
                cc[v][net], sc[v][net] = 1, 0

        for i in design.order:
            self.evaluate(i)
        for passes in range(10000):
            if not design.cyclic or not any([self.evaluate(i) for i in design.cyclic]):
                return
        raise Fail("controllability does not settle on the feedback loops")

    def evaluate(self, i):
        """CC and SC of the outputs of one instance; the nets that got easier"""
        cc, sc, source = self.cc, self.sc, self.source
        record = self.design.insts[i]
        model = record["model"]
        ins = record["ins"]
        changed = []
        if model["kind"] == "ff":
            d = ins[record["pins"].index(model["data"])]
            out = record["outs"][0]
            if d is None or out is None or out in self.points:
                return changed
            for v in (0, 1):
                u = 1 - v if model["invert"] else v
                if cc[u][d] + 1 < cc[v][out] or sc[u][d] + 1 < sc[v][out]:
                    cc[v][out] = min(cc[v][out], cc[u][d] + 1)
                    sc[v][out] = min(sc[v][out], sc[u][d] + 1)
                    source[v][out] = d
                    changed.append(out)
            return changed
        for function, out in zip(model["functions"], record["outs"]):
            if out is None or out in self.points:
                continue
            step = self.design.args.buffer_cost if function["buffer"] else 1
            for v in (0, 1):
                worst = None
                if function["tie"] is not None:
                    best = seq = 0 if function["tie"] == v else INF
                else:
                    best = seq = INF
                    for cube in function["cubes"][v]:
                        total = stotal = 0
                        top = -1
                        for position, value in cube:
                            net = ins[position]
                            cost = cc[value][net] if net is not None else INF
                            total += cost
                            stotal += sc[value][net] if net is not None else INF
                            if cost > top:
                                top, top_net = cost, net
                        if total < best:
                            best, worst = total, top_net
                        seq = min(seq, stotal)
                    best += step
                if best < cc[v][out] or seq < sc[v][out]:
                    if best < cc[v][out]:
                        cc[v][out], source[v][out] = best, worst
                    sc[v][out] = min(seq, sc[v][out])
                    changed.append(out)
        return changed

    def add_point(self, net):
        """control one more net and carry the gain forward through its fan-out"""
        design = self.design
        self.points.add(net)
        for v in (0, 1):
            self.cc[v][net], self.sc[v][net], self.source[v][net] = 1, 0, None
        queue = [net]
        while queue:
            for i, _ in design.loads[queue.pop()]:
                if not design.clock_cell[i] and design.insts[i]["model"]["kind"] in ("comb", "ff"):
                    queue += self.evaluate(i)


def gated_flops(design):
    """scan flops clocked through each clock gate"""
    result = {}
    for number, record in enumerate(design.insts):
        if record["model"]["kind"] != "icg":
            continue
        flops = []
        queue = [net for net in record["outs"] if net is not None]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for j, _ in design.loads[net]:
                kind = design.insts[j]["model"]["kind"]
                if kind == "scanff":
                    flops.append(j)
                elif kind in ("comb", "icg"):
                    for out in design.insts[j]["outs"]:
                        if out is not None and out not in seen and design.clock[out]:
                            seen.add(out)
                            queue.append(out)
        result[number] = flops
    return result


class Observability:
    """CO and SO of every net and input pin, with the branch that gives each net its CO"""

    def __init__(self, design, cc, sc, macro_co, observe_points=()):
        self.design = design
        self.cc, self.sc = cc, sc
        n = len(design.names)
        self.co = [INF] * n
        self.so = [INF] * n
        self.seen = [None] * n
        self.pin_co = {}
        insts = design.insts

        # start from the outputs, the captured and shifted pins and the clock gate enables
        for bit, direction in design.ports.items():
            if direction == "output":
                net = design.index[bit]
                self.co[net], self.so[net], self.seen[net] = 0, 0, ("port", bit)
        gated = gated_flops(design)
        for number, record in enumerate(insts):
            kind = record["model"]["kind"]
            for position, (net, pin) in enumerate(zip(record["ins"], record["pins"])):
                if net is None or design.clock[net]:
                    continue
                if kind == "scanff":
                    where = ("flop" if pin == "D" else "shift", record["name"])
                    self.observe(net, 0, 0, where, number, position)
                elif kind == "macro":
                    if macro_co is None:
                        self.pin_co[(number, position)] = INF
                    else:
                        self.observe(net, macro_co, 2, ("macro", record["name"]), number, position)
                elif kind == "icg" and pin == "ENA":
                    best = seq = INF
                    for flop in gated[number]:
                        d = insts[flop]["ins"][insts[flop]["pins"].index("D")]
                        if d is not None:
                            best = min(best, min(cc[0][d], cc[1][d]) + 1)
                            seq = min(seq, min(sc[0][d], sc[1][d]))
                    self.observe(net, best, seq, ("gate", record["name"]), number, position)
                elif kind == "icg":
                    self.observe(net, 0, 0, ("shift", record["name"]), number, position)
                elif design.clock_cell[number]:
                    self.pin_co[(number, position)] = INF
        for net in observe_points:
            self.co[net], self.so[net], self.seen[net] = 0, 0, ("point", design.names[net])

        for i in reversed(design.order):
            self.evaluate(i)
        for passes in range(10000):
            if not design.cyclic or not any([self.evaluate(i) for i in design.cyclic]):
                return
        raise Fail("observability does not settle on the feedback loops")

    def observe(self, net, cost, seq, where, instance, position):
        self.pin_co[(instance, position)] = cost
        if cost < self.co[net]:
            self.co[net], self.seen[net] = cost, where
        self.so[net] = min(self.so[net], seq)

    def evaluate(self, i):
        """CO of each input pin of one instance from its outputs; True if a net got easier"""
        design, cc, sc, co, so = self.design, self.cc, self.sc, self.co, self.so
        record = design.insts[i]
        model = record["model"]
        ins = record["ins"]
        changed = []
        if model["kind"] == "ff":
            out = record["outs"][0]
            position = record["pins"].index(model["data"])
            d = ins[position]
            if d is not None and out is not None:
                before = co[d], so[d]
                self.observe(d, co[out] + 1, so[out] + 1, out, i, position)
                if (co[d], so[d]) != before:
                    changed.append(d)
            return changed
        for position, net in enumerate(ins):
            if net is None:
                continue
            best = seq = INF
            via = None
            for function, out in zip(model["functions"], record["outs"]):
                if out is None or co[out] == INF:
                    continue
                step = design.args.buffer_cost if function["buffer"] else 1
                for cube in function["sense"][position]:
                    total = stotal = 0
                    for p, v in cube:
                        total += cc[v][ins[p]] if ins[p] is not None else INF
                        stotal += sc[v][ins[p]] if ins[p] is not None else INF
                    if co[out] + total + step < best:
                        best, via = co[out] + total + step, out
                    seq = min(seq, so[out] + stotal)
            self.pin_co[(i, position)] = best
            if best < co[net] or seq < so[net]:
                if best < co[net]:
                    co[net], self.seen[net] = best, via
                so[net] = min(so[net], seq)
                changed.append(net)
        return changed

    def add_point(self, net):
        """observe one more net and carry the gain back through its fan-in"""
        self.co[net], self.so[net], self.seen[net] = 0, 0, ("point", self.design.names[net])
        queue = [net]
        while queue:
            d = self.design.driver[queue.pop()]
            if d is not None and d >= 0 and not self.design.clock_cell[d] \
                    and self.design.insts[d]["model"]["kind"] in ("comb", "ff"):
                queue += self.evaluate(d)

    def end_of(self, net):
        """the observation point reached along the best branches"""
        for steps in range(100000):
            if not isinstance(self.seen[net], int):
                return self.seen[net]
            net = self.seen[net]
        return None


def instance_unit(name, units):
    plain = name.lstrip("\\")
    for unit in units:
        if plain.startswith(unit + "/"):
            return unit
    return None


def register_group(name, units):
    """the RTL register of a flop instance, without its unit and indices"""
    unit = instance_unit(name, units)
    plain = name.lstrip("\\").split("$")[0]
    if unit:
        plain = plain[len(unit) + 1:]
    return re.sub(r"\[\d+\]", "[]", plain)


def fmt(value):
    if value == INF:
        return "inf"
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.1f}"
    return str(int(value))


def percentile(ordered, q):
    if not ordered:
        return INF
    return ordered[min(len(ordered) - 1, max(0, math.ceil(q / 100.0 * len(ordered)) - 1))]


class Analysis:
    """the measures of one run, and the questions the report asks of them"""

    def __init__(self, design, units, args):
        self.design, self.units, self.args = design, units, args
        control = Controllability(design, args.macro_out_cc)
        self.cc, self.sc, self.source = control.cc, control.sc, control.source
        progress("controllability done")
        self.obs = Observability(design, self.cc, self.sc, args.macro_in_co)
        self.co, self.so = self.obs.co, self.obs.so
        progress("observability done")

        # measure again with free macros, to tell macro shadows from constants
        free_cc = Controllability(design, 1).cc
        free_co = Observability(design, free_cc, self.sc, 0).co
        self.constant = [(free_cc[0][n] == INF) != (free_cc[1][n] == INF) for n in range(len(design.names))]
        self.free_co = free_co
        progress("measures with controllable and observable macros done")

        insts = design.insts
        self.inst_unit = [instance_unit(r["name"], units) for r in insts]
        self.net_unit = [None] * len(design.names)
        for net in range(len(design.names)):
            self.unit_of_net(net)

    def unit_of_net(self, net):
        """a net belongs to its driver's unit, and a flow buffer to the unit of the net it repeats"""
        design = self.design
        chain = []
        while self.net_unit[net] is None:
            d = design.driver[net]
            if d is None or d < 0:
                self.net_unit[net] = "-"
                break
            if self.inst_unit[d]:
                self.net_unit[net] = self.inst_unit[d]
                break
            record = design.insts[d]
            functions = record["model"].get("functions") or [{}]
            if "/" not in record["name"] and functions[0].get("buffer") and record["ins"][0] is not None:
                chain.append(net)
                net = record["ins"][0]
                continue
            self.net_unit[net] = "-"
        for c in chain:
            self.net_unit[c] = self.net_unit[net]
        return self.net_unit[net]

    def kind_of(self, d):
        model = self.design.insts[d]["model"]
        if model["kind"] == "comb" and model["functions"][0]["tie"] is not None:
            return "tie"
        return model["kind"]

    def start_of(self, net, value):
        """the source reached along the costliest input of each cheapest cube"""
        design = self.design
        for steps in range(100000):
            nxt = self.source[value][net]
            d = design.driver[net]
            if nxt is None:
                break
            record = design.insts[d]
            if record["model"]["kind"] == "comb":
                function = record["model"]["functions"][record["outs"].index(net)]
                best = INF
                for cube in function["cubes"][value]:
                    total = sum(self.cc[v][record["ins"][p]] if record["ins"][p] is not None else INF
                                for p, v in cube)
                    for p, v in cube:
                        if record["ins"][p] == nxt and total < best:
                            best, chosen = total, v
                value = chosen
            elif record["model"].get("invert"):
                value = 1 - value
            net = nxt
        d = design.driver[net]
        if d is None:
            return ("undriven", design.names[net])
        if d < 0:
            return ("port", design.names[net])
        return (self.kind_of(d), design.insts[d]["name"])

    def trace_back(self, net, predicate):
        """the source reached along the first input that shares a property"""
        design = self.design
        for steps in range(100000):
            d = design.driver[net]
            if d is None:
                return ("undriven", design.names[net])
            if d < 0:
                return ("port", design.names[net])
            nxt = [m for m in design.insts[d]["ins"] if m is not None and predicate(m)]
            if design.insts[d]["model"]["kind"] not in ("comb", "ff") or not nxt:
                return (self.kind_of(d), design.insts[d]["name"])
            net = nxt[0]
        return ("loop", design.names[net])

    def label(self, where):
        if where is None:
            return "none"
        kind, name = where
        if kind in ("flop", "scanff", "ff"):
            return register_group(name, self.units)
        if kind in ("gate", "shift", "point"):
            return f"{register_group(name, self.units)} ({kind})"
        if kind == "port":
            return "port " + re.sub(r"\[\d+\]", "[]", name)
        if kind == "tie":
            return "tie cells"
        return f"{kind} {register_group(name, self.units)}"

    def blocked_by(self, net):
        """why a controllable net is not seen: what its loads are"""
        design = self.design
        kinds = set()
        for i, p in design.loads[net]:
            kind = design.insts[i]["model"]["kind"]
            if kind == "macro":
                kinds.add("macro input")
            elif self.obs.pin_co.get((i, p), INF) == INF:
                kinds.add("side input held constant" if kind == "comb" else kind)
        return ", ".join(sorted(kinds)) or ("no load" if not design.loads[net] else "other")

    def unit_report(self, unit):
        design, cc, co = self.design, self.cc, self.co
        args = self.args
        nets = [n for n in range(len(design.names)) if self.net_unit[n] == unit and not design.clock[n]]
        if not nets:
            raise Fail(f"unit {unit} drives no data net")
        cells = [i for i, u in enumerate(self.inst_unit) if u == unit]
        kinds = {}
        for i in cells:
            kind = design.insts[i]["model"]["kind"]
            kinds[kind] = kinds.get(kind, 0) + 1

        # sort the nets: constants, macro shadows, and the rest
        constant = [n for n in nets if self.constant[n]]
        measured = [n for n in nets if not self.constant[n]]
        shadow_cc = [n for n in measured if cc[0][n] == INF or cc[1][n] == INF]
        blind = [n for n in measured if co[n] == INF and self.free_co[n] == INF]
        shadow_co = [n for n in measured if co[n] == INF and self.free_co[n] < INF]
        constant_cells = [i for i in cells if design.insts[i]["outs"] and all(
            o is not None and self.constant[o] for o in design.insts[i]["outs"])
            and self.kind_of(i) != "tie"]
        area = sum(design.insts[i]["model"]["area"] for i in constant_cells)
        unit_area = sum(design.insts[i]["model"]["area"] for i in cells)
        result = {"cells": len(cells), "cell_kinds": kinds, "area_um2": round(unit_area, 2), "nets": len(nets),
                  "scan_flop_outputs": sum(1 for n in nets if design.insts[design.driver[n]]["model"]["kind"]
                                           == "scanff"),
                  "constant_nets": len(constant), "constant_cells": len(constant_cells),
                  "constant_area_um2": round(area, 2), "macro_shadow_cc": len(shadow_cc),
                  "unobservable": len(blind), "macro_shadow_co": len(shadow_co)}
        causes = {}
        for n in constant:
            where = self.label(self.trace_back(n, lambda m: self.constant[m]))
            causes[where] = causes.get(where, 0) + 1
        result["constant_causes"] = causes
        result["unobservable_causes"] = {}
        for n in blind:
            where = self.blocked_by(n)
            result["unobservable_causes"][where] = result["unobservable_causes"].get(where, 0) + 1

        # tabulate each measure over the nets that are not constant
        result["measures"] = {}
        for key, values in (("CC0", cc[0]), ("CC1", cc[1]), ("CO", co), ("SC0", self.sc[0]),
                            ("SC1", self.sc[1]), ("SO", self.so)):
            finite = sorted(values[n] for n in measured if values[n] < INF)
            result["measures"][key] = {
                "p50": percentile(finite, 50), "p90": percentile(finite, 90), "p99": percentile(finite, 99),
                "p99.9": percentile(finite, 99.9), "max": finite[-1] if finite else INF,
                "mean": sum(finite) / len(finite) if finite else INF,
                "histogram": [sum(1 for v in finite if lo <= v <= hi) for lo, hi in BINS]
                + [len(measured) - len(finite)]}
        branch = sorted(v for (i, p), v in self.obs.pin_co.items() if self.inst_unit[i] == unit)
        result["input_pin_CO"] = {"pins": len(branch), "p50": percentile(branch, 50),
                                  "p99": percentile(branch, 99),
                                  "max": max((v for v in branch if v < INF), default=INF),
                                  "unobservable": sum(1 for v in branch if v == INF)}

        # weigh each stuck-at fault as its cost to set and to see
        faults = [cc[1][n] + co[n] for n in measured] + [cc[0][n] + co[n] for n in measured]
        finite = [f for f in faults if f < INF]
        result["faults"] = {"count": len(faults), "infinite": len(faults) - len(finite),
                            "testability_index": math.log10(sum(finite)) if finite else INF}

        # place the nets by the register that sees them
        regions = {}
        for n in measured:
            region = self.label(self.obs.end_of(n)) if co[n] < INF else "unobservable"
            regions.setdefault(region, []).append(n)
        result["regions"] = []
        for region, members in sorted(regions.items(), key=lambda x: -len(x[1])):
            row = {"region": region, "nets": len(members)}
            for key, values in (("CC0", cc[0]), ("CC1", cc[1]), ("CO", co)):
                finite = sorted(values[n] for n in members if values[n] < INF)
                row[key] = {"p99": percentile(finite, 99), "max": finite[-1] if finite else INF}
            row["over"] = sum(1 for n in members if max(cc[0][n], cc[1][n], co[n]) > args.hard
                              and max(cc[0][n], cc[1][n], co[n]) < INF)
            result["regions"].append(row)

        # list the hardest nets
        result["hardest"] = {}
        for key, values, value in (("CC0", cc[0], 0), ("CC1", cc[1], 1), ("CO", co, None)):
            ranked = sorted((n for n in measured if values[n] < INF), key=lambda n: -values[n])
            listed = []
            for n in ranked[:args.top]:
                where = self.label(self.obs.end_of(n) if value is None else self.start_of(n, value))
                listed.append({"net": design.names[n].lstrip("\\"), "cell": design.insts[design.driver[n]]["cell"],
                               "CC0": cc[0][n], "CC1": cc[1][n], "CO": co[n], "where": where})
            groups = {}
            for n in ranked[:max(1, len(ranked) // 100)]:
                where = self.label(self.obs.end_of(n) if value is None else self.start_of(n, value))
                groups[where] = groups.get(where, 0) + 1
            result["hardest"][key] = {"top_percent_from": values[ranked[max(1, len(ranked) // 100) - 1]]
                                      if ranked else INF, "groups": groups, "nets": listed}
        return result, measured

    def observe_points(self, unit, measured, budget):
        """greedy observation points: after k points, how many nets still have CO over the limit"""
        design, cc = self.design, self.cc
        obs = Observability(design, cc, self.sc, self.args.macro_in_co)
        limit = self.args.hard
        curve = [sum(1 for n in measured if limit < obs.co[n] < INF)]
        chosen = []
        for k in range(budget):
            hard = [n for n in measured if limit < obs.co[n] < INF]
            if not hard:
                break
            score = {}
            for n in hard:
                net = n
                for steps in range(100000):
                    if self.net_unit[net] == unit:
                        score[net] = score.get(net, 0) + 1
                    nxt = obs.seen[net]
                    if not isinstance(nxt, int):
                        break
                    net = nxt
            best = max(score, key=lambda x: (score[x] * obs.co[x], -x))
            chosen.append({"net": design.names[best].lstrip("\\"), "CO": obs.co[best], "covers": score[best],
                           "region": self.label(obs.end_of(best))})
            obs.add_point(best)
            curve.append(sum(1 for n in measured if limit < obs.co[n] < INF))
        return curve, chosen

    def control_points(self, unit, measured, budget):
        """greedy control points: after k points, how many nets still have CC0 or CC1 over the limit"""
        design = self.design
        limit = self.args.hard
        control = Controllability(design, self.args.macro_out_cc)
        cc, source = control.cc, control.source

        def over(cc):
            return [n for n in measured if limit < max(cc[0][n], cc[1][n]) < INF]

        curve = [len(over(cc))]
        chosen = []
        for k in range(budget):
            hard = over(cc)
            if not hard:
                break
            score = {}
            for n in hard:
                value = 0 if cc[0][n] > cc[1][n] else 1
                net = n
                for steps in range(100000):
                    if self.net_unit[net] == unit:
                        score[net] = score.get(net, 0) + 1
                    nxt = source[value][net]
                    if nxt is None:
                        break
                    net = nxt
            best = max(score, key=lambda x: (score[x] * max(cc[0][x], cc[1][x]), -x))
            chosen.append({"net": design.names[best].lstrip("\\"), "CC0": cc[0][best], "CC1": cc[1][best],
                           "covers": score[best]})
            control.add_point(best)
            curve.append(len(over(cc)))
        return curve, chosen


def print_unit(unit, result):
    print(f"\n== {unit}: {result['cells']:,} cells, {result['area_um2']:,.1f} um2 ("
          + ", ".join(f"{v:,} {k}" for k, v in sorted(result["cell_kinds"].items()))
          + f"), {result['nets']:,} data nets, {result['scan_flop_outputs']:,} of them scan flop outputs")
    causes = sorted(result["constant_causes"].items(), key=lambda x: -x[1])[:4]
    print(f"   constant in capture: {result['constant_nets']:,} nets, driven by {result['constant_cells']:,} "
          f"cells of {result['constant_area_um2']:.1f} um2"
          + (" (from " + ", ".join(f"{k} {v:,}" for k, v in causes) + ")" if causes else ""))
    print(f"   macro shadow: {result['macro_shadow_cc']:,} nets with a value set only through a macro, "
          f"{result['macro_shadow_co']:,} seen only through a macro")
    causes = result["unobservable_causes"].items()
    print(f"   unobservable: {result['unobservable']:,} nets"
          + (" (" + ", ".join(f"{k} {v}" for k, v in causes) + ")" if causes else ""))
    header = " ".join(f"{('%d-%s' % (lo, fmt(hi))) if hi != INF else '>%d' % (lo - 1):>7}" for lo, hi in BINS)
    print(f"   {'':4} {'p50':>5} {'p90':>5} {'p99':>5} {'p99.9':>6} {'max':>5} {'mean':>6}  {header} {'inf':>6}")
    for key in ("CC0", "CC1", "CO"):
        m = result["measures"][key]
        print(f"   {key:4} {fmt(m['p50']):>5} {fmt(m['p90']):>5} {fmt(m['p99']):>5} {fmt(m['p99.9']):>6} "
              f"{fmt(m['max']):>5} {m['mean']:6.1f}  " + " ".join(f"{h:7,}" for h in m["histogram"][:-1])
              + f" {m['histogram'][-1]:6,}")
    seq = result["measures"]
    print(f"   sequential: SC0, SC1 and SO at most {fmt(seq['SC0']['max'])}, {fmt(seq['SC1']['max'])} and "
          f"{fmt(seq['SO']['max'])} clocks")
    pins = result["input_pin_CO"]
    print(f"   input pins: {pins['pins']:,}, CO p50 {fmt(pins['p50'])}, p99 {fmt(pins['p99'])}, max "
          f"{fmt(pins['max'])}, {pins['unobservable']:,} unobservable")
    faults = result["faults"]
    print(f"   stuck-at faults: {faults['count']:,}, {faults['infinite']:,} with an infinite cost, "
          f"testability index {faults['testability_index']:.2f}")
    print(f"   {'region (register that sees the net)':44} {'nets':>6}  {'CC0 p99/max':>12} {'CC1 p99/max':>12} "
          f"{'CO p99/max':>12} {'over':>6}")
    for row in result["regions"][:10]:
        print(f"   {row['region'][:44]:44} {row['nets']:6,}  "
              + " ".join(f"{fmt(row[k]['p99']) + '/' + fmt(row[k]['max']):>12}" for k in ("CC0", "CC1", "CO"))
              + f" {row['over']:6,}")
    if len(result["regions"]) > 10:
        rest = result["regions"][10:]
        print(f"   {'(%d other regions)' % len(rest):44} {sum(r['nets'] for r in rest):6,}  "
              f"{'':38} {sum(r['over'] for r in rest):6,}")
    for key, title in (("CC0", "set from"), ("CC1", "set from"), ("CO", "seen at")):
        hard = result["hardest"][key]
        print(f"   hardest {key}, top 1% ({key} >= {fmt(hard['top_percent_from'])}) {title}: "
              + ", ".join(f"{g} {c}" for g, c in sorted(hard["groups"].items(), key=lambda x: -x[1])[:5]))
        for row in hard["nets"]:
            print(f"     {fmt(row[key]):>5}  {row['net'][:50]:50} {row['cell'][:22]:22} CC0 {fmt(row['CC0'])} "
                  f"CC1 {fmt(row['CC1'])} CO {fmt(row['CO'])}  {row['where']}")


def print_points(unit, kind, limit, curve, chosen):
    steps = [k for k in [0] + STEPS if k < len(curve)]
    print(f"   {kind} points against nets over {limit}: "
          + ", ".join(f"{k} points {curve[k]:,}" for k in steps)
          + (f", {len(curve) - 1} points {curve[-1]:,}" if len(curve) - 1 not in steps else ""))
    for point in chosen[:4]:
        print(f"     {point['net'][:50]:50} " + " ".join(f"{k} {fmt(v) if isinstance(v, (int, float)) else v}"
                                                        for k, v in point.items() if k != "net"))


def plain(value):
    """the report with inf as a string, for strict JSON"""
    if isinstance(value, dict):
        return {k: plain(v) for k, v in value.items()}
    if isinstance(value, (list, tuple)):
        return [plain(v) for v in value]
    if isinstance(value, float) and math.isinf(value):
        return "inf"
    return value


def main():
    parser = argparse.ArgumentParser(description="SCOAP testability measures of the scoring logic in scan "
                                                 "capture mode")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist (6_final.v)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the TT views of the LVT, RVT and "
                        "SLVT cells and the two macros under $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--unit", action="append", help="instance name prefix of a unit, repeated (default: "
                        + ", ".join(UNITS) + ")")
    parser.add_argument("--clock-ports", nargs="*", default=CLOCK_PORTS)
    parser.add_argument("--test-mode", default="test_mode", help="input held at 1")
    parser.add_argument("--scan-en", default="scan_en", help="input held at 0 for capture")
    parser.add_argument("--buffer-cost", type=int, default=0, help="cost of a buffer (default 0)")
    parser.add_argument("--macro-out-cc", type=int, help="CC0 and CC1 of macro outputs (default: inf)")
    parser.add_argument("--macro-in-co", type=int, help="CO of macro inputs (default: inf)")
    parser.add_argument("--hard", type=int, default=200, help="measure above which a net counts as hard")
    parser.add_argument("--points", type=int, default=64, help="test points tried per unit and kind")
    parser.add_argument("--top", type=int, default=10, help="hardest nets listed per measure and unit")
    parser.add_argument("--out", help="folder for report.json and nets.csv")
    args = parser.parse_args()
    try:
        run(args, args.unit or UNITS)
    except Fail as error:
        print(f"testability: FAIL {error}", flush=True)
        sys.exit(1)


def liberty_paths(args):
    if args.liberty:
        paths = args.liberty
    else:
        base = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
        paths = []
        for group in LIB_GROUPS:
            for flavor in LIB_FLAVORS:
                found = sorted(glob.glob(os.path.join(base, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
                if not found:
                    raise Fail(f"no Liberty file for {group} {flavor} at TT under {base}")
                paths.append(found[-1])
        paths += [os.path.join(base, name) for name in MACRO_LIBS]
    for path in paths:
        if not os.path.isfile(path):
            raise Fail(f"Liberty file {path} is missing")
    return paths


def run(args, units):
    netlist = read_netlist(args.netlist)
    progress(f"parsed module {netlist.module}: {len(netlist.instances):,} instances, {len(netlist.assigns)} "
             f"assigns, {len(netlist.ports)} port bits")

    # model every cell that the netlist uses
    wanted = {cell for cell, _, _, _ in netlist.instances}
    paths = liberty_paths(args)
    cells = read_liberty(paths, wanted)
    cache = {}
    models = {name: model_cell(cell, cache) for name, cell in cells.items()}
    kinds = {}
    for model in models.values():
        kinds[model["kind"]] = kinds.get(model["kind"], 0) + 1
    progress(f"modelled {len(models)} cell types: " + ", ".join(f"{v} {k}" for k, v in sorted(kinds.items())))

    # build the graph and take the clocks out of it
    design = Design(netlist, models, args)
    progress(f"built the graph: {len(design.names):,} nets, instances "
             + ", ".join(f"{v:,} {k}" for k, v in sorted(design.counts.items())))
    for port in (args.test_mode, args.scan_en):
        if netlist.ports.get(port) != "input":
            raise Fail(f"mode input {port} is not an input port")
    design.find_clocks(args.clock_ports)
    progress(f"clock network: {sum(design.clock):,} nets, {sum(design.clock_cell):,} cells")
    design.levelize()
    progress(f"levelized {len(design.order):,} logic cells, {len(design.cyclic)} on feedback loops")

    # measure and check that each unit is there
    analysis = Analysis(design, units, args)
    for unit in units:
        if unit not in analysis.inst_unit:
            raise Fail(f"unit {unit} is empty: no instance name begins with {unit}/")

    report = {"netlist": args.netlist, "liberty": [os.path.basename(p) for p in paths],
              "mode": {args.test_mode: 1, args.scan_en: 0}, "buffer_cost": args.buffer_cost,
              "macro_out_cc": args.macro_out_cc, "macro_in_co": args.macro_in_co, "hard": args.hard, "units": {}}
    print("\nSCOAP measures in scan capture mode (test_mode=1, scan_en=0); inf: cannot be set or seen")
    rows = []
    for unit in units:
        result, measured = analysis.unit_report(unit)
        print_unit(unit, result)
        curve, chosen = analysis.observe_points(unit, measured, args.points)
        result["observe_points"] = {"curve": curve, "first": chosen[:8]}
        print_points(unit, "observe", args.hard, curve, chosen)
        curve, chosen = analysis.control_points(unit, measured, args.points)
        result["control_points"] = {"curve": curve, "first": chosen[:8]}
        print_points(unit, "control", args.hard, curve, chosen)
        progress(f"{unit} done")
        report["units"][unit] = result
        for n in (n for n in range(len(design.names)) if analysis.net_unit[n] == unit and not design.clock[n]):
            rows.append([unit, design.names[n].lstrip("\\"), design.insts[design.driver[n]]["cell"],
                         fmt(analysis.cc[0][n]), fmt(analysis.cc[1][n]), fmt(analysis.co[n]),
                         fmt(analysis.sc[0][n]), fmt(analysis.sc[1][n]), fmt(analysis.so[n]),
                         analysis.label(analysis.obs.end_of(n)) if analysis.co[n] < INF else ""])
    print()
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.json"), "w") as handle:
            json.dump(plain(report), handle, indent=1)
        with open(os.path.join(args.out, "nets.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "net", "cell", "CC0", "CC1", "CO", "SC0", "SC1", "SO", "seen_at"])
            writer.writerows(rows)
        progress(f"wrote {args.out}/report.json and nets.csv ({len(rows):,} nets)")
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    progress(f"peak memory {memory:.0f} MiB")
    print(f"testability: PASS, measures of {len(units)} units in {time.time() - START:.1f} s")


if __name__ == "__main__":
    main()
