#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains flushed through a stitched netlist
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

SHIFT_PERIOD_NS = 40.0
SHIFT_PORTS = {"clk_core": "clock", "clk_mem": "clock", "rst_core_n": "1'b1", "rst_mem_n": "1'b1",
               "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def connections(text):
    """Pin to net text of one instance, with buses left as written."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth, start = 1, match.end()
        position = start
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        pins[match.group(1)] = text[start:position - 1].strip()
    return pins


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)", text)
    if not header:
        raise CheckError(f"{path} holds no module")
    netlist = {"top": header.group(1), "ports": {}, "aliases": {}, "instances": []}
    body = text[header.end():text.find("endmodule", header.end())]
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high else 0
            netlist["ports"][net_name(name)] = (direction, width)
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            netlist["aliases"][net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("wire", "module", "reg"):
            netlist["instances"].append((instance.group(1), net_name(instance.group(2)),
                                         connections(instance.group(3))))
    return netlist


# ============================================================================
# Chains
# ============================================================================

def cell_kinds(library, masters):
    """Buffer, inverter or scan flop, with the pins that a trace follows."""
    kinds = {}
    for master in masters:
        cell = library.get(master)
        if cell is None:
            continue
        pins = {pin.arguments[0]: pin for pin in cell.children("pin")}
        inputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"]
        outputs = {name: pin.attributes.get("function", "") for name, pin in pins.items()
                   if pin.attributes.get("direction") == "output"}
        if cell.children("ff") and "SCD" in inputs:
            kinds[master] = ("flop", "SCD", outputs)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = next(iter(outputs.values()))
            if function.replace(" ", "") == inputs[0]:
                kinds[master] = ("buffer", inputs[0], outputs)
            elif function.replace(" ", "") in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                kinds[master] = ("inverter", inputs[0], outputs)
        kinds.setdefault(master, ("other", None, outputs))
    return kinds


def flop_kind(library, master):
    cell = library.get(master)
    if cell is None or not (cell.children("ff") or cell.children("latch")):
        return None
    pins = {pin.arguments[0] for pin in cell.children("pin")}
    return "scan" if "SCD" in pins else "plain"


def trace_chains(netlist, library, count):
    """Flops from scan_in to scan_out of each chain, found by following drivers back."""
    kinds = cell_kinds(library, {master for master, _, _ in netlist["instances"]})
    drivers = {}
    for master, name, pins in netlist["instances"]:
        outputs = kinds.get(master, ("other", None, {}))[2]
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net_name(net)] = (master, name, pins)

    def resolve(net):
        seen = set()
        while net in netlist["aliases"] and net not in seen:
            seen.add(net)
            net = netlist["aliases"][net]
        return net

    chains = []
    for index in range(count):
        start = f"scan_in[{index}]"
        net = resolve(f"scan_out[{index}]")
        flops, inversions, problem = [], 0, None
        for _ in range(len(netlist["instances"]) + 1):
            if net == start:
                break
            if net.startswith("scan_in["):
                problem = f"chain starts at {net}"
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            master, name, pins = drivers[net]
            kind, follow, _ = kinds[master]
            if kind == "flop":
                flops.append(name)
            elif kind == "inverter":
                inversions += 1
            elif kind != "buffer":
                problem = f"path leaves the chain at {name} ({master})"
                break
            net = resolve(net_name(pins.get(follow, "")))
        else:
            problem = "chain loops"
        if not problem and inversions % 2:
            problem = f"the chain inverts ({inversions} inverters)"
        chains.append({"index": index, "flops": flops[::-1], "problem": problem})
    return chains


# ============================================================================
# Bench
# ============================================================================

def write_bench(netlist, path):
    missing = [port for port in SHIFT_PORTS if port not in netlist["ports"]]
    if missing:
        raise CheckError(f"netlist top {netlist['top']} lacks {', '.join(missing)}")
    width = netlist["ports"]["scan_in"][1]
    lines = [
        "module scan_shift_tb;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire  [{width - 1}:0] scan_out;",
        "",
        f"  {netlist['top']} dut (",
    ]
    ports = []
    for port, (direction, bits) in netlist["ports"].items():
        if port in SHIFT_PORTS:
            ports.append(f"    .{port}({SHIFT_PORTS[port]})")
        elif direction == "input":
            ports.append(f"    .{port}('0)")
        else:
            ports.append(f"    .{port}()")
    lines.append(",\n".join(ports))
    lines += [
        "  );",
        "",
        "  // Inputs change in the low phase, outputs are read before the rising edge",
        "  int cycles;",
        "  int seed;",
        "  real half;",
        "  initial begin",
        "    if (!$value$plusargs(\"cycles=%d\", cycles)) cycles = 0;",
        "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
        "    if (!$value$plusargs(\"half_ns=%f\", half)) half = 20.0;",
        "    void'($urandom(seed));",
        "    #(half / 2.0);",
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      scan_in = $urandom();",
        "      #(half / 2.0);",
        "      $display(\"SHIFT %0d %h %h\", cycle, scan_in, scan_out);",
        "      #(half / 2.0);",
        "      clock = 1'b1;",
        "      #half;",
        "      clock = 1'b0;",
        "      #(half / 2.0);",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Simulation
# ============================================================================

def build(work, sources, timeout):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    # The C++ is compiled without optimization, which halves the build. The
    # run is a few thousand cycles and hardly slows down.
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", str(objects), *map(str, sources)]
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulator build took over {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"simulator build failed, see {work / 'build.log'}")
    return objects / "Vscan_shift_tb"


def simulate(binary, work, cycles, seed, timeout):
    command = [str(binary), f"+cycles={cycles}", f"+seed={seed}", f"+half_ns={SHIFT_PERIOD_NS / 2}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation took over {timeout} s")
    (work / "shift.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT END" not in result.stdout:
        raise CheckError(f"simulation stopped early, see {work / 'shift.log'}")
    samples = [(int(words[2], 16), int(words[3], 16)) for words in
               (line.split() for line in result.stdout.splitlines()) if len(words) == 4 and words[0] == "SHIFT"]
    if len(samples) != cycles:
        raise CheckError(f"simulation gave {len(samples)} samples for {cycles} cycles")
    return samples


def measured_delay(samples, index, largest):
    """Smallest delay at which scan_out repeats scan_in over the rest of the run."""
    inputs = [(value >> index) & 1 for value, _ in samples]
    outputs = [(value >> index) & 1 for _, value in samples]
    for delay in range(0, min(largest, len(samples) // 2) + 1):
        if all(outputs[cycle] == inputs[cycle - delay] for cycle in range(delay, len(samples))):
            return delay
    return None


# ============================================================================
# Main
# ============================================================================

def run(arguments):
    started = time.monotonic()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not pathlib.Path(arguments.netlist).is_file():
        raise CheckError(f"no netlist at {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    if "scan_in" not in netlist["ports"] or "scan_out" not in netlist["ports"]:
        raise CheckError(f"netlist top {netlist['top']} has no scan ports")
    count = netlist["ports"]["scan_in"][1]
    if count < 1:
        raise CheckError("scan_in is not a bus")
    if arguments.chains is not None and count != arguments.chains:
        raise CheckError(f"netlist has {count} scan inputs, {arguments.chains} expected")

    library = cell_models.read_library(arguments.liberty)
    macros = {path.stem for path in arguments.sram_models}
    masters = {master for master, _, _ in netlist["instances"]}
    unknown = sorted(masters - set(library) - macros)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")
    cell_models.write_models(library, masters - macros, work / "cells.v")
    write_bench(netlist, work / "scan_shift_tb.sv")

    chains = trace_chains(netlist, library, count)
    traced = [len(chain["flops"]) for chain in chains if not chain["problem"]]
    longest = max(traced + [arguments.max_length])
    pattern = longest + 64
    cycles = longest + pattern

    sources = [work / "cells.v", *arguments.sram_models, arguments.netlist, work / "scan_shift_tb.sv"]
    binary = build(work, sources, arguments.timeout)
    built = time.monotonic()
    samples = simulate(binary, work, cycles, arguments.seed, arguments.timeout)

    failures = 0
    print(f"{'chain':>5} {'traced':>7} {'shifted':>8}  result")
    for chain in chains:
        delay = measured_delay(samples, chain["index"], cycles - pattern)
        length = len(chain["flops"])
        if chain["problem"]:
            result = f"FAIL trace: {chain['problem']}"
        elif delay is None:
            result = f"FAIL no copy of the {pattern}-bit pattern reached scan_out"
        elif delay != length:
            result = f"FAIL pattern arrived after {delay} cycles, chain holds {length} flops"
        else:
            result = "ok"
        failures += result != "ok"
        shown = "-" if delay is None else str(delay)
        print(f"{chain['index']:>5} {length if not chain['problem'] else '-':>7} {shown:>8}  {result}")

    # An unused spare flop has every pin but Q on a tie-low net and stays
    # off the chains; a spare flop in use must be on one
    total = sum(len(chain["flops"]) for chain in chains)
    tie_nets = {pins.get("L_LO") for master, _, pins in netlist["instances"] if master.startswith("sg13g2_tielo")}
    unused = {name for master, name, pins in netlist["instances"]
              if arguments.spare_prefix and name.startswith(arguments.spare_prefix)
              and flop_kind(library, master) == "scan"
              and all(pins.get(pin) in tie_nets for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"))}
    kinds = [flop_kind(library, master) for master, name, _ in netlist["instances"] if name not in unused]
    if unused:
        print(f"{len(unused)} unused spare flops are left off the chains")
    if kinds.count("scan") != total:
        print(f"FAIL {kinds.count('scan')} scan flops in the netlist, {total} on the chains")
        failures += 1
    if kinds.count("plain"):
        print(f"FAIL {kinds.count('plain')} flops without scan")
        failures += 1
    print(f"{total} flops on {count} chains, {cycles} shift cycles, "
          f"build {built - started:.0f} s, run {time.monotonic() - built:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=[CELL_LIBERTY])
    parser.add_argument("--sram-models", nargs="+", type=pathlib.Path, default=SRAM_MODELS)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--chains", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-length", type=int, default=16)
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, whose flops are on no chain")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print("PASS scan shift" if failures == 0 else f"FAIL scan shift, {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
