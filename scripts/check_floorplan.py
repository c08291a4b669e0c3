#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout held to the floorplan and scan plan
# ============================================================================

import argparse
import math
import os
import pathlib
import re
import sys

FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
DRIVER_INPUTS = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size, class, output and input pins of every macro in the given LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif name and words[0] == "CLASS" and not cells[name]["class"]:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                cells[name]["inputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": {}, "wire_layers": set()}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        layout["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "",
        }

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }

    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
                       if not owner.lstrip("-").isdigit() and owner != "*"]
        layout["nets"][unescape(name)] = connections
        layout["wire_layers"].update((unescape(name), layer) for layer in
                                     re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))

    for statement in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in statement or "PARTIAL" in statement or "SOFT" in statement:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            layout["blockages"].append(tuple(int(value) for value in rect.groups()))

    for statement in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if match:
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", match.group(2)))
            layout["special_layers"][unescape(match.group(1))] = layers
    return layout


# ============================================================================
# Geometry
# ============================================================================

def box_of(component, cells, dbu):
    width, height = cells[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ============================================================================
# Checks
# ============================================================================

class Checker:
    def __init__(self, layout, cells, settings, revision="base", spare_prefix=None):
        self.revision = revision
        self.spare_prefix = spare_prefix
        self.layout = layout
        self.cells = cells
        self.settings = settings
        self.dbu = layout["dbu"]
        self.failures = []
        self.figures = {}
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    continue
                self.pin_net[(owner, pin)] = net
                master = layout["components"].get(owner, {}).get("master")
                if master in cells and pin in cells[master]["outputs"]:
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))
        self.macros = {name: component for name, component in layout["components"].items()
                       if cells.get(component["master"], {}).get("class") == "BLOCK"}

    def fail(self, text):
        self.failures.append(text)

    def um(self, value):
        return value / self.dbu

    # Outline and utilization
    def check_utilization(self):
        site, row = 0.48, 3.78
        core_width = math.floor(self.settings["core_width_um"] / site + 1e-9) * site
        core_height = math.floor(self.settings["core_height_um"] / row + 1e-9) * row
        die = self.layout["die"]
        expected = (core_width + 2 * self.settings["core_margin_x_um"], core_height + 2 * self.settings["core_margin_y_um"])
        found = (self.um(die[2] - die[0]), self.um(die[3] - die[1]))
        if any(abs(a - b) > 0.01 for a, b in zip(expected, found)):
            self.fail(f"die is {found[0]:.2f} x {found[1]:.2f} um, settings give {expected[0]:.2f} x {expected[1]:.2f}")
        aspect = core_width / core_height
        if abs(aspect - 1.4) > 0.02:
            self.fail(f"core aspect ratio is {aspect:.3f}, not 1.4")

        macro_area = sum(math.prod(self.cells[c["master"]]["size"]) for c in self.macros.values())
        cell_area = sum(math.prod(self.cells[c["master"]]["size"]) for c in self.layout["components"].values()
                        if c["master"] in self.cells and self.cells[c["master"]]["class"] == "CORE"
                        and not c["master"].startswith(FILL_PREFIXES))
        utilization = 100.0 * cell_area / (core_width * core_height - macro_area)
        self.figures["utilization_pct"] = round(utilization, 1)
        self.figures["core_um"] = f"{core_width:.2f} x {core_height:.2f}"
        target, tolerance = self.settings["target_util_pct"], self.settings.get("util_tolerance_pct", 6.0)
        if self.revision == "final":
            target = self.settings["final_util_pct"]
            tolerance = self.settings["final_util_tolerance_pct"]
        if abs(utilization - target) > tolerance:
            self.fail(f"utilization {utilization:.1f}% is not within {tolerance:g} points of {target:g}%")

        # The outline must hold the base's trial run at the target utilization.
        # The final revision keeps the base's outline, checked above.
        # Where that core would make the die larger than the specification's
        # largest die, the core is the largest that fits the die at 1.4:1.
        if self.revision == "base" and "trial_cell_area_um2" in self.settings and target > 0:
            wanted = self.settings["trial_cell_area_um2"] / (target / 100.0) + self.settings["macro_area_um2"]
            core_area = core_width * core_height
            die_area = found[0] * found[1]
            largest = self.settings["max_die_area_um2"]
            wanted_width = math.sqrt(wanted * 1.4)
            wanted_die = (wanted_width + 2 * self.settings["core_margin_x_um"]) * (wanted / wanted_width + 2 * self.settings["core_margin_y_um"])
            self.figures["core_for_trial_pct"] = round(100.0 * core_area / wanted, 1)
            if die_area > largest:
                self.fail(f"die of {die_area:.0f} um2 is larger than the largest of {largest:.0f} um2")
            elif wanted_die > largest:
                self.figures["trial_die_um2"] = round(wanted_die)
                if die_area < 0.99 * largest:
                    self.fail(f"the trial run needs a die of {wanted_die:.0f} um2, above the largest, "
                              f"but the die is {die_area:.0f} um2, not the largest")
            elif abs(core_area / wanted - 1.0) > 0.02:
                self.fail(f"core of {core_area:.0f} um2 is not within 2% of the {wanted:.0f} um2 that the trial run needs")
        unplaced = [name for name, c in self.layout["components"].items() if c["status"] == "UNPLACED"]
        if unplaced:
            self.fail(f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")

    # Macro tiers and orientation
    def check_macros(self):
        if len(self.macros) != 8:
            self.fail(f"expected 8 macros, found {len(self.macros)}")
            return False
        boxes = {name: box_of(c, self.cells, self.dbu) for name, c in self.macros.items()}
        cache = sorted((n for n in self.macros if n.startswith("u_ref_banks")), key=lambda n: -boxes[n][1])
        lines = [n for n in self.macros if n.startswith("u_deblock")]
        residual = [n for n in self.macros if n.startswith("u_residual")]
        buffer = [n for n in self.macros if n.startswith("u_mb_buf")]
        if (len(cache), len(lines), len(residual), len(buffer)) != (4, 2, 1, 1):
            self.fail("macros are not four cache banks, two line buffers, a residual and a macroblock buffer")
            return False
        north, tier2 = sorted(cache[:2], key=lambda n: boxes[n][0]), sorted(cache[2:], key=lambda n: boxes[n][0])
        lines.sort(key=lambda n: boxes[n][0])
        for name in self.macros:
            wanted = "N" if name in north else "FS"
            if self.macros[name]["orient"] != wanted:
                self.fail(f"macro {name} is {self.macros[name]['orient']}, not {wanted} ({'R0' if wanted == 'N' else 'MX'})")
            if self.macros[name]["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fail(f"macro {name} is {self.macros[name]['status']}, not fixed")
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                if overlaps(boxes[first], boxes[second]):
                    self.fail(f"macros {first} and {second} overlap")

        # Tiers from north to south, each above the next
        tiers = [north, tier2, [residual[0], buffer[0]], lines]
        for upper, lower in zip(tiers, tiers[1:]):
            if min(boxes[n][1] for n in upper) <= max(boxes[n][3] for n in lower):
                self.fail(f"tier of {upper[0]} does not lie above tier of {lower[0]}")
        if boxes[residual[0]][0] > boxes[buffer[0]][0]:
            self.fail("the residual buffer is not west of the macroblock buffer")

        self.boxes = boxes
        self.north, self.tier2, self.lines = north, tier2, lines
        self.tier3 = [residual[0], buffer[0]]
        self.bands = {
            "channel_a": (max(boxes[n][3] for n in tier2), min(boxes[n][1] for n in north)),
            "middle": (max(boxes[n][3] for n in self.tier3), min(boxes[n][1] for n in tier2)),
            "channel_b": (max(boxes[n][3] for n in lines), min(boxes[n][1] for n in self.tier3)),
        }
        opening = boxes[tier2[1]][0] - boxes[tier2[0]][2]
        self.figures["tier2_opening_um"] = round(self.um(opening), 2)
        if self.um(opening) < self.settings["tier2_opening_min_um"]:
            self.fail(f"tier-2 opening is {self.um(opening):.2f} um, below {self.settings['tier2_opening_min_um']:g}")
        self.opening = (boxes[tier2[0]][2], boxes[tier2[0]][1], boxes[tier2[1]][0], boxes[tier2[0]][3])
        return True

    # Halos, blockages and the tier-2 opening
    def check_keepouts(self):
        halo = round(self.settings["macro_halo_um"] * self.dbu) - 1
        keepouts = [(f"halo of {name}", grow(box, halo)) for name, box in self.boxes.items()]
        keepouts += [("placement blockage", box) for box in self.layout["blockages"]]
        covered = any(b[0] <= self.opening[0] and b[2] >= self.opening[2] and b[1] <= self.opening[1]
                      and b[3] >= self.opening[3] for b in self.layout["blockages"])
        if not covered:
            self.fail("no placement blockage covers the tier-2 opening")
        keepouts.append(("tier-2 opening", self.opening))
        intruders = {}
        for name, component in self.layout["components"].items():
            if name in self.macros or component["master"] not in self.cells:
                continue
            box = box_of(component, self.cells, self.dbu)
            for label, keepout in keepouts:
                if overlaps(box, keepout):
                    intruders.setdefault(label, []).append(name)
                    break
        for label, names in intruders.items():
            self.fail(f"{len(names)} cells lie in the {label}, such as {names[0]}")

    # Channel B is kept light for the cells of the final revision
    def check_channel_b(self):
        low, high = self.bands["channel_b"]
        die = self.layout["die"]
        core_width = die[2] - die[0] - 2 * round(self.settings["core_margin_x_um"] * self.dbu)
        area = 0.0
        for name, component in self.layout["components"].items():
            if name in self.macros or component["master"] not in self.cells:
                continue
            if component["master"].startswith(FILL_PREFIXES):
                continue
            box = box_of(component, self.cells, self.dbu)
            if low <= (box[1] + box[3]) / 2 < high:
                area += (box[2] - box[0]) * (box[3] - box[1])
        density = 100.0 * area / (core_width * (high - low))
        self.figures["channel_b_density_pct"] = round(density, 1)
        target, tolerance = self.settings["channel_b_target_pct"], self.settings["channel_b_tolerance_pct"]
        if self.revision == "final":
            target = self.settings["final_channel_b_target_pct"]
            pattern = re.compile(self.settings["strong_filter_pattern"].replace(".", r"\.").replace("*", ".*"))
            filter_cells = [name for name in self.layout["components"] if pattern.fullmatch(name)]
            outside = [name for name in filter_cells
                       if not low <= sum(box_of(self.layout["components"][name], self.cells, self.dbu)[1::2]) / 2 < high]
            self.figures["strong_filter_cells"] = len(filter_cells)
            if not filter_cells:
                self.fail("no cell of the strong filter is placed")
            elif outside:
                self.fail(f"{len(outside)} of {len(filter_cells)} strong-filter cells lie outside channel B, such as {outside[0]}")
        if abs(density - target) > tolerance:
            self.fail(f"channel B is {density:.1f}% full, not within {tolerance:g} points of {target:g}%")

    # Pin edges and layers
    def check_pins(self):
        die = self.layout["die"]
        rules = [
            (r"cmd_", "left", "channel_a"), (r"res_|sts_", "left", "middle"),
            (r"scan_|test_mode", "left", "channel_b"),
            (r"axi_ar|axi_r", "right", "channel_a"),
            (r"axi_aw|axi_w|axi_b|clk_mem$|rst_mem_n$", "right", "middle"),
            (r"clk_core$|rst_core_n$", "top", None),
        ]
        for name, pin in self.layout["pins"].items():
            if pin["net"] in ("VDD", "VSS"):
                continue
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            if pin["layer"] not in SIGNAL_LAYERS:
                self.fail(f"pin {name} is on {pin['layer']}, outside Metal2 to Metal5")
            edge = min((abs(pin["x"] - die[0]), "left"), (abs(die[2] - pin["x"]), "right"),
                       (abs(pin["y"] - die[1]), "bottom"), (abs(die[3] - pin["y"]), "top"))[1]
            rule = next((r for r in rules if re.match(r[0], name)), None)
            if rule is None:
                self.fail(f"pin {name} has no planned edge")
                continue
            if edge != rule[1]:
                self.fail(f"pin {name} is on the {edge} edge, not the {rule[1]}")
            elif rule[2]:
                low, high = self.bands[rule[2]]
                if not low <= pin["y"] <= high:
                    self.fail(f"pin {name} at y {self.um(pin['y']):.2f} does not face {rule[2].replace('_', ' ')}")
            else:
                west, east = self.boxes[self.north[0]][2], self.boxes[self.north[1]][0]
                if not west <= pin["x"] <= east:
                    self.fail(f"pin {name} is not between the two north cache banks")

    # Routing layers of supplies and any wires present
    def check_layers(self):
        if self.settings.get("signal_layers") != "Metal2-Metal5":
            self.fail(f"signal layers are {self.settings.get('signal_layers')}, not Metal2-Metal5")
        for net, layers in self.layout["special_layers"].items():
            if "TopMetal2" in layers:
                self.fail(f"special net {net} uses TopMetal2")
            if "TopMetal1" in layers and net not in ("VDD", "VSS"):
                self.fail(f"special net {net} uses TopMetal1")
        for net, layer in self.layout["wire_layers"]:
            # The router may reach a pin on Metal1, which the specification allows
            if layer == "TopMetal2" or (layer == "TopMetal1" and not net.startswith("clk")):
                self.fail(f"net {net} is routed on {layer}")
                break

    # Scan chains
    def through_buffers(self, net, inverted=False):
        """Loads of a net, looking through the buffers and inverter pairs that repair inserted."""
        found = []
        for owner, pin in self.loads.get(net, []):
            master = self.layout["components"][owner]["master"]
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = self.pin_net.get((owner, "X"))
                if output:
                    found += self.through_buffers(output, inverted)
            elif master.startswith("sg13g2_inv"):
                output = self.pin_net.get((owner, "Y"))
                if output:
                    found += self.through_buffers(output, not inverted)
            else:
                found.append((owner, pin, inverted))
        found += [("PIN", port, inverted) for port, pin in self.layout["pins"].items()
                  if pin["net"] == net and port.startswith("scan_out")]
        return found

    def source_of(self, net):
        """Driver of a net, looking back through buffers and inverters."""
        while net in self.drivers:
            owner, pin = self.drivers[net]
            master = self.layout["components"][owner]["master"]
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                net = self.pin_net.get((owner, "A"))
                continue
            return owner
        return None

    def clock_of(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(64):
            ports = [port for port, pin in self.layout["pins"].items() if pin["net"] == net]
            if ports:
                return ports[0]
            if net not in self.drivers:
                return None
            owner, _pin = self.drivers[net]
            master = self.layout["components"][owner]["master"]
            net = self.pin_net.get((owner, DRIVER_INPUTS.get(master, "A")))
        return None

    def check_spare_flops(self, flops):
        """An unused spare flop, whose pins but Q are all on tie-low nets,
        stays off the chains. A spare flop in use is a flop like any other
        and must be stitched."""
        unused = set()
        if self.spare_prefix:
            for name in sorted(flops):
                if not name.startswith(self.spare_prefix):
                    continue
                sources = [self.source_of(self.pin_net.get((name, pin)))
                           for pin in ("CLK", "D", "SCD", "SCE", "RESET_B")]
                if all(source is not None and self.layout["components"][source]["master"].startswith("sg13g2_tielo")
                       for source in sources):
                    unused.add(name)
        self.figures["spare_flops_unused"] = len(unused)
        return flops - unused

    def check_scan(self):
        flops = {name for name, c in self.layout["components"].items() if c["master"].startswith("sg13g2_sdf")}
        flops = self.check_spare_flops(flops)
        plain = [name for name, c in self.layout["components"].items()
                 if re.match(r"sg13g2_df", c["master"])]
        if plain:
            self.fail(f"{len(plain)} flops were not swapped to scan flops, such as {plain[0]}")
        wanted = {"clk_core": int(self.settings["scan_chains_core"]), "clk_mem": int(self.settings["scan_chains_mem"])}
        chains = {}
        stitched = set()
        for index in range(sum(wanted.values())):
            port = f"scan_in[{index}]"
            if port not in self.layout["pins"]:
                self.fail(f"port {port} is missing")
                continue
            chain = []
            net = self.layout["pins"][port]["net"]
            while True:
                loads = [load for load in self.through_buffers(net) if load[1] == "SCD" or load[0] == "PIN"]
                if len(loads) != 1:
                    self.fail(f"chain {index} forks or stops after {len(chain)} flops")
                    break
                owner, pin, inverted = loads[0]
                if inverted:
                    self.fail(f"chain {index} is inverted before {owner}")
                    break
                if owner == "PIN":
                    if pin != f"scan_out[{index}]":
                        self.fail(f"chain {index} ends on {pin}, not scan_out[{index}]")
                    break
                if owner in stitched:
                    self.fail(f"chain {index} loops back through {owner}")
                    break
                stitched.add(owner)
                chain.append(owner)
                net = self.pin_net.get((owner, "Q"))
            chains[index] = chain

        self.figures["scan_chains"] = {}
        by_clock = {}
        for index, chain in chains.items():
            clocks = {self.clock_of(flop) for flop in chain}
            if len(clocks) != 1:
                self.fail(f"chain {index} mixes clocks {sorted(str(c) for c in clocks)}")
                continue
            clock = clocks.pop()
            by_clock.setdefault(clock, []).append(len(chain))
            self.figures["scan_chains"][index] = f"{clock} {len(chain)}"
            if chain:
                last = chain[-1]
                source = self.source_of(self.pin_net.get((last, "D")))
                if source is not None:
                    master = self.layout["components"][source]["master"]
                    if master.startswith("sg13g2_tie") or (
                            re.match(r"sg13g2_s?df", master) and self.clock_of(source) != clock):
                        self.fail(f"chain {index} ends on a synchronizer's first stage, {last}")
        for clock, count in wanted.items():
            lengths = by_clock.get(clock, [])
            if len(lengths) != count:
                self.fail(f"{clock} has {len(lengths)} chains, not {count}")
            elif lengths and (max(lengths) - min(lengths)) > self.settings["scan_balance_pct"] / 100.0 * max(lengths):
                self.fail(f"{clock} chains of {min(lengths)} to {max(lengths)} flops are not within "
                          f"{self.settings['scan_balance_pct']:g}%")
        missing = flops - stitched
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, whose unused flops stay off the chains")
    args = parser.parse_args()

    if args.lef:
        lefs = args.lef
    else:
        kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
        lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
    for lef in lefs:
        if not pathlib.Path(lef).is_file():
            print(f"FAIL LEF {lef} is missing")
            return 1

    settings = read_settings(args.settings)
    checker = Checker(read_def(args.def_file), read_lef(lefs), settings, args.revision, args.spare_prefix)
    checker.check_utilization()
    if checker.check_macros():
        checker.check_keepouts()
        checker.check_channel_b()
        checker.check_pins()
    checker.check_layers()
    checker.check_scan()

    for name, value in checker.figures.items():
        print(f"{name}: {value}")
    for failure in checker.failures:
        print(f"FAIL {failure}")
    if checker.failures:
        return 1
    print("floorplan and scan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
