#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from a resynthesized netlist
# ============================================================================

"""Finds the registers whose next state differs between a routed layout's
netlist and a netlist synthesized from changed RTL, and writes the smallest
part of the new fan-in cones that the layout does not already compute.

Both netlists are simulated on the same random values of every register
output, macro output and input port. A register whose next-state values
differ is changed. Its new cone is then copied gate by gate from the
register back, and each of its nets that has the value of a net already in
the layout is taken from the layout instead. The equivalence check of the
sign-off proves the result; the simulation only chooses what to copy."""

import argparse
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_models import function_to_verilog, read_library  # noqa: E402
from scan_shift import read_netlist  # noqa: E402


# Values of a signature: uniform bits, then sparse and dense ones, so that
# rare functions such as wide ANDs are told apart too
UNIFORM_BITS = 2048
BIASED_BITS  = 1024
WIDTH        = UNIFORM_BITS + 2 * BIASED_BITS
MASK         = (1 << WIDTH) - 1

# Settings that hold in functional mode
FIXED_PORTS = {"scan_en": 0, "test_mode": 0}


class PatchError(Exception):
    pass


# ============================================================================
# Cells
# ============================================================================

class Cells:
    """Output functions of combinational cells; outputs of the others."""

    def __init__(self, library):
        self.functions = {}
        self.texts = {}
        self.sequential = {}
        self.inputs = {}
        for name, cell in library.items():
            pins = {pin.arguments[0]: pin for pin in cell.children("pin")}
            outputs = {pin_name: pin for pin_name, pin in pins.items()
                       if pin.attributes.get("direction") == "output"}
            self.inputs[name] = [pin_name for pin_name, pin in pins.items()
                                 if pin.attributes.get("direction") == "input"]
            if cell.children("ff") or cell.children("latch") or cell.children("statetable") \
                    or name.startswith("RM_IHPSG13"):
                self.sequential[name] = set(outputs)
                continue
            functions = {}
            self.texts[name] = {}
            for pin_name, pin in outputs.items():
                function = pin.attributes.get("function")
                if function:
                    text = function_to_verilog(function)
                    self.texts[name][pin_name] = text
                    text = text.replace("1'b0", "0").replace("1'b1", "MASK").replace("~", "MASK ^ ")
                    functions[pin_name] = compile(text, f"{name}/{pin_name}", "eval")
            self.functions[name] = functions

    def outputs(self, master):
        if master in self.sequential:
            return self.sequential[master]
        return set(self.functions.get(master, {}))


# ============================================================================
# Simulation
# ============================================================================

def constant(text):
    match = re.fullmatch(r"1'b([01])", text.strip())
    return None if match is None else (MASK if match.group(1) == "1" else 0)


class Design:
    def __init__(self, path, cells):
        netlist = read_netlist(path)
        self.path = path
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = netlist["aliases"]
        unknown = set()
        for master, name, pins in netlist["instances"]:
            if master not in cells.functions and master not in cells.sequential:
                if pins:
                    unknown.add(master)
                continue
            self.instances[name] = (master, pins)
            outputs = cells.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise PatchError(f"{path}: no Liberty for {', '.join(sorted(unknown))}")
        self.cells = cells

    def leaf_key(self, net):
        """Name of a value that both designs share: a register or macro
        output by instance and pin, an input port by name."""
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if master in self.cells.sequential:
                return f"{name}/{pin}"
            return None
        return net

    def simulate(self, leaves):
        values = {}

        def value(net):
            fixed = constant(net)
            if fixed is not None:
                return fixed
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top in self.aliases:
                    source = self.aliases[top]
                    if source in values or constant(source) is not None:
                        values[top] = values.get(source, constant(source))
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                key = self.leaf_key(top)
                if key is not None:
                    values[top] = leaves(key)
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.instances[name]
                missing = [pins[input_pin] for input_pin in self.cells.inputs[master]
                           if input_pin in pins and constant(pins[input_pin]) is None
                           and pins[input_pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                bound = {"MASK": MASK}
                for input_pin in self.cells.inputs[master]:
                    net_text = pins.get(input_pin)
                    if net_text is None:
                        raise PatchError(f"{self.path}: {name} leaves {input_pin} open")
                    fixed = constant(net_text)
                    bound[input_pin] = fixed if fixed is not None else values[net_text]
                values[top] = eval(self.cells.functions[master][pin], {}, bound) & MASK
                stack.pop()
            return values[net]

        return value


def leaf_values(seed):
    generator = random.Random(seed)
    table = {}

    def leaf(key):
        if key in FIXED_PORTS:
            return MASK if FIXED_PORTS[key] else 0
        if key not in table:
            uniform = generator.getrandbits(UNIFORM_BITS)
            sparse = generator.getrandbits(BIASED_BITS) & generator.getrandbits(BIASED_BITS) \
                & generator.getrandbits(BIASED_BITS)
            dense = generator.getrandbits(BIASED_BITS) | generator.getrandbits(BIASED_BITS) \
                | generator.getrandbits(BIASED_BITS)
            table[key] = uniform | (sparse << UNIFORM_BITS) | (dense << (UNIFORM_BITS + BIASED_BITS))
        return table[key]

    return leaf


# ============================================================================
# Patch
# ============================================================================

def registers(design, ignore=()):
    return {name: pins for name, (master, pins) in design.instances.items()
            if master in design.cells.sequential and not master.startswith("RM_IHPSG13")
            and "D" in pins and not name.startswith(tuple(ignore))}


def read_places(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in pathlib.Path(def_path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def fan_in_cone(design, nets):
    """Gates and nets from the given nets back to registers and ports."""
    gates = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or constant(net) is not None:
            continue
        seen.add(net)
        if net not in design.driver or design.leaf_key(net) is not None:
            continue
        name = design.driver[net][0]
        gates.add(name)
        master, pins = design.instances[name]
        stack.extend(pins[pin] for pin in design.cells.inputs[master] if pin in pins)
    return gates, seen


def wired_on(def_path, layers):
    """Nets of a DEF with routed wiring or vias on any of the given layers."""
    text = pathlib.Path(def_path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise PatchError(f"{def_path} has no NETS section")
    cut_layers = {layer for layer in layers if layer.lower().startswith("via")}
    wired = set()
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        body = entry.group(2)
        used = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        vias = {name.split("_")[0].capitalize() for name in re.findall(r"\)\s+(Via\w+|via\w+)", body)}
        if used & set(layers) or vias & cut_layers:
            wired.add(entry.group(1).replace("\\", ""))
    return wired


def build_patch(new, layout, places, prefix, seed, ignore=(), avoided=frozenset()):
    leaves = leaf_values(seed)
    new_value = new.simulate(leaves)
    layout_value = layout.simulate(leaves)

    new_registers = registers(new)
    layout_registers = registers(layout, ignore)
    missing = sorted(set(new_registers) ^ set(layout_registers))
    if missing:
        raise PatchError(f"registers in one netlist only: {', '.join(missing[:10])}")

    changed = sorted(name for name, pins in new_registers.items()
                     if new_value(pins["D"]) != layout_value(layout_registers[name]["D"]))
    if not changed:
        raise PatchError("no register changed its next state")

    # Every net of the layout by its value, clock and test nets aside
    by_value = {}
    for net, (name, pin) in layout.driver.items():
        master = layout.instances[name][0]
        if master.startswith(("sg13g2_slgcp", "sg13g2_tie")) or net.startswith(("clknet", "scan_tree", "reset_tree")):
            continue
        if name.startswith(tuple(ignore)):
            continue
        by_value.setdefault(layout_value(net), []).append(net)

    # A net is as near as its nearest pin, since a new load can join it there
    def distance(net, target):
        if target not in places:
            return float("inf")
        x1, y1 = places[target]
        names = [layout.driver[net][0]] + [name for name, _ in layout.loads.get(net, [])]
        return min((abs(places[name][0] - x1) + abs(places[name][1] - y1)
                    for name in names if name in places), default=float("inf"))

    created = []
    reused = {}
    cone_gates = set()
    realized = {}

    def realize(net, target):
        """Layout net that carries the new netlist's net."""
        if net in realized:
            return realized[net]
        fixed = constant(net)
        if fixed is not None:
            return net
        candidates = by_value.get(new_value(net), [])
        if candidates:
            # A net wired on a layer that the change must keep is taken only
            # where no other carries the value, since it is routed again whole
            best = min(candidates, key=lambda candidate: (layout_name(candidate) in avoided,
                                                          distance(candidate, target)))
            reused[net] = best
            realized[net] = best
            return best
        if net not in new.driver or new.leaf_key(net) is not None:
            raise PatchError(f"{net} of the new netlist has no counterpart in the layout")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        cone_gates.add(name)
        index = len(created)
        output = f"{prefix}_net_{index}"
        realized[net] = output
        entry = {"name": f"{prefix}_cell_{index}", "master": master, "from": name,
                 "near": target, "pins": {pin: output}}
        created.append(entry)
        for input_pin in new.cells.inputs[master]:
            entry["pins"][input_pin] = realize(pins[input_pin], target)
        return output

    reconnect = []
    for register in changed:
        d_net = new_registers[register]["D"]
        old_net = layout_registers[register]["D"]
        reconnect.append({"instance": register, "pin": "D", "net": realize(d_net, register),
                          "old_net": old_net})

    # Whole fan-in cones of the changed registers, in the new netlist and in
    # the layout, which bound what a copy of the whole cones would touch
    new_gates, new_nets = fan_in_cone(new, [new_registers[name]["D"] for name in changed])
    old_gates, old_nets = fan_in_cone(layout, [layout_registers[name]["D"] for name in changed])

    return {
        "changed_registers": changed,
        "new_cone_gates": len(new_gates),
        "new_cone_nets": len(new_nets),
        "old_cone_gates": len(old_gates),
        "old_cone_nets": len(old_nets),
        "cells": created,
        "reused_nets": reused,
        "reconnect": reconnect,
    }


# ============================================================================
# Output
# ============================================================================

def layout_name(text):
    """Name of a net or instance as the layout database holds it."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def tcl_word(text):
    return "{" + layout_name(text) + "}"


def write_tcl(patch, path, source, prefix):
    lines = [f"# Functional patch written by scripts/eco_patch.py from {source}",
             "# Generated file: do not edit",
             "",
             f"set eco_prefix {prefix}",
             "set eco_changed_registers {" + " ".join(tcl_word(name) for name in patch["changed_registers"]) + "}",
             "set eco_cells {"]
    for cell in patch["cells"]:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"    {{{cell['name']} {cell['master']} {tcl_word(cell['near'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for entry in patch["reconnect"]:
        lines.append(f"    {{{tcl_word(entry['instance'])} {entry['pin']} {tcl_word(entry['net'])} "
                     f"{tcl_word(entry['old_net'])}}}")
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_verilog(patch, cells, path, module):
    """The copied gates as logic equations, for a synthesis that may use
    only the spare cells' types. Ports are numbered; the report maps them
    back to the layout's nets."""
    outputs = {entry["net"] for entry in patch["reconnect"]}
    internal = {cell["pins"][pin] for cell in patch["cells"] for pin in cells.outputs(cell["master"])}
    inputs = sorted({net for cell in patch["cells"] for pin, net in cell["pins"].items()
                     if pin in cells.inputs[cell["master"]] and net not in internal and constant(net) is None})
    names = {net: f"in_{index}" for index, net in enumerate(inputs)}
    names.update({net: f"out_{index}" for index, net in enumerate(sorted(outputs))})
    for net in sorted(internal - outputs):
        names[net] = net
    lines = [f"module {module} ("]
    ports = [f"  input  {names[net]}" for net in inputs] + [f"  output {names[net]}" for net in sorted(outputs)]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(internal - outputs):
        lines.append(f"  wire {names[net]};")
    for cell in patch["cells"]:
        for pin, text in cells.texts[cell["master"]].items():
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda match: names.get(cell["pins"].get(match.group(1)), cell["pins"].get(match.group(1), match.group(1))),
                                text)
            lines.append(f"  assign {names[cell['pins'][pin]]} = {expression};")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return {"inputs": {names[net]: layout_name(net) for net in inputs},
            "outputs": {names[net]: layout_name(net) for net in sorted(outputs)}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout's DEF")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--avoid-layer", action="append", default=[],
                        help="prefer layout nets with no wiring on this layer, since a tapped net is routed again")
    parser.add_argument("--ignore", action="append", default=[],
                        help="prefix of layout cells that belong to no design register or net, such as spares")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--verilog", help="the copied gates as equations of a module, for a synthesis to spare cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = Cells(read_library(arguments.liberty))
        new = Design(arguments.new, cells)
        layout = Design(arguments.layout, cells)
        avoided = wired_on(arguments.def_path, arguments.avoid_layer) if arguments.avoid_layer else frozenset()
        patch = build_patch(new, layout, read_places(arguments.def_path), arguments.prefix, arguments.seed,
                            arguments.ignore, avoided)
    except (PatchError, KeyError, ValueError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    write_tcl(patch, arguments.tcl, arguments.new, arguments.prefix)
    if arguments.verilog:
        patch["ports"] = write_verilog(patch, cells, arguments.verilog, f"{arguments.prefix}_patch")
    pathlib.Path(arguments.report).write_text(json.dumps(patch, indent=2) + "\n")
    print(f"changed registers: {', '.join(patch['changed_registers'])}")
    print(f"new fan-in cones: {patch['new_cone_gates']} gates, {patch['new_cone_nets']} nets; "
          f"old cones in the layout: {patch['old_cone_gates']} gates, {patch['old_cone_nets']} nets")
    print(f"gates copied: {len(patch['cells'])}; nets taken from the layout: {len(patch['reused_nets'])}")
    for cell in patch["cells"]:
        print(f"  {cell['name']} {cell['master']} (from {cell['from']}) {cell['pins']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
