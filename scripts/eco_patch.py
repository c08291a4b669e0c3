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
sign-off proves the result; the simulation only chooses what to copy.

A register of the new netlist that the layout lacks becomes a new flop,
which the spare map puts on a spare flop, and a register that the RTL
renamed is paired with its layout register by --rename."""

import argparse
import json
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_models import function_to_verilog, read_library  # noqa: E402
from scan_shift import read_netlist  # noqa: E402


# Values of a signature: uniform bits, then sparse and dense ones, so that
# rare functions such as wide ANDs are told apart too. --scale multiplies
# them for a change whose cases are rarer.
UNIFORM_BITS = 2048
BIASED_BITS  = 1024
WIDTH        = UNIFORM_BITS + 2 * BIASED_BITS
MASK         = (1 << WIDTH) - 1


def set_scale(scale):
    global UNIFORM_BITS, BIASED_BITS, WIDTH, MASK
    UNIFORM_BITS = 2048 * scale
    BIASED_BITS = 1024 * scale
    WIDTH = UNIFORM_BITS + 2 * BIASED_BITS
    MASK = (1 << WIDTH) - 1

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


def register_base(name):
    """Register name without the suffix that synthesis gives its cell."""
    return layout_name(name).split("$", 1)[0]


class Design:
    def __init__(self, path, cells, renamed=None):
        netlist = read_netlist(path)
        self.path = path
        self.renamed = renamed or {}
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
                return f"{self.renamed.get(name, name)}/{pin}"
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
# Proof
# ============================================================================

class Prover:
    """Proves nets of the new netlist equal to nets of the layout as
    functions of the values that both share, by SAT in the open synthesis
    tool, since random values miss rare cases such as one opcode with one
    field value."""

    def __init__(self, new, layout, work):
        self.designs = {"n": new, "l": layout}
        self.work = pathlib.Path(work)
        self.work.mkdir(parents=True, exist_ok=True)

    def cone(self, tag, net, names, leaves, lines):
        design = self.designs[tag]
        stack = [net]
        while stack:
            top = stack[-1]
            if (tag, top) in names:
                stack.pop()
                continue
            fixed = constant(top)
            if fixed is not None:
                names[(tag, top)] = "1'b1" if fixed else "1'b0"
                stack.pop()
                continue
            if top in design.aliases:
                source = design.aliases[top]
                if (tag, source) not in names:
                    stack.append(source)
                    continue
                names[(tag, top)] = names[(tag, source)]
                stack.pop()
                continue
            key = design.leaf_key(top)
            if key is not None:
                if key in FIXED_PORTS:
                    names[(tag, top)] = "1'b1" if FIXED_PORTS[key] else "1'b0"
                else:
                    leaves.setdefault(key, f"leaf_{len(leaves)}")
                    names[(tag, top)] = leaves[key]
                stack.pop()
                continue
            gate, pin = design.driver[top]
            master, pins = design.instances[gate]
            missing = [pins[input_pin] for input_pin in design.cells.inputs[master]
                       if (tag, pins[input_pin]) not in names]
            if missing:
                stack.extend(missing)
                continue
            wire = f"w_{len(names)}"
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda match: names[(tag, pins[match.group(1)])] if match.group(1) in pins else match.group(1),
                                design.cells.texts[master][pin])
            lines.append(f"  wire {wire} = {expression};")
            names[(tag, top)] = wire
            stack.pop()
        return names[(tag, net)]

    def prove(self, pairs):
        """Indexes of the pairs (new net, layout net) proved equal."""
        if not pairs:
            return set()
        names, leaves, lines, checks = {}, {}, [], []
        for index, (new_net, layout_net) in enumerate(pairs):
            first = self.cone("n", new_net, names, leaves, lines)
            second = self.cone("l", layout_net, names, leaves, lines)
            checks.append(f"  assign diff_{index} = {first} ^ {second};")
        ports = [f"input {name}" for name in leaves.values()] + [f"output diff_{index}" for index in range(len(pairs))]
        source = self.work / "miter.v"
        source.write_text("module miter (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(lines + checks) + "\nendmodule\n")
        script = self.work / "miter.ys"
        script.write_text(f"read_verilog {source}\nhierarchy -top miter\nproc\nopt_clean\n"
                          + "".join(f"sat -prove diff_{index} 0\n" for index in range(len(pairs))))
        result = subprocess.run(["yosys", "-q", "-l", str(self.work / "miter.log"), "-s", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise PatchError(f"the proof did not run: {result.stderr.strip()[-300:]}")
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)",
                              (self.work / "miter.log").read_text())
        if len(verdicts) != len(pairs):
            raise PatchError(f"the proof gave {len(verdicts)} verdicts for {len(pairs)} pairs")
        return {index for index, verdict in enumerate(verdicts) if verdict.startswith("no model")}


# ============================================================================
# Patch
# ============================================================================

def registers(design, ignore=()):
    return {name: pins for name, (master, pins) in design.instances.items()
            if master in design.cells.sequential and not master.startswith("RM_IHPSG13")
            and "D" in pins and not name.startswith(tuple(ignore))}


def clock_gates(design, design_registers):
    """Clock gate of each register that one drives, through clock buffers."""
    gates = {}
    for name, pins in design_registers.items():
        net = pins.get("CLK")
        while net in design.driver:
            driver, _pin = design.driver[net]
            master, driver_pins = design.instances[driver]
            if "GATE" in driver_pins:
                gates[name] = driver
                break
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
                break
            net = driver_pins.get("A")
    return gates


def endpoints(new, layout, new_registers, layout_registers, pairs):
    """What a register's next state depends on in both netlists: its D pin,
    and the enable of the clock gate that clocks it, paired by the registers
    that each gate clocks, since gate names differ between syntheses. A
    register of the new netlist alone has no old next state."""
    old_name = {new_name: old for old, new_name in pairs.items()}
    points = {}
    for name, pins in new_registers.items():
        old = old_name.get(name)
        points[name] = {"new": pins["D"], "old": layout_registers[old]["D"] if old else None,
                        "instance": old, "pin": "D", "unit": name.split(".", 1)[0]}
    new_gates = clock_gates(new, new_registers)
    layout_gates = clock_gates(layout, layout_registers)
    for name in new_registers:
        if name not in old_name and name in new_gates:
            raise PatchError(f"new register {name} is behind clock gate {new_gates[name]}, "
                             "and no spare clock gate exists: write its enable as a hold mux")
    groups = {}
    for register, gate in layout_gates.items():
        groups.setdefault(gate, []).append(register)
    for gate, members in sorted(groups.items()):
        partners = {new_gates.get(pairs[register]) for register in members}
        if len(partners) != 1 or None in partners:
            raise PatchError(f"clock gate {gate} clocks registers that the new netlist gates apart")
        partner = partners.pop()
        points[f"{gate}/GATE"] = {"new": new.instances[partner][1]["GATE"],
                                  "old": layout.instances[gate][1]["GATE"],
                                  "instance": gate, "pin": "GATE", "unit": sorted(members)[0].split(".", 1)[0]}
    return points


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


def realize_all(new, layout, new_value, by_value, distance, changed, points, prefix, avoided, forbidden,
                new_flops, near):
    """The gates to copy and the layout nets to take, from each changed
    register back, never taking a net for a value where the pair is
    forbidden. A new register's output is the net of its flop."""
    created = []
    reused = {}
    cone_gates = set()
    realized = {new.instances[name][1]["Q"]: f"{prefix}_net_flop_{index}"
                for index, name in enumerate(new_flops)}

    def realize(net, target):
        """Layout net that carries the new netlist's net."""
        while net in new.aliases and net not in realized:
            net = new.aliases[net]
        if net in realized:
            return realized[net]
        fixed = constant(net)
        if fixed is not None:
            return net
        candidates = [candidate for candidate in by_value.get(new_value(net), [])
                      if (net, candidate) not in forbidden]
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
    flops = []
    for key in changed:
        point = points[key]
        if point["instance"] is None:
            continue
        reconnect.append({"instance": point["instance"], "pin": point["pin"],
                          "net": realize(point["new"], point["instance"]), "old_net": point["old"]})
    for index, name in enumerate(new_flops):
        master, pins = new.instances[name]
        flops.append({"register": layout_name(name), "master": master, "near": near[name],
                      "D": realize(pins["D"], near[name]), "Q": f"{prefix}_net_flop_{index}"})

    return created, reused, reconnect, flops


def pair_renamed(layout, new, renames):
    """Layout register instance to new register instance, for --rename."""
    by_base = {}
    for name, (master, pins) in new.instances.items():
        if master in new.cells.sequential and "D" in pins:
            by_base.setdefault(register_base(name), []).append(name)
    pairs = {}
    for old_name, (master, pins) in layout.instances.items():
        if master not in layout.cells.sequential or "D" not in pins:
            continue
        base = register_base(old_name)
        if base in renames:
            targets = by_base.get(renames[base], [])
            if len(targets) != 1:
                raise PatchError(f"--rename {base}={renames[base]}: {len(targets)} registers of that name")
            pairs[old_name] = targets[0]
    unused = sorted(set(renames) - {register_base(name) for name in pairs})
    if unused:
        raise PatchError(f"--rename names no layout register: {', '.join(unused)}")
    return pairs


def build_patch(new, layout, places, prefix, seed, ignore=(), avoided=frozenset(), prover=None,
                new_registers_allowed=False, units_changed=()):
    leaves = leaf_values(seed)
    new_value = new.simulate(leaves)
    layout_value = layout.simulate(leaves)

    new_registers = registers(new)
    layout_registers = registers(layout, ignore)
    partner = {name: layout.renamed.get(name, name) for name in layout_registers}
    lost = sorted(name for name, new_name in partner.items() if new_name not in new_registers)
    if lost:
        raise PatchError(f"layout registers that the new netlist lacks: {', '.join(lost[:10])}")
    new_flops = sorted(set(new_registers) - set(partner.values()))
    if new_flops and not new_registers_allowed:
        raise PatchError(f"registers in the new netlist only: {', '.join(new_flops[:10])}")

    # A new flop is placed near the changed or renamed registers of its unit
    near = {}
    for name in new_flops:
        unit = name.split(".", 1)[0]
        mates = sorted(old for old, new_name in partner.items()
                       if new_name.split(".", 1)[0] == unit and (old != new_name or old in layout.renamed))
        mates = mates or sorted(old for old in partner if old.split(".", 1)[0] == unit)
        if not mates:
            raise PatchError(f"new register {name} has no register of its unit in the layout to stand near")
        near[name] = mates[0]

    points = endpoints(new, layout, new_registers, layout_registers, partner)
    changed = sorted(key for key, point in points.items()
                     if point["old"] is None or new_value(point["new"]) != layout_value(point["old"]))

    # Units that the RTL change leaves alone keep their registers, since a
    # new synthesis may move an enable between a clock gate and the D pin
    # without a change of function, which the equivalence check proves
    if units_changed:
        outside = sorted(key for key in changed if points[key]["unit"] not in units_changed)
        changed = [key for key in changed if points[key]["unit"] in units_changed]
        print(f"left alone outside the changed units: {len(outside)} registers and gates")
    if not changed:
        raise PatchError("no register changed its next state")

    # Every register of a unit where a change was found is proved, since
    # random values can miss the case in which it changes
    proved_registers = []
    if prover is not None:
        units = {points[key]["unit"] for key in changed}
        candidates = sorted(key for key, point in points.items()
                            if point["unit"] in units and point["old"] is not None)
        equal = prover.prove([(points[key]["new"], points[key]["old"]) for key in candidates])
        changed = sorted(set(changed) | {key for index, key in enumerate(candidates) if index not in equal})
        proved_registers = candidates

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

    forbidden = set()
    for _round in range(20):
        created, reused, reconnect, flops = realize_all(new, layout, new_value, by_value, distance, changed,
                                                        points, prefix, avoided, forbidden, new_flops, near)
        if prover is None:
            break
        pairs = sorted(reused.items())
        equal = prover.prove(pairs)
        wrong = {pair for index, pair in enumerate(pairs) if index not in equal}
        if not wrong:
            break
        forbidden |= wrong
    else:
        raise PatchError("taken nets still fail their proof after 20 rounds")

    # Whole fan-in cones of the changed registers, in the new netlist and in
    # the layout, which bound what a copy of the whole cones would touch
    new_gates, new_nets = fan_in_cone(new, [points[key]["new"] for key in changed])
    old_gates, old_nets = fan_in_cone(layout, [points[key]["old"] for key in changed
                                               if points[key]["old"] is not None])

    return {
        "changed_registers": changed,
        "proved_registers": len(proved_registers),
        "forbidden_nets": sorted(f"{new_net} -> {layout_net}" for new_net, layout_net in forbidden),
        "new_cone_gates": len(new_gates),
        "new_cone_nets": len(new_nets),
        "old_cone_gates": len(old_gates),
        "old_cone_nets": len(old_nets),
        "cells": created,
        "reused_nets": reused,
        "reconnect": reconnect,
        "flops": flops,
        "renamed": {layout_name(old): layout_name(new_name) for old, new_name in layout.renamed.items()},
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
    internal = {cell["pins"][pin] for cell in patch["cells"] for pin in cells.outputs(cell["master"])}
    outputs = {entry["net"] for entry in patch["reconnect"]} | {flop["D"] for flop in patch["flops"]}
    outputs &= internal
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
    parser.add_argument("--scale", type=int, default=1, help="multiplies the random values of the simulation")
    parser.add_argument("--prove", help="folder for SAT proofs of the changed units' registers and of the taken nets")
    parser.add_argument("--avoid-layer", action="append", default=[],
                        help="prefer layout nets with no wiring on this layer, since a tapped net is routed again")
    parser.add_argument("--ignore", action="append", default=[],
                        help="prefix of layout cells that belong to no design register or net, such as spares")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="layout register OLD is the new netlist's NEW (names without the cell suffix)")
    parser.add_argument("--new-registers", action="store_true",
                        help="allow registers of the new netlist alone, as new flops for spare flops")
    parser.add_argument("--unit", action="append", default=[],
                        help="instance of a unit that the RTL change touches; others keep their registers")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--verilog", help="the copied gates as equations of a module, for a synthesis to spare cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    set_scale(arguments.scale)
    try:
        cells = Cells(read_library(arguments.liberty))
        new = Design(arguments.new, cells)
        renames = dict(entry.split("=", 1) for entry in arguments.rename)
        layout = Design(arguments.layout, cells)
        layout.renamed = pair_renamed(layout, new, renames)
        avoided = wired_on(arguments.def_path, arguments.avoid_layer) if arguments.avoid_layer else frozenset()
        prover = Prover(new, layout, arguments.prove) if arguments.prove else None
        patch = build_patch(new, layout, read_places(arguments.def_path), arguments.prefix, arguments.seed,
                            arguments.ignore, avoided, prover, arguments.new_registers, arguments.unit)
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
    for old, new_name in sorted(patch["renamed"].items()):
        print(f"  renamed register: {old} is {new_name}")
    for flop in patch["flops"]:
        print(f"  new flop {flop['register']}: D {flop['D']}, Q {flop['Q']}, near {flop['near']}")
    for cell in patch["cells"]:
        print(f"  {cell['name']} {cell['master']} (from {cell['from']}) {cell['pins']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
