#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare groups of a routed layout against their plan
# ============================================================================

import argparse
import csv
import math
import os
import pathlib
import re
import sys
import json

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import DRIVER_INPUTS, FILL_PREFIXES, box_of, read_def, read_lef, read_settings  # noqa: E402

PASS_THROUGH = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
SPARE_BUFFER = "sg13g2_buf_8"


class SpareCheck:
    def __init__(self, layout, cells, plan, reach_um, share, tie_loads, prefix, fanouts):
        self.layout = layout
        self.cells = cells
        self.plan = plan
        self.reach_um = reach_um
        self.share = share
        self.tie_loads = tie_loads
        self.prefix = prefix
        self.fanouts = fanouts
        self.dbu = layout["dbu"]
        self.failures = []
        self.figures = {}
        self.used_flops = []
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                self.pins.setdefault(owner, {})[pin] = net
                if owner == "PIN":
                    continue
                if pin in cells.get(self.master(owner), {}).get("outputs", ()):
                    self.drivers[net] = owner
                else:
                    self.loads.setdefault(net, []).append((owner, pin))
        self.ports = {pin["net"]: port for port, pin in layout["pins"].items() if pin["direction"] == "INPUT"}

    def fail(self, text):
        self.failures.append(text)

    def master(self, name):
        return self.layout["components"].get(name, {}).get("master", "")

    def centre(self, name):
        box = box_of(self.layout["components"][name], self.cells, self.dbu)
        return ((box[0] + box[2]) / 2 / self.dbu, (box[1] + box[3]) / 2 / self.dbu)

    # Cells as planned: name, master and site
    def check_cells(self):
        components = self.layout["components"]
        planned = {}
        for group in self.plan["groups"]:
            for cell in group["cells"]:
                planned[cell["name"]] = cell
        found = {name for name in components if name.startswith(self.prefix)
                 and not name.startswith(f"{self.prefix}fill")}
        for name in sorted(set(planned) - found):
            self.fail(f"planned spare {name} is not in the layout")
        for name in sorted(found - set(planned)):
            self.fail(f"spare {name} is not in the plan")
        for name in sorted(set(planned) & found):
            component, cell = components[name], planned[name]
            if component["master"] != cell["master"]:
                self.fail(f"spare {name} is a {component['master']}, planned as {cell['master']}")
            if (component["x"], component["y"]) != (cell["x"], cell["y"]):
                self.fail(f"spare {name} stands at ({component['x']}, {component['y']}), "
                          f"planned at ({cell['x']}, {cell['y']})")
        others = sum(1 for name, component in components.items()
                     if not name.startswith(self.prefix) and not component["master"].startswith(FILL_PREFIXES)
                     and not self.cells[component["master"]]["class"].startswith("BLOCK"))
        share = 100.0 * len(found) / others if others else 0.0
        self.figures["spare_cells"] = len(found)
        self.figures["share_pct"] = round(share, 2)
        if not self.share[0] <= share <= self.share[1]:
            self.fail(f"spare cells are {share:.2f}% of the other placed cells, "
                      f"not within {self.share[0]:g} to {self.share[1]:g}%")
        by_type = {}
        for name in found:
            master = components[name]["master"]
            by_type[master] = by_type.get(master, 0) + 1
        self.figures["by_type"] = dict(sorted(by_type.items()))
        return found

    # Free or in use, and the tie nets' loads
    def states(self, found):
        states = {}
        tie = re.compile(re.escape(self.prefix) + r"\d+_tie_\d+_lo")
        for name in sorted(found):
            if "_tie_" in name:
                net = self.pins.get(name, {}).get("L_LO") or self.pins.get(name, {}).get("L_HI")
                loads = len(self.layout["nets"].get(net, [])) - 1 if net else 0
                if loads > self.tie_loads:
                    self.fail(f"tie cell {name} drives {loads} pins, over {self.tie_loads}")
                states[name] = "tie"
                continue
            master = self.layout["components"][name]["master"]
            inputs = {pin: net for pin, net in self.pins.get(name, {}).items()
                      if pin not in self.cells[master]["outputs"]}
            outputs = {pin: net for pin, net in self.pins.get(name, {}).items() if pin not in inputs}
            floating = sorted(set(self.cells[master]["inputs"]) - set(inputs))
            if floating:
                self.fail(f"spare {name} has inputs on no net: {', '.join(floating)}")
                states[name] = "floating"
                continue
            # A spare in use may keep an input on a tie net as a constant 0
            if all(tie.fullmatch(net) for net in inputs.values()) and not outputs:
                states[name] = "free"
            elif outputs and len(self.layout["nets"].get(next(iter(outputs.values())), [])) > 1:
                states[name] = "used"
            else:
                self.fail(f"spare {name} is neither free nor in use: inputs {inputs}, outputs {outputs}")
                states[name] = "partial"
        counts = {}
        for state in states.values():
            counts[state] = counts.get(state, 0) + 1
        self.figures["states"] = dict(sorted(counts.items()))
        return states

    # Every functional register within reach of a group's middle
    def check_reach(self, found):
        members = {}
        for name in found:
            group = re.match(re.escape(self.prefix) + r"(\d+)_", name)
            if group:
                members.setdefault(group.group(1), []).append(self.centre(name))
        middles = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
                   for places in members.values()]
        registers = [name for name, component in self.layout["components"].items()
                     if component["master"].startswith("sg13g2_sdf") and not name.startswith(self.prefix)]
        if not middles or not registers:
            self.fail("the layout has no spare group or no register")
            return
        worst, worst_name, total = 0.0, None, 0.0
        for name in registers:
            x, y = self.centre(name)
            distance = min(math.hypot(x - mx, y - my) for mx, my in middles)
            total += distance
            if distance > worst:
                worst, worst_name = distance, name
        self.figures["groups"] = len(middles)
        self.figures["reach_worst_um"] = round(worst, 1)
        self.figures["reach_mean_um"] = round(total / len(registers), 1)
        if worst > self.reach_um:
            self.fail(f"register {worst_name} lies {worst:.1f} um from the nearest group, over {self.reach_um:g} um")

    # Connections of the spare flops in use
    def trace(self, net):
        """Net at the top of the buffers and inverters above a net, the input
        port or cell that drives it, and whether the path inverts."""
        inverted = False
        for _ in range(64):
            if net in self.ports:
                return net, self.ports[net], inverted
            owner = self.drivers.get(net)
            if owner is None or not self.master(owner).startswith(PASS_THROUGH):
                return net, owner, inverted
            inverted ^= self.master(owner).startswith("sg13g2_inv")
            net = self.pins[owner].get("A")
        return net, None, inverted

    def clock_port(self, flop):
        net = self.pins.get(flop, {}).get("CLK")
        for _ in range(64):
            if net in self.ports:
                return self.ports[net]
            owner = self.drivers.get(net)
            if owner is None:
                return None
            net = self.pins[owner].get(DRIVER_INPUTS.get(self.master(owner), "A"))
        return None

    def is_tie(self, source):
        return self.master(source).startswith(TIE_CELLS)

    def drives(self, net, pin, flops):
        return any(load_pin == pin and owner in flops for owner, load_pin in self.loads.get(net, []))

    def check_fanout(self, flop, pin, net):
        count = len(self.loads.get(net, []))
        if count > self.fanouts[pin]:
            self.fail(f"used spare flop {flop}: {pin} net {net} has {count} loads, over {self.fanouts[pin]}")

    def tree_net(self, flop, pin):
        """The tree net that feeds a pin, directly or through a spare BUF8."""
        net = self.pins[flop].get(pin)
        buffer = self.drivers.get(net)
        if buffer and buffer.startswith(self.prefix) and self.master(buffer) == SPARE_BUFFER:
            self.check_fanout(flop, pin, net)
            return net, self.pins[buffer].get("A"), buffer
        return net, net, None

    def check_used_flops(self, states):
        components = self.layout["components"]
        used = [name for name, state in sorted(states.items())
                if state == "used" and components[name]["master"].startswith("sg13g2_sdf")]
        self.figures["spare_flops_used"] = len(used)
        if not used:
            return
        functional = {name for name, component in components.items()
                      if component["master"].startswith("sg13g2_sdf") and not name.startswith(self.prefix)}
        core_flops = {name for name in functional if self.clock_port(name) == "clk_core"}

        # Reset roots and their sense, by the clocks of the flops that they reset
        roots = {}
        for name in functional:
            net = self.pins[name].get("RESET_B")
            if net is None:
                continue
            top, source, inverted = self.trace(net)
            if source is not None and not self.is_tie(source):
                roots.setdefault(top, set()).add((name in core_flops, inverted))
        core_roots = {top: inverted for top, uses in roots.items() if len(uses) == 1
                      for core, inverted in uses if core}

        for name in used:
            pins = self.pins[name]
            clock = pins.get("CLK")
            top, source, inverted = self.trace(clock)
            if self.is_tie(source):
                self.fail(f"used spare flop {name}: CLK net {clock} is a tie net")
            elif self.master(source) in DRIVER_INPUTS:
                self.fail(f"used spare flop {name}: CLK net {clock} is gated by {source}")
            elif source != "clk_core" or inverted:
                self.fail(f"used spare flop {name}: CLK net {clock} does not come from the clk_core port "
                          f"through clock buffers")
            elif not self.drives(clock, "CLK", core_flops):
                self.fail(f"used spare flop {name}: CLK net {clock} is not a leaf net of clk_core")
            self.check_fanout(name, "CLK", clock)

            _, feed, buffer = self.tree_net(name, "RESET_B")
            top, source, inverted = self.trace(feed)
            if self.is_tie(source):
                self.fail(f"used spare flop {name}: RESET_B net {feed} is a tie net")
            elif top not in core_roots or core_roots[top] != inverted:
                self.fail(f"used spare flop {name}: RESET_B net {feed} is not on the core reset tree "
                          f"(from {source or 'no driver'})")
            elif not self.drives(feed, "RESET_B", core_flops):
                self.fail(f"used spare flop {name}: RESET_B net {feed} drives no RESET_B pin of a clk_core flop")
            self.check_fanout(name, "RESET_B", feed)

            _, scan_feed, scan_buffer = self.tree_net(name, "SCE")
            top, source, inverted = self.trace(scan_feed)
            if self.is_tie(source):
                self.fail(f"used spare flop {name}: SCE net {scan_feed} is a tie net")
            elif source != "scan_en" or inverted:
                self.fail(f"used spare flop {name}: SCE net {scan_feed} does not come from the scan_en port")
            elif not self.drives(scan_feed, "SCE", functional):
                self.fail(f"used spare flop {name}: SCE net {scan_feed} drives no SCE pin of a functional flop")
            self.check_fanout(name, "SCE", scan_feed)

            data = pins.get("D")
            source = self.trace(data)[1]
            if source is None or self.is_tie(source):
                self.fail(f"used spare flop {name}: D net {data} is {'a tie net' if source else 'not driven'}")

            reset_text = f"{feed} via {buffer}" if buffer else feed
            scan_text = f"{scan_feed} via {scan_buffer}" if scan_buffer else scan_feed
            self.used_flops.append(f"used {name}: clock {clock}, reset {reset_text}, scan_en {scan_text}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a routed layout against their plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the plan written by spare_plan.py")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spare-settings", default="flow/spare_settings.tcl")
    parser.add_argument("--list", help="CSV of every spare cell: name, type, place, group and state")
    args = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
    for path in lefs + [pathlib.Path(args.def_file), pathlib.Path(args.plan)]:
        if not path.is_file():
            print(f"FAIL {path} is missing")
            return 1
    settings = read_settings(args.settings)
    spare_settings = read_settings(args.spare_settings)
    check = SpareCheck(read_def(args.def_file), read_lef(lefs), json.loads(pathlib.Path(args.plan).read_text()),
                       spare_settings["spare_reach_um"],
                       (spare_settings["spare_share_min_pct"], spare_settings["spare_share_max_pct"]),
                       int(settings["tie_max_loads"]), f"{spare_settings['spare_prefix']}_g",
                       {"CLK": int(settings["clock_max_fanout"]), "RESET_B": int(settings["scan_tree_fanout"]),
                        "SCE": int(settings["scan_tree_fanout"])})
    found = check.check_cells()
    states = check.states(found)
    check.check_reach(found)
    check.check_used_flops(states)

    if args.list:
        with open(args.list, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["name", "type", "x_um", "y_um", "group", "state"])
            for name in sorted(found):
                component = check.layout["components"][name]
                writer.writerow([name, component["master"], f"{component['x'] / check.dbu:.2f}",
                                 f"{component['y'] / check.dbu:.2f}", name.split("_")[1], states[name]])

    for name, value in check.figures.items():
        print(f"{name}: {value}")
    for line in check.used_flops:
        print(line)
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
