#!/usr/bin/env python3
"""Four-state reset simulation in Icarus"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

KEY = "reset_xsim"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset_xsim_tb.sv"
MACRO_MODELS = sorted((ROOT / "rtl" / "macro_models").glob("*.sv"))
FLAVOR = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)(R|L|SL|SRAM)(?=\s)", re.MULTILINE)
RESULT = re.compile(r"RESULT edges (\d+) checked (\d+) unknown (\d+) errors (\d+) start_unknown (\d+) "
                    r"ready (-?\d+) (-?\d+) (-?\d+) (-?\d+) data_unknown (\d+) (\d+)$")
UNKNOWN = re.compile(r"UNKNOWN (\S+) (\d+) ([01])$")
FINISH = re.compile(r".*: \$finish called at \d+")
FLOP_MODULE = re.compile(r"^module\s+((?:DFF|SDF)\w+_ASAP7_75t_R)\s*\(([^)]*)\);\s*\n"
                         r"((?:\s*(?:input|output)[^;]*;\s*\n)+)", re.MULTILINE)
CLOCK_TO_OUTPUT_NS = 0.01


class CheckError(Exception):
    pass


def fail(reason):
    print(f"{KEY}: FAIL {reason}")
    sys.exit(1)


def run_tool(command, log_path, timeout, echo=False):
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print("  " + line.rstrip("\n"), flush=True)
        process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        raise CheckError(f"{command[0]} timed out after {timeout} s, log {log_path}")
    return process.returncode, lines, time.time() - start


def cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    directory = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    # Leave out dff.v, whose DFFHQN modules repeat those of the SEQ file.
    models = sorted(path for path in directory.glob("*.v") if path.name != "dff.v")
    if not models:
        raise CheckError(f"no cell models in {directory}")
    return models


def flop_wrappers(models, path):
    """Wrap each edge-triggered kit flop so that its output changes 10 ps after the clock.

    The kit's models switch in zero time, so a flop at the end of a deeper clock tree
    branch could otherwise sample data launched by the same edge.
    """
    names = []
    with open(path, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
        for model in models:
            text = model.read_text()
            for match in FLOP_MODULE.finditer(text):
                name, ports, declarations = match.groups()
                ports = [port.strip() for port in ports.split(",")]
                outputs = re.findall(r"output\s+([^;]*);", declarations)
                outputs = [port.strip() for group in outputs for port in group.split(",")]
                connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})"
                                        for port in ports)
                out.write(f"module {name}_delayed ({', '.join(ports)});\n{declarations}")
                for port in outputs:
                    out.write(f"  wire {port}_model;\n  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;\n")
                out.write(f"  {name} kit_model ({connections});\nendmodule\n")
                names.append(name)
    if not names:
        raise CheckError("no flip-flop models found among the cell models")
    return set(names)


def prepare_netlist(netlist, flops, path):
    """Map every threshold flavour onto the RVT models, the only ones the kit ships."""
    text = netlist.read_text()
    flavors = {}

    def rename(match):
        indent, stem, flavor = match.groups()
        flavors[flavor] = flavors.get(flavor, 0) + 1
        name = stem + "R"
        return indent + (name + "_delayed" if name in flops else name)

    text = FLAVOR.sub(rename, text)
    if not flavors:
        raise CheckError(f"no ASAP7 cells found in {netlist}")
    path.write_text(text)
    return flavors


def simulate(label, sources, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "sim.vvp"
    print(f"{KEY}: {label}: compiling {len(sources)} files", flush=True)
    status, lines, seconds = run_tool(["iverilog", "-g2012", "-s", "reset_xsim_tb", "-o", str(image)]
                                      + [str(source) for source in sources],
                                      work / "compile.log", timeout)
    if status != 0:
        errors = [line for line in lines
                  if "error" in line or "give up" in line or ("sorry" in line and "ifnone" not in line)]
        return {"compiled": False, "errors": errors or lines[-3:]}
    print(f"{KEY}: {label}: compiled in {seconds:.0f} s, simulating", flush=True)

    status, lines, seconds = run_tool(["vvp", "-n", str(image)], work / "sim.log", timeout, echo=True)
    if status != 0:
        raise CheckError(f"{label}: vvp exited with status {status}, log {work / 'sim.log'}")
    result = None
    unknown_outputs = []
    for line in lines:
        match = RESULT.match(line)
        unknown = UNKNOWN.match(line)
        if match:
            result = [int(value) for value in match.groups()]
        elif unknown:
            unknown_outputs.append((unknown.group(1), unknown.group(3) == "1"))
        elif not (line.startswith(f"{KEY}: ") or FINISH.match(line)):
            raise CheckError(f"{label}: unparsed line in {work / 'sim.log'}: {line}")
    if result is None:
        raise CheckError(f"{label}: no RESULT line in {work / 'sim.log'}")
    edges, checked, unknown, errors, start_unknown, *rest = result
    print(f"{KEY}: {label}: simulated {edges} edges in {seconds:.0f} s", flush=True)
    return {"compiled": True, "edges": edges, "checked": checked, "unknown": unknown, "errors": errors,
            "start_unknown": start_unknown, "unknown_outputs": unknown_outputs,
            "ready": rest[0:4], "data_unknown": rest[4:6]}


def compress(names):
    """Write scan_out bits as ranges, such as scan_out[0-7,9]."""
    bits = sorted(int(name[9:-1]) for name in names if name.startswith("scan_out["))
    others = [name for name in names if not name.startswith("scan_out[")]
    ranges = []
    for bit in bits:
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    if ranges:
        others.append("scan_out[" + ",".join(f"{low}-{high}" if high > low else f"{low}" for low, high in ranges) + "]")
    return ", ".join(others)


def judge(label, result):
    problems = []
    if result["unknown"]:
        outputs = result["unknown_outputs"]
        at_end = sum(1 for _, last in outputs if last)
        problems.append(f"{len(outputs)} of 38 control outputs unknown after edge 4 "
                        f"({compress([name for name, _ in outputs])}), {result['unknown']} samples, "
                        f"{at_end} still unknown at edge {result['edges']}")
    if result["errors"]:
        problems.append(f"{result['errors']} reset timeline errors")
    if result["checked"] == 0:
        problems.append("nothing checked")
    if problems:
        return f"{label}: " + ", ".join(problems)
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a Dromore netlist and of the RTL")
    parser.add_argument("netlist", type=Path, help="synthesized or final netlist (Verilog)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "reset_xsim")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each compile and each simulation")
    arguments = parser.parse_args()

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        for path in [arguments.netlist, BENCH]:
            if not path.is_file():
                raise CheckError(f"cannot read {path}")
        if len(MACRO_MODELS) != 2:
            raise CheckError("expected two macro models in rtl/macro_models")
        models = cell_models()
        arguments.build.mkdir(parents=True, exist_ok=True)

        # RTL, if Icarus can parse it
        package = ROOT / "rtl" / "dromore_pkg.sv"
        rtl = [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
        if not package.is_file() or len(rtl) < 2:
            raise CheckError("cannot read the RTL under rtl/")
        rtl_result = simulate("rtl", [BENCH] + rtl + MACRO_MODELS + models, arguments.build / "rtl", arguments.timeout)
        if rtl_result["compiled"]:
            rtl_note = f"rtl also known at every edge ({rtl_result['checked']} samples)"
        else:
            parse_errors = [line for line in rtl_result["errors"]
                            if "syntax error" in line or ("sorry" in line and str(ROOT / "rtl") in line)]
            if not parse_errors:
                raise CheckError("rtl: iverilog failed: " + "; ".join(rtl_result["errors"][:3]))
            print(f"{KEY}: rtl: not run, Icarus cannot parse the RTL:", flush=True)
            for line in parse_errors[:4]:
                print(f"  {line}")
            first = parse_errors[0].replace(str(ROOT) + "/", "")
            rtl_note = f"rtl not run (Icarus cannot parse it: {first})"

        # netlist
        work = arguments.build / arguments.netlist.stem
        work.mkdir(parents=True, exist_ok=True)
        flops = flop_wrappers(models, work / "flop_wrappers.v")
        flavors = prepare_netlist(arguments.netlist, flops, work / "netlist_rvt.v")
        print(f"{KEY}: netlist: {arguments.netlist}, cells by flavour "
              + ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items())), flush=True)
        net_result = simulate("netlist", [BENCH, work / "netlist_rvt.v", work / "flop_wrappers.v"] + models + MACRO_MODELS,
                              work, arguments.timeout)
        if not net_result["compiled"]:
            raise CheckError("netlist: iverilog failed: " + "; ".join(net_result["errors"][:3]))
    except CheckError as error:
        fail(str(error))

    problems = [judge("netlist", net_result)]
    if rtl_result["compiled"]:
        problems.append(judge("rtl", rtl_result))
    problems = [problem for problem in problems if problem]
    if problems:
        fail("; ".join(problems))
    print(f"{KEY}: PASS netlist {arguments.netlist.name}: {net_result['start_unknown']} of 6 ready and valid outputs "
          f"unknown at edge 1, all 38 control outputs known at every edge from 4 to "
          f"{net_result['edges']} ({net_result['checked']} samples), ready {max(net_result['ready'])} cycles after "
          f"the release (limit 2060), dsp0_data and dsp1_data {net_result['data_unknown'][0]} and "
          f"{net_result['data_unknown'][1]} unknown bits at the end; {rtl_note}")


if __name__ == "__main__":
    main()
