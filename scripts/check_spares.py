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
from check_floorplan import FILL_PREFIXES, box_of, read_def, read_lef, read_settings  # noqa: E402


class SpareCheck:
    def __init__(self, layout, cells, plan, reach_um, share, tie_loads, prefix):
        self.layout = layout
        self.cells = cells
        self.plan = plan
        self.reach_um = reach_um
        self.share = share
        self.tie_loads = tie_loads
        self.prefix = prefix
        self.dbu = layout["dbu"]
        self.failures = []
        self.figures = {}
        self.pins = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                self.pins.setdefault(owner, {})[pin] = net

    def fail(self, text):
        self.failures.append(text)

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
                       int(settings["tie_max_loads"]), f"{spare_settings['spare_prefix']}_g")
    found = check.check_cells()
    states = check.states(found)
    check.check_reach(found)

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
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
