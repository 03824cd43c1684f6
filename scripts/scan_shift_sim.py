#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
MACRO_MODELS = [ROOT / "rtl" / "macro_models" / "fakeram7_2048x39.sv",
                ROOT / "rtl" / "macro_models" / "fakeregfile_128x64.sv"]
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

CHAINS = 32
PERIOD_NS = 10.0
SPARE_CYCLES = 16
WINDOW_CYCLES = 10
CLOCK_TO_OUTPUT_NS = 0.02
# Verilator needs about 15 minutes to build the full netlist, Icarus Verilog 20 seconds.
COMPILE_TIMEOUT_S = {"icarus": 600, "verilator": 1800}
RUN_TIMEOUT_S = 900

FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


def plain(name):
    """Database and netlist spellings of one name, without escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_map(path):
    try:
        scan_map = json.loads(Path(path).read_text())
        chains = sorted(scan_map["chains"], key=lambda chain: chain["chain"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the scan map {path}: {error}")
    numbers = [chain["chain"] for chain in chains]
    if numbers != list(range(CHAINS)):
        raise Failure(f"the map must hold chains 0 to {CHAINS - 1}, it holds {len(chains)}: {numbers[:8]}...")
    for chain in chains:
        if chain["scan_in"] != f"scan_in[{chain['chain']}]" or chain["scan_out"] != f"scan_out[{chain['chain']}]":
            raise Failure(f"chain {chain['chain']} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["group"] not in range(4):
            raise Failure(f"chain {chain['chain']} is in group {chain['group']}")
        if not isinstance(chain["cells"], list) or not chain["cells"]:
            raise Failure(f"chain {chain['chain']} lists no cells")
    return chains


def read_kit_models():
    modules = {}
    outputs = {}
    primitives = []
    seen_primitives = set()
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"`ifdef\s+(_udp_def_\w+)\s.*?`endif", text, re.S):
            if match.group(1) not in seen_primitives:
                seen_primitives.add(match.group(1))
                primitives.append(match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
            declared = re.findall(r"^\s*output\s+([^;]+);", match.group(0), re.M)
            outputs[match.group(1)] = {name.strip() for line in declared for name in line.split(",")}
    if not modules:
        raise Failure(f"no cell models found in {KIT_MODELS}")
    return modules, outputs, primitives


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tops = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(tops) != 1:
        raise Failure(f"expected one module in {path}, found {len(tops)}")
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if len(words) < 2 or words[0] in KEYWORDS:
            if words and words[0] == "assign":
                left, _, right = words[1].partition("=")
                assigns.append((plain(left), plain(right)))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"cannot parse the netlist statement: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)?\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2))
        instances[plain(match.group(2))] = (match.group(1), pins)
    return tops[0], instances, assigns


def write_cell_models(masters, unconnected, out_dir):
    modules, outputs, primitives = read_kit_models()
    lines = ["`timescale 1ns / 1ps", ""] + primitives
    for master in sorted(masters):
        if master.startswith("fake"):
            continue
        match = FLAVOR.match(master)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in modules and master in unconnected:
            lines.append(f"module {master};\nendmodule")
            continue
        if source not in modules:
            raise Failure(f"no model for cell {master}")
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", modules[source])
        if "altos_dff" not in text:
            lines.append(text.replace(f"module {source}", f"module {master}", 1))
            continue

        # Delay flip-flop outputs. With zero delay a flop whose clock comes through more
        # buffers than its chain neighbour's would take the neighbour's new value.
        lines.append(text.replace(f"module {source}", f"module {master}_kit", 1))
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text).group(1)
        ports = [port.strip() for port in header.split(",")]
        cell_outputs = sorted(outputs[source])
        inputs = [port for port in ports if port not in outputs[source]]
        connections = ", ".join(f".{port}({port}_kit)" if port in outputs[source] else f".{port}({port})"
                                for port in ports)
        lines.append(f"module {master} ({', '.join(ports)});")
        lines.append(f"  output {', '.join(cell_outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(port + '_kit' for port in cell_outputs)};")
        lines.append(f"  {master}_kit kit ({connections});")
        for port in cell_outputs:
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_kit;")
        lines.append("endmodule")
    path = out_dir / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path, outputs


def count_inverters(chains, instances, assigns, outputs):
    """Inverters on each chain, traced between the cells that the map lists"""
    loads = {}
    for name, (master, pins) in instances.items():
        kit = FLAVOR.match(master)
        cell_outputs = outputs.get(f"{kit.group(1)}_ASAP7_75t_R", set()) if kit else set()
        for pin, net in pins.items():
            if pin not in cell_outputs:
                loads.setdefault(net, []).append((name, pin))
    forward = {}
    for left, right in assigns:
        forward.setdefault(right, []).append(left)

    def reach(start_net):
        found = {}
        pending = [(start_net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.setdefault(net, inversions)
            pending.extend((next_net, inversions) for next_net in forward.get(net, []))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.setdefault(name, inversions)
                elif BUFFER.match(master) or INVERTER.match(master):
                    step = 1 if INVERTER.match(master) else 0
                    pending.extend((out, inversions + step) for out_pin, out in pins.items()
                                   if out_pin != pin and out not in seen)
        return found

    counts = []
    for chain in chains:
        cells = [plain(cell) for cell in chain["cells"]]
        nodes = [chain["scan_in"]] + cells + [chain["scan_out"]]
        inverters = 0
        for source, target in zip(nodes, nodes[1:]):
            net = source if source.startswith("scan_in[") else instances.get(source, ("", {}))[1].get("QN")
            found = reach(net) if net else {}
            if target in found:
                inverters += found[target]
            else:
                print(f"scan_shift: note, chain {chain['chain']} has no path from {source} to {target} "
                      "in the netlist, counted without inverters")
        counts.append(inverters)
    return counts


def run(command, label, timeout, log_path):
    print(f"scan_shift: {label}: {command[0]}", flush=True)
    start = time.time()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not on the path")

    # Stop the whole process group on a time-out, because make and the compilers that
    # Verilator starts would otherwise run on.
    timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            log.flush()
            lines.append(line.rstrip("\n"))
            if label == "run":
                print(f"  {line.rstrip()}", flush=True)
    process.wait()
    timer.cancel()
    elapsed = time.time() - start
    if elapsed >= timeout:
        raise Failure(f"{label} timed out after {timeout} s (log {log_path})")
    print(f"scan_shift: {label} took {elapsed:.0f} s", flush=True)
    if process.returncode != 0:
        print("\n".join(f"  {line}" for line in lines[-20:]))
        raise Failure(f"{label} exited with status {process.returncode} (log {log_path})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vcd")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    args = parser.parse_args()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    # read map and netlist
    chains = read_map(args.map)
    print(f"scan_shift: {len(chains)} chains in {args.map}")
    top, instances, assigns = read_netlist(args.netlist)
    if top != "dromore":
        raise Failure(f"the netlist's module is {top}, not dromore")
    masters = {master for master, _ in instances.values()}
    unconnected = masters - {master for master, pins in instances.values() if pins}
    print(f"scan_shift: {len(instances)} instances of {len(masters)} cells in {args.netlist}")

    # write cell models
    cells, outputs = write_cell_models(masters, unconnected, out_dir)
    print(f"scan_shift: cell models in {cells}")

    # expected length and inversion of each chain
    inverters = count_inverters(chains, instances, assigns, outputs)
    table = out_dir / "chains.hex"
    with open(table, "w") as file:
        for chain, count in zip(chains, inverters):
            length = len(chain["cells"])
            file.write(f"{chain['group']:x} {length:x} {(length + count) % 2:x}\n")
    longest = max(len(chain["cells"]) for chain in chains)
    shortest = min(len(chain["cells"]) for chain in chains)
    print(f"scan_shift: chains of {shortest} to {longest} cells, inverters on them: {sum(inverters)}")
    window_start = longest + 2
    cycles = max(longest + SPARE_CYCLES, window_start + WINDOW_CYCLES + 1)
    plusargs = [f"+chains={table}", f"+cycles={cycles}", f"+seed={args.seed}"]
    if args.vcd:
        vcd = Path(args.vcd).resolve()
        plusargs += [f"+vcd={vcd}", f"+window_start={window_start}", f"+window_cycles={WINDOW_CYCLES}"]

    # compile and run
    sources = [str(BENCH), str(cells)] + [str(path) for path in MACRO_MODELS] + [str(Path(args.netlist).resolve())]
    if args.simulator == "icarus":
        image = out_dir / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + sources,
            "compile", COMPILE_TIMEOUT_S[args.simulator], out_dir / "compile.log")
        lines = run(["vvp", "-n", str(image)] + plusargs, "run", RUN_TIMEOUT_S, out_dir / "run.log")
    else:
        build = out_dir / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
                   "-j", "4", "--build-jobs", "4", "--Mdir", str(build), "-o", "scan_shift"]
        if args.vcd:
            command.append("--trace")
        run(command + sources, "compile", COMPILE_TIMEOUT_S[args.simulator], out_dir / "compile.log")
        plusargs += ["+two_state", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        lines = run([str(build / "scan_shift")] + plusargs, "run", RUN_TIMEOUT_S, out_dir / "run.log")

    # collect chain results
    results = {}
    for line in lines:
        match = re.match(r"chain (\d+) group \d: (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.group(2)
    if not any(line.startswith("scan_shift_tb: done") for line in lines):
        raise Failure("the testbench did not finish")
    missing = [chain for chain in range(CHAINS) if chain not in results]
    failing = [chain for chain, result in sorted(results.items()) if result == "FAIL"]
    windows = [line.strip() for line in lines if line.strip().startswith("shift_window_start_ns=")]
    if args.vcd and not windows:
        raise Failure("the testbench wrote no shift window")
    if windows:
        print(windows[0])
    if missing or failing:
        listed = ", ".join(str(chain) for chain in failing) or "none"
        raise Failure(f"chains={CHAINS - len(failing) - len(missing)} of {CHAINS} pass, failing {listed}"
                      + (f", no result for {', '.join(str(chain) for chain in missing)}" if missing else "")
                      + f" cycles={cycles}")
    print(f"scan_shift: PASS chains={CHAINS} cycles={cycles}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan_shift: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
