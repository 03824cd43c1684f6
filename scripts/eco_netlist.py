#!/usr/bin/env python3
"""Netlist side of the flow-table tag ECO.

Reads two hierarchical Yosys netlists of the block, the release's synthesis
(old) and the patched RTL's synthesis (new), flattens both with the layout's
instance names (module instances joined by '/'), and matches the new netlist to
the old one:

* leaves by name: ports, flip-flops (the name without Yosys's cell-type suffix),
  macro outputs and clock-gate outputs;
* every other cell by structure: a new cell whose master and input nets (already
  matched) equal an old cell's is that cell.

Each sink of the new netlist (a flip-flop's D, a macro or clock-gate input, an
output port) whose net is matched to the net that feeds the same sink in the old
netlist is unchanged. Every other sink is changed, and its fan-in cone down to
matched nets is the patch: the new cells, the new flip-flops and the sinks to
reconnect. The result is a JSON plan that flow/eco_tag_apply.tcl applies to the
routed database. Matching is structural only; the patched database's
equivalence with the patched RTL is left to sign-off's equivalence check.

Usage: eco_netlist.py OLD.v NEW.v LIBERTY_DIR PLAN.json [--report FILE]
"""
import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

TOP = "dromore"
MACROS = {"fakeram7_2048x39": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}
FLOP_PREFIXES = ("DFFHQN", "DFFHQ", "SDFH", "SDFL", "DFFLQN")
CLOCK_GATES = ("ICGx",)


def fail(message):
    print(f"eco_netlist: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Liberty: the output pins of every standard cell


def liberty_cells(directory):
    """Output pins of every standard cell and, for combinational outputs, their
    Boolean function as a Python expression over the input pins."""
    outputs = {}
    functions = {}
    names = sorted(f for f in os.listdir(directory) if "_TT_" in f and (f.endswith(".lib") or f.endswith(".lib.gz")))
    if not names:
        fail(f"no typical-corner Liberty files in {directory}")
    for name in names:
        path = os.path.join(directory, name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                m = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if m:
                    pin = m.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                m = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and m:
                    text = m.group(1).strip()
                    expr = re.sub(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", r"(ALL ^ v['\1'])", text)
                    expr = re.sub(r"(?<!')\b([A-Za-z_][A-Za-z0-9_]*)\b(?!'\])", r"v['\1']", expr)
                    expr = expr.replace("v['ALL']", "ALL").replace("v['v']", "v")
                    expr = expr.replace("*", "&").replace("+", "|")
                    expr = re.sub(r"!\s*\(", "ALL ^ (", expr)
                    if expr == "0":
                        expr = "0"
                    elif expr == "1":
                        expr = "ALL"
                    functions[(cell, pin)] = compile(expr, f"{cell}.{pin}", "eval")
    for macro, pins in MACROS.items():
        outputs[macro] = set(pins)
    return outputs, functions


# --------------------------------------------------------------------------
# Verilog netlist parser (the subset that Yosys writes)

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    out = []
    for m in TOKEN.finditer(text + " "):
        if m.group(1) is not None:
            out.append(("id", m.group(1)))
        elif m.group(2) is not None:
            out.append(("id", m.group(2)))
        elif m.group(3) is not None:
            out.append(("const", m.group(3)))
        elif m.group(4) is not None:
            out.append(("num", int(m.group(4))))
        else:
            out.append(("p", m.group(5)))
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in order
        self.direction = {}      # port name -> input/output
        self.width = {}          # wire name -> (msb, lsb) or None
        self.instances = []      # (master, name, {pin: [bits]})


def const_bits(text):
    size, rest = text.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    size = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(("xxxx" if c in "xX" else format(int(c, 16), "04b")) for c in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        fail(f"constant {text}")
    bits = bits[-size:].rjust(size, "0")
    return ["1'b" + b for b in bits]


def parse(path):
    with open(path) as handle:
        toks = tokens(handle.read())
    modules = {}
    i = 0
    n = len(toks)

    def expect(value):
        nonlocal i
        if toks[i] != ("p", value):
            fail(f"{path}: expected '{value}' at token {i}, found {toks[i]}")
        i += 1

    while i < n:
        if toks[i] == ("id", "module"):
            i += 1
            mod = Module(toks[i][1])
            i += 1
            expect("(")
            while toks[i] != ("p", ")"):
                if toks[i][0] == "id":
                    mod.ports.append(toks[i][1])
                i += 1
            i += 1
            expect(";")
            while toks[i] != ("id", "endmodule"):
                kind, value = toks[i]
                if kind == "id" and value in ("input", "output", "inout", "wire"):
                    i += 1
                    rng = None
                    if toks[i] == ("p", "["):
                        msb = toks[i + 1][1]
                        lsb = toks[i + 3][1]
                        rng = (msb, lsb)
                        i += 5
                    name = toks[i][1]
                    i += 1
                    expect(";")
                    mod.width[name] = rng
                    if value != "wire":
                        mod.direction[name] = value
                    continue
                if kind == "id" and value == "assign":
                    fail(f"{path}: assign statements are not handled ({mod.name})")
                if kind == "id":
                    master = value
                    name = toks[i + 1][1]
                    i += 2
                    expect("(")
                    conns = {}
                    while toks[i] != ("p", ")"):
                        if toks[i] == ("p", ","):
                            i += 1
                            continue
                        expect(".")
                        pin = toks[i][1]
                        i += 1
                        expect("(")
                        depth = 1
                        start = i
                        while depth:
                            if toks[i] == ("p", "("):
                                depth += 1
                            elif toks[i] == ("p", ")"):
                                depth -= 1
                            i += 1
                        conns[pin] = toks[start:i - 1]
                    i += 1
                    expect(";")
                    mod.instances.append((master, name, conns))
                    continue
                fail(f"{path}: unexpected token {toks[i]} in {mod.name}")
            i += 1
            modules[mod.name] = mod
        else:
            i += 1
    return modules


def wire_bits(mod, name):
    rng = mod.width.get(name)
    if rng is None:
        return [name]
    msb, lsb = rng
    step = -1 if msb >= lsb else 1
    return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]


def expr_bits(mod, toks):
    """Bits of a connection expression, most significant first."""
    out = []
    i = 0
    items = toks
    if items and items[0] == ("p", "{"):
        items = items[1:-1]
    while i < len(items):
        kind, value = items[i]
        if kind == "p" and value == ",":
            i += 1
            continue
        if kind == "const":
            out.extend(const_bits(value))
            i += 1
            continue
        if kind == "id":
            if i + 1 < len(items) and items[i + 1] == ("p", "["):
                if items[i + 3] == ("p", "]"):
                    out.append(f"{value}[{items[i + 2][1]}]")
                    i += 4
                else:
                    msb, lsb = items[i + 2][1], items[i + 4][1]
                    step = -1 if msb >= lsb else 1
                    out.extend(f"{value}[{k}]" for k in range(msb, lsb + step, step))
                    i += 6
                continue
            out.extend(wire_bits(mod, value))
            i += 1
            continue
        fail(f"expression token {items[i]} in {mod.name}")
    return out


# --------------------------------------------------------------------------
# Flattening


class Flat:
    """A flat netlist: cells with layout names, nets as integers."""

    def __init__(self):
        self.cells = {}          # name -> (master, {pin: [net ids]})
        self.net_name = []       # id -> a readable name
        self.const = {}          # "1'b0" -> id
        self.ports = {}          # port bit -> net id
        self.port_dir = {}       # port bit -> input/output
        self.module = {}         # cell name -> the name of its module

    def new_net(self, name):
        self.net_name.append(name)
        return len(self.net_name) - 1

    def const_net(self, bit):
        if bit not in self.const:
            self.const[bit] = self.new_net(bit)
        return self.const[bit]


def flatten(modules, top=TOP):
    flat = Flat()
    by_base = {}
    for name in modules:
        by_base[name] = modules[name]

    def walk(mod, prefix, bindings):
        local = {}

        def net(bit):
            if bit.startswith("1'b"):
                return flat.const_net(bit)
            if bit in bindings:
                return bindings[bit]
            if bit not in local:
                local[bit] = flat.new_net(prefix + bit)
            return local[bit]

        for master, name, conns in mod.instances:
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, toks in conns.items():
                    bits = expr_bits(mod, toks)
                    pbits = wire_bits(child, pin)
                    if len(bits) != len(pbits):
                        fail(f"{prefix}{name}.{pin}: {len(bits)} bits for a {len(pbits)}-bit port")
                    for pb, b in zip(pbits, bits):
                        child_bindings[pb] = net(b)
                walk(child, prefix + name + "/", child_bindings)
            else:
                pins = {pin: [net(b) for b in expr_bits(mod, toks)] for pin, toks in conns.items()}
                full = prefix + name
                if full in flat.cells:
                    fail(f"two cells named {full}")
                flat.cells[full] = (master, pins)
                flat.module[full] = mod.name

    topmod = modules.get(top)
    if topmod is None:
        fail(f"no module {top}")
    bindings = {}
    for port in topmod.ports:
        for bit in wire_bits(topmod, port):
            bindings[bit] = flat.new_net(bit)
            flat.ports[bit] = bindings[bit]
            flat.port_dir[bit] = topmod.direction[port]
    walk(topmod, "", bindings)
    return flat


# --------------------------------------------------------------------------
# Roles of cells


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def is_gate_cell(master):
    return master.startswith(CLOCK_GATES)


def flop_key(name):
    """A flip-flop's name without Yosys's cell-type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class View:
    """Drivers and loads of a flat netlist."""

    def __init__(self, flat, outputs):
        self.flat = flat
        self.driver = {}                 # net -> (cell, pin, bit index) or ("port", bit)
        self.loads = defaultdict(list)   # net -> [(cell, pin, index)]
        for name, (master, pins) in flat.cells.items():
            outs = outputs.get(master)
            if outs is None:
                fail(f"no Liberty view of {master} ({name})")
            for pin, nets in pins.items():
                for k, n in enumerate(nets):
                    if pin in outs:
                        if n in self.driver:
                            fail(f"net {flat.net_name[n]} has two drivers")
                        self.driver[n] = (name, pin, k)
                    else:
                        self.loads[n].append((name, pin, k))
        for bit, n in flat.ports.items():
            if flat.port_dir[bit] == "input":
                self.driver[n] = ("port", bit, 0)
            else:
                self.loads[n].append(("port", bit, 0))
        for bit, n in flat.const.items():
            self.driver[n] = ("const", bit, 0)


def module_sources(path):
    """Each module's text (without source attributes) and the RTL file it came from."""
    with open(path) as handle:
        text = handle.read()
    out = {}
    for m in re.finditer(r'(?:\(\* [^\n]*\*\)\n)*^module (\S+)\s*\(.*?^endmodule\n', text, re.S | re.M):
        whole = m.group(0)
        src = re.search(r'\(\* src = "([^":]*)', whole)
        body = whole[whole.index("module "):]
        out[m.group(1).lstrip("\\")] = (re.sub(r'\(\* src = "[^"]*" \*\)\n', "", body), whole,
                                         os.path.basename(src.group(1)) if src else None)
    return out


def hybrid(old_path, new_path, patched_files, out_path):
    """The ECO's synthesised netlist: the new synthesis for every module whose RTL
    file the patch changes (and the top), the release's synthesis for every other.
    Yosys numbers cells across the whole run, so a module whose RTL is unchanged
    can still come out of ABC with another structure; the release's copy is the
    one that the database holds."""
    old_mods = module_sources(old_path)
    new_mods = module_sources(new_path)
    if set(old_mods) != set(new_mods):
        fail(f"the two netlists have different modules: {sorted(set(old_mods) ^ set(new_mods))}")
    kept = []
    with open(new_path) as handle:
        header = handle.readline()
    parts = [header.rstrip("\n") + "\n/* ECO netlist: modules of unchanged RTL files are taken from the release's synthesis (scripts/eco_netlist.py) */\n"]
    for name, (body, whole, src) in new_mods.items():
        if name == TOP or src in patched_files:
            parts.append(whole)
        else:
            parts.append(old_mods[name][1])
            kept.append(name)
    with open(out_path, "w") as handle:
        handle.write("\n".join(parts))
    return kept


def is_leaf_cell(master):
    return is_flop(master) or master in MACROS or is_gate_cell(master)


WIDTH = 2048
ALL = (1 << WIDTH) - 1


def simulate(flat, view, outputs, functions, leaf_values, rng):
    """Random values of every net: leaves from leaf_values or fresh, then every
    combinational cell in order."""
    value = {}
    for n, v in leaf_values.items():
        value[n] = v
    for bit, n in flat.const.items():
        value[n] = ALL if bit.endswith("1") else 0
    for n in range(len(flat.net_name)):
        d = view.driver.get(n)
        if n in value:
            continue
        if d is None or d[0] == "port" or d[0] == "const" or is_leaf_cell(flat.cells[d[0]][0]):
            value[n] = rng.getrandbits(WIDTH)
    order = topological(flat, view, outputs)
    for name in order:
        master, pins = flat.cells[name]
        v = {p: value[ns[0]] for p, ns in pins.items() if p not in outputs[master]}
        for pin in outputs[master]:
            if pin in pins:
                fn = functions.get((master, pin))
                if fn is None:
                    fail(f"no function for {master}.{pin}")
                value[pins[pin][0]] = eval(fn, {"ALL": ALL, "v": v})
    return value


def topological(flat, view, outputs):
    indegree = {}
    users = defaultdict(list)
    for name, (master, pins) in flat.cells.items():
        if is_leaf_cell(master):
            continue
        count = 0
        for p, ns in pins.items():
            if p in outputs[master]:
                continue
            for n in ns:
                d = view.driver.get(n)
                if d and d[0] in flat.cells and not is_leaf_cell(flat.cells[d[0]][0]):
                    users[d[0]].append(name)
                    count += 1
        indegree[name] = count
    ready = [n for n, c in indegree.items() if c == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for u in users.get(name, []):
            indegree[u] -= 1
            if indegree[u] == 0:
                ready.append(u)
    if len(order) != len(indegree):
        fail("combinational loop in a netlist")
    return order


def realize(old, new, outputs, functions, same_modules, excluded, rejected, seed, proven_only=None):
    """Realize every net of the new netlist in the old one.

    R[new net] is ("old", net) for a net of the old netlist, ("new", net) for a net
    that a new cell drives, or ("const", bit). Cells of unchanged modules pair by
    name and keep their old cell, with an input moved where its net's realization
    differs. Other cells match an old cell whose master and inputs are equal, or an
    old net with the same random-simulation values (not one in 'excluded'), or
    become new cells."""
    import random
    rng = random.Random(seed)
    vo, vn = View(old, outputs), View(new, outputs)
    R = {}
    for bit, n in new.const.items():
        R[n] = ("const", bit[-1])
    for bit, n in new.ports.items():
        if new.port_dir[bit] == "input":
            if bit not in old.ports:
                fail(f"input port {bit} is not in the old netlist")
            R[n] = ("old", old.ports[bit])
    old_flops = {flop_key(name): name for name, (master, _) in old.cells.items() if is_flop(master)}
    pairs = {}
    new_cells = []
    for name, (master, pins) in new.cells.items():
        if is_flop(master):
            other = old_flops.get(flop_key(name))
        elif master in MACROS or is_gate_cell(master):
            other = name if name in old.cells else None
        else:
            continue
        if other is not None and old.cells[other][0] == master:
            pairs[name] = other
            for pin in outputs[master]:
                if pin in pins:
                    for a, b in zip(pins[pin], old.cells[other][1][pin]):
                        R[a] = ("old", b)
        else:
            if not (is_flop(master) or is_gate_cell(master)):
                fail(f"macro {name} is not in the old netlist")
            new_cells.append(name)
            for pin in outputs[master]:
                for a in pins.get(pin, []):
                    R[a] = ("new", a)

    # random simulation, with the leaves that pair given the same values
    old_values = simulate(old, vo, outputs, functions, {}, rng)
    leaf_values = {}
    for a, r in R.items():
        if r[0] == "old":
            leaf_values[a] = old_values[r[1]]
    new_values = simulate(new, vn, outputs, functions, leaf_values, rng)
    by_value = defaultdict(list)
    low = WIDTH // 32
    for n, v in old_values.items():
        if n in excluded:
            continue
        ones = bin(v).count("1")
        if low <= ones <= WIDTH - low:
            by_value[v].append(n)

    index = defaultdict(list)
    for name, (master, pins) in old.cells.items():
        if is_leaf_cell(master):
            continue
        key = (master, tuple(sorted((p, tuple(("old", n) for n in ns)) for p, ns in pins.items() if p not in outputs[master])))
        index[key].append(name)

    moves = []
    functional = 0
    passed = 0
    candidates_used = []
    for name in topological(new, vn, outputs):
        master, pins = new.cells[name]
        other = None
        if new.module[name] not in same_modules and new.module[name] != TOP and master.startswith("BUFx"):
            # synthesis buffers: the flow removes them, and repair buffers again
            R[pins["Y"][0]] = R[pins["A"][0]]
            passed += 1
            continue
        if new.module[name] in same_modules:
            if name not in old.cells or old.cells[name][0] != master:
                fail(f"{name} of an unchanged module has no twin in the old netlist")
            other = name
            for pin, ns in pins.items():
                if pin in outputs[master]:
                    continue
                for k, n in enumerate(ns):
                    if R[n] != ("old", old.cells[name][1][pin][k]):
                        moves.append((name, pin, k, R[n]))
        else:
            key = (master, tuple(sorted((p, tuple(R[n] for n in ns)) for p, ns in pins.items() if p not in outputs[master])))
            candidates = index.get(key, [])
            if candidates:
                other = name if name in candidates else candidates[0]
        if other is not None:
            pairs[name] = other
            for pin in outputs[master]:
                if pin in pins:
                    for a, b in zip(pins[pin], old.cells[other][1][pin]):
                        R[a] = ("old", b)
            continue
        found = {}
        for pin in outputs[master]:
            if pin not in pins:
                continue
            a = pins[pin][0]
            hits = [h for h in by_value.get(new_values[a], []) if (a, h) not in rejected
                    and (proven_only is None or (a, h) in proven_only)]
            if not hits:
                break
            found[a] = hits[0]
        if found and len(found) == sum(1 for pin in outputs[master] if pin in pins):
            functional += 1
            for a, b in found.items():
                R[a] = ("old", b)
                candidates_used.append((a, b))
            continue
        new_cells.append(name)
        for pin in outputs[master]:
            if pin in pins:
                for a in pins[pin]:
                    R[a] = ("new", a)

    for name, (master, pins) in new.cells.items():
        if not is_leaf_cell(master) or name not in pairs:
            continue
        other = pairs[name]
        for pin, ns in pins.items():
            if pin in outputs[master]:
                continue
            for k, n in enumerate(ns):
                if R[n] != ("old", old.cells[other][1][pin][k]):
                    moves.append((other, pin, k, R[n]))
    port_moves = []
    for bit, n in new.ports.items():
        if new.port_dir[bit] == "output" and R.get(n) != ("old", old.ports[bit]):
            port_moves.append((bit, R.get(n)))
    return vo, vn, R, pairs, new_cells, moves, port_moves, functional, candidates_used


def truth_rows(master, pin, inputs, functions):
    """The on-set of a cell output as BLIF cover rows."""
    rows = []
    width = len(inputs)
    for code in range(1 << width):
        v = {p: (ALL if code >> (width - 1 - i) & 1 else 0) for i, p in enumerate(inputs)}
        if eval(functions[(master, pin)], {"ALL": ALL, "v": v}) & 1:
            rows.append(format(code, f"0{width}b") if width else "")
    return rows


def prove_pairs(old, new, vo, vn, outputs, functions, R, pairs_to_prove, work):
    """Prove with ABC that each (new net, old net) pair is one function of the
    leaves (flip-flop, macro and clock-gate outputs, inputs), the paired leaves
    shared. Returns the pairs that ABC proved; any other is not used."""
    import subprocess
    lines = [".model eco_proof"]
    pis = set()
    nodes = []
    done = set()

    def leaf_name(side, n):
        if side == "n":
            r = R.get(n)
            view, flat = vn, new
            d = view.driver.get(n)
            if (d is None or d[0] == "port" or is_leaf_cell(flat.cells[d[0]][0])) and r and r[0] == "old":
                return leaf_name("o", r[1])
        return f"{side}{n}"

    def cone(side, n):
        flat, view = (old, vo) if side == "o" else (new, vn)
        stack = [n]
        while stack:
            x = stack.pop()
            if (side, x) in done:
                continue
            done.add((side, x))
            d = view.driver.get(x)
            if d is not None and d[0] == "const":
                nodes.append((f"{side}{x}", [], ["1"] if d[1].endswith("1") else []))
                continue
            if d is None or d[0] == "port" or is_leaf_cell(flat.cells[d[0]][0]):
                pis.add(leaf_name(side, x))
                continue
            master, pins = flat.cells[d[0]]
            inputs = [p for p in sorted(pins) if p not in outputs[master]]
            names = [leaf_name(side, pins[p][0]) for p in inputs]
            nodes.append((f"{side}{x}", names, truth_rows(master, d[1], inputs, functions)))
            stack.extend(pins[p][0] for p in inputs)

    for a, b in pairs_to_prove:
        cone("n", a)
        cone("o", b)
    pos = []
    for k, (a, b) in enumerate(pairs_to_prove):
        pos.append(f"m{k}")
        nodes.append((f"m{k}", [leaf_name("n", a), leaf_name("o", b)], ["01", "10"]))
    lines.append(".inputs " + " ".join(sorted(pis)))
    lines.append(".outputs " + " ".join(pos))
    defined = set(pis)
    for out, ins, rows in nodes:
        if out in defined:
            continue
        defined.add(out)
        lines.append(".names " + " ".join(ins + [out]))
        lines.extend(f"{r} 1" if ins else "1" for r in rows)
    lines.append(".end")
    blif = os.path.join(work, "eco_proof.blif")
    result = os.path.join(work, "eco_proof_out.blif")
    with open(blif, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = f"read_blif {blif}; strash; fraig -C 5000; write_blif {result}"
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
    if run.returncode != 0 or not os.path.exists(result):
        fail(f"ABC proof run failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
    # an output proved equal is a constant 0, which ABC writes as '.names mK' and ' 0'
    zero = set()
    with open(result) as handle:
        text = handle.read()
    for m in re.finditer(r"^\.names (\S+)\n 0$", text, re.M):
        zero.add(m.group(1))
    proved = [pair for k, pair in enumerate(pairs_to_prove) if f"m{k}" in zero]
    return proved


def modified_nets(old, vo, outputs, moves, port_moves):
    """Old nets whose function the moves change: the outputs of moved cells and
    everything after them, up to the flip-flops."""
    users = defaultdict(list)
    for name, (master, pins) in old.cells.items():
        if is_leaf_cell(master):
            continue
        for p, ns in pins.items():
            if p not in outputs[master]:
                for n in ns:
                    users[n].append(name)
    seen = set()
    stack = []
    for cell, pin, k, r in moves:
        master, pins = old.cells[cell]
        if is_leaf_cell(master):
            continue
        for p in outputs[master]:
            stack.extend(pins.get(p, []))
    while stack:
        n = stack.pop()
        if n in seen:
            continue
        seen.add(n)
        for u in users.get(n, []):
            master, pins = old.cells[u]
            for p in outputs[master]:
                stack.extend(pins.get(p, []))
    return seen


def check_patch(old, new, outputs, functions, R, moves, new_cells, vo, vn, seed):
    """Simulate the patched netlist (the old one with the moves and the new cells)
    on fresh random values and compare every realized net with the new netlist."""
    import random
    rng = random.Random(seed)
    # patched cells: old cells with their moved inputs, new cells with realized inputs
    moved = defaultdict(dict)
    for cell, pin, k, r in moves:
        moved[cell][(pin, k)] = r
    cells = {}
    for name, (master, pins) in old.cells.items():
        conn = {}
        for p, ns in pins.items():
            conn[p] = [moved[name].get((p, k), ("old", n)) if p not in outputs[master] else ("old", n) for k, n in enumerate(ns)]
        cells[("old", name)] = (master, conn)
    for name in new_cells:
        master, pins = new.cells[name]
        conn = {}
        for p, ns in pins.items():
            conn[p] = [R[n] if p not in outputs[master] else ("new", n) for n in ns]
        cells[("new", name)] = (master, conn)
    driver = {}
    users = defaultdict(list)
    for key, (master, conn) in cells.items():
        for p, refs in conn.items():
            for r in refs:
                if p in outputs[master]:
                    driver[r] = key
    value = {}
    for bit in ("1'b0", "1'b1"):
        value[("const", bit[-1])] = ALL if bit.endswith("1") else 0
    for bit, n in old.const.items():
        value[("old", n)] = ALL if bit.endswith("1") else 0
    order = []
    indegree = {}
    for key, (master, conn) in cells.items():
        if is_leaf_cell(master):
            continue
        count = 0
        for p, refs in conn.items():
            if p in outputs[master]:
                continue
            for r in refs:
                d = driver.get(r)
                if d is not None and not is_leaf_cell(cells[d][0]):
                    users[d].append(key)
                    count += 1
        indegree[key] = count
    ready = [k for k, c in indegree.items() if c == 0]
    while ready:
        key = ready.pop()
        order.append(key)
        for u in users.get(key, []):
            indegree[u] -= 1
            if indegree[u] == 0:
                ready.append(u)
    if len(order) != len(indegree):
        fail("the patched netlist has a combinational loop")

    def get(r):
        if r not in value:
            value[r] = rng.getrandbits(WIDTH)
        return value[r]

    # leaves of the new netlist take the values of their realizations
    new_leaf = {}
    for n in range(len(new.net_name)):
        d = vn.driver.get(n)
        if d is None or d[0] == "port" or is_leaf_cell(new.cells[d[0]][0]):
            if n in R:
                new_leaf[n] = get(R[n])
    for key in order:
        master, conn = cells[key]
        v = {p: get(refs[0]) for p, refs in conn.items() if p not in outputs[master]}
        for pin in outputs[master]:
            if pin in conn:
                value[conn[pin][0]] = eval(functions[(master, pin)], {"ALL": ALL, "v": v})
    new_values = simulate(new, vn, outputs, functions, new_leaf, rng)
    bad = []
    for n, r in R.items():
        if r[0] == "const":
            continue
        if r in value and value[r] != new_values[n]:
            bad.append(new.net_name[n])
    return bad


def db_name(name):
    """The database escapes brackets in instance names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_cell_name(name, master):
    """New flip-flops keep their register names; new gates get an eco prefix so that
    they cannot meet an old gate's name."""
    if is_flop(master) or is_gate_cell(master):
        return db_name(name)
    unit, _, local = name.rpartition("/")
    return db_name(f"{unit}/eco{local}")


def db_refs(old, vo, outputs, db_cells, R, new, new_cells, moved):
    """Turn realizations into references that the database understands. An old net
    is named by its driving pin in the database. Cells of the old netlist that the
    database lacks are recreated: buffers that the flow removed are followed to
    their input, other cells (removed by the floorplan as unloaded) are new again."""
    recreated = {}
    memo = {}

    def ref_old(n):
        if n in memo:
            return memo[n]
        d = vo.driver.get(n)
        if d is None:
            fail(f"old net {old.net_name[n]} has no driver")
        kind, pin, k = d
        if kind == "port":
            out = {"port": pin}
        elif kind == "const":
            out = {"const": int(pin[-1])}
        else:
            master, pins = old.cells[kind]
            if kind in db_cells:
                pin_name = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - k}]"
                out = {"drv": [db_cells[kind], pin_name]}
            elif master.startswith("BUFx") and not is_leaf_cell(master):
                r = moved.get(kind, {}).get(("A", 0))
                out = ref(r) if r is not None else ref_old(pins["A"][0])
            elif master.startswith(("TIELO", "TIEHI")):
                # the flow gives each load its own tie cell
                out = {"const": 1 if master.startswith("TIEHI") else 0}
            else:
                recreated[kind] = None
                out = {"net": f"eco_old_{n}"}
                memo[n] = out
                conn = {}
                for p, ns in pins.items():
                    if p in outputs[master]:
                        conn[p] = out if ns[0] == n else {"net": f"eco_old_{ns[0]}"}
                    else:
                        r = moved.get(kind, {}).get((p, 0))
                        conn[p] = ref(r) if r is not None else ref_old(ns[0])
                recreated[kind] = {"name": db_name(kind), "master": master, "pins": conn}
        memo[n] = out
        return out

    def ref_current(n):
        """The database net that an old net is now, before the patch."""
        kind, pin, k = vo.driver[n]
        if kind == "port":
            return {"port": pin}
        if kind == "const":
            return {"const": int(pin[-1])}
        master, pins = old.cells[kind]
        if kind in db_cells:
            pin_name = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - k}]"
            return {"drv": [db_cells[kind], pin_name]}
        if master.startswith("BUFx") and not is_leaf_cell(master):
            return ref_current(pins["A"][0])
        if master.startswith(("TIELO", "TIEHI")):
            return {"const": 1 if master.startswith("TIEHI") else 0}
        fail(f"the database has no {kind} ({master}), which drives a moved pin")

    def ref(r):
        if r[0] == "const":
            return {"const": int(r[1])}
        if r[0] == "old":
            return ref_old(r[1])
        return {"net": "eco_" + re.sub(r"[/\[\]\\.$]", "_", new.net_name[r[1]])}

    ref.current = ref_current
    return ref, recreated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the release's synthesised netlist")
    parser.add_argument("new", help="the patched RTL's synthesised netlist")
    parser.add_argument("liberty", help="the kit's Liberty folder")
    parser.add_argument("db_cells", help="JSON of the database's instances and masters")
    parser.add_argument("--patched", required=True, help="comma-separated RTL files that the patch changes")
    parser.add_argument("--hybrid", required=True, help="where to write the ECO's synthesised netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    outputs, functions = liberty_cells(args.liberty)
    kept = hybrid(args.old, args.new, set(args.patched.split(",")), args.hybrid)
    old_texts = {k: v[0] for k, v in module_sources(args.old).items()}
    new_texts = {k: v[0] for k, v in module_sources(args.hybrid).items()}
    same = {name for name in new_texts if old_texts.get(name) == new_texts[name]}
    old = flatten(parse(args.old))
    new = flatten(parse(args.hybrid))
    excluded = set()
    modified = set()
    rejected = set()
    proved_all = set()
    work = os.path.dirname(os.path.abspath(args.plan))
    # After six rounds of proofs, only proved matches are used, so the last round settles.
    for round_number in range(1, 12):
        final = round_number > 6 and excluded >= modified
        vo, vn, R, pairs, new_cells, moves, port_moves, functional, used = \
            realize(old, new, outputs, functions, same, excluded, rejected, args.seed,
                    proved_all if final else None)
        modified = modified_nets(old, vo, outputs, moves, port_moves)
        print(f"eco_netlist: round {round_number}: {len(new_cells)} new cells, {functional} matched by value, "
              f"{len(moves)} inputs moved, {len(modified)} old nets changed by the moves")
        if not excluded >= modified:
            excluded |= modified
            continue
        if final:
            break
        unproved = [pair for pair in used if pair not in proved_all]
        if not unproved:
            break
        proved = set(prove_pairs(old, new, vo, vn, outputs, functions, R, unproved, work))
        proved_all |= proved
        failed = [pair for pair in unproved if pair not in proved]
        print(f"eco_netlist: ABC proved {len(proved)} of {len(unproved)} matches by value; {len(failed)} are dropped")
        if not failed:
            break
        rejected |= set(failed)
    else:
        fail("matches by value did not settle in eleven rounds")
    bad = check_patch(old, new, outputs, functions, R, moves, new_cells, vo, vn, args.seed + 1)
    if bad:
        fail(f"{len(bad)} realized nets differ from the new netlist on fresh random values, e.g. {bad[:5]}")
    print(f"eco_netlist: the patched netlist equals the new one on {WIDTH} fresh random patterns at every net")
    with open(args.db_cells) as handle:
        db_cells = {name.replace("\\", ""): name for name in json.load(handle)}
    moved = defaultdict(dict)
    for cell, pin, k, r in moves:
        moved[cell][(pin, k)] = r
    ref, recreated = db_refs(old, vo, outputs, db_cells, R, new, new_cells, moved)
    plan = {"cells": [], "moves": [], "ports": [], "kept_modules": sorted(kept)}
    for name in new_cells:
        master, pins = new.cells[name]
        conn = {}
        for p, ns in pins.items():
            if len(ns) != 1:
                fail(f"bus pin {p} on new cell {name}")
            conn[p] = ref(("new", ns[0])) if p in outputs[master] else ref(R[ns[0]])
        plan["cells"].append({"name": new_cell_name(name, master), "master": master, "pins": conn, "flop": is_flop(master),
                              "unit": name.split("/")[0]})
    for name, cell in recreated.items():
        cell["flop"] = is_flop(cell["master"])
        cell["unit"] = name.split("/")[0]
        cell["recreated"] = True
        plan["cells"].append(cell)
    # A move on a cell that the database lacks: a removed buffer passes the move on
    # to its loads; any other such cell was unloaded, and is recreated with its
    # moves if the patch reads it, or else stays out.
    dropped = 0
    todo = list(moves)
    while todo:
        cell, pin, k, r = todo.pop()
        master, pins = old.cells[cell]
        if cell not in db_cells:
            if master.startswith("BUFx") and not is_leaf_cell(master):
                for load, lpin, lk in vo.loads[pins["Y"][0]]:
                    if load == "port":
                        plan["ports"].append({"port": lpin, "to": ref(r)})
                    elif (lpin, lk) not in moved.get(load, {}):
                        todo.append((load, lpin, lk, r))
            else:
                dropped += 1
            continue
        pin_name = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - k}]"
        # The flow may have swapped equal inputs of a gate, so the move also names
        # the net that the pin reads now.
        plan["moves"].append({"cell": db_cells[cell], "pin": pin_name, "to": ref(r), "from": ref.current(pins[pin][k])})
    for bit, r in port_moves:
        plan["ports"].append({"port": bit, "to": ref(r)})
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=0)
    flops = sum(1 for c in plan["cells"] if c["flop"])
    by_unit = defaultdict(lambda: [0, 0, 0])
    for c in plan["cells"]:
        by_unit[c["unit"]][1 if c["flop"] else 0] += 1
    for mv in plan["moves"]:
        by_unit[mv["cell"].split("/")[0]][2] += 1
    print(f"eco_netlist: plan: {len(plan['cells'])} new cells ({flops} flip-flops, {len(recreated)} recreated), "
          f"{len(plan['moves'])} inputs moved, {len(plan['ports'])} output ports moved; modules kept from the release: {len(kept)}")
    print("  unit                     new cells  new flops  moved inputs")
    for unit, (c, f, mv) in sorted(by_unit.items()):
        print(f"  {unit:24s} {c:9d} {f:10d} {mv:13d}")


if __name__ == "__main__":
    main()
